# Brill-TSC

Brill-TSC is the touch scan processor of an automotive display controller, in IHP SG13G2 at 115.2 MHz. It drives 32 TX lines
with a tone at two frequencies at once, demodulates 64 RX channels from four AFE slices, and fuses each node's two magnitudes
with inverse-variance weights into one frame of 2,048 deltas every 32 TX steps, which it streams to the SoC's DMA. The top level
`tsc_top` holds the drive synthesizer, the oscillators, the sequencer, frame assembly with four frame SRAMs, the DMA stream and the
APB registers, and contains four placed copies of the receive partition `tsc_rx`, each with two node SRAMs.

![tsc_top, release 3.0, with its spare groups in red](runs/tsc_top_spares.png)

**Release 4.0 is in progress:** HEAD carries its RTL, a new variance hold in the node update that mends the design review's
cases H1 and H2 (specification, section Node update), with its tests and documents, and `ID` reads 0x5453_4340 (base
revision 4). Its layout (run `final8`) has not been signed off yet, so the figures below are release 3.0's, and release 3.0
is rebuilt from a checkout of commit 62eb231.

**Release 3.0, signed off,** is run `final7`, `make -j2 signoff NUM_CORES=8` from an empty build folder at commit 9bd8953;
later commits change records and documents only. It mends two faults of release 2.0 in the RTL and lays both levels out again
from synthesis with 2.0's outline, pins, pin order, spares and decap, so that the SoC can take it in place of 2.0 or 1.1
without a change to its floorplan:

- a `CTRL` write held on the bus through `presetn` no longer reloads the configuration holding register, which could hand
  `clk_core` a word that no write had completed (the register file's decode now includes the synchronized reset);
- a touched node whose one frequency carries conducted noise keeps its touch: the node update holds both variances when every
  frequency that is not disturbed sees a touch, where a frequency is disturbed once its variance is at least 1,024 and about
  four times the other's (specification, section Node update).

`ID` reads 0x5453_4330 (base revision 3). Both levels pass sign-off: SIGNOFF PASS at `tsc_rx` (30 passed, recorded; `signoff run
--release` 31 passed) and at `tsc_top` (32 passed, recorded, the abstract equal to release 1.1's; `signoff run --release` 33
passed), flat timing meets every target, and every project check of `make signoff` passed. The run record Release 3.0 gives its
figures beside 2.0's. No change of this release was made as an engineering change on a routed database, so it leaves no patch or
ECO script behind.

**Release 2.0, signed off,** is run `final6` (commit 31f638d, records at 4f1b1e6): SIGNOFF PASS and `signoff run --release`
at both levels. **Release 1.1, signed off,** is commit 59e0497 (run `rel11`), the overrun interrupt made as an engineering
change on release 1.0's routed top. **Release 1.0, signed off,** is commit 54023fd (run `final4`). Releases 1.0 to 2.0 carry
both faults that 3.0 mends (interface description, first section).

To rebuild a release from a clean checkout, make `build/` a link to an empty folder first. Release 3.0 is commit 62eb231: run
`make signoff`, then `make views`. Release 2.0 is rebuilt the same way from a checkout of commit 4f1b1e6, and releases 1.0 and 1.1
from a checkout of commit ee36fac by the commands of its README: `make signoff` and `make views` for 1.0, then `make
eco-signoff` and `signoff run signoff/tsc_top_1_1.toml --release` for 1.1.

## Targets and results

Release 3.0 from run `final7`, release 2.0 from run `final6`.

| target (slow corner 1.08 V 125 C with 5% OCV, hold also at fast) | limit | release 3.0 (`final7`) | release 2.0 (`final6`) | source |
|---|---|---|---|---|
| `clk_core` 115.2 MHz, setup and hold, partition | slack >= 0 | +0.812 ns, +0.051 ns | +0.822 ns, +0.073 ns | `signoff` tsc_rx |
| `clk_core` 115.2 MHz, setup and hold, top (partitions by their Liberty) | slack >= 0 | +0.207 ns, +0.030 ns | +0.488 ns, +0.047 ns | `signoff` tsc_top |
| `clk_core` 115.2 MHz, setup and hold, flat across both levels | slack >= 0 | +0.207 ns, +0.030 ns | +0.488 ns, +0.047 ns | flat timing |
| clock insertion, pin to any flop or SRAM, both levels | 5.0 ns | 3.429 ns (latest, with OCV) | 3.444 ns | flat timing |
| skew over both levels, with OCV / nominal | 0.8 ns / 0.35 ns | 0.617 ns / 0.306 ns | 0.567 ns / 0.251 ns | flat timing |
| partition utilization, spares counted | 53% +- 1% | 53.72%, of which spares 0.11 points | 53.97% | `make check-channels` |
| top utilization, spares counted | | 76.90%, of which spares 0.03 points | 77.09% | sign-off's cell area |
| static IR drop per rail, partition + top | 3% over both levels | VDD 0.061% + 0.105% = 0.166%, VSS 0.059% + 0.100% = 0.159% | VDD 0.055% + 0.087%, VSS 0.048% + 0.087% | `signoff`, `make ir-sum` |
| spare cells | | partition 6 groups (102 cells, 1,317 um2); top 10 groups (170 cells, 2,195 um2) | the same | `make check-spares` |
| decap at typ | | partition 1.08 nF (32,799 cells) each, top 0.84 nF (24,194 cells), 5.2 nF in all | the same at 32,889 and 24,122 cells | the flow's decap step, `make check-decap` |
| partition output loads on the routed top | within the partition's range | every output of the four instances inside its range, after the loads stage buffered `u_rx0/scan_out[0]` (0.397 to 0.144 pF) | every output inside its range | flat timing |
| kit's extra DRC rules, outside sign-off | | partition: only the 1,024 `metal1_pin_Offgrid` markers on the SRAMs' own pin shapes (2,514 s); top: the same rule alone, 3,072 markers (6,144 flat), none from the extra deck (6,383 s) | the same rule alone on both levels | `make extra-drc` |
| throughput, frame cycles per step sample | 256 | 256 (16,384 cycles at N = 64) | 256 | bench `workload` |
| cells per partition (estimate 16,000) | | 21,149 at `LANES` = 2, 16,729 at 1, split by unit in the floorplan document | 21,081 and 16,711 | `make count`, `make count-units` |
| SRAMs | 12 | 12 (2 per partition, 4 frame) | 12 | |
| DRC, LVS, antennas | no marker | clean at both levels, with decap (the top with the kit's main rules) | clean | `signoff` |
| power at 115.2 MHz, workload at typ | | partition 17.99 mW, top 85.13 mW with its partitions | partition 18.15 mW, top 87.86 mW | `signoff` |

## State

RTL freeze is commit 7debaf8; release 3.0's two mends are commit 68b4c2e, its `ID` commit 9bd8953, and their tests commit
a8b5d54. Coverage at the top is 98.9% of lines and 98.2% of branches, and the mutant bars pass at both levels (top 26 of 30
and 20 of 20 in control logic, partition 26 of 30 and 16 of 20), with the same survivors as on release 2.0's RTL. The twelve
bench runs took 43 s to 53 s together in this session's sign-off runs, at loads of 9 to 14, over sign-off's guideline of
40 s, and sign-off noted it.

Closed in release 3.0:
- the `presetn` decode: a test in the bench's `resets` run holds a `CTRL` write through `presetn` from the edge at which a
  pending transfer starts, over 200 points of clock phase and reset offset, and failed at 7 of them before the mend;
- the variance hold: a test in the `node_limits` run puts conducted noise on f1 alone and then a finger on eight nodes, and
  the generator requires each finger flagged in every touched frame and no other node ever flagged; before the mend 13 words
  of the stream failed;
- nine gaps in the specification and the interface description: the threshold's sign, the channel-pair counter after a core
  reset, bounds on a transfer (22 `pclk` cycles) and on the status lag (15), the stream's first word (6 cycles after the
  frame is complete in its bank), a stop and restart within one frame, `TOUCH` after a core reset, an access during
  `presetn`, `tx_en` before a delayed frame start, and when `STATUS.running` falls.

Closed in release 2.0 (run record Release 2.0): release 1.1's change in the RTL; spare groups at both levels; decap before
detailed routing; antennas repaired with diodes alone; the partition's output loads from release 1.1's routed top and a stage
that buffers an output that the routed top loads over its range; the abstract and the Liberty clock insertion compared with
1.1's; a STIL scan description in the views; layer density and the kit's extra DRC rules outside sign-off; the third review.

Open:
- release 4.0's layout and sign-off (run `final8`).
- the variance hold's case H3 of the design review (`VSTART` under 16,384, kv = 0), a limit that the specification states.
- nothing in `signoff/pending`; no locked limit was found to misstate the requirements.

Known weaknesses:
- The partition's utilization moves by tenths of a point from run to run with the repairs (53.78% in `final5`, 53.97% in
  `final6`, 53.72% in `final7`), and the band ends at 54%.
- A review of the new hold rule on the model, after run `final7` had laid it out, found faults that release 3.0 carries
  (design review, cases H1 to H4). After noise leaves one frequency, a lone dip at the other within about 4 x 2^kv frames is
  held and flagged as a touch, where the old rule flagged none (341 of 1,000 trials with a gap of 10 frames), and the frozen
  variances keep it so while the dip lasts. Noise that starts after a finger is down still loses the touch in about a third
  of the frames, as under the old rule, and can add a false touch at the lift. `VSTART` must stay under 16,384. The mend
  that the review points to, a disturbed test that also asks for a large residual at the disturbed frequency in the same
  frame, needs a new layout.
- The top's spares stand around the register file, the sequencer, frame assembly, the DMA stream and the drive synthesizer;
  port buffers and the broadcast copies by the partitions lie up to 2.9 mm and 1.0 mm from a spare.
- The top's Activ density is 34.90% (`make density` on `final7`), just under the kit's 35% over the die, and the metals are
  under their minima at both levels; the SoC's fill must cover them (integration notes, section Layer density and the kit's
  extra rules).
- One worker of the router spends half an hour in each limits round of the top's second routing (30.8 minutes in
  `final7`'s first round), on the decap cells' pin shapes.
- The incremental global route of the second routing's limits rounds writes its congestion report under a garbled file name
  in the working folder (an OpenROAD fault with `-congestion_report_file` there); the files are removed and the report is not
  kept.
- `flow/eco_loads.tcl` repeats the supply join and marker count of `flow/eco_route.tcl`, and its measurement session the
  extraction setup of `flow/limits_check.tcl`; release 3.0 held its change to its two mends, so they are not merged.
- The bench's runs sum over sign-off's guideline of 40 s whenever the machine is loaded.
- Four mutants of the top and eight of the partition survive (verification document, section Mutants).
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

`build/` holds every result and is never committed. Make it a link to a roomy folder before you start. Run `final7` took
3 h 42 min for `make -j2 signoff NUM_CORES=8`, of which the top's second routing took 1 h 44 min (its stages' times are in the
run record Release 3.0, with the partition's sign-off run beside the top's routing by `make signoff-rx`).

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
