// ============================================================================
// scan_shift_tb.sv  Scan shift of the stitched netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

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

  saumur_vbr dut (.*);

  // ==========================================================================
  // Shift clock
  // ==========================================================================
  // Both clocks shift, in phase, because the chains run through the pclk
  // domain as well.
  real period_ns = 10.0;

  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Pattern and trace
  // ==========================================================================
  int          cycles = 4000;
  logic [31:0] state [8];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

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
    test_bist_en = 1'b0;
    test_mode    = 1'b1;
    test_scan_en = 1'b1;
    test_scan_in = '0;
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < 8; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end

    // One line per shift cycle: scan inputs before the edge, outputs after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 8; chain++) begin
        state[chain] = xorshift(state[chain]);
        test_scan_in[chain] = state[chain][0];
      end
      @(posedge clk);
      #(period_ns / 4.0);
      $display("SHIFT %0d %02h %02h", cycle, test_scan_in, test_scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
