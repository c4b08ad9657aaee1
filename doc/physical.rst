Floorplan
~~~~~~~~~

The top is a rectangle of 2.2:1 with its long edges north and south. The four partitions stand in a row along the south edge, all in
orientation R0 with one pin order, and the ADC buses enter on the south edge under their partitions, from ``adc0`` in the west to
``adc3`` in the east, followed by the TX code and select. APB, the DMA stream, the clocks, the resets, the test ports and the frame
interrupt are on the north edge, APB in the west part, the DMA in the east part and ``clk_core`` at the centre.

The partition's size comes from its cell area. About 3,200 flip-flops (2,048 in the integrators, 512 in the magnitude buffer)
and 12,800 other cells come to about 0.42 mm2 after scan, tree and repair, and the two SRAMs add 0.16 mm2. At the required 53%
utilization that is about 1.09 mm2, so the first outline is 880 x 1,240 um. Inside it the two SRAMs stand as vertical strips,
turned a quarter (R90 and R270), at the west and east edges of the north half, with their pins facing the node update between them.
The ADC input, the mixers and the integrators fill the south half above the ADC pins. Signals route on Metal1 to Metal5, and Metal5
is the only signal layer that crosses an SRAM.

The top is 3,780 x 1,718 um (6.49 mm2). The partitions sit 30 um above the south edge, 30 um from the west edge and 40 um apart, and
a 110 um corridor east of ``u_rx3`` carries the TX outputs to their pins. The region north of the partitions is about 450 um tall.
The four frame SRAMs stand in R0 in two pairs either side of a central channel, pins facing south towards frame assembly. The
clock trunk, the oscillators and the sequencer use the central channel, the APB file is placed north-west of it and the DMA
north-east. Every top register that drives a partition or receives from one is placed by that partition's north edge.

These figures are the plan. The measured ones are in the run records.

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
most of the 0.8 ns goes to the derates and 0.35 ns is left to the tree. The top's own registers are balanced to the partitions'
latency as their timing views give it.

Power grid
~~~~~~~~~~

=========  ==============  ===============================================================================  =============
level      signal layers   grid                                                                             IR drop limit
=========  ==============  ===============================================================================  =============
tsc_rx     Metal1-Metal5   Metal1 rails, Metal5 and TopMetal1 straps, TopMetal1 supply pins; the turned     2.0%
                           SRAMs' Metal4 supply stripes joined from TopMetal1 by stacked vias
tsc_top    Metal1-TopMet2  Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 across the frame SRAMs'      1.0%
                           stripes, TopMetal2 joined to the partitions' TopMetal1
=========  ==============  ===============================================================================  =============

The drops of the two levels add, so together they stay within 3%. No TopMetal2 line is wider than 5 um, which keeps the kit's
wide-line spacing rule TM2.bR out of play.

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
``scan_in``, ``scan_out``   10 (shift)   0.0          20% of the 50 ns shift period, as at the top
==========================  ===========  ===========  ===============================================================

In ``capture`` and ``shift`` both clocks run at 50 ns, ``test_mode`` is 1, and ``scan_en`` is 1 in shift. Scan ports take 10 ns
each way at both levels.
