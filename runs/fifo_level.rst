FIFO_LEVEL change by ECO
========================

``FIFO_LEVEL`` could show a level above its high-water mark, because the mark followed the
registered level one edge late and a clear set it to 0 with words stored. The mend makes both
registers load from the same next level. It is an RTL change after freeze, and new runs of the
top with it did not route (``runs/top_route.rst``, "The FIFO_LEVEL change and the decay
sequencer"): timing-driven global placement moved whole clusters of the strip to the crossing
with each small change to the netlist. We therefore carry the change into the frozen top by ECO,
as the requirements describe for a change after freeze.

How the ECO works
-----------------

- The frozen RTL, testbench and top flow are those before the change, so that make rebuilds
  the frozen top. The change and its testbench run are patches in ``eco/fifo_level/``, which
  ``make fifo-sources`` applies to a copy.
- ``make fifo-synth`` runs the top flow's own synthesis on the patched copy, with the frozen
  partition's views. ``make fifo-patch`` (``scripts/eco_cone.py``) takes the fan-in cones of
  the registers in ``eco/fifo_level/registers.txt`` (the eleven ``high_water`` registers) from
  that netlist, down to registers, hard blocks, ports and constants that the frozen netlist
  also has, and fails on any anchor it cannot find there.
- ``make top-fifo`` runs the ECO rounds of ``flow/eco/eco.tcl`` on a copy of the frozen top's
  final database, on the kit as released. Round 1 puts the cones in
  (``flow/eco/netlist_patch.tcl``: new cells at the mean place of their pins, the gates that
  drove the old D pins swept while they drive nothing), repairs, legalizes the new cells with
  the others locked and routes the changed nets incrementally.
- ``signoff/rast_top-fifo.toml`` signs the result off with the patched bench, proves it
  against the patched RTL's netlist (equiv) and holds ports, pins, pin order and outline to the
  frozen top ([frozen]). ``make fifo-kept`` counts the frozen cells kept in place.
- The late-kit ECO of the top starts from this database (``signoff/rast_top-eco.toml``).

On a placed copy of the frozen top the patch adds 233 cells, removes 59 dead ones, and leaves
the cone of every other register, every output port and every hard-block input as it was
(a structural comparison of ``write_verilog`` before and after).

Seen to fail
------------

- The testbench run ``fifo_level`` with the frozen RTL (``tb.patch`` alone, ``signoff run
  --only lock,design,bench``): ``BENCH FAIL fifo_level: 25 errors``, first ``first word after
  a clear: FIFO_LEVEL 00000001, level 1 above its mark 0``, and in the second case
  ``clear_counters with words stored: FIFO_LEVEL 000001f2, level 498 above its mark 0``. With
  both patches ``make bench-fifo`` passes.
- ``scripts/eco_cone.py`` stops on a register pattern that matches nothing, on a pattern that
  matches a gate, on a register or an anchor missing from the frozen netlist, and on a missing
  Liberty file. ``rast_netlist_patch`` checks every name before its first edit and left the
  database unchanged on a patch with a bad anchor.
