=====================================================
Wait states of a core-domain access behind another
=====================================================

1. Run
======

``make wait-states`` at commit 58702fc, in a working build, twelve jobs of
one simulation thread each: 1,400 runs, 2 min 26 s. The bench is
``tb/analysis/fxr_wait_states_tb.sv`` on the register block of Release
1.5 (the 1.3 RTL with the 1.5 mend), and ``scripts/wait_states.py`` runs
it and writes the report quoted in section 3. It is an analysis behind the
figures of section 5.2 of the interface and registers document, not a
test: neither CI nor sign-off runs it.

2. What it models
=================

Each run holds pairs of reads: ``STATUS`` after an idle bus, then
``ACTIVE0`` with its address phase taken in the first read's last
data-phase cycle (gap 0) or one to three idle ``hclk`` cycles after it.
``hclk`` runs at 400 MHz and ``core_clk`` at 1.0 GHz or 1.25 GHz; before
each pair the core clock's phase moves by 1 ps, so each combination below
runs at every phase of a core period.

The two synchronizers of the handshake (the request into ``core_clk`` and
the status word with the acknowledge into ``hclk``) delay each change of
their input before the first stage. The first read's crossings take a base
delay on each path; the second read's take the same base with each rise
and fall moved by -delta, 0 or +delta, in all 81 combinations, for delta
3 ps and 20 ps. A moved edge stands for a rise and a fall of different
delay, for drift between the clocks from one access to the next, and for
a first stage sampled at its sampling point that resolves either way.
Since a phase move of the core clock by u, with the request path u longer
and the status path u shorter, changes no sampling, only the sum of the
two bases matters with every phase swept: sums from 70 ps to two core
periods in 20 ps steps, and one run at zero delay without moved edges. A
delay set counts only where some split of it keeps every crossing within
one core period, the bound of the constraints; 72,000 pairs at 1.25 GHz
and 90,000 at 1.0 GHz of each gap lie beyond it and are left out.

3. Results
==========

Excerpt of ``build/analysis/wait_states/report.txt`` (no failed run, no
ERROR response). Pairs are counted over every phase, delay sum and moved
edge within the bound; the last column is the largest delay sum at which
that count of wait states was seen.

=========  ===  ===========  ==========  ====================
Core clk   Gap  Wait states  Pairs       Largest delay sum ps
=========  ===  ===========  ==========  ====================
1.0 GHz    0    6            54,439      530
1.0 GHz    0    7            15,570,561  1,990
1.0 GHz    1    5 / 6        as gap 0    as gap 0
1.0 GHz    2    4 / 5        as gap 0    as gap 0
1.0 GHz    3    3 / 4        as gap 0    as gap 0
1.25 GHz   0    5            2,068,398   590
1.25 GHz   0    6            1,845,269   930
1.25 GHz   0    7            5,994,333   1,590
1.25 GHz   1    4 / 5 / 6    as gap 0    as gap 0
1.25 GHz   2    3 / 4 / 5    as gap 0    as gap 0
1.25 GHz   3    3            2,752,255   930
1.25 GHz   3    4            7,155,745   1,590
=========  ===  ===========  ==========  ====================

At zero delay without moved edges every pair of gap 0 took 7 at 1.0 GHz
and 5 at 1.25 GHz. The first read, after an idle bus, took 3 or 4 wait
states at both periods.

At 1.0 GHz a pair took 6 only where the second read's rise crossed
earlier than the first read's, on the request path or on the status path
(each of the ten pairs of rise moves that gave 6 moves at least one of the
two rises earlier), so that the two accesses' crossings fell on different
sides of a sampling point; with the same delay on every edge no pair took
6. At 1.25 GHz moved edges gave no figure outside 5 to 7. There, with
the same delay on every edge, the largest delay sum at which a pair took
fewer than 7 was 890 ps, and with moved edges 930 ps; from 950 ps
(about 1.2 core periods) every pair took 7.

4. What it changed
==================

Section 5.2 of the interface document gives 6 or 7 wait states at
1.0 GHz for an access whose address phase is taken in the last data-phase
cycle of another core-domain access, 6 only where the phase between the
clocks lies at the sampling point of the request's or the acknowledge's
synchronizer; 5 to 7 at 1.25 GHz, unchanged; and 7 at 1.25 GHz once the
two crossing paths together take about 1.2 core periods or more, where it
said one core period. The sentence on idle cycles stands: each idle cycle
takes one wait state off both ends of the range, down to three or four.

5. Limits
=========

- RTL simulation with transport delays: a first stage takes the value
  present at its edge, with no setup or hold window and no settling time.
  A flop at its sampling point is represented only by the moved edges of
  3 and 20 ps, not by every value between.
- Delay sums on a 20 ps grid, phases on a 1 ps grid; ``hclk`` exactly at
  400 MHz, its drift against ``core_clk`` represented by the moved edges.
- Reads only (``STATUS`` then ``ACTIVE0``); writes, timed-out requests,
  ``CORE_READY`` low and core resets were not run.
