Hand-off views of the fourth pass, and the top's slow view at its ports
========================================================================

``make views`` was run on the fourth pass's final databases: the lane's and the queue's ECO
rounds (variant ``eco``) and the top's base build. It wrote 39 files in 16 min 22 s at 2 threads
into a separate folder (``VIEWS_DIR``), so that the build folder stayed as it was::

   views: rtu_lane/rtu_lane_SS.spef      rtu_lane   SS          eco/6_final.odb, parasitics copied from rtu_lane_eco
   views: rtu_top/rtu_top_slow.lib       rtu_top    slow        base/6_final.odb
   views: rtu_top/rtu_top_func.sdc       rtu_top    func        base/6_final.odb, constraints/rtu_top/func.sdc
   views: every view written, in .../views

The partitions' Liberty files and LEFs came out byte for byte equal to those in their ECO folders,
from which the top was built, and every logical netlist equals the flow's ``6_final.v``. The SPEF
files are sign-off's, because the database that its extraction read is identical to the level's
``6_final.odb``. The other path of the target was run on the queue twice, once with no sign-off
run (``VIEWS_SIGNOFF_rtu_queue`` naming a missing folder) and once with the queue's base run,
whose database differs. The queue was then extracted by ``views_parasitics.tcl``, and the result
equals sign-off's file except for its date line (27,012 nets).

Each input check was seen to fail once:

* a missing database: ``make handoff-rtu_queue VIEWS_VARIANT_rtu_queue=eco9`` stops with
  ``views: FAIL rtu_queue has no .../eco9/6_final.odb``;
* a missing and an empty view: ``make views-list`` on a copy without ``rtu_lane_typ.lib`` and with
  an empty ``rtu_top_bist.sdc`` lists both rows with ``FAIL missing or empty`` and exits 1;
* ``make views-check`` on a folder without views stops with
  ``views_check: FAIL .../rtu_top/rtu_top.v is missing or empty``.

The top's slow view at its ports
--------------------------------

``make views-check`` (``flow/scripts/views_check.tcl``) times the top's port groups in three
``sta`` sessions at the slow corner in func:

* reference: the routed top from its hand-off netlist, the partitions' slow views, the SPEF and the
  written ``rtu_top_func.sdc``, with the budgets counted from the SDC's reference pin;
* port: the same routed top with ``constraints/rtu_top/func.sdc`` read before the tree is marked
  built, so that every budget counts from the ``clk`` and ``csr_clk`` ports;
* view: ``rtu_top_slow.lib`` alone, wrapped in a module with the top's ports, with the same
  constraints as the port session.

The reference session gives setup -52.1 ps and hold +23.5 ps over all paths, the figures of
sign-off's slow corner on the same build, so the netlist, SPEF and SDC of the hand-off reproduce
what sign-off judged. The view has no registers, so it can be compared only with the port session.

.. list-table:: Worst slack by port group, slow corner, func (ps, setup / hold)
   :header-rows: 1

   * - Group
     - Routed, reference pin
     - Routed, from the ports
     - View, from the ports
     - View less routed
   * - shader inputs
     - 16.8 / 47.4
     - 460.1 / -341.5
     - 502.5 / -309.4
     - +42.4 / +32.1
   * - shader outputs
     - 181.2 / 104.6
     - -262.0 / 493.5
     - -254.5 / 506.5
     - +7.5 / +13.0
   * - triangle unit inputs
     - 64.6 / 27.7
     - 507.9 / -361.2
     - 546.1 / -335.1
     - +38.2 / +26.1
   * - triangle unit outputs
     - 368.8 / 88.6
     - -74.4 / 477.5
     - -66.9 / 489.2
     - +7.5 / +11.7
   * - AXI4 inputs
     - 192.8 / 29.5
     - 636.1 / -359.3
     - 650.2 / -342.6
     - +14.1 / +16.7
   * - AXI4 outputs
     - 248.7 / 121.7
     - -194.5 / 510.5
     - -186.2 / 508.4
     - +8.3 / -2.1
   * - register port inputs
     - 5,581.8 / 37.9
     - 5,664.1 / -31.8
     - 5,682.2 / -21.3
     - +18.1 / +10.5
   * - register port outputs
     - 5,804.2 / 95.4
     - 5,721.9 / 165.1
     - 5,730.3 / 168.4
     - +8.4 / +3.3
   * - ``mbist_done``, ``mbist_fail``, ``scan_out``
     - 105.8 / 162.8
     - -337.5 / 518.4
     - -320.2 / 509.1
     - +17.3 / -9.3
   * - ``scan_in`` (hold only in func)
     - - / 67.4
     - - / -321.4
     - - / -289.1
     - - / +32.3
   * - ``rst_n``, ``csr_rst_n`` (maximum delay)
     - 885.8 / -
     - 885.8 / -
     - 1,271.5 / -
     - +385.7 / -

A positive difference means that the view is optimistic. The view's arcs are written at nominal
delay, without the SDC's 5% derates. In a first view session with the derates removed, the output
groups were 20 to 62 ps optimistic (shader outputs -213.6 ps, test outputs -276.0 ps). With the
derates kept, as a chip's SDC keeps its own, they apply to the view's clock-to-output arcs like any
cell delay, and the outputs come within 7.5 to 17.3 ps. The setup and hold arcs of the inputs are
checks, which a cell-delay derate does not touch. They hold the data delay and the clock insertion
delay nominally, where the routed top derates both by 5%, so the view is optimistic by about 5% of
their sum. For ``launch_valid`` (setup arc 88.2 ps, so about 500 ps of data delay behind 416 ps of
insertion) that is about 46 ps, and 42.4 ps is measured. The register inputs are captured on
``csr_clk``, whose insertion delay is 76 ps, and the AXI4 inputs end at the lanes' pins, whose own
views are not derated in the routed top either, so these groups read 14 to 18 ps. The remaining 7.5
to 17.3 ps on the outputs was not traced. The partitions' views, which the top's own sign-off reads,
are written the same way, so its figures at the partitions' inputs lean the same way. The flat
timing of the hierarchy reads no view.

The reset bound is set with ``-ignore_clock_latency``. In the view the synchronizer's clock
insertion delay is folded into the setup arc of ``rst_n``, where ignoring the latency cannot take
it out, so the view reads the bound 385.7 ps too loose. A chip that bounds the reset pins on this
view must subtract the top's insertion delay itself.

Not checked
-----------

The typical and fast views were not compared with the routed top, and hold was compared only at
the slow corner. The shift and bist SDCs were written but not timed again. The partitions' views
were checked only for equality with the views that the top was built on. The LEF abstract, the
GDS copy and the physical netlists were not checked against the database or by a DRC or LVS run of
their own. Every figure touching the SRAM macros rests on their typical-only views and is an
estimate.

Seventh pass
------------

The views were written again on the final databases: the lane's second ECO round (sixth pass), the
queue's ECO round (fourth pass) and now the top's ECO round (variant ``eco``, since
``signoff/rtu_top_eco.toml`` judges it), by ``handoff-rtu_lane``, ``handoff-rtu_queue`` and
``handoff-rtu_top`` at 2 threads (about 10, 10 and 11 minutes). ``make views-list`` lists all 39
files (``excerpts/pass7_views_list.txt``). The lane's and the queue's SPEF are sign-off's; the
top's were extracted by ``views_parasitics.tcl``, because its sign-off run had emptied its folder
and not yet written its extraction when the target looked, and the script takes sign-off's files
only when they were extracted from the same database.

``make views-check`` on these views (``excerpts/pass7_views_check.txt``), slow corner, func, worst
setup / hold in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Routed, reference pin
     - Routed, from the ports
     - View, from the ports
     - View less routed
   * - shader inputs
     - 46.9 / 47.7
     - 461.7 / -315.8
     - 501.5 / -291.5
     - +39.8 / +24.3
   * - shader outputs
     - 171.8 / 91.5
     - -243.0 / 454.9
     - -235.7 / 465.6
     - +7.3 / +10.7
   * - triangle unit inputs
     - 51.1 / 36.8
     - 465.9 / -326.7
     - 504.5 / -303.9
     - +38.6 / +22.8
   * - triangle unit outputs
     - 382.7 / 77.0
     - -32.2 / 440.4
     - -25.0 / 451.8
     - +7.2 / +11.4
   * - AXI4 inputs
     - 225.4 / 29.5
     - 640.2 / -333.9
     - 653.0 / -318.9
     - +12.8 / +15.0
   * - AXI4 outputs
     - 233.1 / 159.9
     - -181.7 / 523.3
     - -173.8 / 521.8
     - +7.9 / -1.5
   * - register port inputs
     - 5,589.3 / 37.6
     - 5,665.8 / -26.9
     - 5,684.5 / -17.7
     - +18.7 / +9.2
   * - register port outputs
     - 5,822.7 / 94.9
     - 5,746.2 / 159.3
     - 5,753.4 / 163.6
     - +7.2 / +4.3
   * - ``mbist_done``, ``mbist_fail``, ``scan_out``
     - 29.6 / 202.2
     - -385.2 / 471.3
     - -360.0 / 463.2
     - +25.2 / -8.1
   * - ``scan_in`` (hold only in func)
     - - / 67.3
     - - / -296.1
     - - / -272.5
     - - / +23.6
   * - ``rst_n``, ``csr_rst_n`` (maximum delay)
     - 1,017.9 / -
     - 1,017.9 / -
     - 1,385.2 / -
     - +367.3 / -

The reference session gives setup +21.5 ps and hold +20.4 ps over all paths, sign-off's figures of
the slow corner on the same database (``pass7.rst``). The differences between view and routed top
have the same signs and sizes as in the fourth pass, for the reasons given above; the test outputs'
setup difference grew from 17.3 to 25.2 ps and was not traced. What was not checked is as above.

Tenth pass
----------

The views were written again after the top's second ECO round (``pass10.rst``): the lane's and the
queue's from their eighth-pass databases by ``handoff-rtu_lane`` and ``handoff-rtu_queue`` (330 s
together), and the top's from the round by ``handoff-rtu_top`` (286 s), at 2 threads. ``make
views-list`` lists all 39 files (``excerpts/pass10_views_list.txt``), and every SPEF is sign-off's,
copied from the runs of the same databases. ``make views-check`` on these views
(``excerpts/pass10_views_check.txt``, 57 s), slow corner, func, worst setup / hold in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Routed, reference pin
     - Routed, from the ports
     - View, from the ports
     - View less routed
   * - shader inputs
     - 43.1 / 49.6
     - 483.1 / -334.1
     - 523.7 / -312.6
     - +40.6 / +21.5
   * - shader outputs
     - 194.5 / 83.1
     - -245.5 / 466.8
     - -234.0 / 478.7
     - +11.5 / +11.9
   * - triangle unit inputs
     - 70.1 / 28.1
     - 510.1 / -355.6
     - 549.2 / -331.4
     - +39.1 / +24.2
   * - triangle unit outputs
     - 389.8 / 83.8
     - -50.3 / 467.4
     - -43.3 / 480.3
     - +7.0 / +12.9
   * - AXI4 inputs
     - 203.4 / 35.5
     - 643.4 / -348.1
     - 651.9 / -332.8
     - +8.5 / +15.3
   * - AXI4 outputs
     - 258.2 / 138.0
     - -181.8 / 521.7
     - -174.5 / 520.3
     - +7.3 / -1.4
   * - register port inputs
     - 5,636.7 / 44.8
     - 5,714.1 / -20.1
     - 5,729.8 / -9.6
     - +15.7 / +10.5
   * - register port outputs
     - 5,816.5 / 93.5
     - 5,739.0 / 158.3
     - 5,746.0 / 163.1
     - +7.0 / +4.8
   * - ``mbist_done``, ``mbist_fail``, ``scan_out``
     - 87.8 / 202.8
     - -352.2 / 472.2
     - -337.5 / 477.2
     - +14.7 / +5.0
   * - ``scan_in`` (hold only in func)
     - - / 64.1
     - - / -319.5
     - - / -295.5
     - - / +24.0
   * - ``rst_n``, ``csr_rst_n`` (maximum delay)
     - 927.7 / -
     - 927.7 / -
     - 1,310.7 / -
     - +383.0 / -

The reference session gives setup +7.6 ps and hold +22.3 ps over all paths, sign-off's figures of
the slow corner on the same database. The differences between view and routed top have the signs
and sizes of the earlier passes; the test outputs' setup difference fell from 25.2 to 14.7 ps and,
like its rise in the seventh pass, was not traced. The routed top in all three sessions times the
partitions by their own views, so this check does not see what those views leave out: the top's
sign-off reads the path from lane 3's ``scan_out[2]`` 44.4 ps better than flat timing does
(``pass10.rst``). What was not checked is as above.
