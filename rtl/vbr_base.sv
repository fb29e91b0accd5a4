// ============================================================================
// vbr_base.sv  Base table and draw select for both lanes
// ============================================================================

module vbr_base #(
  parameter int BASE_DEPTH = vbr_pkg::BASE_DEPTH
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        bist_active,

  input  logic        pair_valid,
  input  logic [19:0] run0_number,
  input  logic [19:0] run1_number,
  input  logic [6:0]  config_draw_count,

  input  logic        base_write,
  input  logic [5:0]  base_index,
  input  logic [19:0] base_write_data,
  output logic [19:0] base_read_data,

  output logic        lane0_in_draws,
  output logic        lane1_in_draws,
  output logic [5:0]  lane0_draw,
  output logic [19:0] lane0_base,
  output logic [5:0]  lane1_draw,
  output logic [19:0] lane1_base
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic select_valid;
  logic wake;

  assign wake = pair_valid | select_valid | base_write | bist_active | rst;

  vbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (wake),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Base table
  // ==========================================================================

  logic [19:0] base_table [BASE_DEPTH];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < BASE_DEPTH; i++) begin
      if (base_write && base_index == 6'(i)) begin
        base_table[i] <= base_write_data;
      end
    end
  end

  // register read
  logic [BASE_DEPTH-1:0] read_select;
  logic [BASE_DEPTH-1:0] read_column [20];

  always_comb begin
    for (int i = 0; i < BASE_DEPTH; i++) begin
      read_select[i] = base_index == 6'(i);
      for (int b = 0; b < 20; b++) begin
        read_column[b][i] = base_table[i][b];
      end
    end
    for (int b = 0; b < 20; b++) begin
      base_read_data[b] = |(read_select & read_column[b]);
    end
  end

  // ==========================================================================
  // P0 compare
  // ==========================================================================

  logic [19:0]           number      [2];
  logic [BASE_DEPTH-1:0] in_use;
  logic [BASE_DEPTH:0]   at_or_above [2];
  logic [BASE_DEPTH-1:0] select      [2];

  assign number[0] = run0_number;
  assign number[1] = run1_number;

  // draws in use
  always_comb begin
    for (int i = 0; i < BASE_DEPTH; i++) begin
      in_use[i] = 7'(i) < config_draw_count;
    end
  end

  // Compare by nibbles and merge them as a flat sum of products, so that the
  // wide fanout of the number is followed by few levels of logic.
  function automatic logic at_or_above_base(input logic [19:0] value, input logic [19:0] entry);
    logic [4:0] above;
    logic [4:1] equal;
    above[0] = value[3:0] >= entry[3:0];
    for (int g = 1; g < 5; g++) begin
      above[g] = value[4*g +: 4] > entry[4*g +: 4];
      equal[g] = value[4*g +: 4] == entry[4*g +: 4];
    end
    return above[4]
         | (equal[4] & above[3])
         | (equal[4] & equal[3] & above[2])
         | (equal[4] & equal[3] & equal[2] & above[1])
         | (equal[4] & equal[3] & equal[2] & equal[1] & above[0]);
  endfunction

  // Bases ascend, so the last entry at or below the number is the only one
  // whose successor is above it.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < BASE_DEPTH; i++) begin
        at_or_above[lane][i] = in_use[i] && at_or_above_base(number[lane], base_table[i]);
      end
      at_or_above[lane][BASE_DEPTH] = 1'b0;
      select[lane] = at_or_above[lane][BASE_DEPTH-1:0] & ~at_or_above[lane][BASE_DEPTH:1];
    end
  end

  // ==========================================================================
  // P1 select registers
  // ==========================================================================

  logic [BASE_DEPTH-1:0] select_q   [2];
  logic [1:0]            in_draws_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= pair_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pair_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        select_q[lane]   <= select[lane];
        in_draws_q[lane] <= at_or_above[lane][0];
      end
    end
  end

  assign lane0_in_draws = in_draws_q[0];
  assign lane1_in_draws = in_draws_q[1];

  // ==========================================================================
  // P1 encode and base mux
  // ==========================================================================

  // Each output bit is one wide OR of the selected column, which keeps the
  // tree balanced.
  logic [5:0]            draw        [2];
  logic [19:0]           draw_base   [2];
  logic [BASE_DEPTH-1:0] index_column [6];

  always_comb begin
    for (int i = 0; i < BASE_DEPTH; i++) begin
      for (int b = 0; b < 6; b++) begin
        index_column[b][i] = 1'((i >> b) & 1);
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int b = 0; b < 6; b++) begin
        draw[lane][b] = |(select_q[lane] & index_column[b]);
      end
      for (int b = 0; b < 20; b++) begin
        draw_base[lane][b] = |(select_q[lane] & read_column[b]);
      end
    end
  end

  // ==========================================================================
  // P2 draw registers
  // ==========================================================================

  logic [5:0]  draw_q      [2];
  logic [19:0] draw_base_q [2];

  always_ff @(posedge gated_clk) begin
    if (select_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        draw_q[lane]      <= draw[lane];
        draw_base_q[lane] <= draw_base[lane];
      end
    end
  end

  assign lane0_draw = draw_q[0];
  assign lane0_base = draw_base_q[0];
  assign lane1_draw = draw_q[1];
  assign lane1_base = draw_base_q[1];

endmodule
