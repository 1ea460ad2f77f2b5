M6: the top testbench's surviving mutants
------------------------------------------

The top testbench is the own bench of both sign-off configurations. In the slice's draw
(``signoff/gxb_slice.toml``) it runs with every copy of ``gxb_slice`` mutated, and the slice's
unit bench runs beside it. M5 left seven mutants of that draw that only the unit bench caught:
9, 19, 22, 27 and 29 of the draw over all modules, and 103 and 110 of the control draw. The top's
own draw (``signoff/gxb_top.toml``) numbers its mutants apart, and its survivors were 15, 27 and
92.

Both draws were run on the committed tree and again with the new testbench, each from a copy of
the tree in a folder of its own::

   signoff run signoff/gxb_slice.toml --only mutants -j 3 --out <folder>
   signoff run signoff/gxb_top.toml --only mutants -j 3 --out <folder>

Cause
~~~~~

The mutated netlist names the queue entry that each reachable survivor acts on. Bank k of a slice
below is ``gen_bank[k]``, which holds buffer banks 4k to 4k + 3, one in each slice. Mutant 9 keeps
entry 4 of bank 1 from matching a new word when engine 4 wins it, so a queued load in that entry
is not served beside engine 4's new loads. Mutant 29 inverts the age bit between entries 2 and 4
of bank 1. Mutants 103 and 110 overwrite the same-word bit between entries 0 and 5 of banks 3
and 1 in every cycle in which entry 5 takes no group. An engine's two loads to
one word in those entries are then both served in one read, and the slice returns two halves of
one engine at once. The replay phases of run ``late`` reach these entries only by chance, and
their partner streams had gaps while three or more entries held bank credits, so the stacked
loads were served by the replay turns in the gaps and not beside the new loads.

Fix
~~~

Run ``coalesce`` opens with eight rounds of a new phase. In each round an engine queues two loads
to one word at two writes of a bank, with groups of other engines to other words of the bank
beside the first. The other groups drain by their replay turns while the engine keeps loading in
two other banks of the slice, so that its own pair stays ineligible. A partner then streams new
loads to the word. Rules 2 and 4 of the interface specification's section Slice arbitration, and
its row for two queued loads of one engine to one word in section Requests that meet, give the
checks: both loads are answered by the partner's last new load, the older first, with the right
data.

The rounds run while every queue is as the reset left it. Groups that enter an empty queue at one
edge take its entries in engine order, so the pair sits in the first and last entries in one round
of each bank position and in the third and fifth in another. Each slice takes two rounds on banks
of different halves, and its engine loads in the slice's other two banks, which keeps the second
round's queue untouched. Engine 4 is the partner in the round on entries 2 and 4 of bank 1.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
     - Unit bench
   * - 9
     - ``gxb_bank.v`` line 148, bit 4 of ``winner & row_hit`` stuck at 0 in ``match_new`` of entry 4, bank 1
     - caught by ``test=coalesce`` in buffer bank 7: a queued load of engine 5 not answered by engine 4's last new load
     - caught (``test=queue``)
   * - 29
     - ``gxb_bank.v`` line 333, ``pair_older[8]`` (entries 2 and 4) of bank 1 inverted
     - caught by ``test=coalesce`` in buffer bank 7: the younger load of engine 5 answered first
     - caught (``test=ingress``)
   * - 103
     - ``gxb_bank.v`` line 350, ``assigned[0]`` stuck at 1 as the condition of the same-word bit of entries 0 and 5, bank 3
     - caught by ``test=coalesce`` in buffer bank 15: both loads of engine 3 served in one read, one answer lost
     - caught (``test=reset``)
   * - 110
     - as 103, bank 1
     - caught by ``test=coalesce`` in buffer bank 5: both loads of engine 1 served in one read
     - caught (``test=ingress``)
   * - 19
     - ``gxb_bank.v`` line 395, reset value of ``grant_new`` bit 7 of bank 3 inverted
     - not observable at the top's ports
     - caught (``test=directed``)
   * - 22
     - ``gxb_return_xbar.v`` line 49, reset value of ``s2_valid`` bit 2 inverted
     - not observable at the top's ports
     - caught (``test=directed``)
   * - 27
     - ``gxb_bank.v`` line 395, reset value of ``grant_queue`` bit 24 (entry 3, engine 0) of bank 2 inverted
     - not observable at the top's ports
     - caught (``test=directed``)

Mutants 19, 22 and 27 each send one slice half of one engine (7, 2 and 0) in the first cycles
after the slice leaves reset. A scratch copy of the RTL with these changes made by hand and a probe
on the result tables, which was not committed, ran ``test=resets``. After each of the run's 58
core resets one such half from every slice reached the result tables 3 to 5 cycles after the core
left reset, and no other half went unclaimed. The same probe saw none without the changes. Engines get their first credit at edge R + 16, so no response is due and no
late entry is open then, and a table entry's count and data are written afresh when it opens. The
half therefore reaches no port. The unit bench sees it on the slice's ``rsp_valid``.

The top's draw
~~~~~~~~~~~~~~

The top's three survivors stay, and the new phase does not change them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 15
     - clock pin of entry 5's clock gate, bank 3 of ``u_slice0``, inverted
     - Timing only. The entry's row and loads are taken at the falling edge of the cycle that
       assigns it, with the values that the rising edge would take. Every reader of the entry in
       that half cycle is gated by its load mask, which is clear, so only a half-cycle path
       changes.
   * - 27
     - ``~rst_n`` stuck at 0 in the enable of entry 2's clock gate, bank 0 of ``u_slice3``
     - Masked by design redundancy. The row and loads of an entry are only used where its load
       mask, which the reset clears, is set, and an entry is written when it takes a group.
       Mutant 107 of the slice's draw is the same change in another entry.
   * - 92
     - ``gxb_apb.v`` line 100, the IDLE match inverted in the load of ``xdata_q``
     - The register then takes ``apb_pwdata`` in the START, WAIT and DONE states of the same
       access instead of in IDLE. APB holds the write data from the setup phase to the end of the
       access, so the value and the time the core takes it are the same. Only a master that breaks
       the protocol would see it. The slice's unit bench has no APB port.

Results
~~~~~~~

The final run of the slice's draw (``--only bench,mutants -j 3``) passed all twelve runs and
printed::

   mutants pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants pass control: 100 % (at least 70), 20 of 20 caught (7 others proved equivalent)
   mutants note: all: 90.0% by the design's own bench alone, which is what binds at a release
   mutants note: control: 100.0% by the design's own bench alone, which is what binds at a release

and the four mutants failed run ``coalesce`` with::

   9:   BENCH FAIL coalesce cycle 530: bank 7: engine 5 still had queued loads to the word open (1) after the last of engine 4's new loads to it (530)
   29:  BENCH FAIL coalesce cycle 530: bank 7: queued load of engine 5 sampled at 480 answered at 512, not before the one sampled at 482 (answered at 511)
   103: BENCH FAIL coalesce cycle 478: bank 15: engine 3 still had queued loads to the word open (1) after the last of engine 2's new loads to it (478)
   110: BENCH FAIL coalesce cycle 270: bank 5: engine 1 still had queued loads to the word open (2) after the last of engine 5's new loads to it (270)

Percentages are of the drawn mutants that the own bench catches alone, which is what binds at a
release. With the unit bench both runs of the slice's draw read 100%.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All (30)
     - Control (20)
     - Survivors of the own bench
     - Mutants check
   * - slice
     - before
     - 83.3%
     - 90.0%
     - 9, 19, 22, 27, 29, 103, 110
     - 344 s
   * - slice
     - after
     - 90.0%
     - 100.0%
     - 19, 22, 27
     - 385 s
   * - top
     - before
     - 93.3%
     - 95.0%
     - 15, 27, 92
     - 604 s
   * - top
     - after
     - 93.3%
     - 95.0%
     - 15, 27, 92
     - 636 s

An earlier run of the slice's draw with the new phase read 95.0% of the control draw, because the
proof of mutant 107 did not finish within its time there and the mutant counted as a survivor.
Runs before and after proved it equivalent, and its proof does not involve the benches.

Run ``coalesce`` grew from 495 to 912 cycles, and all twelve runs from 58,902 to 59,319 cycles
(0.7%). Its simulation took 0.041 s before and 0.087 s after in the mutants check's build. The
C++ compile of the bench, built twice in a row with the check's own commands, took 1,046 s of
CPU before and 1,056 s after. The top's CI lane without the lock check (``--only
design,bench,coverage,mutants -j 3``) took 13 min 38 s before and 14 min 54 s after, on a machine
shared with other jobs at a load of 12 to 13. The times of the checks move with that load more than
with the bench, and the change itself adds well under a minute.

On a scratch copy of the RTL with the four changes made by hand, run ``coalesce`` passed with
seeds 1 to 40 without them and failed with each of them at every seed, which matters because the
netlist runs reseed the bench. Runs ``coalesce``, ``conflicts``, ``late`` and ``resets`` also
pass on a copy of the RTL with the replay-age ECO patch applied. Whether the pair is then served
by the pick of an aged entry or beside the partner's loads was not looked at.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The rounds reach entries 0 and 5 and entries 2 and 4, each beside one partner, in every bank
  position. Other entries and other winning engines are reached only by the older phases. The
  placement rests on the order in which an emptied queue hands out its entries, which the
  specification leaves free. A design that hands them out in another order still passes the
  checks, but the rounds would then test other entries.
- The check that the pair is answered by the partner's last load assumes that a late response
  leaves within the cycles that its engine's due responses leave free, as the older turn checks
  do.
- The lock check was not run, since the copies of the tree have no lock folder beside them, and
  neither was the gatesim check on the netlists.
