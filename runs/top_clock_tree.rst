Top clock tree, built to its specification
==========================================

Run top 13 built the top's tree on the placement estimate and patched it after
routing. At SS its flat timing put the top's own registers between 296.9 and
521.8 ps and the SRAM clock pins between 373.9 and 577.9 ps, the tile means
spread over 92 ps, and hold failed at FF inside tile 2 behind a 145 ps trunk
wire. The tree builder had made one tree over every ungated register of the
top. Those registers sit in five places around the tile array, so the tree's
branch points fell over the tiles and its branches ended in long wires::

    [INFO CTS-0098] Clock net "core_clk_regs"
    [INFO CTS-0101]  Average sink wire length 464.93 um
    [INFO CTS-0102]  Path depth 10 - 11

Cause and fix
-------------

The specification is now in the floorplan notes (Clock tree), and the clock
tree stage builds it (``flow/dpd_top/pre_cts.tcl``, ``post_cts.tcl``, commit
16198f4).

* The registers are split into five regions, and the tree builder makes one
  tree under a root at each region's centroid, one behind the feeder gate and
  one for ``mon_clk``. Its own repair of long clock wires is left out. It had
  buffered the single-load nets behind the tile gates ahead of the trunks, and
  in one trial the tile means then came out about 55 ps later.
* One root buffer at the pin feeds the nine root gates and a second buffer,
  the head of the register trunks. Every region root, the feeder gate, each
  SRAM clock pin and each tile pin gets a chain of BUFx12f along a fixed path,
  at most 80 um apart. A tile's chain ends in a buffer below its pin, and the
  tile itself has one buffer at the pin (runs/tile_signoff_2.rst).
* Every group is balanced to the latest group's mean by BUFx2 pad stages.
  Late leaves in a region get a larger driver or skip their parent.
* Every clock net is marked do-not-touch, routes on M5 to M7, and the trunks
  carry a double-spacing rule. The clock balance after routing is gone.

Results of run top 14
---------------------

Run top 14 (commits 16198f4 and c7f579d, tile of run tile 6) was rebuilt from
synthesis. The figures below are at SS. The estimate and global-route columns
come from a short session of our own on the stage's database (mean arrival
without derates); the flat column is ``scripts/flat_timing.sh`` on the final
netlists, which times with the OCV derates.

.. list-table::
   :header-rows: 1

   * - figure
     - run top 13, flat
     - top 14, tree estimate
     - top 14, global route
     - top 14, routed (6_final)
     - top 14, flat (9_eco_vt)
   * - top's registers, min to max
     - 296.9 to 521.8 ps
     - group means 548.9 to 567.4 ps
     - 541.7 to 653.9 ps
     - 470.6 to 556.2 ps
     - 435.8 to 515.6 ps
   * - SRAM clock pins
     - 373.9 to 577.9 ps
     - 549.0 to 567.4 ps (means)
     - 549.1 to 567.6 ps
     - 475.4 to 512.8 ps
     - 441.1 to 476.6 ps
   * - tile register means
     - 311.2 to 403.7 ps
     - pins aimed at the top's mean
     - pins 281.0 to 301.8 ps
     - pins 238.4 to 278.3 ps
     - 487.4 to 524.7 ps (top mean 467.2)
   * - skew over all registers
     - 281.0 ps
     -
     -
     -
     - 110.9 ps
   * - flat setup, hold at FF
     - -1.8 ps, -6.7 ps
     -
     -
     -
     - +5.4 ps, +3.0 ps (FLAT TIMING PASS)

At global route 3,454 of the 3,620 top registers lay between 540 and 580 ps.
The rest were a few leaves: write index registers of the record in the south
band, a north-strip leaf of the record's write data, and the 21 registers of
the row channel, whose tree spans 320 um.

The aims are not met. The top's registers spread over 80 ps in the flat
timing (about 50 ps asked), and the tile means lie 20 to 57 ps after the top's
mean (within 15 ps asked). Once routed, the long trunks came out faster than
the estimate had them: the west and east regions 30 ps ahead of the south
band, and the tiles with the longest trunks ahead of the others. The trunks'
extraction gave about 14.4 ohm and 0.080 fF for each um (from the SPEF of
``6_final``, segments of 80 um), where the estimate on M5 takes 19.3 ohm and
0.172 fF. The double-spacing rule halves the coupling that the estimate counts.

Hold repair before routing needed 4,005 buffers for 1,413 endpoints, over the
stock allowance of 20% of the instances, so the stage allows 40%. Most are
scan shift paths between registers of different regions. Below the region
roots every pair of regions has about 400 ps of clock path apart, and the
5% derates take about 40 ps of hold from such a path. The repair round on the
routed extraction added 1,088 more, the second round none.

The sign-off of run top 14 ended with ``clocks`` open on the slew of 25 clock
pins at TT (up to 186 ps against 60 ps), all on one north-strip leaf of the
record's write data (the same figures in run top 17, runs/full_run_1.txt). Port register skew passes
at every corner.

Further attempts
----------------

Two further attempts went after the balance between the regions and between
the tiles and the top. Each was judged on the routed extraction of its own
``6_final`` with the same short session as above (mean arrival at SS without
derates). Neither went on to the repair rounds or to sign-off.

.. list-table::
   :header-rows: 1

   * - attempt
     - change to the clock tree stage
     - routed result (6_final, SS)
     - judgement
   * - run top 14
     - the specification as built (commits 16198f4, c7f579d)
     - top's registers 470.6 to 556.2 ps; region roots fed by trunks that
       came out faster than the estimate; tile pins 238.4 to 278.3 ps
     - the run that went on to repair and sign-off
   * - run top 15
     - the estimate of clock wires takes the trunks' extracted figures of
       run top 14 (``set_wire_rc -clock -resistance 1.44e-02
       -capacitance 8.0e-02``, about 14.4 ohm and 0.080 fF for each um, in
       place of M5's 19.3 ohm and 0.172 fF)
     - region means 518 ps (feeder), 524 (channel), 526 (east), 527
       (south), 529 (west) and 554.5 (north); top's registers 505.5 to
       601.4 ps (95.8 ps apart); tile pins 219.9 to 261.5 ps, which puts
       the tile means at about 490 to 531 ps against the top's 525 ps;
       every tile within 9 to 20 ps of its estimate; setup +68 ps and hold
       -11.9 ps in the flow's report of 6_final, before any repair round
     - the regions now agree within 11 ps but for the north strip, and the
       tiles lie on both sides of the top's mean, about 35 ps at most from
       it; the register spread did not shrink. The 24 ps step of a BUFx2
       pad stage is the remaining limit on the balance: a group can only
       land within half a step of its aim
   * - run top 16
     - run top 15's wire figures, and each group's last pad stage sized
       from BUFx2 to BUFx5 to land nearer its aim than a whole stage allows
     - none: the tree estimate balanced the groups at 483.8 to 496.2 ps,
       and the run was stopped in its first pass of detailed routing by a
       shutdown of the machine; its scripts were not committed and were
       lost with the machine's build folder
     - not judged

What limits the balance, as read from these runs:

* long trunks on the double-spacing rule come out faster than any fixed
  wire estimate of a whole clock net, since the leaves and the short nets
  carry the full coupling;
* a pad stage moves a group by about 24 ps at SS, so without sized pads a
  group lands up to 12 ps from its aim;
* the row channel's tree spans 320 um for 21 registers, and one north-strip
  leaf of the record's write data is slow (its pins also break the clock
  slew limit at TT);
* the OCV derates on the 400 ps of clock path that two regions do not share
  take about 40 ps of hold from each scan path between regions, which is why
  hold repair needs about 4,000 buffers before routing.

The clean rebuild that ``make signoff`` ran (run top 17, runs/full_run_1.txt) uses
run top 14's clock tree stage, with the supply pins of its trunk and pad
buffers tied in the clock tree stage itself.

Clock pin slew, run top 18
--------------------------

Run top 17's 25 clock pins over 60 ps at TT sat on seven leaves whose driver
stood far from its sinks: ``clkbuf_4_15__f_core_clk_north`` drove seven
flops 60 to 136 um to its east (186.2 ps at TT), and two row-channel leaves
of ``core_clk_channel`` reached registers over 158 and 145 um. The tree stage
sets no slew target for clock nets, and it still does not. The closing repair
stage (``flow/dpd_top/eco_close.tcl``, runs/top_signoff_4.rst) splits such a
leaf's sinks into stretches of at most 50 um, each with a copy of the driver
fed from the same net, so every sink keeps its number of stages from the
root. It made nine such copies on seven leaves, the hold repair of its second
round then added 23 buffers. In the sign-off run on run top 18, ``clocks``
passed all 16 of its items on the design (clock pin slew at TT, port register
skew at SS, TT and FF, and the tree in both modes) and failed only on its
pending row, which was still in place with nothing under it. Run top 18's
database lost its min-area patches in the same stage and is not the product,
so the row stands for run top 17's database. The aims of the clock specification (about
50 ps of spread over the top's registers and SRAM clock pins, tile means
within 15 ps of the top's mean) are not met.

Clock pin slew, run top 19
--------------------------

Run top 19 ran the corrected closing stage on run top 17's routed top
(runs/top_signoff_5.rst). It split the same seven leaves with the same nine
driver copies as run top 18 and kept every min-area patch. A fresh
three-corner session on its final database counted no register or SRAM clock
pin over 52 ps at TT, and sign-off's ``clocks`` check passed all 16 items.
The flat timing of run top 19 (runs/top19_flat_timing.txt) puts the top's
registers between 423.3 and 521.4 ps at SS (mean 469.1 ps), the SRAM clock
pins between 441.1 and 476.8 ps, and the tile means between 487.4 and
524.6 ps, 35.3 ps after the top's mean on average. The aims of the clock
specification, about 50 ps of spread over the top's registers and SRAM
clock pins and the tile means within 15 ps of the top's mean, are still
not met (98.1 ps and up to 55.5 ps).

Attempt 3, run top 22: the balance on routed figures
-----------------------------------------------------

Run top 22 is a trial of the clock tree stage on the placed top of run top 21,
the top of the clean ``make signoff`` at commit 50db116 (runs/full_run_4.txt),
whose clock tree stage is run top 14's. It is run outside the product flow by
``flow/dpd_top/clock_trial/run.sh``: the stage's ``post_cts.tcl`` with
``flow/dpd_top/clock_trial/attempt3.patch`` applied. Every figure below comes
from ``flow/dpd_top/clock_trial/judge.tcl``: arrivals of the rising edge at
SS without the OCV derates, tile means taken as the tile's pin plus its
insertion delay. The judge's files are in runs/clock_trial/.

What run top 21 shows
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - top 21, estimate (4_cts)
     - top 21, global route of the clock nets
     - top 21, routed (6_final with its SPEF)
   * - group means (regions, feeder, tiles, SRAMs)
     - 522.8 to 553.1 ps
     - 522.4 to 574.6 ps
     - 452.8 to 534.8 ps
   * - top's registers and SRAM clock pins
     - 510.9 to 606.7 ps (95.8 ps)
     - 516.7 to 620.3 ps (103.6 ps)
     - 448.2 to 529.7 ps (81.5 ps; 1st to 99th percentile 53.9 ps)
   * - tile means after the top's register mean
     - +5.1 to +22.6 ps
     - +3.0 to +21.1 ps
     - +15.8 to +53.7 ps

Three causes, read on these figures:

* The stage balances with the late derate of 5% on the top's paths and adds
  the tile's insertion delay (the midpoint of the slow view's clock tree
  paths, 269.7 ps) without it. On its own estimate the tiles lie -8.2 to
  +10.2 ps from the top's mean with derates and +5.1 to +22.6 ps without.
  The midpoint itself is right: ``tile_mean.tcl`` puts the tile's register
  mean at SS on its extraction at 270.1 ps (4,238 registers, 261.7 to
  289.8 ps).
* Routing makes every group faster than the estimate on M5, by different
  amounts: the west and east region trunks by 76.6 and 72.2 ps, the south
  band by 42.9 ps, the SRAM trunks by 51.9 to 77.4 ps and the tile trunks by
  only 17.9 to 46.6 ps. A balance on the estimate therefore leaves the tiles
  late once routed.
* The south tree has late leaves: on the estimate the record's write index
  registers on leaves 165 to 168 lie 30 to 50 ps after the region's mean,
  and one register of the other side, ``gen_side[1].write_index[9]``, hangs
  72.8 ps late on a leaf across the band. The gate enable registers, which
  join the nearest south leaf, make two leaves later still.

Changes in the trial
~~~~~~~~~~~~~~~~~~~~

* The balance is timed without derates, with the tile's measured register
  mean (``TRIAL_TILE_MEAN=270.1``).
* Each group's estimate is corrected by its routed-minus-estimate difference
  in run top 21 (``flow/dpd_top/clock_trial/offsets_top21.txt``, written by
  ``run.sh offsets``), so that groups are balanced on their routed figures.
* A leaf more than 10 ps late tries the five nearest nets of its region's
  tree that drive no register as its input, and keeps the one that lands it
  nearest the mean as long as no leaf below the old or new net ends farther
  from it; a register more than 15 ps after its region's and its leaf's mean
  moves to the nearest other leaf if that lands it nearer. This runs after
  the leaf trim and again after the gate enable registers join their leaves.
* Fine landing: the pad step is 23 to 24 ps, so each group's last pad is
  resized (BUFx3 to BUFx6f move a group by -3.7 to -8.4 ps, measured on the
  feeder group) or one more pad is added, whichever lands nearest.

The correction holds only if a group's routed-minus-estimate difference does
not move when the tree changes. At global route, where both trees were
judged, each group's difference to the estimate moved by at most 3.5 ps
between run top 21 and run top 22 (the SRAM and register groups by +0.7 to
+3.5 ps, the tiles by -2.8 to 0.0 ps).

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - top 22, the stage's own balance (corrected estimate)
     - top 22, estimate plus top 21's routed difference
     - top 22, global route plus top 21's routed difference
   * - group means
     - 497.1 to 504.1 ps
     - 496.8 to 503.8 ps
     - 496.4 to 507.2 ps
   * - tile means from the top's register mean
     - -3.7 to +3.3 ps (register mean weighted by count)
     - -4.0 to +2.9 ps
     - -6.1 to +0.6 ps
   * - top's registers and SRAM clock pins
     -
     - 474.6 to 524.4 ps (49.9 ps)
     - 470.6 to 546.5 ps (76.0 ps)

Hold repair before routing inserted 4,040 buffers (run top 21: 4,005). On
the two inferred columns the tiles meet their aim, and the spread comes to
about 50 ps on the estimate and 76 ps on the global route, where the channel
tree (21 registers over 320 um) and one north-strip leaf spread wider. The
re-fed south leaves 165 and 166 land 8 and 35 ps early: no net near them
lands them nearer, and the rule takes an early leaf for a later one.

The columns above add run top 21's routed differences to the trial's own
figures; the routed judgement follows.

Run top 22 routed
~~~~~~~~~~~~~~~~~

The clean ``make signoff`` at commit 3a7faff (run top 23,
``runs/full_run_5.txt``) placed the top again on a new machine. Its routed
``6_final`` gives a judge file identical to run top 21's
(``runs/clock_trial/top21_routed.txt``), so the placement and the product's
tree came out unchanged. Run top 22's clock tree stage ran again on that
placement (``run.sh cts``, 4 threads, 24.6 min) and its judge file is
identical to ``runs/clock_trial/top22_est.txt``. Its global and detailed
route (``run.sh route``, 8 threads) ended with no violation, and
``extract.tcl`` extracted it. The judge on ``5_2_route.odb``
with that extraction is ``runs/clock_trial/top22_routed.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - top 21, routed (6_final)
     - top 22, inferred (estimate plus top 21's routed difference)
     - top 22, routed (5_2_route with its extraction)
   * - group means (regions, feeder, tiles, SRAMs)
     - 452.8 to 534.8 ps
     - 496.8 to 503.8 ps
     - 495.7 to 504.0 ps
   * - top's registers and SRAM clock pins
     - 448.2 to 529.7 ps (81.5 ps; 1st to 99th percentile 53.9 ps)
     - 474.6 to 524.4 ps (49.9 ps)
     - 470.4 to 527.9 ps (57.5 ps; 1st to 99th percentile 37.6 ps)
   * - tile means after the top's register mean
     - +15.8 to +53.7 ps
     - -4.0 to +2.9 ps
     - -5.6 to +2.7 ps

* Every tile's register mean lies within 5.6 ps of the top's register mean
  (aim: 15 ps).
* The spread over the top's registers and SRAM clock pins is 57.5 ps, 7.5 ps
  over the aim of about 50 ps; between the 1st and 99th percentile it is
  37.6 ps. The earliest registers are in the south region, 32.0 ps before
  its mean (25.6 ps on the estimate, where the re-fed south leaves landed
  early), and the latest in the north strip, 30.3 ps after its mean. Which
  leaves hold them was not read out.
* Each group's routed-minus-estimate difference moved by -3.8 to +2.4 ps
  from run top 21's, so the correction that the trial rests on held.

First repair round on run top 22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's fill and final stages and its first repair round
(``flow/dpd_top/eco.tcl``) ran on run top 22 (``run.sh eco``, 8 threads),
to see what the tree changes downstream. Run top 23 is the product's tree
through the same stages (12 threads). Figures from each ``7_eco`` log
(lines in ``runs/clock_trial/top22_top23_eco.txt``): the
worst slack over the SS and FF corners that the round loads, with the OCV
derates, and the pins over the slew limit that it reports:

.. list-table::
   :header-rows: 1

   * - figure
     - top 23 (product's tree)
     - top 22 (trial tree)
   * - setup before the round (6_final)
     - +24.6 ps
     - +40.6 ps
   * - hold before the round
     - -15.3 ps on 945 endpoints
     - -7.9 ps on 796 endpoints
   * - pins over the 320 ps slew limit before the round
     - 120
     - 117
   * - buffers inserted for slew / for hold
     - 43 / 1,088
     - 36 / 849
   * - nets routed again
     - 2,353
     - 1,880
   * - setup after the round (its own extraction)
     - +40.8 ps
     - +57.2 ps
   * - hold after the round
     - +11.6 ps
     - +10.4 ps
   * - pins over the slew limit after the round
     - 36 (worst 391.8 ps)
     - 39 (worst 419.1 ps)

With the balanced tree the round starts with 16.0 ps more setup slack and
7.5 ps less hold miss, and needs 239 fewer hold buffers. The slew misses
left after the round are of the same kinds in both: output port buffers (18
in the trial, 14 in the product), buffers on long wires (11 and 15) and pins
of synthesized cells (10 and 7). In the product the later rounds and the
threshold-voltage stage repair them.

The trial has not run the second and closing repair rounds, the
threshold-voltage stage or the sign-off, so the ``clocks`` check (the port
registers' window) and the rest are not known for it.

The stage carries attempt 3 (run top 24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On branch ``clock-fold`` (commit f60aa95) the clock tree stage
(``flow/dpd_top/post_cts.tcl``) carries attempt 3 itself, with its two
measured inputs committed and passed by ``top.mk``:

* the tile's register mean, 270.1 ps (``TOP_CLOCK_TILE_MEAN``); the stage
  stops if it lies more than 10 ps from the tile slow view's midpoint
  (269.7 ps), since the tile would then have changed since it was measured;
* each group's routed-minus-estimate offset
  (``flow/dpd_top/clock_offsets.txt``), written by ``run.sh offsets`` from
  ``top22_routed.txt`` and ``top22_est.txt``; they differ from
  ``offsets_top21.txt`` by -3.8 to +2.4 ps. A missing file, a missing group
  or an unparsed line stops the stage. ``run.sh offsets`` was run once on a
  routed judge file with the sram0 line removed, and failed with ``no
  routed figure for sram0``, as it must. The stage itself, run on run top
  23's placement (``run.sh cts``, branch head bddfe1e), stopped with
  FLW-0927 when given a tile mean of 290 ps (20.3 ps from the midpoint),
  and with FLW-0939 on an offsets file whose second line reads ``sram1
  oops``. The missing-group stop (FLW-0940) was not tried.

Run top 24 is the product's flow of that commit (``make top-grt`` and on,
12 threads) in a build folder seeded with run top 23's synthesis, floorplan
and placement, which their content stamps kept. It ran beside the clean
``make signoff``. The clock tree stage took 20.1 min and inserted 4,089
hold buffers before routing (run top 22: 4,040); the global route inserted
95 more; the detailed route took 46.4 min (peak 20.9 GB) and ended with no
violation. The judge on ``6_final`` with its SPEF is
``runs/clock_trial/top24_routed.txt``, with the 40 earliest and latest pins;
the stage's balance lines are in ``top24_cts.txt``.

* Tile means -5.5 to +4.0 ps from the top's register mean (aim 15 ps).
* Spread over the top's registers and SRAM clock pins 60.7 ps (470.4 to
  531.1 ps), 36.5 ps from the 1st to the 99th percentile; group means 499.8
  to 503.7 ps for the regions and the feeder, SRAM pins 499.2 to 505.0 ps.
* The early end is 13 south registers at 470.4 to 472.9 ps on leaves 165
  and 166. These are the leaves that the late-leaf step fed anew from +52.8
  and +37.6 ps after their region's mean, and which landed 7.7 and 34.6 ps
  before it on the estimate (``top24_cts.txt``), as run top 22 had shown.
  The step takes an early landing for a late one when it is nearer, and
  nothing afterwards corrects an early leaf. The next 27 earliest
  registers, at 480.1 to 481.9 ps, are on south leaves 45 to 47, which were
  20 to 23 ps early on the estimate already.
* The late end is six north-strip registers on leaf ``clknet_4_15`` (525.6
  to 531.1 ps) and the channel leaf ``clknet_1_1_0`` (up to 527.7 ps).

Its first repair round was killed by the kernel for want of memory beside
the clean run's sign-off, as planned: it had been given the kernel's first
choice for that kill.

Attempt 4: early leaves padded (run top 25)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause as above: nothing lifts a leaf that lands early. Commit 7959cda (branch
``clock-fold``) adds one step after the second look at late leaves: a leaf
more than 12 ps before its region's mean gets a pad stage in front of its
driver, of the size among BUFx2, BUFx3 and BUFx4 that lands it nearest the
mean, and keeps it only if that is nearer. Everything else is as in run
top 24. On the estimate it padded 28 south leaves and 2 north leaves, from
-12.0 to -27.6 ps to -2.5 to +4.0 ps of their region's mean
(``top25_cts.txt``); leaves 165 and 166 took a BUFx4 each (-24.3 to +2.2 ps
and -27.6 to -0.9 ps).

The clock tree stage took 25.0 min (4,100 hold buffers), the global route
10.5 min (100 hold buffers) and the detailed route 34.6 min (peak 21.1 GB),
with no violation. Judge on ``6_final`` with its SPEF
(``runs/clock_trial/top25_routed.txt``, 15 earliest and latest pins), at SS
without derates:

.. list-table::
   :header-rows: 1

   * - figure
     - top 21 (product's tree)
     - top 22 (attempt 3, trial)
     - top 24 (attempt 3 in the stage)
     - top 25 (attempt 4)
   * - spread over the top's registers and SRAM clock pins
     - 81.5 ps
     - 57.5 ps
     - 60.7 ps
     - 51.1 ps (482.9 to 534.0)
   * - 1st to 99th percentile
     - 53.9 ps
     - 37.6 ps
     - 36.5 ps
     - 26.5 ps
   * - tile means from the top's register mean
     - +15.8 to +53.7 ps
     - -5.6 to +2.7 ps
     - -5.5 to +4.0 ps
     - -5.0 to +4.4 ps
   * - group means, regions and feeder
     - 452.8 to 534.8 ps (all groups)
     - 496.4 to 502.7 ps
     - 499.8 to 503.7 ps
     - 499.2 to 503.5 ps

* The tile aim (15 ps) is met with 10.6 ps to spare. The spread is 51.1 ps
  against about 50 ps.
* Its ends are now single leaves whose registers spread along one wire.
  The channel leaf ``clknet_1_1_0`` alone spans 482.9 to 523.5 ps: its
  registers lie along the channel between the tile rows (the channel tree
  has 21 registers over about 320 um). The north leaf ``clknet_4_15`` holds
  the latest six registers (528.6 to 534.0 ps); on the estimate the north
  region's latest registers were 21.8 ps after its mean, and the late-leaf
  step moved no north leaf. Which of its rules refused this leaf was not
  read out.
* Run top 25's own routed offsets differ from ``clock_offsets.txt`` by -1.9
  to +4.5 ps, so the correction holds across the change.

Repair rounds on run top 25
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run top 25 went on through the product's first and second repair rounds
(``make top-eco``, ``make top-eco-setup`` on the branch). Lines of both logs,
beside run top 23's, are in ``runs/clock_trial/top25_top23_eco.txt``. The
worst slack is over the SS and FF corners that each round loads, with the
OCV derates:

.. list-table::
   :header-rows: 1

   * - figure
     - top 23 (main's tree)
     - top 25 (attempt 4)
   * - setup before the first round (6_final)
     - +24.6 ps
     - +46.9 ps
   * - hold before the first round
     - -15.3 ps on 945 endpoints
     - -7.9 ps on 874 endpoints
   * - hold buffers of the first round
     - 1,088
     - 962
   * - nets routed again by the first round
     - 2,353
     - 2,108
   * - setup and hold after the first round
     - +40.8 / +11.6 ps
     - +69.2 / +11.0 ps
   * - setup and hold after the second round
     - +40.9 / +11.6 ps
     - +69.2 / +11.1 ps
   * - pins over the slew limit after the second round
     - 33 (worst 370.5 ps)
     - 38 (worst 480.0 ps, ``wire7842/A``)

The balanced tree leaves 28.3 ps more setup slack after both rounds and
needs 126 fewer hold buffers. The slew misses that remain are on 17
long-wire buffers, 12 output port buffers, 3 placement buffers and 6
synthesized cells, the kinds that the closing rounds repair in main's flow;
the worst is 109.5 ps larger than run top 23's.

The closing rounds (``make top-eco-close``) stopped in their first round::

  [INFO FLW-0986] ECO close: net dac7_data[99], output2841 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, 315.7 -> 210.8 ps
  [ERROR FLW-0991] ECO close: no repeater found on net dac7_valid after insert_buffer

The only load of ``dac7_valid`` is its output port, and its port buffer
(``output2843``, BUFx2) stands 129 um from the port. No stronger size of the buffer
meets the aim, so the stage inserts a repeater, and then looks for it as the
new driver of the net's input pins, of which this net has none. The stage
now also looks behind the net's output ports (``eco_close.tcl`` on the
branch, bddfe1e). Run again from the saved ``8_eco_setup``, the round placed
the repeater::

  [INFO FLW-0987] ECO close: net dac7_valid, 655.5 ps with its driver BUFx2_ASAP7_75t_L, farthest load 129.2 um away: repeater eco_close_rep_217231 at (436.8, 250.4) um

main's ``eco_close.tcl`` has the same fault; no run of main's flow has met
a port-only net that needed a repeater. The closing rounds, the Vt stage
and the sign-off of run top 25 had not finished when this record was
written.

Review of the stage on the branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The branch's changes to the stage were read once more against the clock
specification, without running anything. The findings stand open on the
branch, since every change to ``post_cts.tcl`` or to the stage's inputs
restarts the top from its clock tree:

* The fine landing keeps a group's change without judging whether it landed
  nearer. In run top 25, tile 2 went from 4.7 ps before the target to 4.6 ps
  after it, and the channel from 3.6 to 4.0 ps away. The second pass
  changed no group, although four were 4.0 to 4.6 ps away, because no size
  landed them nearer; the floorplan notes say it resizes every group more
  than 3 ps away.
* The late-leaf step's guard counts the moved leaf itself among the leaves
  that must not end farther from the mean, so a move can push another leaf
  of the new net farther away than the specification allows. The far-sink
  step judges only the target leaf.
* The tile-mean guard allows 10 ps between the committed register mean and
  the view's midpoint, against a 15 ps aim. A tile rebuilt 9 ps later would
  pass the guard and land its tiles about 10 ps late.
* A leaf fed anew can leave its old parent buffer with no load (not checked
  on a database). The early-leaf pad is placed one fixed step above its
  leaf's driver and sized before legalization, and is not checked against
  the core edge or a macro's keep-out.
* The offsets file is not checked for duplicate or unknown groups or for
  values out of range, and a missing group stops the stage only at the
  balance.
* The stage's messages FLW-0951 to FLW-0955 repeat numbers that
  ``flow/dpd_top/eco_route.tcl`` uses, so a search of a whole make log by
  number also finds the repair rounds' lines (``top25_cts.txt`` keeps the
  stage's own, those with ``post-CTS``).
* The early-leaf step inserts its pad with the same nine lines as the
  leaf trim's early pad; one procedure should serve both.
* ``run.sh offsets`` wrote a partial file when it failed. This is fixed on
  the branch (33b2dc4), which is not a stage input: run on a judge file
  without sram0 it failed and left the old file unchanged, and on the run
  top 22 files it wrote the committed file byte for byte.

Attempt 5: the review's findings fixed (run top 26)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This run's machine was new. Its build cache was empty, and branch
``clock-fold`` was gone with the old machine, the only place that held it.
The stage was written again from ``attempt3.patch``, from the records above and
from the review's findings. Main carried the result as one patch,
``flow/dpd_top/clock_trial/clock_fold.patch``, generated by ``git diff``
from main at c27f5cd to the branch head (79c273d), until the patch was
applied (see "Taken into main" below); the patch file and
``attempt3.patch`` are in the history of main, not in its tree.

What the patch changes:

.. list-table::
   :header-rows: 1

   * - finding of the review
     - in attempt 5
     - run top 26
   * - The fine landing keeps a change without judging it.
     - Each group's choices are ranked by the shift of each size, measured
       once on one group. The three ranked nearest are tried on the group and
       measured, and the group keeps the nearest only if it is nearer than
       before. After legalization, a change that no longer leaves its group
       nearer is undone (FLW-1111). The second pass is gone.
     - 15 groups changed, none undone. Group means 495.8 to 501.1 ps on the
       corrected estimate (run top 25: 496.0 to 504.9 ps).
   * - The late-leaf guard counts the moved leaf; the far-register step
       judges only the target leaf.
     - The guard judges the other leaves below the old and the new net; the
       moved leaf is judged by its own landing. The far-register step judges
       both leaves.
     - The same 14 late leaves were fed anew as in run top 25. The one
       register that run top 25 moved was refused.
   * - The tile-mean guard allows 10 ps.
     - The mean (270.1 ps) is committed with the view midpoint that it was
       measured beside (269.7 ps). The view that the stage reads must lie
       within 1 ps of that midpoint.
     - The rebuilt tile's view: 269.7 ps.
   * - A leaf fed anew can leave its parent buffer without a load.
     - A leaf whose parent net feeds nothing else stays where it is
       (FLW-1109).
     - No such leaf.
   * - The early pad is placed one fixed step above its leaf's driver and
       sized before legalization. It is not checked against the core edge or
       the macros.
     - The pad is placed on the driver, which lies inside the core and clear
       of the macros. After legalization each padded leaf is judged again,
       and a pad that no longer brings its leaf nearer is taken out
       (FLW-1110). Every pad must stand within 10 um of where the stage
       placed it (FLW-1122).
     - 28 leaves padded: −6.4 to +1.9 ps from their region's mean after
       legalization; none taken out. Every pad within 0.8 um of its place.
   * - The offsets file is not checked for repeated or unknown groups or for
       range. A missing group stops the stage only at the balance.
     - ``flow/dpd_top/clock_inputs.tcl`` checks both inputs before the stage
       changes anything. ``make top-clock-inputs-selftest`` (in CI on the
       branch) must refuse 12 bad inputs: a missing or broken view, a
       missing offsets file, an unparsed line, a missing group, a repeated
       group, an unknown group, two values out of range, a view midpoint
       1.5 ps off, a tile mean 20 ps off, and a mean that is not a number.
     - The self-test passed: each bad input was refused with its reason, and
       the committed inputs passed.
   * - FLW-0951 to FLW-0955 repeat the repair rounds' numbers.
     - The stage's own messages are FLW-1101 to FLW-1122, which no other
       file uses.
     - —
   * - The early pad repeats the trim's insertion code.
     - One procedure (``pad_leaf``, through the stage's ``add_buffer``)
       inserts both. Trim and early pads are now kept from repair like every
       buffer that the stage adds, and the trunk rule covers their output
       nets. The slow view's clock tree paths are read by one procedure for
       the stage and the judge.
     - ``duplicates --change`` on the branch: none.

The patch also carries:

* the closing rounds' FLW-0991 fix;
* the offsets from run top 25's own routed extraction
  (``top25_routed.txt`` minus ``top25_est.txt``, written by ``run.sh
  offsets``, which now writes its file whole or not at all);
* ``TOP_CLOCK_TILE_MEAN``, ``TOP_CLOCK_TILE_MIDPOINT`` and
  ``TOP_CLOCK_OFFSETS`` in top.mk, all three in the clock tree stage's
  stamp;
* the floorplan notes' clock tree section.

The first start of the stage stopped at its end on the new pad check
(FLW-1122: ``sram7_pad_10 11.9 um`` and three more). That check had measured
each pad's distance to the pin that it feeds. The balance, however, lays a
group's pads 1 um apart away from the head of its branch, so the eleventh pad
of a chain stands about 12 um from its load by design. The check now measures
how far legalization moved each pad (commit 79c273d). The second start's stage
lines equal the first start's up to the check.

Run top 26 is the branch at 79c273d, built from an empty build folder on this
machine.

* The tile was rebuilt first (run tile 11, commit c27f5cd, whose tile inputs
  the branch does not change), together with the tile lane of ``make
  signoff``, run by hand with the same commands:
  ``SIGNOFF PASS dpd_tile: 27 passed``, ``lock`` compared. runs/signoff.csv
  was left unchanged by ``--record``. The tile's checks gave 11 passed,
  0 failed.
* The top then ran ``make top-eco-vt`` (12 threads):
  * The clock tree stage took 22.8 minutes and inserted 4,102 hold buffers
    (run top 25: 4,100).
  * The global route took 11.6 minutes and inserted 93 hold buffers.
  * The detailed route took 37.6 minutes (peak 21.3 GB) and ended with no
    violation.

Stage lines: ``runs/clock_trial/top26_cts.txt``. Judge files:
``top26_est.txt`` and ``top26_routed.txt``, the latter with the 15 earliest and
latest pins. Judged on ``6_final`` with its SPEF, at SS without derates:

.. list-table::
   :header-rows: 1

   * - figure
     - top 21 (main's tree)
     - top 25 (attempt 4)
     - top 26 (attempt 5)
   * - spread over the top's registers and SRAM clock pins
     - 81.5 ps
     - 51.1 ps
     - **47.6 ps** (476.2 to 523.8)
   * - 1st to 99th percentile
     - 53.9 ps
     - 26.5 ps
     - 31.8 ps
   * - tile means from the top's register mean
     - +15.8 to +53.7 ps
     - −5.0 to +4.4 ps
     - **−2.7 to +0.9 ps**
   * - group means, regions and feeder
     - 452.8 to 534.8 ps (all groups)
     - 499.2 to 503.5 ps
     - 494.9 to 500.1 ps
   * - SRAM clock pins
     - (in the row above)
     - 498.2 to 504.2 ps
     - 495.8 to 500.2 ps

* Both aims of the clock specification are met on the routed extraction:
  47.6 ps of spread against about 50 ps, and tile means within 2.7 ps against
  15 ps.
* The early end is seven south registers on leaf 165 (476.2 to 477.5 ps),
  24 ps before the south mean. The late-leaf step had fed this leaf anew,
  from +52.8 to −7.7 ps on the estimate. After the second look it stood
  within 12 ps of the mean, so the early-leaf step left it, and routing then
  made it early. The late end is the north leaf ``clknet_4_15`` (up to
  523.8 ps), as in run top 25, and the south leaf 100 (518.0 to 519.4 ps).
* Run top 26's own routed offsets differ from the committed ones by −3.3 to
  +1.0 ps, so the correction is close to its fixed point.

Run top 26 then went through the product's first two repair rounds. Lines of
both logs are in ``runs/clock_trial/top26_eco.txt``. As above, the worst slack
is over the SS and FF corners with the OCV derates:

.. list-table::
   :header-rows: 1

   * - figure
     - top 23 (main's tree)
     - top 25 (attempt 4)
     - top 26 (attempt 5)
   * - setup before the first round (6_final)
     - +24.6 ps
     - +46.9 ps
     - +61.3 ps
   * - hold before the first round
     - −15.3 ps on 945 endpoints
     - −7.9 ps on 874 endpoints
     - −11.0 ps on 885 endpoints
   * - hold buffers of the first round
     - 1,088
     - 962
     - 986
   * - setup and hold after the first round
     - +40.8 / +11.6 ps
     - +69.2 / +11.0 ps
     - +66.7 / +8.2 ps
   * - setup and hold after the second round
     - +40.9 / +11.6 ps
     - +69.2 / +11.1 ps
     - +65.1 / +10.1 ps
   * - pins over the slew limit after the second round
     - 33 (worst 370.5 ps)
     - 38 (worst 480.0 ps)
     - 39 (worst 507.0 ps)

The closing rounds' first count (FLW-0981) also reads 25 clock pins over the
TT clock slew limit (worst 183.1 ps). They lie on the leaves at the spread's
ends: the two channel leaves, south leaves 165 and 143, and north leaves
``clknet_4_15`` and ``clknet_4_12``. The closing rounds split these leaves, as
they do in main's flow, so the routed judge above is the tree before that
split. The tree that sign-off reads is the one after the closing rounds.

The closing rounds took 75 minutes (main's, in run top 19: 111 minutes).

* Round 1 sized 170 drivers, placed 12 repeaters and split the six clock
  leaves above.
* Round 2 began with 2 data pins over the limit and no clock pin. It sized 15
  drivers, placed 1 repeater and inserted 23 hold buffers.
* The stage's last count read no pin over a limit, setup +47.8 ps and hold
  +3.4 ps.

The Vt stage, in a session of its own, found three more data nets over 305 ps
(up to 329.6 ps), the kind of under-read of the closing stage that the
floorplan notes describe. It swapped their drivers to SLVT, after which the
worst of them was 302.3 ps. Setup stayed at +47.85 ps and hold at +3.45 ps
(run top 23: +45.1 / +5.5 ps at sign-off). The lines are in ``top26_eco.txt``.

Taken into main
~~~~~~~~~~~~~~~

Main's clock tree stage now carries attempt 5: the patch was applied to main
with ``git apply`` and the applied files were compared, file by file, with
those of branch commit 79c273d, where run top 26 ran; they are equal. Before
that, main's flow was the one that the clean ``make signoff`` at 3a7faff
signed off (runs tile 10 and top 23). The tile is unchanged by the stage.
Run top 26 ran in its own clone and went on from its last finished stage by
the content stamps:

1. its closing rounds and Vt stage (``make top-eco-vt``): finished, as above;
2. the top lane of ``make signoff`` (``scripts/full_run.sh --top``, on the
   finished ``9_eco_vt``): the top's sign-off, flat timing, idle power, scan
   shift, the views, the views check, Vt mix and the floorplan check. Its
   output is in ``runs/signoff_tile11_top26.txt``.

   * ``SIGNOFF PASS dpd_top: 29 passed``, ``lock`` compared. Setup
     +47.8 ps, hold +3.4 ps; port registers within 20.4 ps of the mean at SS
     (44.4 ps allowed; run top 23: 37.8 ps). IR drop 1.86% and 1.91%.
   * The figures that ``--record`` wrote differ from the earlier flow's
     recorded ones (runs top 19 and 23) in five: setup slack 47.849 against
     45.118 ps, hold slack 3.445 against 5.501 ps, cell area 3,403.54 against
     3,395.65 um2, power 314.898 against 314.845 mW, and wire length 787,497
     against 787,257 um. runs/signoff.csv now holds run top 26's figures.
   * Flat timing across both levels passed (``top26_flat_timing.txt``). At
     SS, setup +9.4 ps (run top 19: +3.7 ps). Tile register means lie 0.0 to
     4.0 ps after the top's register mean, with the derates on, and the top's
     registers span 471.7 to 514.3 ps. Worst hold is +3.0 ps at FF, inside a
     tile, as in run top 19.
   * Idle power 4.44%. The views, Vt mix and the floorplan check passed, and
     so did the self-tests, each of which must fail on a broken input.
     Scan shift at the top and the views check passed as well. The two
     lanes gave 11 and 15 passed, 0 failed.
3. ``git apply`` of the patch on main (commit 3069168), with the figures of
   that run in the README's target table and runs/signoff.csv;
4. ``make signoff`` at 3069168 in a clone with a copy of run top 26's build
   folder: every build stage kept by its content stamp, the sign-off at both
   levels and every check run again, SIGNOFF PASS for ``dpd_tile`` (27
   passed) and ``dpd_top`` (29 passed), 24 passed, 0 failed, with the same
   figures and runs/signoff.csv unchanged (``runs/full_run_7.txt``).

The clock specification asks that hold repair then fit the stock buffer
allowance. Run top 26's stage inserted 4,102 hold buffers for 1,475
endpoints before routing (run top 14's tree: 4,005), with the 40% allowance
that the stage has carried since run top 14. Run top 26b is the same stage
on run top 26's placement with the tool's stock 20% instead, in a clone of
31554bd with that one line changed, on 4 threads
(``runs/clock_trial/top26_hold20.txt``). It inserted the same 4,102 buffers,
ended at the same worst hold slack on the estimate (+10.0 ps at the end of
the repair against its 10 ps margin, +9.55 ps after legalization), and
its placer reported the same displacement and wire length, with no warning
of a buffer limit. So hold repair with the balanced tree fits the stock
allowance. The stage keeps its 40% for now, because any change to the file
restarts the top from its clock tree; run top 26b was not routed. The first repair round on the routed top, which
runs with the tool's own allowance, inserted 986 (run top 23: 1,088).

On a new machine ``make signoff`` rebuilds both levels with this flow. On
this machine that takes about 7.5 hours: the tile 55 minutes; the top
through its second repair round about 2 h 45 min; the closing rounds and the
Vt stage 80 minutes; the top lane about 1.5 hours.
