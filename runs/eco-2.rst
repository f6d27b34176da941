eco-2: incremental detailed route of the eco-1 repair
=====================================================

The repaired database of run eco-1 (23 resized cells, 33 new buffers, 135 nets with their
wires taken off, 60 of them rerouted globally) was routed again in detail with 8 threads.
Run eco-1 had stalled at 1,563 markers. Two changes to ``flow/eco_route.tcl`` made the route
converge.

Guides and the retry
--------------------

Every net now keeps its guides from the incremental global route, so the router can move a
kept wire near a marker. The router still stopped in its first iteration on the ``scan_en``
leaf of run eco-1::

   [ERROR DRT-1231] Pin u_regs/cells\[0\].coefs\[3\].b_q\[18\]$_DFF_P_/SE does not have access point

In eco-1 the retry ran in the same session, and the router kept the stopped attempt's 705
markers. The stage now takes the net's wires off, writes the database, exits with status 3,
and make starts the retry in a new session. In this run the retry database was written by a
probe script from ``eco.odb`` with the same single step, since the first attempt's stop was
already known.

Clock rules
-----------

With every guide kept, the route still stalled::

   iteration 0   1,683 markers   41 min
   iteration 1     898 markers   33 min
   iteration 2     888 markers   16 min

Of the 888 markers, 853 were metal spacing on M1 and M2, and all but 43 of those were between a
clock net and a rail (VDD or VSS) at a pin of the clock tree, 18 nm from the rail. These nets
carry the tree's non-default rule of double spacing (283 nets, ``CTS_NDR_*``). The router had
left the same wires clean in route-1, so the markers come from reading them back under that rule,
and no rerouting removes them. The stage now takes the rule off every net before detailed
routing. Each wire keeps the spacing that it has, and only the segments that the router moves get
default spacing.

Result
------

With the rule taken off, the route converged in 43 minutes at 8 threads (36.5 GB peak)::

   iteration 0   770 markers   21 min
   iteration 1    47 markers   21 min
   iteration 2    33 markers
   iteration 3     1 marker
   iteration 4     1 marker
   iteration 5     0 markers
   [INFO ANT-0002] Found 0 net violations.

The first iteration took half as long as in the stalled runs. The stage's extraction of the
routed database then read::

   worst slack max 12.29
   worst slack min 5.22

Fill, the final database, GDS and views followed (``make gds views``), then the full
``signoff run signoff/pucch_det.toml --record`` (53 minutes) and ``make -k own-checks``.
signoff printed::

   SIGNOFF PASS pucch_det: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-1, signoff
     - eco-2, signoff
   * - setup at SS (ps)
     - -18.7, 15 endpoints
     - +12.3
   * - hold at FF (ps)
     - -6.0, 3 endpoints
     - +5.2
   * - pins over the 0.32 ns slew limit
     - 9
     - 0
   * - clock latency, skew, port skew (ps)
     - 337, 93, 34
     - 337, 93, 34.5
   * - IR drop, VDD
     - 2.34%
     - 2.34%
   * - power at signoff's corner (mW)
     - 67.8
     - 67.8
   * - wire length (um)
     - 744,817
     - 744,843
   * - cells
     - 106,081
     - 106,114

The ``[frozen]`` check, now in the configuration with ``route.odb`` as its start, passed on
logic, clock tree, pins and outline: 33 cells added, 22 resized, 1 moved, none removed, 451
nets rerouted. Every own check passed (scan shift on 8 chains, reset, power windows 15.6%
and 25.4%, SLVT 15.72%, utilization 56.57%, and the 34 checks of the hand-off views).

The worst setup path at SS still starts at a lane's ``support_cell``, whose fan-out
runs through two chains of RVT buffers with ten loads each::

   lanes[0].u_lane/support_cell$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)   0.4648
   lanes[0].u_lane/_23986_/Y (BUFx2_ASAP7_75t_SL)                   0.5541
   lanes[0].u_lane/_24031_/Y (BUFx2_ASAP7_75t_R)                    0.6738
   lanes[0].u_lane/_24032_/Y (BUFx2_ASAP7_75t_R)                    0.8093
   ...
   lanes[0].u_lane/coef_digit[1][16]$_SDFF_PN0_/D                   1.1999 arrival
                                                                    1.2122 required
                                                                    0.0123 slack (MET)

The worst hold path at FF runs between two lane registers behind their own clock gates::

   lanes[0].u_lane/current_passed[17]$_DFF_P_/QN    0.2128
   lanes[0].u_lane/result[17]$_DFF_P_/D             0.2304 arrival
                                                    0.2251 required
                                                    0.0052 slack (MET)

Not done
--------

- The retry of the make rule after DRT-1231 (status 3, a new session) has run only with a stub
  in place of the router. This run's retry database came from the probe script.
- The clock nets that the router touched may have lost their double spacing in places. signoff
  does not judge crosstalk, and the spacing left on them was not measured. The wire data of
  275 of the 283 nets differ from route-1's in their entry counts (a probe that read only
  those), which the rule's own entries can explain, so that comparison does not show how
  much wiring moved.
