Full rebuild at the closure (runs final, final2, rxfix)
=======================================================

Run ``final2`` is ``make signoff`` from an empty build folder at commit 0e6439e, every level from synthesis to GDS with the
engineering changes, on 4 threads (``make -j2``, so that the top's synthesis and placement ran beside the partition's
routing). Run ``final`` had started the same way at commit 46fdaf5, before the clock balance stage could take buffers out
ahead of late leaves. It was stopped in the top's engineering change once its prediction of 0.261 ns nominal skew showed
the late leaves that ``final2`` now treats. The two builds have the same stamps up to the partition's routing and the top's
scan stitching, and the same figures up to the prediction of the top's engineering change.

Partition
---------

The partition's sign-off on ``final2``'s databases (``signoff run signoff/tsc_rx.toml --record``, configuration of commit
eb0ea30, which differs from 0e6439e only in the emptied pending list) passed every check but one::

    FAIL  slack        54 of 57 items passed, 455 s
            fail hold/func/fast_1p32V_m40C: -0.026402 ns (at least 0), ref_data[16] to u_input/references[16]$_DFF_P_/D;
            4 of 8703 endpoints miss, by 0.08647 ns in all
    SIGNOFF FAIL tsc_rx (not signed off): 28 passed; failed: slack

The new minimum budget of -0.2 ns on the broadcast inputs was met by the flow's hold repair on its own estimate, but sign-off
picks the reference register of the port delays on its own extraction, and that register clocked 0.07 ns before the input
register of ``ref_data[16]``. The input went straight from its port buffer to the register, with no hold delay.

The tree and routing stages now add 0.10 ns of hold uncertainty at the clock pins of the registers that data inputs reach, as
they already did for the SRAM clock pins (commit 4cf664b). Run ``rxfix`` rebuilt the partition alone with that flow, from
floorplan to GDS, on ``final2``'s synthesis, and timed it in sign-off (``--only timing``, every mode at both corners):

======================================  ==========  ==========
figure                                  final2      rxfix
======================================  ==========  ==========
setup, worst mode and corner            +0.793 ns   +0.785 ns
hold, worst mode and corner             -0.026 ns   +0.051 ns
utilization (routed)                    53.5%       53.7%
clock latency, mean (slow, nominal)     1.844 ns    1.844 ns
======================================  ==========  ==========

The partition's other figures on ``final2``: power 18.0 mW, IR drop, DRC, LVS, antennas, equivalence, crossings, the bench,
coverage and gatesim all passed.

Top
---

The top was built on that partition with the partition clock trunk. Its clock tree balanced in 16 rounds towards 2.882 ns,
and at global route setup was +0.237 ns and hold +0.034 ns, with no overflow and the four partition clock pins within 0.007 ns.
The clock balance stage on the extracted routes took out one balance buffer ahead of a late leaf, added 659 buffers on 411
leaves, and predicted a nominal skew of 0.220 ns over both levels. Its second routing repaired limits in three rounds (14, 1
and 0 nets) and ended with 0 router markers and 0 antenna nets.

Sign-off's extraction of the top (``--only parasitics``) and flat timing of both levels then ran beside the stopped make::

    FLAT clk_core  all      19368     2.875     3.569     3.282     0.694     0.373  FAIL
    FLAT clk_core  top       2204     2.973     3.569     3.366     0.596     0.270  PASS
    FLAT clk_core  u_rx0     4291     2.875     3.368     3.261     0.493     0.182  PASS
    FLAT clk_core  u_rx3     4291     2.888     3.383     3.275     0.495     0.182  PASS
    FLAT FAIL budgets: u_rx3 res output max overrun by 0.203 ns at u_rx3/res_valid

The four partitions now lie within 0.024 ns of each other, against 0.16 ns on run ``eco``. The miss moved to the top's own
registers: their latest arrival is 0.17 ns after the partitions' latest, so the second routing made the late leaves later than
the stage had predicted from the first routing. The same late capture of the results at the top overruns the results' setup
budget of ``u_rx0`` and ``u_rx3`` (-0.095 and -0.203 ns). Setup is +0.793 ns, hold +0.008 ns at the fast corner in every mode,
insertion 3.569 ns and skew with OCV 0.694 ns, all met. Every other budget group passes, the minima by at least 0.200 ns.

Not covered
-----------

``make signoff`` of ``final2`` was stopped once both levels had their GDS, because its sign-off and own checks could not
finish in the machine time available. Sign-off of the partition, extraction of the top and flat timing were run beside it on its
databases instead. The top's full sign-off and the own checks other than flat timing did not run. No full ``make signoff`` has
run with the partition's hold fix, so the design is not signed off.

Fixes after final2
------------------

==========  ==========================================================================================================
commit      change
==========  ==========================================================================================================
4cf664b     0.10 ns more hold margin at the registers behind the data inputs (the partition's hold miss; run ``rxfix``)
06b8bb4     ``flow/rx_latency.tcl`` drives the partition's clock port with the trunk's ``sg13g2_buf_16``. With the
            constraints' ``sg13g2_buf_4`` it had read the partition's latency 0.118 ns long (mean 1.844 against
            1.725 ns on final2's partition; earliest 1.764 against 1.646 ns, latest 1.946 against 1.828 ns), and the top,
            balanced to it, clocked its registers that much after the partitions' flops. On final2's top, the top's
            extraction and sign-off's read the partition clock pins alike (1.397 to 1.423 ns nominal), so the offset
            was in the latency alone. The clock balance stage, run again on final2's first routing with the new latency,
            took out six balance buffers ahead of late leaves, added 189 buffers and predicted 0.218 ns nominal skew
            (not routed).
06b8bb4     the results' output budget from 2.0 to 3.0 ns. ``res_valid`` enables the clock gate of the top's result
            registers, which sits ahead of its branch's balance buffers, so its clock arrives about 1.9 ns before the
            partition's registers. The partition drives every result from a register.
2bea1ed     hold margin on the global routes from 0.05 to 0.08 ns, since final2's flat hold was +0.008 ns on a scan path
            of the top (``u_frame_asm/g_port[0].data_q[4]`` to ``u_dma/g_capture[0].data_q[2]``)
ded8fb5     ``make signoff`` builds the top's views, whose netlist the scan check reads; the fault of the flat budget
            check finds the results' budget line at any figure
==========  ==========================================================================================================
