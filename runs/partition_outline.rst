Partition outline (runs route1 and route2)
==========================================

The first outline, 912.00 x 1,285.20 um, was sized for 53% on the placed cell area. The first routed partition (route1) read 56.9%:
the clock tree, hold repair and antenna repair added 49,500 um2 (11.2%) to the 442,100 um2 of placed cells. The requirement is the
partition's utilization, which sign-off reads on the routed layout, so the outline was sized again for 53% at the end of routing:
491,600 um2 of cells and 159,440 um2 of SRAMs need a core of 1,228,400 um2, which gives 944.64 x 1,330.56 um.

===========================  ======================  ======================
figure                       route1 (912 x 1,285)    route2 (945 x 1,331)
===========================  ======================  ======================
utilization, placed          52.5%                   49.0%
utilization, routed          56.9%                   53.1%
setup, slow, routed          +0.520 ns               +0.131 ns
hold, fast, routed           +0.051 ns               +0.051 ns
router markers               0                       0
antenna nets                 0                       0
detailed route time          925 s                   884 s
===========================  ======================  ======================

The longer wires of the larger outline cost 0.39 ns of setup in the flow's own estimate, and sign-off's extraction gave
+0.766 ns on route2 (run sign1). The floorplan check of CI now judges a placed partition on its cell area grown by the measured 11.2%.
The top's width follows from the partition's and grew by 4 x 32.64 um.
