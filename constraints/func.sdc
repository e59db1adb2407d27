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
# Function: every clock mux and controller passes its radio or fabric clock.
set_case_analysis 0 [get_ports test_mode]
# Function: scan enable is held low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
# The tester drives and strobes them on scan_clk, which reaches no register here.
set test_inputs [get_ports {scan_en test_mode scan_in[*] test_fe_pulses[*] test_trl_pulses[*]}]
set test_outputs [get_ports {scan_out[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 16.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 16.0 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# RESETS
set reset_inputs [get_ports {smp_rst_n fe_rst_n trl_rst_n hresetn}]
# The resets are asynchronous at the pins and reach only reset synchronizers, so
# the bound is the fastest period they can meet.
set_max_delay -ignore_clock_latency 5.208 -from $reset_inputs
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from $reset_inputs

# CROSSINGS
# All clocks are unrelated. Each crossing goes through a synchronizer or a
# Gray-pointer FIFO, and is bounded by the faster of its two periods so that the
# bits of one pointer or held word arrive within one cycle of either side.

# Sample FIFO words and write pointer
set_max_delay -ignore_clock_latency 5.208 -from [get_clocks clk_smp] -to [get_clocks clk_fe]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_fe]
# Sample FIFO read pointer
set_max_delay -ignore_clock_latency 5.208 -from [get_clocks clk_fe] -to [get_clocks clk_smp]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_smp]

# Front-end FIFO words and write pointer
set_max_delay -ignore_clock_latency 5.208 -from [get_clocks clk_fe] -to [get_clocks clk_trl]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_trl]
# Front-end FIFO read pointer
set_max_delay -ignore_clock_latency 5.208 -from [get_clocks clk_trl] -to [get_clocks clk_fe]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_trl] -to [get_clocks clk_fe]

# Packet FIFO words and write pointer
set_max_delay -ignore_clock_latency 6.944 -from [get_clocks clk_trl] -to [get_clocks hclk]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_trl] -to [get_clocks hclk]
# Packet FIFO read pointer, clk_trl shadow loads and their handshakes
set_max_delay -ignore_clock_latency 6.944 -from [get_clocks hclk] -to [get_clocks clk_trl]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_trl]

# clk_fe shadow loads and snapshot requests
set_max_delay -ignore_clock_latency 5.208 -from [get_clocks hclk] -to [get_clocks clk_fe]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_fe]
# clk_fe counter snapshots and acknowledges
set_max_delay -ignore_clock_latency 5.208 -from [get_clocks clk_fe] -to [get_clocks hclk]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks hclk]

# clk_smp snapshot requests
set_max_delay -ignore_clock_latency 15.625 -from [get_clocks hclk] -to [get_clocks clk_smp]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]
# clk_smp counter snapshots and acknowledges
set_max_delay -ignore_clock_latency 15.625 -from [get_clocks clk_smp] -to [get_clocks hclk]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]

# TEST PATHS
# scan_in reaches the chain heads and the pulse counts reach the controllers.
# Both are static while the radio and fabric clocks run; the bound is the
# tester's scan_clk period.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks scan_clk] -to [get_clocks {clk_smp clk_fe clk_trl hclk}]
# scan_clk runs no register in func, so these inputs have no hold relation.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_smp clk_fe clk_trl hclk}]
# scan_out needs no bound here: each chain end is gated by test_mode, which
# the case analysis above holds low.
