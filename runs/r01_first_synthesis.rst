r01 First synthesis and the lane count
======================================

The whole RTL was synthesized with ``flow/synth.tcl`` (Yosys, flat, ABC mapped for delay at 11.764 ns against the slow
Liberty) for each allowed lane count, with ``NUM_LANES`` passed as a parameter. Logic cells are every kit cell but
buffers and tie cells, as the plan's lane-count rule and sign-off's size check count them.

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - Logic cells
     - Buffers and ties
     - Flip-flops
     - Cell area with macros (um2)
   * - 1
     - 42,573
     - 55,214
     - 6,154
     - 5,411,664
   * - 2
     - 59,909
     - 75,349
     - 7,712
     - 5,856,857
   * - 3
     - 76,723
     - 94,977
     - 9,270
     - not recorded

A lane costs about 17,000 logic cells, against the plan's estimate of about 30,000 cells for the whole block with two
lanes. One lane lies nearest 30,000, so ``NUM_LANES`` is 1. This halves the planned throughput to 34 passes a subframe,
which the requirements allow, and each further lane would add as many.

The buffers are ABC's own fan-out buffers. The flow removes them before placement and lets the resizer buffer the
nets again, so they are not part of the placed cell count.

What was not done: no area-oriented mapping was tried for the count, and the lane's multipliers were not shared (a
three-multiplier complex product would save about 700 cells a lane).
