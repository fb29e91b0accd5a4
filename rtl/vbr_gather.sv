// ============================================================================
// vbr_gather.sv  Record queue, tag table and request issue
// ============================================================================

module vbr_gather (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // records from the lanes
  input  logic         lane0_record_valid,
  input  logic [6:0]   lane0_record_ordinal,
  input  logic         lane0_record_slot,
  input  logic [34:0]  lane0_record_attr_base,
  input  logic [19:0]  lane0_record_instance,
  input  logic [19:0]  lane0_record_primitive,
  input  logic [19:0]  lane0_record_inst_stride,
  input  logic [7:0]   lane0_record_prim_stride,
  input  logic         lane1_record_valid,
  input  logic [6:0]   lane1_record_ordinal,
  input  logic         lane1_record_slot,
  input  logic [34:0]  lane1_record_attr_base,
  input  logic [19:0]  lane1_record_instance,
  input  logic [19:0]  lane1_record_primitive,
  input  logic [19:0]  lane1_record_inst_stride,
  input  logic [7:0]   lane1_record_prim_stride,

  // tile events
  input  logic         pair_valid,
  input  logic         pair_first,
  input  logic         pair_slot,
  input  logic         tile_end,
  input  logic         tile_end_slot,
  input  logic [7:0]   tile_end_records,
  input  logic         words_done,
  input  logic         words_done_slot,

  // shade side
  input  logic         shade_take,
  input  logic         shade_done,
  input  logic         shade_slot,
  input  logic         shade_attr_read,
  input  logic [7:0]   shade_attr_address,

  // request port
  output logic         req_valid,
  input  logic         req_ready,
  output logic [34:0]  req_addr,
  output logic [5:0]   req_tag,

  // return port
  input  logic         ret_valid,
  input  logic [5:0]   ret_tag,
  input  logic [255:0] ret_data,

  // status
  output logic [1:0]   slot_free,
  output logic [1:0]   slot_ready,
  output logic         record_done,
  output logic [255:0] attr_word,
  output logic         gather_busy,
  output logic         error_tag,

  // memory BIST
  input  logic         bist_active,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_expect,
  output logic [7:0]   bist_mismatch
);

  // ==========================================================================
  // Parameters and declarations
  // ==========================================================================

  localparam int QUEUE_DEPTH  = 14;
  localparam int TAG_COUNT    = 50;
  localparam int RECORD_WIDTH = 111;
  localparam int PRODUCT_ROWS = 16;

  typedef logic [RECORD_WIDTH-1:0] record_t;

  logic                gated_clk;
  logic                gate_enable;
  logic                wake;

  // record queue
  record_t             queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_tail;
  logic [QUEUE_DEPTH-1:0] queue_tail_next;
  logic                queue_tail_odd;
  logic [QUEUE_DEPTH-1:0] queue_head;
  logic [3:0]          queue_count;
  logic [3:0]          queue_count_next;
  logic                queue_empty;
  logic                queue_pop;
  logic                push_first;
  logic                push_second;
  logic [1:0]          push_count;
  logic [QUEUE_DEPTH-1:0] queue_write;
  record_t             lane0_record;
  record_t             lane1_record;
  logic                even_takes_lane0;
  logic                odd_takes_lane0;
  record_t             even_record;
  record_t             odd_record;
  record_t             queue_front;

  // address unit
  logic [34:0]         front_attr_base;
  logic [19:0]         front_instance;
  logic [19:0]         front_primitive;
  logic [19:0]         front_inst_stride;
  logic [7:0]          front_prim_stride;
  logic [6:0]          front_ordinal;
  logic                front_slot;
  logic                operand_valid;
  logic                operand_pass;
  logic                operand_load;
  logic                operand_done;
  logic [34:0]         operand_attr_base;
  logic [9:0]          operand_instance_high;
  logic [19:0]         operand_primitive;
  logic [19:0]         operand_inst_stride;
  logic [3:0]          operand_prim_stride_high;
  logic [6:0]          operand_ordinal;
  logic                operand_slot;
  logic [9:0]          instance_low;
  logic [9:0]          instance_high;
  logic [3:0]          prim_stride_low;
  logic [3:0]          prim_stride_high;
  logic [34:0]         product_row [PRODUCT_ROWS];
  logic [34:0]         stage1 [8];
  logic [34:0]         stage2 [4];
  logic [34:0]         stage3 [2];
  logic [34:0]         accum_sum;
  logic [34:0]         accum_carry;

  // issue register
  logic                issue_valid;
  logic                issue_part;
  logic [34:0]         issue_sum;
  logic [34:1]         issue_carry;
  logic [34:0]         issue_address;

  // final adder
  logic [34:0]         adder_a;
  logic [34:0]         adder_b;
  logic [34:0]         adder_propagate;
  (* keep *)
  logic [5:0][34:0]    prefix_generate;
  (* keep *)
  logic [4:0][34:0]    prefix_propagate;
  logic [6:0]          issue_ordinal;
  logic                issue_slot;
  logic                issue_load;
  logic                issue_finish;

  // tags
  logic [TAG_COUNT-1:0] tag_free;
  logic [55:0]         free_padded;
  logic [63:0]         free_lookup;
  logic [6:0]          group_any;
  logic [2:0]          group_low [7];
  logic [2:0]          group_pick;
  logic [5:0]          free_pick;
  logic                any_free;
  logic [6:0]          tag_ordinal [TAG_COUNT];
  logic                tag_slot [TAG_COUNT];
  logic                tag_part [TAG_COUNT];
  logic                tag_ok;
  logic                push;
  logic                push_bypass;
  logic [5:0]          push_tag;

  // request skid
  logic                req_valid_q;
  logic [34:0]         req_addr_q;
  logic [5:0]          req_tag_q;
  logic                skid_valid_q;
  logic [34:0]         skid_addr_q;
  logic [5:0]          skid_tag_q;
  logic                output_load;

  // returns
  logic                ret_valid_q;
  logic [5:0]          ret_tag_q;
  logic [255:0]        ret_data_q;
  logic                ret_accept;
  logic                ret_allocated;
  logic                ret_in_output;
  logic                ret_in_skid;
  logic [6:0]          ret_ordinal;
  logic                ret_slot;
  logic                ret_part;

  // banks
  logic [7:0]          bank_enable;
  logic [7:0]          bank_write;
  logic [7:0]          bank_address [8];
  logic [63:0]         bank_write_data [8];
  logic [63:0]         bank_read_data [8];
  logic [1:0]          half_read;
  logic [1:0]          half_write;
  logic                attr_read_q;
  logic                attr_slot_q;

  // slots
  logic [1:0]          slot_is_free;
  logic [1:0]          slot_is_building;
  logic [1:0]          slot_is_complete;
  logic [1:0]          slot_is_shading;
  logic [1:0]          slot_tile_ended;
  logic [1:0]          slot_words_written;
  logic [7:0]          slot_records [2];
  logic [8:0]          slot_returns [2];
  logic [1:0]          slot_start;
  logic [1:0]          slot_finish;
  logic [1:0]          slot_take;
  logic [1:0]          slot_release;

  logic                record_done_q;
  logic                error_tag_q;
  logic                gather_busy_q;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // Everything on gated_clk changes only on a record push, in the address
  // unit, on a return, or on a bank read and the data load behind it.
  assign wake = lane0_record_valid
              | lane1_record_valid
              | ~queue_empty
              | operand_valid
              | issue_valid
              | ret_valid_q
              | shade_attr_read
              | attr_read_q;

  assign gate_enable = wake | bist_active | rst;

  vbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Record queue
  // ==========================================================================

  assign lane0_record = {lane0_record_slot,
                         lane0_record_ordinal,
                         lane0_record_prim_stride,
                         lane0_record_inst_stride,
                         lane0_record_primitive,
                         lane0_record_instance,
                         lane0_record_attr_base};

  assign lane1_record = {lane1_record_slot,
                         lane1_record_ordinal,
                         lane1_record_prim_stride,
                         lane1_record_inst_stride,
                         lane1_record_primitive,
                         lane1_record_instance,
                         lane1_record_attr_base};

  // The queue holds 14 records, and the operand and issue registers hold
  // the other two of the 16 that the credits allow. The operand register
  // fills whenever it is free, so the queue never holds more than 14.
  assign push_first  = lane0_record_valid | lane1_record_valid;
  assign push_second = lane0_record_valid & lane1_record_valid;
  assign push_count  = {1'b0, push_first} + {1'b0, push_second};

  // First record at the tail, the second behind it. Only a lane 0 record
  // at the tail comes from lane 0, so each data select is a single gate on
  // the lane valid and the lane valid itself drives few loads.
  assign even_takes_lane0 = lane0_record_valid & ~queue_tail_odd;
  assign odd_takes_lane0  = lane0_record_valid & queue_tail_odd;
  assign even_record      = even_takes_lane0 ? lane0_record : lane1_record;
  assign odd_record       = odd_takes_lane0 ? lane0_record : lane1_record;

  // The tail is one-hot, with its parity in a separate register, so that each
  // entry's write enable is one gate from the lane valids. A decoded binary
  // tail would sit in front of the enables of all 1554 entry bits.
  assign queue_tail_next = {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};
  assign queue_write     = ({QUEUE_DEPTH{push_first}} & queue_tail)
                         | ({QUEUE_DEPTH{push_second}} & queue_tail_next);

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_write[i]) begin
        queue_entry[i] <= (i % 2 == 0) ? even_record : odd_record;
      end
    end
  end

  // one-hot head
  always_comb begin
    queue_front = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_front = queue_front | (queue_entry[i] & {RECORD_WIDTH{queue_head[i]}});
    end
  end

  assign {front_slot,
          front_ordinal,
          front_prim_stride,
          front_inst_stride,
          front_primitive,
          front_instance,
          front_attr_base} = queue_front;

  assign queue_empty      = queue_count == 4'd0;
  assign queue_pop        = operand_load & ~queue_empty;
  assign queue_count_next = queue_count + {2'd0, push_count} - {3'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_tail     <= QUEUE_DEPTH'(1);
      queue_tail_odd <= 1'b0;
      queue_head     <= QUEUE_DEPTH'(1);
      queue_count    <= 4'd0;
    end
    else begin
      queue_count    <= queue_count_next;
      queue_tail_odd <= queue_tail_odd ^ (push_first & ~push_second);
      if (push_second) begin
        queue_tail <= {queue_tail_next[QUEUE_DEPTH-2:0], queue_tail_next[QUEUE_DEPTH-1]};
      end
      else if (push_first) begin
        queue_tail <= queue_tail_next;
      end
      if (queue_pop) begin
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      end
    end
  end

  // ==========================================================================
  // Address unit: operand register and two-pass multiply
  // ==========================================================================

  // A record stays two cycles in the operand register. Pass 0 adds the low
  // ten instance bits and low four stride bits to the base, pass 1 adds the
  // high bits to that sum, so one multiplier array serves both halves.
  assign issue_finish = push & issue_part;
  assign issue_load   = ~issue_valid | issue_finish;
  assign operand_done = operand_valid & operand_pass & issue_load;
  assign operand_load = ~operand_valid | operand_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_pass  <= 1'b0;
    end
    else if (operand_load) begin
      operand_valid <= ~queue_empty;
      operand_pass  <= 1'b0;
    end
    else begin
      operand_pass  <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_pop) begin
      operand_attr_base        <= front_attr_base;
      operand_instance_high    <= front_instance[19:10];
      operand_primitive        <= front_primitive;
      operand_inst_stride      <= front_inst_stride;
      operand_prim_stride_high <= front_prim_stride[7:4];
      operand_ordinal          <= front_ordinal;
      operand_slot             <= front_slot;
    end
  end

  // Multiplier bits of the pass, registered so that the rows start at flops.
  // The high bits replace the low ones when pass 1 begins.
  always_ff @(posedge gated_clk) begin
    if (queue_pop) begin
      instance_low     <= front_instance[9:0];
      instance_high    <= 10'd0;
      prim_stride_low  <= front_prim_stride[3:0];
      prim_stride_high <= 4'd0;
    end
    else if (!operand_load) begin
      instance_low     <= 10'd0;
      instance_high    <= operand_instance_high;
      prim_stride_low  <= 4'd0;
      prim_stride_high <= operand_prim_stride_high;
    end
  end

  // rows
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      product_row[k] = (35'(operand_inst_stride & {20{instance_low[k]}}) << k)
                     | (35'(operand_inst_stride & {20{instance_high[k]}}) << (k + 10));
    end
    for (int j = 0; j < 4; j++) begin
      product_row[10 + j] = (35'(operand_primitive & {20{prim_stride_low[j]}}) << j)
                          | (35'(operand_primitive & {20{prim_stride_high[j]}}) << (j + 4));
    end
    product_row[14] = operand_pass ? accum_sum : operand_attr_base;
    product_row[15] = operand_pass ? accum_carry : 35'd0;
  end

  // Three levels of 4:2 compressors. The fourth row meets the early carry
  // of the first adder ahead of its sum, so a level costs three XOR delays.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      {stage1[2 * g], stage1[2 * g + 1]} = compress(product_row[4 * g], product_row[4 * g + 1],
                                                   product_row[4 * g + 2], product_row[4 * g + 3]);
    end
    for (int g = 0; g < 2; g++) begin
      {stage2[2 * g], stage2[2 * g + 1]} = compress(stage1[4 * g], stage1[4 * g + 1],
                                                   stage1[4 * g + 2], stage1[4 * g + 3]);
    end
    {stage3[0], stage3[1]} = compress(stage2[0], stage2[1], stage2[2], stage2[3]);
  end

  // pass 0 result
  always_ff @(posedge gated_clk) begin
    if (operand_valid && !operand_pass) begin
      accum_sum   <= stage3[0];
      accum_carry <= stage3[1];
    end
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_part  <= 1'b0;
    end
    else begin
      if (issue_load) begin
        issue_valid <= operand_valid & operand_pass;
      end
      if (push) begin
        issue_part <= ~issue_part;
      end
    end
  end

  // The register keeps the two carry-save rows of R, and the final adder
  // behind it runs in the push cycle. Bit 0 of the carry row is always zero,
  // so it carries issue_part in and part 1 gets R+1 from the same adder.
  always_ff @(posedge gated_clk) begin
    if (operand_done) begin
      issue_sum     <= stage3[0];
      issue_carry   <= stage3[1][34:1];
      issue_ordinal <= operand_ordinal;
      issue_slot    <= operand_slot;
    end
  end

  // ==========================================================================
  // Final adder
  // ==========================================================================

  // Kogge-Stone tree, six levels for 35 bits. Every level is kept as a net
  // because logic synthesis otherwise folds the tree into a ripple carry
  // that its own delay model accepts and that misses the clock by far.
  assign adder_a         = issue_sum;
  assign adder_b         = {issue_carry, issue_part};
  assign adder_propagate = adder_a ^ adder_b;

  assign prefix_generate[0]  = (adder_a & adder_b)
                             | (adder_propagate & {adder_a[33:0] & adder_b[33:0], 1'b0});
  assign prefix_propagate[0] = adder_propagate & {adder_propagate[33:0], 1'b1};

  for (genvar level = 1; level < 6; level++) begin : g_prefix
    localparam int SPAN = 1 << level;

    assign prefix_generate[level] = prefix_generate[level - 1]
                                  | (prefix_propagate[level - 1] & {prefix_generate[level - 1][34-SPAN:0], SPAN'(0)});

    if (level < 5) begin : g_propagate
      assign prefix_propagate[level] = prefix_propagate[level - 1]
                                     & {prefix_propagate[level - 1][34-SPAN:0], {SPAN{1'b1}}};
    end
  end

  assign issue_address = adder_propagate ^ {prefix_generate[5][33:0], 1'b0};

  // ==========================================================================
  // Tag pick
  // ==========================================================================

  // lowest free tag, in seven groups of eight
  assign free_padded = {6'd0, tag_free};

  always_comb begin
    for (int g = 0; g < 7; g++) begin
      group_any[g] = |free_padded[8 * g +: 8];
      group_low[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (free_padded[8 * g + i]) begin
          group_low[g] = 3'(i);
        end
      end
    end
    group_pick = 3'd0;
    for (int g = 6; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = 3'(g);
      end
    end
  end

  assign any_free  = |group_any;
  assign free_pick = {group_pick, group_low[group_pick]};

  // A tag whose return sits in the return register this cycle goes straight
  // back out when no other tag is free, so 50 tags cover a 48-cycle cache.
  assign tag_ok      = any_free | ret_accept;
  assign push        = issue_valid & ~skid_valid_q & tag_ok;
  assign push_bypass = push & ~any_free;
  assign push_tag    = any_free ? free_pick : ret_tag_q;

  // free vector and tag table
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tag_free <= '1;
    end
    else begin
      for (int t = 0; t < TAG_COUNT; t++) begin
        if (push && any_free && free_pick == 6'(t)) begin
          tag_free[t] <= 1'b0;
        end
        if (ret_accept && !push_bypass && ret_tag_q == 6'(t)) begin
          tag_free[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < TAG_COUNT; t++) begin
      if (push && push_tag == 6'(t)) begin
        tag_ordinal[t] <= issue_ordinal;
        tag_slot[t]    <= issue_slot;
        tag_part[t]    <= issue_part;
      end
    end
  end

  // ==========================================================================
  // Request skid
  // ==========================================================================

  // req_ready steers only these registers, and the push sees skid_valid_q alone
  assign output_load = ~req_valid_q | req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end
    else begin
      if (output_load) begin
        req_valid_q <= skid_valid_q | push;
      end
      if (skid_valid_q) begin
        skid_valid_q <= ~req_ready;
      end
      else begin
        skid_valid_q <= push & ~output_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && skid_valid_q) begin
      req_addr_q <= skid_addr_q;
      req_tag_q  <= skid_tag_q;
    end
    else if (output_load && push) begin
      req_addr_q <= issue_address;
      req_tag_q  <= push_tag;
    end
    if (!skid_valid_q && push && !output_load) begin
      skid_addr_q <= issue_address;
      skid_tag_q  <= push_tag;
    end
  end

  assign req_valid = req_valid_q;
  assign req_addr  = req_addr_q;
  assign req_tag   = req_tag_q;

  // ==========================================================================
  // Return register and tag check
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid_q <= 1'b0;
    end
    else begin
      ret_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      ret_tag_q  <= ret_tag;
      ret_data_q <= ret_data;
    end
  end

  // Tags still in the output or skid register have not been transferred, so
  // a return carrying one of them is as stray as one for a free tag.
  assign free_lookup   = {14'h3fff, tag_free};
  assign ret_allocated = ~free_lookup[ret_tag_q];
  assign ret_in_output = req_valid_q & (req_tag_q == ret_tag_q);
  assign ret_in_skid   = skid_valid_q & (skid_tag_q == ret_tag_q);
  assign ret_accept    = ret_valid_q & ret_allocated & ~ret_in_output & ~ret_in_skid;

  // only read for an accepted return, so the tag is below 50
  assign ret_ordinal = tag_ordinal[ret_tag_q];
  assign ret_slot    = tag_slot[ret_tag_q];
  assign ret_part    = tag_part[ret_tag_q];

  // ==========================================================================
  // Banks
  // ==========================================================================

  // The shade side reads one half while returns fill the other, so the
  // address is steered by the early read request alone.
  assign half_read[0]  = shade_attr_read & ~shade_slot;
  assign half_read[1]  = shade_attr_read & shade_slot;
  assign half_write[0] = ret_accept & ~ret_slot;
  assign half_write[1] = ret_accept & ret_slot;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_enable[b]     = half_read[b / 4] | half_write[b / 4];
      bank_write[b]      = ~half_read[b / 4];
      bank_address[b]    = half_read[b / 4] ? shade_attr_address : {ret_ordinal, ret_part};
      bank_write_data[b] = ret_data_q[64 * (b % 4) +: 64];
    end
  end

  vbr_sram_256x64 u_bank0 (
    .clk           (gated_clk),
    .enable        (bank_enable[0]),
    .write         (bank_write[0]),
    .address       (bank_address[0]),
    .write_data    (bank_write_data[0]),
    .read_data     (bank_read_data[0]),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
  );

  vbr_sram_256x64 u_bank1 (
    .clk           (gated_clk),
    .enable        (bank_enable[1]),
    .write         (bank_write[1]),
    .address       (bank_address[1]),
    .write_data    (bank_write_data[1]),
    .read_data     (bank_read_data[1]),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
  );

  vbr_sram_256x64 u_bank2 (
    .clk           (gated_clk),
    .enable        (bank_enable[2]),
    .write         (bank_write[2]),
    .address       (bank_address[2]),
    .write_data    (bank_write_data[2]),
    .read_data     (bank_read_data[2]),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[2])
  );

  vbr_sram_256x64 u_bank3 (
    .clk           (gated_clk),
    .enable        (bank_enable[3]),
    .write         (bank_write[3]),
    .address       (bank_address[3]),
    .write_data    (bank_write_data[3]),
    .read_data     (bank_read_data[3]),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[3])
  );

  vbr_sram_256x64 u_bank4 (
    .clk           (gated_clk),
    .enable        (bank_enable[4]),
    .write         (bank_write[4]),
    .address       (bank_address[4]),
    .write_data    (bank_write_data[4]),
    .read_data     (bank_read_data[4]),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[4])
  );

  vbr_sram_256x64 u_bank5 (
    .clk           (gated_clk),
    .enable        (bank_enable[5]),
    .write         (bank_write[5]),
    .address       (bank_address[5]),
    .write_data    (bank_write_data[5]),
    .read_data     (bank_read_data[5]),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[5])
  );

  vbr_sram_256x64 u_bank6 (
    .clk           (gated_clk),
    .enable        (bank_enable[6]),
    .write         (bank_write[6]),
    .address       (bank_address[6]),
    .write_data    (bank_write_data[6]),
    .read_data     (bank_read_data[6]),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[6])
  );

  vbr_sram_256x64 u_bank7 (
    .clk           (gated_clk),
    .enable        (bank_enable[7]),
    .write         (bank_write[7]),
    .address       (bank_address[7]),
    .write_data    (bank_write_data[7]),
    .read_data     (bank_read_data[7]),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[7])
  );

  // ==========================================================================
  // Bank data register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      attr_read_q <= 1'b0;
    end
    else begin
      attr_read_q <= shade_attr_read;
    end
  end

  always_ff @(posedge clk) begin
    if (shade_attr_read) begin
      attr_slot_q <= shade_slot;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (attr_read_q) begin
      if (attr_slot_q) begin
        attr_word <= {bank_read_data[7], bank_read_data[6], bank_read_data[5], bank_read_data[4]};
      end
      else begin
        attr_word <= {bank_read_data[3], bank_read_data[2], bank_read_data[1], bank_read_data[0]};
      end
    end
  end

  // ==========================================================================
  // Slot states
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_start[s]   = slot_is_free[s] & pair_valid & pair_first & (pair_slot == 1'(s));
      slot_finish[s]  = slot_is_building[s]
                      & slot_tile_ended[s]
                      & slot_words_written[s]
                      & (slot_returns[s] == {slot_records[s], 1'b0});
      slot_take[s]    = slot_is_complete[s] & shade_take & (shade_slot == 1'(s));
      slot_release[s] = slot_is_shading[s] & shade_done & (shade_slot == 1'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_is_free     <= 2'b11;
      slot_is_building <= 2'b00;
      slot_is_complete <= 2'b00;
      slot_is_shading  <= 2'b00;
    end
    else begin
      slot_is_free     <= (slot_is_free & ~slot_start) | slot_release;
      slot_is_building <= (slot_is_building & ~slot_finish) | slot_start;
      slot_is_complete <= (slot_is_complete & ~slot_take) | slot_finish;
      slot_is_shading  <= (slot_is_shading & ~slot_release) | slot_take;
    end
  end

  // completion terms
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst || slot_start[s]) begin
        slot_tile_ended[s]    <= 1'b0;
        slot_words_written[s] <= 1'b0;
        slot_records[s]       <= 8'd0;
        slot_returns[s]       <= 9'd0;
      end
      else if (slot_is_building[s]) begin
        if (tile_end && tile_end_slot == 1'(s)) begin
          slot_tile_ended[s] <= 1'b1;
          slot_records[s]    <= tile_end_records;
        end
        if (words_done && words_done_slot == 1'(s)) begin
          slot_words_written[s] <= 1'b1;
        end
        if (ret_accept && ret_slot == 1'(s)) begin
          slot_returns[s] <= slot_returns[s] + 9'd1;
        end
      end
    end
  end

  assign slot_free  = slot_is_free;
  assign slot_ready = slot_is_complete;

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      record_done_q <= 1'b0;
      error_tag_q   <= 1'b0;
      gather_busy_q <= 1'b0;
    end
    else begin
      record_done_q <= issue_finish;
      error_tag_q   <= ret_valid_q & ~ret_accept;
      gather_busy_q <= lane0_record_valid
                     | lane1_record_valid
                     | ~queue_empty
                     | operand_valid
                     | issue_valid
                     | req_valid_q
                     | skid_valid_q
                     | ~&tag_free
                     | |slot_is_building
                     | (pair_valid & pair_first);
    end
  end

  assign record_done = record_done_q;
  assign error_tag   = error_tag_q;
  assign gather_busy = gather_busy_q;

  // ==========================================================================
  // Carry-save adder
  // ==========================================================================

  function automatic logic [34:0] csa_sum(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    return (a ^ b) ^ c;
  endfunction

  function automatic logic [34:0] csa_carry(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // sum and carry rows of four rows
  function automatic logic [69:0] compress(input logic [34:0] a, input logic [34:0] b,
                                           input logic [34:0] c, input logic [34:0] d);
    logic [34:0] first_sum;
    logic [34:0] first_carry;
    first_sum   = csa_sum(a, b, c);
    first_carry = csa_carry(a, b, c);
    return {csa_sum(first_carry, d, first_sum), csa_carry(first_carry, d, first_sum)};
  endfunction

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // credits upstream keep the queue within 14 records
  assert property (@(posedge clk) disable iff (rst)
    {1'b0, queue_count} + {3'd0, push_count} - {4'd0, queue_pop} <= 5'(QUEUE_DEPTH));

  // one slot builds while the other shades
  assert property (@(posedge clk) disable iff (rst)
    !(ret_accept && shade_attr_read && ret_slot == shade_slot));
`endif

endmodule
