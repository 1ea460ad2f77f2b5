The top on R16's views: the M7 columns and the regfile's pin edge (T9)
======================================================================

T9 is the first top run in the main flow on R16's slice views, with ``make LEVEL=gxb_top gds``
at 8 threads. Before it, T8b's global routes (``runs/top_port_buffers.rst``) were read again
in a scratch session on T8b's repaired placement, to find the causes of its detour on
``eng_req_valid[3]`` and of its 65 markers.

The detour on eng_req_valid[3]
------------------------------

The port's pin stands at x = 145.86 um, 1.5 um clear of the nearest M7 strap over the slice
(143.20 to 144.36 um), so a strap does not cover its column. Its global route nevertheless
drops from the pin to M3 in the top row of global cells, runs along the die edge on M2 to the
channel at x = 168 um and down it, then back west in the spine to its buffer at x = 145.7 um:
64 guides. Over the upper slices the guides on M7 stood at one to three a column of global
cells around that pin, and none in the strap columns: with the top's routing adjustment of
0.25 and the straps taking about a quarter of the columns there, the free columns were full of
the engine ports' own straight wires (2.2 pins to a 0.57 um column at the 0.256 um pin pitch).
The same global route with an M7 adjustment of 0.1, everything else as T8b, took the port
straight down on M7 (9 guides), and its total overflow fell from 2,094 to 1,573 (2,094 to
1,437 at 0). M7 carried 8.6% of its tracks in T8b. The top now sets M7's adjustment to 0.1 in
``flow/config/gxb_top.tcl``. The timing ECO's incremental global route keeps the level's single
adjustment, and routes only the nets that the ECO changes, which the engine ports are not.

The markers at u_regfile1
-------------------------

64 of T8b's 65 markers after ten passes lay between x = 89.6 and 94.0 um, y = 113 and 137 um:
shorts and spacing on M6 and M2 to M4 over the east edge of ``u_desc_table.u_regfile1``, the
regfile's pin edge (210 signal pins on M4 along 33.6 um). The spine's cells were placed up to
the 0.5 um halo there, and 1,079 of the 1,313 global cells that its congestion report lists
over capacity (the report written after the repair's incremental route) lay between x = 80
and 100 um. The floorplan now keeps placement off a 3 um strip beside each regfile's pin edge
(``regfile_pin_strip``, a soft blockage, so that repair may still legalize a buffer there).

T9's global route
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T8b (R14's views)
     - T9 (R16's views)
   * - Total overflow
     - 2,094
     - 1,633
   * - M6, M4, M2 overflow
     - 1,077, 761, 215
     - 950, 479, 185
   * - Global cells over capacity after the repair, all and within x = 80 to 100 um
     - 1,313 and 1,079
     - 1,075 and 855
   * - Setup before and after the repair on global routes (ps)
     - -49.1, +6.6
     - -58.2, -23.1
   * - Hold at FF before and after (ps)
     - -24.8, -7.0
     - -38.7, +4.6
   * - Pins over the slew limit after the repair
     - 2
     - 4, up to 346.5 ps

The overflow that remains at u_regfile1 lies over the regfile itself, between x = 84 and
94 um, and is horizontal: the regfile's obstruction leaves only M6 to the nets that cross the
spine there, over 34 of its 52 um, and the supply stacks from M5 to M8 over the regfile take
M6 tracks in bands. T7d had its two regfiles side by side at the spine's west end, where
fewer nets cross; the regfile supply of ``runs/top_grid.rst`` moved u_regfile1 into the
second bump gap, at x = 90 um, for its drop.

T9 routed
---------

Detailed routing took 73 minutes at 8 threads and left 24 markers after ten passes (T8b: 65),
all but one between x = 92 and 98 um and y = 110 and 133 um: on M6 over the regfile's pin edge
and on M2 to M4 round its south-east corner, where the pins' wires turn down into the spine's
lower part (``excerpts/gxb_top_routed_T9.rpt``; the global route in ``excerpts/gxb_top_route_T9.rpt``). The routed wires read -21.4 ps of setup at SS
and +2.5 ps of hold at FF in flow mode, with 64 pins over the slew limit, against T8b's
-23.1 ps, -10.1 ps and 44.

The first timing ECO round resized 156 cells for setup and 202 for hold, and added 39 buffers
for slew, with 241 new cells and 676 nets to route in all; on its estimate it read +30.3 ps
of setup and +8.0 ps of hold. Its route, which draws every wire again, ran all ten passes in
58 minutes and left 23 markers, and the session then ended with status 1 right after the
router's post processing, with nothing more in its log and no database written. The stage was
started again by hand with the same command and thread count, its output kept this time.

Final after one ECO round, and its signoff run S22
--------------------------------------------------

The second timing ECO round read the first round's routed wires at +27.3 ps of setup and
+7.2 ps of hold, with 52 pins over the slew limit, and its repair added 22 cells, so its route
would have drawn every wire again for another hour. It was stopped, and the final database,
report, GDS and picture were made from the first round's database with the commands of the
make rules (``FINAL_FROM=eco`` on make's command line also moves the slice's final stage, and
one such start rewrote the slice's final DEF and netlist from R16's first-round database
before it was stopped; the slice's final stage was then run again from R16's third round,
which wrote a final database identical to R16's, byte for byte). The picture is
``images/gxb_top_final_T9.png``.

``signoff run`` whole on that database (S22, 4 jobs, 68 minutes) gives ``SIGNOFF FAIL``, with
22 checks passed: slack passes in every mode and corner (setup +27.3 ps, hold +7.2 ps); ir is
open on VSS alone and electrical on 52 slew pins; routing, drc and lvs fail on the markers that
the route left at the regfiles' pin edges (drc reads 2 bends and 2 spacing misses on M6 at
u_regfile1's supply stacks, in the 177 of 884 windows that it drew); clocks fails on 3 of 10,523
clock pins over the 60 ps clock slew limit at TT, the worst ``issue_data[14]_reg/CLK`` at
78.2 ps; and levels is open, since the slice's own run S21 is ``SIGNOFF OPEN``. The misses are
now rows in ``signoff/pending`` too (``excerpts/gxb_top_signoff_S22.rpt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - T7d (S19)
     - T9 (S22)
   * - Static drop, VDD and VSS
     - 2.25%, 2.14%
     - 1.40% (9.8 mV), 1.53% (10.7 mV)
   * - Worst VSS point
     - the slices' supply terminals, 15.7 mV
     - the spine's top rows at x = 94.8 to 96 um, beside u_regfile1's pin edge, 10.7 mV
   * - Slices' terminals, worst VDD and VSS
     - 15.7 mV
     - 8.9 mV (u_slice2), 7.4 mV (u_slice1)
   * - Regfiles, worst VSS
     - 11.1 mV
     - 8.9 mV (u_regfile1)
   * - Pins over the slew limit at SS
     - 1
     - 52
   * - Routing markers at signoff
     - none
     - 23, 5 of them shorts
   * - Clock pins over 60 ps of slew at TT
     - none
     - 3, up to 78.2 ps

The slices and the regfiles now meet the top's share of the drop; what misses is a row end.
The rails of the spine's top rows start at x = 94.7 um, east of u_regfile1, and the nearest
M5 strap pair east of the regfile stands at x = 98.24 um (read from T9's final database), so
the rows' west ends feed along M1 and M2 from there. The keep-out strip beside the pin edge is soft, and the
regfiles' clock buffers (``sram_clock_leaf_2`` and ``_3``) were legalized into it, at the
worst point. An M5 pair inside the strip, where no cell stands, would feed those row ends;
it was not tried. The sum with the slice's share (S21: 0.34% VDD, 0.37% VSS) is 1.74% and
1.90%, under the 2% in all; ``scripts/ir_split.tcl`` on S21 and S22 reads 1.897% and passes.

Flat timing on R16 and T9 (F8, ``excerpts/flat_timing_F8.rpt``) passes in all four sessions:
func setup +24.9 ps at SS, hold +4.2 ps at SS and +3.4 ps at FF in both modes, scan_shift setup
+569.6 ps. F7's miss from ``scan_in[14]`` into a slice scan input is gone with the wire-length
repair. The scan shift of the top's 28 chains passes on T9's netlist, and the top's layout
checks pass (O5, ``excerpts/own_scripts_O5.rpt``).
