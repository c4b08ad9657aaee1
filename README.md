# Brill-TSC

**Release 1.1, signed off.** Release 1.1 adds an overrun interrupt: `CTRL` bit 9 (`ovr_irq_en`) raises `irq_frame` while
`STATUS.overrun` is set, and `ID` reads 0x5453_4302. It was made as an engineering change on release 1.0's routed top, which
keeps the partition, the pins, the clock tree and every placed cell, and adds 109 cells, removes 30 and reroutes 286 nets. Run
`rel11` (`make eco-signoff` at commit f5dd34e on run `final4`'s databases) gave SIGNOFF PASS at `tsc_top_1_1`, and every project
check passed on 1.1. Release 1.1 is commit 59e0497, at which `signoff run --release` passed on the same databases (33 checks,
the release faults 7 of 7, nothing open). Later commits change documents, records, comments, CI's package list and `make
clean` only. The partition keeps its release 1.0 sign-off. Figures below are from run `rel11` for the top and flat timing and from run `final4` for the partition, unless a
row names another source.

**Release 1.0, signed off,** is commit 54023fd (run `final4`, SIGNOFF PASS at `tsc_rx` and `tsc_top`, `signoff run --release`
passed at both levels; at commit abea43a, with flat timing on its new port reference, the top's `--release` run passed again on
`final4`'s databases, 32 passed and the release faults 7 of 7). `rtl/`, the bench and the flow are release 1.0's as released,
and release 1.1's changes stand as patches and scripts in `eco/overrun_irq/`.

To rebuild from a clean checkout, make `build/` a link to an empty folder, then:
- release 1.0: `make signoff`, then `make views`;
- release 1.1, after those: `make eco-signoff`, which patches copies of the sources under `build/eco/src`, synthesizes them,
  makes the change on release 1.0's routed top, runs `signoff run signoff/tsc_top_1_1.toml` and every project check on 1.1,
  and writes 1.1's views into `build/eco/views`; then `signoff run signoff/tsc_top_1_1.toml --release --out
  build/release/tsc_top_1_1_release`.

Brill-TSC is the touch scan processor of an automotive display controller, in IHP SG13G2 at 115.2 MHz. It drives 32 TX lines
with a tone at two frequencies at once, demodulates 64 RX channels from four AFE slices, and fuses each node's two magnitudes
with inverse-variance weights into one frame of 2,048 deltas every 32 TX steps, which it streams to the SoC's DMA. The top level
`tsc_top` holds the drive synthesizer, the oscillators, the sequencer, frame assembly with four frame SRAMs, the DMA stream and the
APB registers, and contains four placed copies of the receive partition `tsc_rx`, each with two node SRAMs.

![tsc_top, release 1.1, with the cells of the change in red](runs/tsc_top_eco.png)

## Targets and results

| target (slow corner 1.08 V 125 C with 5% OCV, hold also at fast) | limit | release 1.1 (`rel11`) | release 1.0 (`final4`) | source |
|---|---|---|---|---|
| `clk_core` 115.2 MHz, setup and hold, partition | slack >= 0 | +0.799 ns, +0.064 ns (1.0's partition) | +0.799 ns, +0.064 ns | `signoff` tsc_rx |
| `clk_core` 115.2 MHz, setup and hold, top (partitions by their Liberty) | slack >= 0 | +0.531 ns, +0.046 ns | +0.532 ns, +0.046 ns | `signoff` tsc_top_1_1, tsc_top |
| `clk_core` 115.2 MHz, setup and hold, flat across both levels | slack >= 0 | +0.531 ns, +0.046 ns | +0.532 ns, +0.046 ns (+0.551 ns on flat timing's earlier port reference) | flat timing |
| clock insertion, pin to any flop or SRAM, both levels | 5.0 ns | 3.396 ns (latest, with OCV) | 3.396 ns | flat timing |
| skew over both levels, with OCV | 0.8 ns | 0.540 ns (`pclk` 0.186 ns) | 0.540 ns (`pclk` 0.176 ns) | flat timing |
| skew over both levels, nominal (specification, review R8) | 0.35 ns | 0.228 ns (partitions 0.183 ns each, the top's own registers 0.191 ns; `pclk` 0.088 ns) | 0.228 ns (`pclk` 0.079 ns) | flat timing |
| partition port budgets in all four positions | the partition's constraints | every group met in every mode; least margins ADC +0.746/+0.238, broadcast +0.745/+0.319, results +0.868/+0.253, scan +0.951/+0.301 ns (maximum/minimum) | the same to 1 ps | flat timing |
| hold through the partition boundaries, fast corner | slack >= 0 | at least +0.299 ns in every instance | +0.299 ns | flat timing |
| ADC inputs 3.9 ns, TX outputs 3.5 ns, DMA 4.7 ns, APB 10 ns | the requirements' budgets | met; least port slack `dma_ready` +0.531/+0.218 ns, APB in +4.378/+0.148 ns, `irq_frame` +8.522/+0.392 ns (setup/hold) | met, `dma_ready` +0.532/+0.218 ns | `signoff`, flat timing |
| partition utilization | 53% | 53.9% routed | 53.9% | `signoff` tsc_rx, `make check-channels` |
| channels between partitions | 40 um | 40.00 um, all R0 | 40.00 um | `make check-channels` |
| static IR drop per rail, both levels | 3% | VDD 0.146%, VSS 0.152% (top 0.105%, partition 0.053%) | the same | `make ir-sum` |
| throughput, frame cycles per step sample | 256 | 256 (16,384 cycles at N = 64) | 256 | bench `workload` |
| cells per partition (estimate 16,000) | | 21,081 at `LANES` = 2, 16,711 at 1, split by unit in the floorplan document | the same | `make count`, `make count-units` |
| top's own cells (estimate 11,000) | | 8,831 after synthesis of the patched RTL, 109 added and 30 removed in the change | 8,848 | `signoff` |
| the change (goals set from the patch's size) | added and removed at most 324, none resized or moved, at most 380 nets rerouted | 109 added, 30 removed, 0 resized, 0 moved, 286 nets rerouted | | `signoff` tsc_top_1_1 frozen |
| outline | 2.2:1, goals 1,257,000 and 7,404,200 um2 | 4,038.72 x 1,833.30 um (2.203:1, 7,404,185 um2); partition 944.64 x 1,330.56 um (1,256,897 um2); LEF equal to 1.0's | the same | `signoff` goals, `make eco-views` |
| SRAMs | 12 | 12 (2 per partition, 4 frame) | 12 | |
| DRC, LVS, antennas | no marker | clean (the top with the kit's main rules) | clean at both levels | `signoff` |
| power at 115.2 MHz, workload at typ | | partition 18.1 mW, top 86.1 mW with its partitions and SRAMs | the same | `signoff` |

## State

RTL freeze is declared at commit 6c4f05b, the last change of `rtl/`. Release 1.1 changes the RTL only through
`eco/overrun_irq/rtl.patch`. Coverage is 98.9% of lines and 98.2% of branches at the top in both releases, and the mutant bars
pass at both levels (top 26 of 30 and 20 of 20 in control logic, in both releases).

Closed:
- the specification, interface and review table (`doc/`), the bit-accurate model and its cases, the RTL of every unit at full size
  with `LANES` = 2, and the bench, whose eleven runs pass on the RTL and on both levels' netlists (gatesim);
- both levels from synthesis to GDS with one `make signoff` from an empty build folder (run `final4`, 2 h 40 min with `make
  -j2` on 8 threads a job), the engineering changes included, signed off at both levels and released as 1.0;
- release 1.1: the interrupt written into the specification and the interface description with the outcome where requests
  meet, the model and the cases, a twelfth bench run `irq` that passes on the patched RTL and fails on release 1.0's register
  file, and the change on the routed top (`make eco-route`: changed cones found by function, placed among locked start cells,
  only the touched nets routed again, hold and limits on extracted routes); SIGNOFF PASS at `tsc_top_1_1` with its frozen table
  and goals; flat timing, scan shift through all ten chains (chain 9 at 380), four-state reset on the 1.1 RTL and netlist, IR
  sum, TopMetal2 and channels all passing on 1.1 (`make eco-checks`); the 1.1 views (`make eco-views`), whose LEF equals 1.0's
  and whose Liberty clock insertion is unchanged for `clk_core` and up to 12 ps later for `pclk`; run record Release 1.1;
- the partition clock trunk and the top's balance to the partitions' measured latency (nominal skew 0.228 ns over both levels);
  see the floorplan document, section Clock tree;
- the partition port budgets, measured in flat timing at all four instances in every mode, and the boundary hold per instance;
- one reference for the port budgets: flat timing now refers the top's port delays to the top sign-off's register at each mode
  and corner, and the integration notes give that reference for sign-off, flat timing and the Liberty views, with the flat I/O
  slack on it (section Reference of the port budgets);
- the hand-off views (`make views`): GDS and netlists of both levels, SPEF per corner, SDC per mode, the top's LEF abstract and
  its Liberty per corner with the clock insertion, checked against each other, with the flat-timing and budget reports beside
  them; the slow Liberty reads 39 to 46 ps optimistic at an ADC input and 43 to 49 ps pessimistic at a DMA output against flat
  timing (`make liberty-vs-flat`);
- the integration notes (`doc/integration.rst`) with a pin table generated from the routed top, and the cells of each unit in the
  floorplan document;
- the placement pictures are written under `build/`, and `make pictures` and `make eco-pictures` copy them into `runs/`.

Open: nothing in `signoff/pending`.

Known weaknesses:
- Sign-off ran the kit's main DRC rules on the top, as it does above 10,000 cells, and density was not checked. The kit's DRC
  with its extra rules ran once on release 1.0's top GDS outside sign-off (76 minutes). It found one rule violated: 3,072
  `metal1_pin_Offgrid` markers, all on the kit's own SRAM pin shapes (1 nm off the 5 nm grid) inside the twelve SRAM macros
  (run record Closure rebuilds). The kit's main rules run by KLayout flag the same shapes (1,024 in the partition, run record
  Decap fill of the partition). Neither run was repeated on release 1.1's GDS.
- Neither level carries decoupling capacitance. The kit's decap cells in place of the partition's fill added no marker under the
  kit's main rules in a trial on a copy (about 1.4 nF a partition), contrary to the comment in `flow/route.tcl`, which is left as
  released; the fill has not been adopted (run record Decap fill of the partition).
- Four mutants of the top survive; three change nothing at the pins and the fourth only with a reset shorter than the
  specification allows (see the verification document).
- The change stage lets the router move nets beside the new wires (64 in run `rel11`); they are counted in the 286 nets rerouted
  and timed by sign-off, not one by one.
- Release 1.1's twelve bench runs take 42 s together, over sign-off's guideline of 40 s, which only slows gatesim and mutants.
- Further estimates and weaknesses (no scan capture patterns, no dynamic IR analysis, power and IR drop from the typical corner
  and activity without cell delays, clock-pin slew judged at the typical corner only) are listed in the integration notes,
  section Estimates and known weaknesses.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the partition and the top through global placement, the floorplan and scan check, and sign-off's early run on both placed levels |
| `make place` | both levels through detailed placement |
| `make gds-top` | both levels to GDS, the partition first |
| `make signoff` | everything to GDS, then `signoff run` on `tsc_rx` and `tsc_top`, then the project's own checks; this is what a release is rebuilt and signed off with |
| `make views` | the hand-off views of both levels under `build/views/`; run it after `make signoff`, whose flat timing it copies. It also writes `doc/pins.rst` again |
| `make flat-timing` | flat timing of both levels from the sign-off runs' netlists and parasitics, with insertion, skew and the partition budgets per instance |
| `make eco-route`, `make eco-gds` | release 1.1's change on release 1.0's routed top, and its GDS with the released partition merged in |
| `make eco-signoff` | release 1.1's sign-off (`signoff/tsc_top_1_1.toml`), its project checks (`make eco-checks`) and views (`make eco-views`) |
| `make liberty-vs-flat` | the top's slow Liberty view against flat timing at one ADC input and one DMA output |
| `make count`, `make count-units` | trial synthesis at `LANES` = 1 and 2, and the cells of each unit |
| `python3 model/gen_cases.py` | the bench's cases from the reference model |

`build/` holds every result and is never committed. Make it a link to a roomy folder before you start. Run `final4` took
2 h 40 min for `make -j2 signoff NUM_CORES=8`.

The tools needed are the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenSTA (`sta`), Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with numpy, z3 (release 1.1's change stage), and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the few system packages that it needs beyond these.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking in `doc/physical.rst`
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: notes for chip integration, with the pin table in `doc/pins.rst`
- `doc/design_review.rst`: the review cases and what covers them
- `doc/verification.rst`: the testbench, its runs and the mutant survivors
- `runs/README.rst`: the table of runs and the records of the runs that decided something
