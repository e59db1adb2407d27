set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each clock controller and static mux moves to the centre of the bounding box
# of the registers that its tree drives, which is where the tree builder starts
# the tree and drags the root driver. Its radio clock and reset pins move under
# it, so that the pin leg stays short and the controller's own logic is placed
# beside it. The domain's reset synchronizer goes there too, so that the reset
# tree it drives spreads from the middle of the domain rather than from one side.
set controls {
  clk_fe_root  {cells {u_ctl_fe.* u_rst_fe.*} pins {clk_fe fe_rst_n}}
  clk_trl_root {cells {u_ctl_trl.* u_rst_trl.*} pins {clk_trl trl_rst_n}}
  clk_smp_root {cells {u_mux_smp.* u_rst_smp.*} pins {clk_smp smp_rst_n}}
  hclk_root    {cells {u_mux_h.* u_rst_h.*} pins {}}
}

proc sink_root {inst roots} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[lsearch -exact $roots [$net getName]] >= 0} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# BOUNDING BOXES
set roots [dict keys $controls]
foreach root $roots {
  dict set count $root 0
}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [sink_root $inst $roots]
  if {$root eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict get $count $root] == 0} {
    dict set box $root [list $x $y $x $y]
  }
  lassign [dict get $box $root] x_min y_min x_max y_max
  dict set box $root [list [expr {min($x, $x_min)}] [expr {min($y, $y_min)}] [expr {max($x, $x_max)}] [expr {max($y, $y_max)}]]
  dict incr count $root
}

# MOVE
set south_pins {}
foreach root $roots {
  lassign [dict get $box $root] x_min y_min x_max y_max
  set x [expr {($x_min + $x_max) / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  foreach inst [$block getInsts] {
    foreach pattern [dict get $controls $root cells] {
      if {[string match $pattern [$inst getName]]} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }
  # Two roots whose centres lie close put their pins on one spot, and the pin
  # placer then set smp_rst_n 0.48 um from clk_smp in run 12, which breaks
  # M2.b. A pin within 2 um of one already placed moves on by 2 um.
  set offset 0
  foreach pin [dict get $controls $root pins] {
    set pin_x [expr {round(($x / double($dbu) + $offset) / 0.48) * 0.48}]
    foreach used [lsort -real $south_pins] {
      if {abs($used - $pin_x) < 2.0} {
        set pin_x [expr {$used + 2.4}]
      }
    }
    lappend south_pins $pin_x
    place_pin -pin_name $pin -layer Metal2 -location [list $pin_x 0] -pin_size {0.3 1.0} -force_to_die_boundary
    incr offset 10
  }
  puts [format "Clock root %s: %d sinks, box centre (%.1f, %.1f) um" $root [dict get $count $root] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
