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

The views handed over are listed below. They are built by the Makefile from
the routed block.

===========  ====================================================================
View         Content
===========  ====================================================================
GDS          layout of the block, tiles and SRAMs merged
LEF          abstract with signal pins, supply pins (VDD, VDD_BT, VSS) and
             blockages
Liberty      timing model of the block, one for each of the slow and fast
             corners
netlist      Verilog netlist of the block with its scan chains
SPEF         extracted parasitics, one for each corner
SDC          constraints for each mode (``func``, ``tiles_off``, ``shift``)
UPF          the always-on and tile domains, supply ports, VDD_BT states
pin order    north pins in the bond interface's order, south pins by interface
===========  ====================================================================

The tile is also delivered on its own (LEF, Liberty for both corners, netlist
and GDS), because the block's views reference it. The SRAM has a typical
Liberty view only, so the timing of its paths in these views is an estimate.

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
block's registers, because the port budgets count from the mean clock arrival.
In layout 09 that mean is 596 ps after the ``clk`` pin at the slow corner and
330 ps at the fast corner (Weka-BTR Specification, section 10), which the
chip's clock tree takes into account at this block's ``clk`` pin.
Its obligations are listed below:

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
and back. At 1.5 GHz and 250 MHz each transfer has 5 wait states, and a bus
timeout in the core cluster must allow for them (Weka-BTR Interface, section
5.1). A run that starts in the ``clk`` cycle in which a ``SEED`` write
executes, or in the cycle after it, still takes the old value. A driver that
writes ``SEED`` before ``CMD.start`` needs no wait, since the start follows a
whole transfer later.

The block has 36 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, as listed below. Each tile chain continues through a segment
of top registers, and while the tile's clamps are closed a select passes the
tile by, so the chain holds the segment alone.

=======================  ==========  ===============================  ===============  ===============
Chain                    Clock       Content                          Clamps open      Clamps closed
=======================  ==========  ===============================  ===============  ===============
0, 1, 2                  ``clk``     top registers, west, middle and  1,569 to 1,570   1,569 to 1,570
                                     east parts of the strip
3                        ``pclk``    top registers of the APB side    81               81
4 + 4g + j               ``clk``     chain j (0 to 3) of tile g       1,567 to 1,584   150 to 165
                                     (0 to 7), then top flops
=======================  ==========  ===============================  ===============  ===============

These are the counts of layout 15, which was built before the register
stages on the strip's long paths. The stages add 550 top ``clk`` flops and
raise the balanced chain length from 1,573 to 1,589 flops (Weka-BTR
Specification, section 13), so chains 0 to 2 and the top segments grow by
about 16 flops each. The counts of the next layout will be recorded by its
run record and replace those above.

Shift runs at 200 MHz on ``clk`` and ``pclk`` with ``scan_en`` = 1. ``test_mode``
is held at 1 during scan test, which opens every clock gate and skips the
16-cycle power wait, but a low ``bt_power_good`` still keeps the clamps closed.
``bt_power_good`` and ``rst_n`` must be held steady through a pattern, since
the clamp state sets the length of chains 4 to 35. With VDD_BT off,
``bt_power_good`` is held low and the patterns use the short chains. The
kit's scan flop has an inverted output only, so a chain inverts at every
stage. A tile chain of 1,417 flops with its segment inverts the opposite way
from the segment alone, so each clamp state needs its own expected values.
The first unload after VDD_BT comes up holds unknown tile state, so the
chains are loaded in full before any comparison.

6 Sign-off status
=================

The sign-off status of the block, with every figure that is still open, is
kept in the README.
