..  ===========================================================================
..  012-eco1-record.rst  Whole sign-off of both ECO 1 levels, with the record
..  ===========================================================================

=============================================================
Run 012: whole sign-off of both ECO 1 levels, with the record
=============================================================

Run 012 is ``make signoff LEVEL=L THREADS=8 SIGNOFF_ARGS=--record`` for
``L`` = ``precoder_engine_eco1`` and then ``precoder_engine_compact_eco1``,
one after the other, in the working tree of commit 8519bc9, whose layout
scripts, patches and settings it was built from. The own checks of an ECO
level took in the two-step proof of run 011, section 3, while the engine's
run was under way, by a Makefile change committed with this record. Each
run rebuilt the released final database of its level from the unchanged
scripts (no stage was redone, since their inputs were unchanged), ran the
ECO stage, the patched synthesis, the GDS merge and the timing views, then
the whole sign-off and the 15 own checks of an ECO level. Both levels gave SIGNOFF PASS, with every own check passed, and
wrote their figures to ``runs/signoff.csv``.

.. code-block:: text

    PASS  frozen       5 of 5 items passed, 375 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS precoder_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    15 passed, 0 failed

    PASS  frozen       5 of 5 items passed, 332 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS precoder_engine_compact_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    15 passed, 0 failed

The engine's run took 42 minutes and the derivative's 40.

1 Size of the ECO
=================

The ECO stage's own report (``reports/eco1_cells.rpt``) and sign-off's
frozen figures give the size of the change in the following table.

======================================  ===========  ===========  ======
Figure                                  Engine       Derivative   Bound
======================================  ===========  ===========  ======
cells added (sign-off)                  136          139          150
of which flops                          18           18
of which hold buffers                   1            3
fillers removed under new cells         608          615
fillers added in the gaps               44           45
released nets with new pins             58           60
nets routed again (sign-off)            209          213          240
released cells moved, resized, removed  0, 0, 0      0, 0, 0      0
======================================  ===========  ===========  ======

The new cells sit in the register file at the west edge, beside the stall
register's template (``credit_return``) and along the route between them,
as the pictures show. The stall register follows ``credit_return``, which
sits between the MAC lanes and the output stage in both levels.

.. image:: 012-engine-eco1-units.png
   :width: 320

.. image:: 012-compact-eco1-units.png
   :width: 320

2 Timing
========

Sign-off's slack and the ECO stage's figures on the new paths are listed in
the following table. The new paths' figures are the ECO stage's own, on its
extracted wires with propagated clocks, since sign-off reports only the
worst paths of each group. The flow's slack is the more pessimistic of the
two on the released paths: its worst setup reads +30.9 ps for the engine and
+18.3 ps for the derivative, against sign-off's +43.4 and +23.5 ps.

=============================================  ================  ================
Figure                                         Engine            Derivative
=============================================  ================  ================
setup, SS, ``func`` (release)                  +43.4 ps          +23.5 ps
setup, SS, ``func`` (ECO 1)                    +43.4 ps          +23.5 ps
hold, FF, both modes (release)                 +9.7 ps           +9.8 ps
hold, FF, both modes (ECO 1)                   +9.7 ps           +8.5 ps
scan shift setup, SS                           +6.17 ns          +6.18 ns
stall register to counter 5, setup at SS       +39.8 ps          +139.6 ps
                                               (to bit 94)       (to bit 95)
new paths, worst hold at FF                    +17.3 ps          +15.1 ps
=============================================  ================  ================

The three worst setup paths of each level are those of its release, with
the same slack. In the engine they lead from ``prod_i[70]`` of lane 2 to the
adder tree's compressor (+43.4 ps) and from ``acc_i[9]`` of the basis
expansion to its lanes 3 and 1 (+47.3 and +48.4 ps). In the derivative they
lead from ``operand_b[10]`` to ``partial_high[22]``, ``[21]`` and ``[23]``
of the normalizer's multiplier (+23.5, +35.2 and +35.3 ps).

The stall path of the engine passes through counter 5's increment, which is
a copy of counter 0's ripple of AND gates, and ends at bit 94. Its worst new
hold path is the scan shift into the stall register from ``prod_q[81]`` of
lane 6, its predecessor in chain 6. The derivative's worst new hold path is
the scan shift into ``counts[80]``, the counter's entry into chain 0, whose
clock arrives behind the new gate.

The derivative's hold fell from +9.8 to +8.5 ps on a released path that the
ECO did not touch, ``scan_in[6]`` to the first flop of chain 6. The input
budgets count from the mean clock arrival at the registers, and the 17 new
``core_clk`` sinks behind the new gate moved the register that the SDC takes
as the reference of that mean (``u_normalizer.work_comb[154]`` in release 1.1,
a coefficient-store flop 1.3 ps earlier after the ECO). The path still meets
hold with its 8 ps of uncertainty.

3 Hold buffers by class
=======================

The hold buffers and worst hold at FF of the ECO stage
(``reports/eco1_hold_classes.rpt``) are compared with those of the release's
ECO stage in the following table.

================  ===========  ===========  ===========  ===========
Class             Engine 1.0   Engine 1.2   Deriv. 1.1   Deriv. 1.2
================  ===========  ===========  ===========  ===========
bank inputs       125          125          198          198
scan shift        142          143          180          182
input ports       167          167          229          230
between clocks    12           12           16           16
within core_clk   27           27           64           64
worst, FF         +10.3 ps     +10.3 ps     +10.1 ps     +10.0 ps
================  ===========  ===========  ===========  ===========

No released hold buffer was added or changed. Every new buffer sits on a
path of the ECO: the scan entry of a new flop, or the stream ready on its
way to the stall register.

4 Own checks
============

Scan shift traced and shifted every chain at its new length, as listed in
the following table, with the inversion from ``scan_in`` to ``scan_out``.

======  ==========  ===============  ===============
Chain   Clock       Engine           Derivative
======  ==========  ===============  ===============
0       core_clk    1,493, inverted  1,493, inverted
1 to 4  core_clk    1,477, inverted  1,477, inverted
5       core_clk    1,477, inverted  1,478
6       core_clk    1,472            1,471, inverted
7       ctrl_clk    98               98
======  ==========  ===============  ===============

The other own checks passed as in release 1.0 and 1.1: no unknown control
output after reset on the patched RTL and the ECO netlist, the resets from
random start states with the assertions on, the netlist latency of 6 to 9
cycles, the clock insertion and skew at every corner and mode, and the SLVT
share and utilization. ``make eco-equivalence`` proved the patched synthesis
equal to the patched RTL and the ECO netlist equal to the patched synthesis,
and its bad input failed.

5 DRC
=====

The whole run's DRC draw passed with no violation in both levels. Further
draws with ``signoff run signoff/L.toml --only drc --seed N``, each with its
own output folder and 2 threads, ran on the same GDS. Each draw's windows,
violations and the markers in the rules that stock blocks break too (not
judged) are listed in the following table.

==============================  =======  ==========  ===========  ======
Draw                            Windows  Violations  Stock rules  Result
==============================  =======  ==========  ===========  ======
engine, whole run               58       0           80,158       PASS
engine, ``--seed 2``            58       0           80,403       PASS
engine, ``--seed 3``            58       0           79,826       PASS
derivative, whole run           45       0           56,316       PASS
derivative, ``--seed 2``        45       0           58,622       PASS
derivative, ``--seed 3``        44       0           57,866       PASS
==============================  =======  ==========  ===========  ======

The engine's three draws covered 114 of its 289 windows, among them every
window that holds a cell of the ECO (136 of 136 cells). The derivative's
draws covered 99 of its 225 windows and 138 of the 139 cells of the ECO.
The union was counted by a short script outside the repository, from the
position of each window's GDS file and the cell list of the ECO stage.

6 What was not checked
======================

The ECO changes none of the open items of releases 1.0 and 1.1: the banks'
typical-only view, their empty GDS cells, the kit's missing antenna rules
and LVS deck, DRC by sampled windows, and untimed scan capture. The stall
path's figure is the flow's, not sign-off's. The clock-pin slew at TT rose
from 26.9 to 38.0 ps in the engine, at the sixteen counter flops on the new
gate's output, and from 26.1 to 29.6 ps in the derivative, within
sign-off's 60 ps.
