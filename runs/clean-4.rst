clean-4: make signoff within the budget
=======================================

``make signoff FLOW_RUN=clean-4`` ran in one go from a fresh clone of commit ``e2def3b`` with
an empty build folder, at 12 threads, on this machine (15 cores, 47 GB). It started at 13:57.
The RTL is the one frozen at ``a7b08e5``, and the flow is that of clean-3 (``44aff33``) with
one change: the ECO routes every net that reaches a scan-enable pin again, against the
DRT-1231 stops that cost clean-3 two attempts of its ECO route (commit message of
``e2def3b``). No CI ran beside it. Checks of the power scripts ran at two threads during
synthesis and placement (13:58 to 14:13), and the mutant proofs at two jobs during global
routing and the first pass of detailed routing (14:38 to 15:23).

``make signoff`` ended with status 0 after 4 h 53 min 36 s, with SIGNOFF PASS and every own
check passed. That is 6 min 24 s inside the budget of five hours. The flow's stages took
4 h 16 min (to 18:13), and signoff with the own checks beside it 37 min 36 s. Peak memory was
19.2 GB, in the ECO's router, and 20.2 GB for ``make signoff`` as a whole.

Stages
------

The tables were made by ``scripts/run_record.py`` from the stage logs. The slack columns give
the last worst slack that a stage printed. For ``eco`` that is the extracted routed layout
before the repair, and the views' rows are extracted, at SS and at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - wall (h:mm:ss)
     - peak memory (GB)
     - setup WNS (ps)
     - hold WNS (ps)
     - sessions
   * - synth
     - 0:05:43
     - 0.6
     - 
     - 
     - 1
   * - floorplan
     - 0:00:25
     - 0.9
     - 
     - 
     - 1
   * - pdn
     - 0:02:51
     - 1.8
     - 
     - 
     - 1
   * - tap
     - 0:00:22
     - 0.7
     - 
     - 
     - 1
   * - scan
     - 0:00:26
     - 0.8
     - 
     - 
     - 1
   * - global_place
     - 0:01:43
     - 1.6
     - 
     - 
     - 1
   * - stitch
     - 0:00:26
     - 0.8
     - 
     - 
     - 1
   * - repair
     - 0:02:43
     - 1.5
     - 48.46
     - 
     - 1
   * - detail_place
     - 0:01:10
     - 1.4
     - 50.27
     - -6.31
     - 1
   * - tree
     - 0:02:25
     - 2.1
     - 
     - 
     - 1
   * - cts
     - 0:07:32
     - 2.0
     - 27.31
     - 6.99
     - 1
   * - grt
     - 0:21:00
     - 3.9
     - 5.68
     - -17.07
     - 1
   * - route
     - 2:01:10
     - 18.5
     - 
     - 
     - 1
   * - route_extract
     - 0:03:37
     - 1.8
     - 
     - 
     - 1
   * - eco
     - 0:06:06
     - 4.0
     - 5.17
     - -9.95
     - 1
   * - eco_route
     - 1:06:24
     - 19.2
     - 41.45
     - 4.69
     - 1
   * - finish
     - 0:01:33
     - 2.5
     - 36.77
     - -6.89
     - 1
   * - views_slow
     - 0:03:06
     - 3.4
     - 41.45
     - 13.80
     - 1
   * - views_fast
     - 0:03:06
     - 3.0
     - 263.05
     - 4.74
     - 1
   * - views_sdc_func
     - 0:02:02
     - 2.0
     - 
     - 
     - 1
   * - views_sdc_shift
     - 0:01:35
     - 1.8
     - 
     - 
     - 1
   * - all stages
     - 4:15:22
     - 
     - 
     - 
     - 


The synthesized netlist is the same file as clean-3's, every stage up to the detailed route
printed the same log apart from its times and memory, and the extracted routed layout (``route.spef``) is the same file apart from its header, so
the flow repeats exactly at 12 threads. The ECO put in the same 46 slew buffers and 84 hold
buffers and changed the same 136 cells.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - route pass
     - markers
     - wall (h:mm:ss)
     - peak memory (GB)
   * - 0 (optimization)
     - 28,746
     - 0:33:26
     - 17.1
   * - 1 (optimization)
     - 2,895
     - 0:43:02
     - 18.5
   * - 2 (optimization)
     - 1,734
     - 0:21:40
     - 18.5
   * - 3 (optimization)
     - 19
     - 0:10:24
     - 18.5
   * - 4 (guides tiles)
     - 4
     - 0:00:51
     - 18.5
   * - 5 (guides tiles)
     - 4
     - 0:00:00
     - 18.5
   * - 6 (stubborn tiles)
     - 0
     - 0:04:11
     - 18.5


The passes found the same markers as in clean-3, but took longer: 33 min 26 s and 43 min 2 s
for the first two against 25 min 3 s and 32 min 44 s, and 2 h 1 min in all against 1 h 38 min.
The mutant proofs ran beside the first pass, but not beside the second, which was 31% slower
as well. The cause of the rest was not found.

ECO
---

The ECO routed 1,006 nets again, 237 of them only because they reach a scan-enable pin. The
route converged in one attempt and five passes, without a DRT-1231 stop::

   ECO scan-enable nets routed again 237
   ECO cells added or changed 136, nets routed again 1006
   ECO_ROUTE attempt 1 from .../eco.odb

.. list-table::
   :header-rows: 1

   * - eco_route pass
     - markers
     - wall (h:mm:ss)
     - peak memory (GB)
   * - attempt 1, 0 (optimization)
     - 8,802
     - 0:23:43
     - 18.6
   * - attempt 1, 1 (optimization)
     - 837
     - 0:22:04
     - 19.2
   * - attempt 1, 2 (optimization)
     - 350
     - 0:06:20
     - 19.2
   * - attempt 1, 3 (optimization)
     - 6
     - 0:03:54
     - 19.2
   * - attempt 1, 4 (guides tiles)
     - 0
     - 0:00:06
     - 19.2

Against clean-3, the first pass left 8,802 markers instead of 2,991, and the stage took
1 h 6 min against 1 h 35 min for three attempts there (53 min for its last). The stage's
extraction read setup +41.45 ps and hold +4.69 ps.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the final database counts 1,719 hold buffers in 1,047 chains,
the same as clean-3: 980 end at flop data pins, 460 at SRAM write data, 225 at scan inputs, 52
at other logic and 2 at SRAM addresses. By unit, 870 end in ``u_ingress`` and 461 at the bank
SRAMs.

Sign-off
--------

``signoff run signoff/pucch_det.toml --record`` passed::

   SIGNOFF PASS pucch_det: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lock is not applicable because the clone has no locked copy beside it, and ``signoff lock`` in
the project compares equal. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-4
     - clean-3
   * - setup slack, func SS (ps)
     - +41.5
     - +40.9
   * - hold slack, FF (ps)
     - +4.7
     - +4.9
   * - port-register skew of ``clk`` at SS (ps, limit 47.05)
     - 29.9
     - 29.9
   * - clock transition at TT (ps, limit 60)
     - 47.9
     - 51.4
   * - worst slew, SS (ns, limit 0.32)
     - 0.304
     - 0.304
   * - clock latency, skew at SS (ps)
     - 331, 87.8
     - 331, 87.7
   * - static IR drop, VDD and VSS
     - 2.28%, 1.91%
     - 2.28%, 1.91%
   * - power at TT (mW, SRAMs 40.8)
     - 67.2
     - 67.2
   * - placed cells, utilization
     - 105,433, 56.8%
     - 105,433, 56.8%
   * - wire length (um)
     - 797,918
     - 797,959

The worst setup path runs from ``lanes[1].u_lane/tap_copies[1].u_tap_select/q[0]`` to
``lanes[1].u_lane/coef_digit[28]`` (+41.5 ps at SS), as in clean-3. The worst hold path is now
from ``lanes[0].u_lane/suppress_high_q[45]`` to the scan input of
``lanes[0].u_lane/u_idft/tap_row1[92]`` (+4.7 ps at FF). The latest port register of ``clk``
at SS is ``u_ingress/beat_slices[0].data_q[47]``, 29.9 ps before the mean of 331 ps, and the
worst clock pin at TT is ``u_regs/cells[1].coefs[6].a_q[11]`` (47.9 ps).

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
     - 43 items passed; the views name commit ``e2def3b`` and run ``clean-4``
   * - ``gate-enable``
     - 140 gates, worst +297.8 ps at ``u_detect/u_gate_capture``
   * - ``clock-rule``
     - 2,234 nets under ``CLOCK_SPACING`` without a miss on M4 to M7, the nine SRAM clock pin nets on the default rule

The power-windows table at TT (mW)::

   window        total   internal  switching    leakage      clock     macros    ratio
   full         26.265     15.940     10.051      0.273      7.700     26.906   100.0%
   partial       6.068      3.731      2.012      0.325      3.084     26.891    23.1%
   idle          3.397      2.083      0.954      0.360      2.379     26.888    12.9%

The layout picture (``doc/layout.png``) made from clean-4's final database is the same file
as clean-3's, since the placement is the same.

Release run
-----------

``signoff run signoff/pucch_det.toml --release`` ran in the same clone on the same build folder
after ``make signoff``, into a folder of its own, from 18:51 to 19:29 (CI ran beside it), and
passed::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pucch_det: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check compared the run's figures with the ``runs/signoff.csv`` that clean-4 wrote.
``signoff lock`` in the project passed (LOCK PASS).

What was not met or not checked
-------------------------------

- The detailed router's first pass left 28,746 markers, not the low thousands that were aimed
  at, and the route took seven passes.
- The margin to the budget is 6 min 24 s. The detailed route alone was 23 minutes slower than
  in clean-3 on the same input, so a slower day of the machine can use it up.
- The ECO's first pass left three times the markers of clean-3's, since the scan-enable nets
  are long. The stops are gone in this run, but one run does not show that they cannot come
  back.
