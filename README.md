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

![Placed layout: path-metric SRAMs on the north edge, survivor SRAMs on the east edge, clock controllers and muxes in green](runs/placed.png)

**Status: not signed off.** The RTL is complete and passes its testbench;
the flow reaches the clock tree. Routing, GDS and the full sign-off run
have not been made yet.

## Targets and results

Timing figures are from run 6 (RTL of 3b08cfa, flow of 99e610c) after the
clock tree and timing repair, slow corner, placement parasitics; bench
figures from `signoff run --only lock,design,bench,mutants` on 3b08cfa.
Run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| `clk_trl` setup | 144 MHz, WNS >= 0 | -0.90 ns | run 6 (`runs/fanout_restructuring.rst`) |
| `clk_fe` setup | 192 MHz, WNS >= 0 | -0.81 ns | run 6 |
| `hclk` setup | 64 MHz | +0.68 ns | run 6 |
| `clk_smp` setup | 48 MHz | +10.7 ns | run 6 |
| hold, fast corner | >= 0 | +0.06 ns (flow's own figure) | run 6 |
| insertion delay | <= 2.7 ns every mode | `clk_trl` 3.15 ns, `clk_fe` 2.50 ns, `hclk` 1.24 ns, `clk_smp` 1.82 ns | run 6, `scripts/clock_report.sh` (late arrivals: 3.32 ns) |
| skew | 0.5 ns `clk_fe`/`clk_trl`, 0.8 ns others | 0.18 to 0.44 ns | run 6 |
| starting utilization | 53% at 1.4:1 | 53.0%, core 2,094 x 1,497 um | real v3 (`runs/runs.rst`) |
| cells | about 32,000 (size check 96,000) | about 63,000 logic cells, 13,950 flops | first synthesis (`runs/first_synthesis.rst`) |
| `bench_slot_cycles_per_bit` | <= 288.5 | 288.0 | bench `test=workload` |
| `bench_busy_slots` | >= 8 | 8 | bench `test=workload` |
| bench runs | all pass | 7 of 7 (48 s together against a 40 s aim) | signoff bench |
| mutants | 85% of 30, 70% of 20 in control | 73% (22 of 30), 80% (16 of 20) | signoff mutants |
| scan chains | eight, whole | all flushed, 13,425 flops | run 6, `scripts/run_scan_shift_sim.sh` |
| no unknown control output after reset | none | none on the placed netlist | run 6, `scripts/run_four_state_sim.sh` |
| static IR drop | 2% per rail | not run (estimate 0.01% in `flow/pdn.tcl`) | none |
| DRC, LVS, antennas | clean | not run | none |

## What is closed and what is open

Closed:
- Specification, interface and review table (`doc/`), reference model and
  stimulus (`model/`, `tests/cases/`), full RTL at `SLOTS` = 16 (`rtl/`).
- Testbench (`tb/`): all seven runs pass on the RTL, including the
  design-review cases (R1, R2, R3, R6, R7) and the second review's S1,
  S3 and S4.
- Clock-controller simulation on the RTL (10 checks), four-state and scan
  shift simulations on the placed netlist, each seen to fail on a planted
  fault (`tests/faults/`).
- Constraints for `func`, `shift` and `capture`; the flow through the
  clock tree with the planned floorplan, grid, scan chains and pins;
  `signoff run --early` passes sdc, constrained and exceptions.

Open (each with its figure in `signoff/pending`):
- Setup timing after the tree is outside 5% of the period on `clk_trl`
  and `clk_fe` (`runs/fanout_restructuring.rst`).
- `clk_trl` insertion delay over 2.7 ns, both fast trees over their share
  (review R8).
- Mutants below the bar: eight survivors need better tests.
- Symbol-timing tracking for long S=8 packets is not built (review S2).
- The design is twice the planned cell count.
- The workload case gives each BLE stream one long S=2 packet (325 bits of
  block 2 overlap on all eight streams), not back-to-back packets, so the
  slot turnaround between packets is not in the throughput figure.
- The discriminator's 16-bit offset accumulator wraps for a mean input
  beyond about 31 LSB (a tone about 490 kHz off centre); it has no
  saturation.
- Routing, GDS, hand-off views and the full sign-off run; coverage starts
  at RTL freeze.

## Use

Tools: the project needs the installed sign-off command `signoff`, plus
Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `build/` is a scratch folder (a link to a cache
folder is convenient); every result rebuilds from the committed files.

Test command (what CI runs): `bash scripts/ci.sh`. It runs
`signoff run signoff/eureka_demod.toml --only lock,design,bench,mutants`,
the clock-controller simulation, the flow through global placement with
its constraint checks (`make place`), `signoff run --early` on the placed
database and the floorplan rules (`scripts/check_floorplan.sh`).

Other targets: `make synth`, `make floorplan`, `make cts`, `make route`,
`make final`, `make clock-trial`, `make layout-picture`, `make controller-sim`,
`make four-state`, `make scan-shift`;
`python3 model/make_cases.py` regenerates and checks the stimulus cases.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and clock-controller testbench |
| `model/` | reference model, stimulus generator, independent receiver |
| `tests/cases/` | generated stimulus (see its README); `tests/faults/` planted faults |
| `constraints/` | SDC per mode, and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, grid, scan, placement and clock hooks |
| `scripts/` | CI, checks, reports and table generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
