# Leszno-SID

Leszno-SID is the SRv6 micro-SID engine of one 800 Gb/s port group of an edge router. It takes
one 640-bit header a cycle at 1.0 GHz, resolves each header's uSID carrier in one of eight
identical lanes (`sid_lane`, four SRAMs each), and merges the 704-bit results onto one output
bus. Tables are written over APB. The design is built in ASAP7 as two levels, the lane
partition and the top `sid_engine`, on one flow library.

![routed top, run sid_engine_cmd](runs/sid_engine_cmd_final.png)

The sign-off command passes at both levels on the design as it stands (commit 820f2c6): the
lane in run `sid_lane_signoff_cmd` and the top in run `sid_engine_signoff_cmd`, each with
SIGNOFF PASS. The top is built from synthesis on the RTL of commit 4877b40, through three ECO
rounds on its routed database and a last stage that gives cells on the flat crossings their
SLVT flavour (`runs/sid_engine_cmd.rst`). Every ECO stage in the tree runs in that build.
Three of the project's own targets are missed (below), so the design is not signed off as a
whole. No release has been made (`runs/release.rst`).

- Closed: function at both levels (bench, coverage and mutants); every sign-off check at both
  levels, among them setup and hold at every corner, slew, capacitance and fanout, routing,
  DRC on the judged windows, LVS, the clock tree (port skew and clock-pin slew), static IR
  drop, placement, power grid, crossings and constraints; and the project's own scan shift
  through every chain, four-state reset simulation, don't-use cells, Vt mix and utilization.
- Open, the project's own targets: layer RC correlation and stage margins at both levels, and
  flat timing across both levels on the top's header inputs in hold (-12.1 ps at SS, -12.3 ps
  at FF). Flat timing counts the port budgets from a mean clock arrival that includes the
  lanes' registers, 32 ps earlier at SS than the top's own, from which sign-off counts and
  passes the same paths. Setup is met everywhere in flat timing.

Every open item stands in `signoff/pending` with its best figure and cause.

## Targets and results

Each run's commit is in `runs/runs.csv`. Timing through the SRAMs rests on their typical-only
views, so those figures, the power and the IR drop are estimates. Bench figures come from the
sign-off command's bench runs on the RTL.

| target | limit | measured | run |
|---|---|---|---|
| lane timing at 1.0 GHz, sign-off | setup and hold met at SS and FF, 5% OCV | setup +25.5 ps, hold +6.1 ps | `sid_lane_signoff_cmd` |
| top timing at 1.0 GHz, sign-off | as above | setup +0.2 ps at SS; hold +19.0, +14.9 and +8.2 ps at SS, TT and FF | `sid_engine_signoff_cmd` |
| size | about 190,000 cells with 32 SRAMs | 191,042 at first synthesis; the top synthesis has 26,202 cells | `sid_engine_synth`, `sid_engine_signoff_cmd` |
| SLVT share | at most 32% of cells | lane 0.9%, top 3.9% | `sid_engine_cmd_checks` |
| lane outline and utilization | about 1:2, 53% at the start; at most 11,926 um2 | 77.22 x 154.44 um (11,926 um2), 56.3% placed, 61.9% final | `sid_lane_signoff`, `sid_engine_cmd_checks` |
| top outline | about 1.2:1, channels at most 12 um; at most 216,630 um2 | 513.00 x 422.28 um (216,630 um2, 1.21:1), 10.908 um channels | `sid_engine_grt_strips`, `sid_engine_signoff_cmd` |
| latency | 12 cycles, 4 a further step | 11 and 4 | bench `test=directed` |
| loop steps per 1,000 cycles | at least 1,980 | 2,000 (random flows: 1,402) | bench `test=workload`, `test=random` |
| coverage | 90% of lines and branches | top 98.3% and 97.0%, lane 100% | `fn_top`, `fn_lane` in `runs/function.rst` |
| mutants | 26 of 30 and 14 of 20 | top 28 and 20, lane 29 and 19 | `fn_top`, `fn_lane` in `runs/function.rst` |
| routing and GDS | no violation | both levels: no router violation, no judged DRC marker on 448 windows at the top, no LVS short or open | `sid_lane_signoff_cmd`, `sid_engine_signoff_cmd` |
| static IR drop | 0.5% in a lane, 2.5% at the top | both pass; top 2.26% on the worse rail | `sid_lane_signoff_cmd`, `sid_engine_signoff_cmd` |
| clock-pin slew and port skew | 60 ps at TT, 50 ps | both levels pass at sign-off; top clock-pin slew 36.5 ps, port skew 26.1 ps, register insertion 676.9 ps at SS | `sid_lane_signoff_cmd`, `sid_engine_signoff_cmd`, `sid_engine_cmd_checks` |
| power | from the workload, 3 mW per SRAM | lane 28.4 mW, top 247.4 mW | `sid_lane_signoff_cmd`, `sid_engine_signoff_cmd` |
| scan shift through every chain | every chain | both final levels pass, the top on 16 chains of 270 to 3,542 flops | `sid_engine_cmd_checks` |
| stage margins | within 30 ps of sign-off WNS, never better | lane fails at tree and global route (61.8 and 82.2 ps below +25.5 ps), placement passes; top fails with margins of 95, 35 and 30 ps: placement, tree and global route 78.3, 86.4 and 93.7 ps below +0.2 ps | `sid_engine_cmd_checks` |
| layer RC correlation | 90% of nets within 10%, path wire delay within 10% | lane 49.2% of nets, 24 of 200 paths; top 54.8% of nets, and 5 of the 200 worst paths are found at global route, since the others run through cells of the ECO rounds | `sid_engine_cmd_checks` |
| flat timing across both levels | run on the final levels | setup met everywhere (lanes +41.6 ps, crossings +6.0 ps, top +10.8 ps at SS); hold lanes +6.3 ps and crossings +25.1 ps at FF, top header inputs -12.1 ps at SS and -12.3 ps at FF | `sid_engine_cmd` |

## RTL freeze

The RTL was frozen at commit b5b645f. Four changes have been made since, the first three for a
reason from a top layout run. The first, at commit 7bf5dfb, answers `sid_engine_signoff`: the
grant register of each merge row drove the selects of all 704 bits from one flop (222 loads on
one buffer, the worst setup path), the row's OR was one reduction that nothing held at its
lanes, and synthesis had merged the eight per-lane reset flops into one. Each row's merge is
now a chain with one AND-OR stage a lane, the grant is copied once a lane for each 64 result
bits, and the reset flops are kept one a lane.

The second, at commit 5841f73, answers `sid_engine_signoff_eco`, whose worst setup path
(-85.7 ps at SS) ran in the south row from `grant_q` through the row's count and the
combinational pop of the row choice to the 44 grant copies. The count register sits about
150 um east of the grant logic, beside the row choice that reads it, and the grant decision
waited for the wire there and back within one cycle. The row choice now registers each row's
pop one cycle ahead, from the next state of both counts and of its own registers, and the
grant takes its room from a kept copy of the count beside it. An assertion in simulation holds
the registered pops to the combinational form, and an induction proof in Yosys shows the merge
equal at its ports to the one before.

The third, at commit a2e566a, answers placement probes of that RTL, which put the count copy
and the pops beside `count_q` in the east, because their next state still took the row's write
from `grant_q`. The worst setup path (-54.8 ps at SS) kept its round trip from `grant_q` to
the grant copies. Each row's control is now split into a grant half at the lanes and a count
half at the east end, which meet only through the kept registers `write_count_q` and
`grant_pop_q`. The proof of the merge against the one before is `make check-merge-proof`.

The fourth, at commit 4877b40, mends the table-command path, and its tests are in commit
99f2e4b. The bridge's `result_error` has no reset, so that a rejected last part still ends
with PSLVERR when a core reset clears `ack` after it reached the APB side. The request into
`clk` is masked by the APB reset synchronizer's asynchronous output, so that no request raised
while `apb_presetn` is low reaches the bridge, whatever the delays of the two reset paths
(`make check-cmd-crossing`). STATUS bit 1 reads only the APB side's state.

Ports and cycle timing are unchanged by all four changes, and the bench, coverage and mutant
checks pass at both levels (`runs/function.rst`). The third and fourth changes touched no file
of the lane. The signed-off top (`sid_engine_cmd`) is built from the fourth change. A later
change to `rtl/` needs a reason from a report, a review or a failing test, named in its
commit, and the bench, coverage and mutant checks run again at both levels.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and `rtl/models/` for the SRAM model the kit lacks |
| `tb/` | the self-checking testbench of the top |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow library (`flow/lib`), the technology set-up (`flow/setup`), synthesis and each level's files |
| `signoff/` | sign-off configurations, the locked limits and `pending` |
| `scripts/` | the project's own checks |
| `doc/` | the plan, the interface and the review table |
| `runs/` | the runs table, run records and layout pictures |

## Use

The tools the project needs are the installed `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is
rebuilt from the committed files. A stage reruns when the content of its inputs changes.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels,
the flow through placement of the lane, the early constraint checks at both levels, and the
project's own checks (floorplan and scan targets, reset simulation, the table-command crossing
with a late APB reset, don't-use cells, Vt mix,
utilization, scan shift of the placed lane), each also on a bad input that must fail.

`make signoff` is the whole sign-off from an empty `build/`, outside CI: it builds the lane
through its two ECO rounds to GDS and hand-off views, the top on the final lane's views
through its three ECO rounds and the flat-timing swap stage to GDS and views, runs `signoff run` on both levels (into build/signoff/sid_lane_run and
sid_engine_run, with `--record`), and runs the project's own checks on the final databases
(scan shift, the reset simulation, don't-use cells, Vt mix, utilization, flat timing, clock
skew, insertion and slew, RC correlation and stage margins). It fails where any of them fails.
`make views` writes the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF in a
session each, netlist, SPEF and SDC), and the Liberty and timing of every view rest on the
typical-only SRAM views. Single stages are `make lane-place`, `lane-gds`, `top-place`,
`top-grt`, `top-gds` and the like; `make layer-rc-lane` and `layer-rc-top` fit a level's layer
RC, and `make rc-breakdown-lane` and `rc-breakdown-top` break its error down net by net.

Every `make` of the flow is run with the default `THREADS`, since the command of a stage,
thread count included, is part of its hash. The thread count that a stage uses is set in
each level's setup file. Two makes must not build the same level at once: a top target run
while the lane is building is given `LANE_VIEW_TARGET=` so that it does not rebuild the lane.
A running stage's scripts must not be edited, since OpenROAD reads a script as it runs it.

The sign-off command is run from the project's root, for example
`signoff run signoff/sid_lane.toml --only lock,design,bench`. The whole run of each level
passes. Their main figures are in `runs/signoff.csv`.
