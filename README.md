# Quartzite-GXB

Quartzite-GXB is the offset-load gather crossbar of a 400G capture filter, in ASAP7 at
850 MHz. Packets from the parser are written as a ring into a 64 KB segment buffer of
16 banks, and eight filter engines read them back with tagged loads of 1, 2 or 4 bytes at
byte offsets within a packet. The design has one top level, `gxb_top`, and four copies of
one hardened partition, `gxb_slice`, each holding four banks with their arbiters, replay
queues and a byte-sliced return crossbar.

![gxb_top routed (run T15)](doc/gxb_top_routed_small.png)

The routed top of run T15, drawn by `flow/layout_image.py` from its final DEF (600 pixels
wide): four 162 x 99.9 um slices in two rows around the spine, the upper row flipped, and the
two descriptor regfiles at the spine's ends, each in a gap between supply bumps and facing
the middle.

## Targets and results

The slice, the replay-age ECO up to its swap round and the IR split's slice share come from one
`make signoff` at commit c63cf31 on a machine whose build folder started empty
(`runs/top_repair.rst`): the slice R18 and its signoff run S36, and the ECO on R18 (A14). The
ECO slice then got a mend round after its swap round (A15, `runs/eco_mend.rst`), run by hand
with `make eco-slice` on the stage inputs of commit c274eaf, with its signoff run S41, flat
timing F19 and hand-off views H11. The top was laid out again after the `make signoff` run
(T15, `runs/top_reference.rst`), with every timed session of
its flow reading the SDC after the parasitics, as the final timing and signoff do, and with a
slew round at the end. T15's stage inputs are those of commit 405cf51, on R18's views; its signoff
run S40, flat timing F17 (with R18) and F18 (with A14), the IR split O11 and the hand-off
views H10 were run by hand at that commit. Release 1.0 is not tagged. Neither level is signed
off. The slice gives `SIGNOFF OPEN`: it meets timing (+11.2 ps) and every other check, and 20
pins of its write data nets stay over the 320 ps slew limit after the last repair round's
route, with the outline goal open. The top gives `SIGNOFF OPEN`: it passes every check of its
own, setup (+20.5 ps), hold (+9.8 ps at FF) and the slew limits among them, and its levels
check stays open on the slice's `SIGNOFF OPEN`. Flat timing passes every check at SS and FF
with the frozen slice and with the ECO slice. The ECO slice gives `SIGNOFF OPEN`: it meets
timing (+1.2 ps), its frozen table, routing, lvs and the slew limits, and only the outline goal
that it keeps from the slice is open. A build from an empty folder at 7ee7769 makes another
slice than R18 (R19: 58 pins over the slew limit where R18 left 20) and so another top: in
K1, that build on two other machines, the top missed hold at FF by 8.7 ps on one scan path and
the 60 ps clock-pin slew limit at TT at one register (86.0 ps), both on the pending list
(`runs/clean_build.rst`). The top's flow now ends with a mend round on its routed wires for
those two items; a build from a clean checkout at 2952654 (K3, `runs/route_mend.rst`) made
another slice again (R20) and was in the mend round of its top (T17) when the session ended, so no
top layout with the round has finished, and the last finished top is T15. Each miss is listed in
`signoff/pending` or below, and every figure names its run in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1,176 ps | slice +11.2 ps; top +20.5 ps; ECO slice +1.2 ps; flat in func +20.5 ps (top to slice +72.9 ps, slice to top +121.9 ps), with the ECO slice +8.8 ps | S36, S40, S41, F17, F19 |
| Hold at SS and FF | 8 ps uncertainty | slice +21.0 ps at SS, +14.3 ps at FF; top +23.4 ps at SS, +9.8 ps at FF, the engine input ports +14.5 ps at FF; ECO slice +13.3 ps at FF; flat +23.4 ps at SS and +7.0 ps at FF, top to slice +22.2 ps and slice to top +17.8 ps at FF; with the ECO slice +5.1 ps at FF, across the boundary +18.2 and +31.2 ps; K1 (a build from a clean checkout at 7ee7769): top -8.7 ps at FF, pending | R18, S36, T15, S40, S41, F17, F19, K1 |
| Routing markers | none | slice none; top none after 22 passes (111 minutes); ECO slice none after its mend round, where each route of A14 had left a short at an SRAM data pin (A15; routing and lvs pass in S41) | S36, T15, S40, A15, S41 |
| Static IR, slice | 0.5% | 0.355% VDD, 0.347% VSS | S36 |
| Signoff, slice | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass; electrical (20 pins over the slew limit at SS, worst 570.9 ps, on wr_data nets) and the outline goal are open on their rows | S36 |
| Signoff, top | `SIGNOFF PASS` | `SIGNOFF OPEN`: 28 checks pass, electrical (no pin over a limit) and slack among them; levels is open on the slice's `SIGNOFF OPEN`; record wrote the figures (`--record`) | S40 |
| Signoff, ECO slice | `SIGNOFF PASS` | `SIGNOFF OPEN`: 28 checks pass, routing, lvs, electrical (worst slew 295.8 ps), slack (+1.2 ps) and frozen (with the exceptions written from A14's placement) among them; only the outline goal is open on its row; record wrote the figures (`--record`) | S41 |
| Loads per cycle, workload | at least 8 | 8.000 | S36, S40 |
| Ingress beats per cycle, workload | at least 1 | 1.000 | S36, S40 |
| Load latency without conflicts | at most 10 cycles | 9 | S36, S40 |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 100% and 98.1%; signoff's coverage check passes at both levels | C1, S36, S40 |
| Mutants caught | 26 of 30, 14 of 20 in control | slice draw by the top bench alone 90.0% and 100% (M5: 83.3% and 90.0%), with the slice bench 100%; top draw 93.3% and 95.0%; signoff's mutants check passes at both levels | M6, S36, S40 |
| Arbitration loop slack for the ECO | at least 100 ps | frozen slice +122.8 ps register to register, +249.4 ps into the SRAM inputs; after the ECO +74.3 ps and +191.1 ps (A15; A14 before the mend round +41.9 and +190.9 ps), so the target is missed | R18, A15, A14 |
| Change of the ECO | outline and pins unchanged | on A15: outline and all 655 pins identical to R18's (`scripts/compare_def.py` in `make eco-slice`); 28,804 to 31,825 cells, 4,258.1 to 4,630.3 um2 of standard cells as signoff reads them (+8.7%) | A15, S36, S41 |
| Starvation bound of the ECO | an entry aged over 16 cycles wins its bank | twelve directed cases: each breaks the bound on the frozen RTL and meets it with the patch (with the patch the longest wait is 31 cycles, in a case whose bound is 72) | ST1 |
| Slice utilization, routed | 56% | 41.3% (4,325.7 um2 of cells), so `scripts/check_layout.tcl` fails; at 162 x 94.5 um (44.4%) 134 pins broke the slew limit after routing, at 162 x 82.08 um global routing overflowed | R18, R12, R9 |
| Slice die area, locked goal | at most 13,341 um2 | 16,183.8 um2 (162 x 99.9 um) | R18, S36 |
| Channels between slices | at most 12 um | 10.044 um | T15 |
| SLVT share | at most 35% of cells | slice 0.7%, top 0.3%, ECO slice 1.6% | R18, T15, A15 |
| Slice cells (planned 24,000, mapped 26,474) | | 28,804 routed | R18 |
| Top cells of its own (planned 53,500 after synthesis) | 34,000 locked, 1.5 times allowed | 53,381 synthesized, 59,670 routed; signoff's size check passes | S40 |
| Scan chains | about 1,000 flops | slice 4 x 1,093 or 1,094; top 16 x 1,093 or 1,094 through the slices, 11 x 949 to 953, and 68 on `pclk`; scan shift passes on R18 (make signoff at c63cf31) and T15 (by hand at 405cf51) | R18, T15 |
| Static IR drop | 0.5% slice, 1.5% top, 2% in all | slice 0.355% VDD, 0.347% VSS; top 1.335% VDD, 1.308% VSS (worst 9.35 and 9.16 mV); in all 1.691% (IR split of S36 and S40) | S36, S40, O11 |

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

The top's RTL changed once after the freeze, in commit dca329a, to repair three faults found
against the interface specification: an initial engine credit lost when a request's credit
fell on the last initial pulse, and two reset-domain crossings of the APB handshake that
could hang the APB port or release to an index that software never wrote
(`runs/top_repair.rst`). The slice's RTL, which the replay-age ECO patches, is unchanged.

## Using the repository

You need the installed tools of this machine: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off.
Only a `SIGNOFF PASS` of `signoff run` is signed off. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the APB crossing's unit bench, function checks of both levels with coverage and mutants, the ECO's starvation cases on the frozen and the patched RTL, the slice flow through scan stitching and placement, top synthesis, the early checks of both levels, the floorplan check, and the threshold swap round's, the slew round's and the mend rounds' check on damaged copies |
| `make bench` | the twelve runs of the top testbench on the RTL |
| `make unit` | the APB crossing's unit bench in Icarus, with the other side's reset resolved flop by flop at the capturing edge (in CI) |
| `make model` | the Murphi models of the protocol (outside CI) |
| `make signoff` | the slice to GDS at 14 threads; then the top to GDS at 8 while the slice is signed off and the replay-age ECO is built at 6 and signed off; `signoff run` whole on the top once it is built, with the project's own scripts and the top's hand-off views beside it; each level's hand-off views once it is built or signed off, flat timing with the ECO slice once it and the top are built, and last the IR split (outside CI, hours) |
| `make all-gds` | both levels to GDS, slice first, with the slice views |
| `make gds LEVEL=gxb_slice` | one level to GDS and its final picture |
| `make place LEVEL=gxb_slice` | one level through scan stitching and detailed placement |
| `make gds LEVEL=gxb_slice FINAL_FROM=routed` | the same, with the final database made from the routed one and the timing ECO left out (as run R7 was made) |
| `make eco-rtl` | a copy of `rtl/` with the replay-age patch `eco/age.patch` applied, in `build/eco/rtl` |
| `make eco-slice` | the replay-age ECO on the slice's final routed database, into `build/gxb_slice_eco`: the patch placed around the kept cells, a route of every wire, one repair round routed again in a session of its own, the threshold swap round, and the mend round (`flow/eco_mend.tcl`): each net over the slew or capacitance limit split among buffers and routed again beside the kept wires, and each net that the last route's markers name given the frozen slice's wires back where all its pins are the frozen slice's |
| `make handoff` | GDS, abstract, Liberty at SS and FF, netlist, SPEF per corner and SDC per mode of each level, into `build/LEVEL/handoff`; `make handoff-LEVEL` makes one level's (the slice's from R18, H8, in `make signoff` at c63cf31; the top's from T15, H10, by hand at 405cf51; the ECO slice's from A15, H11, by hand at c274eaf) |

The timing ECO of a level takes the repair rounds that its `eco_rounds` setting gives, each
in `flow/eco_timing.tcl` and `flow/eco_route.tcl` (make's `eco_timing`, `eco_timing2` and
`eco_timing3` with their routes) on the routed database of the round before, and then the
threshold swap round (`flow/eco_swap.tcl`), which only swaps cells between the kit's L, R and
SL flavours, whose layouts differ in their threshold layers alone, and so keeps every routed
wire and routes nothing (`runs/threshold_swap.rst`). The slice takes three repair rounds and
the top none. A level whose `eco_slew` setting asks for it (the top) ends with a slew round
(`flow/eco_slew.tcl`) on the swap round's extracted wires: it sizes up the driver of each net
over the slew or capacitance limit, only to a size of its own cell and flavour whose signal
pins have the same shapes (among the kit's sizes, INVx1 to INVx2), where the added width falls
on free sites, so it too keeps every wire and routes nothing, and it lists the drivers that
have no such size. A level whose `route_mend` setting asks for it (the top) then takes a mend
round on its routed wires (`flow/route_mend.tcl`, make's `route_mend`), in two parts, each on
extracted wires and each routing again only the nets that it changes, beside the kept wires.
The clock part gives each clock net with a sink over the level's `mend_clock_slew` at TT a
second driver of the same clock buffer, fed from the same net, amid the far sinks. The hold
part, on the clock part's own extraction, puts the smallest of the kit's delay cells that
reaches the level's `mend_hold_margin` at FF ahead of each endpoint below it, where setup
keeps the swap round's margin, and lists any endpoint that it leaves. Each part legalizes its
cells with every other cell locked, and runs again with the listed nets' wires dropped when
the router finds a pin without an access point (DRT-1231).

The SDC counts the port budgets from the register nearest the mean clock arrival, which it
chooses from the arrivals that the session can time when it is read. At a level whose
`sdc_after_parasitics` setting asks for it (the top), every timed session of the flow loads
its wire model and parasitics first and reads the SDC after them, as the final report and
signoff do, and records the registers chosen in `reports/reference_SESSION.tsv`
(`flow/reference.tcl`). `make reference-check` times each record on the final wires against
the final timing's register (`flow/reference_check.tcl`). A routed database is always
written before its wires are extracted, since `extract_parasitics` drops the router's
patches from the session's database.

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
| `scripts/flat_timing.sh` | both final netlists with their SPEF in one `sta` session for each mode and corner, with the top's ports timed from the reference registers of the top's final report, and the slice port times |
| `scripts/write_slice_budgets.tcl` | writes those port times as `doc/slice_budgets.rst` |
| `scripts/check_layout.tcl` | utilization, channels, SLVT share, pin sides and macro orientation on a final database |
| `scripts/ir_split.tcl` | the sum of both levels' static drop from their signoff reports, at most 2% |
| `scripts/starvation.sh frozen\|eco` | the ECO's starvation cases in `tests/cases/`: each must break the wait bound on the frozen RTL and pass on the patched copy (in CI) |
| `scripts/compare_def.py FROZEN ECO` | the outline and every pin of the frozen and the ECO slice's DEF, identical or it fails |
| `flow/eco_swap_check.tcl` | in each level's threshold swap round: no cell added, removed, moved or resized but for its flavour, and every net of every cell with its wires (`tests/eco_swap_damaged.tcl`, in CI) |
| `flow/eco_slew_check.tcl` | in the top's slew round: no cell added, removed, moved or changed but for a size of its own cell and flavour, every signal pin where it stood, and every net with its wires (`tests/eco_slew_damaged.tcl`, in CI) |
| `flow/eco_mend_check.tcl` | in the ECO's mend round: no kept cell moved, changed or removed, and no cell added but the buffers that the round lists; in each part of the top's mend round on routed wires, the same with the level's clock buffers (clock part) or the kit's delay cells (hold part) in place of the buffers (`tests/eco_mend_damaged.tcl`, in CI); each round also stops if a signal net is left without wires |
| `flow/reference_check.tcl` (`make reference-check`) | each timed session's port budget reference register of the top, timed on the final wires: within 0.5 ps of the final timing's register for a session on routed wires, within half the hold margin for one on estimated wires, and the final register within 1 ps of each corner's mean; a missing or unreadable record fails (`tests/reference_check_bad.sh`, on the top's routed and final databases) |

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
threshold swap round (at the top followed by the slew round), the top's port budget
reference taken as the final timing takes it (T15, `make reference-check`), the slice's port
budgets set once from flat timing (F5, `doc/slice_budgets.rst`), the unit sizes in the plan
(U1), the replay-age ECO's
specification after its review (rows R21 to R24 of the review table), its model runs, RTL
patch and starvation cases (ST1, in CI), the ECO slice's routing, lvs and slew limits after
its mend round (A15, S41), and the integration notes (`doc/integration.rst`).

Open, each with its run:
- The slice's electrical check (S36): 20 pins over the 320 ps slew limit at SS on 3-pin
  `wr_data` nets behind BUFx2 drivers, the worst 570.9 ps at
  `gen_bank[1].u_bank.u_sram_high.wdata[41]_reg/D`. Every repair round finds such nets on the
  extracted wires, but `repair_design` times each net that it repairs from its placement
  estimate, where a detoured wire reads under the limit, and each round's route draws every
  wire again, so the last route leaves new ones. R17, whose rounds kept 10% of margin, left
  38 scan-enable pins (S32); R18's 20% split that net and left these. A slew round that keeps
  the other wires stopped in its route (DRT-1231, `runs/top_repair.rst`; not landed), and the
  top's slew round, which sizes in place, cannot serve these BUFx2 drivers, since among the
  kit's sizes of one cell only INVx1 and INVx2 share their pins' shapes. A copy of the ECO's
  mend round run on R18 by hand (N3, `runs/eco_mend.rst`) split these 16 two-load nets and
  routed them beside the kept wires with 0 markers, and left 5 pins over the limit on the
  inputs of the buffers that it added, since it places a buffer amid loads far from the
  driver; it is not part of the slice's flow. Row in `signoff/pending`.
- The slice's routed utilization, 41.3% (R18) against 56%, and the locked outline goal,
  16,183.8 um2 against 13,341 um2. At 162 x 94.5 um the slice routed but 134 pins stayed over
  the slew limit (R12), and at 162 x 82.08 um global routing overflowed (R9, R10); the demand
  analysis is in `runs/slice_outline.rst`. Rows in `signoff/pending`.
- The top's levels check (S40) is open on the slice's `SIGNOFF OPEN`. Row in
  `signoff/pending`.
- The top's hold at FF and clock-pin slew at TT (K1, `runs/clean_build.rst`): -8.658 ps from
  `u_merge.due_length[121]_reg/QN` to `u_merge.due_length[112]_reg/SI`, and 86.031 ps at
  `eng_pkt_time[16]_reg/CLK` against 60 ps, in func and scan_shift, in a build from a clean
  checkout at 7ee7769. The mend round on the routed wires (above) is for both, and no finished
  top layout has been through it: K3's top (T17, `runs/route_mend.rst`) was routing the
  round's clock part when the session ended. On a routed copy of the slice with raised
  targets (D9), the clock part split one leaf and routed it with 0 markers, and hold at FF fell
  from +13.9 to +3.4 ps on its wires, which is the hold part's to mend; the hold part's route
  did not run there. Rows in `signoff/pending`, with K1's figures.
- T17's detailed route left one short on M2 (`rsp_data2[237]` against
  `clknet_leaf_541_clk_regs`), and its swap round one pin over the slew limit behind a BUFx3
  that the slew round has no size in place for; the mend round as written takes neither, and
  no signoff run has read them (`runs/route_mend.rst`).
- The slice views' input transition (V1, `runs/view_transition.rst`): the views carry scalar
  input constraints for an ideal edge and no transition limit. A change that writes the views
  at 150 ps with a 150 ps limit on each data input was built to global route on the top (V1)
  and is on the branch `views-transition`, not merged: it has not been routed.
- The replay-age ECO (A15, S41): `SIGNOFF OPEN` on the outline goal alone, which it keeps
  from the slice (row in `signoff/pending`). Its arbitration loop reads +74.3 ps register to
  register against the 100 ps target (A14 before the mend round: +41.9 ps). Its stages route
  every signal wire again with the placement kept (the route beside the kept frozen wires
  segfaulted six times on R16, A6, and two trials of a route of the changed nets alone stopped
  with segfaults, I1, I2), and each such route of A14 left a short at an SRAM data pin and a
  net over the slew limit; the mend round after the swap round mends both beside the kept
  wires (`runs/eco_mend.rst`). It meets setup by +1.2 ps on the frozen path from `rst_n` into
  bank 1's entry clock gates. The 160 added registers join no scan chain.
- Release 1.0 is not tagged: no run has ended with every level built and signed off in one
  piece, and the one-piece run takes over six hours at its thread counts.
- Weaknesses: the ECO's wait bound assumes beats on alternate bank pairs, which the top always
  gives; the general bound of 27 + 9p cycles rests on the bench and the written argument, the
  model checking only the lone entry; mutants 19, 22 and 27 of the slice draw and 15, 27 and 92
  of the top draw cannot show at the top's ports (M6). A run repeats exactly only at a fixed
  thread count, and the counts of `make signoff` (slice 14, top 8, ECO 6) differ from the 8 of
  R16 and A11, so its levels are new builds with figures of their own. The APB crossing's unit
  bench reads and deposits internal registers by name, and only its slowed-clock pass shows
  the hold of the crossing's operation and data through an APB reset. The slice's timed
  sessions still read the SDC before the parasitics (its hold passes, +14.3 ps at FF in S36).
  The top's sessions on estimated wires choose a register that the final wires clock up to
  6.6 ps (SS) and 3.8 ps (FF) from the final one (T15), within the reference check's 7.5 ps; the
  repair's 15 ps of hold margin covers it. The slew round mends only INVx1 drivers with a free
  site beside them and lists any other. The ECO's mend round gives back the frozen slice's
  wires only to a marker net whose pins are all the frozen slice's; it routes any other again,
  which for the shorted net drew the same short twice (N1, N2). Stage records were written
  anew without running the stages where a change left a stage's code path as it was (the new
  shared scripts, at the slice and the ECO slice; the slice's clock tree stage, run again
  once, wrote a database identical to R18's, byte for byte) or changed only comments (the
  header of `flow/reference.tcl`, the top's settings, and the names of the trials in the mend
  round's header after A15). The build from an empty folder at 7ee7769 (R19, T16) made
another slice than R18 (the stage at which the two first part is not known), and its top did
not finish (`runs/clean_build.rst`); the build from a clean checkout at 2952654 (K3) made a
third slice (R20: 28 pins over the slew limit at SS and setup +2.8 ps in S43), and its top
did not finish either (`runs/route_mend.rst`). S43 compared no locked limits, since that
checkout lay where the locked limits are not. The top's mend round has run on a routed copy
of the slice alone (D9), where its clock part routed and its hold part did not.
