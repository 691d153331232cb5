.. ============================================================================
.. 22-flat-reference.rst  Flat timing of layout 20 from the top's reference
.. ============================================================================

=======================================================================
Run 22: flat timing of layout 20, port budgets from the top's reference
=======================================================================

The flat timing check of layout 20 missed setup by up to 11.0 ps at the slow
corner and hold by 1.6 ps at the fast corner, where layout 16 had missed
setup by 5.9 ps and met hold. Run record 20, section 3.1, put 22.1 ps of
each setup miss, and 22.7 ps of the hold miss, on the point that the port
budgets counted from in the flat view. This run settles that point, makes
the flat check count from it, and times layout 20 again. The layout, its
constraints, its flow and its RTL are those of run 20 (top DEF
``4e9d53888142f6a8223b303a21d68803``), and no new layout was made.

1 The point that the port budgets count from
============================================

The requirements give the budgets against the core clock: 240 ps of input
delay on capture data and 300 ps of output delay on the repair map, with
20 ps of setup and 8 ps of hold uncertainty. The sign-off command counts
port budgets from the mean clock arrival at the registers, through the SDC
helper ``at_mean_arrival``, which names the register nearest that mean as
the reference pin of every port delay at each corner. The helper leaves out
the instances of hard blocks, so in the top, where the tiles and the SRAMs
are blocks, the mean is taken over the top's own registers (10,299 clock
sinks on layout 20), and in a flat view of both levels over the tiles'
registers as well (55,691 sinks).

The point that counts at chip level is the top's, for the reasons below.

* The block goes to the chip as one hard block. The chip times it by its
  timing views and constraints, which are written from the top with the
  tiles as blocks: the hand-off constraints are the constraints that
  sign-off's timing run of the top wrote out for each mode and corner, and
  they name the top's register in every port delay. The chip balances its
  clock at this block's ``clk`` pin against that register, and it is given
  no other.
* The tiles' registers are inside the block. The flat mean moves with the
  tiles' own trees and clock gates: on layout 16 it fell 15.2 ps, and on
  layout 20 22.1 ps, later than the top's register at the slow corner, on
  a register behind the pattern generator's clock gate in tile g7. A check
  that counts from it judges the block against a point that no document
  gives the chip.
* The paths into and out of the tiles keep their own clock arrival in a
  flat view. Only the outside data's arrival hangs on the reference, so the
  top's register serves the flat view as it serves the top's own timing.

The flat check therefore counts from the register that sign-off's timing
run of the top names. The Weka-BTR Specification (section 11), Interface
(section 1) and Integration Notes (section 4) now say so, and the
Integration Notes give the registers with their clock arrival. The port
register skew check, which holds the port registers within 30 ps of its own
mean on the flow's extraction, was not changed, and its mean (571.6 ps at
the slow corner) is no longer given to the chip as the point of the budgets.

2 Change to the flat check
==========================

``checks/flat_timing.tcl`` reads the reference register of ``clk`` and of
``pclk`` from the constraints that sign-off's timing run of the top wrote
out for the same mode and corner (``timing/<mode>/<corner>/effective.sdc``
of the run's folder, written by its ``slack`` check), or from the hand-off's
copies of them for ``make handoff-check-flat``. It reads the mode's SDC from
a copy in its reports folder, whose port file names that register in place
of the helper's call, and prints each register with its clock arrival in the
flat view. CI's extraction run of the top now runs the ``slack`` check with
the ``parasitics`` check (``--only parasitics,slack``), so that those
constraints are written. Commit 20f3edf.

The new faults were each seen once on layout 20 (func, slow), with edited
copies of the run's written constraints in a scratch folder outside the
repository:

=================================================  ==================================================
Reference constraints                              Result
=================================================  ==================================================
missing                                            FAIL, missing reference constraints
one ``clk`` delay from ``u_regfile.seed_q[30]``    FAIL, the ``clk`` port delays count from 2 points
every ``clk`` reference moved to a register of     FAIL, the reference pin is inside a tile
tile g7's pattern generator
every ``clk`` reference moved to                   FAIL, the reference pin is not found
``u_regfile.seed_q[99]``
as written, with ``FLAT_PLANT=1``                  FAIL, setup -535.1 ps out of ``u_tile_g0``
=================================================  ==================================================

3 Results
=========

``make check-flat-timing FLAT_CORNERS="slow typical fast"
FLAT_TOP_RUN=build/signoff/o20_timing FLAT_TILE_RUN=build/signoff/btr_tile``
on commit 20f3edf: the top's parasitics and written constraints are those
of the ``--only`` timing run of layout 20 (``slack``, ``electrical``,
``corners``, ``parasitics``, all passed, run record 20), and the tile's
parasitics those of its whole run (SIGNOFF PASS). Every run passed, with
TNS 0, no annotation fault and no fault. The lines below are the check's.

::

    flat-timing reference: func slow clk u_regfile.seed_q[31]$_DFFE_PP_/CLK, clock arrival 548.8 ps early and 639.3 ps late
    flat-timing PASS func slow: setup wns 11.1 tns 0.0, hold wns 28.1 tns 0.0, setup into tiles 11.1, hold into tiles 48.6, setup out_of tiles 41.7, hold out_of tiles 82.3
    flat-timing PASS shift slow: setup wns 294.0 tns 0.0, hold wns 28.1 tns 0.0, setup into tiles 2611.1, hold into tiles 48.6, setup out_of tiles 4375.1, hold out_of tiles 82.3
    flat-timing PASS tiles_off slow: setup wns 11.1 tns 0.0, hold wns 35.9 tns 0.0, setup into tiles none, hold into tiles none, setup out_of tiles none, hold out_of tiles none
    flat-timing PASS func typical: setup wns 119.8 tns 0.0, hold wns 15.8 tns 0.0, setup into tiles 132.5, hold into tiles 32.3, setup out_of tiles 236.9, hold out_of tiles 52.0
    flat-timing PASS shift typical: setup wns 490.3 tns 0.0, hold wns 15.8 tns 0.0, setup into tiles 2734.1, hold into tiles 32.3, setup out_of tiles 4570.3, hold out_of tiles 52.0
    flat-timing PASS tiles_off typical: setup wns 119.8 tns 0.0, hold wns 16.5 tns 0.0, setup into tiles none, hold into tiles none, setup out_of tiles none, hold out_of tiles none
    flat-timing reference: func fast clk u_group_g3.u_alloc.u_scan.slot_low_q[3][3]$_DFFE_PP_/CLK, clock arrival 313.6 ps early and 364.3 ps late
    flat-timing PASS func fast: setup wns 180.2 tns 0.0, hold wns 7.1 tns 0.0, setup into tiles 191.6, hold into tiles 15.5, setup out_of tiles 342.1, hold out_of tiles 33.2
    flat-timing PASS shift fast: setup wns 537.1 tns 0.0, hold wns 7.1 tns 0.0, setup into tiles 2798.5, hold into tiles 15.5, setup out_of tiles 4675.4, hold out_of tiles 33.2
    flat-timing PASS tiles_off fast: setup wns 180.2 tns 0.0, hold wns 14.9 tns 0.0, setup into tiles none, hold into tiles none, setup out_of tiles none, hold out_of tiles none
    flat-timing: 9 of 9 runs reported, results in /work/main/build/checks/flat_timing

The registers were the same in the three modes: ``u_regfile.seed_q[31]``
(slow), ``u_repair_map.g_group[4].word_q[26]`` (typical, 400.5 and
464.2 ps) and ``u_group_g3.u_alloc.u_scan.slot_low_q[3][3]`` (fast) for
``clk``, and ``u_apb_slave.prdata_q[29]``, ``u_reset.u_apb_sync.stage1``
and ``u_reset.apb_stage1`` for ``pclk``. The worst path of each class that
missed before, from a scratch session that ran the check's script with
queries added at its end (not committed), is listed below.

==========================================  =======  ================================================  ============  ============
Class                                       Corner   Worst path                                        Before        Now
==========================================  =======  ================================================  ============  ============
scan inputs to first scan flops             slow     ``scan_in[28]`` into ``u_group_g6.u_run_stats``   -11.03 ps     +11.05 ps
capture inputs into tile capture registers  slow     ``cap_data[6841]`` into tile g4                   -10.07 ps     +12.01 ps
registers to output ports, hold             fast     ``rmap[18]``                                      -1.62 ps      +21.08 ps
registers to output ports, hold, all        fast     ``u_port_g6.seed_q[28]`` to ``seed[220]``         not read      +15.87 ps
repair map outputs, hold, all               fast     ``rmap[275]``                                     not read      +18.06 ps
capture inputs, hold                        fast     ``cap_data[8776]`` into tile g5                   not read      +17.77 ps
==========================================  =======  ================================================  ============  ============

Each of the three moved by what run record 20, section 3.1, put on the
reference: ``scan_in[28]`` and ``cap_data[6841]`` by 22.08 ps, the latter
staying 1.15 ps below the top's sign-off run (+13.16 ps) by what the flat
view loses on the tile's side of the path, and ``rmap[18]`` by 22.70 ps, the
later reference and the reconvergence credit, to the +21.08 ps of the top's
session there.
Against layout 16 (setup -5.9 ps, hold +6.6 ps) every figure is better, and
the check passes, so ``flat_timing`` left ``signoff/pending``. A later miss
of the check now fails CI.

``make handoff-check-flat`` on commit 20f3edf, which times the hand-off
netlists and parasitics and takes the registers from the hand-off
constraints, passed in all nine runs with the same figures.

4 Not run
=========

No whole sign-off run of the top was made, and the top is not signed off.
Its timing audit needed 8.6 to 9.3 hours a mode on this machine in run 21,
beyond the configuration's time-out of 7 hours and the 8-hour working
session (section 5). The four audit checks stay ``tool:`` rows in
``signoff/pending``. The layout is that of run 20, shown in
``pictures/top_layout20_final.png``, and the sign-off checks that judged it
there were not run again.

5 The audit tried again
=======================

The audit was started again at 10:14 on commit b7220c8, to see whether it
now ends within a working session: ``signoff run signoff/btr_top.toml
--only clocks --out build/signoff/audit_probe -j 4``, which runs the checks
that the audit needs and then the audit of each mode. At four jobs the
audits of ``func`` and ``tiles_off`` ran side by side from 10:37, one core
each, and that of ``shift`` waited for a slot. From 10:51 they ran alone on
the machine, and the counts of ``before-port`` lines in each mode's
``timing/MODE/SS/audit.tsv`` were read every ten minutes.

=====  ======  =========
Time   func    tiles_off
=====  ======  =========
10:51  387     446
11:01  880     938
11:11  1,414   1,431
=====  ======  =========

That is 51 and 49 searches a minute over 20 minutes, against 54 to 59 in
run 21, so one mode still needs about 9 hours, beyond the time-out of
7 hours and the 8-hour session. The run was stopped at 11:12 unjudged, and
the four ``tool:`` rows stand as in run 21.
