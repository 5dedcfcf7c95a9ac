Top hold repair at its cause
============================

The top of the first outline routed with 22,319 cells against 17,213 placed,
3,969 of them hold buffers (1,875 on scan inputs, 1,182 at SRAM inputs, 912
elsewhere). We read the worst hold paths of each class on a copy of its
database after the clock tree and before any repair, at FF in both modes, and
reran the tree stage (three threads) with each fix. These figures rest on
placement parasitics. The routed counts of the new flow are in the closure
run.

Causes
------

Before repair, 807 scan inputs, 516 SRAM inputs and 160 other endpoints were
below the 10 ps hold margin, the same in both modes.

- Scan. The chains were stitched after global placement from locations alone.
  Of about 811 hops in each chain, 466 to 605 ran between clock leaf groups,
  and chains 33 to 35 changed between ``clk`` and ``s_axi_aclk`` 26 to 44
  times, each such hop carrying 58 ps of hold uncertainty (8 ps and the 50 ps
  port offset). The worst path, -77.4 ps, ran from
  ``u_register_file.numerator[185]`` (``s_axi_aclk``, clock at 246.4 ps) to
  ``u_calculator.bank[0][203]/SI`` (``clk`` behind the bank's gate, 304.4 ps).
- SRAM inputs. Each macro's clock was placed 30 ps ahead of the mean arrival
  at its input registers, but the gated data registers sit about 20 ps ahead
  of that mean, and the macro's branch leaves theirs at the trunk's first
  buffer, so reconvergence gives back only 7.7 ps against 50 ps of library
  hold. Worst -21.6 ps, ``u_residual_1.data_q[97]`` (248.0 ps) to
  ``u_ram/wd_in[97]`` (273.4 ps).
- Other. The worst is ``prbs_seed[13]`` (``s_axi_aclk``) to
  ``u_prbs.state[13]`` (``clk``), -47.4 ps, another path between the clocks.
  The rest are short paths inside one clock with a median skew of 8 ps.

Fixes
-----

- ``flow/recorder_dcf/scan_order.tcl``, run in the tree stage's hook before
  any repair, traces each top chain from its ports, groups its flops by clock
  leaf net and clock port, and stitches them again: each clock's part of a
  chain is one block, leaf groups follow from the latest arrival at FF to the
  earliest (3 ps tolerance), and each next group and flop is the nearest. A
  synchronizer's first stage stays just ahead of its second. Chain ports,
  membership and lengths are kept, and the chain listing is written again for
  the scan shift check. It stops on a chain that branches, breaks or ends at
  the wrong port, which was seen once on a database with one SI pin cut.
- The SRAM clock lead is 65 ps instead of 30. Setup into the macros then keeps
  289 to 479 ps at SS, and the read paths 560 to 624 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - tree stage
     - hold buffers
     - scan
     - SRAM
     - other
     - cells
   * - first outline's flow
     - 3,277 (3,247 func, 30 shift)
     - 1,881
     - 1,000
     - 396
     - 29,126
   * - scan order only
     - 1,963
     - 64
     - 1,412
     - 487
     - 27,859
   * - scan order and 65 ps SRAM lead
     - 663 (659 func, 4 shift)
     - 56
     - 25
     - 582
     - 26,579

A buffer counts for the first class that its output reaches, scan before SRAM,
so the classes overlap where a register's output feeds both. The totals are
the firm comparison. Hops between leaf groups fell to 85 to 133 a chain, the
latest hop to +2.8 to +4.8 ps, and the chains' flop-to-flop length from
11,199 to 10,028 um. After repair, hold was +8.9 ps FF and +10.1 ps SS in
shift, +10.1 ps FF and +24.0 ps SS in func, and setup +1.0 ps SS. The scan
shift check passed on the reordered netlists (32 tile chains and chains 32 to
35). Electrical repair then buffered 16 nets with 367 buffers, against 3 nets
and 332 before, since a few hops now run between distant groups. The tree
stage took 3 min 27 s instead of 3 min 13 s.

Routed with the 30 ps SRAM lead
-------------------------------

The second closure run (``runs/closure_run2.rst``) routed the top with the
scan order fix and the SRAM lead back at 30 ps. Hold buffers in the final
database, by the class of the channel they stand in:

.. list-table::
   :header-rows: 1

   * - class
     - first closure run (65 ps lead)
     - second closure run (30 ps lead)
   * - scan inputs
     - 87
     - 98
   * - SRAM channels
     - 9
     - 1,500 (670, 593 and 237)
   * - other
     - 553
     - 566
   * - top cells routed
     - 19,140
     - 20,657

The row's clock skew was 97.1 ps at SS against 100 ps, with an SRAM clock pin
earliest (379.3 ps) and a core port register latest (476.4 ps), so the lead
cannot grow by more than about 3 ps unless the register arrivals are drawn
closer together first.
