r02 Trial placement on the planned floorplan
============================================

The full design (``NUM_LANES`` = 1, all ten memories) was taken through synthesis, floorplan, scan flop swap, power
grid, global and detailed placement with ``make report place-ci check-floorplan-selftest`` at eight threads, from
commit 3d110bf. The run took about 14 minutes, of which global placement took 462 s.

The core is 6,460.3 x 1,538.5 um. Its width is set by the ring row. Its height comes from the cell area after scan
(0.775 mm2) plus a fifth for the tree and repair, at 52% utilization, so it is 68 um taller than the plan's estimate of
1,470 um. Placed utilization is 51.3% (cells 0.861 mm2, macros 4.233 mm2, core 9.939 mm2). All 6,154 flip-flops are scan
flops. The floorplan check passed on the placed database.

Timing at the slow corner in ``func``, with scan flops, clock gates, 5% derates and 0.35 ns of uncertainty, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Path of the plan's timing table
     - Worst slack (ns)
   * - ``A_DOUT`` to the port slice register, every ring memory
     - +1.624
   * - Request register to ``A_MEN``, farthest memory (ring 7)
     - +4.831
   * - Port slice register to a reader
     - +6.551
   * - Command and status inputs / outputs
     - +1.273 / +2.790
   * - Symbol and demodulator inputs / outputs
     - +2.465 / +5.473
   * - Sample input
     - +26.047
   * - Whole design, setup (WNS / TNS)
     - +1.273 / 0.000
   * - Whole design, hold at slow / fast (before the clock tree)
     - -0.639 / -0.259

The memory read path has 1.62 ns of slack before the early memory clock is built, because the port slice registers sit
on the memories' pin faces. The worst path is the status link's ``sts_ready`` input.

Three problems were met and fixed in the flow before this run. Fences made from ``dbRegion`` sent global placement
astray and failed ``check_placement``, so the port slices are now placed by script above their ``A_DOUT`` pins and held
while the rest is placed, with a half-density blockage above each slice for the later hold buffers. Timing-driven global
placement stopped with RSZ-2008 on the ``scan_en`` buffer, so nets of over 1,000 loads are left alone during placement
and buffered afterwards. The flow's own copy of the constraints leaves ``scan_en`` and ``test_mode`` free and bounds paths
from them at three periods, since the cross-clock bound otherwise gave -5 ns on the scan enable pins.

What was not checked: hold is open until the clock tree is built, and no static IR drop was analysed. The logic is placed
in the west and middle of the band and the east half is nearly empty.

.. image:: ../doc/images/placed.png
