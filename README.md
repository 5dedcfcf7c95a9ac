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
`SIGNOFF PASS dcf_tile`. The top is **not signed off**. Its `signoff run`
ends with `SIGNOFF OPEN`, because every check passes but one item of lvs,
the wells item. That item is a fault of the command, listed in
`signoff/pending` with the own check that stands in. Both verdicts come from
the third closure run (`runs/closure_run3.rst`), one uninterrupted
`make signoff` from a fresh clone that also ran every own check (all pass)
and wrote the hand-off views. That run is release 1.0.

## Targets

Figures are from the third closure run (`runs/closure_run3.rst`): both levels
built by `make signoff` on a fresh clone of `42dd308` with an empty build
folder. The clone was brought to `0530a78` (the top's tree hook) during the
top's floorplan and to `dd85608` (the pending list) during its detailed
route, so every stage read the files of `dd85608`.
"Tile sign-off" and "Top sign-off" are its `signoff run` on each level's
final database, and "own checks" its `make checks` on both final databases.
Slack is at SS with 27 ps setup and 8 ps hold uncertainty and 5% derates;
hold is also at FF.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 8 samples per cycle | 8.000 | bench `test=workload` (signoff bench check) |
| latency, code to sample | at most 44 cycles | 34 | bench `test=workload` |
| bit-exact output | against the model | all lanes of every bench run on the RTL, and of every gate-level run on the synthesised and final netlists of both levels | Tile sign-off, Top sign-off |
| setup, tile | met | +19.5 ps SS (func); every mode and corner met | Tile sign-off |
| hold, tile | met | +9.2 ps FF, +21.4 ps SS, func and shift | Tile sign-off |
| setup, top | met | +2.6 ps SS (func, one path; the next +10.2 ps); every mode and corner met | Top sign-off |
| hold, top | met | +8.7 ps FF, +22.3 ps SS, func and shift | Top sign-off |
| tile-to-tile flat timing, full row | met | SS: setup +2.6 ps, hold +26.4 ps; FF: setup +270.2 ps, hold +8.8 ps (tile-to-tile links alone: setup +123.2 ps SS, hold +32.9 ps FF) | own check `flat_timing` |
| skew across the hierarchy | 100 ps | 86.4 ps SS, 55.9 ps FF over every register and SRAM clock pin of the row | own check `clock_skew` |
| clock skew inside each level | | tile 36.0 ps, top 53.7 ps (signoff clocks); port skew tile 19.6 ps, top 13.1 ps (limit 45.2 ps) | Tile sign-off, Top sign-off |
| SLVT share | at most 25% of cells | tile 2.5%, top 2.5%, row 2.5% of 218,485 cells | own check `slvt_share` |
| facing tile pins | zero offset | 756 of 756 pairs at zero offset | own check `pin_alignment` |
| utilization, top | 56% at first placement | 55.8% placed (own check) | own check `utilization` |
| outline, top | at most 99,800 um2 | 98,681 um2 (361.152 x 273.24 um) | Top sign-off (goal) |
| DRC, LVS | clean | tile: drc and lvs pass; top: drc passes (0), lvs open on the wells item only (tool) | Tile sign-off, Top sign-off |
| top size | about 16,000 cells | 17,281 placed, 20,755 routed (2,236 of them hold buffers, 1,421 at SRAM inputs) | third closure run |
| input delay, ADC codes | 362 ps | in the SDC, held by `signoff` sdc and `--early` | Top sign-off, CI |
| output delay, test bits | 362 ps | in the SDC | Top sign-off, CI |
| output delay, decimator | 407 ps | in the SDC | Top sign-off, CI |
| AXI input and output delay | 904 ps | in the SDC | Top sign-off, CI |
| static IR drop | 2% top, 1% tile | top 1.55% (10.8 mV, estimate: typical-only SRAM power), tile 0.42% (2.9 mV) | Top sign-off, Tile sign-off |
| utilization, tile | 62% at first placement | 62.3% placed (3,056 um2 of cells and taps in a 4,909 um2 core), 65.6% routed | own check `utilization`, Tile sign-off |
| outline, tile | at most 5,360 um2 | 5,255 um2 (38.016 x 138.24 um) | Tile sign-off (goal) |
| tile size | about 22,000 cells | 23,262 placed, 24,703 routed | third closure run |

## Sizes

| level | die | core | cells, final | cell area, final |
|---|---|---|---|---|
| `dcf_tile` | 38.016 x 138.24 um | 36.072 x 136.08 um (4,909 um2) | 24,703 | 3,181 um2 |
| `recorder_dcf` | 361.152 x 273.24 um | 358.992 x 271.08 um (97,316 um2, 92,299 um2 less the seven tile channels) | 20,755 top cells, 8 tiles, 6 SRAMs | 2,925 um2 of top cells, 42,042 um2 of tiles, 6,671 um2 of SRAMs |

The tiles stand on a 43.2 um pitch with 5.184 um channels. The SRAM logic
channels are 12.224, 12.224 and 8.920 um wide.

## Release

Release 1.0 is the third closure run (`runs/closure_run3.rst`): `make
signoff` on a fresh clone, with the flow files of commit `dd85608`, which ran
through in 2 h 57 min. Commit `a5c15df` builds the same, and release 1.0 is
rebuilt from it. The commits after `a5c15df` change what `make signoff`
builds (see Release 1.1 below), so the targets table and this section give
release 1.0's figures until a `make signoff` of one later commit replaces
them.

| level | verdict | open rows |
|---|---|---|
| `dcf_tile` | `SIGNOFF PASS` | none |
| `recorder_dcf` | `SIGNOFF OPEN`, not signed off | `recorder_dcf:lvs`, the wells item: 2,016 n-wells inside the eight tile outlines read as reaching no tap, because the command takes taps only from masters that the top instantiates (tool; `checks/tile_layout.py` stands in, PASS) |

Every own check passed on the release databases. Their weakest figures are
the top's setup slack at SS, +2.6 ps on one path, and the flat row's, which
is the same path. Both are met, but below the +7.4 ps and +5.2 ps that the
closure work set out to keep (see Open items).

The views are written by `make handoff` to `build/handoff/` and read back
there. They are not kept in the repository. The record lists each view of
this run with its size and the first digits of its sha256, so that a rebuild
can be compared. `doc/integration.rst` describes them for the chip team.

## Release 1.1, in progress

Release 1.1 works on the top's hold repair, its ECO and its margins. These
changes have run in development builds, stage by stage, and not yet in one
`make signoff`:

- Each mode is repaired and reported with its own SDC alone, at both levels,
  one OpenROAD session a mode (`runs/tile_modes.rst`, `runs/top_flow_1_1.rst`).
  On a full tile build the stage reports agree with sign-off's slack within
  0.1 ps in every mode and corner.
- The hold checks of the request fields into `clk` and of the core's response
  into `s_axi_aclk` are waived, with an assertion on each side that every
  bench run exercises (`runs/top_crossing_hold.rst`).
- Each SRAM clock hangs on the tap of its data gate, so the macro's clock and
  its input registers' part after the tap's buffer. In a development run the
  SRAM inputs under the hold margin at the tree fell from 495 to 45, and the
  routed top had 463 hold buffers before its ECO (1,678 with the clocks on
  their columns' feeds, 2,236 in release 1.0 after the ECO).
- The phase register and the window's bank select of the calibration engine
  have one copy a 32-bit slice of the residual selector, after each in turn
  was the top's worst setup path.
- The hand-off SDCs are written in a fixed order, and the own checks' reports
  name no machine folder.

A development top built with these changes (up to the phase copies, with
release 1.0's tile views) routed and went through its ECO with 527 hold
buffers (66 in the SRAM channels, 321 from `s_axi_aclk` to `clk`) and 2,802
um2 of top cells, against 2,236 and 2,925 um2 in release 1.0. A `signoff
run` on it read +11.2 ps of setup at SS and +8.9 ps of hold at FF, and the
own check put the hierarchy's skew at 93.1 ps at SS. That run is not a
release run (`runs/top_flow_1_1.rst`).

## Running

The test command is `make test`, which `.ci/run` calls. It runs the model's
tests, the bench, coverage and mutants of both levels through `signoff`, the
tile's flow through global placement with its checks (constraints, placement,
supplies, floorplan, pins and scan chains), the top's synthesis, and
`signoff run --early` on both levels.

`make signoff` rebuilds both levels from synthesis to GDS (`make layout`,
with the ECO stages of both levels), runs `signoff run`
on each with `--record` (the tile's beside the top's layout), runs the own
checks (`make checks`) beside the top's sign-off, reports the hold buffers'
share of each level's cells, area and power from sign-off's power report
(`make hold-share`), and writes the hand-off views (`make handoff`: GDS with the tile merged in, LEF, SS and FF Liberty,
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
| `runs/` | run table, run records, pictures, and `run_record.py`, which writes a run record's tables of step times and view digests |

## Open items

- The top's lvs check fails its wells item. The check takes a GDS cell as a
  tap only if its name is a master of the top's own database with the class
  WELLTAP. The tile's taps are `TAPCELL_ASAP7_75t_L` (the tile's first Vt is
  LVT), and the top holds only `TAPCELL_ASAP7_75t_R`, so the n-wells inside
  the tiles read as reaching no tap. The tile's own lvs passes wells, and
  `checks/tile_layout.py` shows that the tile in the top's GDS is exactly the
  layout that the tile's sign-off passed. It is listed in `signoff/pending`
  as a fault of the command.
- Release 1.1 has not yet run as one `make signoff` of one commit, so none of
  its changes is signed off, and the targets table is release 1.0's.
- Setup margin at SS. In release 1.0 the top and the flat row have +2.6 ps on
  one path (`u_calibration.phase[0]` to `u_calibration.window_data[0]`),
  against the +7.4 ps (top) and +5.2 ps (row) that the closure work set out to
  keep. The phase register and then the window's bank select, the next worst
  start point in a development run, now have a copy for each slice of their
  loads (`runs/top_flow_1_1.rst`). The margins of the new RTL are not yet
  measured after an ECO.
- The SRAM clocks of release 1.0 hang on their columns' feeds, and the SRAM
  inputs took 1,421 hold buffers. On their data gates' taps a development run
  routed with 46 in the SRAM channels before the ECO. The hierarchy's skew
  with this tree is not yet measured by the own check.
- The `s_axi_aclk` registers were 20 ps ahead of the tiles' at FF in release
  1.0. With a wire stage in front of their tap a development run routed them
  9.6 ps (SS) and 9.2 ps (FF) ahead of the strip's `clk` registers, with
  which alone they exchange data. The paths from the register file's round
  settings into the calibration engine keep their hold buffers, because only
  three of the twelve bench runs start a round, so no waiver can rest on an
  assertion that every run exercises.
- The top's ECO routes only the nets near what its repairs changed, by
  default, and `ECO_REROUTE_ALL=1` routes every net. The partial reroute was
  tried with three ways of choosing the nets to free (within 2 um of the
  changed cells, the abutting cells, within 3 um), and each first attempt
  stopped with DRT-1231 on a scan pin of a kept net that a later pass had
  torn up, so the make target frees that pin's net and runs it again
  (`runs/top_flow_1_1.rst`). In development run B the two attempts took 23
  and 25 minutes and kept +11.2 ps of setup at SS; the whole reroute took 28
  minutes in run C and left +2.3 ps of setup and -0.8 ps of hold at FF. The
  goal of one attempt in less time than the whole reroute is missed.
- The tile's setup slack at SS fell from +19.5 to +12.45 ps once each mode
  was timed alone, and its hold at FF is +8.97 ps, under the flow's 10 ps
  margin but positive (`runs/tile_modes.rst`). Whether the setup loss comes
  from buffering `scan_en` and `test_mode` only at the tree or from placement
  noise was not separated.
- The clone of the release 1.0 run was brought to two later commits while it
  ran, both before the stages that read their files, so that run is not a
  build of one commit from its first step.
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
