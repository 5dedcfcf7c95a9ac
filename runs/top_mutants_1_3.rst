Top mutants of release 1.3
==========================

With the pole ceiling folded into the main RTL, the top's mutants come from
two configurations. ``signoff/recorder_dcf.toml`` draws over the whole design,
and its draw has no mutant on the ceiling's own lines.
``signoff/recorder_dcf_ceiling.toml`` keeps every module that the ceiling left
unchanged as written, so its draw falls on the register file, the core port,
the fit, the calibration engine and the top. CI runs both (``make function``).
The figures are from ``--only bench,mutants`` runs on the release 1.3 RTL of
commit ``b1f4f63``, with its bench and with the bench before the check below.

.. list-table::
   :header-rows: 1

   * - configuration
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - ``recorder_dcf``
     - 29 of 30, three proved equivalent
     - 19 of 20, one proved equivalent
     - 31, 90
   * - ``recorder_dcf_ceiling``, bench before the check below
     - 27 of 30, one proved equivalent
     - 19 of 20, one proved equivalent
     - 5, 27, 28, 99
   * - ``recorder_dcf_ceiling``, with the check below
     - 28 of 30, one proved equivalent
     - 19 of 20, one proved equivalent
     - 5, 27, 99

Mutant 28 of the ceiling draw inverts bit 0 of the calibration engine's next
state after the calculation phase, so ``CAL_STATUS.phase`` reads 5 (write)
while the calculator is still working. The phase still moves forward, so the
bench's polls passed. The five-block round of ``test=calibration`` now writes
``NOMINAL_GAIN`` once the write phase shows. The calculator reads the gain
only in the calculation phase, so the swapped-in set must keep the old gain,
and the stream check compares every lane with that set. The mutant fails with
``calibration: swap 1: no single tag block within edges 4181..4685 explains
the output``.

No test within the specification reaches the other survivors:

- 31 (``dcf_chain_hop.sv:126``, tile 0's ``u_s1_hop.link_out`` loses its
  reset). Tile 0's hop is in bypass and reloads from registers that are clear
  from the first reset edge, and every reader is still in reset at the second.
  A core reset at 24 offsets gave no difference at 4 or 2 edges of reset. A
  one-edge pulse, which the specification does not allow, shows it.
- 90 (``dcf_axi_slave.sv:140``, the DECIDE arm no longer updates
  ``core_abort``). A core reset of at least four cycles spans two
  ``s_axi_aclk`` edges, so ACCEPT or CORE_HOLD also sees it. Only a reset of
  one or two edges, outside the specification, gave a different response.
- 5 (tile 0's ``scan_en`` pin stuck at 0). The tile's RTL does not read
  ``scan_en``, since the chains are stitched after synthesis.
- 27 (``dcf_core_port.sv:137``, ``window_address[3]`` forced to 1 out of
  IDLE). The address is used only with ``window_read``, in the cycle after
  IDLE loads it, and IDLE loads it again before the next read.
- 99 (``dcf_calibration.sv:144``, ``round_mu_pole`` reloads on every idle
  cycle). Its only reader is the fit's pole step, after a start, and the last
  idle edge before it is the start edge, where both designs load ``mu_pole``.
  The matching mutant of ``round_pole_limit`` (103) was proved equivalent.

The probes with short resets ran in a scratch copy of the bench and are not
kept.
