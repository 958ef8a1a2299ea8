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

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - O1
     - With 4 MAC lanes and one read per row, antenna 3 of a row reaches the output register at edge 13, against 9, and a report of 4 layers and 38 units takes 19,456 cycles.
     - serious
     - A build with fewer lanes reads each row twice, one read per two antennas, and adds the first pass into the second pass's compress stage. Eight lanes is shipped, and a 4-lane build is stated to miss the throughput target.
     - The netlist latency check (``make own-latency``) at 8 lanes; ``make bench-4lane`` at 4 lanes (latency 7 and 9 cycles, 19,456 cycles per report).
   * - O2
     - With credits equal to the FIFO depth, one dropped ``tready`` cycle delays every later weight by a cycle.
     - minor
     - No read is issued while the skid FIFO holds data, so later weights take the direct path again.
     - ``+test=stall``; the netlist latency check.
   * - O3
     - A 16-port resource with ports 0 to 3 and 8 to 11 puts both polarizations in banks 0 to 3.
     - minor
     - Reports use the 32-port numbering with the second polarization from port 16. A 12-port resource is not served.
     - ``+test=directed`` (wrapped windows), ``+test=malformed`` (bank collision), ``model/test_model.py``.
   * - L1
     - Clock gates block synchronous resets, so gated groups keep their power-up values.
     - serious
     - Every gate is open while its domain is in reset, and the latch cycle counts in the minimum reset length.
     - ``+test=reset_core``, ``+test=reset_min``; gate-level runs from random starts in sign-off; the four-state reset check.
   * - L2
     - A one-cycle drop pulse at an odd core edge is never sampled by ``ctrl_clk``, and two drops on consecutive edges count once.
     - serious
     - Event flags and counters live in the core domain and are read as levels. A clear lasts one ``ctrl_clk`` cycle and acts once.
     - ``+test=phases``.
   * - L3
     - One port, N3 = 2, bases 0 and 1 at equal amplitude and phase cancel at unit 1, and the reciprocal square root turns a few LSBs into a full-scale weight.
     - serious
     - Coefficients keep 10 fraction bits, the reciprocal square root has a stated input range, and a set below the power floor of 256 gives zero weights and ``FLOOR``.
     - ``model/test_model.py``, ``+test=directed``.
   * - L4
     - The locked ceiling of 100,000 cells admits 150,000 against the planned 50,000.
     - serious
     - None. The figure is a ceiling, the outline comes from the measured area, and nothing is padded.
     - The cell count of every synthesis in the runs table.
   * - L5
     - A shift SDC that copies the functional port delays fails every port.
     - minor
     - In ``scan_shift`` every port but the clocks has 3.0 ns in and out.
     - ``make early`` in CI, both modes; sign-off ``sdc``.
   * - L6
     - An asynchronous reset assertion lets one or two beats be handshaken after the reset falls.
     - minor
     - Resets are asserted and released synchronously, readies fall one edge before the domain resets, and every flop is a scan flop.
     - ``+test=reset_core``, ``+test=reset_ctrl``, ``+test=reset_min``.
   * - B1
     - M6 and M8 are both horizontal, so with no M7 straps the M9 pins reach no cell.
     - serious
     - Vertical M7 straps join M6 to M8, counted out of the M7 signal budget.
     - Sign-off ``grid`` and ``ir``; the floorplan check in CI.
   * - B2
     - The 4-lane latency miss, found again from the budgets.
     - serious
     - As O1.
     - As O1.
   * - R1
     - The report had no way to carry a zero coefficient. The 3-bit amplitude has no zero, so a sparse report of one strong coefficient gave 0.80 instead of 1.0.
     - serious
     - A non-zero bit per layer, port and basis. Where it is clear, the coefficient is zero.
     - ``+test=directed`` (sparse report), ``+test=random``.
   * - R2
     - With a wrapped window (ports 14, 15, 0, 1) the UE's coefficient order differs from the bitmap's, and every coefficient lands on the wrong port.
     - serious
     - Coefficients arrive in ascending port number and the UCI decoder reorders wrapped windows, as the interface states.
     - ``+test=directed`` (both polarizations).
   * - R3
     - A load cut short by a core reset or an early ``tlast`` leaves a mix of two beam sets that a later report reads.
     - serious
     - A table is valid only after a load of exactly 513 beats. A core reset marks every table invalid, and a report on an invalid table is dropped with ``TABLE``.
     - ``+test=malformed``, ``+test=reset_core``.
   * - R4
     - After a core reset, the rest of an interrupted packet held valid by its source is taken as a new header.
     - serious
     - A start-of-packet ``tuser`` bit on both input streams. After a reset, beats are discarded until one has it set.
     - ``+test=reset_core``.
   * - R5
     - A skew of 25 ps between the two clock ports breaks a hold-clean crossing path.
     - serious
     - The interface limits the port-to-port skew to 10 ps, and the constraints add it to the uncertainty between the clocks.
     - ``make early`` (constraints); sign-off ``slack``.
   * - R6
     - A one-cycle ``core_rst_n`` pulse while weights leave lets the output valid reload at the edge where the domain resets. A stale weight is taken, the credits go below zero and the engine stops.
     - serious
     - The port reset covers both the second and the third synchronizer stages, so every ready and valid stays low until the domain leaves reset.
     - ``+test=reset_min`` (110 short pulses, 41 of them while the output runs).

   * - C1
     - The routed layout of run 005 carries 3,766 hold buffers, 9% of its cells. Placement pads 685 bank inputs against the SRAM's 50 ps hold with ideal clocks, the tree leaves 986 shift paths between leaves short, and the routed repair adds 1,424 buffers for 126 ends under the margin.
     - serious
     - Each bank is clocked three buffer levels ahead of its nearest register leaf, the chains are stitched again leaf by leaf once the tree is built, hold is repaired only behind the tree, and the routed repair takes only the ends that miss the 10 ps margin.
     - Run 006 (hold buffers by stage and class, ``make hold-classes``); sign-off ``slack`` at FF in both modes.
   * - C2
     - The grid's comment gives a drop of 2.1% at SS, and sign-off 0.32%. The two figures carry different power, so neither sizes the grid.
     - minor
     - The drop is computed with the workload's power at SS and 4 mW a bank, fed at the M9 pins, and held to half of the block's 1.0% share. The grid is derived from it in the specification, section 6, and kept as built.
     - Run 006 record; sign-off ``ir``.
   * - C3
     - From a random start state a domain's synchronized reset can start high, and the assertions of the store and the parser fire before the domain was ever reset, so the minimum-length reset runs cannot use them.
     - minor
     - The testbench keeps the engine's assertions off until both domains reach E2 of a reset. No property was changed.
     - ``make own-reset-random`` (``+test=reset_min`` and ``+test=reset_core`` from two random start states) and its bad-input case.

   * - D1
     - The derivative cannot start at 48% utilization. At 48% the 6,870 um2 of cells and 5,618 um2 of SRAM need a core of 26,017 um2, which is release 1.0's die again, and a floorplan check held to 48% fails a die of 20,000 um2 (64.4%).
     - serious
     - The 48% belongs to ``precoder_engine``. The derivative's band is 64% to 66% at the first placement, set by its die, and its density target is derived from the average density with the headroom stated (specification, section 9.3).
     - ``make check-floorplan`` of each level in CI with its own band, and ``make check-floorplan-cases``, in which the other level's first placement fails the band.
   * - D2
     - With the top module unchanged, both levels' LEF macro, GDS top cell, Liberty cell and netlist module are ``precoder_engine``, at 163.62 um and 141.21 um with every pin moved. An SoC that merges one level's LEF with the other's GDS misplaces every pin, and the build paths of the two levels collide.
     - serious
     - Each level has its own build folder and sign-off configuration, and the derivative's views name the macro ``precoder_engine_compact``, renamed when the views are written.
     - ``make views-read`` of each level, which checks the name in every view and that no view names the other level's macro, and ``make views-read-name-case``.
   * - D3
     - A bank row of 75 to 85 um leaves 8 to 18 um for two pin channels and the pin gap, which must hold 74 input registers a bank, their muxes, the SRAM-input hold buffers and the 88 pins on M5.
     - serious
     - The row is derived from its contents: channels of 7.2 um with 5.04 um of rows, and a pin gap of 14 um, 95.28 um in all (specification, section 9.2).
     - The first placement of the derivative with its picture by unit, the channel densities and the hold buffers of the bank-input class (run 009).
   * - D4
     - The capture clock of release 1.0's worst setup path arrives 39.2 ps early, but clock pessimism removal returns 23.2 ps, so balancing the clock gates' subtrees gains at most about 16 ps, taken from the next stage and from the shift paths that hold at +9.7 ps.
     - minor
     - The lever is stated at that size. The derivative keeps the tree's structure and does not balance the gates' subtrees.
     - Setup at SS and hold at FF in both modes of the derivative's sign-off (run 009).

   * - E1
     - The first planned ECO, a saturation event in ``EVENTS`` bit 8, cannot fire on a real table. Normalization keeps every \|c\| at or below 1025 with the set's power near 1.0, so the eight lanes sum to at most about 2,902 LSB of \|c\|. Phase-only beams then peak near 23,300 of 32,767, and only eight ports all at -128-128j with aligned coefficient phases clamp, by at most about 65 LSB.
     - serious
     - ECO 1 counts the output's stalled cycles instead, in ``STALL_COUNT`` at 0x028 (interface, section 7.1).
     - The bench run ``+test=stall_count`` of ECO 1, with one-cycle and long stalls checked against the bench's own count of stalled cycles, and its saturation at 0xFFFF.
   * - E2
     - Bit 8 would depend on write-data pins that the SoC may tie. ``s_axil_wdata[31:8]`` are unread in releases 1.0 and 1.1 and lie at the west corners, and the integration notes (section 3.2) allow them to be tied.
     - serious
     - The ECO reads no new input bit. The counter is read at a new address and cleared by ``COUNT_CLEAR`` bit 5, and a read of 0x028 answered with ``OKAY`` instead of ``SLVERR`` tells software that the ECO is present.
     - Sign-off ``structure`` of each ECO level with the unread inputs unchanged, and the reads of 0x028 in the bench runs ``+test=regs`` and ``+test=stall_count``.
   * - E3
     - The frozen-layout targets fail as planned. The final databases are filled (12,300 um2 of fillers in release 1.0 and 5,700 um2 in the derivative), so every new cell displaces fillers, which the placement rule counts as removed cells. Each new flop is a new clock-tree sink, the router also moves neighbouring nets, and hold repair at the flow's margin pads released endpoints at +9.7 and +9.8 ps that the ECO never touches.
     - serious
     - The ``[frozen]`` table keeps ports, pins, pin order, outline and placement. Fillers are removed only under new cells, the bounds on added cells and rerouted nets are set from a trial round, and setup and hold are repaired only at the ECO's own endpoints (specification, section 10). The fillers and the new flops were to be excepted, but sign-off's placement rule passes over fillers and counts a new flop as added, and it fails an exception that matches no change, so the table lists none (run 011).
     - Sign-off ``frozen`` and ``goals`` of each ECO level, and the hold buffers by class of each ECO stage (``reports/eco1_hold_classes.rpt``) against its release, in runs 012 and 013.
   * - E4
     - The ECO planned only GDS, DEF, netlist and parasitics, while the views were written from the released database, so the Liberty arcs of the changed paths would stay those of releases 1.0 and 1.1.
     - minor
     - Each ECO level writes and reads back its own hand-off views under its level's macro name.
     - ``make views`` and ``make views-read`` of each ECO level in the release run.

   * - S1
     - The planned spare groups could not carry a change of control logic such as a new flag or counter bit, which needs flops of the unit's clock, a clock gate and XOR gates within reach of the unit.
     - serious
     - Each group holds two scan flops, a clock gate and two XOR2 gates, a second grid at half the pitch covers the control units, and the groups in the register file's region carry ``ctrl_clk`` flops (specification, section 11).
     - ``make own-spares`` (count, mix and distances) in run 015: 83 and 59 groups, every cell to a group within 16.8 um, 12 and 6 ``ctrl_clk`` flops. ECO 2 (section 2), a change of 10 spare gates a level signed off with ``base_layers`` kept in run 018.
   * - S2
     - The engine's revision leaves its utilization band. Release 1.0's die with the logic of release 1.2 and the spares places at 48.7%, above release 1.0's band of 46% to 48%.
     - serious
     - The group count is derived from the grids and the rows, and each revision states its first-placement utilization and band in its settings file (specification, section 11.5).
     - ``make check-floorplan`` of each revision and its bad inputs (``make check-floorplan-cases``), in CI.
   * - S3
     - Spare flops fixed and dont_touch at the floorplan could not be stitched into the chains, clocked by the tree or repaired for hold.
     - serious
     - Gates, clock gates and tie cells are dont_touch from the spare stage, and the flops only after the restitch by clock leaf and the last hold repair. The spare-cell check applies the tie-and-open rule to gates and the clock-and-chain rule to flops.
     - ``make own-spares``, and ``make own-scan`` at the new chain lengths, in run 015: every spare as listed, every spare flop clocked and in a chain.
   * - S4
     - The drop-in rule left the clock timing free. Releases 1.0 and 1.1, two layouts of one RTL, differ by 10.6 ps in mean ``core_clk`` insertion at SS (221.7 against 211.1 ps) and by 3.7 times in ``core_clk`` pin load (2.96 against 10.84 fF at SS).
     - serious
     - The mean insertion of each clock stays within 10 ps of the released level's at SS, TT and FF, and no clock pin load is larger than the released level's.
     - ``make own-clock-dropin`` in run 015: insertion within 5.0 ps, pin loads below the release's (run 014 set the ``ctrl_clk`` pin cell).
   * - S5
     - The derivative's drop share was not checked again for its revision, although its specification's case left only 0.26 mV of the 0.5% share.
     - serious
     - ``make drop`` runs in each revision's sign-off against the 0.5% share.
     - ``make drop`` in run 015: 0.38% on VDD and 0.35% on VSS in the derivative's revision.

Finding R6 came from a probe of the testbench after the RTL was written, and
changed the reset sequence of the interface, section 8.2. Findings C1 to C3
came from reading the routed layout and the own runs of run 005. Findings D1
to D4 came from a review of the derivative's plan against its budgets after
release 1.0. Findings E1 to E4 came from a review of the ECO plan after
release 1.1. E1 and E2 replaced the plan's first change, a saturation
event, with ``STALL_COUNT``. Findings S1 to S5 came from a review of the
second revision's plan after release 1.2. That review left open whether
sign-off's equiv and rtl checks take the spare cells. The equiv check passed
with the spares in place in run 014, and so did the rtl check, in runs 014
and 015.

2 ECO 2
=======

The rows below give the ways in which ECO 2 could fail on the second
revisions, the fix made to its plan and the cover of each, in the form of
section 1. They are numbered within this section, apart from findings R1 to
R6 of section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - R1
     - The write address register follows ``s_axil_awaddr`` in every cycle, so while a response waits for ``bready`` the next request's address already drives the mapped term. A response register that took the new term at any edge but ``awready`` would turn the ``SLVERR`` of a write to 0x030 into ``OKAY`` when a write to 0x02C follows it, or the other way round, before the response is taken.
     - serious
     - The write limit replaces only the mapped term in the D cone of ``s_axil_bresp[1]``, and the flop keeps its enable, so it loads the term only under ``awready``. The read flops stay behind the read-data clock gate, which opens only when a read is taken.
     - ``+test=regs`` of ECO 2, with ``bready`` and ``rready`` held low for 8 cycles after 0x030 and 0x02C in both orders; ``make eco2-bench-cases``, whose copy with the response following the address fails it; sign-off ``equiv`` of each ECO 2 level in run 017.
   * - R2
     - The change rewires 26 and 25 nets on M1 to M4 in a few windows at the west edge, while sign-off's DRC draws a sample of windows (114 of 289 in the engine and 102 of 225 in the derivative for release 1.3). A draw that misses those windows leaves every changed shape unchecked.
     - serious
     - ``make own-layers`` writes the box of every changed shape, and ``scripts/drc_windows.py --boxes`` (``make own-windows``) names the windows that hold them and counts those that the draws covered. ``make drc-draw DRC_SEED=N`` adds draws.
     - Three windows in the engine (column 0, rows 8 to 10) and two in the derivative (column 0, rows 4 and 5) hold changed boxes. The whole run and the seeded draws of run 018 covered three of three and two of two, with no violation.
   * - R3
     - The spares could not carry the change. Built from the bare address bits, the decode of word 11 is an AND of ten literals, at least nine two-input gates, and the write limit takes at least seven more, against six NAND2 and six NOR2 in the engine's register file groups and four of each in the derivative's. A used NAND, AND or AOI gate with an unused input left on tie-low gives a constant.
     - serious
     - The stage reuses the revision's address terms, found by function, and counts the gates needed against the spares in reach before it wires them. It takes only two-input NAND2, NOR2 and XOR2 spares, all of whose inputs carry the function, and stops if a used input would stay on a tie net. An unused input of a used gate goes to its non-controlling tie, and the spares left are stated (specification, section 12.4).
     - ``reports/eco2_needed.rpt`` and ``reports/eco2_left.rpt`` of both levels in run 017 (10 gates needed, 3 NAND2, 4 NOR2 and 3 XOR2); ``make own-spares`` with the used list of each level; ``make own-spares-used-case``, whose input listed on tie-high but left on tie-low fails.
   * - R4
     - A gate added in front of a D pin that is timed from both clocks could break setup or hold there, and the revisions' hold margins are small (+7.0 and +5.9 ps).
     - minor
     - One gate stands in front of each old D net, and each old D net passes exactly that gate. Setup at SS and hold at FF are reported at every touched D pin from both clocks, before and after the change.
     - ``reports/eco2_touched_before.rpt`` and ``eco2_touched_after.rpt`` in run 017: at least +229.8 ps of setup and +43.6 ps of hold in the engine, and +318.7 and +36.9 ps in the derivative; sign-off ``slack`` of both levels equal to release 1.3's.
   * - R5
     - The interface says that every register resets to 0 except ``ID``, and tells software to read 0x028 to tell the releases apart. ``REVISION`` breaks the first rule, and by the second, software cannot tell release 1.4 from 1.3, which answer 0x028 alike.
     - minor
     - The interface patch of ECO 2 states that ``ID`` and ``REVISION`` are constants that read the same after either reset, and that software reads 0x02C first and 0x028 only on ``SLVERR``.
     - ``+test=reset_core``, ``+test=reset_ctrl`` and ``+test=reset_min`` of ECO 2, which read 0x02C after each reset, and ``+test=regs`` (reset value).

3 Faster speed grade
====================

The rows below give the ways in which the faster speed grade could fail,
the fix made to its plan and the cover of each, in the form of section 1.
They are numbered within this section.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - G1
     - The ECO levels reuse their ECO's design file, whose clocks are 904.225 and 1808.45 ps, and sign-off runs every bench run at the design file's first clock. The workload would then run at 1105.92 MHz, 11% off the grade's SDC period, so power would fail its 1% rule and power and drop would be figured at the engine's clock.
     - minor
     - The grade has a design file of its own, ``grades/fast/design.json``, with the ECO 2 sources and clocks of 0.813802 and 1.627604 ns.
     - Sign-off ``power`` of run 022 (83.04 mW at the workload) and its ``period_ns`` figure of 0.8138 ns; the specification's drop case on the same activity (0.32% on ``VDD`` and 0.38% on ``VSS``, ``make drop``).
   * - G2
     - ``signoff/levels.toml``, which every level includes, named the engine's functional SDC as mode ``func`` and bound the scan ports in ``func`` to 452 ps, and an included file cannot be overridden. The grade's ``func`` would be timed at 904.225 ps, and a scan-port budget of 407 ps fails that floor.
     - minor
     - The modes move to ``signoff/modes.toml``, which the released levels include, and the grade's configuration names its own functional SDC. The scan ports keep 452 ps in ``func``, since they never shift there, which leaves 331.8 ps inside the block.
     - Sign-off ``sdc`` and ``slack`` of run 022 (setup +41.4 ps; scan inputs in ``func`` +58.5 ps in the flow's timing, run 020); the released levels rebuilt byte for byte in run 021.
   * - G3
     - The bank's margin was taken on a path into registers beside the bank, but read data is captured at the center, the requirements' own risk.
     - minor
     - The budget is stated as bank read to center capture, 783.8 ps, and measured at the first trial.
     - ``make trial-paths`` in run 020: each bank's ``rd_out`` to the capture registers at +487.6 to +502.3 ps at trial 1's placement and +522.1 to +530.8 ps on trial 4's routed wires.
   * - G4
     - The interface defined 0x0000_0104 as release 1.4 and said that a later change sets the minor field to its own release, so a release 1.5 that reads 0x0104 would contradict it.
     - minor
     - The grade's interface patch (``grades/fast/doc.patch``, ``make fast-doc``) defines ``REVISION`` as the release of the function and lists release 1.5 among the releases that read 0x0104.
     - The 1.4 testbench's reads of 0x02C (regs, reset_core, reset_ctrl and reset_min) on the grade's final netlist: sign-off ``gatesim`` of run 022 and ``make eco2-bench-netlist`` (12 of 12 runs).

4 Derivative on 128-word banks
==============================

The rows below give the findings of the review of the derivative's plan,
the fix as built and the cover of each, in the form of section 1. They are
numbered within this section. The trials are run 024, the record run 025
and the release run 026.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - H1
     - The project's gate cell, ``ICGx2``, drives the macro's 25 fF clock pin at about 117 ps of slew at TT and 188 ps at SS, against 60 ps. Its 48 ps of delay at FF turns the bank clock's lead of 20.7 ps (run 006) into a lag of 27 ps, which brings back run 005's SRAM-input hold repair on sixteen macros. The clock tree stage's bank step also stops, because the macro's clock net is now the gate's output.
     - serious
     - Each macro has the strongest gate, ``ICGx8DC``, in its LVT flavour beside its clock pin. The bank step takes the gate's clock input off the root and, after the trees, feeds it from a BUFx12f at the driver of the net four levels above its nearest register leaf, and the pin registers of each bank take their clock behind a delay buffer for each leaf that they share. The own clock check holds every clock tree pin, each gate output and macro clock pin included, to 60 ps (specification, section 14.4).
     - The own clock check at every corner and mode in run 025 (largest slew 57.5 ps at SS). The bank clocks' lead at FF and the SRAM-input hold buffers by class against release 1.3 in run 024 (14.1 to 19.0 ps with the LVT gate fed directly, 2 of 1,168 bank inputs under the margin before repair with the register delay, slews up to 105 ps at SS until the gate took its feed through a buffer) and run 025 (35.1 ps, 0 buffers).
   * - H2
     - The engine's constraints derate ``[get_lib_cells */fakeram_256x64]``, which matches nothing in a netlist of ``fakeram7_128x64``, so the flow stops on the strict query or the macros go without the 10% derate. The shared sign-off settings declared ``fakeram_256x64`` for every level, and an included file cannot be overridden.
     - serious
     - The derivative has functional and scan constraints of its own with the derate on ``fakeram7_128x64``, and its own mode entries. The 256-word macro entry moves to ``signoff/banks_256.toml``, which only the levels on 256-word banks include.
     - Sign-off ``sdc`` and ``slack`` of run 025 (setup +28.3 ps, hold +9.1 ps); the released levels rebuilt byte for byte in run 026.
   * - H3
     - ``make drop`` took its bank power from the locked ``macro_mw`` of 2.0 mW, and the workload reads table 1 alone, so the upper macros never draw current in it.
     - serious
     - The specification's case is a bound with 4 mW on each of the sixteen macros (``drop_macro_mw`` in the level's settings), held to the block's 0.5% share. Static drop is linear in the currents, so the case covers every split of a pair's accesses (specification, section 14.5).
     - ``make drop`` within ``make signoff`` of run 025 (0.30% or 1.90 mV on ``VDD``, 0.32% or 2.04 mV on ``VSS``), and its bad input (``make drop-case``).
   * - H4
     - The 1.4 testbench's latency bench probes one macro a bank, the kit's model of ``fakeram7_128x64`` is an empty black box, and behind a gate a capture in the wrong cycle would read valid held data.
     - serious
     - A checking model of the macro, sixteen probes in the latency bench, and its capture and select checks (specification, section 14.6).
     - The own latency check on the final netlist of run 025 (6 to 9 cycles, 4,320 weights each), ``make sram128-latency`` and the wrapper mutants (``make sram128-mutants``, 8 of 8 caught).
   * - H5
     - The ungated-clock mutant cannot fail a port-level test, since the macro still reads and writes only with ``ce_in`` and the data at the capture are unchanged.
     - minor
     - The checking model raises an error at a clock edge with ``ce_in`` low in functional mode. The model has no ``test_mode`` pin and sign-off builds it on its own, so a bench that holds ``test_mode`` high starts with ``+test_mode``.
     - The mutant ``gate_open`` among the wrapper mutants, caught by the model's error (8 of 8 caught); the locked power goal of 75.26 mW in run 025.
   * - H6
     - The power estimate left out the macros' leakage, 0.129 mW each.
     - minor
     - The estimate is restated with it, about 40 mW of banks and about 58.5 mW for the block, and marked as resting on the typical view (specification, section 14.5).
     - Sign-off ``power_mw`` in run 025 (58.29 mW, of which 39.79 mW in the macros).

5 Budgets that closed
=====================

The budgets that closed on recomputation were the SRAM read to the center
capture (about 305 of 904 ps), the SRAM inputs with hold padding (about 315
ps), the port budgets (467, 512, 558 and 874 ps inside the block), the stage
logic (about 450, 500 and 200 ps), the area (about 24,200 um2 at 48%, near 156
um square), the pins per edge (177 west, 68 north, 43 east, 20 south) and the
8-lane latency (antenna 3 at edge 9).

6 Third revision with gated bank clocks
=======================================

The rows below give the findings of the review of the third revision's
plan, the fix as built and the cover of each, in the form of section 1.
They are numbered within this section. The trials are run 027, the record
run 028 and the release run 030.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - P1
     - Behind a gate, a bank read at edge 0 holds its ``rd_out`` until the bank's next access, so a capture at the center at edge 2 in place of edge 1 takes the same 64 bits, every weight stays bit-exact and ``report_cycles`` stays 9,728. The engine's model made the data unknown at edge 1, an edge without ``ce_in``, which the gated macro no longer sees, and sign-off's bench sees only the ports.
     - serious
     - The checking model makes ``rd_out`` unknown a quarter period after the core clock edge that follows each of its edges, with the period from ``+period_ns``, and the latency bench checks that each capture follows a read of every bank's macro by one cycle (specification, section 15.1).
     - The mutants ``capture_late`` and ``capture_late_xbar`` fail sign-off's ``+test=loads`` and ``+test=random`` on the patched sources with unknown weights and the latency bench's capture check (``make rev3-mutants``, 7 of 7 caught); the capture check on the final netlist of run 028 (4,320 captures, each one cycle after a read of every bank).
   * - P2
     - With the gate's test input tied low, functional runs are unchanged, and in shift the gate's enable is a shifting scan flop, so the macro sees an edge exactly when its ``ce_in`` is high and the model flags nothing. The macros are in no chain.
     - serious
     - The shift bench counts the rising edges at the eight macro clock pins while it shifts and fails unless there is one a shift cycle; the verdict script requires the eight counts on a gated level (``--macro-clocks 8``).
     - The shift check on the final netlist of run 028 (each macro clock pin 2,392 edges in 2,392 shift cycles) with its bad input, the netlist with the eight gates' test inputs tied low (``make own-scan-gate-case``), which fails on the count while every chain shifts; the same pair on the stitched first placement in CI.
   * - P3
     - The specification and the integration notes say that every clock gate is open while its domain is in reset, and the bank gate stays closed, since its enable is the reset ``ce_q``.
     - minor
     - Closed is right, because the macro has no reset. Both documents state the exception (specification, sections 5 and 15.1; integration notes, sections 5.4 and 16).
     - The four-state reset check and the resets from random starts on the revision's RTL and netlist in run 028; the exception is stated in the specification and the integration notes.
   * - P4
     - The shared 256-word macro entry names no model, so the released levels' sign-off ran the kit's model of ``fakeram_256x64``.
     - minor
     - The revision declares the macro with the patched checking model in its own configuration and does not include the shared entry; the released levels keep theirs.
     - Sign-off's ``bench`` (16 of 16), ``rtl`` and ``gatesim`` (24 of 24 from four start states) with the checking model in run 028. Its first form failed sign-off's bench with stale rows where the project's simulator passed, and was rewritten (run 027, section 4).
   * - P5
     - The released views carry no power, and sign-off measures no idle power.
     - minor
     - The integration notes give the workload power from sign-off with its breakdown by unit (``make power-units``), and the idle power with every gate closed from the project's idle bench and the timer (``make idle-power``), with the method.
     - Sign-off's ``power_mw`` of 57.31 mW with its breakdown (``make power-units``) and the idle power of 6.85 mW (``make idle-power``, with ``make idle-power-case`` failing on 512 macro clock edges) in run 028; integration notes, section 16.3.
   * - P6
     - The clock pin loads were bounded at SS only, and release 1.0's loads at FF are 3.42 fF on ``core_clk`` and 0.72 fF on ``ctrl_clk``.
     - minor
     - The drop-in clock check holds both loads to release 1.0's at SS and at FF.
     - ``make own-clock-dropin`` in run 028: ``core_clk`` 2.48 and 2.94 fF, ``ctrl_clk`` 0.632 and 0.702 fF at SS and FF. The check failed on trial 1, where the ``core_clk`` root stood 7 um from its pin (3.08 and 3.53 fF), and the root was fixed at its pin (run 027).

7 Faults of the function, release 1.8
=====================================

The rows below give five faults of the function that were found by driving
the engine at its ports, after release 1.7, in the form of section 1. Every
level up to release 1.7 carried them. The fix of each is release 1.8's
(specification, section 16), and each run named below failed on release
1.7's sources. The record runs are run 032 and the release runs run 033.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - F1
     - A load of table 2 follows twenty one-set reports on table 2. The three-bit holder count wraps from 7 to 0 at the eighth grant, so the load takes the table under reports still in flight, and report 13 gives weights of neither table.
     - critical
     - The count has four bits for the eight reports that can hold a table (specification, section 4.2), and the assertion fails a grant beyond eight.
     - ``+test=holds``, which checks every weight of the twenty reports, in the loads run of sign-off's bench on every level.
   * - F2
     - A load of a table held by a report takes its header and two data beats on consecutive cycles, then waits with its beats in the skid buffer.
     - serious
     - The load port's ready falls for the cycle after every header taken and stays low while a header is held or its load waits.
     - ``+test=load_wait``, which counts the beats taken at the port after a waiting header, alone and right behind a load beside a report's reads.
   * - F3
     - A load header taken behind a waiting load sits in the skid buffer, and a report on its table requested 100 cycles later reads the old table or is dropped with ``TABLE``.
     - critical
     - A header in the input register or the skid buffer makes grants and rejects on its table wait, and the Interface gives the cycles after beat 3 at which a header comes first (section 6).
     - ``+test=load_order``, with a header cut by the next header, one after a failed load, and headers 0 to 6 cycles after a report's beat 3; the last case fails at 4 cycles with the buffered term removed.
   * - F4
     - From an idle engine, a report whose first set lies below the power floor pauses the output for 5 or 13 cycles after that set, so a report of four layers and 38 units takes 9,741 cycles with ``tready`` high.
     - serious
     - A floor set takes the root and scaling steps of any other set with a reciprocal of zero, so its zero coefficients leave at the time of a normal set.
     - ``+test=floor_rate``, which requires one weight in every cycle of each report and 9,728 cycles for the large one.
   * - F5
     - ``STATUS`` busy reads 0 for about 70 cycles between the last beat of a one-set report and its first weight.
     - minor
     - Busy adds the parser's commit, the basis expansion's set in work and the normalizer's set before its output register.
     - ``+test=busy``, which reads ``STATUS`` at every cycle from the last beat to the last weight.

8 Fault of the function, release 1.9
====================================

The row below gives a fault that release 1.8's fix of F3 brought in, found
by driving the engine at its ports after release 1.8. Every macro of
release 1.8 carried it. The fix is release 1.9's (specification, section
17), and the run named below failed on release 1.8's sources. The record
run is run 034 and the release run run 035.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - F6
     - A report on table 2 requests its table while load A of table 2 runs, about 400 cycles before A ends. The header of load B of table 2, taken 1 to 3 cycles after A's last beat, holds the request off from the skid buffer, then takes the table, and the report gives B's weights. The same happens where A fails on an early ``tlast`` or is cut by B's header, where the report must be dropped with ``TABLE``.
     - critical
     - A buffered header holds off only a request made after it was taken, and the load port's ready stays low in the cycle in which such a grant meets the header's move to the wait (specification, section 4.2).
     - ``+test=load_behind``, with A ending normally, on an early ``tlast`` and cut by B's header, and B's header 1 to 7 cycles after A's last beat, in the loads run of sign-off's bench on every level. 11 of its 21 cases failed on release 1.8's sources.

