// ============================================================================
// ucn_slot_writer_tb.sv  Sample resets around the window opening
// ============================================================================

`timescale 1ns/1ps

module ucn_slot_writer_tb;

  localparam int LANES        = ucn_pkg::LANES;
  localparam int SLOT_SAMPLES = 16;

  logic                adc_clk = 1'b0;
  logic                rst     = 1'b1;
  logic                window  = 1'b0;
  logic [LANES-1:0]    sample_valid = '0;
  logic [LANES*24-1:0] sample_data;
  logic [LANES-1:0]    sample_write;
  logic [LANES*24-1:0] lane_data;
  logic                marker;
  logic                marker_error;
  logic                busy;

  int cycle = 0;

  always #4.069 adc_clk = ~adc_clk;

  always @(posedge adc_clk) cycle <= cycle + 1;

  // Each sample carries its cycle number
  always_comb sample_data = {LANES{24'(cycle)}};

  ucn_slot_writer dut (
    .adc_clk      (adc_clk),
    .rst          (rst),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .window       (window),
    .lane_enable  ('1),
    .slot_samples (16'(SLOT_SAMPLES)),
    .sample_write (sample_write),
    .lane_data    (lane_data),
    .marker       (marker),
    .marker_error (marker_error),
    .busy         (busy)
  );

  // Writes and the first sample written
  int writes       = 0;
  int first_sample = -1;

  always @(posedge adc_clk) begin
    if (!rst && sample_write[0]) begin
      writes <= writes + 1;
      if (first_sample < 0) first_sample <= lane_data[23:0];
    end
  end

  task automatic at(input int target);
    while (cycle < target) @(negedge adc_clk);
  endtask

  // Case stimulus
  string name;
  int    expected_writes;
  int    expected_first;
  bit    expected_error;

  function automatic void expect_slot(input int count, input int first, input bit error);
    expected_writes = count;
    expected_first  = first;
    expected_error  = error;
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "";
    at(5);
    rst = 1'b0;

    // Window opens during the reset and carries samples before the release,
    // one lane low for the first sample after it. The slot is in progress,
    // so it is discarded.
    if (name == "valid_in_reset") begin
      at(10); rst = 1'b1;
      at(14); window = 1'b1;
      at(20); sample_valid = '1;
      at(30); rst = 1'b0; sample_valid = 8'hF7;
      at(31); sample_valid = '1;
      expect_slot(0, -1, 1'b0);

    // As above with every lane valid at the release
    end else if (name == "all_valid_at_release") begin
      at(10); rst = 1'b1;
      at(14); window = 1'b1;
      at(20); sample_valid = '1;
      at(30); rst = 1'b0;
      expect_slot(0, -1, 1'b0);

    // Window opens during the reset, first valid sample after the release
    end else if (name == "first_sample") begin
      at(10); rst = 1'b1;
      at(14); window = 1'b1;
      at(30); rst = 1'b0;
      at(34); sample_valid = '1;
      expect_slot(SLOT_SAMPLES, 34, 1'b0);

    // Window open before the reset, reset over before the marker. The writer
    // does not join a window halfway, so the slot is lost.
    end else if (name == "reset_before_marker") begin
      at(10); window = 1'b1;
      at(14); rst = 1'b1;
      at(27); rst = 1'b0;
      at(34); sample_valid = '1;
      expect_slot(0, -1, 1'b0);

    end else begin
      $display("ERROR unknown case '%s'", name);
      $finish;
    end

    at(80);
    $display("RESULT %s writes %0d first %0d marker %0d marker_error %0d", name, writes, first_sample, marker,
             marker_error);
    if (writes != expected_writes || first_sample != expected_first || marker_error != expected_error) begin
      $display("ERROR %s: expected writes %0d first %0d marker_error %0d", name, expected_writes, expected_first,
               expected_error);
    end else begin
      $display("WRITER PASS %s", name);
    end
    $finish;
  end

endmodule
