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

The flow's stages took 4 h 4 min, from synthesis to the ECO's route, and the views, fill and
GDS about 12 minutes more. This record was written while signoff and the own checks were
still running; it is completed when they end.

Stages
------

The tables were made by ``scripts/run_record.py`` from the stage logs (stages ``finish`` and
``views`` are not in them yet). The slack columns give the last worst slack that a stage
printed; for ``eco`` that is the extracted routed layout before the repair.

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
   * - all stages
     - 4:03:47
     - 
     - 
     - 
     - 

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


The tie split put in 45 low and 6 high tie cells, and the tree stage made 108 copies of clock
buffers for far registers. The tree repair inserted 5,329 hold buffers (4,597 in clean-2).
Setup after global routing is +5.7 ps, against +22.3 ps in clean-2. Its worst path starts
at a tap-select copy of lane 1 whose clock comes through the copy ``clksplit_67``, 88 ps
from the net above it, so the copies do not keep the launch clock of every register as
early as before.

On the extracted routed layout the ECO read setup +5.2 ps and hold -9.9 ps (76 endpoints),
put in 46 buffers for slew and 84 hold buffers, changed 136 cells and routed 769 nets again
(clean-2: 550 cells, 2,499 nets). Its detailed route stopped twice on DRT-1231, both times on a
scan-enable pin of a flop that the ECO had not touched (``u_regs/cells[0].active_a_q[254]``
and ``u_detect/entry1_q[189]``). The third attempt converged, and the stage's extraction read
setup +40.9 ps and hold +4.9 ps.
