Release 1.1 run
===============

``make signoff`` on a fresh clone of commit ``19abcd7`` with an empty build
folder, started under ``env -i`` with only ``PATH``, ``LANG`` and an empty
``HOME``, eight threads a level. Nothing was pulled into the clone while it
ran. It went through in one piece, from 01:22:58 to 03:26:09 (UTC): exit 0
after 7,391 s (2 h 3 min).

``dcf_tile`` ends with ``SIGNOFF PASS``. ``recorder_dcf`` ends with
``SIGNOFF OPEN``: every check passes but lvs, whose wells item is the tool
row in ``signoff/pending``. Every own check passes, the hold buffers' share
was reported at both levels, and the hand-off views were written and read
back. This run's databases are release 1.1.

.. code-block:: text

   SIGNOFF PASS dcf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN recorder_dcf (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The first attempt
-----------------

The same command on a fresh clone of ``5ae704a`` ran the layout and the
sign-off of both levels but failed six own checks (``flat_timing`` and
``clock_skew`` at both corners, ``four_state``, ``scan_shift``), and so never
reached the hold share and the hand-off:

.. code-block:: text

   Error: flat_timing.tcl, 2 can't read "::env(FLOW_HOME)": no such variable
   four_state: FAIL no cell models from the kit's Liberty

The flows default ``FLOW_HOME`` in their makefiles, but the own checks took
it from the environment, which ``env -i`` had emptied. The root makefile now
exports the same default (``19abcd7``). On that run's databases, ``make
checks``, ``make hold-share`` and ``make handoff`` then passed in the same
empty environment, and the run above was started from scratch. Its figures
are those of the first attempt wherever both ran (section Repeat).

Step times
----------

Written by ``runs/run_record.py steps`` from the run's ``stage_times.log``
and the creation and last write of each flow log. The tile's sign-off ran
beside the top's layout, and the own checks beside the top's sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - wall time
   * - layout-tile
     - 01:22
     - 02:08
     - 45.7 min
   * - signoff-tile
     - 02:08
     - 02:14
     - 5.7 min
   * - layout-top
     - 02:08
     - 03:09
     - 61.1 min
   * - checks
     - 03:09
     - 03:20
     - 10.2 min
   * - signoff-top
     - 03:09
     - 03:24
     - 15.0 min

Tile flow steps:

.. list-table::
   :header-rows: 1

   * - flow step
     - start
     - end
     - wall time
   * - 1_1_yosys_canonicalize
     - 01:23
     - 01:23
     - 0.1 min
   * - 1_2_yosys
     - 01:23
     - 01:23
     - 0.3 min
   * - 1_synth
     - 01:23
     - 01:24
     - 0.2 min
   * - 2_floorplan_to_place
     - 01:24
     - 01:25
     - 1.3 min
   * - check_shift
     - 01:25
     - 01:25
     - 0.2 min
   * - check_func
     - 01:25
     - 01:25
     - 0.4 min
   * - check_floorplan
     - 01:26
     - 01:26
     - 0.0 min
   * - report_placed
     - 01:26
     - 01:26
     - 0.3 min
   * - 4_1_cts
     - 01:26
     - 01:27
     - 1.0 min
   * - 4_2_cts_shift
     - 01:27
     - 01:28
     - 0.4 min
   * - report_cts
     - 01:28
     - 01:28
     - 0.4 min
   * - 5_1_grt
     - 01:28
     - 01:31
     - 3.0 min
   * - report_grt
     - 01:31
     - 01:32
     - 0.4 min
   * - 5_2_route
     - 01:32
     - 01:46
     - 14.3 min
   * - 5_3_fillcell
     - 01:46
     - 01:46
     - 0.2 min
   * - 5_4_eco_shift
     - 01:46
     - 01:47
     - 0.7 min
   * - 5_4_eco_func
     - 01:47
     - 02:04
     - 17.1 min
   * - report_eco_shift
     - 02:04
     - 02:05
     - 0.5 min
   * - 6_1_fill
     - 02:05
     - 02:05
     - 0.2 min
   * - 6_report
     - 02:05
     - 02:06
     - 0.7 min
   * - 6_1_merge
     - 02:06
     - 02:06
     - 0.1 min
   * - report_routed_func
     - 02:06
     - 02:07
     - 0.6 min
   * - report_routed_shift
     - 02:07
     - 02:07
     - 0.5 min
   * - views_slow
     - 02:07
     - 02:07
     - 0.1 min
   * - views_fast
     - 02:08
     - 02:08
     - 0.1 min
   * - views_typical
     - 02:08
     - 02:08
     - 0.1 min

Top flow steps:

.. list-table::
   :header-rows: 1

   * - flow step
     - start
     - end
     - wall time
   * - 1_1_yosys_canonicalize
     - 02:08
     - 02:09
     - 0.1 min
   * - 1_2_yosys
     - 02:09
     - 02:09
     - 0.5 min
   * - 1_synth
     - 02:09
     - 02:09
     - 0.2 min
   * - 1_4_scan_replace
     - 02:10
     - 02:10
     - 0.2 min
   * - 2_floorplan_to_place
     - 02:10
     - 02:14
     - 4.0 min
   * - check_shift
     - 02:14
     - 02:14
     - 0.3 min
   * - check_func
     - 02:14
     - 02:16
     - 1.7 min
   * - check_floorplan
     - 02:16
     - 02:16
     - 0.2 min
   * - 4_1_cts
     - 02:16
     - 02:18
     - 2.2 min
   * - 4_2_shift_hold
     - 02:18
     - 02:19
     - 0.4 min
   * - 4_report_func
     - 02:19
     - 02:19
     - 0.3 min
   * - 4_report_shift
     - 02:19
     - 02:20
     - 0.3 min
   * - 5_1_grt
     - 02:20
     - 02:22
     - 2.1 min
   * - 5_1_grt_judge
     - 02:22
     - 02:22
     - 0.3 min
   * - 5_2_route
     - 02:22
     - 02:44
     - 21.4 min
   * - 5_3_fillcell
     - 02:44
     - 02:44
     - 0.2 min
   * - 6_1_fill
     - 02:44
     - 02:44
     - 0.2 min
   * - 6_1_merge
     - 02:45
     - 03:08
     - 23.2 min
   * - 6_top_report
     - 02:45
     - 03:09
     - 23.9 min
   * - 6_eco_func
     - 02:46
     - 02:47
     - 0.6 min
   * - 6_eco_shift
     - 02:47
     - 02:47
     - 0.5 min
   * - 6_eco
     - 02:48
     - 03:06
     - 18.8 min
   * - 6_eco_report_func
     - 03:07
     - 03:07
     - 0.4 min
   * - 6_eco_report_shift
     - 03:07
     - 03:07
     - 0.4 min
   * - 6_report
     - 03:07
     - 03:08
     - 0.5 min
   * - views_fast
     - 03:24
     - 03:24
     - 0.1 min
   * - views_slow
     - 03:24
     - 03:24
     - 0.1 min
   * - sdc_func-slow
     - 03:25
     - 03:25
     - 0.2 min
   * - sdc_func-fast
     - 03:25
     - 03:25
     - 0.2 min
   * - sdc_shift-slow
     - 03:25
     - 03:25
     - 0.2 min
   * - sdc_shift-fast
     - 03:25
     - 03:25
     - 0.2 min

The hold share and the hand-off, which write no stamp, took the 1.4 minutes
after the top's sign-off. ``6_1_merge`` and ``6_top_report`` run before and
after the ECO, so their rows span it. The ECO's routing session (``6_eco``)
took 18.8 minutes, and the whole ECO from its functional repair to its last
report 21 minutes.

Release 1.0 and 1.1
-------------------

Release 1.0 is the third closure run (``runs/closure_run3.rst``). Sign-off
figures are ``signoff run`` on each level's final database. Row and
hierarchy figures are the own checks ``flat_timing`` and ``clock_skew``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - tile verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
   * - tile setup, SS
     - +19.5 ps
     - +12.45 ps
   * - tile hold, FF
     - +9.2 ps
     - +8.97 ps
   * - tile cells (sign-off), area, power
     - 24,703, 3,180.9 um2, 11.44 mW
     - 24,729, 3,209.7 um2, 11.45 mW
   * - top verdict
     - ``SIGNOFF OPEN``, lvs wells (tool)
     - ``SIGNOFF OPEN``, lvs wells (tool)
   * - top setup, SS
     - +2.6 ps
     - +11.4 ps
   * - top hold, FF and SS
     - +8.7 ps, +22.3 ps
     - +7.6 ps, +15.4 ps
   * - row setup, SS and FF
     - +2.6 ps, +270.2 ps
     - +11.4 ps, +277.0 ps
   * - row hold, SS and FF
     - +26.4 ps, +8.8 ps
     - +20.6 ps, +6.9 ps
   * - skew across the hierarchy, SS and FF (limit 100 ps)
     - 86.4 ps, 55.9 ps
     - 78.3 ps, 54.9 ps
   * - clock skew and port skew, top (port limit 45.2 ps)
     - 53.7 ps, 13.1 ps
     - 54.0 ps, 30.5 ps
   * - top cells, placed and routed (flow)
     - 17,281 and 20,755
     - 17,556 and 19,365
   * - top ``placed_cells`` (sign-off)
     - 20,861
     - 19,471
   * - top hold buffers
     - 2,236
     - 584
   * - top ``cell_area_um2``
     - 2,925.1 um2
     - 2,821.7 um2
   * - ``power_mw`` at the bench workload (tiles and SRAMs in ``macro_power_mw``)
     - 129.30 mW (macros 123.17 mW)
     - 129.40 mW (macros 123.24 mW)
   * - top standard cells' power (``power_mw`` less ``macro_power_mw``)
     - 6.13 mW
     - 6.16 mW
   * - static IR drop, top
     - 1.55%
     - 1.55%
   * - SLVT share, tile, top, row
     - 2.5%, 2.5%, 2.5%
     - 7.2%, 4.0%, 6.9%
   * - top ECO
     - 99 cells changed, whole reroute of 22,227 nets
     - 66 cells changed, partial reroute of 4,215 nets, one attempt, 18.8 min

The top's setup margin came back (the ``phase`` copies), and 1,652 hold
buffers went, which took 1,390 placed cells and 103 um2 of cell area off the
top. The power at the bench workload moved by 0.1 mW, most of it the tiles'.
The hold buffers sit on SRAM inputs, scan hops and register-file settings,
which hardly toggle in the workload (section Area and power). The tile's
changes (each mode timed alone) cost 7 ps of its setup slack at SS and
raised its SLVT share.

Each mode alone
---------------

Every stage that repairs or reports a mode reads that mode's SDC alone, one
OpenROAD session a mode. On the final top database the ECO's report of each
mode against sign-off:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - ECO stage report (ps)
     - sign-off (ps)
   * - func, SS, setup
     - +11.4
     - +11.4
   * - func, SS, hold
     - +17.4
     - +15.4
   * - func, FF, setup
     - +271.5
     - +269.2
   * - func, FF, hold
     - +9.3
     - +7.6
   * - shift, SS, setup
     - +7,429.5
     - +7,431.1
   * - shift, FF, setup
     - +7,673.9
     - +7,676.0
   * - shift, SS and FF, hold
     - +17.4, +9.3
     - +15.4, +7.6

The hold gap is the ADC input ports. The project's SDC hangs the port delays
on the register whose clock arrival is nearest the mean, chosen when the SDC
is read. The stage report reads the SDC before the SPEF, so it chooses
another register than sign-off, whose arrival with the SPEF is 4.6 ps later
at FF (``u_residual_0.enable_q`` at 242.8 ps against sign-off's
``u_residual_3.read_data[40]`` at 238.2 ps). ``adc_stage2[6]`` to ``u_feeder.port_stage2[6]`` reads +12.2
ps there and +7.6 ps in sign-off. The hand-off's read-back of the same
netlist and SPEF with the written SDC gives sign-off's +15.4 and +7.6 ps. The
tile's stage reports agree with sign-off within 0.1 ps (``runs/tile_modes.rst``).

Hold buffers by the repair that inserted them, counted by name in each
stage's database:

.. list-table::
   :header-rows: 1

   * - repair
     - tile
     - top
   * - tree, functional
     - 723
     - 525
   * - tree, shift
     - 33
     - 5
   * - global route (functional)
     - 36
     - 18
   * - ECO, functional
     - 0
     - 35
   * - ECO, shift
     - 44
     - 1
   * - total
     - 836
     - 584

Hold by class
-------------

The top's hold buffers after the ECO, classed by the endpoint of the worst
path through each (``6_top_report``), against release 1.0:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
     - worst hold at FF, release 1.1 (flow extraction)
   * - SRAM channels
     - 1,421
     - 136 (49, 62, 25)
     - +9.5 ps, ``u_residual_0.address_q[4]`` to ``u_residual_3.u_ram/addr_in[4]``
   * - ``s_axi_aclk`` to ``clk``
     - in "other" (754)
     - 325
     - +10.9 ps, ``u_register_file.prbs_seed[9]`` to ``u_prbs.state[9]``
   * - ``clk`` to ``s_axi_aclk``
     - in "other"
     - 1
     - +19.9 ps, ``u_core_port.acknowledge`` to ``u_axi_slave.state[5]``
   * - inside one clock
     - in "other"
     - 11
     - +11.4 ps, ``s_axi_wdata[9]`` to ``u_axi_slave.write_data[9]``
   * - scan inputs
     - 61
     - 111
     - +9.3 ps, ``u_correlator.delayed[0][0]`` to ``u_correlation.data_q[31]/SI``
   * - total
     - 2,236
     - 584
     -

Sign-off's five worst hold paths at FF are ``adc_stage2[6]`` to
``u_feeder.port_stage2[6]`` (+7.6 ps), ``scan_in[32]`` to
``u_residual_1.data_q[5]`` (+8.4 ps), ``u_correlator.delayed[0][0]`` to
``u_correlation.data_q[31]`` (+9.3 ps), ``u_residual_0.address_q[4]`` to
``u_residual_3.u_ram`` (+9.5 ps) and ``u_correlator.accumulator[27]`` to
``u_correlation.data_q[30]`` (+10.0 ps).

The SRAM class fell because each SRAM clock hangs on the tap of its data
gate. Before the tree's repair, 109 SRAM inputs were under the 10 ps margin
(worst -4.6 ps), and each macro's clock stood 15 to 33 ps ahead of its
median input register at FF (``FLW-1019``). The ``s_axi_aclk`` to ``clk``
class is the register file's settings read by the calibration engine
(round lags, nominal gains, PRBS seed), which keep their buffers (92
endpoints under the margin before the repair, worst -48.9 ps). The scan
class grew from 61 to 111. Listed by the worst path through each, 7 of the
111 start at ``scan_in`` ports, and 101 of the other 104 sit on scan hops
from one unit to another, 54 of them from one residual SRAM bank's
registers to another's, each bank behind the taps of its own clock gates.
Release 1.0's buffers were not listed by path, so the growth was not traced
further.

ECO
---

.. code-block:: text

   ECO before, func at slow: setup WNS 6.2 ps; fast: hold WNS 1.7 ps
   ECO, func: 44 cells added (35 hold buffers, 9 slew buffers), 20 cells resized, 1 VT swap
   ECO, shift: 1 cells added
   ECO: 66 cells changed (45 new), 3415 within 3.0 um of them, 4215 nets to route (45 new).
   ECO: 0 routing violations after the detailed route.

The partial reroute routed clean in its first attempt, in 18.8 minutes of
the routing session (the whole reroute took 33 minutes in release 1.0). The
DRT-1231 retry stays in the make target, since three development runs
needed it (``runs/top_flow_1_1.rst``), and its cause is not removed: pin
access on an untouched scan pin can still be blocked by kept wires.

Margins
-------

Ten worst setup paths at SS. The tile's are its own flow report on the final
database with its port budgets. The top's and the row's are ``flat_timing``,
in which the tile's worst internal path is +41.4 ps.

.. list-table::
   :header-rows: 1

   * - level
     - slack (ps)
     - start and end
   * - tile
     - +12.4, +13.9, +18.8, +19.0, +19.5
     - ``rst_n`` to the clock gates of ``u_x_line.g_stage[12]``, ``u_output_stage.u_line.g_stage[6]``, ``u_q_line.g_stage[7]``, ``[6]``, ``u_x_line.g_stage[11]``
   * - tile
     - +16.2, +17.3, +17.4, +18.9, +19.2
     - ``u_coef_receiver.cf_out[23]``, ``[22]``, ``u_q_hop.link_out[9]``, ``u_s1_hop.link_out[14]``, ``u_q_hop.link_out[13]`` to their output ports
   * - top and row
     - +11.4, +11.4, +17.7
     - ``u_correlator.term[0][0]`` to ``u_correlator.pair[0][16]``, ``[15]``, ``[17]``
   * - top and row
     - +11.7, +18.9
     - ``u_calculator.word_index[2]`` to ``u_calculator.operand_b[5]``, ``[13]``
   * - top and row
     - +13.0, +15.7, +18.1
     - ``correlation_phase[1]`` to ``window_data[2]``, ``[22]``, ``[24]``
   * - top and row
     - +16.2
     - ``u_correlator.pair[1][0]`` to ``u_correlator.quad[0][17]``
   * - top and row
     - +19.4
     - ``correlation_phase[3]`` to ``window_data[10]``

Every margin that the release set out to keep is met: top +11.4 ps (goal
+7.4), row +11.4 ps (goal +5.2), tile +12.45 ps (goal +8.4), hold at FF
positive at both levels and in the row. The window read, which held the
top's worst path in release 1.0 (+2.6 ps from ``phase[0]``), is now fourth
at +13.0 ps. The worst paths are the correlator's carry chain and the
calculator's operand select, each one register to one register.

Area and power
--------------

``make hold-share`` on each level's sign-off power report by instance, at
the bench workload:

.. code-block:: text

   dcf_tile      standard cells 24729, 3209.7 um2, 11.452 mW
                 hold buffers 836 (3.4% of the cells), 60.9 um2 (1.9% of their area), 0.137 mW (1.2% of their power)
   recorder_dcf  standard cells 19471, 2821.7 um2, 6.157 mW
                 hold buffers 584 (3.0% of the cells), 42.6 um2 (1.5% of their area), 0.002 mW (0.0% of their power)

Release 1.0 kept no power report by instance, so its hold buffers' power was
not measured. At the average hold buffer size of this run (0.073 um2),
release 1.0's 2,236 would take about 163 um2 of its 2,925 um2.

Hand-off views
--------------

Written by ``runs/run_record.py views`` on ``build/handoff``. The GDS holds
its write time in the library and cell headers and the SPEF in its header,
so those two digests differ between two builds of one commit. The last
column gives each digest with those fields blanked, which must not differ.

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
     - 30,875,499
     - 585976f1d2be3a48
     - 607c557a4974cc87
     - SPEF header date
   * - ``dcf_tile.v``
     - 2,683,536
     - ba9a7a3d6ee00f86
     - same
     - none
   * - ``dcf_tile_fast.lib``
     - 272,747
     - 956506c54c5e8c89
     - same
     - none
   * - ``dcf_tile_slow.lib``
     - 273,788
     - 0df9f135dc73038b
     - same
     - none
   * - ``readback.rpt``
     - 2,678
     - b1dbea528123407c
     - same
     - none
   * - ``recorder_dcf.gds``
     - 70,468,528
     - 416639b62e74b44f
     - 76510907f3ae15be
     - GDS library and cell times
   * - ``recorder_dcf.lef``
     - 65,552
     - 1bdbdbb161aa7ab3
     - same
     - none
   * - ``recorder_dcf.v``
     - 2,521,736
     - 782e3483b48d6ce0
     - same
     - none
   * - ``recorder_dcf_fast.lib``
     - 337,555
     - e85df5f050d26523
     - same
     - none
   * - ``recorder_dcf_fast.spef``
     - 31,574,092
     - b4b723e393cb8739
     - 902edf4d61786a34
     - SPEF header date
   * - ``recorder_dcf_func_fast.sdc``
     - 365,536
     - e03c1f842d976c66
     - same
     - none
   * - ``recorder_dcf_func_slow.sdc``
     - 365,580
     - 84f0a2b68510c2b8
     - same
     - none
   * - ``recorder_dcf_pin_alignment.rpt``
     - 87,334
     - 794f1db5afaa13a9
     - same
     - none
   * - ``recorder_dcf_shift_fast.sdc``
     - 365,585
     - 2d88c439232f7ce1
     - same
     - none
   * - ``recorder_dcf_shift_slow.sdc``
     - 365,585
     - 7d310c24d0dd0e85
     - same
     - none
   * - ``recorder_dcf_slow.lib``
     - 338,444
     - b5dd1c715be25f9a
     - same
     - none
   * - ``recorder_dcf_slow.spef``
     - 31,574,092
     - b4b723e393cb8739
     - 902edf4d61786a34
     - SPEF header date

``readback.rpt`` is the read-back's own report, not a view. In this run it
names the hand-off folder by its machine path and gives the time that each
read took, so it differs between builds. Since ``checks/handoff_readback.py``
was changed after the run, it names the folder as given and no times, and
two read-backs of this run's views wrote the same file.

Repeat
------

The first attempt (``5ae704a``, section The first attempt) and this run
built the same design. The commits between them change only the root
makefile's environment and add ``runs/run_record.py``.

- The tile's Liberty and LEF views are the same files, and its GDS is the
  same with its dates blanked. The tile's sign-off figures are equal, the
  bench's simulation time aside.
- The top's tree, global route and ECO log the same lines, the ECO changed
  the same 66 cells and routed the same 4,215 nets in one attempt (21.5
  minutes in the first attempt, 18.8 in this run), and the top's sign-off
  figures are equal, the bench's simulation time aside.
- The own checks' reports are equal apart from the clone's folder and the
  tile GDS's digest, which holds its write time.
- The hand-off views written from the first attempt's databases (after the
  fix) have the digests of the table above, except the GDS and SPEF files,
  whose digests with the dates blanked are equal. The tile's SPEF is one
  byte longer in this run, because the day's name in its date is longer.
  The four SDCs and the pin alignment report are the same files.

Pictures
--------

The final layouts of this run, drawn by the flows' report stages:

.. image:: recorder_dcf_route_1_1.png
   :alt: recorder_dcf after routing and its ECO

.. image:: dcf_tile_route_1_1.png
   :alt: dcf_tile after routing and its ECO

What was not run
----------------

- The release 1.0 hold buffers' power (no report by instance was kept).
- The DRT-1231 retry was not needed, so this run does not show that the
  first attempt always suffices.
