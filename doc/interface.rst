..  ===========================================================================
..  interface.rst  Ports, stream formats and registers of the engine
..  ===========================================================================

===============================
Precoder Engine Interface
===============================

1 Overview
==========

The engine takes Type II port-selection reports and beam-table loads on two
64-bit AXI4-Stream inputs and returns one 64-antenna precoder per layer and
frequency unit on a 32-bit AXI4-Stream output. An AXI4-Lite slave on
``ctrl_clk`` holds the status, event and interrupt registers. Every stream
port is timed on ``core_clk``. Every input is registered next to its pin and
every output is driven by a register. Three ready inputs reach their
registers through a gate: ``m_axis_wgt_tready`` enables the output register,
and ``s_axil_bready`` and ``s_axil_rready`` clear the response valids, since
a registered ready would let one response be taken twice.
``s_axis_tbl_tvalid`` and ``s_axis_tbl_tuser`` reach the register of
``s_axis_tbl_tready`` through a gate, so that no beat is taken in the cycle
after a load header (section 6).

2 Ports
=======

The ports are listed in the following table. Directions are seen from the
engine.

=======================  =====  ======  =========  ====================================
Port                     Dir    Width   Clock      Function
=======================  =====  ======  =========  ====================================
``core_clk``             in     1                  core clock, 1105.92 MHz
``core_rst_n``           in     1                  core reset, active low
``ctrl_clk``             in     1                  control clock, 552.96 MHz
``ctrl_rst_n``           in     1                  control reset, active low
``s_axis_rpt_tdata``     in     64      core_clk   report beat
``s_axis_rpt_tuser``     in     1       core_clk   start of report
``s_axis_rpt_tlast``     in     1       core_clk   last beat of report
``s_axis_rpt_tvalid``    in     1       core_clk   beat valid
``s_axis_rpt_tready``    out    1       core_clk   beat accepted
``s_axis_tbl_tdata``     in     64      core_clk   table-load beat
``s_axis_tbl_tuser``     in     1       core_clk   start of load
``s_axis_tbl_tlast``     in     1       core_clk   last beat of load
``s_axis_tbl_tvalid``    in     1       core_clk   beat valid
``s_axis_tbl_tready``    out    1       core_clk   beat accepted
``m_axis_wgt_tdata``     out    32      core_clk   weight, I in 15:0, Q in 31:16
``m_axis_wgt_tuser``     out    8       core_clk   layer in 1:0, unit in 7:2
``m_axis_wgt_tlast``     out    1       core_clk   last weight of report
``m_axis_wgt_tvalid``    out    1       core_clk   weight valid
``m_axis_wgt_tready``    in     1       core_clk   weight accepted
``s_axil_aw*``           in     12+1    ctrl_clk   write address, ``awready`` out
``s_axil_w*``            in     32+4+1  ctrl_clk   write data and strobes, ``wready`` out
``s_axil_b*``            out    2+1     ctrl_clk   write response, ``bready`` in
``s_axil_ar*``           in     12+1    ctrl_clk   read address, ``arready`` out
``s_axil_r*``            out    32+2+1  ctrl_clk   read data and response, ``rready`` in
``irq``                  out    1       ctrl_clk   interrupt, active high level
``scan_en``              in     1                  scan shift enable
``test_mode``            in     1                  test mode, opens clock gates
``scan_in``              in     8                  scan chain inputs
``scan_out``             out    8                  scan chain outputs
=======================  =====  ======  =========  ====================================

The AXI4-Lite slave has no PROT signals and ignores the low two address bits.

3 Reports
=========

3.1 Beat layout
---------------

A report is 4 + 4L beats long, where L is its number of layers. The first
beat has ``s_axis_rpt_tuser`` set and the last has ``s_axis_rpt_tlast`` set.
Reserved bits are ignored. The header beats are laid out as follows.

====  =======  ==================================================================
Beat  Bits     Field
====  =======  ==================================================================
0     1:0      table select
0     3:2      number of layers minus one (L = 1 to 4)
0     9:4      N3, the number of frequency units (1 to 38)
0     47:16    port bitmap, bit p for port p (1 to 8 ports)
0     55:48    number of bases minus one, two bits per layer (layer l at 2l+1:2l)
1     63:0     basis indices of layers 0 and 1
2     63:0     basis indices of layers 2 and 3
3     31:0     reference amplitude codes, four bits per layer and polarization
====  =======  ==================================================================

In beats 1 and 2, basis m of layer l is the byte at bits 8j+5:8j of beat
1 + (l div 2), with j = 4 (l mod 2) + m. Bits 8j+7:8j+6 are reserved. In beat 3,
the reference amplitude code of layer l and polarization q is at bits
8l+4q+3:8l+4q. Polarization 0 holds ports 0 to 15 and polarization 1 holds
ports 16 to 31.

Beats 4 to 3 + 4L carry the coefficients, four beats per layer in layer order.
The selected ports are numbered k = 0 to 7 in ascending port number. The
coefficient of layer l, selected port k and basis m is byte 4 (k mod 2) + m of
beat 4 + 4l + (k div 2), and contains the fields below.

=====  ==========================================================
Bits   Field
=====  ==========================================================
2:0    differential amplitude code (0 to 7)
6:3    phase code (16-PSK, 0 to 15)
7      non-zero, where clear the coefficient is zero
=====  ==========================================================

Bytes for k at or above the number of selected ports, and for m at or above
the layer's number of bases, are ignored and taken as zero coefficients.

Coefficients arrive in ascending port number. Where the UE's port window
wraps (four ports from port 14 are 14, 15, 0 and 1), the UCI decoder must
reorder them, because the bitmap alone cannot tell the engine the UE's order.

3.2 Range and length rules
--------------------------

A report that breaks a rule below is dropped whole, and the drop counter
advances by one. The first rule found decides the event flag. Rules are
taken in the order in which their beats arrive, and in the order of the
table within one beat. The table is checked once beat 3 has passed the range
rules and did not end the report, so a report that also breaks a range rule
in beats 0 to 3 gives ``RANGE`` and one with ``tlast`` on beat 3 gives
``LENGTH``. A report cut short by ``tlast`` or ``tuser`` gives ``LENGTH`` unless a
range or table rule failed on the beats that did arrive.

===================================================  ==================
Rule                                                 Event on breach
===================================================  ==================
N3 from 1 to 38                                      ``RANGE``
1 to 8 ports, and at most one port in each bank      ``RANGE``
every used basis index below N3                      ``RANGE``
every reference amplitude code of a used layer       ``RANGE``
not 0
the selected table holds a complete load             ``TABLE``
exactly 4 + 4L beats, ``tlast`` on the last only     ``LENGTH``
===================================================  ==================

Port p lies in bank (p mod 4) + 4 (p div 16), so a bitmap with two ports in one
bank is a range error. Every codebook-legal window of at most four consecutive
ports modulo 16 in each polarization uses one port per bank. A 12-port
resource is not served, because its wrapped windows fall twice in one bank.

A beat with ``tuser`` set always starts a new report. A report still open at
that beat is dropped as a ``LENGTH`` error. A beat without ``tuser`` outside a
report is discarded and sets ``FRAMING``. After a dropped report, beats are
discarded quietly until ``tlast`` or a beat with ``tuser``. After a core reset,
beats are discarded quietly until one with ``tuser`` arrives, so the rest of a
report interrupted by the reset is never taken as a new one.

4 Table loads
=============

A load writes one whole table: a header beat with ``s_axis_tbl_tuser`` set,
whose bits 1:0 select the table and whose other bits are ignored, then 512
data beats, the last with ``s_axis_tbl_tlast``. Data beat i (from 0) carries
row r = i mod 16 of port p = i div 16. Weight w of the row, for antenna
4r + w, is at bits 16w+15:16w, with I at 16w+7:16w and Q at 16w+15:16w+8,
both in two's complement.

Each data beat writes one row of one bank at address
{table, slot, row}, where the bank is (p mod 4) + 4 (p div 16) and the slot is
(p div 4) mod 4.

A table is valid only after a load of exactly 513 beats. A load that ends
early, whose 513th beat lacks ``tlast``, or that meets a beat with ``tuser``
before its end leaves the table invalid and sets ``LOAD_ERROR``. A table is
also invalid after a core reset, because a reset can cut a load short. A
report that selects an invalid table is dropped with ``TABLE``. A beat without
``tuser`` outside a load is discarded and sets ``LOAD_ERROR`` without counting
a failed load. After a failed load, beats are discarded quietly until
``tlast`` or a beat with ``tuser``, and after a core reset until a beat with
``tuser``. A load that must wait for the holders of its table takes no beat
after its header until it has the table.

5 Weights out
=============

Reports leave in the order in which they arrive. Weights leave in order of
frequency unit, then layer, then antenna 0 to 63.
``tdata`` holds I in bits 15:0 and Q in bits 31:16, ``tuser`` holds the layer in
bits 1:0 and the unit in bits 7:2, and ``tlast`` marks antenna 63 of the last
layer of the last unit. A report of L layers and N3 units gives 64 L N3
weights. The output follows AXI4-Stream: ``tvalid`` stays high and ``tdata``
stays stable until ``tready`` is seen high.

The first weight of a report leaves once its first set has passed the
coefficient path, which takes up to 64 cycles in each of its stages. With ``tready`` held high and reports back to back, one weight
leaves in every cycle and a report of four layers and 38 units takes 9,728
cycles from the last weight of the report before it.

6 Requests that meet
====================

The outcome of every meeting on one resource is listed below.

===============================================  =======================================================
Meeting                                          Outcome
===============================================  =======================================================
report header and a running load on one table    the report waits until the load ends, then reads the
                                                 new weights or is dropped with ``TABLE`` if the load
                                                 failed
load header and a report that holds the table    the load waits until every report that holds the table
                                                 has issued its last bank read
load waiting, then a report for that table       the load takes the table first, the report then waits
reports and loads on different tables            independent, in any order
load beat and a read slot on one bank            the read wins; a load beat is written in a cycle with no
                                                 read, so loads take up to three beats in four while a
                                                 report runs, and every cycle otherwise but one at the
                                                 start of each load, so an idle load takes 514 cycles
AXI4-Lite read and write in one cycle            both are taken; the read returns the value from before
                                                 the write
two writes, or two reads                         taken one at a time; each response comes before the
                                                 next request is accepted; a write whose handshake
                                                 falls on the edge at which a control reset clears the
                                                 readies changes nothing
clear of an event bit and a new event            the event wins, so the bit stays set
clear of a counter and a new count (a stalled     the counter restarts at one
cycle for ``STALL_COUNT``)
core reset during a report or load transfer      see section 8
control reset during a register access           see section 8
===============================================  =======================================================

A report requests its table once beat 3 has passed the range rules and a
store buffer is free, and holds it from the grant until it has issued its
last bank read, or until it is dropped. A dropped report leaves the table as
it was. The order of a report and a load on one table is the order of the
report's request and the load's header. A load header taken up to four
cycles after the report's beat 3 comes first, and one taken five or more
cycles after it comes second unless the report waits for a store buffer.

7 Registers
===========

7.1 Map
-------

The registers are 32 bits wide at 4-byte steps. An access to an unlisted
address returns ``SLVERR`` with read data 0 and changes nothing. Writes to
read-only registers are ignored with ``OKAY``. ``wstrb`` is ignored, and every
write writes the whole register.

=======  ====================  ======  ========  =============================================
Offset   Name                  Access  Domain    Content
=======  ====================  ======  ========  =============================================
0x000    ``ID``                RO      control   0x50524543
0x004    ``STATUS``            RO      core      3:0 table valid, 7:4 table loading,
                                                 8 busy, set from the last beat of a report
                                                 until its last weight has left
0x008    ``EVENTS``            RW1C    core      event flags, see 7.2
0x00C    ``IRQ_ENABLE``        RW      control   7:0 interrupt enable per event
0x010    ``REPORT_COUNT``      RO      core      15:0 reports completed
0x014    ``DROP_COUNT``        RO      core      15:0 reports dropped
0x018    ``FLOOR_COUNT``       RO      core      15:0 sets below the power floor
0x01C    ``LOAD_COUNT``        RO      core      15:0 loads completed
0x020    ``LOAD_ERROR_COUNT``  RO      core      15:0 loads failed
0x024    ``COUNT_CLEAR``       WO      control   bit n clears counter n (bit 0
                                                 ``REPORT_COUNT`` to bit 4 ``LOAD_ERROR_COUNT``
                                                 in the order above, bit 5 ``STALL_COUNT``);
                                                 reads as 0
0x028    ``STALL_COUNT``       RO      core      15:0 stalled output cycles
=======  ====================  ======  ========  =============================================

The map is that of release 1.2. ``STALL_COUNT`` and bit 5 of ``COUNT_CLEAR``
were added by ECO 1 in release 1.2. In releases 1.0 and 1.1, 0x028 is an
unlisted address and bit 5 of ``COUNT_CLEAR`` is ignored. Accesses to 0x028
are answered as listed in the following table.

=================================  =========================  ==========================
Access                             Releases 1.0 and 1.1       Release 1.2
=================================  =========================  ==========================
read of 0x028                      ``SLVERR``, read data 0    ``OKAY``, ``STALL_COUNT``
                                                              in bits 15:0
write to 0x028                     ``SLVERR``, changes        ``OKAY``, ignored
                                   nothing
write of 1 to ``COUNT_CLEAR``      ignored                    clears ``STALL_COUNT``
bit 5
=================================  =========================  ==========================

``ID`` is the same in every release, so software tells release 1.2 from
1.0 and 1.1 by the response to a read of 0x028. ``OKAY`` means that
``STALL_COUNT`` is present.

Counters saturate at 0xFFFF. Every register and field resets to 0 except
``ID``.

Every event bit, counter and ``STATUS`` bit changes within 16 ``core_clk``
cycles of the beat, weight or write that causes it, counted from beat 3, or
from the beat that ends the report before it, for a range rule of beats 0 to
3, from the request for a report that waits for a store buffer or for its
table, and from the end of its wait for a load that waits for the holders of
its table. While a load waits for the holders of its table, the table's
valid and loading bits keep their values. From the cycle in which the load
takes the table until the load ends, the table reads not valid and loading.

``STALL_COUNT`` counts the ``core_clk`` cycles in which ``m_axis_wgt_tvalid``
is high and ``m_axis_wgt_tready`` is low. The stall condition is registered
in the output stage before it reaches the counter, so the count lags the
ports by one ``core_clk`` cycle. At 1105.92 MHz the counter saturates after
59.3 us of stalled output since its last clear or core reset. A stalled
cycle that meets a clear restarts the counter at one, as for the other
counters (section 6). ``s_axil_wdata[31:8]``, ``s_axil_wstrb`` and the low
two address bits stay unread in release 1.2, because bit 5 of
``COUNT_CLEAR`` lies in the eight data bits that the register file already
reads.

7.2 Events
----------

The event bits are listed in the following table. Writing 1 clears a bit and
writing 0 leaves it.

===  ===============  ==================================================
Bit  Name             Set when
===  ===============  ==================================================
0    ``DONE``         the last weight of a report leaves
1    ``RANGE``        a report is dropped for a range error
2    ``LENGTH``       a report is dropped for a length error
3    ``TABLE``        a report is dropped for an invalid table
4    ``FRAMING``      a report beat is discarded outside a report
5    ``LOAD_DONE``    a load completes and its table becomes valid
6    ``LOAD_ERROR``   a load fails
7    ``FLOOR``        a set's power is below the floor
===  ===============  ==================================================

``irq`` is high while any event bit is set whose enable bit is set. It is a
register on ``ctrl_clk``, so it follows a change of the event bits or of
``IRQ_ENABLE`` within two ``ctrl_clk`` cycles.

8 Clocks, resets and crossings
==============================

8.1 Clocks
----------

``ctrl_clk`` is divided by two from the source of ``core_clk`` and their rising
edges are aligned at the ports. Every path between the domains is timed as a
single-cycle ``core_clk`` path, so no synchronizer stands between them. The
SoC must keep the skew between the two clock ports within 10 ps, and the
engine's constraints add that figure to the uncertainty between the clocks.

8.2 Resets
----------

Each domain has its own active-low reset, asserted and released through a
two-stage synchronizer. Let edge E0 be the rising edge of the domain's clock
at which the synchronizer's output first shows the port low. At E1 every
ready and valid output of the domain is cleared, and at E2 every other
register with a reset takes its reset value. The domain is in reset from E2,
and since the readies are already low, no handshake completes from E2 on.
At release the readies and valids stay low until the domain leaves reset,
at the second edge after the synchronizer shows the port high, and may rise
from that edge on. A pulse shorter than the minimum may or may not be seen,
but when seen it acts as a reset of at least one edge, with every ready and
valid low from the edge before the domain resets until the domain leaves
reset. Each clock keeps running throughout, and every clock
gate is open while its domain is in reset.

The minimum length of each reset is four cycles of its own clock with the
port low, which gives the synchronizer two clean samples and the domain two
edges in reset. A shorter pulse may or may not be seen.

A core reset alone does the following: it clears the report parser, both
report buffers, the coefficient pipeline, the weight pipeline and the skid
FIFO, marks every table invalid, and clears every event flag and counter,
``STALL_COUNT`` and its registered stall condition included. The
SRAM contents are kept but can only be used after a new load. The control
domain keeps running, ``IRQ_ENABLE`` keeps its value, and reads return the
cleared values. ``irq`` falls because the event bits are clear.

A control reset alone clears ``IRQ_ENABLE``, any pending counter clear and
the AXI4-Lite slave, which drops a transaction in flight without a response.
``irq`` falls. The core domain keeps running, with its events, counters,
tables and traffic unchanged. ``STALL_COUNT`` keeps its value and goes on
counting stalled cycles through a control reset.

8.3 Crossing signals
--------------------

Every signal that crosses between the domains follows one of the rules below.

==========================  =====================  ===========================================
Signal                      Direction              Rule
==========================  =====================  ===========================================
event flags, counters,      core to control        levels, read directly; a read returns the
table state, busy                                  value at the ``ctrl_clk`` edge that takes it
event clear mask            control to core        held for exactly one ``ctrl_clk`` cycle;
                                                   acted on once, at the first ``core_clk``
                                                   edge after the write's handshake
counter clear mask (six     control to core        the same as the event clear mask
bits from release 1.2)
==========================  =====================  ===========================================

A clear lasts one ``ctrl_clk`` cycle, which is two ``core_clk`` cycles, and the
core domain acts on its first cycle only, so an event in the second cycle is
kept. Two writes are always at least two ``ctrl_clk`` cycles apart, because a
write is answered before the next is accepted, so every clear mask returns to
zero between writes.

9 Integration notes
===================

The views of the macro, its pins and supplies, the clock insertion delays,
the port budgets and the test access are given in the Precoder Engine
Integration Notes. The rules below bind the SoC's logic.

The output's latency from a bank read to the output register is at most nine
``core_clk`` cycles for every weight read while ``m_axis_wgt_tready`` is high
and the skid FIFO is empty. One read serves the four antennas of a row, and
antenna 4r + w reaches the output register at the (6 + w)-th edge after the
read. The weight applier can schedule against nine cycles (Precoder Engine
Integration Notes, section 7.2). After a stall, reads resume only once the
skid FIFO has drained, so that later weights again take the direct path.
The weights that waited in the skid FIFO leave late, which the applier's
schedule does not allow for. From release 1.2, ``STALL_COUNT`` counts the
stalled cycles, so that software can see afterwards that the schedule was
broken. A count below 0xFFFF that is unchanged between two reads means
that the output was not stalled between them, allowing for the lag of one
cycle. Weights held by an earlier stall can still leave late in the cycles
right after it.

The clock ports must be driven from one divider, with the port-to-port skew
given in 8.1 (Precoder Engine Integration Notes, section 5.1). The streams
keep AXI4-Stream rules across a reset of the engine. A source that is not
reset may hold its beat valid through the engine's reset, and the engine
resynchronizes on ``tuser``. On the weight output, ``m_axis_wgt_tvalid``
falls at E1 of a core reset without a handshake, and the report in flight
ends without ``tlast`` (Precoder Engine Integration Notes, section 7.3).
