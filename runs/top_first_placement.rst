P3 and P5: the top level's placement
------------------------------------

The top placed at -27.9 ps (P3) and, on the views of the P4 slice with nothing else
changed, at -61.3 ps (P5). The slack of the same netlist moved by up to 50 ps between runs
when only the slice views or the constraints changed, so a single placed figure is only
indicative. The worst paths of P5 start at an engine's bind register in F1 and pass the
bind bypass, the base add, the bounds check and the credit logic into the owed-credit
counters, about 25 cells deep::

   Startpoint: u_frontend.g_engine[0].u_decode.f1_bind_reg
   Endpoint: u_frontend.u_engine_credits.owed[17]_reg
                                -61.3   slack (VIOLATED)

Eleven endpoints fail, all in the front end. The flow runs no ``repair_timing`` yet, and
the path holds undersized gates (a NAND3x1 driving 8 fF at 120 ps of slew), so part of the
miss is sizing. The rest is logic depth in the front end, which is the next RTL change.

The top holds 53,249 cells after synthesis against the specification's planned 34,000,
and 10,523 flip-flops. The return merge alone mapped to 31,598 cells in its own
synthesis: its result tables hold 128 entries of 35 bits, each written from four slice
lanes. The top is therefore well above both the requirements' estimate of 17,000 cells and
the plan's corrected 24,000.

Report excerpts are in ``excerpts/gxb_top_place.rpt`` and
``excerpts/gxb_top_place_worst_path.rpt``, and the picture is ``images/gxb_top_placed.png``.

P6 tried ``repair_timing -setup`` in the top's electrical repair stage, ahead of detailed
placement. The stage met a far worse design than the placed P5 report shows and gave up::

   [INFO RSZ-0094] Found 9192 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -730.97

The cause was not found. The stage times the design before legalization, and its slack
before repair was not compared with the placed figure of P5. The change was withdrawn, and
the flow stays as it was for P5. The stage's timing has to be read before repair is tried
there again.
