Tile on the taller outline, first pass
=====================================

The frozen tile placed at 66.3% in the 36.072 x 127.44 um core. We took the
outline one 8.64 um step taller, 38.016 x 138.24 um with a core of
36.072 x 136.08 um (budgets note, section Tile core size), and ran
``make -C flow/dcf_tile layout`` on eight threads with the flow otherwise as
it signed off on the first outline.

.. code-block:: text

   check_floorplan: utilization 62.3% of the core
   3_place   slow: setup WNS 0.3 ps;  hold 28.0 ps    fast: hold 13.7 ps
   4_cts     slow: setup WNS 0.5 ps;  hold 13.1 ps    fast: hold 10.0 ps
   5_1_grt   slow: setup WNS -15.8 ps, TNS -209 ps;   fast: hold 7.2 ps
   eco: routed, slow: setup WNS -4.3 ps, TNS -6 ps; hold WNS 10.9 ps
   eco: routed, fast: setup WNS 73.2 ps, TNS 0 ps; hold WNS 7.8 ps
   [WARNING RSZ-0075] makeBufferedNet failed for driver _23499_/Y
       final |  0 | 53 | 0 | ... |    0.960 | ... | u_q_line.g_stage\[18\].g_gated.u_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: repaired, slow: setup WNS -4.6 ps, TNS -11 ps; hold WNS 16.2 ps, TNS 0 ps

Placement met the plan, 62.3% of the core with 1,261 taps. Timing did not.
The worst endpoints after routing were the enables of the clock gates of
delay stages 18 to 20 of the ``q`` line:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_q_line.g_stage[18].g_gated.u_gate.u_icg (rising clock gating-check end-point clocked by clk)
         274.9  274.9   clock network delay (propagated)
         450.0  724.9 v input external delay
    38   ...     28.9  758.7 v input116/Y (BUFx12_ASAP7_75t_SL)
     4   ...     68.0  826.7 ^ _23499_/Y (INVx8_ASAP7_75t_SL)
    27   ...     25.1  878.0 ^ place3404/Y (BUFx16f_ASAP7_75t_SL)
     9   ...     56.3  934.2 ^ place3385/Y (BUFx12f_ASAP7_75t_SL)
     1   ...     22.3  956.5 ^ _44598_/Y (AO21x2_ASAP7_75t_SL)
         141.6 1045.8   clock network delay (propagated)
         -65.3  953.6   library setup time
                -4.1   slack (VIOLATED)

The reset enters at the south-east corner (35.9, 0.1 um) and reaches these
gates at y = 107 to 109 um through five buffers, and a gate's clock pin is
reached some 115 ps before the registers behind it, with 65 ps of setup. The
taller core lengthened this path by a few um. The tree's repair works to the
flow's setup margin, which was zero, and it stopped at +0.5 ps. Routing took
the path below zero, and the ECO's repair on the routed database could not
rebuffer the reset net (RSZ-0075) and reached +0.96 ps, which the full
reroute took to -4.6 ps.

Fix: placement and the tree's repair in the tile now work to a setup margin
of 20 ps (``SETUP_SLACK_MARGIN`` in the tile's configuration). The ECO keeps
its margin of 10 ps. A second pass with that margin, on a development build
folder, gave:

.. list-table::
   :header-rows: 1

   * - stage
     - first pass, margin 0
     - second pass, margin 20 ps
   * - placement, setup SS
     - +0.3 ps
     - +20.4 ps
   * - tree, setup SS
     - +0.5 ps
     - +19.3 ps
   * - global route, setup SS
     - -15.8 ps
     - +4.0 ps
   * - routed, setup SS / hold FF
     - -4.3 / +7.8 ps
     - +13.0 / +8.6 ps

This run's databases were not signed off. The closure run rebuilt the tile
from an empty build folder on the fixed configuration.
