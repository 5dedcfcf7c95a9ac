include = "signoff/dcf_tile.limits.toml"
design = "designs/dcf_tile.json"

# The flow's work folder; another build of the tile is judged with -D work=FOLDER.
[vars]
work = "build/dcf_tile"

[files]
synth = "$work/results/asap7/dcf_tile/base/1_2_yosys.v"
odb = "$work/results/asap7/dcf_tile/base/6_final.odb"
gds = "$work/results/asap7/dcf_tile/base/6_final.gds"

# SRAMs of the top, which the tile's bench simulates around it
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches four chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["position"]
reason = "the position strap is tied off at the top and never changes while the clock runs, so its setup paths are false in mode func"

[[mode]]
name = "func"
sdc = ["constraints/dcf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcf_tile_shift.sdc"]

# PORT BUDGETS
# Derived from the inter-tile and feeder paths in the budgets note, section Tile port budgets.
[[timing.port]]
name = ["ps1_in*", "ps2_in*", "bs_in*", "cf_in*"]
modes = ["func"]
input_ns = [0.020, 0.180]

[[timing.port]]
name = ["ps1_out*", "ps2_out*", "bs_out*", "cf_out*"]
modes = ["func"]
output_ns = [-0.020, 0.720]

[[timing.port]]
name = ["res_data*", "scan_out*", "out_data*", "out_valid"]
modes = ["func"]
output_ns = [-0.020, 0.650]

[[timing.port]]
name = ["win_*", "position*", "rst_n", "scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.020, 0.450]

# In shift mode only the scan ports face the top's pins. The other ports face registers that shift
# on the same clock and keep their functional hold budgets.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 2.0]
output_ns = [-0.020, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
