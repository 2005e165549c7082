// ============================================================================
// ucn_tap_ram.sv  Tap store, one 256x32 SRAM macro
// ============================================================================

module ucn_tap_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // read_data is valid only in the cycle after an access with enable high
  fakeram7_256x32 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
