`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_setup.svh"

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [CHAINS-1:0] first_stage;
  wire  [CHAINS-1:0] last_stage;
  logic [CHAINS-1:0] patterns [CYCLES];
  string             pattern_file;
  string             response_file;
  int                responses;

  `include "scan_dut.svh"

  // Both clocks run from one source in mode shift. Each cycle applies a new input before the rising
  // edge and records the outputs at the falling edge after it.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("responses=%s", response_file))
      $fatal(1, "scan shift: +patterns= and +responses= are required");
    $readmemb(pattern_file, patterns);
    responses = $fopen(response_file, "w");
    if (responses == 0)
      $fatal(1, "scan shift: cannot write %s", response_file);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = patterns[cycle];
      #(PERIOD_NS / 2) clock = 1'b1;
      #(PERIOD_NS / 2) clock = 1'b0;
      $fdisplay(responses, "%b %b %b", scan_out, first_stage, last_stage);
    end

    $fclose(responses);
    $display("SCAN SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
