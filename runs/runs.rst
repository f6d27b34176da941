Runs
====

One row per flow run that decided something. Timing is at the SS corner in ``func``,
with 5% OCV, 30 ps setup uncertainty, ideal clocks and placement parasitics, from the
flow's own reports. Hold, overflow and DRC are not measured before the clock tree and
routing exist. From the clock tree on, clocks are propagated and hold is at FF with 8 ps
uncertainty, still on the flow's own parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells (synth / placed)
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - core (um), utilization
   * - place-0
     - working tree before ``0317a6d``
     - repair after global placement
     - not recorded
     - +47.4
     - 0
     - not run
     - not run
     - not run
     - 293.2 x 145.5, 52.8%
   * - place-1
     - ``0317a6d``
     - detailed placement
     - 93,255 / 94,745
     - +14.1
     - 0
     - +4.4 (ideal clocks)
     - not run
     - not run
     - 292.1 x 145.0, 53.0% (54% placed)
   * - place-2
     - ``c035147``
     - detailed placement
     - not recorded
     - +31.3
     - 0
     - -0.3 (ideal clocks)
     - not run
     - not run
     - 293.2 x 145.5, 54% placed
   * - cts-1
     - ``c035147``
     - clock tree, trial trees stopped at hold repair
     - as place-2
     - not finished
     - not finished
     - -80 to -144 before repair
     - not run
     - not run
     - 293.2 x 145.5
   * - route-1
     - ``5d92e79``
     - GDS and full signoff
     - 94,997 / 106,081 after global route
     - -18.7 extracted (+17.0 flow estimate)
     - -97
     - -6.0 at FF, extracted
     - 0 (23.8% of resources used)
     - 0 router markers; signoff DRC passes
     - 293.2 x 145.5, 57% after global route
   * - eco-1
     - ``5d92e79``
     - incremental detailed route, stopped (not converging)
     - 94,997 / 106,114
     - +10.7 repair estimate on extracted parasitics
     - 0 estimate
     - +5.2 at FF, estimate
     - 0 (60 nets rerouted)
     - 1,563 router markers after five iterations
     - 293.2 x 145.5
   * - eco-2
     - ``5d92e79``
     - incremental detailed route of eco-1's repair, GDS, views and full signoff
     - 94,997 / 106,114
     - +12.3 extracted
     - 0
     - +5.2 at FF, extracted
     - 0 (60 nets rerouted)
     - 0 router markers; signoff DRC passes
     - 293.2 x 145.5, 56.6% in the final layout
   * - route-trial
     - ``5d92e79``
     - global and two passes of detailed routing from route-1's tree database, M2 and M3 at half capacity
     - as route-1
     - +11.2 (flow estimate after global-route repair)
     - 0
     - +8.3 at FF
     - 0
     - 23,805 after the first pass, 2,532 after the second
     - 293.2 x 145.5
   * - route-2
     - ``90a42ce``
     - global-route repair, stopped (hold repair not finishing)
     - 94,378 / not recorded
     - +16.8 after the tree
     - 0
     - +7.8 after the tree, -82.3 on global-route parasitics
     - 0
     - not run
     - 293.2 x 145.5, 57% after the tree
   * - cts-3
     - ``90a42ce``
     - clock tree and its repair, SRAM clocks fed a level higher
     - as route-2
     - +18.6
     - 0
     - +8.8
     - not run
     - not run
     - 293.2 x 145.5
   * - route-3
     - ``90a42ce``
     - cts-3 with five masters padded; global and detailed routing at 12 threads
     - as route-2
     - +23.9 after the tree
     - 0
     - +8.9 after the tree, -22.6 on global-route parasitics (left to the ECO)
     - 0
     - 28,561 after the first pass (24 min at 12 threads), 2,858 after the second (36 min); later passes running at the session's end
     - 293.2 x 145.5
   * - clean-1
     - ``4e7534b``
     - ``make signoff`` from an empty build folder, stopped in global routing (overflow 2 after repair, EST-0005)
     - 94,535 (synthesis report) / 104,364 in global routing
     - +36.0 after the tree
     - 0
     - +9.7 after the tree
     - 2 after the incremental route of repair_design
     - not run
     - 293.2 x 145.5
   * - clean-2
     - ``419c8c6``
     - ``make signoff`` from an empty build folder, 5 h 28 min; SIGNOFF FAIL on ``electrical`` (a tie net) and ``clocks`` (port skew, clock transition); the ECO route converged in its third attempt after two DRT-1231 stops
     - 94,535 (synthesis report) / 104,366 in global routing
     - +22.3 after global routing, +7.2 on the extracted routed layout
     - 0
     - -31.3 after global routing, -26.4 extracted (left to the ECO, 494 hold buffers)
     - 0
     - 0 router markers after seven passes (27,965 after the first)
     - 293.2 x 145.5
   * - clean-3
     - ``a7b08e5`` (flow ``44aff33``)
     - ``make signoff`` from an empty build folder, 5 h 7 min; SIGNOFF PASS and every own check passed; the ECO route converged in its third attempt after two DRT-1231 stops
     - 94,526 (signoff) / 105,433 placed in the final layout
     - +5.7 after global routing, +5.2 extracted, +40.9 at signoff
     - 0
     - -17.1 after global routing, -9.9 extracted (84 hold buffers in the ECO), +4.9 at signoff (FF)
     - 0
     - 0 router markers after seven passes (28,746 after the first)
     - 293.2 x 145.5
   * - clean-4
     - ``a7b08e5`` (flow ``e2def3b``)
     - ``make signoff`` from an empty build folder, 4 h 54 min; SIGNOFF PASS and every own check passed; the ECO route converged in its first attempt
     - 94,526 (signoff) / 105,433 placed in the final layout
     - +5.7 after global routing, +5.2 extracted, +41.5 at signoff
     - 0
     - -17.1 after global routing, -9.9 extracted (84 hold buffers in the ECO), +4.7 at signoff (FF)
     - 0
     - 0 router markers after seven passes (28,746 after the first)
     - 293.2 x 145.5
