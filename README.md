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

![Top level after its first routing](runs/recorder_dcf_route_first.png)

The design is **not signed off**. The tile has been taken through the clock
tree, routing and an ECO stage to GDS; the top has been routed once, from the
RTL before its last change and with tile views from the placed tile. The full
`signoff run` and the own checks have not yet run on a matching pair of routed
levels. RTL freeze is declared below.

## Targets

Figures are from the runs named in the last column (records in `runs/`).
Slack is at SS with 27 ps setup and 8 ps hold uncertainty and 5% derates;
hold is also at FF.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 8 samples per cycle | 8.000 | bench `test=workload` (signoff bench check) |
| latency, code to sample | at most 44 cycles | 34 | bench `test=workload` |
| bit-exact output | against the model | all lanes of 12 runs | signoff bench check, both levels |
| setup, tile | met | met in func and shift at every corner (signoff); the flow's own report read -7.4 ps SS | Tile sign-off on the final database |
| hold, tile | met | met in func; shift -6.5 ps FF, -3.9 ps TT on 4 scan_in paths | Tile sign-off on the final database |
| setup, top | met | +14.8 ps SS | Top routing, first pass (signoff slack, earlier top RTL) |
| hold, top | met | -13.4 ps FF, 97 endpoints | Top routing, first pass |
| input delay, ADC codes | 362 ps | in the SDC, held by `signoff --early` | CI |
| output delay, test bits | 362 ps | in the SDC, held by `signoff --early` | CI |
| output delay, decimator | 407 ps | in the SDC, held by `signoff --early` | CI |
| AXI input and output delay | 904 ps | in the SDC, held by `signoff --early` | CI |
| skew across the hierarchy | 100 ps | 105.2 ps SS, 73.8 ps FF, estimated parasitics | own check on a development copy after the tree |
| tile clock | | insertion 268 ps SS, 151 ps FF, skew 36.5 ps SS | Tile routing, final database |
| SLVT share | at most 25% of cells | tile 1.2%, top 2.3%, row 1.0% | Tile routing at global route; own check on a development copy |
| static IR drop | 2% top, 1% tile | tile passes its 1% (signoff ir); top not measured (the check stopped on the netlist) | Tile sign-off; Top routing, first pass |
| facing tile pins | zero offset | 756 of 756 pairs aligned | own check, top placement |
| utilization, tile | 62% at first placement | 66.3% placed, 69.6% routed | Tile routing |
| utilization, top | 56% at first placement | 56.5% placed | own check, top placement |
| tile-to-tile flat timing | met | not measured on routed data | |
| tile size | about 22,000 cells | 23,223 placed, 24,564 routed | Tile routing |

## Running

The test command is `make test`, which `.ci/run` calls. It runs the model's
tests, the bench, coverage and mutants of both levels through `signoff`, the
tile's flow through global placement with its checks (constraints, placement,
supplies, floorplan, pins and scan chains), the top's synthesis, and
`signoff run --early` on both levels.

`make signoff` rebuilds both levels from synthesis to GDS (`make layout`),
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
| `checks/` | own checks: flat row timing, hierarchy skew, SLVT share, pin alignment, utilization, four-state and scan shift runs |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for `signoff` |
| `runs/` | run table, run records, pictures |

## Open items

- No `signoff run` has judged a matching pair of routed levels. The tile's
  final database and GDS exist, but its sign-off run had not finished when
  this state was recorded, and the top's only routing used the RTL before
  the AXI slave's last change and tile views from the placed tile.
- The tile's sign-off run on its final database fails lvs (one M2 wire
  missing from the GDS), crossings (the position strap has no
  `[[crossing]]` entry) and routing (about 7,600 rule markers, mostly
  minimum area, because the ECO stage's extraction drops the wires' patches
  before the database is written). It passes lock, placement, size,
  structure, design, equiv, grid, rtl, electrical, parasitics, corners,
  power, ir, coverage and bench, and misses only shift-mode hold in slack.
  Its remaining checks had not reported when this state was recorded.
- The tile misses hold in shift mode by 6.5 ps at FF on four scan_in paths,
  which the ECO stage does not yet time. The flow's own report on the final
  database reads 7.4 ps worse setup than signoff and the ECO stage, which
  the next run must explain.
- The top's first routing failed sign-off on hold (-13.4 ps at FF, 97
  endpoints), on the slew of the scan enable net (no buffer tree on
  `scan_en`), on the SRAM capture registers' clock slew (130 ps against 60)
  and on four delay nets whose names clash with their buffers, which stopped
  the power and IR checks. The name clash is mended in the clock hook.
- The tile's utilization is 66.3% at placement and 69.5% with the tree,
  against the plan's 62%, on the outline that the top's floorplan is built
  around. The residue rows and the repairs took the extra area.
- The filter's state format (20 bits, 10 fraction bits) cannot hold poles
  with `A8` near 511: rounding noise integrated by the loops leaves the range
  (specification, section Exact arithmetic).
- The tile's mutant score is at the bar (26 of 30 with one proved
  equivalent); it fell to 25 in an earlier run when one equivalence proof ran
  out of time. It stays listed in `signoff/pending`.
- The own checks were run on development copies (estimated parasitics), not on
  the routed levels.
- The locked limits give `cells = 44000` for the tile and `32000` for the top,
  twice the requirements' 22,000 and 16,000 cells. The run records compare
  the placed counts with the requirements' figures.
