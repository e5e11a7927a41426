// Wake of the five regional clock gates in the routed netlist, in whole sclk edges at zero delay
`timescale 1ns/1ps

module wake_netlist_tb;

  localparam real LIMIT_CYCLES = 3.0;

  logic        sclk = 1'b0;
  logic        hclk = 1'b0;
  logic        refclk = 1'b0;
  logic        sclk_rst_n = 1'b0;
  logic        hclk_rst_n = 1'b0;
  logic        refclk_rst_n = 1'b0;
  logic        fmt_read_gate = 1'b0;
  logic [23:0] afe_sample = 24'h0;
  wire  [7:0]  scan_out;
  wire  [7:0]  afe_pi_code;
  wire  [7:0]  afe_vga_code;
  wire  [31:0] det_sample;
  wire         det_valid;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;

  rdc dut (
    .sclk           (sclk),
    .hclk           (hclk),
    .refclk         (refclk),
    .tclk           (1'b0),
    .sclk_rst_n     (sclk_rst_n),
    .hclk_rst_n     (hclk_rst_n),
    .refclk_rst_n   (refclk_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .afe_sample     (afe_sample),
    .afe_pi_code    (afe_pi_code),
    .afe_vga_code   (afe_vga_code),
    .det_sample     (det_sample),
    .det_valid      (det_valid),
    .fmt_read_gate  (fmt_read_gate),
    .fmt_servo_gate (1'b0),
    .fmt_head_zone  (9'h000),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (16'h0000),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'h0),
    .ahb_hwdata     (32'h0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq)
  );

  real sclk_period = 0.94118;

  initial begin : sclk_source
    realtime next_edge;
    void'($value$plusargs("period_ns=%f", sclk_period));
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + sclk_period / 2.0;
      #(next_edge - $realtime);
      sclk = !sclk;
    end
  end

  always #2.0 hclk = !hclk;

  always #10.0 refclk = !refclk;

  // regional clocks at the gate outputs, in the order fir, loops, adapt, capture, coef
  wire [4:0] region_clock = {dut.\u_clocking.u_gate_coef.u_cell .GCLK, dut.\u_clocking.u_gate_capture.u_cell .GCLK,
                             dut.\u_clocking.u_gate_adapt.u_cell .GCLK, dut.\u_clocking.u_gate_loops.u_cell .GCLK,
                             dut.\u_clocking.u_gate_fir.u_cell .GCLK};
  string   region_name [5] = '{"fir", "loops", "adapt", "capture", "coef"};
  realtime change_time = 0.0;
  bit      measuring = 1'b0;
  bit      first_seen [5];
  realtime first_edge [5];
  int      idle_edges [5];
  real     worst [5];
  int      failures = 0;
  int      measurements = 0;

  for (genvar region = 0; region < 5; region++) begin : edge_monitor
    always @(posedge region_clock[region]) begin
      idle_edges[region]++;
      if (measuring && !first_seen[region]) begin
        first_seen[region] = 1'b1;
        first_edge[region] = $realtime;
      end
    end
  end

  always @(negedge sclk)
    afe_sample = 24'($urandom);

  // one read-gate rise, placed offset ns after a rising sclk edge
  task automatic measure(input real offset);
    real cycles;
    for (int region = 0; region < 5; region++)
      idle_edges[region] = 0;
    repeat (20) @(posedge sclk);
    for (int region = 0; region < 5; region++)
      if (idle_edges[region] != 0) begin
        $display("BENCH FAIL %s clock ran %0d edges while the controller was idle", region_name[region], idle_edges[region]);
        failures++;
      end

    @(posedge sclk);
    #(offset);
    for (int region = 0; region < 5; region++)
      first_seen[region] = 1'b0;
    fmt_read_gate = 1'b1;
    change_time = $realtime;
    measuring = 1'b1;
    repeat (8) @(posedge sclk);
    measuring = 1'b0;
    measurements++;

    for (int region = 0; region < 5; region++) begin
      if (!first_seen[region]) begin
        $display("BENCH FAIL %s clock did not wake within 8 sclk cycles (read gate rose %0.3f ns after an edge)", region_name[region], offset);
        failures++;
        continue;
      end
      cycles = (first_edge[region] - change_time) / sclk_period;
      if (cycles > worst[region])
        worst[region] = cycles;
      $display("wake %-7s %0.3f sclk cycles (%0.3f ns), read gate rose %0.3f ns after an edge",
               region_name[region], cycles, first_edge[region] - change_time, offset);
      if (cycles > LIMIT_CYCLES + 0.001) begin
        $display("BENCH FAIL %s clock woke %0.3f sclk cycles after the read gate rose, limit %0.1f", region_name[region], cycles, LIMIT_CYCLES);
        failures++;
      end
    end

    // end the sector and let the controller return to idle
    repeat (20) @(posedge sclk);
    #(sclk_period / 2.0);
    fmt_read_gate = 1'b0;
    repeat (30) @(posedge sclk);
  endtask

  initial begin : main
    for (int region = 0; region < 5; region++)
      worst[region] = 0.0;
    #100.0;
    refclk_rst_n = 1'b1;
    hclk_rst_n = 1'b1;
    @(negedge sclk);
    sclk_rst_n = 1'b1;
    repeat (30) @(posedge sclk);

    measure(0.020);
    measure(sclk_period / 2.0);
    measure(sclk_period - 0.020);
    measure(0.100);

    for (int region = 0; region < 5; region++)
      $display("worst wake %-7s %0.3f sclk cycles", region_name[region], worst[region]);
    if (failures == 0 && measurements == 4) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d failures", failures);
    end
  end

  initial begin : watchdog
    #20_000.0;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
