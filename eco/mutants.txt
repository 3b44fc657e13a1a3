# ------------------------------------------------------------------------------
# mutants.txt : hand mutants of the REPLAY_COUNT logic
# ------------------------------------------------------------------------------

# The phase replay holds the release 1.0 items and the read of the count they
# leave, and a mutant must be caught first in the phase given.

# name | phase | file | text | mutated text
counter_stuck       | replay         | rtl/top/nce_dq_regs.sv | replay_count <= replay_count + 32'(reread); | replay_count <= replay_count;
clear_ignored       | replay_count   | rtl/top/nce_dq_regs.sv | end else if (start && we_q && (word_q == ADDR_REPLAY_COUNT)) begin | end else if (1'b0) begin
clear_to_zero       | replay_count   | rtl/top/nce_dq_regs.sv | replay_count <= 32'(reread); | replay_count <= 32'd0;
clear_on_read       | replay_count   | rtl/top/nce_dq_regs.sv | end else if (start && we_q && (word_q == ADDR_REPLAY_COUNT)) begin | end else if (start && (word_q == ADDR_REPLAY_COUNT)) begin
clear_while_held    | replay_count   | rtl/top/nce_dq_regs.sv | end else if (start && we_q && (word_q == ADDR_REPLAY_COUNT)) begin | end else if (req_q && we_q && (word_q == ADDR_REPLAY_COUNT)) begin
high_word           | replay         | rtl/top/nce_dq_regs.sv | ADDR_REPLAY_COUNT: read_value = {32'd0, replay_count}; | ADDR_REPLAY_COUNT: read_value = {replay_count, replay_count};
reset_kept          | count_reset    | rtl/top/nce_dq_regs.sv | replay_count <= 32'd0; | replay_count <= replay_count;
decode_offset       | replay         | rtl/top/nce_dq_regs.sv | localparam logic [12:0] ADDR_REPLAY_COUNT = 13'h05; | localparam logic [12:0] ADDR_REPLAY_COUNT = 13'h06;
read_decode_offset  | replay         | rtl/top/nce_dq_regs.sv | ADDR_REPLAY_COUNT: read_value = {32'd0, replay_count}; | 13'h06:            read_value = {32'd0, replay_count};
strobe_every_issue  | replay_count   | rtl/top/nce_order.sv   | reread <= replay_go; | reread <= issue;
strobe_new_reads    | replay_count   | rtl/top/nce_order.sv   | reread <= replay_go; | reread <= alloc_go;
strobe_reset_high   | count_reset    | rtl/top/nce_order.sv   | reread <= 1'b0; | reread <= 1'b1;
rdata_on_write      | replay         | rtl/top/nce_dq_regs.sv | assign read_done = !we_q && (start || ((state == FLUSH) && invalidate_done)); | assign read_done = start || ((state == FLUSH) && invalidate_done);
