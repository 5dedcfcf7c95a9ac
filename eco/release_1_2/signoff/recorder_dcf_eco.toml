include = ["signoff/recorder_dcf.limits.toml", "signoff/recorder_dcf_bumps.toml", "signoff/recorder_dcf_eco_frozen.toml"]
design = "eco/recorder_dcf.json"
patience = 4
related_clocks = [["clk", "s_axi_aclk"]]

# Release 1.2: the pole ceiling as an ECO on release 1.1's routed top. The design file names the patched
# copy of the RTL and bench, and files.synth the patched RTL synthesised with release 1.1's settings, so
# equiv and rtl judge the ECO against the new RTL. The tiles are release 1.1's.
[vars]
work = "build/recorder_dcf_eco"
tile_views = "build/dcf_tile/views"

[files]
synth = "$work/results/asap7/recorder_dcf/base/1_2_yosys.v"
odb = "$work/results/asap7/recorder_dcf/base/6_final.odb"
gds = "$work/results/asap7/recorder_dcf/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dcf_tile"
lef = "$tile_views/dcf_tile.lef"
gds = "$tile_views/dcf_tile.gds"
lib = { slow = "$tile_views/dcf_tile_slow.lib", typical = "$tile_views/dcf_tile_typical.lib", fast = "$tile_views/dcf_tile_fast.lib" }

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave ignores address bits 1 and 0, since every register is a 32-bit word"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable field reaches above bit 24 (COEF_WRITE uses bits 24 to 0), so the top seven write data bits are not stored"

# CROSSINGS
# Each reset enters through its own two-stage synchronizer. In shift mode the chains pass through the
# synchronizers like any other flops.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage_n"]
modes = ["func"]
reason = "core-domain reset, synchronized to clk by u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_axi_reset_sync.first_stage_n"]
modes = ["func"]
reason = "AXI-domain reset, synchronized by u_axi_reset_sync; the raw reset also forces the slave's READY and VALID outputs low"

[[mode]]
name = "func"
sdc = ["constraints/recorder_dcf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/recorder_dcf_shift.sdc"]

# SCAN
# The top's four chains are stitched after placement. In the RTL scan_in[35:32] drive nothing and
# scan_out[35:32] are tied low, and scan_en reaches no register.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into chains after placement"

# FROZEN DESIGN
# The ECO starts from release 1.1's final top, which make keeps in its own work folder. The exceptions, the
# cells that the ECO removed and the flops that it added to the clock tree, are in the included file.
[frozen]
start = "build/recorder_dcf/results/asap7/recorder_dcf/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the pole ceiling's registers and their cones and removes the logic that the patch leaves dead"

# ECO GOALS
# The ceiling on added cells is the patched netlist's cones and new flops, 889 cells, and a quarter more for
# the repairs' buffers. Release 1.1's top grew by 16% from its synthesised netlist to its final one.
[[goal]]
figure = "cells_added"
max = 1112

[[goal]]
figure = "setup_slack_ns"
min = 0.0074

[[goal]]
figure = "hold_slack_ns"
min = 0.0001

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
