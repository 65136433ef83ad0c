// RGMII receive decoder, used to check the PHY model on its own
`timescale 1ps/1fs

module tb_rgmii_decoder #(
  parameter int PORT = 0
) (
  input logic       rxc,
  input logic       rx_ctl,
  input logic [3:0] rxd
);

  int          log_file;
  string       dir;
  logic [3:0]  low_nibble;
  logic        rise_dv;
  logic        in_frame;
  logic        seen_sfd;
  logic        error_seen;
  int          count;
  int          frames;
  real         last_time;
  real         last_rise;
  real         shortest;
  real         longest;
  logic [7:0]  bytes [$];

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    log_file = $fopen($sformatf("%s/decoded%0d.log", dir, PORT), "w");
    in_frame = 1'b0;
    frames = 0;
    last_rise = 0.0;
    shortest = 1.0e9;
    longest = 0.0;
  end

  // Clock period range, leaving out stops
  always @(posedge rxc) begin
    if (last_rise > 0.0 && $realtime - last_rise < 12000.0) begin
      if ($realtime - last_rise < shortest)
        shortest = $realtime - last_rise;
      if ($realtime - last_rise > longest)
        longest = $realtime - last_rise;
    end
    last_rise = $realtime;
    low_nibble = rxd;
    rise_dv = rx_ctl;
  end

  always @(negedge rxc) begin
    logic [7:0] data;
    data = {rxd, low_nibble};

    if (rise_dv) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        seen_sfd = 1'b0;
        error_seen = 1'b0;
        count = 0;
        bytes.delete();
      end
      if (rx_ctl != rise_dv)
        error_seen = 1'b1;

      // Preamble and SFD
      if (!seen_sfd) begin
        if (data == 8'hD5)
          seen_sfd = 1'b1;
        else if (data != 8'h55)
          error_seen = 1'b1;
        count++;
      end else begin
        bytes.push_back(data);
        last_time = $realtime;
      end

    end else if (in_frame) begin
      in_frame = 1'b0;
      $fwrite(log_file, "F %0d %0.3f %0d %0d %0d", frames, last_time, count, error_seen,
              bytes.size());
      foreach (bytes[i])
        $fwrite(log_file, " %02h", bytes[i]);
      $fwrite(log_file, "\n");
      $fflush(log_file);
      frames++;
    end
  end

  final begin
    $fwrite(log_file, "P %0.4f %0.4f\n", shortest, longest);
    $fclose(log_file);
  end

endmodule
