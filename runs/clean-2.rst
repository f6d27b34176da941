clean-2: make signoff from an empty build folder
================================================

``make signoff`` ran in one go from a fresh clone of commit ``419c8c6`` with an empty build
folder, at 12 threads, on this machine (15 cores, 47 GB). It started at 00:44. The RTL is the
one frozen at ``a7b08e5``. The flow's stages ended at 05:33, 4 h 48 min into the run, and
``make signoff`` ended after 5 h 28 min.

The first attempt, clean-1, ran the same way from ``4e7534b`` and stopped in global routing
after 37 minutes. The incremental route after ``repair_design`` left an overflow of 2 on M4, and
the parasitics estimate after the antenna check then failed::

   Total          4471998       1401116           31.33%             2 /  0 /  2
   [WARNING GRT-0115] Global routing finished with congestion.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The incremental routes skip the extra iterations that remove overflow. ``flow/grt.tcl`` now ends
with a full route of the repaired placement, which gave no overflow on clean-1's tree database
(probe, 16 min 44 s) and in clean-2. The same commit also reads the extracted parasitics into the
timing-model sessions of ``flow/views.tcl`` (see Hand-off views).

Stages
------

The tables were made by ``scripts/run_record.py`` from the stage logs. The slack columns give
the last worst slack that a stage printed; for ``eco`` that is the extracted routed layout
before the repair. The stages that print no slack are left empty.

.. list-table::
   :header-rows: 1

   * - stage
     - wall (h:mm:ss)
     - peak memory (GB)
     - setup WNS (ps)
     - hold WNS (ps)
     - sessions
   * - synth
     - 0:05:02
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
     - 0:01:39
     - 1.8
     - 
     - 
     - 1
   * - tap
     - 0:00:19
     - 0.7
     - 
     - 
     - 1
   * - scan
     - 0:00:22
     - 0.8
     - 
     - 
     - 1
   * - global_place
     - 0:01:09
     - 1.6
     - 
     - 
     - 1
   * - stitch
     - 0:00:19
     - 0.8
     - 
     - 
     - 1
   * - repair
     - 0:01:56
     - 1.4
     - 48.46
     - 
     - 1
   * - detail_place
     - 0:00:47
     - 1.4
     - 50.27
     - -6.31
     - 1
   * - tree
     - 0:01:29
     - 2.0
     - 
     - 
     - 1
   * - cts
     - 0:04:33
     - 2.0
     - 35.98
     - 9.73
     - 1
   * - grt
     - 0:15:46
     - 3.8
     - 22.31
     - -31.32
     - 1
   * - route
     - 1:34:50
     - 18.5
     - 
     - 
     - 1
   * - route_extract
     - 0:02:38
     - 1.8
     - 
     - 
     - 1
   * - eco
     - 0:04:16
     - 4.0
     - 7.22
     - -26.44
     - 1
   * - eco_route
     - 2:21:26
     - 19.2
     - 30.29
     - 3.79
     - 3
   * - finish
     - 0:01:42
     - 2.5
     - 35.78
     - -2.45
     - 1
   * - views_slow
     - 0:03:50
     - 3.4
     - 30.29
     - 16.58
     - 1
   * - views_fast
     - 0:03:22
     - 3.0
     - 285.85
     - 2.92
     - 1
   * - views_sdc_func
     - 0:00:58
     - 1.8
     - 
     - 
     - 1
   * - views_sdc_shift
     - 0:00:50
     - 1.6
     - 
     - 
     - 1
   * - all stages
     - 4:47:37
     - 
     - 
     - 
     - 

The stages took 4 h 48 min together, with the GDS stream (about a minute, not timed) beside
them: 1 h 35 min in detailed routing and 2 h 21 min in the ECO's three routing attempts. Peak
memory was 19.2 GB, in the ECO's router. The ``finish`` row is the flow's estimate after fill;
the views' rows are extracted, at SS and at FF.

Detailed routing
----------------

The first pass left 27,965 markers, about as many as route-3 (28,561), mostly end-of-line
keep-out, shorts and spacing on M2 and M3. The second left 2,760, and the router reached zero in
its seventh pass after 1 h 35 min, with a peak of 18.5 GB. The aim of a first pass in the low
thousands was not met; the routing fits the budget regardless.

.. list-table::
   :header-rows: 1

   * - route pass
     - markers
     - wall (h:mm:ss)
     - peak memory (GB)
   * - 0 (optimization)
     - 27,965
     - 0:22:19
     - 16.8
   * - 1 (optimization)
     - 2,760
     - 0:33:05
     - 18.5
   * - 2 (optimization)
     - 1,562
     - 0:19:46
     - 18.5
   * - 3 (optimization)
     - 38
     - 0:08:09
     - 18.5
   * - 4 (guides tiles)
     - 9
     - 0:00:43
     - 18.5
   * - 5 (guides tiles)
     - 9
     - 0:00:00
     - 18.5
   * - 6 (stubborn tiles)
     - 0
     - 0:05:22
     - 18.5


ECO and its retry
-----------------

On the extracted routed layout the ECO read setup +7.2 ps and hold -26.4 ps (TNS -1,789 ps) at
its start. Hold after global routing is left to the ECO. The ECO inserted 53 buffers for slew
and 494 hold buffers at 365 endpoints, and changed 550 cells, so 2,499 nets were routed again.

The ECO's detailed route stopped once on a pin without access point, on a net that the ECO had
not touched (the scan enable leaf of a ``u_regs`` register)::

   [ERROR DRT-1231] Pin u_regs/cells\[0\].noise_floor_q\[15\]$_SDFFE_PP0P_/SE does not have access point
   ECO retry: detailed route stopped at u_regs/cells\[0\].noise_floor_q\[15\]$_SDFFE_PP0P_/SE, net net1696 loses its wires

The stage wrote the database with that net's wires taken off and exited with status 3, and make
started the second attempt in a new session, as the flow intends. This is the first time that
the retry ran in the real flow. The second attempt stopped the same way in its third pass, on
another ``u_regs`` register that the ECO had not touched::

   [INFO DRT-0199]   Number of violations = 4778.     (attempt 2, pass 0)
   [INFO DRT-0199]   Number of violations = 290.      (attempt 2, pass 1)
   [ERROR DRT-1231] Pin u_regs/cells\[0\].active_b_q\[52\]$_SDFF_PP0_/D does not have access point

No ECO cell stands next to either flop in ``eco.odb``, and neither stop was preceded by a
warning in pin access. Each attempt starts again from ``eco.odb`` with one more net unrouted, so
the router repeats every pass: attempt 1 took 26 min, and attempt 3 left the same 4,778 markers
after its first pass as attempt 2. A stop thus costs a whole attempt, which is what pushes the
run past the five-hour budget. The third attempt converged:

.. list-table::
   :header-rows: 1

   * - eco_route pass
     - markers
     - wall (h:mm:ss)
     - peak memory (GB)
   * - attempt 1, 0 (optimization)
     - stopped, DRT-1231 at u_regs/cells\[0\].noise_floor_q\[15\]$_SDFFE_PP0P_/SE
     - 
     - 
   * - attempt 2, 0 (optimization)
     - 4,778
     - 0:20:01
     - 18.8
   * - attempt 2, 1 (optimization)
     - 290
     - 0:20:32
     - 19.2
   * - attempt 2, 2 (optimization)
     - stopped, DRT-1231 at u_regs/cells\[0\].active_b_q\[52\]$_SDFF_PP0_/D
     - 
     - 
   * - attempt 3, 0 (optimization)
     - 4,778
     - 0:21:19
     - 18.6
   * - attempt 3, 1 (optimization)
     - 290
     - 0:24:48
     - 19.1
   * - attempt 3, 2 (optimization)
     - 169
     - 0:05:28
     - 19.1
   * - attempt 3, 3 (optimization)
     - 0
     - 0:02:40
     - 19.1

At the end of the ECO route the stage's extraction read setup +30.3 ps and hold +3.8 ps.

Hold buffers
------------

The final layout holds 1,857 hold buffers (``make hold-buffers``): 1,114 end at flop data pins,
456 at SRAM write data, 255 at scan inputs and 32 at other logic. By unit, 940 end in
``u_ingress`` and 456 at the bank SRAMs.

``make hold-buffers`` counts the hold buffers by the pin that their chain ends at. On the tree
database of clean-2 there are 1,623, against 5,717 in route-1:

.. list-table::
   :header-rows: 1

   * - chain ends at
     - buffers after the tree
   * - flop data pin
     - 957
   * - SRAM write data (``wd``)
     - 456
   * - scan input
     - 183
   * - other logic
     - 27

By unit, 826 end in ``u_ingress`` (the bank write path) and 456 at the bank SRAMs. The ECO then
added 494 more at 365 endpoints.

Sign-off
--------

``signoff run signoff/pucch_det.toml --record`` ended after 2,345 s::

   SIGNOFF FAIL pucch_det (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 12 pins over; worst lanes[0].u_lane/tap_copies[0].u_tap_select/_16_/A 0.6599 ns (at most 0.32)
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.054798 ns (at most 0.04705), lanes[0].u_lane/coef_digit[70]$_SDFF_PN0_/CLK at 0.3839, mean 0.3291; 2 of 651 port registers over
         fail slew/func/TT: 109.09 ps (at most 60), lanes[1].u_lane/tap_copies[3].u_tap_select/q[2]$_SDFF_PP0_/CLK; 19 of 14024 pins over

Lock is not applicable because the clone has no locked copy beside it; ``signoff lock`` in the
project compares equal. The passed checks include slack, corners, drc, lvs, ir, power,
routing, gatesim, equiv, rtl and crossings. Since the run failed, its figures are not written
to ``runs/signoff.csv``.

The 12 pins are all on net ``lanes[0].u_lane/_21063_``, driven by the tie cell
``lanes[0].u_lane/_41475_`` (``TIELOx1``). The tap-select copies are kept modules, so the constant
reset input of each copy keeps its inverter, and synthesis gave the four copies one tie cell for
their 14 inputs. The flow never split tie nets, and ``repair_design`` leaves them alone. The
floorplan stage ran ``repair_tie_fanout`` for the low and the high tie in a trial, which put in
53 and 6 tie cells on clean-2's netlist, but the grid stage then stopped in CI on its
connectivity check (PSM-0069), since the new tie cells are not placed yet. The split belongs
after global placement, and is not in the flow yet.

The port skew and the clock transition are not analysed yet. The slow clock pins are on a
tap-select copy, behind the lane's index clock gate, and the late port register is a
``coef_digit`` flop of lane 0.

Own checks
----------

``scan-shift``, ``reset-sim``, ``operand-hold`` (288 operand flops, no toggle in the idle and
partial windows), ``gate-enable`` (140 gates, worst +335.4 ps at ``u_detect/u_gate_capture``)
and ``views-check`` passed. ``clock-rule`` failed::

   M4       819    3897    7667     1003     1009           0             4     0.024        0.048
   clknet_sram_6 M4 wire at (261.046, 62.820): spacing 0.024 < 0.048 um to wire u_detect/u_window/net1542
   clknet_sram_7 M4 wire at (34.328, 146.388): spacing 0.024 < 0.048 um to wire u_profile/u_mem0/net705
   clknet_sram_8 M4 wire at (260.998, 146.388): spacing 0.024 < 0.048 um to wire u_profile/u_mem1/net702
   CLOCK RULE FAIL

All four lie at SRAM clock pins, where the macro's pins stand at the default pitch.
``power-windows``, ``slvt-share`` (16.30% of 104,913 cells) and ``utilization`` (56.35% of the
core in the final layout) passed::

   window        total   internal  switching    leakage      clock     macros    ratio
   full         26.042     15.727     10.043      0.272      7.485     26.906   100.0%
   partial       5.999      3.661      2.014      0.324      3.017     26.891    23.0%
   idle          3.360      2.041      0.960      0.359      2.342     26.888    12.9%
   idle power is 12.9% of full load, within 16%
   partial power is 23.0% of full load, within 40%

In eco-2 the shares were 15.6% and 25.4%, and idle clock power was 2.88 mW, against 2.34 mW
here with the clock gates of the RTL revision. ``make signoff`` ended with status 2 after 5 h 28 min.

Worst paths
-----------

Not extracted from signoff's reports for this record.

Hand-off views
--------------

The views were written from the final database by commit ``419c8c6``'s view flow, with the
extracted wires read into each corner's session. ``views-check`` passed on them. The SDC views
still chose their reference registers on pin loads (fixed later in ``3eed322``).

What was not checked
--------------------

- The worst setup and hold paths were not taken from signoff's reports into this record.
- The ECO in clean-2 timed the ports against reference registers chosen on pin loads, and its
  SDC views would do the same. Both were fixed after clean-2's commit (``58f3b81``, ``3eed322``).
