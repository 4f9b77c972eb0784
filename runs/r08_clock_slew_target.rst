r08 Clock-slew pass at 0.14 ns, the run of record
=================================================

This run repeats r07 from r05's scan stitching (``build/r05/5_1_scan.odb``) with the flow of commit b56578a, whose only
change is the clock-slew pass's target: 0.14 ns at slow on the placement estimate, in place of 0.18 ns, after r05's own
clock-slew check found 11 tree pins over 150 ps at typical (worst 0.187 ns) on the extraction. The stages from the tree
on were started one after another with ``openroad`` at eight threads, on the committed scripts; the stages before it
are r05's, whose scripts are unchanged since.

.. list-table:: Flow stages
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree and repair
     - 33 tree nets over 0.14 ns before the pass, 4 after one round, 2 after six (each a single pin behind a chain of
       the pass's buffers); none after the memories were hung; memory clock leads 0.65 to 0.74 ns at slow on the
       estimate, ring 6 at 0.699 ns; setup +0.001 ns, hold +0.019 ns at slow and -0.057 ns at fast
   * - Global route
     - no overflow, 60 antenna diodes; setup +0.077 ns, hold -0.236 ns at slow and -0.182 ns at fast on the global
       routes' estimate
   * - Detailed route
     - 0 violations
   * - Post-route round 1
     - 99 misses before; 2 memory outputs and 3 slow nets buffered, 166 cells resized and 274 buffers, 28 hold buffers
       and 13 delay cells; 1,417 nets changed; antenna nets after the route 14, then 1, then none
   * - Post-route round 2
     - 1 miss before; 27 resized and 49 buffers, 5 hold buffers; 246 nets changed; antenna nets 14, then none
   * - Post-route round 3
     - no miss: the stage ended
   * - Final
     - setup +0.090 ns, hold +0.060 ns at slow and +0.005 ns at fast on the flow's extraction; the timer's fanout
       report lists three nets over 8 whose extra loads are antenna diodes, which sign-off does not count

Sign-off (``signoff run signoff/krabi_rlic.toml -D flow_build=build/r08 --record -j 7``, with the pending rows of r03
removed) printed ``SIGNOFF PASS krabi_rlic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. The
record was not applicable because this run wrote ``runs/signoff.csv`` (14 figures). Its figures: die 6,479.5 x
1,561.1 um (10.115 mm2), core 6,460.3 x 1,538.5 um, standard cells 0.9498 mm2 in 61,348 instances, utilization 52.1%,
worst setup slack +0.136 ns (``func``, slow; +15.32 ns in ``shift``), worst hold slack +0.055 ns (fast) and +0.083 ns at
slow, clock latency 3.43 ns, clock skew 1.58 ns, port register skew 0.576 ns, clock-pin slew at typical 71.9 ps at worst
on the registers, power 35.75 mW on the workload, IR drop 0.071% with the grid fed at every TopMetal2 pin, wire length
4.87 m in 394,048 vias, 0 router and 0 DRC violations, LVS clean, mutants 100% and control mutants 90%, lines 99.9% and
branches 99.4% covered.

The project's own checks (``make own-checks`` with ``FINAL_ODB``, ``SYNTH_NETLIST``, ``SCAN_CHAINS`` and ``FINAL_GDS``
naming ``build/r08``, on sign-off's parasitics):

* four-state simulation of the synthesized netlist: pass; scan shift through all nine chains of the final netlist: pass.
* clock-pin slew at every pin of both trees, in both modes and at each corner: pass, worst 0.145 ns at typical and
  0.197 ns at slow on a branch buffer of the slew pass (r05: 11 pins over 150 ps at typical, worst 0.187 ns).
* utilization 52.1% (pass); hold buffers 0.71% of the standard-cell area against 6% (pass).
* clock tree at slow: port registers within -0.197 and +0.077 ns of their mean (pass), but the ring memory clock leads
  fail: rings 0, 1, 4 and 5 lead their port slices by 0.50 to 0.77 ns, ring 2 by 0.43 to 0.73 ns, ring 3 by 0.27 to
  0.73 ns, ring 6 by 0.73 to 1.86 ns and ring 7 by 0.70 to 1.32 ns. The leads were tuned to 0.65 to 0.74 ns on the
  placement estimate; the spread within a slice comes from late slice registers (the latest register of the tree
  arrives at 4.79 ns against a mean of 3.46 ns). Setup and hold at the memories pass at every corner, so the misses
  cost no slack in this run, but the plan's range stands and the item stays open in ``signoff/pending``.

Decision: r08 is the run of record. Its stages up to scan stitching are r05's. A clean ``make BUILD=build/clean gds``
of commit 0df71b0 (flow scripts as in b56578a) gave databases equal byte for byte to r05's through scan stitching and to
r08's from the tree to ``6_final.odb`` and ``6_final.def``; its GDS differs from r08's only in the stream's dates
(KLayout's ``LayoutDiff`` finds the two layouts identical).
