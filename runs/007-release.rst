..  ===========================================================================
..  007-release.rst  Release 1.0 sign-off and views
..  ===========================================================================

=====================================
Run 007: release 1.0
=====================================

Run 007 is the release run of commit dc1dbd3. In a fresh clone with an empty
build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` rebuilt
every stage to GDS and ran sign-off with its release bars and the own checks,
and ``make views`` and ``make views-read`` followed. Sign-off refuses
``--record`` beside ``--release`` (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so the release
run compared its figures with the record that run 006 wrote from commit
1aa7ef0, whose design files are those of the release.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS precoder_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    13 passed, 0 failed
    VIEWS PASS

Nothing was open: ``signoff/pending`` and ``tb/pending`` do not exist, and
the release bars passed. The not-applicable checks are ``frozen`` (no ECO
configuration), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
committed generated views), ``levels`` (one flat level) and ``faults`` (no
planted faults of the project's own).

1 Figures
=========

Every figure equals that of run 006 to the last digit recorded. The main
ones are listed below against run 006 and run 005.

===============================  ============  ============  ============
Figure                           Run 005       Run 006       Run 007
===============================  ============  ============  ============
setup slack, SS, ``func``        +43.9 ps      +43.4 ps      +43.4 ps
hold slack, FF                   +10.8 ps      +9.7 ps       +9.7 ps
shift setup slack, SS            +6.17 ns      +6.17 ns      +6.17 ns
synthesized cells                33,987        33,987        33,987
placed cells                     42,229        38,973        38,973
cell area                        7,269 um2     7,072 um2     7,072 um2
die                              26,771.5 um2  26,771.5 um2  26,771.5 um2
wire length                      277,792 um    277,152 um    277,152 um
power, TT, workload              74.9 mW       75.3 mW       75.3 mW
clock slew, TT                   41.0 ps       26.9 ps       26.9 ps
port skew                        16.9 ps       11.0 ps       11.0 ps
static drop, ``VDD``             0.32%         0.32%         0.32%
DRC violations                   0             0             0
report cycles                    9,728         9,728         9,728
===============================  ============  ============  ============

2 Views read back
=================

``make views`` wrote the GDS, the LEF, the Liberty views at SS and FF, the
netlist, the SPEF at SS and FF and the SDC of the release. ``make
views-read`` read each of them back once, and its report gave the lines
below.

.. code-block:: text

    VIEWS lef_size 163.620 x 163.620 um, origin 0.000 0.000, plan die 163.62 x 163.62 um
    VIEWS lef_pins 308 signal pins: west 177, north 68, east 43, south 20
    VIEWS lef_supplies VDD (POWER, 15 shapes), VSS (GROUND, 15 shapes)
    VIEWS lef_obstructions whole outline on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9
    VIEWS lib_SS 308 ports, 1092 arcs: 270 ports timed, clocks core_clk ctrl_clk
    VIEWS lib_FF 308 ports, 1092 arcs: 270 ports timed, clocks core_clk ctrl_clk
    VIEWS lib_corners clock to output: 188 of 188 arcs larger at SS than at FF
    VIEWS lib_corners setup plus early clock insertion: 356 of 356 arcs larger at SS than at FF
    VIEWS lib_corners hold: 352 of 352 arcs larger at SS than at FF
    VIEWS netlist the module's ports are the LEF's 308 signal pins, with their directions, and the supply pins VDD VSS are left out
    VIEWS spef_SS design precoder_engine, 42230 *D_NET
    VIEWS gds precoder_engine.gds: top cell precoder_engine, box 0.000 0.000 163.620 163.620 um, LEF 163.620 x 163.620 um at 0 0
    VIEWS gds 310 of 310 LEF pins have a label and a pin shape on their layer inside their LEF shape
    VIEWS PASS

Every signal pin lies on its interface's edge, on M4 to M7 and on the
flow's tracks, and the supplies are on M9 only. Of the 308 ports, 270 have
an arc or a check in both Liberty views, and two are the clocks. The other
36 are ``test_mode`` and ``scan_en``, held at 0 by the SDC, the two resets,
which the SDC bounds by a maximum delay that a Liberty view cannot carry,
and the 32 AXI4-Lite inputs that the register file ignores. The raw setup figure is larger at SS in only
172 of 356 arcs, because it is the input path less the block's clock
insertion, which grows more at SS. With the early insertion added back,
every arc is larger at SS. In the release's script the SDC line counted the
two resets under case analysis. That wording was corrected after the
release, and the corrected script gave ``VIEWS PASS`` on the same views.

3 Not checked
=============

Every figure that touches a bank rests on the SRAM's typical view with a
10% derate and is an estimate. The GDS holds the banks as empty layout
cells. The kit has no antenna rules and no LVS deck, so sign-off traced the
GDS's metal and vias to the cells' pins and extracted no device. The DRC
deck ran on 58 of the 289 windows in this run, and four draws of run 006's
identical GDS covered 132. The drop analysis feeds ideal supplies at the M9
pins. Scan capture is timed in neither mode, and no test patterns were
made.
