include = ["signoff/recorder_dcf.toml"]
name = "recorder_dcf_ceiling"

# POLE CEILING MUTANTS
# The main configuration draws its mutants over the whole design, and its draw has none on the lines of the
# pole ceiling that release 1.2 added. This configuration is run for its mutants alone: every module
# that the ceiling left unchanged is simulated as written, so the draw falls on the five that it changed:
# the register file, the core port's status word, the fit, the calibration engine and the top.

[[mutants.keep]]
module = "dcf_axi_slave"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"

[[mutants.keep]]
module = "dcf_calculator"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"

[[mutants.keep]]
module = "dcf_capture"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"

[[mutants.keep]]
module = "dcf_coef_writer"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"

[[mutants.keep]]
module = "dcf_correlator"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"

[[mutants.keep]]
module = "dcf_feeder"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"

[[mutants.keep]]
module = "dcf_prbs"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"

[[mutants.keep]]
module = "dcf_reset_sync"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"

[[mutants.keep]]
module = "dcf_revision"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"

[[mutants.keep]]
module = "dcf_sram_correlation"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"

[[mutants.keep]]
module = "dcf_sram_residual"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"

[[mutants.keep]]
module = "dcf_sram_test_bits"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"

[[mutants.keep]]
module = "dcf_tile"
reason = "unchanged by the pole ceiling, and drawn from by the main configuration"
