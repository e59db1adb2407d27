# CLOCKS
create_clock -name clk_smp -period 20.833 [get_ports clk_smp]
create_clock -name clk_fe -period 5.208 [get_ports clk_fe]
create_clock -name clk_trl -period 6.944 [get_ports clk_trl]
create_clock -name hclk -period 15.625 [get_ports hclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.625 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.157 [get_clocks clk_fe]
set_clock_uncertainty -setup 0.209 [get_clocks clk_trl]
set_clock_uncertainty -setup 0.469 [get_clocks hclk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift: test_mode selects scan_clk at the static muxes.
set_case_analysis 1 [get_ports test_mode]
# Shift: scan_en selects scan_clk at both controllers and the chain input at every scan flop.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# DATA PORTS
# The tester drives and strobes every data port on scan_clk.
set test_inputs [get_ports {smp_i[*] smp_q[*] smp_tag[*] smp_valid hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready pkt_ready
  smp_rst_n fe_rst_n trl_rst_n hresetn scan_en test_mode scan_in[*] test_fe_pulses[*] test_trl_pulses[*]}]
set test_outputs [get_ports {hrdata[*] hreadyout hresp pkt_data[*] pkt_ctx[*] pkt_last pkt_valid scan_out[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 16.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 16.0 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# TEST PATHS
# Only the controllers' own flops see the radio clocks here. The pulse counts
# they load are static during shift; the bound is the tester's scan_clk period.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks scan_clk] -to [get_clocks {clk_fe clk_trl}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_fe clk_trl}]
