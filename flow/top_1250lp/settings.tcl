# ------------------------------------------------------------------------------
# settings.tcl : top settings of the 1.25 GHz low-power revision
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top_1250/settings.tcl

# ------------------------------------------------------------------------------
# Macro clocks
# ------------------------------------------------------------------------------

# The translator's SRAM and each read and write clock of the register files
# are clocked through a clock gate of their own. The gate stands at the
# macro's clock pin, and the tree stage hangs its clock input on the nearest register
# leaf's input in place of the copied leaf buffer of the grade.
set macro_gated_pins $sram_clock_pins
set macro_gate_cell  ICGx5_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

# Port lists and the flavour that their registers' leaf buffers take on the
# routed top. With the failed-line marks the tree as built put the mean
# arrivals of the slice registers on release 1.1's, and those of the
# coherence and mesh registers 6 to 14 ps late at SS; the slice leaves keep
# the LVT of the tree builder, the others become SLVT (about -6 ps at SS).
set clock_leaf_flavours {
  {cwr_*}                                                         SL
  {reg_req reg_we reg_addr* reg_wdata* ptw_req_ready ptw_rsp_valid
   ptw_rsp_ppn* ptw_rsp_writable ptw_rsp_fault cpl_ready}         SL
  {reg_ack reg_rdata* ptw_req_valid ptw_req_vpn* ptw_req_write
   ptw_rsp_ready cpl_valid cpl_record*}                           SL
}

# ------------------------------------------------------------------------------
# Port ECO
# ------------------------------------------------------------------------------

# Input paths under the margin at SS lose hold buffers (BUFx2, about 29 ps at
# SS and 12 ps at FF each) while their FF hold slack keeps hold_margin
set eco_port_setup_margin 6
set eco_hold_buffer_ss    29
set eco_hold_buffer_ff    12
