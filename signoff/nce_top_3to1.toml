# ------------------------------------------------------------------------------
# nce_top_3to1.toml : engine sign-off of the 3 to 1 derivative
# ------------------------------------------------------------------------------

include = "signoff/nce_top_3to1.limits.toml"
design  = "designs/nce_top_3to1.json"
patience = 3

[files]
synth = "build/3to1/synth/nce_top/synth.v"
def   = "build/3to1/top/6_final.def"
gds   = "build/3to1/top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/nce_top_1250.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nce_top_1250.sdc"]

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
lef  = "build/3to1/lane/nce_lane.lef"
gds  = "build/3to1/lane/6_final.gds"
lib  = { slow = "build/3to1/lane/nce_lane_ss.lib", typical = "build/3to1/lane/nce_lane_tt.lib", fast = "build/3to1/lane/nce_lane_ff.lib" }
report = "build/3to1/signoff-lane/report.json"

# Only the address decoder's bits [15:3] select a register; accesses are 8 bytes wide
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_addr[2]"]
reason = "registers are 64 bits wide and 8-byte aligned, so the low address bits select nothing"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

