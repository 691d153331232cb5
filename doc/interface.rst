.. ============================================================================
.. interface.rst  Ports, protocols and registers of Weka-BTR
.. ============================================================================

===========================
Weka-BTR Interface
===========================

1 Top ports
===========

``btr_top`` faces the bond interface on its north edge and a core cluster on
its south edge. R is the rows per pass, 48 in this build (Weka-BTR
Specification, section 1.2). The ports are listed below. Budgets are the
external delays against the port's clock, counted from the clock arrival at
the top's register nearest the mean clock arrival at the top's own
registers, the tiles and SRAMs left out (Weka-BTR Specification, section
11), with minimum input and output delays of 0.

=================  ===========  ===  ============  ==========  ===========  ===============================================
Port               Width        Dir  Edge          Clock       Budget       Meaning
=================  ===========  ===  ============  ==========  ===========  ===============================================
``clk``            1            in   south, mid                             core clock, 1.5 GHz
``rst_n``          1            in   south         async                    core reset, active low
``pclk``           1            in   south                                  APB clock, 250 MHz
``presetn``        1            in   south         async                    APB reset, active low
``bt_power_good``  1            in   south         async                    VDD_BT is up, low closes the clamps
``scan_en``        1            in   south                                  scan shift enable
``test_mode``      1            in   south                     static       test mode
``scan_in``        36           in   south         per chain   shift mode   chain inputs (section 7)
``scan_out``       36           out  south         per chain   shift mode   chain outputs
``cap_data``       8 x 34R      in   north         ``clk``     in 240 ps    capture words, group g at [34Rg +: 34R]
``cap_valid``      8            in   north         ``clk``     in 240 ps    word valid, bit g for group g
``seed``           256          out  north         ``clk``     out 270 ps   pass seed, group g at [32g +: 32]
``seed_valid``     8            out  north         ``clk``     out 270 ps   pass issue, one cycle, all bits together
``seed_pass``      3            out  north, mid    ``clk``     out 270 ps   pass number k, valid with ``seed_valid``
``rmap``           376          out  north         ``clk``     out 300 ps   repair word of group g at [47g +: 47]
``rmap_valid``     8            out  north         ``clk``     out 300 ps   repair word g written since core reset
``sof``            1            out  north, mid    ``clk``     out 300 ps   stop-on-fail, level
``psel``           1            in   south         ``pclk``    in 1.8 ns    APB3 select
``penable``        1            in   south         ``pclk``    in 1.8 ns    APB3 enable
``pwrite``         1            in   south         ``pclk``    in 1.8 ns    APB3 write
``paddr``          12           in   south         ``pclk``    in 1.8 ns    byte address, bits 1 and 0 ignored
``pwdata``         32           in   south         ``pclk``    in 1.8 ns    write data
``prdata``         32           out  south         ``pclk``    out 1.8 ns   read data, registered
``pready``         1            out  south         ``pclk``    out 1.8 ns   transfer done, registered
``pslverr``        1            out  south         ``pclk``    out 1.8 ns   transfer error, registered
``irq``            1            out  south         ``clk``     out 330 ps   interrupt, level, active high
=================  ===========  ===  ============  ==========  ===========  ===============================================

At R = 48, ``cap_data`` has 13,056 bits and the north edge 13,716 signal
pins. Bit 34r + c of group g holds local row r, column c. The north ports lie
in group order from west to east, each group's ports above its own tile. The
scan ports get 40% of their clock period outside the block in every mode.

2 Tile ports
============

``btr_tile`` has the ports below. Budgets are the time left inside the tile at
the slow corner (Weka-BTR Specification, section 11). Every output is driven
directly by a flop. Every input except ``cap_data`` and ``cap_valid`` comes
from a register in the top next to the tile.

=================  ========  ===  =====  =============  ===============================================
Port               Width     Dir  Edge   Budget         Meaning
=================  ========  ===  =====  =============  ===============================================
``clk``            1         in   south                 core clock
``tile_rst``       1         in   south  250 ps         synchronous reset, active high, registered in
                                                        the tile, clears all outputs
``scan_en``        1         in   south  250 ps         scan shift enable
``test_mode``      1         in   south  250 ps         test mode
``scan_in``        4         in   south  250 ps         chain inputs, chains stitched in layout
``scan_out``       4         out  south  200 ps         chain outputs, 0 in the RTL
``cap_data``       34R       in   north  327 ps         capture word
``cap_valid``      1         in   north  327 ps         capture word valid
``seed``           32        in   north  250 ps         pass seed, taken with ``seed_load``
``any_fail``       1         out  north  200 ps         mismatch in the word at the pins 3 cycles
                                                        earlier
``seed_load``      1         in   south  250 ps         one-cycle pass start, in the cycle of ``seed``
``pass_last``      1         in   south  250 ps         valid with ``seed_load``, the pass holds rows
                                                        92 to 95
``pass_done``      1         out  south  200 ps         one-cycle pulse, 2 cycles after the 64th valid
                                                        word is at the pins
``flush_valid``    1         out  south  200 ps         a flush row is present
``flush_row``      34        out  south  200 ps         the row's 34 fail flags
``flush_count``    6         out  south  200 ps         flags set in ``flush_row[31:0]``, 0 to 32
``col_valid``      1         out  south  200 ps         one-cycle pulse with the last ``flush_valid``
``col_count``      192       out  south  200 ps         column c (0 to 31) at [6c +: 6], 0 to 48, held
=================  ========  ===  =====  =============  ===============================================

3 Bond interface
================

3.1 Seeds
---------

The engine issues a pass by driving ``seed_valid`` = 8'hFF for one cycle, with
each group's seed on ``seed`` and the pass number k on ``seed_pass`` in the same
cycle. Pass k covers absolute rows kR to kR + R - 1 of every group. The bond
interface regenerates the expected words from the seed by the algorithm of
Weka-BTR Specification, section 3.

3.2 Capture words
-----------------

For each pass the bond interface sends 64 valid words to each group, with
``cap_valid[g]`` set for each valid word. Word p is the p-th valid word of the
group, and a bond that fails gives a bit different from the expected one. The
rules below apply to each group on its own:

* The first word may be at the pins no earlier than the cycle after
  ``seed_valid``. A word in the ``seed_valid`` cycle or earlier is dropped.
* Cycles with ``cap_valid[g]`` low are gaps and are not counted. Groups need not
  send in the same cycles.
* Words after the 64th valid word are ignored until the next ``seed_valid``.
* A new ``seed_valid`` drops an unfinished pass. The bond interface then
  abandons the words it has not sent and starts the new pass at word 0, with
  ``seed_pass`` giving its rows.

A new ``seed_valid`` before a pass is finished is seen only at the start of a
run that follows an aborted one. For the run period of 224 cycles, the words
of a pass come without gaps and the first one reaches the pins within 16
cycles of ``seed_valid`` (Weka-BTR Specification, section 6).

3.3 Stop-on-fail
----------------

``sof`` is a level. It rises 7 cycles after the first failing word of a run is
at the pins, when ``CTRL.sof_enable`` is set, and falls in the cycle of the
first ``seed_valid`` of the next run. When it rises the run has been aborted,
and the bond interface may stop sending. Whether it does has no effect on the
engine.

3.4 Repair map
--------------

``rmap`` carries one 47-bit repair word per group (section 4). All eight words
change in the same cycle, and only when an allocation is written.
``rmap_valid[g]`` rises with the first write after core reset and stays high.
Core reset clears ``rmap`` and ``rmap_valid``. While VDD_BT is off, ``rmap``
keeps its value.

4 Repair map word
=================

The fields of a group's repair word are listed below. The word is written by
the allocation of Weka-BTR Specification, section 4.2.

=========  ======================  ==========================================================
Bits       Field                   Meaning
=========  ======================  ==========================================================
[3:0]      spare row valid         bit i is set when spare row 92 + i is used
[31:4]     replaced rows           [4 + 7i +: 7] is the regular row served by spare row
                                   92 + i, 0 when unused
[33:32]    spare column valid      bit j is set when spare column 32 + j is used
[45:34]    replaced columns        [34 + 6j +: 6] is the regular column served by spare
                                   column 32 + j, 0 when unused
[46]       unrepairable            no repair exists, every other bit is 0
=========  ======================  ==========================================================

The bond steering applies the row replacement first and then the column
replacement. A clean group has an all-zero word.

5 Register file
===============

5.1 Access
----------

The register file is an APB3 slave in ``pclk``. Its registers live in the
``clk`` domain, and each access is carried there by a four-phase request and
acknowledge through two-flop synchronizers in both directions. The ``clk``
side executes an access on the rising edge of its synchronized request. The
register file takes four ``clk`` cycles for every access. A write takes
effect at the end of the second, so a read that follows a write sees the new
value. The repair map read relays of both halves register the address in the
first cycle and take the addressed word in the second, and a read selects its
data in the third and registers it in the fourth. ``pready`` is low until the
acknowledge has returned, then high for one ``pclk`` cycle with ``prdata`` and
``pslverr``.

The request is raised on the ``pclk`` edge that samples ``penable`` high.
The acknowledge rises on the eighth ``clk`` edge after it, more than 7 and
at most 8 ``clk`` periods later, and ``pready`` rises on the third ``pclk``
edge after the acknowledge. While the ``pclk`` period lies between 4 and 7
``clk`` periods, the acknowledge therefore rises within the second ``pclk``
period after the request, and every transfer has 5 wait states, as listed
below.

=================================  ==========================================
Clocks                             Wait states
=================================  ==========================================
``clk`` 1.5 GHz, ``pclk`` 250 MHz  5
``pclk`` period 4 to 7 ``clk``     5
periods
=================================  ==========================================

The rules below apply to every access:

* ``paddr[1:0]`` is ignored.
* The mapped word addresses are 0 to 12 and 16 to 31 (byte addresses 0x000
  to 0x030 and 0x040 to 0x07C). Any other address completes with
  ``pslverr`` = 1 and ``prdata`` = 0, and has no effect.
* A write to a read-only register is ignored without error. Unused bits read 0.
* While the core is in reset, and until the APB side has seen it come out of
  reset (section 6.4 gives when), an access completes with ``pslverr`` = 1 and
  has no effect.
* If the core enters reset while an access waits, the access completes with
  ``pslverr`` = 1.
* ``pready`` is 0 from the moment ``presetn`` falls until the APB reset is
  released, without waiting for a ``pclk`` edge. ``prdata`` and ``pslverr``
  are 0 from the fourth ``pclk`` edge of an APB reset.
* After a power loss, the rows of the aborted run's map that the run did not
  flush keep their older contents.

5.2 Register map
----------------

The registers are listed below. Every field resets to 0 except those with
another value in the Reset column.

+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| Offset     | Register           | Bits   | Field       | Access | Reset    | Meaning                                        |
+============+====================+========+=============+========+==========+================================================+
| 0x000      | ``ID``             | [31:8] | tag         | RO     | 0x425452 | "BTR" in ASCII                                 |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [7:0]  | rows        | RO     | R        | rows per pass, 0x30 at R = 48                  |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x004      | ``CTRL``           | [0]    | sof_enable  | RW     |          | enable stop-on-fail                            |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [15:8] | run_count   | RW     |          | runs in a sequence, 0 is taken as 1, sampled   |
|            |                    |        |             |        |          | at the start                                   |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x008      | ``CMD``            | [0]    | start       | WO     |          | 1 starts a sequence, ignored while             |
|            |                    |        |             |        |          | ``STATUS.busy`` is 1, reads 0                  |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x00C      | ``STATUS``         | [0]    | busy        | RO     |          | a sequence is active, including the drain      |
|            |                    |        |             |        |          | after an abort                                 |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [1]    | clamps_open | RO     |          | the clamps are open                            |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [2]    | power_good  | RO     |          | synchronized ``bt_power_good``                 |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [6:4]  | result      | RO     |          | result of the last run: 0 none, 1 OK, 2 POWER, |
|            |                    |        |             |        |          | 3 TIMEOUT, 4 SOF                               |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [8]    | alloc_busy  | RO     |          | an allocation is queued, running or being      |
|            |                    |        |             |        |          | written                                        |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [9]    | last_map    | RO     |          | map of the last run started                    |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [10]   | waiting     | RO     |          | a run is due but waits for a hold or an        |
|            |                    |        |             |        |          | allocation                                     |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x010      | ``IRQ_STATUS``     | [0]    | run_done    | W1C    |          | the last run of a sequence completed           |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [1]    | run_error   | W1C    |          | a run ended with POWER, TIMEOUT or SOF         |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [2]    | alloc_done  | W1C    |          | repair map registers written                   |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x014      | ``IRQ_ENABLE``     | [2:0]  | enable      | RW     |          | one bit per ``IRQ_STATUS`` bit                 |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x018      | ``SEED``           | [31:0] | base_seed   | RW     |          | B, the value held in the cycle before a run    |
|            |                    |        |             |        |          | starts                                         |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x01C      | ``TIMEOUT``        | [15:0] | cycles      | RW     | 0x0400   | pass timeout, 0 is taken as 65,536, sampled at |
|            |                    |        |             |        |          | each pass issue                                |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x020      | ``MAP_HOLD``       | [1:0]  | hold        | RW     |          | bit m holds map m against run writes           |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x024      | ``MAP_READ``       | [6:0]  | row         | RW     |          | absolute row to read                           |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [7]    | map         | RW     |          | map to read                                    |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [10:8] | group       | RW     |          | group to read                                  |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x028      | ``MAP_DATA_LO``    | [31:0] | flags       | RO     |          | flags 31 to 0 of the last read kept            |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x02C      | ``MAP_DATA_HI``    | [1:0]  | flags       | RO     |          | flags 33 and 32 of the last read kept          |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [31]   | valid       | RO     |          | the read of the last ``MAP_READ`` write has    |
|            |                    |        |             |        |          | completed                                      |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x030      | ``UNREPAIRABLE``   | [7:0]  | groups      | RO     |          | bit g is bit 46 of repair word g               |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x040 + 8g | ``RMAP_LO_g``      | [31:0] | word        | RO     |          | repair word g, bits 31 to 0                    |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
| 0x044 + 8g | ``RMAP_HI_g``      | [14:0] | word        | RO     |          | repair word g, bits 46 to 32                   |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+
|            |                    | [31]   | valid       | RO     |          | ``rmap_valid[g]``                              |
+------------+--------------------+--------+-------------+--------+----------+------------------------------------------------+

``irq`` is registered in ``clk`` from the OR over the bits of ``IRQ_STATUS``
AND ``IRQ_ENABLE``. ``STATUS.result`` is written when a run ends, so it
reads 1 after every completed run. ``STATUS.alloc_busy`` is set from the
completion of a run until its repair words have been written.

``RMAP_LO_g``, ``RMAP_HI_g`` and ``UNREPAIRABLE`` are read from the repair map
registers through the repair map read relays of the two halves. Each returns
the registers as they stand in the second ``clk`` cycle of its access, so
``UNREPAIRABLE`` and a repair word read in one access belong to the same
allocation (Weka-BTR Specification, section 2.6).

5.3 Map read
------------

A write to ``MAP_READ`` requests a read of one word and clears
``MAP_DATA_HI.valid``. The read is sent to one group only when no earlier read
is outstanding, and waits in the group's SRAM queue at the lowest priority
(Weka-BTR Specification, section 2.5). When it completes, ``MAP_DATA_LO`` and
``MAP_DATA_HI`` are updated and ``valid`` is set. Software polls ``valid``.

The answer returns through the map read relay of the group's half. With no
flush write or scan in the group, ``valid`` is set and the data are updated
8 ``clk`` cycles after the write to ``MAP_READ`` has executed, which is
before that write's transfer completes.

6 Concurrent requests and resets
================================

6.1 Shared resources
--------------------

The outcomes where two requests meet on one SRAM, map, register or sequencer
cycle are listed below.

+--------------------------------+------------------------------------------------------------+
| Requests                       | Outcome                                                    |
+================================+============================================================+
| flush write, allocator read    | The flush write is done. The allocator read goes in the    |
| and software read on one SRAM  | first cycle without a flush write, and the software read   |
| in one cycle                   | in the first cycle without either. No request is lost. A   |
|                                | software read can wait up to about 200 cycles behind a     |
|                                | scan.                                                      |
+--------------------------------+------------------------------------------------------------+
| flush write and allocator read | Cannot occur. The flushes of run n write map n mod 2 while |
| on one map                     | the allocator reads the other map, and run n + 2 waits for |
|                                | the allocation of run n.                                   |
+--------------------------------+------------------------------------------------------------+
| software read of a map that a  | The word is read as it stands in the SRAM cycle of the     |
| run is writing                 | read, with new flags for rows the run has flushed and the  |
|                                | earlier flags for the others. The order against the run's  |
|                                | writes is free. A stable read needs ``MAP_HOLD`` set       |
|                                | before the run starts.                                     |
+--------------------------------+------------------------------------------------------------+
| software read of rows 96 to    | The data is undefined.                                     |
| 127, or of a map that no run   |                                                            |
| has completed on since reset   |                                                            |
+--------------------------------+------------------------------------------------------------+
| ``MAP_READ`` written while the | The earlier read is replaced and never sent.               |
| read of an earlier write has   |                                                            |
| not yet been sent              |                                                            |
+--------------------------------+------------------------------------------------------------+
| ``MAP_READ`` written while a   | The new read is sent after the outstanding one answers,    |
| read is outstanding at a group | and that answer is dropped. It waits even when its own     |
|                                | group's port is free, up to about 200 cycles behind a      |
|                                | scan. ``MAP_DATA`` keeps its old value and ``valid`` stays |
|                                | 0 until the new read completes.                            |
+--------------------------------+------------------------------------------------------------+
| ``IRQ_STATUS`` write of 1 and  | The engine's set wins and the bit stays 1. Other bits      |
| the engine setting that bit in | written with 1 are cleared.                                |
| one cycle                      |                                                            |
+--------------------------------+------------------------------------------------------------+
| read of ``RMAP_LO_g``,         | The eight words change in one cycle, so one access sees    |
| ``RMAP_HI_g`` or               | either all old or all new words. Two accesses, such as the |
| ``UNREPAIRABLE`` against an    | low and high words of one group, can straddle a write.     |
| allocation write               | Software clears ``alloc_done``, reads, and reads again if  |
|                                | ``alloc_done`` has been set meanwhile.                     |
+--------------------------------+------------------------------------------------------------+
| ``CMD.start`` while            | Ignored. This includes the cycle in which a sequence ends  |
| ``STATUS.busy`` is 1           | and the 127 cycles of drain after an abort, so software    |
|                                | waits for ``STATUS.busy`` = 0 after ``run_done`` or        |
|                                | ``run_error`` before it starts again.                      |
+--------------------------------+------------------------------------------------------------+
| clamps closed when a run is    | The run ends at once with POWER and ``run_error``.         |
| due                            | ``STATUS.busy`` falls at once, with no drain. No pass is   |
|                                | issued, the run does not count, and the next run that      |
|                                | starts writes the map this one would have written.         |
+--------------------------------+------------------------------------------------------------+
| clamps closing, ``sof`` set,   | The first of these in that order decides. A pass that ends |
| the last ``pass_done`` and the | in the cycle of its timeout goes on, and ``sof`` in the    |
| timer expiring in one cycle    | cycle of a pass end aborts the run with SOF.               |
+--------------------------------+------------------------------------------------------------+
| ``pass_done`` at a tile pin    | Not counted for the new pass. It comes from the pass that  |
| from 2 cycles before to 2      | the issue dropped or ended.                                |
| cycles after a ``seed_load``   |                                                            |
+--------------------------------+------------------------------------------------------------+
| ``sof`` or the timer in the 5  | No SOF or TIMEOUT abort is taken in those cycles. ``sof``  |
| cycles after a pass issue      | and an expired timer are held, so they abort the run once  |
|                                | the cycles have passed.                                    |
+--------------------------------+------------------------------------------------------------+

6.2 Register writes during a run
--------------------------------

A write executes in ``clk`` some cycles after its APB transfer starts. Its
effect on a run is listed below.

+----------------------+----------------------------------------------------------------------+
| Write                | Takes effect                                                         |
+======================+======================================================================+
| ``CTRL.sof_enable``  | For every failing word whose ``any_fail`` reaches edge 7 of the      |
|                      | stop-on-fail pipeline after the write has executed. The order        |
|                      | against words already in the pipeline is free.                       |
+----------------------+----------------------------------------------------------------------+
| ``CTRL.run_count``   | At the next ``CMD.start``. The count of an active sequence is taken  |
|                      | at its start.                                                        |
+----------------------+----------------------------------------------------------------------+
| ``CMD.start``        | The first run of the sequence can start in the cycle after a written |
|                      | register would show its new value.                                   |
+----------------------+----------------------------------------------------------------------+
| ``SEED``             | At the next run start. A run that starts in the cycle of the write   |
|                      | or in the cycle after it captures the old value.                     |
+----------------------+----------------------------------------------------------------------+
| ``TIMEOUT``          | At the next pass issue. The pass in progress keeps its limit. Each   |
|                      | pass takes the value held in the cycle before its ``seed_valid``.    |
+----------------------+----------------------------------------------------------------------+
| ``MAP_HOLD``         | At the next start check. A hold set while a run writes that map does |
|                      | not stop the run, and a run may start in the cycle of the write.     |
+----------------------+----------------------------------------------------------------------+
| ``IRQ_ENABLE``       | ``irq`` follows one cycle after the write has executed.              |
+----------------------+----------------------------------------------------------------------+

6.3 Run start and allocation
----------------------------

A run that is due waits while its map is held, while the allocation of a
completed run is queued and not yet launched, or while the allocation of its
map is active, which ends when the repair words of that allocation are in the
repair map registers. ``STATUS.waiting`` is 1 meanwhile. The conditions may
clear in any order, and the run starts in the first cycle in which none of
them holds. A run held by the allocation of its map finds the allocation of
the run before it queued, so it starts in the cycle after that allocation is
launched, one cycle after the repair words change. A hold blocks only run
writes, so the allocation of a held map goes ahead and writes the repair map.
Allocations are written in run order. A single run, and the last run of a
sequence, are allocated as well.

6.4 Resets and power
--------------------

The outcome of each reset alone, and of a power loss, is listed below. The
minimum reset lengths are given in Weka-BTR Specification, section 7.2.

+--------------------------+------------------------------------------------------------------+
| Event                    | Outcome at the ports                                             |
+==========================+==================================================================+
| ``rst_n`` low, alone     | ``seed_valid``, ``rmap``, ``rmap_valid``, ``sof`` and ``irq`` go |
|                          | to 0 by the third ``clk`` edge and the sequence ends without an  |
|                          | interrupt. Capture words are ignored. APB accesses complete with |
|                          | ``pslverr`` = 1 until the APB side has seen the core come up, on |
|                          | the second ``pclk`` edge after the fifth ``clk`` edge after      |
|                          | ``rst_n`` rises (the third where the two edges meet). An access  |
|                          | whose request is raised later executes normally, so one in the   |
|                          | first ``pclk`` cycle after the release can complete either way.  |
|                          | A request still high from before the reset is never executed.    |
|                          | The clamps open 22 cycles after ``rst_n`` rises. The ``pclk``    |
|                          | side is not reset.                                               |
+--------------------------+------------------------------------------------------------------+
| ``presetn`` low, alone   | ``pready`` is 0 from the moment ``presetn`` falls until the APB  |
|                          | reset is released. An access in flight is dropped. A write whose |
|                          | request had reached ``clk`` takes effect, otherwise it does not, |
|                          | and either outcome is allowed. A dropped write that takes effect |
|                          | does so before ``presetn`` rises. The ``clk`` domain keeps       |
|                          | running. After the release the first access waits until the      |
|                          | acknowledge of the dropped one has been seen low, then executes  |
|                          | normally. The first access after the release can take 2 more     |
|                          | wait states (7).                                                 |
+--------------------------+------------------------------------------------------------------+
| ``bt_power_good`` low,   | The clamps close within 1 ns and ``tile_rst`` is asserted. A     |
| any length               | ``seed_valid`` can still follow within 3 cycles after the clamps |
|                          | close. Its pass belongs to the run that ends with POWER. A run   |
|                          | in progress ends with POWER and ``run_error``, its map is not    |
|                          | allocated and the repair map is kept. A pending allocation of an |
|                          | earlier run goes ahead. A run that is due while the clamps are   |
|                          | closed ends at once with POWER. The register file and the fail   |
|                          | maps are not affected. The clamps open again 20 cycles after     |
|                          | ``bt_power_good`` rises, or 4 cycles in test mode.               |
+--------------------------+------------------------------------------------------------------+
| ``bt_power_good``        | A run that has completed before the clamps close is OK and is    |
| falling late in a run    | allocated. A run that has not completed ends with POWER, even if |
|                          | all its words have been compared.                                |
+--------------------------+------------------------------------------------------------------+
| failing word late in a   | With ``sof_enable`` set, a failing word raises ``sof`` and ends  |
| run                      | the run with SOF. This includes the 64th word of the last pass,  |
|                          | because the run completes only after its last flush. A fail      |
|                          | never raises ``sof`` in a later run.                             |
+--------------------------+------------------------------------------------------------------+

7 Scan ports
============

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and is shifted at 200 MHz
with ``scan_en`` = 1 and ``test_mode`` = 1. The chains are listed below.

=======================  ==========  ==============================================
Chain                    Clock       Content
=======================  ==========  ==============================================
0, 1, 2                  ``clk``     top registers of the west, middle and east
                                     parts of the strip
3                        ``pclk``    top registers of the APB side
4 + 4g + j               ``clk``     chain j (0 to 3) of tile g (0 to 7) through
                                     its clamp, then a segment of top registers
=======================  ==========  ==============================================

While the clamps of tile g are open, chain 4 + 4g + j holds the tile's chain
and its segment. While they are closed, the tile is passed by and the chain
holds the segment alone, so the top's registers shift with VDD_BT off. The
chain lengths of both states are given in the integration notes. The clamp
state sets the chain length, so it must stay the same through a shift and
its capture. With ``test_mode`` = 1 the clamp registers follow only
``bt_power_good`` and ``rst_n``, which the tester holds steady.
