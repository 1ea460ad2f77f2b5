# Quartzite-GXB

Quartzite-GXB is the offset-load gather crossbar of a 400G capture filter, in ASAP7 at
850 MHz. Packets from the parser are written as a ring into a 64 KB segment buffer of
16 banks, and eight filter engines read them back with tagged loads of 1, 2 or 4 bytes at
byte offsets within a packet. The design has one top level, `gxb_top`, and four copies of
one hardened partition, `gxb_slice`, each holding four banks with their arbiters, replay
queues and a byte-sliced return crossbar.

![gxb_top routed (run T13, the release run)](doc/gxb_top_routed_small.png)

The routed top of run T13, the release run's, drawn by `flow/layout_image.py` from its final
DEF (600 pixels wide): four 162 x 99.9 um slices in two rows around the spine, the upper row
flipped, and the two descriptor regfiles at the spine's ends, each in a gap between supply
bumps and facing the middle.

## Targets and results

The figures come from the release run, one `make signoff` at commit d61f44e from a fresh
clone with `build/` linked to an empty folder (`runs/release_1_0.rst`): the slice R17 and its
signoff run S32, the top T13 and S34, flat timing F13 and the IR split O9. Release 1.0 is not
tagged, since that run did not end: its replay-age ECO branch (A13, at 6 threads) reached GDS
at 05:24 UTC, with setup 59.0 ps short at SS on the frozen reset path into bank 1's entry
clock gates and 8 route markers, and its signoff run S33 gives `SIGNOFF FAIL` (23 passed;
frozen, routing, lvs, electrical and record fail), but the DEF comparison, the ECO's hand-off
views, its flat timing and the run's IR split step did not end before the session had to
land; the ECO figures below are A11's and S29's where S33 gives none.
Neither level is signed off. The slice fails electrical: 38 scan-enable pins of one
bank-entry net read up to 360.9 ps against the 320 ps slew limit, after its third repair
round's route ran that net again; the outline goal stays open. The top passes setup
(+20.1 ps), routing, drc, lvs and the static drop, and fails hold at FF by 0.7 ps on 4
endpoints, levels on the slice's failure, and the record of its power, which now counts the
slices' 202.2 mW (recorded anew, S35). Flat timing passes setup and every check across the
boundary at SS; its hold misses at the top's engine input ports come from the flat session's
clock reference (`runs/release_1_0.rst`), and slice to top misses hold at FF by 2.4 ps. Each
miss is listed in `signoff/pending` or below, and every figure names its run in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1,176 ps | slice +7.8 ps; top +20.1 ps; ECO slice -3.1 ps (A11, S29, before the release run); flat in func +20.1 ps (top to slice +22.5 ps), with the ECO slice -2.0 ps (F12, A11 with T12) | S32, S34, S29, F13, F12 |
| Hold at SS and FF | 8 ps uncertainty | slice +30.4 ps at SS, +14.3 ps at FF; top +11.0 ps at SS, -0.7 ps at FF on 4 endpoints (S34 fails); ECO slice +13.5 ps at FF (A11); flat -11.7 ps at SS and -5.6 ps at FF at the top's engine input ports (the flat session's clock reference), slice to top -2.4 ps at FF, with the ECO slice +14.6 and +4.6 ps (F12) | R17, S32, T13, S34, A11, F13, F12 |
| Routing markers | none | slice none; top none after 8 passes; ECO slice none on A11 (S29); A13 in the release run 8 after each of its routes, so S33's routing and lvs fail | S32, T13, S34, S29, A13 |
| Static IR, slice | 0.5% | 0.359% VDD, 0.467% VSS | S32 |
| Signoff, slice | `SIGNOFF PASS` | `SIGNOFF FAIL`: 27 checks pass; electrical fails (38 SE pins over the slew limit at SS and FF, 36 at TT, worst 353.6 ps at SS); the outline goal is open | S32 |
| Signoff, top | `SIGNOFF PASS` | `SIGNOFF FAIL`: 26 checks pass; slack (hold -0.7 ps at FF), levels (the slice's FAIL), record (power 244.85 mW against 42.63 mW recorded, recorded anew in S35) and electrical on its stale pending row (no pin over a limit) fail | S34, S35 |
| Signoff, ECO slice | `SIGNOFF PASS` | `SIGNOFF FAIL` on A13 in the release run: 23 checks pass; frozen (exceptions named for R16's cells), routing and lvs (8 markers, 2 shorts at bank 3's SRAM data pins), electrical (7 slew pins) and record fail, slack (-56.6 ps) and the goal are open; before it, on A11 `SIGNOFF OPEN`: 27 checks pass, the frozen table among them; open: slack (-3.1 ps, `rst_n` into one of bank 1's entry clock gates, a frozen path) and the die-area goal | S33, S29 |
| Loads per cycle, workload | at least 8 | 8.000 | S32, S34 |
| Ingress beats per cycle, workload | at least 1 | 1.000 | S32, S34 |
| Load latency without conflicts | at most 10 cycles | 9 | S32, S34 |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 100% and 98.1%; signoff's coverage check passes at both levels | C1, S32, S34 |
| Mutants caught | 26 of 30, 14 of 20 in control | slice draw by the top bench alone 90.0% and 100% (M5: 83.3% and 90.0%), with the slice bench 100%; top draw 93.3% and 95.0%; signoff's mutants check passes at both levels | M6, S32, S34 |
| Arbitration loop slack for the ECO | at least 100 ps | frozen slice +111.5 ps register to register, +225.6 ps into the SRAM inputs; after the ECO +53.2 ps and +182.7 ps (A11 on R16, whose loop read +119.7 and +243.3 ps) | R17, A11 |
| Change of the ECO | outline and pins unchanged | on A11: outline and all 655 pins identical to R16's; 28,693 to 31,602 cells, +365.0 um2 of standard cells as signoff reads them (4,243.7 to 4,608.7 um2, +8.6%); wire +24,631 um (+7.3%); not compared in the release run | A11, S21, S29 |
| Starvation bound of the ECO | an entry aged over 16 cycles wins its bank | twelve directed cases: each breaks the bound on the frozen RTL and meets it with the patch (with the patch the longest wait is 31 cycles, in a case whose bound is 72) | ST1 |
| Slice utilization, routed | 56% | 41.1% (4,311.1 um2 of cells), so `scripts/check_layout.tcl` fails; at 162 x 94.5 um (44.4%) 134 pins broke the slew limit after routing, at 162 x 82.08 um global routing overflowed | R17, R12, R9 |
| Slice die area, locked goal | at most 13,341 um2 | 16,183.8 um2 (162 x 99.9 um) | R17, S32 |
| Channels between slices | at most 12 um | 10.044 um | T13 |
| SLVT share | at most 35% of cells | slice 0.4%, top 0.4%, ECO slice 1.2% (A11) | R17, T13, A11 |
| Slice cells (planned 24,000, mapped 26,474) | | 28,699 routed | R17 |
| Top cells of its own (planned 53,500 after synthesis) | 34,000 locked, 1.5 times allowed | 53,494 synthesized, signoff's size check passes | S34 |
| Scan chains | about 1,000 flops | slice 4 x 1,093 or 1,094; top 16 x 1,093 or 1,094 through the slices, 11 x 949 to 951, and 67 on `pclk`; scan shift passes on R17 and T13 | O4, O5, release run |
| Static IR drop | 0.5% slice, 1.5% top, 2% in all | slice 0.359% VDD, 0.467% VSS; top 1.289% VDD and 1.359% VSS, now with the slices' current; in all 1.826% (IR split of S32 and S34) | S32, S34, O9 |

## RTL freeze

RTL freeze is declared on `rtl/` as of commit 5e92e3a, the last commit that changed it (its
loop integers made local, with an unchanged netlist). The runs of both levels since then
(R8b, T7b to T7d; S16 to S19, F3 to F5, O1, O2) call for no change to the RTL: what they miss
lies in the layout (the slice's outline, the top's slew pins and supply grid) or, for the
one flat-timing path, in the ECO's repeater on a scan input. The slice's outline joins the
locked limits from the figures of its routed run R8b: standard-cell area 4,272.3 um2
(taps, buffers and clock cells, no fill or decap), SRAM area 5,617.9 um2 (8 x 16.72 x
42.0 um), and the outline that gives 56% as the plan defines it, 162 x 82.35 um (303
rows, 55.96%), a die area of 13,340.7 um2. Two global routes at 162 x 82.08 um (R9, R10)
overflowed, so that outline is not shown to route.

## Using the repository

You need the installed tools of this machine: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off.
Only a `SIGNOFF PASS` of `signoff run` is signed off. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels with coverage and mutants, the ECO's starvation cases on the frozen and the patched RTL, the slice flow through scan stitching and placement, top synthesis, the early checks of both levels, the floorplan check and the threshold swap round's check on damaged copies |
| `make bench` | the twelve runs of the top testbench on the RTL |
| `make model` | the Murphi models of the protocol (outside CI) |
| `make signoff` | the slice to GDS at 14 threads; then the top to GDS at 8 while the slice is signed off and the replay-age ECO is built at 6 and signed off; `signoff run` whole on the top once it is built, with the project's own scripts and the top's hand-off views beside it; each level's hand-off views once it is built or signed off, flat timing with the ECO slice once it and the top are built, and last the IR split (outside CI, hours) |
| `make all-gds` | both levels to GDS, slice first, with the slice views |
| `make gds LEVEL=gxb_slice` | one level to GDS and its final picture |
| `make place LEVEL=gxb_slice` | one level through scan stitching and detailed placement |
| `make gds LEVEL=gxb_slice FINAL_FROM=routed` | the same, with the final database made from the routed one and the timing ECO left out (as run R7 was made) |
| `make eco-rtl` | a copy of `rtl/` with the replay-age patch `eco/age.patch` applied, in `build/eco/rtl` |
| `make eco-slice` | the replay-age ECO on the slice's final routed database, into `build/gxb_slice_eco`: the patch placed around the kept cells, a route of every wire, one repair round routed again in a session of its own, and the threshold swap round |
| `make handoff` | GDS, abstract, Liberty at SS and FF, netlist, SPEF per corner and SDC per mode of each level, into `build/LEVEL/handoff`; `make handoff-LEVEL` makes one level's (made in the release run: the slice's from R17, H6; the top's from T13, H7; the ECO slice's last from A11, H5) |

The timing ECO of a level takes the repair rounds that its `eco_rounds` setting gives, each
in `flow/eco_timing.tcl` and `flow/eco_route.tcl` (make's `eco_timing`, `eco_timing2` and
`eco_timing3` with their routes) on the routed database of the round before, and then the
threshold swap round (`flow/eco_swap.tcl`), which only swaps cells between the kit's L, R and
SL flavours, whose layouts differ in their threshold layers alone, and so keeps every routed
wire and routes nothing (`runs/threshold_swap.rst`). The slice takes three repair rounds and
the top none. A routed database is always written before its wires are extracted, since
`extract_parasitics` drops the router's patches from the session's database.

Each level's tool runs take `NUM_THREADS_<level>` threads where that is set and `NUM_THREADS`
(8) elsewhere, and each stage's record holds that count, so a stage runs again when its
level's count changes. `make signoff` pins 14 for the slice, 8 for the top and 6 for the ECO
slice (`scripts/signoff.sh`); a make of one level must give the levels that it reads the
same counts.

The project's own scripts, which `make signoff` runs, each have a test in `tests/` that shows
it failing on a bad input:

| Script | What it checks |
|---|---|
| `scripts/scan_shift.sh LEVEL` | a shift through every chain in Icarus on the final netlist, length and order against `reports/scan_chains.tsv` |
| `scripts/reset_xcheck.sh [rtl\|netlist]` | a four-state Icarus run in which no control output is unknown after either reset |
| `scripts/flat_timing.sh` | both final netlists with their SPEF in one `sta` session for each mode and corner, and the slice port times |
| `scripts/write_slice_budgets.tcl` | writes those port times as `doc/slice_budgets.rst` |
| `scripts/check_layout.tcl` | utilization, channels, SLVT share, pin sides and macro orientation on a final database |
| `scripts/ir_split.tcl` | the sum of both levels' static drop from their signoff reports, at most 2% |
| `scripts/starvation.sh frozen\|eco` | the ECO's starvation cases in `tests/cases/`: each must break the wait bound on the frozen RTL and pass on the patched copy (in CI) |
| `scripts/compare_def.py FROZEN ECO` | the outline and every pin of the frozen and the ECO slice's DEF, identical or it fails |
| `flow/eco_swap_check.tcl` | in each level's threshold swap round: no cell added, removed, moved or resized but for its flavour, and every net of every cell with its wires (`tests/eco_swap_damaged.tcl`, in CI) |

Two analysis scripts give figures to the run records without judging them:
`scripts/route_demand.tcl` splits a global-routed slice's routing demand by net class, and
`scripts/arbitration_loop.tcl` reports the slack of the banks' arbitration loop.

`build/` holds every output. Each flow stage writes its database there and reruns when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top testbench and its reference model, unit benches, the slice bench, the scan shift and four-state benches and the macro models |
| `model/` | the Murphi models |
| `constraints/` | the SDC of each level, with the mode chosen by `SDC_MODE` |
| `flow/` | one Tcl script per stage and the settings of each level |
| `signoff/` | the sign-off configurations and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their bad-input tests, the landing checks and the full sign-off driver |
| `doc/` | the plan, the interface specification, the review table, the engine pin order, the slice port budgets from flat timing and the integration notes |
| `eco/` | the replay-age ECO: its RTL patch and its make fragments |
| `runs/` | the run table, run records, report excerpts and layout pictures |

## Status

Closed: the specification, the protocol models, the RTL of both levels (frozen, above), the
top testbench with its workload figures, coverage and mutants at both levels (in CI), the
flow from synthesis to GDS at both levels, with each level's timing ECO ending in the
threshold swap round, the slice's port budgets set once from flat timing (F5,
`doc/slice_budgets.rst`), the unit sizes in the plan (U1), the replay-age ECO's
specification after its review (rows R21 to R24 of the review table), its model runs, RTL
patch and starvation cases (ST1, in CI), and the integration notes (`doc/integration.rst`).

Open, each with its run:
- The slice's electrical check (S32): 38 SE pins behind `place4843` on `net4842` of the
  scan-enable tree over the slew limit, 353.6 ps at SS and 360.9 ps at FF. The net's 93 loads
  read 262 ps on the routed wires, under the repair rounds' 10% margin; the third round's
  route doubled the net's wire delay (226 to 347 ps at its SE pins), and the swap round can
  change only the driver's flavour. R16, built at 8 threads, had split that net in a repair
  round. The flow must mend slews that the last route leaves before the swap round. Row in
  `signoff/pending`.
- The slice's routed utilization, 41.1% (R17) against 56%, and the locked outline goal,
  16,183.8 um2 against 13,341 um2. At 162 x 94.5 um the slice routed but 134 pins stayed over
  the slew limit (R12), and at 162 x 82.08 um global routing overflowed (R9, R10); the demand
  analysis is in `runs/slice_outline.rst`. Rows in `signoff/pending`.
- The top's hold at FF (S34): -0.7 ps on 4 endpoints, the worst from
  `u_frontend.f1_row_high[7]_reg/QN` into `u_frontend.f1_word[10]_reg/SI`, which the swap
  round, with no repair round on the routed wires, could not mend. Its levels check fails on
  the slice's FAIL. Rows in `signoff/pending`.
- The top's power and IR with the slices' current: S34 counts the four slices' 202.2 mW in
  its macros, where S30 counted none of it, and its static drop reads 1.289% VDD and 1.359%
  VSS, within 1.5%. The power figure is recorded anew (S35).
- Flat timing (F13): the hold misses at the top's engine input ports (-11.7 ps at SS, -5.6 ps
  at FF) come from the flat session's clock reference: the top's SDC counts its port budgets
  from the register nearest the mean clock arrival, and in the flat session the slices'
  registers move that mean. `scripts/flat_timing.sh` must give the top's ports the reference
  that the top's own session chose. Slice to top misses hold at FF by 2.4 ps
  (`u_slice0/rsp_data[120]_reg` into a merge table, +3.8 ps on the slice's view).
- The slice views' input transition (V1, `runs/view_transition.rst`): the views carry
  scalar input constraints for an ideal edge and no transition limit: behind a slice pin that
  T12 drove with 412 ps, F11 read about 110 ps more than the view showed. F13's pair meets setup
  across the boundary by +22.5 ps, but nothing holds the top to an edge. A change that writes
  the views at 150 ps with a 150 ps limit on each data input was built to global route on the
  top (V1: every slice pin but two under 150 ps, +11.6 ps of setup and -4.8 ps of hold) and is
  on the branch `views-transition`, not merged: it has not been routed.
- The replay-age ECO in the release run (A13, at 6 threads, `runs/release_1_0.rst`): its
  first route took 82 minutes and left 8 markers, and its repair round's route 94 minutes and
  8 markers; after the swap round its final database reads -59.0 ps of setup at SS (TNS
  -176.1 ps) on the frozen path from `rst_n` into bank 1's entry clock gates, +13.5 ps of
  hold at FF and 7 slew pins, 31,587 cells, 4,672.9 um2, and its arbitration loop +73.3 ps
  register to register and +189.9 ps into the SRAM inputs. Its signoff run S33 gives
  `SIGNOFF FAIL`, 23 passed: the frozen table's exceptions name R16's cells, not R17's; the 8
  markers are shorts to VDD and VSS at two of bank 3's SRAM data pins and one net (lvs: 2
  shorts); 7 slew pins, the worst 739.7 ps; setup -56.6 ps (open on its row) and the record.
  The DEF comparison, its hand-off views, its flat timing and the run's own IR split step did
  not run before the session landed (O9 read the same reports by hand). The
  release run therefore did not end, and release 1.0 is not tagged: at these thread counts
  the one-piece run takes over six hours, longer than a session allows after its records.
  On A11 (R16, 8 threads,
  S29) the ECO leaves setup 3.1 ps short on the frozen path from `rst_n` into one of bank 1's
  entry clock gates, whose buffer tree the new registers' reset logic loads and whose cells are
  all SL already; A12 met it but left 45 frozen slew pins and 2 markers. The stage routes
  every signal wire again with the placement kept and is not incremental: the route beside the
  kept frozen wires segfaulted six times (A6), and two trials of a route of the changed nets
  alone stopped with segfaults (I1, I2). The 160 added registers are not scan flops and join
  no chain. Timed flat with T12 (F12), the A11 slice passes hold and misses setup by 2.0 ps.
- Weaknesses: the ECO's wait bound assumes beats on alternate bank pairs, which the top always
  gives; the general bound of 27 + 9p cycles rests on the bench and the written argument, the
  model checking only the lone entry; mutants 19, 22 and 27 of the slice draw and 15, 27 and 92
  of the top draw cannot show at the top's ports (M6). A run repeats exactly only at a fixed
  thread count, and the release run's counts (slice 14, ECO 6) differ from the 8 of R16 and
  A11, so its levels are new builds with figures of their own.
