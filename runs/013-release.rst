..  ===========================================================================
..  013-release.rst  Release 1.2, both ECO 1 levels
..  ===========================================================================

==============================================
Run 013: release 1.2, both ECO 1 levels
==============================================

Run 013 is ``make signoff LEVEL=L THREADS=8 SIGNOFF_ARGS=--release`` in a
fresh clone of commit 859f267 with an empty build folder, for ``L`` =
``precoder_engine_eco1`` and then ``precoder_engine_compact_eco1``, each
followed by ``make views`` and ``make views-read`` of the same level. Each
run built its released level from synthesis to the final database with the
unchanged scripts, then the ECO, the patched synthesis, the GDS and the
views, the whole sign-off and the 15 own checks.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 397 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS precoder_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    15 passed, 0 failed
    VIEWS name lef MACRO precoder_engine
    VIEWS name gds top cell precoder_engine
    VIEWS PASS

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 322 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS precoder_engine_compact_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    15 passed, 0 failed
    VIEWS name lef MACRO precoder_engine_compact
    VIEWS name gds top cell precoder_engine_compact
    VIEWS PASS

The engine's sign-off and own checks took 47 minutes and the derivative's
46, and each level's views and their read-back under a minute.
Every recorded figure equals run 012's, and the ECO levels' final DEFs are
byte-identical to run 012's. The released databases that the runs rebuilt
are byte-identical to those of release 1.0 (run 008) and release 1.1 (run
010) in ``final.def`` and ``final.v``, so both released levels still
rebuild at their records. No layout script that the released levels use
changed in this release, so no whole sign-off of them was repeated.

The figures against releases 1.0 and 1.1 are listed in the list of
releases and in run 012's record. What was not checked is listed in run
012's record and in the Precoder Engine Integration Notes, section 9.
