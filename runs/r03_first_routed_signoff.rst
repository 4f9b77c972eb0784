r03 First routed database and full sign-off run
===============================================

The flow of commit 1dadf7b took the design from synthesis to a streamed GDS in ``build/pnr`` at eight threads: scan
stitching, clock tree, global route, detailed route, a hold ECO with a full reroute, fill, the final database and the GDS.
``signoff run signoff/krabi_rlic.toml -D flow_build=build/pnr -j 8`` then ran every check on it (run full2, with the
configuration of this record's commit). An earlier run on the same flow before its hold ECO stage (full1) showed the
same kinds of miss and is not recorded further.

.. list-table:: Flow stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Scan stitching
     - 30 s
     - eight chains of 727 or 728 flops on ``clk_core``, one of 334 on ``clk_fe``
   * - Clock tree and repair
     - 139 s
     - 404 hold buffers, memory clocks hung on the tree after it was built
   * - Global route
     - 85 s
     - no overflow (Metal2 23%, Metal3 30%, Metal4 5%, Metal5 13%), 201 antenna faults repaired
   * - Detailed route
     - 425 s
     - 0 violations
   * - Hold ECO and reroute
     - 598 s
     - 23 delay cells, 0 violations
   * - Final database and GDS
     - 55 s
     - standard cells 0.9446 mm2 without fill, utilization 52.1%

Sign-off's figures: die 6,479.5 x 1,561.1 um (10.115 mm2), core 6,460.3 x 1,538.5 um, standard cells 0.9446 mm2 in 61,071
instances, utilization 52.1%, 42,572 logic cells synthesized, power 35.06 mW on the workload, clock latency 3.13 ns, clock
skew 0.95 ns, port register skew 0.457 ns, wire length 4.89 m, worst setup slack -0.115 ns and hold slack -0.019 ns.

Sign-off passed lock, design, size, structure, equivalence, crossings, bench, placement, coverage, parasitics, grid,
corners, constrained, exceptions, sdc, macros, power, gatesim, routing, IR drop, mutants, rtl and drc. These lines are its
misses, as the tool printed them.

::

    FAIL  antenna      0 of 1 items passed, 219 s
            fail nets: 11 nets break an antenna rule: _027112_ on Metal3 at place18140/A (ratio 214.05, at most 200.00),
            net25434 on Metal3 at fanout25555/A (ratio 215.49, at most 200.00), net25350 on Metal2 at fanout25449/A
            (ratio 277.75, at most 200.00) and 8 more
    FAIL  electrical   17 of 19 items passed, 257 s
            fail slew/func/slow_1p08V_125C: 68 pins over; worst place17750/A 1.435 ns (at most 1)
    FAIL  slack        36 of 39 items passed, 268 s
            fail output_setup/func/slow_1p08V_125C: -0.11473 ns (at least 0), g_ring[0].u_ring_port.rdata[9]$_DFF_P_/Q
            to scan_out[4]; 1 of 141 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.019242 ns (at least 0), g_lane[0].u_lane.mem_wdata[36]$_DFFE_PP_/Q to
            g_ring[3].u_ring_port.rdata[62]$_DFF_P_/SCD; 2 of 13086 endpoints miss
    FAIL  clocks       14 of 16 items passed, 535 s
            fail slew/func/typ_1p20V_25C: 451.66 ps (at most 150), g_ring[6].u_ring_port.read_issued$_DFF_PN0_/CLK;
            5 of 6154 pins over

The shift mode repeats the electrical, hold and clock-slew misses of ``func``. Each miss stands in ``signoff/pending``
with its figure.

Diagnosis. The antenna faults come from the hold ECO's reroute, after which no antenna repair runs. The slew, hold and
clock-slew misses share a cause: the flow repairs and builds the tree against estimated parasitics, while sign-off
extracts them, and the extracted clock latency at slow came out about 2.2 ns against the 3.7 ns that the repair assumed.
The tree is the stock tree builder's, not the planned trunk with a tap above each ring memory, and its long-wire buffers
near the ``clk_core`` port are the worst clock-slew pins in the project's own check. The ``scan_out[4]`` miss is the chain's
last register, which lies on the ring 0 port slice.

Fixes that follow: antenna repair after every reroute, hold and slew repair on extracted parasitics in the ECO stage,
the planned trunk and taps with a slew target on every clock net, and chain ends next to the west scan ports.

The project's own checks on the same database: utilization 52.1% (pass), hold buffers 9,504 um2 or 1.01% of the
standard-cell area against 6% (pass), the four-state simulation of the synthesized netlist (pass), and the scan shift
simulation through all nine chains of the final netlist (pass). The clock-slew and clock-tree scripts were run only on
the project's own nominal extraction, where they failed: 33 clock pins over 150 ps at typical, worst 0.513 ns, and ring
memory clock leads of 0.15 to 1.48 ns against the plan's 0.5 to 0.8 ns.

The IR drop check passed at 0.08%, but it fed the grid at all its TopMetal2 pin shapes with ideal supplies, so
it shows little. The kit's extra DRC rules were not run (``decks.extra_rules`` is false, as at a release), and density was
not checked.

.. image:: ../doc/images/routed.png
