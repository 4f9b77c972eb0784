r09 Planned clock tree, balanced on the placement estimate
==========================================================

Run r08 passed sign-off with the stock tree builder's tree, but its leaves reached the registers between 3.20 and
4.79 ns at slow (skew 1.59 ns), and four ring memories missed the 0.5 to 0.8 ns clock lead over their port slices. This
run replaces the tree with the plan's (the plan, Clock tree): a trunk of ``sg13g2_buf_16`` from the west pin to the
middle of the ring row, split by halves into a tap above each ring memory and one below the context and symbol
memories, leaves built per tap and per clock gate, and branches balanced by their mean arrival on the placement
estimate. ``clk_fe`` gets its own trunk to the ingress at the centre channel. The stages up to scan stitching are the
same as r05's (a clean rebuild in ``build/r09`` gave a scan database equal byte for byte to r05's), and the stages from
the tree on were built by ``make BUILD=build/r09 gds`` at eight threads from commit 11a6b8d.

Placement of the arbiter and the lane
-------------------------------------

Run r08 has the lane at the middle of the band (centroid at x = 2,875 um) and the arbiter west of it (1,993 um),
against the ring row's centre at 3,240 um (``make unit-picture``, ``doc/images/units_r08.png``). Two placements
with the arbiter and the lane fenced at the middle of the band (a region of 940 x 650 um centred on the ring row,
holding their 21,390 cells by name and connectivity) were tried on r05's power grid database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Fence, timing-driven global placement
     - stopped in the placer's virtual repair: ``[CRITICAL RSZ-2008] buffering pin _108019_/Y: wire step options
       empty``
   * - Fence, global placement without timing
     - repair added 16,551 buffers, of which 664 could not be legalized: ``[ERROR DPL-0036] Detailed placement
       failed.`` (664 placement failures)

Neither reached a legal placement, so no slack comparison at placement exists for the fence. Without it (r05, detailed
placement with repair), the worst setup slack into ring 0's inputs is +5.67 ns and into ring 7's +4.71 ns, against
+1.29 ns for the whole design, so the distance from the arbiter to the far memories does not bind. The placer's choice
is kept, and the plan says so.

Clock tree
----------

.. list-table:: Tree stage, slow corner on the placement estimate
   :header-rows: 1

   * - Step
     - Result
   * - Trunk and taps
     - 4 trunk buffers to the middle, 2 on each half, 1 on each pair, 1 on each tap; tap sinks from 2 (rings 5 to 7: the
       slice's clock gate and one register) to 1,166 (ring 1)
   * - Leaves
     - 5,820 registers from 2.635 to 3.865 ns (skew 1.230 ns, mean 3.344 ns)
   * - Branch balance, 12 rounds
     - 122 balancing buffers; 3.654 to 4.121 ns (skew 0.467 ns, mean 3.920 ns)
   * - Memory clocks
     - leads 0.60 to 0.71 ns over the port slices (context and symbol memories over their 64 nearest registers)
   * - After timing repair
     - setup +0.167 ns at slow, hold -0.057 ns at slow and -0.089 ns at fast (repaired after routing)

Global routing had no overflow and setup +0.174 ns. Detailed routing ended with 0 violations. The post-route repair
took two rounds (69 misses, then 5) and left setup +0.166 ns at slow and hold +0.025 ns at fast on the flow's
extraction.

A first build of this tree (same commit but one) named each trunk buffer like the net that it drives. The post-route
stage then read ``[WARNING STA-1652] ... pin clock_fe_trunk_4:24 not found`` for the trunk's SPEF nodes, since SPEF
reads ``net:index`` as an instance pin when an instance has the net's name, and the trunk nets lost their extracted
wire. The buffers now have names of their own (commit 11a6b8d), and the stage reads no such warning.

Sign-off
--------

``signoff run signoff/krabi_rlic.toml -D flow_build=build/r09 --record -j 10`` printed ``SIGNOFF PASS krabi_rlic:
29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with the grid fed at both ends of each TopMetal2
strap.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Setup, worst (``func``, slow)
     - +0.136 ns
     - +0.163 ns
   * - Hold, worst (fast)
     - +0.055 ns
     - +0.046 ns
   * - Clock latency / skew (sign-off)
     - 3.43 / 1.58 ns
     - 3.59 / 0.71 ns
   * - Port register skew (sign-off)
     - 0.576 ns
     - 0.350 ns
   * - Clock-pin slew at typical, registers
     - 71.9 ps
     - 61.6 ps
   * - Standard cells, instances
     - 0.9498 mm2, 61,348
     - 0.9540 mm2, 61,690
   * - Power on the workload (clock tree)
     - 35.75 mW
     - 37.14 mW (18.63 mW)
   * - IR drop, fed at both strap ends
     - 0.598% (``--only power,ir``)
     - 0.603%
   * - Wire length
     - 4.87 m
     - 4.82 m

Own clock-tree check
--------------------

.. list-table:: ``make own-clock-tree-slow`` on sign-off's parasitics, slow corner, without derates
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - ``clk_core`` registers, min / mean / max
     - 3.198 / 3.461 / 4.787 ns
     - 3.258 / 3.619 / 3.978 ns
   * - Register skew (aim 0.6 ns)
     - 1.589 ns
     - 0.719 ns
   * - Port registers about their mean (limit 0.3 ns)
     - -0.197 / +0.077 ns
     - -0.382 / +0.162 ns (fail)
   * - Ring memory leads (0.5 to 0.8 ns)
     - rings 2, 3, 6 and 7 out (0.27 to 1.86 ns)
     - rings 0 and 1 out (up to 0.900 and 0.908 ns), ring 2 out (0.452 ns)

.. list-table:: Registers by nearest tap, slow, sign-off's parasitics (ns)
   :header-rows: 1

   * - Tap
     - r08 min / mean / max
     - r09 min / mean / max
   * - ring 0
     - 3.397 / 3.498 / 3.683
     - 3.460 / 3.814 / 3.935
   * - ring 1
     - 3.255 / 3.435 / 3.658
     - 3.418 / 3.904 / 3.978
   * - ring 2
     - 3.206 / 3.444 / 3.656
     - 3.335 / 3.521 / 3.701
   * - ring 3
     - 3.234 / 3.506 / 3.805
     - 3.258 / 3.518 / 3.687
   * - ring 4
     - 3.198 / 3.428 / 3.772
     - 3.291 / 3.472 / 3.575
   * - ring 5
     - 3.652 / 3.657 / 3.700
     - 3.391 / 3.536 / 3.549
   * - ring 6
     - 3.662 / 3.681 / 4.787
     - 3.597 / 3.628 / 3.636
   * - ring 7
     - 3.509 / 3.525 / 4.125
     - 3.458 / 3.607 / 3.613
   * - north-west
     - 3.360 / 3.435 / 3.641
     - 3.445 / 3.503 / 3.977

The tree halves the skew, but the balance made on the estimate does not hold once extracted: the branches under
taps 2 to 4 arrive about 0.35 ns ahead of those under taps 0 and 1, where the estimate had them within 0.1 ns. The
arbiter's port registers hang on the early taps, and rings 0 and 1 see their slices late against their memories. The
insertion delay stays near 3.6 ns: the trunk takes about 2.1 ns at slow to reach a tap (eight ``sg13g2_buf_16`` over
about 6 mm of wire, and the clock port's own drive), so the aim of 2.5 ns is out of reach for a tree rooted at the west
edge. The next run balances the branches and the memory clocks on the extraction itself, after routing.

Worst paths
-----------

Sign-off's own reports (``python3 scripts/signoff_paths.py build/signoff/r09``) give these worst paths. The setup paths
are bound by port budgets, not by the logic: in ``func`` the worst are scan ports at the ends of a chain in ring 0's port
slice, and in ``shift`` the sample input. The hold paths all end at a memory's data input, whose hold time the early
memory clock turns into margin.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Limited by
   * - ``func``, slow, setup
     - 0.1633
     - ``g_ring[0].u_ring_port.rdata[15]$_DFF_P_``
     - ``scan_out[7]``
     - a port budget
   * - ``func``, slow, hold
     - 0.1057
     - ``u_sym_stage.pending_data[47]$_DFFE_PP_``
     - ``u_symbols.u_macro``
     - the memory's input hold (0.87 ns at slow) against its early clock
   * - ``func``, typ, setup
     - 0.6775
     - ``scan_in[7]``
     - ``g_ring[0].u_ring_port.rdata[14]$_DFF_P_``
     - a scan port's 10 ns budget at ring 0's port slice (first or last register of a chain), timed in ``func`` as well
   * - ``func``, typ, hold
     - 0.0854
     - ``u_sym_stage.pending_data[47]$_DFFE_PP_``
     - ``u_symbols.u_macro``
     - the memory's input hold (0.87 ns at slow) against its early clock
   * - ``func``, fast, setup
     - 0.9189
     - ``scan_in[7]``
     - ``g_ring[0].u_ring_port.rdata[14]$_DFF_P_``
     - a scan port's 10 ns budget at ring 0's port slice (first or last register of a chain), timed in ``func`` as well
   * - ``func``, fast, hold
     - 0.0464
     - ``u_parser.main_data[43]$_DFFE_PN0P_``
     - ``u_context.u_macro``
     - the memory's input hold (0.87 ns at slow) against its early clock
   * - ``shift``, slow, setup
     - 15.3495
     - ``fe_valid``
     - ``u_ingress.fe_sample_data[31]$_DFFE_PP_``
     - the sample input's 20 ns budget at the 40 ns shift period; nothing in shift is close
   * - ``shift``, slow, hold
     - 0.1056
     - ``u_sym_stage.pending_data[47]$_DFFE_PP_``
     - ``u_symbols.u_macro``
     - as in ``func``, a memory's input hold against its early clock
   * - ``shift``, typ, setup
     - 17.0385
     - ``fe_valid``
     - ``u_ingress.fe_sample_data[21]$_DFFE_PP_``
     - the sample input's 20 ns budget at the 40 ns shift period; nothing in shift is close
   * - ``shift``, typ, hold
     - 0.0854
     - ``u_sym_stage.pending_data[47]$_DFFE_PP_``
     - ``u_symbols.u_macro``
     - as in ``func``, a memory's input hold against its early clock
   * - ``shift``, fast, setup
     - 18.0192
     - ``fe_valid``
     - ``u_ingress.fe_sample_data[21]$_DFFE_PP_``
     - the sample input's 20 ns budget at the 40 ns shift period; nothing in shift is close
   * - ``shift``, fast, hold
     - 0.0464
     - ``u_parser.main_data[43]$_DFFE_PN0P_``
     - ``u_context.u_macro``
     - as in ``func``, a memory's input hold against its early clock

The ``func`` slow setup path, in the tool's lines with the clock tree shortened:

.. code-block:: text

       Startpoint: g_ring[0].u_ring_port.rdata[15]$_DFF_P_
                   (rising edge-triggered flip-flop clocked by clk_core)
       Endpoint: scan_out[7] (output port clocked by clk_core)
       Path Group: clk_core
       Path Type: max
       Fanout       Cap      Slew     Delay      Time   Description
       -------------------------------------------------------------------------------------
                                     0.0000    0.0000   clock clk_core (rise edge)
                                     0.0000    0.0000   clock source latency
          ... 20 clock tree lines
            1   11.4672    0.0898    0.1905    3.0975 ^ g_ring[0].u_ring_port.u_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
          ... 4 clock tree lines
                           0.0334    0.0021    3.7068 ^ g_ring[0].u_ring_port.rdata[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
            2  155.7477    0.5091    0.7150    4.4218 ^ g_ring[0].u_ring_port.rdata[15]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
            1   48.1684    0.1145    0.3905    4.8123 ^ scan_out_7__tap/X (sg13g2_buf_4)
            1   21.2883    0.0604    0.2046    5.0170 ^ scan_out_7__buffer/X (sg13g2_buf_4)
                           0.0604    0.0010    5.0180 ^ scan_out[7] (out)
                                               5.0180   data arrival time
                                    11.7640   11.7640   clock clk_core (rise edge)
                                     0.0000   11.7640   clock source latency
          ... 25 clock tree lines
                           0.0329    0.0003   15.5312 ^ u_arbiter.start_long_code[29]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                    -0.3500   15.1812   clock uncertainty
                                     0.0000   15.1812   clock reconvergence pessimism
                                   -10.0000    5.1812   output external delay
                                               5.1812   data required time
       -------------------------------------------------------------------------------------
                                               5.1812   data required time
                                              -5.0180   data arrival time
       -------------------------------------------------------------------------------------
                                               0.1633   slack (MET)

Second stepping's size and extra DRC rules
------------------------------------------

``make stepping-size`` on r09 with sign-off's parasitics, one corner a session: no endpoint has less than 0.02 ns of
hold slack at any corner in either mode, so none fails at the second stepping's 60 ps. Twenty-four nets exceed 0.7 ns
at slow in both modes (worst ``place18073/A`` at 0.825 ns), none at typical or fast. Setup slack on those nets' paths
was not reported.

The kit's extra DRC rules were started on r09's GDS (``signoff/krabi_rlic_drc_extra.toml``, ``--only drc``, own output
folder). The main rule sets passed with no marker; the extra deck runs flat on one thread and had not ended when this
record was written, so its result is not known. A run on r08's GDS stopped before its extra deck ended.
