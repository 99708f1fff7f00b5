Bench, coverage and mutants
===========================

The self-checking bench of the top runs twelve times under the sign-off command, once for
each entry of the bench in ``design.json``. The lane is tested where it stands, through the
top's bench. These figures come from ``signoff run ... --only lock,design,bench`` and
``--only mutants,coverage`` on the RTL of commit 3e7af20 and the bench of commit 3848586.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - ``bench_latency_cycles``, one step, no contention
     - at most 12
     - 11
   * - ``bench_step_latency_cycles``, each further step
     - at most 4
     - 4
   * - ``bench_steps_per_kcycle``, each lane offered one header in eight cycles
     - at least 1,980
     - 2,000
   * - ``bench_random_steps_per_kcycle``, random flows
     - reported
     - 1,402
   * - lines and branches covered, top
     - 90% each
     - 97.4% and 95.7%
   * - lines and branches covered, lane
     - 90% each
     - 100% and 100%
   * - mutants caught, top
     - 26 of 30 and 14 of 20
     - 29 of 30 and 19 of 20
   * - mutants caught, lane
     - 26 of 30 and 14 of 20
     - 29 of 30 and 19 of 20

The twelve runs take about 5 s together on the RTL. The random-flow rate is lower than the
capacity because a lane whose queue runs dry loses cycles that are never made up, as the plan
expects.

The survivors of the first draw, and the tests written to answer them:

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - test added
   * - lane
     - ``u_node_table.address[5]`` stuck at 0 at the SRAM pin, so node words 32 apart alias
     - node words at addresses one bit apart, written and read back in every lane and used by lookups
   * - lane
     - lost reset of the loop's ``cycle2_q``
     - a core reset in each of the four loop cycles, then full queues and a check of every result
   * - top
     - ``u_merge.last_south_q`` stuck at 1, so the north row always wins
     - the row alternation that the interface now states, checked while both rows hold results
   * - top
     - a row buffer slot written by every part
     - policy and node parts written out of order and repeated before the last part

With those tests (bench of the next commit) the top catches 30 of 30 and 20 of 20, and the
lane 30 of 30 and 19 of 20. The twelve runs then take 8.6 s together.

The lost reset of ``cycle2_q`` still survives. A legal core reset holds the lane's registered
reset for at least two cycles, and the second cycle clears everything that ``cycle2_q``
drives, so no reset that the interface allows shows the mutant. A reset of one cycle can be
made only in test mode with a 1 ns ``rst_n`` pulse, which lies outside the interface and
upsets the unmutated engine too. The survivor stays listed here as a weakness of the bench.

The gate-level runs are not made yet, since no final netlist exists.

After the queue's free slot was made to take its data every cycle (commit cffad97), one
mutant of the top's draw survives. It inverts the clock at pin CLK of
``u_lane_0.u_queue.g_slot[0].g_carrier[7].u_carrier_gate.u_icg`` (``rtl/clock_gate.sv:8``),
the gate of carrier bits 519:455 of queue slot 0, which hold the segments left and the top 57
bits of the third SRH entry. The gate's latch then holds the enable through the high phase, and
the gated clock rises at the falling edge of ``clk``, so the 65 registers take the same value
half a cycle early.

The ``single_flow`` run now also sends each lane in turn its own headers of the random set,
back to back. They are queued behind a blocked output and then drained with ``out_ready``
high, random, alternating and high one cycle in three, so that every freed slot is refilled as
soon as its credit returns, headend headers are packed into every slot, and the lane's input
changes in every cycle. The section passes on the RTL and fails on two mutants of the draw
that the old ``single_flow`` run passed (``u_lane_5.u_loop.match_q`` inverted, and
``u_lane_4.u_queue.read_slot_q[1]`` stuck at 0 in ``head_ready``). It does not catch the
inverted gate clock. A probe in a scratch copy of the bench, which was not kept, counted
10,424 changes of the group in that run, all but the first at falling edges, against 10,424 at
rising edges without the mutant, and the same sequence of values after reset.

No legal stimulus at the ports can show this mutant in a zero-delay RTL simulation. The group's
data (``hdr_data`` from the top's head entry, or the packed containers from the policy SRAM)
and its enable (from ``valid_q``, ``write_slot_q``, ``packing_q`` and the SRAM's read data)
change only at rising edges of ``clk``. The mutated group therefore holds, from each falling
edge, the value that the unmutated group takes at the next rising edge, and the two differ
only when sampled at a rising edge that ends a cycle in which the gate is enabled. In such a
cycle slot 0 is either free or being packed. The loop reads ``head_data`` only when it loads,
which needs ``valid_q`` set and ``packing_q`` clear for the read slot, so it never samples the
slot then. No other register reads these bits while ``scan_en`` is 0, as the interface
specification requires in functional operation, and in shift the RTL has no chains. The
survivor stays listed here as a weakness of the bench.

With the new section the top catches 29 of 30 and 20 of 20, with five mutants of the first
group and one of the control group proved equivalent. Lines and branches of the top are
covered at 97.4% and 95.8%. The twelve runs take 9.2 s together on the RTL
(``--only bench,coverage,mutants``). The lane's own draw still catches 29 of 30 and 19 of 20,
with the same two survivors as before.

The merge chain, the grant copies and the kept lane reset flops (commit 7bf5dfb) were run
through ``--only lock,design,bench,coverage,mutants`` at both levels on 4 jobs. Every check
passes. The bench figures are those of the run before (latency 11 cycles, 4 a further step,
2,000 steps per 1,000 cycles, 5,077 cycles in the workload), so nothing seen at the ports
moved. The top's lines are covered at 97.4% (532 of 546) and its branches at 95.9% (208 of
217), with the same 14 lines and 9 branches of ``apb_regs`` left as before. The top catches
29 of 30 and 20 of 20; its draw now hits the new code (``lane_rst_n[2]`` inverted and
``grant_copy_q[42]`` stuck at 0, both caught), and the inverted gate clock above survives
again. The lane catches 29 of 30 and 19 of 20 with its two known survivors (``hdr_valid``
stuck at 1 in the policy lookup, and the lost reset of ``cycle2_q``).

The synthesized top has 26,170 cells (23,268 before). Each row's chain maps to 704 AND2 and
3 x 704 AO21, every stage cell takes the previous stage of its own bit, and each of the 88
grant copies drives exactly the 64 selects of its own lane and bit group.

Registered row pops
-------------------

The row pops of the merge are registered one cycle ahead, and each row's grant takes its room
from a kept copy of its count (commit 5841f73, with the check process moved out of
``always_ff`` in commit 79f482e). The RTL of commit 79f482e was run through
``--only lock,design,bench`` and ``--only mutants,coverage`` at both levels on 2 jobs. Every
check that ran passes. The lock check found no locked copy to compare and
reads N/A.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 7bf5dfb
     - commit 79f482e
   * - ``bench_latency_cycles``, one step
     - 11
     - 11
   * - ``bench_step_latency_cycles``, each further step
     - 4
     - 4
   * - ``bench_steps_per_kcycle``
     - 2,000
     - 2,000
   * - ``bench_random_steps_per_kcycle``
     - 1,402
     - 1,402
   * - ``bench_cycles``, workload
     - 5,077
     - 5,077
   * - lines covered, top
     - 97.4% (532 of 546)
     - 97.5% (548 of 562)
   * - branches covered, top
     - 95.9% (208 of 217)
     - 96.0% (214 of 223)
   * - lines and branches covered, lane
     - 100% and 100%
     - 100% (216 of 216) and 100% (77 of 77)
   * - mutants caught, top
     - 29 of 30 and 20 of 20
     - 28 of 30 and 20 of 20
   * - mutants caught, lane
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20

The bench figures do not move, as expected of a change that keeps the ports and their cycle
timing. The new lines and branches of the merge are all covered. As many lines and branches
as before are left uncovered (14 and 9), none of them in the merge.

The top's draw now holds a second survivor, ``u_lane_5.u_queue.packing_q[0]`` stuck at 0 in
``~packing_q`` (``rtl/lane_queue.sv:116``), in the logic of ``empty_policy_q``. It is not in
the changed files. The new cells of the merge changed the ranking from which the draw is
taken, and so brought this mutant into the first 30. It cannot be seen at the ports.
``packing_q[0]`` is set only in the cycle after slot 0 is written, and that write clears
``empty_policy_q[0]``, so in every cycle that packs slot 0 the term that the mutant unmasks is
0. The command's own proof did not settle it within its time on the whole top. The inverted gate
clock of the queue survives as before, and the lane's draw is unchanged, with its two known
survivors.

An immediate assertion in ``result_merge`` holds each registered pop to the combinational
pop of the present registers in every cycle after the first reset. It is outside synthesis,
and Icarus and Verilator both compile it. A scratch copy of the design with a reset value of 1
on ``north_pop_q``, which was not kept, stops the ``directed`` run at 73 ns with
``Assertion failed in sid_engine_tb.dut.u_merge.north_pop_check``.

The merge of commit 440913b and that of commit 5841f73 were joined in a Yosys 0.69 miter
(``miter -equiv``) and proved with ``sat -tempinduct -set-init-zero``. The zero state is the
reset state of every control register. The induction is strengthened by the equality of every
register of the two versions, of the enables of all six clock gates, of each count copy with its
count, and of the registered pops with the combinational pops of the old version. The base case
and the induction step of length 1 were proven in 6.5 minutes. The clock gates were modelled as
AND gates, and ``sat`` steps every register in every cycle, so the gated registers take their
data in every step. Because both their data inputs and their gate enables are proven equal, the
proof also covers them as gated.

Synthesis of ``result_merge`` alone, with the top's synthesis script and its SS libraries, was
timed in OpenSTA with ideal clocks and no wire. It is an estimate of logic depth only, since
the round trip of wire between the grant logic and the count is what the layout added.

.. list-table::
   :header-rows: 1

   * - path at SS, south row
     - commit 440913b
     - commit 5841f73
   * - ``grant_q`` to ``grant_copy_q`` D
     - 8 cells, 384.7 ps
     - 8 cells, 344.5 ps
   * - ``count_q``, ``room_q`` or ``last_south_q`` to ``grant_copy_q`` D
     - up to 9 cells, up to 381.6 ps
     - no path
   * - registered pop or count copy to ``grant_copy_q`` D
     - none
     - 7 cells, 325.5 ps
   * - into ``south_pop_q`` D
     - none
     - 8 cells, 309.4 ps
   * - ``out_ready`` to ``south_pop_q`` D
     - none
     - 5 cells, 128.0 ps
   * - cells of ``result_merge``
     - 18,667
     - 18,699

The grant path no longer leaves the grant logic. The trip east from ``grant_q`` to the count
and the trip back to the grant copies now fall in different cycles, with the pop registers
between them. ``out_ready`` now reaches the pop registers through ``room_next``, a new input
path that the layout must time after the port's 450 ps input delay. No layout has been built
from this RTL.

Split control of the merge rows
-------------------------------

The registered pops did not remove the round trip in layout. Placement probes put
``grant_count_q`` and the pop registers beside ``count_q`` at the east end, because
``grant_count_next`` and the pops' next state still took the row's write (``|grant_q``) from
the grant logic at the lanes. The worst setup path stayed in the south row, from
``u_merge.u_south.grant_q[1]`` to the grant copies (-54.8 ps at SS).

Each row's control is now split into a grant half and a count half that meet only through
registers (commit a2e566a). The grant half takes its room from its own copy of the count and
its own copy of the row's pop, and the count half takes the row's write from ``write_count_q``,
loaded with ``|grant_next``. The only paths between the halves run from ``grant_next`` into
``write_count_q`` and from the pops' next state in ``result_merge`` into ``grant_pop_q``. The
round-robin pointer ``last_q`` is kept binary in synthesis (commit 3fc550e), because the state
machine recoding of Yosys had left two flops of each row with numbers for names. The registers
of each row in the synthesized top, where ROW is ``north`` or ``south``:

.. list-table::
   :header-rows: 1

   * - half
     - register
     - netlist instances
   * - grant
     - ``grant_q``
     - ``u_merge.u_ROW.grant_q[0..3]$_SDFF_PN0_``
   * - grant
     - ``grant_old_q``
     - ``u_merge.u_ROW.grant_old_q[0..3]$_SDFF_PN0_``
   * - grant
     - ``last_q``
     - ``u_merge.u_ROW.last_q[0..1]$_SDFFE_PN0P_``
   * - grant
     - ``grant_count_q``
     - ``u_merge.u_ROW.grant_count_q[0..1]$_SDFF_PN0_``
   * - grant
     - ``grant_pop_q``
     - ``u_merge.u_ROW.grant_pop_q$_DFF_P_``
   * - grant
     - ``grant_copy_q``
     - ``u_merge.u_ROW.grant_copy_q[0..43]$_DFF_P_``
   * - count
     - ``write_count_q``
     - ``u_merge.u_ROW.write_count_q$_SDFF_PN0_``
   * - count
     - ``count_q``
     - ``u_merge.u_ROW.count_q[0..1]$_SDFF_PN0_``
   * - count
     - ``write_slot_q``, ``read_slot_q``
     - ``u_merge.u_ROW.write_slot_q$_SDFFE_PN0P_``, ``u_merge.u_ROW.read_slot_q$_SDFFE_PN0P_``
   * - count
     - row pop
     - ``u_merge.north_pop_q$_DFF_P_``, ``u_merge.south_pop_q$_DFF_P_``
   * - count
     - slot clock gates
     - ``u_merge.u_ROW.u_slot0_gate.u_icg``, ``u_merge.u_ROW.u_slot1_gate.u_icg``

Each copy is a flop of its own in the netlist. A row's ``grant_pop_q`` and its pop register
share one D net, and ``write_count_q`` is not merged with the grant.

The RTL of commit 3fc550e was run through ``--only lock,design,bench`` and
``--only mutants,coverage`` of the top on 3 jobs. No lane file changed, so the lane was not run
again. Every check that ran passes, and the lock check again reads N/A.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 79f482e
     - commit 3fc550e
   * - ``bench_latency_cycles``, one step
     - 11
     - 11
   * - ``bench_step_latency_cycles``, each further step
     - 4
     - 4
   * - ``bench_steps_per_kcycle``
     - 2,000
     - 2,000
   * - ``bench_random_steps_per_kcycle``
     - 1,402
     - 1,402
   * - ``bench_cycles``, workload
     - 5,077
     - 5,077
   * - lines covered, top
     - 97.5% (548 of 562)
     - 97.6% (572 of 586)
   * - branches covered, top
     - 96.0% (214 of 223)
     - 96.2% (226 of 235)
   * - mutants caught, top
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20

The 14 lines and 9 branches left uncovered are those of ``apb_regs``, ``cfg_bridge`` and
``reset_sync`` listed before. The two survivors are the known ones: ``packing_q[0]`` stuck at 0
in ``rtl/lane_queue.sv:116`` and the inverted clock of the queue's carrier gate
(``rtl/clock_gate.sv:8``). Five mutants of the draw fall in the merge, and all are caught.

Immediate assertions in ``merge_row``, outside synthesis, hold ``write_count_q`` to
``|grant_q``, ``grant_pop_q`` to the row's pop register and ``grant_count_q`` to ``count_q`` in
every cycle after the first reset. A scratch copy with a reset value of 1 on ``grant_pop_q``,
which was not kept, stops the ``directed`` run at 73 ns with ``Assertion failed in
sid_engine_tb.dut.u_merge.u_north.grant_pop_check``. The reset simulation
(``scripts/reset_xcheck.py``) passes at both levels with 176 samples each.

The proof is now ``make check-merge-proof``. It joins the merge of commit 440913b and the
present one in a Yosys 0.69 miter (``miter -equiv``) and runs ``sat -tempinduct
-set-init-zero`` with at most four steps. Every register pair of the two versions is held
equal, and so is each new register with what it copies in the old merge (``north_pop``,
``south_pop``, ``count_q`` and ``write``). Unlike the earlier proof, each register behind a
clock gate is turned into a register on ``clk`` that loads while the gate's enable or
``scan_en`` is high, so the gating itself is part of the proof. The gate's latch is not
modelled. On the RTL of commit 3fc550e the base case and the induction step of length 1 were
proven in 16 minutes. A scratch copy that loads ``write_count_q`` with ``|grant_q``, which was
not kept, fails in the base case of length 2, and the script stops with ``Called with -verify
and proof did fail!``.

``result_merge`` alone was synthesized with the top's synthesis script and SS libraries and
timed in OpenSTA with ideal clocks, no wire and zero input delay, as before. The paths of the
south row:

.. list-table::
   :header-rows: 1

   * - path at SS, south row
     - commit 5841f73
     - commit 3fc550e
   * - ``grant_q`` to ``grant_copy_q`` D
     - 8 cells, 344.5 ps
     - 8 cells, 318.6 ps
   * - grant-side pop to ``grant_copy_q`` D
     - 7 cells, 325.5 ps (``south_pop_q``)
     - 6 cells, 295.7 ps (``grant_pop_q``)
   * - grant half to ``count_q``, pops, slot pointers or gate enables
     - up to 8 cells, 309.4 ps (``south_pop_q``)
     - no path
   * - grant half into ``write_count_q`` D
     - none
     - 8 cells, 273.5 ps
   * - ``write_count_q`` to ``south_pop_q`` or ``grant_pop_q`` D
     - none
     - 6 cells, 226.7 ps
   * - count half into ``south_pop_q`` and ``grant_pop_q`` D
     - none
     - 8 cells, 273.9 ps (from ``u_north.count_q[0]``)
   * - ``out_ready`` to the pop D net
     - 5 cells, 128.0 ps
     - 4 cells, 92.1 ps
   * - cells of ``result_merge``
     - 18,699
     - 18,370

The north row has the same structure, with ``grant_q`` to the copies at 323.5 ps and 251.3 ps
into its pop registers. From the grant half, the only endpoints outside it are
``write_count_q`` and the row's 1,408 slot bits, which are the data through the merge chain.
Into the grant half, the only endpoint from outside it is ``grant_pop_q``, besides
``res_valid`` and ``rst_n`` from the ports. No path leaves a half and comes back within a cycle.

Two new paths must be timed in layout. ``out_ready`` now reaches ``grant_pop_q`` at the lanes,
after the port's 450 ps input delay, and the pops' next state now crosses to the west within a
cycle, 200 to 400 um of wire that this estimate leaves out. No layout has been built from this
RTL.

Table-command crossing
----------------------

Three faults of the table-command path were mended at commit 4877b40. A rejected last part
whose acknowledge had reached the APB side lost its error to a core reset that fell 8 to
17.5 ns after the CMD access's setup phase, because the bridge reset ``result_error`` with
``ack``. STATUS read 0x00000002 as the first access after an idle APB reset, from the reset
value of a settling flag. An access taken on the edges between the fall of ``apb_presetn``
and its synchronized reset still raised ``req``, which the bridge captured when its copy of
the APB reset arrived late. The bridge's error now has no reset and changes only as a command
is captured or rejected, ``req`` is masked by the asynchronous APB reset, and STATUS bit 1
reads the APB side's state alone.

The tests (commit 99f2e4b) were run on the mended RTL and on that of commit bd60e2e:

.. list-table::
   :header-rows: 1

   * - test
     - bd60e2e
     - 4877b40
   * - ``cmd_core_reset``: rejected node part 1 and policy part 3, ``rst_n`` falling at each
       1 ns step over the 29 ns command, PSLVERR, STATUS bit 0 and the old words in 8 lanes
     - fails at 12.0 ns (no PSLVERR, STATUS reads 0)
     - passes, 31 steps each
   * - ``apb_reset``: STATUS as the first access 0 to 6 cycles after an idle APB reset
     - fails, 0x00000002 at cycles 0 to 3
     - passes
   * - ``make check-cmd-crossing``: Icarus, both reset synchronizers, ``apb_regs`` and
       ``cfg_bridge``, 0 to 1.0 ns on ``apb_rst_n`` into the bridge, 80 cases
     - fails, 44 of 80 cases write a lane
     - passes

The crossing check fails also on the bad case ``tests/cases/cmd_crossing/apb_regs.sed``,
which takes the mask out of ``req`` (44 of 80). A lane is written in every case whose reset
delay exceeds the clk phase after the ``apb_pclk`` edge, and in none at zero delay. The check
models the late reset as a pure delay. A metastable first stage and delay on ``req`` are not
simulated. It needs Icarus 13; with the Icarus 12 of ``/usr/bin`` first on the path the kit's
clock gate model does not clock and the check fails.

``--only lock,design,bench,coverage,mutants`` at both levels on the RTL of commit 99f2e4b
(runs ``fn_top`` on 4 jobs and ``fn_lane`` on 3):

.. list-table::
   :header-rows: 1

   * - figure
     - commit 79f482e
     - commit 99f2e4b
   * - bench figures (latency, step, workload, random rate, cycles)
     - 11, 4, 2,000, 1,402, 5,077
     - 11, 4, 2,000, 1,402, 5,077
   * - lines covered, top
     - 97.5% (548 of 562)
     - 98.3% (576 of 586)
   * - branches covered, top
     - 96.0% (214 of 223)
     - 97.0% (229 of 236)
   * - lines and branches covered, lane
     - 100% and 100%
     - 100% (216 of 216) and 100% (77 of 77)
   * - mutants caught, top
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20
   * - mutants caught, lane
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20

The twelve runs take 8.3 s together on the RTL. The top's two survivors are those above (the
inverted clock of a queue carrier gate and ``packing_q[0]`` stuck at 0 in
``empty_policy_q``), and the lane's the two known ones. No mutant of the draw lies in the
mended lines. The bench's failure line now names the first error.
