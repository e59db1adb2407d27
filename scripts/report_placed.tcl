set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(DATABASE)
read_sdc constraints/$::env(MODE).sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Ideal clocks unless the tree is built and PROPAGATED is set.
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
  puts "clocks propagated"
} else {
  puts "clocks ideal"
}

# SLACK BY CLOCK
# Paths are grouped by their capturing clock. TNS counts the worst path of
# each failing endpoint, up to 20,000 endpoints a clock.
puts [format "%-14s %9s %11s %9s" clock WNS_ns TNS_ns failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set wns none
  foreach path [find_timing_paths -path_group $name -group_path_count 1] {
    set wns [format %.3f [get_property $path slack]]
  }
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $name -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  puts [format "%-14s %9s %11.2f %9d" $name $wns $tns $failing]
}

# WORST PATHS
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 1 -fields {fanout cap slew} -digits 3
}
report_checks -path_delay min -group_path_count 3 -digits 3

# AREA
report_design_area
