source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# LOAD THE ROUTED DESIGN
read_db $::env(EUREKA_ROUTED_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(EUREKA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# FILL OUT
# Only plain fill comes out. Decap stays where it was placed before routing,
# because placed after it its Metal1 can break M1.b.
set removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "ECO: $removed fill cells removed"

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# EDITS
# The global router's incremental mode is opened first: a cell swap calls back
# into it, and run 6's repair crashed there when it was not open.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc resize {instance master} {
  set inst [[ord::get_db_block] findInst $instance]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc delay {pin cell} {
  regsub {/[^/]+$} $pin {} instance
  set name [string map {. _ [ _ ] _ $ _ / _} $instance]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
    -buffer_name eco_hold_$name -net_name eco_hold_net_$name
}

source $::env(RESULTS_DIR)/eco_edits.tcl
detailed_placement
check_placement -verbose

# NETS TO REROUTE
# Every net of a new, resized or moved cell, and of a removed one.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental

# ROUTE THE CHANGES
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_after.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "ECO after:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
