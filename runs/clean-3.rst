clean-3: make signoff from an empty build folder
================================================

``make signoff`` ran in one go from a fresh clone of commit ``44aff33`` with an empty build
folder, at 12 threads, on this machine (15 cores, 47 GB). It started at 07:42. The RTL is the
one frozen at ``a7b08e5``. Against clean-2, the flow splits tie nets after placement, gives
the registers far from their clock buffer a copy of that buffer, starts each scan chain with
the flop nearest the port registers' mean clock arrival, and leaves the nine SRAM clock pin
nets on the default rule (commit message of ``44aff33``, plan sections Taps and scan, Clock
tree, Routing and ECO). The CI run (``.ci/run`` in a fresh clone with an empty HOME, two flow
threads) ran beside the first 23 minutes of it, during synthesis and placement.

``make signoff`` ended with status 0 after 5 h 6 min 45 s, with SIGNOFF PASS and every own
check passed. That is 6 min 45 s past the budget of five hours. The flow's stages took
4 h 18 min, and signoff with the own checks beside it 47 min more. Two stops of the ECO's
detailed route (DRT-1231) cost about 37 minutes between them, and the CI run beside the first
23 minutes slowed synthesis and placement by about 7 minutes against clean-2.

Stages
------

The tables were made by ``scripts/run_record.py`` from the stage logs. The slack columns give
the last worst slack that a stage printed; for ``eco`` that is the extracted routed layout
before the repair, and the views' rows are extracted, at SS and at FF. Peak memory was
19.4 GB, in the ECO's router, and 20.3 GB for ``make signoff`` as a whole.

.. list-table::
   :header-rows: 1

   * - stage
     - wall (h:mm:ss)
     - peak memory (GB)
     - setup WNS (ps)
     - hold WNS (ps)
     - sessions
   * - synth
     - 0:06:28
     - 0.6
     - 
     - 
     - 1
   * - floorplan
     - 0:00:29
     - 0.9
     - 
     - 
     - 1
   * - pdn
     - 0:02:47
     - 1.8
     - 
     - 
     - 1
   * - tap
     - 0:00:23
     - 0.7
     - 
     - 
     - 1
   * - scan
     - 0:00:32
     - 0.9
     - 
     - 
     - 1
   * - global_place
     - 0:02:14
     - 1.6
     - 
     - 
     - 1
   * - stitch
     - 0:00:24
     - 0.8
     - 
     - 
     - 1
   * - repair
     - 0:02:37
     - 1.5
     - 48.46
     - 
     - 1
   * - detail_place
     - 0:00:55
     - 1.4
     - 50.27
     - -6.31
     - 1
   * - tree
     - 0:02:14
     - 2.1
     - 
     - 
     - 1
   * - cts
     - 0:07:26
     - 2.0
     - 27.31
     - 6.99
     - 1
   * - grt
     - 0:17:01
     - 3.9
     - 5.68
     - -17.07
     - 1
   * - route
     - 1:38:03
     - 18.8
     - 
     - 
     - 1
   * - route_extract
     - 0:02:44
     - 1.8
     - 
     - 
     - 1
   * - eco
     - 0:04:26
     - 4.0
     - 5.17
     - -9.95
     - 1
   * - eco_route
     - 1:35:04
     - 19.4
     - 40.86
     - 4.89
     - 3
   * - finish
     - 0:01:46
     - 2.5
     - 36.77
     - -6.89
     - 1
   * - views_slow
     - 0:04:08
     - 3.4
     - 40.86
     - 13.85
     - 1
   * - views_fast
     - 0:04:08
     - 3.0
     - 263.14
     - 5.04
     - 1
   * - views_sdc_func
     - 0:02:41
     - 2.0
     - 
     - 
     - 1
   * - views_sdc_shift
     - 0:02:00
     - 1.8
     - 
     - 
     - 1
   * - all stages
     - 4:18:31
     - 
     - 
     - 
     - 

The tie split put in 45 low and 6 high tie cells, and the tree stage made 108 copies of clock
buffers for registers more than 20 um from their buffer. The tree repair inserted 5,329 hold
buffers (4,597 in clean-2). Setup after global routing is +5.7 ps, against +22.3 ps in
clean-2. Its worst path starts at a tap-select copy of lane 1 whose clock comes through the
copy ``clksplit_67``, 88 ps after the net above it on global-route parasitics, so a copy does
not keep the launch clock of its registers as early as before.

Detailed routing
----------------

The first pass left 28,746 markers (clean-2: 27,965), and the router reached zero in its
seventh pass after 1 h 38 min, with a peak of 18.8 GB.

.. list-table::
   :header-rows: 1

   * - route pass
     - markers
     - wall (h:mm:ss)
     - peak memory (GB)
   * - 0 (optimization)
     - 28,746
     - 0:25:03
     - 16.9
   * - 1 (optimization)
     - 2,895
     - 0:32:44
     - 18.7
   * - 2 (optimization)
     - 1,734
     - 0:20:57
     - 18.8
   * - 3 (optimization)
     - 19
     - 0:09:12
     - 18.8
   * - 4 (guides tiles)
     - 4
     - 0:00:40
     - 18.8
   * - 5 (guides tiles)
     - 4
     - 0:00:00
     - 18.8
   * - 6 (stubborn tiles)
     - 0
     - 0:03:14
     - 18.8

ECO
---

On the extracted routed layout the ECO read setup +5.2 ps and hold -9.9 ps (76 endpoints). It
put in 46 buffers for slew and 84 hold buffers, changed 136 cells and routed 769 nets again
(clean-2: 550 cells, 2,499 nets). Its detailed route stopped twice on a pin without access
point, both times on the scan-enable pin of a flop that the ECO had not touched::

   [ERROR DRT-1231] Pin u_regs/cells\[0\].active_a_q\[254\]$_SDFF_PP0_/SE does not have access point
   [ERROR DRT-1231] Pin u_detect/entry1_q\[189\]$_DFF_P_/SE does not have access point

Each stop took the net's wires off and started a new attempt, as the flow intends. The first
stop came after 10% of the first pass, and the two stopped attempts took about 37 minutes
together. The third attempt converged in four passes, and the stage's extraction read setup +40.9 ps and hold +4.9 ps.

.. list-table::
   :header-rows: 1

   * - eco_route pass
     - markers
     - wall (h:mm:ss)
     - peak memory (GB)
   * - attempt 1, 0 (optimization)
     - stopped, DRT-1231 at u_regs/cells\[0\].active_a_q\[254\]$_SDFF_PP0_/SE
     - 
     - 
   * - attempt 2, 0 (optimization)
     - stopped, DRT-1231 at u_detect/entry1_q\[189\]$_DFF_P_/SE
     - 
     - 
   * - attempt 3, 0 (optimization)
     - 2,991
     - 0:22:33
     - 18.8
   * - attempt 3, 1 (optimization)
     - 156
     - 0:22:36
     - 19.2
   * - attempt 3, 2 (optimization)
     - 52
     - 0:02:33
     - 19.2
   * - attempt 3, 3 (guides tiles)
     - 0
     - 0:05:01
     - 19.4


Three of the four stops in clean-2 and clean-3 were on scan-enable pins (``SE``) and one on a
data pin, in every case on a net that kept its wires. The router raises DRT-1231 when none of
a pin's access points lies inside the routing window that holds the net, and a kept wire
brings the pin into a window without checking that. Taking the wires off the scan-enable nets
before the ECO route would remove the likeliest cause, which has not been tried.

Hold buffers
------------

``make hold-buffers`` counts the hold buffers by the pin that their chain ends at:

.. list-table::
   :header-rows: 1

   * - chain ends at
     - after the tree stage
     - final layout
   * - flop data pin
     - 980
     - 980
   * - SRAM write data (``wd``)
     - 460
     - 460
   * - scan input
     - 195
     - 225
   * - other logic
     - 52
     - 52
   * - SRAM address
     - 2
     - 2
   * - all
     - 1,689
     - 1,719

By unit, 870 end in ``u_ingress`` (the bank write path) and 461 at the bank SRAMs. clean-2
had 1,623 after the tree and 1,857 in the final layout.

Sign-off
--------

``signoff run signoff/pucch_det.toml --record`` passed::

   SIGNOFF PASS pucch_det: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lock is not applicable because the clone has no locked copy beside it; ``signoff lock`` in the
project compares equal. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-3
     - clean-2
   * - setup slack, func SS (ps)
     - +40.9
     - +30.3
   * - hold slack, FF (ps)
     - +4.9
     - +3.8
   * - port-register skew of ``clk`` at SS (ps, limit 47.05)
     - 29.9
     - 54.8
   * - clock transition at TT (ps, limit 60)
     - 51.4
     - 109.1
   * - worst slew, SS (ns, limit 0.32)
     - 0.304
     - 0.660
   * - clock latency, skew at SS (ps)
     - 331, 87.7
     - 329, 88.6
   * - static IR drop, VDD and VSS
     - 2.28%, 1.91%
     - 2.28%, not recorded
   * - power at TT (mW, SRAMs 40.8)
     - 67.2
     - 67.0
   * - placed cells, utilization
     - 105,433, 56.8%
     - 104,913, 56.6%

The worst setup path runs from ``lanes[1].u_lane/tap_copies[1].u_tap_select/q[0]`` to
``lanes[1].u_lane/coef_digit[28]`` (+40.9 ps at SS), the worst hold path from
``u_ingress/beat_slices[2].data_q[43]`` to the write data of ``u_bank_a2`` (+4.9 ps at FF),
and the latest port register of ``clk`` at SS is ``u_ingress/beat_slices[0].data_q[47]``,
29.9 ps before the mean of 331 ps. The worst clock pin at TT is
``u_regs/cells[1].coefs[6].a_q[11]`` (51.4 ps).

Own checks
----------

Every own check passed on the final layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - 8 of 8 chains, 14,014 flops
   * - ``reset-sim``
     - passed
   * - ``power-windows``
     - idle 12.9% and partial 23.1% of the full load's 26.3 mW at TT (limits 16% and 40%)
   * - ``operand-hold``
     - no toggle on the 288 operand flops in the idle and partial windows
   * - ``slvt-share``
     - 16.20% of functional cells (limit 28%)
   * - ``utilization``
     - 56.53% of the core in the final layout, 52.81% at the floorplan (planned 53%)
   * - ``views-check``
     - passed; the views name commit ``44aff33`` and run ``flow``
   * - ``gate-enable``
     - 140 gates, worst +297.6 ps at ``u_detect/u_gate_capture``
   * - ``clock-rule``
     - 2,234 nets under ``CLOCK_SPACING`` without a miss on M4 to M7, the nine SRAM clock pin nets on the default rule

The power-windows table at TT (mW)::

   window        total   internal  switching    leakage      clock     macros    ratio
   full         26.265     15.940     10.052      0.273      7.700     26.906   100.0%
   partial       6.068      3.731      2.012      0.325      3.084     26.891    23.1%
   idle          3.397      2.083      0.954      0.360      2.379     26.888    12.9%

Release run
-----------

``signoff run signoff/pucch_det.toml --release`` ran in the same clone on the same build folder
after ``make signoff``, into a folder of its own, and passed in 41 min 14 s::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pucch_det: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check compared the run's figures with the ``runs/signoff.csv`` that clean-3 wrote.
``signoff lock`` in the project passed (LOCK PASS), since the clone has no locked copy beside it.

What was not met or not checked
-------------------------------

- The budget of five hours was missed by 6 min 45 s.
- The detailed router's first pass left 28,746 markers, not the low thousands that were aimed at.
- The views name the run ``flow``, the build folder's name, because ``make signoff`` was started
  without ``FLOW_RUN``.
- The clock transition was read from signoff at TT only; the flow itself sets no limit on clock
  paths.
