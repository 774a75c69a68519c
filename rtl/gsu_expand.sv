// Element address expander

module gsu_expand #(
  parameter int ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         r0_valid,
  input  logic [63:0]  r0_desc,
  input  logic [255:0] r0_index,
  input  logic [255:0] r0_data,
  output logic         r0_ready,

  output logic         r1_valid,
  output logic         r1_op,
  output logic         r1_bad,
  output logic [15:0]  r1_tag,
  output logic [7:0]   r1_lane_en,
  output logic [207:0] r1_row,
  output logic [47:0]  r1_col,
  output logic [23:0]  r1_set,
  output logic [255:0] r1_data,
  input  logic         r1_ready
);

  localparam int SETS = ENTRIES / 4;

  logic         stage_clk;
  logic [33:0]  address [8];
  logic [7:0]   fold [8];
  logic [207:0] row;
  logic [47:0]  col;
  logic [23:0]  set;

  // Reject table sizes the set index cannot hold
  initial begin
    assert (ENTRIES >= 16 && ENTRIES <= 32 && ENTRIES % 4 == 0);
  end

  assign r0_ready = !r1_valid || r1_ready;

  // Split each element address into row and column, and hash the row to its set
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      address[lane] = r0_desc[33:0] + {r0_index[32*lane +: 32], 2'b00};
      row[26*lane +: 26] = address[lane][33:8];
      col[6*lane +: 6] = address[lane][7:2];
      fold[lane] = address[lane][15:8] ^ address[lane][23:16] ^ address[lane][31:24] ^ {6'd0, address[lane][33:32]};
      set[3*lane +: 3] = 3'(fold[lane] % 8'(SETS));
    end
  end

  // Hold a beat until R2 takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else if (r0_ready) begin
      r1_valid <= r0_valid;
    end
  end

  // Gate the stage register, open during reset
  // The gate opens on a beat in R0 and r0_ready selects at the flops, because it comes
  // from R2's row grouping, too late for a gate's enable.
  gsu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(r0_valid || rst),
    .test_enable(scan_en),
    .gclk(stage_clk)
  );

  // Check the descriptor and register the beat
  always_ff @(posedge stage_clk) begin
    if (r0_ready || rst) begin
      r1_op <= r0_desc[34];
      r1_bad <= (|r0_desc[47:43]) || (|r0_desc[1:0]);
      r1_tag <= r0_desc[63:48];
      r1_lane_en <= r0_desc[42:35];
      r1_row <= row;
      r1_col <= col;
      r1_set <= set;
      r1_data <= r0_data;
    end
  end

endmodule
