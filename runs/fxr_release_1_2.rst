=====================================================
Release 1.2 runs
=====================================================

1. Runs
=======

Release 1.2 is commit 2225be2. It adds clock-path transition limits to
both levels' constraints, shift-mode timing views to the hand-off, and
spare cells to both layouts, and leaves the RTL and the testbench as they
were. Its first candidate, commit 8c6cad9, was built from a clean checkout
into an empty build folder and judged at eight threads, with the steps in
the order below. The checkout sat beside the project's lock, so both
levels' ``lock`` checks compared the limits and the locked testbench.

=================================================  ===================  ========
Step, commit 8c6cad9                               Result               Time
=================================================  ===================  ========
``make signoff``                                   exit 0               55 min
``make handoff handoff-readback``                  exit 2 (section 4)   6 min
``make equiv-points``                              exit 0               1 min
``signoff run signoff/fxr_lane.toml --release``    SIGNOFF PASS         7 min
``signoff run signoff/fxr_top.toml --release``     SIGNOFF PASS         24 min
=================================================  ===================  ========

The hand-off read-back failed on the partition's view at SS. Commit
2225be2 fixes the hand-off rules (section 4) and changes nothing that
``make signoff`` or the sign-off runs read, so on the same build, with the
checkout moved to 2225be2, ``make handoff handoff-readback`` was run
again:

=================================================  ===================  ========
Step, commit 2225be2, same build                   Result               Time
=================================================  ===================  ========
``make handoff handoff-readback``                  exit 0               6 min
=================================================  ===================  ========

Then a clean checkout of 2225be2 was built into another empty build
folder at eight threads. Its final DEFs and netlists equal the first
candidate's, and both levels' sign-off runs and the own checks gave the
same verdicts and figures:

=================================================  ===================  ========
Step, commit 2225be2, clean checkout               Result               Time
=================================================  ===================  ========
``make signoff``                                   exit 0               52 min
``make handoff handoff-readback``                  exit 0, 12 of 12     5 min
=================================================  ===================  ========

The release runs ended as below.

::

    SIGNOFF PASS fxr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Before the first candidate, both levels were built from commit 6a32fd5
(the flow, constraints and sources of the release) at eight threads, and
``signoff run --record`` on ``fxr_lane`` and then ``fxr_top``, both
SIGNOFF PASS, wrote the figures of ``runs/signoff.csv`` that the release
runs' ``record`` check found again. The project's own checks ran on the
same layouts. That build's final DEFs and netlists equal the release
build's (section 5).

``make signoff`` built both levels from their sources, ran the whole
sign-off of ``fxr_lane`` and then ``fxr_top``, and the project's own
checks. Its last lines are excerpted below.

::

    SIGNOFF PASS fxr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK utilization PASS fxr_lane_start_pct=59.07 fxr_lane_final_pct=65.93 fxr_top_start_pct=53.01 fxr_top_final_pct=55.66
    CHECK slvt_share PASS fxr_lane_pct=1.30 fxr_top_pct=4.67 fxr_top_flat_pct=2.35
    CHECK clock_slew PASS worst_ps=56.5 pins_over=0 sessions=18
    CHECK flat_timing PASS wns_ps=111.4 tns_ps=0.0 hold_ps=7.7 hold_tns_ps=0.0 sessions=4
    CHECK lane_capture_skew PASS spread_ps=78.6 insertion_ps=176.2 skew_ps=19.8 partition_nominal_spread_ps=30.0 partition_insertion_ps=140.1
    CHECK core_clock FAIL insertion_ps=255.1 skew_ps=40.7 top_to_partition_ps=94.1 top_skew_ps=40.7 partition_insertion_ps=160.1 partition_skew_ps=22.5
    CHECK idle_power PASS ratio_SS_pct=10.7 idle_SS_mw=2.977 load_SS_mw=27.929 ratio_TT_pct=8.7 idle_TT_mw=2.991 load_TT_mw=34.444
    CHECK scan_shift PASS chains=20
    CHECK reset PASS runs=6
    own checks open, listed in signoff/pending: core_clock

``core_clock`` is the project's own check and stays open in
``signoff/pending``: the top's sink skew of 40.7 ps misses the
specification's 20 ps, and meets the release's bound of Release 1.1's
41.3 ps.

2. Clock transition
===================

Both levels' constraints set a clock-path transition limit of 65 ps on
every clock in both modes (derivation in the specification, section 9.1).
The tree stage takes its aim from it: the tree builder now aims its leaves
at 50 ps (``set_max_transition -clock_path``), where it aimed at 33 ps from
the libraries before. The ``clock_slew`` check judged every tree pin in
the partition, in the top with the partition's view and flat, at SS, TT
and FF in both modes (18 sessions). The largest slew of each kind of pin,
in ps, over both modes, is given below.

=========  ======  ====  ======  ====  ========  ====
Session    Corner  Port  Buffer  Gate  Register  SRAM
=========  ======  ====  ======  ====  ========  ====
Partition  SS      51.3  52.4    33.6  44.4      none
Partition  TT      34.0  35.8    25.6  34.5      none
Partition  FF      24.9  27.6    22.1  30.6      none
Top        SS      49.5  49.3    37.7  47.3      28.4
Top        TT      33.1  38.8    29.5  34.0      21.2
Top        FF      24.7  38.1    26.0  27.5      17.5
Flat       SS      31.4  56.5    37.7  47.3      28.4
Flat       TT      20.9  39.8    29.5  34.5      21.2
Flat       FF      15.5  38.1    26.0  30.6      17.5
=========  ======  ====  ======  ====  ========  ====

The worst pin is the input of a partition's ``lclk`` leaf buffer at SS,
56.5 ps, in the flat session. ``make check-clock_slew-open`` timed the
same layouts against a limit of 30 ps and the check failed, as it must::

    CHECK clock_slew FAIL worst_ps=56.5 pins_over=38346 sessions=18

Register clock pins reach at most 34.5 ps at TT, within sign-off's 60 ps.

3. Figures against Release 1.1
==============================

Every target of the release is met but the top sink skew's 20 ps of the
specification, which was open before. The figures of both releases are
given below at SS with 5% OCV unless stated. Both are deterministic at
eight threads, so a figure that moves comes from a change of design or
flow; the cause is given for each that moved by more than 1 ps or 1%.

=======================================  =========  =========  ============================================
Figure                                   1.1        1.2        Cause
=======================================  =========  =========  ============================================
Setup, partition / top (ps)              86.9       84.4       new trees and spare placement
                                         110.5      107.0
Hold, partition / top (ps)               19.0       18.9       top: new tree
                                         4.8        7.7
Flat setup, functional / shift (ps)      113.5      111.4      shift: new tree moves the reset bound's
                                         94.9       138.1      capture arrival
Flat hold (ps)                           4.8        7.7        new tree
Lane capture spread (ps)                 79.6       78.6       within noise
lclk insertion / skew (ps)               179.6      176.2      tree aim of 50 ps
                                         19.5       19.8
Core insertion, both levels (ps)         265.8      255.1      tree aim of 50 ps
Core skew, both levels (ps)              43.6       40.7       new tree
Top to partition pin (ps)                99.7       94.1       new tree
Top core sinks (ps)                      41.3       40.7       placement; 43.0 on the same sources
                                                               without spares
Partition core insertion / skew (ps)     162.5      160.1      tree aim of 50 ps
                                         22.9       22.5
Idle power, SS / TT (mW)                 2.719      2.977      partition spares on the tree, 0.29 mW;
                                         2.687      2.991      the new trees alone draw less (2.590 mW)
Full load, SS / TT (mW)                  27.813     27.929     spares and leaf buffers
                                         34.224     34.444
Idle / full load, SS / TT                9.8%       10.7%      as idle power
                                         7.9%       8.7%
SLVT share, partition / top              1.40%      1.30%      repair on the new trees
                                         4.50%      4.67%
IR drop, partition / top                 0.31%      0.36%      spare cells and leaf buffers
                                         1.24%      1.24%
Final utilization, partition / top       65.03%     65.93%     spare cells and their leaf buffers
                                         55.44%     55.66%
Top synthesized cells                    13,968     13,937     synthesis reads the new clock limit
Clock slew worst pin (ps)                N/A        56.5       the limit is new
=======================================  =========  =========  ============================================

Starting utilization (59.07% and 53.01%), die areas, throughput (828 of
1,000 cycles), latency (18 cycles), scan shift through 20 chains, the
reset check, coverage and mutants are unchanged.

4. Hand-off read-back
=====================

On commit 8c6cad9, ``make handoff`` built the 38 files of both levels'
hand-off sets, the functional and shift-mode views included, and passed
the reference check. ``make handoff-readback`` then failed on its first
view, the partition's functional view at SS, and stopped. The same targets
on the build of commit 6a32fd5, whose final files equal the release
build's, were run again with make told to go on past errors, so that every
view was read back. Four of twelve failed (ps, limits 5 above, 40 below
and 10 against sign-off):

=========  =====  =======  ==========  ==========  ==========  =======
Level      Mode   Corner   View above  View below  Netlist to  Result
                                                   sign-off
=========  =====  =======  ==========  ==========  ==========  =======
fxr_lane   func   SS       0.7         25.8        12.0        FAIL
fxr_lane   shift  SS       0.7         25.8        12.0        FAIL
fxr_top    shift  TT       4.5         84.6        4.2         FAIL
fxr_top    shift  FF       2.8         46.8        4.0         FAIL
=========  =====  =======  ==========  ==========  ==========  =======

Two causes gave the four failures, neither of them in the views' function.

The hand-off parasitics were the flow's own extraction, and on the 1.2
partition it reads up to 10% less capacitance than sign-off's on some
nets: the last flop of an ``lclk`` chain drives 10.6 fF to its scan output
in the flow's extraction and 11.7 fF in sign-off's, so the hand-off
netlist timed ``scan_out[1]`` 12.0 ps more optimistically than sign-off at
SS. With sign-off's parasitics in the set, the partition passed, but the
top's views, written on the flow's extraction, then read 7.3 ps above the
netlist at SS. Commit 2225be2 hands off sign-off's parasitics of both
levels and writes the top's views on them. The partition's views stay on
the flow's extraction, since the top's layout is built on them, and read
at most 3.8 ps above the netlist.

The top's shift views read the ``core_rst_n`` bound 84.6 ps (TT) and
46.8 ps (FF) pessimistic. The bound, moved to the clock port, shrank by
the early clock arrival at the end of the netlist's worst path, while the
view's single arc for the port is its worst over every capture register of
slack plus insertion, which at TT and FF ends at a partition's clock pin.
Commit 2225be2 shrinks the bound by the difference of those two worsts. A
first version that asked for arrivals while walking the timer's path
objects crashed the timer, and ends without a capture clock must be left
out, as the view has no arc for them.

With the fixes, all twelve read-backs pass on the release build (section
1), with the figures below, the same as on the build of 6a32fd5.

=========  =====  =======  ==========  ==========  ==========  =======
Level      Mode   Corner   View above  View below  Netlist to  Result
                                                   sign-off
=========  =====  =======  ==========  ==========  ==========  =======
fxr_lane   func   SS       3.8         33.5        0.5         PASS
fxr_lane   func   TT       2.3         23.3        0.6         PASS
fxr_lane   func   FF       1.3         17.7        0.7         PASS
fxr_top    func   SS       1.7         37.5        1.1         PASS
fxr_top    func   TT       3.9         26.8        1.8         PASS
fxr_top    func   FF       2.9         21.1        2.4         PASS
fxr_lane   shift  SS       3.8         33.8        0.5         PASS
fxr_lane   shift  TT       2.3         23.8        0.6         PASS
fxr_lane   shift  FF       1.3         17.7        0.7         PASS
fxr_top    shift  SS       1.7         37.5        1.1         PASS
fxr_top    shift  TT       3.9         26.8        1.8         PASS
fxr_top    shift  FF       2.8         21.1        2.4         PASS
=========  =====  =======  ==========  ==========  ==========  =======

5. What was not run
===================

The lane capture skew report, the slice clock figures, the pictures, the
power breakdown and the failing-input run of the clock slew check were
made on the build of commit 6a32fd5, not again on the release build. That
build's final DEF and netlist of both levels have the same SHA-1 as the
release build's (partition DEF 688176c871bc, top DEF cc07690d0bbe), so
they describe the released layouts. On the release build the hand-off was
run at commit 2225be2 over the ``make signoff`` of commit 8c6cad9, whose
inputs are the same. The release runs (``--release``) were made at
8c6cad9 only, as 2225be2 changes nothing that sign-off reads. The flow was run at eight threads
only. No change has been made with the spare cells.
