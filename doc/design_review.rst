Design review
=============

Recorder-DCF has been reviewed twice by engineers who had no part in the
documents under review. The plan was reviewed before design work, and its nine
findings (R1 to R9) were fixed. The specification and the interface
description, which fix the arithmetic, the cycle schedule, the swap, the
resets, the calibration and the register map, were then reviewed in the same
way. We worked concrete cases through both documents, recomputed their ranges
and depths, and kept only faults that a failing case shows (S1 to S8).

A second review of the plan, by reading alone, raised five cases (P1 to P5),
which we worked through the specification and the RTL as they stood. Four held
for the plan, and P3 and P5 were already handled by the specification.

R3, R8 and R9 are layout findings, and their fixes are described with the
floorplan and the clock plan.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 14 32 8 30 16

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1. Block state paired with the wrong block
     - With ``a`` = 0.5 and an impulse into lane 0 of block 0, combining block
       ``m`` with the states that block ``m`` itself produces gives
       ``w2[0]`` = 1.035 instead of 1 and ``w2[8]`` = 0.00026 instead of
       0.035.
     - high
     - Block ``m`` combines with ``W1`` and ``W2`` of block ``m - 1``. Tile 7's
       return register loads them at edge 23 and tile ``k``'s at ``30 - k``,
       and ``W2`` follows ``W1`` by two edges (specification, sections Signal
       processing and Pipeline and cycle schedule).
     - ``test=impulse`` and ``test=workload`` against the model on every lane,
       with FIGURE latency_cycles. ``make model``.
   * - R2. Swap pending kept in the AXI domain
     - A swap is requested and ``rst_n`` alone is asserted ten cycles later.
       The tag is cleared, an AXI-domain flag never clears, and every later
       shadow write is refused. With ``s_axi_aresetn`` alone the flag clears
       while the tag is in flight, and tile 0 runs on a mix of old and new
       coefficients.
     - high
     - Swap pending is a core-domain level in the coefficient writer. The
       request sets it, and it clears the edge after the tagged block leaves
       the output registers or when the core reset acts. While it is set every
       coefficient word and swap request is refused (specification, section
       Coefficients and the swap).
     - ``test=swap_core_reset``, ``test=swap_axi_reset``,
       ``test=swap_sequence``.
   * - R3. Strip clock matched to the wrong arrival
     - The trunk from the south-edge clock pin to the tile clock pins takes
       about 200 ps at SS. A strip tree matched only to the tiles' own
       insertion puts the strip registers about 200 ps early, against the
       100 ps skew limit, and feeder-to-window paths miss hold by about 100 ps
       at FF.
     - high
     - The strip tree and the ``s_axi_aclk`` tree are matched to the trunk
       plus the tile's insertion delay, at SS and FF.
     - Flat skew script over every register and SRAM clock pin at SS and FF.
       Flat hold of the feeder-to-tile paths. Own checks on the final
       databases: 86.2 ps SS and 60.7 ps FF over the row, top-to-tile hold
       +62.3 ps at FF.
   * - R4. Block pole power too coarse for the pole it must follow
     - Near ``a`` = 1 one step of ``A8`` spans four codes of ``a``. Code 16382
       gives ``a^8`` x 512 = 511.5, which rounds to 512 and overflows Q1.9, and
       the block states then decay at another rate than the in-block chains.
       At ``a`` = 0.99 the DC gain is 2% low.
     - medium
     - The calculator fixes ``A8`` first, saturated at 511, and derives ``a``
       and ``p[k]`` from it. The filter is defined by the block-form equations
       with the stored values (specification, sections Exact arithmetic and
       Coefficient calculator).
     - ``make model`` (calculator over pole codes near 1).
       ``test=calibration``.
   * - R5. AXI handshakes live on after reset asserts
     - ``s_axi_aresetn`` falls just after an edge. The synchronous reset acts
       two edges later, and meanwhile BVALID or RVALID stay high and READY
       can accept a transfer that the reset then drops without a response.
     - medium
     - The raw ``s_axi_aresetn`` forces every READY and VALID output low at
       once. A core-domain access open when the core reset acts completes with
       SLVERR, and no transfer is accepted until the core reset has ended
       (specification, section Clocks, resets and modes, and interface
       description, section Accesses that meet).
     - ``test=core_reset_traffic`` and ``test=axi_reset_traffic``, with an
       access in the first cycle after each reset ends, the AXI reset
       falling just before an edge at which a write is offered, and one reset
       of each domain at exactly the minimum of four cycles.
   * - R6. The stage-1 delay had no path into the tiles
     - As a register field, ``d`` would change under running traffic at an
       AXI reset alone, and a write of ``d`` would land on an arbitrary block.
     - medium
     - ``d`` is coefficient index 20, written through the chain and swapped
       with the rest of the set (specification, section Coefficient sets).
     - ``test=swap_sequence``, changing ``d`` with a swap and checking every
       lane around it.
   * - R7. Test bits missing for long lags
     - With 8,192 residuals and 8,192 stored test bits, lag 255 needs bits sent
       before the capture. The sum loses 255 terms, which the fit reads as a
       pole about 2 codes low (19 codes with a capture of 1,024 samples).
     - medium
     - Lag ``L`` sums residuals ``n`` from ``Lmax`` to ``N - 1``, so every lag
       has ``N - Lmax`` terms and uses only stored bits (specification, section
       Correlation).
     - ``make model`` (correlator against a direct sum).
       ``test=calibration``.
   * - R8. Clock pin under the SRAM group
     - The middle of the south edge lies under the four residual SRAMs, which
       block M1 to M4 for 84 um, so no port buffer can stand near the pin.
     - low
     - ``clk`` enters through the logic channel nearest the middle of the SRAM
       group, with its port buffer there.
     - Flow run. Top floorplan picture and the port buffer's position in the
       placed database. Top routing, second pass: the buffer stands at
       (186.516, 1.080) um in the channel between residual SRAMs 2 and 3.
   * - R9. One channel can't serve four SRAM pin edges
     - Each residual SRAM has all 267 signal pins on one 84 um edge, so one
       channel can face at most two macros. That channel holds some 534
       boundary registers and the hold delay of about 276 inputs (55 ps each
       at FF).
     - low
     - The SRAMs stand as mirrored pairs, each pair facing one channel sized
       for its registers and hold buffers, and the hold buffers are counted in
       the top's cell estimate.
     - Flow run. Top placement channel widths and the hold-buffer count after
       repair. Top routing, second pass: channels 12.224, 12.224 and 8.920 um,
       3,969 hold buffers, 545, 546 and 91 of them in the three channels.
   * - S1. Block-form terms wrap while the cascade stays in range
     - ``a`` = 15363 and ``A8`` = 306 (the calculator's result for
       ``FIT_POLE`` = 0x3C00), ``b[i]`` = +2 and -2 alternately on 12 taps, and
       ``v2`` = +7 and -7 alternately. The per-sample states stay below 89
       and the output about 11,455 in magnitude, but
       ``u[k] = W2 + (k+1) * W1`` reaches 748 (1.46 times the range) and
       wraps, so lanes 5 to 7 give 32,767 from block 2 on. With 16 taps
       ``q[7]`` also wraps (613). The nominal numerator (1, -2, 1) at
       full-scale codes reaches only a quarter of the range.
     - low
     - The 20-bit links of the plan are kept, and the specification states
       that the block form follows the cascade only while ``|W2| + 8 |W1|``
       and ``|q[k]|`` stay below 2^19, so the nominal taps must keep the
       stage-2 gain inside it (section Exact arithmetic). Widening ``ps1`` and
       ``ps2`` to 22 and 25 bits and the combine to 16 x 24 would remove the
       limit at the cost of link pins and the combine's timing.
     - ``make model`` (block form against the per-sample cascade wherever the
       cascade stays in range). ``test=extremes`` with this case.
   * - S2. Round parameters read while the round runs
     - A round with ``CAPTURE_LENGTH`` = 64 is at capture block 40 when
       software writes 16. The write is accepted, and the specification says
       neither when the length is read nor how the capture ends. One reading
       stops at block 41 while the correlator takes ``N`` = 128, another runs
       past block 1,023 waiting for block 15. An AXI reset alone during the
       calculation clears ``NUMERATOR``, so the round swaps in ``b`` = 0 for
       the taps read after the reset, and the bench can't tell which.
     - medium
     - The round copies ``analog_delay``, ``CAPTURE_LENGTH``, ``LAG_COUNT``
       and ``STEP`` when it starts and uses only the copies, so a write during
       a round acts on the next one. ``NUMERATOR`` and ``NOMINAL_GAIN`` are
       read in the calculation phase, and an AXI reset then gives their reset
       values from that point on, which the specification now states
       (section A round).
     - ``test=calibration`` with writes of ``CAPTURE_LENGTH`` and
       ``LAG_COUNT`` during a round. ``test=axi_reset_traffic`` with the AXI
       reset during a capture and during a calculation.
   * - S3. Core-domain request left standing across a core reset
     - A write of ``CAL_COMMAND`` with ``start`` set is accepted, and the core
       reset acts before the core takes the request. The slave answers SLVERR
       and the master holds BREADY low for 20 cycles. A four-phase requester
       keeps its request up until it sees the acknowledge, so the request is
       still high when the core leaves reset, and the core starts a round that
       software was told had failed. With ``COEF_WRITE`` a word enters the
       chain in the same way.
     - medium
     - The slave drops its request at the first ``s_axi_aclk`` edge at
       which it sees the core reset, whatever the state of the response
       handshake. The core reset lasts at least four ``clk`` cycles, so the
       request is low before the core leaves reset (specification, section
       Clocks, resets and modes).
     - ``test=core_reset_traffic`` with BREADY held low across the end of the
       reset, then ``CAL_STATUS`` and ``CHAIN_RETURN`` read back.
   * - S4. Two rules for the pole code
     - ``FIT_POLE`` = 0x2000 gives ``A8`` = 2 and a goal of 64. The search in
       the calculator keeps the largest code whose eighth power does not
       exceed 64 (8198), while "ties to the smaller code" picks the smallest
       code whose eighth power equals 64 (8183). The two readings differ for
       33 values of ``A8`` (0 to 85), so a model and an RTL written from
       different sentences disagree bit for bit.
     - low
     - The specification now describes ``a`` as the search computes it, the
       largest code whose rounded eighth power does not exceed ``32 * A8``, or
       the next code when that one is strictly nearer (section Coefficient
       calculator).
     - ``make model``. ``test=calibration`` with ``FIT_POLE`` = 0x2000.
   * - S5. Fitted pole has no effect below 0.42
     - Every ``af`` from 0 to 6,860 gives ``A8`` = 0 and ``a`` = 4,466
       (0.2726), and the next value of ``A8`` moves ``a`` to 7,526 (0.4594).
       A fit step on a pole in that range changes nothing in the filter.
     - low
     - None in the arithmetic. ``A8`` is 10 bits by requirement, and deriving
       ``a`` from ``A8`` is what keeps the block and in-block decays equal near
       1 (R4), where ``a`` moves in steps of about 6 codes at 0.9375. The
       specification states the limit (section Coefficient calculator).
     - ``make model`` (calculator over every ``af``).
   * - S6. Refusal rules overlap
     - A write with ``wstrb`` = 4'b0011 to the unmapped address 0x00F0 can get
       SLVERR by the strobe rule or DECERR by the map. A write of
       ``SWAP_REQUEST`` with ``request`` clear while a swap is pending can get
       OKAY ("does nothing") or SLVERR (refusal table), and so can
       ``CAL_COMMAND`` with ``start`` clear while a round is busy.
     - low
     - The interface description states the order (section AXI4-Lite
       slave). An unmapped address gives DECERR, then a read-only target or a
       partial strobe gives SLVERR, and then the core-domain refusals apply
       to every write of those addresses whatever its data.
     - ``test=registers``.
   * - S7. Unused bytes of the last test-bit word
     - With ``CAPTURE_LENGTH`` = 5, test-bit word 1 holds byte 4 in bits 7 to
       0, and nothing defines bits 31 to 8. The test-bit SRAM has no write
       mask, so the whole word is written with whatever the capture holds, and
       a read at 0x2004 can't be checked.
     - low
     - Bytes past ``NB - 1`` in the last word are written as zero
       (specification, section A round).
     - ``test=calibration`` with ``CAPTURE_LENGTH`` = 5 and a read of the
       test-bit window.
   * - S8. Gated registers miss the core reset
     - The core reset clears every core-domain register, yet the delay stages
       past the strap's tap and the block update of tiles 0 to 6 are
       clock-gated off. With a synchronous reset a gated register keeps its
       power-up value, so tile 0's ``W1`` and ``W2`` stay unknown after reset
       in a four-state simulation. No output shows it, but the two statements
       can't both hold.
     - low
     - Every clock gate is enabled while the core reset is active
       (specification, section Pipeline and cycle schedule).
     - Four-state reset simulation, with every register checked after reset.
   * - P1. Block-state rounding holds the states away from zero
     - ``A8`` = 511, ``W1`` = -1000 and zero codes. ``(A8 * W1) >> 9``
       rounds toward minus infinity, so ``W1`` sticks at any value from -1 to
       -511, and ``W2`` gains ``8 * P`` every block and leaves the state range.
       Round half up sticks at +256 instead. The model copied the rounding, so
       every comparison passed.
     - high
     - Each block loop keeps the 9 fraction bits that it drops (residues
       ``R1`` and ``R2``) and adds them into the next update, so zero input
       takes both states to exactly zero for every ``A8``. The in-block shifts
       of the numerator and the chain hops now round half up, because the
       loops integrate their bias with a gain near ``1/(1-a)^2`` (a ``w2``
       bias of about -6.5 at ``A8`` = 480 with floor rounding). Section Exact
       arithmetic.
     - ``make model`` (decay to zero from both signs at ``A8`` = 511, 480 and
       0; loop fixed points; mean bias at ``A8`` = 480). ``test=decay``.
   * - P2. Offset between the two clock ports
     - ``s_axi_aclk`` comes from a divider outside the block. If it reaches
       its port 60 ps after ``clk`` at FF, a 30 ps path from a core register
       to a register-file flop misses hold, while block sign-off puts both
       port edges at the same instant.
     - medium
     - The interface note sets a limit of 50 ps between the two clock ports,
       either way round, at every corner. Both SDCs add it as inter-clock
       uncertainty on setup and hold, in func and shift.
     - ``signoff`` timing of the top in both modes at SS and FF.
   * - P3. Software swaps in a half-written calculator set
     - The calculator has sent the new ``A8`` and ``a`` and is still computing
       ``p[k]``. Software writes a tap and requests a swap, and the tiles
       switch to a mixed set.
     - high
     - Already handled. The core port refuses every ``COEF_WRITE``,
       ``SWAP_REQUEST`` and ``CAL_COMMAND`` while a round is busy or a swap is
       pending, and the round's swap request sets pending in the cycle in
       which busy clears. ``CAL_STATUS.calibration_owner`` now shows the
       ownership.
     - ``test=calibration`` and ``test=registers`` (refusals with SLVERR and
       the ownership bit).
   * - P4. A handshake hidden by the AXI reset still reaches the core
     - ``s_axi_aresetn`` falls while READY is high inside the slave. The
       master sees no transfer. If the synchronizer's first stage resolves one
       edge late, the synchronized reset acts at ``h + 3``, but the slave
       raised the core request (or loaded the register) at ``h + 2``.
     - medium
     - The slave loads a register and raises a core request at ``h + 3``, the
       last edge at which a late synchronized reset can act, and the reset
       wins there (specification, section Clocks, resets and modes).
     - ``test=axi_reset_hidden`` (the reset dropped just after the handshake
       edge, for a swap request and a register write).
   * - P5. Return register pairs ``W2`` of block ``m - 1`` with ``W1`` of
       block ``m + 1``
     - ``W1`` of block ``m`` is written at edge 21 and ``W2`` at 23, so at
       edge 23 the ``W1`` register already holds block ``m + 1``.
     - high
     - Already handled. The specification delays ``W1`` by two registers ahead
       of tile 7's return register, and the model combines block ``m`` with
       the states at the end of block ``m - 1`` from the block equations.
     - ``make model`` (an impulse in each lane against a per-sample cascade at
       ``a`` = 0.5). ``test=impulse``.

Release 1.2: the pole ceiling
-----------------------------

The pole ceiling of release 1.2 changes the register map, the fit and the
round. It was reviewed in the same way before work on it began, by an engineer
who had no part in it, hunting failures at limits, errors and mode changes.
Each finding was fixed in the specification and the interface description
before the patch was written. Release 1.3 folds the change into the main RTL,
model and bench, so the tests below now run in the main build.

.. list-table::
   :header-rows: 1
   :widths: 14 32 8 30 16

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - E1. Limit cleared apart from the numerator it protects
     - Software sets the ``(1, -2, 1)`` numerator and a limit of 16252. A
       limit held in the core domain would return to 16383 on a core reset
       alone while the AXI-domain numerator stays, so the next round fits up
       to ``A8 = 511``, the states wrap, and ``pole_limited`` stays low.
     - high
     - ``POLE_LIMIT`` is an AXI-domain register, copied by the round when it
       starts as ``STEP`` is. An AXI reset clears it with the numerator, and a
       core reset clears neither (specification, sections A round and Clocks,
       resets and modes).
     - bench ``core_reset_traffic`` (core reset in mid-round, then a round
       held at 9000) and ``axi_reset_traffic`` (AXI reset in mid-round, the
       round keeps its copy)
   * - E2. Status and address break release 1.1 at reset values
     - At the reset limit 16383, ``FIT_POLE`` 16300 and a step of +200
       saturate at 16383 in both releases, and a flag set whenever the clamp
       acts would read 1 where release 1.1 reads 0. The release 1.1 bench
       probes 0x001C and 0x00A0 as unmapped.
     - high
     - ``pole_limited`` is set only when the fit gives less than release
       1.1's clamp to 0 .. 16383 would. The register is at 0x0024. The ID's
       revision and the new word are the only differences at reset values.
     - every release 1.1 bench run on the main design, and the limit 16383
       round of ``registers``
   * - E3. The bench's round model clamps at 16383
     - Limit 12000, ``FIT_POLE`` 11900, step +500: the design gives ``af``
       12000, ``A8`` 42 and ``a`` 11986, a model clamped at 16383 gives 12400,
       55 and 12397. The stream cases load coefficients by ``COEF_WRITE`` and
       can't test the ceiling.
     - high
     - The bench's round model takes the round's limit and checks
       ``pole_limited``. The reference model takes the limit, and both are
       held to one table of (``af``, step, limit).
     - model tests and the table in ``make model``; the main bench's
       cross-check of the table in ``calibration``, with 16000 / 12000 / +500
       giving 12000
   * - E4. A second clamp in the calculator is dead logic
     - The fit writes ``af`` at the end of its phase and ``FIT_POLE`` writes
       are refused while a round is busy, so a clamp at the calculator never
       acts and its mutants can't be caught.
     - low
     - The clamp is in the fit alone.
     - mutants of the main top configuration, the fit among them
   * - E5. The pole ``a`` can exceed the limit
     - ``a`` is rebuilt from the rounded ``A8``. Every limit up to 6860 gives
       ``A8 = 0`` and ``a = 4466``, and a limit of 16000 gives ``A8 = 424`` and
       ``a = 16002``.
     - low
     - The specification states that the ceiling bounds ``af`` and ``A8``,
       not ``a``, with these figures.
     - ``registers`` rounds at limits 0 and 6860, ``calibration`` rounds at
       12000 and 16000

Release 1.3: a new base with spare cells
----------------------------------------

Release 1.3 rebuilds both levels from synthesis with release 1.2's function,
spare cells at both levels and a revision field that a change in metal alone
can set. Its plan was reviewed in the same way before work on it began, and
each finding was fixed in the plan. That review numbered its findings S1 to
S4, which the specification review above already uses, so we write them
S1 (release 1.3) to S4 (release 1.3) wherever they are cited.

.. list-table::
   :header-rows: 1
   :widths: 14 32 8 30 16

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - S1 (release 1.3). Spare flops as planned fail the flow's own checks
     - Each spare flop has its clock, data and scan pins tied, is placed
       before the logic and is marked dont_touch. The placement check then
       fails on ``check_setup``'s unclocked register pins, the tile's scan
       check fails 36 flops whose SE is not on ``scan_en`` and which are on
       no chain, the scan stitcher stops on a tied SI ("already on a
       chain"), the row's skew check fails 348 unclocked clock pins, and a
       dont_touch flop stops the tree builder (ODB-0370).
     - high
     - Spares are made after scan stitching and global placement and fixed
       where they stand. Gates and tie cells are dont_touch and flops are
       not. The own scan, clock and constraint checks cover every flop
       except ``spare_*``, and each says why.
     - Placement and scan checks (``check_placed.tcl``,
       ``check_floorplan.tcl``) of the tile in CI and of the top in
       ``make signoff``, and the own checks ``clock_skew``, ``scan_shift``
       and ``utilization``, all with spares in, pass in the release 1.3
       run. Each exclusion was seen to fail with one cluster left off it
       (run record Own checks on bad inputs).
   * - S2 (release 1.3). The spare mix can't make the change it is sized for
     - One cluster of 2 flops and 11 gates was meant to serve 30 gates and
       4 flops, and ASAP7 has no 2-input mux. A 30 um circle reaches 4
       clusters (8 flops, 44 gates, 4 buffers), while a 14-bit field like
       ``POLE_LIMIT`` needed 14 flops, about 45 gates and, in release 1.2,
       2.3 hold buffers for each new flop. A metal change adds no cell and
       swaps no threshold voltage.
     - high
     - A cluster holds 17 cells, two ``BUFx2`` and two ``HB1xp67`` delay
       cells among them, and an AO22 with an inverter stands in for the mux.
       A bank of eight clusters around the register file holds one 16-bit
       field with its logic and hold delay.
     - Own check ``spares`` (``make checks``), which lists the spare cells
       within 30 um of the register file by type.
   * - S3 (release 1.3). The top's cluster areas leave out the north band
       and the side margins
     - The ``dec_*`` port buffers lie in a 4 um band under the north edge,
       138 um above the feeder band, and the east and west margins hold the
       coefficient chain's registers beside tiles 7 and 0, 33 to 47 um from
       the feeder band. No cluster area of the plan reached them, and a
       9 x 3 grid over the strip alone already needed 27 clusters.
     - medium
     - The top's grid covers the strip and the feeder band, six clusters run
       along the north band and one stands in each side margin. A cluster is
       added wherever a cell is still more than 29 um from every cluster.
       The register file's bank is in addition to these.
     - Own check ``spares``: the distance from every standard cell to its
       nearest cluster, at most 15 um in the tile and 30 um in the top.
   * - S4 (release 1.3). The main build's four-state check expects release
       1.1's ID
     - The four-state check expected 0x44434601 unless told otherwise, and
       only the release 1.2 ECO's target passed 0x44434602. ``make signoff``
       of a main build with ID 0x44434602 then fails, as release 1.2's first
       run did.
     - low
     - Every check of the main build expects 0x44434602. A later metal
       change's checks pass that change's own revision.
     - Own check ``four_state`` in the release run.

The bench of release 1.3 is release 1.2's bench patch folded in, with the
pole table read from ``tests/cases``, and one more check. The five-block
round of ``calibration`` writes ``NOMINAL_GAIN`` once ``CAL_STATUS`` shows the
write phase, and the swapped-in set must keep the old gain, because the
calculator reads the gain only in the calculation phase. It catches a phase
register that reports the write phase while the calculation still runs, a
mutant that survived the draw of the ceiling's modules (run record Top
mutants of release 1.3).

Checked without a fault
-----------------------

These recomputations agree with the specification:

- Every link and alignment depth follows from the edge table. ``x`` waits
  ``2k`` registers, ``q`` waits ``23 - 3k``, ``v1`` waits ``27 - k``, the
  difference waits ``k`` and tile 7's ``W1`` waits 2. All eight output
  registers load at edge 34, so the latency is 34 cycles against the 44
  allowed.
- In exact arithmetic the block form with the states of block ``m - 1`` is the
  cascade of the two sections, including the ``8 * P`` term of ``W2``.
- ``x`` reaches at most 2^18 codes against the 2^19 of its format, and
  ``c[L]`` at most 2^28 against 2^31. The wrap of ``Z`` is harmless because
  ``Z`` is only added before the next wrap.
- A coefficient word needs 8 edges from the writer to tile 0's chain register
  and a ninth to ``CHAIN_RETURN``. The swap tag was traced through the
  numerator and the selection of ``d`` (edge 4), both hops, the ``W1`` and
  ``W2`` loops (edges 21 and 23), the combine and the gain stage. The last copy
  from a shadow set for the tagged block is at tile 0's gain stage (edge 32),
  and swap pending clears at edge 35.
- The correlator reads test bits ``n - L`` from 1 to ``N - 1`` only, and the
  fit reads ``c[peak + 1]`` with ``peak + 1`` at most ``Lmax - 1``.
- Each hop of the four-phase handshake is a single-cycle path of ``clk`` in
  either phase of ``s_axi_aclk``. An acknowledge that falls at the first
  ``clk`` edge after the request falls is low before the slave's next
  ``s_axi_aclk`` edge, so the next request can't meet a stale acknowledge.
- The tile's south edge carries 113 pins (129 at 16 taps) on 36 um, with about
  750 M5 tracks. East and west carry 108 link pins each on 108 um, with 2,250
  M4 tracks, and north carries 17.
