.. ============================================================================
.. integration.rst  Chip integration notes for Weka-BTR
.. ============================================================================

===========================
Weka-BTR Integration Notes
===========================

1 Block
=======

Weka-BTR is delivered as the hard block ``btr_top``, one for each quadrant of
the bond field, so the chip places four. The block is a strip of about 1,070 by
125 um, with the bond interface along its north edge and a core cluster along
its south edge. The LEF view gives its final size. Signals are routed on M2 to
M7 inside the block, and M8 and M9 carry its three rails from bumps at a 50 um
pitch above the strip. The ports and registers are specified in the interface
specification.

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

The SRAM has a typical Liberty view only, so the timing of its paths in these
views is an estimate.

3 Power
=======

3.1 Rails
---------

VDD feeds the always-on top and VDD_BT the tiles. VDD_BT is connected to the
package regulator's switched rail only and never to VDD. VSS is shared by both
domains and joined inside the block. Every VDD, VDD_BT and VSS bump above the
strip is connected, because each rail is fed at its own bumps and the IR
figures assume all of them. The block's IR figures run from its bumps to its
cells, and the drop in the package and bumps comes on top of them.

No isolation cells are needed at the chip level. Every tile output meets a
clamp gate in the always-on top, and every output port of the block is driven
from the always-on domain.

3.2 Power-good timing
---------------------

``bt_power_good`` must be low whenever VDD_BT is not within its operating range.
A low level closes the clamps asynchronously. The port drives the asynchronous
set of the eight clamp registers, and each register drives the clamp gates of
its tile (about 260) through a buffer tree, so the clamps close a few gate
delays after the port falls, without a clock. That delay is estimated at well
below 1 ns at the slow corner.

The tile outputs are taken as valid while VDD_BT is above 90% of its nominal
value. ``bt_power_good`` must therefore be low at least 10 ns before VDD_BT
drops below 90%, which leaves more than ten times the closing delay for the
chip's own detection and wiring. On power-up, ``bt_power_good`` may rise only
once VDD_BT is above 90% and stable. ``clk`` must then run, since the tiles are
held in synchronous reset for 16 cycles before the clamps open. Meeting this
timing is the chip's responsibility, through the regulator control and the
source of ``bt_power_good``. Any low pulse, however short, restarts the power
sequence and aborts a run in progress.

4 Bond interface
================

The bond interface runs on ``clk``, with its clock latency balanced against the
block's registers, because the port budgets count from the mean clock arrival.
Its obligations are listed below:

* ``cap_data`` and ``cap_valid`` are driven from flops and arrive within 240 ps
  of the clock edge. The minimum input delay is 0.
* The paths from ``seed``, ``seed_valid`` and ``seed_pass`` to their capturing
  flops take at most 270 ps, and those from ``rmap``, ``rmap_valid`` and
  ``sof`` at most 300 ps.
* The expected words are generated from each seed by the pattern algorithm of
  the specification, section 3. Each group receives 64 valid words per pass,
  starting no earlier than the cycle after ``seed_valid``.
* A new ``seed_valid`` abandons an unfinished pass, and the new pass starts at
  word 0 on the rows that ``seed_pass`` gives.
* For the stated run period, the words of a pass come without gaps and within
  the delay that the specification, section 6, allows.
* A repair word is applied only while its ``rmap_valid`` bit is set, row
  replacement first and column replacement second. A group with the
  unrepairable bit set is left to the chip's repair policy.

``sof`` is a level. The bond interface may stop sending when it rises, since
the run has then been aborted.

5 Clocks, resets and scan
=========================

``clk`` (1.5 GHz) and ``pclk`` (250 MHz, asynchronous to ``clk``) enter at the
middle of the south edge. ``rst_n`` must stay low for at least 4 ``clk`` cycles
and ``presetn`` for at least 4 ``pclk`` cycles, with the clock running. Both are
asserted asynchronously and released through synchronizers in the block, and
the two may be applied in either order. ``irq`` is a level driven from a
``clk`` flop, so an interrupt controller on another clock synchronizes it.

The block has 36 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, as listed below.

=======================  =======================================
Chain                    Content
=======================  =======================================
0 to 3                   top chains
4 + 4g + j               chain j (0 to 3) of tile g (0 to 7)
=======================  =======================================

Shift runs at 200 MHz on ``clk`` and ``pclk`` with ``scan_en`` = 1. ``test_mode``
is held at 1 during scan test, which opens every clock gate and skips the
16-cycle power wait, but a low ``bt_power_good`` still keeps the clamps closed.
With VDD_BT off, the tile chains read 0 at their outputs. The chain lengths
are given in the scan report of the routed block.

6 Sign-off status
=================

The sign-off status of the block, with every figure that is still open, is
kept in the README.
