=====================================================
Release 1.5 runs
=====================================================

1. Runs
=======

Release 1.5 is the 1.25 GHz grade of Release 1.4.1 with two faults of the
function mended (specification, section 15): ``eco/release_1_5.patch``,
applied after ``eco/release_1_3.patch``, changes ``fxr_deskew.v`` and
``fxr_regs.v`` of the top and ends two of the top bench's runs with the
cases that find the faults. Both levels are laid out anew by the flow of
Release 1.4 in the same outlines; the partition's sources do not change.

The first layouts and the ``--record`` runs ran in a working build, on the
layouts of commit a85e0e4, whose patch held the mend of the RTL alone; the
benches that the patch gained afterwards change no stage of the layouts,
whose stamps read the RTL. The release steps then ran from a clean
checkout into an empty build folder, beside the project's lock, in the
order below. The clean build's final DEFs equal the working build's
(SHA-1 ``5f6c95d62b09`` for the partition, the one of
``eco/release_1_4.sha1``, and ``9e14b0527453`` for the top).

==============================================================  ============================================  ========
Step                                                            Result                                        Time
==============================================================  ============================================  ========
``make layouts-1.5`` (working build, a85e0e4)                   exit 0; the partition's DEF matches           9 min
                                                                ``eco/release_1_4.sha1``; top setup +88.8
                                                                ps, hold +9.2 ps at the flow's last report;
                                                                no routing fault
``signoff run signoff/fxr_lane_1_5.toml --record`` (7ec9576)    SIGNOFF PASS (27 passed, 7 not applicable);   8 min
                                                                row committed as 429c5df
``signoff run signoff/fxr_top_1_5.toml --record`` (ccd42c8)     SIGNOFF PASS (29 passed, 5 not applicable);   45 min
                                                                row committed as 16d67d5
``make fix-bench-base``, ``fix-bench-base-open`` (ccd42c8)      exit 0 (section 2)                            3 min
``make signoff``, clean checkout (16d67d5)                      exit 2: both levels SIGNOFF PASS (28 and 30   69 min
                                                                passed); every own check's line PASS but
                                                                ``core_clock`` (open under its row); the
                                                                pending rule refused the idle power line
                                                                (section 3)
``make signoff``, same checkout (0012ed6)                       passed (make reported no error, and the log   81 min
                                                                ends with the floorplan checks' PASS): both
                                                                levels SIGNOFF PASS (28 and 30 passed);
                                                                every own check passes but ``core_clock``,
                                                                open under ``core_clock.top_skew_ps``;
                                                                floorplan and spare checks pass
``make signoff`` with the lowered limit (0012ed6)               exit 2: both levels SIGNOFF PASS; core_clock  65 min
                                                                fails on the missed insertion with the row
                                                                of the top sink skew standing; every other
                                                                check passes (section 3)
``make handoff-1.5``, ``handoff-readback-1.5`` (working build)  exit 0; 38 files, references pass; twelve of  11 min
                                                                twelve views read back
``make equiv-points-1.5``, ``slice-clock-1.5`` and the rest     exit 0; records written (working build)       6 min
``make layouts-1.4 layouts-check-1.4`` (working build)          exit 0; both DEFs match                       9 min
                                                                ``eco/release_1_4.sha1``
``.ci/run``, fresh clone, empty HOME (de276be)                  passed in 1,064 s, beside a whole sign-off    18 min
                                                                run
``signoff run signoff/fxr_lane_1_5.toml --release`` (d0622e1,   SIGNOFF PASS (28 passed, 6 not applicable);   6 min
working build, ``-j 12``)                                       record 16 of 16
``signoff run signoff/fxr_top_1_5.toml --release`` (d0622e1,    SIGNOFF PASS (30 passed, 4 not applicable);   24 min
working build, ``-j 12``)                                       record 19 of 19
==============================================================  ============================================  ========

The hand-off and the generated records came from the working build's
``--record`` runs, on layouts whose DEFs equal the clean build's.

The release runs ended as below (last lines of their logs):

::

    --release fxr_lane_1_5: PASS  record       16 of 16 items passed
    SIGNOFF PASS fxr_lane_1_5: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    --release fxr_top_1_5:  PASS  record       19 of 19 items passed
    SIGNOFF PASS fxr_top_1_5: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2. The mend and its tests
=========================

The top bench holds twelve runs at most, so the two cases end two runs,
each after every reset is asserted again and the bench's lane sources and
scoreboard are set as at the start of a run (``restart_all``):

* ``mapsweep`` then brings lane 0 200 ns ahead of lanes 1 to 3 with the map
  valid, skew beyond the 128-word buffer, and asks for ``SKEW_OVF`` of at
  least 1 (it reads 2 on both RTLs: lane 0 fills first, then the others
  after the flush). It then resets the core at its minimum length, which
  invalidates the map, brings lane 0 80 ns (66 packed words) ahead and
  writes ``COMMIT`` 132, 150, 168 and 186 packed words after lane 0's
  even-frame start (measured 132.8 to 188.8 words at 0.8 ns), each after a
  core reset. At each point the commit must complete, the output must
  start at the next multiframe with no data error, ``STATUS`` must show it
  running and every counter must read 0.
* ``core_reset`` then commits the full map with the lanes idle, so that
  ``ACTIVE0`` reads ``0x000FFFFF``, and reads it 140 times with
  ``core_rst_n`` falling 0.05 to 13.95 ns after the edge that takes the
  read's address phase, in 100 ps steps, held for 16 core cycles. Every
  OKAY must return ``0x000FFFFF``; ERROR must carry ``hrdata`` 0. After
  each point the run waits for ``CORE_READY`` and commits the map again.

The table gives each run's verdict from sign-off's bench check on the
mended sources, and from ``scripts/eco_bench_base.py`` with the 1.3 RTL put
in their place (``make fix-bench-base`` at 0.8 ns, and the same script on
the sources at 1.0 ns).

=====================  ============  ============  ==============  ==============
Run                    Mended, 0.8   Mended, 1.0   1.3 RTL, 0.8    1.3 RTL, 1.0
=====================  ============  ============  ==============  ==============
``mapsweep``           PASS          PASS          FAIL            FAIL
``core_reset``         PASS          PASS          FAIL            FAIL
the other ten runs     PASS          PASS          PASS            PASS
=====================  ============  ============  ==============  ==============

On the 1.3 RTL, ``mapsweep`` fails at every commit point
(``commit 133.0 words after lane 0's start: SKEW_OVF = 1, 0 expected``),
and ``core_reset`` stops at 20 errors, the first
``ACTIVE0 read with a core reset 2.85 ns after its address phase: OKAY
with 0x00000000, 0x000fffff expected`` at 0.8 ns. Run alone on the 1.3
RTL, the read sweep returned 0 in 49 of 111 OKAY reads at 0.8 ns (resets
2.75 to 7.75 ns after the address phase) and in 52 of 64 at 1.0 ns (7.65
to 12.75 ns); on the mended RTL it ends with 111 OKAY and 29 ERROR at
0.8 ns and 64 and 76 at 1.0 ns, every OKAY with the value. The twelve top
runs take 67 s together at 0.8 ns (63 s at 1.0 ns), over the 40 s that
sign-off advises; they took 41 to 52 s before.

``make fix-bench-base-open`` runs the comparison against a list that names
``idle`` alone and passes only when it reports ``mapsweep`` and
``core_reset`` failing where it expected a pass and ``idle`` passing where
it expected a failure; it did.

Sign-off's coverage of the top is 99.7% of lines and 96.5% of branches,
and its mutants 29 of 30 and 18 of 20 in control logic, with the three
survivors of the earlier releases (specification, section 11.1): the
saturation compare and a live bit of an error counter, and the
reassembly write-address load. The draw put one mutant on the mended
logic, ``'~start_held | drop_start'`` stuck at 0 in a buffer's read
pointer, which ``bus_reset`` caught.

3. The pending rule of the own checks
=====================================

``make signoff`` takes a failed own check as open only when each figure
that the check missed has its own row ``CHECK.FIGURE`` in
``signoff/pending`` (``scripts/checks/own_open.py``). The core clock
check's row is ``core_clock.top_skew_ps``.

The first ``make signoff`` of the clean checkout (16d67d5) ended with exit
2: both levels SIGNOFF PASS, every own check printing its own PASS but for
``core_clock`` (open under its row), and the rule refusing the idle power
check's PASS line::

  CHECK idle_power PASS ratio_SS_pct=12.1 idle_SS_mw=3.758 load_SS_mw=31.105 ratio_TT_pct=10.2 ...
  OWN idle_power FAIL: error: unreadable field 'ratio_SS_pct=12.1' in build/release_1_5/checks/idle_power.log

The rule took only lower-case figure names. Commit 0012ed6 lets them hold
capitals and adds two idle power cases to ``make own-checks-open-case``,
which the rule as it was fails. ``make signoff`` then ran again from the
same checkout at 0012ed6 (section 1).

The run below shows ``make signoff`` failing on a missed core clock figure
while the row of another figure of the same check stands: the insertion
limit across both levels is lowered from the specification's 595 ps to
200 ps for this run alone (``CHECK_CORE_CLOCK_LIMIT_INSERTION_PS=200``),
under the measured 253.9 ps.

The run's log up to its core clock check, excerpted::

  SIGNOFF PASS fxr_lane_1_5: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS fxr_top_1_5: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  OWN utilization PASS: passed
  OWN slvt_share PASS: passed
  OWN clock_slew PASS: passed
  OWN flat_timing PASS: passed
  OWN lane_capture_skew PASS: passed
  core_clock: insertion_ps limit tightened to 200.0 ps from the specification's 595 ps by CHECK_CORE_CLOCK_LIMIT_INSERTION_PS
  CHECK core_clock FAIL missed=insertion_ps,top_skew_ps insertion_ps=253.9 skew_ps=45.3 top_to_partition_ps=96.4 top_skew_ps=40.2 partition_insertion_ps=163.7 partition_skew_ps=23.4 limit_insertion_ps=200.0
  OWN core_clock FAIL: missed insertion_ps with no row core_clock.insertion_ps in signoff/pending

The tightened limit is printed with the check's line, the missed insertion
has no row, and the rule fails the check while the row of the top sink
skew stands. Every other own check passed (``idle_power``, ``scan_shift``
and ``reset`` after the excerpt), the summary ended ``own checks failed:
core_clock``, and ``make signoff`` ended with exit 2 after 65 minutes.

4. Figures that moved
=====================

Against Release 1.4.1, on the same flow, outlines and partition:

* Top setup slack +94.3 ps (+79.3 ps), on the path from a reassembly ring
  register to the expander's active-map clock gate; hold +9.4 ps (+6.7 ps)
  at FF on a scan path. The flat check's worst setup, +60.0 ps (+47.2 ps),
  is the shift mode's core reset bound into ``u_lane3``.
* Top core sinks among themselves 40.2 ps (34.7 ps), open; the tree
  reaches the partition pins 96.4 ps from the top pin (111.8 ps), so the
  insertion across both levels is 253.9 ps (280.1 ps) and the skew across
  them 45.3 ps (43.0 ps). The pending row gives the cause: the tree
  builder's depth below its first split, with a skew that moves by several
  picoseconds with any change of the top's placement.
* Top synthesis 13,956 cells (14,223), placed 24,068 (24,510); SLVT share of
  the top 4.52% (4.86%); worst clock-path transition 47.1 ps (53.5 ps).
* Idle and full-load power within 1% of Release 1.4.1's; the partition's
  figures are unchanged, since its layout is the same.

5. Not run
==========

* ``make signoff-2.0`` and ``make signoff-1.4``: not rerun. Their layouts
  and sign-off configurations did not change; the rebuilt 1.4 DEFs match
  their checksums. By the figures of their last runs the only own-check
  figure that they miss is the top sink skew, which the row
  ``core_clock.top_skew_ps`` covers under the new rule.
* No ECO or new layout was made for Releases 2.0, 1.4.1 or 1.3, which do
  not carry the mend.
* The worst latency at other clock phases (specification, section 6) was
  not measured by a run.
