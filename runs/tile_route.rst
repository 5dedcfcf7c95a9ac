Tile routing
============

The tile of RTL freeze (``TAPS`` = 12, block loops with residues, half-up
chain rounding) was taken from synthesis through placement, the clock tree,
global and detailed routing with ``make -C flow/dcf_tile layout`` on four
threads. Each stage starts from the database that the stage before saved. The
tree hook reads the SDC again on the built tree, so that every port budget
hangs on the registers' mean arrival, and then repairs setup and hold at both
corners with a 10 ps hold margin.

Placement grew from 21,533 cells before the freeze to 23,223, and the tree
and its repairs to 24,535. The tile's core was sized for 62% and is now at
66.3% placed and 69.5% with the tree. The extra cells are the residue rows of
the two block loops and the repair buffers that their deeper carry-save trees
called for.

.. code-block:: text

   3_place, placement parasitics
   cells 23223 (3015 um2): 2248 scan flops, 52 clock gates, 3907 other buffers and inverters, 65 SLVT (0.3%)
   slow: setup WNS 0.9 ps, TNS 0 ps; hold WNS 27.8 ps
   4_cts, placement parasitics
   slow: setup WNS -3.8 ps, TNS -4 ps; hold WNS 15.7 ps
   fast: hold WNS 8.6 ps
   slow: clock clk at 2248 registers, insertion 297.5 ps (279.0 to 316.9), skew 37.9 ps
   fast: clock clk at 2248 registers, insertion 163.3 ps (151.9 to 174.1), skew 22.2 ps
   5_1_grt, global route parasitics
   slow: setup WNS -7.3 ps, TNS -7 ps; hold WNS 13.9 ps
   fast: hold WNS 6.5 ps
   cf_out[18] (output)   476.30  483.64   -7.34 (VIOLATED)
   eco: routed, slow: setup WNS -10.4 ps, TNS -13 ps; hold WNS 21.8 ps, TNS 0 ps
   eco: routed, fast: setup WNS 79.6 ps, TNS 0 ps; hold WNS 7.6 ps, TNS 0 ps

The worst path at every stage after placement is a coefficient chain output
against its 720 ps budget. The block loops, which gained a carry-save level
for the residue, keep +1.4 ps (``block_w2[11]``) and +2.7 ps
(``block_w1[18]``) at global route, so the loops are at their limit too. Detailed routing ended with no
violation. The ECO stage timed the routed database on its own extraction,
repaired the two failing endpoints and inserted 29 hold buffers. Routing again
around the 98 changed nets left the old wires in the way, so the stage now
removes every signal wire and routes the whole tile again from its guides.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup SS
     - hold FF
   * - placement
     - 23,223
     - 66.3%
     - +0.9 ps
     - +13.6 ps
   * - clock tree
     - 24,491
     - 69.5%
     - -3.8 ps
     - +8.6 ps
   * - global route
     - 24,535
     - 69.5%
     - -7.3 ps
     - +6.5 ps
   * - routed, before the ECO
     - 24,535
     - 69.5%
     - -10.4 ps
     - +7.6 ps
   * - final, after the ECO
     - 24,564
     - 69.6%
     - -7.4 ps
     - +6.9 ps (shift mode -13.1 ps)

The ECO stage's own timing after its second routing read +0.9 ps setup at SS
and +9.5 ps hold at FF, with no router violation. The final stage's report on
the final database, with its own extraction, reads worse, and shows hold in
shift mode, which the ECO does not repair because the flow times the
functional SDC only:

.. code-block:: text

   6_final, dcf_tile_func.sdc, extracted parasitics
   cells 24564 (3164 um2): 2248 scan flops, 52 clock gates, 311 clock buffers, 4933 other buffers and inverters, 294 SLVT (1.2%)
   utilization 69.6% of the core, cells and taps
   slow: setup WNS -7.4 ps, TNS -7 ps; hold WNS 17.1 ps, TNS 0 ps
   fast: setup WNS 72.9 ps, TNS 0 ps; hold WNS 6.9 ps, TNS 0 ps
   slow: clock clk at 2248 registers, insertion 268.4 ps (252.7 to 289.2), skew 36.5 ps
   fast: clock clk at 2248 registers, insertion 150.5 ps (140.5 to 162.0), skew 21.5 ps
   6_final, dcf_tile_shift.sdc, extracted parasitics
   slow: hold WNS -2.9 ps, TNS -19 ps
   fast: hold WNS -13.1 ps, TNS -483 ps

The shift-mode hold misses need the ECO to time and repair the shift SDC as
well, and the two setup readings differ by 8 ps between the ECO's extraction
and the final one, which the next run must explain before it trusts either.

Unchecked when this record was written: the views from the routed tile and
the tile's ``signoff run``, which was started on the final database. The
pictures are the tile at global route (``dcf_tile_global_route.png``) and the
final tile (``dcf_tile_route.png``).
