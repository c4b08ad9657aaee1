Release 2.0: spares, decap and the metal revision, rebuilt from synthesis (runs final5 and final6)
==================================================================================================

Release 2.0 is release 1.1's function in the RTL, spare cells and decap at both levels, the metal revision in ``ID``, area
recovered in the partition and the partition's output loads from release 1.1's routed top, rebuilt from synthesis with 1.1's
outline, pins and pin order. Run ``final6`` is the release: ``make signoff`` from an empty build folder on 8 threads a job
(``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``). Run ``final5`` was the first full build and stopped four times;
its stops, the decap step that stalled its top and run ``decap2`` are in the section Run final5.

Run final6
----------

``final6`` started at commit 43a24be. It was stopped in the partition's first routing and taken up again at commit 98b1c82,
which repairs antennas with diodes alone (floorplan document, section Decoupling capacitance): synthesis, placement, spares,
scan stitching and the partition's clock tree kept their stamps, and both levels were routed at 98b1c82. Flat timing then
failed one partition output load (below), and commit 31f638d added the stage that buffers such outputs on the routed top; the
run was taken up again from that stage, with every earlier stamp unchanged.

====================================  =================================================================================
stage                                 what happened
====================================  =================================================================================
partition, first and second routing   939 s and 1,180 s; 4 and 7 nets over the antenna ratio after the first detailed
                                      routes, each cleared in one round; the second routing buffered one SRAM read net
                                      over a limit and routed again the tie net of ``u_magnitude`` whose extraction was
                                      open, as in ``final5``
top, first routing                    836 s; 1 net over the antenna ratio after the first detailed route (51 in
                                      ``decap2``'s top with the global repair's jumpers), cleared in one round
top, second routing                   3,017 s. Its limits rounds buffered 22 nets (18 in the frame SRAMs' wrappers,
                                      4 in the broadcast) and then 2; the routing after the first round spent 17.7
                                      minutes in one worker of the router's guide-tiles iteration
partition sign-off                    SIGNOFF PASS, 30 passed (``make signoff-rx SIGNOFF_FLAGS=--record``, beside the
                                      top's routing)
top sign-off, first                   SIGNOFF PASS, 32 passed, ``rebuilt`` included (the abstract equals release 1.1's)
flat timing, first                    one miss: the top loaded ``u_rx0/scan_out[1]`` with 0.389 pF, over the partition's
                                      ``-max`` of 0.3565 pF for its scan outputs
partition output loads (31f638d)      one buffer halfway along that net, which left the pin at 0.1175 pF; 2 nets routed,
                                      0 router markers, 0 antenna nets, 0 held nets moved, 146 s
top release run                       started beside ``make views``, whose files its faults copy, and run again after
                                      it; that run failed ``faults``: the copy of the project for the view check's fault
                                      lacked the top's STIL scan description (1.2 MB, over the size that a copy takes
                                      unasked), so the clean run failed. ``signoff/tsc_top.toml`` now names it (242f934).
                                      The next run failed ``faults`` on the abstract's fault: make echoed the comparison's
                                      command, which holds the failure message that the fault looks for, so the clean
                                      run read as failing. ``make check-abstract`` runs it unechoed (0607386)
====================================  =================================================================================

The scan output runs 1,510 um on Metal5 beside ``u_rx0/scan_out[0]`` (1,519 um), which reads 0.291 pF. Release 1.1's top
ran it 1,044 um on Metal5 and 474 um on Metal3 over the same path, so its heaviest scan output read 0.285 pF, from which the
partition's ``-max`` was set with 25% of margin. The new stage (``flow/eco_loads.tcl``) measures every partition output on its
own extraction with sign-off's scaling, which read the same 0.3890 pF as flat timing, buffers each pin over 95% of its
``-max`` load and measures again, and fails on a pin that stays over.

After the stage, sign-off passed at both levels and every project check passed (``make signoff`` ends with "no sign-off run or
project check failed"). ``signoff run --release`` passed on the partition (31 passed, ``record`` compared with
``runs/signoff.csv``) and on the top (33 passed, with the configuration of commit 0607386, table above). Flat timing over both levels, on sign-off's netlists and extraction:

::

    FLAT setup func     slow wns    0.488 tns      0.000 ns
    FLAT hold  func     fast wns    0.047 tns      0.000 ns
    FLAT clock     group     pins early_min  late_max late_mean      skew  nom_skew  result
    FLAT clk_core  all      19368     2.877     3.444     3.292     0.567     0.251  PASS
    FLAT pclk      all        380     0.883     1.053     1.007     0.169     0.073  PASS
    FLAT load func    slow max u_rx0 scan        2   0.3565   0.2911   0.0654  PASS   u_rx0/scan_out[0]
    FLAT load func    fast min u_rx0 scan        2   0.0612   0.0937   0.0325  PASS   u_rx0/scan_out[1]
    flat: PASS

Release 2.0 beside release 1.1
------------------------------

Partition, release 1.x (run ``final4``, which release 1.1 keeps) beside release 2.0 (run ``final6``), from sign-off:

==================================  ======================  ========================================
figure                              release 1.x (final4)    release 2.0 (final6)
==================================  ======================  ========================================
setup, slow corner                  +0.799 ns               +0.822 ns
hold, fast corner                   +0.064 ns               +0.073 ns
cell area (sign-off's measure)      503,287 um2             503,668 um2
utilization, spares counted         53.94%                  53.97%, of which spares 0.11 points
spares                              none                    6 groups, 102 cells, 1,317 um2
decap at typ                        none                    32,889 cells, 1.08 nF
power, workload at typ              18.09 mW                18.15 mW
leakage at typ                      0.007 mW                0.031 mW, of which decap 0.024 mW
static IR drop, VDD / VSS           0.053% / 0.047%         0.055% / 0.048%
wire length                         1.325 m                 1.338 m
first routing, second routing       689 s, 733 s            939 s, 1,180 s
==================================  ======================  ========================================

The partition's synthesis is unchanged, since release 1.1 changed only the top: 21,081 cells, the same by unit as in the
floorplan document's table. Area recovery at global placement sized 590 cells down (2,288 um2), the spares take 1,317 um2,
and the repairs after the first routing then added 2,339 um2 more than in ``final5``, so the partition ends
at 53.97%, 0.03 points inside the top of the utilization band of 53% +- 1%.

Top, release 1.1 (run ``rel11``) beside release 2.0 (run ``final6``), from sign-off and flat timing:

=====================================================  ===================  ========================================
figure                                                 1.1 (``rel11``)      2.0 (``final6``)
=====================================================  ===================  ========================================
sign-off setup, slow, ns                               +0.531               +0.488
sign-off hold, fast, ns                                +0.046               +0.047
cell area (sign-off's measure), um2                    289,041              299,790
utilization, spares counted                            76.95%               77.09%, of which spares 0.03 points
spares                                                 none                 10 groups, 170 cells (1.2% of the top's
                                                                            14,360), 2,195 um2
decap at typ                                           none                 24,122 cells, 0.84 nF
power at 115.2 MHz, top with partitions, mW            86.10                87.86
power of the top's own cells, mW                       13.74                15.26
leakage of the top's own cells, mW                     0.005                0.024, of which decap 0.019
IR drop of the top, VDD / VSS                          0.094% / 0.105%      0.087% / 0.087%
IR drop summed over both levels, VDD / VSS             not summed           0.142% / 0.135% (``make ir-sum``)
wire length, um                                        1,199,025            1,194,230
flat setup, slow / hold, fast, ns                      +0.531 / +0.046      +0.488 / +0.047
insertion, latest with OCV, ns                         3.396                3.444
clk_core skew with OCV / nominal, ns                   0.540 / 0.228        0.567 / 0.251
pclk skew with OCV / nominal, ns                       0.186 / 0.088        0.169 / 0.073
APB input setup, slow / hold, fast, ns                 +4.378 / +0.148      +4.551 / +0.123
first routing, second routing, s                       2,183, 3,358 (1.0)   836, 3,017, then 146 for the loads stage
=====================================================  ===================  ========================================

The top's setup path starts at the DMA handshake input in both releases (``dma_ready`` to ``u_dma/dma_done`` at 2.0, to
``u_dma/dma_last`` at 1.1), with 0.04 ns less margin at 2.0.
The extra power is the top's own cells': of their 1.5 mW more, the clock tree and its balance buffers take 1.1 mW (8.21
against 7.10 mW in sign-off's per-cell report) and the rest of the logic 0.4 mW; the spare groups draw none.

Cells of the final layouts by kind (``make cells-by-kind``); release 1.1's top and release 1.x's partition from their
final DEFs:

====================  ==============  ==============  ==============  ==============
kind                  tsc_rx 1.x      tsc_rx 2.0      tsc_top 1.1     tsc_top 2.0
====================  ==============  ==============  ==============  ==============
logic                 24,433          24,565          12,618          12,871
clock tree            1,547           1,472           697             702
tie cells             550             550             185             193
antenna diodes        144             154             271             424
spares                0               102             0               170
cells                 26,674          26,843          13,771          14,360
decap                 0               32,889          0               24,122
plain fill            53,672          22,850          104,428         82,174
====================  ==============  ==============  ==============  ==============

Logic by unit in the final layouts (cells named under the unit's instance; the repairs' buffers at a level's own top
count as "level"):

==============================  ==========  ==========
unit                            1.x / 1.1   2.0
==============================  ==========  ==========
``u_integrator``                8,198       8,122
``u_node_update``               5,783       5,785
``u_magnitude``                 5,525       5,517
``u_mixer``                     3,838       3,839
``u_input``                     284         288
partition level and wrappers    805         1,014
``u_nco``                       2,411       2,416
``u_frame_asm``                 1,774       1,740
``u_dma``                       1,723       1,743
``u_apb_regs``                  1,372       1,378
``u_sequencer``                 1,166       1,196
``u_tx_drive``                  1,178       1,179
``u_ref_bcast``                 920         917
top level and wrappers          2,074       2,302
==============================  ==========  ==========

Synthesis by unit (``make count-units``, cells without buffers and ties) gives the top's own logic 8,839 cells at 2.0
against 8,848 on the RTL of release 1.0 (floorplan document, section Cells by unit): the register file 1,126 (1,138), the
DMA stream 1,358 (1,357), frame assembly 1,354 (1,385), the sequencer 1,080 (1,047), the others unchanged. Release 1.1's
change added its 107 cells of cones on the routed top instead (run record Release 1.1).

Spares by kind, from ``make check-spares`` on the final databases: each group holds 2 nand2, 2 nor2, 2 inverters, an a21o,
an o21ai, 2 mux2, an xor2, a buffer and a scan flop with reset, with 4 tie cells (220 um2).

==========  ======  =====  =====  =====  ====  =====  ====  ====  ===  ====  =====  =========  ==========================
level       groups  nand2  nor2   inv    a21o  o21ai  mux2  xor2  buf  flop  ties   area um2   largest distance to a spare
==========  ======  =====  =====  =====  ====  =====  ====  ====  ===  ====  =====  =========  ==========================
tsc_rx      6       12     12     12     6     6      12    6     6    6     24     1,317      737 um (integrator to an o21ai)
tsc_top     10      20     20     20     10    10     20    10    10   10    40     2,195      2,936 um (a port buffer to an o21ai)
==========  ======  =====  =====  =====  ====  =====  ====  ====  ===  ====  =====  =========  ==========================

The largest distances by unit at the top, to the farthest kind, are 1,016 um for the broadcast (its copies sit by the north
edge of each partition), 526 um for frame assembly, 497 um for the drive synthesizer, 495 um for the DMA stream, 353 um for
the sequencer, 314 um for the register file and 299 um for the oscillators. The 149 top cells more than 1.1 mm from a spare
are all outside the units: port buffers along the die's edges and buffers of the repairs, the farthest the output buffer at
(3,984, 9) um in the south-east corner. In the partition every unit has a spare within 737 um (integrator), 577 um
(magnitude), 504 um (node update), 431 um (mixer) and 425 um (input).

``runs/tsc_rx_spares.png`` and ``runs/tsc_top_spares.png`` mark the spare groups in red on ``final6``'s final layouts, and
``runs/tsc_rx_route.png`` and ``runs/tsc_top_route.png`` show the routed levels (``make pictures``, from
``flow/spares_image.py`` and ``flow/image.py``).

Run final5
----------

Run ``final5`` is ``make signoff`` from an empty build folder on 8 threads a job (``make -j2``), the first full build of
release 2.0. It started at commit 5e63b33 and stopped four times. Each fix went into the flow, and ``make`` took the run up
again from the stage that the fix changed, with the stamps of every earlier stage unchanged.

Stops and fixes
~~~~~~~~~~~~~~~

====================  ======================================================================  ==========================================
stage                 what stopped it                                                         fix (commit)
====================  ======================================================================  ==========================================
partition routing,    the spare tie nets had the names of their tie cells, which a written    the nets are named ``_low_`` (5e63b33);
by hand               netlist cannot hold (Verilator: "Instance has the same name as          the run began again from an empty
                      variable"), found by the spare check on a copy                          build folder
partition routing     ``DPL-0033``: plain fill placed over the decap of the antenna round,    the decap step fills the rows, and no
                      since ``filler_placement`` does not see spacer cells already placed     plain fill follows the routing (2d4b381)
partition latency     ``no arrival of clk_core at spare_node0_flop_0/CLK``                    spares are skipped, with a line that
                                                                                              says so (a6b9de0)
partition sign-off    ``grid``: 192 supply pins of spares on no net, and ``ir`` could not     the second routing joins the supply
                      count their current, since ``global_connect`` passes over               pins of ``dont_touch`` cells, and routes
                      ``dont_touch`` cells; ``parasitics``: a tie net of ``u_magnitude``      again every net whose extraction leaves
                      with a pin apart in the extraction                                      a pin apart (116d993)
====================  ======================================================================  ==========================================

The open net was ``u_magnitude/_9035__split_72_net``, eight reset pins on a tie cell of the scan stage. The router had ended
one path at a point where another path only passed, which the layout joins and OpenRCX does not, so its resistors left one
pin apart:

::

    fail slow_1p08V_125C: 1 of 26692 loaded nets have no or partial parasitics (unrouted or open?): u_magnitude/_9035__split_72_net

The limits check of the second routing now also reads its own extraction for such nets (``flow/spef_opens.py``), and the
routing session routes them again with the nets over a limit. On ``final5``'s partition the first round found this net and
the second found none:

::

    OPENS 1 nets whose extracted wires leave a pin apart: u_magnitude/_9035__split_72_net
    LIMITS round 1: 0 nets to repair, 1 to route again
    OPENS 0 nets whose extracted wires leave a pin apart
    SUPPLY 96 dont_touch cells joined to the supply nets

Release 1.0's sign-off extraction of the partition has no such net.

Partition of final5
~~~~~~~~~~~~~~~~~~~

The partition's sign-off (``make signoff-rx SIGNOFF_FLAGS=--record``, commit 116d993) passed every check:

::

    SIGNOFF PASS tsc_rx: 30 passed; not applicable: frozen, rebuilt, levels, record

Its LVS and DRC ran on the layout with decap in every free site. Before the supply fix, the same layout's LVS and DRC had also
passed, so the decap cells add no LVS or DRC fault.

==================================  ======================  ======================
figure                              release 1.x (final4)    release 2.0 (final5)
==================================  ======================  ======================
setup, slow corner                  +0.799 ns               +0.825 ns
hold, fast corner                   +0.064 ns               +0.075 ns
cell area (sign-off's measure)      503,287 um2             501,330 um2
utilization, spares counted         53.94%                  53.78%
spares                              none                    6 groups, 102 cells, 1,317 um2
decap                               none                    42,511 cells, 1.41 nF at typ
power, workload at typ              18.09 mW                17.96 mW (decap leakage 0.031 mW)
wire length                         1.325 m                 1.335 m
first routing, second routing       689 s, 733 s            1,130 s, 1,218 s
==================================  ======================  ======================

Area recovery at global placement sized 590 of 594 candidate cells down and recovered 2,288 um2. The six spare groups take
1,317 um2, so the partition ends 0.16 points under release 1.x. The setup slack at global placement rose from +0.400 ns to
+0.850 ns, since the worst path of release 1.x (integrator, 12 levels) lost the load of the cells sized down, and the SRAM
read path now binds.

The partition's routing took 1.6 to 1.7 times as long as in release 1.x, on a machine that ran sign-off beside it. The decap
cells fill every free site of the rows, and the router's CPU time also rose (the decap trial on a copy measured 75 against 30
minutes of CPU time for the first routing), so part of the increase is the decap.

Top of final5
~~~~~~~~~~~~~

The top's synthesis, placement, spares (10 groups, 170 cells, 2,195 um2), scan stitching (chains 8 and 9 at 2,200 and 380,
10 spare flops skipped) and clock tree passed (setup +0.077 ns and hold +0.163 ns at slow, hold +0.022 ns at fast, against
+0.048, +0.101 and -0.013 ns in release 1.x). Its routing placed 109,380 decap cells (3.83 nF) in every free site and
finished the first detailed routing with 52 nets over the antenna ratio. The routing after their diodes then stayed in one
worker of the router's third guide-tiles iteration for over 90 minutes on one thread:

::

    [INFO DRT-0195] Start 3rd guides tiles iteration.
        Completing 30% with 33 violations.
        elapsed time = 00:00:05, memory = 4575.77 (MB).

    #3  drt::FlexGCWorker::Impl::initNet_pins_polygonCorners_helper(drt::gcNet*, drt::gcPin*)
    #4  drt::FlexGCWorker::Impl::init(drt::frDesign const*)

Release 1.x's top spent 22 minutes in the same worker, and the partition's routing had already taken 1.6 times as long as in
release 1.x with decap in every site. The router's checker builds the corners of every pin shape in a worker's region, and
each ``sg13g2_decap_8`` carries ten Metal1 supply rectangles against four for a fill cell. Every repair also took all decap
out and put it back, so each routing after a repair met a level that had changed everywhere.

The decap step was therefore changed: ``insert_decap`` places a target of ten times the switched capacitance per cycle
(1.08 nF in the partition, 0.84 nF at the top, floorplan document, section Decoupling capacitance), the cells are ``FIRM``,
and the repairs use the free sites that remain, with plain fill after the last routing. The top of ``final5`` was stopped
in its routing, and no top of release 2.0 has been routed yet.

Run decap2
~~~~~~~~~~

Run ``decap2`` routed ``final5``'s partition again from its clock tree with the decap step of commit fa979a9, in a scratch
folder, to judge the step before the next full build:

===============================  ========================  ========================
figure                           final5 (every free site)  decap2 (target, FIRM)
===============================  ========================  ========================
decap cells                      42,511                    32,891
decap at typ                     1.41 nF                   1.08 nF
first routing, second routing    1,130 s, 1,218 s          1,250 s, 1,764 s
router markers, antenna nets     0, 0                      0, 0
setup at slow, hold at fast      +0.718 ns, +0.051 ns      +0.718 ns, +0.056 ns
utilization, spares counted      53.78%                    53.78% (53.69% by the flow's count)
===============================  ========================  ========================

Both runs shared the machine with other jobs, so their times compare only roughly: the partition routes no faster with fewer
decap cells. The first row of detailed routing took 18 minutes of CPU time against 26 with every site filled and 10 in
release 1.x, so the shapes of the decap cells cost the router in proportion to their number. At the top the target is 0.84 nF,
about a quarter of the 109,380 cells that stalled it. ``decap2``'s second routing found the same open tie net as ``final5``
and routed it again. Setup and hold are the flow's own after the second routing, on its extraction. Sign-off read +0.825 ns
and +0.075 ns on ``final5``.

Sign-off's layout, timing and power groups on ``decap2``'s partition (``--only placement,grid,routing,antenna,lvs,drc,
parasitics,slack,electrical,ir``, in the scratch folder) passed all ten, DRC and LVS with the ``FIRM`` decap included:

::

    PASS  lvs          10 of 10 items passed, 191 s
    PASS  routing      6 of 6 items passed, 343 s
    PASS  ir           2 of 2 items passed, 448 s
    PASS  drc          3 of 3 items passed, 775 s
    SIGNOFF PARTIAL tsc_rx (not signed off): 10 passed

The whole sign-off of the partition with HEAD's decap step is left to the next full build.

The top with the new step was started in the same scratch folder on ``decap2``'s partition (clock tree, routing). Its routing
placed 24,110 decap cells (0.84 nF) and finished the first detailed routing with 51 nets over the antenna ratio. In the routing
after their diodes, the guide-tiles iteration passed the point where ``final5`` had stalled within a minute, and one worker at
80% had then run for over 12 minutes when the session ended (release 1.x spent 22 minutes in its slowest worker there). The
top of release 2.0 is therefore still to be routed, timed and signed off.
