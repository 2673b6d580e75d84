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

4. Not checked
==============

The shift-mode constraints are handed off as written, with no Liberty view
and no read-back. The LEF abstracts and GDS were checked for presence and
form only. The ports without a budget (the clocks, the asynchronous resets
bounded with ``-ignore_clock_latency``, ``scan_en`` and ``scan_mode``) are
not compared.
