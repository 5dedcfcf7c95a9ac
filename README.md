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
register file. The delivered design is release 1.2: release 1.1's routed top
with a software ceiling on the fitted loop pole added as a functional ECO,
and release 1.1's tiles.

![Top level of release 1.2 after routing and the pole-ceiling ECO, run of d909994](runs/recorder_dcf_route_1_2.png)

The tile is signed off: `signoff run` on its final database ends with
`SIGNOFF PASS dcf_tile`. The top is **not signed off**. Its `signoff run`
(configuration `recorder_dcf_eco`) ends with `SIGNOFF OPEN`, because every
check and goal passes but one item of lvs, the wells item. That item is a
fault of the command, listed in `signoff/pending` with the own check that
stands in. Both verdicts come from the release 1.2 run
(`runs/release_1_2.rst`), one uninterrupted `make signoff` of commit
`d909994` from a fresh clone, which also built and signed release 1.1's top
(the same verdict), ran every own check on both tops (all pass) and wrote
and read back both releases' hand-off views.

## Targets

Figures are from the release 1.2 run (`runs/release_1_2.rst`): `make
signoff` on a fresh clone of `d909994` with an empty build folder and an
empty environment, eight threads a level. "Tile sign-off" is its `signoff
run` on the tile's final database, "Top sign-off" its `signoff run` of the
`recorder_dcf_eco` configuration on release 1.2's final top, and "own
checks" its `make checks-eco` on release 1.2's top with the tile. Release
1.1's figures from the same run are in the section Release. Slack is at SS
with 27 ps setup and 8 ps hold uncertainty and 5% derates; hold is also at
FF.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 8 samples per cycle | 8.000 | bench `test=workload` (signoff bench check) |
| latency, code to sample | at most 44 cycles | 34 | bench `test=workload` |
| bit-exact output | against the model | all lanes of every bench run on the RTL, and of every gate-level run on the synthesised and final netlists of both levels | Tile sign-off, Top sign-off |
| setup, tile | met | +12.45 ps SS (func); every mode and corner met | Tile sign-off |
| hold, tile | met | +8.97 ps FF, +15.8 ps SS, func and shift | Tile sign-off |
| setup, top | met | +13.4 ps SS (func); every mode and corner met | Top sign-off |
| hold, top | met | +9.1 ps FF, +16.1 ps SS, func and shift | Top sign-off |
| tile-to-tile flat timing, full row | met | SS: setup +13.3 ps, hold +19.7 ps; FF: setup +272.3 ps, hold +6.7 ps (tile-to-tile links alone: setup +115.4 ps SS, hold +29.7 ps FF) | own check `flat_timing` |
| skew across the hierarchy | 100 ps | 79.1 ps SS, 54.5 ps FF over every register and SRAM clock pin of the row | own check `clock_skew` |
| clock skew inside each level | | tile 33.6 ps, top 55.1 ps (signoff clocks); port skew tile 19.3 ps, top 29.6 ps (limit 45.2 ps) | Tile sign-off, Top sign-off |
| SLVT share | at most 25% of cells | tile 7.2%, top 4.2%, row 6.9% of 217,848 cells | own check `slvt_share` |
| facing tile pins | zero offset | 756 of 756 pairs at zero offset | own check `pin_alignment` |
| utilization, top | 56% at first placement | 55.8% at release 1.1's first placement, which the ECO keeps | own check `utilization` |
| outline, top | at most 99,800 um2 | 98,681 um2 (361.152 x 273.24 um) | Top sign-off (goal) |
| DRC, LVS | clean | tile: drc and lvs pass; top: drc passes (0), lvs open on the wells item only (tool) | Tile sign-off, Top sign-off |
| top size | about 16,000 cells | 17,556 at release 1.1's first placement; 20,016 placed cells at sign-off, 19,910 logic cells in the route report (676 of them hold buffers) | Top sign-off, release 1.2 run |
| input delay, ADC codes | 362 ps | in the SDC, held by `signoff` sdc and `--early` | Top sign-off, CI |
| output delay, test bits | 362 ps | in the SDC | Top sign-off, CI |
| output delay, decimator | 407 ps | in the SDC | Top sign-off, CI |
| AXI input and output delay | 904 ps | in the SDC | Top sign-off, CI |
| static IR drop | 2% top, 1% tile | top 1.55% (10.9 mV, estimate: typical-only SRAM power), tile 0.39% (2.8 mV) | Top sign-off, Tile sign-off |
| utilization, tile | 62% at first placement | 62.1% placed (3,047 um2 of cells and taps in a 4,909 um2 core), 66.1% routed | own check `utilization`, Tile sign-off |
| outline, tile | at most 5,360 um2 | 5,255 um2 (38.016 x 138.24 um) | Tile sign-off (goal) |
| tile size | about 22,000 cells | 24,729 routed | Tile sign-off |

## Sizes

| level | die | core | cells, final | cell area, final |
|---|---|---|---|---|
| `dcf_tile` | 38.016 x 138.24 um | 36.072 x 136.08 um (4,909 um2) | 24,729 | 3,210 um2 |
| `recorder_dcf`, release 1.2 | 361.152 x 273.24 um | 358.992 x 271.08 um (97,316 um2, 92,299 um2 less the seven tile channels) | 20,016 top cells, 8 tiles, 6 SRAMs | 2,874 um2 of top cells, 42,042 um2 of tiles, 6,671 um2 of SRAMs |
| `recorder_dcf`, release 1.1 | the same | the same | 19,471 top cells, 8 tiles, 6 SRAMs | 2,822 um2 of top cells |

The tiles stand on a 43.2 um pitch with 5.184 um channels. The SRAM logic
channels are 12.224, 12.224 and 8.920 um wide.

## Release

Release 1.2 is the run of `runs/release_1_2.rst`: `make signoff` of commit
`d909994` on a fresh clone, which ran through in 3 h 15 min with nothing
pulled while it ran, and built the tile, release 1.1's top and the ECO that
makes release 1.2. The commits after `d909994` add the run's records and
record tools only: `make eco-record` and `runs/run_record.py eco-record` and
`figures` (`8859766`, `ef24802`, `c0ac496`), which read a finished build and are not
part of `make signoff`, and the records, pictures and texts of the run; the
pending list's reasons name this run's well count. Release 1.1 is the run of
`runs/release_1_1.rst`, `make signoff` of commit `19abcd7`; the release 1.2
run rebuilt release 1.1's views, each one equal to that run's in size and
digest with the dates blanked. Release 1.0 (`runs/closure_run3.rst`) is
rebuilt from commit `a5c15df`.

| level | release | verdict | open rows |
|---|---|---|---|
| `dcf_tile` | 1.2 (release 1.1's tile) | `SIGNOFF PASS` | none |
| `recorder_dcf_eco` | 1.2 | `SIGNOFF OPEN`, not signed off | `recorder_dcf_eco:lvs`, the same wells item (tool; `checks/tile_layout.py` on the ECO's GDS stands in, PASS) |
| `dcf_tile` | 1.1 | `SIGNOFF PASS` | none |
| `recorder_dcf` | 1.1 | `SIGNOFF OPEN`, not signed off | `recorder_dcf:lvs`, the wells item: the n-wells inside the eight tile outlines read as reaching no tap, because the command takes taps only from masters that the top instantiates (tool; `checks/tile_layout.py` stands in, PASS) |
| `dcf_tile` | 1.0 | `SIGNOFF PASS` | none |
| `recorder_dcf` | 1.0 | `SIGNOFF OPEN`, not signed off | the same wells item |

Release 1.1 reworked the top's hold repair and ECO:

- Each mode is repaired and reported with its own SDC alone, one OpenROAD
  session a mode, at both levels.
- The hold checks of the request fields into `clk` and of the core's
  response into `s_axi_aclk` are waived, with an assertion on each side that
  every bench run exercises (`runs/top_crossing_hold.rst`).
- Each SRAM clock hangs on the tap of its data gate.
- The phase register and the window's bank select of the calibration engine
  have one copy a 32-bit slice of the residual selector.
- The ECO routes the nets near what its repairs changed, and
  `ECO_REROUTE_ALL=1` routes every net.
- The hand-off SDCs are written in a fixed order, and the delivered pin
  alignment report names no machine folder.

| figure | release 1.0 | release 1.1 | release 1.2 |
|---|---|---|---|
| top setup, SS | +2.6 ps | +11.4 ps | +13.4 ps |
| top hold, FF | +8.7 ps | +7.6 ps | +9.1 ps |
| row setup SS, hold FF | +2.6 ps, +8.8 ps | +11.4 ps, +6.9 ps | +13.3 ps, +6.7 ps |
| tile setup SS, hold FF | +19.5 ps, +9.2 ps | +12.45 ps, +8.97 ps | the same tile |
| skew across the hierarchy, SS | 86.4 ps | 78.3 ps | 79.1 ps |
| top hold buffers | 2,236 (1,421 in the SRAM channels, 61 scan, 754 other) | 584 (136 in the SRAM channels, 111 scan, 325 `s_axi_aclk` to `clk`, 12 other) | 676 (137 in the SRAM channels, 174 scan, 346 `s_axi_aclk` to `clk`, 19 other), by the route report's count |
| top cells placed, routed | 17,281, 20,755 | 17,556, 19,365 | release 1.1's placement, 19,910 routed |
| top `cell_area_um2` | 2,925.1 um2 | 2,821.7 um2 | 2,873.9 um2 |
| `power_mw` at the bench workload | 129.30 mW | 129.40 mW | 129.44 mW |
| top ECO | whole reroute, 22,227 nets | partial reroute, 4,215 nets, one attempt, 18.8 min | two partial reroutes, 6,476 and 4,021 nets, one attempt each, 24.0 and 24.9 min of detailed routing |

Release 1.1's figures are from its own run; the release 1.2 run rebuilt
release 1.1's top with the same sign-off figures.

### Release 1.2

Release 1.2 adds a software ceiling on the fitted loop pole (`POLE_LIMIT` at
0x0024, `CAL_STATUS.pole_limited`, ID revision 2) as an ECO on release 1.1's
routed top, with the tiles untouched. The frozen design's RTL, bench, model,
cases, constraints and flow scripts stay as they are, so `make` still builds
release 1.1. The change is a set of patches in `eco/` (RTL, model, bench),
which `make eco-sources` applies to a copy under `build/eco/src`, and
`flow/recorder_dcf_eco` turns it into a layout:

- the RTL of both releases is compared register by register, and the
  patched netlist's fan-in cones of the changed and new registers, less the
  logic that release 1.1's routed database still holds, are added to it;
- every release 1.1 cell keeps its place, and only the cells that the patch
  leaves without load are removed;
- the new flops take the clock net of the nearest flop on the same net in
  the patched netlist and join the top's chain 34;
- each mode is repaired with its own SDC, release 1.1's partial reroute runs,
  and the routed result is repaired once more and rerouted.

`signoff/recorder_dcf_eco.toml` judges it with the locked limits, a
`[frozen]` table that starts from release 1.1's final top and its own goals
(at most 1,112 added cells, setup at SS at least +7.4 ps, hold positive).

| configuration | run | verdict | open rows |
|---|---|---|---|
| `recorder_dcf_eco` | release run of `d909994` (`runs/release_1_2.rst`) | `SIGNOFF OPEN`, not signed off: every check and goal passes, setup +13.4 ps SS, hold +9.1 ps FF, 995 cells added, 450 removed, 20 resized (threshold voltage swaps), none moved | `recorder_dcf_eco:lvs`, the wells item (tool) |
| `recorder_dcf_eco` | run of `5ccbe3f`, the first attempt (`runs/release_1_2.rst`) | the same verdict and figures; the run stopped before the hold shares and views after the own four-state check expected release 1.1's ID | the same |
| `recorder_dcf_eco` | development run (`runs/eco_1_2_development.rst`) | `SIGNOFF FAIL`: setup goal +4.4 ps against +7.4 ps, with a 10 ps margin in the repair after routing | the same |

The record of the run lists what the ECO changed in release 1.1's top: the
20 resized cells with the worst path through each, the 450 removed cells by
master, the 29 new flops, the 92 new hold buffers by endpoint, and the nets
that each partial reroute freed.

The views are written by `make handoff` to `build/handoff/` and read back
there. They are not kept in the repository. The record lists each view of
the run with its size and the first digits of its sha256, with and without
the write dates that the GDS and the SPEF hold, so that a rebuild can be
compared. `doc/integration.rst` describes them for the chip team.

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
`build/stage_times.log`. After the top's layout it also builds release 1.2
(`make eco-layout`), runs `signoff run` on the ECO configuration
(`make signoff-eco`), the own checks on the ECO's database
(`make checks-eco`), the hold share and the release 1.2 views
(`make handoff-eco`, to `build/handoff_1_2`). It takes hours and runs outside
CI, which runs the ECO configuration's function checks (`make eco-model`,
`make eco-function`). After the run, `make eco-record` lists what the ECO
changed in release 1.1's top (`build/eco_record`), and `runs/run_record.py`
turns it, the step times, the figures of both releases and the view digests
into the record's tables. Other targets:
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
| `eco/` | release 1.2's patches to the RTL, model and bench, and the ECO's design description |
| `designs/` | design descriptions for `signoff` |
| `runs/` | run table, run records, pictures, and `run_record.py`, which writes a run record's tables of step times, view digests, both releases' figures and the ECO's changes |

## Open items

- The top's lvs check fails its wells item. The check takes a GDS cell as a
  tap only if its name is a master of the top's own database with the class
  WELLTAP. The tile's taps are `TAPCELL_ASAP7_75t_L` (the tile's first Vt is
  LVT), and the top holds only `TAPCELL_ASAP7_75t_R`, so the n-wells inside
  the tiles read as reaching no tap. The tile's own lvs passes wells, and
  `checks/tile_layout.py` shows that the tile in the top's GDS is exactly the
  layout that the tile's sign-off passed. It is listed in `signoff/pending`
  as a fault of the command.
- The top's and the row's hold at FF (release 1.2: +9.1 and +6.7 ps;
  release 1.1: +7.6 and +6.9 ps) and the tile's (+8.97 ps) are positive but
  under the flows' 10 ps repair margin. The top's worst in release 1.2 are
  the ADC input port `adc_stage2[6]` and the correlation SRAM's address, both
  at +9.1 ps; the row's worst is that SRAM address as the flat run times it.
  In release 1.1 the top's worst was an ADC input port, whose stage report
  read 4.6 ps more slack than sign-off. The SDC hangs the port delays on the register nearest
  the mean clock arrival, chosen when it is read, and the stage session
  reads it before the SPEF, so it chooses another register
  (`runs/release_1_1.rst`, section Each mode alone).
- The paths from the register file's round settings into the calibration
  engine keep their hold buffers (325 of release 1.1's 584 and 346 of
  release 1.2's 676, of which 20 of the ECO's on the round's copy of
  `POLE_LIMIT`), because only three of
  the twelve bench runs start a round, so no waiver can rest on an assertion
  that every run exercises. The tree stage aimed the `s_axi_aclk` registers
  0.3 ps ahead of the tiles' at SS and 10.9 ps at FF on placement estimates,
  but after routing they arrive at 403.6 ps (SS) and 237.1 ps (FF) on
  average, 23.7 and 14.2 ps ahead of the mean `clk` register. The lead adds
  to the 58 ps of hold uncertainty between the clocks, and where the routed
  tree loses the aim was not read.
- The scan class of the top's hold buffers grew from 61 to 111 between
  releases 1.0 and 1.1, and to 174 in release 1.2, where 66 of the ECO's new
  buffers end on the new flops' scan inputs. In release 1.1, 54 of the 111 sit on scan hops from one residual
  SRAM bank's registers to another's, each bank behind the taps of its own
  clock gates, and 7 behind `scan_in` ports. Release 1.0's buffers were not
  listed by path, so the growth was not traced further.
- The top's partial reroute routed clean in its first attempt in the release
  1.1 run (18.8 minutes, 4,215 nets), and both of the ECO's in the release
  1.2 run. In three development runs the first
  attempt stopped with DRT-1231 on a scan pin of a kept net, whatever nets
  were freed around the changed cells (`runs/top_flow_1_1.rst`), so the make
  target keeps its retry, which frees that pin's net and runs again. The
  cause, access points blocked by kept wires, is not removed.
- The tile's setup slack at SS fell from +19.5 to +12.45 ps once each mode
  was timed alone, and its SLVT share rose from 2.5% to 7.2%
  (`runs/tile_modes.rst`). Whether the setup loss comes from buffering
  `scan_en` and `test_mode` only at the tree or from placement noise was not
  separated.
- The top's port skew rose from 13.1 to 30.5 ps at SS (limit 45.2 ps). Its
  latest port register is `u_residual_1.data_q[5]`, where `scan_in[32]`
  enters its chain, an SRAM input register that now sits behind its data
  gate's tap with the SRAM, 30.5 ps after the mean of the 77 port registers.
- The clone of the release 1.0 run was brought to two later commits while it
  ran, both before the stages that read their files, so that run is not a
  build of one commit from its first step. The release 1.1 run is.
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
- The ECO replaces the whole fan-in cone of each changed register bit, so
  it adds 889 cells for a change of 29 flops: the 32 `s_axi_rdata` flops take
  a new read multiplexer because one access (a partial-strobe write to
  0x0024) leaves their next state different, and a net of release 1.1 is
  reused only where synthesis built the same gates. A match by function, not
  structure, would shrink it, and the flow has none.
- The ECO's layout took 61.1 minutes in the release 1.2 run, about as long
  as release 1.1's top from synthesis to its final database (63.0 minutes).
  Most of it is its two partial reroutes (24.0 and 24.9 minutes of detailed
  routing), which free a fifth to a third of the top's nets (6,476 and 4,021
  of 21,700): the ECO's cells lie in one dense cluster, and every net of a
  cell within 3 um of a changed one is freed. A narrower reach stopped the
  router on DRT-1231 in release 1.1's runs.
- Five of release 1.1's cells on `u_fit.sum[31]` to `fit_pole[8]` were
  swapped to SLVT by one of the ECO's two timing repairs, and the worst path
  through them now has 126.3 ps. The resizer's logs name no cell, so the
  path that each swap served was not traced (`runs/release_1_2.rst`, section
  Resized cells).
- The top's route report classes each hold buffer by the first path group's
  worst hold path through it, not by the worst of all groups, so its class
  counts can differ from the rule it states; `make eco-record` takes the
  worst of all groups. The route reports' change by class between the
  releases (+1 SRAM channel, +21 `s_axi_aclk` to `clk`, +7 inside one clock,
  +63 scan) and the record's classes of the 92 new buffers (1, 23, 1, 67)
  differ (`runs/release_1_2.rst`, section Hold buffers).
- The repair after routing cannot rebuffer (RSZ-0074 on a net whose guides
  reach one of its pins), so it sizes and swaps only, to a 20 ps margin.
- One CI rehearsal of the ECO's function checks stopped on the command's
  own mutant run: `prlimit: failed to execute .../mutants/bench0/test=swap_sequence.sh:
  Text file busy`, the Linux race between writing a script and a fork in
  another thread, while a release run loaded the machine. The same commit's
  next rehearsal passed. It is a fault of the command and is not worked
  round here.
