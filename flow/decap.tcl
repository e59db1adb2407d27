# DECAP
# Decap cells go in every gap wide enough before detailed routing, because
# placed after it their Metal1 can break M1.b against routed wires. Gaps
# narrower than a decap cell stay free for the antenna diodes that the router's
# repair inserts, and plain fill takes them after routing. filler_placement
# cannot be used here, since it stops at the first gap that its cells cannot
# fill exactly (DPL-0002 on a one-site gap in run 12).
set block [ord::get_db_block]
set db [ord::get_db]
set wide [$db findMaster sg13g2_decap_8]
set narrow [$db findMaster sg13g2_decap_4]
set wide_width [$wide getWidth]
set narrow_width [$narrow getWidth]

# OCCUPIED SPANS BY ROW
set spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# FILL EACH ROW
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set taken {}
  if {[dict exists $spans $y]} {
    foreach span [dict get $spans $y] {
      lassign $span left right
      if {$right > $row_left && $left < $row_right} {
        lappend taken $span
      }
    }
  }
  lappend taken [list $row_right $row_right]
  set x $row_left
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    while {$left - $x >= $narrow_width} {
      set master [expr {$left - $x >= $wide_width ? $wide : $narrow}]
      set inst [odb::dbInst_create $block $master "DECAP_$count"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr count
    }
    set x [expr {max($x, $right)}]
  }
}
puts "Decap cells placed: $count"

global_connect
check_placement
