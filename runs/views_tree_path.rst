Clock tree paths of the top's Liberty views
============================================

Views of run top 19 (``9_eco_vt``, commit 143d6b4) with run tile 7's tile,
written again by ``make views`` at commit 10d3ccb. The views check and its
comparison ran on them at the same commit.

The miss
--------

In the views that ``make views`` wrote at 143d6b4, ``max_clock_tree_path``
of ``core_clk`` lay below ``min_clock_tree_path`` at SS and TT. At SS the
maximum was also below every register arrival in the integration notes'
insertion table (423.3 to 521.4 ps):

.. list-table::
   :header-rows: 1

   * - ``core_clk``, rise (ps)
     - SS
     - TT
     - FF
   * - ``min_clock_tree_path``, written at 143d6b4
     - 399.6
     - 307.8
     - 251.3
   * - ``max_clock_tree_path``, written at 143d6b4
     - 252.5
     - 186.2
     - 331.2
   * - ``max_clock_tree_path``, written at 10d3ccb
     - 542.3
     - 401.1
     - 331.2

The cause
---------

We loaded the slow Liberty session of ``flow/common/write_views.tcl`` again
and ran ``report_clock_latency -include_internal_latency`` next to
``write_timing_model``. With the SDC's 5% derates it reads::

    Clock core_clk
    rise -> rise
        min     max
        0.0     0.0 source latency
      379.6         network latency u_record.sram_write_data[189]$_DFFE_PP_/CLK
              265.1 network latency gen_tile[5].u_tile/clk
        0.0   289.8 internal clock latency
    ---------------
      379.6   554.9 latency

The latest sink is a tile: 265.1 ps to its ``clk`` pin and 289.8 ps more
inside it, which is the tile view's own ``max_clock_tree_path``. The view
wrote 252.5 ps, which is 265.1 ps without the derate, so it kept only the top's
part. The minimum, 399.6 ps, is 379.6 ps without the derate, at a top
register. The TT session gave the same kind of figure: 186.2 ps, the top's
latency to a tile pin. At FF the latest sink is a top register
(``u_record.gen_side[0].write_index[13]``), which has no internal tree, so
that view was right. We read the sessions' reports and the written views;
we did not read ``write_timing_model``'s source, which is not on this machine.
It is a fault of that command on a design whose sinks include a macro with its
own clock tree path.

The fix
-------

``flow/common/write_views.tcl`` now runs ``report_clock_latency
-include_internal_latency`` after ``write_timing_model``, with the derates
taken off, as the model leaves them out. It writes the figures into both
clock tree path arcs of every clock port, rise and fall. The session stops
with an error if a clock port has tree arcs but no figure, or if a port does
not get all four values. The log prints the model's value next to the written
one. At 10d3ccb:

* top: only ``core_clk``'s ``max_clock_tree_path`` changed at SS and TT
  (rise 542.3 and 401.1 ps, fall 601.4 and 424.8 ps). Every other figure equals
  the model's to 1 fs, ``mon_clk``'s included.
* tile (no macro): every figure equals the model's to 1 fs.

``flow/common/compare_views.tcl`` now fails a view whose
``max_clock_tree_path`` lies below its ``min_clock_tree_path``. On the views
written at 143d6b4 it fails::

    FAIL dpd_top: the slow view's max_clock_tree_path 252.47920 ps is below its min_clock_tree_path 399.60489 ps
    FAIL dpd_top: the typ view's max_clock_tree_path 186.17525 ps is below its min_clock_tree_path 307.79050 ps

On the views written at 10d3ccb it passes at both levels. ``make
views-selftest`` also passes at both levels. It passes the written views, and
it shows the comparison refusing a copy whose fast view repeats the slow one
and a copy whose first ``max_clock_tree_path`` is set 1 ps below the minimum::

    views self-test: tree_path fails, as it must: FAIL dpd_top: the slow view's max_clock_tree_path 398.605 ps is below its min_clock_tree_path 399.60500 ps
    VIEWS SELFTEST PASS dpd_top

``make views-check`` on the new views passed all six sessions with 0.0 ps
difference from run top 19's sign-off (setup +45.1 ps at SS, hold +5.5 ps at
FF). The check does not read the top's Liberty view, so it does not judge
this change.
