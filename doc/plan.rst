Lemonra-PUCCH plan
==================

Lemonra-PUCCH detects PUCCH format 0 users for two 100 MHz cells with 64 antennas each.
The SoC carries four copies of the hard macro ``pucch_det``, one flat level on ASAP7,
closed at 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C), with nine SRAM macros.
This note is the specification of the block. Its ports, descriptor, record and
registers are in the Lemonra-PUCCH interface note, which binds wherever the two meet.

Frequency-domain samples arrive on the ingress port half an RB at a time and fill one of
two ping-pong banks. The lanes read a full bank entry by entry. For every entry (one RB,
antenna and symbol) a lane rotates the 12 subcarriers by the conjugate base sequence,
takes a 12-point prime-factor IDFT into delay taps, re-indexes the taps by ``n_cs``,
removes leakage between neighboring taps, squares the taps and adds the energies into its
antenna sum. The detection unit merges the lanes' sums, adds them over the symbols of the
occasion in the window accumulator memory, estimates the noise from the unused shifts,
flags the used shifts above threshold and sends one 288-bit record per RB. Every lane
also adds its tap energies before suppression into the per-antenna delay profile of its
cell, which firmware reads over APB to compute the suppression coefficients.

Sizes and rates
---------------

The lane count ``NUM_LANES`` (L below) is the sizing parameter of ``pucch_det``. The
build uses 2 or 3, whichever places nearer 52,000 cells after the first synthesis. One
lane elaborates and serves reduced load only, because full load needs 1.3 lanes. Two
lanes are built.

The 52,000 cells of the requirements were an estimate that two lanes' arithmetic does not
fit, and the planned size is 95,000 synthesized cells, with a ceiling of 190,000 at twice
that. A lane takes about 31,000 cells. Each of its cycles forms eight 18 x 12 Booth
products for the suppression (two 24-row carry-save trees), the profile square and the
energy square of one tap (two 19-row trees), the rotation of three samples and the 3-point
and 4-point butterflies of the IDFT (about 8,500 cells of the 31,000). The remaining 33,000
cells are shared: detection 14,000 (the 12 x 21-bit merge and window sums, the noise
reciprocal and the egress queue), configuration 8,700 (2,304 coefficient flops in shadow
and active copies with their multiplexers), profile 6,000, and ingress, scheduler and
bridge 2,700. The counts are those of the first synthesis of the current RTL.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - lane rate
     - one entry per 12 cycles, 88.5 M/s
   * - two lanes
     - 177.1 M/s
   * - full load
     - 2 cells x 32 RBs x 64 antennas x 28,000 symbols/s = 114.7 M/s, 65% of two lanes
   * - bank
     - 128 entries (2 RBs x 64 antennas), 256 words of 192 bits
   * - bank time
     - 768 cycles with two lanes, against at least 256 cycles to fill
   * - egress bound
     - record valid at most 64 cycles after the read of the RB's last entry (the cycle that
       drives the address of its first word), with ``eg_ready`` high

We split the 64-cycle bound as at most 40 cycles of lane latency (read, rotation, IDFT,
suppression, energy, antenna sum) and at most 20 cycles for merge, window
read-modify-write, noise, flags and the record register, which leaves 4 cycles of margin.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 0.941 ns
     - everything except the APB half of the bridge
   * - ``pclk``
     - ``pclk``
     - 4.0 ns, and at least 3 ``clk`` periods (see `Bridge handshake`_)
     - APB half of the bridge and ``RESET_STATUS``

Each reset port enters a synchronizer (``pucch_rst_sync``) with asynchronous assertion
and release after two clock edges. Each unit holds a registered copy of its domain's
synchronized reset and resets its control registers synchronously from it. Datapath
registers have no reset. ASAP7's scan flops have no asynchronous reset, so only the
reset synchronizers use one, and they stay out of the scan chains. In test mode
(``scan_mode`` = 1) each synchronizer passes its reset pin straight through, so that the
tester controls the resets during capture.

A core reset alone clears the banks (both free), the load in progress, the descriptors,
the lanes, detection with its open occasions and egress queue, the profile words (all
marked cleared), the error bits and every configuration register. The port outputs have
no asynchronous reset. The ready flops also take the synchronized reset directly, and
``eg_valid`` takes detection's reset copy, which gives the edges that the interface note
states (section Resets at the ports). While the core is in reset every APB access completes
with ``apb_pslverr``. The core-reset level reaches the ``pclk`` domain through a
two-stage synchronizer. An APB reset alone clears only the APB half of the bridge and
``RESET_STATUS``.

Bridge handshake
~~~~~~~~~~~~~~~~

The bridge crosses each APB access with a four-phase request and acknowledge. The APB
half registers address, write data and direction, then raises ``req``. The core half
sees ``req`` through a two-stage synchronizer, performs the access once on its rising
edge, registers read data and error, and raises ``ack``. The APB half sees ``ack``
through a two-stage synchronizer, completes the APB access with ``apb_pready`` and lowers
``req``. The core half then lowers ``ack``. Address and data are held while ``req`` is
high, and read data and error while ``ack`` is high, so both cross as qualified data.

- The APB half checks the synchronized core-reset level before it raises ``req`` and
  while it waits for ``ack``. When the level is high it completes the access with
  ``apb_pslverr`` and lowers ``req``.
- The APB half's ``ack`` synchronizer resets to 1. After an APB reset the APB half
  therefore waits until the core half has really lowered ``ack`` before it raises a new
  request. Without that, a short APB reset in mid-transfer would let the next access
  meet the old ``ack`` and complete with the old read data.
- An access that the core half has started is always finished, even when ``req`` falls
  early because of an APB reset.

An APB reset that is registered at the ``pclk`` edge that raises ``req`` lowers ``req`` one
edge later and reopens the hold registers, which take the bus again at the second ``pclk``
edge after the reset edge. The core half can still see that ``req``, and it captures the
held words up to 5 ``clk`` edges after ``req`` rises: one edge can be lost to
metastability, two go to the synchronizer stages, one to ``CORE_LOAD`` and one to the gated
capture register. The words are therefore captured before they change when 2 ``pclk``
periods exceed 5 ``clk`` periods, that is, with a ``pclk`` period of more than 2.5 ``clk``
periods. With a faster ``pclk`` the core half can capture what the bus shows during the
reset and perform an access that was never made. The block is specified for a ``pclk``
period of at least 3 ``clk`` periods, which leaves margin. The rated clocks give 4.25, so
the words stay held for 8 ns against at most 4.7 ns. The rest of the handshake works at any
ratio of the two clocks.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 8 ``pclk`` cycles (32 ns) and 16 ``clk`` cycles. The
``pclk`` domain needs up to 3 cycles to see the core reset, one more to fail the waiting
access and lower ``req``, and the core half then needs 3 ``clk`` cycles to see ``req``
low, which must happen before the core leaves reset. That is 4 ``pclk`` cycles plus 3
``clk`` cycles, and the limit doubles it. Sixteen ``clk`` cycles clear every pipeline
register that carries a valid bit through its registered reset copy.

``presetn`` must be low for at least 4 ``pclk`` cycles and 4 ``clk`` cycles, which covers
the two synchronizer stages and the registered reset copy of the APB half.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - clocks
     - held by case analysis
   * - ``func``
     - ``constraints/func.sdc``
     - ``clk`` 0.941 ns, ``pclk`` 4 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``clk`` and ``pclk`` at 10 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

Units
-----

One module per file, all named ``pucch_*``.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``pucch_det``
     - top, instantiates ``NUM_LANES`` lanes and the six bank macros
   * - ``pucch_ingress``
     - descriptor capture and check, bank fill addresses, bank free and full flags
   * - ``pucch_sched``
     - bank read in fixed lane slots, entry issue, commit and reject draining
   * - ``pucch_lane``
     - rotation with the base-sequence table, IDFT, re-indexing, suppression, energy, antenna sum
   * - ``pucch_idft12``
     - prime-factor IDFT, one shared 3-point and one shared 4-point butterfly with reorder buffers
   * - ``pucch_profile``
     - read-modify-write of both delay-profile memories for the lanes and the APB snapshot
   * - ``pucch_detect``
     - merge of the lanes' sums, window read-modify-write, noise, flags, record, egress queue
   * - ``pucch_regs``
     - configuration and status registers, shadow and active copies
   * - ``pucch_apb_bridge``
     - APB slave and the four-phase crossing into the core domain
   * - wrappers
     - ``pucch_sram_256x64``, ``pucch_sram_64x256``, ``pucch_icg``, ``pucch_sync``, ``pucch_rst_sync``

Ingress
~~~~~~~

Each bank is free, filling or full. A descriptor is accepted into a free bank (bank A
first after reset, then alternating) and checked at once. Beat ``w`` of the load is
registered and written to word ``w`` of the three macros of the bank in the next cycle.
After the last beat the bank is full and holds its descriptor and validity. The
scheduler frees it one cycle after the read of its last entry, or one cycle after it
rejects the bank, which gives the ``desc_ready`` timing of the interface note (section
Handshakes).

Scheduler and lane schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A free-running frame phase counts 0 to 11. With ``rst_n`` sampled high at rising edge
``k``, the units' reset copies fall at edge ``k+2``, and the phase is 0 in the cycle from
edge ``k+2`` to ``k+3``. A read "at cycle ``t``" below means that the macro's address is
driven in cycle ``t`` and its data is registered by the scheduler at edge ``t+2``.

Lane ``l`` owns the bank port at phases ``(12/L) l`` and ``(12/L) l + 1``, so
the bank port is never contended and the ingress writes the other bank.

The scheduler takes the full banks in the order they were filled. A bank whose last beat
is transferred in cycle ``T`` starts at the first phase-0 cycle ``S >= T + 2`` at which the
previous bank has issued its last entry, no drain is pending and an egress slot is free. A
valid bank with a pending commit of its cell that qualifies first waits for the drain of
the interface note (section Commit), then commits. The pending bit falls 2 cycles after the
commit and the active copy is loaded at the end of that cycle, so a bank that commits
starts at the first phase-0 cycle at least 3 cycles after its drain ends. An invalid bank waits for
the same drain, then closes the occasions of its RBs in detection, sets ``ERROR.DESC`` and
is freed without lane work.

Entries are issued in order, entry ``e`` to lane ``e mod L``, at that lane's slot
phases. Without stalls entry ``e`` of a bank started at cycle ``S`` is read at cycles
``S + 12 floor(e/L) + (12/L)(e mod L)`` (word ``2e``) and one cycle later (word
``2e+1``). The first entry of an RB is issued only when detection has reserved an egress
slot for the RB. Back-pressure on ``eg_ready`` therefore stops the scheduler at an RB
boundary and never reaches a lane, and a lane never stalls. A missed slot is lost, and
the entry waits for the next slot of its lane.

Each lane keeps its own antenna sum per RB and hands it to detection after its last entry
of that RB. The scheduler marks a lane's first and last entry of each RB.

Lane
~~~~

A lane accepts one entry every 12 cycles. Its stages are the two bank words, rotation,
the 3-point stage (four butterflies), the 4-point stage (three butterflies), re-indexing,
suppression (one tap per cycle), energy, and the antenna sum. The IDFT and suppression
stages keep double buffers so that one entry's taps are suppressed while the next
entry's IDFT runs. A tap can only be suppressed once its two neighbors exist, which
happens at the end of the 4-point stage.

The antenna sum is a single-cycle 21-bit saturating add of one tap per cycle. Suppression
multiplier operand registers are loaded only for a valid entry of a cell whose bypass is
off, and hold their value otherwise.

Delay profile
~~~~~~~~~~~~~

Each lane delivers its entry's 12 profile increments, computed from the taps before
suppression, together with the cell and antenna. The profile unit reads the antenna's
word in that cycle and writes the sum back 3 cycles later. Lane ``l`` delivers at a fixed
phase offset from its bank slot, so lane reads fall on distinct phases that are
``12/L`` apart, and a write 3 cycles after a read never meets another lane's read, since 3
is not a multiple of 4, 6 or 12. The APB snapshot takes a cycle with no lane read or
write. At two lanes 4 of 12 phases carry lane accesses.

Lanes hold different antennas at any time, and the same antenna returns only 64 entries
later, so updates of one word never overlap. Each memory has 64 cleared bits in flops. A
write-back adds to zero when its word's bit is set and clears the bit.

Detection
~~~~~~~~~

Detection collects the L sums of an RB, merges them, and then handles the window word of
the RB (address ``32 cell + rb``) by the symbol's place in its occasion:

.. list-table::
   :header-rows: 1

   * - symbol
     - open bit
     - window
     - record
     - open bit after
   * - first and last
     - any
     - none
     - from the merged sum
     - 0
   * - first, not last
     - any
     - write the merged sum
     - none
     - 1
   * - not first, not last
     - 1
     - read, add, write
     - none
     - 1
   * - last, not first
     - 1
     - read and add
     - from the sum
     - 0
   * - not first
     - 0
     - none
     - none, ``ERROR.ORPHAN`` set
     - 0

The open bits (64, in flops) are cleared by a core reset and by a rejected load for its
RBs. A record is never built from a sum whose first symbol is missing. A window word is
read only when the RB's last partial sum arrives, which is after the previous write of the
same word, so read-modify-writes stay in order without forwarding.

The egress queue holds two records. The scheduler reserves a slot at the start of each
RB and the slot is released when the record leaves. Two slots cover the RB in detection
and the next RB's start, so full throughput needs no more with ``eg_ready`` high.

Latency
~~~~~~~

With ``F`` the cycle in which a lane's entry reads its first word, the lane delivers the
profile increments at ``F+30`` and, for its last entry of an RB, the antenna sum at
``F+34``. Detection needs 14 cycles from the last antenna sum of an RB to ``eg_valid``
when the egress queue is empty, so the record of an RB is valid 48 cycles after the read
of its last entry, which leaves 16 cycles of the 64-cycle bound. The testbench measures 48
cycles on every RB that it times, at 1, 2 and 3 lanes (run record bench-bound).

Number formats
--------------

Samples enter as 16-bit I and Q. Values are 18-bit from the rotation to the suppression
output. Coefficients are 12-bit complex with 11 fraction bits. Energies, antenna sums,
window sums and profile words are 21-bit unsigned. Every narrowing adds half an LSB,
shifts right (floor) and saturates to the target range; ``sat_n`` below means
saturation to an ``n``-bit two's complement range, ``usat_n`` to ``0 .. 2^n - 1``, and
``rnd(v, s) = floor((v + 2^(s-1)) / 2^s)``. The reference model computes the same
integers, and every RTL output must equal it bit for bit.

Rotation
~~~~~~~~

The base sequence of group ``u`` is ``r(n) = exp(j phi(n) pi/4)`` with ``phi`` from TS
38.211 table 5.2.2.2-2. Multiplying by its conjugate is a rotation by an odd multiple of
45 degrees, which we take without the factor ``1/sqrt(2)``:

.. list-table::
   :header-rows: 1

   * - ``phi(n)``
     - ``(c_re, c_im)``
   * - 1
     - (1, -1)
   * - -1
     - (1, 1)
   * - 3
     - (-1, -1)
   * - -3
     - (-1, 1)

``y_re[n] = c_re x_re[n] - c_im x_im[n]`` and ``y_im[n] = c_im x_re[n] + c_re x_im[n]``.
The result fits 18 bits and needs no narrowing (it reaches +65536 only when both inputs
are -32768), and ``y`` is ``sqrt(2)`` times the true rotation.

IDFT
~~~~

``t[k] = sum_n y[n] exp(+j 2 pi n k / 12)``, computed by the Good-Thomas mapping with
``n = (4 n1 + 3 n2) mod 12`` and ``k = (4 k1 + 9 k2) mod 12``, ``n1, k1`` in 0 to 2,
``n2, k2`` in 0 to 3. The 3-point stage comes first.

3-point stage, for each ``n2``, with ``a, b, c`` the samples at ``n1`` = 0, 1, 2:

- ``s = b + c``, ``d = b - c``, ``p = 2a - s`` (exact)
- ``q = rnd(14189 d, 13)`` for the real and imaginary parts, which is ``sqrt(3) d``
- ``2X0 = 2a + 2s``, ``2X1 = (p_re - q_im, p_im + q_re)``, ``2X2 = (p_re + q_im, p_im - q_re)``
- ``Z[n2][k1] = sat_18(rnd(2X_k1, 2))``, which is ``X/2``

4-point stage, for each ``k1``, with ``a, b, c, d`` the values ``Z[n2][k1]`` at ``n2`` = 0 to 3:

- ``X0 = a + b + c + d``, ``X1 = a + jb - c - jd``, ``X2 = a - b + c - d``, ``X3 = a - jb - c + jd``
- ``t[(4 k1 + 9 k2) mod 12] = sat_18(rnd(X_k2, 2))``

In all, ``t`` is the 12-point IDFT of the rotated samples times ``sqrt(2)/8``.

Re-indexing
~~~~~~~~~~~

Taps are re-indexed by cyclic shift at the IDFT output, before the profile and
suppression: ``v[j] = t[(-j - n_cs) mod 12]``. A user at shift ``j`` then lands at ``v[j]``
in every symbol, whatever ``n_cs``, and channel delay moves its energy to lower ``j``.
The profile, the coefficients ``a[j]`` and ``b[j]``, and the record are all indexed by
``j``.

Suppression
~~~~~~~~~~~

``w[j] = v[j] - a[j] v[j-1] - b[j] v[j+1]`` with indices mod 12 and complex products:

- ``P = (v[j] << 11) - a[j] v[j-1] - b[j] v[j+1]``, exact for the real and imaginary parts
- ``w[j] = sat_18(rnd(P, 11))``

With ``BYPASS`` set for the cell, ``w[j] = v[j]``.

Energies and sums
~~~~~~~~~~~~~~~~~

- Energy: ``E[j] = usat_21(rnd(w_re^2 + w_im^2, 14))``.
- Profile increment: ``F[j] = rnd(usat_21(rnd(v_re^2 + v_im^2, 14)), 8)``, at most 8192.
- Profile tap: ``usat_21(old + F[j])``, with ``old`` = 0 for a cleared word. An update
  whose sum ``old + F[j]`` exceeds 2^21 - 1 sets ``ERROR.PROFILE_SAT`` for the cell.
- Antenna sum of a lane: ``A[j] = E[j]`` at its first entry of the RB, then
  ``A[j] = usat_21(A[j] + E[j])``.
- Merge: ``M[j] = usat_21(sum over lanes of A[j])``. Saturating addition of non-negative
  values does not depend on order, so ``M`` equals ``usat_21`` of the sum of all 64 energies
  and does not depend on L.
- Window: ``W[j] = M[j]`` at the first symbol, else ``usat_21(W_old[j] + M[j])``.

The profile shift of 8 bits lets a tap take 32,768 increments of 64 (an energy of 16,384)
before it saturates, which is 36.6 ms at full load, against a clear interval of 10 ms.

Noise and flags
~~~~~~~~~~~~~~~

- ``n`` = number of shifts ``j`` with mask bit 0, ``S`` = sum of their ``W[j]`` (25 bits).
- ``R[n] = round(65536 / n)``: 65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282, 6554, 5958, 5461 for ``n`` = 1 to 12.
- ``noise = usat_18(rnd(S R[n], 19))``, which is ``S / (8 n)``. With ``n`` = 0 it is the cell's ``NOISE_FLOOR``.
- ``detected[j] = mask[j] and (32 W[j] > THRESHOLD noise)``. ``THRESHOLD`` has 8 fraction
  bits, so a shift is flagged when its energy exceeds ``THRESHOLD / 256`` times the mean
  energy of the unused shifts.

Configuration
-------------

Configuration lives in the ``clk`` domain. Each cell has its coefficients, bypass,
threshold and noise floor in a shadow and an active copy. A commit copies shadow to
active before the first load of the cell that starts after the request and has
``slot_start`` set, or before the cell's first load after a core reset, once the drain has
ended (interface note, section Commit). Format 0 occasions never cross a slot, so every
occasion sees one set. Committing on ``slot_start`` instead of a change of slot number
also serves a cell whose traffic always falls in the same slot number.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - words x bits
     - use
   * - ingress banks A and B
     - ``fakeram_256x64``
     - 6
     - 256 x 64 each, three per bank
     - 128 entries of 384 bits
   * - delay profiles
     - ``fakeram7_64x256``
     - 2
     - 64 x 256
     - one per cell, word = antenna, bits ``21t+20 : 21t`` = tap ``t``
   * - window accumulators
     - ``fakeram7_64x256``
     - 1
     - 64 x 256
     - word ``32 cell + rb``, bits ``21j+20 : 21j`` = shift ``j``

Every macro sits behind a wrapper (``pucch_sram_256x64``, ``pucch_sram_64x256``), with a
behavioral model of our own for simulation, because the kit ships no model for
``fakeram7_64x256`` and its model for ``fakeram_256x64`` ORs writes. Both Liberty views
are typical only, so the macros take the 10% derate. Macro instance paths are
``u_bank_a0`` to ``u_bank_a2`` and ``u_bank_b0`` to ``u_bank_b2`` (each ``/u_macro``),
``u_profile/u_mem0``, ``u_profile/u_mem1`` and ``u_detect/u_window``. Bank macro ``i``
holds bits ``64i`` to ``64i+63`` of each bank word.

Where requests meet on one address:

- Bank words: the ingress writes only a filling bank and the lanes read only a full one.
- Profile words: see `Delay profile`_ and the interface note. Lane updates of one word
  never overlap, the APB snapshot uses free cycles and its order against an update is
  free, and a clear wins over the old value for every later write-back.
- Window words: one read-modify-write per RB in order, no forwarding needed.

Power
-----

Standard-cell power is measured at TT, 0.7 V, 25 C from three windows of the testbench
workload. Idle must be at most 16% of full load, and one cell at a third of full RB load
with suppression bypassed at most 40%. Every register group sits behind a clock gate in
``pucch_icg`` (``ICGx*_ASAP7_75t_R``), whose test enable is ``scan_en``. Lane stages are
gated by the lane's valid pipeline and the suppression stages by valid and not bypass.
Configuration, profile snapshot and egress queue registers are gated by their rare write
enables. Gate enables are registered one cycle early and replicated, one flop per group
of gates, because the gate's clock arrives early and the enables fan out to hundreds of
flops. Static IR drop stays within 3% per rail with every SRAM taken as 1.5 mW. SLVT
cells are at most 28% of all cells.

Three gates take an enable straight from a flop instead of an enable flop, because no
signal exists a cycle earlier: the lane's entry fields (``issue_valid`` from the
scheduler), the detection unit's lane-sum capture (the lanes' ``sum_valid``) and its RB
contexts (the scheduler's ``rb_start`` and its own retire flag). 415 flops of ``clk`` stay
on the ungated clock (581 before these gates), each group for one of these reasons:

.. list-table::
   :header-rows: 1

   * - group
     - reason
   * - valid pipelines (``entry_stage``, ``stage_valid``, ``tap_run``, the IDFT's and
       detection's stage flags, scheduler phase and counters)
     - they compute the gate enables, so a gate of their own would need an enable a cycle
       before the first valid
   * - enable flops of every gate, in every unit
     - a gate enable cannot sit behind its own gate
   * - reset and synchronizer flops
     - they must see every edge
   * - ingress beat counter, fill address and ready flags
     - their enable is the ingress handshake of the same cycle, which arrives from the
       port 376 ps into the cycle
   * - one-cycle strobes and status flags (register write strobes, bridge core half,
       egress valid)
     - they change in the cycle after any event, so a gate saves nothing

Scan
----

Scan is inserted after synthesis by our own odb scripts, because ``scan_replace`` fails
on ASAP7. Plain flops are swapped for ``SDFH`` cells, whose only output is QN, so chains
invert. Eight chains are stitched by location: chain 0 holds the ``pclk`` domain and
chains 1 to 7 the ``clk`` domain, so no lockup latch is needed. The reset and data
synchronizers stay out of the chains. The scan ports stand in the RTL with
``scan_out`` tied low.

Floorplan
---------

The outline is 2:1 with the long side south, sized for 53% utilization of cells and
macros together after the scan flops replace the plain ones. The first synthesis fixes
the size, and the outline is frozen with the RTL.

::

   north  scan_in, scan_en, scan_mode, presetn, pclk, APB requests, clk, rst_n, APB responses, scan_out
   +----------------------------------------------------------------------+
   |[profile 0]                bridge, registers                [profile 1]|
   |                                                                      |
   |              lane 0                         lane 1                   |
   |                                                                      |
   |[A0|B0][A1|B1][A2|B2]        scheduler            detection  [window] |
   |    ingress registers          descriptor         egress registers    |
   +----------------------------------------------------------------------+
   south  ingress, descriptor, egress (550 pins)

Outline
~~~~~~~

The floorplan script sizes the core from the synthesized netlist. Every plain flop is
counted as the ``SDFH`` flop that replaces it, and the macros by their LEF outlines. The
core height is rounded up to whole rows (0.27 um), and the die adds a margin of 1.08 um
(four rows) on every side. The die is exactly twice as wide as it is high.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, scan flops in
     - 13,691 um2
   * - macros (6 x 16.72 x 42.0, 3 x 33.25 x 46.8)
     - 8,882 um2
   * - core
     - 293.22 x 145.53 um
   * - die
     - 295.38 x 147.69 um (43,625 um2)
   * - utilization at the floorplan
     - 52.9%

These figures are from the synthesis of the frozen RTL (commit ``5d92e79``), and the
outline is frozen with it. The macro plan below needs a core at least 118.9 um high.

Macros
~~~~~~

Between a macro and the core edge, or between two macros, the gap is zero or at least
15 um, because shorter row segments get no tap cell. A gap below one row height (up and
down) or one site (across) holds no row and counts as closed. ``place_macro`` keeps the
macro pins on the M4 tracks (0.048 um), so a macro's y is rounded to that pitch.

- The bank macros stand in one row of three pairs, 15.14 um above the core's south edge.
  That band is the smallest legal gap, and its 56 rows hold the ingress, descriptor and
  egress registers and the port buffers (about 1,200 cells, 300 um2 against 4,400 um2 of
  rows).
- Pair ``i`` holds bits ``64i`` to ``64i+63`` of banks A and B. Bank A is mirrored (MY)
  and bank B is not (R0), so both pin edges face a 15 um channel. A pair is
  16.72 + 15 + 16.72 = 48.44 um wide, and the pairs abut on their pinless edges, so the
  row spans 145.32 um from the west core edge.
- Each channel holds the 64-bit write data register, the read multiplexer of its slice
  and five hold buffers on each of the 74 inputs of both macros (740 ``BUFx2``, 54 um2),
  about 110 um2 in all. After the 2 um keep-outs it has 11 x 42 um of rows, and a
  blockage holds global placement to half of that, so the hold buffers find room after
  the clock tree.
- The profile macros stand against the north edge in the two corners, profile 0 mirrored
  at the west and profile 1 unmirrored at the east, with their pins facing inward. Their
  tops lie less than one track below the core edge.
- The window macro stands at the east edge on the bank row's line, under profile 1. The
  gap between them is the core height less 15.14 + 46.8 + 46.8 = 108.7 um, so it reaches
  15 um at a core height of 123.7 um. A lower core puts the window against profile 1.
- Profile 0 stands above bank pair 0, and their gap is the core height less
  15.14 + 42.0 + 46.8 = 103.9 um, which sets the smallest core at 118.9 um.

With the figures above, the window is about 36.3 um below profile 1 and the bank row about 41.1 um
below profile 0. Rows stop 2 um short of every macro for pin access.

Pins
~~~~

Signal pins are 0.024 x 0.192 um on M5 at the die edge, on the M5 tracks.

- South, west to east: ``ing_data[0]`` to ``ing_data[191]``, ``ing_valid``,
  ``ing_ready``, ``desc_data[0]`` to ``desc_data[63]``, ``desc_valid``, ``desc_ready``,
  ``eg_data[0]`` to ``eg_data[287]``, ``eg_valid``, ``eg_ready``. The 194 ingress pins
  spread under the bank row (0.74 um apart), so that each pair takes its 64 bits from
  below. The 356 descriptor and egress pins share the rest of the edge (0.41 um apart).
- North, west to east: ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``, ``scan_mode``,
  ``presetn``, ``pclk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]``
  to ``apb_paddr[11]``, ``apb_pwdata[0]`` to ``apb_pwdata[31]``, ``clk``, ``rst_n``,
  ``apb_prdata[0]`` to ``apb_prdata[31]``, ``apb_pready``, ``apb_pslverr``,
  ``scan_out[0]`` to ``scan_out[7]``. The pins are 0.96 um apart and ``clk`` stands at
  the middle of the edge, between the two profile macros and above the bridge.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch (VDD to VDD)
     - role
   * - M1, M2
     - 0.018 um
     - rows
     - rails
   * - M5
     - 0.12 um
     - 5.4 um
     - lower mesh, also over every macro to its M4 rails
   * - M6
     - 0.288 um
     - 5.4 um
     - lower mesh
   * - M7
     - 0.544 um
     - 10.8 um
     - upper mesh
   * - M8, M9
     - 1.6 um
     - 40 um
     - top mesh; the M9 straps are the supply pins

Signals use M1 to M7. M8 and M9 carry only the grid. The M9 pitch of 40 um lies inside
the 50 um that the 3% static drop allows, and VDD and VSS straps alternate 20 um apart.
The V6 and V8 arrays use cut pitches of 0.34 x 0.08 um and 0.114 um, because the default
arrays break the via spacing rules. The static drop is judged on the routed layout with
each SRAM at 1.5 mW.

Taps and scan
~~~~~~~~~~~~~

``TAPCELL_ASAP7_75t_L`` stands at both ends of every row and every 25 um in a
checkerboard, inside the 30 um well-tie distance. Scan flops replace the plain ones
after the taps. The chains are stitched after global placement, each domain's flops
split west to east into stripes of equal count, one chain a stripe. A chain runs south
through the west half of its stripe and back north through the east half, so both ends
lie toward the scan pins. Chain 0 holds the 88 ``pclk`` flops, and chains 1 to 7 hold
about 1,994 ``clk`` flops each.

After the chains are stitched, every port gets a buffer and every tie net is split, so
that each tie input has a tie cell of its own beside it. Synthesis leaves one tie cell for
each constant of a kept module, and in clean-2 one ``TIELOx1`` drove 14 inputs across a
lane's four tap-select copies at 0.66 ns of transition.

Once the clock tree is built, each chain is stitched again with the same flops and the
same last flop, taking the flops of one leaf clock net together. Chains stitched by
location alone hop between the leaves of different gated trees, and their skew broke hold
on about 9,000 scan inputs.

Clock tree
~~~~~~~~~~

The tree is built by OpenROAD with ``BUFx4``, ``BUFx8`` and ``BUFx12f`` in LVT and a
``BUFx24`` root, with clock wires estimated on M5. The clock gates are sinks of the
top tree, and each gated net gets a tree of its own. The SRAM clock pins are taken off
the net while the tree is built, since the tree builder would otherwise give the macros a
tree of their own that clocks them well ahead of the registers. Each SRAM then gets a
``BUFx8`` beside its clock pin, fed from the net one level above the nearest ungated
register leaf. Fed from the leaf's own input, the buffer and the macro's pin clocked the
SRAMs well after the flops that launch their inputs, whose 50 ps of hold then took
several buffers per pin.

The builder drives the registers of a small gated net straight from a branch buffer, and
leaf nets are routed on the signal layers, since the M4 to M7 range binds only the nets
that drive no register. In clean-2 such nets reached registers up to 83 um away, and
after detours on M2 and M3 19 clock pins had more than the 60 ps of transition that
signoff allows at TT. Registers more than 20 um from their buffer therefore move to a copy
of that buffer, one for each side, placed at their centre and fed from the same net, so
that they keep their level in the tree. A buffer in series instead made a port register
35 ps late.

The scan chains take their leaves in order of clock arrival, latest first, so that no hop
between leaves captures after it launches. The first flop of a chain is timed from its scan
input port, so it counts among the port registers, whose clock arrival must lie within 5%
of the period of their mean. Each chain therefore starts with the flop nearest that mean.
Under latest first, the head of a ``clk`` chain in clean-2 was 55 ps late. The SDC is read
again with propagated clocks, so the port budgets follow the tree, and setup and then
hold are repaired at both corners, hold with a margin of 10 ps. In route-2 the chain order
took the hold buffers left after the tree from route-1's 2,585 to 1,601, and those on scan
inputs from 797 to 166. The SRAM feed then took the tree repair's insertions from 5,805 to
4,672 (trial cts-3).

Routing and ECO
~~~~~~~~~~~~~~~

Signals are routed on M2 to M7 and the clock tree on M4 to M7, below the M8 and M9 grid.
Global routing leaves half of M2 and M3 free and takes 30% off M4 to M7, because M2 and
M3 carry the pin access of every cell and the first detailed pass left nearly all its
markers there when every layer lost only a quarter. Setup is repaired again on
global-route parasitics. Hold waits for the ECO on extracted parasitics, because a hold
buffer on global-route parasitics costs an incremental global route, and the repair did not
finish in 80 minutes. Detailed routing runs with a pinned seed and thread count, so that a
run repeats exactly.

Every clock net carries the rule ``CLOCK_SPACING`` from global routing to the final
layout: double spacing on M4 to M7, where the clock wires run, and the default rule on M1
to M3. We chose to leave the lower layers out because the pin-access stubs at the tree's
pins run there beside the rails. Under the tree builder's own rule, which covered every
layer, those stubs read back from the database as 852 spacing markers on M1 and M2, and
no routing pass removed them.

The nine SRAM clock pin nets (``clknet_sram_*``, 2 um from their buffer to the macro) stay
on the default rule by choice. The M4 pins ``we_in``, ``ce_in`` and ``clk`` of
``fakeram7_64x256`` stand at a 0.048 um pitch, so the wire that lands on ``clk`` runs
0.024 um from the one on ``ce_in``, and in clean-2 the router kept that spacing for 0.03 to
0.13 um outside the macro at all three of these SRAMs. The own check ``clock-rule`` reads
the rule of every clock net on the final layout, fails if a net other than these carries
none, and measures the width and spacing of the wires of every net that carries one.

The flow's parasitics read setup on the routed layout about 35 ps better than the
extracted ones, so an ECO stage follows. The routed database is extracted with OpenRCX
(the platform's rule file and via resistances) in a session of its own, because the
extraction reorders the wires of the database that it runs on, and the router then takes
its own clean wiring for about 1.5 million markers. The ECO reads those parasitics at both
corners and repairs slew with a 5% margin, setup with 10 ps and hold at FF with 5 ps. The
nets that the repair creates carry no parasitics, which the margins cover. Only new and
resized cells may move in legalization, and their nets lose their wires. Every net keeps its
guides, so that the router can move a kept wire next to a new one.

The clock nets keep their rule through the incremental detailed route. A pin of a kept
net can be left without an access point (DRT-1231). The stage then takes that net's wires off and starts again in a
new session, because a second route in the same session keeps the markers of the first.

RTL freeze
----------

The RTL was first frozen at commit ``5d92e79``, with the outline above. It is frozen again
at commit ``a7b08e5``, after one revision whose changes each answer a report of the eco-2
layout or of signoff on it:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - register arrays of the IDFT and the lane written as packed vectors, the tap buffer,
       the profile increments and the antenna sum as the output registers themselves
     - signoff's ``rtl`` check could not pair 1,547 points of route-1, because synthesis
       mapped these arrays as memories and reshaped them
   * - clock gates on the lane's entry fields, tap indices and coefficient selects, its tap
       flags, and detection's RB contexts
     - power-windows on eco-2: idle at 15.6% of full load against 16%, 2.88 of the 4.19 mW
       idle figure in clock power, 581 flops on the ungated clock
   * - the lane's cell select replicated into the four coefficient groups' tap-select copies
     - eco-2's worst setup path, from ``support_cell`` through two chains of ten-load
       buffers into ``coef_digit``
   * - an assertion that the suppression operands hold while the lane is idle or bypassed
     - the requirements' operand-hold target had no test that the mutants could see

The outline stays as frozen. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

Verification plan
-----------------

The reference model (``model/``) computes every record, error bit and profile word from
the descriptors, samples and register writes, and writes the testbench's cases into
``tests/cases/``. The self-checking testbench drives the ports only and compares every
record and register read with the model. Its runs are listed in ``design.json``.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - sustained throughput
     - entries per microsecond over a steady window, at least 170 (prints ``FIGURE throughput_mps``)
   * - workload
     - full load on both cells with suppression, one cell at a third of full RB load bypassed, idle; prints the window bounds
   * - egress bound
     - an assertion in every run on each RB whose read cycle both of the testbench's schedule
       copies agree on, with ``eg_ready`` high
   * - resets
     - each reset alone in mid-traffic, an access on every port in the first cycle after each reset ends, both resets at their minimum length alone and together from a random state and in each cycle of the APB handshake
   * - commits
     - commit mid-bank, between the symbols of an occasion, with ``eg_ready`` low, with a write while pending, and on a cell that always uses the same slot number
   * - descriptors
     - every count of unused shifts from 0 to 12, first RB 31 with two RBs, out-of-range ``u`` and ``n_cs``, a rejected first symbol followed by a valid last symbol
   * - profiles
     - reads right after reset and after a clear, an update across a clear, saturation
   * - hopping
     - two symbols with different ``u`` and ``n_cs``, egress held back across a slot change

An assertion in the profile unit checks that no profile macro sees more than one access
in a cycle. Own scripts elaborate and simulate the bench at 1 and 3 lanes.
