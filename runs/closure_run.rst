Closure run
===========

``make signoff`` on a fresh clone of commit ``fd74541`` with an empty build
folder and an empty ``HOME``, eight threads a level, started at 20:18 (UTC) and
ran without a stop. A first attempt on commit ``9bf6d89`` with an empty
environment stopped after seven minutes in the tile's placement report: the
picture script's Python printed a Qt notice on its error stream
(``QObject::startTimer: Timers can only be used with threads started with
QThread``), which Tcl's ``exec`` takes as a failure. The report now judges the
script's exit status only (``fd74541``).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - wall time
   * - tile layout: synthesis
     - 20:18
     - 20:19
     - 1.5 min
   * - tile layout: floorplan to placement, with checks and report
     - 20:19
     - 20:24
     - 4 min
   * - tile layout: clock tree, global route
     - 20:24
     - 20:32
     - 8 min
   * - tile layout: detailed route
     - 20:32
     - 20:54
     - 22 min
   * - tile layout: ECO (repair and full reroute)
     - 20:54
     - 21:18
     - 23 min
   * - tile layout: final, reports, views
     - 21:18
     - 21:23
     - 5 min
   * - tile sign-off (beside the top's layout)
     - 21:23
     - 21:34
     - 10.5 min
   * - top layout: synthesis to placement, with checks
     - 21:23
     - 21:38
     - 15 min
   * - top layout: clock tree with scan order, global route
     - 21:38
     - 21:45
     - 7 min
   * - top layout: detailed route
     - 21:45
     - 22:15
     - 30 min
   * - top layout: fill (stopped, see below), resumed stage by stage
     - 22:21
     - 22:22
     - 1 min
   * - top layout: final stage, stream and report
     - 22:22
     - 22:25
     - 3 min
   * - top ECO, whole reroute, then final report and stream
     - 22:25
     - 22:58
     - 33 min
   * - top sign-off, beside the own checks
     - 22:58
     - 23:22
     - 23.5 min
   * - hand-off
     - 23:22
     - 23:26
     - 3.5 min

Tile
----

.. code-block:: text

   3_place   cells 23262 (3019 um2), taps 1261 (37 um2), utilization 62.3% of the core
             slow: setup WNS 20.4 ps; hold 28.0 ps     fast: hold 12.7 ps
   4_cts     slow: setup WNS 19.3 ps; hold 19.1 ps     fast: hold 10.0 ps
             slow: clock clk at 2248 registers, insertion 294.2 ps, skew 34.7 ps
   5_1_grt   slow: setup WNS 4.0 ps                    fast: hold 10.0 ps
   eco: routed,   slow: setup WNS 13.0 ps, TNS 0 ps; hold WNS 20.9 ps
   eco: routed,   fast: setup WNS 85.3 ps, TNS 0 ps; hold WNS 8.6 ps
   eco: repaired, slow: setup WNS 19.4 ps, TNS 0 ps; hold WNS 21.6 ps
   eco: repaired, fast: setup WNS 85.1 ps, TNS 0 ps; hold WNS 9.2 ps
   6_final   cells 24703 (3181 um2): 2248 scan flops, 52 clock gates, 315 clock buffers,
             5060 other buffers and inverters, 608 SLVT (2.5%); taps 1261 (37 um2)
             utilization 65.6% of the core, cells and taps
             slow: clock clk at 2248 registers, insertion 260.2 ps (243.7 to 279.7), skew 36.0 ps
             fast: clock clk at 2248 registers, insertion 146.6 ps (135.7 to 157.7), skew 22.0 ps

A development build of the same tile files on eight threads gave the same
figures line for line, so the tile flow repeats exactly at that thread count.

Tile sign-off
-------------

``signoff run signoff/dcf_tile.toml -j 8 --record`` on the final database, in
10.5 minutes beside the top's layout:

.. code-block:: text

   SIGNOFF PASS dcf_tile
   figures: die_area_um2=5255.33 core_area_um2=4908.68 placed_cells=24703 cell_area_um2=3180.93
            setup_slack_ns=0.019527 hold_slack_ns=0.009167 (FF) hold_slack_func_SS_ns=0.021435
            setup_slack_shift_SS_ns=6.565622 clock_skew_ns=0.036033 port_skew_ns=0.019568
            ir_drop_pct=0.420 (2.943 mV) power_mw=11.44 drc_violations=0 router_violations=0
            mutants_percent=86.7 control_mutants_percent=75.0

The outline goal of at most 5,360 um2 holds (5,255 um2). Setup is +19.5 ps at
SS against +8.4 ps on the first outline, and hold +9.2 ps at FF against
+9.8 ps.

Top layout
----------

``make signoff`` ran its two sign-off branches under ``-j2``, and the job
server reached the top flow's route step, which names four goals of the
flow's own make (detailed route, fill, two copies). The fill step started
beside the detailed route and stopped at once:

.. code-block:: text

   [ERROR ORD-0007] .../5_2_route.odb does not exist.
   Error: fillcell.tcl, 16 ORD-0007
   make[6]: *** [Makefile:555: do-5_3_fillcell] Error 1
   make: *** [Makefile:58: signoff] Error 2
   exit 2 after 7001 s

The detailed route itself finished normally (30 min, its own log and
database written), but ``make signoff`` had stopped. The flows now pass
``-j1`` to every make of the flow and ``make signoff`` runs each layout with
``-j1`` (commit ``61f7fac``). Because a second full run would not have ended
within the time left, the top was taken on from its routed database stage by
stage in the same build folder, with the committed scripts: the fill and copy
steps of the route stage, ``make -C flow/recorder_dcf final``, then
``make -C flow/recorder_dcf eco`` with ``ECO_REROUTE_ALL=1``. That setting
goes straight to the whole reroute of the ECO stage, since the incremental
detailed route had stopped twice with DRT-1231 on a development top of this
outline. The tile's results above are from the uninterrupted part of the run.

.. code-block:: text

   [INFO FLW-0943] Top cells 17281 (3260 sequential), 2745 um2 with taps; macros 48714 um2.
   [INFO FLW-0944] Die 361.152 x 273.240 um, core 358.992 x 271.080 um, utilization 55.8% of the core less the tile channels.
   [INFO FLW-0946] Tile channels 5.184 um, 756 facing link pin pairs aligned, SRAM logic channels 12.224 12.224 8.920 um.
   [INFO FLW-0947] Worst setup slack -6.6 ps at slow, worst hold slack -27.5 ps at fast.
   [INFO FLW-0964] Balance round 4: tile registers at 456.2 ps slow, 280.6 ps fast.
   [INFO FLW-0974] Scan chain 32: 811 flops, 3257 um before, 601 hops between leaf groups, 0 between clocks, latest hop +23.6 ps; 2922 um after, 110 hops between leaf groups, 0 between clocks, latest hop +2.7 ps.
   [INFO FLW-0974] Scan chain 33: 813 flops, 2955 um before, 506 hops between leaf groups, 50 between clocks, latest hop +24.5 ps; 3163 um after, 134 hops between leaf groups, 1 between clocks, latest hop +6.6 ps.
   [INFO FLW-0974] Scan chain 34: 811 flops, 2981 um before, 492 hops between leaf groups, 50 between clocks, latest hop +21.6 ps; 2739 um after, 124 hops between leaf groups, 1 between clocks, latest hop +4.2 ps.
   [INFO FLW-0974] Scan chain 35: 811 flops, 2851 um before, 458 hops between leaf groups, 32 between clocks, latest hop +22.9 ps; 2081 um after, 90 hops between leaf groups, 1 between clocks, latest hop +2.3 ps.
   [INFO RSZ-0038] Inserted 358 buffers in 17 nets.          (scan_en, test_mode and long scan hops)
   [INFO RSZ-0032] Inserted 512 hold buffers.                (after the tree, functional SDC)
   [INFO RSZ-0032] Inserted 2 hold buffers.                  (after the tree, shift SDC)
   [INFO RSZ-0032] Inserted 60 hold buffers.                 (at global route)
   [INFO FLW-0971] Global route: setup -1.2 ps at slow, hold 10.2 ps at fast and 22.8 ps at slow, setup TNS -1 ps.

The routed top before its ECO (the flow's report on its own extraction):

.. code-block:: text

   slow setup WNS     4.5 ps, TNS      0.0 ps; hold WNS     3.2 ps, TNS      0.0 ps (func)
   fast setup WNS   255.3 ps, TNS      0.0 ps; hold WNS   -10.0 ps, TNS    -44.0 ps (func)
   top cells 19056 (2794 um2, fill, taps and decaps aside), 518 SLVT (2.7%)
   slow clock: clk flops 435.2 ps on average, 413.6 to 471.5 ps; s_axi_aclk flops 472.9 ps, 469.7 to 476.8 ps; SRAMs 294.6 to 352.0 ps
   fast clock: clk flops 258.2 ps on average, 246.6 to 276.2 ps; s_axi_aclk flops 263.5 ps, 261.2 to 266.5 ps; SRAMs 182.0 to 212.6 ps
   hold buffers 574: 74 scan inputs, 9 in the SRAM channel from x 133.360 um, 491 other

.. list-table:: Hold buffers and cells, routed before the ECO
   :header-rows: 1

   * - figure
     - first outline, final after two ECO rounds
     - closure run, routed before the ECO
   * - top cells placed
     - 17,213
     - 17,281
   * - top cells routed
     - 22,319
     - 19,056
   * - hold buffers on scan inputs
     - 1,875
     - 74
   * - hold buffers at SRAM inputs (three channels)
     - 1,182
     - 9
   * - other hold buffers
     - 912
     - 491

Top ECO
-------

.. code-block:: text

   [INFO FLW-0981] ECO before, func at slow: setup WNS 4.5 ps, TNS 0.0 ps; hold WNS 3.2 ps, TNS 0.0 ps
   [INFO FLW-0981] ECO before, func at fast: setup WNS 249.1 ps, TNS 0.0 ps; hold WNS -10.0 ps, TNS -44.0 ps
   [INFO FLW-0985] ECO before, func: 0 setup and 12 hold endpoints failing, 11 pins over their slew limit
   [INFO RSZ-0038] Inserted 9 buffers in 34 nets.
   [INFO RSZ-0032] Inserted 75 hold buffers.
   [INFO FLW-0982] ECO: 108 cells changed (84 new), 220 nets to route (84 new).
   [INFO FLW-0989] ECO: destroy_all_wires removed the wires of 20591 more nets.
   [INFO DRT-0199]   Number of violations = 4863, 502, 251, 5, 0 (passes 1 to 5)
   [INFO FLW-0986] ECO: 0 routing violations after the detailed route.
   [INFO FLW-0981] ECO after, func at slow: setup WNS 9.5 ps, TNS 0.0 ps; hold WNS 12.3 ps, TNS 0.0 ps
   [INFO FLW-0981] ECO after, func at fast: setup WNS 251.0 ps, TNS 0.0 ps; hold WNS 6.8 ps, TNS 0.0 ps
   [INFO FLW-0985] ECO after, func: 0 setup and 0 hold endpoints failing, 0 pins over their slew limit

One round closed the top: the repair was small (84 new cells against 188 in
the first outline's first round), so the whole reroute moved no path below
its margin. The flow's report on the final database:

.. code-block:: text

   slow setup WNS     9.5 ps, TNS      0.0 ps; hold WNS    12.3 ps, TNS      0.0 ps (func)
   fast setup WNS   257.2 ps, TNS      0.0 ps; hold WNS     7.2 ps, TNS      0.0 ps (func)
   top cells 19140 (2803 um2, fill, taps and decaps aside), 518 SLVT (2.7%)
   slow clock: tile pins 217.9 to 223.1 ps, tile registers 431.6 ps on average (insertion 211.9 ps)
   slow clock: clk flops 434.4 ps on average, 412.7 to 471.4 ps; s_axi_aclk flops 470.1 ps, 466.9 to 473.7 ps; SRAMs 295.0 to 351.0 ps
   fast clock: tile pins 136.8 to 140.8 ps, tile registers 267.2 ps on average (insertion 129.1 ps)
   fast clock: clk flops 257.6 ps on average, 246.0 to 276.2 ps; s_axi_aclk flops 261.3 ps, 259.0 to 264.1 ps; SRAMs 182.2 to 212.0 ps
   clk port buffer at 186.516 1.080 um
   hold buffers 649: 87 scan inputs, 9 in the SRAM channel from x 133.360 um, 553 other

.. list-table:: Top cells and hold buffers, final
   :header-rows: 1

   * - figure
     - first outline, after two ECO rounds
     - closure run, after one ECO round
   * - top cells placed
     - 17,213
     - 17,281
   * - top cells routed
     - 22,319
     - 19,140
   * - hold buffers
     - 3,969
     - 649
   * - on scan inputs
     - 1,875
     - 87
   * - at SRAM inputs (three channels)
     - 1,182
     - 9
   * - elsewhere
     - 912
     - 553

The ECO stage, and the shift-mode lines of its report, also read shift-mode
setup at -871 ps on five endpoints before and after. They are the bound from
``s_axi_aresetn`` to the five AXI ready and valid outputs as the flow's
session reads it; sign-off times shift mode on its own, below.

Top sign-off
------------

``signoff run signoff/recorder_dcf.toml -j 8 --record`` on the final
database, beside the own checks:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 174 s
           fail macros: 1 of 2298 macro inputs differ from the synthesised netlist: u_calibration.u_correlation.u_ram/addr_in[3]
   FAIL  gatesim      22 of 24 items passed, 257 s
           fail final/test=calibration: ... ERROR: edge 3963: short round: correlation 4 is 0c7ba5d554d8ca55, model ffffffffffffad00
           fail final/test=registers: ... ERROR: edge 4703: round without terms: read of 3020 gave 54d8ca55, expected 00000000
   FAIL  rtl          4 of 6 items passed, 563 s
           fail registers: 35 of 3275 registers' next states differ from the RTL: u_calibration.u_correlator.term[1][0], ...
           fail macros: 1 of 2298 macro inputs differ from the RTL: u_calibration.u_correlation.u_ram/addr_in[3]
   OPEN  lvs          6 of 7 items passed, 324 s
           fail wells: 2016 n-wells reach no tap (fill every row) ... [open: tool: ...]
   PASS  slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
   PASS  drc (0 violations), routing (0 router violations), grid, ir, power, placement, macros
   PASS  lock, design, bench, coverage, mutants (29 of 30), size, structure, crossings, levels, goals
   SIGNOFF FAIL recorder_dcf (not signed off): 25 passed; failed: gatesim, equiv, rtl; open: lvs
   figures: die_area_um2=98681.17 core_area_um2=97315.55 placed_cells=19246 cell_area_um2=2807.76
            setup_slack_ns=0.009513 (SS) hold_slack_ns=0.006718 (FF), 0.0123 at SS
            setup_slack shift SS 7.3115 ns; clock_skew_ns=0.056634 port_skew_ns=0.029849
            clock_latency_ns=0.461634 ir_drop_pct=1.548 (10.833 mV) power_mw=129.26 (macros 123.17)

Timing, the grid, IR drop and DRC pass: setup +9.5 ps at SS (+7.4 ps on the
first outline), hold +6.7 ps at FF and +12.3 ps at SS in both modes. The
outline goal holds (98,681 um2 against 99,800 um2).

The final netlist is wrong at one SRAM address pin. The scan order script
stitches each chain's scan_out port to the new last flop by walking back from
the port through buffers to the old last flop and reconnecting the pin where
the walk ends. On chain 32 to 35 one of those buffers also fed
``u_correlation.u_ram/addr_in[3]``, so the walk passed it and moved its input
to the new last flop's output. The script's own checks (each chain traced from
port to port, lengths, listing, scan shift simulation) could not see it, and
the bench and the equivalence check did. The walk now stops at a net that
feeds anything else, and the script compares, before and after stitching, the
source of every input pin and output port traced back through buffers, and
stops (FLW-0977) if any pin other than a scan input or scan output has a new
one. On a copy of this run's placed database that check stopped the tree stage with
the old walk::

   [WARNING FLW-0976] Scan order changed the source of _16200_/A from u_calibration.u_correlation.address_q\[3\]$_SDFF_PN0_/QN to u_axi_slave.address\[5\]$_SDFFE_PN0P_/QN.
   [ERROR FLW-0977] Scan order changed the sources of 1 pins that are not scan inputs or outputs.

and passed with the fixed one, which gave the same chain orders and lengths.

The SRAM clock lead of 65 ps also broke the hierarchy's skew limit: the own
check ``clock_skew`` read the row's arrivals spread over 175.5 ps at SS (from
``u_residual_1.u_ram/clk`` at 289.6 ps to ``u_register_file.lag_count[3]`` at
465.1 ps) and 100.8 ps at FF, against 100 ps. The lead is back at 30 ps, which
met the limit on the first outline (86.2 ps at SS). On the same copy of the
placed database the tree stage then placed 1,815 hold buffers instead of 514,
so the SRAM inputs' hold buffers come back. Neither fix has been through a
routed run.

Own checks
----------

.. code-block:: text

   flat_timing SS: row: worst setup slack 9.4 ps (TNS 0.0 ps), worst hold slack 9.9 ps
                   tile to tile: worst setup slack 123.7 ps, worst hold slack 70.5 ps
   flat_timing FF: row: worst setup slack 257.7 ps, worst hold slack 6.7 ps
                   tile to tile: worst setup slack 486.3 ps, worst hold slack 31.3 ps
   clock_skew SS:  FAIL row: arrivals spread over 175.5 ps, above 100 ps
   clock_skew FF:  FAIL row: arrivals spread over 100.8 ps, above 100 ps
   utilization:    dcf_tile 62.3%, planned 62%; recorder_dcf 55.8%, planned 56%: PASS
   slvt_share, pin_alignment (756 pairs, 0 offset), position_strap, four_state: PASS
   tile_layout:    tile cell in the top's GDS equals the signed-off tile GDS, duplicates no longer ignored: PASS
   scan_shift:     32 tile chains of 562 flops, chains 32 to 35 of 811, 813, 811, 811 flops: PASS

The ten worst setup and hold paths of the tile, the top and the row, with
their start and end points, are in the flat timing reports
(``build/checks/flat_timing_slow.rpt`` and ``_fast.rpt``). At SS the tile's
worst inside the row is +49.3 ps (``u_window.window_stage2[46]`` to
``u_numerator.group_sum[63]`` in every tile), and the row's worst is the top's
+9.4 ps.

Pictures
--------

``runs/dcf_tile_route.png`` is the tile after its ECO, ``runs/recorder_dcf_place.png``
the top at placement and ``runs/recorder_dcf_route.png`` the top after its ECO,
all from this run.

What was not run
----------------

- No part of the top after its detailed route ran inside the uninterrupted
  ``make signoff``.
- The fixes that followed this run (``-j1`` in the flows, the scan order
  script's walk and its source check, the SRAM lead of 30 ps) have been
  through the tree stage on a copy of this run's placed database only, not
  through routing or sign-off.
- The incremental form of the ECO's detailed route did not run here (the run
  used ``ECO_REROUTE_ALL=1``).

Hand-off
--------

``make handoff`` wrote 18 views and read each back (``handoff_readback: PASS``):

.. code-block:: text

   worst slack func slow setup 9.5 hold 12.3 ps     worst slack func fast setup 251.7 hold 6.7 ps
   worst slack shift slow setup 7311.5 hold 12.3 ps worst slack shift fast setup 7629.6 hold 6.7 ps
   GDS top cells recorder_dcf, 238 cells
   GDS recorder_dcf: (0.000, 0.000) to (361.152, 273.240) um
   GDS dcf_tile: (0.000, 0.000) to (38.016, 138.240) um
   GDS recorder_dcf places 8 dcf_tile
   GDS kit cells: 210 of 210 hold the kit's shapes once

.. list-table::
   :header-rows: 1

   * - view
     - bytes
   * - ``recorder_dcf.gds``
     - 70,325,112
   * - ``recorder_dcf.lef``
     - 65,554
   * - ``recorder_dcf.v``
     - 2,501,664
   * - ``recorder_dcf_slow.lib``, ``_fast.lib``
     - 338,539, 337,658
   * - ``recorder_dcf_slow.spef``, ``_fast.spef`` (one extraction)
     - 31,402,577 each
   * - ``recorder_dcf_{func,shift}_{slow,fast}.sdc``
     - 117,764 to 117,844
   * - ``recorder_dcf_pin_alignment.rpt``
     - 87,404
   * - ``dcf_tile.v``, ``.spef``, ``.lef``
     - 2,679,318, 30,776,843, 54,563
   * - ``dcf_tile_slow.lib``, ``_fast.lib``
     - 273,765, 272,743

These views come from a top netlist that fails equivalence (see Top
sign-off), so they are not a release.
