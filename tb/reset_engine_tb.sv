`timescale 1ns/1ps

module reset_engine_tb;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 48;
  localparam int MESSAGE_LIMIT = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic re_valid = 1'b0;
  logic re_sop = 1'bx;
  logic [127:0] re_data = 'x;
  logic re_credit;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_credit = 1'b0;
  logic [15:0] cfg_dtx_threshold = 'x;
  logic [3:0] cfg_corr_shift = 'x;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  pucch_engine dut (.*);

  int cycle = 0;

  initial begin
    forever begin
      #0.4069;
      clk = 1'b1;
      cycle = cycle + 1;
      #0.4069;
      clk = 1'b0;
    end
  end

  // checks, from the end of the first reset
  logic checking = 1'b0;
  string phase = "start";
  int unknowns = 0;
  int phase_unknowns = 0;
  int phase_samples = 0;

  task automatic check(input string name, input logic value);
    phase_samples++;
    if ($isunknown(value)) begin
      unknowns++;
      phase_unknowns++;
      if (unknowns <= MESSAGE_LIMIT)
        $display("cycle %0d, %s: %s is unknown", cycle, phase, name);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("re_credit", re_credit);
      check("rpt_valid", rpt_valid);
    end
  end

  task automatic apply_reset(input string name);
    int first_low;
    int first_high;
    @(negedge clk);
    phase = {name, " low"};
    phase_unknowns = 0;
    phase_samples = 0;
    first_low = cycle + 1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    phase = {name, " released"};
    first_high = cycle + 1;
    repeat (WATCH_CYCLES)
      @(negedge clk);
    $display("%s: sampled low at edges %0d to %0d, watched to %0d, %0d samples, %0d unknown",
             name, first_low, first_high - 1, cycle, phase_samples, phase_unknowns);
  endtask

  // the second reset starts from the state that the first one left
  initial begin
    repeat (4)
      @(negedge clk);
    $display("start: %0d of 2 control output bits unknown", int'($isunknown(re_credit)) + int'($isunknown(rpt_valid)));
    apply_reset("rst_n from the start");
    apply_reset("rst_n again");
    $display("RESULT %s", unknowns == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
