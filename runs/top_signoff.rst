First sign-off of the top and flat timing (run rel)
===================================================

Run ``rel`` built both levels from an empty build folder. The partition passed every sign-off check (``SIGNOFF PASS tsc_rx: 29
passed``). The hold margin of 0.15 ns everywhere that the partition's first sign-off seemed to ask for had taken it to 56.7% after
the tree, so the repair now adds 0.10 ns of hold uncertainty at the SRAM clock pins only, and the partition inputs that the top's
registers drive keep their 0.1 ns minimum in capture and shift. Hold then read +0.042 ns at the fast corner at 53.2%.

The top's run passed bench, coverage, mutants, gatesim, equivalence, structure, crossings, placement, macros, grid, routing,
antenna, power, IR drop, corners, slack and the constraint checks. Electrical failed::

    fail slew/func/slow_1p08V_125C: 12 pins over; worst u_dma/g_capture[2].u_capture_gate/gate_cell/GATE 3.61 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_ref_bcast/place2643/X 312.1 fF (at most 300)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[9]

The clock-gate enable is driven by a ``sg13g2_nor3_1`` 966 um away with no buffer: the gate was placed by its registers at the
SRAM pins and its enable logic stayed with the DMA's counters, and repair left the net alone. ``scan_in[9]`` is connected by the
stitch stage after ``buffer_ports``. LVS passed 11 of 12 items, the twelfth needing the partition's passing run, which ended after
the top's run had judged it. DRC had not finished after 40 minutes of the kit's extra rules on 7.4 mm2.

Flat timing first failed func at the slow corner by -1.228 ns on ``scan_en`` into the partitions' clock gates, because the script
read the func constraints without the held test pins that the sign-off configuration sets. With them it reads:

============  ==========  =========  ==============================================================
mode, corner  setup (ns)  hold (ns)  insertion and skew (slow, with OCV)
============  ==========  =========  ==============================================================
func slow     +0.209      +0.044     latest 3.843 ns, skew 0.952 ns over both levels (limit 0.8 ns)
func fast     +2.395      +0.003
capture slow  +3.003      +0.044
capture fast  +6.516      +0.003
shift slow    +3.003      +0.044
shift fast    +6.516      +0.003
============  ==========  =========  ==============================================================

The skew comes from the top's own registers, which arrive 2.89 to 3.71 ns, while each partition's arrive 3.13 to 3.84 ns
with 0.68 ns of skew inside it. The top's tree is balanced to the partitions' mean latency from their views, but its own
spread is 0.82 ns.
