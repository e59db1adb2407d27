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

Release 1.1.1 mends one fault of release 1.1: clean BLE packets were lost
after a quiet stretch on their stream, because the discriminator's carrier
offset estimate drifted on a low noise floor. Offset removal now counts a
weak sample as 0, which adds 22 flops to the discriminator, so release 1.1.1
is laid out anew from its RTL with release 1.1's flow. It changes no port or
register, so its `ID` still reads 0x4544_0101.

Release 1.1 added a counter-clearing snapshot for firmware and mended three
faults of release 1.0: clean BLE packets lost when the preamble's timing lies
between two sample phases, packets lost behind a cut-off transmission on
their stream, and a reset of one domain that could clear the live side of a
clock-crossing FIFO between that side's clock edges. The FIFO mend adds
synchronizer flops in every clock domain, so release 1.1 is laid out anew
from its RTL with release 1.0's flow.

![Final layout of run 26 coloured by unit: discriminator west, correlator centre-west and acquisition along the south edge, branch metrics north-west, path-metric SRAMs on the north edge with the add-compare-select array in the band, slot manager and traceback beside the survivor SRAMs on the east, tracker in the centre, registers and packet FIFO south-east](runs/final.png)

## Releases

| release | commit | what | state |
|---|---|---|---|
| 1.0 | f64a18e (tag `v1.0`) | the block as first handed to chip integration | signed off (run 17 and its release run) |
| 1.1 | f8ee599 (tag `v1.1`) | 1.0 plus the clearing snapshot (`SNAPSHOT` bit 1, `ID` 0x4544_0101) and the mends of review rows E9 to E11, laid out anew | signed off (run 25 and its release run) |
| 1.1.1 | fcb12cd (tag `v1.1.1`) | 1.1 with offset removal that ignores weak samples (review row F1), laid out anew | signed off (run 26 and its release run) |

Each release rebuilds and is judged from its commit in a clean clone:

- release 1.1.1: `git checkout fcb12cd && make signoff NUM_CORES=12`
- release 1.1: `git checkout f8ee599 && make signoff NUM_CORES=12`
- release 1.0: `git checkout f64a18e && make signoff NUM_CORES=10`

The flow repeats exactly at a fixed thread count, so these counts give the
recorded layouts again (run 25 repeated run 24 byte for byte at 12
threads). The head of `main` builds release 1.1.1's layout (run 26). The
clearing snapshot was first put into release 1.0's routed database by an ECO stage
(runs 18 to 21). Its scripts (`flow/eco_*.py`, `flow/eco_patch.tcl`) and
patches (`eco/`) stay in the tree, outside the build and CI, and run at
commit 453e352 (`git checkout 453e352 && make signoff NUM_CORES=10`).

## Targets and results

The figures below come from run 26, one `make signoff NUM_CORES=12` of
8059407 (the design and flow of release 1.1.1) in a clean clone with an empty
build folder, judged by a whole `signoff run` (extracted parasitics, 5% OCV,
slow, typical and fast corners) and `scripts/own_checks.sh` on its final
netlist. It ended `SIGNOFF PASS` with every own check passing
(`runs/run26.rst`), and `runs/signoff.csv` holds its recorded figures.
Release 1.1's figures (run 25) are in `runs/run25.rst` and release 1.0's
(run 17) in `runs/run17.rst`.

| target | limit | measured | source |
|---|---|---|---|
| setup, every mode and corner | >= 0 | met; worst +0.184 ns (`func` and `capture` slow) | signoff `slack` |
| hold, recovery, removal | >= 0 | met; worst hold +0.016 ns (`shift` fast), removal +0.004 ns (`capture` fast) | signoff `slack` |
| insertion delay | <= 2.7 ns every mode | met in every mode at both corners; worst 2.413 ns (`scan_clk` at the `clk_trl` sinks, `shift`, slow), `clk_trl` 2.305 ns in `func` | own checks, clock report |
| skew | 0.5 ns `clk_fe`/`clk_trl`, 0.8 ns others | met; `clk_trl` 0.427 ns, `clk_fe` 0.300 ns at the slow corner | own checks, clock report |
| clock slew | 150 ps | 108.1 ps at the typical corner | signoff `clocks` |
| starting utilization | 53% at 1.4:1 | 52.9%, core 2,149.44 x 1,538.46 um, die 3.386 mm2 | floorplan log |
| global-route overflow | none | none | flow log |
| router violations | none | none | signoff `routing` |
| antennas | clean | clean, after one router round of 3 diodes | signoff `antenna` |
| slew, capacitance, fanout | the kit's limits | met; SRAM input slew 0.156 ns at most against 0.595 ns; every port buffered | signoff `electrical` |
| DRC | clean | clean (SRAMs as the kit's black boxes, density not checked) | signoff `drc` |
| LVS | clean | clean (SRAMs as the kit's black boxes) | signoff `lvs` |
| static IR drop | 2% per rail | 0.18% (2.17 mV) on VDD, 0.09% on VSS at 99.7 mW of workload power (power taken at the typical corner only, so an estimate) | signoff `ir` |
| equivalence, structure | pass | pass | signoff `equiv`, `structure` |
| crossings | pass | pass, with the reset entries narrowed to each pin's own synchronizers | signoff `crossings` |
| RTL against layout | pass | pass, 14,548 registers | signoff `rtl` |
| gate-level simulation | pass | pass (24 of 24: 12 runs on each netlist) | signoff `gatesim` |
| `bench_slot_cycles_per_bit` | <= 288.5 | 288.0 | signoff `bench` |
| `bench_busy_slots` | >= 8 | 8 | signoff `bench` |
| bench runs | all pass | 12 of 12, in 144 s against a 40 s aim | signoff `bench` |
| clean BLE packets after 1 ms of a 1 to 4 LSB noise floor | found and decoded | 16 of 16 exact (bench `offset`); 192 of 192 requested at the right sample (RTL) | signoff `bench`, `scripts/acquisition_sweep.sh` |
| coverage | 90% lines and branches | 99.4% lines, 98.2% branches | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20, by the design's own bench | signoff `mutants` |
| planted faults | each caught | 6 of 6 | signoff `faults` |
| scan chains | eight, whole | all eight flushed | own checks |
| no unknown control output after reset | none | none | own checks |
| controller simulation | passes | passes on the final netlist | own checks |
| FIFO resets between clock edges | no change between the live side's edges | none | own checks |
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
side. One runs `signoff run signoff/eureka_demod.toml --only
lock,design,bench,mutants,coverage`, the clock-controller simulation and the
FIFO reset test (`scripts/run_fifo_reset_sim.sh`). The other is the flow
through global placement with its constraint checks (`make place`),
`signoff run --early` on the placed database and the floorplan rules
(`scripts/check_floorplan.sh`).

`make signoff` builds the layout and writes the hand-off views (`make
views`). It then runs `signoff run signoff/eureka_demod.toml` (every check,
every mode, at the slow, typical and fast corners) and, beside it, the
project's own checks (`scripts/own_checks.sh`: scan shift, four-state and
controller simulations on the final netlist, the FIFO reset test and the
long packets on the RTL, and insertion, skew and utilization on the routed
database, each stopped after an hour). Last it reports the worst path of
each group in each mode (`scripts/worst_paths.sh`) and the wall time of
every stage (`build/stage_times.txt`). The own checks run beside the
sign-off run, and the long-packet bench is compiled at `-O0`: at `-O1`, gcc
spent 50 min under load on one 191,000-line coroutine that Verilator makes
of the bench's initial block (run 20). The design is flat, so no timing
script across partitions is needed.

`scripts/acquisition_sweep.sh` measures BLE acquisition against noise,
symbol timing and a noise floor ahead of the packets on `u_disc` and `u_acq`
alone and gives the specification's acquisition table. It fails when a
clean packet, one after a floor or one at 17 dB or more is not requested at
the right sample.

Other targets are `make synth`, `floorplan`, `place`, `cts`, `route`,
`final`, `clock-trial`, `clock-report`, `cell-counts`, `layout-picture`,
`final-picture`, `compare-views`, `controller-sim`, `long-packet`,
`four-state` and `scan-shift`. `python3 model/make_cases.py` and `python3
tests/cases/make_bench_cases.py` regenerate and check the stimulus.

## Status

**Releases 1.0, 1.1 and 1.1.1 are signed off.** Run 26, one `make signoff
NUM_CORES=12` of 8059407 in a clean clone with an empty build folder, built
release 1.1.1's layout, and its sign-off run ended

    SIGNOFF PASS eureka_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

with every own check passing on the final netlist and database. The clone
had no locked limits beside it and `--record` wrote the figures, so `lock`
and `record` were left to the release run of fcb12cd on the same build,
which passed both (see Release 1.1.1).

Closed in release 1.1.1:

- Packets after a quiet stretch (review row F1): offset removal counts a
  sample whose products stay below 128 as 0, so the estimate decays towards
  0 on a low noise floor instead of drifting several LSB positive, and
  `disc_freq` is unchanged. The specification's offset-removal paragraph
  gives the rule and its limit. The bench's `floor` case (1 ms of a 1, 2 or
  4 LSB floor on every stream, then an S=2 and an S=8 packet on each BLE
  stream within +-40 kHz), played by the `offset` run, loses two packets
  and spoils two on the RTL before the fix, and is exact after it, on the
  RTL and on both netlists of run 26. The acquisition sweep's new floor part
  requests 72% and 95% of its packets at the right sample after 1 and 2 LSB
  floors before the fix, and all of them after it.

Closed in release 1.1:

- The clearing snapshot (review rows E1 and E2): interface, specification,
  model (`CounterDomain`), RTL, the bench's `clear` run and four planted
  faults of the clearing logic (`tests/faults/clear_*.patch`).
- BLE acquisition (E9, E10): a detection one sample beside a coded-bit
  boundary confirms the lock, two such in a row on one side move it, and a
  new detection must beat the lock quality less the coded bits since its
  last confirmation. The bench's `acquisition` run (40 clean packets at
  symbol timings 0 to 0.95 of a sample, a packet 150 us after a cut-off
  transmission on each BLE stream, and eight 17 dB packets whose requests
  must land on their sample) and `noise` run (30 packets at 17 dB) fail on
  the RTL before the mend and pass after it, on the RTL and on both
  netlists of run 25. `scripts/acquisition_sweep.sh` gives the
  specification's table: every clean, 32 dB and 17 dB packet requested at
  the right sample, on the grid and at any timing.
- FIFO resets (E11): each side of the three clock-crossing FIFOs sees the
  other domain's reset through a synchronizer on its own clock. The FIFO
  reset test (`scripts/run_fifo_reset_sim.sh`, in CI and the own checks)
  reports 52 handshake changes between clock edges on the RTL before the
  mend and passes after it. The crossing entries of the four reset pins now
  name only their own domain's reset synchronizers, and `crossings` passes
  with them on run 25's final netlist.
- Six places where the documents left an outcome open (E12).
- The capture run ends unjudged after a passing chain flush (E5).

One document fix follows release 1.1, with no change to the design: the
interface's bus rule now says that an empty S=8 PDU needs five block-2
steps of its stream's samples after TERM2 (up to 41.25 us), where release
1.1 said about 32 us. The five steps are those of review row S1, and the
latency paragraph of the interface gives the same bound.

Open after release 1.1.1 (aims that no bar of the release covers, and what
was seen and left alone):

- The bench runs take 144 s in run 26 against the 40 s aim (E6); the
  `acquisition`, `noise` and `offset` runs take most of it, and on the
  final netlist about 1,300 to 1,800 s each.
- A carrier weaker than an amplitude of about 13.5 LSB is not tracked by
  offset removal and keeps its whole offset (specification, Discriminator).
  This limit rests on reasoning. No packet that weak was simulated.
- The `floor` case and its part of the `offset` run were written with the
  RTL change of release 1.1.1, not apart from it as the rest of the bench.
- The thinnest margin of run 26 is the removal check of `hresetn` at the
  `hclk` reset synchronizer in `capture` at the fast corner, +4 ps.
- Mutants: 26 of 30, at the bar, and 18 of 20 in control. Survivors 8, 17,
  18, 28, 93 and 110 have no port test yet.
- In about 4% of 17 dB draws the 802.15.4 correlator reports a false SFD on
  a stream that carries only noise (seen while choosing the noise draw).
- The FIFO reset test asserts each reset alone, at four points between
  the other side's clock edges. Two domains' resets that overlap within a
  few cycles are not in it.
- The acquisition sweep runs by hand, outside CI and the own checks.
- The router still makes one antenna repair round after its own passes.
- Sign-off leaves unchecked: DRC density, the inside of the SRAMs (the
  kit's black boxes), and power at any corner but the typical one.

## Release 1.1.1

Release 1.1.1 is commit fcb12cd, which also carries the tag `v1.1.1`; a
checkout without tags finds it by that commit. Its design and flow are
those of 8059407, which run 26 built and judged, and its `runs/signoff.csv`
holds run 26's recorded figures. `git checkout fcb12cd && make signoff
NUM_CORES=12` rebuilds and judges it, and writes the
hand-off views into `build/views/` (the integration notes describe each
file). Run 26's views, with their MD5 sums:

| view | file | MD5 (run 26) |
|---|---|---|
| layout | `eureka_demod.gds` (94,345,218 bytes) | date-stamped |
| abstract | `eureka_demod.lef` | cf8da69d2af077674f54f7431e1995a8 |
| timing, slow and fast | `eureka_demod_slow.lib`, `eureka_demod_fast.lib` | 3eb4af762fdfd12bcd67418226a74c32, ff7c6cf9024cb23d28c8788ee483859f |
| netlist | `eureka_demod.v` | 67825d9d06137e531ea80895d2f46ddd |
| parasitics | `eureka_demod_slow.spef`, `eureka_demod_fast.spef` (sign-off extraction), `eureka_demod.spef` (flow) | date-stamped |
| constraints | `eureka_demod_func.sdc`, `_shift.sdc`, `_capture.sdc` | e3ab2c57f36c65562ff8a30c727face1, 7be0bc657a08b767d178a444d7027e6a, 08ac7fbc6f619fb9326c4e41e9b12638 |
| pin order | `eureka_demod_pins.csv` | 13339e9ba89510b97e857ac237b425a9 |

The ports and registers are those of release 1.1. `make compare-views`
against run 25's views keeps every pin and timing arc. The outline narrowed
from 2,169.12 to 2,168.64 um, the pins on every edge moved, 174 pins of the
slow view have another capacitance and the SDCs name other reference
registers (`runs/run26.rst`), so the SoC takes the LEF, Liberty, SDC and pin
order of this release together.

The release run, `signoff run signoff/eureka_demod.toml --release -j 10`
on run 26's build from a checkout of fcb12cd with the locked limits beside
it, ended

    SIGNOFF PASS eureka_demod: 31 passed; not applicable: frozen, rebuilt, levels

with the locked limits compared and run 26's recorded figures matched
(`record`, 19 of 19). It counts mutants by the design's own bench alone, 26
of 30 and 18 of 20, and ran DRC without the kit's extra rules, which run
26's own sign-off ran and passed. No item is listed as a miss.

## Release 1.1

Release 1.1 is commit f8ee599, which also carries the tag `v1.1`; a
checkout without tags finds it by that commit. Its design and flow are
those of ae129b4, which run 25 built and judged, and its `runs/signoff.csv`
holds run 25's recorded figures. `git checkout f8ee599 && make signoff
NUM_CORES=12` rebuilds and judges it, and writes the hand-off views into
`build/views/` (the integration notes describe each file). Run 25's views,
byte-identical to run 24's, with their MD5 sums:

| view | file | MD5 (run 25) |
|---|---|---|
| layout | `eureka_demod.gds` (94,578,960 bytes) | date-stamped |
| abstract | `eureka_demod.lef` | 59e6df60de53ad953182dcf180f72951 |
| timing, slow and fast | `eureka_demod_slow.lib`, `eureka_demod_fast.lib` | a1332a038be1070ed9d1ecc47c8798d4, 91e7bb9cad35dcac3cb7326bc89b5c18 |
| netlist | `eureka_demod.v` | d194040634da583a858479f3576898ea |
| parasitics | `eureka_demod_slow.spef`, `eureka_demod_fast.spef` (sign-off extraction), `eureka_demod.spef` (flow) | date-stamped |
| constraints | `eureka_demod_func.sdc`, `_shift.sdc`, `_capture.sdc` | 53ef657f311c686c217255d422b3a4b4, 9e0832b5cfb07878ba509d57b1775035, 90c21755255350ab7f30fe37c5f8d5f1 |
| pin order | `eureka_demod_pins.csv` | d24c03333fb0f35b1c0ca3958c864253 |

The release run, `signoff run signoff/eureka_demod.toml --release -j 12`
on run 25's build from a checkout of f8ee599 with the locked limits beside
it, ended

    SIGNOFF PASS eureka_demod: 31 passed; not applicable: frozen, rebuilt, levels

with the locked limits compared and run 25's recorded figures matched
(`record`, 19 of 19). It counts mutants by the design's own bench alone, 26
of 30 and 18 of 20, and ran DRC without the kit's extra rules, which run
25's own sign-off ran and passed. No item is listed as a miss.

The ports are those of release 1.0. `make compare-views` against release
1.0's views, rebuilt from f64a18e (`runs/run25.rst`), keeps every pin and
timing arc. The outline grew from 2,163.84 x 1,557.36 um to 2,169.12 x
1,561.14 um, every edge's pins moved, 173 pins have another capacitance and
the SDCs name other reference registers, so the SoC takes the LEF, Liberty,
SDC and pin order of this release together. What changes at the registers
is in the interface document.

## Release 1.0

Release 1.0 is commit f64a18e, which also carries the tag `v1.0`; a
checkout without tags finds it by that commit. Run 17 built and judged it,
and the `runs/signoff.csv` of that commit holds run 13's recorded figures,
which run 17 matched. `git checkout f64a18e && make signoff NUM_CORES=10`
rebuilds and judges it.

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
No item was listed as a miss. DRC ran without the kit's extra rules in that
release run (run 17's own sign-off ran them and passed).


## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level (with the test-mode runs), clock-controller, FIFO reset, four-state and scan-shift testbenches, and the acquisition sweep harness |
| `model/` | reference model, stimulus generator, independent receiver |
| `tests/cases/` | generated stimulus (see its README); `tests/faults/` planted faults |
| `constraints/` | SDC per mode, and the flow's SDC |
| `flow/` | ORFS configuration, the floorplan, grid, scan, placement, clock and decap hooks; the ECO scripts of runs 18 to 21, which run at commit 453e352 |
| `eco/` | the ECO's patches to release 1.0's RTL and benches, its design list, the checksums of release 1.0's inputs and the `[frozen]` exceptions, used at commit 453e352 |
| `scripts/` | CI, checks, reports and table generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
