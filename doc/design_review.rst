Design review
=============

The plan was reviewed twice against the requirements before design work, by
reading alone. Every finding below held for the plan and has been fixed in the
specification. The last column names the testbench run or sign-off check that
covers it. Where that check has not been run yet, the column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A cycle without ``fr_valid`` was to enter the tile as zero symbols, but
       every Gray code is a level, so zeros decode to (-3, -3). A gap gives a
       large negative swing, a wrong history for the next block and a droop
       state step that lasts thousands of cycles.
     - Each rail is decoded to a one-hot select of the four multiples. The
       select is all zeros when ``sym_valid`` is low, the history is kept as
       selects and the products are picked by AND-OR, so a gap contributes
       exactly zero.
     - Run ``gaps``: gaps of one and several cycles inside traffic, compared
       bit for bit with the model across each gap.
   * - R2
     - high
     - Applying an epoch four epochs later left the last records of each epoch
       with fewer than 256 records of life. At 800 ns of monitor latency about
       half the observations were lost in the tile without a count, and the
       observation at the edge was kept or not by the crossing's phase.
     - The lookup in the top is the only place that accepts or drops an
       observation. An epoch is applied 16 cycles after the first record of epoch E+5
       is taken, after all of its records have been overwritten and every
       accepted lookup has reached the tile.
     - Run ``workload`` with monitor latency up to about 850 ns, bit-exact.
       Run ``window_edge`` checks only the counters at the window's edge.
   * - R3
     - high
     - A monitor reset alone zeroed the write pointer, a jump of several Gray
       bits. The read side could sample a torn pointer and pop one entry twice,
       so the LMS took one observation twice.
     - No reset moves a pointer by more than one Gray step. A monitor reset
       alone only blocks writes. A core reset alone makes the read side discard
       entries one step per cycle. Both pointers are zeroed only after a
       request and acknowledge show that both sides are held. Minimum reset
       lengths are given for that round trip.
     - Runs ``reset_core``, ``reset_mon`` and ``reset_both``: each reset alone
       and both together, at minimum length, mid-traffic, started in every
       cycle of a pointer transfer and of the request and acknowledge, with
       a packet in the first cycle that accepts one. Run ``reset_start`` and
       ``tests/random_start/run.sh`` from random flop states.
   * - R4
     - high
     - A tile whose gate closed right after a record strobe held
       ``rec_valid`` high. The record writer then wrote every SRAM on every
       cycle, the lookup never found a free cycle, and the FIFO overflowed
       without a count.
     - Mute clears every valid that a tile sends before the tile's clock stops.
       The top qualifies each tile output with a registered copy of that tile's
       gate enable. The FIFO has a full flag and counts its drops.
     - Run ``mute_phase``: mute raised in each phase of the record cycle with
       observations running. Run ``fifo_full`` fills the FIFO with a faster
       ``mon_clk`` and checks that every refusal is counted and that
       ``DROP_FULL`` saturates.
   * - R5
     - high
     - A configuration access to a muted tile opened its gate and clocked the
       whole tile. Its record index, phase and LMS moved, so after unmute that
       lane recorded other moments under the same index as the other lanes.
     - The record index, phase and epoch live in the top on the ungated clock.
       A clock gate inside the tile holds the datapath, record and LMS
       registers during mute, so an access clocks only the register domain.
     - Run ``mute_access``: reads and writes (gain, coefficients, commit) to a
       muted tile, then unmute, compared with the model.
   * - R6
     - high
     - With k = 15, full-scale coefficients and a run of +3 symbols, a
       saturated state plus the next block sum needs 25 bits. A 24-bit adder
       wraps to a large negative value, which saturation cannot detect.
     - The state adder is 25 bits wide and saturation is decided on its two
       top bits.
     - Run ``dc_saturation``: k = 15, full-scale coefficients, long DC runs of
       +3 and of -3. Model self-test case for the same input.
   * - R7
     - medium
     - An observation whose record is overwritten within the crossing's spread
       of cycles was kept at one clock phase and dropped at another.
     - The specification leaves the outcome free within 48 cycles before a
       record's write or overwrite and states that window. The testbench keeps
       every observation outside it except in one run.
     - Run ``window_edge``; the vector generator refuses an observation inside
       a free window in every other run.
   * - R8
     - high
     - With single feed points on a 50 um pitch the top alone was modelled at
       2.0 to 2.9% of drop near SRAM groups, and the tile's share on top of that
       exceeded the 3% budget.
     - Each bump feeds every M9 strap point under its 16 um pad, the SRAMs
       stand in one column per side, and the budget is split 0.5% for the tile
       and 2.5% for the top.
     - ``signoff`` ir at both levels with the bump sources. The tile's run
       gave 0.085% (run tile 3); the top is not routed yet.
   * - R9
     - medium
     - Only the Gray write pointer and resets were bounded. The FIFO data words,
       the read pointer into ``mon_clk`` and the reset carried into ``mon_clk``
       would have been timed as synchronous paths between unrelated clocks.
     - Every crossing carries set_max_delay -ignore_clock_latency of one
       ``core_clk`` period with its hold check removed and a written reason.
     - ``signoff`` crossings, constrained and exceptions at the top in both
       modes. The early run checks the constraints; the full run is not done
       yet.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The monitor must give each sample the top's record index, but no port
       showed the index or its phase. A monitor counting from ``rst_n`` is one
       cycle off whenever the synchronizer releases a cycle early or late, so
       every sample would be paired with the wrong moment.
     - Outputs ``dac_record_valid`` and ``dac_record_index`` on the north edge,
       registered with the DAC word whose sample 0 is recorded.
     - Every run compares both outputs on every cycle. The bench's monitor
       takes its indices from them.
   * - S2
     - high
     - The tile's inner gate closed on the edge after ``mute`` rose, so the DAC
       word and ``dac_valid`` stayed frozen at their last values. A frozen
       ``rec_valid`` was later written as a new record when an access opened
       the gate.
     - The datapath receives two more edges after it samples ``mute``. At the
       first it clears every register, outputs and valids included. The root
       gate closes later still.
     - Runs ``mute_phase`` and ``mute_access``.
   * - S3
     - high
     - After a mute of more than 4096 records, or a core reset, an old record
       still matched its tag, so a late sample was paired with a target and
       state from 14.56 us earlier.
     - A record is held only if it was written after the later of the last
       core reset and the lane's last unmute. The top counts the records
       written since then for each lane, up to 256.
     - Run ``workload`` (a mute longer than 4096 records, then late samples for records from before it), and the reset runs.
   * - S4
     - medium
     - An epoch's sum left in the tile at a mute was added to a later epoch
       that shares its accumulator, so the gain moved by both.
     - Mute clears all eight accumulators. The specification states that sums
       not applied when a mute begins are lost.
     - Run ``workload``.
   * - S5
     - medium
     - A packet sent in the cycle after ``rst_n`` rose met a configuration
       engine still held by the synchronizer, and got no response.
     - Output ``fr_ready``, high once the top and every tile are out of reset.
       Symbols and packets sampled before it are ignored.
     - Every run compares ``fr_ready``. The reset runs send a packet in the
       first cycle that accepts one.
