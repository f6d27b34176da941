place-1: placement of the balanced RTL
======================================

The lane, detection and profile RTL with carry-save arithmetic synthesized to 93,255
cells (21,209 um2 with the macros), against 116,397 in the early synthesis of place-0.
SLVT cells are 18.3% of the 94,745 placed cells, against the limit of 28%.

Timing-driven global placement was dropped for this run. Each of its repair rounds took
about 25 minutes at this size, against 2.3 minutes for the whole routability-driven
placement, and the repair stage after it closes setup before the clock tree. The
half-density blockages in the bank channels are removed after global placement, because
the detailed placer treats them as full blockages, and the floorplan check now measures
channel fill instead (16% to 27% of the rows, limit 50%).

Detailed placement reported::

   worst slack max 14.07
   tns max 0.00
   worst slack min 4.38
   Design area 22824 um^2 54% utilization.

The worst setup path runs from ``lanes[0].u_lane/tap_index[0]`` through five buffers
(about 470 ps) to the 24:1 coefficient multiplexer and ``coef_digit``. The tap index
selects every coefficient bit of both lanes' multiplexers, so its fanout is the limit;
replicating the register, one copy per coefficient group, is the fix planned for the
clock-tree stage, where the tree's skew and the clock-gate setup will take part of the
margin.

.. list-table::
   :header-rows: 1

   * - figure
     - place-0
     - place-1
   * - synthesized cells
     - not recorded (116,397 in the early synthesis)
     - 93,255
   * - WNS at SS (ps)
     - +47.4 (after repair)
     - +14.1 (after detailed placement)
   * - TNS at SS (ps)
     - 0
     - 0
   * - global placement
     - timing-driven, about 30 minutes
     - routability-driven, 2.3 minutes

The floorplan and scan check passed on the stitched database (8 of 8 chains, pins in
order, macro orientation and gaps, M9 strap pitch 40 um). Not run: clock tree, hold with
propagated clocks, routing, IR drop, and the shift-mode check of unconstrained endpoints,
since OpenSTA leaves registers behind a clock gate whose test enable is held at 1
untimed.
