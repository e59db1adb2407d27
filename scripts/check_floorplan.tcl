read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# The starting figure: synthesized cells with scan flops, taps and macros over
# the core, read from the floorplan database. Timing-driven global placement
# keeps its own buffers (80,000 um2 in run 11), so the placed figure is only
# reported.
proc cell_area_of {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DATABASE)
set start_area [cell_area_of [[$start_db getChip] getBlock]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $start_area / $core_area}]
set placed [expr {100.0 * [cell_area_of $block] / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "starting utilization %.1f%%, placed %.1f%%, aspect %.2f" $utilization $placed $aspect]
if {abs($utilization - 53.0) > 2.0} {
  fail [format "starting utilization %.1f%% is not 53%% +- 2" $utilization]
}
if {abs($aspect - 1.4) > 0.02} {
  fail [format "aspect %.2f is not 1.4" $aspect]
}

# MACROS
set metric {}
set survivor {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_64x64_c2_bm_bist { lappend metric [list [$inst getName] $inst] }
    RM_IHPSG13_2P_256x16_c2_bm_bist { lappend survivor [list [$inst getName] $inst] }
  }
}
set metric [lsort -dictionary -index 0 $metric]
set survivor [lsort -dictionary -index 0 $survivor]
set expected {}
lappend expected [lindex $metric 0 1] R0 [lindex $metric 1 1] MX [lindex $metric 2 1] R0
set index 0
foreach entry $survivor {
  lappend expected [lindex $entry 1] [expr {$index % 2 == 0 ? "R0" : "MX"}]
  incr index
}
dict for {inst orientation} $expected {
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], not $orientation"
  }
}
set pm0 [[lindex $metric 0 1] getBBox]
set pm1 [[lindex $metric 1 1] getBBox]
set pm2 [[lindex $metric 2 1] getBBox]
if {[$pm0 yMax] != [$core yMax] || [$pm2 yMax] != [$core yMax]} {
  fail "u_pm0 and u_pm2 are not flush with the north edge"
}
if {[$pm1 xMin] != [$pm2 xMin] || [microns [expr {[$pm2 yMin] - [$pm1 yMax]}]] < 100.0} {
  fail "u_pm1 does not face u_pm2 across a band of at least 100 um"
}
foreach entry $survivor {
  if {[[[lindex $entry 1] getBBox] xMax] != [$core xMax]} {
    fail "[lindex $entry 0] is not flush with the east edge"
  }
}

# CHANNELS AND KEEP-OUTS
set macros [concat [lmap entry $metric {lindex $entry 1}] [lmap entry $survivor {lindex $entry 1}]]
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {[microns [expr {max($gap_x, $gap_y)}]] < 60.0} {
      fail "channel between [$first getName] and [$second getName] is below 60 um"
    }
  }
}
set halo [expr {20 * $dbu - 1}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set m [$inst getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
      fail "row [$row getName] enters the 20 um halo of [$inst getName]"
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
set channels [expr {1 + ([llength $survivor] + 1) / 2}]
if {$soft < $channels} {
  fail "$soft soft blockages for $channels macro channels"
}

# PINS
# Each interface on its edge, and no pin beside a macro that is flush with it.
proc edge_of {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return none
}
set sides {
  smp_i* west smp_q* west smp_tag* west smp_valid west
  clk_smp south clk_fe south clk_trl south smp_rst_n south fe_rst_n south trl_rst_n south
  h* east pkt_* east
  scan_* north test_* north
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name is on [[$box getTechLayer] getName], not TopMetal1"
        }
      }
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set edge [edge_of $box $die]
    set wanted none
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$edge ne $wanted} {
      fail "pin $name is on the $edge edge, not the $wanted edge"
    }
    foreach box_layer [$bpin getBoxes] {
      if {[[$box_layer getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "pin $name is on [[$box_layer getTechLayer] getName]"
      }
    }
    foreach inst $macros {
      set m [$inst getBBox]
      set beside_x [expr {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo}]
      set beside_y [expr {[$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo}]
      if {($edge eq "north" && [$m yMax] == [$core yMax] && $beside_x) ||
          ($edge eq "east" && [$m xMax] == [$core xMax] && $beside_y)} {
        fail "pin $name sits beside [$inst getName], which is flush with the $edge edge"
      }
    }
  }
}

# ROUTING LAYERS
set config [open $::env(CONFIG)]
set text [read $config]
close $config
foreach {name layer} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![regexp "export $name = (\\S+)" $text -> value] || $value ne $layer} {
    fail "$name is not $layer in the flow settings"
  }
}
foreach {name file} {FASTROUTE_TCL fastroute.tcl} {
  set handle [open [file join [file dirname $::env(CONFIG)] $file]]
  set script [read $handle]
  close $handle
  if {![regexp {set_routing_layers -signal Metal2-Metal5 } $script]} {
    fail "$file does not route signals on Metal2 to Metal5"
  }
}

# SCAN CHAINS
# Each chain stays inside one domain, and the chains of a domain differ in
# length by one flop at most.
set roots {clk_fe_root clk_fe_root clk_trl_root clk_trl_root clk_trl_root clk_trl_root hclk_root clk_smp_root}

proc clock_root {inst roots} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[lsearch -exact $roots [$net getName]] >= 0} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Scan inputs reached from a net, through buffers.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set through [expr {[string match sg13g2_buf* $master] || ([string match sg13g2_and2* $master] && [[$iterm getMTerm] getName] eq "A")}]
    if {[$iterm isInputSignal] && $through} {
      if {[reaches_port [[$inst findITerm X] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set on_chain 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set root [lindex $roots $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      break
    }
    set last [lindex $next 0]
    if {[clock_root $last [lsort -unique $roots]] ne $root} {
      fail "chain $chain leaves $root at [$last getName]"
      break
    }
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not reach scan_out\[$chain\] ($length flops)"
  } else {
    set driver [[[$last findITerm D] getNet] getFirstOutput]
    set source [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$source eq "" || [string match sg13g2_tie* [[$source getMaster] getName]] ||
        ([string match sg13g2_sdf* [[$source getMaster] getName]] && [clock_root $source [lsort -unique $roots]] ne $root)} {
      fail "chain $chain ends on the first stage of a synchronizer, [$last getName]"
    }
  }
  dict lappend lengths $root $length
  incr on_chain $length
  puts "chain $chain: $root, $length flops"
}
dict for {root counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains of $root are not balanced: $counts"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$on_chain != $scan_flops} {
  fail "$on_chain of $scan_flops scan flops are on the chains"
}

puts "floorplan check: $failures failures"
if {$failures > 0} {
  exit 1
}
