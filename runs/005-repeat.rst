..  ===========================================================================
..  005-repeat.rst  Repeat of the sign-off and the clock report
..  ===========================================================================

=======================================
Run 005: repeat sign-off, clock report
=======================================

After run 004 the testbench was changed to fail on any unknown output and
the own simulations took an own model of the SRAM, so ``make signoff
THREADS=8`` ran again in a fresh clone of commit daeac83, which holds the
recorded figures of run 004. It rebuilt every stage and gave the same layout
and the same figures to the last digit, so the ``record`` check passed too.

.. code-block:: text

    PASS  record       16 of 16 items passed
    figures: bench_report_cycles=9728 synth_cells=33987 die_area_um2=26772 core_area_um2=26069
             cell_area_um2=7269.1 wire_length_um=2.7779e+05 power_mw=74.886 period_ns=0.90422
             setup_slack_ns=0.043938 hold_slack_ns=0.010804
    SIGNOFF PASS precoder_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 9 passed, 0 failed

The own clock report (``make own-clock``, added after this run and run on
its layout with its SPEF views) gave the insertion delays below, in ps, at
the register and SRAM clock pins. The two clocks' mean arrivals stay within
the 30 ps bound at every corner, and the figures are equal in both modes,
because shift uses the same tree.

==========================  ========  ========  ========
Figure (func, scan_shift)   SS        TT        FF
==========================  ========  ========  ========
core_clk mean               219.9     164.5     133.8
core_clk spread             33.2      25.1      21.3
SRAM clock pins, mean       230.8     173.1     140.9
ctrl_clk mean               227.7     168.6     133.7
ctrl_clk spread             3.4       2.8       3.0
core minus ctrl mean        -7.8      -4.1      +0.1
==========================  ========  ========  ========

The constraints set no clock-path slew limit, so the report measures none.
Its bad input, a 1 ps bound, fails as it must.
