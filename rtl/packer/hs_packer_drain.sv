// Slot memory and drain to the cell buffer
module hs_packer_drain (
  input  logic                 clk,
  input  logic                 rst,

  // closed cells from P3
  input  logic                 push_valid,
  input  logic [6:0]           push_ctx,
  input  logic                 push_slot,
  input  logic [6:0]           push_fill,
  input  logic [15:0]          push_deadline,
  input  logic [7:0]           push_tag,
  output logic                 queue_room,

  // slot memory writes from P5
  input  logic [7:0]           col_we,
  input  logic [7:0][3:0]      col_be,
  input  logic [7:0][8:0]      col_addr,
  input  logic [7:0][31:0]     col_data,

  // slot released
  output logic                 clear_valid,
  output logic [7:0]           clear_slot_id,

  output logic                 cw_valid,
  input  logic                 cw_ready,
  output logic [6:0]           cw_ctx,
  output logic                 cw_half,
  output logic [255:0]         cw_data,
  output logic [15:0]          cw_deadline,
  output logic [7:0]           cw_tag
);

  localparam int QUEUE_DEPTH = 16;
  localparam int OUT_DEPTH   = 8;

  // Drain queue
  logic [6:0]  queue_ctx      [QUEUE_DEPTH];
  logic        queue_slot     [QUEUE_DEPTH];
  logic [6:0]  queue_fill     [QUEUE_DEPTH];
  logic [15:0] queue_deadline [QUEUE_DEPTH];
  logic [7:0]  queue_tag      [QUEUE_DEPTH];
  logic [3:0]  queue_wr;
  logic [3:0]  queue_rd;
  logic [4:0]  queue_count;
  logic        queue_pop;

  always_ff @(posedge clk)
    if (push_valid) begin
      queue_ctx[queue_wr]      <= push_ctx;
      queue_slot[queue_wr]     <= push_slot;
      queue_fill[queue_wr]     <= push_fill;
      queue_deadline[queue_wr] <= push_deadline;
      queue_tag[queue_wr]      <= push_tag;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
      queue_room  <= 1'b0;
    end else begin
      queue_wr    <= queue_wr + 4'(push_valid);
      queue_rd    <= queue_rd + 4'(queue_pop);
      queue_count <= queue_count + 5'(push_valid) - 5'(queue_pop);
      queue_room  <= queue_count + 5'(push_valid) - 5'(queue_pop) <= 5'd10;
    end

  // Read sequencer. A cell is read only when the output queue has room for both halves, so
  // half 1 is always read in the cycle after half 0.
  logic        reading_half1;
  logic [8:0]  read_addr;
  logic        read_go;
  logic        read_half;
  logic [6:0]  read_ctx;
  logic [6:0]  read_fill;
  logic [15:0] read_deadline;
  logic [7:0]  read_tag;
  logic [3:0]  out_count;
  logic [2:0]  in_flight;
  logic        out_room;
  logic        start;

  assign start     = !reading_half1 && queue_count != 0 && out_room;
  assign queue_pop = start;

  // Room is judged a cycle early, so it allows for one more read issued in that cycle
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reading_half1 <= 1'b0;
      read_go       <= 1'b0;
      out_room      <= 1'b0;
    end else begin
      read_go       <= start || reading_half1;
      reading_half1 <= start;
      out_room      <= {1'b0, out_count} + {2'b0, in_flight} + 5'd3 <= 5'(OUT_DEPTH);
    end

  always_ff @(posedge clk) begin
    read_half <= reading_half1;
    if (start) begin
      read_addr     <= {queue_ctx[queue_rd], queue_slot[queue_rd], 1'b0};
      read_ctx      <= queue_ctx[queue_rd];
      read_fill     <= queue_fill[queue_rd];
      read_deadline <= queue_deadline[queue_rd];
      read_tag      <= queue_tag[queue_rd];
    end else
      read_addr[0] <= 1'b1;
  end

  // Release the slot as soon as its half 0 address is registered. The memory reads the two
  // halves one and two cycles later, and the earliest write of a new cell into the slot
  // lands four cycles later, in half 0.
  assign clear_valid   = start;
  assign clear_slot_id = {queue_ctx[queue_rd], queue_slot[queue_rd]};

  // Slot memory
  logic [255:0] mem_data;

  for (genvar c = 0; c < 8; c++) begin : g_column
    hs_packer_column u_column (
      .clk   (clk),
      .we    (col_we[c]),
      .be    (col_be[c]),
      .waddr (col_addr[c]),
      .wdata (col_data[c]),
      .raddr (read_addr),
      .rdata (mem_data[255 - 32*c -: 32])
    );
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (read_go)
      for (int c = 0; c < 8; c++)
        if (col_we[c] && col_addr[c] == read_addr)
          $error("packer drain reads row %0d of column %0d while it is written", read_addr, c);
`endif

  // Memory output stages
  logic         mem_valid;
  logic         mem_half;
  logic [6:0]   mem_ctx;
  logic [6:0]   mem_fill;
  logic [15:0]  mem_deadline;
  logic [7:0]   mem_tag;
  logic         hold_valid;
  logic         hold_half;
  logic [6:0]   hold_ctx;
  logic [6:0]   hold_fill;
  logic [15:0]  hold_deadline;
  logic [7:0]   hold_tag;
  logic [255:0] hold_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mem_valid  <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      mem_valid  <= read_go;
      hold_valid <= mem_valid;
    end

  always_ff @(posedge clk) begin
    mem_half      <= read_half;
    mem_ctx       <= read_ctx;
    mem_fill      <= read_fill;
    mem_deadline  <= read_deadline;
    mem_tag       <= read_tag;
    hold_half     <= mem_half;
    hold_ctx      <= mem_ctx;
    hold_fill     <= mem_fill;
    hold_deadline <= mem_deadline;
    hold_tag      <= mem_tag;
    hold_data     <= mem_data;
  end

  assign in_flight = 3'(read_go) + 3'(mem_valid) + 3'(hold_valid);

  // Header and padding
  logic [255:0] cell_half;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [6:0] position;
      position = {1'b0, hold_half, 5'(j)};
      if (!hold_half && j == 0)
        cell_half[255 - 8*j -: 8] = {hold_ctx, 1'b0};
      else if (!hold_half && j < 4)
        cell_half[255 - 8*j -: 8] = 8'd0;
      else if (position < hold_fill)
        cell_half[255 - 8*j -: 8] = hold_data[255 - 8*j -: 8];
      else
        cell_half[255 - 8*j -: 8] = 8'd0;
    end
  end

  // Output queue
  logic [255:0] out_data     [OUT_DEPTH];
  logic [6:0]   out_ctx      [OUT_DEPTH];
  logic         out_half     [OUT_DEPTH];
  logic [15:0]  out_deadline [OUT_DEPTH];
  logic [7:0]   out_tag      [OUT_DEPTH];
  logic [2:0]   out_wr;
  logic [2:0]   out_rd;
  logic         out_pop;

  assign out_pop = cw_valid && cw_ready;

  always_ff @(posedge clk)
    if (hold_valid) begin
      out_data[out_wr]     <= cell_half;
      out_ctx[out_wr]      <= hold_ctx;
      out_half[out_wr]     <= hold_half;
      out_deadline[out_wr] <= hold_deadline;
      out_tag[out_wr]      <= hold_tag;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_wr    <= '0;
      out_rd    <= '0;
      out_count <= '0;
    end else begin
      out_wr    <= out_wr + 3'(hold_valid);
      out_rd    <= out_rd + 3'(out_pop);
      out_count <= out_count + 4'(hold_valid) - 4'(out_pop);
    end

  assign cw_valid    = out_count != 0;
  assign cw_data     = out_data[out_rd];
  assign cw_ctx      = out_ctx[out_rd];
  assign cw_half     = out_half[out_rd];
  assign cw_deadline = out_deadline[out_rd];
  assign cw_tag      = out_tag[out_rd];

endmodule
