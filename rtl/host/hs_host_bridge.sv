// Register bridge from host_clk to one far domain.
// The host side holds the request bus stable and raises a level request, and
// the far side runs one register-port access and answers with a level
// acknowledge (four-phase handshake). If no acknowledge arrives within
// TIMEOUT host cycles the access ends with TIMEOUT, and until the far side
// drops its acknowledge every new access ends at once with REFUSED. The far
// side only takes a request that it has seen low since its reset ended, so a
// request that was pending across a far reset is never carried out late.
module hs_host_bridge #(
  parameter int TIMEOUT = 40
) (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        host_clear,
  input  logic        start,
  input  logic        start_we,
  input  logic [11:0] start_addr,
  input  logic [31:0] start_wdata,
  output logic        done,
  output logic [1:0]  done_result,
  output logic [31:0] done_rdata,

  input  logic        far_clk,
  input  logic        far_rst,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] RESULT_OK      = 2'd0;
  localparam logic [1:0] RESULT_TIMEOUT = 2'd1;
  localparam logic [1:0] RESULT_REFUSED = 2'd3;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_DRAIN
  } host_state_e;

  typedef enum logic [1:0] {
    FAR_IDLE,
    FAR_ACCESS,
    FAR_HOLD
  } far_state_e;

  // Crossing bus, stable while the request is high
  logic        request;
  logic        bus_we;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        answer;
  logic [31:0] answer_rdata;

  // Host side
  host_state_e host_state;
  logic [$clog2(TIMEOUT+1)-1:0] timer;
  logic        answer_host;

  hs_sync #(.ASYNC_RESET (1'b1)) answer_sync (
    .clk (host_clk),
    .rst (host_rst),
    .in  (answer),
    .out (answer_host)
  );

  // A host reset leaves the far side possibly mid-access, so the host side
  // starts by draining its acknowledge.
  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      host_state  <= HOST_DRAIN;
      request     <= 1'b0;
      timer       <= '0;
      done        <= 1'b0;
      done_result <= RESULT_OK;
    end else if (host_clear) begin
      host_state  <= HOST_DRAIN;
      request     <= 1'b0;
      done        <= 1'b0;
      done_result <= RESULT_OK;
    end else begin
      done <= 1'b0;

      case (host_state)
        HOST_IDLE: begin
          if (start) begin
            request    <= 1'b1;
            timer      <= '0;
            host_state <= HOST_WAIT;
          end
        end

        HOST_WAIT: begin
          timer <= timer + 1'b1;
          if (answer_host) begin
            request     <= 1'b0;
            done        <= 1'b1;
            done_result <= RESULT_OK;
            host_state  <= HOST_DRAIN;
          end else if (timer == TIMEOUT[$bits(timer)-1:0]) begin
            request     <= 1'b0;
            done        <= 1'b1;
            done_result <= RESULT_TIMEOUT;
            host_state  <= HOST_DRAIN;
          end
        end

        // Draining only lasts long when the far clock stopped with its
        // acknowledge high. A far reset clears it.
        default: begin
          if (start) begin
            done        <= 1'b1;
            done_result <= RESULT_REFUSED;
          end
          if (!answer_host) host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_state == HOST_IDLE && start) begin
      bus_we    <= start_we;
      bus_addr  <= start_addr;
      bus_wdata <= start_wdata;
    end
    if (host_state == HOST_WAIT && answer_host) done_rdata <= answer_rdata;
  end

  // Far side
  far_state_e far_state;
  logic       request_far;
  logic       armed;
  logic [1:0] settled;

  // No reset on the request's synchroniser and arming flop, so they keep
  // sampling through a far reset and a request held across the reset finds
  // the far side unarmed. A rise seen in the first two edges after the
  // release happened before it, so it is not taken either.
  hs_sync request_sync (
    .clk (far_clk),
    .rst (1'b0),
    .in  (request),
    .out (request_far)
  );

  always_ff @(posedge far_clk)
    if (far_state == FAR_IDLE)
      armed <= ~request_far;
    else if (far_state == FAR_HOLD && !request_far)
      armed <= 1'b1;

  always_ff @(posedge far_clk or posedge far_rst) begin
    if (far_rst) begin
      far_state <= FAR_IDLE;
      settled   <= '0;
      reg_req   <= 1'b0;
      answer    <= 1'b0;
    end else begin
      settled <= {settled[0], 1'b1};

      case (far_state)
        FAR_IDLE: begin
          if (armed && request_far && settled[1]) begin
            reg_req   <= 1'b1;
            far_state <= FAR_ACCESS;
          end
        end

        FAR_ACCESS: begin
          if (reg_ack) begin
            reg_req   <= 1'b0;
            answer    <= 1'b1;
            far_state <= FAR_HOLD;
          end
        end

        default: begin
          if (!request_far) begin
            answer    <= 1'b0;
            far_state <= FAR_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge far_clk) begin
    if (far_state == FAR_ACCESS && reg_ack) answer_rdata <= reg_rdata;
  end

  assign reg_we    = bus_we;
  assign reg_addr  = bus_addr;
  assign reg_wdata = bus_wdata;

endmodule
