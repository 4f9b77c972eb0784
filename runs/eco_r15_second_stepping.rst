eco_r15 Second stepping ECO of the mended RTL, on r15
=====================================================

Run eco_r15 is the second stepping's ECO on r15, the base revision of the RTL that mends the design review's findings
D1 to D3. ``make eco-gds THREADS=8`` ran ``eco/eco.tcl`` of commit fc516e3 on r15's final database and sign-off's
extraction of it (``build/signoff/krabi_rlic/parasitics``), in the project's checkout. The ECO constraints are the
base's with 60 ps of hold uncertainty and a 0.7 ns maximum transition. The clock tree, the flops and the macros stay
frozen.

.. image:: ../doc/images/routed_eco.png

The routed layout of eco_r15 (``make picture FINAL_GDS=build/krabi_rlic_eco/6_final.gds
PICTURE=doc/images/routed_eco.png``).

Attempts
--------

* The first start (``eco/eco.tcl`` of commit e3ef534) was stopped in its first round. Its log listed
  ``g_ring[0].u_ring_port.rdata[14]$_DFF_P_/SCD``, the first register of ``scan_in[7]``'s chain, as a hold miss left
  at -0.0088 ns at fast with 0.148 ns of setup room at slow. The ``sg13g2_buf_1`` tier asked for 0.15 ns of room. Its
  count of misses also left out a miss that no tier could fix, so the rounds would have ended with it. On r15
  sign-off's report puts a ``sg13g2_buf_1`` on those paths at 0.097 to 0.105 ns at slow and 0.037 ns at fast. Commit
  bed0ade lets the tier start at 0.13 ns of room, and a miss that no tier can fix counts as a miss.
* eco_r15a (commit bed0ade, 3,236 s) ended its fourth round with two pins over 0.7 ns, ``_153829_/Y`` and
  ``_153831_/B1`` at 0.71 ns. That net had not been changed since the base. It moved over the limit in the route of
  round 3. Sign-off failed it in ``electrical`` (0.7117 ns at slow in both modes). Its ``slack`` check passed, with
  setup +0.058 ns at slow and hold +0.010 ns at fast. The run was stopped after those groups, with ``gatesim``,
  ``drc`` and ``lvs`` not run. Commit fc516e3 allows up to five rounds. From round 4 on, it puts a buffer on every
  net over 0.63 ns (90% of the limit), where the first three rounds buffer nets over 0.665 ns.

The run
-------

The rounds are deterministic at 8 threads: up to round 4, eco_r15's log equals eco_r15a's line for line, apart from
run times.
The ECO's log, with slow and fast loaded in one session (sign-off's extraction of the base in round 1, its own
extraction after):

.. code-block:: text

   base instances: 64850
   == eco round 1
   slow setup worst 0.083 ns total 0.000 ns
   fast hold worst -0.017 ns total -0.068 ns
   slew violations: 46, capacitance violations: 0
   misses before round 1: 51
   slow nets buffered: 3 of 70
   hold delay cells, pass 0: 6, 1 misses skipped
   == eco round 2
   slow setup worst 0.062 ns total 0.000 ns
   fast hold worst 0.005 ns total 0.000 ns
   slew violations: 13, capacitance violations: 0
   misses before round 2: 13
   slow nets buffered: 0 of 12
   hold delay cells, pass 0: 1, 1 misses skipped
   == eco round 3
   slow setup worst 0.064 ns total 0.000 ns
   fast hold worst 0.005 ns total 0.000 ns
   slew violations: 2, capacitance violations: 0
   misses before round 3: 2
   slow nets buffered: 2 of 8
   hold delay cells, pass 0: 0, 2 misses skipped
   == eco round 4
   slow setup worst 0.062 ns total 0.000 ns
   fast hold worst 0.006 ns total 0.000 ns
   slew violations: 2, capacitance violations: 0
   misses before round 4: 2
   slow nets buffered: 2 of 13
   hold delay cells, pass 0: 0, 2 misses skipped
   == eco round 5
   slow setup worst 0.062 ns total 0.000 ns
   fast hold worst 0.006 ns total 0.000 ns
   slew violations: 0, capacitance violations: 0
   misses before round 5: 0

``eco`` took 4,407 s. Round 1 put a ``sg13g2_buf_1`` before the first register of each of the chains of ``scan_in[3]``
to ``scan_in[7]`` (``rdata[6]`` to ``rdata[14]``, ``SCD``), and a ``sg13g2_dlygate4sd1_1`` before the context memory's
``A_DIN[62]``. Round 2 put a ``sg13g2_dlygate4sd1_1`` before ``u_sym_stage.pending_data[44]/D``. The miss skipped in
every round is ``scan_in[0]`` to ``rdata[0]/SCD``. It has positive slack but less than the ECO's 0.015 ns hold target,
and too little setup room for a ``sg13g2_buf_1``. In round 4, 11 of the 13 nets over 0.63 ns had a driver that
``repair_design`` resized, and the other two got a buffer.

Sign-off
--------

``signoff run signoff/krabi_rlic_eco.toml -D flow_build=build/krabi_rlic -D eco_build=build/krabi_rlic_eco --out
build/signoff/krabi_rlic_eco -j 8 --record`` in the project's checkout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 251 s
   PASS  slack        42 of 42 items passed, 256 s
   PASS  frozen       6 of 6 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 1962 s
   PASS  lvs          11 of 11 items passed, 2100 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS krabi_rlic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` found the clock tree, logic, ports, pins, pin order and outline unchanged from r15. ``electrical`` holds
every core pin to the ECO constraints' 0.7 ns: the worst is ``place18812/A`` at 0.691 ns at slow. The worst hold path
is ``scan_in[0]`` to ``rdata[0]/SCD`` at fast (+0.006 ns), and the worst setup path ``scan_in[6]`` to
``rdata[12]/SCD`` at slow (+0.063 ns). In its last round the ECO's two-corner session read +0.062 ns of setup and
+0.006 ns of hold.

Own checks
----------

``make eco-own-checks`` and ``make -j3 own-checks REVISION=eco`` (``OWN``, ``FINAL_*`` and ``PARASITICS`` naming the
ECO build and its sign-off extraction) passed every check:

.. code-block:: text

   touched 254 instances, 0.39% of the base's 64840 cells, limit 3%
   flops added 0, clock-tree cells changed 0 (of 2466), macros changed 0
   hold buffers 0.60% of the standard-cell area, limit 8%
   four-state, scan shift, clock slew (6, worst 0.124 ns at typical), clock tree (3), utilization (52.6%),
   hold buffers, power sources: PASS

The 254 touched instances are 144 added and 110 resized, none moved or removed. The added ones are 96 ``wire``
buffers of ``repair_design``, 27 antenna diodes, 7 slew buffers of the ECO, 6 load buffers, 7 hold delay cells and
one fanout buffer. Clock tree at slow, on sign-off's extraction: ``clk_core`` registers 3.414 / 3.689 / 3.933 ns, skew
0.519 ns; port registers -0.155 / +0.121 ns about their mean; ring memory leads 0.562 to 0.732 ns.

.. list-table:: Before and after (sign-off figures unless marked)
   :header-rows: 1

   * - Figure
     - Base r15 (40 ps, 1.0 ns)
     - eco_r15 (60 ps, 0.7 ns)
     - eco_r12b (release 1.0)
   * - Setup, worst (``func``, slow / typ / fast)
     - +0.085 / +0.551 / +0.823 ns
     - +0.063 / +0.539 / +0.817 ns
     - +0.018 / +0.502 / +0.788 ns
   * - Setup, worst (``shift``, slow)
     - +15.394 ns
     - +15.413 ns
     - +15.111 ns
   * - Hold, worst (slow / typ / fast)
     - +0.054 / +0.053 / +0.001 ns
     - +0.019 / +0.023 / +0.006 ns
     - +0.058 / +0.043 / +0.021 ns
   * - Worst core pin transition at slow (limit 1.0 ns base, 0.7 ns ECO)
     - 46 pins over 0.7 ns (ECO round 1)
     - 0.691 ns (``place18812/A``)
     - 0.678 ns
   * - Touched instances (own check)
     - 
     - 254 of 64,840 (0.39%): 144 added, 110 resized, 0 moved, 0 removed
     - 210 of 61,866 (0.34%)
   * - Hold buffers (own check)
     - 0.60% (limit 6%)
     - 0.60% (limit 8%)
     - 0.63% (limit 8%)
   * - Standard cells, placed instances
     - 0.9956 mm2, 64,840
     - 0.9978 mm2, 64,984
     - 0.9575 mm2, 61,977
   * - Clock latency / skew / port skew (slow)
     - 3.66 / 0.50 / 0.230 ns
     - 3.66 / 0.52 / 0.244 ns
     - 3.74 / 0.49 / 0.197 ns
   * - Clock-pin slew at typical, registers
     - 76.6 ps
     - 74.6 ps
     - 74.5 ps
   * - Wire, vias
     - 4,885,190 um, 409,651
     - 4,879,546 um, 409,639
     - 
   * - IR drop (VDD) / power on the workload
     - 0.678% / 39.81 mW
     - 0.679% / 39.81 mW (clock tree 20.14 mW)
     - 0.617% / 37.81 mW

Views
-----

``make views views-clock REVISION=eco`` built the ECO revision's hand-off views in ``build/views/eco``, and all 14
readbacks passed. The LEF view equals the base's byte for byte. The readback's OpenSTA session on the netlist, SPEF and
SDC views reads +0.065 ns of setup at slow and +0.006 ns of hold at fast, against sign-off's +0.063 and +0.006 ns. The
base's views (``make views views-clock REVISION=base``, ``build/views/base``) also passed 14 of 14, with +0.089 ns of
setup and +0.001 ns of hold against sign-off's +0.085 and +0.001 ns.

The kit's extra DRC rules
-------------------------

The extra rules ran on r15's GDS from the start of the session, beside the ECO and the runs above:

.. code-block:: text

   signoff run signoff/krabi_rlic_drc_extra.toml --only drc --out build/signoff/drc_extra_r15 -j 4
   PASS  drc          3 of 3 items passed, 13893 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The deck item reads "ran 862 KLayout rules", and the GDS holds every shape and cell of the database. ``drc_violations``
is 0. Part 4 of the extra deck took 13,084 s of that time, and the other parts 624 to 835 s each, except part 0 at
7,267 s. The extra rules were not run on eco_r15's GDS (``signoff/krabi_rlic_eco_drc_extra.toml``). That run takes
about four hours here and was not started.

Release runs
------------

In the project's checkout, on the same builds, each with its own output folder, side by side:

.. code-block:: text

   signoff run signoff/krabi_rlic.toml --release --out build/signoff/r15_release -j 6
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS krabi_rlic: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/krabi_rlic_eco.toml -D flow_build=build/krabi_rlic -D eco_build=build/krabi_rlic_eco --release \
     --out build/signoff/eco_r15_release -j 6
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS krabi_rlic_eco: 31 passed; not applicable: rebuilt, levels, faults

Each release run compared its figures with the rows that the ``--record`` runs of r15 and eco_r15 wrote to
``runs/signoff.csv``, and checked ``lock`` against the locked limits. These are the two revisions of release 1.1. No
clean ``make signoff`` of the release commit was run.
