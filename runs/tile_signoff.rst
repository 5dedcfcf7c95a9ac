Tile sign-off
=============

``make signoff-tile`` (``signoff run`` on six jobs) judged the final database
of the tile's second routing. The first run failed only on pending rows that
no longer matched a miss: slack, routing, lvs and crossings all passed, since
the ECO stage kept the router's patches, the flow repaired the shift-mode
hold paths, and the position strap now has its ``[[crossing]]`` entry. With
those rows removed, a second run with ``--record`` wrote the tile's figures to
``runs/signoff.csv`` and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          8 of 8 items passed
   PASS  slack        31 of 31 items passed
   PASS  routing      7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS dcf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +8.4 / +62.2 / +86.7 ps
   * - hold slack, func and shift, SS / TT / FF
     - +22.7 / +16.3 / +9.8 ps
   * - clock arrival SS / FF, skew, port skew
     - 267.9 / 150.2 ps, 36.8 ps, 21.3 ps
   * - static IR drop
     - 0.38% (2.6 mV), against the tile's 1%
   * - power at TT, bench workload
     - 11.30 mW, 2.73 mW of it in the clock
   * - cells, cell area, utilization by sign-off's count
     - 24,578, 3,165 um2, 69.6%
   * - router violations, drc violations
     - 0, 0
   * - mutants caught
     - 26 of 30 (86.7%), 15 of 20 in control logic (75%)

The mutant figure sits at its bar of 26, as before, so the tool row for the
tile's mutants stays in the pending list with its reason (a proof whose time
depends on the machine's load). The lvs check traces metal and vias to the
cells' pins, since the kit has no LVS deck, and compares with ``scan_en`` at 0.
