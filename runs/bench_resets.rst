Configuration transfer across a core reset (bench run resets)
=============================================================

The first bench on the RTL passed nine of ten runs. The resets run swept a four-cycle ``core_rst_n`` over a configuration transfer,
and at 2 to 4 points in every sweep no frame started within 400 cycles of the release, although the transfer was in flight when
the reset asserted. The ``clk_core`` side had taken the word and raised its acknowledge, the reset cleared both one or two cycles
later, the ``pclk`` synchronizer still caught the short acknowledge, and the ``pclk`` side ended the handshake.

The fix confirms every transfer by a status snapshot. A ``clk_core`` flag, set by its reset and cleared by a taken word, travels
with each snapshot, and the ``pclk`` side keeps ``STATUS.busy`` until a snapshot requested after the handshake shows it clear. It
sends the word again otherwise.

=======================================================  ========  =====
sweep of a 4-cycle reset over a transfer (1.7 ns steps)  before    after
=======================================================  ========  =====
words lost to a reset before the acknowledge fell        52        0
bench runs passing                                       9 of 10   10 of 10
=======================================================  ========  =====

A reset within three ``pclk`` cycles of ``busy`` falling can still clear a confirmed word, as the specification states. The bench
accepts either outcome there.
