// holt-seg top level: pins, I/O cells and clocks around hs_main
module holt_seg_top (
  input  logic        ref_clk_25,
  input  logic        rst_n,

  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,

  output logic [15:0] fab_tx_d,
  output logic        fab_tx_frame,
  output logic        fab_tx_clk,

  input  logic [1:0]  fc_rx_d,
  input  logic        fc_rx_clk,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output wire         host_irq_n
);

  localparam int NUM_LANES = 18;

  // RGMII capture. The top ports' PHYs delay RXC internally, so the data taps
  // only make up for the clock insertion. The bottom ports' PHYs send an
  // edge-aligned RXC and the fabric-routed clock itself supplies most of the
  // shift. Taps of 25 ps each, port 0 in the low bits, checked by
  // flow/rgmii_budget.py against the routed delays of every seed.
  /* verilator lint_off UNUSEDPARAM */
  // Read by the budget script only
  localparam logic [7:0] RGMII_PHY_DELAY = 8'b00001111;
  /* verilator lint_on UNUSEDPARAM */
  localparam logic [8*7-1:0] RGMII_DELAY_TAPS = {7'd36, 7'd44, 7'd39, 7'd3, 7'd78, 7'd50, 7'd50, 7'd50};

  logic core_clk;
  logic host_clk;
  logic tx_eclk;
  logic tx_clk;
  logic core_pll_lock;
  logic tx_pll_lock;

  hs_clocks clocks (
    .ref_clk_25    (ref_clk_25),
    .pll_rst       (~rst_n),
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .tx_eclk       (tx_eclk),
    .tx_clk        (tx_clk),
    .core_pll_lock (core_pll_lock),
    .tx_pll_lock   (tx_pll_lock)
  );

  // RGMII capture, with the delay cells of each port stepped from host_clk
  logic [8*5-1:0] rx_rise;
  logic [8*5-1:0] rx_fall;
  logic [7:0]     tap_loadn;
  logic [7:0]     tap_move;
  logic [7:0]     tap_direction;

  for (genvar port = 0; port < 8; port++) begin : rgmii
    logic [4:0] pins;
    logic [4:0] delayed;

    assign pins = {rgmii_rx_ctl[port], rgmii_rxd[4*port +: 4]};

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : capture
      DELAYF #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (RGMII_DELAY_TAPS[7*port +: 7])) delay (
        .A         (pins[bit_index]),
        .LOADN     (tap_loadn[port]),
        .MOVE      (tap_move[port]),
        .DIRECTION (tap_direction[port]),
        .Z         (delayed[bit_index])
      );

      IDDRX1F ddr_in (
        .D    (delayed[bit_index]),
        .SCLK (rgmii_rxc[port]),
        .RST  (1'b0),
        .Q0   (rx_rise[5*port + bit_index]),
        .Q1   (rx_fall[5*port + bit_index])
      );
    end
  end

  // Flow-control capture. The far end centres fc_rx_clk in the data eye, and
  // the taps make up for the clock's insertion through the global network.
  localparam int FC_DELAY_TAPS = 50;

  logic [1:0] fc_rise;
  logic [1:0] fc_fall;
  logic [1:0] fc_delayed;

  for (genvar lane = 0; lane < 2; lane++) begin : fc_lane
    DELAYG #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (FC_DELAY_TAPS)) delay (
      .A (fc_rx_d[lane]),
      .Z (fc_delayed[lane])
    );

    IDDRX1F ddr_in (
      .D    (fc_delayed[lane]),
      .SCLK (fc_rx_clk),
      .RST  (1'b0),
      .Q0   (fc_rise[lane]),
      .Q1   (fc_fall[lane])
    );
  end

  // Fabric transmit gearing, lanes 0 to 7 in bank 2 and the rest in bank 3
  logic [NUM_LANES-1:0] lane_d0;
  logic [NUM_LANES-1:0] lane_d1;
  logic [NUM_LANES-1:0] lane_d2;
  logic [NUM_LANES-1:0] lane_d3;
  logic [NUM_LANES-1:0] lane_out;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : tx_lane
    ODDRX2F ddr_out (
      .SCLK (tx_clk),
      .ECLK (tx_eclk),
      .RST  (1'b0),
      .D0   (lane_d0[lane]),
      .D1   (lane_d1[lane]),
      .D2   (lane_d2[lane]),
      .D3   (lane_d3[lane]),
      .Q    (lane_out[lane])
    );
  end

  assign fab_tx_d     = lane_out[15:0];
  assign fab_tx_frame = lane_out[16];
  assign fab_tx_clk   = lane_out[17];

  // Host pins
  logic [3:0] qspi_in;
  logic [3:0] qspi_out;
  logic [3:0] qspi_oe;
  logic       host_irq;

  for (genvar pin = 0; pin < 4; pin++) begin : qspi_pin
    assign qspi_io[pin] = qspi_oe[pin] ? qspi_out[pin] : 1'bz;
  end

  assign qspi_in    = qspi_io;
  assign host_irq_n = host_irq ? 1'b0 : 1'bz;

  hs_main #(.RGMII_DELAY_TAPS (RGMII_DELAY_TAPS)) main (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .tx_clk        (tx_clk),
    .rx_clk        (rgmii_rxc),
    .fc_clk        (fc_rx_clk),
    .board_rst     (~rst_n),
    .core_pll_lock (core_pll_lock),
    .tx_pll_lock   (tx_pll_lock),
    .rx_rise       (rx_rise),
    .rx_fall       (rx_fall),
    .fc_rise       (fc_rise),
    .fc_fall       (fc_fall),
    .lane_d0       (lane_d0),
    .lane_d1       (lane_d1),
    .lane_d2       (lane_d2),
    .lane_d3       (lane_d3),
    .qspi_sck      (qspi_sck),
    .qspi_cs_n     (qspi_cs_n),
    .qspi_in       (qspi_in),
    .qspi_out      (qspi_out),
    .qspi_oe       (qspi_oe),
    .host_irq      (host_irq),
    .tap_loadn     (tap_loadn),
    .tap_move      (tap_move),
    .tap_direction (tap_direction)
  );

endmodule
