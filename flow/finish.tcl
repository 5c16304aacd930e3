# Finish: fill, final database, DEF, netlist and abstract
source flow/setup.tcl

set block [ord::get_db_block]
set base [file rootname $::env(OUT)]

# Fill
# Decap cells carry M1 shapes that can meet the router's M1 pin patches, so
# rows are filled with plain filler only.
set filler_cells {}
foreach vt {L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
check_placement -verbose
global_connect

set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_count
  }
}
puts "filler cells: $fill_count"

# Net names
# Verilog gives instances and nets one namespace, so a net named after an
# instance stops the final netlist's simulation. The tree scripts name their
# nets apart, and this count stays 0 unless a new step breaks that.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# Views
write_db $::env(OUT)
write_def $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pg.v
write_abstract_lef -bloat_occupied_layers $base.lef

# Parasitics of the finished block
# Extracted after the database is written, since extraction drops the
# router's patch wires. The net names are the final ones, which revision B
# and the hand-off views read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef
