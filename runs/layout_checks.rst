The project's own layout checks
===============================

These checks cover what the sign-off command does not judge: the floorplan targets of
each level, the die's aspect ratio and channel widths, and the rule that the block
leaves TopMetal2 empty for the chip.

Floorplan, die and channels
---------------------------

``scripts/check_floorplan.py`` reads the floorplan and placed databases of a level
against its ``floorplan.toml`` (``make part-check-floorplan``, ``make
top-check-floorplan``). Utilization counts the level's own cells and macros over its
own placeable area (``scripts/utilization.py``). At the top, the aspect ratio is the
die's width over its height, and a channel is the gap between two partitions that face
each other. Both levels passed on the placed databases of the final runs (partition
``3_5_place_dp`` bce9334e, top built with the flow of commit 45e2d98):

.. code-block:: text

   partition  FLOORPLAN PASS: 0 failed (pins/interface/edge: 58 of 58 on the east edge,
              pins/control: 30 on the north edge, scan/coverage: 2776 of 2776 scan flops on a chain)
   top        PASS utilization/floorplan: 35.2% against 30.0 to 40.0%
              PASS utilization/placed: 36.5% against 30.0 to 45.0%
              PASS die/aspect: 4359.84 x 2723.70 um, 1.601:1 against 1.59 to 1.61
              PASS die/channels: 24.78 and 24.96 um, at most 25.0 um
              FLOORPLAN PASS: 0 failed

The top's utilization of 35.2% misses the specification's 52% for the reason recorded
under design review R9, and stands in the pending list. The die and channel checks were
seen to fail on a copy of the targets asking for an aspect of 1.7 to 1.8 and channels of
at most 24.8 um:

.. code-block:: text

   FAIL die/aspect: 4359.84 x 2723.70 um, 1.601:1 against 1.7 to 1.8
   FAIL die/channels: 24.78 and 24.96 um, at most 24.8 um
   FLOORPLAN FAIL: 2 failed

TopMetal2
---------

``scripts/check_topmetal2.py`` reads a GDS in KLayout and counts shapes on layer 134
(TopMetal2) of any datatype, through every cell below the top cell (``make
check-topmetal2`` on both final GDS files). A file that cannot be read, or holds other
than one top cell, fails.

.. code-block:: text

   build/part/results/ihp-sg13g2/rast_partition/base/6_final.gds: top cell rast_partition, 238 cells, 0 shapes on TopMetal2
   PASS

It was seen to fail on a GDS made for the purpose with one box on 134/0 (``1 shapes on
TopMetal2``, exit 1) and on a missing file (``not read``, exit 1).
