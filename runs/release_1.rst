Release 1.0
===========

Release 1.0 is commit df17bb4. Its design, constraint, flow and sign-off
files are those of commit 143d6b4, on which the top was built and signed off
(run top 19); the commits between them change only the README, the notes and
the records. ``signoff run --release`` gave SIGNOFF PASS at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - command and commit
     - verdict
   * - ``dpd_tile``
     - ``7_eco`` of run tile 7 (clean ``make signoff`` at 8d58914; the tile's
       files are unchanged since)
     - ``signoff run signoff/dpd_tile.toml -j 3 --release`` at df17bb4
     - ``SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults``
   * - ``dpd_top``
     - ``9_eco_vt`` of run top 19
     - ``signoff run signoff/dpd_top.toml -j 5 --release`` at 143d6b4, with
       ``runs/signoff.csv`` as the ``--record`` run of run top 19 wrote it
     - ``SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``

The top's release run took about two hours, of which ``drc`` 7,713 s, and ran
beside the top's ``--record`` run for its first hour; ``record`` passed all 22
items against the figures of that run. The tile's release run ran beside it.
Both ran on the same databases as the ``--record`` runs of runs tile 7 and
top 19 (runs/top_signoff_4.rst, runs/top_signoff_5.rst).

What the release does not cover is listed in the integration notes under
"Open rows and what was not checked": ``make signoff`` has not been run from an
empty build folder since the closing rounds joined it, and the clock tree's
own aims in the floorplan notes are not met.

The top's Liberty views that ``make views`` wrote at the release commit give
``core_clk`` a ``max_clock_tree_path`` below its ``min_clock_tree_path`` at SS
and TT (252.5 against 399.6 ps at SS). Commit 10d3ccb writes both arcs again
with the tiles' own trees counted (542.3 ps at SS), and runs/views_tree_path.rst
gives the cause. Those two arcs must be taken from views written at 10d3ccb or
later. The design, the databases and the sign-off verdicts above are not
changed by it.
