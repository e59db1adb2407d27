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

![Placed layout of run 9 coloured by unit: front end west and south, branch metrics north-west, path-metric SRAMs with their read and write registers on the north edge, survivor SRAMs and traceback east, tracker and registers south-east](runs/placed.png)

**Status: not signed off.** The RTL is frozen (15f260d). The first full
pass (run 6, the RTL before the freeze) is routed to GDS with no router
violation, and a whole `signoff run` in all three modes at both corners has
judged it: DRC and LVS are clean. Its misses
are listed in `signoff/pending` and below. The frozen RTL
meets the placed-timing goal after the clock tree (run 9) but has not been
routed yet.

## Targets and results

Placed timing is run 9 (frozen RTL 15f260d, flow of 7bbbe38) after the
clock tree and its repair, slow corner, placement parasitics, ideal clocks
(`scripts/report_placed.tcl`). Routed figures are from the whole sign-off run
of run 6 (RTL of 99e610c, the flow of 276299b from global routing on,
testbench and sign-off configuration of 7bbbe38), extracted parasitics, and
`runs/first_signoff.rst` has the details. Function figures are from
`signoff run` on 7bbbe38. Run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| `clk_trl` setup, placed | within 5% (-0.35 ns) | -0.02 ns (-0.08 ns with the tree) | run 9 (`runs/weakest_buffer.rst`) |
| `clk_fe` setup, placed | within 5% (-0.26 ns) | +0.10 ns (+0.07 ns with the tree) | run 9 |
| `hclk`, `clk_smp` setup, placed | within 5% | +1.50 ns, +10.74 ns | run 9 |
| setup, routed, every mode and corner | >= 0 | -2.27 ns `func` slow at the add-compare-select (1,308 endpoints); -0.56 ns `shift` | run 6 sign-off |
| hold, routed, every mode and corner | >= 0 | -2.73 ns `func` from `scan_in` (hold false path added since); `shift` output hold -0.34 ns | run 6 sign-off |
| insertion delay | <= 2.7 ns every mode | `clk_trl` 3.24 ns (`func`, `capture`), 2.90 ns (`shift`); the other clocks within (run 9 after the tree: `clk_trl` 3.35 ns) | run 6 routed, `scripts/clock_report.sh` |
| skew | 0.5 ns `clk_fe`/`clk_trl`, 0.8 ns others | at most 0.36 ns (run 9: 0.47 ns) | run 6 routed, `scripts/clock_report.sh` |
| starting utilization | 53% at 1.4:1 | core 2,118.72 x 1,515.78 um for the frozen RTL; 55.1% placed | run 9 |
| cells | 64,000 (size check 96,000) | within the size check, about 63,000 logic cells and 13,950 flops | run 6 sign-off, `runs/first_synthesis.rst` |
| static IR drop | 2% per rail | 0.12% on VDD and on VSS | run 6 sign-off |
| DRC | clean | clean, main and extra rules (density not checked; SRAMs as the kit's black boxes) | run 6 sign-off |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | run 6 sign-off |
| antennas | clean | 8 nets (ratio up to 319 against 200) | run 6 sign-off |
| router violations | none | none, and no open or short | run 6 sign-off |
| `bench_slot_cycles_per_bit` | <= 288.5 | 288.0 | bench `test=workload` |
| `bench_busy_slots` | >= 8 | 8 | bench `test=workload` |
| bench runs | all pass | 9 of 9, plus 2 test-mode runs (53 s against a 40 s aim) | signoff bench |
| coverage | 90% lines and branches | 99.4% lines, 98.1% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 23 of 30, 16 of 20 in control | signoff mutants |
| scan chains | eight, whole | all eight chains flushed | own checks on run 6 |
| no unknown control output after reset | none | none | own checks on run 6 |
| controller simulation | passes | 10 of 10 on the final netlist | own checks on run 6 |

## What is closed and what is open

Closed:
- Specification, interface and review table (`doc/`), reference model and
  stimulus (`model/`, `tests/cases/`), the full RTL at `SLOTS` = 16, frozen
  at 15f260d (`doc/specification.rst`, Floorplan).
- Testbench (`tb/`): nine runs and two test-mode runs pass on the RTL,
  including the review cases R1, R2, R3, R6 and R7 and S1, S3 and S4.
  Coverage runs in CI.
- Constraints for `func`, `shift` and `capture`; the flow to GDS with the
  planned floorplan, grid, scan chains and pins, decap before detailed
  routing, an ECO stage and the hand-off views (`make views`: GDS, LEF,
  Liberty per corner, netlist, SPEF, SDC per mode, pin order).
- Placed timing within 5% of every period in `func` and `capture` (run 9).
- The first whole `signoff run` on a routed GDS (run 6) in all modes at both
  corners: DRC, LVS, IR drop, routing, grid, power, equivalence, gate-level
  simulation and the planted faults pass (`runs/signoff.csv`). The project's own
  checks ran on its final netlist.

Open (each with its figure in `signoff/pending`):
- Routed timing of run 6 (`runs/first_signoff.rst`): the one-cycle
  add-compare-select misses setup by 2.27 ns with extracted wires, and
  smaller misses remain in `shift` (controller gate, output hold, reset
  removal). The frozen RTL (run 9) meets placed timing but is not routed yet.
- `clk_trl` insertion 3.24 ns routed against 2.7 ns, `scan_clk` 2.90 ns at
  `clk_trl` in `shift` (review R8, `runs/clock_tree_options.rst`).
- The ECO stage (`make eco`) stops inside the tool in its timing repair
  (`runs/eco_attempts.rst`), so its antenna and timing fixes are not in the
  layout: 8 antenna nets remain.
- SRAM read outputs drive up to 88.7 fF against 64 fF, two gated-clock
  buffers have fanout 16 against 8, four pins exceed the slew limit.
- Crossing entries and `[[allow]]` rows added after the sign-off run are not
  yet judged.
- The `rtl` check finds 8,590 registers whose next state differs from the
  RTL as it reads it, though `equiv` against the synthesized netlist and
  every gate-level run pass; the cause is not found yet.
- Mutants below the bar: 23 of 30 against 26; the survivors and the reason
  each escapes are in `signoff/pending`.
- The test-mode run `func_scan_en` fails on the RTL: `scan_en` high in
  `func` opens the unit clock gates. The interface now requires `scan_en`
  low in `func`, and the run is kept out of the run list.
- Symbol-timing tracking for long S=8 packets is not built (review S2).
- The design is twice the planned cell count (about 63,000 logic cells).
- The workload case gives each BLE stream one long S=2 packet, not
  back-to-back packets, so the slot turnaround is not in the throughput
  figure.
- The discriminator's 16-bit offset accumulator wraps for a mean input
  beyond about 31 LSB; it has no saturation.
- Stream 11 (the spare) is discriminated but nothing reads its result.
- The bench runs take 53 s together against a 40 s aim.

## Use

Tools: the project needs the installed sign-off command `signoff`, plus
Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `build/` is a scratch folder (a link to a cache
folder is convenient); every result rebuilds from the committed files.

Test command (what CI runs): `bash scripts/ci.sh`. It runs two groups side
by side: `signoff run signoff/eureka_demod.toml --only
lock,design,bench,mutants,coverage` with the clock-controller simulation, and
the flow through global placement with its constraint checks (`make place`),
`signoff run --early` on the placed database and the floorplan rules
(`scripts/check_floorplan.sh`).

Sign-off: `make signoff` rebuilds the design from the checkout to GDS,
through the ECO stage (`make eco`) and the hand-off views (`make views`),
then runs `signoff run signoff/eureka_demod.toml` (every check, every mode,
both corners) and the project's own checks on the final netlist
(`scripts/own_checks.sh`: scan shift, four-state and controller simulations,
insertion, skew and utilization). It takes several hours. The design is flat,
so no timing script across partitions is needed.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make clock-trial`, `make clock-report`,
`make layout-picture`, `make controller-sim`, `make four-state`,
`make scan-shift`; `python3 model/make_cases.py` and
`python3 tests/cases/make_bench_cases.py` regenerate and check the stimulus
cases.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, test-mode testbench, clock-controller, four-state and scan-shift testbenches |
| `model/` | reference model, stimulus generator, independent receiver |
| `tests/cases/` | generated stimulus (see its README); `tests/faults/` planted faults |
| `constraints/` | SDC per mode, and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, grid, scan, placement, clock, decap and ECO hooks |
| `scripts/` | CI, checks, reports and table generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
