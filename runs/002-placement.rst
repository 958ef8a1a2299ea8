..  ===========================================================================
..  002-placement.rst  Placement at the frozen outline
..  ===========================================================================

===================================
Run 002: placement at the outline
===================================

The outline was fixed from the first placement with scan flops: 6,897 um2 of
cells and 5,618 um2 of SRAM at 48% give 26,072 um2, a core of 161.46 um
square. A clean ``make`` then ran synthesis, layout through placement, the
picture and the floorplan check in 1 minute 42 seconds on four threads.

========================  ==================
Figure                    Value
========================  ==================
cells, synthesis          33,954
registers                 10,430
first placement           47.9%
after repair              49%
SLVT, LVT, RVT (placed)   5.5%, 12.2%, 82.3%
core_clk setup, hold      +28.67, +25.76 ps
ctrl_clk setup, hold      +235.87, +30.36 ps
scan chains               1,477 x 6, 1,471 and 97 flops
static drop estimate      1.98% VDD, 2.15% VSS
========================  ==================

The worst core_clk path runs from a lane's product register
(``g_lane[6].u_mac_lane.prod_i[53]``) through eight full adders into the
compress register of the adder tree, 804 ps of 874. The worst in the basis
expansion is the split product (``partial_sin_low`` to ``product_sin``) at
+38 ps. The worst ctrl_clk paths run from ``scan_en`` into the register file.

The drop estimate came from the timer's default activity at SS with 4 mW per
bank. The platform's strap pitches gave 5.26% on VDD, with the hot spot on the
M1 rails over the adder tree. M5 straps every 1.62 um and M6 every 2.16 um
(0.288 um wide) brought it to about 2%, at the cost of 15% of the M5 tracks
and 27% of the M6 tracks. Sign-off's own drop check, on the workload's power
at TT, has not been run.

The equivalence of the placed netlist with the RTL passed (exit 0), as did
the early sign-off of the placed layout in both modes (SIGNOFF PARTIAL) and
the floorplan check, which also failed as expected on its two bad inputs.
Clock trees, routing and the whole sign-off were not run.

.. image:: 002-place.png
   :width: 400
