Top sign-off 7: the flat Vt stage on run top 29 (run top 30)
==============================================================

Run top 30 is run top 29's routed top (``9_eco_vt``, built at commit
37f21ce on the views of run tile 13) with one new stage after it:
``make top-eco-flat`` (``flow/dpd_top/eco_flat.sh``, database
``10_eco_flat``), in main's flow from commit 2f24cc2. The top lane of
``make signoff`` (``scripts/full_run.sh --top``) then ran at 2f24cc2 in a
clone whose build folder held run top 29; every stage up to ``9_eco_vt`` was
kept by its content stamp. Timing is at SS with 5% OCV unless a corner is
named.

Why the stage
-------------

Run top 29 gave SIGNOFF PASS at the top, but ``scripts/flat_timing.sh``
failed in func mode at SS with -18.7 ps on 113 endpoints in tiles 6 and 0
(runs/top29_flat_timing.txt, runs/top_signoff_6.rst). The paths run from
the record's copies of the mute bits of lanes 6 and 0 through the top's
wires into each tile's mute fan-out. The top's own stages time the tiles
through their Liberty views, and there the same paths passed with the
top's +29.3 ps; the flat session times both levels as one design with 5%
derates on every clock and data path, inside the tiles too. The cure is on
the top's side of such paths, where cells can change without touching the
signed-off tile.

What the stage does
-------------------

* A flat sta session of both netlists with their SPEF, func mode at SS,
  loads the design exactly as the flat check does
  (``flow/common/flat_load.tcl``, which ``flat_timing.tcl`` now sources
  too), takes the setup paths within 5 ps, the margin of the top's Vt
  stage, and swaps the top's LVT cells on them to SLVT in the session, clock
  cells and the tiles' cells excepted; it repeats while a round swaps
  anything, at most four rounds, and writes the swap list.
* Two flat sessions at FF, func and shift mode, make the same swaps and stop
  the stage if they take the worst hold slack below 5 ps and below where it
  stood.
* An OpenROAD session makes the swaps on ``9_eco_vt``, reads the top's own
  timing with the tile views before and after at SS and FF, stops on the
  same hold rule, and writes ``10_eco_flat`` (database, DEF, netlist, SDC,
  the SPEF of ``9_eco_vt``) and its GDS. No wire moves.

The stage's output (runs/top30_eco_flat.txt)::

    before: setup -18.7 ps, 113 failing endpoints
    round 0: 225 endpoints within 5.0 ps (193 in gen_tile[6].u_tile, 32 in gen_tile[0].u_tile)
    round 0: 8 top cells to SLVT, setup 10.5 ps, 0 failing endpoints
    round 1: no endpoint within 5.0 ps
    func fast: 8 swaps: hold 5.1 ps before, 5.1 ps after, 0 failing endpoints
    shift fast: 8 swaps: hold 5.1 ps before, 5.1 ps after, 0 failing endpoints
    ECO FLAT: 8 cells to SLVT; top with tile views: setup 29.32 -> 29.32 ps, hold 7.45 -> 7.45 ps

The 8 cells are the two ``mute_copy`` flops of lanes 6 and 0 and the six
inverters and buffers behind them, the same 8 that the trial of run top 29
had chosen. The stage took about 16 minutes on its second start: the first
start stopped in its OpenROAD session with FLW-1133, because the database
keeps the brackets of an escaped name with backslashes and the session
looked the flops up without them; it now tries both forms.

What the stage's guards were seen to do is under "Weaknesses" below.

Flat timing
-----------

``scripts/flat_timing.sh`` in the top lane (runs/top30_flat_timing.txt):
FLAT TIMING PASS.

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - hold (ps)
     - run top 29
   * - func, SS
     - +10.5, inside tile 0
     - +10.8
     - -18.7 / +10.8
   * - func, FF
     - +165.1
     - +5.1, inside tile 4
     - +165.1 / +5.1
   * - shift, SS
     - +524.1
     - +5.3
     - +524.1 / +5.3
   * - shift, FF
     - +675.5
     - +5.1
     - +675.5 / +5.1

The worst top-to-tile setup path at SS now ends in tile 4 with +26.2 ps,
and the top's part of it arrives 369.5 ps after the tile's mean clock
against the 400 ps input budget (run top 29: 406.1 ps). Clock insertion
figures equal run top 29's to 0.1 ps. The typical sessions
(runs/top30_flat_timing_tt.txt) equal run top 29's except the top-to-tile
setup path into tile 6 (+177.4 ps, was +150.7 ps).

Sign-off
--------

``signoff run signoff/dpd_top.toml -j 5 --record`` in the top lane
(runs/full_run_9.txt)::

    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 5,710 s. ``--record`` left ``runs/signoff.csv`` unchanged: at
its precision every recorded figure equals run top 29's, among them setup
+29.3 ps at SS (ending at ``u_record.rec_take[2]``), hold +2.3 ps at FF,
worst slew 308.4 ps, clock pin slew 38.0 ps at TT, port registers within
15.5 / 19.2 / 21.8 ps of the mean at SS / TT / FF, static IR drop 1.820% /
1.946%, power 314.9 mW, cell area 3,408.2 um2 (an SLVT cell has the area of
its LVT twin) and 248,479 markers in the rules that stock blocks break too.
The 8 swapped cells lie on paths that the top's own timing, with the tile
views, times at more than +29.3 ps, so no figure of the top's own sign-off
moves.

The project's checks
--------------------

The top lane ended with 15 passed and 0 failed (runs/full_run_9.txt). Its
first three steps found the vectors, the tile and the top up to
``10_eco_flat`` unchanged by their stamps. The others were the sign-off, flat timing and its self-test,
the views and their self-test, the views check (all six sessions equal to
sign-off's worst setup and hold at 0.1 ps) and its self-test, the top's
floorplan check, Vt mix (0.62% SLVT, 157 of 25,220 cells, run top 29:
149), idle power (4.54%, 12.336 mW muted over 271.705 mW at full load; run
top 29: 271.704 mW) and its self-test, and scan shift of all 52 chains at the
top.

Measured again on run top 30 outside the lane, in a clone at commit c5d86f7
whose build folder links to the lane's:

* the typical flat sessions (runs/top30_flat_timing_tt.txt): equal to run
  top 29's except the top-to-tile path into tile 6 noted above;
* the ``scan_en`` delay sessions (runs/top30_scan_en_delay.txt): the top's
  and the tiles' farthest SE pins 0.1 ps later than on run top 29 at each
  corner (5,025.1 ps at SS), from the pin load of the swapped scan flops;
* the Liberty views of the lane, read by ``flow/common/view_arcs.py``: port
  arcs and input capacitances equal run top 29's, and so do the clock tree
  paths (``core_clk`` 150.0 and 534.4 ps at SS);
* ``make top-image`` on ``10_eco_flat``: the same file as for ``9_eco_vt``
  (same MD5), so runs/top_routed.png stands for both.

Weaknesses
----------

* The hold guard of the flat sessions was seen to fail once on a bad swap
  list (runs/top30_eco_flat_guard.txt): the 13 hold buffers and the inverter
  on the top's worst top-to-tile hold path at FF, swapped to SLVT, took hold
  from +5.1 to -4.6 ps on 5 endpoints, and the session failed. The same rule
  in the OpenROAD session (FLW-1137) was not seen to fail. The stage's check
  for a missing instance (FLW-1133) failed once in earnest, on its first
  start.
* The stage chooses its cells at SS in func mode only. Shift mode at SS had
  +524.1 ps of setup on run top 29, and the stage does not look at it.
* The swaps only speed the top's side of a path. A flat path whose top cells
  are all SLVT already, or which lies inside a tile, is left as it is; the
  stage then ends with the count of failing endpoints in its log, and the
  flat check fails.
* The stage's results block repeats the five writes of the top's Vt stage
  (``duplicates`` names the pair). Sharing it would change ``eco_vt.tcl``
  and run ``9_eco_vt`` and everything after it again.
* The root cause of the flat miss is that the top's stages time the tiles
  through views without the tiles' internal derates. The stage repairs the
  result on the routed top; the top's repair rounds still do not see it.
* The two registers on the copy of the channel root stay. The tree builder's
  clock gate cloning makes the copy (runs/clock_trial/top29_clone_probe.txt);
  a cure belongs in the clock tree stage and needs the top laid out again
  from its clock tree.
