Release 4.0: the node update's variance hold mended, rebuilt from synthesis (run final8)
========================================================================================

Release 4.0 is release 3.0 with the node update's variance hold mended and laid out again from synthesis, with 3.0's
outline, pins, pin order, partition placement, power grid, clock structure, spares and decap, and base revision 4 in
``ID`` (0x5453_4340). Release 3.0's hold lost a touch when conducted noise at one frequency started while the finger was
down, and after such noise ended it flagged a lone dip at the other frequency for as long as the dip lasted (design
review, cases H1 and H2). In release 4.0 each frequency is judged from its updated variance in the same frame, a dip that
does not count as a touch enters the weight alone and neither baseline, and a decaying variance below about (thr / 2)^2
no longer counts as disturbed (specification, section Node update, with the model's trials beside release 3.0's rule).

Run ``final8`` is ``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from an empty build folder at commit 6f029a0,
with the partition's sign-off (``make signoff-rx NUM_CORES=6 SIGNOFF_FLAGS=--record``) beside the top's routing. Its
flat timing failed on one partition output under its minimum load, and the same command at commit a5404e2, whose loads
stage loads such an output with diodes, ran the top's loads stage, GDS, views and sign-off again and passed (below).

Starts that decided the RTL
---------------------------

Five earlier starts of the same command were stopped, each at the stage that showed what the next commit had to change:

========  ========  ===============================  =========================================================================
start     commit    stopped at                       what it showed
========  ========  ===============================  =========================================================================
a         976a7d7   partition clock tree             the first rule (per-frequency hold, disturbed from the update) left a
                                                     touch lost for good in about 1 of 10 model trials; the rule was
                                                     reworked before any figure was read
a2        79f1e8b   partition synthesis              model trials of that rule missed a finger on a node whose f1 carried
                                                     noise in 5.5% of its frames (3.0: none), since held dips were kept out
                                                     of a noisy frequency's variance; such a frequency now takes every update
b         f53bd27   partition global route           placed 49.75% (3.0: 49.11%), 54.15% after global routing (3.0:
                                                     53.58%), over the 53% +- 1% band: two 17-bit squares and a 23-bit
                                                     (thr / 2)^2 register
c         820fcec   partition global route           placed 49.38%, 53.97% after global routing, still above 3.0 by 0.39
                                                     points; the node update kept its own copy of both magnitudes
d         2fdf1d0   partition global route           placed 49.11%, but -0.514 ns before repair on step_threshold -> dip
                                                     -> hold -> divisor input -> adder, 273 hold buffers and 53.77%
                                                     after global routing
final8    6f029a0   sign-off                         dips registered in phase 4: 53.46% after global routing, +0.021 ns
========  ========  ===============================  =========================================================================

A trial synthesis of the node update alone (Yosys and ABC with the slow library, outside the flow) gave 69,779 um2 for
release 3.0, 70,488 for the first rule, 76,814 for f53bd27, 73,116 for 820fcec and 70,191 for 2fdf1d0. The flow's own
count gives the unit 5,707 cells and 0.0751 mm2 at ``LANES`` = 2 (release 3.0: 5,507 and 0.0745 mm2) and the partition
21,349 cells (21,149); at ``LANES`` = 1, 16,994 (16,729).

Stages of final8
----------------

====================================  =================================================================================
stage                                 what happened
====================================  =================================================================================
partition, synthesis to clock tree    2 minutes; area recovery sized 622 of 626 candidates down (2,406 um2), placed
                                      cells 444,287 um2 (49.13%, release 3.0 49.11%)
partition, first routing              1,069 s; 53.46% after global routing (3.0: 53.58%), setup +0.021 ns after repair
                                      (-0.404 ns before it, on the magnitude buffer's read into the residual, which the
                                      node update now takes without a register), 78 hold buffers, 0 router markers
partition, second routing             1,168 s; 0 router markers, 0 antenna nets, no net over a limit; ``scan_in[0]`` and
                                      ``scan_in[1]`` buffered at the ports
partition sign-off                    SIGNOFF PASS, 30 passed, recorded (``make signoff-rx``, beside the top's first
                                      routing, 21 minutes); ``signoff run --release`` then passed, 31 passed
top, first routing                    949 s; 1 net over the antenna ratio, cleared in the second round; 0 markers
top, clock balance                    431 buffers in three rounds (310, 108 and 13)
top, second routing                   1,958 s (release 3.0: 6,264 s, with two single router workers of 25 and 31
                                      minutes, which did not recur); the limits rounds buffered 13 nets, then 1 and 1
                                      (``g_frame_sram[0]`` wrapper's net); 0 markers, 0 antenna nets
top, partition output loads           134 s; no output over 95% of its -max, and u_rx2/res_valid under 1.25 times its
                                      -min (below)
top sign-off                          SIGNOFF PASS, 32 passed, recorded (setup +0.778 ns, hold +0.016 ns); after
                                      ``make views``, ``signoff run --release`` passed, 33 passed
project checks                        the first ``make signoff`` failed flat timing on one load alone; after the loads
                                      stage's change every check passed ("no sign-off run or project check failed")
====================================  =================================================================================

The partition output under its -min
-----------------------------------

Flat timing of the first top sign-off read every partition output inside its -max, but ``u_rx2/res_valid`` at 0.0254 pF at
the fast corner, under the 0.0259 pF -min of the partition's constraints (release 1.1's lightest, less 25%):

::

    FLAT load func    fast min u_rx2 valid       1   0.0259   0.0254  -0.0005  FAIL   u_rx2/res_valid
    FLAT FAIL loads: u_rx2 valid, 1 of 1 outputs below -min 0.0259 pF, worst 0.0254 pF at u_rx2/res_valid

The partition's sign-off times that output down to its -min, so a lighter load lies outside what it covers. The range
cannot be widened without laying the partition out again, since the floorplan stage reads the constraint. The loads
stage, which buffered outputs over their -max on releases 2.0 and 3.0, now also lists each output under 1.25 times its
-min on the slow-corner load (the fast corner's extraction reads about 15% less) and puts antenna diodes beside the pin
until it reaches that share (commit a5404e2). A diode adds input capacitance and no driver. On this top it put three
diodes on ``u_rx2/res_valid``, routed that net alone and held every other (0 markers, 0 antenna nets, no held net moved):

::

    LOADS u_rx2/res_valid: 0.0297 pF under 0.0324 pF, 3 diodes of 0.00116 pF beside the pin
    LOADS after: u_rx2/res_valid rx_res_valid\[2\] 0.0364 0.2405
    FLAT load func    fast min u_rx2 valid       1   0.0259   0.0312   0.0053  PASS   u_rx2/res_valid

The top's GDS, views and sign-off then ran again, and ``make signoff`` ended with every check passed.

Flat timing over both levels, on sign-off's netlists and extraction (``make flat-timing``):

::

    FLAT setup func     slow wns    0.640 tns      0.000 ns
    FLAT hold  func     fast wns    0.016 tns      0.000 ns
    flat: clk_core  all      19260     2.758     3.406     3.216     0.648     0.340  PASS
    flat: pclk      all        380     0.883     1.027     0.998     0.144     0.048  PASS

Release 4.0 beside release 3.0
------------------------------

Partition, from sign-off:

==================================  ========================  ========================
figure                              release 3.0 (final7)      release 4.0 (final8)
==================================  ========================  ========================
setup, slow corner                  +0.812 ns                 +0.624 ns
hold, fast corner                   +0.051 ns                 +0.039 ns
cell area (sign-off's measure)      500,620 um2               498,735 um2
utilization, spares counted         53.72%                    53.57%
cells at synthesis (sign-off)       22,548                    22,789
decap at typ                        32,799 cells, 1.08 nF     32,837 cells, 1.08 nF
power, workload at typ              17.99 mW                  18.36 mW
static IR drop, VDD / VSS           0.061% / 0.059%           0.080% / 0.082%
wire length                         1.326 m                   1.339 m
first routing, second routing       1,068 s, 1,508 s          1,069 s, 1,168 s
farthest cell from a spare          760 um                    754 um
==================================  ========================  ========================

The node update's 32 magnitude registers are gone and its new comparisons cost about as much, so the partition placed at 3.0's
49.11% and ended 0.15 points lower. The setup slack fell by 0.19 ns on the magnitude buffer's read into the residual, which
now takes the buffer's 8-to-1 select in the same cycle.

Top, from sign-off and flat timing:

=====================================================  ========================  ========================
figure                                                 release 3.0 (final7)      release 4.0 (final8)
=====================================================  ========================  ========================
sign-off setup, slow, ns                               +0.207                    +0.778
sign-off hold, fast, ns                                +0.030                    +0.016
worst setup path                                       ``dma_ready`` to          ``dma_ready`` to
                                                       ``u_dma/dma_data[28]``    ``u_dma/dma_data[6]``
cell area (sign-off's measure), um2                    285,719                   284,040
utilization, spares counted                            76.90%                    76.88%
decap at typ                                           24,194 cells, 0.84 nF     24,368 cells, 0.84 nF
power at 115.2 MHz, top with partitions, mW            85.13                     86.12
IR drop of the top, VDD / VSS                          0.105% / 0.100%           0.098% / 0.092%
IR drop summed over both levels, VDD / VSS             0.166% / 0.159%           0.178% / 0.174%
wire length, um                                        1,178,412                 1,174,280
flat setup, slow / hold, fast, ns                      +0.207 / +0.030           +0.640 / +0.016
insertion, latest with OCV, ns                         3.429                     3.406
clk_core skew with OCV / nominal, ns                   0.617 / 0.306             0.648 / 0.340
pclk skew with OCV / nominal, ns                       0.182 / 0.085             0.144 / 0.048
first routing, second routing, s                       1,315, 6,264              949, 1,958
partition output changed by the loads stage            ``u_rx0/scan_out[0]``     ``u_rx2/res_valid``
                                                       buffered                  loaded with 3 diodes
farthest cell from a spare                             2,891 um                  2,923 um
=====================================================  ========================  ========================

The DMA handshake input is again the top's worst setup path, with 0.57 ns more margin in this layout. Flat timing's worst
setup path now lies in a partition. Hold at the fast corner is +0.016 ns at the top, the smallest margin of the layout. The
nominal skew of ``clk_core`` is 0.340 ns, inside the plan's 0.35 ns by 0.010 ns.

Cells of the final layouts by kind (``make cells-by-kind``):

====================  ==============  ==============
kind                  tsc_rx 4.0      tsc_top 4.0
====================  ==============  ==============
logic                 24,638          12,190
clock tree            1,436           720
tie cells             547             193
antenna diodes        153             400
spares                102             170
cells                 26,876          13,673
decap                 32,837          24,368
plain fill            23,305          82,826
====================  ==============  ==============

The node update holds 6,083 cells of the partition's final layout against 5,834 in release 3.0.

Layer density and the kit's extra DRC rules, outside sign-off: the partition reads Activ 37.98% and GatPoly 25.26% over the
die (38.01% and 25.24% in 3.0), the top with its partitions Activ 34.88% (34.90%), just under the kit's 35%, and the metals
of both levels lie under their minima as before. The kit's DRC with its extra rules (``make extra-drc``, two processes) took
1,576 s on the partition and gave only the 1,024 ``metal1_pin_Offgrid`` markers on the SRAMs' own pin shapes, as in every
earlier release. On the top with its partitions the run took 3,914 s
(6,383 s on release 3.0's) and again gave only ``metal1_pin_Offgrid``: 3,072 markers, 1,024 in the partition's cell and
2,048 on the four frame SRAMs, 6,144 counted flat; the extra deck gave none.

Tests of the rule
-----------------

The bench's ``node_limits`` run carries three tests of the rule, each written from the specification (verification guide,
section Cases): A, conducted noise at f1 that starts under four fingers; B, a dip at f2 alone two frames after noise at
f1; C, a lone dip beside a steady variance whose step is 0. A and B fail under release 3.0's model and RTL and under the
first form of the new rule (976a7d7); C was added when the top's mutant check on 6f029a0 caught 25 of 30, its new survivor
being bit 7 of the f2 step inverted in the rising test, and with C it caught 26 of 30. Two checks of the generator are
listed misses: the noisy touch's weight of node 1307 falls from 10 to 1 (f1 counted as disturbed before the touch, so it
takes the touch's square, as the rule asks), and test B's node 1959 stays flagged through its eight dip frames (the noise
left its f1 baseline 24 counts off, and the square of that offset is exactly the (thr / 2)^2 level as compared).

The model's trials (``model/hold_trials.py``, 1,000 trials a case, in the specification) against release 3.0's rule:

======================================================  ==================  ==================
measure                                                 release 3.0         release 4.0
======================================================  ==================  ==================
finger frames unflagged, noise of up to half the tone   69.3%               2.2%
that starts under the finger
trials with no flag in the steady interferer's frames   1,000               0
largest move of the f2 baseline under that finger       57.2 counts         0.8 counts
finger frames unflagged, finger on noise already there  0.0%                0.0%
trials flagged, noise alone                             0                   0
trials flagged at all, dip 10 frames after noise        994                 0
trials still flagged in the last of 48 dip frames,      1,000               1
dip 3 frames after noise
======================================================  ==================  ==================
