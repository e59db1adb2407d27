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

![Placed layout of run 12 coloured by unit: front end west and south, branch metrics north-west, path-metric SRAMs on the north edge with the read and write registers and the add-compare-select array in the band and at its junction, survivor SRAMs and traceback east, tracker and registers south-east](runs/placed.png)

## Targets and results

Every figure below comes from run 12 unless it says otherwise. Run 12 is the
frozen RTL (aacb0de) placed, routed and filled by `make signoff` with the
flow of 345e6a8 (stages up to global routing from 780f353, which differs only
in the detailed-route hook), then written again with the clock hook's nets
renamed (`make rename-nets`, 66c70fb), because the netlist had a net and an
instance of one name. It was judged by one whole `signoff run
signoff/eureka_demod.toml -D variant=renamed`, extracted parasitics and 5%
OCV at the slow, typical and fast corners, and by `scripts/own_checks.sh` on
its final netlist. The record is `runs/run12.rst`.

| target | limit | measured | source |
|---|---|---|---|
| setup, every mode and corner | >= 0 | met; `func` slow `clk_trl` +0.26 ns, `clk_fe` +0.41 ns, `hclk` +0.46 ns | signoff `slack` |
| hold, recovery, removal | >= 0 | met except output hold in `shift` at the fast corner, -0.008 ns at `hrdata[23]` (1 of 79 ports) | signoff `slack` |
| insertion delay | <= 2.7 ns every mode | met in every mode at both corners; worst 2.46 ns (`scan_clk` at the `clk_trl` sinks, `shift`, slow), `clk_trl` 2.36 ns in `func` | own checks, clock report |
| skew | 0.5 ns `clk_fe`/`clk_trl`, 0.8 ns others | `clk_trl` 0.60 ns at the slow corner (not met), the others within (`clk_fe` 0.33 ns) | own checks, clock report |
| starting utilization | 53% at 1.4:1 | 52.9%, core 2,144.64 x 1,534.68 um, die 3.370 mm2 | floorplan check |
| global-route overflow | none | none (run 11, 110 um band: 112) | flow log |
| router violations | none | none after four passes (19,709 in the first) | flow log |
| antennas | clean | 1 net, ratio 222 against 200 on Metal2 (not met) | signoff `antenna` |
| slew, capacitance, fanout | the kit's limits | slew at the survivor SRAMs' `A_ADDR` up to 1.00 ns against 0.595 ns, 12 test ports without a buffer (not met); capacitance and fanout met | signoff `electrical` |
| DRC | clean | one M2.b space of 0.18 um against 0.21 um between the south pins `clk_smp` and `smp_rst_n` (not met); every other rule clean, SRAMs as the kit's black boxes, density not checked | signoff `drc` |
| LVS | clean | clean (SRAMs as the kit's black boxes) | signoff `lvs` |
| static IR drop | 2% per rail | 0.11% on VDD (1.31 mV) and 0.10% on VSS at 97.6 mW of workload power (power taken at the typical corner only, so an estimate) | signoff `ir` |
| equivalence, structure, crossings | pass | pass | signoff |
| RTL against layout | pass | pass (the layout's registers and macro inputs match the RTL; run 6 read 8,590 differing registers against an older layout) | signoff `rtl` |
| gate-level simulation | pass | pass (18 of 18) | signoff `gatesim` |
| `bench_slot_cycles_per_bit` | <= 288.5 | 288.0 | signoff `bench` |
| `bench_busy_slots` | >= 8 | 8 | signoff `bench` |
| bench runs | all pass | 16 of 16 (59 s against a 40 s aim) | signoff `bench` |
| coverage | 90% lines and branches | 99.1% lines, 97.4% branches by the design's own bench | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30 (not met, the same five survivors, none of which a test through the ports can catch), 18 of 20 in control | signoff `mutants` |
| scan chains | eight, whole | all eight flushed, 13,996 flops | own checks |
| no unknown control output after reset | none | none | own checks |
| controller simulation | passes | 10 of 10 checks on the final netlist | own checks |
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
and insertion, skew and utilization on the routed database). It takes several hours and runs outside CI. The design is flat,
so no timing script across partitions is needed. The ECO stage (`make eco`)
is a separate target on the routed database, and `make signoff` does not
read its result.

Other targets are `make synth`, `floorplan`, `place`, `cts`, `route`,
`final`, `eco`, `rename-nets`, `clock-trial`, `clock-report`,
`layout-picture`, `controller-sim`, `long-packet`, `four-state` and
`scan-shift`. `python3 model/make_cases.py` and `python3
tests/cases/make_bench_cases.py` regenerate and check the stimulus.

## Status

**The design is not signed off.** Run 12's whole sign-off ended `SIGNOFF FAIL`
(failed: rtl, drc; open: mutants, antenna, slack, electrical). The rtl check
failed only because its pending row had nothing left under it, and the DRC
marker was new. With the pending list brought up to date (rtl row removed,
drc row added), every failure of that run stands in `signoff/pending` with
its figure. The numbers come from run 12 and the commits named above. No
release has been tagged, because no run has given SIGNOFF PASS.

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  reference model and stimulus (`model/`, `tests/cases/`), and the full RTL
  at `SLOTS` = 16, frozen at aacb0de.
- Testbench (`tb/`): 16 bench runs pass, with the back-to-back workload
  (288.0 cycles per bit, 8 busy slots), the drift run at +-50 ppm (`make
  long-packet`), the offset limit and the spare stream. Coverage 99.1% of
  lines.
- The add-compare-select meets setup routed, after the transport cycles of
  aacb0de, timing-driven placement, SRAM pin registers and repair on
  global-route parasitics (run 6: -2.27 ns).
- Global routing has no overflow since the path-metric band was widened to
  160 um (run 11: 112 crossings at its mouth), and detailed routing ends
  with no violation.
- Insertion delay is within 2.7 ns in every mode at both corners with the
  clock-root design (run 6: 3.24 ns).
- Every setup, hold, recovery and removal check but one output port, in all
  three modes at three corners. SRAM read loads and clock fanout are within
  the kit's limits.
- Equivalence, the RTL-to-layout comparison, structure, crossings (with
  the entries added after run 6), LVS, power, IR drop, grid, placement,
  gate-level simulation and the project's own checks on the final netlist: scan shift through all eight chains, the four-state run, the
  controller simulation and the long packets.
- Hand-off views (`make views`) written from run 12 and read back
  (`runs/run12.rst`).

Open, each with its figure in `signoff/pending` and its row in
`doc/design_review.rst`:

- `clk_trl` skew is 0.60 ns against 0.5 ns at the slow corner in every mode
  (0.42 ns on placement parasitics before repair). The latest sinks are
  the add-compare-select write registers, whose gated leaf drives a long
  stretch of the band. A tree with full clusters of eight was worse
  (0.60 ns already placed), and no second attempt has been made.
- One antenna net (ratio 222 against 200) is left after the router's three
  repair rounds.
- The survivor SRAMs' write address pins see up to 1.00 ns of slew against
  0.595 ns, and 12 test ports meet logic without a buffer.
- `hrdata[23]` misses output hold in `shift` at the fast corner by 8 ps.
- The antenna, slew, port-buffer and hold items are for the scripted ECO
  stage on the routed database (a diode, stronger address drivers, port
  buffers and a delay cell), which has not been run on run 12. The ECO stage was last run on run 6
  (`runs/eco_attempts.rst`).
- One DRC marker (M2.b) between two south pins that the pin placer set
  0.48 um apart, because two clock roots asked for one spot.
  `flow/clock_roots.tcl` now keeps them 2 um apart, not yet built.
- Mutants: 25 of 30 against 26, with five survivors that no test through
  the ports can catch, each with its reason in the specification.
- The bench runs take 59 s against a 40 s aim.
- `make signoff` builds the base database, and the rename step is a
  separate target. The clock hook now names its nets apart from its cells,
  so a new build needs no rename, but no layout has been built with it yet.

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
