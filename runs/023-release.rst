..  ===========================================================================
..  023-release.rst  Release 1.5, the faster speed grade
..  ===========================================================================

==================================================
Run 023: release 1.5, the faster speed grade
==================================================

Run 023 is ``make signoff LEVEL=precoder_engine_fast THREADS=8
SIGNOFF_ARGS=--release`` in a fresh clone of commit a29c325 with an empty
build folder and a copy of the locked files beside it, followed by ``make
views``, ``make views-read`` and the read-back's three bad inputs. The run
built the ECO 1 and ECO 2 copies of the sources, the grade from synthesis
to the GDS and its views, and release 1.0's layout, whose final DEF the
frozen table reads and whose views the read-back compares, then ran the
whole sign-off with the release bars and the 19 own checks of the grade.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 416 s
    PASS  slack        36 of 36 items passed
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS precoder_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    19 passed, 0 failed
    VIEWS name lef MACRO precoder_engine_fast
    VIEWS released_size 163.620 x 163.620 um, as the released LEF
    VIEWS PASS

The build, the sign-off and the own checks took 47 minutes, and the views
with their read-back 2.5 minutes. The read-back's three bad inputs (a pin
moved off its edge, the SS view under another level's macro name and a
``core_clk`` pin longer than release 1.0's) failed as they must. The own
drop check read 0.32% on ``VDD`` and 0.38% on ``VSS`` at 4.45 mW a bank, as
run 022 did after commit 9d585e9.

The grade's ``final.def`` and ``final.v`` are byte for byte those of run
022, and release 1.0's those of run 008 (SHA-256 41319bdbd588c5f6 and
0fa3720f7f69ffb5 for the grade, 4fa9bb735f26f80d and b646290221f1293d for
release 1.0). Every recorded figure lies within the record of run 022, and
the figures are those of run 022: setup +41.4 ps and hold +9.8 ps at
813.802 ps, 83.04 mW at the workload, 34,239 synthesized cells. Between run
022's layout inputs (commit ead700c) and a29c325 the layout scripts and
settings changed only in comments of the grade's settings file, the drop
check took the grade's bank power, and the CI lanes and own-check lists
changed. The DRC draws of run 022 were made on the same final DEF and were
not repeated, and the figures against release 1.4 and what was not checked
are given in run 022's record.
