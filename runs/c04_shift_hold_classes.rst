C04: shift hold misses by cause, and the tclk balance that removes the largest class
===================================================================================

F02 repaired hold in shift with a 30 ps margin on the clock-tree database. That took 6,631 hold
buffers (16% of the placed cells, more than there are scan flops), and the two scan-in ports
that needed it still missed after routing. This run read F02's own clock-tree database (commit
88a6126, ``cts.odb`` before the shift repair) in shift mode, sorted every endpoint with negative
hold slack by what its two registers' clocks share (``make hold-classes``, script
``flow/scripts/hold_classes.tcl``), and then tried the fix of the largest class on a copy of
that database. Placement parasitics, SS and FF each in a session of its own.

A register's leaf is the net on its clock pin, and its tree is the regional gate, branch buffer
or scan clock mux above that leaf. "capture" paths end on a D pin and "shift" paths on an SI pin.
The shift constraints leave ``scan_en`` free, so they time capture paths under tclk as well, as a
tester's capture cycle clocks them.

.. list-table:: Hold misses in shift before any shift repair (F02 ``cts.odb``)
   :header-rows: 1

   * - class
     - path
     - SS count
     - SS worst
     - FF count
     - FF worst
   * - sclk tree against the hclk or refclk tree
     - capture
     - 57
     - -145.4 ps
     - 58
     - -90.8 ps
   * - output port
     - capture
     - 33
     - -26.2 ps
     - 33
     - -21.0 ps
   * - other input port
     - capture
     - 0
     -
     - 35
     - -18.2 ps
   * - one local tree, two leaves
     - capture
     - 0
     -
     - 399
     - -21.7 ps
   * - one local tree, two leaves
     - shift
     - 0
     -
     - 9
     - -5.8 ps
   * - hclk and refclk trees
     - capture
     - 0
     -
     - 2
     - -13.1 ps
   * - scan-in port
     - shift
     - 0
     -
     - 2
     - -13.7 ps
   * - same leaf net
     - either
     - 0
     -
     - 0
     -
   * - two regional sclk trees
     - either
     - 0
     -
     - 0
     -

The worst paths at SS all start on hclk or refclk registers and end on the sclk registers of a
synchronizer or a qualified crossing::

   -145.4  sclk tree against hclk or refclk tree  capture u_zone_counter.r_open -> u_zone_counter.u_sync_window.meta/D
   -121.5  sclk tree against hclk or refclk tree  capture u_bridge.h_down -> u_bridge.u_sync_h_down.meta/D
   -114.8  sclk tree against hclk or refclk tree  capture u_bridge.h_addr[0] -> s_req_addr[0]/D

Diagnosis. The chains themselves are sound: no chain link on one leaf misses, the lock-up
latches cover every pass from one regional tree to the next, and only nine links between two
leaves of one tree miss, by 5.8 ps at most at FF. The largest class comes from the trees'
latencies under tclk. Every register is clocked by tclk through its domain's scan clock mux, and
the sclk tree below its mux has the trunk, the regional gates and the common target latency,
while the hclk and refclk trees are short::

   tclk arrival by tree, before
   u_mux_sclk      3330 registers, mean tclk arrival  453.0 ps
   u_mux_hclk       213 registers, mean tclk arrival  317.3 ps
   u_mux_refclk      29 registers, mean tclk arrival  276.9 ps

Data launched on the hclk and refclk trees 136 and 176 ps early races into sclk registers at every
capture. The output-port class has the same cause: the shift budgets count from tclk's mean
arrival, which the short trees pull early. The 399 FF capture paths on one tree are functional
hold paths that the clock stage repairs at SS only; global routing repairs them at FF in
function anyway. With a 30 ps margin the shift repair padded every such path, which is where
most of the 6,631 buffers went.

Fix. A new step after the clock stage (``cts_tclk``, ``flow/scripts/tclk_balance.tcl``) puts
delay cells in front of the tclk input of the hclk and refclk muxes, which only scan mode
selects, until their registers' mean tclk arrival meets the sclk tree's. Function never passes
these cells. The shift repair then keeps 5 ps of margin, for the change from placement to
extracted parasitics, and the repair on the routed design repairs shift hold once more
(``eco_shift``)::

   u_mux_hclk     stage  0 HB4xp67_ASAP7_75t_L    adds 104.1 ps,   31.6 ps left
   u_mux_hclk     stage  1 HB2xp67_ASAP7_75t_L    adds  34.3 ps,   -2.7 ps left
   u_mux_refclk   stage  0 HB4xp67_ASAP7_75t_L    adds 104.4 ps,   71.0 ps left
   u_mux_refclk   stage  1 HB4xp67_ASAP7_75t_L    adds  61.5 ps,    9.5 ps left
   u_mux_refclk   stage  2 none fits, 9.5 ps left
   u_mux_sclk      3330 registers, mean tclk arrival  453.2 ps
   u_mux_hclk       213 registers, mean tclk arrival  456.4 ps
   u_mux_refclk      29 registers, mean tclk arrival  444.4 ps
   worst slew at a delay cell output 40.3 ps

.. list-table:: Shift hold on F02's clock-tree database, before and after the balance
   :header-rows: 1

   * - figure
     - F02 as built
     - balanced
   * - hold misses at SS (worst)
     - 90 (-145.4 ps)
     - 36 (-13.1 ps)
   * - hold misses at FF (worst)
     - 538 (-90.8 ps)
     - 523 (-22.5 ps)
   * - sclk against hclk or refclk trees at FF
     - 58 (-90.8 ps)
     - 18 (-17.8 ps)
   * - shift repair margin
     - 30 ps
     - 5 ps
   * - hold buffers added by the shift repair
     - 6,631
     - 1,117
   * - shift hold after repair (SS / FF, placement parasitics)
     - not recorded
     - +18.8 / +5.0 ps

After the balance the SS misses are AHB inputs into hclk registers, which now clock later than
tclk's mean; the repair takes them with the rest. The balance is set at SS. At FF the delay cells
come out relatively faster than the sclk tree's buffers, so 18 crossing paths still miss by up to
17.8 ps there before repair.

Left alone. The chains are not reordered by leaf after the tree: the nine links between leaves
of one tree that missed are repaired with a buffer each, and reordering would move every chain
that passes the lock-up latches and the synchronizer pairs for that. The scan-in ports are left
to the repair and to the repair on the routed design rather than given heads of their own. The
full flow with these changes is run F03.
