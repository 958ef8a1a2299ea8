..  ===========================================================================
..  025-sram128-record.rst  Record run of the 128-word bank derivative
..  ===========================================================================

=====================================================
Run 025: record run of the 128-word bank derivative
=====================================================

Run 025 is ``make signoff LEVEL=precoder_engine_sram128 THREADS=8
SIGNOFF_ARGS=--record`` in the main checkout at commit 24cd208, the last
layout of run 024. It built the derivative from synthesis of the patched
sources to the GDS and its views, rebuilt release 1.0's final layout for
the frozen table, ran the whole sign-off with the record, and then the 19
own checks of the derivative. ``make views-read`` with its three bad inputs
and two seeded DRC draws followed on the same layout.

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 381 s
    PASS  macros       7 of 7 items passed, 454 s
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed, 1158 s
    PASS  gatesim      24 of 24 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 1436 s
    PASS  ir           2 of 2 items passed, 1469 s
    PASS  mutants      2 of 2 items passed, 1488 s
    SIGNOFF PASS precoder_engine_sram128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    19 passed, 0 failed
    DROP PASS
    VIEWS PASS

1 Figures against the engine
============================

The derivative's figures are listed below against the engine's release 1.4
(runs 018 and 019, the layout of release 1.3), both at 904.225 ps.

=========================================  ==================  ==================
Figure                                     Engine, 1.4         Derivative
=========================================  ==================  ==================
setup slack, SS, ``func``                  +29.5 ps            +28.3 ps
TNS, setup                                 0                   0
hold slack, FF, both modes                 +7.0 ps             +9.1 ps
shift setup slack, SS                      +6.17 ns            +6.22 ns
cells, synthesized (sign-off's count)      34,031              34,525
cells, placed                              40,506              40,533
SLVT share, first placement and final      not kept, 2.84%     3.04%, 4.89%
utilization, first placement (band)        48.7% (48.0% to     49.7% (48.5% to
                                           49.5%)              51.0%)
utilization, final                         49.9%               50.6%
hold buffers, final                        460                 366
SRAM-input hold buffers                    54                  0
``core_clk`` mean insertion, SS, TT, FF    220.9, 164.3,       228.6, 169.9,
                                           133.1 ps            137.4 ps
``ctrl_clk`` mean insertion, SS, TT, FF    232.4, 170.3,       235.6, 172.6,
                                           134.1 ps            135.8 ps
clock skew and port register skew, SS      not kept            55.2 and 39.9 ps
largest clock tree pin slew, SS, TT, FF    not kept            57.5, 53.1,
                                                               52.6 ps
gate output and macro clock pin slew, SS,  \-                  43.5, 28.9,
TT, FF                                                         21.1 ps
bank clock lead at FF, smallest            29.0 ps (run 024)   35.1 ps
power, TT, workload                        75.26 mW            58.29 mW
power of the macros                        57.0 mW (run 006)   39.79 mW
static drop, sign-off's case, worst rail   0.34%               0.24%
static drop, specification's case, VDD /   0.23% / 0.35%       0.30% / 0.32%
VSS
global route use, overflow                 17.4%, none         18.5%, none
router violations, wiring faults           0, 0                0, 0
wire length                                not kept            303,220 um
=========================================  ==================  ==================

"Not kept" marks a figure that the engine's records do not give. The
engine's clock figures are those of run 015, which run 018 left unchanged.
The hold buffers are the flow's counts on 12_eco by class (run 024). The
clock skew is sign-off's, which counts the macros' lead over the registers,
and the port register skew is held to 40.7 ps. The bank clock lead is the
mean arrival at a bank's pin registers less that at the macro's clock pin
(``make bank-clocks``).

Against release 1.0, whose clock figures an SoC balanced its tree on, the
mean insertion is 6.9, 5.1 and 3.8 ps later on ``core_clk`` and 8.2, 4.3
and 2.5 ps later on ``ctrl_clk`` at SS, TT and FF, and the clock pin loads
of the Liberty views are 2.48 and 2.93 fF on ``core_clk`` (release 1.0:
2.96 and 3.42 fF) and 0.62 and 0.69 fF on ``ctrl_clk`` (0.65 and 0.72 fF)
at SS and FF. The derivative is not held to these (Precoder Engine
Specification, section 14.4).

2 Paths
=======

Sign-off's worst setup path lies in the normalizer's square root:

.. code-block:: text

    u_normalizer.root_trial[0]$_DFFE_PP_ -> u_normalizer.root_trial[39]$_DFFE_PP_
    launch clock 244.0 ps, data 813.5 ps
    capture clock 204.8 ps, pessimism removed 30.3 ps, uncertainty 30.0 ps, setup 23.5 ps
    slack +28.3 ps

The flow's timing of the same layout finds it at +22.0 ps (run 024). The
worst hold path at FF runs from the normalizer's output coefficient
``out_coef[25]`` to lane 1's ``shadow_i[1]`` at +9.1 ps, where the capture
clock comes 32.7 ps after the launch clock and 8.5 ps of it is removed as
pessimism. The bank reads through the select have +502 to +596 ps on the
routed wires of 12_eco, and the upper macros' paths are 7 to 10 ps slower
than the lower ones'.

3 Clocks, power and drop
========================

The own clock check passed in both modes at SS, TT and FF, with the mean
arrivals of the two clocks 7.0, 2.7 and 1.5 ps apart, and every clock tree
pin within the settings' 60 ps of slew. The largest slew, 57.5 ps at SS,
lies at the clock input of bank 3's upper gate.

Power is 58.29 mW at TT on the workload, with 2.0 mW added for each macro:
39.79 mW in the macros (32.0 mW added and 7.79 mW of their Liberty clock
power and leakage), 4.62 mW in the clock network and 13.88 mW in the rest
of the logic. The plan's estimate was about 58.5 mW, and the goal is at most
75.26 mW. The specification's drop case (``make drop``, SS, 4 mW on each of
the sixteen macros) reads 1.90 mV (0.30%) on ``VDD`` and 2.04 mV (0.32%)
on ``VSS``, both at bank 2's upper macro, within the block's 0.5% share, so
the M5 straps over the bank rows were not made denser. ``make drop-case``
failed on ``VDD`` alone, as it must.

4 Own checks
============

All 19 own checks passed, each with its bad input failing. The scan check
traced and shifted 1,503 flops on chains 0 to 5, 1,500 on chain 6 and 108
on chain 7 (``ctrl_clk``), with test mode passed to the macro models. The
latency check in netlist simulation of the final netlist measured 4,320
weights at each of 6, 7, 8 and 9 cycles, with sixteen macro probes, and its
capture and select checks passed. The spare-cell check found 77 groups of
1,309 cells as listed, and the largest distance of a logic cell to the
main grid 16.75 um (limit 18 um). The floorplan check found 49.7% at the
first placement, the sixteen macros in their stacks and rows, and the
three bad inputs failed.

Sign-off's mutant check passed with 30 of 30 and 19 of 20 control mutants
caught, one set aside (103). Control mutant 98 survived sign-off's bench:
the ``rd_en | wr_en`` term of ``ce_upper_q`` stuck at 1 in bank 7, which
enables the upper macro on idle cycles whenever the write address holds
bit 7 high. It changes only power and the macro's idle read data, which no
port shows. The latency bench catches it: the wrapper mutant ``upper_idle``
(the same term stuck at 1 in all eight banks, added after this run) fails
it with a weight left 1,284 cycles after its bank read, because every macro
read must pair with a weight, and passes ``+test=loads`` and
``+test=random``. Run 026 drew the same survivor.

5 Views
=======

``make views-read LEVEL=precoder_engine_sram128`` read the derivative's
views back under the macro name ``precoder_engine_sram128`` and compared
them with release 1.0's: the LEF's 163.620 um square, its 308 signal pins
with their layers and rectangles, the 15 M9 supply shapes of each net and
the 41 Liberty pins at SS and FF were equal, and no other level's name is
found in any view. ``make views-read-case``, ``make views-read-name-case``
and ``make views-read-released-case`` failed as they must.

6 DRC windows
=============

The whole run's draw and two seeded draws (``make drc-draw DRC_SEED=2`` and
``3``, each ``--only drc`` in a folder of its own) each ran the deck on 58
of the die's 289 windows of 9.625 um, and none found a violation. ``make
drc-windows`` counts the windows that the three draws covered: 115 of 289.
The other 174 were drawn by none of them and are listed in
``025-sram128-drc-windows.txt``, which that target generated. The whole
run's folder was overwritten afterwards by an interrupted sign-off of the
same layout with the same draw, whose window files the count read, and its
report is kept only in the run's log. The seeded draws ran on the GDS
merged again after a change of the Makefile, from the same final DEF.

7 Picture
=========

The picture shows the final placement by unit, with the sixteen macros in
their stacks, the 77 spare groups in black and the sixteen bank clock
gates framed in magenta, at the clock pins of the macros along the pin
channels.

.. image:: 025-sram128-units.png
   :width: 60%

8 Not checked
=============

Every figure that touches a macro rests on the SRAM's typical view, derated
by 10%. The GDS holds the macros as empty cells, and the kit has no antenna
rules and no LVS deck of the macros. The drop analysis takes the M9 pins as
ideal supplies. Scan capture is not timed. The DRC deck draws a sample of
windows (section 6).
