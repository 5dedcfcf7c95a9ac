Tile routing, second pass
=========================

The frozen tile was built again from synthesis to its views with
``make -C flow/dcf_tile layout``, now on eight threads, after the fixes that the
first routing and its sign-off run called for:

- The ECO stage wrote its database after ``extract_parasitics``, which drops
  the detailed router's patches, so sign-off counted about 7,600 rule markers
  (Min_Area on M2 the most). The database is now written before the
  extraction, and the routed database is copied as it is when nothing needs
  repair.
- Shift-mode hold missed by 13.1 ps at FF on ``scan_in`` paths, which the
  flow never saw because the shift SDC gives ``scan_in`` a zero hold budget and
  the functional one 20 ps. The flow SDC now sets the zero budget, so every
  repair works to it. In shift mode the ports that face the neighbours keep
  their functional hold budgets, since both ends shift on one clock.
- The ECO repairs setup to a 5 ps margin. Two first attempts at the new ECO
  crashed, once in buffer removal (signal 11 in ``getPinGridPositions``) and
  once in a threshold swap (signal 11 in ``addDirtyNet``), both because the
  session had no incremental global route. The repair runs inside one again,
  with buffer removal left out, and ``repair_design`` is left out as well,
  since it stopped there with RSZ-0074.

Synthesis to global route took about ten minutes. Detailed routing took 21
minutes, and the ECO stage's second routing of the whole tile 19.

.. code-block:: text

   eco: routed, slow: setup WNS -3.3 ps, TNS -3 ps; hold WNS 22.6 ps, TNS 0 ps
   eco: routed, fast: setup WNS 80.2 ps, TNS 0 ps; hold WNS 7.5 ps, TNS 0 ps
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0032] Inserted 37 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   eco: repaired, slow: setup WNS 8.6 ps, TNS 0 ps; hold WNS 22.6 ps, TNS 0 ps
   eco: repaired, fast: setup WNS 86.7 ps, TNS 0 ps; hold WNS 9.8 ps, TNS 0 ps
   6_final, dcf_tile_func.sdc, extracted parasitics
   cells 24578 (3165 um2): 2248 scan flops, 52 clock gates, 311 clock buffers, 4947 other buffers and inverters, 328 SLVT (1.3%)
   utilization 69.6% of the core, cells and taps
   slow: setup WNS 8.5 ps, TNS 0 ps; hold WNS 22.7 ps, TNS 0 ps
   fast: setup WNS 86.8 ps, TNS 0 ps; hold WNS 9.8 ps, TNS 0 ps
   slow: clock clk at 2248 registers, insertion 267.9 ps (252.4 to 289.2), skew 36.8 ps
   fast: clock clk at 2248 registers, insertion 150.2 ps (140.4 to 162.1), skew 21.8 ps

The final report and the ECO's own extraction now agree within 0.1 ps, where
the first pass read 8 ps apart. The shift SDC gives the same hold figures as
the functional one, so the ``scan_in`` paths are no longer the worst.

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
     - 24,499
     - 69.5%
     - +0.1 ps
     - +9.9 ps
   * - global route
     - 24,541
     - 69.5%
     - -1.7 ps
     - +9.2 ps
   * - routed, before the ECO
     - 24,541
     - 69.5%
     - -3.3 ps
     - +7.5 ps
   * - final (first pass, for comparison)
     - 24,564
     - 69.6%
     - -7.4 ps
     - +6.9 ps, shift -13.1 ps
   * - final
     - 24,578
     - 69.6%
     - +8.5 ps
     - +9.8 ps, shift +9.8 ps

The views written from the final database, one corner a session, give the
tile's clock pin 194.0 to 241.8 ps of clock tree path at SS and 119.1 to
146.3 ps at FF, against 160.9 to 196.0 ps and 94.4 to 113.7 ps in views of the
same tile after its clock tree. A top balanced on the earlier views would put
its strip about 40 ps early at SS, so the top waits for these.

Not judged here: the tile's ``signoff run`` on this database, recorded with
the sign-off results.
