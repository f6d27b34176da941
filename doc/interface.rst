Lemonra-PUCCH interface
=======================

The block ``pucch_det`` has one valid/ready ingress port for samples, one for symbol
descriptors, one valid/ready egress port for detection records, an APB slave for
configuration and status, two clocks with their resets, and the scan ports. Everything
here is seen at the ports and registers and is enough to verify the block from. The data
path behind it is described in the plan (Lemonra-PUCCH plan).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - core, 941 ps
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - APB, 4 ns
     - north
     - APB clock, asynchronous to ``clk``, period at least 3 ``clk`` periods (see `Resets
       at the ports`_). It may stop between APB accesses.
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - north
     - APB reset, active low
   * - ``ing_valid``
     - in
     - 1
     - ``clk``
     - south
     - ingress beat valid
   * - ``ing_ready``
     - out
     - 1
     - ``clk``
     - south
     - ingress beat accepted when both are high
   * - ``ing_data``
     - in
     - 192
     - ``clk``
     - south
     - six subcarriers, see `Ingress beat`_
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - south
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - south
     - descriptor accepted when both are high
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - south
     - see `Descriptor`_
   * - ``eg_valid``
     - out
     - 1
     - ``clk``
     - south
     - record valid
   * - ``eg_ready``
     - in
     - 1
     - ``clk``
     - south
     - record taken when both are high
   * - ``eg_data``
     - out
     - 288
     - ``clk``
     - south
     - see `Egress record`_
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address, bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data, zero when the access is not a successful read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - north
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - access failed and had no effect, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - shift mode
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - shift mode
     - north
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift mode
     - north
     - chain inputs, chain 0 in the ``pclk`` domain, chains 1 to 7 in ``clk``
   * - ``scan_out``
     - out
     - 8
     - shift mode
     - north
     - chain outputs, driven low in the RTL before scan insertion

Every output of the ``clk`` domain (``ing_ready``, ``desc_ready``, ``eg_valid``,
``eg_data``) and of the ``pclk`` domain (``apb_prdata``, ``apb_pready``,
``apb_pslverr``) comes straight from a register.

Handshakes
----------

A transfer takes place in every ``clk`` cycle in which valid and ready are both high.
The block never takes back ``eg_valid`` before the record is taken, and holds
``eg_data`` while ``eg_valid`` is high and ``eg_ready`` is low. Upstream may raise and
lower ``ing_valid`` and ``desc_valid`` freely. A ready output can be high while its valid
is low.

A bank load is one descriptor followed by 128 beats for each RB of the descriptor (128
for one RB, 256 for two). ``desc_ready`` is high when the enable bit is set, the core is
out of reset, one of the two ingress banks is free and no load is in progress.
``ing_ready`` is high only while a load is in progress, from the cycle after its
descriptor is accepted until its last beat is accepted. Beats can therefore never be
taken before their descriptor, and a descriptor is never taken in the middle of a load.

The read of an entry is the cycle in which a lane drives the address of the entry's first
word, as the plan's lane schedule gives it, and the cycle counts below start from it. A
bank is freed after the read of its last entry, or when it is rejected (see `Descriptor`_).
With the enable bit set and no load in progress, ``desc_ready`` rises 2 cycles after the
read of the freed bank's last entry, or 2 cycles after its reject.

Ingress beat
------------

Beat ``2e`` of a load carries subcarriers 0 to 5 of entry ``e``, beat ``2e+1``
subcarriers 6 to 11. Entries are RB-major and antenna-minor, so entry ``e`` is antenna
``e mod 64`` of RB ``first_rb + e / 64``.

.. list-table::
   :header-rows: 1

   * - bits of ``ing_data``
     - content
   * - ``32s+15 : 32s``
     - I of subcarrier ``s`` of the beat (``s`` = 0 to 5), two's complement
   * - ``32s+31 : 32s+16``
     - Q of subcarrier ``s`` of the beat

Descriptor
----------

One descriptor describes one OFDM symbol of one cell on one or two RBs.

.. list-table::
   :header-rows: 1

   * - bits of ``desc_data``
     - field
     - range
     - meaning
   * - 0
     - ``cell``
     - 0, 1
     - cell of the load
   * - 5 : 1
     - ``slot``
     - 0 to 19
     - slot number in the frame
   * - 9 : 6
     - ``symbol``
     - 0 to 13
     - symbol of this load
   * - 13 : 10
     - ``first_symbol``
     - 0 to 13
     - first symbol of the occasion
   * - 17 : 14
     - ``last_symbol``
     - 0 to 13
     - last symbol of the occasion
   * - 22 : 18
     - ``first_rb``
     - 0 to 31
     - first RB of the load
   * - 23
     - ``two_rb``
     - 0, 1
     - the load carries RBs ``first_rb`` and ``first_rb+1``
   * - 28 : 24
     - ``u``
     - 0 to 29
     - sequence group of the symbol
   * - 32 : 29
     - ``n_cs``
     - 0 to 11
     - cyclic-shift offset of the symbol
   * - 44 : 33
     - ``mask0``
     - any
     - used shifts of the first RB, bit ``j`` for shift ``j``
   * - 56 : 45
     - ``mask1``
     - any
     - used shifts of the second RB
   * - 57
     - ``slot_start``
     - 0, 1
     - first load of this cell in this slot
   * - 63 : 58
     - reserved
     - 0
     - ignored

The upstream partition computes ``u`` and ``n_cs`` from the slot and symbol by TS 38.211
clause 6.3.2.2 and sets ``slot_start`` on the first load of each cell in each slot.

A descriptor is valid when ``slot`` is at most 19, ``u`` at most 29, ``n_cs`` at most 11,
``first_rb + two_rb`` at most 31 and ``first_symbol <= symbol <= last_symbol <= 13``. An
invalid descriptor still has all its beats taken, so that the stream stays aligned. Its
full bank waits for a drain (see `Commit`_) and is rejected in the cycle in which the drain
ends. Its RBs write no window word and send no record, the open occasions of its RBs that
exist (``first_rb``, and ``first_rb+1`` when that is at most 31) are closed, and
``ERROR.DESC`` is set.

The record of an occasion takes its used shifts, for the noise estimate and the flags, from
the masks of the last symbol's descriptor. The masks of its other symbols are ignored.

Shift ``j`` of a record is the cyclic shift ``m0 + m_cs`` of TS 38.213 clause 9.2.3 and
TS 38.211 clause 6.3.2.3.1, taken relative to ``n_cs``. A user who sends cyclic shift
``(j + n_cs) mod 12`` in a symbol is therefore found at shift ``j`` in every symbol of the
occasion.

Egress record
-------------

The block sends one record for each RB of a valid load on the last symbol of an open
occasion.

.. list-table::
   :header-rows: 1

   * - bits of ``eg_data``
     - field
     - meaning
   * - ``21j+20 : 21j`` (``j`` = 0 to 11)
     - ``energy[j]``
     - window sum of shift ``j`` over the symbols of the occasion, unsigned
   * - 263 : 252
     - ``detected``
     - bit ``j`` set when shift ``j`` is used and its energy is above threshold
   * - 281 : 264
     - ``noise``
     - noise estimate
   * - 282
     - ``cell``
     - cell of the RB
   * - 287 : 283
     - ``rb``
     - RB number

Records leave in the order of their loads, first RB first. With ``eg_ready`` high, the
record of an RB is valid at most 64 ``clk`` cycles after the read of the RB's last entry
(see `Handshakes`_). The block takes 48 cycles when the egress queue is empty.

Registers
---------

Registers are 32 bits wide. Unlisted bits read 0 and ignore writes. An access to an
address that is not listed, a write to a read-only register, a write to a per-cell
register of a cell whose commit is pending, and any access while the core is in reset
complete with ``apb_pslverr`` high and no effect. All registers but ``RESET_STATUS``
live in the ``clk`` domain and are reset by the core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ``ID``
     - RO
     - 31:0 = 0x50554330
     - 0x50554330
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``ENABLE``: allow descriptors
     - 0
   * - 0x008
     - ``STATUS``
     - RO
     - 1:0 ``COMMIT_PENDING`` by cell, 8 ``IDLE``: no bank full or being read, lanes and detection empty (a bank being filled and records waiting in the egress queue do not count)
     - 0x100
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0 ``DESC`` invalid descriptor, 1 ``ORPHAN`` symbol without an open occasion, 3:2 ``PROFILE_SAT`` by cell
     - 0
   * - 0x010
     - ``COMMIT``
     - WO
     - 1:0 request a commit for each cell set, reads 0
     - 0
   * - 0x014
     - ``PROFILE_CLEAR``
     - WO
     - 1:0 clear the delay profile of each cell set, reads 0
     - 0
   * - 0x018
     - ``PROFILE_SEL``
     - RW
     - 5:0 antenna, 8 cell. A write loads the profile snapshot
     - 0
   * - 0x01C
     - ``RESET_STATUS``
     - RW1C
     - 0 ``CORE_RESET``: the core has been reset, ``pclk`` domain
     - 1 (APB reset)
   * - 0x040 + 4t
     - ``PROFILE_TAP[t]``
     - RO
     - 20:0 tap ``t`` (0 to 11) of the snapshot
     - 0
   * - 0x100 + 0x100c
     - ``CELL_CFG[c]``
     - RW, shadow
     - 0 ``BYPASS``: suppression off for cell ``c``
     - 0
   * - 0x104 + 0x100c
     - ``THRESHOLD[c]``
     - RW, shadow
     - 15:0 detection threshold, unsigned with 8 fraction bits
     - 0
   * - 0x108 + 0x100c
     - ``NOISE_FLOOR[c]``
     - RW, shadow
     - 17:0 noise estimate used when every shift is used
     - 0
   * - 0x140 + 0x100c + 4k
     - ``COEF_A[c][k]``
     - RW, shadow
     - 11:0 real, 27:16 imaginary part of ``a[k]`` (``k`` = 0 to 11)
     - 0
   * - 0x180 + 0x100c + 4k
     - ``COEF_B[c][k]``
     - RW, shadow
     - 11:0 real, 27:16 imaginary part of ``b[k]``
     - 0

Per-cell registers read back their shadow copy. The data path uses the active copy,
which a commit loads from the shadow copy. Coefficients are two's complement with 11
fraction bits.

Commit
~~~~~~

A write of 1 to ``COMMIT`` bit ``c`` sets ``STATUS.COMMIT_PENDING[c]`` (a second
request while pending changes nothing). The commit takes effect at the first valid load of
cell ``c`` that starts after the request and has ``slot_start`` set, or is the cell's first
valid load after a core reset. A load whose descriptor came before the request qualifies
as long as it has not started. A second request made after the pending bit fell, while
the load that committed still waits to start, goes to the same load, which then commits
again before it starts.

Before that load starts, the block waits for a drain. Detection holds each RB until 48
cycles after the read of its last entry, the cycle in which its record enters the egress
queue, whether or not the RB sends a record. The drain ends in the first cycle in which the
lanes and detection hold no RB, and no earlier than 8 cycles after a previous commit or
reject. Records waiting in the egress queue do not hold it back. The commit is taken in the
cycle in which the drain ends, the active copy is loaded from the shadow copy, and the
pending bit falls 2 cycles later. The load is then processed with the new set. Every RB of
a load, and every symbol of an occasion inside one slot, therefore sees one coefficient
set. While the bit is set, a write to any per-cell register of that cell fails with
``apb_pslverr``.

Profile snapshot and clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``PROFILE_SEL`` completes after the block has copied the 12 taps of that
antenna's profile word into the snapshot, so a following read of ``PROFILE_TAP`` returns
them. The copy is taken in a memory cycle that no lane uses. A lane update of the same
word in the same entry can fall before or after the copy, and the order is free. A word
that has been cleared and not updated since reads as 0.

A write of 1 to ``PROFILE_CLEAR`` bit ``c`` marks the 64 words of cell ``c`` as cleared.
Each later lane update of a cleared word adds its energies to zero instead of the old
value, so an update that was in flight across the clear lands in the new window. A
write-back in the same cycle as the clear belongs to the old window and is cleared with it. A core
reset clears both profiles the same way. Profile taps saturate at 2^21 - 1. An update whose
sum exceeds 2^21 - 1 sets ``ERROR.PROFILE_SAT`` for the cell.

Errors
~~~~~~

``ERROR`` bits are sticky until written with 1. When the block sets a bit in the same
cycle as a write clears it, the bit stays set. ``RESET_STATUS.CORE_RESET`` is set by the
APB reset and by every core reset that the ``pclk`` domain sees, and firmware clears it
once it has configured the block again.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - event
     - ingress and descriptor
     - egress
     - APB
   * - ``rst_n`` low (core reset)
     - ``ing_ready`` and ``desc_ready`` fall at the first rising ``clk`` edge after ``rst_n``
       falls. A beat or descriptor taken at that edge is dropped with its load.
     - ``eg_valid`` falls at the second rising ``clk`` edge after ``rst_n`` falls, and queued
       records are dropped. A record taken before ``eg_valid`` falls is complete.
     - every access completes with ``apb_pslverr``, ``RESET_STATUS.CORE_RESET`` set
   * - after a core reset
     - ``desc_ready`` stays low until ``CTRL.ENABLE`` is written 1
     - idle
     - configuration at reset values, firmware reprograms and commits
   * - ``presetn`` low (APB reset)
     - unaffected
     - unaffected
     - ``apb_pready`` low, ``RESET_STATUS.CORE_RESET`` set

An access that is in progress when ``presetn`` falls is either performed in full or not at
all, and firmware must repeat it. This rule needs a ``pclk`` period of more than 2.5
``clk`` periods, and the block is specified for at least 3 (plan, Bridge handshake). The
handshake itself works at any ratio of the two clocks. An access that meets a core reset
completes either normally or with ``apb_pslverr``, and in both cases the core reset then
clears its effect.

``rst_n`` must stay low for at least 8 cycles of ``pclk`` and 16 cycles of ``clk``, and
``presetn`` for at least 4 cycles of ``pclk`` and 4 cycles of ``clk``. Both resets need
both clocks running. The plan derives these lengths. Both resets can be asserted in any
order and overlap.

Integration notes
-----------------

- After a core reset, the upstream partition must drop every unfinished load and restart
  with a descriptor. The block cannot tell the rest of an old load from a new one, because
  beats carry no start marker. Firmware confirms that upstream has restarted before it
  sets ``CTRL.ENABLE``. Until then ``desc_ready`` is low, and ``ing_ready`` stays low
  until a descriptor has been accepted.
- Firmware should clear each profile at least once every 10 ms. At full load with
  energies averaging 16,384 per tap, a profile tap reaches full scale after about 36 ms.
- ``apb_pready`` comes a few ``pclk`` cycles after the access phase because every access
  crosses into the ``clk`` domain.

South edge pin order
--------------------

The south edge carries 550 pins in the order of the abutting uplink symbol partition's
interface, from west to east:

.. list-table::
   :header-rows: 1

   * - position
     - pins
   * - 0 to 191
     - ``ing_data[0]`` to ``ing_data[191]``
   * - 192, 193
     - ``ing_valid``, ``ing_ready``
   * - 194 to 257
     - ``desc_data[0]`` to ``desc_data[63]``
   * - 258, 259
     - ``desc_valid``, ``desc_ready``
   * - 260 to 547
     - ``eg_data[0]`` to ``eg_data[287]``
   * - 548, 549
     - ``eg_valid``, ``eg_ready``
