Placed-database check
=====================

CI runs ``scripts/check_placed.tcl`` (``make part-check-placed``) on the partition's
``3_place.odb`` with the functional SDC and the slow Liberty. It fails on an unconstrained
endpoint, an SDC object that matches nothing, a macro outside the die, off the
manufacturing grid, unfixed or overlapping another, and a supply net or supply pin that
is not connected.

First run
---------

The first run was on the depth-7 partition placement (``3_place.odb`` of the
``part-place`` run at 07:51). Constraints, endpoints, macros and the grid shapes were
clean, but every cell that placement repair had added had no supply connection:

.. code-block:: text

   ERROR: supply pin fanout7418/VSS is unconnected
   ...
   CHECK FAIL: 5044 errors

That is 2,522 buffers with both pins open. The grid script runs ``global_connect`` at
the floorplan, before those cells exist. ``flow/common/supply_connect.tcl`` now runs
``global_connect`` after detailed placement at both levels. The same database after a
``global_connect`` passes:

.. code-block:: text

   macros checked: 4
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   CHECK PASS

Bad inputs
----------

Each failure class was shown once on a damaged copy of that database or SDC, kept in
the build folder only.

.. list-table::
   :header-rows: 1

   * - damage
     - result
   * - SDC line with ``[get_ports no_such_port]``
     - ``ERROR: get_ports no_such_port matches nothing``, CHECK FAIL
   * - output delays of the interface ports removed
     - ``Warning: There are 35 unconstrained endpoints.``, CHECK FAIL
   * - one macro moved 3 database units right and 200 um up
     - outside the die, off the manufacturing grid, PSM-0069 on VDD and VSS, CHECK FAIL
   * - no ``global_connect`` after placement (the first run above)
     - 5,044 unconnected supply pins, CHECK FAIL

Not covered: the top, since CI does not place it. Its placed database gets the same
check by hand (``RAST_CHECK_ODB`` and friends, as in ``flow/rast_partition/rules.mk``).
