Third closure run
=================

``make signoff`` on a fresh clone of commit ``42dd308`` with an empty build
folder and an empty ``HOME``, eight threads a level, started at 05:59 (UTC).
While the tile was being built, the clone was brought to ``0530a78`` (the
top's tree stage, below) during the top's floorplan, and to ``dd85608`` (the
top's port skew row taken out of ``signoff/pending``) during its detailed
route. Both commits change only files that the run reads later: the top's
tree hook and its helper, first read at the top's tree stage, and the
pending list, read by the top's sign-off. The tile's sign-off had read the
pending list before the second pull, and the list holds no tile row.

The run went through in one piece: exit 0 after 10,609 s (2 h 57 min).
``dcf_tile`` ends with ``SIGNOFF PASS``. ``recorder_dcf`` ends with
``SIGNOFF OPEN``: every check passes but lvs, whose wells item is the tool
row in ``signoff/pending``. Every own check passes, and the hand-off views
were written and read back. This run's databases are release 1.0.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - wall time
   * - tile layout: synthesis to GDS, ECO, views
     - 05:59
     - 07:01
     - 62 min
   * - tile sign-off (beside the top's layout)
     - 07:01
     - 07:09
     - 8 min
   * - top layout: synthesis
     - 07:01
     - 07:03
     - 2 min
   * - top layout: floorplan to placement, with checks
     - 07:03
     - 07:11
     - 8 min
   * - top layout: clock tree with scan order
     - 07:11
     - 07:16
     - 5 min
   * - top layout: global route
     - 07:16
     - 07:19
     - 3.5 min
   * - top layout: detailed route
     - 07:19
     - 07:51
     - 31.5 min
   * - top layout: fill, final stage, stream, report, then the ECO (whole reroute) with its report and stream
     - 07:51
     - 08:30
     - 39 min
   * - top sign-off
     - 08:30
     - 08:54
     - 24 min
   * - own checks (beside the top's sign-off)
     - 08:30
     - 08:47
     - 17 min
   * - hand-off
     - 08:54
     - 08:56
     - 2 min

The tile gave the second closure run's sign-off figures line for line. The
top's placement and tap balance were also the same, apart from the
``s_axi_aclk`` tap. The top then matched its routed copy (section Cause and
fix) line for line in the flow's report before the ECO.

Tile
----

.. code-block:: text

   3_place   cells 23262, taps 1261, utilization 62.3% of the core
             slow: setup WNS 20.4 ps; hold 28.0 ps     fast: hold 12.7 ps
   4_cts     slow: setup WNS 19.3 ps; hold 19.1 ps     fast: hold 10.0 ps
   SIGNOFF PASS dcf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: die_area_um2=5255.33 core_area_um2=4908.68 placed_cells=24703 cell_area_um2=3180.93
            setup_slack_ns=0.019527 hold_slack_ns=0.009167 (FF) hold_slack_func_SS_ns=0.021435
            clock_skew_ns=0.036033 port_skew_ns=0.019568 ir_drop_pct=0.420 (2.943 mV)
            power_mw=11.44 drc_violations=0 router_violations=0
            mutants_percent=86.7 control_mutants_percent=75.0

Top layout
----------

.. code-block:: text

   [INFO FLW-0943] Top cells 17281 (3260 sequential), 2745 um2 with taps; macros 48714 um2.
   [INFO FLW-0944] Die 361.152 x 273.240 um, core 358.992 x 271.080 um, utilization 55.8% of the core less the tile channels.
   [INFO FLW-0965]   s_axi_aclk_tap       -0.3 ps slow,  +17.7 ps fast to the tiles, 14 delay buffers, +0
   [INFO FLW-0968] Latest clk register at 486.1 ps slow, tiles included.
   [INFO FLW-0963] u_calibration.u_residual_0.u_ram/clk on clk_feed_3 behind 5 delay buffers at 254.8 ps fast and 430.6 ps slow, aimed 30.0 ps ahead of 138 input registers at 264.9 ps fast.
   [INFO FLW-0963] u_calibration.u_residual_3.u_ram/clk on clk_feed_4 behind 3 delay buffers at 244.2 ps fast and 406.5 ps slow, aimed 30.0 ps ahead of 138 input registers at 268.7 ps fast.
   [INFO RSZ-0038] Inserted 367 buffers in 18 nets.          (scan_en, test_mode and long scan hops)
   [INFO RSZ-0032] Inserted 1764 hold buffers.               (after the tree, functional SDC)
   [INFO RSZ-0032] Inserted 14 hold buffers.                 (after the tree, shift SDC)
   [INFO RSZ-0032] Inserted 396 hold buffers.                (at global route)
   [INFO FLW-0971] Global route: setup -0.7 ps at slow, hold 9.9 ps at fast and 22.8 ps at slow, setup TNS -1 ps.

The routed top before its ECO, and the final top after it (the flow's report
on its own extraction):

.. code-block:: text

   routed  slow setup WNS 7.3 ps; hold WNS 19.7 ps       fast hold WNS -13.6 ps, TNS -81.5 ps (19 endpoints)
   ECO     99 cells changed (74 new: 12 slew buffers, 62 hold buffers), whole reroute of 22,227 nets,
           passes with 559, 297, 4, 4, 0 markers
   final   slow setup WNS 2.6 ps, TNS 0.0 ps; hold WNS 30.0 ps      fast setup WNS 267.4 ps; hold WNS 9.9 ps
           top cells 20755 (2920 um2, fill, taps and decaps aside), 517 SLVT (2.5%)
           slow clock: clk flops 400.2 to 455.9 ps; s_axi_aclk flops 428.8 to 434.3 ps; SRAMs 367.1 to 396.2 ps
           fast clock: clk flops 236.3 to 263.9 ps; s_axi_aclk flops 238.2 to 242.4 ps; SRAMs 221.1 to 236.7 ps
           hold buffers 2236: 61 scan inputs, 784 + 525 + 112 in the three SRAM channels, 754 other

Top sign-off
------------

``signoff run signoff/recorder_dcf.toml -j 8 --record`` on the final
database, beside the own checks:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 371 s
           fail wells: 2016 n-wells reach no tap (fill every row) ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1431 s
   PASS  slack, clocks, corners, parasitics, electrical, sdc, constrained, exceptions, grid, placement,
         macros, routing, ir, power, bench, coverage, mutants, gatesim, equiv, rtl, size, structure,
         crossings, design, lock, levels, goals
   SIGNOFF OPEN recorder_dcf (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
   figures: die_area_um2=98681.17 core_area_um2=97315.55 placed_cells=20861 cell_area_um2=2925.08
            setup_slack_ns=0.002551 (SS) hold_slack_ns=0.008653 (FF), 0.022346 at SS
            setup_slack shift SS 7.3235 ns; clock_skew_ns=0.053686 port_skew_ns=0.013140
            clock_latency_ns=0.423805 ir_drop_pct=1.549 (10.841 mV) power_mw=129.30 (macros 123.17)
            mutants_percent=96.7 control_mutants_percent=95.0 all_levels_cells=191903

Port skew passes with 13.1 ps against 45.2 ps (54.7 ps in the second closure
run), and the clock skew inside the top fell from 79.4 to 53.7 ps.

Setup at SS is +2.6 ps on one path (``u_calibration.phase[0]`` to
``u_calibration.window_data[0]``), and the next worst top path has +10.2 ps.
Before the ECO the worst path had +7.3 ps and this one +11.2 ps. The whole
reroute added 6.6 ps to its data path, most of it on the long net from
``place4698`` (BUFx12f, 23 fF) to ``_18573_``, whose stage went from 90.1 to
94.1 ps and the OR3 after it from 76.6 to 78.6 ps, and it took 1.9 ps from
the capture clock (path reports at SS on the routed copy and on the final
database). The figure is below the +7.4 ps that the top had when the closure
work began, so the margin target is missed at the top and in the flat row
(see Own checks). The same ECO with the partial reroute kept +12.3 ps on a
copy of this database (``runs/top_eco_incremental.rst``), but the release
keeps what this run did.

Own checks
----------

.. code-block:: text

   flat_timing SS: row: worst setup slack 2.6 ps (TNS 0.0 ps), worst hold slack 26.4 ps
                   tile to tile: worst setup slack 123.2 ps, worst hold slack 72.8 ps
   flat_timing FF: row: worst setup slack 270.2 ps, worst hold slack 8.8 ps
                   tile to tile: worst setup slack 486.8 ps, worst hold slack 32.9 ps
   clock_skew SS:  row: spread 86.4 ps, earliest 360.5 ps at u_calibration.u_residual_3.u_ram/clk,
                   latest 447.0 ps at g_tile[4].u_tile/u_x_line.g_stage[6].stored[19]$_SDFF_PN0_/CLK: PASS
   clock_skew FF:  row: spread 55.9 ps: PASS
   utilization:    dcf_tile 62.3%, planned 62%; recorder_dcf 55.8%, planned 56%: PASS
   slvt_share:     dcf_tile 2.5%, recorder_dcf 2.5%, top and eight tiles 2.5% of 218,485 cells: PASS
   pin_alignment:  756 facing pin pairs across seven channels, 0 with an offset or a change of layer: PASS
   position_strap, four_state, tile_layout, scan_shift: PASS

Ten worst setup paths at SS, from ``flat_timing``:

.. list-table::
   :header-rows: 1

   * - level
     - slack (ps)
     - start and end
   * - tile (each of the eight)
     - +49.3
     - ``u_window.window_stage2[46]`` to ``u_numerator.group_sum[63]``
   * - tile 7, tile 5
     - +51.3
     - ``u_block_update.first_single[3]`` to ``u_block_update.block_w1[15]``
   * - top and row
     - +2.6, +10.2, +10.7, +13.9
     - ``u_calibration.phase[0]`` to ``window_data[0]``, ``u_correlator.term[0][33]``, ``window_data[4]``, ``u_correlator.term[0][26]``
   * - top and row
     - +12.3, +14.2
     - ``u_axi_slave.address[14]`` to ``u_core_port.response_data[21]``, ``[20]``
   * - top and row
     - +13.1, +13.8, +14.1
     - ``u_calculator.operand_b[13]`` to ``u_calculator.partial_high[15]``, ``[13]``, ``[14]``
   * - top and row
     - +13.9
     - ``u_calculator.word_index[1]`` to ``u_calculator.operand_b[7]``

The worst hold paths at FF are at the SRAM inputs, +8.8 ps from
``u_capture.test_data[29]`` to ``u_test_bits.data_q[29]``.

Hand-off
--------

``make handoff`` wrote 18 views from the final databases and read each back
(``handoff_readback: PASS``):

.. code-block:: text

   worst slack func slow setup 2.6 hold 22.3 ps      worst slack func fast setup 260.0 hold 8.7 ps
   worst slack shift slow setup 7323.5 hold 22.3 ps  worst slack shift fast setup 7639.0 hold 8.7 ps
   GDS top cells recorder_dcf, 236 cells
   GDS recorder_dcf: (0.000, 0.000) to (361.152, 273.240) um
   GDS recorder_dcf places 8 dcf_tile
   GDS kit cells: 208 of 208 hold the kit's shapes once

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256, first 16 digits
   * - ``recorder_dcf.gds``
     - 71,037,960
     - 47bf16fa1a1b40b8
   * - ``recorder_dcf.lef``
     - 65,554
     - bd80200a199b449f
   * - ``recorder_dcf.v``
     - 2,624,120
     - 070a00018b0e5bfb
   * - ``recorder_dcf_slow.lib``
     - 338,539
     - 6fda18ced745ee47
   * - ``recorder_dcf_fast.lib``
     - 337,657
     - 1e09a3771d32ea9f
   * - ``recorder_dcf_slow.spef``, ``_fast.spef`` (one extraction)
     - 32,343,404 each
     - 83d9827abda03591
   * - ``recorder_dcf_func_slow.sdc``
     - 117,808
     - 17364ef47f6a0525
   * - ``recorder_dcf_func_fast.sdc``
     - 117,764
     - c1f99c05ff8b58ab
   * - ``recorder_dcf_shift_slow.sdc``
     - 117,844
     - 8c26381a0fe785b9
   * - ``recorder_dcf_shift_fast.sdc``
     - 117,844
     - ed394b62cde34ccf
   * - ``recorder_dcf_pin_alignment.rpt``
     - 87,406
     - 419dcd4dbc7331a4
   * - ``dcf_tile.v``
     - 2,679,318
     - 3618ff8a5972ff01
   * - ``dcf_tile.spef``
     - 30,776,843
     - 4413b7aacb28c3dd
   * - ``dcf_tile.lef``
     - 54,563
     - aa87ceaff3c4c114
   * - ``dcf_tile_slow.lib``
     - 273,765
     - e8471ce33d349f42
   * - ``dcf_tile_fast.lib``
     - 272,743
     - b1c9517950b6c1af

Repeat from one commit
----------------------

Because the run's clone was brought forward while it ran, ``make signoff``
was started again on a fresh clone of ``895960e``, whose flow files are those
of ``dd85608``, with an empty build folder and an empty ``HOME``, and stopped
once the top's ECO had begun, for lack of time:

- The tile's sign-off gave ``SIGNOFF PASS`` with every figure equal to the
  release run's (the bench's simulation time aside), and the tile's Liberty
  and LEF views were the same files byte for byte. The tile GDS differed only
  in its header's time stamp.
- The top's tree, tap balance, SRAM chains, hold repair and global route gave
  the same log lines, and the flow's report on the routed top before the ECO
  was the same file as the release run's.
- The ECO, the top's sign-off, the own checks and the hand-off of the repeat
  did not run.

What was not run
----------------

- The clone was brought to two later commits while the run went on (see
  above), so the run is not a build of one commit from its first step. Both
  commits were in place before the stages that read their files, and the
  repeat from one commit matched it up to the top's ECO.
- The partial reroute was not the run's ECO. It ran on a copy only.
- The flow's ECO session reports shift-mode setup at -826 ps on 5 endpoints.
  These are the paths from ``s_axi_aresetn`` to the AXI handshake outputs.
  ``read_sdc`` adds the shift SDC to the functional one in place, so the path
  report shows the functional SDC's max delay of 1,808.4 ps on them together
  with the shift SDC's output delay of 2,000 ps. Sign-off times each mode
  alone and passes shift (+7,323 ps at SS). The tree stage's shift hold
  repair reads the same mixture.

Cause and fix
-------------

The second closure run failed the top's port skew (54.7 ps against 45.2 ps),
because the SRAM clock buffers hung on the latency chain of the tap that
clocks the feeder's late port register. Commit ``7cab8a7`` gave each SRAM
clock buffer a delay chain of its own from its column's feed. Routed on a
copy of that run's placed database, that tree had no late tap, but the own
check ``clock_skew`` on the copy read:

.. code-block:: text

   row: spread 116.6 ps, earliest 350.6 ps at u_calibration.u_residual_1.u_ram/clk, latest 467.2 ps at u_register_file.lag_count[3]$_SDFFE_PN0P_/CLK
   FAIL row: arrivals spread over 116.6 ps, above 100 ps
   s_axi_aclk                   351      461.8      467.2        5.4
   SRAMs                          6      350.6      363.5       12.9

Two things set that spread, and the path reports on the tree stage's
placement estimates and on the routed copy's extraction showed both:

- The trunk from the ``clk`` port to the feeds is slower in the placement
  estimate than after extraction: 243.3 against 213.3 ps at the feed buffer
  of column 3 at SS. The tiles' registers and every tap below a feed follow
  the trunk, and they came 29 ps (SS) and 16 ps (FF) earlier than estimated.
  The ``s_axi_aclk`` tree has no trunk, and its registers came only 11 ps
  earlier at SS and 4 ps later at FF. Balanced to the tiles on estimates,
  that tree ended 37 ps after them at SS.
- The SRAM chains were aimed at FF only, 30 ps ahead of the macros' input
  registers. With the tree's SS to FF ratio that puts them 60 to 75 ps ahead
  at SS, and the SRAM pins are the row's earliest pins.

The fix (``0530a78``) aims the ``s_axi_aclk`` tap 19 ps (SS) and 20 ps (FF)
earlier than the tiles, which is the difference measured above. Each SRAM
chain also gets delay until its pin is no more than 80 ps ahead of the latest
``clk`` register at SS (tiles included, 486.1 ps on estimates), and each delay
buffer is legalized before the pin is measured, since spreading a chain's
buffers had added up to 13 ps at SS. On the copy the extraction put the
SRAM pins 5 ps further ahead of that register than the estimate, so the 80
ps leave 15 ps of the 100 ps.

The copy, routed without its ECO at six threads, before and after the fix:

.. list-table::
   :header-rows: 1

   * - figure
     - ``7cab8a7``
     - ``0530a78``
   * - row skew at SS, own check (limit 100 ps)
     - 116.6 ps
     - 86.5 ps
   * - row skew at FF, own check
     - 65.1 ps
     - 56.0 ps
   * - SRAM clock pins at SS (flow report)
     - 357.2 to 370.3 ps
     - 368.4 to 395.3 ps
   * - ``s_axi_aclk`` registers at SS (flow report)
     - 470.2 to 475.8 ps
     - 432.0 to 437.5 ps
   * - ``s_axi_aclk`` registers at FF (flow report)
     - 261.5 to 265.5 ps
     - 240.8 to 244.9 ps
   * - port skew, ``clk``, SS (signoff clocks)
     - not run
     - 12.4 ps (limit 45.2 ps)
   * - setup at SS, before ECO
     - +7.5 ps
     - +7.3 ps
   * - hold at FF, before ECO
     - -20.8 ps
     - -13.6 ps
   * - hold buffers: scan inputs, SRAM channels, other
     - 60, 869, 493 (1,422)
     - 55, 1,418, 701 (2,174)
   * - top cells, routed
     - 19,924
     - 20,681

A ``signoff run --only clocks`` on the copy passed every clocks item and read
the pending port skew row as stale, so the row was removed (``dd85608``).

The fix costs hold buffers. At the tree stage the SRAM pins stand 9 to 24
ps ahead of their input registers at FF instead of 30 (placement estimates),
and the channels took 1,418 hold buffers instead of 869. The ``s_axi_aclk`` registers are 20 ps ahead of the
tiles' at FF, because a chain of BUFx2 cannot follow the trunk's ratio of SS
to FF delay, and the class "other", which holds the paths between the two
clocks, grew from 493 to 701.
