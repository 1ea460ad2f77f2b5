The slice's hold margin for flat timing (R15, R16)
==================================================

Flat run F6 read -1.5 ps of hold at FF inside ``u_slice2``, from
``gen_bank[3].u_bank.u_sram_high.wdata[25]_reg`` into the low SRAM's ``wd_in[25]``, where
the slice alone read +6.5 ps (S20). The common point of launch and capture lies in the top's
tree in flat timing, at ``clkbuf_1_0_0_clk``, and the reconvergence credit of that path
(10.8 ps) ends there, while in the slice alone it reaches the slice's clock port. Hold inside
the slice therefore needs about 8 ps more than the slice alone shows.

R15 raised the slice's hold margin to 12 ps after the clock tree and to 15 ps in the timing
ECO rounds (``eco_hold_margin``, new in ``flow/eco_timing.tcl``; the top keeps 8 ps). Hold came
to +14.1 ps at FF, but setup ended at -29.9 ps after three rounds, on ``rst_n`` into the
enable of ``gen_bank[1].u_bank.gen_entry[5].u_entry_gate``, where a NAND2x1 drove 18.1 fF to
the gate with 235 ps of slew. Each round's repair read +30 ps, and each route took it back to
-62.5 and -51.3 ps.

R16 keeps 5 ps after the tree, so its stages up to detailed routing are R14's, and 15 ps in the
ECO rounds. R14's routed database was taken and its stage records written again, since the
changed settings do not reach those stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin after the tree, in the ECO (ps)
     - Setup at SS (ps)
     - Hold at SS, FF (ps)
     - Cells
     - Area (um2)
     - Arbitration loop (ps)
   * - R14
     - 5, 8
     - +18.8
     - +20.7, +6.5
     - 28,030
     - 4,262.8
     - +130.4
   * - R15
     - 12, 15
     - -29.9
     - +34.7, +14.1
     - 28,674
     - 4,316.5
     - not run
   * - R16
     - 5, 15
     - +13.1
     - +25.6, +14.1
     - 28,693
     - 4,311.2
     - +119.7

R16's arbitration loop reads +119.7 ps register to register and +243.3 ps into the SRAM
inputs (``runs/excerpts/gxb_slice_arbitration_loop_R16.rpt``), above the 100 ps that the ECO
needs. Its final report and round figures are in ``runs/excerpts/gxb_slice_routed_R16.rpt``,
its picture in ``runs/images/gxb_slice_final_R16.png``. Its DEF keeps R14's outline and pins.
