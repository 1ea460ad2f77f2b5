A build from an empty folder at 7ee7769, and the top's two misses in K1
-----------------------------------------------------------------------

Run K1 is ``make signoff`` at commit 7ee7769 from a clean checkout on two machines other than
this one, as its signoff run of the top read it; it did not run here, and its databases are
not at hand. Its top missed two items that ``signoff/pending`` did not list:

- hold at FF in func and scan_shift, -8.658 ps, from ``u_merge.due_length[121]_reg/QN`` to
  ``u_merge.due_length[112]_reg/SI``, 1 of 22,494 and of 33,016 endpoints;
- clock-pin slew at TT in func and scan_shift, 86.031 ps at ``eng_pkt_time[16]_reg/CLK``
  against 60 ps, 1 of 10,522 pins.

Both items now stand in ``signoff/pending`` with K1's figures.

R19 and T16: the same command here
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran at 7ee7769 on this machine from an empty build folder (slice 14 threads,
top 8, ECO 6). The slice (R19) took 11,605 s to its views. The ECO slice (A16) was stopped
in its repair round's route to free cores, and the top (T16) was in detailed routing when the
session ended; neither finished. The
slice's signoff run in it, S42, gave ``SIGNOFF OPEN``: 27 checks pass, slack among them (setup
+9.4 ps, hold +14.1 ps), and electrical and the outline goal are open on their rows, with 50
pins over the slew limit at SS, 47 at TT and 48 at FF (worst
``gen_bank[2].u_bank.u_sram_high.wdata[31]_reg/D``, 489.7 ps at SS).

R19 is not R18, the slice that ``make signoff`` at c63cf31 made. The scripts of the slice's
stages changed in their text since then, with the slice's path meant to stay the same, and the
slice's clock tree stage, run again once after those changes, had written R18's database byte
for byte. R18's logs and databases before its first repair round were not kept, so the stage at
which R19 first parts from R18 is not known; the two differ from the first repair round on:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R18 (c63cf31)
     - R19 (7ee7769)
   * - Slew violations found by repair rounds 1, 2 and 3
     - 123, 38, 22
     - 119, 40, 27
   * - Hold buffers of repair rounds 1, 2 and 3
     - 719, 47, 9
     - 721, 36, 14
   * - Before the swap round: setup, hold, pins over the slew limit
     - -25.1 ps, +14.3 ps, 20
     - -14.7 ps, +14.1 ps, 58
   * - Final: cells, setup at SS, hold at SS and FF
     - 28,804; +9.0 ps; +21.0 and +14.3 ps
     - 28,801; +9.3 ps; +20.1 and +14.1 ps

So the top of a build from an empty folder reads other slice views than T15's, and is a
layout of its own. T16's scan chain 26 puts ``u_merge.due_length[122]_reg`` ahead of
``due_length[112]_reg`` (``reports/scan_chains.tsv``, places 170 and 171), where K1's path
runs from ``due_length[121]_reg``: T16 is not K1's layout either.

Probes D5 to D7 on T16's stage databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each probe opened a stage database in an OpenROAD session of its own at one corner (or at SS
and FF, D7), with the wire model of that stage, and read the SDC after the parasitics as the
top's flow does.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Probe
     - Database and wires
     - Reading
   * - D5
     - ``cts.odb`` and ``repaired.odb``, placement estimates, TT
     - ``eng_pkt_time[16]_reg/CLK`` 11.4 ps of slew behind ``clkbuf_leaf_596_clk_regs``
       (4.8 fF); only ``u_core_reset.stage_q_reg/CLK`` over 45 ps (98.9 ps); hold from
       ``due_length[122]_reg`` to ``due_length[112]_reg/SI`` +24.7 ps at TT, both on leaf
       ``clkbuf_leaf_657_clk_regs``
   * - D6
     - ``global_route.odb`` routed globally again in the probe, TT and FF
     - at TT the same clock pin 12.2 ps, ``stage_q_reg/CLK`` 61.7 ps; at FF that scan path
       +16.3 ps, and hold -2.9 ps at worst (``u_merge.g_engine[3].u_table.due_valid_reg/D``),
       where the flow's own session on its global routes, at SS and FF, read +13.6 ps after
       its repair
   * - D7
     - ``repaired.odb``, placement estimates, SS and FF in one session against FF alone
     - hold at FF the same in both, +14.04 ps at ``u_merge.u_due_pipe.fields4[121]_reg/SI``,
       path for path on the eight worst endpoints

Reading: on every estimate before the route, the reported clock pin stays far under the
limit and the reported kind of path keeps its hold, while one global route of the same
placement against another moves the worst hold at FF by 16 ps. The repair after the tree and
the repair on global routes leave internal paths at about the 15 ps margin (T16: +14.0 and
+13.6 ps), and the top's flow has no repair after its route but the threshold swap round, whose
hold swaps need a cell on the path with a slower flavour and setup to spare (a direct QN to SI
path offers the launching flop alone), and the slew round, which sizes INVx1 drivers of data
nets only. None of the flow's sessions times the clock pins at TT, where the 60 ps limit
applies. So a route that moves an internal hold path by more than its margin, or draws a
clock leaf far longer than its global route, reaches signoff unrepaired, as in K1. Neither
the route nor the extraction of T16 was read, since T16 did not reach them.

Open: a mend round on the top's extracted routed wires, after the slew round, for hold at FF
and clock-pin slew at TT, with its own check and a test on damaged copies, and a new build of
the top; until then both items stay on their rows.
