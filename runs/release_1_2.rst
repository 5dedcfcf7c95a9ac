Release 1.2 run of d909994
==========================

``make signoff`` of commit ``d909994`` on a fresh clone with an empty build
folder, started under ``env -i`` with only ``PATH``, ``LANG=C.UTF-8`` and an
empty ``HOME``, eight threads a level, nothing pulled while it ran. It
started at 22:02:40 UTC and exited 0 at 01:17:25, after 3 h 14 min 45 s. It
built the tile and release 1.1's top, then the ECO on that top, and ran every
sign-off, own check, hold share and view step of both releases:

- ``dcf_tile``: ``SIGNOFF PASS dcf_tile: 27 passed``.
- ``recorder_dcf`` (release 1.1): ``SIGNOFF OPEN recorder_dcf (not signed
  off): 28 passed; open: lvs``. The one open item is lvs wells (2,016 n-wells
  inside the tile outlines read as reaching no tap), the tool row of
  ``signoff/pending``.
- ``recorder_dcf_eco`` (release 1.2): ``SIGNOFF OPEN recorder_dcf_eco (not
  signed off): 29 passed; open: lvs``, on the same wells item alone.
  ``frozen``, ``equiv``, ``rtl``, ``gatesim`` and ``goals`` pass: 995 cells
  added (goal at most 1,112), setup +13.4 ps at SS (goal at least +7.4 ps),
  hold +9.1 ps at FF (goal at least +0.1 ps).
- Own checks on release 1.1's top (``build/checks``) and on release 1.2's
  (``build/checks_eco``): flat row timing at SS and FF, hierarchy skew at SS
  and FF, SLVT share, pin alignment, utilization, position strap, four-state
  (ID 0x44434601 and 0x44434602), scan shift and tile layout all pass. In
  release 1.2, chain 34 holds 842 flops, 64 bits checked, 0 wrong.
- Hold shares of both tops and of the tile written; both releases' views
  written (``build/handoff``, ``build/handoff_1_2``) and read back with
  ``handoff_readback: PASS``.

``runs/signoff.csv`` is unchanged by this run's ``--record``: every figure it
keeps for the three configurations came out as in the run of ``5ccbe3f``.

Figures of both releases
------------------------

Written by ``runs/run_record.py figures`` from this run's sign-off reports and
own-check reports. Release 1.1 is the top that the ECO started from, built in
the same run.

.. list-table::
   :header-rows: 1

   * - figure
     - dcf_tile
     - recorder_dcf (release 1.1)
     - recorder_dcf_eco (release 1.2)
   * - verdict
     - PASS
     - OPEN
     - OPEN
   * - setup at SS, func
     - +12.4 ps
     - +11.4 ps
     - +13.4 ps
   * - setup at SS, shift
     - +6665.7 ps
     - +7431.1 ps
     - +7406.0 ps
   * - setup at FF, func
     - +78.2 ps
     - +269.2 ps
     - +264.4 ps
   * - hold at FF, func
     - +9.0 ps
     - +7.6 ps
     - +9.1 ps
   * - hold at FF, shift
     - +9.0 ps
     - +7.6 ps
     - +9.1 ps
   * - hold at SS, func
     - +15.8 ps
     - +15.4 ps
     - +16.1 ps
   * - hold at SS, shift
     - +15.8 ps
     - +15.4 ps
     - +16.1 ps
   * - placed cells
     - 24,729
     - 19,471
     - 20,016
   * - cell_area_um2
     - 3,209.7
     - 2,821.7
     - 2,873.9
   * - power_mw
     - 11.45
     - 129.40
     - 129.44
   * - static drop, %
     - 0.39
     - 1.55
     - 1.55
   * - clock skew
     - 33.6 ps
     - 54.0 ps
     - 55.1 ps
   * - port skew
     - 19.3 ps
     - 30.5 ps
     - 29.6 ps
   * - row at SS: setup, hold (own check)
     - 
     - +11.4 ps, +20.6 ps
     - +13.3 ps, +19.7 ps
   * - hierarchy skew at SS (own check)
     - 
     - 78.3 ps
     - 79.1 ps
   * - row at FF: setup, hold (own check)
     - 
     - +277.0 ps, +6.9 ps
     - +272.3 ps, +6.7 ps
   * - hierarchy skew at FF (own check)
     - 
     - 54.9 ps
     - 54.5 ps

Shift-mode setup is against the 10 ns scan clock. In both releases the row's
worst paths lie in the top. At SS, release 1.2's is
``u_calibration.u_calculator.word_index[2]`` to ``operand_b[10]`` (+13.3 ps;
sign-off reads +13.4 ps on the top alone). At FF the row's worst hold is
``u_calibration.u_correlation.address_q[1]`` to its SRAM's ``addr_in[1]``
(+6.7 ps), where release 1.1's was the scan hop from
``u_calibration.u_correlator.delayed[0][0]`` into
``u_correlation.data_q[31]/SI`` (+6.9 ps). The flat run times the top with
the tiles' netlists and SPEF and reads less hold than sign-off on the top
alone (+9.1 ps), as in release 1.1 (+6.9 against +7.6 ps). The tile-to-tile
links read the same in both releases (setup +115.4 ps at SS, hold +29.7 ps at
FF).

What the ECO changed
--------------------

Written by ``runs/run_record.py eco-record`` from ``make eco-record`` on this
run's build: release 1.1's snapshot that the netlist session wrote, compared
with the ECO's final database, and the two reroutes' logs. The slacks are on
the ECO's final extraction in the functional mode.

Release 1.1's cells with another master or place: 20

.. list-table::
   :header-rows: 1

   * - cell
     - release 1.1
     - release 1.2
     - change
     - worst setup path through it at SS now
     - setup slack at SS
     - hold slack at FF
   * - ``_18300_``
     - AND3x1_R
     - AND3x1_SL
     - threshold voltage swap
     - ``u_axi_slave.address[13]$_SDFFE_PN0P_/QN`` to ``u_core_port.response_data[9]$_SDFFE_PN0P_/D``
     - 65.6 ps
     - 143.0 ps
   * - ``_21258_``
     - AO21x1_R
     - AO21x1_SL
     - threshold voltage swap
     - ``u_calibration.u_calculator.word_index[2]$_SDFFE_PN0P_/QN`` to ``u_calibration.u_calculator.operand_b[5]$_SDFFE_PN0P_/D``
     - 45.0 ps
     - 18.4 ps
   * - ``_25134_``
     - AO21x1_R
     - AO21x1_SL
     - threshold voltage swap
     - ``u_calibration.u_fit.fit_pole[4]$_SDFFE_PN0P_/QN`` to ``u_calibration.u_fit.sum[31]$_SDFFE_PN0P_/D``
     - 40.3 ps
     - 93.9 ps
   * - ``_25135_``
     - AND2x2_R
     - AND2x2_SL
     - threshold voltage swap
     - ``u_calibration.u_fit.fit_pole[3]$_SDFFE_PN0P_/QN`` to ``u_calibration.u_fit.sum[31]$_SDFFE_PN0P_/D``
     - 24.3 ps
     - 118.3 ps
   * - ``_25140_``
     - AND2x2_R
     - AND2x2_SL
     - threshold voltage swap
     - ``u_calibration.u_fit.fit_pole[1]$_SDFFE_PN0P_/QN`` to ``u_calibration.u_fit.sum[31]$_SDFFE_PN0P_/D``
     - 29.2 ps
     - 97.2 ps
   * - ``_25245_``
     - INVx1_R
     - INVx1_SL
     - threshold voltage swap
     - ``u_calibration.u_fit.state[2]$_DFF_P_/QN`` to ``u_calibration.u_fit.sum[23]$_SDFFE_PN0P_/D``
     - 23.8 ps
     - 114.1 ps
   * - ``_25392_``
     - AND4x1_L
     - AND4x1_SL
     - threshold voltage swap
     - ``u_calibration.u_fit.sum[31]$_SDFFE_PN0P_/QN`` to ``u_calibration.u_fit.fit_pole[8]$_SDFFE_PN0P_/D``
     - 126.3 ps
     - 140.9 ps
   * - ``_25393_``
     - AND5x1_R
     - AND5x1_SL
     - threshold voltage swap
     - ``u_calibration.u_fit.sum[31]$_SDFFE_PN0P_/QN`` to ``u_calibration.u_fit.fit_pole[8]$_SDFFE_PN0P_/D``
     - 126.3 ps
     - 133.3 ps
   * - ``_25394_``
     - AND4x1_L
     - AND4x1_SL
     - threshold voltage swap
     - ``u_calibration.u_fit.sum[31]$_SDFFE_PN0P_/QN`` to ``u_calibration.u_fit.fit_pole[8]$_SDFFE_PN0P_/D``
     - 126.3 ps
     - 125.8 ps
   * - ``_25395_``
     - AND4x1_L
     - AND4x1_SL
     - threshold voltage swap
     - ``u_calibration.u_fit.sum[31]$_SDFFE_PN0P_/QN`` to ``u_calibration.u_fit.fit_pole[8]$_SDFFE_PN0P_/D``
     - 126.3 ps
     - 117.5 ps
   * - ``_25396_``
     - AND2x2_R
     - AND2x2_SL
     - threshold voltage swap
     - ``u_calibration.u_fit.sum[31]$_SDFFE_PN0P_/QN`` to ``u_calibration.u_fit.fit_pole[8]$_SDFFE_PN0P_/D``
     - 126.3 ps
     - 132.1 ps
   * - ``_25813_``
     - INVx1_R
     - INVx1_SL
     - threshold voltage swap
     - ``u_calibration.correlation_phase[1]$_SDFFE_PN0P_/QN`` to ``u_calibration.window_data[24]$_SDFFE_PN0P_/D``
     - 39.8 ps
     - 131.5 ps
   * - ``_26689_``
     - AO21x1_R
     - AO21x1_SL
     - threshold voltage swap
     - ``u_calibration.correlation_phase[3]$_SDFFE_PN0P_/QN`` to ``u_calibration.window_data[10]$_SDFFE_PN0P_/D``
     - 57.9 ps
     - 67.3 ps
   * - ``_26726_``
     - AO21x1_R
     - AO21x1_SL
     - threshold voltage swap
     - ``u_calibration.correlation_phase[3]$_SDFFE_PN0P_/QN`` to ``u_calibration.window_data[9]$_SDFFE_PN0P_/D``
     - 55.1 ps
     - 79.8 ps
   * - ``_26993_``
     - OA211x2_R
     - OA211x2_SL
     - threshold voltage swap
     - ``u_calibration.correlation_phase[0]$_SDFFE_PN0P_/QN`` to ``u_calibration.window_data[2]$_SDFFE_PN0P_/D``
     - 44.9 ps
     - 129.5 ps
   * - ``_28341_``
     - MAJx2_R
     - MAJx2_SL
     - threshold voltage swap
     - ``u_calibration.u_correlator.term[0][0]$_DFFE_PP_/QN`` to ``u_calibration.u_correlator.pair[0][15]$_SDFF_PN0_/D``
     - 39.1 ps
     - 94.9 ps
   * - ``_28349_``
     - MAJx2_L
     - MAJx2_SL
     - threshold voltage swap
     - ``u_calibration.u_correlator.term[0][0]$_DFFE_PP_/QN`` to ``u_calibration.u_correlator.pair[0][15]$_SDFF_PN0_/D``
     - 39.1 ps
     - 96.2 ps
   * - ``_28351_``
     - MAJx2_L
     - MAJx2_SL
     - threshold voltage swap
     - ``u_calibration.u_correlator.term[0][0]$_DFFE_PP_/QN`` to ``u_calibration.u_correlator.pair[0][16]$_SDFF_PN0_/D``
     - 45.6 ps
     - 69.0 ps
   * - ``_28528_``
     - OR2x2_L
     - OR2x2_SL
     - threshold voltage swap
     - ``u_calibration.u_correlator.pair[1][0]$_SDFF_PN0_/QN`` to ``u_calibration.u_correlator.quad[0][17]$_SDFF_PN0_/D``
     - 22.8 ps
     - 68.9 ps
   * - ``place4643``
     - BUFx3_L
     - BUFx3_SL
     - threshold voltage swap
     - ``u_calibration.u_calculator.word_index[2]$_SDFFE_PN0P_/QN`` to ``u_calibration.u_calculator.operand_b[11]$_SDFFE_PN0P_/D``
     - 27.3 ps
     - 203.6 ps

Release 1.1's cells removed: 450, by master: 111 OA211x2, 68 NAND2x1, 65 AO21x1, 47 OR3x1, 29 AOI211x1, 25 NOR2x1, 23 OR2x2, 17 AO32x1, 17 OA21x2, 16 OA22x2, 7 AND2x2, 6 OA222x2, 4 AND4x1, 3 AND3x1, 3 BUFx2, 3 OAI22x1, 2 AOI21x1, 2 INVx1, 1 OAI21x1, 1 OR5x1.

New cells: 995: 13 buffers of the netlist session's repair, 1 clone of the repair after routing, 29 flop, 92 hold buffer, 860 logic of the changed registers' cones.

New flops: ``u_calibration.pole_limited$_SDFFE_PP0P_``, ``u_calibration.round_pole_limit[0]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[10]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[11]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[12]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[13]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[1]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[2]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[3]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[4]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[5]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[6]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[7]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[8]$_SDFFE_PN0P_``, ``u_calibration.round_pole_limit[9]$_SDFFE_PN0P_``, ``u_register_file.pole_limit[0]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[10]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[11]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[12]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[13]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[1]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[2]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[3]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[4]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[5]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[6]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[7]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[8]$_SDFFE_PN1P_``, ``u_register_file.pole_limit[9]$_SDFFE_PN1P_``.

.. list-table::
   :header-rows: 1

   * - new hold buffers by endpoint
     - buffers
     - worst hold path through one ends at
   * - channel from x 180.880 to 193.104 um
     - 1
     - ``u_calibration.u_residual_3.u_ram/addr_in[4]`` (17.9 ps)
   * - from s_axi_aclk to clk
     - 23
     - ``u_calibration.u_prbs.state[9]$_DFF_P_/D`` (21.5 ps)
   * - inside one clock
     - 1
     - ``u_axi_slave.write_data[9]$_SDFFE_PN0P_/D`` (21.8 ps)
   * - scan inputs
     - 67
     - ``u_register_file.pole_limit[13]$_SDFFE_PN1P_/SI`` (11.7 ps)

On the final database, 1,015 cells are new or changed against release 1.1 and 5,867 other logic cells stand within 3 um of them.

.. list-table::
   :header-rows: 1

   * - nets on the final database
     - nets
   * - new
     - 995
   * - pins changed
     - 539
   * - pin on a changed cell
     - 59
   * - pin on a cell within 3 um only
     - 6,230
   * - kept
     - 13,877
   * - freed by the rule, in all
     - 7,823

Sign-off's ``nets_rerouted``: 6,752.

.. list-table::
   :header-rows: 1

   * - reroute
     - freed (FLW-0982)
     - blocked pins of the retry (FLW-0993)
     - routing violations after it
   * - first reroute
     - 994 cells changed (994 new), 5171 within 3.0 um of them, 6476 nets to route (994 new).
     - none
     - 0
   * - second reroute
     - 59 cells changed (1 new), 3272 within 3.0 um of them, 4021 nets to route (1 new).
     - none
     - 0

Resized cells
~~~~~~~~~~~~~

All 20 of release 1.1's cells that have another master are threshold voltage
swaps to SLVT, in place: none was sized, none moved (sign-off's
``cells_resized`` 20, ``cells_moved`` 0). Two sessions made them: the netlist
session's functional repair (21 resized, 18 of them threshold voltage swaps,
3 of release 1.1's cells given their old masters back) and the repair after
routing, which worked on the 46 endpoints under its 20 ps margin, starting
at ``u_calibration.u_fit.fit_pole[0]/D`` at -22.7 ps, and resized 72 cells
(15 up, 57 threshold voltage swaps), cloned one and gave 2 of release 1.1's
cells their old masters back. The resizer's log gives counts and the worst
endpoint of each step, not the cells of each move, so the table gives for
each cell the worst setup path through it now. Nine lie on the fit's paths
(``fit_pole`` and ``state`` to ``sum``, ``sum[31]`` to ``fit_pole``), four on
``correlation_phase`` to ``window_data``, four in the correlator's ``pair``
and ``quad`` sums, two on the calculator's ``word_index`` to ``operand_b``,
and ``_18300_`` on the AXI read path into ``u_core_port.response_data``. The
five cells on ``u_fit.sum[31]`` to ``fit_pole[8]`` now have 126.3 ps, so the
path that each of them was swapped for no longer runs through them or was
not the worst through them; which path it was was not traced.

Removed cells and new flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 450 removed cells are the frozen file's removed group: release 1.1
logic that the patch left without load once the new cones drove the
changed registers.
The 29 new flops are the frozen file's other group: ``POLE_LIMIT`` (14 bits,
reset ones), its per-round copy (14 bits) and ``pole_limited``. They sit on
chain 34 after ``u_calibration.window_data[5]``.

Hold buffers
~~~~~~~~~~~~

The ECO added 92 hold buffers, and none of release 1.1's was removed, so the
top holds 676 against 584. The table above classes each new buffer by the
endpoint of the worst hold path through it, over both corners. 66 of the 67
on scan inputs end at the new flops' ``SI`` pins (34 at
``u_calibration.round_pole_limit``, 26 at ``u_register_file.pole_limit``, 6 at
``u_calibration.pole_limited``), and 20 of the 23 from ``s_axi_aclk`` to
``clk`` at ``round_pole_limit``'s ``D`` pins, the copy that a round takes of
the AXI-domain ``POLE_LIMIT``. The top's
route report classes all 676 by the same rule, but takes the first path
group's worst path through each buffer rather than the worst of all groups,
so its counts (49, 63 and 25 in the three SRAM channels, 1 ``clk`` to
``s_axi_aclk``, 346 ``s_axi_aclk`` to ``clk``, 18 inside one clock, 174 scan
inputs) differ from release 1.1's (49, 62, 25, 1, 325, 11, 111) by 1, 21, 7
and 63 where this table gives 1, 23, 1 and 67.

Rerouted nets
~~~~~~~~~~~~~

Each partial reroute frees the nets of every changed cell (new, resized or
moved) and of every cell within 3 um of one. The rule comes from release
1.1's closure and development runs, where the detailed router stopped with
DRT-1231 on a scan pin of a kept net whose access points the kept wires
blocked: with the nets of abutting cells freed, with those within 2 um, and
once with those within 3 um (``flow/recorder_dcf/eco.tcl`` names the pins).
A wider reach made the stop rarer, not impossible, so the make target keeps
a retry that also frees the blocked pin's net. In this run neither reroute
needed it.

The first reroute freed the nets of the 994 new cells and of 5,171 cells
within 3 um: 6,476 nets. The new cells lie in one dense cluster of the top's
logic east of the SRAM group (picture below), and a 3 um margin reaches 11
rows of 0.27 um above and below each of them, so most of the cluster's cells
are within reach. The second reroute freed 4,021 nets around the 59 cells that
the repair after routing changed. On
the final database the rule reaches 7,823 nets of the top's 21,700, about the
union of what both reroutes freed. Sign-off's ``nets_rerouted`` is 6,752.
The command's help does not say what it counts as a rerouted net; a count of
nets whose wires differ from release 1.1's would fit freed nets that the
router laid back as they were, but the wires were not compared here.
The other 13,877 nets were not freed and keep release 1.1's wires.

ECO stages in this run
----------------------

From the ECO flow's logs. The stages repeat the run of ``5ccbe3f`` in every
figure below but the times.

- Start, release 1.1's routed top: +11.4 ps setup at SS, +9.3 ps hold at FF.
- Netlist session: 860 cone cells and 29 flops added, 51 flops rewired, 450
  cells removed; hold then -68.4 ps at FF on 26 endpoints; its repair added 89
  cells, to +10.0 ps.
- Shift session: 16 cells added for hold, 8 endpoints at FF before it.
- First partial reroute: 6,476 nets, one attempt, 24.0 min of detailed
  routing, 0 violations; -22.7 ps setup at SS on 14 endpoints.
- Repair after routing: to +18.9 ps on its estimate.
- Second partial reroute: 4,021 nets, one attempt, 24.9 min, 0 violations;
  +13.4 ps setup at SS, +9.1 ps hold at FF, as sign-off reads.

Hold shares
-----------

From ``checks/hold_share.py`` on sign-off's power report by instance:

- release 1.1's top: 584 hold buffers, 3.0% of 19,471 cells, 42.6 um2 (1.5%
  of their area), 0.002 mW;
- release 1.2's top: 676 hold buffers, 3.4% of 20,016 cells, 49.3 um2 (1.7%
  of their area), 0.002 mW;
- the tile: 836 hold buffers, 3.4% of 24,729 cells, 60.9 um2 (1.9%), 0.137 mW
  (1.2% of the tile's 11.45 mW).

Views
-----

Written by ``runs/run_record.py views``. Release 1.2's views
(``build/handoff_1_2``):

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
     - abdd2ac54cea3e61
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
     - 2,526
     - 78d6e94b2b3b3e57
     - same
     - none
   * - ``recorder_dcf.gds``
     - 71,779,566
     - d30639d44651ecb0
     - f61e90c285901044
     - GDS library and cell times
   * - ``recorder_dcf.lef``
     - 65,552
     - 1bdbdbb161aa7ab3
     - same
     - none
   * - ``recorder_dcf.v``
     - 2,600,454
     - 76c1d91d80f03f2f
     - same
     - none
   * - ``recorder_dcf_fast.lib``
     - 337,556
     - bd6cb21ed065b4a1
     - same
     - none
   * - ``recorder_dcf_fast.spef``
     - 33,572,467
     - 84baaba213befa99
     - 7c7b4ff78349577c
     - SPEF header date
   * - ``recorder_dcf_func_fast.sdc``
     - 367,627
     - cd5e91ef965fca24
     - same
     - none
   * - ``recorder_dcf_func_slow.sdc``
     - 367,671
     - 8a31435644d4ba28
     - same
     - none
   * - ``recorder_dcf_pin_alignment.rpt``
     - 87,342
     - 4605714c5e07227e
     - same
     - none
   * - ``recorder_dcf_shift_fast.sdc``
     - 367,676
     - 01b27620059c5d39
     - same
     - none
   * - ``recorder_dcf_shift_slow.sdc``
     - 367,676
     - 35aebe881e430a57
     - same
     - none
   * - ``recorder_dcf_slow.lib``
     - 338,451
     - 18728339f4371fc8
     - same
     - none
   * - ``recorder_dcf_slow.spef``
     - 33,572,467
     - 84baaba213befa99
     - 7c7b4ff78349577c
     - SPEF header date

Release 1.1's views (``build/handoff``) from the same run:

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
     - abdd2ac54cea3e61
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
     - 2,522
     - ea0eba7358ece637
     - same
     - none
   * - ``recorder_dcf.gds``
     - 70,468,528
     - 5375f99188beefee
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
     - 03462a25b47f23e5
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
     - 03462a25b47f23e5
     - 902edf4d61786a34
     - SPEF header date

Release 1.1's views of this run equal those of the release 1.1 run of
``19abcd7`` in size and in digest with the dates blanked, each one; only the
read-back's own report differs, whose wording changed after release 1.1. The
tile's views are the same in both releases.

Step times
----------

Written by ``runs/run_record.py steps`` from the run's ``stage_times.log``
and the flow logs' times. The ECO's layout ran beside release 1.1's sign-off
and own checks, and the ECO's sign-off beside its own checks.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - wall time
   * - layout-tile
     - 22:02
     - 22:51
     - 49.0 min
   * - signoff-tile
     - 22:51
     - 22:57
     - 5.9 min
   * - layout-top
     - 22:51
     - 23:54
     - 63.0 min
   * - checks
     - 23:54
     - 00:07
     - 13.1 min
   * - signoff-top
     - 23:54
     - 00:12
     - 18.2 min
   * - eco-layout
     - 23:54
     - 00:55
     - 61.1 min
   * - checks-eco
     - 00:55
     - 01:08
     - 12.2 min
   * - signoff-eco
     - 00:55
     - 01:14
     - 18.8 min

The ECO's flow steps (``6_eco`` spans both reroutes, the second writing the
same log; the repair after routing ran between them):

.. list-table::
   :header-rows: 1

   * - flow step
     - start
     - end
     - wall time
   * - 1_1_yosys_canonicalize
     - 23:54
     - 23:54
     - 0.1 min
   * - 1_2_yosys
     - 23:55
     - 23:55
     - 0.6 min
   * - 1_synth
     - 23:55
     - 23:56
     - 0.2 min
   * - 6_eco_registers
     - 23:56
     - 23:56
     - 0.1 min
   * - 6_eco_json
     - 23:56
     - 23:56
     - 0.1 min
   * - 6_eco_netlist
     - 23:56
     - 23:57
     - 1.1 min
   * - 6_eco_shift
     - 23:57
     - 23:58
     - 0.6 min
   * - 6_eco
     - 23:58
     - 00:52
     - 53.9 min
   * - 6_eco_report_func
     - 00:24
     - 00:52
     - 28.6 min
   * - 6_eco_report_shift
     - 00:24
     - 00:53
     - 28.5 min
   * - 6_eco_first_route
     - 00:25
     - 00:25
     - 0.0 min
   * - 6_eco_report_func_first_route
     - 00:25
     - 00:25
     - 0.0 min
   * - 6_eco_report_shift_first_route
     - 00:25
     - 00:25
     - 0.0 min
   * - 6_eco_routed_repair
     - 00:25
     - 00:25
     - 0.7 min
   * - 6_report
     - 00:53
     - 00:53
     - 0.5 min
   * - 6_1_merge
     - 00:54
     - 00:54
     - 0.1 min
   * - 6_top_report
     - 00:54
     - 00:55
     - 1.0 min
   * - 6_eco_picture
     - 00:55
     - 00:55
     - 0.1 min
   * - views_fast
     - 01:14
     - 01:14
     - 0.1 min
   * - views_slow
     - 01:14
     - 01:14
     - 0.1 min
   * - sdc_func-slow
     - 01:14
     - 01:14
     - 0.2 min
   * - sdc_func-fast
     - 01:14
     - 01:15
     - 0.2 min
   * - sdc_shift-slow
     - 01:15
     - 01:15
     - 0.2 min
   * - sdc_shift-fast
     - 01:15
     - 01:15
     - 0.2 min
   * - 6_eco_record
     - 01:22
     - 01:28
     - 6.4 min


Picture
-------

.. image:: recorder_dcf_eco_1_2.png

The ECO's top from this run, with the cells that the ECO and its repairs
added in red and release 1.1's cells in grey (``eco_picture.tcl``). The
routed top of this run is ``recorder_dcf_route_1_2.png``.

First attempt: run of 5ccbe3f
-----------------------------

``make signoff`` of commit ``5ccbe3f``, under the same conditions. It
started at 18:10 UTC and exited 2 after 3 h 13 min. It built release 1.1
and then the ECO, and ran every sign-off and own check of both, but stopped
before the hold shares and the views of either release:

- ``dcf_tile``: SIGNOFF PASS.
- ``recorder_dcf`` (release 1.1): SIGNOFF OPEN on the lvs wells tool row,
  with the release's figures (+11.4 ps SS, +7.6 ps FF), and every own check
  passing.
- ``recorder_dcf_eco`` (release 1.2): SIGNOFF OPEN on the lvs wells tool row
  alone. ``frozen``, ``equiv``, ``rtl``, ``gatesim`` and the goals pass.
- Own checks on the ECO's database: all pass but the four-state run, which
  expected release 1.1's ID:

.. code-block:: text

   four_state: FAIL cycle 85: ID read 44434602 with response 00

``1a9a95d`` gives the run release 1.2's ID for the ECO's database, after this
run had started. The failed check ended the recipe of the ECO's steps and,
through it, the one of the top's steps, so neither release's hold share nor
views were written. The make target now runs each of those steps whatever
failed before it. After the run, ``make hold-share hold-share-eco handoff
handoff-eco`` ran by hand on its build under the same environment. Those
reports are not part of the run, so a single run of one commit still had to
be made: the run of ``d909994`` above.

The run repeats the development run's ECO up to the repair after routing: the
same changed registers, cones, frozen exceptions (identical files), netlist
session, shift repair and first route (-22.7 ps SS). With the 20 ps margin the
repair after routing resized 72 cells (15 up, 57 threshold voltage swaps),
cloned one, gave 2 of release 1.1's cells their old masters back, and
estimated +18.9 ps. The second partial reroute freed 4,021 nets and routed
them in one attempt, to +13.4 ps.

ECO figures of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``signoff run signoff/recorder_dcf_eco.toml`` in this run (Top sign-off
of release 1.2), against release 1.1's in the same run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (ECO)
   * - setup at SS, worst mode
     - +11.4 ps
     - +13.4 ps (goal at least +7.4 ps)
   * - hold at FF, worst mode
     - +7.6 ps
     - +9.1 ps
   * - hold at SS
     - +15.4 ps
     - +16.1 ps
   * - ``cells_added``
     -
     - 995 (goal at most 1,112)
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     -
     - 450, 20, 0
   * - ``nets_rerouted``
     -
     - 6,752
   * - placed cells of the top
     - 19,471
     - 20,016
   * - ``cell_area_um2``
     - 2,821.7
     - 2,873.9
   * - ``power_mw`` at the bench workload
     - 129.40 mW
     - 129.44 mW
   * - static drop
     - 1.55%
     - 1.55%
   * - clock skew, port skew
     - 54.0 ps, 30.5 ps
     - 55.1 ps, 29.6 ps
   * - mutants, coverage
     -
     - 29 of 30 and 19 of 20; 98.8% lines, 98.1% branches
   * - die area
     - 98,681 um2
     - 98,681 um2

Own checks on the ECO's database (``build/checks_eco``): flat timing of the
row at SS and FF, hierarchy skew at SS and FF, SLVT share, pin alignment,
utilization, position strap, tile layout and scan shift (chain 34 with 842
flops) pass; four-state fails as above.

The hand-made steps after the run: the hold share of release 1.2's top is
676 hold buffers (release 1.1's 584 and 92 of the ECO's repairs), 49.3 um2,
and both releases' views were written (``build/handoff``,
``build/handoff_1_2``) and read back with ``handoff_readback: PASS``.

Step times of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Written by ``runs/run_record.py steps`` from the run's ``stage_times.log``.
The ECO's layout ran beside release 1.1's sign-off and own checks.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - wall time
   * - layout-tile
     - 18:10
     - 18:58
     - 48.2 min
   * - signoff-tile
     - 18:58
     - 19:05
     - 6.5 min
   * - layout-top
     - 18:58
     - 20:03
     - 64.3 min
   * - checks
     - 20:03
     - 20:16
     - 13.7 min
   * - signoff-top
     - 20:03
     - 20:21
     - 18.6 min
   * - eco-layout
     - 20:03
     - 21:06
     - 63.5 min
   * - checks-eco
     - 21:06
     - 21:17
     - 11.1 min
   * - signoff-eco
     - 21:06
     - 21:23
     - 16.5 min

The ECO's layout took 63.5 min. Each partial reroute took about 26 min of
detailed routing (25.4 and 26.2 min). Release 1.1's top took 64.3 min from
synthesis to its final database.

Picture of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: recorder_dcf_eco_1_2_first_attempt.png

The ECO's top from this run, with the 995 cells that the ECO and its repairs
added in red (``eco_picture.tcl``).
