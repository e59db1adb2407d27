set block [ord::get_db_block]
set db [ord::get_db]

# The flow buffers the ports before the scan chains exist, so the test ports
# that stitching connects afterwards meet logic directly. Every signal port
# with a load or a logic driver gets a buffer of its own at the pin. Clock
# ports are left to the clock hook, which builds their pin legs, and the
# constant outputs keep their tie cells.
set buffer_master [$db findMaster sg13g2_buf_4]
set clock_ports {clk_smp clk_fe clk_trl hclk scan_clk}

proc is_port_buffer {iterm} {
  return [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]
}

set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [is_port_buffer [lindex $iterms 0]]} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    continue
  }

  # The port keeps its net, whose name the netlist gives to the port itself,
  # and the logic moves to a new net on the far side of the buffer.
  set buffer_name [string map {[ _ ] _} $name]_port_buffer
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set logic_net [odb::dbNet_create $block ${buffer_name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $logic_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $logic_net
  } else {
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm X] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr count
}
puts "Port buffers inserted: $count"

global_connect
