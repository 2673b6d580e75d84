=====================================================
Routing of fxr_lane
=====================================================

1. Run
======

The partition was rebuilt from synthesis after the lane valid flop lost its
reset, and taken through clock trees, global and detailed routing, filler,
extraction and the ECO stage with ``make lane-handoff``, at ``FIFO_DEPTH``
12. The stages from the clock trees on repair setup and hold at the slow and
the fast corner together. Signals route on M2 to M6, clocks on M4 to M6.
Figures are the flow's own, at SS with 5% OCV on extracted wires, unless a
sign-off figure is named.

2. Global routing
=================

The first global route overflowed the horizontal layers over the whole
lane strip, with 50,745 tracks over the capacity that a 25% reserve leaves.
M2, M4 and M6 were 71% to 82% used over the die, 30% of the die asked for
more than the detailed router could lay, and the worst gcells near
(34.2, 5.7) um for 229%. The router's log lines of this and the later
routes are kept with the tools (``tools/logs/fxr_lane_route.log``).

The FIFO's read multiplexer (960 cells, ``OA332`` and ``AND4`` per bit)
stood east of the strip, because the strip's region keeps every cell that
is not its member out. All 1,920 entry outputs therefore ran east along
their rows and crossed the strip's edge, more than the M2, M4 and M6 tracks
over 30 um can carry. The floorplan now puts the read multiplexer into the
strip's group and counts its area into the strip's width (44.0 to 51.2 um).
The scan stage spreads the twelve entry pairs evenly over the strip, 3.94 um
apart, so that each bit's multiplexer stands in the gaps beside its
entries and only its output leaves the strip.

The first detailed route on that floorplan ended with 83 markers, 76 of
them end-of-line, short and corner spacing errors on M4 at x = 28.4 um
beside VSS. There the via stacks of an M5 strap pair stood over the D and SI pins of
the column of entry 6, which the router could not reach. Each entry pair
now moves by whole sites, within half its gap, until no strap stands over
those pins. The route then closes without a marker in about 6 s.

Global routing now takes the layers' full track count and ends without
overflow. With the reserve of 25% it had left 2,093 tracks over, all
of them on edges with free tracks, and the detailed route was clean
either way.

3. Clock trees
==============

With the wider strip the lane tree grew to 295 ps at the capture flops,
with 112 ps of skew. The strip's region also kept the trees' buffers out,
so the leaf buffers of the capture gate stood at x = 52 um, 50 um east of
their flops, with 104 ps of slew at the registers. The clock-tree stage now
removes the region before the trees are built, since every strip register
is placed and its columns fixed by then.

The root gate and the free branch of ``core_clk`` both began at the pin,
so no cell of their paths was common and the derates fell on all of both.
A ``BUFx24`` trunk beside the pin now feeds them. The trees use no
``BUFx4``, which had stood mid-tree with 52 ps of slew. The lane valid
port buffer also fed the data gate's enable term, which made valid 28 ps
later than the data bits, and that load now has a buffer of its own.

The region's effect on the lane tree is shown below, at the clock-tree
stage with estimated wires.

=============================================  ==========  ==========
Figure                                         Region      Removed
=============================================  ==========  ==========
lclk insertion at the capture flops            295 ps      195 ps
lclk skew, derated, common path kept           112 ps      36 ps
Lane capture spread (161 inputs)               46 ps       2 ps
lclk tree wire                                 3,027 um    1,294 um
=============================================  ==========  ==========

The trunk's effect on ``core_clk`` is shown below, on routed layouts with
extracted wires.

=============================================  ==========  ==========
Figure                                         No trunk    Trunk
=============================================  ==========  ==========
core_clk insertion, root gate included         184 ps      203 ps
core_clk skew, derated, common path kept       40 ps       38 ps
core_clk skew, common path's pessimism         40 ps       22 ps
removed
=============================================  ==========  ==========

The skew with the common path's pessimism removed was taken by a script
outside the flow, over the 16 latest and 16 earliest registers, each pair
credited with the derate difference at its last common cell. Sign-off's
own skew figure between registers that share a path is 7.6 ps.

4. Results
==========

Slack by clock on the final layout is given below
(``reports/timing_final_func.txt``), before the sign-off run.

==========  ======  ========  =======
Clock       Corner  Setup ps  Hold ps
==========  ======  ========  =======
core_clk    SS      281.9     58.4
lclk        SS      470.7     58.4
core_clk    FF      573.1     20.0
lclk        FF      433.0     20.4
==========  ======  ========  =======

The outputs keep 281 ps against their 500 ps budget at SS. The final
layout holds 11,840 placed cells (2,179 um2) at 63.0% utilization, with
98,600 um of signal wire and no router marker.

5. Not checked
==============

Shift mode misses hold at the 161 capture flops, because the constraints
time the lane inputs against the pin there, as the sign-off record of the
partition explains.
Flat timing across the hierarchy and the skew of record with the common
path's pessimism removed belong to the project's check scripts, which were
not run on this layout.
