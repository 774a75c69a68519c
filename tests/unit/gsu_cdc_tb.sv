// Register port and handshake unit test

`timescale 1ns / 1ps

module gsu_cdc_tb;

  localparam real CLK_HIGH = 0.471;
  localparam real CLK_LOW = 0.472;
  localparam real REG_HALF = 2.0;
  localparam real CLK_PERIOD = 0.943;
  localparam real REG_PERIOD = 4.0;
  localparam int RST_CYCLES = 32;
  localparam int REG_RST_CYCLES = 8;
  localparam logic [31:0] ID_VALUE = 32'h4753_5501;
  localparam logic [31:0] CTRL_RESET = 32'h0000_1001;
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] CONFIG_ADDR = 16'h000C;
  localparam logic [15:0] BEATS_ADDR = 16'h0010;
  localparam logic [15:0] TAG_ERRORS_ADDR = 16'h0038;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        port_rst;
  logic        logic_rst;
  logic        reg_port_rst;
  logic        reg_logic_rst;

  logic        reg_req_valid = 1'b0;
  logic        reg_req_write = 1'b0;
  logic [15:0] reg_req_addr = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_ack_valid;
  logic [31:0] reg_ack_rdata;
  logic        reg_ack_error;

  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic        enable;
  logic [7:0]  idle_limit;
  logic        flush;
  logic        ev_beat = 1'b0;
  logic        ev_bad_desc = 1'b0;
  logic        ev_tag_error = 1'b0;

  int          failures = 0;
  int          flush_count = 0;
  int          ack_count = 0;
  int          reg_low_edges = 0;
  logic        ack_last = 1'b0;
  bit          monitoring = 1'b0;
  realtime     rst_fall_time;
  realtime     rst_rise_time;
  int          answered_error = 0;
  int          answered_good = 0;
  int          answered_none = 0;
  int          took_effect = 0;
  realtime     answer_time;
  realtime     request_time;
  realtime     clk_answer_time;
  int          edges_after_rise = 0;
  realtime     take_time = -1.0;
  int          take_edge = 0;
  int          edge_error [1:6];
  int          edge_good [1:6];
  int          edge_effect [1:6];

  // Run clk at 0.943 ns and reg_clk at 4.0 ns
  initial begin
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(REG_HALF) reg_clk = ~reg_clk;
    end
  end

  gsu_reset_sync u_clk_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .port_rst(port_rst),
    .logic_rst(logic_rst)
  );

  gsu_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .scan_mode(1'b0),
    .port_rst(reg_port_rst),
    .logic_rst(reg_logic_rst)
  );

  gsu_cdc dut (
    .reg_clk(reg_clk),
    .reg_rst(reg_logic_rst),
    .reg_port_rst(reg_port_rst),
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata),
    .reg_ack_valid(reg_ack_valid),
    .reg_ack_rdata(reg_ack_rdata),
    .reg_ack_error(reg_ack_error),
    .clk(clk),
    .rst(logic_rst),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error)
  );

  gsu_regs #(.ENTRIES(32)) u_regs (
    .clk(clk),
    .rst(logic_rst),
    .ev_beat(ev_beat),
    .ev_group(1'b0),
    .ev_bad_desc(ev_bad_desc),
    .ev_open(1'b0),
    .close_on_full(1'b0),
    .ev_close_idle(1'b0),
    .ev_close_pressure(1'b0),
    .ev_close_hazard(1'b0),
    .ev_close_flush(1'b0),
    .ev_stall(1'b0),
    .ev_response(1'b0),
    .ev_tag_error(ev_tag_error),
    .enable(enable),
    .idle_limit(idle_limit),
    .flush(flush),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error)
  );

  // Note when the clk side sends its acknowledge toggle
  always @(posedge clk) begin
    if (dut.answer_pending && !dut.clk_clear) begin
      clk_answer_time = $realtime;
    end
  end

  // Count reg_clk edges from the last rise of rst_n, edge n being the n-th rising edge after it (interface
  // specification, section Resets), and note the edge that takes each access: the first rising edge that sees
  // reg_req_valid high with the port free. take_edge is 0 for an access taken before rst_n rose.
  always @(posedge rst_n) begin
    edges_after_rise = 0;
  end

  always @(posedge reg_clk) begin
    edges_after_rise++;
    if (dut.take) begin
      take_time = $realtime;
      take_edge = (rst_n && rst_rise_time <= $realtime) ? edges_after_rise : 0;
    end
  end

  // Count flush strobes
  always @(posedge clk) begin
    if (flush && !logic_rst) begin
      flush_count++;
    end
  end

  // Check the acknowledge from the first reset on: one cycle wide, and never once reg_rst_n has been low for three edges
  always @(posedge reg_clk) begin
    if (monitoring && reg_ack_valid) begin
      ack_count++;
      if (reg_low_edges >= 3) begin
        $display("UNIT FAIL acknowledge during reg_clk reset at %0t", $realtime);
        failures++;
      end
    end
    if (!reg_rst_n) begin
      reg_low_edges++;
    end else begin
      reg_low_edges = 0;
    end
  end

  always @(posedge reg_clk) begin
    if (monitoring && reg_ack_valid && ack_last) begin
      $display("UNIT FAIL acknowledge longer than one cycle at %0t", $realtime);
      failures++;
    end
    ack_last = reg_ack_valid;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("UNIT FAIL %s at %0t", message, $realtime);
      failures++;
    end
  endtask

  // Present a request 1 ns after the next reg_clk edge and wait for its acknowledge; give up when reg_rst_n falls
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output bit aborted);
    @(posedge reg_clk);
    #1.0;
    access_now(write, addr, wdata, rdata, error, aborted);
  endtask

  // Present a request at once and wait for its acknowledge; the edge that takes it is in take_edge after return
  task automatic access_now(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit aborted);
    int cycles;
    aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    cycles = 0;
    request_time = $realtime;
    clk_answer_time = -1.0;
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr = addr;
    reg_req_wdata = wdata;
    forever begin
      @(posedge reg_clk);
      cycles++;
      if (reg_ack_valid) begin
        rdata = reg_ack_rdata;
        error = reg_ack_error;
        answer_time = $realtime;
        if (clk_answer_time >= 0.0 && !error) begin
          check(answer_time - clk_answer_time >= 6.0 * REG_PERIOD, "acknowledge without the three-cycle wait");
        end
        break;
      end
      if (!reg_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (cycles > 200) begin
        $display("UNIT FAIL no acknowledge for %h at %0t", addr, $realtime);
        failures++;
        break;
      end
    end
    #1.0;
    reg_req_valid = 1'b0;
    if (!aborted) begin
      check(take_time >= request_time, $sformatf("access to %h at %0t: no reg_clk edge took it", addr, request_time));
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string message);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    access(1'b0, addr, '0, rdata, error, aborted);
    check(!error && !aborted && rdata == value, $sformatf("%s: read %h gave %h error %b, expected %h", message, addr, rdata, error, value));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input logic expected_error, input string message);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    access(1'b1, addr, value, rdata, error, aborted);
    check(!aborted && error == expected_error && rdata == '0, $sformatf("%s: write %h gave error %b data %h", message, addr, error, rdata));
  endtask

  task automatic expect_error_read(input logic [15:0] addr, input string message);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    access(1'b0, addr, '0, rdata, error, aborted);
    check(!aborted && error && rdata == '0, $sformatf("%s: read %h gave %h error %b", message, addr, rdata, error));
  endtask

  task automatic pulse_events(input int count, input bit beat, input bit tag_error, input bit bad_desc);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #0.1;
      ev_beat = beat;
      ev_tag_error = tag_error;
      ev_bad_desc = bad_desc;
      @(posedge clk);
      #0.1;
      ev_beat = 1'b0;
      ev_tag_error = 1'b0;
      ev_bad_desc = 1'b0;
    end
  endtask

  // Place the reset at an offset from the request, negative offsets putting it first
  task automatic delay_request(input real offset);
    if (offset < 0.0) begin
      #(-offset);
    end
  endtask

  task automatic wait_offset(input real offset);
    if (offset >= 0.0) begin
      @(posedge reg_req_valid);
      #(offset);
    end
  endtask

  task automatic tally(input logic error, input bit aborted);
    if (aborted) begin
      answered_none++;
    end else if (error) begin
      answered_error++;
    end else begin
      answered_good++;
    end
  endtask

  task automatic report_sweep();
    $display("  answered with error %0d, without error %0d, not answered %0d, writes taking effect %0d", answered_error, answered_good, answered_none, took_effect);
    answered_error = 0;
    answered_good = 0;
    answered_none = 0;
    took_effect = 0;
  endtask

  // Judge an answer to an access overlapped by a clk reset
  // An access taken before reg_clk edge 2 after rst_n rises (before the fall, while rst_n is low, or at edge 1)
  // whose clk-side answer did not precede the fall of rst_n must end in error, and an error must come within
  // 3 clk and 4 reg_clk cycles of the later of the request and the reset. From edge 2 on the answer is judged
  // by judge_after_rise.
  task automatic judge_clk_reset_answer(input logic error, input real offset, input string message);
    realtime start;
    start = (rst_fall_time > request_time) ? rst_fall_time : request_time;
    if (take_edge < 2 && (clk_answer_time < 0.0 || rst_fall_time <= clk_answer_time)) begin
      check(error == 1'b1, $sformatf("%s offset %0.2f: access taken at edge %0d after the rise (0: before it) acknowledged without error", message, offset, take_edge));
    end
    if (error) begin
      check(answer_time <= start + 3.0 * CLK_PERIOD + 4.0 * REG_PERIOD, $sformatf("%s offset %0.2f: late error answer", message, offset));
    end
  endtask

  // Judge a CTRL access taken after rst_n rose, by the reg_clk edge that took it (interface specification,
  // section Resets, table Register access around a clk reset): at edge 1 an error with no effect, at edges 2
  // to 4 either answer, a good one with its effect, from edge 5 on a good answer with its effect. A write's
  // effect is one flush strobe and CTRL reading the written value; a good read returns CTRL's reset value.
  // flushes is the count of flush strobes that the write gave, ctrl the value CTRL reads once the port settles.
  task automatic judge_after_rise(input int taken, input logic write, input logic error, input logic [31:0] rdata,
                                  input int flushes, input logic [31:0] written, input logic [31:0] ctrl,
                                  input string message);
    int edge_index;
    edge_index = (taken > 6) ? 6 : taken;
    check(taken >= 1, $sformatf("%s: access taken before rst_n rose", message));
    if (taken == 1) begin
      check(error, $sformatf("%s: access taken at edge 1 acknowledged without error", message));
    end
    if (taken >= 5) begin
      check(!error, $sformatf("%s: access taken at edge %0d acknowledged with error", message, taken));
    end
    if (error) begin
      check(rdata == '0 && flushes == 0 && ctrl == CTRL_RESET, $sformatf("%s: error answer at edge %0d with data %h, %0d flushes, CTRL %h", message, taken, rdata, flushes, ctrl));
    end else if (write) begin
      check(rdata == '0 && flushes == 1 && ctrl == written, $sformatf("%s: good write at edge %0d with %0d flushes, CTRL %h, expected %h", message, taken, flushes, ctrl, written));
    end else begin
      check(rdata == CTRL_RESET && flushes == 0 && ctrl == CTRL_RESET, $sformatf("%s: good read at edge %0d gave %h, CTRL %h", message, taken, rdata, ctrl));
    end
    if (edge_index >= 1) begin
      if (error) begin
        edge_error[edge_index]++;
      end else begin
        edge_good[edge_index]++;
      end
      if (write && flushes > 0) begin
        edge_effect[edge_index]++;
      end
    end
  endtask

  task automatic report_edges(input string what);
    for (int e = 1; e <= 6; e++) begin
      $display("  %s taken at reg_clk edge %0d%s after rst_n rises: with error %0d, without error %0d, writes taking effect %0d",
               what, e, (e == 6) ? " or later" : "", edge_error[e], edge_good[e], edge_effect[e]);
      edge_error[e] = 0;
      edge_good[e] = 0;
      edge_effect[e] = 0;
    end
  endtask

  // Change the toggle phase of the next access
  task automatic shift_phase(input bit odd);
    if (odd) begin
      expect_read(CONFIG_ADDR, 32'h0000_4020, "phase shift");
    end
  endtask

  task automatic hold_clk_reset();
    rst_fall_time = $realtime;
    rst_n = 1'b0;
    #(RST_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
  endtask

  task automatic hold_reg_reset();
    reg_rst_n = 1'b0;
    #(REG_RST_CYCLES * REG_PERIOD);
    reg_rst_n = 1'b1;
  endtask

  // Let both halves settle after a reset
  task automatic settle();
    repeat (12) @(posedge reg_clk);
  endtask

  // Read CTRL 1 ns after the first reg_clk edge after rst_n rises, so that edge 2 takes it (later if the
  // access before it was still in flight), and judge it by the edge that took it
  task automatic first_access_after_clk_reset(input string message);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    wait (rst_fall_time < 1.0e17);
    if (!rst_n) begin
      @(posedge rst_n);
    end
    access(1'b0, CTRL_ADDR, '0, rdata, error, aborted);
    check(!aborted, $sformatf("%s: first read aborted", message));
    judge_after_rise(take_edge, 1'b0, error, rdata, 0, '0, CTRL_RESET, message);
  endtask

  // Write CTRL as rst_n rises, so that reg_clk edge 1 after the rise takes the write
  // Returns the answer and the flush strobes that the write gave up to its acknowledge.
  task automatic write_at_rise(input logic [31:0] wdata, output logic error, output logic [31:0] rdata,
                               output int flushes, output bit placed, output int taken);
    bit aborted;
    int flushes_before;
    placed = 1'b0;
    taken = 0;
    error = 1'b0;
    rdata = '0;
    flushes = 0;
    if (rst_rise_time < 1.0e17) begin
      check(1'b0, "write at the rise: the access before it was still in flight when rst_n rose");
      return;
    end
    @(posedge rst_n);
    flushes_before = flush_count;
    access_now(1'b1, CTRL_ADDR, wdata, rdata, error, aborted);
    check(!aborted, "write at the rise aborted");
    check(take_edge == 1, $sformatf("write at the rise taken at edge %0d", take_edge));
    flushes = flush_count - flushes_before;
    taken = take_edge;
    placed = 1'b1;
  endtask

  // Access in the first reg_clk cycle after reg_rst_n rises: taken once the port leaves reset
  task automatic first_access_after_reg_reset(input string message);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    @(posedge reg_rst_n);
    access(1'b0, CTRL_ADDR, '0, rdata, error, aborted);
    check(!aborted && !error && (rdata == 32'h0000_3301 || rdata == 32'h0000_4400), $sformatf("%s: read gave %h error %b", message, rdata, error));
    expect_read(ID_ADDR, ID_VALUE, message);
  endtask

  // Write CTRL with a flush while rst_n falls at the given offset, then write CTRL again as rst_n rises, which
  // reg_clk edge 1 after the rise takes: that write must end in error and leave CTRL at its reset value
  task automatic clk_reset_write(input real offset, input bit odd);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int flushes;
    int own_flushes;
    int own_edge;
    logic rise_error;
    logic [31:0] rise_rdata;
    int rise_flushes;
    bit rise_placed;
    int rise_edge;
    logic [31:0] ctrl;
    shift_phase(odd);
    rst_fall_time = 1.0e18;
    rst_rise_time = 1.0e18;
    expect_write(CTRL_ADDR, 32'h0000_3301, 1'b0, "clk reset setup");
    flushes = flush_count;
    fork
      begin
        delay_request(offset);
        access(1'b1, CTRL_ADDR, 32'h0000_4402, rdata, error, aborted);
        own_edge = take_edge;
        judge_clk_reset_answer(error, offset, "clk reset write");
        own_flushes = flush_count - flushes;
        write_at_rise(32'h0000_5502, rise_error, rise_rdata, rise_flushes, rise_placed, rise_edge);
      end
      begin
        wait_offset(offset);
        hold_clk_reset();
      end
    join
    check(!aborted, "clk reset write aborted");
    tally(error, aborted);
    if (!error) begin
      check(own_flushes == 1, $sformatf("clk reset offset %0.2f: good write without its effect", offset));
    end
    settle();
    check(own_flushes <= 1 && flush_count - flushes == own_flushes + rise_flushes,
          $sformatf("clk reset offset %0.2f: write replayed", offset));
    took_effect += own_flushes;
    access(1'b0, CTRL_ADDR, '0, ctrl, error, aborted);
    check(!aborted && !error, "clk reset recovery read");
    // The write before the rise was taken before rst_n rose, so the reset clears whatever it did, and CTRL
    // holds its reset value unless the write at the rise took effect
    check(own_edge == 0, $sformatf("clk reset offset %0.2f: write taken at edge %0d after the rise", offset, own_edge));
    if (rise_placed) begin
      judge_after_rise(rise_edge, 1'b1, rise_error, rise_rdata, rise_flushes, 32'h0000_5500, ctrl,
                       $sformatf("clk reset offset %0.2f, write at the rise", offset));
    end else begin
      check(ctrl == CTRL_RESET, $sformatf("clk reset offset %0.2f: CTRL reads %h after the reset", offset, ctrl));
    end
  endtask

  // Read CTRL while rst_n falls at the given offset
  task automatic clk_reset_read(input real offset, input bit odd);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    shift_phase(odd);
    rst_fall_time = 1.0e18;
    rst_rise_time = 1.0e18;
    expect_write(CTRL_ADDR, 32'h0000_3301, 1'b0, "clk reset setup");
    fork
      begin
        delay_request(offset);
        access(1'b0, CTRL_ADDR, '0, rdata, error, aborted);
        judge_clk_reset_answer(error, offset, "clk reset read");
        first_access_after_clk_reset("clk reset read");
      end
      begin
        wait_offset(offset);
        hold_clk_reset();
      end
    join
    check(!aborted, "clk reset read aborted");
    tally(error, aborted);
    check((error && rdata == '0) || (!error && rdata == 32'h0000_3301), $sformatf("clk reset offset %0.2f: read gave %h error %b", offset, rdata, error));
    settle();
    expect_read(CTRL_ADDR, CTRL_RESET, "clk reset read recovery");
  endtask

  // Write CTRL with a flush while reg_rst_n falls at the given offset
  task automatic reg_reset_write(input real offset, input bit odd);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int flushes;
    int acks;
    shift_phase(odd);
    rst_fall_time = 1.0e18;
    rst_rise_time = 1.0e18;
    expect_write(CTRL_ADDR, 32'h0000_3301, 1'b0, "reg reset setup");
    flushes = flush_count;
    fork
      begin
        delay_request(offset);
        access(1'b1, CTRL_ADDR, 32'h0000_4402, rdata, error, aborted);
      end
      begin
        wait_offset(offset);
        fork
          hold_reg_reset();
          first_access_after_reg_reset("reg reset first access");
        join
      end
    join
    if (!aborted) begin
      check(!error, $sformatf("reg reset offset %0.2f: write finished with error", offset));
    end
    tally(error, aborted);
    settle();
    acks = ack_count;
    check(flush_count - flushes <= 1, $sformatf("reg reset offset %0.2f: write replayed", offset));
    took_effect += flush_count - flushes;
    expect_read(CTRL_ADDR, (flush_count - flushes == 1) ? 32'h0000_4400 : 32'h0000_3301, "reg reset recovery");
    check(ack_count - acks == 1, "reg reset recovery: stray acknowledge");
  endtask

  // Write CTRL while both resets fall at the given offset
  task automatic both_reset_write(input real offset, input bit odd);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int flushes;
    shift_phase(odd);
    rst_fall_time = 1.0e18;
    rst_rise_time = 1.0e18;
    expect_write(CTRL_ADDR, 32'h0000_3301, 1'b0, "both resets setup");
    flushes = flush_count;
    fork
      begin
        delay_request(offset);
        access(1'b1, CTRL_ADDR, 32'h0000_4402, rdata, error, aborted);
      end
      begin
        wait_offset(offset);
        fork
          hold_clk_reset();
          hold_reg_reset();
        join
      end
    join
    tally(error, aborted);
    if (!aborted) begin
      judge_clk_reset_answer(error, offset, "both resets");
    end
    if (!rst_n || !reg_rst_n) begin
      wait (rst_n && reg_rst_n);
    end
    settle();
    check(flush_count - flushes <= 1, $sformatf("both resets offset %0.2f: write replayed", offset));
    took_effect += flush_count - flushes;
    expect_read(CTRL_ADDR, (!aborted && !error && take_edge >= 2) ? 32'h0000_4400 : CTRL_RESET, "both resets recovery");
    expect_read(ID_ADDR, ID_VALUE, "both resets recovery");
  endtask

  // Hold rst_n low from phase ns after a reg_clk edge, and access CTRL so that reg_clk edge target_edge after
  // the rise takes it; judge the answer by the edge that took it
  task automatic clk_release_access(input real phase, input int target_edge, input logic write);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int flushes_before;
    int flushes;
    int taken;
    logic [31:0] ctrl;
    logic read_error;
    bit read_aborted;
    rst_fall_time = 1.0e18;
    rst_rise_time = 1.0e18;
    expect_write(CTRL_ADDR, 32'h0000_3301, 1'b0, "clk release setup");
    @(posedge reg_clk);
    #(phase);
    fork
      hold_clk_reset();
      begin
        @(posedge rst_n);
        if (target_edge > 1) begin
          repeat (target_edge - 1) @(posedge reg_clk);
          #1.0;
        end
        flushes_before = flush_count;
        access_now(write, CTRL_ADDR, write ? 32'h0000_5502 : '0, rdata, error, aborted);
      end
    join
    check(!aborted, "clk release access aborted");
    taken = take_edge;
    check(taken == target_edge, $sformatf("clk release phase %0.2f: access for edge %0d taken at edge %0d", phase, target_edge, taken));
    settle();
    flushes = flush_count - flushes_before;
    access(1'b0, CTRL_ADDR, '0, ctrl, read_error, read_aborted);
    check(!read_error && !read_aborted, $sformatf("clk release phase %0.2f: CTRL read after the access failed", phase));
    judge_after_rise(taken, write, error, rdata, flushes, 32'h0000_5500, ctrl,
                     $sformatf("clk release phase %0.2f, %s for edge %0d", phase, write ? "write" : "read", target_edge));
  endtask

  initial begin
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int offsets;

    // Hold both resets at their minimum lengths
    $display("reset: rst_n %0d clk cycles, reg_rst_n %0d reg_clk cycles", RST_CYCLES, REG_RST_CYCLES);
    fork
      hold_clk_reset();
      hold_reg_reset();
    join
    monitoring = 1'b1;
    settle();

    // Read and write through the handshake
    $display("registers: reads and writes");
    expect_read(ID_ADDR, ID_VALUE, "ID");
    expect_write(ID_ADDR, 32'h1234_5678, 1'b1, "ID write");
    expect_read(CTRL_ADDR, CTRL_RESET, "CTRL reset value");
    check(enable && idle_limit == 8'd16, "CTRL outputs after reset");
    expect_write(CTRL_ADDR, 32'h0000_2200, 1'b0, "CTRL write");
    check(!enable && idle_limit == 8'h22, "CTRL outputs after write");
    expect_read(CTRL_ADDR, 32'h0000_2200, "CTRL read back");
    expect_read(CONFIG_ADDR, 32'h0000_4020, "CONFIG");
    expect_write(CONFIG_ADDR, 32'h0, 1'b1, "CONFIG write");
    expect_write(BEATS_ADDR, 32'h0, 1'b1, "counter write");
    expect_error_read(16'h0040, "unmapped");
    expect_error_read(16'h0006, "misaligned");

    // Count events and keep sticky status bits
    $display("registers: counters and status");
    pulse_events(5, 1'b1, 1'b0, 1'b0);
    pulse_events(3, 1'b0, 1'b1, 1'b0);
    pulse_events(1, 1'b0, 1'b0, 1'b1);
    expect_read(BEATS_ADDR, 32'd5, "beat counter");
    expect_read(TAG_ERRORS_ADDR, 32'd3, "tag error counter");
    expect_read(STATUS_ADDR, 32'h3, "STATUS set");
    expect_write(STATUS_ADDR, 32'h1, 1'b0, "STATUS clear");
    expect_read(STATUS_ADDR, 32'h2, "STATUS after clear");

    // Raise the flush strobe once
    offsets = flush_count;
    expect_write(CTRL_ADDR, 32'h0000_2203, 1'b0, "flush write");
    check(flush_count - offsets == 1, "one flush strobe");
    expect_read(CTRL_ADDR, 32'h0000_2201, "CTRL after flush");

    // Sweep rst_n over every cycle of a write and of a read
    $display("clk reset alone: sweeping a write");
    for (int step = -16; step * 0.7 < 40.0; step++) begin
      clk_reset_write(step * 0.7, 1'b0);
      clk_reset_write(step * 0.7, 1'b1);
    end
    report_sweep();
    report_edges("CTRL write at the rise");
    $display("clk reset alone: sweeping a read");
    for (int step = -16; step * 0.9 < 40.0; step++) begin
      clk_reset_read(step * 0.9, 1'b0);
      clk_reset_read(step * 0.9, 1'b1);
    end
    report_sweep();
    report_edges("CTRL read after the first edge");

    // Sweep the rise of rst_n over a reg_clk cycle, with an access taken at each of edges 1 to 6 after it
    $display("clk reset release: an access taken at each reg_clk edge after the rise");
    for (int step = 0; step < 40; step++) begin
      for (int target_edge = 1; target_edge <= 6; target_edge++) begin
        clk_release_access(step * 0.1, target_edge, 1'b1);
        clk_release_access(step * 0.1 + 0.05, target_edge, 1'b0);
      end
    end
    report_edges("CTRL access");

    // Sweep reg_rst_n over a write
    $display("reg_clk reset alone: sweeping a write");
    for (int step = -16; step * 0.7 < 40.0; step++) begin
      reg_reset_write(step * 0.7, 1'b0);
      reg_reset_write(step * 0.7, 1'b1);
    end
    report_sweep();

    // Sweep both resets over a write
    $display("both resets: sweeping a write");
    for (int step = -16; step * 1.1 < 40.0; step++) begin
      both_reset_write(step * 1.1, 1'b0);
      both_reset_write(step * 1.1, 1'b1);
    end
    report_sweep();

    // Check that the port still works
    expect_write(CTRL_ADDR, 32'h0000_5501, 1'b0, "final write");
    expect_read(CTRL_ADDR, 32'h0000_5501, "final read");
    access(1'b0, ID_ADDR, '0, rdata, error, aborted);
    check(rdata == ID_VALUE && !error, "final ID");

    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d checks", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
