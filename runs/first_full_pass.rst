R5 and T1: the first pass through the clock tree and routing
------------------------------------------------------------

R5 took the 162 x 99.9 um slice from synthesis through stitching, the clock tree, timing
repair, global routing and ten passes of detailed routing at 8 threads. Its fill, final
database, extraction, final report and GDS were then made by ``flow/final.tcl`` and the GDS
commands of the Makefile, with ``final.tcl`` reading the routed database in place of the
timing ECO's, outside make, so that the routed figures were known before the ECO. T1 took
the top through global routing at 6 threads, on slice views written from R5's repaired
database with placement parasitics. Neither level has had a signoff run yet.

The slice's tree has every SRAM clock pin on a leaf buffer of its own. With the SRAMs on the
net, the tree builder had made a separate macro tree for the SRAMs and the clock gates,
which clocked the gates about 150 ps before the registers that feed their enables
(gating checks at -133 ps). The SRAM pins are therefore taken off the net for the tree and
hung on their own buffers afterwards, fed from the nearest register leaf's input. Clock
gates still sit about 150 ps earlier than the registers, since the tree balances the gated
registers behind them, and repair closes their enable paths.

Hold repair after the tree put in 3,129 buffers in the slice and 919 in the top, nearly all
on the scan paths from one flop's QN to the next flop's SI, which the flow's mode times
with the scan enable free. The slice's first repair lost up to 120 ps of setup when those
buffers were legalized, so a second setup pass follows the hold pass.

The top's placed slack was -741 ps until its flow mode gave the scan enable tree the six
core cycles of a 10 ns shift cycle. This was the unexplained -731 ps of run P6: 10,500 SE
pins timed against a 588 ps budget at the core clock.

============================  ==================  ==================
Figure                        R5 (gxb_slice)      T1 (gxb_top)
============================  ==================  ==================
Cells placed                  26,716              54,117
Flip-flops                    4,373               10,523
Standard-cell area placed     4,046 um2 (38.6%)   8,716 um2 (42.4%)
Setup WNS placed (ideal)      +10.8 ps            +5.4 ps
Hold buffers after the tree   3,129               919
Setup WNS after repair        +33.6 ps            +10.2 ps
Hold WNS after repair (FF)    +4.1 ps             +4.5 ps
Setup WNS at global route     -49.2 ps            -39.5 ps
Hold WNS at global route      -13.1 ps            -36.3 ps
Global route overflow         2,429               236
============================  ==================  ==================

Slack after repair is on placement parasitics, and at global route on the router's
estimates, at SS for setup and FF for hold. The slice kept 40 ps of setup margin in repair,
and still lost 83 ps to the global route estimate on one endpoint (TNS -49.2 ps). The
timing ECO on the extracted routed database (``flow/eco_timing.tcl``) is written for these
misses and has not finished a run yet.

Detailed routing of the slice took its markers from 19,510 to 1,214 in ten passes (48
minutes), then by about 50 a pass at four minutes each in an earlier attempt, so the flow now
stops after ten passes. The 1,214 markers left are 529 shorts and 685 spacing and end-of-line
markers, mostly on M2 to M4, and 1,059 of them lie in the band from y = 40 to 60 um, at the top edge
of the SRAM row and the mouths of the channels (``excerpts/gxb_slice_routed_R5.rpt``).

On the extracted routed slice, read at each corner as signoff does, setup misses by 73.5 ps
at SS (TNS -87.1 ps) and hold by 10.9 ps at FF (TNS -320.4 ps). The worst setup path is the
``rst_n`` input, with its 420 ps budget, into the enable of bank 0's read clock gate, which the
tree clocks about 150 ps before the registers (``excerpts/gxb_slice_routed_R5_worst_path.rpt``).
The routed slice holds 30,450 cells and 4,413.9 um2 of standard cells with taps, buffers and
clock cells, fill aside, 42.1% of the core less the SRAMs' 5,617.9 um2. The first try of the
timing ECO on R5's routed database was stopped in its detailed route. Its session read
+125.7 ps of setup slack and -30.5 ps of hold on its own extraction, which does not agree with
the final report, found 728 hold endpoints, inserted only 2 hold buffers, counted 200 new
cells, and then found no net to route again, so its step that drops the wires of touched
nets misses them. The script needs those three faults found before it is run again::

   eco: before repair
   worst slack max 125.69
   worst slack min -30.45
   [INFO RSZ-0046] Found 728 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 200 cells added, 0 nets to route again

The first detailed routes stopped on pins off the M4
tracks (``DRT-0255`` at the east SRAM's pins and the top's regfiles), which place_macro now
puts on the tracks. T1's detailed route was stopped to give the slice the cores.
Picture of the routed slice's cells: ``images/gxb_slice_routed_R5.png``.

Report excerpts: ``excerpts/gxb_slice_place_R5.rpt``, ``excerpts/gxb_slice_route_R5.rpt``,
``excerpts/gxb_top_place_T1.rpt`` and ``excerpts/gxb_top_route_T1.rpt``. Pictures:
``images/gxb_slice_placed_R5.png`` and ``images/gxb_top_placed_T1.png``.
