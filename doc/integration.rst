Recorder-DCF integration notes
==============================

Recorder-DCF is handed to the chip as one hardened block, ``recorder_dcf``,
built on ASAP7. The chip places four copies, one for each receive chain. No
signal passes between the copies, so each copy is timed, supplied and checked
on its own. Inside the block, eight ``dcf_tile`` macros stand in a row along
the north edge. The feeder and the calibration engine with its six SRAMs fill
a strip along the south edge, with the AXI4-Lite register file at its east
end. What the ports and registers do is specified in
the interface description, and the arithmetic and cycle schedule in the
specification.

``make handoff`` writes the hand-off set to ``build/handoff``. It contains
the GDS with the tile merged in (each cell stored once), the LEF abstract, SS
and FF Liberty, the netlist, the SPEF of each corner (one extraction, see
below), an SDC for each mode and
corner, the tile's netlist, SPEF, LEF and Liberty for a flat run of the row,
and the tile-pin alignment report. The hand-off SDC is written from the routed
clock tree, so every port delay that the project's SDC hangs on a register's
clock arrival is a plain number there, and the file reads in a bare STA session.
``checks/handoff_readback.py`` reads every view back once at the end of
``make handoff``. The Liberty views carry the
block's clock insertion delay and its one combinational arc, from
``s_axi_aresetn`` to the handshake outputs. The chip should time the ports
against these views, and treat the budgets below as the conditions under
which the views hold.

Releases
--------

Each release is rebuilt from a clean checkout of its commit by
``make signoff``, which writes that release's databases, sign-off reports and
views.

.. list-table::
   :header-rows: 1

   * - release
     - content
     - ``ID``
     - rebuilt from
   * - 1.0
     - the first release of both levels
     - 0x44434601
     - ``a5c15df``
   * - 1.1
     - release 1.0's function, with the top's hold repair reworked (each mode
       repaired with its own SDC) and each SRAM clock on its data gate's tap
     - 0x44434601
     - ``19abcd7``
   * - 1.2
     - the pole ceiling, as an ECO on all layers of release 1.1's routed top,
       with release 1.1's tiles
     - 0x44434602
     - ``d909994``, which builds release 1.1 and then the ECO
   * - 1.3
     - release 1.2's function on a new base for both levels, with spare
       cells and the revision field
     - 0x44434602
     - ``10f97a3``, which builds release 1.3 alone
   * - 1.3.1
     - release 1.3's function and register map, with the core-response
       assertion sampled on ``clk`` and the top's spare grid reaching the
       signal pins; a new layout of the top, the tile's views unchanged
     - 0x44434602
     - ``fd16fe0``

Release 1.3.1
-------------

Release 1.3.1 has release 1.3's function, register map and ``ID``, and the
tile's views are release 1.3's. The assertion that guards the hold waiver of
the core port's response now samples on ``clk`` in the top level, so a chip
simulation in which a core reset acts at the ``clk`` edge after the slave has
taken a response runs on. The top's spare grid also covers the signal pins,
which gives 49 clusters. The top's synthesized netlist differs from release
1.3's, so the top was placed and routed afresh, and the chip takes its
views, timing and parasitics from this release's ``make handoff``. Its
sign-off figures are in the README's targets and in the run record Release
1.3.1 run of fd16fe0.

Release 1.3
-----------

Release 1.3 builds both levels again from synthesis. Its function and
register map are exactly release 1.2's, so software sees the same ``ID``, and
the tile's RTL is unchanged. What is new is in the layout:

- Both levels carry clusters of spare cells in their base layers, so that a
  later fix can be made by a change in metal alone (next section).
- The low byte of ``ID`` comes from eight pairs of tie cells, so that such a
  change can also set a new revision.

The outlines of both levels, the tile row and the bump array are release
1.1's. Every cell is placed and routed afresh, so the chip takes pins, timing
and parasitics from release 1.3's own views, which ``make handoff`` writes as
for release 1.1. The figures in the later sections of these notes are those of
releases 1.1 and 1.2. Release 1.3's sign-off figures are in the README's
targets and in the run record Release 1.3 run of 10f97a3.

Spare cells and changes in metal
--------------------------------

A cluster holds 17 cells, named ``<cluster>_<kind>``. The tile's cells are
``_ASAP7_75t_L`` (the tile's first threshold voltage) and the top's
``_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - use
   * - ``flop1``, ``flop2``
     - ``SDFHx1``
     - flip-flop, with an inverting output (``QN``) only
   * - ``xor2``
     - ``XOR2x1``
     -
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     -
   * - ``ao22``
     - ``AO22x1``
     - with an inverter, a 2-input mux, which the kit lacks
   * - ``nand2_1``, ``nand2_2``, ``nor2_1``, ``nor2_2``
     - ``NAND2x1``, ``NOR2x1``
     -
   * - ``inv_1``, ``inv_2``
     - ``INVx1``
     -
   * - ``buf_1``, ``buf_2``
     - ``BUFx2``
     - buffer or hold delay
   * - ``hb_1``, ``hb_2``
     - ``HB1xp67``
     - hold delay
   * - ``tielo``
     - ``TIELOx1``
     - drives the tie net ``<cluster>_tie``

Every input of a spare is on its cluster's tie net and every output is open,
so the spares draw no clock, don't switch and are on no scan chain. They are
placed after scan stitching and global placement and fixed. The clusters
stand as follows (top floorplan note, section Spare cells and revision ties):

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - where
   * - tile
     - ``spare_c01`` to ``spare_c18``
     - two columns of nine along the tile's height, every standard cell
       within 15 um of a cluster
   * - top
     - ``spare_gXY``
     - a 40 x 35 um grid over the strip and the feeder band, column ``X``
       and row ``Y``, wherever logic stands within 30 um
   * - top
     - ``spare_n0`` to ``spare_n5``
     - along the band of ``dec_*`` port buffers under the north edge
   * - top
     - ``spare_w``, ``spare_e``
     - the west and east margins beside tiles 0 and 7
   * - top
     - ``spare_aK``
     - wherever a cell at global placement was still more than 29 um from
       every cluster
   * - top
     - ``spare_b0`` to ``spare_b7``
     - the bank, two columns of four around the register file

The top's clusters are spread so that every standard cell lies within 30 um
of one, and their number follows from the placement. ``spares.tsv`` beside
each level's final database lists every spare with its master and place. The
bank holds 16 flip-flops, 80 gates and 32 buffers and delay cells. With the
grid's clusters nearby it is sized for one new 16-bit register field with its
write and read logic and hold delay (about 16 flip-flops, 50 gates and 35
buffers or delay cells). The own check ``spares`` lists the spares within
30 um of the register file by type.

A change in metal uses a spare in this way:

- Each input that the change needs is cut from ``<cluster>_tie`` and wired to
  its new net, and the open output is wired to its loads. Unused inputs stay
  on the tie net.
- A flip-flop also takes a clock from a nearby leaf net of its clock's
  tree. With ``SE`` and ``SI`` left on the tie net it stays off the scan
  chains, and stitching it into a chain changes that chain's length and
  order.
- The gates, the tie cells and the tie nets are dont_touch in the database,
  and the flip-flops are not, because a dont_touch flip-flop stops the tree
  builder. The change clears dont_touch on what it rewires.
- A change inside the tile changes the one tile master, so it acts in all
  eight tiles alike.

A change in metal adds no cell and swaps no threshold voltage. New flip-flops
must therefore take their hold delay from the spare ``BUFx2`` and ``HB1xp67``
cells, and a path that needs a larger or faster cell can't be fixed in metal.

The revision's tie cells are ``u_register_file.u_revision.g_bit[i].u_tie_hi``
(TIEHI) and ``u_tie_lo`` (TIELO) for bit ``i``. They are fixed side by side in
one row next to the cells that read them, bit 0 at the west end and each bit's
TIEHI west of its TIELO. In release 1.3 bit 1 is wired to its TIEHI and every
other bit to its TIELO (0x02). A change in metal sets a new revision by moving
each changed bit's net to the other cell of its pair.

The spares add only leakage to the block's power. They count as cells in
utilization, and the own check ``utilization`` reports each level with and
without them. The hand-off netlist and GDS contain them and their tie nets.

Release 1.2
-----------

Release 1.2 adds the pole ceiling (``POLE_LIMIT`` at 0x0024,
``CAL_STATUS.pole_limited`` and ID revision 2, in the interface description)
as an ECO on release 1.1's routed top. The tiles, the outline, the pins, the
power grid, the clock tree's buffers and every cell that release 1.1 placed
are unchanged, apart from 450 cells that the patch left without load, which
were removed, and 20 that the ECO's timing repairs gave the SLVT master of the
same cell in place (listed in the release 1.2 run record). At commit
``d909994``, ``make signoff`` builds release 1.1 and then the ECO, and
``make handoff-eco`` writes release 1.2's views to ``build/handoff_1_2`` in
the same set as release 1.1's. Release 1.3's build no longer contains the
ECO. Every figure in these notes holds for release 1.1, and for release 1.2
except where the table below gives another.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
     - run
   * - ``ID``
     - 0x44434601
     - 0x44434602
     - bench
   * - word 0x0024
     - unmapped, DECERR
     - ``POLE_LIMIT``, reset 0x3FFF
     - bench
   * - top flops on ``scan_in[34]`` to ``scan_out[34]``
     - 813
     - 842, the new flops after ``u_calibration.window_data[5]``
     - own check ``scan_shift``, release run of ``d909994``
   * - top cells, final
     - 19,471 placed
     - 20,016 placed (995 added, 450 removed, 20 given an SLVT master in place)
     - Top sign-off of release 1.2, release run of ``d909994``
   * - top setup at SS, hold at FF
     - +11.4 ps, +7.6 ps
     - +13.4 ps, +9.1 ps
     - Top sign-off of release 1.2, release run of ``d909994``
   * - worst hold at FF
     - +7.6 ps, ``adc_stage2[6]`` into the feeder's port register
     - +9.1 ps, the same port and the correlation SRAM's address
     - Top sign-off of release 1.2, release run of ``d909994``
   * - arrival at the ``s_axi_aclk`` registers, SS and FF
     - 400.6 to 412.1 ps, 234.7 to 243.9 ps
     - 406.7 to 417.8 ps, 239.0 to 247.8 ps
     - route report of each top, release run of ``d909994``
   * - arrival at the SRAM clock pins, SS and FF
     - 385.0 to 399.3 ps, 219.9 to 236.3 ps
     - 385.8 to 400.0 ps, 220.6 to 236.8 ps
     - route report of each top, release run of ``d909994``
   * - skew over every register and SRAM clock pin of the row, SS and FF
     - 78.3 ps, 54.9 ps
     - 79.1 ps, 54.5 ps
     - own checks on each top, release run of ``d909994``
   * - port skew of the ``clk`` port registers at SS (limit 45.2 ps)
     - 30.5 ps
     - 29.6 ps
     - Top sign-off of each release, release run of ``d909994``
   * - one block at the bench workload
     - 129.40 mW
     - 129.44 mW
     - Top sign-off of each release, release run of ``d909994``

The slow and the fast SPEF of the top are one extraction, in both releases,
because the kit has one set of RC rules. The corners differ in their Liberty
and derates only.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - block outline
     - 361.152 x 273.24 um
     - core plus 1.08 um on every side
   * - core
     - 358.992 x 271.08 um, from (1.08, 1.08) to (360.072, 272.16) um
     - tile row, SRAM strip and north band (top floorplan note, section Die
       and core)
   * - tile outline
     - 38.016 x 138.24 um
     - 22 x 1.728 um by 16 x 8.64 um
   * - tile ``k`` origin
     - x = 10.368 + 43.2 k um, y = 129.6 um
     - row centred on the 1.728 um grid, top of the row 4.32 um below the
       core's north edge, on the 8.64 um grid
   * - tile channels
     - 5.184 um
     - seven channels, links only
   * - routing layers
     - signals on M1 to M7 (tiles M1 to M6), supply alone on M8 and M9
     - top floorplan note, section Power

Pins
----

Every signal pin lies on the outline's edge, on the layer given below. The
west edge has no pin. The M5 pins are 0.024 um wide and reach 0.084 um into
the block (``clk`` 0.144 um), and the M4 pins on the east edge are 0.024 um
tall. The exact position of every bit is in the hand-off LEF.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position (um)
     - run
   * - south
     - M5
     - ``adc_stage1``, ``adc_stage2``, ``dac_test``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[35:32]``, ``scan_out[35:32]``
     - 83
     - x from 39.564 to 114.636, west of the SRAM group, beside the feeder's
       port registers
     - release 1.1 run
   * - south
     - M5
     - ``scan_in``, ``scan_out`` bits ``4k`` to ``4k+3``
     - 8 per tile
     - x from 11.340 + 43.2 k to 47.340 + 43.2 k, below tile ``k``
     - release 1.1 run
   * - south
     - M5
     - ``clk``
     - 1
     - x = 186.972, centre of the logic channel between residual SRAMs 2
       and 3
     - release 1.1 run
   * - north
     - M5
     - ``dec_data`` bits ``16k`` to ``16k+15``
     - 16 per tile
     - x from 19.884 + 43.2 k to 37.452 + 43.2 k, above tile ``k``
     - release 1.1 run
   * - north
     - M5
     - ``dec_valid``
     - 1
     - x = 38.508, above tile 0
     - release 1.1 run
   * - east
     - M4
     - ``s_axi_aclk``, ``s_axi_aresetn`` and every other ``s_axi_*`` port
     - 116
     - y from 1.164 to 85.356 um, ``s_axi_aclk``
       at y = 83.244 um, all below the tile row (y < 129.6)
     - release 1.1 run
   * - over the block
     - M9
     - ``VDD``, ``VSS``
     - 33 straps each
     - see section Power grid and bumps
     -

The pin script constrains the south and north pins to x ranges that do not
depend on the block's height, above their tiles and beside the feeder. The
east pins are constrained to the edge below the tile row, so they move with
it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
     - waveform
   * - ``clk``
     - ``clk``
     - 904.224 ps (1.10592 GHz)
     - 10 ns
     - rising at 0
   * - ``s_axi_aclk``
     - ``s_axi_aclk``
     - 1,808.448 ps
     - 10 ns, the same tester clock as ``clk``
     - rising at 0, falling at 904.224 ps in ``func``

``s_axi_aclk`` is ``clk`` divided by two outside the block. Its rising edges
must coincide with every other rising edge of ``clk``, and it is high for one
``clk`` period. Which of the two ``clk`` edges it pairs with is free, because
every request from the AXI domain to core-domain state crosses on a
four-phase handshake (specification, section Clocks, resets and modes).

Each rising edge of ``s_axi_aclk`` must reach its port within 50 ps of the
matching rising edge of ``clk`` at its port, early or late, at every corner
and in both modes (interface description, section Integration). The block's
SDC adds these 50 ps to the uncertainty of every path between the two clocks,
which gives 77 ps for setup and 58 ps for hold, so the block has no margin
for a larger offset. In ``shift`` both ports carry the tester's clock, and
the same 50 ps apply. In ``func`` the SDC waives the hold check from the
request's address, data and direction into ``clk`` and from the core's
response into ``s_axi_aclk``, because neither is used at an edge where it can
change (specification, section Clocks, resets and modes). Their setup checks
stay, as do both checks of the request and acknowledge themselves, and the
hand-off SDC carries the same two exceptions.

Inside the block, the ``s_axi_aclk`` tree and the tree of the south strip are
balanced to the tiles' register arrival, so both clocks reach their registers
at about the same time.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - run
   * - mean arrival at the registers, from the ``clk`` port
     - 419.4 ps (tile registers 427.3 ps)
     - 255.7 ps (tile registers 263.8 ps)
     - release 1.1 run
   * - arrival at the ``s_axi_aclk`` registers, from their port
     - 400.6 to 412.1 ps
     - 234.7 to 243.9 ps
     - release 1.1 run
   * - arrival at the SRAM clock pins
     - 385.0 to 399.3 ps
     - 219.9 to 236.3 ps
     - release 1.1 run
   * - skew over every register and SRAM clock pin of the row (limit 100 ps)
     - 78.3 ps
     - 54.9 ps
     - own checks, release 1.1 run

Over both modes, the worst setup slack is +11.4 ps at SS and the worst hold
slack +7.6 ps at FF (Top sign-off, release 1.1 run). The SRAM clock pins are
the row's earliest. Each hangs on the tap of its data gate, so it shares its
clock path with its input registers down to that tap's buffer. It is placed
ahead of its input registers at FF and no more than 88 ps ahead of the
latest ``clk`` register at SS on the tree stage's estimates. The port skew
of the ``clk`` port registers is 30.5 ps at SS, against the 45.2 ps that
sign-off allows. The latest of them is the SRAM input register where
``scan_in[32]`` enters its chain (Top sign-off, release 1.1 run).

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, not
from the clock port. An input delay is the time after that arrival by which
the chip must have the data at the pin. An output delay is the time that the
chip keeps for itself ahead of the next edge, so the block delivers the data
no later than the period less the output delay after the arrival. Every
minimum is 0, so an input must stay stable until the arrival and an output
changes no earlier than it. The clock arrival in the previous section converts
the budgets to times at the ports.

.. list-table:: Budgets in mode ``func``
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
   * - ``adc_stage1``, ``adc_stage2``
     - ``clk``
     - 362 / 0 ps
     -
   * - ``dac_test``
     - ``clk``
     -
     - 362 / 0 ps
   * - ``dec_data``, ``dec_valid``
     - ``clk``
     -
     - 407 / 0 ps
   * - ``s_axi_*`` inputs and outputs
     - ``s_axi_aclk``
     - 904 / 0 ps
     - 904 / 0 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - ``clk``
     - 362 / 0 ps
     -
   * - ``scan_out``
     - ``clk``
     -
     - 362 / 0 ps

In ``shift`` every port has an input or output delay of 2,000 ps with a
minimum of 0 against the 10 ns clock.

The block was timed with a ``BUFx2_ASAP7_75t_R`` driving every input and
10 fF on every output. A chip that drives a port more weakly or loads it more
heavily must time that port with its own figures against the hand-off
Liberty.

The two reset inputs are asynchronous. Each enters a two-stage synchronizer,
and the SDC bounds only the wire from the port to the synchronizer, to one
clock period, with no hold check. The raw ``s_axi_aresetn`` also forces
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
``s_axi_rvalid`` low through one gate each. The SDC bounds that path to one
bus period (1,808.448 ps) from the reset port. OpenSTA adds the bus clock's
arrival at the reset port's reference register to this path's start but not
to its end, so the project's own timing of it is stricter than the bound by
that arrival (about 485 ps at SS). The hand-off SDC carries the bound as
written.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both
are active low and may change at any time, with no timing to either clock.
Both clocks must run while either reset is asserted, because each reset acts
through its synchronizer as a synchronous reset. The kit's scan flip-flops
have no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - in ``func``
     - in ``shift``
   * - ``rst_n``
     - 4 ``clk`` cycles
     - 3.617 ns
     - 40 ns
   * - ``s_axi_aresetn``
     - 4 ``s_axi_aclk`` cycles
     - 7.234 ns
     - 40 ns

At power-up we assert both resets with both clocks running and release them
in either order. The synchronized core reset ends two ``clk`` edges after
``rst_n`` rises, or three when the synchronizer's first stage resolves late,
and the tiles' reset one edge after that. Block 0 is the first block that the
port register captures after the core reset ends. ``dec_valid`` rises when
block 0 reaches ``dec_data``, after the latency of 34 cycles, and until then
``dec_data`` is zero. No AXI transfer is accepted while either reset is
active, and an access offered in the first cycle after a reset ends is
accepted as usual.

Each reset can also be used alone, and the other domain keeps running.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clears
     - keeps
     - seen at the ports
   * - ``rst_n``
     - tiles, feeder, capture, correlator, fit, calculator, coefficient
       writer, swap pending and the fit parameters. Every tile returns to the
       default coefficient set, and the test-sequence generator reloads
       ``PRBS_SEED``.
     - SRAM contents and the AXI register file
     - ``dec_valid`` low and ``dec_data`` zero until the new block 0 arrives,
       ``dac_test`` zero during the reset. An open core-domain access
       completes with SLVERR, and a write is lost with the state it was meant
       for.
   * - ``s_axi_aresetn``
     - the register file and the AXI slave
     - the whole core domain. The filter keeps its coefficients, and a running
       calibration round goes on with the register values as they now read.
     - every READY and VALID output low at once, and an open transfer gets no
       response. ``dac_test`` goes to zero, since ``CONFIG.prbs_enable``
       clears.

The edges at which an accepted transfer can still be cancelled by an AXI
reset are given in the specification, section Clocks, resets and modes.

Scan
----

The block has 36 scan chains. In ``shift`` both clock ports carry the
tester's 100 MHz clock, and ``scan_en`` and ``test_mode`` are 1. Every clock
gate is then open through its test enable, and every flip-flop of the block
except the spares is on a chain. In ``func`` both pins must be held at 0.

.. list-table::
   :header-rows: 1

   * - chains
     - through
     - flip-flops per chain
     - run
   * - ``scan_in[4k+j]`` to ``scan_out[4k+j]``, ``j`` = 0 to 3
     - tile ``k``
     - 562
     - release 1.1 run (2,248 scan flops a tile)
   * - ``scan_in[35:32]`` to ``scan_out[35:32]``
     - top logic
     - 813, 816, 813 and 814
     - own checks, release 1.1 run

The kit's scan flip-flop has only an inverting output, so a chain with an odd
number of flip-flops delivers its data inverted at ``scan_out``. The tile
chains do not invert. A load takes as many 10 ns cycles as the longest chain
has flip-flops. The order of every chain is in ``scan_chains.txt``, which the
flow writes beside each level's final database.

Power grid and bumps
--------------------

The block is fed from a flip-chip bump array on its M9 straps, and the
chip's bump map must contain it. Bumps of 16 um stand on a 40 um
checkerboard centred on the block, 9 columns by 6 rows. Bump ``(i, j)`` is
centred at x = 20.576 + 40 i um and y = 36.62 + 40 j um from the block's
origin, and it is VDD where ``i + j`` is even and VSS otherwise. That gives 27
bumps on each rail, and the nearest bumps of one rail are 56.6 um apart.
``flow/recorder_dcf/bumps.tcl`` computes the array from the outline and
writes a feed point wherever a rail's M9 and M8 straps cross under one of its
pads, 60 on VDD and 52 on VSS
(release 1.1 run).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - VSS centres
     - VDD centres
     - use
   * - M9
     - vertical
     - 1.6 um
     - x = 3.78 + 10.8 n um
     - x = 9.18 + 10.8 n um
     - block supply pins, 33 on each rail over the core's height
   * - M8
     - horizontal
     - 1.6 um
     - y = 3.78 + 10.8 n um
     - y = 9.18 + 10.8 n um
     - mesh under M9, over the core's width
   * - M7
     - vertical
     - 0.544 um
     - pairs on an 8.64 um pitch
     -
     - over the whole core, landing on the tiles' M6 supply pins

The static drop limit of 3% per rail is shared between the two levels,
because their drops add. The top keeps 2%, measured from the bumps to the
tiles' M6 supply pins, and the tile keeps 1% inside. The percentages are of
the 0.7 V supply of the typical corner, at which the drop is analysed.

.. list-table::
   :header-rows: 1

   * - share
     - limit
     - at 0.7 V
     - measured, worst rail
     - run
   * - top, bumps to the tiles' M6 pins
     - 2%
     - 14 mV
     - 1.55% (10.9 mV)
     - Top sign-off, release 1.1 run
   * - tile, M6 pins to the cells
     - 1%
     - 7 mV
     - 0.39% (2.8 mV)
     - Tile sign-off, release 1.1 run
   * - whole block, each rail
     - 3%
     - 21 mV
     - at most the sum of the two rows above
     -

The analysis feeds each rail at its feed points as ideal sources. Drop in the
package, the bumps and the chip's own supply network is outside these figures
and must be budgeted by the chip. The loads are every tile at the power of its
own sign-off run, the SRAM powers of the requirements (2.5 mW for each
residual SRAM and 1.5 mW for each of the other two) and the top's cells at the
workload's activity. The figures are estimates, because the SRAM load does
not come from a layout.

Power
-----

Power is taken on the final netlist with its parasitics, at the typical
corner (0.7 V, 25 C), with the activity of the bench's sustained workload
(``test=workload``) at the functional clock.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - one block
     - 129.4 mW
     - Top sign-off, release 1.1 run
   * - of which the eight tiles and six SRAMs
     - 123.2 mW
     - Top sign-off, release 1.1 run
   * - one tile
     - 11.45 mW
     - Tile sign-off, release 1.1 run

Four copies draw four times the first row. These figures are estimates for
two reasons:

- The SRAMs have only a typical view in the kit, so their share rests on that
  view alone.
- The workload streams codes through the filter at full rate with one
  coefficient set. No calibration round runs and the test sequence is off, so
  the capture, the correlator and the SRAMs are nearly idle. The power of a
  calibration round has not been measured.

No power figure exists at the slow or fast corner.

Blockages and keep-outs
-----------------------

- The LEF abstract obstructs M1 to M9 over the block. The chip places no cell
  and routes no wire inside the outline, on any layer.
- Pins are reached at the edge on their own layer: M5 from below on the south
  edge and from above on the north edge, M4 from the east. The west edge has
  no pin, so a neighbouring copy or other logic can stand there.
- M8 and M9 over the block carry the block's own mesh. The chip's supply
  reaches the block only through the 54 bumps above, and no other bump or chip
  supply strap may lie over the outline.
- The views and figures are for R0 only. Mirroring moves pins to other edges,
  and a mirror about the x axis also swaps VDD and VSS at every bump, since
  the array has an even number of rows.
- The six SRAMs are empty cells in the GDS, because the kit's SRAM models have
  no layout. The chip must merge real SRAM layouts at these instances before
  its own DRC and LVS.

Not signed off
--------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open items
     - run
   * - ``dcf_tile``
     - SIGNOFF PASS
     - none
     - Tile sign-off, release 1.3.1 run
   * - ``recorder_dcf``
     - SIGNOFF OPEN
     - ``recorder_dcf:lvs:wells`` (fault of the command); the other lvs items
       pass
     - Top sign-off, release 1.3.1 run

Tile utilization at placement is 62.8% with the spares (62.1% without)
against the specification's 62%, and the top's is 55.9% (55.8%) against 56%
(own checks, release 1.3.1 run).

These items stand whatever the verdicts:

- The top's lvs check fails its wells item. It takes a GDS cell as a tap only
  when the top's own database has that master as a well tap. The tile's 1,261
  taps are the LVT tap cell and the top holds only the RVT one, so n-well
  strips inside the tiles read as reaching no tap. The tile's own lvs passes
  wells, and the own check ``tile_layout`` shows that the tile in the top's
  GDS is the signed-off tile layout with its taps. The item is listed in
  ``signoff/pending`` as a fault of the command, keyed to that item
  (``recorder_dcf:lvs:wells``), so any other lvs item fails the run.
- The tile's mutant score is 26 of 30, just above its bar of 85%. The
  survivors change only registers that no port reads while the strap is
  fixed, or show only with resets shorter than the specified four cycles.
- Hold at FF is met with +2.4 ps at the top (``adc_stage2[21]`` into the
  feeder's port register) and +9.88 ps in the tile, under the 10 ps that the
  flows repair to (Top sign-off and Tile sign-off, release 1.3.1 run).
- Every path to or from an SRAM is timed on the kit's typical-only view with
  a 10% derate, so its slack is an estimate, and so are the power and drop
  figures above.
- The kit has no LVS deck. The lvs check traces metal and vias to the cells'
  pins, which proves connectivity but compares no devices.
- The kit has no antenna rules, so the antenna check has nothing to judge,
  and the LEF gives no antenna data for the pins.
- Capture (``scan_en`` 0 with ``test_mode`` 1) is not a mode of its own. Its
  paths are the functional ones, which ``func`` times at the core period with
  the clock gates' functional enables.
- The 50 ps clock offset, the port drivers and loads, and ideal supplies at
  the bumps are conditions of the block's timing and drop figures, which only
  the chip can check.
- Poles with ``A8`` near 511 are outside the filter's state format, which no
  sign-off check covers (specification, section Exact arithmetic).
