.. ============================================================================
.. 04-mutants.rst  Mutant runs of the top bench
.. ============================================================================

================================
Run 04: mutants of the top bench
================================

The sign-off mutant check (``--only mutants``) draws 30 mutants over all
modules of the top and 20 more in its control logic. The bench must catch 26
and 14. It was run four times as the bench grew, each in about 7 to 11
minutes.

The scores are listed below.

=====  =========  ===============  ================  =========================================
Run    Commit     All (bar 26)     Control (bar 14)  Tests added before the run
=====  =========  ===============  ================  =========================================
04a    ca990a6    14 of 30         14 of 20          first bench, 12 runs
04b    f817a1d    21 of 30         18 of 20          probe maps in every group, sof from every
                                                     row of every tile, APB reset checks
04c    f969cd4    22 of 30         18 of 20          prdata on unmapped accesses, whole-map
                                                     readback after a power cycle
04d    f969cd4    23 of 30         18 of 20          core outputs at reset value by the third
                                                     clk edge after rst_n falls
=====  =========  ===============  ================  =========================================

Run 04c ran on the bench of ``f969cd4`` before its reset-edge check was
added. The control bar passes. The all-modules bar is missed by three and stays in
the open items. Four further mutants of run 04d were proved equivalent by
the check itself.

Survivors
=========

For six survivors the bench's author found, from the specification, no
port outcome that they can change. These are arguments, not proofs:

* The last-row compare of the run statistics (two mutants): a group's
  "run flushed" flag also needs the tile's ``col_valid``, which comes in the
  same cycle as the last flush row, so a wrong row compare is masked.
* Spare rows counted in one column total: the column then becomes a must
  column only when its regular fails outnumber the usable spare rows, so
  every valid repair replaces it anyway and the search finds the same first
  success.
* The saturation constant of a column total (5 against 4): both give 5 for a
  total of 5, and only "more than 4" is used.
* A candidate bit dropped from the candidate count, and the singles phase of
  the search forced on: neither changes a repair word, because the search is
  exact; only the allocation time changes, which the specification bounds
  but does not fix.

Three survivors have no argument yet: the reset value of the tile's staged
row flag, the APB reset distribution stage (likely masked now that ``pready``
is gated by the reset synchronizer), and the reset value of unused slots'
spare-column bits. They need further tests.

Run 04e: survivors answered
===========================

Run 04e repeats the check on the draw of run 04d, which has not moved. The
bench adds three tests for its survivors, written from the specification:

* A power loss after the first flush of a run. A power loss leaves the fail
  maps as they were, so the map of the aborted run must hold the rows that
  the run flushed and the older rows of its later passes (run ``restart``).
  The tile's staged row flag, reset to 1, wrote a zero row there.
* ``prdata`` and ``pslverr`` at 0 once ``presetn`` has been low for 4
  ``pclk`` edges. The minimum APB reset covers the synchronizer and both
  distribution stages and so reaches every flop of the APB side. A read of
  nonzero data now comes right before one APB reset (run ``resets``).
* The search length at the pins (run ``maps``). No search is made for a map
  over the candidate bound, so its repair words must arrive well before
  those of a map whose search tries all 56 sets. Four regular fails and one
  spare-row fail in column 26 must leave it below the must-column limit, so
  the search reaches it only after the singles below it, and that map must
  take longer than the same map with a fifth regular fail. The column 26
  maps are run in one group at a time, because the update waits for the
  slowest group and a group that ends early would not show.

The maps of the search test are built in the bench. Their times from the
last word of the run to the repair map update are listed below.

=================================  =====  ===========================
Map                                Sets   Cycles
=================================  =====  ===========================
clean                              1      70
full search, 10 candidates         56     134
over the candidate bound, 11       0      75 (40 fewer required)
column 26 searched                 10     95
column 26 a must column            1      87 (5 fewer required)
=================================  =====  ===========================

The bench still passes on the RTL, in 374 us of simulated time against 353
before, and 10.5 s of run time for the twelve runs.

The scores of the run are listed below.

=====  ======================  ===============  ================
Run    Commit                  All (bar 26)     Control (bar 14)
=====  ======================  ===============  ================
04e    9314bba and this bench  27 of 30         18 of 20
=====  ======================  ===============  ================

The mutants of the all-modules draw, and the two survivors of the control
draw, are listed below with the run that caught them or the argument that
answers them.

======  ================  ========================================================  ======================
Mutant  Module            Change                                                    Result
======  ================  ========================================================  ======================
0       btr_tile_control  reset value of ``row_staged`` set, tile 6                 caught, ``restart``
1       btr_run_stats     last-row compare against 15, group 1                      survived, argument (a)
2       btr_alloc_scan    ``slot_any`` read from the wrong slot, group 5            caught, ``probes``
3       btr_compare       row difference bit 39 stuck at 0, tile 1                  caught, ``sof``
4       btr_alloc         candidate 3 left out of the count, group 7                caught, ``maps``
5       btr_flush         flush buffer load condition inverted, tile 2              caught, ``last``
6       btr_alloc_search  ``stage_first_valid`` stuck at 1, group 6                 caught, ``maps``
7       btr_sequencer     SOF abort stuck at 0                                      caught, ``timeout``
8       btr_tile_port     ``seed_valid_q`` stuck at 0, group 0                      caught, ``last``
9       btr_capture       capture bit 507 inverted, tile 7                          caught, ``last``
10      btr_clamp         ``col_count[31]`` clamp input stuck at 0, tile 4          caught, ``probes``
11      btr_repair_map    clock gate reset term inverted, group 1                   caught, ``resets``
12      btr_column_count  spare rows counted in column 26, tile 2                   caught, ``maps``
13      btr_pattern_gen   reset value of ``toggle_mode`` set, tile 1                proved equivalent
14      btr_regfile       ``IRQ_ENABLE`` read decode inverted                       caught, ``last``
15      btr_sync          core-up synchronizer stage 1 stuck at 1                   caught, ``resets``
16      btr_map_store     software read address bit 3 stuck at 1, group 3           caught, ``hold``
17      btr_power_ctrl    ``tile_rst_q`` stuck at 1                                 caught, ``last``
18      btr_reset_ctrl    APB reset stage 2 stuck at 0                              caught, ``resets``
19      btr_apb_slave     read data not cleared on writes and errors                caught, ``apb``
20      btr_tile          control reset stuck at 1, tile 0                          caught, ``last``
21      btr_sof_combine   ``sof_tile_q[1]`` stuck at 0                              caught, ``sof``
22      btr_group         ``run_pass_q`` bit 1 stuck at 1, group 0                  caught, ``last``
23      btr_apb_core      reset value of ``wdata_q`` bit 26 set                     proved equivalent
24      btr_clock_gate    repair map clock gate test pin inverted                   proved equivalent
25      btr_reset_sync    core synchronizer stage 2 never reset                     caught, ``resets``
26      btr_top           ``scan_en`` stuck at 1 in the APB gate test term          proved equivalent
27      btr_alloc_scan    spare row write address bit 0 stuck at 0, group 4         caught, ``maps``
28      btr_alloc_scan    slot reset condition stuck at 1, group 3                  caught, ``probes``
29      btr_alloc_scan    scan row index bit 1 stuck at 0, group 6                  caught, ``timeout``
30      btr_alloc_scan    reset value of unused ``slot_spare_q`` inverted, group 1  survived, proof (b)
31      btr_alloc_scan    ``regular_highest[31]`` stuck at 1, group 0               caught, ``maps``
32      btr_alloc_scan    slot write stuck at 0, group 4                            caught, ``maps``
33      btr_run_stats     column total saturation at ``sum > 4``, group 3           survived, proof (c)
99      btr_run_stats     last-row compare inverted, group 0                        survived, argument (a)
106     btr_alloc_search  singles enabled with no usable spare column, group 2      survived, argument (d)
======  ================  ========================================================  ======================

The survivors of run 04e are answered below. Two are proved equivalent by
hand, and three change no port outcome that the specification fixes.

(a) Mutants 1 and 99, the last-row compare of the run statistics.
``pass_rows_done`` is read only in the run-flushed condition, together with
``pass_columns_done``, and each ``pass_done`` clears both. The tile raises
``col_valid`` in the cycle of the R-th ``flush_valid`` of a pass and never
without the rows before it. A tile reset ends the flush together with its
``col_valid``, and the clamps open again only as the tile leaves reset. When
the group sees the ``col_valid`` of the last pass it has therefore seen the
R-th row, and ``pass_rows_done`` is set whether the compare fires at row 16,
at row 1 or at row R. The proof of the check cuts out cell instances, the
clamp gates among them, so it likely takes ``col_valid`` as a free input and
cannot decide these two.

(b) Mutant 30, the reset value of a slot's spare flags. The flags reach the
search only through the needed-slot term, where they are ANDed with
``slot_valid``. That is ``slot_used``, which the same reset clears, and a
slot's used bit is set only on the edge that writes its spare flags. The
reset value is therefore never read, and the mutant is equivalent.

(c) Mutant 33, the saturation compare of a column total. ``sum > 4`` and
``sum > 5`` differ only at a sum of 5, where the correct logic passes
``sum[2:0]`` = 5 and the mutant the saturated value 5. The totals agree for
every input, and the mutant is equivalent.

(d) Mutant 106, singles tried with no usable spare column. Stage 2 of the
search qualifies every set again with the spare column choices, and for
these singles both are disallowed, so none of them can fit and the repair
word does not change. The allocation takes up to 10 cycles longer. The
specification counts the search in column sets with a bound of 56 and does
not say whether a set whose spare column choices are all skipped takes a
cycle, so no specified port outcome changes. It belongs to the control draw,
which passes its bar.

With these answers the check passes both bars in 24 minutes at 2 jobs. The
sign-off still reports the check as failed, because its pending list keeps a
row for the top's mutants, and that row is now to be removed.

Mutant 106 (d) is now caught. The top bench's ``maps`` run adds the map of
the full search with flags in columns 32 and 33 on five of its slot rows, so
that neither spare column is usable and only the empty set is tried
(Weka-BTR Specification, section 4.2). A search without a fitting set takes
11 + N + W + S cycles and a scan that ends unrepairable 7 + N + W
(section 6), so the map must be done 4 cycles after the map over the
candidate bound, and the run fails at more than 5. The RTL gives 4 cycles
(79 against 75) and a copy with the mutation 13. Mutants 1, 30, 33 and 99
stay as argued in (a) to (c).
