`verilator_config
// Lint waivers for the whole design

// The behavioural primitive models are simulation code with delays
lint_off -file "*sim/primitives/*"

// Only the primitive models carry a timescale; the RTL has no delays
lint_off -rule TIMESCALEMOD

// Unused PLL outputs stay open
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/hs_clocks.sv"
lint_off -rule ZERODLY -file "*sim/primitives/*"

// Resets assert asynchronously and release synchronously, so control flops
// may also sample them as ordinary inputs
lint_off -rule SYNCASYNCNET

// Only the core reset uses the synchroniser's second stage
lint_off -rule PINMISSING -file "*" -match "*'rst_early'*"

// The delay controller keeps its own end flags, so CFLAG stays open
lint_off -rule PINMISSING -file "*rtl/top/holt_seg_top.sv" -match "*'CFLAG'*"
