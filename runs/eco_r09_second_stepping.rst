eco_r09 Second stepping ECO on the base of record
=================================================

The second stepping raises the hold uncertainty to 60 ps and lowers the maximum transition on core nets to 0.7 ns. Its
constraints (``eco/krabi_rlic_eco_func.sdc`` and ``eco/krabi_rlic_eco_shift.sdc``) are written by a make rule from the
base's and differ from them in those two lines only. ``eco/eco.tcl`` reads the base's final database and sign-off's slow
and fast extraction of it, sets the clock tree's nets and cells ``dont_touch``, repairs transition, capacitance and hold
at both corners with scan enable and test mode left free (so that both modes are repaired), legalizes with every
unchanged cell locked, routes again along the kept global routes, repairs antennas and fills. It repeats on its own
extraction while a miss remains.

Run: ``make eco-gds BASE_ODB=build/r09/6_final.odb BASE_PARASITICS='build/signoff/r09/parasitics/%.spef'
ECO_BUILD=build/eco_r09 THREADS=8`` (2,218 s). A first run at six threads finished, but its database was deleted when a
later make, started without ``BASE_PARASITICS``, began to rebuild it and was stopped; the run was repeated, and its DEF
gave the same GDS key as the first.

.. code-block:: text

   misses before round 1: 72
   misses before round 2: 5
   misses before round 3: 0

Sign-off: ``signoff run signoff/krabi_rlic_eco.toml -D flow_build=build/r09 -D eco_build=build/eco_r09 --record -j 8``
printed ``SIGNOFF PASS krabi_rlic_eco: 30 passed; not applicable: rebuilt, levels, faults, record``. Its ``frozen``
check found the clock tree, logic, ports, pins, pin order and outline unchanged (6 of 6), and its electrical check
holds every core pin to the ECO constraints' 0.7 ns (worst ``wire24134/A`` at 0.683 ns against 0.700 ns at slow), so
design review item R6 is covered by this run. The ECO configuration names ``clk_core`` and ``clk_fe`` in its own clock
entry with ``[0.06, 0.35]``, because an entry named ``*`` is overridden by the locked limits' ``*`` entry (a trial with
the base SDCs then passed the 40 ps hold uncertainty).

.. list-table:: Before and after (sign-off figures unless marked)
   :header-rows: 1

   * - Figure
     - Base r09 (40 ps, 1.0 ns)
     - ECO eco_r09 (60 ps, 0.7 ns)
   * - Setup, worst (``func``, slow / typ / fast)
     - +0.163 / +0.677 / +0.919 ns
     - +0.157 / +0.630 / +0.877 ns
   * - Setup, worst (``shift``, slow)
     - +15.350 ns
     - +15.258 ns
   * - Hold, worst (slow / typ / fast)
     - +0.106 / +0.085 / +0.046 ns
     - +0.096 / +0.071 / +0.048 ns
   * - Nets over 0.7 ns at slow (``make stepping-size`` on the base)
     - 24, worst 0.825 ns
     - none, worst pin 0.683 ns
   * - Hold endpoints under 0.02 ns, any corner and mode (base, at 40 ps)
     - 0
     - 
   * - Touched instances (own check, ``scripts/eco_changes.py``)
     - 
     - 234 of 61,690 (0.38%): 132 added, 102 resized, 0 moved, 0 removed; no flop added, no clock-tree cell (2,290
       traced) or macro changed
   * - Hold buffers (own check)
     - 0.62%
     - 0.63% (limit 8%)
   * - Standard cells, instances
     - 0.9540 mm2, 61,690
     - 0.9559 mm2, 61,822
   * - IR drop / power
     - 0.603% / 37.14 mW
     - 0.603% / 37.15 mW

The project's own checks on the ECO database and its sign-off extraction passed for four-state simulation, scan shift
through all nine chains of the ECO netlist, utilization (52.2%), hold buffers and the supply feed points. The clock
checks give the base's results, since the tree is frozen: one trunk pin at 0.151 ns at typical, port registers at
-0.392 ns from their mean and the leads of rings 0 to 2 outside 0.5 to 0.8 ns. These stay in ``signoff/pending``.
Not run: the kit's extra DRC rules on the ECO's GDS, and the ECO's hand-off views.

Earlier runs of the same script on run r08 (``build/eco_r08``) took three attempts: the first set ``dont_touch`` on
registers as well and stopped in repair (``[ERROR RSZ-3006] Failed to insert buffer before loads``), the second looked
up a timer's instance name in the database (``invalid command name "NULL"``), and the third passed sign-off with 248
instances (0.40%) touched.
