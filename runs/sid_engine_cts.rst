Top clock tree
==============

Lanes on an early branch (sid_engine_early_lanes)
-------------------------------------------------

On the slices build the top's registers sat about 969 ps down the clk tree at SS, and the 5%
derate on both sides of a port path cost about 100 ps against the reference register. The
path to ``u_merge.u_north.slot1_q`` (1,072 ps) shows where the time went:

=============================================  =========
part of the path                               reaches
=============================================  =========
port wire, four repeaters                      123.9 ps
five ``clkdelay`` buffers ahead of the root    254.9 ps
wire to ``clkbuf_0_clk``                       392.1 ps
builder's ``delaybuf`` chain ahead of a gate   810.4 ps
tree script's delays, gate, leaves             1,072.1 ps
=============================================  =========

The builder takes a hardened block's insertion delay as the mean of the latest rise and fall
in its view, (375.2 + 419.5) / 2 = 397 ps at SS. That is later than the lane's latest
register, while the lane's register mean is 325 ps. It then delayed the top's registers to
match with 76 buffers, and the tree script raised every other group to the latest one, a
north-strip leaf fed by about 600 um of repeated wire from the west end of the spine,
with about 340 more.

The lanes' clk pins now leave the net while the builder runs (``clock(block_masters)``) and
hang afterwards on a branch of BUFx12 buffers from the end of the port's wire, one at the
centre of the pins, then one for each half and each pair. The tree script counts a lane pin
with the midpoint of its view's clock tree paths, (206.6 + 375.2) / 2 = 290.9 ps at SS, and
moves an ungated leaf that comes 60 ps or more after the median group to the branch that
reaches it nearest the median (21 and then 6 leaves moved). The stage then repairs as before.

======================================================  ======================  ======================
figure (placement parasitics)                           slices build            early lanes
======================================================  ======================  ======================
mean register arrival, SS / TT / FF                     968.7 / 719.1 / 575.6   643.5 / 480.3 / 386.7
lane clk pins at SS                                     573 to 584 ps           381 to 383 ps
register skew at SS / TT / FF (clock report)            63.3 / 30.2 / 23.5 ps   49.1 / 33.8 / 29.1 ps
port registers, worst distance from the mean, SS        16.0 ps                 19.0 ps
register clock-pin slew at TT                           35.4 ps                 35.4 ps
delay buffers in the tree                               415                     142
cells after the stage                                   43,282                  40,314
setup before repair at SS                               -163.4 ps               -93.4 ps
hold before repair at SS / FF                           -144.5 / -157.8 ps      -138.7 / -152.8 ps
setup after repair at SS, total                         -108.9, -33,367 ps      -75.6, -282.7 ps
hold after repair at SS / FF                            -110.7 / -68.3 ps       -59.0 / -44.1 ps
======================================================  ======================  ======================

The worst setup path is still ``in_valid`` into ``u_ingress.spare_valid_q``, the worst hold at
SS the header inputs, and at FF ``cmd_wdata`` into ``u_apb.wdata_q`` on apb_pclk. The port
figure above is the worst distance of the 1,998 header and result registers from the mean,
not sign-off's measure. Paths that cross the lane pins were not measured on this tree. The
lanes' clock now stands about 100 ps later against the top's registers, which adds to top to
lane setup and lane to top hold, and takes from the other two sides (+105 ps hold into the
lanes and +145 ps setup out of them at the slices build). The repeaters that moved leaves
leave behind were not counted or removed. The lane pins are now the latest group (381 ps plus
291 ps against a 643.5 ps mean), and the port wire takes about 175 ps over 180 um on BUFx3 and
BUFx4f repeaters, so a stronger port wire is the next gain.
