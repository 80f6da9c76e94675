Metal-only ECO
==============

The hold bit is made on the late-kit top by ``make top-metal`` (``doc/plan.rst``, section
"Hold by metal-only ECO"). This record keeps the runs of the machinery and, once it has run on
the late-kit top, the spares used, the touched and rerouted nets, the changed layers and the
timing before and after.

Machinery on a stand-in
-----------------------

The scripts were first proved on a copy of release 1.1's late-kit top (make signoff at
13daa20), which has no spares. Four spare clusters (86 cells) were put in filler space of the
copy and routed the ordinary way, with 0 routing and 0 antenna violations. That ordinary route
also changed the wires of 56 nets it was not asked to touch, which is finding M1 of the design
review seen on this design.

A toy change (one flop, four gates and three pins moved onto new nets) then went through the
scripts on four threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``map_spares.tcl``
     - 3 s
     - 5 spares used, 13.6 to 30.7 um from their connection points, 18 nets touched
   * - ``route_touched.tcl``
     - 965 s
     - 17,531 nets held, one router violation left
   * - ``splice_touched.tcl`` and the whole-layout checks
     - 37 s
     - 0 ``drt::check_drc`` markers, 0 antenna violations
   * - the flow's ``do-finish`` and ``do-gds``
     - 124 s
     -
   * - ``compare_routing.py`` against the stand-in
     - 12 s
     - 18 nets rerouted, all of them touched; cells, fill and special nets unchanged

The router's one violation, a Metal2 spacing between a touched net and a held one, stayed
through all 64 of its iterations (953 of the 965 s) and was not found by the check of the
spliced layout, where the held wire is an ordinary wire again; the splice's check is the one
that counts. Metal1 to Metal5 and Via1 to Via4 changed, TopMetal1 did not, and a GDS comparison
layer by layer agreed: every cell instance identical, wires different on Metal2 to Metal5.

Every error path of ``map_spares.tcl`` fired on a bad patch, the splice's copy check fired on
a corrupted copy and stopped on a net with an antenna violation, and ``compare_routing.py``
failed on the ordinary route (changed cells, 56 other nets).

Open
----

- Antenna repair by jumpers inserted none. A 1.7 mm test branch from ``test_mode`` went up to
  TopMetal1 at a ratio of 3,437 against 200, where no jumper can go higher; kept to Metal5 it
  came out at 813 on Metal4 after detailed routing, which the global route's antenna check did
  not see. ``repair_antennas -jumper_only`` after detailed routing does nothing. The splice
  stops on such a net, so none is hidden, but a touched net with an antenna violation needs a
  fix by hand.
- A touched net is routed again whole, so a net that only gains a load changes on every layer
  it uses, and its timing with it. Routing only the new branch was tried and left a real
  Metal1 spacing at a driver pin.
- The open outputs of the spares have no reserved pin access in the base layout.
- Not run yet: the hold bit's own patch on the late-kit top with spares, sign-off of the
  metal build, and any timing of the result.

The hold bit's patch
--------------------

``eco/hold/spares.txt`` writes the change of ``eco/hold/rtl.patch`` onto spare masters: 6 flops,
22 gates, 4 driver moves and 8 input moves, with connection points named by register and
synthesized cell pins, since repair buffers and their nets differ between builds. It was mapped
onto copies of two placed tops with spares (a development placement, and the post-tree
database of dev16), not yet onto the late-kit top, which dev16 had not reached when these
records were written:

- 28 spares used, 12 pins moved, 75 nets touched (24 of them spare tie nets).
- ``signoff run signoff/rast_top-metal.toml --only equiv`` on the mapped dev16 database against
  the patched synthesis: PASS, 2,268 of 2,268 registers, 68 outputs and 528 macro inputs, with
  nothing left unproved (``scan_en`` held at 0, ``scan_out`` not compared).
- ``--only gatesim`` with the bench cut to ``+test=hold``: 8 of 8 runs pass on the synthesized
  and the mapped netlists. The other eleven runs were not simulated at gate level.
- Placement-based timing at the slow corner on the late kit, before routing (an estimate, not
  a sign-off figure): every path through the patch meets setup and hold, the tightest at
  +0.79 ns from the FIFO's read side.

The spares chosen stand 4 to 30 um (flops) and 33 to 205 um (gates) from their farthest
existing connection, except the sequencer's two gates (about 300 um, since no site stands near
the sequencer's logic once its centre is covered) and one mapper gate (353 um). The longest
touched nets are estimated at 431 to 558 um, and no buffer was added. One frozen gate is left
driving a net of one pin. The crossing entries of ``rast_top-metal`` still name
``u_config_core.source_hold`` for bit 89, which is a spare flop in the metal build, so they
need the spare names from the real mapping.

Mapping onto dev17 and the configuration
----------------------------------------

The same patch mapped onto the post-tree top of dev17 (``flow/metal/map_spares.tcl`` run by hand
on its ``4_cts.odb``, outside ``make``): 28 spares used, 12 pins moved, 75 nets touched. The
handshake's sent bit (``config_hold_source``) went onto ``spare_000_flop_1``, as on dev16.
(On dev18, whose clusters are numbered differently from the east end's on, the same mapping
used the same spares in the strip's north half and 76 nets.) ``signoff/rast_top-metal.toml``
now names that flop among its qualified crossings and holds ``nets_rerouted`` to at most 75.
Both follow the late-kit top, which was not built in this session, so ``make top-metal`` runs
``scripts/check_metal_config.py`` after its mapping and stops unless the configuration matches
(seen to fail on the configuration without them: no goal, no crossing for the spare; passes on
the dev17 mapping).

``scripts/gate_check.py --rtl`` with the metal build's design description and patched bench
(``build/metal/src``) passed its ``hold`` and ``idle`` runs: every clock gate closed within its
bound. The M3 case (held words queued behind a drawn line with late chunks) is not in the
``hold`` run, so this does not cover it.
