Release 1.3.1 run of fd16fe0
============================

Release 1.3.1 is release 1.3 with the core-response assertion mended, so that
a core reset acting at the ``clk`` edge after the slave has taken a response
no longer stops a simulation. The function, the register map and ``ID``
(0x44434602) are release 1.3's, and the tile's RTL is unchanged.

``make signoff`` of commit ``fd16fe0`` on a fresh clone with an empty build
folder, started under ``env -i`` with only ``PATH``, ``LANG=C.UTF-8`` and an
empty ``HOME``, eight threads a level, nothing pulled while it ran. It
started at 18:49:46 UTC and exited 0 at 21:02:13, after 2 h 12 min 27 s, and
ran every layout, sign-off, own check, hold share and view step:

- ``dcf_tile``: ``SIGNOFF PASS dcf_tile: 27 passed``.
- ``recorder_dcf``: ``SIGNOFF OPEN recorder_dcf (not signed off): 28 passed;
  open: lvs``. The pending row is now keyed ``recorder_dcf:lvs:wells``. Of
  the seven lvs items, ``gds/wires``, ``gds/cells``, ``devices``, ``ports``
  (395 ports), ``shorts`` and ``opens`` (21,540 nets) pass, and ``wells``
  alone fails (2,016 n-wells inside the tile outlines read as reaching no
  tap), which the row holds open. Any other lvs item would now fail the run.
  Every other check and goal passes.
- Own checks (``build/checks``): flat row timing and hierarchy skew at SS and
  FF, SLVT share, pin alignment, utilization, position strap, four-state
  (ID 0x44434602), scan shift, tile layout and the spare check all pass.
- Hold shares of both levels written, and the views written to
  ``build/handoff`` and read back with ``handoff_readback: PASS``.

The run's ``--record`` rewrote the tile's and the top's rows of
``runs/signoff.csv``, which is committed with this record.

The change
----------

The functional SDC waives the hold check of the core port's response
(``response_data`` and ``response_error``) into the ``s_axi_aclk`` domain, on
the rule that the response does not change at the edge at which the slave
takes it. The slave's assertion checked that rule as

.. code-block:: systemverilog

   state == CORE_WAIT && acknowledge && !core_reset |=> $stable(response_data) && $stable(response_error)

clocked by ``s_axi_aclk``. ``|=>`` compares the value at the next
``s_axi_aclk`` edge with the value at the capture edge, so the check also
covered the ``clk`` edge between them. A core reset whose synchronized reset
first acts at that ``clk`` edge clears the response after the slave has
taken it, which the hardware allows, and the assertion stopped the
simulation. The check now stands in ``recorder_dcf.sv``, where both clocks
are, and samples on ``clk``:

.. code-block:: systemverilog

   $past(request && acknowledge && !core_reset && !axi_reset) && !request
     |-> response_data == $past(response_data) && response_error == $past(response_error)

``request`` is high exactly while the slave waits in ``CORE_WAIT``, and it
falls only at an ``s_axi_aclk`` edge, so the antecedent holds at the ``clk``
edge after each edge at which the slave takes a response, and nowhere else.
The consequent compares the values sampled either side of that one edge. A
reset that acts at the next ``clk`` edge is outside the check, and a change
at the capture edge fails it whatever follows.

The request-side assertion in ``dcf_core_port.sv`` samples on ``clk`` and
compares the fields at the edge after the one that takes them, which is
always a ``clk`` edge between two ``s_axi_aclk`` edges (specification,
section Clocks, resets and modes), so it covers that edge alone and was left
as it was. The only way for the take to fall on an ``s_axi_aclk`` edge is a
core reset of one cycle, which the minimum assertion of four cycles rules
out. No synthesized logic changed: neither netlist holds a cell from an
assertion.

The bench run ``test=core_reset_traffic`` gains a case. For each access it
measures, with no reset, the edges from the handshake to the one at which
the slave takes the response, then repeats the access with ``rst_n`` falling
two edges before that edge, so that the synchronized reset first acts at the
``clk`` edge after the capture, and checks that the capture fell where
predicted. The accesses are a ``COEF_WRITE`` refused with software's swap
pending, a read of the test-bit window at 0x2014 with the reset from two
edges earlier to two later, and a ``FIT_POLE`` read, each followed by a read
in the first cycle after the reset ends. The expected answers are SLVERR for
the write, SLVERR with zero data for the window read when the reset acts at
or before the capture and OKAY with the stored word after it, and OKAY with
the written 0x2E00 for the ``FIT_POLE`` read.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench of this change, ``signoff run --only bench`` (top)
   * - release 1.3 (``fce0606``)
     - 15 of 16 items; ``test=core_reset_traffic`` stops at
       ``dcf_axi_slave.sv:224: Assertion failed`` at 5,477 ns, in the
       refused write. With the write case left out it stops at the same line
       at 5,571 ns, in the window read at offset 0.
   * - this change
     - 16 of 16 items, all twelve runs pass
   * - this change with a planted fault: the core port adds 1 to
       ``response_data`` at every edge while it answers
     - 0 of 12 runs pass, each at ``recorder_dcf.sv:340: Assertion failed``

Synthesis of the changed RTL gives another netlist, although no cell of
either comes from an assertion: 17,168 cells against 17,260 for
``10f97a3``'s RTL, the same 3,285 flops, and a mapping that differs in most
cell types. Two syntheses of ``b3c6dce`` from checkouts at different paths
give the same netlist once the source attributes are left out, so the
difference comes from the RTL text and not from the machine. The top was
therefore laid out anew, and every figure below is from that new layout.

First attempt: run of b3c6dce
-----------------------------

``make signoff`` of ``b3c6dce``, the commit with the assertion change, the
bench case and the narrowed pending row, under the same conditions. It
started at 16:30:37 UTC and exited 2 at 18:37:08, after 2 h 6 min 31 s, with
every step run:

- ``dcf_tile``: ``SIGNOFF PASS dcf_tile: 27 passed``, with the figures of
  release 1.3 (setup +12.45 ps SS, hold +9.88 ps FF).
- ``recorder_dcf``: ``SIGNOFF OPEN recorder_dcf (not signed off): 28 passed;
  open: lvs``. Six of the seven lvs items passed (``gds/wires``,
  ``gds/cells``, ``devices``, ``ports``, ``shorts`` and ``opens``) and
  ``wells`` alone stood open under the row ``recorder_dcf:lvs:wells``.
- Own checks: every one passed but ``spares``::

    FAIL recorder_dcf: 2 cells are more than 30 um from a cluster, worst load_slew6906 at 52.86 um from spare_g20
    spares: FAIL (1 failures), report build/checks/spares.rpt

The two cells are the wire buffers that the repair after global placement
(``3_4_place_resized``) put on the ``scan_en`` net next to its pin at the
south edge, ``wire6907`` (BUFx16f) at (47.1, 2.8) um and ``load_slew6906``
(BUFx6f) at (46.8, 2.6) um. Neither is in ``3_3_place_gp.odb``, which the
cluster grid is drawn from. At global placement no cell stood within 30 um of
the grid node (60, 19) um, so the node was dropped, and the greedy cover had
nothing to cover there. In release 1.3 a cell had stood near that node, so it
was kept. The fix (``fd16fe0``) lets the node test and the cover reach the
signal pins as well as the placed cells, because a port net's repair buffers
go next to its pin. On this run's global placement database the changed
script keeps four more nodes along the south edge (``spare_g00``,
``spare_g10``, ``spare_g70`` and ``spare_g80``), 49 clusters in all, and adds
none. Global placement comes before the clusters are made, so the release
run started from the same placement.

The attempt's other top figures: setup +12.0 ps SS
(``u_calibration.u_correlation.read_data[1]`` to
``u_calibration.u_fit.magnitude[30]``), hold +6.1 ps FF
(``adc_stage1[7]`` into the feeder's port register) and +23.5 ps SS, clock
skew 64.0 ps, port skew 22.4 ps, row SS setup +9.4 ps and FF hold +7.4 ps,
skew across the hierarchy 94.5 ps SS (latest ``u_residual_1.data_q[0]``,
earliest the ``u_residual_3`` SRAM clock) and 59.0 ps FF, SLVT 2.7% in the
top, 548 hold buffers, 20,542 placed cells with 765 spares in 45 clusters.

Figures against release 1.3
---------------------------

Release 1.3's figures are from its own run (run record Release 1.3 run of
10f97a3).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.3.1
   * - tile setup at SS, hold at FF and SS (``signoff run``)
     - +12.45 ps, +9.88 ps, +11.9 ps
     - the same
   * - top setup at SS, hold at FF and SS (``signoff run``)
     - +10.1 ps, +3.4 ps, +15.6 ps
     - +13.0 ps, +2.4 ps, +11.2 ps
   * - row at SS: setup, hold (own check)
     - +9.9 ps, +25.8 ps
     - +13.0 ps, +25.8 ps
   * - row at FF: setup, hold (own check)
     - +272.6 ps, +5.0 ps
     - +285.4 ps, +8.5 ps
   * - skew across the hierarchy, SS and FF (own check, limit 100 ps)
     - 81.9 ps, 62.7 ps
     - 79.5 ps, 53.0 ps
   * - clock skew, tile and top (``signoff run``)
     - 43.5 ps, 52.0 ps
     - 43.5 ps, 46.0 ps
   * - port skew, tile and top (limit 45.2 ps)
     - 25.9 ps, 18.1 ps
     - 25.9 ps, 19.5 ps
   * - SLVT share: tile, top, row
     - 5.9%, 1.4%, 5.4%
     - 5.9%, 2.7%, 5.6%
   * - static IR drop: tile, top
     - 0.39%, 1.55%
     - 0.39%, 1.56%
   * - ``power_mw``: tile, top at the bench workload
     - 11.46 mW, 129.42 mW
     - 11.46 mW, 129.45 mW
   * - hold buffers: tile, top
     - 858, 710
     - 858, 590
   * - spare clusters and cells in the top
     - 47, 799
     - 49, 833
   * - cells, final: tile, top (with spares)
     - 25,067, 20,261
     - 25,067, 20,651
   * - cell area, final: tile, top (with spares)
     - 3,250.8 um2, 2,928.6 um2
     - 3,250.8 um2, 2,961.1 um2
   * - top mutants, all and control (``signoff run``)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (coverage 99.3% of lines, 98.3% of branches)

The tile was built from the same RTL and scripts and its views equal release
1.3's (the table of views below, with the SPEF's date blanked). The top was
laid out anew from the changed netlist. Its worst setup path is inside the
correlator (``u_calibration.u_correlator.term[0][34]`` to ``pair[1][17]``,
+13.0 ps), and its worst hold path at FF is an ADC input into the feeder's
port register (``adc_stage2[21]`` to ``u_feeder.port_stage2[21]``, +2.4 ps),
which is 1.0 ps less than release 1.3's worst hold and further under the
flows' 10 ps repair margin. The repair after routing changed 82 cells (60
new) and rerouted 5,649 nets in one attempt. The hold buffers are 97 in the
SRAM channels (56, 2 and 39), 392 from ``s_axi_aclk`` to ``clk``, 77 on scan
inputs and 24 inside one clock, 2.9% of the top's cells and 43.0 um2.

Spare cells
-----------

From the own check ``spares``. The tile's 18 clusters are release 1.3's
(306 cells, worst cell 10.04 um from a cluster, limit 15 um). The top has 49
clusters of 17 cells: the bank of eight (``spare_b0`` to ``spare_b7``), 33 on
the grid (``spare_g00`` to ``spare_g83``, three nodes dropped), six along the
north band and the two margins, with none added by the cover. They are 833
of the top's 20,651 cells (4.03%) and 101.4 of its 2,961.1 um2 (3.43%).
Every standard cell lies within 26.45 um of a cluster (``output352``, a
``dec_data`` port buffer, from ``spare_n1``). Without spares the top has
19,818 cells (2,859.7 um2). Utilization at the first placement is 55.9% with
spares and 55.8% without in the top, 62.8% and 62.1% in the tile.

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
     - 957f2b911663368f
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
     - 16145ffe8bc5a08c
     - same
     - none
   * - ``recorder_dcf.gds``
     - 71,335,486
     - cb74b8c1da5d2f94
     - 24d9f380d0faa934
     - GDS library and cell times
   * - ``recorder_dcf.lef``
     - 65,560
     - 5e5f25d6d143cb38
     - same
     - none
   * - ``recorder_dcf.v``
     - 2,627,336
     - 49d7f5d458b6ca67
     - same
     - none
   * - ``recorder_dcf_fast.lib``
     - 337,574
     - da40e961e55849e8
     - same
     - none
   * - ``recorder_dcf_fast.spef``
     - 32,508,805
     - c5c5448f1db5d6eb
     - 8a17c71bd7733077
     - SPEF header date
   * - ``recorder_dcf_func_fast.sdc``
     - 367,627
     - fdd98dd7a57c30e8
     - same
     - none
   * - ``recorder_dcf_func_slow.sdc``
     - 367,671
     - 66a849b4d559e24d
     - same
     - none
   * - ``recorder_dcf_pin_alignment.rpt``
     - 87,334
     - 794f1db5afaa13a9
     - same
     - none
   * - ``recorder_dcf_shift_fast.sdc``
     - 371,854
     - 535d420b47a26f88
     - same
     - none
   * - ``recorder_dcf_shift_slow.sdc``
     - 371,854
     - 24fa5b17af21ecf7
     - same
     - none
   * - ``recorder_dcf_slow.lib``
     - 338,477
     - 67e5a92dac23612a
     - same
     - none
   * - ``recorder_dcf_slow.spef``
     - 32,508,805
     - c5c5448f1db5d6eb
     - 8a17c71bd7733077
     - SPEF header date


Step times
----------

Written by ``runs/run_record.py steps``. A flow step's times are its log's
creation and last write.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - wall time
   * - layout-tile
     - 18:49
     - 19:34
     - 45.0 min
   * - signoff-tile
     - 19:34
     - 19:41
     - 6.4 min
   * - layout-top
     - 19:34
     - 20:42
     - 67.7 min
   * - checks
     - 20:42
     - 20:54
     - 12.2 min
   * - signoff-top
     - 20:42
     - 21:00
     - 17.8 min

dcf_tile

.. list-table::
   :header-rows: 1

   * - flow step
     - start
     - end
     - wall time
   * - 1_1_yosys_canonicalize
     - 18:49
     - 18:50
     - 0.1 min
   * - 1_2_yosys
     - 18:50
     - 18:50
     - 0.3 min
   * - 1_synth
     - 18:50
     - 18:50
     - 0.2 min
   * - 2_floorplan_to_place
     - 18:50
     - 18:52
     - 1.5 min
   * - check_shift
     - 18:52
     - 18:52
     - 0.3 min
   * - check_func
     - 18:52
     - 18:53
     - 0.5 min
   * - check_floorplan
     - 18:53
     - 18:53
     - 0.0 min
   * - report_placed
     - 18:53
     - 18:53
     - 0.3 min
   * - 4_1_cts
     - 18:53
     - 18:54
     - 1.0 min
   * - 4_2_cts_shift
     - 18:54
     - 18:55
     - 0.4 min
   * - report_cts
     - 18:55
     - 18:55
     - 0.4 min
   * - 5_1_grt
     - 18:55
     - 18:58
     - 2.8 min
   * - report_grt
     - 18:58
     - 18:59
     - 0.4 min
   * - 5_2_route
     - 18:59
     - 19:14
     - 15.4 min
   * - 5_3_fillcell
     - 19:14
     - 19:14
     - 0.2 min
   * - 5_4_eco_shift
     - 19:14
     - 19:15
     - 0.7 min
   * - 5_4_eco_func
     - 19:15
     - 19:30
     - 15.1 min
   * - report_eco_shift
     - 19:30
     - 19:31
     - 0.5 min
   * - 6_1_fill
     - 19:31
     - 19:31
     - 0.2 min
   * - 6_report
     - 19:31
     - 19:32
     - 0.7 min
   * - 6_1_merge
     - 19:32
     - 19:32
     - 0.1 min
   * - report_routed_func
     - 19:32
     - 19:33
     - 0.6 min
   * - report_routed_shift
     - 19:33
     - 19:33
     - 0.6 min
   * - views_slow
     - 19:33
     - 19:33
     - 0.1 min
   * - views_fast
     - 19:34
     - 19:34
     - 0.1 min
   * - views_typical
     - 19:34
     - 19:34
     - 0.1 min

recorder_dcf

.. list-table::
   :header-rows: 1

   * - flow step
     - start
     - end
     - wall time
   * - 1_1_yosys_canonicalize
     - 19:35
     - 19:35
     - 0.1 min
   * - 1_2_yosys
     - 19:35
     - 19:35
     - 0.5 min
   * - 1_synth
     - 19:35
     - 19:36
     - 0.2 min
   * - 1_4_scan_replace
     - 19:36
     - 19:36
     - 0.2 min
   * - 2_floorplan_to_place
     - 19:36
     - 19:40
     - 4.0 min
   * - check_shift
     - 19:40
     - 19:40
     - 0.3 min
   * - check_func
     - 19:40
     - 19:42
     - 1.7 min
   * - check_floorplan
     - 19:42
     - 19:42
     - 0.3 min
   * - 4_1_cts
     - 19:42
     - 19:45
     - 2.3 min
   * - 4_2_shift_hold
     - 19:45
     - 19:45
     - 0.5 min
   * - 4_report_func
     - 19:45
     - 19:46
     - 0.4 min
   * - 4_report_shift
     - 19:46
     - 19:46
     - 0.4 min
   * - 5_1_grt
     - 19:46
     - 19:49
     - 2.4 min
   * - 5_1_grt_judge
     - 19:49
     - 19:49
     - 0.3 min
   * - 5_2_route
     - 19:49
     - 20:12
     - 22.9 min
   * - 5_3_fillcell
     - 20:12
     - 20:12
     - 0.2 min
   * - 6_1_fill
     - 20:13
     - 20:13
     - 0.2 min
   * - 6_1_merge
     - 20:14
     - 20:41
     - 27.2 min
   * - 6_top_report
     - 20:14
     - 20:42
     - 27.8 min
   * - 6_eco_func
     - 20:15
     - 20:16
     - 0.6 min
   * - 6_eco_shift
     - 20:16
     - 20:16
     - 0.4 min
   * - 6_eco
     - 20:16
     - 20:39
     - 22.6 min
   * - 6_eco_report_func
     - 20:39
     - 20:40
     - 0.5 min
   * - 6_eco_report_shift
     - 20:40
     - 20:40
     - 0.4 min
   * - 6_report
     - 20:40
     - 20:41
     - 0.5 min
   * - views_fast
     - 21:00
     - 21:00
     - 0.1 min
   * - views_slow
     - 21:00
     - 21:00
     - 0.1 min
   * - sdc_func-slow
     - 21:00
     - 21:01
     - 0.3 min
   * - sdc_func-fast
     - 21:00
     - 21:01
     - 0.3 min
   * - sdc_shift-slow
     - 21:01
     - 21:01
     - 0.3 min
   * - sdc_shift-fast
     - 21:01
     - 21:01
     - 0.3 min


Picture
-------

``runs/recorder_dcf_route_1_3_1.png`` is the top's route report picture from
this run, with the spare clusters in magenta and the revision ties in cyan.

Not checked
-----------

- The top's hold at FF (+2.4 ps), the row's (+8.5 ps) and the tile's
  (+9.9 ps) are under the flows' 10 ps repair margin.
- The assertions run in the RTL bench runs only. The gate-level runs have no
  assertions, since the netlists carry none.
- The spare fix was checked on the first attempt's global placement and on
  this run. A repair that adds a cell far from both every pin and every cell
  placed at global placement would still escape the cover, and the own spare
  check would fail it.
- Release 1.3 and earlier releases were not rebuilt in this run. They
  rebuild from ``10f97a3``, ``d909994`` and ``19abcd7``.
