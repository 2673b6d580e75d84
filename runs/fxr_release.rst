=====================================================
Release 1.0 runs
=====================================================

1. Runs
=======

Release 1.0 is commit 34f9d16. A clean checkout of it was built into an
empty build folder and judged at eight threads, with the steps in the
order below. The checkout sat beside the project's lock, so both levels'
``lock`` checks compared the limits (2 of 2 items each).

=================================================  ==========================  ========
Step                                               Result                      Time
=================================================  ==========================  ========
``make signoff``                                   exit 0                      52 min
``make handoff handoff-readback``                  exit 0                      3 min
``signoff run signoff/fxr_lane.toml --release``    SIGNOFF PASS                6 min
``signoff run signoff/fxr_top.toml --release``     SIGNOFF PASS                24 min
=================================================  ==========================  ========

The release runs ended as below.

::

    SIGNOFF PASS fxr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` built both levels from their sources, ran the whole
sign-off of ``fxr_lane`` and then ``fxr_top``, and the project's own
checks. Its last lines are excerpted below.

::

    SIGNOFF PASS fxr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK flat_timing PASS wns_ps=41.6 tns_ps=0.0 hold_ps=10.1 hold_tns_ps=0.0 sessions=4
    CHECK lane_capture_skew PASS spread_ps=80.1 insertion_ps=180.1 skew_ps=18.2 partition_nominal_spread_ps=30.9 partition_insertion_ps=143.9
    CHECK core_clock FAIL insertion_ps=251.9 skew_ps=40.8 top_to_partition_ps=94.5 top_skew_ps=33.1 partition_insertion_ps=160.5 partition_skew_ps=21.2
    CHECK idle_power PASS ratio_SS_pct=14.0 idle_SS_mw=3.980 load_SS_mw=28.409 ratio_TT_pct=12.1 idle_TT_mw=4.245 load_TT_mw=34.979
    CHECK scan_shift PASS chains=20
    CHECK reset PASS runs=6
    own checks open, listed in signoff/pending: core_clock
    make signoff exit 0

The clock-slew check reported N/A, because the constraints set no
clock-path transition limit. Sign-off's ``record`` check, which compares
each figure with ``runs/signoff.csv``, passed at both levels, so the
release layouts give the figures recorded for the layouts of commit
283c346.

2. Figures
==========

The main figures of the sign-off runs in ``make signoff`` are given
below. The release runs judged the same layouts with the release bars.

=========================  ===============  ===============
Figure                     fxr_lane         fxr_top
=========================  ===============  ===============
Setup slack, worst         +88.2 ps (SS)    +112.0 ps (SS)
Hold slack, worst          +18.8 ps (FF)    +10.1 ps (FF)
Static IR drop             0.32%            1.75%
Die area                   3,798.7 um2      42,761.5 um2
Placed cells               13,022           24,013
Mutants caught             96.7%            96.7%
Control-logic mutants      100%             90%
=========================  ===============  ===============

3. Hand-off
===========

``make handoff`` built 13 files for each level and its reference check
passed, and ``make handoff-readback`` passed at all six corners and levels
with the figures of the hand-off record (``fxr_handoff.rst``).

::

    PASS handoff refs: 26 files in 2 folders, none reads another file or names an absolute path
    PASS handoff readback fxr_top slow: view at most 1.4 ps above the netlist (limit 5) and 36.3 ps below it (limit 40), netlist within 6.1 ps of sign-off at the output ports (limit 10), 0 ports timed on one side only

4. Open
=======

The project's own ``core_clock`` check fails on the skew among the top's
own core sinks (33.1 ps against 20 ps) and stays listed in
``signoff/pending``. Sign-off does not make this check, so the release
runs do not see it. The first attempt to run the release bars together
with ``--record`` was refused by the sign-off command, which records only
in a run of its own, and the release runs were started again without it.
