..  ===========================================================================
..  021-rebuild.rst  Releases 1.0 to 1.4 rebuilt after the grade's flow changes
..  ===========================================================================

=========================================================
Run 021: releases 1.0 to 1.4 rebuilt byte for byte
=========================================================

The faster grade changed layout scripts that every released level uses:
``flow/config.tcl`` and ``flow/setup.tcl`` (the setup margin setting and
the options of setup repair), ``flow/place.tcl``, ``flow/cts.tcl`` and
``flow/eco.tcl`` (setup repair with those options), and ``flow/cts.tcl``
again (``clock_pin_cell_ports``). Each change leaves a released level's
commands as they were: the margin is zero there and is left out of the
repair's options, and no released level sets ``clock_pin_cell_ports``. The
sign-off configurations of the released levels changed too, as their modes
moved from ``signoff/levels.toml`` to ``signoff/modes.toml`` with the same
entries, which changes no layout.

Run 021 rebuilt every released level in a fresh clone with an empty build
folder, first at commit 4503248 (after the setup margin) and then at commit
14fc1f2 (after the clock pin change), with ``make final LEVEL=L`` for the
eight levels below, the engine's four at 4 threads and the derivative's
four at 3 threads, one after another in each of two lanes. At 4503248 every
stage from the floorplan on was rebuilt, and at 14fc1f2 every stage from
the clock tree on, and the ECO stages of the ECO 1 and ECO 2 levels. Both
rebuilds took under 12 minutes. The final DEF and netlist of each level
were compared by SHA-256 with those of its release run, and all 16 files
were equal both times.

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
=====================================  ==============  ==================  ==================

The table gives the first 16 hex digits of each hash, the same in the
release run and in both rebuilds. No sign-off of a released level was run
again, since their layouts are byte for byte those that were signed off.
The change of their sign-off configurations was read by ``signoff
validate`` on all nine configurations, which found every key valid; it was
not judged by a sign-off run of a released level.
