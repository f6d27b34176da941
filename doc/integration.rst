Lemonra-PUCCH integration
=========================

``pucch_det`` is one flat hard macro on ASAP7, 295.38 x 147.69 um, placed four times in the
baseband SoC. It abuts the uplink symbol partition along its south edge, takes its APB,
clocks, resets and scan ports on the north edge, and is fed by supply straps on M9. This
note gives what the top needs to place, route, time and power the block. The ports,
registers and their behavior are in the Lemonra-PUCCH interface note.

Every figure here is from run clean-3, a ``make signoff`` from a clean checkout of commit
``44aff33`` with the RTL as frozen at ``a7b08e5``. It gave SIGNOFF PASS (28 checks passed,
both modes at SS, TT and FF), and every own check passed. The report or check behind each
figure is named beside it.

Views
-----

The views are written from the final database of the layout (``final/final.odb``), and the
timing models are timed on its extracted parasitics. Their headers name commit ``44aff33``
and run ``flow``, not clean-3, because the view flow names the run after the build folder
when no run name is given. The hand-off check (``make views-check``) passed 43 of 43 checks
on them in clean-3. The view folder also holds two intermediate files of the view flow
(``model.sdc`` and the ``.raw.lib`` models), which are not for the top.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - how it is made
     - what it leaves out
   * - ``pucch_det.lef``
     - abstract of the final database (``write_abstract_lef -bloat_occupied_layers``)
     - every metal over the block is one obstruction (see `Routing over the block`_), no
       antenna data (the kit has no antenna rules)
   * - ``pucch_det_slow.lib``
     - timing model at SS (0.63 V, 100 C) in mode ``func``, on the extracted parasitics
     - the shift mode, the driving cell of the inputs, power, and every effect of the
       input slew (setup, hold and clock-tree arcs are scalar). Each output has one
       arrival, the late one.
   * - ``pucch_det_fast.lib``
     - the same at FF (0.77 V, 0 C)
     - as the slow model
   * - ``pucch_det.spef``
     - OpenRCX on the final database with the platform's rule file
     - the rule file holds one extraction corner, so SS and FF are timed on the same
       parasitics, not on max and min RC
   * - ``pucch_det_func.sdc``, ``pucch_det_shift.sdc``
     - ``write_sdc`` from a session with the whole mode SDC, driving cells included
     - port delays refer to the clock pin of one internal register (below), so they read
       only with the netlist
   * - ``pucch_det.v``, ``pucch_det_physical.v``
     - logical netlist, and physical netlist with supplies, fill and taps
     -
   * - ``final.gds``, ``final.def``
     - KLayout stream of the final DEF with the kit's cell layouts
     - the SRAM cells are empty, since their views are abstracts

Two assumptions run through every view:

- The nine SRAM macros have typical views only. Their arcs take a 10% derate either way at
  every corner (both SDCs), so every path and power figure that touches them is an
  estimate.
- The timing models are written from the SDC without its ``set_driving_cell``, so that the
  top counts its own driver once. Their clock-tree arcs therefore see a sharp edge at
  ``clk`` and ``pclk``, while signoff timed the block with the driver (see `Clocks`_).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value (clean-3, LEF and DEF)
   * - outline
     - 295.38 x 147.69 um (43,625 um2), CLASS BLOCK, origin 0 0
   * - core
     - 1.08 um inside the outline on every side, cells only inside it
   * - orientation
     - R0 only, the LEF gives no symmetry, and a mirror would reverse the south-edge order
   * - signal pins
     - 653, each 0.024 x 0.192 um on M5 at the outline edge, on the M5 tracks (offset
       0.012 um, pitch 0.048 um)
   * - south edge
     - 550 pins, from x 2.076 to 293.292 um
   * - north edge
     - 103 pins, 0.96 um apart, from x 91.068 to 188.988 um, ``clk`` at 147.708 um
   * - west and east edges
     - no pins
   * - supply pins
     - ``VDD`` and ``VSS`` straps on M9 (see `Power`_)

We suggest placing the block at an x that is a multiple of 0.048 um from the top's M5 track
origin, so that its pins stay on the top's M5 tracks.

The south edge carries the ports of the uplink symbol partition in the order of its
interface, west to east:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - x (um)
     - pitch (um)
   * - ingress
     - ``ing_data[0]`` to ``ing_data[191]``, ``ing_valid``, ``ing_ready`` (194)
     - 2.076 to 145.404
     - 0.72 or 0.768, about 0.74
   * - descriptor
     - ``desc_data[0]`` to ``desc_data[63]``, ``desc_valid``, ``desc_ready`` (66)
     - 147.420 to 174.108
     - 0.384 or 0.432, about 0.41
   * - egress
     - ``eg_data[0]`` to ``eg_data[287]``, ``eg_valid``, ``eg_ready`` (290)
     - 174.540 to 293.292
     - as the descriptor

The ingress pins lie under the bank macros, so that each bank pair takes its 64 bits from
below. The order bit by bit is in the Lemonra-PUCCH interface note, section South edge pin
order, which binds the partition's pins to ours. The north order is in the
Lemonra-PUCCH plan, section Pins.

The top must keep its cells and wires out of the whole outline. The block needs no
placement halo, since its own rows stop 1.08 um inside the outline. In front of the north
and south pins the top must leave M5 free for access, because every pin is reached on M5
from outside the outline. The SDC takes each port as one neighboring input pin and about
20 um of wire (4 fF), so the partition's pins should face ours across a channel of about
that width.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block routes its signals on M2 to M7 and uses M8 and M9 for its grid only. In clean-3
signoff's ``routing`` check found no net above M7, and its wire lengths on M1, M8 and M9 are
zero. The abstract obstructs M1 to M9 from x 1.08 to 294.30 um over the full height, so the
top may route nothing over the block, on any layer. The two side strips of 1.08 um that the
obstruction leaves hold no shapes of the block, and they are too narrow to use.

Clocks
------

Both clocks enter on the north edge, ``clk`` in the middle above the APB bridge and
``pclk`` 46 um west of it. The tree is built inside the block from a ``BUFx24`` root, and
the clock gates each drive a tree of their own.

Insertion delay is the mean clock arrival over the register clock pins of each clock
(13,930 on ``clk``, 94 on ``pclk``), with the ``BUFx4_ASAP7_75t_R`` driver of the SDC at the
port.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - registers from, to (ps)
     - skew (ps)
     - port-register skew (ps)
   * - ``clk``
     - SS
     - 331.0
     - 297.3, 385.0
     - 87.7
     - 29.9
   * - ``clk``
     - TT
     - 246.2
     - 218.6, 290.7
     - 72.1
     - 21.8
   * - ``clk``
     - FF
     - 199.3
     - 174.1, 240.2
     - 66.1
     - 18.2
   * - ``pclk``
     - SS
     - 180.7
     - 169.5, 184.3
     - 14.8
     - 9.5
   * - ``pclk``
     - TT
     - 131.6
     - 123.5, 134.6
     - 11.1
     - 6.7
   * - ``pclk``
     - FF
     - 104.9
     - 98.1, 107.7
     - 9.5
     - 5.5

Insertion and port-register skew come from signoff's ``clocks`` check of clean-3 at every
corner. Skew and the range come from the register arrivals in signoff's timing reports of
clean-3 at each corner, since the check states skew at SS only. The port-register skew is the
largest distance of the 650 registers on ``clk`` ports (82 on ``pclk``) from the mean, against
signoff's limits of 47.05 ps on ``clk`` and 200 ps on ``pclk``. The clock transition is judged
at TT only, where it is 51.4 ps at worst on the 14,024 register clock pins (limit 60 ps). No
clock transition is reported at SS or FF.

The block assumes the following at its clock ports:

- Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and carries 4 fF of load
  (SDC ``set_driving_cell`` and ``set_load``, and signoff's port settings, which name the same
  driver and load). With it, the rising edge at the port has a transition of 73 to 78 ps on
  ``clk`` and 65 to 70 ps on ``pclk`` at SS, 47 to 50 ps and 42 to 45 ps at TT, and 34 to
  36 ps and 30 to 32 ps at FF (signoff timing reports, clean-3). The top should deliver no
  slower edge.
- Both clocks carry an uncertainty of 30 ps for setup and 8 ps for hold in both modes, which
  must cover the jitter and the top's skew against the block.
- Both SDCs derate every cell and net delay by 0.95 early and 1.05 late, and the SRAM arcs by
  0.90 and 1.10.
- The SDC sets no clock latency and no slew limit on clock paths.

The timing models see an ideal edge at the clock pins. Their clock-tree arcs reach the
registers from 245.2 to 348.8 ps after ``clk`` at SS and 153.8 to 228.4 ps at FF (rising),
and from 126.0 to 148.0 ps and 80.9 to 94.7 ps after ``pclk``. Signoff's register arrivals
lie 36 to 52 ps later on ``clk`` at SS and 12 to 20 ps later at FF. Most of that is the port
driver, whose delay at the clock port is 36 to 42 ps at SS and 14 to 24 ps at FF in signoff's
setup reports, and the rest is most likely the slower edge that the scalar arcs do not see. The
top should check its balance against the table above as well as against the models.

Port timing
-----------

Every port budget refers to the mean clock arrival of the block's registers. The SDC takes
the clock pin of the register nearest that mean as the reference pin of its input and output
delays (``at_mean_arrival``). An input delay is what the top may take from its launching
register's clock to the block pin, and an output delay is what it may take from the block
pin to its capturing register, setup included, with the top's interface registers clocked in
step with the block's mean.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, max (ps)
     - ``shift``, max (ps)
     - min (ps)
   * - ``ing_valid``, ``ing_data`` in, ``ing_ready`` out
     - ``clk``
     - 376
     - 376
     - 0
   * - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out
     - ``clk``
     - 470
     - 470
     - 0
   * - ``eg_ready`` in, ``eg_valid``, ``eg_data`` out
     - ``clk``
     - 376
     - 376
     - 0
   * - APB inputs and outputs
     - ``pclk``
     - 2000
     - 2000
     - 0
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``pclk``
     - 1300
     - 3000
     - 0
   * - ``scan_in[1]`` to ``[7]``, ``scan_out[1]`` to ``[7]``
     - ``clk``
     - 310
     - 3000
     - 0
   * - ``rst_n``, ``presetn``
     - asynchronous
     - 941 from the port to the synchronizers, no hold
     - 941
     -
   * - ``scan_en``, ``scan_mode``
     - constant
     - held at 0
     - held at 1
     -

In ``func``, ``clk`` runs at 941 ps and ``pclk`` at 4 ns. In ``shift`` both run at 10 ns.
The ``pclk`` period must be at least 3 ``clk`` periods, for the APB reset rule of the
Lemonra-PUCCH plan, section Bridge handshake, and ``pclk`` may stop between APB accesses.
Paths between the two clocks are bounded to 941 ps and have no hold check. Every output
comes straight from a register. The budgets are read from the SDC views of clean-3, and they
equal those of the mode SDCs.

The view session reads the SDC on the extracted wires at SS, so the reference pins of the
SDC views are those of the slow corner:

.. list-table::
   :header-rows: 1

   * - view
     - ``clk`` reference (mean at SS)
     - ``pclk`` reference (mean at SS)
   * - ``pucch_det_func.sdc``
     - ``u_profile/snap_data[170]$_SDFF_PP0_/CLK`` (331.0 ps)
     - ``u_bridge/apb_prdata[11]$_SDFF_PP0_/CLK`` (180.7 ps)
   * - ``pucch_det_shift.sdc``
     - ``u_regs/cells[1].active_b_enable_q$_DFF_P_/CLK`` (352.3 ps)
     - ``u_bridge/_543_/CLK`` (171.6 ps)

The functional registers are the ones that signoff took at SS in clean-3. Signoff chooses
the ``clk`` register again at TT and FF, while the view keeps the SS one. In the shift mode
signoff took the functional registers as well, so the means behind the shift view's
references differ from signoff's by about 21 ps on ``clk`` and 9 ps on ``pclk``, which is
small against the shift periods. The means are those printed by the SDC view sessions of
clean-3.

Integration trial
~~~~~~~~~~~~~~~~~

The integration trial (``make integration-trial``) placed clean-3's views in a small top at
SS and FF with a clock tree of its own, and timed one ingress path (into ``ing_valid``) and
one egress path (from ``eg_valid``) on placement parasitics. The top takes its period,
uncertainty and derates from the functional SDC view. Both corners passed.

.. list-table::
   :header-rows: 1

   * - figure (integration trial, clean-3 views)
     - SS
     - FF
   * - ingress setup, hold slack (ps)
     - +480.24, +206.48
     - +664.01, +105.23
   * - egress setup, hold slack (ps)
     - +592.58, +162.24
     - +753.36, +68.37
   * - budget used, ingress and egress (ps of 376)
     - 119.88, 15.74
     - 57.20, 5.67
   * - the top's interface registers may move earlier, later (ps)
     - 206.48, 162.24
     - 105.23, 68.37

At SS the top's tree clocks its two registers at 385.48 and 384.68 ps and the block's
``clk`` pin at 57.37 ps, and the model places the block's registers 245.21 to 348.76 ps
after that pin. The FF margin of 68.37 ps for a later top register is the smallest figure of
the trial. It is an egress hold slack, and it is optimistic, because the model has one
arrival per output, the late one.

The trial shows the two boundary paths only as the model and the abstract present them.
Paths inside the block come from the block's own signoff alone. The shift mode, the other
ports, a routed top and the top's extraction are not tried.

Resets and firmware
-------------------

Inside the block each reset asserts at once and releases after two edges of its clock. The
port outputs follow it as the Lemonra-PUCCH interface note gives in section Resets at the
ports.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time, both clocks running
   * - ``rst_n`` (core)
     - 8 ``pclk`` cycles (32 ns) and 16 ``clk`` cycles
   * - ``presetn`` (APB)
     - 4 ``pclk`` cycles and 4 ``clk`` cycles

The two resets may be asserted in any order and may overlap. The lengths are derived in the
Lemonra-PUCCH plan, section Minimum reset lengths. Firmware and the upstream partition must
keep these rules from the Lemonra-PUCCH interface note (sections Commit, Profile snapshot
and clear, Resets at the ports and Integration notes):

- After a core reset the upstream partition drops every unfinished load and restarts with a
  descriptor. Firmware confirms that before it writes ``CTRL.ENABLE``, since the beats carry
  no start marker. Until then ``desc_ready`` stays low.
- After a core reset the configuration is at its reset values. Firmware writes it again,
  commits it, and then clears ``RESET_STATUS.CORE_RESET``.
- A commit of cell ``c`` takes effect before a later load of that cell, chosen by the rule
  in the interface note's section Commit. While ``STATUS.COMMIT_PENDING[c]`` is set, every
  write to a per-cell register of that cell fails with ``apb_pslverr``, so firmware waits
  for the bit to fall before it writes the next set.
- Each profile must be cleared (``PROFILE_CLEAR``) at least every 10 ms, because a tap
  saturates after about 36 ms at full load.
- An access that is in progress when ``presetn`` falls must be repeated. Every access takes
  a few ``pclk`` cycles, since it crosses into the ``clk`` domain.

Power
-----

.. list-table::
   :header-rows: 1

   * - supply
     - layer
     - straps (x of the left edge, um)
     - width, pitch
   * - ``VSS``
     - M9
     - 5.28, then every 40 um to 285.28 (8 straps)
     - 1.6 um, 40 um
   * - ``VDD``
     - M9
     - 25.28, then every 40 um to 265.28 (7 straps)
     - 1.6 um, 40 um

The straps run north and south from y 1.071 um to 146.88 um (``VDD``) and 146.619 um
(``VSS``), so the two nets alternate 20 um apart (clean-3 LEF). The grid script sets M8 and
M9 to 1.6 um at a pitch of 40 um with an offset of 5.0 um, which puts the first strap's
center 5.0 um from the core edge. Below the straps lie M8 at the same pitch, M7 (0.544 um,
10.8 um pitch), M6 and M5 (5.4 um pitch) and the M1 and M2 rails. The derivation is in the
Lemonra-PUCCH plan, section Power grid. The top must feed every strap.

The block's own static drop is measured from the M9 straps, each strap taken as an ideal
supply over its whole length, at 0.7 V.

.. list-table::
   :header-rows: 1

   * - rail
     - drop (signoff ``ir``, clean-3)
     - budget
     - worst at
   * - ``VDD``
     - 2.28% (16.0 mV)
     - 3% (21 mV)
     - ``u_bank_a0/u_macro`` (9.44, 37.39)
   * - ``VSS``
     - 1.91% (13.4 mV)
     - 3% (21 mV)
     - ``u_bank_a2/u_macro`` (106.32, 37.01)

Any drop in the top's grid up to the straps adds to these figures.

The specification takes each SRAM at 1.5 mW while it is enabled, and signoff's limits give
the same 1.5 mW for both SRAM types. Signoff adds that 1.5 mW to each SRAM view's own power,
which is 2.98 to 3.20 mW at TT in its workload window. Its power check therefore counts
40.8 mW for the nine SRAMs out of 67.2 mW for the block, and its IR check takes each SRAM at
4.48 to 4.70 mW (signoff ``power`` and ``ir``, clean-3). The standard-cell power in each
workload window is in the Lemonra-PUCCH power report. The timing models carry no power.

Scan
----

Scan flops and eight chains are inserted by the flow after synthesis. Each chain stays in
one clock domain, so no lockup latch is needed. Every stage takes the QN of the one before,
so a chain of odd length returns its data inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``pclk``
     - 88
     - true
   * - 1, 2, 4, 6
     - ``clk``
     - 1,989 each
     - inverted
   * - 3, 5, 7
     - ``clk``
     - 1,990 each
     - true

The lengths are those that the clock-tree stage of clean-3 prints (14,014 flops in all). The
own check ``scan-shift`` flushed all eight chains on the final netlist of clean-3 over
10,430 cycles at 10 ns with the polarities above. The reset synchronizers stay out of the
chains.

- ``scan_en`` = 1 selects the scan inputs of every flop and forces every clock gate open
  (it is their test enable).
- ``scan_mode`` = 1 makes each reset synchronizer pass its reset pin straight through, so the
  tester controls the resets during capture.
- Shift runs at 100 MHz on both clocks, with 3 ns of each cycle for the tester each way. The
  shift mode signed off with +551.5 ps of setup slack at SS and +4.9 ps of hold slack at FF
  (signoff ``slack``, clean-3).
- In functional mode the top must hold ``scan_en`` and ``scan_mode`` at 0.

Known limits
------------

The open items that bear on integration are, in short:

- The SRAM views are typical only, and signoff adds a flat figure from its limits to their
  power, so paths, power and IR drop at the macros are estimates.
- The integration trial uses placement parasitics, and its egress hold figure is optimistic.
  The SDC views name internal pins as reference pins, so they serve the block's own timing,
  not a top that reads the Liberty models.
- The SDC sets no slew limit on clock paths, and only signoff judges the clock transition,
  at TT.
- signoff's DRC ran on a sample of the die's windows and leaves out the rules that stock
  blocks break.
- signoff's ``rtl`` check leaves the suppression sums' carry-save arrays to random cycles,
  four mutants survive in signoff with checks of their own, and the scan and reset
  simulations are of limited scope.
- The views name run ``flow`` instead of clean-3.

The full list is kept in the project overview (Lemonra-PUCCH, section Open items).
