r10 Clock balance on the extraction, after routing
==================================================

Run r09 balanced the tree's branches on the placement estimate, and once extracted its taps 2 to 4 arrived about
0.35 ns ahead of taps 0 and 1. This run starts from r09's routed database (``build/r09/5_4_route.odb``) and adds a
step to the first two rounds of the post-route repair: on each round's extraction (the flow's, as sign-off extracts),
every branch is moved toward the mean register arrival at slow by adding or removing ``sg13g2_buf_4`` ahead of its head
(about 0.13 ns each), and each ring memory's clock toward 0.65 ns ahead of its port slice's shifted window by adding or
removing buffers ahead of its own buffer. The change to the post-route script is kept as ``runs/r10_route_eco.patch``
and is not part of the committed flow, because r09 stays the base of record. The stage ran at eight threads.

.. code-block:: text

   clock balance round 1: mean register arrival 3.803 ns at slow, 17 buffers added or removed over 23 branches
   clock balance round 2: mean register arrival 3.899 ns at slow, 12 buffers added or removed over 23 branches
   misses before round 4: 0

After three rounds the flow's extraction gives setup +0.178 ns at slow and hold +0.027 ns at fast. The project's clock
checks were run on that extraction (not on sign-off's, since r10 was not signed off):

.. list-table:: ``make own-clock-tree-slow`` and ``own-clock-slew-func_typ``
   :header-rows: 1

   * - Figure
     - r08
     - r09
     - r10
   * - Register skew at slow (aim 0.6 ns)
     - 1.589 ns
     - 0.719 ns
     - 0.519 ns
   * - Mean / latest register at slow
     - 3.461 / 4.787 ns
     - 3.619 / 3.978 ns
     - 3.764 / 3.990 ns
   * - Port registers about their mean (0.3 ns)
     - -0.197 / +0.077 ns
     - -0.382 / +0.162 ns
     - -0.310 / +0.112 ns
   * - Ring memory leads out of 0.5 to 0.8 ns
     - rings 2, 3, 6, 7 (0.27 to 1.86 ns)
     - rings 0, 1, 2 (0.452 to 0.908 ns)
     - ring 2 (0.464 ns)
   * - Worst tree pin slew at typical (150 ps)
     - 0.145 ns
     - 0.151 ns
     - 0.121 ns

The balance on the extraction brings the tree within 10 ps of the port register window and 36 ps of ring 2's lead. Two
causes remain. Ring 2's port slice has one register on the tap's ungated leaves and 64 behind its clock gate, so each
branch move shifts part of the slice only, and the step of a buffer (0.13 ns) is coarse against the 0.3 ns window.
The arbiter's earliest port register sits under tap 2, which is balanced on its mean, not on its earliest register.

Decision: r09 stays the base of record. r10 is closer on every clock figure but still misses both, and building,
signing off and then taking the second stepping's ECO from it did not fit before the work had to land. The plan's
memory lead and port register window stay in ``signoff/pending`` with r09's figures, after three attempts (r08: stock
tree, leads tuned on the estimate; r09: planned tree, balanced on the estimate; r10: planned tree, balanced on the
extraction). A finer step (``sg13g2_buf_1`` or delay cells at the heads) and a balance that moves the slice's ungated
register with its gated ones are the next fixes.
