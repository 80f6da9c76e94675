Hand-off views of release 1.0: netlist and chip-level read
==========================================================

We read the hand-off views of release 1.0 back with two new steps of ``make
handoff``. The views are those that ``make handoff`` wrote from the make
signoff run at commit 71f71cd. Only the top's new chip-level SDC, and Liberty
views from a fixed model script for comparison, were written for this record,
into a folder of their own. ``handoff.py
--check-only`` ran on each build with the release's databases and sign-off run
folders, on one core, with its logs in a separate work folder:

.. code-block:: text

   python3 flow/handoff/handoff.py --check-only --build frozen --cpus 13 --out OUT \
     --signoff-runs REL/signoff --partition REL/part/results/ihp-sg13g2/rast_partition/base \
     --top REL/top/results/ihp-sg13g2/rast_top/base --views REL/top/views \
     --platform REL/top/platform --kit-lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef ...

``OUT/frozen`` and ``OUT/eco`` hold links to the release's views beside the
chip-level SDC, and ``REL`` is the build folder of that make signoff run. The ECO build was read the same way with
``REL/eco`` and the updated kit's LEF. Each run took about 2 minutes, most of it
in the older read-back steps.

Netlist and LVS
---------------

Sign-off's LVS compares the extracted GDS with the level's database as sign-off
exports it into ``layout/final.odb`` of its run folder. The new step dumps every
instance, instance pin with its net and port from ``NAME.pg.v`` linked to the
LEF masters, and from that exported database, and compares the two. All four
supply netlists equal their LVS databases:

.. code-block:: text

   supply netlist as the database of LVS in .../signoff/rast_partition: 326484 instances,
     20935 connected nets, 724500 pin connections, 90 ports
   supply netlist as the database of LVS in .../signoff/rast_top: 234568 instances,
     17393 connected nets, 526743 pin connections, 193 ports
   supply netlist as the database of LVS in .../signoff/rast_partition-eco: 324781 instances,
     20938 connected nets, 721106 pin connections, 90 ports
   supply netlist as the database of LVS in .../signoff/rast_top-eco: 232810 instances,
     17413 connected nets, 523320 pin connections, 193 ports

The instance and port counts are those of the LVS items (``compared 234568
instances, 17595 nets and 193 ports`` for the frozen top). LVS counts nets in its
own way, so its net count is not compared. The functional netlists ``NAME.v`` of
all four are equal to ``layout/final.v`` of their sign-off runs (``cmp``).

Chip-level read
---------------

``flow/handoff/chip_read.tcl`` places the top's abstract in a wrapper, routes
the wrapper's ports to it globally and times the ports on the top's Liberty
view. Its first version timed the ports with delays typed into the script and
then read the handed SDC. Both builds failed it, for two faults of the views.

Chip-level SDC
~~~~~~~~~~~~~~

The handed SDC could not be read against the macro:

.. code-block:: text

   [WARNING STA-0347] current_design for other than top cell not supported.
   [WARNING STA-0363] pin 'u_counters_core.destination_staging[40]$_DFFE_PN0P_/CLK' not found.
   [ERROR STA-0130] pin  not found.
   Error: chip_read.tcl, 233 366 of 588 commands in rast_top_func.sdc fail on the wrapper;
     366 of 586 commands in rast_top_shift.sdc fail on the wrapper

Every port delay is written with ``-reference_pin`` on the register clock pin
nearest the clock's mean arrival, which is how the block's SDC counts a budget
from that mean. The pin exists only in the block's netlist. That SDC stays as
it is, because the netlist checks and flat timing need it.

``make handoff`` now also writes ``rast_top_func_chip.sdc`` and
``rast_top_shift_chip.sdc``. ``flow/handoff/constraints.tcl`` makes them from
the written SDC of the same mode. It keeps the clocks, their uncertainty, the
case analysis and the port delays with the reference pin removed, and drops
``current_design``, ``set_propagated_clock``, the driving cells, loads,
derates and the exceptions inside the block:

.. code-block:: text

   chip constraints: 377 commands, current_design 1, set_propagated_clock 3, set_driving_cell 111,
     set_load 80, set_timing_derate 2, set_max_delay 9, set_false_path 5 dropped

``chip_read.tcl`` now times the wrapper with the chip-level SDC alone, in one
session per mode and corner, and runs it one command at a time. All 377
commands of both modes were read without an error or a warning in both builds.
With the typed-in delays gone, the slack of the functional mode is the same as
before to the picosecond, because the delays and clocks are the same.

We made the chip-level SDC of release 1.0 by running the constraints step of
``handoff.py`` alone (``constraints.tcl`` with ``HANDOFF_CHIP_OUT``) on the
release's databases, into our own folder beside links to the release's views.
The block SDC written in the same run equals the released one byte for byte,
in both builds and modes. The chip-level SDCs of the two builds are equal.

Clock tree paths of the top's Liberty view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen build's fast view gave ``clk_core`` a ``max_clock_tree_path`` of
0.472 ns, below its own ``min_clock_tree_path`` of 0.778 ns. With ideal clocks
OpenSTA times a macro pin against the clock edge less the clock tree path (the
maximum for hold), so the display inputs and the ``clk_core`` scan ports lost
about 1.1 ns of hold:

.. code-block:: text

             0.05 ^ u_rast_top/clk_core (rast_top)
     0.47   -0.42   macro clock tree delay
     0.85    0.43   library hold time
            -0.42   slack (VIOLATED)

We repeated the model's session from the release's ``timing_model.tcl`` on the
release's frozen database and fast SPEF, and it wrote the same values. In the
same session ``report_clock_latency -include_internal_latency`` without derates
gives:

.. code-block:: text

   rise -> rise
   0.77812         network latency u_readout.north_valid$_DFF_PN0_/CLK
           0.47193 network latency u_partition_1/clk_core
   0.00000 1.09725 internal clock latency
   0.77812 1.56918 latency

``write_timing_model`` picks the latest sink by its latency including the
partition's own clock tree path, but writes only the latency up to the
partition's ``clk_core`` pin. Where a top register is the latest sink, the
value is right. With the clock tree paths removed from the partition's view,
the same session writes 1.529 ns, the latest top register. With them, the
partition pin is later (0.472 + 1.097 = 1.569 ns), so it is picked and its
own part is lost. Holding the test controls and leaving out
``set_clock_latency -source 0`` changed nothing. The fault is in
``write_timing_model`` and is not caused by a gated branch, a scan clock or a
mix of corners.

.. list-table:: ``clk_core`` maximum clock tree path, written and measured (ns)
   :header-rows: 1

   * - view
     - rise, written
     - rise, measured
     - fall, written
     - fall, measured
   * - frozen, slow
     - 3.500
     - 3.500
     - 1.080
     - 3.573
   * - frozen, typical
     - 2.247
     - 2.247
     - 0.691
     - 2.333
   * - frozen, fast
     - 0.472
     - 1.569
     - 0.477
     - 1.613
   * - ECO, slow
     - 3.557
     - 3.557
     - 1.109
     - 3.620
   * - ECO, typical
     - 2.406
     - 2.406
     - 2.411
     - 2.411
   * - ECO, fast
     - 1.733
     - 1.733
     - 1.731
     - 1.731

Every minimum is a top register and is right, and so are ``clk_vid`` and
``clk_fab``, which reach no partition. The fix belongs to
``flow/handoff/timing_model.tcl``, which writes the views. It is to write the
clock tree paths again from ``report_clock_latency -include_internal_latency``
without derates after the model is written. We tried it on copies of the
release's script for all six views, and the views then differ from the
released ones only in the values above and in the order of some arcs. The release's views were not changed.

The hold misses are the view's fault. Flat timing of the frozen top at the
fast corner (both levels' netlists and SPEF prepared by the release's ``make
flat-timing``, the session of ``scripts/flat_timing.tcl``, the top's own SDC)
counts the budgets from the mean ``clk_core`` arrival at the top's registers,
1.257 ns, as the block closed them. The worst hold slack is +0.219 ns from the
display inputs and +0.253 ns from the ``clk_core`` scan inputs. The display
input register ``u_readout.address_east[1]`` is clocked at 1.372 ns there. A
flat session on the same files with the chip-level SDC, propagated clocks and the far end
clocked at the edge at the block's pin instead gives -0.976 ns and -0.941 ns.
The chip must therefore clock those far-end flops about one insertion delay
late, as the budgets assume and as the chip-level SDC says.

Results
~~~~~~~

``handoff.py --check-only`` ran again on both builds with the chip-level SDC
(links to the release's views and our chip-level SDC). Every earlier step
passed. The chip-level read of the released views failed in both builds on the
clock tree paths, which ``chip_read.tcl`` now checks before timing:

.. code-block:: text

   Error: chip_read.tcl, 274 the maximum clock tree path of clk_core (rise, 0.472 ns) is below
     the minimum (0.778 ns); the maximum clock tree path of clk_core (fall, 0.477 ns) is below
     the minimum (0.784 ns); negative slack at the fast corner in func in display in, scan core
   Error: chip_read.tcl, 274 the maximum clock tree path of clk_core (fall, 1.109 ns) is below
     the minimum (1.817 ns)

The first line is the frozen build at the fast corner, in both modes. The
frozen build's slow corner failed on the falling edge alone (1.080 ns against
1.786 ns), and the ECO build's slow corner gave the second line. With the
top's Liberty
views written by the fixed script in place of the released ones, both builds
passed the whole read-back. Worst slack over the port groups, in ns:

.. list-table::
   :header-rows: 1

   * - build, corner
     - released views, setup
     - released views, hold
     - fixed views, setup
     - fixed views, hold
   * - frozen, slow
     - +2.648 (display inputs)
     - +0.462 (AHB-Lite inputs)
     - +2.648
     - +0.462
   * - frozen, fast
     - +3.994 (display outputs)
     - -0.425 (display inputs)
     - +4.553 (display inputs)
     - +0.173 (AHB-Lite inputs)
   * - ECO, slow
     - +2.415 (display inputs)
     - +0.465 (AHB-Lite inputs)
     - +2.415
     - +0.465
   * - ECO, fast
     - +4.484 (display inputs)
     - +0.170 (AHB-Lite inputs)
     - +4.484
     - +0.170

These are the functional mode's figures. In ``shift`` the hold slack of every
group equals the functional one, and setup is at least +23.870 ns (the
``clk_core`` scan ports of the ECO build at the slow corner). The slack of
every group is in "Saaremaa-RAST integration notes", section Chip-level read.

Full make handoff with the fixed writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix is now part of ``write_timing_view`` (``flow/common/timing_view.tcl``),
which both view writers use. The clock tree paths are measured before the
clock pin correction and set in the view before the min view is made from it,
so the correction moves them with the other arcs of the pin and the min view
carries the same values. We ran both targets with the working tree on top of
67b9744, on the databases, views and sign-off run folders of release 1.0, with
``HANDOFF_OUT`` in a folder of our own:

.. code-block:: text

   make handoff-frozen HANDOFF_OUT=OUT HANDOFF_CPUS=5-6 HANDOFF_SIGNOFF_RUNS=REL/signoff \
     HANDOFF_FROZEN_PART=REL/part/results/ihp-sg13g2/rast_partition/base \
     HANDOFF_FROZEN_TOP=REL/top/results/ihp-sg13g2/rast_top/base \
     HANDOFF_FROZEN_VIEWS=REL/top/views HANDOFF_FROZEN_PLATFORM=REL/top/platform
   make handoff-eco HANDOFF_OUT=OUT HANDOFF_CPUS=12-13 HANDOFF_SIGNOFF_RUNS=REL/signoff \
     HANDOFF_ECO_PART=REL/eco/part/... HANDOFF_ECO_TOP=REL/eco/top/... \
     HANDOFF_ECO_VIEWS=REL/eco/top/views HANDOFF_ECO_PLATFORM=REL/eco/kit/platform \
     HANDOFF_ECO_RULES=REL/eco/kit/extraction/IHP_rcx_patterns.rules

Both ended with status 0 (387 s and 395 s, run side by side). Every view was
written and read back, including the min views, the supply netlists against
the LVS databases (the same counts as above, both builds and levels) and the
chip-level read in both modes at slow and fast. The writer logged the values
it replaced:

.. code-block:: text

   write_timing_view: max clock tree path clk_core rise 1.62806 ns, written as 0.48148 ns
   write_timing_view: max clock tree path clk_core fall 1.66408 ns, written as 0.48453 ns

.. list-table:: ``clk_core`` maximum clock tree path of the top's views, rise / fall (ns)
   :header-rows: 1

   * - view
     - written by ``write_timing_model``
     - in the view
   * - frozen, slow
     - 1.115 / 1.105
     - 3.628 / 3.715
   * - frozen, typical
     - 0.708 / 0.705
     - 2.337 / 2.416
   * - frozen, fast
     - 0.481 / 0.485
     - 1.627 / 1.663
   * - ECO, slow
     - 1.152 / 1.134
     - 3.683 / 3.761
   * - ECO, typical
     - right / 0.720
     - unchanged / 2.443
   * - ECO, fast
     - right
     - unchanged

The view's value is the measured one less the clock pin correction
(0.001 to 0.003 ns on ``clk_core``). The writer now sets the clock ports'
transitions, so its values differ from the release's writer, and the
frozen slow rising edge is now wrong as written too. Every minimum is within
5 ps of the measured one, which the step checks. The worst chip-level slack
is in "Saaremaa-RAST integration notes", section Chip-level read. The lowest
hold is +0.150 ns (AHB-Lite inputs, ECO, fast) and the lowest setup +2.050 ns
(display inputs, ECO, slow).

An earlier full run of the frozen build stopped with a segmentation fault in
``check_library.tcl`` while it read the partition's views. The partition's
Liberty views of that run and of this one are equal byte for byte, so the
views were not the cause. ``check_library.tcl`` was changed after that run,
and its loop over the arc sets now skips an arc set without a from-pin. We did
not reproduce the fault to confirm that this was its cause.

The step was seen to fail on bad inputs, by calling it in ``tclsh`` on this
run's frozen fast view. With a measured ``clk_core`` minimum 12 ps above the
written one it stopped with ``clk_core rise: minimum clock tree path 0.78669 ns
written, 0.79869 ns measured``, and with no latency for ``clk_fab`` with
``clock tree path on clk_fab, which has no clock latency``.

Frozen build of 8e98c43
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-frozen`` ran on the frozen build of the make signoff at commit 8e98c43 (the
top without boundary diodes), with the writers of commit ad7da68, and ended with status 0.
The supply netlist equals sign-off's LVS database (234,449 instances, 526,422 pin connections,
193 ports), every clock tree path has its maximum above its minimum (``clk_core`` rise 1.835 to
3.638 ns at slow, 0.795 to 1.628 ns at fast), and 377 commands of each chip-level SDC were
read. Worst slack per port group at the chip level, func, in ns:

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - video in
     - ``clk_vid``
     - 5.129
     - 0.443
     - 6.210
     - 0.166
   * - display in
     - ``clk_core``
     - 2.378
     - 1.521
     - 4.427
     - 0.587
   * - display out
     - ``clk_core``
     - 3.934
     - 1.686
     - 5.019
     - 0.696
   * - AHB in
     - ``clk_fab``
     - 6.952
     - 0.410
     - 8.494
     - 0.155
   * - AHB out
     - ``clk_fab``
     - 5.593
     - 0.921
     - 8.001
     - 0.309
   * - scan core
     - ``clk_core``
     - 2.844
     - 1.857
     - 5.715
     - 0.771

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - read-back
     - release make handoff
     - first read
     - check-only run
     - full make handoff
   * - earlier steps (abstract, Liberty, netlists, SPEF, SDC, supply, GDS)
     - passed, both builds
     - passed, both builds
     - passed, both builds
     - passed, both builds
   * - supply netlist against the LVS database
     - not run
     - equal, both builds and levels
     - equal, both builds and levels
     - equal, both builds and levels
   * - chip-level SDC read on the wrapper
     - not run
     - 366 commands of each mode failed, both builds
     - all 377 commands of each mode read, both builds
     - all 377 commands of each mode read, both builds
   * - clock tree paths of the top's views
     - not checked
     - not checked
     - maximum below minimum in the frozen fast, slow and typical views and
       the ECO slow view, pending the writer fix
     - maximum above minimum in every view
   * - chip-level timing
     - not run
     - frozen fast hold -0.425 ns
     - frozen fast hold -0.425 ns with the released views, +0.173 ns with
       the fixed views
     - no negative slack, lowest hold +0.150 ns (ECO fast)

Release 1.1
-----------

``make handoff-frozen HANDOFF_OUT=/var/cache/rel13-handoff HANDOFF_CPUS=0-3`` (02:26 to
02:36) and ``make handoff-eco`` with the same folder (``HANDOFF_CPUS=8-11``, 03:07 to 03:14)
on the make signoff run at commit 13daa20, each after the sign-off runs of its build had
passed. Both ended with status 0: every view of both builds and both levels written and read
back, both supply netlists equal to the databases of sign-off's passing LVS runs, and the
top's views read as a hard macro with all 377 commands of each chip-level SDC and a
positive slack at every port group, in both modes at both corners. The worst of them are
+0.410 ns slow hold and +0.150 ns fast hold at the AHB-Lite inputs (frozen and ECO build
respectively), and +2.249 ns slow setup at the display inputs (ECO build). The figures per
port group are in "Saaremaa-RAST integration notes", section Chip-level read.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - frozen top ``rast_top.pg.v`` with the ``A`` and ``B`` nets of
       ``_11858_`` (an ``sg13g2_xor2_1``) swapped, ``handoff.py --check-only``
     - ``2 pin connections differ (('_11858_', 'A') ...)``, ``4 nets join
       different pins``, target failed. The supply check before it had passed
   * - top slow Liberty with the setup of ``vid_valid`` raised by 9.6 ns
     - ``negative slack at the slow corner in video in`` (setup -3.749 ns)
   * - top slow Liberty with ``disp_valid`` renamed
     - ``[WARNING ORD-2002] Liberty cell rast_top pin disp_valid missing from
       LEF macro``, then ``pins of the abstract missing from the Liberty view:
       disp_valid``
   * - top slow Liberty missing
     - ``missing view or kit file .../rast_top_slow.lib``

   * - frozen chip-level SDC with ``disp_req`` on ``clk_vid``
     - ``the worst path through u_rast_top/disp_req is clocked by clk_vid, not
       clk_core``
   * - frozen chip-level SDC with one released ``set_input_delay`` pair of
       ``vid_valid`` appended
     - ``[ERROR STA-0130] pin  not found``, then ``2 of 379 commands in
       bad_ref.sdc fail on the wrapper``
   * - released frozen ``rast_top_func.sdc`` with ``set_input_transition``
       appended, given to the chip-level step
     - ``holds set_input_transition, which the chip-level SDC neither keeps
       nor drops``
   * - the same with ``set_case_analysis`` on a register's ``D`` pin appended
     - ``a command still names a pin inside the block``

The Liberty and chip-level SDC cases ran ``chip_read.tcl`` alone with the
environment that ``handoff.py`` gives it. The last two ran the chip-level part
of ``constraints.tcl`` alone in ``tclsh``. The released frozen fast view itself
is the bad input of the clock tree path check (see Results).

Not checked
-----------

- A detailed route of the wrapper, and the wrapper's wires as parasitics. The
  chip's nets are ideal.
- The partition's views as a macro.
- Release 1.0's views keep the fault. The views of release 1.1 are written by the
  fixed writers.
- The typical views are written and read back but not timed at the chip level.
- The ``report_clock_latency`` check that stops the writer on a maximum below
  its minimum was not seen to fail, because every measured pair was in order.
- With ideal clocks the chip-level read is optimistic by up to the skew of the
  block's own tree at the port registers (0.79 ns at the fast corner in the
  frozen build). Propagated clocks at the chip level were not tried on the
  macro.
