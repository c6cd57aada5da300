Read data registers of release 2.0 in the floorplan check
=========================================================

Each memory's read data registers (``rdata_q`` in the SRAM wrappers, loaded
from the macro's ``A_DOUT``) belong at the macro's pins, but the floorplan
check held only the self-test's compare registers there. The check gained the
item ``read data at pin rows``. It counts each wrapper's read data registers
against the macro's connected data outputs and measures the farthest one from
the pin edge, with the compare registers' bound of 120 um.

The distance is now also measured for a cell beside or behind its memory. It
used to be signed, so a register on the far side of the macro read as zero.
The compare item's figures on release 2.0 did not change with it.

Release 2.0
-----------

The check ran on copies of release 2.0's placed and routed DEFs, as
``make check_floorplan`` and ``make check_floorplan_final`` run it. Both
ended with exit status 1 on the new item alone, all 48 other items passing.
The placed DEF gave::

   FAIL  read data at pin rows  farthest read data register from its memory's pin edge (um), registers of data outputs: u_cov_nn0 126 (64 of 64), u_cov_nn1 59 (64 of 64), u_cov_yy0 295 (64 of 64), u_cov_yy1 53 (64 of 64), u_wgt_bank 54 (64 of 64), u_eig_bank 344 (64 of 64), u_smp_buf0 81 (32 of 32), u_smp_buf1 181 (32 of 32); at most 120.0 um; u_cov_nn0, u_cov_yy0, u_eig_bank, u_smp_buf1
   FLOORPLAN CHECK FAILED: 1 items

The routed DEF gave the same line.

.. list-table::
   :header-rows: 1

   * - memory
     - read data registers
     - farthest from the pin edge (um)
     - farthest compare register (um)
   * - ``u_cov_nn0``
     - 64 of 64
     - 126
     - 66
   * - ``u_cov_nn1``
     - 64 of 64
     - 59
     - 51
   * - ``u_cov_yy0``
     - 64 of 64
     - 295
     - 38
   * - ``u_cov_yy1``
     - 64 of 64
     - 53
     - 26
   * - ``u_wgt_bank``
     - 64 of 64
     - 54
     - 34 (38 routed)
   * - ``u_eig_bank``
     - 64 of 64
     - 344
     - 76
   * - ``u_smp_buf0``
     - 32 of 32
     - 81
     - 29
   * - ``u_smp_buf1``
     - 32 of 32
     - 181
     - 53

Release 2.0 misses the item on four memories. The eigenvector bank's
``rdata_q[0]`` stands at (1001.8, 718.2) um, in the opening between the two
top-row banks, 238 um below its bank's pin edge. The read data registers of ``u_smp_buf1`` stand north
of and beside the macro, away from its south pin edge. The release's sign-off
run met setup with these positions, and the slack of the read paths was not
looked at here. The placement is left for the next revision.

Bad input
---------

``make check_floorplan_moved`` moves ``u_cov_nn1.rdata_q[0]`` to
(1300, 1300) um in a copy of the placed DEF. On release 2.0's DEF it gave
exit status 1 and the line::

   FAIL  read data at pin rows  farthest read data register from its memory's pin edge (um), registers of data outputs: u_cov_nn0 126 (64 of 64), u_cov_nn1 1105 (64 of 64), u_cov_yy0 295 (64 of 64), u_cov_yy1 53 (64 of 64), u_wgt_bank 54 (64 of 64), u_eig_bank 344 (64 of 64), u_smp_buf0 81 (32 of 32), u_smp_buf1 181 (32 of 32); at most 120.0 um; u_cov_nn0, u_cov_nn1, u_cov_yy0, u_eig_bank, u_smp_buf1

A copy with one register of ``u_cov_nn1`` renamed out of ``rdata_q`` gave
``u_cov_nn1 59 (63 of 64)`` and ``u_cov_nn1 has 63 read data registers for
64 data outputs``. The item has not been seen passing on a layout, because
no layout of the design meets it yet.
