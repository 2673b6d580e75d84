=====================================================
Release 1.1 runs
=====================================================

1. Runs
=======

Release 1.1 is commit 06206fb. A clean checkout of it was built into an
empty build folder and judged at eight threads, with the steps in the
order below. The checkout sat beside the project's lock, so both levels'
``lock`` checks compared the limits and the locked testbench.

=================================================  ==========================  ========
Step                                               Result                      Time
=================================================  ==========================  ========
``make signoff``                                   exit 0                      60 min
``make handoff handoff-readback``                  exit 0                      4 min
``signoff run signoff/fxr_lane.toml --release``    SIGNOFF PASS                8 min
``signoff run signoff/fxr_top.toml --release``     SIGNOFF PASS                25 min
=================================================  ==========================  ========

The release runs ended as below.

::

    SIGNOFF PASS fxr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Before the release commit, ``make signoff`` on a clean checkout of commit
93b054d (the same design, flow and constraints) at eight threads, then
``signoff run --record`` on ``fxr_lane`` and on ``fxr_top``, both SIGNOFF
PASS, wrote the figures of ``runs/signoff.csv`` that the release runs'
``record`` check found again. The ``make signoff`` of the release gave the
same own-check figures as that build.

``make signoff`` built both levels from their sources, ran the whole
sign-off of ``fxr_lane`` and then ``fxr_top``, and the project's own
checks. Its last lines are excerpted below.

::

    SIGNOFF PASS fxr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK utilization PASS fxr_lane_start_pct=59.07 fxr_lane_final_pct=65.03 fxr_top_start_pct=53.01 fxr_top_final_pct=55.44
    CHECK slvt_share PASS fxr_lane_pct=1.40 fxr_top_pct=4.50 fxr_top_flat_pct=2.36
    CHECK clock_slew N/A reason=no_clock_path_limit_in_the_constraints
    CHECK flat_timing PASS wns_ps=94.9 tns_ps=0.0 hold_ps=4.8 hold_tns_ps=0.0 sessions=4
    CHECK lane_capture_skew PASS spread_ps=79.6 insertion_ps=179.6 skew_ps=19.5 partition_nominal_spread_ps=30.6 partition_insertion_ps=143.3
    CHECK core_clock FAIL insertion_ps=265.8 skew_ps=43.6 top_to_partition_ps=99.7 top_skew_ps=41.3 partition_insertion_ps=162.5 partition_skew_ps=22.9
    CHECK idle_power PASS ratio_SS_pct=9.8 idle_SS_mw=2.719 load_SS_mw=27.813 ratio_TT_pct=7.9 idle_TT_mw=2.687 load_TT_mw=34.224
    CHECK scan_shift PASS chains=20
    CHECK reset PASS runs=6
    own checks open, listed in signoff/pending: core_clock

``core_clock`` is the project's own check and stays open in
``signoff/pending``: the top's sink skew of 41.3 ps misses both the
specification's 20 ps and Release 1.1's bound of 1.0's 33.1 ps.

2. Hand-off
===========

``make handoff handoff-readback`` built the 26 files of both levels'
hand-off sets, passed the reference check, and read every Liberty view
back under its port budgets (ps):

::

    PASS handoff refs: 26 files in 2 folders, none reads another file or names an absolute path
    PASS handoff readback fxr_lane slow: view at most 0.3 ps above the netlist (limit 5) and 25.7 ps below it (limit 40), netlist within 3.5 ps of sign-off at the output ports (limit 10)
    PASS handoff readback fxr_lane typical: view at most 0.3 ps above the netlist (limit 5) and 18.5 ps below it (limit 40), netlist within 2.5 ps of sign-off at the output ports (limit 10)
    PASS handoff readback fxr_lane fast: view at most 0.3 ps above the netlist (limit 5) and 14.6 ps below it (limit 40), netlist within 2.1 ps of sign-off at the output ports (limit 10)
    PASS handoff readback fxr_top slow: view at most 1.4 ps above the netlist (limit 5) and 37.6 ps below it (limit 40), netlist within 5.0 ps of sign-off at the output ports (limit 10)
    PASS handoff readback fxr_top typical: view at most 1.4 ps above the netlist (limit 5) and 26.9 ps below it (limit 40), netlist within 2.6 ps of sign-off at the output ports (limit 10)
    PASS handoff readback fxr_top fast: view at most 1.1 ps above the netlist (limit 5) and 21.2 ps below it (limit 40), netlist within 2.7 ps of sign-off at the output ports (limit 10)

3. What was not run
===================

The lane capture skew report, the slice clock figures and the power
breakdown of 1.1 were made on the build of commit 93b054d and not again on
the release build. That build's final DEF and netlist of both levels have
the same SHA-1 as the release build's (partition DEF cb72a1adccc0, top
DEF 791b85794046), so they describe the released layouts. The flow was
run at eight threads only.
