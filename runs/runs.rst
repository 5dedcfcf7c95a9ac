Runs
====

Each row is one flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 27 ps setup uncertainty and 5% derates, with ideal
clocks up to placement and the built tree after it. Hold is at FF with 8 ps
uncertainty. Overflow and DRC are not measured before routing. The tile rows
come from the flow's own reports on its extraction. The top's first routing
row is signoff's slack on its own extraction, and the rows of its second pass
are the flow's report, which signoff confirmed for the final database.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - TAPS
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - Tile placement at TAPS = 12
     - dcf_tile
     - 12
     - detailed placement
     - -13.6
     - -49
     - not run
     - not run
     - not run
     - 34,447
     - 4,077 um2 of cells, die 47.52 x 146.88 um
   * - Tile placement with the split multiplies, TAPS = 8
     - dcf_tile
     - 8
     - detailed placement
     - +1.6
     - 0
     - not run
     - not run
     - not run
     - 19,981
     - 2,607 um2 of cells, die 38.016 x 120.96 um
   * - Tile placement with the split multiplies, TAPS = 12
     - dcf_tile
     - 12
     - detailed placement
     - -1.4
     - -1
     - not run
     - not run
     - not run
     - 21,533
     - 2,821 um2 of cells, die 38.016 x 129.6 um
   * - Top placement with the TAPS = 8 tile
     - recorder_dcf
     - 8
     - detailed placement
     - -48.0
     - -305
     - -6.6 ps at FF, before repair
     - not run
     - not run
     - 16,980 top cells
     - 2,659 um2 of top cells, die 361.152 x 247.32 um
   * - Top placement
     - recorder_dcf
     - 12
     - detailed placement
     - +5.5
     - 0
     - -6.5 ps at FF, before repair
     - not run
     - not run
     - 17,213 top cells
     - 2,727 um2 of top cells, die 361.152 x 255.96 um
   * - Tile routing (at global route)
     - dcf_tile
     - 12
     - global route
     - -7.3
     - -7
     - +6.5 ps at FF
     - none
     - not run
     - 24,535
     - 3,162 um2 of cells, die 38.016 x 129.6 um
   * - Tile routing (routed, before the ECO stage)
     - dcf_tile
     - 12
     - detailed route
     - -10.4
     - -13
     - +7.6 ps at FF
     - none
     - 0 router violations
     - 24,535 before the ECO
     - 3,162 um2 of cells, die 38.016 x 129.6 um
   * - Top routing, first pass
     - recorder_dcf
     - 12
     - GDS, signoff without drc and lvs
     - +14.8
     - 0
     - -13.4 ps at FF, 97 endpoints
     - none
     - 0 router violations
     - 20,992 top cells
     - 2,869 um2 of top cells, die 361.152 x 255.96 um
   * - Tile routing (final, after the ECO stage)
     - dcf_tile
     - 12
     - GDS
     - -7.4
     - -7
     - +6.9 ps at FF (shift mode -13.1 ps)
     - none
     - 0 router violations
     - 24,564
     - 3,164 um2 of cells, die 38.016 x 129.6 um
   * - Tile routing, second pass (global route)
     - dcf_tile
     - 12
     - global route
     - -1.7
     - -2
     - +9.2 ps at FF
     - none
     - not run
     - 24,541
     - 3,162 um2 of cells, die 38.016 x 129.6 um
   * - Tile routing, second pass (final, after the ECO stage)
     - dcf_tile
     - 12
     - GDS and views
     - +8.5
     - 0
     - +9.8 ps at FF in both modes
     - none
     - 0 router violations
     - 24,578
     - 3,165 um2 of cells, die 38.016 x 129.6 um
   * - Top routing, second pass (global route)
     - recorder_dcf
     - 12
     - global route
     - -0.3
     - 0
     - +8.0 ps at FF
     - none
     - not run
     - 17,213 top cells at placement
     - 2,724 um2 of top cells with taps at placement, die 361.152 x 255.96 um
   * - Top routing, second pass (routed, before the ECO)
     - recorder_dcf
     - 12
     - GDS, full signoff run
     - -8.8
     - -12
     - -16.4 ps at FF, 45 endpoints
     - none
     - 0 router violations, drc passed
     - 22,219 top cells
     - 3,015 um2 of top cells
   * - Top routing, second pass (after the first ECO round)
     - recorder_dcf
     - 12
     - GDS, full signoff run
     - +4.9
     - 0
     - -0.8 ps at FF, 1 endpoint
     - none
     - 0 router violations
     - 22,303 top cells
     - 3,030 um2 of top cells
   * - Top routing, second pass (final, after the second ECO round)
     - recorder_dcf
     - 12
     - GDS, full signoff run
     - +7.4
     - 0
     - +8.6 ps at FF
     - none
     - 0 router violations
     - 22,319 top cells
     - 3,031 um2 of top cells
   * - Tile on the taller outline, first pass (``runs/tile_outline_first.rst``)
     - dcf_tile
     - 12
     - GDS, not signed off
     - -4.6
     - -11
     - +9.2 ps at FF
     - none
     - 0 router violations
     - 24,619 cells
     - 3,173 um2, 65.4% routed
   * - Top tree stage with scan order and SRAM lead, first outline (``runs/top_hold_cause.rst``)
     - recorder_dcf
     - 12
     - clock tree
     - +1.0
     - 0
     - +8.9 ps at FF
     - not measured
     - not run
     - 26,579 cells in all, 663 hold buffers
     - not measured
   * - Top ECO made incremental, first outline (``runs/top_eco_incremental.rst``)
     - recorder_dcf
     - 12
     - ECO, routed
     - +9.8
     - 0
     - +0.6 ps at FF
     - none
     - 0 router violations, 3 pins over the slew limit
     - 216 cells changed
     - wire 213,798 um
   * - Closure run, tile (``runs/closure_run.rst``)
     - dcf_tile
     - 12
     - GDS, full signoff run
     - +19.5
     - 0
     - +9.2 ps at FF
     - none
     - 0 router violations, drc passed
     - 23,262 placed, 24,703 routed
     - 3,181 um2, 62.3% placed, 65.6% routed
   * - Closure run, top (``runs/closure_run.rst``), routed before the ECO
     - recorder_dcf
     - 12
     - routed
     - +4.5
     - 0
     - -10.0 ps at FF, 12 endpoints
     - none
     - 0 router violations
     - 17,281 placed, 19,056 routed
     - 2,745 um2 of top cells with taps placed, 55.8%
   * - Closure run, top, final after one ECO round (whole reroute)
     - recorder_dcf
     - 12
     - GDS, full signoff run (SIGNOFF FAIL: equiv, rtl, gatesim)
     - +9.5
     - 0
     - +6.7 ps at FF
     - none
     - 0 router violations, drc passed
     - 19,140 top cells
     - 2,803 um2 of top cells
   * - Second closure run, tile (``runs/closure_run2.rst``)
     - dcf_tile
     - 12
     - GDS, full signoff run (SIGNOFF PASS)
     - +19.5
     - 0
     - +9.2 ps at FF
     - none
     - 0 router violations, drc passed
     - 23,262 placed, 24,703 routed
     - 3,181 um2, 62.3% placed, 65.6% routed
   * - Second closure run, top, routed before the ECO
     - recorder_dcf
     - 12
     - routed
     - +9.5
     - 0
     - -12.7 ps at FF, 19 endpoints
     - none
     - 0 router violations
     - 17,281 placed, 20,575 routed
     - 2,745 um2 of top cells with taps placed, 55.8%
   * - Second closure run, top ECO, partial reroutes then the whole reroute in one session
     - recorder_dcf
     - 12
     - ECO stopped (DRT-1231 twice, then 238 markers)
     - not timed
     - not timed
     - not timed
     - none
     - 238 markers
     - 20,657 top cells
     - not measured
   * - Second closure run, top, final after the whole reroute in its own session
     - recorder_dcf
     - 12
     - GDS, full signoff run (SIGNOFF FAIL: port skew; lvs wells open)
     - +10.3
     - 0
     - +6.7 ps at FF
     - none
     - 0 router violations, drc passed
     - 20,657 top cells
     - 2,918 um2 of top cells
   * - Top tree with SRAM clock chains of their own (``7cab8a7``), routed copy of the second closure run's placed top (``runs/closure_run3.rst``)
     - recorder_dcf
     - 12
     - routed, no ECO
     - +7.5
     - 0
     - -20.8 ps at FF
     - none
     - 0 router violations
     - 19,924 top cells
     - not measured
   * - Top tree with the ``s_axi_aclk`` aim and the SRAM span (``0530a78``), routed copy
     - recorder_dcf
     - 12
     - routed, no ECO
     - +7.3
     - 0
     - -13.6 ps at FF, 19 endpoints
     - none
     - 0 router violations
     - 20,681 top cells
     - 2,912 um2 of top cells
   * - Third closure run, tile (``runs/closure_run3.rst``)
     - dcf_tile
     - 12
     - GDS, full signoff run (SIGNOFF PASS)
     - +19.5
     - 0
     - +9.2 ps at FF
     - none
     - 0 router violations, drc passed
     - 23,262 placed, 24,703 routed
     - 3,181 um2, 62.3% placed, 65.6% routed
   * - Third closure run, top, routed before the ECO
     - recorder_dcf
     - 12
     - routed
     - +7.3
     - 0
     - -13.6 ps at FF, 19 endpoints
     - none
     - 0 router violations
     - 17,281 placed, 20,681 routed
     - 2,745 um2 of top cells with taps placed, 55.8%
   * - Third closure run, top, final after the ECO (whole reroute); release 1.0
     - recorder_dcf
     - 12
     - GDS, full signoff run (SIGNOFF OPEN: lvs wells, tool row)
     - +2.6
     - 0
     - +8.7 ps at FF
     - none
     - 0 router violations, drc passed
     - 20,755 top cells
     - 2,925 um2 of top cells
   * - Top ECO, partial reroute with the blocked pin's net freed, copy of the third closure run's routed top (``runs/top_eco_incremental.rst``)
     - recorder_dcf
     - 12
     - ECO routed (second attempt), signoff slack, clocks, electrical, routing, parasitics, corners passed
     - +12.3
     - 0
     - +8.2 ps at FF
     - none
     - 0 router violations
     - not counted
     - not measured
   * - Repeat of the release run on a fresh clone of ``895960e``, stopped in the top's ECO (``runs/closure_run3.rst``)
     - both
     - 12
     - tile signed off (SIGNOFF PASS); top routed, ECO begun
     - +19.5 tile, +7.3 top before the ECO
     - 0
     - +9.2 ps at FF tile, -13.6 ps at FF top before the ECO
     - none
     - 0 router violations
     - as the release run
     - as the release run
   * - Tile with each mode on its own SDC, full build and signoff run (``runs/tile_modes.rst``)
     - dcf_tile
     - 12
     - GDS, full signoff run (all passed but gatesim, which failed on the top RTL's first assertions and passed 24 of 24 once they waited for reset)
     - +12.45
     - 0
     - +8.97 ps at FF
     - none
     - 0 router violations, drc passed
     - 23,202 placed, 24,729 routed
     - 3,209.7 um2
   * - Top development run A, routed before the ECO (``runs/top_flow_1_1.rst``)
     - recorder_dcf
     - 12
     - routed, final stage
     - -17.5 (``scan_out[33]``)
     - -18.8
     - -2.8 ps at FF
     - none
     - 0 router violations
     - 20,231 top cells routed, 1,678 hold buffers
     - not measured
   * - Top development run B, SRAM clocks on data gate taps, routed before the ECO (``runs/top_flow_1_1.rst``)
     - recorder_dcf
     - 12
     - routed, final stage; partial-reroute ECO stopped with DRT-1231 in its first attempt
     - +5.8
     - 0
     - -9.2 ps at FF
     - none
     - 0 router violations
     - 18,996 top cells routed, 463 hold buffers
     - 2,791 um2 of top cells
   * - Top development run B after its ECO (partial reroute, second attempt), signoff run from a copy at its RTL (``runs/top_flow_1_1.rst``)
     - recorder_dcf
     - 12
     - GDS, signoff run outside make signoff (SIGNOFF FAIL: constrained port_hold, since fixed; levels and record, from the run's setting; lvs wells, tool row)
     - +11.2
     - 0
     - +8.9 ps at FF
     - none
     - 0 router violations, drc passed
     - 19,176 top cells (sign-off), 527 hold buffers
     - 2,802.2 um2 of top cells
   * - Top development run C, final RTL and flow from synthesis, ECO with the whole reroute (``runs/top_flow_1_1.rst``)
     - recorder_dcf
     - 12
     - GDS after the ECO (flow's reports only, no signoff run)
     - +2.3 (-8.8 before the ECO)
     - 0
     - -0.8 ps at FF, 1 endpoint
     - none
     - 0 router violations
     - 19,199 top cells routed before the ECO, 457 hold buffers
     - 2,802 um2 of top cells before the ECO
   * - Release 1.1 first attempt, ``make signoff`` of ``5ae704a`` under an empty environment (``runs/release_1_1.rst``)
     - both
     - 12
     - both levels built and signed off (tile SIGNOFF PASS, top SIGNOFF OPEN: lvs wells, tool row); six own checks failed on an unset ``FLOW_HOME``, so no hold share or hand-off
     - +12.45 tile, +11.4 top
     - 0
     - +8.97 ps tile, +7.6 ps top, at FF
     - none
     - 0 router violations, drc passed
     - as the release 1.1 run
     - as the release 1.1 run
   * - Release 1.1 run, tile, final (``runs/release_1_1.rst``)
     - dcf_tile
     - 12
     - GDS, full signoff run (SIGNOFF PASS)
     - +12.45
     - 0
     - +8.97 ps at FF
     - none
     - 0 router violations, drc passed
     - 24,729 routed, 836 hold buffers
     - 3,210 um2, 62.1% placed, 66.1% routed
   * - Release 1.1 run, top, routed before the ECO
     - recorder_dcf
     - 12
     - routed
     - +6.2
     - 0
     - +1.7 ps at FF
     - none
     - 0 router violations
     - 17,556 placed, 548 hold buffers
     - 2,767 um2 of top cells with taps placed, 55.8%
   * - Release 1.1 run, top, final after the ECO (partial reroute, one attempt); release 1.1
     - recorder_dcf
     - 12
     - GDS, full signoff run (SIGNOFF OPEN: lvs wells, tool row)
     - +11.4
     - 0
     - +7.6 ps at FF
     - none
     - 0 router violations, drc passed
     - 19,365 top cells, 584 hold buffers
     - 2,822 um2 of top cells
   * - Release 1.2 ECO, development run, first partial reroute (6,476 nets, one attempt)
     - recorder_dcf
     - 12
     - routed, flow report on its extraction
     - -22.7
     - -182.2
     - +9.6 ps at FF
     - none
     - 0 router violations
     - 994 cells added, 450 removed
     - 
   * - Release 1.2 ECO, development run, after the repair on the routed database (margin 10 ps) and a second partial reroute (1,836 nets)
     - recorder_dcf
     - 12
     - GDS, full signoff run of the ECO configuration (SIGNOFF FAIL: setup goal; open: lvs wells, tool row)
     - +4.4
     - 0
     - +8.5 ps at FF
     - none
     - 0 router violations, drc passed
     - 20,015 placed, 994 added, 450 removed, 5 resized
     - 2,874 um2 of top cells
   * - Release 1.2 run of 5ccbe3f, ECO after the repair on the routed database (margin 20 ps) and a second partial reroute (4,021 nets)
     - recorder_dcf
     - 12
     - GDS, full signoff run of the ECO configuration (SIGNOFF OPEN: lvs wells, tool row); own four-state check failed on the expected ID
     - +13.4
     - 0
     - +9.1 ps at FF
     - none
     - 0 router violations, drc passed
     - 20,016 placed, 995 added, 450 removed, 20 resized
     - 2,874 um2 of top cells
   * - Release 1.2 run of d909994, the release: ECO after the repair on the routed database (margin 20 ps) and a second partial reroute (4,021 nets), both reroutes in one attempt
     - recorder_dcf
     - 12
     - GDS, full signoff run of the ECO configuration (SIGNOFF OPEN: lvs wells, tool row); every own check, hold share and view read-back passed
     - +13.4
     - 0
     - +9.1 ps at FF
     - none
     - 0 router violations, drc passed
     - 20,016 placed, 995 added, 450 removed, 20 resized
     - 2,874 um2 of top cells
   * - Spare-cell base, development run of b1f4f63, tile (record Development runs of the spare-cell base)
     - dcf_tile
     - 12
     - GDS, full signoff run (SIGNOFF PASS)
     - +12.4
     - 0
     - +9.9 ps at FF
     - none
     - 0 router violations, drc passed
     - 25,049 (306 spares)
     - 3,251 um2, 62.8% placed with spares, 62.1% without
   * - Spare-cell base, development run of b1f4f63, top against release 1.1's tile views
     - recorder_dcf
     - 12
     - GDS, signoff run (SIGNOFF FAIL: port skew 68.9 ps; tile views not judged by their own run; recorded figures); own hierarchy skew 111.2 ps failed
     - +15.3
     - 0
     - +1.1 ps at FF
     - none
     - 0 router violations, drc passed
     - 20,594 placed (799 spares), 1,057 hold buffers
     - 2,957 um2 of top cells, 55.9% placed with spares, 55.8% without
   * - Release 1.3 run of 10f97a3, tile (record Release 1.3 run of 10f97a3)
     - dcf_tile
     - 12
     - GDS, full signoff run (SIGNOFF PASS)
     - +12.45
     - 0
     - +9.9 ps at FF
     - none
     - 0 router violations, drc passed
     - 25,067 (306 spares), 858 hold buffers
     - 3,251 um2, 62.8% placed with spares, 62.1% without
   * - Release 1.3 run of 10f97a3, top, after the repair and partial reroute (6,275 nets, one attempt); the release
     - recorder_dcf
     - 12
     - GDS, full signoff run (SIGNOFF OPEN: lvs wells, tool row); every own check, hold share and view read-back passed
     - +10.1
     - 0
     - +3.4 ps at FF
     - none
     - 0 router violations, drc passed
     - 20,261 placed (799 spares), 710 hold buffers
     - 2,929 um2 of top cells, 55.9% placed with spares, 55.8% without
   * - Release 1.3.1, first attempt: run of b3c6dce, top (record Release 1.3.1 run of fd16fe0)
     - recorder_dcf
     - 12
     - GDS, full signoff run (SIGNOFF OPEN: lvs wells alone, under the row keyed to the item); own spare check failed (two scan_en wire buffers 52.9 um from a cluster)
     - +12.0
     - 0
     - +6.1 ps at FF
     - none
     - 0 router violations, drc passed
     - 20,542 placed (765 spares), 548 hold buffers
     - 2,950 um2 of top cells, 55.9% placed with spares, 55.8% without
   * - Release 1.3.1 run of fd16fe0, tile (record Release 1.3.1 run of fd16fe0)
     - dcf_tile
     - 12
     - GDS, full signoff run (SIGNOFF PASS); views equal release 1.3's
     - +12.45
     - 0
     - +9.9 ps at FF
     - none
     - 0 router violations, drc passed
     - 25,067 (306 spares), 858 hold buffers
     - 3,251 um2, 62.8% placed with spares, 62.1% without
   * - Release 1.3.1 run of fd16fe0, top, after the repair and partial reroute (5,649 nets, one attempt); the release
     - recorder_dcf
     - 12
     - GDS, full signoff run (SIGNOFF OPEN: lvs wells alone, tool row); every own check, hold share and view read-back passed
     - +13.0
     - 0
     - +2.4 ps at FF
     - none
     - 0 router violations, drc passed
     - 20,651 placed (833 spares), 590 hold buffers
     - 2,961 um2 of top cells, 55.9% placed with spares, 55.8% without
