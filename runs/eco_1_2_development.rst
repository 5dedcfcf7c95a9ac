Release 1.2 ECO, development run
================================

The pole ceiling was first built by ``flow/recorder_dcf_eco`` on a rebuild of
release 1.1: ``make signoff`` of ``3174b91`` on a fresh clone under an empty
environment, which exited 0 after 2 h 21 min with the release's verdicts
(``dcf_tile`` SIGNOFF PASS, ``recorder_dcf`` SIGNOFF OPEN on the lvs wells
row, every own check passing). The ECO stages ran one by one on that build's
final top, with the scripts of ``d7bc004``, then ``ac73c85`` for the repair
after routing. ``signoff run signoff/recorder_dcf_eco.toml`` then judged the
result. This record is of that run. The release run of the ECO is recorded
apart.

What the patch changes
----------------------

The compare of both RTLs (``changed_registers.tcl``) finds 29 new register
bits and 51 changed ones. Each changed bit's next state differs from release
1.1's for some register state, reachable or not.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - why
   * - ``u_register_file.pole_limit``
     - 14, new
     - ``POLE_LIMIT``
   * - ``u_calibration.round_pole_limit``
     - 14, new
     - the round's copy
   * - ``u_calibration.pole_limited``
     - 1, new
     - ``CAL_STATUS`` bit 3
   * - ``u_calibration.u_fit.fit_pole``
     - 14
     - the clamp to the round's limit
   * - ``u_core_port.response_data[3]``
     - 1
     - ``CAL_STATUS`` bit 3 on the core-domain read path
   * - ``u_axi_slave.read_result`` (the ``s_axi_rdata`` flops)
     - 32
     - ``ID``, ``POLE_LIMIT``, and a partial-strobe write to 0x0024, which
       now keeps the read data with SLVERR where release 1.1 cleared it with
       DECERR
   * - ``u_axi_slave.response``, ``read_valid``, ``write_held``
     - 4
     - the response and hold of an access to 0x0024

The patched netlist's fan-in cones of these 80 flops hold 1,070 cells. Where a
net of a cone is computed, gate for gate, from the same registers and ports by
a net of release 1.1's netlist that the routed database still drives, the cone
takes that net and stops there. That leaves 860 cone cells and 29 scan flops
to add, 889 cells, the patch's synthesised size on which the goal of at most
1,112 added cells rests.

The ECO session
---------------

One session on release 1.1's ``6_final.odb``:

- added the 860 cone cells (named ``eco_`` and the patched netlist's name)
  and the 29 flops under their register names, and moved the D input of the
  51 changed flops to the new logic;
- removed 450 cells that drove only a replaced D input, with their nets (447
  of synthesis, 3 placement buffers);
- placed the new cells at the mean of the kept cells they connect to, and
  legalized with every kept cell locked;
- gave each new flop the clock net of the nearest flop that the patched
  netlist clocks from the same net, at most 6.0 um away, so that the new
  flops hang on leaves of the tree, ungated as their neighbours are;
- put the 29 flops on the top's chain 34 after
  ``u_calibration.window_data[5]``, the chain flop nearest to them, and wrote
  the chain listing with them;
- repaired the functional mode: 5 slew buffers, 76 hold buffers, 21 cells
  resized, 3 of release 1.1's cells given their old master back because the
  repair had widened them.

Release 1.1's shift-mode session then added 16 cells for hold.

.. code-block:: text

   [INFO FLW-1111] ECO: 860 cone cells and 29 flops added, 51 flops rewired, 450 dead cells removed.
   [INFO FLW-0981] ECO after repair, func at slow: setup WNS 11.4 ps, TNS 0.0 ps; hold WNS 17.4 ps, TNS 0.0 ps
   [INFO FLW-0981] ECO after repair, func at fast: setup WNS 271.5 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps

Routing, and the repair that followed
-------------------------------------

Release 1.1's partial reroute freed the nets of the 994 new cells and of the
5,171 cells within 3 um of them, 6,476 nets, and routed them in one attempt
with no violation (27.3 min of detailed routing). The routed top then missed
setup on the new clamp and compare of ``fit_pole``:

.. code-block:: text

   [INFO FLW-1014] ECO, func at slow: setup WNS -22.7 ps, TNS -182.2 ps; hold WNS 16.8 ps, TNS 0.0 ps
   [INFO FLW-1015] ECO, func: 14 setup and 0 hold endpoints failing

The worst path runs from ``u_fit.sum[31]`` through release 1.1's test of
``sum[31:14]``, two synthesis buffers of fanout 10, the new 14-bit compare with
the limit and the output multiplexer, 851 ps of data path. The placement
estimate had given these paths at least +11.4 ps.

A repair on the routed database (``eco_routed_repair.tcl``), timed on the
route's own extraction, resized 20 cells (7 up, 13 threshold voltage swaps)
with no buffer and no change to release 1.1's widths, and estimated +10.9 ps.
Rebuffering had stopped on RSZ-0074, so this repair sizes and swaps only. A
second partial reroute of 1,836 nets, again in one attempt, left +4.4 ps:
positive, but under the ECO's goal of +7.4 ps. The repair's margin was
therefore raised from 10 to 20 ps for the release run (``5ccbe3f``). This run
was not repeated with the new margin.

Figures
-------

``signoff run signoff/recorder_dcf_eco.toml`` on the development run's final
top ended SIGNOFF FAIL: every check passed, lvs stood open on the wells tool
row, and two items failed. The goal ``setup_slack_ns`` missed with +4.4 ps
against +7.4 ps, and ``record`` found no row of ``recorder_dcf_eco`` in
``runs/signoff.csv``, which only a run with ``--record`` writes. ``frozen``,
``equiv``, ``rtl``, ``gatesim`` (24 runs), ``structure``, ``crossings``,
``drc`` and the other layout and timing checks passed. Mutants were caught 29
of 30 and 19 of 20, and the bench covers 98.8% of lines and 98.1% of
branches.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rebuild)
     - ECO, development run
   * - setup at SS, func
     - +11.4 ps
     - +4.4 ps
   * - hold at FF
     - +7.6 ps
     - +8.5 ps
   * - hold at SS
     - +15.4 ps
     - +15.5 ps
   * - shift mode, setup SS and hold FF
     - 
     - +7,409.8 ps, +8.5 ps
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 
     - 994, 450, 5, 0
   * - ``nets_rerouted``
     - 
     - 5,741
   * - top cells placed (``placed_cells``)
     - 19,471
     - 20,015
   * - ``cell_area_um2``
     - 2,821.7
     - 2,873.7
   * - ``power_mw`` at the bench workload
     - 129.40 mW
     - 129.44 mW
   * - static drop
     - 1.55%
     - 1.55%
   * - clock skew, port skew
     - 54.0 ps, 30.5 ps
     - 54.9 ps, 29.8 ps
   * - router violations, DRC
     - 0, 0
     - 0, 0

``make checks-eco`` on the same database passed flat timing of the row at SS
and FF, the hierarchy skew at SS and FF, the SLVT share, the pin alignment,
the utilization, the position strap, the tile layout and the scan shift, in
which chain 34 now has 842 flops and shifts without error. The four-state run
failed, because it expected release 1.1's ID:

.. code-block:: text

   four_state: FAIL cycle 85: ID read 44434602 with response 00

The run now takes the expected ID from ``EXPECTED_ID``, which ``checks-eco``
sets to release 1.2's (``1a9a95d``), and then passes on this netlist. The
release run was started from ``5ccbe3f``, before that change.

Step times
----------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis of the patched RTL
     - 1.1 min
   * - RTL compare, netlists to JSON, cones
     - 0.2 min
   * - ECO session (netlist, placement, clock, scan, functional repair)
     - 1.0 min
   * - shift-mode repair
     - 0.7 min
   * - first partial reroute, fill, extraction, reports
     - 31 min
   * - final database, GDS, report and picture
     - 8 min
   * - repair after routing
     - 1.5 min
   * - second partial reroute, fill, extraction, reports
     - 24 min
   * - final database, GDS, report and picture
     - 1.5 min

The ECO's stages took about 69 min in all, against 60.7 min for release 1.1's
top from the end of placement to its final database in the same rebuild. The
partial reroutes free a quarter of the top's nets each time, and the detailed
router spends as long on them as on a whole route.

Picture
-------

.. image:: recorder_dcf_eco_development.png

The top after the development run's ECO, written by ``eco_picture.tcl``: the
tiles and SRAMs in green, release 1.1's cells in grey, and the 994 cells that
the ECO and its repairs added, in red, with their nets' wires.
The new logic sits east of the SRAM group beside the fit, the core port and
the register file, and the wires to the east are the AXI read data to its
port registers.
