// Bench for the sequence stamp stage alone. Takes can come every cycle here,
// closer than hs_buffer ever makes them, so the forward of the write is used.
`timescale 1ns / 1ps

module tb_buffer_seq;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] cfg_seq_enable = '0;
  logic        take_valid = 1'b0;
  logic [4:0]  take_dest = '0;
  logic        stamp_valid;
  logic [16:0] stamp;

  hs_buffer_seq dut (
    .clk, .rst, .cfg_seq_enable, .take_valid, .take_dest, .stamp_valid, .stamp
  );

  always #5 clk = ~clk;

  localparam logic [16:0] RESTART_STATE = {1'b1, 16'd0};

  int errors = 0;
  int stamps = 0;
  int forwarded = 0;
  int flagged [32];

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // Model. A take uses the enable bit registered at the edge before it, and
  // every edge with that bit clear leaves the destination in its restart state.
  logic [16:0] state [32];
  logic [31:0] enable_seen = '0;
  logic        expect_valid [2];
  logic [16:0] expect_stamp [2];
  int          last_take_dest = -1;

  always @(posedge clk) begin
    expect_valid[1] = expect_valid[0];
    expect_stamp[1] = expect_stamp[0];
    expect_valid[0] = 1'b0;
    if (rst) begin
      for (int d = 0; d < 32; d++)
        state[d] = RESTART_STATE;
      expect_valid[1] = 1'b0;
      last_take_dest  = -1;
    end else begin
      if (take_valid && enable_seen[take_dest]) begin
        if (int'(take_dest) == last_take_dest)
          forwarded++;
        expect_valid[0] = 1'b1;
        expect_stamp[0] = state[take_dest];
        if (state[take_dest][16])
          flagged[take_dest]++;
        state[take_dest] = {state[take_dest][16] && state[take_dest][15:0] != 16'hFFFF,
                            state[take_dest][15:0] + 16'd1};
      end
      last_take_dest = take_valid && enable_seen[take_dest] ? int'(take_dest) : -1;
      for (int d = 0; d < 32; d++)
        if (!enable_seen[d])
          state[d] = RESTART_STATE;
    end
    enable_seen = cfg_seq_enable;
  end

  always @(negedge clk)
    if (!rst) begin
      if (stamp_valid !== expect_valid[1])
        fail($sformatf("stamp_valid %b, expected %b", stamp_valid, expect_valid[1]));
      else if (stamp_valid) begin
        stamps++;
        if (stamp !== expect_stamp[1])
          fail($sformatf("stamp %0d flag %0d, expected %0d flag %0d", stamp[15:0], stamp[16],
                         expect_stamp[1][15:0], expect_stamp[1][16]));
      end
    end

  task automatic reset_stage;
    @(negedge clk);
    rst        = 1'b1;
    take_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    for (int d = 0; d < 32; d++)
      flagged[d] = 0;
    expect_valid[0] = 1'b0;
    expect_valid[1] = 1'b0;
    reset_stage();

    // Random takes over four destinations, enables and resets changing
    cfg_seq_enable = 32'h0000_000B;
    for (int i = 0; i < 40000; i++) begin
      @(negedge clk);
      take_valid = $urandom_range(9) < 7;
      take_dest  = 5'($urandom_range(3) + 8 * $urandom_range(1));
      if ($urandom_range(59) == 0)
        cfg_seq_enable[$urandom_range(3) + 8 * $urandom_range(1)] = $urandom_range(2) != 0;
      if ($urandom_range(9999) == 0)
        reset_stage();
    end
    $display("random: %0d stamps, %0d takes right behind one of the same destination", stamps, forwarded);
    if (forwarded < 1000)
      fail("too few back-to-back takes of one destination");

    // Wrap of one destination, a take every cycle
    reset_stage();
    cfg_seq_enable = 32'h0000_0020;
    @(negedge clk);
    for (int d = 0; d < 32; d++)
      flagged[d] = 0;
    for (int i = 0; i < 65540; i++) begin
      @(negedge clk);
      take_valid = 1'b1;
      take_dest  = 5'd5;
    end
    @(negedge clk);
    take_valid = 1'b0;
    repeat (4) @(negedge clk);
    $display("wrap: %0d flagged stamps of destination 5, next %0d flag %0d", flagged[5],
             state[5][15:0], state[5][16]);
    if (flagged[5] != 65536 || state[5] != 17'd4)
      fail("restart flag not cleared at the wrap");

    $display("%0d stamps checked, %0d errors", stamps, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
