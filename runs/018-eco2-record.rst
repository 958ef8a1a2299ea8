..  ===========================================================================
..  018-eco2-record.rst  Whole sign-off of both ECO 2 levels, with the record
..  ===========================================================================

================================================================
Run 018: whole sign-off of both ECO 2 levels, with the record
================================================================

Run 018 is ``make signoff LEVEL=L THREADS=8 SIGNOFF_ARGS=--record`` for
``L`` = ``precoder_engine_rev2_eco2`` and then
``precoder_engine_compact_rev2_eco2``, in the working tree of commit
99e0c12 for the engine and 88e62de for the derivative. The layouts are
those of the trial round, run 017, since no script that builds them changed
in between. The own checks read the Makefile and scripts of the time they
ran, so the derivative's ran with commits 941b582 and 09aca06 in place. The
second pins the route of the change to four threads, and one of the
derivative's own checks rebuilt its ECO 2 layout on it at eight threads,
with ``final.def`` and ``final.v`` byte-identical to the layout that
sign-off had judged (sha256 of ``final.def`` 434d0c36 in sign-off's list
of inputs). The engine's layout, rebuilt the same way by hand, is
byte-identical too. Each run was followed by ``make views``, ``make views-read``
and the three bad inputs of the read-back, ``make eco2-picture``, ``make
own-layers``, two seeded DRC draws (``signoff run signoff/L.toml -j 3
--only drc --seed N`` for N = 2 and 3, each with its own ``--out``) and
``make own-windows`` over the whole run's draw and the two seeded ones.
Both levels gave SIGNOFF PASS, and their figures were written to
``runs/signoff.csv``.

.. code-block:: text

    PASS  frozen       15 of 15 items passed, 384 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS precoder_engine_rev2_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    23 passed, 1 failed

    PASS  frozen       15 of 15 items passed, 314 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS precoder_engine_compact_rev2_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    24 passed, 0 failed

The engine's sign-off took 28 minutes and its own checks 24 more. Of the
24 own checks of an ECO 2 level, the engine's run failed one,
``eco-equivalence-case``. Its bad input (the first used NAND2 spare turned
into a NOR2) did fail the proof, with a difference at
``s_axil_rdata[2]``, but the case looked for the wording of ECO 1's
undecided verdict and not for ``NOT-EQUIVALENT``. Commit 941b582 makes the
case accept both, and ``make eco-equivalence-case`` then passed on the
engine. The derivative's run started after that commit.

The read-back gave VIEWS PASS for both levels under the released macro
names, with the LEF size, the 308 signal pins, the M9 supply pins and the
41 Liberty pins at SS and FF equal to the released views of releases 1.0
and 1.1, and its three bad inputs failed as they must.

1 Figures against release 1.3
=============================

===========================================  ==================  ==================
Figure                                       Engine, 1.3 / 1.4   Derivative,
                                                                 1.3 / 1.4
===========================================  ==================  ==================
setup slack at SS, ``func``                  +29.5 / +29.5 ps    +25.8 / +25.8 ps
hold slack at FF                             +7.0 / +7.0 ps      +5.9 / +5.9 ps
setup slack at SS, ``scan_shift``            +6.17 / +6.17 ns    +6.24 / +6.24 ns
cells added, removed, moved, resized         0, 0, 0, 0          0, 0, 0, 0
nets routed again                            26                  25
frozen items (ports, pins, pin order,        15 of 15, 0         15 of 15, 0
outline, base layers, M5 to M9, V4 to V8)    changes             changes
wire length                                  286,496 / 286,568   279,213 / 279,315
                                             um                  um
power, TT, workload                          75.26 / 75.26 mW    74.87 / 74.87 mW
static drop, sign-off's case, worst rail     0.34% / 0.34%       0.37% / 0.37%
static drop, specification's case, ``VDD``,  0.23%, 0.35% /      0.38%, 0.35% /
``VSS``                                      0.23%, 0.35%        0.38%, 0.35%
===========================================  ==================  ==================

The worst paths are those of release 1.3 (run 015). In the engine, setup
at SS ends at ``u_basis_expansion.partial_cos_low[15]`` from
``sine_cos[2]``, hold at FF runs from the input ``s_axis_rpt_tvalid`` to
``u_report_parser.pin_valid``, and the worst shift path runs from
``core_rst_n`` to ``u_output_stage.out_user[2]``. In the derivative, setup
ends at ``u_normalizer.root_trial[49]`` from ``root_trial[10]``, hold runs
from ``scan_in[1]`` to the SI pin of ``u_basis_expansion.acc_q[2]``, and the
shift path is the engine's. None of them passes a gate of the change.

2 Clocks
========

The drop-in clock check (``make own-clock-dropin``) compares each level
with the released figures of release 1.0 or 1.1, as for release 1.3. Its
figures are those of release 1.3 in both levels, since no clock net
changed.

================================  ==========================  ==========================
Figure, against the release       Engine                      Derivative
================================  ==========================  ==========================
``core_clk`` mean insertion, SS   220.88 ps (-0.77 ps)        208.39 ps (-2.73 ps)
``ctrl_clk`` mean insertion, SS   232.45 ps (+5.06 ps)        227.33 ps (+3.18 ps)
``core_clk`` at TT, FF            -0.46, -0.42 ps             -0.41, +0.83 ps
``ctrl_clk`` at TT, FF            +2.03, +0.80 ps             +1.06, +0.08 ps
``core_clk`` pin load, SS         2.500 fF (2.960 released)   8.934 fF (10.837 released)
``ctrl_clk`` pin load, SS         0.638 fF (0.647 released)   0.649 fF (0.748 released)
================================  ==========================  ==========================

3 Spares
========

The used spares are those of the committed lists, which the spare-cell
check compared with the layout. Each is listed with the largest distance
from its output pin to a load.

=================  ========  =====  =============  ==================  ========  =====  =============
Engine spare       Kind      Group  Distance (um)  Derivative spare    Kind      Group  Distance (um)
=================  ========  =====  =============  ==================  ========  =====  =============
spare_g49_nand0    NAND2     g49    1.41           spare_g36_nand0     NAND2     g36    0.63
spare_g49_nand1    NAND2     g49    0.98           spare_g36_nand1     NAND2     g36    0.21
spare_g49_nor0     NOR2      g49    0.64           spare_g36_nor0      NOR2      g36    11.75
spare_g49_xor0     XOR2      g49    1.90           spare_g36_nor1      NOR2      g36    0.96
spare_g49_xor1     XOR2      g49    1.14           spare_g36_xor0      XOR2      g36    6.63
spare_g50_nand0    NAND2     g50    0.63           spare_g36_xor1      XOR2      g36    5.93
spare_g50_nor0     NOR2      g50    4.40           spare_g37_nand0     NAND2     g37    0.63
spare_g50_nor1     NOR2      g50    0.47           spare_g37_nor0      NOR2      g37    6.22
spare_g57_nor0     NOR2      g57    0.93           spare_g37_nor1      NOR2      g37    0.47
spare_g57_xor0     XOR2      g57    7.63           spare_g37_xor0      XOR2      g37    10.00
=================  ========  =====  =============  ==================  ========  =====  =============

In the engine, g49 and g50 lie in the register file's region and g57 in
the report parser's, next to g49. In the derivative both groups lie in the
register file's region. The spares left in each control region after the
change (``reports/eco2_left.rpt``) are listed in the following table.

==================================  ======  ====  =====  ====  ====  ====  ====  =====  ====
Region                              Groups  Used  NAND2  NOR2  XOR2  INV   BUF   Flops  ICG
==================================  ======  ====  =====  ====  ====  ====  ====  =====  ====
engine, register file               3       8     3      3     4     6     6     6      3
engine, report parser               10      2     20     19    19    20    20    20     10
engine, table loader                17      0     34     34    34    34    34    34     17
engine, output stage                4       0     8      8     8     8     8     8      4
derivative, register file           2       10    1      0     1     4     4     4      2
derivative, report parser           8       0     16     16    16    16    16    16     8
derivative, table loader            9       0     18     18    18    18    18    18     9
derivative, output stage            4       0     8      8     8     8     8     8      4
==================================  ======  ====  =====  ====  ====  ====  ====  =====  ====

Each group also keeps its AOI22, OAI22 and both tie cells. The derivative's
register file is almost used up for two-input gates, and the next
metal-only change there must take them from the groups around it.

4 Nets and layers
=================

``make own-layers`` compares the wiring of each level's final DEF with its
revision's, net by net and layer by layer. The nets routed again and their
wire lengths on the centre lines are listed in the following table, in um,
with their vias.

=====================  ==============  ==============  ====================  ==============  ==============
Engine net             1.3 / 1.4 (um)  Vias            Derivative net        1.3 / 1.4 (um)  Vias
=====================  ==============  ==============  ====================  ==============  ==============
``_10160_``            2.81 / 8.01     10 / 15         ``_10160_``           1.91 / 5.82     9 / 13
``_10161_``            2.09 / 8.06     8 / 14          ``_10161_``           2.50 / 6.08     11 / 15
``_10168_``            3.98 / 10.35    10 / 13         ``_10168_``           4.43 / 11.57    10 / 15
``_10170_``            3.08 / 8.21     15 / 20         ``_10170_``           5.08 / 10.26    17 / 20
``_10171_``            4.00 / 11.20    10 / 18         ``_10171_``           2.34 / 9.72     9 / 16
``_11935_``            3.56 / 7.70     8 / 11          ``_11935_``           3.74 / 7.07     6 / 10
``_11939_``            1.78 / 6.03     8 / 13          ``_11939_``           1.08 / 5.65     6 / 11
``_34094_``            2.92 / 9.49     12 / 13         ``_34094_``           2.88 / 8.40     11 / 15
``_34097_``            1.31 / 8.48     9 / 13          ``_34097_``           1.13 / 7.65     7 / 13
``_34107_``            1.49 / 7.33     3 / 4           ``_34107_``           0.72 / 10.55    3 / 7
``_34111_``            2.29 / 0.00     4 / 0           ``_34111_``           1.67 / 0.00     4 / 0
``_34447_``            2.54 / 3.63     5 / 4           ``_34447_``           2.72 / 3.65     3 / 3
``_34480_``            6.43 / 7.49     5 / 6           ``_34480_``           1.30 / 4.72     3 / 8
10 new nets            0 / 19.83       0 / 38          10 new nets           0 / 44.79       0 / 54
tie nets of the        22.43 / 16.98   130 / 107       tie nets of the       13.46 / 11.10   83 / 64
groups used                                            groups used
all                    60.71 / 132.79  237 / 289       all                   44.96 / 147.03  182 / 264
=====================  ==============  ==============  ====================  ==============  ==============

The net ``_34111_`` is the revision's mapped term of the write response,
whose gate now drives no load. The nets that changed on each layer are
listed in the following table, with the wiring statements added and
removed.

=========  ======================  ======================
Layer      Engine, added /         Derivative, added /
           removed (nets)          removed (nets)
=========  ======================  ======================
M1         45 / 32 (26)            42 / 35 (24)
V1         45 / 32 (26)            42 / 35 (24)
M2         215 / 174 (26)          221 / 170 (25)
V2         82 / 61 (23)            86 / 53 (21)
M3         176 / 115 (23)          211 / 93 (21)
V3         23 / 5 (11)             46 / 4 (17)
M4         36 / 8 (11)             69 / 6 (17)
V4 to M9   0 / 0                   0 / 0
=========  ======================  ======================

M1 changes by the lower enclosures of the V1 vias on the cells' pins and
no wire is drawn on it, so the masks that change are M1, V1, M2, V2, M3, V3
and M4 in both levels. Every held layer passed, in this comparison and in
sign-off's frozen table.

5 DRC of the change
===================

The changed wires, vias and pin connections lie in three windows of the
engine's 17 x 17 grid (column 0, rows 8, 9 and 10, at the west edge beside
the register file) and in two of the derivative's 15 x 15 grid (column 0,
rows 4 and 5). Each draw checked 58 of the engine's 289 windows and 45 of
the derivative's 225 with no violation.

============  ===========================  ===========================
Draw          Engine windows of the        Derivative windows of the
              change                       change
============  ===========================  ===========================
whole run     row 9                        rows 4 and 5
seed 2        none                         row 4
seed 3        rows 8 and 10                row 5
covered       3 of 3                       2 of 2
============  ===========================  ===========================

Every window that holds a part of the change was drawn by at least one of
the three draws of its level, and no window of the change is left
uncovered. Over the three draws the engine's union covers 114 of 289
windows and the derivative's 102 of 225.

After the record, ``make eco2-bench-netlist NETLIST=build/L/final.v`` ran
the 12 runs of the patched testbench on each level's final netlist with the
kit's cell models, and all 12 passed on both (about one minute each).
Sign-off's gatesim check had run the 12 runs on the patched synthesis and
on the final netlist of each level, each from four start states (24 of 24
items passed on both).

6 Timing at the touched pins
============================

The ECO stage's report of the touched D pins, before and after the change
from each clock, is given in run 017 and did not change, since the layouts
are the same. The XOR gates cost at most 87 ps of setup on the old paths
into ``s_axil_rresp[1]`` of the derivative, and every touched pin keeps
over 200 ps of setup at SS and 36 ps of hold at FF.

7 Pictures
==========

``018-engine-eco2-units.png`` and ``018-compact-eco2-units.png`` show each
level's final placement by unit with the spares used by ECO 2 framed.
``018-engine-eco2-regs.png`` and ``018-compact-eco2-regs.png`` are close
views of the register file around those spares.

8 Not checked
=============

The DRC deck checks the sampled windows only. Every window of the change
was drawn, but 175 of the engine's windows and 123 of the derivative's were
drawn by none of the three draws. No used gate has an unused input, so the
tie-high rule for a used gate's input was exercised by the spare-cell
check's bad input alone. The SRAM's typical-only view, the empty bank GDS,
the absent antenna and LVS decks and the untimed scan capture stay as in
release 1.3.
