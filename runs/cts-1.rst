cts-1: first clock trees
========================

Three trial trees were built on placed databases (place-1, then place-2) with the first
versions of ``flow/cts.tcl``, each stopped once its cause was read. Figures are from the
flow's own reports with placement parasitics, SS for setup and FF for hold.

**SRAMs on a leaf net.** The first version took the SRAM clock pins off the net during the
build and hung each on the output net of the nearest leaf buffer. The nearest leaves were
those of the clock-gate level, about 150 ps earlier than the register leaves, and the
report showed::

   233.92 source latency u_bank_a1/u_macro/clk ^
  -377.55 target latency u_sched/rdata_slices[1].data_q[22]$_DFF_P_/CLK ^
  -171.76 hold skew

Restricting the choice to ungated register leaves then put four bank SRAMs on one leaf,
with about 150 um of wire, and ``u_bank_a0`` was clocked at 578 ps against about 380 ps
for the registers (hold skew -273 ps). The stage now gives each SRAM a ``BUFx8`` of its own
beside its clock pin, fed from the net that drives the nearest ungated register leaf, so
that it is a sibling of that leaf.

**Scan inputs.** Hold repair after the first tree found 9,354 endpoints, worst
``lanes[0].u_lane/index_previous[1]/SI`` at -80 ps. The chains had been stitched by
location before the tree, so neighbours on a chain often sit on leaves of different gated
trees. Re-stitching each chain by leaf net after the tree (same flops, same last flop)
brought the count to 3,022. A count of the endpoints with negative hold slack before repair
split them into 828 SRAM write-data pins (the SRAM models ask about 50 ps of hold), 582
data pins and 412 scan inputs.

**Removed buffers.** The re-stitching removes the buffers that repair had put on scan
nets. Timing the edited netlist in the same session failed (``ORD-2018 Pin is not ITerm
or BTerm``), so the stage writes ``tree.odb`` and the repair runs in a fresh session
(``flow/cts_repair.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - SRAM buffers and re-stitched chains (run route-1)
   * - hold endpoints before repair
     - 9,354
     - 2,851
   * - worst hold before repair (ps)
     - -113 to -144
     - -65.6
   * - hold buffers inserted
     - not finished
     - 5,717 (+1.7% area)
   * - WNS / hold WNS after repair (ps)
     - not finished
     - +15.1 / +9.8
   * - utilization after repair
     - not finished
     - 57%

The hold buffers are many for a 10 ps margin, and most of them sit on SRAM write-data
pins and scan inputs; a chain order that also follows the tree's latency, and a smaller
margin once the extracted figures are known, are the ways to fewer.
