Recorder-DCF top floorplan
==========================

The top is a wide rectangle. The eight tiles stand in one row along the north
edge, in order 0 to 7 from west to east, all in R0 and at one y, with plain
channels between them. Below the row a strip runs along the south edge. It
holds the feeder band under the whole row, the six SRAMs against the south
edge as three mirrored pairs, and the calibration engine, coefficient writer
and register file toward the east end next to the AXI pins. A band of rows
above the row holds the ``dec_*`` port buffers. Signals route on M1 to M7, and
M8 and M9 carry only the supply mesh and the bumps.

All figures below are for the tile outline of 38.016 x 138.24 um that the
tile flow writes into its abstract. The flow reads the tile's size from its LEF
and places the row by script, but the die in ``flow/recorder_dcf/config.mk`` is
fixed, so a new tile outline means new die figures in both places.

Grids
-----

Tile origins sit on a grid that keeps the tiles' own tracks and rows on the
top's. In y the grid is 8.64 um, the least common multiple of the row height
(0.27 um) and the M4 and M6 pitches (0.048 and 0.064 um). In x it is 1.728 um,
the least common multiple of the site width (0.054 um) and the M3, M5 and M7
pitches (0.036, 0.048 and 0.064 um). The tile's link pins lie on its own M4
and M6 tracks, so a facing pin pair of two neighbours is on the same top track
with zero offset, and the link is one straight wire. The tile outline is a
multiple of both grids (22 x 1.728 and 16 x 8.64 um).

Die and core
------------

The width follows from the row. Eight tiles and seven channels of 5.184 um
take 8 x 38.016 + 7 x 5.184 = 340.416 um. We add 9.288 um on each side, which is
the margin that puts the row's west edge on the 1.728 um grid and holds the
tie cells of tile 0's ``ps*_in`` and tile 7's ``bs_in``, tile 0's ``cf_out``
return and the writer's chain register next to tile 7's ``cf_in``. A core
margin of 1.08 um (four rows) surrounds the core.

The height follows from the strip and the utilization. The residual SRAMs are
84 um tall and stand on the south edge. The row sits on the 8.64 um grid, and
the north band is 4.32 um (16 rows). The row's y moves in steps of 8.64 um, and
we took the step whose starting utilization is nearest 56% (55.7% as
55.8% measured in the closure run; one step lower gives 57.7%). That leaves a feeder band of
44.5 um between the SRAM tops and the row. That band carries the 192 bits of code history across
the die to the windows of all eight tiles, the 128-bit residual bus down to
the SRAM channels and the clock trunk, and it has room for hold buffers after
the tree.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - die
     - 361.152 x 273.240 um
     - core plus 1.08 um on each side
   * - core
     - 358.992 x 271.080 um
     - 9.288 + 340.416 + 9.288 um by 84.024 + 44.496 + 138.24 + 4.32 um
   * - tile row
     - y = 129.6 um, x = 10.368 um, pitch 43.2 um
     - 15 x 8.64 and 6 x 1.728 um
   * - tile channels
     - 7 x 5.184 um
     - see below
   * - feeder band
     - 44.496 um
     - from the SRAM tops at 85.104 um to the row
   * - north band
     - 4.32 um
     - 129 port buffers of 0.073 um2 over 359 um
   * - utilization
     - 56% at the first placement
     - (tiles + SRAMs + top cells) / (core - 7 channels)

Utilization counts the tile outlines (42,042 um2),
SRAM outlines (6,671 um2) and the top's standard cells with taps (about
2,700 um2 after scan replacement) over the core area less the seven channels
(5,016 um2), which gives 51,413 / 92,299 = 55.7%. The die of 98,681 um2 is
within the outline's cap of 99,800 um2. The tile outline was 38.016 x 129.6 um
until the design review's RTL changes grew the tile to 66.3% of that core; the
tile core size section of the budgets note derives the present one.

Tile channels
-------------

A channel carries only the straight link wires (108 per channel: ``ps1``,
``ps2``, ``bs`` and ``cf``), supply and clock. The links run on the tiles' M4
and M6 tracks, so the width needs no routing room of its own. We keep the
channels at 5.184 um (three x-grid steps) for these reasons:

- The tiles' macro grid has a halo of 3 um on its east and west sides. Half a
  channel is less than that, so no top M5 or M6 strap is left in a channel to
  block an M6 link.
- ``tapcell`` leaves a short row with endcaps in each channel, and at its two
  mouths inside the row halo. The tapcell script removes those rows and cells,
  so no cell stands in a channel.
- About 5 um of wire adds under 2 ps to the hop paths, whose input budget in
  the tile is 250 ps.

Channels may be up to 10 um wide, but a wider channel only stretches the row.

SRAM pairs
----------

The four residual SRAMs (``fakeram_256x128``, 16.72 x 84 um) stand on the
south edge under tiles 2 to 4, as two mirrored pairs. The test-bit
(``fakeram7_256x32``, 8.36 x 42 um) and correlation (``fakeram_256x64``,
16.72 x 42 um) SRAMs form a third pair east of them. Every SRAM pin is on one
84 um (or 42 um) edge on M4, so each pair faces one logic channel: the west
macro is mirrored (MY) so that its pins face east, and the east macro stays in
R0. Pairs follow the residual memories' order (0 and 1, then 2 and 3), and
the backs of neighbouring pairs are 1.728 um apart, where the row halo leaves
no rows. The group is centred on the die. Macro origins are on the M4 pitch,
so the SRAM pins are on the top's tracks.

Each logic channel holds the boundary registers of both macros (every SRAM
input and output is registered next to the macro) and the hold buffers of
their inputs (design review, R9). A fakeram input needs about 55 ps of hold at
FF with its typical-only view and 10% derate, which is about five ``BUFx2``.

.. list-table::
   :header-rows: 1

   * - channel
     - boundary registers
     - hold buffers
     - cell area
     - width
     - row area
     - density
   * - residual 0 and 1
     - 2 x (138 + 128) = 532
     - 276 x 5 = 1,380
     - 194 + 101 = 295 um2
     - 12.224 um
     - 8.2 x 84 = 690 um2
     - 43%
   * - residual 2 and 3
     - 532
     - 1,380
     - 295 um2
     - 12.224 um
     - 690 um2
     - 43%
   * - test bits and correlation
     - 74 + 138 = 212
     - 116 x 5 = 580
     - 77 + 42 = 119 um2
     - 8.920 um
     - 4.9 x 42 = 206 um2
     - 58%, opening into the strip above 43 um

Cell areas are ``SDFHx1`` (0.3645 um2) and ``BUFx2`` (0.0729 um2). The row
area is the channel less a 2 um row halo on each side. The placement script
asks for at least 12.096 and 8.64 um, and the east macro of each pair then
moves onto the 0.432 um grid, which gives the widths in the table. About 400
signals leave each residual channel (the shared write data, both read words
and the controls). They go up through the channel on M3, M5 and M7 and over
the macros, which block only M1 to M4, on M5 to M7.

Pins
----

Pins are placed by ``flow/recorder_dcf/pins.tcl``, which finds the tiles and
SRAMs by master and instance name and constrains each group to its edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - place
   * - north
     - M5
     - ``dec_data``, ``dec_valid``
     - lane ``k`` above tile ``k``, ``dec_valid`` above tile 0
   * - south
     - M5
     - ``adc_stage1``, ``adc_stage2``, ``dac_test``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[35:32]``, ``scan_out[35:32]``
     - west of the SRAM group, beside the feeder's port registers
   * - south
     - M5
     - ``scan_in``, ``scan_out`` bits ``4k`` to ``4k+3``
     - below tile ``k``, whose chains they are
   * - south
     - M5
     - ``clk``
     - centre of the logic channel nearest the middle of the SRAM group
   * - east
     - M4
     - ``s_axi_*``
     - below the row, next to the register file

Clock
-----

The middle of the south edge lies under the residual SRAMs, which block M1 to
M4 over 84 um, so no port buffer could stand near a pin there (design review,
R8). ``clk`` therefore enters at x = 186.972 um, the centre of the
logic channel between residual SRAMs 2 and 3, which is the channel nearest the
middle of the SRAM group (181.2 um). Its port buffer is to stand in that
channel, and the clock is to rise on M5 to the trunk's root in the feeder band
at the die's centre line (x = 180.576 um), 6.4 um to the west.

The tile clock pins sit at the middle of each tile's south edge, at
x = 29.388 + 43.2 k um, symmetric about the centre line. A three-level H
trunk in the feeder band reaches them with equal wire: 86.4 um to the two
branch points, 43.2 um to the four, and 21.6 um to each pin, 151.2 um of
run for every tile plus the same drop to the row. The strip's register tree
and the ``s_axi_aclk`` tree are matched to the trunk plus the tile's own
insertion delay at SS and FF (design review, R3).

The tree stage builds this in a hook after the tree builder
(``flow/recorder_dcf/post_cts.tcl``). Each tap of the strip gets a chain of
BUFx2 delay buffers ahead of its own buffer, sized in up to five rounds to
bring its mean register arrival as close to the tiles' as whole buffers allow
at both corners, on placement estimates.

The ``s_axi_aclk`` tap is aimed 10 ps (SS) and 11 ps (FF) earlier than the
tiles, because the placement estimate reads the trunk slower than extraction
does. A BUFx2 chain is all cell delay and grows more from FF to SS than the
path to the tiles' registers, whose long trunk wires have the same delay at
every corner, so the tap also gets wire stages: BUFx12 buffers that drive
110 um of wire each, like the trunk's rise to its root. The hook counts wire
stages and chain buffers together so that both corners meet as nearly as
whole cells allow. With the chain alone and the tap aimed 19 and 20 ps early,
the ``s_axi_aclk`` registers came 20 ps ahead of the tiles at FF in release
1.0. With one wire stage, a development run routed them 9.6 ps (SS) and
9.2 ps (FF) ahead of the strip's ``clk`` registers, with which alone they
exchange data, and the aim was moved later by that much.

Each SRAM clock pin gets a BUFx12 beside it, hung on the tap of the clock
gate in front of the macro's data input registers. The macro's clock and
those registers' clock then part after the tap's buffer, and the macro leads
them by the gate and the tree behind it. Hung on its column's feed, as
before, the macro's clock parted from its registers' at the trunk's root,
and the 5% derates on two separate paths of some 200 ps each took most of the
lead at FF, which the typical-only view's 50 ps of hold at every input needs.
RVT delay buffers go in ahead of the macro's buffer only while its pin is
more than 88 ps ahead of the latest ``clk`` register at SS, which keeps the
row's arrivals within the 100 ps that the hierarchy may spread, because the
SRAM pins are the row's earliest.

The tree's hook repairs the functional mode with its SDC alone. A session of
its own then repairs the shift mode's hold with the shift SDC alone, because
``read_sdc`` adds to what a session has read. The ECO does the same, one
session a mode, before the session that routes what they changed.

Power
-----

The grid has these layers. The M7 straps run over the whole die and land on
the tiles' M6 supply pins, and each SRAM has its own M5 straps over its M4
rails.

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - width
     - pitch of a VDD and VSS pair
   * - M1, M2
     - rows
     - 0.018 um
     - 0.54 um, followpins
   * - M5, M6
     - strip and north band
     - 0.12, 0.288 um
     - 5.4 um
   * - M5
     - over each SRAM
     - 0.12 um
     - 2.7 um
   * - M7
     - whole die, over the tiles' M6 pins
     - 0.544 um
     - 8.64 um
   * - M8, M9
     - mesh
     - 1.6 um
     - 10.8 um

M6 to M7 vias use a cut pitch of 0.34 by 0.08 um, and M8 to M9 vias 0.114 um,
because pdngen's default arrays break the kit's via spacing there. The
platform gives M8 and M9 no resistance, so the flow sets the extraction rules'
8.4 and 8.9 mohm/um on them before any grid analysis.

The grid is fed from a flip-chip bump array on M9. Bumps of 16 um stand on a
40 um checkerboard centred on the die, VDD where the column and row indices
add up to an even number: 9 columns by 6 rows, 27 bumps per rail, with the
same rail's nearest bumps 56.6 um apart. ``flow/recorder_dcf/bumps.tcl``
checks after the grid is built that both rails' M8 and M9 straps cross under
every pad, and writes the crossings as feed points to
``reports/.../power_sources.toml`` for sign-off's ``power.sources``: 52 points
on VDD and 59 on VSS.

The static drop limit of 3% per rail is shared as 2% for the top, measured
from the bumps to the tiles' M6 pins, and 1% inside the tile. At 0.7 V the
top's share is 14 mV.

We checked the grid against that share with OpenROAD's grid analysis on the
first placement of the earlier floorplan (tiles of 43.2 x 129.6 um on a die of
402.624 x 255.960 um), fed from a 40 um bump array of 16 um bumps on alternate
sites. The analysis has not been repeated on the present outline.
The loads were 25 mW for each tile (the top's own cells draw about
1.2 uW each at an activity of 0.2, taken over 22,000 cells), the SRAM powers
of the requirements (2.5 mW for each residual memory, 1.5 mW for the others)
and the top's cells from Liberty. VDD dropped 9.1 mV (1.3%) and VSS rose
11.3 mV (1.6%), both within 14 mV. This is an estimate: the tile power is
assumed, and sign-off uses the kit's resistances and its own feed points.

Spare cells and revision ties
-----------------------------

Both levels carry clusters of spare cells for later changes in metal. A
cluster is 17 cells in two abutting rows, and every input is tied to the
cluster's own TIELO:

.. list-table::
   :header-rows: 1

   * - row
     - cells
     - width
   * - first
     - ``SDFHx1`` x 2, ``XOR2x1``, ``AOI22x1``
     - 3.888 um
   * - second
     - ``OAI22x1``, ``AO22x1``, ``NAND2x1`` x 2, ``NOR2x1`` x 2, ``INVx1``
       x 2, ``BUFx2`` x 2, ``HB1xp67`` x 2, ``TIELOx1``
     - 3.780 um

That is 7.668 um of row, or 2.07 um2. Each level's hook after global
placement (``flow/dcf_tile/spares.tcl`` and ``flow/recorder_dcf/spares.tcl``)
makes the clusters, when the scan chains are already stitched. Each row of
a cluster goes on the free sites of one placement row nearest the cluster's centre, clear of macros with their halos,
fixed cells and blockages, and the two rows abut. The flow stops when no spot
lies within 40 um of a centre. The cells are FIRM, so detailed placement and
the repairs place the logic around them. Each level's cells take its first
threshold voltage, LVT in the tile and RVT in the top.

In the tile, ``spare_c01`` to ``spare_c09`` stand in a column at a quarter of
the core's width (x = 9.990 um) and ``spare_c10`` to ``spare_c18`` at three
quarters (x = 28.026 um), each column from south to north at
y = 8.64 + 15.12 r um (r = 0 to 8). Every point of the core then lies within
11.8 um of a centre, against the 15 um allowed, which leaves room for a
cluster's own width and its offset from the centre. The 18 clusters are 306
cells and 37.3 um2, 0.76 points of the 4,909 um2 core.

In the top the clusters follow rules, not a fixed list, because part of them
depends on where global placement put the logic:

- ``spare_gXY`` are nodes of a 40 x 35 um grid, x = 20 + 40 X um (X = 0 to
  8) and y = 19 + 35 Y um (Y = 0 to 3). Rows 0 and 1 lie in the strip at the
  SRAMs' height, rows 2 and 3 in the feeder band. A node is kept when a
  standard cell or a signal pin lies within 30 um of it, and a node on an
  SRAM moves to the nearest free spot. The pins count because the repair
  after global placement buffers a long port net next to its pin, where no
  cell may stand yet.
- ``spare_n0`` to ``spare_n5`` stand along the north band at y = 270.0 um,
  at x = 38.736 + 56.736 k um, six equal parts of the row's width.
- ``spare_w`` and ``spare_e`` stand in the middle of the west and east
  margins (x = 5.724 and 355.428 um) beside tiles 0 and 7, at the mean height
  of the cells placed there, or halfway up the row if there are none.
- ``spare_aK`` is added at the place of the cell or signal pin that is
  farthest from every centre, for as long as any is more than 29 um from one. The bank
  counts as a centre here. This keeps 1 um of the 30 um limit for the cells
  that detailed placement and the repairs move or add. A cell halfway between
  two north band clusters lies 28.4 um from them. The flow stops if more than 20 are needed.
- ``spare_b0`` to ``spare_b7`` are the bank, two columns 10 um apart with
  four clusters 4 um apart in each, centred on the mean place of the register
  file's cells. The bank is made first, so that it gets the spots nearest the
  register file.

A top cluster adds 2.07 um2, so even 50 of them add only 0.11 points to the
top's utilization as counted in section Die and core.

The revision field of ``ID`` is 16 tie cells, a TIEHIx1 and a TIELOx1 for
each bit, under ``u_register_file.u_revision``. The floorplan's sweep would
remove the unused cell of each pair, and its tie repair would replace the used
one with a new tie cell at each reading pin. A hook before the floorplan
(``flow/recorder_dcf/revision_keep.tcl``) therefore sets all 16 dont_touch.
After global placement, and before the spare clusters, the top's spare hook
fixes them side by side in one row of 2.592 um, bit 0 at the west end and each
bit's TIEHI west of its TIELO, at the free spot nearest the mean place of the
cells that read them. Both hooks write what they placed (``spares.tsv`` and
``revision_ties.tsv`` in the level's results), and the own check ``spares``
holds the final database to those records.

Figures at the first placement
------------------------------

``make -C flow/recorder_dcf place`` synthesizes the top with the tile and the
SRAMs as black boxes, places macros, pins and the grid, replaces and stitches
the scan flops, and places and repairs setup with ideal clocks. It then stops
on a name in either SDC that matches nothing, an unconstrained endpoint, an
unplaced or overlapping macro, a supply pin off its net, a grid that
``check_power_grid`` rejects or a breach of the floorplan rules above. Among
those rules, each of the 756 link pin pairs across the seven channels must
face its partner at the same y on the same layer. The figures below rest on
the tile's own abstract, which ``make -C flow/dcf_tile views`` writes from the
placed tile with ideal clocks, so the tile's insertion delay is not in them
yet.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells, taps excluded
     - 17,213, of which 3,257 flip-flops and clock gates
   * - top cell area, taps included
     - 2,727 um2
   * - threshold voltage
     - 79.9% RVT, 18.1% LVT, 2.0% SLVT
   * - utilization, as counted above
     - 56.5%
   * - tile channels
     - 5.184 um
   * - SRAM logic channels
     - 12.224, 12.224 and 8.920 um
   * - worst setup slack, SS, ideal clocks
     - +5.5 ps (after the placement repair)
   * - worst hold slack, FF, ideal clocks
     - -6.5 ps, left to the repair after the tree
   * - run time, synthesis to placement, 4 threads
     - 18 minutes
   * - sign-off, early run on the synthesized netlist
     - lock, exceptions, constrained and sdc pass

Before the placement repair the worst setup slack was -162 ps, on 114
endpoints: the correlator's ``term`` registers, the read mux of
``window_data`` in the calibration engine and the calculator's partial
products. The first two start at the calibration's ``phase`` register, fan out
to about 70 loads and are 12 to 15 cells deep. In a placement with the smaller
tile of ``TAPS`` = 8 and no SLVT, sizing and swaps to LVT left the
calculator's partial products 48 ps short. Synthesis still maps without SLVT,
and the repair may now swap to SLVT, which it did on 2% of the top's cells. A
register stage in those places would leave the tree more margin.
