set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flow_dir [file dirname [info script]]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Snap a length in microns to the manufacturing grid of 5 nm.
proc on_grid {value} {
  return [expr {round($value / 0.005) * 0.005}]
}

# SCAN FLOPS
# The swap runs here because scan_replace-style edits fail once the grid exists,
# and the outline below must count the larger scan flops.
source [file join $flow_dir scan_swap.tcl]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization $::env(EUREKA_UTILIZATION)
set aspect $::env(EUREKA_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set site_width 0.48
set row_height 3.78
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.0f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

# MACROS
set halo 20.0
set channel 60.0
# The band's west mouth carries the read and write words of u_pm2 and u_pm1
# (about 270 nets) past the pin registers' own wiring. Run 11's 110 um band
# overflowed there in global routing; 160 um gives about 480 horizontal tracks
# after the Metal3 and Metal5 derating.
set metric_band 160.0
set survivor_band 80.0

set metric_macros {}
set survivor_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_64x64_c2_bm_bist { lappend metric_macros [list [$inst getName] $inst] }
    RM_IHPSG13_2P_256x16_c2_bm_bist { lappend survivor_macros [list [$inst getName] $inst] }
  }
}
set metric_macros [lsort -dictionary -index 0 $metric_macros]
set survivor_macros [lsort -dictionary -index 0 $survivor_macros]
if {[llength $metric_macros] != 3} {
  error "expected three path-metric macros, found [llength $metric_macros]"
}

# The location is the lower left corner after the orientation is applied.
proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round([on_grid $x] * $dbu)}] [expr {round([on_grid $y] * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Path-metric row. u_pm0 and u_pm2 face south from the north edge; u_pm1 faces
# north under u_pm2, so the band between them holds all three macros' registers.
lassign [lindex $metric_macros 0] name pm0
lassign [lindex $metric_macros 1] name pm1
lassign [lindex $metric_macros 2] name pm2
set metric_width [microns [[$pm0 getMaster] getWidth]]
set metric_height [microns [[$pm0 getMaster] getHeight]]
set pm2_x [expr {$core_right - $metric_width}]
set pm0_x [expr {$pm2_x - $channel - $metric_width}]
set row_y [expr {$core_top - $metric_height}]
set pm1_y [expr {$row_y - $metric_band - $metric_height}]
set test_gap [expr {$pm0_x - $core_left}]
if {$test_gap < 100.0} {
  error [format "north-west test gap is %.1f um, below 100 um" $test_gap]
}
place_at $pm0 $pm0_x $row_y R0
place_at $pm2 $pm2_x $row_y R0
place_at $pm1 $pm2_x $pm1_y MX

# Survivor column, flush with the east edge under u_pm1. Each pair faces a band
# of its own that holds the two traceback engines.
set survivor_width [microns [[[lindex $survivor_macros 0 1] getMaster] getWidth]]
set survivor_height [microns [[[lindex $survivor_macros 0 1] getMaster] getHeight]]
set survivor_x [expr {$core_right - $survivor_width}]
set pair_top [expr {$pm1_y - $channel}]
set index 0
foreach entry $survivor_macros {
  set inst [lindex $entry 1]
  if {$index % 2 == 0} {
    set y [expr {$pair_top - $survivor_height}]
    place_at $inst $survivor_x $y R0
  } else {
    set y [expr {$pair_top - 2 * $survivor_height - $survivor_band}]
    place_at $inst $survivor_x $y MX
    set pair_top [expr {$y - $channel}]
  }
  set column_bottom $y
  incr index
}
if {$column_bottom - $halo < $core_bottom + 100.0} {
  error "survivor column leaves no room for the east pins"
}

# Rows are cut around every macro at the halo, so no cell sits in it.
cut_rows -halo_width_x $halo -halo_width_y $halo

# CHANNELS
# Soft blockages keep the placer from filling the channel between macros, whose
# mouths otherwise overflow in global routing.
proc soft_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
soft_blockage [expr {$pm0_x + $metric_width + $halo}] $row_y [expr {$pm2_x - $halo}] $core_top
soft_blockage $survivor_x [expr {$pm1_y - $channel + $halo}] $core_right [expr {$pm1_y - $halo}]
set index 0
foreach entry $survivor_macros {
  set inst [lindex $entry 1]
  if {$index % 2 == 1 && $index + 1 < [llength $survivor_macros]} {
    set low [microns [[$inst getBBox] yMin]]
    soft_blockage $survivor_x [expr {$low - $channel + $halo}] $core_right [expr {$low - $halo}]
  }
  incr index
}

# PINS
# Pins stay off every edge stretch where a macro is flush with the core, and
# clear of its halo.
set die_right $die_width
set die_top $die_height
set west_pins [get_ports {smp_i[*] smp_q[*] smp_tag[*] smp_valid}]
set north_pins [get_ports {scan_clk scan_en test_mode scan_in[*] scan_out[*] test_fe_pulses[*] test_trl_pulses[*]}]
set east_pins [get_ports {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp pkt_*}]
set east_top [expr {$column_bottom - $halo}]

set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$core_bottom + 100}] [expr {$row_y - $halo}]] -pin_names $west_pins
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$core_left + 20}] [expr {$pm0_x - $halo}]] -pin_names $north_pins
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$core_bottom + 20}] $east_top] -pin_names $east_pins

# The radio clocks enter from the south under their controllers: u_ctl_fe at the
# middle of the front-end region, u_ctl_trl at the middle of the trellis region.
set front_end_x [expr {$core_left + 0.15 * $core_width}]
set trellis_x [expr {($pm0_x + $metric_width + $survivor_x) / 2}]
set pin_layer Metal2
place_pin -pin_name clk_smp -layer $pin_layer -location [list [on_grid [expr {$front_end_x - 60}]] 0] -pin_size {0.3 1.0} -force_to_die_boundary
place_pin -pin_name smp_rst_n -layer $pin_layer -location [list [on_grid [expr {$front_end_x - 50}]] 0] -pin_size {0.3 1.0} -force_to_die_boundary
place_pin -pin_name clk_fe -layer $pin_layer -location [list [on_grid $front_end_x] 0] -pin_size {0.3 1.0} -force_to_die_boundary
place_pin -pin_name fe_rst_n -layer $pin_layer -location [list [on_grid [expr {$front_end_x + 10}]] 0] -pin_size {0.3 1.0} -force_to_die_boundary
place_pin -pin_name clk_trl -layer $pin_layer -location [list [on_grid $trellis_x] 0] -pin_size {0.3 1.0} -force_to_die_boundary
place_pin -pin_name trl_rst_n -layer $pin_layer -location [list [on_grid [expr {$trellis_x + 10}]] 0] -pin_size {0.3 1.0} -force_to_die_boundary

place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal2 -min_distance 1
