rtu_lane, pin placement stopped (PPL-0107)
==========================================

The first placement of the real lane stopped at the pin placement step, after the first global
placement and the scan stitch::

   [INFO PPL-0067] Restrict pins [ cfg_treelet_base[0] ... ] to region 126.26u-172.26u at the BOTTOM edge.
   [INFO PPL-0002] Number of I/O             892
   [INFO PPL-0004] Number of I/O w/o sink    6
   [WARNING PPL-0092] Pin axi_araddr[0] is not placed in its constraint edge.
   [ERROR PPL-0107] Invalid pin placement.

The warning names the first pin of the AXI4 region, but the fault lay in the south-east region. The
pin script built that group as "every port that is not AXI4 and not an east-edge record", and
``get_ports *`` also returns VDD and VSS, which the power grid had already made into M6 pins. With the
supply pins in a region of the south edge, the placer rejected the whole placement.

Three trials on the same database separated the cause: the AXI4 region alone placed, AXI4 with the
east region placed, and AXI4 with the south region failed. Printing the south group showed the two
supply nets. Leaving out the unused inputs (``axi_rid``, ``axi_rlast``, ``axi_rresp[0]``) or the tied
outputs, tried first, made no difference.

Fix
---

``port_names`` in every level's ``pins.tcl`` now skips terminals whose signal type is POWER or
GROUND, and the constraints are set in ``PRE_IO_PLACEMENT_TCL``, where the macros are already
placed, so the AXI4 region can start at the east edge of the node buffers by query.

.. list-table::
   :header-rows: 1

   * - run
     - north
     - south
     - east
     - result
   * - before
     - 324
     - 341 (with VDD, VSS)
     - 229
     - PPL-0107
   * - after
     - 324
     - 339
     - 229
     - placed
