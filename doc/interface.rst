Recorder-DCF interface
======================

This is what an integrator and a testbench see of Recorder-DCF: the ports of
both levels, the register map and the outcome of every access that can meet
another on one address or resource. Arithmetic and the cycle schedule are in
the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 904.224 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core-domain reset, active low, at least 4 cycles
   * - ``adc_stage1``
     - in
     - 32
     - ``clk``
     - south
     - stage-1 codes, lane ``k`` in bits ``4k+3`` to ``4k``
   * - ``adc_stage2``
     - in
     - 32
     - ``clk``
     - south
     - stage-2 codes, lane ``k`` in bits ``4k+3`` to ``4k``
   * - ``dac_test``
     - out
     - 8
     - ``clk``
     - south
     - test bits to the stage-1 DAC, bit ``k`` with lane ``k``
   * - ``dec_data``
     - out
     - 128
     - ``clk``
     - north
     - output samples, lane ``k`` in bits ``16k+15`` to ``16k``
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - north
     - ``dec_data`` holds block 0 or a later block
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - east
     - AXI clock, ``clk`` divided by two, rising edges aligned
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - east
     - AXI-domain reset, active low, at least 4 cycles
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 16, 1, 1
     - ``s_axi_aclk``
     - east
     - write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``s_axi_aclk``
     - east
     - write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``s_axi_aclk``
     - east
     - write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 16, 1, 1
     - ``s_axi_aclk``
     - east
     - read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``s_axi_aclk``
     - east
     - read data channel
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 each
     - shift clock
     - south
     - chains ``4k`` to ``4k+3`` run through tile ``k``, 32 to 35 through the
       top

Stream
~~~~~~

The codes on ``adc_stage1`` and ``adc_stage2`` are captured at every rising
edge of ``clk``. The samples of the codes captured at edge ``e`` are on
``dec_data`` after edge ``e + 33``, all eight lanes together, so the latency is
34 cycles and the throughput eight samples per cycle. ``dec_valid`` rises with
block 0, the first block captured after the core reset ends, and stays high
until the next core reset. While it is low ``dec_data`` is zero.

``dac_test`` is zero while ``CONFIG.prbs_enable`` is clear and otherwise
carries eight new test bits after every edge, as the specification defines.

AXI4-Lite slave
---------------

The slave has a 16-bit byte address and 32-bit data. Address bits 1 and 0 are
ignored. It handles one transfer at a time:

- A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
  high while the slave is idle. ``s_axi_awready`` and ``s_axi_wready`` are then
  high together for one cycle.
- A read is accepted when ``s_axi_arvalid`` is high while the slave is idle,
  with ``s_axi_arready`` high for one cycle.
- When a write and a read can both be accepted in the same cycle, the write is
  taken first.
- The slave is idle again after the response handshake (``bvalid`` and
  ``bready``, or ``rvalid`` and ``rready``).
- A write with ``s_axi_wstrb`` other than ``4'b1111`` writes nothing and
  returns SLVERR.
- An AXI-domain register answers on the first ``s_axi_aclk`` edge after
  acceptance. A core-domain access answers within 16 ``s_axi_aclk`` cycles.
- An accepted transfer is held in the slave before it takes effect, so that
  an AXI reset can still cancel it. The specification gives the edges
  (section Clocks, resets and modes).

Responses are OKAY (``2'b00``), SLVERR (``2'b10``) for a refused access and
DECERR (``2'b11``) for an address that is not mapped. The rules apply in this
order: an unmapped address gives DECERR, then a write to a read-only register
or window, or with a partial strobe, gives SLVERR, and then the core-domain
refusals below apply whatever the written data. Read data is zero with
SLVERR and DECERR, and in every bit that the map does not define.

Register map
------------

Registers of the AXI domain are cleared by the AXI reset, those of the core
domain by the core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - bits
     - reset
   * - 0x0000
     - ``ID``
     - RO
     - AXI
     - 31..8 identification 0x444346, 7..0 revision from tie cells (1 in
       releases 1.0 and 1.1, 2 in releases 1.2, 1.3 and 1.3.1)
     - 0x44434601 (1.0, 1.1), 0x44434602 (1.2, 1.3, 1.3.1)
   * - 0x0004
     - ``CONFIG``
     - RW
     - AXI
     - 0 ``prbs_enable``, 12..8 ``analog_delay``
     - 0
   * - 0x0008
     - ``PRBS_SEED``
     - RW
     - AXI
     - 14..0 seed
     - 0x7FFF
   * - 0x000C
     - ``CAPTURE_LENGTH``
     - RW
     - AXI
     - 10..0 blocks; 0 acts as 1, above 1024 as 1024; reads back as written
     - 1024
   * - 0x0010
     - ``LAG_COUNT``
     - RW
     - AXI
     - 8..0 lags; below 2 acts as 2, above 256 as 256; reads back as written
     - 256
   * - 0x0014
     - ``STEP``
     - RW
     - AXI
     - 4..0 ``mu_gain``, 12..8 ``mu_pole``
     - 0x0808
   * - 0x0018
     - ``NOMINAL_GAIN``
     - RW
     - AXI
     - 15..0 ``g`` for the calculator, Q2.14
     - 0x4000
   * - 0x0024
     - ``POLE_LIMIT``
     - RW
     - AXI
     - 13..0 ceiling of ``af``, from release 1.2 (unmapped in 1.0 and 1.1)
     - 0x3FFF
   * - 0x0040 + 4i
     - ``NUMERATOR[i]``, i < T
     - RW
     - AXI
     - 15..0 ``bnom[i]``, Q2.14
     - 0
   * - 0x0080
     - ``CAL_COMMAND``
     - WO
     - core
     - 0 ``start``
     -
   * - 0x0084
     - ``CAL_STATUS``
     - RO
     - core
     - 0 ``busy``, 1 ``swap_pending``, 2 ``calibration_owner``, 3
       ``pole_limited`` (from release 1.2, 0 before), 6..4 ``phase``
     - 0
   * - 0x0088
     - ``FIT_POLE``
     - RW
     - core
     - 13..0 ``af``
     - 0x3C00
   * - 0x008C
     - ``FIT_GAIN``
     - RW
     - core
     - 15..0 ``gf``
     - 0x4000
   * - 0x0090
     - ``FIT_DELAY``
     - RW
     - core
     - 2..0 ``df``
     - 0
   * - 0x0094
     - ``COEF_WRITE``
     - WO
     - core
     - 24 broadcast, 23..21 tile, 20..16 index, 15..0 data
     -
   * - 0x0098
     - ``SWAP_REQUEST``
     - WO
     - core
     - 0 ``request``
     -
   * - 0x009C
     - ``CHAIN_RETURN``
     - RO
     - core
     - 25..0 last strobed word out of tile 0
     - 0
   * - 0x2000 + 4w
     - test-bit window, w < 256
     - RO
     - core
     - test-bit word ``w``
     -
   * - 0x3000 + 8L + 4h
     - correlation window, L < 256
     - RO
     - core
     - half ``h`` of correlation word ``L`` (``h = 0``: bits 31..0)
     -
   * - 0x4000 + 16j + 4s
     - residual window, j < 1024
     - RO
     - core
     - bits ``32s+31`` to ``32s`` of residual block ``j``
     -

The revision in ``ID`` comes from tie cells, not from a register, so a later
change made in metal alone can give it another value (specification, section
Identification and spare cells). Releases 1.2, 1.3 and 1.3.1 read the same
``ID``, because software sees the same register map and behaviour in each.

``phase`` is 0 idle, 1 capture, 2 correlation, 3 fit, 4 calculation, 5 write
and 6 swap. Phase 6 is shown only in the cycle after busy clears. Phase reads 0
for the rest of the round's swap and while software's swap is pending, and
``calibration_owner`` tells the two apart. ``calibration_owner`` is 1 while a
round owns the shadow sets, that is while ``busy`` is set and while the round's
own swap is pending. It is 0 while a swap that software requested is pending. ``pole_limited`` is set by a
round whose fit was held by the pole ceiling and cleared when the next round
starts (specification, section Fit). ``NUMERATOR[i]`` for ``i``
from T to 15, and every address not in the table, is unmapped. A write to an RO
register or window returns SLVERR. A read of a WO register returns zero with
OKAY.

``COEF_WRITE`` sends one coefficient word with its strobe set into the chain.
``SWAP_REQUEST`` with ``request`` set asks for a swap, and with ``request``
clear does nothing. ``CAL_COMMAND`` with ``start`` set starts a round, and with
``start`` clear does nothing.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``COEF_WRITE`` or ``SWAP_REQUEST`` while swap pending is set
     - SLVERR, nothing sent or requested
   * - ``COEF_WRITE``, ``SWAP_REQUEST``, ``CAL_COMMAND`` or a write of a
       ``FIT_*`` register while a round is busy
     - SLVERR, nothing written; the calculator keeps the chain
   * - ``CAL_COMMAND`` while swap pending is set
     - SLVERR, no round starts
   * - read of an SRAM window while a round is busy
     - SLVERR, data zero; capture and correlation own the memories
   * - read of an SRAM window while idle
     - OKAY, the stored word
   * - write of ``NOMINAL_GAIN`` or ``NUMERATOR[i]`` during calculation
     - the calculator uses the value that the register holds in the cycle it
       reads it, so the old or the new value may be used
   * - write and read offered in the same cycle
     - the write is accepted first
   * - core reset while a core-domain access is open
     - the access completes with SLVERR; a write is lost
   * - core reset active
     - no READY is raised until the core reset has ended
   * - AXI reset at any time
     - READY and VALID outputs low at once, and an open transfer gets no
       response
   * - AXI reset in the edges after a handshake
     - the transfer is cancelled or takes effect as the specification's
       section Clocks, resets and modes gives it; a handshake that the reset
       hid from the master never has an effect, and a core-domain request
       already taken by the core completes there
   * - ``COEF_WRITE`` and a calculator word in the same cycle
     - can't occur, since software's words are refused from the edge at which
       ``busy`` rises
   * - ``CAL_COMMAND`` in the cycle in which a round raises its swap request
     - SLVERR; swap pending is set in the same cycle in which busy clears, so
       no cycle reads idle between a round and its swap
   * - write of ``POLE_LIMIT`` while a round is busy or a swap is pending
     - OKAY; the register takes the value at once, the round in flight keeps
       the copy that it took at its start, and the next round uses the new
       value
   * - AXI reset during a round
     - ``POLE_LIMIT`` returns to 0x3FFF, and the round keeps its copy
   * - core reset during a round
     - the round stops, ``pole_limited`` clears and ``POLE_LIMIT`` keeps its
       value
   * - first cycle after either reset ends
     - an access offered then is accepted as usual; ``POLE_LIMIT`` reads
       0x3FFF after an AXI reset and its written value after a core reset
       alone

Integration
-----------

``s_axi_aclk`` is divided from ``clk`` outside the block. Each rising edge of
``s_axi_aclk`` must reach its port within 50 ps of the matching rising edge of
``clk`` at its port, early or late, at every corner. Paths between the two
clocks are timed as single-cycle paths of ``clk`` with these 50 ps as extra
inter-clock uncertainty, for setup and hold, in both modes (``func`` and
``shift``).

Both levels hold spare cells, named ``spare_*``, for later changes in metal.
They have no function and no port, draw no clock and are on no scan chain.
Timing of the block's netlist lists their flip-flops as unclocked registers,
since their clock pins are tied, and they need no constraint.

Tile ports
----------

The tile ``dcf_tile`` has these ports. ``W`` is the state width, 20 bits, and
``T`` the number of taps.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - south
     - core clock, pin at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``position``
     - in
     - 3
     - south
     - strap, tied to ``k`` at the top
   * - ``win_stage2``
     - in
     - 4T
     - south
     - ``v2`` of samples ``n`` to ``n-T+1``, sample ``n-i`` in bits ``4i+3``
       to ``4i``
   * - ``win_stage1``
     - in
     - 32
     - south
     - ``v1`` of samples ``n`` to ``n-7``, sample ``n-j`` in bits ``4j+3``
       to ``4j``
   * - ``win_valid``, ``win_swap``
     - in
     - 1 each
     - south
     - block valid and swap tag
   * - ``res_data``
     - out
     - 16
     - south
     - the output register's samples again, on the south edge for capture
   * - ``out_data``, ``out_valid``
     - out
     - 16, 1
     - north
     - output sample and valid
   * - ``ps1_in``, ``ps2_in``
     - in
     - 21 each
     - west
     - partial states from the west neighbour
   * - ``ps1_out``, ``ps2_out``
     - out
     - 21 each
     - east
     - partial states to the east neighbour
   * - ``bs_in``
     - in
     - 40
     - east
     - block states from the east neighbour
   * - ``bs_out``
     - out
     - 40
     - west
     - block states to the west neighbour
   * - ``cf_in``
     - in
     - 26
     - east
     - coefficient chain from the east
   * - ``cf_out``
     - out
     - 26
     - west
     - coefficient chain to the west
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - south
     - scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - scan shift enable and test mode

At the top, tile 0's ``ps1_in`` and ``ps2_in`` and tile 7's ``bs_in`` are tied
to zero, tile 7's ``cf_in`` is driven by the coefficient writer, and tile 0's
``cf_out`` returns to the top. ``dec_valid`` is tile 0's ``out_valid``.
