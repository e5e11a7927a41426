ECO patch for the copy in build/eco/src, written by scripts/eco_patch.sh from an edited copy.
It is taken against the frozen sources after eco/loop_status.patch with build/eco/src replaced by build/eco/src.
Apply with: patch -p1 -d build/eco/src < eco/zone_start.patch, after those.

diff --git a/doc/specification.rst b/doc/specification.rst
index 5d0ca91..46cb0fd 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -538,27 +538,57 @@ The loops tree runs from k+1 to the end of the sector and in every reset, so TIM
 its set load, its updates and the reset, and holds while the loops are stopped. Every new path
 goes from one sclk register to another within one cycle.
 
+Zone start
+~~~~~~~~~~
+
+The same ECO carries a mend of the zone counter's start. The slave answers a ZONE_CTRL write
+in its address phase from REFCLK_READY, and the counter takes the start at the next ``hclk``
+edge. A start answered OKAY sets BUSY and clears DONE whatever REFCLK_READY shows at that edge,
+and the slave's read-back of BUSY and DONE follows the same rule. If REFCLK_READY has fallen in
+between, the abandon clears BUSY at the edge after, with DONE 0 and no ZONE_DONE.
+
+The count register loads behind the start in the counter's priority chain, so the mend changes
+the input cones of ``zone_busy``, ``zone_done``, ``h_running`` and the 24 bits of
+``zone_count``, and through the read-back those of bits 1:0 of the slave's read-data register
+(``ahb_hrdata``), all of them hclk registers. Most of them differ from the base through one
+net. The count's load enable reaches the 24 count bits and ``h_running`` through nine buffers,
+and the ECO moves those buffers' inputs to a new enable of four cells. Two loads of a net in the
+start logic move to a base net that already has the new function, which mends ``zone_done``
+and ``ahb_hrdata[1]``. ``zone_busy`` and ``ahb_hrdata[0]`` take copies of the parts of their
+cones that changed, like the flags'. The base gates left without loads stay in place with their outputs open, since the
+level removes no cell.
+
 The ECO's bounds
 ~~~~~~~~~~~~~~~~
 
 The level ``rdc_eco1`` holds the ECO to two bounds besides keeping every base cell in place.
 
-Cells added. The cells are the fan-in cones of the four flag registers and of the four
-read-data inputs, copied from the patched synthesis, with a base net reused wherever a cone
-reaches a base register or a net that the base already has. That gives 57 cells: the four flag
-flops, 45 logic gates and 8 inverters. The plan's estimate was four flops and 30 to 60 gates;
-the read-data register's bits [27:24] were expected as new flops, but the base synthesis keeps
-them (they carry coefficient and capture read data), so they only gain an OR at their inputs.
-The ECO's hold stages add a buffer only where a register pin has less than 5 ps of hold, and a
-trial route of the ECO found none. So ``cells_added`` is at most 57. Fillers are not counted.
+Cells added. The cell stage copies the fan-in cones of the changed and new register inputs
+from the patched synthesis, with a base net reused wherever a cone reaches a base register or a
+net that the base already has. Where a group of changed inputs differs from the base through one
+net, it moves that net's loads to a net of the new function instead and proves every register
+input that those loads reach. The plan's estimate for the flags was four flops and 30 to 60
+gates. The read-data register's bits [27:24] were expected as new flops, but the base synthesis
+keeps them (they carry coefficient and capture read data), so they only gain an OR at their
+inputs. The read-back changes ``ahb_hrdata[1:0]`` only for a word read of ZONE_CTRL in the
+cycle after a start while REFCLK_READY is 0, which random patterns never meet. The stage takes
+those two inputs by name, proves that they differ from the base's, and adds the proof's
+counterexamples to its patterns, so that both are planned like the other inputs.
+
+The stage adds 75 cells: 58 for the flags (the four flops, their cones and the read-data ORs)
+and 17 for the zone start (the new enable's four cells, one for ``zone_busy`` and 12 for
+``ahb_hrdata[0]``). The ECO's hold stages add a delay cell where a register pin has less than
+5 ps of hold, and found none. ``cells_added`` is at most 230, the bound set before the rewiring,
+when the stage copied every changed cone (219 cells) and a trial build's hold stages added 11
+delay cells. Fillers are not counted.
 
 Nets rerouted. The route stage routes the nets whose pins changed and strips the wires of
 every net of the cells beside a changed cell (1 um to either side, and one row above and
 below), since the router left a pin of an untouched neighbour without access otherwise. The
-cone copy and the scan stitching change 175 nets (57 of them new), and the trial route found
-632 nets beside the 64 changed cells. ``nets_rerouted`` is therefore at most 175 + 632 = 807.
-Sign-off counted 626 rerouted nets on the trial's database, and no clock net moved there other
-than the two leaves that gained a flop.
+stage's cells, the moved loads and the scan stitching change 228 nets (75 of them new), and the
+route stage stripped 859 more nets beside the 95 changed cells. ``nets_rerouted`` is at most
+2,002, the bound set with the cells' bound: 491 changed nets, 1,312 stripped by the route stage
+and 199 by the hold stages on that trial build.
 
 Floorplan
 ---------
diff --git a/rtl/rdc_ahb_slave.sv b/rtl/rdc_ahb_slave.sv
index 55236ac..5a46425 100644
--- a/rtl/rdc_ahb_slave.sv
+++ b/rtl/rdc_ahb_slave.sv
@@ -200,8 +200,10 @@ module rdc_ahb_slave (
   assign status_next = (irq_status & ~((write_pending & (write_offset == IRQ_STATUS_REG)) ? hwdata[3:0] : 4'h0))
                      | {timeout_event, zone_done_event, capture_events};
 
+  // zone_start comes only from a write answered OKAY, and the counter takes it unless it is
+  // busy, even if refclk_ready has fallen since the address phase.
   assign zone_start = write_pending & (write_offset == ZONE_CTRL_REG) & hwdata[0];
-  assign zone_taken = zone_start & !zone_busy & refclk_ready;
+  assign zone_taken = zone_start & !zone_busy;
   assign zone_window = window;
 
   always_ff @(posedge hclk) begin
diff --git a/rtl/rdc_zone_counter.sv b/rtl/rdc_zone_counter.sv
index a9b03e2..06ab64f 100644
--- a/rtl/rdc_zone_counter.sv
+++ b/rtl/rdc_zone_counter.sv
@@ -130,6 +130,10 @@ module rdc_zone_counter (
   // h_run is a four-phase request: it rises only while refclk shows idle and falls only after
   // refclk has shown busy, so refclk sees every run. An hclk reset or an abandon leaves the run
   // to finish that handshake on its own (h_running 0), and a new start waits for it.
+  //
+  // A start is taken whatever h_refclk_ready shows, because the slave has answered it OKAY from
+  // REFCLK_READY one edge before. If the flag has fallen since, the abandon clears BUSY at the
+  // next edge, with DONE 0 and no h_run raised.
   assign h_refclk_ready = !(r_clear_seen | r_down_seen | h_answer);
   assign h_abandon = h_busy & (!h_refclk_ready | (h_running & !h_sclk_ready));
   assign h_accept = h_running & s_done_seen & !h_abandon;
@@ -146,7 +150,7 @@ module rdc_zone_counter (
       h_busy <= 1'b0;
       h_running <= 1'b0;
       h_done <= 1'b0;
-    end else if (h_start & !h_busy & h_refclk_ready) begin
+    end else if (h_start & !h_busy) begin
       h_busy <= 1'b1;
       h_done <= 1'b0;
     end else if (h_accept) begin
diff --git a/tb/rdc_tb.sv b/tb/rdc_tb.sv
index fd3ef2e..ec8d379 100644
--- a/tb/rdc_tb.sv
+++ b/tb/rdc_tb.sv
@@ -514,6 +514,7 @@ module rdc_tb;
   // AHB-Lite master
   logic [15:0] beat_address [16];
   logic [31:0] beat_wdata [16];
+  bit          beat_write [16];
   logic [31:0] beat_rdata [16];
   int          beat_response [16];
   int          beat_waits [16];
@@ -523,14 +524,14 @@ module rdc_tb;
   int          release_with_address = 0;
   int          bus_beats = 1;
   bit          bus_singles = 1'b0;
-  bit          bus_write = 1'b0;
   logic [2:0]  bus_size = 3'd2;
   bit          bus_busy = 1'b0;
 
   // Every transfer runs in this one process so that its code is compiled once.
   // Beats are pipelined: the next address is driven during the current data phase,
   // and an ERROR cancels the rest of a burst in its first cycle. With bus_singles set the
-  // beats go out as back-to-back single transfers, which may repeat one address.
+  // beats go out as back-to-back single transfers, which may repeat one address and may mix
+  // reads and writes.
   initial begin : bus_engine
     int  beat;
     int  waits;
@@ -549,7 +550,7 @@ module rdc_tb;
       ahb_hsel = 1'b1;
       ahb_haddr = beat_address[0];
       ahb_htrans = 2'b10;
-      ahb_hwrite = bus_write;
+      ahb_hwrite = beat_write[0];
       ahb_hsize = bus_size;
       ahb_hburst = (bus_beats == 1 || bus_singles) ? 3'b000 : (bus_beats == 4 ? 3'b011 : 3'b001);
       if (release_with_address == 1)
@@ -574,9 +575,10 @@ module rdc_tb;
         if (beat == 0)
           address_taken = 1'b1;
         @(negedge hclk);
-        ahb_hwdata = bus_write ? beat_wdata[beat] : 32'h0;
+        ahb_hwdata = beat_write[beat] ? beat_wdata[beat] : 32'h0;
         if (beat + 1 < bus_beats) begin
           ahb_haddr = beat_address[beat + 1];
+          ahb_hwrite = beat_write[beat + 1];
           ahb_htrans = bus_singles ? 2'b10 : 2'b11;
         end else begin
           ahb_htrans = 2'b00;
@@ -633,13 +635,24 @@ module rdc_tb;
   end
 
   task automatic ahb_transfer(input int beats, input bit write, input logic [2:0] size);
+    for (int beat = 0; beat < beats; beat++)
+      beat_write[beat] = write;
     bus_beats = beats;
-    bus_write = write;
     bus_size = size;
     bus_busy = 1'b1;
     wait (!bus_busy);
   endtask
 
+  // back-to-back single words, with beat_address, beat_write and beat_wdata set by the caller
+  task automatic ahb_sequence(input int beats);
+    bus_singles = 1'b1;
+    bus_beats = beats;
+    bus_size = 3'd2;
+    bus_busy = 1'b1;
+    wait (!bus_busy);
+    bus_singles = 1'b0;
+  endtask
+
   // model bookkeeping for completed writes
   function automatic void note_write(input logic [15:0] address, input logic [31:0] data);
     if (address == REG_CTRL)
@@ -1787,6 +1800,130 @@ module rdc_tb;
           $sformatf("zone window %0d took %0.1f ns, expected %0.1f ns plus synchronization (a start while BUSY must be ignored)", window, duration, effective * 20.0));
   endtask
 
+  // zone start against a refclk reset
+  // Measure with window 2, let refclk_rst_n fall, and offset ns later read BRIDGE_STATUS, start,
+  // read ZONE_CTRL and read BRIDGE_STATUS back to back. The write must either get ERROR or start
+  // a measurement that the reset then abandons, with no ZONE_DONE.
+  task automatic zone_start_at_refclk_reset(input int offset, output bit accepted);
+    logic [31:0] count;
+    logic [31:0] data;
+    logic [31:0] ctrl_after;
+    int measured;
+    int response;
+    int waits;
+    realtime duration;
+    realtime fall;
+    real expected;
+    bit seen;
+    string what;
+    string problems;
+
+    zone_measure(2, 1'b0, measured, duration);
+    expected = 2 * 20.0 / sclk_period;
+    check(measured >= expected - 2.0 && measured <= expected + 2.0 && duration >= 40.0,
+          $sformatf("zone measurement before the refclk reset at offset %0d ns: expected %0.2f within 2 in at least 40 ns, got %0d in %0.1f ns",
+                    offset, expected, measured, duration));
+    read_reg(REG_ZONE_COUNT, count);
+    write_reg(REG_IRQ_STATUS, 32'h4);
+
+    // Each offset also moves the fall 1 ns along the refclk period, so the sweep meets the
+    // reset synchronizer at every phase. The half nanosecond keeps the fall and the first
+    // address off every clock edge.
+    @(posedge refclk);
+    #((offset % 20) + 0.5);
+    refclk_rst_n = 1'b0;
+    fall = $realtime;
+    #(1.0 * offset);
+
+    beat_address[0] = REG_BRIDGE_STATUS;
+    beat_write[0] = 1'b0;
+    beat_address[1] = REG_ZONE_CTRL;
+    beat_write[1] = 1'b1;
+    beat_wdata[1] = 32'h1;
+    beat_address[2] = REG_ZONE_CTRL;
+    beat_write[2] = 1'b0;
+    beat_address[3] = REG_BRIDGE_STATUS;
+    beat_write[3] = 1'b0;
+    ahb_sequence(4);
+    accepted = beat_response[1] == OKAY;
+    ctrl_after = accepted ? 32'h0 : 32'h2;
+    what = $sformatf("zone start %0d ns after the refclk reset fell (BRIDGE_STATUS %08h, write at %0.1f ns got %s)",
+                     offset, beat_rdata[0], beat_time[1] - fall, response_name(beat_response[1]));
+
+    // One verdict per offset keeps the failure limit from hiding later offsets.
+    problems = "";
+    if (beat_response[0] != OKAY || beat_rdata[0][1:0] != 2'b10)
+      problems = {problems, $sformatf(", BRIDGE_STATUS %s %08h (SCLK_READY 1, LOCKED 0 expected)",
+                                      response_name(beat_response[0]), beat_rdata[0])};
+    if (beat_rdata[0][2] !== 1'b1 && accepted)
+      problems = {problems, ", start OKAY after REFCLK_READY read 0"};
+    if (accepted && beat_waits[1] != 0)
+      problems = {problems, $sformatf(", start OKAY after %0d wait states", beat_waits[1])};
+    if (accepted && (beat_response[2] != OKAY || beat_rdata[2] !== 32'h1))
+      problems = {problems, $sformatf(", ZONE_CTRL right after the OKAY start %s %08h (BUSY 1, DONE 0 expected)",
+                                      response_name(beat_response[2]), beat_rdata[2])};
+    if (accepted && (beat_response[3] != OKAY || beat_rdata[3][1:0] != 2'b10))
+      problems = {problems, $sformatf(", second BRIDGE_STATUS %s %08h", response_name(beat_response[3]), beat_rdata[3])};
+
+    // during the reset
+    seen = 1'b0;
+    for (int poll = 0; poll < 40 && !seen; poll++) begin
+      read_reg(REG_BRIDGE_STATUS, data);
+      seen = data[2] == 1'b0;
+    end
+    if (!seen)
+      problems = {problems, ", REFCLK_READY did not fall"};
+    ahb_single(REG_ZONE_CTRL, 1'b0, 32'h0, 3'd2, data, response, waits);
+    if (response != OKAY || data !== ctrl_after)
+      problems = {problems, $sformatf(", ZONE_CTRL during the reset %s %08h (%08h expected)", response_name(response), data, ctrl_after)};
+    if (!accepted) begin
+      ahb_single(REG_ZONE_COUNT, 1'b0, 32'h0, 3'd2, data, response, waits);
+      if (response != OKAY || data !== count)
+        problems = {problems, $sformatf(", ZONE_COUNT after the refused start %s %08h (%08h expected)", response_name(response), data, count)};
+    end
+
+    // after the release, with time for a window of 2 to end
+    @(negedge refclk);
+    refclk_rst_n = 1'b1;
+    wait_bridge_ready($sformatf("after the refclk reset at offset %0d ns", offset), 1'b0);
+    hclk_wait(60);
+    ahb_single(REG_ZONE_CTRL, 1'b0, 32'h0, 3'd2, data, response, waits);
+    if (response != OKAY || data !== ctrl_after)
+      problems = {problems, $sformatf(", ZONE_CTRL after the release %s %08h (%08h expected)", response_name(response), data, ctrl_after)};
+    ahb_single(REG_IRQ_STATUS, 1'b0, 32'h0, 3'd2, data, response, waits);
+    if (response != OKAY || data[2] !== 1'b0)
+      problems = {problems, $sformatf(", IRQ_STATUS %s %08h (ZONE_DONE 0 expected)", response_name(response), data)};
+
+    check(problems == "", {what, problems});
+  endtask
+
+  // 0 to 16 hclk cycles in 1 ns steps
+  task automatic zone_refclk_reset_sweep();
+    bit accepted;
+    int refused_count;
+    int accepted_count;
+    string outcomes;
+
+    refused_count = 0;
+    accepted_count = 0;
+    outcomes = "";
+    for (int offset = 0; offset <= 64; offset++) begin
+      zone_start_at_refclk_reset(offset, accepted);
+      if (accepted)
+        accepted_count++;
+      else
+        refused_count++;
+      outcomes = {outcomes, accepted ? "A" : "E"};
+    end
+    $display("zone: start against a refclk reset at %0d offsets: %0d ERROR, %0d accepted (by offset from 0 ns: %s)",
+             refused_count + accepted_count, refused_count, accepted_count, outcomes);
+    check(refused_count > 0 && accepted_count > 0, "bench: the refclk reset sweep did not reach both ERROR and an accepted start");
+
+    check_zone(2, 1'b0);
+    expect_hclk_reg(REG_IRQ_STATUS, 32'h4, 32'h4, "ZONE_DONE after the refclk reset sweep");
+    write_reg(REG_IRQ_STATUS, 32'h4);
+  endtask
+
   task automatic test_zone();
     minimum_checks = 40;
     write_reg(REG_IRQ_ENABLE, 32'h4);
@@ -1823,6 +1960,8 @@ module rdc_tb;
     expect_hclk_reg(REG_ZONE_WINDOW, 32'h8002, 32'hFFFF_FFFF, "ZONE_WINDOW across a refclk reset");
     expect_hclk_reg(REG_IRQ_STATUS, 32'h0, 32'h4, "no ZONE_DONE from the abandoned long window");
     expect_irq(1'b0, "irq after the abandoned long window");
+
+    zone_refclk_reset_sweep();
   endtask
 
   // registers, errors, memories and bursts
