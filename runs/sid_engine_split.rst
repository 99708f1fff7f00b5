Top rebuilt with the split merge-row control
============================================

The worst setup path of the signed-off top (``sid_engine_signoff_trim``, -54.8 ps at SS) ran
from ``u_merge.u_south.grant_q[1]`` into the south row's grant copies. Within one cycle it went
from the grant register at the lanes east to the row's count beside the choice between the rows,
and back to the copies. The RTL now splits each row's control into a grant half and a count half
that meet only through registers (runs/function.rst, "Split control of the merge rows"), and the
grant half of each row is fixed for global placement beside the middle of its copies.

Placement and tree probes
-------------------------

Two builds of the new RTL were read at placement and at the tree, in build folders outside the
checkout, on the lane views of ``sid_lane_signoff``. In the first (``sid_engine_split_pinned``,
the RTL of commit a2e566a) the grant's copy of the pop was fixed with the rest of the grant half.
It takes ``out_ready`` after the port's 450 ps input delay and the pops' next state from the east
end, and missed setup by 5.3 ps at placement and by 105.4 ps at the tree, while the copies read
+98.2 and +58.6 ps. In the second (``sid_engine_split``, commit 4144617) that register is left to
the placer, which put it beside the pops at the east end.

===========================================  ======================  ========================  ======================
figure at SS                                 ``sid_engine_rebuild2`` ``sid_engine_split_pinned`` ``sid_engine_split``
===========================================  ======================  ========================  ======================
placement, setup worst slack                 +14.5 ps                -5.3 ps                   +16.5 ps
placement, grant copies                      +96.1 ps                +98.2 ps                  +106.3 ps
placement, grant's pop copy                  none                    -5.3 ps                   +151.5 ps
tree, setup worst slack after repair         -97.4 ps                -99.2 ps                  -114.0 ps
tree, grant copies                           +6.8 ps                 +58.6 ps                  +42.0 ps
tree, grant's pop copy                       none                    -105.4 ps                 +57.3 ps
===========================================  ======================  ========================  ======================

The tree's worst setup path in ``sid_engine_rebuild2`` and in ``sid_engine_split`` is a header
input into the spare entry (``in_data[166]`` and ``in_data[175]`` to ``u_ingress.spare_q``), which
the padding at global route and the ECO rounds take up. In ``sid_engine_split`` the copies' worst
path starts at the grant's pop copy at the east end, whose clock arrives 106 ps after the copies'.

Global route
------------

``sid_engine_split`` went on to global route from its tree, with the stage scripts and margins
of ``sid_engine_rebuild2``. The global router needed 12 extra rounds and left no overflow. After
the stage's repair the grant copies read +34.3 ps, where ``sid_engine_rebuild2`` read -95.0 ps
at the same stage, and the merge has no endpoint under zero.

=======================================  ======================  ======================
figure at SS, global route               ``sid_engine_rebuild2`` ``sid_engine_split``
=======================================  ======================  ======================
setup worst slack after repair           -94.9 ps                -43.8 ps
setup tns                                -2,068.4 ps             -128.3 ps
hold worst slack at SS and FF            -11.2 and -9.5 ps       -2.2 and -7.0 ps
grant copies                             -95.0 ps                +34.3 ps
grant's pop copy, D and Q                none                    +73.0 and +34.3 ps
cells, SLVT share                        52,546, 3.3%            52,448, 3.8%
=======================================  ======================  ======================

The worst paths at global route are the core reset and ``rst_n`` into ``in_ready`` (-43.8 and
-34.0 ps), a row buffer into ``u_lane_1/scan_in`` (-42.6 ps) and ``in_valid`` into the ingress
flags (-17.8 ps). ``in_ready`` and the lane's scan input were under zero at this stage in
``sid_engine_rebuild2`` as well, behind the grant copies.

Detailed route and the first ECO round
--------------------------------------

The router reached no violation in six passes (20,223, 4,628, 3,186, 162, 29 and 0) in 85
minutes on 14 threads, part of them shared with a CI run. On the extracted wires the routed top
reads -40.1 ps of setup at SS, where ``sid_engine_rebuild2`` read -84.0 ps, and hold -23.5 ps at
SS and -21.8 ps at FF (-30.9 and -25.6 ps), before any ECO.

The worst setup path is no longer the grant. It runs from a north grant copy of the west lane
(``u_merge.u_north.grant_copy_q[1]``) along the row's merge chain into the row buffer at the
east end (``slot0_q[82]``, -40.1 ps). The row buffer's gated clock arrives 103 ps before the
copy's.

The first ECO round (``5_3_eco``, the settings of ``sid_engine_eco_pads3``) added no skew
buffer, since every grant copy met setup. Its sizing read the row buffers at +10.2 ps on its
own timing. It padded 1,274 of the 1,435 named hold endpoints with 2,393 delay cells (13 of
them short of their 10 ps for want of setup), split 5 nets and strengthened 12 drivers over
280 ps of slew, and touched 3,900 nets. The router took six passes (3,046, 140, 93, 1, 1 and 0),
about 65 minutes.

===========================================  ======================  ======================
figure at SS, extracted after the first      ``sid_engine_eco_pads3`` ``sid_engine_split``
ECO round
===========================================  ======================  ======================
setup worst slack                            -56.4 ps                -56.7 ps
setup tns                                    -2,586.8 ps             -1,536.9 ps
hold worst slack at SS and FF                +6.0 and -5.7 ps        +18.8 and -0.5 ps
worst setup path                             grant copies            header input
cells                                        55,150                  54,850
===========================================  ======================  ======================

Every endpoint under zero for setup is now a header input, into the header register or the
spare entry. The worst, ``in_data[83]`` into ``head_data[83]`` (-56.7 ps), carries an HB4xp67
of 98.1 ps that the global route's hold repair inserted and two HB1xp67 of the padding. The
merge meets setup, the row buffers included.

The second round (``5_4_eco``, as in ``sid_engine_eco_trim``) reads the same figures and takes
148 delay cells out ahead of 138 header and spare-entry endpoints. It leaves ``head_data[83]``
at -32.2 ps on its own reading. The trim takes only padding cells whose delay is within 1.3
times the shortest in the chain, which left the second cell in place, and the repair's HB4xp67
is not a padding cell. The round also pads 277 endpoints for hold. Its router reached no violation in four passes
(742, 19, 18 and 0), about 40 minutes.

The final stage's extraction, on the flow's constraints:

===========================================  ======================  ======================
figure at SS, final                          ``sid_engine_eco_trim`` ``sid_engine_split``
===========================================  ======================  ======================
setup worst slack                            -54.8 ps                -9.5 ps
setup tns                                    -581.5 ps               -47.2 ps
hold worst slack at SS and FF                +18.7 and +1.2 ps       +20.9 and -0.5 ps
worst setup path                             south grant copies      north merge chain
cells, SLVT share                            55,208, 3.6%            54,979, 4.0%
===========================================  ======================  ======================

The header inputs all meet setup after the trim. Five endpoints are under zero, all row
buffers of the north row fed from ``u_merge.u_north.grant_copy_q[1]`` through the merge chain
(``slot1_q[106]`` worst, -9.5 ps). One endpoint misses hold at FF by 0.5 ps (``in_valid`` into
``head_valid``), which no padding list names.

The routed top is in runs/sid_engine_split_final.png, drawn from the final database by
flow/lib/image.tcl and reduced with ``convert -resize 940x -colors 64``, as ``make top-image``
does for the placement.

Sign-off of the second round's final
------------------------------------

The whole sign-off of that final (``sid_engine_signoff_split``, ``make signoff-top
SIGNOFF_JOBS=11`` in a checkout of the branch at 5802aaa, 80 minutes) read the same setup as
the flow, -9.455 ps at SS on 13 of 18,812 endpoints (-60.2 ps in all), from
``u_merge.u_north.grant_copy_q[1]`` into ``u_merge.u_north.slot1_q[106]``. Hold was met at
every corner (+17.9, +6.5 and +2.1 ps at SS, TT and FF), and port skew read 49.2 ps (at most
50 ps). 26 checks passed, DRC on 448 windows and LVS among them. The check ``levels`` failed
because that build folder held no sign-off run of the lane. The lane's run
(``sid_lane_signoff``) judged the same GDS, and it was copied into the next build folder.

Third ECO round
---------------

The north row buffer's two slot gates clock 704 registers each. On the second round's routed
database those registers read -9.5 and -8.7 ps of setup at their inputs, 60.3 and 60.5 ps of
hold, and 120.0 and 145.7 ps of setup on their outputs, and the gates' enables 129.4 ps of
hold. The third round (``5_5_eco``, commit 9921d41) puts one BUFx4 delay buffer ahead of each
gate's clock pin. It also pads the two flags that ``in_valid`` feeds (``head_valid`` at -0.5 ps
of hold at FF and ``u_ingress.ready_q`` at 0.0 ps), and no other endpoint. Sizing took the
round's own reading of 55 endpoints under its 10 ps margin from -1.2 to +10.0 ps, with 68 cells
resized, 63 of them to SLVT. The round touched 135 nets. The router reached no violation in
two passes (295 and 0), 47 minutes on 14 threads with nothing else running.

The two earlier rounds were not run again. Their settings file gained only a block that is
read when the stage is ``5_5_eco``, so their stage digests were rewritten in the build folder
without a rerun. A build from an empty folder runs all three rounds.

===========================================  ======================  ======================
figure, final stage                          second round            third round
                                             (``sid_engine_split``)  (``sid_engine_split_eco3``)
===========================================  ======================  ======================
setup worst slack at SS                      -9.5 ps                 +1.9 ps
setup tns at SS                              -47.2 ps                0.0 ps
hold worst slack at SS and FF                +20.9 and -0.5 ps       +24.8 and +8.3 ps
worst setup path                             north merge chain       ``in_valid`` into
                                                                     ``u_ingress.ready_q``
cells, SLVT share                            54,979, 4.0%            54,985, 4.1%
===========================================  ======================  ======================

The five worst setup endpoints of the final are ``u_ingress.ready_q`` (+1.9 ps, behind its two
new delay cells) and four header and spare-entry inputs (+4.8 to +5.3 ps). No row buffer is
among them.

The routed top is in runs/sid_engine_final.png, drawn from this final as above.


Sign-off of the third round's final
-----------------------------------

A first whole sign-off of this final (``sid_engine_signoff_eco3_try``, in a checkout of
3f15e45) passed every check but ``levels``. Setup read +0.374 ps at SS, where the flow read
+1.9 ps. The lane's sign-off run in that build folder had judged the same GDS, but before the
merge's RTL changed, and ``levels`` takes the RTL of both levels into account. The lane's sign-off was
therefore run again on its unchanged GDS. That run (``sid_lane_signoff_gatesim``) failed
``gatesim`` on every run: the merge's simulation checks fired before the first reset, since a
gate-level run of the lane starts the top's RTL registers at random values (review row CL-23).
The checks' flag now starts low (commit 7fe9247). Yosys gives the same netlist byte for byte, so
the top's stage digests were rewritten without a rerun. Both levels were then signed off again
from the project's root, the lane first.

===========================================  ==============================
figure at sign-off                           ``sid_engine_signoff_eco3``
===========================================  ==============================
setup worst slack at SS, TT and FF           +0.4, +65.3 and +97.5 ps
hold worst slack at SS, TT and FF            +26.1, +20.0 and +9.2 ps
port skew, clock-pin slew                    44.0 ps, 33.0 ps
static IR drop, VDD and VSS                  1.79% and 2.27%
power at TT, workload                        247.8 mW
DRC, judged markers on 448 windows           0
===========================================  ==============================

The project's own checks on this final:

* ``make signoff-scan-top``: 16 chains of 271 to 3,542 flip-flops shift, from two random
  initial states.
* ``make signoff-vt-mix``: SLVT 4.10% of 54,985 cells.
* ``make signoff-clock-top``: register insertion 686.6 ps at SS with 90.4 ps of skew, lane
  clock pins 322.0 to 336.7 ps ahead of the register mean.
* ``make flat-timing``: lanes +41.6 ps setup at SS and +6.3 ps hold at FF; crossings -36.7 ps
  setup at SS (``cfg_addr[1]`` into ``u_lane_0``'s table address) and +30.7 ps hold at FF; top
  -11.1 ps setup at SS and -4.5 ps hold at FF on port paths. Flat timing counts the port
  budgets from the mean clock arrival of all registers, lanes included, which lies 21.4 ps
  earlier at SS and 13.1 ps earlier at FF than the top's own mean that sign-off uses. The
  crossing reaches the lane pin with 111.9 ps of transition into two input hold cells. The
  lane view's setup check there is a scalar taken at no input transition (-88.8 ps), where
  flat timing allows about 40 ps after the lane's clock.
* ``make rc-correlation-top``: 54.9% of 16,694 nets within 10%, and none of the 200 worst
  setup paths is found at global route, since each runs through cells of the ECO rounds.
* ``make stage-margins-top``: placement, tree and global route 78.9, 149.4 and 74.2 ps below
  sign-off with their margins.
* ``make top-views``: the top's LEF and Liberty at SS, TT and FF.

RC correlation, stage margins and flat timing stay open in ``signoff/pending``.
