r06 and r07 Post-route repair with sign-off's corner scaling and a 0.7 ns transition margin
===========================================================================================

Both runs start from the detailed route of r05 (``build/r05/5_4_route.odb``, copied into their own folders) and run
the post-route stage of their commit, started by hand with ``openroad`` at eight threads, then the final stage and the
GDS.

r06 (commit 87e472b, stopped in its second round). The stage read sign-off's scaled capacitance at each corner and
buffered long memory outputs. Before its first round it counted 107 misses (setup -0.116 ns and hold -0.179 ns at slow,
hold -0.129 ns at fast, 158 nets over the slew target with the 15% margin, the context memory's ``A_DOUT[25]`` over
64 fF, 12 antenna nets); two memory outputs got buffers. After the first route 14 remained: ten pins over 1.0 ns (the
``o21ai_1`` net ``_135091_`` to ``_135093_/C`` at 1.19 ns, after 1.02 and 1.06 ns in r05's rounds), three memory
data inputs just over their 0.6 ns limit, and a fanout count of 10 on a net with two loads and eight antenna diodes,
which the timer counts and sign-off does not. The run was stopped there: with a 15% margin each route left new pins
just over the limit, and the ``o21ai_1`` net was repaired on the placement estimate in every round and came back slow.

r07 (commit 0abdf52). The repair aims at 0.7 ns (a 30% margin, the second stepping's transition target), each net
that was slow on the extraction and that the repair left with its driver gets a buffer halfway to its slow loads, and
fanout is counted without antenna diodes.

.. list-table:: Post-route rounds of r07, on the flow's extraction
   :header-rows: 1

   * - Round
     - Before the repair
     - Repair
   * - 1
     - 106 misses: setup -0.116 ns at slow, hold -0.179 ns at slow and -0.129 ns at fast, transitions, five capacitance
       pins, 12 antenna nets
     - 2 memory outputs buffered; 469 nets over the 0.7 ns target, 171 cells resized and 261 buffers; 2 slow nets
       buffered by the stage; 24 hold buffers and 11 delay cells; 1,435 nets changed; antenna nets after the route 19,
       then 1, then none
   * - 2
     - 1 miss: ``g_ring[1].u_ring.u_macro/A_DIN[9]`` at 0.60 ns against 0.6 ns; setup +0.107 ns, hold +0.060 ns at
       slow and +0.024 ns at fast
     - 108 nets over the target, 25 resized and 51 buffers; 4 hold buffers; 197 nets changed; antenna nets after the
       route 7, then none
   * - 3
     - no miss: setup +0.102 ns, hold +0.056 ns at slow and +0.028 ns at fast
     - none; the stage ended

The final stage's report on the extraction: setup +0.102 ns at slow, hold +0.056 ns at slow and +0.028 ns at fast, no
pin over a transition, capacitance or fanout limit, no antenna net, design area 5,182,111 um2 at 52% utilization (the
tool's count, macros in).

Sign-off (``-D flow_build=build/r07 --out build/signoff/r07 -j 7``, with the pending rows of r03 still in place) passed
every check that judges the design: lock, design, size, structure, placement, bench, crossings, equivalence, grid,
coverage, parasitics, electrical, slack, corners, macros, constrained, clocks, exceptions, sdc, routing, power, gatesim,
IR drop, drc, mutants, rtl, lvs and goals. Antenna, electrical, slack, clocks and record failed only on their stale
pending rows of r03 ("nothing fails under the pending row ... remove the row"), and the record's 16 figures lay within
2% of ``runs/signoff.csv`` from r05. Its figures: standard cells 0.9488 mm2 in 61,321 instances, utilization 52.1%,
worst setup slack +0.114 ns (``func``, slow), worst hold slack +0.067 ns (fast) and +0.081 ns at slow, clock latency
3.34 ns, clock skew 0.957 ns, port register skew 0.562 ns, clock-pin slew at typical 80.1 ps at worst, power 35.41 mW on
the workload, IR drop 0.073%, wire length 4.87 m.
