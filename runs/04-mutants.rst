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
