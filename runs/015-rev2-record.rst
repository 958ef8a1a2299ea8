..  ===========================================================================
..  015-rev2-record.rst  Whole sign-off of both revisions, with the record
..  ===========================================================================

=============================================================
Run 015: whole sign-off of both revisions, with the record
=============================================================

Run 015 is ``make signoff LEVEL=L THREADS=8 SIGNOFF_ARGS=--record`` for
``L`` = ``precoder_engine_rev2`` and then ``precoder_engine_compact_rev2``,
in the working tree of commit 19c9357, whose scripts, settings and patches
the layouts were built from (only documents differed from that commit).
Each run was followed by ``make views``, ``make views-read`` and the three
bad inputs of the read-back, ``make unit-picture`` and ``make
hold-classes``. Both revisions gave SIGNOFF PASS and passed all 19 own
checks of a revision, and their figures were written to
``runs/signoff.csv``.

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 354 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS precoder_engine_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    19 passed, 0 failed

    PASS  frozen       4 of 4 items passed, 271 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS precoder_engine_compact_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    19 passed, 0 failed

The engine's sign-off and own checks took 47 minutes and the derivative's
38. The own checks of a revision are those of a released level and the
spare-cell check, the drop-in clock check and ``make drop``, each with its
bad input. The read-back gave VIEWS PASS for both under the released macro
names, with the LEF size, the 308 signal pins, the M9 supply pins and the
41 Liberty pins at SS and FF equal to the released views, and its three bad
inputs failed as they must.

1 Against the releases
======================

Sign-off's figures and the own checks' are listed in the following table
against the release that each revision replaces, from runs 008 and 010
(release 1.0 and 1.1) and run 012 (release 1.2).

=====================================  ===========  ===========  ===========  ===========
Figure                                 1.0 / 1.2    Engine       1.1 / 1.2    Derivative
                                                    revision                  revision
=====================================  ===========  ===========  ===========  ===========
setup, SS, ``func``                    +43.4 ps     +29.5 ps     +23.5 ps     +25.8 ps
hold, FF, both modes                   +9.7 ps      +7.0 ps      +9.8 /       +5.9 ps
                                                                 +8.5 ps
scan shift setup, SS                   +6.17 ns     +6.17 ns     +6.18 ns     +6.24 ns
cells synthesized                      33,987 /     34,031       33,987 /     34,031
                                       34,031                    34,031
cells placed                           38,973 /     40,506       38,642 /     40,060
                                       39,109       (1,411                    (1,003
                                                    spare)                    spare)
utilization, first placement           47.9%        48.7%        64.5%        65.4%
utilization, final                     49.2% /      49.9%        65.8% /      66.8%
                                       49.3%                     65.9%
global route use, M2 to M7             17.0%        17.4%        23.4%        24.7%
global route overflow                  none         none         none         none
router and DRC violations              0 and 0      0 and 0      0 and 0      0 and 0
hold buffers (flow)                    473          460          687          361
clock skew (sign-off)                  not listed   35.4 ps      not listed   25.6 ps
clock-pin slew, TT                     26.9 ps      26.6 ps      26.1 ps      26.3 ps
power, TT, workload                    75.3 mW      75.3 mW      74.1 mW      74.9 mW
static drop, sign-off's case           0.32%        0.34%        0.43%        0.37%
static drop, specification's case,     0.23%,       0.23%,       0.46%,       0.38%,
VDD and VSS (``make drop``)            0.34%        0.35%        0.39%        0.35%
SLVT share of cells, final             5.2%         2.84%        2.7%         2.94%
=====================================  ===========  ===========  ===========  ===========

The drop of the specification's case lies within the block's share of 0.5%
on both rails of both revisions, 1.18 mV (engine VSS) and 0.78 mV
(derivative VDD) inside it at the least. Both hold margins are lower than
the releases', and both worst hold paths start at an input port, which
counts from the mean clock arrival: ``s_axis_rpt_tvalid`` to
``u_report_parser.pin_valid`` (+7.0 ps) in the engine and ``scan_in[1]`` to
``u_basis_expansion.acc_q[2]`` (+5.9 ps) in the derivative. They are the
flow's hold margin of 10 ps less the 3 to 4 ps by which sign-off reads hold
tighter than the flow.

2 Worst setup paths
===================

The three worst setup paths of each revision at SS are listed below with
sign-off's slack. The releases' worst paths were in the MAC lanes and the
basis expansion (engine) and in the normalizer (derivative).

=========================================================  ========
Path, engine revision                                      Slack
=========================================================  ========
``u_basis_expansion.sine_cos[2]`` to ``partial_cos_low``   +29.5 ps
``u_basis_expansion.sine_sin[7]`` to ``partial_sin_high``  +31.6 ps
``u_normalizer.operand_a[13]`` to ``partial_high[23]``     +34.1 ps
=========================================================  ========

=========================================================  ========
Path, derivative revision                                  Slack
=========================================================  ========
``u_normalizer.root_trial[10]`` to ``root_trial[49]``      +25.8 ps
``u_normalizer.root_trial[10]`` to ``root_trial[43]``      +26.4 ps
``u_normalizer.root_trial[10]`` to ``root_trial[29]``      +27.5 ps
=========================================================  ========

All six are carry-save chains of full adders inside one unit behind one
clock gate, 797 ps (engine) and 813 ps (derivative) of data path. The time
goes mostly to skew: the capture register's leaf of the gated tree is
clocked 37.5 ps (engine) and 33.4 ps (derivative) before the launch
register's, of which the reconvergence credit returns 28.7 and 25.9 ps,
and the 30 ps of setup uncertainty and 28 to 39 ps of setup time take the
rest. None is near a spare group's wiring, since spare outputs are open.

3 Spare cells
=============

The spare-cell check (``make own-spares``) on the final layouts gave the
figures in the following table. Every spare lies where the floorplan's list
puts it, with its listed cell, every gate and clock gate has its inputs on
its group's tie-low net and its output open, and every spare flop is
clocked by its domain's tree, has D tied low and lies in a chain.

==========================================  ===============  ===============
Figure                                      Engine           Derivative
==========================================  ===============  ===============
groups, main grid and second grid           49 and 34        36 and 23
spare cells, area                           1,411, 191.2     1,003, 135.9
                                            um2              um2
mix, per group                              17 cells as      17 cells as
                                            planned          planned
spare flops, of them on ``ctrl_clk``        166, 12          118, 6
largest distance, logic cell to a group     16.74 um         16.83 um
cells unchanged against the list            1,411 of 1,411   1,003 of 1,003
==========================================  ===============  ===============

The pictures show the final placement by unit, with the spare cells drawn
black.

.. image:: 015-engine-rev2-units.png
   :width: 320

.. image:: 015-compact-rev2-units.png
   :width: 320

4 Clocks
========

The drop-in clock check (``make own-clock-dropin``) gave the mean
insertion and pin load of each clock against the release in the following
table, in ps and fF.

==================================  ===================  ===================
Figure                              Engine (1.0)         Derivative (1.1)
==================================  ===================  ===================
``core_clk`` insertion, SS          220.88 (221.65)      208.39 (211.12)
``core_clk`` insertion, TT          164.33 (164.79)      153.09 (153.50)
``core_clk`` insertion, FF          133.12 (133.54)      123.02 (122.19)
``ctrl_clk`` insertion, SS          232.38 (227.39)      227.28 (224.15)
``ctrl_clk`` insertion, TT          170.27 (168.28)      166.70 (165.68)
``ctrl_clk`` insertion, FF          134.13 (133.36)      131.50 (131.44)
``core_clk`` pin load, SS and FF    2.50, 2.96           8.93, 9.39
                                    (2.96, 3.42)         (10.84, 11.29)
``ctrl_clk`` pin load, SS and FF    0.638, 0.708         0.649, 0.720
                                    (0.647, 0.724)       (0.748, 0.825)
==================================  ===================  ===================

The largest difference is ``ctrl_clk`` at SS in the engine, +4.99 ps, from
the RVT buffer at its pin (run 014, section 4). The own clock report gave a
``core_clk`` skew of 148.7 ps for setup and 105.7 ps for hold across the
gated and free branches of the engine at SS (157.8 and 102.1 ps in release
1.0), and a mean difference between the clocks of 11.5 ps in the engine
and 18.9 ps in the derivative, within the 30 ps balance limit.

5 Scan chains
=============

The chains of release 1.3 are listed in the following table. A chain of odd
length inverts, since every flop passes its inverted output. ``make
own-scan`` shifted every chain at these lengths in both revisions.

=====  ==========  ===============  ===============
Chain  Clock       Engine           Derivative
=====  ==========  ===============  ===============
0-5    core_clk    1,501, inverts   1,495, inverts
6      core_clk    1,498            1,492
7      ctrl_clk    110              104
=====  ==========  ===============  ===============

6 DRC draws
===========

Beside the whole run's draw, ``signoff run signoff/L.toml --only drc --seed
N --out ...`` ran with seeds 2 and 3 on each revision's GDS of this run. The
windows that the three draws covered were counted by
``scripts/drc_windows.py``, which names each window by the box of its
clipped layers, with the spare cells listed by the floorplan counted
inside them.

===========================  =======  ==========  ================  =======
Draw                         Windows  Violations  Stock markers     Verdict
===========================  =======  ==========  ================  =======
engine, whole run            58       0           81,727            PASS
engine, ``--seed 2``         58       0           82,058            PASS
engine, ``--seed 3``         58       0           80,629            PASS
derivative, whole run        45       0           58,637            PASS
derivative, ``--seed 2``     45       0           59,374            PASS
derivative, ``--seed 3``     45       0           58,763            PASS
===========================  =======  ==========  ================  =======

The three draws covered 114 of the engine's 289 windows, holding 806 of its
1,411 spare cells, and 102 of the derivative's 225, holding 633 of its
1,003. The same script counts 115 and 100 windows for the draws of run 012,
where run 012's record gives 114 and 99 from a count made outside the
repository. The other windows were not checked.

7 Not checked
=============

- The windows of section 6 that no draw covered, mostly over the banks and
  at the die's edges. The kit has no antenna rules and no LVS deck.
- Every figure that touches a bank rests on the SRAM's typical view,
  derated by 10%, and is an estimate.
- No metal-only change has yet been made with the spares, so their use is
  shown only by their connections, not by a change signed off with
  ``base_layers`` kept.
- Capture mode is not timed, and no test patterns exist.
