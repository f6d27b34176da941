Design review
=============

The plan was reviewed twice by readers who had only the requirements and the plan. Each
row below is a fault that they showed with a failing case, the fix that is now in the
specification (the Lemonra-PUCCH plan and interface notes), and the test or run that
covers it. Rows S1 to S5 come from the second review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two lanes synthesize to 61,000 cells, so one lane (46,000) lies nearer 52,000 and is
       chosen. It gives 88.5 M/s against the 114.7 M/s full load and ingress backs up
       without bound.
     - medium
     - The build uses 2 or 3 lanes, whichever places nearer 52,000. One lane elaborates
       and serves reduced load only.
     - bench runs ``throughput`` (goal of at least 170 M/s) and ``workload`` (full load
       with no back-pressure beyond the bank fill); ``scripts/sim_lanes.sh`` at 1 and 3
       lanes
   * - R2
     - ``u`` and ``n_cs`` follow the slot. With ``eg_ready`` low for 0.6 ms, processing
       falls a slot behind and a firmware table of two slots is rewritten under a slot
       still in the banks.
     - high
     - The descriptor carries ``u`` and ``n_cs`` of its symbol. The lane looks up only the
       base sequence of group ``u``.
     - bench run ``hopping`` (different ``u`` and ``n_cs`` per symbol, egress held back
       across a slot change)
   * - R3
     - A deferred commit copies shadow registers that firmware is rewriting, a commit
       between two symbols sums them under two sets, and a commit that waits only for the
       lanes changes the threshold under an RB in detection.
     - medium
     - A commit applies before a qualifying load of the cell once lanes and detection are
       empty. A status bit shows it pending and shadow writes to the cell fail meanwhile.
     - bench run ``commit`` at every phase, checked against the model applying the commit
       at the same load
   * - R4
     - Six users at shifts 0 to 5 set all 12 mask bits, so the noise estimate is 0/0.
       First RB 31 with two RBs names RB 32, which aliases the other cell's RB 0.
     - medium
     - A per-cell noise floor stands in when no shift is unused. An invalid descriptor
       has its beats taken, writes no window word, sends no record and sets
       ``ERROR.DESC``.
     - bench run ``descriptors`` (every count of unused shifts, first RB 31 with two
       RBs, out-of-range ``u`` and ``n_cs``)
   * - R5
     - A core reset without an APB access in progress goes unseen by firmware, and the
       next descriptor runs on zero coefficients. Profile memories are not reset, so the
       first read returns old contents.
     - medium
     - ``RESET_STATUS.CORE_RESET`` in the APB domain, ``desc_ready`` low until
       ``CTRL.ENABLE``, every profile word marked cleared by the reset and read as zero.
     - bench runs ``reset_core`` and ``profile``
   * - R6
     - A profile write-back 12 cycles after its read meets the same lane's next read. At
       three lanes any delay that is a multiple of 4 meets another lane's read.
     - low
     - The write-back follows its read by 3 cycles, which is no multiple of 4, 6 or 12.
       The APB snapshot takes the free cycles.
     - assertion in ``pucch_profile`` in every bench run; ``scripts/sim_lanes.sh``
   * - R7
     - Sizing the core at 53% from the plain netlist and then swapping about 16,000
       flops for scan flops adds about 1,120 um2, so the floorplan starts at 56.5%.
     - low
     - The outline is sized from the area with scan flops in.
     - ``scripts/check_floorplan.tcl`` reads utilization after the scan swap
   * - S1
     - A cell whose traffic is always in slot 9 never sees the slot number change, so a
       requested commit never applies and every later shadow write fails.
     - high
     - The descriptor's ``slot_start`` bit marks a cell's first load in each slot, and
       the commit applies there or at the cell's first load after a core reset.
     - bench run ``commit`` (a cell that always uses one slot number)
   * - S2
     - A core reset in mid-load leaves upstream holding beat 100 of a load. After enable
       the block takes the rest of that load as the next descriptor's data, and every
       later load is shifted.
     - medium
     - The interface note requires upstream to drop unfinished loads and restart with a
       descriptor before firmware sets ``CTRL.ENABLE``. ``ing_ready`` stays low until a
       descriptor is accepted.
     - bench run ``reset_core`` (upstream model restarts its load)
   * - S3
     - A rejected first symbol writes no window word, so the valid last symbol adds to
       an old occasion's sum and flags a user who sent nothing.
     - medium
     - An open bit per window word, set by a first symbol and cleared by the last, by a
       rejected load of the RB and by a core reset. A later symbol that finds it clear
       sends no record and sets ``ERROR.ORPHAN``.
     - bench runs ``descriptors`` and ``reset_core``
   * - S4
     - The plan does not say where taps are re-indexed by ``n_cs``. Re-indexing just
       before the antenna sum makes ``a[k]`` and the profile follow ``n_cs``, which
       smears the profile and gives useless coefficients.
     - medium
     - Taps are re-indexed at the IDFT output, before the profile and suppression, so
       the profile, coefficients and record are all indexed by cyclic shift.
     - bench run ``hopping`` (leakage case with ``n_cs`` 0 and 5) and the model's tests
   * - S5
     - Profile words and energies are both 21 bits, so a tap saturates after 128
       updates of 16,384 (143 us), long before firmware reads a 10 ms average.
     - medium
     - Profile increments are the energy shifted right by 8 with rounding, which holds
       36.6 ms at full load, and a sticky ``ERROR.PROFILE_SAT`` per cell.
     - bench run ``profile`` (saturation)
