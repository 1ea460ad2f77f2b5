R1 to R4: the slice's first global routes
-----------------------------------------

The slice went through the clock tree and timing repair on its first try at the real clock,
and then overflowed in global routing. Three causes were found, one at a time, from the
congestion report and the nets that it names.

R1 routed the 155 x 90.18 um slice with 5.28 um SRAM channels. Five congestion iterations
took 20 minutes and left 3,068 overflows, mostly on the horizontal layers::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              201519        155827           77.33%             5 /  0 / 1426
   M4              218786        147292           67.32%             6 /  1 / 1390
   Total           909190        558818           61.46%            13 /  9 / 3068

The overflow sat over the middle of the slice, at the mouths of the bank 1 and bank 2
channels and in the logic above them (``excerpts/gxb_slice_route_R1_congestion.rpt``). The
worst nets were SRAM write data nets. Synthesis had kept one 128-bit write data register for
the whole slice, so each half drove the SRAMs of two banks 78 um apart, and the router ran
those nets over the SRAM row, where M2 to M4 are blocked. A repair buffer that drove logic
above the SRAMs had also been pulled into a channel fence because it stood inside it.

The fixes for R2 were:

- Each bank has its own write data register behind its own clock gate, loaded only on that
  bank's writes, and fenced into the bank's channel with the read registers
  (``rtl/gxb_slice_input.v``). The bench and the slice bench passed on the change.
- The channels are 7.02 um wide, which makes the slice 162 um wide.
- A cell joins a fence only when it drives a fenced cell, so other cells are moved out.
- The fence edges lie on the site grid. Off the grid, the legalizer could not place the
  fenced buffers at the channel's top row (``DPL-0017``).

R2 still had not converged after 18 minutes of iterations and was stopped. R3 made the
logic band above the SRAMs 20% taller (a 99.9 um high slice). Two congestion iterations
then left 3,014 overflows, but 2,408 of them lay in global cells without any capacity, at the
SRAM pin edges, and the logic band was clear (``excerpts/gxb_slice_route_R3_congestion.rpt``).
A global cell that holds an SRAM's M4 pins lies mostly over the SRAM's obstruction, so each
net to those pins counts as overflow however often it is rerouted, and the iterations can't
converge. R3's full run was also slowed by the clock nets' double-spacing rule, which the
router dropped net by net, running all its iterations again after each one::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: gen_bank\[0\].u_bank.read_clk

R4 takes the rule off the clock nets before global routing and allows the overflow that stays
at the SRAM pin edges, for detailed routing to resolve from the channel side.

==========  =====================  ================  =======================  ==================
Run         Outline (um)           Channels (um)     Overflow                 Global route time
==========  =====================  ================  =======================  ==================
R1          155 x 90.18            5.28              3,068 (5 iterations)     20 min
R2          162 x 90.18            7.02              not reached              stopped at 18 min
R3          162 x 99.9             7.02              3,014 (2 iterations),    56 s for 2
                                                     2,408 at pin edges       iterations
==========  =====================  ================  =======================  ==================

The taller slice leaves the routed utilization below the plan's 56%. The outline that gives
56% is derived from the routed cell area in the RTL freeze record.
