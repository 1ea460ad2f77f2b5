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
every flop outside the synchronizers has a synchronous reset or none. Four reset synchronizers
(``gxb_reset_sync``) in the top assert at once and release after two edges of their own clock.

=======================  =========  ===========  ================================================
Instance                 Clock      Input        Use
=======================  =========  ===========  ================================================
``u_core_reset``         ``clk``    ``rst_n``    core logic
``u_apb_reset``          ``pclk``   ``presetn``  APB registers and the pclk side of the crossing
``u_apb_reset_core``     ``clk``    ``presetn``  tells the core side that the APB is in reset
``u_core_reset_apb``     ``pclk``   ``rst_n``    tells the APB side that the core is in reset
=======================  =========  ===========  ================================================

The synchronized resets also close the handshake outputs combinationally (``ing_ready``,
``eng_req_credit``, ``eng_pkt_valid``, ``eng_rsp_valid`` and the APB response), so no port takes
a transfer in the edges before the synchronous resets have acted. Clock gates are forced open
while their domain is in reset, so that a gated register still sees the edge that resets it. The
top drives each slice's ``rst_n`` from the synchronized core reset through one register, and the
slice uses it as a synchronous input. The core side of each synchronizer pair releases within
three ``clk`` edges and the pclk side only after two ``pclk`` edges, so when the APB side sees
the core out of reset, the core already is. What each reset does alone, its minimum length and
the first access after it are given in the interface specification, section Resets. The engines
are reset with ``rst_n``.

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
and the shipped ``fakeregfile_128x64`` model does not match the LEF's ports. Both macros have typical timing views only, so they carry a 10% derate, and every figure
that rests on them is an estimate.

Pipeline and latency
====================

Edges are counted with the edge that samples a request as edge 1.

=====  =====  ====  ========================================================================
Stage  Level  Edge  Work
=====  =====  ====  ========================================================================
F0     top    1     engine port registers, request FIFO write
F1     top    2     bind table read, bounds check, base add, word, bank and straddle decode
F2     top    3     per-bank credit check, issue register (``req_*``), merge entry opened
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

The front end keeps a request FIFO of ``FIFO_DEPTH`` = 4 entries for each engine and returns a
credit pulse for each entry that it frees. Four entries cover the credit round trip, so an engine
that meets no stall can issue in every cycle. After a core reset the front end holds the four
initial credits back for a fixed time (interface specification, section Initial credits), so that
an engine that leaves reset a few cycles after the block does not miss them.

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
a group share its credit. When credits are short, the issue priority among engines rotates every
cycle.

The credit loop is four edges long:

#. The issue at edge 3 takes the credit.
#. The group is served on arrival at edge 5 (S1), and the slice registers the credit in
   ``crd_count`` at the same edge.
#. The front end adds ``crd_count`` to the bank's counter at edge 6.
#. The issue at edge 7 can use the credit again.

A bank can take one new group in every cycle, so it needs Q of at least 4 to accept a group in
every cycle with all of them served on arrival. Q is therefore planned at 4 and may be set
between 4 and 8 after the first synthesis. In the throughput case each bank takes a group in
every second cycle, because the beat holds it in the others, so Q of 2 would still carry that
case, but a stream of loads to one bank would then wait for credits.

Arbitration
-----------

Each bank arbitrates in S1:

#. An ingress write wins its bank outright, and every new group of that cycle loses.
#. Otherwise new groups win ahead of queued entries. Among new groups a rotating engine priority,
   whose pointer advances every cycle, picks the winning word.
#. Every new load to the winning word is served by the same read, together with the queued loads
   to that word that are eligible under rule 4, at most one queued load for each engine (its
   oldest).
#. Each losing new group enters the queue as one entry.
#. With no write and no new group, the bank serves the oldest queue entry that holds an eligible
   load, together with every other eligible queued load to the same word, one for each engine.

Arbitration, grant and queue update close in one cycle.

Return lanes
------------

A slice returns at most one load half per engine per cycle. New loads cannot collide on a lane,
because an engine issues one load per cycle and the two halves of a straddling load fall in
different slices. A queued load of engine e is eligible only in a cycle in which engine e has no
new load half in that slice, and only in bank k of the slice with

   k = (cycle[2:1] + e) mod 4,

where ``cycle`` is a free-running counter cleared by the slice's reset. The turn lasts two cycles,
so every turn of a bank holds one cycle that the back-to-back beats leave free.

Merge and due pipe
------------------

For each engine the merge keeps a result table of 16 entries indexed by tag, each with 32 data
bits, the halves expected (0, 1 or 2) and received, the error flag and its state. The front end
opens the entry at issue. Up to four slice lanes write one engine's table in one cycle, and the
data of the halves is ORed, because each slice returns its bytes already placed and zero-filled.
At most one complete entry per engine is returned in a cycle.

A pipe of issued tags for each engine marks the cycle in which each load is due when it meets no
conflict (M1, six edges after issue). An entry that completes in its due cycle is returned in that
cycle, with the incoming M0 data bypassed into the select. Other complete entries use the cycles
that due entries leave free, in a free order. Binds, out-of-bounds, malformed and unbound loads
pass through the same pipe and complete in their due cycle without a slice access. A conflict-free
load therefore always takes exactly the latency derived above.

Due entries can take every response cycle of an engine for as long as it streams conflict-free
loads. To bound the wait of a late entry, the front end withholds engine e's credit pulses while a
complete late entry of engine e has waited 32 cycles. It counts them as owed and pays them back
one per cycle once the entry is returned. The engine's stream then stops, its due entries run
out, and the late entry finds a free cycle.

Ring and descriptors
--------------------

Descriptor indices carry a wrap bit (9 bits). ``desc_next`` is the index of the next descriptor to
be stored and ``rel_index`` that of the oldest unreleased one, set by the APB register RELEASE
through the crossing. ``desc_next - rel_index`` (mod 512) descriptors are in use, at most 256.
While no packet is open, the writer holds ``ing_ready`` low while all 256 are in use.

The writer tracks the ring as a count of used slots (0 to 1024). It stalls when the next slot
would overwrite the oldest unreleased slot, that is while the count is 1024. On a release to
index r the count is rebuilt:

* If r equals ``desc_next``, every complete packet is released. The used slots are then those of
  the open packet, or none when no packet is open.
* Otherwise the writer reads descriptor r's base slot from the table and sets the count to the
  write slot minus that base (mod 1024). A full ring with no gap cannot occur here, because
  packet r is still unreleased.

The writer's table read has priority over binds on its regfile. The release rules, truncation
and framing are specified in the interface specification, sections Ingress and Ring release.

Protocol models
---------------

The replay, credit and return-lane rules are model-checked in Murphi before the arbiter RTL is
written (``model bank``, ``model messages``), one model of the messages between the front end,
the banks and the merge, and one of the bank pipeline cycle by cycle. Their results, what each
model leaves out, and what writing them settled belong in this section once they have run.

Units
=====

==================  =====  ===========================================================  ============
Unit                Level  Function                                                     Cells
                                                                                        (planned)
==================  =====  ===========================================================  ============
Ingress writer      top    ring pointer, beat writes, descriptor write, packet notice,  2,000
                           release
Descriptor table    top    two ``gxb_regfile_128x64``, bind and base reads              500
Request front end   top    FIFOs, binds, bounds, base add, straddle split, bank         4,500
                           credits, broadcast
Return merge        top    result tables, due pipe, straddle join, zero extension,      15,000
                           errors, response select, credit hold
APB slave           top    registers, counters, crossing                                1,500
Slice input         slice  input registers, ownership decode                            2,000
Bank (x4)           slice  arbiter, replay queue of Q group entries, SRAM control,      3,000 each
                           two ``gxb_sram_256x64``
Return crossbar     slice  32-to-1 byte select for each engine byte lane, output        10,000
                           registers
==================  =====  ===========================================================  ============

A slice is planned at 24,000 cells, about 2,800 of them scan flops. The top's own logic is
planned at 23,500 cells rather than the first estimate of 17,000, because the result tables hold
8 x 16 x 36 flops with a next-state gate each and a 16-to-1 select. The whole design is then about
120,000 cells. Q moves the slice count most, at about 100 flops per entry per bank. The first
synthesis counts the cells, and Q is then set within 4 to 8 to come nearest 24,000. SLVT cells
may be at most 35% of the cells at every level.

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

The spine holds the ingress writer and the descriptor table at its west end beside the ingress
pins, with the two regfiles side by side and mirrored MY so that their pins face east. The front
end, the merge, the APB slave and the reset logic sit at its center, where the two channels meet
it.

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
M9 mesh over the whole die, joined to the slices' M5 pins and to the spine's own grid by stacked
vias.

The static IR limit is 2% of the supply on each rail, 14 mV at the typical corner's 0.7 V. A cell
in a slice sees the drop of the top's mesh down to the slice's M5 pins plus the drop in the
slice's own straps and rails, so the two shares add. The top's mesh carries the current of all
four slices and of the spine sideways between bumps 50 um apart, while a slice's straps are fed
from above at every M8 crossing and carry current only down to its rails. The split is therefore:

=======  =====  =======
Level    Share  At 0.7 V
=======  =====  =======
Slice    0.5%   3.5 mV
Top      1.5%   10.5 mV
Sum      2%     14 mV
=======  =====  =======

Each SRAM and regfile is taken at 3 mW at full read rate (an estimate), 24 mW for a slice and
102 mW for the 34 macros. Logic power comes from the workload's activity. The top is fed from a
bump array on M9 at a 50 um pitch, 24 sites at x = 35 to 285 um and y = 27.5 to 177.5 um, with
VDD and VSS in a checkerboard. A VDD and a VSS M9 strap pass under every column of sites, and each
site is given to sign-off as a supply source on the strap of its net.

Scan
====

Scan flops are swapped in by a script after the floorplan and stitched by location after global
placement. Chains follow clock domains, and no chain ends on a synchronizer's first stage. Clock
gates are ICG cells behind ``gxb_clock_gate``, with ``scan_en`` on the test enable. Shift runs at
10 ns a bit, so loading the longest chain takes about 14 us.

=============  ==========================  =========================================  ==============
Top scan port  Chain                       Flops                                      Planned length
=============  ==========================  =========================================  ==============
0 to 15        slice i / 4, chain i mod 4  that slice's ``clk`` flops, four chains    about 700
16 to 22       top                         the top's own ``clk`` flops, seven chains  about 1,400
23             top                         ``pclk`` flops                             about 150
=============  ==========================  =========================================  ==============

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

The planned ECO gives each replay entry an age, and an entry that has waited over 16 cycles wins
its bank ahead of new loads. It lands in the arbitration loop of the slice and must keep the
slice outline, pins and the top unchanged. The ECO follows these rules:

* An aged entry is exempt from the turn rule of the return lanes.
* A registered pick, made one cycle ahead, serves one aged entry per slice per cycle. An ingress
  write still wins its bank, and the pick passes over a bank that a beat writes in that cycle.
* The new loads of the picked entry's engines in that slice lose and are queued, so no lane
  carries two halves.
* The other banks of the slice that hold aged entries queue their new loads in that cycle.

The displaced new loads need queue room, which the group credits already guarantee. The age needs
5 bits an entry, so the frozen slice leaves room beside each bank's arbiter for 5Q flops and about
25Q gates, about 73 um² a slice at Q = 4, which would raise the utilization by about 1.1 points.
The frozen slice also keeps at least 100 ps of setup slack on the arbitration loop at SS. The ECO
level ``gxb_slice_eco`` is signed off with the same limits and a directed starvation test that
fails on the frozen RTL and passes with the patch.
