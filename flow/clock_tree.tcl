# The flow sources this hook inside a procedure, so the names that the
# procedures below share are declared global first.
global block db dbu gate_master leaf_master wide_leaf_master wide_span wide_count enable_master own_master match_master
global repeater_master repeater_spacing leaf_size

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set gate_master [$db findMaster sg13g2_slgcp_1]
set leaf_master [$db findMaster sg13g2_buf_4]
set wide_leaf_master [$db findMaster sg13g2_buf_8]
set wide_span [expr {120 * $dbu}]
set wide_count 0
set enable_master [$db findMaster sg13g2_buf_4]
set own_master [$db findMaster sg13g2_buf_2]
set match_master [$db findMaster sg13g2_buf_2]
set repeater_master [$db findMaster sg13g2_buf_16]
set leaf_size 8
set repeater_spacing [expr {600 * $dbu}]

proc center_of {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc box_center_of {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Halve a set of clock pins across its longer side, keeping every part but the
# last a multiple of the leaf size, until each part fits under one driver.
proc split_pins {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set keyed {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend keyed [list $x $y $pin]
  }
  set xs [lmap entry $keyed {lindex $entry 0}]
  set ys [lmap entry $keyed {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap entry [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed] {lindex $entry 2}]
  set groups [expr {([llength $pins] + $size - 1) / $size}]
  set half [expr {($groups + 1) / 2 * $size}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_pins [lrange $sorted $half end] $size]]
}

# A leaf whose pins spread wider than wide_span gets the stronger buffer. In
# the build of ea3fb76 a leaf of eight add-compare-select write registers
# spread along the band reached 165 ps of clock slew at the typical corner,
# against 150 ps, and arrived last.
proc leaf_master_for {pins} {
  global leaf_master wide_leaf_master wide_span wide_count
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $wide_span} {
    return $leaf_master
  }
  incr wide_count
  return $wide_leaf_master
}

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# New cell whose input joins input_net and whose output drives the given pins
# on a net of its own, placed at x y. The net's name differs from the cell's,
# because a Verilog netlist cannot declare a wire and an instance of one name.
proc drive_pins {master name input_pin input_net output_pin pins x y {type CLOCK}} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $type
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$inst findITerm $input_pin] connect $input_net
  [$inst findITerm $output_pin] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Repeaters from x0 y0 towards x1 y1, the last one beside the pins it drives.
proc repeat_to {name net x0 y0 x1 y1 pins} {
  global repeater_master repeater_spacing
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $repeater_spacing)))}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    set repeater [drive_pins $repeater_master ${name}_$index A $net X $pins $x $y]
    set pins [list [$repeater findITerm A]]
  }
}

proc port_location {name} {
  global block
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Two roots whose sinks share a centre would put their pins on one spot, and in
# run 12 clk_smp landed 0.48 um from smp_rst_n, which breaks M2.b. A moved pin
# steps east until it is 2 um clear of every other pin on the south edge.
proc clear_of_south_pins {port pin_x} {
  global block dbu
  set used {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $port} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] <= 0} {
          lappend used [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach other $used {
      if {abs($other - $pin_x) < 2.0} {
        set pin_x [expr {$pin_x + 2.4}]
        set moved 1
      }
    }
  }
  return $pin_x
}

# LEAF DRIVERS
# Every register and SRAM clock pin of a fast domain sits one leaf buffer below
# the tree. A gated group gets a copy of its unit's clock gate right at the
# input of its leaf buffer, because sg13g2_slgcp_1 cannot drive a cluster of
# registers itself within the clock slew limit. A copy takes the enable and
# test enable of its original, and the original keeps the first group.
set leaf_count 0
set copy_count 0
foreach root {clk_fe_root clk_trl_root} {
  set net [$block findNet $root]
  set ungated {}
  set gates {}
  set macros {}
  foreach pin [sink_pins $net] {
    set inst [$pin getInst]
    if {[$inst getMaster] eq $gate_master} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend ungated $pin
    }
  }

  # Each SRAM clock pin gets a leaf buffer of its own at the pin, behind the
  # same stand-in for a gate as an ungated leaf. Without it the survivor macros
  # were the earliest clk_trl sinks in the clock-tree trial, 0.1 ns ahead of
  # every register, which took that much off the skew limit.
  set index 0
  foreach pin $macros {
    lassign [$pin getAvgXY] found x y
    set leaf [drive_pins $leaf_master ${root}_macro_$index A $net X [list $pin] $x $y]
    drive_pins $match_master ${root}_macro_match_$index A $net X [list [$leaf findITerm A]] $x $y
    incr index
    incr leaf_count
  }

  # An ungated leaf buffer gets a small buffer ahead of it that stands in for
  # the clock gate of a gated leaf, so both kinds of leaf arrive together.
  set index 0
  foreach group [split_pins $ungated $leaf_size] {
    lassign [center_of $group] x y
    set leaf [drive_pins [leaf_master_for $group] ${root}_leaf_$index A $net X $group $x $y]
    drive_pins $match_master ${root}_match_$index A $net X [list [$leaf findITerm A]] $x $y
    incr index
    incr leaf_count
  }

  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set groups [split_pins [sink_pins $gated] $leaf_size]
    set gate_name [$gate getName]
    set enables [list [$gate findITerm GATE]]
    set index 0
    foreach group $groups {
      lassign [center_of $group] x y
      if {$index == 0} {
        set copy $gate
        set copy_net $gated
      } else {
        set copy [odb::dbInst_create $block $gate_master ${gate_name}_leaf_$index]
        set copy_net [odb::dbNet_create $block ${gate_name}_leaf_${index}_net]
        $copy_net setSigType CLOCK
        foreach pin_name {CLK GATE SCE} {
          [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        lappend enables [$copy findITerm GATE]
        incr copy_count
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      drive_pins [leaf_master_for $group] ${gate_name}_buffer_$index A $copy_net X $group $x $y
      incr index
      incr leaf_count
    }

    # The enable logic was sized for one gate. The copies get a buffer of
    # their own on the enable, so that the gating check sees a sharp edge.
    if {[llength $enables] > 1} {
      set enable_net [[$gate findITerm GATE] getNet]
      drive_pins $enable_master ${gate_name}_enable A $enable_net X $enables {*}[center_of $enables] SIGNAL
    }
  }
}

# ROOTS
# The tree builder starts each tree at the centre of its sinks' bounding box and
# drags the root driver there, so each controller or mux is moved there first,
# with its radio clock pin straight below on the south edge. The controller's
# own flops hang on a buffer of their own beside it, off the tree.
foreach {root port cells} {
  clk_fe_root  clk_fe  u_ctl_fe.*
  clk_trl_root clk_trl u_ctl_trl.*
  clk_smp_root clk_smp u_mux_smp.*
  hclk_root    hclk    u_mux_h.*
} {
  lassign [box_center_of [sink_pins [$block findNet $root]]] x y
  dict set root_location $root [list $x $y]
  foreach inst [$block getInsts] {
    if {[string match $cells [$inst getName]]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  if {$port ne "hclk"} {
    set pin_x [expr {round($x / double($dbu) / 0.48) * 0.48}]
    set pin_x [clear_of_south_pins $port $pin_x]
    place_pin -pin_name $port -layer Metal2 -location [list $pin_x 0] -pin_size {0.3 1.0} -force_to_die_boundary
  }

  set net [$block findNet $port]
  set flops {}
  set entry {}
  foreach pin [sink_pins $net] {
    set master [[$pin getInst] getMaster]
    if {$master eq $gate_master || [string match sg13g2_mux2* [$master getName]]} {
      lappend entry $pin
    } else {
      lappend flops $pin
    }
  }
  if {[llength $flops]} {
    set own [drive_pins $own_master [lindex [split $cells .] 0]_own_clock A $net X $flops $x $y]
    lappend entry [$own findITerm A]
  }

  # PIN LEG
  lassign [port_location $port] pin_x pin_y
  repeat_to ${port}_leg $net $pin_x $pin_y $x $y $entry
}

# SCAN CLOCK TRUNK
# scan_clk enters at the north-west test pins and runs to the four roots on
# repeater chains of its own, which the tree builder leaves alone.
set scan_net [$block findNet scan_clk]
lassign [port_location scan_clk] pin_x pin_y
set head [drive_pins $repeater_master scan_clk_head A $scan_net X [sink_pins $scan_net] $pin_x $pin_y]
set head_net [[$head findITerm X] getNet]
foreach pin [sink_pins $head_net] {
  set root [[[$pin getInst] findITerm X] getNet]
  lassign [dict get $root_location [$root getName]] x y
  repeat_to scan_clk_[$root getName] $head_net $pin_x $pin_y $x $y [list $pin]
}
global_connect
puts "Clock leaves: $leaf_count leaf buffers ($wide_count wide), $copy_count clock gate copies"

# ENABLES
# The enable buffers and test enable nets of the gate copies can now exceed the
# fanout limit, so the design is repaired once more before the tree. The flow
# sets its excluded cells only after this hook, so they are set here first.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
