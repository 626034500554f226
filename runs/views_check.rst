Hand-off views of the top against sign-off
==========================================

The views of run top 13 (written by ``make views`` from the top's
``9_eco_vt`` and the tile's ``7_eco`` of run tile 5) were timed in a fresh
OpenROAD session and compared with the whole sign-off run of run top 13 (commit
ced04d9, ``build/signoff/dpd_top``). Each session loads the platform's tech
and LVT and SLVT cell LEF, the SRAM LEF, the tile's LEF view, the LVT and
SLVT Liberty of one corner with the tile's Liberty view of that corner and
the SRAM's typical view, then ``dpd_top.v``, the SDC view of that mode and
corner and ``dpd_top.spef``, on two threads and without a database of the
flow.

The first check (on f28c3f1, views in ``build/views``) failed in five of six
sessions. After the fix below, the views were written again into
``build/views_check/views`` (``make views VIEWS=build/views_check/views``),
and the check passed in all six, on f28c3f1 with the files of this change.

SDC views by corner
-------------------

``at_mean_arrival`` picks the register nearest the mean clock arrival at each
corner, and ``views.mk`` wrote each mode's SDC at SS only. The func SDC view
counted the ``core_clk`` port delays from
``u_link_rx.sym_data[245]$_DFF_P_/CLK`` at every corner, where sign-off uses
``u_record.gen_side[0].gen_lane[3].captured_target[6]$_DFFE_PP_/CLK`` at TT
and ``u_record.gen_side[0].gen_lane[3].captured$_SDFF_PN0_/CLK`` at FF. Every
endpoint that differed lay on a port path. At FF the views read input hold
and output setup up to 25.2 and 28.7 ps worse than sign-off, and output hold
and input setup better by as much. The worst was ``fr_cfg_data[9]`` into
``u_link_rx.cfg_data[9]``, +0.1 ps against +25.3 ps::

    func   FF    hold          0.1        5.6       -5.4
    FAIL worst hold 0.1 ps against 5.6 ps at sign-off, over 0.5 ps apart
    hold endpoints: 11933 timed, 0 only in the views, 0 only at sign-off, 2751 over 0.5 ps apart, largest difference 25.19 ps

``make views`` now writes one SDC for each mode and corner at both levels
(``dpd_top_func_slow.sdc`` to ``dpd_top_shift_fast.sdc``, and the same for
the tile), each in a session that loads only that corner's cell Liberty, the
macro views of that corner and the SPEF. The six files take the place of
``LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` in the checksum list. Each log
names the reference pins, and at the top they are those of sign-off's
``effective.sdc`` in all six sessions:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` reference (5,504 port delays)
     - ``mon_clk`` reference (56)
   * - SS
     - ``u_link_rx.sym_data[245]$_DFF_P_/CLK``
     - ``u_obs_fifo.storage[69]$_DFFE_PP_/CLK``
   * - TT
     - ``u_record.gen_side[0].gen_lane[3].captured_target[6]$_DFFE_PP_/CLK``
     - ``u_obs_fifo.storage[149]$_DFFE_PP_/CLK``
   * - FF
     - ``u_record.gen_side[0].gen_lane[3].captured$_SDFF_PN0_/CLK``
     - ``u_obs_fifo.storage[92]$_DFFE_PP_/CLK``

The func view at SS is byte for byte the func view written before.

Shift mode and the root clock gates
-----------------------------------

With ``scan_en`` held at 1, OpenSTA passes no clock through ``ICGx2`` while
the clock arc on ``GCLK`` in the platform's SEQ Liberty carries
``when : "(ENA) + (!ENA * SE)"``. The 5,835 endpoints behind the nine root
gates were then untimed in every shift session. The sign-off run reads a copy
of each SEQ Liberty with that line blanked, once in each ICG cell. The shift
SDC view was written with the platform's files, so its ``core_clk`` reference
pin was picked from the registers ahead of the gates
(``u_link_rx.cfg_data[18]$_DFF_P_/CLK`` at SS, against
``u_link_rx.sym_data[245]$_DFF_P_/CLK`` at sign-off).

``flow/common/icg_liberty.sh`` now writes a copy of a SEQ Liberty without that
condition on the ``combinational_fall`` arc of every ICG cell, and fails unless
it finds exactly one in each. ``make views`` writes the six LVT and SLVT copies
into ``VIEWS/work/liberty``, and every SDC session of both levels reads them in
place of the platform's SEQ files. The check writes its own copies with the
same script into ``build/views_check/liberty``. Apart from the blanked lines,
the copies equal those of the sign-off run. The copies are never handed off.
Timing the shift views with the platform's SEQ Liberty leaves the endpoints
behind the gates untimed, so integration must read SEQ Liberty with the same
line removed in shift mode.

Results
-------

Slack in ps, views against sign-off, before and after the fix. "Apart"
counts endpoints more than 0.5 ps from sign-off (setup, hold), "untimed"
those that sign-off times and the views do not.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - sign-off (setup, hold)
     - first check (setup, hold)
     - apart, untimed
     - after the fix (setup, hold)
     - apart, untimed
   * - func, SS
     - +16.2, +17.0
     - +16.2, +17.0
     - 0 and 0, 0
     - +16.2, +17.0
     - 0 and 0, 0
   * - func, TT
     - +117.8, +23.4
     - +117.8, +13.8
     - 2,649 and 2,749 (up to 17.8 ps), 0
     - +117.8, +23.4
     - 0 and 0, 0
   * - func, FF
     - +168.9, +5.6
     - +168.9, +0.1
     - 2,675 and 2,751 (up to 28.7 ps), 0
     - +168.9, +5.6
     - 0 and 0, 0
   * - shift, SS
     - +477.1, +17.0
     - +477.1, +35.0
     - 457 and 123, 5,835
     - +477.1, +17.0
     - 0 and 0, 0
   * - shift, TT
     - +592.4, +23.4
     - +592.4, +23.4
     - 448 and 174, 5,835
     - +592.4, +23.4
     - 0 and 0, 0
   * - shift, FF
     - +647.3, +5.6
     - +647.3, +8.7
     - 476 and 315, 5,835
     - +647.3, +5.6
     - 0 and 0, 0

After the fix every session times 11,844 setup endpoints in func, 11,948 in
shift and 11,933 hold endpoints in both, and the largest difference at any
endpoint is 0.00 ps as printed::

    shift  FF    hold          5.6        5.6        0.0
    hold endpoints: 11933 timed, 0 only in the views, 0 only at sign-off, 0 over 0.5 ps apart, largest difference 0.00 ps
    VIEWS CHECK PASS: func:slow func:typ func:fast shift:slow shift:typ shift:fast within 0.5 ps of sign-off

``make views VIEWS=build/views_check/views`` took 8 min 12 s for both levels
(5 min for the tile, 3 min for the top, 17 to 26 s for each SDC session) and at
most 1.1 GB. ``make views-check`` took 92 s (14 to 17 s for each session) and
at most 0.6 GB.

Liberty views
-------------

The fix leaves the Liberty views as they were. Every corner runs in its own
session, which reads only that corner's cell libraries (the platform's SEQ
files) and macro views, and the timing model is written from a copy of the
SDC without ``set_driving_cell``. The headers carry 0.63 V and 100 C, 0.70 V
and 25 C, 0.77 V and 0 C, and no table is equal across the slow and fast
views of either level (11,024 tables at the top, 2,108 at the tile). The
views written again are byte for byte those in ``build/views``, and the
tile's are byte for byte the files in ``build/dpd_top/tile_views`` that the
top's flow and sign-off read.

What is compared
----------------

``scripts/views_check.sh`` (``make views-check``, which passes ``VIEWS``,
the top's results folder and ``TOP_FINAL_STAGE`` on) runs one session for
each mode and corner and fails when:

* the sign-off report does not name the same ``TOP_FINAL_STAGE`` database
  (SHA-256), or the views' netlist is not that stage's netlist
* an instance has no Liberty view, or a net with a load has no parasitics
* the constraints as read lack 5% OCV on cells and nets, 10% on the SRAM,
  27 ps setup and 8 ps hold uncertainty or propagated clocks
* the worst setup or hold differs from the report's figure for that mode
  and corner by more than 0.5 ps
* an endpoint is timed on one side only, or its worst slack differs by more
  than 0.5 ps from the slack in the sign-off run's timing folder

The tolerance is 0.5 ps. The views and the sign-off run read the same netlist,
the same parasitic values (the SPEF files differ only in the cell names of 33
``*D`` lines, from before the Vt swap) and the same Liberty, the tile's
included, so only rounding separates them: 0.1 fs in the written SDC and 1 fs
in the sign-off record.

Self-test
---------

``scripts/views_check.sh --selftest`` (``make views-check-selftest``, 62 s)
runs func at SS on the intact views, which pass, then on three broken inputs,
each of which fails. The third is the first fault, the slow corner's func
view timed at FF::

    views check self-test: tile Liberty without the clock to output timing group of dac_data[0]
    FAIL 8 setup endpoints timed only at sign-off, first dac0_data[0]
    FAIL 8 hold endpoints timed only at sign-off, first dac0_data[0]
    views check self-test: top SPEF without net _00000_
    FAIL 1 loaded nets have no parasitics in build/views_check/selftest/dpd_top.spef
    FAIL 1 setup endpoints over 0.5 ps from sign-off, first u_record.side_accept[0]$_SDFF_PN0_/SI
    FAIL 1 hold endpoints over 0.5 ps from sign-off, first u_record.side_accept[0]$_SDFF_PN0_/SI
    views check self-test: the func SDC view of the slow corner timed at FF
    FAIL 2675 setup endpoints over 0.5 ps from sign-off, first dac0_data[0]
    FAIL worst hold 0.1 ps against 5.6 ps at sign-off, over 0.5 ps apart
    FAIL 2751 hold endpoints over 0.5 ps from sign-off, first dac0_data[0]
    VIEWS CHECK SELF-TEST PASS: the three broken inputs fail the check

The worst figures did not move with the timing group gone, so only the
comparison of every endpoint caught it.

Not checked
-----------

* ``build/views`` itself was not written again. It still holds the old
  ``dpd_top_func.sdc`` and ``dpd_top_shift.sdc``, which the next ``make views``
  leaves in place beside the new files.
* The tile's own netlist, SPEF and SDC views against the tile's sign-off run.
  The tile's SDC views were written and their reference pins logged, but not
  timed.
* The top's LEF and Liberty views, which the chip reads, against the top's
  timing. Their only check is the comparison of slow and fast views in
  ``make views``.
* The LEF and GDS views beyond linking the netlist.
* Pulse width, minimum period, slew, capacitance and fanout.
* No new sign-off run was made. The figures are those of run top 13.

Run top 19
----------

``make views-check`` in ``scripts/full_run.sh --top`` at commit 143d6b4
(runs/full_run_2.txt) compared the views of run top 19 with its whole
sign-off run (SIGNOFF PASS). All twelve figures matched to 0.1 ps, and the
self-test failed on its broken inputs, as it must::

    mode   corner check       views   sign-off difference
    func   SS    setup        45.1       45.1        0.0
    func   SS    hold         10.1       10.1        0.0
    func   TT    setup       146.1      146.1        0.0
    func   TT    hold          9.6        9.6        0.0
    func   FF    setup       196.7      196.7        0.0
    func   FF    hold          5.5        5.5        0.0
    shift  SS    setup       463.7      463.7        0.0
    shift  SS    hold         10.1       10.1        0.0
    shift  TT    setup       564.1      564.1        0.0
    shift  TT    hold          9.6        9.6        0.0
    shift  FF    setup       612.6      612.6        0.0
    shift  FF    hold          5.5        5.5        0.0
    VIEWS CHECK PASS: func:slow func:typ func:fast shift:slow shift:typ shift:fast within 0.5 ps of sign-off

Run top 26
----------

``make views-check`` in ``scripts/full_run.sh --top`` at commit 79c273d
(runs/signoff_tile11_top26.txt) compared the views of run top 26, the top
with its clock tree built to the clock specification, with its whole sign-off
run (SIGNOFF PASS). All twelve figures matched to 0.1 ps, and the self-test
failed on its broken inputs, as it must::

    mode   corner check       views   sign-off difference
    func   SS    setup        47.8       47.8        0.0
    func   SS    hold          8.1        8.1        0.0
    func   TT    setup       164.2      164.2        0.0
    func   TT    hold         10.1       10.1        0.0
    func   FF    setup       206.4      206.4        0.0
    func   FF    hold          3.4        3.4        0.0
    shift  SS    setup       472.9      472.9        0.0
    shift  SS    hold          8.1        8.1        0.0
    shift  TT    setup       573.0      573.0        0.0
    shift  TT    hold         10.1       10.1        0.0
    shift  FF    setup       620.7      620.7        0.0
    shift  FF    hold          3.4        3.4        0.0
    VIEWS CHECK PASS: func:slow func:typ func:fast shift:slow shift:typ shift:fast within 0.5 ps of sign-off
