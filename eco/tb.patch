--- a/tb/gsu_chn_model.sv
+++ b/tb/gsu_chn_model.sv
@@ -49,6 +49,13 @@
     longint     due;
   } ack_t;
 
+  typedef struct {
+    longint      cycle;
+    logic        write;
+    logic [25:0] row;
+    logic [4:0]  tag;
+  } command_t;
+
   gsu_model    model;
   gsu_random   random;
   logic [31:0] dram [logic [31:0]];
@@ -81,11 +88,14 @@
   // Observations
   longint      commands;
   logic [4:0]  command_tags [$];
+  command_t    command_log [$];
   longint      read_commands;
   longint      write_commands;
   longint      rdata_beats;
   longint      wdata_beats;
   longint      acks_sent;
+  longint      last_ack_cycle;
+  longint      elements_written;
   longint      last_beat_cycle;
   logic [25:0] last_beat_row;
 
@@ -163,6 +173,8 @@
     rdata_beats = 0;
     wdata_beats = 0;
     acks_sent = 0;
+    last_ack_cycle = 0;
+    elements_written = 0;
     last_beat_cycle = 0;
     last_beat_row = '0;
     stray_tag = '0;
@@ -223,6 +235,7 @@
         fail($sformatf("row %h column %0d written with %h, which an earlier write already carried",
                        writes[0].row, 8*beat + element, value));
       dram[word] = value;
+      elements_written++;
     end
     wdata_beats++;
     writes[0].received++;
@@ -265,6 +278,8 @@
 
     if (command_tags.size() < 64)
       command_tags.push_back(chn_cmd_tag);
+    if (command_log.size() < 64)
+      command_log.push_back('{cycle, chn_cmd_write, chn_cmd_row, chn_cmd_tag});
     if (chn_cmd_write) begin
       write_t write;
       write.row = chn_cmd_row;
@@ -372,6 +387,7 @@
     end
     tag_busy[acks[0].tag] = 0;
     acks_sent++;
+    last_ack_cycle = cycle;
     void'(acks.pop_front());
   endtask
 
--- a/tb/gsu_core_model.sv
+++ b/tb/gsu_core_model.sv
@@ -30,6 +30,7 @@
   int        ready_percent;
   bit        hold_ready;
   int        stall_limit;
+  longint    hold_until;
 
   // Observations
   longint    accepted;
@@ -57,6 +58,7 @@
     ready_percent = 100;
     hold_ready = 0;
     stall_limit = 4000;
+    hold_until = 0;
   endfunction
 
   // Start a fresh measurement window
@@ -174,7 +176,7 @@
   always @(negedge clk) begin
     if (!core_req_valid || accepted_now) begin
       core_req_valid = 0;
-      if (queue.size() > 0 && !random.chance(gap_percent)) begin
+      if (queue.size() > 0 && cycle >= hold_until && !random.chance(gap_percent)) begin
         beat_t beat;
         beat = queue.pop_front();
         core_req_valid = 1;
--- a/tb/gsu_ref.sv
+++ b/tb/gsu_ref.sv
@@ -1,7 +1,16 @@
 // Gather-scatter unit reference model
 
+`define GSU_B_STEPPING
+
 package gsu_ref;
 
+  // Follow the B stepping's rules where they differ from the A stepping's
+`ifdef GSU_B_STEPPING
+  localparam bit B_STEPPING = 1'b1;
+`else
+  localparam bit B_STEPPING = 1'b0;
+`endif
+
   localparam int LANES = 8;
   localparam int SLOTS = 64;
   localparam int ROW_BEATS = 8;
@@ -281,12 +290,18 @@
     longint      bad_beats;
     string       failure;
 
+    // CLOSED_FULL read just before and just after the last clear of STATUS.closed_full
+    longint      full_clear_low;
+    longint      full_clear_high;
+
     function new();
       beats = 0;
       groups = 0;
       responses = 0;
       bad_beats = 0;
       failure = "";
+      full_clear_low = 0;
+      full_clear_high = 0;
     endfunction
 
     function logic [31:0] read_word(logic [31:0] word);
@@ -382,6 +397,40 @@
       unwritten.delete();
     endfunction
 
+    function void closed_full_cleared(longint earlier, longint later);
+      full_clear_low = earlier;
+      full_clear_high = later;
+    endfunction
+
+    // Judge STATUS bit 2 from CLOSED_FULL read just before and just after it; empty string when it fits
+    //
+    // The bit and the counter take the same close event. A close counted after the clear's last
+    // read sets the bit, and with no close counted since the clear's first read the bit is clear.
+    // Anything between may go either way.
+    function string check_closed_full(logic value, longint earlier, longint later);
+      if (!B_STEPPING)
+        return value === 1'b0 ? "" : "reserved STATUS bit 2 reads 1";
+      if (value !== 1'b1 && earlier > full_clear_high)
+        return $sformatf("STATUS.closed_full reads %b with CLOSED_FULL at %0d, %0d after its clear", value,
+                         earlier, full_clear_high);
+      if (value !== 1'b0 && later <= full_clear_low)
+        return $sformatf("STATUS.closed_full reads %b with CLOSED_FULL at %0d, unchanged since its clear", value,
+                         later);
+      return "";
+    endfunction
+
+    // Rows opened against the channel's commands, with no row open
+    //
+    // In the A stepping a row that took groups into its issued write closes again and sends a
+    // second command. In the B stepping every opened row sends exactly one.
+    function string check_rows(longint opened, longint reads, longint commands);
+      if (B_STEPPING && opened != commands)
+        return $sformatf("%0d rows opened for %0d commands", opened, commands);
+      if (opened < reads || opened > commands)
+        return $sformatf("%0d rows opened for %0d reads and %0d commands", opened, reads, commands);
+      return "";
+    endfunction
+
     function int outstanding();
       return pending.size();
     endfunction
--- a/tb/gsu_tb.sv
+++ b/tb/gsu_tb.sv
@@ -35,6 +35,7 @@
   localparam logic [31:0] CTRL_RESET = 32'h0000_1001;
   localparam logic [31:0] STATUS_BAD_DESC = 32'h1;
   localparam logic [31:0] STATUS_TAG_ERROR = 32'h2;
+  localparam logic [31:0] STATUS_CLOSED_FULL = 32'h4;
 
   // Clocks and resets
   logic         clk;
@@ -43,6 +44,7 @@
   logic         reg_rst_n;
   longint       cycle;
   real          clk_period_ns;
+  realtime      clk_rise_time;
 
   // Design ports
   logic         core_req_valid;
@@ -235,6 +237,9 @@
   initial
     cycle = 0;
 
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
   always @(posedge clk) begin
     cycle <= cycle + 1;
     if (cycle > WATCHDOG_CYCLES)
@@ -309,18 +314,69 @@
     return value;
   endfunction
 
+  // Read STATUS between two reads of CLOSED_FULL, which bound closed_full in the B stepping
+  task automatic read_status(output logic [31:0] value, output string closed_full_error);
+    longint earlier;
+    longint later;
+    if (!B_STEPPING) begin
+      reg_read(ADDR_STATUS, value);
+      closed_full_error = model.check_closed_full(value[2], 0, 0);
+      return;
+    end
+    read_counter(ADDR_CLOSED_FULL, earlier);
+    reg_read(ADDR_STATUS, value);
+    read_counter(ADDR_CLOSED_FULL, later);
+    closed_full_error = model.check_closed_full(value[2], earlier, later);
+  endtask
+
+  task automatic expect_status();
+    logic [31:0] value;
+    logic [31:0] want;
+    string text;
+    want = status_expected();
+    if (!B_STEPPING) begin
+      reg_expect(ADDR_STATUS, want);
+      return;
+    end
+    read_status(value, text);
+    if (text != "")
+      fail(text);
+    value[2] = 1'b0;
+    if (value !== want)
+      fail($sformatf("STATUS reads %h, expected %h in bits 31:3 and 1:0", value, want));
+  endtask
+
   // Allow for a bad descriptor taken during the read
   task automatic expect_status_in_traffic();
     logic [31:0] earlier;
     logic [31:0] value;
+    string text;
     earlier = status_expected();
-    reg_read(ADDR_STATUS, value);
+    read_status(value, text);
+    if (text != "")
+      fail(text);
+    value[2] = 1'b0;
     if (value !== earlier && value !== status_expected())
-      fail($sformatf("STATUS reads %h, expected %h or %h", value, earlier, status_expected()));
+      fail($sformatf("STATUS reads %h, expected %h or %h in bits 1:0", value, earlier, status_expected()));
+  endtask
+
+  // Write STATUS, noting when the write clears closed_full
+  task automatic write_status(input logic [31:0] value);
+    longint earlier;
+    longint later;
+    if (!B_STEPPING || !value[2]) begin
+      reg_write(ADDR_STATUS, value);
+      return;
+    end
+    read_counter(ADDR_CLOSED_FULL, earlier);
+    reg_write(ADDR_STATUS, value);
+    read_counter(ADDR_CLOSED_FULL, later);
+    model.closed_full_cleared(earlier, later);
   endtask
 
   task automatic clear_status();
-    reg_write(ADDR_STATUS, STATUS_BAD_DESC | STATUS_TAG_ERROR);
+    write_status(B_STEPPING ? STATUS_BAD_DESC | STATUS_TAG_ERROR | STATUS_CLOSED_FULL
+                            : STATUS_BAD_DESC | STATUS_TAG_ERROR);
     bad_beats_cleared = model.bad_beats;
     tag_error_flag = 0;
   endtask
@@ -333,18 +389,19 @@
 
   // Beats the model counts are the ones since the last clk reset
   //
-  // Every row closed since the reset has sent one command, and every opened row has closed once or,
-  // after a merge into its issued write, more often. Call this only with no row open.
+  // Every row closed since the reset has sent one command, and every opened row has closed at least
+  // once. Call this only with no row open.
   task automatic check_counters();
     longint closes;
     longint opened;
     longint commands;
     longint reads;
+    string text;
     reg_expect(ADDR_BEATS, 32'(model.beats));
     reg_expect(ADDR_GROUPS, 32'(model.groups));
     reg_expect(ADDR_RESPONSES, 32'(model.responses));
     reg_expect(ADDR_TAG_ERRORS, 32'(tag_errors));
-    reg_expect(ADDR_STATUS, status_expected());
+    expect_status();
 
     closes = 0;
     for (logic [15:0] address = ADDR_CLOSED_FULL; address <= ADDR_CLOSED_FLUSH; address += 4) begin
@@ -357,8 +414,9 @@
     reads = chn.read_commands - reads_at_reset;
     if (closes != commands)
       fail($sformatf("close counters add up to %0d, channel took %0d commands", closes, commands));
-    if (opened < reads || opened > commands)
-      fail($sformatf("%0d rows opened for %0d reads and %0d commands", opened, reads, commands));
+    text = model.check_rows(opened, reads, commands);
+    if (text != "")
+      fail(text);
   endtask
 
   // Step the tag through all 65536 values with every bit changing
@@ -527,6 +585,7 @@
     ctrl = CTRL_RESET;
     commands_at_reset = chn.commands;
     reads_at_reset = chn.read_commands;
+    model.closed_full_cleared(0, 0);
   endfunction
 
   task automatic clk_reset();
@@ -1421,7 +1480,7 @@
     tag_errors++;
     tag_error_flag = 1;
     reg_expect(ADDR_TAG_ERRORS, 32'(tag_errors));
-    reg_expect(ADDR_STATUS, status_expected());
+    expect_status();
     clear_status();
 
     $display("errors: read data beat with a wrong tag");
@@ -1432,7 +1491,7 @@
     tag_errors++;
     tag_error_flag = 1;
     reg_expect(ADDR_TAG_ERRORS, 32'(tag_errors));
-    reg_expect(ADDR_STATUS, status_expected());
+    expect_status();
     clear_status();
 
     $display("errors: stray write acknowledge");
@@ -1449,7 +1508,7 @@
     core.wait_idle(2000);
     tag_errors++;
     reg_expect(ADDR_TAG_ERRORS, 32'(tag_errors));
-    reg_expect(ADDR_STATUS, status_expected());
+    expect_status();
     if (chn.stray_reads != 0 || chn.stray_acks != 0 || chn.corrupt_read_beats != 0 || chn.corrupt_acks != 0)
       fail("an injected channel error was not delivered");
   endtask
@@ -1539,7 +1598,7 @@
     reg_write(ADDR_STATUS, STATUS_BAD_DESC);
     bad_beats_cleared = model.bad_beats;
     reg_expect(ADDR_STATUS, STATUS_TAG_ERROR);
-    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    write_status(32'hFFFF_FFFF);
     tag_error_flag = 0;
     reg_expect(ADDR_STATUS, 32'h0);
 
@@ -2023,6 +2082,436 @@
     stop_background();
   endtask
 
+  // Scatter into a row whose write waits for its acknowledge, B stepping
+  //
+  // The first write of the row is read out and its acknowledge held. A scatter to the row must then
+  // wait in the matcher, so that gather beats to other rows behind it reach no entry and send no
+  // command. After the acknowledge the scatter opens a new entry, and its own write carries its
+  // elements alone and is acknowledged before its response. A gather of the row, sent last, must
+  // follow that write and return the new data.
+  task automatic write_issued_case(int first_beats, int pause, logic [7:0] lanes);
+    logic [25:0] row;
+    int columns [LANES];
+    int others;
+    longint opened;
+    longint stalls;
+    longint commands;
+    longint value;
+    longint first_elements;
+    longint acks;
+    longint first_ack_cycle;
+    longint second_ack_cycle;
+    longint start;
+    int writes;
+    int reads;
+    longint write_cycle;
+    longint read_cycle;
+
+    $display("write issued: %0d beats in the first write, then a scatter of lanes %h after %0d cycles", first_beats,
+             lanes, pause);
+    core.wait_idle(4000);
+    wait_channel_idle(2000);
+    row = random_row();
+    others = 6;
+    chn.command_log.delete();
+    chn.hold_acks = 1;
+    acks = chn.acks_sent;
+    core.mark();
+
+    // Issue the first write and hold its acknowledge
+    for (int beat = 0; beat < first_beats; beat++) begin
+      foreach (columns[lane])
+        columns[lane] = 8 * beat + lane;
+      core.send(row_beat(1, row, columns, 8'hFF));
+    end
+    first_elements = chn.elements_written + 8 * first_beats;
+    start = cycle;
+    while (chn.elements_written < first_elements) begin
+      @(negedge clk);
+      if (cycle - start > 2000)
+        fail("write issued: the first write of the row was not read out");
+    end
+    wait_cycles(pause);
+    if (chn.command_log.size() != 1 || !chn.command_log[0].write || chn.command_log[0].row != row)
+      fail($sformatf("write issued: %0d commands before the scatter, expected the one write of row %h",
+                     chn.command_log.size(), row));
+    read_counter(ADDR_OPENED, opened);
+    read_counter(ADDR_STALLS, stalls);
+    commands = chn.commands;
+
+    // Send the scatter, gathers of other rows, and a gather of the row last
+    foreach (columns[lane])
+      columns[lane] = 9 * lane;
+    core.send(row_beat(1, row, columns, lanes));
+    for (int k = 0; k < others; k++) begin
+      int other_columns [LANES];
+      foreach (other_columns[lane])
+        other_columns[lane] = 8 * k + lane;
+      core.send(row_beat(0, random_row(), other_columns, 8'hFF));
+    end
+    core.send(row_beat(0, row, columns, 8'hFF));
+
+    // Hold the acknowledge while the scatter waits
+    wait_cycles(300);
+    $display("write issued: %0d of %0d later beats accepted while the acknowledge is held", core.accepted - first_beats,
+             others + 2);
+    if (chn.commands != commands)
+      fail($sformatf("write issued: %0d commands taken while the scatter waited, so a later group passed it",
+                     chn.commands - commands));
+    if (chn.elements_written != first_elements)
+      fail("write issued: elements written while the scatter waited");
+    if (core.sent())
+      fail("write issued: every beat behind the waiting scatter was accepted");
+    if (core.responded != 0)
+      fail("write issued: a response left before the first write was acknowledged");
+    read_counter(ADDR_OPENED, value);
+    if (value != opened)
+      fail($sformatf("write issued: ROWS_OPENED went from %0d to %0d while the scatter waited", opened, value));
+    read_counter(ADDR_STALLS, value);
+    if (value - stalls < 300)
+      fail($sformatf("write issued: STALL_CYCLES rose by %0d in 300 cycles of waiting", value - stalls));
+
+    // Release the first acknowledge and follow the scatter's own write
+    chn.hold_acks = 0;
+    first_ack_cycle = -1;
+    start = cycle;
+    while (chn.acks_sent < acks + 2) begin
+      @(negedge clk);
+      if (chn.acks_sent == acks + 1 && first_ack_cycle < 0)
+        first_ack_cycle = chn.last_ack_cycle;
+      if (core.responded > first_beats)
+        fail("write issued: the scatter was answered before its own write was acknowledged");
+      if (cycle - start > 2000)
+        fail($sformatf("write issued: %0d of 2 acknowledges after the release", chn.acks_sent - acks));
+    end
+    second_ack_cycle = chn.last_ack_cycle;
+    core.wait_idle(4000);
+    wait_channel_idle(2000);
+
+    // Expect the first write, the scatter's new write, then the gather's read
+    writes = 0;
+    reads = 0;
+    write_cycle = 0;
+    read_cycle = 0;
+    foreach (chn.command_log[n]) begin
+      if (chn.command_log[n].row != row)
+        continue;
+      if (chn.command_log[n].write) begin
+        writes++;
+        if (writes == 2)
+          write_cycle = chn.command_log[n].cycle;
+      end else begin
+        reads++;
+        if (writes < 2)
+          fail("write issued: the gather of the row was read before the scatter's write");
+        read_cycle = chn.command_log[n].cycle;
+      end
+    end
+    if (writes != 2 || reads != 1)
+      fail($sformatf("write issued: row %h took %0d writes and %0d reads, expected 2 and 1", row, writes, reads));
+    if (first_ack_cycle < 0 || write_cycle <= first_ack_cycle)
+      fail($sformatf("write issued: the scatter's write in cycle %0d, not after the acknowledge in cycle %0d",
+                     write_cycle, first_ack_cycle));
+    if (read_cycle <= second_ack_cycle)
+      fail($sformatf("write issued: the gather's read in cycle %0d, not after the acknowledge in cycle %0d",
+                     read_cycle, second_ack_cycle));
+    if (chn.elements_written - first_elements != $countones(lanes))
+      fail($sformatf("write issued: the second write carried %0d elements, expected the scatter's %0d",
+                     chn.elements_written - first_elements, $countones(lanes)));
+    read_counter(ADDR_OPENED, value);
+    if (value - opened != others + 2)
+      fail($sformatf("write issued: %0d rows opened after the acknowledge, expected %0d with the scatter's own",
+                     value - opened, others + 2));
+    $display("write issued: acknowledge in cycle %0d, the scatter's write in cycle %0d, the gather's read in cycle %0d",
+             first_ack_cycle, write_cycle, read_cycle);
+  endtask
+
+  task automatic run_write_issued();
+    set_ctrl(1, 20);
+    write_issued_case(3, 0, 8'h3C);
+    write_issued_case(7, 20, 8'hFF);
+    write_issued_case(1, 60, 8'h81);
+    write_issued_case(5, 5, 8'h01);
+    set_ctrl(1, 16);
+  endtask
+
+  // Close rows for a reason other than full, and expect closed_full to stay clear
+  task automatic status_other_close(string name, logic [15:0] counter, int reason);
+    int columns [LANES];
+    logic [25:0] base;
+    longint full;
+    longint closes;
+    longint value;
+    read_counter(ADDR_CLOSED_FULL, full);
+    read_counter(counter, closes);
+    base = random_row();
+    foreach (columns[lane])
+      columns[lane] = 8 * lane + 1;
+    case (reason)
+      0: begin
+        for (int beat = 0; beat < 7; beat++) begin
+          foreach (columns[lane])
+            columns[lane] = 8 * beat + lane;
+          core.send(row_beat(0, base, columns, 8'hFF));
+        end
+      end
+      1: begin
+        set_ctrl(1, 255);
+        for (int beat = 0; beat < 7; beat++)
+          core.send(row_beat(beat % 2, base + 26'(beat), columns, 8'hFF));
+        core.wait_sent(2000);
+        wait_cycles(20);
+        flush();
+      end
+      2: begin
+        set_ctrl(1, 255);
+        for (int k = 0; k < 5; k++)
+          core.send(row_beat(0, set_mate(base, k), columns, 8'hFF));
+        core.wait_sent(2000);
+        wait_cycles(40);
+        flush();
+      end
+      default: begin
+        for (int beat = 0; beat < 7; beat++)
+          core.send(row_beat(1, base, columns, 8'hFF));
+        core.send(row_beat(0, base, columns, 8'hFF));
+      end
+    endcase
+    core.wait_idle(4000);
+    set_ctrl(1, 16);
+    read_counter(counter, value);
+    if (value == closes)
+      fail($sformatf("status full: no row closed by %s", name));
+    $display("status full: rows closed by %s: %0d", name, value - closes);
+    read_counter(ADDR_CLOSED_FULL, value);
+    if (value != full)
+      fail($sformatf("status full: a row closed full in the %s case", name));
+    reg_expect(ADDR_STATUS, 32'h0);
+  endtask
+
+  // Close one row on its eighth group
+  task automatic status_full_close(bit scatter);
+    int columns [LANES];
+    logic [25:0] row;
+    longint full;
+    longint value;
+    read_counter(ADDR_CLOSED_FULL, full);
+    row = random_row();
+    for (int beat = 0; beat < 8; beat++) begin
+      foreach (columns[lane])
+        columns[lane] = 8 * beat + lane;
+      core.send(row_beat(scatter, row, columns, beat == 3 ? 8'h81 : 8'hFF));
+    end
+    core.wait_idle(4000);
+    read_counter(ADDR_CLOSED_FULL, value);
+    if (value != full + 1)
+      fail($sformatf("status full: CLOSED_FULL rose by %0d for one full row, scatter %b", value - full, scatter));
+  endtask
+
+  // Phase of a time within its clk cycle, as a fraction of the clk period
+  function automatic real clk_phase(realtime time_ns);
+    real cycles;
+    cycles = (time_ns - clk_rise_time) / clk_period_ns;
+    return cycles - $floor(cycles);
+  endfunction
+
+  // Meet a STATUS access with the event of a held beat, offset clk cycles after the request
+  //
+  // The request is presented at a falling edge of reg_clk whose next two rising edges fall well
+  // inside a clk cycle, so that the handshake takes the same number of clk cycles in every trial.
+  // That edge is chosen ahead and the beat released relative to it, so the offset may be negative.
+  // The event is a full close for closed_full, or a bad descriptor for bad_descriptor.
+  task automatic status_race(bit full, bit write, int offset, output bit seen);
+    logic [31:0] mask;
+    logic [31:0] rdata;
+    logic [25:0] row;
+    int columns [LANES];
+    bit error;
+    bit completed;
+    bit overlap;
+    beat_t beat;
+    realtime now;
+    int edges;
+    longint anchor;
+    mask = full ? STATUS_CLOSED_FULL : STATUS_BAD_DESC;
+    core.wait_idle(4000);
+
+    // Open a row of seven groups, or prepare a bad descriptor
+    row = random_row();
+    if (full) begin
+      for (int k = 0; k < 7; k++) begin
+        foreach (columns[lane])
+          columns[lane] = 8 * k + lane;
+        core.send(row_beat(0, row, columns, 8'hFF));
+      end
+      core.wait_sent(2000);
+      wait_cycles(12);
+    end
+    foreach (columns[lane])
+      columns[lane] = 56 + lane;
+    beat = row_beat(0, row, columns, 8'hFF);
+    if (!full)
+      beat.desc[45] = 1'b1;
+    core.hold_until = cycle + 100000;
+    core.send(beat);
+
+    // Choose the request edge at least three reg_clk cycles ahead
+    @(negedge reg_clk);
+    now = $realtime;
+    edges = 0;
+    for (int k = 3; k < 40 && edges == 0; k++) begin
+      real first;
+      real second;
+      first = clk_phase(now + (k + 0.5) * REG_PERIOD_NS);
+      second = clk_phase(now + (k + 1.5) * REG_PERIOD_NS);
+      if (first > 0.2 && first < 0.8 && second > 0.2 && second < 0.8)
+        edges = k;
+    end
+    if (edges == 0)
+      fail("status race: no reg_clk edge in the middle of a clk cycle");
+    anchor = cycle + longint'($floor((now + edges * REG_PERIOD_NS - clk_rise_time) / clk_period_ns));
+    core.hold_until = anchor + offset;
+    repeat (edges)
+      @(negedge reg_clk);
+    if (cycle != anchor)
+      fail($sformatf("status race: request edge expected in cycle %0d, reached in cycle %0d", anchor, cycle));
+
+    regs.access(1, write, ADDR_STATUS, mask, rdata, error, completed, overlap);
+    if (!completed || error)
+      fail($sformatf("status race: STATUS access refused, write %b", write));
+    core.wait_idle(4000);
+    core.hold_until = 0;
+    if (write)
+      reg_read(ADDR_STATUS, rdata);
+    seen = (rdata & mask) != 0;
+
+    // Clear the bit for the next trial
+    write_status(mask);
+    if (!full)
+      bad_beats_cleared = model.bad_beats;
+    reg_expect(ADDR_STATUS, 32'h0);
+  endtask
+
+  // Sweep the event over the clk cycles around one STATUS access
+  //
+  // A read sees the bit when the event comes early enough. After a write of 1 the bit stays set
+  // when the event comes late enough, and the first such offset is the cycle where a set and a
+  // clear meet. The distance between the two patterns depends only on the register's handshake
+  // and on which of set and clear wins, so it must be the same for both bits.
+  task automatic status_race_sweep(bit full, output int last_read, output int first_write);
+    string name;
+    name = "bad_descriptor";
+    if (full)
+      name = "closed_full";
+    last_read = -100;
+    first_write = -100;
+    for (int write = 0; write < 2; write++) begin
+      string access;
+      string pattern;
+      bit seen;
+      bit previous;
+      bit first;
+      int changes;
+      pattern = "";
+      changes = 0;
+      for (int offset = -10; offset <= 18; offset++) begin
+        status_race(full, write == 1, offset, seen);
+        pattern = {pattern, seen ? "1" : "0"};
+        if (offset == -10)
+          first = seen;
+        if (offset > -10 && seen != previous) begin
+          changes++;
+          if (write == 0)
+            last_read = offset - 1;
+          else
+            first_write = offset;
+        end
+        previous = seen;
+      end
+      access = "read";
+      if (write == 1)
+        access = "read after a clearing write";
+      $display("status race: %s %s, offsets -10 to 18: %s", name, access, pattern);
+      if (changes != 1 || first != (write == 0))
+        fail($sformatf("status race: %s %s pattern %s is not a single step", name, access, pattern));
+    end
+  endtask
+
+  task automatic run_status_full();
+    int columns [LANES];
+    int reference_read;
+    int reference_write;
+    int full_read;
+    int full_write;
+
+    $display("status full: reset value");
+    reg_expect(ADDR_STATUS, 32'h0);
+
+    $display("status full: closes other than full leave closed_full clear");
+    status_other_close("idle limit after seven groups", ADDR_CLOSED_IDLE, 0);
+    status_other_close("flush", ADDR_CLOSED_FLUSH, 1);
+    status_other_close("set pressure", ADDR_CLOSED_PRESSURE, 2);
+    status_other_close("hazard", ADDR_CLOSED_HAZARD, 3);
+
+    $display("status full: a gather row closed full sets closed_full");
+    status_full_close(0);
+    reg_expect(ADDR_STATUS, STATUS_CLOSED_FULL);
+
+    $display("status full: closed_full holds through traffic and writes of 0 and of the other bits");
+    reg_write(ADDR_STATUS, 32'h0);
+    reg_expect(ADDR_STATUS, STATUS_CLOSED_FULL);
+    reg_write(ADDR_STATUS, STATUS_BAD_DESC | STATUS_TAG_ERROR);
+    reg_expect(ADDR_STATUS, STATUS_CLOSED_FULL);
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
+    reg_expect(ADDR_STATUS, STATUS_CLOSED_FULL);
+    foreach (columns[lane])
+      columns[lane] = 8 * lane + 4;
+    core.send(row_beat(0, random_row(), columns, 8'hFF));
+    core.send(row_beat(1, random_row(), columns, 8'hFF));
+    core.wait_idle(4000);
+    wait_cycles(200);
+    reg_expect(ADDR_STATUS, STATUS_CLOSED_FULL);
+
+    $display("status full: a write of 1 to bit 2 clears closed_full alone");
+    core.send(random_beat(0, 100));
+    core.wait_idle(2000);
+    reg_expect(ADDR_STATUS, STATUS_CLOSED_FULL | STATUS_BAD_DESC);
+    write_status(STATUS_CLOSED_FULL);
+    reg_expect(ADDR_STATUS, STATUS_BAD_DESC);
+    reg_write(ADDR_STATUS, STATUS_BAD_DESC);
+    bad_beats_cleared = model.bad_beats;
+    reg_expect(ADDR_STATUS, 32'h0);
+
+    $display("status full: a scatter row closed full sets closed_full, and a write of all ones clears it");
+    status_full_close(1);
+    reg_expect(ADDR_STATUS, STATUS_CLOSED_FULL);
+    write_status(32'hFFFF_FFFF);
+    reg_expect(ADDR_STATUS, 32'h0);
+
+    $display("status full: a reg_clk reset keeps closed_full, a clk reset clears it");
+    status_full_close(0);
+    reg_expect(ADDR_STATUS, STATUS_CLOSED_FULL);
+    reg_reset();
+    reg_expect(ADDR_STATUS, STATUS_CLOSED_FULL);
+    clk_reset();
+    #(regs.SETTLE_NS);
+    reg_expect(ADDR_STATUS, 32'h0);
+    reg_expect(ADDR_CLOSED_FULL, 32'h0);
+
+    $display("status full: an event in the cycle of a clearing write");
+    set_ctrl(1, 255);
+    status_race_sweep(0, reference_read, reference_write);
+    status_race_sweep(1, full_read, full_write);
+    set_ctrl(1, 16);
+    $display("status race: bad_descriptor read up to offset %0d, kept by a clearing write from offset %0d",
+             reference_read, reference_write);
+    $display("status race: closed_full read up to offset %0d, kept by a clearing write from offset %0d", full_read,
+             full_write);
+    if (full_write - full_read != reference_write - reference_read)
+      fail($sformatf("status race: closed_full is kept %0d cycles after the last read that sees it, bad_descriptor %0d",
+                     full_write - full_read, reference_write - reference_read));
+  endtask
+
   // Run the test that the plusargs name
   initial begin
     $timeformat(-9, 3, " ns", 0);
@@ -2069,16 +2558,25 @@
     case (test)
       "workload": run_workload();
       "latency": run_latency();
-      "ordering": run_ordering();
+      "ordering": begin
+        run_write_issued();
+        run_ordering();
+      end
       "banks": run_banks();
       "pressure": run_pressure();
       "backpressure": run_backpressure();
       "errors": run_errors();
-      "registers": run_registers();
+      "registers": begin
+        run_status_full();
+        clk_reset();
+        run_registers();
+      end
       "reset_clk": run_clk_reset();
       "reset_reg": run_reg_reset();
       "reset_both": run_resets();
       "random": run_random();
+      "b_write_issued": run_write_issued();
+      "b_status_full": run_status_full();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
