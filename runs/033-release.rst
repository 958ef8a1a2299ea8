..  ===========================================================================
..  033-release.rst  Release run of 1.8
..  ===========================================================================

=========================================================
Run 033: release 1.8, the four macros
=========================================================

Run 033 is the release run of release 1.8. A fresh clone of commit
93fe43d, with the locked files beside it and an empty build folder, built
the base levels of both dies and the four macros to their final stages,
four threads each, and then ran ``make signoff LEVEL=... THREADS=8
SIGNOFF_ARGS=--release`` for each macro, one at a time, with each level's
own checks (``make own-checks``) and ``make views``, ``make views-read``
and its three bad inputs beside the next sign-off (12:37 to 13:46). The
last lines of each sign-off report are listed below.

.. code-block:: text

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=57.252 setup_slack_ns=0.027962 hold_slack_ns=0.008993 ...
    SIGNOFF PASS precoder_engine_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=74.365 setup_slack_ns=0.025115 hold_slack_ns=0.007464 ...
    SIGNOFF PASS precoder_engine_compact_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=83.791 setup_slack_ns=0.038857 hold_slack_ns=0.008858 ...
    SIGNOFF PASS precoder_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=58.616 setup_slack_ns=0.02744 hold_slack_ns=0.009453 ...
    SIGNOFF PASS precoder_engine_sram128: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every level passed the lock (3 of 3), its frozen drop-in table (4 of 4)
and the record of run 032 (16 of 16). The own checks passed on each, 25
of 25 on the third revision and 19 of 19 on the others, and each level's
views read back under its macro name with the three bad inputs failing.

The final layouts are byte for byte those of run 032's last round of each
level, as listed below (SHA-256, first 16 hexadecimal digits).

================================  ================  ================  ==========
Level                             final.def         final.v           Equal to
================================  ================  ================  ==========
``precoder_engine_rev3``          7b848059738bb289  a464e6ae1af5f3c7  run 032
``precoder_engine_compact_rev2``  97d2f86eceb97f98  94b35a7220eac936  run 032
``precoder_engine_fast``          7059ec2521e8c8a0  08047307b91c09cd  run 032
``precoder_engine_sram128``       f273b93f50f66b35  cadb8b7cecf6a2b8  run 032
``precoder_engine``               864802ebaf5ee8c5  6c19a784f3c7452f  run 032
``precoder_engine_compact``       2339a6f58590c3cc  dec5fe4a911d7bd0  run 032
================================  ================  ================  ==========

The third revision's layout is that of run 032's third round after the
repair of its ``test_mode`` tree, whose electrical check passed there and
whose whole sign-off passed here for the first time. CI's ``.ci/run``
passed 50 of 50 on the release commit (THREADS=3, empty HOME, fresh
clone, 12.4 minutes). No seeded DRC draw was made.
