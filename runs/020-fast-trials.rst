..  ===========================================================================
..  020-fast-trials.rst  Trials of the faster speed grade
..  ===========================================================================

===================================================
Run 020: trials of the faster speed grade
===================================================

Run 020 is the set of four trials that shaped the level
``precoder_engine_fast`` at 813.802 ps. Each trial ran ``make final`` of the
level from synthesis of the ECO 2 sources to the final database, with 6 or
8 threads, and ``make trial-paths`` (``scripts/trial_paths.tcl``) on the
saved stages 8_place, 10_global_route and 12_eco. A trial took under five
minutes from synthesis to the final database. Trial 1 ran in the working
tree of commit 0ede5b7, and trials 2 to 4 in a clone, at commit 79e9ce7 and
with the changes that became commits 8c2b3ac and ead700c. Trials 3 and 4
were built again in the main checkout from their commits, with the same
figures. Timing at placement uses ideal clocks and the placement
estimate of the wires; from the tree on, clocks are propagated, and 12_eco
is timed on its extracted wires. The figures are the flow's own, which read
the scan enable as a ``core_clk`` input, and trial 1 was also judged by a
sign-off run without the record.

1 Start: the second revision at the faster clock
================================================

The final layout of the engine's second revision (release 1.3, 12_eco with
its extracted wires) timed with the grade's constraints gives the miss that
the plan foresaw (Precoder Engine Specification, section 13.3).

=============================  ========  ===========  =========
``core_clk`` setup, SS         WNS (ps)  TNS (ps)     endpoints
=============================  ========  ===========  =========
all units                      -64.30    -4,838.79    196
basis expansion                -64.30    -610.51      17
normalizer                     -64.11    -1,510.16    56
adder tree                     -56.85    -2,371.12    84
MAC lanes                      -20.27    -347.01      39
=============================  ========  ===========  =========

Its worst path runs from ``u_basis_expansion.sine_cos[2]`` to
``partial_cos_low[15]``: 234.1 ps of launch clock, 97.3 ps clock to output,
702.2 ps in 19 cells and 1.7 ps on the wires, against 196.9 ps of capture
clock, 28.6 ps of pessimism removed, 30 ps of uncertainty and 38.3 ps of
setup. ``ctrl_clk`` had +118.2 ps.

2 Trials
========

=====  =======  ==============================================  ==========  ==========  ==========  ========
Trial  Commit   Change                                          Placement   Tree        Final       Hold, FF
=====  =======  ==============================================  ==========  ==========  ==========  ========
1      0ede5b7  synthesis and repair at 813.802 ps, the         -9.57 ps,   +14.73 ps   +14.64 ps   +10.11 ps
                revision's spare regions                        2 ends
2      79e9ce7  spare regions derived for this layout           -24.58 ps,  not kept    +1.96 ps    +10.1 ps
                                                                32 ends
3      8c2b3ac  setup margin of 20 ps in the repair             +22.02 ps   +10.38 ps   +26.06 ps   +10.18 ps
4      ead700c  ``core_clk`` root fixed at its pin              +22.02 ps   +34.09 ps   +35.29 ps   +10.23 ps
=====  =======  ==============================================  ==========  ==========  ==========  ========

The columns give the worst ``core_clk`` setup slack at SS after the repair
of each stage, with the failing endpoints where there were any, and the
worst hold at FF of the final database. ``ctrl_clk`` had +76 to +163 ps in
every stage of trials 1 to 3, and +58.53 ps on trial 4's routed wires, on
the path from ``scan_in[7]``, a ``core_clk`` input with its 452 ps budget,
to a ``ctrl_clk`` register of chain 7 (section 3). No trial had a router
violation or a wiring fault.

Trial 1. Synthesis at the grade's clock and the flow's repair closed the
gap of section 1 by themselves: the placement missed by 9.57 ps at two
endpoints (TNS -14.20 ps), both in the adder tree, on paths from the MAC
lanes' products whose 650.9 ps lie in a chain of ten full adders after
111.0 ps of clock to output. The SLVT share went from 2.84% to 4.92% of
38,782 cells, and the first placement held 12,734 um2 of cells and SRAM,
49% of the core. A sign-off run of the final layout without the record
(``build/signoff/fast-trial1``) passed every check but the record, which
had no row yet, with +19.8 ps of setup, +9.3 ps of hold at FF and 83.06 mW
at the workload.

Trial 2. The control units' spare regions, derived again from trial 1's
final placement by ``scripts/unit_boxes.py``, moved the parser's region 14
um south and narrowed the table loader's. Placement then missed by 24.58 ps
at 32 endpoints, and the final database ended at +1.96 ps, with its five
worst endpoints between +1.96 and +2.67 ps in the basis expansion, the
normalizer and a MAC lane. Cause: the repair stops as soon as setup is met,
so the final slack is what the tree and the routes leave, here 2 ps and in
trial 1 by chance 15 ps.

Trial 3. A setup margin of 20 ps at placement, behind the tree and on the
routed wires (``setup_margin`` in the level's settings, zero and left out on
every released level) gave +22.02 ps at placement, +10.38 ps behind the
tree, +11.73 ps at global routing and +26.06 ps on the routed wires, for
4.87% SLVT and no more area (12,920 um2 final against trial 1's 12,948). Its
worst path behind the tree runs from ``u_basis_expansion.layer[0]`` to
``read_coef[3]`` and loses 27 ps to skew (226.9 ps of launch clock against
190.3 ps of capture and 9.7 ps of pessimism removed). The own clock
drop-in check on this layout found the ``core_clk`` pin loaded with 12.59
fF at SS against release 1.0's 2.96 fF: the tree's root stood in the
middle of the die, 83 um from the pin, and its wire added 10.33 fF to the
root's 2.26 fF.

Trial 4. The root is fixed at the pin after the tree is built, as the cell
behind ``ctrl_clk`` already was, with its own master (``clock_pin_cell_ports``
keeps the RVT swap to ``ctrl_clk``). The pin load fell to 2.48 fF at SS and
2.93 fF at FF, below release 1.0's, and the final slack rose to +35.29 ps,
with 5.22% SLVT of 39,983 cells. Its routed figures against release 1.0's
clock figures are listed below. The grade is not held to release 1.0's
clock figures (Precoder Engine Specification, section 13.4), so these are
stated and not judged.

=======================================  ===========  ===========  ===========
Own clock drop-in check, trial 4         SS           TT           FF
=======================================  ===========  ===========  ===========
``core_clk`` mean insertion              211.12 ps    162.94 ps    136.61 ps
against release 1.0                      -10.53 ps    -1.85 ps     +3.07 ps
``ctrl_clk`` mean insertion              237.51 ps    173.88 ps    136.94 ps
against release 1.0                      +10.12 ps    +5.60 ps     +3.58 ps
``core_clk`` pin load (release 1.0)      2.48 fF      not read     2.93 fF
                                         (2.96)                    (3.42)
``ctrl_clk`` pin load (release 1.0)      0.6615 fF    not read     0.7320 fF
                                         (0.6467)                  (0.7241)
=======================================  ===========  ===========  ===========

The ``ctrl_clk`` stub, its cell and its place are those of the second
revision, whose load was 0.6375 fF at SS. The 0.024 fF more here is
coupling to the wires of the delay buffers placed beside the pin cell, and
leaves the load 0.015 fF (2.3%) above release 1.0's.

3 Paths of trial 4
==================

From ``make trial-paths`` on trial 4's 12_eco, at SS on the extracted wires:

.. code-block:: text

    core_clk worst path 1 (u_normalizer to u_normalizer)
      u_normalizer.root_rem[18]$_DFFE_PP_ -> u_normalizer.root_trial[29]$_DFFE_PP_
      slack 35.29 ps: launch clock 228.4, clock to Q 74.8, 20 cells 639.3, wires 3.6;
      capture clock 191.8, uncertainty -30.0, pessimism removed 29.4, setup -23.6

    bank read of g_bank[0].u_bank.u_ram to capture            slack 528.48 ps
      (bank 0 to 7: +522.06 to +530.79 ps; 239.8 ps of derated access, 0.7 to 9.2 ps of wire)

    stall path, output stage to the register file
      u_output_stage.stall$_SDFF_PP0_ -> u_control_regs.counts[95]$_DFF_P_
      slack 67.19 ps: launch clock 238.7, clock to Q 135.1, 11 cells 498.9, wires 5.3;
      capture clock 190.4, uncertainty -30.0, pessimism removed 4.9, setup -33.9

    core_clk to ctrl_clk, register to register
      u_coefficient_store.read_buffer$_DFFE_PP_ -> u_control_regs.s_axil_rdata[8]$_DFF_P_
      slack 212.90 ps: launch clock 223.6, clock to Q 86.0, 8 cells 432.2, wires 13.3;
      capture clock 220.5, uncertainty -40.0, setup -26.4

    ctrl_clk to core_clk, register to register
      u_control_regs.count_clear[1]$_DFF_P_ -> u_control_regs.counts[31]$_DFF_P_
      slack 377.26 ps: launch clock 253.6, clock to Q 102.1, 3 cells 203.5, wires 2.3;
      capture clock 187.7, uncertainty -40.0, setup -22.8

The worst path of each port budget on the same database, from ``make
trial-paths`` once it reported them (commit 41d8e84), is listed below. Input
budgets count from the mean clock arrival, here 223.9 ps at SS.

=================================  ==========  ====================================
Port budget                        Slack       Worst path
=================================  ==========  ====================================
report inputs, 407 ps              +179.08 ps  ``s_axis_rpt_tdata[7]`` to
                                               ``u_report_parser.pin_beat[7]``
report ready, 407 ps               +173.96 ps  ``u_report_parser.s_axis_tready``
table-load inputs, 362 ps          +168.40 ps  ``s_axis_tbl_tuser`` to
                                               ``u_table_loader.pin_beat[65]``
table-load ready, 362 ps           +170.38 ps  ``u_table_loader.s_axis_tready``
weight ready, 316 ps               +58.32 ps   ``m_axis_wgt_tready`` to the output
                                               stage's clock gate
weight outputs, 316 ps             +246.80 ps  ``u_output_stage.m_axis_tvalid``
control inputs, 904 ps             +515.05 ps  ``s_axil_wdata[1]`` to
                                               ``u_control_regs.write_data_q[1]``
control outputs and ``irq``, 904   +508.93 ps  ``u_control_regs.s_axil_rdata[16]``
ps
scan inputs in ``func``, 452 ps    +58.53 ps   ``scan_in[7]`` to
                                               ``u_control_regs.count_clear[5]``
scan outputs in ``func``, 452 ps   +63.13 ps   ``u_control_regs.irq_enable[1]`` to
                                               ``scan_out[7]``
=================================  ==========  ====================================

The bank reads to the capture registers at the center keep about 520 ps
against the grade's 783.8 ps, as the plan estimated (about 410 ps was its
lower bound), so the SRAM does not limit the grade. The stall path of ECO 1
has +67.2 ps, and the paths between the clocks +212.9 and +377.3 ps. At
trial 1's placement, with ideal clocks, the same paths had +487.6 to +502.3
ps (banks), +274.7 ps (stall) and +230.0 and +433.1 ps (between the clocks).

4 Decisions
===========

- Levers. The synthesis at 813.802 ps and the flow's repair, which sizes,
  buffers and swaps threshold voltage on the failing cones, closed the 64 ps
  of section 1 with 4.9% to 5.2% SLVT against the 28% allowed. No floorplan change,
  no useful skew and no RTL restructuring was needed, so none was made, and
  the grade has no patch of its own on the RTL.
- Margin. The repair aims for 20 ps at each stage, since without a margin
  the final slack fell to +2 ps (trial 2).
- Spare regions. The control units' regions are those of trial 1's final
  placement, and trials 2 to 4 keep them.
- Clock pins. The ``core_clk`` root stands at its pin, so that the SoC's
  clock drivers see the load of release 1.0 or less on ``core_clk``. The
  ``ctrl_clk`` pin stays 0.015 fF above release 1.0's.
- Clock figures. The grade is not held to release 1.0's insertion delays
  and pin loads, as a second revision is, because the next product balances
  its own tree at 1228.8 MHz against the grade's timing views, which give
  both. The drop-in check is therefore left out of the grade's own checks,
  and its figures are stated in the run records.
