# Quartzite-GXB

Quartzite-GXB is the offset-load gather crossbar of a 400G capture filter, in ASAP7 at
850 MHz. Packets from the parser are written as a ring into a 64 KB segment buffer of
16 banks, and eight filter engines read them back with tagged loads of 1, 2 or 4 bytes at
byte offsets within a packet. The design has one top level, `gxb_top`, and four copies of
one hardened partition, `gxb_slice`, each holding four banks with their arbiters, replay
queues and a byte-sliced return crossbar.

![gxb_top routed (run T10)](doc/gxb_top_routed_small.png)

The routed top of run T10, drawn by `flow/layout_image.py` from its final DEF (600 pixels
wide): four 162 x 99.9 um slices in two rows around the spine, the upper row flipped, and the
two descriptor regfiles at the spine's ends, each in a gap between supply bumps and facing
the middle.

## Targets and results

Neither level is signed off. The slice's current build is R16: the port budgets from flat
timing, and 15 ps of hold margin in its timing ECO rounds so that hold inside it passes in
flat timing too. Its whole signoff run S21 gives `SIGNOFF OPEN`: 27 checks pass and only the
outline goal of the locked limits is open. It also misses the routed utilization of the
requirements (`scripts/check_layout.tcl`). The top's last finished build is T10, on R16's
views, with the two descriptor regfiles at the spine's ends: +7.3 ps of setup at SS and
+1.6 ps of hold at FF in func mode after two timing ECO rounds. Its whole signoff run S25
gives `SIGNOFF FAIL` with 24 checks passed: slack, electrical, clocks and the static drop
(1.32% VDD, 1.44% VSS; 1.808% in all with the slice, O7) pass, while routing, drc and lvs read
thousands of corner spacing and V1 enclosure markers, since T10's third round wrote its
database after extracting the wires, which drops the router's patches, and 9 wires missing
from the GDS. T11, with that fixed, the regfile pairs' rail stacks kept to the regfiles and
wider repair margins, was in its second timing ECO round when this was written. Flat timing
of R16 and T10 misses by 1.9 ps of setup and 0.9 to 1.6 ps of hold (F9). The replay-age ECO
on R16 (A10) keeps its outline and every pin identical to R16's and passes the frozen table;
its signoff run S26 gives `SIGNOFF FAIL` with 22 checks passed: setup misses by 29.3 ps from
`rst_n` into its entry clock gates, 9 frozen nets break the slew limit, and 2 route markers
(one a short) remain. Each miss is listed in `signoff/pending` or below, and every figure
names its run in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1,176 ps | slice +12.9 ps after its third ECO round; top T10 +7.3 ps in func after its second ECO round (final report), signoff's slack check passes; flat on T10 -1.9 ps in func (on T9 +24.9 ps) | S21, T10, S25, F9, F8 |
| Hold at SS and FF | 8 ps uncertainty | slice +25.6 ps at SS and +14.1 ps at FF; top T10 +9.5 ps at SS and +1.6 ps at FF in func (final report), signoff's slack check passes; flat on T10 -1.6 ps at SS and -0.9 ps at FF (on T9 +4.2 and +3.4 ps) | R16, S21, T10, S25, F9, F8 |
| Routing markers | none | slice none (S21); top T10: 3 by its last ECO route, and 12,677 corner spacings and 33 others by signoff's check on wires without the router's patches; ECO slice 2 on M4 (S26; S23 on A6 read thousands, also without patches) | S21, T10, S25, S26 |
| Static IR, slice | 0.5% | 0.34% VDD, 0.37% VSS | S21 |
| Signoff, slice | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass, the outline goal is open (die area 16,183.8 against 13,341 um2) | S21 |
| Signoff, top | `SIGNOFF PASS` | `SIGNOFF FAIL` on T10: 24 checks pass, slack, electrical, clocks and ir among them; routing, drc and lvs open (wires without the router's patches, 9 wires missing from the GDS), levels open on the slice's OPEN | S25 |
| Signoff, ECO slice | `SIGNOFF PASS` | `SIGNOFF FAIL` on A10: 22 checks pass, the frozen table among them (outline, pins, placement and clock tree identical outside the listed exceptions), and the clocks check with the new registers' port skew; open: slack (-29.3 ps, `rst_n` into the entry clock gates), electrical (9 slew pins on frozen nets), routing and drc (2 markers on M4), lvs (1 short) and the die-area goal as at the slice | S26 |
| Loads per cycle, workload | at least 8 | 8.000 | B2, S19 |
| Ingress beats per cycle, workload | at least 1 | 1.000 | B2, S19 |
| Load latency without conflicts | at most 10 cycles | 9 | B2, S19 |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 100% and 98.1% | C1 |
| Mutants caught | 26 of 30, 14 of 20 in control | slice draw by the top bench alone 90.0% and 100% (M5: 83.3% and 90.0%), with the slice bench 100%; top draw 93.3% and 95.0% | M6 |
| Arbitration loop slack for the ECO | at least 100 ps | frozen slice +119.7 ps register to register, +243.3 ps into the SRAM inputs (R14: +130.4 ps); after the ECO +58.2 ps and +184.7 ps (A6: +87.0 and +234.9 ps) | R16, A10 |
| Change of the ECO | outline and pins unchanged | outline and all 655 pins identical to R16's; 28,693 to 31,642 cells, +369.8 um2 of standard cells as signoff reads them (4,243.7 to 4,613.5 um2, +8.7%); wire +24,764 um (+7.3%, 338,935.7 to 363,700 um) | A10, S21, S26 |
| Starvation bound of the ECO | an entry aged over 16 cycles wins its bank | twelve directed cases: each breaks the bound on the frozen RTL and meets it with the patch (with the patch the longest wait is 31 cycles, in a case whose bound is 72) | ST1 |
| Slice utilization, routed | 56% | 41.1% (4,311.2 um2 of cells), so `scripts/check_layout.tcl` fails; at 162 x 94.5 um (44.4%) 134 pins broke the slew limit after routing, at 162 x 82.08 um global routing overflowed | R16, O4, R12, R9 |
| Slice die area, locked goal | at most 13,341 um2 | 16,183.8 um2 (162 x 99.9 um) | R16, S21 |
| Channels between slices | at most 12 um | 10.04 um | O2 |
| SLVT share | at most 35% of cells | slice 0.4%, top 0.5% (T10) | R16, O6 |
| Slice cells (planned 24,000, mapped 26,482) | | 28,693 routed | R16 |
| Top cells of its own (planned 53,500 after synthesis) | 34,000 locked, 1.5 times allowed | 53,490 synthesized, signoff size check passed | S1, S19 |
| Scan chains | about 1,000 flops | slice 4 x 1,093 or 1,094; top 16 x 1,093 or 1,094 through the slices, 11 x 949 to 951, and 67 on `pclk`; scan shift passes on R16, T9 and T10 | O4, O5, O6 |
| Static IR drop | 0.5% slice, 1.5% top, 2% in all | slice 0.34% VDD, 0.37% VSS; top on T10 1.32% VDD and 1.44% VSS (T9: 1.40% and 1.53%); in all 1.808% (IR split) | S21, S25, O7 |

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
| `make ci` | the test command: function checks of both levels with coverage and mutants, the ECO's starvation cases on the frozen and the patched RTL, the slice flow through scan stitching and placement, top synthesis, the early checks of both levels and the floorplan check |
| `make bench` | the twelve runs of the top testbench on the RTL |
| `make model` | the Murphi models of the protocol (outside CI) |
| `make signoff` | the slice to GDS at 14 threads; then the top to GDS at 8 while the slice is signed off and the replay-age ECO is built at 6 and signed off; `signoff run` whole on the top once it is built, with the project's own scripts beside it; last flat timing with the ECO slice, the hand-off views and the IR split (outside CI, hours) |
| `make all-gds` | both levels to GDS, slice first, with the slice views |
| `make gds LEVEL=gxb_slice` | one level to GDS and its final picture |
| `make place LEVEL=gxb_slice` | one level through scan stitching and detailed placement |
| `make gds LEVEL=gxb_slice FINAL_FROM=routed` | the same, with the final database made from the routed one and the timing ECO left out (as run R7 was made) |
| `make eco-rtl` | a copy of `rtl/` with the replay-age patch `eco/age.patch` applied, in `build/eco/rtl` |
| `make eco-slice` | the replay-age ECO on the slice's final routed database, into `build/gxb_slice_eco`: the patch placed around the kept cells, a route of every wire and two repair rounds, each routed in a session of its own (its routed wires do not yet meet timing, see Status) |
| `make handoff` | GDS, abstract, Liberty at SS and FF, netlist, SPEF per corner and SDC per mode of each level, into `build/LEVEL/handoff` (made for the slice from R16, the top from T10 and the ECO slice from A10: H1, H2 and H3) |

The timing ECO of each level runs in three rounds, each in `flow/eco_timing.tcl` and
`flow/eco_route.tcl` (make's `eco_timing`, `eco_timing2` and `eco_timing3` with their routes),
each on the routed database of the round before. A routed database is always written before
its wires are extracted, since `extract_parasitics` drops the router's patches from the
session's database.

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
flow from synthesis to GDS at both levels with three timing ECO rounds at each, the slice's
port budgets set once from flat timing (F5, `doc/slice_budgets.rst`), the slice rebuilt with
them and with the hold margin that flat timing needs (R16, S21, F7), the unit sizes in the plan
(U1), the replay-age ECO's specification after its review (rows R21 to R24 of the review
table), its model runs, RTL patch and starvation cases (ST1, in CI), and the integration
notes (`doc/integration.rst`).

Open:
- The slice's routed utilization, 41.1% (R16) against 56%, and the locked outline goal,
  16,183.8 um2 against 13,341 um2. At 162 x 94.5 um the slice routed but 134 pins stayed over
  the slew limit (R12), and at 162 x 82.08 um global routing overflowed (R9, R10); the demand
  analysis is in `runs/slice_outline.rst`. Rows in `signoff/pending`.
- The top (T10, on R16's views, `runs/top_regfile_ends.rst`, and its whole signoff run S25 in
  `runs/route_patches.rst`): +7.3 ps of setup at SS and +1.6 ps of hold at FF in func after
  two timing ECO rounds, 57,319 cells and 9,251.1 um2 (45.0%). S25 passes slack, electrical,
  clocks and the static drop, and leaves routing, drc and lvs open: T10's third ECO round,
  which changed nothing, wrote its database after extracting the wires, which drops the
  router's patches, so signoff reads 12,677 corner spacings and 38,688 V1 enclosures; and 9
  database wires on M2 are missing from the GDS, whose cause is not found. The round now
  keeps its input file. T11 (same views) drops the rail stacks of the regfiles' added M5
  pairs beyond the regfiles, where T10's 3 markers were, and repairs with 20 ps of setup,
  10 ps of hold and 12 ps of ECO hold margin and 20% of ECO slew margin: its routed wires read
  -18.8 ps and +1.3 ps (T10: -36.9 and -14.5 ps), but the first ECO round's 493 hold buffers
  took its setup estimate to +10.0 ps and the route to -23.8 ps, and its second round had not
  ended at this writing. The repair on global routes ends with RSZ-0064 after a single hold
  buffer at both T10 and T11; that is not explained.
- Flat timing of R16 and T10 (F9) misses setup by 1.9 ps at SS, from the top's
  `slice_rst_n_q_reg` into a slice's entry clock gate, and hold by 1.6 ps at SS (a slice
  return into a merge table) and 0.9 ps at FF (`ing_data` into `u_ingress`); T11's wider
  margins answer them, and no flat run has read T11.
- The top's first timing ECO route ended once with status 1 after the router's post
  processing, with no database and nothing in its log, and passed when started again by hand
  with the same command. A round that changed nothing ended with status 1 too, from a
  `return` outside a procedure; it now ends with `exit` (T10).
- The replay-age ECO on R16 (A10, `runs/route_patches.rst`): the route beside the kept frozen
  wires segfaulted six times (A6), and two more trials of a route of the changed nets alone
  stopped with segfaults (I1, I2), so the stage routes every signal wire again with the
  placement kept, and is not incremental. Its signoff run S26 fails on setup, -29.3 ps from
  `rst_n` into bank 1's entry clock gates, a frozen path whose buffer net `place4852` now
  drives 71 loads (17 in R16) since the new registers' resets hang on it; on 9 frozen nets
  over the slew limit (351.3 ps at worst); and on 2 route markers on M4 (a short with VDD),
  which lvs reads as a short. S23's thousands of Min_Area and corner spacing markers came
  from a database written after extraction, which drops the router's patches, and are gone.
  Each repair round's estimate read about +40 ps and its new route of every wire took 30 to
  50 ps back (-34.0, -10.7 and -26.7 ps routed). The loop reads +58.2 ps after the ECO. The
  160 added registers are not scan flops and join no chain. Timed flat with T10 in each
  slice's place (F10), the ECO slice passes hold in both modes at both corners and misses
  setup by 18.2 ps on the same reset path only.
- `make handoff` has built the slice's files from R16 (H1), the top's from T10 (H2) and the
  ECO slice's from A10 (H3). `make signoff` has not been run in one piece. By this session's
  stage times at 8 threads (R16: about 40 minutes to the route and 85 for three timing ECO
  rounds; T11: 20 minutes to the global route, 71 for the route and about 75 for each ECO
  round; A10: 3 h 22 min; S25: 75 minutes at 4 jobs), the one-piece run takes about 6 to 7
  hours even with the slice at 14 threads and the top's signoff started as soon as the top is
  built, since each timing ECO round routes every wire again (I1 and I2 show why); that is
  longer than the part of a working session before landing. The run is not tried until it
  fits: it has not been tried, and release 1.0 is not tagged.
- Weaknesses: the ECO's wait bound assumes beats on alternate bank pairs, which the top always
  gives; the general bound of 27 + 9p cycles rests on the bench and the written argument, the
  model checking only the lone entry; mutants 19, 22 and 27 of the slice draw and 15, 27 and 92
  of the top draw cannot show at the top's ports (M6).
