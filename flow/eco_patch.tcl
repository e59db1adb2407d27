source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# LOAD THE ROUTED DESIGN
read_db $::env(EUREKA_BASE_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(EUREKA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(RESULTS_DIR)/eco_patch.rpt w]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# START STATE
# Every instance of the start database, with its place, so that the new cells
# alone are placed and the report can count what changed.
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# READ THE EDITS
# eco_cones.py names each net of the new netlist. A net found in the routed
# design has candidates there, and one is chosen per load below; the rest are
# created with the eco_ prefix.
set candidates [dict create]
set new_cells {}
set new_flops {}
set drives {}
set connects {}
set swaps {}
proc eco_reuse {net names} {
  global candidates
  set found {}
  foreach name $names {
    set candidate [find_net $name]
    if {$candidate ne "NULL" && [$candidate getSigType] eq "SIGNAL"} {
      lappend found $candidate
    }
  }
  if {$found eq {}} {
    error "ECO: no routed net for $net among $names"
  }
  dict set candidates $net $found
}
proc eco_flop {name master reference} {
  lappend ::new_flops [list $name $master $reference]
}
proc eco_cell {name master} {
  lappend ::new_cells [list $name $master]
}
proc eco_drive {inst pin net} {
  lappend ::drives [list $inst $pin $net]
}
proc eco_connect {inst pin net} {
  lappend ::connects [list $inst $pin $net]
}
proc eco_swap {inst master} {
  lappend ::swaps [list $inst $master]
}
source $::env(EUREKA_EDITS)

# The global router follows every edit from here on.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# NEW CELLS
set created {}
set is_new [dict create]
set cell_of [dict create]
foreach item $new_cells {
  lassign $item name master
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_$name"]
  dict set cell_of $name $inst
  lappend created $inst
  dict set is_new $inst 1
}

# NEW FLOPS
# A new flop takes the clock leaf of the nearest register of its domain, its
# scan enable, and a place in that register's chain just ahead of it.
set flop_reference [dict create]
foreach item $new_flops {
  lassign $item name master reference
  set reference_inst [find_inst $reference]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set cell_of $name $inst
  dict set flop_reference $name $reference_inst
  lappend created $inst
  dict set is_new $inst 1
}

# NEW NETS
set net_of [dict create]
foreach item $drives {
  lassign $item name pin net
  if {[dict exists $net_of $net]} {
    error "ECO: net $net driven twice"
  }
  set prefix [expr {[string match u_* $net] ? "" : "eco_net"}]
  set new_net [odb::dbNet_create $block "$prefix$net"]
  [[dict get $cell_of $name] findITerm $pin] connect $new_net
  dict set net_of $net $new_net
}

# PLACES
# Each new cell is pulled by every pin that it joins: the routed registers that
# it feeds, the routed driver nearest to it of each signal that it takes from
# the routed design, and its new neighbours. Rounds of moving each cell to the
# mean of those pins give a placement of least squared wire length, so that a
# cone lies between its sources and its registers rather than heaped on
# either (run 18 placed at sources and sinks, run 19 at sinks alone, which
# crowded).
proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set fixed [dict create]
set sources [dict create]
set neighbours [dict create]
foreach item $connects {
  lassign $item name pin net
  if {[dict exists $cell_of $name]} {
    set inst [dict get $cell_of $name]
    if {[dict exists $net_of $net]} {
      set driver [driver_of [dict get $net_of $net]]
      dict lappend neighbours $inst $driver
      dict lappend neighbours $driver $inst
    } elseif {[dict exists $candidates $net]} {
      set points {}
      foreach candidate [dict get $candidates $net] {
        set driver [driver_of $candidate]
        if {$driver ne "NULL"} {
          lappend points [centre $driver]
        }
      }
      if {$points ne {}} {
        dict lappend sources $inst $points
      }
    }
  } elseif {[dict exists $net_of $net]} {
    # A routed register counts four times, so that the gate that drives it
    # sits near it and the longer wires fall on stronger routed drivers.
    set point [centre [find_inst $name]]
    dict lappend fixed [driver_of [dict get $net_of $net]] $point $point $point $point
  }
}
foreach item $new_flops {
  lassign $item name master reference
  dict lappend fixed [dict get $cell_of $name] [centre [dict get $flop_reference $name]]
}

proc nearest_point {points point} {
  set best {}
  set best_distance 0
  foreach candidate $points {
    set distance [expr {abs([lindex $candidate 0] - [lindex $point 0]) + abs([lindex $candidate 1] - [lindex $point 1])}]
    if {$best eq {} || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
# Start: the mean of the fixed pins and of every copy of each source.
set place [dict create]
set fallback [centre [dict get $flop_reference [lindex [lindex $new_flops 0] 0]]]
foreach inst $created {
  set points {}
  if {[dict exists $fixed $inst]} {
    lappend points {*}[dict get $fixed $inst]
  }
  if {[dict exists $sources $inst]} {
    foreach copies [dict get $sources $inst] {
      lappend points [mean_point $copies]
    }
  }
  dict set place $inst [expr {$points eq {} ? {} : [mean_point $points]}]
}
for {set round 0} {$round < 60} {incr round} {
  foreach inst $created {
    set points {}
    set current [dict get $place $inst]
    if {[dict exists $fixed $inst]} {
      lappend points {*}[dict get $fixed $inst]
    }
    if {[dict exists $sources $inst]} {
      foreach copies [dict get $sources $inst] {
        lappend points [expr {$current eq {} ? [mean_point $copies] : [nearest_point $copies $current]}]
      }
    }
    if {[dict exists $neighbours $inst]} {
      foreach other [dict get $neighbours $inst] {
        if {[dict get $place $other] ne {}} {
          lappend points [dict get $place $other]
        }
      }
    }
    if {$points ne {}} {
      dict set place $inst [mean_point $points]
    }
  }
}
foreach inst $created {
  if {[dict get $place $inst] eq {}} {
    dict set place $inst $fallback
  }
  lassign [dict get $place $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# CONNECTIONS
# A load on a reused net takes the nearest copy of that signal whose driver
# has room for one more load, so that the new pins do not lengthen the
# routed nets much. Ports are taken only where nothing else carries the signal.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc nearest {net_list point} {
  set inside {}
  foreach net $net_list {
    if {[llength [$net getBTerms]] == 0} {
      lappend inside $net
    }
  }
  if {$inside ne {}} {
    set net_list $inside
  }
  set best NULL
  set best_distance 0
  foreach net $net_list {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [load_count $net] >= 7} {
      continue
    }
    lassign [centre $driver] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    foreach net $net_list {
      if {[driver_of $net] ne "NULL"} {
        return $net
      }
    }
    set best [lindex $net_list 0]
  }
  return $best
}

set old_inputs {}
set reconnected 0
foreach item $connects {
  lassign $item name pin net
  if {[dict exists $cell_of $name]} {
    set inst [dict get $cell_of $name]
  } else {
    set inst [find_inst $name]
  }
  set iterm [$inst findITerm $pin]
  if {[dict exists $net_of $net]} {
    set target [dict get $net_of $net]
  } elseif {[dict exists $candidates $net]} {
    set target [nearest [dict get $candidates $net] [centre $inst]]
  } else {
    error "ECO: net $net of $name/$pin is neither new nor found"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $target} {
      continue
    }
    lappend old_inputs [$old getName]
    $iterm disconnect
  }
  $iterm connect $target
  incr reconnected
}
foreach item $swaps {
  lassign $item name master
  [find_inst $name] swapMaster [$db findMaster $master]
}
puts $report "pins connected: $reconnected"

# NEW FLOPS IN THEIR DOMAIN AND CHAIN
# The clock leaf is the nearest one of the reference register's tree that has
# room for a ninth load, and the chain place is just ahead of a register on
# that leaf.
proc leaf_root {name} {
  regsub {^clknet_leaf_[0-9]+_} $name {} root
  return $root
}
foreach item $new_flops {
  lassign $item name master reference
  set inst [dict get $cell_of $name]
  set reference_inst [dict get $flop_reference $name]
  set root [leaf_root [[[$reference_inst findITerm CLK] getNet] getName]]
  lassign [centre $reference_inst] rx ry
  set best NULL
  set best_distance 0
  foreach other [$block getInsts] {
    set clock [$other findITerm CLK]
    if {$clock eq "NULL" || [$other findITerm SCD] eq "NULL" || [$clock getNet] eq "NULL" || $other eq $inst} {
      continue
    }
    set leaf [$clock getNet]
    if {[leaf_root [$leaf getName]] ne $root || [load_count $leaf] >= 8} {
      continue
    }
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $rx) + abs($oy - $ry)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no leaf of $root with room for $name"
  }
  set reference_inst $best
  [$inst findITerm CLK] connect [[$reference_inst findITerm CLK] getNet]
  [$inst findITerm SCE] connect [[$reference_inst findITerm SCE] getNet]
  set chain_in [[$reference_inst findITerm SCD] getNet]
  [$reference_inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $chain_in
  [$reference_inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts $report "flop $name: clock [[[$reference_inst findITerm CLK] getNet] getName], chain ahead of [$reference_inst getName]"
}

# SWEEP
# Cells left without loads are removed, back through their inputs. Antenna
# diodes go with the net that they protected.
set removed {}
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
# Dead nets are destroyed only after routing: the global router keeps the nets
# that an edit touched, and run 19's first try crashed in it on a destroyed one.
set dead_nets {}
set queue $old_inputs
while {$queue ne {}} {
  set net [find_net [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver [driver_of $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antennanp* [[$inst getMaster] getName]]} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    lappend queue {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend dead_nets [$net getName]
  }
}
puts $report "cells swept: [llength $removed]"

# ROOM FOR THE NEW CELLS
# Fill and decap nearest to each new cell's place come out until the area
# freed there is half as large again as the cell, so that a cluster of new
# cells finds room in proportion to its size (run 19 cleared a fixed window
# and its cells moved 98 um on average in legalization). Fill alone goes back
# after routing.
set bin [expr {10 * $dbu}]
set spare [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_fill_* $master] && ![string match sg13g2_decap_* $master]} {
    continue
  }
  lassign [centre $inst] x y
  dict lappend spare "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y [$inst getName]]
}
set cleared {}
proc make_room {point area} {
  global spare bin block cleared
  lassign $point px py
  set bx [expr {$px / $bin}]
  set by [expr {$py / $bin}]
  set freed 0
  for {set ring 0} {$ring < 8 && $freed < 1.5 * $area} {incr ring} {
    set found {}
    for {set ix [expr {$bx - $ring}]} {$ix <= $bx + $ring} {incr ix} {
      for {set iy [expr {$by - $ring}]} {$iy <= $by + $ring} {incr iy} {
        if {max(abs($ix - $bx), abs($iy - $by)) != $ring || ![dict exists $spare "$ix,$iy"]} {
          continue
        }
        foreach item [dict get $spare "$ix,$iy"] {
          lassign $item x y name
          lappend found [list [expr {abs($x - $px) + abs($y - $py)}] $name "$ix,$iy"]
        }
      }
    }
    foreach item [lsort -integer -index 0 $found] {
      if {$freed >= 1.5 * $area} {
        break
      }
      lassign $item distance name key
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      set freed [expr {$freed + double([$master getWidth]) * [$master getHeight]}]
      lappend cleared [list $name [$master getName]]
      odb::dbInst_destroy $inst
    }
  }
  return $freed
}
set demand 0
set freed 0
foreach new $created {
  set master [$new getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set demand [expr {$demand + $area}]
  set freed [expr {$freed + [make_room [dict get $place $new] $area]}]
}
puts $report "fill and decap cells taken out: [llength $cleared], freeing [format %.0f [expr {$freed / $dbu / $dbu}]] um2 for [format %.0f [expr {$demand / $dbu / $dbu}]] um2 of new cells"

# LEGALIZE THE NEW CELLS ALONE
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
}
check_placement -verbose

# FANOUT OF THE NEW NETS
# Synthesis buffers were not copied, and the Liberty limit is eight loads. A
# net of the patch with more loads is split by place into groups of at most
# eight, each behind a buffer at its centre, until its driver sees eight or
# fewer. The resizer is not used here: it would also rework routed nets.
set buffer_master [$db findMaster sg13g2_buf_4]
set buffer_count 0
proc patch_nets {} {
  set nets [dict create]
  foreach inst $::created {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}
proc split_loads {net} {
  global block buffer_master buffer_count created is_new
  set loads {}
  set old_loads {}
  set count 0
  set driver [driver_of $net]
  set routed_driver [expr {$driver ne "NULL" && ![dict exists $is_new $driver]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 0
    }
    incr count
    # On a routed net only the new loads move behind a buffer, so that the
    # routed paths keep their delay (run 20's trial put a routed buffer
    # behind a new one on a counter's saturation path).
    lassign [centre [$iterm getInst]] x y
    if {$routed_driver && ![dict exists $is_new [$iterm getInst]]} {
      lappend old_loads [list $x $y $iterm]
      continue
    }
    lappend loads [list $x $y $iterm]
  }
  if {$count <= 8 || $loads eq {}} {
    return 0
  }
  set new_count [llength $loads]
  if {$routed_driver && ($new_count < 2 || $count - $new_count + ($new_count + 7) / 8 > 8)} {
    # Moving the new loads alone cannot bring the routed driver to eight
    # (run 20 left two routed drivers at nine, each with one new load). One
    # buffer then takes the new loads and the routed loads nearest to them.
    set need [expr {max(2, $count - 7)}]
    if {$need > 8} {
      error "ECO: [$net getName] has $count loads, too many to split behind one buffer"
    }
    lassign [mean_point $loads] cx cy
    set nearest_old {}
    foreach load $old_loads {
      lappend nearest_old [list [expr {abs([lindex $load 0] - $cx) + abs([lindex $load 1] - $cy)}] $load]
    }
    foreach item [lrange [lsort -integer -index 0 $nearest_old] 0 [expr {$need - $new_count - 1}]] {
      set load [lindex $item 1]
      lappend loads $load
      set iterm [lindex $load 2]
      puts $::report "routed load behind a fanout buffer: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of [$net getName]"
    }
    set groups 1
  } else {
    set groups [expr {([llength $loads] + 7) / 8}]
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    if {[llength $group] < 2} {
      continue
    }
    set x 0
    set y 0
    foreach load $group {
      set x [expr {$x + [lindex $load 0]}]
      set y [expr {$y + [lindex $load 1]}]
    }
    set name "eco_fanout_$buffer_count"
    incr buffer_count
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set point [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    make_room $point [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight]}]
    $buffer setLocation [lindex $point 0] [lindex $point 1]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    dict set is_new $buffer 1
  }
  return 1
}
for {set round 0} {$round < 4} {incr round} {
  set split 0
  foreach net [patch_nets] {
    incr split [split_loads $net]
  }
  if {$split == 0} {
    break
  }
}
puts $report "fanout buffers: $buffer_count"

foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
}
check_placement -verbose
global_connect

# TIMING AT PLACEMENT
# Paths through the patch, with wires estimated from placement, so that a
# run can be judged before routing (EUREKA_ECO_STOP=placed ends it here).
# The resizer is not run: with every start cell and routed net held, run 20's
# trial showed it repairing nothing, since the worst paths of each endpoint
# that it works on are routed ones.
estimate_parasitics -placement
set patch_pins {}
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend patch_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set worst_patch [sta::worst_slack -max]
puts $report "worst setup slack at placement (all paths): [format %.3f $worst_patch] ns"
report_checks -through [get_pins $patch_pins] -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_placed_timing.rpt
report_checks -through [get_pins $patch_pins] -path_delay max -fields {cap slew fanout} >> $::env(REPORTS_DIR)/eco_placed_timing.rpt
if {[info exists ::env(EUREKA_ECO_STOP)] && $::env(EUREKA_ECO_STOP) eq "placed"} {
  close $report
  write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
  exit
}

# ROUTE THE TOUCHED NETS
set touched [dict create]
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $old_inputs {
  set net [find_net $name]
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts $report "nets rerouted: [dict size $touched] ($destroyed with wires removed)"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
# Antennas are repaired only on detailed wires: diodes placed at global route
# among the routed cells left a pin without access (DRT-1231).
# Fill cells (not decap) come out first, since they carry no wire and go back
# at the end: in run 21 the ECO region was full, and three rounds put their
# diodes 80 um from the new inverter whose gate broke the rule.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  if {$round == 0} {
    set fill_removed 0
    foreach inst [$block getInsts] {
      if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
      }
    }
    puts $report "fill cells taken out for antenna repair: $fill_removed"
  }
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

foreach name $dead_nets {
  set net [find_net $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# FILL BACK
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# REPORT
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      incr added
    }
    continue
  }
  lassign [dict get $start $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set gone 0
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    incr gone
  }
}
puts $report "cells added (without fill): $added"
puts $report "start cells removed (swept, fill and decap): $gone"
puts $report "start cells resized: $resized"
puts $report "start cells moved: $moved"
set listing [open $::env(RESULTS_DIR)/eco_removed.txt w]
foreach name $removed {
  puts $listing "swept $name"
}
foreach item $cleared {
  puts $listing "cleared [lindex $item 0] [lindex $item 1]"
}
close $listing
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
