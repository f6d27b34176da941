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
