// Crossing between the AHB slave (hclk) and the sector controller (sclk), with the CTRL bits and
// the capture events. The hclk half starts a request by toggling h_request with the address and
// data held in its registers, and the sclk half answers by toggling s_acknowledge with the
// response held until the next answer. One request is outstanding at a time.
module rdc_cdc_bridge (
  input  logic        hclk,
  input  logic        hclk_rst,
  input  logic        hclk_rst_n,
  input  logic        h_launch,
  input  logic [15:0] h_launch_addr,
  input  logic        h_launch_write,
  input  logic [31:0] h_launch_wdata,
  output logic        h_ready,
  output logic        h_outstanding,
  output logic [31:0] h_rsp_rdata,
  output logic        h_rsp_error,
  input  logic [2:0]  h_ctrl,
  output logic [1:0]  h_events,

  input  logic        sclk,
  input  logic        sclk_rst,
  input  logic        sclk_rst_n,
  output logic        s_req_valid,
  output logic [15:0] s_req_addr,
  output logic        s_req_write,
  output logic [31:0] s_req_wdata,
  input  logic        s_rsp_done,
  input  logic [31:0] s_rsp_rdata,
  input  logic        s_rsp_error,
  input  logic [1:0]  s_events,
  output logic [2:0]  s_ctrl
);

  // hclk half
  logic        h_clear;
  logic        h_down;
  logic        h_answer;
  logic        h_request;
  logic [15:0] h_addr;
  logic        h_write;
  logic [31:0] h_wdata;
  logic        h_block;
  logic [1:0]  h_event_last;

  // sclk half
  logic        s_clear;
  logic        s_down;
  logic        s_answer;
  logic        s_acknowledge;
  logic [31:0] s_rdata_held;
  logic        s_error_held;
  logic [1:0]  s_event_toggle;
  logic        s_block;
  logic        s_start;
  logic        s_finish;

  // Synchronized views of the other half
  logic        s_clear_seen;
  logic        s_down_seen;
  logic        s_answer_seen;
  logic        s_acknowledge_seen;
  logic [1:0]  s_event_seen;
  logic        h_clear_seen;
  logic        h_down_seen;
  logic        h_answer_seen;
  logic        h_request_seen;
  logic        s_pin_reset_seen;
  logic        h_pin_reset_seen;

  // Into hclk
  rdc_sync u_sync_s_clear (
    .clk (hclk),
    .rst (1'b0),
    .d   (s_clear),
    .q   (s_clear_seen)
  );

  rdc_sync u_sync_s_down (
    .clk (hclk),
    .rst (1'b0),
    .d   (s_down),
    .q   (s_down_seen)
  );

  rdc_sync u_sync_s_answer (
    .clk (hclk),
    .rst (1'b0),
    .d   (s_answer),
    .q   (s_answer_seen)
  );

  rdc_sync u_sync_s_acknowledge (
    .clk (hclk),
    .rst (1'b0),
    .d   (s_acknowledge),
    .q   (s_acknowledge_seen)
  );

  rdc_sync #(.WIDTH(2)) u_sync_s_events (
    .clk (hclk),
    .rst (1'b0),
    .d   (s_event_toggle),
    .q   (s_event_seen)
  );

  // Reset pins of the other half
  // At power-up the answers and their synchronizers start unknown, and the sclk reset can end
  // before the hclk half has settled. Each half therefore keeps its clear flag up for as long
  // as it sees the other domain's reset pin low.
  rdc_sync u_sync_sclk_reset (
    .clk (hclk),
    .rst (1'b0),
    .d   (!sclk_rst_n),
    .q   (s_pin_reset_seen)
  );

  rdc_sync u_sync_hclk_reset (
    .clk (sclk),
    .rst (1'b0),
    .d   (!hclk_rst_n),
    .q   (h_pin_reset_seen)
  );

  // Into sclk
  rdc_sync u_sync_h_clear (
    .clk (sclk),
    .rst (1'b0),
    .d   (h_clear),
    .q   (h_clear_seen)
  );

  rdc_sync u_sync_h_down (
    .clk (sclk),
    .rst (1'b0),
    .d   (h_down),
    .q   (h_down_seen)
  );

  rdc_sync u_sync_h_answer (
    .clk (sclk),
    .rst (1'b0),
    .d   (h_answer),
    .q   (h_answer_seen)
  );

  rdc_sync u_sync_h_request (
    .clk (sclk),
    .rst (1'b0),
    .d   (h_request),
    .q   (h_request_seen)
  );

  rdc_sync #(.RESET_VALUE(1'b1)) u_sync_adapt (
    .clk (sclk),
    .rst (sclk_rst),
    .d   (h_ctrl[0]),
    .q   (s_ctrl[0])
  );

  rdc_sync #(.RESET_VALUE(1'b1)) u_sync_capture (
    .clk (sclk),
    .rst (sclk_rst),
    .d   (h_ctrl[1]),
    .q   (s_ctrl[1])
  );

  rdc_sync u_sync_gate_open (
    .clk (sclk),
    .rst (sclk_rst),
    .d   (h_ctrl[2]),
    .q   (s_ctrl[2])
  );

  // Clear handshake
  // A reset sets the clear and down flags of its half. The other half clears itself while it
  // sees the clear flag and echoes the flag back as its answer. The clear flag falls once the
  // answer is seen, and the down flag once the answer has fallen again. A half refuses requests
  // while it sees its own down flag or answer, or the other half's clear or down flag, so both
  // halves restart from h_request = s_acknowledge = 0. The toggles have no reset and are forced
  // to 0 by the block one edge after the reset raised the flags, so the other half never sees a
  // toggle move before the clear flag. The answers have no reset either, so a reset never
  // withdraws an answer in the same edge as it raises the flags. We checked these cases:
  //   - request = acknowledge = 1 and a 4-cycle sclk reset: s_clear stays latched until hclk
  //     has forced h_request to 0, so the old request is not run again
  //   - hclk reset with a request pending or running: sclk sees h_clear first, drops
  //     s_req_valid and keeps s_acknowledge at 0, so the request runs at most once and no old
  //     acknowledge can answer a new request
  //   - time-out, then a late answer: the slave stays locked until the toggles match, and the
  //     late response completes nothing
  //   - a second reset of either domain before the echo has fallen: the down flag has kept the
  //     other half blocked since the first, so an old answer is never taken for a new one
  assign h_block = h_down | h_answer | s_clear_seen | s_down_seen;

  always_ff @(posedge hclk) begin
    if (hclk_rst) begin
      h_clear <= 1'b1;
      h_down <= 1'b1;
    end else begin
      h_clear <= (h_clear & !s_answer_seen) | s_pin_reset_seen;
      h_down <= h_down & (h_clear | s_answer_seen);
    end
  end

  // hclk request
  always_ff @(posedge hclk) begin
    h_answer <= s_clear_seen;

    if (h_block) begin
      h_request <= 1'b0;
    end else if (h_launch) begin
      h_request <= !h_request;
    end

    if (h_launch) begin
      h_addr <= h_launch_addr;
      h_write <= h_launch_write;
      h_wdata <= h_launch_wdata;
    end
  end

  assign h_ready = !h_block;
  assign h_outstanding = h_request ^ s_acknowledge_seen;
  assign h_rsp_rdata = s_rdata_held;
  assign h_rsp_error = s_error_held;

  // hclk events
  // The sclk reset moves the event toggles back to 0 only while s_clear is up, so changes seen
  // together with s_clear are dropped rather than raised as events.
  always_ff @(posedge hclk) begin
    h_event_last <= s_event_seen;
  end

  assign h_events = (s_event_seen ^ h_event_last) & {2{!s_clear_seen}};

  // sclk clear handshake
  assign s_block = s_down | s_answer | h_clear_seen | h_down_seen;
  assign s_start = !s_req_valid & !s_block & (h_request_seen ^ s_acknowledge);
  assign s_finish = s_req_valid & s_rsp_done;

  always_ff @(posedge sclk) begin
    if (sclk_rst) begin
      s_clear <= 1'b1;
      s_down <= 1'b1;
      s_req_valid <= 1'b0;
    end else begin
      s_clear <= (s_clear & !h_answer_seen) | h_pin_reset_seen;
      s_down <= s_down & (s_clear | h_answer_seen);

      // A clear from hclk drops a running request, so the controller abandons it unanswered
      if (s_block) begin
        s_req_valid <= 1'b0;
      end else if (s_start) begin
        s_req_valid <= 1'b1;
      end else if (s_rsp_done) begin
        s_req_valid <= 1'b0;
      end
    end
  end

  // sclk request and response
  always_ff @(posedge sclk) begin
    s_answer <= h_clear_seen;

    if (s_block) begin
      s_acknowledge <= 1'b0;
    end else if (s_finish) begin
      s_acknowledge <= !s_acknowledge;
    end

    if (s_start) begin
      s_req_addr <= h_addr;
      s_req_write <= h_write;
      s_req_wdata <= h_wdata;
    end

    if (s_finish) begin
      s_rdata_held <= s_rsp_rdata;
      s_error_held <= s_rsp_error;
    end
  end

  // sclk events
  always_ff @(posedge sclk) begin
    if (s_clear) begin
      s_event_toggle <= 2'b00;
    end else begin
      s_event_toggle <= s_event_toggle ^ s_events;
    end
  end

endmodule
