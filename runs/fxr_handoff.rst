=====================================================
Hand-off views of both levels and their read-back
=====================================================

1. Build
========

``make handoff`` was run at commit c8dea31 on the final layouts of commit
283c346, rebuilt into an empty build folder. The top's constraints now
leave out the input driver when views are written, which restarted the
top's flow from synthesis. Its final DEF and netlist came out byte for byte
the same as before, so the sign-off runs recorded in the closure record
still apply to these layouts. The set holds 13 files for each level
(section 10 of the integration notes). Its reference check passed.

::

    PASS handoff refs: 26 files in 2 folders, none reads another file or names an absolute path

The same check on a folder holding the top's source constraints, which
source the port-budget helper, failed as it should.

::

    /tmp/badset/fxr_top_func.sdc:82: reads another file: source /opt/signoff/sdc.tcl
    FAIL handoff refs: 1 problems

2. Port budgets
===============

The written constraints time 1,270 of the top's port budgets and 288 of
the partition's against a reference pin inside the level. For each corner,
a timing session on the hand-off netlist, parasitics and written
constraints moved them to the clock ports by the reference pin's clock
arrival. Two lines of the top's constraints (the SRAM derates) and four of
the partition's name objects inside the level and were left out.

::

    READBACK flat fxr_lane slow: 311 ports, 288 budgets moved to the clock ports, 4 lines left out
    READBACK flat fxr_top slow: 1308 ports, 1270 budgets moved to the clock ports, 2 lines left out

3. Read-back
============

``make handoff-readback`` timed each Liberty view in a session of its own
under the budgets of its corner and compared every budgeted port's worst
setup and hold slack with the hand-off netlist's. The netlist's slacks at
the output ports were compared with sign-off's recorded endpoint slacks
(sign-off records no slack by input port). All six comparisons passed, as
the table below shows (ps).

========  =======  ======================  ======================  ===================
Level     Corner   View above netlist,     View below netlist,     Netlist against
                   at most                 at most                 sign-off, at most
========  =======  ======================  ======================  ===================
fxr_lane  SS       0.4                     25.8                    7.4
fxr_lane  TT       0.3                     18.4                    4.8
fxr_lane  FF       0.4                     14.4                    3.2
fxr_top   SS       1.4                     36.3                    6.1
fxr_top   TT       1.2                     26.6                    3.5
fxr_top   FF       1.0                     21.5                    3.2
========  =======  ======================  ======================  ===================

The top's slow-corner report is excerpted below.

::

    ports           check   count   netlist      view    view-netlist  |netlist-signoff|
    hrdata          max        32     960.4     941.8  -18.8 to -18.6                3.1
    hrdata          min        32     119.8     102.1  -17.9 to -17.7                2.9
    laneN_data      max       640     112.2     112.2    -0.1 to -0.0                  -
    laneN_data      min       640     611.0     611.0     -0.1 to 0.0                  -
    scan_out        max        20     266.5     230.5   -36.3 to -0.5                5.3
    sliceN_data     max       512     300.4     264.4  -36.1 to -35.6                4.4
    sliceN_data     min       512     112.1      76.8  -35.4 to -35.2                4.2
    PASS handoff readback fxr_top slow: view at most 1.4 ps above the netlist (limit 5) and 36.3 ps below it (limit 40), netlist within 6.1 ps of sign-off at the output ports (limit 10), 0 ports timed on one side only

The lane inputs, which are timed against their clock pin, agree within
0.2 ps. Ports timed against a tree's mean arrival read low in the view.
The first attempt left the derates out of the budgets, on the assumption
that the views held them. The view's clock-to-output arcs then read 25 to
33 ps short on the lane-clocked scan outputs (the derate of a 500 ps path),
so the derates now stay in the budgets, as they would at the chip. What
remains is the common-path credit, which the view cannot carry: the
launching register and the reference pin share the clock tree's upper part,
whose derated early and late arrivals differ by up to 36 ps at SS.

The compare was seen to fail with the slow netlist set against the fast
view.

::

    FAIL handoff readback fxr_top slow netlist against the fast view: view at most 478.1 ps above the netlist (limit 5) and 304.4 ps below it (limit 40), ...

4. Shift-mode views
===================

``make handoff handoff-readback`` was run at commit 638cfb5, from a clean
export of that commit, into ``/var/cache/dombay-fxr/views``, a copy of the
Release 1.1 build (``/var/cache/dombay-fxr/release11_build``, layouts of
commit 93b054d). Since that release the constraints set a clock-path
transition limit, which changes the input stamp of every stage from
synthesis on, so make was given ``-o`` on the final databases of both
levels (``fxr_lane/10_eco.odb``, ``fxr_top/10_final.odb``) to keep the
layouts. The partition's and the top's GDS and the top's extracted
parasitics, whose scripts have not changed since the release, were touched
so that make took them as current. Views and written constraints were built
again, and the run took 6.5 minutes at four threads.

Each level now has a Liberty view of the shift mode at SS, TT and FF with
its port budgets, six files more a level. The reference check passed.

::

    PASS handoff refs: 38 files in 2 folders, none reads another file or names an absolute path

The functional views and LEF abstracts came out byte for byte the same as
those of Release 1.1, and as the flow wrote them before this change. The
written constraints differ from the release's only by the new transition
limits.

5. Reset bounds
===============

The first read-back of the shift views failed at the top's slow corner,
with the view 218.1 ps above the netlist at ``hresetn``. In the shift mode
``hresetn`` reaches the core registers directly, and its path is bounded by
``set_max_delay -ignore_clock_latency``. The netlist counts the path
against the bound without the capture clock's insertion, while the view's
setup arc has that insertion already taken off. The other resets carry the
same kind of bound but had no port budget, so they were not compared. At
the top they read 40 to 82 ps optimistic in both modes.

The port-budget step now moves these bounds to the clock ports as it does
the budgets. Each port's bound shrinks by the early clock arrival at the
register, or partition pin, that ends its worst path under the bound, and
the read-back compares the bounded ports too. The table below gives the
top's slacks at SS in the shift mode, from the same build (ps).

==============  =======  ===================  ==================
Port            Netlist  View, bound written  View, bound moved
==============  =======  ===================  ==================
``hresetn``     404.8    622.9                404.0
``core_rst_n``  212.0    294.2                209.7
``lrst0_n``     346.2    386.0                345.0
==============  =======  ===================  ==================

In the functional mode at SS the top's ``core_rst_n`` read 753.1 ps in the
view against 670.9 ps in the netlist with its bound as written, and 668.6 ps
with the bound moved. The functional port-budget files change in these
lines only.

6. Read-back
============

All twelve comparisons passed, as the table below shows (ps).

========  =====  =======  ======================  ======================  ===================
Level     Mode   Corner   View above netlist,     View below netlist,     Netlist against
                          at most                 at most                 sign-off, at most
========  =====  =======  ======================  ======================  ===================
fxr_lane  func   SS       0.3                     25.7                    3.5
fxr_lane  func   TT       0.3                     18.5                    2.5
fxr_lane  func   FF       0.3                     14.6                    2.1
fxr_top   func   SS       1.4                     37.6                    5.0
fxr_top   func   TT       1.4                     26.9                    2.6
fxr_top   func   FF       1.1                     21.2                    2.7
fxr_lane  shift  SS       0.3                     25.7                    3.5
fxr_lane  shift  TT       0.3                     18.5                    2.5
fxr_lane  shift  FF       0.3                     14.6                    2.1
fxr_top   shift  SS       1.4                     37.6                    5.0
fxr_top   shift  TT       1.4                     26.9                    2.6
fxr_top   shift  FF       1.1                     21.2                    2.7
========  =====  =======  ======================  ======================  ===================

The functional figures equal those of Release 1.1. The shift-mode figures
equal them too, since the two modes' views agree within 0.5 ps at every
port but the resets. Part of the top's slow-corner report follows.

::

    ports           check   count   netlist      view    view-netlist  |netlist-signoff|
    core_rst_n      max         1     212.0     209.7    -2.3 to -2.3                  -
    hresetn         max         1     404.8     404.0    -0.7 to -0.7                  -
    lrstN_n         max         4     346.1     344.9    -1.3 to -1.2                  -
    scan_out        max        20    6238.0    6236.9   -37.6 to -0.6                4.6
    sliceN_data     max       512    6747.0    6709.5  -37.6 to -37.1                5.0
    sliceN_data     min       512     120.5      83.4  -37.1 to -36.9                3.7
    PASS handoff readback fxr_top shift slow: view at most 1.4 ps above the netlist (limit 5) and 37.6 ps below it (limit 40), netlist within 5.0 ps of sign-off at the output ports (limit 10), 0 ports timed on one side only

The compare was seen to fail on three bad inputs: the slow netlist set
against the fast shift view, the partition's functional view read under
its shift-mode budgets, and the top's shift view under the bounds as
written. The reference check failed on a copy of the set without one of the
new budget files.

::

    FAIL handoff readback fxr_top shift slow netlist against the fast shift view: view at most 435.9 ps above the netlist (limit 5) and 302.0 ps below it (limit 40), ...
    FAIL handoff readback fxr_lane functional slow view under the shift budgets: view at most 604.6 ps above the netlist (limit 5) and 25.7 ps below it (limit 40), ...
    FAIL handoff readback fxr_top shift slow view under the bounds as written: view at most 218.1 ps above the netlist (limit 5) and 37.6 ps below it (limit 40), ...
      .../fxr_top/fxr_top_shift_typical_ports.sdc: missing
    FAIL handoff refs: 1 problems

7. Not checked
==============

Neither mode's view times ``scan_en`` itself, so the change between shift
and capture has no view, and no capture-mode view is handed off. The LEF
abstracts and GDS were checked for presence and form only. The clocks,
``scan_en`` and ``scan_mode`` have no budget and are not compared.

Sign-off times the top in both modes with the partition's functional
view, so its shift-mode timing of the resets into the partitions uses the
functional reset arcs. The top's shift views, and their read-back, use the
partition's shift view. The read-back compares with sign-off only at the
output ports, so it does not meet this difference.

8. Release 1.3
==============

``make handoff-1.3 handoff-readback-1.3`` was run at commit 1f1a9c0 on
the changed layouts of Release 1.3 and the whole sign-off runs
``build/signoff/fxr_lane_1_3`` and ``fxr_top_1_3``, both SIGNOFF PASS.
The build folder was ``/var/cache/dombay-fxr/d13``, holding copies of the
changed databases, DEFs, GDS and the partition's views from
``build/release_1_3``, the same files by SHA-256 that the sign-off runs
record. Make was given ``-o`` on both changed databases
(``11_eco_1_3.odb``) to keep the layouts. The partition's functional
views came from the release's build, and the rest of the set was written
in 5.5 minutes at four threads. The reference check passed.

At the release commit 213401e, ``make handoff-1.3 handoff-readback-1.3``
ran again from a clean checkout into an empty build folder, after ``make
signoff`` there, in 6 and 2 minutes at four threads: 38 files, the
reference check passed, and all twelve read-backs passed with the same
figures as in the table below (Release 1.3 runs, section 1).

::

    PASS handoff refs: 38 files in 2 folders, none reads another file or names an absolute path

All twelve read-backs passed. The partition's figures are those of
Release 1.2, and the top's views read at most 0.8 ps further below the
netlist than at commit 2225be2 on the 1.2 layouts (37.5 ps at SS). The
table below gives the worst of each level over both modes (ps).

========  =======  ==================  ==================  =================
Level     Corner   View above netlist  View below netlist  Netlist against
                                                           sign-off
========  =======  ==================  ==================  =================
fxr_lane  SS       3.8                 33.8                0.5
fxr_lane  TT       2.3                 23.8                0.6
fxr_lane  FF       1.3                 17.7                0.7
fxr_top   SS       1.7                 38.3                1.0
fxr_top   TT       3.9                 27.5                0.9
fxr_top   FF       2.9                 21.6                0.6
========  =======  ==================  ==================  =================

The top's slow corner in the functional mode is excerpted below.

::

    ports           check   count   netlist      view    view-netlist  |netlist-signoff|
    hrdata          max        32     955.5     935.5  -20.2 to -20.0                0.1
    scan_out        max        20     287.3     249.2   -38.3 to -0.4                0.1
    scan_out        min        20     142.7     123.6    -37.5 to 0.0                1.0
    sliceN_data     max       512     305.6     267.5  -38.2 to -37.7                0.0
    sliceN_data     min       512     120.1      82.8  -37.4 to -37.2                1.0
    PASS handoff readback fxr_top func slow: view at most 1.7 ps above the netlist (limit 5) and 38.3 ps below it (limit 40), netlist within 1.0 ps of sign-off at the output ports (limit 10), 0 ports timed on one side only

Against the 1.2 set the partition keeps its LEF, written constraints,
port budgets and chain list, and its timing views differ only in the last
digit of a few table values. The top keeps its LEF and chain list. Its
written constraints take another ``core_clk`` reference register, and its
port budgets move by at most 0.5 ps at SS and 1.7 ps at FF. The 1.3
targets refuse sign-off runs that are missing or not whole, as seen on a
missing run folder and on a report with checks not run.

::

    handoff-readback-1.3: no whole sign-off run that passed in /var/cache/dombay-fxr/d13/signoff/fxr_lane_1_3
    lane-skew-report-1.3: no whole sign-off run that passed in /var/cache/dombay-fxr/d13/dry/partial

The set was not copied into ``build/release_1_3/handoff``, which ``make
handoff-1.3`` fills from the same inputs. The compare was not run again on
bad inputs for 1.3, since its scripts are those of section 6.
