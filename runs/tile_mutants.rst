Tile mutants
============

``signoff run signoff/dcf_tile.toml --only mutants`` judges the tile's RTL
mutants through the top's bench, since the tile is tested where it stands.
After the bench gained swaps with coefficient words addressed to single tiles
and a round with no correlation terms, two runs on the same RTL and bench gave:

.. list-table::
   :header-rows: 1

   * - run
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - bench with addressed words, first run
     - 26, one survivor proved equivalent and redrawn
     - 15
   * - the same, CI rehearsal on a clean clone
     - 25, that proof undecided
     - 15

The survivors of the second run and why no test reaches them:

- Enables of the delay-line clock gates (``!rst_n`` stuck or inverted, or the
  test enable stuck at 1) act only on stages past the strap's tap, which no
  output reads, while the stages at or below the tap are enabled anyway.
- The block update's gate in tiles 0 to 6 (``!rst_n`` inverted or stuck) clocks
  registers whose only load is the return register, which takes ``bs_in`` in
  those tiles.
- The reset value of ``second_single`` in the block update is reloaded by the
  first swap with non-zero taps, and until then the state in that loop is zero,
  so its product is zero whatever the digits are.
- Bit 7 of the reset value of the hop's ``product_sum`` is overwritten one edge
  after reset, and in that cycle it cannot reach bit 14, the lowest bit that
  the hop keeps. Tile 0 bypasses the product.

The equivalence proof takes ``position`` as a free input, so it cannot use the
strap, and it is given about a minute a mutant.

Runs on the second tile outline
-------------------------------

``signoff run ... --only lock,design,bench,coverage,mutants -j 2`` on the frozen
RTL and bench, both levels, with nothing else running beside them:

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - bench
     - mutants
     - whole run
   * - dcf_tile
     - 26 of 30 (bar 85%)
     - 15 of 20 (bar 70%)
     - 138 s
     - 249 s
     - 4 min 11 s
   * - recorder_dcf
     - 29 of 30
     - 19 of 20
     - 121 s
     - 633 s
     - 10 min 34 s

The tile's item passes at its bar, so its pending row was removed. The proof of
the hop's ``product_sum`` bit 7 (mutant 18) finished and showed it equivalent,
so it was redrawn, and the score of 25 seen once before was not reproduced.

The surviving mutants are tile 2, 11, 17 and 30 (control 90, 104, 105, 106 and
107) and top 31 and control 90. We looked for a test at the ports for each,
with a copy of the bench outside the repository run against the command's own
mutant builds:

- A check that a gated stage's clock never pulses would have to name a net
  inside the design. The command's bench item rejects any reference into the
  design under test, so the bench can't hold it.
- The delay-line and block-update gates change only registers that no output
  reads while the strap is fixed. At the top, where the strap is tied, the same
  kind of mutant (top 17, a stage enable in tile 4) was proved equivalent.
- A reset after a non-default coefficient set (the existing runs
  ``swap_core_reset`` and ``core_reset_traffic``) leaves tile 2 unseen, because
  the first swap reloads the digit before the W2 loop's state leaves zero.
- Top 31 (tile 0's ``ps1_out`` reset value) changed ``dec_data`` only with a
  reset of one clock edge, and top control 90 (the slave's ``core_abort``
  update) only with resets of one to three edges, swept over 15 phases. With
  resets of 4, 6 and 10 edges both matched the unmutated design, as did all
  nine tile survivors with resets of 1, 2 and 4 edges.

The specification requires every reset to last at least four cycles, so a test
with a shorter reset would check behaviour that is not specified, and none was
added. The bench now also holds one reset of each domain at exactly four
cycles (``core_reset_traffic``: ``rst_n`` low for four clk edges with a swap
pending; ``axi_reset_traffic``: ``s_axi_aresetn`` low for four aclk cycles with
a read open). With it the top's scores stayed at 29 of 30 and 19 of 20, with
the same two survivors and line coverage of 98.6%, as the probes above had
predicted.
