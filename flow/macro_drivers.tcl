set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The SRAM inputs allow 0.595 ns of slew, set on each bus as a whole, but in
# run 12 repair left 1.00 ns, the library's default limit, at the survivor
# macros' write address, whose nets run down the whole column. So the flow is
# not trusted with these pins. Every SRAM input on a net with other loads, or
# far from its driver, gets a buffer of its own just outside the macro's halo
# at the pin. A register that the pin-register hook put at the pin keeps
# driving it directly.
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

set reach [expr {40 * $dbu}]

proc near_pin {source pin reach} {
  lassign [$source getAvgXY] found source_x source_y
  lassign [$pin getAvgXY] found pin_x pin_y
  return [expr {abs($source_x - $pin_x) + abs($source_y - $pin_y) <= $reach}]
}

set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [macro_loads $net]
  set source [$net getFirstOutput]
  if {[llength $loads] == 0 || $source eq "NULL" || [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
    continue
  }
  if {[llength [$net getITerms]] == 2 && [near_pin $source [lindex $loads 0] $reach]} {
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

global_connect
