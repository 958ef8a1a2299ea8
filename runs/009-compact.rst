..  ===========================================================================
..  009-compact.rst  Floorplan trials and sign-off of the compact derivative
..  ===========================================================================

=================================================================
Run 009: the compact derivative, from trials to a whole sign-off
=================================================================

Run 009 lays the engine out a second time as ``precoder_engine_compact``, in
a die of 141.21 um square (19,940 um2) against release 1.0's 163.62 um
(26,771.5 um2). Three floorplan trials were judged at placement and global
route. The third was routed, and ``make signoff
LEVEL=precoder_engine_compact THREADS=8 SIGNOFF_ARGS=--record`` then ran on it
in the working tree of commit da70c07, whose layout scripts and settings it
had been built from. Sign-off passed at the first attempt, and all 13 own
checks passed inside the run, which took 31.6 minutes.

.. code-block:: text

    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS precoder_engine_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    13 passed, 0 failed

The die-area goal of the derivative (at most 20,000 um2) is one of the two
goals. The record is not compared in a run that writes it.

1 Floorplan trials
==================

The outline and bank rows are derived in the Precoder Engine Specification,
section 9: a core of 139.05 um square, pin channels of 7.2 um and a pin gap
of 14 um. Every trial ran from the same synthesized netlist (33,987 cells)
with 4 threads up to global route. The trials and what each showed are
listed below. Setup is at SS on estimated wires, and the hold figure is the
worst at FF before any hold repair.

==============================  ===========  ===========  ===========
Figure                          Trial 1      Trial 2      Trial 3
==============================  ===========  ===========  ===========
change                          derived      trial 1,     density
                                floorplan,   placement    target 0.60
                                density      driven by
                                target 0.65  routability
first placement, utilization    64.5%        64.5%        64.5%
setup at placement              +22.5 ps     +22.5 ps     +24.3 ps
hold at placement, FF           -4.5 ps      -4.5 ps      -5.8 ps
setup after the tree            +18.3 ps     +18.3 ps     +19.4 ps
setup at global route           +18.3 ps     +18.3 ps     +15.8 ps
global route use, M1 to M7      22.9%        22.9%        23.4%
overflow after the last round   1 M2 edge    1 M2 edge    none
MAC lanes, mean and densest     0.63, 0.81   0.63, 0.81   0.58, 0.78
crossbar, mean and densest      0.49, 0.84   0.49, 0.84   0.48, 0.69
bank channels, density          0.53 to      0.53 to      0.49 to
                                0.62         0.62         0.54
==============================  ===========  ===========  ===========

Trial 1.
  Global routing ended with one M2 edge one track over its adjusted
  capacity, at 115.7 um by 69.5 um in the MAC lanes, with free tracks left.
  The densest 5 um bins of the MAC lanes held 0.81 of their rows and those
  of the crossbar 0.84, against a first placement of 0.51 on average.
  Routing was the first resource to run out.

Trial 2.
  Routability-driven placement changed nothing, because the placer's own
  routing estimate stayed under its target (the densest 1% at 0.90), so it
  inflated no cell.

Trial 3.
  A density target of 0.60 spreads the two dense units, and global routing
  has no overflow. The target leaves 0.09 over the 0.51 average. Setup at
  global route lost 2.5 ps against trial 1, and hold before repair is within
  1.3 ps of it.

Trial 3 was routed with 8 threads and gave the same placement. The other
resources held: the 88 M5 pins of the north and south edges fill 13.9 um of
the 14 um pin gap, the channels are about half full, and timing and hold
were met at every stage. No die below 20,000 um2 was tried. The pin gap is
nearly full, so a smaller die would first have to move pins over the banks.

The densities of the final placement (``make unit-picture``) are listed
below, by unit over the 5 um bins that it holds most of.

=========================  ========  =====  =====  =====
Unit                       Cells     Bins   Mean   Max
=========================  ========  =====  =====  =====
MAC lanes, adder tree      12,328    133    0.60   0.83
read scheduler, crossbar   4,850     83     0.50   0.74
basis expansion            5,680     70     0.53   0.70
coefficient store          3,200     92     0.58   0.82
normalizer                 3,968     42     0.55   0.69
bank pin registers         2,427     31     0.54   0.71
=========================  ========  =====  =====  =====

The six pin channels hold 0.54 to 0.57 of their rows, and the two pin gaps
0.34 (north) and 0.54 (south).

.. image:: 009-units.png
   :width: 400

.. image:: 009-final.png
   :width: 400

2 Hold by class
===============

The hold buffers present after each stage, by class, are listed below
against run 006 (release 1.0).

=================  =====  =====  =====  ======  =======  ======  =====
Buffers present    Bank   Shift  Input  Enable  Between  Within  Total
=================  =====  =====  =====  ======  =======  ======  =====
006, clock tree    125    134    166    0       12       27      464
006, routed ECO    125    142    167    0       12       27      473
009, clock tree    198    171    229    0       9        62      669
009, routed ECO    198    180    229    0       16       64      687
=================  =====  =====  =====  ======  =======  ======  =====

The worst hold slack of each class at FF before each repair of run 009 is
listed below, with the ends under the 10 ps margin, beside run 006's.

===================  ==================  ==================  =================
Class                Before the tree's   Before the routed   Run 006, before
                     repair              repair              the tree's repair
===================  ==================  ==================  =================
bank inputs          -2.7 ps, 115 ends   +24.3 ps, none      +6.9 ps, 22 ends
scan shift           -37.8 ps, 165       -16.8 ps, 8         -27.8 ps, 129
input ports          -39.1 ps, 169       +11.2 ps, none      -30.1 ps, 169
between the clocks   +4.9 ps, 7          +5.3 ps, 7          +6.4 ps, 7
within ``core_clk``  +1.1 ps, 45         +9.4 ps, 2          +8.2 ps, 13
===================  ==================  ==================  =================

The derivative carries 214 more hold buffers than release 1.0, 1.8% of its
placed cells against 1.2%. The narrower channels put the bank input
registers closer to the banks' pins, so 115 bank inputs, not 22, missed the
margin behind the tree. The inputs and the shift paths between leaves are
shorter too. The causes are those of run 006, and no class misses at
sign-off.

3 Timing at sign-off
====================

Setup at SS in ``func`` is +23.5 ps, against +43.4 ps in release 1.0. The
three worst paths are listed below. All three run through the normalizer's
multiplier, whose cells lie in the south pin gap and the band above it,
between registers behind the same clock gate (``u_mult_gate``).

===============================  ===================================  =======
Start                            End                                  Slack
===============================  ===================================  =======
``u_normalizer.operand_b[10]``   ``u_normalizer.partial_high[22]``    +23.5
``u_normalizer.operand_b[10]``   ``u_normalizer.partial_high[21]``    +35.2
``u_normalizer.operand_b[10]``   ``u_normalizer.partial_high[23]``    +35.3
===============================  ===================================  =======

.. code-block:: text

    operand_b[10] -> partial_high[22]   launch clock 236.7   clock to QN 61.7   logic 750.5
                                        capture clock 197.1 (+904.2)   uncertainty -30.0   CRPR +32.5   setup -31.5

The capture clock arrives 39.6 ps before the launch clock although both
registers hang behind one gate. The gate's shared path is taken early for
the capture and late for the launch, and clock pessimism removal returns
32.5 ps of it, so 7 ps is skew. The time goes to the 750 ps of the
multiplier's logic.

The worst path of ``scan_shift`` is ``core_rst_n``, driven as data with 3.0
ns outside the block, into the clock gate
``u_report_parser.g_header_gate[0]``, at +6.18 ns.

Hold at FF is +9.8 ps in both modes, against +9.7 ps in release 1.0. The
worst path is the input ``scan_in[6]`` into the first flop of chain 6, and
the next a path between two clock gates.

.. code-block:: text

    func, scan_shift  scan_in[6] -> g_lane[7].u_mac_lane.prod_i[40]/SI   +9.8
                      input delay 0 at the mean arrival 113.7   port and HB1 40.4
                      capture clock 134.4   uncertainty +8.0   hold +1.9
    func, scan_shift  u_basis_expansion.work_info[15] -> u_normalizer.norm_info[50]   +9.9
                      launch clock 108.1   clock to QN 36.4   capture clock 128.9
                      uncertainty +8.0   CRPR -8.0   hold +5.8

4 Clocks
========

``make own-clock`` on the final layout with its SPEF views gave the figures
below in ps. They are equal in both modes.

============================  ======  ======  ======
Figure                        SS      TT      FF
============================  ======  ======  ======
``core_clk``, minimum         150.9   111.6   89.0
``core_clk``, mean            211.1   153.5   122.2
``core_clk``, maximum         226.1   166.6   134.7
bank clock pins, mean         156.7   115.0   92.7
``ctrl_clk``, mean            224.2   165.7   131.4
mean difference               -13.0   -12.2   -9.3
============================  ======  ======  ======

Sign-off's port skew is 15.0 ps on ``core_clk`` at SS (limit 45.2) and its
largest clock-pin slew 26.1 ps at TT (limit 60).

5 Static drop
=============

``make drop LEVEL=precoder_engine_compact`` computed the specification's
case on the final layout with the workload's activity of this run (168,028
entries annotated, 14.05 mW of logic and 8 x 4 mW of banks at SS, 46.05 mW):

.. code-block:: text

    VDD drop    2.89 mV, 0.46% of 630 mV
    VDD worst   at 99.85 102.33 um, instance clkbuf_leaf_1_core_clk (BUFx12f_ASAP7_75t_L)
    VDD margin  0.26 mV to the block's share of 0.5% (3.15 mV)
    VSS drop    2.44 mV, 0.39% of 630 mV
    VSS worst   at 96.01 139.86 um, instance clkbuf_bank_2 (BUFx12f_ASAP7_75t_L)
    DROP PASS

Sign-off's case gave 0.43% (2.98 mV) on VDD and 0.38% (2.66 mV) on VSS. Its
``make drop-case`` (VDD with one of its 13 M7 straps) failed as it must at
15.02%.

6 DRC windows
=============

The deck drew 45 of the die's 225 windows, as sign-off samples. ``signoff
run signoff/precoder_engine_compact.toml --only drc --seed N`` then ran on
the same GDS with its own output folder for seeds 2, 3 and 4. Each draw's
result and the union of the windows covered are listed below.

==========================  =======  ==========  ==============  =========
Draw                        Windows  Violations  Stock markers   Result
==========================  =======  ==========  ==============  =========
run 009, default            45       0           56,253          PASS
``--seed 2``                45       0           58,547          PASS
``--seed 3``                45       0           57,831          PASS
``--seed 4``                44       0           60,424          PASS
union                       114                                  
==========================  =======  ==========  ==============  =========

The windows are counted by the cell of a 15 by 15 map that holds each
window's center, and two windows of seed 4 fell in one cell. Each draw also
passed its two other items: no wire, via or pin of the database is missing
from the GDS, and no cell differs between the GDS and the database. The
windows drawn are marked with ``#`` below, north at the top, each 9.4 um
square. The other 111 windows were drawn by none.

.. code-block:: text

    ....#..#.......
    ###.#.##..##.##
    .##.#.##.....##
    .##..........##
    ####.###..#####
    .#.#######.###.
    ##..########.##
    .###..########.
    .#####..####...
    ###.#.##..#.###
    ##...#..#.#...#
    .##.#........##
    ###....#....###
    ##..#...#....##
    #.........#....

7 Own checks
============

All 13 own checks passed. Scan shift traced the eight chains (1,477 flops in
each of chains 0 to 5, 1,471 in chain 6 and 97 on ``ctrl_clk``). The netlist
latency bench measured 4,320 weights at each of 6, 7, 8 and 9 cycles. The
SLVT share was 2.05% at the first placement, whose utilization was 64.49%,
inside the derivative's band of 64% to 66%. Every bad-input case failed as
it must.

8 Not checked
=============

The run leaves unchecked what release 1.0 left: the SRAM's typical-only
view, the empty bank cells in the GDS, antennas and LVS (the kit has no
rules or deck), scan capture, and the DRC windows that no draw covered. The
record was written in a working tree, not a clean checkout, so the release
run of the derivative repeats it from a clean checkout of its release
commit.
