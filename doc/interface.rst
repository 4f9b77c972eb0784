Krabi-RLIC interface
====================

Krabi-RLIC stores two subframes of antenna samples in eight slot memories, regenerates the signal of each decoded user
and subtracts it from the stored samples. The demodulator then reads a residual in which weaker users can be decoded.
This document gives what is seen at the ports and in the memories, in enough detail to verify the block from it. Sizes
and budgets are derived in the Krabi-RLIC plan.

Every signal is active high unless its name ends in ``_n``. Every port except the resets is sampled on the rising edge of
its clock. A transfer on a valid/ready link takes place in a cycle in which both are high. Once ``valid`` is asserted, the
sender holds it and the data until the transfer. The block's own valid outputs follow the same rule, so a ready held low
never loses a word.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - Core clock, 85 MHz
   * - ``clk_fe``
     - in
     - 
     - Front-end clock, 19.6608 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - Core reset, asserted asynchronously, released through a synchronizer
   * - ``rst_fe_n``
     - in
     - async
     - Front-end reset, asserted asynchronously, released through a synchronizer
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``, ``cmd_last``
     - in, out, in, in
     - ``clk_core``
     - Command link from the modem controller. ``cmd_last`` marks the last word of a packet
   * - ``sts_valid``, ``sts_ready``, ``sts_data[63:0]``, ``sts_last``
     - out, in, out, out
     - ``clk_core``
     - Status link to the modem controller
   * - ``sym_valid``, ``sym_ready``, ``sym_data[31:0]``, ``sym_last``
     - in, out, in, in
     - ``clk_core``
     - Re-encoded symbols from the decoder
   * - ``dm_req_valid``, ``dm_req_ready``, ``dm_req_addr[13:0]``
     - in, out, in
     - ``clk_core``
     - Demodulator read request. The address is {ring memory[2:0], chip[10:0]}
   * - ``dm_rsp_valid``, ``dm_rsp_data[63:0]``
     - out
     - ``clk_core``
     - Demodulator read response, in request order, with no backpressure
   * - ``fe_valid``, ``fe_data[31:0]``, ``fe_slot_start``, ``fe_subframe_start``
     - in
     - ``clk_fe``
     - Half-chip samples from the uplink front end
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - Scan shift enable and test mode. Both are low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk_core``
     - Scan chains of the core domain
   * - ``scan_fe_in``, ``scan_fe_out``
     - in, out
     - ``clk_fe``
     - Scan chain of the front-end domain

The scan outputs are driven low in the RTL and are connected to the chains when scan is inserted.

Sample words
------------

A half-chip sample on ``fe_data`` holds four signed 8-bit values in two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
   * - ``[7:0]``
     - antenna 0, I
   * - ``[15:8]``
     - antenna 0, Q
   * - ``[23:16]``
     - antenna 1, I
   * - ``[31:24]``
     - antenna 1, Q

A chip is two half-chip samples, phase 0 first. The ingress packs them into one 64-bit word, phase 0 in bits ``[31:0]``
and phase 1 in bits ``[63:32]``, so byte ``4p + 2a + q`` of the word is phase ``p``, antenna ``a``, component ``q`` (0 for I,
1 for Q). Chip ``n`` of a slot is stored at address ``n`` of its ring memory. The same layout is returned on
``dm_rsp_data``.

Sample input
------------

A sample is taken in each ``clk_fe`` cycle in which ``fe_valid`` is high. The nominal rate is one sample in every eight
cycles of ``clk_fe``. ``fe_slot_start`` is high with the phase-0 sample of chip 0 of a slot, and ``fe_subframe_start`` is
high with that of the first slot of a subframe, together with ``fe_slot_start``. Both are ignored while ``fe_valid`` is
low. The core side drains one sample in each ``clk_core`` cycle, so the eight-entry FIFO cannot fill while ``clk_fe`` is
at most half of ``clk_core``. A sample that meets a full FIFO is dropped and its slot is treated as interrupted.

Ring and slot states
--------------------

The ring has eight memories. A subframe of four slots occupies ring memories 0 to 3 or 4 to 7. Each ring memory is in
one of three states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - empty
     - Holds no complete slot. This is the state after ``rst_core_n``
   * - filling
     - Being written by the ingress
   * - ready
     - Holds a complete slot with valid code states. Passes may run on it

At a sample with ``fe_slot_start`` the ingress advances the ring.

* The filling memory, if any, becomes ready when exactly 2,048 chips were written to it since its slot started, no sample
  of it was dropped, and the code states were valid at its first chip. Otherwise it becomes empty.
* The next memory becomes filling. With ``fe_subframe_start`` this is memory 4 if the last filling memory was 0 to 3, and
  memory 0 otherwise. Without it, it is the memory after the last filling one, modulo 8.
* After an ingress reset, samples are dropped until the first ``fe_subframe_start``, which always starts memory 0.
* Every pass that owns the new filling memory, and every queued pass that names it, is fenced (see Passes).

A slot that has 4,096 samples is complete. Later samples before the next ``fe_slot_start`` are dropped and make the slot
interrupted. An odd sample left at a slot start is dropped and also makes the slot interrupted. A ready slot stays ready
until the ring returns to its memory, seven slots later.

Code states
-----------

The long code and the two short PN codes cannot be derived from the samples. A timing command loads them, and the ingress
steps them once a chip from then on. At each slot start it stores their states with the slot. These states belong to
chip 0 of the slot.

Each code is a Fibonacci shift register whose bit 0 is the current chip's value. One step shifts the register right and
enters the new bit at the top.

.. list-table::
   :header-rows: 1

   * - Code
     - Width
     - Feedback bit entered at the top
     - Output for chip k
   * - long code ``L``
     - 42
     - XOR of ``L[i]`` for i in {0, 1, 2, 3, 5, 6, 7, 10, 16, 17, 18, 19, 21, 22, 25, 26, 27, 31, 33, 35}
     - parity of ``L & mask``
   * - short PN I ``PI``
     - 15 + 1
     - XOR of ``PI[i]`` for i in {0, 5, 7, 8, 9, 13}
     - ``PI[0]``, or 0 when the insert flag is set
   * - short PN Q ``PQ``
     - 15 + 1
     - XOR of ``PQ[i]`` for i in {0, 3, 4, 5, 6, 10, 11, 12}
     - ``PQ[0]``, or 0 when the insert flag is set

The short PN codes have a period of 32,768 chips, one more than their registers give. Each carries an insert flag (bit 15
of its state) that adds one zero chip to the run of 14 zeros. A step with the flag clear and the register equal to
``15'h4000`` sets the flag and leaves the register alone. A step with the flag set clears it and steps the register.
Any other step only steps the register.
A step back undoes a step. A state with the flag set steps back to the same register with the flag clear, and the
register that follows ``15'h4000`` steps back to ``15'h4000`` with the flag set.

A bit value of 1 stands for -1 and 0 for +1 wherever these codes, the Walsh cover and the symbols are combined.

Command link
------------

The command link carries packets of one or more 64-bit words, the last marked by ``cmd_last``. The first word is a header
whose bits ``[63:60]`` give the opcode. Fields not listed are written as zero and are ignored.

.. list-table:: Header fields
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:60]``
     - opcode
   * - ``[59:52]``
     - tag, returned in every status word about the command
   * - ``[51:46]``
     - user, 0 to 63
   * - ``[45:43]``
     - ring memory
   * - ``[42:41]``
     - subpacket index (cancel)
   * - ``[40]``
     - release the user's symbol region after this pass (cancel)

.. list-table:: Commands
   :header-rows: 1
   :widths: 10 16 10 64

   * - Opcode
     - Command
     - Words
     - Action
   * - 1
     - context write
     - 9
     - Header with user, then the user's eight context words in order
   * - 2
     - cancel
     - 1
     - Regenerate the user in the named ring memory and subtract it
   * - 3
     - re-estimate
     - 1
     - Correlate the named ring memory with the user's pilot and return the estimates
   * - 4
     - timing
     - 2
     - Header with ring memory, ``PQ`` state in ``[31:16]`` and ``PI`` state in ``[15:0]``, then the long-code state in
       bits ``[41:0]`` of the second word

A packet whose length differs from the table, or whose opcode is not listed, is discarded up to its ``cmd_last`` and
refused with reason 3. A context write cut short has written the words before the fault, so that user's context is
undefined until it is written again.

Each word enters a two-word input buffer, and ``cmd_ready`` comes from a register, so it can't depend on the word
offered in the same cycle. A word that can't be processed yet waits at the head of the buffer, one more word may be taken
behind it, and ``cmd_ready`` then stays low until the head can go on. No word behind a waiting word is processed before it.
A word waits while

* it is a cancel or re-estimate header and the pass queue (8 entries) is full,
* it is the header of a held context write (see Context),
* it is a context data word and a lane or the re-estimator reads the context memory in that cycle,
* it would cause a refusal and the previous refusal still waits for the status link,
* it is the last word of a timing command and the ingress's status queue has no room for its echo or refusal. The queue
  holds four status words, and keeps one entry for a waiting timing command and one for a pending ingress reset word.

``cmd_ready`` is also low while the core is in reset. It is never low for a reason that only a later command could
remove.

Timing command
~~~~~~~~~~~~~~

A timing command names the ring memory whose slot will start with the given states. It is accepted when that memory is
the one that the next slot start will fill, that is the memory after the filling one, or memory 0 after an ingress reset.
Otherwise it is refused with reason 4, which also covers a slot that has already started and a command sent while the
front-end reset is in effect. The ingress judges the command at the second rising edge of ``clk_core`` after the edge
that takes its last word, if its status queue has room (see Command link), against every slot start whose memory is
filling by the edge after that. An accepted command waits until that slot starts. The ingress then loads the states,
marks the code states valid, and sends the timing echo, which carries those states however long it waits for the status
link.
A second accepted timing command replaces a waiting one, and the replaced command gets no status word. A waiting command
is discarded without a status word by an ingress reset, and is refused with reason 4 if the next slot starts in another
memory.

The code states become invalid at an ingress reset, at a dropped sample, and at a slot start after a slot that did not
have exactly 2,048 chips. Slots that start while they are invalid never become ready.

Context
-------

The context memory holds eight 64-bit words for each user, at address ``8 * user + word``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[41:0]``
     - long-code mask
   * - 0
     - ``[49:42]``
     - traffic-to-pilot gain ``t2p``, unsigned, in units of 1/64
   * - 0
     - ``[53:50]``
     - finger enable, bit ``f`` for finger ``f``
   * - 1
     - ``[8f+7:8f]``
     - delay of finger ``f`` in eighth chips, 0 to 255
   * - 2 + f
     - ``[11:0]``, ``[23:12]``
     - finger ``f`` channel estimate of antenna 0, I and Q, signed
   * - 2 + f
     - ``[35:24]``, ``[47:36]``
     - finger ``f`` channel estimate of antenna 1, I and Q, signed
   * - 6, 7
     - 
     - not used

A pass uses the context that was last written for its user before the pass's command on the link. To keep this, the
header of a context write for user U waits in the input buffer, and none of its words is written, while any earlier pass
of U has not yet loaded its context. A pass loads its context once at its start. A pass that ends before loading it (refused or fenced in the queue)
releases the hold at its end.

Symbol stream
-------------

A symbol packet is one header word and 256 data words, with ``sym_last`` on the last data word. The header holds the user
in bits ``[5:0]``, and its other bits are zero. Data word ``2k`` gives bits ``[31:0]`` of region word ``k`` and data word
``2k + 1`` its bits ``[63:32]``.

A region holds 128 words, four subpacket slices of 32 words. Bit ``b`` of slice word ``w`` is the symbol for the chips
``4 * (64 w + b)`` to ``4 * (64 w + b) + 3`` of the subframe, counted from chip 0 of its first slot. The cancel command's
subpacket index selects the slice.

The symbol memory has four regions. A header is accepted when a region is free and user U holds no region, so a second
packet for U waits until the first is released. Data words are accepted in the cycles in which ``sym_ready`` is high. The
region becomes valid for U when its last word has been written. A packet whose ``sym_last`` comes early, or is missing on
the 256th data word, frees its region, discards words up to ``sym_last`` and is refused on the status link with reason 6
and the user in its user field. ``sym_ready`` stays low until that refusal enters the status link's output buffer, so a
stalled status link holds the next header, or the words still to be discarded, and stalls the decoder.

A region is released by a cancel with the release bit when that cancel ends, whether done, fenced or refused, and once no
running pass reads the region. Only a region that is valid for the user when the cancel ends is released. A packet of
the user that is still being written is kept, and a later cancel uses it. A released region is free for the next header
(see Latencies).

Passes
------

A pass is one cancel or re-estimate command applied to one user in one ring memory. Commands enter the pass queue in link
order. At entry, a command whose ring memory is not ready is marked refused with reason 1. This covers a slot that has
not yet arrived and one that has been overwritten. When a memory becomes filling, every queued command that names it is
marked fenced.

The queue issues its head in order.

* A head marked refused or fenced leaves the queue at once, with its status word.
* A cancel whose user holds no valid region when it could issue, that is with a lane free and no other pass owning its
  ring memory, leaves with a refusal, reason 2. Until then it holds the queue, which can take a whole pass.
* A cancel issues to a free lane, and a re-estimate to the re-estimator, once no other pass owns its ring memory.
  The pass owns that memory until it ends.
* A head that cannot issue waits, and so does every command behind it.

Passes on one ring memory therefore run one at a time, in command order, and two lanes never own one memory. When a pass
that owns a memory is fenced, it stops at once and no further write of it reaches the memory. Its chips up to the fence may
have been written.

Slot start and the fence
~~~~~~~~~~~~~~~~~~~~~~~~

A slot start takes effect in the cycle after the ingress reports it, when its memory becomes filling. From that cycle on
the pass that owns the memory gets its fence and none of its reads or writes is granted, so a refused access always
comes with a fence. An access granted before that cycle lands in the old slot. Its chips are written again by the
ingress, so it can't disturb the new slot. The ingress's first write to the new slot comes at least one cycle after the
slot start.

* A pass that has made its last access before the fence arrives reports done, and a later fence is ignored.
* A queue head whose memory starts filling leaves the queue fenced instead of issuing, and so does a command that enters
  the queue in the cycle of the fence.
* A fence reaches only a pass that still owns the memory. A unit's ownership ends in the cycle after its last status
  word enters the status link's output buffer, which holds two words, so it can end before ``sts_ready`` takes that
  word. A unit takes a new pass only once its old ownership has ended.

After a context write, no later header is processed until the last context word is in the memory, so a pass never loads
half of a write.

The release bit belongs on a user's last cancel of a packet. A later cancel of the same user that issues before the
release takes effect uses the region, and one that issues after it is refused with reason 2. With one lane this follows
the command order. With more lanes it depends on when the passes end, so the controller must not send a cancel of the
user after the one that carries the release bit.

Cancel pass
~~~~~~~~~~~

A lane spends eight cycles on each chip, one for each finger at each half-chip phase, and reads and writes each chip word
once. A pass takes at most 16,600 cycles from its issue to its last write.

The regenerated signal is defined on the transmitted chips ``k`` of the slot, counted from its chip 0. Chip ``k`` lies at
``G = 2048 s + k`` in the subframe, where ``s`` is the ring memory modulo 4. It is valid when ``0 <= G < 8192``, and an
invalid chip contributes nothing. The lane uses chips -33 to 2,049, so the first slot of a subframe has no signal from the
previous subframe and the last slot none from the next. The code states of chips before chip 0 come from stepping the
registers backwards from the stored states.

For a valid chip ``k`` the sign bits are

* symbol ``d = `` bit ``(G / 4) % 64`` of slice word ``G / 256``,
* Walsh cover ``w = 1`` when ``G % 4`` is 2 or 3, else 0,
* long code ``c = `` parity of ``L_k & mask``,
* spread chip ``xI = d ^ w ^ c ^ PI_k`` and ``xQ = d ^ w ^ c ^ PQ_k``, where ``PI_k`` and ``PQ_k`` are the code outputs.

For received chip ``n``, phase ``p`` and finger ``f`` with delay ``D`` eighth chips, let ``T = 8n + 4p - D``, ``K = floor(T / 8)``
and ``r = T - 8K``. The shaped sample is

``yI = sum over j = 0..3 of s(xI of chip K - 1 + j) * C[j][r]``, and ``yQ`` alike from ``xQ``,

where ``s`` is +1 for a sign bit of 0, -1 for 1, and 0 for an invalid chip. The filter taps ``C`` are signed constants.

.. list-table:: Filter taps C[j][r]
   :header-rows: 1

   * - j
     - r = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 0
     - -5
     - -6
     - -5
     - -3
     - -2
     - -1
     - 0
   * - 1
     - 127
     - 122
     - 110
     - 90
     - 68
     - 45
     - 25
     - 10
   * - 2
     - 0
     - 10
     - 25
     - 45
     - 68
     - 90
     - 110
     - 122
   * - 3
     - 0
     - 0
     - -1
     - -2
     - -3
     - -5
     - -6
     - -5

The finger's gain for antenna ``a`` is ``g = (e * t2p) >>> 6`` for each of the estimate's I and Q, a 14-bit signed value,
where ``>>>`` is an arithmetic shift. The finger's contribution is the complex product ``(yI + j yQ)(gI + j gQ)``. A
disabled finger contributes zero. The four contributions are summed exactly into ``A`` for each antenna and phase, and each
component of the stored sample ``x`` becomes

``sat8(x - ((A + 4096) >>> 13))``,

where ``sat8`` limits to -128..127.

Re-estimate pass
~~~~~~~~~~~~~~~~

The re-estimator correlates the ring memory with the user's pilot, whose chips are ``cI = c ^ PI_k`` and ``cQ = c ^ PQ_k``
(no symbol and no Walsh cover), for chips 0 to 2,047 of the slot. For each enabled finger ``f`` with delay ``D``, the
half-chip offset is ``t = (D + 2) >> 2``. For each chip ``n`` with ``h = 2n + t <= 4095`` it takes phase ``h % 2`` of chip word
``h / 2``, and for each antenna adds

``I += s(cI) * xI + s(cQ) * xQ`` and ``Q += s(cI) * xQ - s(cQ) * xI``

into the accumulator of finger ``f``, that antenna and half slot ``n / 1024``. The accumulators are 20-bit signed and
cannot overflow. A disabled finger reports zero accumulators. The pass returns an estimates packet and writes nothing.

Demodulator read port
---------------------

A request is accepted at a rising edge at which ``dm_req_valid`` and ``dm_req_ready`` are both high. Its response is
sampled, with ``dm_rsp_valid`` high, at the fourth rising edge after that one, or at the fifth when the request meets a
cycle that a lane has reserved or an ingress write on its memory. Responses come in request order, so a request that
follows a delayed one is answered at the edge after that response at the earliest, and never later than the sixth
edge. Any ring memory can be read in any state. A read of a word that a pass or the ingress is writing returns the old
or the new word, and the order is free.

``dm_req_ready`` is low while the core is in reset. Outside reset it falls for one cycle, and never longer, after a
request is accepted while the request ahead of it waits, because both entries of the two-entry request queue are then
taken.

Status link
-----------

The status link carries packets of 64-bit words, the last marked by ``sts_last``. Bits ``[63:60]`` of the first word give
the type, and the header fields have the command link's places. Fields that a status word does not list are zero.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Type
     - Packet
     - Words
     - Contents
   * - 1
     - done
     - 1
     - Tag, user and ring memory of a completed cancel, and the pass's cycles from issue to last write in ``[15:0]``
   * - 2
     - fenced
     - 1
     - Tag, user and ring memory of a pass fenced while running or in the queue. ``[39]`` is set for a re-estimate
   * - 3
     - refused
     - 1
     - Tag, user, ring memory and the reason in ``[35:32]``
   * - 4
     - timing echo
     - 2
     - The ring memory that received the states and the states as the timing command gives them
   * - 5
     - estimates
     - 17
     - Tag, user and ring memory, then 16 estimate words
   * - 6
     - ingress reset
     - 1
     - The ingress has left reset. Its code states are invalid until the next timing command takes effect

.. list-table:: Refusal reasons
   :header-rows: 1

   * - Reason
     - Meaning
   * - 1
     - The ring memory was not ready when the command entered the queue
   * - 2
     - The user holds no valid symbol region when the cancel could issue, with a lane free and no other pass owning its
       ring memory
   * - 3
     - Malformed command packet or unknown opcode
   * - 4
     - Timing command for a memory other than the next to fill, or sent during a front-end reset
   * - 6
     - Malformed symbol packet

Estimate word ``4f + 2a + h`` holds finger ``f`` in ``[57:56]``, antenna ``a`` in ``[55]``, half slot ``h`` in ``[54]``, the Q
accumulator in ``[39:20]`` and the I accumulator in ``[19:0]``.

A packet is never interleaved with another. Words of one source keep their order. The order between sources is free.

Resets
------

Each domain has its own asynchronous reset, released through a two-stage synchronizer of that domain. Either reset clears
both halves of the ingress. The front-end reset reaches the core half through a synchronizer and clears it synchronously,
one cycle before a cleared FIFO write pointer can be seen there, so no core register changes asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears every core register: slot states (all memories empty), pass queue, lanes, re-estimator, symbol regions,
       status queue and both halves of the ingress. The core registers clear after the second rising edge of
       ``clk_core`` that follows the assertion, and those that drive a memory's inputs at the third, so an access in
       progress completes. Memory contents are kept but no slot is ready. The ingress reset word is sent when the
       ingress core half leaves reset
   * - ``rst_fe_n``
     - Clears both halves of the ingress, its FIFO, code generators and any waiting timing command. The filling memory
       becomes empty. Ready memories, their stored code states, passes, the queue and every other core port stay as they
       are. The ingress reset word is sent at the end

The minimum length of each reset is 211.8 ns with both clocks running, which is 18 ``clk_core`` cycles and more than four
``clk_fe`` cycles. This
covers the two-stage synchronizers of both domains, the three-stage FIFO pointer synchronizer and the synchronous clear
of the core half.

No port accepts a transfer while the logic behind it is in reset. ``cmd_ready``, ``sym_ready`` and ``dm_req_ready`` are low,
and ``sts_valid`` and ``dm_rsp_valid`` are low, from the assertion of ``rst_core_n`` through the second rising edge of
``clk_core`` after its release, so no transfer takes place at those edges. The ready outputs are first seen high at the
fourth edge at the earliest. Samples are dropped while either reset holds the ingress and at the first two rising edges
of ``clk_fe`` after its release, and then until the first ``fe_subframe_start``.

In test mode both synchronizers are bypassed, so the resets follow the reset ports and scan controls them.

Latencies
---------

Cycles are those of ``clk_core`` unless a row names ``clk_fe``. A bound counts to the rising edge at which the register
behind the event changes, so a transfer that the change allows takes place at the next edge. Where a bound passes
through a synchronizer, it assumes that the synchronizer resolves at the first edge. One that resolves late adds a cycle
of its clock.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - From
     - To
     - At most
   * - The edge that takes the last word of a cancel or re-estimate command, when no word waits (see Command link)
     - Its entry in the pass queue
     - 1 cycle
   * - A command's arrival at the queue head, or the cycle from which it can issue (see Passes) if that is later
     - Its issue, when its pass takes its ring memory
     - 3 cycles for a cancel, 2 for a re-estimate
   * - The rising edge of ``clk_fe`` that samples ``fe_slot_start``
     - The fence, when its memory becomes filling
     - 1 ``clk_fe`` cycle and 6 ``clk_core`` cycles
   * - The transfer of a release cancel's status word, or of the status word of the last other pass that reads the
       region if that comes later
     - The region free for the next header, and ``sym_ready`` high for a header that waits only for a free region
     - 1 cycle for the region, 2 for ``sym_ready``
   * - The release of the reset that ends an ingress reset
     - ``sts_valid`` with the ingress reset word, when no other status word waits
     - 3 ``clk_fe`` cycles and 6 ``clk_core`` cycles
   * - The issue of a re-estimate
     - ``sts_valid`` with the first word of its estimates packet, when no other status word waits
     - 2,061 cycles (2,048 reads and 13 more), and one more for each demodulator read of its memory and for each
       cycle in which a lane's context read delays the re-estimator's

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two lanes and one memory
     - Cannot happen. A pass issues only when no other pass owns its memory
   * - A lane and the demodulator on one memory
     - The lane's two reserved cycles in each eight come first. The demodulator waits one cycle
   * - The ingress and the demodulator on one memory
     - The ingress comes first. The demodulator waits one cycle
   * - The re-estimator and the demodulator
     - The demodulator comes first
   * - The ingress and a fenced pass
     - The pass stops at the fence. None of its later writes reaches the memory
   * - A context write and a queued pass of the same user
     - The write's header waits in the input buffer until the pass has loaded its context
   * - A context write and a queued pass of another user
     - Order free. The pass uses the context current when it loads
   * - A command for a slot not yet arrived or already overwritten
     - Refused with reason 1, in queue order
   * - A queued command whose memory becomes filling
     - Fenced, in queue order
   * - Two lanes reading the context or symbol memory
     - Served one at a time, lane 0 first. Neither affects the other's results
   * - A lane and the symbol stream on the symbol memory
     - The lane's read comes first. ``sym_ready`` is low in the cycle after each cycle of lane reads while an odd data
       word finds the write buffer full, for at most 1, 2 or 3 cycles in a row with 1, 2 or 3 lanes
