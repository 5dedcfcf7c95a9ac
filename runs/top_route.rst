Top clock tree and routing
==========================

``recorder_dcf`` was taken from placement to GDS with
``make -C flow/recorder_dcf layout`` on four threads, against the views that
the tile flow wrote from its routed tile (``dcf_tile`` insertion delay 194 to
242 ps at SS and 119 to 146 ps at FF, clock pin 11.9 fF). Four earlier runs in
a scratch work folder used views of the tile after its clock tree, and each
found a fault in the clock structure or the repairs, fixed below.

The clock structure follows the plan. ``clk`` enters at x = 186.972 um, and
its port buffer stands at the foot of the logic channel between residual
SRAMs 2 and 3. The rise net goes up the channel to the root in the middle of
the feeder band (y = 102.9 um, x = 180.576 um), and a four-level trunk of
``BUFx12`` in LVT (root, 2, 4 and 8 buffers) halves the tile pins at every
level, with its last level right under each tile's clock pin. Each last-level
buffer drives only its tile pin and a feed buffer beside it, and the feed
clocks the strip's flops in that tile's column through a tap. The tree builder
works only below the taps. After the tree, every tap gets a chain of
``BUFx2`` in front of it until the mean arrival at its registers equals the
tile pin arrival plus the mean of the tile's clock tree paths, taken from the
slow and the fast view. ``s_axi_aclk`` gets its own port buffer and one tap,
balanced to the same arrival.

The scratch runs showed the following, each fixed before this run.

- Flops behind a clock gate sit a gate and a second tree deeper. Fed from
  their column, they arrived 72 to 116 ps after the tiles' registers at SS.
  Every clock gate now has a tap of its own on a feed beside the trunk's root,
  and a gate that is still late without a chain moves to a feed beside the
  port buffer (one did).
- An SRAM clock pin (25 fF) hung on a leaf net slowed that net and put the
  macro 40 to 60 ps after its input registers, which left ``wd_in`` 62 ps
  short of hold at FF before repair. Each SRAM now has a buffer of its own on
  the net of its column's tree whose arrival puts the macro about 30 ps ahead
  of its input registers at FF. The read path from the macro has over 500 ps
  to spare.
- Both SDCs hold ``scan_en`` and ``test_mode`` constant, so no repair buffered
  them. Sign-off found 3,263 ``SE`` pins with 87 ns of slew. The POST_CTS hook
  now lifts that case analysis for one ``repair_design``, which puts 328
  buffers on the two nets.
- The legalizer moved tree buffers that the tree builder had put over an SRAM
  into the next channel, 42 um from their flops, which gave 21 flops 130 ps of
  clock slew at TT (limit 60). Such buffers are now moved back to the middle
  of their loads (67 in the last scratch run) before the balance.
- ``insert_buffer`` gave a delay buffer and its net the same name, so Yosys
  refused the final netlist and sign-off's power and drop checks could not
  run. The chain's nets now have names of their own.

Detailed routing is most of the run: 100 minutes, of which the first two
passes over the whole die take 85. The router reads 3.8 million V1 cuts of the
M1 to M2 rail connections, as many per um2 as the tile's, over a die nineteen
times the tile's area. Antenna repair is skipped, since the kit has no antenna
rules, and that saves two checks of several minutes each.
