// RGMII receive MAC: decode, frame checks, VLAN parse and word packing.
// Bytes after the SFD are packed into 16-byte words, byte 0 in the top bits,
// and a frame end reports its status one cycle after its last word. An RX_DV
// burst without a clean preamble and SFD ends as a code error of length 0, and
// so does a burst already under way when the reset ends.
module hs_rx_mac
  import hs_pkg::*, hs_ingress_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [4:0]   rx_rise,
  input  logic [4:0]   rx_fall,

  output logic         frame_start,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         frame_end,
  output rx_status_e   end_status,
  output logic [10:0]  end_length,
  output logic         end_has_tag,
  output logic [11:0]  end_vid,
  output logic [2:0]   end_pcp
);

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE      = 8'hD5;

  // Register left by the reflected CRC-32 after a frame with a good FCS
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;

  // Input register
  // sfd_clean is data_valid && !data_error && data_byte == SFD_BYTE, taken
  // from the pin sample, because the start decision fans out to the whole
  // frame state and a placement that spreads it missed 125 MHz.
  logic       data_valid;
  logic       data_error;
  logic       sfd_clean;
  logic [7:0] data_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_valid <= 1'b0;
      data_error <= 1'b0;
      sfd_clean  <= 1'b0;
    end else begin
      data_valid <= rx_rise[4];
      data_error <= rx_rise[4] ^ rx_fall[4];
      sfd_clean  <= rx_rise[4] && rx_fall[4] && {rx_fall[3:0], rx_rise[3:0]} == SFD_BYTE;
    end

  always_ff @(posedge clk)
    data_byte <= {rx_fall[3:0], rx_rise[3:0]};

  // RX_DV seen low since the reset. Until then a burst is the tail of a frame
  // that began before the reset, even where its bytes look like a preamble and
  // SFD. The flag follows the pin sample, because data_valid holds its reset
  // value in the first cycle.
  logic idle_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst)              idle_seen <= 1'b0;
    else if (!rx_rise[4]) idle_seen <= 1'b1;

  // Frame state
  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    FRAME,
    DISCARD
  } mac_state_e;

  mac_state_e   state;
  logic [31:0]  crc;
  logic [10:0]  length;
  logic [3:0]   lane;
  logic [119:0] pending;
  logic         code_error;
  logic         too_long;
  logic [7:0]   type_high;
  logic         has_tag;
  logic [2:0]   tag_pcp;
  logic [3:0]   tag_vid_high;
  logic [7:0]   tag_low;

  logic start_now;
  logic byte_now;
  logic end_now;
  logic fault_now;

  always_comb begin
    start_now = 1'b0;
    fault_now = 1'b0;
    unique case (state)
      IDLE:     start_now = sfd_clean && idle_seen;
      PREAMBLE: begin
        start_now = sfd_clean;
        fault_now = !data_valid;
      end
      DISCARD:  fault_now = !data_valid;
      default:  ;
    endcase
    byte_now = state == FRAME && data_valid;
    end_now  = state == FRAME && !data_valid;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) state <= IDLE;
    else begin
      unique case (state)
        IDLE:
          if (start_now)                      state <= FRAME;
          else if (data_valid && (data_error || !idle_seen || data_byte != PREAMBLE_BYTE))
                                              state <= DISCARD;
          else if (data_valid)                state <= PREAMBLE;
        PREAMBLE:
          if (start_now)                      state <= FRAME;
          else if (!data_valid)               state <= IDLE;
          else if (data_error || data_byte != PREAMBLE_BYTE) state <= DISCARD;
        FRAME:
          if (!data_valid)                    state <= IDLE;
        DISCARD:
          if (!data_valid)                    state <= IDLE;
      endcase
    end

  // Per-byte work
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      code_error <= 1'b0;
      too_long   <= 1'b0;
      lane       <= '0;
      length     <= '0;
    end else if (start_now) begin
      code_error <= 1'b0;
      too_long   <= 1'b0;
      lane       <= '0;
      length     <= '0;
    end else if (byte_now) begin
      code_error <= code_error | data_error;
      lane       <= lane + 4'd1;
      if (length != 11'h7FF)
        length <= length + 11'd1;
      // Stop storing past 96 words, the frame is oversize anyway
      if (length >= 11'd1535)
        too_long <= 1'b1;
    end

  always_ff @(posedge clk)
    if (start_now) begin
      crc     <= 32'hFFFFFFFF;
      pending <= '0;
      has_tag  <= 1'b0;
      tag_pcp  <= '0;
      tag_vid_high <= '0;
      tag_low  <= '0;
    end else if (byte_now) begin
      crc <= crc32_byte(crc, data_byte);
      if (lane == 4'd15)
        pending <= '0;
      else
        pending[119 - 8*lane -: 8] <= data_byte;
      if (length == 11'd12) type_high <= data_byte;
      if (length == 11'd13) has_tag   <= {type_high, data_byte} == 16'h8100;
      if (length == 11'd14) {tag_pcp, tag_vid_high} <= {data_byte[7:5], data_byte[3:0]};
      if (length == 11'd15) tag_low   <= data_byte;
    end

  // Word output
  always_ff @(posedge clk or posedge rst)
    if (rst) word_valid <= 1'b0;
    else     word_valid <= !too_long && ((byte_now && lane == 4'd15) || (end_now && lane != 4'd0));

  // The word is held until the next one, so the FIFO side can take it a
  // cycle late.
  always_ff @(posedge clk)
    if (byte_now && lane == 4'd15) word_data <= {pending, data_byte};
    else if (end_now && lane != 4'd0) word_data <= {pending, 8'h00};

  // Frame start and end, the end one cycle after the last word. The start is
  // delayed by two cycles so that it always follows the previous frame's end,
  // even when the next SFD comes in the first cycle after RX_DV falls.
  logic       start_delay;
  logic       end_delay;
  logic       fault_delay;
  rx_status_e status_now;

  always_comb begin
    if (code_error)
      status_now = RX_CODE_ERR;
    else if (length < 11'(MIN_FRAME))
      status_now = RX_RUNT;
    else if (length > (has_tag ? 11'(MAX_TAGGED) : 11'(MAX_UNTAGGED)))
      status_now = RX_OVERSIZE;
    else if (crc != CRC32_RESIDUE)
      status_now = RX_FCS_ERR;
    else
      status_now = RX_GOOD;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_delay <= 1'b0;
      frame_start <= 1'b0;
      end_delay   <= 1'b0;
      fault_delay <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      start_delay <= start_now;
      frame_start <= start_delay;
      end_delay   <= end_now;
      fault_delay <= fault_now;
      frame_end   <= end_delay || fault_delay;
    end

  always_ff @(posedge clk)
    if (end_now) begin
      end_status <= status_now;
      end_length <= length;
      end_has_tag <= has_tag;
      end_vid    <= has_tag ? {tag_vid_high, tag_low} : 12'd0;
      end_pcp    <= has_tag ? tag_pcp : 3'd0;
    end else if (fault_now) begin
      end_status <= RX_CODE_ERR;
      end_length <= '0;
      end_has_tag <= 1'b0;
      end_vid    <= '0;
      end_pcp    <= '0;
    end

`ifndef SYNTHESIS
  // Registered start delimiter against the compare it replaces
  always @(posedge clk or posedge rst)
    if (!rst && sfd_clean !== (data_valid && !data_error && data_byte == SFD_BYTE))
      $error("hs_rx_mac: sfd_clean %b differs from the registered sample", sfd_clean);
`endif

endmodule
