set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(RESULTS)/3_place.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The trial builds the trees with the flow's own arguments.
set config [open flow/config.mk]
set text [string map [list "\\\n" " "] [read $config]]
close $config
regexp {export CTS_ARGS = ([^\n]*)} $text -> cts_args
regexp {export DONT_USE_CELLS = ([^\n]*)} $text -> ::env(DONT_USE_CELLS)
if {[info exists ::env(TRIAL_CTS_ARGS)]} {
  set cts_args $::env(TRIAL_CTS_ARGS)
}
source flow/clock_tree.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db [expr {[info exists ::env(TRIAL_DB)] ? $::env(TRIAL_DB) : "$::env(RESULTS)/clock_trial.odb"}]
