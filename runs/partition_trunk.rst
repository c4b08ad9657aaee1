Partition clock trunk (runs htree1 to htree3, final, final2)
============================================================

Run ``eco`` missed the specification's nominal skew of 0.35 ns over both levels by 1 ps. The partitions alone spanned 0.348 ns,
because the top's tree reached ``u_rx0``'s clock pin about 0.16 ns after ``u_rx2``'s. Each pin was driven by an
``sg13g2_buf_2`` that the tree's balancing had left there, and the second routing of the engineering change moved the pin
arrivals by up to 0.06 ns.

Fix
---

The tree builder no longer sees the partition pins. ``flow/cts.tcl`` takes them off the clock net before the tree is built
and lays a trunk of its own afterwards: a drop of ``sg13g2_buf_8`` from the clock port to a centre buffer 30 um above the
partitions, branches of equal length to the middle of each pair, and one more each to the pins, where an ``sg13g2_buf_16``
sits 15 um above the pin and drives it alone. The delay that balances the partitions against the top's registers goes on the
centre buffer's input, so all four pins share it.

Three trials ran the top from the clock tree on, on run ``eco``'s placed top and routed partition, in a scratch folder:

- ``htree1``: the pins lay within 0.013 ns at global route (run ``eco``: 0.050 ns). The tree had balanced the top's
  registers to the partition's timing view, whose internal latency (1.774 ns) is 0.21 ns below the routed partition's
  measured 1.982 ns. The engineering change then needed 1,407 buffers in four rounds and still predicted 0.341 ns. Stopped
  before its routing. The tree now balances to the measured latency.
- ``htree2``: the branch balance stopped at its 12-round limit 0.25 ns short, since each round adds one buffer of about
  0.09 ns and the top's registers need about 1.4 ns. Stopped after the tree. The limit is now 24 rounds.
- ``htree3``: the branches converged in 17 rounds, aimed 0.15 ns before the partitions' mean so that the late leaves
  start inside the window of the engineering change. The pins lay within 0.016 ns at global route. The change predicted
  0.376 ns, because two frame SRAMs and one DMA capture group ended 0.16 ns above the window, and the stage could only
  delay leaves. Stopped before its routing.

The clock balance stage now also takes balance buffers of the tree stage out ahead of a leaf that ends above the window,
where no sink behind the buffer falls below it. Run again on ``htree3``'s routed top, it took out five buffers (two
before each of the two SRAMs and one before the DMA capture group) and predicted 0.214 ns.

Results
-------

Run ``final2`` (``make signoff`` from an empty build at commit 0e6439e) built the top with the trunk on the partition with its
new budgets:

==========================================  ================  ================
figure                                      run eco           run final2
==========================================  ================  ================
partition clock pins, spread at global      0.050 ns          0.007 ns
route, nominal
balance buffers in the tree stage                             16 rounds
clock change: buffers added / taken out     369 / 0           659 / 1
clock change: predicted nominal skew        0.30 (target)     0.220 ns
flat nominal skew                           0.351 ns          **0.373 ns**
partitions' flops, spread of their means    0.185 ns          0.027 ns
==========================================  ================  ================

The trunk did what it was built for: the four partitions now lie within 0.024 ns of each other. The nominal skew still misses,
because the top's own latest registers arrive 0.17 ns after the partitions' latest once the top is routed a second time, where
the clock balance stage had predicted them inside the window. Closing it needs the stage to judge the late leaves on the
second routing, or the top's branches aimed further ahead of the partitions (see the record Full rebuild at the closure).

Not covered
-----------

The trials ran on run ``eco``'s routed partition, whose budgets were changed afterwards (see the record Partition port budgets in flat timing);
their figures serve only to compare versions of the top's tree.
