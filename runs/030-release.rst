..  ===========================================================================
..  030-release.rst  Release run of 1.7
..  ===========================================================================

=========================================================
Run 030: release 1.7, the third revision
=========================================================

Run 030 is the release run of the third revision ``precoder_engine_rev3``.
A fresh clone of commit 2e02a8b, with the locked files beside it and an
empty build folder, ran ``make signoff LEVEL=precoder_engine_rev3 THREADS=8
SIGNOFF_ARGS=--release``, then ``make views`` and ``make views-read`` with
its three bad inputs. The run built the revision from synthesis of the
patched sources to the GDS and its views, and release 1.0's layout, whose
final DEF is the frozen start and whose views the read-back compares, then
ran the whole sign-off with the release bars and the 25 own checks.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 253 s
    PASS  drc          3 of 3 items passed, 1427 s
    PASS  mutants      2 of 2 items passed, 1436 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=57.306 period_ns=0.90422 setup_slack_ns=0.025123 hold_slack_ns=0.009311 ...
    SIGNOFF PASS precoder_engine_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    25 passed, 0 failed
    VIEWS PASS

The build, the sign-off and the own checks took 46 minutes (23:29 to
00:15), beside CI's run on commit 8242edd; ``make views`` took 6 seconds
and the read-back about two minutes. The read-back found the macro
``precoder_engine`` in every view, the LEF size of 163.62 um square, 308 of
308 signal pins with release 1.0's direction, layer and rectangles, 15
``VDD`` and 15 ``VSS`` shapes on M9 as release 1.0's, and 41 of 41 Liberty
pins at SS and FF as release 1.0's views. Its three bad inputs (a pin moved
off its edge, the SS view under another level's macro name and a
``core_clk`` pin longer than release 1.0's) failed as they must. The only
``FAIL`` line of the run's log is that of the floorplan check's bad input,
the compact derivative's first placement at 64.5%, which must fail.

The revision's ``final.def`` and ``final.v`` are byte for byte those of
run 028 (SHA-256 7ef3b8bfcbb9c6c7 and 28457d0bbeba63a7), and release 1.0's
final DEF that of run 008 (4fa9bb735f26f80d). Every recorded figure lies
within the record of run 028, and the figures are those of run 028: setup
+25.1 ps and hold +9.3 ps at 904.225 ps, 57.31 mW at the workload against
the goal of at most 60.0 mW, 34,022 synthesized cells. Between the layout
inputs of run 028 (commit 2b0a493) and 2e02a8b only records changed. The own
checks gave run 028's figures again: the power by group totalling 57.31 mW,
the idle power of 6.85 mW with no macro clock edge in the window, and the
specification's drop case at 0.26% and 0.24%. The seeded DRC draws of run
028 were made on the same final DEF and were not repeated; the figures
against release 1.4 and what was not checked are given in run 028's
record.
