# Recorder-DCF

Recorder-DCF is the digital cancellation filter of one receive chain of a
cascaded continuous-time sigma-delta ADC. It takes the stage-1 and stage-2
codes of the modulator as eight polyphase lanes per cycle at 1.10592 GHz,
combines them into one 16-bit sample per lane, and keeps its coefficients
matched to the analog loop with a background calibration (PRBS test sequence,
capture into SRAM, sign-data correlator, LMS fit and coefficient calculator).
It is built on ASAP7 as eight identical hardened tiles (`dcf_tile`, one lane
each) in a row under a top level (`recorder_dcf`) that holds the feeder, the
calibration engine with six SRAMs, the coefficient writer and an AXI4-Lite
register file.

![Top level after routing and its two ECO rounds](runs/recorder_dcf_route.png)

The tile is signed off: `signoff run` on its final database ends with
`SIGNOFF PASS dcf_tile`. The top is **not signed off**. Its `signoff run` on
the final database leaves one item open, the lvs check's wells item, which is
a fault of the command at a hierarchical top (it does not see the taps inside
the hardened tile) and is listed in `signoff/pending` with the own check that
stands in. The tile's utilization is above the plan's 62%, which the own
utilization check reports as a miss.

## Targets

Figures are from the runs named in the last column (records in `runs/`).
Slack is at SS with 27 ps setup and 8 ps hold uncertainty and 5% derates;
hold is also at FF. "Tile sign-off" is `signoff run` on the tile's final
database (`runs/tile_signoff.rst`), "Top sign-off" the same on the top's final
database after its second ECO round (`runs/top_signoff.rst`), and "own
checks" is `make checks` on those two final databases (`runs/checks_final.rst`).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 8 samples per cycle | 8.000 | bench `test=workload` (signoff bench check) |
| latency, code to sample | at most 44 cycles | 34 | bench `test=workload` |
| bit-exact output | against the model | all lanes of 12 runs, RTL and final netlists | signoff bench and gatesim, both levels |
| setup, tile | met | +8.4 ps SS (func); every mode and corner met | Tile sign-off |
| hold, tile | met | +9.8 ps FF, +22.7 ps SS, func and shift | Tile sign-off |
| setup, top | met | +7.4 ps SS (func); every mode and corner met | Top sign-off |
| hold, top | met | +8.3 ps FF, +12.8 ps SS, func and shift | Top sign-off |
| tile-to-tile flat timing, full row | met | SS: setup +5.2 ps, hold +21.0 ps; FF: setup +300.1 ps, hold +6.4 ps (tile-to-tile links alone: setup +110.7 ps SS, hold +23.2 ps FF) | own check `flat_timing` |
| input delay, ADC codes | 362 ps | in the SDC, held by `signoff` sdc and `--early` | Top sign-off, CI |
| output delay, test bits | 362 ps | in the SDC | Top sign-off, CI |
| output delay, decimator | 407 ps | in the SDC | Top sign-off, CI |
| AXI input and output delay | 904 ps | in the SDC | Top sign-off, CI |
| skew across the hierarchy | 100 ps | 86.2 ps SS, 60.7 ps FF over every register and SRAM clock pin of the row | own check `clock_skew` |
| clock skew inside each level | | tile 36.8 ps, top 67.3 ps (signoff clocks) | Tile sign-off, Top sign-off |
| SLVT share | at most 25% of cells | tile 1.3%, top 2.4%, row 1.4% | own check `slvt_share` |
| static IR drop | 2% top, 1% tile | top 1.55% (10.8 mV, estimate: typical-only SRAM power), tile 0.38% (2.6 mV) | Top sign-off, Tile sign-off |
| facing tile pins | zero offset | 756 of 756 pairs at zero offset | own check `pin_alignment` |
| utilization, tile | 62% at first placement | **66.3%** placed (3,049 um2 of cells and taps in a 4,597 um2 core), 69.6% routed | own check `utilization`, Tile sign-off |
| utilization, top | 56% at first placement | 56.5% placed (48,811 um2 of tile, SRAM and cell area over 86,409 um2 of core less channels) | own check `utilization` |
| DRC, LVS | clean | tile: drc and lvs pass; top: drc passes, lvs open on the wells item only (tool) | Tile sign-off, Top sign-off |
| tile size | about 22,000 cells | 23,223 placed, 24,578 routed | Tile routing, second pass |
| top size | about 16,000 cells | 17,213 placed, 22,319 routed (3,969 of them hold buffers) | Top routing, second pass |

## Sizes

| level | die | core | cells, final | cell area, final |
|---|---|---|---|---|
| `dcf_tile` | 38.016 x 129.6 um | 36.072 x 127.44 um (4,597 um2) | 24,578 | 3,165 um2 |
| `recorder_dcf` | 361.152 x 255.96 um | 358.992 x 253.8 um (91,112 um2, 86,409 um2 less the seven tile channels) | 22,319 top cells, 8 tiles, 6 SRAMs | 3,031 um2 of top cells, 39,415 um2 of tiles, 6,671 um2 of SRAMs |

The tiles stand on a 43.2 um pitch with 5.184 um channels. The SRAM logic
channels are 12.224, 12.224 and 8.920 um wide.

## Running

The test command is `make test`, which `.ci/run` calls. It runs the model's
tests, the bench, coverage and mutants of both levels through `signoff`, the
tile's flow through global placement with its checks (constraints, placement,
supplies, floorplan, pins and scan chains), the top's synthesis, and
`signoff run --early` on both levels.

`make signoff` rebuilds both levels from synthesis to GDS (`make layout`,
with the tile's ECO stage and the top's two ECO rounds),
runs `signoff run` on each, runs the own checks (`make checks`) and gathers
the hand-off views (`make handoff`: GDS, LEF, SS and FF Liberty, netlist,
SPEF, SDC and the tile-pin alignment report). It takes hours and runs outside
CI. Other targets: `make model`, `make function`, `make tile-place`,
`make tile-views`, `make top-place`, and each stage in `flow/dcf_tile` and
`flow/recorder_dcf` (`place`, `cts`, `grt`, `route`, `eco`, `final`,
`views`). Every result goes to `build/`.

Tools that the project needs, all installed on the machine image:

- `signoff`, the project's sign-off command (configured in `signoff/`);
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`);
- Verilator 5 for the bench and the scan shift run, Icarus Verilog for the
  four-state run; Python 3 for the model;
- KLayout's Python module for the layout pictures.

## RTL freeze

RTL is frozen at commit `b94fcf7`. From there on the RTL changes only for a
reason from a report, a review or a failing test, and each change says which.
The last changes before the freeze came from a second review of the plan and
from the model's bias measurement (`runs/review_changes.rst`).

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, budgets, top floorplan |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and its reference model |
| `model/` | bit-exact Python model and its tests; `make_vectors.py` writes `tests/cases/` |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `checks/` | own checks: flat row timing, hierarchy skew, SLVT share, pin alignment, utilization, position strap, tile layout in the top's GDS, four-state and scan shift runs |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for `signoff` |
| `runs/` | run table, run records, pictures |

## Open items

- The top's lvs check fails its wells item: it counts the 1,888 n-well
  strips of the eight tiles (236 a tile) as reaching no tap, since it traces
  the hardened tile only to its pins. The taps are in the tile (1,181 in
  each), the tile's own lvs passes wells, and `checks/tile_layout.py` shows
  that the tile in the top's GDS is exactly the layout that the tile's
  sign-off passed. It is listed in `signoff/pending` as a fault of the
  command.
- The tile's utilization is 66.3% at placement against the plan's 62%, on
  the outline that the top's floorplan is built around. The residue rows of
  the block loops and the repairs took the extra area. Meeting 62% needs a
  core about 0.5 um wider in every tile, and the row and the top's
  floorplan with it.
- The tile's mutant score is at the bar (26 of 30). It fell to 25 in an
  earlier run when one equivalence proof ran out of time, so its row stays
  in `signoff/pending` as a fault of the command.
- The filter's state format (20 bits, 10 fraction bits) cannot hold poles
  with `A8` near 511: rounding noise integrated by the loops leaves the range
  (specification, section Exact arithmetic).
- The locked limits give `cells = 44000` for the tile and `32000` for the top,
  twice the requirements' 22,000 and 16,000 cells. The run records compare
  the placed counts with the requirements' figures.
- SRAM timing and power rest on the kit's typical-only SRAM views, so paths
  that touch an SRAM and the top's power and IR figures are estimates.
