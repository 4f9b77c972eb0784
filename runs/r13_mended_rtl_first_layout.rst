r13 First layout of the RTL with findings D1 to D3 mended (failed)
==================================================================

Run r13 is the first layout of the RTL of commit d874ad1, which mends the design review's findings D1 to D3 (ingress
status queue and core reset), with the flow of commit d71f821 (``make gds THREADS=8`` from synthesis). It failed
sign-off on three items and was followed by r14. Its stages up to scan insertion are the same, byte for byte, as r14's.

Stopped in the tree stage
-------------------------

The first attempt, with the flow of release 1.0, stopped in the clock tree stage:

.. code-block:: text

   clock slew hung round 0: 2 nets over 0.14 ns
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 581 EST-0104

``tune_memory_clocks`` rewires the memories' clock buffers through the database, and the resizer's ``insert_buffer``
in the next slew pass then refused to run; an ``estimate_parasitics -placement`` before it did not clear the state.
Release 1.0's netlist had left no slow net for that pass. The tree pass also ended with seven slow nets: each had a
``sg13g2_buf_16`` driving sixteen or seventeen buffers of one tap, and a new buffer for all of them repeated the load.
Commit d71f821 puts the slew buffers in through the database, as the post-route stage already did, and splits a group
at eight pins, the cells' fanout limit. The tree pass then ended with two slow nets, each a single pin.

Post-route repair
-----------------

The post-route stage took 4,580 s in five rounds. The clock trims of round 3 added 119 buffers over 75 nets (r12:
50), and one port register stayed late in every round:

.. code-block:: text

   clock window misses before round 1: 5 port registers -0.516 to +0.627 ns; ...
   clock window misses before round 4: 1 port registers -0.226 to +0.560 ns
   clock window misses before round 5: 2 port registers -0.213 to +0.547 ns; g_ring\[4\].u_ring.u_macro lead 0.569 to 0.740 ns
   every net with two pins or more has a wire

The register is ``u_sym_stage.pending_data[55]``. Its leaf, ``clknet_leaf_89_clock_tap_1_1_regs``, lies behind five
``sg13g2_buf_16`` that the tree stage's slew pass had strung in five rounds ahead of
``clkbuf_3_7_0_clock_tap_1_1_regs``, one a round, each about 0.1 ns. The pin that they drove stayed just over the
0.14 ns aim whatever the distance, so each round's buffer repeated the last. A trim can only delay a register, so the
post-route stage could not pull that branch back.

Sign-off
--------

``signoff run signoff/krabi_rlic.toml --out build/signoff/r13 -j 5`` failed three checks, the die area goal and the
record of release 1.0's figures:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_context.u_macro/A_DOUT[42] 73.4 fF (at most 64)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.003707 ns (at least 0), scan_in[0] to g_ring[0].u_ring_port.rdata[0]$_DFF_P_/SCD; 1 of 13705 endpoints miss, by 0.003707 ns in all
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.66351 ns (at most 0.5), u_sym_stage.pending_data[55]$_DFFE_PP_/CLK at 4.422, mean 3.759; 13 of 537 port registers over
   FAIL  goals        1 of 2 items passed
           fail die_area_um2: 1.0189e+07 (at most 1.014e+07)
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF FAIL krabi_rlic (not signed off): 25 passed; failed: slack, clocks, electrical, goals, record; not applicable: frozen, rebuilt, levels, faults

* The context memory's ``A_DOUT[42]`` net spans 246 um, under the 250 um at which the post-route stage buffers a
  memory output, and its route extracted to 73.4 fF.
* The flow's last figure was +0.080 ns of setup at slow. The port delays take their reference register from the
  clock arrivals when the constraints are read, and the post-route stage read them once, before its rounds. Sign-off
  reads them on the final extraction and took ``g_ring[3].u_ring_port.rdata[32]``, whose clock a round-3 trim had
  delayed, as the reference of the scan inputs. Read again on the routed r13 with the placement estimate, the same
  constraints put ``scan_in[0]`` at -0.17 ns.
* The port skew is the late register above.
* The floorplan sized the core from the synthesized cells, which the mends raised from 97,786 to 102,500 (4.8%), so the
  core grew from 407 to 410 rows and the die from 10.115 to 10.189 mm2. The limit of 10.14 mm2 is the outline fixed at
  RTL freeze.
* The record check failed on the cell area (999,650 um2 against 955,766), the synthesized cells, the power (40.22 mW
  against 37.82) and the excepted endpoints (3,920 against 3,898), all from the new RTL.

The bench, gate-level simulation (24 of 24), equivalence, crossings, DRC and LVS passed.

Fixes
-----

* Commit 7b0f686: the tree stage's slew pass puts no buffer behind one of its own.
* Commit 97931a8: the post-route stage buffers each memory output whose net spans more than 200 um.
* Commit bbb8f91: the post-route stage reads the constraints again on each round's extraction.
* Commit 4260e48: the floorplan keeps the outline of release 1.0, 407 rows, which the plan fixes at RTL freeze.

Run r14 built the first three fixes into ``build/r14`` from synthesis. Its synthesis netlist equalled r13's byte for
byte, and its tree stage left four single-pin slew nets with one buffer each and no chain. It was stopped in the first
round of its post-route stage once r13's sign-off showed the die over the limit, since its floorplan was r13's. Run r15
has all four fixes.
