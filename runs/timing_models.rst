Timing models against flat timing
=================================

Boundary timing of the views
----------------------------

The top is built and signed off on the partition's Liberty views, and chip
integration reads the top's own views. We compared both with flat timing on the
same netlists and parasitics. ``scripts/model_timing.tcl`` times every mode and
corner three ways: flat (top and partition netlists), the top with the
partition's views, and the top's views in a wrapper. For every partition pin
and top port it takes the worst setup and hold slack, and the difference is
model slack minus flat slack, so a positive difference is a model that claims
too much. Capacitance is scaled by 1.12 at slow and 0.88 at fast with
resistance nominal, as sign-off does, and port budgets count from the clock
edge at the port in all three forms.

Before the fix we ran the script on release 1.0's views (the partition's from
``make top-partition-views``, the top's from ``make handoff``). After the fix
we wrote the partition's views from release 1.0's databases with the
repository's writer and ran ``make model-timing`` on release 1.0's results, in
which the check writes the top's views itself::

    RAST_PLATFORM=<release>/top/platform make model-timing \
      PART_FINAL=<release>/part/results/ihp-sg13g2/rast_partition/base \
      TOP_FINAL=<release>/top/results/ihp-sg13g2/rast_top/base \
      CHECK_OUT=<out> MODEL_VIEWS=<partition views>

The last run used the writers of the working tree on top of 67b9744, with the
clock tree path step below, and ended with ``MODEL TIMING PASS`` in every mode
and corner. Its rows equal those of the run before that step to 0.1 ps. The
worst rows at slow were::

    partition input setup           func  slow rd_addr            u_partition_3/rd_addr[6]             0.0242  PASS
    partition clock to output hold  func  slow rd_data            u_partition_2/rd_data[1]             0.0219  PASS
    top       clock to output hold  func  slow scan_out           -/scan_out[7]                        0.0246  PASS
    top       input hold            func  slow ahb_hwdata         -/ahb_hwdata[6]                      0.0129  PASS
    top       input setup           func  slow scan_in            -/scan_in[4]                         0.0071  PASS

Causes
------

Six causes made the views optimistic:

- Both writers removed ``set_driving_cell`` and set no transition, so every arc
  was found with an ideal edge. At the top the partition's ``clk_core`` pins see
  0.38 to 0.40 ns at slow, and the first clock buffer inside
  (``delaybuf_28_clk_core``) took 0.25 ns in flat timing against 0.10 ns in the
  view.
- ``write_timing_model`` writes checks and clock-to-output arcs without derates,
  whichever derates are set. The reader derates clock-to-output arcs, as cell
  delays, but applies nothing to a check, so the 5% on the partition's own clock
  and data paths was lost from every check (0.09 ns of hold and 0.13 ns of setup
  at slow).
- The writers read the SDC with budgets against a register's clock arrival
  (``at_mean_arrival``). The timer then credits the clock path that the
  reference register shares with the outputs' registers, which moved every
  clock-to-output arc of the partition by 0.056 ns at slow.
- ``partition_views.tcl`` read the flow's SPEF at nominal capacitance at every
  corner.
- ``write_timing_model`` writes one clock-to-output table per arc, from the
  latest path, and a hold reader uses the same table. ``ahb_hrdata`` has a far
  shorter earliest path, so the top's view claimed 2.26 ns of hold slack too
  much at slow. A second ``rising_edge`` group on the same related pin does not
  help, because OpenSTA 3.1.0 took only the first of the two groups for both
  setup and hold, and with a ``when`` condition on the second it took that one
  for both.
- The top's ``clk_vid`` port drives a long wire (0.243 pF at slow) to its first
  buffer. A reader drives the view's pin as one lumped load, and the view times
  the wire behind the pin from an ideal ramp. In flat timing ``sg13g2_buf_4``
  on the real wire gives 0.329 ns and 0.48 ns of transition at
  ``delaybuf_0_/A``. The reader's ``sg13g2_buf_4`` into the lumped load gives
  0.268 ns, and the view adds 0.106 ns of wire delay and 0.62 ns of transition
  at ``delaybuf_0_/A``. The view's ``clk_vid`` was therefore 74 ps late, which
  showed as +0.078 ns of input setup (``scan_in[10]``, ``vid_c``, ``vid_y``)
  and -0.074 ns of input hold on every ``clk_vid`` input.

The fix is in ``flow/common/timing_view.tcl``, which both writers source:

- The clock pins take a stated transition per corner (``doc/plan.rst``,
  partition views), and each check is tabled against the data pin's transition
  from six writes at the index transitions.
- Each check gets the slack that the derates cost at its pin, from a derated
  and a nominal timing of the same session.
- The writers' SDC counts budgets from the clock edge, and the partition's
  writer scales ``C_UNIT`` by ``VIEW_C_SCALE``.
- The top's writer also writes a min view (below).
- For the top, every arc of a clock pin is moved by the difference between the
  view and flat timing at the pin's registers, found in the writer's session.
  The view's side is the mean clock arrival at those registers with the ideal
  ramp, plus the delay of ``sg13g2_buf_4`` into the pin's capacitance as a
  lumped load (timed by a separate OpenSTA run). The flat side is the mean
  arrival with ``sg13g2_buf_4`` driving the port on the real wire. Checks
  and clock-to-output arcs are corrected alike, and so are the clock tree paths.
- Both writers set the clock tree paths again from ``report_clock_latency
  -include_internal_latency`` without derates, before the clock pin
  correction moves them with the other arcs of the pin. ``write_timing_model``
  drops a partition's own clock tree where a partition pin is the latest
  ``clk_core`` sink, which put the top's maximum below its minimum. The step
  stops the writer if a measured minimum differs from the written one by more
  than 5 ps, or if a maximum is below its minimum.

.. list-table::
   :header-rows: 1

   * - top view, ``clk_core``
     - written maximum, rise / fall, ns
     - measured
     - in the view after the correction
   * - slow
     - 1.115 / 1.105
     - 3.630 / 3.718
     - 3.628 / 3.715
   * - fast
     - 0.481 / 0.485
     - 1.628 / 1.664
     - 1.627 / 1.663

The minimum (1.809 / 1.808 ns at slow, 0.787 / 0.790 ns at fast) was right as
written. The min view takes the same clock tree paths as the max view. The
partition's views were already right and did not change.

.. list-table::
   :header-rows: 1

   * - clock pin
     - moved at slow, rise / fall, ns
     - at fast
   * - ``clk_vid``
     - 0.083 / 0.080
     - 0.042 / 0.037
   * - ``clk_fab``
     - 0.014 / 0.015
     - 0.011 / 0.011
   * - ``clk_core``
     - 0.002 / 0.003
     - 0.001 / 0.001

The correction holds for a chip driver like ``sg13g2_buf_4``, which the
budgets and the clock transitions already assume. The partition's views are
written without it (see Open points).

Min views
---------

The top's writer writes ``rast_top_CORNER_min.lib`` beside
``rast_top_CORNER.lib``. It is the same library (named
``rast_top_CORNER_min``) except that every clock-to-output table holds the
earliest arrival at the port from the clock edge. The writer measures it at
each load index of the table, for rise and fall, with ``set_load`` on the port
and the min path from the clock, in the same session and with the derates off,
as for the max view, since the reader derates these arcs. A reader takes the
pair with ``read_liberty -max`` and ``read_liberty -min``, or reads the max
view plainly and the min view with ``-min``. We checked both forms in OpenSTA
3.1.0 and OpenROAD 26Q2 on a one-cell library with a 2.0 ns clock-to-output arc
in the max view and 0.5 ns in the min view. Setup took 2.10 ns and hold took
0.475 ns (5% derates), against 1.90 ns for hold with the max view alone.

``make model-timing`` reads the pair for the top, and the hand-off writes both,
reads both back (``check_library.tcl`` requires the min view's arc sets to equal
the max view's) and gives the chip-level read the min view. In a chip-level
read of the slow func view with the min view, the worst hold slack of the AHB
outputs was 0.966 ns, against 1.705 ns with the max view alone.

The partition's clock-to-output hold passes without a min view (+0.022 ns at
slow), so its views have none.

Reset in shift
--------------

The views are written from the func SDC and model the resets released through
the synchronizers. In shift, ``test_mode`` bypasses the synchronizers and the
shift SDC bounds each reset by 40 ns, so the views' arcs do not describe that
path. Flat timing times it, with at least 32.97 ns of slack (``rst_core_n`` at
slow). The check exempts the setup rows of ``rst_core_n`` at both levels and of
``rst_vid_n`` and ``rst_fab_n`` at the top, in shift only, and prints the
reason with the worst flat slack. An exempt row still fails when flat timing
misses the check. ``rst_core_n`` also has no hold arc in the partition's view,
because the partition's SDC takes hold off the reset (``set_false_path
-hold``). Flat timing keeps the removal check at the synchronizer (flat slack
0.39 ns at fast), and that row is exempt in both modes.

.. list-table::
   :header-rows: 1

   * - level, pin
     - exempt check
     - worst flat slack, ns
     - model slack, ns
   * - partition ``rst_core_n``
     - setup, shift
     - 32.969 (slow)
     - 34.214
   * - top ``rst_core_n``
     - setup, shift
     - 32.969 (slow)
     - 35.162
   * - top ``rst_vid_n``
     - setup, shift
     - 36.389 (slow)
     - 36.967
   * - top ``rst_fab_n``
     - setup, shift
     - 36.467 (slow)
     - 37.130
   * - partition ``rst_core_n``
     - hold, both modes
     - 0.390 (fast)
     - no arc

Results
-------

Largest difference per class over the four partition instances or the top's
ports, in ns. Top inputs before the fix are from a func-only run. Shift gives
the same figures as func.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - before, slow / fast
     - after, slow / fast
     - where (after, slow)
     - verdict at 0.025
   * - partition
     - input setup
     - +0.246 / +0.063
     - +0.024 / +0.015
     - ``rd_addr``
     - pass
   * - partition
     - input hold
     - +0.223 / +0.090
     - -0.004 / -0.001
     - ``scan_in``
     - pass
   * - partition
     - clock to output setup
     - +0.259 / +0.021
     - -0.001 / +0.001
     - ``scan_out``
     - pass
   * - partition
     - clock to output hold
     - -0.107 / +0.022
     - +0.022 / +0.013
     - ``rd_data``
     - pass
   * - top
     - input setup
     - +0.32 / +0.12
     - +0.007 / +0.002
     - ``scan_in``
     - pass
   * - top
     - input hold
     - +0.39 / +0.16
     - +0.013 / +0.010
     - ``ahb_hwdata``
     - pass
   * - top
     - clock to output setup
     - +0.143 / +0.052
     - +0.003 / +0.003
     - ``disp_valid``
     - pass
   * - top
     - clock to output hold
     - +2.218 / +0.823
     - +0.025 / +0.013
     - ``scan_out[7]``
     - pass

The partition's view remains about 20 ps late on its clock at slow (12 ps at
fast) against flat timing, on every instance alike, for the same reason as
``clk_vid``. The top's driver sees the view's ``clk_core`` pin as one lumped
load (0.197 pF at slow), without the resistance of the partition's own clock
wire. The tolerance covers this and the 13 ps spread of the four
instances' clock transitions, which add up to 33 ps, so it is 35 ps. It was
first set to 25 ps, which did not cover the sum of its own two sources. The
top's ``scan_out[7]`` hold (+0.0246 ns at slow) comes through a partition's
view and carries the same offset.

Release 1.1
-----------

``make model-timing`` in the make signoff run at 13daa20 (release 1.1), on both builds. Largest
difference per class, model slack minus flat slack in ns, slow / fast; shift gives the same
figures as func within 1 ps. The frozen build's databases are those of the run at 8e98c43, and its figures
are those of the check with the data-pin correction.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - frozen build
     - ECO build
   * - partition
     - input setup
     - +0.026 / +0.015
     - +0.021 / +0.014
   * - partition
     - input hold
     - -0.009 / -0.004
     - +0.017 / +0.006
   * - partition
     - clock to output setup
     - -0.006 / -0.002
     - +0.020 / +0.008
   * - partition
     - clock to output hold
     - +0.022 / +0.014
     - +0.016 / +0.013
   * - top
     - input setup
     - +0.010 / +0.005
     - +0.002 / +0.002
   * - top
     - input hold
     - +0.001 / +0.001
     - +0.016 / +0.006
   * - top
     - clock to output setup
     - +0.003 / +0.003
     - +0.020 / +0.010
   * - top
     - clock to output hold
     - +0.029 / +0.015
     - +0.016 / +0.012

Every class passes at 35 ps in both builds (``MODEL TIMING PASS`` twice), and the reset rows
are exempt with their reasons as before.

Failing inputs
--------------

The check was seen to fail on a bad input twice in its classes:

- In a copy of the partition's slow view, both hold tables of ``rd_req`` were
  lowered by 0.1 ns. The partition's input hold class failed at func slow
  (+0.080 ns at ``u_partition_0/rd_req``, against -0.004 ns with the view as
  written).
- In a copy of the top's slow min view, both clock-to-output tables of
  ``ahb_hrdata[14]`` were raised by 0.1 ns (``RAST_TOP_VIEWS`` on that copy,
  func, slow). The top's clock-to-output hold class failed at +0.1125 ns on
  ``ahb_hrdata[14]``, against +0.0175 ns with the view as written.

``check_library.tcl`` failed on a copy of the slow min view with the
``ahb_hrdata[14]`` clock-to-output group removed. The exemption failed when a
copy of the shift SDC bounded ``rst_vid_n`` by 3 ns instead of 40 ns (shift,
slow, flat slack -0.611 ns on an exempt row).

Data pins of the top
--------------------

In the ``make signoff`` run of 8e98c43 the top's input hold class failed at
slow in both modes, at +0.0814 ns on ``vid_c[7]`` and +0.0484 ns on
``vid_line_start``. At fast it passed at +0.0341 ns. That layout replaced the
boundary diodes by antenna repair, and a few input ports now reach their first
cell over a long wire:

.. list-table::
   :header-rows: 1

   * - port
     - pin capacitance at slow, release 1.0, pF
     - 8e98c43, pF
   * - ``vid_c[7]``
     - 0.104
     - 0.243
   * - ``vid_c[6]``
     - 0.079
     - 0.214
   * - ``vid_line_start``
     - 0.100
     - 0.157

The clock pin correction was not at fault. We timed every ``clk_vid``
register in a session set up like the writer's (derates on), with the ideal
ramp and then behind
``sg13g2_buf_4``, and 238 of the 239 registers moved by the same 0.128 ns to
within 0.5 ps, ``vid`` input registers included. The 239th is the clock pin
of the FIFO's SRAM (``u_stream.u_fifo.u_memory.u_macro/A_CLK``), whose
arrival did not move at all. It pulls the mean by 0.5 ps.

The error sits on the data pins and has the clock pin's cause. In the
writer's session without derates, the view times the wire behind
``vid_c[7]`` from an ideal ramp (0.110 ns to ``hold5458/A``,
arriving with 0.54 ns of transition), and the reader adds ``sg13g2_buf_4``
into the whole 0.243 pF as a lumped load. Behind the same driver on the real
wire, that session reaches ``hold5458/A`` at 0.309 ns with 0.43 ns of
transition.
The view's data therefore came late at the register, which the hold check
took as slack and the setup check as a loss (-0.057 ns on
``vid_line_start``).

The top's writer now corrects the checks of every data pin in the same way
as its clock pins. The data pin is timed from an ideal ramp at the transition
that ``sg13g2_buf_4`` gives its lumped load, and again behind the driver,
with the clock pins driven in both. Each check is raised by the slack that
the view would claim beyond the driven one, per side and data edge. The
lumped delays of all pins come from one separate OpenSTA run. The partition's
writer takes no driver and is unchanged. The largest correction was
0.089 ns (``vid_c[7]`` hold, fall) on 8e98c43 and 0.019 ns (``vid_field``)
on release 1.0.

We ran ``scripts/model_timing.tcl`` with the working tree's writer on both
builds, as in the sign-off log, and both passed. Release 1.0 used the
partition views of the run above. The worst top input rows, func, in ns:

.. list-table::
   :header-rows: 1

   * - build, class
     - before, slow / fast
     - after, slow / fast
     - where (after, slow)
   * - 8e98c43, input hold
     - +0.0814 / +0.0341
     - +0.0006 / +0.0006
     - ``ahb_hready``
   * - 8e98c43, input setup
     - +0.0089 / +0.0042
     - +0.0100 / +0.0048
     - ``scan_in[4]``
   * - release 1.0, input hold
     - +0.0129 / +0.0100
     - +0.0004 / +0.0006
     - ``ahb_hready``
   * - release 1.0, input setup
     - +0.0071 / +0.0022
     - +0.0086 / +0.0029
     - ``scan_in[4]``

Shift gives the same figures. Every partition row and every top clock to
output row is unchanged. The most pessimistic top data input row (resets
aside) went from -0.057 ns to -0.006 ns on 8e98c43 and from -0.021 ns to
-0.006 ns on release 1.0. With the data pin correction applied with the
wrong sign (a copy of the writer, func at slow on 8e98c43), the check failed
at +0.1702 ns on ``vid_c[7]``.

We did not run the typ corner, ``make handoff`` or the chip-level read with
the new writer. The partition's views hash ``timing_view.tcl``, so the next
build writes them again, with the same content.

Open points
-----------

- The partition's views keep the 20 ps clock offset. We gave the partition's
  writer the driver of release 1.0's top, one ``sg13g2_buf_16``
  (``clocktree_core_partitions4096``) on all four ``clk_core`` pins, and the
  correction came out four to eight times too large. The writer's session
  holds the partition alone, so the driver sees neither the top's wire nor
  the other partitions' own clock wires. Giving it the rest of its net as a
  lumped load, or timing the ideal ramp at the lumped driver's transition, did
  not help, and we did not find which part of the difference makes it so
  large. The variants, on release 1.0's databases:

  .. list-table::
     :header-rows: 1

     * - partition writer
       - ``clk_core`` moved, slow / fast, rise, ns
     * - ``sg13g2_buf_16`` on the pin alone
       - 0.119 / 0.051
     * - with the rest of its net (0.704 pF at slow, 0.589 pF at fast) as a
         load on the port
       - 0.151 / 0.105
     * - as above, with the ideal ramp at the lumped driver's transition
       - 0.146 / 0.086
     * - flat timing against the uncorrected view (needed)
       - about 0.022 / 0.013

  ``make model-timing`` with the second variant failed (partition clock to
  output setup +0.158 ns, input hold +0.147 ns at slow). Even a move of the
  right size trades classes. From the rows above we estimate that 22 ps would
  bring the partition's clock to output setup to about +0.021 ns and its input
  hold to about +0.018 ns at slow. The partition's writer therefore keeps no
  driver, and the top's ``scan_out[7]`` hold stays at +0.0246 ns at slow. A correction measured in the top's own session,
  with the real net, is left for a rebuild of the top.
- The clock pin correction uses the mean over a clock's registers. The 13 ps
  of input hold that release 1.0 kept on ``ahb_hwdata`` came from the data
  pins, and the data pin correction removed it.
- ``make handoff-frozen`` and ``make handoff-eco`` ran with these writers on
  release 1.0's databases and passed, chip-level read included ("Hand-off
  views of release 1.0: netlist and chip-level read"). The partition's views
  are not read at the chip level.
