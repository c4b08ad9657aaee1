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

Run final4
----------

``final4`` ran at commit 185eaa1 in 9,621 s (2 h 40 min) from an empty build folder, and passed every step:

::

    SIGNOFF PASS tsc_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS tsc_top: 30 passed; not applicable: lock, frozen, rebuilt, record
    signoff: no sign-off run or project check failed

The partition's second routing found its SRAM output over the limit once more and buffered it (``LIMITS
sram_read_data2[23]: driver RM_IHPSG13_1P_512x32_c2_bm_bist buffered``, then 0 nets). The partition's latency, measured as the
top's tree sees it, was 1.654, 1.730 and 1.837 ns (earliest, mean, latest), and the top's tree, routing and clock balance stage
came out the same as in ``final3`` (predicted nominal skew 0.212 ns). Both sign-off runs wrote their figures to
``runs/signoff.csv`` (``--record``).

==========================================  ====================  ======================  =====================
figure                                      limit                 tsc_rx                  tsc_top
==========================================  ====================  ======================  =====================
setup, worst mode and corner                slack >= 0            +0.799 ns               +0.532 ns
hold, worst mode and corner (fast)          slack >= 0            +0.064 ns               +0.046 ns
utilization                                 53% (partition)       53.9%                   76.9%
power, workload at typ                                            18.1 mW                 86.1 mW with the four
                                                                                          partitions
static IR drop, worse rail                  2% / 1%               0.053%                  0.105%
clock-pin slew at typ                       150 ps                62 ps                   53 ps
DRC (kit's main rules), LVS, antennas       clean                 clean                   clean
==========================================  ====================  ======================  =====================

The project's own checks in the same ``make signoff``:

===================  =========================================================================================  ======
check                figure                                                                                      result
===================  =========================================================================================  ======
check-xsim           four-state reset on the RTL and on both synthesised netlists, 0 unknown values              PASS
check-scan           all 10 chains shifted through the final netlists, lengths 2,144/2,145 (x4), 2,200, 379      PASS
flat-timing          every mode at slow and fast: setup +0.551 ns, hold +0.046 ns, insertion 3.396 ns, skew      PASS
                     0.540 ns with OCV and 0.228 ns without, every partition budget met in all four instances
test-flat-budget     the check passes ``res_*`` as constrained, fails the budget cut to 0.5 ns and an unread    PASS
                     line
ir-sum               VDD 0.146%, VSS 0.152% over both levels, against 3%                                          PASS
check-tm2            0 TopMetal2 lines within 5 um of a wide line for over 50 um                                PASS
test-tm2             the check keeps the passing lines and finds the failing pair                               PASS
check-channels       40.00 um channels, all partitions R0, utilization 53.94%                                   PASS
===================  =========================================================================================  ======

Flat timing over both levels, func at the slow corner:

::

    FLAT clock     group     pins early_min  late_max late_mean      skew  nom_skew  result
    FLAT clk_core  all      19368     2.856     3.396     3.270     0.540     0.228  PASS
    FLAT clk_core  top       2204     2.856     3.356     3.258     0.500     0.190  PASS
    FLAT clk_core  u_rx0     4291     2.882     3.378     3.265     0.496     0.183  PASS
    FLAT clk_core  u_rx1     4291     2.883     3.378     3.266     0.496     0.183  PASS
    FLAT clk_core  u_rx2     4291     2.898     3.396     3.284     0.498     0.183  PASS
    FLAT clk_core  u_rx3     4291     2.889     3.385     3.273     0.497     0.183  PASS
    FLAT pclk      all        379     0.882     1.058     1.009     0.176     0.079  PASS

The nominal skew of 0.228 ns lies 0.122 ns under the specification's 0.35 ns, more than the 0.06 ns that a second routing
moved the pin arrivals in run ``eco``. The four partitions' means lie within 0.019 ns of each other.

Partition budgets in the four positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Least margin of each group over every mode, the maximum at the slow corner and the minimum at the fast corner (ns):

::

    flat: instance group dir      max mode          min mode     result
    flat: u_rx0    adc   in     0.766 func        0.232 func     PASS
    flat: u_rx0    res   out    0.868 func        0.293 func     PASS
    flat: u_rx1    res   out    1.022 func        0.253 func     PASS
    flat: u_rx2    adc   in     0.785 func        0.221 func     PASS
    flat: u_rx3    cfg   in     0.745 func        0.319 func     PASS
    flat: u_rx3    res   out    0.869 func        0.345 func     PASS

The worst margin per group over the four instances: ADC +0.766/+0.221, broadcast (``ref``, ``seq``, ``cfg``) +0.745/+0.319,
results +0.868/+0.253, scan +0.971/+0.284 ns. The integration notes give every group and instance.

Hold at the partition boundaries, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst hold slack through each instance's ports at the fast corner in func (the same in capture and shift), run ``eco``
(before the trunk and the budgets of -0.2 ns) against run ``final4``, in ns:

==========  ============  ============  ============  ============  ============  ============  ============
instance    ADC in        ``ref`` in    ``seq`` in    ``cfg`` in    ``res`` out   scan in       scan out
==========  ============  ============  ============  ============  ============  ============  ============
``u_rx0``   0.076/0.357   0.074/0.518   0.093/0.660   0.085/0.666   0.323/0.443   0.435/0.554   0.404/0.681
``u_rx1``   0.096/0.357   0.177/0.494   0.172/0.642   0.095/0.638   0.143/0.299   0.487/0.736   0.252/0.520
``u_rx2``   0.112/0.344   0.180/0.502   0.171/0.627   0.103/0.629   0.113/0.352   0.518/0.703   0.228/0.528
``u_rx3``   0.109/0.350   0.234/0.547   0.205/0.698   0.098/0.602   0.308/0.570   0.392/0.657   0.384/0.624
==========  ============  ============  ============  ============  ============  ============  ============

The partition now repairs hold at its inputs down to -0.2 ns itself, so the least boundary hold rose from 0.074 to 0.299 ns.

Release
-------

The views were built from ``final4``'s databases with the hand-off steps of ``make views`` (those that need no flat timing
beside the top's sign-off run, the rest once ``make signoff`` had ended), and every view check passed:

::

    views: 259 netlist ports against 259 LEF signal pins
    views: tsc_top/tsc_top_slow.lib: clk_core insertion 2.847 to 3.077 ns rising
    views: tsc_top.gds: 214 structures, tsc_rx placed 4 times with 519853 elements
    views: PASS build/views
    views: PASS the check finds the pin of the wrong direction

``make liberty-vs-flat`` then gave the slow view 39 to 46 ps optimistic at ``adc0_data[0]`` and 43 to 49 ps pessimistic at
``dma_data[0]`` against flat timing.

The first ``signoff run signoff/tsc_top.toml --release`` on these databases (configuration of commit 185eaa1) failed its
release-only faults on the clean copy, before any fault was planted:

::

    error lef_pin_direction: the command fails without the fault: views: FAIL 10 faults in build/views
    error flat_source_latency: the command fails without the fault: make: *** [flow/checks.mk:31: flat-timing] Error 1
    note: the project is over 3 GB, so its copies lack 82 built files of over 1 MB; a fault's needs = [paths] adds some

The copies in which sign-off plants its faults leave out its own output folder, and past 3 GB every built file of over 1 MB
that no fault names. The view fault named only the folder, and the flat faults named files in sign-off's output folder. Commit
54023fd copies the sign-off netlists and slow parasitics that flat timing reads into ``build/checks/flat_inputs`` at ``make
views``, lets the faults time those copies, and names every large view. Nothing that a build or a sign-off figure depends on
changed. Both levels were then released again at commit 54023fd on the same databases:

::

    SIGNOFF PASS tsc_top: 31 passed; not applicable: lock, frozen, rebuilt
    SIGNOFF PASS tsc_rx: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every check of both levels passed, the release faults among them (7 of 7 at the top), and ``record`` found every main figure
within 2% of ``runs/signoff.csv``. As sign-off does for a release above 10,000 cells, the top's DRC ran the kit's main rules.

Kit's extra DRC rules on the released GDS
-----------------------------------------

The kit's DRC (``run_drc.py`` with its extra rules, ``--mp=4 --no_density``) was started on ``final4``'s top GDS (sha256
34418dbd...c76, the file that ``make views`` copies as ``tsc_top.gds``), outside the release configuration, at 03:23. Unlike
sign-off, it reads the kit's SRAMs as drawn and does not take the signed-off partition as a black box.

- It ended after 4,583 s (76 minutes, 8.1 GB peak), with one rule violated:

  ::

      Violated rules are : {'metal1_pin_Offgrid'}

- The 3,072 ``metal1_pin_Offgrid`` markers all lie inside SRAM macros, as a script over the marker database and both levels'
  DEF placements found: 2,048 in the four frame SRAMs of the top and 1,024 in the partition's two SRAMs, which repeat in each
  of the four instances. The kit's own Metal1 pin shapes of ``RM_IHPSG13_1P_512x32_c2_bm_bist`` lie 1 nm off the 5 nm grid
  (for example 2,890.169 um in x). These are listed misses; they are in the kit's macro, which sign-off takes as a black
  box, and in no shape that the flow draws.
- The extra rules (``sg13g2_maximal.drc``, deep mode, 76 minutes) and every other table of the main rules gave no marker.
