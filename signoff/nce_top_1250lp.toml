# ------------------------------------------------------------------------------
# nce_top_1250lp.toml : engine sign-off of the 1.25 GHz low-power revision
# ------------------------------------------------------------------------------

include = "signoff/nce_top_1250lp.limits.toml"
design  = "designs/nce_top_1250lp.json"
patience = 3

[files]
synth = "build/1250lp/synth/nce_top/synth.v"
def   = "build/1250lp/top/6_final.def"
gds   = "build/1250lp/top/6_final.gds"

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
lef  = "build/1250lp/lane/nce_lane.lef"
gds  = "build/1250lp/lane/6_final.gds"
lib  = { slow = "build/1250lp/lane/nce_lane_ss.lib", typical = "build/1250lp/lane/nce_lane_tt.lib", fast = "build/1250lp/lane/nce_lane_ff.lib" }
report = "build/1250lp/signoff-lane/report.json"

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

# ------------------------------------------------------------------------------
# Boundary of release 1.1
# ------------------------------------------------------------------------------

# The revision drops into the slice where release 1.1 stands, so its outline and
# engine pins are those of the routed 1.0 top, which the ECO left unchanged.
[frozen]
start  = "build/top/6_final.def"
keep   = ["outline", "pins", "pin_order", "ports"]
reason = "the low-power revision of the 1.25 GHz grade is laid out afresh in the outline and with the engine pins of release 1.1"
