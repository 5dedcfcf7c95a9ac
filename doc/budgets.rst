Recorder-DCF budgets
====================

Tile port budgets
-----------------

The tile is hardened and timed alone, so every path that crosses its edge is
split between the tile and whatever drives or receives the port outside. We give
each port an input or output delay that is the outside's share of the 904.224 ps
cycle. The tile keeps the rest, less the 27 ps setup uncertainty. Every delay
counts from the mean clock arrival at the tile's registers (``at_mean_arrival``
in the SDC), so a budget does not move when the clock tree changes the insertion
delay. The budgets are the same in every tile, because all eight are one macro.

The sign-off flop is the kit's scan flop. In LVT its clock-to-QN at a light load
is 53 ps at the slow corner and 27 ps at the fast corner.

.. list-table:: Budgets in mode ``func`` (ps)
   :header-rows: 1

   * - ports
     - edge
     - delay -max
     - delay -min
     - left inside the tile
   * - ``ps1_in``, ``ps2_in``
     - west
     - 180 (input)
     - 20
     - 697 for the hop multiply
   * - ``bs_in``, ``cf_in``
     - east
     - 180 (input)
     - 20
     - 697
   * - ``ps1_out``, ``ps2_out``, ``bs_out``, ``cf_out``
     - east, west
     - 720 (output)
     - -20
     - 157 from the link register to the pin
   * - ``win_stage2``, ``win_stage1``, ``win_valid``, ``win_swap``,
       ``position``, ``rst_n``, ``scan_in``, ``scan_en``, ``test_mode``
     - south
     - 450 (input)
     - 20
     - 427 to the window register and the reset tree
   * - ``res_data``, ``scan_out``
     - south
     - 650 (output)
     - -20
     - 227
   * - ``out_data``, ``out_valid``
     - north
     - 650 (output)
     - -20
     - 227

Links
~~~~~

Every link leaves the driving tile from a register, while the receiving tile
starts logic at the pin: the ``s1`` and ``q`` hops multiply ``ps1_in`` and
``ps2_in`` by the pole before their first register. The cycle is therefore split
unevenly. The link register's clock-to-output is about 60 ps at the slow corner,
and with the port buffer and a few um of wire to the edge the driving tile needs
about 120 ps. The output budget of 720 ps leaves it 157 ps. The input budget of
180 ps covers the same 157 ps in the neighbour, about 10 um of channel and the
difference between the two tiles' clock arrivals, and leaves the hop's multiply
stage 697 ps. The first placement showed that the 16 x 20 bit multiply with its
port buffer needs about 700 ps, so the split favours the receiving tile. All four links get
the same pair of budgets, although the east inputs end in registers, so that every
facing pair of pins has one rule.

In the flat row the two halves of a link path must fit in one cycle together. A
driving tile at its limit and a receiving tile at its limit use
157 + 697 = 854 ps, against 904.224 - 27 = 877.2 ps. The remaining 23 ps is for
the channel wire (3 ps at the slow corner for 10 um) and for the difference
between the mean clock arrivals of two neighbours. Put the other way, the two
budgets must add up to at least the period less the uncertainty, plus the
channel and that difference (720 + 180 = 900 ps against 877.2 ps).

Hold is split the same way. A receiving tile takes its inputs to change no
earlier than 20 ps after its mean clock arrival, the fastest clock-to-output
that a neighbour can show (27 ps at the fast corner, 26 ps with the early
derate, less a few ps for a launching flop that is clocked before the mean).
The output -min of -20 ps makes the driving tile hold every output until 20 ps
plus the 8 ps hold uncertainty after its own mean arrival. Between the two, 8 ps
remain for the difference between neighbours' clock arrivals at the fast corner.
The flow repairs hold with a further 10 ps of margin, because hold inside a
block reads a few ps worse in flat timing than alone.

South and north edges
~~~~~~~~~~~~~~~~~~~~~

The window inputs come from the top's retiming register in the feeder band just
below the tile, and they end in the window register, which stands at the tile's
south edge. The tile needs little of the cycle for them, so the top gets 450 ps
for its register's clock-to-output and the wire up to the pin. ``rst_n``,
``position`` and the test inputs come from the same band and get the same
budget. ``rst_n`` needs most of the 427 ps inside, because it reaches every
register of the tile through a buffer tree. It also reaches the enables of the
delay lines' clock gates, which the tree clocks ahead of the registers, so
those paths have the least margin once the tree is built.

``position`` is tied off at the top and never changes while the clock runs, so
its setup paths are false paths in the SDC. Its hold check stays.
``checks/position_strap.tcl`` is the proof on the top's layout database. It
finds every ``position`` bit of the eight tiles driven by a tie cell alone,
with the three bits reading the tile's slot in the row, 0 to 7 from west to
east.

``out_data``, ``out_valid`` and ``res_data`` leave from the output registers and
get 650 ps, which leaves the tile 227 ps and the top more room than a link
gets. At the top, ``out_data`` goes through the
north band of port buffers to ``dec_data``, whose own output delay is 407 ps.
The top thus has 650 - 407 = 243 ps for that band. ``res_data`` goes to the
capture registers in the south strip.

Shift mode
~~~~~~~~~~

In mode ``shift`` the clock is 10 ns, ``scan_en`` and ``test_mode`` are 1, and
every port has an input or output delay of 2000 ps. The scan ports
(``scan_in``, ``scan_en``, ``test_mode`` and ``scan_out``) face the top's pins
and get a -min of 0, which is the top's own budget for them in that mode. Every
other port faces registers of a neighbour tile or of the top that shift on the
same clock, so it keeps its functional hold budget: a -min of 20 ps on inputs
and -20 ps on outputs.

Sign-off entries
~~~~~~~~~~~~~~~~

The tile's configuration holds the budgets as ``[[timing.port]]`` entries, in
ns, with the more specific names first:

.. code-block:: toml

   [[timing.port]]
   name = ["ps1_in*", "ps2_in*", "bs_in*", "cf_in*"]
   modes = ["func"]
   input_ns = [0.020, 0.180]

   [[timing.port]]
   name = ["ps1_out*", "ps2_out*", "bs_out*", "cf_out*"]
   modes = ["func"]
   output_ns = [-0.020, 0.720]

   [[timing.port]]
   name = ["res_data*", "scan_out*", "out_data*", "out_valid"]
   modes = ["func"]
   output_ns = [-0.020, 0.650]

   [[timing.port]]
   name = ["win_*", "position*", "rst_n", "scan_in*", "scan_en", "test_mode"]
   modes = ["func"]
   input_ns = [0.020, 0.450]

   [[timing.port]]
   name = ["scan_in*", "scan_en", "test_mode", "scan_out*"]
   modes = ["shift"]
   input_ns = [0.0, 2.0]
   output_ns = [0.0, 2.0]

   [[timing.port]]
   name = ["*"]
   modes = ["shift"]
   input_ns = [0.020, 2.0]
   output_ns = [-0.020, 2.0]

   [[timing.port]]
   name = ["*"]
   driver = "BUFx2_ASAP7_75t_R"
   load_ff = 10.0

Tile core size
--------------

The core is sized for 62% utilization at the first placement, counted as the
standard cells and taps over the core area. Scan replacement, the port
buffers, the scan-enable tree and the repairs add area that synthesis does not
show, so we took the growth from synthesis to placement from a placement with
``TAPS`` = 8 and applied it to ``TAPS`` = 12, the value in use.

.. list-table:: Tile area
   :header-rows: 1

   * - step
     - ``TAPS`` = 8
     - ``TAPS`` = 12
   * - synthesis, flat, no SLVT
     - 20,297 cells, 2,479 um2
     - 22,044 cells, 2,691 um2
   * - placed, after repair (taps aside)
     - 19,981 cells, 2,607 um2
     - 21,533 cells, 2,821 um2
   * - taps
     - 1,101 cells, 32 um2
     - 1,181 cells, 34 um2

At ``TAPS`` = 12 the placed cells and taps take about 2,691 x 1.05 + 34 =
2,860 um2, so the core needs 2,860 / 0.62 = 4,610 um2. The tile's outline must
lie on the top's tile grid of 1.728 um in x and 8.64 um in y (the top
floorplan note, section Grids), which also keeps the die height a multiple of
the 0.27 um row and the 0.192 um pin grid. The link pins fill bands that are
fractions of the height, so we kept the width of 22 x 1.728 = 38.016 um and
took the height from the area, 15 x 8.64 = 129.6 um, a core of
36.072 x 127.440 um (4,597 um2) with margins of 0.972 um at the sides and
1.08 um at the top and bottom. The placement at this size measured 62.1%.

The design review's RTL changes then grew the tile to 23,223 placed cells and
taps of 3,049 um2, which placed at 66.3% in that core. The frozen design
needs 3,049 / 0.62 = 4,918 um2 of core. On the grid that leaves these outlines.

.. list-table:: Tile outlines for the frozen design
   :header-rows: 1

   * - die (um)
     - core (um2)
     - utilization
     - die area (um2)
     - aspect
   * - 38.016 x 129.6 (22 x 1.728, 15 x 8.64)
     - 4,597
     - 66.3%
     - 4,927
     - 1:3.4
   * - 39.744 x 129.6 (23 x 1.728, 15 x 8.64)
     - 4,817
     - 63.3%
     - 5,151
     - 1:3.3
   * - 41.472 x 129.6 (24 x 1.728, 15 x 8.64)
     - 5,037
     - 60.5%
     - 5,375
     - 1:3.1
   * - 38.016 x 138.24 (22 x 1.728, 16 x 8.64)
     - 4,909
     - 62.1%
     - 5,255
     - 1:3.6

The outline's area is capped at 5,360 um2, which rules out 24 x 1.728 um, and
one step wider misses 62% by 1.3 points. We took one step in height, 38.016 x
138.24 um with a core of 36.072 x 136.080 um (504 rows). The tile pitch, the
channels and every x position in the top stay as they were, and the link pins
keep their height fractions on the taller edges. The 32 extra rows add about
80 taps (3 um2). Figures measured on the placed tile are in the run record
"Closure run" and in the top floorplan note.

The synthesis maps for delay, which costs about a quarter more area than the
default mapping and is what makes the hop multiplies fit. The core must be sized
again whenever ``TAPS`` or the RTL changes the area by more than a few percent.
