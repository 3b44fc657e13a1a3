# ------------------------------------------------------------------------------
# nce_top_eco.toml : sign-off of the top after the ECO of release 1.1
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
reason = "the changes are a functional ECO on the routed top of release 1.0, lanes untouched"
except = [
  # Registers of REPLAY_COUNT and its strobe, and the failed-line marks of
  # the line release, new sinks of the clock tree
  "u_dq.u_regs.replay_count*", "u_order.reread*", "u_lines.fail_mark*",
  # Copies of the nearest leaf drivers on their inputs, one per group of new
  # registers, so that no leaf of the tree gains load
  "eco_clock_buffer_*",
  # The failure table of release 1.0, taken out of its scan chains
  "u_lines.fail_valid*", "u_lines.fail_lane*", "u_lines.fail_slot*",
  # Gates left without a load once the changed sinks take their new cones
  # (the read-data multiplexer of release 1.0 for bits 31 to 0, the failure
  # table's logic and the old release conditions), and removed. The list is
  # the plan's, which make eco-except compares with it.
  "_054336_", "_054337_", "_054404_", "_054405_", "_054406_", "_054407_", "_054408_", "_054409_", "_054410_",
  "_054411_", "_054412_", "_054413_", "_054414_", "_054415_", "_054416_", "_054417_", "_054418_", "_054419_",
  "_054420_", "_054421_", "_054422_", "_054423_", "_054424_", "_054425_", "_054426_", "_054427_", "_054428_",
  "_054429_", "_054430_", "_054431_", "_054432_", "_054433_", "_054434_", "_054435_", "_054436_", "_054444_",
  "_054449_", "_054450_", "_054454_", "_054459_", "_054462_", "_054463_", "_054464_", "_054476_", "_054533_",
  "_054534_", "_054535_", "_054537_", "_054553_", "_054554_", "_054556_", "_054557_", "_054558_", "_054559_",
  "_054560_", "_054628_", "_055807_", "_055808_", "_058100_", "_058101_", "_058103_", "_058113_", "_058114_",
  "_058115_", "_058133_", "_058135_", "_058138_", "_058139_", "_058140_", "_058143_", "_058145_", "_058146_",
  "_058147_", "_058148_", "_058149_", "_058150_", "_058151_", "_058152_", "_058153_", "_058154_", "_058155_",
  "_058156_", "_058157_", "_058158_", "_058159_", "_058160_", "_058161_", "_058162_", "_058163_", "_058164_",
  "_058165_", "_058166_", "_058167_", "_058168_", "_058169_", "_058170_", "_058171_", "_058172_", "_058173_",
  "_058174_", "_058175_", "_058176_", "_058177_", "_058178_", "_058179_", "_058180_", "_058181_", "_058182_",
  "_058183_", "_058184_", "_058185_", "_058186_", "_058187_", "_058188_", "_058189_", "_058190_", "_058191_",
  "_058192_", "_058193_", "_058194_", "_058195_", "_058196_", "_058197_", "_058262_", "_058297_", "_058380_",
  "_064545_", "_064862_", "_066383_", "_066387_", "_066388_", "_066390_", "_066392_", "_066393_", "_066394_",
  "_066396_", "_066397_", "_066399_", "_066400_", "_066402_", "_066403_", "_066405_", "_066406_", "_066408_",
  "_066409_", "_066411_", "_066412_", "_066415_", "_066418_", "_066421_", "_066424_", "_066427_", "_066430_",
  "_066432_", "_066434_", "_066435_", "_066436_", "_066437_", "_066438_", "_066439_", "_066442_", "_066443_",
  "_066493_", "_066495_", "_066496_", "_066498_", "_066501_", "_066503_", "_066505_", "_066507_", "_066509_",
  "_066511_", "_066513_", "_066515_", "_066517_", "_066519_", "_066521_", "_066523_", "_066525_", "_066527_",
  "_066529_", "_070531_", "_070532_", "_070533_", "_070534_", "_070535_", "_070536_", "_070537_", "_070538_",
  "_070540_", "_070541_", "_070542_", "_070544_", "_070545_", "_070546_", "_070548_", "_070549_", "_070550_",
  "_070551_", "_070553_", "_070554_", "_070555_", "_070556_", "_070557_", "_070558_", "_070559_", "_070560_",
  "_070561_", "_070562_", "_070563_", "_070564_", "_070565_", "_070566_", "_071711_", "_071712_", "_071713_",
  "_071763_", "_071764_", "_071796_", "_071828_", "_071858_", "_071859_", "_071860_", "_071861_", "_071862_",
  "_071863_", "_071864_", "_071865_", "_071866_", "_071867_", "_071868_", "_071869_", "_071870_", "_071871_",
  "_071872_", "_071873_", "_071874_", "_071875_", "_071876_", "_071877_", "_071882_", "_071883_", "_071884_",
  "_071885_", "_071886_", "_071887_", "_071888_", "_071889_", "_072124_", "_072143_", "_072144_", "_072145_",
  "_072146_", "_072147_", "_072148_", "_072149_", "_072289_", "_072291_", "_072292_", "_072293_", "_072294_",
  "_072295_", "_072296_", "_072297_", "_072298_", "_072302_", "_072303_", "_072304_", "_072306_", "_072307_",
  "_072308_", "_072309_", "_072311_", "_072312_", "_072314_", "_072315_", "_072316_", "_072317_", "_072318_",
  "_072342_", "_075178_", "_075207_", "_075208_", "_075212_", "_075226_", "_075227_", "_075228_", "_075231_",
  "_075232_", "_075233_", "_075234_", "_075235_", "_075236_", "_075237_", "_075239_", "_075240_", "_075241_",
  "_075243_", "_075244_", "_075246_", "_075247_", "_075248_", "_075251_", "_075253_", "_075254_", "_075257_",
  "_075258_", "_075259_", "_075260_", "_075261_", "_075262_", "_075263_", "_075264_", "_075265_", "_075266_",
  "_075267_", "_075268_", "_075270_", "_075271_", "_075272_", "_075273_", "_075274_", "_075275_", "_075276_",
  "_075278_", "_075281_", "_075284_", "_075285_", "_075288_", "_075289_", "_075290_", "_075293_", "_075294_",
  "_075295_", "_075296_", "_075297_", "_075298_", "_075300_", "_075301_", "rebuffer13238", "rebuffer13240",
  "rebuffer13241", "rebuffer13578", "rebuffer13579", "rebuffer18732", "rebuffer21759", "rebuffer3573",
  "rebuffer3574", "rebuffer3635", "rebuffer3636", "rebuffer6456", "rebuffer7506", "remap21662",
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
