Top 28: detailed route stuck at the upper tiles' south edge
===========================================================

Run top 28 laid out the top from commit 19941ec on the views of run tile 13,
the tile from the RTL change of 7ab4c7f. Synthesis, floorplan, placement, the
clock tree stage and global route went through. Global route left no
overflow. The clock tree stage accepted the new tile inputs (269.4 ps mean
beside a 265.8 ps view midpoint) and balanced the groups at 525.9 to
531.9 ps (runs/clock_trial/top28_cts.txt).

Detailed route did not converge. The tool's own lines::

    [INFO DRT-0199]   Number of violations = 5335.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 256.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 94.      (iterations 4 to 16)
    [INFO DRT-0199]   Number of violations = 113.     (iterations 19 to 22)

The run was stopped in iteration 23. Of the 113 markers of iteration 20, 110
are on M5 and involve ``VSS`` or ``VDD``, and every one lies between y =
197.17 and 197.30 um, just below the south edge of the upper tiles (lanes 0,
2, 4 and 6 at y = 197.37 um)::

    violation type: Metal Spacing
        srcs: net:rec_state\[71\] net:VSS
        bbox = (231.4560, 197.2170) - (231.4800, 197.2690) on Layer M5

By type they are 43 metal spacing, 29 end-of-line spacing, 29 end-of-line
keep-out and 12 shorts.

Cause
-----

The top's M5 straps (pitch 5.4 um) run through the channel between the tile
rows and stop at the tiles' edges, because the tile's macro grid has no halo
(``flow/dpd_top/pdn.tcl``). The upper tiles' signal pins stand on their south
edge on the M5 track grid. Where a strap end meets a pin's access, the router
has no room to reach the pin. Run tile 13 is smaller than run tile 11
(107.154 um against 107.65 um a side), so the tile pitch and the tile's pin
positions moved against the fixed strap pitch. In run top 26 no pin happened
to meet a strap end. The layout therefore rests on where the pins fall
against the straps, and a tile of another size can break it.

Next step, not yet routed
-------------------------

The aim is to keep the core grid's M5 straps back from the tiles' south and
north edges, so that no strap ends at a tile pin. All 110 supply markers
involve ``VSS``: its straps ran on to 197.22 um, past the last ``VSS`` rail
of the channel at 196.01 um, while the ``VDD`` straps stopped at their last
rail. The rows stop 1.08 um short of every macro, so a halo of less than that
on the tile's macro grid can cut the straps back without taking any rail off
them.

Main's ``flow/dpd_top/pdn.tcl`` now gives the tile's macro grid a halo of
0.5 um on its south and north edges. Only the floorplan has been run with it,
in a trial build folder, together with a 1 um halo for comparison. Under tile
2, whose south edge is at 197.37 um:

.. list-table::
   :header-rows: 1

   * - floorplan
     - highest VDD strap end
     - highest VSS strap end
     - M2 rails in the 15 um below the edge
   * - run top 28, no halo
     - 196.31 um
     - 197.22 um
     - 19 VDD, 18 VSS, the highest at 196.28 um
   * - 0.5 um halo (main)
     - 196.31 um
     - 196.04 um
     - the same
   * - 1 um halo
     - 195.77 um
     - 196.04 um
     - the same

With 0.5 um every rail below tile 2's edge still reaches its straps, while the
1 um halo left the ``VDD`` rail at 196.28 um above the strap ends. Whether
detailed route converges, and what the grid and IR checks give, is not known
until the top runs again from its floorplan, which the change restarts.

The clock tree also came out about 29 ps later than in run top 26: the latest
trunk, tile 0's, reached 527.7 ps against 499.0 ps, and the balance follows
the latest group. The trunks differed before any balance step (FLW-0934
"trunks built" in runs/clock_trial/top28_cts.txt against top26_cts.txt): the
tile trunks came 21.9 to 28.7 ps later, the channel and feeder trunks 45.1
and 45.5 ps, the SRAM trunks 7.7 to 16.2 ps, and the south, west and east
region trunks 16.9, 13.3 and 28.6 ps, while the north trunk came 38.4 ps
earlier. Which part of the trunks grew was not examined.

Outcome
-------

Run top 29 (commit 37f21ce) ran the top again from its floorplan with the
0.5 um halo. Placement and the clock tree stage gave the same figures as run
top 28 (4,436 hold buffers, +5.10 ps setup and +8.58 ps hold on the estimate),
global route ended without overflow, and detailed route converged::

    [INFO DRT-0199]   Number of violations = 5293.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 460.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 168.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 3)

in 42.9 min on 12 threads (peak 21.2 GB). The sign-off of run top 29 is in
runs/top_signoff_6.rst.
