C05: the port tree by edge, and leaf buffers beside their registers
===================================================================

F02 missed sign-off's clock-pin slew at TT (66.8 ps against 60 ps) on 14 pins of two nets. One
was ``clknet_3_2_0_clk_port``, a net of the tree builder's third level that drove port registers
directly, from ``u_input.sample[18]`` at the west edge (5.4, 43.3) to ``rg`` at (121.2, 74.4) in
the north half. The other was the capture SRAMs' write-data leaf, whose buffer the builder had
left at (47, 55) while its 15 registers sat around (23, 78)::

   clknet_3_2_0_clk_port driver clkbuf_3_2_0_clk_port BUFx12_ASAP7_75t_L loads 7 bbox 5.119 43.059 121.165 74.379
   clknet_4_7__leaf_clk_capture driver clkbuf_4_7__f_clk_capture BUFx12_ASAP7_75t_L loads 15 bbox 20.941 54.945 47.121 80.859

This run rebuilt the local trees on F02's trunk database (commit 88a6126, ``cts.trunk.odb``)
with the changed clock stage, three times as the port tree took shape, and read the result with
the trunk report at the clock stage (SS with OCV, placement parasitics).

Fix. The port registers no longer go to the tree builder. Below one BUFx16f after ``u_buf_port``,
each edge's registers (west 25, north 28, east 33) get a branch buffer at their centroid and leaf
buffers for runs of up to 12 registers along that edge, so no leaf spans two edges. The three
branches are padded to the latest of them, and the endpoints to the latest endpoint as before.
After the builder has run, a leaf buffer more than 8 um from the centroid of its registers moves
onto it.

Failed attempt. The first version handed each edge's branch net to the tree builder, with the
net from ``u_buf_port`` to the branches as a root of its own. The builder then put a tree on each
branch and another on the way to them, and the port registers' mean arrival came out at 360.1 ps
against 311 to 320 ps for the gated trees. Every other endpoint would have been padded by about
40 ps, and insertion with it, so the two-level tree was built by the script instead.

.. list-table:: Clock stage on F02's trunk database
   :header-rows: 1

   * - figure
     - F02 as built
     - port tree by edge, no leaf moved
     - port tree by edge, leaves moved
   * - worst register clock-pin slew (SS, placement)
     - 76.2 ps (``rg``)
     - 59.0 ps (capture write data)
     - 43.6 ps (``sector_set[8]``)
   * - leaf buffers moved
     - 0
     - 0
     - 13
   * - latest endpoint mean (target)
     - 320.5 ps
     - 320.3 ps
     - 320.3 ps
   * - insertion, pin to any sink (late)
     - 361.9 ps
     - 361.9 ps
     - 361.9 ps
   * - skew over the registers
     - 57.8 ps
     - 57.8 ps
     - 57.8 ps
   * - port registers from the mean arrival
     - 14.5 ps
     - 10.9 ps
     - 11.8 ps

Insertion reads 361.9 ps at this stage in all three. F02's routed and extracted design came out
at 344.0 ps from the same 361.9 ps, because the trunk and the trees' wires route shorter than the
placement estimate; the routed figure of this flow is in run F03. The widest net of the builder
is still a fir leaf of 102 um half perimeter, which meets the slew with room and was left as it
is.
