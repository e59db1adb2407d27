set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# JUNCTION OF THE PATH-METRIC BAND
# The add-compare-select array and its four 160-bit register banks meet where
# the band between u_pm2 and u_pm1 opens into the channel west of u_pm2. Run 11
# overflowed there by one or two tracks a tile on Metal2 and Metal3, while the
# design as a whole used a quarter of its tracks, so the derating that keeps
# detailed routing short elsewhere is eased over the junction alone.
set pm1 [[$block findInst u_pm1.u_macro] getBBox]
set pm2 [[$block findInst u_pm2.u_macro] getBBox]
set x0 [expr {([$pm2 xMin] - 80 * $dbu) / double($dbu)}]
set x1 [expr {([$pm2 xMin] + 80 * $dbu) / double($dbu)}]
set y0 [expr {([$pm1 yMin] - 40 * $dbu) / double($dbu)}]
set y1 [expr {[$pm2 yMin] / double($dbu)}]
set junction [list $x0 $y0 $x1 $y1]
puts [format "Junction region %.1f %.1f %.1f %.1f" {*}$junction]
set_global_routing_region_adjustment $junction -layer Metal2 -adjustment 0.3
set_global_routing_region_adjustment $junction -layer Metal3 -adjustment 0.2
set_global_routing_region_adjustment $junction -layer Metal4 -adjustment 0.0
set_global_routing_region_adjustment $junction -layer Metal5 -adjustment 0.0
