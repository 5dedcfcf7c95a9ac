Recorder-DCF specification
==========================

Recorder-DCF is the digital cancellation filter of one receive chain. It takes
the stage-1 and stage-2 codes of a cascaded continuous-time sigma-delta
modulator as eight polyphase lanes per core cycle, combines them into one 16-bit
sample per lane, and keeps its own coefficients matched to the analog loop by a
background calibration. The modulator samples at 8.84736 GS/s, so the core
clock runs at 1.10592 GHz (904.224 ps) and every cycle carries one block of
eight samples.

The design has two levels. ``dcf_tile`` holds one lane of the filter and is
hardened once and placed eight times in a row. ``recorder_dcf`` is the top. It
holds the input feeder, the calibration engine with its six SRAMs, the
coefficient writer, the AXI4-Lite register file and the tile row. Ports and
registers are listed in the interface description; this document defines what
the design computes and when.

Signal processing
-----------------

Sample ``n = 8m + k`` is lane ``k`` (0 to 7) of block ``m``. ``v1[n]`` and
``v2[n]`` are the 4-bit two's-complement stage-1 and stage-2 codes (-8 to 7).
Per sample the filter computes

.. code-block:: text

   x[n]  = sum over i < T of b[i] * v2[n-i]        numerator
   w1[n] = a * w1[n-1] + x[n]                       first recursive section
   w2[n] = a * w2[n-1] + w1[n]                      second recursive section
   y[n]  = sat16(round(g * v1[n-d] - w2[n]))       difference

``T`` is the number of numerator taps, the size parameter of the tile
(``TAPS`` in the RTL package, accepted range 8 to 16). ``d`` is the stage-1
delay, 0 to 7 samples.

The recursion runs in block look-ahead form so that no loop spans more than
one block per cycle. With ``W1`` and ``W2`` the section outputs at the last
sample of the previous block (the block states):

.. code-block:: text

   s1[k] = a * s1[k-1] + x[8m+k]                   s1[-1] = 0
   q[k]  = a * q[k-1]  + s1[k]                      q[-1]  = 0
   w2[8m+k] = p[k] * (W2 + (k+1) * W1) + q[k]       p[k] = a^(k+1)
   W1' = A8 * W1 + s1[7]
   W2' = A8 * W2 + 8 * (A8 * W1) + q[7]

Block ``m`` combines with the states at the end of block ``m - 1``, never with
those that block ``m`` produces. With ``A8 = a^8`` and ``p[k] = a^(k+1)`` this
is exactly the cascade of the two sections. The stored ``A8`` and ``p[k]`` are
rounded, so the filter is defined by the block-form equations with the stored
values, bit for bit as below, and not by the per-sample equations.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - codes ``v1``, ``v2``
     - 4
     - signed integer
   * - ``b[i]``, ``g``, ``a``, ``p[k]``
     - 16
     - signed Q2.14 (value = code / 2^14)
   * - ``A8``
     - 10
     - signed Q1.9, 0 to 511 in use
   * - ``d``
     - 3
     - unsigned samples
   * - ``x``, ``s1``, ``q``, ``W1``, ``W2``, ``w2``
     - 20
     - signed, 10 fraction bits (state format)
   * - ``R1``, ``R2``
     - 9
     - unsigned, 19 fraction bits (the 9 bits below the state format)
   * - ``y``
     - 16
     - signed Q8.8

Exact arithmetic
~~~~~~~~~~~~~~~~

All values below are integers (the codes of the formats above). ``>>`` is an
arithmetic shift right, which rounds toward minus infinity. ``wrap(v)`` keeps
the low 20 bits of ``v`` as a signed number; every state sum wraps and none
saturates. Only the output saturates.

.. code-block:: text

   x[n]     = (sum over i < T of b[i] * v2[n-i] + 8) >> 4
   s1[0]    = x[8m]
   s1[k]    = wrap(wrap((a * s1[k-1] + 8192) >> 14) + x[8m+k])    k = 1..7
   q[0]     = s1[0]
   q[k]     = wrap(wrap((a * q[k-1] + 8192) >> 14) + s1[k])       k = 1..7
   u[k]     = wrap(W2 + (k+1) * W1)
   w2[8m+k] = wrap(((p[k] * u[k]) >> 14) + q[k])
   T1       = A8 * W1 + R1
   P        = wrap(T1 >> 9)
   W1'      = wrap(P + s1[7])
   R1'      = T1 - 512 * (T1 >> 9)
   Z        = wrap(q[7] + 8 * P)
   T2       = A8 * W2 + R2
   W2'      = wrap(wrap(T2 >> 9) + Z)
   R2'      = T2 - 512 * (T2 >> 9)
   D        = g * v1[n-d] - 16 * w2[n]
   y[n]     = sat16((D + 32) >> 6)

``R1`` and ``R2`` are the residues of the two block-update loops. Each keeps
the low 9 bits of its product, which the shift drops, and adds them to the
next block's product, so the loops round without bias. A residue is updated
with its state at every block and cleared by the core reset. A swap leaves both
residues as they are, and the tagged block adds them to products formed with
the new ``A8``. The residues are internal to the block update of tile 7. No
port, link or register carries them, and software cannot read them.

``x`` never wraps: 16 taps of at most 2 x 8 stay below 2^9 in the state
format. The numerator and the in-block chains round half up, because the loops
integrate any mean error of ``s1[7]`` and ``q[7]`` with a gain of about
``1/(1-a)^2`` per sample, and a shift toward minus infinity there would bias
``w2`` by -6.4 at ``A8 = 480``. The combine rounds toward minus infinity. Its
error is not integrated and lowers ``w2`` by half a state code on average,
about 1/8 of an output LSB.

Half up still rounds every tie up, and ties are frequent when the operands
have few low bits set. With the nominal ``(1, -2, 1)`` numerator every ``x`` is
a multiple of 1024, so the first product of each chain is a tie in up to a
quarter of the blocks. At gain 0.9 the taps leave ties in ``x`` itself, in an
eighth of the samples. Under random codes the mean of ``w2`` then lies above
the exact block form by the amounts below, in units of 1024 state codes, taken
over 19,000 blocks after 1,000 blocks of settling (50,000 after 10,000 at
``A8 = 511``). Nothing wraps unless stated.

.. list-table::
   :header-rows: 1

   * - ``A8``
     - ``a``
     - taps
     - bias of ``w2``
   * - 220
     - 14742
     - ``(1, -2, 1)``
     - +0.0004
   * - 424
     - 16002
     - ``(1, -2, 1)``
     - +0.019
   * - 480
     - 16252
     - ``(1, -2, 1)``
     - +0.26
   * - 480
     - 16252
     - ``0.9 * (1, -2, 1)``
     - +0.93
   * - 511
     - 16380
     - ``0.25 * (1, -2, 1)``
     - +150
   * - 511
     - 16380
     - ``(1, -2, 1)``
     - beyond the state range, ``u`` and ``w2`` wrap

At ``A8 = 511`` one code of mean error in each block moves ``w2`` by about
2 x 10^6 state codes, so even the tie bias takes ``w2`` far from its exact
value and saturates the output.

Once the numerator window holds only zero codes, which is at most two blocks
after the last non-zero code, every in-block value is zero, and both states
then reach exactly zero from any value for every ``A8`` from 0 to 511. ``V = 512 * W1 + R1``
becomes ``A8 * W1 + R1`` at every block. It falls while ``W1 > 0`` and rises
while ``W1 < 0``, and neither way can it step past the range 0 to 511, in
which ``W1`` is zero and ``V`` stays. ``W1`` is therefore zero after at most
``1 + ln(512 |W1|) / ln(512 / A8)`` blocks (one block at ``A8 = 0``). ``W2``
then follows in the same way, within at most 9,928 more blocks at
``A8 = 511``, and from the next block on every output is zero. The residues
keep whatever value they hold at that point, so a later response is not bit
for bit the one that follows a reset, and a test that relies on it starts from
a reset.

The block form has terms that the cascade does not: ``u[k]`` grows to
``W2 + 8 * W1`` and ``q[7]`` sums eight samples. The filter equals the cascade
only while these stay inside the state range, that is while
``|W2| + 8 * |W1| < 2^19`` and ``|q[k]| < 2^19`` in state codes (512 in value).
A numerator whose taps alternate in sign at full scale with a pole near 0.94
breaks this and wraps (outputs then saturate), so the nominal taps must keep
the stage-2 path's gain well inside it. The nominal ``(1, -2, 1)`` numerator
uses about a quarter of the range. ``sat16`` limits to -32768 and 32767. ``(D + 32) >> 6`` is round half
up from 14 to 8 fraction bits.

Coefficient sets
~~~~~~~~~~~~~~~~

Block ``m`` uses one coefficient set ``C(m)`` in every stage and every lane:
``b``, ``g``, ``a``, ``A8`` and ``d`` are common to all lanes, and lane ``k``
uses ``p[k]``. The set changes only at a swap, and the tagged block is the
first to use the new set. After a core reset every tile holds the default set
in both its shadow and its active copy:

.. list-table::
   :header-rows: 1

   * - coefficient
     - index
     - default
   * - ``b[i]``, i < T
     - i (0 to 15)
     - 0
   * - ``g``
     - 16
     - 0x4000 (1.0)
   * - ``a``
     - 17
     - 0
   * - ``p[k]`` of this tile
     - 18
     - 0
   * - ``A8``
     - 19
     - 0
   * - ``d``
     - 20
     - 0

With the defaults, ``y[n] = 256 * v1[n]``. A coefficient word with another
index, or with index ``i`` in ``T`` to 15, is passed on and loads nothing.
``A8`` takes the low 10 bits of the data and ``d`` the low 3. ``b``, ``g``,
``a``, ``A8`` and ``d`` must be sent by broadcast. A set in which they differ
between tiles is outside this specification, and each tile then simply uses its
own values in its own stages. Tile ``k``'s ``a`` multiplies the partial states
that arrive from tile ``k - 1``, so tile 0's ``a`` is unused, and only tile 7's
``A8`` acts on the block states.

Reset and the first block
~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the core domain is cleared by the core reset, datapath
included, and every tile returns to the default set. Codes before block 0 are
therefore taken as zero, and both block states and their residues start at
zero. Block 0 is the first block that the port register captures after the
core reset ends.
``dec_data`` is zero until block 0 reaches it, and ``dec_valid`` is high from
then on. A model run starts from that state.

Pipeline and cycle schedule
---------------------------

One block enters at every rising edge of ``clk`` and nothing stalls. Edges are
counted from the one at which the port register captures block ``m`` (edge 1).
"A register at edge e" holds the block's value from edge ``e`` until edge
``e + 1``. Tile ``k`` is the tile whose strap ``position`` is ``k``.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - where
   * - 1
     - port register of ``adc_stage1`` and ``adc_stage2``
     - top feeder
   * - 2
     - retiming register, with the history of blocks ``m-1`` and ``m-2``
     - top feeder
   * - 3
     - window register (``win_stage2``, ``win_stage1``, valid, swap tag)
     - tile ``k``
   * - 4, 5
     - numerator, two stages; ``x`` at edge 5
     - tile ``k``
   * - 6
     - ``s1[0]``, tile 0 only (``x`` registered, no hop)
     - tile 0
   * - 5 + 2k, 6 + 2k
     - ``s1`` hop, two stages; ``s1[k]`` at edge ``6 + 2k`` (``ps1_out``)
     - tile ``k``, k > 0
   * - 7 + 2k
     - ``q[k]`` (``ps2_out``), one edge behind ``s1[k]``
     - tile ``k``
   * - 21
     - ``W1`` and ``R1`` of block ``m`` (``P`` follows as ``W1 - s1[7]``)
     - tile 7
   * - 22
     - ``Z``
     - tile 7
   * - 23
     - ``W2`` and ``R2`` of block ``m``; the return register of tile 7 takes
       ``W1`` and ``W2`` of block ``m - 1``
     - tile 7
   * - 30 - k
     - return register (``bs_out``), states of block ``m - 1``
     - tile ``k``
   * - 31 - k, 32 - k
     - combine, two stages; ``w2`` at edge ``32 - k``
     - tile ``k``
   * - 32 - k
     - ``g * v1[n-d]``
     - tile ``k``
   * - 33 - k
     - difference, round and saturate
     - tile ``k``
   * - 34
     - output register (``out_data``, ``res_data``, ``out_valid``)
     - tile ``k``

The latency from code to sample is therefore 34 cycles in every lane: codes
captured at edge ``e`` appear on ``dec_data`` after edge ``e + 33``. The
requirement allows 44.

The alignment delays follow from the table. In tile ``k`` they are:

.. list-table::
   :header-rows: 1

   * - signal
     - from edge
     - to edge
     - registers
     - bits
   * - ``x[8m+k]`` to the ``s1`` hop
     - 5
     - 5 + 2k
     - 2k
     - 20
   * - ``q[k]`` to the combine
     - 7 + 2k
     - 30 - k
     - 23 - 3k
     - 20
   * - ``v1[n-d]``, selected at edge 4, to the gain stage
     - 4
     - 31 - k
     - 27 - k
     - 4
   * - difference to the output register
     - 33 - k
     - 33
     - k
     - 16
   * - ``W1`` to the return register, tile 7 only
     - 21 (block ``m-1`` at 20)
     - 22
     - 2
     - 20

Every tile carries the delay lines for the deepest position (14, 23, 27 and 7
registers). The strap selects the tap, and the registers past the tap are
clock-gated off. Every clock gate is enabled while the core reset is active, so
that gated registers clear too. The block update, ``Z`` and the ``W1`` delay exist in every
tile and are clock-gated off in tiles 0 to 6. Tile 0 bypasses its hop (its
``ps1_in`` and ``ps2_in`` are tied to zero at the top), and tile 7 loads its
return register from its own states instead of ``bs_in``.

The two block-update loops, ``W1, R1 -> A8 * W1 + R1 -> + s1[7] -> W1, R1``
and ``W2, R2 -> A8 * W2 + R2 -> + Z -> W2, R2``, are the only loops of the
datapath. Each is one 10 x 20 multiply with its residue and its addend added,
within one cycle, and both sit in tile 7.

Links between tiles
~~~~~~~~~~~~~~~~~~~

Every link leaves the driving tile from a register. In the receiving tile the
``s1`` and ``q`` hops start their multiply at the ``ps1_in`` and ``ps2_in`` pins,
and the return and chain links end in registers, so the cycle of a link is
split unevenly between the two tiles (Recorder-DCF budgets, section Tile
port budgets).

.. list-table::
   :header-rows: 1

   * - link
     - bits
     - direction
     - content
   * - ``ps1``
     - 21
     - west to east
     - ``s1[k]`` in bits 19..0, swap tag in bit 20
   * - ``ps2``
     - 21
     - west to east
     - ``q[k]`` in bits 19..0, swap tag in bit 20
   * - ``bs``
     - 40
     - east to west
     - ``W1`` in bits 19..0, ``W2`` in bits 39..20
   * - ``cf``
     - 26
     - east to west
     - coefficient word

Coefficients and the swap
-------------------------

The coefficient writer in the top sends coefficient words along the
coefficient chain. It enters tile 7 at ``cf_in`` and is registered once in every
tile on its way west. Tile 0's ``cf_out`` returns to the top, where the last
word with its strobe set is kept for software (``CHAIN_RETURN``).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 25
     - strobe
   * - 24
     - broadcast
   * - 23..21
     - tile address
   * - 20..16
     - coefficient index
   * - 15..0
     - data

A tile loads a strobed word into its shadow set when the broadcast bit is set
or the tile address equals its strap. The tiles ignore the tile address of a
broadcast word, which is passed on as written. The calculator sends 0 there.
The active set is used by the datapath.

A swap copies every shadow set into its active set on one block. The writer
raises it only when no coefficient word is left in the chain. The feeder then
sets the swap tag on the block that its port register captures next. For a
software swap this is the block captured 3 ``clk`` edges after the core takes
``SWAP_REQUEST``, and for a round's swap the block captured 14 edges after the
edge at which busy clears. The tag reaches the window register of all eight
tiles at the same edge. The tag
travels with the block through every stage, and each stage copies its own
shadow coefficients into its active copy as the tagged block enters it. The
tagged block is therefore the first to use the new set in every stage and every
lane, whatever its position in the pipeline.

Swap pending is a level in the core domain, held by the coefficient writer. A
swap request sets it. It clears when the tagged block leaves the output
registers of the tiles (the edge after the tagged block is first on
``dec_data``), or when the core reset acts. While it is set every coefficient
word and every further swap request from software is refused, and the
calculator sends nothing, because no round starts while a swap is pending.
Software sees it in ``CAL_STATUS``.

A calibration round owns the shadow sets from the edge at which
``CAL_STATUS.busy`` rises until swap pending clears after the round's own swap,
or until the core reset acts. Over that interval
``CAL_STATUS.calibration_owner`` reads 1 and every ``COEF_WRITE`` and
``SWAP_REQUEST`` is refused with SLVERR and changes nothing. Busy rises at the
``clk`` edge after the one at which the core takes the ``CAL_COMMAND`` write,
and the round's swap request sets swap pending in the cycle in which busy
clears, so the interval has no gap. The calculator sends all its words while
busy is set, so a software word and a calculator word never meet in one cycle,
and software can't swap in a set that the calculator has written only in part.
The round's set replaces every shadow coefficient, including any that software
wrote before the command and did not swap in.

Calibration
-----------

The calibration measures the residual's correlation with a known test sequence
that the modulator's stage-1 DAC adds, fits a parametric model of the loop to
it, computes a new coefficient set from the model and swaps it in. One round
runs from ``CAL_COMMAND`` to the swap without software.

Test sequence
~~~~~~~~~~~~~

The generator is a PRBS-15 Fibonacci register ``s[14:0]`` with polynomial
``x^15 + x^14 + 1``. One step computes ``f = s[14] ^ s[13]`` and then
``s = {s[13:0], f}``, and its output bit is ``f``. The generator takes eight
steps at every edge while ``CONFIG.prbs_enable`` is set, and ``dac_test`` bit
``j`` is the output of step ``j`` (step 0 first). While the enable is clear the
register holds ``PRBS_SEED`` and ``dac_test`` is zero. The first byte after the
enable is set is therefore the eight steps taken from the seed. A seed of zero
gives a sequence of zeros.

A test bit ``t = 1`` stands for +1 and ``t = 0`` for -1.

Capture
~~~~~~~

A round first captures ``N = 8 * NB`` residuals and ``N`` test bits, with
``NB`` from ``CAPTURE_LENGTH`` (1 to 1024 blocks). The capture starts at the
edge ``t0`` at which ``CAL_STATUS.busy`` rises. Test byte ``j`` (``j`` = 0 to ``NB - 1``) is the value of
``dac_test`` after edge ``t0 + j``. Residual block ``j`` is the output block of
the codes captured by the port register at edge ``t0 + A + j``, where ``A`` is
``CONFIG.analog_delay`` (0 to 31 cycles). Sample ``n = 8j + k`` of the capture
is lane ``k`` of block ``j``: ``r[n]`` is its residual and ``t[n]`` is bit
``k`` of test byte ``j``.

Residual block ``j`` is stored in residual memory ``j / 256`` at address
``j mod 256``, lane ``k`` in bits ``16k + 15`` to ``16k``. Test bytes ``4w`` to
``4w + 3`` form test-bit word ``w``, byte ``4w + i`` in bits ``8i + 7`` to
``8i``.

Correlation
~~~~~~~~~~~

For each lag ``L`` below the lag count ``Lmax`` (``LAG_COUNT``, 2 to 256) the
correlator forms

.. code-block:: text

   c[L] = sum over n = Lmax .. N-1 of  r[n] * (t[n-L] ? +1 : -1)

so every lag has ``N - Lmax`` terms and uses only stored test bits. ``c[L]`` is
a 32-bit signed sum, which cannot overflow (at most 8,192 terms of 2^15). It is
written to the correlation memory at address ``L``, sign-extended to 64 bits. A
capture with ``N <= Lmax`` writes ``c[L] = 0``.

Fit
~~~

The fit updates three model parameters, held in the core domain and readable
and writable by software: the loop pole ``af`` (Q2.14, 0 to 16383), the
stage-2 gain ``gf`` (Q2.14, signed) and the excess delay ``df`` (0 to 7).

.. code-block:: text

   last = min(7, Lmax - 2)
   peak = the smallest L in 0..last with |c[L]| largest
   gf   = sat16(gf + (c[peak] >> mu_gain))
   v    = af + (c[peak+1] >> mu_pole)
   af   = clamp(v, 0, limit)
   df   = peak

``mu_gain`` and ``mu_pole`` are the step sizes in ``STEP`` (0 to 31). Each is
one step of a sign-data LMS descent on the leakage response: the peak lag gives
the excess delay, the peak's height the gain error, and the next lag the pole
error.

``limit`` is the pole ceiling. In release 1.1 it is 16383. From release 1.2 it
is the round's copy of ``POLE_LIMIT`` (0 to 16383, reset 16383), and the
clamp compares the whole sum ``v``, never its low 14 bits: ``af`` 16000, a
limit of 12000 and a step of +500 give 12000. The same round sets the sticky
status bit ``pole_limited`` when

.. code-block:: text

   clamp(v, 0, 16383) > limit

that is, when its ``af`` is smaller than release 1.1's clamp would give. The
bit is cleared at the edge at which the next round starts, and by the core
reset. At the reset limit of 16383 it never sets, so at every reset value
release 1.2 computes exactly what release 1.1 computes.

The ceiling exists because the state format can't hold poles with ``A8`` near
511 (section Exact arithmetic). Software sets it below the pole at which its
own numerator leaves the state range, for example 16252 (``A8`` at most 480)
for the nominal ``(1, -2, 1)`` taps. The ceiling bounds ``af`` and ``A8``, with
``A8`` at most ``min(511, (pow8(limit) + 16) >> 5)``, but not ``a``, which the
calculator rebuilds from ``A8``. Every limit up to 6860 gives ``A8 = 0`` and
``a = 4466``, and a limit of 16000 gives ``A8 = 424`` and ``a = 16002``.

Only a round's fit applies the ceiling. A ``FIT_POLE`` written between rounds
above the limit is stored as written, and the next round's fit brings ``af``
back to at most its limit before the calculator reads it, so the calculator
itself has no clamp.

Coefficient calculator
~~~~~~~~~~~~~~~~~~~~~~

The calculator has one signed multiplier and computes the new set in this
order. ``rnd(v) = (v + 8192) >> 14`` rounds a product of two Q2.14 values back
to Q2.14, half up.

.. code-block:: text

   pow8(c) = s8, where s2 = rnd(c*c), s4 = rnd(s2*s2), s8 = rnd(s4*s4)
   A8      = min(511, (pow8(af) + 16) >> 5)
   goal    = 32 * A8
   c       = 0; for bit = 13 down to 0: if pow8(c + 2^bit) <= goal then c = c + 2^bit
   a       = c + 1 if c < 16383 and pow8(c+1) - goal < goal - pow8(c), else c
   p[0]    = a;  p[k] = rnd(p[k-1] * a) for k = 1..7
   b[i]    = sat16(rnd(gf * bnom[i])) for i < T
   g       = NOMINAL_GAIN
   d       = df

``A8`` is fixed first, because near ``a = 1`` one step of ``A8`` spans about
four codes of ``a``. The search then finds the largest code whose eighth power
does not exceed ``goal``, and ``a`` is that code or the next one, whichever
power lies nearer (the lower on a tie). For small ``A8`` many codes share one
power, and the search returns the largest of them (for ``A8 = 0`` it gives
``a = 4466``). Every fitted pole below about 0.42 (``af`` up to 6860) gives
``A8 = 0`` and the same ``a``, so the fit cannot move the filter's pole there. ``bnom[i]`` are the nominal taps in
``NUMERATOR[i]``. The calculator reads ``NOMINAL_GAIN`` and ``NUMERATOR`` as
they are in the cycle it uses them.

The writer then sends, in this order: ``b[0]`` to ``b[T-1]``, ``g``, ``a``,
``A8`` and ``d`` by broadcast, then ``p[k]`` to tile ``k`` for ``k`` = 0 to 7,
and requests the swap.

A round
~~~~~~~

``CAL_COMMAND.start`` runs capture, correlation, fit, calculation, write and
swap in that order, and ``CAL_STATUS.busy`` is set from the command until the
swap request has been raised. A round starts only while no round is busy and
no swap is pending. The fit parameters are updated once per round. The round
copies ``CONFIG.analog_delay``, ``CAPTURE_LENGTH``, ``LAG_COUNT``, ``STEP`` and,
from release 1.2, ``POLE_LIMIT`` when it starts and uses only the copies. A
write of ``POLE_LIMIT`` while a round is busy or a swap is pending is stored at
once and used by the next round. ``NUMERATOR`` and ``NOMINAL_GAIN`` are
read in the calculation phase, so an AXI reset during that phase makes the
round use their reset values from then on.

A test-bit word that the capture fills only in part is written with zeros in
its unused bytes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 904.224 ps
     - tiles, feeder, calibration, SRAMs, coefficient writer
   * - ``s_axi_aclk``
     - ``s_axi_aclk``
     - 1808.448 ps
     - AXI4-Lite slave and register file

``s_axi_aclk`` is divided from ``clk`` outside the block, and its rising edges
coincide with every other rising edge of ``clk``. The two are timed together,
and a path between them is a single-cycle path of ``clk``. Requests from the
AXI domain to core-domain state use a four-phase level handshake, so neither
side depends on which ``clk`` edge is also an ``s_axi_aclk`` edge. The AXI
slave sets a request's address, data and direction before it raises the
request and changes them only while the request is low. The core port takes
them at the first ``clk`` edge that sees the request, which is never an
``s_axi_aclk`` edge, and holds its response from the rise of acknowledge
until the request has fallen. An assertion in the core port checks that the
request's fields do not change at the edge that takes them, and one in the
top level checks that the response does not change at the ``s_axi_aclk`` edge
at which the slave takes it, unless the core reset acts there. The functional
SDC waives the hold check of these fields on their strength.

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Each
passes through a two-stage synchronizer on its own clock and then acts as a
synchronous reset, because the kit's scan flip-flops have no asynchronous
reset. Both clocks must run during a reset, and each reset must stay asserted
for at least four cycles of its clock. The tiles get the synchronized core reset
one edge later, from a register in the feeder band.

A core reset alone clears the tiles, the feeder, the capture, correlator, fit,
calculator and writer, swap pending, the fit parameters and
``pole_limited``. It loads
``PRBS_SEED`` into the test-sequence generator with ``dac_test`` at zero, so the
sequence starts again from the seed. The SRAM contents and the AXI register file are kept. The AXI slave
completes a core-domain access that is open when the core reset acts with
SLVERR (a write is lost with the state it was meant for), and accepts no new
transfer until the core reset has ended. It drops its request to the core at
the first ``s_axi_aclk`` edge at which it sees the core reset, whatever its
response handshake is doing, so that no request outlives the reset.

An AXI reset alone clears the register file and the slave. The raw
``s_axi_aresetn`` forces every READY and VALID output of the slave low at once,
before the synchronizer acts, so that no transfer is accepted or answered in
reset, and a transfer open at that moment gets no response. The core domain
keeps running: a calibration round goes on with the register values as they
now read, and the test sequence stops because ``prbs_enable`` clears. The
round's copies are core-domain state, so a round in flight keeps the pole
ceiling that it copied, while ``POLE_LIMIT`` itself reads 16383 again.

The slave holds every accepted transfer back until the synchronized AXI reset
can no longer miss it. Edges of ``s_axi_aclk`` are counted from the handshake
edge ``h``, at which VALID and READY were both high inside the slave (READY
rises inside the slave at edge ``h - 1``). A write to an AXI-domain register is loaded at
edge ``h + 3``, and the request of a core-domain access rises at edge
``h + 3``, so the core takes it at the following ``clk`` edge at the earliest.
The response is not held back. With ``r`` the first edge at which the
synchronizer's first stage holds the raw reset low, the synchronized reset
acts at edge ``r + 2`` and wins over a register write or a request at that
edge. A transfer is therefore cancelled when ``r <= h + 1`` and takes effect
when ``r >= h + 2``.

A raw reset that falls after edge ``h - 1`` and no later than edge ``h`` hides
the handshake from the master. It is sampled at ``h``, or at ``h + 1`` when that
sample goes metastable and resolves high, so the hidden transfer never has an
effect. A fall after ``h`` that is first sampled at ``h + 1`` cancels the
transfer too, although the master saw it accepted. A later fall lets the
transfer take effect without a response: a register write is cleared again by
the reset at ``r + 2``, and a core-domain request that the core has taken
completes in the core.

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the
tester's 100 MHz clock, ``scan_en`` and ``test_mode`` are 1, every clock gate is
open through its test enable and every flip-flop except the spare cells' is on
a scan chain: four chains in each tile and four in the top.

Identification and spare cells
------------------------------

``ID`` holds the identification 0x444346 in bits 31 to 8 and the revision in
bits 7 to 0. The upper 24 bits are constants of the register file's read
multiplexer. Each revision bit comes from its own pair of tie cells, one TIEHI
and one TIELO, and its net is wired to the TIEHI when the bit is 1 and to the
TIELO when it is 0. The revision is 0x02 in releases 1.2 and 1.3, which have
the same function and register map, and 0x01 in releases 1.0 and 1.1. A later
change made in metal alone sets its own revision by moving bit nets between
the cells of their pairs, without a change to the base layers.

Both levels also carry spare cells for such changes. They have no function.
Their inputs are tied low and their outputs left open, their flip-flops get no
clock and are on no scan chain, and nothing else in the design connects to
them.
