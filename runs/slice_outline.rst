R9 demand, R11 and R12: the slice's final outline
-------------------------------------------------

At the 56% outline, 162 x 82.08 um, global routing overflowed 12,518 times (R9) and 12,423
times with the banks reordered (R10). Before the slice was rebuilt with its new port budgets,
the global-route demand of R9 and of the routed R8b (99.9 um) was split by net class with
``scripts/route_demand.tcl``, which gives each net the class of the ports and registers that
drive its cone and sums its route guides by layer, band and 10 um column
(``excerpts/gxb_slice_route_demand_R9_R8b.rpt``).

.. list-table:: Guide length on M2 and M4 above the SRAM row (um)
   :header-rows: 1

   * - Class
     - Nets (R9)
     - M2, R9
     - M4, R9
     - M2, R8b
     - M4, R8b
   * - banks' own logic (local)
     - 18,699
     - 119,940
     - 60,102
     - 126,454
     - 53,171
   * - return crossbar
     - 6,354
     - 39,103
     - 24,210
     - 41,910
     - 20,468
   * - clock
     - 585
     - 6,789
     - 11,474
     - 7,398
     - 10,483
   * - written words
     - 1,375
     - 5,623
     - 5,905
     - 3,903
     - 9,323
   * - request broadcast
     - 555
     - 3,176
     - 5,276
     - 2,579
     - 3,308
   * - SRAM pins in the channels
     - 812
     - 42
     - 48
     - 73
     - 45

The horizontal demand is the same at both heights, about 280,000 um, and two thirds of it
is the banks' own arbiter and queue logic. The request broadcast and the written words are
under 5% each, so no pin order can make up the difference, and the return crossbar's share
is spread evenly over the columns (2,300 to 5,500 um each). The columns over banks 1 and 2
carry 1.2 times the mean, at both heights, although the cells stand denser at the two ends
(about 300 um2 per column against 200 to 240 in the middle), so the excess in the middle is
traffic between the banks and the two engine pin groups, not crowding. Only the height of
the logic band adds horizontal supply.

The router's own figures give the height. Its M2 and M4 supply grows by 8,706 units per um
of height, from 384,244 at 82.08 um to 539,394 at 99.9 um, while the demand stays near
315,000 to 332,000. R8b used 61.5% of it and overflowed 44 times at global routing (its
detailed routing then ended with no marker); R9 used 82.1%, where the middle columns stood
at their capacity. A mean of 64% needs (315,000 / 0.64 + 330,335) / 8,706 = 94.3 um, and
the next row gives 94.5 um. The routing adjustment stays at 0.25 on every layer: R8b's
detailed routing started from 17,771 violations at it and took eight passes, so it leaves
no room to spare.

R11, the first try at 94.5 um, overflowed 447 times, 281 of them in global cells over the
SRAM row where no horizontal layer is free. Four write data nets of bank 1 ran across the
SRAMs of banks 1 and 2 from buffers in bank 2's channel. Repair had dropped those buffers
in the middle between the two banks that take each written word, and ``flow/fences.tcl``
had joined them to bank 2's fence because they drove a member of some fence. The fence now
takes only cells that drive its own members, and those buffers join their loads' channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - M2 usage
     - M4 usage
     - Overflow
     - Setup at global route (ps)
   * - R8b
     - 162 x 99.9
     - 66.1%
     - 57.3%
     - 44
     - -23.3 (R8, the same stages)
   * - R9
     - 162 x 82.08
     - 81.5%
     - 82.7%
     - 12,518
     - -121.5
   * - R11
     - 162 x 94.5
     - 68.1%
     - 60.3%
     - 447
     - -73.2
   * - R12
     - 162 x 94.5, fences fixed
     - 67.8%
     - 60.1%
     - 82
     - -63.1

R12 was then built through GDS. Detailed routing ended with no marker, and two rounds of the
timing ECO brought setup to +15.2 ps and FF hold to +7.0 ps, but 134 pins stood over the 320 ps
slew limit (``excerpts/gxb_slice_routed_R12.rpt``, picture ``images/gxb_slice_final_R12.png``). The scan enable nets, which fan out to up to
107 flops, read 410 to 445 ps at their far pins, and the write data nets from the middle of the
slice to two channels 80 um apart up to 640 ps. Their routes took two to four times the wire of
the estimates (one write data net 56 fF, about 320 um for a 95 um span), and a scan enable net
of 14 fF of wire had 5.2 kohm in series, since in the crowded band they detour on M2 and M3.
Neither placement nor global-route parasitics see it: repair at global route with a 20% slew
margin found no net to repair. Each ECO round mended what it saw and its reroute made as many
new ones (routed R12: 395 pins; after one round 136; after two 134).

R13 tried once more at 94.5 um with a flow-only slew limit of 200 ps and fanout of 24 in the
slice's constraints and repair on the global routes. The extra buffers raised the overflow to
519, and the incremental route after repair stopped on congestion (GRT-0232).

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Overflow
     - Setup after ECO (ps)
     - Slew pins over the limit
   * - R12
     - 162 x 94.5
     - 82
     - +15.2
     - 134
   * - R13
     - 162 x 94.5, flow rules tighter
     - 519, then stopped
     - not reached
     - not reached

Neither try gave a slice that can be signed off, so the slice keeps 162 x 99.9 um, built again
with the port budgets and the fence fix as R14 (``excerpts/gxb_slice_routed_R14.rpt``, picture
``images/gxb_slice_final_R14.png``). Its DEF has the same outline and pins as R8b's
(``scripts/compare_def.py``), so the top's floorplan stands. One timing ECO round left -39.9 ps
on the reset into the entry clock gates, whose clock arrives 160 ps before the registers'
mean, and a second round -6.6 ps with 42 scan enable pins up to 27 ps over the slew limit, made
by the second round's reroute. The slice's ECO therefore runs three rounds, as the top's does,
and the third ended at +18.8 ps of setup, +6.5 ps of hold at FF and no pin over a limit. The
arbitration loop keeps +130.4 ps from register to register and +235.8 ps into the SRAM inputs
(``scripts/arbitration_loop.tcl``, ``excerpts/gxb_slice_arbitration_loop_R14.rpt``), against
the 100 ps that the ECO needs. Its die area of 16,183.8 um2 and its
utilization miss the goal of 13,341 um2 and 56%, and both misses stay in ``signoff/pending``.
Not tried: a narrower SRAM row (the width is the eight SRAMs and their channels), routing the
banks' logic on M1, and any change of the RTL, which is frozen.

S20, the whole signoff run on R14, gives ``SIGNOFF OPEN``: 27 checks pass (setup +18.7 ps, hold
+6.5 ps at FF, static IR 0.367%, routing, DRC and LVS), and only the outline goal is open
(``excerpts/gxb_slice_signoff_S20.rpt``). Flat timing of R14 with the top of T7d, which was
built on R8b's slice views (F6), passes the merge's hold on slice return data that F5 read
0.7 ps short (+23.9 ps now, with the return outputs' hold budget). It still fails setup by
34.8 ps from ``scan_in[14]`` into a slice's scan input in func, which the new budget leaves to
the top's side, and hold at FF by 1.5 ps inside a slice, from a write data register into its
SRAM, where the slice alone reads +6.5 ps: the flat view needs 2 ps more hold margin than the
slice's 5 ps. The own scripts on R14 (O3) pass the scan shift of all four chains and fail only
the routed utilization, 40.7%.
