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
# Capture: test_mode selects scan_clk for the clk_smp and hclk domains.
set_case_analysis 1 [get_ports test_mode]
# Capture: with scan_en low each controller passes its radio clock through its gate.
set_case_analysis 0 [get_ports scan_en]

# The domain clock behind each controller is named apart from the raw radio
# clock, which keeps running the controller's own flops.
set fe_root [get_pins -of_objects [get_nets clk_fe_root] -filter "direction == output"]
create_generated_clock -name clk_fe_pulse -combinational -source [get_ports clk_fe] $fe_root
set trl_root [get_pins -of_objects [get_nets clk_trl_root] -filter "direction == output"]
create_generated_clock -name clk_trl_pulse -combinational -source [get_ports clk_trl] $trl_root
set_clock_uncertainty -setup 0.157 [get_clocks clk_fe_pulse]
set_clock_uncertainty -setup 0.209 [get_clocks clk_trl_pulse]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_fe_pulse clk_trl_pulse}]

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

# CROSSINGS
# Only one fast domain pulses in a capture pattern, but every path between
# clocks keeps the bound it has in function, by the faster of its two periods.

# Front-end FIFO words and write pointer
set_max_delay -ignore_clock_latency 5.208 -from [get_clocks clk_fe_pulse] -to [get_clocks clk_trl_pulse]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_fe_pulse] -to [get_clocks clk_trl_pulse]
# Front-end FIFO read pointer
set_max_delay -ignore_clock_latency 5.208 -from [get_clocks clk_trl_pulse] -to [get_clocks clk_fe_pulse]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_trl_pulse] -to [get_clocks clk_fe_pulse]

# Sample FIFO read pointer, clk_fe counter snapshots and acknowledges
set_max_delay -ignore_clock_latency 5.208 -from [get_clocks clk_fe_pulse] -to [get_clocks scan_clk]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_fe_pulse] -to [get_clocks scan_clk]
# Packet FIFO words and write pointer, clk_trl acknowledges
set_max_delay -ignore_clock_latency 6.944 -from [get_clocks clk_trl_pulse] -to [get_clocks scan_clk]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_trl_pulse] -to [get_clocks scan_clk]

# The scan_clk side holds the sample FIFO writer, the registers and the test and
# reset ports, all launched by the tester's last shift edge and static until
# the pulses end; the bound is that clock's period.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks scan_clk] -to [get_clocks {clk_fe_pulse clk_trl_pulse clk_fe clk_trl}]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_fe_pulse clk_trl_pulse clk_fe clk_trl}]

# TEST PATHS
# The chain ends of the fast domains reach scan_out, which the tester strobes
# once per scan_clk period, so that period bounds them.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks {clk_fe_pulse clk_trl_pulse}] -to $test_outputs
