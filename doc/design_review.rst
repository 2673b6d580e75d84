=====================================================
Dombay-FXR design review
=====================================================

1. Scope
========

The plan was reviewed against the statement of work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across the boundaries and corners, the clock and power plans, and the
design's own hazards. Every fault below was shown by a failing case and is
fixed in the specification (Dombay-FXR 400G FlexO-x-DSH receive frame
parser). The last column names the test or run that covers it. Bench runs
are named as the top bench names them (``test=...``).

2. Findings on the plan
=======================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The valid capture flop sat behind the clock gate that valid
       drives. At 300G (valid 1,1,1,0) the gated valid flop keeps 1 and
       the FIFO writes the third word again; the frame never locks, and
       when traffic stops the last word is written on every edge.
     - high
     - Only the 160 data flops are gated. The valid flop, the pointers
       and every pipeline valid bit are on ungated branches.
     - Bench runs ``test=rate200`` and ``test=rate300`` with irregular
       valid patterns, ``test=idle``, and the four-state reset check with
       the lanes idle.
   * - 2
     - Reflected Gray pointers modulo 12 change three bits at the wrap
       (11 to 0) at depth 6, so the core can read stale entries.
     - high
     - Cyclic Gray code of length ``2 x FIFO_DEPTH`` from the middle of
       the reflected code.
     - Formal proof of the one-bit step and wrap for every depth from 6
       to 12 (``make formal``), and the benches at the chosen depth.
   * - 3
     - A commit arriving in the five cycles between the distributor's and
       the read side's multiframe start was loaded by the read sides only.
     - medium
     - The distributor sends its map down the crossbar pipeline with a
       start tag; the read side loads only that copy, and the commit is
       released when the read side has loaded it.
     - Bench run ``test=mapchange`` with a commit in each cycle of the
       gap.
   * - 4
     - Depths above 8 did not fit the lane strip, the capture column or a
       1,600-flop chain.
     - medium
     - The strip width follows the depth, capture flops stand in two
       columns, and the partition has four chains.
     - The CI floorplan and scan check, and the scan shift simulation.
   * - 5
     - A release synchronizer on ``hresetn`` dropped the first two AHB
       transfers after a bus reset.
     - high
     - The bus logic leaves reset at once when ``hresetn`` rises.
     - Bench run ``test=bus_reset`` with a write and read-back in the
       first cycle after release.
   * - 6
     - A lane reset alone left the lane locked on a broken stream, and
       with the lane clock stopped the core re-read stale entries.
     - high
     - A lane reset is an immediate loss of lock, and the FIFO is
       cleared by a two-sided handshake.
     - Bench run ``test=lane_reset`` (alone in mid-traffic, clock stopped
       during reset) and the partition bench.
   * - 7
     - A bus reset during a commit could tear the active map, or start a
       commit of the reset-value map.
     - high
     - Level handshake, the core's own synchronized view of the bus
       reset, and no request taken while it shows the bus in reset.
     - Bench run ``test=bus_reset`` with ``hresetn`` asserted in each
       cycle of a commit handshake.
   * - 8
     - A 79-slot map slips at every multiframe restart.
     - medium
     - A commit whose in-use count does not divide 41,040 is refused.
     - Bench run ``test=mapchange`` with maps of 50 and 79 slots.
   * - 9
     - Gated flops missed their synchronous reset while idle.
     - medium
     - Every gate enable is forced on in reset; control flops are
       ungated.
     - The four-state reset check with the lanes idle, and a reset in
       ``test=idle``.
   * - 10
     - The core clock cap and skew did not close under 5% OCV.
     - high
     - Late-derated worst-sink budgets split between the levels, and a
       long common trunk with the gates at its end.
     - The clock script across both levels on the final layouts, and
       flat timing.
   * - 11
     - The 120 ps lane spread was not divided between the levels.
     - medium
     - Measured end to end at the top, 45 ps for the partition.
     - The per-lane capture skew report at both levels.

The lesser points were also taken into the plan. The latency table counts
three crossbar registers. SRAM hold is 55 ps plus 8 ps of uncertainty. A
bus read of a core-domain register ends with an ERROR response when the
core is in reset or silent for 64 cycles (bench run ``test=bus_reset``). A
lane carrying the wrong instance number locks at the partition but is
kept out of service and counted (bench
run ``test=lock``). The idle ratio is measured at the slow and the typical
corner.

3. Second review
================

A second reading of the plan found the cases below. The outcome column
says how the design stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 12
     - An asynchronous reset assertion reached synchronously reset flops
       and clock-gate enables as data, so ``slice0_valid`` could go
       metastable when ``core_rst_n`` fell alone; ``hresetn`` drove the
       bus flops directly.
     - high
     - Both edges of the core and lane resets pass the two-stage
       synchronizer. The bus logic enters reset only when ``hresetn``
       and its synchronized copy are both low, and leaves it at once.
     - The sign-off crossing check (reset scheme) on the final netlist,
       and bench run ``test=min_reset``.
   * - 13
     - Bursty sub-rate traffic: 300 valid words then 300 idle cycles at
       200G leave 149 words in a 128-word deskew buffer.
     - high
     - The interface specification bounds the burst (section 2.5 of the
       plan), which with 100 ns of skew fits the buffer at every rate.
     - Bench runs ``test=rate200`` and ``test=rate300`` with bursts at
       the limit and 100 ns of skew.
   * - 14
     - At a map change in which a slice drops out of use, the read side
       waited for a word from a slice that no longer receives any.
     - high
     - Only slices whose current slot is in use must have a word
       waiting; at the multiframe end the read side waits for the start
       tag and loads all four rings together.
     - Bench run ``test=mapchange`` (slots 0 to 14 of every slice, then
       all of slices 0 and 1).
   * - 15
     - A single bit error in an AM's parity or instance field restarted
       the slot counters or dropped lock on all four lanes.
     - medium
     - Once locked, parity and instance come from tracked state, and a
       disagreeing AM is one AM error; lock falls after three in a row.
     - Bench run ``test=lock`` and the partition bench.
   * - 16
     - The active map after a core reset alone was undefined, so a
       200G stream could be spread over four slices.
     - medium
     - A core reset invalidates the active map and cancels a pending
       commit; the output stays stopped until a new commit, and commits
       during the core reset get an ERROR response.
     - Bench run ``test=core_reset``.

4. Review of the Release 1.1 gating change
==========================================

The two clock-gating changes of Release 1.1 (section 10 of the plan: the
SRAM port clocks gated by their port enables, and the partition's
packed-word output register behind a gate that opens only after a cycle
that could move its word) were reviewed by one reviewer who was given the
statement of work, the plan, the interface specification and the change
with its proof, and nothing else of the design. The reviewer ran the
packer proof with variants and a 20,000-cycle simulation of the SRAM
wrapper against the bare register file model (no mismatch), and worked
the cases below. The outcome column says how the design stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 17
     - The first gate enable held ``~enable``, and an unlocked lane keeps
       the packer off, so the gate stayed open through the whole idle
       run: no saving. The proof could not see it, since a gate that
       never shuts is also correct.
     - medium
     - The fill level's return to its start counts only while it is not
       at its start, and an input word only with the packer on:
       ``data_load | (~enable & (fill_q != 1)) | (enable & in_valid)``.
     - ``make formal-pack``: task ``prove`` (the word equals that of a
       register loading every edge) and task ``idle`` (a cover: the gate
       stays shut after a cycle with the packer off). ``make
       formal-pack-open``: the first enable is refused by ``idle``. The
       idle power check on the new layouts.
   * - 18
     - The proof takes the aligned input as a register on the datapath
       clock; if it also depended on the lock unit's offset after its
       last datapath register, ``pk_data`` could differ for one cycle.
     - medium
     - None needed: the align unit's output is its own register on the
       datapath clock, and the offset reaches it only through the
       datapath-clock registers of stage 1 (the shift copy on the core
       clock feeds them), so the proof's surroundings match the
       partition. The interface defines ``pk_data`` only with
       ``pk_valid``.
     - Read of the align unit against the proof's surroundings.
   * - 19
     - Plan section 3.2 forced every gate enable on in reset, which the
       SRAM port gates do not do.
     - low
     - Section 3.2 now asks it of gates in front of flip-flops; the SRAM
       gates have none behind them.
     - None needed (text).
   * - 20
     - Each SRAM port gate's clock arrives earlier than the SRAM pin, so
       its enable loses the gate-to-pin delay; an x1 gate driving a 25 fF
       pin gives a slow edge; the extra stage takes some of the top's
       sink skew and moves hold at the SRAM pins.
     - medium
     - Every SRAM enable comes straight from a flip-flop (``read_enable``
       and ``write_enable`` of each deskew and reassembly unit), and the
       tree builder buffers below each gate.
     - Sign-off timing at SS, TT and FF of the new layouts (gating
       checks, hold at the SRAM pins), the electrical check, and the
       ``core_clock`` own check.
   * - 21
     - An undeclared ``scan_en`` in a parent would leave the new gates'
       test pins on an implicit net.
     - low
     - None needed: both parents (the deskew and reassembly units)
       declare ``scan_en`` as an input port, and their own clock gates
       already take it.
     - Read of both port lists; the sign-off ``design`` check passes.


5. Review of the spare cells
============================

Sections 8.1 (spare cells) and 9.1 (clock transition) of the plan were
reviewed by one reviewer, given only the specification and sections 8.1
and 9.1. The reviewer worked three metal-only changes through them: a new
status bit at the top's north edge, a new term in one partition's lock
logic near its core side, and a retimed enable beside an SRAM. The
figures below are those of the project's checks on the layouts of commit
f506a2b. The outcome column says how the design stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 22
     - The top connected a spare clock pin to the nearest leaf of its
       clock, and for 29 of the 30 clusters that leaf is gated. For the
       status bit (``spare_15``) it is ``clknet_0__06211_``, 4.0 um away,
       which clocks the core read data behind a gate; beside
       ``u_deskew1.u_ram0`` (``spare_06``) it is that SRAM's read-port
       clock. A status flop there misses events, and a retimed enable on
       the gate it enables holds the port shut.
     - high
     - The pin takes the nearest ungated leaf, one reached from the
       clock port through buffers and inverters only. Section 8.1 gives
       the distances: ``core_clk`` 1.1 to 62.2 um east of the partitions
       and up to 155.0 um in the port strip, ``hclk`` up to 299.4 um.
     - Floorplan check of the routed top (``make top-check-routed``),
       item ``spares/leaves`` and its listing of each cluster's nearest
       ungated leaf. It fails on the same layout with the ungated
       ``hclk`` leaves cut from their drivers.
   * - 23
     - Section 9 budgets the top's core sinks at 20 ps of skew, while
       section 8.1 gave 40.6 and 44.3 ps and held the skew by
       measurement, so a change that hangs a flop on a leaf had no limit
       to check against.
     - medium
     - The 20 ps budget stays, an open item listed as missed. A change
       stands if the top core sink skew is at most Release 1.1's
       41.3 ps, every clock pin within 65 ps and timing met.
     - ``make check-core_clock``, ``make check-clock_slew`` and sign-off
       timing after any connection to a leaf (on the layouts without a
       change: 40.6 ps, worst clock pin 53.2 ps).
   * - 24
     - The spare flop ``SDFHx1`` has the single output QN. With D held at
       0 in reset QN is 1, and the cluster's inverters were counted only
       for a polarity, so a retimed SRAM enable held the port gate open
       through reset.
     - high
     - Section 8.1 states QN. Each flop in the change table comes with an
       inverter on its output, the first of the two general inverters,
       and the second stays for a polarity.
     - Read of the kit's Liberty view of ``SDFHx1`` (output QN, function
       IQN, next state the inverse of D outside scan).
   * - 25
     - Section 8.1 tied every other input low, the clock gate's SE pin
       included. A newly gated group of scan flops would stop shifting,
       and a gate not forced on in reset leaves its flops to miss their
       reset while idle.
     - high
     - SE takes ``scan_en`` and the enable is ORed with the domain's
       reset through the cluster's OR gate, as section 10 asks of every
       gate in front of registers.
     - ``make check-scan_shift`` and ``make check-reset`` on the changed
       layout. No change has been made yet.
   * - 26
     - Section 8.1 gave 0.29 mW and 0.7 uW for an idle rise of 0.383 mW
       at SS (2.590 to 2.973 mW). The top's own cells rose by 94 uW
       (1.076 to 1.170 mW) with their clock pins tied.
     - low
     - Section 8.1 accounts for the rise: 0.29 mW in the partitions and
       94 uW at the top, 0.7 uW of it in spare cells and the rest from a
       clock tree built anew on the changed placement.
     - Idle power check on the layouts of f506a2b and on the same
       sources without spares.
   * - 27
     - Section 8.1 put the partition's spare clock pins on leaves among
       the logic. In the lane-clock strip 65 of the 70 ``lclk`` leaves
       that reach flops are gated. Two leaves (``clknet_leaf_3_lclk``,
       ``clknet_leaf_4_lclk``) drive only 4 spares each, and
       ``clknet_leaf_2_lclk`` drives 5 spares and ``u_capture.valid_q``.
     - low
     - Section 8.1 says so, gives the core-side leaves that the spares
       share with 7 to 39 control flops, and places the 50.7 uW of leaf
       buffers a copy there.
     - Trace of the final partition's clock leaves, and the floorplan
       check's ``spares/wiring`` item (spare clock pins on ``lclk`` 16,
       ``core_clk`` 24).
   * - 28
     - The partition's core domain has two reset views, ``core_rst`` and
       the core-clock view of the lane reset, and section 8.1 said only
       "the domain's reset net".
     - low
     - Section 8.1 names ``core_rst`` for the core side, lock unit
       included, with ``lane_rst_core`` going only to the FIFO. The AND
       gate takes the reset's inverse.
     - Read of the partition's reset connections.
   * - 29
     - The 65 ps clock transition limit of section 9.1 was worked again
       from its bounds.
     - low
     - None needed: it follows from them. Section 9.1 now asks for the
       ``clock_slew`` check again after a change that adds a sink to a
       leaf.
     - Read of section 9.1, and the ``clock_slew`` check (worst pin
       53.2 ps on the layouts of f506a2b).

6. Review of the Release 1.3 change
===================================

Section 12 of the specification (the Release 1.3 change in metal) was
reviewed by one reviewer, given only the specification's change (sections
1 and 4.4), the interface document and section 12. The reviewer worked the
change through the mapping: reset, the snapshot's clearing cycle, the four
lanes' losses alone and together, STATUS reads around a loss, the ID bits
for reads, writes and errors, scan shift and capture, idle power and the
65 ps clock transition limit at the new leaf. The logic as mapped was found
sound in every case worked. The findings below are those the reviewer
showed, and the points that the three documents left open, each settled in
section 12 or by a run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 30
     - Section 12.4 said the scan files of Release 1.2 are unchanged.
       The chains are, but a 1.2 pattern that loads ``errors_q`` = 2 with
       a marker error, or one that raises the ID read select, expects
       1.2's captured values, and ``core_read_data[19]`` now captures the
       off-chain flop's unknown value under the STATUS decode.
     - medium
     - Section 12.4 keeps only the chain descriptions. Patterns are
       generated again from the 1.3 netlists with the new flop as a
       source of unknown values, masked at ``core_read_data[19]``.
     - ``make check-scan_shift`` on the changed layouts (chains and
       lengths as in 1.2). The project generates no patterns.
   * - 31
     - Section 12.4 gave the new flop's clock pin as the only idle
       power added, while leaf 36 gains 12.0 um of clock wire, about
       four times the pin's 0.45 fF.
     - low
     - Section 12.4 gives the pin and the wire, about 1 uW.
     - Idle power check on the changed layouts.
   * - 32
     - The wire table of section 12.5 left out two nets of the change,
       the flop's D and the mux's select.
     - low
     - Both come wired within their cluster and keep their wires;
       section 12.3 says so and section 12.5 counts the ten new nets.
     - The ECO stage's list of touched nets (``11_eco_1_3.nets``).
   * - 33
     - Section 12.4 listed only the NOR, NAND and AO21 among the cells
       whose faults scan does not cover.
     - low
     - Section 12.4 adds the flop's inverter and reset AND, the NOR2
       input in the read path and the new wires.
     - Read of section 12.4.
   * - 34
     - Open in the documents: whether ``core_read_data[19]`` holds the
       read word while the acknowledge crosses to ``hclk``, since the
       read term takes the bare STATUS decode. If not, a loss in the
       cycle after a STATUS read would change bit 19 of a word in
       flight.
     - high if open
     - None needed: ``core_read_data`` is clocked behind
       ``u_core_read_gate``, open only in reset and in the cycle that
       takes a request. Section 12.1 says so.
     - Sign-off's equivalence of the changed top with the 1.3 synthesis,
       register by register, and the bench's test that ``LOST`` holds
       over reads.
   * - 35
     - Open in the documents: whether the partition's loss is taken
       from the AND4 alone. If another gate compared the count with 2,
       the lock would fall at the third error or never.
     - high if open
     - Synthesis compared the count with 2 a second time, in the lock
       state's next value (OA331 ``_17516_``). The first ECO moved only
       the AND4's pin, and sign-off's equivalence check failed at
       ``u_lock.locked_q``. The OA331's A2 pin moved too; section 12.2
       gives both.
     - Sign-off's equivalence of the changed partition with the 1.3
       synthesis, and the bench's tests of the third and fourth errors.
   * - 36
     - Open in the documents: the tie level, the AO21 and AO22 pins,
       the snapshot strobe and the source of ``~core_rst``.
     - low
     - Section 12.3 names the pins and the low tie net, section 12.1
       the strobe (the counters' ``snapshot_pulse``) and the reset (the
       synchronized core reset of every core-side register).
     - Sign-off's equivalence of the changed top.
   * - 37
     - Open in the documents: the transition at the new clock pin, and
       the slack of the 185 um path from a partition's status output to
       the new flop and of the ID path.
     - medium
     - None needed: the new clock pin sees 48.7 ps at SS (the layout
       tool's extraction), within 65 ps. The paths from the partitions'
       ``st_lock_lost`` to the new flop have 499.8 ps of setup slack and
       220.8 ps of hold slack at SS, the hold path from
       ``snapshot_pulse`` 141.4 ps, and the ID path 399.8 ps of setup
       slack (``hclk``), all in the ECO stage's timing.
     - ``make check-clock_slew`` on the changed layouts (worst pin
       56.5 ps, none over 65 ps) and sign-off timing of ``fxr_top_1_3``
       (setup +107.0 ps, hold +7.7 ps, as in 1.2).

7. Review of the 1.25 GHz grade budgets
=======================================

The budgets of the 1.25 GHz grade (section 13 of the specification) were
reviewed by one reviewer, given only the specification's sections 3, 9,
9.1 and 13. The reviewer recomputed every budget from the kit's SS Liberty
views and the SRAM's view, and confirmed the register table, the nominal
logic per cycle, the 200 ps drops and their splits, the leakage and power
figures, the scan and crossing bounds, the synchronizer resolution times
and the 64 ps clock transition limit. The findings below are those the
reviewer showed, and the points that the sections left open, each settled
in section 13 or by a named run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 38
     - The partition signed off ``st_*`` against 400 ps of output delay,
       while the top's status path takes 508.8 ps of logic, 5.3 ps of
       wire and 32.8 ps of setup, 546.9 ps. It passed at 30.9 ps only on
       the 189.6 ps of slack that ``st_instance[0]`` happened to have in
       the partition. A partition layout that spends that slack still
       passes its own sign-off, and the top path goes to about -159 ps.
     - high
     - ``st_*`` get their own output delay of 560 ps at 1.25 GHz, and
       ``pk_*`` keep 400 ps. The partition keeps 210 ps to its ``st_*``
       pins. The 1.0 GHz grade keeps 500 ps on both. Section 13.4 gives
       the split.
     - The partition's sign-off of the grade with per-port output delays
       (worst ``st_*`` 45.5 ps on the first layout), the top's sign-off
       with the partition's timing view (status paths 91 to 218 ps on the
       first routed top, flow extraction) and ``flat_timing`` across both
       levels.
   * - 39
     - The SRAM has a typical view only (0.7 V, 25 C: 218 ps clock-to-Q,
       50 ps setup). Scaled as the kit's ``SDFHx1`` RVT from TT to SS
       (1.46), it has about 318 ps and 73 ps at SS, more than the 10%
       derate allows for, and its setup was not derated at all.
     - medium
     - The 10% derate stays in the constraints, since sign-off times it.
       Section 13.1 states the 1.46 scale as an assumption and gives the
       budgets and slacks at that scale, setup included.
     - Timed with OpenSTA on the grade's first routed top, flow
       extraction, SS, with the SRAM's arcs derated by 1.533: SRAM read
       334.3 ps (428.7 ps at 1.10), SRAM inputs 365.3 ps with 73 ps of
       setup (388.3 ps at 50 ps). To be repeated once an SS view of the
       macro exists.
   * - 40
     - The cycle budget of section 13.1 left out the skew that section 9
       allows, 100 ps at the top and 30 ps in the partition, and quoted
       only the 19.8 ps of one path.
     - medium
     - Section 13.1 takes the skew budget whole: 501 ps of nominal logic
       at the top and 568 ps in the partition, register to register.
     - Sign-off timing at SS on the grade's layouts.
   * - 41
     - The register and clock-gate figures were read at a 40 ps clock
       edge, while the limit is 64 ps, where ``SDFHx1`` RVT needs 109.3 ps
       of derated clock-to-Q and 34.5 ps of setup, and ``ICGx1`` RVT
       80.2 ps of enable setup. The SRAM and gate rows were derated
       times beside a nominal register row.
     - medium
     - Section 13.1 reads every cell at the 64 ps limit and gives every
       kind of path as nominal logic and wire.
     - Lookup of the kit's SS Liberty views at 64 ps and 2.0 fF, then
       sign-off timing at SS.
   * - 42
     - A cap of 10% SLVT cells did not bound the added leakage. The
       5,946 cells it allowed add 0.94 mW as ``SDFHx1`` and 0.71 mW as
       ``INVx4``, against the 0.73 mW that keeps the idle ratio at 12.5%.
     - medium
     - The SLVT plan is a leakage budget of at most 0.73 mW added at SS.
       The 35% share stays the limit on the count (section 13.3).
     - Idle and full-load power analysis at SS on the grade's netlist,
       with the ratio checked.
   * - 43
     - The IR drop was said to stay unchanged while the full-load current
       rises by about 25%, from 44.3 mA to 55.4 mA at 0.63 V.
     - medium
     - The limits stay. Section 13.3 projects the drop 25% above the
       0.36% and 1.24% of the Release 1.2 layouts, about 0.45% and 1.55%,
       within 1.0% and 2.0%.
     - Sign-off's static IR check at 0.8 ns on the grade's layouts.
   * - 44
     - The port budget counted 30 ps of setup for the top's input
       register, which needs 33.2 ps at a 40 ps edge and 34.5 ps at the
       limit.
     - low
     - Section 13.4 counts 35 ps for ``pk_*``, which leaves 185 ps of
       margin.
     - Lookup of the kit's SS Liberty views.
   * - 45
     - Section 13.4 gave all crossing and reset bounds as one core period
       (800 ps) but listed 2,050 ps for ``hresetn``.
     - low
     - That bound is the port's 1,250 ps input delay plus one core
       period, 2,050 ps at 0.8 ns and 2,250 ps at 1.0 ns, which the
       constraints derive from the period. Section 13.4 says so.
     - Read of the top's constraints at both periods.
   * - 46
     - Sections 3.1, 3.3 and 9.1 gave only the 1.0 GHz figures (a
       1.000 ns period, 20 ``core_clk`` cycles after a bus reset, 65 ps),
       and section 13.4 gave 240 ps of scan budget "as before", where it
       was 300 ps.
     - low
     - Section 3.1 gives the 0.8 ns period, 3.3 the 25 cycles, 9.1 the
       64 ps of the grade, and 13.4 the 300 ps at 1.0 GHz.
     - Read of the sections.
   * - 47
     - Open in the sections: the flat run of section 13.2 left out the
       partition's crossing exceptions, so 688 lane crossings were not
       timed against their bounds.
     - medium
     - None needed: the project's ``flat_timing`` check applies the
       partition's own exceptions inside every copy, and leaves one that
       names a port or clock to the top's constraints. Sections 13.2 and
       13.4 say so.
     - ``flat_timing`` of the grade at SS and FF in both modes.
   * - 48
     - Open in the sections: hold, minimum pulse width and minimum period
       were not timed at 0.8 ns, while the grade's LVT and SLVT swaps and
       upsizing shorten the short paths.
     - medium
     - Section 13.2 leaves hold at FF and the pulse widths to sign-off on
       the grade's layouts, and notes that the SRAM view has no
       pulse-width data.
     - Sign-off timing of both levels of the grade at SS and FF.
   * - 49
     - Open in the sections: the MTBF rests on an assumed tau of 10 ps.
     - low
     - Section 13.5 adds tau = 20 ps, which gives an exponent of 32 at
       0.8 ns (42 at 1.0 ns).
     - Read of section 13.5.
   * - 50
     - Open in the sections: the synchronizers into ``lclk`` and ``hclk``
       fed from ``core_clk`` see data change up to 1.25 times as often
       and were not listed.
     - low
     - Section 13.5 lists them (``u_fifo.u_rd_gray_sync``,
       ``u_fifo.u_req_sync`` and ``u_regs.u_core_status_sync``), whose
       resolution time stays that of the destination clock's period.
     - Sign-off's crossing check on the grade's netlists.
   * - 51
     - Open in the sections: the minimum reset lengths in core cycles
       shrink from 16 ns to 12.8 ns, and it was not said whether the
       FIFO's two-sided clear needs a time.
     - low
     - None needed: the clear is counted in cycles of each side (sections
       3.3 and 4.3), each side waiting for the other's synchronized
       report. Section 13.5 says so.
     - Bench run ``test=min_reset``, with every reset held for its
       minimum count of cycles.
   * - 52
     - Open in the sections: no input-delay budget was given for the
       partition's ``core_clk`` inputs from the top.
     - low
     - None needed: the partition's only core-side inputs are the scan
       ports, which have their budget, and ``core_rst_n``, bounded as a
       reset (Dombay-FXR integration notes, section 2.2). Section 13.4
       says so.
     - Sign-off's port-budget check of the partition.
   * - 53
     - Open in the sections: electromigration on the core clock nets at
       1.25 GHz was not mentioned.
     - low
     - The ASAP7 kit gives no current-density limits (no
       ``DCCURRENTDENSITY`` rule in its technology LEF), so
       electromigration is not checked at either grade. Section 13.3
       says so.
     - None, since the kit has no rule to check against.

8. Review of the column outline
===============================

Section 14 of the specification (the Release 2.0 column outline) was
reviewed by one reviewer, given only the floorplan and clocking rules of
the requirements, the derivative's floorplan rules and section 14. The
reviewer recomputed the areas and pin counts against both outlines, the
routing supply in the flow direction, the budgets of every path whose
length changes, and the clock and power plans. The findings below are
those the reviewer showed, each settled in section 14 or by a named run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 54
     - Section 14.3 took 1,066 wires across the lane-clock strip's cut at
       30 um from the routed Release 1.4 partition, against 1,391 tracks.
       The straps block more tracks than counted (row 58), and with the
       kit's default global route, which removes 25% of every layer, only
       1,030 to 1,034 tracks are usable, 23 to 36 short. The section also
       claimed a bit-sliced strip, which needs far fewer wires than 1,066.
     - high
     - Section 14.3 restates the demand from the routed derivative (746
       wires at the busiest cut, 54% of 1,373 tracks) and judges it by the
       derivative's global route, which keeps every track of a layer. The
       first global route of the partition had no overflow (M3 32.5%, M5
       30.8% of every track), and detailed routing ended with no violation.
       The FIFO entries and read multiplexer are left to the placer inside
       the strip.
     - Global route and detailed routing of the derivative's partition,
       and the count of routed wires across each cut of its first layout.
   * - 55
     - Section 14.6 put the top sink skew at 15 ps of derate on 100 ps of
       unshared tree plus 5 ps of spread, exactly the 20 ps budget. The
       same model gives 29 to 32 ps for Release 1.4, which measured
       34.7 ps. Calibrated there, the derate takes 16.5% to 18.6%, which
       gives 21.5 to 23.6 ps for the column.
     - medium
     - Section 14.6 restates the estimate against the calibration on
       Release 1.4 (21.5 to 23.6 ps). The attempts on the derivative's
       tree are given in the run record of the column layouts.
     - Own check ``core_clock`` on the derivative's layouts.
   * - 56
     - Section 14.4 said that an input wire of up to 10 um moves an
       arrival by well under 1 ps. The 8.5 um between the shortest and
       longest partition input wire is 1.3 fF on M3, which the top's
       ``BUFx4`` port buffer turns into about 2.7 ps at SS, and the wire
       adds about 0.3 ps.
     - medium
     - Section 14.4 gives about 3 ps, within the partition's 45 ps share.
       Measured on the derivative's first layouts, the partition's capture
       spread is 13.5 ps nominal, against 30.6 ps in Release 1.4's check.
     - Per-lane capture skew report of the derivative's partition, and
       the lane capture spread at the top on its layouts.
   * - 57
     - Section 14.5 measured the 512-bit path between channel centres
       (88.6 um for the same slice, 204.6 um farthest, a stage of about
       102 um). The deskew macros' read data leaves at their south end
       and the reassembly macros' write data enters 9.6 to 18.7 um above
       theirs, so the path is about 10 um longer, and its 11 um gain on
       Release 1.4 compared unlike figures.
     - medium
     - Section 14.5 gives the figures pin to pin on the derivative's
       placement: 100.9 to 103.6 um for the same slice, 214.3 um farthest
       and a longest stage of about 107 um, about 3.5 um shorter than
       Release 1.4. The pairs are not mirrored in X, since that would move
       the write-data pins away from the partition. The margin absorbs the
       length, as Release 1.4's 109 um stage kept 138 ps.
     - Sign-off timing of the crossbar stages at SS on the derivative's
       layouts.
   * - 58
     - Sections 14.2 and 14.3 counted 7 M5 tracks under a strap pair and
       12 M6 tracks. A 0.024 um wire keeps 0.072 um from a wide strap
       wire, so a pair blocks 9 or 10 M5 tracks and 13 or 14 M6 tracks.
     - low
     - Section 14.3 gives 1,373 to 1,379 tracks across the column's cut
       and 1,659 to 1,665 across Release 1.4's, section 14.5 gives 2,941
       to 2,970 M5 tracks across the middle band, and section 14.2 says
       that a strap pair blocks 9 or 10 of every 112 M5 tracks.
     - Read of the spacing table of the kit's technology LEF.
   * - 59
     - Section 14.5 counted 2,425 M7 tracks across the middle band with
       no supply stripe removed, while the M5 count had its straps
       removed.
     - low
     - Section 14.5 counts 2,423 M7 tracks on the derivative's core width
       and says that the supply's M7 stripes lie over the partitions only
       and end at the first M8 strap north of them, so none crosses the
       band.
     - Power grid of the derivative's first top layout.
   * - 60
     - Section 14.6 rejected an east ``core_clk`` pin because the east
       edge holds the bus, but the bus pins lie between the deskew and
       reassembly rows and the east edge is free at the clock's height.
     - low
     - Section 14.6 states the reason: both sides reach the partitions in
       the same length, and the west is chosen because the scan ports and
       ``core_rst_n`` go with the clock while the east edge holds the bus.
     - Read of section 14.6 and the top's pin placement.
   * - 61
     - Section 14.2 put the scan pins on the west edge with no reason,
       which the derivative's rules ask for.
     - low
     - Section 14.6 gives it: the partitions' scan pins lie on their north
       edges at y = 123.66 um, beside the west group, and the top's own
       chains end along the same gap.
     - Scan shift simulation through all 20 chains of the derivative.
   * - 62
     - Section 14.5 said that a macro can be mirrored but not turned. The
       macro's abstract declares ``SYMMETRY X Y R90``, which allows a
       quarter turn.
     - low
     - Section 14.5 says that the SRAMs stay unturned so that their M4 pin
       shapes still run across the macro's edge, as the drawn macro
       expects, and that the pairs keep Release 1.4's orientation.
     - Floorplan check of the derivative's top (macro orientation).
   * - 63
     - Section 14.5 gave a deskew pair as 26.8 um wide. Two 8.36 um
       macros and the 10 um channel are 26.72 um.
     - low
     - Section 14.5 gives 26.72 um, and notes that the macro placement
       grid widens the channel by at most 0.08 um.
     - Macro placement of the derivative's first top layout.
