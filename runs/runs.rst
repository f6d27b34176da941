Runs
====

One row per flow run that decided something. Timing is at the SS corner in ``func``,
with 5% OCV, 30 ps setup uncertainty, ideal clocks and placement parasitics, from the
flow's own reports. Hold, overflow and DRC are not measured before the clock tree and
routing exist.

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
