..  ===========================================================================
..  016-release.rst  Release 1.3, both second revisions
..  ===========================================================================

==============================================
Run 016: release 1.3, both second revisions
==============================================

Run 016 is ``make signoff LEVEL=L THREADS=8 SIGNOFF_ARGS=--release`` in a
fresh clone of commit a481de7 with an empty build folder, for ``L`` =
``precoder_engine_rev2`` and then ``precoder_engine_compact_rev2``, each
followed by ``make views``, ``make views-read`` and the read-back's three
bad inputs. Each run built its released level from synthesis to the final
database for the frozen table and the released views, and the revision from
the patched synthesis to the GDS and the views, then ran the whole sign-off
and the 19 own checks of a revision.

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 433 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS precoder_engine_rev2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    19 passed, 0 failed
    VIEWS name lef MACRO precoder_engine
    VIEWS released_size 163.620 x 163.620 um, as the released LEF
    VIEWS PASS

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 311 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS precoder_engine_compact_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    19 passed, 0 failed
    VIEWS name lef MACRO precoder_engine_compact
    VIEWS released_size 141.210 x 141.210 um, as the released LEF
    VIEWS PASS

The engine's sign-off and own checks took 53 minutes and the
derivative's 44. The folder above the clone held no copy of the
locked files when the engine's run started, so its lock check was not
applicable there. The copy was added before the derivative's run, and
``signoff run signoff/precoder_engine_rev2.toml --only lock`` then passed 3
of 3 in the clone.

Each level's views and their read-back took under two minutes, and the
three bad inputs of the read-back failed as they must on both. Every
recorded figure lies within the record of run 015. The revisions' ``final.def`` and ``final.v`` are byte-identical to run
015's, and the released databases that the runs rebuilt are byte-identical
to those of runs 008 (release 1.0) and 010 (release 1.1) in ``final.def``
and ``final.v``. The figures against releases 1.0 to 1.2 and what was not
checked are given in run 015's record.
