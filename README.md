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

![Top level after routing and its ECO](runs/recorder_dcf_route.png)

The tile is signed off: `signoff run` on its final database ends with
`SIGNOFF PASS dcf_tile`. The top is **not signed off**. On the second closure
run's final database its `signoff run` passes every item but two: port skew
at SS (54.7 ps against 45.2 ps, one feeder port register on a late clock
leaf), and the lvs wells item, a fault of the command. Both are listed in
`signoff/pending`, the wells row with the own check that stands in. Its
verdict line reads `SIGNOFF FAIL` with equivalence, the RTL check and the
gate-level bench among the failed checks as well, because their pending rows
from the first closure run no longer matched a failure. Those rows are
removed, and a `--only clocks,lvs` run with the new list reads both items as
open.

The second closure run (`runs/closure_run2.rst`) was not one uninterrupted
`make signoff` either. Both levels were built from an empty build folder on
a fresh clone of `9ef5d8b`, and the tile was signed off inside the run. The
top's ECO stopped it, because two partial reroutes stopped with DRT-1231 and
the whole reroute after them in the same session ended with 238 markers. The
ECO was then run again in a session of its own with the whole reroute, which
is now the stage's default (`5fed002`), and the top's sign-off, the own
checks and the hand-off followed in the same build folder.

## Targets

Figures are from the second closure run (`runs/closure_run2.rst`): both
levels built by `make signoff` on a fresh clone of commit `9ef5d8b` with an
empty build folder, the top's ECO run again on its own, and both sign-off
runs at commit `5fed002`. "Tile sign-off" and "Top sign-off" are its
`signoff run` on each level's final database, and "own checks" its
`make checks` on both final databases. Slack is at SS with 27 ps setup and
8 ps hold uncertainty and 5% derates; hold is also at FF.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 8 samples per cycle | 8.000 | bench `test=workload` (signoff bench check) |
| latency, code to sample | at most 44 cycles | 34 | bench `test=workload` |
| bit-exact output | against the model | all lanes of every bench run on the RTL, and of every gate-level run on the synthesised and final netlists of both levels | Tile sign-off, Top sign-off |
| setup, tile | met | +19.5 ps SS (func); every mode and corner met | Tile sign-off |
| hold, tile | met | +9.2 ps FF, +21.4 ps SS, func and shift | Tile sign-off |
| setup, top | met | +10.3 ps SS (func); every mode and corner met | Top sign-off |
| hold, top | met | +6.7 ps FF, +14.8 ps SS, func and shift | Top sign-off |
| tile-to-tile flat timing, full row | met | SS: setup +12.3 ps, hold +20.0 ps; FF: setup +252.6 ps, hold +6.7 ps (tile-to-tile links alone: setup +124.6 ps SS, hold +31.8 ps FF) | own check `flat_timing` |
| skew across the hierarchy | 100 ps | 97.1 ps SS, 53.4 ps FF over every register and SRAM clock pin of the row | own check `clock_skew` |
| clock skew inside each level | | tile 36.0 ps, top 79.4 ps (signoff clocks); port skew tile 19.6 ps, **top 54.7 ps against 45.2 ps (fails)** | Tile sign-off, Top sign-off |
| SLVT share | at most 25% of cells | tile 2.5%, top 2.4%, row 2.5% of 218,387 cells | own check `slvt_share` |
| facing tile pins | zero offset | 756 of 756 pairs at zero offset | own check `pin_alignment` |
| utilization, top | 56% at first placement | 55.8% placed (own check) | own check `utilization` |
| outline, top | at most 99,800 um2 | 98,681 um2 (361.152 x 273.24 um) | Top sign-off (goal) |
| DRC, LVS | clean | tile: drc and lvs pass; top: drc passes (0), lvs open on the wells item only (tool) | Tile sign-off, Top sign-off |
| top size | about 16,000 cells | 17,281 placed, 20,657 routed (2,164 of them hold buffers, 1,500 at SRAM inputs) | second closure run |
| input delay, ADC codes | 362 ps | in the SDC, held by `signoff` sdc and `--early` | Top sign-off, CI |
| output delay, test bits | 362 ps | in the SDC | Top sign-off, CI |
| output delay, decimator | 407 ps | in the SDC | Top sign-off, CI |
| AXI input and output delay | 904 ps | in the SDC | Top sign-off, CI |
| static IR drop | 2% top, 1% tile | top 1.55% (10.8 mV, estimate: typical-only SRAM power), tile 0.42% (2.9 mV) | Top sign-off, Tile sign-off |
| utilization, tile | 62% at first placement | 62.3% placed (3,056 um2 of cells and taps in a 4,909 um2 core), 65.6% routed | own check `utilization`, Tile sign-off |
| outline, tile | at most 5,360 um2 | 5,255 um2 (38.016 x 138.24 um) | Tile sign-off (goal) |
| tile size | about 22,000 cells | 23,262 placed, 24,703 routed | second closure run |

## Sizes

| level | die | core | cells, final | cell area, final |
|---|---|---|---|---|
| `dcf_tile` | 38.016 x 138.24 um | 36.072 x 136.08 um (4,909 um2) | 24,703 | 3,181 um2 |
| `recorder_dcf` | 361.152 x 273.24 um | 358.992 x 271.08 um (97,316 um2, 92,299 um2 less the seven tile channels) | 20,657 top cells, 8 tiles, 6 SRAMs | 2,918 um2 of top cells, 42,042 um2 of tiles, 6,671 um2 of SRAMs |

The tiles stand on a 43.2 um pitch with 5.184 um channels. The SRAM logic
channels are 12.224, 12.224 and 8.920 um wide.

## Release

Release 1.0 is not made. Its bar is a `make signoff` from a fresh clone that
runs through and signs off both levels, and the second closure run did
neither: its top ECO stopped the run (since fixed in `5fed002`), and the top
fails port skew. The hand-off views of the second closure run's final
databases were written by `make handoff` and read back (`runs/closure_run2.rst`,
section Hand-off), and are described in `doc/integration.rst`. They are not
a release. Since that run the SRAM clock buffers have delay chains of their
own in the top's tree stage, so the next `make signoff` builds a different
top clock tree.

## Running

The test command is `make test`, which `.ci/run` calls. It runs the model's
tests, the bench, coverage and mutants of both levels through `signoff`, the
tile's flow through global placement with its checks (constraints, placement,
supplies, floorplan, pins and scan chains), the top's synthesis, and
`signoff run --early` on both levels.

`make signoff` rebuilds both levels from synthesis to GDS (`make layout`,
with the ECO stages of both levels), runs `signoff run`
on each with `--record` (the tile's beside the top's layout), runs the own
checks (`make checks`) beside the top's sign-off, and writes the hand-off
views (`make handoff`: GDS with the tile merged in, LEF, SS and FF Liberty,
netlist, SPEF of each corner, SDC of each mode and corner with every port
delay as a number, the tile's views for a flat run, the tile-pin alignment
report, and a read-back of every view). Each step writes its start and end to
`build/stage_times.log`. It takes hours and runs outside CI. Other targets:
`make model`, `make function`, `make tile-place`, `make tile-views`,
`make top-place`, and each stage in `flow/dcf_tile` and `flow/recorder_dcf`
(`place`, `cts`, `grt`, `route`, `eco`, `final`, `views`). Every result goes
to `build/`.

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
| `doc/` | specification, interface, design review, budgets, top floorplan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and its reference model |
| `model/` | bit-exact Python model and its tests; `make_vectors.py` writes `tests/cases/` |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `checks/` | own checks: flat row timing, hierarchy skew, SLVT share, pin alignment, utilization, position strap, tile layout in the top's GDS, four-state and scan shift runs; read-back of the hand-off views |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for `signoff` |
| `runs/` | run table, run records, pictures |

## Open items

- The top's lvs check fails its wells item. The check takes a GDS cell as a
  tap only if its name is a master of the top's own database with the class
  WELLTAP. The tile's taps are `TAPCELL_ASAP7_75t_L` (the tile's first Vt is
  LVT), and the top holds only `TAPCELL_ASAP7_75t_R`, so the n-wells inside
  the tiles read as reaching no tap. The tile's own lvs passes wells, and
  `checks/tile_layout.py` shows that the tile in the top's GDS is exactly the
  layout that the tile's sign-off passed. It is listed in `signoff/pending`
  as a fault of the command.
- The top fails port skew at SS: 54.7 ps against 45.2 ps, from one feeder
  port register (`u_feeder.history_stage1[26]`) on a clock leaf 28 ps later
  than the other feeder port registers. It met the limit (29.8 ps) in the
  first closure run, whose SRAM clock lead was 65 ps. The SRAM clock
  buffers had loaded that leaf's latency chain. They now have delay chains
  of their own, which put the late registers 54 ps earlier at the tree stage
  (`runs/closure_run2.rst`). Routed on a copy, that tree has no late tap, but
  its SRAM clock pins arrive so early at SS that the row would spread over
  about 119 ps against the 100 ps limit. The SRAM chains, aimed at the fast
  corner only, must also be held to the slow corner before the next
  `make signoff`.
  Listed in `signoff/pending`.
- The SRAM clock lead trades hold buffers against the hierarchy's skew. At
  65 ps the SRAM inputs needed 9 hold buffers and the skew was 175.5 ps; at
  30 ps they need 1,500 and the skew is 97.1 ps against 100 ps. No lead in
  between has been tried.
- The top's ECO routes every net again. Its partial reroute
  (`ECO_INCREMENTAL=1`) stopped with DRT-1231 on an untouched scan enable
  pin in every run on the taller outline (`runs/top_eco_incremental.rst`,
  `runs/closure_run2.rst`), so a metal-only ECO has no working route stage.
- `make signoff` has not yet run through from a fresh clone in one piece
  (`runs/closure_run.rst`, `runs/closure_run2.rst`).
- The tile's mutant score is 26 of 30 (bar 85%). The survivors are clock-gate
  enables of delay stages past the strap's tap, the block update's gate in
  tiles 0 to 6 and reset values that only resets shorter than the specified
  four cycles expose; the bench may not name nets inside the design, so no
  test at the ports reaches them (`runs/tile_mutants.rst`).
- The filter's state format (20 bits, 10 fraction bits) cannot hold poles
  with `A8` near 511: rounding noise integrated by the loops leaves the range
  (specification, section Exact arithmetic).
- The locked limits give `cells = 44000` for the tile and `32000` for the top,
  twice the requirements' 22,000 and 16,000 cells. The run records compare
  the placed counts with the requirements' figures.
- SRAM timing and power rest on the kit's typical-only SRAM views, so paths
  that touch an SRAM and the top's power and IR figures are estimates.
