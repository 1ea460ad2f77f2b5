# Quartzite-GXB

Quartzite-GXB is the offset-load gather crossbar of a 400G capture filter, in ASAP7 at
850 MHz. Packets from the parser are written as a ring into a 64 KB segment buffer of
16 banks, and eight filter engines read them back with tagged loads of 1, 2 or 4 bytes at
byte offsets within a packet. The design has one top level, `gxb_top`, and four copies of
one hardened partition, `gxb_slice`, each holding four banks with their arbiters, replay
queues and a byte-sliced return crossbar.

![gxb_top after detailed placement (run P5)](doc/gxb_top_placed_small.png)

The top after detailed placement: four slices in two rows around the spine, the upper row
flipped, the two descriptor regfiles at the spine's west end.

## Targets and results

This is the trial netlist: both levels are placed, none is routed or signed off. Figures
name the run in `runs/runs.rst` that gave them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1,176 ps | slice +34.9 ps, top -61.3 ps WNS at placement | P4, P5 |
| Hold at SS (ideal clocks) | 8 ps uncertainty | slice +11.4 ps, top +11.6 ps | P4, P5 |
| Hold at FF | 8 ps uncertainty | not run yet | |
| Loads per cycle, workload | at least 8 | 8.000 | B1 |
| Ingress beats per cycle, workload | at least 1 | 1.000 | B1 |
| Load latency without conflicts | at most 10 cycles | 9 | B1 |
| Arbitration loop slack for the ECO | at least 100 ps | +373 ps register to register | P2 |
| Slice utilization, routed | 56% | 48.3% placed (before tree, repair and routing) | P4 |
| Channels between slices | at most 12 um | 10 um | P5 |
| SLVT share | at most 35% of cells | 0% | P4, P5 |
| Slice cells (planned 24,000) | | 26,538 synthesized, Q = 6 | P4 |
| Top cells of its own (planned 34,000 in the limits) | 1.5 x planned | 53,249 synthesized | P5 |
| Static IR drop | 0.5% slice, 1.5% top | not run yet | |

## Using the repository

You need the installed tools of this machine: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off.
Only a `SIGNOFF PASS` of `signoff run` is signed off. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels with mutants, the slice flow to placement, the early checks of both levels and the floorplan check |
| `make bench` | the twelve runs of the top testbench on the RTL |
| `make model` | the Murphi models of the protocol (outside CI) |
| `make all-placed` | both levels through detailed placement, slice first, with the slice views |
| `make place LEVEL=gxb_slice` | one level through detailed placement |

`build/` holds every output. Each flow stage writes its database there and reruns when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top testbench and its reference model, unit benches, the slice bench and the macro models |
| `model/` | the Murphi models |
| `constraints/` | the SDC of each level, with the mode chosen by `SDC_MODE` |
| `flow/` | one Tcl script per stage and the settings of each level |
| `signoff/` | the sign-off configurations and the locked limits |
| `scripts/`, `tests/` | the floorplan check and its damaged-input test, the landing checks |
| `doc/` | the plan, the interface specification, the review table and the engine pin order |
| `runs/` | the run table, run records, report excerpts and layout pictures |

## Status

Closed: the specification, the protocol models, the RTL of both levels, the top testbench
with its workload figures, placement of both levels at the real clock and the landing
checks.

Open:
- The top misses placed setup by 61.3 ps in the front end (run P5); the flow has no timing
  repair yet.
- Mutants pass at both levels (runs M1, M3), but their survivors still need better tests.
- Scan stitching, the clock trees, routing, GDS, the slice budgets from flat timing, the
  whole sign-off runs, coverage and RTL freeze come next.
- The slice's outline is 155 x 90.18 um, 1.72 to 1, since the synthesized slice is larger
  than planned. The top is 324 x 236.52 um.
- The slice's M4 straps are left out of its power grid (pdngen stopped on them), so the
  slice grid is M1 and M2 rails with M5 straps.
