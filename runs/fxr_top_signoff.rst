=====================================================
Whole sign-off of fxr_top on the new supply grid
=====================================================

1. Run
======

The top was rebuilt with the supply grid's M8 straps at half the M9 pitch
and its M5 to M8 via stacks at an 80 nm cut pitch of at most seven rows,
on the partition's routed views and its passing sign-off run, and judged
whole with ``signoff run signoff/fxr_top.toml --record``. The run took
about 45 minutes on four cores. It read the pending list as it stood
before the rows below were brought up to date, so it ends in FAIL on
rows under which nothing fails any more.

2. Results
==========

The checks that the earlier run left open now pass, as listed below.

==================================  ===================  ===================
Check                               Earlier run          This run
==================================  ===================  ===================
Static IR drop, worst rail          3.34% (open)         1.77% (limit 2.0%)
DRC, M6.W.2 and V6.S.1-2-3          10,655 markers       0
Level check (partition's run)       open                 pass
Gate-level bench, lock run          fail                 pass
Mutants                             error                pass
==================================  ===================  ===================

The report's remaining misses are these::

  fail hold/shift/SS: -0.11082 ns (at least 0), lane2_data[159] to
  u_lane2/lane_data[159]; 644 of 11278 endpoints miss
  fail slew/func/SS: 123 pins over; worst rebuffer2305/A 0.3489 ns (at
  most 0.32), u_reasm2.read_word[125]$_DFF_P_/SE 0.3489 ns

Setup slack is 102.9 ps in every mode and corner, functional hold at FF
10.1 ps, with 24,714 placed cells, 3,428.9 um2 of cell area and 55.8%
utilization with the macros. The router left no marker.

3. Diagnosis and next fix
=========================

The shift-mode hold at the lane inputs comes from their input delay of 0
counted from the pin, since no top register is clocked by ``lclk<i>``,
against about 190 ps of lane tree in the partition. A trial ECO that put
up to three pairs of delay cells (HB2 and HB1) before each partition lane
pin reached 13.1 ps of hold before routing, with 3,864 cells; its new nets
were not routed by the incremental route, so it was taken out again. The
next fix routes those nets and checks the capture spread with the chains
in place.

The scan-enable slew misses come from repair seeing no slew on the
constant ``scan_en`` tree. The global route and ECO stages now repair it
with the scan controls free; that layout has not been judged whole yet.

4. Not checked
==============

The SRAMs have a typical view only, so their timing and power figures are
estimates. The idle-power ratio was not measured on this layout.
