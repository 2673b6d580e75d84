=====================================================
Rebuild, whole sign-off and own checks at 283c346
=====================================================

1. Runs
=======

Both levels were built again from the sources of commit 283c346 into an
empty build folder: the partition to GDS with its views (``make lane-gds
lane-views``, eight threads), then the top to GDS (``make top-place``,
``make top-final top-gds``, eight threads). The layouts came out the same
as those of commit 388faef, and the stage reports gave the same slacks
(top after the ECO: setup 112.2 ps at SS, hold 10.8 ps at FF).

The whole sign-off of the partition and then of the top ran on these
layouts twice, first at four and six cores, then at eight with
``--record``. Every run ended in SIGNOFF PASS with the same figures. The
recorded runs wrote the same values that ``runs/signoff.csv`` already held,
so the file is unchanged. Lines from the recorded runs::

  figures: ... die_area_um2=3798.7 ... cell_area_um2=2247.1 ... setup_slack_ns=0.088165 hold_slack_ns=0.018769
  SIGNOFF PASS fxr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=42762 ... cell_area_um2=3389.3 ... setup_slack_ns=0.11196 hold_slack_ns=0.010054
  SIGNOFF PASS fxr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's mutation check caught 29 of 30 (96.7%), the top's 27 of 30
(90%, control logic 18 of 20). The survivors are listed with their reasons
in the plan's verification section.

2. Own checks
=============

``make own-checks THREADS=6`` ran on the same layouts, after the first pair
of whole runs. Its summary::

  CHECK utilization PASS fxr_lane_start_pct=59.00 fxr_lane_final_pct=65.00 fxr_top_start_pct=52.99 fxr_top_final_pct=55.66
  CHECK slvt_share PASS fxr_lane_pct=1.08 fxr_top_pct=1.64 fxr_top_flat_pct=1.25
  CHECK clock_slew N/A reason=no_clock_path_limit_in_the_constraints
  CHECK flat_timing PASS wns_ps=41.6 tns_ps=0.0 hold_ps=10.1 hold_tns_ps=0.0 sessions=4
  CHECK lane_capture_skew PASS spread_ps=80.1 insertion_ps=180.1 skew_ps=18.2 partition_nominal_spread_ps=30.9 partition_insertion_ps=143.9
  CHECK core_clock FAIL insertion_ps=251.9 skew_ps=40.8 top_to_partition_ps=94.5 top_skew_ps=33.1 partition_insertion_ps=160.5 partition_skew_ps=21.2
  CHECK idle_power PASS ratio_SS_pct=14.0 idle_SS_mw=3.980 load_SS_mw=28.409 ratio_TT_pct=12.1 idle_TT_mw=4.245 load_TT_mw=34.979
  CHECK scan_shift PASS chains=20
  CHECK reset PASS runs=6
  own checks open, listed in signoff/pending: core_clock

The target exits 0, with ``core_clock`` open and listed.

3. Not run
==========

A whole ``make signoff`` from a clean checkout was not repeated on this
commit; the last one ran on commit d30bcb4. The designed core tree of the
top was judged at the tree stage and global routing only (its own record)
and not kept, so the top's sink skew stays at 33.1 ps. No
release run (``--release``) was made, and the top has no hand-off set.

4. Bench after the whole runs
=============================

The top bench then gained a run that resets each lane against a failing AM
check. A run of the top's bench, coverage and mutation checks on it passed
all three, with 28 of 30 mutants caught (93.3%, control logic 18 of 20),
and the bench took 123 s. The whole runs above predate it.

5. Lane capture and slice clock figures
=======================================

``make lane-skew-report`` wrote ``runs/fxr_lane_capture_skew.rst`` from the
same layouts, every figure within its limit at SS and FF, and the
``lane_capture_skew`` check gave the same figures as before on the shared
measurement script. ``make slice-clock`` measured the ``core_clk`` arrival
from the top pin at the 524 registers that drive the slice outputs::

  SS  524 registers: nominal  226.4 to  232.9 ps, mean  229.6 ps; with 5% OCV early  203.4, late  244.6 ps
  TT  524 registers: nominal  171.8 to  179.9 ps, mean  175.7 ps; with 5% OCV early  155.5, late  188.9 ps
  FF  524 registers: nominal  142.2 to  153.3 ps, mean  146.8 ps; with 5% OCV early  129.4, late  160.9 ps

The integration notes do not yet carry these figures.
