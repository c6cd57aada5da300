review-02: second plan review cases on the frozen design
=========================================================

A second review of the plan gave four cases (R17 to R20 in "Design review").
Each was turned into testbench checks written from the revised "Interface"
and run on the frozen RTL of 669174b with the case files of that commit. The
frozen RTL has no ``wgt_ready``, so the run tied one to 1, which is what the
earlier interface said ("a read is never refused"). Further failures were
masked one at a time in a scratch copy of the bench, which is not kept, to
reach each case's own check.

Results on the frozen design
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Case
     - First failing check
     - Extent
   * - R20
     - ``BENCH FAIL reset_core: wgt_ready high while rst_n is low``, and
       ``wgt_ready high at edge 1 after rst_n rises``
     - Every run fails on it at its first reset, 0 of 12 runs pass
   * - R17
     - ``reg_ack changed at 85122.355 ns, 5.368 ns after a clk_reg edge as
       rst_n fell``
     - 12 changes between ``clk_reg`` edges in the 96-cycle sweep
   * - R18
     - ``group ear 0 bin 1 read at four consecutive edges mixes versions,
       mics 0 to 3 give nooo``
     - 133 mixed group reads over two rewrites. The single-word rule never
       failed, so only the group reads show the case
   * - R19
     - ``weights after a voiced first frame (Rnn zero): 512 weight reads
       wrong``
     - 128 wrong reads after an unvoiced first frame. ``collide`` also times
       out, because the unvoiced first frame writes zero weights, whose
       writes stall under reads on every cycle

Fix and result
--------------

The fixes are in the RTL, the model and "Interface" (commits ecc5327 and
22025b0). On the revised design every run passes but ``workload``, whose
frame time rose from 25,554 to 25,557 cycles. A group is now written only
once all four words are in the buffer, which delays the last write of a set
by three cycles. The recorded figure in the bench was raised to 25,557, and
the limits of 36,000 and 46,000 cycles are unchanged.

Six new planted faults, one or two a case, each fail the testbench on the
revised RTL (see the sign-off configuration). One check has not been seen to
fail: ``reg_ack`` rising between edges 1 and 3 after ``rst_n`` falls only for
a transfer the ``clk`` side can have answered. Its bound is conservative,
because the ports do not show when the ``clk`` side answered, and no fault
reaches it. No run covers the merged ``wgt_update`` that "Interface" allows
after reads on every cycle for longer than a frame.

A probe after the fix tried to make that check fail with the ``clk`` side
answering straight from the raw request, without its synchronizer. The
``reset_core`` run still passed. At the nominal clocks the access completes
long before the answer crosses back, and the clear after ``rst_n`` takes
priority over a late answer, so no acknowledge appears in the window. The
testbench therefore does not show a missing request synchronizer. The
sign-off command's crossings check judges that structure, but it was not run
on the probe.
