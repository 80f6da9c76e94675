Scan simulation
===============

``scripts/scan_sim.py`` is the project's own check of full scan at both levels, and it covers
finding R7 of the design review. It traces every chain in a gate-level netlist, loads
random patterns through all chains in an Icarus simulation with the kit's cell models,
pulses one capture, unloads, and compares each unloaded bit with the next state of that
flop. The next state is computed outside the simulator, by a three-valued evaluator of
the same netlist built from the Liberty functions of the slow library.

Method
------

- Trace. Each chain is followed from its ``scan_in`` bit through buffers, inverters and
  hold delay cells to the ``SCD`` pin of a scan flop, from that flop's ``Q`` to the next
  ``SCD``, and so on to the ``scan_out`` bit of the same number. A fork, a dead end, a
  loop, an empty chain or a flop whose clock reaches no port stops the check. A flop on
  no chain, a chain with two clocks or a falling-edge flop fails it after the
  simulation. Clocks are traced back through buffers and clock gates to a port. At the
  top the netlist is flattened with the partition netlist as ``rast_partition``, so the
  partition chains are traced through the partition pins.
- Test mode. With every flop and functional input unknown, ``test_mode`` and the resets
  high, the evaluator requires that every ``SCE`` follows ``scan_en``, that no clear is
  asserted and that every clock gate on a flop's clock path is open, at ``scan_en`` 1 and 0.
- Patterns. Six random loads (seed 1) with random functional inputs, held from the load
  through the capture. Shorter chains are padded at the front, so all chains load in the
  longest chain's 1,388 cycles. Each unload overlaps the next load. Shift runs at 40 ns.
- Capture. ``scan_en`` is low for one edge of each clock in turn: ``clk_core``, then
  ``clk_vid``, then ``clk_fab`` (only ``clk_core`` in the partition). The three clocks
  are asynchronous, so an edge on both ends of a crossing at once has no defined result
  in silicon and a tester pulses them apart. In turn, every crossing path has one defined
  value, and the evaluator reproduces it by evaluating the domains in the same order, so
  no flop has to be masked for a crossing.
- Unknowns. The SRAM read data (``A_DOUT``, ``B_DOUT``) is unknown to the evaluator,
  because the macro contents after a shift depend on every write that the shift made. A
  flop whose next state comes out unknown is masked and listed in ``masked.txt`` with
  the unknown sources of its data cone. The simulation still runs the kit's behavioural
  SRAM model (``FUNCTIONAL``).
- Simulation. The kit's standard-cell models are used from a copy in the work folder in
  which the flop output has 10 ps. The clock tree is zero delay in simulation, and
  without that delay a flop clocked a few delta cycles late takes its neighbour's new
  value during shift.

Runs
----

The partition run is on its routed netlist after the pins were split over two edges
(``6_final.v``, sha256 ``e76367475ba6``, ``make scan-sim-partition``). The top run is on its routed database (``6_final.odb``, sha256 ``a843bc119b5b``,
``5_2_route`` 1bb8b2fd) with the same partition netlist (``make scan-sim-top``).

.. code-block:: text

   python3 scripts/scan_sim.py --top rast_partition --netlist build/part/results/ihp-sg13g2/rast_partition/base/6_final.v --work build/scan/part
   python3 scripts/scan_sim.py --top rast_top --netlist build/top/results/ihp-sg13g2/rast_top/base/6_final.odb \
       --netlist build/part/results/ihp-sg13g2/rast_partition/base/6_final.v --work build/scan/top

.. list-table::
   :header-rows: 1

   * - level
     - chains (flops)
     - scan flops
     - bits compared
     - masked flops
     - mismatches
     - run time
     - result
   * - ``rast_partition``
     - 0, 1 ``clk_core`` (1,388 each)
     - 2,776, none off a chain
     - 15,888
     - 128
     - 0
     - 4 min 31 s
     - PASS
   * - ``rast_top``
     - 0 to 7 ``clk_core`` on the partitions (1,388 each), 8 and 9 ``clk_core`` (742
       and 741), 10 ``clk_vid`` (236), 11 ``clk_fab`` (535)
     - 13,358, none off a chain
     - 76,932
     - 536
     - 0
     - 25 min 11 s
     - PASS

.. code-block:: text

   patterns 6, seed 1, shift cycles per load 1388, simulated cycles 9722
   bits compared 15888, bits masked 768, mismatches 0
   bits that the capture changed from the loaded value 4322
   masked flops 128 of 2776
     masked 128: RM_IHPSG13_2P_1024x32_c2_bm_bist output
   PASS

   top: capture one edge per clock in the order clk_core clk_vid clk_fab
   top: bits compared 76932, bits masked 3216, mismatches 0
   top: bits that the capture changed from the loaded value 20582
   top: masked flops 536 of 13358
   PASS

Every masked flop has the SRAM read data in its data cone: the 32 read data registers
at each partition macro's pins (``u_rmw_engine.read_data``, 512 at the top) and the 24
flops of the top's FIFO read pin word (``u_stream.u_fifo.u_read.pin_word``). No flop is
masked for any other reason.

Bad inputs
----------

Each bad input is a copy of the partition netlist under ``build/scan/bad``.

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - ``SCD`` of ``g_macro[3].u_rmw_engine.last_write_address[1]`` reconnected to the
       ``Q`` two flops up chain 0
     - ``chain 0 forks after ...last_write_address[4]``, 888 flops on no chain, FAIL in 3 s
   * - reset synchronizer bypass removed (``test_mode`` inputs of the reset logic tied low)
     - 2,774 flops with ``clear is not held off in test mode`` at shift and capture, 1,196
       mismatches, FAIL
   * - ``scan_en`` registered at the pin by a scan flop at the head of chain 1 (R7)
     - all 2,777 flops, the added one too, with ``SCE does not follow scan_en``, 12,323
       mismatches, FAIL

A missing netlist gives ``FAIL missing netlist``, and ``--timeout 60`` on the partition
gives ``FAIL vvp timed out after 60 s``. Both exit with 1.

Not checked
-----------

- The masked flops' capture from the macros. Their bits still pass along the chain
  during unload, so their shift path is checked.
- Timing. The simulation is zero delay, so shift and capture timing stay with the
  sign-off timing in the ``shift`` mode.
- A capture on all three clocks at once, and ``test_mode`` 0. The resets are held
  inactive for the whole run.
- Functional outputs, which are not compared. The patterns are random, and no fault
  coverage is computed.
- An error shared by the kit's Liberty functions and its Verilog models would not show,
  since the evaluator and the simulator rest on those two.

Icarus prints ``sorry: ifnone with an edge-sensitive path is not supported`` for the
kit's specify blocks. No SDF is read, so the specify blocks play no part.
