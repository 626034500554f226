Runs
====

One line for each run that decided something. Timing is at SS with 5% OCV;
before the clock tree it uses ideal clocks and the flow's parasitic estimate.
Areas are standard-cell areas from the flow's reports.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile 1
     - 750c10a
     - dpd_tile, 5 taps
     - detailed placement
     - -203.7
     - -36,209
     - -3.3
     - not routed
     - not routed
     - 7,224 (synthesis)
     - tile_place_1.rst
