# Dombay-FXR

Dombay-FXR is the 400G FlexO-x-DSH receive frame parser of a coherent DSP,
in ASAP7 at a 1.0 GHz core clock. It takes the four decoded lanes of the
oFEC decoder (160 bits plus valid each, with its own 664 MHz forwarded
clock), finds and locks each FlexO instance's alignment markers, deskews
the instances in SRAM buffers, re-expands the compacted tributary slots
with an 80-entry slot map and delivers four OTUC slices of 128-bit words
to the OTN framer. An AHB-Lite slave holds the map, lock status and error
counters. Sub-rates of 200G and 300G follow from the map alone.

The lane partition `fxr_lane` is hardened once and placed four times in
the top level `fxr_top`, which also holds 16 SRAMs (`fakeregfile_128x64`).

![Routed fxr_top](runs/fxr_top_routed.png)

The specification is in `doc/` (Dombay-FXR 400G FlexO-x-DSH receive frame
parser, Dombay-FXR interface and registers, the integration notes of both
levels and the design review). Runs and their records are in
`runs/`.

## Targets and results

The table below gives each target of the specification against the last
measurement. Sign-off figures come from the whole sign-off runs of
`fxr_lane` and `fxr_top` on the layouts of commit 388faef, rebuilt from
commit 283c346 with the same figures, both SIGNOFF PASS and recorded in
`runs/signoff.csv`. The own checks ran on the same layouts (record
`runs/fxr_closure.rst`). SRAM figures rest
on the kit's typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice words per 1,000 core cycles at 400G | at least 820 | 828 | top bench `test=workload` |
| Lane pin to slice output | at most 28 cycles | 18 cycles | top bench `test=workload` |
| Setup, every mode, SS/TT/FF with 5% OCV | slack at least 0 | partition +88.2 ps; top +112.0 ps | sign-off, `slack` |
| Hold, every mode, SS/TT/FF | slack at least 0 | partition +18.8 ps; top +10.1 ps | sign-off, `slack` |
| Flat timing across both levels, SS and FF | slack at least 0 | setup +41.6 ps (shift, a reset bound), +114.8 ps functional; hold +10.1 ps | own check `flat_timing` |
| Lane capture spread, end to end | at most 120 ps | 80.1 ps (partition 30.9 ps nominal, at most 45 ps) | own check `lane_capture_skew` |
| Lane clock insertion / skew | 350 ps / 80 ps | 180.1 ps / 18.2 ps | own check `lane_capture_skew` |
| Core clock insertion across both levels | at most 595 ps | 251.9 ps (top pin to partition pin 94.5 ps, partition 160.5 ps) | own check `core_clock` |
| Core clock skew across both levels | at most 100 ps | 40.8 ps | own check `core_clock` |
| Partition core clock skew | at most 30 ps | 21.2 ps | own check `core_clock` |
| Top core sinks among themselves | at most 20 ps | 33.1 ps (open) | own check `core_clock` |
| Idle power / full load | at most 15% | 14.0% SS, 12.1% TT | own check `idle_power` |
| SLVT share | at most 35% | 1.08% partition, 1.64% top | own check `slvt_share` |
| Static IR drop | 1.0% partition, 2.0% top | 0.32% partition; 1.75% top | sign-off, `ir` |
| Starting utilization | 59% partition, 53% top | 59.00%, 52.99% (final 65.00%, 55.66%) | own check `utilization` |
| Scan shift through every chain | 20 chains at the top | 20 chains shift through | own check `scan_shift` |
| Four-state reset, lanes idle | no unknown control output | 6 runs pass | own check `reset` |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | sign-off, `coverage` |
| Partition cells (planned 10,623) | at most 48,000 | 10,623 synthesized, 13,022 placed | sign-off, `size`; final layout |
| Top logic cells (planned 13,915) | at most 34,000 | 13,915 synthesized (13,909 without buffers and ties) | sign-off, `size` |
| Partition die area | at most 3,799 um2 | 3,798.7 um2 | sign-off, `goals` |
| Top die area | at most 42,762 um2 | 42,761.5 um2 | sign-off, `goals` |
| Partition outline | 4:1 | 119.2 um x 31.9 um | sign-off, `placement` |
| Top outline | 1.7:1 | 268.4 um x 159.3 um | sign-off, `placement` |
| Plain channels between partitions | at most 10 um | 8.1 um | floorplan check |

## RTL freeze

The RTL is frozen at commit 472c74b, the last change to `rtl/` and `sim/`.
Every layout and run above comes from it. The die-area target rests on the
cell area of the synthesized netlists, with every flop counted as its scan
flop, at the starting utilization of each level:

| Level | Cell area | Starting utilization | Core | Die |
|---|---|---|---|---|
| `fxr_lane` | 2,051.3 um2 | 59% | 117.072 um x 29.700 um | 119.232 um x 31.860 um |
| `fxr_top` | 2,483.1 um2 of top cells and 19,689.3 um2 of SRAMs and partitions | 53% | 266.274 um x 157.140 um | 268.434 um x 159.300 um |

The die of the whole block is 42,762 um2 (0.0428 mm2). The partition ends
the flow with 2,247 um2 of cells, of which the 1,288 delay cells of the
shift-mode lane inputs take 85 um2 and the clock trees and repair most of
the rest.

## Status

Both levels are signed off: the whole sign-off runs of `fxr_lane` and
`fxr_top` end in SIGNOFF PASS. The layouts were last rebuilt from the
sources of commit 283c346 into an empty build folder (partition at eight
threads, top at eight), and gave the same layouts and figures as those of
commit 388faef. On them the whole runs of both levels, partition first,
ended in SIGNOFF PASS with the figures in the table, and their figures are
recorded in `runs/signoff.csv`. `make own-checks` at six threads on the
same layouts passed every own check but `core_clock`, which is open and
listed, so the target exits 0. A whole `make signoff` from a clean checkout
was last run on commit d30bcb4 (46 minutes at eight threads) and has not
been repeated since.

The item below stays open, in `signoff/pending` with its figure:

- Skew among the top's own core sinks (33.1 ps against 20 ps). The tree
  builder reaches the partitions' arrival by depth, so some 120 to 180 ps
  of tree lies below its first split, where early arrivals run about 15%
  below late ones. SLVT clock buffers and a trunk at the sinks' centre
  gave 35 to 39 ps in trials. A designed trunk with a two-level H-tree to
  the root clock gates gave 42.2 ps at the tree stage and 44.1 ps after
  global routing, worse than the stock tree's 31.3 and 34.7 ps on the same
  placement, and was not kept (record `runs/fxr_top_core_tree.rst`). The
  skew needs under about 100 ps of unshared depth below the split.

Not done yet:

- The hand-off views of the top: its LEF and Liberty abstracts, SPEF and
  written SDC, and a check that reads them back. `make lane-handoff`
  builds the partition's set. The per-lane capture skew report is in
  `runs/fxr_lane_capture_skew.rst`, and the integration notes cover both
  levels. No release has been declared.
- Tests for three surviving mutants. The plan's verification section
  lists each survivor with its reason (section 11.1): the saturation of
  two 16-bit counters, which needs far longer runs than the bench has, and
  the scan-mode reset at the top. The partition's FIFO valid mask changes
  only data that is not valid, and a write-address load is redundant
  behind its clock gate. A lane reset against a failing AM check now
  catches the lock-pulse mutant (top 28 of 30, a bench, coverage and
  mutants run after the whole runs).

Weaknesses that do not fail a check are listed here. The idle-power ratio
at SS (14.0%) leaves little margin under 15%; the SLVT partition trees
raised it from 12.8%. The SRAMs have a typical view only, so their timing
and power are estimates.

## Building and checking

Everything is driven by make from a clean checkout; results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the FIFO pointer proof, the function checks of both levels (bench, coverage, mutants), the partition through placement with its floorplan and scan check and the equivalence of its netlist, and the early constraint checks of both levels |
| `make lane-signoff` | the partition from its sources to GDS, then its whole sign-off |
| `make top-final top-gds` | the top through clock trees, routing and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each and the project's own checks |
| `make own-checks` | the project's own checks: flat timing, lane capture spread, core clock, utilization, SLVT share, clock slew, idle power, scan shift and the four-state reset check |
| `make handoff` | the hand-off set of both levels in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF with port budgets for each, netlist, parasitics, each mode's SDC as read, scan chains) and its reference check |
| `make handoff-readback` | each level's Liberty view timed under its port budgets, against the hand-off netlist and the last sign-off run |
| `make lane-skew-report` | the per-lane capture skew report from the signed-off layouts |
| `make slice-clock` | the `core_clk` arrival at the slice output registers at SS, TT and FF |
| `make formal` | the FIFO pointer code proof at every depth from 6 to 12 |
| `make help` | every target |

CI runs `bash .ci/run`, which calls `make ci`.

## Tools

The project needs the sign-off command `signoff`, whose verdict alone signs
a level off, and the team's synthesis, layout, simulation and equivalence
tools, with OpenROAD, KLayout, Verilator, SymbiYosys and Yosys for the
rest. `tools/README.rst` names the tools, their versions and which of them
runs each step; everything that names them lives in `tools/`.
