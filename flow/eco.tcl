source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# LOAD THE ROUTED DESIGN
read_db $::env(EUREKA_ROUTED_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(EUREKA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]

# EDIT PLACES
# A delay cell for a macro pin goes beside the pin's driver, since no row
# reaches into the macro's halo; every other edit stays where its cell is.
set block [ord::get_db_block]
# Names come from the timer's reports, so objects are found through it: the
# database escapes the brackets in instance names.
proc edit_place {kind target} {
  if {$kind eq "resize"} {
    return [[sta::sta_to_db_inst [get_cells $target]] getLocation]
  }
  set iterm [sta::sta_to_db_pin [get_pins $target]]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      return [[$driver getInst] getLocation]
    }
  }
  return [$inst getLocation]
}
set window [expr {15 * [$block getDbUnitsPerMicron]}]
set near [dict create]
set channel [open $::env(RESULTS_DIR)/eco_edits.tcl]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 3} {
    lassign [edit_place [lindex $line 0] [lindex $line 1]] x y
    set column [expr {$x / $window}]
    set row [expr {$y / $window}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        dict set near [expr {$column + $dx}],[expr {$row + $dy}] 1
      }
    }
  }
}
close $channel

# FILL OUT
# Plain fill comes out everywhere. Decap comes out only within about 15 to
# 30 um of an edit, to give the placer room, and is not put back: placed after routing its
# Metal1 can break M1.b.
set removed_fill 0
set removed_decap 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $name]} {
    odb::dbInst_destroy $inst
    incr removed_fill
    continue
  }
  if {![string match sg13g2_decap_* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $near [expr {$x / $window}],[expr {$y / $window}]]} {
    odb::dbInst_destroy $inst
    incr removed_decap
  }
}
puts "ECO: $removed_fill fill and $removed_decap decap cells removed"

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
  set inst [sta::sta_to_db_inst [get_cells $instance]]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc delay {pin cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [edit_place delay $pin] x y
  regsub {/[^/]+$} $pin {} instance
  set name [string map {. _ [ _ ] _ $ _ / _} $pin]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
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
