Release 1.1: the overrun interrupt on the routed top (runs eco11a to rel11)
===========================================================================

Release 1.1 adds ``CTRL.ovr_irq_en`` and raises ``irq_frame`` on a dropped frame, with ``ID`` at 0x5453_4302. It is made as an
engineering change on release 1.0's routed top (run ``final4``'s ``build/tsc_top/6_final.odb``) by ``make eco-route``, and
signed off by ``make eco-signoff``. The partition is release 1.0's. Four runs of the change stage decided its method.

Changed cones
-------------

``eco/overrun_irq/cones.py`` compared the release and patched netlists, both flattened, at every input of a register, clock
gate, macro and output port:

::

    cones: 9735 cells in the release netlist, 9717 in the patched one
    cones: 557 sinks differ in structure but not in simulation, proving them
    cones: 554 proved equal, 3 differ, 0 undecided
    cones: 9091 sink pins compared, 7 changed, 1 new cells

The changed inputs are the D pins of ``irq_frame``, ``prdata[0]``, ``prdata[1]`` (the new ``ID``) and ``prdata[9]`` (``CTRL``
bit 9), and the new register ``ctrl_ovr_irq_en_q``. ABC restructured the whole register file, so 557 inputs differ in
structure. A random simulation of 512 patterns misses the ``ID`` change, since a read of ``ID`` needs one address of 1,024, and
z3 settled the rest in under a second. The cones of the changed inputs hold 107 logic cells, most of them the address decode,
which the new netlist does not share with the old one.

Runs
----

``eco11a`` placed the cones and routed the touched nets in the routed top. The router started with 1,288 Metal1 spacing faults
on the clock nets, none of which the kit's rules or sign-off see:

::

    [INFO DRT-0199]   Number of violations = 1680.
    ...
    Viol/Layer      Metal1 Metal2 Metal3 Metal4
    Metal Spacing     1009    248     27      4

The clock nets carry a spacing rule (double spacing, default widths). Read back from the database, their tapered pin wires are
checked at the rule's spacing, and the router cleared the faults by routing the clock trunks again, ``clk_core`` included.
Sign-off's ``[frozen]`` check counted 942 nets rerouted, over the goal of 380 set from the patch's size, and the router also
writes back every net with a rule in another encoding, which counts as rerouted too.

``eco11b`` lifted the spacing rule for the router's session, kept a copy of every other net's wires and put all of them back
afterwards. The router had moved some neighbours to make room for the new wires, so putting those back shorted them:

::

    FAIL  routing      4 of 9 items passed
            fail rules/Short/Metal2: 198 ...
    FAIL  lvs          10 of 11 items passed
            fail shorts: 45 shorts ...
    FAIL  electrical   18 of 28 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst input2871/X 9 (at most 8)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: pwdata[2]

The stage now compares each held net's points, vias and patches with what the router left, puts the old encoding back only
where the shapes are the same, and keeps the router's wires where it moved a net. The fanout and port faults came from leaves
taken from a port's own net and from an input buffer already at eight readers. A leaf is now taken from the nearest copy with a
reader to spare, through buffers and the delay cells of hold repair, and a new buffer is put on the leaf's net where no copy has
one (``pwdata[1]``).

``eco11c``, in a scratch folder, passed routing, LVS, electrical and frozen, and the kit's DRC found one marker:

::

    fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net) ... 0.62 um' at (729.12, 1711.13)

A removed cell of the old cones had left two empty sites between a fill cell and a new cell. The sites of removed logic are now
filled again with the fill's gaps.

``rel11`` is ``make eco-signoff`` at the commit of this record, from release 1.0's databases:

::

    ECO eco_leaf_buffer_0 buffers pwdata[1], whose copies are all at the fanout limit
    ECO 30 cells of the old cones removed
    ECO u_apb_regs/ctrl_ovr_irq_en_q$_DFF_PN0_ stitched into chain 9 after u_apb_regs/amp2_q\[6\]$_DFF_PN0_
    CHAIN 8 flops 2200
    CHAIN 9 flops 380
    ECO round 1: 192 nets to route
    ECO round 1: 64 held nets moved by the router: ...
    ECO round 1: 631 held nets written in another encoding by the router, put back as they were
    ECO round 1: 147 fill cells under new cells
    ECO round 1: 175 fill cells in the gaps
    LIMITS 0 nets over a slew or capacitance limit with 6% of margin
    TIMING eco_check fast setup wns 2.562 tns 0.00 hold wns 0.046 tns 0.00 ns
    ECO u_ref_bcast/g_edge[2].ref_data_q[6]$_DFF_PN0_/SCD: hold slack 0.046 ns on a start path, left as released
    ECO round 2: 0 nets over a limit, 0 pins short of hold

The stage took 168 s on 8 threads. Sign-off:

::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 30 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS tsc_top_1_1: 32 passed; not applicable: rebuilt, record

``signoff run signoff/tsc_top_1_1.toml --release`` at commit 59e0497, on the same databases and views, with its own output folder:

::

    PASS  faults       7 of 7 items passed, 233 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tsc_top_1_1: 33 passed; not applicable: rebuilt

Release 1.0's top was released again at commit abea43a on run ``final4``'s databases, since flat timing, which its release
faults run, now takes the top sign-off's reference: SIGNOFF PASS, 32 passed, the release faults 7 of 7. CI (``.ci/run`` on a
clean clone with an empty HOME) passed at abea43a in 23 min 50 s and left its checkout unchanged.

Figures
-------

=====================================  ==============  ==============  ====================================
figure                                 goal            ``rel11``       note
=====================================  ==============  ==============  ====================================
cells added                            at most 324     109             107 cone cells, the register, a buffer
cells removed                          at most 324     30              the old cones
cells resized                          0               0
cells moved                            0               0
nets rerouted                          at most 380     286             192 touched, 64 neighbours, repairs
=====================================  ==============  ==============  ====================================

Sign-off of the top and flat timing over both levels, release 1.0 (run ``final4``) beside release 1.1 (run ``rel11``). Flat
timing of both releases refers the port budgets to the top sign-off's register (integration notes, section Reference of the
port budgets); on its earlier reference ``final4`` read +0.551 ns of flat setup.

=====================================================  ===================  ===================
figure                                                 1.0 (``final4``)     1.1 (``rel11``)
=====================================================  ===================  ===================
sign-off setup, slow, ns                               +0.532               +0.531
sign-off hold, fast, ns                                +0.046               +0.046
utilization                                            76.94%               76.95%
power at 115.2 MHz, top with partitions, mW            86.10                86.10
IR drop of the top, both rails                         0.105%               0.105%
wire length, um                                        1,191,156            1,199,025
flat setup, slow, ns                                   +0.532               +0.531
flat hold, fast, ns                                    +0.046               +0.046
insertion, latest with OCV, ns                         3.396                3.396
clk_core skew with OCV / nominal, ns                   0.540 / 0.228        0.540 / 0.228
pclk skew with OCV / nominal, ns                       0.176 / 0.079        0.186 / 0.088
APB input setup / hold, ns                             +4.564 / +0.134      +4.378 / +0.148
``irq_frame`` output setup / hold, ns                  +8.516 / +0.394      +8.522 / +0.392
least partition budget margin, max / min, ns           +0.745 / +0.238      +0.745 / +0.238
least boundary hold, fast, ns                          +0.299               +0.299
=====================================================  ===================  ===================

The partition budgets and the boundary hold are unchanged in every instance, since the change touches only the ``pclk``
register file. The new ``pclk`` sink raises that clock's nominal skew by 9 ps.

Not checked
-----------

- The router's 64 moved neighbours were not timed one by one. Sign-off and flat timing time every path of them.
- The kit's extra DRC rules were not run on the 1.1 GDS, as for 1.0 sign-off runs the main rules only.
