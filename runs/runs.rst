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
   * - r05
     - 01fd3c7
     - routed GDS, full sign-off; electrical failed (15 pins over 1.0 ns, one memory output over 64 fF)
     - +0.139
     - 0.000
     - +0.054 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9444
   * - r06
     - 87e472b
     - post-route repair from r05's route, stopped in round 2, flow figures only
     - +0.111
     - 0.000
     - +0.023 fast
     - 0
     - 0 (router)
     - 
   * - r07
     - 0abdf52
     - routed GDS, full sign-off; failed only on stale pending rows
     - +0.114
     - 0.000
     - +0.067 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9488
   * - r08
     - b56578a
     - routed GDS, SIGNOFF PASS (run of record)
     - +0.136
     - 0.000
     - +0.055 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9498
   * - r09
     - 11a6b8d
     - routed GDS, SIGNOFF PASS, planned clock tree (base of record until r12)
     - +0.163
     - 0.000
     - +0.046 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9540
   * - r10
     - 11a6b8d and ``r10_route_eco.patch``
     - post-route repair with the clock balanced on the extraction; not signed off
     - +0.178 (flow)
     - 0.000
     - +0.027 fast (flow)
     - 0
     - 0 (router)
     - 
   * - r11
     - 95f2b21
     - post-route repair with register trims; sign-off failed, 70 new clock nets without a wire
     - 
     - 
     - 
     - 0
     - 
     - 
   * - r12
     - 27d88ae
     - routed GDS, SIGNOFF PASS on the platform's cell Liberty 0.1.3, every own check passing
     - +0.128
     - 0.000
     - +0.062 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9558
   * - eco_r09
     - 0e04aa4 (ECO script) on r09
     - second stepping ECO, routed GDS, SIGNOFF PASS
     - +0.157
     - 0.000
     - +0.048 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9559
   * - eco_r12
     - 27d88ae (ECO script of 0e04aa4) on r12
     - second stepping ECO, routed GDS, SIGNOFF PASS on the platform's cell Liberty 0.1.3; misses hold by up to
       15 ps at three scan inputs on the kit's 0.1.4 (own session), superseded by eco_r12b
     - +0.121
     - 0.000
     - +0.037 fast (-0.015 on 0.1.4)
     - 0
     - 0 (router), DRC deck clean
     - 0.9575
   * - r12 (0.1.4)
     - 27d88ae (flow), 388fe98 (sign-off configuration)
     - clean make signoff rebuild of r12, equal in every layout figure; SIGNOFF PASS on the kit's cell Liberty, every
       own check passing, --release PASS (base of record)
     - +0.090
     - 0.000
     - +0.012 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9558
   * - eco_r12b
     - 388fe98 (ECO script) on r12
     - second stepping ECO, routed GDS, SIGNOFF PASS on the kit's cell Liberty from a clean make signoff, every own
       check passing (ECO of record)
     - +0.018
     - 0.000
     - +0.021 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9575
   * - release 1.0
     - 39bf12c (layout), later commits (bench)
     - r12 and eco_r12b rebuilt with every recorded figure equal; SIGNOFF PASS (30 and 31) and --release PASS on the
       bench of twelve runs; the kit's extra DRC rules clean on both
     - +0.090 / +0.018
     - 0.000
     - +0.012 / +0.021 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9558 / 0.9575
   * - r13
     - d874ad1 (RTL), d71f821 (flow)
     - routed GDS of the mended RTL, full sign-off; failed slack (scan_in[0], 4 ps), port skew (0.664 ns), a memory
       output's capacitance and the die area (10.189 mm2)
     - -0.004 (scan_in[0], slow)
     - -0.004
     - +0.032 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9997
   * - r14
     - bbb8f91
     - r13 with the tree and post-route fixes, stopped in post-route round 1 (r13's floorplan)
     - 
     - 
     - 
     - 0
     - 
     - 
   * - r15
     - 4260e48
     - routed GDS of the mended RTL, SIGNOFF PASS (29), every own check passing (base of record for this RTL)
     - +0.085
     - 0.000
     - +0.001 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9956
   * - eco_r15a
     - bed0ade (ECO script) on r15
     - second stepping ECO of the mended RTL, routed GDS; sign-off failed ``electrical`` on one net at 0.712 ns
       against 0.7 ns, moved over the limit by the route of round 3; stopped before ``gatesim``, ``drc`` and ``lvs``
     - +0.058
     - 0.000
     - +0.010 fast
     - 0
     - 
     - 
   * - eco_r15
     - fc516e3 (ECO script) on r15
     - second stepping ECO of the mended RTL, routed GDS, SIGNOFF PASS, every own check passing (ECO of record for
       this RTL)
     - +0.063
     - 0.000
     - +0.006 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9978
   * - release 1.1
     - ff44599
     - r15 and eco_r15, SIGNOFF PASS (30 and 31) with --release; the kit's extra DRC rules clean on r15, not run on
       eco_r15
     - +0.085 / +0.063
     - 0.000
     - +0.001 / +0.006 fast
     - 0
     - 0 (router), DRC deck clean
     - 0.9956 / 0.9978
