# ------------------------------------------------------------------------------
# nce_lane_3to1.toml : lane sign-off of the 3 to 1 derivative
# ------------------------------------------------------------------------------

include = "signoff/nce_lane_3to1.limits.toml"
design  = "designs/nce_lane_3to1.json"

[files]
synth = "build/3to1/synth/nce_lane/synth.v"
def   = "build/3to1/lane/6_final.def"
gds   = "build/3to1/lane/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/nce_lane_1250.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nce_lane_1250.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Top macros, which the top's testbench around the lane needs
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The lane at its own ports, where the top bench cannot reach: a line command
# into a slot while a later slot still waits, result fields of non-CRC lines
# and the hold of the output registers between beats
[[extra_bench]]
top      = "nce_lane_tb"
files    = ["tb/lane_port_check.sv", "tb/nce_lane_tb.sv"]
plusargs = ["+seed=1"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# ------------------------------------------------------------------------------
# Port budgets, functional mode (derived in the specification, port budgets)
# ------------------------------------------------------------------------------

# Own bus ports, outer-lane case through the inner lane's feedthrough
[[timing.port]]
name      = ["lcmd_*", "lin_*", "lrel_*", "lout_*", "lres_*"]
modes     = ["func"]
input_ns  = [0.020, 0.530]
output_ns = [0.000, 0.523]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Feedthrough ports on the inner edge
[[timing.port]]
name      = "fti_*"
modes     = ["func"]
input_ns  = [0.020, 0.150]
output_ns = [0.000, 0.263]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Feedthrough ports on the outer edge
[[timing.port]]
name      = "fto_*"
modes     = ["func"]
input_ns  = [0.020, 0.270]
output_ns = [0.000, 0.383]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Reset and scan from the top's south spine
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.300]
output_ns = [0.000, 0.300]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.020, 3.0]
output_ns = [0.000, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10
