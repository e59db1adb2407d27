kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # the first synthesis at SLOTS = 16 gave about 63,000 cells against the
                                   # estimate of 32,000; the size check allows 1.5 times this

[limits]
ir_drop_pct = 2                    # static, per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the SoC

# CLOCKS
# Setup uncertainty is 3% of the period, rounded up; hold uncertainty is 50 ps.
# Each clock keeps its own period in every mode where it is defined; in shift the
# radio clocks reach only the clock controllers' own flops.
[[timing.clock]]
name = ["clk_fe"]
modes = ["func", "shift", "capture"]
period_ns = 5.208
uncertainty_ns = [0.05, 0.157]

[[timing.clock]]
name = ["clk_fe_*"]
modes = ["func", "shift", "capture"]
optional = true
period_ns = 5.208
uncertainty_ns = [0.05, 0.157]

[[timing.clock]]
name = ["clk_trl"]
modes = ["func", "shift", "capture"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.209]

[[timing.clock]]
name = ["clk_trl_*"]
modes = ["func", "shift", "capture"]
optional = true
period_ns = 6.944
uncertainty_ns = [0.05, 0.209]

[[timing.clock]]
name = ["clk_smp", "clk_smp_*"]
modes = ["func", "shift", "capture"]
optional = true
period_ns = 20.833
uncertainty_ns = [0.05, 0.625]

[[timing.clock]]
name = ["hclk", "hclk_*"]
modes = ["func", "shift", "capture"]
optional = true
period_ns = 15.625
uncertainty_ns = [0.05, 0.469]

[[timing.clock]]
name = ["scan_clk", "scan_clk_*"]
modes = ["func", "shift", "capture"]
optional = true
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["smp_i", "smp_q", "smp_tag", "smp_valid"]
modes = ["func"]
input_ns = [0.0, 8.3]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 8.6]
output_ns = [0.0, 8.6]

[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in", "scan_out", "test_fe_pulses", "test_trl_pulses"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Under test every data port is driven and strobed by the tester on scan_clk.
[[timing.port]]
name = ["smp_*", "h*", "pkt_*", "*_rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_slot_cycles_per_bit"   # one bit per 288 clk_trl cycles per slot at S=2
max = 288.5

[[goal]]
figure = "bench_busy_slots"            # all eight BLE streams decoding in the sustained workload
min = 8

# OUTLINE
# The frozen RTL at 53% starting utilization and 1.4:1 gives a die of
# 2,137.92 x 1,538.46 um (3,289,104 um2). The bounds leave 3% either way for
# the RTL changes that review findings still ask for; the outline itself is
# always derived at 53%.
[[goal]]
figure = "die_area_um2"
min = 3190000
max = 3388000
