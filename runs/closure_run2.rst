Second closure run
==================

``make signoff`` on a fresh clone of commit ``9ef5d8b`` with an empty build
folder and an empty ``HOME``, eight threads a level, started at 23:57 (UTC).
It took the scripts that had changed after the first closure run
(``runs/closure_run.rst``) through a routed run for the first time: ``-j1`` in
the flows, the scan order script's walk and its source check, and the SRAM
clock lead of 30 ps.

The run stopped in the top's ECO stage after 3 h 26 min (12,363 s). The stage's partial
reroute stopped twice with DRT-1231, and the whole reroute that followed in
the same session ended with 238 markers (see Top ECO). The ECO stage was then
run again in a session of its own with the whole reroute, and the rest of the
top's branch of ``make signoff`` (sign-off beside the own checks, then the
hand-off) followed from the same build folder. Before that, the clone was
brought to commit ``5fed002``, which adds the bench's minimum-length reset runs
and makes the whole reroute the ECO's default; neither changes what the
layout stages had built. The tile's sign-off was run again at that commit, so
that both levels' sign-off runs use the same bench.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - wall time
   * - tile layout: synthesis
     - 23:57
     - 23:59
     - 1.5 min
   * - tile layout: floorplan to placement, with checks and report
     - 23:59
     - 00:02
     - 3 min
   * - tile layout: clock tree, global route
     - 00:02
     - 00:11
     - 9 min
   * - tile layout: detailed route
     - 00:11
     - 00:38
     - 26 min
   * - tile layout: ECO (repair and whole reroute)
     - 00:38
     - 01:01
     - 23 min
   * - tile layout: final, reports, views
     - 01:01
     - 01:06
     - 5 min
   * - tile sign-off (beside the top's layout)
     - 01:06
     - 01:14
     - 8 min
   * - top layout: synthesis to placement, with checks
     - 01:06
     - 01:17
     - 11 min
   * - top layout: clock tree with scan order, global route
     - 01:17
     - 01:23
     - 6 min
   * - top layout: detailed route
     - 01:23
     - 01:54
     - 31 min
   * - top layout: fill, final stage, stream and report
     - 01:54
     - 01:58
     - 4 min
   * - top ECO: partial reroutes within 2 um and 6 um, then the whole reroute in the same session (stopped)
     - 01:58
     - 03:25
     - 87 min
   * - top ECO again, whole reroute in a session of its own, final report and stream
     - 03:25
     - 04:03
     - 38 min
   * - tile sign-off again, at ``5fed002`` (beside the ECO)
     - 03:36
     - 03:46
     - 10.5 min
   * - top sign-off, beside the own checks (15 min)
     - 04:03
     - 04:25
     - 22 min
   * - hand-off
     - 04:25
     - 04:29
     - 3.5 min

The tile's stages gave the first closure run's figures line for line, and so
did the top's placement and its tap balance. From the SRAM clock placement
on, the top's figures differ, because the lead is 30 ps instead of 65 ps.

Tile
----

.. code-block:: text

   3_place   cells 23262, taps 1261, utilization 62.3% of the core
             slow: setup WNS 20.4 ps; hold 28.0 ps     fast: hold 12.7 ps
   4_cts     slow: setup WNS 19.3 ps; hold 19.1 ps     fast: hold 10.0 ps
   5_1_grt   slow: setup WNS 4.0 ps                    fast: hold 10.0 ps
   eco: routed,   slow: setup WNS 13.0 ps, TNS 0 ps; hold WNS 20.9 ps
   eco: routed,   fast: setup WNS 85.3 ps, TNS 0 ps; hold WNS 8.6 ps
   eco: repaired, slow: setup WNS 19.4 ps, TNS 0 ps; hold WNS 21.6 ps
   eco: repaired, fast: setup WNS 85.1 ps, TNS 0 ps; hold WNS 9.2 ps
   6_final   cells 24703, utilization 65.6% of the core, cells and taps
             slow: clock clk at 2248 registers, insertion 260.2 ps (243.7 to 279.7), skew 36.0 ps
             fast: clock clk at 2248 registers, insertion 146.6 ps (135.7 to 157.7), skew 22.0 ps

``signoff run signoff/dcf_tile.toml -j 8 --record`` on the final database,
at ``5fed002``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 555 s
   PASS  mutants      2 of 2 items passed, 616 s
   PASS  drc          3 of 3 items passed, 618 s
   SIGNOFF PASS dcf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: die_area_um2=5255.33 core_area_um2=4908.68 placed_cells=24703 cell_area_um2=3180.93
            setup_slack_ns=0.019527 hold_slack_ns=0.009167 (FF) hold_slack_func_SS_ns=0.021435
            clock_skew_ns=0.036033 port_skew_ns=0.019568 ir_drop_pct=0.420 (2.943 mV)
            power_mw=11.44 drc_violations=0 router_violations=0
            mutants_percent=86.7 control_mutants_percent=75.0

The run's first tile sign-off, at ``9ef5d8b`` beside the top's layout, gave
the same verdict and figures in 8 minutes.

Top layout
----------

.. code-block:: text

   [INFO FLW-0943] Top cells 17281 (3260 sequential), 2745 um2 with taps; macros 48714 um2.
   [INFO FLW-0944] Die 361.152 x 273.240 um, core 358.992 x 271.080 um, utilization 55.8% of the core less the tile channels.
   [INFO FLW-0946] Tile channels 5.184 um, 756 facing link pin pairs aligned, SRAM logic channels 12.224 12.224 8.920 um.
   [INFO FLW-0963] u_calibration.u_residual_0.u_ram/clk on clk_tap_4_flops_chain_net5718, aimed 30.0 ps ahead of 138 input registers at 266.8 ps fast.
   [INFO FLW-0966] u_calibration.u_residual_0.u_ram/clk at 431.2 ps slow, 251.6 ps fast.
   [INFO FLW-0966] u_calibration.u_correlation.u_ram/clk at 479.1 ps slow, 274.8 ps fast.
   [INFO FLW-0974] Scan chain 32: 811 flops, 3257 um before, 601 hops between leaf groups, 0 between clocks, latest hop +33.9 ps; 2922 um after, 110 hops between leaf groups, 0 between clocks, latest hop +2.7 ps.
   [INFO RSZ-0038] Inserted 359 buffers in 17 nets.          (scan_en, test_mode and long scan hops)
   [INFO RSZ-0032] Inserted 1804 hold buffers.               (after the tree, functional SDC)
   [INFO RSZ-0032] Inserted 11 hold buffers.                 (after the tree, shift SDC)
   [INFO RSZ-0032] Inserted 280 hold buffers.                (at global route)
   [INFO FLW-0971] Global route: setup -1.2 ps at slow, hold 8.7 ps at fast and 10.2 ps at slow, setup TNS -2 ps.

The scan order script's source check passed in the tree stage (no FLW-0977).
The routed top before its ECO (the flow's report on its own extraction):

.. code-block:: text

   slow setup WNS     9.5 ps, TNS      0.0 ps; hold WNS    -7.3 ps, TNS     -7.3 ps (func)
   fast setup WNS   245.2 ps, TNS      0.0 ps; hold WNS   -12.7 ps, TNS    -73.7 ps (func)
   top cells 20575 (2904 um2, fill, taps and decaps aside), 487 SLVT (2.4%)
   slow clock: tile pins 216.2 to 220.9 ps, tile registers 430.1 ps on average (insertion 211.9 ps)
   slow clock: clk flops 431.5 ps on average, 407.2 to 485.4 ps; s_axi_aclk flops 473.8 ps, 470.9 to 476.6 ps; SRAMs 387.6 to 436.5 ps
   fast clock: tile pins 135.5 to 139.1 ps, tile registers 266.1 ps on average (insertion 129.1 ps)
   fast clock: clk flops 255.1 ps on average, 241.8 to 279.5 ps; s_axi_aclk flops 263.9 ps, 261.7 to 265.8 ps; SRAMs 228.6 to 251.9 ps
   hold buffers 2095: 89 scan inputs, 670 + 593 + 237 in the three SRAM channels, 506 other

With the SRAM clocks 30 ps ahead of their input registers instead of 65 ps,
the SRAM inputs need their hold buffers again: 1,500 in the three channels
against 9 in the first closure run. The scan and other classes stayed where
the first closure run had them (89 and 506 against 74 and 491).

Top ECO
-------

The repair was as small as in the first closure run, and the partial reroute
then stopped twice on the same pin:

.. code-block:: text

   [INFO FLW-0985] ECO before, func: 0 setup and 19 hold endpoints failing, 6 pins over their slew limit
   [INFO RSZ-0038] Inserted 13 buffers in 34 nets.
   [INFO RSZ-0032] Inserted 69 hold buffers.
   [INFO FLW-0982] ECO: 107 cells changed (82 new), 213 nets to route (82 new).
   [INFO FLW-0989] ECO: destroy_wires_near 2.0 removed the wires of 3195 more nets.
   [INFO DRT-0199]   Number of violations = 2947.
   [INFO DRT-0199]   Number of violations = 209.
   [ERROR DRT-1231] Pin u_calibration.u_calculator.bank\[0\]\[49\]$_SDFF_PN0_/SE does not have access point
   [INFO FLW-0989] ECO: destroy_wires_near 6.0 removed the wires of 4802 more nets.
   [ERROR DRT-1231] Pin u_calibration.u_calculator.bank\[0\]\[49\]$_SDFF_PN0_/SE does not have access point
   [INFO FLW-0989] ECO: destroy_all_wires removed the wires of 14118 more nets.
   [INFO DRT-0199]   Number of violations = 5290, 781, 536, 239, 238, 238, ... (passes 1 to 65)
   [ERROR FLW-0987] ECO: the detailed route ended with 238 violations.
   make: *** [Makefile:58: signoff] Error 2
   exit 2 after 12363 s

The pin is the scan enable of a calculator bank flop that abuts the slew
buffer driving its enable net (``load_slew6084``, a BUFx6f). Freeing the
wires within 6 um of every changed cell did not give it an access point. The
third attempt, the whole reroute, ran in the same session after two stopped
detailed routes. From its sixth pass on, each pass took under a second and
left the same 238 markers, so the router no longer worked on them. In the
first closure run the same whole reroute, in a session of its own, ended with
no marker.

The ECO stage now runs the whole reroute by default, in one attempt, and the
partial reroute is one attempt that ends the stage when it stops
(``ECO_INCREMENTAL=1``, commit ``5fed002``). The default runs the same
commands as the first closure run's ``ECO_REROUTE_ALL=1``, and so did the
repeat below. The stage is therefore not incremental: on this top it
repairs, legalizes and routes in one round, but routes every net.

The repeat, in a session of its own, from the same routed database:

.. code-block:: text

   [INFO FLW-0982] ECO: 107 cells changed (82 new), 213 nets to route (82 new).
   [INFO FLW-0989] ECO: destroy_all_wires removed the wires of 22115 more nets.
   [INFO DRT-0199]   Number of violations = 5052, 543, 298, 1, 1, 0 (passes 1 to 6)
   [INFO FLW-0986] ECO: 0 routing violations after the detailed route.
   [INFO FLW-0981] ECO after, func at slow: setup WNS 10.3 ps, TNS 0.0 ps; hold WNS 13.8 ps, TNS 0.0 ps
   [INFO FLW-0981] ECO after, func at fast: setup WNS 243.2 ps, TNS 0.0 ps; hold WNS 6.7 ps, TNS 0.0 ps
   [INFO FLW-0985] ECO after, func: 0 setup and 0 hold endpoints failing, 0 pins over their slew limit

The flow's report on the final database:

.. code-block:: text

   slow setup WNS    10.3 ps, TNS      0.0 ps; hold WNS    13.2 ps, TNS      0.0 ps (func)
   fast setup WNS   247.5 ps, TNS      0.0 ps; hold WNS     7.5 ps, TNS      0.0 ps (func)
   top cells 20657 (2913 um2, fill, taps and decaps aside), 488 SLVT (2.4%)
   slow clock: tile pins 216.8 to 221.6 ps, tile registers 430.5 ps on average (insertion 211.9 ps)
   slow clock: clk flops 431.5 ps on average, 406.9 to 486.2 ps; s_axi_aclk flops 470.2 ps, 467.3 to 473.0 ps; SRAMs 386.7 to 437.2 ps
   fast clock: tile pins 135.8 to 139.7 ps, tile registers 266.4 ps on average (insertion 129.1 ps)
   fast clock: clk flops 255.2 ps on average, 241.8 to 280.2 ps; s_axi_aclk flops 261.1 ps, 259.0 to 263.2 ps; SRAMs 228.0 to 252.4 ps
   hold buffers 2164: 98 scan inputs, 670 + 593 + 237 in the three SRAM channels, 566 other

.. list-table:: Top cells and hold buffers, final
   :header-rows: 1

   * - figure
     - first outline, after two ECO rounds
     - first closure run (SRAM lead 65 ps)
     - second closure run (SRAM lead 30 ps)
   * - top cells placed
     - 17,213
     - 17,281
     - 17,281
   * - top cells routed
     - 22,319
     - 19,140
     - 20,657
   * - hold buffers
     - 3,969
     - 649
     - 2,164
   * - on scan inputs
     - 1,875
     - 87
     - 98
   * - at SRAM inputs (three channels)
     - 1,182
     - 9
     - 1,500
   * - elsewhere
     - 912
     - 553
     - 566

Top sign-off
------------

``signoff run signoff/recorder_dcf.toml -j 8 --record`` on the final
database, at ``5fed002``, beside the own checks (22 minutes):

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 49 s
           fail pending/*: nothing fails under the pending row recorder_dcf:equiv: remove the row
   FAIL  clocks       15 of 16 items passed, 200 s
           fail port_skew/func/SS/clk: 0.054687 ns (at most 0.045211), u_feeder.history_stage1[26]$_SDFF_PN0_/CLK at 0.4783, mean 0.4236; 4 of 77 port registers over
   FAIL  gatesim      24 of 25 items passed, 215 s
           fail pending/*: nothing fails under the pending row recorder_dcf:gatesim: remove the row
   OPEN  lvs          6 of 7 items passed, 297 s
           fail wells: 2016 n-wells reach no tap (fill every row) ... [open: tool: ...]
   FAIL  rtl          6 of 7 items passed, 448 s
           fail pending/*: nothing fails under the pending row recorder_dcf:rtl: remove the row
   PASS  drc          3 of 3 items passed, 1326 s
   PASS  slack, corners, parasitics, electrical, sdc, constrained, exceptions, grid, placement, macros,
         routing, ir, power, bench, coverage, mutants, size, structure, crossings, design, lock, levels, goals
   SIGNOFF FAIL recorder_dcf (not signed off): 24 passed; failed: gatesim, equiv, rtl, clocks; open: lvs
   figures: die_area_um2=98681.17 core_area_um2=97315.55 placed_cells=20763 cell_area_um2=2917.71
            setup_slack_ns=0.010259 (SS) hold_slack_ns=0.006673 (FF), 0.014779 at SS
            setup_slack shift SS 7.3102 ns; clock_skew_ns=0.079426 port_skew_ns=0.054687
            clock_latency_ns=0.461736 ir_drop_pct=1.548 (10.834 mV) power_mw=129.27 (macros 123.17)
            mutants_percent=96.7 control_mutants_percent=95.0 all_levels_cells=191903

The scan order fix holds: equivalence, the RTL check and the gate-level bench
all pass on the final netlist, and fail only because their pending rows were
still listed. Those rows are removed. Setup is +10.3 ps at SS and hold +6.7 ps
at FF and +14.8 ps at SS in both modes. The outline goal holds (98,681 um2
against 99,800 um2).

A new miss is port skew at SS: one feeder port register,
``u_feeder.history_stage1[26]``, is clocked at 478.3 ps, 54.7 ps after the
mean of the 77 port registers, against 45.2 ps. It is on the leaf
``clknet_2_3__leaf_clk_tap_4_flops`` and arrives 28 ps after every other
feeder port register (450.7 ps at most). In the first closure run it arrived
at 449.3 ps and port skew was 29.8 ps. The leaf belongs to the tap
``clk_tap_4_flops``, whose buffer ends the tap's chain of BUFx2 latency
delay buffers (``clk_tap_4_flops_delay5724`` to ``5820``). After the balance,
the SRAM clock placement hung four of the six SRAM clock buffers on that
chain's nets, since with a 30 ps lead their best arrival lay part-way along
it. The tap's latest registers now arrive about 46 ps after the tiles'
mean, the core port's ``chain_return`` registers among them (the row's
latest, 476.4 ps), and a feeder port register that the tree builder
clustered with them misses port skew. The tap balance was the same in both
closure runs, line for line. In the first, two SRAM clock buffers hung on the
chain's first net (``clk_tap_4_flops_chain_net5716``). In this one, two hang
on ``chain_net5718`` and two on ``chain_net5812``, the net whose BUFx2 also
drives the tap's own buffer. The added load on the chain is the cause,
as the test in section SRAM clock chains of their own shows.

The lvs wells item was tried again and still fails the same way (2,016
n-wells, 252 a tile, all inside the tile outlines). The command's ASAP7
module takes a GDS cell as a tap only if its name is a master that the top's
database instantiates with the class WELLTAP, and the top holds no
``TAPCELL_ASAP7_75t_L``. The row stays a tool row, with ``tile_layout``
standing in.

Own checks
----------

.. code-block:: text

   flat_timing SS: row: worst setup slack 12.3 ps (TNS 0.0 ps), worst hold slack 20.0 ps
                   tile to tile: worst setup slack 124.6 ps, worst hold slack 71.3 ps
   flat_timing FF: row: worst setup slack 252.6 ps, worst hold slack 6.7 ps
                   tile to tile: worst setup slack 487.0 ps, worst hold slack 31.8 ps
   clock_skew SS:  row: spread 97.1 ps, earliest 379.3 ps at u_calibration.u_residual_1.u_ram/clk,
                   latest 476.4 ps at u_core_port.chain_return[4]$_SDFFE_PN0P_/CLK: PASS
   clock_skew FF:  row: spread 53.4 ps: PASS
   utilization:    dcf_tile 62.3%, planned 62%; recorder_dcf 55.8%, planned 56%: PASS
   slvt_share:     dcf_tile 2.5%, recorder_dcf 2.4%, top and eight tiles 2.5% of 218,387 cells: PASS
   pin_alignment:  756 facing pin pairs across seven channels, 0 with an offset or a change of layer: PASS
   position_strap, four_state, tile_layout: PASS
   scan_shift:     32 tile chains of 562 flops, top chains 32 to 35 of 811, 813, 811, 811 flops: PASS

The ten worst paths of each level are in ``build/checks/flat_timing_*.rpt``.
The worst of each, as flat timing reads them:

.. list-table::
   :header-rows: 1

   * - corner, check
     - tile (inside the row)
     - top
   * - SS setup
     - +49.3 ps, ``u_window.window_stage2[46]`` to ``u_numerator.group_sum[63]``
     - +12.3 ps, ``u_calculator.operand_b[13]`` to ``u_calculator.partial_high[15]``
   * - SS hold
     - +26.4 ps, ``u_block_return.bs_out[26]`` to ``bs_out[23]`` (scan input)
     - +20.0 ps, ``scan_in[35]`` to ``u_feeder.history_stage1[26]`` (scan input)
   * - FF setup
     - +422.3 ps, ``u_block_update.first_single[3]`` to ``block_w1[15]``
     - +252.6 ps, ``u_axi_slave.address[5]`` to ``scan_out[34]``
   * - FF hold
     - +9.5 ps, ``u_numerator.active_taps[147]`` to ``u_coef_receiver.shadow_taps[144]`` (scan input)
     - +6.7 ps, ``s_axi_wdata[11]`` to ``u_axi_slave.write_data[11]``

The hierarchy's skew meets its limit with 2.9 ps to spare at SS. The
earliest pin is an SRAM clock, so a longer SRAM lead would break it, as the
65 ps lead did (175.5 ps).

Margins against the figures that the closure work started from (+8.4 ps
tile, +7.4 ps top, +5.2 ps row, all SS setup): tile +19.5 ps, top +10.3 ps,
row +12.3 ps.

Pictures
--------

``runs/dcf_tile_route.png`` (the tile after its ECO) and
``runs/recorder_dcf_place.png`` came out of this run byte for byte as in the
first closure run. ``runs/recorder_dcf_route.png`` is the top after this
run's ECO.

SRAM clock chains of their own
------------------------------

After the run, the SRAM clock buffers were taken off the taps' balanced
chains. Each SRAM clock buffer now hangs on its column's feed, behind
BUFx2 delay buffers of its own, which are added one at a time until the SRAM
clock pin is within half a step of its goal (30 ps ahead of its input
registers at FF). The tree stage was run with this script on a copy of this
run's placed database, and both tree databases were read in one session
with placement parasitics and no derates:

.. list-table::
   :header-rows: 1

   * - figure, tree stage
     - SRAM buffers on the tap chains (this run)
     - SRAM buffers on chains of their own
   * - top registers at SS
     - 451.4 to 537.4 ps
     - 451.5 to 486.1 ps
   * - SRAM clock pins at SS
     - 419.3 to 479.2 ps
     - 393.4 to 407.1 ps
   * - ``u_feeder.history_stage1[26]`` at SS
     - 537.4 ps
     - 483.0 ps
   * - ``u_core_port.chain_return[4]`` at SS
     - 535.6 ps
     - 481.2 ps
   * - feeder port registers at SS
     - 458.6 to 537.4 ps
     - 458.6 to 483.0 ps
   * - hold buffers after the tree (func, shift)
     - 1,804, 11
     - 1,079, 21
   * - hold buffers at global route
     - 280
     - 322
   * - global route: setup at SS, hold at FF and SS
     - -1.2 ps, +8.7 ps, +10.2 ps
     - -1.9 ps, +5.9 ps, +24.7 ps
   * - global route overflow
     - 0
     - 0

With the chain left alone, the late tap's registers moved 54 ps earlier at SS
and the register spread fell from 86 to 35 ps, which shows that the SRAM
buffers' load on the chain made them late. The SRAM clock pins now arrive 44
to 58 ps ahead of the earliest register at SS instead of up to 32 ps. The
spread over the top's registers and SRAM clock pins together still fell, from
118.1 to 92.7 ps at this stage (97.1 ps over the whole row after routing in
this run), but the row's skew must be read again after routing. Each SRAM takes three or four
delay buffers. The tree stage was run twice with the same result, and
global route once after it, where the flow's judge passed the database for
detailed routing with 1,422 hold buffers in all against 2,095.

The copy was then routed and taken through the final stage, without its ECO
and sign-off. The flow's report on it, against this run's routed top before
its ECO:

.. code-block:: text

   slow setup WNS     7.5 ps, TNS      0.0 ps; hold WNS    12.9 ps, TNS      0.0 ps (func)
   fast setup WNS   231.2 ps, TNS      0.0 ps; hold WNS   -20.8 ps, TNS   -135.6 ps (func)
   top cells 19924 (2857 um2, fill, taps and decaps aside), 483 SLVT (2.4%)
   slow clock: tile pins 212.7 to 217.9 ps, tile registers 426.5 ps on average (insertion 211.9 ps)
   slow clock: clk flops 424.5 ps on average, 403.0 to 456.3 ps; s_axi_aclk flops 473.1 ps, 470.2 to 475.8 ps; SRAMs 357.2 to 370.3 ps
   fast clock: clk flops 250.2 ps on average, 237.5 to 264.7 ps; s_axi_aclk flops 263.5 ps, 261.5 to 265.5 ps; SRAMs 213.4 to 224.1 ps
   hold buffers 1422: 60 scan inputs, 376 + 455 + 38 in the three SRAM channels, 493 other

The ``clk`` registers now span 53 ps at SS instead of 78 ps, with no late
tap, so port skew should pass. The SRAM clock pins, though, arrive 357 to
370 ps at SS, 33 to 46 ps ahead of the earliest ``clk`` register, while the
``s_axi_aclk`` registers arrive up to 475.8 ps. That spreads the row over
about 119 ps at SS against the hierarchy's 100 ps, by the flow's report (the
own check was not run on this copy). The SRAM chains are aimed at the fast
corner only, and a BUFx2 chain gains less delay from FF to SS than the
registers' tree does. They must also be held to the slow corner, for example
by adding delay while an SRAM pin is more than about 90 ps ahead of the
latest register at SS. Until a routed run shows both, the port skew row stays
in ``signoff/pending``, and the present scripts would fail the own check
``clock_skew``.

What was not run
----------------

- The run is not one uninterrupted ``make signoff``. The top's ECO stopped
  it, and the ECO, the top's sign-off, the own checks and the hand-off were
  run afterwards with ``make`` targets in the same build folder.
- The partial reroute did not finish in any run on this outline, so no ECO
  on this top has routed only the changed nets.
- The port skew fix (SRAM clock chains of their own) was routed on a copy
  without its ECO and sign-off, and its hierarchy skew was read only from
  the flow's report. The SRAM lead was not tried at a value between 30 and 65 ps.

Hand-off
--------

``make handoff`` wrote 18 views from the final databases and read each back
(``handoff_readback: PASS``):

.. code-block:: text

   worst slack func slow setup 10.3 hold 14.8 ps     worst slack func fast setup 244.2 hold 6.7 ps
   worst slack shift slow setup 7310.2 hold 14.8 ps  worst slack shift fast setup 7629.0 hold 6.7 ps
   GDS top cells recorder_dcf, 233 cells
   GDS recorder_dcf: (0.000, 0.000) to (361.152, 273.240) um
   GDS recorder_dcf places 8 dcf_tile
   GDS kit cells: 205 of 205 hold the kit's shapes once

.. list-table::
   :header-rows: 1

   * - view
     - bytes
   * - ``recorder_dcf.gds``
     - 71,118,496
   * - ``recorder_dcf.lef``
     - 65,554
   * - ``recorder_dcf.v``
     - 2,615,358
   * - ``recorder_dcf_slow.lib``, ``_fast.lib``
     - 338,539, 337,656
   * - ``recorder_dcf_slow.spef``, ``_fast.spef`` (one extraction)
     - 32,472,368 each
   * - ``recorder_dcf_{func,shift}_{slow,fast}.sdc``
     - 117,764 to 117,844
   * - ``recorder_dcf_pin_alignment.rpt``
     - 87,406
   * - ``dcf_tile.v``, ``.spef``, ``.lef``
     - 2,679,318, 30,776,843, 54,563
   * - ``dcf_tile_slow.lib``, ``_fast.lib``
     - 273,765, 272,743

The read-back's slack in a bare session equals the top's sign-off (+10.3 ps
setup at SS, +6.7 ps hold at FF). These views come from a top that fails
port skew, so they are not a release.
