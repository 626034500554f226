RTL change 1: feeder gate and gain apply
========================================

Two faults were found after the RTL freeze, each by a bench case written for
it. Commit 7ab4c7f mends both. Neither case passed on the RTL of d9d3d68, and
every other run passed there, so no earlier case reached either fault.

Feeder gate
-----------

The feeder gate's enable was registered from ``MUTE`` alone
(``feeder_enable <= !(&mute)``). A packet at edge t that mutes every lane,
followed at t+1 by one that unmutes lane 5, left ``MUTE`` at 0xFF for one
cycle. The gate then missed edge t+3, so C1 still held the block of t+1 when
lane 5, cleared at t+3, took ``sym_data`` at its next datapath edge t+4. The
interface (Symbol path) and the model give the block of t+2.

The gate now closes only after every lane has been muted for two cycles in a
row (``!(&(mute & tile_mute))``). A lane that takes C1 at edge w had ``MUTE``
clear after edges w-4 and w-2, so the enables that let edges w-2 and w-1
through are both open, and C0 and C1 hold the blocks that the symbol path
gives. An unmute at edge t+1 still opens the gate at edge t+3. Idle power
changes by one cycle of feeder clocking at the start of each mute of all
lanes.

Apply across a stopped edge
---------------------------

``apply_request`` comes from ``apply_q``, a datapath register, and the gain is
a register-domain register clocked on every edge of ``clk``. With the tile's
mute sampled at u-3 and u-1, an apply sampled at u is followed by edge u+1,
which the datapath gate stops. ``apply_q`` held its value through it, and the
gain added the step at u+1 and again at u+2, where the accumulator cleared.
The gain now takes an apply only when the datapath gate's enable is high, so
once, at the datapath edge where the accumulator clears.

We looked for the same cause elsewhere, reading the RTL of both levels for
logic outside the datapath that acts on a datapath register:

* Tile register domain: the gain was the only register that changes on a
  datapath value. ``STATE`` reads the droop state and changes nothing.
* Top record path: ``captured`` follows ``rec_valid`` on every edge, but the
  SRAM write takes it only in its one write slot per record, so a held
  ``rec_valid`` is written once. A record whose ``rec_take`` edge is stopped
  leaves ``rec_valid`` at 0 and restarts the lane's count, as the interface
  allows near a mute.
* DAC ports: the tile's registers drive them directly. After a stopped edge
  they hold the value of the last datapath edge, which the specification
  gives.
* LMS inputs: registered in the datapath, so a stopped edge delays them to the
  next datapath edge. The model had dropped an observation held through a
  stopped edge; it now holds it, as the specification's LMS section states,
  and every existing run's vectors were unchanged by that fix.

Cases
-----

``mute_feeder`` and ``apply_gap`` run at the tile's sign-off. The top's bench
is held to twelve runs by the command, so ``gaps`` carries both scenarios
there. On the RTL of d9d3d68:

::

    fail run/test=mute_feeder: BENCH FAIL 418 mismatches, 0 other errors, after: MISMATCH edge 608 dac_data lane 5 sample 0 expected 26 got 25
    fail run/test=apply_gap: BENCH FAIL 4483 mismatches, 0 other errors, after: MISMATCH edge 1617 fr_rsp_data lane - sample - expected 1483542b got 1482d4b7
    fail run/test=gaps: BENCH FAIL 1038 mismatches, 0 other errors, after: MISMATCH edge 1008 dac_data lane 5 sample 1 expected cd got 19   (old feeder gate only)
    fail run/test=gaps: BENCH FAIL 4483 mismatches, 0 other errors, after: MISMATCH edge 3617 fr_rsp_data lane - sample - expected 1483542b got 1482d4b7   (old apply only)

Each case fails on its own fault alone. On 7ab4c7f with the cases, ``signoff
run --only lock,design,bench,mutants,coverage`` passed every item at both
levels, with the same mutant verdicts as before (the top's survivors 8, 13,
27 and 105).

Vt stage margin
---------------

The top's Vt stage passed its 5 ps setup margin to ``find_timing_paths`` as
``5e-12``, but OpenSTA takes ``-slack_max`` in the library's unit, ps. The
stage therefore took only paths at or below 0 ps. It now passes 5.0. Earlier
run records that say the stage found no path within 5 ps describe that
behaviour, not the margin.
