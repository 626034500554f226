Tile sign-off 1: routed, Vt-swap ECO, SIGNOFF PASS
==================================================

The tile of run tile 2 (RTL of commit eb83388) was routed in detail from its
global route, finished, and streamed to GDS. The router ended with no
violation after 25 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 0.

A whole ``signoff run`` of that database failed on two items besides the
pending rows that no longer had anything under them:

* ``slack``: one endpoint missed setup at SS by 1.056 ps, from ``mute`` to
  ``u_fir.select_q[78]``. The mute input clears every datapath register, and
  its buffer tree is the longest path from a pin.
* ``structure``: ten unread inputs, ``lms_state[7:0]`` and ``lms_target[1:0]``.
  The LMS uses the state from bit 8 and the target shifted right by two, so
  these bits are never read. They are now listed under ``[[allow]]`` with that
  reason.

The ECO stage (``make tile-eco``) reads the routed database with the flow's
parasitics and swaps the LVT cells on every path with less than 5 ps of setup
slack to their SLVT twins, which have the same footprint and pins, so no wire
moves. ``repair_timing -sequence vt_swap`` stopped with a segmentation fault
on this database, so the swap is a short script of our own. It swapped 15
cells, and the flow's own estimate went from +0.7 ps to +10.1 ps. The stage
writes ``7_eco.odb``, DEF, netlist and GDS beside the flow's results.

The second whole run, on the ECO database and GDS, gave::

    SIGNOFF PASS dpd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup slack, func SS
     - -1.056 ps
     - +8.3 ps
   * - hold slack (worst corner, FF)
     - +7.9 ps
     - +7.9 ps
   * - setup slack, shift SS
     - 
     - +9,119 ps
   * - clock latency / skew at SS
     - 
     - 258 ps / 26 ps
   * - port register skew at SS
     - 
     - 20.2 ps (limit 44.4 ps)
   * - static IR drop, VDD / VSS
     - 
     - 0.085% / 0.075% (limit 0.5%)
   * - power, workload at TT (lane 0)
     - 7.07 mW
     - 7.07 mW
   * - lines / branches covered
     - 
     - 98.8% / 96.6%
   * - placed cells, utilization
     - 
     - 55,175, 61.0%
   * - router violations, DRC, LVS
     - 
     - 0, clean, clean

The figures of the second run are recorded in ``runs/signoff.csv``. The tile's
power is below the plan's estimate of 14 mW. It is an average over the whole
workload run, most of which is muted, and the tile draws about 30 mW at full
load (``runs/power_breakdown.rst``). The flow's IR report of the top never
used 14 mW: the tile's Liberty view carries no power, so that report gave the
tiles none.

Not judged by this run: timing of the tile inside the top (flat timing), which
the closing notes of the flow expect to cost 4 to 6 ps of hold.

Rebuild (run tile 4)
--------------------

At commit 7638ca6 the tile was rebuilt from an empty build folder with the
committed flow (``make tile-eco``, 1 h 40 min on 8 threads beside other runs),
and the ECO swapped the same 15 cells. A whole ``signoff run`` of it gave::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with the same figures as above (setup +8.3 ps, hold +7.9 ps, 7.07 mW), and
``record`` passed against ``runs/signoff.csv``.
