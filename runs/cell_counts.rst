S1: first synthesis and the replay queue depth
----------------------------------------------

The slice was mapped at three queue depths with Yosys (``synth -flatten``, ``dfflibmap``
and ABC's ``map -D 1176`` on the ASAP7 LVT SS Liberty), before buffering, the clock tree
and scan. The counts include the eight SRAMs.

.. list-table::
   :header-rows: 1

   * - REPLAY_DEPTH
     - Cells
     - Flip-flops
     - Clock gates
   * - 4
     - 18,278
     - 3,229
     - 20
   * - 6
     - 23,832
     - 4,245
     - 28
   * - 8
     - 29,729
     - 5,297
     - 36

A depth of 6 comes nearest the planned 24,000 cells, so ``REPLAY_DEPTH`` is 6. The flow's
own synthesis, which maps for delay with a parallel-prefix carry map, gives 26,538 slice
cells at that depth (run P4) and gave 19,288 at a depth of 4 (run P1).

The top's own logic, with the slices as black boxes, synthesized to 53,249 cells (run P5).
Its units mapped alone to 31,598 cells for the return merge, 13,995 for the request front
end, 2,373 for the ingress writer, 529 and 290 for the two sides of the APB slave and 241
for the descriptor table. The top is therefore near 53,000 cells, above both the
requirements' estimate of 17,000 and the plan's 24,000.

U1: unit counts of the frozen RTL
---------------------------------

The slice's units were mapped one at a time by the flow's own ``flow/synth.tcl``, run from a
scratch copy of ``flow/`` in which each unit was the design (``gxb_bank`` at ``REPLAY_DEPTH`` =
6), and both levels were mapped whole again from the RTL of the freeze. The counts are before
buffering, the clock tree and scan, and include the SRAMs.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
   * - ``gxb_bank``
     - 4,841
   * - ``gxb_return_xbar``
     - 6,238
   * - ``gxb_slice_input``
     - 2,537
   * - ``gxb_slice``, whole
     - 26,482
   * - ``gxb_top``, whole, slices as black boxes
     - 53,500

The units add up to 28,139 slice cells, 6% above the whole slice, since the whole mapping shares
logic between the input registers, the banks and the crossbar. The top's 53,500 is 251 cells
above P5's 53,249, from the RTL changes between P5 and the freeze. The design plan's units
table now carries these counts beside the planned ones.
