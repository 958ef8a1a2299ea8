..  ===========================================================================
..  008-rebuild.rst  Release 1.0 rebuilt from the two-level scripts
..  ===========================================================================

==============================================================
Run 008: release 1.0 rebuilt from the two-level scripts
==============================================================

Run 008 is ``make gds views THREADS=8`` and then ``make signoff THREADS=8``
in a fresh clone of commit da70c07 with an empty build folder. That commit
holds the layout scripts of the two-level repository: the level's settings
in ``flow/levels/precoder_engine.tcl``, the shared sign-off settings in
``signoff/levels.toml``, the views under the level's macro name and ``make
drop``. The default level is ``precoder_engine``, the outline of release
1.0. The flow took 4.0 minutes and the sign-off with the own checks 42.1
minutes, while the derivative's checks ran beside it on the same machine.

.. code-block:: text

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS precoder_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    13 passed, 0 failed

The record check compared the 16 recorded figures with run 006's and found
each equal. The lock check is not applicable in a clone that has no locked
limits beside it; CI's checkout runs it. The layout is the same as release
1.0's: the synthesized netlist, the stitched first placement
(``7_stitch.def``) and the final DEF are byte-identical to those of run 007,
and so are the abstract and the other views. The figures that define release
1.0 are therefore unchanged, as listed below.

=================================  =============  =============
Figure                             Run 006        Run 008
=================================  =============  =============
setup slack, SS, ``func``          +43.40 ps      +43.40 ps
hold slack, FF                     +9.67 ps       +9.67 ps
standard-cell area                 7,072.0 um2    7,072.0 um2
placed cells                       38,973         38,973
wire length                        277,152 um     277,152 um
power, TT, workload                75.28 mW       75.28 mW
static drop, sign-off's case       0.32%          0.32%
DRC violations, stock markers      0, 80,116      0, 80,116
=================================  =============  =============

Then ``make drop`` computed the specification's drop case on this layout for
the first time from a committed script, with the workload's activity that
this run wrote (169,148 entries annotated, 15.19 mW of logic and 8 x 4 mW of
banks at SS, 47.19 mW):

.. code-block:: text

    VDD drop    1.48 mV, 0.23% of 630 mV
    VDD worst   at 51.41 1.35 um, instance clkbuf_bank_5 (BUFx12f_ASAP7_75t_L)
    VSS drop    2.15 mV, 0.34% of 630 mV
    VSS worst   at 112.21 162.54 um, instance clkbuf_bank_2 (BUFx12f_ASAP7_75t_L)
    DROP PASS

The 0.29% and 0.26% that the specification gave for this case were computed
on run 005's layout by router scripts that are not in the repository, and
were not repeated. The committed figures replace them.
