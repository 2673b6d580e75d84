=====================================================
Layouts of the column outline
=====================================================

1. Runs
=======

Both levels of the derivative (Release 2.0) were built by ``make
layouts-2.0`` from the Release 1.3 sources at a ``core_clk`` period of
0.8 ns, in the column outline that section 14 of the specification
derives: the partition 30.564 x 120.150 um with its lane pins on the
south edge, the top 157.248 x 265.950 um with the four partitions side by
side along its south edge. A whole build of both levels takes about
12 minutes at eight threads. The builds that decided something are
listed below, with the commit of their scripts.

==========  =========  ==============================================  ===========================
Build       Commit     What it showed                                  Fix, and where it went
==========  =========  ==============================================  ===========================
Partition   86201d3    Placed, routed and met timing; sign-off         own-region spare clocks,
1                      failed ``electrical`` on the scan enable tree   87453e7; slew margin,
                       (section 3), the floorplan check failed         87453e7, no effect
                       ``lane_strip``: three spare clusters north of
                       the strip on ``lclk``
Partition   87453e7    Floorplan check passed; ``electrical`` failed   ``repair_free_ports``,
2                      again                                           a18008d
Partition   a18008d    SIGNOFF PASS                                    none
3
Top 1       86201d3    Three spacing markers after detailed routing    strap phase, 87453e7
                       beside ``u_lane0``'s north edge (section 4)
Top 2       a18008d    Routed clean; core register skew 49.2 ps        held trunk, 39097e6 and
                                                                       5725c83 (section 5)
Top 3       5725c83    Routed clean on the final partition; core       leaf slew aim taken out,
                       register skew 40.7 ps at sign-off               1a3bc10
Top 4       1a3bc10    Routed clean; core register skew 36.7 ps on     open (signoff/pending)
                       the flow's extraction
==========  =========  ==============================================  ===========================

The first top builds ran on the partition's floorplan abstract and
Release 1.4's partition views, so their timing figures are not given
here.

2. Partition
============

The capture groups (port buffer, the two shift-hold delay units and the
capture flop) stand in 7 slot columns 4.158 um apart over 23 rows against
the south edge, each at most 3.22 um across from its pin. The FIFO
entries and the read multiplexer are left to the placer inside the lane
strip. Placed timing at SS, before the clock tree, is given below beside
Release 1.4's partition rebuilt from the same scripts. The lane inputs
fail before the tree in both, because their capture flops are timed
against the lane clock pin with ideal clocks.

==============================  ==================  =================
Figure, placed, SS              Column (2.0)        Release 1.4
==============================  ==================  =================
``core_clk`` setup              +172.2 ps           +196.0 ps
``core_clk`` hold, ideal        +25.9 ps            +17.0 ps
``lclk`` setup (lane inputs)    -103.8 ps           -95.4 ps
``lclk`` hold, ideal            +59.7 ps            +60.3 ps
==============================  ==================  =================

The global route of the partition kept every track of each layer and
ended without overflow, with M3 at 32.5% and M5 at 30.8% of their
tracks, the upright layers that now carry the flow. Detailed routing
ended with no violation. The routed partition's own report is given
below.

==============================  ==================  =================
Figure, routed, flow            Column (2.0)        Release 1.4
==============================  ==================  =================
Setup, SS, ``core_clk``         +105.4 ps           +141.4 ps
Setup, SS, ``lclk``             +74.2 ps            +83.1 ps
Hold, FF                        +15.4 ps            +18.2 ps
Capture spread, nominal         13.5 ps             6.4 ps
``lclk`` insertion / skew       152.8 / 32.8 ps     142.2 / 27.3 ps
``core_clk`` insertion / skew   168.8 / 30.9 ps     163.5 / 29.8 ps
Hold buffers                    1,240               160
==============================  ==================  =================

The hold buffers went in at the ECO stage, 1,023 of them, for 831 scan
inputs of the FIFO entries whose hold slack at FF lay below the 15 ps
margin. The placer spreads each entry's flops over the strip, so a chain
steps between flops under different clock gates, where Release 1.4's
entry columns kept a chain's neighbours under one gate. They cost 89 um2
of cell area (2,368.7 against 2,279.5 um2 at sign-off) and no target.

3. Partition sign-off: slew on the scan enable tree
===================================================

The first whole sign-off run of the partition failed one check beside
the record, which needs a ``--record`` run::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 23 pins over; worst rebuffer3539/A 0.3655 ns (at most 0.32)

All 23 pins lie on the scan enable's buffer tree, which runs the whole
height of the column partition: ``rebuffer2802`` (INVx1) drives nine
inverters of 22.5 fF of pins and wire. The functional mode holds
``scan_en`` and ``scan_mode`` at 0 by case analysis, so design repair
passed over the net. A slew margin of a fifth on the repair was tried
first and changed little (0.347 ns on the second build), and the flow's
own extraction of that build read the net's slew higher still (0.364 ns
at the worst pin), which confirmed that repair never saw it.
Repair on the routes and on the routed layout now lifts the case analysis
of the ports that the outline lists (``repair_free_ports``), and the
worst SE pin reads 0.248 ns on the flow's extraction. The next whole run
(``--record``) passed every check::

    SIGNOFF PASS fxr_lane_2_0: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

4. Top: strap phase and port strip
==================================

The first top route ended with three spacing markers on the supply grid,
all beside ``u_lane0``'s north edge (x = 8.10, 18.84 and 29.64 um). The
partition grid's M7 stripe pairs (2.0 to 3.408 um from a partition's west
edge, every 10.8 um) run past the partition's north edge to the next M8
strap, and there the top's M5 straps (1.35 um from the core's west edge,
every 5.4 um) climb to M8. Where a via stack stood within about 0.3 um of
an M7 stripe it broke M7 spacing; the other partitions, on a pitch of
38.556 um, happened to fall clear. The partition pitch is now 37.8 um, a
whole number of strap pitches (channels of 7.236 um), and every partition
stands 1.512 um past a strap pitch from the core's west edge, which puts
the straps midway between the stripe pairs. The top has routed with no
violation since.

A port strip of 5.4 um, as in Release 1.4, left one track of global-route
overflow on six gcell edges in the middle band (x = 77.5 to 78.1 um,
y = 196 to 206 um). The lane port buffers take three rows, and a strip of
2.43 um (nine rows) gave the middle band the 3 um it needed; global
routing then ended without overflow.

The final top's placed timing at SS, before the tree, is given below.

================================  ==================  =================
Figure, placed, SS                Column (2.0)        Release 1.4
================================  ==================  =================
``core_clk`` setup                +141.9 ps           +174.4 ps
``core_clk`` hold, ideal          +28.5 ps            +24.9 ps
``lclk<i>`` setup (lane inputs)   -56.8 ps            -44.2 ps
================================  ==================  =================

5. Top core sink skew
=====================

The stock tree of the first clean top split 45 ps from the ``core_clk``
pin, so about 255 ps of the top registers' 300 ps lay below the first
split, where early arrivals at SS run about 15% below late ones. The
core clock check's method (registers only, common path removed, SS with
5% OCV), applied to the flow's routed database and extraction, read
49.2 ps against the 20 ps target. Three attempts followed, each on the
one before, judged at the tree stage, after global routing and routed.
They ran on a partition built before the scan enable fix, whose views
differ from the final partition's.

======================================  ====================  =================  ==============
Attempt, partition of the attempts      Skew, tree / global   Routed skew        Clock cells
                                        route
======================================  ====================  =================  ==============
Stock tree                              49.0 / 55.2 ps        49.2 ps            461
1. Held trunk of eight SLVT buffers     45.5 / 50.2 ps        not routed         459
   from the pin to the top sinks'
   centre, partitions on the pin's net
   (four buffers: 41.1 ps, tree stage)
2. Root gates as ICGx4 SLVT             32.0 / 38.9 ps        34.2 ps            466
3. Leaves aimed at 60 ps of slew        30.1 / 38.2 ps        31.2 ps            407
======================================  ====================  =================  ==============

The trunk carries the delay that the top registers need beyond the
partition pins, which every top register shares. A chain of eight
buffers gave 218 ps, and the tree builder then delayed the partitions by
about 120 ps to match it, so four were kept. The root gates' own delay
lies below the split, and the faster, stronger gate took about 9 ps off.
Aiming the leaves at 60 ps of slew (the limit is 64 ps) removed a level
below the gates on that partition. Cloning the gates, larger buffer
distances and cluster sizes, and a list of large buffers alone changed
nothing or made it worse.

On the final partition the same scripts gave other trees, as given
below (flow extraction; the check on sign-off's extraction read the
first at 40.7 ps). The leaf slew aim made the skew worse there and was
taken out, so the release keeps attempts 1 and 2.

======================================  ====================  =================  ==============
Final partition                         Skew, tree stage      Routed skew        Clock cells
======================================  ====================  =================  ==============
Attempts 1 to 3                         38.6 ps               40.9 ps            388
Attempts 1 and 2 (kept)                 30.9 ps               36.7 ps            403
======================================  ====================  =================  ==============

Below the trunk five to six cell levels remain (two or three
distribution levels with padding buffers, the root gate, one or two
levels under gates of 100 to 240 registers, and the buffer that each
SRAM read gate puts ahead of the macro's clock pin), about 136 ps late
against 105 ps early, which gives about 21 ps, and the nominal spread
adds about 10 ps. In the stage measurement the latest sink is an SRAM
read clock pin, behind its read gate and a buffer. Reaching 20 ps needs under about 90 ps
below the split, with gates that each clock 30 registers or fewer from
one distribution level. The tree builder does not build that on its
own, and a hand-built trunk with listed nets leaves gated branches
unbalanced, so the target stays open (signoff/pending, ``core_clock``)
at its best figure. The figure moves by up to 10 ps with the
partition's views, as the two partitions show.

6. Not checked here
===================

The sign-off and own-check figures of the final layouts are in the
release record. The skew attempts were judged in the functional mode
only; the shift mode, idle power and equivalence of the kept tree were
left to the whole runs of the final layouts.
