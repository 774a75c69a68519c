// Four-state reset bench

`timescale 1ns/100fs

module gsu_reset_x_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real REG_CLK_PERIOD = 4.0;
  localparam int RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 128;
  localparam int REG_RUN_CYCLES = 32;

  // Control outputs: bits 0 to 3 on clk, 4 and 5 on reg_clk
  localparam int OUTPUTS = 6;
  localparam logic [OUTPUTS-1:0] ON_REG_CLK = 6'b110000;
  localparam logic [OUTPUTS-1:0] LOW_IN_RESET = 6'b011111;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // Ports
  wire          core_req_ready;
  wire          core_rsp_valid;
  wire  [15:0]  core_rsp_tag;
  wire          core_rsp_write;
  wire          core_rsp_error;
  wire  [255:0] core_rsp_data;
  wire          chn_cmd_valid;
  wire          chn_cmd_write;
  wire  [25:0]  chn_cmd_row;
  wire  [4:0]   chn_cmd_tag;
  wire          chn_wdata_valid;
  wire  [255:0] chn_wdata;
  wire  [7:0]   chn_wdata_mask;
  wire  [4:0]   chn_wdata_tag;
  wire          reg_ack_valid;
  wire  [31:0]  reg_ack_rdata;
  wire          reg_ack_error;
  wire  [23:0]  scan_out;

  // Hold every input at its idle value: valids low, readies high, data zero, scan off
  gsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_req_valid(1'b0),
    .core_req_ready(core_req_ready),
    .core_req_desc(64'd0),
    .core_req_index(256'd0),
    .core_req_data(256'd0),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_ready(1'b1),
    .core_rsp_tag(core_rsp_tag),
    .core_rsp_write(core_rsp_write),
    .core_rsp_error(core_rsp_error),
    .core_rsp_data(core_rsp_data),
    .chn_cmd_valid(chn_cmd_valid),
    .chn_cmd_ready(1'b1),
    .chn_cmd_write(chn_cmd_write),
    .chn_cmd_row(chn_cmd_row),
    .chn_cmd_tag(chn_cmd_tag),
    .chn_wdata_valid(chn_wdata_valid),
    .chn_wdata_ready(1'b1),
    .chn_wdata(chn_wdata),
    .chn_wdata_mask(chn_wdata_mask),
    .chn_wdata_tag(chn_wdata_tag),
    .chn_wack_valid(1'b0),
    .chn_wack_tag(5'd0),
    .chn_rdata_valid(1'b0),
    .chn_rdata_tag(5'd0),
    .chn_rdata(256'd0),
    .reg_req_valid(1'b0),
    .reg_req_write(1'b0),
    .reg_req_addr(16'd0),
    .reg_req_wdata(32'd0),
    .reg_ack_valid(reg_ack_valid),
    .reg_ack_rdata(reg_ack_rdata),
    .reg_ack_error(reg_ack_error),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  wire [OUTPUTS-1:0] control = {reg_ack_error, reg_ack_valid, chn_wdata_valid, chn_cmd_valid, core_rsp_valid,
                                core_req_ready};

  function automatic string output_name(int index);
    case (index)
      0: return "core_req_ready";
      1: return "core_rsp_valid";
      2: return "chn_cmd_valid";
      3: return "chn_wdata_valid";
      4: return "reg_ack_valid";
      default: return "reg_ack_error";
    endcase
  endfunction

  int start_checked [OUTPUTS];
  int start_unknown [OUTPUTS];
  int low_checked [OUTPUTS];
  int low_failed [OUTPUTS];
  int known_checked [OUTPUTS];
  int known_failed [OUTPUTS];

  // Check the outputs of one domain after its rising edge number rise
  // Edges count from the reset's fall at 0 ns, so edge reset_cycles + n is edge n after the release.
  task automatic judge(input bit reg_domain, input int rise, input int reset_cycles);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (ON_REG_CLK[index] == reg_domain) begin
        if (rise < 3) begin
          start_checked[index]++;
          start_unknown[index] += (control[index] !== 1'b0 && control[index] !== 1'b1);
        end
        if (LOW_IN_RESET[index] && rise >= 3 && rise < reset_cycles + 4) begin
          low_checked[index]++;
          if (control[index] !== 1'b0) begin
            low_failed[index]++;
            if (low_failed[index] <= 3) begin
              $display("reset: FAIL %s is %b at edge %0d, in reset it must be low", output_name(index),
                       control[index], rise);
            end
          end
        end
        if (rise >= reset_cycles + 4) begin
          known_checked[index]++;
          if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
            known_failed[index]++;
            if (known_failed[index] <= 3) begin
              $display("reset: FAIL %s is %b at edge %0d after reset", output_name(index), control[index],
                       rise - reset_cycles);
            end
          end
        end
      end
    end
  endtask

  int clk_edges = 0;
  int reg_edges = 0;

  // Sample between rising edges and release each reset after its minimum length
  always @(negedge clk) begin
    clk_edges++;
    judge(1'b0, clk_edges, RESET_CYCLES);
    if (clk_edges == RESET_CYCLES) begin
      rst_n = 1'b1;
      $display("reset: rst_n released at %.3f ns after %0d clk cycles", $realtime, RESET_CYCLES);
    end
  end

  always @(negedge reg_clk) begin
    reg_edges++;
    judge(1'b1, reg_edges, REG_RESET_CYCLES);
    if (reg_edges == REG_RESET_CYCLES) begin
      reg_rst_n = 1'b1;
      $display("reset: reg_rst_n released at %.3f ns after %0d reg_clk cycles", $realtime, REG_RESET_CYCLES);
    end
  end

  // Report each output once both domains have run past their resets
  initial begin
    int failed;
    int unknown_data;
    string low_text;

    $display("reset: both resets low from 0 ns, every flop and macro word starts unknown");
    wait (clk_edges >= RESET_CYCLES + RUN_CYCLES && reg_edges >= REG_RESET_CYCLES + REG_RUN_CYCLES);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ((LOW_IN_RESET[index] && low_checked[index] == 0) || known_checked[index] == 0) begin
        $display("reset: FAIL %s was never sampled", output_name(index));
        failed++;
      end else begin
        low_text = "not required";
        if (LOW_IN_RESET[index]) begin
          low_text = $sformatf("%0d of %0d", low_checked[index] - low_failed[index], low_checked[index]);
        end
        $display("reset: %-16s unknown before edge 3 %0d of %0d, low in reset %s, known after reset %0d of %0d, now %b, %s",
                 output_name(index), start_unknown[index], start_checked[index], low_text,
                 known_checked[index] - known_failed[index], known_checked[index], control[index],
                 low_failed[index] + known_failed[index] > 0 ? "FAIL" : "PASS");
        failed += low_failed[index] + known_failed[index] > 0;
      end
    end

    // Count unknown data bits, which are allowed while their valid is low
    unknown_data = 0;
    foreach (core_rsp_data[bit_index]) begin
      unknown_data += (core_rsp_data[bit_index] !== 1'b0 && core_rsp_data[bit_index] !== 1'b1);
    end
    $display("reset: core_rsp_data has %0d unknown bits with core_rsp_valid %b", unknown_data, core_rsp_valid);
    unknown_data = 0;
    foreach (chn_wdata[bit_index]) begin
      unknown_data += (chn_wdata[bit_index] !== 1'b0 && chn_wdata[bit_index] !== 1'b1);
    end
    $display("reset: chn_wdata has %0d unknown bits with chn_wdata_valid %b", unknown_data, chn_wdata_valid);

    if (failed == 0) begin
      $display("RESET PASS %0d outputs", OUTPUTS);
    end else begin
      $display("RESET FAIL %0d of %0d outputs", failed, OUTPUTS);
    end
    $finish;
  end

endmodule
