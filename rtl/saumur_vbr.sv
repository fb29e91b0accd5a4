// ============================================================================
// saumur_vbr.sv  Visibility-buffer tile reader top level
// ============================================================================

module saumur_vbr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         run_valid,
  output logic         run_ready,
  input  logic [255:0] run_data,
  input  logic         run_last,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [34:0]  req_addr,
  output logic [5:0]   req_tag,

  input  logic         ret_valid,
  input  logic [5:0]   ret_tag,
  input  logic [255:0] ret_data,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [63:0]  pix_data,
  output logic         pix_last,

  input  logic         attr_valid,
  input  logic [7:0]   attr_addr,
  output logic [255:0] attr_data,
  input  logic         attr_release,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_scan_en,
  input  logic [7:0]   test_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   test_scan_out,
  input  logic         test_bist_en,
  output logic         test_bist_done,
  output logic         test_bist_fail
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic rst_sync_n;
  logic core_rst;
  logic rst;

  vbr_sync #(.WIDTH(1)) u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  assign core_rst = ~rst_sync_n;

  // Scan chains are stitched into the netlist after synthesis.
  assign test_scan_out = 8'b0;

  // ==========================================================================
  // Inner signals
  // ==========================================================================

  // u_ingest
  logic          held_valid;
  logic          pair_valid;
  logic          pair_first;
  logic          pair_last;
  logic          pair_slot;
  logic [11:0]   run0_length;
  logic [19:0]   run0_number;
  logic [11:0]   run1_length;
  logic [19:0]   run1_number;
  logic          ingest_busy;
  logic          error_long;
  logic          error_short;

  // u_base
  logic          lane0_in_draws;
  logic          lane1_in_draws;
  logic [5:0]    lane0_draw;
  logic [19:0]   lane0_base;
  logic [5:0]    lane1_draw;
  logic [19:0]   lane1_base;
  logic [19:0]   base_read_data;

  // u_ordinal
  logic          ordinal_pair_valid;
  logic          ordinal_last;
  logic          ordinal_slot;
  logic          lane0_valid;
  logic [7:0]    lane0_ordinal;
  logic [11:0]   lane0_length;
  logic          lane0_alloc;
  logic          lane1_valid;
  logic [7:0]    lane1_ordinal;
  logic [11:0]   lane1_length;
  logic          lane1_alloc;
  logic [1:0]    ordinal_refund;
  logic          tile_end;
  logic          tile_end_slot;
  logic [7:0]    tile_end_records;
  logic          ordinal_busy;
  logic          error_range;
  logic          error_full;

  // u_lane0, u_lane1
  logic          lane0_record_valid;
  logic [6:0]    lane0_record_ordinal;
  logic          lane0_record_slot;
  logic [34:0]   lane0_record_attr_base;
  logic [19:0]   lane0_record_instance;
  logic [19:0]   lane0_record_primitive;
  logic [19:0]   lane0_record_inst_stride;
  logic [7:0]    lane0_record_prim_stride;
  logic          lane0_busy;
  logic [255:0]  desc_read_data;
  logic          lane1_record_valid;
  logic [6:0]    lane1_record_ordinal;
  logic          lane1_record_slot;
  logic [34:0]   lane1_record_attr_base;
  logic [19:0]   lane1_record_instance;
  logic [19:0]   lane1_record_primitive;
  logic [19:0]   lane1_record_inst_stride;
  logic [7:0]    lane1_record_prim_stride;
  logic          lane1_busy;

  // u_expand
  logic          expand_pop;
  logic          words_done;
  logic          words_done_slot;
  logic [63:0]   map_read_data;
  logic          expand_busy;

  // u_gather
  logic [1:0]    slot_free;
  logic [1:0]    slot_ready;
  logic          record_done;
  logic [255:0]  attr_word;
  logic          gather_busy;
  logic          error_tag;

  // u_shade
  logic          shade_take;
  logic          shade_done;
  logic          shade_slot;
  logic          shade_map_read;
  logic [7:0]    shade_map_address;
  logic          shade_attr_read;
  logic [7:0]    shade_attr_address;

  // u_regs
  logic          config_enable;
  logic [6:0]    config_draw_count;
  logic [19:0]   config_prim_count;
  logic          base_write;
  logic [5:0]    base_index;
  logic [19:0]   base_write_data;
  logic          desc_write;
  logic          desc_read;
  logic [5:0]    desc_index;
  logic [255:0]  desc_write_data;
  logic          bist_start;

  // u_bist
  logic          bist_pin_allowed;
  logic          bist_active;
  logic          bist_read;
  logic          bist_write;
  logic [7:0]    bist_address;
  logic          bist_data;
  logic          bist_expect;
  logic          bist_busy;
  logic          bist_done;
  logic          bist_fail;
  logic [13:0]   bist_map;

  // macro compares, in BIST_MAP order
  logic [1:0]    ingest_mismatch;
  logic          lane0_mismatch;
  logic          lane1_mismatch;
  logic [1:0]    expand_mismatch;
  logic [7:0]    gather_mismatch;
  logic [13:0]   bist_mismatch;

  assign bist_mismatch = {gather_mismatch, expand_mismatch, lane1_mismatch, lane0_mismatch, ingest_mismatch};

  // ==========================================================================
  // Run path
  // ==========================================================================

  vbr_ingest u_ingest (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .bist_active        (bist_active),
    .bist_busy          (bist_busy),
    .run_valid          (run_valid),
    .run_data           (run_data),
    .run_last           (run_last),
    .run_ready          (run_ready),
    .held_valid         (held_valid),
    .config_enable      (config_enable),
    .slot_free          (slot_free),
    .expand_pop         (expand_pop),
    .ordinal_refund     (ordinal_refund),
    .record_done        (record_done),
    .pair_valid         (pair_valid),
    .pair_first         (pair_first),
    .pair_last          (pair_last),
    .pair_slot          (pair_slot),
    .run0_length        (run0_length),
    .run0_number        (run0_number),
    .run1_length        (run1_length),
    .run1_number        (run1_number),
    .ingest_busy        (ingest_busy),
    .error_long         (error_long),
    .error_short        (error_short),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_expect        (bist_expect),
    .bist_mismatch      (ingest_mismatch)
  );

  vbr_base u_base (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .bist_active        (bist_active),
    .pair_valid         (pair_valid),
    .run0_number        (run0_number),
    .run1_number        (run1_number),
    .config_draw_count  (config_draw_count),
    .base_write         (base_write),
    .base_index         (base_index),
    .base_write_data    (base_write_data),
    .base_read_data     (base_read_data),
    .lane0_in_draws     (lane0_in_draws),
    .lane1_in_draws     (lane1_in_draws),
    .lane0_draw         (lane0_draw),
    .lane0_base         (lane0_base),
    .lane1_draw         (lane1_draw),
    .lane1_base         (lane1_base)
  );

  vbr_ordinal u_ordinal (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .bist_active        (bist_active),
    .pair_valid         (pair_valid),
    .pair_first         (pair_first),
    .pair_last          (pair_last),
    .pair_slot          (pair_slot),
    .run0_length        (run0_length),
    .run0_number        (run0_number),
    .run1_length        (run1_length),
    .run1_number        (run1_number),
    .lane0_in_draws     (lane0_in_draws),
    .lane1_in_draws     (lane1_in_draws),
    .config_prim_count  (config_prim_count),
    .ordinal_pair_valid (ordinal_pair_valid),
    .ordinal_last       (ordinal_last),
    .ordinal_slot       (ordinal_slot),
    .lane0_valid        (lane0_valid),
    .lane0_ordinal      (lane0_ordinal),
    .lane0_length       (lane0_length),
    .lane0_alloc        (lane0_alloc),
    .lane1_valid        (lane1_valid),
    .lane1_ordinal      (lane1_ordinal),
    .lane1_length       (lane1_length),
    .lane1_alloc        (lane1_alloc),
    .ordinal_refund     (ordinal_refund),
    .tile_end           (tile_end),
    .tile_end_slot      (tile_end_slot),
    .tile_end_records   (tile_end_records),
    .ordinal_busy       (ordinal_busy),
    .error_range        (error_range),
    .error_full         (error_full)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  vbr_lane u_lane0 (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .pair_valid         (pair_valid),
    .run_number         (run0_number),
    .draw               (lane0_draw),
    .base               (lane0_base),
    .alloc              (lane0_alloc),
    .ordinal            (lane0_ordinal),
    .slot               (ordinal_slot),
    .desc_write         (desc_write),
    .desc_read          (desc_read),
    .desc_index         (desc_index),
    .desc_write_data    (desc_write_data),
    .desc_read_data     (desc_read_data),
    .record_valid       (lane0_record_valid),
    .record_ordinal     (lane0_record_ordinal),
    .record_slot        (lane0_record_slot),
    .record_attr_base   (lane0_record_attr_base),
    .record_instance    (lane0_record_instance),
    .record_primitive   (lane0_record_primitive),
    .record_inst_stride (lane0_record_inst_stride),
    .record_prim_stride (lane0_record_prim_stride),
    .lane_busy          (lane0_busy),
    .bist_active        (bist_active),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_expect        (bist_expect),
    .bist_mismatch      (lane0_mismatch)
  );

  // Descriptor reads are served by lane 0 alone.
  vbr_lane u_lane1 (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .pair_valid         (pair_valid),
    .run_number         (run1_number),
    .draw               (lane1_draw),
    .base               (lane1_base),
    .alloc              (lane1_alloc),
    .ordinal            (lane1_ordinal),
    .slot               (ordinal_slot),
    .desc_write         (desc_write),
    .desc_read          (1'b0),
    .desc_index         (desc_index),
    .desc_write_data    (desc_write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .desc_read_data     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .record_valid       (lane1_record_valid),
    .record_ordinal     (lane1_record_ordinal),
    .record_slot        (lane1_record_slot),
    .record_attr_base   (lane1_record_attr_base),
    .record_instance    (lane1_record_instance),
    .record_primitive   (lane1_record_primitive),
    .record_inst_stride (lane1_record_inst_stride),
    .record_prim_stride (lane1_record_prim_stride),
    .lane_busy          (lane1_busy),
    .bist_active        (bist_active),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_expect        (bist_expect),
    .bist_mismatch      (lane1_mismatch)
  );

  // ==========================================================================
  // Pixel maps
  // ==========================================================================

  vbr_expand u_expand (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .bist_active        (bist_active),
    .ordinal_pair_valid (ordinal_pair_valid),
    .ordinal_last       (ordinal_last),
    .ordinal_slot       (ordinal_slot),
    .lane0_valid        (lane0_valid),
    .lane0_ordinal      (lane0_ordinal),
    .lane0_length       (lane0_length),
    .lane1_valid        (lane1_valid),
    .lane1_ordinal      (lane1_ordinal),
    .lane1_length       (lane1_length),
    .shade_map_read     (shade_map_read),
    .shade_map_address  (shade_map_address),
    .shade_slot         (shade_slot),
    .map_read_data      (map_read_data),
    .expand_pop         (expand_pop),
    .words_done         (words_done),
    .words_done_slot    (words_done_slot),
    .expand_busy        (expand_busy),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_expect        (bist_expect),
    .bist_mismatch      (expand_mismatch)
  );

  // ==========================================================================
  // Gather and shade
  // ==========================================================================

  vbr_gather u_gather (
    .clk                      (clk),
    .rst                      (rst),
    .test_mode                (test_mode),
    .lane0_record_valid       (lane0_record_valid),
    .lane0_record_ordinal     (lane0_record_ordinal),
    .lane0_record_slot        (lane0_record_slot),
    .lane0_record_attr_base   (lane0_record_attr_base),
    .lane0_record_instance    (lane0_record_instance),
    .lane0_record_primitive   (lane0_record_primitive),
    .lane0_record_inst_stride (lane0_record_inst_stride),
    .lane0_record_prim_stride (lane0_record_prim_stride),
    .lane1_record_valid       (lane1_record_valid),
    .lane1_record_ordinal     (lane1_record_ordinal),
    .lane1_record_slot        (lane1_record_slot),
    .lane1_record_attr_base   (lane1_record_attr_base),
    .lane1_record_instance    (lane1_record_instance),
    .lane1_record_primitive   (lane1_record_primitive),
    .lane1_record_inst_stride (lane1_record_inst_stride),
    .lane1_record_prim_stride (lane1_record_prim_stride),
    .pair_valid               (pair_valid),
    .pair_first               (pair_first),
    .pair_slot                (pair_slot),
    .tile_end                 (tile_end),
    .tile_end_slot            (tile_end_slot),
    .tile_end_records         (tile_end_records),
    .words_done               (words_done),
    .words_done_slot          (words_done_slot),
    .shade_take               (shade_take),
    .shade_done               (shade_done),
    .shade_slot               (shade_slot),
    .shade_attr_read          (shade_attr_read),
    .shade_attr_address       (shade_attr_address),
    .req_valid                (req_valid),
    .req_ready                (req_ready),
    .req_addr                 (req_addr),
    .req_tag                  (req_tag),
    .ret_valid                (ret_valid),
    .ret_tag                  (ret_tag),
    .ret_data                 (ret_data),
    .slot_free                (slot_free),
    .slot_ready               (slot_ready),
    .record_done              (record_done),
    .attr_word                (attr_word),
    .gather_busy              (gather_busy),
    .error_tag                (error_tag),
    .bist_active              (bist_active),
    .bist_read                (bist_read),
    .bist_write               (bist_write),
    .bist_address             (bist_address),
    .bist_data                (bist_data),
    .bist_expect              (bist_expect),
    .bist_mismatch            (gather_mismatch)
  );

  vbr_shade u_shade (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .bist_active        (bist_active),
    .slot_ready         (slot_ready),
    .shade_take         (shade_take),
    .shade_done         (shade_done),
    .shade_slot         (shade_slot),
    .shade_map_read     (shade_map_read),
    .shade_map_address  (shade_map_address),
    .map_read_data      (map_read_data),
    .shade_attr_read    (shade_attr_read),
    .shade_attr_address (shade_attr_address),
    .attr_word          (attr_word),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .pix_data           (pix_data),
    .pix_last           (pix_last),
    .attr_valid         (attr_valid),
    .attr_addr          (attr_addr),
    .attr_data          (attr_data),
    .attr_release       (attr_release)
  );

  // ==========================================================================
  // Registers and BIST
  // ==========================================================================

  vbr_regs u_regs (
    .clk                (clk),
    .core_rst           (core_rst),
    .test_mode          (test_mode),
    .pclk               (pclk),
    .presetn            (presetn),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .ingest_busy        (ingest_busy),
    .ordinal_busy       (ordinal_busy),
    .lane0_busy         (lane0_busy),
    .lane1_busy         (lane1_busy),
    .expand_busy        (expand_busy),
    .gather_busy        (gather_busy),
    .slot_free          (slot_free),
    .error_long         (error_long),
    .error_short        (error_short),
    .error_range        (error_range),
    .error_full         (error_full),
    .error_tag          (error_tag),
    .config_enable      (config_enable),
    .config_draw_count  (config_draw_count),
    .config_prim_count  (config_prim_count),
    .base_write         (base_write),
    .base_index         (base_index),
    .base_write_data    (base_write_data),
    .base_read_data     (base_read_data),
    .desc_write         (desc_write),
    .desc_read          (desc_read),
    .desc_index         (desc_index),
    .desc_write_data    (desc_write_data),
    .desc_read_data     (desc_read_data),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_map           (bist_map)
  );

  // A test_bist_en edge starts BIST only with ENABLE 0 and the block idle,
  // taken live because u_regs' idle register is renewed only by an APB
  // command. A beat taken as ENABLE falls reaches ingest_busy two cycles
  // later, so run_ready and held_valid cover those cycles.
  assign bist_pin_allowed = ~config_enable & ~run_ready & ~held_valid & (&slot_free)
                            & ~(ingest_busy | ordinal_busy | lane0_busy | lane1_busy | expand_busy | gather_busy);

  vbr_bist u_bist (
    .clk                (clk),
    .core_rst           (core_rst),
    .test_mode          (test_mode),
    .test_bist_en       (test_bist_en),
    .bist_pin_allowed   (bist_pin_allowed),
    .bist_start         (bist_start),
    .test_bist_done     (test_bist_done),
    .test_bist_fail     (test_bist_fail),
    .rst                (rst),
    .bist_active        (bist_active),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_expect        (bist_expect),
    .bist_mismatch      (bist_mismatch),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_map           (bist_map)
  );

endmodule
