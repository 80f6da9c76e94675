Partition synthesis
===================

The first synthesis of the partition RTL ran through the ORFS flow in
``flow/rast_partition`` (``make part-synth``): Yosys with the slang front end, ABC's
area script at the slow corner, and the committed ``rast_pkg`` at a coalescing depth
of 8. Counts are from Yosys's ``synth_stat.txt``. Logic cells leave out the four
macros, the buffers that ABC inserts (the floorplan removes them, since
``REMOVE_ABC_BUFFERS`` is set) and the tie cells.

.. list-table:: Cell counts, run ``part-synth`` (1_synth.odb 03f30a75)
   :header-rows: 1

   * - count
     - cells
   * - all cells, macros included
     - 18,760
   * - buffers
     - 1,711
   * - tie cells
     - 2
   * - macros
     - 4
   * - logic cells
     - 17,043
   * - of which flops
     - 2,956

Yosys gives 1,349,517 um2 with the macros. Without buffers and ties, and with every
flop at the area of its scan twin (``sg13g2_sdfrbpq_1``, which replaces it at the
floorplan), the standard cells take 314,969 um2. That is the figure from which
``scripts/outline.py`` derives the outline.

Coalescing depth
----------------

The depth is the parameter that moves the size most. Copies of the
package were synthesized at other depths, each in its own build folder (``build/part/depth-N``), with
the committed package left unchanged. Every other setting was the same.

.. list-table:: Depth trials
   :header-rows: 1

   * - depth
     - all cells
     - logic cells
     - flops
     - standard cells (um2)
     - outline from outline.py (um)
   * - 4
     - 13,194
     - 12,047
     - 2,236
     - 230,293
     - 1893.12 x 1323.00
   * - 7
     - 17,395
     - 15,829
     - 2,776
     - 292,782
     - 1937.28 x 1349.46
   * - 8
     - 18,760
     - 17,043
     - 2,956
     - 314,969
     - 1957.92 x 1364.58
   * - 12
     - 24,128
     - 21,889
     - 3,676
     - 395,929
     - 2017.92 x 1398.60

Each entry costs about 1,230 logic cells over the four macros. Depth 7 comes nearest
the planned 16,000 cells (1% under), and depth 8 is 6.5% over.

Depth 7
-------

The package has since been set to a depth of 7. Its synthesis, with the partition RTL
as it then stood, gave the counts below, and the outline in
``flow/rast_partition/config.mk`` was derived again from it.

.. list-table:: Cell counts at depth 7, run ``part-synth`` after the change
   :header-rows: 1

   * - count
     - cells
   * - all cells, macros included
     - 17,196
   * - buffers
     - 1,557
   * - tie cells
     - 2
   * - logic cells
     - 15,633
   * - of which flops
     - 2,776

The standard cells take 291,168 um2 with the flops at their scan twins, which gives a
partition of 1937.28 x 1349.46 um.

Not checked: the overflow figure of the workload at any depth, which the testbench
measures.
