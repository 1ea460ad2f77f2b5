The threshold swap round (A11, A12, T11's final, T12)
======================================================

This record covers the timing ECO's new last round, which swaps threshold flavours on the
routed wires and routes nothing, its trials on databases kept from R16, A10 and T11, the ECO
run A11 with its signoff run S27, T11's final database with its signoff run S28, the ECO run
A12 with the reset tree's new loads on buffers of their own, and the top's run T12.

Cause
-----

Every timing ECO round that adds or resizes a cell routes every wire again (I1 and I2 in the
record of the router's patches show why), about 27 minutes on the slice, 76 on the top and 52
to 65 on the ECO slice, and each new route took back most of what the round's repair had
estimated: R16's rounds read +30 ps after each repair and -65.4, -46.6 and -5.9 ps on the
wires that followed; A10's read about +40 ps and -34.0, -10.7 and -26.7 ps; T11's first
round read +10.0 ps and -23.8 ps. The rounds are also what makes a whole ``make signoff``
longer than a working session.

The round
---------

The kit's L, R and SL flavours of a cell have the same outline, pins and obstructions in
their LEF and differ only in their threshold layers (RVTN, RVTP and the like), so a cell can
take another flavour with every routed wire left as it is. ``flow/eco_swap.tcl`` is a level's
last timing ECO round: it reads the routed database and the parasitics that
``flow/eco_extract.tcl`` wrote in a session of its own (extraction drops the router's patches
from the session's database), and

* takes the cells of each path below the setup margin (5 ps) to SL, one cell at a time,
  keeping a swap where the path's slack rises and hold stays at or above the level's swap
  hold margin (slice 10 ps, top 5 ps), or where it stood;
* takes the cells of each path below that hold margin one flavour slower (SL to L, L to R),
  keeping a swap where hold rises and setup stays at or above the margin;
* takes the driver of a pin over the slew limit to SL where that brings the pin within it;
* stops unless no cell was added, removed, moved or resized and every net of every cell keeps
  its wires (``flow/eco_swap_check.tcl``; ``tests/eco_swap_damaged.tcl``, in CI, shows the
  check stop on a resize, a move, an added cell and a net without its wires).

A level's ``eco_rounds`` setting gives the repair rounds, each routed again, before it. The
replay-age ECO takes one repair round on its routed wires and then the swap round in place of
its second repair round.

The trials (``excerpts/eco_swap_tests.rpt``, each in a session of its own at 3 or 4 threads):

================================  ==========================  ==========================  ======
Database                          Before (setup, hold, slew)  After (setup, hold, slew)   Swaps
================================  ==========================  ==========================  ======
R16, first routed round           -46.6, +6.9, 0              +5.7, +13.9, 0              9
R16, second routed round          -5.9, +13.1, 19             +11.1, +13.1, 0             3
R16, third routed round           +13.8, +14.1, 0             unchanged (make)            0
A10, first routed repair round    -10.7, +13.5, 9             -1.7, +13.5, 0 (A11, make)  6
T11, routed                       -18.8, +1.3, 15             +6.3, +6.2, 11              20
T11, second routed repair round   +20.8, +9.3, 9              unchanged (make)            0
================================  ==========================  ==========================  ======

Setup and hold are in ps at SS and FF, slew is the count of pins over the limit. On R16 one
repair round and the swap round give what three rounds gave (+13.1 ps and +14.1 ps), and two
rounds give more setup; the A10 round's three misses are on the reset's path into bank 1's
entry clock gates, whose seven cells were SL already (below). At the top the pins over the
slew limit stay: they sit behind drivers whose own flavour does not bring them within the
limit.

The resizer's swap drops wires
------------------------------

The round's first form called the resizer's threshold swap (``repair_timing -sequence
vt_swap``), which needs the incremental global router (without it the session segfaulted in
``GlobalRouter::addDirtyNet``). The router routes the nets of each swapped cell again on
global routes and drops their wires. A11's first database, made so, lacked the wires of 9
nets of its 4 swapped cells, which the first try of signoff run S27, stopped after its lvs
check, found open (``net2757``: ``place2758/Y`` does not reach ``_30068_/A``, and 8 more). The
same session timed those nets on global routes and read +5.4 ps where the swaps, applied to
the routed database and timed on its extracted wires, read -1.7 ps. The round now swaps by a
plain master swap, which keeps the wires and the extracted parasitics, and checks every net.

A11 and S27: the ECO with one routed repair round
-------------------------------------------------

A11 is A10's ECO with the new chain from A10's first routed repair round
(``eco_age_routed1.odb``, 0 route markers), ``make eco-slice`` at 8 threads: the swap round
(6 swaps: 4 for setup, 2 slew drivers), fill, GDS and the DEF comparison (outline and all 655
pins identical to R16's). Its final report reads -0.1 ps of setup at SS (TNS -0.1 ps), +13.5
ps of hold at FF, no pin over a limit, 31,602 cells and 4,676.2 um2 (44.6%), 387 SL cells.
The arbitration loop reads +53.2 ps register to register and +182.7 ps into the SRAM inputs
(``scripts/arbitration_loop.tcl``; A10: +58.2 and +184.7 ps).

Signoff run S27 (``signoff run signoff/gxb_slice_eco.toml -j 6``, 16 minutes,
``excerpts/gxb_slice_eco_signoff_S27.rpt``) gives ``SIGNOFF FAIL`` with 23 checks passed.
Routing, drc, lvs and electrical fail only because their pending rows match nothing (no
marker, no short, no pin over a limit), so those rows go; slack is open at -3.1 ps on the
reset's path into bank 1's entry clock gates (1 of 9,530 endpoints), the goals check on the
die area as at the slice, and record fails on the setup figure recorded from S26. The frozen
table passes 15 of 15 and the clocks check passes.

T11's final and S28
-------------------

T11's final database comes from its second routed repair round through the swap round, which
changed nothing (``make LEVEL=gxb_top gds`` at 8 threads, by the top's settings of that time,
``eco_rounds`` 2): +27.7 ps of setup at SS, +9.3 ps of hold at FF, 58,295 cells and
9,344.9 um2 (45.4%), and 9 pins over the slew limit. Signoff run S28 (``-j 4``,
``excerpts/gxb_top_signoff_S28.rpt``) was stopped 45 minutes in, during its drc check, to
free memory for the routes of T12 and A12, so drc, mutants, levels, goals and record did not
run. It passes slack (42 of 42), clocks, ir, gate simulation and the bench; electrical fails
on the 9 pins (``hold16626/A`` at 643.5 ps at SS), and routing and lvs read the second
round's 3 route markers on M4 (two end-of-line keep-outs at x = 34.18 um beside
``u_regfile0``, and a short of VSS with ``rsp_data3[20]`` at 164.04 153.62 um, the spine's
top edge under the channel between the upper slices). The thousands of markers of S25 are
gone, since T11's wires keep the router's patches, and so are S25's 9 wires missing from the
GDS.

The 9 pins are on nets into the channel between the upper slices that the second round's
route took up to M7 and back: ``net281``, from the port buffer of ``eng_req_offset[50]`` at
the spine's top edge to three AO21 gates 55 um up the channel, runs 335 um (11.5 um on M2,
12.8 on M3, 11.5 on M4, 84.6 on M5, 114.5 on M6, 100.7 on M7) for 71 um between its pins,
with 58 fF of wire. A larger driver takes its worst pin only from 644 to 533 ps (BUFx16f):
the wire's resistance sets the slew. T11's route alone left 15 pins up to 17% over the limit
and none of these; the first round's 493 hold buffers and 68 slew buffers and its route left
30.

A12: the reset tree's new loads on buffers of their own
-------------------------------------------------------

S26 and S27 miss setup on the same frozen path, ``rst_n`` into bank 1's entry clock gates,
since the new registers' reset logic hangs on the nearest nets of the reset's buffer tree
(R16's ``place4852`` went from 17 loads to 71). A12 gave those loads buffers of their own:
each new load of the reset's tree that would join a tree net took a new buffer beside that
net's driver, driven from the driver's input, so that the frozen buffer kept its frozen loads
(453 new loads on 13 new buffers). It ran ``make eco-slice`` at 8 threads in a build folder
of its own on R16 (``BUILD=/var/cache/gxb/b12``, the frozen slice linked in), beside T12.

The reset's path was mended: on A12's first route the endpoint that S27 missed reads
+75.2 ps. But the route of the changed placement left more frozen nets over the slew limit:
the first route read -45.9 ps of setup, -5.5 ps of hold and 82 slew pins (A10: -34.0, -3.1
and 34); after the repair round's route (66 minutes, beside T12's route) +0.5 ps, +11.5 ps and
53 pins; and the swap round took setup to +7.6 ps and left 45 pins, the worst
``place4614/A`` at 557.5 ps, all on frozen nets. The repair round's route also left 2 markers,
a short of ``gen_bank[3].u_bank.sram_data_high[40]`` with VSS and with the high SRAM's pin at
145.25 11.87 um on M4. Its final report reads +7.6 ps of setup at SS, +11.5 ps of hold at FF,
31,628 cells and 4,681.0 um2, and its loop +61.4 ps register to register and +180.9 ps into
the SRAM inputs. A11's single miss of 3.1 ps stands against A12's 45 slew pins and 2 markers,
so the change was taken back and A11 stays the ECO of record; A12 was not signed off.

T12: the top with no repair round on its routed wires
-----------------------------------------------------

T12 ran ``make LEVEL=gxb_top gds`` at 8 threads on T11's stages up to the repair after the
tree (R16's views), with three changes (``excerpts/gxb_top_routed_T12.rpt``):

* The repair on global routes keeps 25% of the slew limit in hand (15% before) and mends
  again the slews that the changed nets' new global routes break. Its first try read 21 pins
  over the limit after the repair (T11: 11), among them ``net10163`` at 338 ps, which a
  second ``repair_design`` on the new global routes took to 89 ps with one buffer; with the
  second pass no pin is over a limit on the global routes, at +20.4 ps of setup and +4.1 ps of
  hold.
* The route may take 30 passes (10 before): it reached no marker after 12 passes, in
  74 minutes beside A12's route (T11: 3 markers after 10 passes in 68 minutes).
* No repair round follows the route (``eco_rounds`` 0): the routed wires read -13.4 ps of
  setup, +2.5 ps of hold and 3 slew pins, and the swap round takes them on.

With 5 ps of setup margin the swap round gave +6.9 ps at SS and +4.8 ps of hold at FF, and
flat timing of that database with R16 (its func SS session, the first of F11) read -28.5 ps
of setup from the top's ``req_size[4]_reg`` into ``u_slice1``'s and ``u_slice3``'s
``new_leader`` registers (44 endpoints): on that path the top's ``place11551``, a BUFx2,
drives 39.4 fF to two slice pins with 262 ps of slew, and the slice's first cell behind the
pin, a hold buffer, takes 257 ps on that slew, which the slice's timing view reads as less.
The swap round now keeps the top's 20 ps setup margin of the repairs (``eco_swap_margin``):
61 cells to SL, +20.1 ps of setup and +5.1 ps of hold in the round. T12's final database
reads +20.1 ps of setup at SS, +4.8 ps of hold at FF, 57,682 cells and 9,297.2 um2 (45.2%),
194 SL cells, and one pin over the slew limit, ``output1034/A`` at 326.3 ps, behind an INVx1
94 um away that the swap did not bring within the limit
(``images/gxb_top_final_T12.png``).

F11: flat timing of R16 and T12
-------------------------------

``scripts/flat_timing.sh`` on R16's slice and T12's final top (``excerpts/flat_timing_F11.rpt``)
passes hold in both modes at both corners, +3.7 ps at SS and +2.4 ps at FF (F9 on T10: -1.6
and -0.9 ps), and scan_shift setup, and fails func setup at SS by 28.5 ps on 44 endpoints, all
of them ``new_leader`` and ``same_word`` registers of ``u_slice1`` and ``u_slice3`` behind
their ``req_size`` pins, from the top's ``req_size[4]_reg`` (TNS -927.7 ps). The top's 20 ps
swap margin changed none of it (the same worst slack and TNS as with 5 ps), so the round
swapped no cell on those paths, which the top alone therefore reads at 20 ps or more. The slice's timing views give each input pin a scalar setup constraint (449.8 ps for
``req_size[4]`` at SS), written with no driver on the pin, so the top's timing takes no
account of the slew that it delivers; in flat timing the top's ``place11551`` drives 39.4 fF
to the pins of two slices with 262 ps of slew, and the hold buffer behind the pin takes
257 ps on it. Written with a 150 ps transition on the inputs (a trial outside make), the
view's constraint for ``req_size[4]`` reads 490.0 ps, 40.2 ps more. On T12's final database
the top delivers more than 150 ps to 472 of the slices' 1,332 input pins, more than 250 ps
to 94, and 412.0 ps at worst (``u_slice1/req_size[4]``), over the 320 ps limit, which no
check reads: the views give their input pins no transition limit, so the top's electrical
check has none to apply there. A fix at the cause is to write the views at a stated input
transition and to hold the top's nets into the slices to it; OpenSTA takes no
``set_max_transition`` on a pin (STA-0100), so the limit has to come with the views or on
the nets' drivers. Neither was built.

S29: the ECO level on A11
-------------------------

After S27, the pending rows of the ECO level's routing, drc, lvs and electrical went, and its
slack row took S27's figure. ``make eco-slice`` then ran the ECO's swap round again with the
committed script (hold pass and shared checks; the same 6 swaps) and its final stages, and
``signoff run signoff/gxb_slice_eco.toml -j 4 --record`` (24 minutes,
``excerpts/gxb_slice_eco_signoff_S29.rpt``) gives ``SIGNOFF OPEN``: 27 checks pass, among them
frozen (15 of 15), routing, drc, lvs, electrical, clocks and ir, and only slack (-3.1 ps, the
reset's path above) and the die-area goal are open, each on its pending row. As signoff reads
it, the ECO takes the slice's standard cells from 4,243.7 to 4,608.7 um2 (+365.0 um2, +8.6%)
and its wire from 338,935.7 to 363,567 um (+24,631 um, +7.3%).

F12: flat timing with the ECO slice
-----------------------------------

The same script with A11's ECO slice in each slice's place and T12's top
(``build/checks/flat_timing_eco``, ``excerpts/flat_timing_F12.rpt``) passes hold in both modes
at both corners (+14.6 ps at SS, +4.6 ps at FF) and scan_shift setup, and fails func setup at
SS by 2.0 ps on 8 endpoints (TNS -10.1 ps): the ECO slices' own reset path into the entry
clock gates of ``u_slice0`` and ``u_slice2`` (-2.0 ps; the ECO level alone reads -3.1 ps on
it), and the top's ``req_size[4]_reg`` into ``new_leader`` registers of ``u_slice1`` and
``u_slice3`` (-1.6 ps), the start point of F11's worst path, which misses by 28.5 ps with
R16's slices behind the same pins.

S30: the top's whole signoff run on T12
---------------------------------------

``signoff run signoff/gxb_top.toml -j 6 --record`` on T12's final database (50 minutes,
``excerpts/gxb_top_signoff_S30.rpt``) gives ``SIGNOFF FAIL`` with 24 checks passed. Slack
passes every item (+20.1 ps of setup, +4.9 ps of hold), and so do clocks, the static drop
(0.84% VDD and 0.999% VSS at ``clkbuf_7_91__f_clk_regs`` near the spine's east end; S25 on
T10 read 1.32% and 1.44%), gate simulation, the bench, equivalence and mutants. Routing, drc
and lvs fail only because their pending rows from S25 match nothing: no marker, no short and
no wire missing from the GDS; the rows go. Electrical fails on one pin, ``output1034/A`` at
326.3 ps, the port buffer of ``eng_pkt_time[14]``, on the net from an INVx1 94 um north of it
in the channel between the upper slices, which the swap round took to SL without bringing
the pin within the limit; it now has a pending row. Levels fails because the slice's GDS
was written again in this session (its final stage ran again when the swap round joined
the flow, with the same DEF and views), so no run of the slice had judged that file; the
slice's run S31 judges it.

S31, O8, H4 and H5
------------------

The slice's final stage ran again when the swap round joined the flow (the swap round changed
nothing on R16's third routed round), and wrote the same DEF and views and a new GDS file,
which S30's levels check found no run of the slice to have judged. ``signoff run
signoff/gxb_slice.toml -j 6 --record`` on those files (S31, 19 minutes,
``excerpts/gxb_slice_signoff_S31.rpt``) gives ``SIGNOFF OPEN`` with 27 checks passed and the
outline goal open, with the same figures as S21, and ``signoff run signoff/gxb_top.toml --only
levels`` in a folder of its own then reads levels open on the slice's OPEN. The IR split of
S31 and S30 (O8, ``scripts/ir_split.tcl``) reads 0.369% for the slice and 0.999% for the top,
1.368% in all against 2%. ``make handoff-gxb_top handoff-gxb_slice_eco`` built the top's
hand-off files from T12 (H4) and the ECO slice's from A11 (H5).
