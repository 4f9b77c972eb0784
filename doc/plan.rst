Krabi-RLIC plan
===============

Krabi-RLIC is the reverse-link interference canceller of an EV-DO base-station modem, one instance per sector. Samples
of two receive antennas arrive at twice the 1.2288 Mcps chip rate and are stored in a ring of eight slot memories, which
holds the subframe arriving and the subframe being processed. For each user that the decoder has decoded, a lane
regenerates the user's received signal from its re-encoded symbols, codes and channel estimates, and subtracts it from a
stored slot. The demodulator then reads the residual, in which weaker users can be decoded. A re-estimator correlates the
residual with a user's pilot and returns new channel estimates.

The block is one flat design, ``krabi_rlic``, in IHP SG13G2 at 85 MHz. This plan is its specification together with the
Krabi-RLIC interface, which gives everything seen at the ports. Here are the units, memories, clocks, floorplan and the
budgets derived from them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Module
     - Function
     - Storage
   * - ``rlic_ingress``
     - Takes half-chip samples on ``clk_fe``, crosses them to ``clk_core`` through an asynchronous FIFO, packs each chip
       into a 64-bit word and writes it to the filling slot. Steps the code generators once a chip and reports their
       states at each slot start
     - 8-entry FIFO in flops, code generators
   * - ``rlic_cmd_parser``
     - Parses controller packets, writes user context, forwards timing commands, queues cancel and re-estimate commands
       and holds a context write behind an earlier pass of the same user
     - context memory, pass queue, per-user count of queued passes
   * - ``rlic_sym_stage``
     - Packs two 32-bit symbol words into one 64-bit word, allocates and releases the four symbol regions
     - symbol memory, region table
   * - ``rlic_lane``
     - Regenerates one user in one slot and subtracts it by read-modify-write with saturation. ``NUM_LANES`` copies
     - delay line of spread chips
   * - ``rlic_arbiter``
     - Tracks slot states, issues the queue head in order, fences passes, grants each ring memory once a cycle and serves
       the demodulator
     - slot table with stored code states, ownership
   * - ``rlic_ring_port``
     - One per ring memory, beside its pin face. Read capture register
     - 64-bit register
   * - ``rlic_reest``
     - Correlates the residual with a user's pilot per finger, antenna and half slot
     - 16 complex accumulators
   * - ``rlic_status``
     - Merges the units' status packets onto the status link
     - output register
   * - ``rlic_sram_2048x64``, ``rlic_sram_512x64``
     - Wrappers of the kit's single-port memories
     -
   * - ``rlic_clock_gate``, ``rlic_sync``, ``rlic_reset_sync``
     - Wrappers of the clock gate cell, the synchronizer and the reset synchronizer
     -

``NUM_LANES`` may be 1 to 3. It is set to the value whose synthesized count of logic cells (buffers and ties aside) is
nearest 30,000. Each lane adds throughput, so the count is a choice of function that the customer allows. The first
synthesis gave 42,573 logic cells with one lane, 59,909 with two and 76,723 with three (run record r01), so ``NUM_LANES``
is 1. A lane costs about 17,000 logic cells, more than the plan's estimate, mostly in its eight multipliers and its
delay-line taps.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``g_ring[0..7].u_ring``
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 784.48 x 626.70
     - One slot of 2,048 chip words
   * - ``u_context``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Eight context words for each of 64 users
   * - ``u_symbols``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Four symbol regions of 128 words

Every write is a whole word, so ``A_BM`` is tied high. The BIST port is parked and ``A_DLY`` is tied high, as the datasheet
recommends. The memories read in one cycle. Clock to ``A_DOUT`` is 9.05 ns at the slow corner, 5.43 ns at typical and
3.35 ns at fast, from the kit's datasheet.

Pass cycle budget
-----------------

A lane spends eight cycles on each chip, one for each of four fingers at each of two half-chip phases, and the owning
lane reserves two of every eight cycles of its memory for its read and its write.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - 2,048 chips at 8 cycles
     - 16,384
   * - Context load, gain scaling, code back-stepping, delay-line preroll and pipeline drain
     - at most 116
   * - Design target, leaving 100 cycles of margin
     - 16,500
   * - Pass limit
     - 16,600

A slot lasts 141,667 core cycles, so a lane completes eight passes a slot and 34 a subframe, less the time lost at the
fences. With one lane that is eight users at four passes each, and each further lane adds as many. A re-estimate pass
reads each chip word once, so it takes 2,048 reads plus the demodulator's share of the memory.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``clk_core``
     - 11.764 ns (85 MHz)
     - 40 ns
     - every unit but the front half of the ingress
   * - ``clk_fe``
     - 50.862 ns (19.6608 MHz)
     - 40 ns
     - sample register and FIFO write side

The two clocks are asynchronous. The only crossings are the ingress FIFO, whose Gray pointers pass through
``rlic_sync``, the front-end reset into the core half of the ingress, and the reset synchronizers. The write pointer
takes three stages into ``clk_core`` and the front-end reset two, so the core half is cleared one cycle before it can see
a cleared pointer. Each domain has its own asynchronous reset, released through ``rlic_reset_sync``, which is bypassed in
test mode so that scan controls the resets. In ``clk_core`` the reset also asserts through its synchronizer. The core
registers clear after the second rising edge that follows the fall of ``rst_core_n``, and the registers that drive a
memory's enable, write enable, address or data clear synchronously at the third, so a memory's inputs never change
between edges and its contents are kept. The port handshakes
(``cmd_ready``, ``sym_ready``, ``dm_req_ready``, ``sts_valid``, ``dm_rsp_valid``) and the status merger clear at once
through a second synchronizer, whose release waits for the first.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - functional operation
   * - ``shift``
     - 1
     - 1
     - scan shift, eight chains on ``clk_core`` and one on ``clk_fe``

Clock gates use ``sg13g2_slgcp_1`` with its test enable on ``scan_en``. The ring port read registers, the lane and
re-estimator datapaths and the context registers are gated. No scan chain mixes clocks or ends on a synchronizer's first
stage.

Floorplan
---------

The block is long and narrow, wedged between the demodulator array to the north and the uplink front end to the south.
The controller, the status link, the clocks and the scan ports use the west edge.

::

                 north: sym_*                  dm_* (centre)
    +---------------------------------------------------------------------+
    |[context][symbols]                                                   |
   W| parser  symbol staging      lane 0      arbiter      re-estimator   |
    |                              ingress (clk_fe)                       |
    |  ring port slices along the whole row, each above its memory's pins |
    |[ring 0][ring 1][ring 2][ring 3] || [ring 4][ring 5][ring 6][ring 7] |
    +---------------------------------------------------------------------+
                 south: fe_* (centre channel)

The eight ring memories form one row along the south edge, flipped (``MX``) so that their pins face north into the logic
band. They stand 20 um apart, with a 60 um channel between ring 3 and ring 4 that carries the sample input north. The
channels are blocked for standard cells. The context and symbol memories stand at the north edge at the west end, with
their pins facing south. Each ring port slice is placed against its memory's pin face. The lane sits at the middle of the band
and the arbiter west of it, beside the parser and the re-estimator that it serves (run r08: lane centroid at x = 2,875 um,
arbiter at 1,993 um, against the ring row's centre at 3,240 um), so the farthest memory is about 4.0 mm from the arbiter. The
paths into the ring memories keep 4.5 ns or more of slack at placement (run r05: 5.67 ns into ring 0 and 4.55 ns into ring 7),
so the placer's choice is kept. Fencing the arbiter and the lane at the middle of the band stopped the tools twice (run
record r09). The 64-bit buses run east and west on Metal3 and Metal5,
and Metal5 also crosses the memories. Pins are placed by a script from the written pin order, on Metal3 at the west edge
and Metal2 at the north and south edges.

.. list-table:: Outline derivation
   :header-rows: 1

   * - Item
     - Value
   * - Ring memories, 8 x 784.48 x 626.70 um
     - 3.933 mm2
   * - Context and symbol memories, 2 x 784.48 x 191.34 um
     - 0.300 mm2
   * - Standard cells after scan, clock tree, repair and memory ties (estimate)
     - 0.70 mm2
   * - Core area at 52% utilization
     - 9.49 mm2
   * - Ring row, 8 x 784.48 + 6 x 20 + 60 um
     - 6,455.8 um
   * - Core, width x height
     - 6,460 x 1,470 um (4.4 to 1)

Utilization is the area of standard cells and macros over the core area, without fill and decap. The outline is fixed from
the measured cell area at RTL freeze. The first routed database (run record r03) has 0.9446 mm2 of standard cells, which
at 52% gives a core of 6,460.3 x 1,542.2 um (408 rows) and, with the flow's margins of 9.6 um and 11.34 um, a die of
6,479.5 x 1,564.9 um (10.14 mm2). The flow sized the core before placement from the synthesized cells plus a fifth, which
gave 6,460.3 x 1,538.5 um (407 rows) and 52.1% in that run, and it keeps that core and a die of 6,479.5 x 1,561.1 um
whatever the cells, reporting the starting utilization against it.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Budget at the slow corner
   * - Memory read, clock to ``A_DOUT``
     - 9.05 ns, 9.59 ns with 5% derate and full load
   * - ``A_DOUT`` to the port slice register
     - 11.764 - 0.35 - 9.59 - setup + early memory clock, about 2.3 ns
   * - Request register to grant, slot-hazard compare and the farthest memory's ``A_MEN``
     - one cycle less the early memory clock and 0.85 ns of memory setup, about 9.5 ns
   * - Port slice register to a reader 3.3 mm away, through the 8:1 read mux
     - one cycle
   * - Memory input hold (``A_DIN`` 1.05 ns slow, 0.41 ns fast)
     - met by the early memory clock, with delay cells where short
   * - Command and status ports
     - 11.764 - 6.4 - 0.35 = 5.01 ns inside the block
   * - Symbol and demodulator ports
     - 11.764 - 4.7 - 0.35 = 6.71 ns inside the block
   * - Sample input
     - 50.862 - 20 - 0.35 = 30.51 ns inside the block

Each memory's clock pin is clocked 0.5 to 0.8 ns ahead of its port slice at the slow corner. This gives the read path its
2.3 ns and turns the memory's input hold into margin.

Hold buffers stay within 6% of the standard-cell area in the base revision, about 42,000 um2 at the estimate. The memory
inputs in use are about 780 pins. One ``sg13g2_dlygate4sd3_1`` on each (16.33 um2, 0.66 ns at slow) would take 12,700 um2,
so the budget holds even where the early memory clock falls short.

Timing exceptions
~~~~~~~~~~~~~~~~~

Both modes carry the same six path exceptions and one case analysis, each with its reason written above it in the
constraints. The path exceptions cover the two clock-domain crossings of the ingress and the two reset ports, and
nothing else is cut or relaxed. Sign-off counts 14 exceptions over 3,898 endpoints in run r08. That is the six path
exceptions and the case analysis of each mode, with an endpoint counted once for each path exception that reaches it
(100 in ``func`` and 3,798 in ``shift``). The counts below were found in OpenSTA on run r08's final database with
``make exception-endpoints`` (``scripts/exception_endpoints.tcl``), and their totals agree with sign-off's.

.. list-table:: Timing exceptions and the endpoints that they reach (run r08)
   :header-rows: 1
   :widths: 24 24 26 26

   * - Constraint
     - Reason
     - ``func``
     - ``shift``
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``, 0 in ``func`` and 1 in ``shift``
     - Holds scan shift and the reset bypass off in functional mode, and on in shift mode
     - The scan enable (``SCE``) of all 6,458 scan registers, and 1,232 other input pins, at 0, and 7 input pins at 1
     - The same 6,458 register pins and the ``SCE`` of the 14 clock gates at 1, and 1,232 other input pins at 1 and 4
       at 0
   * - ``set_max_delay`` of one core period with ``-ignore_clock_latency``, from ``clk_fe`` to ``clk_core``
     - A step of the Gray write pointer reaches its synchronizer within one sample, and the FIFO word that it selects
       with it
     - 40 endpoints: the first stage of the write-pointer synchronizer (4), the registers that take a FIFO word
       (``sample_data``, ``sample_slot``, ``sample_subframe``, ``sample_lost_seen``, 35) and the first stage of the
       front-end reset's crossing into the core half (1)
     - The same 40, bounded to 40 ns
   * - ``set_max_delay`` of one core period with ``-ignore_clock_latency``, from ``clk_core`` to ``clk_fe``
     - A step of the Gray read pointer reaches its synchronizer within one sample
     - 4 endpoints: the first stage of the read-pointer synchronizer
     - The same 4, bounded to 40 ns
   * - ``set_false_path -hold`` from ``clk_fe`` to ``clk_core``
     - The clocks are asynchronous, so the crossing has no hold relation
     - The 40 endpoints of the write-pointer bound, with no hold path left
     - The same 40
   * - ``set_false_path -hold`` from ``clk_core`` to ``clk_fe``
     - As above, for the read pointer
     - The 4 endpoints of the read-pointer bound, with no hold path left
     - The same 4
   * - ``set_max_delay`` of one core period with ``-ignore_clock_latency``, from ``rst_core_n`` and ``rst_fe_n``
     - The resets assert asynchronously and are released through their synchronizers, which test mode bypasses
     - 7 endpoints: the reset pins of both flops of the port-handshake and the front-end reset synchronizers (4), the
       data pin of the core reset synchronizer's first stage (1), and the test-mode inputs of the two reset bypass
       cells, where ``test_mode`` at 0 ends the path (2)
     - 1,865 endpoints, bounded to 40 ns: the reset pin of every register with an asynchronous reset (1,373: 536 in
       the parser, 235 in the arbiter, 202 in the ingress, 138 in the status merger, 122 in the lane, 77 in the
       re-estimator, 53 in symbol staging, 8 in the ring port slices and 2 in the port-handshake synchronizer), the
       data pin of every register with a synchronous clear (489), and 3 cell inputs
   * - ``set_false_path -hold`` from ``rst_core_n`` and ``rst_fe_n``
     - An asynchronous reset has no hold relation to either clock
     - The 7 endpoints of the reset bound, with no hold path left
     - The same 1,865
   * - Path exceptions in all
     -
     - 102 endpoints, 51 of them distinct
     - 3,818 endpoints, 1,909 of them distinct

With ``test_mode`` at 0 the reset ports' bound reaches only the synchronizers. ``rst_core_n`` reaches all seven
endpoints, because either reset clears both halves of the ingress, and ``rst_fe_n`` reaches three of them: the two
flops of the front-end synchronizer and the bypass cell of the front-end reset. With ``test_mode`` at 1 the
synchronizers are bypassed and the bound applies to the reset pin of every register with an asynchronous reset and to
the data pin of every register with a synchronous clear. ``rst_core_n`` then reaches all 1,865 endpoints and
``rst_fe_n`` the 22 registers of the ingress's front half (its synchronizer, the sample and write-pointer registers and
the read-pointer synchronizer). The other 5,085 registers have no asynchronous reset, and their reset pins are tied
high. The figures are those of r15 (``make exception-endpoints``).

Power grid
----------

Metal1 carries the cell rails. Metal5 stripes cross each memory to reach its Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``), and ``VDDARRAY!`` is joined to ``VDD``. TopMetal1 carries vertical straps and TopMetal2
horizontal straps, each 2.2 um wide at a pitch of 75.6 um for each net, with ``VDD`` and ``VSS`` alternating every
37.8 um. The TopMetal2 straps run the full width of the die and are the block's supply pins.

The block owns Metal1 to TopMetal2 over its whole area, and the demodulator array and the uplink front end lie against
its north and south edges. The chip's grid can therefore join the block only at its west and east edges, where the
chip's vertical TopMetal1 straps pass the ends of the TopMetal2 straps. The block is signed off with each TopMetal2 strap
fed at its two ends and nowhere else. This is the least that a chip can offer with both edges reachable, and it takes
no credit for the TopMetal1 strap ends on the north and south edges, which the neighbours may cover.

The drop is set by the TopMetal2 straps. Half a strap is 3,240 um long and 2.2 um wide, 1,473 squares of 0.0145 ohm or
21.4 ohm, so the 20 ``VDD`` straps give 1.07 ohm for each half of the die. The rail's 29.8 mA (35.75 mW at 1.2 V),
drawn evenly along the straps and fed from both ends, drops I R / 4 = 8.0 mV (0.66%) at the middle. The static drop
limit is 3% on each of ``VDD`` and ``VSS``.

.. list-table:: Static drop on run r08's database (sign-off power and ir, typical corner, 35.75 mW)
   :header-rows: 1

   * - Feed
     - ``VDD``
     - ``VSS``
     - Worst node
   * - Both ends of every strap (signed off)
     - 7.17 mV (0.598%)
     - 7.11 mV (0.592%)
     - under the lane, ``VDD`` at (3,333.36, 1,240.35) um
   * - West ends only
     - 13.1 mV (1.088%)
     - 13.0 mV (1.081%)
     - under the lane, ``VDD`` at (3,662.16, 1,376.43) um
   * - East ends only
     - 27.0 mV (2.250%)
     - 26.5 mV (2.212%)
     - at the west end, ``VDD`` at (627.60, 1,119.39) um

The worst nodes with both ends fed lie near the middle of the die, as the estimate expects. The load is not even along
the die, because the controller and the lane draw most of the current and the ring memories to the east little of it.
Fed from the east alone, the drop reaches 2.25%, which leaves the chip's grid only 0.75%. Both edges are therefore
required. The largest current density with both ends fed is below 50% of the technology LEF's limit on every layer
(``make supply-report``).

Clock tree
----------

``clk_core`` enters at the west edge, 966.7 um above the die's lower edge. A trunk of ``sg13g2_buf_16`` runs from the pin at
that height to the middle of the ring row and splits there by halves: into two branches that end midway along each half
of the row, then into four that end between the ring memories of a pair, then into eight taps, each at the centre of its
ring memory above the memory's port slice. Each split point lies midway between the two below it, so every tap ends the
same length of wire and the same number of buffers from the pin. A ninth tap, for the context and symbol memories and
the registers around them, hangs from the split above rings 0 and 1 and stands 30 um below their pins. Buffers on the
trunk stand at most 820 um apart, so a tap is eight buffers from the pin.

Every register and clock gate joins the nearest tap. The leaves are built under each tap and each clock gate by the
stock tree builder, with clusters of at most eight sinks (the Liberty fanout limit of the kit) and buffers at most
400 um apart, and every clock gate drives one buffer, which takes its branch. A branch is the registers under one clock
gate or under one tap's ungated leaves. Branches differ by the gate and its buffer and by the depth of their leaves, so
each branch whose mean arrival at the slow corner is more than 0.1 ns ahead of the latest gets a ``sg13g2_buf_4`` ahead of
its head, over up to twelve rounds on the placement estimate. Each memory's ``A_CLK`` is driven by its own ``sg13g2_buf_8``
beside the pin, fed from a net of its tap ahead of the leaves and moved up or down the tap's nets, or given buffers ahead
of it, until it leads its port slice by 0.5 to 0.8 ns at the slow corner (0.65 ns aimed). The context and symbol
memories lead the 64 registers nearest their clock pins.

The estimate at the tree's stage is not the layout: once extracted, run r09's taps 2 to 4 came about 0.35 ns ahead of
taps 0 and 1. The post-route repair therefore measures the tree again on each round's extraction, at the slow corner
and without the derates. In its first round, every pin of the tree over 0.17 ns of slew gets a stronger driver or a
``sg13g2_buf_16`` halfway to it. In its first two rounds, each branch is moved toward the mean register arrival by adding
or removing ``sg13g2_buf_4`` ahead of its head (about 0.13 ns each), and each ring memory's clock toward a lead of 0.65 ns
over its slice. A branch moves all of its registers, and two groups need less: the arbiter's port registers on the
ungated leaves of taps 3 and 4, and each port slice's one ungated register beside its 64 gated ones. In later rounds,
while a figure is outside its aim (port registers within 0.2 ns of their mean, leads of 0.56 to 0.74 ns), each early
register gets buffers of its own in front of its clock pin (``sg13g2_buf_1``, or ``sg13g2_buf_2`` where more than two
early registers share a net, about 0.1 ns each), shared with the early registers on its net. A memory's clock moves by
whole buffers, to the move that leaves no slice register late of the aim, since a trim can only delay.

Every clock pin, the memories' ``A_CLK`` and the clock gates' outputs included, sees at most 150 ps of slew at the
typical corner (about 0.23 ns at slow); a pass after the tree is built gives every net of the tree with a pin over
0.14 ns at slow on the estimate a stronger driver or a buffer near the slow pins. Port registers on the west and north
edges are balanced to within 0.3 ns of their mean. ``clk_fe`` enters at the west edge beside ``clk_core`` and has its own
trunk to the centre of the ingress registers at the centre channel, with leaves built there.

The trunk is the floor of the insertion delay. The east taps lie about 6 mm of wire from the west pin, and eight
buffers with their wire take about 2.1 ns at the slow corner before the leaves, the clock gates and the balancing
buffers. The aim of 2.5 ns of insertion at slow is therefore not met by this tree (run records r09 onward give the
figures), while register skew is held to the aim of 0.6 ns.

Second stepping
---------------

The second stepping raises the hold uncertainty to 60 ps and lowers the maximum transition on core nets to 0.7 ns. It
is an ECO on the routed base database, with the clock tree, the flops and the macros frozen, at most 3% of instances
touched, no flop added and setup met in both modes. Its constraints set the 60 ps and the 0.7 ns themselves. The base is
built with data nets repaired toward 0.7 ns where that is cheap, and keeps whitespace along the ring port slices for the
ECO's hold buffers, whose total stays within 8% of the standard-cell area.

Protocol models
---------------

Slot ownership, command order, fences and context writes are a main job of the block, so they were model-checked in
Murphi before the arbiter was written. ``make model`` runs both models with Rumur, outside CI, in about three and a half
minutes. Memories are numbered from the filling one, so the ring renumbers at each slot start.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Model
     - Scope
     - States
     - Time
   * - ``rlic_messages.m``
     - Messages between the controller, ingress, decoder, queue, lanes and re-estimator, at a ring of four memories, two
       lanes and the re-estimator. A message that a state doesn't expect is an error
     - 3,966,864
     - 90 s
   * - ``rlic_arbiter_cycle.m``
     - The arbiter pipeline cycle by cycle, with the slot table, ownership, the queue with its marks, the per-user hold
       counts and the region table, and only the stalls and bypasses that the interface states
     - 564,282
     - 112 s

Both check that two owners never share a memory, that no pass runs on a filling memory, that passes on one memory run
in command order, that every command gets exactly one final status word, that a pass uses the last context written
before its command, and that every command ends while the controller, ingress and decoder may stop at any point.

Variants written as the first draft of the interface read gave these counterexamples, and the rules in Krabi-RLIC
interface, Slot start and the fence, answer them.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Case
     - Counterexample
   * - v1
     - A re-estimate of the next memory to fill issues just before the slot start and reads the new slot
   * - v2
     - Two cancels of one user on two lanes, the first with the release bit, and the second uses a released region
   * - v3, c2
     - A fence that crosses a status word reaches an idle lane, or through a stale owner entry kills the lane's next pass
   * - v4, v5
     - A pass loads half of a context write, and without the hold rule review finding R1 returns
   * - v6, c3
     - A write is refused one cycle before its fence arrives, so the lane reports done with a chip missing
   * - c1, c4
     - A command that enters or reaches the head in the slot-start cycle runs on a filling memory
   * - c6
     - A region freed in the cycle its pass issues is overwritten by a new symbol packet

The first RTL blocked an owner's accesses one cycle before the fence arrived, which is case c3. It was changed so that
the block and the fence start in the same cycle.

The models leave out a second user, ingress resets, interrupted slots, the subframe jump, timing commands and code-state
validity, the demodulator, malformed packets and the status merger. The message model holds three outstanding commands
and a queue of two, and the cycle model three commands naming the filling memory and the next two. A pass makes one
write, and a context load is two words.
