The top's mend round on routed wires, and a build from a clean checkout (K3)
----------------------------------------------------------------------------

The round
~~~~~~~~~

Commit b7c27fc adds the mend round on the top's routed wires after the slew round
(``flow/route_mend.tcl``), for the two items that K1 missed (``runs/clean_build.rst``): hold at
FF, -8.658 ps from ``u_merge.due_length[121]_reg/QN`` to ``u_merge.due_length[112]_reg/SI``, and
clock-pin slew at TT, 86.031 ps at ``eng_pkt_time[16]_reg/CLK`` against 60 ps. Its clock part
gives a clock net with a sink over 48 ps at TT a second driver amid the far sinks; its hold part,
on the clock part's extraction, puts a delay cell ahead of each endpoint below 10 ps at FF. Each
routes only the nets that it changes. Commit aac1f93 adds the round's two sessions to the
reference register check, and 2952654 rewords the comment over the top's settings.

Probe D9: the round on a routed slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round had not yet run on a routed database. D9 ran it as make runs it (clock part,
extraction, hold part, 4 threads, at ``nice`` 10) on a copy of R20's swap database and its
third round's extraction (below), with targets raised to 48 ps and 15.5 ps so that both parts
have work; the slice's flow has no mend round.

- Clock part: one net over 48 ps at TT,
  ``clknet_3_6__leaf_gen_bank[1].u_bank.gen_entry[1].entry_clk`` (a BUFx12f, 11 sinks, worst
  ``gen_bank[1].u_bank.entry_info[141]_reg/CLK`` at 53.6 ps). It gave 7 sinks to
  ``mend_clock_0``. The first route stopped on DRT-1231 at
  ``gen_bank[1].u_bank.entry_info[40]_reg/D``, a pin of a net that the part had not changed;
  the second, with that net's wires dropped too, routed 4 nets beside the kept wires in
  1,318 s with 0 markers.
- Hold at FF went from +13.9 ps to -2.3 ps on the placement estimates of the split net, and
  to +3.4 ps on the part's routed and extracted wires: the split clocks the kept sinks earlier
  and the moved ones later, so paths between them lose hold. The hold part is what mends that.
- Hold part: 96 endpoints below 15.5 ps at FF. It put HB1xp67 cells ahead of most and HB2xp67
  ahead of the three worst (``entry_info[140]_reg/SI`` from +3.4 to +15.8 ps), and read +6.1 ps
  at FF on the estimates of the changed nets. Its route was stopped by hand to free memory for
  the top's detailed route (below), so the hold part has not routed in D9.

K3: ``make signoff`` from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a clean clone of aac1f93 in a folder of its own with an empty build
folder, at its thread counts (slice 14, top 8, ECO 6). During the slice's build the clone was
brought to 2952654, whose one change, the comment over the top's settings, no slice stage
reads; no top stage had run.

- The slice, R20, took 5,810 s to its views on this machine, and is not R19: its first
  repair round found 130 slew violations and put in 714 hold buffers (R19: 119 and 721), and
  its final report reads 28,781 cells, setup +3.2 ps at SS, hold +32.3 ps at SS and +13.9 ps
  at FF.
- The slice's signoff run S43 gave ``SIGNOFF OPEN``: 26 checks pass, slack among them (setup
  +2.8 ps, hold +13.9 ps), and electrical and the outline goal are open on their rows, with
  28 pins over the slew limit at SS, 20 at TT and 19 at FF (worst ``place4674/A``, 573.1 ps at
  SS). Its lock check did not apply, since no locked limits lay beside that clone.
- The top, T17, on R20's views: its stages to the global route took 1,671 s, its repair after
  the tree leaving setup +20.9 ps and hold +14.4 ps, and its repair on global routes +20.3 ps and
  +12.4 ps, with 930 overflows left in the global route (M2 201, M4 335, M6 369). Its first
  detailed route ran for about 17 minutes and was stopped by the kernel for memory: the router
  held 25.9 GB while the ECO slice's route (15.6 GB) and probe D9 ran beside it. That failed
  ``make signoff``'s top build, and the run was stopped, the ECO slice (A17) in its route.
- The top's build then ran again alone by ``make LEVEL=gxb_top gds`` at the same thread
  counts, from the stage records (its detailed route on). The detailed route took 7,707 s and
  left 1 marker after its passes: a short on M2 between ``rsp_data2[237]`` and
  ``clknet_leaf_541_clk_regs`` at (164.12, 153.81) um. The threshold swap round took setup from
  -36.2 to +20.5 ps with 57 swaps and left hold at +6.7 ps at FF and one pin over the slew
  limit, ``u_merge.g_engine[2].u_table.lane_data[127]_reg/D``, behind ``place11970``
  (BUFx3), which the slew round has no size in place for.
- The mend round's clock part read setup +20.8 ps at SS and hold +6.8 ps at FF before it, and
  setup +1.0 ps and hold -27.1 ps at FF (-23.8 ps at SS) on the placement estimates of the
  nets that it changed (``runs/excerpts/top_mend_T17.txt``).
- The clock part's first route stopped on DRT-1231 at
  ``u_merge.g_engine[2].u_table.entry_data[153]_reg/SE``, a pin of a net that it had not
  changed, and make ran the part again with that net's wires dropped too. The second route
  stopped the same way at ``u_merge.g_engine[7].u_table.entry_data[192]_reg/SE``, another
  scan-enable pin, and the third was running when the session ended, so the clock part's
  report, naming the nets that it split, was not written, and the hold part, the final stages
  and the top's signoff run did not run. Each try took 20 to 25 minutes before its route
  reaches the pin.

Reading and what is open
~~~~~~~~~~~~~~~~~~~~~~~~

- The round runs on routed wires as far as it went: on D9 both parts and the clock part's
  route, on T17 the clock part up to its route. Neither item of K1 is shown met by a build,
  so both rows stay in ``signoff/pending`` with K1's figures.
- The split of a clock net costs hold between the sinks that stay and those that move (D9:
  10.5 ps at FF on routed wires; T17: 33.9 ps at FF on placement estimates of the changed
  nets, which on D9 overstated the loss). The hold part on the clock part's extraction is
  what takes that up; how many delay cells T17 needs is not known.
- T17 has two misses that the mend round as written does not take: the short that its
  detailed route left (the round routes again only the nets that it changes and those of
  pins without access) and the pin over the slew limit behind a BUFx3 with no size in place.
  So T17's signoff would fail its routing and electrical checks whatever the round does with
  hold and clock slew. Neither is listed in ``signoff/pending``, since no signoff run of T17
  has read them.
- Every build from an empty folder has made another slice (R18, R19, R20) and so another top
  layout, and the flow's figures before the route (T16: +14.0 and +13.6 ps of hold; T17:
  +14.4 and +12.4 ps) do not foretell the routed ones (T17: +6.7 ps at FF after the swap
  round).
