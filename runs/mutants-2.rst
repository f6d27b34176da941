mutants-2: survivors of the first mutants run
=============================================

We ran ``signoff run signoff/pucch_det.toml --only design,bench -j 4`` and then
``--only mutants -j 4`` on the RTL of commit ``5d92e79`` with the testbench below. Both
passed. The twelve runs took 19.5 s of simulation together on a loaded machine, and the
timed figures did not move (``bench_cycles`` 46301, ``bench_throughput_mps`` 176.9, clk
applied at 0.942 ns). Mutant 92 was set aside by signoff's own rule as changing only a
RAM's idle pins. Four mutants survived::

   PASS  mutants      2 of 2 items passed, 495 s
   survivor 9 (all): rtl/pucch_icg.sv:9: ... clk inverted at pin CLK of u_profile.cleared_words[1].u_gate_cleared.u_cell
   survivor 19 (all): rtl/pucch_idft12.sv:15: lanes[1].u_lane.u_idft.twice_x1_im[9] inverted in 'value < -22'sd131072'
   survivor 25 (all): rtl/pucch_detect.sv:503: u_detect.noise_tree[6].compress.group[0].c[3] inverted in 'a ^ b ^ c'
   survivor 91 (control): rtl/pucch_sched.sv:126: u_sched.entry_q[5] inverted (Yosys's $dff, pin Q, bit 5 of 7)

.. list-table::
   :header-rows: 1

   * - figure
     - mutants-1
     - mutants-2
   * - caught over all modules (bar 26 of 30)
     - 26 of 30
     - 27 of 30
   * - caught in control logic (bar 14 of 20)
     - 17 of 20
     - 19 of 20
   * - survivors
     - 7
     - 4

Bridge request while the acknowledge is high
--------------------------------------------

The bridge mutant that raises ``req`` while the synchronized ``ack`` is still high (106 in
mutants-1, 103 now) is caught by ``test=reset_apb``. That run now starts with the core
clock slower than ``pclk``. After a power-on reset it makes 16 rounds of four back-to-back
accesses (read ``ID``, write and read back ``THRESHOLD[0]``, read ``STATUS``) with the clk
period stepping from 9.7 ns to 41.2 ns, and an APB reset after round 8. It then returns clk
to the stated period. With the mutant, ``req`` is low for only five ``pclk`` cycles
(20 ns) between two accesses of the testbench's APB master. Once the clk period is longer,
the core half can miss the low pulse and stay in its acknowledge state. The first access
hangs in round 9 (clk 28.6 ns)::

   ERROR 7910.948 ns, cycle 424: APB access to 104 never completed

Reset bypass in test mode
-------------------------

A run of the mutants check on commit ``5d92e79`` before the change below left one more
control survivor, 100 (``'!rst_n_in' stuck at 1`` in ``u_rst_sync_core.rst_out``), which
holds the core in reset whenever ``scan_mode`` is high. The testbench tied ``scan_mode``
low. Before its own power-on reset, ``test=reset_apb`` now also raises ``scan_mode`` with
``scan_en`` low, reads ``ID``, reads it again with ``rst_n`` low (it must fail), releases
``rst_n`` and reads ``ID`` at once, and applies an APB reset. The run's usual power-on
reset follows both segments, so the rest of the run and its figures are as before. The
mutant fails the first read::

   ERROR 16910.948 ns, cycle 732:  read 000: pslverr 1, expected 0

Remaining survivors
-------------------

We found no way to show any of the four at the ports of ``pucch_det``. Signoff's own
prover works on the whole design and did not decide them, so we checked each one on its
own unit. The harnesses are kept in ``tb/mutants`` (section Proof harnesses).

- 9: the clock gate of the cell-1 cleared bits runs on the inverted clock, so the bits take
  the same inputs half a cycle early. The early value is seen only by a lane update of the
  same word that starts 2 cycles after another, by a snapshot in the cycle of a write-back
  to its cell (which the snapshot arbitration excludes) or after a reset that lasts one
  clock edge. ``sby -f m9.sby prove`` (``abc pdr``) on a miter of ``pucch_profile``
  against the mutant passed in 673 s. In that proof the memories are cut and their pins
  compared, ``scan_en`` is low, ``rst`` lasts at least two edges (as ``pucch_rst_sync``
  guarantees with ``scan_mode`` low), lane updates are at least 4 cycles apart (the lane schedule of the
  Lemonra-PUCCH plan, section Delay profile), and the unit's two assertions are assumed.
  The same proof without the lane spacing fails at step 9. This is a proof under the
  plan's lane schedule, which is not itself proved.
- 19: the flipped bit is bit 7 of a 20-bit value compared with -2^17. That comparison
  depends only on bits 19 to 17. ``sat -prove same 1 -set flip 1 -verify`` in Yosys, on
  the comparator's netlist line with and without the flip, proved it, and the same check
  with bit 17 flipped fails.
- 25: the flip adds or subtracts 8 in the final carry-save row of the noise product, and
  the noise keeps bits 42 to 19 of the product. A C model of the tree (the RTL's rows,
  levels and widths) compared the two for every 25-bit sum and all 13 reciprocal values,
  436,207,616 cases, with no difference. The model also matches
  ``usat_18(rnd(sum x reciprocal, 19))`` in every case, and a flip of bit 19 in its place
  differs in 197,131,116. This is an exhaustive check of a model, not a proof on the RTL.
- 91: the inverted ``Q`` also feeds the hold path, so bit 5 toggles in every cycle
  without an issue. ``entry_q`` is read only in slot cycles, and the slot phases
  ``(12/L) l`` are all even, so every read sees the true count. ``sby -f m91.sby`` on a
  miter of ``pucch_sched`` against the mutant, from zero, with a latch model of the clock
  gate cell and no assumption on the inputs, passed at 1, 2 and 3 lanes (1025 s, 383 s
  and 597 s). The same inversion without the hold feedback fails at step 23.

Mutant 101 of mutants-1 (the lane's ``rst_q`` ignored by ``enable_result_q``) is no longer
drawn, because the lane's enable flops moved into ``pucch_keep_reg`` instances. The reason
given in mutants-1 applies to the same change in ``u_enable_result`` but was not checked
again.

Proof harnesses
---------------

The four checks and a control for each are kept in ``tb/mutants`` and run by
``tb/mutants/prove.sh`` with an optional build folder (``build/mutant_proofs`` by default),
four jobs at a time. The good unit is read with ``read_slang`` from ``rtl/``. Each mutant is
written into the build folder by a sed line (9) or a patch (19, 91) of the committed RTL,
and the run stops unless the edited file differs from the original by exactly the lines of
the edit. The script fails on a proof that does not pass, a control that does not fail, a
missing tool, a log it cannot read and a time-out. The time-outs are 2,400 s for 9 and
3,600 s, 1,800 s and 2,400 s for 91 at 1, 2 and 3 lanes.

The harnesses differ from the first ones in three ways:

- The memory macros of ``pucch_profile`` are cut by ``expose -evert`` on an empty model of
  the macro, so the unit is read unchanged. The miter compares the macro pins as before.
- 19 is an equivalence of the whole ``pucch_idft12`` (``equiv_simple`` and
  ``equiv_induct``) against a copy in which only the ``saturate`` call for ``twice_x1_im``
  flips bit 7 of its value, and only in the ``value < -22'sd131072`` test. The edit is in
  the module, so both lanes carry it. The clock gates are latches on a global clock
  (``clk2fflogic``).
- The controls of 9 and 91 are bounded checks with ``abc bmc3`` to 30 and 40 steps. The
  control of 91 runs at 2 lanes.

A full run from the repository passed all ten checks in 1,247 s on a machine shared with
other jobs::

   ok    m9            proven                                              665 s
   ok    m19           5507 equivalences proven                             19 s
   ok    m91_lanes1    proven                                             1247 s
   MUTANT PROOFS PASS: 10 checks

.. list-table::
   :header-rows: 1

   * - check
     - first harnesses
     - ``tb/mutants``
   * - 9
     - proven, 673 s
     - proven, 665 s
   * - 9 without the lane spacing
     - fails at step 9
     - fails at step 9, 14 s
   * - 19
     - comparator line proven
     - 5,507 equivalences proven, 19 s
   * - 19 with bit 17 flipped
     - fails
     - 18 of 5,507 unproven, 34 s
   * - 25 (model)
     - no difference in 436,207,616 cases
     - no difference in 436,207,616 cases, 149 s
   * - 25 with bit 19 flipped
     - differs in 197,131,116
     - differs in 197,131,116, 191 s
   * - 91 at 1 lane
     - proven, 1,025 s
     - proven, 1,247 s
   * - 91 at 2 lanes
     - proven, 383 s
     - proven, 882 s
   * - 91 at 3 lanes
     - proven, 597 s
     - proven, 920 s
   * - 91 without the hold feedback
     - fails at step 23
     - fails at step 23, 13 s

The 91 proofs took up to 2.3 times as long as before. A trial of the same harness at 2
lanes at a lower machine load took 472 s, so we put the spread down to load, but the
2-lane proof used half its time-out in this run. Every sby proof starts both copies from
the all-zero state, and ``equiv_induct`` assumes that the two copies start equal. 25 is
still an exhaustive check of a C model of the tree, which does not read the RTL.

Lane spacing and noise tree on the RTL
--------------------------------------

The arguments for 9 and 25 above stopped short of the RTL. 9 was proven under the lane
schedule of the plan, and 25 was checked on a C model. Both are now proven on the RTL by
five more jobs of ``tb/mutants/prove.sh``. A job list after the build folder runs only
those jobs, and ``PARALLEL_JOBS`` sets how many run at a time::

   PARALLEL_JOBS=2 tb/mutants/prove.sh build/mutant_proofs m9_spacing m9_power_on \
     m9_spacing_control m25_rtl m25_rtl_control

Without a list the script runs all fifteen checks. Each new job has a time-out of 600 s.

- 9: the profile's ``prof_valid`` comes from the hand-off flop of each lane, 30 cycles
  after the scheduler's ``issue_valid``. ``m9_spacing.sby`` reads ``pucch_sched`` and two
  ``pucch_lane`` instances at 2 lanes, wired as in ``pucch_det``. It asserts the miter's
  ``lane_spacing`` assumption and the profile's ``one_lane`` assertion on their
  ``prof_valid``. The spacing depends on no programmed value, so ``cfg_bypass``, the
  coefficients, ``commit_pending`` and every bank and detection input are free. The only
  assumptions are those of the profile miter: ``scan_en`` low and ``rst`` high for at
  least two edges. ``abc pdr`` proves both assertions from the all-zero state (as in the
  profile miter), and from any state after a reset at the first two edges. The lanes are
  read with ``--ignore-assertions``, because one of their assertions uses ``$stable``,
  and these check only the lane's inputs. The control halves ``SLOT_STEP`` in a copy of
  the scheduler, so lane 1 issues 3 cycles after lane 0. It fails at step 89, where the
  second lane update follows the first by 3 cycles.
- 25: ``m25.tcl`` reads ``pucch_detect`` with and without the flip (a patch of the
  committed RTL), turns every flop into an input and an output with ``expose -evert-dff``
  and cuts ``unused_count``. The miter closes the reciprocal, all-used, save and carry
  flops from D to Q. The unit's reciprocal table, the tree, the final add and the
  saturation then form one combinational path from ``noise_sum_q`` to ``noise_q``. The
  unused counts 0 to 12 select the 13 reciprocals of the table. For each count ``sat
  -prove`` shows that ``noise_wide`` (bits 42 to 19 of the product) and ``noise_q`` are
  the same for every 25-bit sum. The script first checks that level 6 is the last level
  of the tree. The control flips bit 19 in the same place and differs at every count.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - 9 spacing from zero
     - proven (``abc pdr`` 7.4 s)
     - 16 s
   * - 9 spacing after a power-on reset
     - proven (``abc pdr`` 18.0 s)
     - 21 s
   * - 9 spacing with half the slot step
     - fails at step 89
     - 37 s
   * - 25 on the RTL
     - proven at 13 of 13 counts, 0.01 s to 1.05 s each
     - 12 s
   * - 25 on the RTL with bit 19 flipped
     - differs at 13 of 13 counts
     - 8 s

::

   ok    m9_spacing          proven                                               16 s
   ok    m9_power_on         proven                                               21 s
   ok    m25_rtl             proven at all 13 unused counts                       12 s
   ok    m25_rtl_control     differs at all 13 unused counts, as it must           8 s
   ok    m9_spacing_control  fails at step 89, as it must                         37 s
   MUTANT PROOFS PASS: 5 checks

Signoff cites line 503 of ``pucch_detect.sv`` for 25. The context clock gate added since
``5d92e79`` moved that line to 514, which the patch edits.

The new jobs were seen to fail on broken inputs in a scratch copy of the repository: an
unknown job name, a renamed ``unused_count`` port (which plain ``hierarchy`` had let
through, so the script uses ``hierarchy -check``), a missing lane source, a renamed lane
port, short time-outs, a sed edit that matches nothing, the flip patch in place of the
control's and a harmless edit in place of the spacing control.

Since then the three sby harnesses check the abc engines' traces with z3 (``aigsmt z3``), not
with the installed Yices. A full run of all fifteen checks at two jobs passed on a machine
shared with a flow run (m9 869 s, m91 at 1, 2 and 3 lanes 1,375 s, 777 s and 1,385 s, the
three controls of the sby harnesses failing at steps 9, 23 and 89 with z3 replaying them)::

   MUTANT PROOFS PASS: 15 checks

Still open:

- The spacing is proven at 2 lanes only, the count that is built.
- The profile miter still assumes the profile's ``single_access`` assertion and starts
  from the all-zero state. The two-edge reset follows from ``pucch_rst_sync`` but is not
  proven.
- The proof of 25 covers every value that the noise flops can hold, not the timing of
  the noise clock gate, which is the same in both copies.

Not checked
-----------

- The gate-level runs have not been repeated with the slow-clock and test-mode segments,
  so it is open whether the scan-inserted netlist behaves the same with ``scan_mode`` high
  and ``scan_en`` low.
- The slow segment runs clk outside the ``func`` mode's period. The specification sets no
  ratio between the clocks, and the handshake is meant to work at any ratio.
- The four survivors still count as survivors in signoff, because its prover did not
  decide them.
