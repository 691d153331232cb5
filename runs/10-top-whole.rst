.. ============================================================================
.. 10-top-whole.rst  Whole sign-off run of the top on layout 08
.. ============================================================================

=============================================
Run 10: whole sign-off run of the top, again
=============================================

The top was run whole through the sign-off command once more (``signoff run
signoff/btr_top.toml --record -j 4``), in every mode of its configuration
(``func``, ``tiles_off``, ``shift``) at the slow, typical and fast corners.
It judged layout 08 (the routed top of commit ``715c0b9``, with the stock
clock tree) with the configuration and benches of commit ``2e0add2``, the
last commit before the designed trunk of run 09. The tile's own whole run
of run 06a (PASS) stands; its report gave each tile copy its 18.39 mW.
The run was stopped after 4 hours 30 minutes (16,174 s), as explained
below, so it wrote no verdict line, no ``report.json`` and no row of
``runs/signoff.csv``; the results below are the lines that it printed.

1 Results
=========

=====================================================  ==========  ==============================================
Checks                                                 Result      Figures or note
=====================================================  ==========  ==============================================
lock, size, structure, placement, design, equiv,       pass        every item of each check
crossings, lvs, grid, coverage, rtl, parasitics,
electrical, slack, corners, power, bench, macros,
gatesim, routing, drc, mutants
frozen, rebuilt, antenna                               N/A         nothing frozen or rebuilt; the kit has no
                                                                   antenna rules
ir                                                     open        VDD 1.872%, VDD_BT 2.538%, VSS 2.3196%
clocks, sdc, constrained, exceptions                   not ended   the timing audit, see section 2
levels, goals, faults, record                          not ended   they follow the audit
=====================================================  ==========  ==============================================

::

    PASS  slack        63 of 63 items passed, 1150 s
    PASS  power        4 of 4 items passed, 1319 s
            note: each btr_tile counts with the 18.39 mW of its own run
    OPEN  ir           0 of 3 items passed, 2245 s
            fail drop/VDD: 1.872 % (at most 1.8), 13.1 mV at hold44924 (364.365, 106.65)
            fail drop/VDD_BT: 2.538 % (at most 1.8), 17.8 mV at u_tile_g0 (71.658, 78.387)
            fail drop/VSS: 2.3196 % (at most 1.8), 16.2 mV at u_tile_g1 (203.418, 78.003)
    PASS  drc          3 of 3 items passed, 5662 s
            note: the deck ran on 257 of the die's 1284 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6244 s

2 The timing audit
==================

The command's timing audit, on which ``clocks``, ``sdc``, ``constrained``
and ``exceptions`` rest, ran for ``func`` and ``tiles_off`` at the slow
corner side by side from the start of the run. Each ran for the
configuration's patience of 4 hours and was ended by the command: in that
time the ``func`` audit had made all 13,864 port searches before the
exceptions and 2,835 of those after them, about 60% of its work (its
``audit.tsv``). The audit of ``shift`` at the slow corner then began; in
its first 9 minutes it made about 80 port searches a minute, so it too would
have run into the 4 hours, past the end of the working session. The run was
stopped there. Version 1.6d of the command thus needs more than 6 hours for
one mode's audit of the top, as runs 06 and 08 found, and the four checks
stay as ``tool:`` rows in ``signoff/pending``.

3 What it adds
==============

Run 06b judged layout 05b, with failures in structure, crossings, lvs, drc,
electrical, ir and mutants. In this whole run of layout 08 all of those
pass except ``ir``, which stands open in ``signoff/pending``.

The layout of run 09, which replaced the stock tree with the designed
trunk, was judged only with ``signoff run --only`` (run record 09).
