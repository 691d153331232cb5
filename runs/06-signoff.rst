.. ============================================================================
.. 06-signoff.rst  Whole sign-off runs of both levels, RTL freeze
.. ============================================================================

=================================
Run 06: whole sign-off and freeze
=================================

Each level was run whole through the sign-off command (``signoff run
signoff/NAME.toml --record``), the tile first and then the top, one run at a
time. Both levels are judged in every mode of their configuration (tile:
``func`` and ``shift``; top: ``func``, ``tiles_off`` and ``shift``) at the
slow, typical and fast corners.

1 Tile
======

Run 06a judged the routed tile of run 02c (layout commit ``4eeca4c``) with
the configuration and benches of commit ``efdad53``. Its verdict line was:

::

    SIGNOFF PASS btr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its main figures are listed below.

==============================  ===================  ===================
Figure                          ``func``             ``shift``
==============================  ===================  ===================
setup slack, SS                 +17.3 ps             +2,212 ps
setup slack, FF                 +106.5 ps            +2,330 ps
hold slack, FF                  +7.2 ps              +7.2 ps
hold slack, SS                  +18.2 ps             +18.2 ps
==============================  ===================  ===================

The other figures of the run were: clock skew 15.8 ps, port register skew
8.6 ps, clock latency 225 ps, clock pin slew 27.0 ps, power 18.4 mW on the
bench workload, static IR drop 0.487% (3.4 mV), 0 DRC violations, line
coverage 100%, branch coverage 97.9%, mutants 90% (control 95%) and
utilization 60.5%. The figures are also in ``runs/signoff.csv``.

2 Top
=====

Run 06b judged the routed top of run 05b at commit ``84f5067``, with the
top bench of commit ``5b1f2f4``. The checks that failed, and what followed,
are listed below.

::

    FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
    FAIL  crossings    fail unlisted/func: 132 crossings with no [[crossing]] entry
    FAIL  lvs          fail gds/cells: 1 cells differ between the GDS and the database: btr_tile is not drawn as in its library
    FAIL  electrical   fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_out[10], ...
    FAIL  ir           fail drop/VDD: 388.52 % (at most 1.8), 2.72e+03 mV at u_group_g3.u_map.u_sram
    FAIL  drc          fail rule/V6.S.1-2-3: 47973 of 'Min. spacing between V6 : 45nm' ...
                       fail rule/M4.W.3: 3876 ..., rule/M4.S.1: 934 ..., rule/M4.AUX.3: 814 ..., rule/M6.W.2: 7 ...
    FAIL  mutants      fail pending/*: nothing fails under the pending row btr_top:mutants: remove the row

Every timing check that had reported by then passed: slack (63 items, every
mode at the slow, typical and fast corners), corners, parasitics,
exceptions, constrained and sdc. So did size, design, placement, equiv,
rtl, grid, bench, macros, coverage, power, gatesim and routing. The run
recorded setup +3.5 ps and hold +10.5 ps over all modes and corners, and
255 mW on the bench workload (``runs/signoff.csv``). levels and goals
passed. The checks clocks, sdc, exceptions and constrained ended in an
error, because the command's timing audit of ``func`` at the slow corner
had not finished after 240 minutes (run time 15,549 s in all), so the port
register skew of the top is not judged yet. The verdict line was:

::

    SIGNOFF FAIL btr_top (not signed off): 18 passed; failed: mutants, structure, crossings, ir, drc, lvs, clocks, electrical, sdc, constrained, exceptions

=================  ===========================================================  ==========================
Check              Cause                                                        After
=================  ===========================================================  ==========================
structure          ``paddr[1:0]`` is ignored by design                          listed under [[allow]]
crossings          no [[crossing]] entries                                      entries for the APB
                                                                                handshake, resets and
                                                                                power-good
lvs, drc cells     the flow's merge drew every library cell under a tile twice  ``flow/top/gds_single.py``
electrical         the clamp gates drive 32 scan-out ports directly             open (run 05)
ir                 the rails were fed at their block pins at the die's ends     bump feed points given;
                                                                                open at 38.5, 17.1, 5.1%
drc rules          top grid via arrays, router patches at tile 4, SRAM grid     open
mutants            27 of 30 passes the bar; the pending row was stale           row removed
=================  ===========================================================  ==========================

The fixes to structure, crossings and lvs were judged again with ``signoff
run --only`` on the rebuilt GDS (section 3). The open items stand in
``signoff/pending`` with their figures. A second whole run of the top was
not made in this pass.

3 Fixes judged again
====================

The rebuilt top (commit ``9fe0b0e``, the layout of run 05b with the GDS of
``flow/top/gds_single.py``) was judged again with ``signoff run --only`` on
the checks that the fixes touch.

::

    PASS  structure    7 of 7 items passed        note: unread inputs that are listed: 2
    PASS  crossings    10 of 10 items passed      note: listed with a reason, and not verified: other/bt_power_good
    PASS  levels       1 of 1 items passed
    PASS  lvs          7 of 7 items passed        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins

The first form of the GDS fix, which drew every shared cell again from the
tile's stream, failed lvs with 14,080 via shapes of the top's SRAM grid
missing: the top and the tile draw ``VIA_VIA45_1_2_58_58`` with different M4
enclosures, and the merge had added both. The fix now keeps the two
drawings apart. drc was not run again, because its rule markers are open.

4 RTL freeze
============

The RTL is frozen at commit ``05cd9d3``, the last commit that changed
``rtl/``. The runs above raised no RTL change: the top's timing misses were
mended in the layout, the review findings are covered as listed in Weka-BTR
Design Review, and every bench run passes. The one open item that would
change the RTL is the top scan chain length, which needs more scan ports
than the plan's 36 chains. From now on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.
