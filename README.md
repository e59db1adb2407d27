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

## Targets and results

Each figure names the run and commit that made it. The runs are recorded in
`runs/`:

- run 9 is the frozen RTL (15f260d) with the flow of 7bbbe38, through the
  clock tree and its repair, slow corner, placement parasitics
  (`runs/weakest_buffer.rst`),
- run 6 is the RTL of 3b08cfa routed with the flow of 276299b and judged by a
  whole `signoff run` with the configuration and testbench of 7bbbe38,
  extracted parasitics (`runs/first_signoff.rst`),
- the CI function run is `signoff run --only lock,design,bench,mutants,coverage`
  on 7bbbe38, which holds the frozen RTL.

| target | limit | measured | run, commit |
|---|---|---|---|
| `clk_trl` setup, placed | within 5% (-0.35 ns) | -0.02 ns (-0.08 ns with the tree) | run 9, 15f260d |
| `clk_fe` setup, placed | within 5% (-0.26 ns) | +0.10 ns (+0.07 ns with the tree) | run 9, 15f260d |
| `hclk`, `clk_smp` setup, placed | within 5% | +1.50 ns, +10.74 ns | run 9, 15f260d |
| setup, routed, every mode and corner | >= 0 | `func` slow -2.27 ns at the add-compare-select (1,308 endpoints) and -0.82 ns in the discriminator (retimed since), `shift` -0.56 ns | run 6, 3b08cfa |
| hold, routed, every mode and corner | >= 0 | `func` -2.73 ns from `scan_in` (hold false path added since), `shift` output hold -0.34 ns, `capture` -0.74 ns from `test_trl_pulses` | run 6, 3b08cfa |
| insertion delay | <= 2.7 ns every mode | `clk_trl` 3.24 ns (`func`, `capture`) and 2.90 ns (`shift`), the others within. Run 9 after the tree: `clk_trl` 3.35 ns, `scan_clk` at `clk_fe` 2.88 ns | run 6, 3b08cfa and run 9, 15f260d |
| skew | 0.5 ns `clk_fe`/`clk_trl`, 0.8 ns others | at most 0.36 ns (run 9: 0.47 ns) | run 6, 3b08cfa and run 9, 15f260d |
| starting utilization | 53% at 1.4:1 | core 2,118.72 x 1,515.78 um, 55.1% placed | run 9, 15f260d |
| cells | 64,000 (size check 96,000) | 58,196 logic cells and 13,435 registers | run 6, 3b08cfa |
| static IR drop | 2% per rail | 0.12% on VDD and on VSS (typical corner only, an estimate) | run 6, 3b08cfa |
| DRC | clean | clean, main and extra rules (density not checked, SRAMs as the kit's black boxes) | run 6, 3b08cfa |
| LVS | clean | clean (SRAMs as the kit's black boxes) | run 6, 3b08cfa |
| antennas | clean | 8 nets (ratio up to 319 against 200) | run 6, 3b08cfa |
| slew, capacitance, fanout | the kit's limits | SRAM read data 88.7 fF against 64 fF, two gated-clock buffers with fanout 16 against 8, four pins over the slew limit | run 6, 3b08cfa |
| router violations | none | none, and no open or short | run 6, 3b08cfa |
| `bench_slot_cycles_per_bit` | <= 288.5 | 288.0 | CI function run, 7bbbe38 |
| `bench_busy_slots` | >= 8 | 8 | CI function run, 7bbbe38 |
| bench runs | all pass | 9 of 9, plus 2 test-mode runs (53 s against a 40 s aim) | CI function run, 7bbbe38 |
| coverage | 90% lines and branches | 99.4% lines, 98.1% branches | CI function run, 7bbbe38 |
| mutants | 26 of 30, 14 of 20 in control | 23 of 30, 15 of 20 in control | CI function run, 7bbbe38 |
| scan chains | eight, whole | all eight chains flushed | own checks, run 6 |
| no unknown control output after reset | none | none | own checks, run 6 |
| controller simulation | passes | 10 of 10 on the final netlist | own checks, run 6 |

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
(every check, every mode, both corners) and the project's own checks on the
final netlist (`scripts/own_checks.sh`: scan
shift, four-state and controller simulations, insertion, skew and
utilization). It takes several hours and runs outside CI. The design is flat,
so no timing script across partitions is needed. The ECO stage (`make eco`)
is a separate target on the routed database, and `make signoff` does not
read its result.

Other targets are `make synth`, `floorplan`, `place`, `cts`, `route`,
`final`, `clock-trial`, `clock-report`, `layout-picture`, `controller-sim`,
`four-state` and `scan-shift`. `python3 model/make_cases.py` and
`python3 tests/cases/make_bench_cases.py` regenerate and check the stimulus.

## Status

**The design is not signed off.** No whole run has given SIGNOFF PASS. The
RTL is frozen at aacb0de after the closure changes. Its layout (run 11,
`runs/run11.rst`) reached the clock tree, where every clock meets 2.7 ns
except `scan_clk` at the `clk_trl` sinks in `shift` (2.75 ns, placement
parasitics), and global routing stopped on congestion at the junction of the
path-metric band. The only routed layout, run 6, is of the RTL before the
freeze, and its misses stand in `signoff/pending`. The explicit ECO stage now
runs through on run 6's routed database (`runs/eco_attempts.rst`).

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  reference model and stimulus (`model/`, `tests/cases/`), and the full RTL
  at `SLOTS` = 16, frozen at 15f260d.
- Testbench (`tb/`): nine runs and two test-mode runs pass on the RTL,
  including the review cases R1, R2, R3, R6, R7, S1, S3 and S4. Coverage runs
  in CI.
- Constraints for `func`, `shift` and `capture`, and the flow to GDS with the
  planned floorplan, grid, scan chains and pins, decap before detailed
  routing, an ECO stage and the hand-off views (`make views`: GDS, LEF,
  Liberty per corner, netlist, SPEF, SDC per mode, pin order).
- Placed timing within 5% of every period in `func` and `capture` (run 9).
- Symbol-timing tracking (C8), the offset accumulator's limit (C9) and the
  dropped spare stream (C10) are built in aacb0de, and every bench run passes.
  The long-packet, large-offset and tag-11 bench cases are still to be
  added.
- The layout picture is coloured by unit (C13, `runs/placed.png`).
- Run 6's whole sign-off in all modes at both corners: DRC, LVS, IR drop,
  routing, grid, power, equivalence, gate-level simulation and the planted
  faults pass (`runs/signoff.csv`), and the project's own checks pass on its
  final netlist except insertion delay.

Open, each with its figure in `signoff/pending` and its row in
`doc/design_review.rst`:

- The one-cycle add-compare-select misses setup by 2.27 ns routed (C1).
- `clk_trl` insertion is 3.24 ns routed against 2.7 ns (C2).
- The `rtl` check finds 8,590 registers that differ, judged against a layout
  older than the RTL (C3).
- SRAM read-data loads and gated-clock fanout exceed the kit's limits (C4).
- Eight antenna nets remain, because the ECO stage stops inside the tool
  (C5, `runs/eco_attempts.rst`).
- Test-mode timing misses in `shift` and `capture` (C6).
- Crossing entries and `[[allow]]` rows added after run 6 are not judged (C7).
- The workload does not send back-to-back packets, so slot turnaround is not
  in the throughput figure (C11).
- Mutants: 23 of 30 caught against 26 (C12).
- The test-mode run `func_scan_en` fails on the RTL, because `scan_en` high
  in `func` opens the unit clock gates. The interface requires `scan_en` low
  in `func`, and the run is kept out of the run list.
- The design is twice the planned cell count, and the bench runs take 53 s
  against a 40 s aim.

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
