Top clock tree: runs 5 to 10
============================

The top was taken through scan stitching and its clock tree with the tile's
views from its signed-off ECO database (``7_eco``, with the routed SPEF), one
corner in each session. Timing is at SS with 5% OCV and propagated clocks, on
the flow's placement estimate with clock wires on M5. Runs 5 to 9 were made on
the working tree between 6ccbb7a and f93bcf1, and run 10 on f93bcf1.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
     - what limited it
   * - top 5
     - scan swap inside the floorplan session
     - not reached
     - not reached
     -
     - ``STA-0562``: the written SDC had ``-from`` lists emptied by the swap
   * - top 6
     - swap as a stage of its own, stock tree
     - not reached
     - -157.2
     - 5,649, then ``RSZ-0060``
     - tile pins at 345 ps, record registers up to 837 ps
   * - top 7
     - gate cluster, trunk buffers, HB cells freed, buffer limit 60%
     - -43.0
     - +9.6
     - 1,889
     - port delays referenced to a late register, gate enable paths
   * - top 8
     - SDC read once, after the clock network is final
     - -30.4
     - +9.9
     - 895
     - gate enable registers far from their gates
   * - top 9
     - enable registers beside the gates, on the gates' clock
     - -256.5
     - +9.9
     - 1,966
     - the enable logic stayed behind, 175 ps of wire into each register
   * - top 10
     - enable registers on the nearest register leaf, own copy for the record
     - +0.2
     - +7.2
     - 1,969
     - met at the tree; 1,321 more hold buffers at global route

Cause and fix
-------------

The first swap ran as a hook of the floorplan session, after the SDC had been
read. OpenSTA drops a deleted instance's pins from every exception, and the
SDC written at the end had empty ``-from`` lists::

  [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

The swap now runs as a stage of its own between synthesis and floorplan
(``flow/common/scan_swap_stage.tcl``), and the floorplan reads the SDC by name
onto the scan flops.

With the stock tree, the tree builder skipped the eight tile nets, each with a
single sink, and the tile pins arrived at 345 ps while the register tree
reached the record registers at up to 837 ps. Tile-to-record paths missed hold
by 157 ps, and repair stopped at the buffer limit::

  [INFO RSZ-0032] Inserted 5649 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The fix is in ``flow/dpd_top/post_cts.tcl``: the gates stand in one cluster at
the root, and each tile trunk gets BUFx4 stages until its pin leads the mean
register arrival (625 ps) by the tile's insertion delay (229.9 ps). All eight
pins then arrive between 392 and 413 ps. The register tree itself still spans
548 to 862 ps, so the scan chains that cross it need hold buffers. The HB
delay cells are freed for hold repair, which then needs about a third of the
buffers.

The port delays referenced a register at 800 ps, because the SDC was read
while the clock network was still being changed and OpenSTA keeps the first
reference pin of a port delay. The SDC is now read once, when the network is
final, and its reference pin is a record register at 626 ps.

A root gate samples its enable near 70 ps and has about 80 ps of setup time at
SS, while the enable registers sat on the register tree and far from the
gates. Moving the registers beside the gates without their fan-in cells left
175 ps of wire in front of each. Run 10 moves the register and the inverter
after it beside the gate, keeps it on the nearest register leaf, and gives the
record its own copy of the enables (``rtl/dpd_clock_ctrl.sv``), so the gates'
copy drives nothing else.

Not checked here
----------------

Slew at the clock leaves of the register tree is over the library's 320 ps in
about 10 places at global route (up to 373 ps). The figures above rest on the
flow's estimate, not on extracted parasitics.
