.. ============================================================================
.. 11-top-whole.rst  Whole sign-off run of the top on layout 09
.. ============================================================================

=======================================
Run 11: whole sign-off run of layout 09
=======================================

The top was run whole through the sign-off command (``signoff run
signoff/btr_top.toml --record -j 10``) in every mode of its configuration.
It judged layout 09 (the designed clock trunk of run 09) with the
configuration and benches of commit ``d87fa9c``, whose only change is a
patience of 7, so that each timing audit may run for 7 hours. The tile's
own whole run of run 06a (PASS) stands.

The run did not end. About 2 h 45 min after its start the machine ran out
of memory, while the layout 13 checks of run 13 ran beside it, and the
kernel stopped the command's own process (10.6 GB resident). Its three
timing audits, already started as processes of their own, ran on to their
end, but nothing was left to judge them, so the run wrote no verdict, no
``report.json`` and no row of ``runs/signoff.csv``.

1 Results
=========

Every check outside the timing audit had ended before the process was
stopped. The lines below are those that it printed.

::

    PASS  lock, size, structure, placement, design, bench, grid, crossings,
          equiv, coverage, lvs, gatesim, macros, parasitics, electrical,
          corners, slack (63 of 63), power, rtl, routing, drc, mutants
    N/A   rebuilt, frozen, antenna
    OPEN  ir           0 of 3 items passed, 1222 s
            fail drop/VDD: 2.1887 % (at most 1.8), 15.3 mV at clkbuf_leaf_15_clk_south_2_net (382.536, 38.61)
            fail drop/VDD_BT: 2.538 % (at most 1.8), 17.8 mV at u_tile_g0 (71.658, 78.387)
            fail drop/VSS: 2.3029 % (at most 1.8), 16.1 mV at u_tile_g1 (203.418, 78.003)
    PASS  drc          3 of 3 items passed, 2149 s
    PASS  mutants      2 of 2 items passed, 2288 s

``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``,
``goals``, ``faults`` and ``record`` were not judged.

2 The timing audit
==================

The audits of ``func``, ``tiles_off`` and ``shift`` at the slow corner ran
side by side from 12:12, each making 13,864 port searches before the
exceptions and as many after them. They ran at 50 to 75 searches a minute,
the slower while other runs shared the machine, and wrote their last line
at the times below (the files were checked against run 10's port order and
had no gap).

=========  ==========  ===============
Mode       Audit end   Audit time
=========  ==========  ===============
shift      18:36       6 h 24 min
tiles_off  18:55       6 h 43 min
func       19:03       6 h 51 min
=========  ==========  ===============

With the patience of 7 hours, then, a whole run of the top can end if
nothing else runs beside it and it starts at the very beginning of a
working session; this one would have ended about 7 hours after its start.
The four checks stay as ``tool:`` rows in ``signoff/pending`` until such a
run has judged them.

3 What it adds
==============

Beyond run 10 (layout 08), every check outside the audit passed on layout
09 in one whole run, except ``ir``, and the audit's time of one mode is now
measured to its end. Layout 13 (run record 13) has replaced layout 09 as
the default; it has had no whole run.
