// Read-channel front end, one flat level. The sample path runs from the west port registers
// through baseline correction, the FIR, the slicer and the three loops, with the LMS beside
// the FIR. The sector controller sequences each sector and serves the bridged AHB requests on
// sclk, and the AHB slave, bridge and zone counter form the hclk and refclk side.
module rdc #(
  parameter int FIR_TAPS = 10
) (
  input  logic        sclk,
  input  logic        hclk,
  input  logic        refclk,
  input  logic        tclk,
  input  logic        sclk_rst_n,
  input  logic        hclk_rst_n,
  input  logic        refclk_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,

  input  logic [23:0] afe_sample,
  output logic [7:0]  afe_pi_code,
  output logic [7:0]  afe_vga_code,

  output logic [31:0] det_sample,
  output logic        det_valid,

  input  logic        fmt_read_gate,
  input  logic        fmt_servo_gate,
  input  logic [8:0]  fmt_head_zone,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq
);

  // Clocks and resets
  logic clk_port;
  logic clk_ctrl;
  logic clk_fir;
  logic clk_loops;
  logic clk_adapt;
  logic clk_capture;
  logic clk_coef;
  logic hclk_int;
  logic refclk_int;
  logic sclk_rst;
  logic hclk_rst;
  logic refclk_rst;

  logic fir_enable;
  logic loops_enable;
  logic adapt_enable;
  logic capture_enable;
  logic coef_enable;

  // Sector control
  logic        run;
  logic        rg;
  logic        sv;
  logic [8:0]  hz;
  logic        v0;
  logic        load_request;
  logic        set_load;
  logic        writeback_request;
  logic        adapt_en;
  logic [8:0]  sector_set;
  logic [191:0] set_word;

  // Datapath
  logic [31:0] x;
  logic        x_valid;
  logic [31:0] y;
  logic        y_valid;
  logic [31:0] slicer_sample;
  logic [3:0]  decision;
  logic [31:0] error;
  logic [31:0] flipped_error;
  logic        slicer_valid;
  logic [19:0] ti_state;
  logic [15:0] gain_state;
  logic [15:0] base_state;
  logic [7:0]  offset;
  logic [10*FIR_TAPS-1:0] lms_taps;
  logic [15*FIR_TAPS-1:0] tap_digits;
  logic        cap_valid;
  logic [63:0] cap_word;

  // Memories
  logic        coef_request;
  logic        coef_write;
  logic [8:0]  coef_set;
  logic [1:0]  coef_word;
  logic        coef_half;
  logic [31:0] coef_wdata;
  logic [31:0] coef_rdata;
  logic        staging_complete;

  logic        capture_start;
  logic        sector_end;
  logic        capture_request;
  logic        capture_bank;
  logic [7:0]  capture_word;
  logic        capture_half;
  logic [1:0]  capture_release;
  logic [31:0] capture_rdata;
  logic [1:0]  capture_full;
  logic        capture_next;
  logic        capture_busy;
  logic [7:0]  capture_overruns;
  logic [8:0]  capture_words0;
  logic [8:0]  capture_words1;
  logic        capture_done_event;
  logic        capture_overrun_event;

  // Bridge and hclk side
  logic        s_req_valid;
  logic [15:0] s_req_addr;
  logic        s_req_write;
  logic [31:0] s_req_wdata;
  logic        s_rsp_done;
  logic [31:0] s_rsp_rdata;
  logic        s_rsp_error;
  logic [1:0]  s_events;
  logic [2:0]  s_ctrl;

  logic [2:0]  h_ctrl;
  logic        h_launch;
  logic [15:0] h_launch_addr;
  logic        h_launch_write;
  logic [31:0] h_launch_wdata;
  logic        h_ready;
  logic        h_outstanding;
  logic [31:0] h_rsp_rdata;
  logic        h_rsp_error;
  logic [1:0]  h_events;

  logic        zone_start;
  logic [15:0] zone_window;
  logic        zone_busy;
  logic        zone_done;
  logic [23:0] zone_count;
  logic        zone_done_event;
  logic        refclk_ready;

  // The chains are stitched in the layout, so the RTL drives the outputs low
  assign scan_out = '0;

  rdc_clocking u_clocking (
    .sclk           (sclk),
    .hclk           (hclk),
    .refclk         (refclk),
    .tclk           (tclk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .sclk_rst_n     (sclk_rst_n),
    .hclk_rst_n     (hclk_rst_n),
    .refclk_rst_n   (refclk_rst_n),
    .gate_open      (s_ctrl[2]),
    .fir_enable     (fir_enable),
    .loops_enable   (loops_enable),
    .adapt_enable   (adapt_enable),
    .capture_enable (capture_enable),
    .coef_enable    (coef_enable),
    .clk_port       (clk_port),
    .clk_ctrl       (clk_ctrl),
    .clk_fir        (clk_fir),
    .clk_loops      (clk_loops),
    .clk_adapt      (clk_adapt),
    .clk_capture    (clk_capture),
    .clk_coef       (clk_coef),
    .hclk_int       (hclk_int),
    .refclk_int     (refclk_int),
    .sclk_rst       (sclk_rst),
    .hclk_rst       (hclk_rst),
    .refclk_rst     (refclk_rst)
  );

  // Datapath
  rdc_input u_input (
    .clk_port       (clk_port),
    .clk_loops      (clk_loops),
    .sclk_rst       (sclk_rst),
    .afe_sample     (afe_sample),
    .fmt_read_gate  (fmt_read_gate),
    .fmt_servo_gate (fmt_servo_gate),
    .fmt_head_zone  (fmt_head_zone),
    .run            (run),
    .offset         (offset),
    .rg             (rg),
    .sv             (sv),
    .hz             (hz),
    .v0             (v0),
    .x              (x),
    .x_valid        (x_valid)
  );

  rdc_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk_fir    (clk_fir),
    .clk_port   (clk_port),
    .sclk_rst   (sclk_rst),
    .x          (x),
    .x_valid    (x_valid),
    .tap_digits (tap_digits),
    .y          (y),
    .y_valid    (y_valid),
    .det_sample (det_sample),
    .det_valid  (det_valid)
  );

  rdc_slicer u_slicer (
    .clk_loops     (clk_loops),
    .sclk_rst      (sclk_rst),
    .y             (y),
    .y_valid       (y_valid),
    .set_load      (set_load),
    .set_word      (set_word),
    .sample        (slicer_sample),
    .decision      (decision),
    .error         (error),
    .flipped_error (flipped_error),
    .valid         (slicer_valid)
  );

  rdc_timing_loop u_timing_loop (
    .clk_loops (clk_loops),
    .clk_port  (clk_port),
    .sclk_rst  (sclk_rst),
    .sample    (slicer_sample),
    .decision  (decision),
    .error     (error),
    .valid     (slicer_valid),
    .set_load  (set_load),
    .set_word  (set_word),
    .ti_state  (ti_state),
    .pi_code   (afe_pi_code),
    .cap_valid (cap_valid),
    .cap_word  (cap_word)
  );

  rdc_gain_loop u_gain_loop (
    .clk_loops     (clk_loops),
    .clk_port      (clk_port),
    .sclk_rst      (sclk_rst),
    .decision      (decision),
    .flipped_error (flipped_error),
    .valid         (slicer_valid),
    .set_load      (set_load),
    .set_word      (set_word),
    .gain_state    (gain_state),
    .vga_code      (afe_vga_code)
  );

  rdc_baseline_loop u_baseline_loop (
    .clk_loops  (clk_loops),
    .sclk_rst   (sclk_rst),
    .error      (error),
    .valid      (slicer_valid),
    .set_load   (set_load),
    .set_word   (set_word),
    .base_state (base_state),
    .offset     (offset)
  );

  rdc_lms #(
    .FIR_TAPS (FIR_TAPS)
  ) u_lms (
    .clk_adapt  (clk_adapt),
    .sclk_rst   (sclk_rst),
    .x_sign     ({x[31], x[23], x[15], x[7]}),
    .error      (error),
    .valid      (slicer_valid),
    .adapt_en   (adapt_en),
    .set_load   (set_load),
    .set_word   (set_word),
    .lms_taps   (lms_taps),
    .tap_digits (tap_digits)
  );

  // Memories
  rdc_coef_store #(
    .FIR_TAPS (FIR_TAPS)
  ) u_coef_store (
    .clk               (clk_coef),
    .rst               (sclk_rst),
    .load_request      (load_request),
    .set_load          (set_load),
    .writeback_request (writeback_request),
    .sector_set        (sector_set),
    .set_word          (set_word),
    .lms_taps          (lms_taps),
    .ti_state          (ti_state),
    .gain_state        (gain_state),
    .base_state        (base_state),
    .fw_request        (coef_request),
    .fw_write          (coef_write),
    .fw_set            (coef_set),
    .fw_word           (coef_word),
    .fw_half           (coef_half),
    .fw_wdata          (coef_wdata),
    .fw_rdata          (coef_rdata),
    .staging_complete  (staging_complete)
  );

  rdc_capture u_capture (
    .clk_capture   (clk_capture),
    .clk_ctrl      (clk_ctrl),
    .rst           (sclk_rst),
    .capture_start (capture_start),
    .sector_end    (sector_end),
    .cap_valid     (cap_valid),
    .cap_word      (cap_word),
    .read_request  (capture_request),
    .read_bank     (capture_bank),
    .read_word     (capture_word),
    .read_half     (capture_half),
    .read_data     (capture_rdata),
    .release_bank  (capture_release),
    .full          (capture_full),
    .next          (capture_next),
    .busy          (capture_busy),
    .overruns      (capture_overruns),
    .words0        (capture_words0),
    .words1        (capture_words1),
    .done_event    (capture_done_event),
    .overrun_event (capture_overrun_event)
  );

  // Control
  rdc_sector_ctrl u_sector_ctrl (
    .clk                   (clk_ctrl),
    .rst                   (sclk_rst),
    .rg                    (rg),
    .sv                    (sv),
    .hz                    (hz),
    .v0                    (v0),
    .run                   (run),
    .ctrl_adapt            (s_ctrl[0]),
    .ctrl_capture          (s_ctrl[1]),
    .load_request          (load_request),
    .set_load              (set_load),
    .writeback_request     (writeback_request),
    .adapt_en              (adapt_en),
    .sector_set            (sector_set),
    .fir_enable            (fir_enable),
    .loops_enable          (loops_enable),
    .adapt_enable          (adapt_enable),
    .capture_enable        (capture_enable),
    .coef_enable           (coef_enable),
    .coef_request          (coef_request),
    .coef_write            (coef_write),
    .coef_set              (coef_set),
    .coef_word             (coef_word),
    .coef_half             (coef_half),
    .coef_wdata            (coef_wdata),
    .coef_rdata            (coef_rdata),
    .staging_complete      (staging_complete),
    .capture_start         (capture_start),
    .sector_end            (sector_end),
    .capture_request       (capture_request),
    .capture_bank          (capture_bank),
    .capture_word          (capture_word),
    .capture_half          (capture_half),
    .capture_release       (capture_release),
    .capture_rdata         (capture_rdata),
    .capture_full          (capture_full),
    .capture_next          (capture_next),
    .capture_busy          (capture_busy),
    .capture_overruns      (capture_overruns),
    .capture_words0        (capture_words0),
    .capture_words1        (capture_words1),
    .capture_done_event    (capture_done_event),
    .capture_overrun_event (capture_overrun_event),
    .pi_code               (afe_pi_code),
    .vga_code              (afe_vga_code),
    .offset                (offset),
    .s_req_valid           (s_req_valid),
    .s_req_addr            (s_req_addr),
    .s_req_write           (s_req_write),
    .s_req_wdata           (s_req_wdata),
    .s_rsp_done            (s_rsp_done),
    .s_rsp_rdata           (s_rsp_rdata),
    .s_rsp_error           (s_rsp_error),
    .s_events              (s_events)
  );

  // hclk and refclk side
  rdc_cdc_bridge u_bridge (
    .hclk           (hclk_int),
    .hclk_rst       (hclk_rst),
    .hclk_rst_n     (hclk_rst_n),
    .h_launch       (h_launch),
    .h_launch_addr  (h_launch_addr),
    .h_launch_write (h_launch_write),
    .h_launch_wdata (h_launch_wdata),
    .h_ready        (h_ready),
    .h_outstanding  (h_outstanding),
    .h_rsp_rdata    (h_rsp_rdata),
    .h_rsp_error    (h_rsp_error),
    .h_ctrl         (h_ctrl),
    .h_events       (h_events),
    .sclk           (clk_ctrl),
    .sclk_rst       (sclk_rst),
    .sclk_rst_n     (sclk_rst_n),
    .s_req_valid    (s_req_valid),
    .s_req_addr     (s_req_addr),
    .s_req_write    (s_req_write),
    .s_req_wdata    (s_req_wdata),
    .s_rsp_done     (s_rsp_done),
    .s_rsp_rdata    (s_rsp_rdata),
    .s_rsp_error    (s_rsp_error),
    .s_events       (s_events),
    .s_ctrl         (s_ctrl)
  );

  rdc_ahb_slave u_ahb_slave (
    .hclk               (hclk_int),
    .hclk_rst           (hclk_rst),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hrdata             (ahb_hrdata),
    .hresp              (ahb_hresp),
    .irq                (irq),
    .ctrl               (h_ctrl),
    .bridge_launch      (h_launch),
    .bridge_addr        (h_launch_addr),
    .bridge_write       (h_launch_write),
    .bridge_wdata       (h_launch_wdata),
    .bridge_ready       (h_ready),
    .bridge_outstanding (h_outstanding),
    .bridge_rdata       (h_rsp_rdata),
    .bridge_error       (h_rsp_error),
    .capture_events     (h_events),
    .zone_start         (zone_start),
    .zone_window        (zone_window),
    .zone_busy          (zone_busy),
    .zone_done          (zone_done),
    .zone_count         (zone_count),
    .zone_done_event    (zone_done_event),
    .refclk_ready       (refclk_ready)
  );

  rdc_zone_counter u_zone_counter (
    .hclk           (hclk_int),
    .hclk_rst       (hclk_rst),
    .h_start        (zone_start),
    .h_window       (zone_window),
    .h_sclk_ready   (h_ready),
    .h_busy         (zone_busy),
    .h_done         (zone_done),
    .h_count        (zone_count),
    .h_done_event   (zone_done_event),
    .h_refclk_ready (refclk_ready),
    .refclk         (refclk_int),
    .refclk_rst     (refclk_rst),
    .sclk           (clk_ctrl),
    .sclk_rst       (sclk_rst)
  );

endmodule
