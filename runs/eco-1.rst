eco-1: timing ECO on the routed route-1 database
================================================

Signoff's full run on route-1 left 15 setup endpoints at SS (worst -18.7 ps), 3 hold
endpoints at FF (worst -6.0 ps) and 9 pins over the 0.32 ns slew limit. The flow's own
estimate had read +17.0 ps of setup on the same layout. The ECO stages
(``flow/route_extract.tcl``, ``flow/eco.tcl``, ``flow/eco_route.tcl``) repair these on the
routed database, with 8 threads, and hand it to the fill stage.

Extraction
----------

OpenRCX with the platform's rule file and the via resistances of its RC file reproduced
signoff's setup figures exactly (-18.75 ps, TNS -97.21 ps, the same 15 endpoints). Hold
read worse than signoff (-11.9 ps against -6.0 ps on ``u_bridge/core_word_q[3]`` and two
SRAM write-data pins), so the flow's hold repair errs on the safe side.

Repair
------

With those parasitics read at both corners, the stage repaired::

   [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
   [INFO RSZ-0051] Resized 23 instances: 3 up, 0 up match, 0 down, 20 VT
   [INFO RSZ-0032] Inserted 27 hold buffers.
   ECO cells added or changed 36, nets routed again 135

The repair's own estimate after setup repair was +10.7 ps, and hold +5.2 ps at FF. Threshold
voltage swaps keep the cell's outline and pins, so those cells stay locked and keep their
wires. Incremental global routing rerouted 60 nets with no overflow.

Routing problems
----------------

Three attempts at incremental detailed routing failed before the one that completed.

- With the extraction in the same session as the repair, the router's first iteration
  reached 1,542,930 markers at 30% and 43 GB of memory, with or without the guides of the
  nets that keep their wires. OpenRCX reorders the database's wires, and the router then
  no longer reads its own clean wiring as clean. Extraction now runs in a session of its
  own (``flow/route_extract.tcl``), and the same iteration counted 701 markers at 30%.
- The router stopped in its first iteration on a pin of a net that had kept its wires::

     [ERROR DRT-1231] Pin u_regs/cells\[0\].coefs\[3\].b_q\[18\]$_DFF_P_/SE does not have access point

  The net is one of the ``scan_en`` tree's leaves (57 pins). A check of every pin for an
  access point after a separate ``pin_access`` did not find it, and flagged every SRAM
  pin instead, so it was dropped. The stage now catches the error, takes the net's wires
  off, gives it back its guides and routes again, up to six attempts.

The routing that completed its first iteration started from the database of the repair
above. Its first attempt stopped on the ``scan_en`` leaf, and the second attempt routed
that net with the others. The first iteration took 40 minutes at 8 threads, far longer
than the 15 minutes that a few dozen changed nets would suggest, and ended with 2,658
markers::

   [INFO DRT-0199]   Number of violations = 2658.
   [INFO DRT-0267] cpu time = 05:01:14, elapsed time = 00:40:09, memory = 35094.70 (MB), peak = 37576.32 (MB)

About 705 of them were counted before the second attempt began, so the router appears to
keep the markers of the stopped attempt. The second iteration took another 46 minutes and
left 1,604::

   [INFO DRT-0199]   Number of violations = 1604.
   [INFO DRT-0267] cpu time = 05:43:03, elapsed time = 00:45:49, memory = 36503.47 (MB), peak = 38727.50 (MB)

The router then stalled in its repair iterations, and the run was stopped at the start of the
sixth::

   [INFO DRT-0199]   Number of violations = 1577.    (iteration 2, 18 min)
   [INFO DRT-0199]   Number of violations = 1566.    (iteration 3, 16 min)
   [INFO DRT-0199]   Number of violations = 1563.    (iteration 4, 16 min)

The first two iterations visit most of the die, so the incremental route costs about as much per
iteration as the first full route did (57 and 60 minutes). We have not found out why 135
rerouted nets leave markers spread that widely. A likely cause is the nets that keep their
wires without guides, whose shapes the router may rip up near a marker and then cannot
route along a guide, which would also explain markers that no iteration removes. The
1.5 million markers of the first attempt came from the in-session extraction, so the next
attempt keeps every guide; a full route of every net from its guides is the fallback.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1, signoff
     - eco-1, repair estimate
   * - setup at SS (ps)
     - -18.7, 15 endpoints
     - +10.7
   * - hold at FF (ps)
     - -6.0, 3 endpoints
     - +5.2
   * - slew over 0.32 ns
     - 9 pins
     - 0 (3 nets buffered)
   * - cells
     - 106,081
     - 106,114

Not done
--------

- Detailed routing did not converge and was stopped, so no eco-1 layout, GDS, views or
  signoff run exist. The estimates above see no parasitics on the 33 new
  nets.
- The ``[frozen]`` check, which would show that the ECO changed only sizes and buffers, has
  not been run. A trial on the repaired database was stopped after four minutes, because
  it and the router together left under 5 GB of memory free.

The routing was taken up again in run eco-2 on the same repaired database, and converged
there once the clock tree's non-default rule was taken off (runs/eco-2.rst).
