..  ===========================================================================
..  019-release.rst  Release 1.4, both ECO 2 levels
..  ===========================================================================

=========================================
Run 019: release 1.4, both ECO 2 levels
=========================================

Run 019 is ``make signoff LEVEL=L THREADS=8 SIGNOFF_ARGS=--release`` in a
fresh clone of commit ffdc5d8 with an empty build folder and a copy of the
locked files beside it, for ``L`` = ``precoder_engine_rev2_eco2`` and
``precoder_engine_compact_rev2_eco2``, each followed by ``make views``,
``make views-read`` and the read-back's three bad inputs. Each run built
the pins of its released level, the revision from the patched synthesis of
ECO 1 to its final database, and the ECO 2 level from the revision's final
layout to the GDS and the views, then ran the whole sign-off and the 24 own
checks of an ECO 2 level. The read-back built the released level to its
views for the comparison. The derivative's sign-off started while the
engine's own checks ran, after the engine's sign-off had ended.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       15 of 15 items passed, 292 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS precoder_engine_rev2_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    24 passed, 0 failed
    VIEWS name lef MACRO precoder_engine
    VIEWS released_size 163.620 x 163.620 um, as the released LEF
    VIEWS PASS

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       15 of 15 items passed, 328 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS precoder_engine_compact_rev2_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    24 passed, 0 failed
    VIEWS name lef MACRO precoder_engine_compact
    VIEWS released_size 141.210 x 141.210 um, as the released LEF
    VIEWS PASS

The engine's build, sign-off and own checks took 49 minutes and the
derivative's 39. The read-back passed on both, and its three bad inputs
failed as they must.

The disk of the machine filled up at about 07:15, while the derivative's first
sign-off ran beside the engine's read-back. That sign-off's coverage check
could not compile its bench, and the engine's read-back could not write
the released level's database. The derivative's run was stopped, space was
freed, and its sign-off and own checks were run again from the start in
the same clone, with the result above. The engine's sign-off and own checks
had ended before the disk filled, and its read-back was run again
and passed.

Every recorded figure lies within the record of run 018. The ECO 2
levels' ``final.def`` and ``final.v`` are byte-identical to run 018's, the
revisions' to runs 015 and 016, and the released levels' to runs 008
(release 1.0) and 010 (release 1.1), in ``final.def`` and ``final.v``. Between
release 1.3 and commit ffdc5d8 the layout scripts gained only the four new
scripts of ECO 2, and no layout script, constraint, source or patch of
releases 1.0 to 1.3 changed. The Makefile's rules for those levels changed
only where they meet ECO 2's (the sign-off prerequisites, the bad input of
the ECO equivalence and the picture's marks). The ECO 1 levels of release
1.2 were not rebuilt in this run. The whole run's DRC draw of each level checked the same windows as run
018's, one of the engine's three windows of the change and both of the
derivative's, with no violation. The seeded draws of run 018, which cover
the rest, were made on the same layout and were not repeated. The figures
against release 1.3 and what was not checked are given in run 018's
record.
