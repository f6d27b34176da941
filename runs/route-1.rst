route-1: first pass to routing
==============================

The frozen RTL (commit ``5d92e79``) synthesized to 94,997 cells and was taken through the
project's stages with 8 threads: floorplan, grid, taps, scan swap, global placement,
stitching, repair, detailed placement, the clock tree (``flow/cts.tcl``), repair after the
tree (``flow/cts_repair.tcl``), global route with repair (``flow/grt.tcl``) and detailed
route (``flow/drt.tcl``). The stages through global route ran with the scripts of commit
``3bb44e6`` and detailed routing with ``flow/drt.tcl`` of commit ``97c737d``; the later
congestion-table check in ``flow/grt.tcl`` did not run in this run.

The first start of this run stopped at the tree stage's repair, because ``scan_en`` drove
14,182 pins from one buffer (GRT-0281 in a trial global route): repair_design leaves a net
under case analysis alone. The repair stage now lifts the analysis on ``scan_en`` and
``scan_mode`` around repair_design, which put 1,172 buffers on 333 nets. The first detailed
route stopped at once on an option that this OpenROAD refuses (DRT-0509) and was started
again without it.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - hold at FF (ps)
     - design area, utilization
     - note
   * - detailed placement
     - +16.3
     - -0.3 (ideal)
     - 23,077 um2, 54%
     - 
   * - clock tree, after repair
     - +15.1
     - +9.8
     - 24,234 um2, 57%
     - 5,717 hold buffers; 2,851 hold endpoints before repair, worst -65.6 ps
   * - global route, after repair
     - +11.3
     - +8.3
     - 24,260 um2, 57%
     - 286 hold buffers, 106,081 cells

Global routing used 23.8% of the M2 to M7 resources with no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              873610        343916           39.37%             0 /  0 /  0
   M3             1198137        422378           35.25%             0 /  0 /  0
   M4              920796        265793           28.87%             0 /  0 /  0
   M5              981766        112586           11.47%             0 /  0 /  0
   M6              711618        134968           18.97%             0 /  0 /  0
   M7              718215          6482            0.90%             0 /  0 /  0
   Total          5404142       1286123           23.80%             0 /  0 /  0

The stage's own log had no such table, since this OpenROAD prints it only with
``-verbose``; the table above is from a second global route of the stage's database, and
the stage now reads it.

The first pass of detailed routing took 57 minutes and left 31,021 markers, most of them
end-of-line keep-out, shorts and spacing on M2 and M3::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   1669      0    361      0    205      0     14
   Metal Spacing       83      0    799      0   2004      0    539      0     93
   Short                0      1   3076     90    736     19    528     21    115
   eolKeepOut           0      0   8829      0   1220      0    903      0     69

The second pass took another 60 minutes and left 4,968 markers, and the third 41 minutes
and 3,677, still led by M2 end-of-line keep-out (999) and M3 spacing (608)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    226      0     81      0     53      0      3
   Metal Spacing       15     62      0    608      0     71      0     22
   Short                0    153      6    138      0     74      0      9
   eolKeepOut           0    999      0    263      0    233      0     18

The fourth pass (23 minutes) left 249 markers, the fifth (7 minutes) 42 and the sixth
none, after 3 h 19 min in all; check_antennas found no violation. Filling then stopped on
DPL-0050 (no fillers for RVTN), since each threshold voltage has its own implant, and ran
again with the fillers of all three. On the routed database the flow's estimate reads WNS
+17.0 ps at SS and hold +8.6 ps at FF. Detailed
routing of this size at 8 threads is the longest stage by far, longer than everything
before it together. The router writes its marker file only at its end, so where
the markers lie was not read. The next run should write the markers every few passes
(``-drc_report_iter_step``) to find the cause, use more threads, and try global-route
adjustments that spread M2 and M3, which this run left at the platform's 0.25.

Signoff checks run on the clock-tree database of this run, through a trial configuration
that differs from ``signoff/pucch_det.toml`` only in ``files.odb``: structure and crossings
passed once the bridge's crossings and the ignored address bits were listed, equiv passed,
gatesim passed 24 of 24 runs (1,208 s), and rtl passed (1,482 s) once the register arrays
that synthesis reshapes were listed under ``[[retimed]]``.

Sign-off
--------

``signoff run signoff/pucch_det.toml --record -j 7`` on the final database and GDS took
59 minutes. Every check passed except two, which are open::

   OPEN  slack   setup/func/SS: -0.018748 ns, lanes[0].u_lane/support_cell$_DFFE_PP_/QN to
                 lanes[0].u_lane/coef_digit[0][10]$_SDFF_PN0_/D; 15 of 29442 endpoints miss
                 hold/func/FF: -0.006037 ns, scan_in[5] to u_bridge/core_word_q[3]$_DFF_P_/SI
   OPEN  electrical  slew/func/SS: 9 pins over; worst
                 lanes[0].u_lane/tap_copies[2].u_tap_select/_16_/B 0.3537 ns (at most 0.32)

The verdict was SIGNOFF FAIL only because the pending list still named checks that then
passed, and it now holds the two open items. IR drop was 2.34%, DRC found no marker in the
judged rules, LVS passed, clock latency was 337 ps and skew 93 ps. The flow's own estimate
on the routed database had read +17.0 ps of setup slack, so extraction costs about 36 ps on
the ``support_cell`` paths. The own checks on the final layout passed: scan shift on 8 of 8
chains, the reset simulation, SLVT 15.70%, utilization 56.56%, and power at TT with the
extracted SPEF of ``make views``, idle 15.6% and partial load 25.4% of the 26.9 mW full load.
