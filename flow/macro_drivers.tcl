set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A net that reaches the same input of several SRAMs (the survivor macros'
# write address and controls) runs down the whole column, and in run 12 its
# slew at the last macro reached 1.00 ns against the macros' 0.595 ns. Each
# such pin gets a buffer of its own just outside the macro's halo below it.
set driver_master [$db findMaster sg13g2_buf_4]
set offset [expr {int(22.0 * $dbu)}]

proc macro_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [macro_loads $net]
  set source [$net getFirstOutput]
  if {[llength $loads] < 2 || $source eq "NULL" || [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
    continue
  }
  foreach pin $loads {
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $offset - [$driver_master getHeight]}]
    } else {
      set y [expr {[$box yMax] + $offset}]
    }
    set name [string map {[ _ ] _ \\ {}} "[$macro getName]_[[$pin getMTerm] getName]"]_driver
    set driver [odb::dbInst_create $block $driver_master $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $pin disconnect
    $pin connect $pin_net
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $pin_net
    $driver setLocation $pin_x $y
    $driver setPlacementStatus PLACED
    incr count
  }
}
puts "SRAM pin drivers inserted: $count"
