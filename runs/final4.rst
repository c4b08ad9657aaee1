Closure rebuilds (runs final3 and final4)
=========================================

Both runs are ``make signoff`` from an empty build folder, every level from synthesis to GDS with the engineering changes, on
8 threads a job (``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``). They judge the fixes made after run ``final2`` (see
the record Full rebuild at the closure): the partition's latency measured with the trunk's ``sg13g2_buf_16`` on its clock port,
the results' budget of 3.0 ns, the routing stage's hold margin of 0.08 ns, and ``make signoff`` building the top's views.

Run final3
----------

``final3`` ran at commit ded8fb5. Its partition and top reached GDS, and it was stopped there once the partition's sign-off
(``--release``, beside it) had found one miss:

::

    FAIL  electrical   25 of 28 items passed, 317 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_node_sram2/macro/A_DOUT[23] 64.45 fF (at most 64)

The partition's engineering change checked slew and capacitance on its first routing only, and the second routing lengthened
the SRAM's output net ``sram_read_data2[23]``. The top already checked its second routing on the extracted wires, with 6% of
margin, and buffered each net over a limit. The partition now does the same (commit 185eaa1). On final3's partition that check
finds exactly this net. Every other check of the partition passed: setup +0.798 ns, hold +0.064 ns at the fast corner (run
``final2``: -0.026 ns), 53.9% utilization, 18.1 mW.

The top of ``final3`` was extracted and timed flat with both levels beside the stopped make (``make flat-timing``, func at
the slow and fast corners). The partition's latency now matches flat timing, so the top's registers lie among the partitions'
flops, and the nominal skew over both levels fell from 0.373 to 0.231 ns:

::

    FLAT clock     group     pins early_min  late_max late_mean      skew  nom_skew  result
    FLAT clk_core  all      19368     2.856     3.400     3.272     0.544     0.231  PASS
    FLAT clk_core  top       2204     2.856     3.356     3.258     0.500     0.190  PASS
    FLAT clk_core  u_rx0     4291     2.882     3.378     3.265     0.496     0.183  PASS
    FLAT clk_core  u_rx3     4291     2.892     3.389     3.276     0.497     0.183  PASS

======================================  ==============  ==============
flat figure, func                       final2          final3
======================================  ==============  ==============
setup, slow corner                      +0.793 ns       +0.550 ns
hold, fast corner                       +0.008 ns       +0.046 ns
latest insertion with OCV               3.569 ns        3.400 ns
skew with OCV (limit 0.8 ns)            0.694 ns        0.544 ns
skew without OCV (limit 0.35 ns)        **0.373 ns**    0.231 ns
results' budget, least margin           **-0.203 ns**   +0.866 ns
======================================  ==============  ==============

The clock balance stage predicted 0.212 ns of nominal skew from the first routing, and flat timing read 0.231 ns after the
second. The top's own sign-off on final3 (beside the stopped make, with the partition judged only for its parasitics) passed
every timing, electrical, power, IR and bench check (setup +0.530 ns, hold +0.046 ns). It failed ``levels``, ``lvs`` and
``drc`` because no full run of the partition had judged its GDS: without one, sign-off checks inside the partition, and the
DRC deck then flags the pins of the partition's SRAMs as off the 5 nm grid (4,096 markers, all inside the kit's SRAM). With a
passing run of the partition, the top's sign-off leaves the partition's inside to that run, as in run ``eco``.
