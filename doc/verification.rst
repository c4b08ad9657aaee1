Brill-TSC verification
======================

The function of Brill-TSC is verified by one self-checking testbench, ``tsc_tb`` in ``tb/tsc_tb.sv``, which instantiates
``tsc_top`` as ``dut`` and drives it only at its pins. An AFE model answers the drive pins with ADC words, an APB master
writes and reads the registers, and a stream sink takes the DMA words and compares each one with the frames of the
reference model. The same bench tests the receive partition, since all four instances of ``tsc_rx`` stand in it.

Reference model
---------------

``model/tsc_model.py`` follows the specification bit for bit: the sine table, the drive code, the window integration with
the reference phase index 8 N T + k, the magnitude, the node-update table with its widths, rounding and saturation,
initialisation frames and their triggers, and the word order of the stream. Run it on its own to check it against
hand-worked cases:

.. code-block:: sh

   python3 model/tsc_model.py

``model/tracking.py`` runs one quiet node for 4,000 frames and writes the tracking figures of the specification to
``runs/model_tracking.rst``.

Cases
-----

``model/gen_cases.py`` writes the inputs and the expected frames of every run into ``tests/cases``, about 1.2 MB in all. You
must run it again after any change to the model or to a run:

.. code-block:: sh

   python3 model/gen_cases.py             # every run
   python3 model/gen_cases.py sync        # one run

Each run has four files, all read with ``$readmemh``:

===============  ===========================================================================================
file             content
===============  ===========================================================================================
``NAME.prog``    the bench program: APB accesses, waits on frame, step and cycle, resets, DMA ready modes
``NAME.table``   one entry per frame start seen at the pins: s, D, FREQ1, FREQ2, A1, A2 and the AFE settings
``NAME.events``  AFE events: sync marks suppressed and restored, channel multiplexer slips
``NAME.expect``  the expected frames in delivery order, with the kind (delivered, abandoned by a reset, or
                 partition-symmetric) and masks
===============  ===========================================================================================

The generator also checks the model's own results for the cases that the design review names, for example that the ghost of
a touch appears at D = 0 and not at D equal to the loop latency, and stops with an error when one of them does not hold.
Under conducted noise at f1 alone it requires that every finger is flagged in every touched frame with both baselines held,
that the noise lifts f1 above minus the threshold under a finger at least once, that no other node is ever flagged, and that
a node whose f1 dips by twice the threshold at the onset of the noise raises its f1 variance past 1,024.

Three tests of ``node_limits`` cover the variance hold of the node update (specification, section Node update) and the
design review's cases H1 and H2. Each runs in a scan of its own with a threshold of 50 counts. Tests A and B run at kv = 2.
Test C runs at kv = 0, so the variance is the last square, and at kb = 15, so the baselines stay put under small residuals:

====  ======================================================  ======================================================
test  stimulus                                                checks
====  ======================================================  ======================================================
A     kb = 4. An initialisation frame and a quiet frame, a    every finger flagged from the third noisy frame on while
      finger 70 counts deep on four nodes, three frames of    it stays (a frame in which the noise cancels the finger
      noise of 120 counts at f1 on every node, two frames of  before f1 counts as disturbed may go unflagged), the f2
      a steady interferer in phase at f1 of 110 counts on     baseline of every finger equal to its value before the
      the four nodes, then two frames with the fingers        finger and the f1 baseline within thr / 2 of it, no
      lifted and the interferer still on                      finger flagged after the lift, no other node flagged.
                                                              The noise must lift f1 above -thr under a finger at
                                                              least once, and the interferer must keep f1 above -thr
                                                              under every finger
B     kb = 2. An initialisation frame, three frames of noise  no dipped node flagged from the seventh dip frame on, no
      of 120 counts at f1 on every node, two quiet frames,    other node flagged. V1 of every dipped node must still
      then a dip of 78 counts at f2 alone on eight nodes for  be above 1,024 at the start of the dip, and the dip must
      eight frames (an interferer against the drive)          lie below -thr in every dip frame
C     kb = 15, no noise or jitter. An initialisation          no dipped node flagged, no other node flagged. In both
      frame, a frame with a steady interferer of 20 counts    dip frames the interfered variance must equal its
      in phase at one frequency (f1 on two nodes, f2 on two   square (a step of 0, so it does not rise), lie between
      others), then two frames that add a dip of 80 counts    1,024 and 9,216 and exceed four times the other
      at the other frequency on the same nodes                variance on the upper bits, and every dip must lie
                                                              below -thr
====  ======================================================  ======================================================

The nodes of test C are chosen so that the interfered magnitude does not move when the other tone dips. The 8-bit sine
table leaks a few LSB from one tone into the other, and at about four nodes in five the step would not be exactly 0.

The leakage of tones off the grid (R13) is shown by the model alone: the magnitude of f1 spreads by 0.25% from step to step
with tones on the grid and by 65% with tones at 1.0 and 1.3 MHz. At the pins the first frame of a scan streams only zeros,
and a later frame repeats the same leakage, so the bench cannot show it.

Listed misses
-------------

A check that fails under the current node-update rule stands in ``LISTED_MISSES`` in ``model/gen_cases.py``, matched by the
start of its message. Its failure prints ``LISTED MISS`` and generation goes on. A listed check that passes, or that is never
reached, stops the generator, so you must remove its row when the rule or the stimulus changes. Two checks of
``node_limits`` are listed:

====================================  ==================  =======================================================
check                                 where               cause
====================================  ==================  =======================================================
weight of node 1307 stays near 10     noisy touch,        f1 counts as disturbed before the touch (V1 6,621
                                      second touched      against V2 296), so V1 takes the touch's square in the
                                      frame               held dip and the weight falls from 10 to 1, as the
                                                          variance row of the specification asks
test B: no dipped node flagged from   node 1959, every    the noise left the f1 baseline 384 (24 counts) above
the seventh dip frame on              dip frame           the quiet tone, and the flag holds that baseline. V1
                                                          then settles at the square of that offset, 9,216,
                                                          which is the (thr / 2)^2 level as compared on the
                                                          upper bits, so f1 keeps counting as disturbed while
                                                          the dip lasts (specification, section Node update,
                                                          the limits)
====================================  ==================  =======================================================

AFE model
---------

The AFE model keeps the ADC words small to store: it computes every sample from a few parameters per frame, and the
generator repeats the computation exactly. The tone amplitude of node n at frequency f, in ADC counts, is

``g = (((A_f x c_f(n)) >> 8) x scale_f) >> 8 + jitter_f(n) - touch_f(n)``, limited to 0 to 2,047,

where ``c_f(n)`` is a coupling from 160 to 223 drawn by a hash of n and f, ``scale_f`` is an 8.8 gain per frame, the jitter
is uniform within a given range per frame and node, and a touch changes one or both tones of a node by a given depth. A
negative depth raises the tone, as a steady interferer in phase with the drive does. The sample of channel c in cycle t is

``x = sat12(((g1 cos(P1) + g2 cos(P2)) >>> 7) + noise)``

with the phases of the drive L cycles earlier (L is the loop latency), the 8-bit table of the specification and a uniform
white noise. During the first S cycles of a row (the settling time, rows 1 to 31) the amplitudes are the mean of the old
and the new row. The noise and jitter come from a murmur3 finalizer of the frame's seed, the drive index and the channel, so
that no state has to be repeated. The channel multiplexer starts at pair 0 in the first word of each frame's first window
and marks pair 0 with ``adcK_sync``.

A frame can be marked partition-symmetric. Its couplings and jitter then depend on n mod 512 alone, so that all four AFE
slices send the same words when the frame has no white noise and no touch. The bench does not compare such a frame with the
model but checks that the four partitions' quarters of the stream are equal.

Checks in every run
-------------------

============================================  =================================================================================
check                                         rule
============================================  =================================================================================
stream content                                every word equals the model's frame, ``dma_last`` on word 1,023 only
stream idle                                   ``dma_data`` and ``dma_last`` are 0 while ``dma_valid`` is 0
frame in the bank                             the first word is offered by F + 256 N + D + 8 N + 64 (plus 8 cycles of read
                                              latency) whenever the stream was free
drive pins                                    ``tx_sel``, ``tx_code`` and ``tx_en`` in every cycle, from the drive formula
frame period                                  256 N cycles between frames of a scan, and no frame without an expected entry
scan restart                                  the first frame of a new scan starts no earlier than 256 N cycles after the
                                              previous frame start plus the amount by which D was lowered
scan start                                    a frame starts within 60 cycles after a ``CTRL`` write with run
outputs at edges                              ``dma_*`` and ``tx_*`` change only at ``clk_core`` edges, the APB outputs and
                                              ``irq_frame`` only at ``pclk`` edges, compared at the start of every time
                                              step of the bench (the RTL and the models have no delays of their own)
outputs in reset                              ``clk_core`` outputs are 0 from the first edge after ``core_rst_n`` asserts
APB                                           no wait states outside reset, ``prdata`` and ``pslverr`` 0 outside the access
                                              phase, ``pready`` 0 for two edges after ``presetn`` is released
counters                                      ``FRAMES`` and ``TOUCH`` against the model after each scan
============================================  =================================================================================

A run passes when its last line is ``BENCH PASS``. A mismatch prints the frame, the word, the node numbers, the seen and the
expected value, and the run ends with ``BENCH FAIL``. A watchdog ends a run after 3,000,000 cycles.

Runs
----

The runs are listed in the ``bench`` key of ``designs/tsc_top.json``. The cycle counts are those of ``clk_core`` at
8.68 ns. Together the twelve runs take 34 to 40.5 s of simulation in the sign-off, measured with four runs at a time at load
averages of 6 to 9, against the guideline of 40 s. The long run alone takes 10 to 11 s and ``node_limits`` 9 to 11 s. The
long run is kept at two frames because a frame after the first one of a scan is the only one whose stream shows the
arithmetic at N = 2,048.

===========  =========  ================================================================================  ============
run          cycles     stimulus and checks                                                               review
===========  =========  ================================================================================  ============
workload     101,062    6 frames at N = 64 with tones on the grid, noise, touches, tone amplitudes that   R2, R3, R7,
                        change every frame, random ``dma_ready``. Prints ``FIGURE frame_cycles`` and      R13, R14
                        ``FIGURE step_samples``. No software initialisation.
resets       428,328    ``core_rst_n`` while a frame streams (abandoned without ``dma_last``) and a       R1, R9
                        ``CTRL`` write in the first cycle after it, ``presetn`` at its minimum length
                        during a scan (registers back to reset values, scan goes on, first access
                        waits), both resets together, ``core_rst_n`` at its minimum length at random
                        points and at 16 points of the result cadence of the first row, ``core_rst_n``
                        at its minimum length swept in 5 ns steps over the whole time that
                        ``STATUS.busy`` is 1 and beyond, ``presetn`` swept in 14 ns steps over a
                        transfer, and a ``CTRL`` write held through ``presetn`` from the edge at which a
                        pending transfer starts, 200 points over clock phases and reset offsets, each
                        group timed by a scan from the pending transfer alone
apb          68,920     reset values, read back, unmapped, unaligned, read-only and STEP errors,
                        ``busy``, ``running``, ``init_done``, ``irq`` and W1C, ``irq_frame`` with
                        ``irq_en``, ID, back-to-back clears of ``irq`` while two frames complete, and
                        back-to-back reads of ``FRAMES``, ``TOUCH`` and ``STATUS`` while a snapshot
                        brings a new frame
long         1,050,306  2 frames at N = 2,048 with a tone amplitude change and touches                    R2, R3
sync         120,110    sync marks missing for 3,000 and 400 cycles (results exact), one multiplexer
                        slip (only that window is masked, the next frame initialises on request), and
                        sync marks missing from before a ``core_rst_n`` to the end of the next frame,
                        with partition-symmetric inputs
overrun      133,838    ``dma_ready`` low for three frame times, results of two partitions in one cycle,  R1, R15
                        frames 2 to 4 dropped, ``FRAMES`` and ``STATUS.overrun``, full-scale amplitudes,
                        known touches
config       133,852    every setting written at random cycles and within two cycles of step boundaries,  R6, R13, S4
                        a tone frequency change (the last row before it is checked), D raised and
                        lowered (the frame start waits for the difference), filter settings changed, two
                        transfers in one frame with combined init, and a restart with D lowered by 16
                        whose transfer arrives in the cycles just after the stop
frames       152,666    a single frame and a restart, full-scale amplitudes (saturating drive code),      R2, R14,
                        tone amplitudes that change every frame, both amplitudes lowered by 20% (the      R15, S5
                        next frame initialises, no node stays touched), N changed mid-scan, known
                        touches and the ``TOUCH`` count
node_limits  821,322    variance pairs (0, 0), (0, 1), (1, 0), (0, 0xFFFF), (0xFFFF, 0xFFFF), noise on    R4, R12, S2,
                        f2 alone, noise of 1, 2, 4 and 8 counts, baselines 10 counts above and below      H1, H2
                        (the offset halves every frame), a noisy touch (40 counts at f1, 4 at f2, 400
                        counts deep), conducted noise of 120 counts at f1 alone on every node from a
                        quiet start, then a finger 70 counts deep on eight nodes while the noise stays
                        (each flagged in both frames, no other node ever flagged). Then, at kv = 2,
                        test A (kb = 4): fingers on four nodes, noise at f1 that starts under them and
                        turns into a steady interferer, and the lift. Test B (kb = 2): a dip at f2
                        alone on eight nodes two frames after noise at f1 has ended. Test C (kv = 0,
                        kb = 15): a lone dip at one frequency beside a steady interferer at the other,
                        whose variance neither rises nor reaches (thr / 2)^2 (section Cases)
settle       106,067    loop latency 64 with a touch at D = 0 (ghost) and D = 64 (none), latency 40 with  R10, S1
                        settling 24 at D = 40 (no ghost on the row before)
bank_edge    117,488    power-up in test mode with both resets at their minimum length, then frames at    R1, R9
                        N = 64 that all stream the same words. The last word of the streaming bank is
                        held and accepted at an offset from the end of row 0's window of the frame that
                        needs the bank. The run searches for the first offset that drops the frame
                        (``FRAMES`` read after each try), repeats it until both banks were hit, and
                        requires the next frame to be written. ``FRAMES`` and ``TOUCH`` = 4 at the end
irq          117,790    ``ID`` and ``CTRL.ovr_irq_en`` read back, then ``dma_ready`` held low during a    R1, R15
                        scan of seven frames at N = 64 (frames 2 to 5 dropped), ``irq_frame`` against
                        the model's interrupt function before and after every ``CTRL`` and ``STATUS``
                        write, each enable alone and both, back-to-back clears of ``overrun`` while
                        frames drop, ``presetn`` at its minimum length while the pin is 1
===========  =========  ================================================================================  ============

The review cases R5, R8 and R11 concern the power grid, the clock tree and the outline, and are judged by the flow, sign-off
and flat timing rather than by this bench. S3 needs capture patterns, which have not been generated.

Timed cases
-----------

Some cases of the interface description ("Where requests meet") last a single cycle that the bench cannot see at the pins.
The bench aims at them by repeating an access at the shortest APB spacing (one access every two ``pclk`` cycles) over the
time in which the cycle must fall.

==================================  ==============================================  ==============================================
case                                stimulus                                        check
==================================  ==============================================  ==============================================
``core_rst_n`` while                ``STATUS`` read back to back from the ``CTRL``  busy 1 at the reset: a scan starts after it
``STATUS.busy`` is 1                write until 240 cycles after the reset, busy    and busy falls again. Busy 0: no scan starts
                                    at the reset taken from the last read sampled   and busy stays 0. Both outcomes are accepted
                                    before it                                       when busy falls within 5 ``pclk`` cycles after
                                                                                    the reset (3 by the specification, plus the
                                                                                    read spacing)
a write that clears a sticky bit    ``STATUS`` written with ``irq`` set, back to    ``irq_frame`` rises once for every frame that
in the cycle that sets it           back, while two frames complete, so that each   completes
                                    setting cycle meets a write with a chance of
                                    one half
a status read during a snapshot     ``FRAMES``, ``TOUCH`` and ``STATUS`` read in    ``FRAMES`` steps by one and never goes back,
                                    turn, back to back, while a frame completes     ``TOUCH`` is the old or the new frame's count
                                                                                    and never older than a ``FRAMES`` read before
                                                                                    it, ``running`` stays 1
a restart right after a stop        ``CTRL`` with run written 3 cycles before the   the frame starts no earlier than the end of the
                                    end of the last frame, with D lowered by 16,    last one plus 16 cycles (at ``pclk`` phases
                                    so that the transfer arrives just after the     0.4 and 13.3 ns it starts exactly then)
                                    stop decision
a ``CTRL`` write held through       ``STEP`` (s = 11), ``FREQ1``, ``FREQ2`` and     ``tx_en`` 0 until the held write takes effect
``presetn`` from the edge at which  ``AMP`` written, ``CTRL`` = 0 twice, then       at the third edge after the release, then a
a pending transfer starts           ``CTRL`` = 1 put on the bus just after an edge  scan with the reset values of the other
                                    12 to 21 cycles after the first write, and      registers (N = 64, no drive) within 60 cycles,
                                    ``presetn`` asserted 0.5 to 19.5 ns after that  ``CTRL`` reads 1, ``STEP`` reads 6 and busy
                                    edge for 12 cycles. 20 groups of ten points,    falls. The timed scan starts 320 to 470 ns
                                    each from both resets at one place of the       after the first write, so the pending transfer
                                    217-cycle pattern in which the clock phases     starts 13 to 20 cycles after it
                                    repeat. Each group first writes ``CTRL`` = 0
                                    and then 1 with no reset, and times the scan
                                    that the pending transfer starts
==================================  ==============================================  ==============================================

Of the 112 points of the ``core_rst_n`` sweep, 59 fall while busy is 1. At 18 of them busy falls within five ``pclk``
cycles after the reset and the word is lost (a scan starts, stops with the reset and does not start again). At the other 41
a scan starts after the reset. The bench does not check that a scan restarted after a reset begins with an
initialisation frame, since every restarted scan is cut by the next point of the sweep.

Within a group of the held write the pending transfer starts at the same edge, so exactly one of its ten points puts the
write there. A scan starts 61 to 70 ns after the edge at which its transfer starts, so the timed scan of a group tells that
edge to the cycle. On this RTL it lies 14 to 18 cycles after the first write. Of the 20 points at it, ``clk_core`` takes
the announced word after the edge that ends the write's setup phase at 7 and before it at 8, and at 5 ``presetn`` clears
the request before ``clk_core`` has sampled it. These counts were read from the RTL's own request and capture signals by a
probe outside the bench, which is not kept. The pins show the same in all three cases.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 in control logic and runs every run on each of them:

.. code-block:: sh

   signoff run signoff/tsc_top.toml --only design,bench,mutants

===========  =======  ==========  ==========  ========
draw         caught   equivalent  set aside   survived
===========  =======  ==========  ==========  ========
all          26       1           1           4
control      20       2           1           0
===========  =======  ==========  ==========  ========

A mutant proved equivalent, or set aside because it changes only an SRAM's idle pins, unused reads, the order of words or scan
mode, is drawn again in its place, so those columns come on top of the 30 and 20 that are judged.

The sync marks lost across a ``core_rst_n`` catch a reset synchronizer of one partition that releases a cycle early: that
partition's channel-pair counter then runs one pair ahead of the others, and its quarter of the next frame differs. Run
``bank_edge`` catches the control mutant in ``tsc_frame_asm.sv`` line 216, where a dropped frame's first result marks its bank
as filling: a first result in the very cycle that the last word of that bank is accepted then keeps the bank busy, and every
later frame is dropped. The drawn mutant affects bank 0 only, so the run hits the edge on both banks. The run finds the
offset by search (33 cycles drops, 32 writes on this RTL), so a change of the result latency of more than about 12 cycles
makes it fail with "bank edge not found" until the generator's starting offset is moved. The survivors change nothing that
the pins can show under the rules of the specification:

==========================================  ===================================================================================
mutant                                      why no stimulus at the pins shows it
==========================================  ===================================================================================
``tsc_sequencer.sv`` line 216, the window   ``seq_run`` then rises at a fresh start's decision rather than at its first window.
bridge also set at a fresh start            It only opens the clock gate of the broadcast registers early, which then load idle
                                            references. A partition starts a window only on ``seq_step``, which comes with the
                                            window itself, so the first window sees the same words.
``tsc_rx_node_update.sv`` line 99,          The node-word registers load in every phase of a node instead of one. The node
``at_capture`` stuck at 1                   SRAMs' outputs hold their words from the read to the write of the node, so the
                                            registers reload the same values until their last use.
``tsc_frame_asm.sv`` line 124, the result   The drawn mutant leaves the queue of partition 0 unreset. No result is pushed during
queue count not reset                       reset, and a queue pops on every edge while it holds an entry, with at most three. A
                                            reset lasts at least four edges in test mode and six in functional mode (four at the
                                            pin and two in the synchronizer), so the queue is empty when it ends. This holds
                                            only for resets of the specified length, which the sign-off's proof does not assume.
                                            A copy with all four queues unreset and started from all ones does fail (a wider
                                            fault than the drawn one).
``tsc_frame_asm.sv`` line 268, port 3 of    The fourth frame SRAM is read in every idle cycle at a held address. The stream
the frame SRAMs enabled for reads           takes that SRAM's data only in the cycle after the DMA reads it, so the extra reads
                                            reach no output.
==========================================  ===================================================================================

The partition's own sign-off (``signoff/tsc_rx.toml``) draws its mutants from the partition's RTL alone and passes its bars
with 29 of 30 and 16 of 20 caught on release 4.0's RTL. Its five survivors were all among release 3.0's eight; the draw
follows the RTL, so the other three were not drawn again. They have no better test yet and are listed here as a weakness;
only the node update's have been worked through:

=================================================  ============================================================================
mutant                                             note
=================================================  ============================================================================
``tsc_rx_node_update.sv``, ``at_square1`` stuck    the average unit then loads in every phase, the extra loads take baseline 2's
at 1 in ``average_load`` (two mutants)             operands, and the last result before the node's write-back is the same
``tsc_rx_magnitude.sv``, ``order_valid_q`` stuck   not worked through
at 1 in one buffer's clock enable
``tsc_clock_gate.sv``, an integrator bank's gated  not worked through
clock inverted at a magnitude buffer's gate
``tsc_rx_input.sv``, ``seq_run_q`` stuck at 1 in   not worked through
``window_start``
=================================================  ============================================================================

Running the bench
-----------------

The sign-off builds and runs the bench with Verilator:

.. code-block:: sh

   signoff run signoff/tsc_top.toml --only design,bench

To run one case by hand, build the bench with the SRAM behavioural model of the PDK (``FUNCTIONAL`` defined) and a model of
``sg13g2_slgcp_1``, then run it from the project root with ``+test=NAME``. ``+period_ns`` sets the ``clk_core`` period and
``+pclk_phase_ns`` the phase of ``pclk``. ``+dump=I`` prints every word of expected frame I beside the model's word.

Releases
--------

Run ``irq`` came with release 1.1, where the bench, the model and the cases were patches on release 1.0's, and release 2.0
has them in ``tb/``, ``model/`` and ``tests/cases``. On release 1.0's register file the run fails with 14 errors, among them
the ``ID`` read, bit 9 not read back, ``irq_frame`` not raised by ``overrun`` and no rise under the back-to-back clears.
Release 4.0 reads 0x5453_4340 from ``ID``, which every case that reads ``ID`` checks through the model.

Releases 1.0, 1.1 and 2.0 draw the same mutants, and the same four survive at the top (section Mutants). The mutant of
``tsc_ref_bcast.sv`` line 118, ``seq_run_q`` stuck at 1, changes only an SRAM's pins while idle, and sign-off sets it aside
in each. In a trial run of the
mutants on a scratch configuration without the top's ``patience = 3`` its proof ran out of time twice, so that mutant counted
as a survivor there (25 of 30); with the project's configuration it is set aside as in release 1.0.

Not covered
-----------

For ``presetn`` during a transfer the bench accepts both outcomes that the specification allows, and checks that a scan that
starts carries the whole new configuration. At a held write it cannot tell whether ``clk_core`` took the announced word or
none, since neither starts a scan. The bounds of the timed scan rest on the 61 to 70 ns from the start of a transfer to its
scan, which the specification does not give. SRAM pins are inside the design and are not checked at edges. The bench reads
``STATUS`` every two ``pclk`` cycles, so it cannot tell whether a word lost to a ``core_rst_n`` between three and five cycles
before busy falls breaks the rule of the specification. Clearing ``init_done`` or ``overrun`` in the cycle that sets them is
not aimed at, only ``irq``: run ``irq`` meets that case for ``overrun`` only by chance, with two dropped frames that each have
about an even chance of meeting a clear. An enable cleared in the cycle in which its sticky bit is set is stated in the interface
description but not aimed at by any run.
