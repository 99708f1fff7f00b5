Top rebuilt with the header and lane-pin fixes
==============================================

Build (sid_engine_rebuild2)
---------------------------

The top was built again from its placement at commit cfb0d7c, on the signed-off lane's views.
Synthesis and floorplan were unchanged in content from ``sid_engine_rebuild`` (their hashes were
renewed, not rerun, since only the stage margins and the padding lists changed in their inputs).
The lane's stage hashes from the tree on, and its views', were renewed the same way: the tree
and global route scripts now source the padding procedure, which does nothing where a level
names no padded endpoints, as the lane does not. A clean checkout reruns those stages; that
run was not made.
Against ``sid_engine_rebuild`` the build carries:

* clock hops between two channels beside one lane are routed round the lane through a band, and
  the tree bounds its wires once more at the end (judged at global route in
  ``sid_engine_grt_hops``);
* setup margins of 95, 35 and 30 ps at placement, tree and global route, derived in the plan
  from the stage figures of ``sid_engine_rebuild``;
* the spare entry's inputs (``u_ingress.spare_q*/D``) and the header register's
  (``head_data*/D``) are padded with HB1xp67 on a branch of their own *ahead of* the hold repair,
  at the tree and at global route (review rows CL-18);
* the top's constraints set the kit's 320 ps transition limit on every pin of the design, so that
  the nets into the lanes, whose views carry no limit, are repaired (review row CL-19);
* the route stage runs eight router passes on 14 threads (three before, on 10).

Two of these were found on the way, from the paths of earlier databases:

* In ``sid_engine_grt_hops`` the worst setup path, ``in_data[25]`` to ``head_data[25]`` (-87.0 ps
  on placement parasitics, -62.2 ps on the global route), carried an HB4xp67 of 142 ps that the hold repair had put on the input wire shared
  with the spare entry. The repair walks a failing hold path from its start and buffers every
  fanout whose hold is short, judging setup by the best of them, so the spare entry's need landed
  on the header register. Padding first, on the spare entry's own branch, leaves the repair
  nothing to do there. The first tree of this build showed the header register itself then
  short by up to 101.4 ps with 93 ps of setup above its margin, which the repair's delay cell
  (over 140 ps) does not fit, so it is padded the same way.
* In the routed top of ``sid_engine_rebuild``, 2,376 lane pins stood over 320 ps of transition
  (``test_mode`` at 1,267 ps), which no check saw, since the views give their pins no limit.
  ``head_data[450]`` reached ``u_lane_3`` at 674 ps: the view, whose setup check is a scalar,
  read that path as met by 65.7 ps, and flat timing, which delays the lane's input cells by that
  transition, as missed by 86.7 ps.

=======================================  ======================  ======================
figure at SS                             sid_engine_rebuild      sid_engine_rebuild2
=======================================  ======================  ======================
placement, setup worst slack             +16.6 ps (margin 40)    +14.5 ps (margin 95)
placed cells                             35,611                  36,811
tree, setup / hold after repair          -41.5 / -68.8 ps        -97.4 / -1.1 ps (FF -46.1)
delay cells ahead of the hold repair     none                    4,714 at the tree, 132 at global route
hold buffers of the repair               not counted             5,925 at the tree, 266 at global route
global route, extra rounds               17                      14, no overflow
global route after repair, setup         -45.6 ps                -94.9 ps
global route after repair, hold SS / FF  -81.2 / -51.8 ps        -11.2 / -9.5 ps
final cells, SLVT share                  46,951, 3.62%           52,546, 3.31%
=======================================  ======================  ======================

The worst setup path from global route on runs from ``u_merge.u_south.grant_q[1]`` into the
south row's grant copies (``grant_copy_q[0]``): about 930 ps of logic, almost all SLVT already,
captured by a leaf that arrives 85 ps before the launching one, at the end of a chain of seven
repeaters that carries the clock from the west end of the spine to the south strip.

Detailed route
--------------

The eight passes of the router left no violation:

======  ===========  =========
pass    violations   minutes
======  ===========  =========
0       20,128       24.8
1       4,425        32.1
2       3,116        11.1
3       211          5.5
4       5            1.4
5 to 7  4, 4, 0      3.4
======  ===========  =========

The whole stage took 78 minutes on 14 threads, pin access and track assignment included. The
three passes of ``sid_engine_rebuild`` had stopped at 2,884, so the count was set by the number
of passes, not by the spine band or the strap pairs, whose violations the later passes removed.

The final database reads -84.0 ps setup at SS and -30.9 ps and -25.6 ps hold at SS and FF on the
flow's constraints.

Whole sign-off (sid_engine_signoff_rebuild2)
--------------------------------------------

``make signoff-top SIGNOFF_JOBS=12`` ran on the final top at commit cfb0d7c.

It took 76 minutes, most of them in DRC on 448 windows.

.. code-block:: text

   SIGNOFF FAIL sid_engine (not signed off): 24 passed; failed: routing, drc, lvs;
     open: slack, electrical

Routing, DRC and LVS fail only on their pending rows, which nothing fails under any more, and
those rows are removed: the router check finds no violation, short or open, the deck no judged
marker on its 448 windows, and the GDS traced to the cells' pins no short or open.

====================  ================================  ================================
check                 ``sid_engine_signoff_rebuild``    ``sid_engine_signoff_rebuild2``
====================  ================================  ================================
setup at SS           -67.2 ps, 384 endpoints           -84.0 ps, 45 endpoints
hold at SS            -94.3 ps, 321 endpoints           -31.0 ps, 297 endpoints
hold at TT / FF       n.a. / -61.7 ps                   -25.0 ps / -22.5 ps (633 / 953)
slew over 320 ps      8 at SS, 2 at TT, 6 at FF         21 at SS, 18 at TT, 22 at FF
routing markers       2,757                             0
DRC markers           616                               0
LVS shorts            271                               0
IR drop VDD / VSS     1.80% / 2.26%                     1.79% / 2.26%
power                 247.3 mW                          247.2 mW
====================  ================================  ================================

The setup misses are the south row's grant copies. The hold misses are the header register's
inputs at every corner (933 of the 953 at FF, with ``in_valid``), and at FF also 20 APB inputs
(``apb_pwrite`` and one ``apb_pwdata`` bit). Of the 21 slew pins at SS, 18
are scan enables (11 of the event counters' high words, 5 of the bridge's pending bits, a
result and an APB read register) and three are buffer inputs; the repair at global route had
left them inside its 20% margin. No lane pin and no clock pin is among them. The power and
the IR drop rest on the SRAMs' typical-only views and are estimates.

Own checks on the final top
---------------------------

=====================  =======================================================================
check                  result
=====================  =======================================================================
scan shift             passes, 16 chains of 271 to 3,542 flops (see below)
Vt mix                 passes, SLVT 3.31% of cells (lane 0.90%)
clock report           SS register mean 662.6 ps, skew 121.9 ps, worst clock-pin slew 52.9 ps;
                       lane clk pins 340.0 to 350.0 ps, 312.6 to 322.6 ps before the mean
flat timing            crossings -29.3 ps setup at SS (was -86.7), top -84.0 ps; hold top
                       -43.1 ps at SS, -29.2 ps at FF; lanes +41.6 ps setup, +6.3 ps hold at FF
RC correlation         fails, 55.2% of nets over 20 um within 10% (54.0% before), 74 of 200
                       paths (51), wire delay 0.891 of extracted (0.838)
stage margins          fails, placement 3.5 ps better than sign-off, tree and global route
                       48.4 and 40.9 ps below it, with margins of 95, 35 and 30 ps
=====================  =======================================================================

The first scan-shift run on this database stopped in Verilator's C++ compile on a generated
header that was cut off (``Vsid_lane___024root.h: unterminated #ifndef``). With the object
folder of the earlier run removed, the second run compiled and passed. The cause of the cut file
was not found.

Flat timing no longer shows the header broadcast among the crossings: the worst crossing is now
a lane result into a merge row (``u_lane_0/u_output.res_data[169]`` to
``u_merge.u_north.slot1_q[169]``, -29.3 ps at SS). The top's hold misses in flat timing are the
header paths that sign-off shows too.

Causes of what is left
----------------------

* Header hold (``in_data[79]`` to ``head_data[79]``, -31.0 ps at SS): the header register's
  gated clock arrives at 744.1 ps, 126 ps after the reference register's early arrival that the
  port budget counts from, so the path needs 143 ps and has 113 ps. The tree delays every group
  to the latest group's arrival (738.7 ps), the header register's too, while its port budget
  counts from the register mean (662.6 ps). Leaving the header register's group at the mean
  would give its window back on both sides.
* APB inputs into the APB registers (``apb_pwrite`` to ``u_apb.lane_q[1]``, -25.4 ps at FF in the
  flow's final report, 20 endpoints at sign-off's FF): the
  APB clock's 150 ps hold uncertainty asks for about 150 ps on every input path, and the repair
  stopped short (RSZ-0064).
* Grant copies (-84.0 ps at SS, 45 endpoints): the capture leaf is 85 ps early, as above.
* Hold on the header paths stood at -11.2 ps after the global route's repair, short of its
  30 ps margin, and fell by another 19.7 ps on the extracted top (-30.9 ps).

Not done
--------

No ECO on the routed database was run: the router's restart on a routed database reran the whole
die in ``sid_engine_eco_continue``, and an ECO with its sign-off does not fit the time left.
That ECO had reported "1,859 nets touched, 0 routed nets cleared". A probe on this build's
routed database found a wire on 58,997 of its 59,007 signal and clock nets, still there after
``remove_fillers``, ``global_route -start_incremental`` and an ``insert_buffer`` at a header
register's D pin. So neither the database nor those steps drop the wires, and why the ECO found
none on its touched nets is still open. Touched nets that keep a stale wire would explain a
router that reroutes the whole die. The
lane's tree-stage clock delay for the policy table and ``make signoff`` from a clean checkout
were not run.

ECO stage on the clean routed top (sid_engine_eco_clean)
--------------------------------------------------------

After the records above, the top's ECO stage (``make top-eco``) ran on this routed top. The aim
was to learn how the router behaves on a routed database without violations. The extraction
read the final database's figures (-84.0 ps setup, -30.9 ps hold at SS). Setup sizing resized
14 cells. The hold repair inserted no buffer (RSZ-0064), so the header register stayed at
-30.9 ps. The stage again reported "456 nets touched, 0 routed nets cleared".

=====  ===========
pass   violations
=====  ===========
0      768 (18 min)
1      42
2      22
3      2
4      1
=====  ===========

The five passes took 52 minutes on 14 threads and left one M3 short to VDD. On the top of
``sid_engine_eco_continue``, which went in with 2,884 violations, the first pass had left 8,762.
On a clean routed database, an ECO round's router therefore converges within the stage's
passes. The ECO's database was not carried into a final database or signed off, and its repair
changed almost nothing. The header and APB hold need padding in the ECO, the way the tree and
global route stages pad.
