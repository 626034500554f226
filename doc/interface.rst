Zorilla-DPD interface
=====================

This document gives everything that is seen at the ports of ``dpd_top`` and
``dpd_tile`` and in their registers, with the cycle at which it is seen. The
function behind the ports is given in the Zorilla-DPD specification.

Conventions
-----------

Where a cycle is given, "edge t" is a rising edge of ``core_clk`` and "after
edge t" is the value that a register holds from edge t to edge t+1. An input
"sampled at edge t" is the value that the input register captures at edge t.

* All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
  which rounds toward minus infinity.
* ``sat_n(x)`` clamps x to the signed n-bit range [-2^(n-1), 2^(n-1)-1].
* ``sgn(x)`` is +1, 0 or -1.
* PAM4 rails are Gray coded: 00, 01, 11, 10 give -3, -1, +1, +3.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - edge
     - budget
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     -
     - south, middle
     -
   * - ``fr_valid``, ``fr_data``
     - in
     - 1, 512
     - core_clk
     - south
     - 400 ps in
   * - ``fr_cfg_valid``, ``fr_cfg_data``
     - in
     - 1, 32
     - core_clk
     - south
     - 400 ps in
   * - ``fr_rsp_valid``, ``fr_rsp_data``, ``fr_ready``
     - out
     - 1, 32, 1
     - core_clk
     - south
     - 400 ps out
   * - ``dacN_valid``, ``dacN_data`` (N = 0 to 7)
     - out
     - 1, 256 each
     - core_clk
     - north, lane order
     - 355 ps out
   * - ``dac_record_valid``, ``dac_record_index``
     - out
     - 1, 12
     - core_clk
     - north, middle
     - 355 ps out
   * - ``mon_clk``, ``mon_rst_n``
     - in
     - 1, 1
     -
     - west
     -
   * - ``obs_valid``, ``obs_lane``, ``obs_index``, ``obs_sample``
     - in
     - 1, 3, 12, 10 signed
     - mon_clk
     - west
     - 2.0 ns in
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 52, 52
     - both
     - east
     - 400 ps in and out

``fr_data`` holds polarization p in bits [128p+127:128p]. Symbol i of a
polarization occupies bits [4i+3:4i] of that field, the I rail in the lower two
bits and the Q rail in the upper two, and symbol 0 is the earliest in time.
Polarization p feeds lanes 2p and 2p+1.

``scan_in`` and ``scan_out`` carry 52 chains: bits [6L+5:6L] are the six chains
of the tile of lane L, bits 48 to 50 the top's own ``core_clk`` chains, and bit
51 the top's ``mon_clk`` chain. ``scan_out`` is driven low in the RTL, and the
chains are stitched after placement. With ``scan_en`` low every scan flop takes
its functional input, so ``scan_in`` is not read and ``scan_out`` has no
meaning. Both are timed for setup in shift mode only.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - gated core clock; synchronous reset from the top, active low
   * - ``sym_valid``, ``sym_data``
     - in
     - 1, 128
     - the polarization's symbols, laid out as one polarization of ``fr_data``
   * - ``mute``
     - in
     - 1
     - clears the datapath and stops its clock
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 5, 14
     - register access
   * - ``cfg_rdata``
     - out
     - 14
     - read data, registered, one cycle after the access
   * - ``rec_take``
     - in
     - 1
     - record strobe, every fourth cycle
   * - ``rec_valid``, ``rec_target``, ``rec_state``
     - out
     - 1, 16, 24
     - the record, registered at the edge that samples ``rec_take``
   * - ``lms_valid``, ``lms_epoch``, ``lms_target``, ``lms_state``, ``lms_sample``
     - in
     - 1, 3, 16, 24, 10 signed
     - an accepted observation with its record
   * - ``lms_apply``, ``lms_apply_epoch``
     - in
     - 1, 3
     - apply one epoch's sum to the gain
   * - ``dac_valid``, ``dac_data``
     - out
     - 1, 256
     - registered at the tile edge; sample i in bits [8i+7:8i]
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - tile chains

The I lane and the Q lane of a polarization use the same tile. Which rail a
coefficient multiplies is set by the coefficients alone.

Configuration packets
---------------------

A packet on ``fr_cfg_data`` sampled with ``fr_cfg_valid`` is

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - write
   * - 30:27
     - unit: 0 to 7 a tile, 8 the top, 15 a write to every tile
   * - 26:22
     - register
   * - 21:8
     - data
   * - 7:0
     - CRC-8 of bits 31:8, polynomial x^8 + x^2 + x + 1, initial value 0,
       most significant bit first, no final inversion

Packets may come on every cycle. The response to a packet sampled at edge t is
registered on ``fr_rsp_valid`` and ``fr_rsp_data`` at edge t+10 and held for one
cycle. Responses come in the order of the packets. A response is

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - error: bad CRC, unknown address, or a read of unit 15
   * - 30:27
     - unit, as received
   * - 26:22
     - register, as received
   * - 21:8
     - read data; for a write, the packet's data; zero with an error
   * - 7:0
     - CRC-8 of bits 31:8, as above

A packet with a bad CRC changes no register and increments ``CRC_ERRORS``. A
tile access sampled at edge t reaches the tile at edge t+4, whatever the lane's
mute state: the top opens a muted tile's clock for it. Units 9 to 14 are
unknown.

Top registers (unit 8)
----------------------

A top register access sampled at edge t acts at edge t+1, and a read returns
the value from before that edge. Every top register resets to 0. Bits of the
data field above a register's width are ignored, and the response still
echoes the packet's data. Counters saturate at 16,383; a write of any value
clears one. A write to ``STATUS`` is an unknown address.

.. list-table::
   :header-rows: 1

   * - register
     - name
     - bits
     - access
     - use
   * - 0x00
     - ``MUTE``
     - 8
     - read, write
     - one bit per lane
   * - 0x01
     - ``STATUS``
     - 1
     - read only
     - bit 0: the monitor path is out of reset on both sides (see below)
   * - 0x02
     - ``DROP_FULL``
     - 14
     - read, clear
     - samples refused by a full crossing FIFO
   * - 0x03
     - ``DROP_LOOKUP``
     - 14
     - read, clear
     - observations dropped by the lookup
   * - 0x04
     - ``CRC_ERRORS``
     - 14
     - read, clear
     - packets with a bad CRC
   * - 0x05
     - ``ACCEPTED``
     - 14
     - read, clear
     - observations accepted by the lookup

``STATUS`` bit 0 reads 0 from 8 ``core_clk`` cycles after the third ``mon_clk``
edge that samples ``mon_rst_n`` low until ``mon_rst_n`` is sampled high again. It
reads 1 from 64 ``core_clk`` cycles after the later of the rise of ``fr_ready``
and the third ``mon_clk`` edge that samples ``mon_rst_n`` high again. It is free
in between.

Tile registers
--------------

An access sampled at edge u writes the register at edge u. A read registers
the register's value from before edge u on ``cfg_rdata`` at edge u. Signed
fields read back sign-extended to 14 bits, others zero-extended. Bits of
``cfg_wdata`` above a field's width are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - use
   * - 0x00 + k
     - ``COEF_A`` k (k < TAPS)
     - 10, signed
     - read, write
     - 0
     - shadow coefficient of the I rail at tap k
   * - 0x08 + k
     - ``COEF_B`` k (k < TAPS)
     - 10, signed
     - read, write
     - 0
     - shadow coefficient of the Q rail at tap k
   * - 0x10
     - ``COMMIT``
     - 0
     - write; reads 0
     -
     - copies all shadow coefficients to the active set at the write's edge
   * - 0x11
     - ``DROOP_SHIFT``
     - 4
     - read, write
     - 15
     - k of the droop state
   * - 0x12
     - ``GAIN``
     - 14, signed
     - read, write
     - 0
     - correction gain; the LMS moves it
   * - 0x13
     - ``LMS_MU``
     - 4
     - read, write
     - 0
     - step shift of the LMS
   * - 0x14
     - ``LMS_ENABLE``
     - 1
     - read, write
     - 0
     - when 0, applies clear the sum and leave the gain
   * - 0x15
     - ``STATE``
     - 14
     - read only
     - 
     - bits [23:10] of the droop state

Every other address, a write to ``STATE``, and a coefficient of tap TAPS or
higher is an unknown address. A commit at edge u changes the multiples at edge
u+1, so every coefficient changes on the same block: the first block whose
partial sums use the new set is the block in C2 after edge u+1.

Reset and ready
---------------

``rst_n`` and ``mon_rst_n`` are asynchronous at the pins and active low. Each
goes through a two-flop synchronizer in its own domain, without an asynchronous
path, so assertion and release both take two edges. Let a be the first edge of
``core_clk`` that samples ``rst_n`` low, and r the first edge that samples it
high again. The internal core reset is active after edges a+1 to r, the tiles'
``rst_n`` is low after edges a+3 to r+2, and ``fr_ready`` is low after edges
a+2 to r+3 and rises after edge r+4. Every register of the top's core domain
takes its reset value at the edges that see the internal reset, so the top's
own outputs take their reset values after edge a+2. The DAC lanes are driven by
the tiles' registers, which take their reset values after edge a+4.

A symbol block or a packet sampled at edge t is taken only if ``fr_ready`` was
1 after edge t-1. Anything sampled earlier is ignored and gets no response.

``rst_n`` must stay low for at least 48 ``core_clk`` cycles and ``mon_rst_n``
for at least 12 ``mon_clk`` cycles and at least 48 ns. These lengths cover the
synchronizers, the tile reset pipeline, the read side's flush of at most eight
entries and the request and acknowledge between the domains, which takes at
most three cycles of each clock each way.

Symbol path
-----------

A block sampled at edge t (register C0) is registered by the feeder at edge
t+1 (C1), which drives ``sym_valid`` and ``sym_data`` of tiles 2p and 2p+1. The
tile registers the selects at edge t+2, and the DAC word leaves the tile at edge
t+5 and is on ``dacN_data`` until edge t+6. The symbol-to-DAC latency is 6
cycles, against a limit of 14.

Mute
----

A write to ``MUTE`` sampled at edge t sets the register at edge t+1. The tile's
``mute`` input follows at edge t+2, so the tile samples it at edge t+3. For a
lane that becomes muted, the DAC word and ``dac_valid`` are zero after edge t+3,
the datapath's clock stops after edge t+4, and the top stops the tile's clock at
its root no earlier than after edge t+6. For a lane that becomes unmuted after
a mute of two cycles or more, the top opens the root gate so that the tile
receives edge t+3 and every later edge, and the datapath resumes at edge t+5
from its cleared state. After a one-cycle mute the datapath's edges follow the
mute rule under Tile function in the Zorilla-DPD specification. The feeder
registers have their own gate, which is closed only after all eight lanes have
been muted for two cycles in a row, and which is open at edge t+3 after any
lane's unmute at edge t+1.

Every LMS sum not applied when a mute begins is lost, and the gain keeps its
value. A tile register access to a muted lane clocks only the register domain.

Record and monitor path
-----------------------

The record index is a 12-bit count in the top, on the ungated clock. Record i
is taken by every tile at edge u_i = r + 8 + 4i (the index wraps at 4096, the
edges go on). At edge u_i the top registers ``dac_record_valid`` = 1 and
``dac_record_index`` = i, so the pair is on the port with the DAC word whose
sample 0 is recorded. At all other edges ``dac_record_valid`` is 0.

The top writes record i of lane L, when the tile returned ``rec_valid``, into
that lane's SRAM at address i[7:0], with i[11:8] as a tag, at an edge w_i no
later than u_i + 4. A lane's record i is held from w_i until w_{i+256}, provided
it was written after the later of the last core reset and the lane's last
unmute. The unmute is the edge that clears the lane's ``MUTE`` bit, and a record
with u_i in the four cycles before that edge may be held or not.

``mon_clk`` runs without stopping, at 250 MHz or faster, and slower than
``core_clk``. ``obs_*`` samples are taken at rising edges of ``mon_clk`` and
cross into ``core_clk`` through an 8-entry FIFO with Gray pointers. A sample that is taken
(not ignored) and finds the FIFO full is refused. It is never looked up, and
``DROP_FULL`` counts it once, within the 48 ``core_clk`` cycles in which its
lookup would have come. ``DROP_FULL`` saturates at 16,383 like every counter and
holds that value until it is cleared. At the specified clocks the FIFO never
fills, so ``DROP_FULL`` stays 0. With a faster ``mon_clk`` the count is exact
as long as ``mon_clk`` stays slower than ``core_clk``.

Samples are ignored, without a count, while the logic behind the port is in
reset:

* A monitor reset alone only blocks writes. A sample taken at ``mon_clk`` edge
  v is ignored if and only if edge v-2 sampled ``mon_rst_n`` low. No pointer
  moves.
* A core reset alone resets the read side, which then discards the FIFO's
  entries one Gray step per cycle until its pointer equals the synchronized
  write pointer. The write side blocks writes while it sees the core reset
  through its synchronizer.
* Both resets are active when they overlap, the core reset counting from edge
  a to edge r+1 and the monitor reset while ``mon_clk`` edges sample
  ``mon_rst_n`` low. Where the overlap is shorter than two ``mon_clk``
  cycles, either handling may occur. The two sides agree by a request and an
  acknowledge that both are held, and only then set both pointers to zero. Writes resume
  once both sides are out of reset and the acknowledge has been withdrawn.

The outcome of a sample is free (ignored, or looked up) from 48 cycles before
the edge that samples ``rst_n`` low until 64 cycles after ``fr_ready`` rises,
because the read side's flush discards what is still in the FIFO, and from the
edge that samples ``mon_rst_n`` low until 64 ``core_clk`` cycles after it is
sampled high again when both resets are active. After a core reset
the record index starts again at 0, so the monitor takes its indices from
``dac_record_index`` again. Each sample is looked up in its lane's SRAM on a cycle
with no record write. The lookup accepts an observation (lane L, index i,
sample v) if and only if record i of lane L is held at the lookup and the lane
is not muted. Every other observation is dropped and counted in
``DROP_LOOKUP``. ``ACCEPTED`` or ``DROP_LOOKUP`` counts a sample within 48
``core_clk`` cycles of its port edge. An accepted observation goes to the tile
as ``lms_valid`` with
``lms_epoch`` = i[8:6], the held target and state, and ``lms_sample`` = v,
within 12 cycles of the lookup.

The lookup follows the sample's port edge by at most 48 ``core_clk`` cycles. The
outcome is therefore free for a sample taken within 48 cycles before w_i or
w_{i+256}, or within 48 cycles before a change of the lane's mute bit. Outside
those windows it is exactly as stated above.

Epoch apply
-----------

An epoch is 64 records (index bits [11:6]). For every i that is a multiple of
64, every tile samples ``lms_apply`` with ``lms_apply_epoch`` =
((i / 64) - 5)[2:0] at edge u_i + 16. By then every record of that epoch has been
overwritten and every lookup accepted for it has reached the tile. The gain
therefore depends only on the observations' values and indices, and not on the
crossing's phase.

Requests that meet
------------------

* **Record write and lookup on one SRAM.** The record write has the SRAM on
  its cycle. A lookup waits for a cycle without a write and is never lost.
* **Observation at its record's write or overwrite.** Free within the windows
  given under "Record and monitor path", exact outside them.
* **Configuration access and mute.** Packets act in their order. An access to
  a muted tile reads and writes the tile's registers as for a running tile, and
  the datapath does not move. A ``MUTE`` write and a later access to the same
  tile each act at their own edges.
* **Commit and traffic.** No block uses a mix of old and new coefficients.
* **Two packets to one register.** They act in order. A read returns the value
  left by every earlier packet.
* **GAIN write and LMS apply at one tile edge.** The write wins, and the
  epoch's sum is discarded. The apply acts one datapath edge after the tile
  samples ``lms_apply``.
* **Observation and apply.** The top never sends ``lms_valid`` for epoch p at
  the edge that applies p. Different epochs at one edge both act.
* **Counter event and clear at one edge.** The clear wins, and the event of
  that edge is not counted.
* **Mute and lookup of the same lane.** Free within 48 cycles before the mute
  bit changes, exact outside.
* **Either reset and a transfer.** No port accepts a transfer while the logic
  behind it is in reset. The first packet or block accepted after a core reset
  is the one sampled at the edge after ``fr_ready`` rises.
