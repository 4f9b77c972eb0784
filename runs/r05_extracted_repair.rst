r05 Clock-slew branches and post-route repair on sign-off's extraction
=======================================================================

This run took the design from synthesis to a streamed GDS in ``build/r05`` at eight threads with the flow of commit
01fd3c7, to close the misses of r03. The stages from scan stitching on were started one at a time with ``openroad`` on the
committed scripts, while those scripts were being finished; the tree stage's delay-cell tiers and the post-route stage's
tiers are the ones that the commit passes to each. ``signoff run signoff/krabi_rlic.toml -D flow_build=build/r05
--record -j 12`` then ran every check on it.

What changed against r03, each from a miss of r03 or a failure during this run:

* Clock tree. Every net of the tree with a pin over 0.18 ns at slow on the placement estimate gets a stronger driver,
  or its slow pins are grouped by place (within 200 um) and each group gets an ``sg13g2_buf_16`` halfway to it. This runs
  before the memories are hung on the tree and once after, and the memory clocks are tuned again after the second pass.
  A first version that put one buffer halfway to the centre of all slow pins built chains of six buffers in front of
  ring 0's capture gate (two pins 2.4 mm apart shared one net) and left 6 nets over the target; the grouped version left
  none after two rounds.
* Hold. ``repair_timing -hold`` left misses from ``scan_in`` ports to the first flop of each chain (RSZ-0064), whose
  clock comes about 0.6 ns after the mean arrival at slow. A delay cell is now put on each missing pin where setup has
  room. The first version found no pin: it looked the endpoints up again by name, and ``get_pins`` read the brackets in
  ``g_ring[0]`` as a pattern.
* Post-route stage (``route_eco.tcl``, was ``hold_eco.tcl``). It extracts as sign-off does: the platform's rules, one
  extraction for every corner, and sign-off's cut resistances (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm).
  r04 had scaled the extraction by 1.12 and 0.88 for the corners, which sign-off does not do: its three SPEF files of r03
  hold the same values. In up to three rounds it repairs transitions (15% margin), setup (0.05 ns) and hold (0.04 ns),
  routes the design again along its global routes, and repairs antennas after each detailed route until none is left.
  Routing only the changed nets failed: the detailed router stopped on its own patches at the memories' pins and the
  ports (DRT-1010, non-orthogonal wire), so every wire is removed and the guides are kept.
* Scan. The last flop of each chain drives a buffer beside it, which takes the wire to the ``scan_out`` port.

.. list-table:: Flow stages
   :header-rows: 1

   * - Stage
     - Result
   * - Scan stitching
     - eight chains of 727 or 728 flops on ``clk_core``, one of 334 on ``clk_fe``
   * - Clock tree and repair
     - 18 tree nets over 0.18 ns before the slew pass, none after two rounds; memory clock leads 0.64 to 0.74 ns at slow on
       the estimate, except ring 6 at 0.915 ns; slow setup -0.003 ns, hold +0.021 ns slow and -0.053 ns fast
   * - Global route
     - no overflow (Metal2 23%, Metal3 30%, Metal4 5%, Metal5 13%), 55 antenna diodes
   * - Detailed route
     - 0 violations
   * - Post-route round 1, on the routed layout
     - before: setup -0.044 ns, hold -0.154 ns slow and -0.130 ns fast, 28 pins over 1.0 ns, 12 antenna nets;
       after the repair, on the extraction and the placement estimate of changed nets: setup +0.140 ns, hold +0.046 ns
       slow and +0.008 ns fast; 255 nets changed; 14 antenna nets after the route, then 1, then none
   * - Post-route round 2
     - before: setup +0.126 ns, hold +0.046 ns slow and +0.008 ns fast, 4 pins over 1.0 ns (worst 1.06 ns); 29 nets
       changed; 2 antenna nets after the route, then none
   * - Post-route round 3
     - before: setup +0.118 ns, hold +0.041 ns slow and +0.012 ns fast, 2 pins over 1.0 ns (``_135091_/Y`` to
       ``_135093_/C``, 1.03 ns); 26 nets changed

The post-route stage's script was edited while this run sourced it, after its loop had been read; OpenSTA's ``source``
reads a script a command at a time, so the run stopped on the changed text after the loop (``invalid command name
"pass}"``), once the third round had written its database. Nothing after the loop is lost, since the stage ends there.

Sign-off (``-D flow_build=build/r05 --record -j 12``) passed lock, design, size, structure, bench, crossings, equivalence,
placement, coverage, parasitics, corners, grid, constrained, exceptions, sdc, gatesim, macros, power, mutants, routing,
IR drop, rtl, drc, lvs and goals. Its figures: standard cells 0.9444 mm2 in 61,030 instances, utilization 52.1%, power
35.40 mW on the workload, clock latency 3.34 ns, clock skew 0.957 ns, port register skew 0.565 ns, clock-pin slew at
typical 79.7 ps at worst, worst setup slack +0.139 ns (``func``, slow), worst hold slack +0.054 ns (fast), IR drop
0.072%, wire length 4.88 m. It wrote ``runs/signoff.csv``. Its misses, as printed:

::

    FAIL  electrical   15 of 19 items passed, 216 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_context.u_macro/A_DOUT[25] 69.05 fF (at most 64)
            fail slew/func/slow_1p08V_125C: 15 pins over; worst _135093_/C 1.131 ns (at most 1), _135091_/Y 1.131 ns
            (at most 1)

The shift mode repeats both. The antenna, slack and clock-slew rows of r03 failed only as stale: nothing failed under
them any more.

Diagnosis. The flow's final report on the same layout showed one pin at 1.02 ns and no capacitance miss. Sign-off's SPEF
files hold one extraction with a C_UNIT of 1.12 pF at slow, 1 pF at typical and 0.88 pF at fast, and the flow had read the
unscaled extraction at both corners, so its repair stopped 12% short on capacitance. ``repair_design`` also leaves
the capacitance limit of a memory output alone (RSZ-0036 counted it in each round). Fixes that follow, in r06: the
flow reads the scaled copies at each corner, and each memory output whose net spans more than 250 um gets a buffer beside
its pin.

The project's own checks on this database, with sign-off's parasitics (``make own-checks`` with ``FINAL_ODB``,
``SYNTH_NETLIST``, ``SCAN_CHAINS`` and ``FINAL_GDS`` naming ``build/r05``):

* four-state simulation of the synthesized netlist: pass; scan shift through all nine chains of the final netlist: pass;
  utilization 52.1%: pass; hold buffers 7,325 um2 in 453 instances, 0.78% of the standard-cell area against 6%: pass.
* clock-pin slew: fail, 11 of 9,772 pins over 150 ps at typical, all inputs of tree buffers (worst 0.187 ns at a
  branch buffer of the slew pass on ``clk_core``, 0.163 ns at ``clk_fe`` leaf buffers), registers at most 0.080 ns and
  memory clock pins at most 0.031 ns. The pass aims at 0.18 ns at slow on the placement estimate, which is about
  0.25 ns at slow once extracted.
* clock tree at slow: fail on the memory clock leads, 0.29 to 1.29 ns over the port slice registers against 0.5 to
  0.8 ns (ring 4 alone within range). The leads were tuned on the placement estimate to 0.64 to 0.74 ns, and ring 6 to
  0.915 ns. Port registers lie within -0.172 and +0.079 ns of their mean (pass), clock skew 0.960 ns.

The tree is still the stock tree builder's with the slew branches, not the plan's trunk with a tap above each ring
memory.
