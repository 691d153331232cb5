.. ============================================================================
.. 12-tile-clock.rst  Hand-built clk trees of the tile against the builder's
.. ============================================================================

==============================================
Run 12: hand-built clk trees in the tile
==============================================

The tile's clk tree is built by the tree builder on the whole clk net, with
the tile's settings and no script of its own. This run tried trees built by
script, in the manner of the top's trunk (run record 09), to see whether
they do better. Every trial started from the committed tile placement of
commit ``d87fa9c`` (the same netlist and placed DEF as run 06a), and the
trial scripts were kept out of the repository.

1 The tile's clock loads
========================

The placed tile has 5,674 clock sinks. 1,744 registers hang on clk itself
and the rest behind the four clock gates, each of which feeds registers over
most of the tile's 120 x 53.5 um.

==================================  =========  ================================
Clock gate                          Registers  Spread of its registers (um)
==================================  =========  ================================
``u_flush``                         1,722      x 1.2 to 117.5, y 1.1 to 47.5
``u_compare``                       1,632      x 1.2 to 117.5, y 12.7 to 47.5
``u_column_count``                  384        x 9.3 to 58.9, y 1.1 to 8.6
``u_pattern_gen``                   192        x 14.3 to 113.6, y 27.8 to 34.8
==================================  =========  ================================

The builder's own tree already has the shape that a script would give it. Its
root (a BUFx16f) stands at (59.9, 17.6) um, between the clk pin at the middle
of the south edge and the core's centre, the flush and compare gates sit at
the centres of their registers and hang on the root, and the registers lie
four to six levels down.

2 Trials
========

* A, H-tree. A buffer at the core's centre fed from the pin, one at the
  centre of each half, and one tap at the centre of each quarter for the
  free registers of that quarter. Each clock gate was moved to the centre of
  its registers and given a driver of its own at the centre. The builder
  built the leaf trees (``-clk_nets``), and the top's balance step added
  delay chains.
* B, T trunk. The pin drives a buffer at the core's centre, which drives one
  tap at the centre of each half and the four clock gates directly.
* C, B with a sizing step after the chains: the chain cell next to each
  balance point takes the buffer size that brings the point nearest the
  latest one.
* D and E, C with the clock gates sized to ICGx2 and ICGx4.
* F, one root buffer placed by script above the core's centre, and the
  builder on the whole net below it. The builder traced through the root
  and built its own tree.

The figures below are the flow's at the tree stage (slow corner, placement
parasitics), and for C also after routing and from ``signoff run --only
slack,electrical,corners,parasitics``.

========  ===================  ===========  ==============  ================
Tree      Branch latency (ps)  Chain cells  Hold buffers    Hold left (ps)
========  ===================  ===========  ==============  ================
builder   246.3 to 253.2       none         1,509           none
A         316.1 to 345.7       24           not run         not run
B         288.4 to 306.5       14           not run         not run
C         298.8 to 306.9       14           2,042           -3.0
D         299.8 to 302.0       14           2,159           none
E         291.5 to 302.1       14           2,339           -4.0
F         240.1 to 252.5       none         1,811           none
========  ===================  ===========  ==============  ================

The trees by script are later than the builder's by about 50 ps. The two
large gated trees alone take 160 to 170 ps below their gates, and every
other branch must wait for them. Delay chains balance in steps of one cell
(about 28 ps), and a chain in front of a gate sharpens the gate's input
slew, which shifts the point by less than the cell's own delay, so the
points still spread by 8 to 18 ps after the rounds.

Trial C was routed and judged at sign-off against the builder's tree.

=====================================  =============  ======  ======
Figure                                 builder (06a)  C       Change
=====================================  =============  ======  ======
routed setup slack before repair (ps)  6.0            10.0    +4.0
routed hold slack before repair (ps)   3.1            -1.0    -4.1
sign-off setup slack (ps)              17.3           12.5    -4.8
sign-off hold slack (ps)               7.2            3.5     -3.7
=====================================  =============  ======  ======

3 Decision
==========

At the tile's size a hand-built trunk adds a level and delay chains that the
builder does without, and it ends 4.8 ps worse in setup and 3.7 ps worse in
hold at sign-off. The hold slack inside a tile must keep 4 to 6 ps for
flat timing across the levels, which trial C does not. The tile therefore
keeps the builder's tree. The shape that matters at this size, the root
between the pin and the centre and the clock gates at the centres of their
registers, is the one that the builder gives, and run 06a's figures stand.

Not done: trial A was not routed, and no trial was run through the whole
sign-off.
