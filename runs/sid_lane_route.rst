sid_lane through routing and sign-off
=====================================

The lane was taken from placement through its clock tree, global route, detailed route and
GDS with ``make lane-views`` (RTL of commit cffad97, flow of commits c5d0940 to eb6f2e4,
OpenROAD 26Q2 on 8 and 9 threads), and judged by ``signoff run signoff/sid_lane.toml``
whole, into build/signoff/sid_lane_run. Timing rests on the typical-only SRAM views, so
every path through an SRAM is an estimate.

.. image:: sid_lane_final.png

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup at SS
     - worst hold at FF
     - cells
     - rows used
   * - placement (30 ps margin)
     - +31.7 ps
     - -14.2 ps, not repaired
     - 21,277
     - 55.8%
   * - clock tree (30 ps margin)
     - -3.0 ps
     - +6.9 ps
     - 26,236
     - 65.6%
   * - global route (30 ps margin)
     - +7.7 ps
     - +6.4 ps
     - 26,683
     - 66.4%
   * - final, extracted, flow SDC
     - +2.6 ps
     - -4.9 ps
     - 26,683
     - 66.4%
   * - sign-off, func and shift
     - +4.3 ps
     - -5.9 ps (19 endpoints)
     -
     -

Clock tree
----------

The first tree lost 190 ps on ``hdr_valid`` into the queue's gate enables, because the gates
hang on the leaves of the ungated tree, about 170 ps before the mean register arrival from
which the port budgets count. Every gate enable now comes from registers (RC-5 of the design
review). The SRAM clock pins leave the net before the tree is built and are hung on the
nearest leaf that clocks the gates, since the builder's own macro tree clocked them 90 ps
after the registers that write them. Hold repair then added about 3,500 buffers, most of them
on scan hops between registers of different gate groups, which arrive up to 85 ps apart.

Routing
-------

Global route with half of M2 and a third of M3 held back had not converged after 25 minutes.
With a fifth and a tenth it ended without overflow (M3 at 61.7%, M6 at 4.5%). Detailed route
left 8,356 violations after its second pass and 8,094 well into its third, at 25 minutes a
pass, so it now stops after its fourth pass. That run left 4,807 violations: 1,608 end-of-line
keep-out, 1,371 shorts, 1,007 spacing, mostly on M3 (2,372) and M4 (755). Almost all of them
lie between x 20 and 40 um and y 20 and 80 um, the 22 um channel that the pin edges of the
root and node tables and of the policy table all face, and that the placer filled with logic.
The next floorplan has to widen that channel or turn the policy table's pins away from it, and
keep logic out of it with a soft blockage.

Sign-off
--------

The whole run ends in FAIL. Bench, gate-level simulation, equivalence, coverage, mutants,
crossings, placement, macros, grid, power, corners, parasitics, sdc, constrained and
exceptions pass (the failures listed for those are the pending rows, now removed). Open:

* routing, drc and lvs: the router's violations above (92 shorts in the layout trace).
* ir: VSS drops 0.70% against the lane's 0.5%, fed over its 29 M6 pin shapes.
* slack: hold at FF -5.9 ps on 19 endpoints; setup passes at +4.3 ps.
* clocks: clock-pin slew at TT of 64.3 ps on 12 of 5,664 pins, against 60 ps.
* electrical: 28 pins over Liberty's slew limit (worst 401.6 ps at a table row's SE pin).
* structure: ``res_data[683]``, the drop code's top bit, is constant, since the codes run
  from 0 to 6. It is now listed under [[allow]], after this run.
* record: no row can be written before the run passes.

Power from the workload is 28.5 mW with each SRAM at 3 mW, an estimate.

The stage margins were measured against this run with ``make stage-margins-lane``:

.. code-block:: text

   stage    WNS ps  margin  with it   below  result
   place      31.7    30.0      1.7     2.6  PASS
   cts        -3.0    30.0    -33.0    37.3  FAIL
   grt         7.7    30.0    -22.3    26.6  PASS

``make layer-rc-lane`` stopped in scripts/fit_layer_rc.tcl (a pointer read where a number is
expected, line 236), so the layer RC is still the platform's and the RC correlation was not
measured. The scan shift simulation, the clock report and flat timing were not run on the
final lane.
