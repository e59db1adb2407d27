source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# LOAD THE ROUTED DESIGN
set routed $::env(EUREKA_ROUTED_DIR)
read_db $routed/6_final.odb
set ::clock_tree_built 1
source $::env(EUREKA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# One extraction serves both corners, as in the final report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "ECO before:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2

# CELLS BEFORE
# Every instance's master and place, and each net it touches, so that the nets
# around a new, resized, moved or removed cell can be found afterwards.
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# REPAIR
# Fill comes out so that repair has room; decap is not put back, because
# after routing its Metal1 can break M1.b.
# Repair sees placement estimates for every net and runs before any global
# route, because with global routing started it asked for route trees that a
# routed database does not hold (RSZ-0074 on run 6).
remove_fillers
estimate_parasitics -placement
# Buffer removal is skipped: on run 6 it crashed the repair (signal 11 in
# Resizer::stitchTrees, reached from UnbufferMove).
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# NETS TO REROUTE
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient nets
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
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
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name [lindex $record 3] {
      dict set touched $net_name 1
    }
  }
}
set destroyed 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [dict size $touched] nets touched, $destroyed wires removed"

# ROUTE THE CHANGES
# Antennas are repaired here rather than after the first detailed route,
# because fill leaves no room for diodes until it comes out. The global route
# gives guides to the nets whose wires were removed.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30
repair_antennas -iterations 5
check_placement -verbose
set diode_nets 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr diode_nets
    }
  }
}
puts "ECO: $diode_nets wires removed for diodes"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# AFTER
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
