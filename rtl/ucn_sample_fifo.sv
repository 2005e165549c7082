// ============================================================================
// ucn_sample_fifo.sv  Asynchronous sample FIFO, adc_clk to core_clk
// ============================================================================

module ucn_sample_fifo (
  input  logic        adc_clk,
  input  logic        adc_rst,
  input  logic        write,
  input  logic [23:0] write_data,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        pop,
  output logic [23:0] read_data,
  output logic        ready
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;

  // ==========================================================================
  // Write side, adc_clk
  // ==========================================================================

  logic [23:0]             entry [0:DEPTH-1];
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_adc;
  logic                    full;
  logic                    write_accept;

  ucn_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (adc_clk),
    .data_in  (read_gray),
    .data_out (read_gray_adc)
  );

  assign full = (write_gray == {~read_gray_adc[3:2], read_gray_adc[1:0]});
  assign write_accept = write & ~full & ~adc_rst;

  ucn_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer (
    .clk       (adc_clk),
    .rst       (adc_rst),
    .increment (write_accept),
    .binary    (write_binary),
    .gray      (write_gray),
    .gray_next ()
  );

  always_ff @(posedge adc_clk) begin
    if (write_accept) begin
      entry[write_binary[2:0]] <= write_data;
    end
  end

  // ==========================================================================
  // Read side, core_clk
  // ==========================================================================

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic                    read_accept;

  ucn_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  assign read_accept = pop & ready;

  ucn_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer (
    .clk       (core_clk),
    .rst       (core_rst),
    .increment (read_accept),
    .binary    (read_binary),
    .gray      (read_gray),
    .gray_next (read_gray_next)
  );

  // The entry is read across the clock boundary. It was written at least
  // two core_clk edges before its pointer reaches this side.
  assign read_data = entry[read_binary[2:0]];

  // Not empty, computed from the pointer after this pop
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready <= 1'b0;
    end else begin
      ready <= (read_gray_next != write_gray_core);
    end
  end

endmodule
