// ============================================================================
// saumur_vbr_tb.sv  Self-checking top-level testbench of Saumur-VBR
// ============================================================================
`timescale 1ns/1ps

module saumur_vbr_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam int MAX_BEATS   = 4096;
  localparam int MAX_TILES   = 32;
  localparam int MAX_PIX     = MAX_TILES * 256;
  localparam int MAX_REQ     = MAX_TILES * 256;
  localparam int MAX_WRITES  = 1024;
  localparam int TAGS        = 50;
  localparam int LATENCY     = 48;
  localparam int MACROS      = 14;

  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] STATUS     = 12'h004;
  localparam logic [11:0] ERRORS     = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] DRAW_COUNT = 12'h010;
  localparam logic [11:0] PRIM_COUNT = 12'h014;
  localparam logic [11:0] BIST_MAP   = 12'h018;
  localparam logic [11:0] CONFIG     = 12'h01C;
  localparam logic [11:0] DESC_DATA0 = 12'h040;
  localparam logic [11:0] DESC_CTRL  = 12'h060;
  localparam logic [11:0] BASE0      = 12'h100;

  localparam int MACRO_WORDS [MACROS] = '{64, 64, 64, 64, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256};

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         run_valid;
  logic         run_ready;
  logic [255:0] run_data;
  logic         run_last;
  logic         req_valid;
  logic         req_ready;
  logic [34:0]  req_addr;
  logic [5:0]   req_tag;
  logic         ret_valid;
  logic [5:0]   ret_tag;
  logic [255:0] ret_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [63:0]  pix_data;
  logic         pix_last;
  logic         attr_valid;
  logic [7:0]   attr_addr;
  logic [255:0] attr_data;
  logic         attr_release;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         test_mode;
  logic         test_scan_en;
  logic [7:0]   test_scan_in;
  logic [7:0]   test_scan_out;
  logic         test_bist_en;
  logic         test_bist_done;
  logic         test_bist_fail;


  // Inputs reach the pins 50 ps after the edge, so that a path from an input to an output shows
  logic          run_valid_pin;
  logic [255:0]  run_data_pin;
  logic          run_last_pin;
  logic          req_ready_pin;
  logic          ret_valid_pin;
  logic [5:0]    ret_tag_pin;
  logic [255:0]  ret_data_pin;
  logic          pix_ready_pin;
  logic          attr_valid_pin;
  logic [7:0]    attr_addr_pin;
  logic          attr_release_pin;
  logic          apb_psel_pin;
  logic          apb_penable_pin;
  logic          apb_pwrite_pin;
  logic [11:0]   apb_paddr_pin;
  logic [31:0]   apb_pwdata_pin;
  assign #(0.05) run_valid_pin = run_valid;
  assign #(0.05) run_data_pin = run_data;
  assign #(0.05) run_last_pin = run_last;
  assign #(0.05) req_ready_pin = req_ready;
  assign #(0.05) ret_valid_pin = ret_valid;
  assign #(0.05) ret_tag_pin = ret_tag;
  assign #(0.05) ret_data_pin = ret_data;
  assign #(0.05) pix_ready_pin = pix_ready;
  assign #(0.05) attr_valid_pin = attr_valid;
  assign #(0.05) attr_addr_pin = attr_addr;
  assign #(0.05) attr_release_pin = attr_release;
  assign #(0.05) apb_psel_pin = apb_psel;
  assign #(0.05) apb_penable_pin = apb_penable;
  assign #(0.05) apb_pwrite_pin = apb_pwrite;
  assign #(0.05) apb_paddr_pin = apb_paddr;
  assign #(0.05) apb_pwdata_pin = apb_pwdata;

  saumur_vbr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .run_valid      (run_valid_pin),
    .run_ready      (run_ready),
    .run_data       (run_data_pin),
    .run_last       (run_last_pin),
    .req_valid      (req_valid),
    .req_ready      (req_ready_pin),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .ret_valid      (ret_valid_pin),
    .ret_tag        (ret_tag_pin),
    .ret_data       (ret_data_pin),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready_pin),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .attr_valid     (attr_valid_pin),
    .attr_addr      (attr_addr_pin),
    .attr_data      (attr_data),
    .attr_release   (attr_release_pin),
    .apb_psel       (apb_psel_pin),
    .apb_penable    (apb_penable_pin),
    .apb_pwrite     (apb_pwrite_pin),
    .apb_paddr      (apb_paddr_pin),
    .apb_pwdata     (apb_pwdata_pin),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .test_scan_in   (test_scan_in),
    .test_scan_out  (test_scan_out),
    .test_bist_en   (test_bist_en),
    .test_bist_done (test_bist_done),
    .test_bist_fail (test_bist_fail)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================
  string test_name = "workload";
  bit    finished  = 1'b0;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s (time %0.3f ns)", test_name, message, $realtime);
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real clk_period_ns = 0.909;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns  = clk_period_ns - clk_high_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // APB clock at 10.013 ns so that its phase to clk sweeps through every value
  initial begin
    pclk = 1'b0;
    #(3.217);
    forever begin
      pclk = 1'b1;
      #(5.006);
      pclk = 1'b0;
      #(5.007);
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Outputs change only at an edge of their own clock
  realtime clk_edge_ns  = -1.0;
  realtime pclk_edge_ns = -1.0;

  always @(posedge clk) begin
    clk_edge_ns = $realtime;
  end

  always @(posedge pclk) begin
    pclk_edge_ns = $realtime;
  end

  always @(run_ready, req_valid, req_addr, req_tag, pix_valid, pix_data, pix_last, attr_data,
           test_bist_done, test_bist_fail) begin
    if (reset_seen && $realtime != clk_edge_ns) begin
      fail("a clk-domain output changed between clk edges");
    end
  end

  always @(apb_prdata, apb_pready, apb_pslverr, apb_irq) begin
    if (reset_seen && $realtime != pclk_edge_ns) begin
      fail("an APB output changed between pclk edges");
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [259:0] beat_mem [0:MAX_BEATS-1];
  logic [63:0]  pix_mem  [0:MAX_PIX-1];
  logic [34:0]  req_mem  [0:MAX_REQ-1];
  logic [119:0] tile_mem [0:MAX_TILES];
  logic [43:0]  apb_mem  [0:MAX_WRITES];

  int tiles;
  int tile_beats      [MAX_TILES];
  int tile_records    [MAX_TILES];
  int tile_errors     [MAX_TILES];
  int tile_runs       [MAX_TILES];
  int tile_pixels     [MAX_TILES];
  int tile_lane0      [MAX_TILES];
  int tile_lane1      [MAX_TILES];
  int tile_exact      [MAX_TILES];
  int tile_beat_base  [MAX_TILES+1];
  int tile_req_base   [MAX_TILES+1];
  int case_errors;

  logic [19:0]  table_base [64];
  logic [31:0]  table_desc [64][8];
  logic [31:0]  table_draw_count;
  logic [31:0]  table_prim_count;

  task automatic load_case(input string name);
    string path;
    for (int index = 0; index <= MAX_TILES; index++) begin
      tile_mem[index] = '0;
    end
    path = {"tests/cases/", name, ".beats"};
    $readmemh(path, beat_mem);
    path = {"tests/cases/", name, ".pix"};
    $readmemh(path, pix_mem);
    path = {"tests/cases/", name, ".req"};
    $readmemh(path, req_mem);
    path = {"tests/cases/", name, ".tile"};
    $readmemh(path, tile_mem);
    tiles = int'(tile_mem[0][15:0]);
    if (tiles < 1 || tiles > MAX_TILES) begin
      fail($sformatf("case %s has %0d tiles", name, tiles));
    end
    tile_beat_base[0] = 0;
    tile_req_base[0]  = 0;
    case_errors       = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      tile_beats[tile]   = int'(tile_mem[tile + 1][119:104]);
      tile_records[tile] = int'(tile_mem[tile + 1][103:88]);
      tile_errors[tile]  = int'(tile_mem[tile + 1][87:80]);
      tile_runs[tile]    = int'(tile_mem[tile + 1][79:64]);
      tile_pixels[tile]  = int'(tile_mem[tile + 1][63:40]);
      tile_lane0[tile]   = int'(tile_mem[tile + 1][39:24]);
      tile_lane1[tile]   = int'(tile_mem[tile + 1][23:8]);
      tile_exact[tile]   = int'(tile_mem[tile + 1][7:0]);
      tile_beat_base[tile + 1] = tile_beat_base[tile] + tile_beats[tile];
      tile_req_base[tile + 1]  = tile_req_base[tile] + 2 * tile_records[tile];
      case_errors |= tile_errors[tile];
    end
    $display("case %s: %0d tiles, %0d beats, %0d requests", name, tiles, tile_beat_base[tiles], tile_req_base[tiles]);
  endtask

  // ==========================================================================
  // Record data
  // ==========================================================================
  function automatic logic [255:0] record_word(input logic [34:0] address);
    logic [255:0] word;
    logic [63:0]  mix;
    for (int lane = 0; lane < 4; lane++) begin
      mix = {29'd0, address} * 64'h9E3779B97F4A7C15 + 64'(lane + 1) * 64'hD1B54A32D192ED03;
      mix = mix ^ (mix >> 29);
      mix = mix * 64'hBF58476D1CE4E5B9;
      mix = mix ^ (mix >> 32);
      word[64 * lane +: 64] = mix;
    end
    return word;
  endfunction

  // ==========================================================================
  // Macro access counts
  // ==========================================================================
  longint expect_reads  [MACROS];
  longint expect_writes [MACROS];
  longint base_reads    [MACROS];
  longint base_writes   [MACROS];
  longint expect_desc_reads;
  bit     lanes_exact;
  bit     buffers_alternate;
  longint beats_taken;

  task automatic counts_start();
    for (int macro = 0; macro < MACROS; macro++) begin
      base_reads[macro]    = vbr_macro_count_pkg::reads[macro];
      base_writes[macro]   = vbr_macro_count_pkg::writes[macro];
      expect_reads[macro]  = 0;
      expect_writes[macro] = 0;
    end
    expect_desc_reads = 0;
    lanes_exact       = 1'b1;
    buffers_alternate = 1'b1;
    beats_taken       = 0;
  endtask

  function automatic longint reads_now(input int macro);
    return longint'(vbr_macro_count_pkg::reads[macro]) - base_reads[macro];
  endfunction

  function automatic longint writes_now(input int macro);
    return longint'(vbr_macro_count_pkg::writes[macro]) - base_writes[macro];
  endfunction

  task automatic check_claims();
    for (int macro = 0; macro < MACROS; macro++) begin
      if (vbr_macro_count_pkg::claims[macro] != 1) begin
        fail($sformatf("macro %0d is claimed by %0d model instances (counting needs one)", macro,
                       vbr_macro_count_pkg::claims[macro]));
      end
    end
  endtask

  task automatic counts_check(input string what);
    longint buffers;
    for (int macro = 4; macro < MACROS; macro++) begin
      if (reads_now(macro) != expect_reads[macro] || writes_now(macro) != expect_writes[macro]) begin
        fail($sformatf("%s: macro %0d has %0d reads and %0d writes, expected %0d and %0d", what, macro,
                       reads_now(macro), writes_now(macro), expect_reads[macro], expect_writes[macro]));
      end
    end
    for (int macro = 2; macro < 4; macro++) begin
      if (writes_now(macro) != expect_writes[macro]) begin
        fail($sformatf("%s: descriptor copy %0d has %0d writes, expected %0d", what, macro - 2,
                       writes_now(macro), expect_writes[macro]));
      end
    end
    if (lanes_exact) begin
      for (int macro = 2; macro < 4; macro++) begin
        if (reads_now(macro) != expect_reads[macro]) begin
          fail($sformatf("%s: descriptor copy %0d has %0d reads, expected %0d", what, macro - 2,
                         reads_now(macro), expect_reads[macro]));
        end
      end
    end
    else if (reads_now(2) + reads_now(3) != expect_desc_reads) begin
      fail($sformatf("%s: descriptor copies have %0d reads, expected %0d", what, reads_now(2) + reads_now(3),
                     expect_desc_reads));
    end
    buffers = expect_writes[0] + expect_writes[1];
    if (writes_now(0) + writes_now(1) != buffers || reads_now(0) + reads_now(1) != buffers) begin
      fail($sformatf("%s: run buffers have %0d/%0d writes and %0d/%0d reads, expected %0d beats in all", what,
                     writes_now(0), writes_now(1), reads_now(0), reads_now(1), buffers));
    end
    if (buffers_alternate && (writes_now(0) - writes_now(1) > 1 || writes_now(1) - writes_now(0) > 1)) begin
      fail($sformatf("%s: run buffer writes %0d and %0d do not alternate", what, writes_now(0), writes_now(1)));
    end
    $display("check %s: macro accesses match (maps %0d/%0d writes, banks %0d writes, descriptors %0d/%0d reads, buffers %0d)",
             what, writes_now(4), writes_now(5), writes_now(6) + writes_now(10), reads_now(2), reads_now(3), buffers);
  endtask

  // ==========================================================================
  // Reset view of the clk side
  // ==========================================================================
  int  rst_low_edges  = 0;
  int  rst_high_edges = 1000;
  bit  reset_seen     = 1'b0;
  bit  core_reset_window;

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_edges  <= rst_low_edges + 1;
      rst_high_edges <= 0;
      if (rst_low_edges >= 4) begin
        reset_seen <= 1'b1;
      end
    end
    else begin
      rst_high_edges <= rst_high_edges + 1;
      if (rst_high_edges >= 3) begin
        rst_low_edges <= 0;
      end
    end
  end

  // Outputs are judged from the fifth edge of a reset to the second edge after it
  assign core_reset_window = (!rst_n && rst_low_edges >= 4) || (rst_n && rst_high_edges < 2 && rst_low_edges >= 4);

  // ==========================================================================
  // Agent controls, changed by the sequence at the falling edge of clk
  // ==========================================================================
  bit  agents_on        = 1'b0;
  int  ts_stop          = 0;
  int  ts_gap_percent   = 0;
  longint ts_start_at [MAX_TILES];
  bit  ts_forbid        = 1'b0;
  bit  ca_random        = 1'b0;
  int  ca_ready_percent = 100;
  int  ca_max_latency   = LATENCY;
  bit  stray_request    = 1'b0;
  int  stray_tag        = 0;
  bit  stray_duplicate  = 1'b0;
  int  strays_sent      = 0;
  int  sh_ready_percent = 100;
  int  sh_read_percent  = 100;
  int  sh_release_delay = 0;
  bit  sh_release_now   = 1'b1;
  int  ts_pause_beat    = -1;
  int  ts_pause_cycles  = 0;
  longint ts_pause_until = 0;
  bit  pix_forbid       = 1'b0;
  int  sh_early_percent = 0;
  bit  sh_hold_release  = 1'b0;
  int  zero_reads       = 0;
  bit  reset_inject     = 1'b0;
  bit  pin_probe        = 1'b0;
  bit  bist_quiet       = 1'b0;
  bit  sweep_release_first = 1'b0;
  int  sweep_probe_cycle = 0;
  int  sweep_probe_tag   = 0;
  bit  stray_held       = 1'b0;
  bit  sh_release_with  = 1'b0;
  int  build_reads      = 0;
  int  sh_extra_tile    = -1;
  int  sh_extra_gap     = 0;
  int  sh_extra_hold    = 0;
  bit  sh_read_releasing = 1'b0;

  // ==========================================================================
  // Agent state
  // ==========================================================================
  int      ts_tile;
  int      ts_beat;
  int      ts_wait;
  longint  run_first [MAX_TILES];
  longint  run_last_cycle [MAX_TILES];
  realtime run_first_ns [MAX_TILES];
  int      runs_taken [MAX_TILES];

  bit      outstanding [64];
  int      tag_request [64];
  longint  tag_due     [64];
  int      unanswered;
  int      ca_request;
  bit      ret_real;
  int      ret_real_tag;
  longint  ret_first  [MAX_TILES];
  realtime ret_first_ns [MAX_TILES];
  longint  ret_last   [MAX_TILES];
  int      ret_count  [MAX_TILES];
  int      last_return_tag;
  bit      last_return_valid;

  int      sh_tile;
  int      sh_word;
  bit      sh_seen     [128];
  int      sh_list     [128];
  int      sh_count;
  int      sh_pick;
  bit      sh_released;
  bit      sh_last_taken;
  bit      sh_early;
  int      sh_wait;
  int      sh_reads    [MAX_TILES];
  int      sh_slot     [MAX_TILES];
  longint  pix_first   [MAX_TILES];
  longint  pix_last_at [MAX_TILES];
  longint  release_on  [MAX_TILES];
  longint  pix_offered [MAX_TILES];
  longint  extra_on;
  int      releases_before = 0;
  int      releases_with   = 0;
  int      releases_after  = 0;
  int      tiles_done;
  longint  map_reads_mark [2];
  bit      rd_pending  [8];
  logic [255:0] rd_expect [8];
  int      rd_tile     [8];
  logic [255:0] attr_hold;
  int      reads_in_flight;
  longint  returns_total;
  longint  attr_checks;
  longint  pix_checks;
  longint  req_checks;

  function automatic int tile_of_request(input int request);
    for (int tile = 0; tile < tiles; tile++) begin
      if (request < tile_req_base[tile + 1]) begin
        return tile;
      end
    end
    return tiles;
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic agents_restart(input int tile);
    ts_tile = tile;
    ts_beat = tile_beat_base[tile];
    ts_wait = 0;
    for (int tag = 0; tag < 64; tag++) begin
      outstanding[tag] = 1'b0;
    end
    unanswered      = 0;
    ca_request      = tile_req_base[tile];
    ret_real        = 1'b0;
    last_return_valid = 1'b0;
    sh_tile         = tile;
    sh_word         = 0;
    sh_count        = 0;
    sh_pick         = 0;
    sh_released     = 1'b0;
    sh_last_taken   = 1'b0;
    sh_early        = 1'b0;
    sh_wait         = 0;
    reads_in_flight = 0;
    for (int ordinal = 0; ordinal < 128; ordinal++) begin
      sh_seen[ordinal] = 1'b0;
    end
    for (int slot = 0; slot < 8; slot++) begin
      rd_pending[slot] = 1'b0;
    end
    for (int index = tile; index < MAX_TILES; index++) begin
      run_first[index]  = -1;
      ret_first[index]  = -1;
      ret_count[index]  = 0;
      runs_taken[index] = 0;
      sh_reads[index]   = 0;
      sh_slot[index]    = -1;
      pix_offered[index] = -1;
    end
    extra_on = -1;
    tiles_done = tile;
    map_reads_mark[0] = vbr_macro_count_pkg::reads[4];
    map_reads_mark[1] = vbr_macro_count_pkg::reads[5];
  endtask

  // ==========================================================================
  // Tile store, cache and shader, in one process so that their order is fixed
  // ==========================================================================
  always @(posedge clk) begin
    int           slot_now;
    int           tile;
    int           request;
    int           best;
    longint       due;
    logic [255:0] beat;
    logic [7:0]   ordinal;
    longint       map0_delta;
    longint       map1_delta;

    // Output levels during reset and BIST
    if (core_reset_window && (run_ready || req_valid || pix_valid)) begin
      fail($sformatf("run_ready %b req_valid %b pix_valid %b during reset", run_ready, req_valid, pix_valid));
    end
    if (core_reset_window && attr_data !== '0) begin
      fail("attr_data is not zero during reset");
    end
    if (bist_quiet && (run_ready || req_valid || pix_valid)) begin
      fail($sformatf("run_ready %b req_valid %b pix_valid %b while BIST runs", run_ready, req_valid, pix_valid));
    end

    if (!rst_n) begin
      // Reset: drop all transfers; runs restart at the first beat of the interrupted tile
      run_valid    <= 1'b0;
      req_ready    <= 1'b0;
      pix_ready    <= 1'b0;
      ret_valid    <= 1'b0;
      attr_valid   <= 1'b0;
      attr_release <= 1'b0;
      if (agents_on) begin
        agents_restart(ts_tile);
      end
      if (reset_inject && rst_low_edges >= 4 && rst_low_edges < 30) begin
        ret_valid    <= rst_low_edges[0];
        ret_tag      <= 6'(rst_low_edges % TAGS);
        ret_data     <= {8{$urandom}};
        attr_valid   <= 1'b1;
        attr_addr    <= 8'($urandom);
        attr_release <= (rst_low_edges == 10);
      end
    end
    else if (agents_on) begin
      slot_now = int'(cycle % 8);

      // ------------------------------------------------------------------
      // Attribute data check
      // ------------------------------------------------------------------
      if (core_reset_window) begin
        attr_hold = '0;
        for (int slot = 0; slot < 8; slot++) begin
          if (rd_pending[slot]) begin
            reads_in_flight--;
          end
          rd_pending[slot] = 1'b0;
        end
      end
      else if (reset_seen) begin
        if (rd_pending[slot_now]) begin
          if (attr_data !== rd_expect[slot_now]) begin
            fail($sformatf("attr_data mismatch in tile %0d: got %h expected %h", rd_tile[slot_now], attr_data,
                           rd_expect[slot_now]));
          end
          attr_hold = attr_data;
          rd_pending[slot_now] = 1'b0;
          reads_in_flight--;
          attr_checks++;
        end
        else if (bist_quiet && attr_data === '0) begin
          attr_hold = '0;
        end
        else if (attr_data !== attr_hold) begin
          fail($sformatf("attr_data changed without a read: %h, held %h", attr_data, attr_hold));
        end
      end

      // ------------------------------------------------------------------
      // Tile store
      // ------------------------------------------------------------------
      if (run_valid && run_ready) begin
        if (ts_forbid) begin
          fail($sformatf("beat of tile %0d accepted while the reader is disabled at a tile boundary", ts_tile));
        end
        if (run_first[ts_tile] < 0) begin
          run_first[ts_tile]    = cycle;
          run_first_ns[ts_tile] = $realtime;
        end
        run_last_cycle[ts_tile] = cycle;
        beat = beat_mem[ts_beat][255:0];
        for (int run = 0; run < 8; run++) begin
          if (beat[32 * run + 20 +: 12] != 0) begin
            runs_taken[ts_tile]++;
          end
        end
        beats_taken++;
        expect_writes[ts_beat % 2] += 1;
        expect_reads[ts_beat % 2]  += 1;
        if (beat_mem[ts_beat][256]) begin
          ts_tile++;
        end
        ts_beat++;
        ts_wait = 0;
        if (ts_beat == ts_pause_beat) begin
          ts_pause_until = cycle + ts_pause_cycles;
        end
      end
      if (run_valid && !run_ready) begin
        run_valid <= 1'b1;
      end
      else if (ts_tile < ts_stop && reset_seen && cycle >= ts_start_at[ts_tile] &&
               !(ts_beat == ts_pause_beat && cycle < ts_pause_until) && !chance(ts_gap_percent)) begin
        run_valid <= 1'b1;
        run_data  <= beat_mem[ts_beat][255:0];
        run_last  <= beat_mem[ts_beat][256];
      end
      else begin
        run_valid <= 1'b0;
      end

      // ------------------------------------------------------------------
      // Cache: returns on the port in this cycle free their tags first
      // ------------------------------------------------------------------
      if (ret_valid && ret_real) begin
        outstanding[ret_real_tag] = 1'b0;
        unanswered--;
        tile = tile_of_request(tag_request[ret_real_tag]);
        if (ret_first[tile] < 0) begin
          ret_first[tile]    = cycle;
          ret_first_ns[tile] = $realtime;
        end
        ret_last[tile] = cycle;
        ret_count[tile]++;
        returns_total++;
        last_return_tag   = ret_real_tag;
        last_return_valid = 1'b1;
      end
      else begin
        last_return_valid = 1'b0;
      end
      if (req_valid && req_ready) begin
        if (req_tag >= TAGS) begin
          fail($sformatf("request tag %0d is beyond 49", req_tag));
        end
        if (outstanding[req_tag]) begin
          fail($sformatf("request tag %0d is still outstanding", req_tag));
        end
        if (ca_request >= tile_req_base[tiles]) begin
          fail($sformatf("request %h beyond the expected %0d", req_addr, tile_req_base[tiles]));
        end
        if (req_addr !== req_mem[ca_request]) begin
          fail($sformatf("request %0d (tile %0d) address %h, expected %h", ca_request - tile_req_base[tile_of_request(ca_request)],
                         tile_of_request(ca_request), req_addr, req_mem[ca_request]));
        end
        outstanding[req_tag] = 1'b1;
        tag_request[req_tag] = ca_request;
        due = cycle + LATENCY;
        if (ca_random) begin
          due = cycle + LATENCY + ($urandom % (ca_max_latency - LATENCY + 1));
        end
        tag_due[req_tag] = due;
        unanswered++;
        ca_request++;
        req_checks++;
      end
      if (unanswered > LATENCY) begin
        fail($sformatf("%0d requests unanswered at a cycle boundary", unanswered));
      end

      // Next cycle's return: the earliest due, or a stray
      best = -1;
      for (int tag = 0; tag < 64; tag++) begin
        if (outstanding[tag] && tag_due[tag] <= cycle + 1 && (best < 0 || tag_due[tag] < tag_due[best])) begin
          best = tag;
        end
      end
      if (!ca_random && best >= 0 && tag_due[best] != cycle + 1) begin
        fail($sformatf("the cache could not answer tag %0d at 48 cycles", best));
      end
      if (stray_request && best < 0 && (!stray_duplicate || (last_return_valid && !outstanding[last_return_tag])) &&
          (!stray_held || (req_valid && !req_ready))) begin
        // A held stray carries the tag of the request waiting on the port, which stays there one cycle more
        stray_request = 1'b0;
        ret_valid <= 1'b1;
        ret_tag   <= stray_duplicate ? 6'(last_return_tag) : stray_held ? req_tag : 6'(stray_tag);
        ret_data  <= {8{$urandom}};
        req_ready <= 1'b0;
        ret_real  = 1'b0;
        strays_sent++;
        if (!stray_duplicate && !stray_held && outstanding[stray_tag]) begin
          fail("bench: stray tag is outstanding");
        end
      end
      else begin
        if (best >= 0) begin
          ret_valid    <= 1'b1;
          ret_tag      <= 6'(best);
          ret_data     <= record_word(req_mem[tag_request[best]]);
          ret_real     = 1'b1;
          ret_real_tag = best;
        end
        else begin
          ret_valid <= 1'b0;
          ret_real  = 1'b0;
        end
        if (ca_random) begin
          req_ready <= (unanswered - (best >= 0 ? 1 : 0) < LATENCY) && chance(ca_ready_percent);
        end
        else begin
          req_ready <= !(stray_request && stray_held);
        end
      end

      // ------------------------------------------------------------------
      // Shader: pixel words
      // ------------------------------------------------------------------
      if (pix_forbid && pix_valid) begin
        fail($sformatf("tile %0d offered to the shader before its run_last beat", sh_tile));
      end
      if (pix_valid && sh_tile < tiles && sh_word == 0 && pix_offered[sh_tile] < 0) begin
        pix_offered[sh_tile] = cycle;
      end
      if (pix_valid && pix_ready) begin
        if (sh_tile >= tiles) begin
          fail($sformatf("pixel word %h beyond the last tile", pix_data));
        end
        if (sh_word == 0) begin
          map0_delta = longint'(vbr_macro_count_pkg::reads[4]) - map_reads_mark[0];
          map1_delta = longint'(vbr_macro_count_pkg::reads[5]) - map_reads_mark[1];
          if ((map0_delta > 0) == (map1_delta > 0)) begin
            fail($sformatf("tile %0d: pixel map reads %0d and %0d before its first word", sh_tile, map0_delta, map1_delta));
          end
          sh_slot[sh_tile]   = map0_delta > 0 ? 0 : 1;
          pix_first[sh_tile] = cycle;
        end
        if (pix_data !== pix_mem[256 * sh_tile + sh_word]) begin
          fail($sformatf("tile %0d word %0d: pix_data %h, expected %h", sh_tile, sh_word, pix_data,
                         pix_mem[256 * sh_tile + sh_word]));
        end
        if (pix_last !== (sh_word == 255)) begin
          fail($sformatf("tile %0d word %0d: pix_last %b", sh_tile, sh_word, pix_last));
        end
        pix_checks++;
        for (int pixel = 0; pixel < 8; pixel++) begin
          ordinal = pix_data[8 * pixel +: 8];
          if (ordinal != 8'hFF && !sh_seen[ordinal[6:0]]) begin
            sh_seen[ordinal[6:0]] = 1'b1;
            sh_list[sh_count]     = int'(ordinal[6:0]);
            sh_count++;
          end
        end
        if (sh_word == 0) begin
          sh_early = chance(sh_early_percent);
        end
        if (sh_word == 255) begin
          sh_last_taken = 1'b1;
          pix_last_at[sh_tile] = cycle;
          map_reads_mark[0] = vbr_macro_count_pkg::reads[4];
          map_reads_mark[1] = vbr_macro_count_pkg::reads[5];
        end
        sh_word++;
      end

      // Release once reads are done, before or after the last word
      attr_valid   <= 1'b0;
      attr_release <= 1'b0;
      if (sh_tile < tiles && !sh_released && (sh_last_taken || (sh_early && sh_word >= 100)) && !sh_hold_release) begin
        if ((sh_release_now || reads_in_flight == 0) && sh_wait >= sh_release_delay) begin
          attr_release <= 1'b1;
          sh_released = 1'b1;
          release_on[sh_tile] = cycle + 1;
          if (sh_tile == sh_extra_tile) begin
            extra_on = cycle + 1 + sh_extra_gap;
          end
          if (sh_read_releasing && sh_count > 0) begin
            // A read of the tile's first ordinal in the cycle of its pulse
            request = tile_req_base[sh_tile] + 2 * sh_list[0];
            attr_valid <= 1'b1;
            attr_addr  <= 8'({sh_list[0][6:0], 1'b0});
            rd_pending[(slot_now + 5) % 8] = 1'b1;
            rd_tile[(slot_now + 5) % 8]    = sh_tile;
            rd_expect[(slot_now + 5) % 8]  = record_word(req_mem[request]);
            reads_in_flight++;
            sh_reads[sh_tile]++;
          end
        end
        else begin
          sh_wait++;
        end
      end
      else if (sh_tile < tiles && !sh_released && sh_count > 0 && chance(sh_read_percent)) begin
        // Read a record of an ordinal already seen in this tile
        request = tile_req_base[sh_tile] + 2 * sh_list[sh_pick % sh_count] + int'(sh_pick[0] ^ sh_pick[3]);
        attr_valid <= 1'b1;
        attr_addr  <= 8'({sh_list[sh_pick % sh_count][6:0], 1'(sh_pick[0] ^ sh_pick[3])});
        rd_pending[(slot_now + 5) % 8] = 1'b1;
        rd_tile[(slot_now + 5) % 8]    = sh_tile;
        rd_expect[(slot_now + 5) % 8]  = record_word(req_mem[request]);
        reads_in_flight++;
        sh_reads[sh_tile]++;
        sh_pick = sh_pick + 1 + int'($urandom % 3);
      end
      else if (zero_reads > 0 && (sh_tile >= tiles || (ts_tile == sh_tile && run_first[sh_tile] < 0))) begin
        // Reads with no tile shading return zero
        attr_valid <= 1'b1;
        attr_addr  <= 8'($urandom);
        rd_pending[(slot_now + 5) % 8] = 1'b1;
        rd_tile[(slot_now + 5) % 8]    = sh_tile;
        rd_expect[(slot_now + 5) % 8]  = '0;
        reads_in_flight++;
        zero_reads--;
      end
      else if (build_reads > 0 && sh_tile < tiles && sh_count == 0 && ret_first[sh_tile] >= 0 &&
               ret_count[sh_tile] < 2 * tile_records[sh_tile]) begin
        // Reads while the tile's returns still arrive: it cannot be complete, so none shades
        attr_valid <= 1'b1;
        attr_addr  <= 8'($urandom);
        rd_pending[(slot_now + 5) % 8] = 1'b1;
        rd_tile[(slot_now + 5) % 8]    = sh_tile;
        rd_expect[(slot_now + 5) % 8]  = '0;
        reads_in_flight++;
        build_reads--;
      end

      // One more pulse, after the release of tile sh_extra_tile
      if (extra_on == cycle + 1) begin
        attr_release <= 1'b1;
      end

      // Tile done once both the last word and the release are seen
      if (sh_tile < tiles && sh_released && sh_last_taken) begin
        tile = sh_tile;
        expect_writes[4 + sh_slot[tile]] += 256;
        expect_reads[4 + sh_slot[tile]]  += 256;
        for (int bank = 0; bank < 4; bank++) begin
          expect_writes[6 + 4 * sh_slot[tile] + bank] += 2 * tile_records[tile];
          expect_reads[6 + 4 * sh_slot[tile] + bank]  += sh_reads[tile];
        end
        expect_reads[2] += tile_lane0[tile];
        expect_reads[3] += tile_lane1[tile];
        expect_desc_reads += tile_records[tile];
        if (!tile_exact[tile]) begin
          lanes_exact = 1'b0;
        end
        if (ret_count[tile] != 2 * tile_records[tile]) begin
          fail($sformatf("tile %0d shaded after %0d of its %0d returns", tile, ret_count[tile], 2 * tile_records[tile]));
        end
        if (release_on[tile] < pix_last_at[tile]) begin
          releases_before++;
        end
        else if (release_on[tile] == pix_last_at[tile]) begin
          releases_with++;
        end
        else begin
          releases_after++;
        end
        sh_tile++;
        sh_word       = 0;
        sh_count      = 0;
        sh_pick       = 0;
        sh_released   = 1'b0;
        sh_last_taken = 1'b0;
        sh_early      = 1'b0;
        sh_wait       = 0;
        for (int index = 0; index < 128; index++) begin
          sh_seen[index] = 1'b0;
        end
        tiles_done = sh_tile;
      end

      // The last word is held on the port, then taken together with the release
      if (sh_release_with && sh_tile < tiles && !sh_released && sh_word == 255) begin
        if (pix_valid && pix_last && !pix_ready) begin
          pix_ready    <= 1'b1;
          attr_release <= 1'b1;
          sh_released  = 1'b1;
          release_on[sh_tile] = cycle + 1;
        end
        else begin
          pix_ready <= 1'b0;
        end
      end
      else if (extra_on >= 0 && extra_on + sh_extra_hold >= cycle + 1 && sh_word == 0) begin
        // Word 0 is taken only after the extra pulse, and sh_extra_hold
        // cycles later, because a pulse from the first transfer on is the
        // tile's own release.
        pix_ready <= 1'b0;
      end
      else begin
        pix_ready <= chance(sh_ready_percent);
      end
    end
    else begin
      run_valid    <= 1'b0;
      req_ready    <= 1'b0;
      pix_ready    <= 1'b0;
      ret_valid    <= 1'b0;
      attr_valid   <= 1'b0;
      attr_release <= 1'b0;
      if (reset_seen && (req_valid || pix_valid)) begin
        fail($sformatf("req_valid %b pix_valid %b with no tile sent", req_valid, pix_valid));
      end
    end

    // Sweep probes in the first cycles after rst_n rises
    if (rst_n && sweep_release_first && rst_high_edges == 0) begin
      sweep_release_first = 1'b0;
      attr_release <= 1'b1;
    end
    if (rst_n && sweep_probe_cycle > 0 && rst_high_edges + 1 == sweep_probe_cycle) begin
      sweep_probe_cycle = 0;
      ret_valid <= 1'b1;
      ret_tag   <= 6'(sweep_probe_tag);
      ret_data  <= {8{$urandom}};
      ret_real  = 1'b0;
    end

    // Ports held by the sequence for first-cycle probes
    if (pin_probe && rst_n) begin
      pin_probe = 1'b0;
      ret_valid <= 1'b1;
      ret_tag   <= 6'd9;
      ret_data  <= {8{$urandom}};
      attr_valid   <= 1'b1;
      attr_addr    <= 8'h11;
      attr_release <= 1'b1;
      rd_pending[(int'(cycle % 8) + 5) % 8] = 1'b1;
      rd_tile[(int'(cycle % 8) + 5) % 8]    = sh_tile;
      rd_expect[(int'(cycle % 8) + 5) % 8]  = '0;
      reads_in_flight++;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  int presetn_low_edges = 0;
  longint apb_accesses  = 0;
  realtime apb_setup_ns = 0.0;
  longint desc_writes   = 0;
  longint desc_reads    = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      presetn_low_edges <= presetn_low_edges + 1;
      if (presetn_low_edges >= 3 && reset_seen && (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)) begin
        fail($sformatf("apb_pready %b apb_pslverr %b while presetn is applied", apb_pready, apb_pslverr));
      end
    end
    else begin
      presetn_low_edges <= 0;
    end
    if (reset_seen && apb_pslverr === 1'b1 && apb_pready !== 1'b1) begin
      fail("apb_pslverr high without apb_pready");
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit abandoned);
    int cycles;
    abandoned = 1'b0;
    error     = 1'b0;
    rdata     = '0;
    @(posedge pclk);
    apb_setup_ns = $realtime;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(posedge pclk);
    cycles = 1;
    if (!presetn) begin
      abandoned = 1'b1;
    end
    else begin
      apb_penable <= 1'b1;
      forever begin
        @(posedge pclk);
        cycles++;
        if (!presetn) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          break;
        end
        if (cycles > 40) begin
          fail($sformatf("APB access to %h hangs", address));
        end
      end
    end
    if (!abandoned) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      if (cycles > 16) begin
        fail($sformatf("APB access to %h took %0d pclk cycles", address, cycles));
      end
      if (write && !error && address == DESC_CTRL) begin
        if (wdata[8]) begin
          desc_writes++;
        end
        else begin
          desc_reads++;
        end
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_accesses++;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    apb_access(1'b1, address, wdata, rdata, error, abandoned);
    if (abandoned || error !== expect_error) begin
      fail($sformatf("APB write %h to %h: pslverr %b, expected %b", wdata, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    bit abandoned;
    apb_access(1'b0, address, 32'd0, rdata, error, abandoned);
    if (abandoned || error !== expect_error) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, rdata, value));
    end
  endtask

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  int depth;

  task automatic load_tables(input string name);
    string path;
    int count;
    logic [31:0] staging [8];
    for (int index = 0; index <= MAX_WRITES; index++) begin
      apb_mem[index] = '0;
    end
    path = {"tests/cases/", name, ".apb"};
    $readmemh(path, apb_mem);
    count = int'(apb_mem[0]);
    for (int index = 1; index <= count; index++) begin
      apb_write(apb_mem[index][43:32], apb_mem[index][31:0]);
      if (apb_mem[index][43:32] >= DESC_DATA0 && apb_mem[index][43:32] < DESC_CTRL) begin
        staging[(apb_mem[index][43:32] - DESC_DATA0) / 4] = apb_mem[index][31:0];
      end
      if (apb_mem[index][43:32] == DESC_CTRL) begin
        for (int word = 0; word < 8; word++) begin
          table_desc[apb_mem[index][5:0]][word] = staging[word];
        end
      end
      if (apb_mem[index][43:32] >= BASE0) begin
        table_base[(apb_mem[index][43:32] - BASE0) / 4] = apb_mem[index][19:0];
      end
      if (apb_mem[index][43:32] == DRAW_COUNT) begin
        table_draw_count = apb_mem[index][31:0];
      end
      if (apb_mem[index][43:32] == PRIM_COUNT) begin
        table_prim_count = apb_mem[index][31:0];
      end
    end
  endtask

  task automatic counts_bring();
    // descriptor accesses made over APB
    expect_writes[2] += desc_writes;
    expect_writes[3] += desc_writes;
    expect_reads[2]  += desc_reads;
    expect_desc_reads += desc_reads;
    desc_writes = 0;
    desc_reads  = 0;
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic start_case(input string name, input int first_stop = -1);
    @(negedge clk);
    load_case(name);
    agents_restart(0);
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      ts_start_at[tile] = 0;
    end
    ts_stop = first_stop < 0 ? tiles : first_stop;
    ts_pause_beat = -1;
    map_reads_mark[0] = vbr_macro_count_pkg::reads[4];
    map_reads_mark[1] = vbr_macro_count_pkg::reads[5];
    agents_on = 1'b1;
  endtask

  task automatic wait_tiles(input int count, input int limit_cycles);
    longint start = cycle;
    while (tiles_done < count) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("tile %0d not shaded within %0d cycles (beats sent to tile %0d, %0d requests, %0d returns)",
                       tiles_done, limit_cycles, ts_tile, ca_request, returns_total));
      end
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      apb_read(STATUS, status);
      if (status[1:0] == 2'b11) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS %h never shows the block idle", what, status));
  endtask

  task automatic reset_both(input real length_ns);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic irq_expect(input bit level, input string what);
    repeat (4) @(posedge pclk);
    if (apb_irq !== level) begin
      fail($sformatf("%s: apb_irq %b, expected %b", what, apb_irq, level));
    end
  endtask

  task automatic program_tables(input bit enable_after);
    apb_write(DRAW_COUNT, table_draw_count);
    apb_write(PRIM_COUNT, table_prim_count);
    if (enable_after) begin
      apb_write(CTRL, 32'h1);
    end
  endtask

  // An access set up at pclk edge P0 on an idle bus raises its request at
  // P0 + 2 pclk periods, and the clk side acts on it at the fourth clk edge
  // after that. Races start where that request edge is at least 20 ps from
  // every clk edge, so that the clk edge which first samples it is certain.
  task automatic apb_race_phase();
    realtime edge_ns;
    realtime period;
    realtime request_ns;
    realtime phase;
    repeat (3) @(posedge pclk);
    period = $realtime;
    @(posedge pclk);
    edge_ns = $realtime;
    period  = edge_ns - period;
    forever begin
      edge_ns    = $realtime;
      request_ns = edge_ns + 3.0 * period;
      phase = request_ns - clk_edge_ns;
      phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
      if (phase > 0.02 && phase < clk_period_ns - 0.02) begin
        return;
      end
      @(posedge pclk);
    end
  endtask

  // Falling clk edge just ahead of the rising edge K1 + shift, K1 being the
  // first rising edge after the request edge
  task automatic clk_edge_before(input realtime request_ns, input int shift);
    realtime fall_ns;
    @(negedge clk);
    fall_ns = $realtime;
    while (fall_ns + clk_low_ns <= request_ns + real'(shift) * clk_period_ns) begin
      @(negedge clk);
      fall_ns = $realtime;
    end
  endtask

  // Request edge of the access that apb_access sets up at the next pclk edge
  task automatic apb_request_edge(output realtime request_ns);
    realtime setup_ns;
    realtime first_ns;
    @(posedge pclk);
    setup_ns = $realtime;
    @(posedge pclk);
    first_ns   = $realtime;
    request_ns = first_ns + (first_ns - setup_ns);
  endtask

  // ==========================================================================
  // Rates
  // ==========================================================================
  task automatic report_rates(input int first, input int last);
    longint run_cycles = 0;
    longint run_count  = 0;
    longint pixel_count = 0;
    longint ret_cycles = 0;
    longint ret_total  = 0;
    for (int tile = first; tile <= last; tile++) begin
      run_cycles  += run_last_cycle[tile] - run_first[tile] + 1;
      run_count   += runs_taken[tile];
      pixel_count += tile_pixels[tile];
      if (ret_count[tile] > 0) begin
        ret_cycles += ret_last[tile] - ret_first[tile] + 1;
        ret_total  += ret_count[tile];
      end
    end
    $display("FIGURE runs_per_kcycle %0d", run_count * 1000 / run_cycles);
    $display("FIGURE pixels_per_kcycle %0d", pixel_count * 1000 / run_cycles);
    $display("FIGURE returns_per_kcycle %0d", ret_total * 1000 / ret_cycles);
    if (run_count * 1000 / run_cycles < 2000) begin
      fail($sformatf("runs_per_kcycle %0d below 2000", run_count * 1000 / run_cycles));
    end
    if (pixel_count * 1000 / run_cycles < 8000) begin
      fail($sformatf("pixels_per_kcycle %0d below 8000", pixel_count * 1000 / run_cycles));
    end
    if (ret_total * 1000 / ret_cycles < 1000) begin
      fail($sformatf("returns_per_kcycle %0d below 1000", ret_total * 1000 / ret_cycles));
    end
  endtask

  // ==========================================================================
  // Activity per clk cycle, for the full-load window
  // ==========================================================================
  // A lane holds a record in P3 to P9 for seven cycles from the descriptor
  // read that starts it, so its copy's reads show when it is busy.
  localparam int ACTIVITY_CYCLES = 16384;
  localparam int LANE_STAGES     = 7;

  realtime activity_ns   [ACTIVITY_CYCLES];
  logic [4:0] activity   [ACTIVITY_CYCLES];
  longint  lane_read_at  [2] = '{-100, -100};
  longint  lane_reads_seen [2] = '{0, 0};

  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (longint'(vbr_macro_count_pkg::reads[2 + lane]) != lane_reads_seen[lane]) begin
        lane_reads_seen[lane] = vbr_macro_count_pkg::reads[2 + lane];
        lane_read_at[lane]    = cycle;
      end
    end
    if (cycle < ACTIVITY_CYCLES) begin
      activity_ns[cycle] = clk_edge_ns;
      activity[cycle]    = {pix_valid === 1'b1 && pix_ready,
                            attr_valid,
                            ret_valid && ret_real,
                            cycle - lane_read_at[1] < LANE_STAGES,
                            cycle - lane_read_at[0] < LANE_STAGES};
    end
  end

  // The specification's full load: tiles of 512 runs of four pixels and 128
  // records, a cache that answers in 48 cycles, a shader that takes every
  // word and releases at once, so that each tile period holds 256 cycles of
  // both lanes, 256 returns and one read with every pixel word.
  task automatic full_load_check(input int first_tile, input int end_tile);
    longint from_ns  = longint'(ret_first_ns[first_tile]);
    longint to_ns    = longint'(ret_first_ns[end_tile]);
    longint window   = 0;
    longint lane0    = 0;
    longint lane1    = 0;
    longint lanes    = 0;
    longint returns  = 0;
    longint reads    = 0;
    longint words    = 0;
    longint all_four = 0;
    int     periods  = end_tile - first_tile;
    // longest stretch with both lanes busy, a return and an attribute read
    // in every cycle: the requirements' full load, cycle by cycle
    int     run_first = -1;
    int     busy_first = 0;
    int     busy_cycles = 0;
    int     busy_min = 128;
    for (int index = 0; index < ACTIVITY_CYCLES && index < cycle; index++) begin
      if (activity_ns[index] >= real'(from_ns) && activity_ns[index] < real'(to_ns)) begin
        window++;
        lane0    += activity[index][0];
        lane1    += activity[index][1];
        lanes    += activity[index][0] & activity[index][1];
        returns  += activity[index][2];
        reads    += activity[index][3];
        words    += activity[index][4];
        all_four += &activity[index][3:0];
        if (&activity[index][3:0]) begin
          if (run_first < 0) run_first = index;
          if (index - run_first + 1 > busy_cycles) begin
            busy_first  = run_first;
            busy_cycles = index - run_first + 1;
          end
        end else begin
          run_first = -1;
        end
      end
    end
    for (int tile = first_tile; tile < end_tile; tile++) begin
      begin
        if (tile_runs[tile] != 512 || tile_pixels[tile] != 2048 || tile_records[tile] != 128) begin
          fail($sformatf("full load: tile %0d has %0d runs, %0d pixels and %0d records", tile, tile_runs[tile],
                         tile_pixels[tile], tile_records[tile]));
        end
        if (ret_last[tile] - ret_first[tile] + 1 != 256 || pix_last_at[tile] - pix_first[tile] + 1 != 256) begin
          fail($sformatf("full load: tile %0d returns over %0d cycles and streams over %0d", tile,
                         ret_last[tile] - ret_first[tile] + 1, pix_last_at[tile] - pix_first[tile] + 1));
        end
      end
    end
    $display("FIGURE full_load_cycles %0d", window);
    $display("FIGURE full_load_lane0_cycles %0d", lane0);
    $display("FIGURE full_load_lane1_cycles %0d", lane1);
    $display("FIGURE full_load_lanes_cycles %0d", lanes);
    $display("FIGURE full_load_returns %0d", returns);
    $display("FIGURE full_load_attr_reads %0d", reads);
    $display("FIGURE full_load_pixel_words %0d", words);
    $display("FIGURE full_load_busy_cycles %0d", all_four);
    // the stretch's ends in whole ns, inside its first and last cycles
    $display("FIGURE full_load_busy_run_cycles %0d", busy_cycles);
    $display("FIGURE full_load_busy_start_ns %0d", longint'($ceil(activity_ns[busy_first])));
    $display("FIGURE full_load_busy_end_ns %0d",
             longint'($floor(activity_ns[busy_first + busy_cycles - 1] + clk_period_ns)));
    if (ca_random || sh_ready_percent != 100 || sh_read_percent != 100 || !sh_release_now || ts_gap_percent != 0) begin
      fail("full load: the agents are not at full rate");
    end
    if (periods < 4) begin
      fail($sformatf("full load: the window holds %0d tile periods", periods));
    end
    // the window's ends are rounded to whole ns, so either may take in one more cycle
    if (returns < 256 * periods || returns > 256 * periods + 2) begin
      fail($sformatf("full load: %0d returns in %0d tile periods, expected %0d", returns, periods, 256 * periods));
    end
    if (lanes < 256 * periods) begin
      fail($sformatf("full load: both lanes busy in %0d cycles of %0d tile periods, expected at least %0d", lanes, periods,
                     256 * periods));
    end
    if (reads < words - periods - 1) begin
      fail($sformatf("full load: %0d attribute reads with %0d pixel words", reads, words));
    end
    // power is taken over the stretch, which must span a fair share of a
    // tile period (the spec's period is about 290 cycles, of which about
    // 256 have both lanes busy)
    void'($value$plusargs("full_load_min_cycles=%d", busy_min));
    if (busy_cycles < busy_min) begin
      fail($sformatf("full load: the longest stretch with all four busy is %0d cycles, under %0d", busy_cycles,
                     busy_min));
    end
    $display("check workload: full-load window of %0d cycles, %0d tile periods, both lanes %0d, returns %0d, reads %0d, all four %0d",
             window, periods, lanes, returns, reads, all_four);
    $display("check workload: full load in every cycle from %0d to %0d ns, %0d cycles", 
             longint'($ceil(activity_ns[busy_first])),
             longint'($floor(activity_ns[busy_first + busy_cycles - 1] + clk_period_ns)), busy_cycles);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic bring_up(input string tables_name);
    logic [31:0] value;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    #(100.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    clk_wait(8);
    repeat (6) @(posedge pclk);
    check_claims();
    counts_start();
    apb_read(CONFIG, value);
    depth = int'(value[7:0]);
    if (depth < 32 || depth > 64 || value[31:8] != 0) begin
      fail($sformatf("CONFIG reads %h", value));
    end
    if (tables_name != "") begin
      load_tables(tables_name);
    end
  endtask

  task automatic finish_counts(input string what);
    clk_wait(20);
    counts_bring();
    counts_check(what);
  endtask

  // --------------------------------------------------------------------------
  task automatic test_workload();
    longint period;
    bring_up("tables_small");
    start_case("workload", 0);
    apb_write(CTRL, 32'h1);
    @(negedge clk);
    ts_stop = tiles;
    wait_tiles(tiles, 20000);
    report_rates(0, tiles - 1);
    period = (pix_last_at[tiles - 1] - pix_last_at[2] + (tiles - 3) / 2) / (tiles - 3);
    $display("FIGURE tile_cycles %0d", period);
    $display("FIGURE full_load_start_ns %0d", longint'(ret_first_ns[2]));
    $display("FIGURE full_load_end_ns %0d", longint'(ret_first_ns[tiles - 1]));
    $display("FIGURE cycles %0d", pix_last_at[tiles - 1] - run_first[0] + 1);
    full_load_check(2, tiles - 1);
    if (period > 300) begin
      fail($sformatf("tile_cycles %0d above 300", period));
    end
    finish_counts("workload");
    $display("check workload: %0d tiles, %0d pixel words, %0d requests, %0d attribute reads checked",
             tiles, pix_checks, req_checks, attr_checks);
  endtask

  // --------------------------------------------------------------------------
  task automatic test_partial();
    longint start;
    bring_up("tables_small");
    start_case("partial", 0);
    apb_write(CTRL, 32'h1);
    @(negedge clk);
    start = cycle + 10;
    for (int tile = 0; tile < tiles; tile++) begin
      ts_start_at[tile] = start + tile * 4 * 290;
    end
    ts_stop = tiles;
    $display("FIGURE partial_start_ns %0d", longint'($realtime + 10 * clk_period_ns));
    wait_tiles(tiles, 20000);
    while (cycle < start + tiles * 4 * 290) begin
      @(negedge clk);
    end
    $display("FIGURE partial_end_ns %0d", longint'($realtime));
    finish_counts("partial");
    $display("check partial: %0d tiles, %0d pixel words, %0d requests, %0d attribute reads checked",
             tiles, pix_checks, req_checks, attr_checks);
  endtask

  // --------------------------------------------------------------------------
  task automatic test_idle();
    bring_up("tables_small");
    start_case("workload", 0);
    apb_write(CTRL, 32'h1);
    clk_wait(50);
    finish_counts("tables loaded");
    counts_start();
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    clk_wait(3000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    for (int macro = 0; macro < MACROS; macro++) begin
      if (reads_now(macro) != 0 || writes_now(macro) != 0) begin
        fail($sformatf("macro %0d accessed while idle", macro));
      end
    end
    @(negedge clk);
    zero_reads = 20;
    clk_wait(40);
    if (zero_reads != 0 || attr_checks != 20) begin
      fail("idle attribute reads not all checked");
    end
    $display("check idle: no macro access in 3000 cycles, 20 idle attribute reads returned zero");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_stall();
    longint window;
    bring_up("tables_small");
    start_case("stall", 0);
    apb_write(CTRL, 32'h1);
    @(negedge clk);
    ts_stop = tiles;
    wait_tiles(tiles, 20000);
    // Runs resolve at the record rate for the first 128 runs, so the map is complete about 416 cycles in
    window = pix_first[0] - run_first[0];
    $display("FIGURE stall_tile_cycles %0d", window);
    if (window > 256 + 160 + 15 + 40) begin
      fail($sformatf("front-loaded tile complete %0d cycles after its first beat, more than about 431", window));
    end
    finish_counts("stall");
    $display("check stall: %0d tiles, %0d pixel words, %0d requests, %0d attribute reads checked",
             tiles, pix_checks, req_checks, attr_checks);
  endtask

  // --------------------------------------------------------------------------
  task automatic test_random();
    logic [31:0] value;
    bring_up("tables_wide");
    start_case("random", 0);
    ts_gap_percent   = 30;
    ca_random        = 1'b1;
    ca_ready_percent = 70;
    ca_max_latency   = 130;
    sh_ready_percent = 65;
    sh_read_percent  = 60;
    sh_release_delay = 7;
    sh_release_now   = 1'b0;
    sh_early_percent = 30;
    apb_write(IRQ_ENABLE, 32'h1F);
    apb_write(CTRL, 32'h1);
    @(negedge clk);
    ts_stop = tiles;
    for (int tile = 0; tile < tiles; tile++) begin
      wait_tiles(tile + 1, 40000);
      @(negedge clk);
      sh_release_delay = int'($urandom % 40);
      sh_ready_percent = 30 + int'($urandom % 71);
      ca_ready_percent = 40 + int'($urandom % 61);
    end
    apb_read(ERRORS, value);
    if (value !== 32'(case_errors)) begin
      fail($sformatf("ERRORS %h after the random tiles, expected %h", value, case_errors));
    end
    irq_expect(case_errors != 0, "random");
    finish_counts("random");
    $display("check random: %0d tiles, %0d pixel words, %0d requests, %0d attribute reads checked, ERRORS %h",
             tiles, pix_checks, req_checks, attr_checks, value);
  endtask

  // --------------------------------------------------------------------------
  task automatic test_errors();
    logic [31:0] value;
    int expected;
    int edge_runs;
    realtime request_ns;
    bring_up("tables_small");
    start_case("errors", 0);
    apb_write(IRQ_ENABLE, 32'h1F);
    apb_write(CTRL, 32'h1);
    expected = 0;
    irq_expect(1'b0, "no error yet");
    for (int tile = 0; tile < tiles; tile++) begin
      @(negedge clk);
      ts_stop = tile + 1;
      if (tile == tiles - 1) begin
        stray_request   = 1'b1;
        stray_duplicate = 1'b1;
      end
      wait_tiles(tile + 1, 20000);
      wait_idle("errors");
      expected |= tile_errors[tile];
      if (tile == tiles - 1) begin
        if (strays_sent != 1) begin
          fail("bench: duplicate return not sent");
        end
        expected |= 32'h10;
      end
      apb_read(ERRORS, value);
      if (value !== 32'(expected)) begin
        fail($sformatf("ERRORS %h after error tile %0d, expected %h", value, tile, expected));
      end
      $display("check errors: tile %0d ERRORS %h", tile, value);
      case (tile)
        0: begin
          irq_expect(1'b1, "LONG");
          apb_write(ERRORS, 32'h1);
          expected = 0;
          apb_expect(ERRORS, 32'h0, "LONG cleared");
          irq_expect(1'b0, "LONG cleared");
        end
        2: begin
          irq_expect(1'b1, "SHORT and RANGE");
          apb_write(IRQ_ENABLE, 32'h8);
          irq_expect(1'b0, "SHORT and RANGE masked");
        end
        3: begin
          irq_expect(1'b1, "FULL");
          apb_write(ERRORS, 32'h6);
          expected = 32'h8;
          apb_expect(ERRORS, 32'h8, "SHORT and RANGE cleared");
          irq_expect(1'b1, "FULL still set");
          apb_write(ERRORS, 32'hFFFF_FFFF);
          expected = 0;
          apb_expect(ERRORS, 32'h0, "all cleared");
          irq_expect(1'b0, "all cleared");
          apb_write(IRQ_ENABLE, 32'h1F);
        end
        default: begin
          irq_expect(expected != 0, "sticky bits");
        end
      endcase
    end

    // Stray tag while idle
    apb_write(ERRORS, 32'h1F);
    @(negedge clk);
    stray_duplicate = 1'b0;
    stray_tag       = 55;
    stray_request   = 1'b1;
    clk_wait(20);
    apb_expect(ERRORS, 32'h10, "stray tag 55");
    irq_expect(1'b1, "TAG");
    apb_write(ERRORS, 32'h10);
    @(negedge clk);
    stray_tag     = 17;
    stray_request = 1'b1;
    clk_wait(20);
    apb_expect(ERRORS, 32'h10, "stray tag 17");
    apb_write(ERRORS, 32'h10);
    irq_expect(1'b0, "TAG cleared");

    // Clear of TAG raced against a stray whose TAG lands one clk cycle before
    // the clear, in the clear's cycle and one after it. The set wins.
    for (int shift = -1; shift <= 1; shift++) begin
      apb_race_phase();
      fork
        apb_write(ERRORS, 32'h10);
        begin
          apb_request_edge(request_ns);
          clk_edge_before(request_ns, shift);
          stray_tag     = 21;
          stray_request = 1'b1;
        end
      join
      clk_wait(10);
      if (stray_request) begin
        fail("bench: stray for the clear race not sent");
      end
      apb_read(ERRORS, value);
      if (value !== (shift < 0 ? 32'h0 : 32'h10)) begin
        fail($sformatf("ERRORS %h after a clear of TAG with a new TAG %0d clk cycles after it, expected %h", value, shift,
                       shift < 0 ? 32'h0 : 32'h10));
      end
      apb_write(ERRORS, 32'h10);
    end
    $display("check errors: a clear of TAG in the clk cycle of a new TAG leaves the bit set");
    irq_expect(1'b0, "TAG cleared after the race");
    finish_counts("errors");

    // No draws: every number is out of range
    apb_write(CTRL, 32'h0);
    load_tables("tables_none");
    start_case("errors_none", 1);
    apb_write(CTRL, 32'h1);
    wait_tiles(1, 20000);
    wait_idle("errors_none");
    apb_expect(ERRORS, 32'(tile_errors[0]), "DRAW_COUNT 0");
    irq_expect(1'b1, "RANGE with no draws");
    finish_counts("errors_none");

    // Over-long tiles: 64 beats reach pixel 2048 and run_last comes 400 cycles later
    apb_write(CTRL, 32'h0);
    load_tables("tables_small");
    apb_write(ERRORS, 32'h1F);
    start_case("long", 0);
    apb_write(CTRL, 32'h1);
    for (int tile = 0; tile < tiles - 1; tile++) begin
      long_tile_start(tile, 400);
      long_tile_pause(tile, "long");
      clk_wait(250);
      apb_expect(ERRORS, 32'h0, "2048 pixels in 64 beats, before run_last");
      long_tile_end(tile, "long");
      apb_read(ERRORS, value);
      if (value !== 32'h1) begin
        fail($sformatf("ERRORS %h after over-long tile %0d with a run past pixel 2047 in its run_last beat, expected LONG",
                       value, tile));
      end
      apb_write(ERRORS, 32'h1);
    end
    long_tile_rest("long");
    apb_expect(ERRORS, 32'(tile_errors[tiles - 1]), "after the long case");
    finish_counts("long");

    // Every draw in use, numbers at PRIM_COUNT and past it
    apb_write(CTRL, 32'h0);
    if (depth != 32) begin
      fail($sformatf("tables_full is written for a BASE_DEPTH of 32, CONFIG gives %0d", depth));
    end
    load_tables("tables_full");
    apb_expect(DRAW_COUNT, 32'(depth), "DRAW_COUNT with every draw in use");
    apb_write(ERRORS, 32'h1F);
    start_case("range_full", 1);
    edge_runs = 0;
    for (int beat = 0; beat < tile_beats[0]; beat++) begin
      for (int run = 0; run < 8; run++) begin
        if (beat_mem[beat][32 * run + 20 +: 12] != 0 && beat_mem[beat][32 * run +: 20] == table_prim_count[19:0]) begin
          edge_runs++;
        end
      end
    end
    if (edge_runs == 0) begin
      fail("bench: range_full tile 0 has no run numbered PRIM_COUNT");
    end
    apb_write(CTRL, 32'h1);
    wait_tiles(1, 20000);
    wait_idle("range_full");
    if (tile_errors[0] != 32'h4) begin
      fail($sformatf("bench: range_full tile 0 has errors %h, expected RANGE alone", tile_errors[0]));
    end
    apb_expect(ERRORS, 32'h4, "numbers at and past PRIM_COUNT with every draw in use");
    feed(1);
    wait_tiles(tiles, 20000);
    wait_idle("range_full end");
    apb_expect(ERRORS, 32'(case_errors), "after the range_full case");
    if (ca_request != tile_req_base[tiles]) begin
      fail($sformatf("range_full: %0d requests, expected %0d", ca_request, tile_req_base[tiles]));
    end
    $display("check range_full: %0d draws, %0d runs numbered PRIM_COUNT %h, ERRORS %h", depth, edge_runs,
             table_prim_count, case_errors);
    finish_counts("range_full");
  endtask

  // --------------------------------------------------------------------------
  // Over-long tile steps, shared by the errors and long tests
  // --------------------------------------------------------------------------
  longint long_pause_from;

  task automatic long_tile_start(input int tile, input int pause_cycles);
    if (tile_beats[tile] != 65) begin
      fail($sformatf("bench: over-long tile %0d has %0d beats, expected 65", tile, tile_beats[tile]));
    end
    @(negedge clk);
    ts_pause_beat   = tile_beat_base[tile] + 64;
    ts_pause_cycles = pause_cycles;
    ts_pause_until  = 64'h7FFF_FFFF_FFFF_FFFF;
    ts_stop         = tile + 1;
  endtask

  task automatic long_tile_pause(input int tile, input string what);
    longint start = cycle;
    while (ts_beat < tile_beat_base[tile] + 64) begin
      @(negedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("%s: first 64 beats of tile %0d not accepted", what, tile));
      end
    end
    long_pause_from = cycle;
    pix_forbid = 1'b1;
  endtask

  task automatic long_tile_end(input int tile, input string what);
    while (ts_tile == tile) begin
      @(negedge clk);
    end
    pix_forbid = 1'b0;
    if (run_last_cycle[tile] - long_pause_from < 390) begin
      fail($sformatf("bench: %s run_last beat only %0d cycles after beat 63", what, run_last_cycle[tile] - long_pause_from));
    end
    wait_tiles(tile + 1, 20000);
    wait_idle(what);
    if (pix_first[tile] <= run_last_cycle[tile]) begin
      fail($sformatf("%s: tile %0d first pixel word at cycle %0d, run_last beat at %0d", what, tile, pix_first[tile],
                     run_last_cycle[tile]));
    end
    if (ca_request != tile_req_base[tile + 1]) begin
      fail($sformatf("%s: %0d requests after over-long tile %0d, expected %0d", what, ca_request, tile,
                     tile_req_base[tile + 1]));
    end
    $display("check %s: tile %0d run_last %0d cycles after beat 63, first pixel word %0d cycles after run_last", what,
             tile, run_last_cycle[tile] - long_pause_from, pix_first[tile] - run_last_cycle[tile]);
  endtask

  task automatic long_tile_rest(input string what);
    feed(tiles);
    wait_tiles(tiles, 20000);
    wait_idle({what, " end"});
    clk_wait(300);
    if (tiles_done != tiles || ca_request != tile_req_base[tiles] || req_valid || pix_valid) begin
      fail($sformatf("%s: %0d tiles shaded and %0d requests, expected %0d and %0d", what, tiles_done, ca_request,
                     tiles, tile_req_base[tiles]));
    end
  endtask

  // --------------------------------------------------------------------------
  task automatic test_long();
    logic [31:0] before_clear;
    logic [31:0] after_tile;
    bring_up("tables_small");
    start_case("long_clear", 0);
    long_tile_start(0, 1000000);
    apb_write(CTRL, 32'h1);
    long_tile_pause(0, "long_clear");

    // ERRORS cleared after the crossing run, then the discarded runs let in
    clk_wait(400);
    apb_read(ERRORS, before_clear);
    apb_write(ERRORS, 32'h1F);
    apb_expect(ERRORS, 32'h0, "ERRORS cleared in mid-tile");
    @(negedge clk);
    ts_pause_until = cycle;
    long_tile_end(0, "long_clear");
    apb_read(ERRORS, after_tile);
    $display("check long_clear: ERRORS %h before the clear, %h after the run_last beat", before_clear, after_tile);
    long_tile_rest("long_clear");
    finish_counts("long_clear");
    if (after_tile !== 32'h1) begin
      fail($sformatf("ERRORS %h after runs past pixel 2047 that follow an ERRORS clear in mid-tile, expected LONG",
                     after_tile));
    end
  endtask

  // --------------------------------------------------------------------------
  task automatic check_tables_kept(input string what);
    logic [31:0] value;
    apb_expect(BASE0 + 12'h00C, 32'(table_base[3]), {what, ": BASE3 kept"});
    apb_write(DESC_CTRL, 32'h002);
    for (int word = 0; word < 8; word++) begin
      apb_expect(DESC_DATA0 + 12'(4 * word), table_desc[2][word], {what, ": descriptor 2 kept"});
    end
  endtask

  task automatic feed(input int count);
    @(negedge clk);
    ts_stop = ts_tile + count > tiles ? tiles : ts_tile + count;
  endtask

  task automatic wait_outstanding(input int count);
    longint start = cycle;
    while (unanswered < count) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("no traffic before the reset");
      end
    end
  endtask

  task automatic wait_for_words(input int tile, input int words);
    longint start = cycle;
    while (!(sh_tile == tile && sh_word >= words)) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("bench: tile %0d not at pixel word %0d", tile, words));
      end
    end
  endtask

  task automatic resume_after_reset(input string what);
    logic [31:0] value;
    bit error;
    bit abandoned;
    // wait until the APB side serves again
    repeat (6) @(posedge pclk);
    apb_expect(ERRORS, 32'h0, {what, ": ERRORS after reset"});
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) begin
      fail({what, ": BIST outputs after reset"});
    end
    check_tables_kept(what);
    program_tables(1'b1);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] old_value;
    bit error;
    bit abandoned;
    int done_before;
    int restart_tile;
    bring_up("tables_small");
    start_case("resets", 0);
    ca_random        = 1'b1;
    ca_max_latency   = 60;
    ca_ready_percent = 90;
    sh_release_delay = 3;
    sh_release_now   = 1'b0;
    apb_write(CTRL, 32'h1);
    feed(3);

    // rst_n alone, mid-traffic, with returns, reads and releases during it
    wait_tiles(1, 20000);
    wait_outstanding(20);
    done_before  = tiles_done;
    reset_inject = 1'b1;
    rst_n = 1'b0;
    fork
      begin
        #(5.0);
        apb_access(1'b0, STATUS, 32'd0, value, error, abandoned);
        if (!error) begin
          fail("APB read during the clk reset completes without pslverr");
        end
      end
      #(40.0);
    join
    rst_n = 1'b1;
    reset_inject = 1'b0;
    $display("check resets: rst_n alone at %0.1f ns, tile %0d restarts", $realtime, ts_tile);
    clk_wait(3);
    @(negedge clk);
    zero_reads = 2;
    resume_after_reset("rst_n alone");
    feed(2);
    wait_tiles(ts_stop, 20000);

    // rst_n alone, then a return, a read and a release in the first cycle after it
    feed(3);
    wait_outstanding(20);
    rst_n = 1'b0;
    #(40.0);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    pin_probe = 1'b1;
    repeat (6) @(posedge pclk);
    apb_expect(ERRORS, 32'h10, "return in the first cycle after rst_n");
    apb_write(ERRORS, 32'h10);
    check_tables_kept("first cycle");
    program_tables(1'b1);
    feed(2);
    wait_tiles(ts_stop, 20000);

    // presetn alone in mid-access: the clk side keeps going
    feed(2);
    for (int offset = 0; offset < 4; offset++) begin
      apb_read(IRQ_ENABLE, old_value);
      fork
        apb_access(1'b1, IRQ_ENABLE, 32'h15 ^ 32'(offset), value, error, abandoned);
        begin
          #(3.0 + 7.31 * offset);
          presetn = 1'b0;
          #(40.0);
          presetn = 1'b1;
        end
      join
      // an access in the first pclk cycle after presetn is served
      if (offset % 2 == 0) begin
        apb_access(1'b0, CONFIG, 32'd0, value, error, abandoned);
        if (error || abandoned || value !== 32'(depth)) begin
          fail($sformatf("read of CONFIG in the first cycle after presetn: %h, pslverr %b", value, error));
        end
      end
      else begin
        apb_access(1'b1, DESC_DATA0 + 12'(4 * offset), 32'h5A00_0000 | 32'(offset), value, error, abandoned);
        if (error || abandoned) begin
          fail("write of DESC_DATA in the first cycle after presetn completes with pslverr");
        end
        apb_expect(DESC_DATA0 + 12'(4 * offset), 32'h5A00_0000 | 32'(offset), "write in the first cycle after presetn");
      end
      repeat (4) @(posedge pclk);
      apb_read(IRQ_ENABLE, value);
      if (value !== old_value && value !== (32'h15 ^ 32'(offset))) begin
        fail($sformatf("IRQ_ENABLE %h after presetn in an access, expected %h or %h", value, old_value, 32'h15 ^ 32'(offset)));
      end
      apb_write(IRQ_ENABLE, 32'h0);
    end
    $display("check resets: presetn alone in four phases of an access");
    wait_tiles(ts_stop, 20000);

    // Both together, mid-traffic and mid-access
    feed(3);
    wait_outstanding(10);
    fork
      apb_access(1'b1, IRQ_ENABLE, 32'h3, value, error, abandoned);
      begin
        #(12.0);
        reset_both(40.0);
      end
    join
    apb_access(1'b0, STATUS, 32'd0, value, error, abandoned);
    resume_after_reset("both");
    feed(2);
    wait_tiles(ts_stop, 20000);

    // rst_n in each phase of a table write; the base table keeps its contents
    apb_write(CTRL, 32'h0);
    wait_idle("before the sweep");
    for (int offset = 0; offset < 12; offset++) begin
      apb_read(BASE0 + 12'h01C, old_value);
      fork
        apb_access(1'b1, BASE0 + 12'h01C, 32'(offset * 4099 + 77), value, error, abandoned);
        begin
          #(1.3 + 7.37 * offset);
          rst_n = 1'b0;
          #(40.0);
          rst_n = 1'b1;
        end
      join
      repeat (7) @(posedge pclk);
      apb_read(BASE0 + 12'h01C, value);
      if (!error && !abandoned && value !== 32'(offset * 4099 + 77)) begin
        fail($sformatf("BASE7 %h after a completed write and rst_n at offset %0d", value, offset));
      end
      if (value !== old_value && value !== 32'(offset * 4099 + 77)) begin
        fail($sformatf("BASE7 %h after rst_n at offset %0d, expected %h or %h", value, offset, old_value, offset * 4099 + 77));
      end
    end
    $display("check resets: rst_n in 12 phases of an APB write");
    apb_write(BASE0 + 12'h01C, 32'(table_base[7]));
    program_tables(1'b1);
    feed(tiles);
    wait_tiles(tiles, 40000);
    $display("check resets: %0d tiles finished, %0d pixel words, %0d requests, %0d attribute reads checked",
             tiles, pix_checks, req_checks, attr_checks);

    // rst_n with tile N partly shaded and tile N+1 partly sent
    wait_idle("before the mid-tile reset");
    start_case("resets_mid", 1);
    restart_tile     = 1;
    sh_ready_percent = 20;
    wait_for_words(0, 40);
    feed(1);
    while (ts_beat < tile_beat_base[restart_tile] + 6) begin
      @(negedge clk);
    end
    if (sh_tile != restart_tile - 1 || ts_tile != restart_tile || sh_word == 0 || sh_last_taken) begin
      fail($sformatf("bench: reset point missed, shader at tile %0d word %0d, tile store at tile %0d", sh_tile, sh_word, ts_tile));
    end
    $display("check resets: rst_n with tile %0d at pixel word %0d and tile %0d at beat %0d of %0d", sh_tile, sh_word,
             ts_tile, ts_beat - tile_beat_base[ts_tile], tile_beats[ts_tile]);
    rst_n = 1'b0;
    #(40.0);
    rst_n = 1'b1;
    sh_ready_percent = 100;
    clk_wait(3);
    if (ts_tile != restart_tile || ts_beat != tile_beat_base[restart_tile] || sh_tile != restart_tile || sh_word != 0) begin
      fail("bench: agents not restarted at the first beat of the interrupted tile");
    end
    resume_after_reset("mid-tile");
    feed(2);
    wait_tiles(ts_stop, 20000);
    $display("check resets: tiles %0d and %0d after the mid-tile reset match the model", restart_tile, restart_tile + 1);
  endtask

  // --------------------------------------------------------------------------
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] status_before;
    bit error;
    bit abandoned;
    logic [11:0] unmapped [8];
    bring_up("");

    // Register resets and fields
    apb_read(STATUS, value);
    if (value[1:0] != 2'b11 || value[4:2] != 3'b000 || value[31:5] != 0) begin
      fail($sformatf("STATUS %h after reset", value));
    end
    apb_expect(ERRORS, 32'h0, "ERRORS after reset");
    apb_expect(BIST_MAP, 32'h0, "BIST_MAP after reset");
    apb_write(CTRL, 32'hFFFF_FFFC);
    apb_expect(CTRL, 32'h0, "CTRL unused bits");
    apb_write(CTRL, 32'h1);
    apb_expect(CTRL, 32'h1, "ENABLE");
    apb_write(CTRL, 32'h0);
    apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(IRQ_ENABLE, 32'h1F, "IRQ_ENABLE width");
    apb_write(IRQ_ENABLE, 32'h0A);
    apb_expect(IRQ_ENABLE, 32'h0A, "IRQ_ENABLE");
    irq_expect(1'b0, "no error");
    apb_write(IRQ_ENABLE, 32'h0);
    apb_write(ERRORS, 32'hFFFF_FFFF);
    apb_expect(ERRORS, 32'h0, "ERRORS write one to clear");
    apb_write(DRAW_COUNT, 32'hFFFF_FF85);
    apb_expect(DRAW_COUNT, 32'h05, "DRAW_COUNT width");
    apb_write(DRAW_COUNT, 32'(depth));
    apb_expect(DRAW_COUNT, 32'(depth), "DRAW_COUNT at BASE_DEPTH");
    apb_write(PRIM_COUNT, 32'hFFF1_2345);
    apb_expect(PRIM_COUNT, 32'h1_2345, "PRIM_COUNT width");
    for (int word = 0; word < 8; word++) begin
      apb_write(DESC_DATA0 + 12'(4 * word), 32'hA5C3_0000 ^ (32'(word) * 32'h0101_0101));
    end
    for (int word = 0; word < 8; word++) begin
      apb_expect(DESC_DATA0 + 12'(4 * word), 32'hA5C3_0000 ^ (32'(word) * 32'h0101_0101), "DESC_DATA");
    end
    apb_write(DESC_CTRL, 32'h0000_0129);
    for (int word = 0; word < 8; word++) begin
      apb_write(DESC_DATA0 + 12'(4 * word), 32'h0);
    end
    apb_expect(DESC_CTRL, 32'h0, "DESC_CTRL reads zero");
    apb_write(DESC_CTRL, 32'h0000_0029);
    for (int word = 0; word < 8; word++) begin
      apb_expect(DESC_DATA0 + 12'(4 * word), 32'hA5C3_0000 ^ (32'(word) * 32'h0101_0101), "descriptor 41 read back");
    end
    for (int entry = 0; entry < depth; entry++) begin
      apb_write(BASE0 + 12'(4 * entry), 32'hABC0_0000 | 32'(entry * 20011));
    end
    for (int entry = 0; entry < depth; entry++) begin
      apb_expect(BASE0 + 12'(4 * entry), 32'(entry * 20011) & 32'hF_FFFF, "BASE width");
    end
    $display("check apb: every register read back, %0d base entries", depth);

    // Unmapped addresses and read-only registers
    unmapped = '{12'h020, 12'h03C, 12'h064, 12'h080, 12'h0FC, 12'(BASE0 + 4 * depth), 12'h800, 12'hFFC};
    for (int index = 0; index < 8; index++) begin
      apb_read(unmapped[index], value, 1'b1);
      apb_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(CONFIG, 32'(depth), "CONFIG");
    apb_read(STATUS, status_before);
    apb_access(1'b1, STATUS, 32'hFFFF_FFFF, value, error, abandoned);
    apb_expect(STATUS, status_before, "STATUS after a write");
    apb_access(1'b1, CONFIG, 32'h0, value, error, abandoned);
    apb_expect(CONFIG, 32'(depth), "CONFIG after a write");
    apb_access(1'b1, BIST_MAP, 32'hFFFF_FFFF, value, error, abandoned);
    apb_expect(BIST_MAP, 32'h0, "BIST_MAP after a write");
    $display("check apb: unmapped addresses complete with pslverr");

    // Tables, then refused writes while enabled
    load_tables("tables_small");
    start_case("apb", 0);
    sh_hold_release = 1'b1;
    apb_write(CTRL, 32'h1);
    apb_write(BASE0 + 12'h00C, 32'h1234, 1'b1);
    apb_write(DRAW_COUNT, 32'h1, 1'b1);
    apb_write(PRIM_COUNT, 32'h1, 1'b1);
    apb_write(DESC_CTRL, 32'h102, 1'b1);
    apb_write(DESC_CTRL, 32'h002, 1'b1);
    apb_write(CTRL, 32'h3, 1'b1);
    apb_expect(CTRL, 32'h1, "CTRL after a refused BIST start");
    apb_expect(BASE0 + 12'h00C, 32'(table_base[3]), "BASE3 after a refused write");
    apb_expect(DRAW_COUNT, table_draw_count, "DRAW_COUNT after a refused write");

    // Disable after 20 beats of a tile: the tile completes and the next is held
    if (tile_beats[0] <= 20) begin
      fail($sformatf("bench: apb tile 0 has %0d beats, the disable needs more than 20", tile_beats[0]));
    end
    @(negedge clk);
    ts_pause_beat   = 20;
    ts_pause_cycles = 1000000;
    ts_stop         = tiles;
    while (ts_beat < 20) begin
      @(negedge clk);
    end
    apb_write(CTRL, 32'h0);
    apb_read(STATUS, value);
    if (value[0] !== 1'b0 || value[1] !== 1'b0) begin
      fail($sformatf("STATUS %h while a tile is built", value));
    end
    apb_write(BASE0 + 12'h00C, 32'h1234, 1'b1);
    apb_write(DRAW_COUNT, 32'h1, 1'b1);
    apb_write(PRIM_COUNT, 32'h1, 1'b1);
    apb_write(DESC_CTRL, 32'h102, 1'b1);
    apb_write(DESC_CTRL, 32'h002, 1'b1);
    apb_expect(PRIM_COUNT, table_prim_count, "PRIM_COUNT after a refused write while building");
    apb_expect(DRAW_COUNT, table_draw_count, "DRAW_COUNT after a refused write while building");
    apb_expect(BASE0 + 12'h00C, 32'(table_base[3]), "BASE3 after a refused write while building");

    // The staging words still hold the last descriptor loaded, so neither
    // refused descriptor read reached a copy
    for (int word = 0; word < 8; word++) begin
      apb_expect(DESC_DATA0 + 12'(4 * word), table_desc[7][word], "staging after refused descriptor reads");
    end
    if (ts_beat != 20) begin
      fail($sformatf("bench: %0d beats accepted before the disable, expected 20", ts_beat));
    end
    @(negedge clk);
    ts_pause_until = cycle;
    while (ts_tile == 0) begin
      @(negedge clk);
    end
    @(negedge clk);
    ts_forbid = 1'b1;
    while (!sh_last_taken) begin
      @(negedge clk);
    end
    clk_wait(300);
    if (ts_tile != 1) begin
      fail("a beat of the next tile was accepted while disabled");
    end
    apb_read(STATUS, value);
    if (value[1:0] !== 2'b01) begin
      fail($sformatf("STATUS %h with a tile held by the shader, expected BUILD_IDLE 1 and IDLE 0", value));
    end
    apb_write(CTRL, 32'h2, 1'b1);
    apb_read(STATUS, value);
    if (value[4] !== 1'b0) begin
      fail("BIST started while a tile is held");
    end

    // Table writes with BUILD_IDLE 1 and the tile still held by the shader
    apb_write(DRAW_COUNT, table_draw_count - 1);
    apb_expect(DRAW_COUNT, table_draw_count - 1, "DRAW_COUNT written once BUILD_IDLE is 1");
    apb_write(DRAW_COUNT, table_draw_count);
    apb_write(PRIM_COUNT, table_prim_count + 1);
    apb_expect(PRIM_COUNT, table_prim_count + 1, "PRIM_COUNT written once BUILD_IDLE is 1");
    apb_write(PRIM_COUNT, table_prim_count);
    apb_write(BASE0 + 12'h00C, 32'(table_base[3]) + 1);
    apb_expect(BASE0 + 12'h00C, 32'(table_base[3]) + 1, "BASE3 written once BUILD_IDLE is 1");
    apb_write(BASE0 + 12'h00C, 32'(table_base[3]));
    apb_write(DESC_CTRL, 32'h002);
    for (int word = 0; word < 8; word++) begin
      apb_expect(DESC_DATA0 + 12'(4 * word), table_desc[2][word], "descriptor 2 read once BUILD_IDLE is 1");
    end
    apb_write(DESC_CTRL, 32'h102);
    $display("check apb: disable after 20 beats, tile 0 shaded, table writes accepted once BUILD_IDLE is 1");
    @(negedge clk);
    sh_hold_release = 1'b0;
    wait_tiles(1, 20000);
    wait_idle("apb");
    @(negedge clk);
    ts_forbid = 1'b0;
    apb_write(CTRL, 32'h1);
    wait_tiles(tiles, 40000);
    wait_idle("apb end");
    apb_expect(ERRORS, 32'(case_errors), "ERRORS after the apb tiles");
    finish_counts("apb");
    $display("check apb: disable in mid-tile held the next tile, refused writes changed nothing");
  endtask

  // --------------------------------------------------------------------------
  int march_words [MACROS];

  // Design name of a macro, from the path its model reported
  function automatic string macro_name(input int macro);
    string path;
    string name;
    int    start;
    path  = vbr_macro_count_pkg::paths[macro];
    name  = "";
    start = -1;
    for (int index = 0; index + 4 < path.len(); index++) begin
      if (path.substr(index, index + 4) == ".dut.") begin
        start = index + 5;
        break;
      end
    end
    if (start < 0) begin
      return "";
    end
    for (int index = start; index < path.len(); index++) begin
      if (path[index] == "/") begin
        name = {name, "."};
      end
      else if (path[index] != "\\" && path[index] != " ") begin
        name = {name, path.substr(index, index)};
      end
    end

    // The flattened gate-level netlist names each macro u_ and then its path.
    if (name.len() > 4 && name.substr(0, 3) == "u_u_") begin
      name = name.substr(2, name.len() - 1);
    end
    return name;
  endfunction

  // Words that saw the five writes and five reads of March C-
  function automatic int words_marched(input int macro);
    int marched = 0;
    for (int address = 0; address < 256; address++) begin
      if (vbr_macro_count_pkg::word_writes[macro][address] == 5 &&
          vbr_macro_count_pkg::word_reads[macro][address] == 5) begin
        marched++;
      end
    end
    return marched;
  endfunction

  // Expected words, with one macro changed by +march_words=NAME:WORDS
  task automatic march_words_load();
    string setting;
    string name;
    int    colon;
    bit    found;
    march_words = MACRO_WORDS;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_name(macro) == "") begin
        fail($sformatf("macro %0d has no instance name from path \"%s\"", macro,
                       vbr_macro_count_pkg::paths[macro]));
      end
    end
    if (!$value$plusargs("march_words=%s", setting)) begin
      return;
    end
    colon = -1;
    for (int index = 0; index < setting.len(); index++) begin
      if (setting[index] == ":") begin
        colon = index;
      end
    end
    if (colon < 1 || colon == setting.len() - 1) begin
      fail({"+march_words needs NAME:WORDS, not ", setting});
    end
    name  = setting.substr(0, colon - 1);
    found = 1'b0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_name(macro) == name) begin
        march_words[macro] = setting.substr(colon + 1, setting.len() - 1).atoi();
        found = 1'b1;
      end
    end
    if (!found) begin
      fail({"+march_words names no macro: ", name});
    end
  endtask

  localparam int BIST_BY_APB          = 0;
  localparam int BIST_BY_PIN          = 1;
  localparam int BIST_BY_BOTH         = 2;
  localparam int BIST_BY_PIN_THEN_APB = 3;

  // BOTH writes BIST_START in the clk cycle in which test_bist_en rises.
  // PIN_THEN_APB writes it while the run that the pin started goes on. A
  // probe sends a stray return and attribute reads during the march.
  task automatic bist_run(input int start_by, input int fault, input string what, input bit probe = 1'b0);
    logic [31:0] value;
    logic [31:0] map;
    longint start;
    longint took;
    longint before_reads [MACROS];
    longint before_writes [MACROS];
    int     marched;
    int     strays_before;
    longint checks_before;
    realtime request_ns;
    bit     by_pin;
    for (int macro = 0; macro < MACROS; macro++) begin
      before_reads[macro]  = vbr_macro_count_pkg::reads[macro];
      before_writes[macro] = vbr_macro_count_pkg::writes[macro];
    end
    vbr_macro_count_pkg::clear_words();
    vbr_macro_count_pkg::fault_macro   = fault;
    vbr_macro_count_pkg::fault_address = 8'h2D;
    vbr_macro_count_pkg::fault_bit     = 37;
    by_pin = start_by != BIST_BY_APB;
    @(negedge clk);
    bist_quiet = 1'b1;
    if (start_by == BIST_BY_BOTH) begin
      apb_race_phase();
      fork
        apb_write(CTRL, 32'h2);
        begin
          apb_request_edge(request_ns);
          clk_edge_before(request_ns, 3);
          test_bist_en = 1'b1;
          start = cycle;
        end
      join
    end
    else if (by_pin) begin
      test_bist_en = 1'b1;
      start = cycle;
    end
    else begin
      apb_write(CTRL, 32'h2);
      start = cycle;
    end
    if (by_pin) begin
      apb_read(STATUS, value);
      if (value[4] !== 1'b1 || value[2] !== 1'b0) begin
        fail($sformatf("%s: STATUS %h while BIST runs", what, value));
      end
    end
    if (start_by == BIST_BY_PIN_THEN_APB) begin
      apb_write(CTRL, 32'h2);
    end
    if (probe) begin
      clk_wait(100);
      strays_before = strays_sent;
      checks_before = attr_checks;
      stray_tag     = 23;
      stray_request = 1'b1;
      zero_reads    = 6;
    end
    while (test_bist_done !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: BIST not done in 3000 cycles", what));
      end
    end
    took = cycle - start;
    if (start_by == BIST_BY_PIN) begin
      $display("FIGURE bist_cycles %0d", took);
    end
    if (probe && (strays_sent != strays_before + 1 || zero_reads != 0 || attr_checks != checks_before + 6)) begin
      fail($sformatf("bench: %s: %0d strays and %0d of 6 attribute reads in the march", what, strays_sent - strays_before,
                     attr_checks - checks_before));
    end
    if (by_pin && took > 2560 + 8 + 3) begin
      fail($sformatf("%s: BIST took %0d cycles from test_bist_en", what, took));
    end
    test_bist_en = 1'b0;
    clk_wait(20);
    bist_quiet = 1'b0;
    vbr_macro_count_pkg::fault_macro = -1;
    if (test_bist_fail !== (fault >= 0)) begin
      fail($sformatf("%s: test_bist_fail %b", what, test_bist_fail));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (longint'(vbr_macro_count_pkg::reads[macro]) - before_reads[macro] != 5 * MACRO_WORDS[macro] ||
          longint'(vbr_macro_count_pkg::writes[macro]) - before_writes[macro] != 5 * MACRO_WORDS[macro]) begin
        fail($sformatf("%s: macro %0d had %0d reads and %0d writes in BIST, expected %0d each", what, macro,
                       longint'(vbr_macro_count_pkg::reads[macro]) - before_reads[macro],
                       longint'(vbr_macro_count_pkg::writes[macro]) - before_writes[macro], 5 * MACRO_WORDS[macro]));
      end
    end
    repeat (6) @(posedge pclk);
    apb_read(STATUS, value);
    if (value[4:2] !== {1'b0, fault >= 0, 1'b1}) begin
      fail($sformatf("%s: STATUS %h after BIST", what, value));
    end
    apb_read(BIST_MAP, map);
    if (map !== (fault >= 0 ? 32'(1) << fault : 32'h0)) begin
      fail($sformatf("%s: BIST_MAP: register %h reads %h, expected %h", what, BIST_MAP, map,
                     fault >= 0 ? 32'(1) << fault : 32'h0));
    end

    // One line per macro
    if (finished) begin
      return;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      marched = words_marched(macro);
      if (marched != march_words[macro]) begin
        fail($sformatf("%s: %s marched %0d of %0d words", what, macro_name(macro), marched, march_words[macro]));
        return;
      end
      $display("check bist: %-22s %0d of %0d words marched, %s (%s)", macro_name(macro), marched,
               march_words[macro], map[macro] ? "failed" : "passed", what);
    end
    $display("check bist: %s in %0d cycles, test_bist_fail %b, every macro word marched", what, took, test_bist_fail);
  endtask

  // --------------------------------------------------------------------------
  // Pin edges outside the idle state
  // --------------------------------------------------------------------------
  // +pin=NAME runs only the pin test NAME (enabled, held, clear, tile or
  // falls) after the runs of test_bist before them.
  string pin_only = "";

  task automatic pin_status_expect(input logic [4:2] bits, input string what);
    logic [31:0] value;
    apb_read(STATUS, value);
    if (value[4:2] !== bits) begin
      fail($sformatf("%s: STATUS %h, expected BIST_BUSY, BIST_FAIL, BIST_DONE %b", what, value, bits));
    end
  endtask

  task automatic pin_no_access(input string what);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (reads_now(macro) != 0 || writes_now(macro) != 0) begin
        fail($sformatf("%s: macro %0d had %0d reads and %0d writes", what, macro, reads_now(macro),
                       writes_now(macro)));
      end
    end
  endtask

  // A run would hold run_ready low from its second cycle
  task automatic pin_ready_held(input string what);
    repeat (40) begin
      @(negedge clk);
      if (run_ready !== 1'b1) begin
        fail({what, ": run_ready fell"});
      end
    end
  endtask

  // Edges with ENABLE 1 at idle, the first in the cycle in which ENABLE
  // rises and run_ready is still low
  task automatic pin_enabled_idle();
    string      what = "pin edge with ENABLE 1 at idle";
    realtime    request_ns;
    logic [1:0] ready;
    apb_write(CTRL, 32'h0);
    wait_idle(what);
    counts_start();
    apb_race_phase();
    fork
      apb_write(CTRL, 32'h1);
      begin
        apb_request_edge(request_ns);
        clk_edge_before(request_ns, 3);
        test_bist_en = 1'b1;
        for (int step = 0; step < 2; step++) begin
          @(negedge clk);
          ready[step] = run_ready;
        end
      end
    join
    if (ready !== 2'b10) begin
      fail($sformatf("bench: %s: run_ready %b in the cycle in which ENABLE rises and the next", what, ready));
    end
    pin_ready_held({what, ", in the cycle in which ENABLE rises"});
    test_bist_en = 1'b0;
    clk_wait(4);
    test_bist_en = 1'b1;
    pin_ready_held(what);
    pin_status_expect(3'b000, what);
    @(negedge clk);
    test_bist_en = 1'b0;
    pin_no_access(what);
    apb_write(CTRL, 32'h0);
    $display("check bist: %s refused, in the cycle in which ENABLE rises and later, run_ready held, no macro access",
             what);
  endtask

  // The pin stays high across a refused edge until the block is idle
  task automatic pin_held_to_idle();
    string what = "pin held high from an edge with ENABLE 1 into idle";
    wait_idle(what);
    apb_write(CTRL, 32'h1);
    clk_wait(4);
    counts_start();
    test_bist_en = 1'b1;
    clk_wait(10);
    apb_write(CTRL, 32'h0);
    wait_idle(what);
    clk_wait(100);
    pin_status_expect(3'b000, what);
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) begin
      fail($sformatf("%s: test_bist_done %b test_bist_fail %b", what, test_bist_done, test_bist_fail));
    end
    pin_no_access(what);
    @(negedge clk);
    test_bist_en = 1'b0;
    clk_wait(4);
    $display("check bist: %s starts nothing, no macro access", what);
  endtask

  // A refused edge clears the result of the run before it, and the pins
  // fall at E0 + 2
  task automatic pin_clear(input int fault, input string what);
    logic [31:0] map;
    if (test_bist_done !== 1'b1 || test_bist_fail !== (fault >= 0)) begin
      fail($sformatf("bench: %s: test_bist_done %b test_bist_fail %b before the edge", what, test_bist_done,
                     test_bist_fail));
    end
    apb_write(CTRL, 32'h1);
    @(negedge clk);
    test_bist_en = 1'b1;
    clk_wait(2);
    if (test_bist_done !== 1'b1 || test_bist_fail !== (fault >= 0)) begin
      fail($sformatf("%s: test_bist_done %b test_bist_fail %b before E0 + 2", what, test_bist_done, test_bist_fail));
    end
    clk_wait(1);
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) begin
      fail($sformatf("%s: test_bist_done %b test_bist_fail %b after E0 + 2", what, test_bist_done, test_bist_fail));
    end
    test_bist_en = 1'b0;
    pin_status_expect(3'b000, what);
    apb_read(BIST_MAP, map);
    if (map !== 32'h0) begin
      fail($sformatf("%s: BIST_MAP reads %h", what, map));
    end
    apb_write(CTRL, 32'h0);
    $display("check bist: %s, test_bist_done and test_bist_fail low at E0 + 2, STATUS and BIST_MAP cleared", what);
  endtask

  task automatic pin_clears_result();
    apb_write(CTRL, 32'h0);
    wait_idle("refused pin edge after a run");
    bist_run(BIST_BY_APB, -1, "APB start before a refused pin edge");
    pin_clear(-1, "refused pin edge after a passing run");
    bist_run(BIST_BY_APB, 6, "APB start with a stuck bit in u_bank0");
    pin_clear(6, "refused pin edge after a failing run");
  endtask

  // An edge in every other cycle of a tile, whose ENABLE is cleared while
  // the tile store pauses after four beats, then the pin held high into
  // idle
  task automatic pin_through_tile();
    string  what = "pin edges through a tile";
    longint start;
    int     edges;
    apb_write(CTRL, 32'h0);
    wait_idle(what);
    counts_start();
    load_tables("tables_small");
    @(negedge clk);
    agents_restart(0);
    buffers_alternate = 1'b0;
    ts_pause_beat     = 4;
    ts_pause_cycles   = 400;
    ts_stop           = 1;
    apb_write(CTRL, 32'h1);
    start = cycle;
    while (ts_beat < 4) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail({"bench: ", what, ": first beats not taken"});
      end
    end
    edges = 0;
    start = cycle;
    fork
      apb_write(CTRL, 32'h0);
      while (tiles_done < 1) begin
        test_bist_en = !test_bist_en;
        edges += int'(test_bist_en);
        @(negedge clk);
        if (cycle - start > 20000) begin
          fail($sformatf("%s: tile 0 not shaded within 20000 cycles", what));
        end
      end
    join
    ts_pause_beat = -1;
    test_bist_en  = 1'b1;
    wait_idle(what);
    clk_wait(20);
    pin_status_expect(3'b000, what);
    @(negedge clk);
    test_bist_en = 1'b0;
    finish_counts(what);
    $display("check bist: %0d %s refused, tile 0 matches, no BIST access", edges, what);
  endtask

  // A one-beat tile transfers in the cycle in which ENABLE falls, and the
  // edge comes in that cycle or one of the two after it. These show
  // run_ready, held_valid and ingest_busy in turn.
  task automatic pin_enable_falls();
    localparam int PIN_TILES [3] = '{2, 6, 11};
    string      what;
    realtime    request_ns;
    longint     taken;
    logic [2:0] ready;
    int         tile;
    apb_write(CTRL, 32'h0);
    wait_idle("pin edges as ENABLE falls");
    start_case("random", 0);
    counts_start();
    load_tables("tables_wide");
    buffers_alternate = 1'b0;
    for (int shift = 0; shift < 3; shift++) begin
      tile = PIN_TILES[shift];
      what = $sformatf("pin edge %0d cycles after ENABLE falls as a beat transfers", shift);
      if (tile_beats[tile] != 1 || tile_errors[tile] != 0) begin
        fail($sformatf("bench: random tile %0d must be one beat without errors", tile));
      end
      @(negedge clk);
      agents_restart(tile);
      ts_stop = tile;
      apb_write(CTRL, 32'h1);
      apb_race_phase();
      fork
        apb_write(CTRL, 32'h0);
        begin
          apb_request_edge(request_ns);
          clk_edge_before(request_ns, 3);
          taken             = cycle + 1;
          ts_start_at[tile] = cycle;
          ts_stop           = tile + 1;
          for (int step = 0; step < 3; step++) begin
            if (step == shift) begin
              test_bist_en = 1'b1;
            end
            @(negedge clk);
            ready[step] = run_ready;
          end
        end
      join
      if (run_first[tile] != taken || ready !== 3'b001) begin
        fail($sformatf("bench: %s: beat taken in cycle %0d, expected %0d, run_ready %b in the three cycles",
                       what, run_first[tile], taken, ready));
      end
      wait_tiles(tile + 1, 20000);
      wait_idle(what);
      clk_wait(20);
      pin_status_expect(3'b000, what);
      if (test_bist_done !== 1'b0) begin
        fail({what, ": test_bist_done high"});
      end
      @(negedge clk);
      test_bist_en = 1'b0;
      $display("check bist: %s refused, random tile %0d matches", what, tile);
    end
    finish_counts("pin edges as ENABLE falls");
  endtask

  task automatic test_bist();
    logic [31:0] value;
    bring_up("tables_small");
    start_case("bist", 0);
    march_words_load();

    // Refused while enabled and while a tile is held
    apb_write(CTRL, 32'h1);
    apb_write(CTRL, 32'h3, 1'b1);
    @(negedge clk);
    sh_hold_release = 1'b1;
    ts_stop = 1;
    while (!sh_last_taken) begin
      @(negedge clk);
    end
    apb_write(CTRL, 32'h0);
    apb_write(CTRL, 32'h2, 1'b1);
    apb_read(STATUS, value);
    if (value[4] !== 1'b0) begin
      fail("BIST started while a tile is held");
    end
    @(negedge clk);
    sh_hold_release = 1'b0;
    wait_tiles(1, 20000);
    wait_idle("bist");
    finish_counts("before BIST");

    // By the pin, passing, then by APB with a stuck bit, then by APB passing
    bist_run(BIST_BY_PIN, -1, "test_bist_en");
    bist_run(BIST_BY_APB, 11, "APB start with a stuck bit in u_bank5");
    bist_run(BIST_BY_APB, 4, "APB start with a stuck bit in u_map0");
    bist_run(BIST_BY_APB, -1, "APB start");

    // Starts that meet, then a return and reads during the march
    bist_run(BIST_BY_BOTH, -1, "BIST_START in the cycle test_bist_en rises");
    bist_run(BIST_BY_PIN_THEN_APB, -1, "BIST_START while the run goes on");
    apb_expect(ERRORS, 32'h0, "no error before the probe");
    bist_run(BIST_BY_APB, -1, "APB start with a return and attribute reads", 1'b1);
    apb_expect(ERRORS, 32'h10, "return during BIST");
    apb_write(ERRORS, 32'h10);

    // The functional reset after BIST leaves the registers alone
    apb_expect(DRAW_COUNT, table_draw_count, "DRAW_COUNT after BIST");
    apb_expect(PRIM_COUNT, table_prim_count, "PRIM_COUNT after BIST");
    apb_expect(BASE0 + 12'h00C, 32'(table_base[3]), "BASE3 after BIST");

    // Tables reloaded, then the second tile
    wait_idle("after BIST");
    counts_start();
    load_tables("tables_small");
    @(negedge clk);
    agents_restart(1);
    map_reads_mark[0] = vbr_macro_count_pkg::reads[4];
    map_reads_mark[1] = vbr_macro_count_pkg::reads[5];
    buffers_alternate = 1'b0;
    ts_stop = tiles;
    apb_write(CTRL, 32'h1);
    wait_tiles(tiles, 20000);
    wait_idle("after the reloaded tile");
    finish_counts("after BIST");
    $display("check bist: tile after BIST and table reload matches");

    // Pin edges refused outside the idle state
    void'($value$plusargs("pin=%s", pin_only));
    if (pin_only inside {"", "enabled"}) begin
      pin_enabled_idle();
    end
    if (pin_only inside {"", "held"}) begin
      pin_held_to_idle();
    end
    if (pin_only inside {"", "clear"}) begin
      pin_clears_result();
    end
    if (pin_only inside {"", "tile"}) begin
      pin_through_tile();
    end
    if (pin_only inside {"", "falls"}) begin
      pin_enable_falls();
    end
  endtask

  // --------------------------------------------------------------------------
  task automatic test_collide();
    int before_count;
    int with_count;
    int after_count;
    bring_up("tables_small");
    start_case("collide", 0);
    if (tile_lane1[0] != 0 || tile_errors[0] != 32'h8 || !tile_exact[0]) begin
      fail("bench: collide tile 0 must share every new number between the lanes and end FULL");
    end
    before_count = releases_before;
    with_count   = releases_with;
    after_count  = releases_after;

    // Tile 0: new numbers in both lanes of a pair, a return with the tag of
    // the request held on the port, and reads while its returns arrive
    stray_held    = 1'b1;
    stray_request = 1'b1;
    build_reads   = 8;
    apb_write(CTRL, 32'h1);
    feed(1);
    wait_tiles(1, 20000);
    if (stray_request || strays_sent != 1 || build_reads != 0) begin
      fail($sformatf("bench: %0d held strays sent, %0d reads left while tile 0 was built", strays_sent, build_reads));
    end
    stray_held = 1'b0;
    apb_expect(ERRORS, 32'h18, "FULL of tile 0 and the return for the tag held on the port");
    apb_write(ERRORS, 32'h18);
    $display("check collide: tile 0 with %0d records in lane 0 alone, a return for the held tag dropped, 8 reads returned zero",
             tile_records[0]);

    // Tiles 1 to 3: release before, with and after the pix_last transfer
    @(negedge clk);
    sh_early_percent = 100;
    feed(1);
    wait_tiles(2, 20000);
    @(negedge clk);
    sh_early_percent = 0;
    sh_release_with  = 1'b1;
    feed(1);
    wait_tiles(3, 20000);
    @(negedge clk);
    sh_release_with  = 1'b0;
    sh_release_now   = 1'b0;
    sh_release_delay = 6;
    feed(1);
    wait_tiles(4, 20000);
    if (releases_before - before_count != 1 || releases_with - with_count != 1 || releases_after - after_count != 2) begin
      fail($sformatf("bench: releases %0d before, %0d with and %0d after pix_last, expected 1, 1 and 2",
                     releases_before - before_count, releases_with - with_count, releases_after - after_count));
    end
    wait_idle("collide");
    apb_expect(ERRORS, 32'h0, "after the release tiles");
    finish_counts("collide");
    $display("check collide: attr_release before, with and after pix_last, %0d pixel words, %0d requests, %0d attribute reads checked",
             pix_checks, req_checks, attr_checks);

    collide_extra_release();
  endtask

  // --------------------------------------------------------------------------
  // Extra release pulse between two tiles
  // --------------------------------------------------------------------------
  // Each tile is one run of 2048 pixels. Its number and its two request
  // addresses are those of ordinal 0 in workload tiles 0 to 2, so every
  // pixel word is zero and the requests are the model's.
  task automatic release_case(input int count);
    logic [19:0] number  [3];
    logic [34:0] address [3][2];
    for (int source = 0; source < 3; source++) begin
      number[source]     = beat_mem[tile_beat_base[source]][19:0];
      address[source][0] = req_mem[tile_req_base[source]];
      address[source][1] = req_mem[tile_req_base[source] + 1];
      if (beat_mem[tile_beat_base[source]][31:20] == 0 || pix_mem[256 * source][7:0] != 8'h00) begin
        fail($sformatf("bench: workload tile %0d does not begin with the run of its ordinal 0", source));
      end
    end
    if (address[0][0] == address[1][0] || address[1][0] == address[2][0] || address[0][0] == address[2][0]) begin
      fail("bench: workload tiles 0 to 2 share the record of ordinal 0");
    end

    tiles = count;
    for (int tile = 0; tile < tiles; tile++) begin
      beat_mem[tile] = {4'h1, 224'd0, 12'd2048, number[tile % 3]};
      for (int word = 0; word < 256; word++) begin
        pix_mem[256 * tile + word] = '0;
      end
      req_mem[2 * tile]     = address[tile % 3][0];
      req_mem[2 * tile + 1] = address[tile % 3][1];
      tile_beats[tile]   = 1;
      tile_records[tile] = 1;
      tile_errors[tile]  = 0;
      tile_runs[tile]    = 1;
      tile_pixels[tile]  = 2048;
      tile_lane0[tile]   = 1;
      tile_lane1[tile]   = 0;
      tile_exact[tile]   = 0;
      tile_beat_base[tile + 1] = tile + 1;
      tile_req_base[tile + 1]  = 2 * (tile + 1);
    end
    case_errors = 0;
  endtask

  task automatic release_wait_last(input int tile, input string what);
    longint start = cycle;
    while (!(sh_tile == tile && sh_last_taken)) begin
      @(negedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("bench: %s: tile %0d not at its pix_last", what, tile));
      end
    end
  endtask

  // Groups of three tiles: the first is held after pix_last while the
  // second completes, and one more pulse follows the first's release R by
  // 1 to 8 cycles, or by 9 cycles in the last group with the second's
  // word 0 waiting on the port. The second is released in the cycle after
  // its pix_last with a read, and the third is held and read after its
  // pix_last.
  task automatic collide_extra_release();
    localparam int GROUPS = 9;
    string  what;
    int     held;
    int     next;
    int     third;
    int     reads_mark;
    longint start;
    longint extra;
    counts_start();
    start_case("workload", 0);
    release_case(3 * GROUPS);
    sh_release_now    = 1'b1;
    sh_release_delay  = 0;
    sh_read_releasing = 1'b1;

    for (int group = 0; group < GROUPS; group++) begin
      held  = 3 * group;
      next  = held + 1;
      third = held + 2;
      what  = $sformatf("extra pulse at R + %0d after the release R of tile %0d", group + 1, held);
      @(negedge clk);
      sh_hold_release = 1'b1;
      sh_extra_tile   = held;
      sh_extra_gap    = group + 1;
      sh_extra_hold   = group == GROUPS - 1 ? 2 : 0;
      ts_stop         = third + 1;

      // Held after pix_last until the next tile is complete
      release_wait_last(held, what);
      start = cycle;
      while (ret_count[next] < 2) begin
        @(negedge clk);
        if (cycle - start > 2000) begin
          fail($sformatf("bench: %s: tile %0d has %0d returns", what, next, ret_count[next]));
        end
      end
      clk_wait(16);
      sh_hold_release = 1'b0;
      wait_tiles(next + 1, 2000);

      // The third tile read after its pix_last
      @(negedge clk);
      sh_hold_release = 1'b1;
      release_wait_last(third, what);
      reads_mark = sh_reads[third];
      clk_wait(16);
      sh_hold_release = 1'b0;
      wait_tiles(third + 1, 2000);

      // The next tile must have been complete at R, so that it starts at once
      extra = release_on[held] + group + 1;
      if (pix_offered[next] - release_on[held] > 10) begin
        fail($sformatf("bench: %s: word 0 of tile %0d offered at R + %0d", what, next,
                       pix_offered[next] - release_on[held]));
      end
      if (extra >= pix_first[next] || pix_offered[next] < 0 || (sh_extra_hold > 0 && extra <= pix_offered[next])) begin
        fail($sformatf("bench: %s: the pulse in cycle %0d, tile %0d offered in %0d and taken in %0d", what, extra,
                       next, pix_offered[next], pix_first[next]));
      end
      if (release_on[next] != pix_last_at[next] + 1 || sh_reads[third] - reads_mark < 8) begin
        fail($sformatf("bench: %s: tile %0d released %0d cycles after pix_last, %0d reads of tile %0d held",
                       what, next, release_on[next] - pix_last_at[next], sh_reads[third] - reads_mark, third));
      end
      if (pix_first[third] <= release_on[next]) begin
        fail($sformatf("%s: tile %0d streamed from cycle %0d, tile %0d released in cycle %0d", what, third,
                       pix_first[third], next, release_on[next]));
      end
      $display("check collide: %s ignored, tile %0d offered at R + %0d and taken at R + %0d, its word read in the cycle of its own pulse",
               what, next, pix_offered[next] - release_on[held], pix_first[next] - release_on[held]);
    end

    sh_hold_release   = 1'b0;
    sh_read_releasing = 1'b0;
    sh_extra_tile     = -1;
    sh_extra_hold     = 0;
    wait_idle("extra release pulses");
    apb_expect(ERRORS, 32'h0, "after the extra release pulses");
    finish_counts("extra release pulses");
    $display("check collide: %0d extra attr_release pulses ignored in %0d tiles, %0d pixel words, %0d requests, %0d attribute reads checked in all",
             GROUPS, tiles, pix_checks, req_checks, attr_checks);
  endtask

  // ==========================================================================
  // Reset sweep
  // ==========================================================================
  // The span runs from an access's setup edge until its acknowledge is
  // synchronized low again, where the next access may raise its request.
  localparam int  SWEEP_PCLK_CYCLES = 9;
  localparam int  SWEEP_CLK_CYCLES  = 99;
  localparam real RESET_MIN_NS      = 40.0;

  localparam int KIND_PRESETN = 0;
  localparam int KIND_RST     = 1;
  localparam int KIND_BOTH    = 2;

  // Edge times for the reset rules
  realtime pclk_times [64];
  int      pclk_count       = 0;
  realtime rst_fall_ns      = -1.0;
  realtime rst_rise_ns      = -1.0;
  realtime presetn_rise_ns  = -1.0;
  realtime core_in_ns  [4];
  realtime core_out_ns [4];
  int      edges_after_fall = 4;
  int      edges_after_rise = 4;

  always @(posedge pclk) begin
    pclk_times[pclk_count % 64] = $realtime;
    pclk_count++;
  end

  always @(negedge rst_n) begin
    rst_fall_ns      = $realtime;
    edges_after_fall = 0;
  end

  always @(posedge rst_n) begin
    rst_rise_ns      = $realtime;
    edges_after_rise = 0;
  end

  always @(posedge presetn) begin
    presetn_rise_ns = $realtime;
  end

  always @(posedge clk) begin
    if (edges_after_fall < 3) begin
      edges_after_fall++;
      core_in_ns[edges_after_fall] = $realtime;
    end
    if (edges_after_rise < 3) begin
      edges_after_rise++;
      core_out_ns[edges_after_rise] = $realtime;
    end
  end

  function automatic realtime pclk_edge_after(input realtime time_ns, input int count);
    int first = pclk_count > 64 ? pclk_count - 64 : 0;
    for (int index = first; index < pclk_count; index++) begin
      if (pclk_times[index % 64] > time_ns) begin
        count--;
        if (count == 0) begin
          return pclk_times[index % 64];
        end
      end
    end
    return 1.0e12;
  endfunction

  // Response rule of an access set up after the last rst_n fall: 0 served,
  // 1 pslverr, 2 either. The clk logic is in reset from the second or third
  // clk edge after each rst_n edge, and the APB side sees that reset until
  // the second or third pclk edge after the clk logic leaves it.
  function automatic int core_reset_rule(input realtime setup_ns);
    if (rst_fall_ns < 0.0 || setup_ns < rst_fall_ns) begin
      return 0;
    end
    if (rst_rise_ns > rst_fall_ns && setup_ns >= pclk_edge_after(core_out_ns[3], 3)) begin
      return 0;
    end
    if (setup_ns >= core_in_ns[3] && (rst_rise_ns < rst_fall_ns || setup_ns < pclk_edge_after(core_out_ns[2], 2))) begin
      return 1;
    end
    return 2;
  endfunction

  // --------------------------------------------------------------------------
  // Register reference
  // --------------------------------------------------------------------------
  logic [31:0] mirror     [logic [11:0]];
  logic [31:0] mirror_alt [logic [11:0]];
  logic [47:0] reset_rules [0:63];
  bit          base_loaded [64];
  bit          desc_loaded [64];
  bit          sweep_enabled;
  string       rules_name = "reset_sweep";

  // Misses are counted by cause and the sweep goes on, so that one run lists them all
  int    sweep_points = 0;
  int    miss_count [string];
  string miss_first [string];
  int    misses     = 0;
  string point_name;

  int    miss_point [string];

  function automatic void miss(input string cause, input string detail);
    if (!miss_count.exists(cause)) begin
      miss_count[cause] = 0;
      miss_point[cause] = -1;
      miss_first[cause] = {point_name, ": ", detail};
      $display("MISS %s: %s: %s (time %0.3f ns)", cause, point_name, detail, $realtime);
    end
    if (miss_point[cause] != sweep_points) begin
      miss_point[cause] = sweep_points;
      miss_count[cause]++;
      misses++;
    end
  endfunction

  task automatic load_reset_rules(input string name);
    string path = {"tests/cases/", name, ".regs"};
    for (int index = 0; index < 64; index++) begin
      reset_rules[index] = '0;
    end
    $readmemh(path, reset_rules);
    if (reset_rules[0] == 0 || reset_rules[0] > 63) begin
      fail($sformatf("reset rules %s hold %0d rows", path, reset_rules[0]));
    end
  endtask

  // rst_n action of a register: 1 reset to value, 0 kept
  task automatic reset_rule(input logic [11:0] address, output bit reset, output logic [31:0] value);
    logic [11:0] key = address >= BASE0 ? BASE0 : address;
    for (int index = 1; index <= int'(reset_rules[0]); index++) begin
      if (reset_rules[index][47:36] == key) begin
        reset = reset_rules[index][32];
        value = reset_rules[index][31:0];
        return;
      end
    end
    fail($sformatf("no reset rule for register %h", address));
  endtask

  function automatic bit is_table(input logic [11:0] address);
    return address == DRAW_COUNT || address == PRIM_COUNT || address == DESC_CTRL || address >= BASE0;
  endfunction

  function automatic logic [31:0] written_value(input logic [11:0] address, input logic [31:0] data,
                                                input logic [31:0] old);
    if (address == CTRL)       return {31'd0, data[0]};
    if (address == ERRORS)     return old & ~{27'd0, data[4:0]};
    if (address == IRQ_ENABLE) return {27'd0, data[4:0]};
    if (address == DRAW_COUNT) return {25'd0, data[6:0]};
    if (address == PRIM_COUNT) return {12'd0, data[19:0]};
    if (address >= BASE0)      return {12'd0, data[19:0]};
    if (address >= DESC_DATA0 && address < DESC_CTRL) return data;
    return old;
  endfunction

  // Table writes are refused while ENABLE is set; the sweep writes tables only with the block idle
  function automatic bit refused_now(input logic [11:0] address);
    return is_table(address) && mirror[CTRL][0];
  endfunction

  function automatic bit mirror_holds(input logic [11:0] address, input logic [31:0] value);
    return value === mirror[address] || (mirror_alt.exists(address) && value === mirror_alt[address]);
  endfunction

  task automatic mirror_start();
    mirror.delete();
    mirror_alt.delete();
    mirror[CTRL]       = 32'h0;
    mirror[ERRORS]     = 32'h0;
    mirror[IRQ_ENABLE] = 32'h0;
    mirror[DRAW_COUNT] = {25'd0, table_draw_count[6:0]};
    mirror[PRIM_COUNT] = {12'd0, table_prim_count[19:0]};
    mirror[BIST_MAP]   = 32'h0;
    mirror[CONFIG]     = 32'(depth);
    for (int word = 0; word < 8; word++) begin
      mirror[DESC_DATA0 + 12'(4 * word)] = 32'h0;
    end
    for (int entry = 0; entry < depth; entry++) begin
      if (base_loaded[entry]) begin
        mirror[BASE0 + 12'(4 * entry)] = {12'd0, table_base[entry]};
      end
    end
  endtask

  // An access with no reset near it: its response and effect are exact
  task automatic plain_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata);
    bit error;
    bit abandoned;
    bit refused = write && refused_now(address);
    apb_access(write, address, data, rdata, error, abandoned);
    if (abandoned) begin
      fail($sformatf("%s: access to %h abandoned with no presetn", point_name, address));
    end
    if (error !== refused) begin
      miss("plain access response", $sformatf("%s %h: pslverr %b, expected %b", write ? "write" : "read", address, error, refused));
    end
    if (write && !error && mirror.exists(address)) begin
      mirror[address] = written_value(address, data, mirror[address]);
      mirror_alt.delete(address);
    end
    if (!write && !error && mirror.exists(address)) begin
      if (!mirror_holds(address, rdata)) begin
        miss("register value", $sformatf("%h reads %h, expected %h", address, rdata, mirror[address]));
      end
      mirror[address] = rdata;
      mirror_alt.delete(address);
    end
  endtask

  // A read after a reset: retried while the rules allow pslverr
  task automatic read_after_reset(input logic [11:0] address, input bit core_reset, output logic [31:0] rdata);
    bit error;
    bit abandoned;
    int rule;
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_access(1'b0, address, 32'd0, rdata, error, abandoned);
      rule = core_reset ? core_reset_rule(apb_setup_ns) : 0;
      if (abandoned) begin
        fail($sformatf("%s: read of %h abandoned", point_name, address));
      end
      if (error && rule == 0) begin
        miss("access after the reset window", $sformatf("read of %h set up at %0.3f ns completes with pslverr", address, apb_setup_ns));
      end
      if (!error && rule == 1) begin
        miss("access inside the clk reset window served",
             $sformatf("read of %h set up at %0.3f ns is served; clk logic left reset at %0.3f ns, APB side sees it until %0.3f ns at least",
                       address, apb_setup_ns, core_out_ns[2], pclk_edge_after(core_out_ns[2], 2)));
      end
      if (!error) begin
        return;
      end
    end
    fail($sformatf("%s: read of %h refused 8 times after the reset", point_name, address));
  endtask

  task automatic check_register(input logic [11:0] address, input bit core_reset);
    logic [31:0] rdata;
    read_after_reset(address, core_reset, rdata);
    if (address == STATUS) begin
      if (core_reset ? rdata !== mirror[STATUS] : rdata[31:2] !== 30'd0) begin
        miss("register value", $sformatf("STATUS reads %h", rdata));
      end
      return;
    end
    if (!mirror_holds(address, rdata)) begin
      miss("register value", $sformatf("%h reads %h, expected %h%s", address, rdata, mirror[address],
                                       mirror_alt.exists(address) ? $sformatf(" or %h", mirror_alt[address]) : ""));
    end
    mirror[address] = rdata;
    mirror_alt.delete(address);
  endtask

  // --------------------------------------------------------------------------
  // Traffic states
  // --------------------------------------------------------------------------
  task automatic sweep_wrap();
    if (tiles_done >= tiles) begin
      @(negedge clk);
      agents_restart(0);
      ts_stop = 0;
    end
  endtask

  task automatic sweep_enable();
    logic [31:0] rdata;
    sweep_wrap();
    @(negedge clk);
    ts_forbid = 1'b0;
    ts_stop   = ts_tile + 2 > tiles ? tiles : ts_tile + 2;
    if (mirror[CTRL][0] !== 1'b1) begin
      plain_access(1'b1, CTRL, 32'h1, rdata);
    end
    sweep_enabled = 1'b1;
  endtask

  // The tile in flight completes, then the block idles with the next beat held on the port
  task automatic sweep_disable();
    logic [31:0] rdata;
    longint start = cycle;
    plain_access(1'b1, CTRL, 32'h0, rdata);
    while (ts_beat != tile_beat_base[ts_tile]) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: tile %0d not accepted to its end after ENABLE was cleared", point_name, ts_tile));
      end
    end
    ts_stop = ts_tile;
    wait_tiles(ts_tile, 20000);
    wait_idle(point_name);
    @(negedge clk);
    ts_forbid     = 1'b1;
    sweep_enabled = 1'b0;
  endtask

  function automatic logic [11:0] random_register(input bit for_write);
    int pick;
    for (int attempt = 0; attempt < 50; attempt++) begin
      pick = int'($urandom % 10);
      case (pick)
        0: return CTRL;
        1: return ERRORS;
        2: return IRQ_ENABLE;
        3, 4: return DESC_DATA0 + 12'(4 * ($urandom % 8));
        5: return BASE0 + 12'(4 * ($urandom % 8));
        6: return DRAW_COUNT;
        7: return PRIM_COUNT;
        default: begin
          if (!for_write) begin
            return pick == 8 ? CONFIG : BIST_MAP;
          end
        end
      endcase
    end
    return IRQ_ENABLE;
  endfunction

  function automatic logic [31:0] random_data(input logic [11:0] address);
    if (address == CTRL) begin
      return {31'd0, sweep_enabled};
    end
    if (address >= BASE0) begin
      return 32'($urandom % 1000000);
    end
    return $urandom;
  endfunction

  // --------------------------------------------------------------------------
  // One sweep point
  // --------------------------------------------------------------------------
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] rdata;
    bit          refused;
    bit          error;
    bit          abandoned;
    bit          started;
    realtime     setup_ns;
    realtime     end_ns;
  } swept_access_t;

  int sweep_late_starts = 0;
  int sweep_tag_taken   = 0;

  task automatic swept_run(inout swept_access_t access);
    access.refused = access.write && refused_now(access.address);
    access.old     = mirror.exists(access.address) ? mirror[access.address] : 32'h0;
    access.started = 1'b1;
    apb_access(access.write, access.address, access.data, access.rdata, access.error, access.abandoned);
    access.setup_ns = apb_setup_ns;
    access.end_ns   = $realtime;
  endtask

  // Response and effect of an access that a reset may have cut
  task automatic swept_judge(input swept_access_t access, input int kind, input string name);
    logic [31:0] value;
    int rule;
    if (!access.started) begin
      return;
    end
    // one that ends before the reset is exact, one that overlaps it may end either way
    rule = kind == KIND_PRESETN || access.end_ns < rst_fall_ns ? 0
         : access.setup_ns < rst_fall_ns ? 2 : core_reset_rule(access.setup_ns);
    if (!access.abandoned) begin
      if (access.error && !access.refused && rule == 0) begin
        miss("cut access response", $sformatf("%s %s of %h completes with pslverr", name, access.write ? "write" : "read", access.address));
      end
      if (!access.error && (access.refused || rule == 1)) begin
        miss("cut access response", $sformatf("%s %s of %h set up at %0.3f ns is served", name, access.write ? "write" : "read",
                                              access.address, access.setup_ns));
      end
      if (!access.write && !access.error && mirror.exists(access.address) && access.address != STATUS &&
          access.rdata !== access.old) begin
        miss("cut access read data", $sformatf("%s read of %h returns %h, expected %h", name, access.address, access.rdata, access.old));
      end
    end
    if (!access.write || access.refused || !mirror.exists(access.address)) begin
      return;
    end
    value = written_value(access.address, access.data, access.old);
    if (!access.abandoned && !access.error) begin
      mirror[access.address] = value;
      mirror_alt.delete(access.address);
    end
    else if (value !== mirror[access.address]) begin
      mirror_alt[access.address] = value;
    end
  endtask

  task automatic sweep_point(input int kind, input int offset);
    swept_access_t first;
    swept_access_t second;
    logic [31:0] rdata;
    logic [31:0] reset_value;
    logic [11:0] post_address;
    bit          post_error;
    bit          post_abandoned;
    bit          reset_it;
    bit          ab_done;
    bit          core_reset;
    bit          late;
    bit          reset_begun;
    realtime     post_setup;
    int          post_rule;
    int          probe_cycle;
    int          descriptor;
    int          word;
    logic [11:0] checks [$];

    sweep_points++;
    core_reset = kind != KIND_PRESETN;
    case (kind)
      KIND_PRESETN: point_name = "presetn";
      KIND_RST:     point_name = "rst_n";
      default:      point_name = "both resets";
    endcase
    point_name = $sformatf("%s in cycle %0d", point_name, offset);

    // Random start state: traffic, registers, sometimes a TAG error
    if (core_reset && $urandom % 4 == 0) begin
      if (sweep_enabled) begin
        sweep_disable();
      end
    end
    else if (!sweep_enabled) begin
      sweep_enable();
    end
    if (sweep_enabled) begin
      @(negedge clk);
      ts_stop = ts_tile + 2 > tiles ? tiles : ts_tile + 2;
      clk_wait(int'($urandom % 300));
    end
    if ($urandom % 4 == 0) begin
      @(negedge clk);
      stray_tag     = 50 + int'($urandom % 14);
      stray_request = 1'b1;
      for (int wait_cycles = 0; wait_cycles < 2000 && stray_request; wait_cycles++) begin
        @(negedge clk);
      end
      if (!stray_request) begin
        clk_wait(4);
        mirror[ERRORS] = mirror[ERRORS] | 32'h10;
      end
      stray_request = 1'b0;
    end
    repeat (1 + $urandom % 2) begin
      post_address = random_register(1'b1);
      if (post_address == CTRL || refused_now(post_address) || is_table(post_address)) begin
        post_address = IRQ_ENABLE;
      end
      plain_access(1'b1, post_address, random_data(post_address), rdata);
    end

    // Two accesses back to back, the reset in one cycle of the first one's handshake
    first.write    = $urandom % 2;
    first.address  = random_register(first.write);
    first.data     = random_data(first.address);
    first.started  = 1'b0;
    second.write   = $urandom % 2;
    second.address = random_register(second.write);
    second.data    = random_data(second.address);
    second.started = 1'b0;
    while (second.address == first.address) begin
      second.address = random_register(second.write);
      second.data    = random_data(second.address);
    end
    post_address = first.address == CONFIG || second.address == CONFIG ? IRQ_ENABLE : CONFIG;
    if (post_address == first.address || post_address == second.address) begin
      post_address = BIST_MAP;
    end
    probe_cycle = 1 + int'($urandom % 4);
    ab_done     = 1'b0;
    reset_begun = 1'b0;
    fork
      begin
        swept_run(first);
        if (!reset_begun) begin
          swept_run(second);
        end
        ab_done = 1'b1;
      end
      begin
        @(posedge pclk);
        if (kind == KIND_PRESETN) begin
          repeat (offset) @(posedge pclk);
          #(0.3 + real'($urandom % 9400) / 1000.0);
        end
        else begin
          @(posedge clk);
          repeat (offset) @(posedge clk);
          #(0.1 + real'($urandom % 700) / 1000.0);
        end
        reset_begun = 1'b1;
        if (kind != KIND_RST) presetn = 1'b0;
        if (kind != KIND_PRESETN) rst_n = 1'b0;
        #(RESET_MIN_NS);
        presetn = 1'b1;
        rst_n   = 1'b1;
        if (core_reset) begin
          ts_stop             = ts_tile + 1 > tiles ? tiles : ts_tile + 1;
          ts_forbid           = 1'b1;
          zero_reads          = 6;
          sweep_release_first = 1'b1;
          sweep_probe_cycle   = probe_cycle;
          sweep_probe_tag     = int'($urandom % 64);
        end

        // APB access in the first pclk cycle after the reset, unless the bus is still busy
        late = !ab_done;
        if (late) begin
          sweep_late_starts++;
          wait (ab_done);
        end
        apb_access(1'b0, post_address, 32'd0, rdata, post_error, post_abandoned);
        post_setup = apb_setup_ns;
      end
    join

    // Reference: the cut accesses, then the reset itself
    swept_judge(first, kind, "first");
    swept_judge(second, kind, "second");
    if (core_reset) begin
      foreach (mirror[address]) begin
        reset_rule(address, reset_it, reset_value);
        if (reset_it) begin
          mirror[address] = reset_value;
          mirror_alt.delete(address);
        end
      end
      reset_rule(STATUS, reset_it, reset_value);
      mirror[STATUS] = reset_value;
      // a stray return on the port in the first two cycles may fall inside the reset
      mirror[ERRORS] = probe_cycle >= 3 ? 32'h10 : 32'h0;
      if (probe_cycle < 3) begin
        mirror_alt[ERRORS] = 32'h10;
      end
    end

    // The access in the first cycle after the reset
    post_rule = core_reset ? core_reset_rule(post_setup) : 0;
    if (post_abandoned) begin
      fail($sformatf("%s: first access after the reset abandoned", point_name));
    end
    if (post_error && post_rule == 0) begin
      miss("first access after the reset", $sformatf("read of %h set up at %0.3f ns completes with pslverr", post_address, post_setup));
    end
    if (!post_error && post_rule == 1) begin
      miss("access inside the clk reset window served",
           $sformatf("read of %h set up at %0.3f ns is served; clk logic left reset at %0.3f ns, APB side sees it until %0.3f ns at least",
                     post_address, post_setup, core_out_ns[2], pclk_edge_after(core_out_ns[2], 2)));
    end
    if (!post_error && !mirror_holds(post_address, rdata)) begin
      miss("register value", $sformatf("first access after the reset: %h reads %h, expected %h", post_address, rdata, mirror[post_address]));
    end
    if (!late && pclk_edge_after(kind == KIND_PRESETN ? presetn_rise_ns : rst_rise_ns, 1) != post_setup) begin
      fail($sformatf("%s: first access after the reset not set up in the first pclk cycle", point_name));
    end

    // Every register against the reference, the cut ones included
    checks = '{CTRL, STATUS, ERRORS, IRQ_ENABLE, DRAW_COUNT, PRIM_COUNT, BIST_MAP, CONFIG,
               DESC_DATA0 + 12'(4 * ($urandom % 8)), BASE0 + 12'(4 * ($urandom % 8))};
    if (first.address >= DESC_DATA0) checks.push_back(first.address);
    if (second.address >= DESC_DATA0) checks.push_back(second.address);
    foreach (checks[index]) begin
      check_register(checks[index], core_reset);
    end
    if (mirror[ERRORS] == 32'h10) begin
      sweep_tag_taken++;
    end

    // Descriptors keep their contents through rst_n
    if (core_reset) begin
      descriptor = int'($urandom % 8);
      word       = int'($urandom % 8);
      plain_access(1'b1, DESC_CTRL, 32'(descriptor), rdata);
      for (int index = 0; index < 8; index++) begin
        mirror[DESC_DATA0 + 12'(4 * index)] = table_desc[descriptor][index];
      end
      check_register(DESC_DATA0 + 12'(4 * word), 1'b0);
    end
    repeat (4) @(posedge pclk);
    if (apb_irq !== |(mirror[ERRORS] & mirror[IRQ_ENABLE])) begin
      miss("apb_irq", $sformatf("apb_irq %b with ERRORS %h and IRQ_ENABLE %h", apb_irq, mirror[ERRORS], mirror[IRQ_ENABLE]));
    end

    // Tables back to the case's values, then traffic again
    if (core_reset || !sweep_enabled) begin
      if (mirror[CTRL][0]) begin
        plain_access(1'b1, CTRL, 32'h0, rdata);
      end
      if (mirror[DRAW_COUNT] !== {25'd0, table_draw_count[6:0]}) begin
        plain_access(1'b1, DRAW_COUNT, table_draw_count, rdata);
      end
      if (mirror[PRIM_COUNT] !== {12'd0, table_prim_count[19:0]}) begin
        plain_access(1'b1, PRIM_COUNT, table_prim_count, rdata);
      end
      for (int entry = 0; entry < 8; entry++) begin
        if (mirror[BASE0 + 12'(4 * entry)] !== {12'd0, table_base[entry]}) begin
          plain_access(1'b1, BASE0 + 12'(4 * entry), 32'(table_base[entry]), rdata);
        end
      end
    end
    plain_access(1'b1, IRQ_ENABLE, $urandom, rdata);
    if (core_reset && sweep_enabled) begin
      sweep_enable();
      wait_tiles(ts_tile + 1 > tiles ? tiles : ts_tile + 1, 20000);
    end
    sweep_wrap();
  endtask

  task automatic test_reset_sweep();
    string name;
    bring_up("tables_small");
    if (depth < 8) begin
      fail("the sweep writes BASE0 to BASE7");
    end
    if ($value$plusargs("regs=%s", name)) begin
      rules_name = name;
    end
    load_reset_rules(rules_name);
    for (int entry = 0; entry < 64; entry++) begin
      base_loaded[entry] = entry < 8;
      desc_loaded[entry] = entry < 8;
    end
    mirror_start();
    start_case("resets", 0);
    ca_random        = 1'b1;
    ca_max_latency   = 60;
    ca_ready_percent = 90;
    sh_ready_percent = 80;
    sh_release_delay = 2;
    sh_release_now   = 1'b0;
    sweep_enabled    = 1'b0;
    sweep_enable();

    for (int offset = 0; offset < SWEEP_CLK_CYCLES; offset++) begin
      sweep_point(KIND_RST, offset);
      sweep_point(KIND_BOTH, offset);
      if (offset % 5 == 0) begin
        sweep_point(KIND_PRESETN, (offset / 5) % SWEEP_PCLK_CYCLES);
      end
    end
    for (int offset = 0; offset < SWEEP_PCLK_CYCLES; offset++) begin
      sweep_point(KIND_PRESETN, offset);
    end

    $display("FIGURE reset_sweep_points %0d", sweep_points);
    $display("FIGURE reset_sweep_misses %0d", misses);
    $display("check reset_sweep: %0d points, %0d first accesses delayed by the access in flight, TAG set by %0d probes, %0d pixel words, %0d requests, %0d attribute reads checked",
             sweep_points, sweep_late_starts, sweep_tag_taken, pix_checks, req_checks, attr_checks);
    foreach (miss_count[cause]) begin
      $display("MISS %s: %0d points, first %s", cause, miss_count[cause], miss_first[cause]);
    end
    if (misses > 0) begin
      fail($sformatf("%0d reset sweep misses in %0d causes", misses, miss_count.num()));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  real watchdog_ns = 400000.0;

  initial begin
    rst_n        = 1'b0;
    presetn      = 1'b0;
    run_valid    = 1'b0;
    run_data     = '0;
    run_last     = 1'b0;
    req_ready    = 1'b0;
    ret_valid    = 1'b0;
    ret_tag      = '0;
    ret_data     = '0;
    pix_ready    = 1'b0;
    attr_valid   = 1'b0;
    attr_addr    = '0;
    attr_release = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    test_mode    = 1'b0;
    test_scan_en = 1'b0;
    test_scan_in = '0;
    test_bist_en = 1'b0;
    tiles        = 0;
    attr_hold    = '0;
    returns_total = 0;
    attr_checks  = 0;
    pix_checks   = 0;
    req_checks   = 0;
    vbr_macro_count_pkg::fault_macro = -1;
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      ts_start_at[tile] = 0;
    end
    agents_restart(0);
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);
    case (test_name)
      "workload": test_workload();
      "partial":  test_partial();
      "idle":     test_idle();
      "stall":    test_stall();
      "random":   test_random();
      "errors":   test_errors();
      "resets":   test_resets();
      "apb":      test_apb();
      "bist":     test_bist();
      "long":     test_long();
      "collide":  test_collide();
      "reset_sweep": test_reset_sweep();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "reset_sweep") begin
      watchdog_ns = 2000000.0;
    end
    #(watchdog_ns);
    fail("watchdog");
  end

endmodule
