Krabi-RLIC runs
===============

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 10 10 14 10 8 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - r01
     - 7e11a19
     - synthesis, 1 to 3 lanes
     - 
     - 
     - 
     - 
     - 
     - 1.178 (1 lane, ABC buffers in)
   * - r02
     - 3d110bf
     - detailed placement
     - +1.273
     - 0.000
     - -0.639 slow, -0.259 fast (no tree)
     - 
     - 
     - 0.861
   * - r03
     - 1dadf7b
     - routed GDS, full sign-off
     - -0.115 (scan_out[4], slow)
     - -0.115
     - -0.019 fast, 2 endpoints
     - 0
     - 0 (router), DRC deck clean
     - 0.9446
   * - r04
     - not kept
     - routed GDS, flow figures only
     - -0.238
     - -1.225
     - +0.075 slow, -0.019 fast
     - 0
     - 0 (router)
     - 
