// ============================================================================
// vbr_bist.sv  March C- controller and post-BIST clear
// ============================================================================

module vbr_bist (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_mode,

  input  logic        test_bist_en,
  input  logic        bist_pin_allowed,
  input  logic        bist_start,
  output logic        test_bist_done,
  output logic        test_bist_fail,

  output logic        rst,
  output logic        bist_active,
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic        bist_data,
  output logic        bist_expect,
  input  logic [13:0] bist_mismatch,

  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [13:0] bist_map
);

  // ==========================================================================
  // Start
  // ==========================================================================

  logic pin_level;
  logic pin_last;
  logic pin_edge;
  logic pin_refused;
  logic start;
  logic march_reset;

  // A level that is already high when the reset ends is not an edge.
  always_ff @(posedge clk) begin
    pin_level <= test_bist_en;
    if (core_rst) begin
      pin_last <= 1'b1;
    end else begin
      pin_last <= pin_level;
    end
  end

  assign pin_edge = pin_level & ~pin_last;
  assign start    = ~bist_busy & ((pin_edge & bist_pin_allowed) | bist_start);

  // A refused pin edge resets the idle march state, which clears the last
  // result. It is kept off a run and off a register start.
  assign pin_refused = pin_edge & ~bist_pin_allowed & ~bist_busy & ~bist_start;
  assign march_reset = core_rst | pin_refused;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic march_clk;

  vbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | bist_busy | march_reset),
    .test_enable (test_mode),
    .gated_clk   (march_clk)
  );

  // ==========================================================================
  // Element table
  // ==========================================================================

  // up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  localparam logic [5:0] HAS_READ  = 6'b111110;
  localparam logic [5:0] HAS_WRITE = 6'b011111;
  localparam logic [5:0] READ_ONE  = 6'b010100;
  localparam logic [5:0] WRITE_ONE = 6'b001010;
  localparam logic [5:0] DOWN      = 6'b011000;

  logic [2:0] element;
  logic [2:0] next_element;
  logic       element_end;
  logic       march_end;
  logic       next_read;
  logic       next_data;
  logic [7:0] next_address;

  assign element_end = DOWN[element] ? bist_address == 8'd0 : bist_address == 8'd255;
  assign march_end   = element == 3'd5 && element_end;

  // next operation
  always_comb begin
    next_element = element;
    next_address = bist_address;
    if (bist_read && HAS_WRITE[element]) begin
      next_read = 1'b0;
      next_data = WRITE_ONE[element];
    end else begin
      if (element_end) begin
        next_element = element + 3'd1;
        next_address = DOWN[next_element] ? 8'd255 : 8'd0;
      end else if (DOWN[element]) begin
        next_address = bist_address - 8'd1;
      end else begin
        next_address = bist_address + 8'd1;
      end
      next_read = HAS_READ[next_element];
      next_data = next_read ? READ_ONE[next_element] : WRITE_ONE[next_element];
    end
  end

  // ==========================================================================
  // March sequence
  // ==========================================================================

  logic [1:0] tail;
  logic       clear;

  // After the last read, two cycles bring its compare into the map, one
  // cycle clears the datapath, and then the result is posted.
  always_ff @(posedge march_clk) begin
    if (march_reset) begin
      bist_busy   <= 1'b0;
      bist_read   <= 1'b0;
      bist_write  <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
      bist_map    <= '0;
      tail        <= '0;
      clear       <= 1'b0;
    end else if (start) begin
      bist_busy    <= 1'b1;
      bist_read    <= 1'b0;
      bist_write   <= 1'b1;
      bist_address <= 8'd0;
      bist_data    <= 1'b0;
      element      <= 3'd0;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
      bist_map     <= '0;
      tail         <= '0;
    end else if (bist_busy) begin
      bist_map <= bist_map | bist_mismatch;
      if (bist_read || bist_write) begin
        if (march_end) begin
          bist_read  <= 1'b0;
          bist_write <= 1'b0;
          tail       <= 2'd1;
        end else begin
          bist_read    <= next_read;
          bist_write   <= ~next_read;
          bist_address <= next_address;
          bist_data    <= next_data;
          element      <= next_element;
        end
      end else if (tail != 2'd3) begin
        tail  <= tail + 2'd1;
        clear <= tail == 2'd2;
      end else begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= |bist_map;
        clear     <= 1'b0;
      end
    end
  end

  // expected value of the previous read
  always_ff @(posedge march_clk) begin
    bist_expect <= bist_data;
  end

  assign bist_active = bist_busy;
  assign rst         = core_rst | clear;

  // ==========================================================================
  // Test pins
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      test_bist_done <= 1'b0;
      test_bist_fail <= 1'b0;
    end else begin
      test_bist_done <= bist_done;
      test_bist_fail <= bist_fail;
    end
  end

endmodule
