.. ============================================================================
.. 02-tile-layout.rst  Tile layout runs 02a to 02c
.. ============================================================================

==============================
Run 02: tile layout at 1.5 GHz
==============================

Three tile layouts were run with ``make tile-final`` (synthesis, floorplan,
scan swap and stitch, placement, clock tree, global and detailed routing and
GDS) on 4 threads. Figures are the flow's own, at the slow corner with 5%
derates and 20 ps uncertainty, except where sign-off is named.

The figures of the three runs are listed below.

===  ===========  ==  ===========  ===========  ==========  =========  =========  ====  ===
Run  Commit       R   Synth cells  Die (um)     Placed WNS  Final WNS  Final TNS  Hold  DRC
===  ===========  ==  ===========  ===========  ==========  =========  =========  ====  ===
02a  pre-c17a939  32  13,681       120 x 37.80  -26.3 ps    -83.5 ps   -91.0 ns   +8.2  0
02b  606375b      48  21,372       120 x 55.08  -37.5 ps    -93.8 ps   -146.3 ns  +5.4  0
02c  4eeca4c      48  19,362       120 x 53.46  +29.5 ps    +5.7 ps    0          +7.4  0
===  ===========  ==  ===========  ===========  ==========  =========  =========  ====  ===

Run 02c was also signed off whole (``signoff run signoff/btr_tile.toml``,
with the ``[[inserted]]`` entry that ``c3a24d3`` later committed): setup
+17.3 ps and hold +7.2 ps after extraction, router DRC 0, IR drop, DRC and
LVS passing, routed utilization 60.5%.

Run 02a and 02b: cause
======================

After the clock tree the worst paths were the same at both R:

::

    tile_rst (input) -> clock gate enables      -83 ps  gate sits 185 ps ahead of its flops
    tile_rst (input) -> 3,800 D pins            -45 to -52 ps
    flop -> output pins (150 ps budget)         -50 ps  QN-only scan flop, inverter and port buffer
    seed (input) -> pattern state zero check    -40 ps

The first two come from the RTL driving the reset pin straight into every
flop and into the clock-gate enables, which the layout cannot mend. The
third is the tile's output share: the kit's scan flop has only an inverted
output, so every output pays an inverter and a port buffer after the flop.

Fix
===

Commit ``e248598`` registers ``tile_rst`` once per unit inside the tile and
holds the seed one cycle before the pattern state loads, so no input pin
reaches a clock-gate enable. The tile's output share moved from 150 ps to
200 ps (``4eeca4c``), leaving the top's clamp and south-band register the rest
of the cycle. A scripted repair step on the routed database
(``flow/tile/route_eco.tcl``) fixes the last setup and hold misses with the
unchanged cells locked. Each scan output is gated by ``scan_en`` and buffered,
so the port stays low outside shift as the RTL has it.

Run 02c at placement is shown below (supply straps in blue, pins on the
north and south edges).

.. image:: pictures/tile_run03_place.png

Not checked in these runs: the project's clock-slew and IR-per-rail scripts,
and the flat timing of tile and top together.
