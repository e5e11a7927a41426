// Self-checking testbench of rdc; runs are selected with +test=NAME
`timescale 1ns/1ps

module rdc_tb;

  localparam int STIM_DEPTH = 262144;
  localparam int SET_DEPTH = 512;
  localparam int CAPTURE_DEPTH = 512;
  localparam int FAILURE_LIMIT = 10;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] REG_ZONE_WINDOW = 16'h0010;
  localparam logic [15:0] REG_ZONE_CTRL = 16'h0014;
  localparam logic [15:0] REG_ZONE_COUNT = 16'h0018;
  localparam logic [15:0] REG_BRIDGE_STATUS = 16'h001C;
  localparam logic [15:0] REG_SECTOR_STATUS = 16'h0100;
  localparam logic [15:0] REG_SECTOR_COUNT = 16'h0104;
  localparam logic [15:0] REG_CAPTURE_STATUS = 16'h0108;
  localparam logic [15:0] REG_CAPTURE_RELEASE = 16'h010C;
  localparam logic [15:0] REG_CAPTURE_WORDS = 16'h0110;
  localparam logic [15:0] REG_LOOP_STATUS = 16'h0114;
  localparam logic [31:0] ID_VALUE = 32'h5244_4301;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int NOT_ISSUED = 3;

  localparam int IDLE = 0;
  localparam int LOAD = 1;
  localparam int RUN = 2;
  localparam int ENDING = 3;

  // ports
  logic        sclk = 1'b0;
  logic        hclk = 1'b0;
  logic        refclk = 1'b0;
  logic        tclk = 1'b0;
  logic        sclk_rst_n = 1'b0;
  logic        hclk_rst_n = 1'b0;
  logic        refclk_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  logic [23:0] afe_sample = 24'h0;
  wire  [7:0]  afe_pi_code;
  wire  [7:0]  afe_vga_code;
  wire  [31:0] det_sample;
  wire         det_valid;
  logic        fmt_read_gate = 1'b0;
  logic        fmt_servo_gate = 1'b0;
  logic [8:0]  fmt_head_zone = 9'h0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 32'h0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;

  // the block is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  rdc dut (
    .sclk           (sclk),
    .hclk           (hclk),
    .refclk         (refclk),
    .tclk           (tclk),
    .sclk_rst_n     (sclk_rst_n),
    .hclk_rst_n     (hclk_rst_n),
    .refclk_rst_n   (refclk_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .afe_sample     (afe_sample),
    .afe_pi_code    (afe_pi_code),
    .afe_vga_code   (afe_vga_code),
    .det_sample     (det_sample),
    .det_valid      (det_valid),
    .fmt_read_gate  (fmt_read_gate),
    .fmt_servo_gate (fmt_servo_gate),
    .fmt_head_zone  (fmt_head_zone),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq)
  );

  // verdict
  string test_name = "";
  int    checks = 0;
  int    failures = 0;
  int    minimum_checks = 100;
  int    edge_count = 0;
  bit    finished = 1'b0;

  // $finish lets the current time step complete, so nothing is printed after the verdict
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d checks, %0d failures", test_name, checks, failures);
    if (failures > 0)
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    else if (checks < minimum_checks)
      $display("BENCH FAIL %s: only %0d checks ran, at least %0d expected", test_name, checks, minimum_checks);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void fail(input string text);
    if (finished)
      return;
    failures++;
    $display("BENCH FAIL [%0.3f ns, sclk cycle %0d] %s", $realtime, edge_count, text);
    if (failures >= FAILURE_LIMIT) begin
      $display("stopping after %0d failures", failures);
      finish_run();
    end
  endfunction

  function automatic void check(input bit good, input string text);
    checks++;
    if (!good)
      fail(text);
  endfunction

  function automatic void note(input string text);
    if (!finished)
      $display("NOTE [%0.3f ns, sclk cycle %0d] %s", $realtime, edge_count, text);
  endfunction

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "no response (hclk reset)";
      default: return "not issued";
    endcase
  endfunction

  // clocks
  real sclk_period = 0.94118;
  bit  sclk_enable = 1'b1;

  // Edges are placed on an accumulated time so that the mean period stays exact at 1 ps resolution.
  initial begin : sclk_source
    realtime next_edge;
    void'($value$plusargs("period_ns=%f", sclk_period));
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + sclk_period / 2.0;
      #(next_edge - $realtime);
      if (!sclk && !sclk_enable) begin
        wait (sclk_enable);
        next_edge = $realtime;
      end
      sclk = !sclk;
    end
  end

  localparam realtime HCLK_PERIOD = 4.0;

  always #(HCLK_PERIOD / 2.0) hclk = !hclk;

  always #10.0 refclk = !refclk;

  // sclk stimulus, applied at the falling edge
  logic        drive_read_gate = 1'b0;
  logic        drive_servo_gate = 1'b0;
  logic [8:0]  drive_zone = 9'h0;
  logic [23:0] drive_sample = 24'h0;
  bit          drive_random = 1'b0;
  logic        drive_reset_n = 1'b0;
  realtime     reset_fall_time = 0.0;
  realtime     reset_rise_time = 0.0;

  always @(negedge sclk_rst_n)
    reset_fall_time = $realtime;

  always @(posedge sclk_rst_n)
    reset_rise_time = $realtime;

  // playback
  logic [31:0]  case_meta [8];
  logic [203:0] case_sets [SET_DEPTH];
  logic [203:0] case_writeback [SET_DEPTH];
  logic [79:0]  case_capture [CAPTURE_DEPTH];
  logic [35:0]  case_stim [STIM_DEPTH];
  logic [51:0]  case_expect [STIM_DEPTH];
  bit           case_valid_seen [STIM_DEPTH];
  string        case_name = "";
  int           case_length = 0;
  int           case_set_count = 0;
  int           case_writeback_count = 0;
  int           case_capture_count = 0;
  bit           playing = 1'b0;
  bit           play_done = 1'b0;
  int           play_position = 0;
  int           compare_limit = 0;
  realtime      play_start_time = 0.0;
  int           model_disagreements = 0;

  // sector sequence model
  int          model_state = IDLE;
  int          model_count = 0;
  bit          model_armed = 1'b0;
  bit          model_in_reset = 1'b1;
  int          model_reset_tail = 2;
  logic        model_rg = 1'b0;
  logic        model_sv = 1'b0;
  logic [8:0]  model_zone = 9'h0;
  int          model_sectors = 0;
  int          model_writebacks = 0;
  logic [8:0]  model_last_zone = 9'h0;
  bit          model_adapt = 1'b0;
  bit          model_capture = 1'b0;
  bit          model_commit_seen = 1'b0;
  int          model_sector_id = 0;
  int          model_start_edge = 0;
  int          model_end_edge = 0;
  int          model_valid_count [64];
  int          model_sector_start [64];
  bit          model_checks = 1'b0;
  logic [2:0]  bench_ctrl = 3'b011;
  bit          valid_history [32];
  int          sector_history [32];
  logic [3:0]  reset_pin_history = 4'hF;
  int          last_valid_edge = -1000;
  int          load_edge = -1000;
  realtime     edge_time = 0.0;
  logic [7:0]  expected_pi = 8'h00;
  logic [7:0]  expected_vga = 8'h80;

  // capture and interrupt model
  bit          capture_full [2];
  int          capture_words [2];
  int          capture_next = 0;
  int          capture_overruns = 0;
  bit          capture_active = 1'b0;
  int          capture_bank = 0;
  int          capture_count = 0;
  bit          capture_model_good = 1'b1;
  logic [3:0]  predicted_irq = 4'h0;

  // det groups of each sector, for the capture words
  logic [31:0] recorded_words [64][256];
  int          recorded_count [64];
  int          first_det_edge [64];

  // one model step per sclk edge
  always @(posedge sclk) begin : sequence_model
    bit valid;
    bit started;
    edge_count++;
    edge_time = $realtime;
    reset_pin_history = {reset_pin_history[2:0], sclk_rst_n !== 1'b1};
    if (sclk_rst_n !== 1'b1) begin
      model_reset_tail = 2;
      model_in_reset = 1'b1;
    end else if (model_reset_tail > 0) begin
      model_reset_tail--;
      model_in_reset = 1'b1;
    end else begin
      model_in_reset = 1'b0;
    end

    valid = 1'b0;
    started = 1'b0;
    if (model_in_reset) begin
      model_state = IDLE;
      model_armed = 1'b0;
      model_sectors = 0;
      model_writebacks = 0;
      model_last_zone = 9'h0;
      capture_full[0] = 1'b0;
      capture_full[1] = 1'b0;
      capture_words[0] = 0;
      capture_words[1] = 0;
      capture_next = 0;
      capture_overruns = 0;
      capture_active = 1'b0;
    end else begin
      // The load ignores the read gate. From edge k+4 on, a read gate sampled 0 ends the sector at
      // once, whatever the gate does in the next cycle.
      valid = fmt_read_gate === 1'b1 && fmt_servo_gate === 1'b0 && model_state == RUN && model_rg;
      if (valid) begin
        last_valid_edge = edge_count;
        model_valid_count[model_sector_id & 63]++;
        if (capture_active && capture_count < 256)
          capture_count++;
      end

      case (model_state)
        IDLE: begin
          if (model_armed && model_rg && !model_sv) begin
            model_state = LOAD;
            model_count = 1;
            model_armed = 1'b0;
            started = 1'b1;
            model_sectors++;
            model_sector_id++;
            model_valid_count[model_sector_id & 63] = 0;
            recorded_count[model_sector_id & 63] = 0;
            model_last_zone = model_zone;
            model_adapt = bench_ctrl[0];
            model_capture = bench_ctrl[1];
            model_commit_seen = 1'b0;
            model_start_edge = edge_count - 1;
            model_sector_start[model_sector_id & 63] = model_start_edge;
            if (model_capture) begin
              if (capture_full[capture_next]) begin
                if (capture_overruns < 255)
                  capture_overruns++;
                predicted_irq[1] = 1'b1;
              end else begin
                capture_active = 1'b1;
                capture_bank = capture_next;
                capture_count = 0;
              end
            end
          end
        end
        LOAD: begin
          if (model_count == 3) begin
            model_state = RUN;
            load_edge = edge_count + 1;
          end else begin
            model_count++;
          end
        end
        RUN: begin
          if (!model_rg) begin
            model_state = ENDING;
            model_count = 1;
            model_end_edge = edge_count - 1;
          end
        end
        default: begin
          if (model_count == 10 && model_adapt && model_valid_count[model_sector_id & 63] > 0 && !model_commit_seen)
            model_writebacks++;
          if (model_count == 14) begin
            model_state = IDLE;
            if (capture_active) begin
              capture_active = 1'b0;
              if (capture_count > 0) begin
                capture_full[capture_bank] = 1'b1;
                capture_words[capture_bank] = capture_count;
                capture_next = 1 - capture_next;
                predicted_irq[0] = 1'b1;
              end else begin
                capture_model_good = 1'b0;
              end
            end
          end else begin
            model_count++;
          end
        end
      endcase

      if (!model_rg && !started)
        model_armed = 1'b1;
    end

    model_rg = fmt_read_gate;
    model_sv = fmt_servo_gate;
    model_zone = fmt_head_zone;
    valid_history[edge_count & 31] = valid;
    sector_history[edge_count & 31] = model_sector_id;
  end

  function automatic string describe_outputs(input int index, input logic [51:0] expected, input logic [51:0] got);
    string text;
    text = $sformatf("%s cycle %0d:", case_name, index);
    if (expected[48] !== got[48])
      text = {text, $sformatf(" det_valid expected %0d got %0d", expected[48], got[48])};
    if (expected[47:16] !== got[47:16])
      text = {text, $sformatf(" det_sample expected %08h got %08h", expected[47:16], got[47:16])};
    if (expected[15:8] !== got[15:8])
      text = {text, $sformatf(" afe_pi_code expected %02h got %02h", expected[15:8], got[15:8])};
    if (expected[7:0] !== got[7:0])
      text = {text, $sformatf(" afe_vga_code expected %02h got %02h", expected[7:0], got[7:0])};
    return text;
  endfunction

  // output checks and stimulus, at the falling edge
  always @(negedge sclk) begin : sclk_checks
    bit reset_values;
    bit unsettled;
    bit predicted;
    logic [51:0] got;
    int index;
    int slot;

    if (edge_count > 4) begin
      reset_values = reset_pin_history[1] && reset_pin_history[2] && reset_pin_history[3];
      unsettled = reset_pin_history[0] || reset_pin_history[1] || reset_pin_history[2];
      if (reset_values) begin
        if (det_valid !== 1'b0 || det_sample !== 32'h0 || afe_pi_code !== 8'h00 || afe_vga_code !== 8'h80)
          fail($sformatf("during sclk reset: det_valid %0d det_sample %08h afe_pi_code %02h afe_vga_code %02h, expected 0 00000000 00 80",
                         det_valid, det_sample, afe_pi_code, afe_vga_code));
        else
          checks++;
        expected_pi = 8'h00;
        expected_vga = 8'h80;
      end else if (unsettled || !model_checks) begin
        expected_pi = afe_pi_code;
        expected_vga = afe_vga_code;
      end else begin
        predicted = edge_count >= 7 && valid_history[(edge_count - 7) & 31];
        if (det_valid !== predicted)
          fail($sformatf("det_valid expected %0d got %0d (sector %0d started at sclk cycle %0d)", predicted, det_valid, model_sector_id, model_start_edge));
        else if (det_valid !== 1'b1 && det_sample !== 32'h0)
          fail($sformatf("det_sample expected 00000000 while det_valid is 0, got %08h", det_sample));
        else
          checks++;
        if (edge_count - last_valid_edge <= 13 || (edge_count >= load_edge && edge_count - load_edge <= 3)) begin
          expected_pi = afe_pi_code;
          expected_vga = afe_vga_code;
        end else if (afe_pi_code !== expected_pi || afe_vga_code !== expected_vga) begin
          fail($sformatf("codes moved with no valid group or load: afe_pi_code %02h -> %02h, afe_vga_code %02h -> %02h",
                         expected_pi, afe_pi_code, expected_vga, afe_vga_code));
          expected_pi = afe_pi_code;
          expected_vga = afe_vga_code;
        end
      end

      if (det_valid === 1'b1 && edge_count >= 7) begin
        slot = sector_history[(edge_count - 7) & 31] & 63;
        if (recorded_count[slot] == 0)
          first_det_edge[slot] = edge_count;
        if (recorded_count[slot] < 256)
          recorded_words[slot][recorded_count[slot]] = det_sample;
        recorded_count[slot]++;
      end
    end

    sclk_rst_n = drive_reset_n;
    if (playing) begin
      if (play_position > 0) begin
        index = play_position - 1;
        if (index == 0)
          play_start_time = edge_time;
        got = {3'b000, det_valid, det_sample, afe_pi_code, afe_vga_code};
        case_valid_seen[index] = det_valid === 1'b1;
        if (index < compare_limit) begin
          if (got !== case_expect[index])
            fail(describe_outputs(index, case_expect[index], got));
          else
            checks++;
        end
        predicted = valid_history[(edge_count - 7) & 31];
        if (index < compare_limit && predicted !== case_expect[index][48]) begin
          model_disagreements++;
          if (model_disagreements <= 3)
            note($sformatf("%s cycle %0d: the bench's sector sequence gives det_valid %0d, the case %0d", case_name, index, predicted, case_expect[index][48]));
        end
      end
      if (play_position < case_length) begin
        fmt_read_gate = case_stim[play_position][34];
        fmt_servo_gate = case_stim[play_position][33];
        fmt_head_zone = case_stim[play_position][32:24];
        afe_sample = case_stim[play_position][23:0];
        play_position++;
      end else begin
        fmt_read_gate = 1'b0;
        fmt_servo_gate = 1'b0;
        fmt_head_zone = 9'h0;
        afe_sample = 24'h0;
        playing = 1'b0;
        play_done = 1'b1;
      end
    end else begin
      fmt_read_gate = drive_read_gate;
      fmt_servo_gate = drive_servo_gate;
      fmt_head_zone = (drive_random && !drive_read_gate) ? 9'($urandom) : drive_zone;
      afe_sample = drive_random ? 24'($urandom) : drive_sample;
    end
  end

  task automatic sclk_wait(input int cycles);
    repeat (cycles) @(posedge sclk);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // AHB-Lite master
  logic [15:0] beat_address [16];
  logic [31:0] beat_wdata [16];
  logic [31:0] beat_rdata [16];
  int          beat_response [16];
  int          beat_waits [16];
  realtime     beat_time [16];
  bit          address_taken = 1'b0;
  bit          abort_on_hclk_reset = 1'b0;
  int          release_with_address = 0;
  int          bus_beats = 1;
  bit          bus_singles = 1'b0;
  bit          bus_write = 1'b0;
  logic [2:0]  bus_size = 3'd2;
  bit          bus_busy = 1'b0;

  // Every transfer runs in this one process so that its code is compiled once.
  // Beats are pipelined: the next address is driven during the current data phase,
  // and an ERROR cancels the rest of a burst in its first cycle. With bus_singles set the
  // beats go out as back-to-back single transfers, which may repeat one address.
  initial begin : bus_engine
    int  beat;
    int  waits;
    bit  error_seen;
    bit  stop;
    forever begin
      wait (bus_busy);
      for (beat = 0; beat < bus_beats; beat++) begin
        beat_response[beat] = NOT_ISSUED;
        beat_waits[beat] = 0;
        beat_rdata[beat] = 32'h0;
      end
      address_taken = 1'b0;

      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = beat_address[0];
      ahb_htrans = 2'b10;
      ahb_hwrite = bus_write;
      ahb_hsize = bus_size;
      ahb_hburst = (bus_beats == 1 || bus_singles) ? 3'b000 : (bus_beats == 4 ? 3'b011 : 3'b001);
      if (release_with_address == 1)
        hclk_rst_n = 1'b1;
      else if (release_with_address == 2)
        refclk_rst_n = 1'b1;
      release_with_address = 0;
      waits = 0;
      while (ahb_hreadyout !== 1'b1) begin
        @(negedge hclk);
        waits++;
        if (waits > 400) begin
          fail($sformatf("AHB 0x%04h: hreadyout stayed low before the address phase", beat_address[0]));
          finish_run();
        end
      end

      stop = 1'b0;
      for (beat = 0; beat < bus_beats && !stop; beat++) begin
        @(posedge hclk);
        beat_time[beat] = $realtime;
        if (beat == 0)
          address_taken = 1'b1;
        @(negedge hclk);
        ahb_hwdata = bus_write ? beat_wdata[beat] : 32'h0;
        if (beat + 1 < bus_beats) begin
          ahb_haddr = beat_address[beat + 1];
          ahb_htrans = bus_singles ? 2'b10 : 2'b11;
        end else begin
          ahb_htrans = 2'b00;
          ahb_hsel = 1'b0;
        end
        waits = 0;
        error_seen = 1'b0;
        forever begin
          if (abort_on_hclk_reset && hclk_rst_n !== 1'b1) begin
            beat_response[beat] = ABORTED;
            ahb_htrans = 2'b00;
            ahb_hsel = 1'b0;
            stop = 1'b1;
            break;
          end
          if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
            fail($sformatf("AHB 0x%04h: hresp is %b", beat_address[beat], ahb_hresp));
          if (ahb_hreadyout === 1'b1) begin
            if (ahb_hresp === 1'b1 && !error_seen)
              fail($sformatf("AHB 0x%04h: ERROR with no first cycle (hreadyout low, hresp high)", beat_address[beat]));
            if (ahb_hresp !== 1'b1 && error_seen)
              fail($sformatf("AHB 0x%04h: ERROR first cycle followed by OKAY", beat_address[beat]));
            beat_rdata[beat] = ahb_hrdata;
            beat_response[beat] = (ahb_hresp === 1'b1 || error_seen) ? ERROR : OKAY;
            beat_waits[beat] = waits;
            if (beat_response[beat] == ERROR)
              stop = 1'b1;
            break;
          end
          if (error_seen) begin
            fail($sformatf("AHB 0x%04h: ERROR second cycle has hreadyout low", beat_address[beat]));
            beat_response[beat] = ERROR;
            stop = 1'b1;
            break;
          end
          if (ahb_hresp === 1'b1) begin
            error_seen = 1'b1;
            ahb_htrans = 2'b00;
            ahb_hsel = 1'b0;
          end
          waits++;
          if (waits > 400) begin
            fail($sformatf("AHB 0x%04h: no response after %0d hclk cycles", beat_address[beat], waits));
            finish_run();
          end
          @(posedge hclk);
          @(negedge hclk);
        end
      end
      ahb_htrans = 2'b00;
      ahb_hsel = 1'b0;
      bus_busy = 1'b0;
    end
  end

  task automatic ahb_transfer(input int beats, input bit write, input logic [2:0] size);
    bus_beats = beats;
    bus_write = write;
    bus_size = size;
    bus_busy = 1'b1;
    wait (!bus_busy);
  endtask

  // model bookkeeping for completed writes
  function automatic void note_write(input logic [15:0] address, input logic [31:0] data);
    if (address == REG_CTRL)
      bench_ctrl = data[2:0];
    if (address == REG_IRQ_STATUS)
      predicted_irq = predicted_irq & ~data[3:0];
    if (address == REG_CAPTURE_RELEASE) begin
      for (int bank = 0; bank < 2; bank++)
        if (data[bank] && capture_full[bank])
          capture_full[bank] = 1'b0;
    end
    if (address[15:14] == 2'b10 && address[4:2] == 3'b101 && model_state != IDLE && address[13:5] == model_last_zone)
      model_commit_seen = 1'b1;
  endfunction

  function automatic logic [15:0] coef_address(input int set, input int half);
    return 16'h8000 | 16'(set[8:0]) << 5 | 16'(half / 2) << 3 | 16'(half % 2) << 2;
  endfunction

  function automatic logic [15:0] capture_address(input int bank, input int word, input int half);
    return 16'h4000 | 16'(bank & 1) << 11 | 16'(word[7:0]) << 3 | 16'(half & 1) << 2;
  endfunction

  // Firmware operations, each with its own checks, run in one service process for the same reason.
  localparam int OP_RAW = 0;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_EXPECT_HCLK = 4;
  localparam int OP_ERROR = 5;
  localparam int OP_WRITE_SET = 6;
  localparam int OP_READ_SET = 7;
  localparam int OP_EXPECT_SET = 8;

  int           op_code = OP_RAW;
  logic [15:0]  op_address = 16'h0;
  bit           op_write = 1'b0;
  logic [2:0]   op_size = 3'd2;
  logic [31:0]  op_data = 32'h0;
  logic [31:0]  op_mask = 32'h0;
  int           op_set = 0;
  logic [191:0] op_value = '0;
  string        op_what = "";
  logic [31:0]  op_rdata = 32'h0;
  int           op_response = OKAY;
  int           op_waits = 0;
  bit           op_good = 1'b1;
  bit           op_busy = 1'b0;

  initial begin : firmware_service
    logic [191:0] value;
    forever begin
      wait (op_busy);
      case (op_code)
        OP_WRITE_SET: begin
          for (int half = 0; half < 6; half++) begin
            beat_address[0] = coef_address(op_set, half);
            beat_wdata[0] = op_value[32 * half +: 32];
            ahb_transfer(1, 1'b1, 3'd2);
            check(beat_response[0] == OKAY, $sformatf("write of set %03h word %0d half %0d: expected OKAY, got %s",
                                                      op_set, half / 2, half % 2, response_name(beat_response[0])));
            if (beat_response[0] == OKAY)
              note_write(beat_address[0], beat_wdata[0]);
          end
        end
        OP_READ_SET, OP_EXPECT_SET: begin
          op_good = 1'b1;
          for (int half = 0; half < 6; half++) begin
            beat_address[0] = coef_address(op_set, half);
            ahb_transfer(1, 1'b0, 3'd2);
            value[32 * half +: 32] = beat_rdata[0];
            if (beat_response[0] != OKAY) begin
              fail($sformatf("%s: read of set %03h word %0d half %0d expected OKAY, got %s", op_what, op_set, half / 2, half % 2,
                             response_name(beat_response[0])));
              op_good = 1'b0;
            end else if (op_code == OP_EXPECT_SET) begin
              check(beat_rdata[0] === op_value[32 * half +: 32],
                    $sformatf("%s: set %03h word %0d half %0d expected %08h got %08h", op_what, op_set, half / 2, half % 2,
                              op_value[32 * half +: 32], beat_rdata[0]));
            end
          end
          op_value = value;
        end
        default: begin
          beat_address[0] = op_address;
          beat_wdata[0] = op_data;
          ahb_transfer(1, op_write, op_size);
          op_rdata = beat_rdata[0];
          op_response = beat_response[0];
          op_waits = beat_waits[0];
          case (op_code)
            OP_READ:
              check(op_response == OKAY, $sformatf("read 0x%04h: expected OKAY, got %s", op_address, response_name(op_response)));
            OP_WRITE: begin
              check(op_response == OKAY, $sformatf("write 0x%04h = %08h: expected OKAY, got %s", op_address, op_data, response_name(op_response)));
              if (op_response == OKAY)
                note_write(op_address, op_data);
            end
            OP_EXPECT, OP_EXPECT_HCLK: begin
              if (op_response != OKAY)
                fail($sformatf("%s: read 0x%04h expected OKAY, got %s", op_what, op_address, response_name(op_response)));
              else begin
                if (op_code == OP_EXPECT_HCLK)
                  check(op_waits == 0, $sformatf("%s: hclk register 0x%04h answered with %0d wait states, expected 0", op_what, op_address, op_waits));
                check((op_rdata & op_mask) === (op_data & op_mask),
                      $sformatf("%s: read 0x%04h expected %08h (mask %08h) got %08h", op_what, op_address, op_data & op_mask, op_mask, op_rdata));
              end
            end
            OP_ERROR:
              check(op_response == ERROR, $sformatf("%s: %s 0x%04h size %0d expected ERROR, got %s", op_what, op_write ? "write" : "read",
                                                    op_address, op_size, response_name(op_response)));
            default: ;
          endcase
        end
      endcase
      op_busy = 1'b0;
    end
  end

  task automatic firmware(input int code, input logic [15:0] address, input bit write, input logic [31:0] data, input logic [31:0] mask,
                          input logic [2:0] size, input string what);
    op_code = code;
    op_address = address;
    op_write = write;
    op_data = data;
    op_mask = mask;
    op_size = size;
    op_what = what;
    op_busy = 1'b1;
    wait (!op_busy);
  endtask

  task automatic ahb_single(input logic [15:0] address, input bit write, input logic [31:0] data, input logic [2:0] size,
                            output logic [31:0] rdata, output int response, output int waits);
    firmware(OP_RAW, address, write, data, 32'h0, size, "");
    rdata = op_rdata;
    response = op_response;
    waits = op_waits;
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    firmware(OP_READ, address, 1'b0, 32'h0, 32'h0, 3'd2, "");
    data = op_rdata;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    firmware(OP_WRITE, address, 1'b1, data, 32'h0, 3'd2, "");
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    firmware(OP_EXPECT, address, 1'b0, expected, mask, 3'd2, what);
  endtask

  // hclk registers answer with no wait state
  task automatic expect_hclk_reg(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    firmware(OP_EXPECT_HCLK, address, 1'b0, expected, mask, 3'd2, what);
  endtask

  task automatic expect_error(input logic [15:0] address, input bit write, input logic [31:0] data, input logic [2:0] size, input string what);
    firmware(OP_ERROR, address, write, data, 32'h0, size, what);
  endtask

  task automatic write_set(input int set, input logic [191:0] value);
    op_set = set;
    op_value = value;
    firmware(OP_WRITE_SET, 16'h0, 1'b1, 32'h0, 32'h0, 3'd2, "");
  endtask

  task automatic read_set(input int set, output logic [191:0] value, output bit good);
    op_set = set;
    firmware(OP_READ_SET, 16'h0, 1'b0, 32'h0, 32'h0, 3'd2, "read of a set");
    value = op_value;
    good = op_good;
  endtask

  task automatic expect_set(input int set, input logic [191:0] expected, input string what);
    op_set = set;
    op_value = expected;
    firmware(OP_EXPECT_SET, 16'h0, 1'b0, 32'h0, 32'h0, 3'd2, what);
  endtask

  task automatic expect_irq(input logic value, input string what);
    hclk_wait(3);
    check(irq === value, $sformatf("%s: irq expected %0d got %b", what, value, irq));
  endtask

  task automatic wait_bridge_ready(input string what, input bit errors_allowed);
    logic [31:0] data;
    int response;
    int waits;
    for (int poll = 0; poll < 300; poll++) begin
      ahb_single(REG_BRIDGE_STATUS, 1'b0, 32'h0, 3'd2, data, response, waits);
      if (response != OKAY && !errors_allowed) begin
        fail($sformatf("%s: BRIDGE_STATUS read got %s", what, response_name(response)));
        return;
      end
      if (response == OKAY && data[2:0] == 3'b110) begin
        checks++;
        return;
      end
    end
    fail($sformatf("%s: BRIDGE_STATUS never showed SCLK_READY and REFCLK_READY without LOCKED (last %08h, %s)", what, data, response_name(response)));
  endtask

  // PR4 set with main tap 2 and small side taps
  function automatic logic [191:0] bench_set(input int variant);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word2;
    word0 = '0;
    word1 = '0;
    word2 = '0;
    word0[9:0] = 10'(variant);
    word0[19:10] = 10'd12;
    word0[29:20] = 10'd256;
    word0[49:40] = 10'h3F8;
    word0[63:60] = 4'd2;
    word1[47:40] = 8'd40;
    word1[55:48] = 8'd3;
    word1[63:56] = 8'hDB;
    word2[35:20] = 16'h8000;
    word2[54:52] = 3'd3;
    word2[56:55] = 2'd2;
    word2[63:62] = 2'd1;
    return {word2, word1, word0};
  endfunction

  // fields a write-back keeps with main tap 2 (taps 2 and 3, main tap, targets, loop shifts)
  localparam logic [191:0] KEPT_FIELDS = {64'hFFF0_0000_0000_0000, 64'hFFFF_FF00_0000_0000, 64'hF000_0000_FFF0_0000};

  // reset sequence
  task automatic apply_resets();
    drive_reset_n = 1'b0;
    hclk_rst_n = 1'b0;
    refclk_rst_n = 1'b0;
    #100.0;
    @(negedge refclk);
    refclk_rst_n = 1'b1;
    @(negedge hclk);
    hclk_rst_n = 1'b1;
    @(posedge sclk);
    drive_reset_n = 1'b1;
    sclk_wait(8);
    wait_bridge_ready("after the power-on reset", 1'b0);
  endtask

  // bench-driven sector, started with the controller idle and armed
  task automatic drive_sector(input int zone, input int length, input int servo_offset, input int servo_length);
    @(posedge sclk);
    drive_zone = 9'(zone);
    drive_read_gate = 1'b1;
    for (int cycle = 0; cycle < length; cycle++) begin
      drive_servo_gate = servo_length > 0 && cycle >= servo_offset && cycle < servo_offset + servo_length;
      @(posedge sclk);
    end
    drive_read_gate = 1'b0;
    drive_servo_gate = 1'b0;
  endtask

  task automatic run_sector(input int zone, input int length, input int servo_offset, input int servo_length, output int id);
    int sectors_before;
    sectors_before = model_sectors;
    drive_sector(zone, length, servo_offset, servo_length);
    sclk_wait(24);
    check(model_sectors == sectors_before + 1 && model_state == IDLE, $sformatf("bench sector on set %03h did not start and end", zone));
    id = model_sector_id;
  endtask

  task automatic expect_sector_count(input string what);
    expect_reg(REG_SECTOR_COUNT, {16'(model_writebacks), 16'(model_sectors)}, 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_capture_status(input string what);
    logic [31:0] expected;
    expected = {16'h0, 8'(capture_overruns), 4'h0, 1'b0, 1'(capture_next), capture_full[1], capture_full[0]};
    expect_reg(REG_CAPTURE_STATUS, expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_capture_words(input string what);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = {7'h0, 9'(capture_words[1]), 7'h0, 9'(capture_words[0])};
    mask = {capture_full[1] ? 16'hFFFF : 16'h0, capture_full[0] ? 16'hFFFF : 16'h0};
    expect_reg(REG_CAPTURE_WORDS, expected, mask, what);
  endtask

  // low halves of a FULL bank against the det groups of a sector
  task automatic expect_capture_bank(input int bank, input int id, input string what);
    logic [31:0] data;
    int count;
    count = model_valid_count[id & 63] < 256 ? model_valid_count[id & 63] : 256;
    check(recorded_count[id & 63] == model_valid_count[id & 63],
          $sformatf("%s: sector %0d put %0d groups on det_sample, expected %0d", what, id, recorded_count[id & 63], model_valid_count[id & 63]));
    for (int word = 0; word < count; word++) begin
      read_reg(capture_address(bank, word, 0), data);
      check(data === recorded_words[id & 63][word],
            $sformatf("%s: bank %0d word %0d bits 31:0 expected %08h (det_sample) got %08h", what, bank, word, recorded_words[id & 63][word], data));
    end
    read_reg(capture_address(bank, 0, 1), data);
    read_reg(capture_address(bank, count - 1, 1), data);
  endtask

  // case files
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 8; i++)
      case_meta[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, case_meta);
    if (case_meta[0] == 32'hFFFF_FFFF || case_meta[5] != 0 || case_meta[6] != 0 || case_meta[7] != 0) begin
      fail($sformatf("%smeta.hex is missing or malformed", folder));
      finish_run();
      return;
    end
    case_length = case_meta[0];
    case_set_count = case_meta[1];
    case_writeback_count = case_meta[2];
    case_capture_count = case_meta[3];
    if (case_length < 1 || case_length >= STIM_DEPTH || case_set_count > SET_DEPTH || case_writeback_count > SET_DEPTH
        || case_capture_count > CAPTURE_DEPTH) begin
      fail($sformatf("%smeta.hex: counts out of range (%0d cycles, %0d sets, %0d write-backs, %0d capture words)",
                     folder, case_length, case_set_count, case_writeback_count, case_capture_count));
      finish_run();
      return;
    end

    for (int i = 0; i <= case_length; i++) begin
      case_stim[i] = 36'h8_0000_0000;
      case_expect[i] = 52'h8_0000_0000_0000;
    end
    $readmemh({folder, "stim.hex"}, case_stim);
    $readmemh({folder, "expect.hex"}, case_expect);
    for (int i = 0; i < case_length; i++) begin
      if (case_stim[i][35] !== 1'b0 || case_expect[i][51:49] !== 3'b000) begin
        fail($sformatf("%s: stim.hex or expect.hex is missing, short or malformed at line %0d", folder, i));
        finish_run();
        return;
      end
    end
    if (case_stim[case_length][35] !== 1'b1 || case_expect[case_length][51] !== 1'b1) begin
      fail($sformatf("%s: stim.hex or expect.hex has more than %0d lines", folder, case_length));
      finish_run();
      return;
    end

    for (int i = 0; i < SET_DEPTH; i++) begin
      case_sets[i] = {1'b1, 203'h0};
      case_writeback[i] = {1'b1, 203'h0};
    end
    for (int i = 0; i < CAPTURE_DEPTH; i++)
      case_capture[i] = {4'hF, 76'h0};
    if (case_set_count > 0)
      $readmemh({folder, "sets.hex"}, case_sets);
    if (case_writeback_count > 0)
      $readmemh({folder, "wb.hex"}, case_writeback);
    if (case_capture_count > 0)
      $readmemh({folder, "capture.hex"}, case_capture);
    for (int i = 0; i < case_set_count; i++)
      if (case_sets[i][203:201] !== 3'b000) begin
        fail($sformatf("%ssets.hex is missing or short (line %0d)", folder, i));
        finish_run();
        return;
      end
    for (int i = 0; i < case_writeback_count; i++)
      if (case_writeback[i][203:201] !== 3'b000) begin
        fail($sformatf("%swb.hex is missing or short (line %0d)", folder, i));
        finish_run();
        return;
      end
    for (int i = 0; i < case_capture_count; i++)
      if (case_capture[i][79:76] > 1 || case_capture[i][75:64] > 255) begin
        fail($sformatf("%scapture.hex is missing, short or malformed (line %0d)", folder, i));
        finish_run();
        return;
      end
  endtask

  task automatic prepare_case(input int idle_cycles);
    drive_random = 1'b0;
    drive_read_gate = 1'b0;
    drive_servo_gate = 1'b0;
    drive_zone = 9'h0;
    drive_sample = 24'h0;
    model_checks = 1'b0;
    wait_bridge_ready("before playback", 1'b0);
    write_reg(REG_CTRL, case_meta[4]);
    for (int i = 0; i < case_set_count; i++)
      write_set(int'(case_sets[i][200:192]), case_sets[i][191:0]);
    sclk_wait(idle_cycles);
  endtask

  task automatic start_playback();
    @(posedge sclk);
    play_position = 0;
    play_done = 1'b0;
    if (compare_limit == 0)
      compare_limit = case_length;
    playing = 1'b1;
  endtask

  task automatic check_case_results(input bit writeback_from_case, input bit capture_from_case);
    int bank_count [2];
    logic [31:0] data;
    logic [31:0] mask;
    logic [51:0] last;
    int bank;
    int word;

    sclk_wait(20);
    check(model_state == IDLE, $sformatf("%s: the bench's sector sequence is not idle after playback", case_name));
    if (model_disagreements > 0)
      note($sformatf("%s: the bench's sector sequence and the case disagree on det_valid in %0d cycles", case_name, model_disagreements));

    // controller registers
    expect_reg(REG_SECTOR_STATUS, {14'h0, 1'b1, 1'b0, 7'h0, model_last_zone}, 32'hFFFF_FFFF, {case_name, ": SECTOR_STATUS after playback"});
    expect_sector_count({case_name, ": SECTOR_COUNT after playback (sectors started, sets written back)"});
    last = case_expect[case_length - 1];
    expect_reg(REG_LOOP_STATUS, {16'h0, last[7:0], last[15:8]}, 32'h0000_FFFF, {case_name, ": LOOP_STATUS codes after playback"});

    // written-back sets
    if (writeback_from_case)
      for (int i = 0; i < case_writeback_count; i++)
        expect_set(int'(case_writeback[i][200:192]), case_writeback[i][191:0], {case_name, ": set after playback (wb.hex)"});

    // capture banks
    if (!capture_from_case)
      return;
    bank_count[0] = 0;
    bank_count[1] = 0;
    for (int i = 0; i < case_capture_count; i++)
      bank_count[case_capture[i][76]]++;
    if (capture_model_good) begin
      for (bank = 0; bank < 2; bank++)
        if (capture_full[bank] != (bank_count[bank] > 0) || (capture_full[bank] && capture_words[bank] != bank_count[bank]))
          note($sformatf("%s: capture.hex gives bank %0d %0d words, the bench's sector sequence %0d", case_name, bank, bank_count[bank],
                         capture_full[bank] ? capture_words[bank] : 0));
      mask = 32'h0000_FF0F;
    end else begin
      note($sformatf("%s: a capture with no valid group ran, so NEXT and OVERRUNS are not predicted", case_name));
      mask = 32'h0000_000B;
    end
    expect_reg(REG_CAPTURE_STATUS, {16'h0, 8'(capture_overruns), 4'h0, 1'b0, 1'(capture_next), bank_count[1] > 0, bank_count[0] > 0},
               mask, {case_name, ": CAPTURE_STATUS after playback"});
    expect_reg(REG_CAPTURE_WORDS, {7'h0, 9'(bank_count[1]), 7'h0, 9'(bank_count[0])},
               {bank_count[1] > 0 ? 16'hFFFF : 16'h0, bank_count[0] > 0 ? 16'hFFFF : 16'h0}, {case_name, ": CAPTURE_WORDS after playback"});
    for (int i = 0; i < case_capture_count; i++) begin
      bank = int'(case_capture[i][76]);
      word = int'(case_capture[i][75:64]);
      read_reg(capture_address(bank, word, 0), data);
      check(data === case_capture[i][31:0], $sformatf("%s: capture bank %0d word %0d bits 31:0 expected %08h got %08h", case_name, bank, word, case_capture[i][31:0], data));
      read_reg(capture_address(bank, word, 1), data);
      check(data === case_capture[i][63:32], $sformatf("%s: capture bank %0d word %0d bits 63:32 expected %08h got %08h", case_name, bank, word, case_capture[i][63:32], data));
    end
    if (capture_model_good)
      expect_reg(REG_IRQ_STATUS, {28'h0, predicted_irq}, 32'hFFFF_FFFF, {case_name, ": IRQ_STATUS after playback"});
  endtask

  task automatic run_case(input string name, input int idle_cycles);
    load_case(name);
    minimum_checks = case_length + 6 * case_writeback_count + 2 * case_capture_count;
    prepare_case(idle_cycles);
    start_playback();
    wait (play_done);
    check_case_results(1'b1, 1'b1);
  endtask

  // bench sector whose read gate is sampled 0 at edges k+dip_first to k+dip_last and 1 at the
  // other edges from k to k+length-1
  task automatic dip_sector(input int zone, input int dip_first, input int dip_last, input int length);
    @(posedge sclk);
    drive_zone = 9'(zone);
    for (int cycle = 0; cycle < length; cycle++) begin
      drive_read_gate = cycle < dip_first || cycle > dip_last;
      @(posedge sclk);
    end
    drive_read_gate = 1'b0;
  endtask

  // read-gate dips during the load: one over by edge k+4 leaves the sector running, one that
  // still samples 0 at k+4 ends it, and the gate high again starts the next sector at k+19
  task automatic test_read_gate_dips();
    int set;
    int id;
    int sectors;
    int start;
    int length;
    int groups;
    int dip_first [4] = '{1, 3, 4, 2};
    int dip_last [4] = '{3, 3, 4, 4};
    logic [31:0] count_before;
    string what;

    minimum_checks = minimum_checks + 40;
    set = unused_set(SET_DEPTH - 1);
    write_set(set, bench_set(8));
    write_reg(REG_CTRL, 32'h1);
    model_checks = 1'b1;
    drive_random = 1'b1;
    sclk_wait(8);

    for (int variant = 0; variant < 4; variant++) begin
      what = $sformatf("read gate sampled 0 at k+%0d to k+%0d", dip_first[variant], dip_last[variant]);
      read_reg(REG_SECTOR_COUNT, count_before);
      sectors = model_sectors;
      length = 60;
      dip_sector(set, dip_first[variant], dip_last[variant], length);
      sclk_wait(30);
      id = model_sector_id;

      if (dip_last[variant] < 4) begin
        check(model_sectors == sectors + 1, $sformatf("%s: the bench's sequence started %0d sectors, expected 1", what, model_sectors - sectors));
        start = model_sector_start[id & 63];
        groups = length - 5;
        check(recorded_count[id & 63] == groups,
              $sformatf("%s: %0d groups on det_sample, expected %0d (edges k+5 to k+%0d)", what, recorded_count[id & 63], groups, length - 1));
        check(recorded_count[id & 63] == 0 || first_det_edge[id & 63] == start + 12,
              $sformatf("%s: first det_valid at k+%0d, expected k+12", what, first_det_edge[id & 63] - start));
        expect_reg(REG_SECTOR_COUNT, {count_before[31:16] + 16'd1, count_before[15:0] + 16'd1}, 32'hFFFF_FFFF,
                   {what, ": one sector started and written back"});
      end else begin
        // the sector ends with no valid group, and the next one starts as soon as the controller is idle
        check(model_sectors == sectors + 2, $sformatf("%s: the bench's sequence started %0d sectors, expected 2", what, model_sectors - sectors));
        start = model_sector_start[(id - 1) & 63];
        groups = length - 24;
        check(recorded_count[(id - 1) & 63] == 0,
              $sformatf("%s: the sector put %0d groups on det_sample, expected none", what, recorded_count[(id - 1) & 63]));
        check(recorded_count[id & 63] == groups,
              $sformatf("%s: the sector that follows put %0d groups on det_sample, expected %0d (edges k+24 to k+%0d)",
                        what, recorded_count[id & 63], groups, length - 1));
        check(recorded_count[id & 63] == 0 || first_det_edge[id & 63] == start + 31,
              $sformatf("%s: first det_valid of the sector that follows at k+%0d, expected k+31", what, first_det_edge[id & 63] - start));
        expect_reg(REG_SECTOR_COUNT, {count_before[31:16] + 16'd1, count_before[15:0] + 16'd2}, 32'hFFFF_FFFF,
                   {what, ": two sectors started, only the second written back"});
      end
      expect_sector_count({what, ": SECTOR_COUNT against the bench's sector sequence"});
    end
  endtask

  // sector starts and ends of the case stimulus, by the same sequence as the live model
  int case_sector_count = 0;
  int case_sector_start [64];
  int case_sector_end [64];
  int case_sector_zone [64];

  function automatic void scan_case_sectors();
    int   state;
    int   count;
    bit   armed;
    bit   started;
    logic rg;
    logic sv;
    logic [8:0] zone;
    state = IDLE;
    count = 0;
    armed = 1'b1;
    rg = 1'b0;
    sv = 1'b0;
    zone = 9'h0;
    case_sector_count = 0;
    for (int i = 0; i < case_length; i++) begin
      started = 1'b0;
      case (state)
        IDLE: begin
          if (armed && rg && !sv) begin
            state = LOAD;
            count = 1;
            armed = 1'b0;
            started = 1'b1;
            if (case_sector_count < 64) begin
              case_sector_start[case_sector_count] = i - 1;
              case_sector_end[case_sector_count] = case_length;
              case_sector_zone[case_sector_count] = int'(zone);
            end
            case_sector_count++;
          end
        end
        LOAD: begin
          if (count == 3)
            state = RUN;
          else
            count++;
        end
        RUN: begin
          if (!rg) begin
            state = ENDING;
            count = 1;
            if (case_sector_count <= 64)
              case_sector_end[case_sector_count - 1] = i - 1;
          end
        end
        default: begin
          if (count == 14)
            state = IDLE;
          else
            count++;
        end
      endcase
      if (!rg && !started)
        armed = 1'b1;
      rg = case_stim[i][34];
      sv = case_stim[i][33];
      zone = case_stim[i][32:24];
    end
  endfunction

  function automatic int case_set_line(input int set);
    for (int i = 0; i < case_set_count; i++)
      if (int'(case_sets[i][200:192]) == set)
        return i;
    return -1;
  endfunction

  function automatic int unused_set(input int from);
    bit used;
    for (int set = from; set >= 0; set--) begin
      used = 1'b0;
      for (int i = 0; i < case_set_count; i++)
        if (int'(case_sets[i][200:192]) == set)
          used = 1'b1;
      for (int i = 0; i < case_writeback_count; i++)
        if (int'(case_writeback[i][200:192]) == set)
          used = 1'b1;
      if (!used)
        return set;
    end
    return 0;
  endfunction

  function automatic realtime play_edge_time(input int index);
    return play_start_time + index * sclk_period;
  endfunction

  // throughput over the longest sector, and the idle and load windows for power
  task automatic workload_figures();
    int best_count;
    int best_first;
    int best_last;
    int idle_first;
    int idle_last;
    int gap_start;
    real samples_per_cycle;
    best_count = 0;
    best_first = 0;
    best_last = 0;
    for (int s = 0; s < case_sector_count && s < 64; s++) begin
      int count;
      int first;
      int last;
      int stop;
      count = 0;
      first = -1;
      last = -1;
      stop = case_sector_end[s] + 8 < case_length ? case_sector_end[s] + 8 : case_length;
      for (int i = case_sector_start[s]; i < stop; i++)
        if (case_valid_seen[i]) begin
          count++;
          if (first < 0)
            first = i;
          last = i;
        end
      if (count > best_count) begin
        best_count = count;
        best_first = first;
        best_last = last;
      end
    end
    if (best_count == 0) begin
      fail("workload: no det_valid during playback, so samples_per_cycle cannot be measured");
      return;
    end
    samples_per_cycle = 4.0 * best_count / (best_last - best_first + 1);
    $display("workload: %0d valid cycles from cycle %0d to %0d", best_count, best_first, best_last);
    $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);

    // The idle window runs from 16 edges after a sector end, when the controller is idle, to the next start.
    idle_first = 0;
    idle_last = -1;
    gap_start = 0;
    for (int s = 0; s <= case_sector_count && s <= 64; s++) begin
      int gap_end;
      gap_end = (s < case_sector_count && s < 64) ? case_sector_start[s] : case_length - 1;
      if (gap_end - gap_start > idle_last - idle_first) begin
        idle_first = gap_start;
        idle_last = gap_end;
      end
      if (s < case_sector_count && s < 64)
        gap_start = case_sector_end[s] + 16;
    end
    if (idle_last - idle_first < 100)
      fail($sformatf("workload: the longest idle stretch is %0d cycles, at least 100 are needed for the idle window", idle_last - idle_first));
    $display("workload: idle from cycle %0d to %0d", idle_first, idle_last);
    $display("FIGURE idle_start_ns %0.3f", play_edge_time(idle_first));
    $display("FIGURE idle_end_ns %0.3f", play_edge_time(idle_last));
    $display("FIGURE load_start_ns %0.3f", play_edge_time(best_first));
    $display("FIGURE load_end_ns %0.3f", play_edge_time(best_last));
  endtask

  task automatic test_workload();
    load_case("workload");
    minimum_checks = case_length + 6 * case_writeback_count + 2 * case_capture_count;
    scan_case_sectors();
    prepare_case(8);
    start_playback();
    wait (play_done);
    check_case_results(1'b1, 1'b1);
    workload_figures();
  endtask

  // capture case, then ping-pong, a late release and an overrun with bench sectors
  task automatic test_capture();
    int set;
    int first_bank;
    int second_bank;
    int sector_b;
    int sector_c;
    int sector_d;
    int sector_a;
    logic [31:0] status;

    run_case("capture", 8);
    minimum_checks = minimum_checks + 200;

    set = unused_set(SET_DEPTH - 1);
    write_set(set, bench_set(5));
    write_reg(REG_CTRL, 32'h2);
    write_reg(REG_CAPTURE_RELEASE, 32'h3);
    write_reg(REG_IRQ_STATUS, 32'hF);
    read_reg(REG_CAPTURE_STATUS, status);
    check(status[1:0] == 2'b00 && status[3] == 1'b0, $sformatf("CAPTURE_STATUS after releasing both banks: FULL and BUSY expected 0, got %08h", status));
    if (!capture_model_good) begin
      capture_next = int'(status[2]);
      capture_overruns = int'(status[15:8]);
      capture_model_good = 1'b1;
    end
    first_bank = capture_next;
    second_bank = 1 - first_bank;
    write_reg(REG_IRQ_ENABLE, 32'h3);
    expect_irq(1'b0, "capture interrupts cleared");
    model_checks = 1'b1;
    drive_random = 1'b1;
    sclk_wait(8);

    // a sector longer than a bank; releasing the filling bank has no effect
    fork
      run_sector(set, 300, 0, 0, sector_a);
      begin
        sclk_wait(120);
        expect_reg(REG_CAPTURE_STATUS, 32'h8, 32'h8, "CAPTURE_STATUS.BUSY while a bank fills");
        write_reg(REG_CAPTURE_RELEASE, 32'(1 << first_bank));
      end
    join
    expect_capture_status("CAPTURE_STATUS after a 300-cycle sector");
    expect_capture_words("CAPTURE_WORDS after a 300-cycle sector");
    expect_reg(REG_CAPTURE_WORDS, 32'(256) << (16 * first_bank), 32'h1FF << (16 * first_bank), "CAPTURE_WORDS of a bank filled to the end");
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'hF, "CAPTURE_DONE after the first bank");
    expect_irq(1'b1, "irq with CAPTURE_DONE enabled");
    expect_capture_bank(first_bank, sector_a, "first bank");
    write_reg(REG_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "irq after clearing CAPTURE_DONE");

    // the other bank, with a servo wedge inside the sector
    run_sector(set, 50, 12, 9, sector_b);
    expect_capture_status("CAPTURE_STATUS after the second bank");
    expect_capture_words("CAPTURE_WORDS after the second bank");
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'hF, "CAPTURE_DONE after the second bank");

    // overrun with both banks owned by firmware
    write_reg(REG_IRQ_STATUS, 32'h1);
    run_sector(set, 30, 0, 0, sector_c);
    expect_capture_status("CAPTURE_STATUS after an overrun");
    expect_capture_words("CAPTURE_WORDS after an overrun");
    expect_reg(REG_IRQ_STATUS, 32'h2, 32'hF, "CAPTURE_OVERRUN without CAPTURE_DONE");
    expect_irq(1'b1, "irq with CAPTURE_OVERRUN enabled");

    // late release of the first bank, then a release of a free bank
    write_reg(REG_CAPTURE_RELEASE, 32'(1 << first_bank));
    expect_capture_status("CAPTURE_STATUS after a late release");
    write_reg(REG_CAPTURE_RELEASE, 32'(1 << first_bank));
    expect_capture_status("CAPTURE_STATUS after releasing a free bank");
    expect_error(capture_address(first_bank, 0, 0), 1'b0, 32'h0, 3'd2, "capture read of a released bank");
    run_sector(set, 25, 0, 0, sector_d);
    expect_capture_status("CAPTURE_STATUS after refilling the released bank");
    expect_capture_words("CAPTURE_WORDS after refilling the released bank");
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'hF, "IRQ_STATUS after overrun and refill");
    expect_capture_bank(first_bank, sector_d, "refilled bank");
    expect_capture_bank(second_bank, sector_b, "second bank");
    write_reg(REG_IRQ_STATUS, 32'h2);
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'hF, "IRQ_STATUS after clearing CAPTURE_OVERRUN");
    expect_irq(1'b1, "irq with CAPTURE_DONE left");
    write_reg(REG_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "irq after clearing both");
    expect_sector_count("SECTOR_COUNT after the bench sectors");
  endtask

  // zone counter
  task automatic zone_measure(input int window, input bit restart_midway, output int count, output realtime duration);
    logic [31:0] data;
    realtime start;
    int polls;
    int effective;
    effective = window == 0 ? 1 : window;
    write_reg(REG_ZONE_WINDOW, 32'(window));
    start = $realtime;
    write_reg(REG_ZONE_CTRL, 32'h1);
    read_reg(REG_ZONE_CTRL, data);
    check(data[1:0] == 2'b01, $sformatf("ZONE_CTRL right after a start: BUSY 1 and DONE 0 expected, got %08h", data));
    if (restart_midway) begin
      #(effective * 10.0);
      read_reg(REG_ZONE_CTRL, data);
      check(data[1:0] == 2'b01, $sformatf("ZONE_CTRL halfway through the window: BUSY expected, got %08h", data));
      write_reg(REG_ZONE_CTRL, 32'h1);
    end
    polls = 0;
    do begin
      read_reg(REG_ZONE_CTRL, data);
      polls++;
    end while (data[1] !== 1'b1 && polls < 4000);
    duration = $realtime - start;
    check(data[1:0] == 2'b10, $sformatf("ZONE_CTRL after window %0d: DONE 1 and BUSY 0 expected, got %08h after %0.1f ns", window, data, duration));
    read_reg(REG_ZONE_COUNT, data);
    count = data;
    predicted_irq[2] = 1'b1;
  endtask

  task automatic check_zone(input int window, input bit restart_midway);
    int count;
    realtime duration;
    real expected;
    int effective;
    effective = window == 0 ? 1 : window;
    expected = effective * 20.0 / sclk_period;
    zone_measure(window, restart_midway, count, duration);
    $display("zone: window %0d counted %0d sclk cycles (expected %0.2f) in %0.1f ns", window, count, expected, duration);
    check(count >= expected - 2.0 && count <= expected + 2.0,
          $sformatf("ZONE_COUNT for window %0d: expected %0.2f within 2, got %0d", window, expected, count));
    check(duration >= effective * 20.0 && duration <= effective * 20.0 + 400.0,
          $sformatf("zone window %0d took %0.1f ns, expected %0.1f ns plus synchronization (a start while BUSY must be ignored)", window, duration, effective * 20.0));
  endtask

  task automatic test_zone();
    minimum_checks = 40;
    write_reg(REG_IRQ_ENABLE, 32'h4);
    check_zone(64, 1'b0);
    expect_reg(REG_IRQ_STATUS, 32'h4, 32'hF, "ZONE_DONE after a measurement");
    expect_irq(1'b1, "irq with ZONE_DONE enabled");
    expect_hclk_reg(REG_ZONE_CTRL, 32'h2, 32'hFFFF_FFFF, "ZONE_CTRL after a measurement");
    write_reg(REG_IRQ_STATUS, 32'h4);
    expect_irq(1'b0, "irq after clearing ZONE_DONE");
    check_zone(1, 1'b0);
    check_zone(0, 1'b0);
    expect_hclk_reg(REG_ZONE_WINDOW, 32'h0, 32'hFFFF_FFFF, "ZONE_WINDOW holds 0");
    write_reg(REG_IRQ_STATUS, 32'h4);
    check_zone(200, 1'b0);
    check_zone(64, 1'b1);
    expect_reg(REG_IRQ_STATUS, 32'h4, 32'hF, "ZONE_DONE after the last measurement");
    write_reg(REG_IRQ_STATUS, 32'h4);
    expect_irq(1'b0, "irq after the last clear");

    // window 0x8002, abandoned after 100 refclk cycles by a refclk reset
    // A full window would take 655 us, so we check only that it is still open well after the
    // low bits alone would have closed it.
    write_reg(REG_ZONE_WINDOW, 32'h8002);
    write_reg(REG_ZONE_CTRL, 32'h1);
    #2000.0;
    expect_hclk_reg(REG_ZONE_CTRL, 32'h1, 32'h3, "ZONE_CTRL 100 refclk cycles into a window of 32770");
    expect_hclk_reg(REG_IRQ_STATUS, 32'h0, 32'h4, "no ZONE_DONE 100 refclk cycles into a window of 32770");
    @(negedge refclk);
    refclk_rst_n = 1'b0;
    repeat (4) @(negedge refclk);
    refclk_rst_n = 1'b1;
    wait_bridge_ready("after the refclk reset that abandoned the long window", 1'b0);
    expect_hclk_reg(REG_ZONE_CTRL, 32'h0, 32'h3, "ZONE_CTRL after the long window was abandoned");
    expect_hclk_reg(REG_ZONE_WINDOW, 32'h8002, 32'hFFFF_FFFF, "ZONE_WINDOW across a refclk reset");
    expect_hclk_reg(REG_IRQ_STATUS, 32'h0, 32'h4, "no ZONE_DONE from the abandoned long window");
    expect_irq(1'b0, "irq after the abandoned long window");
  endtask

  // registers, errors, memories and bursts
  task automatic test_ahb_regs();
    logic [31:0] data;
    logic [191:0] value;
    logic [191:0] other;
    int response;
    int waits;
    int set;
    int sector;

    minimum_checks = 250;
    model_checks = 1'b1;
    drive_random = 1'b1;

    // reset values
    expect_hclk_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_hclk_reg(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL reset value");
    expect_hclk_reg(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    expect_hclk_reg(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    expect_hclk_reg(REG_ZONE_WINDOW, 32'h40, 32'hFFFF_FFFF, "ZONE_WINDOW reset value");
    expect_hclk_reg(REG_ZONE_CTRL, 32'h0, 32'hFFFF_FFFF, "ZONE_CTRL reset value");
    expect_hclk_reg(REG_ZONE_COUNT, 32'h0, 32'hFFFF_FFFF, "ZONE_COUNT reset value");
    expect_hclk_reg(REG_BRIDGE_STATUS, 32'h6, 32'hFFFF_FFFF, "BRIDGE_STATUS once out of reset");
    // ARMED is set because the read gate has been low since the reset
    expect_reg(REG_SECTOR_STATUS, 32'h0002_0000, 32'hFFFF_FFFF, "SECTOR_STATUS after reset");
    expect_reg(REG_SECTOR_COUNT, 32'h0, 32'hFFFF_FFFF, "SECTOR_COUNT reset value");
    expect_reg(REG_CAPTURE_STATUS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_STATUS reset value");
    expect_reg(REG_CAPTURE_RELEASE, 32'h0, 32'hFFFF_FFFF, "CAPTURE_RELEASE reads 0");
    expect_reg(REG_CAPTURE_WORDS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_WORDS reset value");
    expect_reg(REG_LOOP_STATUS, 32'h8000, 32'hFFFF_FFFF, "LOOP_STATUS reset value");
    check(irq === 1'b0, "irq after reset expected 0");

    // read-write fields
    write_reg(REG_CTRL, 32'hFFFF_FFFF);
    expect_hclk_reg(REG_CTRL, 32'h7, 32'hFFFF_FFFF, "CTRL after writing all ones");
    write_reg(REG_CTRL, 32'h0000_0002);
    expect_hclk_reg(REG_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL after writing 2");
    write_reg(REG_CTRL, 32'h0000_0005);
    expect_hclk_reg(REG_CTRL, 32'h5, 32'hFFFF_FFFF, "CTRL after writing 5");
    write_reg(REG_CTRL, 32'h3);
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_hclk_reg(REG_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE after writing all ones");
    write_reg(REG_IRQ_ENABLE, 32'h5);
    expect_hclk_reg(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE after writing 5");
    write_reg(REG_IRQ_ENABLE, 32'hA);
    expect_hclk_reg(REG_IRQ_ENABLE, 32'hA, 32'hFFFF_FFFF, "IRQ_ENABLE after writing A");
    write_reg(REG_IRQ_ENABLE, 32'h0);
    write_reg(REG_ZONE_WINDOW, 32'h1234_A5A5);
    expect_hclk_reg(REG_ZONE_WINDOW, 32'hA5A5, 32'hFFFF_FFFF, "ZONE_WINDOW after writing 1234A5A5");
    write_reg(REG_ZONE_WINDOW, 32'h0000_5A5A);
    expect_hclk_reg(REG_ZONE_WINDOW, 32'h5A5A, 32'hFFFF_FFFF, "ZONE_WINDOW after writing 5A5A");
    write_reg(REG_ZONE_WINDOW, 32'h40);
    expect_irq(1'b0, "irq with nothing pending");

    // read-only registers ignore writes
    write_reg(REG_ID, 32'h0);
    expect_hclk_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    write_reg(REG_ZONE_COUNT, 32'hFFFF_FFFF);
    expect_hclk_reg(REG_ZONE_COUNT, 32'h0, 32'hFFFF_FFFF, "ZONE_COUNT after a write");
    write_reg(REG_BRIDGE_STATUS, 32'h0);
    expect_hclk_reg(REG_BRIDGE_STATUS, 32'h6, 32'hFFFF_FFFF, "BRIDGE_STATUS after a write");
    write_reg(REG_SECTOR_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_SECTOR_COUNT, 32'hFFFF_FFFF);
    write_reg(REG_CAPTURE_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_CAPTURE_WORDS, 32'hFFFF_FFFF);
    write_reg(REG_LOOP_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_CAPTURE_RELEASE, 32'h3);
    expect_reg(REG_SECTOR_STATUS, 32'h0002_0000, 32'hFFFF_FFFF, "SECTOR_STATUS after a write");
    expect_reg(REG_SECTOR_COUNT, 32'h0, 32'hFFFF_FFFF, "SECTOR_COUNT after a write");
    expect_reg(REG_CAPTURE_STATUS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_STATUS after writes and a release of free banks");
    expect_reg(REG_CAPTURE_WORDS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_WORDS after a write");
    expect_reg(REG_LOOP_STATUS, 32'h8000, 32'hFFFF_FFFF, "LOOP_STATUS after a write");

    // refused accesses
    expect_error(REG_ID, 1'b0, 32'h0, 3'd0, "byte read");
    expect_error(REG_ID, 1'b0, 32'h0, 3'd1, "halfword read");
    expect_error(REG_ID, 1'b0, 32'h0, 3'd3, "doubleword read");
    expect_error(REG_CTRL, 1'b1, 32'h0, 3'd0, "byte write");
    expect_error(REG_IRQ_ENABLE, 1'b1, 32'hF, 3'd1, "halfword write");
    expect_hclk_reg(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL unchanged by a refused write");
    expect_hclk_reg(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE unchanged by a refused write");
    expect_error(REG_SECTOR_STATUS, 1'b0, 32'h0, 3'd1, "halfword read of an sclk register");
    expect_error(coef_address(3, 0), 1'b1, 32'h0, 3'd0, "byte write to the coefficient store");
    expect_error(16'h0002, 1'b0, 32'h0, 3'd2, "unaligned read");
    expect_error(16'h0101, 1'b0, 32'h0, 3'd2, "unaligned read of an sclk register");
    expect_error(16'h0006, 1'b1, 32'h0, 3'd2, "unaligned write");
    expect_error(16'h8002, 1'b1, 32'h0, 3'd2, "unaligned coefficient write");
    expect_error(16'h0020, 1'b0, 32'h0, 3'd2, "unmapped 0x0020");
    expect_error(16'h0020, 1'b1, 32'h0, 3'd2, "unmapped write 0x0020");
    expect_error(16'h00FC, 1'b0, 32'h0, 3'd2, "unmapped 0x00FC");
    expect_error(16'h0120, 1'b0, 32'h0, 3'd2, "unmapped 0x0120");
    expect_error(16'h01FC, 1'b1, 32'h0, 3'd2, "unmapped write 0x01FC");
    expect_error(16'h1000, 1'b0, 32'h0, 3'd2, "unmapped 0x1000");
    expect_error(16'h3FFC, 1'b0, 32'h0, 3'd2, "unmapped 0x3FFC");
    expect_error(16'h5000, 1'b0, 32'h0, 3'd2, "unmapped 0x5000");
    expect_error(16'h7FFC, 1'b0, 32'h0, 3'd2, "unmapped 0x7FFC");
    expect_error(16'hC000, 1'b0, 32'h0, 3'd2, "unmapped 0xC000");
    expect_error(16'hFFFC, 1'b1, 32'h0, 3'd2, "unmapped write 0xFFFC");
    expect_error(capture_address(0, 0, 0), 1'b1, 32'h0, 3'd2, "capture write");
    expect_error(capture_address(1, 255, 1), 1'b1, 32'h0, 3'd2, "capture write");
    expect_error(capture_address(0, 0, 0), 1'b0, 32'h0, 3'd2, "capture read of a free bank 0");
    expect_error(capture_address(1, 255, 1), 1'b0, 32'h0, 3'd2, "capture read of a free bank 1");
    expect_error(16'h8018, 1'b0, 32'h0, 3'd2, "coefficient word 3 read");
    expect_error(16'hBFFC, 1'b1, 32'h0, 3'd2, "coefficient word 3 write");
    expect_hclk_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the refused accesses");

    // both coefficient SRAM banks, first and last address
    write_set('h000, bench_set(1) ^ {6{32'h0F0F_1234}});
    write_set('h0FF, bench_set(2) ^ {6{32'h3C3C_5678}});
    write_set('h100, bench_set(3) ^ {6{32'h9696_9ABC}});
    write_set('h1FF, bench_set(4) ^ {6{32'hA5A5_DEF0}});
    expect_set('h000, bench_set(1) ^ {6{32'h0F0F_1234}}, "set 000");
    expect_set('h0FF, bench_set(2) ^ {6{32'h3C3C_5678}}, "set 0FF");
    expect_set('h100, bench_set(3) ^ {6{32'h9696_9ABC}}, "set 100");
    expect_set('h1FF, bench_set(4) ^ {6{32'hA5A5_DEF0}}, "set 1FF");

    // staged halves are not visible until the commit
    value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int half = 0; half < 5; half++)
      write_reg(coef_address('h000, half), value[32 * half +: 32]);
    expect_set('h000, bench_set(1) ^ {6{32'h0F0F_1234}}, "set 000 with five halves staged");
    write_reg(coef_address('h000, 5), value[191:160]);
    expect_set('h000, value, "set 000 after the commit");

    // halves in reverse order, staged under another set index, a half written twice
    other = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    write_reg(coef_address('h005, 4), other[159:128]);
    write_reg(coef_address('h005, 3), other[127:96]);
    write_reg(coef_address('h005, 2), 32'hDEAD_BEEF);
    write_reg(coef_address('h005, 2), other[95:64]);
    write_reg(coef_address('h005, 1), other[63:32]);
    write_reg(coef_address('h005, 0), other[31:0]);
    write_reg(coef_address('h123, 5), other[191:160]);
    expect_set('h123, other, "set 123 committed from halves staged under set 005");
    expect_set('h0FF, bench_set(2) ^ {6{32'h3C3C_5678}}, "set 0FF untouched by another commit");

    // a commit with a missing half is refused, writes nothing and empties the staging register
    for (int half = 0; half < 5; half++)
      if (half != 3)
        write_reg(coef_address('h100, half), ~value[32 * half +: 32]);
    expect_error(coef_address('h100, 5), 1'b1, ~value[191:160], 3'd2, "commit with word 1 high missing");
    expect_set('h100, bench_set(3) ^ {6{32'h9696_9ABC}}, "set 100 after a refused commit");
    write_reg(coef_address('h100, 3), ~value[127:96]);
    expect_error(coef_address('h100, 5), 1'b1, ~value[191:160], 3'd2, "commit after a refused commit emptied the staging");
    expect_set('h100, bench_set(3) ^ {6{32'h9696_9ABC}}, "set 100 after a second refused commit");
    expect_error(coef_address('h1FF, 5), 1'b1, 32'h0, 3'd2, "commit with nothing staged");
    expect_set('h1FF, bench_set(4) ^ {6{32'hA5A5_DEF0}}, "set 1FF after a refused commit");

    // bursts
    beat_address[0] = REG_ID;
    beat_address[1] = REG_CTRL;
    beat_address[2] = REG_IRQ_STATUS;
    beat_address[3] = REG_IRQ_ENABLE;
    ahb_transfer(4, 1'b0, 3'd2);
    check(beat_response[0] == OKAY && beat_response[1] == OKAY && beat_response[2] == OKAY && beat_response[3] == OKAY,
          "INCR4 read of the hclk registers: every beat OKAY expected");
    check(beat_waits[0] == 0 && beat_waits[1] == 0 && beat_waits[2] == 0 && beat_waits[3] == 0,
          "INCR4 read of the hclk registers: no wait states expected");
    check(beat_rdata[0] === ID_VALUE && beat_rdata[1] === 32'h3 && beat_rdata[2] === 32'h0 && beat_rdata[3] === 32'h0,
          $sformatf("INCR4 read of the hclk registers: got %08h %08h %08h %08h", beat_rdata[0], beat_rdata[1], beat_rdata[2], beat_rdata[3]));
    value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int half = 0; half < 6; half++) begin
      beat_address[half] = coef_address('h0AB, half);
      beat_wdata[half] = value[32 * half +: 32];
    end
    ahb_transfer(6, 1'b1, 3'd2);
    for (int half = 0; half < 6; half++)
      check(beat_response[half] == OKAY, $sformatf("INCR write burst to set 0AB: beat %0d got %s", half, response_name(beat_response[half])));
    ahb_transfer(6, 1'b0, 3'd2);
    for (int half = 0; half < 6; half++)
      check(beat_response[half] == OKAY && beat_rdata[half] === value[32 * half +: 32],
            $sformatf("INCR read burst of set 0AB: beat %0d expected OKAY %08h, got %s %08h", half, value[32 * half +: 32],
                      response_name(beat_response[half]), beat_rdata[half]));
    for (int beat = 0; beat < 6; beat++)
      beat_address[beat] = REG_SECTOR_STATUS + 16'(4 * beat);
    ahb_transfer(6, 1'b0, 3'd2);
    check(beat_response[0] == OKAY && beat_response[5] == OKAY && beat_rdata[0] === 32'h0002_0000 && beat_rdata[5] === 32'h8000,
          $sformatf("INCR read burst of the sclk registers: got %s %08h ... %s %08h", response_name(beat_response[0]), beat_rdata[0],
                    response_name(beat_response[5]), beat_rdata[5]));
    for (int beat = 0; beat < 4; beat++)
      beat_address[beat] = REG_ZONE_COUNT + 16'(4 * beat);
    ahb_transfer(4, 1'b0, 3'd2);
    check(beat_response[0] == OKAY && beat_response[1] == OKAY && beat_response[2] == ERROR && beat_response[3] == NOT_ISSUED,
          $sformatf("INCR4 read from 0x0018 into unmapped space: expected OKAY OKAY ERROR, got %s %s %s",
                    response_name(beat_response[0]), response_name(beat_response[1]), response_name(beat_response[2])));
    expect_hclk_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a cancelled burst");

    // RW1C and irq, with ZONE_DONE as the event
    check_zone(1, 1'b0);
    expect_reg(REG_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS after a measurement");
    expect_irq(1'b0, "irq with ZONE_DONE pending and not enabled");
    write_reg(REG_IRQ_STATUS, 32'h0);
    expect_hclk_reg(REG_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
    write_reg(REG_IRQ_STATUS, 32'hFFFF_FFFB);
    expect_hclk_reg(REG_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS after writing 1 to the other bits");
    write_reg(REG_IRQ_ENABLE, 32'h4);
    expect_irq(1'b1, "irq with ZONE_DONE enabled");
    write_reg(REG_IRQ_ENABLE, 32'hB);
    expect_irq(1'b0, "irq with only the other bits enabled");
    write_reg(REG_IRQ_ENABLE, 32'hF);
    expect_irq(1'b1, "irq with all enabled");
    write_reg(REG_IRQ_STATUS, 32'h4);
    expect_hclk_reg(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing ZONE_DONE");
    expect_irq(1'b0, "irq after clearing ZONE_DONE");

    // bridge time-out with sclk stopped
    @(negedge sclk);
    sclk_enable = 1'b0;
    ahb_single(REG_SECTOR_STATUS, 1'b0, 32'h0, 3'd2, data, response, waits);
    $display("ahb_regs: a bridged read with sclk stopped ended with %s after %0d hclk cycles", response_name(response), waits + 1);
    check(response == ERROR && waits >= 60 && waits <= 70,
          $sformatf("bridged read with sclk stopped: ERROR after 64 hclk cycles expected, got %s after %0d", response_name(response), waits + 1));
    expect_hclk_reg(REG_BRIDGE_STATUS, 32'h1, 32'h1, "BRIDGE_STATUS.LOCKED after a time-out");
    expect_hclk_reg(REG_IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "ACCESS_TIMEOUT after a time-out");
    expect_irq(1'b1, "irq with ACCESS_TIMEOUT enabled");
    ahb_single(coef_address('h0AB, 0), 1'b0, 32'h0, 3'd2, data, response, waits);
    check(response == ERROR && waits < 8, $sformatf("bridged read while LOCKED: quick ERROR expected, got %s after %0d cycles", response_name(response), waits));
    sclk_enable = 1'b1;
    hclk_wait(4);
    wait_bridge_ready("after sclk resumed", 1'b0);
    expect_reg(coef_address('h0AB, 0), value[31:0], 32'hFFFF_FFFF, "coefficient read after the bridge unlocked");
    write_reg(REG_IRQ_STATUS, 32'h8);
    expect_irq(1'b0, "irq after clearing ACCESS_TIMEOUT");
    write_reg(REG_IRQ_ENABLE, 32'h0);

    // short sector with capture, read back from bank 0
    set = 'h0AB;
    write_set(set, bench_set(6));
    sclk_wait(8);
    run_sector(set, 40, 0, 0, sector);
    expect_reg(REG_SECTOR_STATUS, {14'h0, 1'b1, 1'b0, 7'h0, 9'(set)}, 32'hFFFF_FFFF, "SECTOR_STATUS after a sector");
    expect_sector_count("SECTOR_COUNT after a sector");
    expect_capture_status("CAPTURE_STATUS after a sector");
    expect_capture_words("CAPTURE_WORDS after a sector");
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "CAPTURE_DONE after a sector");
    expect_capture_bank(0, sector, "capture bank 0");
    for (int beat = 0; beat < 4; beat++)
      beat_address[beat] = capture_address(0, beat / 2, beat % 2);
    ahb_transfer(4, 1'b0, 3'd2);
    check(beat_response[3] == OKAY && beat_rdata[0] === recorded_words[sector & 63][0] && beat_rdata[2] === recorded_words[sector & 63][1],
          "INCR4 read burst of capture bank 0 words 0 and 1");
    expect_error(capture_address(1, 0, 0), 1'b0, 32'h0, 3'd2, "capture read of bank 1 while only bank 0 is FULL");
    read_reg(REG_LOOP_STATUS, data);
    check(data[15:0] === {afe_vga_code, afe_pi_code}, $sformatf("LOOP_STATUS codes %04h, ports %02h%02h", data[15:0], afe_vga_code, afe_pi_code));
    write_reg(REG_CAPTURE_RELEASE, 32'h1);
    expect_capture_status("CAPTURE_STATUS after release");
    write_reg(REG_IRQ_STATUS, 32'h1);
  endtask

  // BRIDGE_STATUS read at every hclk edge across an sclk reset of width cycles, which falls lead
  // cycles after the first address phase; ready_edge is the hclk edge after the rise of the pin
  // from which SCLK_READY reads 1
  task automatic sclk_ready_latency(input int width, input int lead, output int ready_edge);
    realtime fall;
    realtime rise;
    realtime ready_time;
    realtime still_low;
    realtime high_by;
    bit long_reset;
    bit seen_low;
    string what;

    for (int beat = 0; beat < 16; beat++)
      beat_address[beat] = REG_BRIDGE_STATUS;
    bus_singles = 1'b1;
    address_taken = 1'b0;
    fork
      ahb_transfer(16, 1'b0, 3'd2);
      begin
        wait (address_taken);
        sclk_wait(lead + 1);
        drive_reset_n = 1'b0;
        sclk_wait(width);
        drive_reset_n = 1'b1;
      end
    join
    bus_singles = 1'b0;

    fall = reset_fall_time;
    rise = reset_rise_time;
    what = $sformatf("SCLK_READY after an sclk reset of %0d cycles", width);
    long_reset = rise - fall >= 3.0 * (sclk_period + HCLK_PERIOD);
    still_low = rise + 4.0 * (sclk_period + HCLK_PERIOD);
    high_by = long_reset ? rise + 6.0 * (sclk_period + HCLK_PERIOD) : fall + 9.0 * (sclk_period + HCLK_PERIOD);
    check(beat_response[15] == OKAY && beat_time[15] > high_by && beat_time[0] < rise,
          $sformatf("bench: %s, the reads from %0.3f to %0.3f ns do not span the rise at %0.3f ns and the bound at %0.3f ns",
                    what, beat_time[0], beat_time[15], rise, high_by));
    ready_time = 0.0;
    seen_low = 1'b0;
    for (int beat = 0; beat < 16; beat++) begin
      if (beat_response[beat] != OKAY) begin
        fail($sformatf("%s: BRIDGE_STATUS read %0d got %s", what, beat, response_name(beat_response[beat])));
        continue;
      end
      if (beat_rdata[beat][1] !== 1'b1) begin
        ready_time = 0.0;
        seen_low = 1'b1;
      end else if (ready_time == 0.0) begin
        ready_time = beat_time[beat];
      end
      if (long_reset && beat_time[beat] > rise && beat_time[beat] <= still_low)
        check(beat_rdata[beat][1] === 1'b0, $sformatf("%s: read 1 at %0.3f ns after the rise, before the earliest bound of %0.3f ns",
                                                      what, beat_time[beat] - rise, still_low - rise));
      if (beat_time[beat] > high_by)
        check(beat_rdata[beat][1] === 1'b1, $sformatf("%s: read 0 at %0.3f ns after the rise, after the latest bound of %0.3f ns",
                                                      what, beat_time[beat] - rise, high_by - rise));
    end
    check(seen_low, $sformatf("%s: SCLK_READY never read 0", what));

    ready_edge = 0;
    for (int beat = 0; beat < 16; beat++)
      if (beat_time[beat] > rise && beat_time[beat] <= ready_time)
        ready_edge++;
    $display("resets: %s reads 1 from hclk edge %0d after the rise (%0.3f ns, %0.2f sclk cycles; reset of %0.3f ns)",
             what, ready_edge, ready_time - rise, (ready_time - rise) / sclk_period, rise - fall);
  endtask

  // reset phases spread over two hclk periods, so that both the sixth and the seventh edge occur
  task automatic sclk_ready_sweep();
    int ready_edge;
    bit nominal;
    bit reached [16];

    nominal = sclk_period > 0.93 && sclk_period < 0.95;
    for (int lead = 0; lead < 10; lead++) begin
      sclk_ready_latency(lead < 5 ? 16 : 20, lead, ready_edge);
      reached[ready_edge & 15] = 1'b1;
      if (nominal)
        check(ready_edge == 6 || ready_edge == 7,
              $sformatf("SCLK_READY read 1 from hclk edge %0d after the sclk reset, expected the sixth or seventh", ready_edge));
      wait_bridge_ready("after an sclk reset of the SCLK_READY sweep", 1'b0);
    end
    if (nominal)
      check(reached[6] && reached[7], "bench: the SCLK_READY sweep did not reach both the sixth and the seventh hclk edge");
    for (int lead = 0; lead < 4; lead++) begin
      sclk_ready_latency(lead < 2 ? 4 : 8, lead, ready_edge);
      wait_bridge_ready("after a short sclk reset of the SCLK_READY sweep", 1'b0);
    end
  endtask

  // resets
  task automatic test_resets();
    logic [191:0] value_a;
    logic [191:0] value_b;
    logic [191:0] value_c;
    logic [191:0] value_d;
    logic [191:0] staged;
    logic [191:0] final_value;
    logic [31:0] data;
    int response;
    int waits;
    int errors;
    int answers;
    int sector;
    bit good;
    bit seen;
    bit committed [8];

    minimum_checks = 400;
    model_checks = 1'b1;
    drive_random = 1'b1;
    value_a = bench_set(1);
    value_b = bench_set(2) ^ {6{32'h0101_0202}};
    value_c = bench_set(3) ^ {6{32'h0404_0808}};
    value_d = bench_set(4) ^ {6{32'h1010_2020}};
    write_set('h005, value_a);
    write_set('h1A3, value_b);
    write_set('h0C2, value_c);
    write_set('h133, value_d);
    sclk_wait(8);

    // sclk reset in the middle of a sector
    @(posedge sclk);
    drive_zone = 9'h005;
    drive_read_gate = 1'b1;
    sclk_wait(150);
    check(model_sectors == 1 && model_valid_count[model_sector_id & 63] > 100, "the sector before the sclk reset did not run");
    fork
      begin
        drive_reset_n = 1'b0;
        sclk_wait(160);
        drive_reset_n = 1'b1;
      end
      begin
        sclk_wait(12);
        seen = 1'b0;
        for (int poll = 0; poll < 16 && !seen; poll++) begin
          read_reg(REG_BRIDGE_STATUS, data);
          seen = data[1] == 1'b0;
        end
        check(seen, "BRIDGE_STATUS.SCLK_READY did not fall during an sclk reset");
        expect_error(coef_address('h005, 0), 1'b0, 32'h0, 3'd2, "bridged read during sclk reset");
        expect_hclk_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "hclk register during sclk reset");
        check(sclk_rst_n === 1'b0, "bench: the sclk reset ended before its checks");
        wait (sclk_rst_n === 1'b1);
        ahb_single(coef_address('h005, 1), 1'b0, 32'h0, 3'd2, data, response, waits);
        $display("resets: bridged read right after the sclk reset: %s", response_name(response));
        check(response == ERROR || (response == OKAY && data === value_a[63:32]),
              $sformatf("bridged read right after the sclk reset: ERROR or the stored word %08h expected, got %s %08h", value_a[63:32], response_name(response), data));
      end
    join
    wait_bridge_ready("after the sclk reset", 1'b0);
    expect_reg(REG_SECTOR_STATUS, 32'h0, 32'hFFFF_FFFF, "SECTOR_STATUS after an sclk reset with the read gate high");
    expect_reg(REG_SECTOR_COUNT, 32'h0, 32'hFFFF_FFFF, "SECTOR_COUNT after an sclk reset");
    expect_reg(REG_CAPTURE_STATUS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_STATUS after an sclk reset");
    expect_reg(REG_LOOP_STATUS, 32'h8000, 32'hFFFF_FFFF, "LOOP_STATUS after an sclk reset");
    expect_set('h005, value_a, "set of the sector cut by the sclk reset");
    expect_set('h1A3, value_b, "SRAM contents across an sclk reset");
    sclk_wait(40);
    drive_read_gate = 1'b0;
    sclk_wait(10);
    expect_reg(REG_SECTOR_STATUS, 32'h0002_0000, 32'hFFFF_FFFF, "SECTOR_STATUS armed after the read gate fell");
    run_sector('h005, 60, 0, 0, sector);
    expect_sector_count("SECTOR_COUNT after the first sector following an sclk reset");

    // sclk reset during bridged traffic, which also empties the staging register
    for (int half = 0; half < 5; half++)
      write_reg(coef_address('h1A3, half), ~value_b[32 * half +: 32]);
    errors = 0;
    answers = 0;
    fork
      begin
        for (int access = 0; access < 40; access++) begin
          ahb_single(coef_address('h0C2, access % 6), 1'b0, 32'h0, 3'd2, data, response, waits);
          if (response == OKAY) begin
            answers++;
            check(data === value_c[32 * (access % 6) +: 32],
                  $sformatf("read of set 0C2 half %0d around an sclk reset: OKAY with %08h, expected %08h", access % 6, data, value_c[32 * (access % 6) +: 32]));
          end else begin
            errors++;
          end
        end
      end
      begin
        wait (answers >= 5);
        @(posedge sclk);
        drive_reset_n = 1'b0;
        sclk_wait(12);
        drive_reset_n = 1'b1;
      end
    join
    $display("resets: 40 bridged reads around an sclk reset: %0d OKAY, %0d ERROR", answers, errors);
    check(errors > 0 && answers > 5, $sformatf("bridged reads around an sclk reset: some ERROR and some OKAY expected, got %0d and %0d", errors, answers));
    wait_bridge_ready("after the second sclk reset", 1'b0);
    expect_error(coef_address('h1A3, 5), 1'b1, ~value_b[191:160], 3'd2, "commit after an sclk reset emptied the staging register");
    expect_set('h1A3, value_b, "set 1A3 after the refused commit");

    // commit sequences streaming across an sclk reset: a set is written exactly when all six writes got OKAY
    for (int set = 0; set < 8; set++)
      write_set('h040 + set, bench_set(20 + set));
    errors = 0;
    answers = 0;
    fork
      begin
        for (int set = 0; set < 8; set++) begin
          committed[set] = 1'b1;
          staged = ~bench_set(20 + set);
          for (int half = 0; half < 6; half++) begin
            ahb_single(coef_address('h040 + set, half), 1'b1, staged[32 * half +: 32], 3'd2, data, response, waits);
            if (response == OKAY) begin
              answers++;
            end else begin
              errors++;
              committed[set] = 1'b0;
            end
          end
        end
      end
      begin
        wait (answers >= 15);
        @(posedge sclk);
        drive_reset_n = 1'b0;
        sclk_wait(12);
        drive_reset_n = 1'b1;
      end
    join
    $display("resets: 48 coefficient writes around an sclk reset: %0d OKAY, %0d ERROR", answers, errors);
    check(errors > 0, "coefficient writes around an sclk reset: some ERROR expected");
    wait_bridge_ready("after the third sclk reset", 1'b0);
    for (int set = 0; set < 8; set++) begin
      read_set('h040 + set, final_value, good);
      if (committed[set])
        check(good && final_value === ~bench_set(20 + set),
              $sformatf("set %03h: all six writes got OKAY around an sclk reset, but it reads %h", 'h040 + set, final_value));
      else
        check(good && (final_value === bench_set(20 + set) || final_value === ~bench_set(20 + set)),
              $sformatf("set %03h: a refused commit sequence left neither the old nor the new set but %h", 'h040 + set, final_value));
    end

    // a 4-cycle sclk reset while the crossing is idle must not repeat the last write
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 1)
        read_reg(REG_SECTOR_STATUS, data);
      write_reg(coef_address('h0C2, 0), ~value_c[31:0]);
      hclk_wait(6);
      @(posedge sclk);
      drive_reset_n = 1'b0;
      sclk_wait(4);
      drive_reset_n = 1'b1;
      hclk_wait(30);
      wait_bridge_ready("after a 4-cycle sclk reset", 1'b0);
      for (int half = 1; half < 5; half++)
        write_reg(coef_address('h0C2, half), ~value_c[32 * half +: 32]);
      expect_error(coef_address('h0C2, 5), 1'b1, ~value_c[191:160], 3'd2,
                   $sformatf("commit after a 4-cycle sclk reset (variant %0d): the half written before the reset must be gone", variant));
      expect_set('h0C2, value_c, "set 0C2 after a 4-cycle sclk reset");
    end
    drive_read_gate = 1'b0;
    sclk_wait(4);

    // hclk reset during a bridged commit, with a sector running in sclk
    write_reg(REG_IRQ_ENABLE, 32'h4);
    check_zone(1, 1'b0);
    expect_irq(1'b1, "irq pending before the hclk reset");
    staged = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int half = 0; half < 5; half++)
      write_reg(coef_address('h133, half), staged[32 * half +: 32]);
    fork
      run_sector('h1A3, 400, 150, 20, sector);
      begin
        sclk_wait(60);
        abort_on_hclk_reset = 1'b1;
        address_taken = 1'b0;
        fork
          ahb_single(coef_address('h133, 5), 1'b1, staged[191:160], 3'd2, data, response, waits);
          begin
            wait (address_taken);
            @(negedge hclk);
            hclk_rst_n = 1'b0;
          end
        join
        abort_on_hclk_reset = 1'b0;
        $display("resets: commit cut by the hclk reset: %s", response_name(response));
        predicted_irq = 4'h0;
        bench_ctrl = 3'b011;
        hclk_wait(4);
        for (int cycle = 0; cycle < 4; cycle++) begin
          check(irq === 1'b0, $sformatf("irq during hclk reset expected 0, got %b", irq));
          hclk_wait(1);
        end
        expect_error(REG_ID, 1'b0, 32'h0, 3'd2, "hclk register read during hclk reset");
        expect_error(coef_address('h005, 0), 1'b0, 32'h0, 3'd2, "bridged read during hclk reset");
        check(irq === 1'b0, $sformatf("irq during hclk reset expected 0, got %b", irq));
        hclk_wait(2);
        release_with_address = 1;
        expect_error(REG_ID, 1'b0, 32'h0, 3'd2, "read in the first hclk cycle after the hclk reset");
        wait_bridge_ready("after the hclk reset", 1'b1);
        expect_hclk_reg(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after hclk reset");
        expect_hclk_reg(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after hclk reset");
        expect_hclk_reg(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after hclk reset");
        expect_hclk_reg(REG_ZONE_WINDOW, 32'h40, 32'hFFFF_FFFF, "ZONE_WINDOW after hclk reset");
        expect_hclk_reg(REG_ZONE_CTRL, 32'h0, 32'hFFFF_FFFF, "ZONE_CTRL after hclk reset");
        expect_hclk_reg(REG_ZONE_COUNT, 32'h0, 32'hFFFF_FFFF, "ZONE_COUNT after hclk reset");
        check(irq === 1'b0, $sformatf("irq after hclk reset expected 0, got %b", irq));
        read_set('h133, final_value, good);
        check(good && (final_value === value_d || final_value === staged),
              $sformatf("set 133 after a commit cut by the hclk reset: the old or the committed set expected, got %h", final_value));
        staged = ~staged;
        write_set('h133, staged);
        expect_set('h133, staged, "set 133 written after the hclk reset");
      end
    join
    expect_sector_count("SECTOR_COUNT after a sector across the hclk reset");

    // hclk resets falling from three cycles before to two cycles after the address phase of a bridged read
    for (int step = 0; step < 6; step++) begin
      abort_on_hclk_reset = 1'b1;
      fork
        begin
          hclk_wait(step < 4 ? 3 - step : 0);
          ahb_single(coef_address('h0C2, step), 1'b0, 32'h0, 3'd2, data, response, waits);
        end
        begin
          hclk_wait(step < 4 ? 1 : step - 2);
          hclk_rst_n = 1'b0;
        end
      join
      abort_on_hclk_reset = 1'b0;
      hclk_wait(6);
      hclk_rst_n = 1'b1;
      hclk_wait(4);
      wait_bridge_ready($sformatf("after hclk reset %0d of the sweep", step), 1'b1);
      expect_reg(coef_address('h0C2, step), value_c[32 * step +: 32], 32'hFFFF_FFFF, "read after an hclk reset near a bridged read");
    end
    predicted_irq = 4'h0;

    // refclk reset during a zone measurement, with a sector running in sclk
    write_reg(REG_IRQ_STATUS, 32'hF);
    predicted_irq = 4'h0;
    fork
      run_sector('h005, 500, 0, 0, sector);
      begin
        write_reg(REG_ZONE_WINDOW, 32'd400);
        write_reg(REG_ZONE_CTRL, 32'h1);
        expect_hclk_reg(REG_ZONE_CTRL, 32'h1, 32'h3, "ZONE_CTRL.BUSY before the refclk reset");
        hclk_wait(40);
        @(negedge refclk);
        refclk_rst_n = 1'b0;
        seen = 1'b0;
        for (int poll = 0; poll < 40 && !seen; poll++) begin
          read_reg(REG_BRIDGE_STATUS, data);
          seen = data[2] == 1'b0;
        end
        check(seen, "BRIDGE_STATUS.REFCLK_READY did not fall during a refclk reset");
        seen = 1'b0;
        for (int poll = 0; poll < 10 && !seen; poll++) begin
          read_reg(REG_ZONE_CTRL, data);
          seen = data == 32'h0;
        end
        check(seen, $sformatf("ZONE_CTRL during a refclk reset: BUSY 0 and DONE 0 expected, got %08h", data));
        expect_error(REG_ZONE_CTRL, 1'b1, 32'h1, 3'd2, "ZONE_CTRL start during refclk reset");
        expect_hclk_reg(REG_ZONE_WINDOW, 32'd400, 32'hFFFF_FFFF, "ZONE_WINDOW during a refclk reset");
        @(negedge refclk);
        @(negedge refclk);
        release_with_address = 2;
        expect_error(REG_ZONE_CTRL, 1'b1, 32'h1, 3'd2, "ZONE_CTRL start in the first hclk cycle after the refclk reset");
        wait_bridge_ready("after the refclk reset", 1'b0);
        expect_hclk_reg(REG_ZONE_CTRL, 32'h0, 32'hFFFF_FFFF, "ZONE_CTRL after the refused starts");
        expect_hclk_reg(REG_IRQ_STATUS, 32'h0, 32'h4, "no ZONE_DONE from an abandoned measurement");
        check_zone(32, 1'b0);
        expect_hclk_reg(REG_IRQ_STATUS, 32'h4, 32'h4, "ZONE_DONE after the refclk reset");
      end
    join
    expect_sector_count("SECTOR_COUNT after a sector across the refclk reset");
    expect_set('h0C2, value_c, "set 0C2 at the end");

    // hclk reset with sclk stopped
    // The sclk half cannot answer the clear, so the hclk half must stay cleared: SCLK_READY 0,
    // no LOCKED and a quick ERROR. Variants 1 and 2 start one and two bridged requests after a
    // clear, so both parities of the request toggle are tried.
    write_reg(REG_IRQ_STATUS, 32'hF);
    for (int variant = 0; variant < 3; variant++) begin
      if (variant == 2)
        read_reg(REG_SECTOR_STATUS, data);
      hclk_wait(4);
      @(negedge sclk);
      sclk_enable = 1'b0;
      hclk_wait(2);
      hclk_rst_n = 1'b0;
      hclk_wait(6);
      hclk_rst_n = 1'b1;
      predicted_irq = 4'h0;
      bench_ctrl = 3'b011;
      hclk_wait(12);
      expect_hclk_reg(REG_BRIDGE_STATUS, 32'h4, 32'h7, $sformatf("BRIDGE_STATUS after an hclk reset with sclk stopped (variant %0d)", variant));
      ahb_single(coef_address('h0C2, 2), 1'b0, 32'h0, 3'd2, data, response, waits);
      check(response == ERROR && waits < 8,
            $sformatf("bridged read after an hclk reset with sclk stopped (variant %0d): quick ERROR expected, got %s after %0d cycles",
                      variant, response_name(response), waits));
      hclk_wait(80);
      expect_hclk_reg(REG_BRIDGE_STATUS, 32'h4, 32'h7, $sformatf("BRIDGE_STATUS 80 hclk cycles later, sclk still stopped (variant %0d)", variant));
      expect_hclk_reg(REG_IRQ_STATUS, 32'h0, 32'hF, $sformatf("IRQ_STATUS with sclk stopped behind an hclk reset (variant %0d)", variant));
      sclk_enable = 1'b1;
      wait_bridge_ready($sformatf("after sclk resumed behind an hclk reset (variant %0d)", variant), 1'b0);
      expect_reg(coef_address('h0C2, 3), value_c[127:96], 32'hFFFF_FFFF, "read once sclk has answered the hclk reset");
      expect_hclk_reg(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS once sclk has answered the hclk reset");
    end

    // SCLK_READY latency after sclk resets
    sclk_ready_sweep();
    expect_set('h0C2, value_c, "set 0C2 after the SCLK_READY sweep");
  endtask

  // firmware against a running sector
  task automatic test_firmware_vs_sector();
    int set;
    int line;
    int start;
    int stop;
    int reads;
    int bench;
    int sector;
    int half;
    int base;
    int sectors_before;
    logic [191:0] original;
    logic [191:0] firmware;
    logic [191:0] final_value;
    logic [191:0] observed [64];
    logic [31:0] data;
    bit good;
    bit first_half;

    load_case("sector");
    scan_case_sectors();
    if (case_sector_count == 0) begin
      fail("sector case: no sector in stim.hex");
      return;
    end
    set = case_sector_zone[0];
    start = case_sector_start[0];
    stop = case_sector_end[0];
    line = case_set_line(set);
    if (line < 0 || stop - start < 400 || stop >= case_length) begin
      fail($sformatf("sector case: the first sector (set %03h, cycles %0d to %0d) is unsuited to the firmware test", set, start, stop));
      return;
    end
    if (case_meta[4][0] !== 1'b1)
      note("sector case: ADAPT_EN is 0, so no write-back is due anyway");
    original = case_sets[line][191:0];
    firmware = original ^ {6{32'h5A5A_A5A5}};
    compare_limit = case_length;
    for (int s = 1; s < case_sector_count && s < 64; s++)
      if (case_sector_zone[s] == set && compare_limit == case_length)
        compare_limit = case_sector_start[s];
    minimum_checks = compare_limit + 120;

    prepare_case(8);
    start_playback();
    fork
      wait (play_done);
      begin
        // reads across the load
        wait (play_position >= start - 30);
        reads = 0;
        while (play_position < start + 40) begin
          half = reads % 6;
          expect_reg(coef_address(set, half), original[32 * half +: 32], 32'hFFFF_FFFF, "read of the running set across its load");
          reads++;
        end
        check(reads >= 3, $sformatf("only %0d reads across the load", reads));
        expect_set(set, original, "read of the running set during the sector");
        wait (play_position >= (start + stop) / 2);
        write_set(set, firmware);
        check(play_position < stop, $sformatf("bench: the firmware commit completed at cycle %0d, after the sector end %0d", play_position, stop));
        expect_set(set, firmware, "read of the running set after the firmware commit");
        wait (play_position >= stop + 4);
        reads = 0;
        while (play_position < stop + 40) begin
          half = reads % 6;
          expect_reg(coef_address(set, half), firmware[32 * half +: 32], 32'hFFFF_FFFF, "read around the cancelled write-back");
          reads++;
        end
      end
    join
    check_case_results(1'b0, compare_limit == case_length);
    expect_set(set, firmware, "set after the sector: the firmware commit stands");
    if (compare_limit == case_length) begin
      for (int i = 0; i < case_writeback_count; i++)
        if (int'(case_writeback[i][200:192]) != set)
          expect_set(int'(case_writeback[i][200:192]), case_writeback[i][191:0], "other set after playback (wb.hex)");
    end else begin
      note("sector case: a later sector runs on the committed set, so the rest of the playback is not compared");
    end

    // bench sector with a write-back, reads streaming across load and write-back
    bench = unused_set(SET_DEPTH - 1);
    original = bench_set(7);
    write_set(bench, original);
    write_reg(REG_CTRL, 32'h3);
    model_checks = 1'b1;
    drive_random = 1'b1;
    sclk_wait(8);
    reads = 0;
    sectors_before = model_sectors;
    fork
      run_sector(bench, 500, 200, 30, sector);
      begin
        while (model_sectors == sectors_before || model_state != IDLE || edge_count < model_end_edge + 20) begin
          half = reads % 6;
          read_reg(coef_address(bench, half), data);
          if (reads < 64)
            observed[reads][32 * half +: 32] = data;
          reads++;
          if (reads > 3000)
            break;
        end
      end
    join
    read_set(bench, final_value, good);
    $display("firmware_vs_sector: %0d reads across a load and a write-back", reads);
    for (int i = 0; i < reads && i < 64; i++) begin
      half = i % 6;
      check(observed[i][32 * half +: 32] === original[32 * half +: 32] || observed[i][32 * half +: 32] === final_value[32 * half +: 32],
            $sformatf("read %0d of set %03h half %0d during a sector: %08h is neither the loaded %08h nor the written-back %08h",
                      i, bench, half, observed[i][32 * half +: 32], original[32 * half +: 32], final_value[32 * half +: 32]));
    end
    check((final_value & KEPT_FIELDS) === (original & KEPT_FIELDS),
          $sformatf("write-back changed fields it must keep: loaded %h, written back %h", original & KEPT_FIELDS, final_value & KEPT_FIELDS));
    expect_sector_count("SECTOR_COUNT after a bench sector with write-back");

    // single accesses placed from before a load to after it, with adaptation off so that the set stays put
    write_reg(REG_CTRL, 32'h0);
    sclk_wait(8);
    for (int offset = -6; offset <= 10; offset++) begin
      if (offset % 2 != 0)
        for (int h = 0; h < 5; h++)
          write_reg(coef_address(bench, h), final_value[32 * h +: 32]);
      base = edge_count;
      fork
        begin
          sclk_wait(12);
          drive_sector(bench, 20, 0, 0);
          sclk_wait(24);
        end
        begin
          wait (edge_count >= base + 14 + offset);
          if (offset % 2 != 0)
            write_reg(coef_address(bench, 5), final_value[191:160]);
          else
            expect_reg(coef_address(bench, (offset + 6) % 6), final_value[32 * ((offset + 6) % 6) +: 32], 32'hFFFF_FFFF,
                       $sformatf("read %0d sclk cycles after the read gate rose", offset));
        end
      join
    end
    expect_set(bench, final_value, "set after accesses across its loads");
    write_reg(REG_CTRL, 32'h3);

    // commits landing just before, at and after the write-back strobe
    for (int offset = 0; offset <= 14; offset += 2) begin
      firmware = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int h = 0; h < 5; h++)
        write_reg(coef_address(bench, h), firmware[32 * h +: 32]);
      fork
        run_sector(bench, 80, 0, 0, sector);
        begin
          wait (model_state == ENDING);
          wait (edge_count >= model_end_edge + offset);
          write_reg(coef_address(bench, 5), firmware[191:160]);
        end
      join
      expect_set(bench, firmware, $sformatf("firmware commit %0d sclk cycles after the read gate fell: the firmware set stands", offset));
      read_reg(REG_SECTOR_COUNT, data);
      check(data[15:0] == 16'(model_sectors), $sformatf("SECTOR_COUNT sectors expected %0d got %0d", model_sectors, data[15:0]));
      model_writebacks = int'(data[31:16]);
    end
  endtask

  // watchdog
  initial begin : watchdog
    #200_000.0;
    fail("watchdog: the run did not finish within 200 us of simulated time");
    finish_run();
  end

  // One process per run keeps each compiled coroutine small.
  bit tests_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      finish_run();
    end
    if (!(test_name inside {"workload", "sector", "back_to_back", "servo", "gates", "saturation", "capture", "ahb_regs", "resets",
                            "firmware_vs_sector", "zone"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    $display("%s: sclk period %0.5f ns", test_name, sclk_period);
    apply_resets();
    tests_started = 1'b1;
    wait (test_finished);
    sclk_wait(4);
    finish_run();
  end

  initial begin : workload_run
    wait (tests_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : case_run
    wait (tests_started);
    if (test_name inside {"sector", "back_to_back", "servo", "gates", "saturation"}) begin
      run_case(test_name, 8);
      if (test_name == "gates")
        test_read_gate_dips();
      test_finished = 1'b1;
    end
  end

  initial begin : capture_run
    wait (tests_started);
    if (test_name == "capture") begin
      test_capture();
      test_finished = 1'b1;
    end
  end

  initial begin : ahb_regs_run
    wait (tests_started);
    if (test_name == "ahb_regs") begin
      test_ahb_regs();
      test_finished = 1'b1;
    end
  end

  initial begin : resets_run
    wait (tests_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  initial begin : firmware_run
    wait (tests_started);
    if (test_name == "firmware_vs_sector") begin
      test_firmware_vs_sector();
      test_finished = 1'b1;
    end
  end

  initial begin : zone_run
    wait (tests_started);
    if (test_name == "zone") begin
      test_zone();
      test_finished = 1'b1;
    end
  end

endmodule
