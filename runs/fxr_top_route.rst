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

The last whole run passes 27 checks, and its one open check is shift-mode
hold (section 4.1). Its figures are listed below (functional mode, slow
corner unless named)::

  SIGNOFF FAIL fxr_top (not signed off): 27 passed; failed: electrical; open: slack

The electrical check failed only on its pending row, left from the run
before, since nothing under it fails any more.

======================================  ==========================
Figure                                  Value
======================================  ==========================
Setup slack, every mode and corner      103.0 ps
Hold slack, functional mode             met at SS, TT and FF
Hold slack, shift mode                  -110.8 ps (644 endpoints)
Global route overflow                   0
Router markers                          0
Wire length                             195,800 um
Cell area                               3,434 um2
Power, bench workload                   171.9 mW
Static drop, DRC, LVS, levels           pass
======================================  ==========================

The clock trees against their budgets are given below, from the project's
core clock and lane capture checks on the same layout, flat with the
partition's final netlist and parasitics.

==============================================  ==========  ========
Budget                                          Measured    Limit
==============================================  ==========  ========
``core_clk``, pin to every sink, late           392.2 ps    595 ps
``core_clk`` skew across both levels            58.4 ps     100 ps
Top tree, pin to the latest partition pin       183.3 ps    235 ps
Top sinks, skew with the common path removed    57.1 ps     20 ps
Partition tree, pin to the latest flop          202.3 ps    300 ps
Lane clock mismatch to its data, nominal        11.1 ps     15 ps
Lane capture spread, worst lane                 91.8 ps     120 ps
Lane clock insertion, pin to capture flops      235.0 ps    350 ps
Lane clock skew at the capture flops            26.5 ps     80 ps
==============================================  ==========  ========

The top's registers see the clock from 317 to 389 ps and the partitions'
flops from 324 to 369 ps (pin arrival plus the view's tree), so the two
levels are balanced. The SRAM clock pins hang on the register tree, within
the registers' arrivals. The capture spread grew from 37 to 92 ps with the
partition's shift-mode delay chains.

4. Misses
=========

4.1 Shift-mode hold at the lane inputs
--------------------------------------

Shift-mode hold fails at every lane input::

  fail hold/shift/SS: -0.11082 ns (at least 0), lane2_data[159] to u_lane2/lane_data[159]; 644 of 11278 endpoints miss

In shift mode the lane inputs take 0 ps of minimum input delay from the
mean ``lclk<i>`` arrival. Sign-off measures that mean over the registers
of the level it times, and no top register is on a lane clock, so the
budget falls on the pin, while the partition's view asks for hold at its
lane pins that its own lane tree sets, less its delay chains. Sign-off
keeps the hold check of a clocked port, so no exception can stand in, and
a delay on the data alone at the top would break the matched port buffers
of the functional mode. About 110 ps more delay ahead of the partition's
capture flops would close it, within the 420 ps of hold margin that the
functional window leaves there.

4.2 Static drop and the supply grid's vias
------------------------------------------

The runs before the last failed the top's 2.0% of static drop at the SRAMs
of the first reassembly pair, and the kit's deck found two rules broken in
the supply grid::

  fail drop/VDD: 3.338 % (at most 2), 23.4 mV at u_reasm0.u_ram0.u_macro (234.056, 138.96)
  fail rule/M6.W.2: 180 of 'Max. vertical width of M6 : 640nm' at (213.03, 69.88) in fxr_top
  fail rule/V6.S.1-2-3: 10475 of 'Min. spacing between V6 : 45nm' at (218.40, 69.48) in fxr_top

Each SRAM drew its 3 mW through the macro grid's M5 stripes, which reached
M8 only where a strap (21.6 um pitch) crossed them. The via stacks from M5
to M8 filled the whole crossing, so their M6 pads were as tall as the
1.6 um M8 strap, and their V6 cuts stood 34 nm apart. A trial grid with the
M8 straps at half the pitch and the M5 to M8 stacks at an 80 nm cut pitch
of at most seven rows is compared below, on the same placement. The grid
now has these settings, and the last run passes ir and drc.

========================================  ==========  ===========
Figure                                    Old grid    New grid
========================================  ==========  ===========
Static drop, worst rail                   3.46%       1.77%
M6 pads over 640 nm                       1,948       0
DRC (M6.W.2, V6.S.1-2-3)                  fail        pass
Router markers                            0           0
========================================  ==========  ===========

4.3 Scan enable slew
--------------------

With the new grid the scan enable's tree missed its slew limit::

  fail slew/func/SS: 123 pins over; worst rebuffer2305/A 0.3489 ns (at most 0.32)

The tree carries a constant in the functional mode, where the timer gives
it no slew, so the stages' repairs never saw it. Global routing and the ECO
stage now repair slew and load with the scan controls free. On the same
route this added 36 buffers and resized 32 cells, and the electrical check
passes.

4.4 Top sink skew
-----------------

The top sinks' skew is 57.1 ps against 20 ps. Only the path to the tree's
first split (about 120 ps) is common, so the 5% derate acts on about
180 ps of branch: clock gate, its two buffer levels and the wire to each
quadrant. Routing then spreads the balanced tree by some 35 ps, and the
counters' clock gates added since add branches of their own. The trees
tried are listed below, with the figure at the tree stage (placed wires) or
after routing.

=============================================  ===========  ================
Tree                                           Top skew     Stage
=============================================  ===========  ================
Tree builder, skew bound 20 ps                 29.1 ps      placed wires
Three-buffer trunk to the sinks' centre        33.3 ps      placed wires
Tree builder, skew bound 10 ps                 29.1 ps      placed wires
Tree builder, skew bound 20 ps                 52.4 ps      routed
Same, routed tree evened out again             36.7 ps      routed
Same, with the counters' clock gates           57.1 ps      routed, final
=============================================  ===========  ================

The trunk and the tighter bound changed little. Evening out the routed
tree on extracted wires is now part of the ECO stage. It kept its round on
the earlier netlist and found none that helped on the last one. The miss
stays open with its figure.

4.5 Other checks
----------------

The partition's own whole run passes on the GDS that the top merges, so
the level check passes. The top bench's ``lock`` run, which failed on the
final netlist in an earlier run while the bench was being changed, passes
on every netlist in the last one.

5. Not checked
==============

The deck ran on 87 of the die's 432 windows, as sign-off draws them. The
SRAM has no layout and stays an empty cell in the GDS, so its figures rest
on its abstract and typical view.
