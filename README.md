# Quartzite-GXB

Quartzite-GXB is the offset-load gather crossbar of a 400G capture filter, in ASAP7 at
850 MHz. Packets from the parser are written as a ring into a 64 KB segment buffer of
16 banks, and eight filter engines read them back with tagged loads of 1, 2 or 4 bytes at
byte offsets within a packet. The design has one top level, `gxb_top`, and four copies of
one hardened partition, `gxb_slice`, each holding four banks with their arbiters, replay
queues and a byte-sliced return crossbar.

![gxb_top after detailed placement (run T1)](doc/gxb_top_placed_small.png)

The top after detailed placement: four 162 x 99.9 um slices in two rows around the spine,
the upper row flipped, the two descriptor regfiles at the spine's west end.

## Targets and results

The slice has reached GDS once, routed but not yet through its timing ECO, and the top
through global routing. No level has had a signoff run, so the design is not signed off.
Figures name the run in `runs/runs.rst` that gave them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1,176 ps | slice -73.5 ps routed and extracted; top -39.5 ps at global route | R5, T1 |
| Hold at FF | 8 ps uncertainty | slice -10.9 ps routed and extracted; top -36.3 ps at global route | R5, T1 |
| Routing markers | none | slice 1,214 after ten passes of detailed routing | R5 |
| Loads per cycle, workload | at least 8 | 8.000 | B2 |
| Ingress beats per cycle, workload | at least 1 | 1.000 | B2 |
| Load latency without conflicts | at most 10 cycles | 9 | B2 |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 100% and 98.1% | C1 |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 19, top 28 and 19 | M4 |
| Arbitration loop slack for the ECO | at least 100 ps | +373 ps register to register (before the outline change) | P2 |
| Slice utilization, routed | 56% | 42.1% (4,414 um2 of cells, fill aside) | R5 |
| Channels between slices | at most 12 um | 10.04 um | T1 |
| SLVT share | at most 35% of cells | 0% | R5, T1 |
| Slice cells (planned 24,000) | | 30,450 routed | R5 |
| Top cells of its own (planned 34,000 in the limits) | 1.5 x planned | 53,490 synthesized, signoff size check passed | S1 |
| Scan chains | about 1,000 flops | slice 4 x 1,093, top 23 x 1,207 to 1,217 and 67 | R5, T1 |
| Static IR drop | 0.5% slice, 1.5% top | not run yet | |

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
with its workload figures, coverage and mutants at both levels (in CI), and the flow from
synthesis to GDS, which the slice has been taken through once.

Open:
- The slice misses setup by 73.5 ps and hold by 10.9 ps routed (run R5). The worst path is
  the `rst_n` input into a read clock gate's enable, which the tree clocks about 150 ps
  early. The timing ECO on the routed database has not finished a run.
- The slice's detailed route leaves 1,214 markers after ten passes, at the top edge of the
  SRAM row and the channels' mouths (run R5).
- The top's detailed route, ECO, fill and GDS, on views of the routed slice (run T1 stopped
  at global route, -39.5 ps setup and -36.3 ps hold there).
- The whole signoff runs, flat timing, the slice budgets from flat timing, the scan shift
  through the final netlists and the IR split have not run, so nothing is listed in
  `signoff/pending` yet.
- The slice's routed utilization is 42.1% where the plan asks for 56%. The taller, wider
  outline was needed to route (runs R1 to R4).
- The top's chains hold about 1,210 flops where the plan asks for about 1,000, since 24
  ports carry 27,900 flops.
- The slice's M4 straps are left out of its power grid (pdngen stopped on them), so the
  slice grid is M1 and M2 rails with M5 straps.
- RTL freeze is not declared.
