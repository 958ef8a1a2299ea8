..  ===========================================================================
..  integration.rst  Hand-off of the engine macro to chip integration
..  ===========================================================================

===================================
Precoder Engine Integration Notes
===================================

1 Design
========

The precoder engine is delivered as one flat ASAP7 hard macro,
``precoder_engine``, of 163.62 um square. It holds 38,973 placed standard
cells and eight ``fakeram_256x64`` banks, is closed at 1105.92 MHz on
``core_clk`` and 552.96 MHz on ``ctrl_clk`` at the slow corner, and takes one
supply pair on M9. The SoC carries four engines, one for each carrier. The
engine's function is given in the Precoder Engine Specification, and its
ports, stream formats and registers in the Precoder Engine Interface.

Every measured figure below is from run 006, the whole sign-off that wrote
the record, and names it. Release 1.0 (commit dc1dbd3) was signed off by run
007 with the same figures. Figures that rest on the banks are estimates,
for the reason given in section 9. Release 1.2 adds one register to both
levels by ECO and keeps their pins and outlines (section 11). Release 1.3
lays both levels out again with spare cells in the same pins and outlines
(section 12), and release 1.4 adds the ``REVISION`` register to release 1.3
in the metal layers alone (section 13). Release 1.5 is a faster speed grade,
``precoder_engine_fast``, at 1228.8 MHz in the engine's footprint (section
14), and release 1.6 is a derivative, ``precoder_engine_sram128``, on
sixteen 128-word macros in the same footprint (section 15).

2 Views
=======

``make views`` writes the hand-off views into
``build/precoder_engine/views/`` from the final layout (stage ``final``,
after the filler cells). The abstract, the netlist and the constraints come
from one session that reads the SS and FF libraries. Each Liberty view is
written in a session of its own corner, which extracts the parasitics again
and writes that corner's SPEF beside it, so that the fast view never takes
the slow clock-to-output delays. The files are listed in the following table.

==============================  ==================  ===========================
File                            Corner and mode     Made by
==============================  ==================  ===========================
``precoder_engine.gds``         none                KLayout merge of
                                                    ``final.def`` with the
                                                    kit's cell layouts
                                                    (``make gds``)
``precoder_engine.lef``         none                ``write_abstract_lef
                                                    -bloat_occupied_layers``
``precoder_engine_SS.lib``      SS 0.63 V 100 C,    ``write_timing_model`` in
                                func                the SS session
``precoder_engine_FF.lib``      FF 0.77 V 0 C,      ``write_timing_model`` in
                                func                the FF session
``precoder_engine.v``           none                ``write_verilog``
``precoder_engine_SS.spef``     SS                  ``extract_parasitics`` in
                                                    the SS session
``precoder_engine_FF.spef``     FF                  ``extract_parasitics`` in
                                                    the FF session
``precoder_engine.sdc``         func                ``write_sdc``
``precoder_engine_views.sdc``   func                the functional SDC without
                                                    its ``set_driving_cell``
                                                    lines, read by the Liberty
                                                    sessions
==============================  ==================  ===========================

``make views-read`` reads each view back as a top-level flow takes it. On
the views of run 007 every signal pin lay on its edge, layer and track, the
GDS matched the LEF's outline and its 310 pins, and every port but the
clocks, the two static test pins, the two resets and the 32 unread inputs
had an arc or a check in both Liberty views.

Each view leaves out the items below.

- The GDS holds every bank as an empty layout cell named ``fakeram_256x64``.
  The real memory's layout must replace these eight cells with the same
  name, size and pins as the kit's LEF of the bank.
- The LEF is an abstract. It gives the pins, the supply pins and one
  obstruction over the whole die on every occupied layer (section 3.4), and
  nothing of the wiring inside.
- The Liberty views are timing models of the functional mode only, as
  sign-off times it. ``test_mode`` and ``scan_en`` are held at 0, so these
  pins have no arc, and the resets, which the constraints bound only by a
  maximum delay to their synchronizer, have none either. The shift mode has
  no Liberty view. The views carry no power, and their bank arcs come from
  the banks' typical view with its 10% derate.
- The netlist is the routed netlist with scan, identical to ``final.v``.
  Beside the 38,973 standard cells and the eight banks it holds 429,723
  filler cells and 4,596 tap cells (run 006), and no supply ports.
- The kit has one set of RC rules, so both SPEF files hold the same
  extraction and differ only in the rounding of their values.
- The SDC holds the functional constraints as sign-off times them, with
  propagated clocks and the port delays referred to a register clock pin at
  the mean arrival. The layout flow itself also times ``scan_en`` as a
  ``core_clk`` input, so that the shift paths get hold repair, but the views
  keep it at 0. The shift mode's constraints are
  ``constraints/precoder_engine_scan.sdc`` in the repository.

3 Physical
==========

3.1 Outline
-----------

The outline of run 006 is listed in the following table. Coordinates are in
um from the die's lower left corner, which is the origin of the LEF and the
DEF (``FOREIGN precoder_engine 0 0``).

=======================  ==============================================
Item                     Value
=======================  ==============================================
die                      163.62 x 163.62 um, 26,771.5 um2, origin (0, 0)
core                     161.46 x 161.46 um, from (1.08, 1.08)
standard-cell area       7,072 um2 in 38,973 cells
bank area                5,618 um2 in eight banks
utilization              49.2%
=======================  ==============================================

The LEF states no symmetry, so the block is placed in its drawn orientation
(R0). A mirrored block would move the edges of the pin plan.

3.2 Signal pins
---------------

Each signal pin is one rectangle at the die edge. Pins on M4 and M5 are
0.024 um wide and 0.084 um deep, and pins on M6 are 0.032 um wide and 0.069
um deep. The 308 signal pins of run 006 lie as listed below. The span gives
the lowest and highest pin center along the edge, as y on the west and east
edges and as x on the north and south edges, in um.

===========================  ======  ======  =====  ==================
Pins                         Edge    Layers  Count  Span (um)
===========================  ======  ======  =====  ==================
report stream                west    M4 M6   68     65.81 to 81.13
register file and control    west    M4 M6   77     79.63 to 102.16
unread register-file inputs  west    M4 M6   32     0.78 to 2.12 and
                                                    161.94 to 162.32
table-load stream            north   M5      68     70.86 to 83.63
weight stream                east    M4 M6   43     81.42 to 98.41
clock, reset and test        south   M5      20     69.90 to 93.71
===========================  ======  ======  =====  ==================

The register file and control pins are the AXI4-Lite ports, ``irq``,
``ctrl_clk`` and ``ctrl_rst_n``. The clock, reset and test pins are
``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``.

The unread inputs are ``s_axil_wdata[31:8]``, ``s_axil_wstrb``,
``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``, which the register file
ignores (Precoder Engine Interface, section 7.1). They connect to no cell, so
the pin placer put them at the two west corners. The SoC may drive them or
tie them.

The single pins of the clocks, resets and test controls lie as listed below
(run 006).

==============  ======  =====  ==========
Pin             Edge    Layer  Center (um)
==============  ======  =====  ==========
``core_clk``    south   M5     x 69.90
``scan_en``     south   M5     x 70.48
``test_mode``   south   M5     x 75.56
``core_rst_n``  south   M5     x 91.21
``irq``         west    M6     y 94.48
``ctrl_clk``    west    M6     y 96.02
``ctrl_rst_n``  west    M4     y 98.32
==============  ======  =====  ==========

3.3 Supply pins
---------------

``VDD`` and ``VSS`` are pins on M9 only, as vertical straps over the whole
core height. The grid of the block (``flow/power.tcl``) draws them 1.6 um
wide at a pitch of 10.8 um for each net, with 1.6 um between a ``VSS`` strap
and the next ``VDD`` strap, and an offset of 2.0 um from the core edge to the
center of the first strap. The straps of run 006 are listed below.

=======  ======  ==========================  =========  ==================
Net      Straps  First strap, x (um)         Pitch      y extent (um)
=======  ======  ==========================  =========  ==================
``VSS``  15      2.28 to 3.88                10.8 um    1.071 to 162.549
``VDD``  15      5.48 to 7.08                10.8 um    1.071 to 162.549
=======  ======  ==========================  =========  ==================

The last straps are ``VSS`` at 153.48 to 155.08 and ``VDD`` at 156.68 to
158.28. Inside the block the M9 straps feed an M8 mesh of the same width and
pitch, M7 straps, M5 and M6 straps and the M1 and M2 rails. The banks take
their supply from their M4 stripes where the M5 straps cross them.

3.4 Layers and obstructions
---------------------------

Signals stay on M1 to M7. The router of the block uses M2 to M7 (277,152 um
of signal wire in run 006, none on M1, M8 or M9), and M8 and M9 carry power
only. The abstract obstructs the whole die, 0 to 163.62 um in x and y, on
every layer that the block occupies: M1 to M9 and the six threshold implant
layers (``LVTN``, ``LVTP``, ``RVTN``, ``RVTP``, ``SLVTN``, ``SLVTP``).

The SoC may therefore route no signal and no supply across the block on M1
to M9. The Pad layer, above M9, is not obstructed and is the only layer that
may pass over the block. The M9 supply pins lie inside the M9 obstruction,
so the SoC's grid reaches them from the Pad layer through V9.

3.5 Spacing between engines
---------------------------

The following spacing is a recommendation derived from the pin plan. It was
not checked by a routing run of the SoC.

The west and east edges hold 220 of the 308 signal pins on the horizontal
layers M4 and M6, and the north and south edges hold 88 on the vertical
layer M5. Routes that leave an edge must turn onto the other direction within
the channel beside it. A pair of layers offers 36.5 tracks per um (M4 or M5
at 0.048 um pitch, M6 or M7 at 0.064 um), and half of them is taken as
usable. The derived channels are listed in the following table.

=======================  ==============================  ======  ===========
Arrangement              Edges that face                 Routes  Channel
=======================  ==============================  ======  ===========
column, north to south   south of one, north of the      88      at least
                         next (M5 pins, turning onto             5 um
                         M4 and M6)
row, west to east        east of one, west of the next   220     at least
                         (M4 and M6 pins, turning onto           13 um
                         M5 and M7)
=======================  ==============================  ======  ===========

The column is recommended. It leaves the west edges, with the report and
register-file pins, facing the report source, and the east edges, with the
weight pins, facing the weight applier, and it puts the fewest pins into the
channels between engines. Each ``core_clk`` pin then lies in the channel
below its engine, and each ``ctrl_clk`` pin on the west side.

4 Power
=======

4.1 Supply
----------

The block has one supply domain. Its voltage at each corner is that of the
kit's Liberty headers (``$FLOW_HOME/platforms/asap7/lib/NLDM``), as listed
below.

======  ========  ===========  ==========================================
Corner  Supply    Temperature  Use in sign-off
======  ========  ===========  ==========================================
SS      0.63 V    100 C        setup and hold, both modes
TT      0.70 V    25 C         setup and hold, both modes, power, static
                               drop, clock slew
FF      0.77 V    0 C          setup and hold, both modes
======  ========  ===========  ==========================================

The banks have one typical view, at 0.70 V and 25 C, which serves every
corner.

4.2 Power
---------

Sign-off measured the power at TT on its sustained workload (the testbench's
``+test=workload`` run on the final netlist, with three reports back to back
at one weight per cycle, in a run of 28,695 ns), with parasitics extracted
and activity annotated on every pin. The figures of run 006 are listed below.

=====================================  ==========
Part                                   Power (mW)
=====================================  ==========
total                                  75.28
banks, from their Liberty view         24.98
banks, 4.0 mW per bank added           32.00
logic, clock network                   4.58
logic, registers                       7.75
logic, combinational                   5.97
=====================================  ==========

The banks take 56.98 mW and the logic 18.30 mW. Leakage is 1.07 mW of the
total, 1.03 mW of it in the banks. The 4.0 mW per bank is the figure that
the specification's targets give for each SRAM. Sign-off adds it to what the
banks' Liberty view states, so the bank figures are estimates. Glitch power
is left out, because the activity comes from a run without cell delays.

4.3 Static drop
---------------

The drop budget is 3% of the supply per rail, from the SoC's source to every
cell. The block takes 1.0% of it and leaves 2.0% to the SoC's grid and bumps
up to the M9 pins (Precoder Engine Specification, section 6). The SoC must
hold its own drop to the M9 pins within 2.0% per rail, 12.6 mV at SS.

The block's drop is computed with each net fed at its 15 M9 pin shapes as
ideal supplies. The figures are listed in the following table.

=====================================================  =======  =======  ===
Case                                                   VDD      VSS      Run
=====================================================  =======  =======  ===
workload power at SS, 4 mW a bank (the specification)  0.29%    0.26%    005
sign-off, TT, workload power, banks at their Liberty   0.32%    0.315%   006
power plus 4 mW
=====================================================  =======  =======  ===

.. drop figure

In run 006 sign-off's worst point is 2.25 mV at bank 4 on ``VDD`` and 2.21 mV
at the clock buffer of bank 2 on ``VSS``. Both cases stay within the half of
the block's share, 0.5%, that the specification holds it to.

5 Clocks
========

5.1 Sources and skew
--------------------

``core_clk`` and ``ctrl_clk`` must come from one divider, ``ctrl_clk`` being
the source of ``core_clk`` divided by two, with their rising edges aligned at
the ports. Every path between the domains is timed as a single-cycle
``core_clk`` path and no synchronizer stands between them. The SoC must keep
the skew between the two clock ports within 10 ps (Precoder Engine Interface,
section 8.1), which the constraints add to the uncertainty between the
clocks (40 ps for setup, 18 ps for hold). Note that the two pins lie on
different edges (section 3.2).

Inside the block both trees are balanced to one mean insertion delay, so
the skew bound applies at the ports and the SoC balances nothing inside.
Each clock pin was closed with ``BUFx4_ASAP7_75t_R`` as its driver, and the
SoC's tree must drive it at least as strongly.

5.2 Insertion delay
-------------------

The insertion delay is the clock arrival at the register and bank clock
pins, taken midway between early and late, from the clock port.
``core_clk`` reaches 10,341 clock pins (10,333 flops and the eight banks) and
``ctrl_clk`` reaches 97 flops. The figures of ``make own-clock`` on the
layout of run 006, with its SPEF views, are listed below in ps. They are
equal in the functional and the shift mode, because both use the same trees.
TT uses the SS parasitics, since the kit has one set of RC rules.

============================  ======  ======  ======
Figure                        SS      TT      FF
============================  ======  ======  ======
``core_clk``, minimum         163.0   122.5   100.5
``core_clk``, mean            221.7   164.8   133.5
``core_clk``, maximum         235.2   175.2   142.6
bank clock pins, minimum      163.0   122.5   100.5
bank clock pins, mean         185.3   138.4   112.8
bank clock pins, maximum      196.2   146.6   119.4
``ctrl_clk``, minimum         226.1   166.8   131.6
``ctrl_clk``, mean            227.4   168.3   133.4
``ctrl_clk``, maximum         229.6   170.1   135.1
core minus ctrl, mean         -5.7    -3.5    +0.2
============================  ======  ======  ======

The banks lead the registers on purpose. Each bank is clocked from a buffer
of its own, three levels above its nearest register leaf, which gives most
of the SRAM's 50 ps input hold (Precoder Engine Specification, section 5).
The earliest ``core_clk`` pin is therefore that of bank 5. The Liberty views
carry the trees' delays as clock-tree-path arcs of each clock pin, so that
the SoC's tree builder can balance against them.

5.3 Clock pin load
------------------

The load of each clock pin, from the Liberty views of run 006, is listed
below.

==============  =========  =========
Pin             SS         FF
==============  =========  =========
``core_clk``    2.96 fF    3.42 fF
``ctrl_clk``    0.65 fF    0.72 fF
==============  =========  =========

5.4 Clock gating
----------------

The block holds 125 integrated clock gates of the kit's ``ICGx`` family in
run 006, 123 on ``core_clk`` and two on ``ctrl_clk`` (the ``IRQ_ENABLE`` and
read-data gates of the register file). Each gate is a latch-based gate on the
rising edge (``latch_posedge_precontrol``) with an enable and a test enable,
and every test enable is driven from ``test_mode``. Every gate is open while
its domain is in reset, except the bank clock gates of release 1.7, which
stay closed (section 16.2). The cells are listed in the following table.

==================  =====  =====
Cell                LVT    SLVT
==================  =====  =====
``ICGx2``           1      0
``ICGx3``           4      16
``ICGx4``           6      25
``ICGx4DC``         1      0
``ICGx5``           0      8
``ICGx5p33DC``      2      0
``ICGx6p67DC``      7      2
``ICGx8DC``         26     27
==================  =====  =====

6 Resets
========

``core_rst_n`` and ``ctrl_rst_n`` are active low and may be asserted
asynchronously. Each enters its domain through a two-stage synchronizer,
and the constraints bound each port to the first stage by one period of its
clock. The minimum length of each reset is four cycles of its own clock with
the port low, 3.62 ns for ``core_rst_n`` and 7.23 ns for ``ctrl_rst_n``, and
both clocks must keep running throughout. The reset sequence is given in the
Precoder Engine Interface, section 8.2.

A reset of one domain alone leaves the other domain running. A core reset
clears the report and weight paths, marks every table invalid and clears
every event flag and counter, while ``IRQ_ENABLE`` keeps its value. A control
reset clears ``IRQ_ENABLE`` and the AXI4-Lite slave, which drops a
transaction in flight without a response, while the tables, events and
traffic of the core domain are unchanged. Both are given in full in the
Precoder Engine Interface, section 8.2.

7 Port timing
=============

7.1 Budgets
-----------

The block was closed against the budgets below, which the functional
constraints (``constraints/precoder_engine_func.sdc``) set. The external
delay is the part of the period taken outside the block, and the internal
budget is the period less that delay and 30 ps of setup uncertainty. The
minimum delay is 0 at every port, against 8 ps of hold uncertainty.

=============================  ========  ==============  ===============
Ports                          Clock     External (ps)   Internal (ps)
=============================  ========  ==============  ===============
report stream, in and out      core_clk  407             467
table-load stream, in and out  core_clk  362             512
weight stream, in and out      core_clk  316             558
AXI4-Lite and ``irq``          ctrl_clk  904             874
``scan_in``, ``scan_out``      core_clk  452             422
=============================  ========  ==============  ===============

The budgets count from the mean clock arrival at the block's registers, not
from the clock pins, so a register of the SoC whose clock arrives at the
engine's mean insertion delay (section 5.2) sees the external budget in
full. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF. Cells and nets are derated by 5% either way and the banks by 10%.
``scan_en`` is held at 0 in this mode. The layout flow also timed it as a
``core_clk`` input with 300 ps outside the block, so that the shift paths got
hold repair. The resets carry a
maximum delay of one period of their clock to the first synchronizer stage.

With these budgets, run 006 closed with +43.4 ps of setup slack at SS and
+9.7 ps of hold slack at FF, and no port register lay more than 11.0 ps
from the mean arrival.

7.2 Weight latency
------------------

The latency from a bank read to the output register is at most nine
``core_clk`` cycles while ``m_axis_wgt_tready`` is high and the skid FIFO is
empty. One read serves the four antennas of a row, and antenna 4r + w
reaches the output register at the (6 + w)-th edge after the read. On the
final netlist of run 006 (``make own-latency``), 4,320 weights each took 6,
7, 8 and 9 cycles, and none took more. The weight applier can schedule
against nine cycles.

After a stall the read scheduler issues no read until the skid FIFO has
drained, so that later weights take the direct path again. With
``m_axis_wgt_tready`` held high, one weight leaves in every cycle, and a
report of four layers and 38 units takes 9,728 cycles (run 006). From
release 1.2, ``STALL_COUNT`` counts the stalled cycles, so that the SoC's
software can see afterwards whether weights left later than the schedule
(Precoder Engine Interface, section 7.1).

7.3 Streams across a reset
--------------------------

The streams keep AXI4-Stream rules across a reset of the engine. The readies
of a domain fall one edge before it enters reset, so no handshake completes
while it is in reset. A source that is not reset may hold its beat valid
through the engine's reset. After a core reset the engine discards report
and table-load beats quietly until one with ``tuser`` set arrives, so it
resynchronizes on the next report or load header, and every table must be
loaded again before a report can use it.

On the weight output, ``m_axis_wgt_tvalid`` falls at the same edge as the
readies without a handshake, as AXI4-Stream allows in a reset, and the
weights in flight are cleared, so the report in flight ends without
``tlast``. The weight applier
must discard a precoder that a core reset cut short. The edges are given in
the Precoder Engine Interface, section 8.2.

8 Test
======

Every flip-flop of the block is a scan flop, in eight chains, each within
one clock domain, ordered by clock leaf once the tree is built. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The
chains of run 006 (``build/precoder_engine/reports/scan_chains.rpt``) are
listed below, with the positions of their pins on the south edge.

=====  ==========  =====  ==================  ===================
Chain  Clock       Flops  ``scan_in`` x (um)  ``scan_out`` x (um)
=====  ==========  =====  ==================  ===================
0      core_clk    1,477  70.00               91.88
1      core_clk    1,477  70.09               91.40
2      core_clk    1,477  70.19               91.50
3      core_clk    1,477  70.28               91.98
4      core_clk    1,477  70.38               91.79
5      core_clk    1,477  93.52               91.69
6      core_clk    1,471  93.61               92.08
7      ctrl_clk    97     93.71               91.31
=====  ==========  =====  ==================  ===================

Each flop passes its inverted output to the next, and in releases 1.0 and
1.1 every chain has an odd length, so a bit leaves ``scan_out`` as the
complement of the bit shifted into ``scan_in``. Release 1.2 changes the
lengths and the inversion of some chains (section 11.3). The own scan check shifted every chain of the final
netlist of run 006 at its full length with that inversion. The banks have no
built-in self-test and lie in no chain, but their address, data and enable
registers (``addr_q``, ``wd_q``, ``ce_q`` and ``we_q`` of each bank) and the
capture registers at the center are scan flops.

The block expects the following of the SoC's test controller.

- In functional operation, ``test_mode`` and ``scan_en`` are held low.
- For shift, ``test_mode`` and ``scan_en`` are high. ``test_mode`` opens
  every clock gate and bypasses both reset synchronizers, and ``scan_en``
  selects the scan input of every flop.
- Both clocks shift at 100 MHz or slower, from one source with aligned
  rising edges, within the same 10 ps port-to-port skew as in operation.
- Every port but the clocks has 3.0 ns outside the block in and out during
  shift, and ``core_rst_n`` and ``ctrl_rst_n`` are driven as data.
- The longest chain takes 1,477 shift cycles, 14.77 us at 100 MHz.

In run 006 the shift mode closed with +6.17 ns of setup slack at SS and
+9.7 ps of hold slack at FF. Only the functional and the shift modes are
constrained. Capture with ``test_mode`` high is timed by neither, and no test
patterns or fault coverage were produced.

9 Estimates and what was not checked
====================================

The following items rest on estimates or were not checked by sign-off in
run 006. The SoC's own sign-off must cover them.

- The banks' Liberty view is typical only and serves every corner with a
  derate of 10% either way. Every figure that touches a bank is an estimate:
  the timing to and from the banks, the clock arrival at their pins, their
  power and the drop around them.
- The GDS holds the eight banks as empty layout cells. DRC and the layout
  check took them as their LEF pins, and the real memory's layout must
  replace them before the SoC's checks.
- The kit has no antenna rules, so no antenna check ran on the block.
- The DRC deck ran 258 rules on 58 of the die's 289 windows, which sign-off
  draws as a sample, and found no violation in them. The check's items were
  the GDS against the database (wires, vias and pins, and cells) and the
  deck. A further 80,116 markers lie in 13 rules that the kit's stock blocks
  break too, and were not judged. Three further draws on the same GDS
  (``--seed`` 2, 3 and 4) found no violation either, and the four together
  covered 132 of the 289 windows. The other 157, mostly over the banks and
  at the die's edges, were not checked.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The drop analysis is static and feeds each net at its 15 M9 pin shapes as
  ideal supplies. The SoC's grid up to those pins, dynamic drop and current
  density are not in the figure.
- The capture mode of scan is not timed, and no test patterns were made
  (section 8).

10 Compact derivative
=====================

``precoder_engine_compact`` is the same engine laid out in a smaller die
(Precoder Engine Specification, section 9). Its function, ports, port
budgets, clocks, resets and test are those of ``precoder_engine``, and
sections 4.1, 5.1, 5.4, 6, 7 and 8 apply to it unchanged. Its views are
written by ``make views LEVEL=precoder_engine_compact`` into
``build/precoder_engine_compact/views/``, under the names of section 2 with
``precoder_engine_compact`` in place of ``precoder_engine``. The figures of
this section are from run 009, the derivative's whole sign-off, unless
another run is named.

10.1 Macro name
---------------

Every view names the macro ``precoder_engine_compact``: the LEF macro and its
``FOREIGN`` line, the GDS top cell, the Liberty cell (in the libraries
``precoder_engine_compact_SS`` and ``precoder_engine_compact_FF``), the
netlist module, the SPEF design and the SDC's current design. No view of
either level names the other's macro, which ``make views-read`` checks. The
two outlines must never be mixed: each engine instance takes all of its
views from one level.

10.2 Outline and pins
---------------------

The outline is listed in the following table.

=======================  ==============================================
Item                     Value
=======================  ==============================================
die                      141.21 x 141.21 um, 19,940.3 um2, origin (0, 0)
core                     139.05 x 139.05 um, from (1.08, 1.08)
standard-cell area       6,980 um2 in 38,642 cells
bank area                5,618 um2 in eight banks
utilization              65.8%
=======================  ==============================================

The pins keep the edges and layers of section 3.2, with the same shapes. The
308 signal pins lie as listed below, with spans in um as in section 3.2.

===========================  ======  ======  =====  ==================
Pins                         Edge    Layers  Count  Span (um)
===========================  ======  ======  =====  ==================
report stream                west    M4 M6   68     56.27 to 72.21
register file and control    west    M4 M6   77     37.07 to 55.06
unread register-file inputs  west    M4 M6   32     at the two west
                                                    corners
table-load stream            north   M5      68     64.72 to 74.51
weight stream                east    M4 M6   43     88.72 to 97.04
clock, reset and test        south   M5      20     63.66 to 77.58
===========================  ======  ======  =====  ==================

The single pins lie as listed below.

==============  ======  =====  ==========
Pin             Edge    Layer  Center (um)
==============  ======  =====  ==========
``core_clk``    south   M5     x 63.76
``core_rst_n``  south   M5     x 63.66
``scan_en``     south   M5     x 64.24
``test_mode``   south   M5     x 65.87
``ctrl_rst_n``  west    M4     y 50.22
``irq``         west    M4     y 51.08
``ctrl_clk``    west    M4     y 51.28
==============  ======  =====  ==========

10.3 Supply pins
----------------

``VDD`` and ``VSS`` are M9 straps over the whole core height, drawn by the
grid of section 3.3 with the same width, pitch and offset. The smaller die
holds 13 straps of each net, as listed below.

=======  ======  ==================  =================  ==================
Net      Straps  First strap, x      Last strap, x      y extent (um)
=======  ======  ==================  =================  ==================
``VSS``  13      2.28 to 3.88        131.88 to 133.48   1.071 to 140.139
``VDD``  13      5.48 to 7.08        135.08 to 136.68   1.071 to 140.139
=======  ======  ==================  =================  ==================

The abstract obstructs the whole die on M1 to M9, as in section 3.4. The
router used 263,627 um of signal wire on M2 to M7.

10.4 Power and drop
-------------------

Sign-off measured 74.12 mW at TT on the workload: 56.98 mW in the banks
(their Liberty power and 4.0 mW each), 3.81 mW in the clock network, 7.59
mW in the registers and 5.74 mW in the combinational logic. Leakage is 1.06
mW. The drop of both cases, each fed at the 13 M9 pin shapes of its net, is
listed below.

=====================================================  =======  =======  ===
Case                                                   VDD      VSS      Run
=====================================================  =======  =======  ===
workload power at SS, 4 mW a bank (the specification)  0.46%    0.39%    009
sign-off, TT, workload power, banks at their Liberty   0.43%    0.38%    009
power plus 4 mW
=====================================================  =======  =======  ===

The specification's case was computed by ``make drop``. Its worst point is
2.89 mV at a leaf clock buffer beside bank 3 on ``VDD``, 0.26 mV inside the
half of the block's share (0.5%) that the specification holds it to. The
SoC's budget to the M9 pins stays 2.0% per rail, as in section 4.3.

10.5 Clocks
-----------

The insertion delays of ``make own-clock`` on the derivative's final layout
are listed below in ps. They are equal in both modes.

============================  ======  ======  ======
Figure                        SS      TT      FF
============================  ======  ======  ======
``core_clk``, minimum         150.9   111.6   89.0
``core_clk``, mean            211.1   153.5   122.2
``core_clk``, maximum         226.1   166.6   134.7
bank clock pins, mean         156.7   115.0   92.7
``ctrl_clk``, mean            224.2   165.7   131.4
core minus ctrl, mean         -13.0   -12.2   -9.3
============================  ======  ======  ======

The clock pin loads of the Liberty views are listed below. The ``core_clk``
pin carries 8 fF more than release 1.0's, because the tree builder put the
root buffer 59 um inside the block, at the middle band, where release 1.0's
stands at the pin.

==============  =========  =========
Pin             SS         FF
==============  =========  =========
``core_clk``    10.84 fF   11.29 fF
``ctrl_clk``    0.75 fF    0.83 fF
==============  =========  =========

10.6 Timing
-----------

The derivative meets the same budgets as release 1.0. Setup at SS is +23.5
ps in ``func`` (the normalizer's multiplier) and +6.18 ns in ``scan_shift``,
and hold at FF is +9.8 ps in both modes. The items of section 9 apply to
the derivative as well, with its own DRC draws listed in run 009's record.

11 Release 1.2
==============

Release 1.2 is ECO 1 on both levels. It adds the ``STALL_COUNT`` register
and changes nothing at the ports. The ECO levels and the macros they
deliver are listed in the following table.

================================  ===========================  ====================
ECO level                         Macro                        Replaces
================================  ===========================  ====================
``precoder_engine_eco1``          ``precoder_engine``          release 1.0
``precoder_engine_compact_eco1``  ``precoder_engine_compact``  release 1.1
================================  ===========================  ====================

The items of section 9 apply to release 1.2 as well.

11.1 Layout change
------------------

The released layouts of 1.0 and 1.1 contain no spare cells. A change to
their function therefore places new cells in the rows and changes every
layer, as ECO 1 does, and cannot be made in the metal layers alone. The new
cells take free sites where fillers stood, every released cell stays in
place, and only the touched nets are routed again (Precoder Engine
Specification, section 10.5). The ECO adds one integrated clock gate on
``core_clk``, that of the new counter, whose test enable is driven from
``test_mode`` as for the others (section 5.4).

11.2 Registers
--------------

``STALL_COUNT`` at 0x028 counts the ``core_clk`` cycles in which
``m_axis_wgt_tvalid`` is high and ``m_axis_wgt_tready`` is low, and bit 5 of
``COUNT_CLEAR`` clears it. Its rules, its resets and the answers of every
release at 0x028 are given in the Precoder Engine Interface, sections 7.1
and 8.2. ``ID`` is the same in every release, so the SoC's software tells
release 1.2 from 1.0 and 1.1 by a read of 0x028, which is answered with
``OKAY`` from release 1.2 on and with ``SLVERR`` before. ``EVENTS`` keeps its
eight bits, and no interrupt is added. The unread inputs of section 3.2 stay
unread, so the SoC may still tie them.

11.3 Scan chains
----------------

The ECO adds 17 scan flops on ``core_clk`` and one on ``ctrl_clk``. The stall
register and the sixteen bits of the new counter join chains 0 to 6 by
location, and bit 5 of the counter clear mask joins chain 7. Each flop passes
only its inverted output, so each added flop flips the inversion of its
chain. Chain 7 grows from 97 to 98 flops and passes the bit shifted into
``scan_in[7]`` to ``scan_out[7]`` uninverted. A ``core_clk`` chain that takes
an odd number of new flops is uninverted as well. The chains of the released
levels and of release 1.2 (``reports/scan_chains.rpt`` of each level's
build, and ``reports/eco1_chains.rpt`` of each ECO level's) are listed in the
following table, with the inversion from ``scan_in`` to ``scan_out`` in
release 1.2.

=====  ==========  =======  =======  =========  ==========  ===============
Chain  Clock       1.0      1.1      1.2,       1.2,        Inverted in 1.2
                                     engine     derivative  (engine, deriv.)
=====  ==========  =======  =======  =========  ==========  ===============
0      core_clk    1,477    1,477    1,493      1,493       yes, yes
1      core_clk    1,477    1,477    1,477      1,477       yes, yes
2      core_clk    1,477    1,477    1,477      1,477       yes, yes
3      core_clk    1,477    1,477    1,477      1,477       yes, yes
4      core_clk    1,477    1,477    1,477      1,477       yes, yes
5      core_clk    1,477    1,477    1,477      1,478       yes, no
6      core_clk    1,471    1,471    1,472      1,471       no, yes
7      ctrl_clk    97       97       98         98          no, no
=====  ==========  =======  =======  =========  ==========  ===============

Counter 5 enters chain 0 in both levels. The stall register joins chain 6 of
the engine and chain 5 of the derivative, after the nearest released flop of
the output stage.

The scan pins keep their positions (sections 8 and 10.2), and the test
controller's requirements of section 8 are unchanged except for the
lengths and inversions above.

11.4 Views
----------

``make views LEVEL=precoder_engine_eco1`` and ``make views
LEVEL=precoder_engine_compact_eco1`` write the views of release 1.2 into
each ECO level's ``views/`` folder, from the ECO's final layout and under the
released macro names, and ``make views-read`` reads them back. The views
are compared with those of releases 1.0 and 1.1 in the following table.

=====================  ===================================================
View                   Release 1.2 against 1.0 and 1.1
=====================  ===================================================
GDS                    new, with the new cells, the new fillers and the
                       rerouted wires
LEF                    the same macro name, outline, pins and supply pins
Liberty, SS and FF     new, timed on the ECO's layout
netlist                new, with the new cells and the changed chains
SPEF, SS and FF        new, extracted from the ECO's layout
SDC                    the same functional constraints
=====================  ===================================================

Release 1.2 keeps the macro names of 1.0 and 1.1, so the names alone do not
tell its views from the released ones. Every view of one engine instance
must be taken from one release of one level.

11.5 Taking release 1.2
-----------------------

An SoC built with release 1.0 or 1.1 takes release 1.2 as follows.

- Nothing changes at the ports. The pins, their order, the outline, the
  supply pins, the port budgets, the clocks and the resets are those of its
  level.
- Every view of each engine instance is replaced by the view of release 1.2
  of the same level, all together.
- The tester takes the new chain lengths and inversions of section 11.3.
- Software that uses ``STALL_COUNT`` first reads 0x028 and takes an
  ``SLVERR`` as a release without it.

12 Second revision (release 1.3)
================================

Release 1.3 is a second revision of both levels, laid out again from the RTL
of release 1.2 with spare cells in the rows, so that a later change can be
made in the metal layers alone. Its function and registers are those of
release 1.2 (section 11.2). The revision levels and the macros they deliver
are listed in the following table.

================================  ===========================  ======================
Revision level                    Macro                        Replaces
================================  ===========================  ======================
``precoder_engine_rev2``          ``precoder_engine``          release 1.0 or 1.2 of
                                                               the engine
``precoder_engine_compact_rev2``  ``precoder_engine_compact``  release 1.1 or 1.2 of
                                                               the derivative
================================  ===========================  ======================

``make views LEVEL=precoder_engine_rev2`` and ``make views
LEVEL=precoder_engine_compact_rev2`` write the views into each revision's
``views/`` folder under the released macro names. The items of section 9
apply to release 1.3 as well.

12.1 What stays equal
---------------------

A revision takes the place of its released macro without a change to the
SoC's floorplan or routing. The items in the following table are kept equal
to the released level of the same outline, and each is checked on every
revision.

==============================  ====================================  ==========================
Item                            Release 1.3                           Check
==============================  ====================================  ==========================
outline                         die and core of section 3.1 or 10.2   sign-off ``frozen``
signal pins                     the same shapes, layers, edges and    sign-off ``frozen``
                                order as in section 3.2 or 10.2
M9 supply pins                  those of section 3.3 or 10.3          ``make views-read``
LEF                             the same size and pins                ``make views-read``
Liberty pins                    the same pin list                     ``make views-read``
clock insertion                 mean of each clock within 10 ps of    ``make own-clock-dropin``
                                section 5.2 or 10.5, at SS, TT and
                                FF
clock pin load                  no larger than section 5.3 or 10.5    ``make own-clock-dropin``
==============================  ====================================  ==========================

The port budgets, clocks and resets of sections 5 to 7 stay those of the
level, and so does the test of section 8 but for the chains (section
12.2). The SoC's clock tree, balanced against the released
views, sees the mean insertion within 10 ps and no larger load, but it must
be timed again with the Liberty views of release 1.3.

12.2 What changes
-----------------

Every cell inside the die is placed and routed anew, with the spare groups
among them. The changes against releases 1.0, 1.1 and 1.2 are listed in the
following table.

=====================  ===================================================
Item                   Release 1.3
=====================  ===================================================
layout inside          placed and routed anew, with the spare cells
cell count             new, the spare cells included
scan chains            new lengths and inversions
GDS                    new
LEF                    the same macro name, outline, pins and supply pins
Liberty, SS and FF     new arcs and timing figures, the same pins
netlist                new, with the spare cells and the new chains
SPEF, SS and FF        new parasitics
SDC                    the same functional constraints
=====================  ===================================================

The chain lengths and inversions of release 1.3 are listed in the Precoder
Engine Specification, section 11.7. Each chain still runs from
``scan_in[n]`` to ``scan_out[n]`` and keeps its clock. The longest chain of
the engine grows to 1,501 flops, 15.01 us of shift at 100 MHz. From release
1.0 or 1.1, release 1.3 also brings ``STALL_COUNT`` at 0x028 (section 11.2).

12.3 Spare cells
----------------

Each macro of release 1.3 carries groups of spare cells spread over the
core, one in each cell of a grid of about 23 um, and more at half that pitch
over the register file, the report parser, the table loader and the output
stage. The engine holds 83 groups and the derivative 59 (run 014). Their
grids and regions are given in the Precoder Engine Specification, section
11.3, and each cell's place in ``reports/spares.rpt`` of each revision's
build.

A group holds 17 LVT cells: two ``INVx1``, two ``BUFx2``, two ``NAND2x1``,
two ``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, two ``XOR2x1``, two
``SDFHx1`` scan flops, one ``ICGx1`` clock gate, one ``TIEHIx1`` and one
``TIELOx1``. Each instance is named ``spare_gNN_`` and its name within the
group (``spare_g07_nand1``). Every gate and clock-gate input is tied low by
the group's tie-low cell, and every output is open, so the spare gates do
nothing in operation. The spare flops are clocked by ``core_clk``, or by
``ctrl_clk`` in the register file's region, with D tied low and SE on
``scan_en``, and they lie in the scan chains.

Later changes to release 1.3 are meant to be metal-only. Such a change
wires spare cells into the logic and must keep the following.

- Every cell stays in its place with its own master, the spare cells and
  the fillers included. No cell is added, moved, resized or removed.
- The base layers stay as released, so only metal and via layers change.
  The change is signed off with the frozen table keeping ``base_layers``
  against the final layout of release 1.3.
- An input taken into use is cut from the tie-low net. An unused input of a
  used gate is tied to its non-controlling value from the group's own tie
  cells, tie-high on a NAND, AND or AOI product input and tie-low on a NOR,
  OR or OAI input. A constant 1 is taken from the group's tie-high net.

12.4 Measured figures
---------------------

The clock and drop figures of release 1.3 are taken from run 015, the
record run, and are listed in the following table. The released figures
they are held against are those of sections 4.3, 5.2, 5.3, 10.4 and 10.5.

===========================================  ===============  ===============
Figure, run 015                              Engine           Derivative
===========================================  ===============  ===============
``core_clk`` mean insertion, SS              220.9 ps         208.4 ps
``core_clk`` mean insertion, TT              164.3 ps         153.1 ps
``core_clk`` mean insertion, FF              133.1 ps         123.0 ps
``ctrl_clk`` mean insertion, SS              232.4 ps         227.3 ps
``ctrl_clk`` mean insertion, TT              170.3 ps         166.7 ps
``ctrl_clk`` mean insertion, FF              134.1 ps         131.5 ps
``core_clk`` pin load, SS and FF             2.50, 2.96 fF    8.93, 9.39 fF
``ctrl_clk`` pin load, SS and FF             0.64, 0.71 fF    0.65, 0.72 fF
static drop, specification's case, VDD       0.23% (1.45 mV)  0.38% (2.37 mV)
static drop, specification's case, VSS       0.35% (2.23 mV)  0.35% (2.21 mV)
===========================================  ===============  ===============

The SoC's budget to the M9 pins stays 2.0% per rail, as in section 4.3.

12.5 Taking release 1.3
-----------------------

An SoC built with release 1.0, 1.1 or 1.2 takes release 1.3 as follows.

- Nothing changes at the ports. The pins, their order, the outline, the
  supply pins, the port budgets, the clocks and the resets are those of its
  level.
- Every view of each engine instance is replaced by the view of release 1.3
  of the same level, all together. The macro names are those of releases
  1.0 to 1.2, so the names alone do not tell the releases apart.
- The SoC's timing is run again with the new Liberty views and parasitics.
- The tester takes the chain lengths and inversions of release 1.3.
- Software written for release 1.2 runs unchanged, and ``STALL_COUNT``
  answers at 0x028 with ``OKAY``.

13 Release 1.4
==============

Release 1.4 is ECO 2 on both revisions of release 1.3. It adds the
read-only register ``REVISION`` at 0x02C and is made in the metal layers
alone, from spare gates wired into the register file's address decode
(Precoder Engine Specification, section 12). The ECO 2 levels and the macros
they deliver are listed in the following table.

=====================================  ===========================  ======================
ECO 2 level                            Macro                        Replaces
=====================================  ===========================  ======================
``precoder_engine_rev2_eco2``          ``precoder_engine``          release 1.3, or 1.0 to
                                                                    1.2, of the engine
``precoder_engine_compact_rev2_eco2``  ``precoder_engine_compact``  release 1.3, or 1.1 and
                                                                    1.2, of the derivative
=====================================  ===========================  ======================

``make views LEVEL=precoder_engine_rev2_eco2`` and ``make views
LEVEL=precoder_engine_compact_rev2_eco2`` write the views into each level's
``views/`` folder under the released macro names, and ``make views-read``
compares them with the released views. The items of section 9 apply to
release 1.4 as well.

13.1 What stays equal
---------------------

Every cell of release 1.3 stays in its place with its own master, the spare
cells and fillers included, and no cell is added. The base layers and the
upper metal therefore stay as in release 1.3, and base wafers of release 1.3
can be finished as release 1.4. The items in the following table are kept,
and each is checked on both levels.

==============================  ====================================  ==========================
Item                            Release 1.4                           Check
==============================  ====================================  ==========================
cells, places and masters       as release 1.3, fillers included      sign-off ``frozen``
                                                                      (base_layers)
M5 to M9 and V4 to V8           as release 1.3                        sign-off ``frozen``
                                                                      (layers)
outline                         die and core of section 3.1 or 10.2   sign-off ``frozen``
signal pins                     the same shapes, layers, edges and    sign-off ``frozen``
                                order as in section 3.2 or 10.2
M9 supply pins                  those of section 3.3 or 10.3          ``make views-read``
LEF                             the same size and pins                ``make views-read``
Liberty pins                    the same pin list                     ``make views-read``
clock insertion                 mean of each clock within 10 ps of    ``make own-clock-dropin``
                                section 5.2 or 10.5, at SS, TT and
                                FF
clock pin load                  no larger than section 5.3 or 10.5    ``make own-clock-dropin``
==============================  ====================================  ==========================

No flop is added, so the scan chains, their lengths and their inversions
are those of release 1.3 (Precoder Engine Specification, section 11.7). The
port budgets, clocks, resets and test of sections 5 to 8 stay as in release
1.3.

13.2 What changes
-----------------

In run 017 the change rewired 26 nets in the engine and 25 in the
derivative on M1 to M4. It needs new masks for M1, V1, M2, V2, M3, V3 and
M4, and every other mask is that of release 1.3. M1 changes only by the lower enclosures of the
new and removed V1 vias. The views are compared with those of release 1.3
in the following table.

=====================  ===================================================
View                   Release 1.4 against 1.3
=====================  ===================================================
GDS                    new wiring on M1 to M4 and V1 to V3, the same cells
LEF                    the same macro name, outline, pins and supply pins
Liberty, SS and FF     new timing, the same pins
netlist                the same cells, with 10 spare gates connected
SPEF, SS and FF        new extraction
SDC                    the same functional constraints
=====================  ===================================================

The used gates are listed in ``eco/eco2/`` of the repository, one file a
level, with the net of every pin.

13.3 Reading ``REVISION``
-------------------------

``REVISION`` reads 0x0000_0109 with ``OKAY`` from release 1.9 on,
0x0000_0108 in release 1.8 and 0x0000_0104 in releases 1.4 to 1.7. Bits
15:8 hold the major release (1), bits 7:0 the minor release (9, 8 or 4),
and bits 31:16 are zero. A write
to it answers ``OKAY`` and changes nothing. It is a constant and reads the
same after either reset. 0x030 and above stay unlisted. Its register map and
rules are given in the Precoder Engine Interface, section 7.1, of release
1.4. The answers to a read of 0x02C in each release are listed in the
following table.

==================  ===================================
Release             Read of 0x02C
==================  ===================================
1.0 to 1.3          ``SLVERR``, read data 0
1.4 to 1.7          ``OKAY``, 0x0000_0104
1.8                 ``OKAY``, 0x0000_0108
1.9                 ``OKAY``, 0x0000_0109
==================  ===================================

Software should read 0x02C first. ``OKAY`` gives the release in the data,
and only on ``SLVERR`` does a read of 0x028 tell releases 1.2 and 1.3 from
1.0 and 1.1. Releases 1.2 and 1.3 answer every address alike. ``REVISION``
gives the release of the function, not of the layout. A later change of the
function sets the minor field to the minor number of the release that
brings it, and a new layout of the same function keeps it, so releases 1.5
to 1.7 read 0x0000_0104 (sections 14.4 and 15.5), every macro of
release 1.8 reads 0x0000_0108 (section 17) and every macro of release 1.9
reads 0x0000_0109 (section 18). ``ID`` is the same in every release.

13.4 Taking release 1.4
-----------------------

An SoC built with release 1.3 takes release 1.4 as follows.

- Nothing changes at the ports. The pins, their order, the outline, the
  supply pins, the port budgets, the clocks and the resets are those of its
  level.
- Every view of each engine instance is replaced by the view of release 1.4
  of the same level, all together. The macro names are those of releases
  1.0 to 1.3, so the names alone do not tell the releases apart.
- The SoC's timing is run again with the new Liberty views and parasitics.
- The tester keeps the chain lengths and inversions of release 1.3.
- Wafers of release 1.3 held before M1 can be finished with the masks of
  section 13.2.
- Software reads 0x02C as in section 13.3.

An SoC built with release 1.0, 1.1 or 1.2 takes release 1.4 as it would take
release 1.3 (section 12.5), and reads ``REVISION`` as above.

14 Release 1.5, the faster speed grade
======================================

Release 1.5 is the macro ``precoder_engine_fast``, a new layout of the
function of release 1.4 at 1228.8 MHz on ``core_clk`` and 614.4 MHz on
``ctrl_clk``, in the engine's footprint (Precoder Engine Specification,
section 13). It serves the SoC's next product, which clocks its baseband at
ten times the 122.88 MHz sample rate. ``make views
LEVEL=precoder_engine_fast`` writes its views under that name, and ``make
views-read`` compares them with the views of release 1.0. Every figure
below is from run 022, the record run, unless it names another. The items
of section 9 apply to release 1.5 as well.

14.1 Footprint and views
------------------------

The die, the pins, their order and the M9 supply pins are those of release
1.0 (sections 3.1 to 3.3), so the grade fits the slot planned for
``precoder_engine``. The views are listed below against the engine's.

=====================  ===================================================
View                   Release 1.5 against release 1.0
=====================  ===================================================
LEF                    macro ``precoder_engine_fast``, the same size,
                       signal pins and supply pins
Liberty, SS and FF     cell ``precoder_engine_fast``, the same 41 pins, new
                       timing at the grade's clocks
netlist, SPEF          module and design ``precoder_engine_fast``, a new
                       layout
GDS                    top cell ``precoder_engine_fast``, a new layout
SDC                    the grade's functional constraints
=====================  ===================================================

The macro names differ, so an SoC library can hold both macros. An SoC
takes either of them in the same slot, with its own views.

14.2 Clocks and port budgets
----------------------------

The clocks come from one source with aligned rising edges as in section
5.1, with ``core_clk`` at 813.802 ps and ``ctrl_clk`` at 1627.604 ps. The
uncertainty, the port budgets in ps, the scan ports' 452 ps in ``func``,
the derates and the loads are those of section 7.1. The resets are bounded
by one period of their clock, 813.802 and 1627.604 ps. Scan shift runs at
100 MHz with the chains of the grade, whose lengths are 1,500 on chains 0
to 5, 1,498 on chain 6 and 104 on chain 7 (``ctrl_clk``). Every length is
even, so a bit leaves ``scan_out`` as it was shifted into ``scan_in``, and
the longest chain takes 1,500 shift cycles, 15.0 us at 100 MHz. The own scan
check traced and shifted every chain of the final netlist so.

The clock figures of ``make own-clock`` and the pin loads of the Liberty
views are listed below in ps and fF, against release 1.0's of sections 5.2
and 5.3.

===================================  ============  ============  ============
Figure                               SS            TT            FF
===================================  ============  ============  ============
``core_clk`` mean insertion          211.1         162.9         136.6
(release 1.0)                        (221.7)       (164.8)       (133.5)
``ctrl_clk`` mean insertion          237.5         173.9         136.9
(release 1.0)                        (227.4)       (168.3)       (133.4)
core minus ctrl, mean                -26.4         -11.0         -0.3
``core_clk`` pin load                2.48 fF       not read      2.93 fF
(release 1.0)                        (2.96)                      (3.42)
``ctrl_clk`` pin load                0.66 fF       not read      0.73 fF
(release 1.0)                        (0.65)                      (0.72)
===================================  ============  ============  ============

The SoC balances its tree at the grade's clocks against the clock-tree-path
arcs of the grade's Liberty views, not against release 1.0's figures. The
clock-pin slew is at most 27.2 ps at TT.

14.3 Power and drop
-------------------

Sign-off measured 83.04 mW at TT on the workload at 1228.8 MHz, against
75.3 mW for the engine, with 4.45 mW added for each bank (the engine's 4
mW scaled by the clock ratio). The static drop with the M9 pins as ideal
supplies is listed below. Both cases stay within the block's 0.5% share of
section 4.3, so the SoC's budget to the M9 pins stays 2.0% per rail.

=====================================================  =======  =======
Case                                                   VDD      VSS
=====================================================  =======  =======
workload power at SS, 4.45 mW a bank (``make drop``)   0.32%    0.38%
sign-off, TT, workload power, banks at their Liberty   0.36%    0.35%
power plus 4.45 mW
=====================================================  =======  =======

14.4 Registers
--------------

The register map and every rule of the Precoder Engine Interface are those
of release 1.4. ``REVISION`` reads 0x0000_0104, since it gives the release
of the function, and software tells the grade from release 1.4 by the macro
name that the SoC's build records and by the clock plan. ``STALL_COUNT``
saturates after 53.3 us of stalled output at 1228.8 MHz.

14.5 Taking release 1.5
-----------------------

An SoC of the next product takes the faster grade as follows.

- The slot, pins, pin order, supply pins and keep-outs are those of
  ``precoder_engine`` (sections 3.1 to 3.5).
- Every view of each engine instance is that of ``precoder_engine_fast``,
  all together, and the macro name in the SoC's netlist changes with them.
- The SoC's clocks run at 1228.8 and 614.4 MHz from one source, and its
  tree is balanced against the grade's Liberty views.
- The port budgets in ps and the scan and reset rules are those of
  sections 6 to 8, at the new periods.
- The power grid takes 83 mW a macro at the workload, and the SoC holds
  its drop to the M9 pins within 2.0% per rail.
- The tester takes the chain lengths and the polarity of section 14.2.
- Software reads 0x02C as in section 13.3.

15 Release 1.6, the derivative on 128-word banks
================================================

Release 1.6 is the macro ``precoder_engine_sram128``, a new layout of the
function of release 1.4 on sixteen ``fakeram7_128x64`` macros in place of
the eight ``fakeram_256x64``, at the engine's clocks and in the engine's
footprint (Precoder Engine Specification, section 14). ``make views
LEVEL=precoder_engine_sram128`` writes its views under that name, and
``make views-read`` compares them with the views of release 1.0. Every
figure below is from run 025, the record run, unless it names another. The
items of section 9 apply to release 1.6 as well.

15.1 Footprint and views
------------------------

The die, the pins, their order and the M9 supply pins are those of release
1.0 (sections 3.1 to 3.3), so the derivative fits the slot planned for
``precoder_engine``. Sign-off's frozen table holds the ports, pins, pin
order and outline to release 1.0's final DEF. The views are listed below
against the engine's.

=====================  ===================================================
View                   Release 1.6 against release 1.0
=====================  ===================================================
LEF                    macro ``precoder_engine_sram128``, the same size,
                       signal pins and supply pins
Liberty, SS and FF     cell ``precoder_engine_sram128``, the same 41 pins,
                       new timing
netlist, SPEF          module and design ``precoder_engine_sram128``, a new
                       layout with sixteen ``fakeram7_128x64``
GDS                    top cell ``precoder_engine_sram128``, a new layout
SDC                    the derivative's functional constraints
=====================  ===================================================

The macro names differ, so an SoC library can hold the engine, the faster
grade and the derivative together, and each takes the same slot with its
own views.

15.2 Memories
-------------

Each bank is a pair of ``fakeram7_128x64`` macros of 16.72 x 21.6 um,
stacked along the bank's pin edge where the engine's bank stood. The
memory set of the SoC must therefore hold ``fakeram7_128x64`` in place of
``fakeram_256x64``. The GDS holds the sixteen macros as empty layout cells
named ``fakeram7_128x64``, and the real memory's layout must replace them
with the same name, size and pins as the kit's LEF of the macro. The
macro's Liberty view is typical only, as the engine's bank is, so the
timing views carry its arcs with the 10% derate, and every figure that
touches a macro is an estimate.

15.3 Clocks and port budgets
----------------------------

The clocks, the uncertainty, the port budgets, the derates, the loads and
the reset and scan rules are those of sections 5.1 and 6 to 8. Each macro
is clocked through a clock gate of its own, which ``test_mode`` opens in
shift. The chains of the final netlist hold 1,503 flops each on chains 0 to 5,
1,500 on chain 6 and 108 on the ``ctrl_clk`` chain 7, as the level's
``reports/scan_chains.rpt`` lists them, so the longest chain takes 1,503
shift cycles at 100 MHz. The own scan check traced and shifted every chain.

The clock figures of ``make own-clock`` and the pin loads of the Liberty
views are listed below in ps and fF, against release 1.0's of sections 5.2
and 5.3.

===================================  ================  ================  ================
Figure                               SS                TT                FF
===================================  ================  ================  ================
``core_clk`` mean insertion          228.6             169.9             137.4
(release 1.0)                        (221.7)           (164.8)           (133.5)
``ctrl_clk`` mean insertion          235.6             172.6             135.8
(release 1.0)                        (227.4)           (168.3)           (133.4)
``core_clk`` pin load                2.48              not read          2.93
(release 1.0)                        (2.96)                              (3.42)
``ctrl_clk`` pin load                0.62              not read          0.69
(release 1.0)                        (0.65)                              (0.72)
===================================  ================  ================  ================

The figures are stated against release 1.0 but not held to it. The SoC
balances its tree against the clock-tree-path arcs of the derivative's own
Liberty views, so the drop-in check of a second revision is left out of its
own checks. The clock-pin slew is at most 53.1 ps at TT, within the
60 ps that the own clock check holds at every clock tree pin, the macro
clock pins and their gates' outputs included.

15.4 Power and drop
-------------------

Sign-off measured 58.29 mW at TT on the workload, against 75.3 mW for
the engine, with 2.0 mW added for each macro. Each macro's clock runs only
on its accesses, so the banks draw less than the engine's. The static drop
with the M9 pins as ideal supplies is listed below. Both cases stay within
the block's 0.5% share of section 4.3, so the SoC's budget to the M9 pins
stays 2.0% per rail.

=====================================================  ======================  ======================
Case                                                   VDD                     VSS
=====================================================  ======================  ======================
workload power at SS, 4 mW a macro (``make drop``)     0.30% (1.90 mV)         0.32% (2.04 mV)
sign-off, TT, workload power, macros at their Liberty  0.24% (1.67 mV)         0.21% (1.47 mV)
power plus 2.0 mW
=====================================================  ======================  ======================

15.5 Registers
--------------

The register map and every rule of the Precoder Engine Interface are those
of release 1.4. ``REVISION`` reads 0x0000_0104, as in release 1.5, since it
gives the release of the function. Software tells the derivative from
release 1.4 by the macro name, ``precoder_engine_sram128``, that the SoC's
build records. ``STALL_COUNT`` saturates after 59.3 us of stalled output,
as in release 1.4.

15.6 Taking release 1.6
-----------------------

An SoC takes the derivative as follows.

- The slot, pins, pin order, supply pins and keep-outs are those of
  ``precoder_engine`` (sections 3.1 to 3.5).
- Every view of each engine instance is that of
  ``precoder_engine_sram128``, all together, and the macro name in the
  SoC's netlist changes with them.
- The memory set holds ``fakeram7_128x64``, whose layout replaces the
  sixteen empty cells of the GDS (section 15.2).
- The SoC's clocks are those of section 5.1, and its tree is balanced
  against the derivative's Liberty views.
- The port budgets and the scan and reset rules are those of sections 6
  to 8.
- The power grid takes 58.29 mW an engine instance at the workload,
  and the SoC holds its drop to the M9 pins within 2.0% per rail.
- The tester takes the chain lengths of section 15.3.
- Software reads 0x02C as in section 13.3.

16 Release 1.7, the third revision with gated bank clocks
=========================================================

Release 1.7 is the third revision of the engine, ``precoder_engine_rev3``:
the function of release 1.4 laid out again with a clock gate in front of
each bank macro, in the engine's die and pins with spare cells, under the
released macro name ``precoder_engine`` (Precoder Engine Specification,
section 15). It replaces release 1.0, 1.2, 1.3 or 1.4 of the engine in the
same slot. ``make views LEVEL=precoder_engine_rev3`` writes its views under
``precoder_engine``, and ``make views-read`` compares them with the views
of release 1.0. Every figure below is from run 028, the record run, unless
it names another. The items of section 9 apply to release 1.7 as well.

16.1 What stays equal
---------------------

The items of section 12.1 are kept equal to release 1.0 and checked on the
revision as on release 1.3: the outline, the signal pins, their order and
the M9 supply pins (sign-off's ``frozen`` and ``make views-read``), the LEF
and Liberty pins (``make views-read``), and the clock figures of sections
5.2 and 5.3 (``make own-clock-dropin``). The port budgets, clocks, resets
and test of sections 5 to 8 stay those of the engine. The register map and
every rule of the Precoder Engine Interface are those of release 1.4, and
``REVISION`` reads 0x0000_0104. Software tells release 1.7 from release 1.4
by the SoC's build records, since both carry the same macro name and read
the same value.

The clock figures of the final layout against release 1.0's (sections 5.2
and 5.3) are listed below in ps and fF.

===================================  ================  ================  ================
Figure                               SS                TT                FF
===================================  ================  ================  ================
``core_clk`` mean insertion          223.5             169.2             138.9
(release 1.0)                        (221.7)           (164.8)           (133.5)
``ctrl_clk`` mean insertion          234.4             171.7             135.1
(release 1.0)                        (227.4)           (168.3)           (133.4)
``core_clk`` pin load                2.48              not held          2.94
(release 1.0)                        (2.96)                              (3.42)
``ctrl_clk`` pin load                0.632             not held          0.702
(release 1.0)                        (0.647)                             (0.724)
===================================  ================  ================  ================

Every mean insertion lies within 7.0 ps of release 1.0's and both pin loads
below it at SS and FF, so an SoC tree balanced against release 1.0 needs no
change, but the SoC must time the revision with its own Liberty views.
Every clock tree pin, the bank gates' outputs and the macro clock pins
included, is within 58.5 ps of slew at SS.

16.2 What changes
-----------------

Every cell inside the die is placed and routed anew, with the spare groups
and the eight bank clock gates among them, so the GDS, the netlist, the
SPEF, the Liberty arcs and the scan chains are new. Each bank macro is
clocked through its own gate, enabled by the macro's registered ``ce_in``,
so a macro sees a clock edge only in the cycles in which it is accessed.

The chains of the final netlist hold 1,497 flops each on chains 0 to 5,
1,496 on chain 6 and 104 on the ``ctrl_clk`` chain 7, as the level's
``reports/scan_chains.rpt`` lists them, so the longest chain takes 1,497
shift cycles at 100 MHz. The spare plan is the second revision's, with the
control units' regions derived for this layout: 67 groups of 1,139 cells.

Section 5.4 opens every clock gate while its domain is in reset. The eight
bank gates are the exception: they stay closed while the core domain is in
reset, because their enable is the macro's registered ``ce_in``, which the
reset clears, and the macro has no reset. ``test_mode`` opens them in scan
shift, so the macros see every shift edge, as the own shift check counts.
A macro's read data hold until its bank's next access, which no port shows.

16.3 Power and drop
-------------------

The views carry no power. Sign-off measured the power at the workload at TT,
with the specification's 4 mW on each macro, and the project's own idle run
measured the power with every bank gate closed (Precoder Engine
Specification, sections 15.3 and 15.4). Both are estimates that rest on the
SRAM's typical view.

=====================================================  ======================  ======================
Case, TT                                               Power                   Source
=====================================================  ======================  ======================
workload, with the specification's 4 mW on each macro  57.31 mW                sign-off, run 028
of which the macros                                    38.83 mW (32.00 added,  sign-off's instance
                                                       5.80 Liberty clock and  power by group
                                                       pin, 1.03 leakage)
of which the clock network and the logic               4.91 and 13.52 mW       the same
idle, every bank gate closed, no 4 mW added            6.85 mW (3.50 clock     ``make idle-power``,
                                                       network, 1.03 macro     run 028
                                                       leakage)
=====================================================  ======================  ======================

The static drop with the M9 pins as ideal supplies is 0.26% (1.66 mV) on
``VDD`` and 0.24% (1.53 mV) on ``VSS`` in the specification's case (SS, the
workload's activity, 4 mW on each macro, ``make drop``), and 0.22% and
0.20% in sign-off's, within the block's 0.5% share of section 4.3, so the
SoC's budget to the M9 pins stays 2.0% per rail. Against releases 1.0 to
1.4 at 75.3 mW, the SoC's four engine instances draw about 72 mW less at
the workload.

16.4 Taking release 1.7
-----------------------

An SoC takes the third revision as follows.

- The slot, pins, pin order, supply pins and keep-outs are those of
  ``precoder_engine`` (sections 3.1 to 3.5), and the memory set is the
  engine's eight ``fakeram_256x64``.
- Every view of each engine instance is that of release 1.7, all together;
  the macro name in the SoC's netlist stays ``precoder_engine``.
- The SoC's clocks are those of section 5.1. Its tree, balanced against
  release 1.0's views, sees the insertion and loads of section 16.1, and it
  must be timed again with the Liberty views of release 1.7.
- The port budgets and the scan and reset rules are those of sections 6 to
  8, with the bank gates' reset exception of section 16.2.
- The power grid takes the power of section 16.3 an engine instance at the
  workload, and the SoC holds its drop to the M9 pins within 2.0% per rail.
- The tester takes the chain lengths of section 16.2.
- Software reads 0x02C as in section 13.3.

17 Release 1.8
==============

Release 1.8 mends five faults of the function in every macro: the holds of
a table by its reports, a load that waits for its table, the order of a
report behind a load header, the schedule of a set below the power floor,
and ``STATUS`` busy (Precoder Engine Specification, section 16). The four
macros ``precoder_engine``, ``precoder_engine_compact``,
``precoder_engine_fast`` and ``precoder_engine_sram128`` are laid out again,
each in the slot, pins and views of its last release.

17.1 What changes at the ports
------------------------------

The changes that an SoC can see are listed in the following table (Precoder
Engine Interface, sections 4, 6 and 7.1).

==================================  ==========================================
Item                                Release 1.8
==================================  ==========================================
``s_axis_tbl_tready``               low in the cycle after every load header,
                                    and while a load waits for the reports that
                                    hold its table; an idle load of 513 beats
                                    still takes 514 cycles
order of a report and a load on     as the Precoder Engine Interface, section 6,
one table                           states
weights of a report below the       one weight in every cycle with ``tready``
power floor                         high
``STATUS`` bit 8                    set from the last beat of a report until
                                    its last weight has left
``REVISION``                        0x0000_0108
==================================  ==========================================

The beam-management block must hold its load beats while
``s_axis_tbl_tready`` is low, as AXI4-Stream requires, and loses no
throughput on an idle engine. Software that waits for the engine to go idle
can poll busy alone.

17.2 Taking release 1.8
-----------------------

An SoC takes release 1.8 in place of each macro's last release with every
view of that macro from release 1.8. The slot, pins, pin order, supply
pins, keep-outs, clocks, port budgets, scan and reset rules of each macro
are those of its last release (sections 10, 14, 15 and 16). The SoC's
timing is run again with the Liberty views of release 1.8, and its power
grid takes the power of release 1.8's record (Precoder Engine Releases,
section 9). The tester takes the chain lengths of the new layouts, which
the views' netlist gives.

18 Release 1.9
==============

Release 1.9 mends the order of a report and a load on one table in every
macro. A report whose request waited for a running load of its table could
be passed by the header of the next load of that table, taken while the
running load ended, and then read the next load's rows (Precoder Engine
Specification, section 17). The four macros of release 1.8 are laid out
again, each in the slot, pins and views of its last release.

18.1 What changes at the ports
------------------------------

The changes that an SoC can see are listed in the following table (Precoder
Engine Interface, sections 4 and 6).

==================================  ==========================================
Item                                Release 1.9
==================================  ==========================================
report waiting for a running load   answered when the load ends, with the
of its table                        load's rows or a ``TABLE`` drop, ahead of
                                    any load header taken after its request
load header taken behind it         waits until the report's last bank read,
                                    and takes no beat until then
``REVISION``                        0x0000_0109
==================================  ==========================================

Nothing else changes at the ports, and the order of a report and a load on
one table is as the Precoder Engine Interface, section 6, states.

18.2 Taking release 1.9
-----------------------

An SoC takes release 1.9 in place of each macro's last release with every
view of that macro from release 1.9. The slot, pins, pin order, supply
pins, keep-outs, clocks, port budgets, scan and reset rules of each macro
are those of release 1.8 (section 17.2). The SoC's timing is run again with
the Liberty views of release 1.9, and its power grid takes the power of
release 1.9's record (Precoder Engine Releases, section 10). The tester
takes the chain lengths of the new layouts, which the views' netlist gives.
