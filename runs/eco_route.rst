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
