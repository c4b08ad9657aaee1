Brill-TSC specification
=======================

Brill-TSC is the touch scan processor of an automotive display controller. It drives 32 TX lines with a tone at two frequencies at
once, receives 64 RX channels through four AFE slices, and produces one frame of 2,048 fused node deltas (32 TX by 64 RX) every 32
TX steps. Each node keeps a baseline and a noise variance per frequency, and the two frequencies are fused with inverse-variance
weights, so that a node whose one frequency is disturbed by conducted noise relies on the other. The design is built in IHP SG13G2
and runs from one 115.2 MHz clock, with a 50 MHz APB clock for its registers.

The ports and registers are given in the interface description, and the placement, clock tree and power grid
in the section on physical design below.

Levels and units
----------------

The design has two levels. The top level ``tsc_top`` holds the drive synthesizer, the reference oscillators, the scan sequencer,
frame assembly with four frame SRAMs, the DMA stream and the APB register file. The receive partition ``tsc_rx`` is hardened once
and placed four times (``u_rx0`` to ``u_rx3``), one per AFE slice.

============================  =========  =====================================================================================
unit                          level      function
============================  =========  =====================================================================================
``tsc_rx_input``              partition  input register, channel counter from ``adc_sync``, lane split
``tsc_rx_mixer``              partition  per lane, the sample times cos and sin at both frequencies
``tsc_rx_integrator``         partition  I and Q per channel and frequency (64 accumulators of 32 bits), window control
``tsc_rx_magnitude``          partition  magnitude per lane and frequency, and the buffer of 32 magnitudes
``tsc_rx_node_update``        partition  read-modify-write of both node SRAMs, variance, weight, fused delta, touch, baseline
``tsc_nco``                   top        drive and reference phase accumulators per frequency, cos and sin tables
``tsc_tx_drive``              top        10-bit dual-tone code, TX line select and enable
``tsc_ref_bcast``             top        equal-depth register pipeline of references and sequencer signals to the partitions
``tsc_sequencer``             top        frames, steps, windows, configuration applied at frame starts
``tsc_frame_asm``             top        result queues, writes into the filling bank, bank swap, drop on overrun
``tsc_dma``                   top        reads a full bank as 1,024 words on the valid/ready stream
``tsc_apb_regs``              top        APB register file in ``pclk``, interrupt, transfers to and from ``clk_core``
============================  =========  =====================================================================================

SRAMs, clock gates, synchronizers and reset synchronizers stand behind the wrappers ``tsc_sram_512x32``, ``tsc_clock_gate``,
``tsc_sync`` and ``tsc_reset_sync``.

The sizing parameter is ``LANES``, the number of mixer lanes per partition (1 or 2, default 2). The per-channel sample rate is
7.2 MS/s times ``LANES``. A frame takes 32 x 8 N x 2 / ``LANES`` cycles, so only two lanes give the required 4.55 ms at
N = 2,048 (32 x 8 x 2,048 cycles at 8.68 ns). ``LANES`` is therefore 2. The value 1 exists only for the trial synthesis.

Frames, steps and windows
-------------------------

A scan is a sequence of frames. A frame is 32 TX steps, and step T drives TX line T. Every time below is a cycle of ``clk_core``
counted at the block's pins.

==============================  ==================================================================================================
symbol                          meaning
==============================  ==================================================================================================
N                               samples per channel and step, 2 to the power s, s = 6 to 11 (64 to 2,048)
D                               window delay, 0 to 255 cycles
F                               frame start: the first cycle in which ``tx_sel`` shows row 0 of the frame
step T of the frame             ``tx_sel`` = T during cycles F + 8 N T to F + 8 N (T + 1) - 1
window of step T                ADC words at the pins in cycles F + D + 8 N T to F + D + 8 N (T + 1) - 1, word k = 0 to 8 N - 1
==============================  ==================================================================================================

Frames follow each other with no gap while the run bit is set: the next frame starts at F + 256 N. A new configuration takes effect
at a frame start, and the frame start is delayed where needed so that the first window of the new frame starts no earlier than the
cycle after the last window of the previous frame ends. This matters only when D is lowered, or the scan is restarted at once after
it stopped.

D is the transport latency of the loop from the ``tx_sel`` and ``tx_code`` pins through the panel and the AFE to the ADC pins. With
D set to that latency, each window holds exactly the samples of one row. The settling of the panel after a row switch then falls
inside that row's own window, at its start. D must not include any settling time, because every cycle of delay beyond the latency
puts one cycle of the next row into the window, and a touch on row T+1 would then also appear on row T.

Drive synthesizer
-----------------

The top keeps two phase accumulators for the drive and two for the references, one per frequency, each 32 bits with a 32-bit
increment (``FREQ1``, ``FREQ2``). The drive accumulators are cleared at each frame start F and the reference accumulators at F + D,
so that a sample is always mixed with the phase of the drive that caused it, whatever D is. A change of a frequency therefore
reaches the references exactly where the new frame's samples arrive, and the last window of the previous frame is mixed with
the old frequency to its end.

The tables give ``cos(p)`` and ``sin(p)`` for the top 8 bits p of a phase, as 8-bit signed values: ``sin(p) = round(127 sin(2 pi p /
256))`` (round half away from zero), and ``cos(p) = sin(p + 64 mod 256)``.

The code at the pins in cycle F + j, for j = 0 to 256 N - 1, is

``tx_code = sat10((A1 cos(P1(j)) + A2 cos(P2(j))) >>> 7)``, with ``Pi(j) = (j x FREQi mod 2^32) >> 24``

where A1 and A2 are the 9-bit unsigned amplitudes, ``>>>`` is an arithmetic shift (floor) and ``sat10`` saturates to the 10-bit
two's-complement range -512 to 511. Two amplitudes of 384 at full swing therefore give 511, not a wrapped code. ``tx_en`` is 1 from
the first cycle of a frame to the last cycle of the last frame of a scan, and ``tx_code`` and ``tx_sel`` are 0 while ``tx_en`` is 0.

Each tone must complete a whole number of cycles in a step, ``f = k x 14.4 MHz / N`` at two lanes, which is
``FREQ = k x 2^(29 - s)``. A tone off that grid leaks into the other tone's magnitude, and the leakage varies from step to step, so
the variance reads it as noise. The hardware does not enforce the grid.

Receive partition
-----------------

Input and lanes
~~~~~~~~~~~~~~~

Each AFE slice sends one 24-bit word per cycle on ``adc_data`` and marks with ``adc_sync`` the word that carries channels 0 and 1.
A channel-pair counter p is loaded with 0 by every word with ``adc_sync`` at 1 and otherwise counts up modulo 8, so it runs on
when the sync marks are lost and realigns when one appears at another phase. The counter is 0 after ``core_rst_n``. A partition
takes its first ADC word at the fifth ``clk_core`` edge after ``core_rst_n`` rises at the top's pin and ignores the marks of the
words before it, so the counter counts on from 0 until the first mark after that word, and a window that holds words from before
that mark gives undefined results. Bits 11:0 of the word hold channel 2p (lane 0) and
bits 23:12 channel 2p + 1 (lane 1), both as 12-bit two's-complement samples. With ``LANES`` = 1 the counter counts modulo 16, bits
11:0 hold channel p, and bits 23:12 are not used.

Mixing and integration
~~~~~~~~~~~~~~~~~~~~~~

Word k of the window of step T is mixed with the references of phase index ``k' = 8 N T + k`` of the frame, that is with
``cos(P1r)``, ``sin(P1r)``, ``cos(P2r)`` and ``sin(P2r)`` for ``Pir = (k' x FREQi mod 2^32) >> 24``. The reference path from the
accumulators to the mixers has the same cycle count as the ADC path from the pins to the mixers, so this holds in every instance.

For each channel the partition integrates four sums over the channel's samples in the window: ``I1 = sum(x cos1)``,
``Q1 = sum(x sin1)``, ``I2 = sum(x cos2)`` and ``Q2 = sum(x sin2)``. Products are exact (12 by 8 bits signed, 20 bits) and sums are
32-bit signed, which cannot overflow, since ``|sum| <= 2,048 x 2,048 x 127 < 2^30``. The first sample of a channel in a window
replaces its sums, and the partition counts the window's words itself, so a window always ends 8 N words after it starts and a
sync slip spoils at most the window in which it happens. Each channel's four sums are handed to the magnitude stage at its last
sample of the window, so the last step of a scan completes and no result is emitted at the first step start.

Magnitude
~~~~~~~~~

At the hand-over each sum is scaled to 16 bits, ``Is = sat16(I >>> (s + 2))``, and for each frequency

``a = |Is|, b = |Qs|, m = max(a, b), n = min(a, b), M = min(65535, max(m, m - (m >> 3) + (n >> 1)))``

M is unsigned in 12.4 format, in ADC counts of tone amplitude: a tone of amplitude A gives about 16 A, whatever N is. The approximation lies within -3.0% and +0.8% of
``sqrt(a^2 + b^2)``. The 32 magnitudes of a step (16 channels, two
frequencies) are written into a buffer of 512 bits, which the node update reads during the next step.

Node update
~~~~~~~~~~~

The two node SRAMs of a partition, one per frequency, hold 512 words. The word of node (T, c) is at address ``16 T + c`` and holds
the baseline B (bits 31:16) and the variance V (bits 15:0), both unsigned in 12.4 format (V in counts squared). The node update
takes the nodes of a step in channel order 0 to 15, reads both words of a node at once, and writes both back. With ``thr`` the touch
threshold (unsigned 12.4), ``kv`` and ``kb`` the variance and baseline shifts (0 to 15) and ``h(k) = 2^(k - 1)`` for k >= 1, h(0) = 0:

============  ====================================================================================  ==================================================
step          value                                                                                 width and rounding
============  ====================================================================================  ==================================================
residual      ``rf = Mf - Bf``                                                                      17-bit signed, 12.4
square        ``qf = (rf x rf) >> 4``                                                               29-bit unsigned, 12.4 in counts squared, floor
update        ``Uf = clamp16(Vf + ((qf - Vf + h(kv)) >>> kv))``                                     round half up, clamped to 0 to 65535
dip           ``df = (rf <= -thr)``                                                                 the residual of frequency f alone sees a touch
disturbed     ``s1 = floor(U1 / 1024) > floor(V2 / 256)`` and (``U1 > V1`` or                       U1 at least 1,024 and 4 to 8 times V2 or more,
              ``floor(U1 / 1024) >= floor(thr^2 / 65536)``), ``s2`` likewise                        rising or at least about (thr / 2)^2
hold          ``h1 = d1 and (d2 or s2)``, ``h2`` likewise                                           a dip that counts as a touch
weight        ``w = 128`` if ``W1 + W2 = 0``, else ``min(255, floor(256 W2 / (W1 + W2)))``, with    17-bit sum, 8-bit weight
              ``Wf = Vf`` if ``hf``, else ``Uf``
fused         ``F = (w r1 + (256 - w) r2 + 128) >>> 8``                                             round half up
delta         ``delta = sat16(F)``                                                                  16-bit signed, 12.4
touch         ``touch = (delta <= -thr)``                                                           a touch lowers the magnitude
noisy         ``n1 = V1 > 1024`` and ``floor(V1 / 1024) > floor(V2 / 256)``, ``n2`` likewise        disturbed before this frame
variance      ``Vf' = Uf`` if ``nf``; else ``Vf`` if ``hf``; else, if ``df``, ``Vf`` where          a lone dip raises a variance to 1,024 at most
              ``Vf >= 1024`` and ``min(Uf, 1024)`` below; else ``Uf``
baseline      ``Bf' = Bf`` if touch or (``df`` and not ``nf``), else                                round half up
              ``clamp16(Bf + ((rf + h(kb)) >>> kb))``
============  ====================================================================================  ==================================================

The weight of f1 is ``v2 / (v1 + v2)``, its inverse-variance weight. A touch changes both magnitudes by far more than the
noise, and its squared residual would drive both variances to their ceiling and the weight to 128 for as long as the finger
stays. A dip that both frequencies see is therefore held: the weight uses both variances from before the touch, and neither
variance takes the touch's square unless its frequency was disturbed already (then its variance, and so its weight, only
moves further from the touch).

Conducted noise at one frequency can lift that frequency's residual above ``-thr`` while a finger stays, or dip it where no
finger is. Each frequency is therefore judged from its update in the same frame: it is disturbed once ``Uf`` is at least
1,024 (8 counts rms) and four times the other's variance or more (up to eight times near 1,024, since the comparison takes
the upper bits of each variance alone), while ``Uf`` rises above ``Vf`` or stays at about ``(thr / 2)^2`` or more (on
the upper bits too, ``floor(Uf / 1024) >= floor(thr^2 / 65536)``, which is 9,216 for a threshold of 50 counts). A dip
at the other frequency then counts as a touch on its own, and the weight leans to it. A finger on a node whose one frequency
carries conducted noise is so flagged from the clean frequency, whether the noise came before the finger or after it, and
neither baseline learns the finger.

A dip at one frequency alone that does not count as a touch enters the weight with its update, so the weight leans away
from it in the same frame and no touch is flagged, as at the onset of noise there. Unless its frequency was disturbed
before the frame, such a dip moves neither baseline and raises its variance to 1,024 at most. A frame in which noise at one
frequency happens to cancel a finger there before that frequency counts as disturbed therefore loses that frame's flag but
leaves the clean frequency's variance and baseline as they were, and the node is flagged again once the noise shows. A
steady dip at one frequency alone, such as an interferer against the drive, is not flagged unless the other frequency is
disturbed, and is never taken into its baseline while it lasts.

A variance left high by noise that has ended decays, and below ``(thr / 2)^2`` it no longer counts as disturbed unless it
rises again. A lone dip at the other frequency is therefore released within a few frames, also where the noise has left a
steady offset in its frequency's baseline, which a flagged node cannot learn.

The rule has these limits, which the reference model's trials below show beside release 3.0's rule. A finger that noise at
the other frequency cancels in a frame before that frequency counts as disturbed is not flagged in that frame (2.2% of the
frames of a finger under noise that starts after it and reaches half the tone, none once the noise is on before the finger).
A lone dip within about 2^kv frames of the end of noise at the other frequency is flagged until that variance falls below
that level (3 frames at the median and 9 at the 99th percentile with kv = 2). The flag holds the baseline that the noise
left behind, so the variance decays towards the square of that offset, and the closer the offset lies to ``thr / 2`` the
longer this takes. Where the noise has left the other frequency's baseline a steady offset whose square reaches the level
(24 counts or more for a threshold of 50 counts), its variance stays there and the dip is flagged while both last, as a
finger with a steady interferer at that frequency would be, since the two look alike in every frame (1 of 1,000 trials
below, and one node of the testbench's ``node_limits`` run). ``VSTART`` must stay below 16,384, or no frequency counts as
disturbed until the start variance has decayed. With kv = 0 the update is the last square, so a frequency counts as
disturbed only in frames whose square exceeds the frame's before or whose residual is about ``thr / 2`` or more.

.. include:: ../runs/hold_trials.rst

In an initialisation frame every node is written with ``Bf' = Mf`` and ``Vf' = VSTART``, its delta is 0 and its touch flag 0.
A frame initialises the baselines when it is the first frame after the run bit is set, when N, FREQ1, FREQ2, A1 or A2 differs from
the previous frame's, or when software requested it with ``CTRL.init``. The node SRAMs hold no valid state at power-up, and after
such a change every baseline is as stale as at power-up: a lower drive amplitude would otherwise flag every node as touched for
good, since baselines move only on untouched nodes.

Rounding to nearest and the four fraction bits let both averages track small signals. The reference model gives these figures
for a quiet node (no touch) after 4,000 frames with Gaussian noise of the given rms on both magnitudes, ``kv = 4``, ``kb = 4``:

.. include:: ../runs/model_tracking.rst

Results
~~~~~~~

Each node's result leaves the partition on ``res_valid``, ``res_node = 16 T + c``, ``res_delta`` and ``res_touch``, in channel order.
A partition emits at most one result every 16 cycles, and the 16 results of a step within 8 N - 16 cycles of the step's last
window word, so the node update of a step has finished before the next step's magnitudes overwrite the buffer. There is no ready:
nothing behind the integrators can wait.

Frame assembly and DMA
----------------------

The frame buffer has two banks, each of two SRAMs. Node (P, T, c) is node number ``n = 512 P + 16 T + c``. It is held in word
``n >> 1`` of the bank, bits 15:0 for even n and 31:16 for odd n. Words 0 to 511 are in the bank's first SRAM (partitions 0 and 1)
and words 512 to 1,023 in its second (partitions 2 and 3). Each result is written on its own with the SRAMs' bit mask.

Frame assembly counts the results of a frame. Each bank is free, filling, full or streaming. At a frame's first result the frame is
written into the bank that the fill pointer names, if that bank is free. Otherwise the whole frame is dropped, the overrun count is
incremented and the fill pointer stays. When the 2,048th result of a written frame is in the SRAMs, the bank becomes full, the fill
pointer moves to the other bank, the delivered frame count and the touch count are updated, and the frame interrupt is raised. The
DMA streams full banks in the order they filled, as 1,024 words, word i holding nodes 2i (bits 15:0) and 2i + 1 (bits 31:16), with
``dma_last`` on word 1,023. A bank is free again once its last word is accepted. The frame is complete one step at most after the
next frame has started, because the node update of row 31 runs during the next frame's first step, which is why the swap waits
for the results and not for the frame start.

Two partitions share each frame SRAM, and their results can arrive in the same cycle. Each partition has a queue of two entries,
and each SRAM takes one write per cycle from its two queues, the lower partition first. A partition delivers at most one result
every 16 cycles, so a result waits at most one cycle and a queue never holds more than one entry.

Configuration and status transfer
---------------------------------

Software writes the configuration registers at any time. A write of ``CTRL`` starts a transfer of ``CTRL`` and all configuration
registers as one word of 136 bits to ``clk_core``. The ``pclk`` side loads a holding register, raises a request, and the
``clk_core`` side takes the word when its synchronized request rises and answers with an acknowledge (a four-phase handshake).
A write of ``CTRL`` while a transfer is in flight makes one transfer pending, which starts when the current one completes and
carries the values of that moment and every init request written since.

A transfer is not complete when the handshake ends, because a reset of ``clk_core`` alone can clear the word just after the
``clk_core`` side took it. The ``clk_core`` side therefore keeps a flag that its reset sets and that taking a word clears, and sends
it with every status snapshot. After the handshake the ``pclk`` side waits for a snapshot requested after the acknowledge fell. If
the flag in it is 0 the transfer is complete. If it is 1 the word was lost to a reset, and the ``pclk`` side sends the same word
again from its holding register. The transfer is complete in ``clk_core`` when that snapshot is copied there.
``STATUS.busy`` is 1 from the write of ``CTRL`` until the ``pclk`` side has taken the confirming snapshot, which is at most three
``pclk`` cycles after the copy, and while a transfer is pending.

The sequencer applies the last word taken at the next frame start, or at once while no scan runs. Init requests taken since the
last frame start are combined. Clearing ``CTRL.run`` ends the scan after the current frame. A stop and a restart taken before
the same frame start leave the scan running, with no initialisation frame.

Status travels the other way by a repeated snapshot. The ``pclk`` side requests, the ``clk_core`` side copies its counters into a
holding register and acknowledges, and the ``pclk`` side takes the copy. A snapshot is taken about every 12 ``pclk`` cycles. The
``pclk`` side sets ``STATUS.irq``, ``STATUS.init_done`` and ``STATUS.overrun`` when the delivered frame count, the
initialisation frame count or the dropped frame count is one more than in the previous snapshot.

Interrupt
---------

The interrupt ``irq_frame`` is a ``pclk`` register in ``tsc_apb_regs``, loaded at every edge with (``STATUS.irq`` and
``CTRL.irq_en``) or (``STATUS.overrun`` and ``CTRL.ovr_irq_en``). It therefore rises one ``pclk`` cycle after a complete frame
or a dropped frame is seen in a snapshot, if that source is enabled, and it stays 1 until software clears the sticky bit or the
enable. Where writes and events meet in one cycle, the sticky bits are resolved first (a set wins over a clear) and
``irq_frame`` follows them one cycle later, as the interface description gives case by case. The enables act in ``pclk`` at
once and do not wait for the configuration transfer that their ``CTRL`` write starts. Release 1.0 has no ``ovr_irq_en``, so its
``irq_frame`` is raised by a complete frame alone, and its ``ID`` reads 0x5453_4301 instead of 0x5453_4302.

Resets
------

``core_rst_n`` resets the ``clk_core`` domain of both levels and ``presetn`` the ``pclk`` domain. Each asserts asynchronously and
is released through a two-stage reset synchronizer. The top releases the partitions through its own synchronized reset, so all
four leave reset in the same cycle, two cycles after the top. The registers that drive SRAM enables and output ports clear at the
first clock edge after the reset asserts, so that no SRAM access and no output changes between edges. The SRAMs keep their
contents through a reset.

============  ==================  ===========================================================================================
reset         minimum length      why
============  ==================  ===========================================================================================
core_rst_n    4 ``clk_core``      one edge clears the edge-cleared registers, two more flush the reset synchronizer
presetn       4 ``pclk``          likewise for the ``pclk`` domain
============  ==================  ===========================================================================================

A reset of ``clk_core`` alone stops the scan, clears the sequencer, the partitions' pipelines, frame assembly, the DMA and the
counters, ``FRAMES`` and ``TOUCH`` among them, and empties both banks. A frame partly sent on the stream is abandoned without ``dma_last``. The ``pclk`` registers keep
their values. A configuration transfer that is not complete is never lost: it is taken once the reset ends, or taken again if
the reset cleared it, so a scan that software had started restarts then, with an initialisation frame. A reset that asserts
while ``STATUS.busy`` reads 1 and more than three ``pclk`` cycles before it falls therefore never loses the word. A reset after
the transfer is complete clears the configuration with the rest of ``clk_core``, and the scan stays stopped until software writes
``CTRL`` again. Because a word can be sent twice, a scan may start, stop with the reset and start again. A status snapshot in flight completes with the copy of before
the reset, and the next one is marked as following a reset, so that the ``pclk`` side takes the cleared counters without raising
an event.

A reset of ``pclk`` alone clears the registers (``CTRL`` and ``STATUS`` among them), ``irq_frame`` and the handshakes on the
``pclk`` side, and ``pready`` stays 0 until the reset synchronizer has released. The scan goes on with the configuration that
``clk_core`` holds. A transfer in flight is either taken whole or not at all: the holding register keeps its value through the
reset, so that a request already seen by ``clk_core`` still finds the word it announced. The first snapshot after the reset primes the counters without raising an event.

Test modes
----------

=========  ===========  =========  =============================================================================================
mode       test_mode    scan_en    clocks
=========  ===========  =========  =============================================================================================
func       0            0          ``clk_core`` 8.68 ns and ``pclk`` 20 ns, asynchronous
capture    1            0          both 50 ns from the tester, one domain pulsed per capture cycle
shift      1            1          both 50 ns from the tester
=========  ===========  =========  =============================================================================================

``test_mode`` bypasses both reset synchronizers, so the reset ports reach the registers directly, and ``scan_en`` drives the test
enable of every clock gate. Each clock domain has its own chains, so no shift path crosses domains: two chains per partition
(``scan_in[2P+1:2P]``, ``scan_out[2P+1:2P]``), chain 8 for the top's ``clk_core`` registers and chain 9 for its ``pclk`` registers.
No chain ends on a synchronizer's first stage.

The functional handshakes do not protect the paths between the domains in capture, because a scan load sets any request and
acknowledge state. Each capture pattern therefore pulses only one of ``clk_core`` and ``pclk`` and holds the other low, and the
patterns are generated separately for each domain. The paths between the domains then need no timing in capture mode.

Physical design
---------------

.. include:: physical.rst
