module pucch_decision
  import pucch_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   report_push,
  input  report_desc_t           report_desc,
  output logic                   report_room,
  input  logic [LANES-1:0][63:0] entry,
  input  logic                   final_valid,
  input  logic [2:0]             final_slot,
  input  logic                   final_pass,
  input  logic [3:0]             final_doppler,
  input  logic                   prb_end,
  input  logic                   report_only,
  input  logic                   rpt_credit,
  output logic                   rpt_valid,
  output logic [63:0]            rpt_data
);

  localparam int CANDIDATES = 4 * LANES;
  localparam int LEVELS = $clog2(CANDIDATES);
  localparam int WIDTH = 1 << LEVELS;

  // PRBs between their first staging load and their report, in order, with
  // the head in a register of its own
  report_desc_t head;
  report_desc_t second;
  logic [1:0]   queued;
  logic         report_done;

  always_ff @(posedge clk) begin
    if (reset)
      queued <= 2'd0;
    else
      queued <= queued + 2'(report_push) - 2'(report_done);
  end

  always_ff @(posedge clk) begin
    if (report_done) begin
      head <= (queued == 2'd2) ? second : report_desc;
      second <= report_desc;
    end else if (report_push) begin
      if (queued == 2'd0)
        head <= report_desc;
      else
        second <= report_desc;
    end
  end

  // candidates of one cycle, classified while their entries are formed. the
  // largest key {hypothesis, metric, 3 - h, 15 - k} also obeys the tie rules
  logic [3:0] doppler;
  logic       candidate_end;
  logic       candidate_only;

  logic [WIDTH-1:0][22:0] key_0;
  logic [WIDTH-1:0][15:0] reference_0;

  always_ff @(posedge clk)
    doppler <= final_doppler;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_end <= 1'b0;
      candidate_only <= 1'b0;
    end else begin
      candidate_end <= prb_end;
      candidate_only <= report_only;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] shift;
    logic [3:0] distance;
    logic       format0_shift;

    assign shift = 4'((32'(final_pass) * PASS_SLOTS + 32'(final_slot)) * LANES + lane);
    assign distance = (shift >= head.m0) ? shift - head.m0 : shift + 4'd12 - head.m0;
    assign format0_shift = (distance == 4'd0) || (distance == 4'd6)
                        || (head.two_bits && (distance == 4'd3 || distance == 4'd9));

    for (genvar q = 0; q < 4; q++) begin : g_index
      logic       used;
      logic       own_shift;
      logic       hypothesis;
      logic       reference_used;
      logic [1:0] h;

      assign used = head.format ? (head.two_bits || q % 2 == 0) : q == 0;
      assign own_shift = head.format ? shift == head.m0 : format0_shift;

      always_ff @(posedge clk) begin
        hypothesis <= final_valid && used && own_shift;
        reference_used <= final_valid && used && !own_shift;
        h <= head.format ? 2'(q) : 2'(distance / 4'd3);
      end

      assign key_0[4 * lane + q] = {23{hypothesis}} & {1'b1, entry[lane][16 * q +: 16], 2'd3 - h, 4'd15 - doppler};
      assign reference_0[4 * lane + q] = {16{reference_used}} & entry[lane][16 * q +: 16];
    end
  end

  for (genvar index = 4 * LANES; index < WIDTH; index++) begin : g_pad
    assign key_0[index] = '0;
    assign reference_0[index] = '0;
  end

  // compare tree, one level a stage
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = WIDTH >> level;
    logic [2*COUNT-1:0][22:0] key_in;
    logic [2*COUNT-1:0][15:0] reference_in;
    logic [COUNT-1:0][22:0]   key;
    logic [COUNT-1:0][15:0]   largest;

    if (level == 1) begin : g_first
      assign key_in = key_0;
      assign reference_in = reference_0;
    end else begin : g_next
      assign key_in = g_level[level - 1].key;
      assign reference_in = g_level[level - 1].largest;
    end

    for (genvar index = 0; index < COUNT; index++) begin : g_pair
      always_ff @(posedge clk) begin
        key[index] <= (key_in[2 * index] > key_in[2 * index + 1]) ? key_in[2 * index] : key_in[2 * index + 1];
        largest[index] <= (reference_in[2 * index] > reference_in[2 * index + 1])
                        ? reference_in[2 * index] : reference_in[2 * index + 1];
      end
    end
  end

  logic [22:0]      key_last;
  logic [15:0]      reference_last;
  logic [LEVELS:1]  end_level;
  logic [LEVELS:1]  only_level;

  assign key_last = g_level[LEVELS].key[0];
  assign reference_last = g_level[LEVELS].largest[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      end_level <= '0;
      only_level <= '0;
    end else begin
      end_level <= LEVELS'({end_level, candidate_end});
      only_level <= LEVELS'({only_level, candidate_only});
    end
  end

  // running best and reference over the PRB
  logic [22:0] best;
  logic [15:0] reference;
  logic        close;
  logic        close_only;

  always_ff @(posedge clk) begin
    if (reset || report_done) begin
      best <= '0;
      reference <= '0;
    end else begin
      if (key_last > best)
        best <= key_last;
      if (reference_last > reference)
        reference <= reference_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close <= 1'b0;
      close_only <= 1'b0;
    end else begin
      close <= end_level[LEVELS];
      close_only <= only_level[LEVELS];
    end
  end

  assign report_done = close || close_only;

  // DTX level (DTX_THRESHOLD 4N + 2^(g-1)) >> g, over two cycles
  logic [17:0] noise_low;
  logic [17:0] noise_high;
  logic [21:0] terms;
  logic [15:0] dtx_level;

  assign terms = 22'({noise_high, 4'd0}) + 22'({noise_low, 2'd0});

  always_ff @(posedge clk) begin
    noise_low <= 18'(head.dtx_threshold * head.count[1:0]);
    noise_high <= 18'(head.dtx_threshold * head.count[3:2]);
    dtx_level <= head.format ? 16'((terms + 22'd1024) >> 11) : 16'((terms + 22'd64) >> 7);
  end

  // report
  logic [15:0] metric;
  logic [1:0]  best_h;
  logic [3:0]  best_doppler;
  logic        bit_0;
  logic        bit_1;
  logic [63:0] report;
  logic        report_held;
  logic        credit;
  logic [1:0]  tokens;

  assign metric = best[21:6];
  assign best_h = 2'd3 - best[5:4];
  assign best_doppler = 4'd15 - best[3:0];
  assign bit_0 = head.format ? best_h[1] ^ best_h[0] : best_h[1];
  assign bit_1 = head.two_bits && (head.format ? best_h[1] : best_h[1] ^ best_h[0]);

  always_ff @(posedge clk) begin
    if (close_only)
      report <= {2'b00, head.error, head.truncated, 40'd0, head.format, 3'd0, head.tag};
    else if (close)
      report <= {2'b00, 1'b0, head.truncated, head.overflow, reference, metric, best_doppler,
                 bit_1, bit_0, metric < dtx_level, head.format, 3'd0, head.tag};
  end

  // report credit, and room for two reports in the report stage and here
  always_ff @(posedge clk) begin
    if (reset) begin
      report_held <= 1'b0;
      credit <= 1'b1;
      tokens <= 2'd2;
      rpt_valid <= 1'b0;
    end else begin
      report_held <= (report_held && !credit) || report_done;
      credit <= (credit && !report_held) || rpt_credit;
      tokens <= tokens - 2'(report_push) + 2'(rpt_credit);
      rpt_valid <= report_held && credit;
    end
  end

  always_ff @(posedge clk) begin
    if (report_held && credit)
      rpt_data <= report;
  end

  assign report_room = tokens != 2'd0;

  // checks start once reset has been held for four cycles, since from a
  // random or all-ones start the state reaches them before the pipelined
  // reset does. such a start can also raise reset for a cycle and set any
  // one-bit flag, so the count runs up from zero and the mark is a pattern.
  logic [15:0] reset_cycles;
  logic [31:0] reset_mark;
  logic        checking;

  always_ff @(posedge clk)
    if (!reset)
      reset_cycles <= 16'd0;
    else if (reset_cycles != 16'd4)
      reset_cycles <= reset_cycles + 16'd1;

  always_ff @(posedge clk)
    if (reset && reset_cycles == 16'd3)
      reset_mark <= 32'h5a3c_96e1;

  assign checking = reset_mark == 32'h5a3c_96e1;

  overrun : assert property (@(posedge clk) disable iff (reset || !checking) !(report_done && report_held && !credit));
  double_credit : assert property (@(posedge clk) disable iff (reset || !checking) !(rpt_credit && credit));

endmodule
