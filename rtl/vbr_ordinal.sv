// ============================================================================
// vbr_ordinal.sv  Primitive dictionary and ordinal allocation
// ============================================================================

module vbr_ordinal (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        bist_active,

  // pair from u_ingest (P0)
  input  logic        pair_valid,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic        pair_slot,
  input  logic [11:0] run0_length,
  input  logic [19:0] run0_number,
  input  logic [11:0] run1_length,
  input  logic [19:0] run1_number,

  // draw range from u_base (P1)
  input  logic        lane0_in_draws,
  input  logic        lane1_in_draws,

  // configuration
  input  logic [19:0] config_prim_count,

  // resolved pair (P2)
  output logic        ordinal_pair_valid,
  output logic        ordinal_last,
  output logic        ordinal_slot,
  output logic        lane0_valid,
  output logic [7:0]  lane0_ordinal,
  output logic [11:0] lane0_length,
  output logic        lane0_alloc,
  output logic        lane1_valid,
  output logic [7:0]  lane1_ordinal,
  output logic [11:0] lane1_length,
  output logic        lane1_alloc,
  output logic [1:0]  ordinal_refund,

  // tile end and status
  output logic        tile_end,
  output logic        tile_end_slot,
  output logic [7:0]  tile_end_records,
  output logic        ordinal_busy,
  output logic        error_range,
  output logic        error_full
);

  localparam int          ENTRIES    = 128;
  localparam logic [19:0] BACKGROUND = 20'hFFFFF;
  localparam logic [7:0]  NO_ORDINAL = 8'hFF;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic p1_valid;
  logic wake;
  logic gated_clk;

  assign wake = pair_valid | p1_valid | ordinal_pair_valid | ordinal_busy | bist_active | rst;

  vbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (wake),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Dictionary
  // --------------------------------------------------------------------------

  logic [19:0]        entry_number [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [7:0]         record_count;

  // --------------------------------------------------------------------------
  // D1 compare (P0)
  // --------------------------------------------------------------------------

  logic               p1_first;
  logic               p2_first;
  logic [19:0]        p1_run0_number;
  logic [19:0]        p1_run1_number;
  logic [19:0]        p2_run0_number;
  logic [19:0]        p2_run1_number;
  logic [ENTRIES-1:0] match0;
  logic [ENTRIES-1:0] match1;
  logic               table_usable;
  logic               same_tile1;
  logic               same_tile2;

  // entry match
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match0[i] = entry_valid[i] & (entry_number[i] == run0_number);
      match1[i] = entry_valid[i] & (entry_number[i] == run1_number);
    end
  end

  // The table seen here lacks the pairs now in P1 and P2, whose entries are
  // written at the end of P2. When either of them opened a new tile, the
  // valid clear is missed too, so all hits are dropped and the pair relies
  // on the bypass alone.
  assign same_tile1   = ~pair_first;
  assign same_tile2   = ~pair_first & ~(p1_valid & p1_first);
  assign table_usable = same_tile2 & ~(ordinal_pair_valid & p2_first);

  // D1 registers
  logic               p1_last;
  logic               p1_slot;
  logic [11:0]        p1_run0_length;
  logic [11:0]        p1_run1_length;
  logic [ENTRIES-1:0] p1_hit0;
  logic [ENTRIES-1:0] p1_hit1;
  logic               p1_usable;
  logic [3:0]         p1_recent0;
  logic [3:0]         p1_recent1;
  logic               p1_same;
  logic               p1_occupied0;
  logic               p1_occupied1;
  logic               p1_charged0;
  logic               p1_charged1;
  logic               p1_below0;
  logic               p1_below1;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= pair_valid;
    end
  end

  // recent bits in order P1 run 0, P1 run 1, P2 run 0, P2 run 1
  always_ff @(posedge gated_clk) begin
    p1_first       <= pair_first;
    p1_last        <= pair_last;
    p1_slot        <= pair_slot;
    p1_run0_length <= run0_length;
    p1_run0_number <= run0_number;
    p1_run1_length <= run1_length;
    p1_run1_number <= run1_number;
    p1_hit0        <= match0;
    p1_hit1        <= match1;
    p1_usable      <= table_usable;
    p1_recent0[0]  <= same_tile1 & (run0_number == p1_run0_number);
    p1_recent0[1]  <= same_tile1 & (run0_number == p1_run1_number);
    p1_recent0[2]  <= same_tile2 & (run0_number == p2_run0_number);
    p1_recent0[3]  <= same_tile2 & (run0_number == p2_run1_number);
    p1_recent1[0]  <= same_tile1 & (run1_number == p1_run0_number);
    p1_recent1[1]  <= same_tile1 & (run1_number == p1_run1_number);
    p1_recent1[2]  <= same_tile2 & (run1_number == p2_run0_number);
    p1_recent1[3]  <= same_tile2 & (run1_number == p2_run1_number);
    p1_same        <= run0_number == run1_number;
    p1_occupied0   <= run0_length != 12'd0;
    p1_occupied1   <= run1_length != 12'd0;
    p1_charged0    <= (run0_length != 12'd0) & (run0_number != BACKGROUND);
    p1_charged1    <= (run1_length != 12'd0) & (run1_number != BACKGROUND);
    p1_below0      <= run0_number < config_prim_count;
    p1_below1      <= run1_number < config_prim_count;
  end

  // --------------------------------------------------------------------------
  // D2 resolve (P1)
  // --------------------------------------------------------------------------

  // allocation base
  logic [7:0] base;
  logic [7:0] base_plus1;
  logic [7:0] base_plus2;
  logic [7:0] base1;

  assign base       = p1_first ? 8'd0 : record_count;
  assign base_plus1 = p1_first ? 8'd1 : record_count + 8'd1;
  assign base_plus2 = p1_first ? 8'd2 : record_count + 8'd2;

  // hit reduce and encode
  logic       found0;
  logic       found1;
  logic [6:0] encoded0;
  logic [6:0] encoded1;

  assign found0 = p1_usable & (|p1_hit0);
  assign found1 = p1_usable & (|p1_hit1);

  always_comb begin
    encoded0 = 7'd0;
    encoded1 = 7'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      encoded0 = encoded0 | ({7{p1_hit0[i]}} & 7'(i));
      encoded1 = encoded1 | ({7{p1_hit1[i]}} & 7'(i));
    end
  end

  // previous two pairs' allocations
  logic [3:0] recent_alloc;
  logic [7:0] recent_ordinal [4];
  logic       p3_alloc0;
  logic       p3_alloc1;
  logic [7:0] p3_ordinal0;
  logic [7:0] p3_ordinal1;

  assign recent_alloc      = {p3_alloc1, p3_alloc0, lane1_alloc, lane0_alloc};
  assign recent_ordinal[0] = lane0_ordinal;
  assign recent_ordinal[1] = lane1_ordinal;
  assign recent_ordinal[2] = p3_ordinal0;
  assign recent_ordinal[3] = p3_ordinal1;

  // lane 0 lookup
  logic       candidate0;
  logic       hit0;
  logic [3:0] recent0;
  logic       fresh0;
  logic       alloc0;
  logic       full0;
  logic       none0;
  logic [7:0] ordinal0;

  assign candidate0 = p1_valid & p1_charged0 & p1_below0 & lane0_in_draws;
  assign hit0       = candidate0 & found0;
  assign recent0    = {4{candidate0}} & p1_recent0 & recent_alloc;
  assign fresh0     = candidate0 & ~found0 & ~(|recent0);
  assign alloc0     = fresh0 & ~base[7];
  assign full0      = fresh0 & base[7];
  assign none0      = ~(hit0 | (|recent0) | alloc0);

  // The sources are exclusive, so they are merged with an OR.
  always_comb begin
    ordinal0 = {8{hit0}} & {1'b0, encoded0};
    ordinal0 = ordinal0 | ({8{alloc0}} & base);
    ordinal0 = ordinal0 | ({8{none0}} & NO_ORDINAL);
    for (int k = 0; k < 4; k++) begin
      ordinal0 = ordinal0 | ({8{recent0[k]}} & recent_ordinal[k]);
    end
  end

  // lane 1 lookup
  logic       candidate1;
  logic       hit1;
  logic [3:0] recent1;
  logic       share;
  logic       share_alloc;
  logic       fresh1;
  logic       alloc1;
  logic       full1;
  logic       none1;
  logic [7:0] ordinal1;

  // Lane 1 takes lane 0's new ordinal when both runs carry one new number.
  assign candidate1  = p1_valid & p1_charged1 & p1_below1 & lane1_in_draws;
  assign hit1        = candidate1 & found1;
  assign recent1     = {4{candidate1}} & p1_recent1 & recent_alloc;
  assign share       = candidate1 & p1_same & fresh0;
  assign share_alloc = share & alloc0;
  assign fresh1      = candidate1 & ~found1 & ~(|recent1) & ~share;
  assign base1       = alloc0 ? base_plus1 : base;
  assign alloc1      = fresh1 & ~base1[7];
  assign full1       = fresh1 & base1[7];
  assign none1       = ~(hit1 | (|recent1) | share_alloc | alloc1);

  always_comb begin
    ordinal1 = {8{hit1}} & {1'b0, encoded1};
    ordinal1 = ordinal1 | ({8{share_alloc}} & base);
    ordinal1 = ordinal1 | ({8{alloc1}} & base1);
    ordinal1 = ordinal1 | ({8{none1}} & NO_ORDINAL);
    for (int k = 0; k < 4; k++) begin
      ordinal1 = ordinal1 | ({8{recent1[k]}} & recent_ordinal[k]);
    end
  end

  // refund and errors
  logic refund0;
  logic refund1;
  logic range0;
  logic range1;

  assign refund0 = p1_valid & p1_charged0 & ~alloc0;
  assign refund1 = p1_valid & p1_charged1 & ~alloc1;
  assign range0  = p1_valid & p1_charged0 & ~(p1_below0 & lane0_in_draws);
  assign range1  = p1_valid & p1_charged1 & ~(p1_below1 & lane1_in_draws);

  // count
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      record_count <= 8'd0;
    end else if (p1_valid) begin
      if (alloc0 & alloc1) begin
        record_count <= base_plus2;
      end else if (alloc0 | alloc1) begin
        record_count <= base_plus1;
      end else begin
        record_count <= base;
      end
    end
  end

  // --------------------------------------------------------------------------
  // P2 outputs
  // --------------------------------------------------------------------------

  // valids and pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      ordinal_pair_valid <= 1'b0;
      ordinal_busy       <= 1'b0;
      tile_end           <= 1'b0;
      error_range        <= 1'b0;
      error_full         <= 1'b0;
    end else begin
      ordinal_pair_valid <= p1_valid;
      ordinal_busy       <= pair_valid | p1_valid;
      tile_end           <= p1_valid & p1_last;
      error_range        <= range0 | range1;
      error_full         <= full0 | full1;
    end
  end

  // lane flags
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lane0_valid    <= 1'b0;
      lane0_alloc    <= 1'b0;
      lane1_valid    <= 1'b0;
      lane1_alloc    <= 1'b0;
      ordinal_refund <= 2'd0;
      p3_alloc0      <= 1'b0;
      p3_alloc1      <= 1'b0;
    end else begin
      lane0_valid    <= p1_valid & p1_occupied0;
      lane0_alloc    <= alloc0;
      lane1_valid    <= p1_valid & p1_occupied1;
      lane1_alloc    <= alloc1;
      ordinal_refund <= {refund0 & refund1, refund0 ^ refund1};
      p3_alloc0      <= lane0_alloc;
      p3_alloc1      <= lane1_alloc;
    end
  end

  // lane data and write state
  logic [6:0] p2_base;

  always_ff @(posedge gated_clk) begin
    ordinal_last   <= p1_last;
    ordinal_slot   <= p1_slot;
    lane0_ordinal  <= ordinal0;
    lane0_length   <= p1_run0_length;
    lane1_ordinal  <= ordinal1;
    lane1_length   <= p1_run1_length;
    p2_first       <= p1_first;
    p2_base        <= base[6:0];
    p2_run0_number <= p1_run0_number;
    p2_run1_number <= p1_run1_number;
    p3_ordinal0    <= lane0_ordinal;
    p3_ordinal1    <= lane1_ordinal;
  end

  // The count register already holds the tile total while the terminal
  // pair is in P2, so it drives the record count directly.
  assign tile_end_slot    = ordinal_slot;
  assign tile_end_records = record_count;

  // --------------------------------------------------------------------------
  // Entry write (P2)
  // --------------------------------------------------------------------------

  // Entries are written one cycle after the decision, from registers only,
  // to keep the late allocation out of the 128-entry load.
  logic               write_any;
  logic               write_both;
  logic [ENTRIES-1:0] at_base;
  logic [ENTRIES-1:0] write;
  logic [19:0]        even_number;
  logic [19:0]        odd_number;

  assign write_any  = lane0_alloc | lane1_alloc;
  assign write_both = lane0_alloc & lane1_alloc;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      at_base[i] = p2_base == 7'(i);
    end
  end

  assign write = ({ENTRIES{write_any}} & at_base) | ({ENTRIES{write_both}} & {at_base[ENTRIES-2:0], 1'b0});

  // The two writes go to adjacent entries, so each entry picks its data by
  // index parity and needs only one input multiplexer.
  assign even_number = (lane0_alloc & ~p2_base[0]) ? p2_run0_number : p2_run1_number;
  assign odd_number  = (lane0_alloc & p2_base[0]) ? p2_run0_number : p2_run1_number;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < ENTRIES; i += 2) begin
      if (write[i]) begin
        entry_number[i] <= even_number;
      end
      if (write[i + 1]) begin
        entry_number[i + 1] <= odd_number;
      end
    end
  end

  // valid bits
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (ordinal_pair_valid & p2_first) begin
      entry_valid <= write;
    end else begin
      entry_valid <= entry_valid | write;
    end
  end

endmodule
