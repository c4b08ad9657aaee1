Release 3.0: the APB reset decode and the node-update hold mended, rebuilt from synthesis (run final7)
======================================================================================================

Release 3.0 is release 2.0 with two faults of its RTL mended and laid out again from synthesis, with 2.0's outline, pins, pin
order, partition placement, power grid, clock structure, spares and decap, and base revision 3 in ``ID`` (0x5453_4330):

- the register file qualifies its APB decode with the synchronized ``presetn``, so that a ``CTRL`` write held on the bus
  through the reset no longer reloads the configuration holding register while ``clk_core`` may be taking the word that its
  request announced (interface description, section Where requests meet);
- the node update holds both variances when every frequency that is not disturbed sees a touch, where a frequency is
  disturbed once its variance is at least 1,024 and about four times the other's (specification, section Node update), so
  that a touched node whose one frequency carries conducted noise keeps its touch.

Run ``final7`` is ``make -j2 signoff NUM_CORES=8`` from an empty build folder at commit 9bd8953, with the partition's
sign-off (``make signoff-rx NUM_CORES=6 SIGNOFF_FLAGS=--record``) beside the top's routing. A first start at commit 68b4c2e
was stopped in the partition's first routing, 4 minutes in, to give the new layout its own base revision in ``ID``; the
partition then ran again from synthesis, since the stamps follow the RTL's content.

====================================  =================================================================================
stage                                 what happened
====================================  =================================================================================
partition, synthesis to clock tree    4 minutes; area recovery sized 615 of 618 candidates down (2,355 um2), the six
                                      spare groups took 1,317 um2, placed cells 444,025 um2 (49.11%)
partition, first routing              1,068 s; 26 nets over the antenna ratio at global routing and 6 after the first
                                      detailed route, cleared in one round of diodes
partition, second routing             1,508 s; the limits round buffered one SRAM read net (``sram_read_data2[21]``)
                                      over a limit, 0 router markers, 0 antenna nets
partition sign-off                    SIGNOFF PASS, 30 passed, recorded (``make signoff-rx``, beside the top's routing,
                                      1,716 s); ``signoff run --release`` then passed, 31 passed
top, first routing                    1,315 s; 4 and then 1 net over the antenna ratio, cleared in two rounds
top, clock balance                    463 buffers on 282 leaves, predicted skew 0.528 ns (0.220 ns nominal)
top, second routing                   6,264 s. Its limits rounds buffered 17 nets (most in the frame SRAMs' wrappers)
                                      and then 6; in each round one worker of the router's third guides-tiles iteration
                                      ran alone for 30.8 and 25.4 minutes
top, partition output loads           247 s; the routed top loaded ``u_rx0/scan_out[0]`` with 0.3968 pF against the
                                      scan outputs' 0.3565 pF, and one buffer 766 um from the pin left it at 0.1437 pF;
                                      2 nets routed, 0 router markers, 0 antenna nets, one held net
                                      (``u_ref_bcast/centre_ref_data_q[31]``) moved by the router
top sign-off                          ``make signoff``'s own run passed 32 checks and failed ``record`` alone, since it
                                      compared the new layout's figures with release 2.0's record (setup 0.207 against
                                      0.488 ns, power 85.13 against 87.86 mW, cell area, excepted endpoints); a run with
                                      ``--record`` gave SIGNOFF PASS, 32 passed, and wrote 3.0's figures, and
                                      ``signoff run --release`` then passed, 33 passed, the record compared
project checks                        every project check passed: the four-state check, the scan shift through every chain of both
                                      levels, flat timing, the budget and loads tests, the IR sum (0.166% / 0.159%),
                                      TM2.bR, the channels and utilization (53.72%), the abstract against 1.1's, the
                                      spares and the decap; ``make signoff`` ended "FAIL in tsc_top" for the top's
                                      ``record`` alone, 3 h 42 min after it started
====================================  =================================================================================

The hold rule's cost
--------------------

Any change inside ``tsc_rx_node_update`` moves ABC's mapping of the whole unit, and the partition stood 0.03 points inside the
top of its utilization band in release 2.0. The rule was therefore judged at global placement, on the same flow and thread
count as release 2.0's partition, before the build:

=====================================================  ====================  ====================  ==================
form of the disturbed test                             unit at synthesis     placed cells          utilization placed
=====================================================  ====================  ====================  ==================
release 2.0 (no test)                                  76,885 um2            443,223 um2           49.05%
V1 >= 1,024 and floor(V1 / 4) > V2, 16-bit compare     79,488 um2            444,836 um2           49.18%
floor(V1 / 1024) > floor(V2 / 256), upper bits alone   77,634 um2            444,025 um2           49.11%
=====================================================  ====================  ====================  ==================

The specification takes the second form. Two other forms were tried at synthesis only: absolute levels alone (V1 at least
4,096 and V2 under 1,024) gave 77,699 um2, and the test with the hold register in a module of its own gave 2,946 um2 for that
module, since ABC maps a small module without its timing context. Both rules were checked first in the model over 2,000 noisy
nodes (a random interferer up to the f1 amplitude, then a finger 30% deep): the old rule missed 3,332 of 12,000 touched frames,
a rule that held on either frequency's dip gave 615 false touches at the onset of the noise on 460 untouched nodes, and both
forms of the new rule neither. No committed case changes its expected frames under the new rule.

Flat timing over both levels, on sign-off's netlists and extraction (``make flat-timing``):

::

    FLAT setup func     slow wns    0.207 tns      0.000 ns
    FLAT hold  func     fast wns    0.030 tns      0.000 ns
    FLAT clk_core  all      19368     2.812     3.429     3.267     0.617     0.306  PASS
    FLAT pclk      all        380     0.878     1.060     1.010     0.182     0.085  PASS
    FLAT load func    slow max u_rx0 scan        2   0.3565   0.2547   0.1018  PASS   u_rx0/scan_out[1]
    FLAT load func    slow max u_rx3 data       26   0.2844   0.2303   0.0541  PASS   u_rx3/res_delta[2]

Release 3.0 beside release 2.0
------------------------------

Partition, from sign-off:

==================================  ========================  ========================
figure                              release 2.0 (final6)      release 3.0 (final7)
==================================  ========================  ========================
setup, slow corner                  +0.822 ns                 +0.812 ns
hold, fast corner                   +0.073 ns                 +0.051 ns
cell area (sign-off's measure)      503,668 um2               500,620 um2
utilization, spares counted         53.97%                    53.72%
cells at synthesis (sign-off)       22,482                    22,548
decap at typ                        32,889 cells, 1.08 nF     32,799 cells, 1.08 nF
power, workload at typ              18.15 mW                  17.99 mW
static IR drop, VDD / VSS           0.055% / 0.048%           0.061% / 0.059%
wire length                         1.338 m                   1.326 m
first routing, second routing       939 s, 1,180 s            1,068 s, 1,508 s
farthest cell from a spare          737 um                    760 um
==================================  ========================  ========================

The hold rule adds 802 um2 at placement, and the repairs after the first routing then added 3,850 um2 less than in
``final6``, so the partition ends 0.25 points lower, at 53.72%. The setup slack at global placement fell from +0.850 ns to
+0.601 ns on the new node-update path, and the sign-off figure by 0.010 ns.

Top, from sign-off and flat timing:

=====================================================  ========================  ========================
figure                                                 release 2.0 (final6)      release 3.0 (final7)
=====================================================  ========================  ========================
sign-off setup, slow, ns                               +0.488                    +0.207
sign-off hold, fast, ns                                +0.047                    +0.030
worst setup path                                       ``dma_ready`` to          ``dma_ready`` to
                                                       ``u_dma/dma_done``        ``u_dma/dma_data[28]``
cell area (sign-off's measure), um2                    299,790                   285,719
utilization, spares counted                            77.09%                    76.90%
decap at typ                                           24,122 cells, 0.84 nF     24,194 cells, 0.84 nF
power at 115.2 MHz, top with partitions, mW            87.86                     85.13
IR drop of the top, VDD / VSS                          0.087% / 0.087%           0.105% / 0.100%
IR drop summed over both levels, VDD / VSS             0.142% / 0.135%           0.166% / 0.159%
wire length, um                                        1,194,230                 1,178,412
flat setup, slow / hold, fast, ns                      +0.488 / +0.047           +0.207 / +0.030
insertion, latest with OCV, ns                         3.444                     3.429
clk_core skew with OCV / nominal, ns                   0.567 / 0.251             0.617 / 0.306
pclk skew with OCV / nominal, ns                       0.169 / 0.073             0.182 / 0.085
first routing, second routing, s                       836, 3,017                1,315, 6,264
partition output buffered by the loads stage           ``u_rx0/scan_out[1]``     ``u_rx0/scan_out[0]``
farthest cell from a spare                             2,936 um                  2,891 um
=====================================================  ========================  ========================

The top's worst path is the DMA handshake input in both releases, whose 4.7 ns budget leaves the least room; it met timing
with 0.28 ns less margin in this layout. The skew rose by 0.05 ns with OCV and stays under the 0.8 ns limit and the plan's
0.35 ns nominal.

Review of the rule after the run
--------------------------------

A review of the hold rule on the reference model and the generator's AFE path, after the run, confirmed the three cases it
was made for and found four faults that release 3.0 carries (design review, section Review of the release 3.0 hold rule).
The worst is a false touch where the old rule gave none: noise leaves f1, V1 still counts as disturbed, and a lone dip of 60
counts at f2 is held and flagged, frame after frame while the dip lasts:

===========  =====  =====  =====  ===================================  ====================
frame        r1     r2     d1 d2  3.0: V1, V2, w, delta, touch         old rule: delta, touch
===========  =====  =====  =====  ===================================  ====================
15, quiet    7      0      1 0    3695, 2, 0, 0, 0                     0, 0
16, f2 -60   7      -960   1 0    3695, 2 (held), 0, -960, 1           -152, 0
17, f2 -60   7      -960   1 0    held, -960, 1                        -67, 0
18, f2 +60   7      960    1 0    2772, 14402, 214, 163, 0             53, 0
===========  =====  =====  =====  ===================================  ====================

Cells of the final layouts by kind (``make cells-by-kind``):

====================  ==============  ==============
kind                  tsc_rx 3.0      tsc_top 3.0
====================  ==============  ==============
logic                 24,465          12,268
clock tree            1,489           725
tie cells             550             193
antenna diodes        163             449
spares                102             170
cells                 26,769          13,805
decap                 32,799          24,194
plain fill            23,242          83,125
====================  ==============  ==============

The node update holds 5,834 cells of the partition's final layout against 5,785 in release 2.0.

Layer density and the kit's extra DRC rules, outside sign-off: the partition reads Activ 38.01% and GatPoly 25.24% over the
die (38.07% and 25.22% in 2.0), the top with its partitions Activ 34.90% (34.99%), just under the kit's 35%, and the metals
of both levels lie under their minima as before. The kit's DRC with its extra rules
(``make extra-drc``, two processes) took 2,514 s on the partition and gave only the 1,024 ``metal1_pin_Offgrid`` markers on
the SRAMs' own pin shapes, as in every earlier release. On the top with its partitions the run took 6,383 s (the extra deck alone
6,321 s on one thread) and again gave only ``metal1_pin_Offgrid``: 3,072 markers, 1,024 in the partition's cell and 2,048 on
the four frame SRAMs, 6,144 counted flat, the same as release 2.0; the extra deck gave none.

Not run on release 3.0: the partition-load measurement on the views (``make partition-loads``) with its slews, which release
2.0's record gives; flat timing's load check covers the ranges.


