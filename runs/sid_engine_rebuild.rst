Top rebuilt on the signed-off lane
==================================

Build (sid_engine_rebuild)
--------------------------

The top was rebuilt from synthesis at commit d58b24d on the views of the signed-off lane
(``sid_lane_signoff``), whose LEF and Liberty the abstract stage wrote again from the lane's
final database. The build carries these changes against ``sid_engine_route_early``:

* the chain-tail stitch renames each ``scan_out`` port's old net (``scan_tail_in_N``), so no
  port net is written twice;
* the tree counts a lane clk pin with the view's latest clock tree path (369.0 ps at SS), next
  to which the lane's result registers lie, instead of the midpoint (290.9 ps);
* ``in_valid`` stands at the centre of the header band, beside the input skid's control
  registers, and ``in_ready`` stays at the north end of the west edge;
* the top's M5 straps are 10.8 um apart, twice the lane's pitch;
* the tree bounds its clock wires once more after the delay buffers are legal;
* setup margins of 40, 20 and 15 ps at placement, tree and global route, a hold margin of
  30 ps, and three router passes.

A first placement with ``in_ready`` at the header band's centre as well read -96.2 ps on
``rst_n`` to ``in_ready``. That path has the same 350 ps inside the block as the pin's
register, because the bound carries the register mean at both ends, and the wire from the
reset synchronizer at the north edge to the west edge's centre is about 450 um. ``in_ready``
went back to the north end and the floorplan and placement were run again.

=====================================  ======================  ======================
figure at SS                           sid_engine_route_early  sid_engine_rebuild
=====================================  ======================  ======================
placement, setup worst slack           +3.1 ps (margin 0)      +16.6 ps (margin 40)
tree, setup / hold after repair        -75.6 / n.a.            -41.5 / -68.8 ps
register insertion mean, skew          637.4 ps, 124.5 ps      691.1 ps, 72.4 ps
lane clk pins before the mean          233 to 260 ps           354.5 to 356.3 ps
global route, extra rounds, runtime    12, 9 min 8 s           17, 7 min 5 s
global route before repair             n.a.                    -185.7 ps
global route after repair, setup       -87.7 ps                -45.6 ps
global route after repair, hold SS/FF  +7.2 / -5.6 ps          -81.2 / -51.8 ps
=====================================  ======================  ======================

Two faults showed at global route. The worst path before repair, -185.7 ps, ran from
``u_merge.u_north.grant_copy_q[7]``, whose clock arrived 268 ps after the capture register's
because one net of the tree took 199.5 ps:

.. code-block:: text

     1   45.1   59.5   29.6  635.1 ^ wire31149/Y (BUFx6f_ASAP7_75t_L)
     1    3.4   26.7  199.5  834.5 ^ wire31364/Y (BUFx6f_ASAP7_75t_L)

``wire31149`` stands in the channel at x 252.1 um and ``wire31364`` in the one at x 171.9 um,
both inside the north lane row, so the wire between them goes round ``u_lane_1``. The tree's
wire bound had placed the repeaters on the straight line over the lane, and legalization moved
them into the channels on either side. The earlier top's 364.6 ps slew pin (``wire31736``)
was the same kind of hop. The database held four such hops at the end of the tree stage.

The hold repair stopped at once on the header inputs into the spare entry (RSZ-0064, one
buffer inserted), and left ``in_data[4]`` to ``u_ingress.spare_q[4]`` at -81.2 ps. Both sides
of the header's window are short: setup on ``head_data`` and hold on ``u_ingress.spare_q``.
The port budgets count from a reference register's clock, derated by 5% early and late at
about 700 ps of insertion, so the window loses about 70 ps to the derate alone, and the spare
entry's gated clock came 111 ps after the reference's early arrival.

Fixes judged at global route (sid_engine_grt_hops)
--------------------------------------------------

Two fixes for these faults were judged on a second build from the same placement, through the
tree and global route only, with the changes of commit 7536459:

* every bound of the tree's clock wires legalizes its repeaters first, and a hop between two
  channels beside one lane is routed round the lane through the nearest band, with a repeater at
  each corner. A first version, run before legalization and on every hop that met a lane,
  routed 42 to 217 hops a bound round lanes and left -676.5 ps at the tree, so it was stopped;
* after the hold repair, the header inputs into the spare entry get the smallest delay cell
  (HB1xp67), one a pass, while their setup keeps 25 ps over the stage margin.

=========================================  ==================  =================
figure at SS                               sid_engine_rebuild  sid_engine_grt_hops
=========================================  ==================  =================
hops round a lane at the end of the tree   4                   0
global route before repair, worst          -185.7 ps           -97.1 ps
grant copy to merge row before repair      -185.7 ps           -84.6 ps
after repair, setup                        -45.6 ps            -62.2 ps
after repair, hold at SS / FF              -81.2 / -51.8 ps    -2.4 / -12.8 ps
delay cells on the spare entry             0                   488
=========================================  ==================  =================

Both fixes work where they act. What is left is the header window itself: ``in_data[25]``
to ``head_data[25]`` misses setup by 62.2 ps, and ``in_data[142]`` to
``head_data[142]`` misses hold at FF by 12.8 ps. No delay closes a window that is short on
both sides. The window grows as the top's insertion falls, and most of that insertion is the
lanes' (their clk pins at about 336 ps, and 369 ps inside). A faster port wire and lane branch
is the next step for the header paths.

Detailed route and final database
---------------------------------

The routing stage ran three router passes on 10 threads in 1 hour 15 minutes. The third pass
reroutes only the regions that still hold violations and took under ten minutes.

=====================  ======================  ======================
router pass            sid_engine_route_early  sid_engine_rebuild
=====================  ======================  ======================
first                  17,650 (44 min)         19,372 (30 min)
second                 4,744 (40 min)          3,945 (35 min)
third                  not run                 2,884 (10 min)
=====================  ======================  ======================

Of the 2,884, 1,213 lie in the spine band, 789 in the north strip and 762 in the south strip.
385 involve VDD or VSS (997 of 4,744 before). The M3 and M4 violations still gather under the
M5 strap pairs, 216 and 242 of them in the 0.6 um of each 10.8 um pitch that a pair takes,
so the via stacks remain a cause, at half the count. The spine, where the header broadcast
and the dispatch share 29 um, carries about 1,150 horizontal wires at each cut of the global
route against about 1,560 tracks, and holds the most violations now.

The final database reads -67.2 ps setup at SS and -94.3 ps and -61.9 ps hold at SS and FF on
the flow's constraints. The clock report on it gives a register mean of 675.9 ps at SS, a skew
of 135.8 ps (132.9 ps among the ungated registers, set by a grant-copy leaf behind one of the
four hops round a lane), and the lanes' clk pins 322 to 350 ps ahead of the mean.

Whole sign-off (sid_engine_signoff_rebuild)
-------------------------------------------

``make signoff-top SIGNOFF_JOBS=12`` ran on the final top at commit 68769ab, whose only change
from the build's commit is the tree script, which no sign-off input depends on. It took
70 minutes, most of them in DRC on 448 windows.

.. code-block:: text

   SIGNOFF FAIL sid_engine (not signed off): 22 passed; failed: structure, macros;
     open: routing, drc, lvs, slack, electrical

Structure and macros fail only on their pending rows, which nothing fails under any more: the
written netlist drives every ``scan_out`` once, and the top was built on the signed-off lane's
LEF. The levels check now passes, since the lane's own run passes.

====================  ================================  ================================
check                 ``sid_engine_signoff_early``      ``sid_engine_signoff_rebuild``
====================  ================================  ================================
setup at SS           -89.9 ps, 1,065 endpoints         -67.2 ps, 384 endpoints
hold at SS / FF       -25.9 / -26.6 ps                  -94.3 / -61.7 ps
slew over 320 ps      4 pins at SS                      8 at SS, 2 at TT, 6 at FF
routing markers       4,548                             2,757
DRC markers           1,244                             616
LVS shorts            360                               271
IR drop VDD / VSS     1.78% / 2.26%                     1.80% / 2.26%
structure, macros     fail                              pass, apart from the stale rows
power                 246.3 mW                          247.3 mW
====================  ================================  ================================

The worst setup path now runs from a grant copy into a merge row
(``u_merge.u_north.grant_copy_q[1]`` to ``slot0_q[118]``). The copy's ungated leaf arrives at
729.4 ps, the row's gated slot clock at 617.5 ps, and the path itself, the copy's select
fan-out and four AND-OR stages with their repeaters, takes 916 ps. No lane result path is
among the worst. Hold got worse on the header inputs into the spare entry, where the hold
repair inserted one buffer, as described above. The slew pins are ``wire31364/A`` (330.3 ps),
the clock hop round ``u_lane_1``, one data buffer and the scan enable of two result flops. The
top's cells now reach 2.14% of VSS drop (1.49% before) with the M5 straps twice as far apart,
under the 2.5% limit.

Own checks on the final top
---------------------------

=====================  =======================================================================
check                  result
=====================  =======================================================================
scan shift             passes, 16 chains of 271 to 3,542 flops, on the placed and the final top
Vt mix                 passes, SLVT 3.62% of cells
clock report           SS mean 675.9 ps, skew 135.8 ps, worst register clock-pin slew 55.8 ps
RC correlation         fails, 54.0% of nets over 20 um within 10%, 51 of 200 paths, 0.838
flat timing            crossings -86.7 ps setup at SS, top -67.2 ps, top hold -119.0 ps at SS
stage margins          fails, placement, tree and global route 43.8, 5.7 and 6.6 ps better
=====================  =======================================================================

Flat timing moved the crossing miss from the lanes' results (-101.5 ps) to the header
broadcast into the far lane, ``head_data[450]`` into ``u_lane_3``, where one top wire stage
ending at the lane's input hold buffer takes 438 ps. The later lane offset took about 80 ps
from those paths, which the top's own timing on the lane's views had shown with more room.
The stage margins are now written as 95, 35 and 30 ps from these figures (``doc/plan.rst``),
and have not been run. The top's views were written from this final database
(``make -o top-gds top-views``, build/sid_engine/views).

Top ECO on the routed top (sid_engine_eco_continue)
---------------------------------------------------

The top's ECO stage (``flow/lib/eco.tcl`` with ``flow/sid_engine/eco.tcl``) was started by hand
on the routed top of ``sid_engine_rebuild``, outside make, to learn whether further router
passes would bring the 2,884 violations down. Its extraction agreed with sign-off (-67.2 ps
setup at SS). Sizing alone left setup as it was (772 cells resized, RSZ-0062), and the hold
repair inserted 270 buffers and stopped again on the header inputs (RSZ-0064). The script
reported 1,859 nets touched and no routed wire cleared, which was not examined further.

The router in its own session then ran a full first pass over the die, as on an unrouted
block, and rerouted every region:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8762.
   [INFO DRT-0267] cpu time = 04:36:50, elapsed time = 00:30:58

It raised the count from 2,884 to 8,762 in 31 minutes, so the run was stopped during its
second pass and nothing was written. Starting the router again on a routed database is no way
to continue its passes here, since ``detailed_route`` has no option to start at a later pass.
The route stage's own pass count, or fewer violations going in, is what can bring the count
down.

Not done
--------

No router pass beyond the third and no repair on the extracted top reached a database. The hop and padding fixes of ``sid_engine_grt_hops`` and the new
margins have not been routed. Neither the lane's tree-stage clock delay for the policy table
nor ``make signoff`` from a clean checkout was run.
