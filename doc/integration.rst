Leszno-SID integration
======================

Leszno-SID (``sid_engine``) resolves SRv6 micro-SID headers for one 800 Gb/s port group of the
edge router. The chip receives it as one hard block of 513.00 x 422.28 um in ASAP7, clocked at
1.0 GHz, with eight copies of the lane partition ``sid_lane`` inside. The behaviour at the
ports is specified in the interface document (Leszno-SID interface) and the implementation in
the plan (Leszno-SID plan).

The sign-off command passes at both levels, in runs ``sid_lane_signoff_cmd`` and
``sid_engine_signoff_cmd``. Three of the project's own targets are missed: layer RC
correlation and stage margins at both levels, and flat timing on the top's header inputs in
hold. The block is therefore not signed off as a whole. Each measured figure here names the
run that made it, by its name in the runs table of the repository or by its sign-off output
folder (see `Figures from earlier runs`_).

Outline and placement
---------------------

The die is 513.00 x 422.28 um (1.21:1), and the core is inset by 1.08 um on all four sides for
the outer rails and the pins. Rows are 0.27 um high and sites 0.054 um wide. Signals are
routed on M2 to M7, and M8 and M9 carry the power mesh over the whole die. No layer over the
block is free for the chip's wiring. The outline is locked as a die-area ceiling of
216,630 um2 and was first built in run ``sid_engine_grt_strips``.

Data flows from west to east. The lanes stand in two rows of four, with their input edges
facing a horizontal spine between the rows and their output edges facing a result strip along
the north or south edge of the die.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - region
     - size (um)
     - contents
   * - west strip
     - 84.46 wide
     - input skid register beside the header pins, dispatch, table bridge, APB slave under its pins in the north-west corner
   * - spine
     - 30.24 high
     - header broadcast and table bus to the lanes
   * - north and south result strips
     - 40.50 high each
     - the row's merge chain, one AND-OR stage and eleven grant copies at each lane's output edge
   * - east strip
     - 84.78 wide
     - both rows' buffers, the choice between the rows and the output skid register, one bit slice per result pin
   * - channels between lane columns
     - 10.908 wide
     - repeaters, taps, power straps, and the clock trunk in the middle one

Each lane is 77.22 x 154.44 um and keeps a 1.08 um halo free of standard cells. The lanes
stand on a 0.432 um grid, so that their pins on M3 and M5 lie on the top's tracks. The
positions below are those of the final DEF of run ``sid_engine_final``, and the floorplan
script derives the same ones from the lane's LEF.

.. list-table::
   :header-rows: 1

   * - instance
     - row
     - lower left x, y (um)
     - orientation
     - input edge
   * - ``u_lane_0``
     - north
     - 85.536, 226.260
     - R0
     - south, on the spine
   * - ``u_lane_1``
     - north
     - 173.664, 226.260
     - R0
     - south, on the spine
   * - ``u_lane_2``
     - north
     - 261.792, 226.260
     - R0
     - south, on the spine
   * - ``u_lane_3``
     - north
     - 349.920, 226.260
     - R0
     - south, on the spine
   * - ``u_lane_4``
     - south
     - 85.536, 41.580
     - MX
     - north, on the spine
   * - ``u_lane_5``
     - south
     - 173.664, 41.580
     - MX
     - north, on the spine
   * - ``u_lane_6``
     - south
     - 261.792, 41.580
     - MX
     - north, on the spine
   * - ``u_lane_7``
     - south
     - 349.920, 41.580
     - MX
     - north, on the spine

Pins
----

The block has 1,467 signal ports. Positions and layers are read from the final DEF of run
``sid_engine_rebuild``; run ``sid_engine_rebuild2`` kept that floorplan, and the current floorplan
script places them the same way. Bus bits
stand in bit order from south to north, or from west to east on the north edge. The pins of
a group alternate between its two layers in the order listed, which puts the even header and
result bits on M4.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 28 20

   * - ports
     - edge
     - layers
     - position along the edge (um)
     - note
   * - ``in_data[639:0]``
     - west
     - M4, M6
     - y 111.276 to 209.488 and 212.796 to 310.992
     - band centred on the spine, split at ``in_valid``
   * - ``in_valid``
     - west
     - M4
     - y 211.164
     - at the centre of the header band, beside the input skid's control registers
   * - ``in_ready``
     - west
     - M4
     - y 411.276
     -
   * - ``out_data[703:0]``
     - east
     - M4, M6
     - y 101.292 to 320.976
     - band centred on the spine
   * - ``out_valid``, ``out_ready``
     - east
     - M4, M6
     - y 410.796, 411.792
     -
   * - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - north
     - M5, M7
     - x 4.476 to 8.412
     - in that order
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``
     - north
     - M5, M7
     - x 9.424 to 83.244
     - in that order
   * - ``apb_pready``, ``apb_pslverr``
     - north
     - M7, M5
     - x 84.240, 85.212
     -
   * - ``clk``, ``rst_n``
     - north
     - M5, M7
     - x 255.996, 256.976
     - centre of the edge
   * - ``scan_en``, ``test_mode``
     - north
     - M5, M7
     - x 267.228, 268.688
     -
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - M5, M7
     - x 270.156 to 315.792
     - in that order
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - 24 straps each
     - see `Power`_

``out_data[683]`` and ``out_data[703:689]`` are 0 in every result (the top bit of the drop code
and the reserved bits), although they come from flip-flops like the other result bits.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - scan shift period
     - uncertainty, setup and hold (func)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps and 8 ps
   * - ``apb_pclk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - 150 ps and 150 ps

In shift both clocks have 30 ps of setup and 8 ps of hold uncertainty. Cells and nets are
derated by 5% for OCV, and the SRAMs inside the lanes by 10%, since their views are typical
only. Only the table command (a four-phase request and acknowledge with its fields held
stable) and the two synchronized resets cross between the clocks. Paths between the clocks are bounded to one core period
(1.0 ns) with clock latency ignored, and hold between them is not checked.

Port delays are counted from the mean clock arrival at the block's registers, not from the
clock pin. The SDC names as reference pin the register whose clock arrives nearest that
mean (``at_mean_arrival``, from the sign-off command's ``sdc.tcl``). The chip's tree must
therefore clock the parser's and the rewrite stage's registers together with that mean,
which lies later than the ``clk`` pin by the insertion delay below. These arrivals were
measured by ``make clock-report-top`` on the final database of run ``sid_engine_cmd``
(run ``sid_engine_cmd_checks``), whose tree feeds the lanes from an early branch
(``runs/sid_engine_cts.rst``). The lanes' clk pins are reached 329.8 to 351.2 ps before the
register mean at SS. Skew is that of all registers
of the clock, set by the ungated group.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - register mean (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 676.9
     - 90.7
   * - ``clk``
     - TT
     - 509.3
     - 73.7
   * - ``clk``
     - FF
     - 413.4
     - 66.1
   * - ``apb_pclk``
     - SS
     - 340.0
     - 14.4
   * - ``apb_pclk``
     - TT
     - 254.7
     - 12.4
   * - ``apb_pclk``
     - FF
     - 206.1
     - 11.7

The functional budgets are set in ``constraints/sid_engine/func.sdc``. Minimum delays are 0
on all ports. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - reason
   * - ``in_valid``, ``in_data``
     - ``clk``
     - 650
     -
     - the parser's budget leaves 350 ps inside, and the header bits land in flip-flops at the west edge
   * - ``in_ready``
     - ``clk``
     -
     - 650
     - comes straight from a flip-flop
   * - ``out_valid``, ``out_data``
     - ``clk``
     -
     - 450
     - the rewrite stage's budget leaves 550 ps inside, and each bit comes from a flip-flop beside its pin
   * - ``out_ready``
     - ``clk``
     - 450
     -
     - goes only into one flip-flop
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``apb_pclk``
     - 2,250
     -
     - the specification's APB budget, which leaves 2.75 ns of the 5 ns period inside
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_pclk``
     -
     - 2,250
     - as above
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[14:0]``
     - ``clk``
     - 500
     -
     - half a period of their clock, as for any port without a budget of its own
   * - ``scan_out[14:0]``
     - ``clk``
     -
     - 500
     - as above
   * - ``apb_presetn``, ``scan_in[15]``, ``scan_en``
     - ``apb_pclk``
     - 2,500
     -
     - as above, ``scan_en`` against both clocks
   * - ``scan_out[15]``
     - ``apb_pclk``
     -
     - 2,500
     - as above

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In scan shift
(``constraints/sid_engine/shift.sdc``) they are held at 1, both clocks run at 10 ns, and all
ports have 5,000 ps on either side.

The whole sign-off run of the top's final (``sid_engine_signoff_cmd``) passed. Its timing and
the project's flat timing across both levels (``make flat-timing`` on the final of
``sid_engine_cmd``) are below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 10 15

   * - check
     - measured
     - limit
     - run
   * - setup at SS, worst path ``in_data[159]`` into ``head_data[159]``
     - +0.2 ps
     - 0
     - ``sid_engine_signoff_cmd``
   * - hold at SS, TT and FF
     - +19.0, +14.9 and +8.2 ps
     - 0
     - ``sid_engine_signoff_cmd``
   * - port skew and clock-pin slew
     - 26.1 ps and 36.5 ps
     - 50 and 60 ps
     - ``sid_engine_signoff_cmd``
   * - flat timing of paths between lanes and top, setup at SS and hold at FF
     - +6.0 ps and +25.1 ps
     - 0
     - ``sid_engine_cmd``
   * - flat timing inside the top, setup at SS
     - +10.8 ps
     - 0
     - ``sid_engine_cmd``
   * - flat timing inside the top, hold at SS, TT and FF, header inputs
     - -12.1, -6.7 and -12.3 ps
     - 0
     - ``sid_engine_cmd``

Flat timing counts the port budgets from the mean clock arrival of every register, the lanes'
included (644.9 ps at SS and 393.6 ps at FF), where sign-off counts them from the top's own
registers (676.9 and 413.4 ps). Its header inputs under zero in hold (``in_data[574]`` into
``head_data[574]`` at SS, ``in_data[375]`` into ``u_ingress.spare_q[375]`` at FF) lie within
that difference, and sign-off passes them. Its worst crossing in setup is ``cfg_table[1]``
into the table select of ``u_lane_7`` (+6.0 ps at SS). The last stage of the top's flow gives
cells on crossings that flat timing reads under 5 ps at SS their SLVT flavour (35 cells in
``sid_engine_cmd``). Without it, crossings into a lane's table address read up to 36.7 ps
under zero on the top before the table-command mend (``sid_engine_split_eco3``), since such
a path reaches the lane pin with over 100 ps of transition ahead of the lane's input hold
cells.

The top's constraints set the kit's 320 ps transition limit on every pin of the design,
the lanes' pins included, whose views carry no limit of their own. The views' setup and hold
checks are scalars taken at no input transition and without the lane's OCV (see the list of
what the views do not model), so the chip's nets into a lane must keep that limit, and flat
timing is the check of the crossings.

Resets
------

Both resets are active low, may be asserted at any time alone or together, and are asserted
asynchronously and released synchronously inside the block. Each enters the asynchronous
clear of a two-stage synchronizer of its own domain (``u_core_reset``, ``u_apb_reset``), whose
output passes two more flip-flops before any synchronous use. Each domain's synchronized
reset also reaches the other domain through a separate synchronizer. Each lane takes its
reset from a top flip-flop beside its ``rst_n`` pin and registers it once more. The effects
at the ports are specified in the interface document (Leszno-SID interface, Resets).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``rst_n`` (core)
     - ``apb_presetn`` (APB)
   * - minimum assertion
     - 20 ns, with ``clk`` and ``apb_pclk`` running
     - 40 ns, with ``clk`` and ``apb_pclk`` running
   * - while asserted
     - ``in_ready`` and ``out_valid`` low at once, without a clock edge, and APB accesses end with PSLVERR, except that one starting within 4 cycles of ``apb_pclk`` after the fall may complete normally
     - ``apb_pready`` low, and no access is taken
   * - after release
     - ``in_ready`` rises within 16 cycles of ``clk``, and an APB access that starts within 4 cycles of ``apb_pclk`` may end with PSLVERR
     - an access waits up to 6 cycles of ``apb_pclk``, then completes normally, or with PSLVERR while the core is in reset
   * - cleared
     - up to 64 headers in flight (discarded without results), counters, row buffer tag
     - registers, row buffer tag
   * - kept
     - tables, locator block, registers
     - tables, locator block, counters
   * - constraint on the pin
     - input delay 500 ps, path to the synchronizer bounded to 1.5 ns
     - input delay 2.5 ns, path to the synchronizer bounded to 7.5 ns

Recovery and removal at the synchronizers are not checked, because the two stages absorb a
release near a clock edge. The path from ``rst_n`` to ``in_ready`` and ``out_valid`` (and
from ``apb_presetn`` to ``apb_pready``) has the same bound plus the mean register arrival,
so that it keeps the budget that the flip-flops of those ports have. With ``test_mode`` at 1
the synchronizers are bypassed and the reset pins act directly on the logic. This is meant
for scan test only.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with its pins on the M9 straps over the whole
die. There is no power switch and no second domain.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
   * - both
     - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54
     - 0
   * - ``sid_lane``
     - M5
     - straps
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - ``sid_engine``
     - M5
     - straps
     - 0.12
     - 0.072
     - 10.8
     - 0.3
   * - both
     - M6
     - straps, the lane's supply pins
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - ``sid_engine``
     - M7
     - straps over the whole core, onto the lanes' M6 pins
     - 0.544
     - 0.544
     - 10.8
     - 2.7
   * - ``sid_engine``
     - M8
     - mesh
     - 1.6
     - 1.6
     - 21.6
     - 5.4
   * - ``sid_engine``
     - M9
     - mesh and supply pins
     - 1.6
     - 1.6
     - 21.6
     - 5.4

The pitch is that of one VDD and VSS pair. At the top the M5 and M6 straps lie only in the
strips, the spine and the channels, and no top strap below M7 crosses a lane. Vias above M6
use a cut pitch of 0.078 um, and 0.114 um from M8 to M9. In each lane the SRAMs' M4 supply
pins join the M5 straps over them.

The bumps stand in arrays centred on the die. The VDD bumps and the VSS bumps each lie on a
43.2 um grid (twice the M9 strap pitch), and the two grids are offset by half a pitch in x
and y. Each bump is a 16 um square pad over one M9 strap of the same rail. The IR analysis
feeds the rail at points 2 um apart along that strap under the pad. ``make power-sources``
writes these points from the top's database into the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - columns x rows
     - first pad centre x, y (um)
     - pitch (um)
   * - VDD
     - 120
     - 12 x 10
     - 9.68, 16.74
     - 43.2
   * - VSS
     - 108
     - 12 x 9
     - 28.08, 38.34
     - 43.2

Static IR drop is at most 3% per rail. Because the two levels' drops add, the limit is
shared out as below. Each SRAM is counted at 3 mW (full read rate), and the activity comes
from the testbench's sustained workload. The figures below rest on that SRAM power and are
estimates.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - worst drop
     - power
     - run
   * - ``sid_lane``, inside the lane
     - 0.5%
     - 0.36%
     - 28.5 mW
     - ``sid_lane_final_eco2``
   * - ``sid_engine``, from the bumps to the lane pins
     - 2.5%
     - VDD 1.788%, VSS 2.262%
     - 247.4 mW with the lanes
     - ``sid_engine_signoff_cmd``

The top's worst drops lie at ``u_lane_2`` (VDD, 12.5 mV) and ``u_lane_6`` (VSS, 15.8 mV),
within the top's share.

Scan
----

All flip-flops are ``SDFH`` scan flip-flops, except the first two stages of each reset
synchronizer (four flip-flops). Chains are stitched by placement, do not mix the clocks, and
contain no lockup latch. Chains 0 to 14 shift on ``clk`` and pass through the lanes'
chains (eight in each lane, 708 flip-flops each), and chain 15 holds the ``apb_pclk``
flip-flops. The top's own flip-flops of each clock stand at the head of its chains, and from
the current build on each chain ends in the top flip-flop nearest its ``scan_out`` pin.
``scan_en`` drives the scan enables and the test enables of the clock gates. In shift
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - lane chains in each
     - length
   * - 0 to 3
     - ``clk``
     - 5
     - 3,542
   * - 4 to 9
     - ``clk``
     - 4
     - 3,396
   * - 10 to 14
     - ``clk``
     - 4
     - 3,395
   * - 15
     - ``apb_pclk``
     -
     - 270

These lengths are those of run ``sid_engine_cmd``. ``SDFHx1`` has only an inverted output. Each stage inverts, and a chain of odd length
returns its data inverted. ``make scan-shift-top`` shifts one pseudo-random stream through
every chain in a zero-delay simulation, and passed on the final of ``sid_engine_cmd`` (run
``sid_engine_cmd_checks``, Verilator, two random initial states). Shift timing is left to timing analysis in the shift mode.

Views
-----

The views are made by make from the committed files. The lane is built first, and the top is
placed and routed on the lane's views.

.. list-table::
   :header-rows: 1
   :widths: 18 32 20 30

   * - view
     - ``sid_lane``
     - ``sid_engine``
     - made by
   * - LEF
     - ``build/sid_lane/views/sid_lane.lef``
     - open
     - ``make lane-views`` (``mk/views.mk``), ``write_abstract_lef -bloat_occupied_layers`` in the SS session of ``flow/lib/abstract.tcl``
   * - Liberty, SS, TT and FF
     - ``build/sid_lane/views/sid_lane_SS.lib`` and the like
     - open
     - the same target, ``write_timing_model`` in one OpenROAD session per corner
   * - netlist
     - ``6_final.v``, and ``6_final_pg.v`` with the supply pins
     - the same
     - ``make lane-final`` and ``make top-final`` (``flow/lib/final.tcl``)
   * - SPEF
     - ``6_final.spef``
     - the same
     - the same targets, extracted with the platform's ``rcx_patterns.rules``
   * - DEF
     - ``6_final.def``
     - the same
     - the same targets
   * - SDC, by mode
     - ``constraints/sid_lane/func.sdc``, ``shift.sdc``
     - ``constraints/sid_engine/func.sdc``, ``shift.sdc``
     - committed
   * - GDS
     - ``6_final.gds``
     - ``6_final.gds`` with the lanes' layout merged in
     - ``make lane-gds`` and ``make top-gds``, ``flow/lib/gds.py`` (KLayout)

The files of a level lie in ``build/sid_lane`` or ``build/sid_engine``. Each Liberty view is
written in a session that reads one corner only, because a view written with several corners
loaded gets the slow clock-to-output at all corners. The lane's views are written from
``constraints/sid_engine/lane_views.sdc``, which keeps the lane's clock and derates and gives
no driving cell and no uncertainty, since the top applies them at the lane pins. The derates
do not reach the views (see below). The
views carry the lane's tree, and the top's tree reads each lane's insertion delay from them.
For its build the top takes the same views through ``make lane-abstract``
(``mk/top.mk``) into ``build/sid_lane/abstract``, from the final lane by default
(``LANE_VIEW_STAGE`` 6_final). ``make top-final`` writes the top's final database from its
three ECO rounds on the routed database (``make top-eco``, ``5_3_eco``, ``5_4_eco`` and
``5_5_eco``) and a last stage, ``5_6_flat`` (``make top-flat-eco``), which gives cells of the
top a faster threshold-voltage flavour where flat timing with the routed lanes reads a path
under 5 ps at SS. A swap keeps the cell's layout, so the routed wires stand. Swaps that would
leave hold under 10 ps at FF are taken back (``flow/lib/flat_eco.tcl``,
``flow/lib/flat_swap.tcl``, ``flow/sid_engine/flat_eco.tcl``).
``make top-views`` writes the top's LEF and its Liberty at SS, TT and FF in the same way as the
lane's. The top's views in ``build/`` come from ``sid_engine_cmd``, signed off in
``sid_engine_signoff_cmd``.

``flow/lib/final.tcl`` also writes ``6_final.sdc``. Because it is written from the flow's
SDC and not from a mode's, it cuts the setup of ``scan_en`` and ``test_mode`` and holds no
case analysis. Its port delays are resolved against one register clock pin. The mode SDCs source
the sign-off command's ``sdc.tcl`` and find that pin when they are read.

The views do not model the following:

* The kit's SRAM views are typical only. Timing through the SRAMs carries a 10% derate in
  place of 5%, and each SRAM is counted at a fixed 3 mW. SRAM timing and all power and IR
  figures are therefore estimates. No lane port path passes an SRAM, because the lane ports
  are registered.
* Extraction uses one rules file, the platform's ``rcx_patterns.rules``. Each SPEF is one RC
  corner, and the same parasitics serve SS, TT and FF.
* The Liberty views hold timing only, with no power data. Chip-level power must take the
  figures in `Power`_ or the netlists with the chip's activity.
* The lane's Liberty views carry no OCV inside the lane. ``write_timing_model`` sets the
  derates aside while it builds the model: views written with and without the derates of
  ``lane_views.sdc`` are identical (run ``sid_lane_views_slew``, ``runs/lane_view_margins.rst``).
  The top's 5% cell derate applies to the lanes' clock-to-output arcs, which are cell arcs,
  but not to their setup and hold checks. At ``cfg_addr[1]`` into ``u_lane_0`` this leaves
  26.3 ps of the lane's OCV out of the setup check at SS.
* The views' setup and hold checks are scalars taken at an ideal transition on every pin,
  ``clk`` included. At ``cfg_addr[1]`` the 111.9 ps that the top delivers costs 30.6 ps of setup
  inside the lane, and the 55 ps on the lane's ``clk`` gives back 12.0 ps. Sign-off through the
  views reads that path met by 12.4 ps, flat timing reads it missed by 36.7 ps, and these
  terms make up the difference. The chip's timing of the lane inputs should therefore rest on
  flat timing, or on views written at a budgeted input transition together with setup and
  hold uncertainty at the lanes' clock pins for the lane's OCV (about 27 ps at SS).
* The kit ships no layout for its SRAMs. Their cells in the GDS are empty, and DRC and LVS
  see them as abstracts. The kit also ships no simulation model of ``fakeram7_64x256``, and
  the project's model is in ``rtl/models``.
* Hold between ``clk`` and ``apb_pclk``, and recovery and removal of the two resets, are not
  checked (see `Clocks and port timing`_ and `Resets`_).

Layer RC correlation and stage margins
--------------------------------------

Before detailed routing each level estimates wire parasitics from per-layer R and C fitted to
the extraction of this block. ``scripts/fit_layer_rc.tcl`` fits the capacitance and
resistance of M2 to M6 and the via resistances on the routed nets longer than 20 um. M1 and
M7 keep the platform's values. The files give R in kohm/um and C in fF/um. The tables below
give them in ohm/um and fF/um.

The lane's file, ``flow/sid_lane/layer_rc.tcl``, was written by ``make layer-rc-lane`` from
``build/sid_lane/6_final.odb`` and ``6_final.spef`` of run ``sid_lane_route``, the first routed
lane. On those 3,763 nets the fit puts the capacitance of 49.8% and the resistance of 60.8%
within 10% of extracted.

.. list-table::
   :header-rows: 1

   * - layer or via
     - R (ohm/um, ohm a via)
     - C (fF/um)
     - source
   * - M1
     - 70.42
     - 1e-10
     - platform
   * - M2
     - 39.63
     - 0.1562
     - fitted
   * - M3
     - 36.91
     - 0.1894
     - fitted
   * - M4
     - 22.39
     - 0.1923
     - fitted
   * - M5
     - 19.58
     - 0.1645
     - fitted
   * - M6
     - 12.03
     - 0.1559
     - fitted
   * - M7
     - 12.53
     - 0.1470
     - platform
   * - V1 to V3
     - 15.14
     -
     - fitted
   * - V4 and V5
     - 10.38
     -
     - fitted
   * - V6 and V7
     - 7.22
     -
     - fitted
   * - V8
     - 5.54
     -
     - fitted
   * - signal wire, unassigned layer
     - 30.73
     - 0.1751
     - fitted
   * - clock wire, unassigned layer
     - 32.89
     - 0.1738
     - fitted

The top's file, ``flow/sid_engine/layer_rc.tcl``, was written by ``make layer-rc-top`` from
``build/sid_engine/6_final.odb`` and ``6_final.spef`` of run ``sid_engine_final``, the
router's database that ``sid_engine_signoff`` judged. On those 15,865 nets the fit puts the
capacitance of 31.7% and the resistance of 77.9% within 10% of extracted. The top uses it
from floorplan on, starting with the current build.

.. list-table::
   :header-rows: 1

   * - layer or via
     - R (ohm/um, ohm a via)
     - C (fF/um)
     - source
   * - M1
     - 70.42
     - 1e-10
     - platform
   * - M2
     - 32.37
     - 0.1829
     - fitted
   * - M3
     - 30.99
     - 0.1223
     - fitted
   * - M4
     - 21.34
     - 0.2086
     - fitted
   * - M5
     - 18.89
     - 0.1264
     - fitted
   * - M6
     - 12.22
     - 0.2418
     - fitted
   * - M7
     - 12.53
     - 0.1470
     - platform
   * - V1 to V3
     - 14.00
     -
     - fitted
   * - V4 and V5
     - 9.60
     -
     - fitted
   * - V6 and V7
     - 6.67
     -
     - fitted
   * - V8
     - 5.13
     -
     - fitted
   * - signal wire, unassigned layer
     - 25.92
     - 0.1736
     - fitted
   * - clock wire, unassigned layer
     - 26.27
     - 0.1548
     - fitted

Note that the top routes signals on M7, whose values are still the platform's.

``make rc-correlation-lane`` and ``make rc-correlation-top`` compare the global route of a
level, timed with its layer RC, with the extraction of the same level after routing. The
requirement is that global-route capacitance lies within 10% of extracted on 90% of the nets
longer than 20 um, and that wire delay lies within 10% on the 200 worst setup paths at SS.
Both levels miss it on all runs so far.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 12 14 14

   * - level and run
     - layer RC at global route
     - capacitance within 10%
     - capacitance ratio, median (5%, 95%)
     - worst paths found at global route
     - paths with wire delay within 10%
     - summed wire delay, global route over extracted
   * - ``sid_lane``, ``sid_lane_final``
     - fitted on ``sid_lane_route``
     - 48.2%
     -
     -
     - 27 of 200
     - 0.77
   * - ``sid_lane``, ``sid_lane_final_eco2``
     - fitted on ``sid_lane_route``
     - 48.1% (2,036 nets)
     - 0.927 (0.723, 1.317)
     - 94 of 200
     - 16 of 200
     - 0.769
   * - ``sid_engine``, global route of ``sid_engine_grt_strips``, extraction of ``sid_engine_final``
     - platform
     - 31.3% (4,961 of 15,865 nets)
     - 0.907 (0.743, 1.503)
     - 200 of 200
     - 0 of 200
     - 0.740
   * - ``sid_lane``, ``sid_lane_signoff``
     - fitted on ``sid_lane_route``
     - 49.2% (2,080 nets)
     - 0.931 (0.735, 1.329)
     - 200 of 200
     - 24 of 200
     - 0.804
   * - ``sid_engine``, ``sid_engine_rebuild``
     - robust fit
     - 54.0% (8,203 of 15,188 nets)
     - 1.031 (0.852, 1.648)
     - 200 of 200
     - 51 of 200
     - 0.838
   * - ``sid_engine``, ``sid_engine_cmd`` (run ``sid_engine_cmd_checks``)
     - robust fit
     - 54.8% (9,078 of 16,566 nets)
     - 1.021 (0.851, 1.635)
     - 5 of 200
     - 0 of 200
     - 0.582

At both levels global route sees about three quarters of the extracted wire delay on the worst
paths. In the lane only 94 of the 200 worst paths could be timed again at global route. Of the
others, 95 pass through pins that global route does not have (cells added later) and 11 take
another path there. On the final top of ``sid_engine_cmd`` only 5 of the 200 worst paths exist at global route, since the
others run through cells that the ECO rounds added, so its path figures rest on those 5.

Placement, clock tree and global route each repair setup to a written margin, so that a
stage's worst slack less its margin predicts the sign-off WNS. ``make stage-margins-lane`` and
``make stage-margins-top`` hold each stage, with its margin, to at most 30 ps below the
sign-off WNS at SS and not above it. The margins are set in ``flow/<level>/setup.tcl``
(placement and tree) and ``flow/<level>/route.tcl`` (global route). The lane's are 30 ps at
all three stages. The top's are still 0.

The lane's stage figures come from the stages of run ``sid_lane_final`` and are judged
against two sign-off runs. The first sign-off WNS is +31.8 ps (run ``sid_lane_final``, folder
``sid_lane_run2``), and the second +20.1 ps after the two ECO rounds (run
``sid_lane_final_eco2``, folder ``sid_lane_run``). On the signed-off lane (run
``sid_lane_signoff``, +25.5 ps) placement reads +32.9 ps, 22.6 ps below with its margin, and
passes, while the tree (-6.3 ps) and global route (-26.7 ps) read 61.8 and 82.2 ps below and
fail. Both end on the policy table's ``hdr_valid`` inputs, which only the second ECO round
fixed by clocking the table later.

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ps)
     - stage WNS at SS (ps)
     - WNS less margin (ps)
     - below +31.8 ps
     - below +20.1 ps
   * - placement
     - 30
     - +36.7
     - +6.7
     - 25.1, pass
     - 13.4, pass
   * - clock tree
     - 30
     - +23.6
     - -6.4
     - 38.2, fail
     - 26.5, pass
   * - global route
     - 30
     - +31.2
     - +1.2
     - 30.6, fail
     - 18.9, pass

The top's stage figures come from the stages of run ``sid_engine_cmd``, whose routed
database three ECO rounds and the last stage changed into its final. They are judged against
the sign-off WNS of that final, +0.2 ps (run ``sid_engine_signoff_cmd``, ``make
stage-margins-top`` in run ``sid_engine_cmd_checks``).

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ps)
     - stage WNS at SS (ps)
     - with the margin (ps)
     - below +0.2 ps (ps)
     - result
   * - placement
     - 95
     - +16.9
     - -78.1
     - 78.3
     - fail
   * - clock tree
     - 35
     - -51.2
     - -86.2
     - 86.4
     - fail
   * - global route
     - 30
     - -63.5
     - -93.5
     - 93.7
     - fail

The tree's worst path is ``u_merge.u_south.slot0_q[3]`` into ``u_lane_1`` and global
route's the header input ``in_data[86]`` into ``u_ingress.spare_q[86]``. The repairs of those
stages leave them, and the ECO rounds after detailed route close them. Every stage therefore
reads below sign-off by more than its margin can cover. On the top before the
table-command mend (``sid_engine_split``, judged against +0.4 ps in
``sid_engine_signoff_eco3``) the same margins left placement, the tree and global route 78.9,
149.4 and 74.2 ps below, and on the earlier top of ``sid_engine_rebuild2``, judged against its
sign-off of -54.8 ps (``sid_engine_signoff_trim``), 25.7, 77.6 and 70.1 ps below.

With the margins of 40, 20 and 15 ps, run ``sid_engine_rebuild`` read 43.8, 5.7 and 6.6 ps
better than its sign-off (-67.2 ps). The margins of 95, 35 and 30 ps derived from those figures
leave placement 5.2 ps better than sign-off, and the tree and global route 46.7 and 39.2 ps
below it. The tree and global route repairs stop at about -95 ps on the south grant copies,
whose launch and capture clocks part near the root, so a margin cannot bring those stages
within 30 ps until that path closes. The two builds differ in more than their margins (the
padding ahead of the hold repair and the transition limit at the lane pins), and their worst
paths are not the same, so a margin taken from one build does not carry over to the next.

Figures from earlier runs
-------------------------

The figures in this note come from the runs that each names. The top's figures come from the
final of ``sid_engine_cmd``, its sign-off ``sid_engine_signoff_cmd`` and the project's checks
on it (``sid_engine_cmd_checks``), except where a row or paragraph names an earlier run for
comparison. Others come from earlier runs and are made again by ``make signoff`` from a clean
checkout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figures
     - run so far
     - made again by
   * - IR drop and power of the lane
     - ``sid_lane_final_eco2``, ``sid_lane_signoff_split``
     - the lane's whole sign-off run
   * - RC correlation of the lane
     - ``sid_lane_final``, ``sid_lane_final_eco2``, ``sid_lane_signoff``
     - ``make rc-correlation-lane``
   * - stage margins of the lane
     - ``sid_lane_final``, ``sid_lane_final_eco2``, ``sid_lane_signoff``
     - ``make stage-margins-lane``

The fitted layer RC tables stay as they are until a level is fitted again. Pin positions,
lane positions, the grid and the bump arrays are set by the floorplan and grid scripts and do
not change with the final run unless those scripts do.
