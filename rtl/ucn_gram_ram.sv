// ============================================================================
// ucn_gram_ram.sv  Gram memory with registered ports
// ============================================================================

module ucn_gram_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         request,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic         read_zero,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [5:0]   address_q;
  logic [255:0] write_data_q;
  logic         zero_q;
  logic         zero_done;
  logic         read_done;
  logic [255:0] macro_data;

  // Port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q  <= 1'b0;
      write_q   <= 1'b0;
      read_done <= 1'b0;
    end else begin
      enable_q  <= request;
      write_q   <= write;
      read_done <= enable_q && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q    <= address;
    write_data_q <= write_data;
    zero_q       <= read_zero;
    zero_done    <= zero_q;
  end

  fakeram7_64x256 u_sram (
    .rd_out  (macro_data),
    .wd_in   (write_data_q),
    .addr_in (address_q),
    .we_in   (write_q),
    .ce_in   (enable_q),
    .clk     (clk)
  );

  // Output register
  // Loaded only on the cycle after a read, because rd_out is not held while
  // the macro is idle. The row then stays here until the next read. A row
  // flagged empty is loaded as zero here, a cycle ahead of the adders, so the
  // flag does not drive the add path.
  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= zero_done ? '0 : macro_data;
    end
  end

endmodule
