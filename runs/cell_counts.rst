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
