..  ===========================================================================
..  022-fast-record.rst  Record run of the faster speed grade
..  ===========================================================================

=============================================
Run 022: record run of the faster speed grade
=============================================

Run 022 is ``make signoff LEVEL=precoder_engine_fast THREADS=8
SIGNOFF_ARGS=--record`` in the main checkout at commit 5dba3f6, whose
layout inputs are those of commit ead700c (trial 4 of run 020). It built
the grade from synthesis to the GDS and the release 1.0 layout that the
frozen table reads, ran the whole sign-off with the record, and then the 19
own checks of the grade. The grade's final DEF and netlist are byte for byte
those of trial 4, built in a clone at 6 threads. After the run, commit
9d585e9 gave the drop check the grade's bank power of 4.45 mW, where the
own checks of the run had taken the engine's 4 mW, and ``make drop`` and
``make drop-case`` were run again on the same layout. ``make views-read``
with its three bad inputs, ``make eco2-bench-netlist`` on the final netlist
and two seeded DRC draws followed on the same layout.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 367 s
    PASS  frozen       4 of 4 items passed, 387 s
    PASS  power        4 of 4 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 1664 s
    PASS  ir           2 of 2 items passed, 1782 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS precoder_engine_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    19 passed, 0 failed
    DROP PASS
    VIEWS PASS

1 Figures against the engine
============================

The grade's figures are listed below against the engine's release 1.4
(runs 018 and 019, the layout of release 1.3). Sign-off's figures are at
813.802 ps for the grade and 904.225 ps for the engine.

=========================================  ==================  ==================
Figure                                     Engine, 1.4         Faster grade
=========================================  ==================  ==================
setup slack, SS, ``func``                  +29.5 ps            +41.4 ps
TNS, setup                                 0                   0
hold slack, FF, both modes                 +7.0 ps             +9.8 ps
shift setup slack, SS                      +6.17 ns            +6.17 ns
cells, synthesized (sign-off's count)      34,031              34,239
cells, placed                              40,506              39,983
SLVT share, first placement and final      not kept, 2.84%     3.28%, 5.22%
utilization, first placement (band)        48.7% (48.0% to     48.8% (48.0% to
                                           49.5%)              49.5%)
utilization, final                         49.9%               49.6%
hold buffers                               460                 657
``core_clk`` mean insertion, SS, TT, FF    220.9, 164.3,       211.1, 162.9,
                                           133.1 ps            136.6 ps
``ctrl_clk`` mean insertion, SS, TT, FF    232.4, 170.3,       237.5, 173.9,
                                           134.1 ps            136.9 ps
``core_clk`` spread of insertion, SS       not kept            74.0 ps
clock-pin slew, TT, worst                  26.6 ps             27.2 ps
port register skew, SS, ``core_clk``       not kept            12.4 ps (limit
                                                               40.7 ps)
power, TT, workload                        75.26 mW            83.04 mW
static drop, sign-off's case, worst rail   0.34%               0.36%
static drop, specification's case, VDD /   0.23% / 0.35%       0.32% / 0.38%
VSS
global route use, overflow                 not kept, none      17.6%, none
router violations, wiring faults           0, 0                0, 0
wire length                                not kept            287,160 um
=========================================  ==================  ==================

"Not kept" marks a figure that the engine's records do not give. The
engine's clock figures and clock-pin slew are those of run 015, which run
018 left unchanged.

2 Paths
=======

Sign-off's worst setup path runs through the basis expansion's
multiply-accumulate, 20 cells of full adders and majority gates after the
launch register:

.. code-block:: text

    u_basis_expansion.sine_sin[1]$_DFF_P_ -> u_basis_expansion.partial_sin_low[15]$_DFF_P_
    launch clock 223.5 ps, clock to output 103.6 ps, 20 cells and their wires 602.5 ps
    capture clock 182.3 ps, pessimism removed 27.6 ps, uncertainty 30.0 ps, setup 22.6 ps
    slack +41.4 ps

Both registers hang behind the basis expansion's pipeline gate on leaf
buffers of their own. The launch leaf, a BUFx8 with 19 loads, takes 46.7 ps
and the capture leaf, a BUFx12f with 47, 33.7 ps at its early derate, so
skew costs the path 13.6 ps after the pessimism removed. The flow's timing of the same layout
(run 020, trial 4) finds its worst path in the normalizer's square root at
+35.3 ps, and the paths of every budget are given there. Sign-off's worst
hold path is a shift path in the normalizer (``product_first`` to the scan
input of ``product[0]``) at +9.8 ps at FF.

3 Clocks, power and drop
========================

The own clock check passed in both modes at SS, TT and FF, with the clock
pins' spread, skew and balance within their limits. ``ctrl_clk`` arrives
26.4 ps after ``core_clk`` at SS, 11.0 ps at TT and 0.3 ps at FF, within the
30 ps allowed. The clock drop-in check is not one of the grade's own checks
(Precoder Engine Specification, section 13.4). Its figures on this layout,
which are those of run 020's trial 4, are -10.5 ps (``core_clk``) and +10.1
ps (``ctrl_clk``) of mean insertion against release 1.0 at SS, within 6 ps
at TT and FF, and pin loads of 2.48 fF (``core_clk``) and 0.66 fF
(``ctrl_clk``) at SS against 2.96 and 0.65 fF.

Power is 83.04 mW at TT on the workload, with ``core_clk`` at 0.814 ns in
the bench and 4.45 mW added for each bank. The specification's drop case
(``make drop``, SS, 4.45 mW a bank) reads 2.04 mV (0.32%) on ``VDD``, at the
``core_clk`` root beside its pin, and 2.41 mV (0.38%) on ``VSS``, at bank
2's clock buffer, within the block's 0.5% share. ``make drop-case`` failed
on ``VDD`` alone, as it must. With the engine's 4 mW a bank, the own checks
of the run had read 0.32% and 0.37%.

4 Views
=======

``make views-read LEVEL=precoder_engine_fast`` read the grade's views back
under the macro name ``precoder_engine_fast`` and compared them with
release 1.0's: the LEF's 163.620 um square, its 308 signal pins with their
layers and rectangles, the 15 M9 supply shapes of each net and the 41
Liberty pins at SS and FF were equal, and neither ``precoder_engine`` nor
``precoder_engine_compact`` is named in any view. ``make views-read-case``,
``make views-read-name-case`` and ``make views-read-released-case`` failed
as they must. ``make eco2-bench-netlist`` ran the 12 runs of the 1.4
testbench on the final netlist, including the reads of ``REVISION`` after
each reset, and all passed.

5 DRC windows
=============

The whole run's draw and two seeded draws (``make drc-draw DRC_SEED=2`` and
``3``, each ``--only drc`` in a folder of its own) each ran the deck's 258
rules on 58 of the die's 289 windows of 9.625 um, and none found a
violation. 81,103 markers of the whole run lie in 13 rules that the kit's
stock blocks break too, and sign-off did not judge them. ``make
drc-windows`` counts the windows that the three draws covered: 117 of 289.
The other 172 were drawn by none of them and are listed in
``022-fast-drc-windows.txt``, which that target generated. The seed 3 draw
ran on the GDS merged again after commit bbd178d from a final DEF byte for
byte that of this run.

6 Picture
=========

.. image:: 022-fast-units.png
   :width: 600

The final placement by unit, with the 77 spare groups in black
(``make unit-picture``). The units lie as in the engine's second revision.
The basis expansion and the normalizer, whose paths are the worst, lie
side by side south of the middle band, between the coefficient store and
the MAC lanes.

7 Not checked
=============

- No antenna check, since the kit has no antenna rules, and no LVS with
  devices, since it has no LVS deck.
- DRC on the windows that no draw covered (section 5).
- Every figure that touches a bank rests on the SRAM's typical view with a
  10% derate.
- The drop is static, with the M9 pins as ideal supplies.
- Scan capture is not timed, and no test patterns exist.
- The clock drop-in figures against release 1.0 are stated, not judged.
