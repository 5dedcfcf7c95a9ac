Top sign-off
============

``make signoff-top`` (``signoff run --record`` on eight jobs) judged the
top's final database after its second ECO round, with the tile's views and
GDS from the tile's second routing. It took 41 minutes, 29 of them in drc.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  slack        37 of 37 items passed
   PASS  electrical   14 of 14 items passed
   PASS  drc          3 of 3 items passed
   OPEN  lvs          6 of 7 items passed
   SIGNOFF OPEN recorder_dcf (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +7.4 / +250.3 / +308.3 ps
   * - hold slack, func and shift, SS / TT / FF
     - +12.8 / +12.1 / +8.3 ps
   * - clock latency, skew, port skew, clock slew
     - 453.6 ps, 67.3 ps, 41.2 ps, 28.1 ps
   * - static IR drop
     - 1.55% (10.8 mV) against the top's 2%, at the 57 VDD and 52 VSS
       bump points
   * - power at TT, bench workload
     - 128.1 mW, 122.0 mW of it in the tiles and SRAMs
   * - top cells, cell area, utilization by sign-off's count
     - 22,425 placed, 3,036 um2, 54.2%
   * - router violations, drc violations
     - 0, 0
   * - mutants caught, coverage
     - 96.7% (95.0% in control logic), lines 98.6%, branches 97.4%

The open item is the wells item of lvs, which counts the 1,888 n-well strips
of the eight tiles as reaching no tap, since the check traces the hardened
tile only to its pins. It stays in ``signoff/pending`` as a fault of the
command, and ``checks/tile_layout.py`` stands in for it. The SRAM figures rest
on the kit's typical-only views, so paths that touch an SRAM, and the power
and drop figures, are estimates.
