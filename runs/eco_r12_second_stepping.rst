eco_r12 Second stepping ECO on run r12
======================================

The second stepping's ECO (``eco/eco.tcl``, unchanged since commit 0e04aa4, and the ECO constraints that a make rule
writes from the base's, differing in the 60 ps hold uncertainty and the 0.7 ns maximum transition alone) was taken on
the new base of record, r12. The script reads r12's final database and sign-off's slow and fast extraction of it, holds
the clock tree ``dont_touch``, repairs transition, capacitance and hold at both corners with scan enable and test mode
left free, legalizes with every unchanged cell locked, routes again along the kept global routes, repairs antennas and
fills, and repeats on its own extraction while a miss remains.

Run: ``make eco-gds BASE_ODB=build/r12/6_final.odb BASE_PARASITICS='build/signoff/r12/parasitics/%.spef'
ECO_BUILD=build/eco_r12 THREADS=8`` (2,834 s).

.. code-block:: text

   misses before round 1: 28
   misses before round 2: 4
   misses before round 3: 4
   misses before round 4: 0

Rounds 2 and 3 each left three pins at 0.71 to 0.84 ns against 0.7 ns at slow (``output262/A``, ``place23103/X``,
then ``_143100_/A2``, ``place18750/A``, ``_110695_/Y``) and one hold endpoint at 0.00 to 0.01 ns
(``g_ring[0].u_ring_port.rdata[14]$_DFF_P_/SCD`` from ``scan_in[7]``); the next round repaired them.

Sign-off: ``signoff run signoff/krabi_rlic_eco.toml -D flow_build=build/r12 -D eco_build=build/eco_r12 --out
build/signoff/eco_r12 -j 8 --record`` printed ``SIGNOFF PASS krabi_rlic_eco: 30 passed; not applicable: rebuilt,
levels, faults, record``. Its ``frozen`` check found the clock tree, logic, ports, pins, pin order and outline
unchanged (6 of 6), and its electrical check holds every core pin to the ECO constraints' 0.7 ns (worst ``_171135_/A``
at 0.6914 ns at slow), so design review item R6 is covered by this run as it was by eco_r09.

.. list-table:: Before and after (sign-off figures unless marked)
   :header-rows: 1

   * - Figure
     - Base r12 (40 ps, 1.0 ns)
     - ECO eco_r12 (60 ps, 0.7 ns)
   * - Setup, worst (``func``, slow / typ / fast)
     - +0.128 / +0.622 / +0.872 ns
     - +0.121 / +0.629 / +0.878 ns
   * - Setup, worst (``shift``, slow)
     - +15.235 ns
     - +15.256 ns
   * - Hold, worst (slow / typ / fast)
     - +0.103 / +0.084 / +0.062 ns
     - +0.083 / +0.065 / +0.037 ns
   * - Nets over 0.7 ns at slow
     - 12 (``make stepping-size`` on the base)
     - none, worst pin 0.691 ns
   * - Hold endpoints under 0.02 ns, any corner and mode (base, at 40 ps)
     - 0
     - 
   * - Touched instances (own check, ``scripts/eco_changes.py``)
     - 
     - 210 of 61,866 (0.34%): 115 added, 95 resized, 0 moved, 0 removed; no flop added, no clock-tree cell (2,377
       traced) or macro changed
   * - Hold buffers (own check)
     - 0.63% (limit 6%)
     - 0.62% (limit 8%)
   * - Standard cells, placed instances
     - 0.9558 mm2, 61,866
     - 0.9575 mm2, 61,981
   * - Clock latency / skew / port skew (sign-off)
     - 3.75 / 0.50 / 0.204 ns
     - 3.74 / 0.51 / 0.205 ns
   * - IR drop (VDD) / power
     - 0.606% / 37.31 mW
     - 0.606% / 37.31 mW

The hold-buffer share is of the standard-cell area and counts the delay cells and the buffers that hold repair named;
the ECO's cells are mostly transition buffers and resized drivers, so the share falls slightly as the area grows.

Own checks on the ECO database and sign-off's extraction of it (``make own-checks REVISION=eco OWN=build/eco_r12/own
HOLD_LIMIT_PCT=8`` with ``FINAL_*``, ``PARASITICS`` and ``VIEWS`` naming the ECO, and ``make eco-own-checks``): every one
passed. Four-state simulation, scan shift through all nine chains of the ECO netlist, clock-pin slew at every corner and
mode (worst 0.125 ns at typical, ``clock_tap_6_buffer_1/A``), clock tree at every corner (port registers -0.202 /
+0.102 ns about their mean, ring memory leads 0.562 to 0.710 ns, register skew 0.518 ns at slow), utilization 52.2%,
hold buffers, supply feed points, touched count and hold-buffer share.

Release runs
------------

With ``signoff/pending`` empty, ``signoff run --release`` ran on both revisions, each with its own output folder:

.. code-block:: text

   signoff run signoff/krabi_rlic.toml -D flow_build=build/r12 --release --out build/signoff/r12_release -j 6
   SIGNOFF PASS krabi_rlic: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/krabi_rlic_eco.toml -D flow_build=build/r12 -D eco_build=build/eco_r12 --release \
     --out build/signoff/eco_r12_release -j 6
   SIGNOFF PASS krabi_rlic_eco: 31 passed; not applicable: rebuilt, levels, faults

Each includes ``record`` (16 of 16), the comparison of the run's figures with those recorded in ``runs/signoff.csv``.

Views
-----

``make views REVISION=eco`` with the same variables built the ECO revision's hand-off views in ``build/views/eco_r12``
(GDS, LEF, six Liberty views, netlist, three SPEFs, two SDCs with 60 ps and 0.7 ns, pin order), and every one of the 14
readbacks passed. The readback's own OpenSTA session on the netlist and SPEF views reads a worst hold slack of
-0.015 ns at fast (``scan_in[7]`` to ``g_ring[0].u_ring_port.rdata[14]$_DFF_P_/SCD``) where sign-off reads +0.037 ns
on the same layout; on the base it reads +0.013 ns against sign-off's +0.062 ns. The readback judges only that the
views read and time, and passes; the difference of about 50 ps at the scan input is listed as a weakness in the
integration notes, since a chip flow that reads these views as written would see that path miss by 15 ps.

Reproduction
------------

In the fresh clone whose clean ``make gds`` rebuilt r12, ``make eco-gds BASE_ODB=build/krabi_rlic/6_final.odb
BASE_PARASITICS=<r12 sign-off's extraction> ECO_BUILD=build/eco_clean THREADS=8`` rebuilt the ECO (3,162 s). Its
``6_final.odb`` and ``6_final.def`` equal eco_r12's byte for byte, and its GDS equals eco_r12's except for the date
records. The clean base took r12's sign-off extraction, since its database is r12's byte for byte; no sign-off run was
made on the clean builds themselves.
