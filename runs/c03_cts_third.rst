C03: clock trees on the restructured FIR, with buffered scan ports
==================================================================

The clock stage on commit bcf1c15, rebuilt from synthesis (``make cts trunk-report``, 8 minutes
to the tree on 8 threads, the tree stage on 4). Two things changed since C02. In the RTL, FIR
stage 3 no longer adds ten rows of negation bits to the correction (each digit's bit now rides in
an empty slot of the tap's next row), and the bridge keeps its clear flags up while the other
domain's reset pin is low. In the flow, ``scan_stitch.py`` puts a BUFx4 beside every scan port,
as ``buffer_ports`` does for the functional ports at placement, so that no port drives or loads a
long wire. The unbuffered ``scan_in[7]`` was the -137.7 ps path of C02.

The synthesized netlist has 34,475 cells (9,821 um2 with the SRAMs), 1,350 more than at C02,
almost all from the filled row slots in the FIR's carry-save trees. Every budget of the trunk
and the trees is met, and setup after repair is within a picosecond of closing.

::

   trunk: latency 126.0 ps, spread 2.1 ps (SS, late with OCV)

   endpoint          mean (ps)  to target
   u_gate_fir            299.9       -0.3
   u_gate_loops          288.9      -11.3
   u_gate_adapt          299.9       -0.4
   u_gate_capture        300.2       -0.0
   u_gate_coef           300.2        0.0
   u_buf_port            290.3       -9.9
   u_buf_ctrl            288.3      -11.9

   sclk budgets, SS with OCV
   trunk latency, pin to endpoint (late)         126.0 ps   limit  150.0 ps   pass
   endpoint arrival spread (late)                  2.1 ps   limit   20.0 ps   pass
   insertion, pin to any sink (late)             343.6 ps   limit  350.0 ps   pass
   skew over the registers (midpoint)             39.3 ps   limit   80.0 ps   pass
   port registers from the mean arrival            8.5 ps   limit   47.1 ps   pass

   func mode, slow corner (SS), propagated clocks
   sclk         WNS      -0.4 ps  TNS        -0.4 ps   10604 endpoints
   hclk         WNS    1210.0 ps  TNS         0.0 ps     447 endpoints
   refclk       WNS    9332.8 ps  TNS         0.0 ps      52 endpoints
   path delay   WNS      22.5 ps  TNS         0.0 ps     393 endpoints
   hold WNS 14.6 ps  TNS 0.0 ps
   cells added: 364 by the tree builder, 8 SRAM clock buffers, 8 pads, 66 by repair

.. list-table:: Against C02
   :header-rows: 1

   * - figure
     - C02
     - C03
   * - trunk latency
     - 123.8 ps
     - 126.0 ps
   * - insertion
     - 351.0 ps (miss)
     - 343.6 ps
   * - skew over the registers
     - 61.5 ps
     - 39.3 ps
   * - sclk WNS after repair
     - -6.1 ps
     - -0.4 ps
   * - path delay WNS
     - -137.7 ps (``scan_in[7]``)
     - +22.5 ps
   * - hold WNS (SS)
     - +15.0 ps
     - +14.6 ps

The figures here rest on placement parasitics with clock wires estimated on M5, and the SRAM's
timing view is typical only, so they are estimates. Hold at the fast corner is not judged in
this stage; global route repairs it (G02).
