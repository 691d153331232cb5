.. ============================================================================
.. 16-flow-signoff.rst  Flow against sign-off timing
.. ============================================================================

====================================
Run 16: flow against sign-off timing
====================================

The routed top is timed twice. The flow's timer reads the layout tool's own
extraction in the routed repair and in the final report, with the slow and
fast corners in one session. Sign-off extracts the layout again with the
kit's rules and its own cut resistances, and times each corner in a session
of its own with propagated clocks. On layout 15 the flow read setup +19.8 ps
and sign-off +8.1 ps, and on layout 13 the flow read +17.5 ps and sign-off
+24.5 ps. Run 16 traces the difference on the worst paths net by net and
cell by cell, and derives the bound that the flow's figure needs.

1 Sessions
==========

Sign-off's session was repeated in OpenROAD's timer with its libraries
(its own copies of the SEQ files included), its SDC read from the checkout
root, its SPEF read before and after the SDC, propagated clocks and on-chip
variation. It gave sign-off's figures to the last digit. The flow's session
was started as the flow starts it, on the routed database with the SPEF read
for each corner. Each timer was then given the other's parasitics. The worst
slacks of layout 15 in the functional mode are listed below.

==========  ===========================  ============  ============
Timer       Parasitics                   Setup (slow)  Hold (fast)
==========  ===========================  ============  ============
flow's      layout tool's extraction     +19.78 ps     +10.56 ps
sign-off's  sign-off's extraction        +8.09 ps      +5.67 ps
flow's      sign-off's extraction        +8.15 ps      +10.73 ps
sign-off's  layout tool's extraction     +19.82 ps     +8.30 ps
==========  ===========================  ============  ============

Setup follows the parasitics and not the timer. The hold figures of the
flow's sessions also carry the port reference pin of the routed SDC
(section 4). Layout 13 was extracted again by the layout tool, with the
flow's settings, from sign-off's copy of its DEF. On layout 15 the same
procedure gives the flow's SPEF net for net and every register slack to the
last digit. On layout 13 it gives the flow's +17.52 ps at
``u_group_g1.u_alloc.u_scan.candidate_mask[8]``, where sign-off read
+24.52 ps. The sessions and tables were made by scratch scripts outside the
repository, which are not committed.

2 Worst endpoints
=================

Sign-off's ten worst setup endpoints at the slow corner and its five worst
hold endpoints at the fast corner read as follows on layout 15. A positive
difference is the flow's optimism, and the last column is the part that
remains when sign-off's timer reads the flow's SPEF.

=========================================  ========  ========  ==========  ==========
Endpoint                                   Sign-off  Flow      Difference  Extraction
=========================================  ========  ========  ==========  ==========
``u_port_g6.seed_q[27]$_DFFE_PP_/D``       +8.09     +19.78    +11.69      +11.73
``u_port_g7.seed_q[27]$_DFFE_PP_/D``       +8.64     +20.26    +11.62      +11.66
``u_group_g0.u_map.u_sram/ce_in``          +19.64    +23.54    +3.91       +3.96
``u_port_g7.seed_q[20]$_DFFE_PP_/D``       +21.21    +28.70    +7.49       +7.45
``u_sequencer.run_seed_q[7]$_DFFE_PP_/D``  +23.62    +22.09    -1.53       -0.95
``u_port_g6.seed_q[29]$_DFFE_PP_/D``       +25.80    +33.41    +7.61       +7.61
``u_port_g6.seed_q[21]$_DFFE_PP_/D``       +27.01    +26.18    -0.83       -1.07
``u_port_g6.seed_q[20]$_DFFE_PP_/D``       +27.84    +33.97    +6.13       +6.10
``u_tile_g4/scan_in[1]``                   +27.95    +20.78    -7.17       +4.91
``u_regfile.map_data_q[6]$_DFFE_PP_/D``    +28.56    +23.59    -4.97       -4.92
``u_tile_g2/cap_data[839]`` (hold)         +5.67     +13.41    +7.74       +2.63
``u_tile_g2/cap_data[847]`` (hold)         +5.79     +13.68    +7.89       +2.77
``u_tile_g2/cap_data[846]`` (hold)         +6.07     +13.67    +7.60       +2.49
``u_tile_g2/cap_data[848]`` (hold)         +6.21     +13.82    +7.61       +2.49
``u_tile_g3/scan_in[1]`` (hold)            +6.52     +14.40    +7.87       +2.74
=========================================  ========  ========  ==========  ==========

Slacks are in ps. The worst path is the seed broadcast from
``u_sequencer.run_seed_q[27]``. ``u_tile_g4/scan_in[1]`` and the hold
endpoints are port paths, on which the reference pin adds to the extraction.

3 Cause
=======

The timers agree. On sign-off's parasitics the flow's timer reads four of
the five worst paths within 0.06 ps of sign-off and ``run_seed_q[7]`` within
0.6 ps. Libraries, derates (0.95 early and 1.05 late), uncertainty (20 ps)
and the slow corner are the same in both, so the difference lies in the
extraction. The table below splits it by part of the path, in ps, with
positive figures in the flow's favour.

====  ========================  =====  ========  ==========  ======  =======  =====  =====  =====
Path  Endpoint                  Flow   Sign-off  Difference  Launch  Capture  CRPR   Setup  Data
====  ========================  =====  ========  ==========  ======  =======  =====  =====  =====
1     ``u_port_g6.seed_q[27]``  19.77  8.09      11.69       18.14   -10.88   -0.41  0.06   4.77
2     ``u_port_g7.seed_q[27]``  20.26  8.64      11.62       18.14   -10.77   -0.41  0.07   4.60
3     ``u_sram/ce_in`` (g0)     23.54  19.64     3.90        18.22   -15.81   -1.55  0.00   3.04
4     ``u_port_g7.seed_q[20]``  28.70  21.21     7.49        18.41   -9.13    -0.41  0.05   -1.41
5     ``run_seed_q[7]``         22.09  23.62     -1.53       17.89   -10.22   -0.41  0.05   -8.82
====  ========================  =====  ========  ==========  ======  =======  =====  =====  =====

On path 1 sign-off clocks the launch register 18.1 ps later (690.5 against
672.3 ps) and the capture register 10.9 ps later (560.5 against 549.6 ps
after the edge). Its data path takes 4.8 ps longer (500.9 against 496.1 ps).
The launch and capture branches part right below ``clk_trunk``, so only the
port and that buffer are shared and the CRPR (12.2 ps) takes little back.
The launch branch is the longer one (690 against 560 ps) and is derated
late, so a rise of the clock wires' delay on both branches widens the skew
by 7.3 ps. The derates add 1.7 ps of the 11.7 ps by scaling the underlying
differences.

With the flow's slews assigned at every input pin of the five paths on
sign-off's parasitics, the flow's timer reads path 1 at +13.95 ps. The
difference therefore splits into each stage's own wire and load at equal
input slew, and the larger slews that sign-off's slower wires hand on to the
next cell, as listed below in ps.

====  ================  ===============  ===============  ==============  =====
Path  Wire and load,    Wire and load,   Slew, clock      Slew, data      Timer
      clock             data
====  ================  ===============  ===============  ==============  =====
1     3.10              2.72             3.83             1.97            0.06
2     3.21              2.53             3.84             1.97            0.06
3     0.49              2.18             0.44             0.80            -0.02
4     4.38              -1.54            4.57             0.03            0.06
5     3.56              -6.31            3.84             -2.02           -0.60
====  ================  ===============  ===============  ==============  =====

The nets of path 1 whose stage (driver and wire) changed most are listed
below. Capacitance is in fF, resistance is from the driver to the path's
load in ohm, and the Elmore delay of the wire and the stage difference (flow
minus sign-off) are in ps.

===============================  =======  ===========  ===========  ===========  ===========  =====
Net                              Side     Capacitance  Coupling     Resistance   Elmore       Stage
===============================  =======  ===========  ===========  ===========  ===========  =====
``clk_trunk_0_r1_net``           launch   19.08 19.69  6.08 7.65    2155 2177    20.79 22.31  -3.47
``clk_trunk_net``                capture  18.74 20.78  4.71 6.40    1082 1094    5.43 6.50    -3.01
``clk_trunk_fork_net61947``      launch   9.17 10.67   3.26 4.50    998 1003     4.70 7.23    -3.00
``clk_trunk_net``                launch   18.74 20.78  4.71 6.40    1179 1196    6.75 7.52    -2.98
``clk_trunk_0_net``              launch   18.24 19.26  4.90 6.20    1074 1084    5.46 6.24    -2.10
``clk_trunk_1_fork_net61952``    capture  8.16 9.13    1.89 2.53    977 984      3.93 5.18    -1.81
``clk_trunk_1_1_net``            capture  18.46 19.52  3.21 4.30    1259 1280    7.08 7.63    -1.74
``net20858``                     data     18.59 19.00  5.25 6.04    2008 2016    18.11 20.57  -1.67
``clk_trunk_0_1_net``            launch   23.19 24.28  7.96 10.37   1055 1066    7.14 8.03    -1.58
===============================  =======  ===========  ===========  ===========  ===========  =====

Each pair gives the flow's figure first and sign-off's second. The port net
``clk`` also moves by 2.9 ps at launch and 2.6 ps at capture, and the two
cancel but for 0.3 ps.

Resistance agrees within 1 to 2%, and both files hold the cut resistances.
The difference is in the capacitance and in where it sits on the wire.
Sign-off finds about 30% more coupling on these M5 to M7 nets (76.5 against
57.9 fF over path 1's clock stages). It also writes long straight runs on M6
and M7 as single resistors of several hundred ohms, where the layout tool's
file splits every run into pieces of 50 ohm at most. In sign-off's file
``net20858`` holds two such resistors, of 685 and 672 ohm, each with the
run's couplings (3.5 and 1.1 fF) on its far node, which the Elmore delay
counts in full. Over the 159 loads of the five paths with an Elmore delay of
1 ps or more, that delay rises by 8.4% (746 to 809 ps) while capacitance
rises by 2.0% and resistance by 1.3%.

Over the whole layout it is the other way round. Sign-off reads 112.5 pF of
wire capacitance against the layout tool's 124.6 pF, and 53.5 pF of it as
coupling against 29.5 pF. A least-squares fit of every net's capacitance and
resistance to its routed length per layer gives the figures below.

=====  ================  ================  =====  ===============  ===============
Layer  Flow (fF/um)      Sign-off (fF/um)  Ratio  Flow (ohm/um)    Sign-off (ohm/um)
=====  ================  ================  =====  ===============  ===============
M2     0.186             0.155             0.835  29.7             29.7
M3     0.129             0.121             0.939  31.3             31.3
M4     0.131             0.120             0.917  18.0             18.0
M5     0.113             0.106             0.936  19.0             19.0
M6     0.117             0.121             1.033  11.9             11.9
M7     0.116             0.117             1.007  12.5             12.5
=====  ================  ================  =====  ===============  ===============

Short paths on M2 to M5 therefore read slower in the flow, and long paths on
M6 and M7 read faster. Path 1's data runs 615 um with 90% of it on M6 and
M7. Layout 13's worst path runs 144 um inside group 1 with 89% on M2 to M5.
There the flow's wires are the slower ones, and launch and capture share
most of their tree (CRPR 32.5 ps), so the clocks' shift cancels. That is
why sign-off read layout 13 7 ps better than the flow and layout 15 11.7 ps
worse.

4 Spread
========

The difference was taken over every register endpoint of layouts 13 and 15
and of a rebuild of layout 15's routed stage (section 5). Figures are in ps,
flow minus sign-off, for setup at the slow corner and hold at the fast
corner. The band holds the endpoints with less than 50 ps of sign-off slack.

=================  =====  ======  ======  ======  ======  ======  ======  ======  ======  ========
Layout             Check  Ends    Mean    p1      Median  p99     Max     Band    Band    Band max
                                                                          ends    mean
=================  =====  ======  ======  ======  ======  ======  ======  ======  ======  ========
13                 setup  20,102  -3.95   -14.42  -2.84   +3.25   +19.05  473     -5.20   +8.80
15                 setup  20,070  -3.74   -14.39  -2.84   +3.80   +16.54  507     -5.63   +11.69
15, aim 20 ps      setup  20,070  -3.55   -14.09  -2.71   +3.91   +16.96  504     -5.35   +12.14
13                 hold   20,099  +0.24   -7.08   +0.51   +4.63   +12.80  15,021  +0.64   +10.80
15                 hold   20,067  +0.23   -7.14   +0.52   +4.49   +10.54  14,993  +0.60   +10.54
=================  =====  ======  ======  ======  ======  ======  ======  ======  ======  ========

The flow is pessimistic on most endpoints and optimistic on a tail. The
tail is made of broadcasts from the core across the strip, such as
``u_power.open_q`` to ``u_port_g0.open_q`` (+19.1 ps on layout 13) and to
``u_port_g7.open_q`` (+16.5 ps on layout 15), and the seed broadcast. For
hold it is made of the repair map reads into the register file.

Port paths carry a further difference. The routed SDC keeps the reference
pin that the clock tree stage chose for the port budgets
(``u_group_g2.u_run_stats.bitmap[49]$_DFFE_PP_/CLK``), while sign-off
chooses one at each corner. On the same extraction this moves the ``clk``
port paths by 12.1 ps (median) against the flow at the slow corner and by
5.1 ps in its favour at the fast corner. That is 5.1 ps of the 7.7 ps by
which the flow reads the five worst hold endpoints better.

5 Flow settings and fix
=======================

The clock tree and global route stages repair on estimates from the
platform's layer values (``setRC.tcl``), with SETUP_SLACK_MARGIN = 40 and
HOLD_SLACK_MARGIN = 10, and TNS_END_PERCENT is unset, so every endpoint is
repaired. The estimates' resistance on M5 to M7 (19.3, 11.9 and
12.5 ohm/um) lies within 2% of both extractions', and their capacitance
(0.147 to 0.176 fF/um) lies above both, so the estimates are not the
source. The routed repair times on
the layout tool's extraction alone. It aims at ROUTED_SETUP_MARGIN = 15 ps,
which the trunk flow sets on the command line over the 0 of ``config.mk``,
and its second round aims 20 ps higher. ROUTED_HOLD_MARGIN is 6 ps. The
layout tool's layer values serve estimates only, and setting the cut
resistances in its technology as sign-off does changed no net of its
extraction.

Settings of the flow's timing were tried on both fixed layouts. The table
gives the mean and the largest difference over the register endpoints in
ps, flow minus sign-off.

=====================================  =======  =======  =======  =======
Setting                                Mean 13  Max 13   Mean 15  Max 15
=====================================  =======  =======  =======  =======
as built                               -3.95    +19.05   -3.74    +16.54
coupling read at 1.5 times             n/a      n/a      -7.48    +10.04
coupling read at 2 times               n/a      n/a      -11.36   +15.83
coupling search over 5 or 20 tracks    n/a      n/a      -3.74    +16.54
cut resistances as sign-off's          n/a      n/a      -3.74    +16.54
clock derates 0.94 and 1.06            -7.08    +11.28   -6.87    +5.89
clock derates 0.93 and 1.07            -10.24   +6.36    -10.06   +2.77
net derates 0.90 and 1.10              -5.90    +13.93   -5.61    +8.03
all derates 0.93 and 1.07              -15.56   -0.23    -15.40   +0.17
bound of 20 ps on the flow's figure    -23.95   -0.95    -23.74   -3.46
=====================================  =======  =======  =======  =======

The settings marked n/a were not tried on layout 13. A larger coupling
factor slows the flow everywhere but keeps the long-wire optimism, since
sign-off's excess on those nets lies as much in where the capacitance sits
as in how much there is. Derates of 0.93 and 1.07 make the flow conservative
on both layouts, at about the cost of a bound in the band (27 against 25 ps
in the flow's disfavour). The routed stage of layout 15 was also built again
with the repair aimed at 20 ps. The flow then read +20.32 ps and sign-off's
repeated session +8.18 ps, against +19.76 and +8.09 ps when aimed at 15 ps,
because the repair cannot shorten the seed broadcast any further.

The flow therefore needs a bound on its figure rather than a new aim. A
routed top must count as meeting setup only when the flow reads at least
20 ps of setup slack on its own extraction. The bound covers the largest
optimism found, +19.05 ps over 60,242 register endpoints of three layouts,
and the flow's timer itself reads no register endpoint more than 0.3 ps
above sign-off's on the same parasitics. ROUTED_SETUP_MARGIN should be
raised to the same 20 ps so that the repair aims at the bound, and the flat
timing check, which reads the same extraction, needs the bound in place of
zero. Under it layouts 13 (+17.5 ps) and 15 (+19.8 ps) would not have
counted as met, although sign-off passed both, and the rebuild (+20.3 ps)
would. At the 99th percentile the optimism is only 3.3 to 3.9 ps, so most of
the bound is slack that sign-off does not need. By the same reasoning the
flow's hold figure needs 13 ps for +12.8 ps of optimism, against the 6 ps
that the routed repair keeps, and 5.1 ps of the port paths' share would go
if the routed SDC chose its reference pins again. Sign-off met hold on both
layouts (+5.7 and +9.3 ps).

The flow now follows this. The routed repair aims at 20 ps of setup and
13 ps of hold (ROUTED_SETUP_MARGIN and ROUTED_HOLD_MARGIN in
``flow/top/config.mk``, in place of 15 and 6), and it reads the constraints
again on the routed tree, so that port paths count from the register nearest
the routed mean clock arrival as they do at sign-off. A routed top counts as
meeting timing in the flow only with those margins left. The project's flat
timing check keeps its bound of zero, because it reads each level's final
parasitics with both levels flat, which this run did not compare with
sign-off.

6 Report lines
==============

Sign-off's item for the worst path of layout 15::

    setup/func/SS: 0.00809 ns (at least 0), u_sequencer.run_seed_q[27]$_DFFE_PP_/QN to u_port_g6.seed_q[27]$_DFFE_PP_/D

Sign-off's repeated session on the same path, at the long data wire and the
capture end (ns)::

         1   21.25743    0.02479    0.02394    0.91008 v rebuffer20858/Y (BUFx12f_ASAP7_75t_L)
                                                         net20858 (net)
                         0.06723    0.02142    0.93150 v load_slew56401/A (BUFx12f_ASAP7_75t_L)
         ...
                         0.01297    0.00024    1.22713 ^ u_port_g6.seed_q[27]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
                                   -0.02000    1.20713   clock uncertainty
                                    0.01221    1.21935   clock reconvergence pessimism
                                   -0.01992    1.19942   library setup time
                                               0.00809   slack (MET)

The flow's timer reads the same wire at 19.38 ps with a slew of 61.5 ps at
``load_slew56401/A``. The routed stage built again, aimed at 15 ps and then
at 20 ps::

    eco: repaired setup slack 19.76, hold slack 10.55
    eco: repaired setup slack 20.32, hold slack 10.63

7 Not checked
=============

Only the functional mode was compared, at the slow and fast corners. The
typical corner and the ``tiles_off`` and ``shift`` modes were not. The
rebuild stopped after the routed stage, and its sign-off figure comes from
the repeated session on a new extraction of its DEF, not from a sign-off
run. The derates and coupling factors were timed on fixed layouts and not
used in a repair. Layout 13's flow figures come from a new extraction of
sign-off's copy of its DEF with the current tile views, not from its own
build. The second round's extra 20 ps, meant for the reroute's own loss,
was not separated from the extraction's share.
