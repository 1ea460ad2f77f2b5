The regfiles at the spine's ends (T10)
======================================

T10 is the top in the main flow on R16's slice views, with ``make LEVEL=gxb_top gds`` at 8
threads, after T9's signoff run S22 had failed on 23 route markers at ``u_regfile1``'s pin
edge, on 52 slew pins after one timing ECO round, on one VSS row end beside that regfile and
on three clock pins at TT. Three placements were judged at global route (T10a, T10b, T10c);
only the third was routed.

What the global routes showed
-----------------------------

T10a kept ``u_regfile1`` in the spine's second gap between supply bumps (x = 85.8 to 94.2 um)
and changed the rest: the stacks from M5 to M8 over the regfiles keep three rows of cuts
under seven more M5 pairs between each two of the spine's, in place of six rows under three
more pairs, which keeps the number of cuts and halves the M6 bands that they take; the
regfiles' clock buffers stand beyond the 3 um keep-out strip at the pin edge; a clock leaf
whose sinks stand on both sides of a regfile gets a second buffer for the far side; and the
repair on the global routes keeps 15% of the slew and capacitance limits in hand and may use
SLVT cells for setup. Its M6 overflow fell from 950 to 800, but the overflow within x = 80 to
100 um of the spine rose from 1,284 to 1,441. The congestion report names the nets there: the
upper slice's write data (``u_ingress.wr_data2``) and returns (``rsp_data2``). The slice's 128
``wr_data`` pins stand at x = 55.2 to 107.0 um of its spine edge (read from R16's abstract),
so in the upper west slice they stand right above the regfile, whose obstruction leaves the
spine's lengthwise buses only M6 over two thirds of its height.

T10b moved the regfile to the third gap (x = 125.8 to 134.2 um), still under the buses of the
request and return pins, and its overflow there rose to 2,239. T10c put it at the spine's
east end, in the last gap west of the VDD bump at x = 310 um, unmirrored so that its pins face
west toward the spine's middle, as ``u_regfile0`` faces east from the first gap. No overflow
is left east of x = 200 um. ``scripts/check_layout.tcl`` now asks that each regfile face the
middle (``tests/check_layout_damaged.sh`` passes with the rule failing on the turned copy).

.. list-table::
   :header-rows: 1

   * - Figure
     - T9
     - T10a
     - T10b
     - T10c
   * - u_regfile1, x (um)
     - 85.8 to 94.2, MY
     - 85.8 to 94.2, MY
     - 125.8 to 134.2, MY
     - 285.8 to 294.2, R0
   * - Total overflow
     - 1,633
     - 1,727
     - 2,837
     - 811
   * - M2, M4, M6 overflow
     - 185, 479, 950
     - 292, 616, 800
     - 531, 1,166, 1,102
     - 178, 267, 353
   * - Overflow at u_regfile1 (20 um of spine), at u_regfile0
     - 1,284, 178
     - 1,441, 170
     - 2,239, 298
     - none, 266
   * - Setup before and after the repair on global routes (ps)
     - -58.2, -23.1
     - -62.8, +10.3
     - -150.0, +8.4
     - -125.0, -4.1
   * - Hold at FF after the repair (ps)
     - +4.6
     - -4.7
     - -2.1
     - -13.6
   * - Pins over the slew limit after the repair
     - 4
     - 2
     - 1
     - 14

T10c's repair on the global routes reached +11.2 ps of setup on its own estimate before the
legalization and the incremental route, and read -4.1 ps after them. Its hold repair found 189
endpoints and inserted no buffer (RSZ-0064), leaving -13.6 ps on one scan input
(``u_frontend.f1_row_high[0]_reg/SI``, with 62.7 ps of clock skew from its chain neighbour);
the same repair in a session of its own on T10c's global routes inserted five buffers and
reached +5.0 ps. That difference is not explained and is listed.

T10c routed
-----------

Detailed routing took 70.5 minutes at 8 threads (26.2 GB at its peak) and left no marker after
ten passes, from 36,050 after the first (T9: 24 left). The routed wire is 769,917 um (T9
758,191 um). The routed wires read -36.9 ps of setup and -14.5 ps of hold in flow mode, with
7 pins over the slew limit (T9: 64).
