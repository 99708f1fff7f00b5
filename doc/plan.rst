Leszno-SID plan
===============

Leszno-SID is the SRv6 micro-SID engine of one 800 Gb/s port group of the edge router. It is
built in ASAP7 at 1.0 GHz as two levels: the lane partition ``sid_lane``, hardened once and
placed eight times, and the top ``sid_engine``. This page is the specification of the
implementation: rate, pipeline, memories, clocks and resets, floorplan and the budgets that
follow from them. The behaviour at the ports and registers is specified in the interface
document (Leszno-SID interface).

Rate and size
-------------

The clock is the header rate of a port group at its line-rate floor. An 80-byte packet
takes 800 bits on the wire with gap and preamble, so 800 Gb/s carries 1.0 G headers a
second, one a cycle at 1.0 GHz.

A lane resolves one loop step every four cycles, so ``LANES`` lanes resolve ``LANES/4``
steps a cycle. With 8 lanes that is 2.0 steps a cycle, equal to the demand when headers
average two steps. There is no margin at that average, so the rate is measured as
capacity, with a workload that offers each lane one header in eight cycles. The rate with
uniformly random flows is lower and is reported beside it.

``LANES`` is 8 or 6. The planned size is 22,000 cells a lane and 14,000 for the top's own
logic, about 190,000 with 32 SRAMs. The first synthesis of the full design sets ``LANES``
to the value whose total comes nearest 190,000, and the planned size is corrected from that
count. Nothing is padded or removed to reach a count.

The first synthesis gave 20,818 cells a lane (5,664 flip-flops) and 24,498 for the top's own
logic (6,382 flip-flops), 191,042 in all with eight lanes, against about 148,000 with six.
``LANES`` is therefore 8. The planned size is corrected to 21,000 cells a lane and 24,500 for
the top's own logic. The top is larger than first planned because its 640-bit and 704-bit
registers (input skid, row buffers, output skid) alone hold 5,504 flip-flops.

Pipeline
--------

Latency counts from the edge that accepts a header (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 0
     - input skid register
     - ``hdr_ingress``
   * - 1
     - lane input queue
     - ``lane_queue``
   * - 2 to 5
     - loop cycles 1 to 4
     - ``usid_loop``, ``container_advance``
   * - 6
     - function read
     - ``func_rewrite``
   * - 7
     - lane output buffer
     - ``func_rewrite``, ``lane_output``
   * - 8
     - merge grant
     - ``result_merge``
   * - 9
     - row buffer
     - ``result_merge``
   * - 10
     - output skid register
     - ``result_merge``

The result is delivered at edge 11. A headend header is packed in the cycle after edge 1
and starts its loop one cycle later (12 cycles). Each further loop step adds four cycles.

The loop step is four cycles and never more:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - shift or advance the carrier (or load the next header), root address from the active uSID's upper byte
   * - 2
     - root table read, registered
   * - 3
     - node address from the root entry and the uSID's lower byte, node table read
   * - 4
     - leaf select, block compare, next-shift decision, registered

A new header starts its cycle 1 right after the previous header's cycle 4. The function
read and the rewrite of one header overlap the next header's loop steps.

Lane boundary
-------------

Every lane port is on ``clk``, every output comes from a flip-flop, and every input is
captured at the lane's edge. No ready signal crosses the boundary combinationally.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ports
     - protocol
   * - ``hdr_valid``, ``hdr_data``
     - one-cycle strobe, written into the lane's four-entry queue; the top sends only while it holds a credit for the lane and starts with four
   * - ``hdr_credit``
     - one pulse for each queue entry that the loop frees
   * - ``cfg_valid`` and the command fields
     - one-cycle strobe; at most one command to a lane until it has answered; the top sends only legal commands and checks the row buffer tag itself
   * - ``cfg_done``, ``cfg_rdata``
     - one pulse for each command, with the read part; ``cfg_rdata`` is zero in every other cycle, so the top ORs the lanes together
   * - ``res_valid``, ``res_data``
     - head of the lane's two-entry output buffer
   * - ``res_ack``
     - one pulse for each result taken; the lane registers it and pops at the next edge, so the merge does not grant a lane again for two edges after a grant
   * - ``rst_n``
     - synchronous, driven from a top flip-flop and registered again at the lane's edge
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - test; chains are stitched by the flow

Memories
--------

Each lane has four single-port SRAMs behind wrappers. The views are typical only, so timing
through them carries a 10% derate and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - table
     - words x bits
     - macro
     - size (um)
     - wrapper
     - used by
   * - trie root
     - 256 x 64
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``sram_256x64``
     - loop cycle 1
   * - trie node
     - 256 x 128
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``sram_256x128``
     - loop cycle 3
   * - function
     - 256 x 64
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``sram_256x64``
     - function read
   * - policy
     - 64 x 256
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - ``sram_64x256``
     - headend packing

Lookups take each port first, and table accesses use the free cycles, so they never stall
headers. The macros have no write mask, so words of more than one part are collected in a
256-bit row buffer and written once. The kit ships no simulation model of
``fakeram7_64x256``, and the project's own model is in ``rtl/models``.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.0 ns
     - headers, lanes, results, table bridge, counters
   * - ``apb_pclk``
     - 5.0 ns, asynchronous
     - APB slave and command staging

Only the table command crosses between the clocks, as a four-phase request and acknowledge
with its fields held stable (a qualified crossing), and each domain's synchronized reset
crosses to the other through a synchronizer of its own.

Each reset is asserted asynchronously into a two-stage synchronizer of its own domain and
released synchronously. The synchronizer's output then passes two more flip-flops before
any synchronous use, so both edges of the reset that the logic sees are timed. The direct
asynchronous level is used only to force ``in_ready`` and ``out_valid`` low. The lanes get
their reset from a top flip-flop and register it once more, so the top holds ``in_ready``
low until the lanes are out of reset. The interface document gives each reset's effect and
minimum length.

Every flip-flop except the reset synchronizers' first two stages is a scan flip-flop. The
flow swaps flip-flops for ``SDFH`` cells after floorplan and stitches the chains by
placement, eight in each lane and sixteen at the top, never mixing the clocks. In the lane
the flops of each clock net (the free clock or one gate's output) stand together in the
chains, because a hop between gated branches meets up to 85 ps of skew and needs hold
buffers. Wide register
groups are clock gated through the ``clock_gate`` wrapper around an ``ICG`` cell whose test
enable is ``scan_en``.

A clock gate is clocked at the leaves of the ungated tree, about 170 ps before the mean
register arrival from which the port budgets count, so no gate enable may depend on an input
port. The lane queue's free slot and the top's ingress and output entries therefore take
their data every cycle while they are free, and an entry counts once its valid flag is set.
Each queue slot has one gate for every 65 carrier bits and every 60 fixed bits, so that a gate
drives one small branch. The SRAM clock pins are taken off the clock net before the tree is
built and hung afterwards on the nearest leaf that clocks the clock gates, which clocks each
SRAM ahead of the registers that write it and covers its 50 ps hold time.

Floorplan
---------

Data flows west to east at the top and through each lane from one short edge to the other.
The lanes stand in two rows of four, the north row in R0 and the south row in MX. A lane's
input edge faces a horizontal spine between the rows, and its output edge faces a result
strip along the die's north or south edge.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west strip
     - input skid register beside the header pins, dispatch, bridge, APB slave under its pins in the north-west corner
   * - spine
     - header broadcast and table bus
   * - north and south result strips
     - the row's merge chain, one AND-OR stage and eleven grant copies at each lane's output edge
   * - east strip
     - both rows' buffers, the choice between the rows and the output skid register, in one bit slice a result pin
   * - channels between lanes
     - at most 12 um: repeaters, taps, fill, power and the clock trunk in the middle one

Lane pins sit on M3 and M5 at one pin in two tracks, about 800 on the input edge and 710 on
the output edge. Header bits keep one order in both rows so that one vertical wire serves a
north and a south lane. In the lane the root and node tables stand on one long edge with
the loop beside them, and the function and policy tables on the other, pins facing the
logic (R0 or MY only). The root table is at the south end of its edge, and the policy
table at the north end of the other, beside the output band and the queue that its words
feed. Its 512 data pins stand on consecutive M4 tracks, so a 5.4 um placement blockage in
front of them leaves the router room to fan the wires out.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power
   * - ``sid_lane``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - ``sid_engine``
     - M1 to M7
     - M7 straps onto the lanes' M6, M8 and M9 mesh fed at bumps

The outlines follow from the first synthesis. The lane's cells after the scan swap take
3,376 um2, which at 53% needs 6,370 um2 of rows. With 4,365 um2 of SRAM and about 795 um2 of
halos and row rounding the core is 11,530 um2, so the lane is 77.22 x 154.44 um (1:2) and
starts at 53.8%. The root and node column (126 um) fits its long edge, so the planned macro
arrangement stands.

The top's height is two lane rows, a 30.24 um spine, two 40.50 um result strips and
1.08 um margins, 422.28 um. Each result strip carries its row's 704 merge wires beside the
result wires of the lanes that it passes, and at 25.11 um global route left 5,245 overflows,
nearly all of them horizontal in the strips over the two east columns. The width is the
value nearest 1.2 times the height at which the centred bump grid covers the M9 straps of
each rail, 513.00 um (1.21:1). Four lanes and three 10.908 um channels take 341.60 um, which
leaves 84.46 um for the west strip and 84.78 um for the east strip. The lanes stand on a
0.432 um grid (sites and the M3 and M5 tracks), so that
their pins lie on the top's tracks, and the channel is widened from 10.8 um to the next step
of that grid. Placement keeps logic out of the channels and the spine, except for a 5.4 um
band at the spine's centre. Repeaters, taps and the clock tree may use them.

Each row's merge is a chain from west to east with one AND-OR stage a lane, so that each
strip carries one 704-bit bus. A lane's stage takes its selects from eleven copies of the
lane's grant, one for each 64 result bits, which stand in the strip's first row beside the
pins of their bits. Each bit's slice beside its ``out_data`` pin holds the output and spare
registers, the choice between the rows and both rows' buffer registers, even bits in one
column and odd bits in a second, 10.8 um further west. With the row buffers over each row's
east lane, where the chains end, the row select into the output registers missed by 46.7 ps
at placement while the chain kept 336 ps, so the buffers stand in the slices and the chain
carries the distance (+48.4 ps placed). One core reset flop a lane stands at
the lane's ``rst_n`` pin in the spine. These cells are fixed during global placement only,
and the chain's stages are left to the placer, between a lane's pins and its copies.

With the merge written as a chain, each result strip carries one 704-bit bus along its length,
the chain from the row's west lane to its east end, and the lanes' result pins reach the
strip's first rows on the vertical layers only. The horizontal tracks of a strip are M4 at
0.048 um (20.8 a micron) and M6 at 0.064 um less its straps (13.7 a micron), 34.5 a micron
together, with M2 left to the cells in the strip's rows. One bus then needs 20.4 um of strip
height at full use, or 29 um at the 70% that global route holds without overflow elsewhere in
the top. The cells in a strip take its first six rows at each lane. So a strip of about 30 um would carry the
chain, which frees about 10 um a strip against the 40.50 um used now. The outline is not
changed yet: the demand above has not been measured by a global route without overflow, and a
lower die moves the centred bump grid, whose pads must cover the M9 straps of their rail.

Budgets
-------

Header and result ports leave 350 ps and 550 ps inside the block. The header bits land in
flip-flops at the west edge, and ``in_ready`` and ``out_valid`` come straight from
flip-flops, so those paths are the port wiring and a flip-flop.

The lane's port budget is 600 ps outside and 400 ps inside the lane, for every header,
table and result port. The top's side of each crossing is a flip-flop, the spine or strip
wiring and its repeaters.

The top is built and signed off on the lane's views, whose input checks are taken at an ideal
transition and without the lane's OCV. A crossing can therefore read up to about 50 ps better
there than in flat timing, where most lane input pins carry 100 to 270 ps of transition. The
last stage of the top's flow closes the crossings on flat timing, by giving the top's cells
on each path under 5 ps at SS their SLVT flavour (``runs/sid_engine_flat_eco.rst``).

Static IR drop is at most 3% per rail, shared as 0.5% inside a lane and 2.5% from the bumps
to the lane pins, with each SRAM counted at 3 mW.

Each supply is fed from a bump array centred on the die. The VDD and VSS bumps each stand on
a 43.2 um grid, twice the pitch of the M9 straps, and the two grids are offset by half a pitch
in x and y, which gives 120 VDD and 108 VSS bumps on the 513.00 x 422.28 um die. Each bump is a 16 um square pad over one M9 strap of
its own rail, and the IR analysis feeds the rail at points 2 um apart along that strap under
the pad. ``make power-sources`` writes these points from the top's database. A lane is fed at
its M6 supply pins.

The lane's clock tree is built at its own level, and its insertion delay at each corner is
read from its Liberty view. The top's tree clocks each lane's ``clk`` pin earlier by that
amount, so lane and top flip-flops see the clock together.
The top is built on views written from the final lane (``LANE_VIEW_STAGE`` 6_final), so
that placement, sign-off and flat timing see the same LEF and the same extracted lane.
Earlier tops were built on the lane's views after global route, whose obstructions (x 1.08
to 76.14 um) were narrower than the final LEF's (0.607 to 77.207 um).

Stage margins
-------------

Each stage's repair works to a setup margin, so that its worst slack with that margin lies
within 30 ps of sign-off's and never above it. A margin is the stage's measured optimism,
the difference between its worst slack and sign-off's on the same build. The lane keeps 30 ps
at placement, tree and global route. On the earlier final lane the stages, with the margin
taken off, read 13.4 to 26.5 ps below sign-off's +20.1 ps. On the signed-off lane
(``sid_lane_signoff``, +25.5 ps) placement still reads 22.6 ps below, but the tree and global
route read 61.8 and 82.2 ps below. Both end on the policy table's ``hdr_valid`` inputs, which
only the second ECO round fixed, by clocking the table about 50 ps later. The margins hold
again once that delay is set in the lane's tree stage.

The top's margins are 95 ps at placement, 35 ps at the tree and 30 ps at global route. The
rebuilt top (``sid_engine_signoff_rebuild``, -67.2 ps) was made with margins of 40, 20 and
15 ps, set ahead of it from the routed early-lane top. Its placement, tree and global route read
+16.6, -41.5 and -45.6 ps, that is 83.8, 25.7 and 21.6 ps better than sign-off, so each
margin must lie at 83.8 to 113.8 ps, 25.7 to 55.7 ps and 21.6 to 51.6 ps. The written ones
sit about a third of the way into each range, because a larger margin also makes each stage
repair harder and so moves sign-off's figure. Placement reads so much better because it sees
neither the tree's skew between the grant copies and the merge rows' gated clock (112 ps on
the worst path) nor the derate on about 680 ps of insertion. The hold margin of the tree and
global route is 30 ps, since hold on the header inputs fell by about 30 ps from global route
to the routed top.

The next build with those margins (``sid_engine_signoff_rebuild2``, -84.0 ps) read +14.5, -97.4
and -94.9 ps at placement, tree and global route: placement 3.5 ps better than sign-off, the
tree and global route 48.4 and 40.9 ps below it. The build also changed the hold padding and
the transition limit at the lane pins, and its worst path moved to the south row's grant
copies, whose capture leaf the tree puts 85 ps early, which placement does not see. Its own
figures ask for 98.5 to 128.5 ps, 0 to 16.6 ps and 0 to 19.1 ps. The worst path moved between
the two builds, so the written margins are left as they are until a build's worst path keeps
its place from one run to the next. Hold on the header register stood at -11.2 ps after the
global route's repair, short of its 30 ps margin, and fell by another 19.7 ps on the extracted
top (-30.9 ps).

An ECO round on that routed top (``sid_engine_signoff_eco``, -85.7 ps) left placement 5.2 ps
better than sign-off, and the tree and global route 46.7 and 39.2 ps below it. Both stages
stop their repair at about -95 ps on the grant copies. The launch and capture clocks of that
path part near the root, so the derates, which placement does not see, cost it about 75 ps.
No setup margin can bring the tree and global route within 30 ps of sign-off until that
path closes in the tree.

After a second ECO round (``sid_engine_signoff_trim``, -54.8 ps) placement reads 25.7 ps below
sign-off and passes, and the tree and global route 77.6 and 70.1 ps below. The grant path's
own cause lies in the RTL: the grant's room waits for the row's count, which is placed beside
the pop logic 150 um away. With the row's control split into a grant half and a count half,
a top rebuilt with the same margins (``sid_engine_split``) reads +16.5, -114.0 and -43.8 ps at
placement, tree and global route, and -9.5 ps at its final stage after two ECO rounds, on the
flow's constraints. A third ECO round closes it, and its sign-off (``sid_engine_signoff_eco3``)
reads +0.4 ps. Against that figure the three stages read 78.9, 149.4 and 74.2 ps below with
their margins, so none of them passes. The tree's worst paths there are header inputs into
the spare entry, which only the padding at global route and the ECO rounds take up. The top
rebuilt on the mended table-command RTL (``sid_engine_cmd``, signed off at +0.2 ps in
``sid_engine_signoff_cmd``) reads +16.9, -51.2 and -63.5 ps at the three stages, 78.3, 86.4
and 93.7 ps below with the margins. Its worst paths are a south slot register into a lane
at the tree and a header input into the spare entry at global route, which the ECO rounds
close. A margin that brought the
tree within 30 ps would have to be negative, so the margins stay as derived and the target
stays open.
