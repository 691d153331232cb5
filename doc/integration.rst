.. ============================================================================
.. integration.rst  Chip integration notes for Weka-BTR
.. ============================================================================

===========================
Weka-BTR Integration Notes
===========================

1 Block
=======

Weka-BTR is delivered as the hard block ``btr_top``, one for each quadrant of
the bond field, so the chip places four. The block is a strip of 1,065.96 by
113.67 um, with the bond interface along its north edge and a core cluster
along its south edge. It holds eight tiles of 120 x 53.46 um on a pitch of
131.76 um and eight SRAMs. The LEF view gives the final size. Signals are
routed on M2 to M7 inside the block, and M8 and M9 carry its three rails from
bumps at a 50 um pitch above the strip. The ports and registers are specified
in Weka-BTR Interface.

The build uses 48 rows per pass. The pin counts that follow are listed below.

=========  ===========  ================================================================
Edge       Signal pins  Ports
=========  ===========  ================================================================
north      13,716       ``cap_data`` (13,056), ``cap_valid`` (8), ``seed`` (256),
                        ``seed_valid`` (8), ``seed_pass`` (3), ``rmap`` (376),
                        ``rmap_valid`` (8), ``sof``
south      161          clocks, resets, ``bt_power_good``, APB (81 pins), ``irq``,
                        ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (72)
=========  ===========  ================================================================

Each group's capture and seed pins sit straight above the tile pins that they
feed, in the bond interface's order from west to east, with the group's
``seed_valid``, ``rmap`` and ``rmap_valid`` on M7 over the east end of the
tile, ending at its east edge, so every port of a group lies above its own
tile. ``sof`` and
``seed_pass`` leave at the centre of the strip. On the south edge ``clk`` sits
at the centre, with APB, ``irq`` and ``bt_power_good`` to its west and
``pclk``, the resets and the test pins to its east.

2 Views
=======

The views handed over are listed below. The Makefile builds them from the
routed block, and section 7 gives their content, sources and read-back.

===========  ====================================================================
View         Content
===========  ====================================================================
GDS          layout of the block, tiles merged, SRAM cells empty
LEF          abstract with signal pins, supply pins (VDD, VDD_BT, VSS) at the
             bumps, and blockages
Liberty      timing model of the block for each mode (``func``, ``tiles_off``,
             ``shift``) at the slow, typical and fast corners
netlist      Verilog netlists of the block and the tile, with their scan chains
SPEF         extracted parasitics of the block and the tile, one for each corner
SDC          constraints of each mode and corner, as the sign-off run held them
UPF          the always-on and tile domains, supply ports, VDD_BT states
pin order    every signal pin with its edge, layer, centre and width
static drop  drop of each rail, shares of block and tile, and their sum
===========  ====================================================================

The tile's netlist and parasitics come with the block's for flat timing
across both levels, and its layout is part of the block's GDS. The SRAM has
a typical Liberty view only, so the timing of its paths is an estimate.

3 Power
=======

3.1 Rails
---------

VDD feeds the always-on top and VDD_BT the tiles. The tile's own supply pins
are named VDD and VSS, and the block connects the tile's VDD to VDD_BT.
VDD_BT is connected to the package regulator's switched rail only and never
to VDD. VSS is shared by both domains and joined inside the block.

The bumps lie on a 50 um grid of 21 columns and 3 rows centred on the strip,
so the block must be placed with its centre line on a bump row and its
centre column on a bump column. The pads of the south and north rows
overhang the block's edges by 1.2 um. The bump of column c (0 at the west
end) and row r (0 at the south edge) is given below.

=========  ==========================  =========================================
Row        Centre (um from the die's   Rail
           south-west corner)
=========  ==========================  =========================================
south      (32.98 + 50 c, 6.835)       VDD for c = 0, 2, 4, 7, 10, 12, 15, 17
                                       and 20, VSS for the others
middle     (32.98 + 50 c, 56.835)      VSS for c = 0, 2, 5, 7, 10, 13, 15, 18
                                       and 20, VDD_BT for the others
north      (32.98 + 50 c, 106.835)     VDD for even c, VSS for odd c
=========  ==========================  =========================================

In the south row the column nearest each SRAM's centre is VDD. That gives
20 VDD, 12 VDD_BT and 31 VSS bumps. Every bump must be connected,
because each rail is fed at its own bumps and the IR figures assume all of
them. Each bump is taken as a pad 16 um across, fed at four points along each
of its rail's M9 straps under the pad. The block's IR figures run from its
bumps to its cells, and the drop in the package and bumps comes on top of
them.

No isolation cells are needed at the chip level. Every tile output meets a
clamp gate in the always-on top, and every output port of the block is driven
from the always-on domain.

3.2 Power-good timing
---------------------

``bt_power_good`` must be low whenever VDD_BT is not within its operating range.
A low level closes the clamps asynchronously. The port drives the asynchronous
clear of the central clamp register and of the eight clamp registers beside
the tiles, and each of those drives the 240 clamp gates of its tile, so the
clamps close without a clock. The path from the port to the clamp registers
is constrained to 1 ns at the slow corner.

The tile outputs are taken as valid while VDD_BT is above 90% of its nominal
value. ``bt_power_good`` must therefore be low at least 10 ns before VDD_BT
drops below 90%, which leaves the chip's own detection and wiring most of that
time. On power-up, ``bt_power_good`` may rise only once VDD_BT is above 90% and
stable. ``clk`` must then run, since the tiles are held in synchronous reset
and the clamps open 20 cycles after ``bt_power_good`` rises. Meeting this
timing is the chip's responsibility, through the regulator control and the
source of ``bt_power_good``. Any low pulse, however short, restarts the power
sequence and aborts a run in progress.

4 Bond interface
================

The bond interface runs on ``clk``, with its clock latency balanced against the
block's registers, because the port budgets count from the clock arrival at
one register of the top, the one nearest the mean clock arrival at the top's
own registers. The tiles and the SRAMs are hard blocks inside the top, and
their registers are not counted. The sign-off run chooses that register for
each mode and corner, and the hand-off constraints name it (section 7.4).
In layout 20 it is the same in the three modes, as listed below, with its
clock arrival after the ``clk`` pin (run record 22).

========  ================================================  ==================
Corner    Register                                          Arrival, early and
                                                            late
========  ================================================  ==================
slow      ``u_regfile.seed_q[31]``                          548.8 and 639.3 ps
typical   ``u_repair_map.g_group[4].word_q[26]``            400.5 and 464.2 ps
fast      ``u_group_g3.u_alloc.u_scan.slot_low_q[3][3]``    313.6 and 364.3 ps
========  ================================================  ==================

The chip's clock tree takes that arrival into account at this block's ``clk``
pin, and the timing views give the insertion at every corner (section 7.3).
A flat analysis of the chip with this block's netlists must count the port
budgets from the same register, as the project's flat timing check does,
and not from a mean over the tiles' registers too. The obligations of the
bond interface are listed below:

* ``cap_data`` and ``cap_valid`` are driven from flops and arrive within 240 ps
  of the clock edge. The minimum input delay is 0.
* The paths from ``seed``, ``seed_valid`` and ``seed_pass`` to their capturing
  flops take at most 270 ps, and those from ``rmap``, ``rmap_valid`` and
  ``sof`` at most 300 ps.
* The expected words are generated from each seed by the pattern algorithm of
  Weka-BTR Specification, section 3. Each group receives 64 valid words per
  pass, starting no earlier than the cycle after ``seed_valid``.
* A new ``seed_valid`` abandons an unfinished pass, and the new pass starts at
  word 0 on the rows that ``seed_pass`` gives.
* For the run period of 224 cycles, the words of a pass come without gaps and
  the first one reaches the pins within 16 cycles of ``seed_valid``.
* A repair word is applied only while its ``rmap_valid`` bit is set, row
  replacement first and column replacement second. A group with the
  unrepairable bit set is left to the chip's repair policy.

``sof`` is a level. The bond interface may stop sending when it rises, since
the run has then been aborted.

5 Clocks, resets and scan
=========================

``clk`` (1.5 GHz) and ``pclk`` (250 MHz, asynchronous to ``clk``) enter on the
south edge near its middle. ``rst_n`` must stay low for at least 4 ``clk``
cycles and ``presetn`` for at least 4 ``pclk`` cycles, with the clock running.
Both are asserted asynchronously and released through synchronizers in the
block, and the two may be applied in either order. After a core reset the
clamps open 22 cycles after ``rst_n`` rises. ``irq`` is a level driven from a
``clk`` flop, so an interrupt controller on another clock synchronizes it.

Every APB transfer is stretched by wait states while it crosses to ``clk``
and back. The register file takes four ``clk`` cycles for an access, and
while the ``pclk`` period lies between 4 and 7 ``clk`` periods, as at 1.5 GHz
and 250 MHz, every transfer has 5 wait states. A bus timeout in the core
cluster must allow for them (Weka-BTR Interface, section 5.1). A run that
starts in the ``clk`` cycle in which a ``SEED`` write executes, or in the
cycle after it, still takes the old value (Weka-BTR Interface, section 6.2).
A driver that writes ``SEED`` before ``CMD.start`` needs no wait, since the
start follows a whole transfer later.

The block has 36 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Each tile chain continues through a segment of top registers,
and while the tile's clamps are closed a select passes the tile by, so the
chain holds the segment alone. The chains of layout 20 are listed below with
their lengths, as traced on its final netlists.

=======================  ==========  ===============================  ===============  ===============
Chain                    Clock       Content                          Clamps open      Clamps closed
=======================  ==========  ===============================  ===============  ===============
0, 1, 2                  ``clk``     top registers, west, middle and  1,590, 1,590     1,590, 1,590
                                     east parts of the strip          and 1,584        and 1,584
3                        ``pclk``    top registers of the APB side    81               81
4 to 25                  ``clk``     chain j (0 to 3) of tile g       1,588 or 1,590   171
                                     (0 to 7) as chain 4 + 4g + j,
                                     then 171 top flops
26 to 35                 ``clk``     as above, then 175 top flops     1,592 or 1,594   175
=======================  ==========  ===============================  ===============  ===============

The tile's chains 0 to 2 hold 1,419 flops and its chain 3 holds 1,417, so
the block's chains with j = 3 are the shorter ones. The longest chains hold
1,594 flops against the bound of 1,600 (Weka-BTR Specification, section 13).

Shift runs at 200 MHz on ``clk`` and ``pclk`` with ``scan_en`` = 1. ``test_mode``
is held at 1 during scan test, which opens every clock gate and skips the
16-cycle power wait, but a low ``bt_power_good`` still keeps the clamps closed.
``bt_power_good`` and ``rst_n`` must be held steady through a pattern, since
the clamp state sets the length of chains 4 to 35. With VDD_BT off,
``bt_power_good`` is held low and the patterns use the short chains. The
kit's scan flop has an inverted output only, so a chain inverts at every
stage. Chains 0 to 2 hold an even number of flops and pass their data
uninverted, and chain 3 inverts it. A tile chain passes its data
uninverted with the clamps open and inverted with them closed, because the
tile's part holds an odd number of flops, so each clamp state needs its own
expected values. The first unload after VDD_BT comes up holds unknown tile
state, so the chains are loaded in full before any comparison.

6 Sign-off status
=================

The block is not signed off. The tile passed a whole sign-off run on the
tile of the hand-off views. Layout 20 of the top has been judged by the
sign-off command in runs with ``--only``, and has passed every check that
such runs make, which is every check but the timing audit (``clocks``,
``sdc``, ``constrained`` and ``exceptions``). The audit is made only by a
whole run. A whole run of layout 20 passed every other check and was cut in
the audit, which searches from each of the top's 13,877 ports alone and on
the build machine needs 8.6 to 9.3 hours a mode, beyond the configuration's
time-out of 7 hours (run record 21; run record 22 measured 49 to 51 searches
a minute). The four checks are open in
``signoff/pending`` as items of the sign-off command. In their place, the
command's early run on the routed top passes ``sdc``, ``constrained`` and
``exceptions`` (with the bits of an input bus that the SDC names alike
traced together), and the project's port register skew and clock pin slew
checks pass (listed further below). The results of the ``--only`` runs are
listed below.

=====================================  ==============  ================================================
Checks                                 Result          Figures
=====================================  ==============  ================================================
``slack``, ``electrical``,             PASS            setup +10.1 ps (``scan_in[21]`` into tile g4's
``corners``, ``parasitics``                            scan input, ``func``, slow corner), hold
                                                       +14.9 ps (fast corner)
``placement``, ``macros``, ``grid``,   PASS            no router violation
``routing``
``power``, ``ir``                      PASS            267.8 mW over the first flush during an
                                                       allocation, VDD 1.535%, VDD_BT 1.705% and VSS
                                                       1.772% at peak, against 1.8%
``size``, ``structure``, ``equiv``,    PASS
``crossings``, ``lvs``, ``rtl``,
``gatesim``, ``levels``, ``lock``,
``design``
``bench``, ``coverage``, ``mutants``   PASS            16 of 16 bench items, 99.40% of lines and
                                                       99.32% of branches, mutants 28 of 30 and 19 of
                                                       20 in the whole run of run record 21 (27 of
                                                       30 in the earlier ``--only`` run)
``drc``                                PASS            deck run on 257 of the die's 1,284 windows,
                                                       and 375,100 markers of 17 rules that stock
                                                       blocks break too left unjudged
``antenna``                            not applicable  the kit has no antenna rules
=====================================  ==============  ================================================

The checks of the release itself (``frozen``, ``rebuilt``, ``goals``,
``faults`` and ``record``) were not part of these runs.

The project's own checks on layout 20 are listed below.

===================================  ======  ==================================================
Check                                Result  Figures
===================================  ======  ==================================================
static drop per rail                 PASS    at 1.25 times peak VDD_BT 2.712%, VDD 1.918% and
                                             VSS 2.827%, against 3%
port register skew                   PASS    worst 28.9 ps at the slow corner, 29.9 ps at the
                                             typical and 29.1 ps at the fast, against 30 ps
flat timing                          PASS    on sign-off's extraction, 9 of 9 mode and corner
                                             runs, setup +11.1 ps at the slow corner, hold
                                             +7.1 ps at the fast corner (run record 22)
clock pin slew                       PASS    top 55.6 ps and tile 42.3 ps at the typical
                                             corner, against 60 ps
scan shift, power-off, four-state    PASS
clamps, SLVT share, utilization      PASS
===================================  ======  ==================================================

The flat check times both levels on sign-off's extraction, with the port
budgets counted from the top's own reference register of section 4 (run
record 22). Its worst setup paths at the slow corner are ``scan_in[28]``
into ``u_group_g6.u_run_stats`` at +11.1 ps and ``cap_data[6841]`` into tile
g4 at +12.0 ps, and its worst hold at the fast corner is +7.1 ps inside the
tiles, with +15.9 ps on the top's outputs and +17.8 ps on the capture
inputs.

7 Hand-off views
================

The views are built by ``make handoff`` into ``build/handoff/`` and read back
by ``make handoff-check``. They describe layout 20, which the flow of commit
7a5cb6c built (run record 20), and the hand-off needs a commit that holds the
pin order table of layout 20 (section 7.6). The views take their
parasitics, constraints and static drop from the sign-off runs that judged
layout 20 and the tile. Each run's report holds the hash
of the DEF that it judged, and the build stops if a run judged another
layout. ``MANIFEST`` beside the views gives the hash of every view and of its
sources. A build folder other than ``build/`` is named by ``HANDOFF_SOURCE``,
and sign-off runs kept elsewhere by ``HANDOFF_TIMING_RUN``, ``HANDOFF_IR_RUN``
and ``HANDOFF_TILE_RUN``.

7.1 Views
---------

The files are listed below with their sources.

====================================  ===================================  ==========================================
File                                  Content                              Source
====================================  ===================================  ==========================================
``btr_top.gds``                       layout of the block, tiles merged,   the top's final GDS, the stream that the
                                      each cell drawn once                 sign-off run reads
``btr_top.lef``                       abstract                             final database of the top
``lib/btr_top_<mode>_<corner>.lib``   timing model, nine files             final database, sign-off parasitics, mode
                                                                           SDC without port drivers
``netlist/btr_top.v``,                final netlists                       final netlists of both levels
``netlist/btr_tile.v``
``spef/btr_<level>_<corner>.spef``    parasitics, six files                extraction of the sign-off runs
``sdc/btr_top_<mode>_<corner>.sdc``   constraints, nine files              sign-off run of the top's timing
``upf/btr_top.upf``                   power intent                         the project's UPF
``btr_top_pins.rst``                  pin order                            final DEF of the top
``btr_top_ir.rst``                    static drop of each rail             drop analysis of the sign-off runs and
                                                                           the project's own IR check
====================================  ===================================  ==========================================

The corners are slow (SS), typical (TT) and fast (FF).

7.2 Abstract
------------

The abstract is 1,065.96 by 113.67 um. Its 13,877 signal pins are listed in
Weka-BTR Pin Order: 13,716 on the north edge (6,664 on M3, 6,656 on M5 and
396 on M7) and 161 on M5 on the south edge. M1 to M7 are blocked over the
whole block. M8 and M9 carry the supply mesh, and the abstract gives its
straps as blockages, the 37 M8 straps whole and the M9 straps apart from the
pins.

A supply pin is the part of an M9 strap that lies under a bump pad of the
strap's rail, 16 um across and held to the die in the outer rows. The bumps
are those of section 3.1. The pins of each rail are listed below with the
feed points at which the sign-off drop analysis supplies the rail, every one
of which lies on a pin of its rail.

======  =====  ==========  ===========
Rail    Bumps  Pin shapes  Feed points
======  =====  ==========  ===========
VDD     20     58          232
VDD_BT  12     30          120
VSS     31     81          324
======  =====  ==========  ===========

7.3 Timing views
----------------

The Liberty files model the block as one cell, ``btr_top``, in one mode at
one corner each. Each was written in a session of its own with one corner's
libraries loaded, because with several the fast view takes the slow
clock-to-output. The session reads the final database of the top, the
sign-off parasitics of that corner and the tiles' own timing views. Its
constraints are the mode's SDC without ``set_driving_cell``, since the model
writer would count the port's driving cell into every arc, and with one
addition for the views: rst_n's recovery and removal checks at the pclk
synchronizer of ``core_ready`` are turned off. That synchronizer's input is
low whenever rst_n is released, so the release has no timing against pclk.
The cell's area is that of the outline, 121,167.673 um2.

The arcs of each port time against its own clock, as listed below.

===========================================  ==========  ===================================
Ports                                        Clock       Arcs
===========================================  ==========  ===================================
``cap_data``, ``cap_valid``                  ``clk``     setup and hold
``seed``, ``seed_valid``, ``seed_pass``,     ``clk``     clock to output
``rmap``, ``rmap_valid``, ``sof``, ``irq``
``rst_n``, ``bt_power_good``                 ``clk``     setup of the release
``psel``, ``penable``, ``pwrite``,           ``pclk``    setup and hold
``paddr[11:2]``, ``pwdata``
``prdata``, ``pready``, ``pslverr``          ``pclk``    clock to output
``presetn``                                  ``pclk``    setup of the release
``scan_in[3]``, ``scan_out[3]``              ``pclk``    setup and hold, clock to output
other ``scan_in`` and ``scan_out``           ``clk``     setup and hold, clock to output
``scan_en``, ``test_mode``                   none        held by case analysis in every mode
``paddr[1:0]``                               none        not read
===========================================  ==========  ===================================

In ``func`` and ``tiles_off`` every chain leaves through its AND with
``scan_en`` (Weka-BTR Specification, section 13), so the 36 scan outputs are
held low and have no arc. In ``shift`` every scan port is timed at 200 MHz.

The ``tiles_off`` views equal the ``func`` views except at the scan inputs of
11 tile chains at the slow corner (5 at the typical corner and 1 at the fast
one), which differ by at most 0.66 ps, because with the clamps closed those
inputs also reach their segments through the selects.

The clock figures of the ``func`` views are listed below, at zero input slew.
The insertion runs from the clock pin to the earliest and the latest
register, the tiles' clock pins being reached early by design (Weka-BTR
Specification, section 10).

=========  =================  =====================  ==================
Corner     clk least period   clk insertion          pclk insertion
=========  =================  =====================  ==================
slow       647.7 ps           504.5 to 612.3 ps      132.8 ps at most
typical    496.4 ps           369.7 to 454.0 ps      94.7 ps at most
fast       412.4 ps           292.0 to 371.3 ps      72.7 ps at most
=========  =================  =====================  ==================

No arc and no least period of any view times through an SRAM, so no arc rests
on the SRAM's timing. The SRAM's pin loads come from its typical view at
every corner and enter the clock insertion, which is an estimate to that
extent. Each view's header comment says which of its figures pass an SRAM.
The model writer leaves out path exceptions with ``-to``, which here are the
666 ps bounds and the hold exclusions between ``clk`` and ``pclk``. They
apply to paths between registers, which no port arc holds.

7.4 Netlists, parasitics and constraints
----------------------------------------

The netlists are the flow's final netlists, which the flat timing check also
reads. The top instantiates the tiles as ``btr_tile`` and the SRAMs as
``fakeram7_256x34``.

The parasitics are the sign-off runs' extractions of each level, the top's
from its timing run of layout 20 and the tile's from a whole sign-off run,
which passed. The kit has one extraction
rule set for every corner, so the three files of a level hold the same
parasitics, and the corners differ only in their libraries.

The constraints are those that the sign-off run held after reading each
mode's SDC, written out by the timer. There is a file for each corner,
because the port budgets count from the register nearest the mean clock
arrival, which differs by corner. Times are in ns and loads in fF, and each
file starts with ``set_units -time ns -capacitance fF``. In a tool whose
libraries are in ps, ``set_cmd_units -time ns -capacitance fF`` must come
first, and ``set_units`` warns if it does not. Every input has the port
driver ``BUFx2_ASAP7_75t_R`` and every output a load of 4 fF, as in the
sign-off run.

7.5 Power intent and static drop
--------------------------------

The UPF is the project's own: the domains TOP and BT, the supply ports and
nets, and the states of VDD_BT. The static drop of each rail is listed below
in percent of 0.7 V, from the sign-off run of layout 20 and the tile's run,
with the sums that the project's IR check gives. The block's power is taken
over the first flush of a run while the allocation of the run before it is
searching, and each tile's over its passes with every bond toggling, so
every rail is at its peak. The rail power is that of the block's analysis
of the rail.

======  ================================  ==========  ==========  ==========  ==========  ============
Rail    Peak activity                     Rail power  Block       Tile        Sum at      Sum at 1.25
                                                                              peak        x peak
======  ================================  ==========  ==========  ==========  ==========  ============
VDD_BT  toggle pattern, every bond        149 mW      1.705%      0.465%      2.169%      2.712%
        toggling every cycle, all tiles
VDD     flush during allocation, 4 mW     119 mW      1.535%      none        1.535%      1.918%
        for each SRAM
VSS     both peaks at once                268 mW      1.772%      0.490%      2.262%      2.827%
======  ================================  ==========  ==========  ==========  ==========  ============

Every rail is within the block's share of 1.8% at peak and the limit of 3% at
1.25 times peak (Weka-BTR Specification, section 12). VSS keeps 0.028
points to its share. The worst place of VDD lies in the south band below
tile g3, at (471.4, 47.3) um, and those of VDD_BT and VSS lie at the centres
of tiles g1 and g6, where the sign-off solver draws each tile's current. The drop at
every tile's centre is given in Weka-BTR Specification, section 12.

7.6 Pin order
-------------

Weka-BTR Pin Order lists every signal pin with its edge, layer, centre and
width, the north pins in the bond interface's order. It is written from the
final DEF by ``make handoff-pins``, whose script stops if a group's pins
leave that order. The hand-off stops while the committed table differs from
the layout's.

7.7 Read-back
-------------

``make handoff-check`` reads each view with the kind of tool that takes it at
chip level, and fails on any warning or error but the one noted. The results
on layout 20 are listed below.

================================  ==================================  ==================================================
View                              Read by                             Result
================================  ==================================  ==================================================
GDS                               KLayout                             PASS: one top cell, 8 tiles and 8 SRAMs, the
                                                                      tile's cells equal to its own stream, outline
                                                                      equal to the abstract's size, a label on each of
                                                                      the 13,877 signal pins
LEF and Liberty                   OpenROAD, in an empty top that      PASS in all nine: pins, directions and size
                                  holds the block                     agree, every feed point on a pin of its rail, M1
                                                                      to M7 blocked, every arc on its port's clock
                                                                      (13,835 ports timed in ``func`` and
                                                                      ``tiles_off``, 13,871 in ``shift``)
Top netlist, SPEF and SDC         OpenSTA, with the tiles' timing     PASS in all nine: worst setup and hold equal to
                                  views, as in the sign-off run       the sign-off run's within 0.1 ps
Netlists and SPEF of both levels  the project's flat timing check,    PASS in all nine; the only warning is that the
                                  with the port budgets counted       flat run links from Liberty alone
                                  from the registers that the
                                  hand-off constraints name
UPF                               the layout tool, on the final       PASS: domain BT holds the 8 tiles and TOP the
                                  netlist                             rest
Pin order                         written again from the DEF          PASS: equal to the committed table
================================  ==================================  ==================================================

Both timing read-backs set apart the full adders' unused outputs of the top
netlist, on no net or on nets without load, and the ports ``paddr[1:0]``,
which drive nothing. None carries a wire, so the extraction has nothing to
annotate there.

The worst slack of the top, timed from its hand-off netlist, parasitics and
constraints with the tiles' timing views, is listed below. Each figure equals
the sign-off run's within 0.1 ps, the check's tolerance being 0.5 ps.

=========  =========  ==========  ==========
Mode       Corner     Setup       Hold
=========  =========  ==========  ==========
func       slow       +10.1 ps    +35.9 ps
func       typical    +120.0 ps   +22.9 ps
func       fast       +180.8 ps   +14.9 ps
tiles_off  slow       +10.1 ps    +35.9 ps
tiles_off  typical    +120.0 ps   +22.9 ps
tiles_off  fast       +180.8 ps   +14.9 ps
shift      slow       +294.0 ps   +35.9 ps
shift      typical    +490.6 ps   +22.9 ps
shift      fast       +537.1 ps   +14.9 ps
=========  =========  ==========  ==========

OpenSTA passes no clock through a clock gate whose test enable is held high,
because the falling arc of the gated clock carries a condition on the enable
that it cannot settle. In ``shift`` the registers behind every gate then go
unclocked, and on layout 15 only 376.0 ps of setup and 29.8 ps of hold were
seen at the slow corner. The check therefore reads run-time copies of the
kit's sequential libraries without that condition, and the chip's timing of
``shift`` in OpenSTA needs the same.

The flat timing of both levels from the hand-off netlists and parasitics,
with the port budgets counted from the registers that the hand-off
constraints name (section 4), is listed below (``make handoff-check-flat``
on commit 20f3edf, run record 22). It equals the flat check's run on the
sign-off runs' own files.

=========  ===========  ===========  ===========  ===========  ===========  ===========
Corner     func setup   func hold    tiles_off    tiles_off    shift setup  shift hold
                                     setup        hold
=========  ===========  ===========  ===========  ===========  ===========  ===========
slow       +11.1 ps     +28.1 ps     +11.1 ps     +35.9 ps     +294.0 ps    +28.1 ps
typical    +119.8 ps    +15.8 ps     +119.8 ps    +16.5 ps     +490.3 ps    +15.8 ps
fast       +180.2 ps    +7.1 ps      +180.2 ps    +14.9 ps     +537.1 ps    +7.1 ps
=========  ===========  ===========  ===========  ===========  ===========  ===========

7.8 Not checked
---------------

The items below were not checked by the hand-off.

* The GDS was not run through DRC or LVS again. It equals, apart from its
  time stamps, the stream of layout 20 on which the sign-off runs passed
  ``lvs`` and ``drc``. The kit has no LVS deck, so ``lvs`` traced the metal
  and vias to the cells' pins and extracted no device, and ``drc`` ran on a
  sample of the windows (section 6). The SRAM cells hold no shapes, since
  the kit ships the SRAM's abstract alone, and the memory's layout must take
  their place. Shapes on M5 to M7 reach up to 27 nm below the south edge,
  and the substrate pin shape (layer 3/251) of one cell in the bottom row
  50 nm, which sets the stream's outline.
* The abstract's blockages were not compared with the GDS, and its pins carry
  no antenna figures, the kit having no antenna rules.
* The Liberty views were read and linked, and their arcs' clocks checked, but
  their delays were not compared with flat timing at chip level. They hold no
  power figures.
* Only the domains of the UPF were compared. Its supply ports and power states
  were read without error and not compared. OpenROAD's own UPF reader stops at
  ``upf_version``.
* The parasitics, constraints and drop come from ``--only`` sign-off runs of
  layout 20. The timing audit of a whole run (``clocks``, ``sdc``,
  ``constrained`` and ``exceptions``) has not judged this layout; the early
  run and the project's checks stand in (section 6).
