..  ===========================================================================
..  plan.rst  Specification of the precoder engine
..  ===========================================================================

==================================
Precoder Engine Specification
==================================

1 Design
========

The precoder engine rebuilds the 64-antenna precoder of every layer and
frequency unit from a Type II port-selection CSI report. One engine serves one
carrier of a 64-antenna massive-MIMO radio, and the SoC carries four. The
engine is one flat ASAP7 hard macro, ``precoder_engine``, with eight 256x64
SRAMs, closed at 1105.92 MHz at the slow corner (SS, 0.63 V, 100 C). It was
planned at about 50,000 standard cells, an estimate that trial synthesis
corrected. Run 005 measured 33,987 synthesized cells and 42,229 placed cells
after repair. A faster speed grade at 1228.8 MHz lays out the function of
release 1.4 again in the same die (section 13), a derivative on sixteen
128-word macros does so at the engine's clocks (section 14), and the third
revision does so with a clock gate in front of each bank macro (section
15).

For each frequency unit t, layer l and antenna a the engine computes

.. code-block:: text

    W[l,t,a] = sum over lanes k of  b_k[a] * c[l,k,t]

where b_k is the stored beam weight vector of the k-th selected port and
c[l,k,t] is its normalized combining coefficient. The coefficient path forms
c once per set, a set being one layer of one unit. The weight path then
streams the 64 antennas of the set at one weight per cycle. Ports, stream
formats and registers are given in the Precoder Engine Interface.

2 Targets
=========

The targets of the block are listed in the following table.

===================================  ==========================================
Target                               Value
===================================  ==========================================
core clock                           1105.92 MHz (904.225 ps)
control clock                        552.96 MHz (1808.45 ps)
corners                              SS 0.63 V 100 C for setup and hold, FF for
                                     hold, 5% OCV
uncertainty                          30 ps setup, 8 ps hold
scan shift                           100 MHz on both clocks
throughput                           one weight per cycle, 9,728 cycles for a
                                     report of four layers and 38 units
latency, bank read to output         at most 9 cycles for every weight
register
utilization                          48% at the first placement
aspect                               1.0 to 1.25
signal layers                        M1 to M7, M8 and M9 for power only
SLVT share                           at most 28% of cells
static IR drop                       at most 3% per rail, 4 mW per SRAM
===================================  ==========================================

3 Arithmetic
============

3.1 Formats
-----------

Every value is two's complement fixed point unless it is marked unsigned.
Every narrowing rounds half to even (RHE), and only the output saturates.
RHE(x / 2^s) is the integer nearest to x / 2^s, and the even one of the two
at a tie. The formats are listed in the following table.

================================  ========  ===========  ======================
Value                             Width     Scale (1.0)  Range
================================  ========  ===========  ======================
beam weight b, I and Q            8         128          -128 to 127
amplitude A                       12, uns.  2048         0 to 2048
sine table S                      11, uns.  2047         0 to 2047
combined coefficient y, I and Q   16        4096         -16376 to 16376
set power P                       32, uns.  2^24         0 to 2^32 - 1
normalized coefficient c          12        1024         -2047 to 2047
lane product                      21        2^17
lane sum                          24        2^17
weight out, I and Q               16        8192         -32768 to 32767
================================  ========  ===========  ======================

3.2 Coefficient amplitude and phase
-----------------------------------

A coefficient of layer l, selected port k and basis m with its non-zero bit
set has the exponent

.. code-block:: text

    e = (15 - kr) + 2 * (7 - kd)        0 <= e <= 28

where kr is the reference amplitude code of the port's polarization in layer
l and kd is the differential amplitude code. Its amplitude is A = AMP[e], with
AMP[e] = RHE(2048 * 2^(-e/4)), so that the reference amplitude is
2^(-(15-kr)/4) and the differential amplitude is 2^(-(7-kd)/2), as the NR
tables give them. A coefficient whose non-zero bit is clear has A = 0.

3.3 Frequency-basis expansion
-----------------------------

For unit t and a basis of index n, the DFT phase is

.. code-block:: text

    j     = (t * n) mod N3
    alpha = round(1024 * j / N3)        (no ties occur for N3 <= 38)

and the coefficient's total angle is theta = (alpha + 64 * phi) mod 1024, in
units of 2 pi / 1024, where phi is its phase code. The quarter-wave table
S[i] = RHE(2047 * sin(pi * i / 512)) holds 257 entries, i = 0 to 256. With
quadrant q = theta div 256 and offset o = theta mod 256,

.. code-block:: text

    sin(theta) = S[o], S[256 - o], -S[o], -S[256 - o]      for q = 0, 1, 2, 3
    cos(theta) = sin((theta + 256) mod 1024)

The combined coefficient of port k is summed exactly over the layer's bases
and narrowed once:

.. code-block:: text

    yI[k] = RHE( sum over m of A[k,m] * cos(theta[k,m]) / 2^10 )
    yQ[k] = RHE( sum over m of A[k,m] * sin(theta[k,m]) / 2^10 )

3.4 Normalization
-----------------

The power of a set is P = sum over k of yI[k]^2 + yQ[k]^2, exact in 32 bits.
A set with P below the power floor of 256 gives zero coefficients, so its 64
weights are zero, and sets the ``FLOOR`` event. The floor lies far below the
weakest single coefficient (amplitude 2^-7, P of about 1,000) and above the
few LSBs that rounding leaves when coefficients cancel (one port, N3 = 2,
bases 0 and 1 at equal amplitude and phase, unit 1).

Otherwise the power is normalized by an even shift, and its reciprocal
square root is taken exactly:

.. code-block:: text

    s2    = the largest even shift with P * 2^s2 < 2^32,  s2 = 2 * h
    Pn    = P * 2^s2                              2^30 <= Pn < 2^32
    r     = floor( sqrt( floor(2^62 / Pn) ) )
    R     = (r + 1) div 2                         2^14 <= R <= 2^15
    cI[k] = RHE( yI[k] * R / 2^(20 - h) )
    cQ[k] = RHE( yQ[k] * R / 2^(20 - h) )

R is 2^30 / sqrt(Pn) rounded to nearest, and no tie can occur in its range.
A one-port set with full power gives c = 1024, which is 1.0, so c keeps 10
fraction bits. Because the magnitude of y[k] never exceeds sqrt(P), the
magnitude of c stays at or below 1025 and c needs no saturation.

3.5 Weights
-----------

For antenna a, with b_k[a] the weight of the k-th selected port:

.. code-block:: text

    pI[k] = bI * cI - bQ * cQ            pQ[k] = bI * cQ + bQ * cI
    sI    = sum over k of pI[k]          sQ    = sum over k of pQ[k]
    wI    = SAT16( RHE(sI / 2^4) )       wQ    = SAT16( RHE(sQ / 2^4) )

Lanes whose port is not selected have c = 0. SAT16 clamps to -32768 to 32767.

4 Data flow
===========

4.1 Coefficient path
--------------------

The report parser checks each report beat and writes it into the free
buffer of the coefficient store. The store holds two reports, one being
expanded and one waiting, so the first set of the next report is ready when
the last set of the current one ends. Sets are formed in order of unit, then
layer.

The coefficient path has three stages of one set each, and each stage has 64
cycles per set. The basis expansion performs up to 32 multiply-accumulates
per set (eight ports, four bases) on one time-shared multiplier of the
amplitude by the unit phasor. The normalizer sums the power, takes the
reciprocal square root bit by bit (17 steps of shifts and adds) and scales
the 16 coefficient components on one time-shared multiplier. A set below the
power floor takes the same steps with a reciprocal of zero, so it spends as
long in the normalizer as any other set, and a report that starts with such
a set still gives one weight in every cycle. The coefficient register at the
MAC array is double-buffered and switches at the set boundary.

4.2 Banks
---------

Eight single-port ``fakeram_256x64`` banks hold the four tables. Port p of a
table lies in bank (p mod 4) + 4 (p div 16) and slot (p div 4) mod 4. The bank
address is {table, slot, row}, and row r holds antennas 4r to 4r+3. Every
codebook-legal selection therefore reads one port per bank, and all banks
read the same row in one cycle of every four. A load beat is written in any
cycle without a read, so loads use the free slots while a report runs.

A report holds its table from the grant of its request until its last bank
read. The table loader counts the holders of each table, and a load takes
its table only when the count is zero. At most eight reports hold one table
at once: one in the parser with the store's write buffer, one in the store's
read buffer, and two in each of the basis expansion, the normalizer and the
read scheduler, a set in work and one at its output. The count therefore
has four bits, and an assertion fails a grant beyond eight. The load port's
ready is registered, so it falls for the cycle after every load header, and
stays low while a header is held or its load waits for the holders of its
table. A header in the input register or the skid buffer makes grants and
rejects on its table wait, as a waiting load does, but only for a request
made after the header was taken, so a report and a load on one table are
ordered by the report's request and the load's header. A request that was
pending when the header was taken is answered as soon as a running load of
its table ends, and ready stays low in the cycle in which that grant meets
the header's move to the wait. The SRAM's Liberty view is typical only, so timing derates it by 10% and every
figure that rests on it is an estimate.

4.3 Weight path
---------------

The weight path is timed from the rising edge that clocks a bank read (edge
0). The stages are listed in the following table.

=======  ===========  ========================================================
Edge     Stage        Content
=======  ===========  ========================================================
0        bank read    address and ``ce_in`` at the eight banks
1        capture      512 bits from the banks, registered at the center
2        crossbar     8:1 row select per lane, held for four cycles
3        products     antenna select, Booth recoding, 8x12 complex partial
                      products, carry-save
4        compress     lane products compressed and summed across lanes,
                      carry-save
5        tree         tree completed and carry-propagate add
6 to 9   output       rounding, saturation and output register, for antennas
                      0 to 3 of the row
=======  ===========  ========================================================

Antenna w of a row (w = 0 to 3) passes the products stage at edge 3 + w and
reaches the output register at edge 6 + w, so the fourth weight of a row
arrives at edge 9, within the latency limit of 9 cycles.

With ``m_axis_wgt_tready`` low the output register holds, and weights in
flight land in a 16-entry skid FIFO. The read scheduler issues a read only
while the skid FIFO is empty and at least four output credits are free. At
most 12 weights can be in flight when a read is issued, so the FIFO never
overflows. The latency limit applies to every weight read while
``m_axis_wgt_tready`` is high and the FIFO is empty.

4.4 Lanes
---------

``MAC_LANES`` is 8. A build with 4 lanes reads each row twice, each read
serving two antennas in two passes (selected ports 0 to 3, then 4 to 7), and
adds the first pass in carry-save into the compress stage of the second. It
meets the latency limit but halves the rate, so a report of four layers and
38 units takes 19,456 cycles and misses the throughput target. Eight lanes is
the shipped value.

5 Clocks and resets
===================

``ctrl_clk`` clocks the AXI4-Lite slave and the registers of the control
domain, and ``core_clk`` clocks every other unit, the event flags and
counters of the register file included (Precoder Engine Interface, section
7.1). Both come from one SoC source, their rising edges are aligned at the
ports, and every path between them is timed as a single-cycle ``core_clk``
path. Both trees are balanced to one insertion delay. The reset sequence,
its minimum length and the effect of each reset alone are given in the
Precoder Engine Interface, section 8.

Registers are clock-gated by group: the report buffers, the coefficient
stages, the weight pipeline when idle, and each register group of the
register file. Every gate is open while its domain is in reset, except
the bank clock gates of the third revision, which stay closed (section
15.1). In ``scan_shift``, ``test_mode`` opens every gate and bypasses both
reset synchronizers. Every flip-flop is a scan flop, in eight chains, each within
one clock domain.

The SRAM needs 50 ps of hold on each of its 138 inputs at every corner,
while its read path to the capture registers has over 500 ps to spare at SS
(run 005). Each bank is therefore clocked from a buffer of its own, fed three
buffer levels above the register leaf nearest to it, so that the bank's clock
leads the registers that drive its inputs and the tree gives most of the
hold. The chains are stitched by location after global placement, so that
placement can be checked, and stitched again leaf by leaf once the tree is
built, so that nearly every shift path starts and ends under one leaf buffer.
Hold is repaired once the tree is built, and on the routed wires only where
an end misses the 10 ps margin.

6 Floorplan
===========

The floorplan follows the data flow from the west and north to the east.

====================  ==========================================================
Region                Content
====================  ==========================================================
north row             banks 0 to 3, in two facing pairs (MY and R0) with a pin
                      channel between each pair
south row             banks 4 to 7, the same, flipped (MX and R180) so that
                      ``rd_out`` faces the middle band
middle band, west     register file, report input stage, parser, store, basis
                      expansion, normalizer
middle band, center   capture registers, crossbar, MAC lanes, adder tree, read
                      scheduler
middle band, east     output stage, with the output register near the east pins
north center          table-load ingress and the write bus into the channels
====================  ==========================================================

The outline is set by area: (cell area + 5,618 um2 of SRAM) / 0.48, near square
with an aspect from 1.0 to 1.25, from the cell area at the first placement with
scan flops. Pins are placed by interface at the edges listed in the
following table, on M4 and M6 at the west and east and on M5 at the north and
south. Their measured positions are given in the Precoder Engine Integration
Notes, section 3.2.

=====  ==========================================================  =====
Edge   Interfaces                                                  Pins
=====  ==========================================================  =====
west   reports in, AXI4-Lite, ``irq``, ``ctrl_clk`` and             177
       ``ctrl_rst_n``
north  table loads in                                              68
east   weights out                                                 43
south  ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,    20
       ``scan_in`` and ``scan_out``
=====  ==========================================================  =====

The grid has M1 and M2 rails, M5 and M6 straps over the logic and the banks,
M7 straps, and an M8 and M9 mesh with the supply pins on M9. The M7 straps
are needed because M6 and M8 are both horizontal, and their tracks are
counted out of the M7 signal budget.

The grid is sized by the static drop. The drops of the block and of the SoC's
grid and bumps add, so the 3% of each rail is shared. The block takes 1.0%
(6.3 mV at SS) and leaves 2.0% to the SoC. Its drop is computed with the
workload's power, 4 mW in each of the eight banks and the supply fed at the
M9 pins, and is held to half of its share, 0.5% (3.15 mV), because the
figure leaves out glitch power and activity above the workload's and the
banks' power is an estimate. The block's power on the routed layout of run
005 is listed in the following table.

======  ======  ==========  ========  ========  ========
Corner  Supply  Logic (mW)  Banks     Total     Current
======  ======  ==========  ========  ========  ========
SS      0.63 V  14.7        32.0 mW   46.7 mW   74.1 mA
TT      0.70 V  17.8        32.0 mW   49.8 mW   71.2 mA
FF      0.77 V  23.4        32.0 mW   55.4 mW   71.9 mA
======  ======  ==========  ========  ========  ========

SS has the highest current and the lowest supply, so the drop is judged
there. Its largest part (0.8 of 1.8 mV on VDD) lies on the M1 and M2 rails
between the M5 straps. The worst drop of the run-005 layout with its grid
rebuilt at other pitches is given in the following table (M7 every 10.8 um
unless noted).

====================================  ==========  ==========
M5 and M6 pitch                       VDD         VSS
====================================  ==========  ==========
1.62 and 2.16 um (as built)           0.29%       0.26%
1.62 and 4.32 um                      0.31%       0.30%
1.62 and 6.48 um                      0.41%       0.45%
2.16 and 4.32 um                      0.32%       0.40%
2.70 and 4.32 um                      0.51%       0.48%
1.62 and 4.32 um, M7 at 21.6 um       0.52%       0.52%
5.40 and 5.40 um (platform)           0.74%       0.78%
====================================  ==========  ==========

The M5 straps (0.12 um every 1.62 um) and the M7 straps (every 10.8 um)
cannot be thinned within the 0.5%. The M6 straps (0.288 um every 2.16 um)
could be halved at 0.31%, which would free about a fifth of the M6 tracks.
The grid is kept as built, because routing has no overflow with it and a
trial placement with the halved M6 straps lost 8 ps of setup at global route.
Sign-off's own drop check counts each bank at its Liberty power plus the
4 mW, 7.1 mW in all, at TT, and gave 0.32% on VDD and 0.29% on VSS in run 005.

7 Budgets
=========

The main budgets at the slow corner are listed below. The SRAM figures rest on
its typical view and are estimates.

======================================  ==========  ===========================
Path                                    Budget      Derivation
======================================  ==========  ===========================
bank read to center capture             874 ps      904 - 30 uncertainty; SRAM
                                                    218 ps + 10% and the wire
                                                    to the center
report input to first register          467 ps      904 - 407 - 30
table-load input to first register      512 ps      904 - 362 - 30
output register to weight port          558 ps      904 - 316 - 30
control ports                           874 ps      1808 - 904 - 30
======================================  ==========  ===========================

The core area is (cell area + 5,618 um2) / 0.48, which was planned near 24,200
um2, or 156 um square, for 6,000 um2 of cells. Section 8 gives the figure from
the first placement.

8 RTL freeze
============

The RTL is frozen at commit 0278fa5. From then on an RTL change needs a
reason from a report, a review or a failing test, and the outline below is
fixed.

The first placement with scan flops held 6,897 um2 of standard cells. With
the 5,618 um2 of the eight banks at 48% utilization, the core needs

.. code-block:: text

    (6,897 + 5,618) / 0.48 = 26,072 um2,  sqrt(26,072) = 161.47 um

and is taken as a square of 2,990 sites by 598 rows. The outline is listed
in the following table.

=============  ================  ===============
Outline        Width x height    Area
=============  ================  ===============
core           161.46 x 161.46   26,069 um2
die            163.62 x 163.62   26,771 um2
=============  ================  ===============

The die adds a margin of 1.08 um on each side between the core rows and
the pins. The aspect is 1.0.

9 Compact derivative
====================

The SoC carries four engines and its die is priced by area, so the engine is
also laid out in a smaller outline as a derivative level of its own,
``precoder_engine_compact``. The RTL, the ports and their edges, the clocks,
the modes, the constraints and every limit but the die area are those of
``precoder_engine``. The outline, the bank rows, the placement density and
the layout stages' settings differ, and the level's settings file holds
them. Both levels are built from one repository, each in its own build folder
(``make LEVEL=precoder_engine_compact``).

9.1 Outline
-----------

The outline is sized from the first placement of release 1.0, which held
6,869 um2 of cells with scan flops beside the 5,618 um2 of the eight banks.
The die may take at most 20,000 um2. With the 1.08 um margin on each side, a
square die of 141.21 um leaves a core of 139.05 um, 2,575 sites by 515 rows:

.. code-block:: text

    die   141.21 x 141.21 = 19,940 um2
    core  139.05 x 139.05 = 19,335 um2
    utilization  (6,869 + 5,618) / 19,335 = 64.6%

The derivative's own utilization band at the first placement is 64% to 66%,
in place of release 1.0's 48%. The outline is listed in the following table.

=============  ================  ===============
Outline        Width x height    Area
=============  ================  ===============
compact core   139.05 x 139.05   19,335 um2
compact die    141.21 x 141.21   19,940 um2
=============  ================  ===============

9.2 Bank rows
-------------

The banks keep the rows, pairs and orientations of section 6. A row's width
follows from what it must hold, as listed in the following table.

=====================  ==========  ==============================================
Part                   Width (um)  Content
=====================  ==========  ==============================================
four banks             66.88       16.72 um each
two pin channels       2 x 7.20    a keep-out of 1.08 um at each bank and 5.04 um
                                   of rows for the input registers of both banks
                                   (74 scan flops a bank), their muxes and the
                                   SRAM-input hold buffers
pin gap                14.00       the 68 table-load pins on the north edge and
                                   the 20 clock and test pins on the south edge,
                                   on M5, which span 13.9 um of it
row                    95.28       of the core's 139.05 um
=====================  ==========  ==============================================

The row leaves 21.8 um of rows beside each end of it, and the middle band
between the rows is 52.9 um high (139.05 less two banks of 42 um and two
keep-outs). In release 1.0 the channels were 16 um and the gap 24 um, and the
input registers of a channel filled about 6 um of them.

9.3 Regions and density
-----------------------

Placement is not fenced. The data flow of section 6 decides where each unit
lands, and the trials placed the units as listed in the following table.

=======================  =======================================================
Region                   Content
=======================  =======================================================
west, north of the band  coefficient store, beside bank 0
west band                report parser and register file at the west pins,
                         basis expansion
west, south of the band  basis expansion, beside bank 4
center band              capture registers, crossbar, read scheduler,
                         normalizer
north pin gap            table loader, below the table-load pins
south pin gap            normalizer
east band and southeast  MAC lanes and adder tree, beside bank 7
northeast                output stage, beside bank 3 and near the east pins
pin channels             bank input registers and their hold buffers
=======================  =======================================================

The first global placement holds 6,510 um2 of movable cells in 12,680 um2 of
rows, an average density of 0.51. The density target is 0.60, which leaves
0.09 of headroom for the timing repair and the hold buffers that placement,
the tree and routing add. At a target of 0.65 the MAC lanes packed to 0.63
on average and 0.81 in their densest 5 um bins, the crossbar to 0.84, and one
M2 edge of global routing stayed over capacity. At 0.60 the MAC lanes pack to
0.58 and 0.78, the crossbar to 0.69, and global routing has no overflow.

9.4 Pins
--------

Each interface keeps the edge and layers of section 6. The report pins take
the west edge of the middle band, the weight pins the east edge of the band,
and the AXI4-Lite pins the whole west edge. The pin counts per edge are those
of release 1.0. Their measured positions are given in the Precoder Engine
Integration Notes. ``flow/pins.tcl`` placed the pins of releases 1.0 and
1.1 from this plan. Their places are kept in the pin tables of
``flow/pins/``, which ``scripts/pin_table.py`` wrote from the final layouts
of those releases, and every level places its pins from the table of its
die, so that no change of the netlist moves a pin. ``make pin-plan`` runs
the plan on a level's floorplan for a new die.

9.5 Power grid
--------------

The grid keeps the layers, widths and pitches of section 6. The smaller die
has shorter straps to the M9 pins, so the drop is computed again on the final
layout with ``make drop`` (the specification's case: the workload's power at
SS, 4 mW in each bank, fed at the M9 pins), and sign-off's case (each bank at
its Liberty power plus 4 mW, at TT) is read from the whole sign-off. Both
cases for each level are listed in the following table.

=========================  =====================  =====================
Case                       ``precoder_engine``    ``precoder_engine_compact``
=========================  =====================  =====================
specification's, VDD       0.23% (1.48 mV)         0.46% (2.89 mV)
specification's, VSS       0.34% (2.15 mV)         0.39% (2.44 mV)
sign-off's, VDD            0.32% (2.25 mV)           0.43% (2.98 mV)
sign-off's, VSS            0.315% (2.21 mV)           0.38% (2.66 mV)
=========================  =====================  =====================

The specification's case was computed by ``make drop`` on the final layouts
of runs 008 (release 1.0) and 009 (the derivative), and sign-off's case by
the whole sign-offs of runs 006 and 009. The derivative's die carries 13 M9
straps of each rail against 15, and its banks and clock buffers sit closer
together, so its worst drop rises to 2.89 mV on VDD at a leaf clock buffer
beside bank 3. That stays within the block's share of 0.5% (3.15 mV) with
0.26 mV of margin, and within the 3% limit with 16 mV, so the grid of
section 6 is kept for both levels. The largest part of the drop lies on the
rails between the M5 straps (section 6), so a denser M5 is the first change
to make if the banks' power proves higher than the 4 mW estimate.

9.6 Macro name
--------------

The top module keeps the name ``precoder_engine`` through synthesis, layout
and sign-off. The derivative's hand-off views name the macro
``precoder_engine_compact`` (LEF macro, GDS top cell, Liberty cell and
library, netlist module, SPEF design and the SDC's current design), renamed
when the views are written, so that an SoC cannot merge the views of the two
outlines. Release 1.0's views keep the name ``precoder_engine``.

10 ECO 1
========

From release 1.1 on, both released levels change only by ECO on their final
layouts. ECO 1 adds a count of the output's stalled cycles, ``STALL_COUNT``
(Precoder Engine Interface, section 7.1), to both, and its two levels are
released together as release 1.2. They are listed in the following table.

================================  =============================  ===========================
ECO level                         Start                          Macro name
================================  =============================  ===========================
``precoder_engine_eco1``          final layout of release 1.0    ``precoder_engine``
``precoder_engine_compact_eco1``  final layout of release 1.1    ``precoder_engine_compact``
================================  =============================  ===========================

Each ECO level has its own build folder and sign-off configuration, and its
views keep the released level's macro name (section 9.6). The change to
the RTL and the testbench is a patch in ``eco/eco1/``, which the build
applies to a copy under ``build/eco1/``. The ECO levels run at commit
f7effdc and are no longer built (section 16.2).

10.1 Change
-----------

The weight applier schedules its writes against the latency of nine cycles,
which holds only while ``m_axis_wgt_tready`` stays high (section 4.3). After
a stall the weights wait in the skid FIFO and leave late, and in releases
1.0 and 1.1 the SoC's software cannot see afterwards that the schedule was
broken. ECO 1 counts the stalled cycles. It adds no port and reads no new
input bit, as listed in the following table.

===================  ===========================================================
Module               Change
===================  ===========================================================
``output_stage``     a register ``stall`` of ``m_axis_tvalid & ~m_axis_tready``,
                     reset by the core domain reset
``control_regs``     counter 5 of the counter array, with its own clock gate and
                     the saturating count and clear rules of counters 0 to 4
``control_regs``     ``COUNT_CLEAR`` six bits wide, bit 5 clearing counter 5, and
                     ``count_clear_seen`` taken over the six mask bits
``control_regs``     0x028 read as counter 5 in bits 15:0 with ``OKAY``, and
                     written with ``OKAY`` and no effect
``precoder_engine``  ``stall`` joined from the output stage to the register file
===================  ===========================================================

Bit 5 of ``COUNT_CLEAR`` comes from the write-data register, which already
holds bits 7:0, so ``s_axil_wdata[31:8]`` stay unread.

10.2 Path and budget
--------------------

The stall register sits in the output stage at the east edge and counter 5
in the register file at the west edge. The stall condition is registered at
the output stage, so the path across the die starts at a flop and holds
only the wire, its buffers and the counter's enable and increment. It is a
one-cycle ``core_clk`` path, with the budget of section 7. The wire lengths
in the following table are estimates from the released placements of the
output register and the register file's counters.

================================  ================  ==============================
Level                             Wire (estimate)   Budget
================================  ================  ==============================
``precoder_engine_eco1``          about 150 um      874 ps (904 - 30 uncertainty)
``precoder_engine_compact_eco1``  about 200 um      874 ps (904 - 30 uncertainty)
================================  ================  ==============================

In run 012 the path from the stall register to counter 5 met setup at SS
by 39.8 ps in the engine and by 139.6 ps in the derivative, on the ECO
stage's extracted wires. The engine's worst path passes through the copy of
counter 0's increment, a ripple of AND gates, to bit 94.

The count reaches the control domain as the other counters do. The read
multiplexer samples it at the ``ctrl_clk`` edge that takes the read, and bit
5 of the clear mask reaches counter 5 as bits 0 to 4 reach theirs. Both
paths stay inside the register file.

10.3 Cells
----------

The new logic comes to 18 flops (section 10.4), one clock gate and, as an
estimate, a few tens of gates for the counter's increment, saturation and
clear and for the wider read multiplexer. The ECO run gives the figure.

Run 012 added 136 cells to the engine and 139 to the derivative, of which
18 are flops, one is the clock gate, and one and three are hold buffers.
The rest are gates, 116 in the engine and 117 in the derivative (the
record of run 011 lists them by part).

10.4 New flops and chains
-------------------------

Every new flop is a scan flop and is joined by location into a chain of its
own clock domain. The new flops are listed in the following table.

=====================  ==========  =====  ====================  ====================
Flop                   Clock       Count  Chain, engine         Chain, derivative
=====================  ==========  =====  ====================  ====================
``stall``              core_clk    1      6                     5
counter 5, bits 15:0   core_clk    16     0                     0
``COUNT_CLEAR`` bit 5  ctrl_clk    1      7                     7
=====================  ==========  =====  ====================  ====================

A new flop follows the nearest new flop of its clock within 10 um, else the
nearest released flop of its clock, so the sixteen counter bits enter chain
0 at one place. Every scan flop of the block has only an inverting output,
so each added flop flips the inversion parity of its chain. Chain 0 keeps
its parity with sixteen more flops, and the stall register's chain and chain
7 lose their inversion. The lengths are given in the Precoder Engine
Integration Notes, section 11.3.

10.5 ECO stage
--------------

The released layouts contain no spare cells, so ECO 1 changes every layer
and is not a metal-only change. The final databases are filled, with about
12,300 um2 of fillers in release 1.0 and 5,700 um2 in the derivative, so
every new cell displaces fillers. The ECO is a scripted stage on each
level's final database, which takes the steps below in order.

1. The new cells are added by query, the flops as scan flops.
2. Each new cell is placed in free sites near its loads. Only the fillers
   under it are removed, and every released cell stays in place.
3. The new flops are joined into the chain of their clock domain by
   location.
4. The touched nets are routed again incrementally.
5. Setup and hold are repaired only at the ECO's own endpoints.
6. The rows are filled again.
7. The GDS, DEF, netlist and parasitics at SS and FF are written, and the
   hand-off views are written and read back under the level's macro name.

Step 5 is limited to the ECO's endpoints because hold repair at the flow's
10 ps margin would pad released endpoints at +9.7 ps (release 1.0) and
+9.8 ps (release 1.1) that the ECO never touches.

10.6 Frozen layout
------------------

Sign-off's frozen check compares each ECO level's final layout with its
released final DEF and keeps the items in the following table.

===========  ==============================================
Item         Kept
===========  ==============================================
ports        the top module's ports
pins         every pin shape
pin order    the edge and order of the pins
outline      the die and the core
placement    every released cell in its place, none removed
===========  ==============================================

The fillers removed under the new cells and the new flops, which are new
sinks of the clock trees, were to be excepted from the placement rule. That
rule passes over fillers and counts a new flop as an added cell, so neither
is a change, and the table lists no exception, since sign-off fails one that
matches nothing. The ECO's own targets are listed in the following table,
with bounds about a tenth above the trial round's figures of both levels.

===============================  ===========  =====================
Figure                           Target       Trial round
===============================  ===========  =====================
released cells moved             none         none
released cells resized           none         none
released cells removed           none         none
cells added                      at most 150  136 and 139
nets routed again                at most 240  209 and 213
===============================  ===========  =====================

The trial figures are those of ``precoder_engine_eco1`` and
``precoder_engine_compact_eco1`` in run 011, as sign-off counts them. Every
new net counts as routed again.

11 Second revision
==================

The second revision builds each released level again from the patched RTL
of release 1.2, in the released level's die, pins and power grid, with spare
cells placed in the rows at the floorplan, so that a later change of control
logic can be made in the metal layers alone. The two revision levels are
released together as release 1.3 and are listed in the following table.

================================  ===========  ===========================
Revision level                    Replaces     Macro name
================================  ===========  ===========================
``precoder_engine_rev2``          release 1.0  ``precoder_engine``
``precoder_engine_compact_rev2``  release 1.1  ``precoder_engine_compact``
================================  ===========  ===========================

The RTL and the testbench are the patched copies of ECO 1 under
``build/eco1/``, so the function and the registers are those of release 1.2
(section 10.1). Each revision's settings file sources the settings of the
level it replaces and names that level, so the outline, the bank rows, the
power grid and the density target are the released ones. Synthesis,
placement and routing are run anew, and no placement or wire of the released
layout is kept. The flow differs from the released one in two stages. The
pins are placed from the released die's pin table, and a spare stage
follows the power grid.

11.1 Drop-in rules
------------------

A revision must take the place of its released macro in the SoC without a
change to the SoC's floorplan, routing or clock tree. The rules kept against
the released level are listed in the following table.

===================================  ===========================  ==========================
Item                                 Rule                         Check
===================================  ===========================  ==========================
die and core                         as released                  sign-off ``frozen``
                                                                  (outline)
ports                                as released                  sign-off ``frozen`` (ports)
pin shapes and layers                as released                  sign-off ``frozen`` (pins)
pin order                            as released                  sign-off ``frozen``
                                                                  (pin_order)
M9 supply pins                       equal to the released LEF    ``make views-read``
LEF size and pins                    equal to the released LEF    ``make views-read``
Liberty pin list                     equal to the released        ``make views-read``
                                     Liberty views
mean insertion of ``core_clk`` and   within 10 ps of the          ``make own-clock-dropin``
``ctrl_clk`` at SS, TT and FF        released level's
clock pin load                       no larger than the           ``make own-clock-dropin``
                                     released level's
static drop, specification's case    within 0.5% on each rail     ``make drop``
power grid, bank rows, density       the released settings        the settings file
===================================  ===========================  ==========================

Sign-off's frozen table is taken against the released level's final DEF and
keeps ports, pins, pin order and outline. Placement is not kept, because
every cell inside the die is placed anew. The pins are placed from the
table of the released die (``flow/pins/``, ``flow/pins_released.tcl``)
rather than by the pin placer, because the pin placer takes the netlist's
connections into account and would move them for the new netlist. For a revision, ``make views-read``
compares each view with the released level's view as well as reading it
back. The clock rules keep the SoC's clock tree valid, since it was
balanced against the released insertion delays and pin loads. In the
engine's revision the stub from the ``ctrl_clk`` pin to the first delay
buffer loaded the port 0.005 fF more than in release 1.0, although the
buffer stood next to the pin, so in both revisions that buffer is fixed at
the site nearest the pin at the clock tree stage, its stub is routed without
the tree's wide-wire rule, and it is the RVT flavour of the buffer, whose
input is 0.014 fF smaller (run 014). ``make drop``
runs within ``make signoff`` of each revision and holds the drop to the
block's share of section 6 rather than to the 3% limit.

11.2 Spare groups
-----------------

Spare cells are placed in groups of 17 LVT cells in three rows, fixed at the
spare stage. The content of a group is listed in the following table.

=============  =====  ============  ============================================
Cell           Count  Names         Connection
=============  =====  ============  ============================================
``INVx1``      2      inv0, inv1    input tied low, output open
``BUFx2``      2      buf0, buf1    input tied low, output open
``NAND2x1``    2      nand0, nand1  inputs tied low, output open
``NOR2x1``     2      nor0, nor1    inputs tied low, output open
``AOI22x1``    1      aoi           inputs tied low, output open
``OAI22x1``    1      oai           inputs tied low, output open
``XOR2x1``     2      xor0, xor1    inputs tied low, output open
``SDFHx1``     2      flop0, flop1  CLK on a clock tree, D tied low, SE on
                                    ``scan_en``, SI and QN in a scan chain
``ICGx1``      1      icg           CLK, ENA and SE tied low, output open
``TIEHIx1``    1      tiehi         drives the tie-high net, which has no load
``TIELOx1``    1      tielo         drives the tie-low net
=============  =====  ============  ============================================

Every cell name ends in ``_ASAP7_75t_L``. Each instance is named
``spare_gNN_`` and its name in the table, NN being the group's number in two
digits from 00 (``spare_g07_nand1``), and the group's tie nets are
``spare_gNN_lo`` and ``spare_gNN_hi``. A group takes 8.53 um of row and
2.30 um2, in a footprint 3.24 um wide and three rows high, with the flops in
the lowest row, the clock gate, XOR gates and tie cells in the second and
the other gates in the third. The tie-high cell serves a change that needs a
constant 1.

A spare flop is clocked by ``core_clk``, or by ``ctrl_clk`` where its group
lies inside the register file's region (section 11.3). It is stitched into a
chain of its clock by location like every other flop, and ordered again by
clock leaf once the tree is built (section 5).

The groups are sized for a metal-only change of control logic. Such a change
may take a few gates anywhere in the core, and up to about 20 gates, 4 flops
of one clock and one clock gate within 40 um in a control unit. ECO 1, with
136 cells and 16 flops behind one clock gate (section 10.3), is larger than
that and would remain a change of every layer.

11.3 Grids
----------

Groups stand on two grids. The main grid divides the core into whole cells
of about 25 um, so the number of cells on each side follows from the core's
width:

.. code-block:: text

    engine       ceil(161.46 / 25) = 7    161.46 / 7 = 23.07 um    7 x 7 cells
    derivative   ceil(139.05 / 25) = 6    139.05 / 6 = 23.18 um    6 x 6 cells

A group is placed in each cell, at the free footprint nearest the cell's
centre and within the cell. The rows are cut around the banks and their
1.08 um keep-outs, so a centre that falls on a bank moves into the bank's
pin channel or the
centre gap. Groups stay 2 um inside the core edge, clear of the port buffers
beside the pins. Where every cell has its group near its centre, a logic
cell lies at most about half a cell's diagonal from the nearest group of the
main grid, 16.3 um in the engine and 16.4 um in the derivative.

The second grid has half the pitch (11.53 um in the engine and 11.59 um in
the derivative) and takes a group only in the cells whose centres lie in one
of four control-unit regions. The regions were taken from the final
placement of the released level (run 008 for the engine and run 010 for the
derivative) as the box of the 5th to 95th percentile of each unit's cells,
rounded outward. The register file takes the box of all its cells instead,
because its groups alone carry ``ctrl_clk`` flops. The regions are listed in
the following table in um.

===============  ==========  ==========  ==========  ==========
Region           Engine x    Engine y    Deriv. x    Deriv. y
===============  ==========  ==========  ==========  ==========
register file    1 to 14     79 to 112   1 to 13     33 to 55
report parser    2 to 53     76 to 99    2 to 49     55 to 80
table loader     33 to 85    107 to 162  43 to 75    69 to 139
output stage     148 to 162  75 to 112   120 to 139  104 to 131
===============  ==========  ==========  ==========  ==========

A group whose footprint lies in the register file's region takes
``ctrl_clk`` flops, whichever grid placed it. A cell of either grid without a
free footprint gets no group, which leaves three cells of the table loader's
region over bank 1 empty in each level.

11.4 Counts
-----------

The groups of run 014 are listed in the following table.

==========================  ==========  ===========
Figure                      Engine      Derivative
==========================  ==========  ===========
groups, main grid           49          36
groups, table loader        17          9
groups, report parser       10          8
groups, output stage        4           4
groups, register file       3           2
groups in all               83          59
spare cells                 1,411       1,003
spare cell area             191.2 um2   135.9 um2
spare flops                 166         118
spare flops on ctrl_clk     12          6
==========================  ==========  ===========

The ``ctrl_clk`` flops belong to the six groups of the engine and three of
the derivative that lie in the register file's region, counting those placed
there by the main grid and the report parser's grid.

11.5 Utilization
----------------

The die is fixed, so the logic of release 1.2 and the spares raise the
utilization at the first placement (cells and SRAM over the core). Each
revision states its own band in its settings file, and ``make
check-floorplan`` holds the first placement to it. The figures of run 014
are listed in the following table.

================================  =======  ==============  ====================
Level                             Run 014  Band            Released level
================================  =======  ==============  ====================
``precoder_engine_rev2``          48.7%    48.0% to 49.5%  47.90%, band 46% to
                                                           48%
``precoder_engine_compact_rev2``  65.4%    64.5% to 66.5%  64.6%, band 64% to
                                                           66%
================================  =======  ==============  ====================

The engine's revision holds 12,709 um2 of cells and SRAM in the core of
26,069 um2. The logic of release 1.2 and the spares add about 0.85 point to
release 1.0's figure, which would leave release 1.0's band, so the band is
moved up. The derivative's band is moved up by half a point for the same
reason.

11.6 Keeping the spares
-----------------------

Every spare cell is placed fixed at the spare stage, after the power grid
and before the scan swap and the first global placement. The gates, the
clock gate, the tie cells and the tie nets are set dont_touch at the same
stage. The flops stay open to connection, because the chains are stitched
by location after the first placement and again by clock leaf at the clock
tree stage, and hold repair may buffer their paths. They are set dont_touch
after the last hold repair, in the routed ECO stage.

No stage moves, resizes or removes a spare cell. The spare stage writes the
floorplan's list of spare cells (``reports/spares.rpt`` of the level's
build), one line per cell with its instance, cell, placement origin in um,
orientation, clock and grid. The project's spare-cell check (``make
own-spares``) compares the cell and position of every spare in the final DEF
with that list. It reports the count, the mix, the area and the largest
distance from a logic cell to the nearest group, and checks that every gate
and clock gate has its inputs on the tie-low net and its outputs open, and
that every flop has its clock and lies in a chain. Its bad input (``make
own-spares-case``) must fail.

11.7 Scan chains
----------------

Each revision keeps eight chains, chain n running from ``scan_in[n]`` to
``scan_out[n]``. The spare flops add 154 flops to the ``core_clk`` chains
and 12 to chain 7 in the engine, and 112 and 6 in the derivative. Each flop
passes only its inverted output, so a chain of odd length inverts. The
chains of run 014 (``reports/scan_chains.rpt`` of each revision's build)
are listed in the following table.

=====  ==========  ======  ==========  ==========================
Chain  Clock       Engine  Derivative  Inverted (engine, deriv.)
=====  ==========  ======  ==========  ==========================
0      core_clk    1,501   1,495       yes, yes
1      core_clk    1,501   1,495       yes, yes
2      core_clk    1,501   1,495       yes, yes
3      core_clk    1,501   1,495       yes, yes
4      core_clk    1,501   1,495       yes, yes
5      core_clk    1,501   1,495       yes, yes
6      core_clk    1,498   1,492       no, no
7      ctrl_clk    110     104         no, no
=====  ==========  ======  ==========  ==========================

11.8 Sign-off
-------------

Sign-off of a revision compares the final netlist with the patched RTL and
holds the frozen table of section 11.1. The spare gates' constant outputs
were to be listed as allowed by the ``spare_`` prefix. Every spare output is
open, so no spare drives a net, and the structure check found no constant
output among them in run 014. An entry that matches nothing fails that
check, so none is listed. In runs 014 and 015 sign-off's equiv check proved
the revision's netlist equal to its synthesis with the spares in place, its
rtl check matched the netlist to the patched RTL, and the flow's
equivalence step proved the stitched netlist equal to the patched RTL. Both
revisions gave SIGNOFF PASS in run 015.

11.9 Measured figures
---------------------

The timing, clock and drop figures of both revisions are taken from run 015,
the record run, and are listed in the following table. The released figures
they are held against are given in the Precoder Engine Integration Notes,
sections 5.2, 5.3 and 10.5, and in section 9.5.

===========================================  ===============  ===============
Figure, run 015                              Engine           Derivative
===========================================  ===============  ===============
``core_clk`` mean insertion, SS              220.9 ps         208.4 ps
``core_clk`` mean insertion, TT              164.3 ps         153.1 ps
``core_clk`` mean insertion, FF              133.1 ps         123.0 ps
``ctrl_clk`` mean insertion, SS              232.4 ps         227.3 ps
``ctrl_clk`` mean insertion, TT              170.3 ps         166.7 ps
``ctrl_clk`` mean insertion, FF              134.1 ps         131.5 ps
``core_clk`` pin load, SS and FF             2.50, 2.96 fF    8.93, 9.39 fF
``ctrl_clk`` pin load, SS and FF             0.64, 0.71 fF    0.65, 0.72 fF
static drop, specification's case, VDD       0.23% (1.45 mV)  0.38% (2.37 mV)
static drop, specification's case, VSS       0.35% (2.23 mV)  0.35% (2.21 mV)
setup slack at SS, ``func``                  +29.5 ps         +25.8 ps
hold slack at FF                             +7.0 ps          +5.9 ps
===========================================  ===============  ===============

12 Metal-only ECO 2
===================

ECO 2 adds a read-only register ``REVISION`` to both second revisions, so
that software can tell the release it runs on. It is made in the metal
layers alone, from the spare gates of section 11, on the final layouts of
release 1.3. The two ECO 2 levels are released together as release 1.4 and
are listed in the following table.

=====================================  ==================================  ===========================
ECO 2 level                            Start                               Macro name
=====================================  ==================================  ===========================
``precoder_engine_rev2_eco2``          final layout of                     ``precoder_engine``
                                       ``precoder_engine_rev2``
``precoder_engine_compact_rev2_eco2``  final layout of                     ``precoder_engine_compact``
                                       ``precoder_engine_compact_rev2``
=====================================  ==================================  ===========================

The change to the RTL, the testbench and the Precoder Engine Interface is a
set of patches in ``eco/eco2/``, which ``make eco2-sources`` applies to
copies of ECO 1's RTL and testbench and of the interface under
``build/eco2/``. The ECO 2 levels run at commit f7effdc and are no longer
built (section 16.2). Sign-off reads the design file
``eco/eco2/design.json``, which names the patched copies, and takes each
level's frozen table against its revision's final DEF.

12.1 Change
-----------

``REVISION`` lies at offset 0x02C of the AXI4-Lite control interface, which
is word 11 of the 10-bit word address. Up to release 1.3 it is an unlisted
address. Its answers are listed in the following table.

==============================  ==================================================
Access                          Answer
==============================  ==================================================
read of 0x02C                   ``OKAY``, read data 0x0000_0104 (bits 15:8 major
                                release 1, bits 7:0 minor release 4, bits 31:16
                                zero)
write to 0x02C                  ``OKAY``, changes nothing
access to 0x030 and above       unlisted as before, ``SLVERR`` and read data 0
read after ``core_rst_n`` or    0x0000_0104 as before, because the register is a
``ctrl_rst_n``                  constant
==============================  ==================================================

No port, flop, clock gate or input bit is added. In the patched RTL the
write response's mapped limit moves from word 10 to word 11, and the read
multiplexer answers word 11 with the constant.

12.2 Metal-only rules
---------------------

The change must let base wafers of release 1.3 be finished as release 1.4,
so every cell stays in its place with its own master, fillers and spares
included, and only metal and via layers above the cells change. The rules are listed in
the following table with the figures of the trial round, run 017, in the
engine and the derivative.

==================================  ===============  ===============  ===========================
Rule                                Engine           Derivative       Check
==================================  ===============  ===============  ===========================
cells added, removed, moved and     0, 0, 0, 0       0, 0, 0, 0       sign-off goals, at most 0
resized                                                               each
every cell in place with its        0 changes        0 changes        sign-off ``frozen``
master, fill included                                                 (base_layers)
ports, pins, pin order, outline     0 changes        0 changes        sign-off ``frozen``
M5 to M9 and V4 to V8               0 changes        0 changes        sign-off ``frozen``
                                                                      (layers)
nets routed again                   26               25               sign-off goals, at most 30
layers changed                      M1 to M4,        M1 to M4,        ``make own-layers``
                                    V1 to V3         V1 to V3
used gate input left on a tie net   none             none             the ECO stage, ``make
                                                                      own-spares``
==================================  ===============  ===============  ===========================

The bound of 30 nets leaves room for the nets of one more gate. In run 017
sign-off ran only its frozen, equiv, rtl, structure and slack checks on
both levels, and every one passed.

12.3 Terms and gates
--------------------

The ECO stage (``flow/eco2.tcl``) works on the revision's final database.
It names the address registers and the four flops that the change touches
by their exact instance names, and finds every other net by its function,
because synthesis names its gates freely. For each address register
(``read_addr_q`` and ``write_addr_q`` of ``u_control_regs``) it takes every
net within four gates of the register's outputs whose cone holds that
register alone, and computes its truth table over the ten word-address bits
from the Liberty functions of the cells. A net that equals a product of
address bits, or its inverse, is a term that the change can reuse. The stage
found 39 such nets of the read address and 19 of the write address in both
levels. It checks the table of every new gate against its intended function
and stops where one differs.

The read decode of word 11 reuses the revision's zero test of bits 7:4 and
its term of bits 9:8 with bit 1, and takes four gates (NOR2, NAND2, NAND2,
NOR2). Three XOR2 gates stand in front of the D pins of ``s_axil_rdata[2]``,
``s_axil_rdata[8]`` and ``s_axil_rresp[1]``. At word 11 the old D value is
that of an unlisted address, read data 0 and ``SLVERR``, and each XOR flips
it while the read address is word 11, which gives bits 8 and 2 of
0x0000_0104 and ``OKAY``. At every other address the decode is 0 and the old
value passes. Each old D net passes exactly that one gate. The three flops
sit behind the register file's read-data clock gate, which opens only when
a read is taken, so the decode acts at that edge alone.

The write response loads a term of the write address in the D cone of
``s_axil_bresp[1]``. The stage finds the revision's mapped term there by its
function (word address 10 and below) and moves its loads to a new term of
word 11 and below, made of three gates: a NOR2 of bits 2 and 3 from the
register's inverted outputs, a NAND2 of the two zero tests that together
cover bits 9:4, and a NOR2 of both. The old gate stays in place with its
output open. The response flop keeps its enable, ``s_axil_awready``, so a
response that waits for ``s_axil_bready`` never changes while the next
request's address reaches the address register.

The change takes 10 gates a level (three NAND2, four NOR2 and three XOR2).
They are two-input spares whose inputs all carry the function, so no used
gate has an unused input and no tie-high connection was needed. The stage
stops if an input of a used gate would stay on a tie net. For a later change
the rule for an unused input of a used gate is to tie it to its
non-controlling value from its group's own tie cells, tie-high on a NAND,
AND or AOI product input and tie-low on a NOR, OR or OAI input. The list of
used spares states the net of every pin, and the spare-cell check holds the
layout to it.

12.4 Spares used and left
-------------------------

The XOR of each read flop takes the free XOR2 of the group nearest to its D
pin. Every other gate takes the free spare of its kind nearest the mean of
its placed neighbours' pins, loads first. In the engine, group g49 is
nearest to all three read flops but holds two XOR2 gates, so the XOR of
``s_axil_rresp[1]`` lies in g57 next to it. The groups used are listed in
the following table.

=================  ======================  ========================  ========================
Part               Gates                   Engine                    Derivative
=================  ======================  ========================  ========================
read decode        NOR2, NAND2, NAND2,     g49 (3), g57 (1)          g36 (4)
                   NOR2
read data and      3 XOR2                  g49 (2), g57 (1)          g36 (2), g37 (1)
response
write limit        NOR2, NAND2, NOR2       g50 (3)                   g37 (3)
=================  ======================  ========================  ========================

Groups g49, g50, g36 and g37 lie in the register file's region and g57 in the
report parser's. The farthest load of a used gate's output lies 7.63 um
from it in the engine and 11.75 um in the derivative, measured between pins.
The used spares of each level are listed in ``eco/eco2/LEVEL.spares``, which
``make eco2-spares`` copies from the ECO stage's report.

The gates needed are counted against the spares in reach before the change
(``reports/eco2_needed.rpt``), as listed in the following table. The
register file column counts the spares of that kind in the register file's
groups, and the last column those within 40 um of the touched flops.

=====  ======  ==========================  ==========================
Kind   Needed  Engine (register file,      Derivative (register file,
               within 40 um)               within 40 um)
=====  ======  ==========================  ==========================
NAND2  3       6, 20                       4, 14
NOR2   4       6, 20                       4, 14
XOR2   3       6, 20                       4, 14
=====  ======  ==========================  ==========================

The spares left in the two regions that the change used
(``reports/eco2_left.rpt``) are listed in the following table.

=============================  ======  ====  =====  ====  ====
Region                         Groups  Used  NAND2  NOR2  XOR2
=============================  ======  ====  =====  ====  ====
engine, register file          3       8     3      3     4
engine, report parser          10      2     20     19    19
derivative, register file      2       10    1      0     1
derivative, report parser      8       0     16     16    16
=============================  ======  ====  =====  ====  ====

The derivative's register file keeps one NAND2, no NOR2 and one XOR2 in its
two groups. A later metal-only change of the derivative's register file
must therefore take its gates from groups outside that region, or use the
region's AOI22 and OAI22 gates with their unused inputs tied as section
12.3 states.

12.5 Routing and masks
----------------------

The changed nets lose their wires in the ECO stage. They are 26 in the
engine and 25 in the derivative: 10 new nets, 13 nets whose pins changed,
and the tie-low nets of the three or two groups used. ``scripts/def_hold.py``
then writes every other net as special wiring of its exact shapes, which the
router leaves in place. The router routes the changed nets alone on M2 to
M4 in a session of its own, so that V4 and every layer above stay as in the
revision. The figures of run 017 are listed in the following table.

========================  ===============  ===============
Figure, run 017           Engine           Derivative
========================  ===============  ===============
nets routed               26               25
wire                      132 um           147 um
vias                      289              264
detailed route time       9.6 s            7.8 s
router violations         0                0
========================  ===============  ===============

The routed nets' entries are spliced into the revision's final DEF, whose
other net entries and sections stay byte for byte. The database is then
read from the spliced DEF, extracted, timed and written with its netlist and
parasitics, and the GDS is merged as for every level.

``make own-layers`` compares the wiring of the final DEF with the
revision's, layer by layer, and fails where a layer that sign-off holds
frozen changed. Its counts of added and removed wiring statements (wires,
vias and patches) in run 017 are listed in the following table.

=================  =================  =================
Layer              Engine, added /    Derivative, added
                   removed (nets)     / removed (nets)
=================  =================  =================
M1                 45 / 32 (26)       42 / 35 (24)
V1                 45 / 32 (26)       42 / 35 (24)
M2                 215 / 174 (26)     221 / 170 (25)
V2                 82 / 61 (23)       86 / 53 (21)
M3                 176 / 115 (23)     211 / 93 (21)
V3                 23 / 5 (11)        46 / 4 (17)
M4                 36 / 8 (11)        69 / 6 (17)
V4 to V9, M5 to    0 / 0              0 / 0
M9, Pad
=================  =================  =================

M1 changes only by the lower enclosures of the V1 vias on the cells' pins,
since no wire was drawn on M1. The change therefore needs new masks for M1,
V1, M2, V2, M3, V3 and M4. Both levels added 34 pin connections and removed
24.

12.6 Timing at the touched pins
-------------------------------

The ECO stage reports setup at SS and hold at FF at each touched D pin from
each clock, before the change on the revision's parasitics and after it on
the new extraction. The read data flops take ``core_clk`` paths from the
core domain's registers as well as ``ctrl_clk`` paths, and the response
flops take ``ctrl_clk`` paths alone. The figures of run 017 for the engine
are listed in the following table in ps.

===========================  ========  ================  ================
D pin of ``u_control_regs``  From      Setup, SS,        Hold, FF,
                                       before / after    before / after
===========================  ========  ================  ================
``s_axil_rdata[2]``          core_clk  547.9 / 508.5     41.3 / 47.0
``s_axil_rdata[2]``          ctrl_clk  1229.3 / 1170.7   63.6 / 57.7
``s_axil_rdata[8]``          core_clk  268.3 / 229.8     32.1 / 48.5
``s_axil_rdata[8]``          ctrl_clk  1219.5 / 1159.9   93.7 / 57.3
``s_axil_rresp[1]``          ctrl_clk  1409.3 / 1336.0   62.4 / 61.5
``s_axil_bresp[1]``          ctrl_clk  1347.3 / 1346.8   43.6 / 43.6
===========================  ========  ================  ================

The figures of the derivative are listed in the following table in ps.

===========================  ========  ================  ================
D pin of ``u_control_regs``  From      Setup, SS,        Hold, FF,
                                       before / after    before / after
===========================  ========  ================  ================
``s_axil_rdata[2]``          core_clk  567.7 / 525.6     29.1 / 37.5
``s_axil_rdata[2]``          ctrl_clk  1250.6 / 1187.4   59.0 / 64.0
``s_axil_rdata[8]``          core_clk  360.1 / 318.7     18.6 / 36.9
``s_axil_rdata[8]``          ctrl_clk  1190.4 / 1127.8   81.5 / 63.6
``s_axil_rresp[1]``          ctrl_clk  1412.6 / 1325.6   57.2 / 67.5
``s_axil_bresp[1]``          ctrl_clk  1381.8 / 1381.4   47.3 / 47.3
===========================  ========  ================  ================

The XOR costs at most 87.0 ps of setup, at ``s_axil_rresp[1]`` of the
derivative, and every touched pin keeps more than 200 ps of setup and 35 ps
of hold. ``s_axil_bresp[1]`` moved by 0.5 ps at most. In run 017 sign-off's
worst setup and hold of each level were those of release 1.3, +29.5 and
+7.0 ps in the engine and +25.8 and +5.9 ps in the derivative, on the same
paths as in run 015, none of which the change touches.

12.7 Verification
-----------------

The bench gained no run, because ECO 1 already uses the 12 runs that
sign-off allows. The checks of ``REVISION`` sit in the regs, reset_core,
reset_ctrl and reset_min runs, which read it after each reset, hold each
response beside a request that answers otherwise, and read back every
register after writes to it. The checks of the sources and their results are
listed in the following table.

===============================  ==========================================  ==========================
Check                            Input                                       Result
===============================  ==========================================  ==========================
``make eco2-bench``              patched RTL                                 12 of 12 runs pass
``make eco2-bench-netlist``      patched synthesis netlist                   12 of 12 runs pass
``make eco2-bench-cases``        RTL of release 1.3                          regs, reset_core,
                                                                             reset_ctrl and reset_min
                                                                             fail, each first on
                                                                             ``REVISION``
``make eco2-bench-cases``        a copy that answers 0x030 as mapped         regs fails at 0x030
``make eco2-bench-cases``        a copy whose write response follows the     regs fails the held
                                 address while it waits                      response check
``make eco2-mutants``            56 mutants of the new decode                56 caught by the regs run
``make front-eco2``              sign-off's lock, design, bench, coverage    PASS, bench 16 of 16
                                 and mutants on the patched sources
===============================  ==========================================  ==========================

The 56 mutants flip each of the ten bits of word 11 in the read decode and
in the write limit, fix the write limit at 0 and at 1, turn it into
"below word 11", answer word 11 as unlisted, and flip each of the 32 bits of
the value. Sign-off's own mutant draws at three seeds picked none of the new
lines, so ``make eco2-mutants`` is the only mutant cover of the change.

In run 017 sign-off's equiv check proved each ECO 2 netlist equal to the
synthesis of the patched RTL, and its rtl check matched it to the patched
RTL, with the spares in place. Its structure check found no unlisted
constant output, loop or undriven net. The DRC windows that hold the change
are those of the 10 um grid (9.625 um in the engine's 17 x 17 windows and
9.414 um in the derivative's 15 x 15) that a changed box touches, three in
the engine (column 0, rows 8, 9 and 10) and two in the derivative (column 0,
rows 4 and 5). ``make own-windows`` counts which of them the DRC draws
covered. The whole run and the seeded draws of run 018 covered all three of
the engine's and both of the derivative's, with no violation.

13 Faster speed grade
=====================

The faster speed grade runs the engine at 1228.8 MHz, ten times the
122.88 MHz sample rate, with ``ctrl_clk`` at 614.4 MHz. It is a new layout
of the function of release 1.4, the released RTL with the patches of ECO 1
and ECO 2, in the engine's die and with release 1.0's pins, so that the SoC
can place it in the slot planned for ``precoder_engine``. Its level is
``precoder_engine_fast``, released as 1.5, and its views carry the macro
name ``precoder_engine_fast``, because its timing views differ from the
engine's. The compact derivative has no faster grade.

The grade takes the ECO 2 copies of the RTL and the testbench unchanged.
Its design file ``grades/fast/design.json`` names them with the grade's
clocks of 0.813802 and 1.627604 ns, so that sign-off runs the bench, the
workload's activity, the power and the drop at the grade's clock, and its
functional constraints are ``constraints/precoder_engine_fast_func.sdc``.
The scan-shift constraints are the engine's, since shift runs at the
tester's 100 MHz in every level. The register map, the function, the
throughput in cycles and the 9-cycle latency are those of release 1.4, and
``REVISION`` reads the release of the function, 0x0000_0104 up to release
1.7, 0x0000_0108 in release 1.8 (section 16) and 0x0000_0109 from release
1.9 (section 17). The interface's patch
for the grade (``grades/fast/doc.patch``, applied by ``make fast-doc`` to
ECO 2's copy) says so and lists release 1.5 among the releases that read
0x0104.

13.1 Targets
------------

Every target of section 2 holds with the clocks changed, as listed in the
following table. The port budgets stay in ps, because the neighbours' own
delays do not shrink with the clock.

====================================  ======================  ======================
Target                                Engine                  Faster grade
====================================  ======================  ======================
core clock                            1105.92 MHz, 904.225    1228.8 MHz, 813.802 ps
                                      ps
control clock                         552.96 MHz, 1808.45 ps  614.4 MHz, 1627.604 ps
uncertainty                           30 ps setup, 8 ps hold  the same
                                      (40 and 18 ps between
                                      the clocks)
port budgets, ``func``                407, 362, 316 and 904   the same in ps
                                      ps
scan ports, ``func``                  452 ps                  452 ps
reset ports                           one period of their     one period of their
                                      clock                   clock, 813.802 and
                                                              1627.604 ps
throughput                            9,728 cycles, 8.80 us   9,728 cycles, 7.92 us
latency, bank read to output          at most 9 cycles        at most 9 cycles
register
die, pins, pin order, M9 supply pins  163.62 um square        as release 1.0
SLVT share                            at most 28% of cells    at most 28% of cells
static drop, per rail                 3%, 4 mW a bank         3%, 4.45 mW a bank
drop of the specification's case      block's 0.5% share      block's 0.5% share
signal layers, clock-pin slew         M1 to M7, 60 ps         the same
====================================  ======================  ======================

A bank's 4.45 mW is its 4 mW at 1105.92 MHz scaled by the clock ratio of
1.111. The scan ports never shift in ``func``, so they keep the engine's
452 ps there, which leaves 331.8 ps inside the block.

13.2 Budgets
------------

The main budgets at the slow corner are listed below with the slack of the
final layout in the flow's timing on its extracted wires (``make
trial-paths`` on 12_eco, run 020, trial 4, whose layout run 022 signed
off). Sign-off reads the register paths 6 ps better (+41.4 ps).

======================================  ==========  ==========================  ===========
Path                                    Budget      Derivation                  Slack
======================================  ==========  ==========================  ===========
register to register, ``core_clk``      783.8 ps    813.8 - 30                  +35.3 ps
bank read to center capture             783.8 ps    813.8 - 30; SRAM 218 ps +   +522.1 ps
                                                    10% and the wire
report input to first register          376.8 ps    813.8 - 407 - 30            +179.1 ps
table-load input to first register      421.8 ps    813.8 - 362 - 30            +168.4 ps
``m_axis_wgt_tready`` to the output     467.8 ps    813.8 - 316 - 30            +58.3 ps
gate
output register to weight port          467.8 ps    813.8 - 316 - 30            +246.8 ps
control ports, in and out               693.6 ps    1627.6 - 904 - 30           +508.9 ps
scan ports in ``func``                  331.8 ps    813.8 - 452 - 30            +58.5 ps
paths between the clocks                773.8 ps    813.8 - 40                  +212.9 ps
stall path of ECO 1                     783.8 ps    813.8 - 30                  +67.2 ps
======================================  ==========  ==========================  ===========

The ready input of the weight stream reaches the output stage's clock gate,
whose clock arrives 75 ps ahead of the registers' mean, and the scan input
of chain 7 reaches a ``ctrl_clk`` register with the 40 ps of uncertainty
between the clocks. Both keep more than 58 ps.

13.3 Closure
------------

The final layout of the second revision, timed at 813.802 ps, misses by
64.3 ps at 196 endpoints of the basis expansion, the normalizer, the adder
tree and the MAC lanes (run 020). The levers were taken in the plan's order
and judged at placement and on the routed wires of each trial, as listed in
the following table (flow timing, ``core_clk`` setup at SS).

=============================================  ===========  ==========  =======
Lever                                          Placement    Final       SLVT,
                                                                        placed
=============================================  ===========  ==========  =======
second revision's layout at 813.802 ps         none         -64.30 ps   2.72%
synthesis and repair at 813.802 ps: threshold  -9.57 ps     +14.64 ps   4.92%
voltage, sizing and buffering of the failing
cones (trial 1)
spare regions derived for this layout (trial   -24.58 ps    +1.96 ps    not read
2)
setup margin of 20 ps in every repair (trial   +22.02 ps    +26.06 ps   4.87%
3)
``core_clk`` root at its pin (trial 4)         +22.02 ps    +35.29 ps   4.87%
=============================================  ===========  ==========  =======

Synthesis at the grade's clock and the repair's own threshold, size and
buffer moves closed the gap with 4.9% SLVT after placement and 5.2% in the
final layout, against the 28% allowed. The
repair stops once setup is met, so without a margin the final slack fell to
+2 ps when the placement changed, and each repair now aims for 20 ps
(``setup_margin`` in the level's settings). The floorplan, the bank rows and
the density are those of release 1.0, no clock skew was added, and no
stage's logic needed restructuring, so the grade has no RTL patch of its
own. Its worst paths run through the normalizer's square root and the basis
expansion's multiply-accumulate, with about 640 ps in 14 to 20 cells.

Hold is repaired by class as in the engine, with the 10 ps margin of the
flow. The final layout took 657 hold buffers (264 on shift paths, 209 on
input ports, 105 inside ``core_clk``, 67 at the bank inputs and 12 between
the clocks). Sign-off's hold slack is +9.8 ps at FF, on a shift path in the
normalizer, against the engine's +7.0 ps in release 1.4, and the input-port
paths that set the engine's margin keep +10.9 ps in the flow's timing.

13.4 Clocks
-----------

The tree is built as in the engine, with the ``ctrl_clk`` tree brought to
the mean arrival of ``core_clk`` at SS by delay buffers at its root and the
cell behind ``ctrl_clk`` fixed at its pin as an RVT buffer. The tree's root
on ``core_clk`` stood in the middle of the die, 83 um from its pin, and
loaded the pin with 12.6 fF at SS against release 1.0's 2.96 fF, so it is
fixed at the pin too, with its own master. The SoC's clock drivers then see
the loads listed below.

===================================  ============  ============  ============
Figure, run 022                      SS            TT            FF
===================================  ============  ============  ============
``core_clk`` mean insertion          211.1 ps      162.9 ps      136.6 ps
against release 1.0                  -10.5 ps      -1.9 ps       +3.1 ps
``ctrl_clk`` mean insertion          237.5 ps      173.9 ps      136.9 ps
against release 1.0                  +10.1 ps      +5.6 ps       +3.6 ps
``core_clk`` pin load                2.48 fF       not read      2.93 fF
(release 1.0)                        (2.96)                      (3.42)
``ctrl_clk`` pin load                0.66 fF       not read      0.73 fF
(release 1.0)                        (0.65)                      (0.72)
clock-pin slew, worst                not judged    27.2 ps       not judged
===================================  ============  ============  ============

The next product balances its tree at 1228.8 MHz against the grade's own
timing views, so the grade is not held to release 1.0's insertion delays
and pin loads, which a second revision must meet (section 11.1), and the
drop-in check is left out of its own checks. Its own clock check holds the
clock-pin slew, skew and balance at every corner and mode as in every
level. The ``ctrl_clk`` pin load is 0.015 fF above release 1.0's from the
coupling of its stub to the wires of the delay buffers beside it, with the
stub, cell and place of the second revision. The ``ctrl_clk`` tree's delay
buffers bring its mean arrival to that of ``core_clk`` on the placement's
estimate of the wires, which reads the ``core_clk`` tree 23 ps slower than
its routed wires, so on the final layout ``ctrl_clk`` arrives 26.4 ps after
``core_clk`` at SS, 11.0 ps at TT and 0.3 ps at FF, within the 30 ps that
the clock check allows. The paths between the clocks keep +212.9 ps.

13.5 Power, drop and area
-------------------------

Sign-off measured 83.04 mW at TT on the workload at 1228.8 MHz (run 022),
with the banks at their Liberty power plus 4.45 mW each, against 75.26 mW
for the engine at 1105.92 MHz. Its static drop at TT reads 0.358% on
``VDD`` (2.50 mV at bank 4) and 0.352% on ``VSS``. The specification's case,
``make drop`` at SS with the workload's activity and 4.45 mW a bank, reads
0.32% (2.04 mV) on ``VDD`` and 0.38% (2.41 mV) on ``VSS``, within the
block's 0.5% share, on the engine's grid, so no strap was added.

=====================================  ==================  ==================
Figure                                 First placement     Final, run 022
=====================================  ==================  ==================
cells                                  38,881              39,983
SLVT share                             3.28%               5.22%
utilization, cells and SRAM of the     48.8% (band 48.0%   49.6%
core                                   to 49.5%)
=====================================  ==================  ==================

Sign-off counts 34,239 synthesized cells, with 10,448 registers. The die is fixed, so the
utilization is a result. The first placement holds the logic of release
1.4 and the spare groups in release 1.0's core, as the second revision's
does (48.7%), and the band of section 11.5 holds it. The repair's sizing,
buffers and the 657 hold buffers add 0.8 point. The spare grid is that of
the second revision, with the control units' regions derived again from
this layout's first trial (run 020). It gives 77 groups (1,309 cells), 2 of
them in the register file and 6 spare flops on ``ctrl_clk``, against the
second revision's 83, 3 and 12, because the grade's control units take
smaller boxes than release 1.0's (the register file 14 by 24 um against 13
by 33 um).

13.6 Verification and sign-off
------------------------------

Sign-off reads ``signoff/precoder_engine_fast.toml``, which includes the
grade's locked limits and the shared settings and names the grade's
functional constraints and the engine's scan-shift constraints as its
modes. The modes of the other levels stand in ``signoff/modes.toml``. Its
frozen table keeps the ports, pins, pin order and outline of release 1.0's
final DEF. Sign-off runs the 1.4 testbench on the RTL and on the synthesized
and final netlists, and its ``rtl`` and ``equiv`` checks compare the
netlist with the 1.4 sources. ``make signoff LEVEL=precoder_engine_fast``
runs the own checks of a revision without the clock drop-in (section 13.4),
and the floorplan and scan target check with its bad inputs, 19 in all,
which passed in run 022. The own latency check measured 6 to 9 cycles, a
quarter of the 17,280 weights each, on the final netlist.

14 Derivative on 128-word banks
===============================

The 128-word bank derivative lays out the function of release 1.4 again on
sixteen ``fakeram7_128x64`` macros in place of the eight
``fakeram_256x64``, two macros behind each bank wrapper. It runs at the
engine's clocks, in the engine's die and with release 1.0's pins, so that
the SoC can place it in the slot planned for ``precoder_engine``. Its level
is ``precoder_engine_sram128``, released as 1.6, and its views carry the
macro name ``precoder_engine_sram128``, because its memories, timing views
and power differ from the engine's.

The derivative changes the ECO 2 copies of the RTL and the testbench only
through the patches in ``derivatives/sram128/``, which ``make
sram128-sources`` applies to copies under ``build/sram128/``. A patch that
needs an offset or fuzz fails. The RTL patch rewrites the bank wrapper
``bank_sram``, adds the module ``bank_clock_gate`` and joins ``test_mode``
to each bank, and no other unit changes. The testbench patch adds the
checking model of the macro and the probes and checks of the latency bench
(section 14.6). The design file
``derivatives/sram128/design.json`` names the patched copies with the
engine's clocks of 0.904225 and 1.80845 ns and the macro
``fakeram7_128x64``. The functional and scan-shift constraints
(``constraints/precoder_engine_sram128_func.sdc`` and
``constraints/precoder_engine_sram128_scan.sdc``) are the engine's, with the
10% SRAM derate on ``fakeram7_128x64``. The settings file sources those of
the engine's second revision, so the die, core, pins, power grid, density
target and spare plan are those of ``precoder_engine_rev2``, and it adds the
memories, the utilization band, the drop case and the bank clocks.

The register map, the function, the throughput in cycles and the 9-cycle
latency are those of release 1.4, and ``REVISION`` reads the release of the
function, as in the faster grade. The interface's patch for the derivative
(``derivatives/sram128/doc.patch``, applied by ``make sram128-doc`` to the
faster grade's copy) lists release 1.6 among the releases that read 0x0104.
The targets of section 2 hold as in the second revision, with the
utilization band of section 14.3. The power is held to release 1.4's
75.26 mW at the workload, the budget of the engine's slot, and the drop
case takes 4 mW on each macro (section 14.5).

14.1 Memories and bank map
--------------------------

The macro has the timing and power tables of ``fakeram_256x64``, half its
words and one address bit less. The two macros are listed in the following
table.

=====================  ======================  ======================
Item                   Engine                  Derivative
=====================  ======================  ======================
macro                  ``fakeram_256x64``      ``fakeram7_128x64``
words x bits           256 x 64                128 x 64
address bits           8                       7
size                   16.72 x 42.0 um         16.72 x 21.6 um
macros                 8, one a bank           16, two a bank
SRAM area              5,617.9 um2             5,778.4 um2
clock pin              25 fF                   25 fF
leakage, typical view  0.129 mW a macro        0.129 mW a macro
=====================  ======================  ======================

The ports keep their banks and slots of section 4.2, and the bank address
stays {table[1:0], slot[1:0], row[3:0]}. Bit 7, the high bit of the table,
chooses the macro, and bits 6:0 address both macros of the bank, as listed
in the following table.

=====  ==============  ===============  ======================
Table  Address bit 7   Macro            Macro address, 6:0
=====  ==============  ===============  ======================
0      0               ``u_ram_lower``  0 to 63
1      0               ``u_ram_lower``  64 to 127
2      1               ``u_ram_upper``  0 to 63
3      1               ``u_ram_upper``  64 to 127
=====  ==============  ===============  ======================

Every read and load beat reaches one macro of its bank, the one that its
table names, and the other macro stays idle in that cycle.

14.2 Wrapper and its timing
---------------------------

The wrapper keeps one set of pin registers, whose address bits 6:0, write
data and write enable drive both macros. Two enable registers take the
access of the cycle for the half that bit 7 of its address names, the read
address when a read is issued and the write address otherwise. Each is the
``ce_in`` of its macro and the enable of the macro's clock gate. The read
data pass a 64-bit 2:1 select at the wrapper's output. The registers are
listed in the following table.

==================  ============================  ===============================
Register            Loads                         Drives
==================  ============================  ===============================
``ce_q``, ``we_q``  every edge, reset to 0        ``we_in`` of both macros
                                                  (``we_q``), the select
                                                  register's load
``addr_q``          at a read or write, as in     bits 6:0 to both macros, bit 7
                    release 1.4                   to the select register
``wd_q``            at a write, as in release     ``wd_in`` of both macros
                    1.4
``ce_lower_q``      every edge, reset to 0        ``ce_in`` and gate enable of
                                                  ``u_ram_lower``
``ce_upper_q``      every edge, reset to 0        ``ce_in`` and gate enable of
                                                  ``u_ram_upper``
``rd_upper_q``      ``addr_q[7]`` at an edge      the 2:1 select of the read data
                    with ``ce_q`` high and
                    ``we_q`` low, no reset
==================  ============================  ===============================

The select register loads at the macro's read edge (edge 0 of section 4.3)
and holds through writes, so it changes together with ``rd_out`` and names
the macro whose data the center captures at edge 1. Loaded at the issue of
a read, it would turn to the next read's half one edge before the capture
of two reads back to back in different halves.

Each macro is clocked through ``bank_clock_gate``, which instantiates
``ICGx8DC_ASAP7_75t_R``, the strongest gate of the library. The layout swaps
it for its LVT flavour, ``ICGx8DC_ASAP7_75t_L`` (section 14.4). The gate is
enabled by the macro's registered ``ce_in`` and opened by ``test_mode``. It
is not opened by reset, unlike the gates of ``clock_gate``, because the
macro must see no edge without ``ce_in``, and both enable registers are 0
during reset.

The read path runs from the macro's clock through ``rd_out`` and the select
to the capture registers at the center, within the budget of section 7. It
had about 480 to 550 ps of slack at SS at global route in the trials (run
024). Sign-off's setup at SS in ``func`` is +28.3 ps and its hold at FF
+9.1 ps (run 025).

14.3 Floorplan and pin channels
-------------------------------

Each pair of macros stands where the engine's bank stood, in the rows,
slots and orientations of section 6. The two macros of a bank are stacked
along the pin edge, 2.16 um apart, and both are turned alike, so that their
pins face the bank's pin channel. The upper macro lines the core edge and
the lower macro stands toward the middle band, because the workload reads
table 1, whose data then take the shorter wire to the capture registers.
The rows are compared with the engine's in the following table.

================================  ===================  ========================
Item                              Engine               Derivative
================================  ===================  ========================
bank height                       42.0 um              45.36 um, two macros
                                                       and the gap
pins on a bank's pin edge         139                  276, at 0.144 um pitch
pin channel                       16 um                16 um
keep-out around the banks         1.08 um              1.08 um
density target                    0.60                 0.60
utilization, first placement      48.7% (second        49.7%
                                  revision)
utilization band                  48.0% to 49.5%       48.5% to 51.0%
================================  ===================  ========================

The stacks are 3.36 um higher than the engine's banks, so the middle band
is 6.7 um lower. The larger macros add 0.6 point of utilization to the
second revision's, and the band is moved up to hold the first placement.

The gap and the channel follow from the global-route congestion of the
trials (run 024). With abutting macros the first trial overflowed 3 gcell
edges on M6 at the pin edges of the inner banks (1, 2, 5 and 6), where the
table loader's write data and the pin registers' data cross the banks.
Above a macro only M6 is free for horizontal wires, and its straps cross
every 2.16 um. Channels of 18 and 20 um and a keep-out of 2.16 um moved the
overflow about without removing it. The abutting edge also broke the M4
spacing at the upper macro's ``rd_out[0]``, 0.048 um from its edge, in
eight places. A gap of 2.16 um holds no row, because both keep-outs cover
it, and its M2 and M4 tracks cross the bank. With that gap the global
route has no overflow and the channels reach at most 100% on M3, M5 and M7
at the pin edges, so the channel width and the density target are kept
from the engine.

14.4 Clock gates and bank clocks
--------------------------------

In the engine each bank is clocked from a buffer of its own, fed three
levels above its nearest register leaf (section 5). In the derivative each
macro's clock net is the output of its gate. The clock tree stage's bank
step therefore takes each gate's ``CLK`` pin off the root before the trees
are built. Afterwards a ``BUFx12f_ASAP7_75t_L`` at the driver of the net
four buffer levels above the register leaf nearest to the macro drives the
gate's clock input, and the gate stands beside the macro's clock pin. The
step swaps the gate for ``ICGx8DC_ASAP7_75t_L``, about 7 ps faster at FF
than the RTL's RVT cell. The pin registers of each bank take their clock
one ``BUFx8_ASAP7_75t_L`` later, one buffer for each leaf that they share,
placed at their mean position, and the ``core_clk`` port drives a
``BUFx12f_ASAP7_75t_L`` fixed at its pin, which drives the wire to the
root.

Fed directly, the gate's 5.75 fF input hung at the end of a long wire on a
net high in the tree, and that input and the tree's nets around it reached
105 ps of slew at SS. Fed through the buffer, the tree's net sees one
2.26 fF input and a short stub, and the buffer drives the long wire. The
lead is the mean arrival at a macro's pin registers less the arrival at its
clock pin, which ``make bank-clocks`` reports for each macro at SS, TT and
FF. The trials of run 024 and the final layout are listed in the following
table.

===========================================  ================  =======================
Bank clocks                                  Smallest lead,    SRAM-input hold
                                             FF                buffers
===========================================  ================  =======================
RVT gate fed 3 levels up, run 024            12.1 ps           768
LVT gate fed 3 levels up, run 024            14.1 to 19.0 ps   439 to 756
LVT gate fed 3 levels up, register delay,    34.1 ps           21
run 024 (105 ps of slew at SS)
LVT gate behind a buffer at the feed, 4      35.1 ps    0
levels up, register delay, final layout of
run 025
===========================================  ================  =======================

Fed two levels up, the gate led by 3.9 ps, and fed four levels up without
the buffer, it took a long wire from its feed and 810 buffers. Release
1.3's engine leads its registers by 29.0 to 34.3 ps at FF by the same
measure (run 006 gave 20.7 ps by another) and took 54 SRAM-input hold
buffers. The project's gate cell, ``ICGx2``, would drive the 25 fF clock
pin at about 188 ps of slew at SS, and its delay would turn that lead into
a lag (Precoder Engine Design Review, section 4).

The own clock check holds every clock tree pin to a slew of 60 ps in every
mode and corner (``clock_slew_limit`` in the settings), each macro clock pin
and each gate output included. The largest slews are listed in the
following table.

===========================================  ===============  ===============  ===============
Largest clock slew, final layout, run 025    SS               TT               FF
===========================================  ===============  ===============  ===============
gate outputs and macro clock pins            43.5 ps          28.9 ps          21.1 ps
every clock tree pin                         57.5 ps          53.1 ps          52.6 ps
===========================================  ===============  ===============  ===============

The largest slew at a tree pin lies at the clock input of bank 3's upper
gate, at the end of the wire from its buffer. With the gates fed directly,
that pin and the tree's nets around it had reached 105 ps at SS (run 024).

14.5 Power and drop
-------------------

The Liberty view of either macro charges about 2.98 mW of clock power at TT
to a macro on every cycle that its clock runs. The engine's banks are
clocked on every cycle. Behind its gate, a macro's clock runs only on its
accesses, and a bank is read in one cycle of four while the weights stream
(section 4.2), so the sixteen gated clocks draw about 8 x 2.98 / 4 = 6.0
mW. The locked limits give each macro 2.0 mW, half of a bank's 4 mW,
because a pair makes at most one access a cycle. The banks are estimated
in the following table.

====================================  ======================  ======================
Banks, TT, workload                   Engine, run 006         Derivative, estimate
====================================  ======================  ======================
locked power                          32.0 mW, 4.0 mW a bank  32.0 mW, 2.0 mW a
                                                              macro
Liberty view, clock and pins          23.95 mW                about 6.0 mW
Liberty view, leakage                 1.03 mW                 2.1 mW
banks in all                          56.98 mW                about 40 mW
====================================  ======================  ======================

With the logic of release 1.4 (18.3 mW, its 75.26 mW less the banks), the
derivative is expected at about 58.5 mW against the goal of 75.26 mW. These
figures rest on the SRAM's typical view and are estimates. Sign-off
measured 58.29 mW at TT on the workload (run 025).

The locked 2.0 mW cannot size the drop, because the workload reads table 1
alone and the upper macros then draw no current in it. The specification's
case therefore puts 4 mW on each of the sixteen macros, set in the level's
settings as ``drop_macro_mw``. Static drop is linear in the currents, so
this case bounds every split of a pair's accesses and every mix of halves.
It is held within 3% per rail and the block's 0.5% share of section 6.
``make drop`` at SS with the workload's activity read 0.30% (1.90 mV) on
``VDD`` and 0.32% (2.04 mV) on ``VSS`` on the engine's grid (run 025).

14.6 Verification and sign-off
------------------------------

Sign-off reads ``signoff/precoder_engine_sram128.toml``, which includes the
derivative's locked limits and the shared settings, declares
``fakeram7_128x64`` with the bench's checking model, and names the
derivative's functional and scan-shift constraints as its modes. The
``fakeram_256x64`` entry stands in ``signoff/banks_256.toml``, which only
the levels on 256-word banks include. Its frozen table keeps the ports,
pins, pin order and outline of release 1.0's final DEF. Sign-off runs the
patched testbench on the RTL and on the synthesized and final netlists, and
its ``rtl`` and ``equiv`` checks compare the netlist with the patched
sources.

``make signoff LEVEL=precoder_engine_sram128`` runs the own checks of a
revision without the release 1.0 clock drop-in check, as the faster grade
does, and the floorplan and scan target check, 19 in all. They are listed
in the following table, and each runs with its bad input.

==============  ===========================================================
Check           Content
==============  ===========================================================
scan            every chain of the final netlist traced and shifted
reset           the four-state reset of the RTL and the netlist, and resets
                from random start states
latency         at most 9 cycles in netlist simulation, with the sixteen
                macros probed
cell mix        SLVT share and utilization
clock           balance at every corner and mode, and the settings' 60 ps
                slew at every clock tree pin
spares          every spare cell as the spare stage listed it
drop            the specification's case, 4 mW a macro, in the 0.5% share
floorplan       the bank rows and stacks, their orientation, channels and
                keep-outs, and the utilization band
==============  ===========================================================

The kit's model of ``fakeram7_128x64`` is an empty black box, so every
simulation takes the bench's checking model of the macro. It reads and
writes as the model of ``fakeram_256x64`` does, and its output is unknown
after a write and after an edge without ``ce_in``. It also raises an error
at a rising clock edge with ``ce_in`` low in functional mode, since behind a
closed gate such an edge means an ungated clock. The model has no
``test_mode`` pin, and sign-off also builds it on its own, where no name
above it resolves, so a bench that holds ``test_mode`` high starts with
``+test_mode``, as the own scan check does. The check is armed by the
macro's first falling clock edge, so that an unknown clock before the reset
and a gate latch from a random start state cannot raise it.

Behind a gate the macro holds a read until its next edge, so a capture in
the wrong cycle would read valid data. The latency bench therefore probes
both macros of every bank and holds the checks of the macro pairs, as
listed in the following table.

=======================  ==========================================================
Check                    Failure
=======================  ==========================================================
capture                  a capture at the center where the macro that the bank's
                         select names did not read exactly one cycle before, or
                         where the select is unknown
select                   a select register that changes at an edge without a read
                         of its bank
=======================  ==========================================================

``make sram128-mutants`` runs the latency bench, ``+test=loads`` and
``+test=random +seed=1`` on eight mutants of the wrapper, and fails where a
mutant passes all three. The mutants load the select from bit 6 or at every
access, enable both macros at every access, send writes to the other half,
enable the upper macros on idle cycles whenever the address bit 7 in front
of them is high, and hold the lower gate's enable at 1, at 0 or one cycle
late. The idle-cycle mutant is the one that survived sign-off's bench in
runs 025 and 026 (its mutant 98, the ``rd_en | wr_en`` term of
``ce_upper_q`` stuck at 1 in bank 7): it changes only power and the macro's
idle read data, which no port shows, and the latency bench catches it
because every macro read must pair with a weight. The checks of
the sources and the layout and their results are listed in the following
table.

===============================  ============================  =====================
Check                            Input                         Result
===============================  ============================  =====================
``make sram128-bench``           patched RTL                   12 of 12 runs pass
``make sram128-latency``         patched RTL                   pass, 6 to 9 cycles, 4,320 weights each
``make sram128-mutants``         eight mutants of the wrapper  8 of 8 caught
``make front-sram128``           sign-off's lock, design,      design, bench, coverage,
                                 bench, coverage and mutants   mutants pass
own checks in ``make signoff``   final layout of run 025       19 of 19 pass
own latency check                final netlist of run 025      6 to 9 cycles, 4,320 weights each
===============================  ============================  =====================

15 Third revision with gated bank clocks
========================================

The engine clocks its eight ``fakeram_256x64`` on every cycle, and the
SRAM's Liberty view charges 1.345 pJ to every clock edge, enabled or not, so
each macro draws about 2.98 mW of clock power at TT and 1105.92 MHz whatever
it does. The third revision lays out the function of release 1.4 again with
a clock gate in front of each bank macro, in the engine's die and with its
pins and spare plan, as a drop-in replacement under the released macro name
``precoder_engine``. Its level is ``precoder_engine_rev3``, released as 1.7,
with its own build folder, settings file, sign-off configuration, record
row and views. ``REVISION`` reads the release of the function, as in the
faster grade, and the interface's patch for the revision
(``revisions/rev3/doc.patch``, applied by ``make rev3-doc`` to the
derivative's copy) lists release 1.7 among the releases that read 0x0104.
Every target of section 2 holds unchanged, and the power at the workload is
held to at most 60.0 mW, 20% below the second revision's 75.26 mW.

The revision changes the ECO 2 copies of the RTL and the testbench only
through the patches in ``revisions/rev3/``, which ``make rev3-sources``
applies to copies under ``build/rev3/``; a patch that needs an offset or
fuzz fails. The bank clock gate has one source, ``gates/bank_clock_gate.sv``,
which the revision and the 128-word bank derivative both copy beside their
patched RTL, and the derivative's patched sources and layout are unchanged
by it. The design file ``revisions/rev3/design.json`` names the patched
copies with the engine's clocks. The engine's functional and scan-shift
constraints apply unchanged: the gates are library clock-gating cells, which
the timer checks by their own setup and hold arcs, so nothing is added. The
settings file sources those of the second revision and adds the bank
clocks, the clock cells at the pins, the spare regions derived for this
layout and the clock-pin slew of the own clock check.

15.1 The change
---------------

Each bank wrapper gains one ``bank_clock_gate`` in front of its macro's
clock pin (``g_bank[N].u_bank.u_gate``, the library's strongest gate,
``ICGx8DC``), enabled by the registered ``ce_in`` that the macro already
takes and opened by ``test_mode``. The gate latches its enable while the
clock is low, so the macro sees a rising edge exactly in the cycles in which
it samples ``ce_in`` high, as before, and no edge otherwise. The slots,
load rules, stage plan, latency, throughput and the cycle behaviour at every
port are those of release 1.4.

Section 5 opens every clock gate while its domain is in reset. The bank
gates are the exception: their enable is the pin register ``ce_q``, which
the core domain's reset clears, so they stay closed during reset, because
the macro has no reset and must see no edge without ``ce_in``. In scan
shift ``test_mode`` opens them as it opens every other gate.

Behind its gate the macro's read data hold until the bank's next access,
where the ungated macro saw an edge without ``ce_in`` one cycle after the
read, so a capture at the center one cycle late would take the same 64
bits. The capture must still follow the read edge by exactly one cycle, and
the bench's copy is changed where the gate forces it, as listed in the
following table. Every check of the 1.4 bench stays.

=========================  ==========================================================
Bench item                 Change
=========================  ==========================================================
macro model                the checking model of ``fakeram_256x64`` raises an error at
                           a rising clock edge with ``ce_in`` low in functional mode;
                           test mode comes from ``+test_mode``, so a bench that holds
                           ``test_mode`` high without it fails on that error
held read data             the same model makes ``rd_out`` unknown a quarter period
                           after the core clock edge that follows each of its edges,
                           unless a newer edge has come, with the period from
                           ``+period_ns``, which sign-off passes to every run
capture check              the latency bench fails where a capture at the center does
                           not follow a read of every bank's macro by one cycle, on
                           the patched RTL (``make rev3-latency``, in CI) and on the
                           final netlist (``make own-latency`` in ``make signoff``)
scan shift check           the shift bench counts the rising edges at the eight macro
                           clock pins while it shifts and fails unless there is one
                           a shift cycle
idle bench                 a new bench dumps an idle window of a netlist for the idle
                           power, and fails where a macro clock pin sees an edge in it
power workload             unchanged, so that the power of 1.4 and 1.7 comes from the
                           same activity
=========================  ==========================================================

``make rev3-mutants`` runs the latency bench, ``+test=loads`` and
``+test=random +seed=1`` on seven mutants of the change and fails where one
passes all three: the gate's enable held at 1 (an ungated clock) or at 0,
taken one cycle late or from the unregistered request, the macro enabled on
idle cycles, the capture at the center one cycle late, and the capture and
the crossbar load both one cycle late. The gate whose ``test_mode`` input is
tied low changes nothing in functional mode, so it is the bad input of the
scan shift check on a netlist (``make own-scan-gate-case``).

15.2 Clocks and hold
--------------------

The gate adds its delay to the macro's clock, which would cancel the
macro's lead over its pin registers and bring back the SRAM-input hold
buffers. The clock tree stage's bank step for gated macros, as built for
the derivative (section 14.4), takes each gate's clock input off the root
while the trees are built, swaps the gate to its LVT flavour, places it at
its macro's clock pin in the pin channel and feeds it from a
``BUFx12f_ASAP7_75t_L`` at the driver of the net four buffer levels above
the register leaf nearest to the macro, and the pin registers of each bank
take their clock one ``BUFx8_ASAP7_75t_L`` later. The cells behind both
clock ports stand at their pins, because the tree builder placed the
``core_clk`` root 7 um from its pin in the first trial, and the port's wire
then loaded the pin with 3.08 fF at SS and 3.53 fF at FF, above release
1.0's (run 027).

The drop-in rules of section 11 hold against release 1.0: the frozen
table, the views, the mean insertion of both clocks within 10 ps of release
1.0's at SS, TT and FF, and both clock pin loads no larger than release
1.0's at SS and at FF. The figures of the final layout are listed in the
following table.

The clock tree stage grows the driver of every clock net with a load pin
over 50 ps of slew on the placement estimate at SS to the next larger cell
of its kind (``clock_tree_slew_target``), and puts a ``BUFx12f`` repeater
halfway between each gate's buffer and the gate (``bank_gate_repeater_cell``).
In trial 3 all eight gates were fed from the net under the root at the
centre of the die, and their clock inputs, at the end of 60 to 80 um of
wire, reached 69 ps at SS, while the leaves behind the normalizer's input
gate reached 70.6 ps; the trials of run 027 showed that the gates' inputs
took their slew from the wire, so a larger buffer did not help and a buffer
moved toward the gate put the wire on the feed net.

=============================================  ================  ================  ================
Final layout, run 028                          SS                TT                FF
=============================================  ================  ================  ================
smallest bank clock lead (at least 29.0 ps)    66.1 ps           50.3 ps           40.8 ps
largest slew, gate outputs and macro clock     44.3 ps           29.8 ps           22.0 ps
pins
largest slew, every clock tree pin             58.5 ps           50.8 ps           48.6 ps
``core_clk`` mean insertion (release 1.0)      223.5 (221.7)     169.2 (164.8)     138.9 (133.5)
``ctrl_clk`` mean insertion (release 1.0)      234.4 (227.4)     171.7 (168.3)     135.1 (133.4)
``core_clk`` pin load (release 1.0)            2.48 (2.96) fF    not held          2.94 (3.42) fF
``ctrl_clk`` pin load (release 1.0)            0.632 (0.647) fF  not held          0.702 (0.724) fF
=============================================  ================  ================  ================

The mean insertion stays within 7.0 ps of release 1.0's at every corner
(``ctrl_clk`` at SS), and both pin loads lie below release 1.0's at SS and at
FF. The lead is the mean arrival at a macro's pin registers less the
arrival at its clock pin, on the extracted wires (``make bank-clocks`` on
the routed stage). Hold is repaired by class, as in the second revision.
The classes on the routed stage are listed in the following table, against
release 1.3's 54 buffers on the SRAM inputs.

==================  ========  =========  ==============
Class               Buffers   Ends       Worst at FF
==================  ========  =========  ==============
SRAM inputs         15        592        +26.5 ps
scan shift          214       10,582     +10.3 ps
input ports         167       186        +11.4 ps
between the clocks  14        119        +30.3 ps
within core_clk     1         9,989      +13.3 ps
==================  ========  =========  ==============

15.3 Power
----------

In the workload each bank is read one cycle in four while the reports run.
With the gates, each macro's clock runs on its accesses only, so the banks
should draw the 32 mW of the specification's 4 mW on each macro, about
8 x 2.98 / 4 = 6.0 mW of Liberty clock power and about 1.0 mW of leakage
that no gate removes, about 39.0 mW in all, and the revision about 57.5 mW
with the rest of the engine unchanged at about 18.4 mW. The locked goal is
at most 60.0 mW. These figures rest on the SRAM's typical view and are
estimates. Sign-off's measurement of run 028 is broken down below by ``make
power-units`` (``scripts/power_units.py``), which groups sign-off's
instance power into the macros, their gates, the clock network, the spares
and the logic by unit, the unit of a synthesized or repair cell being that
of the unit picture.

===================================================  ============  ============================
Power at the workload, TT, run 028                   Measured      Plan
===================================================  ============  ============================
macros, the specification's 4 mW on each             32.00 mW      32.0 mW
macros, Liberty clock and pin power                  5.80 mW       about 6.0 mW (23.9 mW
                                                                   ungated, run 006)
macros, leakage                                      1.03 mW       1.0 mW
bank clock gates                                     0.05 mW       a few microwatts each
clock network (tree, delay and gate buffers, the     4.91 mW       \-
engine's own clock gates)
MAC lanes and adder tree                             7.73 mW       \-
read scheduler and crossbar                          1.58 mW       \-
bank pin registers                                   0.97 mW       \-
basis expansion, normalizer                          0.94, 0.68    \-
                                                     mW
report parser, output stage, table loader            0.63, 0.38,   \-
                                                     0.34 mW
spare cells, register file, coefficient store,       0.27 mW       \-
other cells
total (leakage 1.06 mW, switching and internal       57.31 mW      about 57.5 mW, goal at most
56.24 mW)                                                          60.0 mW
===================================================  ============  ============================

The banks took 38.83 mW against the plan's 39.0 mW, and the rest of the
engine 18.47 mW against its 18.4 mW; against the second revision's 75.26 mW
the revision saves 17.95 mW (24%), the Liberty clock power of the gated
macros. The logic's leakage is 0.03 mW at TT; nearly all the leakage is the
macros'. The next lever is the clock of registers that load rarely: the
bank pin registers, the report parser and the table loader draw 1.79 mW of
internal power at their clock pins at the workload with 0.15 mW of
switching, and 1.57 mW at idle (section 15.4), and gating them by their
load enables would recover most of it, about 3% of the total. The clock
network's 4.91 mW is the larger item but runs every cycle that the MAC
lanes work. The 32 mW of the specification's bank power is not a lever of
this layout.

15.4 Idle power
---------------

The views carry no power, and sign-off measures none at idle, so the idle
power is the project's own. ``make idle-power`` simulates the final netlist
in the idle bench: both resets for 16 cycles, 64 cycles to settle with
every stream and register port idle and ``test_mode`` low, then a dumped
window of 4,096 core clock cycles, in which the bench counts the edges at
the eight macro clock pins and fails unless there are none. The timer
reads the dump with the routed stage's extraction at TT and reports the
power of every cell. ``make idle-power-case`` raises ``test_mode`` before
the window, which opens every gate, and must fail. The specification's 4 mW
of an active bank is not added, since no bank is accessed.

The idle power of the final layout of run 028 is listed below against the
workload's.

===================================  ==============  ==============
Group, TT                            Idle window     Workload
===================================  ==============  ==============
clock network                        3.50 mW         4.91 mW
macros, leakage and Liberty power    1.03 mW         6.83 mW
macros, the specification's 4 mW     not added       32.00 mW
bank pin registers                   0.66 mW         0.97 mW
report parser                        0.62 mW         0.63 mW
read scheduler and crossbar          0.34 mW         1.58 mW
table loader                         0.30 mW         0.34 mW
spare cells                          0.18 mW         0.18 mW
MAC lanes, adder tree and the rest   0.21 mW         9.87 mW
total                                6.85 mW         57.31 mW
===================================  ==============  ==============

With every bank gate closed, the macros draw only their leakage, and the
clock network, which runs whenever ``core_clk`` does, is half of the idle
power. The registers that take no new data at idle but are clocked each
cycle (the bank pin registers, the report parser and the table loader)
draw 1.57 mW, the lever named in section 15.3.

15.5 Drop
---------

The drop cases stay those of the engine, 4 mW on each of the eight macros,
because a bank at its peak still draws the active bank's power, within 3%
per rail and the block's 0.5% share.

``make drop`` at SS with the workload's activity and 4 mW on each macro
read 0.26% (1.66 mV) on ``VDD``, at the ``core_clk`` tree's central buffer,
and 0.24% (1.53 mV) on ``VSS`` (run 028), within the block's 0.5% share, and
sign-off's case read 0.22% and 0.20%. The grid is the second revision's.

15.6 Verification and sign-off
------------------------------

Sign-off reads ``signoff/precoder_engine_rev3.toml``, which includes the
revision's locked limits, the shared settings and the engine's modes, and
declares ``fakeram_256x64`` with the patched checking model. It does not
include the shared 256-word entry, which names no model, so the revision is
the first level on 256-word banks whose sign-off simulates the checking
model; the released levels keep their entry. Its frozen table keeps the
ports, pins, pin order and outline of release 1.0's final DEF, and its
``rtl`` and ``equiv`` checks compare the netlist with the patched sources.

``make signoff LEVEL=precoder_engine_rev3`` runs the own checks of a
revision with the drop-in clock check, the floorplan and scan target
check, the shift check's case of gates that ``test_mode`` does not open,
and the power breakdown and idle power, each check with its bad input.

=================  ==========================================================
Check              Content and result in run 028
=================  ==========================================================
scan               every chain traced and shifted; the eight macro clock pins
                   saw 2,392 edges in 2,392 shift cycles; with the gates' test
                   inputs tied low the count fails while the chains shift
reset              the four-state reset of the RTL and the netlist, and
                   resets from random start states
latency            6 to 9 cycles in netlist simulation, 4,320 weights each,
                   and 4,320 captures each one cycle after a read of every
                   bank
cell mix           SLVT 2.14% at the first placement and 2.78% final
clock              balance at every corner and mode, every clock tree pin
                   within 60 ps (58.5 ps at SS)
drop-in clock      insertion within 10 ps of release 1.0's and both pin loads
                   no larger, at SS, TT and FF
spares             67 groups, 1,139 cells, 16.70 um at most to a group
drop               the specification's case, 4 mW a macro, in the 0.5% share
floorplan          48.6% at the first placement, bank rows, channels,
                   keep-outs
power              the workload's breakdown by group, and the idle power with
                   its open-gates case
=================  ==========================================================

Sign-off gave SIGNOFF PASS with 29 checks passed in run 028, its mutant
check catching 30 of 30 and 20 of 20 control mutants with no survivor. The
checks of the sources are listed in the following table.

===============================  ============================  =====================
Check                            Input                         Result
===============================  ============================  =====================
``make rev3-bench``              patched RTL                   12 of 12 runs pass
``make rev3-latency``            patched RTL                   pass, 6 to 9 cycles,
                                                               4,320 captures
``make rev3-mutants``            seven mutants of the change   7 of 7 caught
``make front-rev3``              sign-off's lock, design,      5 of 5 pass, no
                                 bench, coverage and mutants   survivor
``make own-scan-gate-case``      netlist with the gates' test  fails on the macro
                                 inputs tied low               clock count
===============================  ============================  =====================

The late-capture mutants fail sign-off's ``+test=loads`` and
``+test=random`` runs on the patched sources with unknown weights, from the
model's held-data expiry, and the latency bench's capture check. The mutant
of a macro enabled on idle cycles fails the latency bench alone, since
every macro read must pair with a weight. A first form of the model, with
an intra-assignment delay, passed the project's simulator but failed
sign-off's bench with stale rows (run 027, section 4).

16 Release 1.8
==============

Release 1.8 mends five faults of the function that every level carried up
to release 1.7, and lays out the four released macros again from the
mended sources, each with its own limits and settings unchanged. Its
levels read 0x0000_0108 in ``REVISION``.

16.1 Repairs
------------

The repairs are listed in the following table. Each fault has a testbench
run that failed on release 1.7's sources and passes on release 1.8's.

=============================  ======================================  =============================
Fault                          Mend                                    Run
=============================  ======================================  =============================
a load took a table that       holder count of four bits for the       ``+test=holds``
eight one-set reports still    eight reports that can hold a table
read, as the three-bit count   (section 4.2)
wrapped
a waiting load took up to two  the load port's ready falls for the     ``+test=load_wait``
beats after its header         cycle after each header and while its
                               load waits
a header still in the load's   a buffered header makes grants and      ``+test=load_order``, with
input buffers did not hold     rejects on its table wait               headers 0 to 6 cycles after
back later reports                                                     beat 3
a set below the power floor    a floor set takes the root and          ``+test=floor_rate``
left the normalizer early and  scaling steps of any other set
the output paused 5 to 13
cycles
``STATUS`` busy read 0 while   busy adds the parser's commit, the      ``+test=busy``
a set was in the basis         basis expansion's set in work and the
expansion or the normalizer    normalizer's set before its output
=============================  ======================================  =============================

The design files list the new runs with the loads run and the stall run
(``+test=loads,holds,load_wait,load_order`` and
``+test=stall,floor_rate,busy``), since sign-off takes at most twelve runs.

16.2 Levels
-----------

The macros of release 1.8 are listed in the following table. Each is a new
layout with the settings, limits and drop-in rules of its last release.

================================  ===========================  ====================================
Level                             Macro name                   Sources
================================  ===========================  ====================================
``precoder_engine_rev3``          ``precoder_engine``          ECO 2 sources patched for gated
                                                               bank clocks (section 15)
``precoder_engine_compact_rev2``  ``precoder_engine_compact``  ECO 2 sources
``precoder_engine_fast``          ``precoder_engine_fast``     ECO 2 sources, at 1228.8 MHz
``precoder_engine_sram128``       ``precoder_engine_sram128``  ECO 2 sources patched for 128-word
                                                               banks (section 14)
================================  ===========================  ====================================

The derivative's second revision now takes the ECO 2 sources, so the
compact macro carries ``REVISION`` from a new layout instead of the
metal-only change of section 12. The levels ``precoder_engine`` and
``precoder_engine_compact`` lay out the base sources in the released dies
with the released pins, and serve as the start of each frozen table. Every
level places its pins from the pin table of its die (section 9.4), since
the pin placer moved 274 of the 308 pins of the base level for the mended
netlist (run 031).
The ECO 1 and ECO 2 levels and the engine's second revision are no longer
built. Their stages, scripts and patches stay in the repository and run at
commit f7effdc, where releases 1.0 to 1.7 rebuild.


16.3 Layouts
------------

The mended netlist moved the pins, the clock trees and the congestion of
the released layouts, and the steps below keep each macro within its
targets and drop-in rules. Each step acts only where a level's settings
give it, except the port buffers and the overflow check, which hold for
every level. The trials that set them are in run 032.

=================================  =============================================  ==========================
Step                               Rule                                           Levels
=================================  =============================================  ==========================
pins                               placed from the pin table of the released      all
                                   die (section 9.4)
clock trunk                        a trunk buffer at the root's place takes the   third revision, faster
(``clock_trunk_ports``)            root's loads, and the root goes to its pin     grade
                                   before the trees are balanced
balance margin                     ``ctrl_clk`` held 15 ps early on the           third revision
(``clock_balance_margin``)         placement estimate
clock driver growth                drivers grown to 50 ps on the placement        third revision, 128-word
(``clock_tree_slew_target``)       estimate                                       derivative
placement density                  0.59, against release 1.0's 0.60               base level, third revision
case ports in the routed repair    ``test_mode`` and ``scan_en`` released from    third revision
(``repair_case_ports``)            case analysis for the design repair
input port buffers                 every input port that the setup repair left    all
                                   on logic is buffered again
global route overflow              the stage fails on any overflow left           all
=================================  =============================================  ==========================

The figures of each macro are given in the Precoder Engine Releases,
section 9.

17 Release 1.9
==============

Release 1.9 mends a fault of the order of a report and a load on one table
that release 1.8 brought in, and lays out the four macros of section 16.2
again from the mended sources, each with its own limits and settings
unchanged. Its levels read 0x0000_0109 in ``REVISION``.

17.1 Repair
-----------

The repair is given in the following table. Its run failed on release 1.8's
sources in 11 of its 21 cases and passes on release 1.9's.

=============================  ======================================  =============================
Fault                          Mend                                    Run
=============================  ======================================  =============================
the header of a load taken     a buffered header holds off only the    ``+test=load_behind``, with
while the running load of its  requests made after it was taken, and   the running load ending, failing
table ended held off a report  ready stays low in the cycle in which   or cut, and the next header 1
that had requested the table   a request made before it is granted     to 7 cycles after its last
before it, and the report      as the header moves to the wait         beat
read the next load's rows      (section 4.2)
=============================  ======================================  =============================

The design files list the run with the loads run
(``+test=loads,holds,load_wait,load_order,load_behind``).

17.2 Layouts
------------

The layouts take the steps of section 16.3 and the steps below, which the
mended netlist called for (run 034). Each acts only where a level's
settings give it, except the redraw, which holds for every level.

===================================  =============================================  ==========================
Step                                 Rule                                           Levels
===================================  =============================================  ==========================
global route redraw                  where overflow is left, the route is drawn     all (the base compact
(``route_redraws``)                  again with the net order seeded by the         level and the 128-word
                                     attempt, up to three times, and the stage      derivative took a second
                                     fails on overflow left after the last          draw)
``core_clk`` root halfway to its     the cell behind ``core_clk`` moves half the    derivative's second
pin (``clock_pin_cell_share``)       way from its place in the tree to the pin      revision
case ports in the routed repair      as in section 16.3                             128-word derivative
(``repair_case_ports``)
clock repeaters in the routed        a clock net with a load over 55 ps on the      128-word derivative
repair (``clock_repeater_slew``)     routed wires takes a repeater halfway between
                                     its driver and its loads
===================================  =============================================  ==========================

The clock trunk of section 16.3 found one load under the root of
``core_clk`` on the third revision and the faster grade, and added none.
The figures of each macro are given in the Precoder Engine Releases,
section 10.
