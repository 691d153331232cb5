.. ============================================================================
.. 21-top-whole.rst  Whole sign-off run of the top on layout 20, cut in the audit
.. ============================================================================

=======================================================
Run 21: whole sign-off run of layout 20, cut in the audit
=======================================================

``make signoff SIGNOFF_JOBS=10`` was started at 06:22 on commit ``c778d87``
with the machine otherwise idle. The tile's stages and its whole run stood
(SIGNOFF PASS, run record 20), and the top's layout stood (layout 20, DEF
equal to that of run 20), so the only stage due was the top's whole run,
``signoff run signoff/btr_top.toml --record -j 10``, as in run 14. A first
start with the project's default of four jobs was stopped after two minutes
and started again with ten, so that the three timing audits would start as
early as in run 14.

1 Results
=========

Every check outside the timing audit ended within 53 minutes and passed.
The lines below are those that the command printed, notes left out.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 34 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 82 s
    PASS  placement    4 of 4 items passed, 115 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  crossings    10 of 10 items passed, 282 s
    PASS  grid         9 of 9 items passed, 288 s
    PASS  coverage     3 of 3 items passed, 464 s
    PASS  bench        16 of 16 items passed, 612 s
    PASS  power        4 of 4 items passed, 781 s
    PASS  macros       11 of 11 items passed, 954 s
    PASS  parasitics   3 of 3 items passed, 1042 s
    PASS  electrical   19 of 19 items passed, 1046 s
    PASS  slack        63 of 63 items passed, 1049 s
    PASS  corners      14 of 14 items passed, 1050 s
    PASS  lvs          7 of 7 items passed, 1066 s
    PASS  rtl          7 of 7 items passed, 1092 s
    PASS  gatesim      24 of 24 items passed, 1274 s
    PASS  ir           3 of 3 items passed, 1602 s
    PASS  routing      6 of 6 items passed, 1985 s
    PASS  drc          3 of 3 items passed, 2972 s
    PASS  mutants      3 of 3 items passed, 3147 s

The run was stopped in its timing audit (section 2), so it wrote no verdict,
no ``report.json`` and no row of ``runs/signoff.csv``, and its figures were
not read from a report. The hold report of ``func`` at the fast corner
gives +14.9 ps, as the ``--only`` runs of run 20 did, and the mutant table
(``mutants/mutants.csv``) gives 28 of 30 mutants caught (one of them by a
bench that hung) and 19 of 20 in control logic. The layout is that of run
20, shown in ``pictures/top_layout20_final.png``.

2 The timing audit
==================

The audits of ``func``, ``tiles_off`` and ``shift`` at the slow corner
started at 06:38, side by side, one core each, and made their first
search from a port at about 06:43. Each searches from every one of the
top's 13,877 ports, before the exceptions are applied and as many times
after. The counts below are the ports searched before the exceptions, read
during the run as the lines ``before-port`` of each mode's
``timing/MODE/SS/audit.tsv`` in the run's folder. From 07:25 on only the
audits, the early run and the tile's whole run of section 4 ran beside
each other.

=====  ======  =========  ======
Time   func    tiles_off  shift
=====  ======  =========  ======
07:25  1,824   1,718      1,947
07:35  2,358   2,252      2,521
07:45  2,891   2,786      3,055
07:55  3,426   3,319      3,676
08:05  3,970   3,862      4,263
08:15  4,599   4,449      4,891
08:25  5,101   4,951      5,436
=====  ======  =========  ======

That is 54 to 59 searches a minute in each mode over the hour from 07:25
(50 to 63 in spans of 10 minutes), against 74 before and 63
after the exceptions in run 14 on layout 13. At those rates, with the
searches after the exceptions slower by the same ratio as in run 14, one
mode needs 3.9 to 4.3 hours before the exceptions and 4.6 to 5.0 after,
8.6 to 9.3 hours in all. The configuration's patience of 7 multiplies the audit's time-out
of 60 minutes (the command's default for a tool run, as its source reads,
and 4 hours at a patience of 4 in run 10) to 7 hours, so the audits would have failed by time-out at
about 13:38, and the machine's working session of 8 hours ends before any
of them could finish.

3 Consequences
==============

The whole run of the top cannot end on this machine at these rates, with or
without a longer patience. The four checks that the audit makes are listed
again as ``tool:`` rows in ``signoff/pending`` (``btr_top:clocks``,
``btr_top:sdc``, ``btr_top:constrained``, ``btr_top:exceptions``), with these
stand-ins:

* ``sdc``, ``constrained`` and ``exceptions``: the command's early run on the
  routed top, ``signoff run signoff/btr_top.toml --early
  build/btr_top/final/btr_top.def``, which traces the bits of an input bus
  that the SDC names alike together. It ran beside the audits, from 07:25 to
  08:09, and passed:

  ::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  placement    2 of 2 items passed, 45 s
      PASS  exceptions   3 of 3 items passed, 2528 s
      PASS  constrained  26 of 26 items passed, 2530 s
      PASS  sdc          30 of 30 items passed, 2550 s
      figures: timed_endpoints=1.0529e+05 exceptions=15 excepted_endpoints=600 max_delays_ns=1.666
      SIGNOFF PARTIAL btr_top (not signed off): 5 passed; ...

  ``make top-early`` makes the same run on the placed top in CI.
* ``clocks``: the own port register skew check (``make checks-port-skew``,
  28.9 / 29.9 / 29.1 ps against 30 ps on layout 20) and clock pin slew check
  (``make checks-clock-slew``, 55.6 ps against 60 ps), both run in run 20.

As the command's source reads (not run), a ``tool:`` row under which
nothing fails gives only a note, so a whole run that ends its audits on a
faster machine can give SIGNOFF PASS with the rows in place, and a whole run
whose audits end by time-out gives SIGNOFF OPEN with them, after about
7 h 20 min.

The change of the open items' keys makes the tile's whole run due again,
since its stamp holds them; it was run again on the same tile (section 4).

4 The tile's whole run
======================

``make signoff-tile`` ran again beside the top's audits, with the new keys
of the open items.

It ended at 08:25 after 15 minutes with the same verdict and figures as
run 20, and ``runs/signoff.csv`` was left unchanged:

::

    SIGNOFF PASS btr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=18.595 period_ns=0.66667 setup_slack_ns=0.017282 hold_slack_ns=0.00717 ...
