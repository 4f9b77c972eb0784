r15 Base revision of the mended RTL
===================================

Run r15 is the base revision (first stepping) of the RTL that mends the design review's findings D1 to D3, built by
``make gds THREADS=8`` from synthesis at commit 4260e48. It has r13's fixes and the outline of release 1.0 (see the r13
record). Its synthesis netlist is r13's, byte for byte.

.. image:: ../doc/images/routed.png

The routed layout of r15 (``make picture``).

Floorplan and tree
------------------

The core keeps release 1.0's 407 rows, 6,460.32 x 1,538.46 um, with the die at 6,479.52 x 1,561.14 um:

.. code-block:: text

   cells 809611 um2, macros 4233274 um2, core 6460.32 x 1538.46 um, utilization 52.4% with the allowance

The tree stage's slew pass ended its tree part with no net over 0.14 ns after two rounds (r13: two nets left after six
rounds, behind chains of five buffers), and its pass on the memories' hung buffers left four single-pin nets with one
buffer each. The tree stage's last figures, on the placement estimate: setup +0.198 ns at slow, hold -0.040 ns at
fast, which the post-route stage repairs.

Post-route repair
-----------------

The stage's log, on the flow's extraction at the start of each round (slow corner, without derates):

.. code-block:: text

   clock window misses before round 1: 3 port registers -0.229 to +0.149 ns; g_ring\[0\].u_ring.u_macro lead 0.661 to 0.874 ns; g_ring\[1\].u_ring.u_macro lead 0.469 to 0.673 ns
   clock window misses before round 3: 3 g_ring\[0\].u_ring.u_macro lead 0.512 to 0.743 ns; g_ring\[4\].u_ring.u_macro lead 0.653 to 0.771 ns; g_ring\[5\].u_ring.u_macro lead 0.537 to 0.667 ns
   clock trims round 3: 62 buffers added over 46 nets, 0 taken out, 2 memory clocks moved
   clock window misses before round 4: 1 g_ring\[5\].u_ring.u_macro lead 0.559 to 0.714 ns
   clock trims round 4: 1 buffers added over 1 nets, 0 taken out, 0 memory clocks moved
   misses before round 5: 0
   clock window misses before round 5: 1 g_ring\[5\].u_ring.u_macro lead 0.560 to 0.720 ns
   every net with two pins or more has a wire

The stage took 4,658 s in four rounds of repair and routing and ended at round 5 with no miss; the lead of ring 5 at
round 5 lies inside the plan's window of 0.5 to 0.8 ns. The flow's last figures: setup +0.083 ns at slow, hold
+0.003 ns at fast.

No port register left the plan's 0.3 ns window in any round (r13: one register 0.547 to 0.627 ns late in every
round). The constraints, read again on each round's extraction, take their port delays' reference register as
sign-off does.

Sign-off
--------

``signoff run signoff/krabi_rlic.toml --out build/signoff/krabi_rlic -j 8 --record`` in the project's checkout:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 245 s
   PASS  clocks       16 of 16 items passed, 710 s
   PASS  gatesim      24 of 24 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 1640 s
   PASS  lvs          11 of 11 items passed, 1716 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS krabi_rlic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make own-checks`` then passed every own check on r15 and sign-off's extraction of it: four-state, scan shift, clock
slew in both modes at each corner (worst 0.124 ns at typical, ``clock_trunk_buffer_2/A``), clock tree at each corner,
utilization (52.6%) and hold buffers (0.60% of the cell area).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - r12 (release 1.0)
     - r13
     - r15
   * - Setup, worst (``func``, slow / typ / fast)
     - +0.090 / +0.563 / +0.821 ns
     - -0.004 / +0.487 / +0.780 ns
     - +0.085 / +0.551 / +0.823 ns
   * - Hold, worst (slow / typ / fast)
     - +0.072 / +0.055 / +0.012 ns
     - +0.082 / +0.061 / +0.032 ns
     - +0.054 / +0.053 / +0.001 ns
   * - Worst setup path (``func``, slow)
     - ``scan_in[6]`` to ``rdata[12]/SCD``
     - ``scan_in[0]`` to ``rdata[0]/SCD``
     - ``scan_in[1]`` to ``rdata[2]/SCD``
   * - Worst hold path (fast)
     - ``scan_in[7]`` to ``rdata[14]/SCD``
     - ``scan_in[1]`` to ``rdata[2]/SCD``
     - ``scan_in[5]`` to ``rdata[10]/SCD``
   * - Clock latency / skew / port skew (slow)
     - 3.75 / 0.50 / 0.204 ns
     - 3.76 / 0.97 / 0.664 ns
     - 3.66 / 0.50 / 0.230 ns
   * - Clock-pin slew at typical, registers
     - 75.7 ps
     - 107.5 ps
     - 76.6 ps
   * - Synthesized cells
     - 97,786
     - 102,502
     - 102,502
   * - Standard cells, placed instances
     - 0.9558 mm2, 61,866
     - 0.9996 mm2, 65,038
     - 0.9956 mm2, 64,840
   * - Die
     - 6,479.5 x 1,561.1 um
     - 6,479.5 x 1,572.5 um
     - 6,479.5 x 1,561.1 um
   * - Wire, vias
     - 4,818,600 um, 394,174
     - 4,890,619 um, 409,811
     - 4,885,190 um, 409,651
   * - IR drop (VDD) / power on the workload
     - 0.618% / 37.82 mW
     - 0.677% / 40.22 mW
     - 0.678% / 39.81 mW (clock tree 20.13 mW)

The hold margin at fast is 1.4 ps, on a scan input's first register, where the base's 40 ps of hold uncertainty
applies. The second stepping's ECO, with 60 ps, repairs hold on the same paths.

Not run on r15: the kit's extra DRC rules (about 3.3 hours a layout, see the release 1.0 record), ``signoff run
--release`` and the hand-off views (``make views``).
