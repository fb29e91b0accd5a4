// ============================================================================
// fakeram_256x64.sv  Counting model of the 256x64 SRAM macro
// ============================================================================
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  int        id;

  initial begin
    id = vbr_macro_count_pkg::macro_id($sformatf("%m"));
    if (id >= 0) begin
      vbr_macro_count_pkg::claims[id] += 1;
      vbr_macro_count_pkg::paths[id] = $sformatf("%m");
    end
  end

  // Writes replace the word; the platform view ORs them in
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (id >= 0 && vbr_macro_count_pkg::fault_macro == id && int'(addr_in) == vbr_macro_count_pkg::fault_address) begin
        rd_out <= mem[addr_in] | (64'd1 << vbr_macro_count_pkg::fault_bit);
      end
      if (id >= 0 && we_in) begin
        vbr_macro_count_pkg::writes[id] <= vbr_macro_count_pkg::writes[id] + 1;
        vbr_macro_count_pkg::word_writes[id][addr_in] <= vbr_macro_count_pkg::word_writes[id][addr_in] + 1;
      end
      if (id >= 0 && !we_in) begin
        vbr_macro_count_pkg::reads[id] <= vbr_macro_count_pkg::reads[id] + 1;
        vbr_macro_count_pkg::word_reads[id][addr_in] <= vbr_macro_count_pkg::word_reads[id][addr_in] + 1;
      end
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
