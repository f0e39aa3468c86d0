# Hand-off netlists

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# logical netlist, without physical-only cells, as the flow writes 6_final.v
set logical $::env(VIEWS_OUT)/$::env(DESIGN_NAME).v
write_verilog -remove_cells [find_physical_only_masters] $logical
puts "views: $logical written"

# physical netlist with every cell (taps, fill and decaps) and the supply connections
set physical $::env(VIEWS_OUT)/$::env(DESIGN_NAME)_physical.v
write_verilog -include_pwr_gnd $physical
puts "views: $physical written"
