`timescale 1ns/1ps

module reset_top_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 48;
  localparam int MESSAGE_LIMIT = 8;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_UNUSED = 12'h040;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic [127:0] re_data = 'x;
  logic re_sop = 1'bx;
  logic re_valid = 1'b0;
  logic re_ready;
  logic [63:0] rpt_data;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [511:0] pass_in_data = 'x;
  logic pass_in_valid = 1'bx;
  logic [511:0] pass_out_data;
  logic pass_out_valid;
  logic [11:0] s_axi_awaddr = 'x;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 'x;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  pucch_top dut (.*);

  // clocks
  // s_axi_aclk toggles on every clk rising edge, so its rising edges fall
  // on the odd cycles without a delta between the two clocks
  int cycle = 0;

  initial begin
    forever begin
      #0.4069;
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      cycle = cycle + 1;
      #0.4069;
      clk = 1'b0;
    end
  end

  // checks, from the end of the first reset of each output's domain
  // re_ready also follows CONTROL.enable, so it waits for both resets
  logic core_done = 1'b0;
  logic axi_done = 1'b0;
  logic pass_done = 1'b0;
  string phase = "start";
  int unknowns = 0;
  int phase_unknowns = 0;
  int phase_samples = 0;

  task automatic check(input string name, input logic [1:0] value);
    phase_samples++;
    if ($isunknown(value)) begin
      unknowns++;
      phase_unknowns++;
      if (unknowns <= MESSAGE_LIMIT)
        $display("cycle %0d, %s: %s is unknown", cycle, phase, name);
    end
  endtask

  always @(negedge clk) begin
    if (pass_done)
      check("pass_out_valid", pass_out_valid);
    if (core_done)
      check("rpt_valid", rpt_valid);
    if (core_done && axi_done)
      check("re_ready", re_ready);
    if (axi_done) begin
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_bresp", s_axi_bresp);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      check("s_axi_rresp", s_axi_rresp);
    end
  end

  function automatic int unknown_outputs();
    logic [11:0] outputs;
    int count;
    outputs = {pass_out_valid, rpt_valid, re_ready, s_axi_awready, s_axi_wready, s_axi_bvalid,
               s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp};
    count = 0;
    foreach (outputs[i])
      count += $isunknown(outputs[i]);
    return count;
  endfunction

  // passing bus, known from the third cycle
  always @(negedge clk) begin
    if (cycle >= 3) begin
      pass_in_valid = $urandom_range(1);
      pass_in_data = pass_in_valid ? {16{$urandom}} : 'x;
    end
  end

  // traffic, started halfway through each watch and left on into the next reset
  task automatic traffic(input logic on);
    rpt_ready = on;
    s_axi_bready = on;
    s_axi_rready = on;
    s_axi_arvalid = on && axi_done;
    s_axi_araddr = on ? ADDR_ID : 'x;
    s_axi_awvalid = on && axi_done;
    s_axi_wvalid = on && axi_done;
    s_axi_awaddr = on ? ADDR_UNUSED : 'x;
    s_axi_wdata = on ? 32'h0 : 'x;
    s_axi_wstrb = on ? 4'hf : 'x;
    // a word with no prb open is taken and dropped
    re_valid = on && core_done && axi_done;
    re_sop = on ? 1'b0 : 1'bx;
    re_data = on ? '0 : 'x;
  endtask

  // both resets start in the half cycle before an s_axi_aclk edge, so each
  // is sampled low at exactly its minimum count of edges
  task automatic apply_reset(input string name, input logic core, input logic axi);
    int length;
    int first_low;
    int first_high;
    length = core ? CORE_RESET_CYCLES : 0;
    if (axi && 2 * AXI_RESET_CYCLES > length)
      length = 2 * AXI_RESET_CYCLES;
    @(negedge clk);
    while (cycle % 2 == 1)
      @(negedge clk);
    phase = {name, " low"};
    phase_unknowns = 0;
    phase_samples = 0;
    first_low = cycle + 1;
    rst_n = !core;
    s_axi_aresetn = !axi;
    // an AXI master drives its valids low while the AXI reset is asserted
    if (axi) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end
    repeat (length)
      @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    core_done = core_done || core;
    axi_done = axi_done || axi;
    pass_done = 1'b1;
    phase = {name, " released"};
    first_high = cycle + 1;
    traffic(1'b0);
    repeat (WATCH_CYCLES / 2)
      @(negedge clk);
    traffic(1'b1);
    repeat (WATCH_CYCLES / 2)
      @(negedge clk);
    $display("%s: sampled low at edges %0d to %0d, watched to %0d, %0d samples, %0d unknown",
             name, first_low, first_high - 1, cycle, phase_samples, phase_unknowns);
  endtask

  initial begin
    string first;
    if (!$value$plusargs("first=%s", first))
      first = "axi";
    repeat (4)
      @(negedge clk);
    $display("start: %0d of 12 control output bits unknown", unknown_outputs());
    if (first == "core") begin
      apply_reset("rst_n alone", 1'b1, 1'b0);
      apply_reset("s_axi_aresetn alone", 1'b0, 1'b1);
    end else begin
      apply_reset("s_axi_aresetn alone", 1'b0, 1'b1);
      apply_reset("rst_n alone", 1'b1, 1'b0);
    end
    apply_reset("both resets", 1'b1, 1'b1);
    $display("RESULT %s", unknowns == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
