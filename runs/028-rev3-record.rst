..  ===========================================================================
..  028-rev3-record.rst  Record run of the engine's third revision
..  ===========================================================================

=====================================================
Run 028: record run of the engine's third revision
=====================================================

Run 028 is ``make signoff LEVEL=precoder_engine_rev3 THREADS=8
SIGNOFF_ARGS=--record`` in the main checkout at commit 2b0a493, the layout
of run 027's trial 7a. It built the revision from its clock trees on (the
stages before them were those of trial 3, whose inputs had not changed) to
the GDS and its Liberty and SPEF views, rebuilt release 1.0's layout from
its clock trees for the frozen table (byte for byte as run 008's, as run
029 shows), ran the whole sign-off with the record, and then the 25 own
checks of the revision. It took 39 minutes. Two seeded DRC draws followed
on the same layout, and the figure scripts named below read the same build.

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 259 s
    PASS  slack        36 of 36 items passed, 237 s
    PASS  power        4 of 4 items passed, 872 s
    PASS  gatesim      24 of 24 items passed, 1026 s
    PASS  ir           2 of 2 items passed, 1148 s
    PASS  mutants      2 of 2 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=57.306 period_ns=0.90422 setup_slack_ns=0.025123 hold_slack_ns=0.009311 ...
    SIGNOFF PASS precoder_engine_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    25 passed, 0 failed

The mutant check caught 30 of 30 and 20 of 20 control mutants and listed no
survivor. Sign-off's ``rtl`` and ``gatesim`` ran the patched checking model
of ``fakeram_256x64`` (16 of 16 bench items, 24 of 24 netlist items from
four start states), the first level on 256-word banks whose sign-off did.

1 Figures against release 1.4
=============================

The revision's figures are listed below against the engine's release 1.4
(runs 018 and 019, the layout of release 1.3), both at 904.225 ps. Timing,
power and drop are sign-off's; the clock figures are the own clock and
drop-in checks', the lead ``make bank-clocks``' on the extracted routed
stage and the hold buffers ``make hold-classes``'.

=========================================  ==================  ==================
Figure                                     Engine, 1.4         Third revision
=========================================  ==================  ==================
setup slack, SS, ``func``                  +29.5 ps            +25.1 ps
TNS, setup                                 0                   0
hold slack, FF, both modes                 +7.0 ps             +9.3 ps
shift setup slack, SS                      +6.17 ns            +6.19 ns
cells, synthesized (sign-off's count)      34,031              34,022
cells, placed                              40,506              40,048
SLVT share, first placement and final      not kept, 2.84%     2.14%, 2.78%
utilization, first placement (band)        48.7% (48.0% to     48.6% (48.0% to
                                           49.5%)              49.5%)
utilization, final                         49.9%               49.6%
SRAM-input hold buffers                    54                  15
bank clock lead, FF, smallest              29.0 ps             40.8 ps
``core_clk`` mean insertion, SS, TT, FF    220.9, 164.3,       223.5, 169.2,
(release 1.0: 221.7, 164.8, 133.5)         133.1 ps            138.9 ps
``ctrl_clk`` mean insertion, SS, TT, FF    232.4, 170.3,       234.4, 171.7,
(release 1.0: 227.4, 168.3, 133.4)         134.1 ps            135.1 ps
clock pin loads, SS, ``core_clk`` and      2.50, 0.64 fF       2.48, 0.632 fF
``ctrl_clk`` (release 1.0: 2.96, 0.65)
clock pin loads, FF (release 1.0: 3.42,    not kept            2.94, 0.702 fF
0.72)
port register skew, SS, ``core_clk``       not kept            26.7 ps (limit
                                                               45.2)
largest clock tree pin slew, SS, TT, FF    not kept            58.5, 50.8,
                                                               48.6 ps
gate output and macro clock pin slew, SS,  \-                  44.3 and 33.4,
TT, FF                                                         29.8 and 22.6,
                                                               22.0 and 16.9 ps
register clock pin slew, TT (sign-off)     26.9 ps (1.0)       27.4 ps
spare groups, cells, largest distance      83, 1,411, 16.7 um  67, 1,139, 16.7 um
power, TT, workload                        75.26 mW            57.31 mW (goal at
                                                               most 60.0)
static drop, sign-off's case, VDD / VSS    not kept            0.22% / 0.20%
static drop, specification's case          0.23% / 0.35%       0.26% / 0.24%
global route use, overflow                 17.4%, none         17.5%, none
router and DRC violations                  0, 0                0, 0
=========================================  ==================  ==================

The mean insertion lies within 7.0 ps of release 1.0's at every corner and
both pin loads below release 1.0's at SS and FF, so the drop-in clock check
passed. The spread of ``core_clk`` arrivals at SS is 80.4 ps (174.4 to
254.8 ps), as the trees behind the engine's own clock gates and the bank
registers' delay buffers make it.

2 Paths
=======

The worst setup paths on the routed wires (``make trial-paths
TRIAL_STAGE=12_eco``, the flow's timing, +17.4 ps where sign-off reads
+25.1 ps) run in the arithmetic: the normalizer's multiplier from
``operand_a`` into ``partial_high`` (19 cells, 704.5 ps of cell delay),
the basis expansion's sine products (+23.5 ps) and the MAC lanes into the
adder tree (+23.8 ps). Sign-off's worst setup path is the first of these.
Every bank read reaches the capture registers with over 570 ps to spare,
since the gate adds only to the clock. Sign-off's worst hold path at FF is
a shift path into a bank's pin register (``bank_rd_addr`` into
``wd_q[27]``'s scan input, +9.3 ps), and its worst functional hold at SS is
a MAC lane's shift path (+29.7 ps). Hold was repaired by class as in the
second revision: 15 buffers on the SRAM inputs (worst end +26.5 ps at FF),
214 on shift paths, 167 on input ports, 14 between the clocks and 1 within
``core_clk``.

3 Clocks, power and drop
========================

The own clock check passed in both modes at SS, TT and FF, with every clock
tree pin within the settings' 60 ps; the largest is 58.5 ps at SS, at the
input of a level-3 buffer of a gated branch (``clkbuf_3_1__f__10998_``).
The bank gates' outputs and the macro clock pins are at most 44.3 and
33.4 ps at SS. Every macro leads its pin registers by 40.8 to 47.7 ps at FF
on the extracted wires (66.1 ps or more at SS).

Power is 57.31 mW at TT on the workload against the goal of at most
60.0 mW and the second revision's 75.26 mW. ``make power-units``
(``scripts/power_units.py``) breaks sign-off's instance power into groups:

.. code-block:: text

    group                              cells  internal switching   leakage     total
    bank macros (added)                    8     0.000     0.000     0.000    32.000
    MAC lanes, adder tree              12040     4.504     3.219     0.006     7.728
    bank macros (Liberty)                  8     5.717     0.086     1.031     6.834
    clock network                       1079     2.411     2.488     0.009     4.909
    read scheduler, crossbar            5264     1.047     0.527     0.001     1.575
    bank pin registers                  2312     0.827     0.137     0.001     0.965
    basis expansion                     5665     0.606     0.325     0.005     0.936
    normalizer                          3905     0.446     0.234     0.003     0.683
    report parser                       1824     0.629     0.000     0.001     0.630
    output stage                        1438     0.307     0.075     0.001     0.383
    table loader                         910     0.334     0.009     0.001     0.344
    spare cells                         1139     0.182     0.000     0.001     0.183
    bank clock gates                       8     0.020     0.026     0.000     0.046
    register file                        912     0.039     0.000     0.001     0.040
    no unit (ports, resets, ties)        308     0.015     0.021     0.000     0.036
    coefficient store                   3244     0.011     0.001     0.003     0.014
    total                             470275    17.094     7.148     1.064    57.306

The macros take 38.83 mW: the specification's 4 mW on each (32.0 mW), 5.80
mW of Liberty clock and pin power, which was 23.9 mW with the clocks
ungated, and 1.03 mW of leakage that no gate removes. The clock network
takes 4.91 mW and the logic 13.52 mW. Leakage is 1.06 mW in all, 0.03 mW of
it in the standard cells at TT.

The idle power, from ``make idle-power`` in the same run (the idle bench on
the final netlist, a window of 4,096 core clock cycles after the reset with
every port idle and no edge at any macro clock pin, read by the timer with
the routed stage's extraction at TT), is 6.85 mW: 3.50 mW in the clock
network, 1.03 mW of macro leakage, 0.66 mW in the bank pin registers,
0.62 mW in the report parser, 0.34 mW in the crossbar, 0.30 mW in the table
loader, 0.18 mW in the spares and 0.16 mW in the rest. The specification's
4 mW of an active bank is not added, since no bank is accessed.
``make idle-power-case`` raised ``test_mode`` before the window and failed
with 512 macro clock edges in 64 cycles, as it must.

The next lever is the clock of the registers that load rarely: the bank
pin registers, the report parser and the table loader draw 1.79 mW of
internal power at their clock pins at the workload, with 0.15 mW of
switching, and 1.57 mW at idle. Gating them by their load enables would
recover most of it, about 3% at the workload and 23% at idle.

The specification's drop case (``make drop``, SS, the workload's activity,
4 mW on each macro) reads 1.66 mV (0.26%) on ``VDD`` at the ``core_clk``
tree's central buffer and 1.53 mV (0.24%) on ``VSS``, within the block's
0.5% share; ``make drop-case`` failed as it must. Sign-off's case reads
0.22% and 0.20%.

4 Own checks
============

All 25 own checks passed, each with its bad input failing. The scan check
traced and shifted 1,497 flops on chains 0 to 5, 1,496 on chain 6 and 104
on chain 7 (``ctrl_clk``) in 2,393 cycles, and each of the eight macro
clock pins saw 2,392 rising edges in the 2,392 shift cycles that it
counted; with the bank gates' test inputs tied low the count failed while
every chain still shifted. The latency check in netlist simulation of the
final netlist measured 4,320 weights at each of 6, 7, 8 and 9 cycles, and
its capture check passed 4,320 captures, each one cycle after a read of
every bank. The four-state reset check and the resets from random starts
passed on the revision's RTL and netlist, whose bank gates stay closed
through reset. The cell mix read 2.14% and 2.78% SLVT. The spare-cell check found
67 groups of 1,139 cells as listed, and the largest distance of a logic
cell to the main grid 16.70 um (limit 18 um). The floorplan check found
48.6% at the first placement, within the second revision's band, the eight
banks in their rows, and its three bad inputs failed.

5 Views
=======

``make views`` and ``make views-read`` under ``precoder_engine`` ran in the
release run 030, whose record gives their result.

6 DRC windows
=============

The whole run drew 58 of the die's 289 windows, and ``make drc-draw
DRC_SEED=2`` and ``DRC_SEED=3`` (``--only drc --seed N``, each in a folder
of its own, on the same final layout) drew 58 each; every draw passed with
no violation in a judged rule. ``make drc-windows`` counts 115 of the 289
windows drawn by the three, and lists the other 174 in
``runs/028-rev3-drc-windows.txt``, which it generated. The undrawn windows
were not checked.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1144 s
            note: the deck ran on 58 of the die's 289 windows; --seed draws others
    WINDOWS union 115 of 289

7 Picture
=========

``runs/028-rev3-units.png`` (``make unit-picture``) shows the final
placement by unit, with the 67 spare groups in black and the eight bank
clock gates framed in magenta at their macros' clock pins in the pin
channels.

.. image:: 028-rev3-units.png
   :width: 480

8 Not checked
=============

Every figure that touches a macro rests on the SRAM's typical view, derated
by 10%. The GDS holds the macros as empty cells, and the kit has no antenna
rules and no LVS deck of the macros. The drop analysis takes the M9 pins as
ideal supplies. Scan capture is not timed. The DRC deck draws a sample of
windows (section 6). The idle power is the project's own measurement, not
sign-off's, and the workload's activity comes from a run without cell
delays.
