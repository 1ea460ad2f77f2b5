The top's whole signoff run, flat timing on T7b, and the IR drop at the slices
==============================================================================

A whole signoff run of the top (S16)
------------------------------------

``signoff run signoff/gxb_top.toml -j 8 --record --out build/signoff_s16`` ran on T7b's final
database and GDS with R8b's slice views and GDS, and finished in 50 minutes. Both earlier
whole runs of the top (S4, on T2 at 3 and 8 cores) had been killed by the kernel when
signoff's own process reached 39 and 46 GB. A 40 GB swap file was added to the machine for
this run (outside the repository); the machine's memory in use peaked at 30.5 GB, with
signoff's own process at 9.0 GB, and the swap file was not used.

Its verdict: ``SIGNOFF FAIL gxb_top (not signed off): 24 passed; failed: drc, levels; open:
ir, slack, electrical``. The report excerpt is ``runs/excerpts/gxb_top_signoff_S16.rpt``.

- routing and lvs passed, and signoff noted that nothing failed under their pending rows,
  which started with 'tool:' for the memory fault. Both rows are removed.
- drc failed only on its pending row: the deck found no judged marker in the 177 windows
  that it ran of the die's 884, and 87,332 markers in 19 rules that stock blocks break too,
  which it does not judge. The row is removed.
- levels failed because the slice's report (S13) is older than the change to four RTL
  files of commit 5e92e3a (loop integers made local to their always blocks, netlist
  unchanged). The slice's whole run was made again on the same database (S17, 16
  minutes, ``SIGNOFF PASS`` with 27 checks passed; excerpt
  ``runs/excerpts/gxb_slice_signoff_S17.rpt``).
- slack (-11.3 ps on one endpoint), electrical (22 slew pins at SS) and ir (2.25% VDD,
  2.14% VSS) failed as in S15, each under its pending row.

Flat timing on T7b (F3)
-----------------------

``scripts/flat_timing.sh --out build/checks/flat_timing_F3`` timed T7b's top and four copies
of R8b's slice flat, each with its final SPEF (excerpt ``runs/excerpts/flat_timing_F3.rpt``).
F2 on T4b had read -60.4 ps of setup and -47.1 ps of hold at SS.

- func at SS: setup -26.8 ps on two endpoints, hold -0.1 ps on one. The worst setup path
  runs from ``scan_in[15]`` through the ECO's repeater ``wire15274`` (BUFx2, 49.5 fF, 214 ps
  of slew) to a hold buffer inside ``u_slice3`` that takes 352 ps, and on to an SI pin; the
  second is T7b's ``ing_sop`` endpoint (-10.9 ps). The hold miss is slice return data
  ``u_slice1/rsp_data[105]`` into ``u_merge.g_engine[3].u_table.lane_data[41]``.
- scan_shift at SS: setup passes, the same hold miss of -0.1 ps.
- func and scan_shift at FF: pass; hold +0.0 ps flat, +19.7 ps from the top into the
  slices, +7.4 ps from the slices into the top.

``doc/slice_budgets.rst`` was written again from F3 by ``scripts/write_slice_budgets.tcl
--run F3``: 9 of the 19 port groups have budgets that do not fit. The slice's constraints
were not changed to them, since that rebuilds the slice and then the whole top.

Where the top's drop at the slices lies (E2)
--------------------------------------------

S15 and S16 read the top's worst drop, 15.0 mV of VSS and 15.7 mV of VDD, at the slices'
supply terminals. OpenROAD's ``analyze_power_grid`` was run from a scratch script outside
the repository on S15's layout database, with S15's ir script's layer resistances, instance
powers (each slice 50.56 mW) and VSS sources, and with the resistance of some layers set to
0.001 ohm. With nothing changed it read S15's 15.0 mV.

.. list-table::
   :header-rows: 1

   * - Layers set to 0.001 ohm
     - worst (mV)
     - slices (mV)
     - u_regfile0, u_regfile1 (mV)
   * - none (S15's figures)
     - 15.0
     - 13.8 to 15.0
     - 11.1, 9.5
   * - M8, M9 and V8 (the mesh)
     - 9.5
     - 9.0 to 9.5
     - 2.7, 2.9
   * - M9
     - 10.2
     - 9.6 to 10.2
     - 4.0, 4.1
   * - M6, M7 and V5 to V7 (the stacks above M5)
     - 11.3
     - 9.7 to 11.3
     - 9.9, 8.1
   * - M5 and V4
     - 8.5
     - 4.1 to 4.6
     - 8.2, 6.9
   * - M5 to M7 and V4 to V7
     - 4.3
     - 0.9 to 1.1
     - 3.2, 2.8

Ten of the slices' 15 mV lie on M5: on the slices' own 0.12 um supply straps, which the top
knows only as the slice's LEF pins, between the places where the analysis feeds each
slice's 72 mA and the top's stacks down to them. The analysis takes a slice as one instance.
In its current map (``ir/VSS.current.csv``) the nodes on u_slice0's straps through which its
current enters lie in rows near its lower edge, in y = 27 to 52 um and in y = 77 to 102 um,
and not along the whole strap, where the slice's cells draw it through their rails. That
drop on the slice's straps is also the slice's own ir check's (0.374% in S13). With M5 taken
as ideal the top's share at the slices is 4.1 to 4.6 mV (0.66%).

The descriptor regfiles read 11.1 mV (u_regfile0) and 9.5 mV (u_regfile1) of VSS drop and
up to 12.4 mV of VDD drop on the real grid, and 8.2 mV with M5 ideal; the top's limit,
1.5% of 0.7 V, is 10.5 mV. So the top misses its IR limit at the regfiles whatever the
slices read, and the ir row stays a plain miss, not a fault of the command. The script's
core, for each variant (``OVERRIDE`` holds layer and ohm pairs):

.. code-block:: tcl

   read_db build/signoff_s15/layout/final.odb
   dict for {layer o} $ohms { [$tech findLayer $layer] setResistance $o }
   # S15's instance powers and VSS sources, set as signoff's ir script sets them
   analyze_power_grid -net VSS -voltage_file $tag.VSS.voltage.csv

A second round of the top's timing ECO (T7c)
--------------------------------------------

T7b's ECO log printed ``EST-0027`` (no estimated parasitics, wire load models) before its
slew and hold repairs: the extracted SPEF timed every routed net, but each net that the
repair split or added was timed by wire load models. Its estimate read +29.2 ps of setup,
and the final database -11.7 ps, on ``ing_sop`` through two of its hold buffers (79 ps). 20
of S15's 22 slew pins lay behind buffers that its slew repair had added, ``wireNNNNN``:
``output1161/A`` read 495 ps behind ``wire15237`` (BUFx2, at x = 112.9 um in the spine's
upper row) through 157 ps of wire, 52 um along the spine and 88 um up the 10 um channel
between the upper slices to the port buffer at the die's north edge. Legalization had
moved such buffers up to 43 um, off the slices where no row lies.

A scratch session on T7b's routed database showed that ``estimate_parasitics -placement``
before ``read_spef`` keeps the extracted figures of the routed nets (-52.70 ps, as the
ECO's log) and stops EST-0027. Estimates from placement alone do not see the channel nets'
detours on M2 to M4: after legalization they showed none of the slew pins that the final
wires showed.

``flow/eco_timing.tcl`` and ``flow/eco_route.tcl`` were given a second round (make's
``eco_timing2`` and ``eco_route2`` for the top, ``FINAL_FROM`` eco2): it starts from the
first round's routed database, extracts it, estimates every net from placement, reads the
extracted wires over that, and repairs as the first round does. The first round and the
slice are unchanged, so their stamps were rewritten by hand.

T7c, make at 8 threads (excerpt ``runs/excerpts/gxb_top_routed_T7c.rpt``, picture
``runs/images/gxb_top_final_T7c.png``): before repair -7.8 ps; 49 slew nets mended with 30
buffers, 22 cells swapped to a faster Vt, 29 hold buffers; estimate +31.0 ps of setup and
+8.0 ps of hold; 81 cells legalized, at most 42.9 um. The ECO route took 63 minutes to no
marker. Final: +13.8 ps of setup and +11.8 ps of hold at SS, +7.2 ps of hold at FF,
57,336 cells, 9,158.6 um2, 3 slew pins (``output1214/A`` 421 ps behind its driver, now a
BUFx12f, through 138 ps of wire up the same channel).

The whole signoff run on T7c (S18)
----------------------------------

``signoff run signoff/gxb_top.toml -j 8 --record`` (default folder) on T7c, 47 minutes:
``SIGNOFF FAIL gxb_top (not signed off): 26 passed; failed: slack; open: ir, electrical``
(excerpt ``runs/excerpts/gxb_top_signoff_S18.rpt``). Setup passes at +15.0 ps and hold at
+7.2 ps at every corner, so slack failed only on its pending row, which is removed. drc
found no judged marker, levels passed on S17, electrical has 3 slew pins at SS, and ir
reads what S16 read (2.25% VDD, 2.14% VSS).

The own scripts (O1) and flat timing on T7c (F4)
------------------------------------------------

The steps of ``scripts/signoff.sh`` after its signoff runs, on R8b and T7c (excerpt
``runs/excerpts/own_scripts_O1.rpt``):

- ``scripts/scan_shift.sh``: every chain of the slice (4, 4,373 flops) and of the top
  (28, through the slices) shifts with every flop in place.
- ``scripts/reset_xcheck.sh rtl`` and ``netlist``: pass, no control output unknown after
  either reset.
- ``scripts/flat_timing.sh`` (F4): func at SS fails at -21.9 ps, ``scan_in[15]`` through
  the first round's repeater ``wire15274`` into a hold buffer inside ``u_slice3`` (the
  path of F3, which the slice's timing view at the top passes); hold passes flat at every
  session (+0.8 ps at SS, +0.1 ps at FF); scan_shift at SS and both FF sessions pass.
- ``scripts/check_layout.tcl``: the slice fails only utilization_routed (40.8%); the top
  passes all nine rules (channels 10.04 um, SLVT 0.5%).
- ``scripts/ir_split.tcl``: 0.374% + 2.247% = 2.62% against 2%, fails.

A third round for the long channel nets (T7d)
---------------------------------------------

The third round (make's ``eco_timing3`` and ``eco_route3``, ``FINAL_FROM`` eco3 for the
top) starts from T7c's routed ECO database and, before its slew repair, splits each
two-pin net behind a buffer that the extracted wires show over the slew limit with a
BUFx6f halfway along whichever L-shaped path between the two pins keeps off the slices and
macros. A scratch session on T7c's database placed the three splits where the round then
placed them: ``output1214/A`` at (172.9, 168.1) um and ``output1349/A`` at (173.2, 170.7) um,
in the channel between the upper slices, and ``u_ingress.wr_data2[84]_reg/D`` at (60.1,
141.1) um in the spine.

T7d, make at 8 threads (excerpt ``runs/excerpts/gxb_top_routed_T7d.rpt``, picture
``runs/images/gxb_top_final_T7d.png``): before repair +18.7 ps; the 3 splits, then 20 slew
nets mended with 4 buffers, one cell upsized for setup and 4 hold buffers; estimate +31.4
ps and +8.0 ps; 11 cells added, legalized at most 36.0 um. The ECO route took 56 minutes
to no marker. Final: +23.7 ps of setup and +10.5 ps of hold at SS, +7.1 ps of hold at FF,
57,347 cells, 9,160.4 um2, and one slew pin, ``wire15240/A`` at 324.3 ps, 4.3 ps over the
limit, behind a repeater of the first round.

The whole signoff run on T7d (S19) and the own scripts (O2, F5)
---------------------------------------------------------------

``signoff run signoff/gxb_top.toml -j 8 --record`` on T7d, 44 minutes: ``SIGNOFF OPEN
gxb_top (not signed off): 27 passed; open: ir, electrical`` (excerpt
``runs/excerpts/gxb_top_signoff_S19.rpt``). Setup +23.6 ps at SS, hold +7.1 ps at the
worst corner; electrical has the one slew pin ``wire15240/A`` (324.3 ps at SS); ir reads
2.25% VDD and 2.14% VSS as before, since the ECO rounds leave the grid alone.

The own scripts again on T7d (excerpt ``runs/excerpts/own_scripts_O2.rpt``): scan shift
through every chain of both levels, both reset checks and the top's layout check pass; the
slice's utilization check and the IR split (2.62%) fail as in O1. Flat timing F5 fails at
SS: setup -26.0 ps on the ``scan_in[15]`` path of F3 and F4, and hold -0.7 ps on
``u_slice1/rsp_data[105]`` into ``u_merge.g_engine[3].u_table.lane_data[41]`` (F4: +0.8 ps),
in func and scan_shift; both FF sessions pass (+0.1 ps). The slice's timing view at the
top passes both paths (S19), so these are differences between the view and flat timing.
