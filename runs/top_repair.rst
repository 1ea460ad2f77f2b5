The top's RTL repair and its signoff run
----------------------------------------

Three faults of the top's RTL were found against the interface specification: a lost initial
credit, and two reset-domain crossings at the APB handshake. They were mended together in
commit dca329a, so that the top is laid out once more.

``gxb_engine_credits`` merged a freed entry's credit and an initial credit of the same cycle
into one pulse (``earned = freed | {8{start_credit}}``). An engine whose request was sampled
at R + 18 therefore saw four pulses, at R + 17 to R + 20, and kept three credits until the next
core reset. The second credit of such a cycle now goes into the owed count in every branch,
and is paid at R + 21.

``u_core_reset_apb`` and ``u_apb_reset_core`` were reset synchronizers, whose outputs fall at
once with ``rst_n`` or ``presetn``, asynchronously to the clock of the registers that take them
as data: ``gxb_apb``'s START and WAIT branches and STATUS.CORE_RESET, and ``gxb_apb_core``'s
start term. At the edge where a reset fell, those registers could resolve to different
branches. On the APB side that could leave the request raised after a failed access, so that
the core acted on a stale RELEASE once it left reset and every later crossing access hung
until ``presetn``. On the core side it could release to an index that software never wrote
(0x1B0 for 0x130) or clear part of a counter. Both are now two-flop level synchronizers
(``gxb_sync``), which assert two edges later and release as before. ``gxb_apb`` keeps the
crossing's operation and data through an APB reset, since the core can still take a request
raised before that reset until its synchronizer shows it.

Tests (K1 before the repair, K2 after)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top bench's ``resets`` run has every engine send a request with its first initial credit.
The APB crossing's new unit bench (``tb/unit/run_apb.sh``) builds the crossing twice, wired as
``gxb_top`` wires it, and resolves the capture flop by flop at the edge where the other side's
reset falls. Copy A sees the fall just before that edge and copy B just after, and each bit of
the receiving registers is taken from either copy in several mixes, each run with both copies
as the base so that both resolutions of the synchronizer are covered.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Test
     - K1, RTL at 8e444f4
     - K2, RTL at dca329a
   * - Top bench, ``resets``
     - BENCH FAIL, 16 errors: pulses at edges 19 to 22 after ``rst_n`` rose, 3 credits held
     - BENCH PASS: pulses at 19 to 23, 4 credits held
   * - Core reset splits (APB side)
     - 60 of 320 cases fail
     - none of 320
   * - APB reset splits, clk at 1.176 ns
     - 38 of 792 cases fail
     - none of 792
   * - APB reset splits, clk at 9.408 ns
     - 38 of 792 cases fail
     - none of 792
   * - Window in which a core reset no longer stops a crossing access
     - the last pclk cycle (normal up to 9.5 ns before the completing edge, pslverr from 10.5 ns)
     - the last 3 pclk cycles (29.5 and 30.5 ns)

Lines from K1::

  BENCH FAIL resets cycle 7282: engine 0 was sent credit pulses at edges 19 20 21 22 after rst_n rose, expected 19 to 23
  core reset at edge 2 of a RELEASE write, xreq_q from B, rest from A, following copy A: the core acted on the request after it left reset
  APB reset at the edge that takes a RELEASE 0x130, rel_index_q[7] from A, rest from B, following copy A: the core released to index 0x1b0, expected 0x130 or no release

The ``apb`` run of the top bench read STATUS.CORE_RESET 4 clk cycles after ``rst_n`` fell, which
the level synchronizer no longer shows, so it now waits two pclk edges first; the interface
specification gives that latency in STATUS. With the core clock at its functional period the
core takes a request within 3.5 ns of its rise, before the APB side's reset can change the
held operation and data, so only the slowed-clock pass shows that hold (with ``gxb_apb`` of
8e444f4 alone it fails 38 of 792 cases there and none at 1.176 ns). The unit bench reads and
deposits internal registers by name, so a rename breaks it. CI runs it as its twelfth step;
the landing check passed all 12 steps at commit c63cf31 (21 minutes, beside the slice's route)
and again at 376b99f (21 minutes, beside the ECO's route).

The signoff run at c63cf31
~~~~~~~~~~~~~~~~~~~~~~~~~~

This machine started with an empty build folder, so the slice was built first (R18, 14
threads), with the top's RTL repair and the other changes of this run being written beside
it, and ``make signoff`` then ran in one piece at commit c63cf31, taking the slice from its
stage records, since its inputs had not changed.

Before R18 the slice's repair rounds were given 20% of slew margin, as the top keeps, since
R17's first route had left the scan-enable net of S32's 38 pins at 262 ps, under the 288 ps to
which 10% repairs. R18 split that net in its first round, but its rounds read -111.0, -77.9 and
-47.7 ps of setup on their routed inputs (R17: -16.4 ps before the third round), the third
round's route read -25.1 ps, and the swap round took it to +9.8 ps with 4 swaps. The final
report reads +9.0 ps of setup at SS and +21.0 / +14.3 ps of hold at SS / FF, 28,804 cells,
4,325.7 um2 (41.3%) and 195 SL cells, and 20 pins over the 320 ps slew limit. S36 gives
``SIGNOFF OPEN``: 27 checks pass (slack +11.2 ps, hold +14.3 ps, routing, drc, lvs, mutants,
gatesim, static drop 0.355% VDD and 0.347% VSS), electrical and the die-area goal are open on
their rows. The 20 pins sit on 3-pin ``wr_data`` nets behind BUFx2 drivers, the worst
``gen_bank[1].u_bank.u_sram_high.wdata[41]_reg/D`` at 570.9 ps::

  [INFO RSZ-0034] Found 22 slew violations.
  [INFO RSZ-0038] Inserted 5 buffers in 22 nets.
  eco: after the swaps setup 9.8 ps, hold 14.3 ps, 20 slew and 0 capacitance violations

Cause: every repair round finds these nets over the limit on the extracted wires (123, 38 and
22 violations), but ``repair_design`` times each net that it repairs from its placement
estimate, where a detoured wire reads under the limit, so it leaves most of them; and each
round's route draws every wire again, so the last route makes new detours that nothing mends.
The margin only moved the misses from one net to others. A fourth round that mends slews only
and routes with the other wires kept was tried by hand on R18's third-round database (branch
``slew-mend``, 4 threads): it found the 19 nets, added one buffer, and its route stopped at 50%
with DRT-1231 (no access point) on pins of cells that it had not touched. Sizing the drivers
on the extracted wires, which that branch also holds, has not run.

The top (T14, S37) and flat timing (F14, F15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T14 is the top with the repaired RTL on R18's views, with its hold margin raised from 10 to
15 ps after T13's -0.7 ps at FF and F13's -2.4 ps from a slice output into ``u_merge``. Its
repair on global routes read +20.0 / +9.5 ps (T13: +17.7 / -0.02 ps), with 752 overflows
left by global routing, and its route ended with no marker after 8 passes in 84 minutes. On
the routed wires it read -32.5 ps of setup, and the swap round took that to +20.4 ps with 91
swaps (88 to SL). The final report reads +20.4 ps of setup at SS, +7.4 ps of hold at SS and
-8.4 ps at FF (TNS -115.3 ps), 59,517 cells, 9,494.2 um2 (46.1%), 175 SL cells and 2 pins over
the slew limit. S37 gives ``SIGNOFF FAIL``, 26 passed: electrical (the 2 pins) and record
(cell area 9,301.4 against 9,104.4 um2, 640 excepted endpoints against 648, which the repair
moved) fail, and slack (hold -8.7 ps at FF on 55 endpoints) and levels (the slice's
``SIGNOFF OPEN``) are open. Crossings, equiv, rtl, bench, gatesim, mutants, routing, drc and lvs
pass, and the static drop reads 1.335% VDD and 1.308% VSS. S38 records the top's figures anew.

The swap round read +8.3 ps of hold where the final report read -8.4 ps on the same wires.
Every miss runs from an engine input port into a request FIFO register, and the SDC counts
the port delays from the register nearest the mean clock arrival. Timed twice on the final
database, with the SDC read before the parasitics, as the flow's sessions read it, and after
them, as the final report and signoff do, the reference and the worst hold differ::

  spef_first: reference clk,u_frontend.u_bank_credits.cross_word_q[41]_reg/CLK
  spef_first: worst hold -8.419875941250119
  sdc_first:  reference clk,u_ingress.beat_data_q[392]_reg/CLK
  sdc_first:  worst hold 8.306161347498508

The repair after the tree, the repair on global routes and the swap round therefore hold the
input ports to a reference 16.7 ps later than the final one. That is the next fix: the flow's
sessions must choose the reference as the final timing does. T13's -0.7 ps came the same way.

The run's own flat step (F14) failed setup inside the slices by 337 ps: it read the parasitics
before and again after the SDC, and this machine's OpenSTA counted some slice nets' wire
capacitance twice (44.1 fF on a net that the slice alone, and a session that reads the SPEF
once, read at 25.3 fF). ``scripts/flat_timing.tcl`` now reads them once (418bd36), and F15 on
the same netlists passes setup at SS in both modes (func +20.4 ps, top to slice +40.6 ps, slice
to top +139.1 ps) and every check across the boundary (hold at FF top to slice +41.4 ps, slice
to top +15.6 ps), and misses hold at FF only at the top's engine inputs (-8.4 ps, 52
endpoints), where the top alone misses, since it now takes the top's own reference registers
(``clock_reference`` passes). The slice port table written from F15 is kept as
``runs/excerpts/slice_budgets_F15.rst``; the run's own step wrote one from F14, which was not
kept. The IR split O10 (by hand on S36 and S37, since the run's last step waits for the ECO
branch) passes: 0.355% and 1.335%, 1.690% in all against 2%. R18's arbitration loop reads
+122.8 ps register to register and +249.4 ps into the SRAM inputs.

The ECO branch (A14, 6 threads) placed the patch on R18 in 684 s, routed every wire in 4,393 s
to 2 markers at ``gen_bank[2].u_bank.sram_data_high[33]``, took 77 s for its repair round and
3,829 s for that round's route, which left 2 markers, a short on M4 between
``gen_bank[3].u_bank.sram_data_low[45]``, VSS and the SRAM at its pin, the same kind as A13's
at bank 3's SRAM data pins. The swap round took setup to +5.4 ps with 5 swaps. The final report
reads +1.4 ps of setup at SS, +24.2 / +13.3 ps of hold at SS / FF, 31,822 cells, 4,697.4 um2
(44.8%), 501 SL cells (1.6%) and 16 slew pins; the arbitration loop reads +41.9 ps register to
register and +190.9 ps into the SRAM inputs, and the outline and all 655 pins are those of R18
(DEF comparison by hand). ``make signoff`` first wrote the frozen table's exceptions from A14
(``make eco-frozen-except``, 3,188 exceptions), and its signoff run S39 gives ``SIGNOFF FAIL``,
23 passed: frozen, slack (+1.2 ps) and record pass their items and fail only on their stale
rows of ``signoff/pending``, since removed; routing and lvs (the short), electrical (16 pins,
worst 426.1 ps) and the die-area goal are open on their rows. The run was stopped at 17:35 UTC,
while S39 ran, so its ECO hand-off views and last step did not run; F16 (flat timing of A14
with T14, by hand) passes setup (+6.4 ps) and every check across the boundary, and misses hold
at FF only at the top's engine inputs, as F15.

Excerpts: ``runs/excerpts/gxb_slice_final_R18.rpt``, ``gxb_slice_signoff_S36.rpt``,
``gxb_top_final_T14.rpt``, ``gxb_top_signoff_S37.rpt``, ``flat_timing_F15.rpt``,
``ir_split_O10.rpt``, ``arbitration_loop_R18.rpt``, ``gxb_slice_eco_final_A14.rpt``,
``gxb_slice_eco_signoff_S39.rpt``, ``flat_timing_eco_F16.rpt``; pictures
``runs/images/gxb_slice_final_R18.png`` and ``gxb_top_final_T14.png``.
