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
register file. The delivered design is release 1.3.1, which has release
1.3's function, register map and tile under a new layout of the top. Release
1.3 carries release 1.2's software ceiling on the fitted loop pole, clusters
of spare cells in both levels for later changes in metal, and an ID revision
that such a change can set.

![Top level of release 1.3.1 after routing, spare clusters in magenta and the revision ties in cyan, run of fd16fe0](runs/recorder_dcf_route_1_3_1.png)

The tile is signed off: `signoff run` on its final database ends with
`SIGNOFF PASS dcf_tile`. The top is **not signed off**. Its `signoff run`
ends with `SIGNOFF OPEN`, because every check and goal passes but one item of
lvs, the wells item. That item is a fault of the command, listed in
`signoff/pending` under the key `recorder_dcf:lvs:wells` with the own check
that stands in, so any other lvs item fails the run. Both verdicts come from
the release 1.3.1 run (`runs/release_1_3_1.rst`), one uninterrupted `make
signoff` of commit `fd16fe0` from a fresh clone, which also ran every own
check on the top with the tile (all pass, the spare check among them) and
wrote and read back the hand-off views.

## Targets

Figures are from the release 1.3.1 run (`runs/release_1_3_1.rst`): `make
signoff` on a fresh clone of `fd16fe0` with an empty build folder and an
empty environment, eight threads a level. "Tile sign-off" is its `signoff
run` on the tile's final database, "Top sign-off" its `signoff run` on the
top's, and "own checks" its `make checks` on the top with the tile. Earlier
releases' figures are in the section Release. Slack is at SS with 27 ps setup
and 8 ps hold uncertainty and 5% derates; hold is also at FF. Cell counts and
areas include the spare cells unless a figure says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 8 samples per cycle | 8.000 | bench `test=workload` (signoff bench check) |
| latency, code to sample | at most 44 cycles | 34 | bench `test=workload` |
| bit-exact output | against the model | all lanes of every bench run on the RTL, and of every gate-level run on the synthesised and final netlists of both levels | Tile sign-off, Top sign-off |
| setup, tile | met | +12.45 ps SS (func); every mode and corner met | Tile sign-off |
| hold, tile | met | +9.88 ps FF, +11.9 ps SS, func and shift | Tile sign-off |
| setup, top | met | +13.0 ps SS (func); every mode and corner met | Top sign-off |
| hold, top | met | +2.4 ps FF, +11.2 ps SS, func and shift | Top sign-off |
| tile-to-tile flat timing, full row | met | SS: setup +13.0 ps, hold +25.8 ps; FF: setup +285.4 ps, hold +8.5 ps (tile-to-tile links alone: setup +106.8 ps SS, hold +32.3 ps FF) | own check `flat_timing` |
| skew across the hierarchy | 100 ps | 79.5 ps SS, 53.0 ps FF over every register and SRAM clock pin of the row, spares left out | own check `clock_skew` |
| clock skew inside each level | | tile 43.5 ps, top 46.0 ps (signoff clocks); port skew tile 25.9 ps, top 19.5 ps (limit 45.2 ps) | Tile sign-off, Top sign-off |
| SLVT share | at most 25% of cells | tile 5.9%, top 2.7%, row 5.6% of 221,187 cells | own check `slvt_share` |
| facing tile pins | zero offset | 756 of 756 pairs at zero offset | own check `pin_alignment` |
| utilization, top | 56% at first placement | 55.9% with the spares, 55.8% without | own check `utilization` |
| outline, top | at most 99,800 um2 | 98,681 um2 (361.152 x 273.24 um) | Top sign-off (goal) |
| DRC, LVS | clean | tile: drc and lvs pass; top: drc passes (0), lvs open on the wells item only (tool) | Tile sign-off, Top sign-off |
| top size | about 16,000 cells | 19,818 placed cells at sign-off without the 833 spares (20,651 with), 20,480 cells in the route report (590 of them hold buffers) | Top sign-off, own check `spares` |
| input delay, ADC codes | 362 ps | in the SDC, held by `signoff` sdc and `--early` | Top sign-off, CI |
| output delay, test bits | 362 ps | in the SDC | Top sign-off, CI |
| output delay, decimator | 407 ps | in the SDC | Top sign-off, CI |
| AXI input and output delay | 904 ps | in the SDC | Top sign-off, CI |
| static IR drop | 2% top, 1% tile | top 1.56% (10.9 mV, estimate: typical-only SRAM power), tile 0.39% (2.8 mV) | Top sign-off, Tile sign-off |
| utilization, tile | 62% at first placement | 62.8% placed with the spares (3,084 um2 of cells and taps in a 4,909 um2 core), 62.1% without, 67.0% routed | own check `utilization`, Tile sign-off |
| outline, tile | at most 5,360 um2 | 5,255 um2 (38.016 x 138.24 um) | Tile sign-off (goal) |
| tile size | about 22,000 cells | 24,761 routed without the 306 spares (25,067 with) | Tile sign-off, own check `spares` |

## Sizes

| level | die | core | cells, final | cell area, final |
|---|---|---|---|---|
| `dcf_tile`, releases 1.3 and 1.3.1 | 38.016 x 138.24 um | 36.072 x 136.08 um (4,909 um2) | 25,067 with the 306 spares, 24,761 without | 3,250.8 um2 with the spares, 3,213.5 um2 without |
| `recorder_dcf`, release 1.3.1 | 361.152 x 273.24 um | 358.992 x 271.08 um (97,316 um2, 92,299 um2 less the seven tile channels) | 20,651 top cells with the 833 spares, 19,818 without; 8 tiles, 6 SRAMs | 2,961.1 um2 of top cells with the spares, 2,859.7 um2 without; 42,042 um2 of tiles, 6,671 um2 of SRAMs |
| `recorder_dcf`, release 1.3 | the same | the same | 20,261 top cells with the 799 spares, 19,462 without | 2,928.6 um2 of top cells with the spares, 2,831.3 um2 without |
| `dcf_tile`, releases 1.1 and 1.2 | the same | the same | 24,729 | 3,210 um2 |
| `recorder_dcf`, release 1.2 | the same | the same | 20,016 top cells | 2,874 um2 of top cells |
| `recorder_dcf`, release 1.1 | the same | the same | 19,471 top cells | 2,822 um2 of top cells |

The spares add leakage alone at the bench workload (0.31 uW in the tile and
0.09 uW in the top in release 1.3, from sign-off's power report by
instance), so `power_mw` is the same with and without them: 11.46 mW for the
tile and 129.45 mW for the top with the eight tiles in release 1.3.1.

The tiles stand on a 43.2 um pitch with 5.184 um channels. The SRAM logic
channels are 12.224, 12.224 and 8.920 um wide.

## Release

Release 1.3.1 is the run of `runs/release_1_3_1.rst`: `make signoff` of
commit `fd16fe0` on a fresh clone, which ran through in 2 h 12 min with
nothing pulled while it ran. The commits after `fd16fe0` add the run's
records, the documents' corrections and release 1.2's ECO scripts under
`eco/release_1_2`, none of which the build reads. Release 1.3 is the run of
`runs/release_1_3.rst`, `make signoff` of commit `10f97a3`. Release 1.2 is the run of `runs/release_1_2.rst`, `make
signoff` of commit `d909994`, which builds the tile, release 1.1's top and
the ECO that makes release 1.2. Release 1.1 is the run of
`runs/release_1_1.rst`, `make signoff` of commit `19abcd7`, and release 1.0
(`runs/closure_run3.rst`) is rebuilt from commit `a5c15df`. To rebuild an
earlier release, check out its commit in a fresh clone and run `make
signoff` there.

| level | release | verdict | open rows |
|---|---|---|---|
| `dcf_tile` | 1.3.1 | `SIGNOFF PASS` | none |
| `recorder_dcf` | 1.3.1 | `SIGNOFF OPEN`, not signed off | `recorder_dcf:lvs:wells` (tool; `checks/tile_layout.py` stands in, PASS); the other six lvs items pass |
| `dcf_tile` | 1.3 | `SIGNOFF PASS` | none |
| `recorder_dcf` | 1.3 | `SIGNOFF OPEN`, not signed off | `recorder_dcf:lvs`, then keyed to the whole check, for the wells item (tool; `checks/tile_layout.py` stands in, PASS) |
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
  response into `s_axi_aclk` are waived, with an assertion on each that
  every bench run exercises (`runs/top_crossing_hold.rst`).
- Each SRAM clock hangs on the tap of its data gate.
- The phase register and the window's bank select of the calibration engine
  have one copy a 32-bit slice of the residual selector.
- The ECO routes the nets near what its repairs changed, and
  `ECO_REROUTE_ALL=1` routes every net.
- The hand-off SDCs are written in a fixed order, and the delivered pin
  alignment report names no machine folder.

| figure | release 1.0 | release 1.1 | release 1.2 | release 1.3 | release 1.3.1 |
|---|---|---|---|---|---|
| top setup, SS | +2.6 ps | +11.4 ps | +13.4 ps | +10.1 ps | +13.0 ps |
| top hold, FF | +8.7 ps | +7.6 ps | +9.1 ps | +3.4 ps | +2.4 ps |
| row setup SS, hold FF | +2.6 ps, +8.8 ps | +11.4 ps, +6.9 ps | +13.3 ps, +6.7 ps | +9.9 ps, +5.0 ps | +13.0 ps, +8.5 ps |
| tile setup SS, hold FF | +19.5 ps, +9.2 ps | +12.45 ps, +8.97 ps | the same tile | +12.45 ps, +9.88 ps | the same tile |
| skew across the hierarchy, SS | 86.4 ps | 78.3 ps | 79.1 ps | 81.9 ps | 79.5 ps |
| top hold buffers | 2,236 (1,421 in the SRAM channels, 61 scan, 754 other) | 584 (136 in the SRAM channels, 111 scan, 325 `s_axi_aclk` to `clk`, 12 other) | 676 (137 in the SRAM channels, 174 scan, 346 `s_axi_aclk` to `clk`, 19 other), by the route report's count | 710 (131 in the SRAM channels, 91 scan, 448 `s_axi_aclk` to `clk`, 40 other), each by the worst path of all path groups | 590 (97 in the SRAM channels, 77 scan, 392 `s_axi_aclk` to `clk`, 24 other), by the same rule |
| top cells placed, routed | 17,281, 20,755 | 17,556, 19,365 | release 1.1's placement, 19,910 routed | 18,286 (799 spares), 20,092 | not listed, 20,480 |
| top `cell_area_um2` | 2,925.1 um2 | 2,821.7 um2 | 2,873.9 um2 | 2,928.6 um2 (97.3 um2 spares) | 2,961.1 um2 (101.4 um2 spares) |
| `power_mw` at the bench workload | 129.30 mW | 129.40 mW | 129.44 mW | 129.42 mW | 129.45 mW |
| top ECO | whole reroute, 22,227 nets | partial reroute, 4,215 nets, one attempt, 18.8 min | two partial reroutes, 6,476 and 4,021 nets, one attempt each, 24.0 and 24.9 min of detailed routing | partial reroute, 6,275 nets, one attempt, 23.7 min for the session | partial reroute, 5,649 nets, one attempt |

Release 1.1's figures are from its own run; the release 1.2 run rebuilt
release 1.1's top with the same sign-off figures. Release 1.3 builds the top
afresh from synthesis, so its slack comes from a new placement, and its
losses against release 1.2 are read in its record. Release 1.3.1's top is a
new placement as well.

### Release 1.3.1

Release 1.3.1 has release 1.3's function, register map and `ID`
(0x44434602). It differs from release 1.3 in these points:

- The core port's response is checked in the top level, sampled on `clk`.
  The rule is in the specification, section Clocks, resets and modes.
- The top is a new layout from synthesis (17,168 cells, 3,285 of them flops,
  against release 1.3's 17,260 with the same flops) under release 1.3's tile,
  whose views are unchanged.
- The top's pending row is keyed to the lvs wells item,
  `recorder_dcf:lvs:wells`.
- The top has 49 spare clusters (release 1.3: 47).

### Release 1.3

Release 1.3 is a new base for both levels with release 1.2's function, so
that a later fix can be made in metal alone:

- Each level carries clusters of 17 spare cells (two scan flops, two each of
  NAND2, NOR2, INV, BUF and HB1 delay cells, one each of AOI22, OAI22, XOR2 and
  AO22, and the cluster's own TIELO), with every input on the cluster's tie
  net and every output open. They are made after scan stitching and global
  placement and fixed: 18 in the tile, 47 in the top (49 in release 1.3.1), eight of them a bank
  beside the register file. `checks/spares.tcl` checks them in the final
  databases, and the own scan, clock and constraint checks leave out
  `spare_*` with the reason.
- The low byte of ID comes from eight TIEHI/TIELO pairs
  (`rtl/dcf_revision.sv`) fixed side by side next to the register file's read
  multiplexer. Each bit's net is on one cell of its pair.
- Release 1.2's patches are the main RTL, model and bench, and ID stays
  0x44434602.

`doc/floorplan.rst` gives the spare grid of each level and
`doc/integration.rst` how a metal-only change uses the spares.

### Release 1.2

Release 1.2 added a software ceiling on the fitted loop pole (`POLE_LIMIT`
at 0x0024, `CAL_STATUS.pole_limited`, ID revision 2) as an ECO on all layers
of release 1.1's routed top, with release 1.1's tiles. Its patches, ECO flow,
configurations and make targets stay in `eco/release_1_2`, outside the main
build and CI, which read none of them. They run from a checkout of commit
`17b4503`, where they stand at their working paths (`eco/*.patch`,
`flow/recorder_dcf_eco`, `signoff/recorder_dcf_eco*.toml` and the targets
`eco-layout`, `signoff-eco`, `checks-eco`, `handoff-eco` and `eco-record` of
the top Makefile), and whose `make signoff` builds release 1.1 and then the
ECO. The release 1.2 run was made at `d909994`, which differs from `17b4503`
only in run records, the wording of the pending reasons and the `eco-record`
target, which writes the record's tables and is not part of the sign-off. Release 1.3 has the ECO's
function in the main RTL, model and bench.

| configuration | run | verdict | open rows |
|---|---|---|---|
| `recorder_dcf_eco` | release run of `d909994` (`runs/release_1_2.rst`) | `SIGNOFF OPEN`, not signed off: every check and goal passes, setup +13.4 ps SS, hold +9.1 ps FF, 995 cells added, 450 removed, 20 resized (threshold voltage swaps), none moved | `recorder_dcf_eco:lvs`, the wells item (tool) |
| `recorder_dcf_eco` | run of `5ccbe3f`, the first attempt (`runs/release_1_2.rst`) | the same verdict and figures; the run stopped before the hold shares and views after the own four-state check expected release 1.1's ID | the same |
| `recorder_dcf_eco` | development run (`runs/eco_1_2_development.rst`) | `SIGNOFF FAIL`: setup goal +4.4 ps against +7.4 ps, with a 10 ps margin in the repair after routing | the same |

The views are written by `make handoff` to `build/handoff/` and read back
there. They are not kept in the repository. Each release record lists every
view of its run with its size and the first digits of its sha256, with and
without the write dates that the GDS and the SPEF hold, so that a rebuild can
be compared. `doc/integration.rst` describes them for the chip team.

## Running

The test command is `make test`, which `.ci/run` calls. It runs the model's
tests, the bench, coverage and mutants of both levels through `signoff`, a
second mutant draw over the modules that the pole ceiling changed
(`signoff/recorder_dcf_ceiling.toml`), the tile's flow through global
placement with its checks (constraints, placement, supplies, floorplan, pins
and scan chains, all with the spare cells in), the top's synthesis, and
`signoff run --early` on both levels.

`make signoff` rebuilds both levels from synthesis to GDS (`make layout`,
with the repair and partial reroute after routing at both levels), runs
`signoff run` on each with `--record` (the tile's beside the top's layout),
runs the own checks (`make checks`, the spare check `checks/spares.tcl`
among them) beside the top's sign-off, reports the hold buffers' share of
each level's cells, area and power from sign-off's power report
(`make hold-share`), and writes the hand-off views (`make handoff`: GDS with
the tile merged in, LEF, SS and FF Liberty, netlist, SPEF of each corner, SDC
of each mode and corner with every port delay as a number, the tile's views
for a flat run, the tile-pin alignment report, and a read-back of every
view). Each step writes its start and end to `build/stage_times.log`. It
takes hours and runs outside CI. After the run, `runs/run_record.py` turns
the step times, the figures of both levels and the view digests into the
record's tables. Other targets: `make model`, `make function`,
`make tile-place`, `make tile-views`, `make top-place`, each own check as
`make check-NAME`, and each stage in `flow/dcf_tile` and `flow/recorder_dcf`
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
from the model's bias measurement (`runs/review_changes.rst`). Release 1.3
changed the RTL as its plan asks: release 1.2's patch of the pole ceiling
became the main RTL, and the ID's revision byte comes from
`rtl/dcf_revision.sv`. Release 1.3.1 changed assertions alone, for a failing
bench case (`runs/release_1_3_1.rst`). The tile's RTL did not change.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, budgets, top floorplan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and its reference model |
| `model/` | bit-exact Python model and its tests; `make_vectors.py` writes `tests/cases/` |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `checks/` | own checks: flat row timing, hierarchy skew, SLVT share, pin alignment, utilization, position strap, tile layout in the top's GDS, four-state and scan shift runs, spare cells and revision ties; read-back of the hand-off views |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `eco/release_1_2/` | release 1.2's ECO patches, flow, configurations and make targets, outside the build and CI; they run from a checkout of `17b4503` |
| `designs/` | design descriptions for `signoff` |
| `runs/` | run table, run records, pictures, and `run_record.py`, which writes a run record's tables of step times, view digests and both levels' figures |

## Open items

- The top's lvs check fails its wells item. The check takes a GDS cell as a
  tap only if its name is a master of the top's own database with the class
  WELLTAP. The tile's taps are `TAPCELL_ASAP7_75t_L` (the tile's first Vt is
  LVT), and the top holds only `TAPCELL_ASAP7_75t_R`, so the n-wells inside
  the tiles read as reaching no tap. The tile's own lvs passes wells, and
  `checks/tile_layout.py` shows that the tile in the top's GDS is exactly the
  layout that the tile's sign-off passed. It is listed in `signoff/pending`
  as a fault of the command.
- The top's and the row's hold at FF (release 1.3.1: +2.4 and +8.5 ps;
  release 1.3: +3.4 and +5.0 ps; release 1.2: +9.1 and +6.7 ps) and the
  tile's (+9.88 ps) are positive but under the flows' 10 ps repair margin.
  The top's worst in release 1.3.1 is the ADC input `adc_stage2[21]` into the
  feeder's port register, and in release 1.3 it was the scan input
  `scan_in[32]` to `u_residual_0.read_pending`. Before the
  repair after routing, the top missed hold by 9.4 ps at FF, and that repair
  does not reach its own margin on this path. In release 1.1 the top's worst
  was an ADC input port, whose stage report read 4.6 ps more slack than
  sign-off. The SDC hangs the port delays on the register nearest the mean
  clock arrival, chosen when it is read, and the stage session reads it
  before the SPEF, so it chooses another register (`runs/release_1_1.rst`,
  section Each mode alone).
- The top's setup at SS fell from +13.4 ps (release 1.2) to +10.1 ps in
  release 1.3 and is +13.0 ps in release 1.3.1, each on a path inside the
  calibration engine and each from a new placement of the whole top
  (`runs/release_1_3.rst`, `runs/release_1_3_1.rst`).
- In the development run of the spare-cell base, the registers behind the
  third residual SRAM's data gate arrived up to 494 ps at SS, which failed
  the hierarchy skew (111.2 ps) and the port skew (68.9 ps). A placement of
  the same top without clusters built the same tree depths, and routed it
  within 79.4 ps, so the spares were not shown to be the cause, nor cleared.
  The release 1.3 run measured 81.9 ps and 18.1 ps, the first attempt at
  release 1.3.1 94.5 ps (latest `u_residual_1.data_q[0]`) and 22.4 ps, and
  the release 1.3.1 run 79.5 ps and 19.5 ps. The clock balance after the
  tree aims each gated tap's mean with placement estimates, so a gated net
  whose routed sinks spread wide stays a risk in any rebuild
  (`runs/spares_development.rst`).
- The top has 49 spare clusters in release 1.3.1 (47 in release 1.3) where
  the plan said about 35 and a bank of eight: the grid of 40 x 35 um needs
  four rows to keep every cell of the strip within 30 um, and 33 of its 36
  nodes have a cell or a signal pin near them. A repair that adds a cell far
  from every pin and every cell of global placement would still escape the
  cover, and the own spare check would fail it.
- The paths from the register file's round settings into the calibration
  engine keep their hold buffers (325 of release 1.1's 584, 346 of release
  1.2's 676, 448 of release 1.3's 710 and 392 of release 1.3.1's 590),
  because only three of the twelve
  bench runs start a round, so no waiver can rest on an assertion that every
  run exercises. In release 1.1 the `s_axi_aclk` registers arrived 23.7 ps
  (SS) and 14.2 ps (FF) ahead of the mean `clk` register after routing,
  against 0.3 and 10.9 ps aimed at the tree stage. The lead adds to the 58 ps
  of hold uncertainty between the clocks, and where the routed tree loses
  the aim was not read.
- The scan class of the top's hold buffers grew from 61 to 111 between
  releases 1.0 and 1.1, and to 174 in release 1.2, where 66 of the ECO's new
  buffers end on the new flops' scan inputs. Release 1.3 has 91 by the new
  rule of the route report. In release 1.1, 54 of the 111 sit on scan hops from one residual
  SRAM bank's registers to another's, each bank behind the taps of its own
  clock gates, and 7 behind `scan_in` ports. Release 1.0's buffers were not
  listed by path, so the growth was not traced further.
- The top's partial reroute routed clean in its first attempt in the release
  1.1 run (18.8 minutes, 4,215 nets), both of the ECO's in the release
  1.2 run, and the ones of the release 1.3 run (6,275 nets) and the release
  1.3.1 run (5,649 nets). In three development runs the first
  attempt stopped with DRT-1231 on a scan pin of a kept net, whatever nets
  were freed around the changed cells (`runs/top_flow_1_1.rst`), so the make
  target keeps its retry, which frees that pin's net and runs again. The
  cause, access points blocked by kept wires, is not removed.
- The tile's setup slack at SS fell from +19.5 to +12.45 ps once each mode
  was timed alone, and its SLVT share rose from 2.5% to 7.2%
  (`runs/tile_modes.rst`). Whether the setup loss comes from buffering
  `scan_en` and `test_mode` only at the tree or from placement noise was not
  separated.
- The top's port skew rose from 13.1 to 30.5 ps at SS (limit 45.2 ps) in
  release 1.1, where its latest port register was `u_residual_1.data_q[5]`,
  where `scan_in[32]` enters its chain, an SRAM input register behind its data
  gate's tap. Release 1.3 measured 18.1 ps, release 1.3.1 19.5 ps, and
  release 1.3's development run 68.9 ps
  on the same kind of register (see the skew item above).
- The clone of the release 1.0 run was brought to two later commits while it
  ran, both before the stages that read their files, so that run is not a
  build of one commit from its first step. The release 1.1 run is.
- The top's mutants leave survivors in both draws: 31 and 90 in the whole
  design's, and 5, 27 and 99 in the draw of the pole ceiling's modules. No
  test within the specification reaches them, for the reasons in
  `runs/top_mutants_1_3.rst`.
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
- Release 1.2's ECO (in `eco/release_1_2`, run at `17b4503`) replaced whole fan-in cones, 889
  cells for 29 flops, and its layout took as long as release 1.1's top. Five
  of release 1.1's cells that it swapped to SLVT were not traced to the path
  each served (`runs/release_1_2.rst`).
- The top's route report classed each hold buffer by the first path group's
  worst path until release 1.3, which takes the worst of all groups, so its
  classes before and after cannot be compared one for one.
- The repair after routing cannot rebuffer (RSZ-0074 on a net whose guides
  reach one of its pins), so it sizes and swaps only, to a 20 ps margin.
- One CI rehearsal of release 1.2's ECO function checks stopped on the
  command's own mutant run: `prlimit: failed to execute .../mutants/bench0/test=swap_sequence.sh:
  Text file busy`, the Linux race between writing a script and a fork in
  another thread, while a release run loaded the machine. The same commit's
  next rehearsal passed. It is a fault of the command and is not worked
  round here.
