// Per-destination sequence numbers for the header of each cell read out.
// A take of destination d reads its counter and restart flag, and the next
// cycle writes them back advanced while the stamp goes out to the store. A
// destination that is not live (after a core reset, or while its enable bit
// is clear) reads as the restart state, so the memory itself needs no reset.
module hs_buffer_seq (
  input  logic         clk,
  input  logic         rst,

  input  logic [31:0]  cfg_seq_enable,

  input  logic         take_valid,
  input  logic [4:0]   take_dest,

  output logic         stamp_valid,
  output logic [16:0]  stamp
);

  localparam logic [16:0] RESTART = {1'b1, 16'd0};

  logic [31:0] enable;
  logic [31:0] live;

  always_ff @(posedge clk)
    enable <= cfg_seq_enable;

  // Counter and restart flag of each destination
  (* ram_style = "distributed" *)
  logic [16:0] count_ram [32];

  // Read
  logic        update_valid;
  logic [4:0]  update_dest;
  logic [16:0] update_state;
  logic [16:0] update_next;
  logic [16:0] read_state;

  // Takes of one destination are at least four cycles apart today, but the
  // write of the take ahead is forwarded anyway, so a shorter read cycle
  // cannot stamp two cells alike.
  always_comb
    if (update_valid && update_dest == take_dest)
      read_state = update_next;
    else if (live[take_dest])
      read_state = count_ram[take_dest];
    else
      read_state = RESTART;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      update_valid <= 1'b0;
    else
      update_valid <= take_valid && enable[take_dest];

  always_ff @(posedge clk) begin
    update_dest  <= take_dest;
    update_state <= read_state;
  end

  // Advance. The flag clears as the count wraps to zero.
  assign update_next = {update_state[16] && update_state[15:0] != 16'hFFFF,
                        update_state[15:0] + 16'd1};

  always_ff @(posedge clk)
    if (update_valid)
      count_ram[update_dest] <= update_next;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      live <= '0;
    else
      for (int d = 0; d < 32; d++)
        live[d] <= enable[d] && (live[d] || (update_valid && update_dest == 5'(d)));

  // Stamp
  always_ff @(posedge clk or posedge rst)
    if (rst)
      stamp_valid <= 1'b0;
    else
      stamp_valid <= update_valid;

  always_ff @(posedge clk)
    stamp <= update_state;

endmodule
