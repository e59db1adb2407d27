# LIBRARIES FOR ONE CORNER
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $::env(CORNER) {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set sram_view slow_1p08V_125C
    set check max
  }
  fast {
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
    set check min
  }
  default {
    error "unknown corner $::env(CORNER)"
  }
}
read_liberty $lib_dir/$cell_view.lib
read_liberty $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_view.lib
read_liberty $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_$sram_view.lib
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

# WORST PATH INTO EACH CLOCK
foreach clock [lsort [lmap item [all_clocks] {get_property $item name}]] {
  puts "worst $::env(MODE) $::env(CORNER) $check $clock"
  report_checks -path_delay $check -to [get_clocks $clock] -group_path_count 1 -format full_clock -fields {capacitance} -digits 3
}
