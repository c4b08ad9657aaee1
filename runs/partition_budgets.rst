Partition port budgets in flat timing (runs eco and final2)
===========================================================

The receive partition is signed off against the input and output delays of ``constraints/tsc_rx.MODE.sdc``, counted from
the mean clock arrival at its registers. The requirements ask for budgets that hold in all four placed positions. Until run
``eco`` no figure showed whether they do, since the partition's sign-off assumes them and the top's sign-off sees only the
partition's timing view.

Flat timing (``make flat-timing``) now measures, for ``u_rx0`` to ``u_rx3`` and each port group, the delay on the top's
side that a budget covers, in every mode, and fails where one is overrun. The budgets are read from the partition's
constraints of the same mode, so the check and the sign-off cannot disagree, and a budget line that the reader does not
take stops the step. A pin without a budget or without a constrained path fails too.

How the figures are taken
-------------------------

Each figure counts from the instance's own mean clock arrival in flat timing, over its 4,289 flops (the two SRAMs are left
out, as in the partition's sign-off). The partition's constraints name a reference register, and OpenSTA launches an input
from its late arrival for setup and from its early one for hold, and captures an output the other way round. The check
therefore takes the mean of the late arrivals or of the early ones on the same side:

==================  ==========  ================================================================================
figure              corner      measured as
==================  ==========  ================================================================================
input, maximum      slow        latest arrival at the pin, less the mean late clock arrival
input, minimum      fast        earliest arrival at the pin, less the mean early clock arrival
output, maximum     slow        clock period plus the mean early clock arrival, less the setup required time
output, minimum     fast        the mean late clock arrival, less the hold required time
==================  ==========  ================================================================================

A maximum meets its budget when it is no larger than the budget, and a minimum when it is no smaller. Required times are
taken without clock uncertainty, since both levels set the same figures. A partition pin is no timing node, so each figure
is read on the net's cells inside or outside the instance, on the safe side, by 1 to 5 ps on the pins checked by hand.

Before: run eco with the first budgets
--------------------------------------

On run ``eco``'s layout the first budgets (ADC 4.3 / 0.0 ns, broadcast 2.0 / 0.1 ns, results 2.0 / 0.0 ns, scan 2.5 / 0.0
ns in func, 10 ns each way in the test modes) did not hold. Worst margin in ns over func, capture and shift:

========  =====  ===  ===================  ===================
instance  group  dir  maximum, slow        minimum, fast
========  =====  ===  ===================  ===================
u_rx0     adc    in   **-0.765** capture   +0.042 func
u_rx0     ref    in   +1.460 func          **-0.039** func
u_rx0     seq    in   +1.615 func          **-0.014** func
u_rx0     cfg    in   +1.419 func          +0.017 func
u_rx0     res    out  +0.644 func          +0.163 func
u_rx0     scan   in   **-0.563** capture   +0.098 func
u_rx0     scan   out  **-0.377** capture   +0.296 func
u_rx1     adc    in   **-0.292** capture   +0.103 func
u_rx1     scan   in   **-1.005** capture   +0.207 func
u_rx2     adc    in   **-0.336** capture   +0.117 func
u_rx2     scan   in   **-1.035** capture   +0.246 func
u_rx3     adc    in   **-0.865** capture   +0.071 func
u_rx3     scan   in   **-0.681** capture   +0.184 func
u_rx3     scan   out  **-0.130** capture   +0.278 func
========  =====  ===  ===================  ===================

The rows left out passed. In func alone the ADC maxima read +0.135, +0.608, +0.564 and +0.035 ns against the budget of 4.8
ns that replaced 4.3 ns, that is -0.365, +0.108, +0.064 and -0.465 ns against 4.3 ns.

Causes:

- ADC inputs, maximum. The top's hold repair had placed a delay cell of about 0.62 ns (``sg13g2_dlygate4sd3_1``) on three
  of the 25 bits of ``adc0`` and of ``adc3``, against the partition's hold needs at its pins. Worked for
  ``u_rx0/adc_data[15]`` in func: the top's 3.9 ns counts from the late arrival at its reference register, 3.787 ns; the port
  adds 0.003 ns, the delay cell ``hold3866`` 0.615 ns, the port buffer 0.147 ns and the wire 0.001 ns, so the data arrives at
  8.453 ns, which is 4.665 ns after the mean late clock arrival of ``u_rx0`` (3.788 ns).
- ``scan_in``, maximum. The top's port buffers are ``sg13g2_buf_1`` and drive the partition pins across the top region,
  0.80 ns to ``u_rx1``.
- Capture and shift. The partition took the tester's 10 ns at its own pins, the same figure that the top takes at the
  block's pins, which left nothing for the top's wires and buffers.
- Broadcast minimum. The top's broadcast registers by the north edge clocked before the latest instance's registers.

Change
------

The budgets and the partition were changed together (see the specification, section Port budgets), and the partition is
built and signed off again with them in the next full rebuild:

- Every minimum is -0.2 ns in every mode. The partition repairs that hold itself, so the top's hold repair has no reason to
  put a delay cell on a path into a partition, and every instance sees the same paths.
- The ADC maximum is 4.8 ns: the top's 3.9 ns, 0.4 ns of wire and buffer, and 0.5 ns for the clock offset between the top's
  reference register and the partition's registers, since the ADC path has no top register.
- The scan maximum is 3.5 ns each way in func, for the top's 1.7 ns and up to 1.8 ns of its wires and buffers.
- In capture and shift every port takes 12 ns each way, the top's 10 ns and up to 2 ns of its wires.

After
-----

On run ``final2``, the first layout built with the new budgets (flat timing beside its stopped make, every mode), every group
passes in all four instances but one. The results' setup budget of 2.0 ns (now 3.0 ns) is overrun at ``u_rx0`` by 0.095 ns
and at ``u_rx3`` by 0.203 ns (``res_valid``). ``res_valid`` enables the clock gate of the top's result registers, which sits
ahead of its branch's balance buffers, so its clock arrives about 1.9 ns before the partition's registers. The partition drives
every result from a register, so the maximum went to 3.0 ns in the partition's constraints and sign-off configuration
(commit 06b8bb4), to be judged on the next full rebuild (the record Full rebuild at the closure). The least
margins of the other groups are +0.794 ns (ADC), +1.096 ns (broadcast) and +1.032 ns (scan), and every minimum passes by at
least 0.200 ns.

Test of the check
-----------------

``make test-flat-budget`` times func at the slow corner three times: on the constraints as they are, with the results'
setup budget cut to 0.5 ns, and with a budget line that the reader does not take. It passes only if the first passes the
results group in all four instances and the other two fail, and ``signoff`` plants the cut budget as the fault
``flat_budget_cut`` at a release.

Not covered
-----------

- In flat timing the top's constraints choose their reference register among the flops of both levels and the SRAMs, and
  before the parasitics are read, because sta has no block masters to leave out. On run ``eco`` it lay about 0.19 ns after
  the reference of the top's own sign-off, so flat timing counts the top's port delays that much later. The ADC budget's
  0.5 ns for the clock offset covers this.
- The hold figures through each boundary are printed to compare instances and have no limit of their own, since the whole
  design's hold already has one.
