..  ===========================================================================
..  design_review.rst  Findings against the plan and their cover
..  ===========================================================================

=====================================
Precoder Engine Design Review
=====================================

1 Findings
==========

The plan was reviewed against the requirements from three angles taken
separately: ordinary operation, limits and mode changes, and budgets. Each
finding gives a failing case. The table below lists every finding, its
severity, the fix made to the plan or the reason for none, and the test or
run that covers it. The covering runs are named by the testbench's plusargs
(``+test=...``) and by the flow's make targets.

======  ==========================================  ========  ==============================================  ==============================
Id      Failing case                                Severity  Fix or reason                                   Cover
======  ==========================================  ========  ==============================================  ==============================
O1      With 4 MAC lanes and one read per row,      serious   a build with fewer lanes reads each row twice,  ``make bench-4lane`` with the
        antenna 3 of a row reaches the output               one read per two antennas, and adds the first   latency bench; the 8-lane
        register at edge 13, against 9, and a                pass into the second pass's compress stage; 8   latency bench on RTL and
        report of 4 layers and 38 units takes               lanes is shipped and a 4-lane build is stated    netlist
        19,456 cycles                                       to miss the throughput target
O2      With credits equal to the FIFO depth, one   minor     no read is issued while the skid FIFO holds     ``+test=stall``; latency bench
        dropped ``tready`` cycle delays every                data, so later weights take the direct path
        later weight by a cycle
O3      A 16-port resource with ports 0 to 3 and    minor     reports use the 32-port numbering with the      ``+test=directed`` (wrapped
        8 to 11 puts both polarizations in banks            second polarization from port 16; a 12-port     windows), ``+test=malformed``
        0 to 3                                              resource is not served                          (bank collision)
L1      Clock gates block synchronous resets, so    serious   every gate is open while its domain is in       ``+test=reset_core``,
        gated groups keep power-up values                   reset, and the latch cycle counts in the        ``+test=reset_min``; gate-level
                                                            minimum reset length                            runs from random starts
L2      A one-cycle drop pulse at an odd core       serious   event flags and counters live in the core       ``+test=phases``
        edge is never sampled by ``ctrl_clk``,              domain and are read as levels; a clear lasts
        and two drops on consecutive edges count            one ``ctrl_clk`` cycle and acts once
        once
L3      One port, N3 = 2, bases 0 and 1 at equal    serious   coefficients keep 10 fraction bits, the         ``model/test_model.py``,
        amplitude and phase cancel at unit 1, and           reciprocal square root has a stated input      ``+test=directed``
        the reciprocal square root turns a few              range, and a set below the power floor of 256
        LSBs into a full-scale weight                       gives zero weights and ``FLOOR``
L4      The locked ceiling of 100,000 cells         serious   none: the figure is a ceiling, the outline      cell count at every synthesis
        admits 150,000 against the planned 50,000           comes from the measured area, and nothing is    in the runs table
                                                            padded
L5      A shift SDC that copies the functional      minor     in ``scan_shift`` every port but the clocks     ``make early`` in CI, both
        port delays fails every port                        has 3.0 ns in and out                           modes
L6      Asynchronous reset assertion lets one or    minor     resets are asserted and released                ``+test=reset_core``,
        two beats be handshaken after reset falls           synchronously, readies fall one edge before     ``+test=reset_ctrl``,
                                                            the domain resets, and every flop is a scan     ``+test=reset_min``
                                                            flop
B1      M6 and M8 are both horizontal, so with no   serious   vertical M7 straps join M6 to M8, counted out   sign-off ``grid`` and ``ir``;
        M7 straps the M9 pins reach no cell                 of the M7 signal budget                         floorplan check in CI
B2      The 4-lane latency miss, found again from   serious   as O1                                           as O1
        the budgets
R1      The report had no way to carry a zero       serious   a non-zero bit per layer, port and basis;       ``+test=directed`` (sparse
        coefficient: the 3-bit amplitude has no             where clear the coefficient is zero             report), ``+test=random``
        zero, so a sparse report of one strong
        coefficient gave 0.80 instead of 1.0
R2      With a wrapped window (ports 14, 15, 0,     serious   coefficients arrive in ascending port number    ``+test=directed`` (both
        1) the UE's coefficient order differs               and the UCI decoder reorders wrapped windows;   polarizations)
        from the bitmap's, and every coefficient            stated in the interface
        lands on the wrong port
R3      A load cut short by a core reset or an      serious   a table is valid only after a load of exactly   ``+test=malformed``,
        early ``tlast`` leaves a mix of two beam            513 beats; core reset marks every table         ``+test=reset_core``
        sets that a later report reads                      invalid; a report on an invalid table is
                                                            dropped with ``TABLE``
R4      After a core reset, the rest of an          serious   a start-of-packet ``tuser`` bit on both input   ``+test=reset_core``
        interrupted packet held valid by its                streams; after reset, beats are discarded
        source is taken as a new header                     until one has it set
R5      A skew of 25 ps between the two clock       serious   the interface limits the port-to-port skew to   ``make early`` (constraints);
        ports breaks a hold-clean crossing path             10 ps and the constraints add it to the         sign-off ``slack``
                                                            uncertainty between the clocks
======  ==========================================  ========  ==============================================  ==============================

2 Budgets that closed
=====================

The budgets that closed on recomputation were the SRAM read to the center
capture (about 305 of 904 ps), the SRAM inputs with hold padding (about 315
ps), the port budgets (467, 512, 558 and 874 ps inside the block), the stage
logic (about 450, 500 and 200 ps), the area (about 24,200 um2 at 48%, near 156
um square), the pins per edge (177 west, 68 north, 43 east, 20 south) and the
8-lane latency (antenna 3 at edge 9).
