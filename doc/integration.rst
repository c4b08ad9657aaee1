Integration notes
=================

Brill-TSC is delivered as the hardened top level ``tsc_top``, which contains the four placed copies of the receive partition
``tsc_rx``. You integrate it as one macro with the views that ``make views`` builds (GDS, LEF, Liberty per corner, netlist, SPEF
and SDC).

Clocks and resets
-----------------

``clk_core`` (115.2 MHz) enters at the centre of the north edge and ``pclk`` (50 MHz) beside it. The two are asynchronous. Both
resets assert asynchronously and must be held for at least four cycles of their own clock. The AFE capture logic and the SoC fabric
are balanced to the block's clock insertion delay of at most 5.0 ns.

Port timing
-----------

The port budgets of the requirements are met from the mean clock arrival at the port registers: ADC inputs 3.9 ns, TX outputs
3.5 ns, the DMA stream 4.7 ns each way, and APB with the frame interrupt 10 ns.

Software
--------

Program ``STEP``, ``FREQ1``, ``FREQ2``, ``AMP``, ``FILTER``, ``THRESH`` and ``VSTART``, then write ``CTRL`` with ``run`` set. The
first frame initialises the baselines, and every frame after it is streamed on the DMA interface and announced by ``irq_frame``.
Choose each tone frequency on the step's grid, ``FREQ = k x 2^(29 - s)``, and set D to the measured loop latency of the panel and
AFE.
