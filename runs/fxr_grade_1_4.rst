=====================================================
Layouts of the 1.25 GHz grade
=====================================================

1. Runs
=======

Both levels were built from the Release 1.3 sources with ``core_clk`` at
0.8 ns by ``make layouts-1.4``: synthesis, floorplan, scan, placement,
clock trees, routing, repair on extracted wires, fill, views and GDS, the
same scripts as the 1.0 GHz grade with the period taken from
``FXR_CORE_PERIOD``. The outlines, die areas, macro and pin placement and
the partition stack are those of Release 1.2. A whole build takes about
5 minutes at eight threads, and the same layouts came out at four and at
eight threads.

The first build (commit d640d3d) was judged by sign-off on both levels
and by the own checks. Sign-off passed every check but the record, which
needs a ``--record`` run, and the top's level check, which reads the
partition's verdict. Two own checks failed, and the review of the plan's
section 13 found one budget that could not hold (design review row 38).
The fixes below went into the second build (commit 3d36973), whose
layouts are those of the release.

2. Placed timing
================

Placed timing at SS with scan flops, clock gates, 5% OCV and uncertainty,
before the clock trees (ideal clocks), is given below for both grades.
The lane inputs fail before the tree at both grades because their
capture flops are timed against the pin with ideal clocks, and close once
the trees are built.

==============================  ==============  ==============
Figure, placed, SS              1.0 GHz grade   1.25 GHz grade
==============================  ==============  ==============
Partition ``core_clk`` setup    +348.0 ps       +196.0 ps
Partition ``core_clk`` hold     +17.4 ps        +17.0 ps
Top ``core_clk`` setup          +210.5 ps       +174.4 ps
Top ``core_clk`` hold           +32.6 ps        +24.9 ps
==============================  ==============  ==============

3. Flat reset path in shift mode
================================

The own flat timing check failed in the shift mode at SS::

  flat SS shift setup    -45.1 ps (125 endpoints failing, -3828.7 ps in total)
    setup    -45.1 ps  core_rst_n -> u_lane3/u_hunt.prev_q[64]$_DFFE_PP_/D

In shift mode the raw core reset reaches every partition flop through the
partition's scan bypass, and the bound on it is one core period, 800 ps.
The path spent 381.9 ps on the top's wire from the port on the north edge
to ``u_lane3``, the partition at the south end of the stack, through six
repair buffers, and 432 ps inside the partition. The top's timing never
saw the partition's part: the functional view's check at the reset pin
models the synchronizer path and counts 57 ps of negative setup, so the
top read 865 ps of room for that wire. At 1.0 ns the same path kept
138.1 ps.

The tree stage of the top now aims the port's wire at the partition pins
when the period is below 1.0 ns: 315 ps of wire (800 less 450 ps of
partition path and 35 ps of setup), set as 260 ps against the view's check.
The flow then rebuffers the net, and the flat path keeps 45.0 ps on the
flow's extraction. The 1.0 GHz grade has no aim, so its layouts are
unchanged (their DEFs still match ``eco/release_1_2.sha1``).

4. Top core sink skew
=====================

The core clock check measured 43.8 ps of top sink skew, past the 41.3 ps
that Release 1.1 left as the bound for an open 20 ps target::

  CHECK core_clock FAIL insertion_ps=309.4 skew_ps=44.7 top_to_partition_ps=138.7 top_skew_ps=43.8

The tree builder had picked LVT buffers for the whole core tree (470
cells), where at 1.0 ns it had picked SLVT ones (357 cells). The LVT tree
reached the top's registers 50 ps later (304 ps against 253 ps at the
same register), and the 5% derate on the deeper unshared branches added
to the skew of the worst pair, which shares only the first level. A
second build with only the reset aim came out with a mixed tree (271
SLVT, 87 LVT and 57 RVT buffers) and 46.9 ps, so the builder's choice of
flavour varies with small changes. The grade now lists the SLVT buffers
for the top's core tree. The partition's tree was left to the builder,
since its skew stays within 30 ps.

5. Before and after
===================

The figures below are from the own checks run on the flow's extraction
of each build (sign-off's extraction read 3.5 ps more skew and 4.5 ps less
flat slack on the first build), at SS with 5% OCV.

==============================  ===========  ==============  ==============
Figure                          First build  Reset aim only  Release build
==============================  ===========  ==============  ==============
Top ``core_clk`` setup, routed  +32.2 ps     +77.8 ps        +69.6 ps
Top ``core_clk`` hold, FF       +8.0 ps      +4.5 ps         +6.6 ps
Flat setup, shift mode          -40.6 ps     +63.4 ps        +45.0 ps
Flat setup, functional mode     +32.6 ps     +78.2 ps        +77.4 ps
Top sink skew                   40.3 ps      46.9 ps         34.9 ps
Core insertion, both levels     304.3 ps     277.4 ps        278.4 ps
Partition core skew             24.5 ps      23.6 ps         23.6 ps
Top standard cells              24,030       25,544          24,510
==============================  ===========  ==============  ==============

6. Status outputs of the partition
==================================

The review of section 13 showed that the partition's ``st_*`` outputs,
signed off against half the cycle (400 ps), left the top's deskew start
logic about 547 ps, more than the top's whole share. The first build met
it only because the partition's status flops had slack to spare. The
grade's constraints now give ``st_*`` 560 ps of output delay and keep
400 ps for ``pk_*``, so a partition layout that used that slack would
fail its own sign-off. On the first build the status paths kept 91 to
218 ps at the top.

7. Not checked
==============

The reset aim and the tree list were judged on the flow's extraction; the
release's sign-off runs and own checks judge the final layouts (release
record). No more than the one tree list was tried against the 20 ps
target, which stays open.
