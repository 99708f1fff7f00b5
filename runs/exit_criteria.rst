Exit criteria on the signed-off levels
======================================

The requirements' exit criteria were checked on the signed-off lane (``sid_lane_signoff_split``)
and top (``sid_engine_split_eco3``, signed off in ``sid_engine_signoff_eco3``). These are not
the release run. Both levels were built in build folders that stages had filled over several
sessions, so the first criterion is not shown by them.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - criterion
     - result
     - evidence
   * - lane and top build from a clean checkout, differing only in their per-block files
     - not shown
     - Both levels run on one flow library (``flow/lib``), one technology set-up
       (``flow/setup/asap7.tcl``) and one synthesis script, and differ in ``flow/sid_lane``,
       ``flow/sid_engine``, their constraints and their design files. The lane was built
       from an empty folder in ``sid_lane_signoff``. The top's final came from a folder whose
       early stages were built in one pass and whose third ECO round was added later, and the
       digests of its earlier stages were rewritten where only simulation code or a block
       read by the later round changed (``runs/sid_engine_split.rst``). The release run,
       ``make signoff`` from a fresh clone and an empty folder, has built the lane to its
       sign-off (SIGNOFF PASS, every lane database byte for byte as signed off) and the top
       to its detailed route (byte for byte as in ``sid_engine_split``), and has not ended
       (``runs/release.rst``). Its folder was lost with its machine. A later build from an
       empty folder (``runs/sid_engine_cmd.rst``) passed the lane's sign-off with the
       signed-off figures and built the mended top from synthesis, which had not reached its
       final database when it was recorded.
   * - no don't-use cell in any netlist
     - pass
     - ``make check-dont-use`` on both levels' synthesis, final and power netlists: 0 of 222
       listed cells among 26,202, 460,951, 20,753 and 51,045 instances
   * - requirements 6 and 7 hold on the final run, measured by the project's scripts
     - fail
     - layer RC correlation: lane 49.2% of nets (``sid_lane_signoff``), top 54.9% and none of
       the 200 worst paths found at global route (``make rc-correlation-top``); stage margins:
       both levels fail (``make stage-margins-top``, 78.9, 149.4 and 74.2 ps below at
       placement, tree and global route). Both stand in ``signoff/pending``.
   * - the hand-off covers the RTL, the flow library and set-up scripts, both levels'
       constraints, and the note with correlation figures and stage margins
     - pass
     - ``rtl/``, ``flow/lib``, ``flow/setup``, ``flow/sid_lane``, ``flow/sid_engine``,
       ``constraints/sid_lane`` and ``constraints/sid_engine`` (flow, function, shift and view
       SDC), and ``doc/integration.rst`` with the fitted layer RC, the correlation figures and
       the stage margins of both levels, each naming its run
