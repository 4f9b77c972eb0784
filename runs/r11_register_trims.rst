r11 Clock balance and register trims on the extraction (failed: unrouted clock nets)
====================================================================================

Run r10 balanced whole branches on the extraction and still missed the port register window by 10 ps and ring 2's
lead by 36 ps, because a branch moves all of its registers at once. This run adds the fourth attempt to the committed
post-route repair (commit 95f2b21): a slew pass on the tree in the first round, r10's branch and memory balance in the
first two rounds, and in later rounds buffers of their own in front of the clock pins of early port registers and
early port slice registers (plan, Clock tree). It starts from r09's routed database, since every stage up to detailed
routing is unchanged (``build/r11`` holds copies of r09's stages with their keys), and ran at eight threads.

The repair ran five rounds (3,887 s). Its log gives the clock figures on the flow's extraction at the start of each
round:

.. code-block:: text

   clock window misses before round 1: 6 port registers -0.382 to +0.165 ns; ... lead 0.442 to 0.676 ns ...
   clock slew clock_pair_3_1: 0.188 ns at slow, 2 pins behind clock_slew_route1_0_buffer
   clock balance round 1: mean register arrival 3.621 ns at slow, 16 buffers added or removed over 23 branches
   clock balance round 2: mean register arrival 3.711 ns at slow, 13 buffers added or removed over 23 branches
   clock window misses before round 3: 9 port registers -0.295 to +0.106 ns; ... lead 0.466 to 0.680 ns ...
   clock trims round 3: 48 buffers added over 47 nets, 0 taken out, 4 memory clocks moved
   clock window misses before round 4: 1 port registers -0.201 to +0.102 ns
   clock trims round 4: 1 buffers added over 1 nets, 0 taken out, 0 memory clocks moved
   misses before round 5: 0

The project's clock checks on sign-off's extraction of the result (``make own-clock-tree-slow`` and
``own-clock-slew-*_typ`` with ``FINAL_ODB`` and ``PARASITICS`` naming r11) passed: port registers -0.208 to +0.106 ns
about their mean, every ring memory's lead within 0.564 to 0.706 ns, register skew 0.520 ns, and 0.122 ns at worst on
a pin of the tree at typical in both modes.

Sign-off failed (``build/signoff/r11``, stopped once the cause was known):

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 277 s
           fail slow_1p08V_125C: 70 of 61762 loaded nets have no or partial parasitics (unrouted or open?):
           clock_trim_route3_46_0, clock_trim_route3_39_0, clock_trim_route3_38_0, clock_trim_route3_35_0,
           clock_trim_route3_33_0 and 65 more

Cause: the balance and trim buffers were made before ``global_route -start_incremental``, so the incremental router
knew nothing of their 70 new nets (every balance, memory, slew and trim net), gave them no guides, and the detailed
router left them without a wire. The flow's own timing had estimated them from placement, so the stage's figures did
not show it. The clock figures above are therefore taken with those nets unextracted and are not a result.

Fix: the clock edits now come after ``global_route -start_incremental`` (commit 27d88ae), and the stage ends with an
error when any net of two pins or more has no wire. That check, run on r11's final database, fails with "70 nets have
no wire: clock_trim_route3_46_0 ..." and passes on r09's. The ECO taken from r11 and a clean rebuild of it were
stopped. Run r12 is the same repair with the fix.
