// Clock generation from the 25 MHz reference
module hs_clocks (
  input  logic ref_clk_25,
  input  logic pll_rst,

  output logic core_clk,
  output logic host_clk,
  output logic tx_eclk,
  output logic tx_clk,
  output logic core_pll_lock,
  output logic tx_pll_lock
);

  logic tx_pll_op;
  logic tx_eclk_bridged;

  // PLL B: 25 MHz / 5 * 18 = 90 MHz, VCO 720 MHz
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (5),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (8),
    .CLKOP_CPHASE    (4),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKFB_DIV       (18)
  ) core_pll (
    .RST          (pll_rst),
    .STDBY        (1'b0),
    .CLKI         (ref_clk_25),
    .CLKOP        (core_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKFB        (core_clk),
    .CLKINTFB     (),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (core_pll_lock),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // PLL A: 25 MHz * 12 = 300 MHz on CLKOP, VCO 600 MHz, 50 MHz on CLKOS
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (12),
    .CLKOS_CPHASE    (1),
    .CLKOS_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKFB_DIV       (12)
  ) tx_pll (
    .RST          (pll_rst),
    .STDBY        (1'b0),
    .CLKI         (ref_clk_25),
    .CLKOP        (tx_pll_op),
    .CLKOS        (host_clk),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKFB        (tx_pll_op),
    .CLKINTFB     (),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (tx_pll_lock),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // Edge clock for both right-side banks. The synchroniser after the bridge is
  // placed at the bridge's own ECLKSYNC, which drives the edge clock of banks 2
  // and 3, so one edge clock and one divider serve all 18 lanes.
  ECLKBRIDGECS eclk_bridge (
    .CLK0   (tx_pll_op),
    .CLK1   (tx_pll_op),
    .SEL    (1'b0),
    .ECSOUT (tx_eclk_bridged)
  );

  ECLKSYNCB eclk_sync (
    .ECLKI (tx_eclk_bridged),
    .STOP  (1'b0),
    .ECLKO (tx_eclk)
  );

  // tx_clk is the divided edge clock, so the gearing cells see it at their SCLK
  CLKDIVF #(.DIV ("2.0")) tx_clk_div (
    .CLKI    (tx_eclk),
    .RST     (~tx_pll_lock),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_clk)
  );

endmodule
