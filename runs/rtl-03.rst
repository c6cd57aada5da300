RTL of revision 2.0: ECO 1 in the source and the memory self-test
===================================================================

ECO 1's three fixes were put into ``rtl/`` and its three tests into the
testbench as they were in its patches (commit ``0e0302a``). The memory
self-test followed: ``mwf_mem_test``, the test paths of the three SRAM
wrappers, ``MEMTEST`` in the register file, the clearing of the weight valid
flags and write buffer at the start, ``smp_ready`` held low and frame starts
stopped until the next core reset (commit ``29a1795``).

Synthesis
---------

``make synth`` of each commit, two solver multipliers:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - without buffers and ties
     - flops
     - worst slack, synthesis estimate
   * - release 1.0 (frozen)
     - 47,291
     - 44,983
     - 6,551
     - -
   * - ECO 1 in the source (``0e0302a``)
     - 47,433
     - 45,102
     - 6,553
     - -1.100 ns
   * - revision 2.0 (``29a1795``)
     - 48,786
     - 46,424
     - 6,720
     - -1.458 ns

The self-test adds 1,353 cells against the plan's 1,250 to 1,500:
``u_mem_test`` is 166 cells, and the wrappers grew from 76 to 213 cells
(256x32), from 183 to 194 to 291 to 303 (covariance banks), from 85 to 337
(``u_eig_bank``) and from 414 to 628 (``u_wgt_bank``). 167 flops are new:
23 in the controller, 7 in each wrapper's compare, 14 in each of the four
extra broadcast stages, and the 32 upper read-data bits of the eigenvector
and weight banks, which synthesis had removed as unread and which the
compare now reads. The worst synthesis paths before and after lie in the
solver multiplier and the update lane, which the change leaves alone, and no
test path is among the 40 worst, so the difference of 0.36 ns comes from
synthesis itself. The layout closes setup with more than 1 ns to spare
(record place-08).

Checks on the RTL
-----------------

``make formal`` (counter proofs of the register file with its new ports),
``make solver-unit`` (200 vectors at two and three multipliers) and the
four-state reset simulation of the RTL passed. The existing bench runs passed
but ``regs``, whose sweep of unused addresses began at 0x08, which is now
``MEMTEST``; the sweep starts at 0x09 since revision 2.0, as "Interface"
gives it.

A smoke run outside the testbench started the test through the register
port and polled ``MEMTEST``: ``DONE`` came 10,246 cycles after the edge of
``START`` with ``FAIL`` 0, the first access reached the covariance banks'
pins at S+4 and the distant memories' at S+5, and a bit forced in
``u_cov_nn1`` and one in ``u_smp_buf1`` set ``MEM_FAIL`` to 0x22. That run
is not part of the project; the testbench's self-test runs are recorded in
bench-03.
