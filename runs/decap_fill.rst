Decap fill of the partition (run decap)
=======================================

The routing stage fills the rows with plain fill cells, and its comment says that decap cells break Metal1 spacing on this
kit. No run had shown that, and the platform's own fill list puts the kit's decap cells first. Both levels therefore carry no
decoupling capacitance beyond what the logic cells and the grid give. This run tried the decap fill once on a copy of the
released partition (run ``final4``, ``build/tsc_rx/6_final.odb``) in a scratch folder. The released layout and the flow
scripts are unchanged.

Fill
----

An OpenROAD session read the technology, cell and SRAM LEFs and the released database, and replaced the fill with the
platform's fill list, largest cell first:

::

    remove_fillers
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

::

    [INFO DPL-0001] Placed 56386 filler instances.

``check_placement`` reported nothing. The 26,676 other instances, the routed nets and the supply wires of the DEF are
identical to the released ones. ``flow/gds.py`` wrote the GDS with the same arguments as ``make`` gives it for ``tsc_rx``
(213,432 via instances in the DEF and in the GDS, 205 cells).

==================  =======================  =======================
cell                released                 decap fill
==================  =======================  =======================
``sg13g2_fill_8``   31,437                   0
``sg13g2_fill_4``   6,443                    0
``sg13g2_decap_8``  0                        36,843
``sg13g2_decap_4``  0                        5,489
``sg13g2_fill_2``   7,633                    6,782
``sg13g2_fill_1``   8,159                    7,272
fill area           545,577 um2              545,577 um2
decap area          0                        507,773 um2, 41.3% of the core
==================  =======================  =======================

``sg13g2_decap_8`` is 3.36 um wide (7 sites) against 3.84 um for ``sg13g2_fill_8``, which is why it appears more often.
Decap cells take 93.1% of the fill area, and the core is 934.08 x 1,315.44 um (1,228,726 um2).

DRC
---

Both GDS files were checked with the kit's main rules, in deep mode on 4 processes of one thread each:

::

    run_drc.py --path=GDS --topcell=tsc_rx --run_mode=deep --mp=4 --density_thr=1 --no_density --disable_extra_rules

The run executed 592 rules in 35 tables and reported one rule violated on both files:

::

    ERROR   | Violated rules are : {'metal1_pin_Offgrid'}

=========================================  ====================  ====================
figure                                     released GDS          decap fill GDS
=========================================  ====================  ====================
markers                                    1,024                 1,024
``metal1_pin_Offgrid``                     1,024                 1,024
Metal1 rules (M1.a, b, e, f, g, i)         0                     0
every other rule                           0                     0
run time, peak memory                      695 s, 2.8 GB         703 s, 2.8 GB
=========================================  ====================  ====================

The two marker sets are identical, edge pair for edge pair. Every marker lies inside one of the two SRAMs, 512 in
``u_node_sram1`` and 512 in ``u_node_sram2``, on a vertex of the kit's own Metal1 pin shapes (layer 8/2). In the macro these
are 128 squares of 0.6 x 0.6 um in its bit-line driver cell ``RM_IHPSG13_1P_BLDRV``, which lie 1 nm off the 5 nm grid (for
example x = 235.351 um in the macro's coordinates), four vertices each. No marker lies in a decap, fill or logic cell, or
against a shape that the flow draws. These are the SRAM markers that the record Closure rebuilds lists for the top. The
partition's sign-off DRC reported none, because the SRAM cells of its layout carry no Metal1 pin shapes.

The decap fill therefore adds no marker under the kit's main rules, and the Metal1 spacing fault that the routing script's
comment gives as the reason for plain fill did not appear. The router draws no Metal1 wire in the partition, only the Metal1
landings of Via1 on cell pins, and the decap cells' Metal1 keeps its spacing to every one of them.

Capacitance
-----------

The Liberty views give the decap cells area and leakage only, with no pin capacitance. The figure per cell therefore comes
from the devices in the kit's CDL and its MOS models. The oxide capacitance is 3.9 e0 / ``toxo``, with ``toxo`` of 2.2404 nm
for the NMOS and 1.9704 nm for the PMOS in ``sg13g2_moslv_parm.lib``, which gives 15.41 and 17.53 fF/um2. Both devices are
biased in inversion, and their small-signal capacitance was simulated with ngspice and the kit's PSP models (AC at 1 MHz, the
cell's supply pin driven against its ground pin). It comes to 74% of the oxide figure, which leaves out poly depletion and the
depth of the inversion layer, so the simulated value is the one to use.

==================  ============  ============  ==========  =========  ==============================
cell                NMOS W x L    PMOS W x L    gate area   oxide C    simulated C, ss / tt / ff
==================  ============  ============  ==========  =========  ==============================
``sg13g2_decap_4``  0.42 x 1 um   1.0 x 1 um    1.42 um2    24.0 fF    17.1 / 17.9 / 18.6 fF
``sg13g2_decap_8``  0.84 x 1 um   2.0 x 1 um    2.84 um2    48.0 fF    33.8 / 35.5 / 36.9 fF
==================  ============  ============  ==========  =========  ==============================

The corners are ``mos_ss`` at 1.08 V and 125 C, ``mos_tt`` at 1.20 V and 25 C, and ``mos_ff`` at 1.32 V and -40 C.

The top was not filled. Its estimate comes from the same ``filler_placement`` run in memory on the released top database
(``build/tsc_top/6_final.odb``), which replaced its 1,377,269 um2 of fill by 105,071 ``sg13g2_decap_8`` and 2,823
``sg13g2_decap_4``. Nothing of it was written or checked.

=======================  ===========  ============  ========  ================
level                    decap cells  area (um2)    oxide C   simulated C, tt
=======================  ===========  ============  ========  ================
``tsc_rx``, one          42,332       507,773       1.90 nF   1.41 nF
``tsc_rx``, four         169,328      2,031,090     7.60 nF   5.62 nF
``tsc_top`` (estimate)   107,894      1,354,974     5.11 nF   3.78 nF
block                    277,222      3,386,064     12.71 nF  9.40 nF
=======================  ===========  ============  ========  ================

At the slow corner the block comes to 8.95 nF. For scale, the partition's sign-off power of 18.09 mW (typical corner) is
131 pC per cycle at 1.2 V and 115.2 MHz. Drawn from 1.41 nF alone, that would be a droop of about 93 mV. The decap cells
leak, by their Liberty views, 31.3 uW per partition at the typical corner (7.8 uW slow, 116.3 uW fast), against 7.3 uW of
leakage for the whole released partition, and about 210 uW over the block at the typical corner.

Not checked
-----------

- LVS. The decap cells hold devices, so the netlists that the flow writes without fill cells would have to keep them.
- Metal density, and the kit's extra DRC rules. The decap cells add Activ and GatPoly.
- The top with the new partition GDS, and the top's own decap fill, which was only counted.
- Antennas, timing, parasitics and IR drop were not run again. No net and no supply wire changed.

The flow is unchanged. Adopting the fill would mean changing the fill lists in ``flow/route.tcl`` and ``flow/eco_route.tcl``
and rebuilding both levels through sign-off.
