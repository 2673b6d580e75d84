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
parser, Dombay-FXR interface and registers, the integration notes of the
lane partition and the design review). Runs and their records are in
`runs/`.

## Targets and results

The table below gives each target of the specification against the last
measurement. "Partition" figures come from the whole sign-off run of
`fxr_lane` at commit 022fdc9 (SIGNOFF PASS); "top" figures from the runs
named in `runs/` (records `fxr_top_route.rst` and `fxr_top_signoff.rst`,
the latter the whole top run at commit 0f171ca).
SRAM figures rest on the kit's typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice words per 1,000 core cycles at 400G | at least 820 | 828 | top bench `test=workload` |
| Lane pin to slice output | at most 28 cycles | 18 cycles | top bench `test=workload` |
| Setup, functional, SS with 5% OCV | slack at least 0 | partition +227.6 ps; top +102.9 ps | sign-off, `slack` |
| Hold, every mode, SS/TT/FF | slack at least 0 | partition +9.9 ps (shift, FF); top shift mode -111 ps at the lane inputs (open) | sign-off, `slack` |
| Lane capture spread, end to end | at most 120 ps | 91.8 ps on the final layouts (37.1 ps before the partition's delay chains) | own check `lane_capture_skew` |
| Lane clock insertion / skew | 350 ps / 80 ps | 228.7 ps / 23.1 ps | own check `lane_capture_skew` |
| Core clock insertion across both levels | at most 595 ps | 348.2 ps | own check `core_clock` |
| Core clock skew across both levels | at most 100 ps | 60.6 ps | own check `core_clock` |
| Top core sinks among themselves | at most 20 ps | 57.1 ps (open) | own check `core_clock` |
| Idle power / full load | at most 15% | 16.7% SS, 16.2% TT before the top's gating (open) | own check `idle_power` |
| SLVT share | at most 35% | 0.02% partition, 1.42% top | own check `slvt_share` |
| Static IR drop | 1.0% partition, 2.0% top | 0.27% partition; 1.77% top | sign-off, `ir` |
| Starting utilization | 59% partition, 53% top | 59.00%, 53.01% (final 63.7%, 55.5%) | own check `utilization` |
| Partition cells (planned 24,000) | | 10,623 synthesized, 12,171 placed | sign-off, `size` |
| Top logic cells (planned 17,000) | | about 14,000 synthesized | synthesis |
| Partition outline | 4:1 | 119.2 um x 31.9 um | sign-off, `placement` |
| Top outline | 1.7:1 | 268.4 um x 159.3 um | sign-off, `placement` |
| Plain channels between partitions | at most 10 um | 8.1 um | floorplan check |


## Status

The partition `fxr_lane` is signed off: its whole sign-off run ends in
SIGNOFF PASS (commit 022fdc9). The top `fxr_top` is routed with no router
marker or DRC marker, meets setup in every mode and corner and its static
drop limit, but it is not signed off.
Its open items stand in `signoff/pending`, each with its figure:

- Shift-mode hold at the 644 lane inputs of the top (-111 ps at SS). The
  shift-mode input delay of 0 counts from the pin, while the capture flops
  sit about 190 ps down their lane tree. A chain of delay cells before each
  partition pin met it unrouted; it is the next fix.
- Skew among the top's own core sinks (57.1 ps against 20 ps).
- The idle-power ratio (16.7% at SS) was measured before the top's map
  copies, counters, addresses and bus holding registers were gated; the
  gated layouts are not measured yet.
- Flat shift-mode hold at FF (-5.8 ps) on the layouts before the
  partition's delay chains.

The locked cell limits (48,000 and 34,000) are twice the specification's
planned sizes, which is listed as well. RTL is not frozen yet; coverage
runs in CI already and passes at both levels. `make signoff` is in place
but has not yet been run end to end from a clean checkout; `make
lane-signoff` has, and gave the partition's passing run.


## Building and checking

Everything is driven by make from a clean checkout; results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the FIFO pointer proof, the function checks of both levels (bench, coverage, mutants), the partition through placement with its floorplan and scan check and the equivalence of its netlist, and the early constraint checks of both levels |
| `make lane-signoff` | the partition from its sources to GDS, then its whole sign-off |
| `make top-final top-gds` | the top through clock trees, routing and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each and the project's own checks |
| `make own-checks` | the project's own checks: flat timing, lane capture spread, core clock, utilization, SLVT share, clock slew, idle power, scan shift and the four-state reset check |
| `make formal` | the FIFO pointer code proof at every depth from 6 to 12 |
| `make help` | every target |

CI runs `bash .ci/run`, which calls `make ci`.

## Tools

The project needs the sign-off command `signoff`, whose verdict alone signs
a level off, and the team's synthesis, layout, simulation and equivalence
tools, with OpenROAD, KLayout, Verilator, SymbiYosys and Yosys for the
rest. `tools/README.rst` names the tools, their versions and which of them
runs each step; everything that names them lives in `tools/`.
