===============================
Quartzite-GXB integration notes
===============================

Quartzite-GXB is delivered as one hardened top level, ``gxb_top``, that holds four copies of
the hardened bank slice ``gxb_slice``. You place ``gxb_top`` as one macro. The slice's views
are listed here because the top is built from them and because the late arbiter change is
delivered as a slice of its own, ``gxb_slice_eco``, with the same outline and pins. Every
figure names the run in the run records that gave it.

Views
=====

``make handoff`` writes the views of each level into ``build/LEVEL/handoff/``. None of them
is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``DESIGN.gds``
     - layout, merged with the standard cells' layouts (the SRAM and regfile macros are empty
       cells in the kit)
   * - ``DESIGN.lef``
     - abstract, with the pins, the supply straps and the routing obstructions
   * - ``DESIGN_SS.lib``, ``DESIGN_FF.lib``
     - timing views at SS and FF, each written in a session of its own, from constraints
       without a driving cell
   * - ``DESIGN.v``
     - final netlist
   * - ``DESIGN_SS.spef``, ``DESIGN_FF.spef``
     - extracted parasitics for each corner
   * - ``DESIGN_func.sdc``, ``DESIGN_scan_shift.sdc``
     - the constraints of each mode

``DESIGN`` is ``gxb_top`` or ``gxb_slice``, the ECO slice keeping its design name.
The SRAM and regfile views have typical timing only and carry a 10% derate, so every timing
figure that passes through a macro is an estimate.

The slice in the top
====================

The slices stand in two rows of two around the spine. Slices 0 (west) and 1 (east) are placed
R0 with their pins on their north edge, and slices 2 and 3 are placed MX, with their pins on
their south edge, so that every slice's pins face the spine. The two slices of a row stand
10 um apart. The slice's outline is 162 x 99.9 um, and every one of its 653 pins lies on M3
on the edge that faces the spine. The slice routes on M1 to M5, and the top routes over it on
M6 and M7.

A slice's supply pins are its M5 straps. The top joins them from its M8 and M9 mesh through an
M7 strap over each slice strap and M6 pairs across the slice at both ends of the straps and at
every eighth of their length. The static IR limit of 2% is shared, 0.5% to the slice and 1.5%
to the top. In ``make signoff`` at c63cf31 the slice read 0.355% on VDD and 0.347% on VSS of its
own (run S36); the top T15 read 1.335% and 1.308% with the slices' current drawn through its
grid (run S40), and 1.691% in all by the IR split of S36 and S40 (run O11). The slices' supply
terminals read 8.9 mV of VDD drop and 7.4 mV of VSS drop from the top in run S22 (T9), whose
grid T15 keeps but for the regfile pairs' stacks.

Engine edge
===========

The engine ports stand on the top's north edge, on M7 at a 0.256 um pitch, grouped by engine
from engine 0 in the west. The order is in the engine edge pin order document, which is
generated from the same list that the top's floorplan reads. Ingress pins are on the west
edge, and the APB, scan, clock and reset pins on the south edge.

Clocks, resets and modes
========================

``clk`` runs at 1,176 ps (850 MHz) and ``pclk`` at 10 ns. The two are asynchronous. In
``func`` ``scan_en`` must be held at 0, and in ``scan_shift`` at 1 with both clocks at 10 ns.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 28 ps of setup
and 8 ps of hold uncertainty.

``rst_n`` and ``presetn`` are asynchronous and active low. Each must be held low for at least
32 ``clk`` cycles and at least 4 ``pclk`` cycles, and they may be released in any order. No
port accepts a transfer while the logic behind it is in reset. The engines must be reset with
``rst_n`` and be out of reset within 16 cycles after it rises, since the initial credits are
sent then.

Port budgets
============

The top's port budgets are the specification's: 470 ps on the engine ports, 588 ps on the
ingress and 5 ns on the APB, counted from the mean clock arrival at the port registers. The
slice's own budgets, by port group, are in the slice port budgets document, derived from flat
timing of both levels.

Scan
====

The top has 28 chains. Ports 0 to 15 pass through the slices' chains (slice i / 4, chain
i mod 4, 1,093 or 1,094 flops each), ports 16 to 26 hold the top's own ``clk`` flops (about
950 each), and port 27 holds the 68 ``pclk`` flops. Chains invert, since the ASAP7 scan flop
has only an inverted output. Shift at 10 ns with ``rst_n`` and ``presetn`` high, and raise
``scan_en`` while both clocks are high before the first rising edge, so that every clock gate
latches it and passes that edge. ``scripts/scan_shift.sh`` shifts through every chain of the
final netlists in this way.

The replay-age ECO
==================

``gxb_slice_eco`` gives each replay queue entry an age. An entry that has waited over 16
cycles wins its bank ahead of new loads, as the interface specification states in section
Replay age at the ECO level. It changes only the slice's arbiter, and keeps the slice's
outline, pins, pin order and layers, so the top and its views do not change. Its RTL is the
patch ``eco/age.patch``, which adds a five-bit age to each of the six entries of each bank's
queue, a registered pick of one aged entry per slice, and the banks that hold their new loads
while an aged entry is served. It adds 160 flops to a slice and, in synthesis alone, 1,948
cells (28,430 against 26,482). The frozen slice keeps +119.7 ps of setup on the arbitration
loop at SS (run R16), and the patch took 74 ps of it in synthesis without wires. A load whose
bank holds its new loads for an aged entry is a conflict and can return later than 9 cycles,
as the interface specification states. On the final slice R18 the ECO keeps every cell's
place and routes every signal wire of the slice again, since the router crashed beside the
kept frozen wires; it then takes one repair round on the routed wires, routed again, a round
that only swaps threshold flavours, which keeps every wire, and a mend round, which splits
each net over the slew limit among buffers and routes it again beside the kept wires, and
gives a net that the last route left with a marker the frozen slice's wires back where all its
pins are the frozen slice's (run A15). Its signoff run S41 gives ``SIGNOFF OPEN``: it passes
the frozen table (outline, pins, pin order, ports, placement and clock tree unchanged outside
the listed exceptions, nothing on M6 to M9), routing, drc, lvs, electrical, slack (setup
+1.2 ps at SS, from ``rst_n`` into one of bank 1's entry clock gates, a frozen path that the
new registers' reset logic loads; hold +13.3 ps at FF) and the clock checks, and leaves open
only the slice's die-area goal. The ECO takes the slice's standard cells from 4,258.1 to
4,630.3 um2 (+8.7%) and its wire from 344,150 to 365,759 um (+6.3%) as signoff reads them (S36,
S41), and the arbitration loop reads +74.3 ps register to register and +191.1 ps into the
SRAM inputs (run A15). Its boundary is checked by timing the top flat with the ECO slice in
each slice's place (``build/checks/flat_timing_eco``, below). Its hand-off views were built
from A15 (run H11) by ``make handoff-gxb_slice_eco``.

What is not met
===============

The slice's figures are those of ``make signoff`` at commit c63cf31; the top's (T15, S40),
flat timing's with the frozen slice (F17) and the IR split's (O11) come from runs by hand with
the inputs of commit 405cf51, and the ECO slice's (A15, S41) and flat timing's with it (F19)
from runs by hand with the inputs of commit c274eaf, on that ``make signoff``'s ECO stages up
to the swap round. A build from an empty folder at commit
7ee7769 gives another slice than R18 (R19) and so another top, which on two other machines
(K1) missed the two top items below. The top's flow now ends with a mend round on its routed
wires for those two items; a build from a clean checkout at commit 2952654 (K3) made a third
slice (R20) and its top did not finish, so no top layout with the round has finished and T15
is the last finished top. No release is tagged.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Slice electrical
     - 20 pins over the 320 ps slew limit at SS, 15 at TT and 11 at FF, worst 570.9 ps at SS on
       the D pin of a bank write-data register, on 3-pin ``wr_data`` nets that the last timing
       ECO round's route ran again
     - S36
   * - Slice utilization, routed (56%)
     - 41.3%
     - R18
   * - Slice outline goal (13,341 um2)
     - 16,183.8 um2, 162 x 99.9 um
     - S36
   * - Top levels check
     - open on the slice's ``SIGNOFF OPEN`` (S36); every other check of the top passes, hold
       +9.8 ps at FF and no pin over the slew limit among them
     - S40
   * - Top hold at FF and clock-pin slew at TT, build from a clean checkout at 7ee7769
     - hold -8.658 ps from ``u_merge.due_length[121]_reg/QN`` to
       ``u_merge.due_length[112]_reg/SI``; 86.031 ps of slew at ``eng_pkt_time[16]_reg/CLK``
       against 60 ps; both in func and scan_shift; the mend round on routed wires that the
       top's flow now ends with has not run through a finished top (K3)
     - K1, K3
   * - Flat timing of R18 and T15
     - every check passes at SS and FF in func and scan_shift: setup +20.5 ps (top to slice
       +72.9 ps, slice to top +121.9 ps), hold +7.0 ps at FF (top to slice +22.2 ps, slice to top
       +17.8 ps)
     - F17
   * - Slice views' input transition
     - the views carry scalar input constraints for an ideal edge and no transition limit on
       the slice's inputs, so the top's slew at a slice pin is held by no check (T12 drove one
       with 412 ps, F11); a change that writes them at 150 ps with a 150 ps limit was built to
       global route only (V1)
     - F11, V1
   * - ECO slice sign-off
     - ``SIGNOFF OPEN`` on the outline goal alone, which the ECO keeps from the slice; every
       other check passes, setup +1.2 ps, routing, lvs and the slew limits among them
     - A15, S41
   * - ECO arbitration loop (100 ps)
     - +74.3 ps register to register, +191.1 ps into the SRAM inputs
     - A15
   * - Flat timing with the ECO slice
     - A15 with T15: every check passes at SS and FF, setup +8.8 ps at SS in func, hold
       +5.1 ps at FF (across the boundary +18.2 and +31.2 ps)
     - F19

The top's build, run T15, has the regfiles at the spine's ends and no repair round on its
routed wires; its timing ECO is the threshold swap round and a slew round that sizes two
inverters in place, and every timed session of its flow counts the port budgets from the
register that its own parasitics put nearest the mean clock arrival, as signoff does (the
reference check passes). Its signoff run S40 gives ``SIGNOFF OPEN``: 28 checks pass, setup
(+20.5 ps at SS), hold (+9.8 ps at FF; the engine input ports +14.5 ps), electrical, routing,
drc, lvs and the static drop among them, and its levels check is open on the slice's
``SIGNOFF OPEN``.
The top's own sign-off times its paths into the slices on the slices' views; only flat
timing of both netlists (``scripts/flat_timing.sh``) reads them as they are, and the top's
timing views for the chip are written from the top's sign-off setup. The slice's budgets were
set from flat timing of R8b with the top of that time.
