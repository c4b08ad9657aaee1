Clock balance after routing (run eco)
=====================================

Run ``rel`` met every timing figure but one: flat timing read 0.952 ns of skew with OCV against 0.8 ns. The top's own registers
arrived 2.89 to 3.71 ns and the partitions' flops 3.13 to 3.84 ns. Two causes were found in the extracted routes, neither of
which the tree builder can see on placement estimates:

- The top's own registers spread over 0.49 ns once extracted, against 0.28 ns estimated after the tree.
- The partitions' flops arrive about 0.2 ns later than their timing views say. The views come from nominal RC, while flat
  timing scales capacitance by 1.12 at the slow corner, and the partition's clock pin sees a slower slew at the top.

The partition's own nominal skew was 0.332 ns, which leaves nothing of the specification's 0.35 ns over both levels. Flat timing now
reports nominal skew beside the OCV figure, and it failed on run ``rel`` (0.393 ns after the first balance of the top alone).

Fix
---

A stage after routing balances each level on its extracted routes (``flow/eco.tcl``, described in the floorplan document under
"Clock tree"). It delays early clock leaves with buffers of their driver's size, buffers nets over a slew or capacitance limit,
and routes the level again from the start. The partition keeps 0.20 ns of nominal skew, and the top balances its registers to
the partitions' flops as ``flow/rx_latency.tcl`` measures them on the routed partition. At the top, the second routing broke
limits again on long nets (a DMA clock-gate enable, frame-SRAM data pins, two broadcast buffers), so ``flow/eco_route.tcl``
checks them on a separate extraction and buffers them in the routing session. Two attempts failed before that:

- Detailed routing in a new session on the routed database stopped with ``DRT-1010 Unsupported non-orthogonal wire`` on pin
  access jogs that the router had written itself. The changed level is therefore routed again from the start.
- Extraction inside the routing session drops the router's patch wires: sign-off then found 8,264 ``Min_Area`` markers on
  Metal2 to Metal4. The check now runs in a session of its own.

Run ``eco`` started from run ``rel``'s databases, whose stages up to routing have the same inputs, and ran the new stage on
both levels and everything after it.

Results
-------

==================================  ==================  ==================
figure                              run rel             run eco
==================================  ==================  ==================
partition clock leaves delayed                          69 (71 buffers)
partition skew, nominal             0.332 ns            0.171 ns
top clock leaves delayed                                282 (369 buffers)
flat skew with OCV (limit 0.8 ns)   0.952 ns            0.702 ns
flat skew nominal (spec 0.35 ns)    0.617 ns            **0.351 ns**
latest insertion with OCV           3.843 ns            3.870 ns
flat setup, func slow               +0.209 ns           +0.214 ns
flat hold, worst mode and corner    +0.003 ns           +0.024 ns
==================================  ==================  ==================

Both levels passed sign-off on their new routes: the partition with setup +0.707 ns and hold +0.043 ns (``SIGNOFF PASS
tsc_rx: 30 passed``), the top with setup +0.408 ns and hold +0.024 ns (``SIGNOFF PASS tsc_top: 31 passed``), including the
kit's main DRC rules (413 s) and LVS with the partition as a signed-off black box. The engineering change of the top took
51 minutes in all, with three rounds of limit repair (14, 2 and 0 nets) in its routing session.

Flat timing, func at the slow corner, per group::

    flat: clock     group     pins early_min  late_max late_mean      skew  nom_skew  result
    flat: clk_core  all      19368     3.168     3.870     3.672     0.702     0.351  FAIL
    flat: clk_core  top       2204     3.168     3.702     3.593     0.535     0.192  PASS
    flat: clk_core  u_rx0     4291     3.338     3.870     3.788     0.532     0.172  PASS
    flat: clk_core  u_rx1     4291     3.211     3.729     3.647     0.518     0.172  PASS
    flat: clk_core  u_rx2     4291     3.171     3.685     3.603     0.514     0.172  PASS
    flat: clk_core  u_rx3     4291     3.249     3.771     3.689     0.522     0.172  PASS

Skew with OCV is met. Nominal skew misses the specification's 0.35 ns by 1 ps, and the partitions alone already span 0.348 ns: the
top's tree, built again on the balanced partition's views, reaches ``u_rx0``'s clock pin about 0.16 ns after ``u_rx2``'s,
where run ``rel``'s tree had 0.04 ns between them. The stage balances the top's registers but not the partition clock pins.
Balancing those as well is the next step; it changes the engineering-change script that the partition also runs, so it needs
both levels to be built again.
