Tile sign-off 3: scan-enable slew after the RTL change
======================================================

Run tile 12 was the first layout of the tile from commit 7ab4c7f, whose only
tile change makes the gain take an apply at datapath edges alone. It was built
from synthesis to the Vt swap with the flow of run tile 11 and gave, in the
tile lane of ``make signoff``::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 25 pins over; worst u_droop.group_sum[5]$_SDFF_PP0_/SE 0.3522 ns (at most 0.32), ...
    SIGNOFF FAIL dpd_tile (not signed off): 25 passed; failed: electrical

Every pin over the limit is an SE pin on one scan-enable net, ``net3870``,
which a BUFx10 (SLVT) drives into 77 loads across the datapath. Slew is the
same in both modes and at every corner (352.2 ps at SS, 357.6 ps at FF), so
the wire sets it, not the mode. Capacitance passed with 11.3 fF against
23.0 fF. Run tile 11 passed the same check. We have not compared the two
placements of the scan-enable tree. The Vt swap after routing
swaps cells in place and cannot shorten a wire, and the driver was already
SLVT.

The tile's flow now buffers before routing with a margin of 20% below the
slew limit (``SLEW_MARGIN`` in ``flow/dpd_tile/config.mk``), which the
repair at placement and after global route both take. Run tile 13 rebuilt the
tile with it. Run top 27, which had started on run tile 12's views, was
stopped in its clock tree stage, since the tile's views change with the
rebuild.

Run tile 13's repair at placement found nothing to do even with the margin,
and the repair after global route buffered three nets. On the flow's own
extraction the worst SE pin then had 243.9 ps at SS. The tile lane of ``make
signoff`` gave (runs/signoff_tile13.txt)::

    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the worst slew at SS 259.7 ps, on a pin outside the scan-enable tree.

.. list-table::
   :header-rows: 1

   * - figure
     - run tile 12
     - run tile 13
   * - setup slack before the Vt swap and at sign-off
     - -9.0 and +8.6 ps
     - -2.6 and +10.5 ps
   * - hold slack at sign-off
     - +1.0 ps
     - +2.1 ps
   * - cells swapped to SLVT by the ECO
     - 35
     - 41
   * - cell area
     - 6,630.9 um2
     - 6,632.1 um2
   * - power at TT
     - 6.95 mW
     - 6.95 mW
   * - register mean and slow view midpoint
     - 269.1 and 266.1 ps
     - 269.4 and 265.8 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run tile 11
     - run tile 12
   * - setup slack at sign-off
     - +7.2 ps
     - +8.6 ps
   * - hold slack at sign-off
     - +0.4 ps
     - +1.0 ps
   * - cells after synthesis
     - 53,154
     - 52,347
   * - cell area
     - 6,732.6 um2
     - 6,630.9 um2
   * - worst slew at SS
     - below 320 ps
     - 352.2 ps (25 pins over)
   * - register mean (SS, no derates) and slow view midpoint
     - 270.1 and 269.7 ps
     - 269.1 and 266.1 ps

Every other check of the tile's sign-off passed on run tile 12, bench,
mutants, gate-level runs, equivalence, timing, IR drop, routing and DRC among
them. The tile's own checks (four-state, random start, floorplan) passed too;
its scan shift and Vt mix did not run before the lane was stopped.
