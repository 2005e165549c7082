// ============================================================================
// ucn_chain_align.sv  Alignment buffer FIFO with prefetched head
// ============================================================================

module ucn_chain_align (
  input  logic         clk,
  input  logic         rst,
  input  logic         local_valid,
  input  logic         local_first,
  input  logic [127:0] local_sum,
  output logic         local_overflow,
  output logic         head_valid,
  output logic         head_first,
  output logic [63:0]  head_word,
  input  logic         head_shift,
  input  logic         head_pop,
  input  logic         drop_all,
  output logic         align_empty,
  output logic         flush,
  output logic [9:0]   flush_count,
  output logic         align_busy
);

  logic [8:0]   stored;
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic         full;
  logic         holding;
  logic         local_write;
  logic         read_issue;
  logic         read_pending;
  logic         pending_first;
  logic [127:0] read_data;
  logic [127:0] head_sum;
  logic         first_flag [0:255];

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  // A local record takes the single port in its own cycle, and the head
  // refill waits one cycle behind it. Records come at most one per round.
  assign full = stored[8];
  assign local_write = local_valid & (~full | flush);
  assign local_overflow = local_valid & full & ~flush;
  assign read_issue = ~local_valid & (stored != '0) & ~head_valid & ~read_pending;

  ucn_align_ram u_align_ram (
    .clk        (clk),
    .enable     (local_write | read_issue),
    .write      (local_write),
    .address    (local_write ? write_address : read_address),
    .write_data (local_sum),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Stale record flush
  // ==========================================================================

  // A slot's first local record drops every record still held, because their
  // upstream partners can no longer arrive. Left in place, they would pair
  // with the new slot's upstream records. A drop request from the pairing
  // logic does the same without a record. A local record written in that
  // cycle is kept. The count leaves out the head register, which the pairing
  // logic counts unless it used the head.
  assign holding = (stored != '0) | read_pending | head_valid;
  assign flush = ((local_valid & local_first) | drop_all) & holding;
  assign flush_count = 10'(stored) + 10'(read_pending);
  assign align_empty = ~holding & ~local_valid;

  // ==========================================================================
  // Pointers and first flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stored        <= '0;
      write_address <= '0;
      read_address  <= '0;
      read_pending  <= 1'b0;
    end else if (flush) begin
      stored        <= 9'(local_valid);
      write_address <= write_address + 8'(local_valid);
      read_address  <= write_address;
      read_pending  <= 1'b0;
    end else begin
      stored        <= stored + 9'(local_write) - 9'(read_issue);
      write_address <= write_address + 8'(local_write);
      read_address  <= read_address + 8'(read_issue);
      read_pending  <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (local_write) begin
      first_flag[write_address] <= local_first;
    end
    if (read_issue) begin
      pending_first <= first_flag[read_address];
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_valid <= 1'b0;
    end else if (read_pending) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
    if (read_pending) begin
      head_sum   <= read_data;
      head_first <= pending_first;
    end else if (head_shift) begin
      head_sum[63:0] <= head_sum[127:64];
    end
  end

  // Word 1 moves into the low half once word 0 has gone, so the adder
  // behind the head register sees no select.
  assign head_word = head_sum[63:0];

  assign align_busy = head_valid | read_pending | (stored != '0);

endmodule
