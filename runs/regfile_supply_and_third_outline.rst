The regfiles' supply, and the slice's third outline
===================================================

The top's descriptor regfiles
-----------------------------

The top's ir run S9 on T4b read 2.88% of VDD and 3.84% of VSS drop against the top's 1.5%,
the worst at ``u_desc_table.u_regfile0.u_macro`` (20.2 mV VDD at x = 12.34 um, 26.9 mV VSS).
Each regfile draws 7.7 mW in the sign-off power run, about 11 mA. Both stood side by side
at the spine's west end (x = 8.2 and 22.5 um), on the spine row's VDD bump at x = 10 um,
with the nearest VSS bumps 42 um north and south and 50 um east. Each was crossed by one
M5 pair of the spine's 5.06 um pitch, joined to M8 by stacks of three cut rows.

Estimates (E1). OpenROAD's ``analyze_power_grid`` was run from a scratch script outside
the repository on T4b's final database, with the layer resistances, instance powers and
bump sources of S9's ir run; for each variant the supply wires were removed and the grid
was built again by the pdn stage's script, and for a moved regfile only the macro was moved
(the cells under its new place stay and lose their rails, so their figures are left out).
The estimate with the grid rebuilt unchanged read S9's figures exactly (3.84% VSS).

.. list-table::
   :header-rows: 1

   * - Variant
     - VSS drop (mV)
     - VDD drop (mV)
   * - as built (T4b, S9)
     - 26.9
     - 20.2
   * - whole-width M5-to-M8 stacks over the regfiles
     - 13.2
     - 7.9
   * - three more M5 pairs between each two of the spine's over the regfiles
     - 11.5
     - 7.9
   * - both
     - 11.3
     - 7.2
   * - both, the pair centred between the VDD and VSS bumps (x = 24 and 38 um)
     - 9.4
     - 9.9
   * - added pairs with six cut rows, pair at x = 24 and 38 um
     - 9.5
     - 10.0
   * - added pairs with three cut rows, u_regfile0 at x = 8.2 um, u_regfile1 on the VSS
       bump (x = 55.8 um)
     - 9.3
     - 9.3

The added M5 pairs shorten the path from the regfiles' M4 bars to M8; what is left is the
M8 and M9 mesh between the regfiles and the bumps of the other net, so the regfiles must
stand between a VDD and a VSS bump.

Runs, each through make at 8 threads on R8b's slice views:

- T6, whole-width stacks over the pair at x = 24 and 38 um: 2,377 overflows at global
  route, 1,832 on M6, all in x = 20 to 60 um and y = 100 to 160 um, around the regfiles.
  Stopped when detailed routing began.
- T7, six cut rows: 1,572 overflows (M6 1,046, M4 379), in the same place; -45.0 ps of
  setup and -7.8 ps of hold at global route.
- J3, in a tree of its own, u_regfile0 at its old place and u_regfile1 on the VSS bump:
  771 overflows (M6 460, M4 237), around and below u_regfile1; -54.2 ps and -23.8 ps.

- J4, in the same tree, both regfiles at their old place with the added M5 pairs and three
  cut rows: 241 overflows (M6 208), none at the regfiles, most in the upper channel as in
  T5; -62.8 ps and -21.2 ps. Its estimate reads 11.5 mV VSS at u_regfile0 (1.65%).

The congested nets in T7 are the ingress beat data, the return data of slices 0 and 2, and
the regfile read data. The regfiles block M2 to M4, so every horizontal wire over them
takes M6, and they now stand in the path of the ingress bus and of the return buses that
come down from the slices' west engine pins (x = 1 to 44 um).

R10: the slice's third outline attempt
--------------------------------------

R9 put the slice's overflow at the 56% outline (162 x 82.08 um) in x = 60 to 100 um, where
the buses of both written words ran east and west. Word s feeds banks 0 and 2 and word s+4
banks 1 and 3, and with the banks in order each word's pins stood between two channels
40 um apart. R10 took R9's outline with the SRAM pairs placed in the order 0, 2, 1, 3 from
west to east, so that each word's two banks stand side by side and its pins sit between
their channels (about x = 41 and 121 um). It ran through make at 6 threads, in a tree of its
own, to global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - M2 usage
     - M4 usage
     - Setup at global route (ps)
   * - R9, banks in order
     - 12,518
     - 81.5%
     - 82.7%
     - -121.5
   * - R10, banks 0, 2, 1, 3
     - 12,423
     - 82.7%
     - 82.8%
     - -143.1

The overflow moved with the word pins (by 10 um columns, R9's peak of 3,400 at x = 80 um
became 1,584 and 1,837 at x = 40 and 50 um and about 1,000 a column from 100 to 130 um),
and it is spread over the whole height in both runs. So the two horizontal layers are
short of the slice's demand all over the 56% outline, and not only where the words cross.
R10 is the third well-founded attempt at the 56% target (155 x 90.18 um with narrow
channels, R9, R10); the target stays listed as missed in ``signoff/pending`` with R8b's
40.8% at 162 x 99.9 um. A further attempt would need a horizontal layer above M5 inside the
slice, which the top now uses over the slices for its own wires and for the stacks from its
M8 mesh down to the slices' M5 straps; it was not tried.

T7 was kept, since its detailed routing had begun and its passes were converging when J3
and J4 reached global route. J3's estimate is as good as T7's with half its overflow, and
J4 routes as T5 did but misses the 1.5% on its estimate, so J3's placement is the next one
to try on the top.
Detailed routing took 80 minutes (violations after each pass 32,364, 6,755, 5,818, 408,
57, 24, 20 and then 3 for the last passes). The three left lie at u_regfile1's east edge:
an M4 end-of-line keep-out at the pin ``rd_data1[28]`` and two M6 spacings to a VDD landing
of the stacks over the regfile. The timing ECO on the routed database read -52.7 ps of setup
and -10.6 ps of hold before repair and +30.0 ps and +8.0 ps after it on its estimate, with
980 cells added, and its route draws every wire again.

The ECO's route ended with no marker (67 minutes), but T7's final database read -607.9 ps
of setup at SS (TNS -59,860.7 ps), +16.5 ps of hold at SS and -4.6 ps at FF, 57,423 cells.
The worst path runs from ``eng_req_tag[5]`` on the north edge through two hold buffers of
the ECO, ``hold15532`` at (165.3, 231.7) and ``hold15526`` at (165.6, 204.7), to its input
buffer ``input380`` at (116.3, 153.1) in the spine: the port net runs over slice 2, where no
row lies, so legalization put the ECO's hold buffers into the channel between the upper
slices, 50 um east, and each leg carries 79.4 fF. The repair's own estimate, made before
legalization, had read +30.0 ps. ``flow/eco_timing.tcl`` now keeps the hold repair off the
port nets of a level with hardened blocks (1,243 nets on the top), so that those paths get
their hold buffers after the input buffer, in the spine; the slice's ECO is unchanged.

T7b ran T7 again from its timing ECO with that change, through make at 8 threads: the ECO
read -52.7 ps and -10.6 ps before repair and +29.2 ps and +8.0 ps after it, its route took
73 minutes to no marker, and the final database reads -11.7 ps of setup at SS on one
endpoint (``ing_sop`` into ``u_ingress.beats_q[7]_reg``), +10.9 ps of hold at SS and +6.3 ps
at FF, and 22 pins over the slew limit at SS, the worst 495 ps at the output port buffer
``output1161`` (``excerpts/gxb_top_routed_T7b.rpt``). Note that the ECO's log prints
EST-0027 (no estimated parasitics, wire load models used) right after the port nets are
made dont-touch, so the hold repair of T7b may have timed the changed nets by wire load;
the final database's hold passes at both corners.

S14 (``--only ir,slack,electrical`` on T7's final database, 4 jobs):

- slack: setup -607.5 ps at SS on the path above (185 endpoints), output setup -120.8 ps at
  SS on ``eng_rsp_valid[6]``; hold +16.5 ps at SS and -4.6 ps at FF on one scan path in
  the APB core.
- electrical: 204 pins over the slew limit at SS, the worst 1.416 ns at ``hold15702/A``, all
  on those port nets and their input buffers.
- ir: 2.45% on VDD and VSS, the worst 17.2 mV at the ECO's hold buffers in the upper
  channel (164.9, 203.6). The descriptor regfiles read 9.5 and 11.2 mV VSS and 12.4 and
  10.8 mV VDD. This run counts each slice's 50.6 mW from the slice's own run S13 at the top,
  which S9 did not (S9 read no power for the slices), and the slices' supply terminals read
  13 to 16 mV. E1's estimates left the slices out too, so the regfiles read 1 to 2 mV worse
  than estimated. The slices' current through the top's mesh is now the main part of the
  top's drop.

M5: the slice's mutants by its own bench
----------------------------------------

S13 read 76.7% of all drawn mutants and 80.0% of the control mutants caught by the design's
own bench alone, the rest by the slice's unit bench. The top testbench gained phases in its
``late`` and ``resets`` runs (the bench allows twelve runs, all in use): engines e and e+4
must be answered in the same replay turn, loads stacked to one word in separate queue
entries must be answered oldest first and before a partner's stream to the word ends, and a
core reset taken with loads queued in all 16 banks must leave nothing stale. M5 read 83.3%
and 90.0% by the own bench alone (``excerpts/gxb_slice_mutants_M5.rpt``); mutants 2, 26 and
105 are now caught by it. Weaknesses that stay:

- Mutants 19, 22 and 27 invert a reset value of a one-cycle grant or valid bit. The
  spurious valid leaves the slice in its first cycle out of reset, when the top's result
  table holds no open entry and no engine has credits yet, so nothing at the top's ports
  shows it; only the slice's unit bench catches them.
- Mutants 9, 103 and 110 act on one queue entry or entry pair that the top bench's traffic
  did not reach, and 29 (an inverted age order) delayed one load by about 1,000 cycles
  without breaking a bound the bench checks. An exact replay count at the top would need a
  cycle-accurate arbitration model in the reference model.
- The new turn checks assume that a late response leaves a fixed number of cycles after the
  read that serves it, which is slightly tighter than the specification's "at the earliest".
- Survivor 107 of S13 (an entry's clock-gate enable during reset) was proved equivalent in
  M5.

S15 (``--only ir,slack,electrical`` on T7b's final database, 8 jobs,
``excerpts/gxb_top_signoff_S15.rpt``): setup -11.3 ps at SS on the one endpoint above, hold
passing at every corner (worst +6.4 ps), 22 slew pins at SS on output port buffers whose
port nets run over the slices, and ir 2.25% on VDD and 2.14% on VSS, the worst 15.7 mV at
the supply terminals of the slices and 9.5 to 12.4 mV at the regfiles. The top's ir miss is
now the slices' current through the top's M8 and M9 mesh, which neither E1 nor S9 counted.

