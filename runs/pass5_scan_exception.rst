Scan inputs in the functional and BIST modes
============================================

The flat timing of the fourth pass missed setup by 66.0 ps in func and bist at the slow corner. Its
worst path ran from the top port ``scan_in[59]`` to the ``SI`` pin of ``u_lane3``'s
``g_unit[0].u_unit.side2[21]``, timed against the port's 40% budget::

   Startpoint: scan_in[59] (input port clocked by clk)
    426.7  876.7 ^ input external delay
      0.1 1487.9 ^ u_lane3/g_unit[0].u_unit.side2[21]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    -22.0 1421.9   library setup time
          -66.0   slack (VIOLATED)

Cause
-----

Both modes hold ``scan_en`` at 0 by case analysis, so no scan flop captures its ``SI`` pin. In
every Vt flavour of ``SDFHx1`` at both corners, ``SI`` has two setup arcs conditioned on ``SE``
(``D * SE`` and ``!D * SE``) and a third with no condition, and OpenSTA keeps the third when
``SE`` is constant 0. The constraints had no exception for these paths.

Each scan input reaches exactly one ``SI`` pin through buffers, traced in sign-off's netlists. The
top's 67 inputs feed 13 of its own scan flops and 54 partition scan inputs, and each of the lane's
12 and the queue's 6 scan inputs feeds one scan flop. No functional path therefore starts at a
scan input.

Fix
---

The ``func.sdc`` and ``bist.sdc`` of every level end with
``set_false_path -setup -from [get_ports scan_in*]``. Hold stays checked, so every scan input
keeps its hold check in every mode. ``shift.sdc`` and ``flow.sdc`` are unchanged, because shift
times the chains at 100 MHz and the flow leaves ``scan_en`` free to give the shift paths hold
repair.

The false path lies inside the clk domain, so the top testbench fails every cycle in which
``scan_en`` is not 0. Every run of the bench entry in ``design.json`` is functional. A copy of the
bench that raised ``scan_en`` for one cycle at 2 us failed its ``stalls`` run as expected::

   BENCH FAIL cycle 1877: scan_en is 1 in a functional run
   BENCH FAIL 1 errors

The copy was not kept. The lane and queue benches tie ``scan_en`` to 0 at the instance and need no
check.

Results
-------

Flat timing of the routed chip on the views of the fourth pass (the top's base build and the
partitions' ECO rounds, sign-off's netlists and extraction). The columns before the change were
timed again on these views with the previous constraints, and they equal the fourth pass's
figures. Shift was timed only after the change, since ``shift.sdc`` did not change, and it equals
the fourth pass.

.. list-table:: Flat timing, setup WNS and TNS in ps (``scripts/flat_timing.tcl``)
   :header-rows: 1

   * - mode, corner
     - WNS before
     - TNS before
     - WNS after
     - TNS after
     - hold, both runs
   * - func, slow
     - -66.0
     - -1,511.9
     - -52.1
     - -1,269.8
     - 22.4
   * - func, fast
     - 207.7
     - 0.0
     - 243.1
     - 0.0
     - 0.3
   * - bist, slow
     - -66.0
     - -1,259.4
     - -52.1
     - -1,017.3
     - 22.4
   * - bist, fast
     - 207.7
     - 0.0
     - 243.1
     - 0.0
     - 0.3
   * - shift, slow
     - not timed
     - not timed
     - 5,294.0
     - 0.0
     - 22.4
   * - shift, fast
     - not timed
     - not timed
     - 5,567.7
     - 0.0
     - 0.3

After the change, the worst setup path in func and bist at the slow corner is the top's count
lookup, as in the top's own sign-off (``u_leaf.count_ray[0]`` to ``u_leaf.check_full``, -52.1 ps),
followed by ``g_bank[0].u_bank.read_word[59]`` to the state macro (-45.2 ps) and
``u_table.u_finish_lowest.group_any_q[3]`` to ``bits_q[16]`` (-39.0 ps). At the fast corner the
worst is ``leaf_ready`` to ``u_leaf.leaf_data[18]`` (+243.1 ps). Hold did not change. Its worst
paths are ``u_lane2``'s ``origin_q[35]`` to ``g_unit[0].u_unit.side2[1]`` at the slow corner and
``axi1_rdata[94]`` to ``u_lane1``'s ``u_loader.write_data[94]`` at the fast one. In shift the
worst setup path is still ``scan_in[59]`` to the same ``SI`` pin.

On each partition's own ECO netlist and slow extraction with its func constraints,
``report_checks -from [get_ports scan_in*]`` found 12 setup paths in the lane (worst +184.8 ps)
and 6 in the queue (worst +310.9 ps) before the change and none after. The hold paths stayed, at
12 and 6 (worst +37.6 ps and +22.9 ps). Neither level's worst setup or hold slack changed (lane
-32.3 ps and +20.7 ps, queue +104.0 ps and +22.9 ps).

Commands
--------

.. code-block:: sh

   FLAT_OUT_rtu_top=build/signoff/rtu_top FLAT_JOBS=2 sta -no_init -exit scripts/flat_timing.tcl
   tests/checks/run_flat_timing.sh
   tb/run.sh
   PLACED_ODB=build/rtu_lane/results/asap7/rtu_lane/base/3_place.odb PLACED_SDC=constraints/rtu_lane/func.sdc \
     PROJECT_ROOT=$PWD openroad -no_init -exit scripts/check_placed.tcl

The flat timing took 15.6 minutes for six sessions at two jobs, and the run before the change
(func and bist only) took 10.0 minutes. ``tests/checks/run_flat_timing.sh`` gave both of its cases
as expected (a missing SPEF, and a net taken out of the lane's SPEF). The placed func case still
misses setup by 9.6 ps on the placed views. ``tb/run.sh`` on the RTL of commit 781dbf4 passed all
twelve runs, the probed workload (986 steps per kilocycle per unit) and the seven BIST fault runs. ``check_placed.tcl``
passed on the placed lane with ``func.sdc`` and with ``bist.sdc``, with no empty query.

Open
----

Flat timing still fails in func and bist at the slow corner on the count lookup, the state
macro's read and ``u_table.u_finish_lowest``. No level's ``signoff run`` was repeated with these
constraints, so sign-off's ``exceptions`` check and the exceptions that it records have not been
seen on the new false path. The top's own sign-off times the scan inputs into the partitions'
Liberty views, and its figures there were not measured again.
