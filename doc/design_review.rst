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
The findings are those of Weka-BTR design review, where M1 is listed among
the smaller points.

+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| ID  | Failing case                                   | Severity | Fix                                        | Covered by                 |
+=====+================================================+==========+============================================+============================+
| O1  | Spare column 33 fails in rows 40 to 44 and     | high     | Spare lines are left out of the            | top bench run maps, model  |
|     | column 7 in rows 1 to 5. Both totals exceed 4, |          | must-repair rules. Their fails only limit  | self-test                  |
|     | so two must-repair columns meet one usable     |          | where the spare can be used                |                            |
|     | spare and the group is called unrepairable,    |          | (specification, section 4.3).              |                            |
|     | though moving column 7 to column 32 repairs    |          |                                            |                            |
|     | it.                                            |          |                                            |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| O2  | A central allocator needs 8 x 96 = 768 reads   | medium   | Each group scans its own map into a slot   | top bench runs dense and   |
|     | against 192 compare cycles at R = 32, so run   |          | list in cycles without a flush write. The  | maps, allocation time in   |
|     | n + 1 overwrites maps before they are          |          | allocation of run n must end before run    | the specification          |
|     | allocated and the last run of a sequence gets  |          | n + 2 starts, which waits otherwise        |                            |
|     | no reads.                                      |          | (specification, section 6).                |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| O3  | The column counts have no path to the top.     | medium   | A registered column count bus on the       | tile bench run compare,    |
|     | 34 x 6 = 204 bits a pass cannot ride the flush |          | tile's south edge, held through the flush  | top bench run maps, clamp  |
|     | word in 32 cycles.                             |          | and clamped in the top.                    | and domain script          |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| O4  | The flush has one cycle of slack against the   | medium   | The flags are copied into a flush buffer   | top bench run last, tile   |
|     | next pass, and a clear at pass start zeroes    |          | and cleared in the same cycle as the 64th  | bench run compare          |
|     | row 31 before it is read.                      |          | word. Counts and flush work from the       |                            |
|     |                                                |          | buffer.                                    |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| O5  | Registering every tile input in the top adds   | low      | Capture data and ``cap_valid`` go to the   | top bench run sof, placed  |
|     | 8,704 flops to the north band and an edge      |          | tile pins without a top register.          | timing of the top          |
|     | ahead of stop-on-fail.                         |          |                                            |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| L1  | ``bt_power_good`` falls in pass 1, the clamped | high     | A run starts only with the clamps open. A  | top bench run power        |
|     | outputs read 0, and the allocator removes      |          | run during which they close ends with      |                            |
|     | every repair of the last good run.             |          | POWER and ``run_error`` and leaves the     |                            |
|     |                                                |          | repair map unchanged.                      |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| L2  | A low pulse between two clock edges sets the   | high     | The controller works on levels. A low      | top bench runs power and   |
|     | clamp register, the synchronizer misses it,    |          | ``bt_power_good`` clears the synchronizer  | resets, power-off script   |
|     | and the clamps reopen with no tile reset. A    |          | asynchronously, the clamps stay closed     |                            |
|     | core reset alone leaves stale tile state or    |          | while it is low or the core is in reset,   |                            |
|     | keeps the clamps closed.                       |          | and ``tile_rst`` is asserted during a core |                            |
|     |                                                |          | reset.                                     |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| L3  | ``test_mode`` opens the clamps with VDD_BT     | medium   | Test mode bypasses only the 16-cycle wait. | power-off script with      |
|     | off, and X from the tiles enters the top's     |          | A low ``bt_power_good`` closes the clamps  | ``test_mode`` at 1         |
|     | chains.                                        |          | in every mode.                             |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| L4  | A clock gate closed during a synchronous reset | medium   | Every clock gate is forced open while the  | top bench run resets,      |
|     | leaves the reduction flops at their power-up   |          | synchronous reset of its domain is         | power-off script           |
|     | values, and ``sof`` fires with no failing      |          | asserted.                                  |                            |
|     | word.                                          |          |                                            |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| L5  | Reading a 96-word map over APB takes at least  | medium   | ``MAP_HOLD`` holds a map, and a run that   | top bench run hold         |
|     | 1.5 us, about 8 runs, so run n + 2 rewrites it |          | would write it waits to start.             |                            |
|     | after about 14 words.                          |          |                                            |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| B1  | At an even three-way share of M8 and M9, VSS   | medium   | VSS gets the largest strap share, each     | sign-off ir of the top,    |
|     | reaches up to 2.15% at 1.25 times peak against |          | bump is fed over its pad, and VSS is       | the project's IR script    |
|     | the top's 1.8%.                                |          | judged with both peaks at once.            |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| B2  | A read from an outer SRAM to a central         | medium   | Read data is registered in each SRAM       | placed and routed timing   |
|     | allocator takes 240 ps of access and 220 to    |          | wrapper and the scan is local to each      | of the top                 |
|     | 290 ps of wire, which leaves 15 to 85 ps.      |          | group.                                     |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| B3  | The capture hold fix (about 24 ps, one delay   | low      | The top's share is 100 ps, and the north   | routed hold timing of the  |
|     | cell a bit, 33 ps at SS, 8,712 cells) does not |          | band counts one delay cell per capture     | top at the fast corner     |
|     | fit the top's 60 ps share.                     |          | bit.                                       |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| B4  | The tile is sized from synthesized area, but 8 | medium   | The first layout sizes the tile at 72 um,  | utilization script on the  |
|     | to 24% growth to routing makes a 55 to 65 um   |          | and the height is re-derived from the      | final tile                 |
|     | tile read 67 to 77%.                           |          | placed area.                               |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| M1  | Tile chains reach about 1,500 flops at R = 48. | low      | The bound is 1,600 flops a chain.          | floorplan and scan script, |
|     |                                                |          |                                            | scan shift simulation      |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+

2 Second review of the plan
===========================

A second review of the plan found the cases listed below.

+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| ID  | Failing case                                   | Severity | Fix                                        | Covered by                 |
+=====+================================================+==========+============================================+============================+
| S1  | A group that receives fewer than 64 words, or  | high     | A pass ends after 64 valid words in every  | top bench runs timeout and |
|     | whose words stop, either never ends its pass   |          | tile. A pass timeout ends the run with     | workload                   |
|     | and hangs the run, or ends it with flags from  |          | TIMEOUT, and an aborted run is not         |                            |
|     | part of the words and gives a clean map for    |          | allocated.                                 |                            |
|     | bonds never tested.                            |          |                                            |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| S2  | After an aborted run the next run starts at    | medium   | ``seed_pass`` comes with every seed. A new | top bench run restart      |
|     | pass 0, and the bond interface cannot tell     |          | ``seed_valid`` drops an unfinished pass in |                            |
|     | which rows the new seed belongs to.            |          | the tile and at the bond interface.        |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| S3  | Must-repair counts include spare bonds. A row  | medium   | Row counts cover columns 0 to 31 only and  | top bench run maps, model  |
|     | with 2 regular fails and one at column 32      |          | column totals rows 0 to 91 only.           | self-test                  |
|     | becomes a must row, and a column with 4        |          |                                            |                            |
|     | regular fails and one in a spare row a must    |          |                                            |                            |
|     | column.                                        |          |                                            |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| S4  | One dead row fails at columns 32 and 33 and    | high     | Spare column counts skip must rows, spare  | top bench run maps, model  |
|     | disables both spare columns. One dead column   |          | row fails in replaced columns are masked,  | self-test                  |
|     | fails in rows 92 to 95 and disables every      |          | and usability is decided for each search   |                            |
|     | spare row.                                     |          | configuration.                             |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+

3 Later architecture changes
============================

The design differs from the plan in the changes below, each made for the
failing case given.

+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| ID  | Failing case                                   | Severity | Fix                                        | Covered by                 |
+=====+================================================+==========+============================================+============================+
| C1  | At R = 48 the plan's separate mismatch         | medium   | The mismatches go straight into the sticky | top bench run sof, tile    |
|     | register adds 1,632 flops a tile and gives     |          | flags and row partials at edge 2,          | bench run compare,         |
|     | about 1,770 flops a chain against the bound of |          | ``any_fail`` at edge 3 and ``sof`` at edge | floorplan and scan script  |
|     | 1,600.                                         |          | 7.                                         |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| C2  | Case S1, and a run that goes on after ``sof``  | high     | A pass ends after 64 valid words, with a   | top bench runs timeout,    |
|     | waits for words that the bond interface has    |          | timeout. SOF, TIMEOUT and POWER abort a    | sof and power              |
|     | stopped sending.                               |          | run.                                       |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| C3  | Case S2.                                       | medium   | The north output ``seed_pass[2:0]`` is     | top bench run restart      |
|     |                                                |          | added.                                     |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
| C4  | Cases S3 and S4.                               | high     | Row counts exclude spare columns, column   | top bench run maps, model  |
|     |                                                |          | totals exclude spare rows, the thresholds  | self-test                  |
|     |                                                |          | are fixed (rows above 2, columns above 4), |                            |
|     |                                                |          | and spare usability is decided per search  |                            |
|     |                                                |          | configuration.                             |                            |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------+
