# ------------------------------------------------------------------------------
# nce_top_eco.toml : sign-off of the top after the REPLAY_COUNT ECO
# ------------------------------------------------------------------------------

include = "signoff/nce_top.limits.toml"
design  = "designs/nce_top_eco.json"
patience = 3

# The synthesized netlist of the patched RTL is the reference of equivalence
[files]
synth = "build/eco/synth/nce_top/synth.v"
def   = "build/eco/top/6_final.def"
gds   = "build/eco/top/6_final.gds"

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
report = "build/signoff-lane/report.json"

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
# Frozen start: the routed top of release 1.0
# ------------------------------------------------------------------------------

[frozen]
start  = "build/top/6_final.def"
keep   = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "the change is a functional ECO on the routed top of release 1.0, lanes untouched"
except = [
  # Registers of REPLAY_COUNT and its strobe, new sinks of the clock tree
  "u_dq.u_regs.replay_count*", "u_order.reread*",
  # Copies of the nearest leaf drivers on their inputs, one per group of new
  # registers, so that no leaf of the tree gains load
  "eco_clock_buffer_*",
  # Gates of the read-data multiplexer of release 1.0 (bits 31 to 0), left
  # without a load once those bits take their new cones, and removed
  "_066383_", "_066387_", "_066388_", "_066390_", "_066392_", "_066393_",
  "_066394_", "_066396_", "_066397_", "_066399_", "_066400_", "_066402_",
  "_066403_", "_066405_", "_066406_", "_066408_", "_066409_", "_066411_",
  "_066412_", "_066415_", "_066418_", "_066421_", "_066424_", "_066427_",
  "_066430_", "_066432_", "_066434_", "_066435_", "_066436_", "_066438_",
  "_066439_", "_066442_", "_066495_", "_066496_", "_066498_", "_066501_",
  "_066503_", "_066505_", "_066507_", "_066509_", "_066511_", "_066513_",
  "_066515_", "_066517_", "_066519_", "_066521_", "_066523_", "_066525_",
  "_066527_", "_066529_", "rebuffer13578", "rebuffer13579", "rebuffer3573", "rebuffer3574",
]

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
