read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

# PINS BY EDGE
# One row per block pin, ordered along each edge: west and east from south to
# north, south and north from west to east. Supply pins are left out.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set layer [[$box getTechLayer] getName]
  set distances [list west $x east [expr {$die_x - $x}] south $y north [expr {$die_y - $y}]]
  set edge west
  set nearest $x
  foreach {name distance} $distances {
    if {$distance < $nearest} {
      set edge $name
      set nearest $distance
    }
  }
  set position [expr {$edge in {west east} ? $y : $x}]
  lappend rows [list $edge $position [$bterm getName] [$bterm getIoType] $layer $x $y]
}

set out [open $::env(PINS) w]
puts $out "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name direction layer x y
    puts $out [format "%s,%d,%s,%s,%s,%.2f,%.2f" $edge $order $name $direction $layer $x $y]
    incr order
  }
}
close $out
puts "pin order: [llength $rows] pins in $::env(PINS)"
