Late kit update: kit script and margin estimate
===============================================

The late kit update bans five cells and raises the capacitance per unit length of
Metal1 to Metal5 by 10% (Saaremaa-RAST plan, Late kit update). ``scripts/kit_update.py``
applies it and nothing else. Given an output folder, it writes a copy of the flow's
IHP SG13G2 platform (``OUT/platform``, links to ``$FLOW_HOME/platforms/ihp-sg13g2`` with
edited copies of the files it changes) and an updated copy of the extraction rules that
sign-off reads (``OUT/extraction/IHP_rcx_patterns.rules``). It was run as
``python3 scripts/kit_update.py build/kit-update/kit``, and the result was used to estimate,
with no change to either layout, what the new capacitance costs the frozen databases.

What the script edits
---------------------

Every edit must match exactly once, and every file is edited in memory before anything
is written, so a kit file that no longer matches stops the script with nothing written.

.. list-table::
   :header-rows: 1

   * - file
     - edit
   * - ``config.mk``
     - ``MIN_BUF_CELL_AND_PORTS`` moved from ``sg13g2_buf_1`` to ``sg13g2_buf_2``, and the
       five banned cells added to the ``DONT_USE_CELLS +=`` line
   * - ``setRC.tcl``
     - ``-capacitance`` of the five ``set_layer_rc -layer Metal1`` to ``Metal5`` lines times 1.1
   * - ``lef/sg13g2_tech.lef``
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of ``LAYER Metal1`` to ``Metal5``
       times 1.1
   * - ``IHP_rcx_patterns.rules`` (the flow's ``RCX_RULES``, with ``rcx_patterns.rules``
       linked to it)
     - coupling and fringe columns of every DIST row in the OVER, UNDER, DIAGUNDER and
       OVER-UNDER tables of metals 1 to 5 times 1.1
   * - ``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, the
       file that sign-off extracts with
     - the same edit, written to ``OUT/extraction``

The banned cells are ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_buf_1``, ``sg13g2_inv_1`` and ``sg13g2_sdfbbp_1``. The two delay cells are the
two with the shortest delay in the kit's slow Liberty. The script reads the first
``cell_rise`` entry of every ``sg13g2_dlygate*`` cell, stops if those two are no longer
the shortest, and checks that every banned cell is defined once in the Liberty and once
in the cell LEF.

OpenRCX numbers its metals in the LEF's routing order, so the script takes Metal1 to
Metal5 as metals 1 to 5 after checking the rules' ``LayerCount`` against the LEF's seven
routing layers. The RESOVER tables hold only resistance and are left alone. The kit's
rules hold one model, and sign-off derives its max and min RC from it (times 1.12 and
0.88), so the one scaled model covers every corner. The parser stops on a line it does
not know, a table that appears twice or a DIST count that disagrees with its rows.

The lines matched, from ``build/kit-update/kit_update.log``:

.. code-block:: text

   sg13g2_stdcell_slow_1p08V_125C.lib: delay cells by rise delay, sg13g2_dlygate4sd1_1 0.180 ns, sg13g2_dlygate4sd2_1 0.257 ns, sg13g2_dlygate4sd3_1 0.538 ns
   config.mk:
     - export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X
     + export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X
   config.mk:
     - export DONT_USE_CELLS += \
     + export DONT_USE_CELLS += sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_buf_1 sg13g2_inv_1 sg13g2_sdfbbp_1 \
   setRC.tcl:
     - set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
     + set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1.100000E-10
   setRC.tcl:
     - set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
     + set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.860331E-04
   setRC.tcl:
     - set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
     + set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.011152E-04
   setRC.tcl:
     - set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
     + set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.830994E-04
   setRC.tcl:
     - set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
     + set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 9.431741E-05
   sg13g2_tech.lef Metal1:
     - CAPACITANCE  CPERSQDIST 3.49E-05 ;
     + CAPACITANCE  CPERSQDIST 3.839000E-05 ;
   sg13g2_tech.lef Metal1:
     - EDGECAPACITANCE  3.16E-05 ;
     + EDGECAPACITANCE  3.476000E-05 ;
   ... the same two lines for Metal2 to Metal5 ...
   IHP_rcx_patterns.rules: Metal1 (metal 1), 13 tables, 136 rows scaled
   IHP_rcx_patterns.rules: Metal2 (metal 2), 17 tables, 196 rows scaled
   IHP_rcx_patterns.rules: Metal3 (metal 3), 19 tables, 232 rows scaled
   IHP_rcx_patterns.rules: Metal4 (metal 4), 19 tables, 231 rows scaled
   IHP_rcx_patterns.rules: Metal5 (metal 5), 17 tables, 206 rows scaled
     - line 340: 0.21 0.000117597 1.62371e-05 0.00022
     + line 340: 0.21 0.000129357 1.78608e-05 0.00022

The flow's and sign-off's rules files are equal in this kit, and so are the two
updated copies. The updated sign-off copy was compared with the kit's line by line: 780
lines differ, all DIST rows of metals 1 to 5 outside RESOVER, with separation and
resistance unchanged and every changed value within 5e-6 of 1.1 times the old one.

Sign-off configuration of the ECO
---------------------------------

Sign-off extracts every corner with OpenRCX from
``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules`` (its
``parasitics/slow_1p08V_125C.tcl``) and writes the slow and fast SPEF with a ``C_UNIT``
of 1.12 and 0.88 pF. The ECO configuration points each locked corner at the updated
rules with a second ``[[corner]]`` entry of the same name, which sets only ``rcx``:

.. code-block:: toml

   [[corner]]
   name = "slow_1p08V_125C"
   rcx = "build/kit-update/kit/extraction/IHP_rcx_patterns.rules"

and the same for ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The locked ``rc`` values
(``max``, ``nom``, ``min``) stay. This was checked on copies of the committed
configurations (``build/kit-update/signoff/rast_partition_update.toml`` and
``rast_top_update.toml``). Sign-off reads the rules as given and still applies 1.12 and
0.88, as its corners check says:

.. code-block:: text

   PASS  corners      15 of 15 items passed, 136 s
           note: slow_1p08V_125C takes the project's own build/kit-update/kit/extraction/IHP_rcx_patterns.rules as given
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

Sign-off's wire capacitance at the slow corner went from 201.27 to 221.40 pF on the
partition (times 1.100, no TopMetal1 wiring) and from 206.26 to 226.74 pF on the top
(times 1.099, its TopMetal1 wiring is unchanged). ``[platform]`` needs no entry for the
capacitance, because sign-off's extraction reads only the database and the rules.

Seen to fail
------------

A platform folder of links to the kit, in which one file was changed, was made, and
the script pointed at it with ``FLOW_HOME``. First ``setRC.tcl`` with its Metal3 line
written twice:

.. code-block:: text

   $ FLOW_HOME=build/kit-update/bad/flow python3 scripts/kit_update.py build/kit-update/bad/kit
   kit_update.py: '^(set_layer_rc -layer Metal3 -resistance \S+ -capacitance )(\S+)[ \t]*$' matched 2 times in setRC.tcl, expected exactly once
   exit 1

Then the rules with one DIST row of the ``Metal 2 OVER 0`` table deleted:

.. code-block:: text

   $ FLOW_HOME=build/kit-update/bad2/flow python3 scripts/kit_update.py build/kit-update/bad2/kit
   kit_update.py: build/kit-update/bad2/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules:351: expected a DIST row of four numbers, found 'END DIST'
   exit 1

In both runs the output folder was not created.

Margin estimate
---------------

The frozen databases were copied to ``build/kit-update/inputs/`` and read from there:

.. list-table::
   :header-rows: 1

   * - level
     - database
     - sha256
   * - partition
     - ``build/part/results/ihp-sg13g2/rast_partition/base/6_final.odb``
     - 2a4b91a88cc2
   * - top
     - ``build/top/results/ihp-sg13g2/rast_top/base/6_final.odb``
     - a843bc119b5b

These are the databases of the partition's sign-off and of the top's first sign-off
run. Neither holds a banned instance (counted in their ``6_final.v``). Each estimate
compares two runs that differ only in the rules file, stock or updated:

- Partition alone. ``signoff run build/kit-update/signoff/rast_partition_stock.toml
  --only timing -j 2 --out build/kit-update/signoff-part-stock``, and the same with
  ``rast_partition_update.toml`` into ``signoff-part-update``. This is sign-off's own
  extraction and timing, every mode at every corner.
- Top parasitics. ``signoff run build/kit-update/signoff/rast_top_stock.toml --only
  parasitics`` into ``build/kit-update/signoff-top-stock``, and the same for the update.
- Flat. ``scripts/flat_timing.tcl`` on sign-off's SPEF of both levels, one corner at a
  time, with ``RAST_RC_SCALE_SLOW`` and ``RAST_RC_SCALE_FAST`` at 1.0, since sign-off's
  SPEF already carries the corner's factor. Each session then listed the worst path to
  every endpoint. Output in ``build/kit-update/flat-stock`` and ``flat-update``.

The working scripts for the flat sessions and the grouping
(``build/kit-update/run_flat.sh``, ``flat_endpoints.tcl``, ``classes.py``) lie in the run
folder and are not part of the repository.

Overall figures, slack in ns:

.. list-table::
   :header-rows: 1

   * - run
     - check
     - stock rules
     - updated rules
   * - partition, sign-off slack check
     - setup, worst corner and mode
     - +0.360
     - +0.333
   * -
     - hold, worst corner and mode
     - +0.074
     - +0.090
   * - flat, func, slow
     - setup
     - +0.076
     - **-0.414**
   * - flat, func, fast
     - hold
     - +0.004
     - +0.010
   * - flat, shift, slow and fast
     - setup, hold
     - +24.633, +0.025
     - +24.445, +0.040

The partition's sign-off timing passes with the update (slack 36 of 36, electrical 19 of
19). Flat timing does not:

.. code-block:: text

   RESULT func slow 0.076 0.2 6.338 0.339 4.473 2.448 0 0 0 clean
   RESULT func slow -0.414 0.247 6.101 0.359 4.251 2.483 0 0 0 negative max slack

Path classes
~~~~~~~~~~~~

Every endpoint's worst path was put in the first class that fits:

- scan shift: ends on a scan flop's ``SCD``
- clock-gate enable: ends on a clock gate's ``GATE``
- SRAM read: starts at a macro output
- SRAM inputs: ends on a macro input (address, data, enables)
- span bus: from a ``span_`` port (partition alone), or from the top's
  ``u_span_fanout`` registers into a partition (flat)
- other ports: from or to a port of the level
- boundary, other: any other path across the partition boundary (flat)
- asynchronous reset: recovery and removal checks
- internal: within one partition, or within the top

Setup is taken at the slow corner in ``func`` (scan shift in ``shift``), hold at the fast
corner in either mode. "Most lost" is the largest setup loss at any one endpoint of the
class. Slack in ns.

Partition alone (sign-off):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - setup stock
     - setup updated
     - change
     - most lost
     - hold stock
     - hold updated
   * - SRAM read
     - 128
     - 0.647
     - 0.636
     - -0.011
     - 0.023
     - 2.573
     - 2.572
   * - SRAM inputs
     - 224
     - 5.221
     - 5.026
     - -0.195
     - 0.195
     - 0.074
     - 0.090
   * - span bus
     - 21
     - 1.778
     - 1.762
     - -0.016
     - 0.016
     - 0.300
     - 0.303
   * - other ports
     - 76
     - 0.360
     - 0.333
     - -0.027
     - 0.220
     - 0.117
     - 0.136
   * - scan shift
     - 2,776
     - 17.687
     - 17.643
     - -0.045
     - 0.097
     - 0.104
     - 0.108
   * - clock-gate enable
     - 2
     - 4.209
     - 3.979
     - -0.230
     - 0.230
     - 0.664
     - 0.687
   * - asynchronous reset
     - 2,776
     - 3.641
     - 3.639
     - -0.002
     - 0.100
     - 0.410
     - 0.419
   * - internal
     - 2,608
     - 1.328
     - 0.938
     - **-0.390**
     - 0.483
     - 0.186
     - 0.188

Flat, both levels:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - setup stock
     - setup updated
     - change
     - most lost
     - hold stock
     - hold updated
   * - SRAM read
     - 536
     - 0.648
     - 0.637
     - -0.011
     - 0.038
     - 2.280
     - 2.278
   * - SRAM inputs
     - 944
     - 0.180
     - **-0.330**
     - **-0.511**
     - 0.511
     - 0.034
     - 0.040
   * - span bus
     - 84
     - 6.338
     - 6.101
     - -0.237
     - 0.237
     - 0.239
     - 0.271
   * - other ports
     - 232
     - 1.201
     - 0.887
     - -0.314
     - 0.314
     - 0.109
     - 0.113
   * - boundary, other
     - 146
     - 4.473
     - 4.251
     - -0.222
     - 0.225
     - 0.025
     - 0.051
   * - scan shift
     - 13,358
     - 25.071
     - 24.788
     - -0.283
     - 0.283
     - 0.103
     - 0.107
   * - clock-gate enable
     - 10
     - 2.988
     - 2.678
     - -0.310
     - 0.310
     - 0.497
     - 0.509
   * - asynchronous reset
     - 13,358
     - 3.461
     - 3.241
     - -0.220
     - 0.228
     - 0.004
     - 0.010
   * - internal, partitions
     - 10,432
     - 1.326
     - 0.937
     - **-0.390**
     - 0.483
     - 0.186
     - 0.188
   * - internal, top
     - 2,001
     - 0.076
     - **-0.414**
     - **-0.490**
     - 0.551
     - 0.141
     - 0.141

Where the margin goes
~~~~~~~~~~~~~~~~~~~~~

The losses are largest where a weak cell drives a long or heavily loaded net, since its
delay there follows the wire capacitance almost in proportion. Both negative classes of
the flat run come from one net in the top. The FIFO read side's
``u_write_alive_sync.data_out`` flop (``sg13g2_sdfrbpq_1``) drives the mapper's load
enables and the FIFO macro's ``A_MEN``, 0.264 pF with a slew of 1.67 ns before the
update:

.. code-block:: text

   stock    0.264    1.665    1.416    4.312 ^ u_stream.u_fifo.u_read.u_write_alive_sync.data_out$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   updated  0.289    1.822    1.520    4.497 ^ u_stream.u_fifo.u_read.u_write_alive_sync.data_out$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   updated  0.286    0.914    0.824    6.060 ^ _11742_/Y (sg13g2_inv_2)
                                    -0.414   slack (VIOLATED)

In the partition the worst internal path runs from ``u_readout.pin_address[7]`` through a
chain of single-drive NAND and NOR gates with fanouts up to 8 into the coalescing
buffer of macro 1 (``_21537_``, an ``sg13g2_nor2_1``, rises in 1.196 ns into 0.091 pF).
It loses 0.390 ns and keeps +0.938 ns. SRAM read paths lose only 0.011 ns, because their
time is the macro's clock-to-output and the read data registers sit at the macro pins.
Hold improves nearly everywhere, as the data paths slow more than the clock skew grows.
The partition's mean clock arrival at the slow corner rose from 2.288 to 2.331 ns and its
clock slew from 78 to 83 ps (sign-off clocks check).

The top's first repair is therefore the write-alive net and the loaded nets behind it
on the same path (``_11742_`` and ``place4343``, about 0.27 pF each). The partition
passes on its own with +0.333 ns, set by its ``sweep_busy`` output, and needs no repair
for the capacitance alone.

Not checked
-----------

- The flow was not run on the updated platform. The ``config.mk``, ``setRC.tcl`` and LEF
  edits were checked by the script's own matching and by comparison with the kit, not by
  a synthesis or placement run.
- The margin runs above were made before the script scaled the ``set_wire_rc`` lines of
  ``setRC.tcl`` (the flow's estimate for unrouted nets) as well. They read only extracted
  parasitics, so their figures do not depend on those lines.
- The PDK's Magic extraction rules (``ihp-sg13g2.*.magic.rules``) are not edited, because
  sign-off's extraction on IHP uses the OpenRCX rules only.
- Capacitance is scaled per layer. A Metal5 wire's coupling to TopMetal1 comes from the
  Metal5 tables and is scaled, while the TopMetal1 wire's own tables are not.
- The top was not timed by sign-off with the update, and the partition's Liberty views
  for the top were not written again. The flat run covers the top's own paths with the
  method of ``flat_timing.tcl`` (coupling grounded, one corner a session).
- Slew, load and fanout at the top were not checked with the update. The top already
  misses on a few nets, and those grow by the added capacitance.
- Clock insertion, power and IR drop were not measured with the update.
- The stock flat figures here (+0.076 ns setup, +0.004 ns fast hold) differ from
  ``make flat-timing`` (+0.054 and +0.017) because this run reads sign-off's extraction,
  which scales capacitance only, while ``make flat-timing`` scales the flow's SPEF in R
  and C.
- The typical corner was timed in the partition runs (setup +1.229 to +1.203 ns) and is
  not in the tables.
