# CLOCKS
create_clock -name clk_fe -period 5.208 [get_ports clk_fe]
create_clock -name clk_trl -period 6.944 [get_ports clk_trl]
create_clock -name clk_smp -period 20.833 [get_ports clk_smp]
create_clock -name hclk -period 15.625 [get_ports hclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.157 [get_clocks clk_fe]
set_clock_uncertainty -setup 0.209 [get_clocks clk_trl]
set_clock_uncertainty -setup 0.625 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.469 [get_clocks hclk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The SRAMs ask for up to 0.37 ns of hold at the fast corner, and their routed
# clock comes later than the global route estimates it. In the build of
# ea3fb76, seven write-data pins of u_pm1 missed hold by up to 21 ps after a
# repair with 60 ps of margin, so the flow repairs them with 100 ps more.
set_clock_uncertainty -hold 0.15 [get_pins {u_pm*.u_macro/A_CLK g_dec*.u_dec.u_macro/A_CLK g_dec*.u_dec.u_macro/B_CLK}]

# Each clock mux passes scan_clk or its radio or fabric clock, never both, so the
# pairs meeting at the muxes are exclusive here. The mode SDCs time them apart.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_fe clk_trl clk_smp hclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLE BUS
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_tag[*] smp_valid}]
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 8.3 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# AHB-LITE SLAVE
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 8.6 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 8.6 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# PACKET PORT
set packet_outputs [get_ports {pkt_data[*] pkt_ctx[*] pkt_last pkt_valid}]
set_input_delay {*}$outside -max 7.0 [get_ports pkt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports pkt_ready]
set_output_delay {*}$outside -max 7.0 $packet_outputs
set_output_delay {*}$outside -min 0.0 $packet_outputs

# TEST PORTS
# scan_en and test_mode stay free so that the flow repairs shift paths too.
set test_inputs [get_ports {scan_en test_mode scan_in[*] test_fe_pulses[*] test_trl_pulses[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 16.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# TEST-MODE PORT BUDGETS
# In shift and capture the tester drives and strobes every data port on
# scan_clk with the 16 ns budget. Those budgets are added to the functional
# ones so that the flow repairs their hold as well. Without them, run 12
# missed output hold in shift at hrdata[23] by 8 ps, on a path that only the
# test-mode constraints time. The resets keep their own exceptions below.
set data_inputs [get_ports {smp_i[*] smp_q[*] smp_tag[*] smp_valid hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready pkt_ready}]
set data_outputs [get_ports {hrdata[*] hreadyout hresp pkt_data[*] pkt_ctx[*] pkt_last pkt_valid}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 16.0 -add_delay $data_inputs
set_input_delay {*}$outside -min 0.0 -add_delay $data_inputs
set_output_delay {*}$outside -max 16.0 -add_delay $data_outputs
set_output_delay {*}$outside -min 0.0 -add_delay $data_outputs

# CROSSINGS
# Radio and fabric clocks are unrelated. Every crossing is bounded by the faster
# period so that the bits of a Gray pointer or FIFO word arrive within one cycle.
foreach {launch capture bound} {
  clk_smp clk_fe 5.208  clk_fe clk_smp 5.208
  clk_fe clk_trl 5.208  clk_trl clk_fe 5.208
  clk_trl hclk 6.944    hclk clk_trl 6.944
  hclk clk_fe 5.208     clk_fe hclk 5.208
  hclk clk_smp 15.625   clk_smp hclk 15.625
} {
  set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# The resets are asynchronous at the pins and reach only reset synchronizers in
# function, or every register directly under test.
set reset_inputs [get_ports {smp_rst_n fe_rst_n trl_rst_n hresetn}]
set_max_delay -ignore_clock_latency 5.208 -from $reset_inputs
set_false_path -hold -from $reset_inputs
