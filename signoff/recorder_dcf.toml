include = ["signoff/recorder_dcf.limits.toml", "signoff/recorder_dcf_bumps.toml"]
design = "designs/recorder_dcf.json"
patience = 4
related_clocks = [["clk", "s_axi_aclk"]]

# The flow's work folder and the tile's views. Another build is judged with -D work=FOLDER.
[vars]
work = "build/recorder_dcf"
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
