=====================================================
Release 1.4 runs
=====================================================

1. Runs
=======

Release 1.4 is commit ac2bf02, the 1.25 GHz speed grade of the Release
1.3 function. Both levels are laid out anew at 0.8 ns from the 1.3 sources
(the tree with ``eco/release_1_3.patch`` applied, with design files whose
``core_clk`` runs at 0.8 ns) by the flow of the 1.0 GHz grade, with the
period set once for both levels. The budgets are derived in section 13 of
the specification, and the layouts' two misses and their fixes are in
``runs/fxr_grade_1_4.rst``.

The sources were built from a clean checkout into an empty build folder
and judged at eight threads, in the order below. The checkout sat beside
the project's lock, so both levels' ``lock`` checks compared the limits
and the locked testbench. The layouts and the ``--record`` runs ran at
commit 3d36973, and the rows that they wrote in ``runs/signoff.csv`` were
committed as ac2bf02, which changes nothing else that the flow or
sign-off reads. The checkout was then moved to ac2bf02 with the same build
folder, and every later step ran there.

============================================================  ==================================  ========
Step, clean checkout, ac2bf02 unless named                    Result                              Time
============================================================  ==================================  ========
``make layouts-1.4`` (3d36973)                                exit 0; DEFs equal to the working   4 min
                                                              build's
``signoff run signoff/fxr_lane_1_4.toml --record`` (3d36973)  SIGNOFF PASS (27 passed, 7 not      9 min
                                                              applicable)
``signoff run signoff/fxr_top_1_4.toml --record`` (3d36973)   SIGNOFF PASS (29 passed, 5 not      36 min
                                                              applicable); rows committed as
                                                              ac2bf02
``make signoff``                                              exit 0; both levels SIGNOFF PASS    81 min
                                                              (28 and 30 passed); own checks
                                                              pass but ``core_clock`` (open);
                                                              floorplan and spare checks pass
``signoff run signoff/fxr_lane_1_4.toml --release``           SIGNOFF PASS (28 passed, 6 not      12 min
                                                              applicable)
``signoff run signoff/fxr_top_1_4.toml --release``            SIGNOFF PASS (30 passed, 4 not      35 min
                                                              applicable)
``make handoff-1.4``                                          exit 0; 38 files; references pass   8 min
``make handoff-readback-1.4``                                 exit 2; the six partition views     2 min
                                                              pass, the six top views fail
                                                              (section 4)
``make top-eq-1.4``                                           exit 0; equivalent                  0 min
``make slice-clock-1.4``                                      exit 0                              4 min
``make equiv-points-1.4``                                     exit 0; the record written          0 min
``make lane-skew-report-1.4``                                 exit 0; the report written          1 min
``make pictures-1.4``                                         exit 0; found current (section 1)   0 min
============================================================  ==================================  ========

The first step builds the layouts that ``make signoff`` judges; its
prerequisite ``make layouts-1.4`` found them current, so ``make signoff``
ran sign-off on both levels, the own checks, the floorplan checks and the
partition's spare check. The final DEFs of the checkout (SHA-1
``5f6c95d62b09`` for the partition, ``3f79de67965d`` for the top) equal
those of the working build of the same sources at four and at eight
threads, from which the committed pictures were drawn; ``make
pictures-1.4`` found them current in the checkout and did not draw them
again. The own checks of ``make signoff`` ran while the partition's
``--release`` run and the start of the top's ran, and the hand-off steps
beside the ``--release`` runs; no two whole sign-off runs overlapped. The
steps that write records in ``runs/`` ran after the ``--release`` runs, so
the tree was clean while those ran.

2. Sign-off excerpts
====================

The verdict lines of the whole runs are given below, in order: the two
``--record`` runs, the two runs of ``make signoff`` and the two
``--release`` runs::

    SIGNOFF PASS fxr_lane_1_4: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fxr_top_1_4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fxr_lane_1_4: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top_1_4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fxr_lane_1_4: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top_1_4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks, the floorplan checks of the placed partition and the
routed top, and the routed partition's spare check of ``make signoff``
(summary lines)::

    CHECK utilization PASS fxr_lane_start_pct=59.03 fxr_lane_final_pct=65.93 fxr_top_start_pct=53.06 fxr_top_final_pct=55.79
    CHECK slvt_share PASS fxr_lane_pct=1.22 fxr_top_pct=4.86 fxr_top_flat_pct=2.37
    CHECK clock_slew PASS worst_ps=53.5 pins_over=0 sessions=18
    CHECK flat_timing PASS wns_ps=47.2 tns_ps=0.0 hold_ps=6.7 hold_tns_ps=0.0 sessions=4
    CHECK lane_capture_skew PASS spread_ps=79.9 insertion_ps=177.9 skew_ps=16.1 partition_nominal_spread_ps=30.6 partition_insertion_ps=141.8
    CHECK core_clock FAIL insertion_ps=280.1 skew_ps=43.0 top_to_partition_ps=111.8 top_skew_ps=34.7 partition_insertion_ps=163.7 partition_skew_ps=23.4
    CHECK idle_power PASS ratio_SS_pct=12.1 idle_SS_mw=3.786 load_SS_mw=31.216 ratio_TT_pct=10.2 idle_TT_mw=3.927 load_TT_mw=38.496
    CHECK scan_shift PASS chains=20
    CHECK reset PASS runs=6
    own checks open, listed in signoff/pending: core_clock
    PASS  spares/count           20 clusters of 15 cells, 33.8 um2, 1.53% of 2204.9 um2 of design cells (1% to 2%); used 0 (0.0 um2), left 300 (
    PASS  spares/wiring          unused spares; clock pins on lclk (16), core_clk (24); faults: 
    PASS  spares/used            0 used spares held to be wired to the design; tied as allowed: ; faults: 
    PASS  spares/spread          every point of the standard-cell area within 15.9 um (x plus y) of a spare of each kind, at most 18.0; farthest
    FLOORPLAN CHECK PASS
    PASS  outline/utilization    55.7% of the core (53.0% plus or minus 6)
    PASS  outline/aspect         core 266.3 x 157.1 um, 1.69:1
    PASS  partitions/channels    8.08, 8.12, 8.08 um
    PASS  spares/count           30 clusters of 15 cells, 50.7 um2, 1.49% of 3394.0 um2 of design cells (1% to 2%); used 0 (0.0 um2), left 450 (
    PASS  spares/wiring          unused spares; clock pins tied; faults: 
    PASS  spares/used            0 used spares held to be wired to the design; tied as allowed: ; faults: 
    PASS  spares/spread          every point of the standard-cell area within 35.9 um (x plus y) of a spare of each kind, at most 40.0; farthest
    PASS  spares/leaves          nearest ungated leaf of core_clk, hclk listed for 30 clusters, largest core_clk 163.7 um (spare_17), hclk 304.3
    CHECK PASS
    PASS  spares/count           20 clusters of 15 cells, 33.8 um2, 1.51% of 2245.7 um2 of design cells (1% to 2%); used 0 (0.0 um2), left 300 (
    PASS  spares/wiring          unused spares; clock pins on lclk (16), core_clk (24); faults: 
    PASS  spares/used            0 used spares held to be wired to the design; tied as allowed: ; faults: 
    PASS  spares/spread          every point of the standard-cell area within 15.7 um (x plus y) of a spare of each kind, at most 18.0; farthest
    FLOORPLAN CHECK PASS

3. Figures against Release 1.3
==============================

The table below sets the grade's figures beside those of Release 1.3, the
1.0 GHz grade. Figures that move by more than run-to-run noise are
explained below it.

=========================================  ==================  ==================
Figure                                     1.3, 1.0 GHz        1.4, 1.25 GHz
=========================================  ==================  ==================
Setup slack, partition / top               +84.4 / +107.0 ps   +85.7 / +79.3 ps
Hold slack, partition / top                +18.9 / +7.7 ps     +17.7 / +6.7 ps
Flat setup, functional / shift             +111.4 / +138.1 ps  +79.3 / +47.2 ps
Clock-path transition, worst pin           56.5 ps (65)        53.5 ps (64)
Lane capture spread                        78.6 ps             79.9 ps
Lane clock insertion / skew                176.2 / 19.8 ps     177.9 / 16.1 ps
Core insertion across both levels          255.1 ps            280.1 ps
Core skew across both levels               39.6 ps             43.0 ps
Partition core skew                        22.5 ps             23.4 ps
Top core sink skew                         38.1 ps             34.7 ps
Idle power, SS                             2.979 mW            3.786 mW
Full-load power, SS                        27.931 mW           31.216 mW
Idle ratio, SS / TT                        10.7% / 8.7%        12.1% / 10.2%
SLVT share, partition / top                1.30% / 4.67%       1.22% / 4.86%
Static IR drop, partition / top            0.36% / 1.24%       0.43% / 1.26%
Starting utilization, partition / top      59.06% / 53.02%     59.03% / 53.06%
Synthesized cells, partition / top         10,653 / 14,051     10,617 / 14,223
Slice words per 1,000 cycles               828                 662
Pin to slice latency                       18 cycles           18 cycles
=========================================  ==================  ==================

The top's setup slack falls by 27.7 ps on a cycle 200 ps shorter. Its
worst path is now the deskew read-pointer compare
(``u_deskew3.read_pointer[2]`` to ``u_deskew1.read_pointer[1]``), one of
the classes that section 13.2 of the specification named; at 1.0 GHz the
worst was elsewhere with 200 ps to spare. The partition's worst setup
stays on the lane inputs, which do not depend on the core period.

The flat shift-mode figure is the raw core reset into the partitions,
whose bound is one core period: 800 ps instead of 1,000 ps. The top's
tree stage aims the reset's wire at the partition pins at this grade
(``runs/fxr_grade_1_4.rst``, section 3), and 47.2 ps remain.

Core insertion rises by 25 ps: the top's SLVT core tree has 426 buffers
against 357 at 1.0 GHz, and the partitions' pins are reached at 111.8 ps
instead of 94.1 ps. The skew across both levels rises with it, within its
100 ps budget. The top's own sink skew falls to 34.7 ps, still open against
20 ps.

Idle power rises by 0.807 mW at SS and the ratio to full load from 10.7%
to 12.1%, within 15% and within the 12.5% kept since Release 1.1. The
clocks that run in idle run 25% faster, and the top's core tree is now
SLVT, whose leakage at SS is several times that of LVT. The first build
of the grade, with the LVT tree that the builder chose, measured 3.462 mW
idle, 30.713 mW at full load and 11.3% on its own layouts. Full-load power
rises by less than a quarter (27.931 to 31.216 mW), since the data rate,
and with it the switching of the data paths per second, stays that of
400G. The 3.40 mW idle target of Release 1.1 was set at 1.0 GHz, and the
grade is held to the ratio.

The IR drop rises with the current at 1.25 GHz, 0.07 points in the
partition and 0.02 at the top, well within 1.0% and 2.0%. Synthesis at
0.8 ns gives the top 172 more cells than at 1.0 ns, and the starting
utilization rises by 0.04 points, within the 0.1 point allowed. The
throughput goal counts the same 400G rate in 1.25 GHz cycles (656 against
820), and the benches measure 662.

4. Not run and open
===================

Open and missed at the grade, each also in the README:

- ``core_clock``: the top's own core sink skew is 34.7 ps against 20 ps
  (listed in ``signoff/pending``). The SLVT tree list is the one attempt
  made at this grade; the earlier attempts are in the pending row and in
  ``runs/fxr_top_core_tree.rst``.
- Hand-off read-back: all six timing views of the top read the 20 used
  ``hwdata`` inputs optimistic against the hand-off netlist, by up to
  12.3 ps at SS, 9.4 ps at TT and 7.7 ps at FF, in both modes, against the
  read-back's limit of 5 ps. Those paths run from the port through the
  shadow map's in-use count, a chain of full adders, to ``u_regs``'s
  response registers behind the response clock gate. The view's setup arc
  is 13 ps shorter than the netlist's data less capture clock on that
  path, and the cause was not found. The partition's six views pass, and
  every other port of the top reads within the limits. The netlist keeps
  217.8 ps of slack there at SS.
- The top bench's ``lost`` run waits for a bus clock edge in the first
  half of a core cycle; at a core period near a third of ``hclk``'s
  (0.833 ns) no such edge comes, the run fails with "no bus clock edge in
  the first half of a core cycle" and the simulator then stops on a missed
  time slot. It passes at 0.8 ns and at 1.0 ns. The bench is locked through
  this release, so it is listed and not fixed. At 0.8 ns the top's twelve
  runs take 41 s together, over the 40 s that sign-off advises for gate
  simulation and mutants.
- CI runs the grade's benches and coverage at 0.8 ns but not its mutants,
  which run in its whole sign-off; CI's mutants of the same RTL and
  benches run at 1.0 ns.
- The raw core reset's wire at the top is aimed at the partition pins by
  a flow setting measured against the partition's functional view, which
  reads its check about 55 ps negative; the own flat timing check judges
  the whole path in shift mode (47.2 ps of slack).
- The SRAM has a typical view only. With its arcs scaled from TT to SS by
  the kit flop's ratio of 1.46, the worst SRAM read keeps 334.3 ps and the
  worst SRAM input 365.3 ps on the grade's first routed top (section 13.1
  of the specification).

Not run for this release: ``make signoff-1.3`` and ``make signoff-1.2``.
The 1.0 GHz grade's constraints keep their values at the default period,
and the 1.2 layouts rebuilt with the final flow match
``eco/release_1_2.sha1`` (``make base-check`` on the working build), so
Release 1.3's metal change starts from the same base and its release runs
stand. No ATPG patterns were generated for the grade. The designed clock
structures of earlier releases were not tried again at 0.8 ns.
