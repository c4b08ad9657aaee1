# Brill-TSC

**Release 2.0, signed off,** is run `final6` at commit 31f638d; later commits change records, documents and what one
release fault copies. It is the production base: release 1.1's function in the RTL, with spare cells, decoupling capacitance and a metal revision in
`ID` (0x5453_4320) designed into both levels, rebuilt from synthesis with 1.1's outline, pins and pin order, so that the SoC
can take it in place of 1.1 without a change to its floorplan. Run `final6` is `make signoff` from an empty build folder,
taken up again twice from the stage that a fix changed: SIGNOFF PASS at `tsc_rx` (30 passed) and `tsc_top` (32 passed, with
the abstract equal to release 1.1's), every project check passed, and `signoff run --release` passed at both levels. The run
record Release 2.0 gives its figures beside 1.1's.

**Release 1.1, signed off,** is commit 59e0497 (run `rel11`): the overrun interrupt made as an engineering change on release
1.0's routed top, SIGNOFF PASS at `tsc_top_1_1` and `signoff run --release` passed. **Release 1.0, signed off,** is commit
54023fd (run `final4`, SIGNOFF PASS and `--release` at both levels).

To rebuild a release from a clean checkout, make `build/` a link to an empty folder first. Release 2.0 is HEAD: run `make
signoff`, then `make views`. Releases 1.0 and 1.1 are rebuilt from a checkout of commit ee36fac, the last that builds them, by
the commands of its README: `make signoff` and `make views` for 1.0, then `make eco-signoff` and `signoff run
signoff/tsc_top_1_1.toml --release` for 1.1.

Brill-TSC is the touch scan processor of an automotive display controller, in IHP SG13G2 at 115.2 MHz. It drives 32 TX lines
with a tone at two frequencies at once, demodulates 64 RX channels from four AFE slices, and fuses each node's two magnitudes
with inverse-variance weights into one frame of 2,048 deltas every 32 TX steps, which it streams to the SoC's DMA. The top level
`tsc_top` holds the drive synthesizer, the oscillators, the sequencer, frame assembly with four frame SRAMs, the DMA stream and the
APB registers, and contains four placed copies of the receive partition `tsc_rx`, each with two node SRAMs.

![tsc_top, release 2.0, with its spare groups in red](runs/tsc_top_spares.png)

## Targets and results

Release 2.0 from run `final6`, release 1.1 from run `rel11` (its partition is release 1.0's, run `final4`).

| target (slow corner 1.08 V 125 C with 5% OCV, hold also at fast) | limit | release 2.0 (`final6`) | release 1.1 (`rel11`) | source |
|---|---|---|---|---|
| `clk_core` 115.2 MHz, setup and hold, partition | slack >= 0 | +0.822 ns, +0.073 ns | +0.799 ns, +0.064 ns | `signoff` tsc_rx |
| `clk_core` 115.2 MHz, setup and hold, top (partitions by their Liberty) | slack >= 0 | +0.488 ns, +0.047 ns | +0.531 ns, +0.046 ns | `signoff` tsc_top |
| `clk_core` 115.2 MHz, setup and hold, flat across both levels | slack >= 0 | +0.488 ns, +0.047 ns | +0.531 ns, +0.046 ns | flat timing |
| clock insertion, pin to any flop or SRAM, both levels | 5.0 ns | 3.444 ns (latest, with OCV) | 3.396 ns | flat timing |
| skew over both levels, with OCV / nominal | 0.8 ns / 0.35 ns | 0.567 ns / 0.251 ns | 0.540 ns / 0.228 ns | flat timing |
| partition utilization, spares counted | 53% +- 1% | 53.97%, of which spares 0.11 points | 53.94% | `make check-channels` |
| top utilization, spares counted | | 77.09%, of which spares 0.03 points | 76.95% | sign-off's cell area |
| static IR drop per rail, partition + top | 3% over both levels | VDD 0.055% + 0.087% = 0.142%, VSS 0.048% + 0.087% = 0.135% | 0.053% + 0.105% | `signoff`, `make ir-sum` |
| spare cells | | partition 6 groups (102 cells, 1,317 um2, 0.4% of its cells); top 10 groups (170 cells, 2,195 um2, 1.2% of its 14,360 cells) | none | `make check-spares` |
| decap at typ | | partition 1.08 nF (32,889 cells) each, top 0.84 nF (24,122 cells), 5.2 nF in all | none | the flow's decap step, `make check-decap` |
| partition output loads on the routed top | within the partition's range | every output of the four instances inside its range | not checked | flat timing |
| kit's extra DRC rules, outside sign-off | | partition: only the 1,024 `metal1_pin_Offgrid` markers on the SRAMs' own pin shapes, as in 1.x; top: the same rule alone, 3,072 markers (6,144 flat: 1,024 in each partition, 2,048 on the four frame SRAMs), and none from the extra deck (4,917 s) | not run on 1.1 | `make extra-drc` |
| throughput, frame cycles per step sample | 256 | 256 (16,384 cycles at N = 64) | 256 | bench `workload` |
| cells per partition (estimate 16,000) | | 21,081 at `LANES` = 2, 16,711 at 1, split by unit in the floorplan document | the same | `make count`, `make count-units` |
| SRAMs | 12 | 12 (2 per partition, 4 frame) | 12 | |
| DRC, LVS, antennas | no marker | clean at both levels, with decap (the top with the kit's main rules) | clean | `signoff` |
| power at 115.2 MHz, workload at typ | | partition 18.15 mW, top 87.86 mW with its partitions; decap leakage 0.024 mW a partition and 0.019 mW at the top | partition 18.09 mW, top 86.10 mW | `signoff` |

## State

RTL freeze is commit 7debaf8, which folds release 1.1's change into `rtl/` and adds the metal revision. Coverage at the top
is 98.9% of lines and 98.2% of branches, and the mutant bars pass at both levels (top 26 of 30 and 20 of 20 in control
logic, partition 26 of 30 and 16 of 20), the same as in 1.x. The twelve bench runs take about 28 s together on a quiet
machine and 34 s at a load of 15, under sign-off's guideline of 40 s, and run `final6`'s sign-off runs gave no note on
them; in CI's two runs of this session (sign-off on 4 cores, beside coverage and mutants) they summed 45 s and 44 s, and
sign-off noted it there.

Closed in release 2.0:
- release 1.1's change, model, cases and bench in `rtl/`, `model/`, `tests/cases` and `tb/`; `ID` 0x5453_4320 with its metal
  revision from four tie cells in `rtl/tsc_metal_rev.sv`, each beside a tie cell of the other value; release 1.1's own targets
  and configuration are no longer at HEAD;
- spare groups at both levels from a plan by region (floorplan document, section Spare cells), after area recovered in the
  partition (2,288 um2); the spare check (`make check-spares`), seen to fail on five faults of the real partition by `make
  test-spares`; the skips in scan stitching, the chain check, the scan shift, flat timing, the four-state check and the
  partition's latency;
- decap before detailed routing, `FIRM` through the repairs, with a count check (`make check-decap`, `make test-decap`);
  sign-off's DRC and LVS pass with it at both levels;
- antennas repaired with diodes alone, which spared the top a long round of detailed routing (floorplan document, section
  Decoupling capacitance);
- the partition's output loads from release 1.1's routed top (`constraints/tsc_rx.loads.sdc`), held by flat timing (`make
  test-flat-loads`), and a stage that buffers a partition output that the routed top loads over its range (it found one scan
  output of `u_rx0` at 0.389 pF against 0.3565 pF); the abstract compared with release 1.1's (`make check-abstract`, `make
  test-abstract`, sign-off's `rebuilt`); the Liberty clock insertion compared with 1.1's (`make check-insertion`); a STIL scan
  description in the views; layer density (`make density`) and the kit's extra DRC rules (`make extra-drc`) on both levels,
  outside sign-off;
- nets whose extraction leaves a pin apart are routed again by the second routing, and the supply pins of `dont_touch` cells are
  joined there;
- the third review (review table, cases P1 to P5).

Open:
- nothing in `signoff/pending`; no locked limit was found to misstate the requirements.

Known weaknesses:
- The partition's utilization is 53.97%, 0.03 points inside the top of its band: the repairs of a rebuild may push it over.
- The top's spares stand around the register file, the sequencer, frame assembly, the DMA stream and the drive synthesizer.
  Port buffers and the broadcast copies by the partitions lie farther off: the farthest top cell is 2.9 mm from a spare, and
  the broadcast up to 1.0 mm (run record Release 2.0).
- The top's Activ density is 34.99%, just under the kit's 35% over the die; the metals are under their minima at both levels.
  The SoC's fill must cover them (integration notes, section Layer density and the kit's extra rules).
- The partition's routing takes 1.4 to 1.6 times as long as in release 1.x with decap in its rows. The top's took less
  (836 s and 3,017 s against 2,183 s and 3,358 s), since antennas now need one short round, but one worker of the router
  spent 17.7 minutes in the second routing's first limits round.
- The incremental global route of the second routing's limits rounds writes its congestion report under a garbled file name
  in the working folder (an OpenROAD fault with `-congestion_report_file` there); run `final6` left two such files, which
  were removed, so that report is not kept.
- `flow/eco_loads.tcl` repeats the supply join and marker count of `flow/eco_route.tcl`, and its measurement session the
  extraction setup of `flow/limits_check.tcl`: moving them into one place changes the routing stages' inputs of both levels,
  so it waits for the next rebuild.
- The bench's runs sum over sign-off's guideline of 40 s in CI (44 s and 45 s this session), though not on a quiet machine or
  in the release's sign-off runs.
- Four mutants of the top survive; three change nothing at the pins and the fourth only with a reset shorter than the
  specification allows (see the verification document).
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
| `make signoff-rx` | the partition's sign-off alone, once for each content of its inputs; `make signoff` runs it too |
| `make check-spares`, `make check-decap` | the spare cells' tie-off and distances, and the decap count, on both levels' final databases |
| `make density`, `make extra-drc` | layer density of each level's GDS, and the kit's DRC with its extra rules on one level, outside sign-off |
| `make cells-by-kind` | each level's final cells by kind (logic, clock tree, ties, diodes, spares, decap, fill) and logic by unit |
| `make partition-loads` | the partition's output loads and slews on a routed top; give it `LOADS_SDC` and `LOADS_OUT` of a folder of its own to keep the committed loads file |
| `make liberty-vs-flat` | the top's slow Liberty view against flat timing at one ADC input and one DMA output |
| `make count`, `make count-units` | trial synthesis at `LANES` = 1 and 2, and the cells of each unit |
| `python3 model/gen_cases.py` | the bench's cases from the reference model |

`build/` holds every result and is never committed. Make it a link to a roomy folder before you start. Run `final4` took
2 h 40 min for `make -j2 signoff NUM_CORES=8`, and run `final6` about as long (its stages' times, with the partition's
sign-off run beside the top's routing by `make signoff-rx`).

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
