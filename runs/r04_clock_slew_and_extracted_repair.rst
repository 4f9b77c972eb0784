r04 Clock-slew pass and repair on extracted parasitics (not kept)
=================================================================

This run tried to close the misses of r03 in a copy of its build. It changed four stages. The tree stage gained a
clock-slew pass that upsizes or splits any clock net with a pin over 0.18 ns at slow, after the memory clocks were tuned
and the tree balanced. Global route gained a ``repair_design`` with slew and capacitance margins. The hold ECO and the
final stage extracted parasitics for each corner with the kit's rules scaled 1.12 and 0.88, as sign-off does, and
repaired hold with a 0.05 ns margin and transitions on those parasitics. The figures below come from that extraction.
``signoff`` was not run on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Setup slack at slow (worst / total)
     - +0.130 / 0 (flow); -0.115 at ``scan_out[4]`` (sign-off)
     - -0.238 / -1.225
   * - Hold slack at slow / fast
     - -0.287 / -0.104 (flow)
     - +0.075 / -0.019
   * - Clock pins over 0.23 ns at slow (own script)
     - 21, worst 0.513 ns
     - 7, worst 0.413 ns
   * - Pins over 1.0 ns transition
     - 68 (sign-off)
     - 34, worst 1.34 ns
   * - Capacitance and fanout misses
     - 1 and 1
     - 0 and 0
   * - Nets over an antenna ratio
     - 11 (sign-off)
     - 15
   * - Ring 1 memory clock lead at slow
     - 0.771 ns
     - -0.003 ns
   * - Detailed route violations
     - 0
     - 0

The clock-slew pass made the clock pins and the transitions better, and the extracted hold repair closed hold at slow,
but setup failed at slow and the memory clock leads spread to -0.003 to 1.64 ns. The slew pass ran after the memory
clock buffers were tuned and the tree balanced, so the buffers it added moved the latencies with nothing to balance
them again. The antenna repair runs after each global route and read clean there, yet the final detailed routes broke the
rule on 15 nets, so the detailed router's own changes are not covered.

Decision: the changes were not kept, and the flow stays as in r03. The next run moves the slew pass ahead of the memory
clock tuning and applies it to the memory clock nets too, balances the tree after it, keeps the per-corner extraction for
hold and transition repair, runs antenna repair and a check after the final detailed route, and ends the chains beside
the west scan ports.
