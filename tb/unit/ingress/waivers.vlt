`verilator_config
// Shared package constants that a single unit does not use
lint_off -rule UNUSEDPARAM -file "*/hs_pkg.sv"
