Top sign-off 1: routed top, first whole run
===========================================

Run top 11 is the top of commit 7638ca6, built from an empty build folder with
``make top-final`` on the tile of run tile 4 (its views written from the
tile's ``7_eco`` database, one corner a session). It differs from run top 10
(commit f93bcf1) only in the flow: repair before routing keeps 20 ps of hold
and 20% of slew and capacitance in hand, where run top 10 kept 10 ps and no
slew margin. Timing is at SS with 5% OCV unless a corner is named.

Flow
----

Figures from the flow's own logs (estimated wires until detailed routing):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - what the stage did
   * - clock tree and its repair (``post_cts.tcl``)
     - +3.6
     - +17.9
     - 3,099 top registers at 628.7 ps mean; the tile's views give 229.9 ps
       of insertion, so the tile clock pins were aimed at 398.8 ps and reached
       395.1 to 413.3 ps with 2 or 3 trunk buffers each; SRAM clock pins hung
       on register leaf nets; 4,637 hold buffers
   * - global route
     - +0.16
     - +20.0
     - 0 overflow; repair_design with 20% margin: 923 slew and 2 capacitance
       misses, 424 cells resized and 434 buffers; 746 hold buffers
   * - detailed route
     - 
     - 
     - 0 violations (5,107 after the first pass), about 80 minutes on
       6 threads beside other runs
   * - final report
     - 
     - 
     - the flow's own static IR drop: 1.90% on VDD, 1.73% on VSS

Whole run
---------

``signoff run signoff/dpd_top.toml -j 6 --record`` on ``6_final`` gave::

    SIGNOFF FAIL dpd_top (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

drc passed after 90 minutes. Three checks failed. ``clocks`` had no pending
row, which made the verdict FAIL; it now has one. ``slack`` and ``electrical``
failed with their pending rows:

* ``clocks``: port register skew at SS of 166 ps, where 44.4 ps is allowed
  (48 of 593 port registers over, worst ``u_record.dac_record_index[10]`` at
  705 ps against a mean of 539 ps); 156 ps at TT and 150 ps at FF. One clock
  pin, ``u_record.column_lms_state[6]``, has 174 ps of slew at TT, where
  60 ps is allowed.

* ``slack``: setup met at every corner and mode. Hold missed at SS by
  17.5 ps (8 of 9,778 endpoints, worst ``u_link_rx.cfg_data[11]`` into the
  scan input of ``u_link_rx.sym_data[213]``), at TT by 6.4 ps (4 endpoints)
  and at FF by 31.7 ps (24 endpoints, worst ``u_record`` write index into
  the SRAM write data register). Every miss is between two registers of the
  top, where the clock reaches the capturing register 100 to 230 ps after the
  launching one. Run top 10 had missed setup by 10 ps and hold by 30.9 ps.
* ``electrical``: 161 pins over the library's 320 ps slew at SS (worst
  412 ps on a repair buffer of a long net), 12 at TT and 7 at FF. Most are
  the top's output port buffers and the buffers of long nets. No capacitance
  miss. Run top 10 had 465 pins up to 499 ps and one capacitance miss.

ECO
---

``make top-eco`` was started on this database. With the routed SPEF read
for each corner, it saw setup +6.25 ps and hold -31.67 ps before repair.
repair_design found 410 slew misses at its 10% margin (102 cells resized,
44 buffers), and repair_timing 102 hold endpoints (105 hold buffers); with
the 25,383 unchanged cells locked for legalization, 502 nets were left to
route again. The first pass of its detailed route took 27 minutes and
ended near 3,900 violations; the run was stopped there to free memory for
the checks below, so there is no ``7_eco`` database of the top and the ECO's
effect on sign-off is not known.

Own checks on this database
---------------------------

* ``scripts/flat_timing.sh``: FLAT TIMING FAIL. Setup -2.1 ps at SS, from
  tile 4's ``rec_valid`` into the record, which needs 698 ps after the tile's
  clock against the 650 ps output budget; hold -17.5 ps at SS and -31.7 ps at
  FF, the same paths and figures as the top's own run. Insertion at SS: top
  registers 456 to 741 ps (mean 539), tiles 527 to 604 ps by tile mean (all
  tile registers 563), skew over all registers 340 ps. The tiles' means spread
  by 77 ps although the top's tree put their clock pins within 18 ps of each
  other on estimated wires; that spread is not explained yet. Across the
  boundary the worst other slacks are +39.8 ps setup into tile 6 and +2.3 ps
  hold into the record from tile 1 (FF). Excerpt: ``runs/top11_flat_timing.txt``.
* ``scripts/scan_shift.sh top``: SCAN SHIFT PASS: all 52 chains (the mon_clk chain 237 flops), 1,359 shift cycles.
* ``scripts/idle_power.sh``: IDLE POWER PASS, 4.38% (12.096 mW muted over 276.305 mW at full load, TT).
* ``scripts/vt_mix.tcl``: top 0.52% SLVT (133 of 25,334 cells), tile 0.53%
  (292 of 55,175). PASS.
* ``scripts/check_floorplan.tcl`` on the top's databases: 27 passed, 0
  failed (52.11% utilization, aspect 2.00, widest channel 11.96 um, four
  chains, longest 1,199 flops).
* ``make views``: hand-off views of both levels written, with the
  comparison of slow and fast views passing.

Not run on this database: the self-tests of flat timing and idle power (they
failed as they must on run top 10's database), and ``make signoff`` as one
command; its steps were run one by one, from an empty build folder.
