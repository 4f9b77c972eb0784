Krabi-RLIC design review
========================

The plan was reviewed against the requirements before design work, by reviewers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it and recomputed its budgets. A second review of the
plan followed, again by reading alone. Each finding below held for the plan as it then stood. The table gives the failing
case, its severity, the fix now in the Krabi-RLIC plan and interface, and the test or run that covers it. Bench runs are
named by their plusargs. Findings C1 to C7 come from a reading of the routed base of run r08, and D1 to D3 from a reading
of the RTL of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Context for user U (slot 0 estimates), cancel U slot 0, context for U (slot 1 estimates), cancel U slot 1, with
       every lane busy. Both context writes land before the first pass starts, so slot 0 is regenerated with slot 1's
       estimates. A write during a lane's eight-word load mixes words
     - serious
     - A pass uses the last context written before its command. The parser holds a context write header while an
       earlier pass of that user has not loaded its context
     - bench ``test=order``, ``test=reestimate`` (a context write after each user's re-estimates), message model
   * - R2
     - The demodulator streams 2,048 reads to a memory that lane 0 owns. With the demodulator ahead of the lanes the pass
       takes 18,648 cycles, over the 16,600 limit
     - serious
     - The owning lane has two reserved cycles in each eight. The demodulator waits at most one cycle
     - bench ``test=workload`` asserts the longest pass and the demodulator latency
   * - R3
     - After reset nothing supplies the 42-bit long-code state or the short-PN phase, so every cancel adds its replica
       as noise
     - serious
     - A timing command loads the states of a named slot's first chip. The block steps them, stores them per slot and
       echoes them
     - bench ``test=timing`` with a correct and a wrong state
   * - R4
     - ``rst_fe_n`` alone clears only the FIFO write pointer, so the read side sees 11 entries in an 8-entry FIFO and every
       later chip shifts by half a chip. ``rst_core_n`` alone lets the write side accept samples behind a reset core
     - serious
     - Either reset clears both halves of the ingress. Nothing is written until the next subframe start, which lands in
       memory 0, and an interrupted slot never becomes ready
     - bench ``test=reset_fe``, ``test=reset_core``, ``test=reset_both``, and ``test=reset_release`` for an access in
       the first cycle after each reset from a random start state
   * - R5
     - The tree was planned to 0.7 ns of clock slew at slow, but sign-off allows 150 ps at typical on every clock pin, and
       the ECO freezes the tree
     - serious
     - Every clock pin at most 150 ps at typical, memory clock pins and gate outputs included. Each clock gate drives a
       buffer
     - own clock-slew script on the final layout at every corner and mode
   * - R6
     - The ECO configuration includes the base limits with 1.0 ns of maximum transition, so a 0.9 ns net passes ECO
       sign-off
     - serious
     - The ECO's SDC sets 0.7 ns and 60 ps of hold uncertainty, and the base repairs data nets toward 0.7 ns
     - ECO sign-off runs eco_r15 and eco_r12b, whose electrical check holds every core pin to the ECO constraints'
       0.7 ns (worst pin 0.691 and 0.678 ns against 0.700 ns at slow); eco_r15a failed it at 0.712 ns; runs eco_r09
       and eco_r12 before them
   * - R7
     - Port budgets were computed without the 0.35 ns setup uncertainty
     - minor
     - Restated as 5.01, 6.71 and 30.51 ns
     - sign-off timing in ``func`` at the slow corner
   * - R8
     - Choosing ``NUM_LANES`` by cell count could take a third lane to reach a size, or one lane if buffers are counted
     - minor
     - The count is of logic cells, buffers and ties aside. A third lane adds throughput that the customer accepts
     - first synthesis run record
   * - S1
     - Cancel A arrives before A's symbols, a context write for A follows and the decoder has filled all four regions.
       If the cancel waits for symbols, the held context write stops the command link and no region is ever freed
     - serious
     - Symbol packets carry the user. A region becomes valid at its last word and is released by the release bit of the
       user's last cancel, whether done, fenced or refused. A cancel with no valid region is refused with reason 2
     - bench ``test=order``, ``test=cancel`` (all four regions held, released by each kind of cancel end and taken
       again), message model
   * - S2
     - ``rst_fe_n`` clears the core half of the ingress asynchronously, so its write request, address and data change
       at any point of the ``clk_core`` cycle and can upset the arbiter or a memory's inputs
     - serious
     - The front-end reset enters ``clk_core`` through a synchronizer and clears the core half synchronously, one cycle
       before a cleared write pointer can be seen. The minimum reset length covers this
     - bench ``test=reset_fe``, sign-off crossings check
   * - S3
     - A finger delayed by 20 chips needs chips before the slot's first chip, but only the states at chip 0 are stored,
       so the first chips of every slot are cancelled wrongly
     - serious
     - The lane steps the code registers back 33 chips and takes the previous slot's symbols from the same slice. Chips
       outside the subframe contribute nothing
     - bench ``test=cancel``
   * - S4
     - A pass queued behind another on the same memory survives the fence when the ring returns, and runs on the next
       subframe's samples
     - serious
     - When a memory becomes filling, every queued command that names it is marked fenced and reported in queue order
     - bench ``test=fence``, cycle model
   * - S5
     - After ``rst_fe_n`` alone the ready slots lose their stored code states, and new slots become ready with cleared
       generators
     - serious
     - The slot table is reset only by ``rst_core_n``. The ingress reports its reset on the status link and no slot
       becomes ready until a new timing command has taken effect
     - bench ``test=reset_fe``
   * - S6
     - A timing command delayed past its slot loads the codes one slot late, and its echo still matches what was sent
     - serious
     - The timing command names its ring memory and is refused with reason 4 unless that memory is the next to fill. The
       echo names the memory that received the states
     - bench ``test=timing``
   * - C1
     - The routed base of run r08 passed sign-off with the stock tree builder's tree: register skew 1.59 ns at slow,
       four ring memories outside the 0.5 to 0.8 ns clock lead, and no trunk or taps as the plan describes
     - serious
     - The tree is the plan's trunk with a tap above each ring memory and one at the north-west memories, with leaves
       per tap and per clock gate and branches balanced by mean arrival (r09: skew 0.72 ns). After routing, the
       branches and memory clocks are balanced again on the extraction, and early port and slice registers get
       buffers of their own. Run r12 meets the port register window (-0.206 / +0.103 ns), every memory lead
       (0.559 to 0.709 ns), the tree's slew (0.125 ns at typical) and the skew aim (0.508 ns); insertion stays at
       3.99 ns against the 2.5 ns aim, which the west clock pin and the 6 mm trunk rule out
     - runs r08 to r12, ``make own-clock-tree``, ``own-clock-slew``
   * - C2
     - The arbiter sits 1.25 mm west of the ring row's centre, so the farthest memory is 4.0 mm from it, not the plan's
       3.3 mm
     - minor
     - None needed: the paths into the ring memories keep 4.5 ns or more of slack at placement, and two fenced
       placements stopped the tools. The plan states the measured placement
     - run r09 record, ``make unit-picture``
   * - C3
     - IR drop was judged with the grid fed at every TopMetal2 pin, which shows little
     - serious
     - The grid is fed at both ends of each TopMetal2 strap, where the chip's grid can reach it. The drop is 0.60%
       per rail, and 2.25% with the east ends alone, so both edges must be fed
     - sign-off ``ir`` in run r09, ``own-power-sources``
   * - C4
     - The kit's extra DRC rules had never been run
     - minor
     - Run with their own output folders on r09's GDS, on both GDS of release 1.0 and on r15's GDS, with no marker in
       any rule set
     - runs r09, r12 and eco_r15 records, release 1.0 record
   * - C5
     - The timing exceptions had no table of the endpoints that each reaches
     - minor
     - The plan's timing section lists each exception, its reason and its endpoints in both modes
     - ``make exception-endpoints``
   * - C6
     - The second stepping's size was not known before the ECO
     - minor
     - The base repairs data nets toward 0.7 ns. The endpoints under 0.02 ns of hold and the nets over 0.7 ns are
       counted on the base of record, in sessions that read the parasitics before the constraints
     - ``make stepping-size``, runs r09 and r12 records
   * - C7
     - The run records showed no worst path per mode and corner
     - minor
     - Each run record from r09 on shows sign-off's worst setup and hold path in each mode and corner
     - ``scripts/signoff_paths.py``, run r09 record
   * - D1
     - A timing echo that waits for the status link across a slot start reports the slot registers' states, stepped by
       the chips since or replaced by a later timing command's
     - serious
     - Each entry of the ingress's status queue keeps its command's states, and an echo leaves the queue after its
       second word
     - bench ``test=timing`` (an echo held across the two slot starts after its own, and one across a later timing
       command's load)
   * - D2
     - Timing commands refused while the status link is held overflow the ingress's four-entry status queue, and the
       refusals beyond it are lost
     - serious
     - The last word of a timing command waits while the queue has no room for its status word. One entry is kept for
       a waiting command's echo and one for a pending ingress reset word, so no status word is dropped
     - bench ``test=timing`` (fourteen refusals and an echo behind a held status link)
   * - D3
     - ``rst_core_n`` asserted between clock edges clears the registers that drive a memory's enable, write enable,
       address and data inside the macro's setup and hold window, so a context write in progress can land on another
       user's context
     - serious
     - The core reset asserts at a rising edge of ``clk_core`` through its synchronizer, and the registers behind every
       memory's inputs clear synchronously. The port handshakes drop at once through a second synchronizer
     - bench ``test=reset_core`` (six resets inside a context write) with the memory wrappers' assertion that their
       inputs change only at a rising edge, ``test=reset_both``, ``test=reset_release``
