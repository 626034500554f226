Tile placement 1: five taps
===========================

The first full-size tile, from the RTL of commit 750c10a, was synthesized with
the flow's settings of that time (no ABC, empty adder map, LVT with SLVT left
to repair) and taken through detailed placement with the scan flops swapped
and six chains stitched. Timing is at SS with 5% OCV and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 61,498 (plan: about 25,000)
   * - core
     - 114.05 x 113.94 um at 58%
   * - setup WNS / TNS after detailed placement
     - -203.7 ps / -36,209 ps
   * - hold WNS after detailed placement
     - -3.3 ps (no hold repair yet)

The failing endpoints, grouped by register, were read from the placed database
with the flow's parasitic estimate::

    u_lms.accumulator 176 -203.7 ps
    u_regs.gain        14 -113.2 ps
    u_regs.cfg_rdata    8   -6.5 ps

Every other endpoint met, the droop state loop included. The worst path starts
at ``lms_sample[3]`` with its 400 ps input budget and runs through the sign
of the error, the step shift, the 22-bit saturating add and the accumulator
select::

    Startpoint: lms_sample[3] (input port clocked by core_clk)
    Endpoint: u_lms.accumulator[140]$_SDFF_PP0_
    1041.3   data arrival time
    -203.7   slack (VIOLATED)

Cause and fix
-------------

* The LMS arithmetic started at the tile's pins, behind a budget that leaves
  it less than half of the period. The LMS inputs are now registered at the
  tile edge, so an observation or an apply acts one datapath edge after the
  tile samples it. The specification, the reference model and the bench
  follow, and all ten bench runs pass on the new RTL.
* The cell count was two and a half times the plan. Most of it is the FIR's
  selection and summing of the coefficient multiples for 32 samples, two rails
  and five taps. The specification allows four to six taps after trial
  synthesis, and four taps come nearest to the planned size. ``TAPS`` is now 4,
  which gave 51,816 cells in the next synthesis.

Not checked in this run: clock tree, routing, hold repair, the shift mode and
``signoff``.
