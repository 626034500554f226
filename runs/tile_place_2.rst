Tile placement 2: four taps, LMS inputs registered
==================================================

The tile of commit eb83388 (four taps, LMS inputs registered at the tile
edge), with the flow of commit 424d0a3, was taken through detailed placement
and then through its clock tree and repair. Timing is at SS with 5% OCV; the
wires are the flow's estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1 (five taps)
     - tile 2 (four taps)
   * - cells after synthesis
     - 61,498
     - 53,154
   * - flops
     - 4,472
     - 4,238
   * - cell area after synthesis (um2)
     - 7,224
     - 6,164
   * - core (um)
     - 114.05 x 113.94
     - 105.57 x 105.30
   * - setup WNS / TNS, detailed placement (ps)
     - -203.7 / -36,209
     - -22.2 / -2,367
   * - hold WNS, detailed placement (ps)
     - -3.3
     - -4.9
   * - setup / hold after the clock tree and repair (ps)
     - not run
     - -0.2 / +10.0

The worst placed path is now between registers::

    Startpoint: u_regs.lms_mu[0]
    Endpoint: u_lms.accumulator[130]

The step shift by ``LMS_MU`` feeds the 22-bit saturating accumulate in the same
cycle. The clock tree stage (546 clock buffers, 870 hold buffers) repaired it
to -0.2 ps, and about 0.1% of the cells were swapped to SLVT. The droop state
loop meets at placement without SLVT.

The scan flops are swapped in before the floorplan is sized, so the 58%
counts the SDFH flops, and six chains of 706 to 707 flops are stitched by
location after global placement.

Not run: routing, extraction, the shift mode beyond the early constraint
check, and ``signoff`` beyond ``--early``, which passed every item that it
judges (lock, taps, constraints, exceptions, sdc).

Global route
------------

The clock-tree database was then routed globally (``make tile-grt``, same
commit of the RTL, flow of commit 26285df with the routing targets added).

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - M2
     - 47.7%
     - 0
   * - M3
     - 48.1%
     - 0
   * - M4
     - 20.6%
     - 0
   * - M5
     - 14.5%
     - 0
   * - M6
     - 2.3%
     - 0

Total wire length was 340,348 um. With global-route parasitics the repair
started from WNS -70.5 ps (561 endpoints, worst ``u_lms.accumulator[162]``)
and ended at a core_clk slack of -0.98 ps, with 66 hold buffers added::

    [INFO FLW-0009] Clock core_clk slack -0.979

The tile has no overflow and timing is within a picosecond, so detailed
routing was started from this database.
