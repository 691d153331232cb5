.. ============================================================================
.. specification.rst  Weka-BTR design specification
.. ============================================================================

======================
Weka-BTR Specification
======================

1 Design
========

Weka-BTR is the bond test and repair engine for one quadrant of the hybrid-bond
field of a stacked server processor. It tests the quadrant's 26,112 bond sites
at assembly and at boot, and computes the repair map that steers failing bonds
onto spare bonds. The engine is built in ASAP7 for a core clock of 1.5 GHz at
the slow corner (SS, 0.63 V, 100 C). It follows Weka-BTR Architecture, with
the changes recorded in the design review table.

1.1 Groups
----------

The quadrant has eight groups of 96 rows by 34 columns. The lines of a group
are listed below.

===============  ==========  =================================================
Lines            Indices     Role
===============  ==========  =================================================
regular rows     0 to 91     tested, replaced by a spare row where needed
spare rows       92 to 95    tested, replace regular rows
regular columns  0 to 31     tested, replaced by a spare column where needed
spare columns    32, 33      tested, replace regular columns
===============  ==========  =================================================

A failing spare site limits where that spare can be used (section 4). It never
counts towards a must-repair decision.

1.2 Rows per pass
-----------------

A tile compares R rows of its group at a time. R is the parameter
``ROWS_PER_PASS`` of both levels and is set once for the build in
``btr_config.vh``. It divides 96, lies between 16 and 48, and is planned at 32.
It will be fixed at first synthesis at the value whose tile comes nearest
34,000 cells. A run has P = 96/R passes. In pass k a tile compares local rows
r = 0 to R - 1, which are absolute rows a = kR + r, and bit r x 34 + c of its
capture word holds local row r, column c.

The figures that follow from R are given below. Scan flops are counted per
tile and delay cells for the whole strip. The run period is the throughput
limit of section 6.

===  ======  ==========  =============  ============  ======================
R    Passes  Run period  ``cap_data``   Tile scan     North band hold delay
             (cycles)    bits           flops (est.)  cells
===  ======  ==========  =============  ============  ======================
16   6       480         4,352          2,160         4,360
24   4       352         6,528          2,980         6,536
32   3       288         8,704          3,800         8,712
48   2       224         13,056         5,450         13,064
===  ======  ==========  =============  ============  ======================

1.3 Levels and units
--------------------

The engine has two levels. ``btr_tile`` is hardened once and placed eight times
without mirroring, as ``u_tile_g0`` to ``u_tile_g7`` from west to east, one for
each group. ``btr_top`` holds the tiles and everything else. A tile compares
and reduces. The top sequences runs, stores fail maps, allocates spares, drives
the repair map and serves the register file. The units are listed below.

=====  ==========================  ===============================================
Level  Unit                        Function
=====  ==========================  ===============================================
tile   capture register            R x 34 capture flops and the valid flop
tile   pattern generator           LFSR and word counter, R x 34 expected bits
                                   a cycle
tile   compare                     XOR, R x 34 sticky fail flags, per-row
                                   partial OR, any-fail register
tile   flush                       flush buffer, row popcount, column counts,
                                   pass state
top    north band                  capture buffers and hold delay cells, seed
                                   and repair map registers, tile input
                                   registers, stop-on-fail combine
top    clamps and power control    one clamp gate per tile output, power-good
                                   synchronizer, tile reset and clamp registers
top    sequencer                   runs, passes, seeds, pass timeout, results
top    group store                 per group (``u_group_g<g>``): SRAM wrapper,
                                   run statistics and allocator
top    repair map                  eight 47-bit repair words and their valid
                                   bits
top    register file               APB3 slave in ``pclk``, bridge to ``clk``,
                                   register bank
=====  ==========================  ===============================================

The plan estimates 34,000 cells a tile and about 40,000 in the top at R = 32.
SRAMs, clock gates, synchronizers and clamps are placed behind wrappers
(``btr_map_store``, ``btr_clock_gate``, ``btr_sync``, ``btr_reset_sync`` and
``btr_clamp``). The SRAM is the kit's ``fakeram7_256x34`` (8.93 x 42.0 um, pins
on its west edge on M4). It has a typical Liberty view only, so timing figures
that involve it are estimates.

2 Operation
===========

2.1 Sequences and runs
----------------------

A run applies 64 patterns to every bond of the quadrant. Software starts a
sequence with ``CMD.start``. A sequence performs ``CTRL.run_count`` runs back
to back (0 is taken as 1) and ends after its last run or at the first run that
is aborted. Runs are numbered n from core reset, and run n writes map
m = n mod 2 in every group.

A run that is due is checked in every cycle and starts as follows:

1. If the clamps are closed, the run ends at once with result POWER and the
   sequence ends.
2. Otherwise it waits while ``MAP_HOLD`` holds map m, or while the allocation
   of map m for run n - 2 is pending.
3. Otherwise the run starts. The ``SEED`` register is captured as the base seed
   B of the run, ``sof`` is cleared and pass 0 is issued.

A pass is issued in one cycle. ``seed_valid`` is 8'hFF, ``seed[32g +: 32]``
carries the seed of group g for pass k (section 3) and ``seed_pass`` is k. In
the same cycle every tile sees ``seed_load`` = 1 and ``pass_last`` = (k = P - 1).
All of these are registers in the north band or next to the tile.

A pass ends when every tile has reported ``pass_done``. A ``pass_done`` seen in
the 4 cycles after an issue is ignored, because it can only come from a pass
that the issue dropped. Pass k + 1 is then issued with no other wait, so the
flush of one pass overlaps the compare of the next.

A run completes when every group has written the flush rows of the last pass
into its SRAM and added its column counts. The result is OK and the run's map
is allocated. The next run of the sequence is then due.

A pass timer restarts at every issue. If ``TIMEOUT`` cycles pass (0 is taken
as 65,536) before every tile has reported ``pass_done``, the run ends with
result TIMEOUT.

The results of a run are listed below.

=======  =====================================  =========  =============  =========
Result   Cause                                  Allocated  Interrupt      Sequence
=======  =====================================  =========  =============  =========
OK       last pass flushed in every group       yes        ``run_done``   continues
                                                           if last run    or ends
POWER    clamps closed at the start or during   no         ``run_error``  ends
         the run
SOF      ``sof`` rises during the run           no         ``run_error``  ends
TIMEOUT  pass timer expires                     no         ``run_error``  ends
=======  =====================================  =========  =============  =========

If one cycle meets more than one end condition, the result is the first of
POWER, SOF and TIMEOUT. An aborted run leaves the repair map registers as they
were. Its map keeps the rows it flushed and is not allocated.

2.2 Compare cycles
------------------

Cycle 0 is the cycle in which a word is at the tile's pins.

1. Edge 1 loads the capture register from ``cap_data``. The word is valid when
   ``cap_valid`` is set, ``seed_load`` is not, and fewer than 64 valid words of
   the pass have been taken. A word at the pins in the ``seed_load`` cycle or
   earlier belongs to the previous pass and is dropped. Words after the 64th
   and before the next ``seed_load`` are ignored.
2. The pattern generator presents the expected bits of the word, aligned with
   the capture register.
3. Edge 2 ORs the mismatches of a valid word into the sticky flags and loads
   the per-row partial OR (R flops). There is no separate mismatch register.
4. Edge 3 loads ``any_fail`` with the OR of the row partials.

At edge 2 of the 64th valid word the flush buffer is loaded with the flags and
that word's mismatches, the flags are cleared in the same cycle, ``pass_done``
pulses for one cycle and the flush starts. The first word of the next pass
therefore never meets old flags. A ``seed_load`` clears the flags, the word
counter and the capture valid, which drops an unfinished pass, and loads the
pattern generator. It never disturbs a flush in progress.

2.3 Flush
---------

The flush of a pass takes R cycles. ``flush_valid`` is asserted for R
consecutive cycles, starting F cycles after ``pass_done`` (section 14), and
carries rows 0 to R - 1 in order. ``flush_row`` holds the row's 34 flags and
``flush_count`` the number of flags set among columns 0 to 31. The flush
buffer is a shift register that presents row 0 and shifts up. A flush always
ends before the next pass can end, since R is at most 48 and a pass has 64
words.

For each column c (0 to 33) the tile counts the rows of the pass whose flag c is
set. In the last pass the local rows R - 4 to R - 1 (spare rows 92 to 95) are
left out. ``pass_last`` is latched at ``seed_load`` and travels with the flush
of its pass, because the next ``seed_load`` can arrive during the flush.
``col_valid`` pulses once per pass, no later than the cycle after the last
``flush_valid``, and ``col_count`` then holds until the next update.

The top writes each flush row of group g into SRAM g at address
{m, kR + i}, where m and kR are latched for the group when its ``pass_done``
is seen. It adds the column counts into 7-bit run totals per column.

2.4 Run statistics
------------------

While the flush rows pass, each group keeps the following statistics of the
run:

* must rows: regular rows whose ``flush_count`` exceeds 2, up to 4 row indices
  and an overflow flag (Mr is their number)
* column totals T[c] for c = 0 to 31, over regular rows only
* spare column counts N32 and N33: the number of regular rows that are not must
  rows and have flag 32 or flag 33 set
* rows to read: a 96-bit map marking every regular row that is not a must row
  and has a flag set, and every spare row that has a flag set.

The statistics are cleared at run start and taken over by the allocator when
the run's allocation starts.

2.5 Fail maps
-------------

Each group has one SRAM of 256 words of 34 bits, holding two maps of 128
words. Address bit 7 selects the map and bits 6 to 0 give the absolute row.
Words 96 to 127 of a map are not used. A run writes all 96 rows of its map,
including rows without fails, so a map is defined once a run has completed on
it and is undefined from reset until then. A write replaces the whole word.
Note that the kit's behavioural SRAM model ORs a write into the old word, so
the project's simulations use a model that writes plainly.

The SRAM has one port. In each cycle a flush write goes first, then an
allocator read, then a software read. Read data is registered in the wrapper.
The flushes of run n write map m while the allocator reads the map of run
n - 1, so the two share the port but never a map.

2.6 Allocation schedule
-----------------------

The allocation of a run's map is pending from the run's completion until its
repair words are written. It starts in all eight groups in one cycle, once
the run has completed and the allocation before it has been written. Each
group scans its map and searches (section 4). When every group is done, the
eight repair words are written into the repair map registers in one cycle,
``rmap_valid`` becomes 8'hFF and stays set, and ``IRQ_STATUS.alloc_done`` is
set. Because a run start clears the run statistics, run n + 1 does not start
before the allocation of run n has taken them. Both wait for the allocation
of run n - 1, which is the condition of section 2.1.

3 Pattern generator
===================

Each tile receives a 32-bit seed S with every pass. S[31] selects toggle mode
and S[30:0] is the LFSR start. The tile regenerates the expected bits as
follows, and the bond interface must produce the same words:

1. L0 = S[30:0], or 31'h0000_0001 if S[30:0] is zero.
2. The valid words of a pass are numbered p = 0 to 63.
3. In toggle mode (S[31] = 1), L(p) = L0 for every p. Otherwise
   L(p + 1) = {L(p)[29:0], L(p)[30] ^ L(p)[27]}, a 31-bit Fibonacci LFSR with
   the polynomial x^31 + x^28 + 1.
4. The expected bit of local row r, column c in word p is
   E = L(p)[(7r + c) mod 31] ^ (S[31] & p[0]).

In toggle mode every bit flips on every word. This is the pattern of highest
switching activity and sets the VDD_BT peak (section 12).

The top derives the seed of group g for pass k from the base seed B of the run.

   seed(g, k) = {B[31], B[30:0] ^ {1'b0, k[2:0], g[2:0], 24'h000000}}

Bits 29 to 27 are inverted where k has a one and bits 26 to 24 where g has a
one. For example, B = 32'h1234_5678, g = 5 and k = 2 give 32'h0734_5678.

Reference values for an implementation are listed below. Row words are bits
33 to 0 of local rows 0 and 1, as the tile receives them.

==============  ==  ============  ==============  ==============
S               p   L(p)          row 0           row 1
==============  ==  ============  ==============  ==============
32'h0000_0000   0   31'h00000001  34'h080000001   34'h001000000
32'h0000_0000   1   31'h00000002  34'h100000002   34'h002000000
32'h0000_0000   63  31'h00000082  34'h100000082   34'h082000001
32'h1234_5678   0   31'h12345678  34'h012345678   34'h2782468ac
32'h1234_5678   1   31'h2468acf0  34'h02468acf0   34'h0f048d159
32'h1234_5678   63  31'h3e4390f3  34'h1be4390f3   34'h0f37c8721
32'hda5a_5a5a   0   31'h5a5a5a5a  34'h15a5a5a5a   34'h25ab4b4b4
32'hda5a_5a5a   1   31'h5a5a5a5a  34'h2a5a5a5a5   34'h1a54b4b4b
==============  ==  ============  ==============  ==============

4 Allocation
============

4.1 Repair model
----------------

A repair of a group replaces a set of regular rows by spare rows and a set of
regular columns by spare columns. The bond steering applies the row
replacement first and the column replacement second, so a site in a replaced
row and a replaced column is served by the spare row's site in the spare
column. A repair is valid when these three rules hold:

1. Every failing site in a regular row and a regular column lies in a replaced
   row or a replaced column.
2. A used spare row has no failing site in a regular column that stays in use
   or in a used spare column.
3. A used spare column has no failing site in a regular row that stays in use.

4.2 Algorithm
-------------

The allocator and the reference model both implement the steps below. Their
inputs are the run statistics of section 2.4 and the map in the SRAM.

1. Must columns. C_must is the set of columns c in 0 to 31 with T[c] > 4, and
   Mc is its size. The group is unrepairable if Mr > 4, the must-row list has
   overflowed, or Mc > 2.
2. Spare columns. Spare column t (32 or 33) is usable if N_t <= 4 - Mr.
3. Scan. Every row marked in the rows to read is read in ascending order.

   * A spare row s gives SRW[s - 92], its 34 flags. A spare row that is not
     read has SRW = 0.
   * A regular row a gives reg = flags[31:0] & ~C_must and
     sp = flags[33:32] & usable. If reg or sp is not zero, the row takes the
     next slot with slot_row = a, slot_reg = reg and slot_sp = sp. There are 20
     slots. A row that needs a 21st slot makes the group unrepairable, and the
     scan may stop there.

4. Search. The candidate columns cand are the OR of all slot_reg, together
   with SRW[s][31:0] & ~C_must of each spare row s whose popcount of that value
   is at most 2 - Mc. Extra column sets E are tried in this order: the empty
   set, then each single column of cand in ascending order, then each pair
   c1 < c2 of cand with c1 ascending and, for each c1, c2 ascending. Only sets
   with Mc + \|E\| <= 2 are tried. For each E, Cr is the union of C_must and
   E, and k = \|Cr\|. The spare column sets U are tried in the order {} for
   k = 0, {32} then {33} for k = 1, and {32, 33} for k = 2. A set U that holds
   an unusable column is skipped. For each pair (E, U):

   * slot i is needed if (slot_reg[i] & ~Cr) != 0 or (slot_sp[i] & U) != 0,
   * spare row s is usable if (SRW[s][31:0] & ~Cr) == 0 and
     (SRW[s][33:32] & U) == 0,
   * the pair succeeds if Mr plus the needed slots is at most the number of
     usable spare rows.

   The first pair that succeeds is taken. If none does, the group is
   unrepairable.

5. Result. The replaced rows are the must rows and the needed slot rows,
   sorted in ascending order and assigned in that order to the usable spare
   rows in ascending order. The columns of Cr in ascending order are assigned
   to U in ascending order. The repair word is defined in the interface
   specification, section 4.

4.3 Bounds and exactness
------------------------

The thresholds and the slot count follow from the repair model.

Must rows. A regular row with more than 2 failing regular sites cannot be
covered by the 2 spare columns, so every valid repair replaces it. Since
``flush_count`` counts columns 0 to 31 only, a failing spare column site never
makes a must row.

Must columns. A column with more than 4 failing regular rows cannot be covered
by the 4 spare rows, so every valid repair replaces it. T excludes the spare
rows, so a failing spare row site never makes a must column.

Spare column usability. If spare column t is used, rule 3 requires every
regular row with a fail at t to be replaced. The must rows are replaced in
any case, so Mr + N_t spare rows are needed, and N_t > 4 - Mr excludes t from
every valid repair. N_t counts rows that are not must rows, so one dead row
never disables a spare column. In the same way a dead column is a must column,
and the fails of the spare rows in it are masked by ~Cr, so one dead column
never disables the spare rows.

Slot bound. Take any valid repair and let E be its replaced columns outside
C_must. A slot row is then one of three kinds:

* replaced, at most 4 rows
* not replaced with reg != 0, so all its reg bits lie in E by rule 1. A column
  of E is not a must column and holds at most 4 failing regular rows, so
  there are at most 8 such rows
* not replaced with reg = 0, so it has a fail at a usable spare column, and
  there are at most N32 + N33 <= 8 such rows.

A repairable group therefore has at most 4 + 8 + 8 = 20 slots, and a 21st slot
proves that no repair exists.

Exactness. Assume that a valid repair exists, and take a replaced column c
outside C_must and outside cand. A regular row that stays in use and fails at c
would hold c in its slot, so there is none. A spare row that fails at c has
more than 2 - Mc failing sites outside C_must, at most 2 - Mc of which can lie
in replaced columns, so by rule 2 it is unused in every valid repair. Column c
can therefore be dropped together with one spare column, and removing a spare
column only relaxes rules 2 and 3. Every used spare column is usable by the
bound above. A valid repair then exists with E inside cand and \|U\| = \|Cr\|,
and that pair (E, U) is among those tried. For a fixed pair the rows that must
be replaced are the must rows and the needed slots, because a row outside the
slots has no fail outside C_must and none at a usable spare column. The spare
rows that can serve are the usable ones by rule 2, and any of them can serve
any replaced row. The repair exists for the pair exactly when the test of step
4 succeeds, so the search finds a repair whenever one exists, and the fixed
order makes the result unique. The reference model checks this search against
an exhaustive search over all repairs in its self-test.

The search tries at most 1 + 2 x 32 + 496 = 561 pairs when Mc = 0, at most 33
when Mc = 1 and 1 when Mc = 2.

5 Pipeline and stop-on-fail
===========================

Every tile output leaves a flop inside the tile. Every tile input except
``cap_data`` and ``cap_valid`` is registered by the top next to the tile, so no
path crosses the tile boundary twice in one cycle.

The stop-on-fail path is pipelined as listed below. Cycle 0 is the cycle in
which the failing word is at the tile's pins.

====  ================================================  =========================
Edge  Register                                          Place
====  ================================================  =========================
1     capture register                                  tile
2     sticky flags and per-row partial OR               tile
3     ``any_fail``                                      tile, output flop
4     ``sof_tile_q[g]`` from the clamped ``any_fail``   north band, above tile g
5     ``sof_half_q``, OR of four tiles                  north band, centre of
                                                        each half
6     ``sof_mid_q``, OR of both halves                  north band, strip centre
7     ``sof_q``, drives ``sof``                         beside the ``sof`` pin
====  ================================================  =========================

The latency is 7 cycles against the limit of 9. The tile pitch is 132 um
(120 um of tile and 12 um of channel). A half register lies at most 1.5
pitches (198 um) from its farthest tile, and the centre registers 2 pitches
(264 um) from each half, so no stage carries more than 264 um of wire.

At edge 7, ``sof_q`` is set when ``CTRL.sof_enable`` is set, a run is active
and ``sof_mid_q`` is set. It is cleared when a run starts and by core reset.
``sof`` therefore rises 7 cycles after the first failing word is at the pins
and stays high until the next run starts. A run completes only after the flush
of its last pass, which ends more than 7 cycles after its last word. With
``sof_enable`` set, a run with a failing word thus always ends with SOF, and a
fail never sets ``sof`` in a later run.

6 Throughput and allocation window
==================================

The run period is the interval between the first capture cycles of two
back-to-back runs. The limit is P x (64 + R) cycles, given for each R in
section 1.2. The testbench reports it as ``run_cycles``.

A pass issued in cycle 0 has its first word at the pins in cycle D_b, set by
the bond interface, and its 64th word in cycle D_b + 63 when the words come
without gaps. The engine issues the next pass D_e cycles after that word. The
last pass of a run ends with its flush, and the run completes D_f cycles after
its last word. The next run issues its first pass D_s cycles later. With
T_pass = D_b + 63 + D_e, the run period is

   T = (P - 1) x T_pass + D_b + 63 + D_f + D_s

and T <= P x (64 + R) sets the largest D_b that the bond interface may take.
D_e, D_f and D_s are set with the RTL (section 14).

The allocation of run n starts when run n completes, and run n + 1 starts in
the same condition (section 2.6). Run n + 2 needs that allocation written, so
the allocation has one run period as its window. Let A be the worst-case
allocation time, including the port cycles lost to the flush writes of the
next run (at most 96 a run). In steady state the run period is max(T, A).
Back-to-back runs therefore wait, with ``STATUS.waiting`` set, only when A
exceeds T, and a hold on a map adds its own wait. A single run, or the last
run of a sequence, is allocated as well, since its allocation waits for no
later run.

A is the sum of the scan and the search. The scan reads at most 96 rows, loses
at most 96 cycles to flush writes and adds the read latency, so it takes at
most about 194 cycles. The search tries at most 561 pairs (section 4.3). The
number of cycles per pair and the resulting A at R = 32 and R = 48 are set
with the allocator (section 14).

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are listed below. Every clock enters from the south.

==========  ======================  ===========  ===================================
Clock       Port                    Period       Use
==========  ======================  ===========  ===================================
core        ``clk``                 666.667 ps   tiles, sequencer, allocator, SRAMs,
                                                 registers
APB         ``pclk``                4.0 ns       APB slave, asynchronous to ``clk``
scan shift  ``clk`` and ``pclk``    5.0 ns       shift mode only
==========  ======================  ===========  ===================================

Uncertainty is 20 ps for setup and 8 ps for hold on every clock. Timing is
checked with extracted parasitics and 5% OCV at the slow and fast corners.

7.2 Resets
----------

``rst_n`` is synchronized in ``clk`` by ``btr_reset_sync`` and distributed
through two register stages as the synchronous core reset. ``presetn`` is
synchronized in ``pclk`` and distributed as the synchronous APB reset. Only
the reset synchronizers, the synchronizers and the clamp control registers use
asynchronous set or clear, because the kit's scan flops have neither. Every
clock gate is forced open while the synchronous reset of its domain is
asserted, so that gated flops are cleared too.

The resets and their minimum lengths are listed below.

==================  ============================  ============================================
Reset               Minimum low time              Effect when asserted alone
==================  ============================  ============================================
``rst_n``           4 ``clk`` cycles, clock       clk domain to reset values, sequence aborted
                    running                       without interrupt, repair map registers,
                                                  ``rmap_valid`` and map holds cleared, map
                                                  contents undefined, ``tile_rst`` asserted,
                                                  clamps closed, then the power sequence
                                                  restarts
``presetn``         4 ``pclk`` cycles, clock      APB side of the bridge reset, an access in
                    running                       flight dropped, clk domain keeps running
``bt_power_good``   any length, no clock needed   clamps closed at once, power-good
                                                  synchronizer cleared, ``tile_rst`` asserted,
                                                  a running run ends with POWER, then the power
                                                  sequence restarts
==================  ============================  ============================================

The minimum of ``rst_n`` covers the two synchronizer stages and the two
distribution stages, so that every core flop and clock gate is in reset at
the same time before the release starts. The same holds for ``presetn`` in
``pclk``. The outcome of each reset at the ports is given in the interface
specification, section 6.

7.3 Modes
---------

The sign-off modes are listed below. The tile level has ``func`` and
``shift`` only.

=============  ========================================================================
Mode           Conditions
=============  ========================================================================
``func``       tiles powered, ``clk`` at 1.5 GHz, ``pclk`` at 250 MHz
``tiles_off``  VDD_BT off, clamp enables held closed by case analysis, top at full speed
``shift``      ``scan_en`` = 1, ``clk`` and ``pclk`` at 200 MHz
=============  ========================================================================

8 Power domains
===============

8.1 Domains
-----------

The power domains are listed below. Both rails have one voltage, so there are
no level shifters, and clamps in the always-on top take the place of
isolation cells. The UPF describes both domains, their supply ports and the
on and off states of VDD_BT.

==========  ============  ============================  =============================
Domain      Supply        Contents                      State
==========  ============  ============================  =============================
always-on   VDD, VSS      ``btr_top`` except the tiles  on
tiles       VDD_BT, VSS   ``u_tile_g0`` to              switched off by the package
                          ``u_tile_g7``                 regulator in mission mode
==========  ============  ============================  =============================

VSS is shared and joined in metal.

8.2 Clamps and power sequence
-----------------------------

Every tile output meets one clamp gate in the top before any other load. The
clamp is a kit AND gate in ``btr_clamp`` (``u_clamp_g<g>``, about 260 gates a
tile) and gives 0 when closed. Its enable comes from an always-on clamp
register, with one copy per tile placed near the tile. The controller works
on the level of ``bt_power_good`` and never on its edges:

1. A low ``bt_power_good`` clears the power-good synchronizer and closes every
   clamp register asynchronously. The clamps close within gate delays and
   without a clock, in every mode.
2. ``tile_rst``, a register next to each tile, is asserted while the
   synchronized power-good is low or the core is in reset.
3. Once both have cleared, ``tile_rst`` stays asserted for 16 more cycles with
   the clock running. With ``test_mode`` = 1 this wait is skipped.
4. The clamps open in the cycle after the last cycle of ``tile_rst``.
   ``STATUS.clamps_open`` shows their state.

A low pulse of any length, even shorter than a clock period, restarts the
sequence at step 1. ``test_mode`` bypasses only the wait, so a low
``bt_power_good`` closes the clamps in test mode as well.

9 Floorplan
===========

9.1 Bands
---------

The strip runs west to east, with the bond interface on its north edge and a
core cluster on its south edge. Its three bands are listed below.

==========  ===========  ==============================================================
Band        Height       Contents
==========  ===========  ==============================================================
north band  about 8 um   capture buffers and hold delay cells, seed and repair map
                         registers, any-fail clamps, stop-on-fail combine
tile row    H            eight tiles 120 um wide, channels of at most 12 um between
                         them and at both ends
south band  about 45 um  eight SRAMs upright, one under each tile with pins facing
                         west, group stores, shared logic
==========  ===========  ==============================================================

The top's cells stay in the bands and the channels and never over a tile. The
shared logic (sequencer, register file, power control) sits at the centre of
the south band, under ``clk``, ``pclk`` and the APB pins. Each group store sits
under its tile, west of its SRAM's pins.

9.2 Main sizes
--------------

The tile width is fixed at 120 um by its north edge. Its height follows from
its cell area A at 62% utilization:

   H = A x (1 + g) / (0.62 x 120 um)

where g is the growth of cell area from the scan netlist to routing, 8% to
24%. With the plan's 4,500 um2 at R = 32, H lies between 65 and 75 um. The
first layout sizes the tile at 72 um, and H is then re-derived from the placed
area and rounded up to whole rows of 0.27 um. The strip is 8 x 120 + 9 x 12 =
1,068 um wide and 8 + H + 45 um high, about 1,070 by 125 um at H = 72 um.

The SRAM is 42.0 um high and stands upright in the 45 um south band. The north
band holds, above each tile, one hold delay cell and one input buffer per
capture bit (34R + 1 each), 33 seed flops, 48 repair map flops, the any-fail
clamp and ``sof_tile_q``. At R = 32 that is about 180 um2 of cells against
1,056 um2 of band per tile pitch, so the band height is set by routing from
the pins and not by cell area.

9.3 Pins and layers
-------------------

The pin sides are listed below. North ports lie in group order from west to
east, each group's ports above its own tile, in the bond interface's order.

=======  ===========  =========================================================
Level    Edge         Pins
=======  ===========  =========================================================
top      north        ``cap_data``, ``cap_valid``, ``seed``, ``seed_valid``,
                      ``seed_pass``, ``rmap``, ``rmap_valid``, ``sof`` (centre)
top      south        clocks, resets, ``bt_power_good``, APB, ``irq``, test
tile     north        ``cap_data``, ``cap_valid``, ``seed``, ``any_fail``
tile     south        all other signal pins
=======  ===========  =========================================================

The tile's north pins are placed in row-major order from west to east on M3 and
M5. At R = 32 there are 1,122 of them in 120 um, 214 nm apart on each layer,
and at R = 48 there are 1,666, 144 nm apart, which leaves at least three
tracks per pin on either layer.

Tiles route signals on M2 to M6 and the top on M2 to M7. The tile's grid has
M1 and M2 rails and M5 and M6 straps, and its supply pins (VDD_BT, VSS) are its
M6 straps. The top joins them with M7 straps. M8 and M9 carry all three rails
from bumps at a 50 um pitch that interleave VDD, VDD_BT and VSS. VSS gets the
largest share of the M8 and M9 straps, and each bump is fed over its pad.

10 Clocking
===========

``clk`` enters at the middle of the south edge. The top's tree runs as a
balanced trunk along the south band, with a branch to each tile's clock pin
and branches up the channels to the north band. Each tile's clock pin is
reached earlier than the top's registers by the tile's own insertion delay,
so tile and top registers are clocked together. The SRAM clock pins join the
register tree in the south band. ``pclk`` feeds only the APB side of the
register file at the centre of the south band.

11 Timing budgets
=================

The port budgets of the top come from the requirements and count from the mean
clock arrival at the registers, with minimum input and output delays of 0.
They are listed with the ports in the interface specification, section 1.

Inside the tile an input pin reaches its first flop within 250 ps and a flop
reaches an output pin within 150 ps at the slow corner. Capture inputs keep
240 ps outside the top and up to 100 ps in the top for the port buffer, the
wire and the hold delay cell. The tile's own constraints follow from that and
are listed below.

=============================  ===============  ====================================
Tile ports                     Delay at pin     Left inside the tile
=============================  ===============  ====================================
``cap_data``, ``cap_valid``    input 340 ps     327 ps to the capture flop
other inputs                   input 417 ps     250 ps to the first flop
outputs                        output 517 ps    150 ps from the output flop
=============================  ===============  ====================================

Setup uncertainty is taken from the share inside the tile. With a minimum
input delay of 0 and about 190 ps of clock latency at the fast corner, hold at
the capture flops needs about 25 ps, which one delay cell per capture bit in
the north band provides.

12 IR drop budget
=================

The static IR limit is 3% per rail at 1.25 times peak current. Static drop is
linear in current, so this is 2.4% at peak. The drops of the two levels add,
and the budget is shared out as listed below.

=======  ================================================  =====  =====
Rail     Peak                                              Tile   Top
=======  ================================================  =====  =====
VDD_BT   toggle pattern, every bond toggling every cycle   0.6%   1.8%
VDD      flush during allocation, 4 mW per SRAM            none   1.8%
VSS      both peaks at once                                0.6%   1.8%
=======  ================================================  =====  =====

The tile is judged alone at its own peak. The top is judged with every tile
drawing its own peak current, so VSS carries both peaks at once.

13 Test
=======

Every flop is a scan flop except the reset synchronizers, the synchronizers
and the clamp control registers. The chains are listed below. A chain stays
within one clock.

===========================  ========================================
Scan ports                   Chain
===========================  ========================================
``scan_in[i]``, i = 0 to 3   top chain i
``scan_in[4 + 4g + j]``      chain j (0 to 3) of ``u_tile_g<g>``
===========================  ========================================

``scan_out[i]`` ends the chain that ``scan_in[i]`` starts. Tile chain outputs
pass through the clamps, so they read 0 while the clamps are closed.

A chain holds at most 1,600 flops. The bound is set at R = 48, where the tile
holds about 3 x 34R + R + 2 x 204 + 100 flops (section 1.2), about 1,360 a
chain. The separate mismatch register of the plan would add 34R flops and
give about 1,770 a chain, which is why the tile has none. The top's four
chains can hold at most 6,400 scan flops.

Clock gates are kit ICG cells behind ``btr_clock_gate``, with the test enable
driven by ``scan_en`` or ``test_mode``. In the tile they gate the sticky flags,
the pattern generator, the flush buffer and its pipeline and the column
counters when idle. In the top they gate the allocator and the register file.
Shift runs at 200 MHz on ``clk`` and ``pclk`` with ``scan_en`` = 1.

14 Figures to be set
====================

The figures below depend on results not yet known. The formula or rule that
sets each one is given in the section named.

=================================  =========  ==========================  ================================
Figure                             Section    Planned                     Set at
=================================  =========  ==========================  ================================
R                                  1.2        32                          first synthesis
tile cells and area at R           1.3, 9.2   34,000 cells, 4,500 um2     first synthesis
top cells                          1.3        40,000                      first synthesis
tile height H                      9.2        72 um                       first tile placement
strip size                         9.2        1,068 x 125 um              first tile placement
tile clock insertion delay         10         none                        first tile layout
flush offset F                     2.3        none                        tile RTL
engine cycles D_e, D_f, D_s        6          none                        top RTL
largest bond interface delay D_b   6          none                        top RTL
allocation time A, R = 32 and 48   6          none                        allocator RTL
scan flops a chain, tile and top   13         at most 1,600               first scan insertion
=================================  =========  ==========================  ================================
