# Instances of a database by kind, for the size figures of the documents.
read_db $::env(DATABASE)
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    RM_* { set kind macro }
    sg13g2_fill_* { set kind fill }
    sg13g2_decap_* { set kind decap }
    sg13g2_tiehi - sg13g2_tielo { set kind tie }
    sg13g2_antennanp { set kind antenna_diode }
    sg13g2_buf_* - sg13g2_dlygate* { set kind buffer_or_delay }
    sg13g2_inv_* { set kind inverter }
    sg13g2_*df* { set kind flop }
    sg13g2_*lgcp* { set kind clock_gate }
    default {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set kind tap
      } else {
        set kind logic
      }
    }
  }
  dict incr counts $kind
}
set total 0
dict for {kind count} $counts {
  puts [format "%-16s %7d" $kind $count]
  incr total $count
}
puts [format "%-16s %7d" total $total]
