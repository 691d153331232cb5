.. ============================================================================
.. design_review.rst  Review findings and their fixes
.. ============================================================================

======================
Weka-BTR Design Review
======================

1 Review of the plan
====================

Weka-BTR Architecture was reviewed before design work, with only the
requirements and the plan as input. Each finding below is a case worked
through the plan, with the fix now in the design and the run that covers it.
The findings are those of Weka-BTR design review, where M1 is the chain bound
listed among its smaller points.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Test or run                  |
+=====+==============================================+==========+============================================+==============================+
| O1  | Spare column 33 fails in rows 40 to 44 and   | high     | Spare lines are left out of the            | top bench run maps (case     |
|     | column 7 in rows 1 to 5. Both totals exceed  |          | must-repair rules. Their fails only limit  | o1), model self-test         |
|     | 4, so two must-repair columns meet one       |          | where the spare can be used (Weka-BTR      |                              |
|     | usable spare and the group is called         |          | Specification, section 4.3).               |                              |
|     | unrepairable, though moving column 7 to      |          |                                            |                              |
|     | column 32 repairs it.                        |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| O2  | A central allocator needs 8 x 96 = 768 reads | medium   | Each group scans its own map into a slot   | top bench runs workload and  |
|     | against 192 compare cycles at R = 32, so run |          | list in cycles without a flush write. Run  | dense                        |
|     | n + 1 overwrites maps before they are        |          | n + 2 waits until the allocation of run n  |                              |
|     | allocated and the last run of a sequence     |          | is written. A dense map back to back gives |                              |
|     | gets no reads.                               |          | a run period of 224 cycles against 224     |                              |
|     |                                              |          | (Weka-BTR Specification, section 6).       |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| O3  | The column counts have no path to the top.   | medium   | A registered column count bus on the       | tile bench run compare, top  |
|     | 34 x 6 = 204 bits a pass cannot ride the     |          | tile's south edge, held until the next     | bench run maps, power-off    |
|     | flush word in 32 cycles.                     |          | pass and clamped in the top.               | check                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| O4  | The flush has one cycle of slack against the | medium   | The flags are copied into a flush buffer   | tile bench run edges, top    |
|     | next pass, and a clear at pass start zeroes  |          | and cleared in the same cycle as the 64th  | bench run last               |
|     | row 31 before it is read.                    |          | word. Counts and flush work from the       |                              |
|     |                                              |          | buffer.                                    |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| O5  | Registering every tile input in the top adds | low      | Capture data and ``cap_valid`` go to the   | top bench run sof (7         |
|     | 8,704 flops to the north band and an edge    |          | tile pins without a top register.          | cycles), top layout runs     |
|     | ahead of stop-on-fail.                       |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| L1  | ``bt_power_good`` falls in pass 1, the       | high     | A run starts only with the clamps open. A  | top bench runs power and     |
|     | clamped outputs read 0, and the allocator    |          | run during which they close ends with      | restart                      |
|     | removes every repair of the last good run.   |          | POWER and ``run_error`` and leaves the     |                              |
|     |                                              |          | repair map unchanged.                      |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| L2  | A low pulse between two clock edges sets the | high     | The controller works on levels. A low      | top bench runs power and     |
|     | clamp register, the synchronizer misses it,  |          | ``bt_power_good`` clears the synchronizer  | resets, power-off check      |
|     | and the clamps reopen with no tile reset. A  |          | and the clamp registers asynchronously,    |                              |
|     | core reset alone leaves stale tile state or  |          | the clamps stay closed while it is low or  |                              |
|     | keeps the clamps closed.                     |          | the core is in reset, and ``tile_rst`` is  |                              |
|     |                                              |          | asserted during a core reset.              |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| L3  | ``test_mode`` opens the clamps with VDD_BT   | medium   | Test mode bypasses only the 16-cycle wait. | top bench run power,         |
|     | off, and X from the tiles enters the top's   |          | A low ``bt_power_good`` closes the clamps  | power-off check with test    |
|     | chains.                                      |          | in every mode, and the clamps hold still   | mode, scan shift check       |
|     |                                              |          | during shift.                              |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| L4  | A clock gate closed during a synchronous     | medium   | Every clock gate is forced open while the  | four-state check, top bench  |
|     | reset leaves the reduction flops at their    |          | synchronous reset of its domain is         | run resets, power-off check  |
|     | power-up values, and ``sof`` fires with no   |          | asserted.                                  |                              |
|     | failing word.                                |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| L5  | Reading a 96-word map over APB takes at      | medium   | ``MAP_HOLD`` holds a map, and a run that   | top bench run hold           |
|     | least 1.5 us, about 8 runs, so run n + 2     |          | would write it waits to start.             |                              |
|     | rewrites it after about 14 words.            |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| B1  | At an even three-way share of M8 and M9, VSS | medium   | VSS has the most bumps (29 of 63) and half | sign-off IR of the routed    |
|     | reaches up to 2.15% at 1.25 times peak       |          | of the M8 and M9 straps, each bump is fed  | top                          |
|     | against the top's 1.8%.                      |          | over its pad, and VSS is judged with both  |                              |
|     |                                              |          | peaks at once.                             |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| B2  | A read from an outer SRAM to a central       | medium   | Read data is registered in each SRAM       | top layout runs, sign-off    |
|     | allocator takes 240 ps of access and 220 to  |          | wrapper and the scan is local to each      | timing of the top            |
|     | 290 ps of wire, which leaves 15 to 85 ps.    |          | group.                                     |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| B3  | The capture hold fix (about 24 ps, one delay | low      | The top's share is 100 ps, and the north   | top layout runs, sign-off    |
|     | cell a bit, 33 ps at SS, 8,712 cells) does   |          | band has room for one delay cell per       | hold timing of the top       |
|     | not fit the top's 60 ps share.               |          | capture bit.                               |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| B4  | The tile is sized from synthesized area, but | medium   | The tile height is derived from the        | tile layout runs, floorplan  |
|     | 8 to 24% growth to routing makes a 55 to 65  |          | synthesized area with the growth measured  | check of the tile            |
|     | um tile read 67 to 77%.                      |          | on the routed tile (1.27), giving 53.46 um |                              |
|     |                                              |          | at R = 48.                                 |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| M1  | Tile chains reach about 1,500 flops at       | low      | The bound is 1,600 flops a chain. The tile | tile layout runs, scan shift |
|     | R = 48.                                      |          | chains hold at most 1,419.                 | check                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+

2 Second review of the plan
===========================

A second review of the plan worked the four cases below. Each row gives how
the design handles the case.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Test or run                  |
+=====+==============================================+==========+============================================+==============================+
| S1  | A group that receives fewer than 64 words,   | high     | A pass ends after 64 valid words in every  | top bench runs timeout and   |
|     | or whose words stop, either never ends its   |          | tile. A pass timeout aborts the run with   | sof                          |
|     | pass and hangs the run, or ends it with      |          | TIMEOUT, and a rise of ``sof`` aborts it   |                              |
|     | flags from part of the words and gives a     |          | with SOF, each with ``run_error`` and      |                              |
|     | clean map for bonds never tested.            |          | ``irq``. An aborted run is not allocated.  |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S2  | After an aborted run the next run starts at  | medium   | ``seed_pass`` comes with every seed. A new | top bench run restart, tile  |
|     | pass 0, and the bond interface cannot tell   |          | ``seed_valid`` drops an unfinished pass in | bench run compare            |
|     | which rows the new seed belongs to.          |          | the tile and at the bond interface.        |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S3  | Must-repair counts include spare bonds. A    | medium   | Row counts exclude the spare columns and   | model cases c3, top bench    |
|     | row with 2 regular fails and one at column   |          | column totals exclude the spare rows.      | run maps, model self-test    |
|     | 32 becomes a must row, and a column with 4   |          |                                            |                              |
|     | regular fails and one in a spare row a must  |          |                                            |                              |
|     | column.                                      |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S4  | One dead row fails at columns 32 and 33 and  | high     | The thresholds are fixed (rows above 2,    | model cases c4 and c4b, top  |
|     | disables both spare columns. One dead column |          | columns above 4). Spare column counts skip | bench run maps, model        |
|     | fails in rows 92 to 95 and disables every    |          | must rows, and spare usability is decided  | self-test                    |
|     | spare row.                                   |          | for each search configuration.             |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+

3 Later architecture changes
============================

The design differs from the plan in the changes below, each made for the
failing case given.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Test or run                  |
+=====+==============================================+==========+============================================+==============================+
| C1  | At R = 48 the plan's separate mismatch       | medium   | The mismatches go straight into the sticky | tile bench run compare, top  |
|     | register adds 1,632 flops a tile and gives   |          | flags and row partials at edge 2,          | bench run sof, tile layout   |
|     | about 1,827 flops a chain against the bound  |          | ``any_fail`` at edge 3 and ``sof`` at edge | runs                         |
|     | of 1,600.                                    |          | 7.                                         |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| C2  | Case S1, and a run that goes on after        | high     | A pass ends after 64 valid words, with a   | top bench runs timeout, sof  |
|     | ``sof`` waits for words that the bond        |          | timeout. POWER, SOF and TIMEOUT abort a    | and power                    |
|     | interface has stopped sending.               |          | run, in that order of priority, followed   |                              |
|     |                                              |          | by a drain of 127 cycles.                  |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| C3  | Case S2.                                     | medium   | The north output ``seed_pass[2:0]`` is     | top bench run restart        |
|     |                                              |          | added.                                     |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| C4  | Cases S3 and S4.                             | high     | Spare lines are kept out of the counts,    | model cases c3, c4 and c4b,  |
|     |                                              |          | and spare usability is decided for each    | top bench run maps, model    |
|     |                                              |          | search configuration.                      | self-test                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| C5  | With 20 slots and no limit on candidate      | high     | 12 slots, from the bound 12 - 4 x Mc. More | model self-test, top bench   |
|     | columns the search tries up to 561           |          | than 10 - Mc candidate columns ends the    | runs dense, random and       |
|     | configurations, one a cycle, so the          |          | job as unrepairable. At most 56 column     | workload                     |
|     | allocation of one map outlasts the run       |          | sets are tried, both spare column choices  |                              |
|     | period of 224 cycles at R = 48.              |          | in one cycle.                              |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| C6  | The counts of columns 32 and 33 on the       | low      | The count bus carries the 32 regular       | tile bench run compare, top  |
|     | 204-bit count bus are never used by the      |          | columns (``col_count[191:0]``).            | bench run maps               |
|     | allocator, yet cost 24 flops, 12 pins and 12 |          |                                            |                              |
|     | clamps a tile.                               |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| C7  | The kit's scan flop has an inverted output   | medium   | The tile's output budget is 200 ps. The    | sign-off timing of the tile, |
|     | only, so an output flop drives its pin       |          | top keeps the remaining 467 ps for the     | tile layout runs             |
|     | through an inverter and a port buffer, which |          | clamp and the register in the south band.  |                              |
|     | does not fit the 150 ps output budget of the |          |                                            |                              |
|     | tile at SS.                                  |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| C8  | The first top placement has 9,740 scan       | medium   | Each tile chain continues through a        | top layout run 15, scan      |
|     | flops, 3,220 a chain in the three clk        |          | segment of top clk registers cut from the  | shift check in both clamp    |
|     | chains, against the bound of 1,600.          |          | own chains' tails, and a select passes the | states                       |
|     |                                              |          | tile by while its clamps are closed. The   |                              |
|     |                                              |          | own clk chains hold 1,569 to 1,570 flops   |                              |
|     |                                              |          | and the tile chains with their segments    |                              |
|     |                                              |          | 1,567 to 1,584, reviewed in section 4.     |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| C9  | Each SRAM is 42 um high in a 45.09 um south  | high     | The south band is 52.11 um (193 rows) and  | top layout run 05, global    |
|     | band and blocks M1 to M4, so wires along the |          | each SRAM stands 1.344 um above the south  | routing report               |
|     | strip cross it only on M6 or in 3 um of      |          | edge, leaving 8.77 um under the tile row.  |                              |
|     | gaps. The buses between the groups and the   |          | The strip grows to 113.67 um.              |                              |
|     | centre overflowed global routing at every    |          |                                            |                              |
|     | SRAM.                                        |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+


4 Review of the scan segments
=============================

The scan segments of C8 were reviewed in the same way, with the
requirements, the plan and the change as input. The reviewed form held the
select, its inverter and the output gate in the RTL and took each segment
from the flops nearest its tile. The stitch now inserts the same cells and
cuts the segments from the own chains, which changes none of the cases
below. The findings are listed with what was done. R1 to R3 were found not
to hold in the design.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Test or run                  |
+=====+==============================================+==========+============================================+==============================+
| R1  | The clamp registers are clocked on every     | high     | None needed. With test_mode at 1 the clamp | scan shift check, which      |
|     | shift edge. If their next state followed the |          | register's next state follows only the     | shifts random data through   |
|     | pipelined core reset, which passes through   |          | power-good and core reset synchronizers,   | every chain with the clamps  |
|     | scan flops, a shifted 1 would close the      |          | which are not scan flops, so the chain     | open                         |
|     | clamps and cut the tile out of its chain in  |          | length holds through shift and capture.    |                              |
|     | mid-shift.                                   |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| R2  | Chains 0 to 3 would end on their ports       | medium   | None needed. The stitch ends every chain,  | top equivalence check, scan  |
|     | without a gate, so with scan_en at 0 a scan  |          | own or tile, in an AND with scan_en, and   | shift check                  |
|     | output would differ from the RTL's 0.        |          | the equivalence checks take the scan       |                              |
|     |                                              |          | outputs off both sides.                    |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| R3  | At R = 48 the plan's units give 6,528 flops  | medium   | None needed. The tile has no mismatch      | tile layout run 06, scan     |
|     | of capture, mismatch, flag and flush         |          | register (C1) and holds 5,674 scan flops   | shift check                  |
|     | registers a tile, more than four chains of   |          | at R = 48, at most 1,419 a chain, so       |                              |
|     | 1,600.                                       |          | segments of up to 165 flops keep every     |                              |
|     |                                              |          | chain within the bound.                    |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| R4  | With the clamps open the select's bypass     | low      | The integration notes ask for chain tests  | scan shift check in both     |
|     | input is masked, so its faults and those of  |          | in both clamp states, also with VDD_BT on  | clamp states                 |
|     | the inverter are seen only with the clamps   |          | and bt_power_good low.                     |                              |
|     | closed.                                      |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| R5  | A tile chain of 1,417 or 1,419 flops flips   | low      | The integration notes give the chain       | scan shift check traces each |
|     | the inversion of its chain, so one set of    |          | lengths of both states and ask for         | state apart                  |
|     | expected values fails the other clamp state. |          | expected values for each.                  |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| R6  | Powered up in test mode with scan_en at 1,   | low      | The integration notes ask for the chains   | power-off check, scan shift  |
|     | the tile's unknown state shifts into the top |          | to be loaded in full after VDD_BT comes    | check                        |
|     | registers of the segment.                    |          | up, before any comparison.                 |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+

The runs named above are the top testbench runs (workload, maps, random,
dense, sof, power, resets, hold, apb, timeout, restart and last), the tile
testbench runs (workload, compare and edges), the reference model's self-test
(``python3 model/btr_model.py selftest``) and its cases, the power-off, scan
shift and four-state checks, and the tile and top layout runs recorded in
runs/. The check that every tile output reaches a clamp before any other load
on the routed top is ``checks/clamps_domains.py``.

5 Review of the register stages
===============================

The specification as changed for the register stages of Weka-BTR
Specification, section 9.1, was reviewed with only the requirements and the
specification at hand, and each case was worked through, cycle by cycle
where timing matters. The findings are listed below with what was done, and
S1, S2, S5, S9, S11, S13 and S17 were found to hold. The IDs of this section
are not those of section 2.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| ID  | Finding                                      | Severity | Resolution                                 | Test                         |
+=====+==============================================+==========+============================================+==============================+
| S1  | Three runs back to back at D_b = 1 with one  | holds    | None needed. One idle cycle between runs   | top bench run review, case   |
|     | SEED value. The sequencer's seed register    |          | is enough, and the relays hold B from      | seed_window                  |
|     | follows SEED in the idle cycle between runs, |          | cycle S + 1 (Weka-BTR Specification,       |                              |
|     | and every group receives seed(g, k) of       |          | section 2.1).                              |                              |
|     | section 3 for B = SEED(S - 1) in both        |          |                                            |                              |
|     | passes.                                      |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S2  | SEED written while a run waits on            | holds    | None needed. B is the value that SEED      | top bench run review, case   |
|     | ``MAP_HOLD``, in the cycles around a start,  |          | holds in cycle S - 1, and the sequencer's  | seed_window                  |
|     | after an abort and across a core reset. B    |          | register loads at every edge outside a     |                              |
|     | takes one value for each run in every case.  |          | run.                                       |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S3  | The descriptions of the sequencer's seed     | low      | Section 2.1 gives the loads by clock edge, | top bench run review, case   |
|     | register, of the relay timing and of the     |          | the relay holding B from cycle S + 1, and  | seed_window (write first     |
|     | seed's destination each admitted a reading   |          | the seed registers of the tile ports in    | held in S)                   |
|     | one cycle off, and the run that a SEED write |          | the north band loading directly from the   |                              |
|     | during a sequence reaches was not stated.    |          | relay. A write applies to every run that   |                              |
|     |                                              |          | starts at least one cycle after SEED holds |                              |
|     |                                              |          | it.                                        |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S4  | Regular rows 0 to 4 fail at columns {0, 1}   | high     | The allocator issues only the sets whose   | top bench run review, case   |
|     | to {8, 9} and every row fails at column 33,  |          | size has a usable spare column set and     | alloc_pairs_unusable, and    |
|     | so column 33 is unusable and cand holds 10   |          | passes the others without a cycle, so this | top bench run maps (search   |
|     | columns. Sections 4.2 and 4.3 gave 56 sets   |          | map tries 11 sets and takes 119 + W        | length without a usable      |
|     | and 164 + W cycles, a run period of 266.     |          | cycles. Section 4.2 states which sets are  | spare column)                |
|     | Only section 6 implied that pairs without a  |          | tried, section 4.3 gives the number of     |                              |
|     | usable spare column set cost no cycle.       |          | sets for each case, and section 6 derives  |                              |
|     |                                              |          | its worst case from them. A stays at most  |                              |
|     |                                              |          | 218 and the period at most 224.            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S5  | The step table, the formulas and the longest | holds    | None needed. The figures agree with the    | top bench run review, case   |
|     | cases of section 6 were recomputed, with the |          | RTL once the rule of S4 is stated.         | alloc_times                  |
|     | bound k + p <= 13 for a 96-row scan.         |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S6  | The formulas left out groups with no row to  | low      | Section 6 gives 9 + p cycles for a group   | top bench run review, case   |
|     | read. A dead row was given 9 cycles though   |          | with no row to read and 4 cycles when more | alloc_times                  |
|     | it places a spare row, five dead rows gave 8 |          | than 4 must rows make it unrepairable, 13  |                              |
|     | or 9 cycles, the measured sparse maps were   |          | + N + W when no set can be tried, the      |                              |
|     | not given, and W was not tied to the read    |          | content of cases single and last_row, and  |                              |
|     | phase of the scan.                           |          | W as the flush writes that hold off a      |                              |
|     |                                              |          | waiting row read.                          |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S7  | The run period A + 6 was stated and not      | medium   | Section 2.6 lists the hand-off from cycle  | top bench runs workload and  |
|     | derived, and it holds only if the groups see |          | Z. The groups see ``alloc_start`` in cycle | dense (224 cycles with A =   |
|     | ``alloc_start`` one cycle after the start of |          | S + 1 of the released run, the repair      | 218)                         |
|     | the run it releases. Sections 2.1 and 2.6    |          | words change in Z + 4 and the run after    |                              |
|     | gave different conditions for the start of   |          | next starts in Z + 5, which gives A + 6 in |                              |
|     | the run after next.                          |          | section 6. Sections 2.1 and 2.6 and the    |                              |
|     |                                              |          | interface use one condition, the           |                              |
|     |                                              |          | allocation of map m being active until its |                              |
|     |                                              |          | repair words are loaded.                   |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S8  | T meets the limit P(64 + R) for D_b up to 7, | low      | Section 6 lists the largest D_b for each   | None. The testbench runs at  |
|     | 11, 14 and 16 at R = 16, 24, 32 and 48,      |          | R. The build uses R = 48, where 16 stands. | R = 48 only.                 |
|     | while the text gave 16 for every R.          |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S9  | At R = 48 the period is the larger of T and  | holds    | None needed, given the resolutions of S4   | top bench runs workload and  |
|     | A + 6 and stays at or below 224 cycles for   |          | and S7.                                    | dense at D_b = 1. No run     |
|     | D_b from 1 to 16.                            |          |                                            | covers D_b = 8 or 16.        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S10 | A read of group 1 waits behind a 96-row scan | medium   | The register file keeps one read           | top bench run review, case   |
|     | while a read of group 6 is written. If both  |          | outstanding. A later ``MAP_READ`` waits    | map_read_second              |
|     | were outstanding, ``MAP_DATA`` would end     |          | for the outstanding answer, which is       |                              |
|     | with group 1's word after group 6's was      |          | dropped, so ``MAP_DATA`` and its valid bit |                              |
|     | reported ready.                              |          | belong to the last ``MAP_READ`` written.   |                              |
|     |                                              |          | Section 2.5 states this and that a read of |                              |
|     |                                              |          | the map being written returns the word at  |                              |
|     |                                              |          | its grant.                                 |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S11 | A software read granted in the cycle after   | holds    | None needed. The wrapper register holds    | top bench run review, case   |
|     | the last allocator read reaches ``MAP_DATA`` |          | the allocator's row and then the software  | map_read_second (the waiting |
|     | 3 cycles after its grant through one wrapper |          | word, and the relay passes the word on a   | read is granted right after  |
|     | register, as the allocator's reads do.       |          | cycle later.                               | the scan)                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S12 | A half relay cannot hold a whole repair word | medium   | Sections 2.6 and 9.1 give the relay's 32   | top bench run review, case   |
|     | beside the seed and the map read word. The   |          | bits, the select registered from address   | rmap_read_groups             |
|     | text gave neither the bits that it carries,  |          | bits 2 to 0 in every cycle, address bit 3  |                              |
|     | nor what drives its select, nor when it      |          | choosing the half, and the read returning  |                              |
|     | holds a new group's bits.                    |          | the registers of the access's second       |                              |
|     |                                              |          | cycle. The bridge changes the address only |                              |
|     |                                              |          | at the start of an access, so back-to-back |                              |
|     |                                              |          | reads of different groups return their own |                              |
|     |                                              |          | words.                                     |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S13 | After an update pulse in cycle U the repair  | holds    | None needed. The hand-off table of section | top bench run review, case   |
|     | words hold from U + 2, and a read made after |          | 2.6 now names the cycle, and               | rmap_read_groups (read right |
|     | ``alloc_done`` is seen returns them. The     |          | ``rmap_valid`` changes with the words.     | after an update)             |
|     | text left open whether ``rmap_valid``        |          |                                            |                              |
|     | follows the words by a cycle.                |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S14 | The ``UNREPAIRABLE`` register was not        | low      | Section 2.6 describes it. Each relay       | top bench run maps (case     |
|     | described, so its source, its path and its   |          | registers bit 46 of its four repair words  | c4b, then case unrepairable, |
|     | timing against the repair words could not be |          | in every cycle, and ``UNREPAIRABLE``       | each read through RMAP and   |
|     | checked.                                     |          | returns the repair map registers of the    | UNREPAIRABLE)                |
|     |                                              |          | same cycle as ``RMAP_LO_g`` and            |                              |
|     |                                              |          | ``RMAP_HI_g``, so one access sees one      |                              |
|     |                                              |          | allocation.                                |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S15 | The relay distances of 198 and 264 um were   | low      | Section 9.1 gives the pin positions and    | timing report of the next    |
|     | taken to tile centres, while the seed,       |          | the stage lengths that the floorplan       | top layout run, with the     |
|     | repair map and SRAM pins lie at the east     |          | gives, up to 266.5 um along the strip and  | length of each relay stage   |
|     | ends of the tiles. In the east half no relay |          | a climb of at least 53.46 um, and section  | (not yet run)                |
|     | position meets both, and a stage that climbs |          | 5 does the same for the stop-on-fail       |                              |
|     | to the north band runs over 310 um.          |          | stages. The relays are not fenced, and no  |                              |
|     |                                              |          | placed length is claimed.                  |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S16 | Other paths still cross the strip in one     | low      | Section 9.1 lists them with the lengths    | timing report of the next    |
|     | cycle without comment, among them            |          | that the floorplan gives, 465 to 521 um    | top layout run at the slow   |
|     | ``seed_valid``, ``seed_load``,               |          | along the strip, and the reset paths of    | corner (not yet run)         |
|     | ``pass_last``, the pass number, the update   |          | section 7.2 among them. All met setup in   |                              |
|     | pulse, ``alloc_start``, ``alloc_busy``,      |          | layout 15.                                 |                              |
|     | ``pass_done``, the clamp copies and          |          |                                            |                              |
|     | ``tile_rst``.                                |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S17 | A failing word at group 0's pins in cycle 0  | holds    | None needed. The latency meets the limit   | top bench run sof (7 cycles) |
|     | raises ``sof`` in cycle 7 through the four   |          | of 9 cycles.                               |                              |
|     | stages after ``any_fail``. The relays are    |          |                                            |                              |
|     | not on this path.                            |          |                                            |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S18 | Section 14 listed layout 15's chain lengths  | low      | Sections 13 and 14 give 10,209 clk flops   | scan chain check of the next |
|     | as known figures, though the chains of the   |          | with all 550 added ones, 7 more than the   | top layout run (not yet run) |
|     | staged design are set only by the next       |          | total used before, and L = 1,589 with 11   |                              |
|     | layout. The flop account had no entry for    |          | flops of margin. The chain lengths stay    |                              |
|     | the sequencer's seed register.               |          | open until the next layout's run record.   |                              |
|     |                                              |          | The seed register existed before the       |                              |
|     |                                              |          | stages and adds no flop.                   |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+
| S19 | The relays belong neither to the centre nor  | low      | Section 7.2 names the copies of groups 1   | top bench run resets (core   |
|     | to a group slice, and the text did not say   |          | and 6, which clear every relay register,   | reset after a run, with      |
|     | which reset copy clears them or what a read  |          | and states that the relays load in every   | UNREPAIRABLE and RMAP_HI_0   |
|     | returns after a core reset.                  |          | cycle and return the cleared repair words  | read as 0)                   |
|     |                                              |          | after a reset.                             |                              |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------+

The cases seed_window, alloc_pairs_unusable, alloc_times, map_read_second and
rmap_read_groups are part of the top testbench run review. The timing report
and the scan chain check of the next top layout run are not yet made.
