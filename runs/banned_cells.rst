Banned instances in the frozen builds
=====================================

The late kit update bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_buf_1``, ``sg13g2_inv_1`` and ``sg13g2_sdfbbp_1``. The frozen flows use the
kit's own cell set, so the frozen databases hold real instances of them for the ECO to
replace. ``scripts/banned_cells.py`` counts them, and against a frozen database it
also counts the unbanned standard-cell instances that keep their master, location and
orientation:

.. code-block:: text

   openroad -python -exit scripts/banned_cells.py DATABASE [--frozen FROZEN] [--max-banned N] [--min-kept PERCENT]

Counts on the builds of this pass. Neither is yet the frozen database of record, since
neither level is signed off (README, Status).

.. list-table::
   :header-rows: 1

   * - database
     - sha256
     - standard cells
     - ``buf_1``
     - ``inv_1``
     - delay cells sd1, sd2
     - ``sdfbbp_1``
     - banned
   * - partition ``6_final.odb`` (commit c9a86fd)
     - ``fc4582817b2e``
     - 20,883
     - 2,362
     - 1,109
     - 0, 0
     - 0
     - 3,471
   * - top ``5_1_grt.odb`` (commit 7ea05c0 flow with the gating RTL, before detailed routing)
     - ``7bd70c31fdb6``
     - 17,146
     - 1,697
     - 1,766
     - 0, 0
     - 0
     - 3,463

Hold repair took ``sg13g2_dlygate4sd3_1`` and buffers rather than the two weakest delay
cells, and no register has both an asynchronous set and reset.

The script was seen to fail twice: on the top's ``4_cts.odb`` of a development build with
``--max-banned 0`` (3,208 banned instances, ``BANNED CELLS FAIL``, exit 1), and on the same
database against its own ``3_place.odb`` with ``--min-kept 95`` (44.89% kept, since the
clock tree moves cells, ``BANNED CELLS FAIL``, exit 1).
