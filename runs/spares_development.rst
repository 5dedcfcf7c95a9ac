Development runs of the spare-cell base
=======================================

Before the release run of release 1.3 we built both levels once in a
development folder, from the commit that added the spare clusters and the
revision ties (``b1f4f63``), with eight threads a level. The tile ran its
whole flow and ``signoff run``. The top ran from synthesis to its final
database against release 1.1's tile views, which have the same pins and
outline, then ``signoff run`` and the own checks with those views.

Tile
----

The tile's 18 clusters took 0.7 points of utilization (62.8% with them,
62.1% without) and changed neither the tree nor closure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 tile
     - development tile with spares
   * - ``signoff run``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` (28 passed)
   * - setup at SS, hold at FF
     - +12.45 ps, +8.97 ps
     - +12.4 ps, +9.88 ps
   * - tree stage estimate at SS
     - +2.0 ps
     - +9.6 ps
   * - cells, final
     - 24,729
     - 25,049 (306 of them spares)

Top
---

The top's script made 47 clusters (799 cells): 31 kept nodes of the grid, six
along the north band, one in each side margin and the bank of eight. No
cluster had to be added, and the own spare check measured every top cell
within 26.5 um of a cluster (limit 30 um) and every tile cell within 10.0 um
(limit 15 um). The revision ties read 0x02. The first placement came to
55.9% with spares and 55.8% without.

``signoff run`` failed on two items, and the own check ``clock_skew`` on one:

.. code-block:: text

   clocks port_skew/func/SS/clk 0.068946 ns (at most 0.045211),
     u_calibration.u_residual_2.data_q[33]$_DFF_P_/CLK at 0.4878, mean 0.4188
   FAIL row: arrivals spread over 111.2 ps, above 100 ps

Both come from the registers behind the data clock gate of the third residual
SRAM. Routed, they arrive from 446.3 to 494.0 ps at SS, against 434.9 to
457.6 ps in release 1.1, while the earliest register of the row arrives at
382.8 ps. ``data_q[33]`` is the first flop of chain 32, so it is also a port
register. The tree builder gave that gated net an H-tree of depth 3 where
release 1.1 had 2, and its sinks span 36.9 um against 34.6 um. The clock
balance after the tree aims each tap's mean at the tiles' registers with
placement estimates, and it left this tap 12.9 ps late at SS and 17.9 ps
early at FF, where one delay buffer fewer or more makes one corner worse.
Routing then added some 30 ps more at SS than the estimate.

To see whether the spares caused the deeper tree, the same top was placed
and its tree built with the revision ties but no clusters. Every residual
SRAM's data net then had depth 3, and the read nets 2 or 3, as with the
spares. Release 1.1's tree had depth 2 on two of the four data nets. The depth
follows from where placement puts each bank's registers across its two
channels, which shifts with any change to the netlist, so we do not take the
spares as its cause. The release run builds the top afresh with the new tile
views, and its skew is the figure that counts.

The hold buffers rose from 584 (release 1.1) to 1,057. Global routing's
repair found 127 hold endpoints under its 10 ps margin, worst -30.9 ps, where
release 1.1's found 17, and added 300 buffers. The route report now classes
each buffer by the worst path of all path groups, so its classes cannot be
compared one for one with release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top
     - development top with spares
   * - setup at SS, hold at FF (``signoff run``)
     - +11.4 ps, +7.6 ps
     - +15.3 ps, +1.1 ps
   * - clock skew, port skew (``signoff run``)
     - 54.0 ps, 30.5 ps
     - 111.2 ps, 68.9 ps (limit 45.2 ps)
   * - skew across the hierarchy at SS (own check)
     - 78.3 ps
     - 111.2 ps (limit 100 ps)
   * - row at SS: setup, hold (own check)
     - +11.4 ps, +20.6 ps
     - +15.1 ps, +21.7 ps
   * - placed cells, cell area
     - 19,471, 2,821.7 um2
     - 20,594, 2,957.0 um2
   * - static IR drop
     - 1.55%
     - 1.52%
   * - hold buffers
     - 584
     - 1,057

Not checked in these runs: the top's views, the own checks that need the
tile built with the top (tile layout, four-state run with the new tile), and
``signoff run`` of the top with the new tile's views.
