.. ============================================================================
.. 20-layout20.rst  Layout 20: tail mend, peak drop, capture hold cells
.. ============================================================================

===========================================================
Run 20: layout 20, with the aborted-run mend and peak drop
===========================================================

Two defects let the tail of an aborted run into the next run. A failing
word of the aborted run's last pass, at the pins from S - 4 to S + 1 of the
next run, raised ``sof`` and ended that run with SOF, and a ``pass_done``
of that pass reaching a group after the next run's launch filed its rows
under the new run's map and pass 0. The top bench's new runs
``timeout,late_fail`` and ``restart,late_flush`` show both at R = 48 and
R = 16. The RTL mend is in the sequencer (the compare window opens in
S + 9, for the first word that can belong to the run) and in each group
store (map and pass number taken as they stood two cycles before the
``pass_done``), 67 flops in all. Weka-BTR Specification, sections 2.3 and
5, states the rules.

Layout 16 was also judged too leniently on two counts. Its static drop was
taken over the whole workload run, and its flat timing on the flow's
extraction. This run builds the top again with the mend and with the
layout changes below, and judges it at each rail's peak and on sign-off's
extraction.

1 Changes
=========

The changes against layout 16 are listed below.

=====================================  ==================================================
Change                                 Reason
=====================================  ==================================================
RTL mend, 10,276 ``clk`` scan flops    the two defects above
scan stitch sizes the own strips for   three equal strips of 3,424 left a head of 1,614
the segments that they give            flops, and placement stopped
``[power]`` window at VDD's peak       the first flush during an allocation, 32 ns
VDD M7 strap 2.576 um inside the west  at the window, layout 16 dropped VDD 2.49% at the
edge of each channel                   allocators' clock buffers along the channels' west
                                       edges, 10 um of cell rails from the only VDD strap
capture hold cells stepped down        three capture paths into tile g6 kept 50 ps of hold
                                       and missed flat setup (run record 19)
=====================================  ==================================================

The channel strap was tried first on layout 16's routed top in a trial
build: VDD fell from 2.49% to 1.661% at the window, the router stayed clean
and the north band's added pairs were unchanged (18 left out, as before).

The routed repair stepped 15 capture hold cells down to HB1xp67. Its log::

    eco: routed setup slack 35.09, hold slack 1.92
    eco: 15 capture input hold cells stepped down, hold slack 14.46
    eco: rerouted setup slack 16.20, hold slack 14.87
    eco: repaired setup slack 19.58, hold slack 15.17

2 Results
=========

The sign-off command ran on layout 20 in ``--only`` runs of every check but
the timing audit: slack, electrical, corners and parasitics; power and ir;
placement, macros, grid, routing, lvs, equiv, rtl, structure, crossings,
gatesim, size, levels, lock and design; and drc. The tile's whole run was
made again on the same tile (``make signoff-tile``), SIGNOFF PASS with 27
checks. The figures are listed below against layout 16.

========================================  ==================  ==================
Figure                                    Layout 16           Layout 20
========================================  ==================  ==================
sign-off setup, slow corner               +12.1 ps            +10.1 ps
sign-off hold, fast corner                +12.9 ps            +14.9 ps
flow setup after routing                  +14.0 ps            +17.2 ps
power in the sign-off window              262.2 mW, average   267.8 mW, peak
drop VDD at peak                          2.49% (window)      1.535%
drop VDD_BT at peak                       1.705% (window)     1.705%
drop VSS at peak                          1.753% (window)     1.772%
own IR check at 1.25 times peak           not run at peak     VDD 1.918%,
                                                              VDD_BT 2.712%,
                                                              VSS 2.827%
flat setup, sign-off extraction, slow     -5.9 ps             -11.0 ps
flat hold, sign-off extraction, fast      +6.6 ps             -1.6 ps
top clock pin slew, typical               54.8 ps             55.6 ps
port register skew, worst corner          33.6 ps (fast)      29.9 ps (typical)
synthesized cells                         57,252              58,462
scan chains, own and with segments        1,588 to 1,600      1,584 to 1,594
router violations                         0                   0
drc, 257 of 1,284 windows                 pass, 368,833       pass, 375,100
                                          unjudged markers    unjudged markers
                                          in 16 rules         in 17 rules
========================================  ==================  ==================

Lines from the sign-off reports::

    setup/func/SS 0.010085 ns (at least 0), scan_in[21] to u_tile_g4/scan_in[1]
    hold/func/FF 0.014889 ns (at least 0), u_group_g2.u_map.read_data_3[31]$_DFFE_PP_/QN to u_group_g2.u_map.read_data_3[23]$_DFFE_PP_/SI
    drop/VDD 1.5346 % (at most 1.8), 10.7 mV at clk_balance_4635486 (471.366, 47.25)
    drop/VDD_BT 1.7047 % (at most 1.8), 11.9 mV at u_tile_g1 (203.418, 78.387)
    drop/VSS 1.7717 % (at most 1.8), 12.4 mV at u_tile_g6 (862.218, 78.003)
    note: activity is counted from 658.676 to 690.676 ns of the run's 2101.24
    PASS  drc          3 of 3 items passed, 5010 s
    PASS  lvs          7 of 7 items passed, 417 s

The sign-off setup figure is ``scan_in[21]`` into tile g4's scan input. The
worst drop of VDD moved to the south band at tile g3 (``clk_balance_4635486``,
471.4 um), that of VSS stays at tile g6's centre.

3 Flat timing
=============

The flat view misses more than on layout 16. At the slow corner in ``func``
38 scan input paths miss by up to 11.0 ps (``scan_in[28]`` and
``scan_in[21]``) and 40 capture paths by up to 10.1 ps, now into tiles g1
to g7 (``cap_data[6841]`` into tile g4 worst, and ``cap_valid[5]`` into
tile g5's word count). At the fast corner three repair map outputs miss
hold by up to 1.6 ps (``rmap[18]``), which the top's sign-off run meets by
52.9 ps. The top's sign-off run meets all of them with the tiles as
blocks. The stepped cells did not close the capture class, and the cells
on the new worst capture paths were not traced. Section 3.1 splits the
three worst misses against the top's run. On layout 16 the flat view's
later reference for port budgets, the mean clock arrival over the tiles'
registers as well, made 15.2 ps of a capture miss (run record 19). The
misses stay listed in ``signoff/pending``.

3.1 Where the flat view loses
=============================
The worst miss of each kind was split against the top's sign-off run in
timing sessions of the router's executable, made by scratch scripts outside
the repository, which are not committed. The flat session read what the flat
check reads and gave its slacks (-11.0, -10.1 and -1.6 ps) as -11.03, -10.07
and -1.62 ps. The top's session read the top with the tiles' slow and fast
views, sign-off's extraction and the constraints that the top's sign-off run
wrote out. It repeated that run's setup slacks of the two setup paths to
0.05 and 0.10 ps (+11.05 and +13.16 ps against +11.10 and +13.26 ps), but
not the hold slack of ``rmap[18]`` (+21.08 ps against +52.91 ps), as
explained below.

The port budgets count from different registers at the two levels. The flat
view takes the register nearest the mean over all 55,691 clock sinks, the
tiles' included, and the top's run the one nearest the mean over the top's
own 10,299. At the slow corner the means are 613.91 and 594.23 ps, and the
flat reference ``u_tile_g7/u_pattern_gen.g_band[3].state[1]``, behind the
pattern generator's clock gate in tile g7, arrives late at 661.40 ps against
639.32 ps for the top's ``u_regfile.seed_q[31]``. At the fast corner the
flat view takes ``u_tile_g5/u_capture.capture_data[731]`` (early 322.06 ps,
late 373.30 ps) and the top's run
``u_group_g3.u_alloc.u_scan.slot_low_q[3][3]`` (313.56 and 364.27 ps).

``scan_in[28]`` reaches ``u_group_g6.u_run_stats.total[22][2]`` through the
input buffer, the scan bypass AO21x1, a BUFx2, an HB1xp67 and two HB2xp67,
257.72 ps after its port budget, and the capture clock arrives at
1212.48 ps. Both levels time the path in the top alone with the same delays,
so the difference is the reference alone, as listed below.

==============================================================  ==========
Part                                                            Flat loses
==============================================================  ==========
later reference for the input delay (661.40 against 639.32 ps)  22.08 ps
data path, capture clock and setup time                         0.00 ps
total, +11.05 ps against -11.03 ps                              22.08 ps
==============================================================  ==========

``cap_data[6841]`` passes an HB2xp67, a BUFx3 and the HB4xp67 ``hold42712``
in the top, 186.60 ps from its port budget to the pin of tile g4, and an
HB1xp67, an AND2x2 and an HB2xp67 in the tile, 124.09 ps to
``u_capture.capture_data[313]``. That register is clocked at 1243.14 ps and
takes 21.12 ps of setup. The top's run holds the tile pin to the setup arc
of the slow view, which lets data reach it 51.35 ps after the tile's clock
pin at 1048.28 ps. In the flat view the tile's own path lets it reach the
pin 49.13 ps after the tile's first clock buffer at 1048.80 ps. The split is
listed below. The parts are taken from reports of 0.01 ps and add to
23.24 ps.

==============================================================  ==========
Part                                                            Flat loses
==============================================================  ==========
later reference for the input delay (661.40 against 639.32 ps)  22.08 ps
crossing net, with the tile's wire and pin load joined          -0.54 ps
capture clock at the tile's first clock buffer against its pin  -0.52 ps
tile's part against the setup arc of its view                   2.22 ps
total, +13.16 ps against -10.07 ps                              23.23 ps
==============================================================  ==========

``rmap[18]`` is driven from ``u_repair_map.g_group[0].word_q[18]``, clocked
early at 308.12 ps, through its QN (33.30 ps), an INVx1 (12.54 ps) and a
BUFx2 (18.00 ps) to 374.46 ps at the port, the same at both levels. The hold
check holds the port to the reference's clock with 8 ps of uncertainty. The
flat view's reference shares only ``clk_trunk`` with the launch clock, where
the top's reference shares the trunk down to ``clk_trunk_0``, so the flat
view gets 5.23 ps of reconvergence credit against 18.89 ps.

The top's session and the top's sign-off run differ in which arrival of the
reference they take for an output. The router's executable takes the late
arrival for the hold check and the early one for the setup check, both with
the credit. The sign-off run's figures fit the early arrival for hold and
the late one for setup, without credit. Taking 313.56 and 8.00 ps from
374.46 ps gives +52.90 ps against its +52.91 ps, and its setup slack of the
same path, +277.85 ps, lies 31.81 ps above the top's session (+246.04 ps).
This was inferred from the reports and not run in sign-off's timer. The
split is listed below, and its parts add to 54.51 ps.

=========================================================  ==========
Part                                                       Flat loses
=========================================================  ==========
later reference, late arrival (373.30 against 364.27 ps)   9.03 ps
less reconvergence credit (5.23 against 18.89 ps)          13.66 ps
sign-off's early arrival of the reference, without credit  31.82 ps
total, +52.91 ps against -1.62 ps                          54.53 ps
=========================================================  ==========

The two setup misses are the flat view's reference, 22.08 ps each, and at
the top's reference they keep +11.05 and +13.16 ps. Of the hold miss,
22.69 ps is the flat view's reference and credit, and 31.82 ps of the top's
+52.91 ps comes from the arrival that sign-off's timer takes. With the top's
reference and the router's executable the path keeps +21.08 ps. The other
misses, the tile's own sign-off run and the typical corner were not split.

4 Not run
=========

The whole top sign-off run, whose timing audit takes about 7 hours, was not
made, so the top is not signed off. The flat timing misses are an open
item. The port register skew check passes on layout 20 (28.9, 29.9 and
29.1 ps at the slow, typical and fast corners against 30 ps), though the
routed repair still delays early leaves at the slow corner only, so the
margin of 0.1 ps at the typical corner is not designed.
