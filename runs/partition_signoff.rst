First sign-off of the partition (run sign1)
===========================================

The first whole sign-off run of ``tsc_rx`` (route2's layout) passed design, bench, coverage, mutants, gatesim, equivalence,
structure, crossings, placement, macros, grid, routing, antenna, power, IR drop, DRC and LVS. Three checks missed::

    fail port_buffers: 113 ports meet logic with no buffer or pad between: cfg_base_shift[0], ...
    fail hold/func/fast_1p32V_m40C: -0.021112 ns, u_node_update/sram_write_data1[31]$_SDFF_PN0_/Q to u_node_sram1/macro/A_DIN[31];
         11 of 8703 endpoints miss
    fail hold/capture/fast_1p32V_m40C: ... 67 of 8703 endpoints miss, by 0.5407 ns in all

The flow placed no buffer at the ports, since every input goes straight to a register. ``buffer_ports`` now runs after global
placement and inserts 112 input and 27 output buffers. The hold misses at the SRAMs' data pins come from a flow margin of 0.05 ns
against sign-off's own extraction, and the further misses in ``capture`` and ``shift`` from the inputs, whose minimum delay there
is 0.0 ns against 0.1 ns in ``func``, the mode that the flow repairs. The hold margin of the tree and route stages is raised to
0.15 ns, which covers both.

===================================  ==========
figure (sign1)                          value
===================================  ==========
setup, func, slow                    +0.766 ns
hold, func, fast                     -0.021 ns
clock latency (mean), slow           1.976 ns
clock skew                           0.314 ns
power (workload)                     17.8 mW
IR drop                              0.05%
utilization                          53.08%
DRC markers                          0
===================================  ==========

The IR drop is fed over the partition's TopMetal1 supply pins across the whole core, as the top feeds them, so it is small.
The check record was not written, since the run did not pass.
