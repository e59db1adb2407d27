# Eureka-DEMOD

Eureka-DEMOD is the concurrent BLE Coded PHY and IEEE 802.15.4 demodulator of
an IoT gateway SoC. It takes twelve time-multiplexed channel streams from the
radio front end (eight BLE, three 802.15.4 and a spare, 4 Msps each),
discriminates them, decodes up to 16 BLE packets at once on one shared
16-state trellis (S=2 and S=8) and the 802.15.4 packets on a chip
correlator, checks CRC-24 or FCS, and hands packets to the link layer as
32-bit words tagged by context. Configuration and counters sit behind an
AHB-Lite slave. The block is one flat level in IHP SG13G2 with seven SRAM
macros and five asynchronous clocks, built with OpenROAD-flow-scripts.

![Placed layout of run 13 coloured by unit: front end west and south, branch metrics north-west, path-metric SRAMs on the north edge with the read and write registers and the add-compare-select array in the band and at its junction, survivor SRAMs and traceback east, tracker and registers south-east](runs/placed.png)

## Targets and results

Every figure below comes from run 13 unless it says otherwise. Run 13 is one
`make signoff NUM_CORES=10` of ea3fb76 in a clean clone with an empty build
folder: the frozen RTL (aacb0de) placed, routed and filled, judged by a whole
`signoff run signoff/eureka_demod.toml` (extracted parasitics, 5% OCV, slow,
typical and fast corners), and checked by `scripts/own_checks.sh` on its final
netlist. Its netlist carries a fault of the port-buffer hook, fixed since in
2c295cb but not yet routed, which fails every check that reads the netlist's
test ports. The record is `runs/run13.rst`.

| target | limit | measured | source |
|---|---|---|---|
| setup, every mode and corner | >= 0 | met; `func` slow `clk_trl` +0.149 ns, `clk_fe` +0.410 ns, `hclk` +0.310 ns | signoff `slack` |
| hold, recovery, removal | >= 0 | met except hold at seven `u_pm1` write-data pins at the fast corner, -0.021 ns, in every mode (not met); every port meets hold | signoff `slack` |
| insertion delay | <= 2.7 ns every mode | met in every mode at both corners; worst 2.365 ns (`scan_clk` at the `clk_trl` sinks, `shift`, slow), `clk_trl` 2.236 ns in `func` | own checks, clock report |
| skew | 0.5 ns `clk_fe`/`clk_trl`, 0.8 ns others | met; `clk_trl` 0.404 ns, `clk_fe` 0.292 ns at the slow corner (run 12: 0.60 ns) | own checks, clock report |
| clock slew | 150 ps | 165 ps at the typical corner at four add-compare-select write registers (not met) | signoff `clocks` |
| starting utilization | 53% at 1.4:1 | 52.9%, core 2,144.64 x 1,534.68 um, die 3.370 mm2 | floorplan check |
| global-route overflow | none | none | flow log |
| router violations | none | none | flow log |
| antennas | clean | clean, after three router rounds of 8, 3 and 1 diodes | signoff `antenna` |
| slew, capacitance, fanout | the kit's limits | slew at `u_pm1` `A_ADDR[2]` 0.78 ns against 0.595 ns, 3 pins (not met); every port buffered; capacitance and fanout met | signoff `electrical` |
| DRC | clean | clean (SRAMs as the kit's black boxes, density not checked) | signoff `drc` |
| LVS | clean | clean (SRAMs as the kit's black boxes) | signoff `lvs` |
| static IR drop | 2% per rail | 0.16% on VDD (1.91 mV) and 0.08% on VSS at 98.3 mW of workload power (power taken at the typical corner only, so an estimate) | signoff `ir` |
| equivalence, structure | pass | fail, only at the buffered test ports (8 loops, 9 undriven pins, 17 fighting drivers); the fixed hook passes both on a placed database of 54d3438 | signoff |
| crossings | pass | pass | signoff `crossings` |
| RTL against layout | pass | fail, 6,665 registers, with `test_mode` among the miswired ports; the fixed hook passes on a placed database of 54d3438 (run 12: pass) | signoff `rtl` |
| gate-level simulation | pass | pass (18 of 18) | signoff `gatesim` |
| `bench_slot_cycles_per_bit` | <= 288.5 | 288.0 | signoff `bench` |
| `bench_busy_slots` | >= 8 | 8 | signoff `bench` |
| bench runs | all pass | 16 of 16 (44 s in run 13, 41 s on 0f00909, against a 40 s aim) | signoff `bench` |
| coverage | 90% lines and branches | 99.1% lines, 97.4% branches by the design's own bench | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20 on 0f00909 (a release run counts 23 of 30 by the design's own bench); 25 of 30 in run 13, whose clone had the older bench | signoff `mutants` |
| scan chains | eight, whole | not measured: the chain tracer did not end on run 13's looped ports (run 12: all eight flushed) | own checks |
| no unknown control output after reset | none | not measured: run 13's netlist does not compile with two drivers on `scan_out` (run 12: none) | own checks |
| controller simulation | passes | not measured: stopped after 19 minutes on run 13's netlist (run 12: 10 of 10) | own checks |
| long packets at +-50 ppm | decoded | decoded (RTL) | own checks |

## Tools

The project needs the installed sign-off command `signoff`, which judges
every check that sign-off requires (`signoff help`). Besides it the project
uses Verilator, Icarus Verilog, Yosys with its built-in `read_slang`,
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. `build/` is a
scratch folder, and every result rebuilds from the committed files.

## CI and sign-off

CI runs `bash scripts/ci.sh` on every landing. It runs two groups side by
side. One is `signoff run signoff/eureka_demod.toml --only
lock,design,bench,mutants,coverage` with the clock-controller simulation. The
other is the flow through global placement with its constraint checks
(`make place`), `signoff run --early` on the placed database and the
floorplan rules (`scripts/check_floorplan.sh`).

`make signoff` rebuilds the design from the checkout to GDS and the hand-off
views (`make views`), then runs `signoff run signoff/eureka_demod.toml`
(every check, every mode, at the slow, typical and fast corners) and the
project's own checks (`scripts/own_checks.sh`: scan shift, four-state and
controller simulations on the final netlist, the long packets on the RTL,
and insertion, skew and utilization on the routed database, each stopped
after an hour). It then reports the worst path of each group in each mode
(`scripts/worst_paths.sh`) and the wall time of every stage
(`build/stage_times.txt`). It took 3 h 43 min at 10
threads and runs outside CI. The design is flat,
so no timing script across partitions is needed. The ECO stage (`make eco`)
is a separate target on the routed database, and `make signoff` does not
read its result.

Other targets are `make synth`, `floorplan`, `place`, `cts`, `route`,
`final`, `eco`, `clock-trial`, `clock-report`,
`layout-picture`, `controller-sim`, `long-packet`, `four-state` and
`scan-shift`. `python3 model/make_cases.py` and `python3
tests/cases/make_bench_cases.py` regenerate and check the stimulus.

## Status

**The design is not signed off, and no release has been tagged.** Run 13's
whole sign-off ended `SIGNOFF FAIL` (failed: equiv, rtl, structure, clocks,
and antenna and drc only for their stale pending rows; open: mutants, slack,
electrical). Each remaining miss stands in `signoff/pending` with its figure
and the commit that addresses it. The flow of d5634cf holds a fix for every
failure of run 13, but no layout of it has been routed and judged: run 14
(faf2b02) was routed and read by the clock report only, and run 15 (b2ec917)
reached global route with no overflow, `func` setup at -0.004 ns and hold
met in every mode on global-route parasitics. The figures come from runs 13
to 15 and the commits named in the table.

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  reference model and stimulus (`model/`, `tests/cases/`), and the full RTL
  at `SLOTS` = 16, frozen at aacb0de.
- Testbench (`tb/`): 16 bench runs pass, with the back-to-back workload
  (288.0 cycles per bit, 8 busy slots), the drift run at +-50 ppm (`make
  long-packet`), the offset limit and the spare stream. Coverage 99.1% of
  lines. Mutants 26 of 30 and 18 of 20 in control.
- Setup in every mode at every corner, routed (run 6: -2.27 ns at the
  add-compare-select), and hold at every port in every mode.
- Global routing without overflow and detailed routing without violation,
  DRC and antenna clean, LVS, IR drop, power, grid, routing, placement,
  crossings and gate-level simulation (run 13).
- Insertion delay within 2.7 ns and skew within its limits in every mode at
  both corners (`clk_trl` 0.404 ns, run 12: 0.60 ns), and the long packets
  at +-50 ppm.
- One `make signoff` builds and judges one commit from an empty build folder
  at one thread count, in 1 h 54 min of flow and views, 1 h 11 min of
  sign-off and 38 min of own checks at 10 threads (run 13), and writes each
  stage's wall time and the worst path of each group.

Open:

- The test-port buffers of ea3fb76 tied each buffer's output to its own
  port, so structure, equivalence, rtl and the own checks on the netlist
  fail on run 13. The hook is fixed (2c295cb) and passes structure,
  equivalence and rtl on a placed database.
- Hold at seven `u_pm1` write-data pins misses by up to 21 ps at the fast
  corner. The flow SDC now repairs the SRAM inputs with 100 ps more hold
  uncertainty (6ed41a6).
- Three `u_pm1` address pins see 0.78 ns of slew against 0.595 ns. Every SRAM
  input on a shared or distant net now has a driver at its pin (faf2b02,
  0.15 ns at most in run 14).
- Clock slew of 165 ps against 150 ps at four band registers. Wide leaves
  now get `sg13g2_buf_8` (6ed41a6), tried in a tree trial only.
- A release run counts mutants by the design's own bench alone, 23 of 30
  against 26, because three mutants are caught only by the test-mode bench.
- The bench runs take 41 to 44 s against a 40 s aim.
- The antenna repair with a margin at global route found nothing to repair
  on run 13, and the router still made three repair rounds.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level, test-mode, clock-controller, four-state and scan-shift testbenches |
| `model/` | reference model, stimulus generator, independent receiver |
| `tests/cases/` | generated stimulus (see its README); `tests/faults/` planted faults |
| `constraints/` | SDC per mode, and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, grid, scan, placement, clock, decap and ECO hooks |
| `scripts/` | CI, checks, reports and table generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
