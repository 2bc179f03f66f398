# Synthesis of bridge_top
yosys read_verilog -lib +/lattice/cells_sim_ecp5.v
yosys read_slang -D SYNTHESIS --ignore-assertions -v $::env(ECP5_BB) {*}$::env(SOURCES) --top bridge_top
yosys hierarchy -top bridge_top
yosys synth_ecp5 -top bridge_top -nowidelut -json $::env(OUT)
yosys tee -o [file rootname $::env(OUT)].stat stat
