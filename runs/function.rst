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
mutant of the top's draw survives: the clock of one queue carrier group inverted at its clock
gate. A free slot now captures the same header bits on either edge while the top holds
``hdr_data`` steady, so the bench does not see it. The top then catches 29 of 30 and 20 of 20
(``--only bench,coverage,mutants``, build/signoff/s_bench2). A test that changes ``hdr_data``
to one lane on consecutive cycles is still to be written; the survivor stays listed here.
