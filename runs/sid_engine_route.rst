sid_engine through routing and sign-off
=======================================

The top was rebuilt from floorplan on the views of the lane after global route with
``make top-grt LANE_VIEW_TARGET=``, then routed with ``make top-route``, ``top-eco``,
``top-final`` and ``top-gds`` (RTL of commit b5b645f, OpenROAD 26Q2, 6 threads a stage).
Every figure that crosses a lane pin rests on the lane's views, and through them on the
typical-only SRAM views, so it is an estimate.

Merge datapath
--------------

On the first floorplan with keepouts, global route ended at -484.9 ps. The worst path ran
from the north row's ``count_q`` through the choice between the rows to ``out_data[543]``,
and its cells stood in the north strip, in the spine band, in the south strip and in a
channel before the path reached the east strip. One wire of it took 460.8 ps. The 704 output
selects had been placed between the row buffers at the strip ends and the output skid, some
of them in the channels halfway up the south row, so their nets crossed the lanes, where the
top has no horizontal layer. Global route reported those as overflows on edges of capacity 0:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:net15762
       comment: capacity:0 usage:1 overflow:1
       bbox = (258.7800, 98.6100) - (275.8800, 99.1800)

The merge datapath is now placed in bit slices before global placement
(``flow/sid_engine/datapath.tcl``). Each slice holds ``out_data[i]``, ``spare_q[i]`` and the
four row buffer registers of bit i in the row of the ``out_data[i]`` pin, even bits in one
column and odd bits 10.8 um further west. The 4,224 registers are fixed during global
placement only. A run that also kept the channels closed to cells after global placement
failed in legalization, since 44 repeaters on nets over the lanes found no legal site within
100 rows (DPL-0036), so the channels stay open to repeaters.

Result strips
-------------

With the slices, the tree stage improved from -86.0 ps setup and -199.8 ps hold at FF to
-79.5 ps and -5.2 ps, but global route left 5,245 overflows after ten rounds, nearly all of
them horizontal in the two result strips over the two east columns:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2643928        729548           27.59%            10 /  0 / 2296
   M4             3252809        714459           21.96%             6 /  0 / 1923
   M6             2201264        363862           16.53%             4 /  0 / 616
   Total         17118459       2910521           17.00%            20 / 14 / 5245

Each strip carries its row's 704 merge wires, and over the east columns also the result
wires of the lanes that join the chain there. At 25.11 um a strip has about 1,400 horizontal
tracks after the M2 adjustment. The strips are now 40.50 um, the top 513.00 x 422.28 um. The
width is the value nearest 1.2 times the height at which the centred bump grid covers the
M9 straps of both rails. At 469.80 um plus the strips' growth, all 99 VSS pads missed their
straps (``bump_sources: 99 pads cover no strap of their rail``).

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - tree, setup and hold at FF
     - global route overflow
     - global route, setup and hold at FF
   * - keepouts, 25.11 um strips (commit 7bbae66)
     - -33.6 ps
     - -86.0 ps, -199.8 ps
     - 1,451
     - -484.9 ps, -192.8 ps
   * - bit slices, 25.11 um strips (commit 2732cd8)
     - -38.1 ps
     - -79.5 ps, -5.2 ps
     - 5,245
     - -415.0 ps, -15.3 ps
   * - bit slices, 40.50 um strips (commit 4db2bd9)
     - +2.1 ps
     - -65.1 ps, -51.2 ps
     - 0
     - -225.7 ps, -67.5 ps

Detailed route
--------------

Pin access found every lane pin on the aligned floorplan (no DRT-0073). The router's first
pass on 6 threads took 55 minutes and left 25,642 violations, most of them on M2 to M4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing        3    543      0    958      0   1221      0     41      0     46
   Short                0   1878    103    786     19   1943     51    394     38    490
   eolKeepOut           0   6315      0   1029      0   1714      0    176      0    103

Its second pass was 40% through after 23 minutes, so the run was stopped. The routing
stages of the top now run on 10 threads and the router stops after its second pass
(``route(end_iteration)`` 1), which took the first pass to 31 minutes.

The two passes on 10 threads took 78 minutes and left 7,206 violations (eolKeepOut 3,426,
Short 1,345, Metal Spacing 1,018). Counted by position, 5,038 of them lie in the two
result strips between x 200 and 450 um and 1,627 in the band from y 200 to 250 um around the spine, so the strips, free of
overflow at global route, are still too dense for the router over the east columns.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7206.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0    656     35    233      4    374      2     28      1     12
   eolKeepOut           0   2065      0    474      0    775      0     88      0     24


Final database and checks
-------------------------

``make top-gds`` wrote the final database from the router's and merged the lanes' GDS.
On the flow SDC and the views of the lane after global route, the final top reads -349.9 ps
setup at SS and -74.0 ps hold at FF. The whole sign-off run has not yet been made on it. A
partial run (``--only slack,clocks,electrical,routing,placement``, into
build/signoff/sid_engine_partial) on the final lane views gave:

.. code-block:: text

   fail setup/func/SS: -0.34974 ns, u_merge.u_south.grant_q[1]$_SDFF_PN0_/QN to
        u_merge.u_south.slot0_q[70]$_DFF_P_/D; 2562 of 18612 endpoints miss
   fail hold/func/FF: -0.071574 ns, cmd_addr[6]$_DFF_P_/QN to u_apb.rdata_q[28]$_SDFF_PN0_/SI;
        1417 of 18525 endpoints miss
   fail slew/func/SS: 1027 pins over; worst wire30046/A 0.5285 ns (at most 0.32)
   placement: 4 of 5 items passed, the fifth only the pending row, which is removed

Its clocks and routing groups had not finished when these records were written.

Flat timing (``make flat-timing``, both final netlists and extractions, one sta session a
corner and mode):

.. code-block:: text

                     setup     setup     setup      hold      hold      hold
   corner mode       lanes  crossing       top     lanes  crossing       top
   SS     func        29.6    -254.2    -349.7      15.1     -20.5     -45.5
   TT     func       171.0     -21.6    -129.6      13.3     -50.0     -48.6
   FF     func           -         -         -       5.3     -65.4     -71.6

Inside the lanes flat timing agrees with the lane alone (hold +5.3 ps at FF against +5.2 ps).
Scan shift passes on all 16 chains of the final top (Verilator, two seeds). The clock report
at SS gives a register mean of 592.9 ps and a skew of 152.8 ps, with the lanes' clk pins 187
to 247 ps before the register mean, where the lane's insertion is 325 ps, and 158.8 ps of
slew at ``u_merge.u_north.grant_old_q[0]``.

The worst setup path runs from a grant register to a row buffer register, whose gated
clock arrives 111 ps before the grant register's, and the hold misses sit on the input
ports and the APB scan paths. Next: the gated branches balanced against the register tree,
the top's ECO stage with timing repair on its extraction, and more room or fewer wires in
the result strips over the east columns.

Whole sign-off run
------------------

The whole run on the final top of commit 918212a (``signoff run signoff/sid_engine.toml -j 10
--record``, into build/signoff/sid_engine_run) took 2 hours 22 minutes, of which DRC took 2
hours 16 minutes on 562 of the die's 2,808 windows. It wrote the top's 19 main figures to
runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL sid_engine (not signed off): 8 passed; failed: gatesim, grid, antenna, corners,
     parasitics, sdc, constrained, exceptions, record; open: equiv, rtl, structure, crossings,
     macros, routing, power, ir, drc, lvs, slack, clocks, electrical, levels

The nine failed checks fail only on their pending rows, which are removed. The open items:

.. code-block:: text

   slack       setup/func/SS -349.7 ps, grant_q[1] to u_merge.u_south.slot0_q[70], 2,562 of 18,612
               setup/func/TT -129.6 ps (232 endpoints), setup/func/FF -14.3 ps (2)
               output_setup/func/SS -178.6 ps, u_lane_6/scan_out[1] to scan_out[4] (15 of 756)
               hold/func/SS -85.1 ps, in_data[51] to u_ingress.spare_q[51] (834 of 18,525)
               hold/func/FF -71.6 ps, cmd_addr[6] to u_apb.rdata_q[28]/SI (1,417)
   electrical  slew/func/SS 1,027 pins over 320 ps, worst wire30046/A 528.5 ps; TT 645, FF 639
   clocks      port_skew/func/SS 83.4 ps (at most 50), head_valid_q at 514.5 ps, mean 597.9 ps,
               398 of 2,006 port registers over; TT 69.6 ps and FF 60.1 ps (4 each)
               slew/func/TT 154.9 ps at u_merge.u_north.grant_old_q[0]/CLK, 11 of 6,382 pins over 60 ps
   routing     7,083 violations by the router's checker (Lef58EolKeepOut M2 2,065, M3 474, ...)
   drc         11,079 judged markers and 329,406 in rules that stock blocks break too
   lvs, drc    gds/cells: u_lane_4 to u_lane_7 not at their places in the GDS
   macros      lef/sid_lane: 10 differences from the LEF that the layout was made with
   structure   16 [[allow]] constant_output names that match no finding (out_data[683], ...)
   crossings   412 crossings with no [[crossing]] entry
   equiv       11 of 5,880 lane inputs differ from the synthesised netlist: u_lane_0 and u_lane_1 scan_in
   rtl         19 of 5,880 lane inputs differ from the RTL: every lane's rst_n and the same scan_in
   power, ir   error: power.macro_mw names fakeram_256x64, which is no macro of the top's layout
   levels      sid_lane: the lane's own run says FAIL (its routing item is open)

Causes, as read from the reports and the netlist:

* gds/cells and most of the DRC markers: the GDS stream named the lane's LEF by a relative path,
  which the DEF reader looks for in the DEF's folder. It did not find it, and placed the four
  flipped lanes (FS) from an empty cell, one lane height too low, over the top's cells below
  y 41.58 um (the markers lie at x 406 to 414 um, y 37 to 41 um). ``flow/lib/gds.py`` now makes
  every path absolute and fails on a missing one; the regenerated GDS has the lanes at their
  places (m0 at y 196.02 um).
* macros: the top is built on the lane's views after global route (``LANE_VIEW_STAGE`` 5_1_grt),
  whose obstructions span x 1.08 to 76.14 um. The final lane's span x 0.607 to 77.207 um, so
  the top's wires may come up to 0.47 um nearer the lane edges than the final lane allows. The
  next build of the top takes the final lane's views.
* structure and crossings: the reserved result bits are tied low inside the lane, so the top
  does not see them as constant, and the lane's views give those pins no clock arc, so the
  crossing search takes them as asynchronous. The top's [[allow]] entry is removed and a
  static [[crossing]] names those pins; the APB handshake, the resets and the command and
  completion fields get their [[crossing]] entries.
* power and ir: the generated power file listed the lane's SRAMs, which the top does not
  place. ``scripts/bump_sources.py`` now lists only SRAMs placed at its level, so each lane
  counts with its own run's power.
* equiv: scan stitching by placement rewires some lane scan inputs. [[inserted]] now holds
  the lanes' ``scan_in`` pins at 0 beside ``scan_en``, since with ``scan_en`` at 0 a lane
  reads nothing from them.
* rtl: with the lanes' scan inputs held at 0 as well, rtl passes, the lanes' ``rst_n``
  included (``--only rtl``, into build/signoff/sid_engine_fix_rtl, 163 s). In the netlist,
  synthesis merged the eight per-lane reset flops (``lane_rst_n``) with ``wake_q[0]``, whose
  next state is the same (``core_rst_n``), so all lanes hang on one flop, where the RTL asks
  for one flop per lane at its input edge. That is left for the next synthesis of the top.
* slack, setup: on the worst path the grant register drives 222 loads through one BUFx24
  whose farthest load is 248 ps away, then a long wire to the bit slice; its launch clock
  arrives at 634 ps and the capture clock at 542 ps (SS).
* clocks: the top's tree balances the gated branches coarsely, so the port registers spread
  by 83 ps. Mean arrivals by clock gate at SS on the final extraction (the clock report's
  arrival procedure, run once by hand, not by ``make clock-report``): the merge groups at 567
  to 605 ps, the ingress and bridge groups at 632 to 657 ps, the ungated registers at 565 ps.

ECO round on the routed top
---------------------------

``make top-eco`` (commit 3ba0a16, ``flow/sid_engine/eco.tcl``) ran one round on the
extracted router database: repair_design, setup repair, hold repair with a 5 ps margin, then
three router passes on 10 threads (1 hour 54 minutes for the router, on a machine shared
with the whole sign-off run).

.. code-block:: text

   repair_design: 1,453 slew violations, 281 cells resized, 1,050 buffers in 1,263 nets
   repair_timing -setup: 1,425 endpoints, WNS -238.8 to -61.3 ps (the resizer's own figures)
   repair_timing -hold: 1,475 endpoints, 940 hold buffers, WNS -74.0 to -32.0 ps
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   router: 48,432 violations after the first pass, 7,927 after the second, 6,920 after the third

The resizer had no parasitics for the nets that it changed and judged them on wire load
models. Extracted at the final stage (flow SDC, the lane's views after global route), the
round read -502.4 ps setup at SS, on the path from ``head_data[319]`` to ``u_lane_3``, whose
last buffer drives 2,880 ps of slew into the lane pin, and 1,008.6 ps of slew at
``place25164/A``; hold read -28.1 ps at SS and -30.0 ps at FF. Setup and slew are worse than
on the router's database (-349.9 ps, 528.5 ps), so the final database stays the router's and
this round is not in its path. The next round keeps the extraction for the nets it does not
touch and gives the changed ones an estimate before it repairs.

With these changes and the regenerated GDS, the checks were run again on the same final
database (``--only``, so no sign-off; build/signoff/sid_engine_fix, sid_engine_fix_equiv and
sid_engine_fix_rtl):

.. code-block:: text

   structure, crossings, equiv, rtl, power   pass (each fails only on its pending row, removed)
   power        244.2 mW, each lane counted with the 28.47 mW of its own run (an estimate)
   lvs          gds/cells passes; 389 shorts, VDD to VSS among them, where the router left
                its shorts (1,345 Short markers at the end of detailed route)
   ir           VDD passes; VSS 4.383% (at most 2.5%), 30.7 mV at wire30270 (299.0, 381.8 um),
                on the north edge of the north lanes

The static drop on VSS sits where the north lanes' top edge meets the north result strip.
Its cause was not traced; VSS has 108 bumps against VDD's 120 on this die.

Stage margins and RC correlation of the top
-------------------------------------------

``make stage-margins-top`` against the whole run's -349.7 ps:

.. code-block:: text

   stage    WNS ps  margin  with it   below  result
   place       2.1     0.0      2.1  -351.8  FAIL
   cts       -65.1     0.0    -65.1  -284.6  FAIL
   grt      -225.7     0.0   -225.7  -124.0  FAIL

``make rc-correlation-top TOP_RC_LAYERS=`` (global route on the platform's RC, which the top's
flow uses, against the final extraction):

.. code-block:: text

   capacitance, global route over extracted: median 0.907, 5% 0.743, 95% 1.503
   capacitance within 10%: 4961 nets, 31.3% of those over 20 um (at least 90%)
   worst setup paths at SS: 200, found again 200 (100.0%)
   wire delay within 10%: 0 paths; summed 78,574.6 ps extracted, 58,150.0 ps at global route (0.740)

Global route sees about three quarters of the wire delay on the worst paths, which is most of
why the stages read better than sign-off. A fitted layer RC for the top (``make layer-rc-top``)
was not made.

Second whole sign-off run
-------------------------

The same final database (its odb hash equal to the first run's), the regenerated GDS and
the corrected configuration of commit f38fa8a were run whole again (``signoff run
signoff/sid_engine.toml -j 13 --record``, into build/signoff/sid_engine_run2, 1 hour 58
minutes):

.. code-block:: text

   SIGNOFF OPEN sid_engine (not signed off): 20 passed; open: macros, routing, ir, drc, lvs,
     slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   drc    1,208 judged markers in 448 of 2,236 windows, 228,511 in rules that stock blocks break too
          M4.S.1 392, M4.AUX.3 327, M4.S.2 280, V4.S.1-2-3 123, M5.S.2 32, V5 15, V3 12, M6 12
   ir     drop/VDD 1.7864% (12.5 mV at u_lane_2), drop/VSS 4.383% (30.7 mV at wire30270)
   lvs    389 shorts; levels: the lane's run build/signoff/sid_lane_record says FAIL

Slack, clocks, electrical and routing read as in the first run. The DRC markers fell from
11,079 to 1,208 with the lanes in place; they lie on the spine band (y 206 to 215 um) and along
the lanes' south edges (y 38 to 40 um). The VSS drop over the limit is confined to 204 cells
in the three rows that touch a lane's halo (y 40.50, 225.18 and 381.78 um), read from the
drop map of build/signoff/sid_engine_fix/ir/VSS.voltage.csv; the grid's vias there were not
inspected. The record check is not applicable to a run that writes the record, and
runs/signoff.csv gained the top's power (244.2 mW).

Merge chain, first build (run ``sid_engine_place_chain``)
---------------------------------------------------------

The top was built again to its tree on the merge chain of commit 7bf5dfb, the datapath
placement and scan tails of commit 93f5c64 and the fitted top RC, on views of the lane's
previous final database (the lane itself was being rebuilt). Synthesis, floorplan and
placement took 18 min 32 s.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sid_engine_grt_strips``
     - ``sid_engine_place_chain``
   * - cells placed
     - 36,160 after the tree
     - 34,773
   * - setup at SS, placed, no margin
     - +2.1 ps
     - +1.8 ps (the row select ``count_q`` to ``out_data``)
   * - the chain into the row buffers, placed
     - -349.7 ps at sign-off (``grant_q[1]`` to ``slot0_q[70]``)
     - +336.5 ps (``grant_copy_q[10]`` to ``slot0_q[666]``)
   * - ``scan_out``, placed
     - -178.6 ps at sign-off (``scan_out[4]``)
     - +264.4 ps (``scan_out[12]``)
   * - tree stage, setup and hold at FF after repair
     - -65.1 ps, -51.2 ps
     - -161.9 ps (TNS -84.1 ns), -59.5 ps
   * - global route overflow
     - 0
     - 3,380

The chain fits its budget with a third of the cycle to spare, so no register stage is
added to the merge. The tree did not hold: the builder balanced the lanes' early clock pins
by 20 delay buffers ahead of the top's ungated registers, which put ``count_q`` at 1,046.7 ps
while the output register, under ``u_merge.u_head_gate``, stood at 831.4 ps, and the row
select lost 215 ps to skew:

.. code-block:: text

   1046.7 ^ u_merge.u_north.count_q[0]$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_SL)
   1831.4 ^ out_data[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)   (1,000 ps later edge)
   -160.0   slack (VIOLATED)

All 3,375 overflows of the global route lie over ``u_lane_7`` (x 350 to 425 um), on edges
of capacity 0, where the top has no horizontal layer. Their nets are ``u_merge.incoming``,
the choice between the rows: the placer put the low bits' AO21 in the channel west of the
lane (x 347 to 348 um), halfway between the row buffers and the slices, and their wires ran
across the lane to the output registers at x 505 um. The choice now stands in each bit's
slice beside its output and spare registers (``flow/sid_engine/datapath.tcl``).

The repair on the global route was stopped after 10 minutes in its first pass over 50,527
nets. A stack sample, taken three times, found it each time in the same place: every
repeater that ``repair_design`` inserts asks for its wire parasitics, which updates the dirty
routes, and the global router then collects the nets near each congested edge:

.. code-block:: text

   #0 grt::FastRouteCore::findNetsNearPosition
   #1 grt::FastRouteCore::getCongestionNets
   #2 grt::GlobalRouter::updateDirtyRoutes
   #3 est::EstimateParasitics::ensureWireParasitic
   #4 rsz::Resizer::resizeToTargetSlew
   #5 rsz::RepairDesign::makeRepeater

So the repair's time grows with the overflow that global route leaves, and the repair at
global route needs a route without overflow, which the slices above are for.

Balanced tree, first build (run ``sid_engine_tree``)
----------------------------------------------------

The second build on the merge chain (commit 7170854, the row choice in the slices) ran with
the tree finishing script ``flow/sid_engine/tree.tcl`` as it then stood, which bounds every
clock wire, gives registers that shared a net with clock buffers a leaf of their own, moves
late subtrees up the tree and delays early ones. Placement took 11 minutes and read +1.2 ps.
The script brought 117 groups of registers (each gate's, each ungated leaf's and each lane's
clk pin against the lanes' own offset) to within -11.1 and +17.2 ps of 862.3 ps at SS, with
three leaf buffers and 110 delay buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sid_engine_place_chain``
     - ``sid_engine_tree``
   * - tree stage before repair, setup at SS
     - not kept (the report was overwritten)
     - -224.2 ps (``scan_in[0]`` to ``u_lane_0``)
   * - tree stage after repair, setup at SS
     - -161.9 ps, TNS -84.1 ns
     - -149.0 ps, TNS -11.7 ns
   * - tree stage after repair, hold at SS and FF
     - -37.6 ps, -59.5 ps
     - -98.2 ps, -74.6 ps (header inputs into ``u_ingress.spare_q``)
   * - global route overflow
     - 3,380 (over ``u_lane_7``)
     - 1,880 (over ``u_lane_0``)

The setup misses left after the tree were the functional paths from ``scan_in[0..3]``,
wired straight to ``u_lane_0``'s chains (chains 0 to 3 had no top flop at their head), the
row select from ``count_q`` to ``out_data`` (-88.1 ps), and ``rst_n``'s test-mode bypass into
``u_core_reset.retime[0]`` (-106.9 ps), whose bound did not carry the 862 ps register arrival
that its input delay counts from. The 1,880 overflows are fourteen nets of the header
broadcast, each about 134 global-route cells long across ``u_lane_0``: their inverters
(``_30889_`` driving ``head_data[638]``, and the like) stood in the channel at x 163.8 um and
y 295 to 301 um, driven from the input skid at x 52 um. Global placement had left them over
the lane, and they were legalized into the channel after the keep-outs were released. The
repair on the global route was again stopped in its first pass. The next build takes the
fixes of commit f9d4d87 for all three.

Clock tree finishing (runs on the placed top of ``sid_engine_grt_strips``)
--------------------------------------------------------------------------

The tree was examined on the placed top of the strips run, before the merge chain, with the
fitted layer RC and the tree stage alone (4 threads). Four causes were found in the tree
itself. The 460 ungated registers formed one H-tree of three levels whose leaf regions, about
100 x 190 um, covered both the spine and a result strip, so leaf branches ran 170 to 214 um over
the lanes and some registers hung straight on them (``grant_old_q[0]`` at 236 ps of slew). The
wire from the ``clk`` port to the root buffer ran 212 um unbuffered (339 ps of slew, 498 ps on
``apb_pclk``). The builder clustered the eight lanes and ten clock gates as macros up to four to
a leaf and 309 um across (174 to 189 ps at the lanes' clk pins). And each gated subtree was
balanced by its mean only. The gates themselves stood within 1 to 7 um of their sinks' centre,
so none was cloned. Smaller sink clusters, a buffer distance of 50 um, more clustering levels
and a lower characterization slew did not deepen the register tree.

``flow/sid_engine/clock.tcl`` now lets at most two lanes or gates share a leaf and repeats the
root wire before the builder balances latencies, and ``flow/sid_engine/tree.tcl`` bounds every
clock wire to 60 um with LVT repeaters, gives registers that shared a net with clock buffers a
leaf of their own, and delays each group (one gate's registers, one ungated leaf's, or one lane)
to the latest at SS, keeping the lanes' offset from the registers. Measured with the settings of
``scripts/clock_report.tcl`` (func constraints, estimated parasitics):

.. list-table::
   :header-rows: 1

   * - figure at the tree stage
     - before
     - after
   * - clk skew at SS and TT
     - 122.7 ps, 106.5 ps
     - 40.7 ps, 32.4 ps
   * - port-register skew at SS
     - 58.3 ps (3 of 2,007 over 50)
     - 23.5 ps (none over)
   * - worst register clock-pin slew at SS and TT
     - 238.4 ps, 232.7 ps
     - 44.9 ps, 41.1 ps
   * - mean register insertion at SS
     - 583 ps
     - 701 ps
   * - lane clk pins from the register mean at SS
     - -208 to -248 ps
     - -226 to -249 ps
   * - setup and hold at FF after the stage's repair
     - -133.1 ps, -53.5 ps
     - -118.9 ps, -49.8 ps
   * - hold buffers added
     - 2,327
     - 98

The insertion rises by about 87 ps, since every group waits for the repeated strip branches, and
the header inputs' hold loses about a tenth of that to derate. After the stage's own repair and
legalization ``u_lane_4`` drifted 20 ps from the other lanes. The builder places each lane's clk
pin early by the lane's latest clock path (259 ps at SS), while the lane's registers sit nearer
198 ps. None of this has been routed or extracted yet. The build ``sid_engine_tree`` ran an
earlier version of the script that also moved late subtrees up the tree; that step gained about
20 ps, did not settle from run to run, and was dropped.

Chain heads, keep-outs and the fitted RC (runs ``sid_engine_heads`` and ``sid_engine_slices``)
---------------------------------------------------------------------------------------------

``sid_engine_heads`` (commit f9d4d87) took every top chain's head and tail beside its scan
ports, the legalization before the keep-outs go, the reset bounds that carry the register
arrival, the robust top RC and the finished tree. Its global route left 143 overflows, down
from 1,880, so the cells legalized beside the lanes were the cause. But placement read
-46.7 ps (TNS -1.7 ns) with 1,217 SLVT cells after 27 minutes, on the row select from
``u_merge.u_north.count_q[0]`` through the row read mux over ``u_lane_3`` and three buffers of
wire (340 ps) to the choice in the slice:

.. code-block:: text

    576.0 v place22526/Y (BUFx12f_ASAP7_75t_SL)      select fan-out
    624.8 v _24561_/Y (OA211x2_ASAP7_75t_SL)         row read mux over u_lane_3
    862.7 v place20032/Y (BUFx12f_ASAP7_75t_SL)      wire to the east edge
    993.1 v out_data[10]$_DFFE_PP_/D                 -46.7 ps

The same placement with the row buffers in the bit slices (``sid_engine_slices``, built in a
worktree of its own from the same floorplan) read +3.1 ps with 31 SLVT cells in 9 minutes, the
chain into the row buffers at +48.4 ps and +72.4 ps for the two rows and ``out_data`` at
+4.8 ps. The row buffers therefore stand in the slices.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sid_engine_heads``
     - ``sid_engine_slices``
   * - placed setup at SS
     - -46.7 ps
     - +3.1 ps
   * - SLVT cells placed
     - 1,217
     - 31
   * - tree stage after repair, setup and hold at FF
     - -120.6 ps (TNS -56.1 ns), -56.4 ps
     - see below
   * - global route overflow
     - 143
     - see below

At the heads build's global route the setup read -243.4 ps before repair, and the repair was
stopped again in its first pass over 50,889 nets after 12 minutes. Two stack samples found it in
``grt::FastRouteCore::findNetsNearPosition`` under ``getCongestionNets``, as before, so even 143
overflows keep the repair's incremental route asking for the nets near every congested edge at
each repeater. The global route now runs 30 rounds, so that the repair starts from a route
without overflow.

Row buffers in the slices, to global route (run ``sid_engine_slices``)
----------------------------------------------------------------------

The slices build (the datapath of commit feea9f0, in a worktree of its own on the old final lane's
views) went on through the tree and global route with 30 rounds. The tree script added 6 leaf
buffers and 379 delay buffers. Global route reached no overflow after 12 extra rounds
(6 min 57 s), and the repair on it then ran as it should: ``repair_design`` finished in under
three minutes, with 225 slew violations repaired by 41 resized cells and 183 buffers, which
confirms that the stalls before came from the overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS
     - hold at FF
   * - placement
     - +3.1 ps
     - -103.7 ps (no tree)
     - -126.2 ps (no tree)
   * - tree, before repair
     - -163.4 ps
     - -144.5 ps
     - -157.8 ps
   * - tree, after repair
     - -108.9 ps (TNS -33.4 ns)
     - -110.7 ps
     - -68.3 ps
   * - global route, before repair
     - -166.0 ps (TNS -137.7 ns)
     - -129.2 ps
     - -76.7 ps

The worst setup paths after the tree are ``in_valid`` into the input skid (-108.9 ps) and the
header into ``u_lane_3`` (-79.0 ps), and the worst hold paths are the header inputs into
``u_ingress.spare_q``, which the tree stage's hold repair left at -110.7 ps:

.. code-block:: text

    942.2  clock network delay (propagated)     reference register, early
    987.1  u_ingress.spare_q[93]$_DFF_P_/D      data arrival
   1087.3  clock network delay (propagated)     capture register, late
   -110.7  slack (VIOLATED)

The registers now sit about 1 ns down the tree, so the 5% derate on each side of a port path
alone costs about 100 ps against the reference register. The insertion is set by the lanes,
whose clk pins must lead the registers by the lane's insertion delay, and by the delays that
bring every group up to the latest. Lowering it, for example by feeding the lanes from a
separate early branch so that the top's registers need not wait, is the next step for the
tree.

``runs/sid_engine_place.png`` is the placement of this build (``make top-image``): the bit
slices with both rows' buffers stand in the column at the east edge, the chain's stages and
grant copies along each lane's output edge, and the input skid at the west edge.

The setup repair that follows on the global route then stopped the stage at its first move:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (4, 496) usage=65535 limit=3300

A usage of 65,535 on an edge whose limit is 3,300 is a count that went below zero in the
incremental router, at the west edge (gcell x 4, about 283 um up) where the header pins and
their input buffers stand. So on this OpenROAD the repair of slew and capacitance runs on the
global route once it has no overflow, while ``repair_timing`` on the incremental global route
does not get through. The stage was not rerun. Judging the setup and hold repair of this stage
on placement parasitics with the fitted RC, and routing its changed nets incrementally
afterwards, is the next attempt.

A second attempt on the same tree, in the worktree only, judged the timing repairs of the stage
on placement parasitics with the fitted RC (``estimate_parasitics -placement`` after
``repair_design``, the incremental route still open). Global route again left no overflow
(8 min 5 s), the setup repair started from -122.0 ps on 1,842 endpoints, and the stage stopped
at the repair's first move:

.. code-block:: text

   [ERROR GRT-0013] Net net39478 is not present in FastRouteCore structures when trying to merge with net net38472

So the incremental global route does not take the nets that the setup repair merges when it
removes a buffer. The change was not kept. Closing the incremental route after
``repair_design``, repairing timing on placement parasitics, and routing the whole top again
(about 8 minutes), or repairing without buffer removal, are the ways left to try.

Global route repair without buffer removal (sid_engine_grt_noremoval)
----------------------------------------------------------------------

Both stops came from the setup repair's first move, which removes buffers and merges their
nets, and the incremental router then lost count of the merged nets' edges. The setup repair
of the top's global route stage now runs with ``-skip_buffer_removal`` (sizing, Vt swap,
buffering, pin swap and cloning are kept). On the slices build's tree the stage ran to its
end in 33 minutes: global route 6 min 39 s with no overflow after 12 extra rounds, slew
repair on 225 pins, setup repair and hold repair on the incremental route, and the final
incremental route.

.. code-block:: text

   [INFO RSZ-0045] Inserted 69 buffers, 3 to split loads.
   [INFO RSZ-0051] Resized 2246 instances: 619 up, 0 up match, 0 down, 1627 VT
   [INFO RSZ-0049] Cloned 63 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.

=========================  ===============  ============
figure at SS               before repair    after repair
=========================  ===============  ============
setup worst slack          -166.0 ps        -117.4 ps
setup total slack          -137,727.8 ps    -31,545.8 ps
hold worst slack           -129.2 ps        -107.2 ps
hold worst slack at FF     -76.7 ps         -61.2 ps
SLVT cells                 683              2,120
=========================  ===============  ============

The worst setup and hold endpoints are the same kind of path, the header inputs into the
input skid (``u_ingress.spare_valid_q`` for setup, ``u_ingress.spare_q[42]`` for hold), so
the hold repair found no room and inserted only five buffers. Both come from the derate on
about 1 ns of clock insertion on each side of the port path, and neither repair can close
them. The tree's insertion is the cause to remove.

Routing on the early-lane tree (sid_engine_route_early)
-------------------------------------------------------

The global route stage on the early-lane tree (``runs/sid_engine_cts.rst``) ran in 9 min 8 s of
global route with no overflow, repaired slew on 195 pins, and ended the setup repair at
-87.6 ps with 5 endpoints left, and the hold repair with 720 buffers:

.. code-block:: text

   setup worst slack -87.7 ps, tns -20098.6 ps at SS
   hold worst slack 7.2 ps, tns 0.0 ps at SS
   hold worst slack -5.6 ps, tns -96.8 ps at FF

The worst setup path runs from ``in_valid`` into ``u_ingress.spare_valid_q``. The pin stands
at the west edge at y 410.8 um, and the input skid's control flops sit at x 72.5 um, y 206.3
um, so the input crosses about 276 um of wire (three repeaters, one of them 106.7 ps) before
four cells of control logic, against the 350 ps that the header budget leaves inside. The
reference register for the port budgets is ``u_merge.u_north.slot1_q[311]``, at 728.6 ps late
against the capture flop's 626.7 ps early. Placing the skid's control flops at the ``in_valid``
pin, or the pin at the middle of the header bus, is the fix. It needs a new placement, which
this pass did not run.

The detailed route ran with up to six passes first. The first pass took 44 minutes on 10
threads and left 17,650 violations (25,642 on the earlier top, whose global route kept
overflow), and the second ran at about 4 minutes for each tenth, so the run was stopped and
the routing stage set back to two passes.

The routing stage with two passes left 4,744 violations (7,083 on the earlier top). The final
database read -91.8 ps setup at SS, and -30.7 ps and -29.0 ps hold at SS and FF, and went to
GDS and a whole sign-off run with the ECO stage left out (``sid_engine_signoff_early``). The
top was built on the views of the earlier final lane, and sign-off read the signed-off lane's
views and GDS.

====================  ==============================================  ==============================================
check                 earlier top (``sid_engine_signoff``)            this top (``sid_engine_signoff_early``)
====================  ==============================================  ==============================================
setup at SS           -349.7 ps, 2,562 endpoints                      -89.9 ps, 1,065 endpoints
hold at SS / FF       -85.1 / -71.6 ps                                -25.9 / -26.6 ps
clocks                port skew 83.4 ps, clock-pin slew 154.9 ps      passes
slew over 320 ps      1,027 pins                                      4 pins
IR drop VDD / VSS     1.786% / 4.383%                                 1.78% / 2.26%, passes
LVS shorts            389                                             360
structure             passes                                          fails on 15 ``scan_out`` nets
macros                10 LEF differences (views after global route)   10 differences (x 77.207 against 77.213 um)
====================  ==============================================  ==============================================

The worst setup paths now run from the lanes' result registers into the merge rows
(``u_lane_4/res_data[614]`` to ``u_merge.u_south.slot0_q[614]``). The tree counts a lane clk
pin with 290.9 ps, the midpoint of the view's clock tree paths, but the lane's registers
average 323.5 ps at SS and its result registers come later still, so they launch about 70 to
90 ps after the top's register mean (637.4 ps). Flat timing (``make flat-timing``) agrees:
crossings -101.5 ps setup at SS, lanes +41.6 ps. The lane's offset should follow the lane's
register mean, biased to its result registers, at the cost of the header paths into the lanes,
which had 100 ps or more to spare.

The hold misses are header inputs into ``head_data`` (``in_data[126]``), the port paths that
the derate on about 640 ps of insertion leaves short, and the 4 slew pins are a repeater of the
clk port's wire and one data buffer.

The structure check fails on 15 ``scan_out`` nets with drivers that can fight. The chain-tail
stitching moves each ``scan_out`` port onto the tail flop's QN net and leaves the port's old
net, still named ``scan_out[N]``, on the tail's SI. The netlist writer then prints the old net
under the port's name, beside the output buffer's ``assign``, so the written netlist joins two
drivers. The project's scan shift check stops on the same fault (``the chain closes a loop at
scan_out[0]31115``). Renaming the old net at the stitch is the fix, and it needs a new
placement.
