Brill-TSC interface
===================

This is what you see of Brill-TSC at its ports and registers. The function behind it, with the formats of every arithmetic step,
is in the specification. All times are cycles of the port's clock, at the block's pins.

This description is of release 4.0. Release 3.0 differs in the low byte of ``ID`` and in the node update's variance hold: a
touched node loses its touch when conducted noise at one frequency starts while the finger is down, and after such noise
ends a lone dip at the other frequency is flagged as a touch for as long as it lasts. Release 2.0 differs further in two
faults: a ``CTRL`` write on the bus while ``presetn`` is asserted reloads the configuration holding register, so
``clk_core`` can take a word that no write completed, and the node update holds the variances only when both frequencies see
a touch, so a touched node with conducted noise at one frequency loses its touch whichever came first. Releases 1.0 and 1.1
have the same faults as 2.0, and 1.1 differs from 2.0 only in the low byte of ``ID``. Release 1.0 also has no ``ovr_irq_en``
in ``CTRL`` (bit 9 reads 0, so ``irq_frame`` is ``STATUS.irq`` and ``CTRL.irq_en`` alone). In release 4.0 a node whose one
frequency carries conducted noise relies on the other, whether the noise came before the finger or after it, within the
limits that the specification gives (section Node update).

Ports of tsc_top
----------------

===================  =====  ======  ==========  ==============================================================================
port                 dir    width   clock       function
===================  =====  ======  ==========  ==============================================================================
``clk_core``         in     1                   core clock, 115.2 MHz
``core_rst_n``       in     1                   core reset, active low, asynchronous assertion
``pclk``             in     1                   APB clock, 50 MHz, asynchronous to ``clk_core``
``presetn``          in     1                   APB reset, active low, asynchronous assertion
``adcK_data``        in     24      clk_core    ADC word of AFE slice K (K = 0 to 3): channel 2p in bits 11:0, 2p + 1 in 23:12
``adcK_sync``        in     1       clk_core    1 on the word of channels 0 and 1
``tx_code``          out    10      clk_core    drive code to the TX DAC, two's complement
``tx_sel``           out    5       clk_core    driven TX line
``tx_en``            out    1       clk_core    1 from a scan's first frame start to the end of its last frame, including a gap
                                                before a delayed frame start (``tx_sel`` 31 and ``tx_code`` 0 there)
``paddr``            in     12      pclk        APB address (byte address, word aligned)
``psel``             in     1       pclk        APB select
``penable``          in     1       pclk        APB enable (access phase)
``pwrite``           in     1       pclk        APB write
``pwdata``           in     32      pclk        APB write data
``prdata``           out    32      pclk        APB read data, valid in the access phase
``pready``           out    1       pclk        1 in the access phase, 0 while ``pclk`` logic is in reset
``pslverr``          out    1       pclk        error response, valid in the access phase
``irq_frame``        out    1       pclk        interrupt, (``STATUS.irq`` and ``CTRL.irq_en``) or (``STATUS.overrun`` and
                                                ``CTRL.ovr_irq_en``), from a register
``dma_data``         out    32      clk_core    stream word: nodes 2i (bits 15:0) and 2i + 1 (bits 31:16)
``dma_valid``        out    1       clk_core    word offered
``dma_last``         out    1       clk_core    1 on word 1,023 of a frame
``dma_ready``        in     1       clk_core    word accepted when both ``dma_valid`` and ``dma_ready`` are 1;
                                                ``dma_data`` and ``dma_last`` are 0 while ``dma_valid`` is 0
``test_mode``        in     1                   1 in capture and shift
``scan_en``          in     1                   1 in shift
``scan_in``          in     10                  chain inputs: 0 to 7 the partitions, 8 ``clk_core``, 9 ``pclk``
``scan_out``         out    10                  chain outputs
===================  =====  ======  ==========  ==============================================================================

Ports of tsc_rx
---------------

Every port of the partition is registered inside it. Signals at the partition's pins are aligned to the ADC word at its pins in
the same cycle.

=====================  =====  ======  ===========================================================================================
port                   dir    width   function
=====================  =====  ======  ===========================================================================================
``clk_core``           in     1       core clock
``core_rst_n``         in     1       the top's synchronized core reset
``adc_data``           in     24      ADC word, as ``adcK_data``
``adc_sync``           in     1       as ``adcK_sync``
``ref_data``           in     32      references for the ADC word of this cycle: cos f1 (31:24), sin f1 (23:16), cos f2 (15:8),
                                      sin f2 (7:0), 8-bit signed each
``seq_step``           in     1       1 in the cycle of word 0 of a window
``seq_frame``          in     1       1 with ``seq_step`` on the first step of a frame
``seq_tx``             in     5       TX index of the window, valid with ``seq_step``
``seq_run``            in     1       1 from a scan's first window to the end of its last
``cfg_step_log2``      in     4       s, with N = 2^s, taken with ``seq_frame``
``cfg_var_shift``      in     4       kv, taken with ``seq_frame``
``cfg_base_shift``     in     4       kb, taken with ``seq_frame``
``cfg_threshold``      in     16      touch threshold, unsigned 12.4, taken with ``seq_frame``
``cfg_var_start``      in     16      start variance, 12.4, taken with ``seq_frame``
``cfg_init``           in     1       1 for an initialisation frame, taken with ``seq_frame``
``res_valid``          out    1       one result
``res_node``           out    9       16 T + c
``res_delta``          out    16      fused delta, 12.4 signed
``res_touch``          out    1       touch flag
``test_mode``          in     1       as at the top
``scan_en``            in     1       as at the top
``scan_in``            in     2       chain inputs
``scan_out``           out    2       chain outputs
=====================  =====  ======  ===========================================================================================

The configuration of a frame is taken at its first step and used for the whole frame, including the node update of row 31, which
runs during the next frame's first step.

APB protocol
------------

The register file is an APB slave with no wait states. ``prdata`` and ``pslverr`` are registered at the end of the setup phase and
valid in the access phase. An access is an error (``pslverr`` = 1) if its address is not one of the registers below, is not word
aligned, writes a read-only register, or writes ``STEP`` with s outside 6 to 11. An access in error changes nothing and reads 0.
While ``presetn`` is asserted, and for two ``pclk`` cycles after it is released, ``pready`` is 0 and no access completes.
An access on the bus then waits. It takes effect at the first edge after those two cycles and completes at the next.
Outside the access phase ``prdata`` and ``pslverr`` are 0.

Registers
---------

=========  ======  ======================================================================  =======  ===========
address    name    fields                                                                  access   reset
=========  ======  ======================================================================  =======  ===========
0x000      CTRL    0 ``run``, 1 ``init`` (reads 0), 8 ``irq_en``, 9 ``ovr_irq_en``         rw       0
0x004      STEP    3:0 s (6 to 11), 15:8 D (window delay)                                  rw       0x0000_0006
0x008      FREQ1   31:0 phase increment of f1                                              rw       0
0x00C      FREQ2   31:0 phase increment of f2                                              rw       0
0x010      AMP     8:0 A1, 24:16 A2                                                        rw       0
0x014      FILTER  3:0 kv, 7:4 kb                                                          rw       0x0000_0044
0x018      THRESH  15:0 touch threshold, unsigned 12.4                                     rw       0x0000_0320
0x01C      VSTART  15:0 start variance, 12.4                                               rw       0x0000_0010
0x020      STATUS  0 ``busy``, 1 ``running``, 2 ``init_done``, 3 ``overrun``, 4 ``irq``    r, w1c   0
0x024      FRAMES  15:0 delivered frames, 31:16 dropped frames                             r        0
0x028      TOUCH   11:0 touched nodes in the last delivered frame                          r        0
0x02C      ID      31:8 0x54_5343, 7:4 base revision, 3:0 metal revision                   r        0x5453_4340
=========  ======  ======================================================================  =======  ===========

``STATUS.busy`` is 1 from a write of ``CTRL`` until its transfer is complete, and while one is pending. A transfer is complete
when a status snapshot confirms it, at most 22 ``pclk`` cycles after the transfer starts, where no reset of ``clk_core``
intervenes. A transfer starts at the edge at which its write takes effect, or for a pending transfer at the edge after the one at
which the transfer before it completes. A write of ``CTRL`` made while a transfer is in flight is therefore complete at most 44
``pclk`` cycles after it takes effect. ``running`` is set when ``clk_core`` takes a word with run and cleared when the last window of the
scan's last frame ends. ``init_done``, ``overrun`` and ``irq`` are sticky and cleared by writing 1. ``irq`` is set when a frame is
complete in its bank, ``init_done`` when every node of an initialisation frame has been written, and ``overrun`` when a frame is
dropped. ``FRAMES``, ``TOUCH`` and the running bit come from the last status snapshot and show a change in ``clk_core`` at most 15
``pclk`` cycles after it, or after a reset of ``clk_core`` ends. The counters wrap.

``ID`` identifies the block and its revision. Release 4.0 reads 0x5453_4340, base revision 4 and metal revision 0. Releases
1.0, 1.1, 2.0 and 3.0 read 0x01, 0x02, 0x20 and 0x30 in the low byte. The base revision changes with a new set of base masks. Each bit of the metal
revision is driven by a tie cell of its own, with a tie cell of the other value placed beside it, so that a change made in the
metal layers alone also sets a bit of the metal revision by moving one net.

A write takes effect at the ``pclk`` edge that ends its setup phase, the edge at which ``prdata`` is registered. The sticky bits
change only at ``pclk`` edges, and a bit that a write clears in the cycle in which an event sets it stays set.

Configuration fields in ``STEP``, ``FREQ1``, ``FREQ2``, ``AMP``, ``FILTER``, ``THRESH`` and ``VSTART`` take effect only through a
write of ``CTRL``, which transfers them with ``run`` and ``init`` to ``clk_core``. The sequencer applies a transferred word at the
next frame start, or at once when no scan runs.

Interrupt
---------

``irq_frame`` has two sources, each with its own enable in ``CTRL``:

===================  ====================  ===========================================================================
source               enable                set by
===================  ====================  ===========================================================================
``STATUS.irq``       ``CTRL.irq_en``       a frame complete in its bank
``STATUS.overrun``   ``CTRL.ovr_irq_en``   a frame dropped because the DMA still streams the bank that it would fill
===================  ====================  ===========================================================================

``irq_frame`` is a ``pclk`` register. At each ``pclk`` edge it takes (``irq`` and ``irq_en``) or (``overrun`` and
``ovr_irq_en``) as these registers stood before that edge, so it follows them one ``pclk`` cycle later. If a write or an event
changes a sticky bit or an enable at edge E, ``irq_frame`` shows the result from edge E + 1 on. For a write, E + 1 is the edge
that ends its access phase. ``irq_frame`` is a level: it stays 1 until software clears the sticky bit that raised it or that bit's
enable, and it falls at E + 1 of the write that removes the last active source. An enable written as 1 while its sticky bit is
already set raises ``irq_frame`` at E + 1 of the ``CTRL`` write.

Every write of ``CTRL`` starts a configuration transfer, even one that changes only the enables, so the write that sets or clears
an enable must carry the ``run`` bit that the scan needs.

Where requests meet
-------------------

===================================================  ===================================================================
case                                                 outcome
===================================================  ===================================================================
results of two partitions for one frame SRAM in      both are written, the lower partition's first, one cycle apart;
one cycle                                            they are different words, so the order is free
a write of a configuration register during a         the staged register changes; the transfer in flight carries the
transfer                                             values of its start
a write of ``CTRL`` during a transfer                one pending transfer, which carries the values at its own start
                                                     and the init requests of every such write
several transfers within one frame                   the last one taken is applied at the next frame start; their init
                                                     requests are combined
a read of a status register during a snapshot        the value of the previous complete snapshot
the DMA still streams the bank that a new frame      the new frame is dropped whole, the dropped count and
would fill                                           ``STATUS.overrun`` are set, and the next frame tries the same bank
a frame complete while the DMA streams the other     the frame waits in its full bank and is streamed next
bank
a write that clears a sticky bit in the cycle that   the bit stays set. Where it is enabled, ``irq_frame`` is 1 from the
sets it (for example ``overrun`` and a dropped       next edge on, with no low cycle if it was 1, and rises there if
frame)                                               the bit was clear before
an enable written as 1 while its sticky bit is set   ``irq_frame`` rises at the edge that ends the write's access phase
both sources active, and one of them cleared by its  ``irq_frame`` stays 1 with no low cycle. It falls one edge after
sticky bit or its enable                             the write that also clears the other source
one write that clears both sticky bits or both       ``irq_frame`` falls at the edge that ends the write's access phase
enables
a write that clears an enable in the cycle in which  the bit is set, and ``irq_frame`` does not rise for it
its sticky bit is set
``presetn`` while ``irq_frame`` is 1, or while a     ``CTRL``, ``STATUS`` and ``irq_frame`` are cleared, and
sticky bit or an enable is being set or cleared      ``irq_frame`` is 0 from the first ``pclk`` edge after ``presetn``
                                                     asserts. A frame completed or dropped during the reset sets no
                                                     sticky bit, because the first snapshot after it primes the
                                                     counters. Both enables are 0 after the reset, so ``irq_frame``
                                                     stays 0 until software sets one and its source is set again
``core_rst_n`` while ``STATUS.busy`` is 1, more      the transfer is taken, or taken again, when the reset ends
than three ``pclk`` cycles before it falls
``presetn`` during a configuration transfer          the transfer is taken whole or not at all
``core_rst_n`` during a DMA frame                    ``dma_valid`` falls at the next ``clk_core`` edge and the frame
                                                     is abandoned without ``dma_last``
===================================================  ===================================================================

Timing at the pins
------------------

=====================================================  ===========================================================================
event                                                  cycle
=====================================================  ===========================================================================
frame start F                                          first cycle of ``tx_sel`` = 0 and ``tx_en`` = 1
``tx_sel`` = T                                         F + 8 N T to F + 8 N (T + 1) - 1
word k of the window of row T at ``adcK_data``         F + D + 8 N T + k
frame period in continuous scanning                    256 N cycles of ``clk_core``
first frame start after a ``CTRL`` write with run      within 20 ``clk_core`` cycles after the transfer completes
results of a frame in the bank                         before F + 256 N + D + 8 N + 64, where F is the frame's start
first word of a full bank on the stream                6 cycles after the frame is complete in its bank, if the stream is free;
                                                       then one word in every cycle while ``dma_ready`` is 1
=====================================================  ===========================================================================
