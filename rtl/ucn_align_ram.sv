// ============================================================================
// ucn_align_ram.sv  Alignment buffer 256x128 SRAM wrapper
// ============================================================================

module ucn_align_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .wd_in   (write_data),
    .addr_in (address),
    .we_in   (write),
    .ce_in   (enable),
    .clk     (clk)
  );

endmodule
