..  ===========================================================================
..  017-eco2-trials.rst  Trial round of ECO 2 on both revisions
..  ===========================================================================

=================================================
Run 017: trial round of ECO 2 on both revisions
=================================================

Run 017 is the trial round of ECO 2 on the final layouts of release 1.3,
``precoder_engine_rev2`` and ``precoder_engine_compact_rev2``, which lay
built in the build folder, byte for byte those of run 015. The stage
(``flow/eco2.tcl``, ``flow/eco2_route.tcl``, ``flow/eco2_load.tcl``,
``flow/eco2_final.tcl`` and ``scripts/def_hold.py``) ran as ``make final
LEVEL=L THREADS=4`` in the working tree of commit f03f911, and the partial
sign-off ``signoff run signoff/L.toml -j 4 --only
frozen,equiv,rtl,structure,slack`` ran with the patched synthesis of commit
1d34ccc. The stage takes about one minute a level, of which the routing of
the changed nets takes 10 s.

1 Gates before the trial
========================

The stage counts the gates that the change needs by kind, against the
spares of the register file's own groups and of every group within 40 um
of the four touched flops. The read decode of word 11 takes four gates,
since the revision's netlist already holds the zero test of read address
bits 7:4 and a term of bits 9:8 with bit 1. The write limit takes three,
from the two zero tests of write address bits 9:4 and the flops' own
outputs. Three XOR2 gates sit in front of the read flops.

======  ======  ===============  ================  ===============  ================
Kind    Needed  Engine register  Engine within     Derivative       Derivative
                file             40 um             register file    within 40 um
======  ======  ===============  ================  ===============  ================
XOR2    3       6                20                4                14
NOR2    4       6                20                4                14
NAND2   3       6                20                4                14
======  ======  ===============  ================  ===============  ================

The engine's register file holds three groups and the derivative's two, so
either level can carry the change in its register file alone. The
derivative then keeps one NAND2, one XOR2 and no NOR2 there.

2 Attempts
==========

The first run of the stage stopped when a used spare's input left its tie
net, because the spare stage keeps the tie nets from change (ODB-0372).
The stage now releases a tie net only while a pin leaves it. The first
session with the held wiring stopped on reading the DEF, because a special
wire must have an even width (ODB-0591) and some of the router's patches
are odd. ``scripts/def_hold.py`` now grows an odd patch by one unit of
1 nm, so that a held shape is never smaller than its wire. With these two
changes both levels routed at the first attempt.

3 Result
========

================================  ========================  ========================
Figure                            Engine                    Derivative
================================  ========================  ========================
spares used                       10 (g49, g50, g57)        10 (g36, g37)
kinds                             NAND2 3, NOR2 4, XOR2 3   NAND2 3, NOR2 4, XOR2 3
largest distance to a load        7.63 um (spare_g57_xor0)  11.75 um (spare_g36_nor0)
nets routed again                 26                        25
wire, vias                        132 um, 289               147 um, 264
router violations                 0                         0
layers changed                    M1, V1, M2, V2, M3, V3,   M1, V1, M2, V2, M3, V3,
                                  M4                        M4
================================  ========================  ========================

The nets routed again are the 10 new nets, the 13 functional nets whose
pins changed and the tie nets of the groups used (three in the engine, two
in the derivative). M1 changes by the enclosures of the new V1 vias and
the pins that they reach. Every layer from V4 up is unchanged.

The partial sign-off passed all five checks on both levels.

.. code-block:: text

    PASS  structure    7 of 7 items passed, 90 s
    PASS  frozen       15 of 15 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  slack        36 of 36 items passed, 653 s
    PASS  rtl          7 of 7 items passed, 753 s
    figures: period_ns=0.90422 setup_slack_ns=0.02951 hold_slack_ns=0.007046
    SIGNOFF PARTIAL precoder_engine_rev2_eco2 (not signed off): 5 passed

    PASS  structure    7 of 7 items passed, 82 s
    PASS  frozen       15 of 15 items passed, 235 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  slack        36 of 36 items passed, 596 s
    PASS  rtl          7 of 7 items passed, 726 s
    figures: period_ns=0.90422 setup_slack_ns=0.025818 hold_slack_ns=0.005888
    SIGNOFF PARTIAL precoder_engine_compact_rev2_eco2 (not signed off): 5 passed

The frozen table kept ports, pins, pin order, outline, base layers and the
layers M5 to M9 and V4 to V8 with no change, and no cell was added,
removed, moved or resized. Setup and hold are those of release 1.3 (run
015: +29.5 and +7.0 ps in the engine, +25.8 and +5.9 ps in the
derivative). The bound on nets routed again was set to 30 from this round.

4 Touched D pins
================

The stage reports setup at SS and hold at FF at every D pin that the
change touches, from each clock, on the revision with its routed
parasitics and after the change with the extracted wires, in ps.

==================  ========  ================  ================  ================  ================
D pin               From      Engine setup      Engine hold       Derivative setup  Derivative hold
                              1.3 / ECO 2       1.3 / ECO 2       1.3 / ECO 2       1.3 / ECO 2
==================  ========  ================  ================  ================  ================
s_axil_rdata[2]     core_clk  547.9 / 508.5     41.3 / 47.0       567.7 / 525.6     29.1 / 37.5
s_axil_rdata[2]     ctrl_clk  1229.3 / 1170.7   63.6 / 57.7       1250.6 / 1187.4   59.0 / 64.0
s_axil_rdata[8]     core_clk  268.3 / 229.8     32.1 / 48.5       360.1 / 318.7     18.6 / 36.9
s_axil_rdata[8]     ctrl_clk  1219.5 / 1159.9   93.7 / 57.3       1190.4 / 1127.8   81.5 / 63.6
s_axil_rresp[1]     ctrl_clk  1409.3 / 1336.0   62.4 / 61.5       1412.6 / 1325.6   57.2 / 67.5
s_axil_bresp[1]     ctrl_clk  1347.3 / 1346.8   43.6 / 43.6       1381.8 / 1381.4   47.3 / 47.3
==================  ========  ================  ================  ================  ================

No ``core_clk`` path ends at ``s_axil_rresp[1]`` or ``s_axil_bresp[1]``.
The XOR in front of a read flop adds 40 to 60 ps to its old paths, which
keep over 200 ps of setup, and the new terms from the free ``ctrl_clk``
tree into the gated read clock hold by 57 ps or more. These figures are
the flow's timer, not sign-off's.
