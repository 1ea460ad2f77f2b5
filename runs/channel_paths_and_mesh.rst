Write data paths in the channels, the 56% outline, and the top's close mesh
===========================================================================

R8: the slice with its write data paths in the channels
-------------------------------------------------------

Diagnosis, from run R7's ECO'd database (R7E). Of its 260 routing markers, 210 were
shorts, all but a few on M4 inside an SRAM outline at the height of the SRAMs' wd_in and
address pins (y = 26 to 43 um), spread over all four channels. The nets in them were
write data, scan and read-select nets of the channel's registers. Listing the cells on
each write data net showed why the channels were so full: the channel fence of
``flow/floorplan_gxb_slice.tcl`` held the write data registers, but not the inverter that
synthesis puts between each register's QN and the SRAM pins, nor the buffers that
placement and repair added there. Those 64 inverters a bank, and their buffers, stood
about 20 um north of the channel (``_30989_`` at y = 59.4 um for bank 1's ``wd_in[6]``),
so every write data net left the channel through its mouth and came back down it to both
SRAMs' pins. A count of the nets with cells both inside and outside each fence read 149
to 189 a channel.

Fixes:

- ``flow/floorplan_gxb_slice.tcl``: the buffers and inverters between the write data
  registers and the SRAM pins join the channel's fence (64 a bank, from the floorplan's
  log).
- ``flow/fences.tcl``: a buffer whose loads are SRAM pins joins the fence beside the SRAM's
  pin edge, and buffers keep joining until none is left, so that a chain of added buffers
  joins whole (401 cells joined at detailed placement in R8; the fences are 25% to 26%
  full).
- ``flow/padding.tcl``: four sites on either side of every input port buffer in global and
  detailed placement. S6 read the slice's worst VDD drop, 3.7 mV (0.531%), on the top row
  under the write data pins, where 65 input buffers stood side by side on one rail
  between M5 straps 5 um apart (``input262`` at x = 58.7 um, y = 98.8 um).
- ``flow/eco_timing.tcl``: the ECO's legalization may move a cell 50 um, as detailed
  placement may. R8's first ECO stopped with DPL-0036 on five slew and wire buffers that
  repair had dropped down channels 2 and 3, where only the fences' cells may stand; none
  of them was a fence's member. With 50 um they stand just above the SRAM row at those
  channels' mouths. (The ECO that ran also held a loop that moved fence members standing
  outside their fence into it; it moved none, and it was left out of the committed stage.)

Figures, R7 against R8, both through make at 8 threads (R7's final from its routed database,
R7E's outside make).

=========================================  =======================  =======================
Figure                                     R7 / R7E                 R8
=========================================  =======================  =======================
Hold cells in the database after repair    510                      628
Cells / standard-cell area, global route   29,990 / 4,233.4 um2     30,263 / 4,254.3 um2
Global route overflow                      2,513                    44
Setup / hold at global route               -45.3 / -21.2 ps         -23.3 / +0.7 ps
Detailed routing markers, by pass          395 at the fifth,        17,771, 4,944, 4,611,
                                           181 at the tenth         571, 118, 18, 9, 0
Detailed routing time                      40 min                   31 min
Routed, extracted, before the ECO          -53.6 / -13.8 ps         -32.3 / -0.5 ps
ECO's estimate after repair                +9.2 / +8.0 ps,          +10.8 / +8.0 ps,
                                           238 cells                144 cells
ECO route                                  41 min, 260 markers      32 min, 0 markers
Final, SS setup WNS / TNS, extracted       -22.3 / -225.9 ps        -7.9 / -44.2 ps
Final, hold WNS at SS / FF                 +23.7 / +4.0 ps          +17.1 / +6.0 ps
Final cells / standard-cell area           27,911 / 4,256 um2       28,090 / 4,268.3 um2
SLVT cells                                 129                      54
Utilization, core less SRAMs               40.6%                    40.7%
=========================================  =======================  =======================

The final report's head and worst path are in ``excerpts/gxb_slice_eco_R8.rpt``, global
route's table in ``excerpts/gxb_slice_route_R8.rpt``, and the picture is
``images/gxb_slice_eco_R8.png``. The worst setup path runs from ``req_size[3]`` through the
ownership decode into bank 1's ``new_leader[3]`` register: the input budget (420 ps after
the port register's clock) leaves it 7.9 ps short, which is the slice budget question of the
flat timing run F1.

S8, ``signoff run`` whole on R8 (7 cores, 14 minutes): routing, drc, lvs and ir passed, the
last three for the first time on the slice (ir 0.531% in S6), but routing, lvs and ir
failed on their pending rows, which had nothing left to excuse, and record failed on
R7's figures. Slack failed by 10.6 ps at SS on 17 endpoints (req_size[3] into bank 1's
``new_leader[3]``), and electrical on 26 pins up to 3.5 ps over the 320 ps slew limit at
SS, on nets of many loads. The scan inputs now have their port buffers. Scan shift passed
on R8's final netlist (4 chains, 4,373 flops).

R8b: the ECO's margins
----------------------

The ECO's route draws every wire again, so its repair has to cover the difference between
its estimate and the final wires: R7 estimated +9.2 ps and ended at -22.3 ps, R8 at +10.8
and -7.9 ps, and the 26 slew pins of S8 had passed the repair's 5% margin.
``flow/eco_timing.tcl`` now repairs with 10% of slew and capacitance margin and 30 ps of
setup margin. R8b is R8 with that change, by make from R8's routed database (only the
ECO stages and those after them ran): the repair read -32.3 ps and estimated +19.3 ps
(170 cells); the route took 32 minutes to no marker; the final database reads +7.5 ps
of setup at SS, +14.4 ps of hold at SS and +5.4 ps at FF, 28,116 cells, 4,272.3 um2, 111
SLVT cells and 40.8% (``excerpts/gxb_slice_eco_R8b.rpt``, ``images/gxb_slice_eco_R8b.png``).

S13, ``signoff run`` whole on R8b with ``--record`` (6 cores, about 20 minutes), gave ``SIGNOFF PASS``:
27 checks pass, six have nothing to judge (``excerpts/gxb_slice_signoff_S13.rpt``). Setup
+7.7 ps at SS (req_size[11] into bank 2's ``new_leader[5]``), hold +15.3 ps at SS and
+5.4 ps at FF, no slew or capacitance miss (worst slew 309.3 ps), ir 0.374% VDD and
0.351% VSS (S6: 0.531%), 50.6 mW. ``runs/signoff.csv`` holds its figures. Scan shift passed
on R8b's final netlist (4 chains, 4,373 flops). ``scripts/check_layout.tcl`` on R8b's final
database passes seven rules and fails ``utilization_routed`` (40.8% against 56%).

R9: the slice at the 56% outline
--------------------------------

The requirements fix the slice's routed utilization at 56%. R8's 4,254 um2 of cells at
global route ask for 7,590 um2 of core beside the SRAMs, so R9 took R8's flow with the
outline 162 x 82.08 um (core 0.27 to 81.81 um, 302 rows) in its own build folder, at
6 threads, to global route. It read 55.4% (29,526 cells, 4,207.2 um2) and 12,518
overflows: M2 at 81.5% and M4 at 82.7% of their capacity, against 66.1% and 57.3% in R8,
with M5 at 39.8% (``excerpts/gxb_slice_route_R9.rpt``). Setup read -121.5 ps. Counting
the congestion report's boxes in 10 um columns put most of them in x = 60 to 100 um over
the whole height, SRAM row included. That is where the two write words cross: the pins of
the word for banks 0 and 2 sit between those channels (about x = 61 um) and those of the
word for banks 1 and 3 between theirs (about x = 101 um), so in x = 60 to 100 um both
buses and the return crossbar's wires run east and west on the two horizontal layers,
whose tracks shrink with the height. R9 was not routed further, and the outline stays at
162 x 99.9 um. This is the second outline that missed the target (the first, 155 x 90.18
um with 5.28 um channels, overflowed at the channels' mouths and in the middle of the
logic band); the miss is listed in ``signoff/pending``.

T4 and T4b: the top's mesh at 5.6 um
------------------------------------

The top's ir run S5 put about 35 mV of its drop, by estimate, in the 1.6 um M8 and M9
straps on a 25 um pitch. The kit limits M8 and M9 to 2 um, and wires over 1.805 um need
two cuts from below, so ``flow/pdn_gxb_top.tcl`` now draws both layers 1.8 um wide and
1.0 um apart on a 5.6 um pitch (each net covers 32% of a layer), and
``scripts/write_power_sources.py`` feeds every strap of a bump's net under its pad (123
VDD and 138 VSS points). Both top runs ran outside make at 6 threads in a tree of their own,
on R7E's slice views.

- T4, with whole-width stacks from M5 to M8 at every crossing: 2,393 overflows at global
  route, 1,730 of them on M6, in the upper channel under the engine pins and in the spine's
  middle (T3: 272 in all); setup -97.5 ps, hold -23.1 ps. Stopped there.
- T4b, with ``-max_rows 3`` on the M5-to-M8 connections, so that the stacks' M6 and M7
  landings are 0.19 um and not 1.8 um tall: 136 overflows (M6 124), -67.2 ps setup and
  -32.1 ps hold at global route (T3: -47.5 and -28.0 ps on R6's views).

T4b was routed in 83 minutes to no marker after six passes (28,041, 5,675, 4,423, 143, 7,
0), and its final database was made from the routed one, without the timing ECO: -60.4 ps
of setup at SS (TNS -3,184.6), -32.7 ps of hold at SS and -37.8 ps at FF, 56,338 cells
(``excerpts/gxb_top_routed_T4b.rpt``, ``images/gxb_top_routed_T4b.png``).

- S9, ``--only ir,slack,electrical``: ir reads 2.88% on VDD and 3.84% on VSS (S5 on T2:
  10.1% and 21.4%). Binned in 50 um squares, the spine reads 3 to 6 mV but its west end
  20 to 27 mV, the worst at the descriptor regfiles (``u_regfile0`` at x = 12.3 um) and
  the spine rows above them. ``u_regfile0`` is 8.4 um wide and only one M5 VDD strap of
  the spine's 5.06 um pitch crosses it, joined to its M4 supply bars by 44 vias and to M8
  by seven stacks of three cuts; VSS was not looked into. Slack and electrical fail
  without the ECO (112 slew pins at SS, the worst 487 ps at ``output1179``).
- S10 and S11, ``--only routing`` and ``--only lvs``, each alone at 4 jobs: both pass (402
  and 421 s), where both whole runs of the top (S4) had been killed for memory. The
  available memory stayed at 21 GB or more during S10.
- S12, ``--only drc``, alone at 4 jobs: stopped for the landing after 26 minutes and 60 of its
  177 windows, with 42 GB of memory free. Counting the markers in the reports of the first
  52 windows found three classes that the slice's drc run (S13) has not:
  V5.M6.AUX.2 (9,234; the deck asks a V5 cut to be as wide as its M6 wire across the wire's
  length; the three markers read lie off the supply straps, in the spine), V7.M8.AUX.2 (1,412;
  the same rule at V7 and M8, on the M5-to-M8 supply stacks, at the M5 straps' x positions
  and on the cut rows of the M8 straps) and M5.S.5 (504). Whether the command counts them
  among the classes that stock blocks break is not known, since the check did not finish.

The top's timing ECO stage (``flow/eco_timing.tcl``, outside make at 4 threads) ran once
on T4b's routed database for a look: its repair read -86.2 ps of setup and -32.7 ps of
hold on the extracted wires and estimated -2.7 and +8.0 ps after adding 632 cells. Its
route, which draws every wire again (83 minutes for T4b's own routing at 6 threads), was
not run, so T4b's final database has none of this.

A grid of the regfiles' own, with M5 pairs on a 1.68 um pitch over each regfile joined to
its M4 bars and to M8, was tried in the pdn stage alone on T4b's floorplan: pdngen stopped
with PDN-0179, since the regfile grid took the spine's M5 straps off the regfiles and the
rows between the regfiles and the upper slices (y = 152.76 to 154.03 um) then reached no VSS
strap. The change was not kept.

T5, the top by make at 8 threads on R8b's slice views, reached global route before the
landing: 119 overflows (M6 102), -83.5 ps of setup and -9.7 ps of hold on route estimates,
100 hold buffers by the repair's own count. It was not routed further.

F2: flat timing on R8's slice and T4b's top
-------------------------------------------

``scripts/flat_timing.sh`` with R8's final netlist and SPEF in the four slices and T4b's in
the top, all four sessions: setup -60.4 ps at SS (the top's own paths), -13.9 ps on the
paths from the top into the slices (req_byte[5]'s register into bank 1's ``new_leader[3]``
in slice 0; F1 on R6 read -156.7 ps there), +142.3 ps from the slices into the top; hold
-47.1 ps at SS and -39.0 ps at FF from the slices' ``rsp_data`` registers into the merge
tables, +37.7 ps at FF into the slices. ``doc/slice_budgets.rst`` is written from it by
``scripts/write_slice_budgets.tcl --run F2``: 10 of 19 port groups do not fit their
budgets, among them ``req_byte`` (the top delivers at 426 ps, the slice meets 376 ps,
-14 ps) and ``req_word``, ``req_size``, ``req_valid`` and ``rst_n``, whose slice limits lie
under the 420 ps budget. The slice's constraints have not been changed to these figures:
T4b's top ran without its ECO and on R7E's slice views.

``tests/flat_timing_bad_inputs.sh`` ran again after the change that picks each corner's SPEF
of a signoff run, on the placed databases in the build folder (R8's slice and T2's top): every
case gave its expected result, 12 cases and the summary line.
