// ============================================================================
// vbr_lane.sv  Descriptor copy, instance and primitive resolution
// ============================================================================

module vbr_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         pair_valid,
  input  logic [19:0]  run_number,
  input  logic [5:0]   draw,
  input  logic [19:0]  base,
  input  logic         alloc,
  input  logic [7:0]   ordinal,
  input  logic         slot,

  input  logic         desc_write,
  input  logic         desc_read,
  input  logic [5:0]   desc_index,
  input  logic [255:0] desc_write_data,
  output logic [255:0] desc_read_data,

  output logic         record_valid,
  output logic [6:0]   record_ordinal,
  output logic         record_slot,
  output logic [34:0]  record_attr_base,
  output logic [19:0]  record_instance,
  output logic [19:0]  record_primitive,
  output logic [19:0]  record_inst_stride,
  output logic [7:0]   record_prim_stride,
  output logic         lane_busy,

  input  logic         bist_active,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  // ==========================================================================
  // Stage valids and clock gate
  // ==========================================================================

  logic       number_valid;
  logic [8:3] stage_valid;
  logic       read_pending;
  logic       wake;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      number_valid <= 1'b0;
      stage_valid  <= '0;
      record_valid <= 1'b0;
      lane_busy    <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      number_valid <= pair_valid;
      stage_valid  <= {stage_valid[7:3], alloc};
      record_valid <= stage_valid[8];
      lane_busy    <= alloc | (|stage_valid);
      read_pending <= desc_read;
    end
  end

  // The run number is held from P0 for the subtraction in P2, so every pair
  // wakes the lane, not only those that allocate.
  assign wake = pair_valid | number_valid | alloc | (|stage_valid) | desc_write | desc_read | read_pending | bist_active | rst;

  vbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (wake),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // P1 and P2 run number
  // ==========================================================================

  logic [19:0] number_p1;
  logic [19:0] number_p2;

  always_ff @(posedge gated_clk) begin
    if (pair_valid) begin
      number_p1 <= run_number;
    end
    if (number_valid) begin
      number_p2 <= number_p1;
    end
  end

  // ==========================================================================
  // Descriptor copy
  // ==========================================================================

  logic         desc_access;
  logic         desc_enable;
  logic [5:0]   desc_address;
  logic [255:0] desc_word;

  assign desc_access  = desc_write | desc_read;
  assign desc_enable  = desc_access | alloc;
  assign desc_address = desc_access ? desc_index : draw;

  vbr_sram_64x256 u_desc (
    .clk           (gated_clk),
    .enable        (desc_enable),
    .write         (desc_write),
    .address       (desc_address),
    .write_data    (desc_write_data),
    .read_data     (desc_word),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  // configuration read
  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      desc_read_data <= desc_word;
    end
  end

  // Descriptor access and allocation share the macro port, and software may
  // reach the descriptors only while the run path is idle.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(alloc && desc_access));
      assert (!(alloc && ordinal[7]));
    end
  end
`endif

  // ==========================================================================
  // P3 local number
  // ==========================================================================

  logic [19:0] local_p3;
  logic [6:0]  ordinal_p3;
  logic        slot_p3;

  always_ff @(posedge gated_clk) begin
    if (alloc) begin
      local_p3   <= number_p2 - base;
      ordinal_p3 <= ordinal[6:0];
      slot_p3    <= slot;
    end
  end

  // ==========================================================================
  // P4 descriptor fields
  // ==========================================================================

  logic [19:0] local_p4;
  logic [6:0]  ordinal_p4;
  logic        slot_p4;
  logic [34:0] attr_base_p4;
  logic [19:0] per_instance_p4;
  logic [20:0] reciprocal_p4;
  logic [19:0] inst_stride_p4;
  logic [7:0]  prim_stride_p4;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[3]) begin
      local_p4        <= local_p3;
      ordinal_p4      <= ordinal_p3;
      slot_p4         <= slot_p3;
      attr_base_p4    <= {desc_word[34:32], desc_word[31:0]};
      per_instance_p4 <= desc_word[83:64];
      reciprocal_p4   <= desc_word[116:96];
      inst_stride_p4  <= desc_word[147:128];
      prim_stride_p4  <= desc_word[167:160];
    end
  end

  // Six partial products of at most four rows each, so that two adder
  // levels and the carry tree fit this stage at the slow corner.
  logic [23:0] scaled_0;
  logic [23:0] scaled_1;
  logic [23:0] scaled_2;
  logic [22:0] scaled_3;
  logic [22:0] scaled_4;
  logic [22:0] scaled_5;

  assign scaled_0 = 24'(local_p4) * 24'(reciprocal_p4[3:0]);
  assign scaled_1 = 24'(local_p4) * 24'(reciprocal_p4[7:4]);
  assign scaled_2 = 24'(local_p4) * 24'(reciprocal_p4[11:8]);
  assign scaled_3 = 23'(local_p4) * 23'(reciprocal_p4[14:12]);
  assign scaled_4 = 23'(local_p4) * 23'(reciprocal_p4[17:15]);
  assign scaled_5 = 23'(local_p4) * 23'(reciprocal_p4[20:18]);

  // ==========================================================================
  // P5 reciprocal sum
  // ==========================================================================

  logic [23:0] scaled_0_p5;
  logic [23:0] scaled_1_p5;
  logic [23:0] scaled_2_p5;
  logic [22:0] scaled_3_p5;
  logic [22:0] scaled_4_p5;
  logic [22:0] scaled_5_p5;
  logic [19:0] local_p5;
  logic [6:0]  ordinal_p5;
  logic        slot_p5;
  logic [34:0] attr_base_p5;
  logic [19:0] per_instance_p5;
  logic [19:0] inst_stride_p5;
  logic [7:0]  prim_stride_p5;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[4]) begin
      scaled_0_p5     <= scaled_0;
      scaled_1_p5     <= scaled_1;
      scaled_2_p5     <= scaled_2;
      scaled_3_p5     <= scaled_3;
      scaled_4_p5     <= scaled_4;
      scaled_5_p5     <= scaled_5;
      local_p5        <= local_p4;
      ordinal_p5      <= ordinal_p4;
      slot_p5         <= slot_p4;
      attr_base_p5    <= attr_base_p4;
      per_instance_p5 <= per_instance_p4;
      inst_stride_p5  <= inst_stride_p4;
      prim_stride_p5  <= prim_stride_p4;
    end
  end

  // The six rows are reduced to two by four levels of 3:2 carry-save
  // compressors, written out, and one carry-propagate adder adds the two.
  // The sum is the same modulo 2^41; the written tree keeps every level's
  // sum and carry as a net of its own, so that the netlist can be compared
  // with this RTL level by level.
  logic [40:0] row_0;
  logic [40:0] row_1;
  logic [40:0] row_2;
  logic [40:0] row_3;
  logic [40:0] row_4;
  logic [40:0] row_5;

  assign row_0 = 41'(scaled_0_p5);
  assign row_1 = 41'({scaled_1_p5, 4'b0});
  assign row_2 = 41'({scaled_2_p5, 8'b0});
  assign row_3 = 41'({scaled_3_p5, 12'b0});
  assign row_4 = 41'({scaled_4_p5, 15'b0});
  assign row_5 = 41'({scaled_5_p5, 18'b0});

  logic [40:0] csa_sum_a;
  logic [40:0] csa_carry_a;
  logic [40:0] csa_sum_b;
  logic [40:0] csa_carry_b;
  logic [40:0] csa_sum_c;
  logic [40:0] csa_carry_c;
  logic [40:0] csa_sum_d;
  logic [40:0] csa_carry_d;

  assign csa_sum_a   = row_0 ^ row_1 ^ row_2;
  assign csa_carry_a = {(row_0[39:0] & row_1[39:0]) | (row_0[39:0] & row_2[39:0])
                        | (row_1[39:0] & row_2[39:0]), 1'b0};
  assign csa_sum_b   = row_3 ^ row_4 ^ row_5;
  assign csa_carry_b = {(row_3[39:0] & row_4[39:0]) | (row_3[39:0] & row_5[39:0])
                        | (row_4[39:0] & row_5[39:0]), 1'b0};
  assign csa_sum_c   = csa_sum_a ^ csa_carry_a ^ csa_sum_b;
  assign csa_carry_c = {(csa_sum_a[39:0] & csa_carry_a[39:0]) | (csa_sum_a[39:0] & csa_sum_b[39:0])
                        | (csa_carry_a[39:0] & csa_sum_b[39:0]), 1'b0};
  assign csa_sum_d   = csa_sum_c ^ csa_carry_c ^ csa_carry_b;
  assign csa_carry_d = {(csa_sum_c[39:0] & csa_carry_c[39:0]) | (csa_sum_c[39:0] & csa_carry_b[39:0])
                        | (csa_carry_c[39:0] & csa_carry_b[39:0]), 1'b0};

  // Bit 40 of the product is zero for every valid reciprocal, and the
  // estimate never exceeds the local number, so 20 bits are kept.
  logic [40:0] scaled;
  logic [19:0] estimate;

  assign scaled   = csa_sum_d + csa_carry_d;
  assign estimate = 20'(scaled >> 20);

  // ==========================================================================
  // P6 multiply back
  // ==========================================================================

  logic [19:0] estimate_p6;
  logic [19:0] local_p6;
  logic [6:0]  ordinal_p6;
  logic        slot_p6;
  logic [34:0] attr_base_p6;
  logic [19:0] per_instance_p6;
  logic [19:0] inst_stride_p6;
  logic [7:0]  prim_stride_p6;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[5]) begin
      estimate_p6     <= estimate;
      local_p6        <= local_p5;
      ordinal_p6      <= ordinal_p5;
      slot_p6         <= slot_p5;
      attr_base_p6    <= attr_base_p5;
      per_instance_p6 <= per_instance_p5;
      inst_stride_p6  <= inst_stride_p5;
      prim_stride_p6  <= prim_stride_p5;
    end
  end

  // The remainder lies between 0 and the local number, so its low 20 bits
  // are exact and the product is needed only to bit 19.
  logic [19:0] back_0;
  logic [15:0] back_1;
  logic [11:0] back_2;
  logic [7:0]  back_3;
  logic [3:0]  back_4;

  assign back_0 = estimate_p6 * 20'(per_instance_p6[3:0]);
  assign back_1 = estimate_p6[15:0] * 16'(per_instance_p6[7:4]);
  assign back_2 = estimate_p6[11:0] * 12'(per_instance_p6[11:8]);
  assign back_3 = estimate_p6[7:0] * 8'(per_instance_p6[15:12]);
  assign back_4 = estimate_p6[3:0] * per_instance_p6[19:16];

  // ==========================================================================
  // P7 remainder
  // ==========================================================================

  logic [19:0] back_0_p7;
  logic [15:0] back_1_p7;
  logic [11:0] back_2_p7;
  logic [7:0]  back_3_p7;
  logic [3:0]  back_4_p7;
  logic [19:0] estimate_p7;
  logic [19:0] local_p7;
  logic [6:0]  ordinal_p7;
  logic        slot_p7;
  logic [34:0] attr_base_p7;
  logic [19:0] per_instance_p7;
  logic [19:0] inst_stride_p7;
  logic [7:0]  prim_stride_p7;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[6]) begin
      back_0_p7       <= back_0;
      back_1_p7       <= back_1;
      back_2_p7       <= back_2;
      back_3_p7       <= back_3;
      back_4_p7       <= back_4;
      estimate_p7     <= estimate_p6;
      local_p7        <= local_p6;
      ordinal_p7      <= ordinal_p6;
      slot_p7         <= slot_p6;
      attr_base_p7    <= attr_base_p6;
      per_instance_p7 <= per_instance_p6;
      inst_stride_p7  <= inst_stride_p6;
      prim_stride_p7  <= prim_stride_p6;
    end
  end

  logic [19:0] remainder;

  assign remainder = local_p7
                   - back_0_p7
                   - {back_1_p7, 4'b0}
                   - {back_2_p7, 8'b0}
                   - {back_3_p7, 12'b0}
                   - {back_4_p7, 16'b0};

  // ==========================================================================
  // P8 correction
  // ==========================================================================

  logic [19:0] remainder_p8;
  logic [19:0] estimate_p8;
  logic [6:0]  ordinal_p8;
  logic        slot_p8;
  logic [34:0] attr_base_p8;
  logic [19:0] per_instance_p8;
  logic [19:0] inst_stride_p8;
  logic [7:0]  prim_stride_p8;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[7]) begin
      remainder_p8    <= remainder;
      estimate_p8     <= estimate_p7;
      ordinal_p8      <= ordinal_p7;
      slot_p8         <= slot_p7;
      attr_base_p8    <= attr_base_p7;
      per_instance_p8 <= per_instance_p7;
      inst_stride_p8  <= inst_stride_p7;
      prim_stride_p8  <= prim_stride_p7;
    end
  end

  logic [20:0] excess;
  logic        borrow;
  logic [19:0] instance_number;
  logic [19:0] primitive_number;

  assign excess           = {1'b0, remainder_p8} - {1'b0, per_instance_p8};
  assign borrow           = excess[20];
  assign instance_number  = borrow ? estimate_p8 : estimate_p8 + 20'd1;
  assign primitive_number = borrow ? remainder_p8 : excess[19:0];

  // ==========================================================================
  // P9 record
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (stage_valid[8]) begin
      record_ordinal     <= ordinal_p8;
      record_slot        <= slot_p8;
      record_attr_base   <= attr_base_p8;
      record_instance    <= instance_number;
      record_primitive   <= primitive_number;
      record_inst_stride <= inst_stride_p8;
      record_prim_stride <= prim_stride_p8;
    end
  end

endmodule
