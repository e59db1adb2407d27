# Routed databases built before the clock hook named its nets apart from its
# cells hold nets named exactly as the cells that drive them, which makes the
# written Verilog illegal. This gives each such net the name that the hook now
# gives it and writes the database, netlist and flow extraction again. Wires
# and cells are untouched, so the GDS is copied as it is.
read_db $::env(ROUTED_DIR)/6_final.odb
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Nets renamed: $renamed"

file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/6_final.odb
write_verilog $::env(OUT_DIR)/6_final.v
file copy -force $::env(ROUTED_DIR)/6_final.gds $::env(OUT_DIR)/6_final.gds

# FLOW EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/6_final.spef
