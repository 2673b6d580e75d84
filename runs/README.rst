=====================================================
Dombay-FXR runs
=====================================================

1. Table of runs
================

Each run that decided something is listed below, with its record. Slacks
are at the slow corner with 5% OCV and uncertainty. Until a clock tree is
built, hold is taken with ideal clocks and says little. WNS is the worst
setup slack over all path groups, outputs and bounded crossings included.

========================  ===========  ======  ======  =======  ========  ==========  =============
Run                       Stage        WNS ps  TNS ps  Hold ps  Overflow  DRC         Cell area um2
========================  ===========  ======  ======  =======  ========  ==========  =============
``fxr_lane_depth.rst``    synthesis    n/a     n/a     n/a      n/a       not routed  1,790
``fxr_lane_place.rst``    placed       179.4   0.0     18.1     0.097     not routed  2,119
``fxr_lane_cts.rst``      clock trees  258.7   0.0     14.3     0.097     not routed  2,159
``fxr_lane_route.rst``    routed, ECO  281.4   0.0     20.0     0         0           2,180
``fxr_lane_final.rst``    sign-off     229.7   0.0     -183.0   0         0           2,180
``fxr_lane_hold.rst``     sign-off     227.6   0.0     9.9      0         0           2,201
``fxr_top_place.rst``     placed       144.2   0.0     25.9     n/a       not routed  3,085
``fxr_top_route.rst``     routed       103.0   0.0     -110.8   0         0           3,434
``fxr_top_signoff.rst``   sign-off     102.9   0.0     -110.8   0         0           3,429
``fxr_shift_hold.rst``    sign-off     88.2    0.0     18.8     0         0           2,247
``fxr_shift_hold.rst``    sign-off     112.0   0.0     10.1     0         0           3,389
``fxr_closure.rst``       sign-off     88.2    0.0     18.8     0         0           2,247
``fxr_closure.rst``       sign-off     112.0   0.0     10.1     0         0           3,389
``fxr_release_1_1.rst``   sign-off     86.9    0.0     19.0     0         0           2,248
``fxr_release_1_1.rst``   sign-off     110.5   0.0     4.8      0         0           3,300
``fxr_spares.rst``        sign-off     84.4    0.0     18.9     0         0           2,280
``fxr_spares.rst``        sign-off     107.0   0.0     7.7      0         0           3,391
``fxr_release_1_2.rst``   sign-off     84.4    0.0     18.9     0         0           2,280
``fxr_release_1_2.rst``   sign-off     107.0   0.0     7.7      0         0           3,391
``fxr_grade_1_4.rst``     placed       -44.2   -6626   24.9     n/a       not routed  3,244
``fxr_grade_1_4.rst``     routed       69.6    0.0     6.6      0         0           3,445
``fxr_release_1_4.rst``   sign-off     85.7    0.0     17.7     0         0           2,280
``fxr_release_1_4.rst``   sign-off     79.3    0.0     6.7      0         0           3,445
``fxr_column_2_0.rst``    placed       -103.8  -7834   25.9     n/a       not routed  n/a
``fxr_column_2_0.rst``    placed       -56.8   -31327  28.5     n/a       not routed  n/a
``fxr_release_2_0.rst``   sign-off     76.2    0.0     14.4     0         0           2,369
``fxr_release_2_0.rst``   sign-off     29.3    0.0     7.9      0         0           3,466
``fxr_release_1_5.rst``   sign-off     85.7    0.0     17.7     0         0           2,280
``fxr_release_1_5.rst``   sign-off     94.3    0.0     9.4      0         0           3,393
========================  ===========  ======  ======  =======  ========  ==========  =============

Overflow is the global placement's density overflow at its end, and for a
routed run the global route's. The grade's placed top fails only at the
lane inputs, whose capture flops are timed against the pin with ideal
clocks before the tree (``core_clk`` +174.4 ps); its routed row is the
flow's last report of the top at SS and FF. DRC counts the router's markers. The routed
top's hold figure is the shift mode's, at the lane inputs. The routed
partition's row gives functional hold at the fast corner, and its sign-off
rows the worst over both modes, which is the shift mode's at the lane
inputs in both (19.5 ps in the functional mode). ``fxr_shift_hold.rst``
holds the whole runs of both levels, partition first, both SIGNOFF PASS;
their worst hold is now on scan paths at FF. ``fxr_closure.rst`` holds the
same layouts rebuilt from commit 283c346, their recorded whole runs and
the own checks. ``fxr_top_core_tree.rst`` records the designed core clock
structure that was tried and not kept. ``fxr_lane_capture_skew.rst`` is the
generated per-lane capture skew report, ``fxr_lane_capture_skew_1_3.rst``
the same report of the Release 1.3 layouts, and ``fxr_handoff.rst`` the
hand-off views of both levels with their read-back against the netlists
and sign-off, Release 1.3's included. ``fxr_release.rst`` records the
runs of Release 1.0 from a clean checkout. ``fxr_column_2_0.rst`` records
the builds of the column outline (Release 2.0); its placed rows are the
partition's and the top's, failing only at the lane inputs with ideal
clocks before the tree, as at the other releases. ``fxr_release_2_0.rst``
records Release 2.0's release runs, whose top row's WNS is the shift
mode's core reset bound (functional +74.9 ps).
``fxr_release_1_5.rst`` records Release 1.5's runs: the mend's cases on
the mended and the 1.3 RTL, the release runs from a clean checkout and the
own checks' pending rule seen failing ``make signoff`` on a missed core
clock figure; ``fxr_equiv_points_1_5.rst`` and
``fxr_lane_capture_skew_1_5.rst`` are its generated compare points and
capture skew report.
``fxr_wait_states.rst`` records the analysis of the wait states of a
core-domain access behind another over clock phase and crossing delay
(``make wait-states``), behind the figures of section 5.2 of the
interface document.
``fxr_pin_map_2_0.rst`` is the generated pin map of both derivative
levels, ``fxr_lane_capture_skew_2_0.rst`` their capture skew report and
``fxr_equiv_points_2_0.rst`` their compare points left to random runs. ``fxr_power_breakdown.rst`` breaks Release 1.0's power
down by level, clock domain and part, the reason for the clock gates of
Release 1.1, and ``fxr_power_release_1_1.rst`` does the same for 1.1.
``fxr_release_1_1.rst`` records the runs of Release 1.1 from a clean
checkout (partition first, both SIGNOFF PASS), with the clock figures that
moved. ``fxr_spares.rst`` records the spare cells of both levels and how
their clock pins were chosen, ``fxr_equiv_points.rst`` is the generated
list of compare points that sign-off's RTL check leaves to random runs,
and ``fxr_release_1_2.rst`` records the runs of Release 1.2 from a clean
checkout, with the clock transition figures and every figure that moved
against 1.1. The capture skew report and the pictures are of the 1.2
layouts, and the placed pictures show the spare clusters in magenta.
``fxr_release_1_3.rst`` records Release 1.3, the metal-only change of
function on the 1.2 layouts, with its runs from a clean checkout of the
release commit and the figures that moved against 1.2, and
``fxr_equiv_points_1_3.rst`` is the generated list of compare points of
its layouts. ``fxr_grade_1_4.rst`` records the layouts of the 1.25 GHz
grade, the two misses of its first build and their fixes, and
``fxr_release_1_4.rst`` records Release 1.4, the grade's runs from a clean
checkout of the release commit and the figures that moved against 1.3.
``fxr_equiv_points_1_4.rst`` and ``fxr_lane_capture_skew_1_4.rst`` are the
generated compare-point list and capture skew report of the grade's
layouts. ``fxr_release_1_4_1.rst`` records Release 1.4.1: the cause
of the top views' optimistic ``hwdata`` arcs (the timing-model writer
leaves out a cell's output-to-output arcs), the view correction, the
read-back of every hand-off set before and after, and the release runs on
the unchanged 1.4 layouts.

2. Pictures
===========

``fxr_lane_placed.png`` shows the placed partition with north at the top.
Registers are coloured by unit: capture flops teal, FIFO entries dark
green, the FIFO's read side light green, hunt red, lock magenta, align
orange and pack blue. Other cells are grey and taps blue; the grey band
between the port buffers and the capture flops holds the delay units.
``fxr_lane_routed.png`` shows the routed partition, with M2 blue, M3 red,
M4 green, M5 orange and M6 purple. The lane strip in the west carries most
of its wire east on M6.
``fxr_top_placed.png`` shows the placed top. ``fxr_top_routed.png`` shows
the routed top, M3 to M7 each in its own colour, with the partitions and
SRAMs outlined. The supply rails and mesh are left out.

``fxr_lane_routed_1_4.png`` and ``fxr_top_routed_1_4.png`` show the
routed levels of the 1.25 GHz grade in the same colours as the 1.0 GHz
pictures (``make pictures-1.4``).

``fxr_lane_routed_1_3.png`` and ``fxr_top_routed_1_3.png`` show the
Release 1.3 metal change on each routed level (``make
lane-routed-image-1.3``, ``top-routed-image-1.3``), drawn from the changed
DEFs in ``build/release_1_3`` (SHA-1 ``cec24fa0347e`` for the partition,
``20b02f06fd64`` for the top). The signal wires that the change leaves
alone are light grey and the supplies are left out. In the partition the
two nets routed again are blue (``_03304_``, ``errors_q[0]`` inverted)
and green (``_07946_``, ``errors_q[0]`` true), and the AND4 ``_17529_``
and the OA331 ``_17516_``, whose pins moved between them, are orange. The
framed region around them is shown 16 times enlarged below the partition.
At the top the ten new nets (``eco_*``) are red, the 17 nets that gain or
lose a pin are blue, and the 12 used spare cells are magenta, each
cluster (14, 15, 21 and 25) framed and numbered. The framed region around
clusters 14 and 15 is shown 3 times enlarged below the top, with the
outlines of its cells. A legend in each picture names the colours.
