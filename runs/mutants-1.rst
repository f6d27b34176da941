mutants-1: first mutants and coverage run
=========================================

``signoff run signoff/pucch_det.toml --only mutants,coverage -j 4`` on commit
``0317a6d`` passed both checks (coverage 90% of lines and branches reached; mutants
within the bars of 26 of 30 and 14 of 20). Two control mutants (92, 102) were set aside
by signoff's own rule as changing only a RAM's idle pins, unused reads or scan mode.
Seven survived::

   survivor 8 (all): rtl/pucch_icg.sv:9: ... clk inverted at pin CLK of u_profile.cleared_words[1].u_gate_cleared.u_cell
   survivor 19 (all): rtl/pucch_idft12.sv:15: lanes[1].u_lane.u_idft.twice_x1_im[9] inverted in 'value < -22'sd131072'
   survivor 25 (all): rtl/pucch_detect.sv:503: u_detect.noise_tree[6].compress.group[0].c[3] inverted in 'a ^ b ^ c'
   survivor 28 (all): rtl/pucch_detect.sv:291: u_detect.reject_two_q inverted
   survivor 91 (control): rtl/pucch_sched.sv:126: u_sched.entry_q[5] inverted
   survivor 101 (control): rtl/pucch_lane.sv:267: lanes[0].u_lane.rst_q stuck at 0 ... in the logic of lanes[0].u_lane.enable_result_q
   survivor 106 (control): rtl/pucch_apb_bridge.sv:138: u_bridge.req_q stuck at 1 in 'end else if (!ack_level) begin'

What followed, by mutant:

- 28: a better test. The descriptors run now rejects one RB of an open two-RB occasion
  (the other RB must still give its record) and both RBs of another. The mutant fails
  that run, and the mutants check on commit `275e520` no longer lists it among the
  survivors.
- 8: not visible at the ports. The inverted clock moves the cell-1 cleared bits half a
  cycle earlier with the same inputs, and every read of them is masked by the clear and
  reset terms or cannot meet a write-back of the same word.
- 19: not visible. The flipped bit is bit 7 of a value compared with -2^17, whose low 17
  bits are zero, so the comparison never changes.
- 25: not visible. The flipped sum bit moves the noise product by 8, and for every sum
  near a rounding step and every count of unused shifts the carry into bit 19 is
  unchanged (checked exhaustively near the steps with a model of the tree).
- 91: not visible. At two lanes the entry counter holds for an odd number of cycles
  between issues, so the inverted bit toggles back before every cycle that reads it.
- 101: not visible. It adds one clock edge to the result and increment registers at the
  start of a reset, and both are rewritten before anything reads them.
- 106: still a survivor. With it the APB half raises ``req`` while ``ack`` is still
  high. At the specified clocks the core lowers ``ack`` about 2.8 ns after ``req``
  falls, before the APB half can return to that state, so it shows only with ``clk``
  slower than about 16 ns. A bench command that slows ``clk`` for a few back-to-back
  accesses would catch it and has not been written.

The reasons above come from reading the RTL and from directed attempts; none of them is a
formal proof.
