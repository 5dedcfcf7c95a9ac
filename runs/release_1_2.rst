Release 1.2 run of 5ccbe3f
==========================

``make signoff`` of commit ``5ccbe3f`` on a fresh clone with an empty build
folder, started under ``env -i`` with only ``PATH``, ``LANG`` and an empty
``HOME``, eight threads a level, nothing pulled while it ran. It started at
18:10 UTC and exited 2 after 3 h 13 min. It built release 1.1 and then the
ECO, and ran every sign-off and own check of both, but stopped before the
hold shares and the views of either release:

- ``dcf_tile``: SIGNOFF PASS.
- ``recorder_dcf`` (release 1.1): SIGNOFF OPEN on the lvs wells tool row,
  with the release's figures (+11.4 ps SS, +7.6 ps FF), and every own check
  passing.
- ``recorder_dcf_eco`` (release 1.2): SIGNOFF OPEN on the lvs wells tool row
  alone. ``frozen``, ``equiv``, ``rtl``, ``gatesim`` and the goals pass.
- Own checks on the ECO's database: all pass but the four-state run, which
  expected release 1.1's ID:

.. code-block:: text

   four_state: FAIL cycle 85: ID read 44434602 with response 00

``1a9a95d`` gives the run release 1.2's ID for the ECO's database, after this
run had started. The failed check ended the recipe of the ECO's steps and,
through it, the one of the top's steps, so neither release's hold share nor
views were written. The make target now runs each of those steps whatever
failed before it. After the run, ``make hold-share hold-share-eco handoff
handoff-eco`` ran by hand on its build under the same environment. Those
reports are not part of the run, and the issue's single run of one commit
therefore still has to be made.

The run repeats the development run's ECO up to the repair after routing: the
same changed registers, cones, frozen exceptions (identical files), netlist
session, shift repair and first route (-22.7 ps SS). With the 20 ps margin the
repair after routing resized 72 cells (15 up, 57 threshold voltage swaps),
cloned one, gave 2 of release 1.1's cells their old masters back, and
estimated +18.9 ps. The second partial reroute freed 4,021 nets and routed
them in one attempt, to +13.4 ps.

ECO figures
-----------

From ``signoff run signoff/recorder_dcf_eco.toml`` in this run (Top sign-off
of release 1.2), against release 1.1's in the same run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (ECO)
   * - setup at SS, worst mode
     - +11.4 ps
     - +13.4 ps (goal at least +7.4 ps)
   * - hold at FF, worst mode
     - +7.6 ps
     - +9.1 ps
   * - hold at SS
     - +15.4 ps
     - +16.1 ps
   * - ``cells_added``
     -
     - 995 (goal at most 1,112)
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     -
     - 450, 20, 0
   * - ``nets_rerouted``
     -
     - 6,752
   * - placed cells of the top
     - 19,471
     - 20,016
   * - ``cell_area_um2``
     - 2,821.7
     - 2,873.9
   * - ``power_mw`` at the bench workload
     - 129.40 mW
     - 129.44 mW
   * - static drop
     - 1.55%
     - 1.55%
   * - clock skew, port skew
     - 54.0 ps, 30.5 ps
     - 55.1 ps, 29.6 ps
   * - mutants, coverage
     -
     - 29 of 30 and 19 of 20; 98.8% lines, 98.1% branches
   * - die area
     - 98,681 um2
     - 98,681 um2

Own checks on the ECO's database (``build/checks_eco``): flat timing of the
row at SS and FF, hierarchy skew at SS and FF, SLVT share, pin alignment,
utilization, position strap, tile layout and scan shift (chain 34 with 842
flops) pass; four-state fails as above.

The hand-made steps after the run: the hold share of release 1.2's top is
676 hold buffers (release 1.1's 584 and 92 of the ECO's repairs), 49.3 um2,
and both releases' views were written (``build/handoff``,
``build/handoff_1_2``) and read back with ``handoff_readback: PASS``.

Step times
----------

Written by ``runs/run_record.py steps`` from the run's ``stage_times.log``.
The ECO's layout ran beside release 1.1's sign-off and own checks.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - wall time
   * - layout-tile
     - 18:10
     - 18:58
     - 48.2 min
   * - signoff-tile
     - 18:58
     - 19:05
     - 6.5 min
   * - layout-top
     - 18:58
     - 20:03
     - 64.3 min
   * - checks
     - 20:03
     - 20:16
     - 13.7 min
   * - signoff-top
     - 20:03
     - 20:21
     - 18.6 min
   * - eco-layout
     - 20:03
     - 21:06
     - 63.5 min
   * - checks-eco
     - 21:06
     - 21:17
     - 11.1 min
   * - signoff-eco
     - 21:06
     - 21:23
     - 16.5 min

The ECO's layout took 63.5 min. Each partial reroute took about 26 min of
detailed routing (25.4 and 26.2 min). Release 1.1's top took 64.3 min from
synthesis to its final database.

Picture
-------

.. image:: recorder_dcf_eco_1_2.png

The ECO's top from this run, with the 995 cells that the ECO and its repairs
added in red (``eco_picture.tcl``).
