..  ===========================================================================
..  029-rebuild.rst  Released levels rebuilt after the third revision's changes
..  ===========================================================================

=========================================================================
Run 029: releases 1.0 to 1.6 rebuilt after the third revision's changes
=========================================================================

The third revision changed layout scripts and configurations that the
released levels use: the clock tree stage (``flow/cts.tcl``) gained the
bank gate repeater and the growing of clock drivers, both taken only where
a level's settings give them, and the derivative's sources take the bank
clock gate from its one source ``gates/bank_clock_gate.sv`` in place of its
patch's new file. Run 029 is ``make final`` of every released level in a
fresh clone of commit 2b0a493 with an empty build folder, in two chains of
three threads side by side (22:49 to 23:00): the engine, its ECO 1 level,
second revision and ECO 2 level and the 128-word bank derivative in one,
the compact derivative's four levels and the faster grade in the other.
Every level passed, and every final DEF and netlist is byte for byte that
of its release, as listed below (SHA-256, first 16 hexadecimal digits).

===================================  ================  ================  ===========
Level (release)                      final.def         final.v           Equal to
===================================  ================  ================  ===========
precoder_engine (1.0)                4fa9bb735f26f80d  b646290221f1293d  run 008
precoder_engine_compact (1.1)        21e9e3990153b706  750a41f21cb5344c  run 010
precoder_engine_eco1 (1.2)           b21253d571f7b91e  660dff39825b5050  run 013
precoder_engine_compact_eco1 (1.2)   f47158a1fa44612c  8ff0b8b135704fa5  run 013
precoder_engine_rev2 (1.3)           55634aefa42f3c82  a1e310af6afdea21  run 016
precoder_engine_compact_rev2 (1.3)   c09c6a01285a4b87  eaedc045e75a49e2  run 016
precoder_engine_rev2_eco2 (1.4)      a7a0382961c386e9  79ec69b930faeabb  run 019
precoder_engine_compact_rev2_eco2    434d0c36a9835aea  1d476d73cc3e674f  run 019
(1.4)
precoder_engine_fast (1.5)           41319bdbd588c5f6  0fa3720f7f69ffb5  run 023
precoder_engine_sram128 (1.6)        90b38fb5b75446da  228cc6b2d6171de3  run 026
===================================  ================  ================  ===========

The same comparison at commit eff85d0, before the clock tree stage changed
and after the bank clock gate took its one source, gave the same ten pairs.
The hashes of releases 1.0 to 1.5 are those that run 026 listed for commit
ec0b2a0, and those of release 1.6 are those of runs 025 and 026. Only the
final DEF and netlist were compared; the released levels' sign-off was not
run again.
