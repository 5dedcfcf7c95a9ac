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
