// Four-state check (Icarus): no unknown control output of hs_packer after reset
`timescale 1ns / 1ps

module tb_packer_xcheck;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic               frm_ready;
  logic [7:0]         port_busy;
  logic [127:0]       ctx_busy;
  logic               release_valid;
  logic               ret_valid;
  logic [4:0]         ret_dest;
  logic [5:0]         ret_count;
  logic [7:0]         rd_en;
  logic               cw_valid;
  logic [6:0]         cw_ctx;
  logic               cw_half;
  logic [255:0]       cw_data;
  logic [15:0]        cw_deadline;
  logic [7:0]         cw_tag;
  logic [3:0]         events;

  // Idle and deadline closes are requested all the time, with no frame admitted
  hs_packer dut (
    .core_clk (clk), .core_rst (rst),
    .frm_valid (1'b0), .frm_ready, .frm_port (3'd0), .frm_ctx (7'd0), .frm_len (11'd0),
    .frm_resv (6'd0), .frm_ts (16'd0),
    .port_busy, .ctx_busy, .release_valid, .release_ctx (), .ret_valid, .ret_dest, .ret_count,
    .rd_en, .rd_data ('0),
    .cw_valid, .cw_ready (1'b1), .cw_ctx, .cw_half, .cw_data, .cw_deadline, .cw_tag,
    .idle_close_req (1'b1), .sendable_cells (12'd0), .xoff_eff (32'd0), .hold_epoch ('0),
    .queue_valid (1'b0), .queue_take (1'b0), .queue_bucket (12'd0), .queue_blocked (1'b0),
    .moved_change (12'd0), .moved_visit (12'd0),
    .now_ts (16'd0),
    .cfg_budget (9'd0), .cfg_close_margin (9'd511),
    .cfg_fill_threshold (7'd64), .cfg_hold ({4{9'd3}}),
    .ev_close_full (events[0]), .ev_close_deadline (events[1]), .ev_close_idle (events[2]),
    .ev_drain_stall (events[3])
  );

  int unknown = 0;

  initial begin
    repeat (3) @(posedge clk);
    #2 rst = 1'b0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clk);
      #1;
      if ($isunknown({frm_ready, port_busy, ctx_busy, release_valid, ret_valid, rd_en, cw_valid, events})) begin
        unknown++;
        $display("unknown control output in cycle %0d after reset", cycle);
      end
    end
    if (unknown != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
