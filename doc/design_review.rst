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
H1    noise leaves f1 and f2 then dips alone: V1 still counts     high      release 4.0: a frequency is judged from its       ``node_limits`` (dip at f2 after noise at f1);
      as disturbed for about 4 x 2^kv frames, so the hold                   update, and a decaying variance below             model trials (specification, section Node
      freezes both variances and a dip of 60 counts at f2 is                (thr / 2)^2 no longer counts, so the dip is       update)
      flagged as a touch (false touches in 341 of 1,000 trials              released within a few frames; a lone dip moves
      with a gap of 10 frames, none under the old rule); while              neither baseline
      f2 stays low the frozen V1 keeps it so
H2    noise starts at f1 after the finger: both variances were    high      release 4.0: the update counts in the frame in    ``node_limits`` (noise under a finger); model
      held at their quiet values, so d1 is 0, V2 takes the                  which the noise first lifts f1, and a frame in    trials
      finger's square, the touch is lost in about a third of                which the noise cancels the finger leaves V2 and
      the frames, and a false touch can follow the lift (369                both baselines as they were
      of 2,000 trials)
H3    kv = 0, or ``VSTART`` of 16,384 or more: with no            medium    none; software should keep ``VSTART`` under       none yet
      averaging one quiet sample clears d1 before the finger,               16,384, and with kv = 0 a frequency counts as
      and a large start variance keeps every frequency from                 disturbed only in frames with a residual of
      counting as disturbed until it decays                                 ``thr / 2`` or more or a rising square (the
                                                                            specification says so)
H4    the table's "about four times" is 4 to 8 times where V1     low       the specification states the range                the specification's node-update table
      lies between 1,024 and 2,047, since the test compares
      upper bits
====  ==========================================================  ========  ================================================  ==============================================
