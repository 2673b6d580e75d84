=====================================================
Release 2.0 runs
=====================================================

1. Runs
=======

Release 2.0 is commit 6f69619, the 1.25 GHz grade (the Release 1.3
function with ``core_clk`` at 0.8 ns) in the column outline of section 14
of the specification. Both levels are laid out anew from the 1.3 sources
by the same flow as Release 1.4.1, with the outline set once for each
level (``FXR_OUTLINE=column``); the builds that decided the layouts are in
``runs/fxr_column_2_0.rst``.

The sources were built from a clean checkout into an empty build folder,
beside the project's lock, so that the ``lock`` checks compared the
limits and the locked testbench. The layouts and the ``--record`` runs ran
at commit 1a3bc10. The rows that they wrote in ``runs/signoff.csv`` were
committed as 6f69619, together with the figures of the pending
``core_clock`` row; the commits between the two change the run record of
the layouts, the capture skew report's provenance for a report written
outside the tree and the top check's channel target of the column
outline, none of which a layout or a sign-off configuration reads. The
checkout was then moved to 6f69619 with the same build folder, and every
later step ran there, in the order below.

================================================================  ========================================  ========
Step, clean checkout, 6f69619 unless named                        Result                                    Time
================================================================  ========================================  ========
``make layouts-2.0`` (1a3bc10)                                    exit 0                                    4 min
``make layouts-1.4`` (1a3bc10), beside it                         exit 0; both DEFs match                   4 min
                                                                  ``eco/release_1_4.sha1``
``signoff run signoff/fxr_lane_2_0.toml --record`` (1a3bc10)      SIGNOFF PASS (27 passed, 7 not            7 min
                                                                  applicable)
``signoff run signoff/fxr_top_2_0.toml --record`` (1a3bc10)       SIGNOFF PASS (29 passed, 5 not            31 min
                                                                  applicable); rows committed as 6f69619
``make signoff-2.0``                                              exit 0; both levels SIGNOFF PASS (28 and  65 min
                                                                  30 passed); own checks pass but
                                                                  ``core_clock`` (open); floorplan and
                                                                  spare checks pass
``make signoff`` (Release 1.4.1)                                  exit 0; DEFs checked; both 1.4 levels     71 min
                                                                  SIGNOFF PASS (28 and 30 passed); own
                                                                  checks pass but ``core_clock`` (open),
                                                                  all as at Release 1.4.1
``make handoff-2.0``                                              exit 0; 38 files, references pass;        17 min
                                                                  capture skew report and idle ratio
``make handoff-readback-2.0``                                     exit 2; ten of twelve views pass          2 min
                                                                  (section 4)
``signoff run signoff/fxr_lane_2_0.toml --release``               SIGNOFF PASS (28 passed, 6 not            8 min
                                                                  applicable)
``signoff run signoff/fxr_top_2_0.toml --release``                SIGNOFF PASS (30 passed, 4 not            31 min
                                                                  applicable)
``make equiv-points-2.0``                                         exit 0; the top proved equivalent; the    1 min
                                                                  record written
``make slice-clock-2.0``                                          exit 0                                    2 min
``make lane-skew-report-2.0``, ``pin-map-2.0``, ``pictures-2.0``  exit 0; records written, the pin map      4 min
                                                                  unchanged
================================================================  ========================================  ========

The 2.0 DEFs of the clean build (SHA-1 ``681831712814`` for the partition,
``9feb8bb444ff`` for the top) are those that every later step judged, and
the partition's equals the working build's. The 1.4 DEFs built beside them
match ``eco/release_1_4.sha1``, and ``make signoff`` found them current and
held them to it. Release 1.4.1's sign-off followed the derivative's once
its top's sign-off had ended, while the derivative's own checks ran; the
release runs followed Release 1.4.1's top sign-off, while its own checks
and the derivative's hand-off ran. No two whole sign-off runs overlapped.
The steps that write records in ``runs/`` ran after the ``--release``
runs, so the tree was clean while those ran.

2. Sign-off excerpts
====================

The verdict lines of the whole runs of the derivative are given below, in
order: the two ``--record`` runs, the two runs of ``make signoff-2.0`` and
the two ``--release`` runs::

    SIGNOFF PASS fxr_lane_2_0: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fxr_top_2_0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fxr_lane_2_0: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top_2_0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fxr_lane_2_0: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top_2_0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks, the floorplan checks of the placed partition and the
routed top, and the routed partition's spare check of ``make
signoff-2.0`` (summary lines)::

    CHECK utilization PASS fxr_lane_start_pct=59.00 fxr_lane_final_pct=69.01 fxr_top_start_pct=52.99 fxr_top_final_pct=55.92
    CHECK slvt_share PASS fxr_lane_pct=1.10 fxr_top_pct=3.65 fxr_top_flat_pct=1.87
    CHECK clock_slew PASS worst_ps=48.6 pins_over=0 sessions=18
    CHECK flat_timing PASS wns_ps=29.3 tns_ps=0.0 hold_ps=7.9 hold_tns_ps=0.0 sessions=4
    CHECK lane_capture_skew PASS spread_ps=87.4 insertion_ps=183.2 skew_ps=20.4 partition_nominal_spread_ps=37.7 partition_insertion_ps=148.3
    CHECK core_clock FAIL insertion_ps=311.0 skew_ps=53.4 top_to_partition_ps=142.5 top_skew_ps=37.1 partition_insertion_ps=168.2 partition_skew_ps=24.7
    CHECK idle_power PASS ratio_SS_pct=12.5 idle_SS_mw=3.891 load_SS_mw=31.144 ratio_TT_pct=10.4 idle_TT_mw=4.007 load_TT_mw=38.359
    CHECK scan_shift PASS chains=20
    CHECK reset PASS runs=6
    CHECK utilization PASS fxr_lane_start_pct=59.00 fxr_lane_final_pct=69.01 fxr_top_start_pct=52.99 fxr_top_final_pct=55.92
    CHECK slvt_share PASS fxr_lane_pct=1.10 fxr_top_pct=3.65 fxr_top_flat_pct=1.87
    CHECK clock_slew PASS worst_ps=48.6 pins_over=0 sessions=18
    CHECK flat_timing PASS wns_ps=29.3 tns_ps=0.0 hold_ps=7.9 hold_tns_ps=0.0 sessions=4
    CHECK lane_capture_skew PASS spread_ps=87.4 insertion_ps=183.2 skew_ps=20.4 partition_nominal_spread_ps=37.7 partition_insertion_ps=148.3
    CHECK core_clock FAIL insertion_ps=311.0 skew_ps=53.4 top_to_partition_ps=142.5 top_skew_ps=37.1 partition_insertion_ps=168.2 partition_skew_ps=24.7
    CHECK idle_power PASS ratio_SS_pct=12.5 idle_SS_mw=3.891 load_SS_mw=31.144 ratio_TT_pct=10.4 idle_TT_mw=4.007 load_TT_mw=38.359
    CHECK scan_shift PASS chains=20
    CHECK reset PASS runs=6
    own checks open, listed in signoff/pending: core_clock
    PASS  aspect                 die 30.56 x 120.15 um, 3.93 times as tall as wide (3.5 to 4.5)
    PASS  die_area               3672.3 um2 (at most 3799)
    PASS  lane_strip             2137 lclk registers and gates, 0 outside the strip of 51.57 um
    PASS  capture_rows           161 capture flops in 23 rows, the last 6.21 um from the core's south edge (at most 6.21), at most 3.22 um across from the
    PASS  pins_south             163 pins, west to east in order: yes; off the edge or layer:
    PASS  pins_north             148 pins, west to east in order: yes; off the edge or layer:
    PASS  spares/count           24 clusters of 15 cells, 40.6 um2, 1.84% of 2206.2 um2 of design cells (1% to 2%); used 0 (0.0 um2), left 360 (40.6 um2);
    PASS  spares/wiring          unused spares; clock pins on lclk (18), core_clk (30); faults:
    PASS  spares/used            0 used spares held to be wired to the design; tied as allowed: ; faults:
    PASS  spares/spread          every point of the standard-cell area within 16.3 um (x plus y) of a spare of each kind, at most 18.0; farthest second_in
    FLOORPLAN CHECK PASS
    PASS  outline/utilization    55.8% of the core (53.0% plus or minus 6)
    PASS  outline/aspect         core 155.1 x 263.8 um, 1.70 times as tall as wide (1.6 to 1.8)
    PASS  outline/die_area       die 157.2 x 265.9 um, 41820 um2 (at most 42762)
    PASS  partitions/channels    7.24, 7.24, 7.24 um
    PASS  spares/count           34 clusters of 15 cells, 57.5 um2, 1.69% of 3408.5 um2 of design cells (1% to 2%); used 0 (0.0 um2), left 510 (57.5 um2);
    PASS  spares/wiring          unused spares; clock pins tied; faults:
    PASS  spares/used            0 used spares held to be wired to the design; tied as allowed: ; faults:
    PASS  spares/spread          every point of the standard-cell area within 35.6 um (x plus y) of a spare of each kind, at most 40.0; farthest second_in
    PASS  spares/leaves          nearest ungated leaf of core_clk, hclk listed for 34 clusters, largest core_clk 177.3 um (spare_14), hclk 309.2 um (spare
    CHECK PASS
    PASS  spares/count           24 clusters of 15 cells, 40.6 um2, 1.74% of 2328.1 um2 of design cells (1% to 2%); used 0 (0.0 um2), left 360 (40.6 um2);
    PASS  spares/wiring          unused spares; clock pins on lclk (18), core_clk (30); faults:
    PASS  spares/used            0 used spares held to be wired to the design; tied as allowed: ; faults:
    PASS  spares/spread          every point of the standard-cell area within 16.3 um (x plus y) of a spare of each kind, at most 18.0; farthest second_in
    FLOORPLAN CHECK PASS

3. Figures against Release 1.4.1
================================

The table below sets the derivative's figures beside Release 1.4.1's,
which are those of Release 1.4's layouts. Figures that move by more than
run-to-run noise are explained below it.

=======================================  ==================================  ==================================
Figure                                   Release 1.4.1                       Release 2.0
=======================================  ==================================  ==================================
Die, partition                           119.232 x 31.860 um, 3,798.7 um2    30.564 x 120.150 um, 3,672.3 um2
Die, top                                 268.434 x 159.300 um, 42,761.5 um2  157.248 x 265.950 um, 41,820.1 um2
Channels between partitions              8.1 um                              7.24 um
Setup slack, partition / top             +85.7 / +79.3 ps                    +76.2 / +29.3 ps
Top setup, functional / shift            +79.3 / n/a                         +74.9 / +29.3 ps
Hold slack, partition / top              +17.7 / +6.7 ps                     +14.4 / +7.9 ps
Flat setup, worst of both modes / hold   +47.2 / +6.7 ps                     +29.3 / +7.9 ps
Clock-path transition, worst pin         53.5 ps                             48.6 ps
Lane capture spread                      79.9 ps                             87.4 ps
Partition capture spread, nominal        30.6 ps                             37.7 ps
Lane clock insertion / skew              177.9 / 16.1 ps                     183.2 / 20.4 ps
Core insertion across both levels        280.1 ps                            311.0 ps
Top pin to latest partition pin          111.8 ps                            142.5 ps
Core skew across both levels             43.0 ps                             53.4 ps
Partition core skew                      23.4 ps                             24.7 ps
Top core sink skew                       34.7 ps                             37.1 ps
Idle power, SS / TT                      3.786 / 3.927 mW                    3.891 / 4.007 mW
Full-load power, SS / TT                 31.216 / 38.496 mW                  31.144 / 38.359 mW
Idle ratio, SS / TT                      12.1% / 10.2%                       12.5% / 10.4%
SLVT share, partition / top              1.22% / 4.86%                       1.10% / 3.65%
Static IR drop, partition / top          0.43% / 1.26%                       0.45% / 1.79%
Starting utilization, partition / top    59.03% / 53.06%                     59.00% / 52.99%
Final utilization, partition / top       65.93% / 55.79%                     69.01% / 55.92%
Placed cells, partition / top            13,278 / 24,510                     14,486 / 24,851
Synthesized cells, partition / top       10,617 / 14,223                     10,617 / 13,947
Slice words per 1,000 cycles             662                                 662
Pin to slice latency                     18 cycles                           18 cycles
Slice registers' mean clock arrival, SS  262.5 ps                            286.8 ps
=======================================  ==================================  ==================================

The top's worst setup is now the shift mode's raw core reset into the
deskew logic of ``u_deskew3`` (``core_rst_n`` to
``u_deskew3.read_pointer[1]``, 752.8 ps of the 800 ps bound), which the
flat check reads the same: the ``core_rst_n`` pin stands on the west
edge, and ``u_deskew3`` lies at the east end of the deskew row. The
functional setup, +74.9 ps, stays within 5 ps of Release 1.4.1's.

The core tree changed most. The top's own sinks hang from a held trunk of
four buffers with faster root gates (``runs/fxr_column_2_0.rst``, section
5), and the tree builder delays the partition pins to balance them, so the
pin to partition figure rises by 30.7 ps and the insertion and the skew
across both levels follow, within their limits. The slice registers' mean
arrival, to which the OTN framer balances, moves with them. The top sink
skew ends 2.4 ps above Release 1.4.1's, and stays open.

The partition's capture spread rises because the capture groups now stand
in seven slot columns along the south edge, so their input wires differ by
up to about 10 um, where Release 1.4's two columns stood in the rows of
their pins. The partition's final utilization rises with its 1,240 hold
buffers (160 in Release 1.4) on scan paths between FIFO entries, which the
placer spreads over the lane strip where Release 1.4 stood them in columns
under their gates.

The top's IR drop rises because its M9 straps run upright over the taller
die, 7 a net over 265.95 um where Release 1.4 had 13 over 159.3 um, so
fewer and longer straps feed the cells farthest from the pins; it stays
within the top's 2.0% share. The top's SLVT share falls by 1.2 points;
its cause was not traced. The other figures move within run-to-run
noise.

4. Hand-off set
===============

``make handoff-2.0`` built the 38 files of the set (19 at each level) and
passed its reference check, and wrote the per-lane capture skew report and
the idle ratio into the set's reports folder. ``make handoff-readback-2.0``
passed ten of the twelve views, with the results below in ps.

========  =====  =======  =============  =============  ========================  ======
Level     Mode   Corner   Above netlist  Below netlist  Netlist against sign-off  Result
========  =====  =======  =============  =============  ========================  ======
fxr_lane  func   slow     4.5            37.5           1.2                       PASS
fxr_lane  func   typical  2.3            25.3           1.6                       PASS
fxr_lane  func   fast     1.5            19.6           1.6                       PASS
fxr_top   func   slow     0.8            41.5           0.7                       FAIL
fxr_top   func   typical  0.8            31.1           0.2                       PASS
fxr_top   func   fast     0.8            25.0           1.0                       PASS
fxr_lane  shift  slow     4.5            37.5           1.2                       PASS
fxr_lane  shift  typical  2.3            25.3           1.6                       PASS
fxr_lane  shift  fast     1.5            19.6           1.6                       PASS
fxr_top   shift  slow     0.8            41.5           0.7                       FAIL
fxr_top   shift  typical  0.8            31.1           0.2                       PASS
fxr_top   shift  fast     0.8            25.0           1.0                       PASS
========  =====  =======  =============  =============  ========================  ======

The top's SS views of both modes read the slice and scan outputs up to
41.5 ps below the netlist, against the read-back's 40 ps; every other
port is within 18.5 ps. The views carry no credit for the clock path that
an output shares with its budget's reference pin (Dombay-FXR integration
notes, section 10.3), and the derivative's deeper core tree makes that
credit larger than Release 1.4.1's 39.3 ps. The views err on the
pessimistic side. The miss stays open (signoff/pending,
``handoff_readback``); no fix was attempted in this release.

5. Not run
==========

The derivative's mutants ran in its whole sign-off runs only; CI runs the
mutants of the same RTL and benches at 1.0 ns. The top's core sink skew
stays open (signoff/pending, ``core_clock``). Release 1.3 was not signed
off again in these runs (``make signoff-1.3`` ran in Release 1.4.1's). The
1.2 layouts, which Release 1.3 changes in metal, were rebuilt with the
final scripts in a working build and match ``eco/release_1_2.sha1``
(``make base-check``), and the 1.4 DEFs match theirs in the release runs.
The hand-off read-back's miss was not attempted further.
