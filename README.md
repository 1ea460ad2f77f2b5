# Quartzite-GXB

Quartzite-GXB is the offset-load gather crossbar of a 400G capture filter, in ASAP7 at
850 MHz. Packets from the parser are written as a ring into a 64 KB segment buffer of
16 banks, and eight filter engines read them back with tagged loads of 1, 2 or 4 bytes at
byte offsets within a packet. The design has one top level, `gxb_top`, and four copies of
one hardened partition, `gxb_slice`, each holding four banks with their arbiters, replay
queues and a byte-sliced return crossbar.

![gxb_top routed (run T12)](doc/gxb_top_routed_small.png)

The routed top of run T12, drawn by `flow/layout_image.py` from its final DEF (600 pixels
wide): four 162 x 99.9 um slices in two rows around the spine, the upper row flipped, and the
two descriptor regfiles at the spine's ends, each in a gap between supply bumps and facing
the middle.

## Targets and results

Neither level is signed off. The slice's current build is R16: the port budgets from flat
timing, and 15 ps of hold margin in its timing ECO rounds so that hold inside it passes in
flat timing too. Its whole signoff run S21 gives `SIGNOFF OPEN`: 27 checks pass and only the
outline goal of the locked limits is open. It also misses the routed utilization of the
requirements (`scripts/check_layout.tcl`). Each level's timing ECO now ends in a round that
only swaps cells between the kit's threshold flavours, whose layouts differ in their
threshold layers alone, so it keeps every routed wire and routes nothing
(`runs/threshold_swap.rst`). The top's current build is T12, on R16's views, with no repair
round on its routed wires: +20.1 ps of setup at SS and +4.8 ps of hold at FF in func, no
route marker, and one pin 6.3 ps over the slew limit. Its whole signoff run S30 passes slack,
clocks, routing, drc, lvs, the static drop (0.84% VDD, 0.999% VSS) and mutants, and fails
electrical on that one pin.
Flat timing of R16 and T12 passes hold in both modes at both corners and misses setup by
28.5 ps from the top's `req_size` registers into two slices (F11), since the slice's timing
views carry scalar input constraints and the top drives those pins with 262 ps of slew. The
replay-age ECO on R16 (A11) keeps its outline and every pin identical to R16's; its signoff
run S29 gives `SIGNOFF OPEN` with 27 checks passed: only setup, 3.1 ps short on a frozen reset
path, and the slice's outline goal are open. Each miss is listed in `signoff/pending` or
below, and every figure names its run in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1,176 ps | slice +12.9 ps after its third ECO round; top T12 +20.1 ps in func after the swap round (final report), signoff's slack check passes; flat on T12 -28.5 ps in func (`req_size` into two slices; on T10 -1.9 ps), with the ECO slice -2.0 ps | S21, T12, S30, F11, F9, F12 |
| Hold at SS and FF | 8 ps uncertainty | slice +25.6 ps at SS and +14.1 ps at FF; top T12 +12.2 ps at SS and +4.8 ps at FF in func (final report), signoff's slack check passes; flat on T12 +3.7 ps at SS and +2.4 ps at FF (on T10 -1.6 and -0.9 ps), with the ECO slice +14.6 and +4.6 ps | R16, S21, T12, S30, F11, F9, F12 |
| Routing markers | none | slice none (S21); top T12 none after 12 passes, and signoff's routing check passes; ECO slice none (S29) | S21, T12, S30, S29 |
| Static IR, slice | 0.5% | 0.34% VDD, 0.37% VSS | S21 |
| Signoff, slice | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass, the outline goal is open (die area 16,183.8 against 13,341 um2); again on the GDS written anew with the swap round's stage (S31) | S21, S31 |
| Signoff, top | `SIGNOFF PASS` | `SIGNOFF FAIL` on T12: 24 checks pass, slack, clocks, ir and mutants among them; routing, drc and lvs fail only on their pending rows from S25, which go (nothing fails); electrical fails on one slew pin (326.3 ps against 320 ps); levels fails, since the slice's GDS was written again after S21; run again alone after the slice's S31, levels is open on the slice's `SIGNOFF OPEN` | S30, S31 |
| Signoff, ECO slice | `SIGNOFF PASS` | `SIGNOFF OPEN` on A11: 27 checks pass, the frozen table among them (outline, pins, placement and clock tree identical outside the listed exceptions), routing, drc, lvs, electrical and clocks; open: slack (-3.1 ps, `rst_n` into one of bank 1's entry clock gates, a frozen path) and the die-area goal as at the slice | S29 |
| Loads per cycle, workload | at least 8 | 8.000 | B2, S19 |
| Ingress beats per cycle, workload | at least 1 | 1.000 | B2, S19 |
| Load latency without conflicts | at most 10 cycles | 9 | B2, S19 |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 100% and 98.1% | C1 |
| Mutants caught | 26 of 30, 14 of 20 in control | slice draw by the top bench alone 90.0% and 100% (M5: 83.3% and 90.0%), with the slice bench 100%; top draw 93.3% and 95.0% | M6 |
| Arbitration loop slack for the ECO | at least 100 ps | frozen slice +119.7 ps register to register, +243.3 ps into the SRAM inputs (R14: +130.4 ps); after the ECO +53.2 ps and +182.7 ps (A10: +58.2 and +184.7 ps) | R16, A11 |
| Change of the ECO | outline and pins unchanged | outline and all 655 pins identical to R16's; 28,693 to 31,602 cells, +365.0 um2 of standard cells as signoff reads them (4,243.7 to 4,608.7 um2, +8.6%); wire +24,631 um (+7.3%, 338,935.7 to 363,567 um) | A11, S21, S29 |
| Starvation bound of the ECO | an entry aged over 16 cycles wins its bank | twelve directed cases: each breaks the bound on the frozen RTL and meets it with the patch (with the patch the longest wait is 31 cycles, in a case whose bound is 72) | ST1 |
| Slice utilization, routed | 56% | 41.1% (4,311.2 um2 of cells), so `scripts/check_layout.tcl` fails; at 162 x 94.5 um (44.4%) 134 pins broke the slew limit after routing, at 162 x 82.08 um global routing overflowed | R16, O4, R12, R9 |
| Slice die area, locked goal | at most 13,341 um2 | 16,183.8 um2 (162 x 99.9 um) | R16, S21 |
| Channels between slices | at most 12 um | 10.04 um | O2 |
| SLVT share | at most 35% of cells | slice 0.4%, top 0.3% (T12), ECO slice 1.2% (A11) | R16, T12, A11 |
| Slice cells (planned 24,000, mapped 26,482) | | 28,693 routed | R16 |
| Top cells of its own (planned 53,500 after synthesis) | 34,000 locked, 1.5 times allowed | 53,490 synthesized, signoff size check passed | S1, S19 |
| Scan chains | about 1,000 flops | slice 4 x 1,093 or 1,094; top 16 x 1,093 or 1,094 through the slices, 11 x 949 to 951, and 67 on `pclk`; scan shift passes on R16, T9 and T10 | O4, O5, O6 |
| Static IR drop | 0.5% slice, 1.5% top, 2% in all | slice 0.34% VDD, 0.37% VSS; top on T12 0.84% VDD and 0.999% VSS (T10: 1.32% and 1.44%); in all 1.368% (IR split of S31 and S30) | S21, S30, O8 |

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
| `make handoff` | GDS, abstract, Liberty at SS and FF, netlist, SPEF per corner and SDC per mode of each level, into `build/LEVEL/handoff`; `make handoff-LEVEL` makes one level's (made for the slice from R16, H1; the top from T12, H4; the ECO slice from A11, H5) |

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
`doc/slice_budgets.rst`), the slice rebuilt with them and with the hold margin that flat
timing needs (R16, S21, F7), the unit sizes in the plan (U1), the replay-age ECO's
specification after its review (rows R21 to R24 of the review table), its model runs, RTL
patch and starvation cases (ST1, in CI), and the integration notes (`doc/integration.rst`).

Open:
- The slice's routed utilization, 41.1% (R16) against 56%, and the locked outline goal,
  16,183.8 um2 against 13,341 um2. At 162 x 94.5 um the slice routed but 134 pins stayed over
  the slew limit (R12), and at 162 x 82.08 um global routing overflowed (R9, R10); the demand
  analysis is in `runs/slice_outline.rst`. Rows in `signoff/pending`.
- The top (T12, on R16's views, `runs/threshold_swap.rst`): +20.1 ps of setup at SS and
  +4.8 ps of hold at FF in func, 57,682 cells and 9,297.2 um2 (45.2%), no route marker after
  12 passes, and no repair round on the routed wires: the threshold swap round took the routed
  -13.4 ps to +20.1 ps. Its signoff run S30 fails electrical on one pin, `output1034/A` at
  326.3 ps against 320 ps, the port buffer of `eng_pkt_time[14]`, behind an INVx1 94 um north of it in the channel between the upper slices; T11's second repair round had left 9
  pins on nets that its route took up to M7 and back (S28, stopped during drc).
- Flat timing of R16 and T12 (F11) misses func setup at SS by 28.5 ps on 44 endpoints, from
  the top's `req_size` registers into the `new_leader` and `same_word` registers of
  `u_slice1` and `u_slice3`: the slice's timing views carry scalar input constraints, written
  with no driver on the pin, and the top drives those pins with 262 ps of slew, on which the
  slice's first cell behind the pin takes 257 ps. The views also give their input pins no
  transition limit, so no check reads the 412 ps that the top delivers at worst
  (`u_slice1/req_size[4]`, over the 320 ps limit; 94 of the 1,332 input pins above 250 ps).
  The views must be written at a stated input transition and the top's nets into the slices
  held to it; not yet built. Hold passes in both modes at both corners (F9 on T10 missed it by
  1.6 and 0.9 ps).
- The replay-age ECO on R16 (A11): one repair round on the routed wires and the swap round
  leave setup 3.1 ps short on the frozen path from `rst_n` into one of bank 1's entry clock
  gates, whose buffer tree the new registers' reset logic loads and whose cells are all SL
  already (S29). A12 gave the new loads buffers of their own and met the path, but its route
  left 45 frozen pins over the slew limit and 2 markers, so it was taken back. The stage
  routes every signal wire again with the placement kept and is not incremental: the route
  beside the kept frozen wires segfaulted six times (A6), and two trials of a route of the
  changed nets alone stopped with segfaults (I1, I2). The 160 added registers are not scan
  flops and join no chain. Timed flat with T12 (F12), the ECO slice passes hold in both modes
  at both corners and misses setup by 2.0 ps on the same reset path and on F11's `req_size`
  path.
- `make handoff` has built the slice's files from R16 (H1), the top's from T12 (H4) and the
  ECO slice's from A11 (H5). `make signoff` has not been
  run in one piece, and release 1.0 is not tagged. By this session's stage times at 8 threads
  (T12: 10 minutes for the repair on global routes, 74 for the route, 4 for the swap round and
  the final stages; A11 and A12: 10 minutes to place the patch, 55 for the route, 2 for the
  repair round and 55 to 66 for its route; the top's signoff run S30 50 minutes at 6
  jobs), and with the slice's three repair rounds and no repair round at the top, the
  one-piece run takes about 5 hours; the ECO's branch, not the top's, then sets its length.
- The top's first timing ECO route once ended with status 1 after the router's post
  processing, with no database and nothing in its log (T10); the top now takes no repair
  round, and the round's script is unchanged.
- Weaknesses: the ECO's wait bound assumes beats on alternate bank pairs, which the top always
  gives; the general bound of 27 + 9p cycles rests on the bench and the written argument, the
  model checking only the lone entry; mutants 19, 22 and 27 of the slice draw and 15, 27 and 92
  of the top draw cannot show at the top's ports (M6).
