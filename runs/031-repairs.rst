..  ===========================================================================
..  031-repairs.rst  Repairs of release 1.8 and their first layouts
..  ===========================================================================

==============================================================
Run 031: the repairs of release 1.8 and their first layouts
==============================================================

Five faults of the function were found by driving the engine at its ports
after release 1.7 (Precoder Engine Design Review, section 7). Each has a
testbench run, and each was mended at its cause (Precoder Engine
Specification, section 16.1). Run 031 is the check that the runs fail on
release 1.7's RTL, the check that the tools' hook keeps the layouts, and
the first layout of every level from the mended sources, all in fresh
clones with empty build folders at four or eight threads.

1 The runs against release 1.7's RTL
====================================

The testbench of commit 39e1cbb was run on the RTL of commit f7effdc, the
head after release 1.7 (``git checkout f7effdc -- rtl/``, ``make sim
TEST=...``). Every new run failed, as the following lines from the logs
show, and ``loads``, ``stall`` and ``workload`` passed.

.. code-block:: text

    holds       BENCH ERROR in cycle 1537: weight 896 (tests/cases/random.vec:13195
                random_19): got 00 0 1947fbef, expected 00 0 ea42f9d0
    load_wait   BENCH ERROR in cycle 784: load of held table 1 took 2 beats after its
                header
                BENCH ERROR in cycle 1444: load data beat 0 taken at cycle 784, before
                the last bank read of a report whose last weight left at 943
    load_order  BENCH ERROR in cycle 3334: weight 1536 (tests/cases/random.vec:4774
                random_6): got 00 0 00000000, expected 00 0 0a98f427
    floor_rate  BENCH ERROR in cycle 852: 1 port, 3 bases, zero layer 0: 128 weights
                in 133 cycles from the first to the last, tready high
    busy        BENCH ERROR in cycle 4452: busy, tests/cases/random.vec:5048 random_8:
                82 reads show 0 after the last beat and before the last weight, at 12
                of 12 offsets, the first at cycle 1 after the last beat

On the mended RTL of the same commit the combined runs
``+test=loads,holds,load_wait,load_order`` and ``+test=stall,floor_rate,busy``
pass on the base sources and on the patched sources of all four macros.
The holds run fails on the weights alone, also with the assertions off. The
offsets of ``load_order`` pin the grant hold behind a buffered header: with
that term taken out of the table loader the run failed at an offset of four
cycles, where the report read the old rows. Sign-off's bench and mutant
checks of the third revision's sources passed with the new runs (bench 16
of 16, mutants 30 of 30 and 20 of 20 caught).

Sign-off takes at most twelve runs of a design file ("bench/runs: 13 runs
(at most 12)"), so the new tests run behind the loads and stall runs, in
one simulation each.

2 The tools' hook
=================

The options of the tree builder and of the routed hold repair that OpenROAD
lacks moved to ``tools/hooks.tcl``. ``make final
LEVEL=precoder_engine_rev3 THREADS=8`` at commit 777497b (before) and at
7506c04 (after) gave the same final layout, byte for byte.

=========================  ================  ================
Commit                     final.def         final.v
=========================  ================  ================
777497b, options in flow/  7ef3b8bfcbb9c6c7  28457d0bbeba63a7
7506c04, options in hook   7ef3b8bfcbb9c6c7  28457d0bbeba63a7
=========================  ================  ================

3 First layouts
===============

Every level was laid out to its final stage with four threads each, the
base levels first and the four macros side by side, at commit 9d397be (the
build limited to the released macros' levels, the derivative's second
revision on the ECO 2 sources, release 1.7's RTL) and at a5e01cc (the
mended RTL, ``REVISION`` still 0x0104). The flow's own figures after the
routed repair are listed in the following table (SS for setup, FF for
hold, estimated by the flow's extraction, not sign-off's).

================================  ===============  ===============  ===============
Level                             Synthesized      Setup, SS        Hold, FF
                                  cells            before / after   before / after
================================  ===============  ===============  ===============
``precoder_engine_compact_rev2``  33,984 / 34,204  +15.7 / +17.8    +10.1 / +10.1
``precoder_engine_fast``          34,247 / 34,532  +35.3 / +36.7    +10.2 / +10.0
``precoder_engine_sram128``       34,541 / 35,102  +22.0 / +35.9    +10.1 / +10.1
``precoder_engine_rev3``          34,030 / 34,459  +17.4 / +27.3    +10.3 / +10.2
================================  ===============  ===============  ===============

The repairs add 220 to 561 synthesized cells, no level lost setup margin,
and every level reached its final stage with no router violation and no
wiring fault in about five minutes. No setting was changed for the mended
RTL, so the record runs (run 032) take these layouts as they are. The
load port's new gate on ``s_axis_tbl_tvalid``, ``s_axis_tbl_tready`` and
``s_axis_tbl_tuser`` is timed by sign-off's port budgets in run 032.

4 Pins of the mended netlist
============================

The first record run was stopped in its first sign-off, because the pins
of the base level ``precoder_engine`` had moved: its pin stage runs the pin
placer, which takes the netlist's connections into account, and on the
mended netlist it placed 274 of the 308 signal pins elsewhere than release
1.0 (the same ports, die and edges). Every macro copied its pins from that
stage, and sign-off's frozen table compared them with the same base level,
so the check would have passed on macros that no longer drop into the
released slots.

The released pins are now kept as tables (``flow/pins/``), written by
``scripts/pin_table.py`` from the final DEFs of releases 1.0 and 1.1 built
at commit 9d397be, which are byte for byte those of run 029
(4fa9bb735f26f80d and 21e9e3990153b706). Every level, the base levels
included, places its pins from the table of its die. The pin stages of
``precoder_engine``, ``precoder_engine_rev3`` and
``precoder_engine_compact_rev2`` on the mended sources then matched the
released pin stages in all 308 entries of their PINS sections.

What was not run here: sign-off of these layouts, which run 032 does, and
the mutant checks of the other levels' sources, which CI's front lanes run.
