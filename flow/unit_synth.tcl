# Whole-design synthesis with the unit boundaries kept, for the per-unit table
yosys -import

set top      $::env(TOP)
set out      $::env(OUT_DIR)
set cells_bb [exec yosys-config --datdir]/ecp5/cells_bb.v

yosys read_slang --best-effort-hierarchy -v $cells_bb {*}$::env(SOURCES) --top $top
yosys synth_ecp5 -nowidelut -noflatten -top $top
yosys tee -q -o $out/hierarchy.json stat -json
