..  ===========================================================================
..  027-rev3-trials.rst  Trials of the engine's third revision
..  ===========================================================================

=====================================================
Run 027: trials of the engine's third revision
=====================================================

Run 027 is the set of trials that shaped the level ``precoder_engine_rev3``,
the function of release 1.4 with a clock gate in front of each of the eight
``fakeram_256x64``, in release 1.0's die and pins with the second
revision's floorplan and spare plan. Each trial ran ``make
build/precoder_engine_rev3/final.def`` of the level from synthesis of the
patched sources (34,030 cells, 10,448 registers, eight
``ICGx8DC_ASAP7_75t_R`` bank gates), with 6 or 8 threads, in the main
checkout or in clones of its working tree; trial 2 gave the same final
database at 6 and at 8 threads. The whole flow took about 2 minutes a
trial. Timing at placement uses ideal clocks and the placement estimate of
the wires; from the tree on the clocks are propagated, and 12_eco is timed
on its extracted wires. The figures are the flow's own, the bank clocks'
lead and slew come from ``make bank-clocks`` (``scripts/bank_clocks.tcl``,
one session a corner), the clock figures from ``make own-clock`` and
``make own-clock-dropin``, the paths from ``make trial-paths`` and the
power from sign-off's ``--only power`` on the trial's final layout. Trial
3, commit eff85d0, was taken through a whole ``make signoff`` with the
record (section 5), whose own clock check failed, and trials 4 to 8 answered
it. Trial 7, commit 2b0a493, is the layout of the record run 028.

1 First trial
=============

The first trial, commit a2e8d8b, took the second revision's settings and
the derivative's gated bank step: each gate's clock input taken off the
root while the trees are built, the gate swapped to its LVT flavour and
placed at its macro's clock pin, fed from a ``BUFx12f`` at the driver of
the net four buffer levels above the register leaf nearest to the macro,
and the bank's pin registers one ``BUFx8`` later per shared leaf.

==============================================  ==========================  ==========================
Item                                            First trial                 Second revision or release
                                                                            1.0
==============================================  ==========================  ==========================
utilization at the first placement              48.8% (band 48.0% to        48.7% (release 1.3)
                                                49.5%)
smallest bank clock lead at FF                  34.2 ps (34.2 to 42.0)      29.0 ps
SRAM-input hold buffers (``bank_inputs``)       18 on 592 ends              54 (release 1.3)
gate output slew, SS / TT / FF                  44.5 / 30.0 / 22.1 ps       limit 60 ps
macro clock pin slew, SS / TT / FF              33.6 / 22.8 / 17.0 ps       limit 60 ps
largest clock tree pin slew, SS / TT / FF       54.1 / 42.7 / 41.5 ps       limit 60 ps
mean insertion ``core_clk``, SS / TT / FF       223.7 / 166.9 / 135.6 ps    221.7 / 164.8 / 133.5 ps
mean insertion ``ctrl_clk``, SS / TT / FF       233.1 / 170.8 / 134.4 ps    227.4 / 168.3 / 133.4 ps
``core_clk`` pin load, SS / FF                  3.08 / 3.53 fF (fails)      2.96 / 3.42 fF
``ctrl_clk`` pin load, SS / FF                  0.63 / 0.70 fF              0.65 / 0.72 fF
setup at SS, placement / final (12_eco)         +39.0 / +38.1 ps            \-
TNS, failing endpoints                          0 ps, none in any unit      \-
hold at FF, final                               +10.1 ps                    +7.0 ps (second revision)
global route overflow                           1 edge on M3 at (79.2,      none
                                                84.4) um
power at the workload, TT                       57.82 mW                    75.26 mW (second revision),
                                                                            goal at most 60.0 mW
==============================================  ==========================  ==========================

The bank gates did what the plan asked: every macro leads its pin
registers by 34.2 ps or more at FF, the hold repair put 18 buffers on SRAM
inputs where release 1.3 needed 54, and every gate output and macro clock
pin lies far under 60 ps in both modes at every corner. The mean insertion
of both clocks stayed within the drop-in's 10 ps of release 1.0 (at most
5.7 ps later, ``ctrl_clk`` at SS). No endpoint failed setup in any unit at
placement or on the routed wires (the trial's global route reports were
overwritten by the second trial's and were not read), so the table of
failing endpoints by unit is empty. The worst paths at placement
run in the basis expansion (+39.0 ps, a reciprocal into the angle) and from
the MAC lanes into the adder tree (+49.6 ps); every bank read to the
capture registers has 580 ps or more.

Power was 57.82 mW against the goal of at most 60.0 mW: 38.83 mW in the
macros (32.0 mW from the specification's 4 mW on each, 5.72 mW of their
Liberty clock power where it was 23.8 mW ungated, 0.08 mW of switching and
1.03 mW of leakage), 4.84 mW in the clock network, 8.18 mW in the other
registers and 5.97 mW in combinational logic, as sign-off's power check
gives its categories.

Two figures failed. The drop-in check failed on the ``core_clk`` pin load:
the tree builder placed the root buffer 7 um from the pin (x 76.9 um
against the pin at 69.9 um, release 1.3's at 71.6 um), and the port's wire
added 0.82 fF to the buffer's 2.26 fF input at SS. Global routing ended
with one M3 edge in the crossbar at the center over its capacity by one
track, where release 1.3's tightest area read 93% of what detailed routing
can fill.

2 Second trial: clock roots at their pins
=========================================

The second trial fixed the cell behind each clock port at its pin
(``clock_cells_at_pins {core_clk ctrl_clk}``, with only ``ctrl_clk``'s cell
swapped, as the second revision does, through ``clock_pin_cell_ports``),
the means by which the faster grade and the derivative kept their pin
loads. The root buffer stood at x 71.0 um, and the port's wire fell to
0.23 fF.

==============================================  ==========================  ==========================
Item                                            Second trial                Release 1.0
==============================================  ==========================  ==========================
``core_clk`` pin load, SS / FF                  2.49 / 2.94 fF              2.96 / 3.42 fF
``ctrl_clk`` pin load, SS / FF                  0.645 / 0.715 fF            0.647 / 0.724 fF
mean insertion ``core_clk``, SS / TT / FF       221.7 / 165.5 / 134.6 ps    221.7 / 164.8 / 133.5 ps
mean insertion ``ctrl_clk``, SS / TT / FF       233.4 / 171.0 / 134.6 ps    227.4 / 168.3 / 133.4 ps
smallest bank clock lead at FF                  34.3 ps                     \-
SRAM-input hold buffers                         18                          \-
setup at SS, global route / final               +16.2 / +30.4 ps            \-
hold at FF, global route / final                +3.0 / +10.2 ps             \-
global route overflow                           none (tightest area 101%    \-
                                                of what detailed routing
                                                can fill)
power at the workload, TT                       57.69 mW                    \-
==============================================  ==========================  ==========================

The drop-in check passed at SS, TT and FF. The overflow of the first trial
did not come back, but the crossbar at the center stays the tightest area
of the die, as in every level of the engine. A trial of placement with
``-routability_driven`` (a setting of the global placement, given beside
the clock roots of this trial) gave a global placement and a final database
identical to this trial's, so it decided nothing and was taken out again.

3 Third trial: spare regions derived for this layout
====================================================

``make unit-boxes`` on the second trial's final placement gave the control
units' boxes for this layout, which differ from the second revision's by
up to 12 um (the table loader starts at x 61 um against 33 um, the report
parser ends at y 87 um against 99 um). The third trial put the spare
groups of the control units in those regions; the grid and the group
content stay the second revision's.

==============================================  ==========================
Item                                            Third trial (commit
                                                eff85d0)
==============================================  ==========================
utilization at the first placement              48.8% (12,667 um2)
setup at SS, global route / final               +13.1 / +23.4 ps
hold at FF, global route / final                +4.2 / +10.1 ps
SRAM-input hold buffers                         15
global route overflow                           none (tightest area 99%)
mean insertion ``core_clk``, SS / TT / FF       224.5 / 167.6 / 136.2 ps
mean insertion ``ctrl_clk``, SS / TT / FF       234.3 / 171.6 / 135.1 ps
``core_clk`` pin load, SS / FF                  2.48 / 2.94 fF
``ctrl_clk`` pin load, SS / FF                  0.632 / 0.702 fF
spare-cell check                                passed, with its bad inputs
==============================================  ==========================

The worst setup path on the routed wires runs in the normalizer's
multiplier (``operand_b`` into ``partial_high``, +23.4 ps), then the basis
expansion's sine products (+24.3 ps), so the margin sits in the arithmetic
and not at the banks. The shift check with the macro clock count, its case
with the bank gates' test inputs tied low, the latency bench with the
capture check on the final netlist, the drop-in check and the spare check
passed on this layout before the record run. The congestion map of its
global route is ``runs/027-rev3-congestion.png``.

.. image:: 027-rev3-congestion.png
   :width: 480

4 Bench finding
===============

The first form of the checking model made the held read data unknown with
an intra-assignment delay (``edge_expired <= #(1.25 * period_ns) ...``).
The project's simulator passed all 12 runs and the latency bench with it,
but sign-off's bench (``--only bench``) failed ``+test=loads`` and
``+test=reset_ctrl``: weights from an earlier row came out, four values
repeating, wherever a write followed a read in the next cycle. The model
was rewritten with a process that waits a quarter period past the next core
clock edge and marks the data expired unless a newer edge has come, and
sign-off's bench then passed 16 of 16 items, its mutant check 2 of 2 with
no survivor and coverage 3 of 3 (``make front-rev3``). Why the first form
failed there was not traced further.

5 Whole run on trial 3
======================

``make signoff LEVEL=precoder_engine_rev3 THREADS=8 SIGNOFF_ARGS=--record``
at commit eff85d0 gave SIGNOFF PASS with 29 checks passed (setup +29.2 ps
at SS, hold +9.1 ps at FF, 57.21 mW at the workload, no survivor among the
mutants), and 23 of its 25 own checks passed. The own clock check and its
case failed: 43 clock tree pins lay over the settings' 60 ps at SS on the
routed wires, and 6 at TT and FF.

.. code-block:: text

    SIGNOFF PASS precoder_engine_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OWN FAIL clock_func_SS 43 clock tree slews over the settings' 60 ps, the worst 70.59 ps at clkbuf_leaf_7__11033_/A
    OWN FAIL clock_func_TT 6 clock tree slews over the settings' 60 ps, the worst 64.54 ps at g_bank[0].u_bank.u_gate.u_icg/CLK
    23 passed, 2 failed

The pins over the limit were of three kinds. The fourteen leaf buffers
behind the normalizer's input gate (``u_normalizer.u_in_gate``, an
``ICGx5p33DC``) hung on the gate's output alone and reached 68 to 70.6 ps,
where in trial 2 the gate drove one root buffer. All eight bank gates were
fed from the one net under the tree's root at the centre of the die (four
levels above the nearest leaf reached it for every bank), so their buffers
stood there and drove 60 to 80 um of wire to the gates, whose clock inputs
reached 60.7 to 68.9 ps; the same net, with the eight buffer inputs on it,
reached 65 to 69 ps at its level-2 buffers. Upper nets of the trees and the
output stage's gates made the rest (61 to 64 ps). Sign-off's own slew check
of the register clock pins read 27.4 ps at TT. The run's record row was
not kept, and its DRC draw was stopped.

6 Trials on the clock slew
==========================

Each trial below started from trial 3's placement and rebuilt the tree
(threads 4, flow figures on the routed wires, the own clock check, the
drop-in check and ``make bank-clocks`` on the extracted 12_eco stage).

==================================  ===============  ===============  ===========  ===========  ==========
Trial                               largest clock    smallest lead    SRAM-input   setup at SS  overflow
                                    tree slew, SS    at FF            hold
                                                                      buffers
==================================  ===============  ===============  ===========  ===========  ==========
3, as above                         70.6 ps (43      42.2 ps          15           +23.4 ps     none
                                    over)
4a: gates fed 3 levels up           70.4 ps (28)     26.9 ps          255          +18.8 ps     none
4b: 4a with a BUFx4 register delay  71.0 ps (31)     29.2 ps          144          +22.8 ps     none
5a: drivers grown to 50 ps          63.0 ps (8, all  \-               18           +26.3 ps     2 edges
                                    bank gates)
5b: drivers grown to 45 ps          62.9 ps (6, all  \-               22           +16.6 ps     none
                                    bank gates)
6a: 5a with the gate buffer         85.9 ps (29,     \-               15           +24.4 ps     none
halfway to the gate                 buffer inputs)
6b: the same at 70% of the way      106.8 ps (30)    \-               32           +22.0 ps     1 edge
7a: 5a with a repeater halfway      58.5 ps (none)   40.8 ps          15           +17.4 ps     none
7b: the repeater alone              70.0 ps (35)     \-               15           +25.4 ps     none
8a: 7a with a setup margin of 10    48.0 ps (none)   27.7 ps          121          +38.7 ps     none
ps
8b: 8a with drivers grown to 45 ps  44.2 ps (none)   27.4 ps          122          +28.8 ps     none
==================================  ===============  ===============  ===========  ===========  ==========

Feeding the gates lower (4a, 4b) left the normalizer's leaves over the
limit and cost the lead and the hold buffers. Growing the drivers (5a, 5b)
cleared every pin but the bank gates' clock inputs, which stayed at 61 to
63 ps at every corner even behind a ``BUFx24``, so their slew came from the
wire and not from the driver. Moving the buffer toward the gate (6a, 6b)
moved that wire onto the feed net. A repeater halfway (7a) split it, and
with the drivers grown every clock tree pin came within 58.5 ps at SS,
50.8 ps at TT and 48.6 ps at FF, the bank gates leading their registers by
40.8 ps at FF with 15 SRAM-input hold buffers, the drop-in check passing
(mean insertion at most 7.0 ps from release 1.0's, ``ctrl_clk`` at SS) and
no overflow. The setup margin of trials 8a and 8b placed the registers
differently, and the gates of banks 2, 3 and 7 then led by 27.4 to 28.7 ps,
under the second revision's 29.0 ps, with 121 hold buffers, so it was not
taken. Trial 7a, the settings ``bank_gate_repeater_cell`` and
``clock_tree_slew_target`` of commit 2b0a493, is the layout of run 028.

7 Not checked
=============

The trials judged timing with the flow's own reports, and only trials 1
and 2 had sign-off's power check. Trials 4 to 8 were not taken through
sign-off; the lead of trials 5 and 6 was not measured.
