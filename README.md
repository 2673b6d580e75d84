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
measurement. Sign-off figures come from the release runs of Release 1.0
(commit 34f9d16, section "Release 1.0"): the whole sign-off runs of
`fxr_lane` and `fxr_top` with the release bars, both SIGNOFF PASS, whose
`record` check found every figure as `runs/signoff.csv` holds it. The own checks come from `make signoff` on
the same layouts (record `runs/fxr_release.rst`). SRAM figures rest on the
kit's typical-only view and are estimates.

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
| Mutants caught (sign-off's default bar) | at least 85%, control logic 70% | partition 96.7%, 100%; top 96.7%, 90% | sign-off, `mutants` |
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

## Release 1.0

Release 1.0 is commit 34f9d16. It was built and judged from a clean
checkout of that commit into an empty build folder, at eight threads, with
the steps below in order (record `runs/fxr_release.rst`).

| Step | Result | Time |
|---|---|---|
| `make signoff` | exit 0: `fxr_lane` and `fxr_top` SIGNOFF PASS; every own check passes except `core_clock`, which is open and listed | 52 min |
| `make handoff handoff-readback` | exit 0: 26 files, reference check passed, all six view read-backs passed | 3 min |
| `signoff run signoff/fxr_lane.toml --release` | SIGNOFF PASS (28 passed, 6 not applicable) | 6 min |
| `signoff run signoff/fxr_top.toml --release` | SIGNOFF PASS (30 passed, 4 not applicable) | 24 min |

`make handoff` builds the hand-off set into `build/handoff/fxr_lane` and
`build/handoff/fxr_top`: GDS, LEF abstract, Liberty views at SS, TT and FF
of the functional mode with a port-budget file for each, final netlist,
extracted parasitics (one file serves every corner, as the kit has one set
of extraction rules), each mode's constraints as written from the final
layout, and the scan chains. The integration notes (section 10) list the
files and what the views leave out, and `runs/fxr_handoff.rst` records the
read-back of the views against the netlists and sign-off. The per-lane
capture skew report is `runs/fxr_lane_capture_skew.rst`.

## Status

Both levels are signed off: the whole sign-off runs of `fxr_lane` and
`fxr_top` end in SIGNOFF PASS, and so do the release runs above. The
layouts of Release 1.0 are the same as those of commits 388faef and
283c346 (same final DEF and netlist at both levels).

The item below stays open, in `signoff/pending` with its figure. It is one
of the project's own checks, which sign-off does not make:

- Skew among the top's own core sinks (33.1 ps against 20 ps). The tree
  builder reaches the partitions' arrival by depth, so some 120 to 180 ps
  of tree lies below its first split, where early arrivals run about 15%
  below late ones. SLVT clock buffers and a trunk at the sinks' centre
  gave 35 to 39 ps in trials. A designed trunk with a two-level H-tree to
  the root clock gates gave 42.2 ps at the tree stage and 44.1 ps after
  global routing, worse than the stock tree's 31.3 and 34.7 ps on the same
  placement, and was not kept (record `runs/fxr_top_core_tree.rst`). The
  skew needs under about 100 ps of unshared depth below the split.

Four mutants survive the benches, one of the partition's and three of the
top's, each listed with its reason in the plan's verification section
(section 11.1). The partition's FIFO read valid changes only data that is
not valid. The saturation compare of a 16-bit error counter needs some
0.59 s of simulated time. A live bit of the alignment-error counter needs
512 alignment errors, and by analysis no input sequence makes one. The
reassembly write-address load is redundant behind its clock gate. A run with
`scan_mode` held high through two lane resets now catches the scan-mode
reset bypass (top 29 of 30).

Weaknesses that do not fail a check are listed here. The idle-power ratio
at SS (14.0%) leaves little margin under 15%; the SLVT partition trees
raised it from 12.8%. The SRAMs have a typical view only, so their timing
and power are estimates. The timing views carry no credit for the clock
path shared with a port budget's reference pin, so ports timed against a
tree's mean arrival read up to 36 ps low in them (SS, top). The clock-slew
check finds no clock-path transition limit in the constraints and has
nothing to judge. The shift-mode constraints are handed off without a
timing view.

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
