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

![Placed layout of run 17 coloured by unit: front end west and south, branch metrics north-west, path-metric SRAMs on the north edge with the read and write registers and the add-compare-select array in the band and at its junction, survivor SRAMs and traceback east, tracker and registers south-east](runs/placed.png)

## Targets and results

Every figure below comes from run 17, one `make signoff NUM_CORES=10` of
f64a18e in a clean clone with an empty build folder: the frozen RTL
(aacb0de) placed, routed and filled, judged by a whole `signoff run
signoff/eureka_demod.toml` (extracted parasitics, 5% OCV, slow, typical and
fast corners) and checked by `scripts/own_checks.sh` on its final netlist.
It ended `SIGNOFF PASS` with every own check passing. The record is
`runs/run17.rst`.

| target | limit | measured | source |
|---|---|---|---|
| setup, every mode and corner | >= 0 | met; worst +0.284 ns (`func` and `capture` slow) | signoff `slack` |
| hold, recovery, removal | >= 0 | met; worst +0.020 ns (`shift` fast) | signoff `slack` |
| insertion delay | <= 2.7 ns every mode | met in every mode at both corners; worst 2.308 ns (`scan_clk` at the `clk_trl` sinks, `shift`, slow), `clk_trl` 2.148 ns in `func` | own checks, clock report |
| skew | 0.5 ns `clk_fe`/`clk_trl`, 0.8 ns others | met; `clk_trl` 0.345 ns, `clk_fe` 0.278 ns at the slow corner | own checks, clock report |
| clock slew | 150 ps | 119.7 ps at the typical corner | signoff `clocks` |
| starting utilization | 53% at 1.4:1 | 52.9%, core 2,144.64 x 1,534.68 um, die 3.370 mm2 | floorplan check |
| global-route overflow | none | none | flow log |
| router violations | none | none | signoff `routing` |
| antennas | clean | clean, after two router rounds of 12 and 3 diodes | signoff `antenna` |
| slew, capacitance, fanout | the kit's limits | met; SRAM input slew 0.164 ns at most against 0.595 ns; every port buffered | signoff `electrical` |
| DRC | clean | clean (SRAMs as the kit's black boxes, density not checked) | signoff `drc` |
| LVS | clean | clean (SRAMs as the kit's black boxes) | signoff `lvs` |
| static IR drop | 2% per rail | 0.156% (1.87 mV) at 98.8 mW of workload power (power taken at the typical corner only, so an estimate) | signoff `ir` |
| equivalence, structure | pass | pass | signoff `equiv`, `structure` |
| crossings | pass | pass | signoff `crossings` |
| RTL against layout | pass | pass, 14,453 registers | signoff `rtl` |
| gate-level simulation | pass | pass (22 of 22: 11 runs on each netlist) | signoff `gatesim` |
| `bench_slot_cycles_per_bit` | <= 288.5 | 288.0 | signoff `bench` |
| `bench_busy_slots` | >= 8 | 8 | signoff `bench` |
| bench runs | all pass | 11 of 11, in 58 s against a 40 s aim | signoff `bench` |
| coverage | 90% lines and branches | 99.3% lines, 97.9% branches | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20, by the design's own bench | signoff `mutants` |
| scan chains | eight, whole | all eight flushed | own checks |
| no unknown control output after reset | none | none | own checks |
| controller simulation | passes | passes on the final netlist | own checks |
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
(`build/stage_times.txt`). It took 3 h 31 min at 10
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

**Signed off.** Run 17, one `make signoff` of f64a18e from a clean clone,
ended `SIGNOFF PASS` in every mode at the slow, typical and fast corners,
and `scripts/own_checks.sh` passed on its final netlist (scan shift through
all eight chains, four-state, controller simulation, long packets, insertion
and skew). `signoff/pending` is empty.

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  reference model and stimulus (`model/`, `tests/cases/`), and the full RTL
  at `SLOTS` = 16, frozen at aacb0de.
- Testbench (`tb/`): 11 runs, with the back-to-back workload (288.0 cycles
  per bit, 8 busy slots) and the test-mode capture and FIFO-full runs, pass
  on the RTL and on both netlists. Coverage 99.3% of lines. Mutants 26 of 30
  and 18 of 20 in control by the design's own bench, as a release counts
  them. The drift run at +-50 ppm (`make long-packet`) passes.
- Setup, hold, slew, capacitance and fanout in every mode at every corner,
  insertion within 2.7 ns and skew within its limits (`clk_trl` 0.345 ns).
- Routing without overflow or violation, DRC, antennas, LVS, IR drop,
  equivalence, structure, RTL against layout, crossings and gate-level
  simulation.
- One `make signoff` builds and judges one commit from an empty build folder
  at one thread count and writes each stage's wall time and the worst path
  of each group.

Open:

- The bench runs take 58 s against the sign-off's 40 s aim. Every packet
  case needs its simulated time. Since two runs now drive `test_mode` and
  `scan_en`, the simulator no longer folds them to 0, and every run costs
  about a fifth more.
- A netlist run of `capture` whose held checks miss flushes the chains and
  then still judges the shifted port, so it would fail. No run of the
  sign-off list needs the flush.
- The router still makes two antenna repair rounds after its own passes (10
  nets, then one), although the repair at global route clears 83 nets.
- Four mutants (8, 16, 18, 28) and two in control (93, 109) survive, within
  the bars. No test through the ports has caught them, and the
  specification lists the test tried with each.

## Release 1.0

The tag `v1.0` is on f64a18e, the commit that run 17 built and judged.
Later commits change only this README, `doc/` and `runs/`, with
`runs/signoff.csv` now holding run 17's recorded figures.

`make signoff` of the tag builds the layout and writes the hand-off views
into `build/views/` (the integration notes describe each file). Run 17's
views, with their MD5 sums, are listed below. The GDS and the SPEF carry the
date of their writing, so only their sizes repeat from build to build.

| view | file | MD5 (run 17) |
|---|---|---|
| layout | `eureka_demod.gds` (93,174,452 bytes) | date-stamped |
| abstract | `eureka_demod.lef` | 925823c9d4012b8ad79cb9006683b451 |
| timing, slow and fast | `eureka_demod_slow.lib`, `eureka_demod_fast.lib` | f54561d4899ccd902f41dbc7a1bf4cf3, ece01311d48e61e310a26911c147bef6 |
| netlist | `eureka_demod.v` | 00d2c8636a687714345b8c9c3094043f |
| parasitics | `eureka_demod_slow.spef`, `eureka_demod_fast.spef` (sign-off extraction), `eureka_demod.spef` (flow) | date-stamped |
| constraints | `eureka_demod_func.sdc`, `_shift.sdc`, `_capture.sdc` | 8c63f2f788d3bf9ed41906ca57e6d02f, 94cca3dd13697324187f38038c3c5f1d, 92a73d3a56d87cf7eff74561c80328ab |
| pin order | `eureka_demod_pins.csv` | 055af712c391644fa75dff1ab79ad0bb |

The release run, `signoff run signoff/eureka_demod.toml --release` on run
17's build from a checkout of f64a18e, ended

    SIGNOFF PASS eureka_demod: 31 passed; not applicable: frozen, rebuilt, levels

with the locked limits compared and run 13's recorded figures matched within
2%. It counts mutants by the design's own bench alone, 26 of 30 and 18 of 20.
No item is listed as a miss. The aims that the release does not bar are
under Open above (bench time, antenna rounds), together with what sign-off
leaves unchecked: DRC without the kit's extra rules and density in the
release run (run 17's own sign-off ran the extra rules and passed), SRAMs
as the kit's black boxes, and power at the typical corner only.


## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level (with the test-mode runs), clock-controller, four-state and scan-shift testbenches |
| `model/` | reference model, stimulus generator, independent receiver |
| `tests/cases/` | generated stimulus (see its README); `tests/faults/` planted faults |
| `constraints/` | SDC per mode, and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, grid, scan, placement, clock, decap and ECO hooks |
| `scripts/` | CI, checks, reports and table generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
