r12 Clock balance and register trims on the extraction (base of record)
=======================================================================

Run r12 is r11's post-route repair with the clock edits made after incremental routing has started, so that their
nets are routed (commit 27d88ae). It is the fourth attempt at the plan's clock tree (r08: stock tree; r09: planned
tree, balanced on the estimate; r10: balanced on the extraction, branches only; r11 and r12: plus a slew pass and
trims of single registers). Its stages up to detailed routing are r09's (``build/r12`` holds copies of them with
their keys; the post-route stage and all after it ran from the committed scripts, ``make BUILD=build/r12 gds``, eight
threads). The post-route stage took 4,093 s.

.. image:: ../doc/images/routed.png

The routed layout of r12 (``make picture FINAL_GDS=build/r12/6_final.gds``).

Post-route repair
-----------------

The stage's log, on the flow's extraction at the start of each round (slow corner, without derates):

.. code-block:: text

   clock window misses before round 1: 6 port registers -0.382 to +0.165 ns; ... lead 0.442 to 0.676 ns ...
   clock slew clock_pair_3_1: 0.188 ns at slow, 2 pins behind clock_slew_route1_0_buffer
   clock balance round 1: mean register arrival 3.621 ns at slow, 16 buffers added or removed over 23 branches
   clock balance round 2: mean register arrival 3.721 ns at slow, 10 buffers added or removed over 23 branches
   clock window misses before round 3: 7 port registers -0.306 to +0.108 ns; ... lead 0.478 to 0.678 ns ...
   clock trims round 3: 50 buffers added over 47 nets, 0 taken out, 2 memory clocks moved
   clock window misses before round 4: 0
   misses before round 5: 0
   clock window misses before round 5: 2 port registers -0.206 to +0.103 ns; g_ring\[3\].u_ring.u_macro lead 0.559 to 0.709 ns
   every net with two pins or more has a wire

Round 4 repaired one hold miss and routed again; the two figures still outside the aims at round 5 lie inside the
plan's windows (0.3 ns, 0.5 to 0.8 ns), and the stage makes no clock edit after round 4. The final tree holds 26
balance buffers, 10 memory clock buffers, 1 slew buffer and 50 trim buffers (8 ``sg13g2_buf_1``, 42 ``sg13g2_buf_2``).
The flow's last figures: setup +0.091 ns at slow, hold +0.006 ns at fast. Setup fell from +0.166 ns after round 2 to
+0.073 ns after the trims, since a delayed capture clock helps a path into a trimmed register and a delayed launch
clock costs a path out of it; the repair in rounds 3 and 4 held it positive.

A clean rebuild of commit 27d88ae in a fresh clone (``make THREADS=8 gds``, default build folder) gave every database
equal byte for byte to r12's (stages up to detailed routing, which are r09's, then ``5_5_eco.odb``, ``6_final.odb`` and
``6_final.def``), and a GDS whose records are equal except for the 221 library and structure date records.

Sign-off
--------

``signoff run signoff/krabi_rlic.toml -D flow_build=build/r12 --out build/signoff/r12 -j 6 --record`` printed
``SIGNOFF PASS krabi_rlic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - r09
     - r12
   * - Setup, worst (``func``, slow)
     - +0.163 ns
     - +0.128 ns
   * - Hold, worst (fast)
     - +0.046 ns
     - +0.062 ns
   * - Clock latency / skew (sign-off)
     - 3.59 / 0.71 ns
     - 3.75 / 0.50 ns
   * - Port register skew (sign-off, slow)
     - 0.350 ns
     - 0.204 ns
   * - Clock-pin slew at typical, registers
     - 61.6 ps
     - 74.1 ps
   * - Standard cells, placed instances
     - 0.9540 mm2, 61,690
     - 0.9558 mm2, 61,866
   * - Power on the workload (clock tree)
     - 37.14 mW (18.63 mW)
     - 37.31 mW (18.80 mW)
   * - IR drop, VDD / VSS, fed at both strap ends
     - 0.603%
     - 0.606% / 0.598%
   * - Wire length
     - 4.82 m
     - 4.82 m

The drop's worst points are clock buffers at the middle of the band (VDD 7.27 mV at
``clkbuf_2_1_0_clock_gate_net_1``, 3273 um, 1233 um; VSS 7.17 mV at ``clkbuf_leaf_15_clock_gate_net_1``).

Own checks
----------

``make -j3 own-checks`` with ``OWN=build/own_r12`` and ``FINAL_ODB``, ``FINAL_GDS``, ``FINAL_DEF``, ``SYNTH_NETLIST``,
``SCAN_CHAINS``, ``VIEWS`` and ``PARASITICS`` naming r12 and its sign-off extraction: every check passed.

.. code-block:: text

   four-state check: PASS on build/r12/1_synth.v
   scan shift check: PASS on build/views/r12/krabi_rlic.v
   clock slew func slow: PASS, worst 0.167 ns at clock_tap_6_buffer_1/A (clk_core tree) of 10919 pins
   clock slew func typ: PASS, worst 0.125 ns at clock_tap_6_buffer_1/A (clk_core tree) of 10919 pins
   clock slew func fast: PASS, worst 0.106 ns at clkbuf_5_10__f_clock_tap_4_1_regs/A (clk_core tree) of 10919 pins
   clock slew shift slow/typ/fast: PASS, the same pins and figures
   clock tree slow: PASS
   clock tree typ: PASS
   clock tree fast: PASS
   utilization check: PASS on build/r12/6_final.odb
   hold buffer check: PASS on build/r12/6_final.odb
   power sources: PASS, signoff/krabi_rlic.power.toml against build/r12/6_final.def

.. list-table:: ``make own-clock-tree-slow`` on sign-off's parasitics, slow corner, without derates
   :header-rows: 1

   * - Figure
     - r09
     - r12
   * - ``clk_core`` registers, min / mean / max
     - 3.258 / 3.619 / 3.978 ns
     - 3.483 / 3.780 / 3.991 ns
   * - Register skew (aim 0.6 ns)
     - 0.719 ns
     - 0.508 ns
   * - Insertion delay, latest register (aim 2.5 ns)
     - 3.978 ns
     - 3.991 ns (missed)
   * - Port registers about their mean (limit 0.3 ns)
     - -0.382 / +0.162 ns (fail)
     - -0.206 / +0.103 ns
   * - Ring memory leads (0.5 to 0.8 ns)
     - 0.452 to 0.908 ns (rings 0, 1 and 2 out)
     - 0.559 to 0.709 ns (all in)
   * - Worst pin of the tree at typical (150 ps)
     - 0.151 ns (``clock_tap_6_buffer_1/A``)
     - 0.125 ns (same pin)

.. list-table:: Registers by nearest tap, slow, sign-off's parasitics (ns)
   :header-rows: 1

   * - Tap
     - r09 min / mean / max
     - r12 min / mean / max
   * - ring 0
     - 3.460 / 3.814 / 3.935
     - 3.745 / 3.882 / 3.943
   * - ring 1
     - 3.418 / 3.904 / 3.978
     - 3.649 / 3.943 / 3.991
   * - ring 2
     - 3.335 / 3.521 / 3.701
     - 3.483 / 3.698 / 3.860
   * - ring 3
     - 3.258 / 3.518 / 3.687
     - 3.519 / 3.746 / 3.868
   * - ring 4
     - 3.291 / 3.472 / 3.575
     - 3.547 / 3.708 / 3.831
   * - ring 5
     - 3.391 / 3.536 / 3.549
     - 3.662 / 3.707 / 3.720
   * - ring 6
     - 3.597 / 3.628 / 3.636
     - 3.681 / 3.714 / 3.724
   * - ring 7
     - 3.458 / 3.607 / 3.613
     - 3.685 / 3.694 / 3.699
   * - north-west
     - 3.445 / 3.503 / 3.977
     - 3.652 / 3.760 / 3.990

The plan's port register window, memory leads and tree slew are met, and register skew meets its aim. The insertion
delay does not: the balance adds delay to the early branches and never takes it from the late ones, so the mean
arrival rose by 0.16 ns over r09, on a trunk that already takes about 2.1 ns at slow to reach a tap (plan, Clock
tree). Meeting 2.5 ns would need the clock to enter nearer the middle of the band, which the locked pin order does not
allow; the aim stays missed.

Second stepping's size
----------------------

``make stepping-size`` on r12 with sign-off's parasitics, one corner a session: no endpoint has less than 0.02 ns of
hold slack at any corner in either mode; 12 nets exceed 0.7 ns at slow in each mode (r09: 24), none at typical or
fast.

Worst paths
-----------

``python3 scripts/signoff_paths.py build/signoff/r12`` on sign-off's own reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Limited by
   * - ``func``, slow, setup
     - 0.1275
     - ``g_ring[0].u_ring_port.rdata[3]$_DFF_P_``
     - ``scan_out[1]``
     - the port budget of the scan output, launched by a late slice register (4.00 ns)
   * - ``func``, slow, hold
     - 0.1032
     - ``u_sym_stage.pending_data[47]$_DFFE_PP_``
     - ``u_symbols.u_macro``
     - the memory's input hold against its early clock
   * - ``func``, typ, setup
     - 0.6218
     - ``scan_in[3]``
     - ``g_ring[0].u_ring_port.rdata[6]$_DFF_P_``
     - the scan input's port budget
   * - ``func``, typ, hold
     - 0.0840
     - ``u_sym_stage.pending_data[47]$_DFFE_PP_``
     - ``u_symbols.u_macro``
     - the memory's input hold
   * - ``func``, fast, setup
     - 0.8715
     - ``scan_in[6]``
     - ``g_ring[0].u_ring_port.rdata[12]$_DFF_P_``
     - the scan input's port budget
   * - ``func``, fast, hold
     - 0.0619
     - ``scan_in[7]``
     - ``g_ring[0].u_ring_port.rdata[14]$_DFF_P_``
     - the scan input's hold budget against the first register of its chain
   * - ``shift``, slow / typ / fast, setup
     - 15.2354 / 16.9695 / 17.9771
     - ``fe_valid``
     - ``u_ingress.fe_sample_data[21]$_DFFE_PP_``
     - the sample input's port budget on the 50.862 ns ``clk_fe``
   * - ``shift``, slow / typ / fast, hold
     - 0.1032 / 0.0839 / 0.0619
     - as in ``func``
     - as in ``func``
     - as in ``func``

The kit's extra DRC rules
-------------------------

``signoff run signoff/krabi_rlic_drc_extra.toml -D flow_build=build/r09 --only drc --out build/signoff/drc_extra_r09``
ran the main and the extra rule sets on r09's GDS and passed in 11,633 s (3.2 hours; the extra deck in six parts, the
longest 7,083 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11633 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

Every report holds no marker (front end 41 rules, back end 540, wells 9, extra 272 over six parts). r12 differs from
r09 only in the post-route stage (clock buffers, repair cells and routing), with the same floorplan, grid, macros and
fill; the same run on r12's GDS was started after r12 was signed off and had not ended when this record was written.
The density rules were not run, since the configuration leaves them out.

Sign-off on the kit's Liberty
-----------------------------

Up to commit c0060e3, sign-off timed the standard cells with the flow platform's copy of the cell Liberty (its
default, revision 0.1.3), while the flow, the own checks and the views read the kit's (revision 0.1.4); the memory
views are the same file in both. Commit 388fe98 names the kit's cell Liberty for each corner in
``signoff/krabi_rlic.toml`` and ``signoff/krabi_rlic_eco.toml``, so that sign-off times what the flow repaired and what
the views carry. On the same layout the kit's revision reads the scan inputs' hold about 50 ps worse and the worst
setup about 38 ps worse; this is also the cause of the views readback's lower hold figures in the records of r12 and
eco_r12.

A clean ``make signoff THREADS=8`` in a fresh clone of commit 388fe98 rebuilt r12 (the post-route stage took 3,609 s,
with the same last figures, +0.091 ns setup at slow and +0.006 ns hold at fast) and ran the sign-off command on it:

.. code-block:: text

   signoff run signoff/krabi_rlic.toml --out build/signoff/krabi_rlic -j 12
   SIGNOFF PASS krabi_rlic: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` has no locked copy to compare in that clone, and passes in the project's own checkout. The rebuild's figures
equal r12's to the last digit where the layout decides them (61,866 placed cells, 955,766 um2 of cells, 4,818,600 um of
wire, 394,174 vias, 0 router violations), and its ``record`` check passed 16 of 16. The own checks that ``make
signoff`` runs passed on it.

.. list-table:: r12 at sign-off, by cell Liberty
   :header-rows: 1

   * - Figure
     - 0.1.3 (run r12)
     - 0.1.4 (clean rebuild)
   * - Setup, worst (``func``, slow / typ / fast)
     - +0.128 / +0.622 / +0.872 ns
     - +0.090 / +0.563 / +0.821 ns
   * - Hold, worst (slow / typ / fast)
     - +0.103 / +0.084 / +0.062 ns
     - +0.072 / +0.055 / +0.012 ns
   * - Worst setup path (``func``, slow)
     - ``g_ring[0].u_ring_port.rdata[3]`` to ``scan_out[1]``
     - ``scan_in[6]`` to ``g_ring[0].u_ring_port.rdata[12]/SCD``
   * - Worst hold path (fast)
     - ``scan_in[7]`` to ``g_ring[0].u_ring_port.rdata[14]/SCD``
     - the same
   * - Clock latency / skew / port skew (slow)
     - 3.75 / 0.50 / 0.204 ns
     - 3.75 / 0.50 / 0.204 ns
   * - Clock-pin slew at typical, registers
     - 74.1 ps
     - 75.7 ps
   * - Power on the workload (clock tree)
     - 37.31 mW (18.80 mW)
     - 37.82 mW (19.08 mW)
   * - IR drop, VDD
     - 0.606%
     - 0.618%

With the own timing sessions reading the parasitics before the constraints (commit ffb9165), ``make stepping-size``
on the rebuild and its sign-off extraction finds 2 hold endpoints under 0.02 ns at fast in each mode,
``g_ring[0].u_ring_port.rdata[14]/SCD`` at 0.012 ns and ``rdata[10]/SCD`` at 0.019 ns, with 0.86 ns of setup at fast
and at least 0.185 ns at slow; 12 nets over 0.7 ns at slow, as before. The earlier order found none under 0.02 ns on
the same files, which is why the section above reports no such endpoint.
