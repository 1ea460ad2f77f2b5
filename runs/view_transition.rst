The slice views' input transition (V1)
======================================

This record covers the cause of flat timing F11's setup miss and a change to the timing
views that was built to global route on the top (run V1). The change is on the branch
``views-transition`` and is not part of release 1.0: it has not been routed.

Cause
-----

``write_timing_model`` characterises each input's setup and hold as one scalar at the input
transition that the constraints give the port, and the views' constraints give none (the
driving cell is left out, since the command adds it to every arc), so each scalar holds only
for an ideal edge. The top met those scalars with +20.1 ps (T12), while it drove the slices'
``req_size[4]`` pins with 410 to 412 ps of slew, and flat timing of both netlists read
-28.5 ps behind those pins (F11): on T12's wires the top's paths through
``u_slice1/req_size[4]`` read +42.5 ps on views written at 150 ps, whose setup scalar is
40.2 ps larger than T12's, so the slow edge cost the slice's gates behind the pin about
110 ps that no view showed.
The views also give their input pins no transition limit, so neither level checked those
slews: on T12's routed wires 469 of the 1,320 timed slice input pins read 150 ps or more,
94 read 250 ps or more and 8 read 350 ps or more, over the kit's 320 ps.

The same slice view for ``req_size[4]`` at SS, written from R16 in three ways:

.. list-table::
   :header-rows: 1

   * - Input transition
     - Hold, rise / fall (ps)
     - Setup, rise / fall (ps)
   * - ideal edge (the views of T12)
     - 98.59 / 63.08
     - 449.75 / 445.94
   * - 150 ps
     - 58.43 / 21.41
     - 489.98 / 487.68
   * - merged (the change)
     - 98.59 / 63.08
     - 489.98 / 487.68

On T12's routed top, with views written at 150 ps, the worst path into a slice reads +31.2
ps (``u_slice0/rst_n``) and ``u_slice1/req_size[4]`` +42.5 ps: the top's own paths have the
room, and what is missing is a limit that makes the top's repair shorten the slow edges.

The change
----------

``flow/view_model.tcl`` writes each level's model twice in one session, its setup and
recovery constraints at a 150 ps input transition and its hold and removal constraints at an
ideal edge (the larger of each), merges the two line by line, and gives each data input a
``max_transition`` of 150 ps, which the level above's repair and checks read as the pin's
limit. Both the slice views that the top reads and the hand-off views take it.
``tests/view_model_damaged.tcl`` shows the merge stop on models that differ outside their
values lines, that differ in length, and that lack a data input.

Run V1
------

V1 built the top from T12's synthesis to global route, on R16's views written by the change,
at 4 threads. Placement's repair found 35 slew violations and the repair on global routes
95 (T12: 41) with 8 capacitance violations, and inserted 126 buffers in 91 nets (T12: 34 in
32). After the repair the stage read +11.6 ps of setup and -4.8 ps of hold in the flow mode,
on one merge-table endpoint (T12: +20.4 and +4.1 ps). A fresh global route of V1's database
in func put every slice input pin but two under 150 ps (``u_slice3/req_word[47]`` 172.1 ps,
``u_slice3/req_word[1]`` 154.0 ps), and its worst path into a slice at +36.0 ps.
V1 was not routed: its route would have run beside the release run's top and ECO routes,
whose memory left too little for a third.

What it leaves open: a route of the top on the new views, its flat timing with the slices,
and whether the swap round closes the hold on the merge table. Excerpt:
``runs/excerpts/views_transition_V1.rpt``.
