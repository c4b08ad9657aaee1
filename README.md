# Brill-TSC

**Release 1.0, signed off.** Release 1.0 is commit 54023fd. Run `final4` built both levels from an empty build folder with
`make signoff` at commit 185eaa1: SIGNOFF PASS at `tsc_rx` and `tsc_top`, and every project check passed. Commit 54023fd
changes only how the release faults find their inputs, and `signoff run --release` passed at both levels at that commit on
`final4`'s databases, with nothing open in `signoff/pending`. `make views` built the hand-off views from the same databases.
Every figure below is from run `final4` unless a row names another source. Later commits change records and documents only.

To rebuild the release from a clean checkout, make `build/` a link to an empty folder and run `make signoff`, then `make views`.

Brill-TSC is the touch scan processor of an automotive display controller, in IHP SG13G2 at 115.2 MHz. It drives 32 TX lines
with a tone at two frequencies at once, demodulates 64 RX channels from four AFE slices, and fuses each node's two magnitudes
with inverse-variance weights into one frame of 2,048 deltas every 32 TX steps, which it streams to the SoC's DMA. The top level
`tsc_top` holds the drive synthesizer, the oscillators, the sequencer, frame assembly with four frame SRAMs, the DMA stream and the
APB registers, and contains four placed copies of the receive partition `tsc_rx`, each with two node SRAMs.

![tsc_top](runs/tsc_top_route.png)

## Targets and results

| target (slow corner 1.08 V 125 C with 5% OCV, hold also at fast) | limit | measured | source |
|---|---|---|---|
| `clk_core` 115.2 MHz, setup and hold, partition | slack >= 0 | +0.799 ns, +0.064 ns | `signoff` tsc_rx |
| `clk_core` 115.2 MHz, setup and hold, top (partitions by their Liberty) | slack >= 0 | +0.532 ns, +0.046 ns | `signoff` tsc_top |
| `clk_core` 115.2 MHz, setup and hold, flat across both levels | slack >= 0 | +0.551 ns, +0.046 ns | flat timing |
| clock insertion, pin to any flop or SRAM, both levels | 5.0 ns | 3.396 ns (latest, with OCV) | flat timing |
| skew over both levels, with OCV | 0.8 ns | 0.540 ns | flat timing |
| skew over both levels, nominal (specification, review R8) | 0.35 ns | 0.228 ns (partitions 0.183 ns each, their means within 0.019 ns; the top's own registers 0.190 ns) | flat timing |
| partition port budgets in all four positions | the partition's constraints | every group met in every mode; least margins ADC +0.766/+0.221, broadcast +0.745/+0.319, results +0.868/+0.253, scan +0.971/+0.284 ns (maximum/minimum) | flat timing |
| hold through the partition boundaries, fast corner | slack >= 0 | at least +0.299 ns in every instance (run eco: +0.074 ns) | flat timing |
| ADC inputs 3.9 ns, TX outputs 3.5 ns, DMA 4.7 ns, APB 10 ns | the requirements' budgets | met: the sdc, constrained and slack checks pass | `signoff` tsc_top |
| partition utilization | 53% | 53.9% routed | `signoff` tsc_rx, `make check-channels` |
| channels between partitions | 40 um | 40.00 um, all R0 | `make check-channels` |
| static IR drop per rail, both levels | 3% | VDD 0.146%, VSS 0.152% (top 0.105%, partition 0.053%) | `make ir-sum` |
| throughput, frame cycles per step sample | 256 | 256 (16,384 cycles at N = 64) | bench `workload` |
| cells per partition (estimate 16,000) | | 21,081 at `LANES` = 2, 16,711 at 1, split by unit in the floorplan document | `make count`, `make count-units` |
| top's own cells (estimate 11,000) | | 8,848 | `signoff` tsc_top, `make count-units` |
| outline | 2.2:1, goals 1,257,000 and 7,404,200 um2 | 4,038.72 x 1,833.30 um (2.203:1, 7,404,185 um2); partition 944.64 x 1,330.56 um (1,256,897 um2) | `signoff` goals |
| SRAMs | 12 | 12 (2 per partition, 4 frame) | |
| DRC, LVS, antennas | no marker | clean at both levels (the top with the kit's main rules) | `signoff` |
| power at 115.2 MHz, workload at typ | | partition 18.1 mW, top 86.1 mW with its partitions and SRAMs | `signoff` |

## State

RTL freeze is declared at commit 6c4f05b, the last change of `rtl/`. Coverage is 98.9% of lines and 98.2% of branches at the top,
and the mutant bars pass at both levels (top 26 of 30 and 20 of 20 in control logic). From here an RTL change needs a reason from a
report, a review or a failing test.

Closed:
- the specification, interface and review table (`doc/`), the bit-accurate model and its cases, the RTL of every unit at full size
  with `LANES` = 2, and the bench, whose eleven runs pass on the RTL and on both levels' netlists (gatesim);
- both levels from synthesis to GDS with one `make signoff` from an empty build folder (run `final4`, 2 h 40 min with `make
  -j2` on 8 threads a job), the engineering changes included, signed off at both levels and released;
- the partition clock trunk and the top's balance to the partitions' measured latency (nominal skew 0.228 ns over both levels);
  see the floorplan document, section Clock tree;
- the partition port budgets, measured in flat timing at all four instances in every mode, and the boundary hold per instance;
- the hand-off views (`make views`): GDS and netlists of both levels, SPEF per corner, SDC per mode, the top's LEF abstract and
  its Liberty per corner with the clock insertion, checked against each other, with the flat-timing and budget reports beside
  them; the slow Liberty reads 39 to 46 ps optimistic at an ADC input and 43 to 49 ps pessimistic at a DMA output against flat
  timing (`make liberty-vs-flat`);
- the integration notes (`doc/integration.rst`) with a pin table generated from the routed top, and the cells of each unit in the
  floorplan document.

Open: nothing in `signoff/pending`.

Known weaknesses:
- Sign-off ran the kit's main DRC rules on the top, as it does above 10,000 cells, and density was not checked. The kit's DRC
  with its extra rules ran once on the released top GDS outside sign-off (76 minutes). It found one rule violated: 3,072
  `metal1_pin_Offgrid` markers, all on the kit's own SRAM pin shapes (1 nm off the 5 nm grid) inside the twelve SRAM macros.
  These are listed misses in the kit's macro; the extra rules gave no other marker (run record Closure rebuilds).
- Four mutants of the top survive; three change nothing at the pins and the fourth only with a reset shorter than the
  specification allows (see the verification document).
- In flat timing the top's port delays refer to a register chosen among the flops of both levels, about 0.19 ns later than the
  top's own sign-off reference on run `eco`.
- In the repository, `make place` and `make ci` write the placement pictures into `runs/`, so they change the checkout;
  `make clean` leaves the check folders under `build/`; and the early runs R1, R2 and S1 share their names with review cases.
- Further estimates and weaknesses (no scan capture patterns, no dynamic IR analysis or decoupling capacitance, power and IR
  drop from the typical corner and activity without cell delays, clock-pin slew judged at the typical corner only) are listed
  in the integration notes, section Estimates and known weaknesses.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the partition and the top through global placement, the floorplan and scan check, and sign-off's early run on both placed levels |
| `make place` | both levels through detailed placement |
| `make gds-top` | both levels to GDS, the partition first |
| `make signoff` | everything to GDS, then `signoff run` on `tsc_rx` and `tsc_top`, then the project's own checks; this is what a release is rebuilt and signed off with |
| `make views` | the hand-off views of both levels under `build/views/`; run it after `make signoff`, whose flat timing it copies. It also writes `doc/pins.rst` again |
| `make flat-timing` | flat timing of both levels from the sign-off runs' netlists and parasitics, with insertion, skew and the partition budgets per instance |
| `make liberty-vs-flat` | the top's slow Liberty view against flat timing at one ADC input and one DMA output |
| `make count`, `make count-units` | trial synthesis at `LANES` = 1 and 2, and the cells of each unit |
| `python3 model/gen_cases.py` | the bench's cases from the reference model |

`build/` holds every result and is never committed. Make it a link to a roomy folder before you start. Run `final4` took
2 h 40 min for `make -j2 signoff NUM_CORES=8`.

The tools needed are the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenSTA (`sta`), Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the few system packages that it needs beyond these.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking in `doc/physical.rst`
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: notes for chip integration, with the pin table in `doc/pins.rst`
- `doc/design_review.rst`: the review cases and what covers them
- `doc/verification.rst`: the testbench, its runs and the mutant survivors
- `runs/README.rst`: the table of runs and the records of the runs that decided something
