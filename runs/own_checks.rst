Own checks on bad inputs
========================

Each check that the project writes was run once on a deliberately broken
input, in a scratch copy under ``build/``, and failed with its message. None
of these copies is kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - model tests (``make model``)
     - 43 one-line faults in copies of the model, for example block ``m``
       paired with its own states, states saturating instead of wrapping,
       rounding with +31, a fit tie to the largest lag, PRBS taps swapped
     - every fault failed at least one test, and every test failed under at
       least one fault
   * - vector check (``make_vectors.py --check``)
     - an edited expected line, a missing file, a stale file, a changed or
       unparsable ``TAPS``
     - each failed
   * - bench
     - 12 faults planted around the design (one lane's swap one block late,
       output one cycle late, tile 3 given the states of block ``m - 2``,
       ``dac_test`` one cycle late, the AXI reset reaching the slave two
       cycles late, read data changing while ``rvalid`` waits, SLVERR
       answered as OKAY and others)
     - each caught by at least one run
   * - tile placement checks (``check_placed.tcl``)
     - an SDC with a wrong port name and missing output delays, a cell with
       its VDD pin disconnected, an overlap, a stray SRAM
     - each stopped the flow with ``CHECK FAIL``
   * - macro overlap in the placement checks
     - two SRAMs overlapping in a copy of the top
     - failed
   * - top floorplan check (``check_floorplan.tcl``)
     - a tile moved by 0.192 um in y, a flipped SRAM, M9 straps deleted
     - 216 misaligned pin pairs with grid and row failures, a broken pair,
       and ``bumps.tcl`` stopping, in that order
   * - tile floorplan and scan check (``check_floorplan.tcl``)
     - a copy of the global-placed tile with ``ps1_out[3]`` moved to another
       y and layer and one flop's SI disconnected
     - the unmatched pair, the broken chain and 1,882 of 2,231 flops on the
       chains were reported
   * - flat timing of the row (``checks/flat_timing.tcl``)
     - a copy of the functional SDC with the clock at 700 ps, on the placed
       row with estimated parasitics; the routed SPEF left out without
       ``ESTIMATED=1``
     - ``FAIL row: setup misses by 198.8 ps`` and a miss on every ``ps1``
       and ``ps2`` link (``FAIL channel 0|1 ps2: setup misses by 44.5 ps``);
       ``FAIL tile SPEF is missing``
   * - clock skew of the row (``checks/clock_skew.tcl``)
     - a copy of the top netlist after the tree with ten ``BUFx2`` between
       the trunk and tile 4's clock pin
     - the row's arrivals spread over 316.6 ps, and channels 3|4 and 4|5
       over 221.4 and 219.3 ps, each a ``FAIL``
   * - SLVT share (``checks/slvt_share.tcl``)
     - a copy of the placed tile with every third logic cell swapped to its
       SLVT twin
     - ``FAIL dcf_tile: 33.5% of the cells are SLVT, above 25%`` and 30.8%
       for the top with eight tiles
   * - tile pin alignment (``checks/pin_alignment.tcl``)
     - a copy of the placed top with tile 3 moved up by 0.192 um
     - 216 of 756 pairs failed, for example ``g_tile[2].u_tile/ps1_out[0]
       (M4) and g_tile[3].u_tile/ps1_in[0] (M4) are 0.192 um apart in y``
   * - utilization (``checks/utilization.tcl``)
     - a copy of the placed tile with every tenth logic cell removed
     - ``FAIL dcf_tile: utilization 59.8% is more than 2 points from the
       planned 62%``
   * - position strap (``checks/position_strap.tcl``)
     - a copy of the placed top with the ``position[0]`` pins of tiles 0
       and 1 swapped between their tie nets, and a second copy with tile 2's
       ``position[0]`` on a flop output and tile 5's ``position[1]``
       disconnected
     - ``FAIL g_tile[0].u_tile in slot 0 reads position 1`` and the same
       for tile 1, then ``FAIL g_tile[2].u_tile/position[0] is driven by
       u_axi_reset_sync.first_stage_n$_DFF_P_ (SDFHx1_ASAP7_75t_R), not by
       one tie cell`` and ``FAIL g_tile[5].u_tile/position[1] is not
       connected``
   * - tile layout in the top GDS (``checks/tile_layout.py``)
     - a copy of the tile GDS with the n-well box of
       ``TAPCELL_ASAP7_75t_L`` removed, and a copy of the top GDS with the
       tile at x = 96.768 um removed
     - ``FAIL 1 difference in dcf_tile`` naming the box on 1/0 of
       ``TAPCELL_ASAP7_75t_L``, with ``FAIL tile GDS is not the one signed
       off``, then ``FAIL 7 dcf_tile instances, not 8``
   * - four-state reset run (``checks/four_state.sh``)
     - a copy of the placed top netlist with tile 0's ``rst_n`` tied high
     - an error in each of the 133 cycles watched, ``dec_valid`` unknown
       for the first 18 and lane 0 of ``dec_data`` unknown after them
   * - scan shift (``checks/scan_shift.py``)
     - a copy of the placed tile netlist in which one flop of chain 2 takes
       the scan input of the flop before it, so that chain skips a flop; a
       chain listing from a later tile build than the netlist
     - chain 2 of the tile and chains 2, 6, ... 30 of the top failed (38 of
       64 bits wrong in the tile); the stale listing gave ``tile flop ... is
       on no listed chain``
   * - spare cells (``checks/spares.tcl``)
     - release 1.2's final tile and top with clusters made by the flow's
       spare scripts, the top's revision pairs stood in by sixteen tie cells
       since release 1.2 has none; copies of these with a tile spare moved by
       one site, a spare input moved onto a clock net, a spare output onto
       the scan input of a chain flop, cluster ``spare_c05`` of the tile,
       ``spare_n2`` and ``spare_b3`` of the top deleted, revision bit 0 moved
       to its TIEHI, and a spare's VDD and a revision tie's VSS disconnected;
       a record line with a word for ``x_um``, a missing tie record and the
       top's chain listing given for the tile
     - ``FAIL dcf_tile: spare_c05_nand2_1 moved from (9.126, 69.120) R0 to
       (9.180, 69.120) R0``, ``spare_c07_nor2_1/A is on net
       clknet_leaf_16_clk_regs, not on spare_c07_tie`` with ``is on clock
       net``, ``spare_c09_buf_1/Y drives net net3711 with 2 other pins, not
       left open`` with ``is on scan chain net``, ``FAIL dcf_tile: 41 cells
       are more than 15 um from a cluster, worst input106 at 16.16 um from
       spare_c06`` and 10 top cells beyond 30 um (worst 40.26 um), each with
       the 17 recorded cells missing, ``7 bank clusters spare_b*, not 8``,
       ``FAIL recorder_dcf: the tie wiring gives revision 0x03, not 0x02``,
       ``supply pin spare_c11_inv_2/VDD is not connected``; the last three
       stopped the check (``line 41 of spares.tsv is not parsed``, ``revision
       tie record is missing``, and ``the chain listing names 3256 flops
       that are not in the database`` followed by ``scan_chains.txt lists no
       flop of dcf_tile``)
   * - spare exclusion of the placement checks (``check_placed.tcl``)
     - the placed tile and top with their spares, with ``SPARE_EXCLUDE``
       narrowed to ``spare_c[01][1-9]_*`` in the tile and
       ``spare_[abgnw]*`` in the top, so that cluster ``spare_c10`` and
       cluster ``spare_e`` are left in
     - ``CHECK FAIL dcf_tile_shift.sdc check_setup: Warning: There are 36
       unclocked register/latch pins. (2 not matching spare_c[01][1-9]_*)``
       followed by ``spare_c10_flop1/CLK`` and ``spare_c10_flop2/CLK``, and
       the same for ``spare_e`` in ``recorder_dcf_func.sdc`` (94 pins)
   * - spare exclusion of the tile's scan check (``check_floorplan.tcl``)
     - the tile at global placement with ``SPARE_EXCLUDE`` set to
       ``spare_c[01][1-9]_*``
     - ``CHECK FAIL spare_c10_flop1/SE is not on scan_en``, the same for
       ``spare_c10_flop2`` and ``CHECK FAIL 2248 of 2250 flops are on the
       chains``
   * - spare exclusion of the flat timing, clock skew and scan shift
       (``checks/flat_timing.tcl``, ``checks/clock_skew.tcl``,
       ``checks/scan_shift.py``)
     - release 1.1's final tile and top, as the release 1.2 run rebuilt
       them, with spare clusters added by the procedures of
       ``flow/common/spares.tcl`` (18 in the tile, 53 in the top) as it
       stood before the flops' CLK pins were tied, so those pins were open,
       and ``SPARE_EXCLUDE`` set to ``spare_[abcgnw]*``, which leaves the
       top's ``spare_e`` in
     - ``FAIL check_setup: Warning: There are 394 unclocked register/latch
       pins. (2 not matching spare_[abcgnw]*)`` with the two ``spare_e``
       clock pins, ``FAIL spare_e_flop1/CLK is clocked by 0 clocks ()`` and
       ``scan_shift: FAIL top flop spare_e_flop1 is on no listed chain``,
       each for both flops
