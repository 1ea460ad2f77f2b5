The router's patches, the ECO's rounds in sessions of their own, and T11
=========================================================================

This record covers T10's whole signoff run S25, two trials of an incremental detailed route
outside make (I1, I2), the cause of the ECO slice's Min_Area and corner spacing markers, the
ECO run A10 on R16 with its signoff run S26, hand-off views H3 and flat timing with the top
(F10), and the top's run T11 on R16's views.

S25: T10's whole signoff run
----------------------------

``signoff run signoff/gxb_top.toml -j 4 --record`` in a folder of its own on T10's final
database took 75 minutes and gives ``SIGNOFF FAIL`` with 24 checks passed
(``excerpts/gxb_top_signoff_S25.rpt``). The static drop passes at 1.32% VDD and 1.44% VSS
(9.25 and 10.1 mV, both at a clock buffer of the spine's top row near ``u_regfile1``), so ir
fails only because its pending row from T9 matches nothing, and the row is removed; with the
slice's S21 the IR split reads 1.808% in all (O7, ``excerpts/own_scripts_O7.rpt``). Slack,
electrical, clocks, gate simulation, the bench, equivalence and mutants pass. Routing reads
12,677 corner spacing markers on M2 to M7, 22 end-of-line keep-outs, 7 metal spacings (two of
them the M3 markers to VSS below ``u_regfile0`` that T10's second timing ECO route left) and 3
end-of-line spacings on M4, with the note that no wire has a patch. Drc reads the same kinds
in the GDS on 177 of 884 windows (38,688 V1 enclosures by M2, 6,432 corner spacings on M2 and
M3), and drc and lvs both find 9 database wires on M2 missing from the GDS. Levels is open on
the slice's own ``SIGNOFF OPEN``.

The patches that extraction drops
---------------------------------

signoff's note names the cause: ``extract_parasitics`` drops the router's patches (the short
``RECT`` pieces that mend minimum area and corner spacing) from the session's database, so a
database must be written before its wires are extracted. R16's final DEF holds 62,520
patches; A9's first routed ECO database, written right after its route, 70,720; A6's final
ECO database none, since the ECO stage wrote it after the last round's timing in the same
session; and T10's final none, since its third timing ECO round, which changed nothing, wrote
its database after extracting the wires. ``drt::check_drc`` on a 15 x 16 um box of A6's ECO
database read 46,352 markers, where R16's final read 12 on the same box. This is what S23's
14,544 Min_Area and 9,989 corner spacing markers on the ECO slice were.

The timing ECO round that changes nothing now keeps its input file as it is, and the ECO
stage writes each routed database before it times the wires. Its two repair rounds on the
routed wires became stages of their own, ``flow/eco_age_repair.tcl`` and
``flow/eco_age_reroute.tcl`` (make's ``eco_age_repair1``, ``eco_age_reroute1``,
``eco_age_repair2`` and ``eco_age_reroute2``), with the shared procedures in
``flow/eco_age_wires.tcl``.

I1 and I2: an incremental route tried again
-------------------------------------------

Each timing ECO round routes every wire again, about 27 minutes on the slice and 76 on the
top, which makes a whole ``make signoff`` longer than a working session. Two trials outside
make, on R16's first timing ECO round (``eco_repaired.odb``: 1,725 nets without wires), at 8
threads:

* I1 held every routed net for the route as a special net (its wires copied into special
  wires, 27,752 nets and 794,704 shapes in 9 s; its guides set aside, since the router reads
  the guides of special nets too and stopped on them with DRT-0218). The route fell from 2,724
  markers to 131 in ten passes (102 of them M2 shorts between new and held nets) in about 14
  minutes, and then segfaulted while writing its access points
  (``drt::io::Writer::updateDbAccessPoints``).
* I2 kept the routed nets' wires as ordinary wires and took their guides away, so that only
  the 1,725 nets would be routed. The route stopped about 8 minutes in with
  ``checkConnectivity break, net rsp_tag[20]`` and a segfault.

The full route of the same database took 25.7 minutes with no marker left (R16), so the
rounds still route every wire again.

A10: the replay-age ECO with its databases written before extraction
--------------------------------------------------------------------

A10 ran ``make eco-slice`` at 8 threads on R16, with the stage as A6's and three changes:
each routed database is written before its wires are timed; the two repair rounds on the
routed wires run as stages of their own; and a new register takes the nearest leaf that
clocks frozen registers, and a new clock gate the nearest leaf of frozen clock gates. A6 had
clocked ``pick_engines[0]``, ``[1]`` and ``[6]`` of bank 0 from ``clknet_leaf_3_clk`` and
``clknet_leaf_4_clk``, leaves of four clock gates and a buffer a level up the tree, which S23
read 145 ps before the mean of the port registers. It took 3 h 22 min
(``excerpts/gxb_slice_eco_A10.rpt``):

==========================  =========  ===============  ================  ===================
Database                    Route      Setup at SS      Hold at FF        Slew pins, markers
==========================  =========  ===============  ================  ===================
First route                 62 min     -34.0 ps         -3.1 ps           34, 1
After repair round 1        52 min     -10.7 ps         +13.5 ps          9, 0
After repair round 2        65 min     -26.7 ps         +13.4 ps          9, 2
==========================  =========  ===============  ================  ===================

Round 1 added 150 cells (37 threshold swaps; 11 resizes of frozen cells undone), round 2 40
cells. As in A6, each round's repair estimate read about +40 ps of setup and its new route of
every wire took 30 to 50 ps of it back, so the second round ended worse than the first. The
final database reads -29.0 ps of setup at SS (TNS -90.4 ps), +14.1 ps of hold at FF, 31,642
cells, 4,681.0 um2 of standard cells (44.7%) and 406 SLVT cells (1.3%); its DEF holds 70,501
patches, and its outline and every pin are identical to R16's (``scripts/compare_def.py``).
The arbitration loop reads +58.2 ps register to register (``new_row[70]`` of bank 0 into
``grant_queue[4]`` of bank 1) and +184.7 ps into the SRAM inputs (A6: +87.0 and +234.9 ps).
Picture: ``images/gxb_slice_eco_final_A10.png``.

S26: the ECO level's signoff run on A10
---------------------------------------

``signoff run signoff/gxb_slice_eco.toml -j 6 --record`` took 17 minutes and gives
``SIGNOFF FAIL`` with 22 checks passed (``excerpts/gxb_slice_eco_signoff_S26.rpt``). The
frozen table passes all 15 items again. The clocks check passes every item, the port skew
included, and fails only because the pending row from S23 matches nothing, so that row is
removed. Routing now reads 2 markers, both on M4 at x = 55.744 um (a short of VDD with
``eco_age_net_4793`` and a VDD spacing to ``net6426``), which the last route left; drc reads
the same 2 in the GDS and nothing missing from it; lvs the short. S23's thousands of Min_Area
and corner spacing markers are gone. Open as before: setup -29.3 ps at SS in func on 4
endpoints, from ``rst_n`` into bank 1's entry clock gates, through ``place4852``, which drives
71 loads with 125 ps of slew where R16's drove 17, since the new registers' resets hang on it;
and 9 pins over the slew limit, the worst ``_44317_/A1`` at 351.3 ps (S23: 472.4 ps), on
frozen nets that the route draws again. Signoff reads 4,613.5 um2 of cells and 363,700 um of
wire (S21 on R16: 4,243.7 um2 and 338,935.7 um).

F10: the top timed flat with the ECO slice
------------------------------------------

``scripts/flat_timing.sh`` with A10's final netlist and SPEF in each slice's place and T10's
top (``make signoff``'s ``flat_timing_eco`` step, run alone into
``build/checks/flat_timing_eco``) took 17 minutes (``excerpts/flat_timing_F10.rpt``). Three
of four sessions pass: hold reads +11.2 ps at SS and +6.9 ps at FF in both modes (F9 with
R16's slices: -1.6 and -0.9 ps), and scan shift's setup +539.1 ps. Func at SS fails setup by
18.2 ps on 7 endpoints (-56.5 ps in all), from the top's ``slice_rst_n_q_reg`` into the ECO
slice's entry clock gates: the same path that the ECO level misses alone (S26, -29.3 ps
against the ``rst_n`` budget), and that F9 missed by 1.9 ps with R16. So the top's sign-off
does not hold with the ECO slice on this path; every other boundary path does.

T11: the top with its regfile pairs' rail stacks dropped and wider margins
--------------------------------------------------------------------------

T11 is the top in the main flow on R16's views (``make LEVEL=gxb_top gds`` at 8 threads) with
four changes from T10, each from a figure of T10:

* The seven M5 pairs added over each regfile keep their stacks to the rails only over the
  regfile's height (``pdn_trim_regfile_pairs`` in ``flow/pdn_gxb_top.tcl``, run by
  ``flow/pdn.tcl`` after pdngen): 23 pairs, 6,120 cuts and landings from M2 to M5 dropped in
  the spine's rows above and below the regfiles, where T10's second ECO route left its 3
  markers. The pairs themselves and their stacks to M8 stay. Cutting the pairs back as well
  left rail pieces beside ``u_regfile0`` without a supply path (PSM-0069 at detailed
  placement, in a first start), and a grid of each regfile's own took the spine's pairs off
  the regfile and left the rows above it without a VSS strap (PDN-0179); neither is kept.
* Setup margin 20 ps (T10: 10) and hold margin 10 ps (5) in the repairs before the route, and
  12 ps (8) of hold margin in the timing ECO rounds, for F9's flat misses of 1.9 ps of setup
  and 0.9 ps of hold at FF on paths that the top alone read at +7.3 ps and +1.6 ps.
* 20% of slew margin in the timing ECO rounds' slew repair (10%), since T10's first round
  left 6 pins over the limit once routed, which took its second round.

Its first start was stopped in detailed routing by the kernel's memory limit (the route at
24.7 GB beside A10's route and S25); the stage was started again from its global route.

====================================  =======================  =======================
Figure                                T10                      T11
====================================  =======================  =======================
Global route overflow                 811                      872
After the repair on global routes     -4.1 ps, -13.6 ps hold   +19.6 ps, +3.4 ps hold
Slew pins after that repair           14                       11 (489 ps at worst)
Detailed route                        70.5 min, 0 markers      71 min, 3 markers
Routed, before the first ECO round    -36.9 ps, -14.5 ps       -18.8 ps, +1.3 ps
First round: cells added              258                      561 (68 slew buffers, 493 hold buffers)
First round's estimate                +30.1 ps, +8.0 ps        +10.0 ps, +12.0 ps
First round's route                   76 min, 1 marker         71.5 min, 1 marker
Routed after the first round          +19.4 ps, +6.9 ps        -23.8 ps, +8.1 ps
====================================  =======================  =======================

The repair on global routes again ended with RSZ-0064 after a single hold buffer, though
the hold fell from -18.4 to +6.9 ps (margin 10 ps). T11's 3 route markers lie at the spine's
top edge under ``u_slice2`` (x = 164.0 to 164.3 um, y = 152.3 to 154.2 um: an M4 short and
an M3 spacing to VDD, an M4 spacing to the slice), and its first ECO route's one on M3 to
VSS at x = 179.2 um, y = 138.0 um; none lies at the regfiles. In the first ECO round the hold
repair to 12 ps took the setup estimate from +30.1 ps back to +10.0 ps, and the route left
-23.8 ps, so a second round runs (85 cells added, estimate +30.0 ps setup and +12.0 ps hold).
That round's route had not ended when this record was written; T11 has no final database
in it.
