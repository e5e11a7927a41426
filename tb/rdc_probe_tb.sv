// Regional clocks and SRAM enables of rdc, watched from inside during the runs of rdc_tb
`timescale 1ns/1ps

module rdc_probe_tb;

  localparam int IDLE = 0;
  localparam int LOAD = 1;
  localparam int ENDING = 3;
  localparam real WAKE_LIMIT_CYCLES = 3.0;

  rdc_tb bench ();

  // regional clocks, in the order fir, loops, adapt, capture, coef
  wire [4:0] region_clock = {bench.dut.u_clocking.u_gate_coef.gclk, bench.dut.u_clocking.u_gate_capture.gclk,
                             bench.dut.u_clocking.u_gate_adapt.gclk, bench.dut.u_clocking.u_gate_loops.gclk,
                             bench.dut.u_clocking.u_gate_fir.gclk};
  string region_name [5] = '{"fir", "loops", "adapt", "capture", "coef"};

  // SRAM pins: coefficient SRAMs C0 to C5 (bank s[8] = index / 3, word = index % 3), then P0 and P1
  wire [7:0] sram_ce = {bench.dut.u_capture.u_sram_p1.ce, bench.dut.u_capture.u_sram_p0.ce,
                        bench.dut.u_coef_store.u_sram_c5.ce, bench.dut.u_coef_store.u_sram_c4.ce,
                        bench.dut.u_coef_store.u_sram_c3.ce, bench.dut.u_coef_store.u_sram_c2.ce,
                        bench.dut.u_coef_store.u_sram_c1.ce, bench.dut.u_coef_store.u_sram_c0.ce};
  wire [7:0] sram_we = {bench.dut.u_capture.u_sram_p1.we, bench.dut.u_capture.u_sram_p0.we,
                        bench.dut.u_coef_store.u_sram_c5.we, bench.dut.u_coef_store.u_sram_c4.we,
                        bench.dut.u_coef_store.u_sram_c3.we, bench.dut.u_coef_store.u_sram_c2.we,
                        bench.dut.u_coef_store.u_sram_c1.we, bench.dut.u_coef_store.u_sram_c0.we};
  string sram_name [8] = '{"C0", "C1", "C2", "C3", "C4", "C5", "P0", "P1"};

  // edges of each region, with the times of the last eight
  int      region_edges [5];
  int      region_seen [5];
  realtime region_edge_time [5][8];
  realtime rise_time = 0.0;

  for (genvar region = 0; region < 5; region++) begin : edge_counter
    always @(posedge region_clock[region]) begin
      region_edges[region]++;
      region_edge_time[region][region_edges[region] & 7] = $realtime;
    end
  end

  always @(posedge bench.fmt_read_gate)
    rise_time = $realtime;

  function automatic realtime first_edge_after(input int region, input realtime from);
    realtime first;
    first = 0.0;
    for (int slot = 0; slot < 8; slot++)
      if (region_edge_time[region][slot] > from && (first == 0.0 || region_edge_time[region][slot] < first))
        first = region_edge_time[region][slot];
    return first;
  endfunction

  int      probe_edges = 0;
  realtime edge_times [8];

  always @(posedge bench.sclk) begin
    probe_edges++;
    edge_times[probe_edges & 7] = $realtime;
  end

  // firmware accesses to the memories, from the address phase to the end of the data phase
  bit          access_open = 1'b0;
  bit          access_loose = 1'b0;
  logic [15:0] access_address = 16'h0;
  bit          access_write = 1'b0;
  int          access_ce [8];
  int          access_we [8];
  bit          coef_commit_seen = 1'b0;

  function automatic bit to_coef(input logic [15:0] address);
    return address[15:14] == 2'b10;
  endfunction

  function automatic bit to_capture(input logic [15:0] address);
    return address[15:12] == 4'h4;
  endfunction

  // SRAM cycles one access must give, by response
  function automatic void close_access(input bit error);
    int expected [8];
    int expected_we [8];
    int bank;
    string what;
    for (int sram = 0; sram < 8; sram++) begin
      expected[sram] = 0;
      expected_we[sram] = 0;
    end
    bank = int'(access_address[13]);
    if (to_coef(access_address) && access_address[4:3] != 2'b11) begin
      if (!access_write) begin
        expected[3 * bank + int'(access_address[4:3])] = 1;
      end else if (access_address[4:2] == 3'b101) begin
        for (int word = 0; word < 3; word++) begin
          expected[3 * bank + word] = 1;
          expected_we[3 * bank + word] = 1;
        end
      end
    end else if (to_capture(access_address) && !access_write) begin
      expected[6 + int'(access_address[11])] = 1;
    end

    // An ERROR may have come from a refused commit, a bank that was not FULL or a reset, so
    // it allows the access to be missing.
    what = $sformatf("0x%04h", access_address);
    if (access_write)
      what = {"write ", what};
    else
      what = {"read ", what};
    if (error)
      what = {what, " (ERROR)"};
    else
      what = {what, " (OKAY)"};
    for (int sram = 0; sram < 8; sram++) begin
      if (error || access_loose)
        bench.check(access_ce[sram] <= expected[sram] && access_we[sram] <= expected_we[sram],
                    $sformatf("%s: SRAM %s enabled in %0d cycles (%0d writes), expected at most %0d (%0d)", what, sram_name[sram],
                              access_ce[sram], access_we[sram], expected[sram], expected_we[sram]));
      else
        bench.check(access_ce[sram] == expected[sram] && access_we[sram] == expected_we[sram],
                    $sformatf("%s: SRAM %s enabled in %0d cycles (%0d writes), expected %0d (%0d)", what, sram_name[sram],
                              access_ce[sram], access_we[sram], expected[sram], expected_we[sram]));
      access_ce[sram] = 0;
      access_we[sram] = 0;
    end
    access_open = 1'b0;
  endfunction

  always @(posedge bench.hclk) begin
    if (access_open && bench.ahb_hreadyout === 1'b1)
      close_access(bench.ahb_hresp === 1'b1);
    if (bench.ahb_hsel === 1'b1 && bench.ahb_htrans[1] === 1'b1 && bench.ahb_hreadyout === 1'b1
        && (to_coef(bench.ahb_haddr) || to_capture(bench.ahb_haddr))) begin
      access_open = 1'b1;
      access_loose = bench.hclk_rst_n !== 1'b1 || bench.sclk_rst_n !== 1'b1;
      access_address = bench.ahb_haddr;
      access_write = bench.ahb_hwrite;
      if (to_coef(bench.ahb_haddr) && bench.ahb_hwrite && bench.ahb_haddr[4:2] == 3'b101)
        coef_commit_seen = 1'b1;
    end
    if (bench.hclk_rst_n !== 1'b1)
      access_loose = 1'b1;
  end

  // expectations of the sector sequence, from the bench's model
  int   state_before = IDLE;
  int   sectors_before = 0;
  int   writebacks_before = 0;
  int   load_edge = -1;
  int   load_bank = 0;
  int   writeback_edge = -1;
  int   writeback_bank = 0;
  bit   writeback_required = 1'b0;
  bit   capture_before = 1'b0;
  int   capture_writes = 0;
  bit   capture_cut = 1'b0;
  int   reset_tail = 8;
  int   hclk_reset_tail = 0;
  int   gate_open_tail = 0;
  bit   wake_pending = 1'b0;
  realtime wake_rise = 0.0;

  // checks for the edge just past, at the falling edge
  always @(negedge bench.sclk) begin : probe_checks
    int  edge_now;
    int  state_now;
    int  edges;
    int  edges_now [5];
    int  present;
    int  bank;
    bit  active;
    bit  window [5];
    bit  loose;
    bit  writing;
    bit  sector_access;
    realtime wake;

    edge_now = bench.edge_count;
    state_now = bench.model_state;
    if (bench.sclk_rst_n !== 1'b1)
      reset_tail = 5;
    else if (reset_tail > 0)
      reset_tail--;
    if (bench.hclk_rst_n !== 1'b1)
      hclk_reset_tail = 24;
    else if (hclk_reset_tail > 0)
      hclk_reset_tail--;
    if (bench.dut.u_ahb_slave.ctrl[2] !== 1'b0)
      gate_open_tail = 6;
    else if (gate_open_tail > 0)
      gate_open_tail--;

    for (int region = 0; region < 5; region++) begin
      edges_now[region] = region_edges[region] - region_seen[region];
      region_seen[region] = region_edges[region];
    end

    if (bench.tests_started && !bench.finished) begin
      if (probe_edges != edge_now)
        bench.fail($sformatf("probe: counted %0d sclk edges, the bench %0d", probe_edges, edge_now));

      // A dropped request can still reach its SRAM after an hclk reset ended the transfer, and the
      // sclk side runs on for two edges after the reset pin falls, while the model is already reset.
      loose = hclk_reset_tail > 0 || reset_tail > 0;
      window[0] = 1'b0;
      window[1] = 1'b0;
      window[2] = 1'b0;
      window[3] = loose || (access_open && to_capture(access_address));
      window[4] = loose || (access_open && to_coef(access_address));
      if (reset_tail > 0 && access_open)
        access_loose = 1'b1;

      // sector start, end and write-back as the model saw them at this edge
      if (reset_tail > 0) begin
        capture_cut = 1'b1;
      end else begin
        if (bench.model_sectors != sectors_before && state_now == LOAD) begin
          load_edge = bench.model_start_edge + 3;
          load_bank = int'(bench.model_last_zone[8]);
          coef_commit_seen = access_open && to_coef(access_address) && access_write && access_address[4:2] == 3'b101;

          // wake is measured from a read-gate rise sampled at the start edge
          if (rise_time > edge_times[(bench.model_start_edge - 1) & 7] && rise_time < edge_times[bench.model_start_edge & 7]) begin
            wake_pending = 1'b1;
            wake_rise = rise_time;
          end
        end
        if (state_now == ENDING && state_before != ENDING) begin
          writeback_edge = bench.model_end_edge + 13;
          writeback_bank = load_bank;
          writeback_required = 1'b0;
        end
        if (bench.model_writebacks != writebacks_before && state_now == ENDING)
          writeback_required = !coef_commit_seen && !bench.model_commit_seen;
      end
      sectors_before = bench.model_sectors;
      writebacks_before = bench.model_writebacks;

      // every region's first edge within the wake budget
      if (wake_pending && $realtime > wake_rise + WAKE_LIMIT_CYCLES * bench.sclk_period) begin
        wake_pending = 1'b0;
        for (int region = 0; region < 5; region++) begin
          wake = first_edge_after(region, wake_rise) - wake_rise;
          bench.check(wake > 0.0 && wake <= WAKE_LIMIT_CYCLES * bench.sclk_period + 0.001,
                      $sformatf("%s clock: first edge %0.3f sclk cycles after the read gate rose, limit %0.1f", region_name[region],
                                wake > 0.0 ? wake / bench.sclk_period : -1.0, WAKE_LIMIT_CYCLES));
        end
      end

      // regional clocks: open in a sector and one edge past it, closed while the controller idles
      active = state_now != IDLE || state_before != IDLE;
      for (int region = 0; region < 5; region++) begin
        edges = edges_now[region];
        if (edges > 1)
          bench.fail($sformatf("%s clock gave %0d edges in sclk cycle %0d", region_name[region], edges, edge_now));
        else if (reset_tail > 0 || gate_open_tail > 0)
          ;
        else if (active)
          bench.check(edges == 1, $sformatf("%s clock missed sclk edge %0d of a sector (controller state %0d)", region_name[region],
                                            edge_now, state_now));
        else if (!window[region])
          bench.check(edges == 0, $sformatf("%s clock ran at sclk edge %0d with the controller idle and no access to its memory",
                                            region_name[region], edge_now));
      end

      // SRAM pins for the coming edge
      present = edge_now + 1;
      writing = 1'b0;
      for (int sram = 0; sram < 8; sram++)
        if (sram_ce[sram] === 1'b1 && sram_we[sram] === 1'b1)
          writing = 1'b1;
      for (int sram = 0; sram < 6; sram++) begin
        bank = sram / 3;
        sector_access = 1'b0;
        if (present == load_edge && bank == load_bank) begin
          sector_access = 1'b1;
          if (reset_tail == 0)
            bench.check(sram_ce[sram] === 1'b1 && sram_we[sram] === 1'b0,
                        $sformatf("SRAM %s: set load at sclk edge %0d (k+3) expected a read, ce %b we %b", sram_name[sram], present,
                                  sram_ce[sram], sram_we[sram]));
        end else if (present == writeback_edge && bank == writeback_bank && (writeback_required || coef_commit_seen)) begin
          // a firmware commit to the running set may cancel the write-back
          sector_access = 1'b1;
          if (writeback_required && !coef_commit_seen && reset_tail == 0)
            bench.check(sram_ce[sram] === 1'b1 && sram_we[sram] === 1'b1,
                        $sformatf("SRAM %s: write-back at sclk edge %0d (j+13) expected a write, ce %b we %b", sram_name[sram], present,
                                  sram_ce[sram], sram_we[sram]));
          else if (sram_ce[sram] === 1'b1)
            bench.check(sram_we[sram] === 1'b1, $sformatf("SRAM %s: read at the write-back edge %0d", sram_name[sram], present));
        end
        if (sram_ce[sram] !== 1'b0 && !sector_access) begin
          if (access_open && to_coef(access_address)) begin
            access_ce[sram]++;
            if (sram_we[sram] === 1'b1)
              access_we[sram]++;
          end else if (!loose) begin
            bench.fail($sformatf("SRAM %s: chip enable %b for sclk edge %0d with no access due", sram_name[sram], sram_ce[sram], present));
          end
        end
        if (sram_we[sram] !== 1'b0 && sram_ce[sram] !== 1'b1 && !writing && present != writeback_edge && !loose)
          bench.fail($sformatf("SRAM %s: write enable %b for sclk edge %0d with no write due", sram_name[sram], sram_we[sram], present));
      end
      for (int sram = 6; sram < 8; sram++) begin
        if (sram_ce[sram] !== 1'b0) begin
          if (sram_we[sram] === 1'b1 && bench.capture_active && bench.capture_bank == sram - 6) begin
            capture_writes++;
          end else if (sram_we[sram] === 1'b0 && access_open && to_capture(access_address)) begin
            access_ce[sram]++;
          end else if (!loose) begin
            bench.fail($sformatf("SRAM %s: ce %b we %b for sclk edge %0d with no capture write or read due", sram_name[sram],
                                 sram_ce[sram], sram_we[sram], present));
          end
        end else if (sram_we[sram] !== 1'b0 && !loose) begin
          bench.fail($sformatf("SRAM %s: write enable %b for sclk edge %0d with no write due", sram_name[sram], sram_we[sram], present));
        end
      end

      // one capture write for each captured group
      if (capture_before && !bench.capture_active && !capture_cut)
        bench.check(capture_writes == bench.capture_count,
                    $sformatf("capture into bank %0d wrote %0d words, the sector captured %0d groups", bench.capture_bank, capture_writes,
                              bench.capture_count));
      if (!bench.capture_active) begin
        capture_writes = 0;
        capture_cut = reset_tail > 0;
      end
      capture_before = bench.capture_active;
    end
    state_before = state_now;
  end

endmodule
