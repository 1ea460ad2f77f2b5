The regfiles at the spine's ends (T10)
======================================

T10 is the top in the main flow on R16's slice views, with ``make LEVEL=gxb_top gds`` at 8
threads, after T9's signoff run S22 had failed on 23 route markers at ``u_regfile1``'s pin
edge, on 52 slew pins after one timing ECO round, on one VSS row end beside that regfile and
on three clock pins at TT. Three placements were judged at global route (T10a, T10b, T10c);
only the third was routed.

What the global routes showed
-----------------------------

T10a kept ``u_regfile1`` in the spine's second gap between supply bumps (x = 85.8 to 94.2 um)
and changed the rest: the stacks from M5 to M8 over the regfiles keep three rows of cuts
under seven more M5 pairs between each two of the spine's, in place of six rows under three
more pairs, which keeps the number of cuts and halves the M6 bands that they take; the
regfiles' clock buffers stand beyond the 3 um keep-out strip at the pin edge; a clock leaf
whose sinks stand on both sides of a regfile gets a second buffer for the far side; and the
repair on the global routes keeps 15% of the slew and capacitance limits in hand and may use
SLVT cells for setup. Its M6 overflow fell from 950 to 800, but the overflow within x = 80 to
100 um of the spine rose from 1,284 to 1,441. The congestion report names the nets there: the
upper slice's write data (``u_ingress.wr_data2``) and returns (``rsp_data2``). The slice's 128
``wr_data`` pins stand at x = 55.2 to 107.0 um of its spine edge (read from R16's abstract),
so in the upper west slice they stand right above the regfile, whose obstruction leaves the
spine's lengthwise buses only M6 over two thirds of its height.

T10b moved the regfile to the third gap (x = 125.8 to 134.2 um), still under the buses of the
request and return pins, and its overflow there rose to 2,239. T10c put it at the spine's
east end, in the last gap west of the VDD bump at x = 310 um, unmirrored so that its pins face
west toward the spine's middle, as ``u_regfile0`` faces east from the first gap. No overflow
is left east of x = 200 um. ``scripts/check_layout.tcl`` now asks that each regfile face the
middle (``tests/check_layout_damaged.sh`` passes with the rule failing on the turned copy).

.. list-table::
   :header-rows: 1

   * - Figure
     - T9
     - T10a
     - T10b
     - T10c
   * - u_regfile1, x (um)
     - 85.8 to 94.2, MY
     - 85.8 to 94.2, MY
     - 125.8 to 134.2, MY
     - 285.8 to 294.2, R0
   * - Total overflow
     - 1,633
     - 1,727
     - 2,837
     - 811
   * - M2, M4, M6 overflow
     - 185, 479, 950
     - 292, 616, 800
     - 531, 1,166, 1,102
     - 178, 267, 353
   * - Overflow at u_regfile1 (20 um of spine), at u_regfile0
     - 1,284, 178
     - 1,441, 170
     - 2,239, 298
     - none, 266
   * - Setup before and after the repair on global routes (ps)
     - -58.2, -23.1
     - -62.8, +10.3
     - -150.0, +8.4
     - -125.0, -4.1
   * - Hold at FF after the repair (ps)
     - +4.6
     - -4.7
     - -2.1
     - -13.6
   * - Pins over the slew limit after the repair
     - 4
     - 2
     - 1
     - 14

T10c's repair on the global routes reached +11.2 ps of setup on its own estimate before the
legalization and the incremental route, and read -4.1 ps after them. Its hold repair found 189
endpoints and inserted no buffer (RSZ-0064), leaving -13.6 ps on one scan input
(``u_frontend.f1_row_high[0]_reg/SI``, with 62.7 ps of clock skew from its chain neighbour);
the same repair in a session of its own on T10c's global routes inserted five buffers and
reached +5.0 ps. That difference is not explained and is listed.

T10c routed
-----------

Detailed routing took 70.5 minutes at 8 threads (26.2 GB at its peak) and left no marker after
ten passes, from 36,050 after the first (T9: 24 left). The routed wire is 769,917 um (T9
758,191 um). The routed wires read -36.9 ps of setup and -14.5 ps of hold in flow mode, with
7 pins over the slew limit (T9: 64).

Timing ECO rounds
-----------------

The first round's repair resized and buffered on the extracted wires and added 258 cells, with
634 nets to route; on its estimate it read +30.1 ps of setup and +8.0 ps of hold. Its route,
which draws every wire again, took 76 minutes and left one marker, an M3 short with VDD below
``u_regfile0`` (x = 29.6 um, y = 111.8 um). The second round read those wires at +19.4 ps of
setup and +6.9 ps of hold, with 6 pins over the slew limit, added 20 cells and routed again
(81 minutes, 3 markers, M3 spacing and end-of-line keep-out to VSS at x = 28.2 to 30.0 um,
y = 113.6 um, again below ``u_regfile0``). The third round read +7.3 ps of setup, +6.6 ps of
hold and no slew or capacitance pin, and so changed nothing; it wrote its database and then
stopped make with status 1, since a ``return`` outside a procedure is an error to OpenROAD
(the round and the route's "nothing to route" branch now end with ``exit``, and the other
rounds' stamps were rehashed, as their branches were not taken).

The markers below ``u_regfile0`` lie where the spine's rows run under the seven M5 pairs that
the grid adds over each regfile: those pairs run the spine's whole height (y = 102.2 to
153.6 um, read from T10's grid database), not only the regfile's (119.1 to 152.7 um), and
below the regfile they join the rails by stacks from M2 to M5 every 0.63 um,
twice as dense as with T9's three pairs, across the columns where the regfile's pin wires
turn down. Keeping the added pairs to the regfile's own height is the next change; it was not
tried.

Final, and what was checked on it
---------------------------------

The final stage, its report, the GDS and the picture (``images/gxb_top_final_T10.png``) then
ran as make's rules. In func mode with extracted parasitics the final database reads +7.3 ps
of setup at SS, +9.5 ps of hold at SS and +1.6 ps at FF; 57,319 cells, 9,251.1 um2 of standard
cells (45.0% of the core less the macros) and 264 SLVT cells (0.5%)
(``excerpts/gxb_top_final_T10.rpt``). No whole signoff run was made on T10 within the session.

* S24, ``signoff run --only clocks,electrical,slack`` in a folder of its own: slack passes
  all 42 items; electrical finds no pin over a slew, capacitance or fanout limit and fails only
  because the pending row of T9's 52 slew pins matches nothing, so the row is removed; the
  clocks check passes every item, the 60 ps clock slew limit at TT that T9 missed on three
  pins included, and fails only because the pending row of those pins matches nothing, so that
  row is removed too (``excerpts/gxb_top_checks_S24_O6.rpt``).
* O6: ``scripts/scan_shift.sh gxb_top`` passes (28 chains, 28,007 flops) and
  ``scripts/check_layout.tcl`` passes 9 of 9 rules, regfile facing included.
* F9, flat timing of R16 and T10 (``excerpts/flat_timing_F9.rpt``): func at SS misses setup by
  1.9 ps, from the top's ``slice_rst_n_q_reg`` into ``u_slice0``'s entry clock gate (the slice
  alone meets that path by 13.1 ps against its ``rst_n`` budget of 370 ps, so the top's side
  takes about 15 ps more than the budget, if the slice's part is as in its own run), and hold by 1.6 ps on a return from ``u_slice2`` into a merge
  ``lane_tag`` register at SS in both modes, and by 0.9 ps at FF in both modes, so all four
  sessions fail. F8 on T9 passed all four. These are misses of T10, listed, with no fix tried.
* H2: the top's hand-off views (GDS, abstract, Liberty at SS and FF, netlist, SPEF per corner,
  SDC per mode) were made by make's hand-off rules into ``build/gxb_top/handoff``, after the
  hand-off tree was given a link to ``rtl/``, which the top's settings list by a pattern.
