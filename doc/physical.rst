Floorplan
~~~~~~~~~

The top is a rectangle of 2.2:1 with its long edges north and south. The four partitions stand in a row along the south edge, all in
orientation R0 with one pin order, and the ADC buses enter on the south edge under their partitions, from ``adc0`` in the west to
``adc3`` in the east, followed by the TX code and select. APB, the DMA stream, the clocks, the resets, the test ports and the frame
interrupt are on the north edge, APB in the west part, the DMA in the east part and ``clk_core`` at the centre.

The partition's size comes from its cell area at the end of routing. The plan's estimate of 0.42 mm2 of cells gave a first
outline of 880 x 1,240 um. The first synthesis at ``LANES`` = 2 has 21,081 cells (4,289 flip-flops, ABC's buffers left out) of
367,200 um2. After scan replacement and repair the placed cells cover 442,100 um2, and the clock tree, hold repair and antenna
repair bring them to 491,600 um2 in the routed partition, 11.2% more. With the two SRAMs (159,440 um2) the required 53% needs a
core of 1,228,400 um2, so the outline is 944.64 x 1,330.56 um, with a core of 934.08 x 1,315.44 um inside a margin of 5.28 um east
and west and 7.56 um north and south. A placed partition therefore reads about 49%, and the routed one 53%.

Inside the partition the two SRAMs stand as vertical strips, turned a quarter, flush with the west and east edges of the north
half: the first node SRAM in R90 and the second in R270, so that both pin edges face the node update between them. Standard cell
rows are cut 15.12 um around each SRAM. The ADC input, the mixers and the integrators fill the south half above the ADC pins.
Signals route on Metal1 to Metal5, and Metal5 is the only signal layer that crosses an SRAM.

The partition's pins lie on Metal4 at a pitch of 1.92 um. ``clk_core`` and ``core_rst_n`` sit at the centre of the north edge,
``adc_sync`` and ``adc_data[23:0]`` at the centre of the south edge. Every other port is on the north edge in one order, west of
the clock ``ref_data``, ``seq_*`` and ``cfg_*``, east of it ``res_*`` and the test ports. The order is written once, in the
floorplan script, and serves all four instances.

The top's width follows from the partition's: 30 um, four partitions of 944.64 um, three channels of 40 um and a 110 um corridor
east of ``u_rx3`` for the TX outputs come to 4,039 um, so the top is 4,038.72 x 1,833.30 um (7.40 mm2, 2.20:1). The partitions
sit 30.24 um above the south edge and 30.24 um from the west edge, on the row and site grid, and the channels between them carry no
cells. The region north of the partitions is 465 um tall.
The four frame SRAMs stand in R0 in two pairs either side of a central channel, pins facing south towards frame assembly. The
clock trunk, the oscillators and the sequencer use the central channel, the APB file is placed north-west of it and the DMA
north-east. Every top register that drives a partition or receives from one is placed by that partition's north edge.

Each ADC bus enters on Metal4 straight under the ADC pins of its partition, and the TX pins follow 20 um east of ``u_rx3``. The
frame SRAMs stand flush with the north edge of the core, 240 um apart across the central channel, with 20 um between the two of a
pair, and rows are cut 10.08 um around every macro. Timing and the other measured figures are in the run records.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the centre of the north edge. The top builds a balanced trunk on the upper layers to the four partition
clock pins and to its own register groups, and inside each partition the tree starts at its north-centre pin.

==========================================  =======  =======  =================
figure, slow corner                         limit    plan     plan with 5% OCV
==========================================  =======  =======  =================
insertion, top pin to partition clock pin            2.0 ns
insertion inside the partition                       2.0 ns
insertion, pin to any flop or SRAM clock    5.0 ns   4.0 ns   4.2 ns
skew over all flops and SRAMs of both       0.8 ns   0.35 ns  0.73 ns
levels
==========================================  =======  =======  =================

With OCV the skew is the latest late arrival less the earliest early arrival, ``4.2 x 1.05 - 3.85 x 0.95 = 0.75`` ns at most, so
most of the 0.8 ns goes to the derates and 0.35 ns is left to the tree. Of the nominal 0.35 ns the partition keeps 0.20 ns for
its own tree. The top's tree must bring the four partition clock pins within the rest, and the top balances its own registers
to the partitions' flops with a target of 0.32 ns, which leaves 0.03 ns for the difference between the measured partition
latency and flat timing.

The tree builder works on placement estimates, and the routed wires differ from them. In the first full run the top's registers
spread over 0.49 ns once extracted against 0.28 ns estimated, and the partitions' flops arrived 0.2 ns later than their timing
views said, so flat timing read 0.95 ns of skew. Each level is therefore balanced again after routing, in an engineering
change on the extracted wires (``flow/eco.tcl``):

- The routed level is extracted with the kit's rules and its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
  one, as sign-off does.
- At the top, the partitions' flops are placed at their clock pin's arrival plus the partition's own latency, which
  ``flow/rx_latency.tcl`` measures on the routed partition in the same way, not from its Liberty view.
- Every clock leaf whose earliest sink lies below the window that the budgets leave gets one or more buffers of its driver's size
  right after the driver. Leaves are only delayed, and the partition clock pins are left as the tree built them. What each buffer adds is measured on placement estimates before and after,
  and the leaf is given another where it still falls short.
- Nets over a slew or capacitance limit on the extracted wires get a strong buffer by their driver, and scan inputs that reach
  a flop straight from the pin get a buffer by the pin.
- The changed level is routed again from the start, in a folder of its own, since the detailed router cannot read back every
  wire that it wrote (DRT-1010 on pin access jogs).
- At the top, the routing session then checks the limits again on an extraction of its own (capacitance x1.19, 6% inside
  sign-off's scaling) and buffers the nets over them, up to three times, with their antennas. Extraction runs in a separate
  session, because inside the routing session it drops the router's patch wires.

Power grid
~~~~~~~~~~

=========  ==============  ===============================================================================  =============
level      signal layers   grid                                                                             IR drop limit
=========  ==============  ===============================================================================  =============
tsc_rx     Metal1-Metal5   Metal1 rails, Metal5 and TopMetal1 straps, supply pins on TopMetal1, the turned   2.0%
                           SRAMs' Metal4 supply stripes joined to TopMetal1 by stacked vias
tsc_top    Metal1-TopMet2  Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 across the frame SRAMs'      1.0%
                           stripes, TopMetal2 joined to the partitions' TopMetal1
=========  ==============  ===============================================================================  =============

The drops of the two levels add, so together they stay within 3%.

The partition's grid is built from the straps below. Offsets are measured from the west or south edge of the core to the centre
of the first strap, which is the ground strap of its pair.

===========  ===========  ========  ========  ========  ========  =====================================================
layer        direction    width     pitch     pair gap  offset    joined to
===========  ===========  ========  ========  ========  ========  =====================================================
Metal1       east-west    0.44 um   3.78 um             rows      TopMetal1, by stacked vias at every crossing
Metal5       east-west    1.60 um   45.36 um  2.18 um   1.89 um   TopMetal1, at every crossing
TopMetal1    north-south  2.20 um   75.60 um  2.28 um   30.35 um  supply pins, the SRAMs' Metal4 stripes by stacked vias
===========  ===========  ========  ========  ========  ========  =====================================================

Metal5 runs east to west in this kit, like the rails, so its straps lie between two rails and form a mesh with TopMetal1 over
the rows. Each strap is centred in a row, the ground strap in one row and the power strap in the next, which leaves 0.87 um to
the rail on either side. A strap nearer to a rail of the other net takes the room of that rail's stacked via to TopMetal1, and
pdngen then reports the unconnected rails as channels (PDN-0178) and stops with PDN-0179. The pitch is 12 rows, so every pair
sits in the same two kinds of row. Metal5 stops short of the SRAMs and leaves them free for signals, because over a turned
SRAM it would lie along the Metal4 stripes and block their vias.

The TopMetal1 offset is set by the grid script from the SRAM pins. A turned SRAM's ``VDD!`` stripes reach only 38.8 um in from
its pin edge, and the offset puts a power strap over that end of both SRAMs, with 4.2 um to spare. The script then requires a via
on every stripe of every SRAM supply pin, because ``check_power_grid`` passes as soon as one stripe of a pin is joined.

The top's rails also join TopMetal1 directly, with straps of 2.2 um at a pitch of 75.6 um, and its TopMetal2 straps are 4.0 um
wide at the same pitch. No TopMetal2 line is wider than 5 um, which keeps the kit's wide-line spacing rule TM2.bR out of play.

Port budgets
~~~~~~~~~~~~

The top's budgets are the requirements': ADC inputs 3.9 ns, TX outputs 3.5 ns, the DMA stream 4.7 ns each way, APB and
``irq_frame`` 10 ns, all in ``func`` and counted from the mean clock arrival at the port registers. Inputs are driven by
``sg13g2_buf_4`` and outputs carry 10 fF.

The partition's budgets follow from the top's placement and hold in all four positions, because every top register at a
partition boundary is placed by that partition's north edge and the ADC pins lie under the partition's south-centre pins.

==========================  ===========  ===========  ===============================================================
partition ports             max (ns)     min (ns)     derivation
==========================  ===========  ===========  ===============================================================
``adc_data``, ``adc_sync``  4.3          0.0          the top's 3.9 ns and 0.4 ns of wire and buffer from the south edge
``ref_data``, ``seq_*``,    2.0          0.1          clock to output of a top register (0.5 ns slow) and up to 150 um
``cfg_*``                                             of wire with one buffer (0.5 ns), with margin for skew between levels
``res_*`` (output)          2.0          0.0          setup of the top register by the north edge and the wire to it
``scan_in``, ``scan_out``   2.5          0.0          the top's 1.7 ns and up to 0.8 ns of wire and buffers from the north
                                                      edge, since the chains pass through the top without a register
==========================  ===========  ===========  ===============================================================

The scan ports have no function in ``func``, but the flow times them there because ``scan_en`` is left free. At the top they
take 20% of the period of the chain's clock, which is 1.7 ns for chains 0 to 8 on ``clk_core`` and 4.0 ns for chain 9 on
``pclk``.

In ``capture`` and ``shift`` both clocks run at 50 ns, ``test_mode`` is 1, and ``scan_en`` is 1 in shift. Every clocked port
then takes 20% of the tester period, 10 ns each way with a minimum of 0, at both levels. The partition's internal paths already
close at 8.68 ns, so the tester's budget leaves them more than 30 ns of slack.

The resets have no clock. ``core_rst_n`` and ``presetn`` are bounded by a maximum delay of 8.68 ns (one ``clk_core`` period)
from the pin, without clock latency, and have no hold check. They release through their synchronizers, so the bound only has
to keep the ``test_mode`` bypass of the synchronizers short enough for every register to leave reset on one edge. The flow reads
the ``func`` constraints with ``test_mode`` and ``scan_en`` free, so that it repairs hold on the shift paths, and bounds both
pins in the same way. Sign-off holds them at 0 in ``func``, as in functional operation.

Every path between ``pclk`` and ``clk_core`` has the same bound of 8.68 ns and no hold check. It ends at a synchronizer's first
stage, or at a register that takes a handshake-held word at least two ``clk_core`` cycles after the word has settled.
