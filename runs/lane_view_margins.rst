What the lane views leave out at the lane inputs
================================================

Flat timing on the final levels (``make flat-timing`` on ``sid_engine_split_eco3``) reads
-36.7 ps of setup at SS on ``cfg_addr[1]`` into ``u_lane_0/u_tables.address_q[1]``, where
sign-off through the lane views (``sid_engine_signoff_eco3``) reads the same path met by
12.4 ps. The runs below, named ``sid_lane_views_slew`` in ``runs/runs.csv``, split that
difference of 49.1 ps into its causes. Each was run on the databases of the signed-off build
(lane ``6_final`` of ``sid_lane_signoff_split``, top ``6_final`` of ``sid_engine_split_eco3``)
with a scratch SDC and a scratch view folder outside ``build/``. No file of the flow and no
database was changed, and none of these views entered a build or a sign-off run.

Runs
----

1. A lane SS view written by ``flow/lib/abstract.tcl`` from ``lane_views.sdc`` with one line
   added, so that every data input is characterized at the transition that the top gives
   ``cfg_addr[1]`` at the lane pin:

   .. code-block:: text

      set_input_transition 112 [all_inputs -no_clocks]
      env LEVEL=sid_lane CORNER=SS STAGE=6_final SDC=<scratch>/slew.sdc OUT=<scratch> \
        openroad -no_init -exit flow/lib/abstract.tcl

2. The top's final timed at SS on its extraction (``6_final.spef``) with the flow's
   constraints, once on the lane views of the build and once on the view of run 1, with
   ``flow(block_views)`` pointed at each folder (``report_checks`` through
   ``u_lane_0/cfg_addr[1]``).
3. The lane alone at SS on its extraction with the same SDC, ``set_input_delay 0`` on
   ``cfg_addr[1]`` and the path to ``u_tables.address_q[1]`` reported, first with an ideal
   clock transition and then with 55 ps at ``clk``, the transition that the top's tree gives
   ``u_lane_0/clk``.
4. Two lane TT views written in the same way, one from the SDC of run 1 and one from a copy
   without its ``set_timing_derate`` lines.
5. The top's final at SS on the view of run 1, with the lanes' 5% OCV on their input paths
   (about 27 ps, see below) added as setup uncertainty at the lanes' clock pins:
   ``set_clock_uncertainty -setup 57 [get_pins u_lane_*/clk]``.
6. The top's final at FF on a FF view written as in run 1, for hold.
7. The worst transition at SS on every lane input pin of the top's final (``slew_max`` of
   each pin but ``clk``).

Each view took about 3 minutes and each top timing about 4 minutes on 4 threads.

Results
-------

Run 4 wrote two views that are identical byte for byte. ``write_timing_model`` sets the
derates aside while it builds the model, so the lane views carry no OCV inside the lane. The
top's own cell derate applies to the lanes' clock-to-output arcs, since these are cell arcs,
but not to their setup and hold checks, which are scalar margins of the form data delay minus
clock latency plus the register's check. The integration note said until now that the views
carry the lane's derates and that the top derates the output arcs a second time; that was
wrong, and the note is corrected.

The path's lane part, from the lane pin to the register's D pin and from ``clk`` to its clock
pin, read in each run:

.. code-block:: text

   lane part of cfg_addr[1] -> u_tables.address_q[1]    data   clock   check   margin
   view of the build (no input transition, no OCV)         -        -      -    -88.8 ps
   view of run 1 (112 ps at the pin, no OCV)               -        -      -    -58.2 ps
   run 3, 112 ps, OCV, ideal clock transition          235.4    288.4    21.1   -31.9 ps
   run 3, 112 ps, OCV, 55 ps at clk                    235.4    300.4    21.1   -43.9 ps
   flat timing (make flat-timing)                      235.2    296.1    21.1   -39.8 ps

   the view of run 1 without OCV: 235.4 / 1.05 - 288.4 / 0.95 + 21.1 = -58.3 ps

.. list-table::
   :header-rows: 1

   * - term
     - slack at SS
     - change
   * - sign-off through the build's views
     - +12.4 ps
     -
   * - input transition of 112 ps in the view (run 1, run 2)
     - -18.2 ps
     - -30.6 ps
   * - the lane's 5% OCV on data and clock (run 3 against run 1)
     - -44.5 ps
     - -26.3 ps
   * - the clock's transition at the lane pin, 55 ps (run 3)
     - -32.5 ps
     - +12.0 ps
   * - the lane's wire and clock reconvergence in flat timing
     - -36.7 ps
     - -4.2 ps

The terms sum to the difference between sign-off and flat timing. The input transition and
the missing OCV each cost about 30 ps at this pin, and the view's ideal clock transition
gives back 12 ps.

Run 2 with the view of run 1 reads two endpoints under zero, both ``cfg_addr[1]`` (-18.2 ps
into ``u_lane_0`` and -17.9 ps into ``u_lane_4``); every other pin is characterized there at a
transition above its own. Run 5 adds the OCV term and reads 17 endpoints under zero, -45.2 ps
at worst: ``cfg_addr[1]`` into lanes 0 and 4, then ``hdr_data[610]``, ``cfg_addr[2]``,
``hdr_data[504]`` and eight more header bits into lanes 3 and 7 (-14.1 to -0.5 ps). Flat
timing reads the same two groups (-36.7 ps, and -11.4 ps on the header bus into the lanes'
queues). Run 6 reads hold at FF with no lane pin among the ten worst endpoints of ``clk`` (+419.8 ps
on ``cfg_addr[1]``); the worst stays ``head_data[25]`` at +8.3 ps, as on the build's views.

What follows
------------

Sign-off of the top through the lane views is optimistic at the lane inputs by the delay
that a pin's transition adds inside the lane and by the lane's OCV on its input paths, so
flat timing is the check of the crossings. One transition budget for the views does not fit
the top as built. On its final, 4,012 of the 5,872 lane input pins carry more than 100 ps at
SS and 2,323 more than 150 ps, up to 270.3 ps (``u_lane_6/cfg_addr[1]``), against 112 ps in
run 1. Holding them to such a budget would buffer most of the header bus again.

The crossings are instead closed on flat timing itself, by a last stage of the top's flow
that gives the top's cells on each path under 5 ps at SS their SLVT flavour
(``runs/sid_engine_flat_eco.rst``). The views are left as they are, and the integration note
states what they leave out. Review row CL-24 carries the item.

Not done or not checked
-----------------------

* Hold with the lane's OCV term at the lanes' clock pins was not run at any corner.
* The budget transition was set at one value for every data pin (112 ps), not per pin.
* The TT views of run 4 were compared; the SS and FF views were not written without derates.
