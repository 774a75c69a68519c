// Request ingress skid buffer

module gsu_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         enable,

  input  logic         core_req_valid,
  output logic         core_req_ready,
  input  logic [63:0]  core_req_desc,
  input  logic [255:0] core_req_index,
  input  logic [255:0] core_req_data,

  output logic         r0_valid,
  output logic [63:0]  r0_desc,
  output logic [255:0] r0_index,
  output logic [255:0] r0_data,
  input  logic         r0_ready
);

  logic         accept;
  logic         head_free;
  logic         skid_load;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [63:0]  skid_desc;
  logic [255:0] skid_index;
  logic [255:0] skid_data;
  logic         head_clk;
  logic         skid_clk;

  // Steer the incoming beat
  // The head register feeds R1. A beat goes to the skid register when the head is busy,
  // or when the head takes the older skid beat in the same cycle.
  assign accept = core_req_valid && core_req_ready;
  assign head_free = !r0_valid || r0_ready;
  assign skid_load = accept && (skid_valid || !head_free);
  assign skid_valid_next = skid_load || (skid_valid && !head_free);

  // Track occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        r0_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Offer a free entry only when enabled and out of reset
  always_ff @(posedge clk) begin
    if (port_rst) begin
      core_req_ready <= 1'b0;
    end else begin
      core_req_ready <= enable && !skid_valid_next;
    end
  end

  // Gate the wide registers, open during reset
  // The gates open on a waiting beat and head_free selects at the flops, because r0_ready
  // comes from R2's row grouping, too late for a gate's enable. A skid load while the head
  // drains leaves skid_valid low, so that register needs no hold.
  gsu_clock_gate u_head_gate (
    .clk(clk),
    .enable(skid_valid || accept || rst),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  gsu_clock_gate u_skid_gate (
    .clk(clk),
    .enable((accept && r0_valid) || rst),
    .test_enable(scan_en),
    .gclk(skid_clk)
  );

  // Load the head from the skid register first to keep order
  always_ff @(posedge head_clk) begin
    if (head_free || rst) begin
      if (skid_valid) begin
        r0_desc <= skid_desc;
        r0_index <= skid_index;
        r0_data <= skid_data;
      end else begin
        r0_desc <= core_req_desc;
        r0_index <= core_req_index;
        r0_data <= core_req_data;
      end
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_desc <= core_req_desc;
    skid_index <= core_req_index;
    skid_data <= core_req_data;
  end

endmodule
