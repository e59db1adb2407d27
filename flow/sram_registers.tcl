set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A register that takes an SRAM output, or alone drives an SRAM input, moves to
# the pin it serves, just outside the macro's halo. The read data arrives 75% of
# the way into the clk_trl period, so its wire must stay short, and the write
# data then gets the whole cycle for the transport from the array.
set offset [expr {int(22.0 * $dbu)}]

proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

proc register_at {inst macro pin_x pin_y offset} {
  set box [$macro getBBox]
  set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
  if {$below} {
    set y [expr {[$box yMin] - $offset - [[$inst getMaster] getHeight]}]
  } else {
    set y [expr {[$box yMax] + $offset}]
  }
  $inst setLocation $pin_x $y
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }

    # READ DATA
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [is_register $load] && [[$load getMTerm] getName] eq "D"} {
          register_at [$load getInst] $macro $pin_x $pin_y $offset
          incr moved
        }
      }
      continue
    }

    # WRITE DATA
    # Only a register whose output reaches this one pin and nothing else.
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_register $driver] && [llength [$net getITerms]] == 2} {
      register_at [$driver getInst] $macro $pin_x $pin_y $offset
      incr moved
    }
  }
}
puts "SRAM pin registers moved: $moved"
