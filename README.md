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

The slice gives `SIGNOFF PASS` in a whole `signoff run` on run R8b, built by `make` through
its timing ECO (S17, on the RTL of the freeze below), but misses the routed utilization
target of the requirements, which the project's own `scripts/check_layout.tcl` checks, so it
is not signed off as a whole. The top has reached GDS through make and three rounds of its
timing ECO on R8b's slice views (T7d). Its whole signoff run S19 on T7d gives `SIGNOFF
OPEN`: 27 checks pass, setup and hold among them, and two are open, electrical (one slew
pin, 4.3 ps over at SS) and ir (2.25% against 1.5%), so the top is not signed off. The failing checks are listed in
`signoff/pending`. Figures name the run in `runs/runs.rst` that gave them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1,176 ps | slice +7.7 ps after its timing ECO; top +23.6 ps after its third ECO round (T7b after one round: -11.3 ps on one endpoint; T7c after two: +15.0 ps); flat -26.0 ps on one path, from `scan_in[15]` into a slice's scan input in func, every other path +10.9 ps or more | S17, S19, S16, S18, F5 |
| Hold at SS and FF | 8 ps uncertainty | slice +15.3 ps at SS and +5.4 ps at FF; top +7.1 ps at the worst corner; flat -0.7 ps at SS on one path (slice return data into a merge table) and +0.1 ps at FF | S17, S19, F5 |
| Routing markers | none | slice none after the ECO's route; top none after each ECO route, routing check passes | R8b, T7d, S19 |
| Signoff, slice | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks pass | S17 |
| Signoff, top | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass (slack, routing, lvs and drc among them), electrical and ir open | S19 |
| Loads per cycle, workload | at least 8 | 8.000 | B2, S19 |
| Ingress beats per cycle, workload | at least 1 | 1.000 | B2, S19 |
| Load latency without conflicts | at most 10 cycles | 9 | B2, S19 |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 100% and 98.1% | C1 |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 19, top 28 and 19; by the slice's own bench alone, which binds at a release, 83.3% and 90.0% | M4, M5 |
| Arbitration loop slack for the ECO | at least 100 ps | +373 ps register to register (before the outline change) | P2 |
| Slice utilization, routed | 56% | 40.8% (4,272.3 um2 of cells, fill aside), so `scripts/check_layout.tcl` fails; at the 56% outline global route overflowed in two attempts (12,518 and 12,423 overflows) | R8b, R9, R10, O2 |
| Channels between slices | at most 12 um | 10.04 um | O2 |
| SLVT share | at most 35% of cells | slice 0.4%, top 0.5% | O2 |
| Slice cells (planned 24,000) | | 28,116 routed | R8b |
| Top cells of its own (requirements: 17,000; the locked limits plan 34,000) | 1.5 x planned | 53,490 synthesized, signoff size check passed against the locked limit | S1, S19 |
| Scan chains | about 1,000 flops | slice 4 x 1,093 or 1,094; top 16 x 1,093 or 1,094 through the slices, 11 x 949 to 951, and 67 on `pclk`; scan shift passes on the final netlists of R8b and T7d | R8b, O2 |
| Static IR drop | 0.5% slice, 1.5% top, 2% in all | slice 0.374%; top 2.25% on VDD and 2.14% on VSS, 15.7 mV at the slices' supply terminals (ten of their 15 mV on the slices' own straps, E2), 11.1 and 12.4 mV at the descriptor regfiles; sum 2.62% | S17, S19, E2, O2 |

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
| `make ci` | the test command: function checks of both levels with coverage and mutants, the slice flow through scan stitching and placement, top synthesis, the early checks of both levels and the floorplan check |
| `make bench` | the twelve runs of the top testbench on the RTL |
| `make model` | the Murphi models of the protocol (outside CI) |
| `make signoff` | both levels to GDS, `signoff run` whole on the slice and then the top, and the project's own scripts (outside CI, hours) |
| `make all-gds` | both levels to GDS, slice first, with the slice views |
| `make gds LEVEL=gxb_slice` | one level to GDS and its final picture |
| `make place LEVEL=gxb_slice` | one level through scan stitching and detailed placement |
| `make gds LEVEL=gxb_slice FINAL_FROM=routed` | the same, with the final database made from the routed one and the timing ECO left out (as run R7 was made) |

The top's timing ECO runs in three rounds, each in `flow/eco_timing.tcl` and `flow/eco_route.tcl`
(make's `eco_timing`, `eco_timing2` and `eco_timing3` with their routes), each on the routed
database of the round before; the slice's in one.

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
| `doc/` | the plan, the interface specification, the review table, the engine pin order and the slice port budgets from flat timing |
| `runs/` | the run table, run records, report excerpts and layout pictures |

## Status

Closed: the specification, the protocol models, the RTL of both levels (frozen, above), the
top testbench with its workload figures, coverage and mutants at both levels (in CI), the
flow from synthesis to GDS at both levels with the top's ECO in three rounds, a whole
signoff run of each level (S17 passes the slice; S19 on the top), flat timing and the slice
port budgets in `doc/slice_budgets.rst` from it (F5), and the own scripts on the final
databases (O2).

Open (each failing signoff check has its row in `signoff/pending`):
- The slice's routed utilization is 40.8% (R8b) where the requirements ask for 56%. Three
  attempts at the 56% target missed: 155 x 90.18 um with narrow channels, and 162 x 82.08 um
  with the banks in order (R9, 12,518 overflows) and with the banks placed 0, 2, 1, 3 (R10,
  12,423). In both of the last, M2 and M4 stand at 82% to 83% of their tracks over the whole
  outline, so the slice's two horizontal layers are short of its demand at that height.
- The top's IR drop, 2.25% VDD and 2.14% VSS against 1.5% (S19), and 2.62% in all against
  2% (`scripts/ir_split.tcl`, O2). Ten of the 15 mV at the slices lie on the slices' own M5
  straps, where the analysis feeds each slice's 72 mA (E2), but the descriptor regfiles read
  11.1 to 12.4 mV, over the top's 10.5 mV, whatever the slices read. Mending it needs a
  denser top mesh or the regfiles moved (run J3's place), that is a new top floorplan.
- The top's slew: one pin over the limit at SS in S19, `wire15240/A` at 324.3 ps (4.3 ps
  over), behind a repeater of the first ECO round. The third round splits only nets that
  stood over the limit on the second round's wires (T7c: 3 pins, up to 421 ps).
- Flat timing at SS (F5): setup -26.0 ps from `scan_in[15]` into a slice's scan input in
  func, through a repeater of the first ECO round, and hold -0.7 ps on slice return data
  into a merge table; the slice's timing view at the top passes both (S19).
- The slice's constraints have not been changed to the budgets of `doc/slice_budgets.rst`
  (9 of 19 port groups do not fit), since that rebuilds the slice and the whole top.
- `make signoff` has not been run in one piece; its parts were run one by one (T7d, S17,
  S19, O2).
- The locked cells limits plan 48,000 slice cells and 34,000 top cells, twice the
  requirements' estimates (24,000 and 17,000 of its own). The top's 53,490 synthesized cells
  pass the size check against 34,000 but would not against 17,000. Listed here as pending:
  a row in `signoff/pending` under a check that passes fails that check.
