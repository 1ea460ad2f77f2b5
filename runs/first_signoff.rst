S2: the first whole signoff run of the slice
--------------------------------------------

S2 ran ``signoff run signoff/gxb_slice.toml -j 4`` on run R5's routed slice, whose final
database was made from the routed database without the timing ECO. It took 28 minutes and
failed 11 checks. Seventeen passed, among them the bench, coverage, mutants, crossings,
structure, the grid, the macros, the SDC and the clocks. The failing items are kept in
``excerpts/gxb_slice_signoff_S2.rpt``.

=================  ===========================================================  =====================================
Check              What failed                                                  Cause and fix
=================  ===========================================================  =====================================
gatesim            all twelve tests on the final netlist, wrong read data       five SRAMs clocked behind clock gates
equiv, rtl         5 of 600 SRAM inputs differ, all of them ``clk`` pins        the same
power, ir          the activity run (test=workload on the final netlist)        the same
slack              setup -73.4 ps at SS, hold -10.9 ps at FF                    no timing ECO yet
electrical         306 pins over the 320 ps slew limit at SS, four              routed wires; unbuffered tied ports
                   ``scan_out`` ports with no buffer
routing, lvs, drc  406 router shorts, 61 shorted nets (VDD to VSS among them),  crowding at the channel mouths
                   26 DRC errors on M4, M5 and V4
record             no row in ``runs/signoff.csv``                               the run had no ``--record``
=================  ===========================================================  =====================================

The clock tree stage takes the SRAM clock pins off the net and hangs each SRAM on a leaf
buffer of its own, fed from the input of the nearest register leaf. For five SRAMs that leaf
was behind a bank's clock gate, so they were clocked only in the gate's enabled cycles, and
every read returned stale or zero data::

   equiv macros : 5 of 600 macro inputs differ from the synthesised netlist:
   gen_bank[3].u_bank.u_sram_low.u_macro/clk, gen_bank[1].u_bank.u_sram_low.u_macro/clk, ...
   final/test=straddle : ... expected error 0 data 0xab610cd4, got error 0 data 0x00000000

``flow/cts.tcl`` now takes only the leaves that the SRAM pin's own net reaches through
buffers, and stops if it finds none. The scan stitching drives each slice ``scan_out`` port
through a buffer of its own, since ``buffer_ports`` had passed over the ports while they
were tied. The timing ECO now also runs ``repair_design`` for the routed slews.

Of the router's 1,241 markers as signoff reads them, most stand between y = 42.0 and 44.0 um,
just above the top edge of the SRAMs (42.29 um) at the edges of the four channels, where the
SRAMs' address, enable and clock pins sit and the channel wires turn into the logic. The
floorplan now puts a soft placement keep-out of 11 x 2.16 um over each channel mouth. A
second group of shorts lies on M4 inside the SRAM outlines, within about 5 um of their pin edges, against
the SRAMs' M4 supply pins, and has no fix yet.

R6: the slice with the fixes of S2
----------------------------------

R6 took the slice from the floorplan through the timing ECO with the fixes above, at 8
threads, beside the top's run T2 at 6 threads. The SRAMs' leaf buffers now hang on the
ungated register tree, each about 26 um below its feeding leaf. After repair the slice read
-14.9 ps of setup on placement parasitics, where R5 had read +33.6 ps, and -81.1 ps at global
route, with 3,111 overflows. The worst paths run from the ``req_*`` inputs through a chain
of four OR gates into the banks' ``new_leader`` registers, and their capture clocks arrive
37 ps before the mean arrival that the input budgets count from.

Detailed routing took 86 minutes for its ten passes beside the top's and ended with 2,030
markers. The keep-outs took the markers at the SRAM row's top edge from 1,059 in R5 to 493,
but 1,409 now lie in the band under the north pins (y = 85 to 100 um), where R5 had few, so
the keep-outs are not shown to help the whole.

The timing ECO on the extracted routed slice read -96.9 ps of setup and -12.7 ps of hold in
the flow mode. It inserted 45 buffers for 42 slew misses, resized 175 cells (156 of them to
SLVT) and inserted 811 hold buffers, after which its estimate read +7.7 ps and +8.0 ps. Its
detailed route then segfaulted right after track assignment, first in the repair session
and then again in a session of its own. ``flow/eco_route.tcl`` therefore destroys every
routed wire and routes the whole slice again from the ECO's global routes. That route was
stopped after five passes (4,283 markers, where the first route had 2,715 after five), since
it would not have ended in time for this landing. The slice's final database was made from
the routed database without the ECO, outside make, and reads -112.3 ps of setup at SS
(TNS -4,544 ps) and -12.7 ps of hold at FF (TNS -263 ps), with 30,862 cells and 42.5%
utilization (``excerpts/gxb_slice_routed_R6.rpt``).

T2: the top to GDS
------------------

T2 took the top with its 28 scan ports from the floorplan to GDS on slice views written from
R5's repaired database, at 6 threads outside make. Its chains hold 1,093 or 1,094 flops
(ports 0 to 15, through the slice chains), 949 to 951 (ports 16 to 26) and 67 (port 27).
Detailed routing ended with no markers after six passes in 69 minutes (18 GB). The timing
ECO's repair session read -99.4 ps of setup and -36.7 ps of hold on the extracted top and
estimated -18.5 ps and +8.0 ps after repair, but its detailed route, which then still kept the
routed wires, segfaulted like the slice's. The final database was therefore made from the
routed database, and reads -85.7 ps of setup at SS (TNS -7,200 ps), -38.6 ps of hold at SS and
-31.0 ps at FF (TNS -8,846 ps), with 57,135 cells and 44.3% utilization of the spine
(``excerpts/gxb_top_routed_T2.rpt``, picture ``images/gxb_top_routed_T2.png``). Its GDS was
merged again with R6's slice GDS before the signoff run, which read R6's slice views.


S3: the slice's signoff run on R6
---------------------------------

S3 ran ``signoff run signoff/gxb_slice.toml -j 6 --record`` on R6's final database (routed,
without the ECO) and took 16 minutes. With the SRAMs on the ungated tree, gate simulation,
equivalence, the RTL check, the activity run and power now pass, and 21 checks pass in all.
Six fail (``excerpts/gxb_slice_signoff_S3.rpt``):

============  ==============================================================================
Check         What failed
============  ==============================================================================
slack         setup -112.3 ps at SS, 70 endpoints (``req_byte[3]`` into ``new_leader``);
              hold -12.7 ps at FF, 97 endpoints, and -5.8 ps at TT
electrical    513 pins over the 320 ps slew limit at SS, the worst 530 ps on the scan enable
              of ``grant_queue`` registers
routing       612 router shorts, most in the north-east corner (x = 152 to 159 um,
              y = 90 to 99 um) and at the SRAM row's top edge
lvs           65 shorted nets, VDD to VSS among them
drc           141 errors on M4, M5 and V4, in the same north-east corner
ir            VDD drop 0.561% against 0.5%, at an input buffer under the north pins
============  ==============================================================================

The ECO's repair session mended misses of these two kinds in its own estimate (above), but
its route did not finish, so none of its repairs are in S3.
The IR miss is in the band under the north pins, where the slice grid has only its M1 and M2
rails between the M5 straps, since its M4 straps are left out.

S4: the top's signoff runs on T2
--------------------------------

``signoff run signoff/gxb_top.toml --record`` on T2's final database, with R6's slice views
and a GDS merged again with R6's slice GDS, did not finish. Signoff's own process grew to
39 GB at 8 cores and to 46 GB at 3 cores, and the kernel killed it each time while the
routing, drc and lvs checks ran, so neither run wrote a verdict. A run of ``--only
ir,mutants`` alone stayed near 2 GB and finished. The first try also found the structure
misses on ``eng_pkt_length[15:14]`` and ``apb_pwdata[31:9]``, which are now listed under
``[[allow]]`` with their reasons (``--only structure`` then passes). What ran
(``excerpts/gxb_top_signoff_S4.rpt``):

=============================================  ==============================================
Result                                         Checks
=============================================  ==============================================
pass                                           lock, size, structure, placement, design,
                                               crossings, equiv, grid, parasitics, corners,
                                               bench, power, mutants, and in the first try
                                               coverage, macros, gatesim and rtl
fail: setup -104.9 ps at SS (291 endpoints)    slack
fail: hold -38.7 ps at SS, -31.0 ps at FF      slack
fail: 145 pins over the slew limit at SS       electrical
fail: 11.9% VDD and 24.1% VSS drop             ir
not finished, for memory                       routing, drc, lvs
=============================================  ==============================================

The worst setup path runs from the top's ``req_byte[4]`` register into slice 0, which flat
timing (F1, func at SS) also shows into the slice's ``new_leader`` registers at -156.7 ps.
The IR drop's cause has not been looked for. The memory fault is listed in
``signoff/pending`` with reasons that start with 'tool:'. The router's own report of no
markers stands in for routing and drc, and nothing stands in for lvs.
