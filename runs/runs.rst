Runs
====

Each row is one run of the flow or of the sign-off command. Slack is at SS with 5% OCV and
28 ps setup uncertainty, with ideal clocks and placement parasitics. Area is standard-cell
area with taps, and utilization is over the core less the macros. Overflow and DRC count
are blank until a level is routed. The records below the table give cause and fix for the
runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - P1
     - gxb_slice, Q = 4, first arbiter RTL
     - detailed placement
     - about -510
     - not kept
     - not kept
     -
     -
     - 19,288 synthesized
     - not kept
   * - P2
     - gxb_slice, Q = 6, allocation from registers
     - detailed placement
     - +12.8
     - 0
     - +11.6
     -
     -
     - 26,050
     - 3,961 (47.9%)
   * - P3
     - gxb_top, first placement
     - detailed placement
     - -27.9
     - -199.9
     - +11.5
     -
     -
     - 53,561
     - 8,657 (43.3%)
   * - P4
     - gxb_slice, parallel-prefix carries
     - detailed placement
     - +34.9
     - 0
     - +11.4
     -
     -
     - 26,546
     - 3,998 (48.3%)
   * - P5
     - gxb_top on the P4 slice views
     - detailed placement
     - -61.3
     - -342.8
     - +11.6
     -
     -
     - 53,783
     - 8,680 (43.4%)
   * - P6
     - gxb_top with ``repair_timing -setup`` after electrical repair (withdrawn)
     - electrical repair
     - -731.0
     - -1,329,270
     - not reached
     -
     -
     - not kept
     - not kept
   * - B1
     - gxb_top, signoff ``--only lock,design,bench``
     - RTL bench
     -
     -
     -
     -
     -
     - 12 of 12 runs pass
     -
   * - M1
     - gxb_slice, signoff ``--only mutants`` (in ``make ci``)
     - mutants
     -
     -
     -
     -
     -
     - passed, 76.7% and 75.0% by the own bench alone
     -
   * - M2
     - gxb_top, signoff ``--only mutants`` (in ``make ci``)
     - mutants
     -
     -
     -
     -
     -
     - error: run ``test=conflicts`` fails on the RTL as Yosys reads it
     -
   * - M3
     - gxb_top, signoff ``--only bench,mutants`` after the fix
     - mutants
     -
     -
     -
     -
     -
     - passed
     -
   * - B2
     - gxb_slice, signoff ``--only design,bench`` after the write data registers
     - RTL bench
     -
     -
     -
     -
     -
     - 15 of 15 runs pass, figures as B1
     -
   * - C1
     - both levels, signoff ``--only coverage`` with the new tests
     - coverage
     -
     -
     -
     -
     -
     - slice 100% lines, 100% branches; top 100% lines, 98.1% branches
     -
   * - M4
     - both levels, signoff ``--only mutants`` with the new tests
     - mutants
     -
     -
     -
     -
     -
     - slice 30 of 30 and 19 of 20; top 28 of 30 and 19 of 20
     -
   * - S1
     - gxb_top, signoff ``--only size`` on the top's synthesis
     - size
     -
     -
     -
     -
     -
     - passed, 53,490 cells
     -
   * - X1
     - gxb_top, signoff ``--only crossings`` on the synthesized top, slice views from R5
     - crossings
     -
     -
     -
     -
     -
     - passed, 9 of 9 items; the static credit entry is taken on its reason
     -
   * - X2
     - gxb_slice, signoff ``--only structure,crossings`` on R5's globally routed database
     - structure, crossings
     -
     -
     -
     -
     -
     - passed, four constant credit bits listed
     -
   * - R1
     - gxb_slice, 155 x 90.18 um, 5.28 um channels
     - global route, stopped
     -
     -
     -
     - 3,068 after 5 iterations
     -
     - 32,289 after repair
     - 4,344 (52.5%)
   * - R2
     - gxb_slice, 162 x 90.18 um, 7.02 um channels, own write data registers
     - global route, stopped at 18 min
     -
     -
     -
     - not converged
     -
     -
     -
   * - R3
     - gxb_slice, 162 x 99.9 um
     - global route (2 iterations)
     -
     -
     -
     - 3,014, 2,408 at SRAM pin edges
     -
     -
     -
   * - R5
     - gxb_slice, 162 x 99.9 um, pins on the tracks, 40 ps setup margin, 8 threads
     - GDS, without the timing ECO
     - -73.5 at SS, extracted
     - -87.1
     - -10.9 at FF
     - 2,429
     - 1,214 after 10 passes
     - 30,450 routed
     - 4,414 (42.1%) routed
   * - T1
     - gxb_top on slice views from R5's repaired database, 6 threads
     - global route
     - -39.5 at global route
     - -1,163.5
     - -36.3 at FF
     - 236
     - not reached
     - 54,117 placed
     - 8,716 (42.4%) placed
   * - S2
     - gxb_slice, ``signoff run`` whole on R5's routed final database (no ECO), 4 cores
     - signoff FAIL, 17 checks passed, 11 failed
     - -73.4 at SS
     - -86.9
     - -10.9 at FF
     -
     - 406 router shorts, 26 DRC, 61 LVS shorts
     - 30,450
     - 4,346 (signoff)
   * - T2
     - gxb_top, 28 scan ports, on R5's slice views, 6 threads, outside make
     - GDS, from the routed database (ECO repair run, its route stopped)
     - -85.7 at SS, extracted
     - -7,199.8
     - -38.6 at SS, -31.0 at FF
     - 195
     - 0 after 6 passes
     - 57,135 routed
     - 9,112 (44.3%) routed
   * - R6
     - gxb_slice, SRAMs on the ungated tree, buffered scan outputs, mouth keep-outs, 8 threads
     - GDS from the routed database (ECO repair run, its route stopped)
     - -112.3 at SS, extracted
     - -4,544.2
     - -12.7 at FF
     - 3,111
     - 2,030 after 10 passes
     - 30,862 routed
     - 4,454 (42.5%) routed
   * - S3
     - gxb_slice, ``signoff run`` whole on R6, 6 cores, recorded
     - signoff FAIL, 21 checks passed, 6 failed
     - -112.3 at SS
     - -4,544
     - -12.7 at FF
     -
     - 612 router shorts, 141 DRC, 65 LVS shorts
     - 30,862
     - 4,454
   * - F1
     - both levels flat in ``sta`` (S3's and S4's first try's netlists and SS SPEF), func at SS
     - flat timing, one session of four
     - -156.7
     - -18,768.8
     - -52.1 at SS
     -
     -
     - 180,617 leaf cells
     -
   * - S4
     - gxb_top, ``signoff run`` whole on T2 with R6's slice views, 3 cores, then ``--only ir,mutants``
     - signoff process killed for memory while routing, drc and lvs ran
     - -104.9 at SS
     - -7,586
     - -38.7 at SS, -31.0 at FF
     -
     - not finished
     - 57,135
     - 9,112
   * - S5
     - gxb_top, ``signoff run --only ir`` on T2 with the bump array over the whole die
     - ir only: 10.14% VDD, 21.36% VSS drop
     -
     -
     -
     -
     -
     - 57,135
     - 9,112
   * - R7
     - gxb_slice, chains ordered by clock branch, HB cells for hold, 8 threads, own folder
     - GDS from the routed database (``FINAL_FROM=routed``), views
     - -69.7 at SS, extracted
     - -2,678.8
     - -5.4 at SS, -9.9 at FF
     - 2,513
     - 181 after 10 passes
     - 27,673 routed
     - 4,233 (40.4%) routed
   * - S6
     - gxb_slice, ``signoff run`` whole on R7, 7 cores, recorded
     - signoff FAIL, 21 checks passed; drc passes but its stale pending row fails it
     - -69.5 at SS
     - -2,666
     - -9.9 at FF
     -
     - 181 router markers, no DRC error, 10 LVS shorts
     - 27,673
     - 4,166 (signoff)
   * - R7E
     - gxb_slice, R7 with its timing ECO, outside make (repair at 4 threads, route at 8)
     - GDS from the ECO's database; S7: ``--only slack,electrical``
     - -22.3 at SS, extracted
     - -225.9
     - +23.7 at SS, +4.0 at FF
     -
     - 260 after 10 passes
     - 27,911 routed
     - 4,256 (40.6%) routed
   * - T3
     - gxb_top, same chain order, grid to the macro edges, on R6's slice views, 6 threads
     - global route (detailed routing stopped after its first pass, 30,945 markers)
     - -47.5 at global route
     - -3,661.6
     - -28.0 at global route
     - 272
     - not reached
     - 62,890 at global route
     - 9,073 at global route
   * - R8
     - gxb_slice, write data paths in the channels, input buffers padded, 8 threads, in make
     - GDS through the timing ECO; S8 whole signoff
     - -7.9 at SS, extracted (-23.3 at global route)
     - -44.2
     - +17.1 at SS, +6.0 at FF
     - 44
     - 0 after eight passes; 0 after the ECO's route
     - 28,090 routed
     - 4,268.3 (40.7%) routed
   * - S8
     - gxb_slice, ``signoff run`` whole on R8, 7 cores
     - signoff FAIL, 22 checks passed; routing, lvs and ir pass but their stale pending rows fail them; record not renewed
     - -10.6 at SS
     - -84.0
     - +6.0 at FF
     -
     - no router marker, no DRC error, LVS clean
     - 28,090
     - 4,200.7 (signoff)
   * - R8b
     - gxb_slice, R8 with the ECO's slew margin at 10% and setup margin at 30 ps, 8 threads, in make
     - GDS through the timing ECO, views
     - +7.5 at SS, extracted
     - 0
     - +14.4 at SS, +5.4 at FF
     - 44
     - 0 after the ECO's route (32 min)
     - 28,116 routed
     - 4,272.3 (40.8%) routed
   * - S13
     - gxb_slice, ``signoff run`` whole on R8b, 6 cores, recorded
     - ``SIGNOFF PASS``, 27 checks passed
     - +7.7 at SS
     - 0
     - +15.3 at SS, +5.4 at FF
     -
     - no router marker, no DRC error, LVS clean; ir 0.374%
     - 28,116
     - 4,204.7 (signoff)
   * - R9
     - gxb_slice, R8's flow at a 162 x 82.08 um outline (the 56% target), 6 threads
     - global route, stopped there
     - -121.5 at global route
     - -2,750.2
     - -10.8 at global route
     - 12,518
     - not reached
     - 29,526 at global route
     - 4,207.2 (55.4%) at global route
   * - T4
     - gxb_top, M8 and M9 at 1.8 um on a 5.6 um pitch, on R7E's slice views, 6 threads
     - global route, stopped there
     - -97.5 at global route
     - -5,655.5
     - -23.1 at global route
     - 2,393
     - not reached
     -
     -
   * - T4b
     - gxb_top, as T4 with three rows of cuts in the M5-to-M8 stacks
     - GDS from the routed database, no timing ECO; S9: ``--only ir,slack,electrical``
     - -60.4 at SS, extracted (-67.2 at global route)
     - -3,184.6
     - -32.7 at SS, -37.8 at FF
     - 136
     - 0 after six passes
     - 56,338 routed
     - 9,086.7 routed

   * - S9
     - gxb_top, ``signoff run --only ir,slack,electrical`` on T4b, 6 cores
     - slack, electrical and ir fail: 2.88% VDD, 3.84% VSS
     - -60.4 at SS
     - -3,181
     - -32.7 at SS, -36.9 at FF
     -
     - 112 slew pins at SS
     - 56,338
     - 9,087
   * - S10, S11, S12
     - gxb_top, ``signoff run --only routing``, ``--only lvs`` and ``--only drc`` on T4b, one at a time, 4 cores
     - routing passes (402 s), lvs passes (421 s); drc stopped for the landing after 60 of 177 windows (26 minutes)
     -
     -
     -
     -
     - no router marker; LVS clean
     - 56,338
     - 9,087
   * - F2
     - flat timing, ``scripts/flat_timing.sh`` on R8's slice and T4b's top, each with its final SPEF
     - all four sessions fail
     - -60.4 at SS (top into slices -13.9)
     - -3,178.4
     - -47.1 at SS, -39.0 at FF
     -
     -
     -
     -
   * - T5
     - gxb_top, by make at 8 threads on R8b's slice views, the tree as landed
     - global route, stopped there for the landing
     - -83.5 at global route
     - -2,861.4
     - -9.7 at global route
     - 119
     - not reached
     -
     -
   * - E1
     - gxb_top, IR estimates on T4b's final database with the grid rebuilt, outside the repository
     - static IR only
     -
     -
     -
     -
     -
     -
     -
   * - R10
     - gxb_slice, 162 x 82.08 um, SRAM pairs in the order 0, 2, 1, 3, make at 6 threads in a tree of its own
     - global route, stopped there
     - -143.1 at global route
     - -3,856.6
     - -20.8 at global route
     - 12,423
     - not reached
     -
     -
   * - T6
     - gxb_top, regfiles at x = 24 and 38 um with added M5 pairs and whole-width stacks, make at 8 threads
     - global route, stopped when detailed routing began
     - -48.4 at global route
     - -4,118.3
     - -20.3 at global route
     - 2,377
     - not reached
     -
     -
   * - J3
     - gxb_top, u_regfile1 on the VSS bump (x = 55.8 um), added M5 pairs with three cut rows, make at 8 threads in a tree of its own
     - global route, stopped there
     - -54.2 at global route
     - -4,597.9
     - -23.8 at global route
     - 771
     - not reached
     -
     -
   * - J4
     - gxb_top, both regfiles at their old place (x = 8.2 and 22.5 um), added M5 pairs with three cut rows, make at 8 threads in a tree of its own
     - global route, stopped there
     - -62.8 at global route
     - -3,880.0
     - -21.2 at global route
     - 241
     - not reached
     -
     -
   * - M5
     - gxb_slice, ``--only bench,mutants`` at 4 jobs with the top testbench's new replay, stack and reset phases
     - bench and mutants pass; 83.3% of all and 90.0% of control mutants caught by the own bench alone (S13: 76.7% and 80.0%)
     -
     -
     -
     -
     -
     -
     -
   * - T7
     - gxb_top, regfiles at x = 23.6 and 38.0 um with added M5 pairs and six cut rows, make at 8 threads
     - GDS, through its timing ECO
     - -607.9 final (-45.0 at global route, -52.7 routed)
     - -59,860.7
     - +16.5 at SS, -4.6 at FF
     - 1,572
     - 3 after detailed routing, 0 after the ECO's route
     - 57,423
     - 9,159.8
   * - S14
     - signoff ``--only ir,slack,electrical`` on T7, 4 jobs
     - ir, slack and electrical fail
     - -607.5 at SS
     -
     - -4.6 at FF
     -
     -
     -
     -
   * - T7b
     - gxb_top, T7 again from its timing ECO with the hold repair kept off the port nets, make at 8 threads
     - GDS
     - -11.7 final (one endpoint, ``ing_sop`` into the ingress)
     - -11.7
     - +10.9 at SS, +6.3 at FF
     -
     - 0 after the ECO's route
     - 57,277
     - 9,149.1
   * - S15
     - signoff ``--only ir,slack,electrical`` on T7b, 8 jobs
     - ir, slack and electrical fail; hold passes
     - -11.3 at SS
     - -11.3
     - +6.4 (worst corner)
     -
     -
     -
     -
   * - S16
     - gxb_top, ``signoff run`` whole on T7b, 8 jobs, ``--record``
     - finished in 50 minutes; routing and lvs pass, drc finds no judged marker in 177 of 884 windows; slack, electrical and ir fail; levels fails on the slice's report being older than an RTL change
     - -11.3 at SS
     - -11.3
     - +6.4 (worst corner)
     -
     - no router marker
     - 57,277
     - 8,958.3 (cells, signoff)
   * - F3
     - flat timing, ``scripts/flat_timing.sh`` on R8b's slice and T7b's top, each with its final SPEF
     - func and scan_shift at FF pass; both SS sessions fail
     - -26.8 at SS (``scan_in[15]`` into a slice SI pin)
     - -37.6
     - -0.1 at SS, +0.0 at FF
     -
     -
     -
     -
   * - S17
     - gxb_slice, ``signoff run`` whole on R8b again (RTL of 5e92e3a), 6 jobs, ``--record``
     - ``SIGNOFF PASS``, 27 checks pass, 16 minutes
     - +7.7 at SS
     -
     - +5.4 (worst corner)
     -
     - no router marker
     -
     - 4,204.7 (cells, signoff)
   * - T7c
     - gxb_top, T7b's databases and a second round of the timing ECO (``eco_timing2``, ``eco_route2``) with the nets it changes estimated from placement, make at 8 threads
     - GDS
     - +13.8 final (ECO estimate +31.0)
     - 0
     - +11.8 at SS, +7.2 at FF
     -
     - 0 after the second ECO route (63 minutes)
     - 57,336
     - 9,158.6
   * - S18
     - gxb_top, ``signoff run`` whole on T7c, 8 jobs, ``--record``
     - 26 checks pass; electrical (3 slew pins) and ir open; slack fails only on its pending row, which nothing fails under
     - +15.0 at SS
     - 0
     - +7.2 (worst corner)
     -
     - no router marker; drc no judged marker
     - 57,336
     -
   * - F4
     - flat timing on R8b's slice and T7c's top (own scripts run O1)
     - three sessions pass; func at SS fails
     - -21.9 at SS (``scan_in[15]`` into a slice SI pin)
     - -21.9
     - +0.8 at SS, +0.1 at FF
     -
     -
     -
     -
   * - O1
     - the own scripts of ``scripts/signoff.sh`` on R8b and T7c: scan shift, four-state reset, flat timing (F4), layout checks, IR split
     - scan shift (both levels), reset checks and the top's layout check pass; the slice's utilization, flat timing at SS and the IR split (2.62% against 2%) fail
     -
     -
     -
     -
     -
     -
     -
   * - T7d
     - gxb_top, T7c's databases and a third round of the timing ECO (``eco_timing3``, ``eco_route3``) that splits long buffered nets over the slew limit halfway, make at 8 threads
     - GDS
     - +23.7 final (ECO estimate +31.4)
     - 0
     - +10.5 at SS, +7.1 at FF
     -
     - 0 after the third ECO route (56 minutes)
     - 57,347
     - 9,160.4
   * - S19
     - gxb_top, ``signoff run`` whole on T7d, 8 jobs, ``--record``
     - ``SIGNOFF OPEN``: 27 checks pass; electrical (1 slew pin, 4.3 ps over) and ir open
     - +23.6 at SS
     - 0
     - +7.1 (worst corner)
     -
     - no router marker; drc no judged marker
     - 57,347
     -
   * - F5
     - flat timing on R8b's slice and T7d's top (own scripts run O2)
     - FF sessions pass; both SS sessions fail
     - -26.0 at SS (``scan_in[15]`` into a slice SI pin)
     - -26.0
     - -0.7 at SS, +0.1 at FF
     -
     -
     -
     -
   * - O2
     - the own scripts of ``scripts/signoff.sh`` on R8b and T7d
     - as O1: scan shift, reset checks and the top's layout check pass; the slice's utilization, flat timing at SS and the IR split (2.62%) fail
     -
     -
     -
     -
     -
     -
     -
   * - E2
     - IR drop of S15's layout with chosen layers' resistance near 0, scratch script
     - estimates only
     -
     -
     -
     -
     -
     -
     -

   * - U1
     - gxb_slice units and both levels whole, mapped by ``flow/synth.tcl`` from the frozen RTL
     - synthesis only
     -
     -
     -
     -
     -
     - slice 26,482, top 53,500
     -
   * - R11
     - gxb_slice at 162 x 94.5 um with the port budgets of F5, 8 threads, in a tree of its own
     - global route, stopped there
     - -73.2 at global route
     - -795.0
     - -16.3 at global route
     - 447
     - not reached
     -
     -
   * - R12
     - gxb_slice, R11 with fences that take only their own members' drivers, 8 threads, in make
     - GDS through two timing ECO rounds, views; 134 pins over the slew limit
     - +15.2 at SS, extracted (-63.1 at global route)
     - 0
     - +26.2 at SS, +7.0 at FF
     - 82 at global route
     - 0 after each ECO route
     - 28,036 routed
     - 4,260.5 (44.4%) routed
   * - R13
     - gxb_slice, R12 with a flow-only slew limit of 200 ps and fanout of 24, and repair on the global routes
     - global route, stopped by its incremental route (GRT-0232)
     - -22.8 at global route
     -
     -
     - 519
     - not reached
     -
     -
   * - G0 to G6
     - gxb_top supply grid estimates on T7d's placement, scratch scripts (``top_grid.rst``)
     - static IR only; G6 committed: 9.56 mV VDD (1.37%), 8.80 mV VSS (1.26%)
     -
     -
     -
     - 1,573 at global route (G6)
     -
     -
     -

   * - M6
     - mutants of both draws with the top bench's new pairs in ``test=coalesce``, 3 jobs, copies of the tree
     - slice draw by the top bench alone 90.0% (control 100%), with the slice bench 100%; top draw 93.3% (control 95.0%)
     -
     -
     -
     -
     -
     -
     -
   * - ST1
     - ``scripts/starvation.sh`` on the frozen RTL and on the ECO's patched copy
     - twelve cases: each breaks the wait bound on the frozen RTL, each passes with the patch
     -
     -
     -
     -
     -
     -
     -
   * - R14
     - gxb_slice at 162 x 99.9 um with the port budgets of F5 and the fence fix, 8 threads, in make
     - GDS through three timing ECO rounds, views
     - +18.8 at SS, extracted (-59.9 at global route; -39.9 after one round, -6.6 after two)
     - 0
     - +20.7 at SS, +6.5 at FF
     - 55 at global route
     - 0 after each ECO route
     - 28,030 routed
     - 4,262.8 (40.7%) routed

   * - F6
     - flat timing on R14's slice and T7d's top (built on R8b's slice views)
     - func SS, func FF and scan_shift FF fail; scan_shift SS passes
     - -34.8 at SS (``scan_in[14]`` into a slice SI pin, in func)
     - -60.1
     - +20.6 at SS; -1.5 at FF (inside a slice, a write data register into its SRAM)
     -
     -
     -
     -
   * - O3
     - ``scripts/check_layout.tcl`` and ``scripts/scan_shift.sh`` on R14
     - scan shift of the four chains passes; the layout check fails only utilization_routed (40.7%)
     -
     -
     -
     -
     -
     - 28,030
     - 4,262.8 (40.7%)

   * - S20
     - gxb_slice, ``signoff run`` whole on R14, 6 jobs, ``--record``
     - ``SIGNOFF OPEN``, 27 checks passed, goals open (die area)
     - +18.7 at SS
     - 0
     - +6.5 at FF
     -
     - no router marker, no judged DRC marker, LVS clean; ir 0.367%
     - 28,030
     - 4,195.2 (signoff)

   * - R15
     - gxb_slice as R14 with 12 ps of hold margin after the tree and 15 ps in the timing ECO rounds, 8 threads, in make
     - GDS through three timing ECO rounds, views
     - -29.9 at SS, extracted (-75.4 at global route; -62.5 after one round, -51.3 after two), on ``rst_n`` into an entry clock gate's enable
     - -102.9
     - +34.7 at SS, +14.1 at FF
     - 65 at global route
     - 0 after each ECO route
     - 28,674 routed
     - 4,316.5 (41.2%) routed
   * - R16
     - gxb_slice as R14, with 15 ps of hold margin in the timing ECO rounds only (5 ps after the tree), 8 threads, in make from R14's routed database
     - GDS through three timing ECO rounds, views
     - +13.1 at SS, extracted (-65.4 routed; -46.6 after one round, -5.9 after two)
     - 0
     - +25.6 at SS, +14.1 at FF
     - 55 at global route (R14's)
     - 0 after each ECO route
     - 28,693 routed
     - 4,311.2 (41.1%) routed
   * - S21
     - gxb_slice, ``signoff run`` whole on R16, 3 jobs, ``--record``
     - ``SIGNOFF OPEN``, 27 checks passed, goals open (die area)
     - +12.9 at SS
     - 0
     - +14.1 at FF
     -
     - no router marker, no judged DRC marker, LVS clean; ir 0.34% VDD, 0.37% VSS
     - 28,693
     - 4,243.7 (signoff)
   * - F7
     - flat timing on R16's slice and T7d's top (built on R8b's slice views)
     - func SS fails; func FF, scan_shift SS and scan_shift FF pass
     - -49.6 at SS (``scan_in[14]`` into a slice SI pin, in func, behind T7d's unbuffered 240 um net)
     - -71.7
     - +21.4 at SS; +6.2 at FF
     -
     -
     -
     -
   * - O4
     - ``scripts/check_layout.tcl`` and ``scripts/scan_shift.sh`` on R16
     - scan shift of the four chains passes (4,373 flops); the layout check fails only utilization_routed (41.1%)
     -
     -
     -
     -
     -
     - 28,693
     - 4,311.2 (41.1%)
   * - H1
     - ``make`` of the slice's hand-off files on R16 (``build/gxb_slice/handoff``), 8 threads
     - GDS, abstract, Liberty at SS and FF, netlist, SPEF per corner, SDC for func and scan_shift, all written
     -
     -
     -
     -
     -
     - 28,693
     -
   * - T8a
     - gxb_top in a scratch tree on R14's views at 4 threads: the committed supply grid, repair to a wire length of 120 um, and a repair on the global routes
     - global routing with repair
     - -38.3 before and -168.7 after the repair on the global routes (hold buffers on the port nets over the upper slices, legalized into the channel)
     - -9,261.7
     - -24.8 before, -7.5 after
     - 2,024
     -
     -
     -
   * - T8b
     - gxb_top as T8a, with the buffers of the ports over the upper slices moved below their pins into the spine's top row and their nets left to the outside driver
     - detailed routing, no timing ECO
     - -49.1 before and +6.6 after the repair on the global routes, at SS, 2 pins over the slew limit; routed -23.1, 44 slew pins, 65 markers after ten passes
     - 0
     - -24.8 before, -7.0 after
     - 2,094
     -
     - 54,425 placed
     - 8,814.6 (42.8%) placed

   * - A1
     - gxb_slice_eco, the replay-age ECO on a copy of R14's final database, make at 4 threads in a tree of its own
     - first ECO route, stopped in its first repair round
     - -197.2 (flow mode, extracted); the arbitration loop -173.6 register to register
     - -4,287.9
     - +6.1
     - 0
     - 1 after 30 passes
     - 30,356 before route
     - 4,557.9 (43.5%)

   * - A5
     - gxb_slice_eco on R14 as A1, with the changed nets repaired on their global routes in three rounds and the bank loop aimed at 140 ps (A2 to A4 on the way, in the record)
     - global routing with repair, judged before detailed routing
     - +33.5 at SS on global routes; the arbitration loop +143.3 register to register, +261.3 into the SRAM inputs
     - 0
     - +4.8 at FF
     - 0
     -
     - 30,766
     - 4,607.7
   * - T9
     - gxb_top on R16's views in the main flow, make at 8 threads: M7 adjustment 0.1 and a 3 um keep-out at each regfile's pin edge; final from the first timing ECO round's database, by hand with the make's commands
     - GDS after one of three timing ECO rounds (the second stopped before its route)
     - -58.2 before and -23.1 after the repair on the global routes; routed -21.4; after the first ECO round +27.3 at SS in flow mode, 52 slew pins
     - 0 after the first ECO round
     - +7.2 at FF after the first ECO round (routed +2.5)
     - 1,633
     - 24 after the route, 23 after the first ECO round's route
     - 57,071
     - 9,209.7 (44.8%)
   * - S22
     - gxb_top, ``signoff run`` whole on T9, 4 jobs, ``--record``
     - signoff
     - slack passes in every mode and corner
     -
     -
     -
     - SIGNOFF FAIL, 22 passed; routing, drc and lvs fail on the markers at the regfiles' pin edges (5 shorts), clocks on 3 clock pins at TT (78.2 ps); electrical, ir and levels open
     -
     -
   * - F8
     - flat timing, ``scripts/flat_timing.sh`` on R16's slice and T9's top, each with its final SPEF
     - flat timing, four sessions
     - func SS +24.9, scan_shift SS +569.6
     - 0
     - +4.2 at SS, +3.4 at FF, both modes
     -
     -
     -
     -
   * - O5
     - ``scripts/scan_shift.sh gxb_top`` and ``scripts/check_layout.tcl`` on T9
     - own scripts
     - scan shift passes, 28 chains, 28,007 flops; layout checks 9 of 9 pass; IR split passes, 1.897% in all (S21 and S22)
     -
     -
     -
     -
     -
     -
   * - A6
     - gxb_slice_eco on R16 in the main build, make at 8 threads: repair on global routes, then every signal wire routed again with the placement kept, and repair rounds on the routed wires
     - GDS and DEF comparison, after two repair rounds on the routed wires
     - +40.0 on global routes; routed -38.4, after the repair rounds -34.5 and -26.9 (flow mode); final -29.2 (rst_n into the entry clock gates); the loop +87.0 register to register
     - -98.0 final
     - +8.0 on global routes; routed -3.8, after the repair rounds +13.2 and +14.8; final +14.9 at FF
     - 0
     - 2 after the route, 4 and 6 after the repair rounds' routes; DEF outline and pins identical to R16's
     - 31,676
     - 4,685.2 (44.7%)
   * - T10a
     - gxb_top as T9, with u_regfile1 still in the second gap: regfile stacks of three cut rows under seven more M5 pairs, the regfiles' clock buffers beyond the keep-out strip, clock leaves split at the regfiles, and the repair on global routes with 15% slew margin and SLVT
     - global routing with repair, judged and stopped
     - -62.8 before and +10.3 after the repair on the global routes
     - 0 after the repair
     - -4.7 at FF after the repair
     - 1,727 (1,441 within x = 80 to 100 um)
     -
     -
     -
   * - T10b
     - gxb_top as T10a, u_regfile1 in the third gap (x = 125.8 to 134.2 um)
     - global routing with repair, judged and stopped
     - -150.0 before and +8.4 after the repair
     - 0 after the repair
     - -2.1 at FF after the repair
     - 2,837 (2,239 within x = 120 to 140 um)
     -
     -
     -
   * - T10
     - gxb_top as T10a, u_regfile1 at the spine's east end facing west (T10c at global route), make at 8 threads on R16's views
     - GDS after the second of three timing ECO rounds (the third changed nothing), top hand-off views (H2)
     - -125.0 before and -4.1 after the repair on the global routes; routed -36.9; after the first ECO round +19.4, after the second +7.3 (flow mode); final +7.3 at SS in func
     - -693.5 routed; 0 after the first ECO round
     - -13.6 after the repair on global routes; routed -14.5; after the rounds +6.9 and +6.6; final +9.5 at SS, +1.6 at FF in func
     - 811
     - 0 after the route (70.5 minutes), 1 and 3 after the ECO rounds' routes, below u_regfile0
     - 57,319
     - 9,251.1 (45.0%)
   * - A7
     - gxb_slice_eco on R16 as A6, with buffers of their own for the new loads of frozen buffer trees (148) and the soonest tap for new loads under the setup margin
     - routed, stopped in the first repair round on the routed wires
     - +36.4 on global routes; routed -43.1 (crd_count, from new_row through its frozen buffer tree)
     -
     - +8.1 on global routes; routed -5.1
     -
     - 1 after the route (78 minutes)
     -
     -
   * - A9
     - gxb_slice_eco on R16 as A7, every net timed on its global route with the frozen wires dropped, frozen nets over the slew limit freed for the repair
     - routed, stopped in the first repair round on the routed wires
     - -17.3 on global routes against the loop's 1,076 ps; routed -91.2 (crd_count, from new_row through its frozen buffer tree)
     -
     - +1.4 on global routes; routed -6.0
     -
     - 1 after the route (83 minutes)
     -
     -
   * - S23
     - gxb_slice_eco, ``signoff run`` whole on A6, 6 jobs, ``--record``
     - signoff
     - -26.5 at SS (rst_n into the entry clock gates)
     - -83.0
     - +14.9 at FF
     -
     - SIGNOFF FAIL, 22 passed, frozen 15 of 15; routing, drc, lvs, slack, clocks and electrical fail, goals open; ir 0.35% VDD, 0.39% VSS
     - 31,676
     - 4,617.6 (signoff)
   * - S24
     - gxb_top, ``signoff run --only clocks,electrical,slack`` on T10, 6 jobs, its own ``--out`` (no sign-off)
     - three checks of signoff
     - slack passes, 42 of 42 items
     -
     -
     -
     - electrical and clocks (the clock slew at TT included) pass every item and fail only on the pending rows of T9's slew and clock slew pins, now removed
     -
     -
   * - F9
     - flat timing, ``scripts/flat_timing.sh`` on R16's slice and T10's top, each with its final SPEF
     - flat timing, four sessions
     - func SS -1.9 (the top's slice_rst_n_q_reg into u_slice0's entry clock gate), scan_shift SS +539.1
     - -1.9
     - -1.6 at SS (u_slice2's rsp_tag into a merge lane_tag register), -0.9 at FF, both modes; all four sessions fail
     -
     -
     -
     -
   * - O6
     - ``scripts/scan_shift.sh gxb_top`` and ``scripts/check_layout.tcl`` on T10
     - own scripts
     - scan shift passes, 28 chains, 28,007 flops; layout checks 9 of 9 pass
     -
     -
     -
     -
     -
     -
   * - S25
     - gxb_top, ``signoff run`` whole on T10, 4 jobs, ``--record``, its own ``--out``
     - signoff
     - slack passes, 42 of 42 items (+7.3 at SS)
     -
     - +1.6
     -
     - SIGNOFF FAIL, 24 passed; ir passes (1.32% VDD, 1.44% VSS) and fails only on its pending row, now removed; routing open (12,677 corner spacings and 33 other markers, no wire has a patch), drc open (38,688 V1 enclosures, 6,432 corner spacings, on 177 of 884 windows), lvs open (9 wires missing from the GDS), levels open; 75 minutes
     -
     - 9,058.3 (signoff)
   * - O7
     - ``scripts/ir_split.tcl`` on S21 and S25
     - own scripts
     - IR split passes, 1.808% in all (slice 0.369%, top 1.438%)
     -
     -
     -
     -
     -
     -
   * - I1
     - gxb_slice, a detailed route of R16's first timing ECO round with every routed net held as a special net, outside make, 8 threads
     - detailed route, ten passes
     -
     -
     -
     -
     - 131 markers (102 M2 shorts), then a segfault while writing the access points
     -
     -
   * - I2
     - gxb_slice, the same with the routed nets' guides taken away, outside make, 8 threads
     - detailed route
     -
     -
     -
     -
     - stopped about 8 minutes in: checkConnectivity break and a segfault
     -
     -
   * - A10
     - gxb_slice_eco, ``make eco-slice`` on R16, 8 threads: databases written before extraction, repair rounds as stages of their own, new registers clocked from register leaves
     - final and GDS, two repair rounds; 3 h 22 min
     - -29.0 (first route -34.0, after round 1 -10.7, after round 2 -26.7)
     - -90.4
     - +14.1 at FF
     -
     - 2 after the last route (1 after the first, 0 after round 1)
     - 31,642
     - 4,681.0 (44.7%)
   * - S26
     - gxb_slice_eco, ``signoff run`` whole on A10, 6 jobs, ``--record``
     - signoff
     - -29.3 (rst_n into the entry clock gates, 4 endpoints)
     - -91.6
     - +14.1 at FF
     -
     - SIGNOFF FAIL, 22 passed, frozen 15 of 15, clocks passes every item (fails only on its pending row, removed); routing 2 markers and drc 2 (M4 at x = 55.74 um), lvs 1 short, slack, electrical (9 slew pins, 351.3 ps) and goals open; 17 minutes
     -
     - 4,613.5 (signoff)
   * - H3
     - gxb_slice_eco, make's hand-off rules for the ECO slice on A10
     - hand-off views
     -
     -
     -
     -
     - GDS, abstract, Liberty at SS and FF, netlist, SPEF per corner and SDC per mode written
     -
     -
   * - F10
     - flat timing, ``scripts/flat_timing.sh`` with A10's ECO slice in each slice's place and T10's top, each with its final SPEF
     - flat timing, four sessions
     - func SS -18.2 (the top's slice_rst_n_q_reg into u_slice0's entry clock gate, 7 endpoints), scan_shift SS +539.1
     - -56.5
     - +11.2 at SS, +6.9 at FF, both modes
     -
     -
     -
     -
   * - T11
     - gxb_top on R16's views: the regfile pairs' rail stacks dropped beyond the regfiles, margins 20 ps setup, 10 ps hold, 12 ps ECO hold, 20% ECO slew; final from its second repair round through the swap round (no swap), make at 8 threads
     - GDS
     - -18.8 routed, -23.8 after the first ECO round, +20.8 after the second; final +27.7
     - 0.0
     - +1.3 routed, +8.1 and +9.3 after the rounds; final +9.3 at FF
     - 872
     - 3 after the route, 1 and 3 after the rounds' routes
     - 58,295
     - 9,344.9
   * - A11
     - gxb_slice_eco on R16: A10's first routed repair round (``eco_age_routed1.odb``) through the threshold swap round, make at 8 threads
     - GDS, DEF comparison passes
     - -10.7 routed; final -0.1
     - -0.1
     - +13.5 at FF
     -
     - 0
     - 31,602
     - 4,676.2
   * - S27
     - gxb_slice_eco, ``signoff run`` whole on A11, 6 jobs
     - signoff
     - -3.1 (``rst_n`` into bank 1's entry clock gate, 1 endpoint)
     - -3.1
     - +13.5 at FF
     -
     - SIGNOFF FAIL, 23 passed: routing, drc, lvs and electrical fail only on their pending rows (nothing fails), record on S26's setup figure; slack and goals open; 16 minutes. A first try on A11's first database, from the resizer's swaps, found 9 nets open in lvs and was stopped
     -
     - 4,608.7 (signoff)
   * - S28
     - gxb_top, ``signoff run`` whole on T11's final, 4 jobs
     - signoff, stopped during drc after 45 minutes
     - passes (42 of 42)
     -
     - passes
     -
     - routing and lvs: 2 end-of-line keep-outs and a short of VSS with ``rsp_data3[20]`` on M4; electrical 9 slew pins (643.5 ps); drc, mutants, levels, goals and record not run
     -
     -
   * - A12
     - gxb_slice_eco on R16 in a build folder of its own: the reset tree's new loads on buffers of their own, one routed repair round and the swap round, make at 8 threads
     - GDS, DEF comparison passes
     - -45.9 routed, +0.5 after the round's route; final +7.6
     - 0.0
     - -5.5 routed; final +11.5 at FF
     -
     - 2 (a short with VSS at the high SRAM's pin)
     - 31,628
     - 4,681.0
   * - T12
     - gxb_top on T11's stages to the repair after the tree: 25% slew margin and a second slew pass on global routes, 30 route passes, no repair round on the routed wires, swap round with 20 ps setup margin, make at 8 threads
     - GDS
     - -13.4 routed; final +20.1 (+6.9 with a 5 ps swap margin)
     - 0.0
     - +2.5 routed; final +4.8 at FF
     - 0 after the repair's global routes were mended
     - 0 after 12 passes
     - 57,682
     - 9,297.2
   * - S29
     - gxb_slice_eco, ``signoff run`` whole on A11 rebuilt with the committed swap round, 4 jobs, ``--record``
     - signoff
     - -3.1 (the same endpoint)
     - -3.1
     - +13.5 at FF
     -
     - SIGNOFF OPEN, 27 passed: slack and the die-area goal open on their pending rows; 24 minutes
     -
     - 4,608.7 (signoff)
   * - S30
     - gxb_top, ``signoff run`` whole on T12, 6 jobs, ``--record``
     - signoff
     - +20.1 (passes, 42 of 42)
     - 0.0
     - +4.9 (passes)
     -
     - SIGNOFF FAIL, 24 passed: routing, drc and lvs fail only on their pending rows (nothing fails, the rows go); electrical 1 slew pin (``output1034/A`` 326.3 ps); levels on the slice's GDS written again after S21; static drop 0.84% VDD, 0.999% VSS; 50 minutes
     -
     - 9,104.4 (signoff)
   * - F11
     - flat timing, ``scripts/flat_timing.sh`` on R16's slice and T12's top
     - flat timing, four sessions
     - func SS -28.5 (the top's ``req_size[4]_reg`` into ``u_slice1``'s ``new_leader`` registers, 44 endpoints), scan_shift passes
     - -927.7
     - +3.7 at SS, +2.4 at FF, both modes
     -
     -
     -
     -
   * - F12
     - flat timing with A11's ECO slice in each slice's place and T12's top
     - flat timing, four sessions
     - func SS -2.0 (the ECO slices' reset path into entry clock gates, and ``req_size`` into ``new_leader``, 8 endpoints)
     - -10.1
     - +14.6 at SS, +4.6 at FF
     -
     -
     -
     -
   * - S31
     - gxb_slice, ``signoff run`` whole on R16's files after the swap round joined the flow (same DEF and views, GDS written again), 6 jobs, ``--record``
     - signoff
     - +13.1 (passes)
     - 0.0
     - passes
     -
     - SIGNOFF OPEN, 27 passed, goals open (die area); the same figures as S21 (``runs/signoff.csv`` unchanged); 19 minutes. ``signoff run signoff/gxb_top.toml --only levels`` after it: levels open on the slice's OPEN
     -
     - 4,243.7 (signoff)
   * - O8
     - ``scripts/ir_split.tcl`` on S31 and S30
     - IR split
     -
     -
     -
     -
     - PASS: slice 0.369%, top 0.999%, 1.368% in all against 2%
     -
     -
   * - H4, H5
     - ``make handoff-gxb_top handoff-gxb_slice_eco`` at 8 threads on T12 and A11
     - hand-off views
     -
     -
     -
     -
     - GDS, abstract, Liberty at SS and FF, netlist, SPEF per corner and SDC per mode written for each
     -
     -
   * - V1
     - gxb_top from T12's synthesis to global route on R16's views written by ``flow/view_model.tcl`` (setup at a 150 ps input transition, hold at an ideal edge, 150 ps limit on each slice data input; branch ``views-transition``), make at 4 threads
     - global route
     - +11.6 (flow mode)
     - 0.0
     - -4.8 (one merge-table endpoint)
     - congestion warning as T12's
     -
     - 58,299 (global route)
     -
   * - R17
     - gxb_slice in the release run (``make signoff`` at d61f44e, 14 threads)
     - GDS
     - -8.5 on the third round's route; final +8.1
     - 0.0
     - +30.4 at SS, +14.3 at FF
     -
     - 0
     - 28,699
     - 4,311.1
   * - S32
     - gxb_slice, ``signoff run`` whole on R17 in the release run, 2 jobs
     - signoff
     - +7.8 (passes)
     - 0.0
     - +14.3 (passes)
     -
     - SIGNOFF FAIL, 27 passed: electrical fails (38 SE pins over the slew limit, worst 353.6 ps at SS, 360.9 ps at FF); goals open (die area); record passes; static drop 0.359% VDD, 0.467% VSS; 43 minutes
     -
     - 4,243.5 (signoff)
   * - T13
     - gxb_top in the release run on R17's views, 8 threads
     - GDS
     - -18.9 routed; final +20.1
     - 0.0
     - -0.7 at FF (TNS -2.4); +11.0 at SS
     - after repair +17.7 / -0.02 on global routes
     - 0 after 8 passes (78 minutes)
     - 57,689
     - 9,296.1
   * - S34
     - gxb_top, ``signoff run`` whole on T13 in the release run, 6 jobs
     - signoff
     - +20.1 (passes)
     - 0.0
     - -0.7 at FF, 4 endpoints (fails)
     -
     - SIGNOFF FAIL, 26 passed: slack (hold), levels (the slice's FAIL), record (power 244.85 against 42.63 mW) and electrical on its stale pending row fail; routing, drc, lvs, mutants pass; static drop 1.289% VDD, 1.359% VSS with the slices' current
     -
     - 9,103.3 (signoff)
   * - F13
     - flat timing in the release run, on R17's slice and T13's top
     - flat timing, four sessions
     - func SS +20.1 (top to slice +22.5); passes
     - 0.0
     - -11.7 at SS (109 endpoints) and -5.6 at FF (67) at the top's engine input ports, from the flat session's clock reference; slice to top -2.4 at FF
     -
     -
     -
     -
   * - S35
     - gxb_top, ``signoff run --only power --record`` on T13 after the release run, 2 jobs
     - signoff, power only
     -
     -
     -
     -
     - SIGNOFF PARTIAL, power passes: 244.85 mW on the workload at TT, 217.63 mW of it in the macros; the figure written to ``runs/signoff.csv``; 7 minutes
     -
     -
   * - A13
     - gxb_slice_eco in the release run, on R17, 6 threads: one repair round routed again and the swap round
     - GDS
     - -40.0 on its first route; -66.7 on the second; final -59.0 (the frozen reset path into bank 1's entry clock gates)
     - -176.1
     - +13.5 at FF, +33.1 at SS
     -
     - 8 after each route (82 and 94 minutes)
     - 31,587
     - 4,672.9
   * - S33
     - gxb_slice_eco, ``signoff run`` whole on A13 in the release run, 4 jobs
     - signoff
     - -56.6 (open on its row)
     - -166.7
     - passes
     -
     - SIGNOFF FAIL, 23 passed: frozen (the exceptions name R16's cells), routing and lvs (8 markers, 2 shorts to the supplies), electrical (7 slew pins, worst 739.7 ps) and record (setup) fail; slack and goals open; mutants, bench, drc, ir pass; 33 minutes
     -
     -
   * - O9
     - ``scripts/ir_split.tcl`` on S32 and S34 (run in the release checkout once both had ended; the release run's own last step reads the same reports)
     - IR split
     -
     -
     -
     -
     - PASS: slice 0.467%, top 1.359%, 1.826% in all against 2%
     -
     -
   * - H6, H7
     - ``make handoff-gxb_slice`` and ``make handoff-gxb_top`` in the release run, on R17 and T13
     - hand-off views
     -
     -
     -
     -
     - GDS, abstract, Liberty at SS and FF, netlist, SPEF per corner and SDC per mode written for each
     -
     -
   * - K1, K2
     - the top bench's resets run and the APB crossing's unit bench (``tb/unit/run_apb.sh``), on the top RTL before (8e444f4) and after its repair (dca329a)
     - simulation
     -
     -
     -
     -
     - K1: resets fails (16 errors, 3 credits held), 60 of 320 core-reset and 38 of 792 APB-reset splits fail at each clk; K2: all pass
     -
     -
   * - R18
     - gxb_slice at 14 threads, the repair rounds with 20% of slew margin; the slice of ``make signoff`` at c63cf31
     - GDS
     - -111.0, -77.9, -47.7 into the rounds, -25.1 on the third round's route; final +9.0
     - 0.0
     - +21.0 at SS, +14.3 at FF
     -
     - 0
     - 28,804
     - 4,325.7
   * - S36
     - gxb_slice, ``signoff run`` whole on R18 in ``make signoff`` at c63cf31, 2 jobs
     - signoff
     - +11.2 (passes)
     - 0.0
     - +14.3 (passes)
     -
     - SIGNOFF OPEN, 27 passed: electrical (20 pins over the slew limit at SS, worst 570.9 ps on wr_data nets) and the die-area goal open on their rows; static drop 0.355% VDD, 0.347% VSS; 37 minutes
     -
     - 4,258.1 (signoff)
   * - T14
     - gxb_top with the repaired RTL in ``make signoff`` at c63cf31, on R18's views, 8 threads, hold margin 15 ps
     - GDS
     - -32.5 routed; final +20.4
     - 0.0
     - +7.4 at SS; -8.4 at FF (TNS -115.3) against the final reference register
     - after repair +20.0 / +9.5 on global routes, 752 overflows from global routing
     - 0 after 8 passes (84 minutes)
     - 59,517
     - 9,494.2
   * - S37
     - gxb_top, ``signoff run`` whole on T14 in ``make signoff`` at c63cf31, 8 jobs
     - signoff
     - +20.4 (passes)
     - 0.0
     - -8.7 at FF, 55 endpoints at the engine input ports (open)
     -
     - SIGNOFF FAIL, 26 passed: electrical (2 slew pins) and record (cell area, excepted endpoints) fail; slack and levels open; routing, drc, lvs, crossings, mutants pass; static drop 1.335% VDD, 1.308% VSS
     -
     - 9,301.4 (signoff)
   * - S38
     - gxb_top, ``signoff run --only size,placement,exceptions --record`` on T14, 4 jobs
     - signoff, record
     -
     -
     -
     -
     - the top's cell area and excepted endpoints written to ``runs/signoff.csv``
     -
     -
   * - F14
     - flat timing, the flat step of ``make signoff`` at c63cf31, on R18 and T14
     - flat timing, four sessions
     - func SS -337.1 inside the slices (parasitics read twice)
     - -145,656.5
     - -8.4 at FF at the engine input ports
     -
     - not used: the second read of the SPEF doubled some slice nets' wire capacitance
     -
     -
   * - F15
     - flat timing at 418bd36 (parasitics read once), on R18 and T14
     - flat timing, four sessions
     - func SS +20.4 (top to slice +40.6, slice to top +139.1); passes
     - 0.0
     - +7.4 at SS; -8.4 at FF (52 endpoints) at the top's engine input ports, as the top alone; across the boundary +41.4 / +15.6 at FF
     -
     -
     -
     -
   * - O10
     - ``scripts/ir_split.tcl`` on S36 and S37, by hand
     - IR split
     -
     -
     -
     -
     - PASS: slice 0.355%, top 1.335%, 1.690% in all against 2%
     -
     -
   * - H8, H9
     - ``make handoff-gxb_slice`` and ``make handoff-gxb_top`` in ``make signoff`` at c63cf31, on R18 and T14
     - hand-off views
     -
     -
     -
     -
     - GDS, abstract, Liberty at SS and FF, netlist, SPEF per corner and SDC per mode written for each
     -
     -
   * - A14
     - gxb_slice_eco in ``make signoff`` at c63cf31, on R18, 6 threads: one repair round routed again and the swap round
     - GDS
     - final +1.4
     - 0.0
     - +24.2 at SS, +13.3 at FF
     -
     - 2 after each route (73 and 64 minutes), shorts at SRAM data pins
     - 31,822
     - 4,697.4
   * - S39
     - gxb_slice_eco, ``signoff run`` whole on A14, started by ``make signoff`` at c63cf31, 4 jobs
     - signoff
     - +1.2 (passes)
     - 0.0
     - +13.3 (passes)
     -
     - SIGNOFF FAIL, 23 passed: frozen, slack and record fail only on their stale pending rows (since removed); routing and lvs (1 short at an SRAM data pin), electrical (16 slew pins) and the goal open; static drop 0.358% VDD, 0.360% VSS
     -
     - 4,629.8 (signoff)
   * - F16
     - flat timing at 418bd36 of A14 with T14, by hand
     - flat timing, four sessions
     - func SS +6.4 (top to slice +52.7, slice to top +153.0); passes
     - 0.0
     - +7.4 at SS; -8.4 at FF (52 endpoints) at the top's engine input ports; across the boundary +32.5 / +27.0 at FF
     -
     -
     -
     -

.. include:: top_repair.rst
.. include:: release_1_0.rst
.. include:: view_transition.rst
.. include:: cell_counts.rst
.. include:: slice_arbiter_timing.rst
.. include:: top_first_placement.rst
.. include:: mutant_build.rst
.. include:: slice_first_route.rst
.. include:: first_full_pass.rst
.. include:: first_signoff.rst
.. include:: scan_order_and_grid.rst
.. include:: channel_paths_and_mesh.rst
.. include:: regfile_supply_and_third_outline.rst
.. include:: whole_top_signoff.rst
.. include:: slice_outline.rst
.. include:: top_grid.rst
.. include:: mutant_survivors.rst
.. include:: eco_starvation.rst
.. include:: slice_hold_margin.rst
.. include:: top_port_buffers.rst
.. include:: eco_route.rst
.. include:: top_regfile_strip.rst
.. include:: top_regfile_ends.rst
.. include:: route_patches.rst
.. include:: threshold_swap.rst
