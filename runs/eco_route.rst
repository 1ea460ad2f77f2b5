A1: the replay-age ECO routed on R14
------------------------------------

A1 ran ``make eco-slice`` as far as the ECO's routing, on a copy of R14's final database in a
build folder of its own, at 4 threads. The stage synthesized the patched RTL, found 884
endpoints whose function changed, copied their cones into the routed slice with 5,218 cells
(the 160 age, candidate and pick registers among them), swept the 3,013 frozen gates that
then drove nothing, and placed the new cells around the locked frozen ones. The repair on
placement estimates added 121 more. Before any routing the slice held 30,356 cells and
4,557.9 um2 of standard cells, against R14's 28,030 cells and 4,262.8 um2 (+6.9%).

Cause
~~~~~

The stage used to drop every signal wire of the frozen slice and route all of it again. On
R8b that meant 31,257 nets, a global route with 74 overflows, and a detailed route that still
had 2,903 markers after its fifth pass, when it was stopped. An incremental global route
started on the frozen database could not replace it, because it routed none of the changed
nets: their frozen guides still covered the global cells of their pins. The stage also dropped
the wires of nets that it had touched but whose pins ended as they were (205 on R14), and its
hold repair timed SS alone.

Fix
~~~

Only a net whose pins differ from the frozen net's, or a net of a new cell, now loses its
wires: 7,599 of 31,201 nets on R14. A plain ``global_route`` then routes exactly the nets
without wires and takes the kept wires for obstructions. With 5 congestion iterations it left
120 global cells over capacity, and with 50 none. Loads of frozen signals are tapped from the
root of each buffer tree before and after global placement, and both ECO sessions time SS and
FF.

The first detailed route stopped after 9 minutes on a pin of an untouched scan enable net::

   [ERROR DRT-1231] Pin gen_bank\[2\].u_bank.u_sram_high.wdata\[17\]_reg/SE does not have access point

The make rule now lists each such pin and runs the stage again, and the stage drops that net's
wires before it routes. The second try ran all 30 passes in 1 h 42 min and left one short on
M2 between two new nets (``excerpts/eco_route_A1.rpt``). Keeping the wires did not make the
passes cheaper, since each pass still covered the whole die. Its first pass found 30,688
markers, more than the frozen slice's own route from its guides (17,689). The new cells went
mostly into bins that the frozen cells had left nearly empty, and a 5.4 um bin then held up to
1,040 pins, against at most 884 from the frozen cells that remain. Placement padding of one
site at each side lowered that peak to 986, and was not routed.

==========================  ===========================  ============================
Figure                      R8b, every wire rebuilt      A1 on R14, changed nets only
==========================  ===========================  ============================
Nets routed again           31,257                       7,600 (one after DRT-1231)
Global route overflow       74                           0
Markers after pass 1        28,862                       30,688
Markers after pass 5        2,903, then stopped          767
Markers after pass 30       not reached                  1
Signal wire                 not reached                  368,537 um (R14: 336,900 um)
==========================  ===========================  ============================

Timing
~~~~~~

The routed wires, extracted in the flow's mode, read -197.2 ps of setup, +6.1 ps of hold, 524
pins over the 320 ps slew limit and one over its capacitance limit
(``excerpts/eco_timing_A1.rpt``). The worst pins are the D inputs of ``grant_queue``
registers, driven by new AND3x1 gates that stand on the other side of the slice, about 105 um
away (749 ps of slew at ``gen_bank[1].u_bank.grant_queue[5]_reg/D``). The repair on placement
estimates had seen only 39 slew pins. That net read 19.8 fF of wire and 215 ps of slew on the
placement estimate, and 44.1 fF and 749 ps once routed and extracted. The arbitration loop (``scripts/arbitration_loop.tcl`` on
the same netlist and parasitics) reads -173.6 ps register to register and +119.5 ps into the
SRAM inputs, against +130.4 ps and +235.8 ps on R14.

The port groups were timed in func mode, with the SDC's port budgets, on the same netlist and
parasitics in an OpenSTA session of their own, and on R14 alike. Every group but ``scan_in``
and ``wr_row`` is worse than R14 in setup or hold, and ``rst_n`` and ``wr_valid`` fail:

=================  ===============  ===============  ==============  ==============
Port group         R14 setup (ps)   A1 setup (ps)    R14 hold (ps)   A1 hold (ps)
=================  ===============  ===============  ==============  ==============
``rst_n``          +18.7            -142.3           +37.3           +21.6
``wr_valid``       +43.8            -64.8            +15.2           +22.8
``wr_odd``         +240.7           +20.1            +19.7           +34.7
``scan_out``       +113.2           +85.6            +78.8           +82.8
``rsp_data``       +364.8           +344.6           +34.9           +35.8
``slice_id``       +970.9           +961.6           +53.9           +55.3
``wr_data``        +304.8           +298.1           +21.8           +25.5
``rsp_valid``      +423.1           +419.7           +35.1           +33.8
``rsp_tag``        +387.0           +384.0           +30.3           +29.0
``crd_count``      +261.1           +259.2           +36.6           +35.1
``req_size``       +25.0            +24.1            +15.0           +13.7
``stat_replay``    +275.4           +274.6           +37.5           +36.0
``req_valid``      +48.4            +47.7            +12.4           +11.1
``req_byte``       +27.9            +28.7            +13.7           +12.3
``req_word``       +38.0            +37.3            +13.0           +14.0
``req_tag``        +304.1           +303.8           +10.8           +10.4
``scan_in``        +112.0           +112.5           +19.1           +22.0
``wr_row``         +327.6           +330.5           +16.7           +17.6
=================  ===============  ===============  ==============  ==============

Setup is at SS and hold at FF. The ``wr_*`` ports now reach the pick registers, and ``rst_n``
reaches the new registers.

Repair and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first repair round on the routed wires added 223 buffers on 174 nets for slew, brought
setup to +37.4 ps by resizing (287 threshold swaps and 98 larger cells), and added 591 hold
buffers for the 15 ps margin of the timing ECO. It then undid 74 of those resizes, since it
held every cell that stood before the round to its footprint, the ECO's own cells too. That
was a fault, and cells of the ECO now keep their resizes. Each detailed route now also drops
the wires of the nets that its remaining markers name and routes them again. Both changes were
run through only with the detailed route stubbed.

A1 was stopped before the round's detailed route, at the time limit. It has no ECO database,
no fill, GDS or final report, no DEF comparison, no frozen-table exceptions and no signoff
run. The arbitration loop and port figures above are those of the first route, before any
repair.

A2 to A5: the ECO's new cells timed and repaired on global routes
-------------------------------------------------------------------

A2 to A5 ran the ECO stage alone (``make`` of ``eco_placed.odb``, at 3 threads) on the same
copy of R14, and were judged before any detailed route. From A3 on, the stage ends with the
changed nets on their global routes and the kept nets on their extracted wires, in one SPEF a
corner (``eco_age_SS.spef``, ``eco_age_FF.spef``). A session of its own read
``eco_placed.odb`` with those files and timed it in the flow's mode at SS and FF, and
``scripts/arbitration_loop.tcl`` read the same database with ``eco_age_SS.spef``. A2 wrote the
two parts apart, and they were merged in that session. A1's stage wrote neither, so its
``eco_placed.odb`` was routed globally again there with the stage's own command, and its kept
wires were extracted. None of these runs went on to a detailed route.

Cause
~~~~~

Global placement put the gates that close the worst cones among their inputs, so each drives
its grant register alone, across the slice. In A1 the AND3x1 ``eco_age_cell_6623`` stands at
(31.7, 69.3) um, within 1 um of the gates that drive two of its inputs, and its load
``gen_bank[1].u_bank.grant_queue[5]_reg/D`` at (137.1, 78.7) um. The worst paths of A2 and
A3 end alike. A copy of the stage that stops after global placement gave the places of these
gates before and after it:

=========================  ===================================  ============  ===============
Last gate, run             Load                                 At the means  After placement
=========================  ===================================  ============  ===============
``eco_age_cell_6623``, A1  ``gen_bank[1]`` ``grant_queue[5]``   82.6 um in x  105.4 um in x
``eco_age_cell_9879``, A2  ``gen_bank[3]`` ``grant_queue[16]``  70.4 um in x  95.5 um in x
``eco_age_cell_6515``, A3  ``gen_bank[1]`` ``grant_queue[15]``  84.9 um in x  96.5 um in x
=========================  ===================================  ============  ===============

The placement estimate reads A1's net at 19.8 fF, so the repair left it as it was. Its global
route reads 45.0 fF, close to the 44.1 fF extracted after A1's detailed route. The stage
repaired nothing after its global route (``excerpts/eco_gr_A1_A3.rpt``). The distance itself
is set by the frozen registers, since the cones' inputs lie on one side of the slice and the
grant registers on the other. The wire must be driven wherever the gate stands.

Two further faults showed once the stage repaired on global routes. The repair upsizes frozen
cells on changed nets, and the stage then undoes every resize that changes a footprint, because
frozen cells keep their places. In A3, 30 such resizes were undone after the first round, and
setup with the loop's tighter limit fell from +33.5 ps, as the repair saw it, to -57.2 ps.
Also, after a second ``read_spef`` for a corner the nets of the first read no wire, so A2's
own timing had none on any kept net. Its clock nets were then ideal, which read -27.8 ps of
hold at FF where the merged file reads +4.6 ps.

Fix
~~~

After its global route the stage now extracts the kept wires, merges them with the estimate of
the global routes into one file a corner, and repairs the changed nets on those parasitics in
three rounds, each followed by legalization and an incremental global route. A frozen cell
whose resize was undone is held in later rounds, so that the repair buffers or isolates its
new loads instead. During these rounds the paths between the banks' registers get a maximum
delay of 1,076 ps, the period less the loop's 100 ps, and the period is given back
afterwards. With the 40 ps setup margin the repair then aims at 140 ps on the loop, since A1's
loop lost 34 ps from its global routes to its detailed route. A3 and A4 used 1,116 ps, which
aims at 100 ps. The repair on placement estimates stays. Both repairs may now
buffer, and both keep 20 ps of slew and capacitance margin. A2 also gave every net over 40 um
a repeater, which strung up to eight repeaters on one path (230 ps). The resizer warns that
lengths under 151 um add delay (RSZ-0065), so the limit was taken out again in A3.

==========================  ===========  ===========  ===========  ===========  ===========
At global route             A1           A2           A3           A4           A5
==========================  ===========  ===========  ===========  ===========  ===========
Setup at SS (flow mode)     -175.5 ps    -32.2 ps     -30.9 ps     +33.5 ps     +33.5 ps
Hold at FF                  +4.8 ps      +4.6 ps      +4.8 ps      +4.8 ps      +4.8 ps
Slew and capacitance pins   198 and 0    0 and 0      0 and 0      0 and 0      0 and 0
Loop, register to register  -139.5 ps    -20.8 ps     +28.4 ps     +106.1 ps    +143.3 ps
Loop, into the SRAM inputs  +188.7 ps    +231.3 ps    +210.8 ps    +211.7 ps    +261.3 ps
Cells added                 5,339        7,208        5,692        5,746        5,749
==========================  ===========  ===========  ===========  ===========  ===========

A1's routed wires read -197.2 ps of setup, +6.1 ps of hold, 524 slew pins and -173.6 ps on the
loop, so its global routes read 22 ps and 34 ps better than the route on its two worst figures.
A2 repaired once on global routes with the 40 um repeaters. A3 repaired twice without them,
and A4 and A5 three times with the undone resizes held. In both the third round changed
nothing. A5 differs from A4 only in the loop's limit, and gains 37 ps on the loop for three
more cells. Its worst setup path is the port ``req_size[13]`` into
``gen_bank[1].u_bank.new_leader[6]_reg`` (+33.5 ps), which the repair could not improve in
either run, and its worst loop path runs from ``gen_bank[0].u_bank.new_row[32]_reg`` to
``gen_bank[1].u_bank.grant_queue[7]_reg`` (``excerpts/eco_gr_A4.rpt``, ``eco_gr_A5.rpt``).
A5 holds 30,766 cells and 4,607.7 um2 of standard cells (310 SLVT), against A1's 30,356 and
4,557.9 um2.

What was not changed or checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement is as in A1. Global placement brought the new nets from 118,216 um of half-perimeter
wire at their neighbours' means to 83,703 um, 584 of them over 40 um, and none of the tries
changed its density, padding or timing weights. The busiest 5.4 um bin still holds 1,044 pins
in A4 (1,041 in A1). No try was routed in detail, so markers, the routed timing and the ECO
database are not known. Timing was read in the flow's mode, and the loop in func mode, so the
signoff modes were not run. The 160 added registers are DFFHQNx1 cells without scan, as in A1,
and stand in no scan chain.

The next detailed route should lose some of A5's margin, as A1's route lost 22 to 34 ps. Setup
should then stay above zero, with about 0 to 10 ps on the ``req_size`` port paths, and the loop
above +100 ps. The repair rounds on the routed wires hold every path only to the 40 ps setup
margin and do not yet keep the loop's own limit.

A6: the ECO on R16 in the main flow
-----------------------------------

A6 ran ``make eco-slice`` at 8 threads in the main build folder on R16's final database, the
slice of the closure, whose outline and pins are final.

Two stops
~~~~~~~~~

The repair on global routes stopped in its first round::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'place4858/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net4858

The round holds the frozen nets that the change leaves alone and the frozen cells on them,
and ``repair_design`` still buffered the loads of such a net. The error reaches the script as
its code alone, without the net, so the stage now frees every held frozen cell when it sees
it, runs the repair again, and undoes the footprint changes of frozen cells afterwards as
before. In A6 this freed 20,581 cells in the first round, and the three rounds undid 28, 3
and 0 resizes. The repair on global routes then read setup +40.0 ps, hold +8.0 ps and no slew
or capacitance pin in flow mode.

The detailed route beside the kept frozen wires then segfaulted 14 to 17 minutes in, five
times from the placed database and once from its DEF written in a session of its own; the same
route ran through on R14 (A1). The make rule had also tried again on every failure, not only on
DRT-1231, which it now does alone. The stage now drops every signal wire and routes the whole
slice again from new global routes, with the placement kept, as the slice's timing ECO rounds
do: the route is no longer incremental. The frozen table's layers, M6 and above, carry no
signal wire of the slice, whose routing ends at M5. Markers left after 30 passes are reported
and stay, since routing their nets again beside the others' wires is the route that crashed.

Routed
~~~~~~

The whole route ran 30 passes in 59 minutes at 8 threads and left 2 markers. Its wires read
-38.4 ps of setup at SS and -3.8 ps of hold at FF in flow mode, with 37 pins over the slew
limit, where the repair on global routes had read +40.0 ps, +8.0 ps and none. The first repair
round on the routed wires added 160 cells, swapped 59 thresholds and undid 9 resizes of frozen
cells; routed again (52 minutes, 4 markers), it read -34.5 ps of setup, +13.2 ps of hold and 4
slew pins. A second round added 27 cells and undid 11 resizes; routed again (52 minutes,
6 markers), it read -26.9 ps, +14.8 ps and 4 slew pins (``excerpts/eco_route_A6.rpt``). The
setup repair of these rounds only resizes and swaps thresholds, and did not recover the
75 ps that the route took from the repair's estimate.

The final stage, its report, the GDS and the DEF comparison then ran as make's rules:

* ``scripts/compare_def.py`` on R16's and A6's final DEF: the outline and all 655 pins are
  identical.
* Final report, func mode with extracted parasitics: setup -29.2 ps at SS (total -98.0 ps),
  hold +31.8 ps at SS and +14.9 ps at FF. The worst setup paths run from the port ``rst_n``
  into the entry clock gates' enables (``gen_entry[*].u_entry_gate``), the paths on which R15
  also missed.
* The arbitration loop (``scripts/arbitration_loop.tcl`` on the final database): +87.0 ps
  register to register, from ``gen_bank[0].u_bank.new_row[35]_reg`` to
  ``gen_bank[2].u_bank.emptied_last[2]_reg``, and +234.9 ps into the SRAM inputs, against
  R16's +119.7 ps and +243.3 ps. The loop still closes in one cycle at SS.
* 31,676 cells and 4,685.2 um2 of standard cells, against R16's 28,693 and 4,311.2 um2:
  +2,983 cells and +374.0 um2 (+8.7%), 437 of them SLVT (1.4%), 44.7% routed utilization.
  The change in wire length was not read.

``make eco-frozen-except`` wrote the frozen table's 3,175 exceptions from A6 into
``signoff/gxb_slice_eco.toml``. No signoff run of the ECO level has been made on A6.

The ECO again on R16 (A7 to A9)
-------------------------------

A6's setup miss lies on a frozen path. R16 meets the path from ``rst_n`` into the entry
clock gates by 13.1 ps, through the same seven buffers of ``rst_n``'s tree and the same
``NAND2x2`` ahead of each gate. In A6 the taps had gathered the new registers' resets on the
tree's nets: one of them went from 17 loads in R16 to 71, and its slew from 74 to 123 ps;
the repair had also put a hold buffer in front of the tree's port buffer (+23.6 ps), and the
mean clock arrival that the port budgets count from moved 14 ps later with the new registers
(269.1 to 283.1 ps). Three changes to the stage were tried, each from R16 with ``make
eco-slice`` at 8 threads beside the top's run T10; none was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from A6
     - Repair on global routes, three rounds (ps)
     - Routed (ps)
   * - A6
     - (as above)
     - -36.3, +13.0, +40.0
     - -38.4 setup, -3.8 hold, 37 slew pins
   * - A7, first start
     - every frozen net with more than four new loads gives them a buffer of their own (707
       buffers)
     - -50.4, -14.0, then the stage stopped (ODB-0269, below)
     - not routed
   * - A7
     - only the nets of frozen buffer trees do so (148 buffers); a new data load under the
       setup margin is tapped where its tree's signal comes soonest (none was)
     - -75.9, +7.6, +36.4
     - -43.1 setup, -5.1 hold, 21 slew pins, 1 marker (78 minutes)
   * - A9
     - as A7, and every net timed on its global route, with the frozen wires dropped before
       the repair; frozen nets over the slew limit freed for it
     - -22.2, -17.3, -17.3, against the loop's 1,076 ps
     - -91.2 setup, -6.0 hold, 27 slew pins, 1 marker (83 minutes)

(A8 was A9 without the freed nets; its rounds read -21.4, -17.3 and -17.3 ps with four held
frozen pins over the slew limit, and it was stopped during its route. Its database timed on
a new global route without the loop's maximum delay read +18.9 ps.) In A7 and A9 the worst routed paths no longer ran from ``rst_n``: they ran from the
``new_row`` registers through their frozen buffer trees (``place4427`` and ``place4428`` in
A9, with 16 and 22 loads and 155 to 171 ps of slew) and the banks' row compare into the new
credit logic and ``crd_count``, which A6's final database met by +14.3 ps. Timed on global
routes the same paths read about +19 ps (A8), so the route of the crowded frozen trees is what
the estimate misses; A7 and A9 were stopped in their first repair round on the routed
wires, since two rounds take about two hours and had recovered 12 ps in A6. The stage is back
to A6's, with one change that keeps its results: the repair rounds on global routes write no
congestion report, since A7's first start stopped in its third round with ``[ERROR ODB-0269]
Unable to open ... to write markers``, the file name printed as unreadable bytes.

The ECO level's first signoff run, S23, ran on A6's final database (below in the run table).

The ECO level's first signoff run (S23)
---------------------------------------

``signoff run signoff/gxb_slice_eco.toml -j 6 --record`` on A6's final database, beside the
top's run T10, took 19 minutes and gives ``SIGNOFF FAIL`` with 22 checks passed
(``excerpts/gxb_slice_eco_signoff_S23.rpt``). The frozen table passes all 15 items: outline,
pins, pin order, ports, placement and clock tree unchanged outside the listed exceptions, and
no change on M6 to M9 or their vias. Equivalence with the patched RTL, the slice bench and the
starvation cases, gate simulation, coverage, mutants and the static drop (0.35% VDD, 0.39%
VSS) pass. It fails on:

* slack: -26.5 ps of setup at SS in func on 5 endpoints, the entry clock gates' enables behind
  ``rst_n``, as in A6's final report; hold +14.9 ps at FF;
* electrical: 4 pins over the slew limit at SS, up to 472.4 ps (``_44317_/A1``), on frozen
  nets;
* clocks: port skew, 3 of 1,547 port registers, the worst the new
  ``gen_bank[0].u_bank.pick_engines[6]_reg`` clocked 145 ps before the mean;
* routing: 14,544 Min_Area markers on M2 and 3,395 on M3 and M4, 9,989 corner spacing markers
  on M2 to M4 and 43 others, where the ECO's last route reported 6; drc reads the same kinds in
  the GDS (9,158 V1 enclosures by M2, 2,615 corner spacings on M2 and M3) and 6 database wires
  missing from it, which lvs also fails. R16's own signoff run S21 reads none of these on the
  slice's routes, which its timing ECO rounds also draw again in full, so the cause lies in the
  ECO's route or final stage and is not found yet.

The wire grew from 338,935.7 um (S21) to 363,580.7 um (+24,645 um, +7.3%), and the
standard-cell area from 4,243.7 to 4,617.6 um2 (+373.9 um2) as signoff reads them.
