# Dombay-FXR

Dombay-FXR is the 400G FlexO-x-DSH receive frame parser of a coherent DSP,
in ASAP7, at a 1.25 GHz core clock (Release 1.5, with two faults of the
function mended; Release 1.4.1 before it), at 1.0 GHz (Release 1.3), and
as a derivative of the 1.25 GHz grade laid out for a column-shaped slot,
fed from the south (Release 2.0). It takes the
four decoded lanes of the oFEC decoder (160 bits plus valid each, with its
own 664 MHz forwarded clock), finds and locks each FlexO instance's alignment markers, deskews
the instances in SRAM buffers, re-expands the compacted tributary slots
with an 80-entry slot map and delivers four OTUC slices of 128-bit words
to the OTN framer. An AHB-Lite slave holds the map, lock status and error
counters. Sub-rates of 200G and 300G follow from the map alone.

The lane partition `fxr_lane` is hardened once and placed four times in
the top level `fxr_top`, which also holds 16 SRAMs (`fakeregfile_128x64`).

![Routed fxr_top, Release 2.0 in the column outline](runs/fxr_top_routed_2_0.png)

![Routed fxr_top, 1.25 GHz grade](runs/fxr_top_routed_1_4.png)

![Routed fxr_top, 1.0 GHz grade](runs/fxr_top_routed.png)

![Release 1.3 change at the top](runs/fxr_top_routed_1_3.png)

The specification is in `doc/` (Dombay-FXR 400G FlexO-x-DSH receive frame
parser, Dombay-FXR interface and registers, the integration notes of both
levels and the design review). Runs and their records are in
`runs/`.

## Targets and results

Release 1.5, the grade's release that carries the mend, gives its figures
beside Release 1.4.1's in section "Release 1.5", and Release 2.0 beside
them in section "Release 2.0". The table below gives each target of the
specification at the 1.25 GHz grade (Release 1.4) with the 1.0 GHz grade's
figure (Release 1.3) beside it. The grade's sign-off figures come from the whole sign-off runs of
`fxr_lane_1_4` and `fxr_top_1_4`, both SIGNOFF PASS, from a clean
checkout of the release commit (section "Release 1.4"); the own checks
come from the same layouts (record `runs/fxr_release_1_4.rst`). Release
1.3's figures are those of its own release runs (record
`runs/fxr_release_1_3.rst`); Release 1.2's, where 1.3 left them, are in
section "Release 1.2". Limits are the 1.25 GHz grade's where the two
differ. SRAM figures rest on the kit's typical-only view and are
estimates.

| Target | Limit, 1.25 GHz (1.0 GHz) | Release 1.4, 1.25 GHz | Release 1.3, 1.0 GHz | Source |
|---|---|---|---|---|
| Slice words per 1,000 core cycles at 400G | at least 656 (820) | 662 | 828 | top bench `test=workload` |
| Lane pin to slice output | at most 28 cycles | 18 cycles (14.4 ns) at the bench's clock phases; up to about 21.5 at other phases of `lclk0` against `core_clk`, by analysis | 18 cycles (18 ns) at the bench's clock phases; up to 20 at other phases, by analysis | top bench `test=workload`; analysis for other phases |
| Setup, every mode, SS/TT/FF with 5% OCV | slack at least 0 | partition +85.7 ps; top +79.3 ps | +84.4 ps; +107.0 ps | sign-off, `slack` |
| Hold, every mode, SS/TT/FF | slack at least 0 | partition +17.7 ps; top +6.7 ps | +18.9 ps; +7.7 ps | sign-off, `slack` |
| Flat timing across both levels, SS and FF | slack at least 0 | setup +79.3 ps functional, +47.2 ps shift (the core reset bound); hold +6.7 ps | +111.4 ps, +138.1 ps; +7.7 ps | own check `flat_timing` |
| Clock-path transition, every tree pin, SS/TT/FF, both modes | at most 64 ps (65 ps) | 53.5 ps | 56.5 ps | own check `clock_slew` |
| Lane capture spread, end to end | at most 120 ps | 79.9 ps (partition 30.6 ps nominal) | 78.6 ps | own check `lane_capture_skew` |
| Lane clock insertion / skew | 350 ps / 80 ps | 177.9 ps / 16.1 ps | 176.2 ps / 19.8 ps | own check `lane_capture_skew` |
| Core clock insertion across both levels | at most 595 ps | 280.1 ps (top pin to partition pin 111.8 ps, partition 163.7 ps) | 255.1 ps | own check `core_clock` |
| Core clock skew across both levels | at most 100 ps | 43.0 ps | 39.6 ps | own check `core_clock` |
| Partition core clock skew | at most 30 ps | 23.4 ps | 22.5 ps | own check `core_clock` |
| Top core sinks among themselves | at most 20 ps (no worse than 1.1's 41.3 ps while open) | 34.7 ps (open against 20 ps) | 38.1 ps (open) | own check `core_clock` |
| Idle standard-cell power, SS | reported at 1.25 GHz (at most 3.40 mW at 1.0 GHz, since 1.1) | 3.786 mW (TT 3.927 mW) | 2.979 mW | own check `idle_power` |
| Full-load standard-cell power, SS | reported | 31.216 mW (TT 38.496 mW) | 27.931 mW | own check `idle_power` |
| Idle power / full load, SS and TT | at most 15% (12.5% kept since 1.1) | 12.1% SS, 10.2% TT | 10.7% SS, 8.7% TT | own check `idle_power` |
| SLVT share | at most 35% | 1.22% partition, 4.86% top (2.37% of both levels) | 1.30%, 4.67% (2.35%) | own check `slvt_share` |
| Static IR drop | 1.0% partition, 2.0% top | 0.43% partition; 1.26% top | 0.36%; 1.24% | sign-off, `ir` |
| Starting utilization | 59% partition, 53% top (at most 0.1 point over) | 59.03%, 53.06% (final layouts 65.93%, 55.79%) | 59.06%, 53.02% | own check `utilization` |
| Spare cells | 1% to 2% of placed cell area; each kind within 18 um (partition), 40 um (top) | 1.51% and 15.7 um; 1.49% and 35.9 um | 1.53%, 15.9 um; 1.66%, 35.9 um (61.3 um after 1.3's change) | floorplan checks |
| Scan shift through every chain | 20 chains at the top, no spare flop on a chain | 20 chains shift through; no spare flop on a chain | 20 chains | own check `scan_shift` |
| Four-state reset, lanes idle | no unknown control output | 6 runs pass | 6 runs pass | own check `reset` |
| Line and branch coverage | at least 90% | partition 100% and 100%; top 99.7% and 96.6% | same | sign-off, `coverage` |
| Mutants caught (sign-off's default bar) | at least 85%, control logic 70% | partition 90.0%, 100%; top 96.7%, 90% | same | sign-off, `mutants` |
| Partition cells (planned 10,623) | at most 48,000 | 10,617 synthesized, 13,278 placed with 300 spare cells | 10,653; 13,081 | sign-off, `size` |
| Top logic cells (planned 13,915) | at most 34,000 | 14,223 synthesized, 24,510 placed with 450 spare cells | 14,051 | sign-off, `size` |
| Partition die area | at most 3,799 um2 | 3,798.7 um2 | same | sign-off, `goals` |
| Top die area | at most 42,762 um2 | 42,761.5 um2 | same | sign-off, `goals` |
| Partition outline | 4:1 | 119.2 um x 31.9 um | same | sign-off, `placement` |
| Top outline | 1.7:1 | 268.4 um x 159.3 um | same | sign-off, `placement` |
| Plain channels between partitions | at most 10 um | 8.1 um | same | floorplan check |

The grade's setup slack at the top, +79.3 ps, is 27.7 ps below 1.3's on a
cycle 200 ps shorter; the partition's worst setup stays on the lane
inputs, whose timing does not depend on the core period. Figures that
move against 1.3 by more than run-to-run noise, and their causes, are in
the release record's section 3.

## RTL freeze

The RTL was frozen at commit 472c74b for Release 1.0. Release 1.1 changes
it once, at commit 89025e5 (the clock gates of section "Release 1.1"), the
last change to `rtl/` and `sim/`; every layout and run of 1.1 and 1.2
comes from that RTL. Later changes of function are patches applied in
order to a copy of the sources (`eco/README.rst`): `eco/release_1_3.patch`
for Releases 1.3, 1.4.1 and 2.0, and `eco/release_1_5.patch` after it for
Release 1.5. Release 1.2 adds spare cells after synthesis, counted
apart from the design's cells, so the starting utilization is that of 1.1. The die-area target rests on the cell area of the synthesized
netlists of the 1.0 freeze, with every flop counted as its scan flop, at
the starting utilization of each level. The floorplans hold those outlines,
so the cells that 1.1 adds raise the starting utilization instead:

| Level | Cell area, 1.0 / 1.1 | Starting utilization, 1.0 / 1.1 | Core | Die |
|---|---|---|---|---|
| `fxr_lane` | 2,051.3 / 2,053.8 um2 | 59.00% / 59.07% | 117.072 um x 29.700 um | 119.232 um x 31.860 um |
| `fxr_top` | 2,483.1 / 2,490.6 um2 of top cells and 19,689.3 um2 of SRAMs and partitions | 52.99% / 53.01% | 266.274 um x 157.140 um | 268.434 um x 159.300 um |

The die of the whole block is 42,762 um2 (0.0428 mm2). The partition ends
the flow with 2,248 um2 of cells, of which the 1,288 delay cells of the
shift-mode lane inputs take 85 um2 and the clock trees and repair most of
the rest.

## Release 1.5

Release 1.5 is commit 0012ed6. It is the 1.25 GHz grade of Release 1.4.1
with two faults of the function mended, laid out anew by the same flow in
the same outlines. Both faults are in the top; the partition's sources do
not change, and its layout is that of Release 1.4 (its rebuilt final DEF
matches `eco/release_1_4.sha1`). The mend is `eco/release_1_5.patch`,
applied after `eco/release_1_3.patch` (specification, section 15):

- A false skew overflow at start. While the output is stopped a deskew
  buffer that fills lets go of its start; in Sync every fill counted as a
  skew overflow. After one buffer had let go of its start while stopped,
  the starts that the others held had no partner in it, so they filled in
  Sync and stopped the output again with `SKEW_OVF` counting one: with
  lane 0 80 ns ahead, at every commit made between lane 0's buffer
  filling and the others' (the first commit after power-up or a core
  reset, or the return to service after a lane reset). Each buffer now
  records whether it took its start in Sync; in Sync, before the
  distributor starts, a buffer that fills holding a start taken while the
  output was stopped lets it go, uncounted. Skew beyond the buffer still
  counts.
- A core-domain read met by a core reset ended OKAY with zero. The core's
  answer register was cleared by the core reset, while the bus side copied
  it one `hclk` edge after the acknowledge crossed; a reset between the two
  cleared the word under the copy (and on silicon could tear it). The
  answer now loads only when the core takes a request and has no reset, so
  a read ends OKAY with the value the core read, or ERROR. The other
  crossings whose held data a reset of the source domain changes were
  examined for the same cause (specification, section 15.2); none has it.

The top bench holds twelve runs at most, so the tests end two of them:
`mapsweep` sweeps the COMMIT from 132 to 189 packed words after lane 0's
start with lane 0 80 ns ahead (after skew beyond the buffer, 200 ns, which
must count), and `core_reset` sweeps a core reset across an `ACTIVE0`
read in 100 ps steps. `make fix-bench-base` runs the 1.5 benches on the
1.3 RTL: `mapsweep` fails (`SKEW_OVF` = 1 at each commit time),
`core_reset` fails (OKAY with 0x00000000 for resets from 2.85 ns after the
address phase), and the other ten pass; on the mended RTL all twelve pass
at 0.8 ns and at 1.0 ns. `ID` still reads `0x4658_5202`: software cannot
tell Release 1.5 from 1.4.1 by it.

A failed own check is open, not failing `make signoff`, only where each
figure that it missed has its own row `CHECK.FIGURE` in `signoff/pending`:
every own check names its missed figures on its FAIL line, and the core
clock check's row is `core_clock.top_skew_ps`, the top's own sink skew
against the team's 20 ps. Before, the row of the check's name covered all
six of its figures, so a miss of the specification's 595 ps insertion or
100 ps skew across both levels would have left `make signoff` at exit 0.
`make own-checks-open-case` holds the rule to fifteen hand-written cases,
and the record shows `make signoff` failing on a tightened insertion limit
while the row for the top sink skew stands.

| Release | Grade and outline | Carries the 1.5 mend | Built and judged by |
|---|---|---|---|
| 1.5 | 1.25 GHz, Release 1.2's outlines | yes | `make signoff` on main |
| 2.0 | 1.25 GHz, column outline | no: it has both faults of section 15 of the specification | `make signoff-2.0` on main |
| 1.4.1 | 1.25 GHz, Release 1.2's outlines | no: it has both faults | `make signoff-1.4` on main |
| 1.3 | 1.0 GHz, Release 1.2's layouts with a metal change | no: it has both faults | `make signoff-1.3` at commit 1884e19 (its scripts are kept in `eco/release_1_3`) |

Releases 1.2 and before are the function before 1.3 and are not offered
for hand-off; none carries the mend.

The targets are given below beside Release 1.4.1's. The 1.5 figures come
from the whole sign-off runs of `fxr_lane_1_5` and `fxr_top_1_5` and the
own and floorplan checks of `make signoff`, from a clean checkout (record
`runs/fxr_release_1_5.rst`). The partition's figures equal Release 1.4's,
on the same layout. SRAM figures rest on the kit's typical-only view and
are estimates.

| Target | Limit, 1.25 GHz | Release 1.5 | Release 1.4.1 | Source |
|---|---|---|---|---|
| Slice words per 1,000 core cycles at 400G | at least 656 | 662 | 662 | top bench `test=workload` |
| Lane pin to slice output | at most 28 cycles | 18 cycles at the bench's clock phases | 18 cycles | top bench `test=workload` |
| Setup, every mode, SS/TT/FF with 5% OCV | slack at least 0 | partition +85.7 ps; top +94.3 ps | +85.7 ps; +79.3 ps | sign-off, `slack` |
| Hold, every mode, SS/TT/FF | slack at least 0 | partition +17.7 ps; top +9.4 ps | +17.7 ps; +6.7 ps | sign-off, `slack` |
| Flat timing across both levels, SS and FF | slack at least 0 | setup +60.0 ps; hold +9.4 ps | +47.2 ps; +6.7 ps | own check `flat_timing` |
| Clock-path transition, every tree pin, SS/TT/FF, both modes | at most 64 ps | 47.1 ps | 53.5 ps | own check `clock_slew` |
| Lane capture spread, end to end | at most 120 ps | 79.9 ps (partition 30.6 ps nominal) | same | own check `lane_capture_skew` |
| Lane clock insertion / skew | 350 ps / 80 ps | 177.9 ps / 16.1 ps | same | own check `lane_capture_skew` |
| Core clock insertion across both levels | at most 595 ps | 253.9 ps (top pin to partition pin 96.4 ps, partition 163.7 ps) | 280.1 ps | own check `core_clock` |
| Core clock skew across both levels | at most 100 ps | 45.3 ps | 43.0 ps | own check `core_clock` |
| Partition core clock skew | at most 30 ps | 23.4 ps | 23.4 ps | own check `core_clock` |
| Top core sinks among themselves | at most 20 ps | 40.2 ps (open, row `core_clock.top_skew_ps`) | 34.7 ps (open) | own check `core_clock` |
| Idle standard-cell power, SS (TT) | reported | 3.758 mW (3.904 mW) | 3.786 mW (3.927 mW) | own check `idle_power` |
| Full-load standard-cell power, SS (TT) | reported | 31.105 mW (38.373 mW) | 31.216 mW (38.496 mW) | own check `idle_power` |
| Idle power / full load, SS and TT | at most 15% | 12.1% SS, 10.2% TT | 12.1%, 10.2% | own check `idle_power` |
| SLVT share | at most 35% | 1.22% partition, 4.52% top (2.25% of both levels) | 1.22%, 4.86% (2.37%) | own check `slvt_share` |
| Static IR drop | 1.0% partition, 2.0% top | 0.43% partition; 1.26% top | 0.43%; 1.26% | sign-off, `ir` |
| Starting utilization | 59% partition, 53% top | 59.03%, 53.03% (final layouts 65.93%, 55.67%) | 59.03%, 53.06% | own check `utilization` |
| Spare cells | 1% to 2%; each kind within 18 um (partition), 40 um (top) | 1.51% and 15.7 um; 1.52% and 35.9 um | 1.51%, 15.7 um; 1.49%, 35.9 um | floorplan checks |
| Scan shift through every chain | 20 chains at the top | 20 chains shift through | 20 chains | own check `scan_shift` |
| Four-state reset, lanes idle | no unknown control output | 6 runs pass | 6 runs pass | own check `reset` |
| Line and branch coverage | at least 90% | partition 100%, 100%; top 99.7%, 96.5% | partition 100%, 100%; top 99.7%, 96.6% | sign-off, `coverage` |
| Mutants caught (sign-off's default bar) | at least 85%, control logic 70% | partition 90.0%, 100%; top 96.7%, 90% | same | sign-off, `mutants` |
| Partition cells (planned 10,623) | at most 48,000 | 10,617 synthesized, 13,278 placed | same | sign-off, `size` |
| Top logic cells (planned 13,915) | at most 34,000 | 13,956 synthesized, 24,068 placed | 14,223; 24,510 | sign-off, `size` |
| Die areas | at most 3,799 um2 and 42,762 um2 | 3,798.7 um2 and 42,761.5 um2 | same | sign-off, `goals` |

The top's worst setup is the functional path from a reassembly ring
register to the expander's active-map clock gate; the flat check's worst,
+60.0 ps, is the shift mode's core reset bound as in Release 1.4.1. The
top sink skew moved from 34.7 ps to 40.2 ps with the new placement of the
top, as the pending row says it does with any change of placement; the
core tree reaches the partition pins 15.4 ps earlier, and the insertion
across both levels fell with it.

The release was built and judged as below (record
`runs/fxr_release_1_5.rst`). The `--record` runs and the hand-off ran in a
working build on the same layouts, whose final DEFs equal the clean
build's; the sign-off runs of `make signoff` ran from a clean checkout into
an empty build folder at eight threads.

| Step | Result | Time |
|---|---|---|
| `make layouts-1.5` (working build, a85e0e4) | exit 0; the partition's DEF matches `eco/release_1_4.sha1`; top setup +88.8 ps, hold +9.2 ps at the flow's last report, no routing fault | 9 min |
| `signoff run signoff/fxr_lane_1_5.toml --record` (7ec9576) | SIGNOFF PASS (27 passed); row committed as 429c5df | 8 min |
| `signoff run signoff/fxr_top_1_5.toml --record` (ccd42c8) | SIGNOFF PASS (29 passed); row committed as 16d67d5 | 45 min |
| `make fix-bench-base`, `make fix-bench-base-open` (ccd42c8) | exit 0: `mapsweep` and `core_reset` fail on the 1.3 RTL, the other ten pass; a wrong list refused | 3 min each |
| `make signoff`, clean checkout (16d67d5) | exit 2: both levels SIGNOFF PASS (28 and 30 passed), every own check's line PASS but `core_clock` (open under its row); the pending rule refused the idle power line's capital figure names, fixed at 0012ed6 | 69 min |
| `make signoff`, same checkout (0012ed6) | passed (make reported no error; its log ends with the floorplan checks' PASS): both levels SIGNOFF PASS (28 and 30 passed, 6 and 4 not applicable); every own check passes but `core_clock`, open under `core_clock.top_skew_ps` alone; floorplan and spare checks pass | 81 min |
| `make signoff CHECK_CORE_CLOCK_LIMIT_INSERTION_PS=200` (0012ed6) | both levels SIGNOFF PASS; `core_clock` fails on `insertion_ps` (253.9 ps over the lowered 200 ps), which has no row, while the row `core_clock.top_skew_ps` stands; every other check passes; exit 2 | 65 min |
| `make handoff-1.5`, `make handoff-readback-1.5` (working build) | exit 0; 38 files, references pass; twelve of twelve views read back (top SS outputs 36.7 ps below the netlist, limit 40 ps) | 11 min |
| `make equiv-points-1.5`, `slice-clock-1.5`, `lane-skew-report-1.5`, `pictures-1.5` (working build) | exit 0; the top proved equivalent to the mended RTL, 12 of 17,548 compare points left to random runs; records written | 6 min |
| `make layouts-1.4 layouts-check-1.4` (working build, 0012ed6) | exit 0; both 1.4 DEFs match `eco/release_1_4.sha1` | 9 min |
| CI (`.ci/run`, fresh clone, empty HOME, de276be) | passed in 1,064 s, beside a whole sign-off run | 18 min |
| `signoff run signoff/fxr_lane_1_5.toml --release` (working build, d0622e1) | SIGNOFF PASS (28 passed, 6 not applicable) | 6 min |
| `signoff run signoff/fxr_top_1_5.toml --release` (working build, d0622e1) | SIGNOFF PASS (30 passed, 4 not applicable) | 24 min |

Not rerun: `make signoff-2.0` and `make signoff-1.4`, whose layouts and
sign-off configurations did not change; by the figures of their last
runs, the only own-check figure that they miss is the top sink skew, which
the row `core_clock.top_skew_ps` covers under the new pending rule.

Open at Release 1.5: the top's own core sink skew, 40.2 ps against 20 ps
(row `core_clock.top_skew_ps`, 34.7 ps in Release 1.4.1, no attempt on the
tree in this release); the twelve top runs take 67 s together at 0.8 ns,
over the 40 s that sign-off advises; `ID` does not tell Release 1.5 from
1.4.1. The other open items of Release 1.4.1 stand as listed there.

## Release 2.0

Release 2.0 is commit 6f69619. It is a derivative of the 1.25 GHz grade
for a second DSP, where the block's slot is a column: the oFEC decoder
lies south of it, the OTN framer north and the fabric east. Its function,
clocks, constraints, port budgets and limits are those of Release 1.4.1
(the 1.3 sources with `core_clk` at 0.8 ns); both levels are laid out
anew in new outlines, and no RTL changed. The top stands 1.70 times as
tall as wide (157.2 x 266.0 um), with the four partitions unturned side
by side along its south edge, `u_lane0` at the west, slices on the north
edge, AHB-Lite on the east edge and the core clock, reset and scan pins
on the west edge. The partition stands 3.93 times as tall as wide
(30.6 x 120.2 um), with its lane pins on its south edge and its core side
on its north edge. The specification's section 14 derives the
floorplan, one reviewer recomputed it from the floorplan and clocking
rules alone (design review section 8, rows 54 to 63), and the
integration notes' section 14 gives the outline, the pin map by edge with
coordinates, and what the chip sees differently.

![Routed fxr_top, Release 2.0](runs/fxr_top_routed_2_0.png)

The derivative is one setting of the same flow, `FXR_OUTLINE=column`:
each level's `config.tcl` reads `flow/<level>/outline_column.tcl` last,
and the floorplan stage runs `floorplan_column.tcl`; every other stage
script is shared with the other releases, whose layouts stay the same
(the rebuilt 1.4 DEFs match `eco/release_1_4.sha1`). What the new
geometry needed, each from a run (record `runs/fxr_column_2_0.rst`):

- The capture groups stand in slot columns over their pins along the
  south edge (`capture_south.tcl`), and the lane strip is a band along
  it. The partition routes its flow on the upright layers M3 and M5,
  which global routing used at 32% and 31% without overflow.
- Design repair on the routes lifts the case analysis of the scan ports,
  since the scan enable's tree runs the partition's height and sign-off
  read 23 of its pins over the slew limit.
- The partitions stand on a pitch of 37.8 um, a whole number of the top's
  M5 strap pitch, at a phase that keeps the straps' via stacks clear of
  the partition grid's M7 stripes, which had left three spacing faults.
- Spare clusters take their clock from registers of their own region.
- The top's core sinks hang from a held trunk of four buffers, with ICGx4
  SLVT root gates, which took the top sink skew from the stock tree's
  49.2 ps (flow extraction) to 37.1 ps at sign-off; a third attempt, a
  leaf slew aim, helped on an earlier partition and not on the final one,
  and was taken out.

| Target | Does |
|---|---|
| `make layouts-2.0`, `make derivative-2.0 T=target` | the derivative's layouts in `build/release_2_0`, or any flow target there |
| `make signoff-2.0` | layouts, sign-off of `fxr_lane_2_0` and `fxr_top_2_0`, own checks, floorplan and spare checks |
| `make handoff-2.0 handoff-readback-2.0` | the derivative's hand-off set with its capture skew report and idle ratio, and its read-back |
| `make lane-check-2.0`, `make lane-check-2.0-open` | the placed partition held to the column outline's rules (in CI), and the check refusing a lane pin on the west edge |
| `make pin-map-2.0` | both levels' pins by edge with coordinates, `runs/fxr_pin_map_2_0.rst` |

The derivative's targets are given below beside Release 1.4.1's (whose
figures are Release 1.4's layouts). The 2.0 figures come from the whole
sign-off runs of `fxr_lane_2_0` and `fxr_top_2_0` and the own checks of
`make signoff-2.0` in the release runs from a clean checkout (record
`runs/fxr_release_2_0.rst`, with the cause of each move). SRAM figures rest
on the kit's typical-only view and are estimates.

| Target | Limit, 1.25 GHz | Release 2.0 | Release 1.4.1 | Source |
|---|---|---|---|---|
| Slice words per 1,000 core cycles at 400G | at least 656 | 662 | 662 | top bench `test=workload` |
| Lane pin to slice output | at most 28 cycles | 18 cycles at the bench's clock phases; up to about 21.5 at other phases of `lclk0` against `core_clk`, by analysis | 18 cycles at the bench's clock phases; up to about 21.5 at other phases, by analysis | top bench `test=workload`; analysis for other phases |
| Setup, every mode, SS/TT/FF with 5% OCV | slack at least 0 | partition +76.2 ps; top +74.9 ps functional, +29.3 ps shift (the core reset bound) | +85.7 ps; +79.3 ps | sign-off, `slack` |
| Hold, every mode, SS/TT/FF | slack at least 0 | partition +14.4 ps; top +7.9 ps | +17.7 ps; +6.7 ps | sign-off, `slack` |
| Flat timing across both levels, SS and FF | slack at least 0 | setup +29.3 ps (shift, the core reset bound); hold +7.9 ps | +47.2 ps; +6.7 ps | own check `flat_timing` |
| Clock-path transition, every tree pin, SS/TT/FF, both modes | at most 64 ps | 48.6 ps | 53.5 ps | own check `clock_slew` |
| Lane capture spread, end to end | at most 120 ps | 87.4 ps (partition 37.7 ps nominal) | 79.9 ps (30.6 ps) | own check `lane_capture_skew` |
| Lane clock insertion / skew | 350 ps / 80 ps | 183.2 ps / 20.4 ps | 177.9 ps / 16.1 ps | own check `lane_capture_skew` |
| Core clock insertion across both levels | at most 595 ps | 311.0 ps (top pin to partition pin 142.5 ps, partition 168.2 ps) | 280.1 ps | own check `core_clock` |
| Core clock skew across both levels | at most 100 ps | 53.4 ps | 43.0 ps | own check `core_clock` |
| Partition core clock skew | at most 30 ps | 24.7 ps | 23.4 ps | own check `core_clock` |
| Top core sinks among themselves | at most 20 ps | 37.1 ps (open against 20 ps) | 34.7 ps (open) | own check `core_clock` |
| Idle standard-cell power, SS (TT) | reported | 3.891 mW (4.007 mW) | 3.786 mW (3.927 mW) | own check `idle_power` |
| Full-load standard-cell power, SS (TT) | reported | 31.144 mW (38.359 mW) | 31.216 mW (38.496 mW) | own check `idle_power` |
| Idle power / full load, SS and TT | at most 15% | 12.5% SS, 10.4% TT | 12.1%, 10.2% | own check `idle_power` |
| SLVT share | at most 35% | 1.10% partition, 3.65% top (1.87% of both levels) | 1.22%, 4.86% (2.37%) | own check `slvt_share` |
| Static IR drop | 1.0% partition, 2.0% top | 0.45% partition; 1.79% top | 0.43%; 1.26% | sign-off, `ir` |
| Starting utilization | 59% partition, 53% top | 59.00%, 52.99% (final layouts 69.01%, 55.92%) | 59.03%, 53.06% | own check `utilization` |
| Spare cells | 1% to 2%; each kind within 18 um (partition), 40 um (top) | 1.74% and 16.3 um; 1.69% and 35.6 um | 1.51%, 15.7 um; 1.49%, 35.9 um | floorplan checks |
| Scan shift through every chain | 20 chains at the top | 20 chains shift through | 20 chains | own check `scan_shift` |
| Four-state reset, lanes idle | no unknown control output | 6 runs pass | 6 runs pass | own check `reset` |
| Line and branch coverage | at least 90% | partition 100%, 100%; top 99.7%, 96.6% | same | sign-off, `coverage` |
| Mutants caught (sign-off's default bar) | at least 85%, control logic 70% | partition 90.0%, 100%; top 96.7%, 90% | same | sign-off, `mutants` |
| Partition cells (planned 10,623) | at most 48,000 | 10,617 synthesized, 14,486 placed | 10,617; 13,278 | sign-off, `size` |
| Top logic cells (planned 13,915) | at most 34,000 | 13,947 synthesized, 24,851 placed | 14,223; 24,510 | sign-off, `size` |
| Partition die area | at most 3,799 um2 | 3,672.3 um2 (30.6 x 120.2 um, 3.93:1 standing) | 3,798.7 um2 (119.2 x 31.9 um) | sign-off, `goals`; floorplan check |
| Top die area | at most 42,762 um2 | 41,820.1 um2 (157.2 x 266.0 um, 1.70:1 standing) | 42,761.5 um2 (268.4 x 159.3 um) | sign-off, `goals`; floorplan check |
| Plain channels between partitions | at most 10 um | 7.24 um | 8.1 um | floorplan check |

The release commit was built and judged from a clean checkout into an
empty build folder at eight threads, in the order below (record
`runs/fxr_release_2_0.rst`). The layouts and the `--record` runs ran at
1a3bc10, whose figures were committed as 6f69619 with the pending row's
figures; the checkout then moved to 6f69619, where every later step ran.

| Step, clean checkout, 6f69619 unless named | Result | Time |
|---|---|---|
| `make layouts-2.0` (1a3bc10) | exit 0 | 4 min |
| `make layouts-1.4` (1a3bc10), beside it | exit 0; both DEFs match `eco/release_1_4.sha1` | 4 min |
| `signoff run signoff/fxr_lane_2_0.toml --record` (1a3bc10) | SIGNOFF PASS (27 passed, 7 not applicable) | 7 min |
| `signoff run signoff/fxr_top_2_0.toml --record` (1a3bc10) | SIGNOFF PASS (29 passed, 5 not applicable); rows committed as 6f69619 | 31 min |
| `make signoff-2.0` | exit 0; `fxr_lane_2_0` and `fxr_top_2_0` SIGNOFF PASS (28 and 30 passed); own checks pass but `core_clock` (open); floorplan and spare checks pass | 65 min |
| `make signoff` (Release 1.4.1) | exit 0; DEFs checked; both 1.4 levels SIGNOFF PASS (28 and 30 passed); own checks as at Release 1.4.1 | 71 min |
| `make handoff-2.0` | exit 0; 38 files, references pass, capture skew report and idle ratio | 17 min |
| `make handoff-readback-2.0` | exit 2; ten of twelve views pass, the top's SS views of both modes read the slice and scan outputs 41.5 ps low against 40 ps (open) | 2 min |
| `signoff run signoff/fxr_lane_2_0.toml --release` | SIGNOFF PASS (28 passed, 6 not applicable) | 8 min |
| `signoff run signoff/fxr_top_2_0.toml --release` | SIGNOFF PASS (30 passed, 4 not applicable) | 31 min |
| `make equiv-points-2.0` | exit 0; the top proved equivalent to the 1.3 RTL; 12 of 17,536 compare points left to random runs (partition none) | 1 min |
| `make slice-clock-2.0`, `lane-skew-report-2.0`, `pin-map-2.0`, `pictures-2.0` | exit 0; records written | 6 min |

The rebuilt 1.2 DEFs match `eco/release_1_2.sha1` in a working build of
the same scripts (`make base-check`). CI (`.ci/run`, empty HOME, fresh
clone) passed in 720 s at commit b5556c3, the declaration of this release.

Open at Release 2.0, both listed in `signoff/pending`: the hand-off
read-back of the top's two SS views, whose slice and scan outputs read
41.5 ps below the netlist against 40 ps, on the safe side (the views carry
no credit for the clock path an output shares with its budget's reference
pin, and the derivative's core tree is deeper; Release 1.4.1 read 39.3 ps;
no fix was attempted), and the top's own core sink skew, 37.1 ps against
20 ps after three attempts on its tree;
limited by the five to six cell levels that stay below the held trunk,
where early arrivals at SS run about 15% below late ones, it would need
under about 90 ps of tree below the split. The partition's 1,240 hold
buffers (160 in 1.4), on scan paths between FIFO entries that the placer
spreads over the strip, cost area but no target. The other open items of
Release 1.4.1 stand as listed there.

## Release 1.4.1

Release 1.4.1 is commit 9443da2. It hands over the layouts of Release 1.4
(the 1.25 GHz grade) unchanged, with the top's timing views corrected, so
that every view of both grades reads back within its limits. Release 1.4's
top views read the `hwdata` inputs up to 12.3 ps (SS), 9.4 ps (TT) and
7.7 ps (FF) above the hand-off netlist, against 5 ps allowed. The cause is
the layout tool's timing-model writer: it leaves out timing arcs that run
from one output of a cell to another, and the worst `hwdata` paths reach
the sums of three full adders of the shadow map's in-use count through
their carry outputs (CON to SN). With those arcs turned off, the timer's
figures equal the view's arcs within 0.8 ps. The clock gate ahead of the
response registers plays no part. The same fault left Release 1.3's top
views up to 3.9 ps (TT) above the netlist, inside the limit.

The view step now figures every setup, hold and clock-to-output arc of
each view with the timer of the same session, with and without such arcs,
and moves each arc by the difference, with a report of every move
(`flow/common/view_figures.tcl`, `scripts/view_correct.py`; the writer's
fault stays in `signoff/pending` under a 'tool:' row). At the 1.25 GHz
grade the top's views move 33 to 35 `hwdata` setup arcs each, by at most
14.9 ps (SS), 11.5 ps (TT) and 8.6 ps (FF); the partition's views are
unchanged byte for byte, so nothing that a layout, a sign-off run or an
own check reads changed. `make signoff-1.4` holds the grade's final DEFs
to `eco/release_1_4.sha1`, the checksums of Release 1.4's clean build.
Against Release 1.4's hand-off set only the top's six timing views
change. Record `runs/fxr_release_1_4_1.rst`: the cause with its report
lines, the smallest case, the fix, the read-back of every set before and
after, and the release runs.

| Target | Does |
|---|---|
| `make view-case`, `make view-correct-open` | the view step's correction on one full adder whose sum comes through its loaded carry (52.6 ps left out by the writer), and the correction refusing bad figures (both in CI) |
| `make layouts-check-1.4`, `make layouts-check-1.4-open` | the grade's final DEFs against `eco/release_1_4.sha1` (in `make signoff-1.4`), and the check refusing a changed DEF |
| `make handoff-readback-raw-1.4` (`-1.3`, and `handoff-readback-raw` for 1.2) | the set read back with the views as the writer wrote them, and the table beside the corrected |

The release commit was built and judged from a clean checkout into an
empty build folder at eight threads, in the order below (record
`runs/fxr_release_1_4_1.rst`, section 4).

| Step, clean checkout, 9443da2 | Result | Time |
|---|---|---|
| `make layouts-1.4` | exit 0; both DEFs match `eco/release_1_4.sha1` | 4 min |
| `make signoff-1.3` | exit 0; `fxr_lane_1_3` and `fxr_top_1_3` SIGNOFF PASS (29 and 31 passed); own and spare checks pass but `core_clock` (open) | 62 min |
| `make handoff-1.3 handoff-readback-1.3` | exit 0; 38 files; twelve of twelve read-backs pass (top at most 1.7 ps above the netlist, was 3.9 ps at TT) | 11 min |
| `make signoff` | exit 0; DEFs checked; both 1.4 levels SIGNOFF PASS (28 and 30 passed); own checks pass but `core_clock` (open); floorplan and spare checks pass | 51 min |
| `make handoff-1.4 handoff-readback-1.4` | exit 0; 38 files; **twelve of twelve read-backs pass** (top at most 1.5 ps above the netlist at SS, 1.5 at TT, 1.4 at FF; was 12.3, 9.4, 7.7) | 10 min |
| `signoff run signoff/fxr_lane_1_4.toml --release` | SIGNOFF PASS (28 passed, 6 not applicable) | 7 min |
| `signoff run signoff/fxr_top_1_4.toml --release` | SIGNOFF PASS (30 passed, 4 not applicable) | 27 min |

Every sign-off and own-check figure equals Release 1.4's (and 1.3's), so
the table of "Targets and results" stands for Release 1.4.1. The 1.2 set,
built in a working build on sign-off runs restricted to `slack`, reads
back twelve of twelve as well; `make signoff-1.2` was not run. CI
(`.ci/run`, empty HOME, fresh clone) passed in 533 s at commit dbb705f
on an idle machine (961 s at 4ae1f51 while the release runs shared it).

Open at Release 1.4.1: the top's own core sink skew (34.7 ps against
20 ps), the top bench's `lost` run near a 0.833 ns core period, the
grade's mutants outside CI and the reset wire's aim, all as at Release
1.4 below; and the writer's fault itself, which the view step corrects
rather than removes.

## Release 1.4

Release 1.4 is commit ac2bf02. It is a 1.25 GHz speed grade of the
Release 1.3 function: `core_clk` runs at 0.8 ns, and every other clock,
delay, window and limit of the specification stays, but for the top's
throughput goal, which counts the same 400G rate in 1.25 GHz cycles (656
slice words per 1,000 cycles). Both levels are laid out anew, base layers
included, from the 1.3 sources (the tree with `eco/release_1_3.patch`
applied, with design files whose `core_clk` runs at 0.8 ns) by the same
flow as the 1.0 GHz grade. The grade is one setting, the functional core
period, which the constraints read as `FXR_CORE_PERIOD` and derive every
core budget and bound from. The outlines, die areas, macro and pin
placement and the partition stack are those of Release 1.2. No RTL
changed. The specification's section 13 derives the grade's budgets, one
reviewer recomputed them from the clocking sections and that section
alone (design review section 7, rows 38 to 53), and the integration notes'
section 13 says what chip integration sees differently.

Three things changed in the flow for the grade, each from a run
(record `runs/fxr_grade_1_4.rst`):

- The partition's status outputs `st_*` get their own output delay of
  560 ps, since they pass the top's deskew start logic before a register;
  `pk_*` keep half the cycle, 400 ps.
- The top's tree stage aims the raw core reset at the partition pins. In
  shift mode it reaches every partition flop through the partition's scan
  bypass, which the functional view leaves out, and the first layout
  missed the flat 800 ps bound by 45.1 ps.
- The top's core tree is built from SLVT buffers. Left to itself at
  0.8 ns, the tree builder took LVT ones, 50 ps deeper, and the top sink
  skew rose to 43.8 ps.

The 1.0 GHz grade keeps its constraints' values and its layouts: the
rebuilt 1.2 DEFs still match `eco/release_1_2.sha1`.

Chip integration sees the same pins, outlines, LEF abstracts, registers
and `ID` as in Release 1.3, and a latency of 18 core cycles at the
testbench's clock phases, now 14.4 ns. At other phases of `lclk0` against
`core_clk` the same measure reaches up to about 21.5 cycles at 1.25 GHz,
against 20 at 1.0 GHz, figures of analysis within the 28.
The 1.3 status register `u_regs.lock_lost_seen` is an ordinary scan flop
of the grade's chain 16 (chains 16 to 18 hold 1,494, 1,494 and 1,492
flops), so test patterns come from the grade's netlists. The `core_clk`
arrival at the slice output registers is 262.5 ps at SS (mean), which the
framer balances to (integration notes, section 13).

| Target | Does |
|---|---|
| `make signoff-1.4` (until Release 1.5: `make signoff`) | Release 1.4: both levels from the 1.3 sources to GDS at 0.8 ns in `build/release_1_4` (`make layouts-1.4`), sign-off on `signoff/fxr_lane_1_4.toml` and `signoff/fxr_top_1_4.toml`, the own checks, the floorplan checks and the partition's spare check on the grade's layouts |
| `make signoff-1.3` (at commit 1884e19) | Release 1.3 (1.0 GHz) as before: the 1.2 layouts held to their checksums, the metal change, sign-off on the 1.3 configurations, own and spare checks |
| `make signoff-1.2` | Release 1.2 as before |
| `make handoff-1.4 handoff-readback-1.4` | the grade's hand-off set in `build/release_1_4/handoff`, read back |
| `make top-eq-1.4 equiv-points-1.4` | the grade's final top against the 1.3 RTL, and `runs/fxr_equiv_points_1_4.rst` |
| `make lane-skew-report-1.4 slice-clock-1.4 pictures-1.4` | `runs/fxr_lane_capture_skew_1_4.rst`, the clock at the slice registers, the routed pictures |
| `make grade-1.4 T=target` | any flow target on the grade's build |

The release commit was built and judged from a clean checkout into an
empty build folder at eight threads, in the order below (record
`runs/fxr_release_1_4.rst`).

| Step, clean checkout, ac2bf02 unless named | Result | Time |
|---|---|---|
| `make layouts-1.4` (3d36973) | exit 0; DEFs equal to the working build's | 4 min |
| `signoff run signoff/fxr_lane_1_4.toml --record` (3d36973) | SIGNOFF PASS (27 passed, 7 not applicable) | 9 min |
| `signoff run signoff/fxr_top_1_4.toml --record` (3d36973) | SIGNOFF PASS (29 passed, 5 not applicable); rows committed as ac2bf02 | 36 min |
| `make signoff` | exit 0; both levels SIGNOFF PASS (28 and 30 passed); own checks pass but `core_clock` (open); floorplan and spare checks pass | 81 min |
| `signoff run signoff/fxr_lane_1_4.toml --release` | SIGNOFF PASS (28 passed, 6 not applicable) | 12 min |
| `signoff run signoff/fxr_top_1_4.toml --release` | SIGNOFF PASS (30 passed, 4 not applicable) | 35 min |
| `make handoff-1.4` | exit 0; 38 files; references pass | 8 min |
| `make handoff-readback-1.4` | exit 2; the six partition views pass, the six top views fail (section 4) | 2 min |
| `make top-eq-1.4` | exit 0; equivalent | 0 min |
| `make slice-clock-1.4` | exit 0 | 4 min |
| `make equiv-points-1.4` | exit 0; `runs/fxr_equiv_points_1_4.rst` | 0 min |
| `make lane-skew-report-1.4` | exit 0; `runs/fxr_lane_capture_skew_1_4.rst` | 1 min |
| `make pictures-1.4` | exit 0; found current (section 1) | 0 min |

Open and missed at the grade:

- The top's own core sink skew is 34.7 ps against 20 ps (listed in
  `signoff/pending`, section "Status").
- The hand-off read-back failed on the top's six timing views: they read
  the `hwdata` inputs up to 12.3 ps (SS), 9.4 ps (TT) and 7.7 ps (FF)
  optimistic against the hand-off netlist, over the 5 ps allowed. Found
  and corrected in Release 1.4.1 (section "Release 1.4.1"). The partition's
  six views pass.
- The top bench's `lost` run fails at a core period near a third of
  `hclk`'s (0.833 ns tried), where its clearing trial waits for a bus
  clock edge in the first half of a core cycle that never comes; it passes
  at 0.8 ns and 1.0 ns. The bench is locked through this release. At 0.8 ns
  the top's twelve runs take 41 s, over the 40 s that sign-off advises.
- CI runs the grade's benches and coverage at 0.8 ns, and its mutants only
  in the whole sign-off; CI's mutants of the same RTL and benches run at
  1.0 ns.
- The top's wire for the raw core reset is aimed at the partition pins by
  a flow setting measured against the partition's functional view; the
  own flat timing check judges the whole shift-mode path (47.2 ps).
- `make signoff-1.3` and `make signoff-1.2` were not rerun. The 1.2 layouts
  rebuilt with the final flow match `eco/release_1_2.sha1`, so Release
  1.3's change starts from the same base and its runs stand.

![Routed fxr_top, 1.25 GHz grade](runs/fxr_top_routed_1_4.png)

## Release 1.3

Release 1.3 is commit 213401e. It changes the function of both levels in
the metal layers alone, on the routed layouts of Release 1.2, from the
spare cells that 1.2 placed, the way a block takes a change after
tape-out:

- A lane loses its lock at the fourth AM error in a row instead of the
  third; `st_am_error` pulses for the fourth and `st_lock_lost` follows a
  cycle later.
- `STATUS` bit 19, `LOST`, is set by any lane's loss of lock, held, and
  cleared by a `SNAPSHOT` write; a loss in the snapshot's own cycle
  leaves it set, and a core reset clears it.
- `ID` reads `0x4658_5202`: bits 7:0 are the revision, 0x02.

The specification and the interface document state each change beside
1.2's behaviour, and section 12 of the specification gives the mapping.
The partition needs no spare cell: two pins of the lock logic move to the
other polarity of the error count's low bit. The top takes 12 spare cells
of four clusters, the new register on an ungated `core_clk` leaf and off
the scan chains. Sign-off's `frozen` check of each changed level against
1.2's DEF finds no cell added, removed, moved or resized, the base layers,
ports, pins and outline unchanged, and changes only on M1 to M3 (V1, V2)
in the partition and M1 to M5 (V1 to V4) at the top. One reviewer, given
only the change, the interface document and section 12, worked the change
through; the findings are rows 30 to 37 of the design review.

The sources of 1.2 (`rtl/`, `sim/`, `model/`, `tb/`, `tests/`) stay in the
tree. The change of RTL, model, benches and design runs is
`eco/release_1_3.patch` (note beside it), which `make eco-sources` applies
to a copy in `build/release_1_3/src`. The targets below, but for
`make eco-sources`, `make eco-bench-base` and `make signoff-1.2`, run at
commit 1884e19; their scripts are kept in `eco/release_1_3`, outside the
build and CI.

| Target | Does |
|---|---|
| `make signoff-1.3` (until Release 1.4: `make signoff`) | Release 1.3: builds the 1.2 layouts, holds their final DEFs to `eco/release_1_2.sha1` (`make base-check`), makes the change at both levels (`make eco-layouts`), runs sign-off on `signoff/fxr_lane_1_3.toml` and `signoff/fxr_top_1_3.toml` and the own and spare checks on the changed layouts |
| `make signoff-1.2` | Release 1.2 as before: both levels from the sources to GDS, sign-off on `signoff/fxr_lane.toml` and `signoff/fxr_top.toml`, own checks on them |
| `make eco-top-eq` | the changed top proved equal to the 1.3 RTL, in two steps through the 1.3 synthesis |
| `make handoff-1.3 handoff-readback-1.3` | the hand-off set of the changed layouts in `build/release_1_3/handoff`, read back |
| `make lane-skew-report-1.3` | `runs/fxr_lane_capture_skew_1_3.rst` |
| `make eco-spares-check-open` | the spare check seen refusing two bad inputs |
| `make base-check-open` | the checksum check seen refusing a partition DEF with one placed item moved |
| `make eco-bench-base` | the 1.3 benches on the 1.2 RTL: the partition's `am_errors` run and all 12 top runs fail, the other partition runs pass (`make eco-bench-base-open`: a wrong list refused) |

The release commit was built and judged from a clean checkout into an
empty build folder at eight threads, in the order below (record
`runs/fxr_release_1_3.rst`).

| Step, commit 213401e, clean checkout | Result | Time |
|---|---|---|
| `make lane-views top-final base-check eco-layouts` (the layouts `make signoff` judges) | exit 0; rebuilt 1.2 DEFs match `eco/release_1_2.sha1` | 5 min |
| `signoff run signoff/fxr_lane_1_3.toml --record` | SIGNOFF PASS (28 passed, 6 not applicable) | 7 min |
| `signoff run signoff/fxr_top_1_3.toml --record` | SIGNOFF PASS (30 passed, 4 not applicable); `runs/signoff.csv` unchanged | 32 min |
| `make signoff` | exit 0; both levels SIGNOFF PASS; own and spare checks pass but `core_clock` (open) | 56 min |
| `signoff run signoff/fxr_lane_1_3.toml --release` | SIGNOFF PASS (29 passed, 5 not applicable) | 7 min |
| `signoff run signoff/fxr_top_1_3.toml --release` | SIGNOFF PASS (31 passed, 3 not applicable) | 25 min |
| `make handoff-1.3 handoff-readback-1.3` | exit 0, 38 files, 12 of 12 read-backs pass | 8 min |
| `make eco-top-eq equiv-points-1.3 lane-skew-report-1.3`, pictures | exit 0; pictures byte-identical to the committed ones | 3 min |
| `make base-check-open eco-spares-check-open eco-bench-base eco-bench-base-open` | exit 0 | 5 min |

The pictures `runs/fxr_lane_routed_1_3.png` and `runs/fxr_top_routed_1_3.png`
mark the moved pins, the used spare cells and the wires routed again.
Integration notes section 12 gives what changed for chip integration,
software and scan: the chains and their descriptions are those of 1.2,
and test patterns must be generated again from the 1.3 netlists, with the
new register as a source of unknown values.

Weaknesses that 1.3 leaves: the top's remaining spare cells reach 61.3 um
of the core's north edge above the used clusters 14 and 15, past the 40 um
of the specification's section 8.1; the new register, its gates and the lanes' new branches
have no scan coverage; the direct equivalence proof of the changed top
against its RTL ends inconclusive, and the proof stands in two steps
through the synthesis; the new register's clock leaf is the nearest
ungated one whose wires lie at M4 and below (13.2 um), not the nearest
(3.3 um), to keep M6 unchanged.

## Release 1.2

Release 1.2 is commit 2225be2. It hands over what chip integration still
lacked, and changes neither the RTL nor the testbench:

- Clock-path transition limits. Both levels' constraints hold every clock
  (`core_clk`, `lclk<i>` and the partition's `lclk`, `hclk`) to 65 ps at
  every tree pin in both modes, derived in the specification (section
  9.1) from the cells' characterized ranges, the duty cycle at 1.0 GHz and
  sign-off's 60 ps at register clock pins at TT. The tree stage aims at
  it, and the `clock_slew` check now judges every pin of every tree
  (buffers, gates, register and SRAM clock pins) at SS, TT and FF in both
  modes, in the partition, in the top with the partition's view and flat.
  `make check-clock_slew-open` shows it failing on a limit below the worst
  pin.
- Shift-mode timing views. `make handoff` writes each level's Liberty views
  of the shift mode at SS, TT and FF beside the functional ones, with
  their port budgets, and `make handoff-readback` reads all twelve back.
  The reset bounds are now moved to the clock ports less the capture
  clock's early arrival, which the views' arcs already hold (before, the
  top's shift view read `hresetn` 218 ps optimistic); this changes the
  functional budget files at the reset ports only.
- Spare cells. Each partition carries 300 spare cells (20 clusters) and the
  top 450 (30), 1,650 in all, about 1.5% of each level's placed cell area,
  placed by the flow after global placement and counted apart from the
  design's cells (specification, section 8.1; integration notes, section
  11). One reviewer, given only the specification and its new sections on
  clock transition and spare cells, worked three changes through them;
  the findings and their fixes are rows 22 to 29 of the design review.
- The compare points that sign-off's RTL check leaves to random runs are
  listed under Status.

Its first candidate, commit 8c6cad9, was built and judged from a clean
checkout into an empty build folder, at eight threads, with the steps
below in order (record `runs/fxr_release_1_2.rst`). Its hand-off
read-back failed on four of twelve views: the hand-off parasitics were
the flow's own extraction, which reads up to 10% less capacitance than
sign-off's on some nets of the 1.2 partition, and a reset bound moved to
the clock ports took the wrong register's insertion. Commit 2225be2 hands
off sign-off's parasitics, writes the top's views on them and moves the
bound by the view's own worst register; it changes nothing that `make
signoff` or the sign-off runs read, so the hand-off step was run again at
2225be2 on the same build, and then `make signoff` and `make handoff handoff-readback` ran again from a clean checkout of 2225be2 into an empty build. The figures of `runs/signoff.csv` come from
`signoff run --record` on both levels of a build of the same flow and
sources at eight threads, before the first candidate.

| Step | Result | Time |
|---|---|---|
| `make signoff` (8c6cad9) | exit 0: `fxr_lane` and `fxr_top` SIGNOFF PASS; every own check passes except `core_clock`, which is open and listed | 55 min |
| `make handoff handoff-readback` (8c6cad9) | exit 2: 38 files, reference check passed, the partition's functional view at SS failed (netlist 12.0 ps from sign-off) | 6 min |
| `make equiv-points` (8c6cad9) | exit 0: the top leaves 12 of 17,533 points to random runs, the final top proved equal at its outputs and pins | 1 min |
| `signoff run signoff/fxr_lane.toml --release` (8c6cad9) | SIGNOFF PASS (28 passed, 6 not applicable) | 7 min |
| `signoff run signoff/fxr_top.toml --release` (8c6cad9) | SIGNOFF PASS (30 passed, 4 not applicable) | 24 min |
| `make handoff handoff-readback` (2225be2, same build) | exit 0: 38 files, reference check passed, all twelve read-backs passed (views at most 3.9 ps above and 37.5 ps below the netlist, netlist within 2.4 ps of sign-off) | 6 min |
| `make signoff` (2225be2, clean checkout, empty build) | exit 0: `fxr_lane` and `fxr_top` SIGNOFF PASS; own checks as above; final DEFs equal the first candidate's | 52 min |
| `make handoff handoff-readback` (2225be2, clean checkout) | exit 0: 38 files, reference check passed, all twelve read-backs passed with the same figures | 5 min |

Power at 1.1 and 1.2, standard cells, from the project's `idle_power`
check. The new trees draw less than 1.1's (2.590 mW idle at SS on the same
sources without spares), and the partitions' spare flops and clock gates,
which sit on their clock trees, add about 0.29 mW with the leaf buffers
built for them:

| Figure | 1.1 | 1.2 | Target of 1.2 |
|---|---|---|---|
| Idle, SS | 2.719 mW | 2.977 mW | at most 3.40 mW |
| Idle, TT | 2.687 mW | 2.991 mW | |
| Full load, SS | 27.813 mW | 27.929 mW | at most 28.409 mW |
| Full load, TT | 34.224 mW | 34.444 mW | |
| Idle / full load, SS | 9.8% | 10.7% | at most 12.5% |
| Idle / full load, TT | 7.9% | 8.7% | at most 12.5% |

What 1.2 meets with a worse figure than 1.1 (every limit is met; the top
sink skew stays open against the specification's 20 ps):

- Idle power 2.977 mW at SS (2.719) and 2.991 mW at TT (2.687), full load
  27.929 mW (27.813): the partitions' spares on the tree.
- Setup at the partition 84.4 ps (86.9) and the top 107.0 ps (110.5);
  flat functional setup 111.4 ps (113.5).
- `lclk` skew at the capture flops 19.8 ps (19.5), top SLVT share 4.67%
  (4.50%), partition IR drop 0.36% (0.31%).

## Release 1.1

Release 1.1 is commit 06206fb. It recovers idle and full-load power with
two clock gates that the power breakdown of Release 1.0 called for
(`runs/fxr_power_breakdown.rst`): each SRAM port's clock runs only with
that port's enable, and the partition's 128-bit packed-word output
register sits behind a gate that opens only after a cycle that could move
its word. Function and cycle counts at the ports are unchanged: the benches
pass unchanged (the testbench is locked for this release), and `make
formal-pack` proves the gated register equal, in every cycle from the
second reset edge, to one loading on every edge, and its gate shut in idle.
The change was reviewed by one reviewer given only the specification and
the change (design review, section 4). The floorplans hold the outlines of
1.0, so the die areas are unchanged.

It was built and judged from a clean checkout of that commit into an empty
build folder, at eight threads, with the steps below in order (record
`runs/fxr_release_1_1.rst`). The figures of `runs/signoff.csv` come from
`signoff run --record` on both levels of a `make signoff` build of commit
93b054d (the same design and flow) at eight threads, before the release
commit.

| Step | Result | Time |
|---|---|---|
| `make signoff` | exit 0: `fxr_lane` and `fxr_top` SIGNOFF PASS; every own check passes except `core_clock`, which is open and listed | 60 min |
| `make handoff handoff-readback` | exit 0: 26 files, reference check passed, all six view read-backs passed | 4 min |
| `signoff run signoff/fxr_lane.toml --release` | SIGNOFF PASS (28 passed, 6 not applicable) | 8 min |
| `signoff run signoff/fxr_top.toml --release` | SIGNOFF PASS (30 passed, 4 not applicable) | 25 min |

Power at 1.0 and 1.1, standard cells unless stated, from the project's
`idle_power` check (sign-off's power check under the top bench's
`workload` and `idle` runs; 1.0: `make signoff` of Release 1.0's clean
checkout, commit 34f9d16; 1.1: `make signoff` of the clean checkout of
commit 06206fb) and the power breakdowns of each:

| Figure | 1.0 | 1.1 | Target of 1.1 |
|---|---|---|---|
| Idle, SS | 3.980 mW | 2.719 mW | at most 3.40 mW |
| Idle, TT | 4.245 mW | 2.687 mW | |
| Full load, SS | 28.409 mW | 27.813 mW | at most 28.409 mW |
| Full load, TT | 34.979 mW | 34.224 mW | |
| Idle / full load, SS | 14.0% | 9.8% | at most 12.5% |
| Idle / full load, TT | 12.1% | 7.9% | at most 12.5% |
| Top, idle / full load, SS | 1.621 / 8.517 mW | 1.068 / 7.903 mW | |
| One partition, idle / full load, SS | 0.590 / 4.973 mW | 0.413 / 4.977 mW | |
| Ungated core and lane clock trees, idle, SS (both levels) | 2.15 mW | 1.29 mW | |
| Free registers, idle, SS (both levels) | 1.31 mW | 0.83 mW | |
| Leakage, idle, SS (both levels) | 0.476 mW | 0.521 mW | |
| SRAMs (estimate), idle / full load, SS | 88.1 / 88.5 mW | 2.1 / 48.9 mW | |

What 1.1 does not meet, or meets with a worse figure than 1.0 (every limit
of the specification is still met, but for the top sink skew that was
already open):

- Top core sinks among themselves: 41.3 ps against 1.1's bound of 33.1 ps
  (and the specification's 20 ps). Missed; see Status.
- Core clock insertion 265.8 ps (251.9), skew across both levels 43.6 ps
  (40.8), partition core skew 22.9 ps (21.2), `lclk` skew at the capture
  flops 19.5 ps (18.2): the gated trees are deeper by the new gate stage.
  The slice registers' `core_clk` arrival moves from 229.6 to 245.4 ps mean
  at SS (integration notes, section 3.3), which the framer's tree follows.
- Hold at the top 4.8 ps (10.1 ps), at FF on a scan path; flat hold the
  same 4.8 ps.
- Setup at the partition 86.9 ps (88.2) and the top 110.5 ps (112.0).
- SLVT share at the top 4.50% (1.64%): timing repair on the new tree
  places more SLVT cells; leakage rises by 0.045 mW at SS.
- Partition mutants 27 of 30 (29 of 30): two mutants of the new gate
  change only when it opens; the packer proof refuses both (plan section
  11.1).
- Partition full load 4.977 mW (4.973): its gated part now holds the
  packed-word registers and their subtree; the block's full load falls.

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
of the functional and (since 1.2) the shift mode with a port-budget file
for each, final netlist, sign-off's extracted parasitics (since 1.2; one
file serves every corner, as the kit has one set of extraction rules),
each mode's constraints as written from the final layout, and the scan
chains. The integration notes (section 10) list the
files and what the views leave out, and `runs/fxr_handoff.rst` records the
read-back of the views against the netlists and sign-off. The per-lane
capture skew report is `runs/fxr_lane_capture_skew.rst`.

## Status

Release 1.5 (commit 0012ed6), the 1.25 GHz grade with the two faults of
section 15 of the specification mended, is signed off: `make signoff` from a clean checkout of that commit ends
with both levels SIGNOFF PASS, every own check passing but the top's own
core sink skew (40.2 ps against 20 ps, open under the row
`core_clock.top_skew_ps`), and the floorplan and spare checks passing;
its hand-off set reads back twelve of twelve views. It is
the only release that carries the mend; Releases 2.0, 1.4.1 and 1.3 have
both faults (section "Release 1.5").

Release 2.0 (commit 6f69619), the 1.25 GHz grade in the column outline,
is signed off: the whole sign-off runs of `fxr_lane_2_0` and `fxr_top_2_0`
end in SIGNOFF PASS in `make signoff-2.0` and in their release runs from a
clean checkout, and every target of its table is met but two, both listed
in `signoff/pending` with their figures and causes: the top's own core
sink skew (37.1 ps against 20 ps, after three attempts on its tree), and
the hand-off read-back of the top's two SS views, whose slice and scan
outputs read 41.5 ps below the netlist against the read-back's 40 ps (ten
of twelve views pass). Its layouts come from the same flow scripts as the
other releases, whose rebuilt DEFs still match `eco/release_1_4.sha1` and
`eco/release_1_2.sha1`.

Both grades are signed off. Before Release 1.5 the 1.25 GHz grade was
Release 1.4.1 (commit 9443da2), the layouts of Release 1.4 (commit ac2bf02) with corrected top
timing views: the whole sign-off runs of `fxr_lane_1_4` and `fxr_top_1_4`
on its layouts end in SIGNOFF PASS, and so do its release runs, and its
hand-off set reads back twelve of twelve views. The 1.0 GHz grade is
Release 1.3 (commit 213401e): the whole sign-off runs of `fxr_lane_1_3`
and `fxr_top_1_3` on the changed 1.2 layouts end in SIGNOFF PASS, and
`make signoff-1.3` signed it off again in Release 1.4.1's runs; its
metal change now stands outside the build, in `eco/release_1_3`, and runs
at commit 1884e19. Release 1.2 stays commit 2225be2 and can be signed off again with
`make signoff-1.2`; Releases 1.1 and 1.0 stay commits 06206fb and
34f9d16. The hand-off sets that main now builds for Releases 1.3 and 1.2
carry the corrected views, whose `hwdata` setup arcs moved by up to 4.4 ps
(TT) against the sets released at those commits.

The item below stays open, in `signoff/pending` with its figure. It is one
of the project's own checks, which sign-off does not make:

- Skew among the top's own core sinks: 34.7 ps at the 1.25 GHz grade,
  with its core tree built from SLVT buffers (the tree that the builder
  chose itself at 0.8 ns gave 43.8 ps), and 38.1 ps at 1.0 GHz, against
  20 ps (1.2:
  40.7 ps, 1.1: 41.3 ps, 1.0: 33.1 ps); 1.3's new sink on leaf 36 moved
  the earliest arrival 2.5 ps later. It moves by several picoseconds with any change
  of placement: the same sources without spare cells gave 43.0 ps. The
  tree builder reaches the partitions' arrival by depth, so some 160 to
  180 ps of tree lies below its first split, where early arrivals run about
  15% below late ones. With 1.1's 32 SRAM port gates in the tree, the
  latest and earliest registers share only its second level: the pair's
  skew is 26.7 ps at the tree stage and 41.9 ps after global routing, where
  another register becomes the earliest. Leaving the routed tree without
  its post-route balancing gave 42.6 ps. For 1.0, SLVT clock buffers and a
  trunk at the sinks' centre gave 35 to 39 ps, and a designed trunk with a
  two-level H-tree 42.2 ps at the tree stage (record
  `runs/fxr_top_core_tree.rst`). The skew needs under about 100 ps of
  unshared depth below the split.

Six mutants survive the benches, three of the partition's and three of the
top's, each listed with its reason in the plan's verification section
(section 11.1). Two are new in 1.1 and change only when the packer's output
gate opens; the packer proof refuses both, and the testbench, locked for
this release, could not take a test for them. The partition's FIFO read
valid changes only data that is not valid. The saturation compare of a
16-bit error counter needs some 0.59 s of simulated time. A live bit of the
alignment-error counter needs 512 alignment errors, and by analysis no
input sequence makes one. The reassembly write-address load is redundant
behind its clock gate.

Weaknesses that do not fail a check are listed here. The layout tool's
timing-model writer leaves out a cell's output-to-output arcs; the view
step corrects each arc by what the timer finds with and without them, a
stand-in listed in `signoff/pending` (row `timing_view_writer`). The
correction compares the views' clock-to-output arcs but moves none: the
writer gives them without derates and against the whole load of the
output net, so against the timer's underated figure at the external load
they read up to 9.5 ps low (late) and high (early); the read-back, with
the user's derates and loads, reads every output port below the netlist. The SRAMs have a
typical view only, so their timing and power are estimates, and so is the
SRAM power saving of 1.1. The top's worst hold, 7.7 ps at FF on a scan
path, is the smallest margin of the release. The timing views carry no
credit for the clock path shared with a port budget's reference pin, so
ports timed against a tree's mean arrival read up to 37.5 ps low in them
(SS, top), near the read-back's 40 ps limit. The partition's views are
written on the flow's own extraction, since the top's layout is built on
them, and read up to 3.8 ps above timing on sign-off's parasitics, which
the hand-off set carries (SS, limit 5 ps). Neither mode's view times
`scan_en` or `scan_mode`, so the change between shift and capture has no
view. Sign-off's configuration takes one partition view per corner, not
per mode, so the top's sign-off times its shift mode with the partition's
functional views; the project's `flat_timing` check times the shift mode
with both levels' netlists.

Sign-off's RTL check leaves some compare points to random simulation. On
the layouts of Release 1.3 the partition leaves none and the top 12 of
17,536, the same `u_regs.in_use_count[1]` to `[6]` and
`u_regs.response_data[9]` to `[14]` as 1.2 (record
`runs/fxr_equiv_points_1_3.rst`; 1.2's in `runs/fxr_equiv_points.rst`).
They hold the shadow map's in-use count, which synthesis builds from full
adders, and the check's solver gives up on them after 3,000 conflicts. The
equivalence checker proves the changed top equal to its RTL in two steps
through the 1.3 synthesis (`make eco-top-eq`), at the outputs and pins
rather than register by register; its direct comparison of the two ends
inconclusive. Sign-off's `equiv` check compares both changed layouts with
the 1.3 synthesis register by register and passes.

The top's spare cells hold 438 of 450 after Release 1.3; near the used
clusters 14 and 15 eight kinds now reach 61.3 um of the core's north edge,
against the 40 um of the specification's section 8.1. The top's unused spare flops keep their clock
pins tied, and a change there joins one to the nearest ungated leaf of its
clock, which lies up to 62.2 um from a cluster east of the partitions and
up to 155.0 um (`core_clk`) and 299.4 um (`hclk`) from the five clusters
in the port strip. Release 1.3's new register, the gates ahead of it and
the lanes' new branches have no scan coverage, and test patterns of 1.2
no longer apply (integration notes, section 12).

## Building and checking

Everything is driven by make from a clean checkout; results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the FIFO pointer proof, the function checks of both levels (bench, coverage, mutants) of Release 1.2 at 1.0 GHz and of Release 1.5 at 0.8 ns, the bench and coverage of Release 1.4.1's top, Release 1.5's new cases failing on the 1.3 RTL (and that comparison refusing a wrong list), the partition through placement with its floorplan and scan check and the equivalence of its netlist at both grades and in the column outline (with the check refusing a lane pin on the west edge), the early constraint checks of every level, the timing-view correction on its smallest case with its refusals, and the own checks' pending rule on its cases |
| `make lane-signoff` | the partition from its sources to GDS, then its whole sign-off |
| `make top-final top-gds` | the top through clock trees, routing and GDS |
| `make signoff` | Release 1.5, the 1.25 GHz grade with the mend: both levels from the 1.3 sources and `eco/release_1_5.patch` to GDS at 0.8 ns in `build/release_1_5`, the sign-off command on each, the project's own checks and the floorplan and spare checks |
| `make fix-bench-base`, `make fix-bench-base-open` | Release 1.5's benches on the 1.3 RTL (the runs with the new cases fail, the others pass), and the comparison refusing a wrong list |
| `make handoff-1.5 handoff-readback-1.5` | Release 1.5's hand-off set in `build/release_1_5/handoff` and its read-back |
| `make signoff-1.4` | Release 1.4.1: both levels from the 1.3 sources to GDS at 0.8 ns in `build/release_1_4`, held to the checksums of Release 1.4's DEFs, then the same checks |
| `make signoff-2.0` | Release 2.0, the grade in the column outline: both levels to GDS in `build/release_2_0`, the sign-off command on each, the project's own checks and the floorplan and spare checks |
| `make layouts-2.0`, `make derivative-2.0 T=target` | the derivative's layouts, or any flow target on its build (`FXR_OUTLINE=column`, `FXR_CORE_PERIOD=800`) |
| `make handoff-2.0 handoff-readback-2.0` | the derivative's hand-off set in `build/release_2_0/handoff`, with its capture skew report and idle ratio, and its read-back |
| `make lane-check-2.0`, `make lane-check-2.0-open` | the derivative's placed partition against the column outline's rules, and the check refusing a lane pin on the west edge |
| `make signoff-1.3` at commit 1884e19 | Release 1.3, the 1.0 GHz grade: the 1.2 layouts held to their checksums, the metal change, sign-off and own checks; its scripts are kept in `eco/release_1_3`, outside the build |
| `make signoff-1.2` | Release 1.2: both levels from the sources to GDS at 1.0 GHz, sign-off and own checks |
| `make layouts-1.4`, `make grade-1.4 T=target` | the grade's layouts, or any flow target on the grade's build (`FXR_CORE_PERIOD=800`) |
| `make handoff-1.4 handoff-readback-1.4` | the grade's hand-off set in `build/release_1_4/handoff` and its read-back |
| `make view-case`, `make view-correct-open` | the view step's correction of the timing views on its smallest case, and refusing bad figures |
| `make own-checks` | the project's own checks: flat timing, lane capture spread, core clock, utilization, SLVT share, clock slew, idle power, scan shift and the four-state reset check; a failed check is open only where each figure that it missed has its own row `CHECK.FIGURE` in `signoff/pending` |
| `make own-checks-open-case` | that rule on hand-written logs and pending lists, each with the verdict it must get |
| `make handoff` | the hand-off set of both levels in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF of the functional and the shift mode with port budgets for each, netlist, parasitics, each mode's SDC as read, scan chains) and its reference check |
| `make handoff-readback` | each level's Liberty views of both modes timed under their port budgets, against the hand-off netlist and the last sign-off run |
| `make check-clock_slew-open` | the clock slew check on the last layouts against a limit below their worst pin, which must fail |
| `make equiv-points` | the compare points that sign-off's RTL check leaves to random runs, from the last sign-off runs, into `runs/fxr_equiv_points.rst`, with the equivalence job of the final top (`make top-eq`) |
| `make lane-skew-report` | the per-lane capture skew report from the signed-off layouts |
| `make slice-clock` | the `core_clk` arrival at the slice output registers at SS, TT and FF |
| `make formal` | the FIFO pointer code proof at every depth from 6 to 12, and the packer output gate proof with its three refused copies |
| `make power-breakdown` | power of both levels by clock domain and part, from the idle power check's runs |
| `make wait-states` | the wait states of a core-domain access behind another over clock phase and crossing delay, on Release 1.5's RTL (about 1,400 short simulations; an analysis, not a test; `runs/fxr_wait_states.rst`) |
| `make help` | every target |

CI runs `bash .ci/run`, which calls `make ci`. Its last run, from a fresh
clone with an empty HOME at af53684, passed in 942 s.

## Tools

The project needs the sign-off command `signoff`, whose verdict alone signs
a level off, and the team's synthesis, layout, simulation and equivalence
tools, with OpenROAD, KLayout, Verilator, SymbiYosys and Yosys for the
rest. `tools/README.rst` names the tools, their versions and which of them
runs each step; everything that names them lives in `tools/`.
