=====================================
Quartzite-GXB interface specification
=====================================

``gxb_top`` is the offset-load gather crossbar of a 400G capture filter. The parser writes
packets into its 64 KB segment buffer, and eight filter engines bind to a packet and read it back
with tagged loads of 1, 2 or 4 bytes. This specification gives what you see at the ports and
registers of ``gxb_top``, and at the ports of its hardened partition ``gxb_slice``, fully enough
to write a testbench and a reference model from it.

Times are counted in rising edges of ``clk`` unless ``pclk`` is named. A transfer is *sampled
at edge X* when its valid and its handshake are both high at the rising edge X. Engine buses are
packed with engine 0 in the low bits, so engine e's tag is ``eng_req_tag[4e+3:4e]`` and its data
``eng_rsp_data[32e+31:32e]``.

Ports
=====

gxb_top
-------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 28
     - scan chain inputs (chains 0 to 15 pass through slice i / 4, chain i mod 4; chain 27 shifts on ``pclk``)
   * - ``scan_out``
     - out
     - 28
     - scan chain outputs
   * - ``eng_req_valid``
     - in
     - 8
     - one request per engine per cycle, each spending one credit
   * - ``eng_req_bind``
     - in
     - 8
     - 1 for a bind, 0 for a load
   * - ``eng_req_tag``
     - in
     - 32
     - 4 bits per engine
   * - ``eng_req_offset``
     - in
     - 128
     - 16 bits per engine, byte offset of a load in its packet; for a bind, bits [7:0] hold the
       descriptor index
   * - ``eng_req_size``
     - in
     - 16
     - 2 bits per engine: 0 for 1 byte, 1 for 2 bytes, 2 for 4 bytes, 3 malformed
   * - ``eng_req_credit``
     - out
     - 8
     - one cycle high returns one request credit to the engine
   * - ``eng_rsp_valid``
     - out
     - 8
     - one response per engine per cycle, which the engine must take
   * - ``eng_rsp_tag``
     - out
     - 32
     - tag of the request answered
   * - ``eng_rsp_data``
     - out
     - 256
     - 32 bits per engine, network order, zero-extended
   * - ``eng_rsp_error``
     - out
     - 8
     - the request failed (section Bounds and errors); data is zero
   * - ``eng_pkt_valid``
     - out
     - 1
     - packet notice, one cycle for each stored descriptor
   * - ``eng_pkt_desc``
     - out
     - 8
     - descriptor index
   * - ``eng_pkt_length``
     - out
     - 16
     - packet length in bytes, after truncation
   * - ``eng_pkt_port``
     - out
     - 8
     - port sampled with the first beat
   * - ``eng_pkt_time``
     - out
     - 24
     - timestamp sampled with the first beat
   * - ``ing_valid``
     - in
     - 1
     - a beat is offered
   * - ``ing_ready``
     - out
     - 1
     - the writer takes the beat; a registered output
   * - ``ing_data``
     - in
     - 512
     - beat byte k in bits [8k+7:8k]
   * - ``ing_sop``
     - in
     - 1
     - first beat of a packet
   * - ``ing_eop``
     - in
     - 1
     - last beat of a packet
   * - ``ing_bytes``
     - in
     - 6
     - valid bytes of the last beat, 0 meaning 64; ignored on other beats
   * - ``ing_time``
     - in
     - 24
     - timestamp, sampled on the first beat
   * - ``ing_port``
     - in
     - 8
     - ingress port number, sampled on the first beat
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, asynchronous, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - low for wait states
   * - ``apb_pslverr``
     - out
     - 1
     - the access failed and changed nothing

gxb_slice
---------

The top drives the same request broadcast and ingress write controls to all four slices, and a
slice number on ``slice_id``. Every slice input is registered at the slice's edge and every output
comes from a register. ``REPLAY_DEPTH`` (Q) is the slice's one parameter. It accepts 2 to 8, and
this design sets it to 6.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register in the top
   * - ``slice_id``
     - in
     - 2
     - slice number, tied in the top
   * - ``req_valid``
     - in
     - 8
     - per engine, a load is broadcast (only in-bounds loads of size 0 to 2)
   * - ``req_word``
     - in
     - 104
     - 13 bits per engine, word W = A[15:3] of the load's first byte
   * - ``req_byte``
     - in
     - 24
     - 3 bits per engine, A[2:0]
   * - ``req_size``
     - in
     - 16
     - 2 bits per engine, 0 to 2
   * - ``req_tag``
     - in
     - 32
     - 4 bits per engine
   * - ``wr_valid``
     - in
     - 2
     - bit 0 writes beat word s, bit 1 beat word s + 4 (s is ``slice_id``); both set for a beat
   * - ``wr_odd``
     - in
     - 1
     - slot parity, selecting the slice's banks 2 and 3 when 1, banks 0 and 1 when 0
   * - ``wr_row``
     - in
     - 9
     - row, the slot number's bits [9:1]
   * - ``wr_data``
     - in
     - 128
     - [63:0] beat word s, [127:64] beat word s + 4
   * - ``rsp_valid``
     - out
     - 8
     - one load half per engine per cycle
   * - ``rsp_tag``
     - out
     - 32
     - tag of the half
   * - ``rsp_data``
     - out
     - 256
     - 32 bits per engine, the half's bytes in their final places, zero elsewhere
   * - ``crd_count``
     - out
     - 16
     - 4 bits per bank of the slice, credits returned in this cycle
   * - ``stat_replay``
     - out
     - 4
     - load halves that entered the slice's replay queues in this cycle
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Slice timing
~~~~~~~~~~~~

Edges in this section are counted at the slice's ports. A slice owns the half of a load that falls
in its banks. It owns the lower half when W[1:0] equals ``slice_id``, and the upper half of a
straddling load when (W + 1)[1:0] does, with W + 1 taken mod 8192. A request sampled by the slice
at edge Z arbitrates at edge Z + 1. A half served by the arbitration at edge A appears on
``rsp_*`` from edge A + 2, so a half served on arrival appears from Z + 3. In every engine field
whose ``rsp_valid`` bit is 0, ``rsp_tag`` and ``rsp_data`` are zero. A beat sampled on ``wr_*``
at edge W is written into its banks at edge W + 1.

``crd_count[4k+3:4k]`` carries the credits that bank k returns. A group served on arrival at edge
A returns one from edge A, and each queue entry that the arbitration at edge A empties returns one
from edge A + 1. A bank never returns more than Q credits in one cycle. In the cycle after the
first edge that samples ``rst_n`` high, ``crd_count`` carries Q for every bank and nothing else.
``stat_replay`` from edge A + 1 counts the new load halves that lost at edge A and entered a
replay queue.

Requests and writes are dropped at every edge that samples ``rst_n`` low, including a write due at
the first such edge. The SRAM contents are not cleared by a reset.

Slice arbitration
~~~~~~~~~~~~~~~~~

Each slice has a 3-bit counter c, which is 0 in the cycle after every edge that samples ``rst_n``
low and counts up by one in every cycle. The arbitration at edge A uses the value that c has in
the cycle ending at A. Each bank arbitrates alone, by these rules:

#. A bank that a beat writes at edge A serves nothing else. Every new group in it loses.
#. Otherwise, when new halves arrive, the winning word is that of the first engine with a new
   half in the bank, in the order c, c + 1 and so on (mod 8), whether or not engine c has a load.
   Every new half to that word is served, together with the eligible queued loads to that word,
   at most one for each engine, which is that engine's oldest queued load to the word in the bank.
#. With no write and no new half, the bank takes the oldest queue entry that holds an eligible
   load and serves every eligible queued load to that entry's word, again at most one for each
   engine, its oldest.
#. Each new group that loses enters the queue as one entry, which keeps its halves until each has
   been served.

A queued load of engine e is eligible at edge A only in bank k = (c[2:1] + e) mod 4, and only if
engine e has no new half in the slice at A, in any bank, whether or not that half wins. The slice
therefore never returns two halves of one engine in one cycle.

Queue entries are ordered by the edge at which they entered. The order among groups that enter a
queue at the same edge is free. The top keeps the groups in flight to a bank and in its queue
within Q, and a slice that is sent more has no defined outcome.

Replay age at the ECO level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO level of the slice, ``gxb_slice_eco``, has the ports, parameter and timing of
``gxb_slice``. It gives every queue entry an age, so that a queued load no longer waits without
bound. Rules 1 to 4 still hold, with the changes of this section.

An entry that enters a queue at edge E is *aged* at every arbitration from edge E + 17 on, that is
once it has waited over 16 cycles. The age counts every edge until the entry empties, whether a
beat writes the bank, new loads win it, the entry's engines are outside their turns or some of its
loads are served. A load never moves to another entry. An edge that samples ``rst_n`` low empties
every queue, so no entry is aged and nothing is picked at the first arbitration after a reset.

For each edge A the slice picks at most one aged entry. The pick is made in the cycle before A,
from the queue contents left by the arbitration at edge A - 2:

* A bank's candidate is its oldest aged entry, leaving out the entry picked for edge A - 1.
* A bank that a beat writes at edge A is passed over, so a write still wins its bank.
* Of the other banks with a candidate, the pick takes the first in the order c[2:1],
  c[2:1] + 1 and so on (mod 4), with c the counter value that the arbitration at A uses.

Let P be the picked entry, in bank k, and M the engines that P held after edge A - 2. The
arbitration at edge A then follows these rules as well:

5. Bank k reads P's word. It serves the loads that P still holds, whatever the turns, and with
   them every new group to that word that holds no engine in M, and the eligible queued loads to
   that word of engines outside M, at most one for each engine, its oldest. It serves nothing
   else.
6. A queued load of an engine in M is not eligible in any other bank.
7. A bank *holds* its new halves when it is bank k, when it has a candidate for the pick at A
   (picked or not), or when it has a new half of an engine in M. Unless it is bank k or a beat
   writes it, the bank serves queued loads by rule 3, as in a cycle without new halves, and with
   them the new group to the word that rule 3 reads if that group holds no engine in M. Every
   other new group of the bank loses and enters the queue by rule 4.

A held bank therefore serves a new group only with a word that it reads for queued loads anyway,
and never one that holds an engine in M, whose lane may carry a load of P. A group still wins or
loses as a whole, and the slice still returns at most one half per engine in a cycle. Because
the pick is made a cycle ahead, the arbitration at A - 1 can serve loads of P or empty it. Bank k
then still reads P's word and serves what P still holds, possibly nothing, with the loads of
rule 5, and M can name an engine that no longer has a load in P. A bank whose aged entries all
emptied at A - 1 still holds its new halves at A in the same way.

Credits and ``stat_replay`` follow the rules above and the timing of section Slice timing. A
group served with a held bank's read is served on arrival and returns its credit on
``crd_count`` from A. An entry that the arbitration at A empties, whether by the pick or by any
other read, returns its credit on ``crd_count`` from A + 1, which reaches the issue three edges
after A (section Bank credits), with the frozen slice's timing. A held group returns its credit
when its entry empties, and held new halves count as halves that entered a queue.

Wait bound
..........

The bound holds with the ingress writing at any rate, as long as consecutive beats on ``wr_*``
alternate ``wr_odd``, which the top always does because consecutive beats take consecutive ring
slots. Let a load half enter a queue at edge E, which is edge Z + 1 for a request that the slice
samples at edge Z and that loses on arrival.

=================================================  ==========================================
Case                                               Latest edge from which the half is on
                                                   ``rsp_*``
=================================================  ==========================================
No other entry of its slice that entered a queue   E + 20, which is Z + 21
at edge E + 1 or earlier is still queued after
edge E + 15
p other entries of its bank that entered at edge   E + 27 + 9p, at most E + 18 + 9Q
E or earlier are still queued at edge E
=================================================  ==========================================

The first case is the starvation bound. The entry is aged at E + 17 and is then the only
candidate, and a beat writes its bank at no more than one of the edges E + 17 and E + 18, because
consecutive beats write alternate bank pairs, so the pick serves it at one of them. In the second
case the pick order puts the bank first for two cycles in every eight, and no beat writes it in
one of the two, so the bank is picked at least once in every 9 cycles while it holds aged
entries, oldest first. Entries that entered at edge E beside the half's own count in p, because
the order among them is free and any of them can be picked first. At Q = 6 the half is on
``rsp_*`` from E + 72 at the latest. An entry that rules 1 to 4 serve earlier returns earlier.

At ``gxb_top`` a load whose request is sampled at edge Y, issued at edge Y + 2 (conditions 1 and
2 of section Response timing) and not straddling, and whose word loses at edge Y + 4, is then
served at edge Y + 22 at the latest in the first case. Its late response is ready to be sampled at
edge Y + 28 and is sampled then unless a due response or another late response of its engine takes
that cycle (sections Due and late responses and Credit hold).

Engine link
===========

Requests and credits
--------------------

Each engine has a request FIFO of four entries in the block and a credit counter of its own. An
engine may drive ``eng_req_valid`` only while it holds a credit, and every request sampled spends
one. Each cycle in which ``eng_req_credit`` is high returns one credit. A request sent without a
credit has no defined outcome. Requests of one engine are issued in order.

A request frees its FIFO entry at the edge at which it moves on to decode, which is the edge after
it is sampled when nothing ahead of it waits. The credit pulse for an entry freed at edge X is high
in the cycle after X. The credit spent by a request sampled at edge Y therefore comes back at edge
Y + 2 at the earliest and can carry a request sampled at Y + 3, so four credits let an engine send
a request in every cycle.

A tag is 4 bits, so an engine can have 16 requests outstanding. An engine must not send a request
with a tag whose response it has not yet sampled. The block does not detect the reuse, and the
outcome is undefined.

Each cycle in which ``eng_rsp_valid`` is high carries one response with its tag, data and error.
The engine cannot stall a response. From the edge at which the block leaves reset, in every
engine field whose ``eng_rsp_valid`` bit is 0, ``eng_rsp_tag``, ``eng_rsp_data`` and
``eng_rsp_error`` are zero.

Initial credits
---------------

Engines are reset with ``rst_n`` and come out of reset with no credits. After ``rst_n`` rises the
block leaves reset at the second or third rising edge (edge R). ``eng_req_credit`` stays low
until edge R + 16 and is then high for four consecutive cycles for every engine, which gives each
engine its four credits. A credit that an engine earns in a cycle that already carries an initial
pulse is owed and paid one per cycle after the initial pulses, as after a credit hold, so a
request sampled at edge R + 18 gets its credit back in the pulse sampled at edge R + 21. Counted
from the rise of ``rst_n``, the engine samples the four initial pulses at edges between the 19th
and the 23rd. Every engine must be out of reset, and counting pulses, by the 16th rising edge
after ``rst_n`` rises.

Credit hold
-----------

A late response (section Due and late responses) that is ready can wait while its engine's due
responses take every response cycle. When engine e has sent 32 due responses in consecutive
cycles, each in a cycle in which a ready late response of engine e could have gone instead, the
block sends no credit pulse to engine e from the next cycle on and counts the pulses that it holds
back. In the
cycle after a late response of engine e is sent, the pulses resume. The held-back ones are paid
one per cycle with new ones queued behind them, so ``eng_req_credit`` never carries more than one
credit in a cycle. No credit is lost or added.

Loads and binds
===============

Binds
-----

A bind (``eng_req_bind`` = 1) names a descriptor index d in ``eng_req_offset[7:0]``. Bits [15:8]
of the offset and ``eng_req_size`` are ignored. The block checks d when it reads the descriptor
table, one edge after it samples the bind unless the bind waits for the table (section Requests
that meet). If d is in use (section Descriptors and packet notice), the engine is bound to that packet's
base and length, and the response carries the length in data bits [15:0] with zero above and
``eng_rsp_error`` low. If d is not in use, the response has zero data and the error set, and the
engine is left unbound. Every later request of the same engine uses the binding that the bind
set, including a request sampled in the next cycle. A binding lasts until the engine's next bind
or a core reset. An engine is unbound after a core reset.

Loads
-----

A load (``eng_req_bind`` = 0) reads n bytes (n = 1, 2 or 4, from ``eng_req_size``) at byte
``eng_req_offset`` of the engine's bound packet.

Address arithmetic
------------------

A packet with base slot s starts at byte address 64 x s. A load reads the bytes A to A + n - 1,
each mod 65536, where

   A = (64 x s + offset) mod 65536.

=========================  ===========================
Field                      Bits
=========================  ===========================
Word W                     A[15:3]
Byte within the word       A[2:0]
Bank (0 to 15)             W[3:0]
Slice                      W[1:0]
Bank within the slice      W[3:2]
Row within the bank        W[12:4]
SRAM within the bank       row bit 8
SRAM address               row bits [7:0]
=========================  ===========================

Byte j of a word is its bits [8j+7:8j]. Ring slot n (0 to 1023) holds words 8n to 8n + 7 in row
n[9:1], so an even slot lies in banks 0 to 7 and an odd slot in banks 8 to 15. Beat byte k,
``ing_data[8k+7:8k]``, is written to byte k mod 8 of word 8n + k / 8 of the beat's slot.

Byte order
----------

Byte A + i of an n-byte load is returned in ``eng_rsp_data`` bits [8(n-1-i)+7 : 8(n-1-i)] of its
engine's lane, and the bits above 8n are zero. The first byte in the packet is therefore the most
significant byte of the value, as in network order.

As an example, take a packet with base slot 5 (byte address 320) whose IPv4 destination address
10.0.0.1 is at packet bytes 30 to 33. The parser delivers it in the first beat as
``ing_data[247:240]`` = 0x0A, ``ing_data[255:248]`` = 0x00, ``ing_data[263:256]`` = 0x00 and
``ing_data[271:264]`` = 0x01. A 4-byte load (size 2) at offset 30 gives A = 350 = 0x015E, so
W = 43 and A[2:0] = 6.

=====  ====  ====  =====  ==============  ===  ==========  ============
Half   Word  Bank  Slice  Bank in slice   Row  Word bytes  Packet bytes
=====  ====  ====  =====  ==============  ===  ==========  ============
lower  43    11    3      2               2    6, 7        30, 31
upper  44    12    0      3               2    0, 1        32, 33
=====  ====  ====  =====  ==============  ===  ==========  ============

The response data is 0x0A000001. A 2-byte load at offset 12 of the same packet reads the
EtherType bytes 0x08 and 0x00 from word 41 (bank 9) and returns 0x00000800.

Straddles
---------

A load straddles two words when A[2:0] + n > 8, which only a 2- or 4-byte load can do. Its lower
half is bytes A[2:0] to 7 of word W, and its upper half is bytes 0 to A[2:0] + n - 9 of word
W + 1 mod 8192. The two halves lie in adjacent banks, which are always in different slices. The
engine receives one response holding both.

At the ring's end the upper half wraps from bank 15 to bank 0. For a packet with base slot 1023,
a 4-byte load at offset 62 gives A = 65534 = 0xFFFE. Its lower half is bytes 6 and 7 of word
8191 (bank 15, slice 3, row 511), and its upper half is bytes 0 and 1 of word 0 (bank 0, slice 0,
row 0), which hold packet bytes 64 and 65 in slot 0.

Bounds and errors
-----------------

A failed request is answered with zero data and ``eng_rsp_error`` set, without a buffer access.

=====================================================  =======================
Case                                                   Counted in VIOLATIONS
=====================================================  =======================
Load with offset + n greater than the packet length    yes
Load of size 3 (malformed)                             yes
Load from an engine that is not bound                  yes
Bind to a descriptor that is not in use                no
=====================================================  =======================

The sum offset + n is formed without overflow, so offsets near 65535 are out of bounds. A load
with several faults is counted once. For a packet of length 60, a 4-byte load at offset 56 is in
bounds and one at offset 57 is not.

Response timing
===============

A request sampled at edge Y that meets no conflict is answered with ``eng_rsp_valid`` sampled at
edge Y + 9, a latency of 9 cycles. A load meets no conflict when all of these hold:

#. No earlier request of its engine is still waiting in the block to be issued.
#. Each bank that it reads has, when it is issued at edge Y + 2, at least as many free credits,
   counted as in section Bank credits, as there are load halves of all engines for that bank in
   that cycle.
#. No beat writes that bank when it arbitrates at edge Y + 4. The beat sampled at edge Y + 1 is
   the one written then, in banks 0 to 7 if its slot is even and in banks 8 to 15 if it is odd.
#. No load of another engine sampled at edge Y has a half on a different word of the same bank
   and wins. Which of two such loads wins is free.
#. At the ECO level, each bank that it reads either does not hold its new halves at edge Y + 4
   (rule 7 of section Replay age at the ECO level), or reads the load's word at that edge for
   the picked entry or for rule 3, and the load's group holds no engine of the picked entry.

A bind, and a request that fails, has the same latency when condition 1 holds and, for a bind, its
descriptor table half is not taken by another bind or by the writer (section Requests that meet).

Due and late responses
----------------------

A request issued at edge I is due at edge I + 7. Its response is sampled at that edge when every
half of it was served on arrival, and always for a bind or a failed request. This is a due
response, and it always takes its cycle.

A load whose halves are not all served on arrival is late. A half that loses its bank waits in the
bank's replay queue, and while new loads of other engines keep taking that bank, the wait has no
bound. At the ECO level the wait is bounded (section Replay age at the ECO level). A late response can be sampled at the earliest six edges after the arbitration that serves
its last half, one edge later than a half served on arrival. In every cycle in which an engine has
no due response and at least one late response is ready, one late response is sent. When several
are ready they are taken round robin by tag, starting after the tag last sent late (after a core
reset, from tag 0). An engine's responses can therefore come in a different order from its
requests.

Bank credits
------------

Each bank has Q credits. A group (the load halves issued in one cycle to one word of one bank)
takes one credit at its issue. A group served on arrival returns its credit to the issue four
edges after its own. A group that waits returns it to the issue three edges after the arbitration
that empties its queue entry. A bank whose replay queue is empty therefore always has a free
credit.

At each issue, a bank's free credits are also reduced by a reservation left by the issue one edge
earlier. When the bank then fit all the halves that wanted it, the reservation is one credit for
each group that wanted the bank and of which no half issued, such as a straddling load held back by
its other bank. When the bank did not fit them, had a free credit and no group issued to it, the
reservation is one credit. When a bank has at least as many free credits as the load halves that
want it in a cycle, all of them issue. Otherwise at most one group issues to that bank in that
cycle, chosen by a rotating engine priority, and which one is free. A straddling load issues only
when both its banks let it. A load that does not issue waits in its request FIFO with the later
requests of its engine. Under sustained traffic that keeps its banks short of credits, that wait
has no stated bound.

To aim loads at the banks that the ingress leaves free, send the loads sampled at edge Y to the
eight banks that the beat sampled at edge Y + 1 does not write (condition 3). A beat sampled at
edge X is written to its banks at edge X + 3.

Ingress
=======

The writer takes a beat at each edge at which ``ing_valid`` and ``ing_ready`` are both high.
``ing_ready`` is registered and depends on no input of the same cycle, apart from the reset that
closes it at once. A packet's first beat has ``ing_sop`` set, its last beat ``ing_eop``, and a
packet of one beat has both. ``ing_time`` and ``ing_port`` are sampled with the first beat and
``ing_bytes`` with the last.

Each beat of a packet takes the next ring slot and writes all 64 bytes, valid or not. After a core
reset the first packet starts at slot 0, and every packet starts at the slot after the previous
packet's last slot, mod 1024. A packet's base is the slot of its first beat, and its length is
64 x (beats - 1) + the last beat's valid bytes.

A packet may be at most 9216 bytes (144 beats). The beats after the 144th, up to the last, are
taken and dropped without a write or a slot. The packet is stored with length 9216 and its
truncated flag set.

The framing errors are handled as follows:

* A beat with ``ing_sop`` set while a packet is open closes the open packet with the beats that it
  has so far (length 64 x beats) and sets its truncated flag. The beat then starts a new packet if
  a descriptor is free, counting the one just closed, and CTRL.ING_EN is 1. Otherwise it is
  dropped.
* A beat with ``ing_sop`` clear while no packet is open is taken and dropped.

``ing_ready`` is low in these cases:

* the core is in reset;
* no packet is open, and CTRL.ING_EN is 0 or 256 descriptors are taken;
* the next slot belongs to a packet that is not released, or to the open packet, even when the
  next beat would be dropped because its packet is past the length limit.

A descriptor is taken from its packet's first beat until it is released, so ``ing_ready`` can fall
a few cycles before the 256th notice. Otherwise ``ing_ready`` is high, so the writer takes one beat
in every cycle. After a core reset, ``ing_ready`` is first high in the cycle after edge R + 1
(section Initial credits). A first and last beat that arrives while a packet is open ends two
packets, the open one and itself. Both descriptors are stored, one cycle apart, and ``ing_ready``
stays high.

Descriptors and packet notice
=============================

A descriptor is stored for each packet once its last beat has been taken, in index order 0 to
255 and then 0 again. Each descriptor is 64 bits:

=======  ==============================
Bits     Field
=======  ==============================
[9:0]    base slot
[25:10]  length in bytes
[49:26]  timestamp (``ing_time``)
[57:50]  port (``ing_port``)
[58]     truncated flag
[63:59]  zero
=======  ==============================

For each stored descriptor ``eng_pkt_valid`` is high for one cycle with the index, length, port
and timestamp, in index order. The writer stores one descriptor per cycle. With X the edge that
samples the beat that closes the packet (its eop beat, or the beat that closed it by a framing
error), the notice is sampled at edge X + 3, or one edge later when the store is still busy with
an earlier descriptor of a beat that ended two packets. A load bound by a bind sampled at or after
the notice's edge finds every beat of the packet in the buffer.

The truncated flag is kept in the descriptor for later use and is shown at no port. A packet cut at
the limit is therefore seen only as one of the maximum length, which a packet of exactly that size
also has, and a packet closed by a framing error only by its length.

A descriptor is in use from its notice until it is released. A bind sampled at or after the edge
that samples the notice finds it in use.

Ring release
============

The block counts stored descriptors mod 512, which is the 8-bit index with a wrap bit. Software
keeps the same count from the notices. Writing index r to RELEASE releases every descriptor from
the oldest unreleased one up to r - 1, together with the ring slots of their packets. With rel
the current release index and next the count of stored descriptors, r is accepted when
(r - rel) mod 512 is at most (next - rel) mod 512. Any other r completes with ``apb_pslverr`` and
changes nothing. Writing r = rel changes nothing and is accepted. Both counts are 0 after a core
reset.

When the RELEASE write completes on APB, the core has taken it, and the descriptors and slots that
it frees are free for the writer. Releasing a descriptor does not unbind the engines bound to it.
Their loads still read its slots, which the writer may overwrite after the release, so you must
release a packet only when no engine reads it any more.

APB registers
=============

The APB slave runs on ``pclk`` and takes 32-bit accesses at byte addresses. Unused bits read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 13 14 9 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - read/write
     - 0x3
     - [0] ING_EN: when 0 the writer starts no new packet, and an open packet completes.
       [1] CNT_EN: the counters count only when 1.
   * - 0x004
     - RELEASE
     - read/write
     - 0x000
     - [8:0] release index (section Ring release). A read returns the last value accepted since
       the APB reset.
   * - 0x008
     - STATUS
     - read only
     - (live)
     - [0] CORE_RESET: the core is in reset, as seen on ``pclk``. It follows ``rst_n`` through
       a two-flop synchronizer, and a read whose setup phase is sampled at the fourth ``pclk``
       edge after ``rst_n`` falls or rises, or later, returns the new value. [1] BUSY: a
       crossing to the core is in progress.
   * - 0x00C
     - CONFLICTS
     - read, any write clears
     - 0
     - [31:0] load halves that entered a replay queue
   * - 0x010
     - VIOLATIONS
     - read, any write clears
     - 0
     - [31:0] loads that failed (section Bounds and errors)

A write to STATUS is ignored and completes without error. The counters live in the core and are
cleared only by a core reset. They saturate at 2^32 - 1. A read returns the count at the ``clk``
cycle in which the core takes it. A clear sets the count to zero, and the events of the ``clk``
cycle in which it acts are not counted. A write to CTRL can act in the core from its setup phase
on, and acts within four ``clk`` cycles after it completes. After a core reset alone RELEASE still
reads the last accepted value, while the core's release index is 0.

Wait states
-----------

Accesses to CTRL and STATUS, reads of RELEASE, and accesses to unmapped addresses complete with
no wait state. A write of RELEASE and any access to CONFLICTS or VIOLATIONS crosses to the core
and back by a request and acknowledge handshake. ``apb_pready`` stays low until the answer is back
on ``pclk``. Such an access has at most 8 wait states with the clocks at their functional periods,
including the time for an earlier crossing to finish. A crossing access that fails because
STATUS.CORE_RESET is 1 completes after one wait state and never reaches the core.

Errors
------

An access completes with ``apb_pslverr`` set and changes nothing in these cases:

* the address is none of the five above, including one not a multiple of 4 (a read returns 0);
* a RELEASE write with an index out of range;
* a RELEASE write or a counter access while STATUS.CORE_RESET is 1, or when the core enters reset
  during the access (a read returns 0).

A core reset whose ``rst_n`` falls in the last three ``pclk`` cycles before the edge at which a
crossing access completes can no longer stop it. The access completes normally, the core has
acted on it, and a RELEASE write then reads back its new index while the core's release index
is 0.

Resets
======

=============  ========================================================  ==============================
Reset          Clears                                                    Keeps
=============  ========================================================  ==============================
``rst_n``      the ring, the descriptors, the release index, the         the APB registers CTRL and
               request FIFOs, the bindings, the bank credits and         RELEASE
               queues, the result tables and the counters
``presetn``    CTRL, RELEASE and the APB side of the crossing            everything in the core,
                                                                         counters and release index
                                                                         included
=============  ========================================================  ==============================

Each reset must be held low for at least 32 ``clk`` cycles and at least 4 ``pclk`` cycles. That
covers the synchronizers of both clocks (three edges each), the register that resets the slices
and the crossing's handshake, with margin. The two resets may be asserted and released in any
order.

No port takes a transfer while the logic behind it is in reset. From the moment ``rst_n`` falls
until the block leaves reset, ``ing_ready``, ``eng_req_credit``, ``eng_pkt_valid`` and
``eng_rsp_valid`` are low, and engine requests are ignored. ``eng_rsp_tag``, ``eng_rsp_data``
and ``eng_rsp_error`` are undefined while the core is in reset. Loads in flight at a core reset are
never answered, and an open packet is lost. While the APB side is in reset, ``apb_pready`` and
``apb_pslverr`` are low and no access completes.

==============================  ==================================================================
First access after the reset    Outcome
==============================  ==================================================================
Beat after ``rst_n``            Taken at the first edge at which ``ing_ready`` is high, no earlier
                                than the edge at which the block leaves reset. It must be a first
                                beat, or it is dropped.
Engine request after ``rst_n``  Possible only after the initial credits (section Initial credits).
APB access after ``rst_n``      CTRL and STATUS complete normally. A crossing access that starts
                                within 3 ``pclk`` cycles after ``rst_n`` rises either completes
                                normally or with ``apb_pslverr`` and no effect. Later ones
                                complete normally.
APB access after ``presetn``    An access whose setup phase falls in the first ``pclk`` cycle after
                                ``presetn`` rises is held with wait states until the APB side
                                leaves reset, then completes normally.
==============================  ==================================================================

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Loads of several engines to one word, sampled at one edge
     - One read serves them all, and each is answered as if alone.
   * - Loads of several engines to different words of one bank, sampled at one edge
     - One word wins by a rotating engine priority, and which one is free. The others wait in the
       replay queue, or in their request FIFOs when the bank is short of credits.
   * - Loads of several engines to a bank short of credits, in one cycle
     - At most one group issues to that bank, by a rotating engine priority, and which one is
       free (section Bank credits).
   * - New groups that lose in one bank at one edge
     - Each enters the queue, and the order of age among them is free.
   * - Two queued loads of one engine to one word
     - Served by separate reads, the older first.
   * - A queued load that has waited over 16 cycles, at the ECO level
     - It wins its bank ahead of new loads and outside its engine's turn, one such entry per
       slice and cycle (section Replay age at the ECO level).
   * - A load and an aged entry in its slice, at the ECO level
     - A conflict when the load's bank holds its new halves (condition 5 of section Response
       timing). The load waits in the replay queue, even alone in its bank with free credits
       and no beat, and is answered late.
   * - A load to the word that a held bank reads, at the ECO level
     - Served by that read when the load's group holds no engine of the picked entry, so it is
       not a conflict. The eligible queued loads to that word are served by the same read.
   * - A tag reused before its response
     - Forbidden. The outcome is undefined.
   * - A beat and a load on one bank (load sampled at Y, beat at Y + 1)
     - The write wins. The load waits and then reads the word with that beat's data.
   * - A load and later beats to its word
     - A load sampled at Y sees every beat sampled up to edge Y + 1. Whether it sees a later one
       is free. The writer never writes a slot of a packet in use, so a load of a bound packet
       that is in use returns that packet's bytes.
   * - A bind and the store of its descriptor
     - A bind sampled at or after the notice's edge finds the descriptor in use. A bind sampled
       earlier finds it in use or not, and either is allowed.
   * - Two binds in one cycle to descriptors of equal index parity (one table half)
     - They read the table one per cycle, in a free order. The later bind, and the requests of
       its engine behind it, are delayed.
   * - A bind and the writer's table read after a release, on one table half
     - The writer reads first, and the bind waits one cycle.
   * - A release and the ingress
     - The freed slots and descriptors are free before the RELEASE write completes. Beats taken
       during the crossing may or may not use them. No beat is written into a slot of a packet
       in use.
   * - A release and a bind to a descriptor that it releases
     - A bind checked after the release has acted finds the descriptor not in use. The order
       against a RELEASE write in progress is free.
   * - A first and last beat while a packet is open
     - Both packets are stored, the open one first, one cycle apart, and ``ing_ready`` stays high.
   * - A release of a descriptor that engines are bound to
     - The engines stay bound, and their loads may read overwritten data.
   * - An APB access and a core reset
     - The access completes with ``apb_pslverr`` and no effect, unless ``rst_n`` falls in its last
       three ``pclk`` cycles, as given in section Errors.
   * - An APB reset during a crossing access
     - The access is abandoned. The core may or may not have acted on it.
   * - Two crossing accesses back to back
     - The second waits, with wait states, until the first crossing has finished.
   * - A counter clear and counted events in one ``clk`` cycle
     - The events of that cycle are not counted.
   * - Late responses of one engine
     - One per cycle in the cycles that due responses leave free, round robin by tag (section Due
       and late responses).
   * - Merge credit hold
     - The engine's credit pulses pause and are paid back later, as given in section Credit hold.

Workload figures
================

The workload run keeps every engine issuing one load per cycle, none straddling, each engine to a
different bank among the eight that the next beat leaves free (section Response timing), with
ingress at one beat per cycle and releases that keep the ring from filling. Its figures are
measured over a steady window of 512 consecutive cycles, the edges E + 64 to E + 575, where E is
the edge that samples the first load of the run.

=============================  ===============================================================  =====
Figure                         Definition                                                       Bar
=============================  ===============================================================  =====
``loads_per_cycle``            load responses (binds excluded) sampled in the window, over 512  >= 8
``ingress_beats_per_cycle``    beats sampled in the window, over 512                            >= 1
``load_latency_cycles``        longest latency (response edge minus request edge) of the        <= 10
                               loads sampled in the window
=============================  ===============================================================  =====

The testbench prints each as a line such as ``FIGURE loads_per_cycle 8.000``.
