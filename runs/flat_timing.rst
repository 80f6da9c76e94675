Flat timing and clock insertion across the hierarchy
=====================================================

Sign-off times each level with the other levels as Liberty models, so two things are
left to the project's own scripts: the paths that cross the partition boundary, timed on the real
trees of both levels, and the clock insertion delay from the ``clk_core`` port through
the top's tree and a partition's tree to every sink. ``scripts/flat_timing.tcl`` and
``scripts/insertion.tcl`` do this in OpenSTA (``sta``), from the netlists and SPEF of both
levels. The final top layout does not exist yet, so every figure below comes from trial
data and none of them is a result for the design.

How the scripts work
--------------------

- The top netlist instantiates ``rast_partition`` four times and is linked with the
  partition's netlist, so the flat design keeps the ``u_partition_0`` to ``u_partition_3``
  hierarchy.
- Each level's SPEF is scaled (R and C, 1.12 at the slow corner, 0.88 at the fast one)
  because the flow extracts at nominal RC and sign-off does not. The partition SPEF is
  read once per instance with ``read_spef -path``.
- OpenSTA keeps a net's parasitics on the driver's level and drops whatever lies beyond a
  hierarchical pin. On the trial data the top's clock buffer that drives ``u_partition_0``
  saw 0.016 pF of pin load and no wire at all. The script therefore joins every net that
  crosses the boundary (217 on the trial top) from the top's piece and the partition
  pieces behind its partition pins, and writes them to a third SPEF that is read last.
- The flow's ``6_final.v`` leaves out the 49 antenna diodes that ``6_final.spef`` still
  names. Five loads in each partition then lose their RC path and
  ``report_parasitic_annotation`` reports them as partially annotated. The scripts take
  a ``.odb`` in place of a netlist and write the netlist from it with the diodes. A run
  on ``6_final.v`` fails on this, as it should.
- One session runs for each mode and corner, because OpenSTA mixes clock latencies when
  several corners are loaded. Liberty is the cells' ``slow_1p08V_125C`` and
  ``fast_1p32V_m40C`` with the SRAM's ``slow_1p08V_125C`` and ``fast_1p32V_m55C`` (the
  SRAM has no -40 C view).
- The top SDC counts its port budgets from the mean clock arrival at the top's own
  registers. In a flat session that mean would also take in the 11,136 partition and
  SRAM clock pins, so the clock is kept off them while the SDC is read. On the trial
  top the mean is then 4.713 ns instead of 5.056 ns (func, slow).

A session fails on a negative setup or hold slack (recovery and removal included), any
unconstrained endpoint, an unlinked instance, a loaded net without parasitics, a
partially annotated net, a SPEF line that the reader rejects or any tool error. The top
SDC leaves no endpoint unconstrained in either mode, so no endpoint is excused.
Insertion is measured at the slow corner without the OCV derates, on the rising edge,
in the functional mode, and clock gates lie in the path like any other cell.

Trial data
----------

.. list-table::
   :header-rows: 1

   * - level
     - database
     - parasitics
   * - partition
     - ``build/snapshot/part/6_final.odb`` (routed)
     - ``build/snapshot/part/6_final.spef``, nominal extraction
   * - top
     - ``build/snapshot/top/3_place.odb`` with a clock tree built only for this trial
       (``clock_tree_synthesis`` with ``sg13g2_buf_16`` roots, clusters of 8, no timing
       or hold repair), in ``build/flat/trial/``
     - ``estimate_parasitics -placement``, no routing

The placed top has no clock tree, so its ports drive up to 3,000 clock pins directly and
its latencies come out at 8 to 44 ns. The trial tree was therefore built to give a
top tree to time through. It says nothing about the top's real tree.

Flat timing on the trial data
-----------------------------

Slack in ns, from ``build/flat/timing_trial/``. "In" is a top register to a partition
register, "out" a partition register to a top register.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - in setup
     - in hold
     - out setup
     - out hold
     - unconstrained
   * - func
     - slow
     - 0.454
     - -1.941
     - 5.902
     - -0.745
     - 4.882
     - 1.631
     - 0
   * - func
     - fast
     - 4.090
     - -0.900
     - 8.058
     - -0.579
     - 7.511
     - 0.527
     - 0
   * - shift
     - slow
     - 24.087
     - -1.941
     - 36.735
     - -0.745
     - 34.266
     - 1.631
     - 0
   * - shift
     - fast
     - 26.653
     - -0.900
     - 37.985
     - -0.579
     - 36.895
     - 0.527
     - 0

The run fails, as expected for a tree without hold repair. The worst hold paths end at
the input FIFO's SRAM. The worst boundary hold path shows the skew between the levels
that this check exists for:

.. code-block:: text

   Startpoint: u_span_fanout.part_span_low[1]$_DFFE_PN0P_
   Endpoint: u_partition_2/u_span_buffer.pin_low[1]$_DFF_PN0_
               0.077    0.026    3.460 ^ u_span_fanout.part_span_low[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
               0.037    0.002    5.529 ^ u_partition_2/u_span_buffer.pin_low[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.745   slack (VIOLATED)

Every loaded net was annotated in all four sessions. The partition ports
``span_high[4]`` to ``span_high[7]`` have no net inside the partition and are listed
by the script. The four sessions took 428 s on one CPU, with 945 MB at most.

Clock insertion
---------------

Slow corner, RC x1.12, no derates, in ns.

.. list-table::
   :header-rows: 1

   * - run
     - branch
     - min
     - max
     - limit
   * - partition alone (``build/flat/insertion_partition/``)
     - ``clk_core`` port to 2,784 sinks
     - 2.294
     - 2.669
     - 2.8
   * - trial top (``build/flat/insertion_trial/``)
     - ``clk_core`` port to ``u_partition_0`` to ``u_partition_3`` pins
     - 2.636
     - 2.727
     - 2.0
   * - trial top
     - partition pin to sinks, worst instance ``u_partition_2``
     - 2.372
     - 2.747
     - 2.8
   * - trial top
     - ``clk_core`` port to 12,620 sinks
     - 3.642
     - 5.505
     - 5.1
   * - trial top
     - ``clk_vid``, 237 sinks
     - 1.088
     - 1.398
     - 5.1
   * - trial top
     - ``clk_fab``, 535 sinks
     - 0.911
     - 0.930
     - 5.1

The latest sinks of the partition are the macro clock pins of
``g_macro[1].u_rmw_engine.u_sram.u_macro``. The partition's share moves with the slew
that the top delivers at its pin (2.669 ns alone, 2.528 to 2.747 ns in the trial top).
The partition pin's arrival is taken at the cell right behind the pin, so the short wire
inside the partition up to that cell counts on the top's side.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - good input
     - bad input result
   * - ``flat_timing.tcl``, func, slow
     - partition SPEF without the net ``_09033_`` (``build/flat/bad/6_final_missing_net.spef``)
     - unannotated 0
     - ``unannotated=4``, ``FLAT TIMING FAIL``, exit 1
   * - ``insertion.tcl``, partition alone
     - root clock buffer ``wire7907`` changed from ``sg13g2_buf_16`` to
       ``sg13g2_dlygate4sd3_1`` (``build/flat/bad/rast_partition_slow_root.v``)
     - 2.669 ns, PASS
     - 4.069 ns against 2.8, ``INSERTION FAIL``, exit 1

The missing net is reported once for each partition instance:

.. code-block:: text

   func   slow     0.454   -1.941      5.902     -0.745      4.882      1.631              0            4  FAIL unannotated=4 partial=0,...

Not checked
-----------

- No figure here comes from the final top. The top's tree, routing and extraction do not
  exist yet.
- The scaling by 1.12 and 0.88 is uniform over layers and applies to R and C alike. The
  sign-off extraction is not reproduced.
- Coupling capacitance is grounded on the net's own node, as OpenSTA does by default.
  Crosstalk is not analysed.
- Pulse width, slew, capacitance and fanout are left to sign-off at each level.
- Insertion is taken on the rising edge only, in the functional mode only.

Final layouts
-------------

``make flat-timing`` and ``make insertion`` on the routed partition (``5_2_route``
20f162d4) and the routed top (``5_2_route`` 1bb8b2fd), both from their ``6_final.odb``
and ``6_final.spef``. 214 boundary nets were joined. The four ``span_high[7:4]``
ports have no net inside the partition (they feed only an assertion in the RTL).

.. code-block:: text

   mode   corner    setup     hold   in setup    in hold  out setup   out hold  unconstrained  unannotated  verdict
   func   slow     0.054    0.206      6.294      0.327      4.439      2.455              0            0  PASS
   func   fast     4.007    0.017      8.242      0.017      7.481      1.006              0            0  PASS
   shift  slow    24.519    0.206     35.678      0.406     33.823      2.455              0            0  PASS
   shift  fast    26.895    0.025     37.626      0.025     36.865      1.006              0            0  PASS
   FLAT TIMING PASS

   clock or branch              sinks      min      max    limit  verdict
   clk_core                     12620    2.266    3.417      5.1  PASS
   clk_fab                        535    0.643    0.784      5.1  PASS
   clk_vid                        237    0.823    1.056      5.1  PASS
   u_partition_0 pin                1    0.988    0.988      2.0  PASS
   u_partition_0 pin to sinks    2784    2.078    2.428      2.8  PASS
   u_partition_0 total           2784    3.066    3.417      5.1  PASS
   INSERTION PASS

The flat hold slack at the fast corner is +0.017 ns, on a boundary path into a
partition (the ``in hold`` column). Little is left for the late kit update, and the
top's ECO round must keep it.
