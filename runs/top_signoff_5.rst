Top sign-off 5: the closing rounds in the chain (run top 19)
============================================================

Run top 19 is run top 17's routed top (``8_eco_setup``, from the clean
``make signoff`` at commit 8d58914) taken through the corrected closing stage
and the threshold-voltage stage: ``make top-eco-vt
TOP_ECO_VT_INPUT=8_eco_close`` at commit 0e49c9f, 12 threads. The tile is
run tile 7, unchanged. Timing is at SS with 5% OCV unless a corner is named.

Closing rounds
--------------

The closing stage (``flow/dpd_top/eco_close.tcl``, described in
runs/top_signoff_4.rst) now writes each round's database and extracts that
copy in an OpenROAD session of its own, which writes only the SPEF. Its
rounds made the same edits as in run top 18:

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - routing
     - after, in the stage's own session
   * - start (``8_eco_setup``)
     -
     -
     - 33 pins over 320 ps (worst 370.5 ps), 25 clock pins over 60 ps at TT
       (worst 186.2 ps), setup +40.8 ps, hold +11.3 ps
   * - 1
     - 7 clock leaves with 9 new drivers; 146 drivers resized; 15 BUFx12f
       repeaters
     - 344 nets, 2,453 violations after the first pass, 0 after the fourth
     - 2 pins over 320 ps (worst 344.1 ps), no clock pin over 60 ps at TT,
       setup +44.4 ps, hold -12.1 ps
   * - 2
     - 9 drivers resized, 2 repeaters on tile outputs, 23 hold buffers
     - 65 nets, 586 violations after the first pass, 0 after the fourth
     - no pin over 320 ps, no clock pin over 60 ps at TT, setup +44.4 ps,
       hold +5.5 ps

The stage took 111 minutes (round 1 about 53, round 2 about 57, most of each
in detailed routing). Its database kept every min-area patch: the DEF of
``9_eco_vt`` has 36,274 RECT patches in its nets, against 36,261 in
``8_eco_setup``.

As in run top 18, the stage's own last count showed no pin over 320 ps while
a fresh session on the same database and SPEF reads 332.6 ps at
``place8892/Y``, a BUFx2 that drives ``sym_data[0]`` of tiles 0 and 1. The
stage's counting procedures, run unchanged in a fresh session on run top
18's database, do read 332.6 ps there, so it is the state of the working
session, after its edits and incremental routing, that reads the net lower.
The cause inside that session is not found.

Later test sessions narrowed it; each loaded the SS, TT and FF corners, the
flow's SDC and the closing stage's procedures on run top 19's round 1
database (``8_eco_close_round1.odb``):

* Read fresh, round 1's extraction puts three pins over 320 ps:
  ``place8892/Y``, at 332.6 ps, and the two that the stage also saw. It puts
  14 pins over the 295 ps aim. The stage's round 2 listed 11 pins over the aim,
  and left out four nets into the tiles' inputs: ``net8891`` (the one above),
  ``net8905`` and ``column_sym_data[459]`` and ``[399]``. Read fresh, round 2's
  extraction has ``place8892/Y`` alone over 320 ps (332.6 ps).
* A second ``read_spef`` replaces the first. With ``8_eco_setup``'s extraction
  read first, ``place8892/Y`` reads 268.4 ps, and after round 1's extraction
  it reads 332.6 ps, as in a fresh session. So round 1's wiring made the net
  slower, and a stale SPEF in the session is not the cause.
* Re-placing one of the net's tile loads with ``setLocation`` and running
  ``replace_cell`` on it left 332.6 ps, and so did another read after them.

* ``global_route -start_incremental`` and ``-end_incremental`` with no edit
  between them (four threads, the platform's layer settings) left 332.6 ps,
  and the three pins over 320 ps stayed.

Not tested: the stage's own edits (resizes, repeaters on the tiles' outputs,
clock leaf copies and the cell moves of ``eco_route.tcl``) together with the
incremental and detailed route. The cause lies there or in their order, and it
is not found. The four nets that the stage missed all end on tile inputs.

The threshold-voltage stage (``flow/dpd_top/eco_vt.tcl``) now also swaps the
driver of each data net with a standard-cell pin over 305 ps at SS or FF to
SLVT, which has the same footprint, so no wire moves. It works in a session
of its own on the database and SPEF that the closing stage wrote, and in run
top 19 it swapped ``place8892`` (332.6 to 281.3 ps) and nothing for setup
(setup +45.1 ps, hold +5.5 ps in its own timing). Tried on run top 17's
``8_eco_setup`` in a test session, the same step swaps 106 drivers and
leaves 11 of the 33 pins: long wires, whose own resistance a stronger
driver does not help.

A fresh session with the SS, TT and FF corners and the flow's SDC loaded on
``9_eco_vt`` and its SPEF counted no pin over the slew, capacitance or fanout
limits at any corner, 4 data nets between 295 and 320 ps, no register or
SRAM clock pin over 60 ps at TT (none over 52 ps), setup +45.1 ps and hold
+5.5 ps.

Sign-off of run top 19
----------------------

With both pending rows taken out (commit 143d6b4), ``scripts/full_run.sh
--top`` ran the top half of ``make signoff``: ``make top-eco-vt`` kept every
stage, and ``signoff run signoff/dpd_top.toml -j 5 --record`` ran beside idle
power, the top's scan shift, flat timing, the views and the floorplan and Vt
checks, with the views check after it (runs/full_run_2.txt). It gave::

    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run top 17
     - run top 19
   * - setup, worst (func, SS)
     - +35.6 ps
     - +45.1 ps
   * - hold, worst (FF)
     - +8.6 ps (TT)
     - +5.5 ps
   * - ``electrical``, slew at SS / TT / FF
     - open: 33 / 9 / 4 pins over 320 ps, worst 370.5 ps
     - pass: no pin over; worst 300.0 ps (``_12318_/Y``) at SS, 284.4 ps
       (``wire7971/A``) at TT
   * - ``clocks``, clock pin slew at TT
     - open: 25 of 3,863 pins over 60 ps, worst 186.2 ps
     - pass: none over, worst 47.7 ps
   * - ``clocks``, port register skew, func, SS / TT / FF (window 44.4 ps)
     - pass
     - pass: 37.8 / 33.6 / 32.1 ps (``u_cfg_engine.fr_rsp_data[3]``)
   * - ``clocks``, spread over the top's registers (SS)
     - not read
     - 98.1 ps, mean 469.1 ps
   * - power at TT (workload)
     - 314.75 mW
     - 314.84 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 1.86% / 1.91%
     - 1.86% / 1.91%
   * - cell area of the top's own cells
     - 3,384.2 um2
     - 3,395.7 um2
   * - wire length
     - 787,048 um
     - 787,257 um (10,173 um on M7, none above)
   * - ``routing``, ``lvs``, ``drc``
     - pass
     - pass: 0 router violations, 0 opens and shorts of 28,492 signal nets;
       no wire of the database missing from the GDS; 0 deck violations in
       404 of 2,016 windows
   * - mutants, all / control
     - 90% / 95%
     - 90% / 95% (the same three and one survivors)

The run took 7,461 s, of which ``drc`` 7,445 s. ``--record`` wrote the new
figures into runs/signoff.csv.

The project's own checks on run top 19, in the same run:

- flat timing across both levels (``scripts/flat_timing.sh``): pass, setup
  +3.7 ps at SS (top into tile 6, ``dac_data[135]``), hold +3.0 ps at FF
  (inside tile 1), every net annotated, input delay seen at a tile 381.1 ps
  against its 400 ps budget and output delay 474.8 ps against 650 ps
  (runs/top19_flat_timing.txt); its self-test failed on its broken input;
- idle power: pass at 4.43% (12.203 mW muted over 275.291 mW at full load,
  TT); its self-test passed;
- the top's scan shift: all 52 chains shifted and passed in 1,976 s;
- the views: written, and the views check matched sign-off's worst setup and
  hold in all six sessions to 0.1 ps (runs/views_check.rst);
- floorplan check of the top: 27 passed; Vt mix: 123 SLVT of 24,957 cells
  (0.49%).

The clock specification's aims, about 50 ps of spread over the top's
registers and SRAM clock pins and every tile's register mean within 15 ps of
the top's, are still missed (runs/top_clock_tree.rst). They are the clock
specification's aims in the floorplan notes, and no sign-off check holds
them.
