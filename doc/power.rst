Lemonra-PUCCH power
===================

``pucch_det`` draws most of its standard-cell power in the two lanes and the clock tree.
The specification limits power in two lighter windows of the workload against full load.
Idle must stay at most 16% of full load, and one cell at a third of full RB load with
suppression bypassed at most 40% (Lemonra-PUCCH plan, section Power). The check
``power-windows`` (``make power-windows``) judges both limits on the final layout, and it
passed on run clean-3. The split by unit below judges nothing and is given for information.

Every figure here is from run clean-3, which is ``make signoff`` from a fresh clone of commit
``44aff33``. That run signed off.

Method
------

- The bench run ``test=workload`` on the RTL prints the bounds of three windows, and the
  netlist run must print them unchanged.
- Verilator simulates the final netlist of clean-3 in that run, with cell models built from
  the functions of the TT Liberty, and writes one SAIF file per window. Each net gets its
  toggle density and duty from it.
- OpenROAD reads the final database, the extracted parasitics of the clean-3 layout (the SPEF
  of the hand-off views), the TT Liberty (0.7 V, 25 C) and ``constraints/func.sdc``, sets
  each net's activity and reports power. The simulation annotates 359,237 pins, and 1,273
  are left to propagation.
- The simulation has no cell delays, so glitch power is left out.

OpenSTA splits the standard cells into three groups. The clock group holds every cell whose
outputs are all clocks (tree buffers and clock gates), the register group the other cells
with state, and the combinational group the rest. The three groups add up to the total, and
leakage is part of each of them. The SRAM macros are counted apart (see `SRAMs`_).

``power-windows`` prints the register and combinational groups to three significant digits
only. We take those two columns from the unit split, whose design totals equal the check's.

.. list-table::
   :header-rows: 1

   * - window
     - bounds (ns)
     - load
   * - full
     - 5,521 to 14,458
     - both cells at full load with suppression
   * - partial
     - 16,733 to 36,843
     - one cell at a third of full RB load, suppression bypassed
   * - idle
     - 38,396 to 43,391
     - no traffic, clocks running

Results
-------

.. list-table:: Standard-cell power at TT, run clean-3 (``power-windows``)
   :header-rows: 1

   * - window
     - total (mW)
     - clock (mW)
     - register (mW)
     - combinational (mW)
     - leakage (mW)
     - of full load
   * - full
     - 26.265
     - 7.700
     - 6.581
     - 11.985
     - 0.273
     - 100%
   * - partial
     - 6.068
     - 3.084
     - 1.472
     - 1.514
     - 0.325
     - 23.1%
   * - idle
     - 3.397
     - 2.379
     - 0.716
     - 0.303
     - 0.360
     - 12.9%

.. list-table:: Limits, run clean-3 (``power-windows``)
   :header-rows: 1

   * - window
     - share of full load
     - limit
     - result
   * - idle
     - 12.9%
     - 16%
     - pass
   * - partial
     - 23.1%
     - 40%
     - pass

The idle margin is 3.1 points, about 0.81 mW, and the partial margin 16.9 points. Clock power
is 2.38 mW of the 3.40 mW idle figure, so the idle share follows the tree and the ungated
flops far more than the lanes.

Leakage rises from 0.273 mW at full load to 0.360 mW in idle. The TT Liberty gives each cell's
leakage per input state, and the states held in idle leak more than the mix at full load.

Units
-----

Each standard cell is assigned by the prefix of its instance name. The clock-tree row holds
the tree's buffers, the buffer copies made for far registers, the delay buffers and the dummy
loads (``clkbuf_*``, ``clksplit_*``, ``delaybuf_*``, ``clkload*``), the nine SRAM clock
buffers among them. The tree stage placed 18 of the 40 delay buffers inside units
(``u_regs/delaybuf_0_clk``, for example), and they count with the tree as well. The clock
gates count with their unit. Hold and repair buffers count with the unit whose prefix they
carry, and those that the flow placed at the top level have a row of their own, as have the
port buffers (``input*``, ``output*``).

The split was run with the version of ``scripts/power_units.tcl`` that shares its annotation
with ``power-windows`` (``scripts/power_activity.tcl``) and counts every delay buffer with the
tree, on clean-3's final database, views' SPEF and activity.

.. list-table:: Standard-cell power by unit at TT, run clean-3 (``scripts/power_units.tcl``)
   :header-rows: 1

   * - unit
     - full (mW)
     - of full
     - partial (mW)
     - idle (mW)
     - of idle
   * - ``lanes[1]``
     - 8.635
     - 32.9%
     - 1.151
     - 0.237
     - 7.0%
   * - ``lanes[0]``
     - 8.499
     - 32.4%
     - 1.126
     - 0.222
     - 6.5%
   * - clock tree
     - 7.574
     - 28.8%
     - 3.015
     - 2.321
     - 68.3%
   * - ``u_ingress``
     - 0.373
     - 1.4%
     - 0.177
     - 0.139
     - 4.1%
   * - ``u_sched``
     - 0.315
     - 1.2%
     - 0.116
     - 0.077
     - 2.3%
   * - ``u_profile``
     - 0.290
     - 1.1%
     - 0.102
     - 0.057
     - 1.7%
   * - top-level hold and repair buffers
     - 0.180
     - 0.7%
     - 0.031
     - 0.002
     - 0.0%
   * - ``u_regs``
     - 0.166
     - 0.6%
     - 0.166
     - 0.166
     - 4.9%
   * - ``u_detect``
     - 0.145
     - 0.6%
     - 0.134
     - 0.134
     - 4.0%
   * - ``u_bridge``
     - 0.040
     - 0.2%
     - 0.040
     - 0.040
     - 1.2%
   * - bank wrappers (``u_bank_*``)
     - 0.029
     - 0.1%
     - 0.005
     - 0.000
     - 0.0%
   * - port buffers
     - 0.018
     - 0.1%
     - 0.004
     - 0.001
     - 0.0%
   * - reset synchronizers
     - 0.004
     - 0.0%
     - 0.004
     - 0.004
     - 0.1%

.. list-table:: Idle window by unit and group, run clean-3 (``scripts/power_units.tcl``)
   :header-rows: 1

   * - unit
     - total (mW)
     - clock (mW)
     - register (mW)
     - combinational (mW)
     - leakage (mW)
   * - clock tree
     - 2.321
     - 2.321
     - 0
     - 0
     - 0.027
   * - ``lanes[1]``
     - 0.237
     - 0.011
     - 0.126
     - 0.099
     - 0.110
   * - ``lanes[0]``
     - 0.222
     - 0.011
     - 0.126
     - 0.084
     - 0.095
   * - ``u_regs``
     - 0.166
     - 0.023
     - 0.121
     - 0.022
     - 0.029
   * - ``u_ingress``
     - 0.139
     - 0.004
     - 0.133
     - 0.002
     - 0.003
   * - ``u_detect``
     - 0.134
     - 0.004
     - 0.068
     - 0.062
     - 0.068
   * - the other rows together
     - 0.181
     - 0.005
     - 0.140
     - 0.035
     - 0.030

What the tables show:

- At full load the two lanes take 17.1 mW, two thirds of the total, and 11.3 mW of it is
  combinational (the suppression products, the squares and the IDFT).
- The clock tree falls from 7.57 mW at full load to 2.32 mW in idle, as the gated trees stop.
  What remains is the ungated top of the tree, the delay buffers and the leaves of the
  ungated flops, 68% of the idle figure.
- ``u_regs`` draws 0.166 mW in every window, 0.121 mW of it in registers and 0.023 mW in
  its 57 clock gates. The register figure does not change with the load, so it comes from
  flops on the ungated clock and from leakage.
- In idle each lane keeps 0.126 mW in registers. The gated registers see no clock edge then,
  so this is the flops that stay on the ungated clock (valid pipelines and enable flops) and
  the registers' leakage.
- ``u_detect`` changes little between windows (0.145, 0.134 and 0.134 mW), and half of its
  idle figure is leakage.

The script checks in every window that the units add up to the design's total, and each of
the three groups to the design's group, within 0.1% of the total. The design total is summed
in single precision, which is why the bound is not tighter. The script ran on the views' SPEF
of clean-3, the file that ``power-windows`` read, and its design totals equal those of the
check to the last printed digit.

SRAMs
-----

The specification takes each SRAM at 1.5 mW while it is enabled (Lemonra-PUCCH plan, section
Power). Weighted by the duty of each macro's chip enable (``ce_in``) in the same activity, the
nine SRAMs come to the figures below. With all nine enabled in every cycle they would take
13.5 mW.

.. list-table:: SRAM power, run clean-3 (``scripts/power_units.tcl`` and ``power-windows``)
   :header-rows: 1

   * - window
     - 1.5 mW while enabled (mW)
     - SRAM views' own (mW)
   * - full
     - 2.267
     - 26.906
   * - partial
     - 0.378
     - 26.891
   * - idle
     - 0.000
     - 26.888

The SRAM views' own power is nearly all internal power on their clock pins (25.7 mW), which
does not depend on the enable, so it is the same in every window. The rest is leakage,
1.16 mW for the nine. ``power-windows`` leaves the SRAMs out of the shares.

Signoff's power check measures the block in mode ``func`` at TT over 5,521 to 14,458 ns of
``test=workload``, which is the full window, with its own netlist simulation and its own
extraction. On clean-3 it annotated all 358,584 pins and reported 67.20 mW for the block
(``power_mw``), of which 40.75 mW are the SRAMs (``macro_power_mw``). That SRAM figure is the
views' own power in its run (27.25 mW) plus a flat 1.5 mW for each of the nine macros
(``macro_mw`` in the signoff limits). The other 26.45 mW are the standard cells (clock
7.80 mW, sequential 6.54 mW, combinational 12.11 mW), 0.7% above the full window of
``power-windows``.

Running it again
----------------

The check writes the activity of each window into ``build/power/saif``, and the unit split
reads it there::

   make power-windows
   openroad -no_init -exit scripts/power_units.tcl

The script takes the final database, the views' SPEF and ``constraints/func.sdc`` unless
``POWER_DB``, ``POWER_SPEF``, ``POWER_SDC`` or ``POWER_ACTIVITY_DIR`` name others, runs on 2
threads (``POWER_THREADS``), and writes its table to ``build/power_units/units.tsv`` or to
``POWER_TABLE``. It prints ``POWER UNITS PASS``, or a FAIL line with its reason when a file,
an activity line, a net or an instance cannot be accounted for. On clean-3 it took 5 minutes
and 2.5 GB.
