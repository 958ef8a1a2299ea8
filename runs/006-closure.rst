..  ===========================================================================
..  006-closure.rst  Hold by cause, grid figures and a whole sign-off
..  ===========================================================================

=========================================================
Run 006: hold repaired by cause, and a whole sign-off
=========================================================

Run 006 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit 1aa7ef0 with an empty build folder. It rebuilt every stage to GDS
and ran sign-off and the own checks in 38.5 minutes. Sign-off passed with the
die area goal of the frozen outline among its goals, and all 13 own checks
passed inside the run, the clock report and the new random-start reset check
included.

.. code-block:: text

    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS precoder_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    13 passed, 0 failed

The record check is not applicable in a run that writes the record
(``--record``). The figures went to ``runs/signoff.csv``.

1 Hold by cause
===============

Run 005 carried 3,766 hold buffers, 9% of its placed cells. The flow's hold
report by class (``make hold-classes`` on each saved stage, and the report of
each stage since this run) splits them as below. A buffer counts in the class
of the worst path through it: bank inputs against the SRAM's 50 ps hold, scan
shift from Q to SI, input ports, paths between the two clocks and paths
within ``core_clk``.

=================  =====  =====  =====  ======  =======  ======  =====
Buffers present    Bank   Shift  Input  Enable  Between  Within  Total
=================  =====  =====  =====  ======  =======  ======  =====
005, placement     685    2      94     0       0        0       781
005, clock tree    1,053  986    261    5       8        29      2,342
005, routed ECO    1,061  2,310  264    5       15       111     3,766
006, placement     13     0      0      0       0        0       13
006, clock tree    125    134    166    0       12       27      464
006, routed ECO    125    142    167    0       12       27      473
=================  =====  =====  =====  ======  =======  ======  =====

Each class was read at FF before its repair, and its cause fixed where it
arose. The worst hold slack of each class before the repair of each stage of
run 006 is listed below, in ps at FF, with the ends under the 10 ps margin.

===================  =================  ===================  ====================
Class                Before the tree    Before the tree's    Before the routed
                     (ideal clocks)     repair               repair (extracted)
===================  =================  ===================  ====================
bank inputs          -5.7, 555 ends     +6.9, 22 ends        +14.8, none
scan shift           +8.0, 4            -27.8, 129           -13.2, 12
input ports          +2.2, 160          -30.1, 169           +6.9, 12
between the clocks   +37.5, none        +6.4, 7              +15.4, none
within ``core_clk``  +27.5, none        +8.2, 13             +12.2, none
===================  =================  ===================  ====================

Bank inputs.
  Run 005 padded them at placement with ideal clocks, 685 buffers, and the
  tree then hung each bank on a register leaf that arrived later than the
  registers driving its inputs, which took 368 more. The read path from a
  bank to the capture registers has over 500 ps to spare at SS, so each bank
  is now clocked from a buffer of its own, fed three levels above its nearest
  register leaf. The banks' clock pins arrive at 112.8 ps at FF on average,
  against 133.5 ps for all sinks. Then 22 ends stay under the margin, and
  the tree stage's repair gives the class 112 buffers, most of them padding
  of ends that meet the margin narrowly.

Scan shift.
  The chains were stitched by location before the tree existed, so many
  shift paths ran between leaves, some 20 ps apart at FF. The clock tree
  stage now stitches each chain again over its 693 leaf groups, which leaves
  129 ends under the margin and 134 buffers. The worst hold path of both
  modes at sign-off is a shift path between two clock gates (section 2).

Input ports.
  The minimum input delay of 0 ps counts from the mean clock arrival, and
  an input's path holds little more than its port buffer, so a port register
  whose clock arrives after the mean misses the margin. The worst missed it
  by 40 ps before the tree's repair. No cheaper fix than one delay cell on
  most inputs was found, so this class keeps 167 buffers for 186 ports.

Routed repair.
  Extraction moved 24 ends under the margin (12 shift ends and 12 input
  ports). By default the router's hold repair also
  pads every end that meets the margin narrowly, and from the same routed
  database it then inserted 1,096 buffers, as run 005's did 1,424. It now
  repairs only the ends that miss, which took 9 buffers and touched 48
  nets.

The repairs run in ``func`` with ``scan_en`` released, so that the shift
paths are timed, at SS and FF, on the placement's wire estimate behind the
tree and on extracted wires after routing. The hold margin stays at 10 ps
and the uncertainties at 8 ps and 18 ps.

2 Timing at sign-off
====================

Setup at SS in ``func`` is +43.4 ps, against +43.9 ps in run 005. The three
worst setup paths are listed below. In each, the capture clock arrives about
40 ps before the launch clock, because the two registers hang behind
different clock gates.

================================  ==================================  =======
Start                             End                                 Slack
================================  ==================================  =======
``g_lane[2].u_mac_lane.prod_i``   ``u_adder_tree.comp_rows[7]``       +43.4
``[70]``
``u_basis_expansion.acc_i[9]``    ``u_basis_expansion.g_lane[3]``     +47.3
                                  ``.lane_i[14]``
``u_basis_expansion.acc_i[9]``    ``u_basis_expansion.g_lane[1]``     +48.4
                                  ``.lane_i[14]``
================================  ==================================  =======

.. code-block:: text

    prod_i[70] -> comp_rows[7]   launch clock 234.1   clock to QN 109.7   six FAx1 (ten arcs), an inverter 672.9
                                 capture clock 194.9 (+904.2)   uncertainty -30.0   CRPR +23.2   setup -32.3
    acc_i[9] -> lane_i[14]       launch clock 238.8   clock to QN 113.4   eleven OR and NOR gates, an AO21 655.2
                                 capture clock 198.9 (+904.2)   uncertainty -30.0   CRPR +9.8    setup -28.3

The worst path of ``scan_shift`` is ``core_rst_n`` into
``u_normalizer.state[1]``, driven as data with 3.0 ns outside the block, at
+6.17 ns.

Hold at FF is +9.7 ps in both modes, against +10.8 ps in run 005. The worst
paths are shift paths across a leaf boundary, between two clock gates.

.. code-block:: text

    func, scan_shift  g_lane[1].u_mac_lane.prod_q[21] -> g_lane[5].u_mac_lane.prod_i[23]/SI   +9.7
                      launch clock 117.4   clock to QN 40.2   capture clock 144.2   uncertainty +8.0
                      CRPR -9.6   hold +5.5
    func, scan_shift  u_gather_crossbar.capture_row[339] -> u_basis_expansion.product_cos[2]/SI   +10.0

3 Static drop
=============

The grid's comment gave a drop of 5.3% to 2.1% at SS, and sign-off 0.32%.
The two figures carry different power. Both feed each net at its 15 M9 pin
shapes and count all eight banks. The placement's analysis takes the timer's
default activity at SS, 114 mW of which about 88 mW is logic, with 4 mW a
bank. Sign-off takes the workload's activity at TT, 74.9 mW in run 005, and
counts each bank at its Liberty power of 3.11 mW plus the 4 mW of its
setting. Sign-off also gives M8 and M9 0.401 ohm a square, against the
flow's 0.34 and 0.36. Both figures were repeated with the router's drop
analysis on the routed layout of run 005, and then under one set of
assumptions, as listed below.

==========================================  ========  ==========  ==========
Case, run-005 layout                        Power     VDD         VSS
==========================================  ========  ==========  ==========
placement's analysis, placed layout         114 mW    2.01%       1.78%
placement's analysis, final layout          120 mW    1.78%       1.56%
sign-off's case: TT, 0.70 V, 7.11 mW banks  74.9 mW   0.33%       0.29%
workload at SS, 4 mW banks, flow's M8, M9   46.7 mW   0.287%      0.259%
the same with sign-off's M8, M9             46.7 mW   0.29%       0.26%
==========================================  ========  ==========  ==========

The last case is the specification's, and the grid is derived from it in the
Precoder Engine Specification, section 6. The block is held to half of a
1.0% share, 0.5% at SS. Halving the M6 straps would give 0.31%, but routing
has no overflow with them, and a trial placement with the halved straps lost
8 ps of setup at global route, so the grid is kept as built. Sign-off of run
006 gave 0.32% (2.25 mV) on ``VDD`` at bank 4 and 0.315% (2.21 mV) on
``VSS`` at bank 2's clock buffer. The router's analyses of this section ran on run
005's layout with scripts that are not in the repository.

4 DRC windows
=============

The deck drew 58 of the die's 289 windows, as sign-off samples. ``signoff run
--only drc --seed N`` then ran on the same GDS with its own output folder for
seeds 2, 3 and 4. Each draw's result and the union of the windows covered are
listed below.

==========================  =======  ==========  ==============  =========
Draw                        Windows  Violations  Stock markers   Result
==========================  =======  ==========  ==============  =========
run 006, default            58       0           80,116          PASS
``--seed 2``                58       0           80,371          PASS
``--seed 3``                58       0           79,620          PASS
``--seed 4``                58       0           81,386          PASS
union                       132                                  
==========================  =======  ==========  ==============  =========

Each draw also passed its two other items: no wire, via or pin of the
database is missing from the GDS, and no cell differs between the GDS and the
database. The stock markers lie in the 13 rules that the kit's stock blocks
break too, which sign-off does not judge. The windows drawn are marked with
``#`` below, north at the top, each 9.6 um square. The draws favour the
middle band, so 157 windows, mostly over the banks and at the die's edges,
were drawn by none.

.. code-block:: text

    ....#..#.#.#.....
    ...###..#...#....
    ....##.#.........
    ....#......##..#.
    ....#.#....#.#...
    .#.#..###########
    ###############.#
    ################.
    ##..########.###.
    .###.###########.
    #######.#.##.....
    ####.####.#.####.
    ##.###..###......
    .#......##.......
    .......###.......
    .....#..#........
    ...........#.....

The windows were identified by the span of the M3 and M4 shapes in each
window's GDS, on a grid of 17 by 17 over the die.

5 Figures
=========

The main figures of the two runs are listed below.

===============================  ============  ============
Figure                           Run 005       Run 006
===============================  ============  ============
setup slack, SS, ``func``        +43.9 ps      +43.4 ps
hold slack, FF                   +10.8 ps      +9.7 ps
placed cells                     42,229        38,973
hold buffers                     3,766         473
cell area                        7,269 um2     7,072 um2
utilization, final               49.9%         49.2%
wire length                      277,792 um    277,152 um
global route use, M2 to M7       16.8%         16.95%, no overflow
clock slew, TT                   41.0 ps       26.9 ps
port skew                        16.9 ps       11.0 ps
power, TT, workload              74.9 mW       75.3 mW
static drop, ``VDD``             0.32%         0.32%
DRC violations                   0             0
===============================  ============  ============

Every figure that touches a bank rests on its typical view and is an
estimate. The figures of section 3 other than sign-off's own were not
recomputed on run 006's layout. The antenna check had nothing to judge,
since the kit has no antenna rules.
