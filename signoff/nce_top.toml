# ------------------------------------------------------------------------------
# nce_top.toml : engine top-level sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/nce_top.limits.toml"
design  = "designs/nce_top.json"
patience = 3

[files]
synth = "build/synth/nce_top/synth.v"
def   = "build/top/6_final.def"
gds   = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/nce_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nce_top.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "nce_lane"
lef  = "build/lane/nce_lane.lef"
gds  = "build/lane/6_final.gds"
lib  = { slow = "build/lane/nce_lane_ss.lib", typical = "build/lane/nce_lane_tt.lib", fast = "build/lane/nce_lane_ff.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"
