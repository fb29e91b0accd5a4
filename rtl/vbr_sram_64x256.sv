// ============================================================================
// vbr_sram_64x256.sv  64-word macro with BIST access
// ============================================================================

module vbr_sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  input  logic         bist_active,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  // ==========================================================================
  // Macro port select
  // ==========================================================================

  logic         bist_in_range;
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_data;

  // The march runs over 256 words, so this macro joins only the first 64.
  assign bist_in_range = bist_address[7:6] == 2'b00;

  assign ram_enable  = bist_active ? (bist_read | bist_write) & bist_in_range : enable;
  assign ram_write   = bist_active ? bist_write : write;
  assign ram_address = bist_active ? bist_address[5:0] : address;
  assign ram_data    = bist_active ? {256{bist_data}} : write_data;

  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (ram_address),
    .we_in   (ram_write),
    .wd_in   (ram_data),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic bist_check;

  always_ff @(posedge clk) begin
    bist_check    <= bist_active & bist_read & bist_in_range;
    bist_mismatch <= bist_check & (read_data != {256{bist_expect}});
  end

endmodule
