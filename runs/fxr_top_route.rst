=====================================================
Clock trees and routing of fxr_top
=====================================================

1. Run
======

The top was taken from its placement through the clock trees, global and
detailed routing, a repair on extracted wires, filler, DEF and GDS with
``make top-final top-gds``. The partitions are their routed abstract and
timing views, with the partition's own core tree (about 150 ps from its
pin) in the views' clock tree paths. The SRAMs have a typical view only and
carry the 10% derate, so figures that rest on them are estimates. Sign-off
ran its timing and layout groups on the final DEF::

  signoff run signoff/fxr_top.toml --only timing,layout

The core, bus and lane clocks are built by the tree builder with a skew
bound of 20 ps. The SRAM clock pins hang on the register tree, and each
forwarded clock passes a port buffer of the same cell as its lane's data,
in the data buffers' column, before it reaches the partition.

2. Pin access
=============

The first detailed route stopped before its first pass::

  [ERROR DRT-0073] No access point for u_lane0/pk_data[0] (fxr_lane). 4288 pins have none

The SRAM and partition pins are M4 shapes one track high. The floorplan
stands the macros on whole rows of 270 nm, which the M4 pitch of 48 nm
does not divide, so most pins lay between two tracks. The clock tree stage
now moves each macro by at most half a pitch onto the M4 tracks, moves the
lane pins with their partition and builds the supply grid again.

The next route left 357 markers, all at the pin columns of two SRAMs of
each pair. Where an M5 track crossed a pin, the router dropped a via onto
it whose M4 came within 13 nm of the SRAM's own supply bars. The SRAMs
now also move sideways until an M5 track runs along the outer edge of the
pin column, where such a via keeps its 24 nm. The route then closed.

The routes before and after the two moves are compared below.

======================================  ==========  ===========  =========
Figure                                  Rows only   M4 tracks    M4 and M5
======================================  ==========  ===========  =========
Macro pins without access               4,288       0            0
Router markers after its last pass      no route    357          0
======================================  ==========  ===========  =========

3. Results
==========

Sign-off's figures for the final DEF are listed below (functional mode,
slow corner unless named).

======================================  ==========================
Figure                                  Value
======================================  ==========================
Setup slack, every mode and corner      193.4 ps
Hold slack, functional mode             met at SS, TT and FF
Hold slack, shift mode                  -177.0 ps (644 endpoints)
Global route overflow                   0
Router markers                          0
Wire length                             195,480 um
Standard cells, cell area               23,425, 3,318.5 um2
Utilization with the macros             55.0%
Power, bench workload                   148.3 mW
Static IR drop                          3.46% VDD, 3.41% VSS
======================================  ==========================

The clocks, electrical, corners, parasitics, sdc, constrained, exceptions,
placement, macros, grid, routing and power checks pass. The clock trees
against their budgets are given below, from the project's core clock and
lane capture checks on the same layout, flat with the partition's final
netlist.

==============================================  ==========  ========
Budget                                          Measured    Limit
==============================================  ==========  ========
``core_clk``, pin to every sink, late           353.1 ps    595 ps
``core_clk`` skew across both levels            78.3 ps     100 ps
Top tree, pin to the latest partition pin       155.2 ps    235 ps
Top sinks, skew with the common path removed    52.4 ps     20 ps
Lane clock mismatch to its data, nominal        10.0 ps     15 ps
Lane capture spread, worst lane                 37.1 ps     120 ps
Lane clock insertion, pin to capture flops      229.6 ps    350 ps
``scan_en`` buffers, most loads on a net        445, 33     none
==============================================  ==========  ========

The top's registers see the clock from 261 to 325 ps and the partitions'
flops from 272 to 320 ps (pin arrival plus the view's tree), so the two
levels are balanced.

4. Misses
=========

Shift-mode hold fails at every lane input::

  fail hold/shift/SS: -0.17697 ns (at least 0), lane2_data[137] to u_lane2/lane_data[137]; 644 of 11232 endpoints miss

In shift mode the lane inputs take 0 ps of minimum input delay, and the
partition's view asks up to 227 ps of hold at its lane pins, its capture
flops being clocked through its own lane tree. Sign-off keeps the hold
check of a clocked port, so no exception can stand in. Delay cells at the
top would also break the matched port buffers and the lane window in the
functional mode. The partition's constraints time its lane inputs in the
same way in shift mode, so its own sign-off meets the same miss. The delay
belongs in the partition, the same on every lane input so that the
capture spread holds, where its 420 ps of functional hold margin leaves
room.

The static drop is 3.46% against the top's 2.0%, at the SRAMs of the
first reassembly pair::

  fail drop/VDD: 3.4601 % (at most 2), 24.2 mV at u_reasm0.u_ram0.u_macro (234.344, 138.72)

Each SRAM draws its 3 mW through the macro grid's 0.12 um M5 stripes and
the few vias where they meet the M8 straps (21.6 um pitch), with the grid
fed over all its M9 pins. The macro grid needs wider or denser straps
above the SRAMs, or M6 and M7 straps between M5 and M8.

The top sinks' skew is 52.4 ps against 20 ps. The tree is balanced to
7.5 ps before routing, and routing spreads it to about 35 ps. Only the
path to the tree's first split (about 120 ps) is common, so the 5% derate
acts on about 180 ps of branch: clock gate, its two buffer levels and the
wire to each quadrant. Three further trees were tried, with the figure at
the tree stage (placed wires) or after routing as noted.

=============================================  ===========  ================
Tree                                           Top skew     Stage
=============================================  ===========  ================
Tree builder, skew bound 20 ps                 29.1 ps      placed wires
Three-buffer trunk to the sinks' centre        33.3 ps      placed wires
Tree builder, skew bound 10 ps                 29.1 ps      placed wires
Routed tree evened out again                   60.4 ps      routed, undone
Tree builder, skew bound 20 ps                 52.4 ps      routed, final
=============================================  ===========  ================

The trunk and the tighter bound changed little. Evening out the routed
tree (60.4 ps by that step's own count, gates included) cost hold and was
undone. The miss stays open with its figure.

5. Not checked
==============

DRC and LVS of the merged GDS and the function, logic and level checks
were not part of this run. The GDS streams with the partition's GDS and
the kit's cells; the SRAM has no layout and stays an empty cell.
