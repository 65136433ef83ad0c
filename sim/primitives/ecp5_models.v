// Behavioural models of the ECP5 primitives used by holt_seg_top, for simulation only
`timescale 1ps/1fs

// PLL: measures CLKI and regenerates CLKOP and CLKOS from the divider settings.
// Phase is not modelled; LOCK rises after 64 reference periods.
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP, output reg CLKOS, output reg CLKOS2, output reg CLKOS3,
  output reg LOCK, output INTLOCK, output REFCLK, output CLKINTFB
);
  realtime last_edge;
  realtime ref_period;
  integer  ref_edges;
  real     vco_period;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  initial begin
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
    LOCK = 1'b0; ref_edges = 0; last_edge = 0; ref_period = 0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      LOCK <= 1'b0;
      ref_edges = 0;
    end else begin
      if (ref_edges > 0)
        ref_period = $realtime - last_edge;
      last_edge = $realtime;
      ref_edges = ref_edges + 1;
      if (ref_edges == 64)
        LOCK <= 1'b1;
    end
  end

  // VCO = reference * CLKFB_DIV * CLKOP_DIV / CLKI_DIV with feedback from CLKOP
  always begin
    wait (ref_edges >= 2);
    vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    #(vco_period * CLKOP_DIV / 2.0) CLKOP = ~CLKOP;
  end

  always begin
    wait (ref_edges >= 2);
    vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    #(vco_period * CLKOS_DIV / 2.0) CLKOS = (CLKOS_ENABLE == "ENABLED") ? ~CLKOS : 1'b0;
  end

  always begin
    wait (ref_edges >= 2);
    vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    #(vco_period * CLKOS2_DIV / 2.0) CLKOS2 = (CLKOS2_ENABLE == "ENABLED") ? ~CLKOS2 : 1'b0;
  end

  always begin
    wait (ref_edges >= 2);
    vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    #(vco_period * CLKOS3_DIV / 2.0) CLKOS3 = (CLKOS3_ENABLE == "ENABLED") ? ~CLKOS3 : 1'b0;
  end
endmodule

module ECLKSYNCB (input ECLKI, input STOP, output ECLKO);
  assign ECLKO = ECLKI & ~STOP;
endmodule

module ECLKBRIDGECS (input CLK0, input CLK1, input SEL, output ECSOUT);
  assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule

module CLKDIVF #(parameter GSR = "DISABLED", parameter DIV = "2.0") (
  input CLKI, input RST, input ALIGNWD, output reg CDIVX
);
  initial CDIVX = 1'b0;

  always @(posedge CLKI or posedge RST)
    if (RST)
      CDIVX <= 1'b0;
    else
      CDIVX <= ~CDIVX;
endmodule

// DELAYG is a DELAYF that never moves
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0) (
  input A, output Z
);
  DELAYF #(.DEL_MODE (DEL_MODE), .DEL_VALUE (DEL_VALUE)) element (
    .A (A), .LOADN (1'b1), .MOVE (1'b0), .DIRECTION (1'b0), .Z (Z), .CFLAG ()
  );

  // The setting, so that a bench reads either cell alike
  wire [31:0] tap = element.tap;
endmodule

// Transport delay of 25 ps per tap (the assumed delay_step of the RGMII
// budget) and no fixed part, as in the budget. LOADN returns the cell to
// DEL_VALUE, and a cell at an end ignores MOVE like the vendor's model.
module DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0) (
  input A, input LOADN, input MOVE, input DIRECTION, output reg Z, output reg CFLAG
);
  localparam real    TAP_STEP = 25.0;
  localparam integer DEPTH    = 16;

  integer  tap;
  realtime due [0:DEPTH-1];
  reg      level [0:DEPTH-1];
  integer  head;
  integer  tail;

  initial begin
    tap = DEL_VALUE;
    CFLAG = 1'b0;
    head = 0;
    tail = 0;
  end

  always @(negedge LOADN) begin
    tap = DEL_VALUE;
    CFLAG = 1'b0;
  end

  always @(negedge MOVE)
    if (LOADN && !CFLAG) begin
      if (DIRECTION && tap > 0)
        tap = tap - 1;
      else if (!DIRECTION && tap < 127)
        tap = tap + 1;
      CFLAG = DIRECTION ? (tap == 0) : (tap == 127);
    end

  // Changes queue with the delay in force when they arrive, and one process
  // works through the queue. Neither simulator keeps every event of an
  // intra-assignment delay. A wait on the queue's indices would be evaluated
  // at every time step under Verilator, so the process waits on an event, and
  // only while the queue is empty. A change never overtakes an earlier one.
  event queued;

  always @(A) begin
    if (tail - head >= DEPTH)
      $display("ERROR %m: more than %0d changes in flight", DEPTH);
    due[tail % DEPTH] = $realtime + tap * TAP_STEP;
    level[tail % DEPTH] = A;
    tail = tail + 1;
    -> queued;
  end

  always begin
    if (head == tail)
      @(queued);
    while (head != tail) begin
      if (due[head % DEPTH] > $realtime)
        #(due[head % DEPTH] - $realtime);
      Z = level[head % DEPTH];
      head = head + 1;
    end
  end

  // An input set at time zero before this cell's processes started leaves
  // no event, so it is copied once
  initial
    #1 if (head == tail)
      Z = A;
endmodule

// Q0 is the rising-edge sample and Q1 the falling-edge sample after it, both
// presented at the next rising edge. A sample is corrupted when D changed
// within the setup or hold time of its edge: to X under Icarus, and inverted
// under Verilator, which has no X, so that the run stays repeatable. A change
// exactly on the edge of the window is allowed, with 1 ps for the rounding
// of the bench's real-valued times.
module IDDRX1F #(parameter GSR = "ENABLED") (
  input D, input SCLK, input RST, output reg Q0, output reg Q1
);
  // Assumed iddr_setup and iddr_hold of the RGMII budget
  localparam real SETUP    = 300.0;
  localparam real HOLD     = 300.0;
  localparam real ROUNDING = 1.0;

  reg      rise_sample;
  reg      fall_sample;
  reg      rise_bad;
  reg      fall_bad;
  realtime last_change;
  realtime last_rise;
  realtime last_fall;

  function automatic corrupt(input bad, input value);
`ifdef __ICARUS__
    corrupt = bad ? 1'bx : value;
`else
    corrupt = bad ? ~value : value;
`endif
  endfunction

  initial begin
    rise_bad = 1'b0;
    fall_bad = 1'b0;
    last_change = -1.0e6;
    last_rise = -1.0e6;
    last_fall = -1.0e6;
  end

  // Hold, on the last sample of each edge
  always @(D) begin
    last_change = $realtime;
    if ($realtime - last_rise < HOLD - ROUNDING)
      rise_bad = 1'b1;
    if ($realtime - last_fall < HOLD - ROUNDING)
      fall_bad = 1'b1;
  end

  always @(negedge SCLK) begin
    fall_sample = D;
    fall_bad = $realtime - last_change < SETUP - ROUNDING;
    last_fall = $realtime;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_sample = 1'b0;
      rise_bad = 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= corrupt(rise_bad, rise_sample);
      Q1 <= corrupt(fall_bad, fall_sample);
      rise_sample = D;
      rise_bad = $realtime - last_change < SETUP - ROUNDING;
      last_rise = $realtime;
    end
endmodule

// Takes D0..D3 at a rising SCLK edge and sends them within that SCLK period,
// D0 first, each bit for half an ECLK period. SCLK is CLKDIVF's output and
// rises with ECLK, so the later bits wait for the following ECLK edges rather
// than sample ECLK's level, which would race with SCLK in zero-delay time.
module ODDRX2F #(parameter GSR = "ENABLED") (
  input SCLK, input ECLK, input RST, input D0, input D1, input D2, input D3,
  output reg Q
);
  reg [3:0] captured;

  initial Q = 1'b0;

  always @(posedge SCLK) begin
    captured = RST ? 4'd0 : {D3, D2, D1, D0};
    Q = captured[0];
    @(negedge ECLK) Q = captured[1];
    @(posedge ECLK) Q = captured[2];
    @(negedge ECLK) Q = captured[3];
  end
endmodule
