// ============================================================================
// vbr_sram_256x64.sv  256-word macro with BIST access
// ============================================================================

module vbr_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        bist_active,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  // ==========================================================================
  // Macro port select
  // ==========================================================================

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_data;

  assign ram_enable  = bist_active ? bist_read | bist_write : enable;
  assign ram_write   = bist_active ? bist_write : write;
  assign ram_address = bist_active ? bist_address : address;
  assign ram_data    = bist_active ? {64{bist_data}} : write_data;

  fakeram_256x64 u_ram (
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
    bist_check    <= bist_active & bist_read;
    bist_mismatch <= bist_check & (read_data != {64{bist_expect}});
  end

endmodule
