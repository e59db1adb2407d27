include = "signoff/eureka_demod.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/eureka_demod/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/eureka_demod/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/eureka_demod/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray", "*.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe2trl.u_fifo.rd_bin[4]", "u_fe2trl.u_fifo.wr_bin[4]", "u_trl2h.u_fifo.rd_bin[4]", "u_trl2h.u_fifo.wr_bin[4]"]
reason = "top bit of a Gray FIFO pointer, which synthesis merges with the equal top bit of the binary count and names after it"

[[crossing]]
scheme = "qualified"
from = ["*.mem"]
reason = "FIFO words are read only behind the synchronized write pointer, which passes them two cycles after they were written"

[[crossing]]
scheme = "synchroniser"
from = ["*.request", "*.seen"]
reason = "toggle handshakes of the configuration loads and counter snapshots"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fe_shadow.hold", "u_regs.u_trl_shadow.hold", "u_regs.u_smp_snapshot.hold", "u_regs.u_fe_snapshot.hold", "u_regs.u_trl_snapshot.hold"]
reason = "hold registers stay stable from the request toggle until its acknowledge returns, and are taken only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_clear"]
reason = "the clear flag changes only with an accepted snapshot, which waits until every domain has acknowledged the one before, and a domain reads it only on its synchronized request toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_smp.stage[1]", "u_rst_fe.stage[1]", "u_fe2trl.u_trl_rst.stage[1]"]
to = ["u_regs.u_smp_alive_sync.stage[0]", "u_regs.u_fe_alive_sync.stage[0]", "u_regs.u_trl_alive_sync.stage[0]"]
reason = "the synchronized reset of each radio domain reaches hclk only at the two-flop synchronizer of its in-reset bit in u_regs"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_wr_rst.stage[1]", "*.u_rd_rst.stage[1]", "*.u_rd_up.stage[1]"]
reason = "each FIFO side sees the other domain's synchronized reset, and the read side also sees the write side's view of its own, through synchronizers on its own clock, so it stops and starts on its own edges"

[[crossing]]
scheme = "static"
from = ["test_fe_pulses", "test_trl_pulses"]
reason = "the tester sets the pulse counts before scan_en falls and holds them through the capture, and each controller loads them on its synchronized fall of scan_en"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["*"]
to = ["scan_out"]
reason = "one fast domain pulses per pattern, and scan_out is strobed only in shift, so each chain end holds its captured value until the next shift"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["smp_rst_n"]
to = ["u_rst_smp.stage*", "u_smp_fifo.u_wr_rst.stage*"]
reason = "asynchronous pin, asserted at once and released through two flops, that reaches only the clk_smp reset synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fe_rst_n"]
to = ["u_rst_fe.stage*", "u_smp_fifo.u_rd_rst.stage*", "u_fe2trl.u_fifo.u_wr_rst.stage*"]
reason = "asynchronous pin, asserted at once and released through two flops, that reaches only the clk_fe reset synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["trl_rst_n"]
to = ["u_fe2trl.u_trl_rst.stage*", "u_trl2h.u_trl_rst.stage*", "u_fe2trl.u_fifo.u_rd_rst.stage*", "u_trl2h.u_fifo.u_wr_rst.stage*"]
reason = "asynchronous pin, asserted at once and released through two flops, that reaches only the clk_trl reset synchronizers, which synthesis merges under the names of those in u_fe2trl and u_trl2h"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_rst_h.stage*", "u_trl2h.u_h_rst.stage*", "u_trl2h.u_fifo.u_rd_rst.stage*"]
reason = "asynchronous pin, asserted at once and released through two flops, that reaches only the hclk reset synchronizers"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["smp_rst_n", "fe_rst_n", "trl_rst_n", "hresetn"]
reason = "under test the synchronizers are bypassed and the tester holds every reset pin steady through shift and capture"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the AHB-Lite slave has no wait states and never errs, so hreadyout is tied high and hresp low"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "every access is a word access at haddr[11:2], and only htrans[1] tells a transfer from IDLE or BUSY"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/controller_extra_pulse.patch"
command = "bash scripts/run_clock_controller_sim.sh"
says = "FAIL capture"

# Past 3 GB the copy of the build leaves out the synthesized netlist that
# this command reads.
[[fault]]
patch = "tests/faults/regs_unknown_after_reset.patch"
build = "make synth"
command = "bash scripts/run_four_state_sim.sh"
needs = ["build/flow/results/ihp-sg13g2/eureka_demod/base/1_2_yosys.v"]
says = "FAIL four_state"

# Each breaks one rule of the clearing snapshot.
[[fault]]
patch = "tests/faults/clear_edge_event_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_every_snapshot.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_bit1_starts_snapshot.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_skipped_at_limit.patch"
fails = "bench"
