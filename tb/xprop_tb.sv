// ============================================================================
// xprop_tb.sv  Known control outputs after reset, four-state
// ============================================================================
`timescale 1ns/1ps

module xprop_tb;

  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] STATUS     = 12'h004;
  localparam logic [11:0] ERRORS     = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] BIST_MAP   = 12'h018;
  localparam logic [11:0] CONFIG     = 12'h01C;
  localparam logic [11:0] MISSING    = 12'h7F0;
  localparam real         RESET_NS   = 40.0;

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

  saumur_vbr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .run_valid      (run_valid),
    .run_ready      (run_ready),
    .run_data       (run_data),
    .run_last       (run_last),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .attr_valid     (attr_valid),
    .attr_addr      (attr_addr),
    .attr_data      (attr_data),
    .attr_release   (attr_release),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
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
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever begin
      #0.454 clk = 1'b1;
      #0.455 clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.217;
    forever begin
      #5.006 pclk = 1'b1;
      #5.007 pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Control output monitor
  // ==========================================================================
  localparam int OUTPUTS = 10;

  bit          checking = 1'b0;
  int          unknown [OUTPUTS];
  real         first_ns [OUTPUTS];
  string       names [OUTPUTS] = '{"run_ready", "req_valid", "pix_valid", "pix_last", "apb_pready",
                                   "apb_pslverr", "apb_irq", "test_bist_done", "test_bist_fail",
                                   "test_scan_out"};
  logic [OUTPUTS-1:0] level;
  int          samples = 0;

  // any unknown bit makes the parity unknown
  assign level = {^test_scan_out, test_bist_fail, test_bist_done, apb_irq, apb_pslverr, apb_pready,
                  pix_last, pix_valid, req_valid, run_ready};

  task automatic sample();
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(level[index])) begin
          if (unknown[index] == 0) begin
            first_ns[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge pclk) sample();

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic idle_inputs();
    run_valid    = 1'b0;
    run_data     = 'x;
    run_last     = 1'bx;
    req_ready    = 1'b1;
    ret_valid    = 1'b0;
    ret_tag      = 'x;
    ret_data     = 'x;
    pix_ready    = 1'b1;
    attr_valid   = 1'b0;
    attr_addr    = 'x;
    attr_release = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'bx;
    apb_paddr    = 'x;
    apb_pwdata   = 'x;
  endtask

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = address;
    apb_pwdata = write ? data : 'x;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 32);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  int bist_waited;
  bit bist_seen = 1'b0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
    end
    idle_inputs();
    test_mode    = 1'b0;
    test_scan_en = 1'b0;
    test_scan_in = '0;
    test_bist_en = 1'b0;

    // both resets at their minimum length, from an unknown start
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    checking = 1'b1;
    clk_wait(20);

    // register accesses, one of them to no register
    apb(1'b0, CONFIG, 'x);
    apb(1'b0, STATUS, 'x);
    apb(1'b1, IRQ_ENABLE, 32'h1F);
    apb(1'b0, ERRORS, 'x);
    apb(1'b0, MISSING, 'x);
    apb(1'b1, CTRL, 32'h1);
    clk_wait(100);
    apb(1'b1, CTRL, 32'h0);
    clk_wait(100);

    // memory BIST from the test pin, over unwritten macros
    test_bist_en = 1'b1;
    clk_wait(4);
    test_bist_en = 1'b0;
    bist_waited = 0;
    while (test_bist_done !== 1'b1 && bist_waited < 3000) begin
      clk_wait(1);
      bist_waited++;
    end
    bist_seen = test_bist_done === 1'b1;
    $display("BIST done after %0d cycles, fail %b", bist_waited, test_bist_fail);
    apb(1'b0, BIST_MAP, 'x);

    // each reset alone, at its minimum length
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    clk_wait(20);
    apb(1'b0, STATUS, 'x);
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    clk_wait(20);
    apb(1'b0, STATUS, 'x);
    clk_wait(50);

    report();
    $finish;
  end

  task automatic report();
    int bad;
    bad = 0;
    $display("%0d samples from %0.3f ns", samples, RESET_NS);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        bad++;
        $display("  %-15s unknown in %0d samples, first at %0.3f ns", names[index], unknown[index], first_ns[index]);
      end else begin
        $display("  %-15s known", names[index]);
      end
    end
    if (!bist_seen) begin
      bad++;
      $display("  test_bist_done never rose");
    end
    if (samples == 0) begin
      bad++;
    end
    if (bad != 0) begin
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
  endtask

endmodule
