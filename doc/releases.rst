..  ===========================================================================
..  releases.rst  Releases of the engine macro
..  ===========================================================================

=================================
Precoder Engine Releases
=================================

A release is a commit of the repository from which ``make signoff`` with
sign-off's release bars passed in a clean checkout with an empty build
folder, and from which ``make views`` builds the hand-off views. Its figures
come from that run. Sign-off writes no record in a release run, so its
figures are compared with the record that the run before it wrote. The
views are not kept in the repository, since ``make views`` rebuilds them
from the release commit.

1 Release 1.0
=============

Release 1.0 is commit dc1dbd3, signed off by run 007. The figures that
define it are listed in the following table.

=================================  ==========================================
Figure                             Release 1.0
=================================  ==========================================
commit                             dc1dbd3
sign-off run                       007, ``make signoff`` with ``--release``,
                                   SIGNOFF PASS, figures within the record
                                   of run 006
core clock                         1105.92 MHz (904.225 ps)
setup slack, SS, ``func``          +43.4 ps
hold slack, FF, both modes         +9.7 ps
die                                163.62 um square, 26,771.5 um2
cells                              33,987 synthesized, 38,973 placed
utilization                        47.9% first placement, 49.2% final
power, TT, workload                75.3 mW
throughput                         9,728 cycles for 4 layers and 38 units
latency, bank read to output       6 to 9 cycles, at most 9
register
static drop                        0.32% on ``VDD``, 0.315% on ``VSS``
=================================  ==========================================

Every figure that touches a bank rests on the SRAM's typical view and is an
estimate. What the release leaves open or estimated is listed in the
Precoder Engine Integration Notes, section 9.

2 Release 1.1
=============

Release 1.1 is commit aa83507. It adds the compact derivative,
``precoder_engine_compact``, beside ``precoder_engine``, whose release 1.0
figures stay as listed above. Run 008 rebuilt ``precoder_engine`` from the
layout scripts of the two-level repository and gave SIGNOFF PASS within the
record of run 006. The derivative was signed off by run 010, and
its figures are listed in the following table beside release 1.0's.

=================================  =====================  =====================
Figure                             Release 1.0            Release 1.1
=================================  =====================  =====================
level and macro                    ``precoder_engine``    ``precoder_engine_compact``
commit                             dc1dbd3                aa83507
sign-off run                       007, with              010, with
                                   ``--release``          ``--release``, within
                                                          the record of run 009
setup slack, SS, ``func``          +43.4 ps               +23.5 ps
hold slack, FF, both modes         +9.7 ps                +9.8 ps
die                                163.62 um square,      141.21 um square,
                                   26,771.5 um2           19,940.3 um2
cells                              33,987 synthesized,    33,987 synthesized,
                                   38,973 placed          38,642 placed
utilization                        47.9% first            64.5% first
                                   placement, 49.2%       placement, 65.8%
                                   final                  final
power, TT, workload                75.3 mW                74.1 mW
throughput                         9,728 cycles for 4     9,728 cycles for 4
                                   layers and 38 units    layers and 38 units
latency, bank read to output       6 to 9 cycles, at      6 to 9 cycles, at
register                           most 9                 most 9
static drop, sign-off's case       0.32% ``VDD``,         0.43% ``VDD``, 0.38% ``VSS``
                                   0.315% ``VSS``
static drop, specification's case  0.23% ``VDD``,         0.46% ``VDD``,
                                   0.34% ``VSS`` (run     0.39% ``VSS`` (run
                                   008)                   009)
=================================  =====================  =====================

The two levels' views carry different macro names and must never be mixed
in one engine instance (Precoder Engine Integration Notes, section 10).

3 Release 1.2
=============

Release 1.2 is commit 859f267. It is ECO 1 on the final layouts of
releases 1.0 and 1.1, which adds the ``STALL_COUNT`` register at 0x028 and
bit 5 of ``COUNT_CLEAR`` (Precoder Engine Interface, section 7.1), and it
keeps both levels' macro names, pins and outlines. The ECO levels were
written to the record by run 012 and signed off with the release bars from
a clean checkout by run 013, which also rebuilt the released databases of
1.0 and 1.1 from their unchanged scripts. The figures are listed in the
following table.

=================================  ==========================  ==========================
Figure                             ``precoder_engine_eco1``    ``precoder_engine_compact_eco1``
=================================  ==========================  ==========================
macro                              ``precoder_engine``         ``precoder_engine_compact``
replaces                           release 1.0                 release 1.1
sign-off run                       013, with ``--release``,    013, with ``--release``,
                                   within the record of run    within the record of run
                                   012                         012
setup slack, SS, ``func``          +43.4 ps                    +23.5 ps
hold slack, FF, both modes         +9.7 ps                     +8.5 ps
cells                              34,031 synthesized,         34,031 synthesized,
                                   39,109 placed               38,781 placed
cells added by the ECO             136 (18 flops)              139 (18 flops)
nets routed again                  209                         213
released cells moved               none                        none
utilization, final                 49.3%                       65.9%
power, TT, workload                75.3 mW                     74.1 mW
static drop, sign-off's case       0.32% ``VDD``               0.43% ``VDD``
scan chains                        0: 1,493, 6: 1,472,         0: 1,493, 5: 1,478,
                                   7: 98, the rest as 1.0      7: 98, the rest as 1.1
=================================  ==========================  ==========================

An SoC takes release 1.2 by replacing every view of each engine instance
with release 1.2's views of the same level (Precoder Engine Integration
Notes, section 11).

4 Release 1.3
=============

Release 1.3 is commit a481de7. It is a second revision of both levels,
laid out again from the RTL of release 1.2 with spare cells designed in,
so that later changes can be made in the metal layers alone (Precoder
Engine Specification, section 11). Each revision keeps its released level's
outline, pins, supply pins, LEF size, Liberty pins, clock insertion within
10 ps and clock pin load, and its views carry the released macro name. The
revisions were written to the record by run 015 and signed off with the
release bars from a clean checkout by run 016. The figures are listed in
the following table.

=================================  ==========================  ==========================
Figure                             ``precoder_engine_rev2``    ``precoder_engine_compact_rev2``
=================================  ==========================  ==========================
macro                              ``precoder_engine``         ``precoder_engine_compact``
replaces                           release 1.0 or 1.2          release 1.1 or 1.2
sign-off run                       016, with ``--release``,    016, with ``--release``,
                                   within the record of run    within the record of run
                                   015                         015
setup slack, SS, ``func``          +29.5 ps                    +25.8 ps
hold slack, FF, both modes         +7.0 ps                     +5.9 ps
cells                              34,031 synthesized,         34,031 synthesized,
                                   40,506 placed               40,060 placed
spare groups, cells, area          83, 1,411, 191.2 um2        59, 1,003, 135.9 um2
utilization                        48.7% first placement,      65.4% first placement,
                                   49.9% final                 66.8% final
power, TT, workload                75.3 mW                     74.9 mW
static drop, sign-off's case       0.34% ``VDD``               0.37% ``VDD``
static drop, specification's case  0.23% ``VDD``,              0.38% ``VDD``,
                                   0.35% ``VSS``               0.35% ``VSS``
mean clock insertion, SS           ``core_clk`` 220.9 ps,      ``core_clk`` 208.4 ps,
                                   ``ctrl_clk`` 232.4 ps       ``ctrl_clk`` 227.3 ps
scan chains                        0 to 5: 1,501, 6: 1,498,    0 to 5: 1,495, 6: 1,492,
                                   7: 110                      7: 104
=================================  ==========================  ==========================

An SoC takes release 1.3 by replacing every view of each engine instance
with release 1.3's views of the same level and timing the SoC again
(Precoder Engine Integration Notes, section 12).

5 Release 1.4
=============

Release 1.4 is commit ffdc5d8. It is ECO 2 on the final layouts of both second
revisions of release 1.3, which adds the read-only ``REVISION`` register at
0x02C, reading 0x0000_0104 (Precoder Engine Interface, section 7.1). The
change is made in the metal layers alone, from 10 spare gates a level, and
keeps every cell, base layer, pin and outline of release 1.3 and its layers
M5 to M9 (Precoder Engine Specification, section 12). The ECO 2 levels were
written to the record by run 018 and signed off with the release bars from
a clean checkout by run 019. The figures are listed in the following table.

=================================  ==============================  ====================================
Figure                             ``precoder_engine_rev2_eco2``   ``precoder_engine_compact_rev2_eco2``
=================================  ==============================  ====================================
macro                              ``precoder_engine``             ``precoder_engine_compact``
replaces                           release 1.0, 1.2 or 1.3         release 1.1, 1.2 or 1.3
sign-off run                       019, with ``--release``,        019, with ``--release``,
                                   SIGNOFF PASS, within the        SIGNOFF PASS, within the
                                   record of run 018               record of run 018
setup slack, SS, ``func``          +29.5 ps                        +25.8 ps
hold slack, FF, both modes         +7.0 ps                         +5.9 ps
cells added, removed, moved,       0, 0, 0, 0                      0, 0, 0, 0
resized
nets routed again                  26                              25
spare gates used                   3 NAND2, 4 NOR2, 3 XOR2 in      3 NAND2, 4 NOR2, 3 XOR2 in
                                   g49, g50 and g57                g36 and g37
masks changed                      M1 to M4, V1 to V3              M1 to M4, V1 to V3
power, TT, workload                75.26 mW                        74.87 mW
static drop, specification's case  0.23% ``VDD``, 0.35% ``VSS``    0.38% ``VDD``, 0.35% ``VSS``
scan chains                        as release 1.3                  as release 1.3
=================================  ==============================  ====================================

In the trial round, run 017, sign-off's frozen, equiv, rtl, structure and
slack checks passed on both levels, with 26 and 25 nets routed again and the
setup and hold slack of release 1.3 (+29.5 and +7.0 ps in the engine, +25.8
and +5.9 ps in the derivative).

An SoC takes release 1.4 by replacing every view of each engine instance
with release 1.4's views of the same level and timing the SoC again, and
wafers of release 1.3 held before M1 can be finished with the new masks
(Precoder Engine Integration Notes, section 13).

6 Release 1.5
=============

Release 1.5 is commit a29c325, the faster speed grade
``precoder_engine_fast``. It is a new layout of the function of release 1.4
at 1228.8 MHz on ``core_clk`` and 614.4 MHz on ``ctrl_clk``, in the
engine's die and with release 1.0's pins, under a macro name of its own
(Precoder Engine Specification, section 13). The level was written to the
record by run 022 and signed off with the release bars from a clean
checkout by run 023. The figures are listed in the following table.

=================================  ==========================================
Figure                             ``precoder_engine_fast``
=================================  ==========================================
macro                              ``precoder_engine_fast``
footprint                          release 1.0's die, pins, pin order and M9
                                   supply pins
sign-off run                       023, with ``--release``, SIGNOFF PASS,
                                   within the record of run 022
core clock                         1228.8 MHz (813.802 ps)
control clock                      614.4 MHz (1627.604 ps)
setup slack, SS, ``func``          +41.4 ps
hold slack, FF, both modes         +9.8 ps
cells                              34,239 synthesized, 39,983 placed
SLVT share                         5.22% of cells
utilization                        48.8% first placement, 49.6% final
spare groups, cells                77, 1,309
power, TT, workload                83.04 mW
static drop, sign-off's case       0.36% ``VDD``, 0.35% ``VSS``
static drop, specification's case  0.32% ``VDD``, 0.38% ``VSS``, 4.45 mW a
                                   bank
mean clock insertion, SS           ``core_clk`` 211.1 ps, ``ctrl_clk`` 237.5 ps
scan chains                        0 to 5: 1,500, 6: 1,498, 7: 104
``REVISION``                       0x0000_0104, the release of the function
=================================  ==========================================

An SoC of the next product takes release 1.5 in the slot planned for
``precoder_engine``, with the grade's views, its clocks at 1228.8 and 614.4
MHz and its tree balanced against the grade's Liberty views (Precoder Engine
Integration Notes, section 14).

7 Release 1.6
=============

Release 1.6 is commit aee5bff, the derivative
``precoder_engine_sram128``. It is a new layout of the function of release
1.4 on sixteen ``fakeram7_128x64`` macros, two behind each bank wrapper, in
place of the eight ``fakeram_256x64``, at the engine's clocks, in the
engine's die and with release 1.0's pins, under a macro name of its own
(Precoder Engine Specification, section 14). The trials of run 024 set its
bank clocks and floorplan. The level was written to the record by run 025
and signed off with the release bars from a clean checkout by run 026. The
figures are listed in the following table.

=================================  ==========================================
Figure                             ``precoder_engine_sram128``
=================================  ==========================================
macro                              ``precoder_engine_sram128``
footprint                          release 1.0's die, pins, pin order and M9
                                   supply pins
memories                           16 ``fakeram7_128x64``, 5,778.4 um2
sign-off run                       026, with ``--release``, SIGNOFF PASS,
                                   within the record of run 025
core clock                         1105.92 MHz (904.225 ps)
setup slack, SS, ``func``          +28.3 ps
hold slack, FF, both modes         +9.1 ps
cells                              34,525 synthesized,
                                   40,533 placed
utilization                        49.7% first placement, 50.6% final
spare groups, cells                77, 1,309
power, TT, workload                58.29 mW
static drop, sign-off's case       0.24% (1.67 mV) ``VDD``,
                                   0.21% (1.47 mV) ``VSS``
static drop, specification's case  0.30% (1.90 mV) ``VDD``, 0.32% (2.04 mV)
                                   ``VSS``, 4 mW a macro
mean clock insertion, SS           ``core_clk`` 228.6 ps, ``ctrl_clk``
                                   235.6 ps
bank clock lead, FF                35.1 ps at the smallest
scan chains                        6 x 1,503, 1,500 and 108 flops
``REVISION``                       0x0000_0104, the release of the function
=================================  ==========================================

Every figure that touches a macro rests on the SRAM's typical view and is
an estimate. An SoC takes release 1.6 in the slot planned for
``precoder_engine``, with the derivative's views, ``fakeram7_128x64`` in its
memory set and its tree balanced against the derivative's Liberty views
(Precoder Engine Integration Notes, section 15).

8 Release 1.7
=============

Release 1.7 is commit 2e02a8b, the third revision ``precoder_engine_rev3``.
It is a new layout of the function of release 1.4 with a clock gate in
front of each of the eight ``fakeram_256x64``, enabled by the macro's
registered ``ce_in``, in release 1.0's die and pins with spare cells, under
the released macro name ``precoder_engine`` (Precoder Engine
Specification, section 15). The trials of run 027 set its clock trees. The
level was written to the record by run 028 and signed off with the release
bars from a clean checkout by run 030. The figures are listed in the
following table.

=================================  ==========================================
Figure                             ``precoder_engine_rev3``
=================================  ==========================================
macro                              ``precoder_engine``
footprint                          release 1.0's die, pins, pin order and M9
                                   supply pins
memories                           8 ``fakeram_256x64``, each behind an
                                   ``ICGx8DC`` gate
sign-off run                       030, with ``--release``, SIGNOFF PASS,
                                   within the record of run 028
core clock                         1105.92 MHz (904.225 ps)
setup slack, SS, ``func``          +25.1 ps
hold slack, FF, both modes         +9.3 ps
cells                              34,022 synthesized (sign-off's count),
                                   40,048 placed
utilization                        48.6% first placement, 49.6% final
spare groups, cells                67, 1,139
power, TT, workload                57.31 mW (goal at most 60.0 mW)
power, TT, idle                    6.85 mW, the project's own run
static drop, sign-off's case       0.22% ``VDD``, 0.20% ``VSS``
static drop, specification's case  0.26% (1.66 mV) ``VDD``, 0.24% (1.53 mV)
                                   ``VSS``, 4 mW a macro
mean clock insertion, SS           ``core_clk`` 223.5 ps, ``ctrl_clk``
                                   234.4 ps
clock pin loads, SS and FF         ``core_clk`` 2.48 and 2.94 fF,
                                   ``ctrl_clk`` 0.632 and 0.702 fF
bank clock lead, FF                40.8 ps at the smallest
scan chains                        6 x 1,497, 1,496 and 104 flops
``REVISION``                       0x0000_0104, the release of the function
=================================  ==========================================

Every figure that touches a macro rests on the SRAM's typical view and is
an estimate. An SoC takes release 1.7 in the slot of ``precoder_engine``
with the revision's views, the engine's memory set and its tree balanced as
for release 1.0 (Precoder Engine Integration Notes, section 16).

9 Release 1.8
=============

Release 1.8 is commit 93fe43d. It mends five faults of the function in
every macro (Precoder Engine Specification, section 16) and lays out the
four macros again from the mended sources, each with the limits, die, pins
and drop-in rules of its last release. ``REVISION`` reads 0x0000_0108. The
levels were written to the record by run 032 and signed off with the
release bars from one clean checkout by run 033. The figures are listed in
the following table, those of the third revision from run 033 and the
others from run 032, which run 033 matched within the record's 2%.

=============================  ======================  ======================  ======================  ======================
Figure                         Engine                  Compact                 Faster grade            128-word banks
=============================  ======================  ======================  ======================  ======================
level                          ``..._rev3``            ``..._compact_rev2``    ``..._fast``            ``..._sram128``
macro                          ``precoder_engine``     ``..._compact``         ``..._fast``            ``..._sram128``
memories                       8 of 256 x 64, gated    8 of 256 x 64           8 of 256 x 64           16 of 128 x 64
core clock                     904.225 ps              904.225 ps              813.802 ps              904.225 ps
record run                     032, 033                032                     032                     032
setup slack, SS, ``func``      +28.0 ps                +25.1 ps                +38.9 ps                +27.4 ps
hold slack, FF, both modes     +9.0 ps                 +7.5 ps                 +8.9 ps                 +9.5 ps
cells, synthesized             34,291                  34,516                  34,705                  35,103
cells, placed                  40,381                  40,612                  40,417                  41,301
utilization, first and final   48.7%, 49.8%            65.7%, 66.8%            48.9%, 49.8%            49.9%, 51.0%
power, TT, workload            57.25 mW                74.36 mW                83.79 mW                58.62 mW
drop, sign-off's case          0.22%                   0.39%                   0.36%                   0.24%
drop, specification's case,    0.26%, 0.22%            0.40%, 0.38%            0.26%, 0.38%            0.30%, 0.32%
VDD and VSS
SRAM-input hold buffers        21                      77                      18                      2
scan chain lengths             104, 1495, 1498         104, 1491, 1496         104, 1497, 1501         108, 1499, 1504
own checks                     25 of 25                19 of 19                19 of 19                19 of 19
``REVISION``                   0x0000_0108             0x0000_0108             0x0000_0108             0x0000_0108
=============================  ======================  ======================  ======================  ======================

Every figure that touches a macro rests on the SRAM's typical view and is
an estimate. An SoC takes release 1.8 in the slot of each macro's last
release with every view of that macro from release 1.8 (Precoder Engine
Integration Notes, section 17).

10 Release 1.9
==============

Release 1.9 is commit b18a79d. It mends the order of a report and a load
on one table in every macro (Precoder Engine Specification, section 17)
and lays out the four macros again from the mended sources, each with the
limits, die, pins and drop-in rules of its last release. ``REVISION`` reads
0x0000_0109. The levels were written to the record by run 034 and signed
off with the release bars from one clean checkout by run 035, whose final
layouts are byte for byte those of run 034. The figures are listed in the
following table.

=============================  ======================  ======================  ======================  ======================
Figure                         Engine                  Compact                 Faster grade            128-word banks
=============================  ======================  ======================  ======================  ======================
level                          ``..._rev3``            ``..._compact_rev2``    ``..._fast``            ``..._sram128``
macro                          ``precoder_engine``     ``..._compact``         ``..._fast``            ``..._sram128``
memories                       8 of 256 x 64, gated    8 of 256 x 64           8 of 256 x 64           16 of 128 x 64
core clock                     904.225 ps              904.225 ps              813.802 ps              904.225 ps
record run                     034, 035                034, 035                034, 035                034, 035
setup slack, SS, ``func``      +47.9 ps                +29.9 ps                +26.0 ps                +30.5 ps
hold slack, FF, both modes     +9.8 ps                 +9.1 ps                 +10.0 ps                +5.7 ps
cells, synthesized             34,332                  34,310                  34,550                  34,952
cells, placed                  40,640                  40,123                  40,391                  41,070
utilization, first and final   48.8%, 50.0%            65.5%, 66.8%            48.9%, 49.8%            49.8%, 50.8%
power, TT, workload            57.37 mW                74.94 mW                83.13 mW                58.35 mW
drop, sign-off's case          0.22%                   0.37%                   0.39%                   0.24%
drop, specification's case,    0.24%, 0.28%            0.39%, 0.38%            0.26%, 0.40%            0.30%, 0.32%
VDD and VSS
SRAM-input hold buffers        104                     275                     267                     150
scan chain lengths             104, 1496, 1498         104, 1492, 1496         104, 1498, 1501         108, 1500, 1504
own checks                     25 of 25                19 of 19                19 of 19                19 of 19
``REVISION``                   0x0000_0109             0x0000_0109             0x0000_0109             0x0000_0109
=============================  ======================  ======================  ======================  ======================

Every figure that touches a macro rests on the SRAM's typical view and is
an estimate. An SoC takes release 1.9 in the slot of each macro's last
release with every view of that macro from release 1.9 (Precoder Engine
Integration Notes, section 18).

