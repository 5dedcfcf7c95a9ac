Top routing, first pass
=======================

The first routing of ``recorder_dcf`` started from the placed top of the
earlier placement record, so it has the RTL before the AXI slave's last change
and tile views written from the placed tile with ideal clocks. It served to
build and judge the clock structure, the routing and the sign-off
configuration ahead of the tile's routed views.

The clock hook places the clk port buffer in the logic channel of the SRAM
group, a trunk to the eight tile clock pins, and taps for the strip's columns
and every clock gate, and builds the tree only below the taps. After the tree
it balances each tap against the tiles' insertion delay at SS and FF with
delay cells, joins the SRAM clock pins to the register tree, reads the SDC
again and repairs timing. Global routing was judged ready for detailed routing
with no overflow. Detailed routing ended with no violation, and the GDS was
merged with the tile and SRAM layouts.

``signoff run`` without ``drc`` and ``lvs`` on this database:

.. code-block:: text

   setup_slack_func_SS_ns 0.014843   hold_slack_func_FF_ns -0.013404
   hold/func/FF  -0.013404 ns, u_core_port.software_word[23] to u_axi_slave.write_data[0] (SI); 97 of 8644 endpoints miss
   slew/func/TT  129.69 ps (at most 60), u_calibration.u_residual_2.data_q[4]/CLK; 21 of 3243 pins over
   slew/func/SS  3263 pins over; worst u_axi_slave.address[10]/SE 87.5 ns (at most 0.32)
   power, ir     yosys: final.v: Cannot add cell '\s_axi_aclk_tap_delay5522'
   clock_skew_ns 0.075855   port_skew_ns 0.041095   clock_latency_ns 0.398669

Causes and fixes:

- The scan enable reaches 3,263 scan flop pins without a buffer tree, so its
  slew is in nanoseconds. It needs a tree built by the flow before routing.
- The SRAM capture registers' clock pins share a tap net that is too long.
- The balancing delay cells got the same names as their nets, which makes the
  written netlist illegal for yosys and the SPEF reader. The hook now names
  the nets apart.
- Hold misses of up to 13.4 ps at FF remain on scan paths between the core
  port and the slave, and on capture registers.

Figures: 20,992 top cells (2,869 um2), die 361.152 x 255.96 um, core
358.992 x 253.8 um, utilization 54.0% by signoff's count, clk arrival at the
top's registers 373 ps at SS, 229 ps at FF. Detailed routing took 2 hours on
four threads, most of it in the first two passes.

Not run: ``drc``, ``lvs``, the function checks on this netlist, IR (stopped
as above), and the own checks.
