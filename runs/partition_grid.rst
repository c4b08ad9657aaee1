Partition power grid (run P2)
=============================

The first partition grid had Metal5 straps only over the SRAMs, because pdngen stopped on straps across the standard-cell rows::

    [ERROR PDN-0179] Unable to repair all channels.

pdngen measures a strap's offset to its centre and starts each pair with the ground strap, so the 1.6 um Metal5 straps at an
offset of 5.00 um stood 0.20 um from a rail of the other net and left no room for the rail's stacked via to TopMetal1. pdngen
reported those rails as channels (PDN-0178) and could not repair them. Centring each strap in a row leaves 0.87 um to the rails
on both sides, and the grid builds at 1.6 um straps on a 45.36 um pitch.

The same run showed that ``check_power_grid`` alone had passed a grid in which 32 of the 36 ``VDD!`` stripes of one turned SRAM
had no via, since one joined stripe satisfies it. The TopMetal1 offset is now derived from the SRAM pin shapes, and a stage check
fails on any macro supply stripe without a via.

===================================  ===================  ===================
figure                               before               after
===================================  ===================  ===================
Metal5 straps                        over the SRAMs only  over the whole core
VDD! stripes of u_node_sram2 joined  4 of 36              36 of 36
Metal5 routing capacity              308,257              288,055
global-route overflow                0                    0
setup at detailed placement          +0.812 ns            +0.812 ns
===================================  ===================  ===================

IR drop was not measured in this run.
