# Leszno-SID

Leszno-SID is the SRv6 micro-SID engine of one 800 Gb/s port group of an edge router. It takes
one 640-bit header a cycle at 1.0 GHz, resolves each header's uSID carrier in one of eight
identical lanes (`sid_lane`, four SRAMs each), and merges the 704-bit results onto one output
bus. Tables are written over APB. The design is built in ASAP7 as two levels, the lane
partition and the top `sid_engine`.

![placed lane](runs/sid_lane_place.png)

The design is **not signed off**. It is placed at both levels. The clock trees, routing, GDS
and the whole sign-off run are still to come, and every open item stands in
`signoff/pending`.

## Targets and results

Figures come from the runs named, at the commit given in `runs/runs.csv`. Timing through the
SRAMs rests on their typical-only views and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz | lane placed, worst setup slack +32.2 ps at SS with 5% OCV and a 30 ps margin | `sid_lane_place` |
| top timing | 1.0 GHz | see `runs/` | `sid_engine_place` |
| cells | about 190,000 with 32 SRAMs | lane 20,818 after synthesis, top's own logic see `runs/` | `sid_lane_synth` |
| SLVT share | at most 32% of cells | lane 0.1% after placement | `sid_lane_place` |
| lane utilization | 53% at the start | 53.8% of the rows after the scan swap | `sid_lane_floorplan` |
| latency, one step | at most 12 cycles | 11 by the pipeline plan, bench figure pending | bench |
| latency, each further step | at most 4 cycles | 4 by the pipeline plan, bench figure pending | bench |
| steps per 1,000 cycles | at least 1,980 | bench figure pending | bench `test=workload` |
| IR drop | 0.5% lane, 2.5% top | not run | |
| layer RC, stage margins | requirements, Layer RC and Stage margins | not run | |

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

Other targets: `make lane-place`, `make top-place`, `make checks`.
