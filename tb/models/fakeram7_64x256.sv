// ============================================================================
// fakeram7_64x256.sv  Simulation model of the 64x256 macro
// ============================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];
  int           id;

  // Access counting and fault injection for the testbench
  initial begin
    id = vbr_macro_count_pkg::macro_id($sformatf("%m"));
    if (id >= 0) begin
      vbr_macro_count_pkg::claims[id] += 1;
      vbr_macro_count_pkg::paths[id] = $sformatf("%m");
    end
  end

  // A write replaces the word and the read returns its old contents. An
  // unknown write enable or address corrupts the whole array, and a cycle
  // without ce_in leaves rd_out unknown, as in the platform's 256x64 model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int j = 0; j < 64; j++) begin
          mem[j] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (id >= 0 && vbr_macro_count_pkg::fault_macro == id && int'(addr_in) == vbr_macro_count_pkg::fault_address) begin
        rd_out <= mem[addr_in] | (256'd1 << vbr_macro_count_pkg::fault_bit);
      end
      if (id >= 0 && we_in) begin
        vbr_macro_count_pkg::writes[id] <= vbr_macro_count_pkg::writes[id] + 1;
        vbr_macro_count_pkg::word_writes[id][addr_in] <= vbr_macro_count_pkg::word_writes[id][addr_in] + 1;
      end
      if (id >= 0 && !we_in) begin
        vbr_macro_count_pkg::reads[id] <= vbr_macro_count_pkg::reads[id] + 1;
        vbr_macro_count_pkg::word_reads[id][addr_in] <= vbr_macro_count_pkg::word_reads[id][addr_in] + 1;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
