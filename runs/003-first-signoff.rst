..  ===========================================================================
..  003-first-signoff.rst  First routed layout and whole sign-off
..  ===========================================================================

=====================================
Run 003: first routed sign-off
=====================================

The first pass behind the placement built the clock trees, routed globally
and in detail, ran the ECO stage, placed the fillers, merged the GDS and ran
the whole sign-off (eight threads, 26 minutes for the sign-off).

Clock trees. core_clk has 10,333 sinks with 221 to 238 ps of insertion and
17 ps of skew, and ctrl_clk only 97 sinks at 90 to 97 ps, so the two mean
arrivals stood 135 ps apart at SS. Delay buffers at the ctrl_clk root
brought them within 7.9 ps. The flow's constraint check also failed behind
the tree, because the timer listed the 32 AXI4-Lite input bits that drive
nothing as unconstrained endpoints once their delays had a reference pin.
The check now passes over inputs with no path.

Routing. Global routing started with 3,476 overflowing tracks and reached
none after six rounds, at 26 to 33% use per layer. Detailed routing ended
with no violation after six iterations. The ECO added 1,400 hold buffers and
rerouted 2,921 nets, with no violation.

The sign-off gave SIGNOFF FAIL, with 25 checks passed. Its failing lines
were these.

.. code-block:: text

    FAIL  structure  unread_input: 32 unread inputs not listed under [[allow]]:
                     s_axil_araddr[1:0], s_axil_awaddr[1:0], s_axil_wdata[31:8], s_axil_wstrb[3:0]
    FAIL  slack      hold/scan_shift/TT: -0.013274 ns, ctrl_rst_n to u_ctrl_reset.stage1_n/D
    FAIL  clocks     slew/func/TT: 81.501 ps (at most 60), g_bank[7].u_bank.ce_q/CLK; 28 of 10430 pins over
    FAIL  record     runs/signoff.csv has no row

The unread bits follow from the register map (4-byte steps, ``wstrb``
ignored, writable fields in bits 7:0) and were listed with that reason. The
functional SDC removes the hold check of both reset ports, so the flow never
padded them, while the tester drives them as data in shift. The flow now
takes that exception back for its own repair. One clock leaf, driven by a
BUFx8, carried banks 6 and 7 (25 fF of clock pin each) and 28 registers.
Every bank now has a leaf of its own behind a BUFx12f.

The next run with these fixes is listed below against this one.

====================  ==============  ==============
Figure                Run 003         Run 004 (same
                                      layout as 005)
====================  ==============  ==============
setup, func SS        +40.3 ps        +32.2 ps
hold, worst           -13.3 ps        +11.5 ps (FF)
clock skew            51.1 ps         27.0 ps
port skew             39.9 ps         15.6 ps
clock-pin slew, TT    81.5 ps         45.1 ps
failed checks         4               record only
====================  ==============  ==============
