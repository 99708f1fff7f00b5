sid_engine_flat_eco, threshold-voltage swaps on flat timing
===========================================================

The top's sign-off (``sid_engine_signoff_eco3``) times the lanes through their views, whose
input checks carry neither the lane's OCV nor the transition at the lane pin
(``runs/lane_view_margins.rst``). Flat timing on that final read the crossings at -36.7 ps
of setup at SS. A new stage after the third ECO round, ``5_6_flat`` (``make top-flat-eco``),
closes them on flat timing itself. It reads the routed top and the routed lanes as netlists
with their extraction, as ``make flat-timing`` does, and gives the top's cells on each path
under 5 ps at SS the SLVT flavour of their cell. A flavour keeps the cell's layout (the LEFs
differ only in the threshold-voltage layers), so no wire is routed again and the extraction
of the routed database stands. Swaps that leave hold under 10 ps at FF, read at the swapped
cell's output and at a swapped register's D and SI pins, are taken back. Each pass reads the
netlist with the swaps so far, because timing after ``replace_cell`` in sta differs by a
few ps from a fresh read, and the stage ends with a pass that adds nothing.

The run was made on a copy of the build of ``sid_engine_split_eco3`` (every stage digest to
``5_5_eco`` current), with the lane of ``sid_lane_signoff_split``. The stage took 20 minutes
on 6 threads, final and GDS 4 minutes, the views 3 minutes.

.. code-block:: text

   flat eco: pass 1, 56 cells given a faster flavour
   flat swap: round 1, 31 paths of the top under 5 ps, 60 swaps
   flat swap: head_data[40]$_DFF_P_ back to SDFHx1_ASAP7_75t_L, hold 6.7 ps
   flat swap: 4 swaps taken back at FF
   flat swap: round 1, 1 paths of the top under 5 ps, 0 swaps      (pass 2)

The path left in pass 2 is ``u_ingress.ready_q`` to ``in_ready``, whose cells are SLVT
already. The 56 swaps are 42 buffers and inverters of the header, table and result
wiring, eight AND and AND-OR cells, one hold buffer and five registers (``cfg_addr[1]``,
``cfg_addr[2]``, ``head_data[19]`` and two bits of the south row buffer). The registers
``head_data[37]``, ``[39]``, ``[40]`` and ``[559]`` were taken back for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sid_engine_split_eco3``
     - ``sid_engine_flat_eco``
   * - flat timing, crossings, setup at SS
     - -36.7 ps
     - +5.6 ps
   * - flat timing, crossings, hold at FF (func, shift)
     - +30.7, +33.9 ps
     - +30.7, +33.9 ps
   * - flat timing, lanes, setup at SS and hold at FF
     - +41.6, +6.3 ps
     - +41.6, +6.3 ps
   * - flat timing, top port paths, setup at SS and hold at FF
     - -11.1, -4.5 ps
     - -11.1, -4.5 ps
   * - flow's final report, setup at SS, hold at SS and FF
     - +1.9, +24.8, +8.3 ps
     - +1.9, +24.8, +8.3 ps
   * - SLVT cells
     - 2,252 (4.1%)
     - 2,308 (4.2%)

The worst crossings after the stage are ``u_lane_4`` results into the south row buffer
(+5.6 ps) and header bits into ``u_lane_7``'s queue (+6.2 ps). The two figures under zero are
the top's port paths, which flat timing counts from the mean clock arrival of every register,
the lanes' included, 21.4 ps earlier at SS and 13.1 ps earlier at FF than the top's own mean
that sign-off uses. Those are unchanged by the stage (``ready_q`` is SLVT, and the
``in_data[25]`` hold path was left alone).

Sign-off
--------

The whole sign-off of this final (``sid_engine_signoff_flat``, ``make signoff-top``, with the
lane run of ``sid_lane_signoff_split``) passed with 28 checks, in 93 minutes. Its figures
equal those of ``sid_engine_signoff_eco3``: setup +0.374 ps at SS (``in_valid`` into
``u_ingress.ready_q``), hold +26.1, +20.0 and +9.2 ps at SS, TT and FF, port skew 44.0 ps,
clock-pin slew 33.0 ps, IR drop 1.79% on VDD and 2.27% on VSS, 247.8 mW, and no judged DRC
marker on 448 windows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 426 s
   PASS  drc          3 of 3 items passed, 5473 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sid_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Not done or not checked
-----------------------

* The stage chooses on the functional mode only. Shift mode was checked afterwards by
  ``make flat-timing`` (hold +10.5, +33.9 and +10.7 ps at FF, as before).
* TT was not used to choose; flat timing reads +214.6 ps on the crossings there.
* The lock was not compared in the sign-off of this final, which ran in a checkout outside
  the project's root.
