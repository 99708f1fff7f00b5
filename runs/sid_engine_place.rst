sid_engine through placement
============================

The top was taken from the lane's placed database through the lane views, synthesis,
floorplan, power grid, scan swap and placement with ``make top-place``, checked with
``make top-check-floorplan`` and drawn with ``make top-image``. The top RTL is that of commit
3fad717, read from ``design.json``. The lanes are timed by views of the placed lane of the
lane's own record (RTL of commit 300d27e). Tools were Yosys 0.69 and OpenROAD 26Q2 on 8
threads. Run D below was repeated from synthesis after a change of comments only, and gave
the same placement (the DEF identical apart from its date) and the same report.

All timing here is at SS with 5% OCV derates on cells and nets, ideal clocks and placement
parasitics. The lanes' views rest on the lane's typical-only SRAM views and on a lane without
a clock tree, so every figure that crosses a lane pin is an estimate.

.. image:: sid_engine_place.png

Lane views
----------

``make lane-abstract`` writes ``build/sid_lane/abstract/sid_lane.lef`` with
``write_abstract_lef -bloat_occupied_layers`` and one Liberty view for each of SS, TT and FF,
each in an OpenROAD session that reads only that corner. The views are written from
``constraints/sid_engine/lane_views.sdc``: the lane's clock and derates, no driving cell on any
input and no uncertainty, since the top applies its own. The lane's derates, including the 10%
on its SRAMs, were taken to be inside the views. No SRAM lies on a lane port path, because every
lane port is registered. The top's 5% cell derate applies once more to the lanes'
clock-to-output arcs, which is pessimistic by about 10 ps on a 200 ps arc.

(Later finding, run ``sid_lane_views_slew``, ``runs/lane_view_margins.rst``: the views are
identical with and without the derates, since ``write_timing_model`` sets them aside. The
views carry no OCV inside the lane, the top's derate applies once to the output arcs, and the
input checks carry none.)

The LEF gives 77.22 x 154.44 um, with M1 to M6 blocked and the supply pins on M6. The same
session traces the lane's eight scan chains at 708 flops each and records them for the top's
stitching.

The first views kept the clock tree path arcs that ``write_timing_model`` derives from the
lane's unbuffered clock net (215 fF on the ``clk`` pin):

.. code-block:: text

   timing_type : max_clock_tree_path;  values("1617.72546");
   -1406.08 -1406.08 ^ u_lane_4/res_data[648] (sid_lane)

With ideal clocks at the top, OpenSTA subtracted that path from every clock-to-output arc, so
every path leaving a lane started 1.4 ns early and looked met by about 1.9 ns. Views of a stage
before the lane's tree are now written without those arcs, and the same merge path reads
211.6 ps at the lane pin and 307 ps of slack.

Synthesis
---------

The lane is a black box through its SS view. The reset synchronizers' two first stages map to
``DFFASRHQNx1``, which the top's set-up takes off the don't-use list for that purpose. Every
other flop maps to ``DFFHQNx1``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top's own cells
     - 24,498
   * - of which buffers and ties
     - 1,648
   * - flip-flops (four with an asynchronous clear)
     - 6,382
   * - clock gates
     - 12
   * - standard cell area
     - 3,452.5 um2
   * - lane, from the lane's synthesis
     - 20,818 (4 SRAMs)
   * - all, with 8 lanes
     - 191,042 (32 SRAMs)

Of the top's flops, 5,504 are the 704-bit and 640-bit registers: four row buffer slots
(2,816), the output skid register (1,408) and the input skid register (1,280). With 8 lanes the
count is 0.5% above 190,000. With 6 lanes it would be about 148,000, since the top's own logic
hardly shrinks, so ``LANES`` stays 8 with 32 SRAMs and the rate target of 2.0 steps a cycle. The
split differs from the plan, though: the lane is 5% under its 22,000 and the top's own logic
75% over its 14,000, which is still under the 28,000 of the top's limits.

Outline
-------

The outline is derived in ``flow/sid_engine/floorplan.tcl`` from the lane's LEF size, with
every height a whole number of 0.27 um rows and every width a whole number of 0.054 um sites.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - two lane rows
     - 2 x 154.44
   * - spine
     - 30.24 (112 rows)
   * - north and south result strips
     - 2 x 25.11 (93 rows each)
   * - margin for the outer rails and pins
     - 2 x 1.08
   * - die height
     - 391.50
   * - die width, 1.2 times the height
     - 469.80
   * - four lanes and three channels
     - 4 x 77.22 + 3 x 10.80 = 341.28
   * - west and east strips
     - 63.18 each

The die is 469.80 x 391.50 um, against 475 x 396 um in the plan. The lanes stand at x = 64.26,
152.28, 240.30 and 328.32 um, the north row in R0 at y = 210.87 um and the south row in MX at
y = 26.19 um, each with a 1.08 um halo under a hard placement blockage. Standard cells can
only go into the strips, the spine and the 10.8 um channels, and take 5.6% of the rows there.

Header bits stand on the west edge and result bits on the east edge, in bit order, each bus in
a band of about 200 um centred on the spine, on M4 and M6. The valid and ready pins are at the
north end of those edges. APB is on the north edge over the north-west corner, clock and reset
at its centre, and the test pins east of them, on M5 and M7.

The grid has M1 and M2 rails with M5 and M6 straps at 5.4 um in the strips, as in the lane, and
M7 straps (0.544 um at 10.8 um) over the whole core, which take the lanes' M6 pins by a macro
grid. M8 and M9 straps of 1.6 um at 21.6 um form the mesh. Vias above M6 use a cut pitch of
0.078 um (0.114 um from M8 to M9). No M5 or M6 strap crosses a lane. 4,912 taps and 2,884
endcaps stand at 25 um.

Placement
---------

Four runs decided the flow. Run A placed timing- and routability-driven. The congestion
estimate stood highest at the lanes' pin edges, which inflating cells cannot relieve, and the
loop gave up after 26 rounds and then diverged:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
        3270 |   0.5262 |  1.420749e+07 |   -0.07% |  1.23e+07 |

It was stopped after 31 minutes. The top is now placed timing-driven only, and congestion is
left to global route.

Run B had the bus pins spread over whole edges. The output skid's row choice then had to drive
1,408 mux selects along 370 um of the east edge, and ``in_ready`` and ``out_valid`` sat at
opposite ends of the die from the core reset synchronizer. Run C put the buses in bands at the
spine and the valid and ready pins at the north end. Both B and C used the first lane views, so
their paths out of the lanes were not truly timed. Run D used the corrected views and added a
second ``repair_timing`` after legalization. In run D the first repair stopped at -8.2 ps
(RSZ-0062), legalization took the row choice to -25.8 ps, and the second pass resized 13 cells
(6 up, 7 to SLVT) and removed one buffer to end at +1.0 ps.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS (ps)
     - TNS (ps)
     - cells
     - cell area (um2)
   * - A, routability-driven
     - stopped in global placement
     -
     -
     -
   * - B, full-edge pins
     - -103.1
     - -844.8
     - 30,947
     - 4,705.5
   * - C, pin bands
     - -41.1
     - -267.7
     - 30,730
     - 4,658.7
   * - D, corrected views, second repair
     - +2.6
     - 0.0
     - 30,689
     - 4,648.7

Placement takes 15 to 18 minutes, 12 of them in global placement. 30 cells are SLVT (0.1%).

Worst paths of run D
--------------------

.. list-table::
   :header-rows: 1

   * - path
     - worst endpoint
     - slack (ps)
   * - header broadcast, head register to lane ``hdr_data``
     - ``u_lane_3/hdr_data[552]``
     - +132.8
   * - dispatch valid, flow hash to lane ``hdr_valid``
     - ``u_lane_3/hdr_valid``
     - +42.6
   * - merge, lane ``res_data`` to row buffer
     - ``u_merge.u_south.slot0_q[671]``
     - +307.1
   * - row grant, lane ``res_valid`` to round robin
     - ``u_merge.u_south.last_q[2]``
     - +353.3
   * - row choice, row count to output skid
     - ``out_data[292]``
     - +9.1
   * - credits, lane ``hdr_credit`` to dispatch
     - ``u_dispatch.has_credit_q[3]``
     - +357.1
   * - counters
     - ``u_counters.high_q[177]``
     - +274.9
   * - ``in_ready``, synchronizer to pin
     - ``in_ready``
     - +12.5
   * - lane scan chain to ``scan_out``
     - ``scan_out[3]``
     - +2.6

The functional SDC gives the same setup figures. The narrow ones are the row choice, whose
select is formed from both rows' counts and fans out to 1,408 muxes, and ``in_ready``, which
has 320 ps for the synchronizer's clock-to-output, the test bypass mux and 235 um of wire. Two
RTL changes would give both room: a registered row choice in the east strip, taken a cycle
ahead from the rows' head-valid flags (the latency budget has one spare cycle), and an
asynchronous-assert stage of its own at each of the west and east edges, so that ``in_ready``
and ``out_valid`` are forced low by a local flop.

Checks
------

The flow stops on each of these, and each was seen to stop it or was provoked in a scratch
session:

* ``check_setup`` after stitching finds an unconstrained endpoint, loop, missing port delay or
  unclocked register. At the floorplan it leaves out unconstrained endpoints, because the open
  SI pins count as such until the chains are stitched (6,378 of them stopped the first
  floorplan run).
* A constraint in the SDC matches nothing (``read_sdc`` is read with its warnings captured).
* A lane lies outside the core, off the site and row grid, unfixed, or inside another lane's
  halo (the first floorplan run stopped on unfixed lanes), and ``check_placement`` fails.
* A supply pin is unconnected after ``global_connect``, which runs again after the scan swap,
  the ties and placement (a buffer added without it was caught).

``make top-check-floorplan`` passed: 1,467 ports on their sides and layers, eight lanes in R0
and MX with their input edges toward the spine and clear halos, and 16 chains traced. The top's
clk flops go at the head of chains 4 to 14, which carry four lane chains each, so every chain
holds 3,387 to 3,540 flops. Chain 15 holds the 271 ``apb_pclk`` flops.

Not done or not met
-------------------

* Hold is not repaired: -104.1 ps at SS and -126.3 ps at FF, mostly on ``apb_pclk`` SI pins
  against its 150 ps hold uncertainty.
* No clock tree, so the lanes' insertion delay and the top's clocking of the lane pins are not
  in these figures.
* In the shift SDC 12,323 endpoints read as unconstrained, because OpenSTA passes no clock
  edge through an ICG whose SE is held at 1. The flow's own SDC, with ``scan_en`` free, is
  clean.
* The direct path from ``rst_n`` through the synchronizer's clear to ``in_ready`` is timed only
  through the test bypass, since OpenSTA leaves preset and clear arcs off by default.
* Global route, IR drop and DRC were not run.

Rerun on the changed lane
-------------------------

The lane was placed again after its table arbitration change, and the flow now stops on open
supply pins at both levels, so the lane's database has every supply pin on its net. The top
was rebuilt from new lane views (set-up and flow of commit e657653), with the asynchronous-clear
flop allowed by the technology set-up itself rather than by the top's own setup file.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack at SS, placed, margin 0
     - +2.6 ps
     - +1.3 ps
   * - cells, placed
     - 30,689
     - 30,684
   * - SLVT cells
     - 30
     - 19
   * - hold at FF, not repaired
     - -126.2 ps
     - -126.3 ps

``make top-check-floorplan`` passes on the new database, and ``signoff run
signoff/sid_engine.toml --early build/sid_engine/3_place.odb`` gives SIGNOFF PARTIAL, with
lock, placement (taps), constrained, exceptions and sdc passing in both modes:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 91 s
           note: timed by set_max_delay alone, with no port budget: apb_presetn, rst_n
   PASS  exceptions   3 of 3 items passed, 91 s
   PASS  sdc          21 of 21 items passed, 94 s
