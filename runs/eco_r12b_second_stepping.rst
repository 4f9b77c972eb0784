eco_r12b Second stepping ECO on r12, signed off on the kit's Liberty (ECO of record)
====================================================================================

Run eco_r12b is the second stepping's ECO (``eco/eco.tcl`` of commit 388fe98) on the base of record, r12, built and
signed off by a clean ``make signoff THREADS=8`` in a fresh clone of that commit, which rebuilt r12 first (see the r12
record, Sign-off on the kit's Liberty). It replaces eco_r12, which misses hold at three scan inputs once it is timed on
the cell Liberty that the flow repaired it on.

.. image:: ../doc/images/routed_eco.png

The routed layout of eco_r12b (``make picture FINAL_GDS=build/eco_r12b/6_final.gds PICTURE=doc/images/routed_eco.png``).

The miss in eco_r12
-------------------

eco_r12 passed sign-off with hold +0.037 ns at fast, while the views readback of its netlist, SPEF and SDC read
-0.015 ns at ``scan_in[7]`` to ``g_ring[0].u_ring_port.rdata[14]$_DFF_P_/SCD``. Three causes were found:

* Sign-off read the flow platform's copy of the cell Liberty (revision 0.1.3) and the readback the kit's (0.1.4), which
  the flow and the ECO also read. With sign-off's copy the readback gives +0.036 ns on the same path, within 1 ps of
  sign-off's +0.037 ns. One OpenSTA session a corner on eco_r12 with the kit's Liberty and sign-off's extraction
  finds three hold misses at fast in both modes, all from scan inputs to the first register of their chain:
  ``scan_in[7]`` to ``rdata[14]/SCD`` -0.0147 ns, ``scan_in[4]`` to ``rdata[8]/SCD`` -0.0074 ns and ``scan_in[5]``
  to ``rdata[10]/SCD`` -0.0069 ns.
* The ECO read its constraints before the parasitics. The constraints set the port delays from the register nearest
  the mean clock arrival, which the sign-off command's SDC helper chooses when the SDC is read, so the ECO chose it on
  unloaded wires and read the scan inputs' hold 18 to 23 ps better than a session that reads the extraction first
  (+0.008 ns at ``scan_in[7]`` on eco_r12's base, against -0.0097 ns with the same two corners loaded after the
  extraction).
* With the extraction read first, the ECO's first round finds ``rdata[14]/SCD`` at -0.0051 ns with 0.1886 ns of setup
  room at slow, and the smallest delay cell's tier then asked for 0.2 ns of room, so the miss was skipped.

Fixes
-----

* Commit c0060e3: the ECO reads sign-off's extraction of the base before the constraints (``read_base_parasitics``).
* Commit 388fe98: ``signoff/krabi_rlic.toml`` and ``signoff/krabi_rlic_eco.toml`` name the kit's cell Liberty for each
  corner (``[[corner]] lib``), and a ``sg13g2_buf_1`` may fix hold where setup has 0.15 ns of room (was 0.2 ns). The
  scan ports keep their 10 ns input budget in ``func`` at the 11.764 ns period, so their first registers have about
  0.19 ns of setup room at slow; ``sg13g2_buf_1`` costs them 0.105 to 0.121 ns there (own sessions on eco_r12).
* Commit ffb9165: the own timing sessions (stepping size, clock checks, views) read the parasitics before the
  constraints too. It came after the clean run, and changes no own check's verdict: the own checks rerun with it on
  both revisions passed with the same figures.

The run
-------

``make signoff THREADS=8`` in the clone ran ``make eco-gds`` on the rebuilt r12 and sign-off's extraction of it
(``eco`` 3,208 s). The ECO's log, on two corners in one session (sign-off's extraction of the base in round 1, its own
extraction after):

.. code-block:: text

   base instances: 61876
   == eco round 1
   fast hold worst -0.005 ns total -0.005 ns
   slew violations: 28, capacitance violations: 0
   misses before round 1: 29
   hold delay cells, pass 0: 3, 0 misses skipped
   == eco round 2
   slow setup worst 0.100 ns total 0.000 ns
   fast hold worst 0.008 ns total 0.000 ns
   slew violations: 8, capacitance violations: 0
   misses before round 2: 8
   hold delay cells, pass 0: 3, 0 misses skipped
   == eco round 3
   slow setup worst 0.029 ns total 0.000 ns
   slew violations: 2, capacitance violations: 0
   misses before round 3: 2
   hold delay cells, pass 0: 0, 0 misses skipped
   == eco round 4
   slow setup worst 0.042 ns total 0.000 ns
   fast hold worst 0.014 ns total 0.000 ns
   misses before round 4: 0

Round 1 put a ``sg13g2_buf_1`` before each of the three scan-input registers that miss. The route of round 1 brought
``rdata[0]``, ``rdata[4]`` and ``u_sym_stage.sym_ready`` under the ECO's 0.015 ns hold target, and round 2 gave them
two ``sg13g2_buf_1`` and one ``sg13g2_dlygate4sd1_1``. The routes of rounds 1 and 2 left 8 and then 2 pins over
0.7 ns at slow (before round 3: ``place22700/A`` and ``place22701/A`` at 0.70 ns), which the next round repaired, and
after round 3's route no miss was left.

Sign-off, in the clone:

.. code-block:: text

   signoff run signoff/krabi_rlic_eco.toml -D flow_build=build/krabi_rlic -D eco_build=build/krabi_rlic_eco \
     --out build/signoff/krabi_rlic_eco -j 12
   PASS  frozen       6 of 6 items passed, 413 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS krabi_rlic_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``record`` compared the figures with eco_r12's rows of ``runs/signoff.csv``, within 2%; ``lock`` has no locked copy
in the clone. The same configuration, run in the project's checkout on the same builds with ``--record`` (``--out
build/signoff/eco_r12b -j 8``), wrote eco_r12b's figures to ``runs/signoff.csv``; see Release runs below. Its
``frozen`` check found the clock tree, logic, ports, pins, pin order and outline unchanged, and its electrical check
holds every core pin to the ECO constraints' 0.7 ns (worst ``_134421_/A``, 0.678 ns at slow), so design review item R6
is covered by this run.

.. list-table:: Before and after (sign-off figures unless marked)
   :header-rows: 1

   * - Figure
     - Base r12 (40 ps, 1.0 ns), kit Liberty
     - eco_r12, sign-off on 0.1.3
     - eco_r12b (60 ps, 0.7 ns), kit Liberty
   * - Setup, worst (``func``, slow / typ / fast)
     - +0.090 / +0.563 / +0.821 ns
     - +0.121 / +0.629 / +0.878 ns
     - +0.018 / +0.502 / +0.788 ns
   * - Setup, worst (``shift``, slow)
     - +15.110 ns
     - +15.256 ns
     - +15.111 ns
   * - Hold, worst (slow / typ / fast)
     - +0.072 / +0.055 / +0.012 ns
     - +0.083 / +0.065 / +0.037 ns (-0.0147 ns at fast on the kit's Liberty, own session)
     - +0.058 / +0.043 / +0.021 ns
   * - Worst hold path (fast)
     - ``scan_in[7]`` to ``rdata[14]/SCD``
     - ``scan_in[7]`` to ``rdata[14]/SCD``
     - ``scan_in[6]`` to ``rdata[12]/SCD``
   * - Worst setup path (``func``, slow)
     - ``scan_in[6]`` to ``rdata[12]/SCD``
     - ``rdata[3]`` to ``scan_out[1]``
     - ``scan_in[2]`` to ``rdata[4]/SCD``
   * - Worst core pin transition at slow (limit 1.0 ns base, 0.7 ns ECO)
     - 12 nets over 0.7 ns (``make stepping-size``)
     - 0.691 ns
     - 0.678 ns (``_134421_/A``)
   * - Touched instances (own check, ``scripts/eco_changes.py``)
     - 
     - 210 of 61,866 (0.34%): 115 added, 95 resized
     - 210 of 61,866 (0.34%): 111 added, 99 resized, 0 moved, 0 removed; no flop added, no clock-tree cell (2,377)
       or macro changed
   * - Hold delay cells added
     - 
     - 
     - 6: 5 ``sg13g2_buf_1``, 1 ``sg13g2_dlygate4sd1_1``
   * - Hold buffers (own check)
     - 0.63% (limit 6%)
     - 0.62% (limit 8%)
     - 0.63% (limit 8%)
   * - Standard cells, placed instances
     - 0.9558 mm2, 61,866
     - 0.9575 mm2, 61,981
     - 0.9575 mm2, 61,977
   * - Clock latency / skew / port skew (slow)
     - 3.75 / 0.50 / 0.204 ns
     - 3.74 / 0.51 / 0.205 ns
     - 3.74 / 0.49 / 0.197 ns
   * - Clock-pin slew at typical, registers
     - 75.7 ps
     - 74.6 ps
     - 74.5 ps
   * - IR drop (VDD) / power on the workload
     - 0.618% / 37.82 mW
     - 0.606% / 37.31 mW
     - 0.617% / 37.81 mW

eco_r12's column is its own record's, on sign-off's earlier cell Liberty, except where marked. The ECO's own session
read setup +0.042 ns and hold +0.014 ns at its last round where sign-off, one corner a session, reads +0.018 and
+0.021 ns: both worst paths start at scan inputs, whose port delays take their reference register from the corners
loaded in the session. The ECO's 0.015 ns hold target and the 0.15 ns room of its ``sg13g2_buf_1`` tier cover that
difference on this run; it is listed in the README as a weakness of the ECO's two-corner session.

Own checks
----------

In the clone, ``make signoff`` ran the own checks on the ECO's database and sign-off's extraction of it, and ``make
eco-own-checks``: every one passed.

.. code-block:: text

   touched 210 instances, 0.34% of the base's 61866 cells, limit 3%
   flops added 0, clock-tree cells changed 0 (of 2377), macros changed 0
   eco change check: PASS on build/krabi_rlic_eco/6_final.odb against build/krabi_rlic/6_final.odb
   hold buffers 0.63% of the standard-cell area, limit 8%
   hold buffer check: PASS on build/krabi_rlic_eco/6_final.odb

In the project's checkout, with commit ffb9165's own timing sessions, ``make -j3 own-checks REVISION=eco`` (``OWN``,
``FINAL_*``, ``SYNTH_NETLIST``, ``SCAN_CHAINS``, ``PARASITICS``, ``VIEWS`` and ``VIEW_ODB`` naming eco_r12b and its
sign-off extraction) passed every check again, with the same figures; its clock tree report at slow equals the clone's
line for line below its first line, which names the parasitics' path. Clock tree at slow: ``clk_core`` registers 3.480
/ 3.777 / 3.979 ns, skew 0.499 ns; port registers -0.202 / +0.100 ns about their mean; ring memory leads 0.561 to
0.710 ns.

The clean make signoff
----------------------

``make signoff THREADS=8`` in a fresh clone of commit 388fe98, with an empty build folder, ran from 03:04 to 06:32 (3
hours 28 minutes) and ended without a failure:

.. code-block:: text

   5_5_eco: 3609 s
   SIGNOFF PASS krabi_rlic: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own checks: four-state, scan shift, clock slew (6), clock tree (3), utilization, hold buffers, power sources: PASS
   eco: 3208 s
   SIGNOFF PASS krabi_rlic_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   touched 210 instances, 0.34% of the base's 61866 cells, limit 3%
   hold buffers 0.63% of the standard-cell area, limit 8%
   own checks (ECO): four-state, scan shift, clock slew (6), clock tree (3), utilization, hold buffers, power sources: PASS

Views
-----

``make views views-clock REVISION=eco VIEWS=build/views/eco_r12b`` (with ``VIEW_ODB``, ``VIEW_GDS`` and
``VIEW_PARASITICS`` naming eco_r12b and its sign-off extraction) built the ECO revision's hand-off views, and all 14
readbacks passed. The readback's OpenSTA session on the netlist, SPEF and SDC views reads +0.019 ns of setup at slow
and +0.022 ns of hold at fast, within 1 ps of sign-off's figures. The base's views (``build/views/r12``) read back
likewise: 14 of 14, hold +0.013 ns at fast against sign-off's +0.012 ns.

Record and release runs
-----------------------

In the project's checkout, on the clone's builds (``build/r12`` and ``build/eco_r12b`` name them), each with its own
output folder:

.. code-block:: text

   signoff run signoff/krabi_rlic.toml -D flow_build=build/r12 --record --out build/signoff/r12_record -j 6
   SIGNOFF PASS krabi_rlic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff run signoff/krabi_rlic_eco.toml -D flow_build=build/r12 -D eco_build=build/eco_r12b --record \
     --out build/signoff/eco_r12b -j 8
   SIGNOFF PASS krabi_rlic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/krabi_rlic.toml -D flow_build=build/r12 --release --out build/signoff/r12_release -j 6
   SIGNOFF PASS krabi_rlic: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/krabi_rlic_eco.toml -D flow_build=build/r12 -D eco_build=build/eco_r12b --release \
     --out build/signoff/eco_r12b_release -j 10
   SIGNOFF PASS krabi_rlic_eco: 31 passed; not applicable: rebuilt, levels, faults

Each release run includes ``record`` (16 of 16), the comparison with the figures that the record runs wrote to
``runs/signoff.csv``, and ``lock`` against the locked limits. The kit's extra DRC rules, which the release leaves out
in a design of over 10,000 cells, were not run on either GDS.
