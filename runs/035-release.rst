..  ===========================================================================
..  035-release.rst  Release run of 1.9
..  ===========================================================================

=========================================================
Run 035: release 1.9, the four macros
=========================================================

Run 035 is the release run of release 1.9. A fresh clone of commit
b18a79d, with the locked files beside it and an empty build folder, built
the base levels of both dies and the four macros to their final stages,
four threads each, and then ran ``make signoff LEVEL=... THREADS=8
SIGNOFF_ARGS=--release`` for each macro, one at a time, with each level's
own checks (``make own-checks``) and ``make views``, ``make views-read``
and its three bad inputs beside the next sign-off (17:39 to 19:00). The last
lines of each sign-off report are listed below.

.. code-block:: text

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=57.368 setup_slack_ns=0.047915 hold_slack_ns=0.009805 ...
    SIGNOFF PASS precoder_engine_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=74.936 setup_slack_ns=0.029874 hold_slack_ns=0.009055 ...
    SIGNOFF PASS precoder_engine_compact_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=83.126 setup_slack_ns=0.02604 hold_slack_ns=0.009996 ...
    SIGNOFF PASS precoder_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=58.349 setup_slack_ns=0.030462 hold_slack_ns=0.005712 ...
    SIGNOFF PASS precoder_engine_sram128: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every level passed the lock (3 of 3), its frozen drop-in table (4 of 4)
and the record of run 034 (16 of 16). The own checks passed on each, 25
of 25 on the third revision and 19 of 19 on the others, and each level's
views read back under its macro name with the three bad inputs failing.

The final layouts are byte for byte those of run 034's last round of each
level, as listed below (SHA-256, first 16 hexadecimal digits).

================================  ================  ================  ==========
Level                             final.def         final.v           Equal to
================================  ================  ================  ==========
``precoder_engine_rev3``          7ce5777bfc812a43  53c5d37a5832908e  run 034
``precoder_engine_compact_rev2``  9ffe9075671e619d  1f3cec46eaa1394a  run 034
``precoder_engine_fast``          252e51691dc4fab8  c1375077aa4896f5  run 034
``precoder_engine_sram128``       59a9e48258ea3194  a0d237fff7a43148  run 034
``precoder_engine``               c286d1d553e5bf5b  eede755270b30db6  run 034
``precoder_engine_compact``       ca10cf2237d7ec56  b423020f38c4a77e  run 034
================================  ================  ================  ==========

The third revision's layout of run 034, byte for byte that of this run,
took three seeded DRC draws (``make drc-draw DRC_SEED=1``, 2 and 3, three
threads each, 14 to 16 minutes each). Each passed (3 of 3) on 58 windows,
and with the whole run's draw they covered 135 of the die's 289 windows
(``make drc-windows``). No seeded draw was made on the other levels.

A first release run from commit 32c11bc was stopped after its third
revision had passed (SIGNOFF PASS, 30 checks), because the 128-word
derivative's own clock check had failed in run 034 and its layout
changed. CI's ``.ci/run`` passed 50 of 50 on commit 4d74f77, whose files
differ from the release commit's only in ``runs/signoff.csv`` (THREADS=3,
empty HOME, fresh clone, 14.1 minutes).
