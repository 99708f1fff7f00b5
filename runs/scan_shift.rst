Scan shift on the placed levels
===============================

The lane carries eight scan chains and the top sixteen. Chains 0 to 14 of the top run on
``clk`` and pass through the lanes' own chains, and chain 15 holds the ``apb_pclk`` flops.
``make scan-shift-lane`` and ``make scan-shift-top`` write a netlist from each database with
OpenROAD and trace every chain back from its ``scan_out`` bit to ``scan_in`` through scan
flops, buffers, inverters and the lanes. Then one pseudo-random bit stream is shifted into
every chain at once, with ``scan_en`` and ``test_mode`` high and both resets released. A chain
passes when every bit comes out exactly its traced length later, with the polarity of its
inverting stages, and no bit is unknown once the chain has filled. Every SDFH stage inverts,
and no chain holds an inverter or a lockup latch, so each chain of an even length returns the
data true. The cell models are built by Yosys from the kit's SS liberty, the clock gates have
a latch model of their own, and the SRAMs are empty models.

Results
-------

Both levels were run on their ``3_place`` databases. The top run reads the top's netlist with
the lane netlist of the same stage in place of every ``u_lane_N``.

.. list-table::
   :header-rows: 1

   * - level
     - simulator
     - chains
     - scan flops
     - length, min and max
     - cycles
     - result
     - run time
   * - lane
     - Icarus, four states
     - 8
     - 5,664
     - 708 and 708
     - 964
     - pass
     - 64 s
   * - top
     - Verilator, two random initial states
     - 16
     - 51,690
     - 271 and 3,540
     - 3,796
     - pass
     - 221 s (build 193 s, simulation 13 s)
   * - top
     - Icarus, four states
     - 16
     - 51,690
     - 271 and 3,540
     - 3,796
     - pass
     - 27 min (simulation 1,565 s)

The top's chains, as traced:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 3
     - ``clk``
     - 3,540 (five lane chains)
   * - 4 and 5
     - ``clk``
     - 3,388
   * - 6 to 14
     - ``clk``
     - 3,387
   * - 15
     - ``apb_pclk``
     - 271

The lengths agree with the counts that placement printed. The top's four flops without scan are
the first two stages of each reset synchronizer, which the flow keeps off the chains. In the
four-state run of the top, the last unknown sample of each chain is the one just before its
length (3,539 on chains 0 to 3, 270 on chain 15), so the chains fill exactly as traced.

.. code-block:: text

   chains 16, scan flops 51690, flops without scan 4, length min 271 max 3540, cycles 3796
   build 193 s, simulation 13 s, total 221 s
   seed 1       0       0 clk          3540       0      3540     256      0       0  pass
   seed 1      15      15 apb_pclk      271       0       271    3525      0       0  pass

Simulating the top
------------------

Verilated as one model with the lane kept whole, the top had not left Verilator's front end
after 14 minutes, while the top alone with an empty lane took 34 s. Building the lane as a
hierarchical block brought the build down to between 176 and 193 s on three or four jobs.
Verilator has no unknown state, so the top is simulated from two random initial states
(``--x-initial unique``, seeds 1 and 2) instead. Icarus simulates the whole top in four states
in 27 minutes on one core, which is too slow for the make target but was run once as a
cross-check.

Failing cases
-------------

``make scan-shift-bad`` breaks the 100th flop back from ``scan_out[3]`` in a copy of the lane
database (``u_tables.g_row[1].row_q[63]``) and expects the check to fail.

.. list-table::
   :header-rows: 1

   * - break
     - simulator
     - seen
   * - SI left open
     - none, the trace stops
     - chain 3 could not be traced, SI of the flop is open
   * - SE tied low
     - Icarus
     - 126 of 256 bits wrong on chain 3, first at cycle 710
   * - SE tied low
     - Verilator
     - 126 of 256 bits wrong on chain 3 in both seeds
   * - SE tied low, top chain 15 (run once, not in the target)
     - Verilator, hierarchical
     - 1,768 of 3,525 bits wrong on chain 15 in both seeds

Not checked
-----------

The routed lane (``make scan-shift-lane SCAN_STAGE=6_final``, chains stitched by clock net,
1,540 hold buffers) passes in 62 s with Icarus: 8 chains of 708 flops, 256 bits checked on
each, none wrong or unknown. The routed top does not exist yet. The lane's ``4_cts`` database (the first tree, which was
not adopted) passes in 41 s, so the clock trace follows a built tree. The simulation has no
delays, so shift timing and hold on the scan paths stay with timing analysis in shift mode.
The lane database was placed again after the lane views that the top was built on were
written, so the top run joins the top's netlist with the newer lane netlist. Both have 708
flops in every lane chain, as the views record. A lockup latch would be passed as a stage that
adds no cycle, but no chain holds one, so that case is untried.

Final levels
------------

``make scan-shift-lane SCAN_STAGE=6_final`` passes on the lane after its two ECO rounds
(8 chains of 708, Icarus, four-state). ``make scan-shift-top SCAN_STAGE=6_final`` passes on
the routed top of commit 423ad63: 16 chains of 271 to 3,540 flops, Verilator from two seeds.
