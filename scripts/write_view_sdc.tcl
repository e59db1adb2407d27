set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(DATABASE)

# The mode's SDC is read on the built tree and written out again, so that the
# port budgets' reference registers stand in it as plain -reference_pin
# options and the copy needs none of the project's Tcl.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUTPUT)
