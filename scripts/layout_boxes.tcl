read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

# OUTLINE
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$inst getId] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# NETS
# Only short signal nets are written. Clock, reset and scan-enable nets reach
# thousands of cells and would tie every unit to every other.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 16} {
    continue
  }
  set ids {}
  foreach iterm $iterms {
    lappend ids [[$iterm getInst] getId]
  }
  puts $out "net $ids"
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
