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
===========================================  ======================  ======================

The worst setup path at global route and after detailed route is the core reset into
``in_ready`` (``rst_n`` through the port's buffers and the AND with ``ready_q``), which
``sid_engine_split`` also had at global route (-43.8 ps) and which its ECO rounds closed. The
routed top is in ``runs/sid_engine_cmd_route.png`` (``flow/lib/image.tcl`` on
``5_2_route.odb``, reduced with ``convert -resize 940x -colors 64``).

The first ECO round resized 238 cells (188 to SLVT) and took the round's own setup reading
from -72.9 to +10.3 ps, padded 1,253 of the 1,435 named hold pins with 2,095 delay cells,
strengthened 22 drivers over 280 ps of slew and touched 3,841 nets. Its detailed route stopped
twice with DRT-1231 (a pin without an access point) on nets the round had not touched
(``u_ingress.spare_q[283]/SI``, then ``u_merge.u_north.grant_copy_q[16]/SE``), 23 minutes an
attempt, and the stage ran it again with those nets cleared.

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

Not done
--------

The remaining ECO rounds, the flat-timing stage, the final database, GDS and views, the top's
whole sign-off and the project's checks on the final levels (scan shift, flat timing, clock
report, Vt mix, RC correlation, stage margins) were not run on the mended top when this record
was written.
