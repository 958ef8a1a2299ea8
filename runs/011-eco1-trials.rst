..  ===========================================================================
..  011-eco1-trials.rst  Trial rounds of ECO 1 on both released layouts
..  ===========================================================================

=======================================================
Run 011: trial rounds of ECO 1 on both released layouts
=======================================================

Run 011 is the set of trial rounds that shaped the ECO stage
(``flow/eco1.tcl``) and set the ECO's own targets in the sign-off
configurations. Every round ran on the released final databases, rebuilt by
``make final`` from the unchanged scripts at commit 7ac3c20 and found
byte-identical to those of runs 008 (``precoder_engine``) and 010
(``precoder_engine_compact``) in ``final.def``, ``final.v`` and
``1_synth.v``. Each round of the stage took 25 to 30 seconds with 4 threads,
incremental detailed routing included.

1 What the stage adds
=====================

The stage copies released structures where the patched RTL repeats them, and
adds gates in front of the D pins where it widens a released function. The
parts are listed in the following table, with their cells in round 2 on
the derivative before the repair, 136 in all. The repair added three hold
buffers.

==================================  ======================================  ======
Part                                Made from                               Cells
==================================  ======================================  ======
stall register                      ``credit_return``'s D cone, with the    4
                                    stream ready inverted
``COUNT_CLEAR`` bit 5               bit 4's D cone on write data bit 5      3
counter 5 and its clock gate        counter 0's D and enable cones, on      86
                                    the stall register and clear bit 5
clear seen over six bits            one pin of its AND5 moved to an AND     1
                                    of bits 4 and 5
read data 15:0 at 0x028             an OR at each D pin, a NOR with the     36
                                    address decode
read and write response at 0x028    an AND and an OA21 at the D pins,       6
                                    with their decodes
==================================  ======================================  ======

The flops keep their values at QN inverted, as synthesis maps them with
the same polarity, so the decodes and the OR of the clear bits are written on
the QN nets. Every released flop is found by its register name and every net
by its pins, never by position.

2 Rounds
========

The rounds and what each showed are listed below. Slack is the flow's own,
on the extracted wires after the ECO's detailed routing, at SS for setup and
FF for hold.

=======================================  ===================  ===================  ===================
Figure                                   Round 1, derivative  Round 2, derivative  Round 2, engine
=======================================  ===================  ===================  ===================
cells added                              137                  139                  136
fillers removed under new cells          611                  615                  608
released nets with new pins              71                   60                   58
router violations after routing          0                    0                    0
new paths, worst setup                   +139.6 ps            +139.6 ps            +39.9 ps
new paths, worst hold at FF              +0.9 ps              +15.1 ps             +17.3 ps
whole layout, setup and hold at FF       +18.3, +10.04 ps     +18.3, +10.04 ps     +30.9, +10.29 ps
released layout, setup and hold at FF    +18.3, +10.11 ps     +18.3, +10.11 ps     +30.9, +10.29 ps
=======================================  ===================  ===================  ===================

In round 1 each new flop was joined after the nearest released flop of its
clock, so the sixteen bits of counter 5 entered chain 0 at sixteen places.
The worst new hold path, +0.9 ps at FF, ran from a coefficient-store flop on
the plain clock into ``counts[80]``, whose clock arrives 26 ps later behind
the new gate. The repair could not pad it, because the net that fed the new
flop's scan input was a released net and so held. Round 2 joins a new flop
after the nearest new flop of its clock within 10 um, so that the counter
enters its chain once, and leaves the net that feeds each group's first flop
open to the hold repair. Every new path then met the flow's 10 ps margin,
with three hold buffers.

3 Equivalence
=============

``make equivalence`` of the derivative's ECO netlist against the patched RTL
was left undecided twice, after 14 minutes each, with the proof hints of the
patched synthesis and then with those of the released synthesis. The ECO
netlist keeps the released synthesis' structure, which the patched RTL's
hints do not describe. The
same tool proved the released netlist against the released RTL in under a
minute. ``make eco-equivalence`` therefore proves the patched synthesis
equal to the patched RTL (30 s) and the ECO netlist equal to the patched
synthesis without hints (2 s), both with ``scan_en`` held low. Its bad input,
the ECO's first OR gate turned into an AND, fails the second proof on
``counts[89]``, as ``make eco-equivalence-case`` shows. Sign-off's own
``equiv`` check passed on the same netlist against the patched synthesis in
148 s.

4 Frozen table and targets
==========================

The first frozen table excepted the fillers and the new flops, as the review
row E3 asked. Sign-off's frozen check failed it, because the five exceptions
matched no change: its placement rule passes over fillers and counts a new
flop as added. The table keeps ports, pins, pin order, outline and placement
without exceptions, and says why in a comment. Sign-off's figures of round 2
set the ECO's targets, as listed in the following table.

=================  ==========  ==========  ======
Figure             Derivative  Engine      Bound
=================  ==========  ==========  ======
cells_added        139         136         150
nets_rerouted      213         209         240
cells_moved        0           0           0
cells_resized      0           0           0
cells_removed      0           0           0
=================  ==========  ==========  ======

Sign-off counts every new net among the rerouted ones, so about 140 of the
213 are the ECO's own nets and the rest are released nets with new pins and
neighbours that the router moved.

Not checked in these rounds: timing and DRC at sign-off, which the whole
runs 012 and 013 give.
