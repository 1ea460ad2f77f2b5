# Quartzite-GXB

Quartzite-GXB is the offset-load gather crossbar of a 400G capture filter, in ASAP7 at
850 MHz. Packets from the parser are written as a ring into a 64 KB segment buffer of
16 banks, and eight filter engines read them back with tagged loads of 1, 2 or 4 bytes at
byte offsets within a packet. The design has one top level, `gxb_top`, and four copies of
one hardened partition, `gxb_slice`, each holding four banks with their arbiters, replay
queues and a byte-sliced return crossbar.

![gxb_top routed (run T2)](doc/gxb_top_routed_small.png)

The routed top of run T2, drawn by `flow/layout_image.py` from its final DEF: four
162 x 99.9 um slices in two rows around the spine, the upper row flipped, the two descriptor
regfiles at the spine's west end.

## Targets and results

Both levels have reached GDS and have had a whole `signoff run`: the slice from runs R6 and
R7 (signoff runs S3 and S6) and the top from run T2 (S4), all routed but without their timing
ECO. The top's run did not finish (see `signoff/pending`). Neither level is signed off. The
failing checks are listed in `signoff/pending`. Figures name the run in `runs/runs.rst` that
gave them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1,176 ps | slice -22.3 ps after its timing ECO (-69.7 ps without), top -85.7 ps, routed and extracted; flat -156.7 ps (on R6's slice) | R7E, R7, T2, F1 |
| Hold at SS and FF | 8 ps uncertainty | slice +23.7 ps at SS and +4.0 ps at FF after its ECO (-5.4 and -9.9 ps without); top -38.6 ps at SS and -31.0 ps at FF; flat -52.1 ps at SS (on R6's slice) | R7E, R7, T2, F1 |
| Routing markers | none | slice 181 after ten passes; top none after six | R7, T2 |
| Signoff, slice | `SIGNOFF PASS` | FAIL: 21 checks pass; routing, lvs, slack, electrical and ir fail; drc passes, and failed only on its pending row, since removed | S6 |
| Signoff, top | `SIGNOFF PASS` | not finished: signoff's own process was killed for memory twice; of the checks that ran, slack, electrical and ir fail and the rest pass | S4 |
| Loads per cycle, workload | at least 8 | 8.000 | B2 |
| Ingress beats per cycle, workload | at least 1 | 1.000 | B2 |
| Load latency without conflicts | at most 10 cycles | 9 | B2 |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 100% and 98.1% | C1 |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 19, top 28 and 19 | M4 |
| Arbitration loop slack for the ECO | at least 100 ps | +373 ps register to register (before the outline change) | P2 |
| Slice utilization, routed | 56% | 40.4% (4,233 um2 of cells, fill aside), so `scripts/check_layout.tcl` fails | R7 |
| Channels between slices | at most 12 um | 10.04 um | T2 |
| SLVT share | at most 35% of cells | 0% | R7, T2 |
| Slice cells (planned 24,000) | | 27,673 routed | R7 |
| Top cells of its own (planned 34,000 in the limits) | 1.5 x planned | 53,490 synthesized, signoff size check passed | S1 |
| Scan chains | about 1,000 flops | slice 4 x 1,093 or 1,094; top 16 x 1,093 or 1,094 through the slices, 11 x 949 to 951, and 67 on `pclk`; scan shift passed on the final netlists of R7 and T2 | R7, T2 |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.531%; top 10.1% on VDD and 21.4% on VSS, with bumps over the whole die | S6, S5 |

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
| `doc/` | the plan, the interface specification, the review table and the engine pin order |
| `runs/` | the run table, run records, report excerpts and layout pictures |

## Status

Closed: the specification, the protocol models, the RTL of both levels, the top testbench
with its workload figures, coverage and mutants at both levels (in CI), the flow from
synthesis to GDS at both levels, and a whole signoff run at each level.

Open (each failing signoff check has its row in `signoff/pending`):
- Timing at both levels. The databases of the whole signoff runs are the routed ones without
  the timing ECO (R7's by `make FINAL_FROM=routed`, S6): the slice there reads -69.7 ps of
  setup at SS on its `req_*` inputs into the banks' `new_leader` registers and -9.9 ps of
  hold at FF. R7's ECO, routed outside make with every wire destroyed (260 markers), reads
  -22.3 ps of setup at SS with every hold item passing, and 71 slew pins at SS (R7E, S7,
  slack and electrical only). The top's ECO has not been routed (T2). Flat timing across
  both levels read -156.7 ps on the `req_*` paths (F1, on R6), so the slice budgets need to
  be derived again.
- The slice's 181 routing markers (R7), 133 of them M4 shorts on the SRAM row, where signal
  wires run inside SRAM outlines; they short 10 nets in LVS (S6). Ordering the scan chains by
  clock branch took R6's 2,030 markers, 1,407 of them in the north-east corner, to these.
- The slice's slew misses (558 pins at SS, most on the scan enable tree), its missing port
  buffers on two scan inputs (mended in the flow, not yet in a routed run), and its IR drop
  of 0.531% against 0.5% under the north pins, where its grid has no M4 straps.
- The slice's routed utilization is 40.4% where the plan asks for 56%. The taller, wider
  outline was needed to route (runs R1 to R4). RTL freeze, which fixes the outline, is not
  declared.
- The top's IR drop (10.1% VDD, 21.4% VSS in S5). Its worst rows met no M5 strap, which the
  flow mends from run T3 on; T3 has not yet been routed and measured. The 1.6 um M8 and M9
  straps, at signoff's 0.4 ohm per square, are by estimate a second cause, not yet mended.
- The top's routing, drc and lvs checks have not finished: signoff's own process grew to
  46 GB and was killed by the kernel in both whole runs (rows starting with 'tool:').
- The top was built on slice views from R5 and signed off with those from R6, outside make
  at 6 threads (T2). `make signoff` rebuilds both levels in order at 8 threads, which has not
  been run in one piece.
- `scripts/flat_timing.sh` now picks each corner's SPEF of a signoff run; its bad-input test
  was not run again after that change.
