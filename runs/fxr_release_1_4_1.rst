=====================================================
Release 1.4.1 runs: the top's timing views corrected
=====================================================

Release 1.4.1 hands over the Release 1.4 layouts (1.25 GHz grade)
unchanged, with timing views whose arcs read back within their limits.
Release 1.4's hand-off set failed its read-back on all six timing views
of ``fxr_top``: they read the 20 used ``hwdata`` inputs up to 12.3 ps (SS),
9.4 ps (TT) and 7.7 ps (FF) above the hand-off netlist, against 5 ps
allowed. This record gives the cause, the fix, the read-back of each set
before and after, and the release runs.

1. Cause
========

1.1 One arc set beside the netlist
----------------------------------

The worst case is ``hwdata[2]`` falling at SS in the functional mode. The
hand-off netlist (its parasitics and written constraints, the read-back's
own session) times it to ``u_regs.response_data[13]``, behind the response
clock gate, with 257.5 ps of slack (excerpt, ps)::

       5.91   32.12   13.38   13.38 ^ hclk (in)
                   1250.00 1354.72 v input external delay
       1.17   16.19    2.52 1357.24 v hwdata[2] (in)
       0.73   57.02   42.02 1444.60 ^ _17877_/CON (FAx1_ASAP7_75t_R)
       0.57   37.56   27.22 1471.82 v _17877_/SN (FAx1_ASAP7_75t_R)
       1.71   66.14   37.33 1552.76 ^ _17880_/CON (FAx1_ASAP7_75t_L)
       0.54   29.13   19.41 1572.18 v _17880_/SN (FAx1_ASAP7_75t_L)
       1.09   62.46   39.82 1983.09 ^ _18019_/CON (FAx1_ASAP7_75t_R)
       0.61   36.62   28.71 2011.80 v _18019_/SN (FAx1_ASAP7_75t_R)
             19.37    0.03 2199.49 ^ u_regs.response_data[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
             32.77    2.69 2586.91 ^ u_regs.response_data[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                   -100.00 2486.91   clock uncertainty
                    -29.88 2457.02   library setup time
                            257.54   slack (MET)

The view's read-back times the same input against the view's setup arc
alone (excerpt, ps)::

                   1354.72 1354.72 ^ input external delay
       1.17   15.24    2.52 1357.24 ^ hwdata[2] (in)
       5.13   28.73   10.03 2510.03 ^ hclk (in)
                   -100.00 2410.03   clock uncertainty
                   -782.96 1627.07   library setup time
                            269.83   slack (MET)

So the view's arc stands for data delay from the port, less the capture
clock's insertion, plus the register's setup time. In the session that
wrote the view (the layout tool's timer on the same layout and sign-off
parasitics, ports at zero transition, the clock uncertainty left out,
input delay zero) the terms are, in ps:

===================================================  ==========  ==========
Term                                                 Timer       Timer, the
                                                     (all arcs)  adders'
                                                                 carry-to-sum
                                                                 arcs off
===================================================  ==========  ==========
data delay, port to ``response_data[13]/D`` (late)   837.07      822.19
capture clock to the register, through the gate      71.00       71.00
(early, ``clkbuf_leaf_1_hclk``, ``u_response_gate``,
``clkbuf_0__06211_``)
setup time of the register                           29.90       29.90
arc: data - clock + setup                            795.97      781.09
the view's arc at its first entry (written)          781.67      781.67
===================================================  ==========  ==========

The term that the view counts differently is the data delay, not the
capture clock: the clock's path through the gate, its derate and the
setup time are the same in the view as in the netlist. With every arc,
the worst path reaches the sum outputs of three full adders through their
carry outputs (``_17877_``, ``_17880_`` and ``_18019_``: B or A to CON,
then CON to SN, 27.2, 19.4 and 28.7 ps). With the carry-to-sum arcs turned
off, the timer's worst path takes the direct arcs to SN instead
(``_17877_/SN`` 64.4 ps from B, and ``_17913_`` and ``_18019_`` by their
direct arcs), 14.9 ps shorter, and its arc, 781.09 ps, is the view's
781.67 ps within 0.6 ps. The timing-model writer does not follow arcs
that run from one output of a cell to another output of the same cell,
and the full adder's CON to SN arc is one. Over the twenty ``hwdata``
inputs at SS, the timer's margins with the carry-to-sum arcs off equal
the view's arcs within 0.8 ps, where with them the view read up to 14.3 ps
below. The input's slew, the port-budget step's moves and the bounds
play no part: the same arc, taken at zero transition in the writer's own
session, shows the whole difference.

The lead that the error scales with the corner like a derate of the clock
arrival was followed first: the capture clock's 71.0 ps at SS is the same
with and without the arcs, and the error scales with the corner because
the adders' delays do.

1.2 The smallest case
---------------------

``flow/handoff/view_case/view_case.v`` is one full adder whose carry net
carries 4 fF and whose sum feeds a register (``make view-case``). The
writer's setup arc for input ``b`` falling is 59.83 ps; the timer's
figure in the same session is 103.44 ps (B to CON 72.4 ps, CON to SN
37.0 ps), and 50.84 ps with the CON to SN arc off. The writer left out
52.6 ps of that arc, and the arc reads 43.6 ps below the timer. OpenSTA's
writer, on the same case, gives 103.44 ps. The layout tool's writer also
adds about 9 ps to the arcs of so small a case against the timer; on the
top its arcs read at most 0.8 ps above the timer's once the left-out arcs
are counted.

1.3 Why Release 1.3 passed
--------------------------

The 1.3 top views have the same fault; it was smaller. At SS the worst
``hwdata[2]`` path of the 1.3 layout reaches its sum through one carry
output (``_17582_``: CON 38.7 ps, then SN 26.6 ps) and enters the other
adders by their direct arcs to SN (``_17585_``, 71.8 ps, and
``_17691_``), so the writer left out at most 3.6 ps at SS, 4.4 ps at TT
and 3.8 ps at FF (view correction reports of the 1.3 views). The 1.3
views read ``hwdata`` at most 0.9 ps (SS), 3.9 ps (TT) and 2.9 ps (FF)
above the netlist, within the 5 ps allowed. The 1.4 layout comes from its
own synthesis and repair at 0.8 ns, with other adder cells and buffers in
the in-use count (``_17877_`` where 1.3 has ``_17582_``), and its worst
``hwdata`` paths at SS take three carry-to-sum steps, which brings the
term out to 14.9 ps.

1.4 The same kind of arc elsewhere
----------------------------------

Every input whose worst setup path ends on a register behind a clock gate
was listed from the hand-off netlists (``scripts/checks/gated_inputs.tcl``)
and its read-back figure taken with the views as the writer wrote them
(before) and as corrected (after) (``scripts/gated_table.py``): 43 inputs
of the top (``hwdata``, ``haddr``, ``hready``, ``hsel``, ``hsize``,
``htrans``, ``hwrite`` behind ``u_regs.u_response_gate``, and four scan
inputs) and 163 of the partition (``lane_data`` behind
``u_capture.u_data_gate``, three scan inputs), the same in both grades.
Only ``hwdata`` reads above the limit, in the 1.25 GHz grade only; every
other gated input reads at most 0.4 ps above the netlist before the fix.
The clock gate is not the cause. The tables are in section 3.4.

The real class is every arc whose path meets a cell with an
output-to-output arc. The view step now finds those cells in each
session (the full adders; 48 instances at the top, 4 in the partition)
and figures every arc of every view with and without them. At both
levels, in both modes and at all three corners of both grades:

==========  ========  ======  ==================  ==================
Grade       Level     Mode    Arcs moved          Largest move, ps
                              (SS / TT / FF)      (SS / TT / FF)
==========  ========  ======  ==================  ==================
1.25 GHz    fxr_lane  both    0 / 0 / 0           -
1.25 GHz    fxr_top   func    35 / 34 / 33        14.9 / 11.5 / 8.6
1.25 GHz    fxr_top   shift   35 / 34 / 33        14.9 / 11.5 / 8.6
1.0 GHz     fxr_lane  both    0 / 0 / 0           -
(1.3)
1.0 GHz     fxr_top   func    11 / 27 / 27        3.6 / 4.4 / 3.8
(1.3)
1.0 GHz     fxr_top   shift   11 / 27 / 27        3.6 / 4.4 / 3.8
(1.3)
1.0 GHz     fxr_top   both    11 / 27 / 27        3.7 / 4.3 / 3.8
(1.2)
==========  ========  ======  ==================  ==================

Every arc moved is a setup arc of an ``hwdata`` input; no hold or
clock-to-output arc moved. The partition's four adders meet no port's
path, so its views are unchanged byte for byte.

2. Fix
======

The cause lies in the timing-model writer. It stays listed in
``signoff/pending`` (row ``timing_view_writer``, reason starting
'tool:'), and the view step carries a correction derived from the case
(``flow/common/views.tcl``, ``flow/common/view_figures.tcl``,
``scripts/view_correct.py``), for every port, mode and corner of both
levels, with no copy of the view flow for a grade:

* the writer writes the view into ``view_work/``;
* the same session lists the view's setup, hold and clock-to-output arcs,
  takes the constraints as the writer does (exceptions with ``-to`` or
  ``-through`` and bounds off, clock uncertainty zero), finds the library
  arcs that run from an output pin to another output pin of a cell and
  their instances, and figures each arc with the timer twice: with every
  arc (A) and with those arcs turned off (B), launching each input by the
  arc's clock alone at zero transition;
* ``view_correct.py`` adds A - B to the arc's whole table where it exceeds
  0.1 ps (a setup or hold margin and a late arrival only rise, an early
  arrival only falls), writes the view under its usual name, and writes a
  report of every arc compared and moved
  (``build/.../<view>_correction.txt``). It fails on a figure without an
  arc, an arc without a figure, a pass that reads worse without the arcs
  than with them, and a table it can't read.

``make view-case`` runs the step on the smallest case and holds that the
view as written is more than 40 ps short and the corrected one is not;
``make view-correct-open`` shows the correction refusing three bad inputs
(a missing figure, figures that read worse without the arcs, a report
short of what is expected). CI runs both.

The correction's reports also set each view against the timer's figure
A. For setup and hold arcs the corrected views read 0.0 to 0.8 ps above
A (pessimistic) at the top of both grades. The clock-to-output arcs are
compared but not moved: the view carries them without derates and takes
its load axis as the whole load of the output net, so against A (taken
without derates, at the external 5 fF) they read up to 9.5 ps low (late
arrival) and high (early arrival) in both grades. The read-back, with the
derates and loads that a user applies, reads every output port of every
view below the netlist (pessimistic), as before.

The layouts did not change. The partition's views, which the top's tree
stage, the top's sign-off and the flat check read, are byte for byte
those of Release 1.4, and the top's views are read by the hand-off alone.
``eco/release_1_4.sha1`` holds the final DEFs of both 1.4 levels from
Release 1.4's clean build; ``make signoff`` now checks them
(``make layouts-check-1.4``) before it signs off, and
``make layouts-check-1.4-open`` shows the check refusing a top DEF with
one placed item moved by one database unit. The working build's top was
laid out again after the change (its stages' inputs changed date, not
content) and its DEFs matched; the rebuilt 1.2 DEFs match
``eco/release_1_2.sha1`` and the 1.3 metal change gives its DEFs of
Release 1.3 again (SHA-1 cec24fa0347e and 20b02f06fd64).

3. Read-back
============

Each set was read back twice with the limits of the read-back (at most
5 ps above the netlist, 40 ps below it, the netlist within 10 ps of
sign-off): with the timing views as the writer wrote them and as
corrected, under the same port budgets and against the same netlist
(``make handoff-readback-raw``, ``-1.3``, ``-1.4``, after the set and its
read-back). The views as written give back the figures of each release's
own read-back: Release 1.4's six top views failing at 12.3, 9.4 and 7.7 ps,
Release 1.3's and 1.2's passing.

3.1 Release 1.4 set (1.25 GHz)
------------------------------

Generated by scripts/handoff_table.py from the read-back reports of each set. View minus netlist in ps (above zero the view is optimistic; limits +5 and -40); netlist against sign-off in ps (limit 10); hwdata: the 20 used inputs' setup (max) and hold (min) rows.

========  =====  =======  ==========  =====  =====  ===============  =============  ============  =========
level     mode   corner   set         above  below  netlist-signoff  hwdata max     hwdata min    read-back
========  =====  =======  ==========  =====  =====  ===============  =============  ============  =========
fxr_lane  func   slow     as written  +3.0   -29.9  0.5              -              -             pass
fxr_lane  func   slow     corrected   +3.0   -29.9  0.5              -              -             pass
fxr_lane  func   typical  as written  +2.1   -21.4  1.0              -              -             pass
fxr_lane  func   typical  corrected   +2.1   -21.4  1.0              -              -             pass
fxr_lane  func   fast     as written  +1.4   -16.6  1.5              -              -             pass
fxr_lane  func   fast     corrected   +1.4   -16.6  1.5              -              -             pass
fxr_lane  shift  slow     as written  +3.0   -30.5  0.5              -              -             pass
fxr_lane  shift  slow     corrected   +3.0   -30.5  0.5              -              -             pass
fxr_lane  shift  typical  as written  +2.1   -21.4  1.0              -              -             pass
fxr_lane  shift  typical  corrected   +2.1   -21.4  1.0              -              -             pass
fxr_lane  shift  fast     as written  +1.4   -16.6  1.5              -              -             pass
fxr_lane  shift  fast     corrected   +1.4   -16.6  1.5              -              -             pass
fxr_top   func   slow     as written  +12.3  -39.3  1.0              -0.5 to +12.3  -1.5 to -0.8  **fail**
fxr_top   func   slow     corrected   +1.5   -39.3  1.0              -0.9 to -0.1   -1.5 to -0.8  pass
fxr_top   func   typical  as written  +9.4   -28.6  2.6              -0.4 to +9.4   -1.3 to -0.6  **fail**
fxr_top   func   typical  corrected   +1.5   -28.6  2.6              -0.8 to -0.0   -1.3 to -0.6  pass
fxr_top   func   fast     as written  +7.7   -22.9  3.7              -0.2 to +7.7   -0.8 to -0.5  **fail**
fxr_top   func   fast     corrected   +1.4   -22.9  3.7              -0.3 to +0.2   -0.8 to -0.5  pass
fxr_top   shift  slow     as written  +12.3  -39.3  1.0              -0.5 to +12.3  -1.5 to -0.8  **fail**
fxr_top   shift  slow     corrected   +1.5   -39.3  1.0              -0.9 to -0.1   -1.5 to -0.8  pass
fxr_top   shift  typical  as written  +9.4   -28.6  2.6              -0.4 to +9.4   -1.3 to -0.6  **fail**
fxr_top   shift  typical  corrected   +1.5   -28.6  2.6              -0.8 to -0.0   -1.3 to -0.6  pass
fxr_top   shift  fast     as written  +7.7   -22.9  3.7              -0.2 to +7.7   -0.8 to -0.5  **fail**
fxr_top   shift  fast     corrected   +1.4   -22.9  3.7              -0.3 to +0.2   -0.8 to -0.5  pass
========  =====  =======  ==========  =====  =====  ===============  =============  ============  =========

The 1.4 set comes from Release 1.4.1's release runs (section 4). The
``hwdata`` setup rows read 0.9 ps below to 0.2 ps above the netlist after
the correction; nothing else moved.

3.2 Release 1.3 set (1.0 GHz)
-----------------------------

Generated by scripts/handoff_table.py from the read-back reports of each set. View minus netlist in ps (above zero the view is optimistic; limits +5 and -40); netlist against sign-off in ps (limit 10); hwdata: the 20 used inputs' setup (max) and hold (min) rows.

========  =====  =======  ==========  =====  =====  ===============  ============  ============  =========
level     mode   corner   set         above  below  netlist-signoff  hwdata max    hwdata min    read-back
========  =====  =======  ==========  =====  =====  ===============  ============  ============  =========
fxr_lane  func   slow     as written  +3.8   -33.5  0.5              -             -             pass
fxr_lane  func   slow     corrected   +3.8   -33.5  0.5              -             -             pass
fxr_lane  func   typical  as written  +2.3   -23.3  0.6              -             -             pass
fxr_lane  func   typical  corrected   +2.3   -23.3  0.6              -             -             pass
fxr_lane  func   fast     as written  +1.3   -17.7  0.7              -             -             pass
fxr_lane  func   fast     corrected   +1.3   -17.7  0.7              -             -             pass
fxr_lane  shift  slow     as written  +3.8   -33.8  0.5              -             -             pass
fxr_lane  shift  slow     corrected   +3.8   -33.8  0.5              -             -             pass
fxr_lane  shift  typical  as written  +2.3   -23.8  0.6              -             -             pass
fxr_lane  shift  typical  corrected   +2.3   -23.8  0.6              -             -             pass
fxr_lane  shift  fast     as written  +1.3   -17.7  0.7              -             -             pass
fxr_lane  shift  fast     corrected   +1.3   -17.7  0.7              -             -             pass
fxr_top   func   slow     as written  +1.7   -38.3  1.0              -1.6 to +0.9  -1.5 to -0.4  pass
fxr_top   func   slow     corrected   +1.7   -38.3  1.0              -1.6 to -0.6  -1.5 to -0.4  pass
fxr_top   func   typical  as written  +3.9   -27.5  0.9              -0.6 to +3.9  -1.1 to -0.3  pass
fxr_top   func   typical  corrected   +1.7   -27.5  0.9              -0.8 to -0.0  -1.1 to -0.3  pass
fxr_top   func   fast     as written  +2.9   -21.6  0.6              -0.2 to +2.9  -0.7 to -0.2  pass
fxr_top   func   fast     corrected   +1.4   -21.6  0.6              -0.7 to +0.1  -0.7 to -0.2  pass
fxr_top   shift  slow     as written  +1.7   -38.3  1.0              -1.6 to +0.9  -1.5 to -0.4  pass
fxr_top   shift  slow     corrected   +1.7   -38.3  1.0              -1.6 to -0.6  -1.5 to -0.4  pass
fxr_top   shift  typical  as written  +3.9   -27.5  0.9              -0.6 to +3.9  -1.1 to -0.3  pass
fxr_top   shift  typical  corrected   +1.7   -27.5  0.9              -0.8 to -0.0  -1.1 to -0.3  pass
fxr_top   shift  fast     as written  +2.9   -21.6  0.6              -0.2 to +2.9  -0.7 to -0.2  pass
fxr_top   shift  fast     corrected   +1.4   -21.6  0.6              -0.7 to +0.1  -0.7 to -0.2  pass
========  =====  =======  ==========  =====  =====  ===============  ============  ============  =========

The 1.3 set comes from the same release runs (``make signoff-1.3``, then
``make handoff-1.3 handoff-readback-1.3``).

3.3 Release 1.2 set (1.0 GHz)
-----------------------------

Generated by scripts/handoff_table.py from the read-back reports of each set. View minus netlist in ps (above zero the view is optimistic; limits +5 and -40); netlist against sign-off in ps (limit 10); hwdata: the 20 used inputs' setup (max) and hold (min) rows.

========  =====  =======  ==========  =====  =====  ===============  ============  ============  =========
level     mode   corner   set         above  below  netlist-signoff  hwdata max    hwdata min    read-back
========  =====  =======  ==========  =====  =====  ===============  ============  ============  =========
fxr_lane  func   slow     as written  +3.8   -33.5  0.5              -             -             pass
fxr_lane  func   slow     corrected   +3.8   -33.5  0.5              -             -             pass
fxr_lane  func   typical  as written  +2.3   -23.3  0.6              -             -             pass
fxr_lane  func   typical  corrected   +2.3   -23.3  0.6              -             -             pass
fxr_lane  func   fast     as written  +1.3   -17.7  0.7              -             -             pass
fxr_lane  func   fast     corrected   +1.3   -17.7  0.7              -             -             pass
fxr_lane  shift  slow     as written  +3.8   -33.8  0.5              -             -             pass
fxr_lane  shift  slow     corrected   +3.8   -33.8  0.5              -             -             pass
fxr_lane  shift  typical  as written  +2.3   -23.8  0.6              -             -             pass
fxr_lane  shift  typical  corrected   +2.3   -23.8  0.6              -             -             pass
fxr_lane  shift  fast     as written  +1.3   -17.7  0.7              -             -             pass
fxr_lane  shift  fast     corrected   +1.3   -17.7  0.7              -             -             pass
fxr_top   func   slow     as written  +1.7   -37.5  1.1              -1.6 to +0.9  -1.5 to -0.4  pass
fxr_top   func   slow     corrected   +1.7   -37.5  1.1              -1.6 to -0.6  -1.5 to -0.4  pass
fxr_top   func   typical  as written  +3.9   -26.8  1.8              -0.6 to +3.9  -1.1 to -0.3  pass
fxr_top   func   typical  corrected   +1.7   -26.8  1.8              -0.8 to -0.0  -1.1 to -0.3  pass
fxr_top   func   fast     as written  +2.9   -21.1  2.4              -0.2 to +2.9  -0.7 to -0.2  pass
fxr_top   func   fast     corrected   +1.4   -21.1  2.4              -0.7 to +0.1  -0.7 to -0.2  pass
fxr_top   shift  slow     as written  +1.7   -37.5  1.1              -1.6 to +0.9  -1.5 to -0.4  pass
fxr_top   shift  slow     corrected   +1.7   -37.5  1.1              -1.6 to -0.6  -1.5 to -0.4  pass
fxr_top   shift  typical  as written  +3.9   -26.8  1.8              -0.6 to +3.9  -1.1 to -0.3  pass
fxr_top   shift  typical  corrected   +1.7   -26.8  1.8              -0.8 to -0.0  -1.1 to -0.3  pass
fxr_top   shift  fast     as written  +2.8   -21.1  2.4              -0.2 to +2.8  -0.7 to -0.2  pass
fxr_top   shift  fast     corrected   +1.4   -21.1  2.4              -0.7 to +0.1  -0.7 to -0.2  pass
========  =====  =======  ==========  =====  =====  ===============  ============  ============  =========

The 1.2 set was built in a working build from the 1.2 layouts, which the
flow rebuilt to match ``eco/release_1_2.sha1``, with parasitics and
timing from sign-off runs of those layouts restricted to the ``slack``
check (``signoff run signoff/fxr_lane.toml --only slack`` and the same for
``fxr_top``; SIGNOFF PARTIAL, setup +84.4 ps and +107.0 ps as in Release
1.2), since no whole 1.2 sign-off run was at hand. Its views as written
read back as Release 1.2's own read-back did (at most 3.9 ps above,
37.5 ps below, netlist within 2.4 ps of sign-off). ``make signoff-1.2``
was not run.

3.4 Inputs captured behind a clock gate
---------------------------------------

Top, 1.25 GHz
~~~~~~~~~~~~~

Generated by scripts/gated_table.py from gated_inputs.tcl's list and the read-back slacks: per group, the largest setup slack of the view above the netlist's (ps, functional mode; above zero the view is optimistic), with the views as the writer wrote them (before) and as corrected (after).

=======  =====  ============================  ===========  ==============  ===========  ==========  =============  ==========
ports    count  gate                          before slow  before typical  before fast  after slow  after typical  after fast
=======  =====  ============================  ===========  ==============  ===========  ==========  =============  ==========
haddr    12     u_regs.u_response_gate.u_icg  -0.6         -0.3            +0.0         -0.6        -0.3           +0.0
hready   1      u_regs.u_response_gate.u_icg  -11.5        -7.3            -5.1         -11.5       -7.3           -5.1
hsel     1      u_regs.u_response_gate.u_icg  -11.5        -7.3            -5.1         -11.5       -7.3           -5.1
hsize    3      u_regs.u_response_gate.u_icg  -0.6         -0.3            +0.0         -0.6        -0.3           +0.0
htrans   1      u_regs.u_response_gate.u_icg  -11.5        -7.3            -5.1         -11.5       -7.3           -5.1
hwdata   20     u_regs.u_response_gate.u_icg  +12.3        +9.4            +7.7         -0.1        -0.0           +0.2
hwrite   1      u_regs.u_response_gate.u_icg  -0.7         -0.4            -0.0         -0.7        -0.4           -0.0
scan_in  1      u_reasm0.u_output_gate.u_icg  +0.0         +0.1            +0.0         +0.0        +0.1           +0.0
scan_in  1      u_reasm1.u_output_gate.u_icg  +0.0         +0.1            +0.1         +0.0        +0.1           +0.1
scan_in  1      u_reasm2.u_output_gate.u_icg  -0.7         -0.5            -0.4         -0.7        -0.5           -0.4
scan_in  1      u_regs.u_response_gate.u_icg  +0.3         +0.3            +0.4         +0.3        +0.3           +0.4
=======  =====  ============================  ===========  ==============  ===========  ==========  =============  ==========

Partition, 1.25 GHz
~~~~~~~~~~~~~~~~~~~

Generated by scripts/gated_table.py from gated_inputs.tcl's list and the read-back slacks: per group, the largest setup slack of the view above the netlist's (ps, functional mode; above zero the view is optimistic), with the views as the writer wrote them (before) and as corrected (after).

=========  =====  ===============================  ===========  ==============  ===========  ==========  =============  ==========
ports      count  gate                             before slow  before typical  before fast  after slow  after typical  after fast
=========  =====  ===============================  ===========  ==============  ===========  ==========  =============  ==========
lane_data  160    u_capture.u_data_gate.u_icg      -0.5         -0.3            -0.1         -0.5        -0.3           -0.1
scan_in    1      u_fifo.g_entry[11].u_gate.u_icg  -3.1         -1.7            -1.1         -3.1        -1.7           -1.1
scan_in    2      u_pack.u_out_gate.u_icg          +0.1         -0.1            -0.2         +0.1        -0.1           -0.2
=========  =====  ===============================  ===========  ==============  ===========  ==========  =============  ==========

Top, 1.0 GHz (Release 1.3 layouts)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Generated by scripts/gated_table.py from gated_inputs.tcl's list and the read-back slacks: per group, the largest setup slack of the view above the netlist's (ps, functional mode; above zero the view is optimistic), with the views as the writer wrote them (before) and as corrected (after).

=======  =====  ============================  ===========  ==============  ===========  ==========  =============  ==========
ports    count  gate                          before slow  before typical  before fast  after slow  after typical  after fast
=======  =====  ============================  ===========  ==============  ===========  ==========  =============  ==========
haddr    12     u_regs.u_response_gate.u_icg  -0.6         -0.4            -0.1         -0.6        -0.4           -0.1
hready   1      u_regs.u_response_gate.u_icg  -0.2         +0.0            +0.1         -0.2        +0.0           +0.1
hsel     1      u_regs.u_response_gate.u_icg  -0.1         +0.0            +0.1         -0.1        +0.0           +0.1
hsize    3      u_regs.u_response_gate.u_icg  -0.6         -0.4            -0.1         -0.6        -0.4           -0.1
htrans   1      u_regs.u_response_gate.u_icg  -0.1         +0.1            +0.1         -0.1        +0.1           +0.1
hwdata   20     u_regs.u_response_gate.u_icg  +0.9         +3.9            +2.9         -0.6        -0.0           +0.1
hwrite   1      u_regs.u_response_gate.u_icg  -0.5         -0.3            -0.0         -0.5        -0.3           -0.0
scan_in  1      u_reasm0.u_output_gate.u_icg  -0.6         -0.5            -0.5         -0.6        -0.5           -0.5
scan_in  1      u_reasm1.u_output_gate.u_icg  -0.6         -0.5            -0.5         -0.6        -0.5           -0.5
scan_in  1      u_reasm2.u_output_gate.u_icg  -0.4         -0.4            -0.3         -0.4        -0.4           -0.3
scan_in  1      u_regs.u_response_gate.u_icg  +0.2         +0.2            +0.2         +0.2        +0.2           +0.2
=======  =====  ============================  ===========  ==============  ===========  ==========  =============  ==========

Partition, 1.0 GHz (Release 1.3 layouts)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Generated by scripts/gated_table.py from gated_inputs.tcl's list and the read-back slacks: per group, the largest setup slack of the view above the netlist's (ps, functional mode; above zero the view is optimistic), with the views as the writer wrote them (before) and as corrected (after).

=========  =====  ===============================  ===========  ==============  ===========  ==========  =============  ==========
ports      count  gate                             before slow  before typical  before fast  after slow  after typical  after fast
=========  =====  ===============================  ===========  ==============  ===========  ==========  =============  ==========
lane_data  160    u_capture.u_data_gate.u_icg      -0.8         -0.3            +0.2         -0.8        -0.3           +0.2
scan_in    1      u_fifo.g_entry[11].u_gate.u_icg  -5.2         -2.9            -1.8         -5.2        -2.9           -1.8
scan_in    2      u_pack.u_out_gate.u_icg          -0.0         -0.2            -0.4         -0.0        -0.2           -0.4
=========  =====  ===============================  ===========  ==============  ===========  ==========  =============  ==========

The 1.25 GHz tables come from Release 1.4.1's release runs, the 1.0 GHz
ones from the same runs' Release 1.3 set; the lists of gated inputs come
from the hand-off netlists of Releases 1.4 and 1.3 at SS
(``scripts/checks/gated_inputs.tcl``).

3.5 Files of the set
--------------------

Against Release 1.4's hand-off set (its release build, commit ac2bf02),
the 38 files of Release 1.4.1's set compare as follows: the six timing
views of the top (``fxr_top_slow.lib``, ``fxr_top_typical.lib``,
``fxr_top_fast.lib``, ``fxr_top_shift_slow.lib``,
``fxr_top_shift_typical.lib``, ``fxr_top_shift_fast.lib``) changed. The
two parasitics files differ only in their ``*DATE`` line and the top's
GDS only in the date records of its library and structures (every other
record equal). The other 29 files, the partition's six views among them,
are equal byte for byte.

4. Release 1.4.1
================

Release 1.4.1 is commit 9443da2. The layouts are Release 1.4's. The
commit was checked out cleanly beside the project's lock into an empty
build folder and run at eight threads, in the order below (the hand-off
steps at three threads beside the sign-off steps, which ran one at a
time). The checkout stayed clean throughout.

============================================================  ==================================================  ==========  ========
Step                                                          Result                                              Start       Time
============================================================  ==================================================  ==========  ========
``make layouts-1.4``                                          exit 0; both DEFs match ``eco/release_1_4.sha1``    21:11       4 min
``make layouts-check-1.4``                                    exit 0 (``10_eco.def: OK``, ``10_final.def: OK``)   21:15       0 min
``make signoff-1.3``                                          exit 0; ``fxr_lane_1_3`` SIGNOFF PASS (29 passed),  21:15       62 min
                                                              ``fxr_top_1_3`` SIGNOFF PASS (31 passed); own and
                                                              spare checks pass but ``core_clock`` (open)
``make handoff-1.3``                                          exit 0; 38 files; references pass                   22:18       10 min
``make handoff-readback-1.3``                                 exit 0; twelve of twelve pass                       22:29       1 min
``make signoff``                                              exit 0; the DEFs checked again; ``fxr_lane_1_4``    22:18       51 min
                                                              SIGNOFF PASS (28 passed), ``fxr_top_1_4`` SIGNOFF
                                                              PASS (30 passed); own checks pass but
                                                              ``core_clock`` (open); floorplan and spare checks
                                                              pass
``make handoff-1.4``                                          exit 0; 38 files; references pass                   23:10       9 min
``make handoff-readback-1.4``                                 exit 0; twelve of twelve pass                       23:19       1 min
``signoff run signoff/fxr_lane_1_4.toml --release``           SIGNOFF PASS (28 passed, 6 not applicable)          23:10       7 min
``signoff run signoff/fxr_top_1_4.toml --release``            SIGNOFF PASS (30 passed, 4 not applicable)          23:17       27 min
(``-D lane_run=`` the partition's release run)
============================================================  ==================================================  ==========  ========

After the runs, ``make handoff-readback-raw-1.3`` and
``make handoff-readback-raw-1.4`` (commit 8c134b1, which adds only these
targets) read the release build's sets back with the views as written,
for the tables of section 3.

Excerpts of the release runs (the last two lines prefixed with their run)::

    SIGNOFF PASS fxr_lane_1_3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top_1_3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fxr_lane_1_4: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxr_top_1_4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK core_clock FAIL insertion_ps=280.1 skew_ps=43.0 top_to_partition_ps=111.8 top_skew_ps=34.7 partition_insertion_ps=163.7 partition_skew_ps=23.4
    PASS handoff readback fxr_top func slow: view at most 1.5 ps above the netlist (limit 5) and 39.3 ps below it (limit 40), netlist within 1.0 ps of sign-off at the output ports (limit 10), 0 ports timed on one side only
    PASS handoff readback fxr_top shift fast: view at most 1.4 ps above the netlist (limit 5) and 22.9 ps below it (limit 40), netlist within 3.7 ps of sign-off at the output ports (limit 10), 0 ports timed on one side only
    --release fxr_lane_1_4: PASS  record       16 of 16 items passed
    --release fxr_top_1_4:  PASS  record       19 of 19 items passed

Every figure of both grades' sign-off and own checks equals Release 1.4's
and Release 1.3's: setup +85.7 ps and +79.3 ps, hold +17.7 ps and +6.7 ps
at 1.25 GHz; +84.4 ps and +107.0 ps, +18.9 ps and +7.7 ps at 1.0 GHz;
flat timing +47.2 ps (shift, 1.25 GHz) and +111.4 ps; top sink skew
34.7 ps and 38.1 ps; idle to full load 12.1% and 10.7% at SS;
``runs/signoff.csv`` is unchanged and the ``record`` checks pass.

5. Not run and open
===================

* ``make signoff-1.2`` was not run. The 1.2 layouts rebuilt in this
  session's working build match ``eco/release_1_2.sha1``; the 1.2 set was
  built and read back there on sign-off runs restricted to ``slack``
  (section 3.3), not from a clean checkout.
* The writer's fault is not fixed in the writer: the view step corrects
  the views, and ``signoff/pending`` keeps the 'tool:' row
  ``timing_view_writer``. The correction rests on the timer finding the
  left-out arcs' cells by their library arcs (an output pin's arc to
  another output pin); a fault of the writer of another kind would not be
  seen by it, only by the read-back.
* The correction moves no clock-to-output arc. Against the timer's figure
  without derates at the external load those arcs read up to 9.5 ps low
  (late arrival) and high (early arrival) in both grades, from the
  writer's underated arcs and its load axis; the read-back, with a
  user's derates and loads, reads every output port below the netlist.
  The correction's own figures are taken at zero input transition, the
  table's first entry, and move the whole table by that one difference.
* The hand-off sets released with Releases 1.3 and 1.2 at their commits
  carry the views as written; they read back within the limits, but their
  ``hwdata`` setup arcs read up to 3.9 ps (TT) above the netlist. Sets
  built from main now carry the corrected views.
* Items of Release 1.4 that this release does not touch stay as listed
  there: the top's own core sink skew (34.7 ps against 20 ps, open), the
  top bench's ``lost`` run at a core period near 0.833 ns, the grade's
  mutants run only in the whole sign-off, the core reset's wire aimed by a
  flow setting.
* The view step now takes about two minutes more for each top view at
  four threads (the timer's two passes over 1,997 port and clock pairs).
