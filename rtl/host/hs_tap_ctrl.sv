// Capture delay controller. Each port's five DELAYF cells are stepped one tap
// per eight-cycle slot towards the host's target, with DIRECTION set in the
// slot's first cycle and MOVE high in the next two. A cell ignores MOVE once a
// step has taken it to tap 0 or 127, so we never step at an end and instead
// spend a slot holding LOADN low, which returns the cells to the committed
// tap, before stepping on from there.
module hs_tap_ctrl #(
  parameter logic [8*7-1:0] RGMII_DELAY_TAPS
) (
  input  logic           clk,
  input  logic           tap_rst,

  input  logic [7:0]     write,
  input  logic [6:0]     write_target,
  output logic [7:0][6:0] target,
  output logic [7:0][6:0] present,
  output logic [7:0]     busy,

  output logic [7:0]     tap_loadn,
  output logic [7:0]     tap_move,
  output logic [7:0]     tap_direction
);

  // Own reset, from the board reset alone
  logic rst;

  hs_reset_sync reset_sync (.clk (clk), .async_rst (tap_rst), .rst (rst));

  logic [7:0]      active;
  logic [7:0]      reloading;
  logic [7:0][2:0] phase;
  logic [7:0]      at_end;

  always_comb
    for (int port = 0; port < 8; port++)
      busy[port] = active[port] || present[port] != target[port];

  // LOADN resets low, so the cells hold the committed tap while tap_rst is
  // asserted even with host_clk stopped
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int port = 0; port < 8; port++) begin
        target[port]  <= RGMII_DELAY_TAPS[7*port +: 7];
        present[port] <= RGMII_DELAY_TAPS[7*port +: 7];
      end
      active        <= '0;
      reloading     <= '0;
      phase         <= '0;
      at_end        <= '0;
      tap_loadn     <= '0;
      tap_move      <= '0;
      tap_direction <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        tap_loadn[port] <= 1'b1;

        if (write[port]) target[port] <= write_target;

        // Slot under way
        if (active[port]) begin
          phase[port] <= phase[port] + 3'd1;
          case (phase[port])
            3'd0: begin
              if (reloading[port]) tap_loadn[port] <= 1'b0;
              else tap_move[port] <= 1'b1;
            end
            3'd2: begin
              if (!reloading[port]) begin
                tap_move[port]  <= 1'b0;
                present[port]   <= tap_direction[port] ? present[port] - 7'd1 : present[port] + 7'd1;
                at_end[port]    <= tap_direction[port] ? present[port] == 7'd1 : present[port] == 7'd126;
              end
            end
            default: ;
          endcase
        end

        // Next slot, from the present tap of the slot just ended
        if ((!active[port] || phase[port] == 3'd7) && present[port] != target[port]) begin
          active[port] <= 1'b1;
          phase[port]  <= 3'd0;
          if (at_end[port]) begin
            reloading[port] <= 1'b1;
            tap_loadn[port] <= 1'b0;
            present[port]   <= RGMII_DELAY_TAPS[7*port +: 7];
            at_end[port]    <= 1'b0;
          end else begin
            reloading[port]     <= 1'b0;
            tap_direction[port] <= target[port] < present[port];
          end
        end else if (active[port] && phase[port] == 3'd7) begin
          active[port] <= 1'b0;
        end
      end
    end
  end

endmodule
