// Lane models against the reference: the far end's pattern and its lane checker
`timescale 1ps/1fs

module tb_lane_pieces;

  // Flow-control model in lane test, every edge logged
  logic        fc_clk;
  logic [1:0]  fc_d;
  logic [31:0] xoff = '0;
  logic        far_lock = 1'b0;
  logic        fc_stop = 1'b0;
  int          fc_ppm = 0;
  int          fc_corrupt = 0;

  tb_fc_tx fc_model (
    .xoff          (xoff),
    .far_lock      (far_lock),
    .stop          (fc_stop),
    .ppm_milli     (fc_ppm),
    .corrupt_total (fc_corrupt),
    .fc_clk        (fc_clk),
    .fc_d          (fc_d)
  );

  string dir;
  int    edge_log;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    edge_log = $fopen($sformatf("%s/edges.log", dir), "w");
  end

  always @(fc_clk)
    $fwrite(edge_log, "%0.3f %0d %0d %0d\n", $realtime, fc_clk, fc_d[0], fc_d[1]);

  // Checker fed one bit a nanosecond from a file
  tb_lane_check #(.LANES (3)) lane_checker ();

  initial begin
    int         bits_file;
    logic [2:0] sample;

    #(1000.0);
    fc_model.lane_test(1'b1);
    #(2.0e6) fc_model.inject(0);
    #(0.5e6) fc_model.inject(1);
    #(0.5e6) fc_model.inject(0);
    #(1.0e6) fc_model.lane_test(1'b0);
    #(0.5e6);

    bits_file = $fopen($sformatf("%s/checker.txt", dir), "r");
    if (bits_file == 0) begin
      $display("ERROR no checker.txt in %s", dir);
      $fatal(1);
    end
    lane_checker.start();
    while ($fscanf(bits_file, "%b", sample) == 1) begin
      lane_checker.take(sample);
      #(1000.0);
    end
    lane_checker.stop();
    $fclose(edge_log);
    $finish;
  end

endmodule
