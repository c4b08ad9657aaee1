# Brill-TSC

Brill-TSC is the touch scan processor of an automotive display controller, in IHP SG13G2 at 115.2 MHz. It drives 32 TX lines
with a tone at two frequencies at once, demodulates 64 RX channels from four AFE slices, and fuses each node's two magnitudes
with inverse-variance weights into one frame of 2,048 deltas every 32 TX steps, which it streams to the SoC's DMA. The top level
`tsc_top` holds the drive synthesizer, the oscillators, the sequencer, frame assembly with four frame SRAMs, the DMA stream and the
APB registers, and contains four placed copies of the receive partition `tsc_rx`, each with two node SRAMs.

![tsc_top](runs/tsc_top_route.png)

## Targets and results

Figures come from run `eco` (the clock balance stage and everything after it at both levels, with the flow of commit 0cddc48,
signed off with the configurations of the commit that records it) unless the table names another run.

| target (slow corner 1.08 V 125 C with 5% OCV, hold also at fast) | limit | measured | source |
|---|---|---|---|
| `clk_core` 115.2 MHz, setup, partition | slack >= 0 | +0.707 ns | `signoff`, tsc_rx |
| `clk_core` 115.2 MHz, setup, top (partitions by their Liberty) | slack >= 0 | +0.408 ns | `signoff`, tsc_top |
| `clk_core` 115.2 MHz, setup, flat across both levels | slack >= 0 | +0.214 ns | `make flat-timing` |
| hold at the fast corner, partition / top / flat | slack >= 0 | +0.043 ns / +0.024 ns / +0.024 ns | `signoff`, `make flat-timing` |
| clock insertion, pin to any flop or SRAM, both levels | 5.0 ns | 3.87 ns (latest, with OCV) | `make flat-timing` |
| skew over both levels, with OCV | 0.8 ns | 0.702 ns (each partition 0.51 to 0.53 ns, the top's own registers 0.535 ns) | `make flat-timing` |
| skew over both levels, nominal (plan, review R8) | 0.35 ns | **0.351 ns, missed by 1 ps** (partition 0.172 ns, top 0.192 ns) | `make flat-timing` |
| ADC inputs 3.9 ns, TX outputs 3.5 ns, DMA 4.7 ns, APB 10 ns | locked budgets | met: the sdc, constrained and slack checks pass | `signoff`, tsc_top |
| partition utilization | 53% | 53.4% (routed) | `signoff`, tsc_rx |
| channels between partitions | 40 um | 40.00 um, all R0 | `make check-channels` |
| static IR drop per rail, both levels | 3% | VDD 0.156%, VSS 0.152% (top 0.106%, partition 0.053%) | `make ir-sum` |
| throughput, frame cycles per step sample | 256 | 256 (16,384 cycles at N = 64) | bench `workload` |
| cells per partition (estimate 16,000) | | 21,081 at `LANES` = 2, 16,711 at 1 | `make count` (run rel) |
| top's own cells (estimate 11,000) | | 8,811 | `make count` (run rel) |
| outline | 2.2:1 | 4,038.72 x 1,833.30 um (2.203:1) | floorplan of tsc_top |
| SRAMs | 12 | 12 (2 per partition, 4 frame) | |
| DRC, LVS | no marker | 0 markers and LVS clean at both levels (the top with the kit's main rules) | `signoff` |
| power at 115.2 MHz | | partition 18.1 mW, top 85.6 mW with its partitions and SRAMs | `signoff` |


## State

RTL freeze is declared at commit 6c4f05b, the last change of `rtl/`. Coverage is 98.9% of lines and 98.2% of branches,
and the mutant bars pass at both levels (top 26 of 30 and 20 of 20 in control logic). From here an RTL change needs a reason from a
report, a review or a failing test.

Closed:
- the specification, interface and review table (`doc/`), the bit-accurate model and its cases, the RTL of every unit at full size
  with `LANES` = 2, and the bench, whose eleven runs pass on the RTL and on both levels' netlists (gatesim);
- both levels from synthesis to GDS and hand-off views (`make views`), with 0 router markers and 0 antenna nets, scan chains
  stitched and flushed at both levels, and the partition's grid joined to every SRAM supply stripe;
- a clock balance stage after routing at both levels (`flow/eco.tcl`, see the floorplan document and
  `runs/clock_balance.rst`), which took flat skew with OCV from 0.952 ns to 0.702 ns;
- **SIGNOFF PASS at both levels** on run `eco`: `tsc_rx` with 30 checks passed, `tsc_top` with 31, including DRC, LVS,
  electrical, antennas and every mode at the slow and fast corners (figures in `runs/signoff.csv`);
- the project's own checks on run `eco`: the scan shift simulation through all 12 chain ends (2,144 to 2,200 flops a chain and
  379 on `pclk`), the four-state reset simulation on the RTL and the final netlists, TopMetal2 wide-line spacing on the top's GDS,
  the channel and utilization check, the IR sum, and flat timing in func, capture and shift at the slow and fast corners
  (setup and hold met, insertion and skew with OCV met). The constraints set no limit on clock-path slew, so the project has no
  check of its own for it; sign-off's clock-pin slew at the typical corner is 63 ps in the partition and 54 ps at the top,
  against its 150 ps.

Open (each stands in `signoff/pending` with its figure):
- `flat_timing`: nominal skew over both levels is 0.351 ns against the plan's 0.35 ns. The partitions alone span 0.348 ns,
  because the top's tree reaches `u_rx0`'s clock pin about 0.16 ns after `u_rx2`'s. The clock balance stage delays the top's
  registers but not the partition clock pins; balancing those needs both levels built again. The customer's limit, 0.8 ns with
  OCV, is met.
- `make signoff` therefore fails on its flat timing step until that is closed.

Known weaknesses:
- The top runs the kit's main DRC rules only, as sign-off allows above 10,000 cells, and density was not checked.
- Four mutants of the top survive; three change nothing at the pins and the fourth only with a reset shorter than the
  specification allows (see the verification document).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the partition and the top through global placement, the floorplan and scan check, and sign-off's early run on both placed levels |
| `make place` | both levels through detailed placement |
| `make gds-top` | both levels to GDS, the partition first |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/views/` |
| `make signoff` | everything to GDS, then `signoff run` on `tsc_rx` and `tsc_top`, then the project's own checks |
| `make flat-timing` | flat timing of both levels from the sign-off runs' netlists and parasitics, with insertion and skew per instance |
| `make count` | trial synthesis at `LANES` = 1 and 2 |
| `python3 model/gen_cases.py` | the bench's cases from the reference model |

`build/` holds every result and is never committed. Make it a link to a roomy folder before you start.

The tools needed are the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and the
IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the few system packages that it needs beyond these.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking in `doc/physical.rst`
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review cases and what covers them
- `doc/verification.rst`: the testbench, its runs and the mutant survivors
- `runs/README.rst`: the table of runs and the records of the runs that decided something
