Release 1.0: make signoff in one piece (R17, T13, A13)
======================================================

This record covers the release run: ``make signoff`` in one piece at commit d61f44e, from a
fresh clone of the repository with ``build/`` linked to an empty folder, started on
2026-12-27 at 00:29 UTC. It made every level anew at the thread counts that
``scripts/signoff.sh`` pins (slice 14, top 8, ECO slice 6): the slice R17 and its signoff run
S32, the top T13 and its signoff run S34, the replay-age ECO A13 and its signoff run S33,
the project's own scripts with flat timing F13, and the slice's and the top's hand-off views
(H6, H7). The session had to land before the run's last steps (the DEF comparison, the ECO's
hand-off views, its flat timing and the IR split) had run, so the run did not end and
release 1.0 is not tagged; O9 is the IR split read by hand from S32 and S34.

The builds before it were made at 8 threads (R16, T12, A11), and a run repeats exactly only
at a fixed count, so the release run's levels are new builds and not copies of those; its
slice differs from R16 from the route on.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - build_slice (R17, synthesis to GDS and views)
     - passed
     - 6,098
   * - gxb_slice (S32)
     - ``SIGNOFF FAIL``, 27 passed; failed: electrical; open: goals
     - 2,605
   * - handoff_slice (H6)
     - passed
     - 126
   * - build_top (T13)
     - passed
     - 6,593
   * - gxb_top (S34)
     - ``SIGNOFF FAIL``, 26 passed; failed: slack, electrical, levels, record
     - 2,705
   * - scan_shift_slice, scan_shift_top
     - passed
     - 31, 262
   * - reset_xcheck_rtl, reset_xcheck_netlist
     - passed
     - 19, 73
   * - flat_timing (F13)
     - failed: hold in all four sessions, and slice-to-top hold at FF
     - 1,177
   * - slice_budgets
     - passed
     - 1
   * - layout_slice
     - failed: routed utilization 41.1% against 56%
     - 6
   * - layout_top
     - passed
     - 9
   * - handoff_top (H7)
     - passed
     - 245

The slice (R17, S32)
--------------------

R17 routed with no marker and, after its three repair rounds, read -16.4 ps before the third
round and -8.5 ps on that round's route; the swap round took setup to +8.3 ps with 2 swaps
(final report: +8.1 ps at SS, hold +30.4 ps at SS and +14.3 ps at FF; 28,699 cells,
4,311.1 um2, 41.1%, 113 SL cells). Its signoff run S32 passes 27 checks, slack (+7.8 ps,
hold +14.3 ps), routing, drc and lvs among them, and the record check (its figures lie
within 2% of ``runs/signoff.csv``), and fails electrical: 38 SE pins of the banks' entry
registers over the 320 ps slew limit at SS and FF, 36 at TT, in both modes, the worst
353.6 ps at SS and 360.9 ps at FF.

Cause: the 93 SE pins behind ``place4843`` (BUFx10) on net ``net4842`` of the scan-enable
tree read 262 ps on the routed wires, under the 288 ps that the repair rounds' 10% margin
repairs to, so no round split the net; the second round's route left them at 226 ps, and the
third round's route, which ran that net again, 347 ps: its wire delay doubled (57 to 114 ps)
with the same driver and loads. The swap round can only change a driver's flavour, and took
43 pins to 38. R16, at 8 threads, had split the same net behind a BUFx24 in a repair round
(35 and 59 loads, 78 ps). The flow lets the last route's slews stand when the swap round
cannot mend them; it must instead mend them on the routed database before the swap round.
The arbitration loop of R17, timed after the run by ``scripts/arbitration_loop.tcl``, reads
+111.5 ps register to register and +225.6 ps into the SRAM inputs (R16: +119.7 and
+243.3 ps), above the 100 ps that the ECO needs.
Excerpts: ``runs/excerpts/gxb_slice_final_R17.rpt``, ``runs/excerpts/gxb_slice_signoff_S32.rpt``,
``runs/excerpts/arbitration_loop_R17.rpt``.

The top (T13, S34)
------------------

T13 on R17's views read +17.7 ps of setup and -0.02 ps of hold after the repair on global
routes, routed to no marker in 8 passes (78 minutes), and read -18.9 ps of setup and -0.7 ps
of hold at FF on its routed wires; the swap round took setup to +20.1 ps with 102 cells to SL
and left hold at -0.7 ps (``u_frontend.f1_word[10]_reg/SI``) after 4 slower swaps; no pin is
over the slew limit (final report: +20.1 ps at SS, hold +11.0 ps at SS and -0.7 ps at FF,
TNS -2.4 ps; 57,689 cells, 9,296.1 um2, 45.2%, 227 SL cells).
Excerpts: ``runs/excerpts/gxb_top_final_T13.rpt``, ``runs/excerpts/gxb_top_signoff_S34.rpt``.

Its signoff run S34 gives ``SIGNOFF FAIL`` with 26 checks passed, routing (no marker), drc,
lvs, clocks, mutants and the static drop among them. It fails

* slack: hold -0.7 ps at FF in func and scan_shift, 4 of 22,492 endpoints, from
  ``u_frontend.f1_row_high[7]_reg/QN`` into ``u_frontend.f1_word[10]_reg/SI``, the path that
  the swap round could not mend; setup passes (+20.1 ps);
* electrical, on its pending row alone: no pin is over a limit, so the row
  ``gxb_top:electrical`` of T12's one slew pin must go;
* levels, since the slice's run S32 failed;
* record: ``power_mw`` reads 244.85 mW against the 42.63 mW recorded from S30. S34 counts
  217.63 mW in its macros, which is S30's 15.41 mW and four times the slice's 50.555 mW of
  S32; S30, whose levels check had failed on the slice's files, counted 15.41 mW there. The
  static drop grows with it: 1.289% on VDD and 1.359% on VSS (9.02 and 9.51 mV), against
  S30's 0.84% and 0.999%, both within the top's 1.5%. The power figure was recorded anew
  after the release run (S35).

Flat timing (F13)
-----------------

F13 times R17's and T13's final netlists with their SPEF. Setup passes in func at SS
(+20.1 ps; top to slice +22.5 ps, so F11's ``req_size`` miss does not recur on this pair),
and every check across the boundary passes at SS. Hold fails: -11.7 ps at SS on 109
endpoints and -5.6 ps at FF on 67, all of them top registers behind the engine input ports
(``eng_req_offset[31]`` into ``u_frontend``'s FIFO slots), and slice to top at FF -2.4 ps
(``u_slice0/rsp_data[120]_reg`` into ``u_merge.g_engine[3].u_table.lane_data[24]_reg``,
which the top's own session read at +3.8 ps on the slice's view).

The input-port misses come from the flat session's constraints, not from the design: the
top's SDC counts its port budgets from the register nearest the mean clock arrival, and in
the flat session that mean takes in the four slices' 17,492 registers, so it chose
``u_slice3/gen_bank[1].u_bank.entry_info[505]_reg/CLK`` (385.9 ps), where the top's own
session chose ``u_merge.g_engine[2].u_table.entry_data[321]_reg/CLK``: the input edges
start as much earlier in the flat session as the slices' registers are clocked earlier than
the top's (the missing paths capture at 468.4 ps). ``scripts/flat_timing.sh``
must give the top's ports the reference that the top's own session chose. A probe that read
the top's written constraints (``build/gxb_top/handoff/gxb_top_func.sdc``) in place of its
SDC was not a valid comparison, since those constraints carry the top session's loads and
drivers (setup -341.0 ps inside the slices), and is not used.
Excerpt: ``runs/excerpts/flat_timing_F13.rpt``. The run's ``slice_budgets`` step wrote the
slice's port table anew from F13; that output is kept as
``runs/excerpts/slice_budgets_F13.rst``, and ``doc/slice_budgets.rst`` keeps run F5's table,
from which the budgets were set.

The replay-age ECO (A13) and what did not run
---------------------------------------------

The ECO branch (``make eco-slice`` at 6 threads) placed the patch on R17's database in 659 s,
routed every signal wire in 4,945 s (82 minutes) to 8 markers, and read -40.0 ps of setup,
+2.3 ps of hold and 65 slew pins on those wires; its repair round added 191 cells, swapped
43 thresholds and undid 7 resizes of frozen cells in 128 s. The route of that round took 5,623 s (94 minutes) and
left 8 markers after its 30 passes. On those wires the swap round found -66.7 ps and took it
to -54.7 ps with 14 swaps: the worst paths, from ``rst_n`` into bank 1's entry clock gates
(``gen_bank[1].u_bank.gen_entry[1].u_entry_gate.u_cell/ENA`` at -37.2 ps in the swap
session), where the round tried no swap on the path's 8 cells. The final database reads -59.0 ps of setup at SS
(TNS -176.1 ps), +33.1 ps of hold at SS and +13.5 ps at FF, 7 slew pins, 31,587 cells,
4,672.9 um2 (44.6%) and 405 SL cells (1.3%); the arbitration loop reads +73.3 ps register to
register and +189.9 ps into the SRAM inputs. The ECO reached GDS at 05:24 UTC. Its signoff run S33 (SIGNOFF FAIL, 23 passed, 33 minutes) fails frozen, lvs,
routing, electrical and slack: the frozen table's exceptions name R16's cells (``hold5596``,
``load_slew5520`` and 4 more), which R17 does not hold, while R17's own (``hold5601``,
``load_slew5519`` and 5 more) were removed by the ECO; the 8 route markers are shorts to
VDD and VSS on M4 and V4 at two of bank 3's SRAM data pins and at ``net3296``, which lvs
reads as 2 shorts; 7 pins are over the slew limit at SS, the worst ``place4671/A`` at
739.7 ps; setup misses by 56.6 ps at SS on 4 endpoints from ``rst_n`` into bank 1's entry
clock gates. Bench, coverage, gatesim, drc, ir, power, clocks and the rest pass; mutants pass; the record check fails on setup (-56.6 ps against the -3.1 ps recorded from S29), and slack and the die-area goal are open on their pending rows (the slack row still gives A11's -3.1 ps).
The DEF comparison, the ECO's hand-off views (H8), its flat timing (F14) and the run's last
step, the IR split, did not run before the session landed, and the run was stopped with them;
O9 is the IR split read by hand from S32's and S34's reports once both had ended. Excerpt:
``runs/excerpts/gxb_slice_eco_signoff_S33.rpt``. The ECO's signoff figures stay those of A11 on R16
(S29), built at 8 threads before the release run. Excerpt:
``runs/excerpts/gxb_slice_eco_final_A13.rpt``.

At these thread counts the ECO branch is the run's longest: the slice took 1 hour 42 minutes,
the ECO's two routes 2 hours 56 minutes after it, and the ECO's signoff run, DEF comparison,
hand-off views and flat timing about an hour more, so the one-piece run takes over six hours,
longer than a working session allows once its records are written. The top's branch (1 hour
50 minutes to GDS, 45 minutes of signoff) ended at about 04:46 UTC.

Open, from this run
-------------------

* The last route's slews: the flow must mend the slews that the last repair round's route
  leaves, on the routed database, before the swap round (S32's 38 pins).
* Flat timing's clock reference: ``scripts/flat_timing.sh`` must give the top's ports the
  reference register that the top's own session chose (F13's hold misses at the engine
  inputs).
* The top's hold at FF (-0.7 ps, S34), which the swap round alone could not mend.
* The ECO's length in a one-piece run, and its signoff on R17.
