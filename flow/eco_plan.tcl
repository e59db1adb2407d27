source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
package require json

# LOAD THE ROUTED DESIGN
read_db $::env(EUREKA_ROUTED_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(EUREKA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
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

# The edits are written as plain commands, which the ECO stage runs in a
# session of its own. The tool's own repair stopped inside the tool four times
# on a routed database (runs/eco_attempts.rst), so nothing here calls it.
set edits [open $::env(RESULTS_DIR)/eco_edits.tcl w]

proc stronger {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> stem size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $size && [[ord::get_db] findMaster ${stem}_$next] ne "NULL"} {
      return ${stem}_$next
    }
  }
  return ""
}

proc failing_paths {delay corner} {
  set file $::env(RESULTS_DIR)/eco_$delay.json
  report_checks -path_delay $delay -corner $corner -group_path_count 400 -endpoint_path_count 1 \
    -slack_max 0.0 -format json -fields {cap slew} > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  # Warnings of the timer can come ahead of the report.
  set start [string first "\{\"checks\"" $text]
  if {$start < 0} {
    return {}
  }
  return [dict get [json::json2dict [string range $text $start end]] checks]
}

# SETUP
# On each failing path the stage with the longest delay whose cell has a
# stronger size is sized up one step.
set sized [dict create]
foreach check [failing_paths max slow] {
  set best ""
  set best_delay 0.0
  set previous 0.0
  foreach point [dict get $check source_path] {
    set arrival [dict get $point arrival]
    set instance [dict get $point instance]
    if {[dict exists $point capacitance] && $instance ne "" && ![dict exists $sized $instance]} {
      set delay [expr {$arrival - $previous}]
      set inst [$block findInst $instance]
      if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && $delay > $best_delay} {
        set next [stronger [[$inst getMaster] getName]]
        if {$next ne ""} {
          set best $instance
          set best_delay $delay
          set best_master $next
        }
      }
    }
    set previous $arrival
  }
  if {$best ne ""} {
    dict set sized $best $best_master
  }
}
dict for {instance master} $sized {
  puts $edits [list resize $instance $master]
}

# HOLD
# Each failing register input gets one delay cell ahead of it, the longer
# one where the miss is larger than the shorter cell covers.
set delayed [dict create]
foreach check [failing_paths min fast] {
  set endpoint [dict get $check endpoint]
  if {[dict exists $delayed $endpoint]} {
    continue
  }
  if {[string first / $endpoint] < 0} {
    puts "ECO: hold miss at port $endpoint left to the report"
    continue
  }
  set cell [expr {[dict get $check slack] < -0.15e-9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
  dict set delayed $endpoint $cell
  puts $edits [list delay $endpoint $cell]
}
close $edits
puts "ECO plan: [dict size $sized] cells to size up, [dict size $delayed] delay cells"
