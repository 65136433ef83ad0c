// Bench models checked against each other, without the design
`timescale 1ps/1fs

module tb_pieces;

  // PHY models into the decoder
  wire  [1:0] phy_rxc;
  wire  [1:0] phy_ctl;
  wire  [7:0] phy_rxd;
  wire  [1:0] phy_done;
  logic       phy_start;
  logic       phy_stop;
  wire  [1:0] port_stop = {phy_stop, 1'b0};

  for (genvar index = 0; index < 2; index++) begin : phy
    tb_rgmii_phy #(.PORT (index)) model (
      .start  (phy_start),
      .stop   (port_stop[index]),
      .rxc    (phy_rxc[index]),
      .rx_ctl (phy_ctl[index]),
      .rxd    (phy_rxd[4*index +: 4]),
      .done   (phy_done[index])
    );

    tb_rgmii_decoder #(.PORT (index)) decoder (
      .rxc    (phy_rxc[index]),
      .rx_ctl (phy_ctl[index]),
      .rxd    (phy_rxd[4*index +: 4])
    );
  end

  // Lanes from a file into the fabric receiver
  logic [15:0] fab_d;
  logic        fab_frame;
  logic        fab_clk;
  logic        fab_locked;
  logic        lanes_done;

  initial begin
    string      dir;
    int         lanes;
    logic [17:0] bits [4];

    fab_d = '0;
    fab_frame = 1'b0;
    fab_clk = 1'b1;
    lanes_done = 1'b0;
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    lanes = $fopen($sformatf("%s/lanes.hex", dir), "r");
    if (lanes == 0) begin
      $display("ERROR no lanes.hex in %s", dir);
      $fatal(1);
    end

    #(100000.0);
    while ($fscanf(lanes, "%h %h %h %h", bits[0], bits[1], bits[2], bits[3]) == 4)
      for (int j = 0; j < 4; j++) begin
        {fab_clk, fab_frame, fab_d} = bits[j];
        #(1666.667);
      end
    lanes_done = 1'b1;
  end

  // Flow-control model into a plain DDR capture
  logic [31:0] xoff;
  logic        fc_stop;
  int          fc_ppm;
  int          fc_corrupt;
  logic        fc_clk;
  logic [1:0]  fc_d;

  tb_fc_tx fc_model (
    .xoff          (xoff),
    .far_lock      (fab_locked),
    .stop          (fc_stop),
    .ppm_milli     (fc_ppm),
    .corrupt_total (fc_corrupt),
    .fc_clk        (fc_clk),
    .fc_d          (fc_d)
  );

  tb_fabric_rx fabric (
    .fab_d     (fab_d),
    .fab_frame (fab_frame),
    .fab_clk   (fab_clk),
    .locked    (fab_locked)
  );

  int         capture;
  logic [1:0] rise_bits;

  initial begin
    string dir;
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    capture = $fopen($sformatf("%s/fc_capture.log", dir), "w");
  end

  always @(posedge fc_clk)
    rise_bits = fc_d;

  always @(negedge fc_clk)
    $fwrite(capture, "%h\n", {rise_bits[0], fc_d[0], rise_bits[1], fc_d[1]});

  // Schedule
  initial begin
    xoff = 32'h0;
    fc_stop = 1'b0;
    fc_ppm = 60000;
    fc_corrupt = 0;
    phy_start = 1'b0;
    phy_stop = 1'b0;

    #(1.0e6) phy_start = 1'b1;
    #(2.0e6) xoff = 32'h8000_0001;
    #(1.0e6) fc_corrupt = 2;
    #(1.0e6) xoff = 32'h0001_2345;
    #(1.0e6) fc_stop = 1'b1;
    #(0.5e6) fc_stop = 1'b0;
    fc_ppm = -80000;
    #(1.0e6) xoff = 32'hFFFF_FFFF;
    #(1.0e6) phy_stop = 1'b1;
    #(0.5e6) phy_stop = 1'b0;
    #(1.0e6) xoff = 32'h0;

    wait (phy_done == 2'b11 && lanes_done);
    #(1.0e6);
    $display("tb_pieces done at %0.3f ns", $realtime / 1000.0);
    $finish;
  end

endmodule
