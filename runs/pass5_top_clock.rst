Fifth pass: the top's clock tree
================================

The top's core clock is an H-tree of BUFx12_ASAP7_75t_L built by ``clock_tree_synthesis`` over
the central strip, with clock wires estimated on M5. The memory macros and the partitions are taken
off the clock net before the tree is built (``flow/scripts/cts_pre.tcl``) and fed afterwards
(``flow/scripts/cts_post.tcl``). Sign-off of the routed top of the fourth pass (``runs/pass4.rst``)
failed its clock check on leaf slew and on the port registers' skew::

   slew/func/TT         76.406 ps (at most 60), u_dispatch.ray_data[175]$_DFF_P_/CLK; 6 of 7764 pins over
   port_skew/func/SS/clk  0.054674 ns (at most 0.053335), u_finish.finish_data[21]$_DFFE_PP_/CLK
                        at 0.4706, mean 0.4159; 14 of 815 port registers over

Both came from the tree builder's clustering and branch-point settings, which the top had left at
their defaults. This pass
changes only the top's tree arguments (``CTS_ARGS`` in ``flow/rtu_top/config.mk``). The shared
tree scripts and the partitions' trees are unchanged.


Cause
-----

Leaf slew. All six pins over 60 ps hang on two leaf nets, ``clknet_leaf_511_clk`` and
``clknet_leaf_513_clk``. Each leaf buffer stands on one side of a ray-state macro
(``fakeram_256x128``, 16.7 x 84.0 um) and three of its sinks stand in the 8 um channel between the two
ray-state macros, 23 um away across the macro. The router takes the net round the macro, and the
far sinks see 25 ps of wire delay and 76 ps of slew at the typical corner. The builder chose its
own clusters of up to 10 sinks within 50 um, and it clusters without regard to macros. Four leaf
nets of the base tree reach a sink only across a macro.

Port skew. The late port registers are the launch and finish registers at the west end of the
strip, below the queue partition. Their leaf buffers hang on last-level branch nets whose drivers
stand at x = 128.6 um, in the channel between the two ray-origin macros, 110 to 120 um east of the
leaves. ``-repair_clock_nets`` then split the longest of these nets with a further buffer, so these
registers arrive one buffer and two long wires after the rest::

   clknet_leaf_25_clk     BUFx12_ASAP7_75t_L   at (4.8, 157.4)    arrival 389.0 ps (typical, flow extraction)
   net17377               BUFx16f_ASAP7_75t_SL at (89.9, 177.7)   arrival 322.6 ps
   clknet_6_16__leaf_clk  BUFx12_ASAP7_75t_L   at (128.6, 198.4)  arrival 295.7 ps

The branch points of the west end of the strip fall on the queue partition. The builder moves
branch points off macros and partitions, and it moved these east of the queue rather than next to
their registers.


Fix
---

The top's tree is built with::

   -sink_clustering_size 8 -sink_clustering_max_diameter 10 -no_obstruction_aware

Clusters of at most 8 sinks within 10 um keep every register leaf on one side of a macro. With
``-no_obstruction_aware`` the branch points are placed where the H-tree puts them, and the detailed
placement of the tree step moves those that land on a macro or partition to the nearest free row
(at most 12.8 um in the tree step below). The west branch points then stay beside the launch and finish
registers. The tree has 981 leaf buffers instead of 678 and 1,158 clock buffers instead of 791, and the
hold repair of the tree step inserted 1,907 buffers instead of 2,140. Its setup repair started from
104 failing endpoints instead of 35 and ended at 0 ps in the flow SDC, as before.

Each setting was tried on its own, on the placed top of the base build without ``cts_post.tcl``
and with wires estimated from placement at the slow corner:

.. list-table:: Trial trees (slow corner, placement estimate)
   :header-rows: 1

   * - Arguments
     - Leaf nets across a macro
     - Worst clock-pin slew
     - Port registers from the mean
   * - builder's choice (10 sinks, 50 um)
     - 4
     - 28.5 ps
     - -14.0 to +56.5 ps
   * - 8 sinks, 10 um
     - 0
     - 32.1 ps
     - -12.1 to +66.0 ps
   * - 8 sinks, 18 um, ``-no_obstruction_aware``
     - 8
     - 27.1 ps
     - -18.5 to +37.3 ps
   * - 8 sinks, 10 um, ``-no_obstruction_aware``
     - 0
     - 33.2 ps
     - -13.3 to +42.9 ps
   * - 8 sinks, 6 um, ``-no_obstruction_aware``
     - 0
     - 63.6 ps
     - -43.5 to +44.2 ps

The 18 um diameter still let a cluster span a macro, and the 6 um diameter left some leaves with
long single wires. ``-balance_levels`` changed nothing at 8 sinks and 30 um.


Results
-------

The tree step was run as the flow runs it (``make do-cts`` of ORFS on a copy of the base build's
``3_place.odb``, with the project's ``PRE_CTS_TCL`` and ``POST_CTS_TCL``, 4 threads). Its database
was then routed globally with the top's layer settings (``flow/scripts/fastroute_top.tcl``, no
overflow) and timed with wires estimated from that route. The base build's figures come from the
same steps on its own ``4_cts.odb`` and from its routed ``6_final.odb`` with the flow's extraction.
Arrivals are late rising arrivals in the func mode, one corner a session. Port registers here are
the 789 registers on timing paths from and to the shader, triangle unit and AXI4 ports, against 815 in
sign-off's count, and their limit is 5% of the period (53.3 ps) from the mean of all registers.

.. list-table:: Core clock, registers (``clk``, 7,682 register clock pins)
   :header-rows: 1

   * - Database
     - Corner
     - Min
     - Mean
     - Max
     - Skew
     - Worst clock-pin slew
     - Pins over 55 / 60 ps
     - Port registers from the mean
   * - base, tree step
     - typical
     - 323.4
     - 334.8
     - 387.5
     - 64.1
     - 34.8
     - 0 / 0
     - -10.7 to +52.8
   * - base, tree step
     - slow
     - 431.6
     - 446.6
     - 503.1
     - 71.6
     - 48.2
     - 0 / 0
     - -14.0 to +56.5
   * - base, global route
     - typical
     - 357.5
     - 371.8
     - 425.2
     - 67.7
     - 76.6
     - 3 / 3
     - -13.2 to +53.4
   * - base, routed
     - typical
     - 318.1
     - 336.2
     - 390.6
     - 72.6
     - 76.4
     - 6 / 6
     - -11.6 to +54.4
   * - base, routed
     - slow
     - 422.0
     - 443.6
     - 501.7
     - 79.6
     - 81.7
     - 10 / 6
     - -15.2 to +58.1
   * - new, tree step
     - typical
     - 316.3
     - 340.5
     - 382.6
     - 66.3
     - 31.0
     - 0 / 0
     - -10.2 to +42.1
   * - new, tree step
     - slow
     - 420.0
     - 453.0
     - 495.9
     - 75.9
     - 43.9
     - 0 / 0
     - -13.3 to +42.9
   * - new, global route
     - typical
     - 325.6
     - 351.3
     - 401.8
     - 76.2
     - 36.1
     - 0 / 0
     - -13.6 to +43.2
   * - new, global route
     - slow
     - 435.2
     - 468.0
     - 511.0
     - 75.8
     - 48.3
     - 0 / 0
     - -19.3 to +43.0

All times are in ps. The global route of the base tree already shows the routed slew misses
(``u_dispatch.ray_data[175]`` at 76.6 ps), so the estimate from the global route is a fair check of
the new tree. The new tree's worst clock-pin slew is on the leaves that ``cts_post.tcl``
hangs the ray-store macros' clock pins on (``u_leaf.count_ray[7]`` on the leaf of
``g_bank[1].u_state``). Skew over all registers is still 66 to 76 ps, which no limit binds. It is
set by the H-tree's depth of 7 to 8 buffers over a strip of 316 x 158 um.

.. list-table:: Macro and partition clock pins at the tree step (ps)
   :header-rows: 1

   * - Database
     - Corner
     - Macros min / mean / max
     - Partitions min / mean / max
   * - base, tree step
     - typical
     - 336.2 / 341.0 / 347.2
     - 163.5 / 184.1 / 206.8
   * - base, tree step
     - slow
     - 449.2 / 455.4 / 463.8
     - 221.3 / 245.2 / 284.6
   * - new, tree step
     - typical
     - 343.7 / 351.1 / 357.4
     - 162.2 / 182.7 / 204.4
   * - new, tree step
     - slow
     - 457.1 / 467.4 / 475.4
     - 218.8 / 242.7 / 279.7


Not checked
-----------

The new tree has not been routed in detail, extracted or judged by ``signoff``; the top's next build
does that, and the slew and port-skew figures above rest on estimated wires. The port-register set
above is taken from timing paths in an OpenROAD session of its own, not from sign-off's list, and
that session is not kept in the repository. The fast corner was not measured. The partitions'
clock pins are not in the slew check, and ``u_lane1/clk`` read 76.6 ps at the typical corner in the
routed base; its feed branch is unchanged and its slew on the new tree was not measured after
global route.
