..  ===========================================================================
..  014-rev2-trials.rst  Trial rounds of the second revision
..  ===========================================================================

===============================================
Run 014: trial rounds of the second revision
===============================================

Run 014 is the set of trial rounds that shaped the spare-cell stage
(``flow/spares.tcl``), the copy of the released pins
(``flow/pins_released.tcl``) and the sign-off configurations of both
revisions. Each round ran ``make final`` of both revision levels side by
side with 6 or 7 threads each, in the working tree of commits e109bb5 to
c565518. Synthesis of the patched RTL gave 34,039 cells, and a level took
about five minutes from synthesis to the final database. The decisions were
taken at placement, after the clock tree and at global routing against the
released levels' own figures, and the routed layouts were used for partial
sign-off runs and the own checks.

1 Rounds
========

Round 1 took the four control-unit regions as the box of the 5th to 95th
percentile of each unit's cells in the released final placement (run 008
for the engine, run 010 for the derivative). The derivative's register
file then held a single group of the second grid, so only two spare flops
of ``ctrl_clk`` lay in its region, fewer than the four flops of one clock
that a control change may need. Round 2 gives the register file the box of
all its cells, which adds one group to the derivative and moves one main
group into the region. The engine's groups are the same in both rounds.

=======================================  ===============  ===============
Spare groups, round 2                    Engine           Derivative
=======================================  ===============  ===============
main grid                                7 x 7, 23.07 um  6 x 6, 23.18 um
groups on the main grid                  49               36
groups on the second grid                34               23
cells of the second grid without room    3                3
groups, cells                            83, 1,411        59, 1,003
area                                     191.2 um2        135.9 um2
spare flops, of them on ``ctrl_clk``     166, 12          118, 6
=======================================  ===============  ===============

The cells without room lie over bank 1, where the table loader's region
covers the bank and the channel beside it is already taken by other
groups.

2 Stage figures
===============

The flow's own figures of round 2 are compared with the released levels,
built by the same scripts, in the following table. Slack is the worst of
``core_clk``, setup at SS and hold at FF, from the stage reports. Placement
uses ideal clocks, so its hold figure is not repaired yet.

===================================  =========  =========  ===========  ===========
Figure                               1.0        Engine     1.1          Derivative
                                                revision                revision
===================================  =========  =========  ===========  ===========
first placement utilization          47.9%      48.7%      64.5%        65.4%
setup at placement                   +48.3 ps   +23.9 ps   +24.3 ps     +25.8 ps
setup after the clock tree           +18.3 ps   +15.8 ps   +19.4 ps     +23.2 ps
hold at FF after the clock tree      +8.9 ps    +10.0 ps   +10.0 ps     +10.0 ps
setup at global routing              +19.3 ps   +14.1 ps   +15.8 ps     +15.9 ps
global route usage M2 to M7          16.95%     17.26%     23.39%       24.38%
global route overflow                0          0          0            0
global route wire length             364.5 mm   372.3 mm   350.2 mm     364.5 mm
setup after the routed repair        +30.9 ps   +26.7 ps   +18.3 ps     +23.7 ps
hold at FF after the routed repair   +10.3 ps   +10.1 ps   +10.1 ps     +10.1 ps
router violations                    0          0          0            0
===================================  =========  =========  ===========  ===========

The engine's revision lost 24 ps of setup at the first placement with ideal
clocks, but after the clock tree and at global routing it lies within 2 to
5 ps of release 1.0, which is the flow's usual spread between two
placements. The derivative's revision is as good as release 1.1 or better
at every stage. Both revisions were routed on that basis. The mean clock
arrivals after the tree stayed within 3 ps of the releases' at SS and FF.

3 Partial sign-off and own checks
=================================

``signoff run --only structure,equiv,rtl,frozen,crossings`` on the engine's
revision of round 1 gave the following lines.

.. code-block:: text

    FAIL  structure    6 of 7 items passed, 86 s
            fail listed: 1 [[allow]] names that match no finding: constant_output spare_*
    PASS  crossings    4 of 4 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  frozen       4 of 4 items passed, 271 s
    PASS  rtl          7 of 7 items passed, 549 s

The spare gates' outputs are open, so no spare drives a net and the
structure check finds no constant output among them. The planned
``[[allow]]`` entry for the ``spare_`` prefix matched nothing and failed the
check, so it was taken out of both configurations, with the reason in their
comments. Sign-off's ``equiv`` and ``rtl`` checks took the spare flops and
gates without any setting, and the frozen table (ports, pins, pin order and
outline against the released final DEF) passed, so the copied pins equal
the release.

On the derivative's revision of round 1, ``signoff run --only
power,ir,slack`` passed slack in all 36 items and power, and ``make drop``
with that run's activity gave 0.38% on VDD and 0.35% on VSS, within the
block's share of 0.5%. The stitched netlist of the engine's revision was
proved equal to the patched RTL by ``make equivalence`` in 31 seconds. The
spare-cell check (``make own-spares``) passed on both revisions' final
layouts and their stitched first placements, and each of its two bad inputs
failed alone. The floorplan check passed both revisions, and its three bad
inputs failed.

4 Clock pin load
================

The project's drop-in clock check (``make own-clock-dropin``) compares each
revision's mean insertion at SS, TT and FF and its clock pin loads with the
released figures. On round 2 every insertion lay within 4.2 ps of the
release, but the engine's ``ctrl_clk`` pin load was 0.7243 fF at SS against
0.6467 fF in release 1.0. The port drives one delay buffer, and its wire
was 0.1988 fF against 0.1212 fF, because the port buffer of an AXI4-Lite
input had taken the site beside the pin, where release 1.0 had that delay
buffer. Three rounds followed, each rebuilt from the clock tree stage.

======================================================  =========  =========
Round, engine's ``ctrl_clk`` at SS                      Wire (fF)  Load (fF)
======================================================  =========  =========
2, as placed by detailed placement                      0.1988     0.7243
3, buffer fixed at the site nearest the pin             0.1255     0.6510
4, as 3, stub without the tree's wide-wire rule         0.1261     0.6516
5, as 4, with the RVT flavour of the buffer             0.1261     0.6375
release 1.0                                             0.1212     0.6467
======================================================  =========  =========

With the buffer beside the pin the stub is as short as the release's, and
the few aF left over come from its neighbours. The RVT buffer's input is
0.014 fF smaller than the LVT buffer's, which leaves a margin of 0.009 fF at
SS and 0.016 fF at FF. It also adds about 7 ps to ``ctrl_clk``'s insertion,
which then lies 5.0 ps above release 1.0's at SS, within the 10 ps of the
drop-in rule. The derivative's revision passed in every round and takes the
same settings. In round 5 the flow's setup slack after the routed repair
was +26.1 ps for the engine and +17.8 ps for the derivative, and hold at FF
+10.1 ps for both.

5 Released levels rebuilt
==========================

The ECO stage (``flow/eco.tcl``) now sets the spare flops dont_touch after
its hold repair, and the clock tree stage (``flow/cts.tcl``) fixes the cells
that a level's settings list at their clock pins, so those stages of every
level were redone. The released levels and both ECO 1 levels were rebuilt
with ``make final`` on the changed scripts. Their ``final.def`` and
``final.v`` are byte-identical to those of runs 008 (release 1.0) and 010
(release 1.1), and the ECO levels' to those of run 013, which equal run
012's.
