ECO round on the routed top: hold padding, slew splits and their extraction
===========================================================================

The top's ECO stage (``make top-eco``, ``flow/lib/eco.tcl`` with ``flow/sid_engine/eco.tcl``)
ran on the routed top of ``sid_engine_rebuild2`` (``5_2_route.odb``), and the final database and
GDS were taken from it for the first time (``top-final`` read ``5_3_eco``, and reads the
second round's ``5_4_eco`` since commit e3cfeb3). The stage's
aim was the three open classes of ``sid_engine_signoff_rebuild2``: header and APB hold, the 21
slew pins, and the south grant copies' setup.

What the round does
-------------------

On the extracted routed top, before any change:

* **Slew.** Every net of 20 um or more whose extracted slew exceeds 280 ps at a load is split:
  the loads beyond half the distance of the farthest get a BUFx8 at their centre. A net with
  one load gets a BUFx12f driver where it is driven by a buffer. More than 60 such nets stop
  the round. The scan-enable nets of the row at y 210 um were 75 um long with 26 pins and
  BUFx8 drivers. They read 64 ps at the driver and up to 351.6 ps at the far SE pins: the wire
  of these nets, not the driver, sets the slew.
* **Setup.** The setup repair sizes only, with 10 ps of margin.
* **Hold.** Delay cells (HB1xp67) go ahead of the named hold endpoints: the header register,
  the spare entry, the APB registers and the ``accepted`` flag. After them, the hold repair
  keeps 5 ps of setup.
* **The ``accepted`` flag.** The AND gate ahead of it becomes AND3x4 (SLVT) before its padding.
  It missed hold by 21.6 ps at FF with 78.0 ps of setup, through an AND3x1 of 82 ps at SS.

First run (sid_engine_eco_pads, stopped)
----------------------------------------

The first run, at commit 983137d, had no entry for ``accepted``.

* The slew step split 20 of 39 nets over 280 ps and gave 17 a stronger driver.
* The setup repair found 58 endpoints and resized 27 cells, ending at +10.0 ps.
* The padding put 3,069 cells ahead of 1,434 endpoints.
* The hold repair then found 35 endpoints, the worst ``accepted`` at -29.0 ps. It inserted
  nothing (RSZ-0064).
* The stage touched 4,486 nets and, for the first time, cleared wires (1,391 nets).

The router's passes went 3,572 and 230. It stopped in its third pass with DRT-1231 at
``u_ingress.spare_q[222]/SI``, a pin left without an access point next to the new cells.
The stage's second attempt, which clears that net, was stopped by hand after 3 minutes. The
run then started again with the gate change and with that pin's net cleared from the start.

Second run (sid_engine_eco_pads2)
---------------------------------

The second run, at commit fec9123, took 58 minutes: 8 before detailed routing and 45 in it.

* The padding put 3,074 cells ahead of 1,435 endpoints.
* The hold repair inserted 6 cells and reported -0.016 ps at ``head_data[83]``.
* The setup repair again reported +10.0 ps.

=====  ==========  ========
pass   violations  time
=====  ==========  ========
0      3,628       23 min
1      228         19 min
2      160         1 min
3      0           1 min
=====  ==========  ========

The router converged in four passes, with no DRT-1231. The round's report reads 4,495 nets
touched, 1,395 cleared, and one pin's net cleared for access.

Final database, on the flow's constraints (``6_final.rpt``)
------------------------------------------------------------

===================  ===========================  ===========================
figure               ``sid_engine_rebuild2``      ``sid_engine_eco_pads2``
===================  ===========================  ===========================
cells                52,546                       55,646
SLVT share           3.3%                         3.2%
setup at SS          -84.0 ps, tns -1,550.1 ps    -85.7 ps, tns -4,084.4 ps
hold at SS           -30.9 ps                     +18.3 ps
hold at FF           -25.6 ps                     -1.9 ps, tns -3.6 ps
slew over 320 ps     21 pins at SS (sign-off)     one pin, 320.07 ps at SS
===================  ===========================  ===========================

Hold at SS is met, and the slew class is down to one pin. The one pin left,
``slew_split_846811/A``, is the input of a split buffer, so a net that was split is still
long ahead of its new buffer.

The round's own readings were optimistic. It reported +10.0 ps of setup, but the extracted
final reads -85.7 ps with 2.6 times the negative slack. Two classes fail setup
(a probe on the final database, the 400 worst paths under zero):

* **Grant copies:** 31 endpoints, ``grant_q`` to ``grant_copy_q``, as before.
* **Header and spare entry:** 153 header endpoints and 118 of the spare entry, with one
  ``spare_valid_q``. The padding itself cost them their setup. ``head_data[79]`` got four
  cells: setup went from 93.6 to 3.1 ps and hold from -30.9 to +26.2 ps, so each cell cost
  22.6 ps of setup.

Cause: parasitics of the nets that an ECO changes
-------------------------------------------------

In the ECO session the extracted SPEF is read once. A net whose pins change (a new cell
ahead of a pin, a resized or replaced cell) loses its extracted parasitics. The resizer has
no estimate to put in their place (EST-0027, "no estimated parasitics. Using wire load
models"), and the kit's libraries have no wire-load model, so such a net is timed without
wire.

* **Padding.** The first pad at ``head_data[79]`` took the 63 um wire from the AND-OR gate
  at the west ports out of the timing. Hold then read short, so more pads followed. Setup
  read long, so the setup guard let them in.
* **Setup repair.** The repair's +10.0 ps came from the same loss. The grant path's resized
  gates were timed without their wires.

Two ways of giving the changed nets an estimate were tried in probes on the final database:

* ``estimate_parasitics -placement`` before ``read_spef``;
* ``global_route -start_incremental`` and ``estimate_parasitics -global_routing`` before
  ``read_spef``.

With either, a resize afterwards was timed with the estimate: OR3x2 to OR3x4 on the grant
path read -99.6 ps, against -85.7 ps before. But ``insert_buffer`` and ``repair_timing`` both
stopped with EST-0104 ("inconsistent parasitics state"). So neither serves an ECO that
inserts cells.

The flow now counts the padding from the extracted slacks before any insertion (commit
5d824ec). Each delay cell is taken to cost 23 ps of setup and give 12 ps of hold, from
``head_data[79]`` above, and an endpoint gets as many as its hold asks and its setup allows,
at most six. On the routed top of ``sid_engine_rebuild2``, a probe of the count plans 2,536
cells for 1,278 of the 1,435 endpoints. For 65 of them, setup leaves too little room to reach
the 10 ps hold target. No routed run has used the count yet.

The grant copies
----------------

The south row's grant copies miss setup from ``grant_q`` by up to 85.7 ps at SS. The path
has about 930 ps of logic and wire, all SLVT but the capture flop. Its gate delays include
the row's long wires: the OR3 after a 20 fF net takes 114 ps, and the NAND2 after a 28 fF net
117 ps.

The launch clock leaves the capture clock's branch 131 ps after the root. Of about 700 ps of
insertion, some 575 ps on each side are therefore not common. The derates open 91 ps between
the late launch (706.4 ps) and the early capture (615.2 ps), and the reconvergence credit
gives back only 16.4 ps.

A probe read each copy's input setup, output setup and input hold:

* Twenty of the 31 failing copies have output slack to give. Delay buffers at their clock
  pins, counted as above (about 24 ps each, at most four, 10 ps kept on the outputs and on
  hold), plan 41 buffers at 20 copies. The estimate of the worst setup goes from -85.7 to
  -57.4 ps (commit 9cb3f71).
* The other eleven have 8.8 to 43.1 ps on their outputs and cannot take enough.
* The grant register cannot move earlier instead, since ``grant_q[3]`` has 16.8 ps of setup
  at its own input.

An ECO therefore cannot close this path. It needs the launch and capture clocks to share
most of their tree (the tree stage), or the next grant computed beside each copy (the RTL).

Whole sign-off (sid_engine_signoff_eco)
---------------------------------------

``make signoff-top SIGNOFF_JOBS=12`` ran on the final database of ``sid_engine_eco_pads2`` at
commit fec9123. It took 106 minutes, the last 30 of them in DRC: an
ECO run shared the cores from minute 77 on.

.. code-block:: text

   SIGNOFF OPEN sid_engine (not signed off): 27 passed; open: slack, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record

====================  ================================  ================================
check                 ``sid_engine_signoff_rebuild2``   ``sid_engine_signoff_eco``
====================  ================================  ================================
setup at SS           -84.0 ps, 45 endpoints            -85.7 ps, 269 of 18,804 endpoints,
                                                        tns -3.657 ns
hold at SS / TT / FF  -31.0 / -25.0 / -22.5 ps          +19.2 / +16.9 / +0.6 ps
hold in shift         met                               met (+0.6 ps at FF)
slew over 320 ps      21 pins at SS                     one pin at SS, 320.07 ps
routing, DRC, LVS     pass (rows removed)               pass
IR drop, power        VDD 1.79%, VSS 2.26%; 247.2 mW    VDD 1.79%, VSS 2.26%; 247.3 mW
====================  ================================  ================================

Hold is met at every corner in both modes, and 20 slew pins of 21 are gone. Routing, DRC (448
windows) and LVS pass on the ECO'd database. The worst setup path is the grant copies' path,
as before. The other endpoints that miss setup are the header and spare-entry paths, after the
padding. The flow's constraints on the same database list 153 header and 118 spare-entry
endpoints under zero, with the 31 grant copies. The power and the IR drop rest on the SRAMs'
typical-only views and are estimates.

Own checks on this final database
---------------------------------

=====================  =======================================================================
check                  result
=====================  =======================================================================
scan shift             passes, 16 chains of 271 to 3,542 flops (the object folder was removed
                       before the run; the compile passed at the first attempt)
Vt mix                 passes, SLVT 3.16% of cells (lane 0.90%)
clock report           SS register mean 662.9 ps, skew 122.3 ps, worst register clock-pin slew
                       53.0 ps; lane clk pins 312.9 to 323.0 ps before the mean; TT 498.7 /
                       87.8 ps, FF 405.2 / 72.5 ps
flat timing            crossings -8.7 ps setup at SS (was -29.3); top -85.7 ps; hold top
                       +7.4 ps at SS and -6.6 ps at FF (``in_data[97]`` to ``head_data[97]``,
                       +0.6 ps at sign-off's FF through the lanes' views); lanes +41.6 ps setup
                       and +6.3 ps hold at FF
RC correlation         fails, 55.2% of the nets over 20 um within 10%, as before. None of the
                       200 worst paths is found at global route, since each runs through a
                       cell that the ECO added, so the path figure cannot be read on a final
                       database that an ECO changed
stage margins          fails against -85.7 ps: placement 5.2 ps better, tree and global route
                       46.7 and 39.2 ps below
=====================  =======================================================================

Third run (sid_engine_eco_pads3), not signed off
------------------------------------------------

After the sign-off's timing had been read, the ECO stage ran again from the same routed top at
commit a8cecf0. This run added three things:

* the counted padding;
* the grant copies' skew;
* a buffer halfway for a single far load.

Its first minutes and the first router pass shared the cores with the sign-off's DRC and with
CI.

* The skew step added 41 buffers at 20 grant copies.
* The slew step split 20 nets and strengthened 17, as before.
* The padding put 2,537 cells ahead of 1,278 of the 1,435 endpoints. For 65 of them, setup
  left too little room to reach 10 ps of hold.
* The hold repair, on its own readings, found 96 endpoints and inserted nothing. The worst
  was ``u_ingress.spare_valid_q`` at -5.1 ps, which is not among the padded endpoints.

The round touched 4,009 nets and cleared 1,405. Its router went 3,511, 248, 173, 3 and 0
violations in five passes, 61 minutes in all (34 and 24 for the first two passes).

The final database, GDS and views of this run replaced those of ``sid_engine_eco_pads2`` in
``build/``. Its own report, on the flow's constraints:

===================  ============================  ============================
figure               ``sid_engine_eco_pads2``      ``sid_engine_eco_pads3``
===================  ============================  ============================
cells                55,646                        55,150
setup at SS          -85.7 ps, tns -4,084.4 ps     -56.4 ps, tns -2,586.8 ps
hold at SS           +18.3 ps                      +6.0 ps
hold at FF           -1.9 ps, tns -3.6 ps          -5.7 ps, one endpoint
===================  ============================  ============================

This database has not been signed off. Its figures come from the final stage's extraction on
the flow's constraints, which read hold at FF 2.5 ps below sign-off on ``sid_engine_eco_pads2``
(-1.9 against +0.6 ps).

A probe of this final database, on the flow's constraints, read these results:

* **Setup.** Among the 1,000 worst paths, those under zero end at 18 grant copies
  (``grant_copy_q[6]`` worst, -56.4 ps), 102 spare-entry bits and 69 header bits. The counted
  padding still cost those endpoints setup, though less than before. Their margins were not
  read, so the cause is open.
* **Hold.** The one FF miss is ``in_valid`` into ``u_ingress.spare_valid_q`` (-5.7 ps). It is
  not among the padded endpoints, and the previous run's padding had left it met.
* **Slew.** No pin is over 320 ps.

Second ECO round (sid_engine_eco_trim)
-------------------------------------

A probe of the third run's final database read the spare-entry and header endpoints under
zero. All of them start at ``in_data``. Their hold at FF stood at 23.9 to 34.4 ps, against
the 10 ps that the count aimed at:

.. code-block:: text

   u_ingress.spare_q[150]$_DFF_P_/D  setup -33.6  hold 34.0  7 delay cells
   u_ingress.spare_q[90]$_DFF_P_/D   setup -32.7  hold 33.4  6 delay cells
   head_data[101]$_DFF_P_/D          setup -29.5  hold 25.2  7 delay cells

Six of the seven cells ahead of ``spare_q[150]`` came from the padding at the tree and global
route stages, and one from the ECO. The cells nearest the flop drove 2.6 and 4.1 fF of
wire, at 52 ps each at SS against 19 ps for a cell on a short net. One cell of a short net
gives about 19 ps at SS and 9.5 ps at FF, so these endpoints had setup to win back.

The fix is a second ECO stage, ``5_4_eco``, on the first round's routed database (commit
440913b). It takes delay cells out again ahead of spare-entry and header endpoints that miss
setup, counted from the extracted slacks before any change:

* only cells whose delay is within 1.3 times the chain's shortest at FF, so that the cell
  ahead then drives a net of about the same load;
* one at a time, until setup reaches 10 ps or hold would fall under 12 ps.

``remove_buffers`` stopped the first attempt with GRT-0703 (no segment at the pin position),
because it merges the two nets' global routes. The cells are now removed by moving their
loads to the input net and destroying the cell and its net, so the incremental global route
only sees changed nets. The round also pads ``u_ingress.spare_valid_q``, and does not repeat
the first round's driver swap, whose pin is now driven by a delay cell.

The round took out 166 cells ahead of 149 endpoints. Its estimates left 8 of them under
zero. Sizing resized 301 cells (263 of them to SLVT). The counted padding added 224 cells at
223 endpoints, and the slew step strengthened three drivers. No skew buffer was added, since
no grant copy had output slack left. It touched 1,104 nets. The router went 1,247, 50, 28,
1, 1 and 0 violations in six passes, in 56 minutes (26 and 27 for the first two).

===================  ============================  ============================
figure               ``sid_engine_eco_pads3``      ``sid_engine_eco_trim``
===================  ============================  ============================
cells                55,150                        55,208
SLVT cells           3.2%                          3.6%
setup at SS          -56.4 ps, tns -2,586.8 ps     -54.8 ps, tns -581.5 ps
endpoints under 0    18 grant copies, 102 spare-   18 grant copies, 2 header
(1,000 worst)        entry and 69 header bits      bits
hold at SS           +6.0 ps                       +18.7 ps
hold at FF           -5.7 ps                       +1.2 ps (``head_data[115]``)
slew over 320 ps     none                          none
===================  ============================  ============================

These figures come from the final stage's own extraction on the flow's constraints
(``6_final.rpt``) and a probe of the same database.

Sign-off of the second round (sid_engine_signoff_trim)
------------------------------------------------------

``make signoff-top SIGNOFF_JOBS=11`` ran on that final database with the electrical pending
row taken out, since no pin was over the slew limit. It took 93 minutes, 62 of them in DRC,
and shared the cores with flat timing and the own checks for the first 30.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 759 s
   OPEN  slack        35 of 36 items passed, 768 s
           fail setup/func/SS: -0.054846 ns (at least 0), u_merge.u_south.grant_q[1]$_SDFF_PN0_/QN
           to u_merge.u_south.grant_copy_q[6]$_DFF_P_/D; 19 of 18804 endpoints miss, by 0.5786 ns in all
   PASS  routing      6 of 6 items passed, 3422 s
   PASS  drc          3 of 3 items passed, 5561 s
   SIGNOFF OPEN sid_engine (not signed off): 28 passed; open: slack

===================  ============================  ============================
figure               ``sid_engine_signoff_eco``    ``sid_engine_signoff_trim``
===================  ============================  ============================
setup at SS          -85.7 ps, 269 endpoints       -54.8 ps, 19 endpoints
hold at SS, TT, FF   +19.2, +16.9, +0.6 ps         +19.5, +18.8, +3.9 ps
slew over 320 ps     one pin, 320.07 ps            none
checks passed        27                            28
power                247.3 mW                      247.4 mW
IR drop, VDD / VSS   1.79% / 2.26%                 1.79% / 2.26%
===================  ============================  ============================

Of the 19 endpoints, 18 are south grant copies (-54.8 to -5.5 ps), all from
``grant_q[1]``, and one is ``in_data[103]`` into ``head_data[103]`` (-8.2 ps). The power and
the IR drop rest on the SRAMs' typical-only views and are estimates.

Own checks on this final database
---------------------------------

=====================  =======================================================================
check                  result
=====================  =======================================================================
scan shift             passes, 16 chains of 271 to 3,542 flops
Vt mix                 passes, SLVT 3.62% of cells
clock report           SS register mean 663.2 ps, skew 122.0 ps, worst register clock-pin slew
                       53.0 ps; lane clk pins 313.2 to 323.2 ps before the mean; TT 498.9 /
                       87.5 ps, FF 405.4 / 72.2 ps
flat timing            three figures under zero: crossings -9.7 ps setup at SS (``head_data[0]``
                       into ``u_lane_7``'s queue), top -54.8 ps setup at SS, top hold -3.7 ps
                       at FF (``in_data[104]`` into ``head_data[104]``, and six more header
                       bits under zero, which sign-off through the lanes' views reads met);
                       lanes +41.6 ps setup and +6.3 ps hold at FF
RC correlation         fails, 55.0% of the nets over 20 um within 10%; 5 of the 200 worst paths
                       are found at global route, since the rest run through cells that the ECO
                       rounds added, and 2 of them within 10%
stage margins          fails against -54.8 ps: placement 25.7 ps below (passes), tree and
                       global route 77.6 and 70.1 ps below
=====================  =======================================================================

Flat timing reads seven header bits under zero for hold at FF (-3.7 to -0.1 ps). The four
worst of them had 1.4 to 3.6 ps of hold on the flow's constraints and 23 to 27 ps of setup,
which left no room for one delay cell at the 23 ps that the padding counts for it, so they
were not padded.

The grant path
--------------

A probe of the third run's final database placed the south row's control registers and read
the worst grant path cell by cell. ``grant_q`` lies at x = 262 um, its 44 copies between 91
and 290 um, and ``count_q`` at x = 413 um, beside the row-select and pop logic of the result
merge that it feeds. The path leaves ``grant_q`` as ``write``, runs east to the count logic
(an OR3 of 114 ps and a NAND2 of 117 ps at the end of long wires), and comes back through the
room test to the copies. From ``count_q`` itself the same copy has 43.0 ps of slack.

The fix is in the RTL. Each merge row takes its pop from a register, formed a cycle ahead
from the next state of both counts, ``room_q`` and ``last_south_q``, and the grant takes its
room from a kept copy of the count beside it. The trip east and the trip back then fall in
different cycles. A Yosys induction proof of the present merge against the new one passes,
and the bench, coverage and mutant checks pass at both levels with the same latency and
throughput. The change is held on the branch ``merge-pop-register`` and has not been built
into the layout, so ``main`` keeps the RTL that this layout was made from.

Four placements of the top with that RTL were run as probes, in a build outside this
checkout, and read at the placement stage (ideal clocks). The present RTL's placement reads
the grant copies at +96.1 ps or better, and the tree then takes about 190 ps from them
(-97.4 ps at the tree stage), through the skew between ``grant_q`` and its copies and the
derates on their unshared clock paths.

* With the registered pop alone, the placer put the count copy beside ``count_q`` and the
  pops, 420 um from the south grant, and the path still ran there and back: -22.5 ps at
  placement.
* With a second, kept pop register for the grant side, the placer put that register and the
  count copy beside ``count_q`` again in the south row (+47.5 ps on its copies), and beside
  the grant in the north row.
* With the south row's grant-side registers fixed beside its grant register for global
  placement, the north row's went east instead (+59.4 ps on its copies).
* With both rows' grant-side registers fixed, global placement read the south pop copy's
  own input worst (-124.6 ps before repair), since it runs from ``grant_q`` east to the
  counts and back. That run was stopped during its repair.

The row's control therefore needs two halves that meet only through registers: the grant
half beside the copies (``grant_q``, the count copy and a pop copy) and the count half beside
the row choice (``count_q``, the pops and a registered copy of ``write``), each placed with
its half. That RTL has not been written, and the tree still has to keep the grant register
and its copies on a shared branch.

Next steps
----------

The next steps, in order:

1. The split of each merge row's control into a grant half and a count half is built in
   ``sid_engine_split`` (runs/sid_engine_split.rst), whose final stage reads -9.5 ps at SS.
   Its sign-off and own checks come next.
2. Read the stage margins on that build before any margin is changed.
3. Pad the seven header bits that flat timing reads under zero for hold, if the rebuilt top
   leaves them so.
