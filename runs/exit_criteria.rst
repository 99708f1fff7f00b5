Exit criteria on the signed-off levels
======================================

The requirements' exit criteria were checked on the signed-off lane (``sid_lane_rebuild_cmd``,
signed off in ``sid_lane_signoff_cmd``) and top (``sid_engine_cmd``, signed off in
``sid_engine_signoff_cmd``), both built in one build folder that started empty
(``runs/sid_engine_cmd.rst``). These are not the release run.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - criterion
     - result
     - evidence
   * - lane and top build from a clean checkout, differing only in their per-block files
     - partly shown
     - Both levels run on one flow library (``flow/lib``), one technology set-up
       (``flow/setup/asap7.tcl``) and one synthesis script, and differ in ``flow/sid_lane``,
       ``flow/sid_engine``, their constraints and their design files. Both signed-off levels
       were built by make in a folder that started empty, the lane at commit bd60e2e and the
       top from commit b1494c9, in the project's checkout and not a fresh clone. At commit
       820f2c6 every stage digest of both levels, from synthesis to the views, matches the
       committed inputs, so make reruns none of them. A release run, ``make signoff`` from a
       fresh clone in an empty folder, has not been made on this design (``runs/release.rst``).
   * - no don't-use cell in any netlist
     - pass
     - ``make check-dont-use`` on both levels' synthesis, final and power netlists: 0 of 222
       listed cells among 26,210, 460,465, 20,753 and 51,045 instances (run ``sid_engine_cmd_checks``)
   * - requirements 6 and 7 hold on the final run, measured by the project's scripts
     - fail
     - layer RC correlation: lane 49.2% of nets, top 54.8% and 5 of the 200 worst paths
       found at global route; stage margins: both levels fail (top 78.3, 86.4 and 93.7 ps
       below at placement, tree and global route), run ``sid_engine_cmd_checks``. Both stand
       in ``signoff/pending``.
   * - the hand-off covers the RTL, the flow library and set-up scripts, both levels'
       constraints, and the note with correlation figures and stage margins
     - pass
     - ``rtl/``, ``flow/lib``, ``flow/setup``, ``flow/sid_lane``, ``flow/sid_engine``,
       ``constraints/sid_lane`` and ``constraints/sid_engine`` (flow, function, shift and view
       SDC), and ``doc/integration.rst`` with the fitted layer RC, the correlation figures and
       the stage margins of both levels, each naming its run
