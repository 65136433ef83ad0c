# Yosys synthesis for the LFE5U-85F, run as: yosys -c flow/synth.tcl
yosys -import

set top      $::env(TOP)
set out      $::env(OUT_DIR)
set cells_bb [exec yosys-config --datdir]/ecp5/cells_bb.v

yosys read_slang -v $cells_bb {*}$::env(SOURCES) --top $top
yosys synth_ecp5 -nowidelut -top $top
yosys tee -o $out/utilisation.txt stat
yosys write_json $out/$top.json
