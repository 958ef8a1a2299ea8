..  ===========================================================================
..  024-sram128-trials.rst  Trials of the 128-word bank derivative
..  ===========================================================================

=======================================================
Run 024: trials of the 128-word bank derivative
=======================================================

Run 024 is the set of trials that shaped the level
``precoder_engine_sram128``, the function of release 1.4 on sixteen
``fakeram7_128x64`` at the engine's clocks. Each trial ran ``make
global-route`` of the level from the first floorplan of the patched
netlist, with 4 to 10 threads, in clones of the working tree. The stages
repeat exactly across those thread counts: trial 8 gave the same global
route at 6 and at 10 threads. Trials 1 to 3 ran on a first cut of the
bank wrapper whose select register loaded at the issue of a read, and from
trial 4 on the wrapper of commit 62b3992, whose select loads at the read
edge. Trial 7, commit 55a8f90, was taken to its final database and judged
by a whole sign-off run without the record (section 3), and the trials of
section 4 answered what that run found. The last layout is that of commit
24cd208 (section 5). Timing at placement uses ideal
clocks and the placement estimate of the wires, from the tree on the
clocks are propagated, and 12_eco is timed on its extracted wires. The
figures are the flow's own. The congestion maps were made by ``make
congestion-map`` (``scripts/congestion_map.py``) from the routing guides
of each stage, and the bank clocks by ``make bank-clocks``
(``scripts/bank_clocks.tcl``), one session a corner.

1 First trial
=============

The first trial placed the pairs where the engine's banks stood, each pair
stacked along its pin edge, with the engine's 16 um pin channels, 1.08 um
keep-outs and the clock-tree bank step reworked for gated macros: each
gate's clock input taken off the root during the trees and fed three
buffer levels above the register leaf nearest to its macro, and the gate
placed at the macro's clock pin. The gate was the RTL's
``ICGx8DC_ASAP7_75t_R``.

============================================  ===================  ===================
Item                                          First trial          Release 1.3 engine
============================================  ===================  ===================
utilization at the first placement            49.7%                48.7%
setup at SS, placement / global route         +36.6 / +16.9 ps     +16.6 ps (global route)
hold at FF, global route                      +6.8 ps              +3.7 ps
global route overflow                         3 edges on M6        none
SRAM-input hold buffers                       768                  54
SRAM-input ends below 10 ps before repair     625 of 1,168         18 of 592
smallest bank clock lead at FF, tree          12.1 ps              (see section 5)
largest slew at a gate or macro clock pin     55.7 ps SS, 35.7 TT  \-
bank read through the select, SS              +484 to +548 ps      \-
============================================  ===================  ===================

No endpoint failed setup at placement or global route in any unit, so the
table of failing endpoints by unit is empty for every trial. The bank read
paths run from each macro's clock pin through ``rd_out`` and the 2:1
select to the capture registers at the center. The upper macros' paths are
7 to 10 ps slower than the lower ones' (1.3 to 2.0 ps more wire and a later
clock).

The congestion map of the first trial shows what the router's three
overflowing edges are part of: the pin edges of every pair run at 90% to
100% on M3, M5 and M7, and the inner banks (1, 2, 5 and 6) carry bands of
horizontal M6 wiring above the macros that end at their pin edges, where
the three edges overflowed.

.. image:: 024-sram128-trial1-congestion.png
   :width: 60%

The nets through the overflowing gcells of bank 1's pin edge were the
table loader's write data to the pin registers of banks 0 and 1 (19
nets), the write data of the pin registers to both macros (18 nets), the
upper macros' ``rd_out`` to the select (8 nets) and table-loader nets. Above
a macro, M6 is the only horizontal layer that is free, and the M6 straps of
the grid cross it every 2.16 um.

The bank clocks lagged because the gate's delay and its wire from a feed
high in the tree (74.6 ps at FF from the feed to the gate's output, against
25.4 ps for the engine's bank buffer) ate the three buffer levels. With a
lead of 12 to 30 ps, most SRAM inputs sat within a few ps of the 10 ps
margin, and the repair padded 768 of them.

2 Trials
========

================================================  =========  =======  ==========  ============
Trial and change                                  GR setup   GR hold  GR          SRAM-input
                                                  (ps)       FF (ps)  overflow    hold buffers
================================================  =========  =======  ==========  ============
1  first trial, RVT gate fed 3 levels up          +16.9      +6.8     3           768
2  LVT gate fed 4 levels up, channel 16 um        -4.8       +5.2     1           810
2  the same, channel 18 um                        -2.7       -7.2     3           599
2  the same, channel 20 um                        +12.7      +4.8     8           567
3  LVT gate fed 2 levels up                       +27.8      +7.6     4           603
3  LVT gate fed 1 level up                        +26.6      +6.9     1           771
3  LVT gate fed 3 levels up                       +18.1      -0.0     4           439
3  the same, keep-out 2.16 um                     +32.6      +7.5     1           637
3  the same, channel 18 um                        -4.9       +2.0     3           582
4  wrapper of 62b3992, LVT gate 3 levels up       +12.0      +7.7     3           756
5  pin registers one buffer later                 +12.9      +3.4     0           170
5  the same, keep-out 2.16 um                     +11.8      -2.4     1           8
6  stack gap 0.48 um                              +17.4      +3.0     4           51
6  stack gap 1.08 um                              +8.1       +2.2     2           65
6  stack gap 1.62 um                              +13.4      +7.9     2           21
6  stack gap 2.16 um                              +15.3      +7.4     0           129
7  gap 2.16 um, spare regions derived again       +19.8      +2.2     0           21
   (commit 55a8f90)
================================================  =========  =======  ==========  ============

The columns give the worst ``core_clk`` setup slack at SS and hold at FF
of the global-route stage, the router's overflowing gcell edges and the
hold buffers of class ``bank_inputs`` after the tree's repair. Hold at the
global route is repaired again in the routed stages. A failing setup slack
at global route was one or a few endpoints in the adder tree and the
normalizer.

Feed of the gates. Fed four levels up, the gate hung on a net a quarter of
the die wide and its wire cost more than the level gained (130 to 157 ps
from the feed to the gate's output at FF). Fed two levels up, the lead fell
to 3.9 ps at FF. Three levels up with the LVT gate gave a lead of 14 to
37 ps at FF and 439 to 756 buffers, which varied with the placement. The
LVT gate is 7 ps faster at FF than the RVT cell. The feed stayed three
levels up, as in the engine.

Pin registers behind a buffer. Each bank's pin registers then took their
clock from one ``BUFx8_ASAP7_75t_L`` for each leaf that they share (50 to 52
buffers), which adds the lead beside the registers and not on a longer
wire to the gate. Only 2 of the 1,168 SRAM inputs were then below the
margin before repair, and the global route had no overflow, since most of
the hold cells at the pin edges were gone. Detailed routing of trial 5
then left 8 M4 spacing violations, one at the abutting edge of each pair:
the upper macro's ``rd_out[0]`` lies 0.048 um from its edge, and its wire
came too close to the lower macro.

Stack gap. A gap between the macros of a pair removes those violations
(trial 6 routed with none at 0.48 um). A gap of 2.16 um holds no row,
because both keep-outs cover it, and its M2 and M4 tracks cross the bank,
where only M6 crossed it before. Only that gap left the global route with
no overflow, and it was kept. Wider pin channels and keep-outs were not
kept, since they moved the overflow about without removing it.

Spare regions. The control units' regions were derived again from trial
6's final placement by ``make unit-boxes``, and the spare check passed on
that layout (largest distance within 18 um).

3 First whole sign-off
======================

``make signoff`` of trial 7 (commit 51f729b, with the fix of section 6),
without the record, gave SIGNOFF FAIL with 26 checks passed and four
failed, and 17 of 19 own checks.

.. code-block:: text

    ERROR frozen       0 of 1 items passed
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library
            cell referenced (fakeram_256x64) for instance (g_bank\[0\].u_bank.u_ram)
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold5754/Y 0.3225 ns (at most 0.32)
    ERROR macros       6 of 7 items passed
            error model/fakeram7_128x64: the model cannot be read: %Error: ... Can't find
            definition of scope/variable: 'precoder_engine'
    ERROR record       0 of 1 items passed
    OWN FAIL clock_func_SS 52 clock tree slews over the settings' 60 ps, the worst
            104.59 ps at g_bank[2].u_bank.u_gate_upper.u_icg/CLK

Setup was +36.7 ps and hold +3.2 ps at sign-off, power 57.99 mW at the
workload, and the drop case of 4 mW on each macro 0.30% on VDD and 0.32% on
VSS. The fixes were these. The frozen start became release 1.0's final DEF
without its eight ``fakeram_256x64`` and their net pins
(``scripts/def_without_macros.py``), since the derivative's configuration
reads no view of that macro; ports, pins, pin order and outline stay as
released. The macro model, which sign-off also builds on its own, takes
test mode from ``+test_mode`` instead of an upward name, and the scan shift
check passes it. The routed stage's design repair keeps 5% of each slew
limit in hand (``slew_margin``), for the hold cell ``hold5754`` that drives
the address pins of both macros of bank 2. The record row is written by the
record run. The clock slews needed the trials of section 4.

4 Feeds of the gates
====================

The slews over 60 ps lay on the gates' clock inputs and on the tree's nets
that fed them: each gate's 5.75 fF input hung at the end of a long wire on a
net high in the tree. The trials below kept trial 7's layout and changed the
feed. The slew column counts the clock tree pins above 60 ps at SS on the
extracted wires of 12_eco, and the lead is the smallest at FF.

==================================================  =======  ========  =======  ========
Feed of the gates                                   Slews    Lead, FF  SRAM     GR
                                                    > 60 ps  (ps)      hold     overflow
==================================================  =======  ========  =======  ========
trial 7: gate fed directly, 3 levels up             52       34.1      21       0
BUFx8 beside each gate, 3 levels up                 14       \-        176      0
BUFx12f beside each gate, 3 levels up               18       \-        32       0
BUFx4 beside each gate, 3 levels up                 3        17.1      264      0
BUFx12f at the feed's driver, 3 levels up, root     3        23.7      11       0
at the pin
the same, 4 levels up                               3        35.3      0        0
BUFx12f at the feed's driver, 3 levels up           1        24.2      4        0
the same, 4 levels up                               1        35.0      0        1
the same, 3 levels up, BUFx12f at the core_clk pin  0        23.2      5        0
the same, pin registers behind BUFx4                0        26.3      2        0
the same, 4 levels up                               0        35.1      0        0
==================================================  =======  ========  =======  ========

A buffer beside the gate left the long wire on the tree's net. A BUFx12f at
the driver of the feed net drives the long wire itself, and the tree's net
sees one input of 2.26 fF and a short stub. With the root fixed at the pin,
the root drove the first level's long wire and the level's inputs reached
79 ps. Left where the tree builder placed it, the root's input came to
60.7 ps from the port's driver, so a BUFx12f at the core_clk pin drives the
wire to the root instead. Fed four levels up through the buffer, the macros
lead their pin registers by 35 ps or more at FF, and no SRAM input needs a
hold cell. That row was kept (commit 24cd208).

5 Last layout
=============

The layout of commit 24cd208 to its final database (``make gds``):

=============================================  ==================  ==================
Item                                           Derivative          Release 1.3 engine
=============================================  ==================  ==================
utilization at the first placement, band       49.7%, 48.5-51.0%   48.7%, 48.0-49.5%
setup at SS, placement / GR / final            +25.7 / +21.5 /     \-
                                               +22.0 ps
hold at FF, final                              +10.1 ps            \-
global route overflow                          none                none
routing use, global route                      18.5%               17.4%
router violations                              0                   0
SRAM-input hold buffers, final                 0 (0 of 1,168       54 (18 of 592
                                               below before)       below before)
bank read through the select, SS, GR / final   +509 to +594 /      \-
                                               +502 to +596 ps
bank clock lead at FF, final wires             35.1 ps or more     29.0 to 34.3 ps
largest slew at a clock tree pin, final        57.5 SS, 53.1 TT,   55.9 SS
                                               52.6 FF ps
largest slew at a gate or macro clock pin      43.5 SS, 28.9 TT,   18.7 FF
                                               21.1 FF ps
=============================================  ==================  ==================

The lead is the mean clock arrival at a bank's pin registers less the
arrival at the macro's clock pin, read by ``make bank-clocks`` on the
extracted wires of 12_eco, and the engine's column is the same script on
release 1.3's 12_eco (run 006 gave 20.7 ps by another measure). The largest
slew at a clock tree pin is the own clock check's on the views' parasitics,
and lies at the clock input of bank 3's upper gate. The hold buffers by
class on 12_eco are compared in the following table.

==================  ===================  ===================
Class               Derivative           Release 1.3 engine
==================  ===================  ===================
bank_inputs         0, +33.2 ps FF       54, +17.7 ps FF
scan_shift          151, +10.1 ps        158, +10.1 ps
input_ports         176, +11.5 ps        220, +10.8 ps
within_core_clk     24, +10.1 ps         27, +11.6 ps
between_clocks      14, +22.9 ps         1, +18.9 ps
==================  ===================  ===================

The placer put each bank's 64 selects beside its lower macro's ``rd_out``
pins (y 115 to 128 um in the north row and 35 to 49 um in the south row, at
the pin edge), from where their outputs leave toward the middle band, and
the pin registers along the pin edge of both macros, so neither took a
region of its own. The gates stand at their macros' clock pins by the tree
stage, and the final layout has no SRAM-input hold cell.

The worst path at placement runs from a MAC lane's product to the adder
tree (12 cells, 727.9 ps), and on the routed wires within the normalizer
(25 cells, 734.0 ps). No endpoint fails at any stage. The map of the last
layout's global route shows the pin edges at up to 100% on M3, M5 and M7
and no band above the inner banks at their mid height.

.. image:: 024-sram128-congestion.png
   :width: 60%

The map's own count puts 13 gcells above 100%, all on M6 beside the M6
straps at the pin edges of banks 4 to 7, where it counts a track next to a
strap as blocked. The router, whose capacity is the figure that the flow is
held to, found no overflowing edge. The channel figures of the map are
listed in the following table (largest and mean usage, gcells above 90%).

=======================  =====================  =====================  =====================
Channel, half            M3                     M6                     M7
=======================  =====================  =====================  =====================
banks 0/1, lower         100%, 37.4%, 42        100%, 20.6%, 21        100%, 35.0%, 79
banks 0/1, upper         100%, 20.9%, 22        100%, 9.7%, 8          100%, 21.8%, 61
banks 2/3, lower         100%, 35.7%, 60        100%, 17.9%, 27        100%, 32.6%, 88
banks 4/5, lower         100%, 41.5%, 51        31.4% mean, 54         100%, 37.6%, 49
banks 6/7, lower         100%, 39.6%, 41        26.6% mean, 69         100%, 36.6%, 75
=======================  =====================  =====================  =====================

Power at the workload was measured by the first whole sign-off at 57.99 mW
on trial 7 (section 3), against the plan's estimate of about 58.5 mW and
the goal of 75.26 mW. The record run measures it on the last layout.

6 Released levels
=================

The derivative changed layout scripts that every level uses:
``flow/macros.tcl`` (stacks of macros, with the released levels' single
macro placed as before), ``flow/cts.tcl`` (the gated bank step, the gates'
buffers, the pin registers' delay and the clock port buffer, each used only
where a macro has a gate or the settings name it), ``flow/global_route.tcl``
(a stale congestion report removed), ``flow/setup.tcl`` and
``flow/eco.tcl`` (the routed stage's slew margin, zero where the settings
give none). A clone of commit 51f729b, with an empty build folder, ran
``make final`` for the eight released levels and the faster grade, and
again at commit 060a754 from the global route on, and the final DEF and
netlist of each were equal by SHA-256 to those of runs 008, 010, 013, 016,
019 and 023 both times (``final.def`` 4fa9bb735f26f80d for release 1.0 and
41319bdbd588c5f6 for release 1.5, and the others as in run 021). The first
attempt at commit 55a8f90 stopped every level on 256-word banks in the tree
stage, because the search for a macro's gate read the clock net of a pin
already taken off the root, and commit 51f729b mended it. Run 026 rebuilt
them once more at the release commit, after the later script changes.

7 Not checked here
==================

The first whole sign-off judged trial 7 (section 3), and the record run
judges the last layout (run 025). The own checks of the other trials ran
only where named above (floorplan and scan targets with their three bad
inputs, the spare check, and the clock slews by the own clock check's
measure).
