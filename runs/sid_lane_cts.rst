sid_lane clock tree, first attempt
==================================

``make lane-cts`` builds the lane's tree on the placed lane with the stock sink clustering,
the set-up's clock buffers and the M5 clock wire estimate, reads the SDC again with
``clock_tree_built`` set so that the port budgets count from the mean register arrival,
repairs hold with a 10 ps margin and setup with the 30 ps margin of placement. The run did
not close, so the stage is not part of the flow's results yet.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - tree built
     - after repair
   * - worst setup slack at SS
     - +39.9 ps
     - -227.9 ps
     - -63.0 ps
   * - worst hold slack at FF
     - -14.3 ps
     - -70.3 ps
     - -37.8 ps
   * - cells
     - 21,164
     - 22,704
     - 27,186
   * - row utilization
     - 55.5%
     - 59.6%
     - 66.9%

The worst setup paths run from ``hdr_valid`` into the enables of the queue's clock gates:

.. code-block:: text

   349.9 ^ u_rewrite.header_q[252]$_DFF_P_/CLK   (reference register, mean arrival)
   949.9   input external delay
  1137.8 ^ u_queue.g_slot[2].u_carrier_gate.u_icg/CLK
   -63.0   slack (VIOLATED)

The port delay counts from the mean register arrival (350 ps), while each clock gate sits
near the root of its branch, about 210 ps earlier, so a port path into a gate enable keeps
only about 190 ps of the lane's 400 ps. The worst hold path is the policy SRAM's address
from ``hdr_data`` at FF, where the SRAM's clock pin is clocked late on the macro tree.

Next: drive the queue's gate enables from a register rather than from the port, or keep the
gated branches shallow so that the gates sit near the mean arrival; hang the SRAM clock pins
on the register tree; then repair hold again. Each of these needs a run of its own.
