Hand-off views
==============

``make handoff`` was reworked and first run on copies of the top's and the
tile's final databases of the first outline. Its figures on the closure run's
databases are in that run's record.

Merged GDS
----------

The stream step reads the kit's GDS and then the tile's GDS, which holds the
kit cells and vias that the tile uses once more. KLayout merges cells of the
same name on reading, so the cell count did not show it, but each such cell
held its shapes twice. ``flow/recorder_dcf/merge_tile_gds.py`` now runs after
every stream of the top. It keeps the tile's content in each cell that the
tile GDS also holds once, and stops on a cell that the top and the tile draw
differently (seen once, on a tile GDS with ``INVx1_ASAP7_75t_R`` changed:
``51 items of the top GDS are not the tile's``).

.. list-table::
   :header-rows: 1

   * - figure
     - stream step alone
     - after the merge script
   * - cells
     - 228
     - 228
   * - shapes stored
     - 494,623
     - 478,810
   * - ``dcf_tile`` and the cells under it
     - 157 cells, 238,518 shapes
     - 157 cells, 222,705 shapes, as in the tile's GDS
   * - cells under the tile holding their content twice
     - 155
     - 0
   * - bytes
     - 71,139,770
     - 70,103,982

The own check ``tile_layout`` ignored duplicate shapes until then. Without
that flag it fails the doubled GDS (15,651 differences) and passes the merged
one.

Hand-off SDC
------------

The project's SDC hangs the port budgets on the clock arrival at a reference
register, through a Tcl file installed with the sign-off command, so it does
not read outside this machine. ``flow/recorder_dcf/write_sdc.tcl`` reads the
final database and its SPEF in a session for each mode and corner, reads the
mode's SDC on the built tree and writes it back with ``write_sdc``, so that
each delay is a number (782 of them in each file). On the first outline's
database, a bare ``sta`` session with the kit's Liberty, the SRAM and tile
views, the netlist, SPEF and ``recorder_dcf_func_slow.sdc`` read without an
unmatched object and gave setup +7.4 ps and hold +12.8 ps at SS, the sign-off
figures. Worst slack at each of the 393 ports agreed with the project's SDC
within 0.7 ps, except ``s_axi_aresetn`` and the five AXI ready and valid
outputs, whose bound from the reset (``set_max_delay -ignore_clock_latency``)
the project's own timing reads about 485 ps tighter at SS, because OpenSTA adds
the reference register's clock arrival to the path's start and not to its end.
The hand-off file carries the bound as written.

Read-back
---------

``checks/handoff_readback.py`` ends ``make handoff``. It checks that the 17
views are there and no others, that no SDC sources a file of this machine or
names a reference pin, that both LEFs parse, that the tile netlist links with
its Liberty and SPEF and the top netlist with the delivered tile Liberty, SPEF
and each mode's SDC in bare ``sta`` sessions with no warning and a clean
``check_setup``, and that the GDS has the single top cell ``recorder_dcf``,
both cells of their LEF size, eight tile placements and every kit cell equal
to the kit's GDS. It failed once on each of a truncated LEF, an SDC naming a
port that does not exist, the project's shift SDC copied in unresolved, and
the doubled GDS (``146 kit cells differ from the kit GDS``).

The second closure run's ``make handoff`` wrote the same 18 views from its
final databases in 3.5 minutes, and the read-back passed again
(``runs/closure_run2.rst``, section Hand-off).
