Scan order by clock branch, and the top's grid at the macro edges
=================================================================

R7: the slice with its chains ordered by clock branch
-----------------------------------------------------

Diagnosis, from run R6's routed database. Of R6's 2,030 routing markers, 1,407 lay in the
slice's north-east corner (x = 140 to 160 um, y = 90 to 100 um), and global routing's
overflow there was 303 of 3,111. The corner held about 115 um2 of cells in 120 um2, and
the north-west corner as much. Counting the cells by name showed 3,682 hold buffers in
the slice (1,041 of them in the band under the north pins), against 30,862 cells in all.
Following each chain of hold buffers from its driver to its load found 2,422 of them
between one scan flop's output and the next flop's scan input, driven by the flop's QN.
A timing run at FF on R6's tree (before its hold repair) read hold misses on 1,020 of the
4,373 scan inputs (TNS -10,265 ps). In the worst of them the two flops sat behind
different clock gates: a bank's gated leaves arrived at 145 to 170 ps, and the chains,
ordered by location alone, passed between the gated trees and the ungated one at almost
every step.

Fix (``flow/scan_stitch.tcl``): each chain keeps its strip of flops, but orders them clock
branch by clock branch, the branches behind a clock gate first from west to east, each as
a U, and the ungated flops last, so that a chain changes branch a few times and leaves
the later gated trees for the earlier ungated one. ``flow/repair_timing.tcl`` also lets
hold repair use the kit's HB delay cells, which the platform's ``*xp*`` pattern bars.
The chain check of ``scripts/check_floorplan.tcl`` passes on R7's placed database (4
chains, 1,093 or 1,094 flops, one clock each), and so does its damaged-database test.

Figures, R6 against R7, both at 8 threads (R7 in a clean build folder of its own). Hold cells
are counted by name in the databases; the repair's own RSZ-0032 line counts fewer (1,913
in R6, 37 in R7).

=========================================  ======================  ======================
Figure                                     R6                      R7
=========================================  ======================  ======================
Hold misses before hold repair, FF         2,117 endpoints         650 endpoints
                                                                   (TNS -13,215 ps)
Setup / hold after repair, placement RC    -14.9 / +4.8 ps         +20.6 / -0.3 ps
Hold cells in the database after repair    3,682                   510 (502 HB cells)
Cells at global route (taps included)      33,179                  29,990
Standard-cell area at global route         4,453.5 um2             4,233.4 um2
Global route overflow                      3,111                   2,513
Overflow in the north-east corner          303                     10
Setup / hold at global route               -81.1 / -8.0 ps         -45.3 / -21.2 ps
Detailed routing markers, fifth pass       2,715                   395
Detailed routing markers, tenth pass       2,030                   181
Detailed routing time                      86 min, beside T2       40 min (2,376 s)
Final, SS setup WNS / TNS, extracted       -112.3 / -4,544.2 ps    -69.7 / -2,678.8 ps
Final, hold WNS at SS / FF                 +7.4 / -12.7 ps         -5.4 / -9.9 ps
Final cells / standard-cell area           30,862 / 4,453.5 um2    27,673 / 4,233.4 um2
Utilization, core less SRAMs               42.5%                   40.4%
=========================================  ======================  ======================

R7's final database was made by make from the routed database (``FINAL_FROM=routed``, new in
the Makefile), since the timing ECO's route has not yet run in time
(``excerpts/gxb_slice_routed_R7.rpt``, picture ``images/gxb_slice_routed_R7.png``). The
north-east corner now holds no marker. Of the 181 left, 133 are M4 shorts, 129 of them
within the SRAM row's height: 59 are against an SRAM, whose LEF obstructs M1 to M4 over
its whole outline, and 55 against a supply net, as where ``net4724`` runs on M4 from
x = 81.0 to 95.8 um at y = 19.15 um inside bank 2's low SRAM. By place, 38 of the 181 lie in x = 80 to 100 um, y = 40 to 50 um,
at the top edge of bank 2's pair. The worst setup path at
SS is still an input path into a bank's ``new_leader`` register (``req_word[13]`` into bank 1's
``new_leader[3]``, ``final_setup.rpt``).

T3: the top to global route with the same chain order
-----------------------------------------------------

T3 took the top from the floorplan to global route with the chain order above and the
grid change below, on R6's slice views (R7 has the same pins and outline), at 6 threads,
outside make, beside R7's detailed routing. Its chains hold 1,093 or 1,094 flops (ports 0
to 15), 949 to 951 (16 to 26) and 67 (27), as in T2.

=========================================  ======================  ======================
Figure                                     T2                      T3
=========================================  ======================  ======================
Hold misses before hold repair, FF         783 endpoints           807 endpoints
Hold cells in the database after repair    1,537                   684 (all HB cells)
Setup / hold after repair, placement RC    +10.1 / +4.8 ps         +6.3 / +5.0 ps
Global route overflow                      195                     272
Setup / hold at global route               -88.0 / -35.2 ps        -47.5 / -28.0 ps
=========================================  ======================  ======================

T3's detailed routing was started beside R7's signoff run; its first pass took 23 minutes
and left 30,945 markers, and it was stopped for this landing, since it would not have ended
in time for a final database and an ir run. T3 is therefore judged at global route: the
chain order halved the top's hold cells and took 40 ps off the setup miss at global route,
for 77 more overflows.

S6: the slice's signoff run on R7
---------------------------------

``signoff run signoff/gxb_slice.toml -j 7 --record`` on R7's final database took 14
minutes: 21 checks pass, and drc passes too, but the run fails it because its pending row
had nothing left to excuse (the row is now removed). Against S3 on R6
(``excerpts/gxb_slice_signoff_S6.rpt``):

==========  ===========================================  ===========================================
Check       S3 (R6)                                      S6 (R7)
==========  ===========================================  ===========================================
slack       setup -112.3 ps, 70 endpoints; hold -12.7    setup -69.5 ps, 60 endpoints
            ps at FF, 97 endpoints                       (``req_word[13]`` into ``new_leader``);
                                                         hold -9.9 ps at FF, 46 endpoints (SRAM
                                                         write data into ``wd_in``), -5.1 ps at
                                                         SS on ``scan_in[2]``
electrical  513 slew pins at SS                          558 slew pins at SS, the worst still the
                                                         scan enable of ``grant_queue``; port
                                                         buffers missing on ``scan_in[0]`` and
                                                         ``scan_in[2]``
routing     612 router shorts                            181 markers by rule, none in the north
                                                         band
drc         141 errors                                   none
lvs         65 shorted nets                              10 shorted nets, VDD to VSS among them
ir          0.561% VDD                                   0.531% VDD, at ``input264`` under the
                                                         north pins
==========  ===========================================  ===========================================

The scan inputs had no port buffer in either run: scan stitching feeds the first flop of a
chain from the port's net, and buffer_ports had left the unread scan inputs alone. In R6 hold
buffers had stood on all of them by chance. ``flow/scan_stitch.tcl`` now puts a buffer on
each scan input that has none; no routed run has it yet.

S5: the top's supply sources over the whole die, and the cause of its drop
--------------------------------------------------------------------------

``scripts/write_power_sources.py`` held a bump array of six columns and four rows, drawn
for the planned 320 x 205 um outline. On the built 338.4 x 256.2 um die it left the north
80 um and the east 50 um without a bump. It now places seven columns and five rows, 50 um
apart, VDD and VSS in a checkerboard, over the whole die (54 VDD and 51 VSS points, three
a bump). ``signoff run signoff/gxb_top.toml --only ir`` on T2's final database with these
sources (S5) read 10.14% on VDD (71 mV) and 21.36% on VSS (150 mV), against S4's 11.9%
and 24.1%, so the sources were not the main cause.

The voltages that S4's run wrote, binned by place, showed the worst VSS drop along one
line across the whole spine at y = 150 to 154 um (137 to 169 mV), where the rows next to
it read 45 to 55 mV. The top's M5 straps in the spine ended at y = 153.4 (VDD) and 153.5 um
(VSS), 0.5 um short of the upper slices, because the slices' macro grids kept the
placement halo. The two rails of the spine's top row therefore met no M5 strap, and were
fed along their M1 and M2 rails (0.018 um wide) from the die's west and east edges and
the channel between the slices. The fix (``flow/pdn_gxb_top.tcl``) gives the slices' and
regfiles' macro grids no halo; the grid stage alone, run on T2's scan database, then ends
the VSS straps at y = 154.0 um and starts the VDD straps at 102.6 um, so that the outer
rails of the spine meet them. T3 is the first run with it.

The drop away from that line (about 35 mV on average on both nets in S4) has a second
cause that is not yet mended: signoff's rules give M8 and M9 0.401 ohm per square, so the
1.6 um M9 straps have 0.25 ohm/um, and each bump of the 50 um checkerboard feeds about
20 mA (S4's EM report: 19.5 mA at most) into one such strap.

R7's timing ECO, and a route that kept the routed wires
--------------------------------------------------------

``flow/eco_timing.tcl`` on R7's routed database, run outside make at 4 threads beside CI,
read -53.6 ps of setup and -13.8 ps of hold on the extracted slice in the flow mode, and
estimated +9.2 ps and +8.0 ps after 64 buffers on 52 nets with slew misses, 94 resized
cells (88 of them to another threshold flavour) and 174 hold buffers: 238 cells in all, and
505 nets to route again. A trial route of that database that kept every routed wire (not
in the flow) passed track assignment this time, where R6's had segfaulted, but its first
pass stood at 780,665 markers at 30 to 50% with 15 GB, and it was stopped after 7 minutes.
``flow/eco_route.tcl``, which destroys every wire first, then routed R7's ECO at 8 threads
outside make in 41 minutes: 18,375 markers after the first pass and 260 after the tenth.
Filling it stopped with DPL-0050 (no fillers for SLVTN), since the fill list held LVT fill
only; the levels' fill lists now hold the fill of every flavour. The final database
(``excerpts/gxb_slice_eco_R7.rpt``, picture ``images/gxb_slice_eco_R7.png``) reads -22.3 ps
of setup at SS (TNS -225.9 ps), +23.7 ps of hold at SS and +4.0 ps at FF, with 27,911 cells,
129 of them SLVT (0.5%), 4,255.7 um2 and 40.6% utilization. ``signoff run --only
slack,electrical`` on it (S7) passes 35 of 36 slack items: setup at SS misses by 22.3 ps on
32 endpoints (a bank's ``new_leader`` register into an entry's clock gate enable), and every
hold item passes. Electrical still fails: 71 pins over the slew limit at SS, the worst
1.177 ns at ``gen_bank[1].u_bank.u_sram_high.wdata[38]_reg/D``, not yet looked into. The
other checks were not run on this database, and the ECO's stages are not yet in make's
record for it.
