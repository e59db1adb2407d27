# Each hand-off view is read by the tool that the SoC team uses for it, and
# the counts are compared with the database that wrote them.
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LEF AND LIBERTY
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
read_lef $views/eureka_demod.lef
set master [[ord::get_db] findMaster eureka_demod]
if {$master eq "NULL"} {
  error "LEF: no macro eureka_demod"
}
puts [format "LEF: eureka_demod %.2f x %.2f um, %d pins" \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]

# Each corner's Liberty in a session of its own, as the views were written.
if {$::env(PART) ne "netlist"} {
  read_liberty $views/eureka_demod_$::env(PART).lib
  set pins [get_lib_pins eureka_demod/*]
  if {[llength $pins] == 0} {
    error "Liberty $::env(PART): no cell eureka_demod"
  }
  puts "Liberty $::env(PART): eureka_demod with [llength $pins] pins"
  exit
}

# NETLIST
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $views/eureka_demod.v
link_design eureka_demod
set instances [llength [get_cells *]]
set ports [llength [get_ports *]]
puts "Netlist: $instances instances, $ports ports"
if {$ports != [llength [$master getMTerms]] - 2} {
  error "Netlist ports ($ports) and LEF signal pins ([expr {[llength [$master getMTerms]] - 2}]) differ"
}
