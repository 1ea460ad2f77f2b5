The top's port budget reference in the flow's sessions, and its slew round
--------------------------------------------------------------------------

The top after the RTL repair (T14, signoff S37) missed hold at FF by 8.7 ps on 55 endpoints
from the engine input ports into the request FIFOs, and left 2 pins over the slew limit,
where the layout before the repair (T13, S34) had missed hold at FF by 0.7 ps on 4 endpoints of
an internal scan path and had no slew pin over the limit.

Cause of the hold miss
~~~~~~~~~~~~~~~~~~~~~~

The SDC counts every port budget from the register nearest the mean clock arrival
(``at_mean_arrival``), which it chooses from the arrivals that the session can time at the
moment it is read. The final report and signoff read the parasitics first and the SDC after
them. The flow's repair after the clock tree, its repair on global routes and the threshold
swap round opened their stage with the SDC first, before any wire model or parasitics, so their
arrivals lacked every wire. On T14's routed database the swap round's order chose
``u_ingress.beat_data_q[392]_reg``, which the final wires clock 28.8 ps (SS) and 19.9 ps (FF)
after the final report's ``u_frontend.u_bank_credits.cross_word_q[41]_reg`` (run D2 below), so
the hold repair of the engine input ports was timed against an input delay 19.9 ps later than
the one that signoff times: the swap round read +8.3 ps of hold at FF where the final report
read -8.4 ps. T13's -0.7 ps came the same way.

Registers near the mean lie femtoseconds apart: on T14's final wires, signoff, which times one
corner at a time, chose ``u_merge.g_engine[1].u_table.lane_data[97]_reg`` at FF and
``u_merge.g_engine[2].u_table.entry_data[196]_reg`` at SS (S37's constraints as read), where the
final report, with SS and FF loaded, chose ``cross_word_q[41]_reg``; the three lie within
0.1 ps of each other. So what the sessions must share is the time at which the clock reaches
the reference, not its name.

The mend (commit 6dbdda9)
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``flow/reference.tcl``: at a level whose ``sdc_after_parasitics`` is set (the top), each timed
  session (the tree's report, the repair after the tree, the repair on global routes, the ECO
  rounds, the swap round and the slew round) loads its wire model and parasitics first and
  reads the SDC after them, and writes the registers chosen into
  ``reports/reference_SESSION.tsv``. The slice opens its stages as before.
- ``flow/reference_check.tcl`` (``make reference-check``, in ``make signoff``): times each record
  on the final wires and fails on a missing or unreadable record, a final register more than
  1 ps from a corner's mean, a session on routed wires whose register the final wires clock
  more than 0.5 ps from the final one, or a session on estimated wires more than half the hold
  margin (7.5 ps) from it. A session on estimated wires cannot know the final wires, so its
  register is the one nearest its own estimate's mean.
- No limit, uncertainty, port delay or exception changed.

D2: the reference check on bad inputs, on T14's databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/reference_check_bad.sh`` at commit 6dbdda9, on copies of T14's routed and final databases
(made before T15 replaced them): T14's routed database opened in the swap round's earlier order
chose ``beat_data_q[392]_reg``, and in the mended order ``cross_word_q[41]_reg``, the final
report's. The check then ran on sets of records for every session that the top's flow runs.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Records
     - Verdict
     - First failure
   * - every session as the mended order
     - PASS
     -
   * - the swap round in the earlier order (before the mend)
     - FAIL
     - eco_swap's register +28.794 ps from the final one at SS (+19.853 ps at FF), over 0.5 ps
   * - the repair after the tree in the earlier order
     - FAIL
     - +28.794 ps at SS, over 7.5 ps
   * - the tree's record missing
     - FAIL
     - session cts has no record
   * - a line with a clock, a register and one corner name
     - FAIL
     - unparsed line
   * - the swap round's record without pclk
     - FAIL
     - session eco_swap has no pclk register

The slew round (commits 6dbdda9 and 3be8c86)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T14's two slew pins lie on one net, from the INVx1 ``_77370_`` to the output buffer of
``eng_pkt_time[11]`` (382.2 and 392.3 ps), which the top's route drew longer than its global
route; the repair on global routes had timed it under the limit with 25% in hand, and no repair
round follows the route. A repair round routes every wire again, an hour at the top, and its new
detours leave new violations (T11). Trials on a copy of T14's swap database (D3, D4):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Round
     - Result
   * - D3a
     - ``_77370_`` sized to INVx2 on the extracted wires, its two nets' wires removed and routed
       again with every other wire kept
     - the router segfaulted as its first iteration started (the repair rounds' route notes the
       same)
   * - D3b
     - as D3a, with the guides of every other net cleared
     - the router stopped with DRT-1231 on three untouched pins, the first
       ``u_merge.g_engine[0].u_table.entry_data[350]_reg/SI``, after 7 minutes of routing, at up
       to 26 GB
   * - D4
     - ``_77370_`` sized in place from INVx1 to INVx2, whose signal pins have the same shapes, on
       the free site beside it; no wire changed and no route; then ``flow/final.tcl`` and
       ``flow/final_report.tcl``
     - no pin over the slew or capacitance limit; setup +20.4 ps at SS and hold -8.4 ps at FF as
       T14's (the reference fault above)

Among the kit's sizes of one cell only INVx1 and INVx2 share their signal pins' shapes, so the
round (``flow/eco_slew.tcl``) sizes only such drivers, where the added width falls on free
sites of the row and fence, and lists any other driver of a violating net. Its check
(``flow/eco_slew_check.tcl``) stops the round unless every cell keeps its wires and its signal
pins where they stood and only a size of its own cell and flavour changed;
``tests/eco_slew_damaged.tcl`` shows it stopping on a resize that moves a pin, a flavour change,
a move, an added cell and lost wires (on the placed slice, CI step 13, and on T14's swap
database).

T15: the top laid out again (stage inputs of commit 405cf51)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was laid out again from synthesis at 8 threads on R18's views, since the change
reaches every timed stage from the clock tree on and the top's settings (which every stage
reads). Its stages up to the tree are those of T14. Each timed session recorded its reference
register, and ``make reference-check`` passed (excerpt ``gxb_top_final_T15.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Session
     - Register for clk
     - On the final wires, from the final register (SS, FF)
   * - clock tree's report
     - ``u_merge.g_engine[0].u_table.entry_data[394]_reg``
     - +6.620 ps, +1.941 ps
   * - repair after the tree
     - ``u_ingress.beat_data_q[286]_reg``
     - +6.464 ps, +3.815 ps
   * - repair on global routes
     - ``u_merge.g_engine[4].u_table.wait_count[2]_reg``
     - +2.144 ps, +0.992 ps
   * - swap round, slew round, final report
     - ``u_frontend.u_bank_credits.reserved[18]_reg``
     - 0, 0 (0.083 ps and 0.050 ps from the means)

The swap round, which now times the engine inputs against the final register, read +9.8 ps of
hold before and after its swaps, and left 3 pins over the slew limit on two nets, each driven
by an INVx1; the slew round sized both drivers in place to INVx2 (``_77370_``, L, and
``_77374_``, SL), and its check found every pin and wire where it stood. The route reached
0 markers after 22 passes in 111 minutes (T14: 80 minutes).

S40, F17, F18, O11 and H10 (by hand, commit 405cf51)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the top's slack and electrical rows taken out of ``signoff/pending``, signoff run S40
(``-j 8 --record``, whole) gave ``SIGNOFF OPEN``: 28 checks pass, and levels stays open on the
slice's S36 (excerpt ``gxb_top_signoff_S40.rpt``). Flat timing passed all four sessions with
the frozen slice (F17) and with the ECO slice A14 (F18). The IR split read 1.691% (O11). The
top's hand-off views were written again (H10), and scan shift through every chain, the
netlist's four-state reset run and the layout targets passed on T15.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - T13, S34 (before the RTL repair)
     - T14, S37
     - T15, S40
   * - Hold at FF, func and scan_shift
     - -0.7 ps on 4 endpoints (internal scan path)
     - -8.7 ps on 55 endpoints (engine input ports)
     - +9.8 ps; the engine input ports +14.5 ps
   * - Slew, SS (limit 320 ps)
     - no pin over
     - 2 pins, worst 392.3 ps
     - no pin over
   * - Setup at SS
     - +20.1 ps
     - +20.4 ps
     - +20.5 ps
   * - Flat timing, hold at FF
     - -5.6 ps at the engine input ports, from the flat session's own reference, and -2.4 ps slice to top (F13)
     - -8.4 ps at the engine input ports (F15)
     - +7.0 ps (F17); with the ECO slice +5.1 ps (F18)
   * - Standard-cell area as signoff reads it
     - 9,103.3 um2
     - 9,301.4 um2
     - 9,315.9 um2
   * - Static drop, top; IR split
     - 1.289% / 1.359% (S34); 1.826% (O9)
     - 1.335% / 1.308%; 1.690% (O10)
     - 1.335% / 1.308%; 1.691% (O11)

The slice, the ECO slice and the RTL did not change. The slice's sessions keep their order; the
stage records of the slice and the ECO slice were written anew by ``flow/stamp.sh`` for the
changed shared files, without running the stages again, since their code path is the one
before. The slice's clock tree stage ran again once, when ``flow/reference.tcl`` changed after
its records had been written, and wrote a database whose hash equals R18's.
