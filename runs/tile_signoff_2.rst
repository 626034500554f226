Tile sign-off 2: one clock buffer at the pin
============================================

Run top 13 failed its flat timing on hold at FF inside tile 2. The top's
trunk ended in a 145 ps wire into the tile's ``clk`` pin, and the pin fed two
loads inside the tile: the register domain's tree and the datapath gate. The
common clock path of a pair of tile registers therefore ended at the wire's
driver in the top, and the OCV derates on the wire and on the tile's two
trees were not credited back.

The tile now places one BUFx12f at the pin ahead of its clock tree
(``flow/dpd_tile/clock_entry.tcl``, ``PRE_CTS_TCL``), and every clock load
of the tile hangs behind it::

    [INFO FLW-0961] clock entry: 212 loads behind clk_entry at (53.14, 1.08) um, pin at x 53.63 um
    [INFO CTS-0011]  Clock net "clk_entry_net_regs" for registers has 211 sinks.
    [INFO CTS-0010]  Clock net "datapath_clk" has 4027 sinks.

The tile was rebuilt from synthesis on commit 16198f4 (run tile 6). Its
published insertion delay at SS, the mean of the minimum and maximum clock
tree paths in its slow view, went from 229.9 ps to 269.7 ps. The routed tile
needed more of its Vt swap than before (123 cells against 15). We have not
looked at which paths moved.

A whole ``signoff run --record`` of ``7_eco`` gave::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run tile 5
     - run tile 6
   * - setup slack at sign-off
     - +8.3 ps
     - +7.2 ps
   * - hold slack at sign-off
     - +7.9 ps
     - +0.4 ps
   * - cells swapped to SLVT by the ECO
     - 15
     - 123
   * - power at TT
     - 7.07 mW
     - 7.05 mW
   * - cell area
     - 6,736.2 um2
     - 6,732.6 um2

Hold at sign-off has only 0.4 ps left. The tile's own repair keeps a 10 ps
margin on the placement estimate, and the routed extraction took most of it.
