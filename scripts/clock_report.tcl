# LIBRARIES FOR ONE CORNER
# Only one corner is loaded a session, because generated clocks mix the
# latencies of several loaded corners.
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $::env(CORNER) {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    error "unknown corner $::env(CORNER)"
  }
}
read_liberty $lib_dir/$cell_view.lib
read_liberty $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_view.lib
read_liberty $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_$sram_view.lib
read_db $::env(DATABASE)

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "measure parasitics extracted $::env(SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "measure parasitics global_route"
  } else {
    estimate_parasitics -placement
    puts "measure parasitics placement"
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# LATE ARRIVALS
# Latest arrival of each clock's rising edge at a pin, in ns from the clock's
# own edge. Tags of generated-clock source paths are kept apart, since they
# only feed the source latency of a generated clock.
proc arrivals {pin {kind prop}} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set pattern [expr {$kind eq "prop" ? {\(clock prop\)} : {\(genclk\)}}]
      if {![regexp "^\\S+ \\S+ \\^max (\\S+) \\^ $pattern" [$path tag] -> clock]} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

proc instance_name {pin} {
  return [get_full_name [$pin instance]]
}

# SINKS BELOW A ROOT
# Follow the root net through buffers, inverters, muxes and clock gates down to
# register and SRAM clock pins. Any other cell on a clock net stops the report.
set register_pins [sta::all_registers -clock_pins]
set register_clocks [dict create]
foreach pin $register_pins {
  dict set register_clocks [get_full_name $pin] 1
}

proc sinks_below {root} {
  global register_clocks
  set sinks {}
  set nets [list [get_nets $root]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_property [$pin instance] ref_name]
      if {[dict exists $register_clocks $name]} {
        lappend sinks $pin
      } elseif {$cell eq "sg13g2_antennanp"} {
        # An antenna diode of the router's repair loads the net and clocks nothing.
        continue
      } elseif {[regexp {^sg13g2_(buf|inv|mux2|dlygate|s?lgcp)} $cell]} {
        # Dummy loads of the tree builder drive no net.
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
          if {[$output net] ne "NULL"} {
            lappend nets [$output net]
          }
        }
      } else {
        puts "measure error $root reaches $name of $cell, neither a register clock nor a tree cell"
      }
    }
  }
  return $sinks
}

# CONTROLLER ENTRY
# Walk back from the root driver through the controller or mux to the pin where
# the clock enters it, and give that pin and the clock's arrival there. A
# generated clock enters as its master, seen there on the source path.
proc entry_of {driver clock} {
  set kind [expr {[[sta::find_clock $clock] is_generated] ? "genclk" : "prop"}]
  set owner [lindex [split [instance_name $driver] .] 0]
  set pin $driver
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
      set times [arrivals $input $kind]
      if {$kind eq "genclk" ? [dict size $times] == 1 : [dict exists $times $clock]} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return {}
    }
    set source [get_pins -quiet -of_objects [get_nets -of_objects $next] -filter "direction == output"]
    if {[llength $source] != 1 || [lindex [split [instance_name $source] .] 0] ne $owner} {
      return [list $next [expr {$kind eq "genclk" ? [lindex $times 1] : [dict get $times $clock]}]]
    }
    set pin $source
  }
  return {}
}

# MEASURE EACH ROOT
foreach root {clk_smp_root clk_fe_root clk_trl_root hclk_root} {
  if {[get_nets -quiet $root] eq ""} {
    puts "measure error no net $root"
    continue
  }
  set driver [get_pins -of_objects [get_nets $root] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "measure error $root has [llength $driver] drivers"
    continue
  }
  set owner [lindex [split [instance_name $driver] .] 0]
  set sinks [sinks_below $root]
  puts "measure domain $root $owner [llength $sinks]"

  set times [dict create]
  foreach sink $sinks {
    dict for {clock time} [arrivals $sink] {
      dict lappend times $clock $time
    }
  }
  set at_root [arrivals $driver]
  dict for {clock values} $times {
    if {![dict exists $at_root $clock]} {
      puts "measure error $clock reaches the sinks of $root but not its driver"
      continue
    }
    set entry [entry_of $driver $clock]
    if {[llength $entry] != 2} {
      puts "measure error no entry of $clock found in $owner"
      continue
    }
    lassign $entry entry source
    set root_time [dict get $at_root $clock]
    puts [format "measure clock %s %s %d %.4f %.4f %.4f %.4f %.4f %s" $root $clock [llength $values] \
      $source [expr {$root_time - $source}] $root_time \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [get_full_name $entry]]
  }

  # The controller's own flops run on the raw radio clock, off every domain.
  set own [dict create]
  foreach pin $register_pins {
    if {[lindex [split [instance_name $pin] .] 0] eq $owner} {
      dict for {clock time} [arrivals $pin] {
        dict lappend own $clock $time
      }
    }
  }
  dict for {clock values} $own {
    puts [format "measure own %s %s %d %.4f %.4f" $owner $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# UTILIZATION
# Standard cells over the core less the macros, and cells plus macros over the
# whole core as at the floorplan. Fill and decap cells are not counted.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $micron * [$core dy] / $micron}]
puts [format "measure utilization %.1f %.1f %.1f" $cell_area $macro_area $core_area]
puts "measure end"
