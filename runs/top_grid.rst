The top's supply grid at the slices and the regfiles
====================================================

Where the drop lay on T7d (G0)
------------------------------

OpenROAD's ``analyze_power_grid`` was run from a scratch script outside the repository on a
copy of T7d's final database, with S19's layer resistances (M8 and M9 at 0.401 ohm per
square), the instance powers of S19's power run (each slice 50.56 mW, each regfile 7.7 mW
with the 3 mW read estimate) and the bumps of ``signoff/gxb_top_power.toml`` as the only
sources. It read S19's figures exactly::

   Worstcase IR drop: 1.57e-02 V   Percentage drop  : 2.25 %   (VDD)
   Worstcase IR drop: 1.50e-02 V   Percentage drop  : 2.14 %   (VSS)

The drop was split by setting the layers from the bumps down to 0.001 ohm one group at a
time, in the order of the table below, and reading each step's difference at the worst
slice and the worst regfile. The grid was then stripped from the copy and built again by
the pdn stage's script for each variant, on T7d's placement. The unchanged script gave G0's
figures again.

The current map shows how the analysis feeds a slice. It takes each slice as one instance
and feeds its 72 mA into every M5 supply strap of the slice's abstract at three points:
both ends and the middle of the strap. With stacks of three cuts only where an M8 strap
crosses, 5.6 um apart, up to 0.75 mA a point ran as far as 2.8 um along the 0.12 um strap
(3.9 ohm/um) and up a single stack. That is the 9 mV of the slices' 15 mV that lay in M5
and the stacks. Most of the regfiles' drop lay in the M8 and M9 mesh between them and the
bumps, since both stood side by side between the spine row's VDD bump at x = 10 um and its
VSS bump at x = 60 um and drew 22 mA from the same mesh.

The change
----------

``flow/pdn_gxb_top.tcl`` finds the slice's M5 strap pairs, their pitch and their length in
the slice's abstract, and the slice grid now holds:

- an M7 strap 0.544 um wide over each slice strap, each covering its own net's strap and
  growing away from the pair, joined to every M8 crossing;
- M6 pairs 0.288 um wide across the slice at both ends of the straps and at every eighth
  of their length, the middle included, joined to the slice straps and the M7 straps.

With M7 straps in the slice grid, pdngen draws no stacks from M5 to M8 there, so the M6
rows are the straps' only joints to the top, each of two V5 cuts: nine a strap, 12.5 um
apart, where there were 18 stacks of three cuts 5.6 um apart.

``flow/floorplan_gxb_top.tcl`` places one regfile in each of the first two gaps of the
spine's bump row, centred 20 um from its VDD bump (x = 30 and 90 um), since a VDD bump there
feeds two M9 straps of its net and a VSS bump three. ``u_regfile0`` moves 2.2 um east and
``u_regfile1`` 47.8 um east. In the estimates the regfile was moved in the database and the
6,796 instances under its new place were removed (5,443 fillers and taps, 0.32 mW of logic).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Grid at the slices, regfiles
     - VDD worst (mV)
     - VSS worst (mV)
     - Global route overflow
   * - G0
     - T7d (S19)
     - 15.73, u_slice2
     - 14.99, u_slice1
     - 1,472
   * - G1
     - M7 0.288 um, M6 rows at the ends and middle, T7d's regfiles
     - 11.63, u_regfile1 (slices 11.0)
     - 10.88, u_regfile0
     -
   * - G2
     - M7 0.544 um, same rows, T7d's regfiles
     - 11.58, u_regfile1 (slices 8.4)
     - 10.27, u_regfile0
     - 1,570
   * - G3
     - G2, regfiles as J3 (x = 8.2 and 55.8 um)
     - regfiles 5.3, 10.7
     - regfiles 10.2, 4.4
     -
   * - G4
     - G2, regfiles centred at x = 30 and 90 um
     - 9.71, u_regfile1
     - 9.02, u_regfile1
     -
   * - G5
     - M6 rows at every sixteenth, regfiles as G4
     - 9.48, u_regfile1
     - 8.74, u_regfile1
     - 1,857
   * - G6
     - M6 rows at every eighth, regfiles as G4 (committed)
     - 9.56, u_regfile1 (slices 8.1)
     - 8.80, u_regfile1 (slices 6.7)
     - 1,573

G1 to G4 joined each slice strap at its three feed points alone. The analysis reads them
well, but a slice's real current, drawn along the whole strap, would run up to 25 um along
M5, so the rows were spread over the strap (G5, G6). A regfile centred at x = 85 um read
10.2 mV of VDD drop. M6 rows of 0.16 um at every sixteenth read 10.65 mV at u_slice2.

The overflow column is ``global_route`` on T7d's placement with every signal wire removed,
the flow's layers and adjustment, and the regfiles at T7d's place. T7's own global route
read 1,572 overflows, and its placement routed to no marker after the timing ECO.

G6 by segment, at the worst slice and the worst regfile of each rail (mV):

.. list-table::
   :header-rows: 1

   * - Segment
     - VDD slice, G0 / G6
     - VDD regfile, G0 / G6
     - VSS slice, G0 / G6
     - VSS regfile, G0 / G6
   * - bumps and M9
     - 6.4 / 5.6
     - 8.0 / 5.5
     - 4.8 / 4.1
     - 7.1 / 4.9
   * - M8 and V8
     - 0.8 / 0.7
     - 1.6 / 1.3
     - 0.7 / 0.6
     - 1.3 / 1.0
   * - V5 to V7, M6, M7
     - 5.2 / 1.8
     - 1.4 / 1.4
     - 4.0 / 2.0
     - 1.3 / 1.5
   * - M5 and V4
     - 3.3 / 0.0
     - 1.0 / 1.1
     - 5.5 / 0.0
     - 1.1 / 1.0
   * - below M4
     - 0.0 / 0.0
     - 0.4 / 0.3
     - 0.0 / 0.0
     - 0.3 / 0.4
   * - total
     - 15.7 / 8.1
     - 12.4 / 9.6
     - 15.0 / 6.7
     - 11.1 / 8.8

The slices are u_slice2 (VDD) and u_slice1 (VSS), the regfiles u_regfile1 (VDD) and
u_regfile0 in G0, u_regfile1 in G6 (VSS). G6 reads 9.56 mV (1.366%) of VDD and 8.80 mV
(1.258%) of VSS drop against the top's 1.5%; with the slice's 0.374% (S17) the sum is
1.74% against 2%. What is left lies mostly in the mesh from the bumps, whose M9 straps
stay where ``scripts/write_power_sources.py`` puts its sources.

Tracks
------

Over each slice, G6's straps block 26.1% of the M7 track length (663 of 2,531 tracks
whole) and 7.2% of the M6 track length (117 of 1,561 tracks whole), against 0.0% and 0.5%
for T7d's straps, not counting via landings. T7d's signal wires used about 3.5% of the M7
and 1.3% of the M6 track length over the slices. Nothing is added in the channels or the
spine. The regfile grid moves with ``u_regfile1``.

Global placement with the new floorplan
---------------------------------------

The flow's floorplan, scan, pdn and global placement stages were run from T7d's netlist and
R8b's slice views in two scratch trees, one with the committed scripts and one with the
scripts before this change, and each placement was routed globally as above (a single
thread, no repair). Both read 96 and 92 overflows over the slices. In the spine, the old
floorplan read 813 at the regfile pair's east side (x = 30 to 50 um), and the new one 155 at
``u_regfile0`` and 891 around ``u_regfile1`` (x = 80 to 100 um): 1,132 in all against 898,
with 1.7% more wire (800,892 um against 787,586 um).

.. list-table::
   :header-rows: 1

   * - Floorplan and grid
     - M2
     - M4
     - M6
     - Total
   * - before
     - 84
     - 247
     - 563
     - 898
   * - committed
     - 112
     - 290
     - 712
     - 1,132

Not checked
-----------

- Routability: a static estimate does not route. The global routes above are the only
  check, and no detailed route was run. ``u_regfile1``'s new place moves the regfiles'
  congestion east and adds to it, and its timing was not looked at.
- DRC of the new via arrays (V5 under the M6 rows, V6 and V7 under the M7 straps) and the
  landings of the M6 rows; all use a cut pitch of 0.078 um as the stacks before them.
- signoff's own ir check, which needs a whole top run. The flow's floorplan, scan and pdn
  stages ran on T7d's netlist with R8b's slice views and with an abstract of the 94.5 um
  slice's pdn stage (die 245.43 um high for that run only), without errors; neither was
  estimated.
- The figures follow the analysis' three feed points on each slice strap, which three of
  the nine M6 rows serve. A slice's current drawn along its straps runs up to 6.2 um of M5
  to a joint, against 2.8 um before, which neither level's analysis sees.
- The spine's M5 pairs do not line up with the slices' straps as the script's comment
  intends: the core grid's offset also places a strap's centre, and VSS comes first, so
  each spine VSS strap stands 0.06 um over a slice VDD strap's line. They end 0.5 to 0.8 um
  short of the slices and touch nothing. This was left as it is.
