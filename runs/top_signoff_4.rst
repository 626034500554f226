Top sign-off 4: one clean ``make signoff``
===========================================

``make signoff`` (``scripts/full_run.sh``) ran once as one command at commit
8d58914, from an empty build folder on a new machine, and rebuilt both levels
to GDS with every ECO stage, ran ``signoff run --record`` at each level, wrote
the hand-off views and ran the project's own checks on the final netlists.
The tile is run tile 7 and the top run top 17. The flow files are those of
runs tile 6 and top 14 but for one change: the clock tree stage now ties every
cell's supply pins before it marks the trunk and pad buffers do-not-touch.
Timing is at SS with 5% OCV unless a corner is named. The run's own summary
is in ``runs/full_run_1.txt``.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - beside it
   * - ``make tile-eco`` (tile from synthesis to its Vt swap, 8 threads)
     - 4,659 s
     - ``make vectors``
   * - ``make top-eco-vt`` (top from synthesis to its Vt swap, 12 threads)
     - 14,083 s
     - the tile's sign-off (-j 3, 2,283 s), its own checks, and ``--release``
   * - ``make signoff-top`` (-j 5)
     - 7,271 s
     - idle power (2,916 s), flat timing (2,083 s), the views (785 s), and their self-tests

Tile (run tile 7)
-----------------

``make tile-eco`` on 8 threads swapped the same 123 cells to SLVT as run
tile 6 (setup -12.87 ps before the swap, +6.56 ps after, in the stage's own
timing). ``signoff run signoff/dpd_tile.toml -j 3 --record`` gave::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +7.2 ps (SS, func), hold +0.4 ps (FF), 7.05 mW at TT, IR drop
0.083%, line and branch coverage 98.8% and 96.6%, and every mutant killed,
the figures of run tile 6. ``signoff run signoff/dpd_tile.toml -j 3
--release`` on the same database, beside the top's flow, gave::

    SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top (run top 17)
----------------

``make top-eco-vt`` on 12 threads gave the layout of run top 14 again: clock
tree groups between 548.9 and 567.4 ps in the tree stage's estimate, 4,005
hold buffers before routing, a global route without overflow, a detailed
route without violations (72 minutes), a first repair round on the routed
extraction with 311 slew repairs and 1,088 hold buffers (setup +40.8 ps and
hold +11.6 ps on its own extraction), a second round that counted 216 nets as
repaired with 13 buffers and routed 26 nets again, and no Vt swap.
``signoff run signoff/dpd_top.toml -j 5 --record`` gave::

    SIGNOFF OPEN dpd_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with setup +35.6 ps (SS, func), hold +8.6 ps (TT), 314.75 mW at TT and IR
drop 1.91%. Open:

- ``electrical``: 33 pins over the library's 320 ps slew at SS (worst
  ``wire11332/A``, 370.5 ps), 9 at TT and 4 at FF;
- ``clocks``: 25 of 3,863 register clock pins over 60 ps at TT (worst
  ``u_record.sram_write_data[196]$_DFFE_PP_/CLK``, 186.2 ps); port register
  skew passes at SS, TT and FF.

Flat timing (``scripts/flat_timing.sh``) passed with setup +5.4 ps at SS and
hold +3.0 ps at FF, idle power passed at 4.40% (12.102 mW muted over 275.201
mW), and the views and the top's floorplan checks passed. The top's scan
shift, Vt mix and the views check had not ended when the session closed.

Closing stage on run top 17 (run top 18)
----------------------------------------

Both open checks were read again on the extraction of ``8_eco_setup`` in a
session with the SS, TT and FF corners loaded, which counts exactly sign-off's
33 data pins and 25 clock pins.

The second repair round had counted 216 nets as repaired, but its
``repair_design`` times every net that it makes or changes on wire-load
models once a SPEF is loaded (``EST-0027 no estimated parasitics. Using wire
load models``), so the misses stayed. They are of three kinds:

- two-pin nets of the lower tiles' DAC data whose repeaters stand in the row
  channel and in the north strip, with the upper tile between them. The
  route goes round the tile, about 200 um for ``net11332`` (M5 up the tile's
  west edge, M4 along the north strip), and a larger driver gains little
  (``wire11332/A`` 370.5 ps with the BUFx10, 352.7 ps with a BUFx24);
- small drivers of long nets (BUFx2 repeaters, INVx2 on the column data, the
  DAC output buffers), where a larger driver brings the pin well under the
  limit on the same extracted wires (``_18430_/A2`` 361.9 ps with a BUFx2,
  261.9 ps with a BUFx12f);
- clock leaves whose driver stands far from its sinks:
  ``clkbuf_4_15__f_core_clk_north`` drives seven flops 60 to 136 um to its
  east (189.7 ps at SS, 186.2 ps at TT), two row-channel leaves of
  ``core_clk_channel`` reach registers over 158 and 145 um, and four more
  leaves of the north and south strips span 38 to 136 um.

``make top-eco-close`` (``flow/dpd_top/eco_close.tcl``) is a new stage
between ``8_eco_setup`` and the Vt swap. In each round it judges on the
extraction of the round before it, with the three corners loaded:

- each clock leaf with a pin over 52 ps at TT gets a BUFx12f at least, and its
  sinks are split into stretches of at most 50 um along the longer side. The
  first stretch keeps the driver, moved to its middle, and each further one
  gets a clone of the driver fed from the same net, so that every sink keeps
  its number of stages from the root;
- every net with a pin over 295 ps at any corner gets the weakest stronger
  driver of the same function and threshold voltage that brings every pin of
  the net and of the driver's inputs under 295 ps, timed on the same extracted
  wires, since a resize leaves them as routed;
- where no driver reaches 295 ps, a BUFx12f repeater goes halfway between the
  driver and the farthest load, moved out of every macro (the tile's west
  edge and the channels between tile columns, for the DAC nets);
- from the second round on, hold is repaired on the extraction;

and then the touched nets are routed again and extracted. The rounds stop
when the extraction shows no miss, when a round does not lower the count, or
after three rounds.

A first start of the stage, whose repeaters served only nets with a cell
driver, was stopped in its second round: after round 1 a tile output
(``gen_tile[1].u_tile/dac_data[10]``, 120 um of M3 up the west edge of tile
0 to its output buffer in the north strip) read 344.1 ps at ``wire8087/A``,
and no round could have mended it. Tile outputs now get a repeater too, a
round that finds nothing to change ends the rounds, and the stage was
started again from ``8_eco_setup`` (commit 238254f).

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - routing
     - after, on the round's own extraction
   * - start (``8_eco_setup``)
     -
     -
     - 33 pins over 320 ps (worst 370.5 ps), 25 clock pins over 60 ps at TT
       (worst 186.2 ps), setup +40.8 ps, hold +11.3 ps
   * - 1
     - 7 clock leaves with 9 new drivers; 146 drivers resized (110 BUFx2
       output and repeater buffers, 23 INVx2); 15 BUFx12f repeaters
     - 344 nets, 2,453 violations after the first pass, 0 after the fourth
     - 2 pins over 320 ps (worst 344.1 ps, ``wire8087/A``), no clock pin over
       60 ps at TT, setup +44.4 ps, hold -12.1 ps
   * - 2
     - 9 drivers resized, 2 repeaters on tile outputs (``net1055``,
       ``tile_cfg_rdata[92]``), 23 hold buffers
     - 65 nets, 586 violations after the first pass, 0 after the fourth
     - no pin over 320 ps, no clock pin over 60 ps at TT, setup +44.4 ps,
       hold +5.5 ps

The extraction after round 2 showed no miss, so the rounds ended there. The
Vt swap (``9_eco_vt``) then found no path within its 5 ps margin and swapped
nothing (setup +45.1 ps, hold +5.5 ps in its own timing). Round 1 ended 75
minutes after the stage started and round 2 58 minutes later, most of each
in detailed routing, which sweeps the whole die however few nets changed.

Sign-off of run top 18
~~~~~~~~~~~~~~~~~~~~~~

``scripts/full_run.sh --top`` at commit b689c57 ran ``signoff run
signoff/dpd_top.toml -j 5 --record`` on run top 18 beside its checks. We
stopped it after 47 minutes, once ``routing`` and ``lvs`` had failed, so drc
and mutants did not end and there is no verdict. What had ended:

.. list-table::
   :header-rows: 1

   * - check
     - run top 17
     - run top 18
   * - ``electrical``
     - open: 33 pins over 320 ps at SS (worst 370.5 ps), 9 at TT, 4 at FF
     - open: 1 pin at SS, ``place8892/Y`` 332.6 ps; none at TT or FF
   * - ``clocks``
     - open: 25 clock pins over 60 ps at TT (worst 186.2 ps)
     - all 16 items on the design pass; the check fails only because its
       pending row was still in place with nothing under it
   * - ``routing``
     - pass
     - fail: 25,571 Min_Area markers (22,173 on M2), 1,136 Corner_Spacing,
       8 more on M2 and M4
   * - ``lvs``
     - pass
     - fail: 5 wires of the database missing from the GDS, on M2
   * - slack, power, ir, equiv, gatesim, crossings and the rest that ended
     - pass
     - pass

Flat timing passed on run top 18 (setup +3.7 ps at SS, hold +3.0 ps at FF,
skew over all ``core_clk`` registers 123.3 ps at SS where run top 17 had
110.9 ps), and idle power passed at 4.43%.

The routing failure has one cause. ``extract_parasitics`` writes every net's
wire back in its own order and drops the min-area patches (RECT) that
detailed routing added. The closing stage extracted inside its working
session after each round and wrote its database after that, so
``8_eco_close`` came out with none of the 36,261 patches of
``8_eco_setup``. The earlier repair stages write their database before they
extract, and keep them. A session that read ``8_eco_setup.odb``, extracted
and wrote a DEF showed the same loss (36,261 patches before, none after).
The stage now writes a copy and extracts it in a session of its own, and a
session that did so kept all 36,261 patches and wrote the same SPEF as
before. The corrected stage has not been run.

The stage's own count after its last extraction showed no data pin over
320 ps, while a fresh session on the same database and SPEF reads 332.6 ps
at ``place8892/Y`` (a BUFx2 driving ``sym_data[0]`` of tiles 0 and 1), as
sign-off does. We have not found why the working session read it lower. The
next run must count the misses in a fresh session.

The closing stage is therefore not in the chain of ``make signoff``, which
builds run top 17's database again (``9_eco_vt`` on ``8_eco_setup``), and that
database stays the top's product. ``make top-eco-vt
TOP_ECO_VT_INPUT=8_eco_close`` runs the corrected stage before the Vt swap.
