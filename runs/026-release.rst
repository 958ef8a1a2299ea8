..  ===========================================================================
..  026-release.rst  Release 1.6, the 128-word bank derivative
..  ===========================================================================

======================================================
Run 026: release 1.6, the 128-word bank derivative
======================================================

Run 026 is ``make signoff LEVEL=precoder_engine_sram128 THREADS=8
SIGNOFF_ARGS=--release`` in a fresh clone of commit aee5bff with an empty
build folder and a copy of the locked files beside it, followed by ``make
views``, ``make views-read`` and the read-back's three bad inputs. The run built the ECO 1,
ECO 2 and derivative copies of the sources, the derivative from synthesis
to the GDS and its views, release 1.0's layout, from whose final DEF the
frozen start is written and whose views the read-back compares, then ran
the whole sign-off with the release bars and the 19 own checks.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 288 s
    PASS  frozen       4 of 4 items passed, 324 s
    PASS  power        4 of 4 items passed, 789 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS precoder_engine_sram128: 30 passed; not applicable: antenna, rebuilt, levels, faults
    19 passed, 0 failed
    VIEWS PASS

The build, the sign-off and the own checks took 36 minutes (18:26 to
19:02). ``make views-read`` was first started without ``make views``, and
failed with 7 faults, since ``make signoff`` writes only the Liberty and
SPEF views. ``make views`` then wrote the LEF, GDS, netlist and SDC in 11
seconds, and the read-back passed. The read-back's three bad inputs (a pin moved off its edge, the SS
view under another level's macro name and a ``core_clk`` pin longer than
release 1.0's) failed as they must. The own drop check read 0.30% on
``VDD`` and 0.32% on ``VSS`` with 4 mW on each macro, and the largest clock
tree pin slew was 57.5 ps at SS, as in run 025. Sign-off's mutant check
passed with 30 of 30 and 19 of 20 control mutants caught and one set aside
(103), and listed control mutant 98 as a survivor of its bench, as in run
025:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 1240 s
            note: control: set aside by rule, without proof, and redrawn: 103. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 98 (control): ../build/sram128/rtl/bank_sram.sv:43: 'rd_en | wr_en' stuck at 1, in the logic of g_bank[7].u_bank.ce_upper_q

The survivor enables the upper macro of bank 7 on idle cycles while the
write address holds bit 7 high, which changes only power and the macro's
idle read data. The latency bench catches it (run 025's record, section 4,
and the wrapper mutant ``upper_idle`` of ``make sram128-mutants``).

The derivative's ``final.def`` and ``final.v`` are byte for byte those of
run 025 (SHA-256 90b38fb5b75446da and 228cc6b2d6171de3), and release 1.0's
final DEF that of run 008 (4fa9bb735f26f80d). Every recorded figure lies
within the record of run 025, and the figures are those of run 025: setup
+28.3 ps and hold +9.1 ps at 904.225 ps, 58.29 mW at the workload, 34,525
synthesized cells. Between run 025's layout inputs (commit 24cd208) and
aee5bff the layout scripts, settings and constraints did not change. The
Makefile gained the bank gates' marks of the picture and the rule order of
the frozen start, the design file names the derivative's functional SDC for
the flow, and the record row and run 024's record were added. The DRC draws of run 025 were
made on the same final DEF and were not repeated, and the figures against
release 1.4 and what was not checked are given in run 025's record.

1 First attempt
===============

The first attempt, the same command in a fresh clone of commit ec0b2a0,
gave SIGNOFF FAIL with 29 checks passed, the record 16 of 16 among them,
and the frozen check alone failed:

.. code-block:: text

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/precoder_engine_sram128/released_start.def
    SIGNOFF FAIL precoder_engine_sram128 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The Makefile defined the name of the derived start after the sign-off rule
that names it as a prerequisite, so the name was empty when make read the
rule, and only the main checkout, where the file had been written by hand,
had it. Commit aee5bff defines it ahead of the rule, and changes nothing
else. The attempt was stopped during its own checks.

2 Released levels
=================

A second fresh clone of commit ec0b2a0, with an empty build folder, ran
``make final`` for the eight released levels and the faster grade at 2
threads each, in two lanes. The final DEF and netlist of each were equal by
SHA-256 to those of their release runs, as listed in the following table.
Commit aee5bff changes only the Makefile's order of two definitions, which
no layout stage reads.

=====================================  ==============  ==================  ==================
Level                                  Release run     ``final.def``       ``final.v``
=====================================  ==============  ==================  ==================
``precoder_engine``                    008 (1.0)       4fa9bb735f26f80d    b646290221f1293d
``precoder_engine_compact``            010 (1.1)       21e9e3990153b706    750a41f21cb5344c
``precoder_engine_eco1``               013 (1.2)       b21253d571f7b91e    660dff39825b5050
``precoder_engine_compact_eco1``       013 (1.2)       f47158a1fa44612c    8ff0b8b135704fa5
``precoder_engine_rev2``               016 (1.3)       55634aefa42f3c82    a1e310af6afdea21
``precoder_engine_compact_rev2``       016 (1.3)       c09c6a01285a4b87    eaedc045e75a49e2
``precoder_engine_rev2_eco2``          019 (1.4)       a7a0382961c386e9    79ec69b930faeabb
``precoder_engine_compact_rev2_eco2``  019 (1.4)       434d0c36a9835aea    1d476d73cc3e674f
``precoder_engine_fast``               023 (1.5)       41319bdbd588c5f6    0fa3720f7f69ffb5
=====================================  ==============  ==================  ==================

The table gives the first 16 hex digits of each hash. No sign-off of a
released level was run again.
