# Brill-TSC

**Not signed off, and release 1.0 is not made.** The full rebuild at commit 0e6439e (run `final2`) missed hold at the fast
corner in the receive partition by 0.026 ns at four input registers, and its flat timing read 0.373 ns of nominal skew
against the specification's 0.35 ns, with the results' setup budget overrun at two instances. The hold fix is in (commit 4cf664b),
and the partition alone passes timing with it (run `rxfix`). The skew miss came from the partition latency that the top's
clock tree balances to: measured with the constraints' `sg13g2_buf_4` on the clock port, it read 0.118 ns longer than flat
timing, so the top clocked its registers that much late. It is now measured with the trunk's `sg13g2_buf_16` on the port,
and the results' budget is 3.0 ns (the floorplan document, section Port budgets). The routing stage repairs hold with a
margin of 0.08 ns (commit 2bea1ed), since final2's flat timing met hold by only 0.008 ns on a scan path of the top. The
pending list is emptied for the rebuild that judges these fixes. Run `final3` (commit ded8fb5) found one more miss in the
partition: an SRAM output 0.45 fF over its 64 fF limit after the second routing, which the partition's engineering change
did not check. The partition now uses the top's limit repair after its second routing (commit 185eaa1), and run `final4`
rebuilds both levels with it. Everything else below is from run `final2` unless a row names another run.

Brill-TSC is the touch scan processor of an automotive display controller, in IHP SG13G2 at 115.2 MHz. It drives 32 TX lines
with a tone at two frequencies at once, demodulates 64 RX channels from four AFE slices, and fuses each node's two magnitudes
with inverse-variance weights into one frame of 2,048 deltas every 32 TX steps, which it streams to the SoC's DMA. The top level
`tsc_top` holds the drive synthesizer, the oscillators, the sequencer, frame assembly with four frame SRAMs, the DMA stream and the
APB registers, and contains four placed copies of the receive partition `tsc_rx`, each with two node SRAMs.

![tsc_top](runs/tsc_top_route.png)

## Targets and results

Figures come from run `final2` (`make signoff` from an empty build at commit 0e6439e, signed off with the configuration of
commit eb0ea30) where a row says so, and otherwise from run `eco` (commit 0cddc48), the last layout that passed sign-off at both
levels, before the partition clock trunk and the new partition budgets.

| target (slow corner 1.08 V 125 C with 5% OCV, hold also at fast) | limit | measured | run, source |
|---|---|---|---|
| `clk_core` 115.2 MHz, setup, partition | slack >= 0 | +0.793 ns | final2, `signoff` tsc_rx |
| hold at the fast corner, partition | slack >= 0 | **-0.026 ns at 4 input registers**; +0.051 ns with the flow's fix, partition alone | final2; rxfix, `signoff --only timing` |
| `clk_core` 115.2 MHz, setup and hold, top (partitions by their Liberty) | slack >= 0 | +0.408 ns, +0.024 ns | eco, `signoff` tsc_top |
| `clk_core` 115.2 MHz, setup and hold, flat across both levels | slack >= 0 | +0.793 ns, +0.008 ns | final2, flat timing |
| clock insertion, pin to any flop or SRAM, both levels | 5.0 ns | 3.569 ns (latest, with OCV) | final2, flat timing |
| skew over both levels, with OCV | 0.8 ns | 0.694 ns | final2, flat timing |
| skew over both levels, nominal (specification, review R8) | 0.35 ns | **0.373 ns** (partitions 0.182 ns each and within 0.024 ns of each other; the top's own registers 0.270 ns) | final2, flat timing |
| partition clock pins, nominal spread | | 0.007 ns at global route (run eco: 0.050 ns there, 0.16 ns once routed) | final2, routing stage |
| partition port budgets in all four positions | the partition's constraints | **results' setup overrun at `u_rx0` and `u_rx3` by 0.095 and 0.203 ns**; every other group passes, least margin +0.794 ns, minima at least +0.200 ns (the first budgets had overrun by up to 0.865 ns on run eco) | final2, flat timing |
| ADC inputs 3.9 ns, TX outputs 3.5 ns, DMA 4.7 ns, APB 10 ns | the requirements' budgets | met: the sdc, constrained and slack checks pass | eco, `signoff` tsc_top |
| partition utilization | 53% | 53.5% routed (53.7% with the hold fix) | final2, rxfix |
| channels between partitions | 40 um | 40.00 um, all R0 | eco, `make check-channels` |
| static IR drop per rail, both levels | 3% | VDD 0.156%, VSS 0.152% (top 0.106%, partition 0.053%) | eco, `make ir-sum` |
| throughput, frame cycles per step sample | 256 | 256 (16,384 cycles at N = 64) | bench `workload` |
| cells per partition (estimate 16,000) | | 21,081 at `LANES` = 2, 16,711 at 1, split by unit in the floorplan document | `make count`, `make count-units` |
| top's own cells (estimate 11,000) | | 8,848 | `make count-units` |
| outline | 2.2:1, goals 1,257,000 and 7,404,200 um2 | 4,038.72 x 1,833.30 um (2.203:1, 7,404,185 um2); partition 944.64 x 1,330.56 um (1,256,897 um2) | floorplan |
| SRAMs | 12 | 12 (2 per partition, 4 frame) | |
| DRC, LVS | no marker | 0 markers and LVS clean in the partition (final2) and at both levels (eco; the top with the kit's main rules) | `signoff` |
| power at 115.2 MHz | | partition 18.0 mW (final2), top 85.6 mW with its partitions and SRAMs (eco) | `signoff` |


## State

RTL freeze is declared at commit 6c4f05b, the last change of `rtl/`. Coverage is 98.9% of lines and 98.2% of branches,
and the mutant bars pass at both levels (top 26 of 30 and 20 of 20 in control logic). From here an RTL change needs a reason from a
report, a review or a failing test.

Closed:
- the specification, interface and review table (`doc/`), the bit-accurate model and its cases, the RTL of every unit at full size
  with `LANES` = 2, and the bench, whose eleven runs pass on the RTL and on both levels' netlists (gatesim);
- the partition clock trunk: the four partition clock pins are driven over a symmetric trunk with a strong buffer by each pin,
  and lie within 0.007 ns of each other at global route and 0.024 ns once routed (run `final2`; run `eco`: 0.050 and 0.16 ns);
  see the floorplan document, section Clock tree, and `runs/partition_trunk.rst`;
- the check of the partition port budgets in flat timing, at all four instances in every mode (`runs/partition_budgets.rst`);
- the scripts of the hand-off views (`make views`): GDS and netlists of both levels, SPEF per corner, SDC per mode, the top's LEF
  abstract and its Liberty per corner with the clock insertion, checked against each other, with the flat-timing and budget
  reports beside them; last built on run `eco`'s layout;
- the integration notes (`doc/integration.rst`) with a pin table generated from the routed top, and the cells of each unit in the
  floorplan document.

Open (taken off `signoff/pending` so that run `final3` judges the fixes; each goes back with its figure if it still misses):
- `tsc_rx:slack`: hold at the fast corner -0.026 ns at four input registers in run `final2` (`ref_data[16]` to
  `u_input/references[16]` the worst). The flow now gives the registers behind the data inputs 0.10 ns more hold margin
  (commit 4cf664b), and the partition rebuilt alone with it meets hold at +0.051 ns (run `rxfix`), but no full rebuild has run
  with it.
- `flat_timing`: on run `final2` the nominal skew over both levels is 0.373 ns against 0.35 ns. The four partitions now lie within
  0.024 ns of each other, but the top's latest registers arrive 0.17 ns after the partitions' latest once the top is routed a
  second time, where the clock balance stage had predicted 0.220 ns. The same late capture overruns the results' setup budget
  of `u_rx0` and `u_rx3` by 0.095 and 0.203 ns.
- `make_signoff`: no `make signoff` has completed since the partition budgets and the top's clock trunk changed. Run `final2`
  reached GDS at both levels and was stopped there, before its sign-off and own checks had run. Its partition sign-off, the
  top's extraction and flat timing ran beside it (see `runs/final2.rst`). The results' budget of 3.0 ns has not yet been
  measured on a layout, and the project's own checks other than flat timing have no recorded result on a current layout.
- The release 1.0 waits for that run: `signoff run --release` at both levels, the views built from the released databases, and
  the kit's extra DRC rules on the released GDS.

Known weaknesses:
- The top runs the kit's main DRC rules only, as sign-off allows above 10,000 cells, and density was not checked. The kit's extra
  rules have not been run on the top's GDS, since no GDS has been released.
- Four mutants of the top survive; three change nothing at the pins and the fourth only with a reset shorter than the
  specification allows (see the verification document).
- The top's Liberty view reads 50 to 61 ps optimistic at an ADC input against flat timing (run `eco`'s layout, `make
  liberty-vs-flat`), because the partition's setup figures assume a sharp edge at its pins.
- In flat timing the top's port delays refer to a register chosen among the flops of both levels, about 0.19 ns later than the
  top's own sign-off reference on run `eco`.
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

`build/` holds every result and is never committed. Make it a link to a roomy folder before you start. Run `final2` reached GDS
at both levels in about three hours with `make -j2` on 4 threads a job.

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
