Repair on the top's global routes and its port buffers (T8a, T8b)
=================================================================

T7d's top reached +8.8 ps of setup after its repair behind the clock tree, read -45.0 ps at
global route and -52.7 ps once routed, and needed three timing ECO rounds of about an hour of
detailed routing each. Its first round's hold and slew buffers on the port nets over the upper
slices were legalized 36 to 43 um into the channel between them, and the third round split
such nets halfway by a heuristic. Two runs tried the fix of the cause. Both ran in a scratch
tree on R14's slice views, stage by stage at 4 threads, with the supply grid of
``runs/top_grid.rst``, so their figures judge the flow and are not the release's.

Repair on the global routes (T8a)
---------------------------------

``flow/global_route.tcl`` now repairs slew, setup and hold on the global routes' parasitics
when the level's settings ask for it (the top's ``global_route_repair``), legalizes the new
cells and routes the changed nets again. ``flow/repair_design.tcl`` also splits nets longer
than the top's ``max_wire_length`` of 120 um, which buffers the scan inputs' nets from the
south edge to the upper slices: T7d left ``scan_in[14]`` behind one BUFx3, 341 ps from its pin
to ``u_slice3``, which flat run F6 read as its -34.8 ps setup miss. That repair added 519
buffers in 477 nets after placement.

On T8a the repair went from -38.3 ps to -168.7 ps. Hold repair put its delay cells on the
port nets of the engine pins, over the upper slices, and legalization moved them into the
channel. ``hold15718`` on ``eng_req_tag[9]`` stood at x = 165.2 um, 35 um east of the line
from the pin (x = 130.8 um) to its input buffer in the spine, and drove that detour with
733 ps of slew. The port buffers themselves had been placed in the channel's upper end, and
their nets ran from the spine up the channel and along the die edge (``output1136`` at
x = 173.0 um for a pin at 206.8 um).

Port buffers below their pins (T8b)
-----------------------------------

``flow/global_place.tcl`` now moves the buffer of each port on the north edge into the
spine's top row, straight below its pin, after global placement, gives the output buffers
BUFx6f, and marks those nets untouchable in the database. Each port net is then one straight
wire over its slice, on the engine pins' M7, and repair, clock tree and hold fixing leave it
alone: hold is mended behind the input buffer, in the spine. The timing ECO keeps them so
too.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after the tree (ps)
     - Setup at global route, before and after repair (ps)
     - Hold at FF, before and after (ps)
     - Pins over the slew limit after repair
   * - T7d
     - +8.8
     - -45.0, no repair
     - -7.8, no repair
     - not reported
   * - T8a
     - +8.6
     - -38.3, -168.7
     - -24.8, -7.5
     - hundreds, up to 863 ps
   * - T8b
     - +10.7
     - -49.1, +6.6
     - -24.8, -7.0
     - 2

The repair's legalization on the global routes moved no cell more than 3.9 um
(``runs/excerpts/gxb_top_route_T8a_T8b.rpt``). Which cells the detailed placement after the
move displaced by up to 46.6 um was not read. The placement is in
``runs/images/gxb_top_placed_T8b.png``: the port buffers form the line along the spine's top
edge between x = 97 and 241 um, and the regfiles stand at x = 30 and 90 um.

What is left
------------

Two pins were over the limit after T8b's repair. ``input388/A`` (``eng_req_valid[3]``) read
415 ps on its port net, which the outside driver of the constraints (BUFx4) drives and repair
may not buffer. Its global route does not run straight down on M7 as its neighbours' do
(``eng_req_valid[2]`` takes 12 guides, M7 from the pin to the spine): it leaves the pin on M3,
runs 23 um along the die edge on M2 to the channel, and down the channel on M2 and M3, 64
guides in all. The grid's new M7 straps over the slice straps take M7 tracks over the slices
(the global router's total resource fell from 4,899,197 on T7d to 4,587,694), and this pin's
column is likely one of them, which was not checked. The other, ``_77614_/Y`` at 324 ps, is an ordinary net that the timing
ECO's slew repair can mend. T8b's detailed route was stopped twice by the kernel's memory limit
beside other runs (about 24 GB beside 13 and 12 GB, then beside a 30 GB session), and ran
through on its third start, at 8 threads, in 68 minutes (``runs/excerpts/gxb_top_routed_T8b.rpt``).

.. list-table::
   :header-rows: 1

   * - Routed, before any timing ECO
     - T7d
     - T8b
   * - Markers after ten passes
     - 3
     - 65
   * - Setup at SS (ps)
     - -52.7
     - -23.1
   * - Hold at FF (ps)
     - -10.6
     - -10.1
   * - Pins over the slew limit
     - not read before the ECO
     - 44, the worst ``input388/A`` at 453 ps

The repair on the global routes halved the setup miss that the timing ECO must mend. Most slew
pins lie between 320 and 355 ps on ordinary nets, which the ECO's slew repair reaches, but
``input388/A`` stays out of its reach on its untouchable port net. The 65 markers, against
T7d's 3, were not read; the grid's new M6 joints and M7 straps are the first suspect. No timing
ECO round has run on T8b. The grid's V6 arrays between the M6 joints and the M7
straps now use a cut pitch of 0.34 by 0.08 um, which no run has yet judged.
