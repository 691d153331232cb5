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
the changes recorded in Weka-BTR Design Review.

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
``btr_config.vh``. The RTL accepts every divisor of 96 from 16 to 48. R was set
to 48 at first synthesis, because that tile came nearest the planned 34,000
cells. A run has P = 96/R passes. In pass k a tile compares local rows r = 0
to R - 1, which are absolute rows a = kR + r, and bit 34r + c of its capture
word holds local row r, column c.

The figures that follow from R are given below. Tile cells are those of first
synthesis. Scan flops are counted per tile from the RTL, 103R + 538 + 32 x
ceil(R/8), and the run period is the throughput limit of section 6.

===  ======  ==========  ============  ==========  =========  ==========
R    Passes  Run period  ``cap_data``  Tile cells  Tile scan  Flops a
             (cycles)    bits                      flops      tile chain
===  ======  ==========  ============  ==========  =========  ==========
16   6       480         4,352         6,967       2,250      563
24   4       352         6,528         9,040       3,106      777
32   3       288         8,704         12,136      3,962      991
48   2       224         13,056        16,180      5,674      1,419
===  ======  ==========  ============  ==========  =========  ==========

The build uses R = 48. Every figure in this specification that depends on R is
given at R = 48 unless a formula in R is stated.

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
tile   capture register            R x 34 capture flops, valid flop and word
                                   counter
tile   pattern generator           seed hold register and one LFSR state copy
                                   for each band of 8 rows
tile   compare                     XOR, R x 34 sticky fail flags, per-row
                                   partial OR, ``any_fail`` register
tile   flush                       flush buffer, two-stage row count, pass and
                                   flush control
tile   column counts               32 column counters and the count bus
top    north band                  capture buffers and hold delay cells, seed
                                   and repair map registers, stop-on-fail
                                   combine
top    tile ports                  per tile (``u_port_g<g>``): tile input
                                   registers, seed registers in the north
                                   band, clamp register copy, group control
                                   registers
top    half relays                 per half of the strip (``u_relay_west``,
                                   ``u_relay_east``): seed relay, map read
                                   relay and repair map read relay
top    clamps and power control    one clamp gate per tile output, power-good
                                   synchronizer, tile reset and clamp registers
top    sequencer                   runs, passes, pass timeout, results,
                                   allocation hand-off
top    group store                 per group (``u_group_g<g>``): SRAM wrapper,
                                   run statistics and allocator
top    repair map                  eight 47-bit repair words and their valid
                                   bits
top    register file               APB3 slave in ``pclk``, bridge to ``clk``,
                                   register bank
=====  ==========================  ===============================================

A tile synthesized to 16,180 cells in the first synthesis and to 21,372 cells
with the layout libraries and registers kept, far below the planned 34,000.
The flush buffer shifts its rows out through one row counter and the column
counts are summed one row a cycle during the flush, where the plan had counted
R row popcounts and 34 column popcount trees.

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
sequence with ``CMD.start``, which is taken only while no sequence is active.
``CTRL.run_count`` is sampled at the start, and the sequence performs that many
runs back to back (0 is taken as 1). It ends after its last run or at the
first run that is aborted. Runs are numbered n from core reset, counting only
runs that started, and run n writes map m = n mod 2 in every group.

A run that is due is checked in every cycle and starts as follows:

1. If the clamps are closed, the run ends at once with result POWER and the
   sequence ends. ``STATUS.busy`` falls at once, with no drain. The run does
   not count, so the map of the next run is unchanged.
2. Otherwise it waits while ``MAP_HOLD`` holds map m, while the allocation of
   a completed run is queued and not yet launched, or while the allocation of
   map m is active, which ends when its repair words are in the repair map
   registers (section 2.6).
3. Otherwise the run starts in that cycle, cycle S. ``sof`` falls in cycle
   S + 2 and pass 0 is issued, with ``seed_valid`` high in cycle S + 2.

The base seed B of a run is the value that the ``SEED`` register holds in
cycle S - 1. The sequencer's seed register loads ``SEED`` at every clock edge
except the edges that end cycles S to the last cycle of the run, so it holds
B from cycle S until the run completes or is aborted. The seed relay of each
half loads the sequencer's register at every edge and holds B from cycle
S + 1. The seed registers of the tile ports, which lie in the north band above
each tile, load directly from the relay of their half at the end of cycle
S + 1, with no other register between.

A ``SEED`` write therefore applies to every run that starts at least one
cycle after ``SEED`` first holds the new value. Software cannot observe
cycle S, so a write made while a sequence is active applies from the next
run or from the run after it.

A pass is issued in one cycle. ``seed_valid`` is 8'hFF, ``seed[32g +: 32]``
carries the seed of group g for pass k (section 3) and ``seed_pass`` is k. In
the same cycle every tile sees ``seed_load`` = 1 and ``pass_last`` = (k = P -
1). These are registers in the north band and beside each tile, and they
change two cycles after the sequencer decides to issue. ``TIMEOUT`` is sampled
at every issue.

A pass ends when every tile has reported ``pass_done``. A ``pass_done`` at a
tile pin from 2 cycles before to 2 cycles after the ``seed_load`` cycle is not
counted for the new pass, because it comes from a pass that the issue has
dropped or ended. Pass k + 1 is then issued with no other wait, so the flush
of one pass overlaps the compare of the next.

A run completes when every group has written the flush rows of the last pass
into its SRAM and added its column counts. The result is OK and the run's
allocation is queued. The next run of the sequence is then due.

A pass that has not ended ``TIMEOUT`` cycles after its ``seed_valid`` cycle
aborts the run with result TIMEOUT (0 is taken as 65,536). The timer runs only
while passes are issued, and not while the run waits for its last flush.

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

Within one cycle the sequencer takes the first of these conditions: clamps
closed, ``sof`` set, the pass ended, the timer expired. A pass that ends in the
cycle of its timeout therefore goes on, and a ``sof`` in the cycle of a pass
end aborts the run. While the run waits for its last flush, a closed clamp
gives POWER and a rise of ``sof`` gives SOF. SOF and TIMEOUT are not taken in
the 5 cycles after each issue, because ``sof`` of the previous run is still
high in the first cycles of a new one. ``sof`` is a level, so a fail in that
window aborts the run when the window closes.

An aborted run leaves the repair map registers as they were. Its map keeps the
rows that were flushed and is not allocated. After an abort ``STATUS.busy``
stays high for 127 more cycles, long enough for a tile to finish the pass it
was given and flush it, and ``CMD.start`` is ignored meanwhile.

2.2 Compare cycles
------------------

Cycle 0 is the cycle in which a word is at the tile's pins. The tile handles it
as follows:

1. Edge 1 loads the capture register from ``cap_data``. The word is valid when
   ``cap_valid`` is set, ``seed_load`` is not, and fewer than 64 valid words of
   the pass have been taken. Words after the 64th and before the next
   ``seed_load`` are ignored.
2. The pattern generator presents the expected bits of the word, aligned with
   the capture register.
3. Edge 2 ORs the mismatches of a valid word into the sticky flags and loads
   the per-row partial OR (R flops). There is no separate mismatch register.
4. Edge 3 loads ``any_fail`` with the OR of the row partials, so ``any_fail``
   is high in cycle 3.

At edge 2 of the 64th valid word the flush buffer is loaded with the flags and
that word's mismatches, and the flags are cleared in the same cycle. The first
word of the next pass therefore never meets old flags. ``pass_done`` is high
in cycle 2 for one cycle, and the flush starts.

A ``seed_load`` at the tile's pins in cycle L starts a new pass (L is a cycle
of the tile, not the run start S of sections 2.1 and 5). The word at the pins
in cycle L is dropped, and the first word of the new pass may be at the pins
in cycle L + 1. The word already in the capture register in cycle L still
belongs to the old pass. It can raise ``any_fail``, and as a 64th word it
completes that pass. The flags, the word counter and the capture valid are
cleared one cycle after ``seed_load``, which drops an unfinished pass. A
``seed_load`` never disturbs a flush in progress. After an abort the old pass
belongs to the aborted run, and sections 2.3 and 5 give how the top keeps it
apart from the new run.

The seed is taken into a hold register at the end of cycle L, and the state
copies load from it a cycle later, before the first word of the new pass is
compared in cycle L + 2. The rule that replaces a zero start state (section 3)
is applied after the hold register. In toggle mode each state copy is
inverted on every valid word, so the expected bits are plain taps of the
state in both modes.

``tile_rst`` is registered inside the tile, once for each unit, so the tile
enters and leaves reset one cycle after its pin. A ``tile_rst`` wins over a
``seed_load`` of the same cycle.

2.3 Flush
---------

The flush of a pass takes R cycles. ``flush_valid`` is high for R consecutive
cycles, from cycle 4 to cycle R + 3 after the 64th word, which is 2 cycles
after ``pass_done``. It carries rows 0 to R - 1 in order. ``flush_row`` holds
the row's 34 flags and ``flush_count`` the number of flags set among columns 0
to 31. The count is taken in two register stages. The flush buffer is a shift
register that presents row 0, shifts up and fills with zeros, so it is empty
when a flush ends. ``flush_row`` and ``flush_count`` keep the last row after a
flush. A flush always ends before the next pass can end, since R is at most 48
and a pass has 64 words.

For each regular column c (0 to 31) the tile counts the rows of the pass whose
flag c is set. In the last pass the local rows R - 4 to R - 1 (spare rows 92 to
95) are left out. ``pass_last`` is latched at ``seed_load`` and travels with
the flush of its pass, because the next ``seed_load`` can arrive during the
flush. ``col_valid`` pulses in the cycle of the last ``flush_valid``, and
``col_count`` (6 bits a column, 192 bits) then holds until the next
``col_valid``. The spare columns have no count, because the allocator never
uses one.

The top writes each flush row of group g into SRAM g at address {m, kR + i},
where m is the map of the run that issued the pass and k its pass number. The
group latches both when it sees the pass's ``pass_done``, taking them from its
group controls as they stood two cycles before that ``pass_done`` was at the
tile pin. The controls change in the ``seed_load`` cycle, and a ``pass_done``
comes at least 66 cycles after the ``seed_load`` of its own pass and at most
one cycle after the next, so the values are always those of its own pass. One
cycle after ``col_valid`` the group adds the held ``col_count`` into the run
totals.

2.4 Run statistics
------------------

While the flush rows pass, each group keeps the following statistics of the
run:

* must rows: regular rows whose ``flush_count`` exceeds 2, up to 4 row indices
  and an overflow flag (Mr is their number)
* column totals T[c] for c = 0 to 31, over regular rows only, each saturating
  at 5 in 3 bits because only T[c] > 4 is used
* spare column counts N32 and N33: the number of regular rows that are not must
  rows and have flag 32 or flag 33 set, each saturating at 7
* rows to read: a 96-bit map marking every regular row that is not a must row
  and has a flag set, and every spare row that has a flag set.

The statistics are cleared at run start and taken over by the allocator when
the run's allocation starts. A ``pass_done`` within 7 cycles after a run start,
and a flush still running at a run start, come from an aborted run. Their rows
are written into that run's map at their own rows (section 2.3), but they are
kept out of the statistics. A group reports its run flushed one cycle after it
has seen both the R-th flush row and the ``col_valid`` of the last pass.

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
allocator read, then a software read. A flush row takes the SRAM port in the
cycle after it is at the tile's flush outputs. The SRAM pins are driven from
flops through a three-way multiplexer, and read data is registered in the
wrapper 2 cycles after the read is granted. An allocator read passes one more
register in the map store and reaches the allocator 3 cycles after its grant.
A software read reaches the register file through the map read relay of its
half, also 3 cycles after its grant. The flushes of run n write map m while the
allocator reads the map of run n - 1, so the two share the port but never a
map. A software read waits behind the flush writes and the allocator scan,
for up to about 200 cycles. It returns the word as it stands in the SRAM at
its grant, so a read of the map that a run is writing gives a row's new
flags if that row's flush write came first, and its old flags otherwise.

The register file keeps one software read outstanding at a time. A ``MAP_READ``
write is sent to its group once no earlier read is outstanding. A done bit
travels with the word through the relay, and the register file takes the word
that arrives with it. If ``MAP_READ`` has been written again while a read was
outstanding, that read's answer is dropped and the newest request is sent next,
so ``MAP_DATA`` and its valid bit always belong to the last ``MAP_READ``
written. A second read therefore waits for the answer of the first even when
its own group's port is free, up to about 200 cycles behind a scan. A
``MAP_READ`` write that finds an earlier request not yet sent replaces it.

2.6 Allocation schedule
-----------------------

The allocation of a run is queued when the run completes. It is launched in
the first cycle in which it is queued and no earlier allocation is active,
and from the next cycle it is active. The sequencer's ``alloc_start`` follows
the launch by a cycle and reaches all eight groups together through the
registers beside each tile a cycle later. A run that waits only for the queued
allocation starts in the cycle after the launch, so the groups see
``alloc_start`` in cycle S + 1 of that run, a cycle before its ``run_start``
clears the run statistics.

A group raises ``alloc_busy`` in the cycle after its ``alloc_start``, then
scans its map and searches (section 4). The sequencer reads its registered copy
of the ``alloc_busy`` flags only from 5 cycles after its own ``alloc_start``,
after the flags have risen. Cycle Z is the first cycle after the groups'
``alloc_start`` in which every ``alloc_busy`` is low. The hand-off then runs as
listed below.

======  ======================================================================
Cycle   Event
======  ======================================================================
Z + 1   the sequencer's registered ``alloc_busy`` flags are all low
Z + 2   the update pulse leaves the sequencer
Z + 3   the update pulse is registered above each tile
Z + 4   ``rmap`` and ``rmap_valid`` hold the new words, the allocation is no
        longer active, and a queued allocation is launched
Z + 5   ``IRQ_STATUS.alloc_done`` is set, and a run that waited for the
        queued allocation starts
Z + 6   the groups see the ``alloc_start`` of the queued allocation
======  ======================================================================

Because a run start clears the run statistics, no run starts while an
allocation is queued. Run n + 2 writes the map of run n, so it also waits
while the allocation of run n is active. These are the conditions of section
2.1. Run n + 2 is due only after run n + 1 has completed, so the allocation of
run n + 1 is queued by then, and a run held by the allocation of run n starts
in cycle Z + 5.

Software reads the repair words through the repair map read relays. Each relay
carries 32 bits of one repair word. It registers bits 2 to 0 of the register's
word address in every cycle and selects with the registered bits, where bits 2
and 1 give the group within its half and bit 0 the low or high word. The low
word is bits 31 to 0 of repair word g, and the high word holds bits 46 to 32 in
bits 14 to 0 and ``rmap_valid[g]`` in bit 31. The register file takes the relay
of the half that address bit 3 gives. Each relay also registers bit 46 of its
four repair words in every cycle, and the eight bits are read as
``UNREPAIRABLE``. An access that reaches the register file in cycle t returns
the repair map registers as they stand in cycle t + 1, for ``RMAP_LO_g``,
``RMAP_HI_g`` and ``UNREPAIRABLE`` alike. The bridge changes the address only
at the start of an access, so back-to-back reads of different groups each
return their own group's word, and one access sees the words of one allocation.
The two words of a group come from two accesses, which can fall on either side
of an update. The registers are listed in Weka-BTR Interface, section 5.2.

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
     next slot with slot_row = a, slot_reg = reg and slot_sp = sp. There are 12
     slots. A row that needs a 13th slot makes the group unrepairable, and the
     scan stops there.

4. Search. The candidate columns cand are the OR of all slot_reg, together
   with SRW[s][31:0] & ~C_must of each spare row s whose popcount of that value
   is at most 2 - Mc. If cand holds more than 10 - Mc columns, the group is
   unrepairable and no search is made. Otherwise extra column sets E are tried
   in this order: the empty set, then each single column of cand in ascending
   order, then each pair c1 < c2 of cand with c1 ascending and, for each c1,
   c2 ascending. Only sets with Mc + \|E\| <= 2 are tried. For each E, Cr is
   the union of C_must and E, and k = \|Cr\|. The spare column sets U are tried
   in the order {} for k = 0, {32} then {33} for k = 1, and {32, 33} for
   k = 2. A set U that holds an unusable column is skipped, and a column set
   E whose every U is skipped is not tried at all. For each pair (E, U):

   * slot i is needed if (slot_reg[i] & ~Cr) != 0 or (slot_sp[i] & U) != 0,
   * spare row s is usable if (SRW[s][31:0] & ~Cr) == 0 and
     (SRW[s][33:32] & U) == 0,
   * the pair succeeds if Mr plus the needed slots is at most the number of
     usable spare rows.

   The first pair that succeeds is taken. If none does, the group is
   unrepairable.

   Whether a column set is tried depends only on k, as listed below. The sets
   that are not tried therefore come after every set that is tried. In the
   allocator each set that is tried takes one cycle, and a set that is not
   tried takes none (section 4.3).

   ===  =====================================================
   k    Column sets of this size are tried when
   ===  =====================================================
   0    always
   1    column 32 or column 33 is usable
   2    both spare columns are usable
   ===  =====================================================

5. Result. The replaced rows are the must rows and the needed slot rows,
   sorted in ascending order and assigned in that order to the usable spare
   rows in ascending order. The columns of Cr in ascending order are assigned
   to U in ascending order. The repair word is defined in Weka-BTR Interface,
   section 4.

A slot is stored as its row, a bit that shows whether reg is not zero, the
lowest and highest column of reg, and sp. A regular row that is not a must
row has at most 2 regular fails, so this describes reg completely. A spare row
is stored in the same way together with a mark for more than 2 fails outside
C_must. Such a row can never be usable, because Cr holds at most 2 columns.

The reference model keeps 20 slots and no candidate bound. By the bounds of
section 4.3 both give the same repair word for every map, and only the cause
that the model reports for an unrepairable group can differ.

4.3 Bounds and exactness
------------------------

The thresholds, the slot count and the candidate bound follow from the repair
model.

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

Slot bound. Take any valid repair, with its extra columns E and its spare
columns U, where \|U\| = Mc + \|E\|. A slot row that the repair replaces is one
of at most 4. A slot row that it keeps has all its reg bits in E by rule 1, and
no fail in U by rule 3. Each column of E holds at most 4 failing regular rows,
since it is not a must column, and a kept row with reg = 0 fails in a usable
spare column outside U, which holds at most 4 such rows. The cases are listed
below.

==========  ===========  ============================================  =========
Mc          \|E\|        Kept slot rows at most                        Slots
==========  ===========  ============================================  =========
0           2            8 with reg in E, none outside U               12
0           1            4 with reg in E, 4 in the other spare column  12
0           0            4 in each spare column                        12
1           1            4 with reg in E, none outside U               8
1           0            4 in the other spare column                   8
2           0            none                                          4
==========  ===========  ============================================  =========

A repairable group therefore has at most 12 - 4 x Mc slots, and a 13th slot
proves that no repair exists.

Candidate bound. In the same repair, the reg bits of the kept slot rows lie in
E, which adds at most 2 - Mc columns. Every needed slot adds at most 2 columns,
and so does every spare row that joins cand and is not used. With n needed
slots and u used spare rows, n <= u, so cand holds at most
(2 - Mc) + 2n + 2(4 - u) <= 10 - Mc columns. More than that proves that no
repair exists.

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

Search length. The allocator tries one column set a cycle, with both spare
column choices of a single column in parallel, so the first success in the
order above is kept. The sets that step 4 does not try are left out without
a cycle. With the candidate bound the largest numbers of sets tried are those
listed below. With 10 candidates, Mc = 0 and one usable spare column, for
example, the empty set and the 10 single columns are tried and the 45 pairs
are not.

====  ===================  ==================  ===================
Mc    Both spare columns   One spare column    No spare column
      usable               usable              usable
====  ===================  ==================  ===================
0     1 + 10 + 45 = 56     1 + 10 = 11         1
1     1 + 9 = 10           1                   0
2     1                    0                   0
====  ===================  ==================  ===================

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

The latency is 7 cycles against the limit of 9. Each ``sof_tile_q`` sits above
the ``any_fail`` pin at the east end of its tile. With each ``sof_half_q`` at
the centre of its half and ``sof_mid_q`` at the strip centre, the floorplan
gives stages of at most 260 um along the north band from an ``any_fail`` pin
(group 3's) to its half register, and 266.5 um from a half register to the
centre (positions in section 9.1). The registers are not fenced, so the placed
lengths are set by the layout. The chain met setup in layout 15 (run record
15), and the stages of section 9.1 do not touch it.

At edge 7, ``sof_q`` is set when ``CTRL.sof_enable`` is set, the run is in its
compare window and ``sof_mid_q`` is set. The window takes the run's own words,
which reach the pins from cycle S + 3 of the run (section 2.1), so it opens in
cycle S + 9 for edge 7 of the earliest of them. A word at the pins up to cycle
S + 1 still belongs to the pass that the tiles held before the issue, which
after an abort is a pass of the aborted run, and never sets ``sof_q``. The
window closes 6 cycles after the last pass ends or the run is aborted, which
covers the ``any_fail`` of the last word on its way through the combine.
``sof_q`` is cleared by core reset, and by the run start, so ``sof`` falls
with the run's first ``seed_valid``. ``sof`` therefore rises 7 cycles after
the first failing word is at the pins and stays high until the next run's
first ``seed_valid``. A run completes only after the flush of its last pass,
which ends more than 7 cycles after its last word. With ``sof_enable`` set, a
run with a failing word thus always ends with SOF, and a fail never sets
``sof`` in a later run.

6 Throughput and allocation window
==================================

The run period is the interval between the first capture cycles of two
back-to-back runs. The limit is P x (64 + R) cycles, 224 at R = 48. The
testbench reports it as ``run_cycles``.

Let D_b be the cycles from ``seed_valid`` to the first word of the pass at the
pins, set by the bond interface (at least 1). With the words of a pass sent
without gaps, the engine's own delays are these:

* The next pass is issued 6 cycles after the 64th word of the last tile is at
  its pins, so a pass takes T_pass = D_b + 69 cycles.
* A run completes R + 7 cycles after its last word, and the next run's first
  ``seed_valid`` follows 4 cycles later.

The run period is therefore

   T = (P - 1) x (D_b + 69) + D_b + 74 + R

which is 191 + 2 x D_b at R = 48. The limit holds up to the largest D_b listed
below for each R. The RTL accepts every R of section 1.2, so a build at
another R must keep the bond interface within that figure.

===  ===================  =====  ===========
R    T (cycles)           Limit  Largest D_b
===  ===================  =====  ===========
16   6 x D_b + 435        480    7
24   4 x D_b + 305        352    11
32   3 x D_b + 244        288    14
48   2 x D_b + 191        224    16
===  ===================  =====  ===========

Run n + 1 starts 2 cycles after the completion of run n, and run n + 2
waits until the allocation of run n is no longer active (section 2.6). The
allocation therefore has about one run period as its window. W is the number
of cycles in which a flush write of the next run takes the port while the
scan has a row read waiting. Flush writes at other times do not delay the
allocation. W is at most 96 at any R, because only that run can write while
the allocation runs.

The allocation time A is counted from the cycle in which ``alloc_start`` is
high at the groups to cycle Z of section 2.6, the first cycle after it in which
every ``alloc_busy`` is low. All groups see ``alloc_start`` in the same cycle,
so A is the time of the slowest group. For a group that reads N rows and places
p spare rows (must rows included), with the winning column set at place k of
the search order (0 for the empty set), the time is the sum of the steps below.

=======================================================  ============
Step                                                     Cycles
=======================================================  ============
load of the row bitmap and the first row address         2
row reads, one a cycle, each flush write taking the      N + W
port for one cycle
return of the last read through the two map store        4
registers, then the end of the scan
search, one column set a cycle through a two-stage       4 + k
test, up to the first set that fits
transfer of the result, placement of one row a cycle     p + 2
and the cycle that finds no row left
finish, which clears ``alloc_busy``                      1
=======================================================  ============

A group therefore takes 13 + N + W + k + p cycles. The sets that are not
tried (section 4.2) come after the winner and take no cycle, so k counts the
sets tried before it. A group without a fitting set skips the placement and
takes 12 + N + W + S cycles when S sets are tried, or 13 + N + W cycles when
no set can be tried. A group found unrepairable at the end of its scan (too
many must rows, must columns, slots or candidates) takes 8 + N + W cycles. N
counts every row read. A scan stopped by a 13th slot has requested up to 4
rows behind the row that needs it, and those rows count in N.

A group with no row to read (N = 0) ends its scan 4 cycles sooner, because it
waits for no read. With more than 4 must rows it is unrepairable and takes 4
cycles. Otherwise it has no must column, because a must column holds more
than 4 failing regular rows and only must rows go unread. The empty set then
fits, and the group takes 9 + p cycles, where p is its number of must rows.
A clean group takes 9 cycles and a group whose only fault is one dead row 10.

A scan that reads many rows cannot also try pairs. Pairs are tried only with
Mc = 0 and both spare columns usable (section 4.2), and then every regular
row read takes a slot, so the
scan ends after at most 12 slots and the 4 spare rows. A scan of all 96 rows
thus has no must row and tries only the empty set and single columns. When a
single column fits with p spare rows, the other slots and the usable spare
rows fail only in that column. Each of the p needed slots adds at most 2
candidates, and so does each of the at most 4 - p unusable spare rows. The
candidates are then at most 1 + 2p + 2(4 - p) = 9, as the candidate bound
also gives with one must column, so k + p is at most 13. Without a fitting
set the search tries at most 11 sets, the empty set and 10 single columns,
which is 3 cycles shorter. For example, five regular rows failing at columns
{0, 1}, {2, 3}, {4, 5}, {6, 7} and {8, 9}, with every row of the group also
failing at column 33, leave column 33 unusable. The group reads 96 rows,
tries the empty set and the 10 single columns, finds no fit and takes
119 + W cycles.

The allocator's longest cases are listed below.

=======================================================  ============
Case                                                     Cycles
=======================================================  ============
longest scan: 96 rows read, ninth single column fits,    122 + W
4 spare rows placed
longest scan without a fitting set: 96 rows read, 10     119 + W
single candidates, pairs not tried
longest search: 16 rows read, 10 candidates, the last    88
of 56 sets fits, 4 spare rows placed
worst case with W = 96                                   218
=======================================================  ============

The longest search ends its scan long before the next run flushes, so no
flush write delays it.

The figures measured in the top testbench at R = 48 and D_b = 1 are listed
below, with A counted as above. In case single each group has one failing
site, in a regular row in the slowest groups (N = 1, p = 1). In case last_row
the slowest groups fail in rows 47 and 95 and place one spare row (N = 2,
p = 1).

=============================================  =====  ==============
Case                                           A      Run period
=============================================  =====  ==============
clean map                                      9      193
sparse map, case single                        15     193
sparse map, case last_row                      16     193
dense case, last run of a sequence             122    none follows
dense case, runs back to back (W = 96)         218    224
=============================================  =====  ==============

The dense case meets the derived worst case exactly. Its group 2 reads all 96
rows while the next run flushes both of its passes, and column 31 fits as the
ninth single column with 4 spare rows. Run alone, the same case has W = 0 and
takes 122 cycles.

When the allocation of run n holds run n + 2, the run period follows from the
hand-off of section 2.6. Let S1 be the start cycle of run n + 1. The groups see
the ``alloc_start`` of run n in cycle S1 + 1, so Z = S1 + 1 + A, and run n + 2
starts in Z + 5 = S1 + A + 6. Both runs have the same D_b, so their first
capture cycles lie the same distance after their start cycles, and the run
period is A + 6 cycles. At R = 48 with D_b = 1, T is 193 cycles and the window
is shorter than a dense allocation. The run after next then waits with
``STATUS.waiting`` set, and the run period rises to 218 + 6 = 224 cycles, which
meets the limit with no cycle to spare. Because A is at most 218 at any D_b, a
dense map never holds the period above 224 cycles. Any further cycle in the
allocation or in its hand-off, such as a register on the ``alloc_start`` or
``alloc_busy`` paths, would exceed the limit. Sparse maps never hold a run. A
single run, or the last run of a sequence, is allocated as well, since its
allocation waits for no later run.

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
through two register stages as the synchronous core reset. The second stage is
copied nine times, once for the centre and once for each group slice. The
copy of a group slice clears the tile port, the group store and the repair map
registers of that group. The centre copy clears the shared logic and also the
stop-on-fail registers above the tiles and at the centres of the halves, so
its net crosses the strip like the path from the first stage to the group
copies (section 9.1). The half relays take the copies of groups 1 and 6, the
slices beside the centres of their halves. Every relay register is cleared by
reset and loads in every cycle, so after a core reset the relays return the
cleared repair words and carry no map read answer.
``presetn`` is synchronized in ``pclk`` and distributed through two stages as
the synchronous APB reset. Only the reset synchronizers, the synchronizers and
the clamp control registers use asynchronous set or clear, because the kit's
scan flops have neither. Every clock gate is forced open while the synchronous
reset of its domain is asserted, so that gated flops are cleared too.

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
``pclk``. The outcome of each reset at the ports is given in Weka-BTR
Interface, section 6.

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
clamp is a kit AND gate in ``btr_clamp`` (``u_clamp_g<g>``, 240 gates a tile)
and gives 0 when closed. Its enable comes from an always-on clamp register.
A central register drives ``STATUS.clamps_open`` and the sequencer, and each
tile port holds a copy that drives the tile's clamps and follows the central
one a cycle later. The controller works on the level of ``bt_power_good`` and
never on its edges:

1. A low ``bt_power_good`` clears the power-good synchronizer and every clamp
   register asynchronously. The clamps close within gate delays and without a
   clock, in every mode.
2. ``tile_rst`` is asserted while the synchronized power-good is low or the
   core is in reset. It is registered in the power controller and again in
   each tile port, in step with the clamp copy.
3. Once both have cleared, ``tile_rst`` stays asserted for 16 more cycles with
   the clock running. With ``test_mode`` = 1 this wait is skipped.
4. The clamps open in the cycle in which ``tile_rst`` falls at the tile pin.

After ``bt_power_good`` rises, the clamps open and ``tile_rst`` falls 20
cycles later, or 4 cycles later in test mode. After a core reset they open 22
cycles after ``rst_n`` rises. In test mode after a core reset the clamps can
open up to 2 cycles before ``tile_rst`` falls, while the tile outputs still
hold their reset values. The tile leaves its own reset one cycle after its
pin (section 2.2).

A low pulse of any length, even shorter than a clock period, restarts the
sequence at step 1. ``test_mode`` bypasses only the wait, so a low
``bt_power_good`` closes the clamps in test mode as well. The core reset term
of the clamp register comes from the reset synchronizer, which is not a scan
flop, so the clamps hold still while the chains shift.

9 Floorplan
===========

9.1 Bands
---------

The strip runs west to east, with the bond interface on its north edge and a
core cluster on its south edge. Its three bands are listed below.

==========  ===========  ==============================================================
Band        Height       Contents
==========  ===========  ==============================================================
north band  8.10 um      capture buffers and hold delay cells, seed and repair map
                         registers, any-fail clamps, stop-on-fail combine
tile row    53.46 um     eight tiles 120 um wide, channels of at most 12 um between
                         them and at both ends
south band  52.11 um     eight SRAMs upright, one under each tile with pins facing
                         west, tile ports, group stores, relays of each half,
                         shared logic
==========  ===========  ==============================================================

The top's cells stay in the bands and the channels and never over a tile. The
shared logic (sequencer, register file, power control) sits at the centre of
the south band, under ``clk``, ``pclk`` and the APB pins. Each group store sits
under its tile, near its SRAM. Placement is not fenced, so the stores of the
outer groups are drawn some way towards the centre.

Positions along the strip are measured from its west edge. Tile g spans
11.664 + 131.76g to 131.664 + 131.76g um, the strip centre is at 532.98 um,
and the centres of the two halves are at 266.49 and 799.47 um. A tile's
``seed`` and ``any_fail`` pins lie within 3 um of its east edge, and the
group's M7 north pins (``seed_valid``, ``rmap`` and ``rmap_valid``) within
6.4 um of it. Its SRAM's pins lie 23.0 um inside it. On the tile's south edge
``tile_rst``, ``seed_load`` and ``pass_last`` lie 64 to 90 um and
``pass_done`` 11 um from its west edge. A path between the south and north
bands also climbs across the tile row, at least 53.46 um.

In layout 15 four kinds of path ran 315 to 440 um in one cycle and held the
top's worst setup paths (run record 15): the seed broadcast, the SRAM read data
into the allocator, the same data into ``MAP_DATA``, and the repair map into
the register file. Each now has one register stage. The scan data into the
allocator pass a third register in the map store, between the SRAM and the
allocator. The other three pass the relays of their half (``u_relay_west`` and
``u_relay_east``), which belong in the south band near the centre of the half.
A relay holds 106 flops: 32 for the seed, 35 for the map read word and its done
bit, 3 for the register address, 32 for the repair map word and 4 for the
unrepairable bits. The repair map read registers the address in the relay,
because the address comes from the centre of the strip.

With the relays at the centres of their halves, the floorplan gives the stage
lengths below. The relays are not fenced, so the placed lengths are set by
the layout, and they have not been measured on a layout with the stages.

=====================  ==========================================  ===============
Stage                  Ends                                        Along the strip
=====================  ==========================================  ===============
seed, first            sequencer's seed register to the relay      266.5 um
seed, second           relay to the seed registers above each      135 to 260 um,
                       tile of the half                            and the climb
map read, first        SRAM pins of each group to the relay        26 to 237 um
map read, second       relay to ``MAP_DATA``                       266.5 um
repair map address     bridge's address register to the relay      266.5 um
repair map word        repair map registers above each tile of     135 to 261 um,
                       the half to the relay                       and the climb
repair map return      relay to the register file                  266.5 um
=====================  ==========================================  ===============

The paths below still cross from the centre to the group slices in one
cycle. Their lengths are those from the strip centre to the farthest pins
that they serve, as the floorplan gives them. Every one of them met setup in
layout 15 (run record 15), which was built before the stages, and the timing
report of the next layout must show them again.

=====================================  =======================================  ===============
Path                                   Far end                                  Along the strip
=====================================  =======================================  ===============
pass issue and pass number k           seed and ``seed_valid`` registers above  520 um, and the
                                       group 7's seed pins                      climb
pass issue and last pass               ``seed_load`` and ``pass_last``          491 um
                                       registers at group 7's pins
repair map update pulse                update register above group 7's          521 um, and the
                                       ``rmap`` pins                            climb
run start, map, pass number and        group control registers of the tile      498 um
``alloc_start``                        port, for group 7's store
clamp enable and tile reset            clamp register copy and ``tile_rst``     465 um
                                       register at group 7's pins
``pass_done``                          from group 0's tile port to the          511 um
                                       sequencer
``run_flushed`` and ``alloc_busy``     from group 7's store to the sequencer    498 um
software map read request              from the register file to group 7's      498 um
                                       map store
core reset, group copies               first distribution stage to the copy     up to 521 um
                                       of group 0 or 7
core reset, centre copy                ``sof_tile_q`` above group 7             520 um, and the
                                                                                climb
=====================================  =======================================  ===============

9.2 Main sizes
--------------

The tile width is fixed at 120 um by its north edge. Its height follows from
its synthesized cell area A at 62% utilization:

   H = A x g / (0.62 x 117.828 um) + 2 x 1.08 um

where g is the growth of cell area from the synthesized netlist to the routed
tile, 117.828 um is the core width (2,182 sites) and 1.08 um the core margin.
The core height is rounded up to an even number of 0.27 um rows, so every
placed copy starts on a VSS rail. The growth was measured at 1.27 on the
routed tile at R = 32. At R = 48, A = 2,920.7 um2 gives a core of 190 rows and a
tile of 120 x 53.46 um. The height is derived again from every synthesis.

The routed tile at R = 48 grew by 1.25 and not 1.27, so it reads 60.5%
against 62% (run 06a). With g = 1.25 the last synthesis, still 2,920.7 um2,
gives a core of 186 rows and a tile 52.38 um high. The outline stays at
120 x 53.46 um, the outline at RTL freeze that the limits of the tile hold
(a die area of at most 6,420 um2). The tile's whole sign-off and every figure
of the top's floorplan, its bands, pins, bump rows and grid, rest on it, and
the four rows above the derivation, 1.5 points of utilization, are kept as
room for routing and for the tile's own drop (0.487% of its 0.6% share).

The tile pitch is 131.76 um, the largest multiple of 0.432 um (the step on
which the sites and the M3 and M5 tracks of tile and top agree) within 120 +
12 um. The channels are 11.664 um at the west end, 11.76 um between tiles and
11.976 um at the east end. The strip is 1,065.96 um wide and 8.10 + 53.46 +
52.11 = 113.67 um high.

The SRAM is 42.0 um high and stands upright (R0) in the 52.11 um south band,
1.344 um above the south edge (its pins on the M4 grid), with its east edge
14.04 um inside the east edge of its tile, moved west onto the 0.054 um site
grid, which gives 14.086 um. Over an SRAM only M6 and the gaps
beside it carry wires along the strip, so the band leaves 8.77 um between the
SRAM and the tile row. At 45.09 um, with 3 um of gaps, global routing
overflowed at every SRAM. The gap keeps the column count clamps of the next channel clear of
the SRAM. The north band holds, above each tile, one input buffer per capture
bit and room for one hold delay cell per bit (1,633 each), 33 seed flops, 49
repair map flops, the any-fail clamp and ``sof_tile_q``. That is about 200 um2
of cells against 1,067 um2 of band per tile pitch, so the band height is set
by routing from the pins and not by cell area.

9.3 Pins and layers
-------------------

The pin sides are listed below. North ports lie in group order from west to
east, each group's ports above its own tile, in the bond interface's order.

=======  ===========  =========================================================
Level    Edge         Pins
=======  ===========  =========================================================
top      north        per group ``cap_data``, ``cap_valid`` and ``seed`` above
                      the tile pins they meet, then ``seed_valid``, ``rmap``
                      and ``rmap_valid`` on M7 over the east end of the tile,
                      ending at its east edge. ``sof`` and ``seed_pass`` at
                      the centre
top      south        ``clk`` at the centre, APB, ``irq`` and
                      ``bt_power_good`` to its west, ``pclk``, resets and test
                      pins to its east, each tile's scan ports under its scan
                      pins
tile     north        ``cap_data`` bit by bit from west to east, ``cap_valid``,
                      ``seed``, ``any_fail`` at the east end
tile     south        flush and column count outputs west of ``clk``, ``clk``
                      at the middle, ``tile_rst``, ``seed_load``,
                      ``pass_last``, ``scan_en`` and ``test_mode`` east of it,
                      scan pins under the quarter of each chain
=======  ===========  =========================================================

The tile's 1,666 north pins alternate between M3 and M5 on a 71 nm step, so
pins on one layer are 143 nm apart, four M3 tracks or three M5 tracks. Its
south edge holds 249 pins.

Tiles route signals on M2 to M6 and the top on M2 to M7. The tile's grid has
M1 and M2 rails and M5 and M6 straps, and its supply pins are its M6 straps
(VDD and VSS, 5.4 um pitch). The top connects the tile's VDD to VDD_BT and
joins the straps with M7. The SRAMs join the grid through M5 and M6 straps
that cross their M4 supply bars and M7 straps up to M8. The top row of the
north band holds no cells, because its north rail lies on the die edge,
where the grid cannot place a via stack.

The top's M7 straps are listed below. They are drawn by
``flow/top/straps.tcl``, and every strap is 0.544 um wide (the kit allows
0.64 um for upright M7).

==============  ================================================  ==============
Where           Straps                                            Pitch
==============  ================================================  ==============
bands and       a VDD and a VSS strap side by side, 0.256 um      11.978 um, 11
channels        apart, one pair just outside each SRAM's west     pairs to a tile
                halo and the next just outside its east halo      pitch
north band      a second VDD and VSS pair halfway between those   11.978 um
                above, with its via stack, except where it would
                land on a channel strap or an M7 pin
over the tiles  a VDD_BT and a VSS strap side by side, 0.256 um   5.4 um
                apart, one pair on the tile's centre line
over the SRAMs  VDD and VSS in turn                               4.32 um
==============  ================================================  ==============

The pairs beside the SRAMs give the rows that end at an SRAM's edge both
rails within 1.5 um. The sign-off solver draws a tile's whole current on
the tile's centre line, at each of the tile's M6 straps, and the pair on
that line takes it up to M8 without a run along the M6 straps. The north
band's second pairs are copied once the grid is built, half a pitch east of
the first, because their drop lay along the M1 and M2 rails between pairs
12 um apart (runs 14 and 18). Where a tile's VSS strap ends 0.4 um into the
band, the copy starts just above its end. Over each SRAM the M6 straps are
VDD and VSS pairs at 5.4 um, so both rails have a strap within 2.7 um of
the SRAM's centre.

The top is placed on the floorplan's grid, whose M7 straps are those of run
08 (single straps, VDD and VSS in turn at 5.4 um). The whole grid is drawn
again with the straps above on the placed top, before the clock tree and
routing (``flow/top/grid_tree.tcl``), so that the placement of runs 08 and
09 is kept. A placement made on the final straps missed setup by 38 ps on
the seed and map read paths, and the routed timing also swings with the
width of the tile pairs, from -68 ps at 1.088 um to +19 ps at 0.8 um and
-16 ps at 0.64 um (run record 13). ``TOP_GRID = run08`` builds the grid of
runs 08 and 09 instead.

The bumps lie on a 50 um grid of 21 columns and 3 rows centred on the strip,
over the south band, over the lower half of the tiles and over the north
band. The pads of the outer rows overhang the die edges by 1.2 um. The north
row alternates VDD and VSS, with VDD on the even columns, which include both
ends of the strip. The south row does the same, except that the column
nearest each SRAM's centre is VDD and the columns beside it are VSS, so that
every SRAM has a VDD bump within 25 um. In the middle row a column within
36 um of a tile's centre is VDD_BT and every other column is VSS, so the VSS
bumps of that row fall on the channels and the strip's ends. That gives 20
VDD, 12 VDD_BT and 31 VSS bumps. A pad is taken as 16 um across, and each
bump feeds its rail's M9 straps under the pad at four points along each
strap.

M8 and M9 form a mesh over the whole strip, with straps 1.9 um wide at a
3.0 um pitch on both layers (the kit allows 2.0 um). On M8 every other strap
is VSS, and the others are VDD over the south and north bands and VDD_BT
over the tiles, but for one in five over the tiles, which is VSS too.
Cells in the channels take VDD through the M7 straps from the bands. On M9 the five straps under each bump column carry that column's
nets in turn, and the straps between the columns take VSS, VDD_BT, VSS and
VDD in turn. The mesh is drawn on the routed top by the ECO stage, where no
cell or signal wire moves, because M8 and M9 carry no signal wire. The
floorplan's grid has the M8 and M9 straps with which the top was placed
(1.4 um M8 straps at a 2.5 um pitch, and six 1.4 um M9 straps on each bump
column). Placements made on the final mesh missed setup by 9 to 75 ps on the
top's longest paths (run record 08), so the timed placement is kept.

10 Clocking
===========

``clk`` enters at the middle of the south edge. The top's tree runs as a
balanced trunk along the south band, with a branch to each tile's clock pin
and branches up the channels to the north band. Each tile's clock pin is
reached earlier than the top's registers by the tile's own insertion delay,
so tile and top registers are clocked together. The SRAM clock pins join the
register tree in the south band. ``pclk`` feeds only the APB side of the
register file at the centre of the south band.

Inside the tile the tree builder builds the clk tree on the whole net. Its
root stands between the clk pin and the core's centre, and the four clock
gates sit at the centres of their registers and hang on the root, so the
gated and free registers are reached together (6.9 ps of skew at the tree
stage). Hand-built trees were later by about 50 ps and lost setup and hold
at the tile's sign-off (run record 12).

The trunk is built by script before the tree builder runs
(``flow/top/clock_trunk.tcl``). It is a binary split tree of buffers on a
line midway between the SRAM tops and the tiles' south edges, from the clk
pin to a tap under each tile's clock pin; each split lies at the centre of
the taps below it, so both halves of every split have the same wire and
cells. At each tap the tile's clock pin sits on the tap, each nearby clock
gate has a driver of its own, one branch feeds the south band's registers,
and one climbs the channel beside the tile to the north band. The loads
between the two taps on either side of the clk pin, the shared logic, all
hang on the western one, so that the shared logic's own paths have a common
clock path below the root. The tree builder builds the leaf trees of these
branches and of the clock gates' outputs, and delay chains at the taps
(``flow/top/clock_balance.tcl``) bring every branch, the gated ones and the
tiles included, to one latency at the slow corner; a tile counts with its
insertion delay from its slow-corner timing view (217 to 281 ps by input
slew). The routed ECO puts a repeater in the middle of each long fork wire
of the trunk, sizes up the long clock gate drivers and puts a buffer in
front of each leaf whose port registers arrive more than 25 ps before the
mean late arrival at the slow corner.

In layout 15 (run record 15) every port register lies within 29.8 ps of the
mean arrival at the slow corner, where seven leaves were delayed. In layout
09 (run record 09) the mean clock arrival at the top's registers is 596 ps
at the slow corner and 330 ps at the fast corner. The tile clock
pins are reached 186 to 211 ps before that mean at the slow corner, every
port register lies within 26 ps of the mean at the slow corner and 29 ps at
the fast corner, and no clock pin has more than 57 ps of slew at the
typical corner.

11 Timing budgets
=================

The port budgets of the top come from the requirements, with minimum input
and output delays of 0. They count from the clock arrival at the register of
the top that lies nearest the mean clock arrival at the top's own registers,
at each corner. The tiles and the SRAMs are hard blocks of the top, and
their registers do not enter the mean, in the top's own timing and in a flat
timing of both levels alike. The budgets are listed with the ports in
Weka-BTR Interface, section 1.

Inside the tile an input pin reaches its first flop within 250 ps and the last
flop reaches an output pin within 200 ps at the slow corner. Capture inputs
keep 240 ps outside the top and up to 100 ps in the top for the port buffer,
the wire and the hold delay cell. The tile's own constraints follow from that
and are listed below.

=============================  ===============  ====================================
Tile ports                     Delay at pin     Left inside the tile
=============================  ===============  ====================================
``cap_data``, ``cap_valid``    input 340 ps     327 ps to the capture flop
other inputs                   input 417 ps     250 ps to the first flop
outputs                        output 467 ps    200 ps from the last flop
=============================  ===============  ====================================

The output budget was moved from the plan's 150 ps to 200 ps. The kit's scan
flop has an inverted output only, so every output flop drives its pin through
an inverter and a port buffer, which does not fit 150 ps at the slow corner.
The top keeps the remaining 467 ps for the clamp gate and the register in the
south band, or ``sof_tile_q`` in the north band.

Setup uncertainty is taken from the share inside the tile. With a minimum
input delay of 0 and about 190 ps of clock latency at the fast corner, hold at
the capture flops needs about 25 ps, which one delay cell per capture bit in
the north band provides. Hold on the capture inputs is repaired after
placement and again on the propagated clock tree.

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

The tile is judged alone at its own peak, its power taken over its passes
with every bond toggling. The top is judged with every tile drawing that
power, and with its own cells' power taken over the first flush of a run
while the allocation of the run before it is searching (the window that the
top testbench prints as ``flush_alloc_start_ns`` to ``flush_alloc_end_ns``).
VSS thus carries both peaks at once.

The sign-off solver draws each tile's and each SRAM's whole current at its
centre, so their drop is set by the metal next to that point and by the
distance to the bumps of their rails. The grid gives each such point a
strap of each of its rails within 2.7 um: tile M7 pairs (VDD_BT and VSS) at
5.4 um, one on the tile's centre line, and SRAM M6 pairs at 5.4 um. The
north band, whose capture buffers and delay cells draw the densest current
of the top, has an M7 pair every 6 um. Each channel has a VDD M7 strap
2.576 um inside its west edge besides the pair's at its east edge, because
the allocators' gated clock buffers stand at the west edge and at VDD's
peak drew their current through 10 um of cell rails (run record 20). Over
the tiles three of every five M8 straps are VSS, because VSS carries the
tiles' current and the top's.

The bumps stand on the 50 um grid in three rows, 22 um below and 28 um
above the tile centres' line. In the middle row every column within 36 um
of a tile's centre is VDD_BT, and the nearest column is always within
25 um, so every tile has a VDD_BT bump within (25^2 + 22^2)^0.5 = 33 um of
its centre. The north row alternates VDD and VSS, so every tile has a VSS
bump within (50^2 + 28^2)^0.5 = 57 um. Layout 20 reads the following drop
at the tile centres, in percent at peak, with the distances of the plan.

====  =======  ===========  ======  ===========
Tile  VDD_BT   Bump, um     VSS     Bump, um
====  =======  ===========  ======  ===========
g0    1.579    24.7         1.254   30.2
g1    1.705    30.0         1.692   34.7
g2    1.174    22.1         1.681   52.6
g3    1.471    27.2         1.481   32.3
g4    1.592    27.0         1.402   32.1
g5    1.155    22.1         1.659   52.3
g6    1.696    30.2         1.772   34.9
g7    1.553    24.6         1.241   30.1
====  =======  ===========  ======  ===========

The drop does not follow the distance alone, since each tile shares its
VSS feed with the SRAM and the band next to it. Bump plans that moved VSS
nearer the tiles or the SRAMs raised VDD or VDD_BT over 1.8% elsewhere
(run 18), so the plan stays as described in section 9.

13 Test
=======

Every flop is a scan flop except the reset synchronizers, the synchronizers
and the clamp control registers. The kit's scan flop has an inverted output
only, so a chain inverts at every stage. The chains are listed below. A chain
stays within one clock.

===========================  ===========================================
Scan ports                   Chain
===========================  ===========================================
``scan_in[0]`` to ``[2]``    top ``clk`` registers of the west, middle and
                             east parts of the strip
``scan_in[3]``               top ``pclk`` registers
``scan_in[4 + 4g + j]``      chain j (0 to 3) of ``u_tile_g<g>``, then a
                             segment of top ``clk`` registers
===========================  ===========================================

``scan_out[i]`` ends the chain that ``scan_in[i]`` starts. Each chain leaves
through an AND with ``scan_en``, so every scan output is low outside shift.

A chain holds at most 1,600 flops. The tile holds 5,674 scan flops at R = 48,
which are listed by unit below. Its four chains are stitched in four vertical
strips of equal flop count, west to east, and hold 1,417 to 1,419 flops each.

=====================  ==============  ======
Unit                   Flops in R      R = 48
=====================  ==============  ======
capture register       34R + 9         1,641
pattern generator      33 + 32 x R/8   225
compare                35R + 1         1,681
flush                  34R + 104       1,736
column counts          385             385
local resets           6               6
total                                  5,674
=====================  ==============  ======

The separate mismatch register of the plan would add 34R = 1,632 flops and give
about 1,827 a chain, which is why the tile has none.

The top holds 10,357 scan flops, 10,276 on ``clk`` and 81 on ``pclk``, which
three ``clk`` chains cannot hold. Each tile chain therefore continues in the
top, after its clamp, through a segment of top ``clk`` registers. The three
own ``clk`` chains are first ordered across the west, middle and east parts
of the strip as before. Each then keeps its head and gives up its tail in
runs of consecutive flops, which become the segments, assigned to the tile
chains in their order along the strip. The common length L balances the two
kinds of chain, L = (10,276 + 32 x 1,419) / 35 = 1,590 (rounded down), which
gives 11, 11 and 10 runs to the three own chains. Each part of the strip is
therefore sized for a head of L and its runs of L - 1,419 = 171 flops, and
the east part takes what rounding leaves, so its runs hold up to 175 flops
and its head fewer than L. Cutting the ordered chains keeps every link of the
segments as placed, so the stitch changes only the ends of the runs. Layout
20 has own chains of 1,590, 1,590 and 1,584 flops and tile chains of at most
1,594 with their segments (run record 20).

The stages of section 9.1 add 550 ``clk`` flops to the 9,659 of the RTL before
them: 212 in the two half relays, 336 in the scan return registers of the eight
map stores and 2 in the register file. The pass map and number lines of
section 2.3 add 64 and the compare wait counter of section 5 adds 3.

A top register behind a tile chain must still shift with VDD_BT off (Weka-BTR
Design Review, finding L3). Each such chain therefore has a select in front
of its segment, an AO21 whose inputs are the clamped tile output and the
chain's scan input ANDed with the inverted clamp enable. While the clamps
are open the chain runs through the tile, and while they are closed it
starts at the segment. The clamp enable is a non-scan register. With
``test_mode`` = 1 it follows only the power-good and core reset synchronizers,
so it holds still through shift and capture, and the tester chooses the
chain length with ``bt_power_good``. The selects, the inverters and the
output gates are inserted by the scan stitch after global placement, like
the chains themselves, so the RTL holds none of them.

Clock gates are kit ICG cells behind ``btr_clock_gate``, with the test enable
driven by ``scan_en`` or ``test_mode``. In the tile they gate the sticky flags,
the pattern generator, the flush buffer and its pipeline and the column
counters when idle. In the top they gate ``CTRL``, ``SEED``, ``TIMEOUT``,
``MAP_READ``, ``MAP_DATA``, the APB capture registers, the repair map and the
allocator. Shift runs at 200 MHz on ``clk`` and ``pclk`` with ``scan_en`` = 1.

14 Open figures
===============

The figures of the plan that are now known are listed below with their
values.

=================================  =========  ==========================  ==================================
Figure                             Section    Planned                     Value
=================================  =========  ==========================  ==================================
R                                  1.2        32                          48
tile cells at R                    1.3        34,000                      16,180, and 21,372 with the layout
                                                                          libraries
tile area at R                     9.2        4,500 um2                   2,920.7 um2 synthesized
tile size                          9.2        120 x 72 um                 120 x 53.46 um
strip size                         9.2        1,068 x 125 um              1,065.96 x 113.67 um
flush offset F                     2.3        none                        2 cycles after ``pass_done``
engine cycles                      6          none                        6 to the next pass, R + 11 to the
                                                                          next run
largest bond interface delay D_b   6          none                        16 cycles at R = 48
allocation time A                  6          about 194 + search          218 derived and measured
tile scan flops a chain            13         at most 1,600               1,419
tile clock insertion delay         10         none                        216.6 to 280.9 ps by input
                                                                          slew (slow view), builder's
                                                                          tree (run record 12)
=================================  =========  ==========================  ==================================

The figures that are still open are listed below with the step that sets
them.

=================================  =========  ==================================================
Figure                             Section    Set at
=================================  =========  ==================================================
top cell count and area            1.3        top placement record
top scan flops a chain             13         scan stitch of the next top layout, at most
                                              1,600 against L = 1,589
hold delay cells on the capture    11         hold repair on the routed top
inputs
IR figure per rail                 12         sign-off of the routed tile and top
=================================  =========  ==================================================
