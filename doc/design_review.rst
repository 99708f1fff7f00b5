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
