# =============================================================================
# eco2_mutants.txt : hand mutants of the frame-done flag and ID
# =============================================================================

# A sed expression on the patched rtl/axi_regs.sv, a tab, and what it changes
s/end else if (frame_end_accepted) begin/end else if (1'b0) begin/	set dropped
s/end else if (frame_done_clear) begin/end else if (1'b0) begin/	clear dropped
s/(request_word\[2:0\] == 3'd1) \&\& request_data\[4\];/(request_word[2:0] == 3'd1);/	clear ignores wdata[4]
s/assign frame_done_clear = global_write \&\& (request_word\[2:0\] == 3'd1)/assign frame_done_clear = global_write \&\& (request_word[2:0] == 3'd3)/	clear on DISCARD_COUNT instead of STATUS
s/assign frame_done_clear = global_write \&\& (request_word\[2:0\] == 3'd1) \&\&/assign frame_done_clear = global_write \&\&/	clear on any global word
s/assign frame_done_clear = global_write \&\&/assign frame_done_clear = start \&\& request_write \&\&/	clear without the strobe and global-word checks
s/end else if (frame_end_accepted) begin/end else if (frame_end_accepted \&\& !frame_done_clear) begin/	set and clear priority swapped
/assign frame_done_clear/,/endmodule/s/if (!core_reset_n) begin/if (1'b0) begin/	reset dropped
/assign frame_done_clear/,/endmodule/s/if (!core_reset_n) begin/if (!handoff_reset_n) begin/	AXI4-Lite reset also clears it
s/end else if (frame_end_accepted) begin/end else if (status_frame_end) begin/	set from the end-of-frame primitive, not the beat
s/{27'd0, frame_done, status_frame_end, 1'b0, overflow, status_busy}/{26'd0, frame_done, 1'b0, status_frame_end, 1'b0, overflow, status_busy}/	bit read at position 5
s/{27'd0, frame_done, status_frame_end, 1'b0, overflow, status_busy}/{27'd0, status_frame_end, frame_done, 1'b0, overflow, status_busy}/	bits 3 and 4 swapped
s/32'h5341_4202/32'h5341_4201/	ID left at 0x53414201
