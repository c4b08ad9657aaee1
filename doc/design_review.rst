Design review
=============

The plan was reviewed against the requirements before design work, by reading concrete cases through it. Each row gives the failing
case, its severity, the fix that the specification now carries, and the bench run or flow run that covers it. The bench runs are
described in the verification guide.

First review
------------

====  ==========================================================  ========  ================================================  =========================================
case  failing case                                                severity  fix                                               covered by
====  ==========================================================  ========  ================================================  =========================================
R1    two partitions deliver in one cycle and one result is lost  high      no ready on results; a two-entry queue per        bench ``overrun``
      behind a registered ready; a held DMA stalls integrators              partition; whole frames dropped and counted
R2    a swap at the frame start puts row 31 of frame k into       high      swap, DMA start and interrupt when all 2,048      bench ``frames``
      frame k+1's bank                                                      results of the frame are written
R3    the cell count picks one lane and the frame takes 9.10 ms   high      ``LANES`` = 2, set by throughput                  bench ``workload``
                                                                                                                              (frame cycle ratio),
                                                                                                                              trial synthesis counts
R4    variances start from random SRAM words; 0/0 weight; a       high      initialisation writes baseline and a start        bench ``node_limits``
      weight of 256 does not fit 8 bits                                     variance; 17-bit sum; ``min(255, ...)``, 128
                                                                            when the sum is 0
R5    the grid crosses none of the turned SRAMs' Metal4 stripes   high      stacked vias from TopMetal1 in the partitions;    ``check_power_grid`` and the stripe check
                                                                            Metal5 across the frame SRAMs                     in the grid stage
R6    configuration crossing as raw levels, applied mid-step      medium    one handshaked transfer applied at frame starts   bench ``config``
R7    step sums overwritten before the node update reads them     medium    hand-over at each channel's last sample through   bench ``workload``
                                                                            a magnitude stage into a 512-bit buffer           at N = 64
R8    insertion and skew leave no room for 5% OCV                 medium    4.0 ns insertion and 0.35 ns skew planned         flat clock report
R9    a reset edge between clock edges reaches SRAM pins and      medium    SRAM control and output registers clear at a      bench ``resets``
      outputs                                                               clock edge
R10   the window starts before the new row has reached the ADC    medium    a programmable window delay D                     bench ``settle``
R11   the first partition outline is slightly over 53%            low       outline from the routed cell area                 routed utilization
R12   integer state and round-down averages leave a dead band     high      12.4 state, rounding to nearest, magnitude        model tracking table,
                                                                            scaled by N                                       bench ``node_limits``
R13   tones off the step's grid leak into each other              medium    the frequency rule ``FREQ = k x 2^(29 - s)``      bench ``workload``,
                                                                                                                              ``config``
R14   stale node state at power-up and after a change of N or     medium    automatic initialisation frames; each partition   bench ``frames``
      frequency; first and last step of a run                               counts N and hands over at the window's end
R15   touch flags unused; the drive code wraps                    low       per-frame touch count; saturating drive code      bench ``frames``
====  ==========================================================  ========  ================================================  =========================================

Second review
-------------

====  ==========================================================  ========  ================================================  ======================
case  failing case                                                severity  fix                                               covered by
====  ==========================================================  ========  ================================================  ======================
S1    a window delay of latency plus settling puts 100 cycles     high      D is the transport latency alone, and settling    bench ``settle``
      of the next row into every window at N = 64                           falls inside the row's own window
S2    a touch drives both variances to the ceiling and the        high      both variances are held when both residuals are   bench ``node_limits``
      weight to 128 on exactly the touched nodes                            at or below minus the threshold
S3    capture pulses both asynchronous clocks, and a crossing     medium    each capture pattern pulses one clock domain      test specification;
      changes its captured value with the clock insertion                   and holds the other low                           no patterns yet
S4    a frequency change at a frame start mixes the last window   medium    reference oscillators restart at the new frame's  bench ``config``
      of the previous frame with the new reference                          first window, not at its frame start
S5    lowering a drive amplitude leaves every node touched        medium    a change of either amplitude starts an            bench ``frames``
                                                                            initialisation frame
====  ==========================================================  ========  ================================================  ======================

Review of release 2.0
---------------------

The plan for release 2.0 (release 1.1 folded into the RTL, spare cells, decap, the metal revision in ``ID`` and the same
abstract as 1.1) was reviewed against the requirements and release 1.1's flow and records before work started.

====  ==========================================================  ========  ================================================  ==============================================
case  failing case                                                severity  fix                                               covered by
====  ==========================================================  ========  ================================================  ==============================================
P1    spares at 1% to 2% of the partition's 21,081 cells take     high      the partition's spares are sized from the area    the utilization check on the 2.0 partition
      4,000 to 9,000 um2 and push it past the 53% +- 1% band                left after area is recovered off the critical     (``make check-channels``), spares counted
                                                                            paths; spares stay in the count
P2    spare flops placed after global placement stop scan         high      one name pattern marks spares, and stitching,     the stitch stage and the chain check with
      stitching and fail the chain check                                    the chain check, the scan shift, flat timing      spares present; the spare check fails on a
                                                                            and the four-state check skip it and say so       spare stitched into a chain (``make
                                                                                                                              test-spares``)
P3    stages that remove fill before routing again take the       medium    decap is ``FIRM`` and stays through the repairs,  the decap count check on each level's final
      decap with it, so a level ships without its decap                     and a stage that clears it places it again        database (``make check-decap``)
                                                                            before its own detailed routing
P4    the abstract is compared with ``doc/pins.rst``, which the   medium    the abstract is compared with a committed         ``make check-abstract`` and sign-off's
      2.0 build writes again                                                reference from release 1.1's views                ``rebuilt``; seen to fail once on a moved pin
                                                                                                                              (``make test-abstract``)
P5    one partition output load for setup and hold, and 10 fF     medium    ``set_load -max`` from the heaviest instance      flat timing fails when an instance's routed
      where the top gives ``res_valid`` about 0.2 pF                        with a margin, ``-min`` from the lightest, taken  pin load lies outside the range
                                                                            from release 1.1's routed top
====  ==========================================================  ========  ================================================  ==============================================

On release 2.0's top (run ``final6``) the check found one such pin: the routed top loaded ``u_rx0/scan_out[1]`` with 0.389 pF
against the partition's ``-max`` of 0.3565 pF for its scan outputs, and flat timing failed on it. A stage after the top's
second routing now buffers every partition output over 95% of its ``-max`` load halfway along its net, routes only the
changed nets and measures again (``flow/eco_loads.tcl``); it left the pin at 0.1175 pF, inside the range (run record Release
2.0).

Review of the release 3.0 hold rule
-----------------------------------

The node update's new variance hold (specification, section Node update) was reviewed after run ``final7`` had laid it out,
by concrete cases on the reference model and through the generator's AFE and integration path. The three cases that the rule
was made for pass: a noisy touch that both frequencies see, a finger on a node whose one frequency already carries conducted
noise, and an untouched node from a quiet start with noise at one frequency alone. The review found these faults, which
release 3.0 carries. The cases come from 1,000 to 2,000 random trials each, with tones of 220 and 210 counts, kv = 2, kb = 4
and a threshold of 50 counts unless stated.

====  ==========================================================  ========  ================================================  ==============================================
case  failing case                                                severity  fix                                               covered by
====  ==========================================================  ========  ================================================  ==============================================
H1    noise leaves f1 and f2 then dips alone: V1 still counts     high      none in release 3.0; the test must also ask that  none yet
      as disturbed for about 4 x 2^kv frames, so the hold                   the disturbed frequency's own residual is large
      freezes both variances and a dip of 60 counts at f2 is                in this frame, and needs a new layout
      flagged as a touch (false touches in 341 of 1,000 trials
      with a gap of 10 frames, none under the old rule); while
      f2 stays low the frozen V1 keeps it so
H2    noise starts at f1 after the finger: both variances were    high      none; the old rule loses the touch in the same    none yet
      held at their quiet values, so d1 is 0, V2 takes the                  frames
      finger's square, the touch is lost in about a third of
      the frames, and a false touch can follow the lift (369
      of 2,000 trials)
H3    kv = 0, or ``VSTART`` of 16,384 or more: with no            medium    none; software should keep ``VSTART`` under       none yet
      averaging one quiet sample clears d1 before the finger,               16,384
      and a large start variance keeps every frequency from
      counting as disturbed until it decays
H4    the table's "about four times" is 4 to 8 times where V1     low       the specification states the range                the specification's node-update table
      lies between 1,024 and 2,047, since the test compares
      upper bits
====  ==========================================================  ========  ================================================  ==============================================
