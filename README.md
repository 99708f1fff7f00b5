# Leszno-SID

Leszno-SID is the SRv6 micro-SID engine of one 800 Gb/s port group of an edge router. It takes
one 640-bit header a cycle at 1.0 GHz, resolves each header's uSID carrier in one of eight
identical lanes (`sid_lane`, four SRAMs each), and merges the 704-bit results onto one output
bus. Tables are written over APB. The design is built in ASAP7 as two levels, the lane
partition and the top `sid_engine`.

![placed top with its eight lanes](runs/sid_engine_place.png)

The design is **not signed off**. Both levels are placed at full size and meet timing at the
slow corner there. The clock trees, hold repair, routing, GDS and the whole sign-off run are
still to come, and every open item stands in `signoff/pending`. The RTL is not frozen.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| lane timing at 1.0 GHz, placed | WNS of -50 ps or better at placement | +39.9 ps at SS with 5% OCV, 30 ps setup uncertainty and a 30 ps margin; hold not yet repaired | `sid_lane_place_ports` |
| top timing at 1.0 GHz, placed | WNS of -50 ps or better at placement | +1.3 ps at SS, lanes timed by the placed lane's views; hold not yet repaired | `sid_engine_place_rerun` |
| size | about 190,000 cells with 32 SRAMs | 191,042 at first synthesis (lane 20,818, top's own logic 24,498), so `LANES` = 8 | `sid_engine_synth` |
| SLVT share | at most 32% of cells | 0% in the lane, 0.1% at the top, placed | `sid_lane_place_ports`, `sid_engine_place_rerun` |
| lane outline and utilization | about 1:2, 53% at the start | 77.22 x 154.44 um, 53.8% at floorplan | `sid_lane_floorplan` |
| top outline | about 1.2:1, channels at most 12 um | 469.80 x 391.50 um, 10.8 um channels | `sid_engine_floorplan` |
| latency, one step | at most 12 cycles | 11 | bench `test=directed` |
| latency, each further step | at most 4 cycles | 4 | bench `test=directed` |
| loop steps per 1,000 cycles | at least 1,980 | 2,000 (random flows: 1,402) | bench `test=workload`, `test=random` |
| coverage | 90% of lines and branches | top 97.4% and 95.7%, lane 100% | `runs/function.rst` |
| mutants | 26 of 30 and 14 of 20 | top 30 and 20, lane 30 and 19 | `runs/function.rst` |
| clock trees | requirements, Targets | first lane tree missed, -63 ps setup and -37.8 ps hold after repair, not adopted | `sid_lane_cts_first` |
| routing, GDS, IR drop, flat timing | requirements, Targets | not run yet | |
| layer RC and stage margins | requirements, Layer RC and Stage margins | not measured yet | |

Each run's commit is in `runs/runs.csv`. Timing through the SRAMs rests on their typical-only
views, so those figures are estimates. Bench figures come from the sign-off command's bench
runs on the RTL.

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

It runs the sign-off command's lock, design and bench checks at both levels, the flow through
placement of the lane, the early constraint checks at both levels, and the project's own
checks (floorplan and scan targets, reset simulation, don't-use cells, Vt mix,
utilization), each also on a bad input that must fail.

Other targets: `make lane-place`, `make lane-cts`, `make top-place` (through the lane's views, `make
lane-abstract`), `make lane-image`, `make top-image`, `make checks`, `make check-floorplan`
and `make top-check-floorplan`.

The sign-off command is run from the project's root, for example
`signoff run signoff/sid_lane.toml --only lock,design,bench`. A whole run fails today on every
check that needs a routed level; `signoff/pending` lists them.
