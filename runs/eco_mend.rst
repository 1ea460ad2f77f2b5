The replay-age ECO's mend round
-------------------------------

The ECO slice of ``make signoff`` at c63cf31 (A14, signoff S39) met timing and its frozen
table, and kept a short on M4 at an SRAM data pin, which S39's routing and lvs checks read, and
16 pins over the 320 ps slew limit.

Causes
~~~~~~

- The 16 slew pins are loads of one net, ``net7100``: a BUFx24 (``load_slew7101``, a repair
  buffer of the frozen slice) driving 30 loads spread over about 40 x 16 um of bank logic, with
  51.4 fF of wire. The far loads read up to 438 ps at FF. No size of the driver mends it; the
  net has to be split. The ECO's repair round had found the net, but its route draws every wire
  again, and the new route left it so.
- The short: ``gen_bank[3].u_bank.sram_data_low[45]`` joins the mirrored SRAM's ``rd_out[45]``
  pin (right edge, y 13.3 um) to ``_24864_`` beside the SRAM's foot. R18 routes it on M5 at
  x 138.684 um, just outside the macro. In the ECO that track is taken lower down, and the
  router's guide for the net runs in the global cell that holds the pin, most of which lies
  over the SRAM: it climbs to M5 at x 137.964 um, inside the macro's outline, from an M4
  landing that overlaps the macro's obstruction and its VSS pin. The first route of A14 left
  the same pattern at bank 2's ``sram_data_high[33]``; A13 left 8 markers at bank 3's pins.

Trials N1 and N2 (by hand, on A14's swap database, 6 threads)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both split ``net7100`` three ways and routed it, its new nets and the shorted net again beside
every kept wire (the kept-wire route that had segfaulted on R16, A6, ran through here).

- N1: the route went from 204 markers to 2 after six passes and stayed at 2 or 3 through
  thirty (21 minutes): the same short, drawn again 3.8 um higher (M4 at y 8.028 um).
- N2: as N1 with cut layer V4 blocked over each SRAM but for a 0.1 um strip along its pin
  edge during the route: the router drew the same wire and broke the blockage as well
  (3 markers: the two shorts and a cut short against the blockage).

So routing the net again does not serve while its guide lies over the SRAM.

The round (commit c274eaf)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_mend.tcl`` (make's ``eco_mend``, after the swap round; the ECO's final stage now
reads its ``eco2.odb``) times the swap round's database on the first repair round's
extraction, whose wires it keeps, and:

- splits each net over the slew or capacitance limit among BUFx6f buffers, one amid each group
  of its loads (k-means, a group spanning at most 20 um), legalizes them with every other cell
  locked, and routes the split nets again beside the kept wires;
- gives each net that the last route's markers name (read from the markers that the router
  keeps in the database) the frozen slice's wires back, drawn from the frozen slice's DEF,
  where all its pins are the frozen slice's, on the same cells at the same places; any other
  such net is routed again;
- stops (``flow/eco_mend_check.tcl``) if a kept cell moves, changes master or goes, if a cell
  is added that it does not list as a buffer, or if a signal net is left without wires.
  ``tests/eco_mend_damaged.tcl`` (CI step 14) shows the check stopping on six damaged copies
  of the slice's placed database and passing on two clean ones.

A15 (``make eco-slice`` by hand with the working tree of c274eaf, 6 threads; A14's stages up to
the swap round, from ``make signoff`` at c63cf31, stood)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``net7100`` split into groups of 10, 11 and 9 loads; the shorted net got R18's wires back,
  and the route moved their lowest M4 jog from y 1.068 to 0.924 um; 4 nets routed again; 0
  markers after six passes (19 minutes for the round).
- Final report: setup +1.4 ps at SS, hold +24.2 ps at SS and +13.3 ps at FF (as A14); no pin
  over a slew, capacitance or fanout limit at SS or FF; 31,825 cells (A14: 31,822), 4,697.8 um2
  with taps; outline and all pins identical to R18's (``scripts/compare_def.py``).
- Arbitration loop: +74.3 ps register to register (A14: +41.9 ps), +191.1 ps into the SRAM
  inputs (A14: +190.9 ps), below the 100 ps target as before.
- Excerpts: ``excerpts/gxb_slice_eco_final_A15.rpt``, ``excerpts/arbitration_loop_A15.rpt``;
  picture ``images/gxb_slice_eco_final_A15.png``.

S41, F19 and H11
~~~~~~~~~~~~~~~~

- S41 (``signoff run signoff/gxb_slice_eco.toml -j 8 --record``, whole, on A15, by hand): SIGNOFF
  OPEN, 28 checks pass, routing (0 shorts, 0 rule violations), lvs, electrical (worst slew
  295.8 ps at SS), slack (+1.2 ps setup, +13.3 ps hold at FF) and frozen among them; only the
  outline goal is open (16,183.8 um2 against 13,341 um2, as the slice's). The pending rows
  ``gxb_slice_eco:routing``, ``:lvs`` and ``:electrical`` were removed before the run;
  ``runs/signoff.csv`` holds its figures. Excerpt ``excerpts/gxb_slice_eco_signoff_S41.rpt``.
- F19 (flat timing with A15 and T15's top, by hand): all four sessions pass; setup +8.8 ps at
  SS (F18 with A14: +6.4 ps), hold +5.1 ps at FF, across the boundary +18.2 ps and +31.2 ps at
  FF. Excerpt ``excerpts/flat_timing_eco_F19.rpt``.
- H11: ``make handoff-gxb_slice_eco`` on A15, by hand: the ECO slice's hand-off views written.

Open
~~~~

- The round runs at the ECO level only, since a new slice database makes the top and the ECO
  run again. Trial N3 (by hand, outside make, 6 threads, on R18's swap database with its
  third round's extraction, writing only into a scratch folder) ran a copy of the round on the
  slice: its 20 slew pins lie on 16 two-load nets whose repair buffers (``wireNNNN``) drive
  two registers 40 to 80 um apart, each split into two one-load groups. The first route stopped
  with DRT-1231 on two register D pins of untouched nets; with those two nets' wires dropped
  too, the route ended with 0 markers after six passes (11 minutes). Timed on its own
  extraction at SS in the flow's mode, 5 pins stay over the limit, all on the inputs of the
  added buffers (worst 430.8 ps), against 20 on R18's database timed the same way: a buffer
  placed amid a group far from the driver moves the long wire in front of itself. The round
  places such buffers no better, and has no retry on DRT-1231
  (``excerpts/slice_mend_trial_N3.txt``).
- Restoring the frozen slice's wires serves only nets whose pins are all the frozen slice's at
  the same places; a marker net with an ECO cell on it is routed again, which N1 and N2 show
  may draw the same marker.
