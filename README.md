# Quartzite-GXB

Quartzite-GXB is the offset-load gather crossbar of a 400G capture filter, in ASAP7 at
850 MHz. Packets from the parser are written as a ring into a 64 KB segment buffer of
16 banks, and eight filter engines read them back with tagged loads of 1, 2 or 4 bytes at
byte offsets within a packet. The design has one top level, `gxb_top`, and four copies of
one hardened partition, `gxb_slice`, each holding four banks with their arbiters, replay
queues and a byte-sliced return crossbar.

![gxb_top routed (run T7b)](doc/gxb_top_routed_small.png)

The routed top of run T7b, drawn by `flow/layout_image.py` from its final DEF: four
162 x 99.9 um slices in two rows around the spine, the upper row flipped, the two descriptor
regfiles near the spine's west end.

## Targets and results

The slice gives `SIGNOFF PASS` in a whole `signoff run` on run R8b, built by `make` through
its timing ECO (signoff run S13), but misses the routed utilization target of the
requirements, which the project's own `scripts/check_layout.tcl` checks, so it is not signed
off as a whole. The top has reached GDS through make and its timing ECO on R8b's slice
views in runs T7 and T7b (T7's ECO done again with a fix): on T7b its slack (-11.3 ps on one
endpoint), electrical and ir checks fail and hold passes (S15). Its routing and lvs checks
passed when run alone on the earlier T4b (S10, S11). No whole signoff run of the top has
finished, and the top is not signed off. The failing checks are listed in `signoff/pending`. Figures name
the run in `runs/runs.rst` that gave them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1,176 ps | slice +7.7 ps after its timing ECO; top -11.7 ps on one endpoint after its ECO (T7b; T7's ECO read -607.5 ps in S14, through ECO hold buffers in the channel); flat on T4b -60.4 ps, -13.9 ps on the paths from the top into the slices | S13, T7b, S14, F2 |
| Hold at SS and FF | 8 ps uncertainty | slice +15.3 ps at SS and +5.4 ps at FF; top +10.9 ps at SS and +6.3 ps at FF after its ECO (T7b); flat on T4b -47.1 ps at SS and -39.0 ps at FF, on slice return data into the merge tables | S13, T7b, F2 |
| Routing markers | none | slice none after the ECO's route; top 3 after detailed routing, none after the ECO's route | R8b, T7, T7b |
| Signoff, slice | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks pass | S13 |
| Signoff, top | `SIGNOFF PASS` | not run whole; on T7b slack, electrical and ir fail, hold passes (S15); on T4b routing passed (S10), lvs passed (S11), drc stopped unfinished with only stock-class markers in its first 52 windows (S12) | S10 to S12, S15 |
| Loads per cycle, workload | at least 8 | 8.000 | B2 |
| Ingress beats per cycle, workload | at least 1 | 1.000 | B2 |
| Load latency without conflicts | at most 10 cycles | 9 | B2 |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 100% and 98.1% | C1 |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 19, top 28 and 19; by the slice's own bench alone, which binds at a release, 83.3% and 90.0% | M4, M5 |
| Arbitration loop slack for the ECO | at least 100 ps | +373 ps register to register (before the outline change) | P2 |
| Slice utilization, routed | 56% | 40.8% (4,272 um2 of cells, fill aside), so `scripts/check_layout.tcl` fails; at the 56% outline global route overflowed in two attempts (12,518 and 12,423 overflows) | R8b, R9, R10 |
| Channels between slices | at most 12 um | 10.04 um | T2 |
| SLVT share | at most 35% of cells | slice 0.4%, top 0.5% | R8b, T7 |
| Slice cells (planned 24,000) | | 28,116 routed | R8b |
| Top cells of its own (planned 34,000 in the limits) | 1.5 x planned | 53,490 synthesized, signoff size check passed | S1 |
| Scan chains | about 1,000 flops | slice 4 x 1,093 or 1,094; top 16 x 1,093 or 1,094 through the slices, 11 x 949 to 951, and 67 on `pclk`; scan shift passed on the final netlists of R8b and T2 | R8b, T2 |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.374%; top 2.25% on VDD and 2.14% on VSS with the slices' own power counted, 15.7 mV at the slices' supply terminals, 9.5 to 12.4 mV at the descriptor regfiles (26.9 mV in S9) | S13, S15 |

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

Closed: the specification, the protocol models, the RTL of both levels, the top testbench
with its workload figures, coverage and mutants at both levels (in CI), the flow from
synthesis to GDS at both levels, and a whole signoff run of the slice that passes (S13).

Open (each failing signoff check has its row in `signoff/pending`):
- The slice's routed utilization is 40.8% (R8b) where the requirements ask for 56%. Three
  attempts at the 56% target missed: 155 x 90.18 um with narrow channels, and 162 x 82.08 um
  with the banks in order (R9, 12,518 overflows) and with the banks placed 0, 2, 1, 3 (R10,
  12,423). In both of the last, M2 and M4 stand at 82% to 83% of their tracks over the whole
  outline, so the slice's two horizontal layers are short of its demand at that height.
- The top's timing: T7's final database read -607.9 ps of setup at SS (S14), from the engine
  port nets over the slices through hold buffers of the timing ECO that legalization put in
  the channel between the upper slices. With `flow/eco_timing.tcl` keeping hold buffers off
  the top's port nets, T7b reads -11.3 ps on one endpoint (`ing_sop`) in S15, and hold passes.
- The top's IR drop, 2.25% VDD and 2.14% VSS against 1.5% (S15). Sign-off now counts each
  slice's 50.6 mW (from S13) at the top, and the slices' supply terminals read up to
  15.7 mV. The descriptor regfiles, moved between the spine's VDD and VSS bumps with three
  more M5 pairs over them, read 9.5 to 12.4 mV (26.9 mV in S9 on T4b).
- The top's output port buffers: 22 pins over the slew limit at SS (S15), on port nets that
  run over the slices.
- The top's routing and lvs checks passed when run alone on T4b (S10, S11), and its drc
  check has not finished on any top. No whole signoff run of the top has finished, since
  both whole runs (S4) were killed for memory (rows starting with 'tool:'), and `make
  signoff` has not been run in one piece.
- Flat timing (F2, on R8 and T4b) and the slice port budgets in `doc/slice_budgets.rst` have
  not been redone on T7, and the slice's constraints have not been changed to those budgets.
- RTL freeze, which fixes the outline, is not declared.
