Top routing, second pass
========================

``recorder_dcf`` of RTL freeze was taken from synthesis to GDS with
``make -C flow/recorder_dcf layout`` on eight threads, against the views that
the tile flow wrote from the final database of its second routing
(``dcf_tile`` clock tree paths 194.0 to 241.8 ps at SS and 119.1 to 146.3 ps at
FF). A development pass to global route on views of the tile after its clock
tree showed the same structure with the tile registers 44 ps earlier, which
is why the top waited for the routed tile's views.

Clock structure
---------------

``clk`` enters at x = 186.972 um, and its port buffer stands at
(186.516, 1.080) um, at the foot of the logic channel between residual SRAMs
2 and 3 (R8). The rise net goes up the channel to the root in the middle of
the feeder band (y = 102.897 um), and a four-level trunk of ``BUFx12`` in LVT
(root, 2, 4 and 8 buffers) halves the tile pins at every level, with its last
level right under each tile's clock pin. Each last-level buffer drives only
its tile pin and a feed buffer beside it, and the feed clocks the strip's flops
in that tile's column through a tap. Every clock gate has a tap of its own on a
feed beside the root. The tree builder works only below the 20 taps. After the
tree, each tap gets a chain of ``BUFx2`` in front of it until the mean arrival
at its registers equals the tile pin arrival plus the tile's mean clock tree
path, at SS and at FF (R3). ``s_axi_aclk`` has its own port buffer and one tap,
balanced to the same arrival. Each SRAM clock pin has a buffer of its own on
its column's tree, placed so that the macro is clocked about 30 ps ahead of
its input registers at FF.

Earlier runs in a scratch work folder found the faults that the clock hook
now avoids: flops behind a clock gate arriving 72 to 116 ps late when fed from
their column, an SRAM clock pin on a leaf net putting the macro 40 to 60 ps
after its input registers, ``scan_en`` without a buffer tree (3,263 pins with
87 ns of slew), tree buffers legalized 42 um away from their loads across an
SRAM (130 ps of clock slew at TT), and delay buffers named like their nets,
which made the netlist unreadable for Yosys.

Stages
------

.. code-block:: text

   [INFO FLW-0943] Top cells 17213 (3260 sequential), 2724 um2 with taps; macros 46086 um2.
   [INFO FLW-0944] Die 361.152 x 255.960 um, core 358.992 x 253.800 um, utilization 56.5% of the core less the tile channels.
   [INFO FLW-0946] Tile channels 5.184 um, 756 facing link pin pairs aligned, SRAM logic channels 12.224 12.224 8.920 um.
   [INFO FLW-0964] Balance round 4: tile registers at 458.7 ps slow, 281.5 ps fast.
   [INFO RSZ-0038] Inserted 332 buffers in 3 nets.          (scan_en and test_mode trees)
   [INFO RSZ-0032] Inserted 3247 hold buffers.              (after the tree, functional SDC)
   [INFO RSZ-0032] Inserted 30 hold buffers.                (after the tree, shift SDC)
   [INFO RSZ-0032] Inserted 495 hold buffers.               (at global route)
   [INFO FLW-0971] Global route: setup -0.3 ps at slow, hold 8.0 ps at fast and 12.6 ps at slow, setup TNS -0 ps.

Detailed routing took 24 minutes on eight threads and ended with no
violation. The flow's report on the routed top read setup -8.8 ps at SS
(``u_axi_slave.request_write`` to ``u_core_port.response_data[21]``) and hold
-16.4 ps at FF (``u_core_port.acknowledge`` to ``u_axi_slave.state[0]``, a
``clk`` to ``s_axi_aclk`` path that carries the 58 ps inter-clock hold
uncertainty).

``signoff run`` on that database (all checks, 29 minutes for drc) passed drc,
routing, grid, placement, macros, equiv, bench, gatesim, coverage, mutants and
ir, and failed:

.. code-block:: text

   fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
   fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_reset_sync.first_stage_n (clk), ...
   fail slew/func/SS: 8 pins over; worst _16251_/Y 0.3805 ns (at most 0.32), _16333_/Y 0.3627 ns (at most 0.32)
   fail setup/func/SS: -0.008846 ns (at least 0), u_axi_slave.request_write$_SDFFE_PN0P_/QN to u_core_port.response_data[21]$_SDFFE_PN0P_/D
   fail hold/func/FF: -0.01637 ns (at least 0), u_core_port.acknowledge$_SDFFE_PN0P_/QN to u_axi_slave.state[0]$_DFF_P_/D; 45 of 8650 endpoints miss
   fail wells: 1888 n-wells reach no tap (fill every row): 331.776,233.55 um, 288.576,233.55 um, ...

The unread inputs are the address bits 1 and 0 and the write data bits above
the widest field, now listed with their reason. The reset crossings are listed
as ``reset`` schemes. The 8 slew misses are feeder nets that fan out to the
window pins of several tiles along the row. The wells item counts the 236
n-well strips of each tile (1,888 in all), whose taps lie inside the hardened
tile, where the top's check does not look; the tile's own sign-off passes
wells, so the item is listed as a tool fault, and ``checks/tile_layout.py``
shows that the tile in the top's GDS is that signed-off layout.

ECO
---

``make -C flow/recorder_dcf eco`` repairs the final database. Its first form
routed only the 374 nets around new and resized cells, around the old wires.
The router reached 220,000 markers at 30% of its first pass and crashed with
signal 11. The ECO now removes every signal wire after the repair and routes
the whole top again from its guides, as the tile's ECO does.

.. code-block:: text

   [INFO FLW-0981] Before the ECO: setup -8.8 ps at slow, hold -16.4 ps at fast.
   [INFO RSZ-0034] Found 56 slew violations.               (20% slew margin)
   [INFO RSZ-0038] Inserted 8 buffers in 37 nets.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 169 hold buffers.
   [INFO RSZ-0032] Inserted 4 hold buffers.                 (shift SDC)
   [INFO DRT-0199]   Number of violations = 0.
   slow setup WNS     4.9 ps, TNS      0.0 ps; hold WNS    15.6 ps, TNS      0.0 ps (func)
   fast setup WNS   308.1 ps, TNS      0.0 ps; hold WNS    -0.8 ps, TNS     -0.8 ps (func)
   top cells 22303 (3030 um2, fill, taps and decaps aside), 549 SLVT (2.5%)
   hold buffers 3954

Sign-off on the repaired database (``SIGNOFF OPEN``, lvs open as a tool
fault):

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst place5069/A 0.462 ns (at most 0.32), wire9857/Y 0.4516 ns (at most 0.32)
   fail hold/func/FF: -0.000751 ns (at least 0), u_calibration.u_residual_1.data_q[77]$_DFF_P_/QN to u_calibration.u_residual_2.data_q[72]$_DFF_P_/SI; 1 of 8650 endpoints miss

Routing the whole top again moved a few paths by some ps, so the top's
``layout`` target runs the ECO a second time on its own result. The second
round repaired the three slew pins and the hold miss and routed the top again:

.. code-block:: text

   [INFO FLW-0981] Before the ECO: setup 4.9 ps at slow, hold -0.8 ps at fast.
   [INFO RSZ-0038] Inserted 1 buffers in 24 nets.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   slow setup WNS     7.4 ps, TNS      0.0 ps; hold WNS    14.9 ps, TNS      0.0 ps (func)
   fast setup WNS   306.5 ps, TNS      0.0 ps; hold WNS     8.6 ps, TNS      0.0 ps (func)
   top cells 22319 (3031 um2, fill, taps and decaps aside), 549 SLVT (2.5%)
   hold buffers 3969

``signoff run --only slack,electrical`` on it passed every item. Each ECO
round with its full routing took about 30 minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - database
     - setup SS
     - hold FF
     - slew misses at SS
     - hold buffers
   * - routed
     - -8.8 ps
     - -16.4 ps (45 endpoints)
     - 8
     - 3,772
   * - first ECO round
     - +4.9 ps
     - -0.8 ps (1 endpoint)
     - 3
     - 3,954
   * - second ECO round
     - +7.4 ps
     - +8.6 ps
     - 0
     - 3,969

Clock arrivals and channels
---------------------------

From the flow's report on the final database, after the second ECO round.

.. list-table::
   :header-rows: 1

   * - pins
     - SS
     - FF
   * - tile clock pins
     - 205.0 to 225.1 ps
     - 125.8 to 141.0 ps
   * - tile registers (pin plus the view's mean tree path)
     - 432.5 ps mean
     - 265.9 ps mean
   * - top ``clk`` flops
     - 411.5 to 480.1 ps, 433.5 ps mean
     - 240.4 to 277.8 ps, 253.1 ps mean
   * - ``s_axi_aclk`` flops
     - 458.7 to 467.0 ps
     - 253.2 to 259.2 ps
   * - SRAM clock pins
     - 390.9 to 415.5 ps
     - 225.6 to 240.6 ps

The SRAM logic channels are 12.224, 12.224 and 8.920 um wide (R9). Of the
3,969 hold buffers after the second ECO round, 1,875 sit on scan inputs, 545
and 546 in the two channels that face the residual SRAM pairs, 91 in the
channel of the test bit and correlation SRAMs, and 912 elsewhere.
