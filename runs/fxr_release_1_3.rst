=====================================================
Release 1.3 runs
=====================================================

1. Runs
=======

Release 1.3 is commit 213401e. It changes the function of both levels in
the metal layers alone, on the routed layouts of Release 1.2 (commit
2225be2), from the spare cells that 1.2 placed: a lane loses its lock at
the fourth AM error in a row, ``STATUS`` bit 19 (``LOST``) holds any
lane's loss of lock until a ``SNAPSHOT`` write, and ``ID`` reads
``0x4658_5202``. The change and its mapping are in section 12 of the
specification. The sources of 1.2 stay in the tree; the change of RTL,
model and benches is ``eco/release_1_3.patch``.

The release commit was built from a clean checkout into an empty build
folder and judged at eight threads, with the steps in the order below.
The checkout sat beside the project's lock, so both levels' ``lock``
checks compared the limits and the locked testbench.

=========================================================  ==========================  ========
Step, commit 213401e, clean checkout                       Result                      Time
=========================================================  ==========================  ========
``make lane-views top-final base-check eco-layouts``       exit 0; the rebuilt 1.2     5 min
                                                           DEFs match
                                                           ``eco/release_1_2.sha1``
``signoff run signoff/fxr_lane_1_3.toml --record``         SIGNOFF PASS (28 passed,    7 min
                                                           6 not applicable)
``signoff run signoff/fxr_top_1_3.toml --record``          SIGNOFF PASS (30 passed,    32 min
                                                           4 not applicable)
``git diff runs/signoff.csv`` after both                   empty: every figure as
                                                           recorded
``make signoff``                                           exit 0; both levels         56 min
                                                           SIGNOFF PASS, own checks
                                                           and spare checks pass but
                                                           ``core_clock`` (open)
``make base-check-open``                                   exit 0: changed DEF         0 min
                                                           refused
``signoff run signoff/fxr_lane_1_3.toml --release``        SIGNOFF PASS (29 passed,    7 min
                                                           5 not applicable)
``signoff run signoff/fxr_top_1_3.toml --release``         SIGNOFF PASS (31 passed,    25 min
                                                           3 not applicable)
``make handoff-1.3``                                       exit 0, 38 files            6 min
``make handoff-readback-1.3``                              exit 0, 12 of 12 pass       2 min
``make eco-top-eq``                                        exit 0, both steps          0 min
                                                           equivalent
``make equiv-points-1.3``                                  exit 0                      1 min
``make lane-skew-report-1.3``                              exit 0                      2 min
``make lane-routed-image-1.3 top-routed-image-1.3``        exit 0, pictures            0 min
                                                           byte-identical to the
                                                           committed ones
``make eco-bench-base``                                    exit 0, 24 runs as          3 min
                                                           expected (section 4)
``make eco-spares-check-open``                             exit 0: both bad inputs     1 min
                                                           refused
``make eco-bench-base-open``                               exit 0: wrong list refused  1 min
=========================================================  ==========================  ========

The first step builds the layouts that ``make signoff`` judges (its
prerequisites). The top's release run took ``-D lane_run=`` the
partition's release run, which its ``levels`` check reads. The hand-off,
equivalence, report and picture steps ran beside the release
runs, which wrote to folders of their own (``build/release``), and read
``make signoff``'s runs; the last two steps were started by hand once the
script had ended. The records ``runs/fxr_equiv_points_1_3.rst`` and
``runs/fxr_lane_capture_skew_1_3.rst`` on main are those that this build
wrote (the skew report names the regenerated compare-point record as its
uncommitted change); their figures equal those of the earlier working
build, and only file checksums and run times differ. The final DEFs of the
changed layouts have SHA-1 ``cec24fa0347e`` (partition) and
``20b02f06fd64`` (top).

The release runs ended as below, and sign-off's ``frozen`` check of each
changed level against 1.2's final DEF gave the figures of section 2::

    SIGNOFF PASS fxr_lane_1_3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top_1_3: 31 passed; not applicable: antenna, rebuilt, faults
    fxr_lane_1_3 frozen: 19 of 19 items passed; cells_added 0, cells_removed 0, cells_moved 0,
                         cells_resized 0, nets_rerouted 2
    fxr_top_1_3 frozen:  16 of 16 items passed; cells_added 0, cells_removed 0, cells_moved 0,
                         cells_resized 0, nets_rerouted 27; clock_tree: frozen.except allows 1 changes

``make signoff``'s own checks on the changed layouts::

    CHECK utilization PASS fxr_lane_start_pct=59.06 fxr_lane_final_pct=65.93 fxr_top_start_pct=53.02 fxr_top_final_pct=55.66
    CHECK slvt_share PASS fxr_lane_pct=1.30 fxr_top_pct=4.67 fxr_top_flat_pct=2.35
    CHECK clock_slew PASS worst_ps=56.5 pins_over=0 sessions=18
    CHECK flat_timing PASS wns_ps=111.4 tns_ps=0.0 hold_ps=7.7 hold_tns_ps=0.0 sessions=4
    CHECK lane_capture_skew PASS spread_ps=78.6 insertion_ps=176.2 skew_ps=19.8 partition_nominal_spread_ps=30.0 partition_insertion_ps=140.1
    CHECK core_clock FAIL insertion_ps=255.1 skew_ps=39.6 top_to_partition_ps=94.1 top_skew_ps=38.1 partition_insertion_ps=160.1 partition_skew_ps=22.5
    CHECK idle_power PASS ratio_SS_pct=10.7 idle_SS_mw=2.979 load_SS_mw=27.931 ratio_TT_pct=8.7 idle_TT_mw=2.993 load_TT_mw=34.447
    CHECK scan_shift PASS chains=20
    CHECK reset PASS runs=6

``core_clock`` fails on the top's own sink skew, 38.1 ps against the
specification's 20 ps; it stays open in ``signoff/pending`` and meets the
bound of 41.3 ps that Release 1.3 keeps.

2. The change
=============

Both levels start from the 1.2 final databases, whose DEFs ``make
base-check`` holds to the checksums of ``eco/release_1_2.sha1``. The ECO
stages (``flow/fxr_lane/eco_1_3.tcl``, ``flow/fxr_top/eco_1_3.tcl``)
rewire pins in an incremental routing session and route the nets whose
pins changed, new nets and nets that lose a pin on M2 and M3, nets that
gain a pin within the layers of their own wires. Sign-off's ``frozen``
check of each changed level against its 1.2 DEF gave the figures below.

=========================  ==========================  ==========================
Figure                     ``fxr_lane_1_3``            ``fxr_top_1_3``
=========================  ==========================  ==========================
Cells added, removed,      0, 0, 0, 0                  0, 0, 0, 0
moved, resized
Spare cells used           none (two pins moved)       12 of 450, clusters 14,
                                                       15, 21 and 25
Nets routed again          2                           27 (10 of them new)
Layers changed             M1, V1, M2, V2, M3          M1 to M5, V1 to V4
Layers unchanged           V3 to V9, M4 to M9          V5 to V9, M6 to M9
Kept                       base layers, clock tree,    base layers, clock tree
                           ports, pins, pin order,     but the new sink, ports,
                           outline                     pins, pin order, outline
=========================  ==========================  ==========================

The partition's first ECO moved only the loss term's AND4 pin. Sign-off's
equivalence check of that layout against the 1.3 synthesis failed at one
register::

    FAIL  equiv        4 of 5 items passed, 108 s
            fail registers: 1 of 3606 registers' next states differ from the synthesised netlist: u_lock.locked_q

Synthesis also compares the error count with 2 in the lock state's next
value (OA331 ``_17516_``). Its A2 pin moved as well (commit 179ec04), and
the check passed. At the top the equivalence checker proves the changed
netlist equal to the 1.3 synthesis (5.5 s) and that synthesis equal to the
1.3 RTL (1.6 s), ``make eco-top-eq``. A direct proof of the changed top
against its RTL ended inconclusive within its budget (no register relation
found), so the proof is made in these two steps.

The top's new register takes ``clknet_leaf_36_core_clk``, 13.2 um from
its clock pin, and not the nearest ungated leaf (leaf 35, 3.3 um), whose
branch added a via on M6 in a trial. Its clock pin sees 48.7 ps at SS.

3. Figures against Release 1.2
==============================

The figures below are those of the sign-off runs ``fxr_lane_1_3`` and
``fxr_top_1_3`` of the clean checkout of 213401e (the ``--record`` runs,
whose figures equal the committed ``runs/signoff.csv``, and ``make
signoff``) and of the own checks that ``make signoff`` ran on them.
Every figure that a 1.3 target names is met. Figures not listed are equal
to 1.2's.

=====================================  ===============  ===============
Figure                                 1.2              1.3
=====================================  ===============  ===============
Top core sink skew (open, 20 ps)       40.7 ps          38.1 ps
Core clock skew across both levels     40.7 ps          39.6 ps
Top core, earliest early arrival       203.1 ps         205.6 ps
Idle standard-cell power, SS / TT      2.977 / 2.991    2.979 / 2.993
                                       mW               mW
Full load, SS / TT                     27.929 / 34.444  27.931 / 34.447
                                       mW               mW
Top wire length                        192,298 um       192,711 um
Top vias                               204,348          204,502
Top hold slack, FF                     7.691 ps         7.692 ps
Top synthesized cells (equivalence)    13,937           14,051
Partition synthesized cells            10,661           10,653
Top coverage, lines / branches         99.71% / 96.51%  99.71% / 96.55%
Top registers                          4,641            4,642
Starting utilization, top              53.01%           53.02%
=====================================  ===============  ===============

Only the top's core sink skew moves by more than run-to-run noise. The
change's only clock edit is the new sink and 12.0 um of wire on leaf 36,
and the top's earliest core arrival moves 2.5 ps later with it, so the
sink skew falls by 2.6 ps. The idle power rises by 2 uW, the new clock
pin and wire. The synthesized cell counts are those of the 1.3 RTL, which
sign-off's equivalence compares with, and the top's starting utilization
is measured on that synthesis; the layouts keep 1.2's cells.

Setup and hold are those of 1.2 in every mode and corner (partition
+84.4 ps and +18.9 ps, top +107.0 ps and +7.7 ps, flat +111.4 ps and
+7.7 ps). The new paths have room: from a partition's ``st_lock_lost`` to
the new flop 499.8 ps of setup and 220.8 ps of hold slack at SS, the ID
path 399.8 ps of setup slack on ``hclk`` (ECO stage's timing).

4. Tests of the change
======================

The patched benches add the top's ``lost`` run and extend the lane's
``am_errors`` run, and change the expected ID in every top run and the
``lock`` run's count of bad markers. Each new or changed test fails on
the 1.2 RTL and passes on the 1.3 RTL, and sign-off's gate simulation
runs them on both changed netlists. ``make eco-bench-base`` runs the
patched benches on the 1.2 RTL through sign-off's bench check and compares
every run's verdict with the expected one; in the clean build the
partition's ``am_errors`` run failed (``unexpected loss of lock`` at
55,990 ns), its 11 other runs passed, and all 12 top runs failed, as
expected. ``make eco-bench-base-open`` shows the comparison refusing a
wrong list. Coverage on the 1.3 RTL is 100% of
lines and branches in the partition and 99.7% and 96.6% at the top;
mutants caught are 90.0% (control 100%) and 96.7% (control 90%), with no
survivor in the new logic.

=============================  ==========  ==================================  ======
Run                            1.2 RTL     First failure on 1.2                1.3
=============================  ==========  ==================================  ======
lane ``am_errors``             FAIL        unexpected loss of lock at the      PASS
                                           first three errors in a row
top ``lost``                   FAIL        ID; LOST not set by each lane       PASS
                                           alone, not held, clearing cycle
top ``lock``                   FAIL        ID; lane 2 lost after three bad     PASS
                                           markers
other 10 top runs              FAIL        ID after reset                      PASS
=============================  ==========  ==================================  ======

The checks of ``LOST`` cleared by ``SNAPSHOT`` and by a core reset pass on
1.2, where ``LOST`` reads 0. Hand-made RTL faults (a clear that drops the
loss of its own cycle, lane 3 left out, no reset, the snapshot ignored, the
loss at the third error, a good marker not clearing the count, the loss a
cycle late) each failed their run when the tests were written; these
faults are not kept as a make target, and sign-off's mutants are the
repeatable measure.

5. Hand-off and checks
======================

``make handoff-1.3 handoff-readback-1.3`` writes 38 files from the changed
layouts and their sign-off runs; all twelve read-backs pass (the top's
views at most 38.3 ps below the netlist at SS against the check's 40 ps,
1.2: 37.5 ps). The floorplan check of the spares (``make eco-top-check
eco-lane-check``) passes: the 12 used spares are wired, the 438 left reach
every point within 40 um but at the core's north edge above clusters 14
and 15, where eight kinds reach 61.3 um. ``make eco-spares-check-open``
shows the check refusing a list that names an unused spare and a spare
output joined to a design net. The scan check names the used flop off the
chains with its faults uncovered.

6. What was not run
===================

- ``make signoff-1.2`` (sign-off of Release 1.2's own configurations) was
  not run for this release. The 1.2 layouts were rebuilt and their final
  DEFs match the checksums of 1.2's release build, so 1.2's release runs
  (commit 8c6cad9, record ``runs/fxr_release_1_2.rst``) stand for them.
- No test patterns were generated: the project has no pattern generator.
  The scan check shifts every chain, and the new register, its gates and
  the lanes' new branches are named as uncovered (integration notes,
  section 12).
- The direct equivalence proof of the changed top against the 1.3 RTL
  ended inconclusive (no register relation found) when it was tried during
  development; it is not part of ``make eco-top-eq``, which proves the two
  steps.
- The order of the issue's release steps was kept with one change: the
  ``--record`` runs judge built layouts, so the layouts were built first
  by the prerequisites of ``make signoff``, and ``make signoff`` then
  judged them again from the start.
- The hand-made RTL faults of section 4 were not run again in the clean
  build.
- Release runs of 1.3 were made at the release commit itself; no earlier
  candidate was judged.
- CI (``.ci/run``) was not run on the clean build; it runs on its own
  empty checkout.
