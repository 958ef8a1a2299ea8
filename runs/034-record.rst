..  ===========================================================================
..  034-record.rst  Repair and record runs of release 1.9
..  ===========================================================================

=========================================================
Run 034: the repair and record runs of release 1.9
=========================================================

Release 1.9 mends the order of a report and a load on one table
(Precoder Engine Design Review, section 8, F6). Run 034 is the check that
the new testbench run fails on release 1.8's RTL, the trials that the new
layouts needed, and a whole ``make signoff LEVEL=... THREADS=8
SIGNOFF_ARGS=--record`` of each macro in a fresh clone with the locked
files beside it and an empty build folder, the sign-offs one at a time and
each level's own checks and views beside the next sign-off.

1 The run against release 1.8's RTL
===================================

The testbench of commit 0e46c2d was run on the table loader of that
commit, which is release 1.8's (``make sim TEST=load_behind``). The run
stopped at the bench's limit of ten errors in its first case, a load
ending on its last beat with the next header one cycle behind:

.. code-block:: text

    BENCH ERROR in cycle 1162: load ending on beat 512 of table 2, next header 1
      cycles behind: load took a data beat with 0 of the report's 64 weights out
    BENCH ERROR in cycle 1771: weight 0 (tests/cases/random.vec:4774 random_6): got
      00 0 00000000, expected 00 0 0a98f427
    BENCH FAIL after 10 errors

With the error limit lifted in a copy of the bench, 11 of the 21 cases
failed: the normal end with the next header 1 to 3 cycles behind, the
failing end at 1 cycle, and the cut at every offset from 1 to 7, because
the header that cuts the load is always still buffered when the load
fails. On the mended table loader (commit 7f433e5) all 21 cases pass, the
next load's first data beat is taken 145 to 151 cycles after its header
with 55 of the report's 64 weights out, and every other run passes on the
base sources and the patched sources of all four macros. The mend without
its ready term failed the run's beat check at 1 to 3 cycles with the
weights right. Sign-off's bench passed 16 of 16 on the third revision's
sources, and the combined loads run takes 2.05 s there against 1.33 s
before.

2 Global route
==============

The first layouts of the mended sources (four threads a level) stopped at
the global route stage of the base compact level and of the 128-word bank
derivative, with overflow left on single gcell edges that all had free
tracks, where the router's extra rounds stop:

.. code-block:: text

    [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have
      free tracks.
    Error: global_route.tcl, 32 global route overflow is left, see
      build/precoder_engine_sram128/reports/global_route_congestion.rpt

``make congestion-map TRIAL_STAGE=9_cts`` placed the derivative's three
worst edges on M6 at the west edge of an inner top macro (52.4 to 54.2 um,
119.1 um), 7 tracks against 6, and the fourth near 109.4, 134.0 um, which
the map did not show above capacity. The compact level's edge lay in the
middle band (79.2, 77.5 um). The trials below ran from the floorplan.

=====  ==========================================  =============  ==============
Trial  Change                                      Compact base   128-word banks
=====  ==========================================  =============  ==============
1      none                                        1 track        4 tracks
2      placement density 0.59 in place of 0.60     1 track        2 tracks
3      routability-driven global placement         1 track        4 tracks, the
                                                                  same route
4      route drawn again with another net order    none at the    none at the
       where overflow is left                      second draw    second draw
=====  ==========================================  =============  ==============

The placer saw no bin above capacity, so trial 3 did not change the
derivative's placement. Trial 4 became the stage (commit 535aaf0): the
route is drawn again with the net order seeded by the attempt's number, up
to three times, and the stage fails on overflow left after the last. The
router also copies the markers of an earlier route into a new congestion
report, which failed every redraw of a first form of the trial until each
attempt removed them. The four other levels route at the first draw and
did not change.

3 First round
=============

The first round, at commit 535aaf0, gave SIGNOFF PASS on the third
revision, the faster grade and the derivative's second revision, and
failed on the 128-word derivative. The own checks found one more fault.

================================  =================================================================
Level                             Result at commit 535aaf0
================================  =================================================================
``precoder_engine_rev3``          SIGNOFF PASS, own checks 25 of 25
``precoder_engine_fast``          SIGNOFF PASS, own checks 19 of 19
``precoder_engine_compact_rev2``  SIGNOFF PASS; own drop-in clock check: ``core_clk`` pin load
                                  11.6968 fF at SS and 12.1538 fF at FF, larger than release
                                  1.1's 10.8368 and 11.2939 fF
``precoder_engine_sram128``       SIGNOFF FAIL: ``slew/func/SS: 26 pins over; worst
                                  u_normalizer.g_out[0].u_out_gate.u_icg/SE 0.3553 ns (at most
                                  0.32)``
================================  =================================================================

The tree builder put the compact revision's ``core_clk`` root at 64.9,
75.3 um, 20 um further from its pin than in release 1.8, and the port's
wire grew from 7.37 to 9.44 fF. The trials below ran the level from its
floorplan at four threads, with the own drop-in clock check on the views'
parasitics. The limit is release 1.1's load, and its insertion within 10
ps.

=====  ==================================  ==========  ==============================
Trial  Root of ``core_clk``                Pin load,   Insertion against release
                                           SS (fF)     1.1, SS, TT, FF (ps)
=====  ==================================  ==========  ==============================
1      where the tree builder put it       11.70       +8.0, +6.5, +5.0
2      fixed at its pin after the tree     2.49        -0.5, +7.4, +11.3
3      at its pin, a trunk buffer at its   2.48        +9.4, +11.0, +11.4
       place before the balance
4      halfway to its pin after the tree   7.03        -0.9, +2.3, +4.0
=====  ==================================  ==========  ==============================

At its pin the root drives the port's wire itself, which the slow corner's
port driver had driven before, so the insertion fell at SS and rose at FF.
Trial 4 became the level's setting (``clock_pin_cell_share``, commit
2f7228e), and its own clock checks passed.

The derivative's failing pins hang on the buffer tree of ``test_mode``,
which the SDC holds under case analysis, so the flow's timer checked no
slew on it, as on the third revision in run 032. Its routed repair now
lifts the case of both test ports (``repair_case_ports``, commit d6b2f47),
which found 3 slew violations there, inserted 1 buffer and resized 3
cells. Sign-off then passed, and the own clock check failed:

.. code-block:: text

    OWN FAIL clock_func_SS 5 clock tree slews over the settings' 60 ps, the worst
      63.93 ps at g_bank[7].u_bank.u_gate_upper.u_icg/CLK

The clock inputs of the upper macros' gates in banks 6 and 7 read 60.75
and 63.93 ps at SS and one load of the crossbar's capture gate 60.45 ps.
Each net's driver was already the largest cell (BUFx24 on the bank gate
feeds, ICGx8DC at the crossbar), grown by the tree stage on the placement
estimate, so the rest is the wire. The third revision's repeater on each
bank gate's feed (``bank_gate_repeater_cell``) moved the derivative's
placement so that global routing kept 2, 2, 4 and 1 tracks of overflow in
its four draws. The routed repair now puts a repeater halfway between the
driver and the loads of every clock net with a load over
``clock_repeater_slew`` on the routed wires (commit 4d74f77). At 55 ps it
split five nets (four upper bank gates and the crossbar's capture gate),
the router left no violation, and the own clock check passed in every mode
and corner, the worst pin at 58.67 ps at SS.

Neither the third revision nor the faster grade took a clock trunk: the
step acts where the root drives more than one load, and on this netlist
each root drove one buffer.

4 Second round
==============

The derivative's second revision was signed off at commit a28b136 from a
fresh clone, and the 128-word derivative at 4d74f77 in the clone of its
first round. The commits after 535aaf0 change only settings and steps
that the third revision and the faster grade do not take, or comments, so
their layouts do not move. The release run (run 035) builds all four from
one commit and compares its final layouts with these.

The results are listed in the following table, from sign-off's report and
the own checks of each run. The lead is the smallest lead of a bank clock
over its pin registers at FF on the placement estimate (``make
bank-clocks``), measured on the third revision alone.

================================  ============  ============  ============  ============
Figure                            Engine,       Compact,      Faster        128-word
                                  third rev.    second rev.   grade         banks
================================  ============  ============  ============  ============
commit                            535aaf0       a28b136       535aaf0       4d74f77
sign-off                          PASS          PASS          PASS          PASS
setup slack, SS                   +47.9 ps      +29.9 ps      +26.0 ps      +30.5 ps
hold slack, FF                    +9.8 ps       +9.1 ps       +10.0 ps      +5.7 ps
power, TT, workload               57.37 mW      74.94 mW      83.13 mW      58.35 mW
cells, synthesized and placed     34,332 and    34,310 and    34,550 and    34,952 and
                                  40,640        40,123        40,391        41,070
utilization, first and final      48.8%,        65.5%,        48.9%,        49.8%,
                                  50.0%         66.8%         49.8%         50.8%
SLVT share, final                 4.22%         2.87%         4.58%         3.16%
SRAM-input hold buffers           104           275           267           150
global route draws                1             1             1             2
own checks                        25 of 25      19 of 19      19 of 19      19 of 19
================================  ============  ============  ============  ============

The third revision's smallest lead at FF fell to 20.1 ps (bank 7), from
32.5 ps in release 1.8, and the hold repair put 104 buffers on the bank
inputs against 21. The faster grade's bank inputs took 267 against 18.
The derivative's second revision took 275 against 77 and the 128-word
derivative 150 against 2. Hold passes on every level with these buffers,
which cost area and power. The third revision's workload power rose by
0.12 mW to 57.37 mW, within its goal of 60.0 mW, and the other levels'
fell or rose by less than 1%.

5 Not run
=========

No seeded DRC draw was made. Each whole run's deck drew 58 of the 289
windows of the engine's die and 45 of the 225 of the compact die.
