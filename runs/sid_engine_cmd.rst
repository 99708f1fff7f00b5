Top rebuilt for the table-command mend
======================================

The table-command mend (commit 4877b40, ``runs/function.rst``) changes two files of the top's
RTL, ``apb_regs.sv`` and ``cfg_bridge.sv``, and no file of the lane. The routed top of
``sid_engine_signoff_flat`` was not on this machine, so no ECO was possible, and the top is
built again from synthesis. Its stages now run on 10 threads (6 before, commit b1494c9), which
is part of each stage's digest. The lane's stages stay at 8.

Lane
----

The build folder was empty. ``make lane-abstract lane-views`` (commit bd60e2e, whose lane
inputs are those signed off and of every later commit) built the lane from synthesis to its views in 80 minutes (synthesis 16:43,
detailed route 26 minutes with 23 violations, two ECO rounds, final and GDS at 18:02). Its
whole sign-off (``sid_lane_signoff_cmd``, ``make signoff-lane SIGNOFF_JOBS=4``, 25 minutes
beside the top's first stages) gave the figures of ``sid_lane_signoff_split`` to the last
digit:

.. code-block:: text

   setup_slack_ns=0.025451 hold_slack_ns=0.006097 power_mw=28.449 synth_cells=20749
   SIGNOFF PASS sid_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

``make top-views`` started at 18:10 (commit b1494c9). The stages so far, against the build of
``sid_engine_split`` (6 threads, RTL before the mend):

===========================================  ======================  ======================
figure at SS                                 ``sid_engine_split``    ``sid_engine_cmd``
===========================================  ======================  ======================
synthesis, cells                             26,194                  26,210
placement, setup worst slack                 +16.5 ps                +16.9 ps
tree, setup worst slack after repair         -114.0 ps               -51.2 ps
global route, setup worst slack, tns         -43.8 ps, -128.3 ps     -63.5 ps, -376.0 ps
global route, hold at SS and FF              -2.2 and -7.0 ps        +13.4 and -6.3 ps
global route, cells and SLVT share           52,448, 3.8%            52,043, 3.3%
detailed route passes to no violation        6, 85 minutes           8, 38 minutes
routed and extracted, setup                  -40.1 ps                -72.9 ps
routed and extracted, hold at SS and FF      -23.5 and -21.8 ps      -18.4 and -21.0 ps
first ECO round, setup worst slack, tns      -56.7 ps, -1,536.9 ps   -37.4 ps, -1,758.4 ps
first ECO round, hold at SS and FF           +18.8 and -0.5 ps       +12.3 and +4.2 ps
second ECO round, setup worst slack, tns     -9.5 ps, -47.2 ps       -12.5 ps, -12.7 ps
second ECO round, hold at SS and FF          +20.9 and -0.5 ps       +12.3 and +0.7 ps
final, setup worst slack, tns                +1.9 ps, 0.0 ps         -1.1 ps, -1.1 ps
final, hold at SS and FF                     +24.8 and +8.3 ps       +17.2 and +3.7 ps
final, cells and SLVT share                  54,985, 4.2%            54,244, 3.9%
===========================================  ======================  ======================

The worst setup path of the tree is ``u_merge.u_south.slot0_q[3]`` into ``u_lane_1``
(-51.2 ps), of global route the header input ``in_data[86]`` into ``u_ingress.spare_q[86]``
(-63.5 ps), and of the routed and extracted top ``u_merge.u_north.grant_copy_q[1]`` into
``u_merge.u_north.slot1_q[97]`` (-72.9 ps). Each stage report prints first the path group of
the set_max_delay paths, whose worst is the core reset into ``in_ready``: +21.0 ps at the tree,
-33.6 ps at global route, +80.2 ps after detailed route and +80.5 ps at the final.

The first ECO round resized 238 cells (188 to SLVT) and took the round's own setup reading
from -72.9 to +10.3 ps, padded 1,253 of the 1,435 named hold pins with 2,095 delay cells,
strengthened 22 drivers over 280 ps of slew and touched 3,841 nets. Its detailed route stopped
twice with DRT-1231 (a pin without an access point) on nets the round had not touched
(``u_ingress.spare_q[283]/SI``, then ``u_merge.u_north.grant_copy_q[16]/SE``), 23 minutes an
attempt, and the stage ran it again with those nets cleared. The third attempt reached no
violation after 7 passes, and the round ended at 20:39, 79 minutes after it started.

The final column of ``sid_engine_split`` is that of ``sid_engine_flat_eco`` (its third round
and last stage). The second round took 102 padding cells out ahead of header and spare-entry endpoints,
resized 181 cells (162 to SLVT), padded 249 of 1,436 hold pins and touched 963 nets. Its
router reached no violation in one attempt, and the round took 29 minutes. The figures of the
second round are read by the third round at its start, on the extraction of the routed
database (for ``sid_engine_split``, by the final stage).

The third round put one delay buffer ahead of each north slot gate's clock pin, resized 17
cells (14 to SLVT), padded one pin and touched 45 nets. Its router reached no violation in one
attempt, 29 minutes. The last stage (``5_6_flat``) gave 35 cells their SLVT flavour in two
passes, after 6 head registers were taken back for hold at FF. Final, GDS and views ended at
21:51, 3 hours 41 minutes after synthesis started.

The final misses setup by 1.1 ps at SS on one endpoint, the header input ``in_data[159]`` into
``head_data[159]``, which carries two hold padding cells (a BUFx2 and an HB1xp67). Hold is
met at both corners, +3.7 ps at FF at worst. The routed top is in
``runs/sid_engine_cmd_final.png`` (``flow/lib/image.tcl`` on ``6_final.odb``, reduced with
``convert -resize 940x -colors 64``).

Crossings on the placed top
---------------------------

``signoff run signoff/sid_engine.toml --only crossings -D stage=3_place`` on the placed top
first failed. The request into ``clk`` now leaves the APB side through an AND of ``req_q``
with the APB reset synchronizer's asynchronous output, so the two registers reached
``u_bridge.u_req_sync.stage[0]`` with no entry, and the command fields' qualifier, which
follows from that synchronizer, failed with them:

.. code-block:: text

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_apb.req_q (apb_pclk) to
     u_bridge.u_req_sync.stage[0] (clk), u_apb_reset.hold[1] (apb_pclk) to u_bridge.u_req_sync.stage[0] (clk)
   fail qualified/cmd_addr: cfg_addr[0] takes cmd_addr with no select, enable or clock gate ...

The synchronizer's entry now names ``u_apb.req_q`` with ``gated_by`` the reset output, and a
reset entry takes ``u_apb_reset.hold[1]`` into that synchronizer (commit 1460b8d). Crossings
then passed, 10 of 10.

Sign-off timing
---------------

``signoff run signoff/sid_engine.toml --only timing,crossings -j 8`` on the final
(``cmd_timing``, 8 minutes) passed every check it ran, 9 of 9, with the lane views of
``sid_lane_rebuild_cmd``:

.. code-block:: text

   setup/func/SS      0.000235 ns (at least 0), in_data[159] to head_data[159]$_DFF_P_/D
   hold/func/SS       0.018967 ns (at least 0), in_data[574] to head_data[574]$_DFF_P_/D
   output_setup/func/SS 0.047741 ns (at least 0), u_ingress.ready_q$_SDFF_PN0_/QN to in_ready
   port_skew/func/SS/clk 0.026146 ns (at most 0.05); 0 of 2033 port registers over
   slew/func/TT       36.466 ps (at most 60), u_apb.part_q[1]$_SDFFE_PN0P_/CLK
   figures: setup_slack_ns=0.000235 hold_slack_ns=0.008183 timed_endpoints=39138

The flow's final reads the same endpoint 1.1 ps under zero, and sign-off 0.2 ps over it. The
margin is a fraction of a picosecond.

Flat timing
-----------

``make flat-timing`` on the final levels (20 minutes):

.. code-block:: text

                     setup     setup     setup      hold      hold      hold
   corner mode       lanes  crossing       top     lanes  crossing       top
   SS     func        41.6       6.0      10.8      15.6      58.5     -12.1
   TT     func       211.4     183.1      77.2      12.4      39.1      -6.7
   FF     func           -         -         -       6.3      25.1     -12.3

Setup is met everywhere, the top's port paths included (-11.1 ps on the top before the mend).
The three negative figures are header inputs in hold (``in_data[574]`` into ``head_data[574]``
at SS, ``in_data[375]`` into ``u_ingress.spare_q[375]`` at FF). Flat timing counts their input
budgets from the mean clock arrival of every register, lanes included (644.9 ps at SS and
393.6 ps at FF), where sign-off counts from the top's own (676.9 and 413.4 ps) and passes
them. The shift mode has no negative figure.

Vt mix and don't-use cells
--------------------------

``make signoff-vt-mix`` passes (SLVT 3.87% of 54,244 cells of the top, at most 32%), and
``make check-dont-use`` passes on every netlist in the build folder.

Scan shift and clock tree
-------------------------

``make signoff-scan-top`` passes on the final (``scan_shift sid_engine_6_final: PASS, 16
chains of 270 to 3542 flops``). ``make signoff-clock-top`` reads the register tree of ``clk``
at SS at 616.8 to 707.5 ps of insertion (mean 676.9 ps, skew 90.7 ps), at FF at a mean of
413.4 ps (skew 66.1 ps), and ``apb_pclk`` at a mean of 340.0 ps at SS (skew 14.4 ps). The worst
register clock-pin slew is 42.5 ps at SS and 36.5 ps at TT.

Whole sign-off
--------------

``make signoff-top SIGNOFF_JOBS=13`` (run ``sid_engine_signoff_cmd``, commit 820f2c6, from
the project's root, so the lock was compared) ran on the final of ``sid_engine_cmd`` with the
lane's sign-off of ``sid_lane_signoff_cmd`` beside it. It passed every check, 29 of 29, in 34
minutes (DRC the last, at 2,048 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 219 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  routing      6 of 6 items passed, 1546 s
   PASS  drc          3 of 3 items passed, 2048 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sid_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS      0.000235 ns, in_data[159] to head_data[159]$_DFF_P_/D
   hold/func/SS       0.018967 ns, in_data[574] to head_data[574]$_DFF_P_/D
   hold/func/TT       0.014931 ns, in_data[375] to u_ingress.spare_q[375]$_DFF_P_/D
   hold/func/FF       0.008183 ns, in_data[375] to u_ingress.spare_q[375]$_DFF_P_/D
   drop/VDD           1.7877 % (at most 2.5), 12.5 mV at u_lane_2
   drop/VSS           2.2617 % (at most 2.5), 15.8 mV at u_lane_6
   total              247.4 mW on the run test=workload, mode func, corner TT

Against the sign-off of the top before the mend (``sid_engine_signoff_flat``):

======================================  ==============================  ==============================
figure                                  ``sid_engine_signoff_flat``     ``sid_engine_signoff_cmd``
======================================  ==============================  ==============================
setup at SS                             +0.374 ps                       +0.235 ps
hold at SS, TT and FF                   +26.1, +20.0 and +9.2 ps        +19.0, +14.9 and +8.2 ps
port skew, clock-pin slew at TT         44.0 ps, 33.0 ps                26.1 ps, 36.5 ps
IR drop, VDD and VSS                    1.79%, 2.27%                    1.79%, 2.26%
power at TT                             247.8 mW                        247.4 mW
cells, cell area                        54,985, 6,879.4 um2             54,244, 6,829.0 um2
wire length                             1,566,760 um                    1,556,279 um
======================================  ==============================  ==============================

``runs/signoff.csv`` holds the figures that the run recorded.

The project's own checks
------------------------

``scripts/steps.sh`` ran the own-check targets of ``make signoff`` on the finals of
``sid_lane_rebuild_cmd`` and ``sid_engine_cmd`` after both sign-off runs (run
``sid_engine_cmd_checks``, commit 820f2c6). Flat timing is that of the section above.

======================================  ======  ==================================================
check                                   result  figures
======================================  ======  ==================================================
scan shift, lane and top                pass    8 chains of 708 flops; 16 chains of 270 to 3,542
four-state reset simulation             pass    176 samples at each level
don't-use cells                         pass    every netlist in the build folder
Vt mix                                  pass    SLVT 0.90% in the lane, 3.87% at the top
utilization                             pass    lane 56.3% placed, band 50% to 60%
clock skew, insertion and slew          report  top 676.9 ps mean at SS, skew 90.7 ps; lane 323.5 ps, 103.4 ps
RC correlation, lane                    fail    49.2% of nets, 24 of 200 paths, wire delay 0.804
RC correlation, top                     fail    54.8% of nets, 5 of 200 paths found again, wire delay 0.582
stage margins, lane                     fail    tree and global route 61.8 and 82.2 ps below +25.5 ps
stage margins, top                      fail    placement, tree, global route 78.3, 86.4, 93.7 ps below +0.2 ps
flat timing                             fail    top header inputs in hold, -12.1, -6.7 and -12.3 ps
======================================  ======  ==================================================

The lane's figures are those of ``sid_lane_signoff`` to the last digit, since the lane rebuilt
byte for byte. At the top the RC correlation reads global route (``5_1_grt.odb``) against the
final's extraction: the capacitance median is 1.021 of extracted (5% and 95% at 0.851 and
1.635), and only 5 of the final's 200 worst setup paths exist at global route, because they
run through cells that the ECO rounds added; the wire delay of those 5 reads 40.4 ps at global
route against 69.4 ps extracted. The stage margins are judged against the sign-off WNS of
``sid_engine_signoff_cmd`` (+0.2 ps) with the margins of 95, 35 and 30 ps:

.. code-block:: text

   stage    WNS ps  margin  with it   below  result
   place      16.9    95.0    -78.1    78.3  FAIL
   cts       -51.2    35.0    -86.2    86.4  FAIL
   grt       -63.5    30.0    -93.5    93.7  FAIL

As on the top before the mend, the ECO rounds after detailed route close what placement, the
tree and global route leave, so no stage reads within 30 ps of sign-off.

Not done
--------

No release run was made: the release builds from a fresh clone in an empty folder, about
6 h 40 min on this machine, and did not fit between the start of this work and its landing.
