sid_engine through routing and sign-off
=======================================

The top was rebuilt from floorplan on the views of the lane after global route with
``make top-grt LANE_VIEW_TARGET=``, then routed with ``make top-route``, ``top-eco``,
``top-final`` and ``top-gds`` (RTL of commit b5b645f, OpenROAD 26Q2, 6 threads a stage).
Every figure that crosses a lane pin rests on the lane's views, and through them on the
typical-only SRAM views, so it is an estimate.

Merge datapath
--------------

On the first floorplan with keepouts, global route ended at -484.9 ps. The worst path ran
from the north row's ``count_q`` through the choice between the rows to ``out_data[543]``,
and its cells stood in the north strip, in the spine band, in the south strip and in a
channel before the path reached the east strip. One wire of it took 460.8 ps. The 704 output
selects had been placed between the row buffers at the strip ends and the output skid, some
of them in the channels halfway up the south row, so their nets crossed the lanes, where the
top has no horizontal layer. Global route reported those as overflows on edges of capacity 0:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:net15762
       comment: capacity:0 usage:1 overflow:1
       bbox = (258.7800, 98.6100) - (275.8800, 99.1800)

The merge datapath is now placed in bit slices before global placement
(``flow/sid_engine/datapath.tcl``). Each slice holds ``out_data[i]``, ``spare_q[i]`` and the
four row buffer registers of bit i in the row of the ``out_data[i]`` pin, even bits in one
column and odd bits 10.8 um further west. The 4,224 registers are fixed during global
placement only. A run that also kept the channels closed to cells after global placement
failed in legalization, since 44 repeaters on nets over the lanes found no legal site within
100 rows (DPL-0036), so the channels stay open to repeaters.

Result strips
-------------

With the slices, the tree stage improved from -86.0 ps setup and -199.8 ps hold at FF to
-79.5 ps and -5.2 ps, but global route left 5,245 overflows after ten rounds, nearly all of
them horizontal in the two result strips over the two east columns:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2643928        729548           27.59%            10 /  0 / 2296
   M4             3252809        714459           21.96%             6 /  0 / 1923
   M6             2201264        363862           16.53%             4 /  0 / 616
   Total         17118459       2910521           17.00%            20 / 14 / 5245

Each strip carries its row's 704 merge wires, and over the east columns also the result
wires of the lanes that join the chain there. At 25.11 um a strip has about 1,400 horizontal
tracks after the M2 adjustment. The strips are now 40.50 um, the top 513.00 x 422.28 um. The
width is the value nearest 1.2 times the height at which the centred bump grid covers the
M9 straps of both rails. At 469.80 um plus the strips' growth, all 99 VSS pads missed their
straps (``bump_sources: 99 pads cover no strap of their rail``).

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - tree, setup and hold at FF
     - global route overflow
     - global route, setup and hold at FF
   * - keepouts, 25.11 um strips (commit 7bbae66)
     - -33.6 ps
     - -86.0 ps, -199.8 ps
     - 1,451
     - -484.9 ps, -192.8 ps
   * - bit slices, 25.11 um strips (commit 2732cd8)
     - -38.1 ps
     - -79.5 ps, -5.2 ps
     - 5,245
     - -415.0 ps, -15.3 ps
   * - bit slices, 40.50 um strips (commit 4db2bd9)
     - +2.1 ps
     - -65.1 ps, -51.2 ps
     - 0
     - -225.7 ps, -67.5 ps

Detailed route
--------------

Pin access found every lane pin on the aligned floorplan (no DRT-0073). The router's first
pass on 6 threads took 55 minutes and left 25,642 violations, most of them on M2 to M4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing        3    543      0    958      0   1221      0     41      0     46
   Short                0   1878    103    786     19   1943     51    394     38    490
   eolKeepOut           0   6315      0   1029      0   1714      0    176      0    103

Its second pass was 40% through after 23 minutes, so the run was stopped. The routing
stages of the top now run on 10 threads and the router stops after its second pass
(``route(end_iteration)`` 1), which took the first pass to 31 minutes.
