// ============================================================================
// vbr_regs.sv  APB slave, clock crossing and register file
// ============================================================================

module vbr_regs #(
  parameter int BASE_DEPTH = vbr_pkg::BASE_DEPTH
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         ingest_busy,
  input  logic         ordinal_busy,
  input  logic         lane0_busy,
  input  logic         lane1_busy,
  input  logic         expand_busy,
  input  logic         gather_busy,
  input  logic [1:0]   slot_free,

  input  logic         error_long,
  input  logic         error_short,
  input  logic         error_range,
  input  logic         error_full,
  input  logic         error_tag,

  output logic         config_enable,
  output logic [6:0]   config_draw_count,
  output logic [19:0]  config_prim_count,

  output logic         base_write,
  output logic [5:0]   base_index,
  output logic [19:0]  base_write_data,
  input  logic [19:0]  base_read_data,

  output logic         desc_write,
  output logic         desc_read,
  output logic [5:0]   desc_index,
  output logic [255:0] desc_write_data,
  input  logic [255:0] desc_read_data,

  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [13:0]  bist_map
);

  // ==========================================================================
  // Crossing signals
  // ==========================================================================

  // pclk side
  logic        apb_rst;
  logic        preset_sync_n;
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        ack_sync;
  logic        clk_in_reset;

  // clk side
  logic        request_sync;
  logic        ack;
  logic [31:0] response_data;
  logic        response_error;
  logic        irq_level;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  vbr_sync #(.WIDTH(1)) u_preset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (preset_sync_n)
  );

  vbr_sync #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  vbr_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (pclk),
    .d   (core_rst),
    .q   (clk_in_reset)
  );

  vbr_sync #(.WIDTH(1)) u_irq_sync (
    .clk (pclk),
    .d   (irq_level),
    .q   (apb_irq)
  );

  vbr_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign apb_rst = ~preset_sync_n;

  // ==========================================================================
  // APB side
  // ==========================================================================

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_REQUEST,
    APB_RESPOND
  } apb_state_t;

  apb_state_t apb_state;
  logic       select_q;
  logic       enable_q;
  logic       clk_in_reset_q;
  logic       setup_seen;
  logic       waiting;
  logic       request_raise;
  logic       refuse_now;
  logic       response_take;
  logic       bus_pending;

  // control capture
  always_ff @(posedge pclk) begin
    select_q       <= apb_psel;
    enable_q       <= apb_penable;
    clk_in_reset_q <= clk_in_reset;
  end

  // The registered controls show an access one edge after its setup edge,
  // so refusal also looks at the reset view of the setup cycle.
  assign setup_seen    = select_q & ~enable_q;
  assign waiting       = (apb_state == APB_IDLE && setup_seen) || apb_state == APB_WAIT;
  assign request_raise = waiting & ~clk_in_reset & ~ack_sync;
  assign refuse_now    = (waiting || apb_state == APB_REQUEST) && (clk_in_reset || clk_in_reset_q);
  assign response_take = apb_state == APB_REQUEST && ack_sync && !clk_in_reset;

  // Inputs are registered, so an access is seen in its first access cycle
  // and apb_pready idles low. In reset it is high except while an access is
  // on the bus and not completing, because the synchronized reset ends up to
  // three cycles after the pin and such an access is served afterwards.
  assign bus_pending = apb_psel & ~(apb_penable & apb_pready);

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_state   <= bus_pending ? APB_WAIT : APB_IDLE;
      request     <= 1'b0;
      apb_pready  <= ~bus_pending;
      apb_pslverr <= 1'b0;
    end else if (refuse_now) begin
      apb_state   <= APB_RESPOND;
      request     <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (response_take) begin
      apb_state   <= APB_RESPOND;
      request     <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= response_error;
    end else if (request_raise) begin
      apb_state   <= APB_REQUEST;
      request     <= 1'b1;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (waiting) begin
      apb_state   <= APB_WAIT;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (apb_state == APB_RESPOND) begin
      apb_state   <= APB_IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // request data, held while the request is up
  always_ff @(posedge pclk) begin
    if (request_raise) begin
      request_address <= apb_paddr;
      request_write   <= apb_pwrite;
      request_data    <= apb_pwdata;
    end
  end

  // read data
  always_ff @(posedge pclk) begin
    if (refuse_now) begin
      apb_prdata <= '0;
    end else if (response_take) begin
      apb_prdata <= response_data;
    end
  end

  // ==========================================================================
  // Register clock gate
  // ==========================================================================

  logic request_last;
  logic command_start;
  logic command_valid;
  logic desc_read_delay;
  logic desc_load;
  logic register_wake;
  logic register_clk;

  assign command_start = request_sync & ~request_last;
  assign register_wake = command_start | command_valid | desc_load | core_rst;

  vbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (register_wake),
    .test_enable (test_mode),
    .gated_clk   (register_clk)
  );

  // ==========================================================================
  // Request edge and acknowledge
  // ==========================================================================

  // A request already up when the reset ends is left unserved, because its
  // pclk side has completed it with an error.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_last  <= 1'b1;
      command_valid <= 1'b0;
      ack           <= 1'b0;
    end else begin
      request_last  <= request_sync;
      command_valid <= command_start;
      if (command_valid) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // command capture
  logic [11:0] command_address;
  logic        command_write;
  logic [31:0] command_data;

  always_ff @(posedge register_clk) begin
    if (command_start) begin
      command_address <= request_address;
      command_write   <= request_write;
      command_data    <= request_data;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [11:0] ADDRESS_CTRL       = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h004;
  localparam logic [11:0] ADDRESS_ERRORS     = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDRESS_DRAW_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_PRIM_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_BIST_MAP   = 12'h018;
  localparam logic [11:0] ADDRESS_CONFIG     = 12'h01C;
  localparam logic [11:0] ADDRESS_DESC_CTRL  = 12'h060;

  logic is_ctrl;
  logic is_status;
  logic is_errors;
  logic is_irq_enable;
  logic is_draw_count;
  logic is_prim_count;
  logic is_bist_map;
  logic is_config;
  logic is_desc_data;
  logic is_desc_ctrl;
  logic is_base;
  logic is_table;
  logic is_known;

  assign is_ctrl       = command_address == ADDRESS_CTRL;
  assign is_status     = command_address == ADDRESS_STATUS;
  assign is_errors     = command_address == ADDRESS_ERRORS;
  assign is_irq_enable = command_address == ADDRESS_IRQ_ENABLE;
  assign is_draw_count = command_address == ADDRESS_DRAW_COUNT;
  assign is_prim_count = command_address == ADDRESS_PRIM_COUNT;
  assign is_bist_map   = command_address == ADDRESS_BIST_MAP;
  assign is_config     = command_address == ADDRESS_CONFIG;
  assign is_desc_ctrl  = command_address == ADDRESS_DESC_CTRL;
  assign is_desc_data  = command_address[11:5] == 7'h02 && command_address[1:0] == 2'b00;
  assign is_base       = command_address[11:8] == 4'h1 && command_address[1:0] == 2'b00
                         && {1'b0, command_address[7:2]} < 7'(BASE_DEPTH);

  assign is_table = is_draw_count | is_prim_count | is_base | is_desc_ctrl;
  assign is_known = is_ctrl | is_status | is_errors | is_irq_enable | is_draw_count | is_prim_count
                    | is_bist_map | is_config | is_desc_data | is_desc_ctrl | is_base;

  // ==========================================================================
  // Access rules
  // ==========================================================================

  logic build_idle;
  logic idle;
  logic refused;
  logic command_error;
  logic accepted_write;

  always_ff @(posedge register_clk) begin
    build_idle <= ~(ingest_busy | ordinal_busy | lane0_busy | lane1_busy | expand_busy | gather_busy);
    idle       <= ~(ingest_busy | ordinal_busy | lane0_busy | lane1_busy | expand_busy | gather_busy)
                  & (&slot_free);
  end

  assign refused = command_write
                   & ((is_table & (config_enable | ~build_idle))
                      | (is_ctrl & command_data[1] & (config_enable | ~idle)));

  assign command_error  = ~is_known | refused;
  assign accepted_write = command_valid & command_write & ~command_error;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [4:0]  irq_enable;
  logic [4:0]  errors;
  logic [4:0]  error_set;
  logic [4:0]  error_clear;
  logic [2:0]  desc_word;

  assign desc_word = command_address[4:2];

  always_ff @(posedge register_clk) begin
    if (core_rst) begin
      config_enable     <= 1'b0;
      config_draw_count <= '0;
      config_prim_count <= '0;
      irq_enable        <= '0;
      desc_index        <= '0;
      desc_write_data   <= '0;
    end else if (desc_load) begin
      desc_write_data <= desc_read_data;
    end else if (accepted_write) begin
      if (is_ctrl) begin
        config_enable <= command_data[0];
      end
      if (is_irq_enable) begin
        irq_enable <= command_data[4:0];
      end
      if (is_draw_count) begin
        config_draw_count <= command_data[6:0];
      end
      if (is_prim_count) begin
        config_prim_count <= command_data[19:0];
      end
      if (is_desc_ctrl) begin
        desc_index <= command_data[5:0];
      end
      for (int word = 0; word < 8; word++) begin
        if (is_desc_data && desc_word == 3'(word)) begin
          desc_write_data[32*word +: 32] <= command_data;
        end
      end
    end
  end

  // base table access
  assign base_index      = command_address[7:2];
  assign base_write_data = command_data[19:0];

  // error bits, set over clear
  assign error_set   = {error_tag, error_full, error_range, error_short, error_long};
  assign error_clear = accepted_write && is_errors ? command_data[4:0] : 5'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      errors    <= '0;
      irq_level <= 1'b0;
    end else begin
      errors    <= (errors & ~error_clear) | error_set;
      irq_level <= |(errors & irq_enable);
    end
  end

  // ==========================================================================
  // Unit pulses
  // ==========================================================================

  // Descriptor read data is valid two cycles after desc_read and is copied
  // into the staging words in that cycle.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      base_write      <= 1'b0;
      desc_write      <= 1'b0;
      desc_read       <= 1'b0;
      desc_read_delay <= 1'b0;
      desc_load       <= 1'b0;
      bist_start      <= 1'b0;
    end else begin
      base_write      <= accepted_write & is_base;
      desc_write      <= accepted_write & is_desc_ctrl & command_data[8];
      desc_read       <= accepted_write & is_desc_ctrl & ~command_data[8];
      desc_read_delay <= desc_read;
      desc_load       <= desc_read_delay;
      bist_start      <= accepted_write & is_ctrl & command_data[1];
    end
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_ctrl) begin
      read_value[0] = config_enable;
    end
    if (is_status) begin
      read_value[4:0] = {bist_busy, bist_fail, bist_done, idle, build_idle};
    end
    if (is_errors) begin
      read_value[4:0] = errors;
    end
    if (is_irq_enable) begin
      read_value[4:0] = irq_enable;
    end
    if (is_draw_count) begin
      read_value[6:0] = config_draw_count;
    end
    if (is_prim_count) begin
      read_value[19:0] = config_prim_count;
    end
    if (is_bist_map) begin
      read_value[13:0] = bist_map;
    end
    if (is_config) begin
      read_value[7:0] = 8'(BASE_DEPTH);
    end
    for (int word = 0; word < 8; word++) begin
      if (is_desc_data && desc_word == 3'(word)) begin
        read_value = desc_write_data[32*word +: 32];
      end
    end
    if (is_base) begin
      read_value[19:0] = base_read_data;
    end
  end

  // held from the acknowledge until the next request
  always_ff @(posedge register_clk) begin
    if (command_valid) begin
      response_data  <= command_write || command_error ? 32'b0 : read_value;
      response_error <= command_error;
    end
  end

endmodule
