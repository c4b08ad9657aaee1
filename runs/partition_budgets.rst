Partition port budgets in flat timing (run eco)
===============================================

The receive partition is signed off against the input and output delays of ``constraints/tsc_rx.MODE.sdc``, counted from
the mean clock arrival at its registers. These budgets must hold in all four placed positions. Until this run no figure
showed whether they do, since the partition's sign-off assumes them and the top's sign-off sees only the partition's
timing view.

Flat timing (``make flat-timing``) now measures, for ``u_rx0`` to ``u_rx3`` and for each port group, the delay on the
top's side that a budget covers, in every mode. The budgets are read from the partition's constraints of the same mode, so
the check and the sign-off cannot disagree, and a budget line that the reader does not take stops the step. A pin without a
budget or without a constrained path fails, and so does an overrun. Run ``eco`` here means the databases now in
``build/tsc_rx`` and ``build/tsc_top``, with the parasitics that their sign-off runs extracted.

How the figures are taken
-------------------------

Each figure counts from the instance's own mean clock arrival in flat timing. This is the midpoint of the early and late
arrival at each of its 4,289 flops, averaged, with the two SRAMs left out as in the partition's sign-off. At the slow
corner the means are 3.607, 3.474, 3.431 and 3.513 ns for ``u_rx0`` to ``u_rx3``, and at the fast corner 1.490, 1.426,
1.411 and 1.461 ns.

==================  ==========  ================================================================================
figure              corner      measured as
==================  ==========  ================================================================================
input, maximum      slow        latest arrival at the pin, less the mean
input, minimum      fast        earliest arrival at the pin, less the mean
output, maximum     slow        clock period plus the mean, less the setup required time at the pin
output, minimum     fast        the mean, less the hold required time at the pin
==================  ==========  ================================================================================

A maximum meets its budget when it is no larger than the budget, and a minimum when it is no smaller. The margin is
positive when the budget is met. Required times are taken without clock uncertainty, because both levels set the same
figures (0.30 ns setup, 0.05 ns hold) and each subtracts its own. They keep the reconvergence credit of the clock path that
the two ends share. A partition pin is no timing node, so the latest arrival and the earliest required time are read on the
net's cells inside the instance, and the earliest arrival and the latest hold requirement on those outside. Each figure is
therefore on the safe side of the one at the pin, by the wire delay between the pin and that cell, which was 1 to 5 ps on
the failing pins checked by hand.

Results
-------

The step fails. Worst margin in ns over func, capture and shift, with the mode where it occurs:

========  =====  ===  ===================  ===================
instance  group  dir  maximum, slow        minimum, fast
========  =====  ===  ===================  ===================
u_rx0     adc    in   **-0.946** capture   **-0.032** func
u_rx0     ref    in   +1.280 func          **-0.113** func
u_rx0     seq    in   +1.434 func          **-0.088** func
u_rx0     cfg    in   +1.239 func          **-0.057** func
u_rx0     res    out  +0.464 func          +0.089 func
u_rx0     scan   in   **-0.743** capture   +0.023 func
u_rx0     scan   out  **-0.558** capture   +0.221 func
u_rx1     adc    in   **-0.465** capture   +0.031 func
u_rx1     ref    in   +1.410 func          **-0.018** func
u_rx1     seq    in   +1.398 func          **-0.011** func
u_rx1     cfg    in   +1.305 func          **-0.053** func
u_rx1     res    out  +1.091 func          +0.006 func
u_rx1     scan   in   **-1.178** capture   +0.136 func
u_rx1     scan   out  +0.031 capture       +0.080 func
u_rx2     adc    in   **-0.508** capture   +0.047 func
u_rx2     ref    in   +1.045 func          **-0.020** func
u_rx2     seq    in   +1.428 func          **-0.015** func
u_rx2     cfg    in   +1.389 func          **-0.044** func
u_rx2     res    out  +0.836 func          **-0.030** func
u_rx2     scan   in   **-1.207** capture   +0.176 func
u_rx2     scan   out  +0.086 capture       +0.067 func
u_rx3     adc    in   **-1.041** capture   **-0.002** func
u_rx3     ref    in   +1.073 func          +0.010 func
u_rx3     seq    in   +0.939 func          +0.006 func
u_rx3     cfg    in   +0.983 func          **-0.053** func
u_rx3     res    out  +0.555 func          +0.096 func
u_rx3     scan   in   **-0.857** capture   +0.111 func
u_rx3     scan   out  **-0.306** capture   +0.205 func
========  =====  ===  ===================  ===================

The minimum side reads the same in all three modes, and shift reads as capture at the slow corner, within 1 ps. In func
alone the maximum overruns only on the ADC inputs (-0.546, -0.065, -0.108 and -0.641 ns) and on ``scan_in`` of ``u_rx1``
to ``u_rx3`` (-0.378, -0.407 and -0.057 ns). Every group that the top's registers drive or capture (``ref``, ``seq``,
``cfg``, ``res``) has at least 0.46 ns of setup margin.

Hold through each boundary, the worst slack of the paths through an instance's pins of one group at the fast corner,
with uncertainty, is positive everywhere. It reads the same in all three modes (one path of ``u_rx2 seq`` reads 0.170 ns in
shift):

========  =========  =========  =========  =========  =========  =========  ==========
instance  adc in     ref in     seq in     cfg in     res out    scan in    scan out
========  =========  =========  =========  =========  =========  =========  ==========
u_rx0     0.076      0.074      0.093      0.085      0.323      0.435      0.404
u_rx1     0.096      0.177      0.172      0.095      0.143      0.487      0.252
u_rx2     0.112      0.180      0.171      0.103      0.113      0.518      0.228
u_rx3     0.109      0.234      0.205      0.098      0.308      0.392      0.384
========  =========  =========  =========  =========  =========  =========  ==========

The flat design therefore meets hold today, but the budgets do not guarantee it. The partition's own hold margin at these
pins covers what the budgets leave out, and either level can change its side without its own sign-off seeing the loss.

Two paths worked by hand
------------------------

Input ``u_rx0/adc_data[15]``, func, slow corner, falling edge. The top's 3.9 ns counts from the late clock arrival at the
reference register of its constraints, 3.787 ns. The port adds 0.003 ns, a hold delay cell that the top's repair placed
(``hold3866``, ``sg13g2_dlygate4sd3_1``) 0.615 ns, the port buffer ``input2741`` 0.147 ns and the wire to
``u_rx0/input5217/A`` 0.001 ns, so the data arrives at 8.453 ns. Less the mean of ``u_rx0`` (3.607 ns) this is 4.846 ns,
against a budget of 4.3 ns: margin 4.3 - 4.846 = -0.546 ns.

Output ``u_rx0/res_valid``, func, slow corner, falling edge. It is captured at the top by the clock gate of
``u_frame_asm/g_result[0]``, whose clock arrives early at 8.680 + 2.413 = 11.093 ns. With 0.100 ns of reconvergence credit
and 0.397 ns of gate setup, the gate's enable is required at 10.796 ns, and at the driver ``u_rx0/output5349/X`` 0.045 ns
earlier, 10.751 ns. The top thus puts 8.680 + 3.607 - 10.751 = 1.536 ns after the pin, against a budget of 2.0 ns:
margin +0.464 ns.

The hold side works the same way. At the fast corner ``u_rx2/res_valid`` is captured by ``u_frame_asm/g_queue[2].push``,
whose clock arrives at 1.546 ns, with a hold time of -0.105 ns. The data must stay until 1.441 ns, which is 0.030 ns after
the mean of ``u_rx2`` (1.411 ns). The top asks for an output delay of -0.030 ns where the budget gives 0.0 ns, so the margin
is -0.030 ns.

Causes
------

- ADC inputs, maximum. The specification's port budget table allows 0.4 ns for the wire and the buffer from the south
  edge. The top's hold repair placed a delay cell of about 0.62 ns on 3 of the 25 bits of ``adc0`` and of ``adc3``, and
  the top's constraints count the AFE's 3.9 ns from a late arrival of 3.787 ns, 0.18 to 0.36 ns after the instances'
  means. The partition pads the same inputs for hold on its own side.
- ``scan_in``, maximum. The top's port buffers are ``sg13g2_buf_1`` and drive the partition pins across the top region.
  The one to ``u_rx1`` takes 0.80 ns with a slew of 1.0 ns.
- Capture and shift. The partition takes the tester's 10 ns at its own pins, the same figure that the top takes at the
  block's pins, so the top's wire and buffers on the ADC and scan paths overrun it by 0.31 to 1.21 ns.
- ``ref``, ``seq`` and ``cfg``, minimum. The top's broadcast registers by the north edge are clocked before the instances'
  means. For ``u_rx0`` the register of ``ref_data[28]`` clocks early at 1.339 ns and its output changes at 1.477 ns, 0.013
  ns before the mean, where the budget assumes 0.1 ns after it. ``u_rx0`` is the latest instance, so it misses most.
- ``res`` of ``u_rx2``, minimum. The queue register of frame assembly is clocked 0.135 ns after the instance's mean, as
  worked above.
- ``adc`` of ``u_rx0`` and ``u_rx3``, minimum. The top counts the AFE's minimum of 0.0 ns from the early arrival at its
  reference register, and the earliest bit, one without a delay cell, reaches every instance at 1.458 ns. That is before
  the means of ``u_rx0`` (1.490 ns) and ``u_rx3`` (1.461 ns).

What the figures need, as measured in run eco and before any margin: ADC inputs at least 4.95 ns in func, ``scan_in`` at
least 2.91 ns, the tester ports in capture and shift at least 11.21 ns in and 10.56 ns out, and minimum budgets of at most
-0.013 ns on ``ref``, ``seq`` and ``cfg``, -0.032 ns on ``adc`` and -0.030 ns on ``res``. The alternative is on the top's
side: no hold delay on the ADC inputs, stronger scan input buffers, and the broadcast registers clocked no earlier than the
partitions' mean.

Not covered
-----------

- The partition's sign-off applies a ``-max`` delay from the late arrival at its reference register and a ``-min`` delay
  from the early one, which OpenSTA does for ``-reference_pin``. Alone at the slow corner these lie 0.11 ns after and 0.09 ns
  before its mean (0.04 and 0.05 ns at the fast corner). The figures above count from the mean, so they are stricter than
  the partition's own timing by that much.
- In flat timing the top's constraints choose their reference register among the flops of both levels and the SRAMs, and
  before the parasitics are read, because sta has no block masters to leave out. They chose
  ``u_rx0/u_node_update/magnitude1_q[0]``, whose midpoint is 3.607 ns, against 3.497 ns over all flops and 3.422 ns over
  the top's own, which the top's sign-off counts from. Flat timing therefore counts every top port delay about 0.19 ns later
  than the top's sign-off does. Counted from the top's own flops, the ADC maxima of ``u_rx1`` and ``u_rx2`` would pass and
  those of ``u_rx0`` and ``u_rx3`` would still overrun by about 0.36 and 0.46 ns (an estimate from these figures, not a run).
- The hold figures through the boundary are for comparison across instances and have no limit of their own, since the whole
  design's hold already has one. Only a group with no hold path through it fails.

Run time
--------

The whole step, stitching both corners and timing three modes at two corners with the existing checks and the budgets,
took 377 s with 4 threads (``make flat-timing FLAT_OUT=build/budget_dev/eco``), of which the budgets take about 10 s in
each session. Its existing figures are unchanged, with setup at +0.214 ns, hold at +0.024 ns, and the nominal skew of
0.351 ns that still fails as before.

``make test-flat-budget`` times func at the slow corner three times, on the constraints as they are, with the results
budget cut to 0.5 ns, and with a budget line that the reader does not take. Other groups overrun on the constraints as they
are, so the test judges the results group alone there. With the cut, the results group reads -1.036, -0.409, -0.664 and
-0.945 ns in ``u_rx0`` to ``u_rx3``. The test passed in 178 s::

    flat: FAIL budget line not read, .../unreadable_constraints/tsc_rx.func.sdc:39: expected {*}$CLOCK [-max|-min] NS PORTS: ...
    flat budget: PASS the check passes res_* as constrained, and fails the cut budget and the unread line
