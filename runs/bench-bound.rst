bench-bound: port timing of the egress bound, commits and resets
================================================================

The plan and the README gave the egress bound as 46 cycles from the read of an RB's last
entry, and the interface note did not say which cycle of the two-cycle read counts. We ran
the twelve bench runs of ``design.json`` at 2 lanes on the RTL frozen at ``a7b08e5``
(checkout ``7cb35d5``), with a copy of the testbench, kept outside the repository, that
also prints the cycle of each scheduler read of word ``2e`` of entries 63 and 127, each
rise of ``eg_valid`` and ``desc_ready``, the bank releases and the scheduler's commit and
reject cycles. ``make lanes`` ran the bench at 1 and 3 lanes unchanged. Every run passed.

The testbench's reference cycle is the cycle that drives the address of the last entry's
first word. The probe prints the same cycle number for it::

   PROBE 11803 addr 126 (entry last word 2e) phase_q 6
   PROBE 11851 eg_valid rises
   bound: record 3 rb 4 last entry read 11803, valid 11851, latency 48

.. list-table::
   :header-rows: 1

   * - runs
     - RBs timed
     - not timed
     - latency (cycles)
   * - 2 lanes, all twelve runs
     - 1,084
     - 157
     - 48 on every timed RB
   * - 1 lane, five runs of ``make lanes``
     - 101
     - 26
     - worst 48
   * - 3 lanes, six runs of ``make lanes``
     - 160
     - 14
     - worst 48

The figure of 46 dates from the first RTL. Run ``+test=basic`` gives a worst of 46 cycles
on commit ``f9ef943`` and 48 on ``0317a6d``, ``c035147`` and ``90a42ce``, so the
timing-balanced arithmetic of ``0317a6d`` added two cycles and the documents were not
updated. 48 cycles is the plan's own count (antenna sum at ``F+34``, then 14 cycles in
detection). The plan, the interface note and the README now give 48 cycles, counted from
the address cycle of the first word.

The same probe shows the other rules that the interface note now states:

- ``desc_ready`` rises 2 cycles after the read of the freed bank's last entry (read at
  9979, release at 9980, ``desc_ready`` at 9981).
- A commit is taken in the cycle in which the last RB in flight leaves detection, which is
  the cycle in which its record enters the egress queue (``eg_valid`` and the commit both
  at 10027).
- A bank that commits starts one frame later than one that does not. The first bank of
  ``+test=basic`` had its last beat at 9586 and committed at 9587, and it started at 9601,
  the first phase-0 cycle at least 3 cycles after the commit. The testbench's early
  schedule copy put its start at 9589, so this bank's RBs were not timed.
- In ``+test=reset_core``, ``ing_ready`` fell at the first rising edge after ``rst_n``
  fell and ``eg_valid`` at the second (cycles 2665 to 2666, and 15780 to 15782).

What was not run or stays weak:

- The bound is asserted only on RBs for which the testbench's two schedule copies give the
  same read cycle. The early copy does not wait the 3 cycles of a commit before the start,
  so the RBs of a bank that commits are among those not timed: 157 of 1,241 at 2 lanes, and
  42 of 44 in ``+test=throughput``, whose causes were not traced one by one.
- The rule for an APB reset in mid-access against the ``pclk`` period, the masks of an
  occasion with several symbols and the ``ERROR.PROFILE_SAT`` threshold were read from the
  RTL (``pucch_apb_bridge``, ``pucch_detect``, ``pucch_profile``) and the reference model,
  not run.
