`verilator_config
// Shared package constants that a single unit does not use
lint_off -rule UNUSEDPARAM -file "*/hs_pkg.sv"

// Only the core reset uses the synchroniser's second stage
lint_off -rule PINMISSING -file "*" -match "*'rst_early'*"
