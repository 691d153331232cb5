.. ============================================================================
.. 01-rows-per-pass.rst  First synthesis and the choice of R
.. ============================================================================

==============================
Run 01: first synthesis, R set
==============================

The tile was synthesized at each allowed value of ``ROWS_PER_PASS`` from the
same RTL (the tile of commit ``c17a939`` with the pattern-state copies of
``ce944af``), against the slow-corner RVT libraries at 666.667 ps, with no
layout buffering. The flow's own synthesis (RVT and LVT, registers kept,
functional SDC) was run at R = 32 and R = 48 as the first step of the tile
layout runs 02 and 03.

The cell counts are listed below.

==  ==========  =========  ==========  ====================  ===============
R   Tile cells  Registers  Area (um2)  Flow synthesis cells  Distance to 34k
==  ==========  =========  ==========  ====================  ===============
16  6,967       2,235      1,051.1     not run               27,033
24  9,040       3,091      1,429.6     not run               24,960
32  12,136      3,947      1,852.8     13,511                21,864
48  16,180      5,659      2,605.8     21,372                17,820
==  ==========  =========  ==========  ====================  ===============

R = 48 comes nearest the planned 34,000 cells by either count, so
``BTR_ROWS_PER_PASS`` was set to 48 in commit ``606375b``. The tile is far
below the plan's estimate because the flush buffer shifts its rows out
through one row counter, and the column counts are summed one row a cycle
during the flush, where the plan had counted R row popcounts and 34 column
popcount trees.

Consequences checked at R = 48:

* Tile scan flops are 5,659, or 1,415 a chain over four chains, inside the
  1,600 bound.
* Both benches pass at R = 48 (sign-off ``--only lock,design,bench``):
  ``run_cycles`` 223 against the limit of 224, ``sof_latency_cycles`` 7
  against 9.
* The worst-case allocation of a group takes at most 213 cycles (see the
  specification, section 6), so a dense map can hold the run after next
  for a few cycles, and sparse maps never do. The derivation was corrected
  later to 217 cycles, the figure that the dense case measures.

Not checked here: the top's own cell count, which follows in the top's
placement record.
