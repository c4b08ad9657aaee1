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

``model/gen_cases.py`` writes the inputs and the expected frames of every run into ``tests/cases``, about 1 MB in all. You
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
``NAME.events``  AFE events: sync marks suppressed, channel multiplexer slips
``NAME.expect``  the expected frames in delivery order, with the kind (delivered, or abandoned by a reset) and masks
===============  ===========================================================================================

The generator also checks the model's own results for the cases that the design review names, for example that the
ghost of a touch appears at D = 0 and not at D equal to the loop latency, and stops with an error when one of them does not
hold.

AFE model
---------

The AFE model keeps the ADC words small to store: it computes every sample from a few parameters per frame, and the
generator repeats the computation exactly. The tone amplitude of node n at frequency f, in ADC counts, is

``g = (((A_f x c_f(n)) >> 8) x scale_f) >> 8 + jitter_f(n) - touch_f(n)``, limited to 0 to 2,047,

where ``c_f(n)`` is a coupling from 160 to 223 drawn by a hash of n and f, ``scale_f`` is an 8.8 gain per frame, the jitter
is uniform within a given range per frame and node, and a touch lowers one or both tones of a node by a given depth. The
sample of channel c in cycle t is

``x = sat12(((g1 cos(P1) + g2 cos(P2)) >>> 7) + noise)``

with the phases of the drive L cycles earlier (L is the loop latency), the 8-bit table of the specification and a uniform
white noise. During the first S cycles of a row (the settling time, rows 1 to 31) the amplitudes are the mean of the old
and the new row. The noise and jitter come from a murmur3 finalizer of the frame's seed, the drive index and the channel, so
that no state has to be repeated. The channel multiplexer starts at pair 0 in the first word of each frame's first window
and marks pair 0 with ``adcK_sync``.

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
scan start                                    a frame starts within 60 cycles after a ``CTRL`` write with run
outputs at edges                              ``dma_*`` and ``tx_*`` change only at ``clk_core`` edges, the APB outputs and
                                              ``irq_frame`` only at ``pclk`` edges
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
8.68 ns, and together the runs take about 30 s.

===========  =========  ================================================================================  ============
run          cycles     stimulus and checks                                                               review
===========  =========  ================================================================================  ============
workload     133,825    8 frames at N = 64 with tones on the grid, noise, touches, tone amplitudes that   R2, R3, R7,
                        change every frame, random ``dma_ready``. Prints ``FIGURE frame_cycles`` and      R13, R14
                        ``FIGURE step_samples``. No software initialisation.
resets       394,545    ``core_rst_n`` while a frame streams (abandoned without ``dma_last``) and a       R1, R9
                        ``CTRL`` write in the first cycle after it, ``presetn`` at its minimum length
                        during a scan (registers back to reset values, scan goes on, first access
                        waits), both resets together, ``core_rst_n`` at its minimum length at random
                        points and in each cycle of the result cadence of the first row, and each reset
                        at its minimum length swept in 7 ns steps over a configuration transfer
apb          36,109     reset values, read back, unmapped, unaligned, read-only and STEP errors,
                        ``busy``, ``running``, ``init_done``, ``irq`` and W1C, ``irq_frame`` with
                        ``irq_en``, ID
long         1,050,306  2 frames at N = 2,048 with a tone amplitude change and touches                    R2, R3
sync         101,062    sync marks missing for 3,000 and 400 cycles (results exact), one multiplexer
                        slip (only that window is masked, the next frame initialises on request)
overrun      133,838    ``dma_ready`` low for three frame times, results of two partitions in one cycle,  R1, R15
                        frames 2 to 4 dropped, ``FRAMES`` and ``STATUS.overrun``, full-scale amplitudes,
                        known touches
config       117,469    every setting written at random cycles and within two cycles of step boundaries,  R6, R13, S4
                        a tone frequency change (the last row before it is checked), D raised and
                        lowered (the frame start waits for the difference), filter settings changed, two
                        transfers in one frame with combined init
frames       218,203    a single frame and a restart, full-scale amplitudes (saturating drive code),      R2, R14,
                        tone amplitudes that change every frame, N changed mid-scan, both amplitudes      R15, S5
                        lowered by 20% (the next frame initialises, no node stays touched), known
                        touches and the ``TOUCH`` count
node_limits  351,857    variance pairs (0, 0), (0, 1), (1, 0), (0, 0xFFFF), (0xFFFF, 0xFFFF), noise on    R4, R12, S2
                        f2 alone, noise of 1, 2, 4 and 8 counts, baselines 10 counts above and below, a
                        noisy touch (40 counts at f1, 4 at f2, 400 counts deep)
settle       143,857    loop latency 64 with a touch at D = 0 (ghost) and D = 64 (none), latency 40 with  R10, R13, S1
                        settling 24 at D = 40 (no ghost on the row before), tones off the grid (leakage
                        shown by the generator)
===========  =========  ================================================================================  ============

The review cases R5, R8, R11 and S3 concern the power grid, the clock tree, the outline and the capture patterns, and are
covered outside this bench.

Running the bench
-----------------

The sign-off builds and runs the bench with Verilator:

.. code-block:: sh

   signoff run signoff/tsc_top.toml --only design,bench

To run one case by hand, build the bench with the SRAM behavioural model of the PDK (``FUNCTIONAL`` defined) and a model of
``sg13g2_slgcp_1``, then run it from the project root with ``+test=NAME``. ``+period_ns`` sets the ``clk_core`` period and
``+pclk_phase_ns`` the phase of ``pclk``. ``+dump=I`` prints every word of expected frame I beside the model's word.

Not covered
-----------

The bench does not restart a scan in the cycle after one ended, so the delayed start after a stop is not tested. A write
that clears a sticky bit in the cycle that sets it, and a status read during a snapshot, are not timed on purpose. For
``presetn`` during a transfer the bench accepts both outcomes that the specification allows, and checks that a scan that
starts carries the whole new configuration. SRAM pins are inside the design and are not checked at edges.
