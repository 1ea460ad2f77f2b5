# Quartzite-GXB

Quartzite-GXB is the offset-load gather crossbar of a 400G capture filter, in ASAP7 at
850 MHz. Packets from the parser are written as a ring into a 64 KB segment buffer of
16 banks, and eight filter engines read them back with tagged loads of 1, 2 or 4 bytes at
byte offsets within a packet. The design has one top level, `gxb_top`, and four copies of
one hardened partition, `gxb_slice`, each holding four banks with their arbiters, replay
queues and a byte-sliced return crossbar.

![gxb_top routed (run T7d)](doc/gxb_top_routed_small.png)

The routed top of run T7d, drawn by `flow/layout_image.py` from its final DEF: four
162 x 99.9 um slices in two rows around the spine, the upper row flipped, the two descriptor
regfiles near the spine's west end.

## Targets and results

Neither level is signed off. The slice's current build is R16: the port budgets from flat
timing, and 15 ps of hold margin in its timing ECO rounds so that hold inside it passes in
flat timing too. Its whole signoff run S21 gives `SIGNOFF OPEN`: 27 checks pass and only the
outline goal of the locked limits is open. It also misses the routed utilization of the
requirements (`scripts/check_layout.tcl`). The top's figures are still those of T7d and its
whole signoff run S19, built on the earlier slice views of R8b, whose outline and pins the new
slice keeps: `SIGNOFF OPEN`, with electrical (one slew pin) and ir (2.25% against 1.5%) open.
The top's new supply grid, its port buffers below their pins and its repair on the global
routes are committed and read +6.6 ps of setup at global route (T8b), but no top has been
routed with them. The replay-age ECO routes on R14 (A1) but misses timing there. Each miss is
listed in `signoff/pending` or below, and every figure names its run in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1,176 ps | slice +12.9 ps after its third ECO round; top +23.6 ps (on R8b's slice views), +6.6 ps at global route with the new flow; flat -49.6 ps on two paths from `scan_in` into a slice scan input in func (T7d's unbuffered 240 um net, which the new flow buffers), every other path passes | S21, S19, T8b, F7 |
| Hold at SS and FF | 8 ps uncertainty | slice +25.6 ps at SS and +14.1 ps at FF; top +7.1 ps; flat +21.4 ps at SS and +6.2 ps at FF in both modes (F6: -1.5 ps at FF inside a slice) | R16, S21, S19, F7 |
| Routing markers | none | slice none after its ECO routes; top none (T7d) | R16, S21, S19 |
| Static IR, slice | 0.5% | 0.34% VDD, 0.37% VSS | S21 |
| Signoff, slice | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass, the outline goal is open (die area 16,183.8 against 13,341 um2) | S21 |
| Signoff, top | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass, electrical and ir open (T7d, on R8b's slice) | S19 |
| Signoff, ECO slice | `SIGNOFF PASS` | not run: the ECO routes on R14 with one marker left, but its routed wires read -197.2 ps of setup and 524 slew pins | A1 |
| Loads per cycle, workload | at least 8 | 8.000 | B2, S19 |
| Ingress beats per cycle, workload | at least 1 | 1.000 | B2, S19 |
| Load latency without conflicts | at most 10 cycles | 9 | B2, S19 |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 100% and 98.1% | C1 |
| Mutants caught | 26 of 30, 14 of 20 in control | slice draw by the top bench alone 90.0% and 100% (M5: 83.3% and 90.0%), with the slice bench 100%; top draw 93.3% and 95.0% | M6 |
| Arbitration loop slack for the ECO | at least 100 ps | frozen slice +119.7 ps register to register, +243.3 ps into the SRAM inputs (R14: +130.4 ps); after the ECO's first route -173.6 ps | R16, A1 |
| Starvation bound of the ECO | an entry aged over 16 cycles wins its bank | twelve directed cases: each breaks the bound on the frozen RTL and meets it with the patch (with the patch the longest wait is 31 cycles, in a case whose bound is 72) | ST1 |
| Slice utilization, routed | 56% | 41.1% (4,311.2 um2 of cells), so `scripts/check_layout.tcl` fails; at 162 x 94.5 um (44.4%) 134 pins broke the slew limit after routing, at 162 x 82.08 um global routing overflowed | R16, O4, R12, R9 |
| Slice die area, locked goal | at most 13,341 um2 | 16,183.8 um2 (162 x 99.9 um) | R16, S21 |
| Channels between slices | at most 12 um | 10.04 um | O2 |
| SLVT share | at most 35% of cells | slice 0.4%, top 0.5% | R16, O2 |
| Slice cells (planned 24,000, mapped 26,482) | | 28,693 routed | R16 |
| Top cells of its own (planned 53,500 after synthesis) | 34,000 locked, 1.5 times allowed | 53,490 synthesized, signoff size check passed | S1, S19 |
| Scan chains | about 1,000 flops | slice 4 x 1,093 or 1,094; top 16 x 1,093 or 1,094 through the slices, 11 x 949 to 951, and 67 on `pclk`; scan shift passes on R16 and T7d | O4, O2 |
| Static IR drop | 0.5% slice, 1.5% top, 2% in all | slice 0.37%; top 2.25% VDD and 2.14% VSS as built (S19); with the committed grid, 1.37% and 1.26% by estimate (G6), 1.74% with the slice's share | S21, S19, G6 |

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
| `make signoff` | the slice to GDS; then the top to GDS while the slice is signed off and the replay-age ECO is built and signed off; then `signoff run` whole on the top and the project's own scripts (outside CI, hours) |
| `make all-gds` | both levels to GDS, slice first, with the slice views |
| `make gds LEVEL=gxb_slice` | one level to GDS and its final picture |
| `make place LEVEL=gxb_slice` | one level through scan stitching and detailed placement |
| `make gds LEVEL=gxb_slice FINAL_FROM=routed` | the same, with the final database made from the routed one and the timing ECO left out (as run R7 was made) |
| `make eco-rtl` | a copy of `rtl/` with the replay-age patch `eco/age.patch` applied, in `build/eco/rtl` |
| `make eco-slice` | the replay-age ECO on the slice's final routed database, into `build/gxb_slice_eco` (its routed wires do not yet meet timing, see Status) |
| `make handoff` | GDS, abstract, Liberty at SS and FF, netlist, SPEF per corner and SDC per mode of each level, into `build/LEVEL/handoff` (not run yet on the final databases) |

The timing ECO of each level runs in three rounds, each in `flow/eco_timing.tcl` and
`flow/eco_route.tcl` (make's `eco_timing`, `eco_timing2` and `eco_timing3` with their routes),
each on the routed database of the round before.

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
- The top has not been routed on the new slice or with its new supply grid. Its figures are
  T7d's and S19's on R8b's slice views, whose outline and pins R16 keeps: IR 2.25% VDD and
  2.14% VSS against 1.5% as built, and one slew pin 4.3 ps over (rows in `signoff/pending`).
  The new grid reads 1.37% and 1.26% by estimate on T7d's placement (G6), not yet by sign-off.
  The new flow (`runs/top_port_buffers.rst`) puts the buffers of the ports over the upper slices
  below their pins and leaves those nets to the outside driver, buffers nets over 120 um, and
  repairs on the global routes: T8b, on R14's views in a scratch tree, read +6.6 ps of setup and
  -7.0 ps of hold there, with two pins over the slew limit, one of them a port net that detours
  round the new M7 straps (`eng_req_valid[3]`, 415 ps). Routed, before any timing ECO, T8b
  reads -23.1 ps of setup (T7d -52.7 ps), -10.1 ps of hold at FF, 44 slew pins (the port net
  at 453 ps) and 65 markers after ten passes (T7d 3).
- Flat timing (F7, R16 with T7d): func setup -49.6 ps from `scan_in[14]` into a slice scan
  input, behind T7d's unbuffered 240 um net from the south edge; the new flow's wire-length
  repair buffers that net, but no top built with it has been timed flat. Hold passes in both
  modes at both corners (+6.2 ps at FF).
- The replay-age ECO's database (A1, on R14): only the 7,599 changed nets are routed again, and
  the route ends with one marker after 30 passes, but the routed wires read -197.2 ps of setup,
  524 slew pins and -173.6 ps on the arbitration loop, since the last gates of the copied cones
  drive their grant registers up to 105 um away unbuffered. The stage now repairs the changed
  nets on their global routes (A5, on R14): +33.5 ps of setup, +4.8 ps of hold, no slew pin and
  the loop at +143.3 ps before detailed routing, which has not been run since. The 160 added
  registers are not scan flops and join no chain. The ECO level has no signoff run, no DEF comparison on a routed ECO slice and no
  final figure of its cell and wire change (before routing +5,218 and -3,013 cells, +6.9% of
  standard-cell area).
- `make handoff` has built the slice's files from R16 (H1), not yet the ECO slice's or the
  top's, and `make signoff` has not been run in one piece. A timing ECO round routes every wire again, about 30 minutes on the slice and
  an hour on the top, so three rounds at each level make the whole run longer than a working
  session; a round whose repair changes nothing now keeps its wires.
- Weaknesses: the ECO's wait bound assumes beats on alternate bank pairs, which the top always
  gives; the general bound of 27 + 9p cycles rests on the bench and the written argument, the
  model checking only the lone entry; mutants 19, 22 and 27 of the slice draw and 15, 27 and 92
  of the top draw cannot show at the top's ports (M6).
