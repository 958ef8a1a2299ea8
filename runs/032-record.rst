..  ===========================================================================
..  032-record.rst  Record runs of the four macros of release 1.8
..  ===========================================================================

=========================================================
Run 032: record runs of the four macros of release 1.8
=========================================================

Run 032 took each macro of release 1.8 through a whole ``make signoff
LEVEL=... THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone with an empty
build folder, the sign-offs one at a time and each level's own checks and
views beside the next sign-off (``make own-checks``, ``make views`` and the
read-back with its three bad inputs). The first round, at commit 742c919,
found four faults of the layouts. Trials on copies of its databases found
their causes, and the second round laid out and signed off again each level
that the fixes touch.

1 First round
=============

Sign-off passed on three of the four levels and failed on the derivative's
second revision. The own checks found the rest.

================================  =================================================================
Level                             Result at commit 742c919
================================  =================================================================
``precoder_engine_rev3``          SIGNOFF PASS; own clock check: 24 clock tree pins over 60 ps at
                                  SS, the worst 138.71 ps at ``clkbuf_2_2__f_core_clk/A``; drop-in
                                  clock check: ``core_clk`` at FF 144.71 ps against release 1.0's
                                  133.54 ps, 11.17 ps over the 10 ps
``precoder_engine_sram128``       SIGNOFF PASS; own clock check: 15 pins over 60 ps at SS, the
                                  worst 68.32 ps at a leaf buffer's input
``precoder_engine_fast``          SIGNOFF PASS; own clock check: ``ctrl_clk`` 35.34 ps after
                                  ``core_clk`` at SS, over 30 ps; the floorplan check's bad input
                                  of another level passed (fixed in 6fc65db)
``precoder_engine_compact_rev2``  SIGNOFF FAIL: ``port_buffers: 1 ports meet logic with no buffer
                                  or pad between: m_axis_wgt_tready``
================================  =================================================================

2 Causes and fixes
==================

On the mended netlist the tree builder of the third revision put no trunk
under the root of ``core_clk``: the root drove the three branches, a leaf
and, four levels above their leaves, the eight bank gate feeds. The root is
then fixed at the clock pin, so its net ran from the pin at the south edge
to every branch across the die. Release 1.7's tree had a trunk buffer in
the centre, which took those loads. A trunk at the root's place now takes
them where the settings list the port (``clock_trunk_ports``), and the root
goes to its pin before the two trees are balanced. The faster grade's root
also drove its branches, and moving it to the pin after the balance left
``ctrl_clk`` late; it takes the same trunk. The 128-word bank derivative's
tree had no such root, and its drivers grow on the placement estimate as in
the third revision (``clock_tree_slew_target``).

The derivative's ``m_axis_wgt_tready`` met an OR2 and a clock gate enable
directly: global placement had put a buffer of its own at the port, so
``buffer_ports`` passed the port over, and the setup repair took that
buffer out. Placement now buffers again every input port that the repair
left on logic. It did so on one port of the derivative and none of the
other levels.

The second round's third revision then showed that the global route ended
with 7 tracks of overflow on 7 gcell edges beside the crossbar and no
error, where the stage was meant to stop. The stage now fails where the
router wrote a congestion report, and it failed on every trial with
overflow listed below. The base level of the engine's die, the start of the
frozen table, left 9 tracks at release 1.0's density of 0.60 on the base
sources and none at 0.59.

The trials below ran the third revision from its floorplan to its final
stage on copies of the round's sources, with four or three threads each.
The lead is the smallest lead of a bank clock over its pin registers at FF,
and the figures of the own clock check are on the routed wires at SS.

=====  =============================================  ===========  ==========  ==============  =====  =====
Trial  Change                                         Global       Worst pin   ``ctrl_clk``    Lead   SRAM
                                                      route        slew (ps)   after           (ps)   hold
                                                      overflow                 ``core_clk``           cells
=====  =============================================  ===========  ==========  ==============  =====  =====
1      bank gates fed three levels up                 14 tracks    not read    not read        21.5   150
2      trunk at the root's place                      7 tracks     54.2        38.4 ps         33.0   27
4      trial 2, root at its pin before the balance    7 tracks     54.4        13.5 ps         32.9   24
7      trial 4, trunk at the centre of its loads      9 tracks     not run     not run         n/a    n/a
8, 9   trial 7, routing capacity 12% or 20% higher    4, 3 tracks  not run     not run         n/a    n/a
10     trial 7, density 0.58                          none         52.5        34.3 ps         22.0   143
11     trial 7, density 0.56                          none         63.1        22.3 ps         24.8   139
12     trial 10, ``ctrl_clk`` held 15 ps early        none         52.3        9.1 ps          21.9   142
13     trial 7, density 0.59, held 15 ps early        none         48.3        6.2 ps          32.4   21
14     trial 4, density 0.59, held 15 ps early        none         48.3        6.3 ps          32.5   21
=====  =============================================  ===========  ==========  ==============  =====  =====

The routed ``core_clk`` arrived 17 to 27 ps earlier than the placement
estimate on which the trees are balanced, so the balance now holds
``ctrl_clk`` 15 ps early on the estimate where the settings give
``clock_balance_margin``. Trial 14 took the trunk at the root's place, as
the faster grade had been recorded with it, and became the third
revision's layout. The 128-word derivative's trial with the grown drivers
gave 49.6 ps at the worst pin at SS, a lead of 29.5 ps at FF and 2 SRAM-input
hold cells; the faster grade's with the trunk gave ``ctrl_clk`` 25.3 ps
after ``core_clk`` at SS; the derivative's second revision's with the
port rebuffered passed sign-off's electrical check.

3 Second round
==============

The 128-word bank derivative was signed off at commit 880e4c2, the faster
grade and the derivative's second revision at b65341e, and the third
revision at aa1e096. The commits after each change only settings or steps
that the earlier levels do not take, or take with the same values, so
their layouts should not move. The release run (run 033) builds all four
from one commit and compares its final layouts with these.

The results are listed in the following table, from sign-off's report and
the own checks of each run.

================================  ============  ===========  ===========  ===========
Figure                            Engine,       Compact,     Faster       128-word
                                  third rev.    second rev.  grade        banks
================================  ============  ===========  ===========  ===========
commit                            aa1e096       b65341e      b65341e      880e4c2
sign-off                          FAIL          PASS         PASS         PASS
                                  (electrical)
setup slack, SS                   +28.0 ps      +25.1 ps     +38.9 ps     +27.4 ps
hold slack, FF                    +9.0 ps       +7.5 ps      +8.9 ps      +9.5 ps
power, TT, workload               57.25 mW      74.36 mW     83.79 mW     58.62 mW
cells, synthesized and placed     34,291 and    34,516 and   34,705 and   35,103 and
                                  40,377        40,612       40,417       41,301
utilization, first and final      48.7%,        65.7%,       48.9%,       49.9%,
                                  49.8%         66.8%        49.8%        51.0%
SLVT share, final                 3.99%         2.78%        5.65%        2.18%
own checks                        not all run   19 of 19     19 of 19     19 of 19
================================  ============  ===========  ===========  ===========

The third revision's sign-off failed at aa1e096 on 37 pins over the 320 ps
slew limit at SS, the worst 382.2 ps at the test input of the normalizer's
output clock gates (``u_normalizer.g_out[4].u_out_gate.u_icg/SE``). Those
pins hang on the buffer tree of ``test_mode``, which the SDC holds under
case analysis, so the flow's timer checked no slew on it and the repairs
left it as placement at a density of 0.59 stretched it. The routed repair
now lifts the case of the ports that the settings list
(``repair_case_ports``) for the design repair. On the third revision it
found 2 slew violations there, inserted 2 buffers and resized 2 cells, and
sign-off's electrical check then passed (13 of 13). Its record row in
``runs/signoff.csv`` is that of the run at aa1e096, and the release run
(run 033) signs off the repaired layout against it.

4 Not run
=========

No seeded DRC draw was made. Each whole run's deck drew 58 of the 289
windows of the engine's die and 45 of the 225 of the compact die.
