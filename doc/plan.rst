=========================
Quartzite-GXB design plan
=========================

Quartzite-GXB is the offset-load gather crossbar of a 400G capture filter, built in ASAP7 for a
core clock of 850 MHz. It keeps a 64 KB segment buffer of packets that wait for a verdict. The
parser writes each packet into the buffer as 64-byte beats, and eight filter engines read it back
with tagged loads of 1, 2 or 4 bytes at byte offsets within the packet. The die holds two copies,
one for each 400G port.

The design has two levels. The top level, ``gxb_top``, holds the ingress writer, the descriptor
table, the request front end, the return merge and the APB slave. Four copies of the hardened
partition ``gxb_slice`` hold the buffer banks, their arbiters and replay queues, and the return
crossbar. The late arbiter change is signed off as a third level, ``gxb_slice_eco``. Everything
that you see at the ports and registers is specified in the interface specification. Figures
marked *planned* are set or confirmed by the first synthesis.

Data flow
=========

A packet arrives on the ingress port as one 64-byte beat per cycle. The ingress writer places it
in a ring of 1024 beat slots, starting at the slot after the previous packet, and writes each beat
as eight 8-byte words into eight consecutive banks of the 16. Consecutive words go to consecutive
banks, so an even slot fills banks 0 to 7 and an odd slot banks 8 to 15. When the last beat is
written, the writer stores the packet's descriptor (base slot, length, timestamp, port) in the
descriptor table and sends a packet notice to the engines.

An engine binds to a descriptor and then issues loads against it on a credit link. The request
front end checks each load against the packet length, adds the packet base, splits a load that
straddles two words into two halves, and broadcasts it to all four slices from one issue
register. Each slice takes the halves that fall in its own four banks. A bank reads one word per
cycle and serves every load to that word with the same read. Loads that lose wait in the bank's
replay queue. The slice's byte crossbar puts each engine's bytes in their final places, and the
return merge in the top joins the two halves of a straddling load, zero-extends the result and
returns it with its tag.

Clocks, resets and modes
========================

==========  ========  ============  ==============  ==========================================
Clock       Port      ``func``      ``scan_shift``  Contents
==========  ========  ============  ==============  ==========================================
``clk``     ``clk``   1.176 ns      10 ns           every flop except the APB side
``pclk``    ``pclk``  10 ns         10 ns           APB registers and the pclk side of the
                                                    crossing
==========  ========  ============  ==============  ==========================================

The two clocks are asynchronous to each other. Setup is timed at SS (0.63 V, 100 C) and hold at
SS and FF, with 5% OCV, 28 ps setup uncertainty and 8 ps hold uncertainty. The mode ``func``
holds ``scan_en`` at 0, and ``scan_shift`` holds it at 1 with both clocks at 10 ns.

Both reset ports are asynchronous and active low. ASAP7 scan flops have no asynchronous reset, so
every flop outside the synchronizers has a synchronous reset or none. Two reset synchronizers
(``gxb_reset_sync``) in the top assert at once and release after two edges of their own clock.
Each side of the APB crossing learns that the other side is in reset through a two-flop level
synchronizer (``gxb_sync``) instead, because the crossing's registers take that level as data.
A level that fell between edges, as a reset synchronizer's output does, could send those
registers down different branches at one edge. Both resets are held longer than the two edges
that a level synchronizer takes to assert.

=======================  ==================  =========  ===========  ==========================================
Instance                 Kind                Clock      Input        Use
=======================  ==================  =========  ===========  ==========================================
``u_core_reset``         ``gxb_reset_sync``  ``clk``    ``rst_n``    core logic
``u_apb_reset``          ``gxb_reset_sync``  ``pclk``   ``presetn``  APB registers and the pclk side of the
                                                                     crossing
``u_apb_reset_core``     ``gxb_sync``        ``clk``    ``presetn``  tells the core side that the APB is in
                                                                     reset
``u_core_reset_apb``     ``gxb_sync``        ``pclk``   ``rst_n``    tells the APB side that the core is in
                                                                     reset
=======================  ==================  =========  ===========  ==========================================

The synchronized resets also close the handshake outputs combinationally (``ing_ready``,
``eng_req_credit``, ``eng_pkt_valid``, ``eng_rsp_valid`` and the APB response), so no port takes a
transfer in the edges before the synchronous resets have acted. Each of these outputs is a register
ANDed with its synchronized reset. Clock gates are forced open while their domain is in reset, so
that a gated register still sees the edge that resets it. The top drives each slice's ``rst_n`` from
the synchronized core reset through one register, and the slice uses it as a synchronous input. The
core side of each synchronizer pair releases within three ``clk`` edges and the pclk side only after
two ``pclk`` edges, so when the APB side sees the core out of reset, the core already is. What each
reset does alone, its minimum length and the first access after it are given in the interface
specification, section Resets. The engines are reset with ``rst_n``.

Memories and addressing
=======================

==================  =========================================  ======  ===========================
Use                 Macro (wrapper)                            Count   Organization
==================  =========================================  ======  ===========================
Segment buffer      ``fakeram_256x64`` single port,            32      16 banks of 512 words, two
                    16.72 x 42.0 um (``gxb_sram_256x64``)              SRAMs a bank, 8 a slice
Descriptor table    ``fakeregfile_128x64`` 1R1W,               2       256 descriptors of 64 bits,
                    8.36 x 33.6 um (``gxb_regfile_128x64``)            in the top
==================  =========================================  ======  ===========================

Bank b of the buffer is in slice b mod 4, where it is bank b / 4 of that slice. Bit 8 of the
9-bit row selects one of the bank's two SRAMs. Every beat gives each slice two words, in its banks
0 and 1 for an even slot and in its banks 2 and 3 for an odd slot. Descriptor i is in regfile
i mod 2 at row i / 2. The interface specification, section Address arithmetic, gives the full
mapping from a load to its word, bank and row.

Each macro sits behind a wrapper. The project supplies its own simulation model of each macro,
because the kit's ``fakeram_256x64`` model ORs a write into the old word instead of replacing it,
and the shipped ``fakeregfile_128x64`` model does not match the LEF's ports. Both macros have
typical timing views only, so they carry a 10% derate, and every figure that rests on them is an
estimate.

Pipeline and latency
====================

Edges are counted with the edge that samples a request as edge 1.

=====  =====  ====  ========================================================================
Stage  Level  Edge  Work
=====  =====  ====  ========================================================================
F0     top    1     engine port registers, request FIFO write
F1     top    2     bind table read, bounds check, base add, word, bank and straddle decode
F2     top    3     per-bank credit check, issue register (``req_*``), due pipe entered
S0     slice  4     slice input registers, with ownership and the upper row W + 1 decoded
                    in front of them
S1     slice  5     bank arbitration, coalescing, replay queue update, SRAM clocked
S2     slice  6     SRAM data into the bank read register
S3     slice  7     byte crossbar into the slice output register (``rsp_*``)
M0     top    8     merge input registers
M1     top    9     result table update, response select, ``eng_rsp_*`` output register
=====  =====  ====  ========================================================================

The latency follows from the register count. A load passes three front-end registers, four
slice registers and two merge registers, nine in all, so a load sampled at edge 1 is driven on
``eng_rsp_*`` from edge 9 and sampled by the engine at edge 10. That is 9 cycles, one inside the
10-cycle limit. Both halves of a straddling load take the same path in two slices, so they
arrive at M0 together when neither meets a conflict.

An ingress beat sampled at edge X is held in the writer's register, driven on ``wr_*`` from edge
X + 1, registered in S0 at X + 2 and written into its banks at edge X + 3. A load sampled at edge
Y arbitrates at edge Y + 4, so it meets the beat sampled at edge Y + 1. Every slice port is
registered on the slice side, so the slice's port budgets hold only the wire and the top's
register. The budgets are set once from flat timing with extracted parasitics across both levels.

The arbitration loop (S1) compares every new group against the queue entries beside the SRAM
address path. To keep it short, the ownership decode and the upper half's row increment sit in
front of S0, and the return-lane terms of rule 4 below come from registers.

Flow control
============

Engine link
-----------

The front end keeps a request FIFO of four entries for each engine and returns a credit pulse for
each entry that it frees. The credit round trip is three cycles (interface specification, section
Requests and credits), so four entries let an engine that meets no stall issue in every cycle. After
a core reset the front end holds the four initial credits back for a fixed time (interface
specification, section Initial credits), so that an engine that leaves reset a few cycles after the
block does not miss them. The pulses are counted from the first cycle in which the synchronized core
reset is high, and the four go out in cycles 16 to 19.

One 3-bit priority pointer, cleared by the core reset and advanced in every cycle, orders the
engines wherever they compete in the front end: engine p first, then p + 1 and on. It ranks the
loads for short bank credits and picks the bind that reads each descriptor regfile. Bind reads are
speculative. The bind that wins its regfile reads it even if F1 stalls, and reads again when it
next wins, and its in-use check is taken in the cycle of the read that enters F1.

While the merge holds an engine's credits (section Merge and due pipe), each FIFO entry that the
engine frees adds to an owed count instead of a pulse. Once the hold falls, one owed credit is paid
in each cycle, so ``eng_req_credit`` never has to carry two credits in one cycle.

Bank credits
------------

A group is the set of load halves issued in one cycle to one word of one bank. Each bank's replay
queue has ``REPLAY_DEPTH`` entries (Q), a parameter of ``gxb_slice``, and each entry holds one
group (its row, an engine mask, and for each engine the byte, size, tag and half). The front end
keeps one credit counter for each of the 16 banks, and every group that it issues takes one
credit. A bank returns a credit on ``crd_count`` when a group is served on arrival or when a queue
entry empties. After its reset each slice returns Q credits for each bank, so the top holds no
copy of Q. Groups in flight to a bank plus entries in its queue then never exceed Q, and the
queue cannot overflow whatever the arbiter decides, after the ECO too. Engines whose halves share
a group share its credit.

The check in F2 counts engine halves, which are never fewer than the groups. A bank takes all its
members when the number of engine halves that want it is at most its free credits. Otherwise a half
is allowed only if no half of another group for that bank comes earlier in the priority pointer's
order, so at most one group goes. A load issues only when all its halves are allowed. The counter
takes the exact use of an issue one cycle late and reserves credits in the meantime, one for each
group when the bank fits and one when it does not.

The credit loop of a group served on arrival is four edges long:

#. The issue at edge 3 takes the credit.
#. The group is served on arrival at edge 5 (S1), and the slice registers the credit in
   ``crd_count`` at the same edge.
#. The front end adds ``crd_count`` to the bank's counter at edge 6.
#. The issue at edge 7 can use the credit again.

A group that waits returns its credit one edge after the arbitration that empties its entry, so its
loop is one edge longer. A bank can take one new group in every cycle, so it needs Q of at least 4
to accept a group in every cycle with all of them served on arrival. The first synthesis then set
Q to 6 (section Units). In the throughput case each bank takes a group in every second cycle,
because the beat holds it in the others, so Q of 2 would still carry that case, but a stream of
loads to one bank would then wait for credits.

A straddling load whose two banks are both short issues only when it comes first in the
pointer's order for both. That happens once in every eight cycles, so it cannot deadlock, but
traffic that keeps both banks short for a long time can make it miss those cycles and wait. This
is a known weakness, and no run measures that wait.

Arbitration
-----------

Each bank arbitrates in S1 by the rules of the interface specification, section Slice
arbitration. An ingress write wins its bank outright. Otherwise new groups win ahead of queued
entries, a rotating engine priority picks the new word, and a read serves at most one queued load
of each engine, its oldest to that word. With no write and no new group the bank serves the oldest
entry that holds an eligible load. Arbitration, grant and queue update close in one cycle.

One 3-bit counter in each slice is both the priority pointer and the turn counter of the return
lanes. It is cleared by the slice's reset and counts in every cycle. The S0 registers hold the
engine order and the eligibility that it gives for the next cycle, so neither adds to the
arbitration loop.

Every new group takes an entry, winning or not, from a ranked pool of free entries. Groups take
entries in ascending order of their lowest engine, and an entry is kept only if its group lost. An
entry that empties, or that a winning group used, rejoins the pool one cycle later. Its credit
leaves the slice no earlier, so the pool always holds an entry for every group that can arrive.
Entries are ordered by arrival, and entries that enter in the same cycle by entry index, the lower
index older. Each entry also records, when it is written, which older entries hold the same row,
so the queued loads to a chosen entry's word need no row compare in S1.

In a write cycle the bank gives its SRAM only the write. The SRAM chip enable is gated by the
slice's reset, so a write whose S1 edge is the first to sample the reset is dropped. The SRAM
contents are not reset.

Return lanes
------------

A slice returns at most one load half per engine per cycle. New loads cannot collide on a lane,
because an engine issues one load per cycle and the two halves of a straddling load fall in
different slices. A queued load is eligible only in its engine's turn of its bank and only while
its engine has no new half in the slice (interface specification, section Slice arbitration). The
turn moves every two cycles, so every turn of a bank holds one cycle that the back-to-back beats
leave free.

Merge and due pipe
------------------

For each engine the merge keeps a result table of 16 entries indexed by tag, each with 32 data
bits, the halves still expected and its state. A pipe of issued requests for each engine carries
each request's tag, halves, error flag and bind length to the cycle in which it is due when it
meets no conflict (M1, six edges after issue). No half arrives before its due cycle, so the due
response is formed from the incoming M0 lanes and the pipe alone. A table entry is opened in the
due cycle only for a load that misses it, with the halves that arrived in that cycle, and later
halves are ORed in as they arrive. Up to four slice lanes write one engine's table in one cycle.
The data of the halves is ORed, because each slice returns its bytes already placed and
zero-filled. Binds, out-of-bounds, malformed and unbound loads pass through the same pipe and
complete in their due cycle without a slice access. A conflict-free load therefore always takes
exactly the latency derived above.

Complete late entries use the cycles that due entries leave free, one per cycle. A pointer that
moves past each tag returned late picks them round robin, and a late entry is returned at the
earliest in the cycle after it completes.

Due entries can take every response cycle of an engine for as long as it streams conflict-free
loads. To bound the wait of a late entry, a counter for each engine counts the consecutive cycles
in which a complete late entry waits while a due response takes the slot. When it reaches 32 it
raises the engine's merge hold, which falls in the cycle after a late entry is returned. While the
hold is high the front end owes the engine's credit pulses instead of sending them. The engine's
stream then stops, its due entries run out, and the late entry finds a free cycle.

The wait of a complete late entry is not derived exactly. The hold model returns every such entry
within 7 cycles with a threshold of 2 cycles (section Protocol models). At full size the wait is
expected to be near the threshold plus the FIFO depth plus the pipeline, about 45 cycles, which is
an extrapolation that no run checks. In the testbench's late run the slowest late load took 60
cycles from request to response, which also holds its wait in a replay queue.

Ring and descriptors
--------------------

Descriptor indices carry a wrap bit (9 bits). ``desc_next`` is the index of the next descriptor to
be stored and ``rel_index`` that of the oldest unreleased one, set by the APB register RELEASE
through the crossing. ``desc_next - rel_index`` (mod 512) descriptors are in use, at most 256.
The writer counts a descriptor from its packet's first beat, so it refuses a new packet while 256
packets are started and unreleased, a few cycles before the 256th notice.

``ing_ready`` is a ready register, computed one cycle ahead, ANDed with the core reset.
CTRL.ING_EN enters that look-ahead only through the start of a new packet, so an open packet
completes.

The writer tracks the ring as a count of used slots (0 to 1024). It stalls when the next slot
would overwrite the oldest unreleased slot, that is while the count is 1024, whether or not the
next beat would be written. On a release to index r the count is rebuilt:

* If r equals ``desc_next``, every complete packet is released. The used slots are then those of
  the open packet, or none when no packet is open.
* Otherwise the writer reads descriptor r's base slot from the table and sets the count to the
  write slot minus that base (mod 1024). A full ring with no gap cannot occur here, because
  packet r is still unreleased. ``ing_ready`` can rise about three cycles after the core takes
  the release.

A newer release cancels a table read that is still in flight, and a release to the current index
is accepted and does nothing. The writer's table read has priority over binds on its regfile.

The writer stores one descriptor per cycle, and the notice follows the table write by one cycle. A
first and last beat while a packet is open ends two packets, so the second descriptor waits one
cycle in a hold register, and ``ing_ready`` does not fall. The beat after such a pair cannot end
two packets, so one hold register is enough. The release rules, truncation and framing are
specified in the interface specification, sections Ingress and Ring release.

APB crossing
------------

A RELEASE write and every counter access cross to the core by one four-phase request and
acknowledge handshake through two-flop synchronizers. The APB side raises the request only while it
sees the core out of reset. The core leaves reset before the APB side sees it do so (section
Clocks, resets and modes), so an access that fails on a core reset cannot act in the core. The
operation and data registers on the APB side have no reset and keep their values through an APB
reset, since the core can still take a request raised before that reset until its synchronizer
shows the reset, and must then take it whole. In the testbench no crossing access took more than
4 wait states.

Protocol models
---------------

The replay, credit and return-lane rules are checked in two Murphi models, which ``make model``
builds with Rumur 2025.02.02, compiles with ``-O2 -mcx16`` and runs with two threads. The message
model (``gxb_messages.m``) follows a load from the engine through the FIFO, the bank credits, the
bank and the merge, and stops on any message that its receiver does not expect. The bank model
(``gxb_bank.m``) is one slice cycle by cycle, with the issue register, the S0 registers, the S1
arbitration of all four banks and their queues, ``crd_count`` and the front end's counters, and
an ingress beat in every cycle. Both check ownership, data, order, credit conservation and
progress. The bank model also holds the replay-age rule of the ECO (section ECO readiness),
selected by a constant, so ``make model`` checks the frozen rules and the aged rule. The model's
README (``model/README.rst``) lists every invariant and cover.

.. list-table::
   :header-rows: 1
   :widths: 11 47 13 13 8 8

   * - Run
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 2 engines, 2 tags, 2 banks (one per slice), 2 rows, Q = 2, request FIFO of 2
     - 405,581
     - 1,441,412
     - 39 s
     - no error
   * - ``hold``
     - message model with 1 engine, 5 tags and single-word loads, hold threshold 2
     - 688,500
     - 2,268,834
     - 47 s
     - no error
   * - ``bank``
     - 1 slice of 4 banks, 2 engines, 2 loads in flight per engine, Q = 2
     - 1,488,700
     - 5,349,822
     - 82 s
     - no error
   * - ``bank_aged``
     - ``bank`` with the aged rule, entries aged after waiting over 1 cycle instead of 16
     - 1,349,350
     - 7,910,296
     - 142 s
     - no error
   * - ``bank_pause``
     - ``bank_aged`` with an ingress that may skip any beat, and one row in every bank
     - 1,339,264
     - 15,962,156
     - 240 s
     - no error

No run found a counterexample on the rules as specified, and every cover was reached. The first
aged runs did stop on two halves of one engine in one cycle, which was a fault of the model (it
replaced the pick registers before the arbitration that used them) and not of the rule. The
models give four bounds, each the smallest that passes, because one cycle less fails:

* With the engines and the ingress idle, some load in flight moves within 7 cycles (``messages``).
* A complete late entry is returned within 7 cycles at a hold threshold of 2 (``hold``).
* With the ingress streaming, a queued load of an engine is served within 8 cycles in which that
  engine has no new load in the slice (``bank``).
* With the aged rule, an entry that no other aged entry of the slice meets at its picks is served
  within the threshold plus 2 cycles after it entered, whether the ingress streams or pauses at
  will (``bank_aged`` and ``bank_pause``). At the design's threshold of 16 that is the starvation
  bound of the interface specification, served by E + 18.

The 18 fault runs (``make -C model faults``) each break one rule and must stop on their expected
message, and each of them does. They search with one thread, because with two the error that
a fault run reports first could change from run to run. They show that the checks can fail. They are not faults of the
design, so the design review has no rows for them.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Run
     - Rule broken
     - Stops on
   * - ``messages FAULT=2``
     - late entry returned ahead of the due one
     - conflict-free load not returned in its due cycle
   * - ``messages FAULT=3``
     - straddle complete on its first half
     - half for a result entry that is not open
   * - ``messages FAULT=4``
     - queued loads served without a row compare
     - response data differs from the memory
   * - ``messages FAULT=5``
     - one credit per bank and cycle, whatever the row
     - bank credits not conserved
   * - ``messages FAULT=6``
     - engine credit returned at issue as well as owed
     - engine credit above the FIFO depth
   * - ``messages FAULT=7``
     - bank 1 never serves its queue
     - no progress within the stall limit
   * - ``messages FAULT=8``
     - served load left in its queue entry
     - tag not owned by exactly one place
   * - ``hold FAULT=1``
     - no merge credit hold
     - late entry not returned within the limit
   * - ``bank FAULT=1``
     - turn advancing every cycle (review finding R1)
     - queued load not served within the quiet-cycle limit
   * - ``bank FAULT=2``
     - every queued load of an engine to the word served (R2)
     - two queued loads of one engine served by one read
   * - ``bank FAULT=3``
     - credit per served queued load, not per emptied entry
     - credits not conserved
   * - ``bank FAULT=4``
     - queued load eligible beside a new load of its engine
     - two halves of one engine returned in one cycle
   * - ``bank FAULT=5``
     - served load left in its queue entry
     - load in flight not in exactly one place
   * - ``bank_pause FAULT=6``
     - no pick, so the frozen arbitration with the ages counted
     - aged entry alone in its slice not served within two cycles
   * - ``bank_pause FAULT=7``
     - new loads of the picked entry's engines not held
     - two halves of one engine returned in one cycle
   * - ``bank_pause FAULT=8``
     - only the picked engines' new halves lose, which splits their groups
     - credits not conserved
   * - ``bank_pause FAULT=9``
     - pick blind to the next beat
     - aged entry alone in its slice not served within two cycles
   * - ``bank_pause FAULT=10``
     - new group to the picked word served whatever its engines
     - two halves of one engine returned in one cycle

The overflow checks of the replay queue and the request FIFO were not seen to fail, because every
fault that could reach them breaks a conservation invariant one step earlier. The testbench
repeats the cases of R1 and R2 (``test=conflicts`` and ``gxb_slice_tb +test=directed``).

Writing the models settled these rules, which the interface specification states:

* A read serves each engine's oldest queued load to the winning word in that bank.
* An engine with a new half in the slice has no eligible queued load there, whether or not the
  half wins.
* Owed engine credits are paid one per cycle.
* A due response is formed from the halves of its own cycle, and a late one goes out at the
  earliest in the cycle after it completes.
* A bank returns at most Q credits in one cycle.
* The merge hold counts from the late entry's completion.
* A bank that holds its new groups queues each of them whole. Splitting a group returns its
  credit twice (``bank_pause FAULT=8``), so a bank with a new load of a picked engine holds all
  of its new groups.
* A held bank serves the new group to the word that it reads, for the pick or for rule 3, only
  when the group holds no picked engine. Otherwise that engine's lane carries two halves
  (``bank_pause FAULT=10``).
* The pick passes over a bank that the next beat writes. A pick spent on a written bank, with the
  rule that leaves out the entry picked a cycle earlier, delays a lone aged entry by two cycles
  (``bank_pause FAULT=9``).
* The pick is made from the queues of two arbitrations back, so it can name an entry that the
  arbitration in between emptied, and the pick is then spent. With the ingress streaming this
  cannot happen, because a beat writes the picked bank in the cycle before the pick.

The models leave out the following, so their bounds are figures of the models and not of the
design:

* The message model compresses the pipeline to issue, S1 and merge, so a load is due two cycles
  after issue instead of six. It has one bank per slice, so only one bank's turn is used, and a
  buffer word holds its address as data. Byte offsets, sizes, binds, errors, APB and resets are
  not modelled, and the hold threshold is 2 cycles instead of 32. Its late entries are picked by a
  pointer that turns every cycle, where the design starts after the tag last returned late.
* The ``hold`` run has one engine, because two engines with five tags run past five minutes.
* The bank model has two engines. With eight, engines e and e + 4 share every turn, which is not
  covered. Banks 1 and 3 have one row each, loads are counted per engine and not by tag, a served
  load leaves at S1, and S2, S3 and the merge are not modelled. The ingress never pauses.
  Several groups that lose in one cycle enter the queue in row order, where the design uses
  ascending lowest engine, and the interface specification leaves that order free.
* The aged runs scale the threshold down to 1 cycle, the smallest at which a pick made one cycle
  ahead sees an entry, and stop the ages at the threshold plus 2. They check the bound of a lone
  aged entry only. The bound with several aged entries (E + 27 + 9p in the interface
  specification) rests on the argument in section ECO readiness and on the slice testbench.
  ``bank_pause`` gives every bank one row, so new groups never meet on different words and loads
  lose only to beats and holds, because with two rows it runs past five minutes.
* With two engines the picked entry holds one of them, so a held bank that is not picked never
  serves a new group with its rule 3 read. That part of the rule rests on the slice testbench.

Units
=====

==================  =====  ===================================================  ========  ========
Unit                Level  Function                                             Planned   Mapped
==================  =====  ===================================================  ========  ========
Ingress writer      top    ring pointer, beat writes, descriptor write, packet  2,000     2,373
                           notice, release
Descriptor table    top    two ``gxb_regfile_128x64``, bind and base reads      500       241
Request front end   top    FIFOs, binds, bounds, base add, straddle split,      4,500     13,995
                           bank credits, broadcast
Return merge        top    result tables, due pipe, straddle join, zero         15,000    31,598
                           extension, errors, response select, credit hold
APB slave           top    registers, counters, crossing                        1,500     819
Slice input         slice  input registers, ownership decode                    2,000     2,537
Bank (x4)           slice  arbiter, replay queue of Q group entries, SRAM       3,000     4,841
                           control, two ``gxb_sram_256x64``                     each      each
Return crossbar     slice  32-to-1 byte select for each engine byte lane,       10,000    6,238
                           output registers
==================  =====  ===================================================  ========  ========

The mapped counts are each unit synthesized alone by the flow's own synthesis (Yosys with ABC
at SS on the LVT cells), before buffering, the clock tree and scan, at ``REPLAY_DEPTH`` = 6:
the top's units in run P5 and the slice's in run U1 of the run records. Synthesized whole, with
logic shared across the units, a slice maps to 26,482 cells and the top's own logic to 53,500
(run U1), so the top is planned at 53,500 cells, not at the first estimate of 17,000. The
return merge is most of the difference. Each engine's result table holds 16 entries of about
36 flops, and every flop has its own write select from the four slice lanes and the front end's
open, while each engine's response reads the table through a 16-to-1 select of every field. The
front end's per-engine request FIFOs and bind table add most of the rest. The slice maps near its
planned 24,000 cells, with the banks larger and the crossbar smaller than planned. The whole
design is then about 160,000 cells. SLVT cells may be at most 35% of the cells at every level.

Q moves the slice count most, at about 100 flops per entry per bank. The slice was mapped by Yosys
to the ASAP7 LVT cells at SS at three depths, before buffering, the clock tree and scan, with its
eight SRAMs counted:

============  =============
Q             Mapped cells
============  =============
4             18,278
6             23,832
8             29,729
============  =============

Q = 6 comes nearest the planned 24,000, so ``REPLAY_DEPTH`` is 6.

Floorplan
=========

Die
---

The slices stand in two rows of two on either side of a horizontal spine that holds the top's
logic and regfiles. Slices 0 (west) and 1 (east) form the lower row in R0 with their pins on the
north edge. Slices 2 and 3 form the upper row, flipped MX, with their pins on the south edge.

=================================  =================  ===========================================
Size (planned)                     Value              Derivation
=================================  =================  ===========================================
Slice outline                      155 x 78 um        below
Channel within a row               10 um              2 um inside the 12 um limit
Die width                          320 um             2 x 155 + 10
Spine height                       49 um              below
Die height                         205 um             2 x 78 + 49
=================================  =================  ===========================================

The two channels line up at x = 155 to 165 um. The lower channel brings the clock and the
south-edge wires into the spine, and the upper one carries part of the engine wires, with the
rest on M7 over the upper slices. Each channel also carries the top's grid and a 1 um placement
keep-out against each slice.

The spine's height is set by its wiring. The busiest cut, just east of the front end and merge,
is crossed by the request broadcast (184), the writes to the two east slices (268), their
returns (592) and their credits and statistics (40), about 1,100 wires that run east and west on
M4 and M6. These give 1 / 0.048 + 1 / 0.064 = 36.5 tracks per um. At 62% of the tracks, the rest
left to power straps and the spine's own cells, the wires need 1,100 / (0.62 x 36.5) = 49 um. At
the planned top size (about 9,700 flops at 0.36 um² and 13,800 other cells at 0.11 um², about
5,050 um²) the spine and channels, less the two regfiles, are about 30% full.

As built, the slice is 162 x 99.9 um and the die 338.4 x 256.2 um. The slice's first global
routes (runs R1 to R4 in the run records) overflowed at the SRAM channels and across the middle of
the logic band on M2 and M4, so the channels were widened to 7.02 um and the logic band above the
SRAMs made 20% taller. Each bank's write data register now stands in its own channel. The top's
core ends at the upper slices' north edge, because the rails of rows above them could reach no
strap.

The spine holds the ingress writer and the descriptor table at its west end beside the ingress
pins, with the two regfiles side by side and mirrored MY so that their pins face east. The front
end, the merge, the APB slave and the reset logic sit at its center, where the two channels meet
it.

As built since run T10, the regfiles stand at the spine's two ends, each against the upper row
between a VDD and a VSS bump and facing the spine's middle: ``u_regfile0`` in the first gap
(x = 25.8 to 34.2 um, mirrored MY) and ``u_regfile1`` in the last (x = 285.8 to 294.2 um,
unmirrored R0). Between the ends the spine carries the slices' request, return and write buses
lengthwise, and a regfile there leaves them only M6 over two thirds of the spine's height: the
top's global routes overflowed 1,441 and 2,239 times at a regfile in the second and the third
gap (T10a, T10b), against 811 in all with the regfile at the east end (T10c), whose route left
no marker.

Slice
-----

A slice, drawn as in the lower row, holds its eight SRAMs in one row along its south edge as four
bank pairs, bank 0 in the west. In each pair the west SRAM is mirrored MY, so both pin edges face
a shared channel that holds the bank's SRAM input and read registers. The two SRAMs share their
address and write-data nets across the channel, the read register selects between them there,
and about 140 wires leave each channel northward on M3 and M5. The pairs stand back to back on
their pinless sides. The SRAM obstructions stop at M4, so M5 also crosses the SRAMs. Each bank's
arbiter and replay queue sit above its pair, and the band along the north edge holds the input
registers, the return crossbar and the output registers under their pins. Each SRAM has a 1 um
keep-out.

The width is the SRAM row plus four channels. The row is 8 x 16.72 = 133.76 um. A channel must
carry the 140 northbound wires (257 tracks of M3 and M5 in 5.31 um, 54% used) and about 140
registers (about 51 um² in the 139 um² left between the keep-outs), so the four channels are
planned at 5.31 um each, and the width is
133.76 + 4 x 5.31 = 155 um.

Utilization is standard-cell area (taps, buffers and clock cells included, fill and decap
excluded) over core area less SRAM area, measured on the routed slice by the project's own
script. The height comes from the 56% target. The SRAMs take 8 x 16.72 x 42.0 = 5,618 um². The
planned cells take about 3,350 um² (2,800 scan flops at 0.36 um² and 21,200 other cells at
0.11 um²), plus about 8% of taps, clock cells and buffers that the flow adds, about 3,620 um².
The height is then

   (3,620 / 0.56 + 5,618) / 155 = 78 um,

which leaves 36 um above the SRAM row. The outline is fixed at RTL freeze from the first
synthesis, by the same derivation.

Pins
----

A slice has all its pins on the long edge that faces the spine (the north edge in R0), on M5
with at least one free track between pins. At a 0.192 um pitch the 653 pins span 125 um of the
155 um edge.

============================  ===================================================================  ====
Slice group                   Ports                                                                Pins
============================  ===================================================================  ====
Clock, reset, strap           ``clk``, ``rst_n``, ``slice_id[1:0]``                                4
Request broadcast             ``req_valid[7:0]``, ``req_word[103:0]``, ``req_byte[23:0]``,         184
                              ``req_size[15:0]``, ``req_tag[31:0]``
Ingress write                 ``wr_valid[1:0]``, ``wr_odd``, ``wr_row[8:0]``, ``wr_data[127:0]``   140
Return                        ``rsp_valid[7:0]``, ``rsp_tag[31:0]``, ``rsp_data[255:0]``           296
Credits, statistics           ``crd_count[15:0]``, ``stat_replay[3:0]``                            20
Scan                          ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``                     9
Total                                                                                              653
============================  ===================================================================  ====

From west to east the slice edge holds the ingress write group, the request and return bits of
engines 0 to 3 (60 pins an engine), ``clk`` and ``rst_n`` at the middle of the edge, engines 4
to 7, the credits and statistics, and ``slice_id`` with the scan pins. The clock pin at the
middle makes the top's four branches to the slices equal in length, because MX keeps x.

================  ====  ======================================================================  =====
Top edge          Side  Ports                                                                   Pins
================  ====  ======================================================================  =====
Engines           N     requests and credits (25 an engine), responses (38 an engine),          561
                        packet notice (57)
Ingress           W     ``ing_*``                                                               554
APB, clock, scan  S     ``pclk``, ``presetn``, ``apb_*`` (83), ``clk``, ``rst_n``,              134
                        ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]`` (51)
================  ====  ======================================================================  =====

The engine edge is grouped by engine from engine 0 in the west, each group of 63 pins holding that
engine's request and response bits. The packet notice sits in the middle, between engines 3 and
4. The 561 pins are on M7 at a 0.128 um pitch, so they span 72 um centered over the upper channel
at x = 160 um. The ingress pins stand on the west edge within the spine, 277 on M4 every third
track (40 um) and 277 on M6 every second track (35 um). The south pins are on M7 at a 0.128 um
pitch, 17 um centered under the lower channel, with ``clk`` at x = 160 um.

Layers
------

Slices route signals on M1 to M5. The top routes signals up to M7, so its wires cross the slices
on M6 and M7. Engine wires run north and south over the upper slices and in the upper channel,
and slice buses run east and west in the spine on M4 and M6. M8 and M9 carry power only.

Power
=====

A slice's grid has rails on M1 and M2 and straps on M4 and M5, with M5 straps over the SRAMs that
land on the SRAMs' M4 supply stripes. Its supply pins are its M5 straps. The top adds an M8 and
M9 mesh over the whole die, joined to the spine's own grid by stacked vias. Over each slice, an
M7 strap 0.544 um wide lies on every slice strap and is joined to every M8 crossing, and M6 pairs
run across the slice at both ends of the straps and at every eighth of their length, joined to
the slice straps and the M7 straps below them. A slice strap is therefore fed at nine points,
12.5 um apart, and its current does not run far along it.

The static IR limit is 2% of the supply on each rail, 14 mV at the typical corner's 0.7 V. A cell
in a slice sees the drop of the top's mesh down to the slice's M5 pins plus the drop in the
slice's own straps and rails, so the two shares add. The top's mesh carries the current of all
four slices and of the spine sideways between bumps 50 um apart, while a slice's straps are fed
from above at nine points and carry current mostly down to its rails. The split is therefore:

=======  =====  =======
Level    Share  At 0.7 V
=======  =====  =======
Slice    0.5%   3.5 mV
Top      1.5%   10.5 mV
Sum      2%     14 mV
=======  =====  =======

Each SRAM and regfile is taken at 3 mW at full read rate (an estimate), 24 mW for a slice and
102 mW for the 34 macros. Logic power comes from the workload's activity. The top is fed from a
bump array on M9 at a 50 um pitch over the whole die, seven columns from x = 10 um and five rows
centred on the die (``scripts/write_power_sources.py``), with VDD and VSS in a checkerboard. The
spine's row holds VDD bumps at x = 10 and 110 um and a VSS bump at x = 60 um, and each descriptor
regfile stands in one gap of that row, 20 um from its VDD bump. Each bump feeds every M9 strap
of its net under its 16 um pad, and those points are given to sign-off as supply sources.

Scan
====

Scan flops are swapped in by a script after the floorplan and stitched by location after global
placement. Chains follow clock domains, and no chain ends on a synchronizer's first stage. Clock
gates are ICG cells behind ``gxb_clock_gate``, with ``scan_en`` on the test enable. Shift runs at
10 ns a bit.

=============  ==========================  ==========================================  ==============
Top scan port  Chain                       Flops                                       Planned length
=============  ==========================  ==========================================  ==============
0 to 15        slice i / 4, chain i mod 4  that slice's ``clk`` flops, four chains     about 1,100
16 to 26       top                         the top's own ``clk`` flops, eleven chains  about 950
27             top                         ``pclk`` flops                              about 70
=============  ==========================  ==========================================  ==============

A slice has 4,373 scan flops in four chains of 1,093 or 1,094 (run R5), and the top has about
10,450 ``clk`` and 66 ``pclk`` scan flops (run T1). The top's ports 0 to 15 feed the slice chains
directly, since an even share of the 27 ``clk`` chains (about 1,040) is already less than a slice
chain. The top's own ``clk`` flops are shared out evenly among ports 16 to 26 by location. The
longest chain is therefore a slice chain, and loading it takes about 11 us. Each synchronizer's
second stage follows its first stage on the chain. The eight reset synchronizer flops have no
scan twin and stay off the chains.

Clock tree
==========

The top's ``clk`` tree enters at the south pin, runs up the lower channel into the center of the
spine and branches east and west to the four slice clock pins at x = 77.5 and 242.5 um, which are
equally far from the center. It also drives the spine's own sinks. The top balances its tree
against the slices' insertion delay, read from their timing views, and a flat timing run across
both levels confirms the result. ``pclk`` enters beside ``clk`` and drives only the APB slave and
the pclk side of the crossing at the spine's center.

In a slice the tree starts at the clock pin at the middle of the north edge. Every SRAM clock pin
(25 fF) is a tree sink with a leaf driver of its own, because one on a shared leaf breaks the
60 ps clock slew limit at the typical corner. Clock gates stay open while their domain is in
reset.

ECO readiness
=============

In the frozen design a queued load can wait without bound, while new loads keep taking its bank
or while its own engine keeps loading the slice and so is never eligible. The replay-age ECO bounds
that wait. Every replay entry carries an age, and an entry that has waited over 16 cycles wins its
bank ahead of new loads. The rules and the wait bound that a test checks are in the interface
specification, section Replay age at the ECO level. The ECO is signed off as the level
``gxb_slice_eco`` with the same limits, the slice outline, ports and pins and the top unchanged.
Its RTL is a patch in ``eco/`` that make applies to a copy of the frozen RTL, which stays as it is.

Age and pick
------------

Each entry has a 5-bit age register. It is written with 1 when the entry is allocated and counts
up at every edge until bit 4 is set, where it stops. The register runs one count ahead of the age
at the next arbitration, so bit 4 alone tells the pick, made one cycle ahead, that the entry is
aged at the arbitration it is made for. No wider count is needed, because the order of the
entries comes from the pair matrix and not from the ages.

The pick uses only registers and the write ports. In the cycle before arbitration A each bank
takes its oldest aged entry through the pair matrix, leaving out the entry that it serves for the
pick at A - 1, and registers it one-hot. The slice passes over the banks that the beat on
``wr_*`` will write at A, takes the first of the rest in the order of the turn counter's bits
[2:1] at A, and registers the picked bank, the picked entry's engines (M) and each bank's hold
flag. In S1 the pick enters the loop through these registers: the hold flag stands beside the
write term, M removes engines from the eligible mask, and the picked entry is one more source of
the SRAM address and of the served queue loads. A held bank coalesces with the word that it
reads. The new rows' compare with every entry, which the frozen loop already makes, is ANDed with
the picked entry's one-hot, or with the one-hot of the entry that rule 3 selects, to serve the new
group to that word. The queued loads to the picked word are found from the pair matrix's row
matches with the picked entry. This adds a few gates to the loop, against the frozen slice's
373 ps of register-to-register slack in placement.

The rules keep the frozen design's invariants without a new compare in S1:

* A bank with a new half of an engine in M holds all its new groups, because a group's credit
  returns either at arrival or when its entry empties, so a group must win or lose whole.
* The held groups take the entries that the pool gave them, so the group credits still keep
  every queue from overflowing.
* The pick order dwells two cycles on each bank, and consecutive beats write alternate bank
  pairs, so each bank comes first in a cycle without a write once in every 8 cycles, whatever
  the ingress does. That is the argument of the return-lane turn, applied to the pick.
* The picked entry is the bank's oldest, and the other queued loads that its read serves are of
  engines outside M, each its engine's oldest to the word, so one read still serves at most one
  queued load per engine.
* A new group served with a held bank's read holds no engine in M, and an engine with a new half
  has no eligible queued load in the slice, so no lane carries two halves.

Cost and checks
---------------

The patch (``eco/age.patch``, applied by ``make eco-rtl``) changes ``gxb_bank``, ``gxb_slice``
and ``gxb_slice_input``, whose one new port carries the turn counter's next value to the pick.
It adds 5Q age flops and Q candidate flops to each bank, and 16 pick flops to each slice (the
picked bank, M and the hold flags), 160 flops a slice at Q = 6. The flow's synthesis script,
run on the frozen and the patched copy, gives these counts at Q = 6 before buffering, the clock
tree and scan. The bank alone was synthesized with its parameter default set to 6 in a scratch
copy, which maps it differently from the slice's banks, so its counts compare only with each
other:

==========================  ==========  ==========  =========
Synthesis                   Frozen      Patched     Change
==========================  ==========  ==========  =========
Bank alone, cells           4,841       5,011       +170
Bank alone, flops           823         859         +36
Slice, cells                26,482      28,430      +1,948
Slice, flops                4,373       4,533       +160
Slice, cell area (um²)      3,619       3,837       +217
==========================  ==========  ==========  =========

A bank alone grows by little more than the room kept for it (5Q flops and about 25Q gates). The
flattened slice grows by much more, because the mapper, which works to the clock period,
restructures logic throughout the slice, mostly with inverters, buffers and comparator gates.
The coalescing of held banks added 214 cells and 17 um² of it. The slice's 217 um² of cell area
are about 2.3 points of utilization on the 9,604 um² that the 162 x 94.5 um outline leaves beside
its SRAMs, which the ECO level's placement measures.

Static timing of the two synthesized netlists at SS, without wires, compares the paths:

===============================================  =========  =========
Worst setup slack (ps)                           Frozen     Patched
===============================================  =========  =========
Arbitration loop, into a queue entry's mask      +488.0     +414.1
Arbitration loop, into an SRAM address pin       +512.3     +534.5
``wr_*`` ports into the pick registers           none       +248.3
``req_*`` ports into the group leaders           +153.1     +107.3
===============================================  =========  =========

The loop loses about 74 ps against the frozen slice's 373 ps of register-to-register slack in
placement, where the first patch, without the held banks' coalescing, lost 17 ps. Its worst path
runs from the group leaders through the entry allocation into a mask, which the patch does not
change, so most of the loss is the mapper's. The request ports' path has no new logic either,
and it lost 46 ps with the mapping alone, but it was the slice's worst path in placement
(+34.9 ps in run P4), so it needs watching at the ECO level.

The aged rule is checked in the bank model (section Protocol models) with a scaled-down
threshold, and on the patched copy by these runs. The top-level row was run on the first patch,
before the held banks coalesced, and has not been run again since:

=====================================================  ============================================
Run                                                    Result
=====================================================  ============================================
Starvation test (``scripts/starvation.sh``), 12 cases  every case passes on the patch and breaks
                                                       the bound on the frozen RTL
Slice testbench, its five sign-off runs with           pass, and fail on the frozen RTL
``+level=eco``
Slice testbench, the same runs with the frozen rules   fail on the patch, as they must, on queued
                                                       loads served outside their turn or beside a
                                                       new load, and on held new loads
Top-level testbench, 12 runs, on the patched slice     pass on the first patch, with the frozen
                                                       design's figures (8 loads per cycle,
                                                       latency 9, slowest late load 60 cycles)
Four-state reset simulation of the top                 pass, no control output unknown
``verilator --lint-only -Wall`` of the slice           the frozen slice's two warnings and no more
=====================================================  ============================================

Four of the starvation cases come from the review of the ECO's plan (design review, rows R21 to
R24). ``starvation_pick_word`` fails on the first patch, whose picked read served no other load,
and the other three pass on it, because their faults were in the specification. The testbench
checks a case's probe loads (``probe`` lines, with the outcome ``held``, ``arrival`` or ``pick``)
at the edge at which they arbitrate, and checks every bank's ``crd_count`` at every edge of an
ECO-level run.
