Top ECO made incremental
========================

The top's ECO repaired the final routed database, then removed every signal
wire and routed the whole top again: two rounds of about 30 minutes on eight
threads, each moving paths by a few ps. Routing only the changed nets around
the old wires had reached 220,000 markers at 30% of the first pass, and the
router then crashed (signal 11). These runs were made on a copy of the top's
routed database of the first outline before any ECO (setup -8.8 ps SS, hold
-16.4 ps FF on 42 endpoints), on four threads.

Cause
-----

The old stage extracted the routed database in the same session, before the
repair. Extraction rewrites the wires in memory in an order of its own, and
the detailed router then reads broken wires on nets that it must keep. With
the tool's own DRC check on one 120 x 120 um window, each database read in a
session of its own:

.. list-table::
   :header-rows: 1

   * - database
     - wire entries, whole top
     - markers in the window
   * - 6_final.odb as read
     - 2,073,546
     - 45
   * - the same after ``extract_parasitics``, written back
     - 959,902
     - 35,914

The markers after extraction were shorts, rectangle-only and minimum-area
markers (10,000 of each, where the report stops counting) with spacing and
end-of-line markers, for example
``Short srcs: net:net4701 net:net7577 ... on Layer M3``. Wire length and via
count did not change, so only the wires' encoding was damaged. The other
candidates were ruled out in the same runs: the guides of unchanged nets are in
the database (200,784 read by the router), legalization moved only new or
resized cells (216), and the router leaves nets that have wires alone in its
first passes.

Fix
---

- The ECO reads the SPEF that the final stage wrote in its own session, and
  stops if that file is older than the final database.
- Nets that the repair creates get placement estimates
  (``est::set_parasitics_src placement``); every other net keeps its SPEF.
  Calling ``estimate_parasitics -placement`` on top of the SPEF instead stopped
  the repair with EST-0104.
- Every cell whose pins and obstructions are unchanged is locked during
  legalization, so threshold voltage swaps keep their wires.
- A net loses its wire only if it is new, its pins changed or one of its cells
  changed. The detailed router then works on the routed database.
- The stage stops on any marker left after routing, or any unrouted net.

Results
-------

One round, before the placement estimates for new nets were added:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - func setup, SS
     - -8.8 ps (2 endpoints)
     - +9.8 ps
   * - func hold, FF
     - -16.4 ps (42 endpoints)
     - +0.6 ps
   * - func hold, SS
     - -4.7 ps
     - +11.0 ps
   * - pins over the slew limit
     - 8
     - 3
   * - cells changed
     -
     - 216 (188 new, 23 resized, 5 Vt swaps)
   * - nets routed again
     -
     - 439 marked, 299 existing nets changed by the router, 23,587 untouched
   * - routing markers after each pass
     -
     - 865, 174, 167, 0
   * - wire length
     - 213,490 um
     - 213,798 um

The stage took 55 minutes on four threads, 47 of them in the detailed route,
whose first pass over the whole die took 21. The three pins left over the slew
limit were on two buffers of this ECO and one placement buffer. The repair had
sized them with no parasitics for the new nets (EST-0027). With placement
estimates for new nets, the repair on the same database saw no net without
parasitics, inserted 8 slew buffers and 99 hold buffers instead of 171, and
marked 437 nets; that version was run to the start of routing only. Its
routed result is in the closure run.

Not run here: the antenna check, sign-off and KLayout DRC on this GDS, and a
second run for repeatability. The stage reports shift-mode setup as -797 ps
at SS on this database before and after, which is how the flow's session
reads the shift SDC; sign-off times shift mode on its own and the closure
run's verdict stands for it.

Second closure run
------------------

In the second closure run (``runs/closure_run2.rst``) the stage ran its
partial reroute first, as the scripts then did. The nets within 2 um of the
107 changed cells (3,195 more nets) and then within 6 um (4,802 more) were
routed again, and both detailed routes stopped in their third pass on the same
pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_calibration.u_calculator.bank\[0\]\[49\]$_SDFF_PN0_/SE does not have access point

The flop is unchanged. It abuts the slew buffer that drives its scan enable
net. The whole reroute that followed in the same session ended with 238
markers, and from its sixth pass on each pass took under a second without
removing any. The same whole reroute in a session of its own, on the same
database, ended with none. The stage now routes every net by default, in
one attempt, and ``ECO_INCREMENTAL=1`` runs the partial reroute as one attempt
that stops the stage when it fails. The cause of the missing access point
has not been found, so no ECO on this outline has routed only its changed
nets.

Blocked pin routed again
------------------------

The missing access point came with the net that kept its wire: the scan
enable net ``net6107`` of that flop was not among the nets freed around the
changed cells. The make target now reruns a stopped partial reroute from the
final database, up to three attempts, and each new attempt frees the nets of
the pins that the stopped one named (FLW-0993). It was run on a copy of the
third closure run's routed top before its ECO, which the flow's report showed
to be the same database line for line, with ``ECO_INCREMENTAL=1`` on six
threads:

.. code-block:: text

   [INFO FLW-0982] ECO: 99 cells changed (74 new), 199 nets to route (74 new).
   [INFO FLW-0989] ECO: destroy_wires_near 2.0 removed the wires of 3166 more nets.
   [INFO DRT-0199]   Number of violations = 3351.
   [INFO DRT-0199]   Number of violations = 237.
   [ERROR DRT-1231] Pin u_calibration.u_calculator.bank\[0\]\[49\]$_SDFF_PN0_/SE does not have access point
   (second attempt)
   [INFO FLW-0993] ECO: blocked pin u_calibration.u_calculator.bank\[0\]\[49\]$_SDFF_PN0_/SE, net net6107 routed again.
   [INFO DRT-0199]   Number of violations = 3362.
   [INFO DRT-0199]   Number of violations = 237.
   [INFO DRT-0199]   Number of violations = 159.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0986] ECO: 0 routing violations after the detailed route.

Against the whole reroute that the third closure run made on the same
database (eight threads):

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - whole reroute (third closure run)
     - partial reroute, second attempt (copy)
   * - func setup, SS
     - +7.3 ps
     - +2.6 ps
     - +12.3 ps
   * - func hold, FF
     - -13.6 ps (19 endpoints)
     - +9.2 ps
     - +9.6 ps
   * - func hold, SS
     - +11.3 ps
     - +22.3 ps
     - +23.5 ps
   * - nets routed again
     -
     - every signal net (22,227)
     - 199 changed, 3,166 near them, 1 blocked
   * - wall time of the stage's routing sessions
     -
     - 33 min
     - 35 min (stopped) and 41 min

Figures are the flow's own report on its extraction in the ECO session.
``signoff run --only slack,clocks,electrical,routing,antenna,parasitics,corners``
on the copy's final database after the partial reroute passed every item that
it ran (setup +12.3 ps at SS, hold +8.2 ps at FF). Its drc, lvs and the other
checks were not run, and the copy's GDS is no hand-off.
The partial reroute ends with 9.7 ps more setup slack than the whole reroute,
because the unchanged paths keep their wires, but it took more than twice
as long here, since the first attempt runs until the router meets the pin.
The release keeps the whole reroute as the default, as the third closure
run used it.
