Block-state residues, half-up chain rounding and the AXI hold edge
===================================================================

A second review of the plan showed that zero input left the block states away
from zero. With ``A8`` = 511 and floor rounding of ``(A8 * W1) >> 9``, ``W1``
sticks at any value from -1 to -511 and ``W2`` gains ``8 * P`` every block
until it leaves the state range. The model copied the rounding, so every
comparison with the RTL passed.

Each block loop now keeps the 9 fraction bits that it drops as a residue
(``R1``, ``R2``) and adds it into the next update. In ``dcf_block_update`` the
residue is a seventh carry-save row, one more compressor level in each loop.
Measuring the filter's mean error on random codes with the model then showed
a second cause of the same kind: the numerator's ``>> 4`` and the chain hops'
``>> 14`` rounded toward minus infinity, and the loops integrate that bias with
a gain of about ``1/(1-a)^2``. Both shifts now round half up. The half sits in
a constant row that was already there (bit 13 of the hop's sign-offset row,
+8 in the numerator's first correction row), so those trees keep their depth.

Mean error of ``w2`` in value units, model, random codes, nominal taps
(1, -2, 1):

.. list-table::
   :header-rows: 1

   * - ``A8``
     - floor rounding
     - residues and half-up chains
   * - 220
     - -0.047
     - +0.0004
   * - 424
     - -0.79
     - +0.019
   * - 480
     - -6.42
     - +0.26
   * - 511
     - -12.3, states wrap
     - +334, states wrap

At ``A8`` = 511 the loops' gain of about 2 x 10^6 state codes per code of mean
error leaves no usable result with 10 fraction bits in the state. The
specification says so in section Exact arithmetic. Round half to even was
tried in a scratch copy of the model only (+0.004 at ``A8`` = 480, still out
of range at 511) and not taken, because it needs a tie detector in the hop.

The same review showed that a raw AXI reset which hides a handshake from the
master could still let the write through when the synchronizer's first stage
resolves one edge late: the slave raised the core request, or loaded the
register, at ``h + 2``, one edge before such a reset acts. It now does so at
``h + 3``.

Tests and what they showed on the earlier RTL:

- ``make model``: the decay test failed on a copy with floor rounding for every
  negative start (``W1`` = -1000, ``W2`` = -300000 at ``A8`` = 511 and 480),
  and the mean-bias test at ``A8`` = 480 failed by -6,586 state codes against
  a bound of 943. Both pass now (35 tests).
- ``test=decay``: on the earlier RTL every block matched the earlier model, yet
  the output stayed at 0x7fff in every lane at ``A8`` = 511 and near 0x01e4
  at 480. It now reaches zero within the bound that the model's states give
  (block 7226 of 7738 at 511, block 161 of 269 at 480).
- ``test=axi_reset_hidden``: on the earlier slave the late case swapped the
  coefficients, loaded ``FIT_POLE`` (0x0123 read back instead of 0x3C00) and
  started the test sequence for a cycle. Nothing takes effect now.
- Bench at both levels: 12 runs pass, latency 34 cycles, 8 samples per cycle.
  Coverage and mutants pass at both levels (tile 26 of 30 with one proved
  equivalent, at the bar; control 15 of 20).

Not measured here: the residue row's effect on the loop slack is in the tile's
routing record.
