Own checks on the final databases
=================================

``make checks`` ran on the final databases of the tile's second routing and of
the top after its second ECO round, each with the SPEF of its final stage.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``flat_timing``, SS
     - pass
     - row setup +5.2 ps, hold +21.0 ps; tile to tile setup +110.7 ps, hold
       +60.6 ps; top to tiles +81.3 / +167.9 ps; tiles to top +242.5 /
       +135.6 ps
   * - ``flat_timing``, FF
     - pass
     - row setup +300.1 ps, hold +6.4 ps; tile to tile setup +480.0 ps, hold
       +23.2 ps; top to tiles +409.9 / +62.3 ps; tiles to top +351.0 /
       +70.0 ps
   * - ``clock_skew``, SS
     - pass
     - 86.2 ps over every register and SRAM clock pin of the row (earliest
       383.5 ps at ``u_calibration.u_residual_2.u_ram/clk``, latest 469.8 ps),
       at most 18.7 ps between the port registers of neighbouring tiles
   * - ``clock_skew``, FF
     - pass
     - 60.7 ps (226.0 to 286.7 ps), at most 13.5 ps between neighbours
   * - ``slvt_share``
     - pass
     - tile 1.3%, top 2.4%, top with eight tiles 1.4% of 219,049 cells
   * - ``pin_alignment``
     - pass
     - 756 facing pin pairs across seven channels, none with an offset or a
       change of layer
   * - ``utilization``
     - **fail**
     - tile 66.3% against 62%; top 56.5% against 56%
   * - ``position_strap``
     - pass
     - the eight tiles read positions 0 to 7 from west to east, every bit on a
       tie cell
   * - ``tile_layout``
     - pass
     - the tile in the top's GDS equals the signed-off tile GDS, eight
       placements, 1,181 taps in the tile
   * - ``four_state``
     - pass
     - no control output unknown after reset, Icarus on the final netlists
   * - ``scan_shift``
     - pass
     - 4 tile chains of 562 flops and 36 top chains (32 through the tiles,
       four in the top logic), every bit right

The flat FF hold of the row equals the top's own worst hold path, and the
worst tile-to-tile hold is 23.2 ps at FF. The row's skew is widest between
the SRAM clock pins, which the clock hook puts about 30 ps ahead of their
input registers, and the latest registers of the calibration strip. The
utilization miss is the tile's, listed in ``signoff/pending``.
