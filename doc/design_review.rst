Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it. Each fault below is shown by its failing case. The fix is now part of the
plan or the interface document, and the last column names the test or run that covers it.
Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A lane's only result is granted in cycle t, its ``res_ack`` reaches the lane's output register two edges later, so the result is still valid at t+1 and is granted twice, and the extra acknowledge pops a later result
     - serious
     - a granted lane is not granted again for two edges, one ``res_ack`` pulse per result
     - bench ``test=single_flow`` with ``out_ready`` high and toggling, every handle exactly once
   * - DR-2
     - Eight lanes give 2.0 steps a cycle against a demand of 2.0 at the two-step average, so every imbalance loses cycles for good
     - serious
     - the rate is measured as capacity with each lane offered one header in eight; the random-flow rate is reported; 6 lanes give a target of 1.5; at most 24 steps a header
     - bench ``test=workload`` (steps per 1,000 cycles at least 1,980), ``test=random``, the 24-step header in ``test=directed``
   * - DR-3
     - A 256-bit policy word arrives as four commands and the SRAM has no write mask, so a headend header between the parts packs the new block with old uSIDs
     - serious
     - a 256-bit row buffer in each lane, one SRAM write on the last part
     - bench ``test=update``: every result equals the old or the new table
   * - DR-4
     - About 1,512 lane ports on one 76 um edge need 95% of the M5 tracks
     - serious
     - flow-through lane, input and output ports on opposite short edges, pins on M3 and M5 at one in two tracks, one bit order in both rows
     - lane pin placement; ``make check-floorplan`` in CI for pin sides and layers; the top's global route is still to be run
   * - DR-5
     - A core reset during a command resets the acknowledge toggle, and the APB side takes it as completion; other one-sided resets replay or invent commands
     - serious
     - four-phase handshake, each reset synchronized into the other domain, PSLVERR for accesses during a core reset and for interrupted commands
     - bench ``test=cmd_core_reset`` and ``test=cmd_apb_reset`` (a reset at 30 and 22 offsets across a command), ``test=both_resets``, ``test=apb_reset``
   * - DR-6
     - ``in_ready`` from a synchronously reset flop stays high for a cycle after ``rst_n`` falls, and the header taken then is lost
     - serious
     - ``in_ready`` and ``out_valid`` fall with ``rst_n``; at most 64 headers are discarded
     - bench ``test=core_reset``: no handshake while ``rst_n`` is low, every header returned or counted as discarded; every run checks the fall of ``in_ready`` and ``out_valid``
   * - DR-7
     - Grant, AND-OR merge across the die and the lane's clock insertion do not fit in one cycle
     - serious
     - registered grant, a merge chain and row buffer for each row, lane clock pins clocked early by the lane's insertion delay
     - placed timing of the merge paths (+307 ps at SS); flat timing across both levels is still to be run
   * - DR-8
     - With bumps 50 um apart the top alone drops about 2.7%, which leaves nothing for the lanes
     - serious
     - 0.5% inside a lane, 2.5% from the bumps, pad-size sources on M9 at a stated pitch
     - signoff ir at both levels, still to be run
   * - DR-9
     - Counters in the APB domain cannot count events that occur every core cycle
     - minor
     - counters in the ``clk`` domain, read through the table path
     - bench ``test=directed`` and ``test=random``: counters, read under traffic, equal the scoreboard's counts
   * - DR-10
     - The platform's don't-use list bars ``SDF*`` and ``ICG*``, so scan insertion breaks the exit criterion
     - minor
     - the don't-use list is built from the libraries, with ``SDFH`` and ``ICG`` allowed and ``DFFHQx4`` removed
     - ``make check-dont-use`` on every netlist, which also fails on a planted ``DFFHQx4``
   * - DR-11
     - The register groups give 9,000 to 12,000 cells a lane, so the lane may be too short for the root table over the node table
     - minor
     - sizes and macro arrangement redone from the first synthesis
     - the first synthesis count in runs (20,818 cells a lane, 24,498 for the top's own logic, 191,042 with eight lanes)
   * - RC-1
     - The reset synchronizer's output falls at any time into synchronously reset logic, so a bridge flop can load a mixture of a table command and reset values and write an unrelated word
     - serious
     - two more flip-flops after each synchronizer, so both edges of the reset are timed; only ``in_ready`` and ``out_valid`` use the direct level
     - ``reset_sync`` retimes the synchronizer's output twice, so the reset paths into synchronous logic start at a clocked flip-flop and are timed in every mode; the direct level reaches only the two port gates and ``apb_pready``
   * - RC-2
     - Parts 0 to 2 of a policy word, then a core reset or a part of another word, then part 3: the SRAM gets part 3 with stale or zero parts and no error
     - serious
     - the row buffer is tagged with table, address and parts received, cleared by either reset; a last part that finds another tag or a missing part fails with PSLVERR and writes nothing
     - bench ``test=tables``
   * - RC-3
     - Segments left above 3 makes the loop load an SRH entry that is not on the bus, and a wrapping pointer can hold a lane for thousands of cycles
     - serious
     - the next entry is Segment List[SL-1]; with SL above 3 the header ends with drop code NO_ENTRY
     - bench ``test=directed``
   * - RC-4
     - The plan gives the step count four bits, and a header can take 24 steps
     - minor
     - the step count field is five bits (result bits 688:684)
     - bench ``test=directed``, the 24-step header
   * - RC-5
     - A clock gate sits at the leaves of the ungated tree, about 170 ps ahead of the mean register arrival, and gate enables from ``hdr_valid``, ``in_valid`` and ``out_ready`` keep too little of the port budget (lane tree: -186 ps before repair, -63 ps after)
     - serious
     - every gate enable comes from registers: free entries take their data every cycle and count once valid is set, the output head holds through its data select
     - lane tree run (-3.0 ps at SS with its 30 ps margin); bench, coverage and mutants at the top

Closure review
--------------

The whole sign-off runs of the first full pass were read against the requirements as a
hand-off would be. Each finding below names the run that showed it and the run that closes
it. A row whose last column says open has no closing run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - CL-1
     - The top ran stage scripts of its own for floorplan, placement and scan, so lane and top did not build from one flow library differing only in their per-block files
     - serious
     - one set of stage scripts in ``flow/lib``; every level difference is a setup value or a step file in ``flow/<level>/`` (floorplan, power grid, keep-outs, datapath, scan, clock, tree, route, ECO)
     - ``sid_lane_place_fold``: the lane's placed figures unchanged by the fold
   * - CL-2
     - One M4 spacing violation where the node table's lowest read pin stands 0.048 um above the root table's obstruction, which M4 must clear by 0.072 um
     - minor
     - the root table moves down by the shortfall, rounded up to whole M4 tracks, derived by query in the lane floorplan
     - ``sid_lane_route_gap``: no violation at the junction; ``sid_lane_signoff``: the rebuilt lane signed off, after the ECO router was run in sessions of its own that clear the nets of pins it finds without access
   * - CL-3
     - One grant flop per merge row drove the 704 selects of its lane (222 loads on one buffer, -349.7 ps at SS), and the row's OR was one reduction, so the strips over the east columns carried every lane's result as well as the merged bus (5,038 of 7,206 router violations)
     - serious
     - the merge is a chain with one AND-OR stage a lane, kept through synthesis and placed at that lane's output edge; the grant is copied once a lane for each 64 result bits; the row buffers stand where the chains end
     - bench, coverage and mutants at both levels (``runs/function.rst``); ``sid_engine_place_chain``: the chain +336.5 ps placed; open: a routed top
   * - CL-4
     - Synthesis merged the eight per-lane reset flops into one, so one flop drove every lane's reset across the die
     - minor
     - the per-lane flops are kept through synthesis and placed at each lane's reset pin
     - top synthesis (eight ``lane_rst_n`` flops, ``runs/function.rst``) and ``flow/sid_engine/datapath.tcl``; open: a routed top
   * - CL-5
     - Port-register skew 83.4 ps at SS against 50 ps, clock-pin slew 154.9 ps at TT against 60 ps, and the row buffers clocked 92 to 111 ps before the grant register
     - serious
     - clock gates at the centre of their sinks and gated subtrees balanced to the ungated registers; the tree stage reports skew and insertion
     - tree stage on the placed strips top: port skew 23.5 ps, clock-pin slew 44.9 ps at SS (``runs/sid_engine_route.rst``); ``sid_engine_early_lanes``: the lanes on an early branch, register insertion 969 to 644 ps at SS (``runs/sid_engine_cts.rst``); ``sid_engine_signoff_early``: sign-off ``clocks`` passes
   * - CL-6
     - The top's global route ran no repair, so detailed route started with 1,027 slew pins, and the post-route ECO judged the nets it changed on wire load models
     - serious
     - a fitted layer RC for the top, repair of slew, capacitance and hold at the tree and global-route stages on it, and an ECO with an estimate for its changed nets only
     - the fitted RC is in (``runs/rc_correlation.rst``); ``sid_engine_grt_noremoval``: global route without overflow and its repair run to their end once the setup repair removes no buffer; the routed top keeps 4 slew pins over the limit (was 1,027); open: the ECO's changed nets still have no estimate, so its setup repair only sizes
   * - CL-7
     - ``scan_out[4]`` missed its functional output budget by 178.6 ps, driven from ``u_lane_6`` across the die
     - minor
     - each chain ends in the top flop nearest its ``scan_out`` pin
     - ``sid_engine_place_chain``: ``scan_out`` +264.4 ps placed; ``sid_engine_signoff_early``: no ``scan_out`` path among the misses; see CL-13
   * - CL-8
     - VSS drop 4.383% against 2.5%, all 204 cells over the limit in the rows that touch a lane halo
     - serious
     - the grid is fixed where those rows lose their straps
     - ``sid_engine_signoff_early``: sign-off ``ir`` passes, VSS 2.26% and VDD 1.78%
   * - CL-9
     - The top was built on the lane's global-route views, whose obstructions differ from the final LEF in 10 places
     - serious
     - the top takes the final lane's views (``LANE_VIEW_STAGE`` 6_final by default)
     - ``sid_engine_signoff_rebuild``: the top rebuilt on the signed-off lane's views, sign-off ``macros`` passes
   * - CL-10
     - Router violations, DRC markers and LVS shorts at the top (7,083, 1,208 and 389)
     - serious
     - by class, after CL-3 to CL-9
     - ``sid_engine_rebuild2``: eight router passes leave no violation (2,884 after three in ``sid_engine_rebuild``); ``sid_engine_signoff_rebuild2``: sign-off ``routing``, ``drc`` (448 windows) and ``lvs`` pass apart from their stale pending rows, which are removed; ``sid_engine_signoff_eco`` and ``sid_engine_signoff_trim``: they pass on the database after each ECO round as well
   * - CL-11
     - No stage margin at the top held sign-off WNS within 30 ps (+2.1, -65.1 and -225.7 ps against -349.7 ps)
     - serious
     - a written setup margin for placement, tree and global route, derived from measured figures on the fitted RC
     - open: the lane fails at tree and global route (``sid_lane_signoff``); the top with margins of 40, 20 and 15 ps read 43.8, 5.7 and 6.6 ps better than sign-off (``sid_engine_signoff_rebuild``), and with the 95, 35 and 30 ps derived from that, placement 3.5 ps better and the tree and global route 48.4 and 40.9 ps below (``sid_engine_signoff_rebuild2``); against the first ECO round's sign-off, 5.2 ps better and 46.7 and 39.2 ps below, the tree and global route stopping at about -95 ps on the grant copies of CL-21 (``sid_engine_signoff_eco``); against the second round's, placement 25.7 ps below and passing, the tree and global route 77.6 and 70.1 ps below (``sid_engine_signoff_trim``); on the split top after its third ECO round, 78.9, 149.4 and 74.2 ps below sign-off's +0.4 ps (``sid_engine_signoff_eco3``)
   * - CL-12
     - No single command rebuilt both levels and ran every sign-off check
     - serious
     - ``make signoff`` builds the lane, its views and the top to GDS and views and runs the sign-off command and the project's own checks on both levels
     - open: a ``make signoff`` run from a clean checkout (not yet run)
   * - CL-13
     - The chain-tail stitching leaves each ``scan_out`` port's old net, still named ``scan_out[N]``, on the tail flop's SI, so the written netlist drives 15 ports twice and a chain closes a loop
     - serious
     - the stitch renames the old net (``scan_tail_in_N``) when it moves the port
     - ``sid_engine_signoff_rebuild``: sign-off ``structure`` passes; scan shift passes on all 16 chains of the placed and the final top (``sid_engine_rebuild``)
   * - CL-14
     - The tree counts a lane's clk pin with the midpoint of its view's clock tree paths (290.9 ps), while the lane's registers average 323.5 ps, so lane results reach the merge rows 70 to 90 ps late (-89.9 ps)
     - serious
     - the lane's offset is the view's latest clock tree path (369.0 ps), next to which the result registers lie
     - tree stage of ``sid_engine_rebuild``: lane clk pins 354.5 to 356.3 ps before the register mean at SS (was 233 to 260); ``sid_engine_signoff_rebuild``: no lane result path among the worst setup paths; flat timing then moved the crossing miss to the header broadcast into the far lane (-86.7 ps at SS), whose cause is CL-19; open: a lane result into a merge row at -29.3 ps in flat timing (``sid_engine_rebuild2``)
   * - CL-15
     - ``in_valid`` stood at the north end of the west edge, 276 um of wire from the input skid's control registers, and missed its input budget by 87.7 ps at global route
     - serious
     - ``in_valid`` stands at the centre of the header band; ``in_ready`` stays at the north end, since its reset path shares its register's budget and missed by 96.2 ps from the band's centre at placement
     - ``sid_engine_rebuild``: ``in_valid`` into ``u_ingress.spare_valid_q`` +70.7 ps at SS on the final database (was -87.7 ps at global route)
   * - CL-16
     - A quarter of the top's M3 and M4 router violations stood under the M5 strap pairs, whose M2 to M5 via stacks wall off those layers' tracks along each strap
     - serious
     - the top's M5 straps at twice the lane's pitch (10.8 um); the top's cells draw little current
     - ``sid_engine_rebuild``: 3,945 router violations after two passes (4,744 before) and 2,884 after three, 385 of them on a supply net (997 before); IR drop still passes (VDD 1.80%, VSS 2.26%, the top's cells 2.14%); ``sid_engine_rebuild2``: the later router passes leave none, under the strap pairs or elsewhere
   * - CL-17
     - Clock repeaters that the wire bound placed over a lane were legalized into the channels on either side, so the wire between them went round the lane: 364.6 ps of slew at SS against 320 ps on the routed top, and a grant copy clocked 200 ps late at global route in the next build
     - serious
     - every bound of the tree's clock wires routes a hop between two channels round the lane, through the nearest band, with a repeater at each corner
     - ``sid_engine_grt_hops`` and ``sid_engine_rebuild2``: no hop round a lane at the end of the tree (four in ``sid_engine_rebuild``); ``sid_engine_signoff_rebuild2``: no clock pin among the slew misses (``wire31364/A`` at 330.3 ps before), sign-off ``clocks`` passes
   * - CL-18
     - The hold repair buffers a path from its start, so the delay that the spare entry's header inputs needed sat on the input wire that ``head_data`` shares: an HB4xp67 of 142 ps on that register's setup path, -87.0 ps at SS in ``sid_engine_grt_hops``
     - serious
     - the spare entry's inputs are padded with HB1xp67 on a branch of their own ahead of the hold repair, at the tree and global route stages; the repair then finds them met and leaves the shared wire alone
     - ``sid_engine_signoff_rebuild2``: the spare entry meets hold (-94.3 ps before), the header register misses by 31.0 ps at SS, because the tree delays its gated clock to the latest group while its port budget counts from the register mean; ``sid_engine_signoff_eco``: the header register, the APB inputs and the ``accepted`` flag padded in the ECO round, hold met at every corner (+0.6 ps at FF); open: the padding cost header and spare-entry endpoints their setup (CL-20), and the header register's clock group still lies late
   * - CL-19
     - The lane's views give their pins no transition limit and scalar setup and hold checks, so neither the flow nor sign-off limited the transition at a lane pin: 2,376 lane pins over 320 ps on the routed top of ``sid_engine_rebuild`` (``test_mode`` at 1,267 ps), and ``head_data`` into ``u_lane_3`` at 674 ps, read as met by 65.7 ps through the view and missed by 86.7 ps in flat timing
     - critical
     - the top's constraints set the kit's 320 ps limit on every pin of the design, so the repairs buffer those nets and sign-off checks them; the views' checks stay scalars, taken at no input transition, so flat timing remains the check of the crossings
     - ``sid_engine_signoff_rebuild2``: no lane pin over the limit and sign-off checks them; flat timing on ``sid_engine_rebuild2``: crossings -29.3 ps at SS (-86.7 ps before), the header broadcast met; open: the views' scalar checks remain optimistic by the delay that a pin's transition adds inside the lane; flat timing on ``sid_engine_split_eco3``: crossings -36.7 ps at SS, ``cfg_addr[1]`` into a lane's table address with 111.9 ps at the lane pin ahead of two input hold cells, where sign-off through the views reads the top met (``sid_engine_signoff_eco3``)
   * - CL-20
     - In the ECO session a net whose pins change loses its extracted parasitics and is timed without wire (EST-0027; the kit has no wire-load model). The ECO's repairs therefore read optimistic setup: its setup repair reported +10.0 ps where the extracted result read -85.7 ps. Its padding, one delay cell a pass, overshot, and 153 header and 118 spare-entry endpoints came out short of setup (``sid_engine_eco_pads2``)
     - serious
     - the top's ECO counts its delay cells from the extracted slacks before any insertion, at 23 ps of setup and 12 ps of hold a cell as measured on that top. An estimate for the changed nets (``estimate_parasitics`` before ``read_spef``) stops ``insert_buffer`` and ``repair_timing`` with EST-0104, so it is not used
     - ``sid_engine_eco_pads3``: 2,537 cells at 1,278 endpoints. Final setup on the flow's constraints was -56.4 ps (-85.7 ps before), with 102 spare-entry and 69 header bits still under zero (153 and 118 before) and up to 34.4 ps of hold at FF, since cells legalized away from their flops drove longer wires than the measured cell. ``sid_engine_signoff_trim``: a second ECO round took out 166 cells ahead of 149 of those endpoints, counted from the extracted slacks, and padded ``spare_valid_q``; hold met at every corner (+19.5, +18.8 and +3.9 ps) and the header misses gone but for one endpoint. Open: flat timing reads seven header bits under zero at FF (-3.7 ps worst), the worst of which had no setup room for a cell
   * - CL-21
     - The south grant copies miss setup from ``grant_q`` by up to 85.7 ps at SS. The grant's room (``count_next != 2``) waits for the row's count, which is placed about 150 um east of the grant register beside the pop logic that it feeds, so the path runs there and back (about 930 ps of logic and wire). Launch and capture part 131 ps after the clock root, so about 575 ps of each clock path is not common, and the derates open 91 ps between the late launch and the early capture, of which reconvergence gives back 16.4 ps (``sid_engine_eco_pads2``)
     - serious
     - ECO: useful skew at the copies whose outputs have slack (41 buffers at 20 of 31 copies). The grant register cannot move, since ``grant_q[3]`` has 16.8 ps of setup at its input. RTL, not yet in the layout: each row takes a registered pop, formed a cycle ahead from the next state of both counts and the skid, and the grant takes its room from a kept copy of the count beside it, so the trip east and the trip back fall in different cycles. A Yosys induction proof of the old merge against the new passes, and the bench, coverage and mutant checks pass at both levels with unchanged latency and throughput (branch ``merge-pop-register``). Placed as probes, it is not enough: the count copy followed the pops to the row choice, and the path still ran there and back (-22.5 ps at placement). The row's control is therefore split into a grant half and a count half that meet only through ``write_count_q`` and ``grant_pop_q``, again proven equal by induction (``make check-merge-proof``) and passing the same checks
     - ``sid_engine_signoff_eco`` -85.7 ps; ``sid_engine_signoff_trim`` -54.8 ps, the skew routed. The split (grant half fixed beside its copies, the grant's pop copy left to the placer) is built in ``sid_engine_split``: copies +42.0 ps at the tree and +34.3 ps at global route (+6.8 and -95.0 ps in ``sid_engine_rebuild2``), and after two ECO rounds -9.5 ps at SS on five north row-buffer bits from one copy through the merge chain (``sid_engine_signoff_split``). A third ECO round delays the clock of the north row buffer's two slot gates by one buffer each: ``sid_engine_signoff_eco3`` passes, setup +0.4 ps at SS
   * - CL-22
     - Scan-enable nets of 75 um with 26 SE pins each, driven by BUFx8 repeaters, read 64 ps at the driver and up to 351.6 ps at the far pins on the extracted wires. The global-route repair had judged them inside its 20% margin (``sid_engine_signoff_rebuild2``: 21 pins over 320 ps at SS)
     - moderate
     - the top's ECO splits each net of 20 um or more whose extracted slew exceeds 280 ps: its far loads get a buffer of their own, and a net with one load gets a stronger driver
     - ``sid_engine_signoff_eco``: one pin left at 320.07 ps, the input of a buffer that the split placed at a single far load; that case now places its buffer halfway. ``sid_engine_signoff_trim``: sign-off ``electrical`` passes, no pin over 320 ps
   * - CL-23
     - The merge's simulation checks of its kept copies and registered pops armed themselves on a flag that was set by reset but never cleared. A gate-level run of the lane starts the top's RTL registers at random values, so the flag could start high and the pop check fired at the first clock, before any reset: the lane's sign-off failed ``gatesim`` on 24 of 24 runs (``sid_lane_signoff_gatesim``). The RTL bench starts registers unknown and did not see it
     - moderate
     - the flag starts low in simulation. The code is left out of synthesis, and the top's synthesized netlist is unchanged byte for byte
     - ``sid_lane_signoff_split``
   * - CL-24
     - The lane views' setup and hold checks carry no OCV inside the lane: ``write_timing_model`` sets the derates aside, and views written with and without them are identical. With the ideal input transition of CL-19 this puts sign-off through the views 49.1 ps above flat timing on ``cfg_addr[1]`` into ``u_lane_0`` (+12.4 against -36.7 ps at SS): 30.6 ps from the pin's 111.9 ps of transition, 26.3 ps from the lane's OCV, 12.0 ps back from the clock's transition at the lane pin (``sid_lane_views_slew``)
     - serious
     - the crossings are closed on flat timing: a last top stage (``5_6_flat``) gives the top's cells on each flat path under 5 ps at SS their SLVT flavour, which keeps the layout, and takes back swaps that leave hold under 10 ps at FF. The views stay as written, and the integration note states both gaps. Views at a budgeted input transition with uncertainty at the lanes' clock pins for the lane's OCV (about 27 ps at SS) were probed and not built: 4,012 of 5,872 lane input pins carry more than 100 ps (270.3 ps at worst), so one budget does not fit them
     - ``sid_engine_flat_eco``: flat crossings +5.6 ps at SS (-36.7 ps in ``sid_engine_split_eco3``), hold unchanged, 56 swaps; probes in ``sid_lane_views_slew``

Hand-off review
---------------

The hand-off that the requirements ask for was checked item by item against what the
repository held after the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - HO-1
     - Global-route capacitance within 10% of extracted on 48.1% of the lane's nets over 20 um and 31.3% of the top's (90% required); path wire delay within 10% on 16 and 0 of 200 paths; the lane's own fit reaches only 49.8% on its fitting data
     - serious
     - the error broken down per net (``make rc-breakdown-lane`` and ``rc-breakdown-top``); the capacitance per micron varies with coupling, so the fit is robust and the top keeps the platform's resistance
     - ``runs/rc_correlation.rst`` (55.5% at the top, 71.9% in the lane on their own data); open: 49.2% on the signed-off lane, 55.2% of nets and 74 of 200 paths on the rebuilt top (``sid_engine_rebuild2``), 54.9% of nets on the signed-off top, whose 200 worst paths all run through cells of the ECO rounds (``sid_engine_split_eco3``)
   * - HO-2
     - Stage margins are measured on the lane only
     - serious
     - written margins for placement, tree and global route at both levels, derived in the plan
     - ``sid_lane_signoff``, ``sid_engine_signoff_rebuild``, ``sid_engine_signoff_rebuild2`` and ``sid_engine_signoff_eco3`` measured; open: both levels fail, the top's derived margins (95, 35 and 30 ps) read 78.9, 149.4 and 74.2 ps below sign-off's +0.4 ps at placement, the tree and global route (``sid_engine_signoff_eco3``)
   * - HO-3
     - Hand-off views exist for the lane only
     - serious
     - ``make views`` writes GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF and SDC of each level
     - ``make top-views`` on the final database of ``sid_engine_split_eco3``, signed off in ``sid_engine_signoff_eco3``
   * - HO-4
     - No integration note for the team that places ``sid_engine``
     - serious
     - the integration note (``doc/integration.rst``), with outline, pins, clocks, resets, power, scan, views and the correlation and stage-margin figures
     - open: the note's figures from the final run
   * - HO-5
     - The README carried two layout pictures and figures without their runs in places
     - minor
     - one picture of the top, every figure naming its run and every run its commit
     - the README; open: its figures from the final run
   * - HO-6
     - The exit criteria were not checked on one run
     - serious
     - each criterion checked on the final run and recorded
     - ``runs/exit_criteria.rst`` on the signed-off levels: don't-use cells and the hand-off pass, requirements 6 and 7 fail; open: the build from a clean checkout, which is the release run
   * - HO-7
     - No release had been made
     - serious
     - release 1.0 from ``make signoff`` on a fresh clone, its figures compared with the README
     - open: the release run
