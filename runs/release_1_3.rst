Release 1.3 run of 10f97a3
==========================

``make signoff`` of commit ``10f97a3`` on a fresh clone with an empty build
folder, started under ``env -i`` with only ``PATH``, ``LANG=C.UTF-8`` and an
empty ``HOME``, eight threads a level, nothing pulled while it ran. It
started at 05:22:45 UTC and exited 0 at 07:39:26, after 2 h 16 min 41 s. It
built the tile and the top from synthesis, with the spare clusters and the
revision ties, and ran every sign-off, own check, hold share and view step:

- ``dcf_tile``: ``SIGNOFF PASS dcf_tile: 27 passed``.
- ``recorder_dcf``: ``SIGNOFF OPEN recorder_dcf (not signed off): 28 passed;
  open: lvs``. The one open item is lvs wells (2,016 n-wells inside the tile
  outlines read as reaching no tap), the tool row of ``signoff/pending``.
  Every other check and goal passes.
- Own checks (``build/checks``): flat row timing and hierarchy skew at SS and
  FF, SLVT share, pin alignment, utilization, position strap, four-state
  (ID 0x44434602), scan shift, tile layout and the spare check all pass.
- Hold shares of both levels written, and the views written to
  ``build/handoff`` and read back with ``handoff_readback: PASS``.

The run's ``--record`` rewrote the tile's and the top's rows of
``runs/signoff.csv``, which is committed with this record. The rows of
release 1.2's ECO configuration, which the main build no longer has, were
taken out of it.

Figures against release 1.2
---------------------------

Release 1.2's figures are from its own run (run record Release 1.2 run of
d909994). Its tile was release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - tile setup at SS, hold at FF and SS (``signoff run``)
     - +12.45 ps, +8.97 ps, +15.8 ps
     - +12.45 ps, +9.88 ps, +11.9 ps
   * - top setup at SS, hold at FF and SS (``signoff run``)
     - +13.4 ps, +9.1 ps, +16.1 ps
     - +10.1 ps, +3.4 ps, +15.6 ps
   * - row at SS: setup, hold (own check)
     - +13.3 ps, +19.7 ps
     - +9.9 ps, +25.8 ps
   * - row at FF: setup, hold (own check)
     - +272.3 ps, +6.7 ps
     - +272.6 ps, +5.0 ps
   * - skew across the hierarchy, SS and FF (own check, limit 100 ps)
     - 79.1 ps, 54.5 ps
     - 81.9 ps, 62.7 ps
   * - clock skew, tile and top (``signoff run``)
     - 33.6 ps, 55.1 ps
     - 43.5 ps, 52.0 ps
   * - port skew, tile and top (limit 45.2 ps)
     - 19.3 ps, 29.6 ps
     - 25.9 ps, 18.1 ps
   * - SLVT share: tile, top, row
     - 7.2%, 4.2%, 6.9%
     - 5.9%, 1.4%, 5.4%
   * - static IR drop: tile, top
     - 0.39%, 1.55%
     - 0.39%, 1.55%
   * - ``power_mw``: tile, top at the bench workload
     - 11.45 mW, 129.44 mW
     - 11.46 mW, 129.42 mW
   * - hold buffers: tile, top
     - 836, 676
     - 858, 710
   * - cells, final: tile, top (with spares)
     - 24,729, 20,016
     - 25,067, 20,261
   * - cell area, final: tile, top (with spares)
     - 3,210 um2, 2,873.9 um2
     - 3,250.8 um2, 2,928.6 um2

The losses are in the top's slack. Its worst setup path runs inside the
calibration engine (``u_calibration.correlation_phase[3]`` to
``window_data[30]``, +10.1 ps) and its worst hold path is a scan input
(``scan_in[32]`` to ``u_residual_0.read_pending`` SI, +3.4 ps at FF). Both
come from a new placement of the whole top, since release 1.3 is built from
synthesis with the ceiling in the RTL, while release 1.2 kept release 1.1's
placement and added the ceiling's cells in its gaps. Before the repair after
routing this top missed setup by 11.0 ps at SS and hold by 9.4 ps at FF, and
that repair added 165 cells. Both slacks are positive, but the top's hold at
FF is now further under the flow's 10 ps repair margin (open items of the
README). The tile
loses nothing; its worst setup path is the same figure as release 1.1's.

The route report's hold classes are not comparable one for one with
release 1.2's, because this report classes each buffer by the worst path of
all path groups, where release 1.2's took the first group's. By the new rule
the top's 710 hold buffers are 131 in the SRAM channels (4, 83 and 44), 448
from ``s_axi_aclk`` to ``clk``, 91 on scan inputs and 40 inside one clock.
The share is 3.5% of the top's cells, 51.8 um2 (1.8% of their area) and
0.002 mW. The tile's 858 are 3.4% of its cells, 62.5 um2 (1.9%) and 0.140 mW
(1.2% of its 11.46 mW).

Spare cells
-----------

From the own check ``spares`` (``build/checks/spares.rpt``). Every input is
on its cluster's tie net, every output is open, no spare is on a chain or a
clock net, and none was changed or moved since it was made. In the tile the
270 gates and ties are dont_touch and the 36 flops are not; the top's are
alike.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area
     - share of cells, of area
     - leakage
     - farthest standard cell
   * - ``dcf_tile``
     - 18
     - 306
     - 37.3 um2
     - 1.22%, 1.15%
     - 0.31 uW
     - 10.0 um (limit 15 um)
   * - ``recorder_dcf``
     - 47
     - 799
     - 97.3 um2
     - 3.94%, 3.32%
     - 0.09 uW
     - 26.5 um (limit 30 um)

The spares draw only leakage at the workload (from sign-off's power report
by instance), so the power without them is the same to the figures shown.
Without spares the tile has 24,761 cells (3,213.5 um2) and the top 19,462
(2,831.3 um2). Utilization at the first placement is 62.8% with spares and
62.1% without in the tile, and 55.9% and 55.8% in the top.

The tile's clusters stand at x = 10.0 and 28.0 um and y = 8.6 + 15.1 r um
(r = 0 to 8). The top's 47, by centre in um:

- bank: ``spare_b0`` to ``spare_b3`` at x = 281.0 and ``spare_b4`` to
  ``spare_b7`` at x = 291.0, y = 69.7, 73.4, 77.5 and 81.5;
- grid at y = 18.9: x = 60.0, 99.5, 140.0, 184.9, 224.1 and 260.0;
- grid at y = 54.0: x = 99.5, 140.0, 184.9, 220.0, 259.8, 300.0 and 340.0;
- grid at y = 89.1: x = 20.0, 60.0, 99.5, 140.0, 180.0, 220.0, 260.0,
  299.3 and 340.0;
- grid at y = 123.9: x = 20.0, 60.0, 99.5, 140.0, 180.0, 220.0, 260.0, 299.3
  and 340.0;
- north band at y = 270.3: x = 38.7, 95.5, 152.8, 208.9, 265.7 and 322.4;
- margins: ``spare_w`` at (5.7, 197.4) and ``spare_e`` at (355.4, 227.6).

No cluster had to be added to the grid. The grid has 31 nodes where 36
would be on a full grid, since five lie where no cell stands within 30 um,
so the top has 47 clusters where the plan said about 35 and a bank of eight.
The spares within 30 um of the register file are 24 flops, 120 gates and 48
buffers and delay cells, against the 16, 50 and 35 that one new 16-bit field
is planned to need. The revision ties sit in one row at (271.7, 72.6) um,
next to the mean place (273.0, 72.7) of the cells that read them, and their
wiring gives 0x02.

Views
-----

Written by ``runs/run_record.py views``:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256, first 16 digits
     - sha256 with dates blanked
     - date field
   * - ``dcf_tile.lef``
     - 54,563
     - aa87ceaff3c4c114
     - same
     - none
   * - ``dcf_tile.spef``
     - 31,055,656
     - 1f5f379ba77d9eff
     - 3cd693cdd04cb84d
     - SPEF header date
   * - ``dcf_tile.v``
     - 2,712,179
     - 511773e9460a03ab
     - same
     - none
   * - ``dcf_tile_fast.lib``
     - 272,743
     - e89c32e11b9df424
     - same
     - none
   * - ``dcf_tile_slow.lib``
     - 273,791
     - b438dd94b795e50a
     - same
     - none
   * - ``readback.rpt``
     - 2,526
     - f70ac778a7031a1d
     - same
     - none
   * - ``recorder_dcf.gds``
     - 70,993,654
     - afe61914b4c81449
     - 96c8b9d603d79d5c
     - GDS library and cell times
   * - ``recorder_dcf.lef``
     - 65,556
     - 138085dd9165eaf7
     - same
     - none
   * - ``recorder_dcf.v``
     - 2,599,768
     - 34cba8b38bb80e05
     - same
     - none
   * - ``recorder_dcf_fast.lib``
     - 337,581
     - b4d46e02f99f81f9
     - same
     - none
   * - ``recorder_dcf_fast.spef``
     - 31,891,877
     - 24655a6fe60e4e75
     - bc0ac766c41616f3
     - SPEF header date
   * - ``recorder_dcf_func_fast.sdc``
     - 367,627
     - afc38a01f39b3af4
     - same
     - none
   * - ``recorder_dcf_func_slow.sdc``
     - 367,671
     - 37389f84692c83e7
     - same
     - none
   * - ``recorder_dcf_pin_alignment.rpt``
     - 87,334
     - 794f1db5afaa13a9
     - same
     - none
   * - ``recorder_dcf_shift_fast.sdc``
     - 371,682
     - df88d9467738c2e9
     - same
     - none
   * - ``recorder_dcf_shift_slow.sdc``
     - 371,682
     - db58da16a47f2a79
     - same
     - none
   * - ``recorder_dcf_slow.lib``
     - 338,467
     - 0874f66f22e6052a
     - same
     - none
   * - ``recorder_dcf_slow.spef``
     - 31,891,877
     - 24655a6fe60e4e75
     - bc0ac766c41616f3
     - SPEF header date

Step times
----------

Written by ``runs/run_record.py steps``. A flow step's times are its log's
creation and last write, so the top's ``6_1_merge`` and ``6_top_report``,
whose logs are written again after the repair and partial reroute, span that
stage too.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - wall time
   * - layout-tile
     - 05:22
     - 06:08
     - 46.0 min
   * - signoff-tile
     - 06:08
     - 06:16
     - 7.5 min
   * - layout-top
     - 06:08
     - 07:19
     - 71.2 min
   * - checks
     - 07:19
     - 07:32
     - 12.7 min
   * - signoff-top
     - 07:19
     - 07:37
     - 17.9 min

dcf_tile

.. list-table::
   :header-rows: 1

   * - flow step
     - start
     - end
     - wall time
   * - 1_1_yosys_canonicalize
     - 05:22
     - 05:23
     - 0.0 min
   * - 1_2_yosys
     - 05:23
     - 05:23
     - 0.3 min
   * - 1_synth
     - 05:23
     - 05:23
     - 0.2 min
   * - 2_floorplan_to_place
     - 05:23
     - 05:25
     - 1.4 min
   * - check_func
     - 05:25
     - 05:25
     - 0.4 min
   * - check_shift
     - 05:25
     - 05:25
     - 0.2 min
   * - check_floorplan
     - 05:25
     - 05:25
     - 0.0 min
   * - report_placed
     - 05:25
     - 05:26
     - 0.3 min
   * - 4_1_cts
     - 05:26
     - 05:27
     - 1.1 min
   * - 4_2_cts_shift
     - 05:27
     - 05:27
     - 0.4 min
   * - report_cts
     - 05:28
     - 05:28
     - 0.3 min
   * - 5_1_grt
     - 05:28
     - 05:30
     - 2.5 min
   * - report_grt
     - 05:31
     - 05:31
     - 0.4 min
   * - 5_2_route
     - 05:31
     - 05:47
     - 15.6 min
   * - 5_3_fillcell
     - 05:47
     - 05:47
     - 0.2 min
   * - 5_4_eco_shift
     - 05:47
     - 05:48
     - 0.7 min
   * - 5_4_eco_func
     - 05:48
     - 06:04
     - 15.9 min
   * - report_eco_shift
     - 06:04
     - 06:04
     - 0.5 min
   * - 6_1_fill
     - 06:04
     - 06:05
     - 0.2 min
   * - 6_report
     - 06:05
     - 06:06
     - 0.9 min
   * - 6_1_merge
     - 06:06
     - 06:06
     - 0.1 min
   * - report_routed_func
     - 06:06
     - 06:07
     - 0.6 min
   * - report_routed_shift
     - 06:07
     - 06:07
     - 0.5 min
   * - views_slow
     - 06:07
     - 06:07
     - 0.1 min
   * - views_fast
     - 06:08
     - 06:08
     - 0.1 min
   * - views_typical
     - 06:08
     - 06:08
     - 0.1 min

recorder_dcf

.. list-table::
   :header-rows: 1

   * - flow step
     - start
     - end
     - wall time
   * - 1_1_yosys_canonicalize
     - 06:08
     - 06:09
     - 0.1 min
   * - 1_2_yosys
     - 06:09
     - 06:09
     - 0.6 min
   * - 1_synth
     - 06:10
     - 06:10
     - 0.2 min
   * - 1_4_scan_replace
     - 06:10
     - 06:10
     - 0.2 min
   * - 2_floorplan_to_place
     - 06:10
     - 06:16
     - 5.5 min
   * - check_shift
     - 06:16
     - 06:16
     - 0.3 min
   * - check_func
     - 06:16
     - 06:18
     - 1.9 min
   * - check_floorplan
     - 06:18
     - 06:18
     - 0.3 min
   * - 4_1_cts
     - 06:18
     - 06:20
     - 2.2 min
   * - 4_2_shift_hold
     - 06:21
     - 06:21
     - 0.4 min
   * - 4_report_func
     - 06:21
     - 06:21
     - 0.3 min
   * - 4_report_shift
     - 06:21
     - 06:22
     - 0.3 min
   * - 5_1_grt
     - 06:22
     - 06:24
     - 2.2 min
   * - 5_1_grt_judge
     - 06:24
     - 06:24
     - 0.3 min
   * - 5_2_route
     - 06:25
     - 06:47
     - 22.7 min
   * - 5_3_fillcell
     - 06:47
     - 06:48
     - 0.2 min
   * - 6_1_fill
     - 06:48
     - 06:48
     - 0.2 min
   * - 6_1_merge
     - 06:49
     - 07:18
     - 29.1 min
   * - 6_top_report
     - 06:50
     - 07:19
     - 29.9 min
   * - 6_eco_func
     - 06:51
     - 06:51
     - 0.7 min
   * - 6_eco_shift
     - 06:51
     - 06:52
     - 0.6 min
   * - 6_eco
     - 06:52
     - 07:16
     - 23.7 min
   * - 6_eco_report_func
     - 07:16
     - 07:16
     - 0.4 min
   * - 6_eco_report_shift
     - 07:16
     - 07:17
     - 0.5 min
   * - 6_report
     - 07:17
     - 07:18
     - 0.6 min
   * - views_fast
     - 07:37
     - 07:37
     - 0.1 min
   * - views_slow
     - 07:37
     - 07:37
     - 0.1 min
   * - sdc_func-slow
     - 07:38
     - 07:38
     - 0.3 min
   * - sdc_func-fast
     - 07:38
     - 07:38
     - 0.3 min
   * - sdc_shift-slow
     - 07:38
     - 07:38
     - 0.2 min
   * - sdc_shift-fast
     - 07:38
     - 07:38
     - 0.2 min

Picture
-------

``runs/recorder_dcf_route_1_3.png`` is the top's route report picture, with
the spare clusters in magenta and the revision ties in cyan.
``runs/dcf_tile_route_1_3.png`` is the tile's, with its 18 clusters.

Not checked
-----------

- The bank's use for a new field was counted, not tried: no metal-only change
  was made on this base.
- The top's hold at FF (+3.4 ps), the row's (+5.0 ps) and the tile's
  (+9.9 ps) are under the flows' 10 ps repair margin.
- Release 1.2 and release 1.1 were not rebuilt in this run. They rebuild
  from ``d909994`` and ``19abcd7``.
