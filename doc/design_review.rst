============================
Quartzite-GXB design review
============================

The plan was reviewed before design work by working concrete cases through it step by step:
area and pin counts against the floorplan, timing budgets across the boundary and the corners,
the clock and power plans, and the design's own hazards. Only faults that a failing case shows
are listed. Rows R1 to R16 come from the review of the first plan, and rows R17 to R20 are
further cases found on the revised plan. Rows R21 on come from the review of the ECO's plan,
whose reviewers had only the requirements and the plan. The fixes are in the Quartzite-GXB
design plan and the Quartzite-GXB interface specification. A case is serious when it loses
data, deadlocks, breaks a target or does not fit the floorplan, and minor when it is a budget or
margin that would have failed later.

The last column names the runs that cover each row. ``test=NAME`` is a run of the top-level
testbench, with the part of the run that holds the case in parentheses, and
``gxb_slice_tb +test=NAME`` is a run of the slice testbench. ``make model`` runs the protocol
models (``messages``, ``hold`` and ``bank``, and their fault runs with ``FAULT=N``), as the design
plan describes in section Protocol models. A cover marked *not run yet* belongs to a level or a
check that has not been built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With beats back to back, a slice's banks 0 and 1 are written on one cycle parity and
       banks 2 and 3 on the other. A turn that advanced every cycle kept each engine on one
       parity in each bank, so a load that lost to a write was only ever eligible in write
       cycles and waited until the ingress paused. Once Q such entries filled a bank, every
       engine stalled on credits.
     - serious
     - The turn advances every two cycles, k = (cycle[2:1] + e) mod 4, so each turn holds a
       cycle that the beats leave free.
     - ``make model`` (``bank``, whose ingress writes every cycle, and ``bank FAULT=1`` with the
       old turn); ``test=conflicts`` (every engine loses to a write in every bank);
       ``gxb_slice_tb +test=ingress``
   * - R2
     - Engine 0 had two queued loads to one word, both lost to writes. The read of that word
       served both, but the slice has one return lane per engine, so one response was lost and
       its tag never completed.
     - serious
     - A read serves at most one queued load per engine, the oldest.
     - ``gxb_slice_tb +test=directed`` (two queued loads of one engine to one word);
       ``gxb_slice_tb +test=queue`` (loads of two engines stacked on one word in every bank,
       served by a new load and by queue reads, the oldest of each engine per read);
       ``test=conflicts`` (two queued loads of one engine on one word, and new loads of another
       engine on a word with stacked queued loads, in every bank); ``make model``
       (``bank`` and ``bank FAULT=2``)
   * - R3
     - With one credit per load half and Q = 4, eight engines loading one word in one cycle could
       issue only four. The other four returned at 13 cycles although none met a conflict.
     - serious
     - One credit per group (the halves issued in one cycle to one word of one bank), and a
       queue entry holds a group.
     - ``test=coalesce`` (eight engines on one word per cycle, with its latency figure held to
       10); ``gxb_slice_tb +test=directed`` (coalescing across engines)
   * - R4
     - With packets of 64 bytes or less and no release, packet 256 took descriptor 0 after 257
       slots while packet 0 was unreleased. A bind to descriptor 0 then read the wrong packet
       without an error.
     - serious
     - Release by descriptor index. The writer stops at a packet start while all 256
       descriptors are in use, and within a packet at the oldest unreleased slot.
     - ``test=ring_full`` (260 one-beat packets without release, then binds to reused
       descriptors)
   * - R5
     - With the write slot at 40 after a wrap and the release at slot 1000, an APB reset alone
       set the release pointer to 0, and the writer overwrote slots 1000 to 1023 while engines
       still read them.
     - serious
     - All ring and descriptor state, the release index included, is in the core and cleared by
       the core reset only. A crossing access while the core is in reset completes with
       ``apb_pslverr`` and no effect.
     - ``test=resets`` (APB reset alone with the ring wrapped); ``test=apb`` (accesses while the
       core is in reset)
   * - R6
     - With the ECO, an engine loading with a 32-byte stride stays in slice 0, so its queued
       load in bank 1 is never eligible. If the aged entry simply won, the engine's new load in
       another bank of that slice also won, and one of the two halves was lost on the one lane.
     - serious
     - When an aged entry is served, its engines' new loads in that slice lose and are queued,
       which the group credits leave room for. Completed by R19.
     - ``gxb_slice_tb +test=starvation +level=eco`` with ``tests/cases/starvation_engine.txt``
       (the slice bench judges every lane at every edge); ``make model`` (``bank_aged``, and its
       fault runs 7 and 8)
   * - R7
     - With synchronous resets behind a two-stage synchronizer, ``ing_ready`` stayed high for
       one to three edges after ``rst_n`` fell, so the parser completed a transfer into logic
       that was resetting. ``eng_req_credit`` could hand out a credit in the same way.
     - serious
     - The synchronizers assert at once, and their outputs close the handshakes
       combinationally.
     - ``test=resets`` (core reset at every phase of a load and of a packet end)
   * - R8
     - At 165 x 83 um the slice's core less its SRAMs is 8,077 um², and about 24,000 cells fill
       only 37 to 45% of it against the 56% target.
     - serious
     - The outline is derived from the SRAM row and the utilization rule, about 155 x 78 um with
       four pin channels of about 5 um, and the die shrinks to about 320 x 205 um. The first
       synthesis confirms both.
     - utilization script on the routed slice, not run yet
   * - R9
     - With a six-cycle credit loop, Q = 2 gave each bank two loads in six cycles, 5.3 loads per
       cycle in all against 8.
     - serious
     - A four-edge loop (taken at edge 3, counted at 5, added at 6, used at 7), and Q of at least
       4, set to 6 after the first synthesis.
     - ``test=workload`` (throughput figure); ``test=hotspot`` (each engine streams to its own
       bank). Both run at Q = 6 only.
   * - R10
     - The result tables need 8 x 16 x 36 flops, each with a next-state gate, and a 16-to-1
       select, so the merge is near 15,000 cells and the top near 24,000 against an estimate of
       17,000.
     - minor
     - The top is planned at 23,500 cells and corrected after the first synthesis.
     - first synthesis of the top, not run yet. The slice's counts are in the design plan,
       section Units.
   * - R11
     - With a free response order, completions of replays and out-of-bounds loads could take
       an engine's one response slot and push a conflict-free load to 11 or 13 cycles.
     - minor
     - A pipe of issued tags marks each load's due cycle. A due completion goes out in that
       cycle, and out-of-bounds loads and binds complete in theirs.
     - ``test=errors`` (bounds at every packet end, with conflict-free loads beside them);
       latency figure of ``test=workload``; ``make model`` (``messages FAULT=2``)
   * - R12
     - Replay-queue valid bits behind a closed clock gate survived a core reset, and the bank
       then returned Q fresh credits on top of them.
     - minor
     - Clock gates are forced open while their domain is in reset.
     - ``test=resets`` (core resets in mid-traffic with replays); ``gxb_slice_tb +test=reset``;
       four-state reset simulation, not run yet
   * - R13
     - An engine that kept its credits across a core reset could overfill its request FIFO.
     - minor
     - Engines are reset with ``rst_n``, as the interface specification states, and the
       testbench's engine models follow it.
     - ``test=resets`` (core reset at every phase of a load, engines reset with ``rst_n``)
   * - R14
     - The age needs 5 bits an entry, 5Q flops a bank, so room for 25 flops a bank fails at
       Q = 8.
     - minor
     - Room for 5Q flops and about 25Q gates a bank is kept at the chosen Q.
     - placement of the ECO level with the outline unchanged, not run yet
   * - R15
     - Forming the upper half's row W + 1 in S1 adds about 100 ps to the arbitration loop.
     - minor
     - The ownership decode and the increment sit in front of the slice's S0 registers.
     - placed slice timing of the arbitration loop, not run yet
   * - R16
     - One 25 fF SRAM clock pin on a BUFx4 leaf raises the leaf's slew from 57 to 108 ps at the
       typical corner, against the 60 ps limit.
     - minor
     - SRAM clock pins are tree sinks with leaf drivers of their own.
     - slice clock check at sign-off, not run yet
   * - R17
     - After a release of every complete packet while a packet was open, the writer read the
       base of a descriptor that was not written yet. The stale base made the ring look full,
       so ingress stalled for good with the ring almost empty.
     - serious
     - The writer counts used slots. A release up to the next descriptor index leaves only the
       open packet's slots in use, and any other release reads the base of a stored
       descriptor.
     - ``test=ring_full`` (slots run out inside a packet, then every complete packet is released
       while that packet is open)
   * - R18
     - A completed late load could wait in the merge without limit while the engine's due
       completions took every response cycle.
     - serious
     - After a late entry has waited 32 cycles, the engine's credits are withheld until it is
       returned and then paid back, so the stream of due completions ends.
     - ``test=late`` (a late load behind its engine's stream of conflict-free loads);
       ``make model`` (``hold`` and ``hold FAULT=1``)
   * - R19
     - After the ECO as first planned, new loads could still win a bank ahead of an entry that
       had waited over 16 cycles, because the aged entry waited for its engines' turns.
     - serious
     - The ECO's rule in the interface specification, section Replay age at the ECO level. An
       aged entry is exempt from the turn rule, a registered pick serves one aged entry per slice
       per cycle, and every bank that is picked, holds an aged entry or has a new load of a
       picked engine queues its new groups in that cycle, except groups without a picked
       engine to the word that it reads (R22).
     - ``scripts/starvation.sh``: every ``tests/cases/starvation_*.txt`` case fails on the
       frozen RTL on the wait bound and pass on the ECO's RTL; ``make model`` (``bank_aged``,
       ``bank_pause``, and fault run 6 without the pick)
   * - R20
     - An engine that left reset one cycle after the block missed its initial credits and never
       sent a request.
     - serious
     - The initial credits are sent 16 cycles after the block leaves reset, and every engine
       must be out of reset within 16 cycles after ``rst_n`` rises.
     - ``test=resets`` (the window of the initial credits is checked at every core reset. Engines
       then leave reset at the 16th edge after ``rst_n`` rises, and one by one up to it, and each
       holds its four credits. An engine that leaves reset inside the window keeps only the pulses
       that it saw, and one that leaves after it never sends a request.)
   * - R21
     - At the ECO level as first specified, a load with no conflict was answered late. With no
       ingress and c = 2 at edge E, engines 2 and 1 load two words of bank 0 of slice 0, and
       engine 1's group becomes entry X. Engine 3's new loads to a third word take bank 0 in
       each of engine 1's turns, so X is aged and picked at E + 17 with M = {1}. Engine 1's load
       sampled at Y = E + 13, alone in bank 1 with free credits and no beat, met the four
       conditions of section Response timing, which promise Y + 9, but bank 1 held it, and its
       response came at Y + 15 or later. A group held in a candidate bank, or beside a half of an
       engine in M, is delayed in the same way.
     - serious
     - Condition 5 of section Response timing makes a load in a bank that holds its new halves a
       conflict, unless the bank reads the load's word and the load's group holds no engine in M
       (R22), and section Requests that meet lists the case. The hold of an engine in M stays,
       because its picked load and its new half would need one lane in one cycle. New groups
       still do not win a candidate bank whose rule 3 finds nothing eligible.
     - ``scripts/starvation.sh`` with ``tests/cases/starvation_held.txt`` (loads of an engine in
       M, of an engine beside it and in a candidate bank are held at the pick edge and answered
       late, and a load in a free bank is served on arrival)
   * - R22
     - The picked entry's read did not coalesce, against the requirement that each bank's arbiter
       coalesces same-word loads, including those in its replay queue. In the case of R21, engine
       5's load N to X's word, sampled at E + 13, was held by rule 5 while the pick read that word
       at E + 17. N became an entry of its own and was answered at Y + 13, where the frozen slice
       serves it on arrival at Y + 9. Queued loads of other entries to that word waited too, and a
       held bank did not serve new halves to the word that its rule 3 read.
     - serious
     - The picked bank reads P's word and serves with it every new group to that word that holds
       no engine in M, and the eligible queued loads to it, oldest first for each engine. A held
       bank serves the new group to the word of rule 3 on the same terms. The patch ANDs the new
       rows' compare with the picked or selected entry one-hot, and takes the picked entry's row
       matches from the pair matrix. The pick and the aged flags stay registered, and the ports
       are unchanged.
     - ``scripts/starvation.sh`` with ``tests/cases/starvation_pick_word.txt`` (N and X are
       served by one read, with a queued load of another entry and a new load in a held bank
       served beside them); the slice testbench's ECO judge on every run; ``make model``
       (``bank_aged`` and ``bank_pause`` covers, and ``bank_pause FAULT=10``)
   * - R23
     - The wait bound for p older entries left out entries that entered the queue at the same edge.
       Two entries of engines 0 and 4 tied at edge E in bank 0, whose turns fall on bank 0's
       pick dwell, gave the later one on ``rsp_*`` at E + 35 against E + 27 for p = 0.
     - minor
     - p counts the other entries of the bank that entered at edge E or earlier and are still
       queued at E, as the slice testbench already did.
     - ``scripts/starvation.sh`` with ``tests/cases/starvation_tied.txt`` (six entries tied in
       bank 1, the last two on ``rsp_*`` at E + 29 and E + 31, within the bound only with the
       ties counted)
   * - R24
     - The ECO rules gave an entry that the pick empties at A its credit from A + 1, and section
       Bank credits gave it at the issue three edges after A, as if they were two different times.
     - minor
     - One statement in section Replay age at the ECO level: on ``crd_count`` from A + 1, and at
       the issue three edges after A, as for any entry that empties. The patch keeps the frozen
       slice's credit register and timing.
     - ``scripts/starvation.sh`` with ``tests/cases/starvation_credit.txt``; the slice
       testbench's ECO judge checks every bank's ``crd_count`` at every edge
