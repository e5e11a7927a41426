// Clock and reset distribution: scan clock muxes, the sclk trunk endpoints, the regional gates
// with their enable registers, and one reset synchronizer per domain. Every gate opens with its
// enable, when its enable register is set, while the sclk reset is asserted, or with
// CTRL.GATE_OPEN, and the scan shift enable drives the gates' test pins.
module rdc_clocking (
  input  logic sclk,
  input  logic hclk,
  input  logic refclk,
  input  logic tclk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic sclk_rst_n,
  input  logic hclk_rst_n,
  input  logic refclk_rst_n,

  input  logic gate_open,
  input  logic fir_enable,
  input  logic loops_enable,
  input  logic adapt_enable,
  input  logic capture_enable,
  input  logic coef_enable,

  output logic clk_port,
  output logic clk_ctrl,
  output logic clk_fir,
  output logic clk_loops,
  output logic clk_adapt,
  output logic clk_capture,
  output logic clk_coef,
  output logic hclk_int,
  output logic refclk_int,

  output logic sclk_rst,
  output logic hclk_rst,
  output logic refclk_rst
);

  logic sclk_trunk;

  logic fir_open;
  logic loops_open;
  logic adapt_open;
  logic capture_open;
  logic coef_open;

  logic force_open;

  // Scan clock muxes
  rdc_clock_mux u_mux_sclk (
    .clk_func (sclk),
    .clk_test (tclk),
    .select   (scan_mode),
    .clk_out  (sclk_trunk)
  );

  rdc_clock_mux u_mux_hclk (
    .clk_func (hclk),
    .clk_test (tclk),
    .select   (scan_mode),
    .clk_out  (hclk_int)
  );

  rdc_clock_mux u_mux_refclk (
    .clk_func (refclk),
    .clk_test (tclk),
    .select   (scan_mode),
    .clk_out  (refclk_int)
  );

  // Ungated branches
  rdc_clock_buf u_buf_port (
    .clk     (sclk_trunk),
    .clk_out (clk_port)
  );

  rdc_clock_buf u_buf_ctrl (
    .clk     (sclk_trunk),
    .clk_out (clk_ctrl)
  );

  // Reset synchronizers
  rdc_reset_sync u_rst_sclk (
    .clk       (clk_ctrl),
    .rst_n_pin (sclk_rst_n),
    .rst       (sclk_rst)
  );

  rdc_reset_sync u_rst_hclk (
    .clk       (hclk_int),
    .rst_n_pin (hclk_rst_n),
    .rst       (hclk_rst)
  );

  rdc_reset_sync u_rst_refclk (
    .clk       (refclk_int),
    .rst_n_pin (refclk_rst_n),
    .rst       (refclk_rst)
  );

  // Enable registers, open out of reset
  always_ff @(posedge clk_ctrl) begin
    if (sclk_rst) begin
      fir_open     <= 1'b1;
      loops_open   <= 1'b1;
      adapt_open   <= 1'b1;
      capture_open <= 1'b1;
      coef_open    <= 1'b1;
    end else begin
      fir_open     <= fir_enable;
      loops_open   <= loops_enable;
      adapt_open   <= adapt_enable;
      capture_open <= capture_enable;
      coef_open    <= coef_enable;
    end
  end

  // Regional gates
  // The enable itself opens a gate a cycle ahead of its register, so that a region wakes at
  // the edge after the read gate's sampling edge. The register holds the gate open for one
  // edge after the enable falls.
  assign force_open = sclk_rst | gate_open;

  rdc_clock_gate u_gate_fir (
    .clk         (sclk_trunk),
    .enable      (fir_enable | fir_open | force_open),
    .test_enable (scan_en),
    .gclk        (clk_fir)
  );

  rdc_clock_gate u_gate_loops (
    .clk         (sclk_trunk),
    .enable      (loops_enable | loops_open | force_open),
    .test_enable (scan_en),
    .gclk        (clk_loops)
  );

  rdc_clock_gate u_gate_adapt (
    .clk         (sclk_trunk),
    .enable      (adapt_enable | adapt_open | force_open),
    .test_enable (scan_en),
    .gclk        (clk_adapt)
  );

  rdc_clock_gate u_gate_capture (
    .clk         (sclk_trunk),
    .enable      (capture_enable | capture_open | force_open),
    .test_enable (scan_en),
    .gclk        (clk_capture)
  );

  rdc_clock_gate u_gate_coef (
    .clk         (sclk_trunk),
    .enable      (coef_enable | coef_open | force_open),
    .test_enable (scan_en),
    .gclk        (clk_coef)
  );

endmodule
