`timescale 1ns/1ps

module pucch_tb;

  localparam int WORD_LIMIT = 65536;
  localparam int PRB_LIMIT = 4096;
  localparam int PRB_WORDS = 169;
  localparam int ENGINES = 8;
  localparam int SLOT_CYCLES = 614400;
  localparam int LATENCY_BOUND = 2560;
  localparam int RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int CONFIG_SETTLE = 16;
  localparam int ERROR_LIMIT = 40;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_DTX_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_CORR_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_PRB_COUNT = 12'h020;
  localparam logic [11:0] ADDR_REPORT_COUNT = 12'h024;
  localparam logic [11:0] ADDR_DTX_COUNT = 12'h028;
  localparam logic [11:0] ADDR_FRAMING_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h030;

  localparam logic [31:0] RESET_ID = 32'h5055_4343;
  localparam logic [31:0] RESET_CONFIG = 32'h0001_0027;
  localparam logic [31:0] RESET_CONTROL = 32'h0000_0001;
  localparam logic [31:0] RESET_DTX_THRESHOLD = 32'h0000_0400;
  localparam logic [31:0] RESET_CORR_SHIFT = 32'h0000_0006;
  localparam logic [31:0] IDLE_STATUS = 32'h0000_00FF;

  localparam logic [63:0] ENGINE_FIELD = 64'h0000_0000_0007_0000;

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_STRAY = 2;

  localparam int FROM_CASE = 0;
  localparam int FROM_FILLER = 1;
  localparam int FROM_STRAY = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] re_data = '0;
  logic re_sop = 1'b0;
  logic re_valid = 1'b0;
  logic re_ready;
  logic [63:0] rpt_data;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [511:0] pass_in_data = '0;
  logic pass_in_valid = 1'b0;
  logic [511:0] pass_out_data;
  logic pass_out_valid;
  logic s_axi_aclk = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  pucch_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .re_data(re_data),
    .re_sop(re_sop),
    .re_valid(re_valid),
    .re_ready(re_ready),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .pass_in_data(pass_in_data),
    .pass_in_valid(pass_in_valid),
    .pass_out_data(pass_out_data),
    .pass_out_valid(pass_out_valid),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks

  real period_ns = 0.8138;
  int cycle = 0;

  // s_axi_aclk toggles with every clk rising edge in the same process, so its
  // rising edges (odd cycle numbers) fall on clk rising edges without a delta.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8138;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // errors and verdict

  int error_count = 0;
  int watchdog_cycles = 200000;
  string test_name = "workload";

  task automatic conclude();
    if (error_count == 0) begin
      $display("test %s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors in %0d cycles", test_name, error_count, cycle);
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      conclude();
    end
  endtask

  // random numbers

  localparam int PASS_STREAM = 0;
  localparam int SOURCE_STREAM = 1;
  localparam int SINK_STREAM = 2;
  localparam int TEST_STREAM = 3;

  logic [63:0] random_state [0:3];

  function automatic logic [63:0] draw64(input int stream);
    logic [63:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int draw(input int stream, input int limit);
    logic [63:0] value;
    value = draw64(stream);
    return int'(value[47:16] % limit);
  endfunction

  function automatic logic [127:0] draw128(input int stream);
    logic [63:0] low;
    logic [63:0] high;
    low = draw64(stream);
    high = draw64(stream);
    return {high, low};
  endfunction

  // case files

  logic [131:0] case_words [0:WORD_LIMIT-1];
  logic [67:0] case_expected [0:PRB_LIMIT-1];
  logic [67:0] case_other [0:PRB_LIMIT-1];
  logic [35:0] case_config [0:7];
  string case_name = "";
  int case_word_count = 0;
  int case_prb_count = 0;
  int case_prb_word [0:PRB_LIMIT-1];
  bit saturate = 1'b0;
  logic [31:0] case_dtx_threshold = RESET_DTX_THRESHOLD;
  logic [31:0] case_corr_shift = RESET_CORR_SHIFT;
  int case_last_framing_word = -1;
  bit case_saturation_differs = 1'b0;

  // prb table: case prbs first, then the bench's own fillers

  int prb_total = 0;
  logic [63:0] prb_expected [0:PRB_LIMIT-1];
  logic [127:0] prb_descriptor [0:PRB_LIMIT-1];
  int prb_word [0:PRB_LIMIT-1];
  bit prb_opened [0:PRB_LIMIT-1];
  bit prb_reported [0:PRB_LIMIT-1];
  int prb_epoch [0:PRB_LIMIT-1];
  int prb_sequence [0:PRB_LIMIT-1];
  int prb_open_edge [0:PRB_LIMIT-1];
  int prb_last_edge [0:PRB_LIMIT-1];
  int prb_report_edge [0:PRB_LIMIT-1];
  int prb_engine [0:PRB_LIMIT-1];
  int tag_index [logic [15:0]];

  function automatic bit descriptor_in_error(input logic [127:0] descriptor);
    int start;
    int count;
    bit error;
    start = int'(descriptor[19:16]);
    count = int'(descriptor[23:20]);
    error = 1'b0;
    if (count == 0 || start + count > 14) error = 1'b1;
    if (!descriptor[32] && count > 2) error = 1'b1;
    if (descriptor[32] && count < 4) error = 1'b1;
    if (descriptor[27:24] > 4'd11) error = 1'b1;
    for (int l = 0; l < 14; l++) begin
      if (l >= start && l < start + count && descriptor[64 + 4 * l +: 4] > 4'd11) error = 1'b1;
    end
    if (descriptor[32] && int'(descriptor[30:28]) >= count / 2) error = 1'b1;
    return error;
  endfunction

  function automatic logic [63:0] error_report(input logic [127:0] descriptor, input bit truncated);
    logic [63:0] report;
    report = '0;
    report[15:0] = descriptor[15:0];
    report[19] = descriptor[32];
    report[60] = truncated;
    report[61] = 1'b1;
    return report;
  endfunction

  function automatic string report_text(input logic [63:0] report);
    string fields;
    fields = $sformatf("tag %h engine %0d format %0d dtx %0d bits %0d doppler %0d", report[15:0], report[18:16],
                       report[19], report[20], report[22:21], report[26:23]);
    return $sformatf("%s metric %0d reference %0d overflow %0d truncated %0d desc_error %0d reserved %0d", fields,
                     report[42:27], report[58:43], report[59], report[60], report[61], report[63:62]);
  endfunction

  task automatic add_prb(input logic [127:0] descriptor, input logic [63:0] expected, input int word, output int index);
    index = prb_total;
    if (prb_total >= PRB_LIMIT) begin
      fail("prb table full");
      return;
    end
    if (tag_index.exists(descriptor[15:0])) fail($sformatf("tag %h used twice", descriptor[15:0]));
    tag_index[descriptor[15:0]] = index;
    prb_descriptor[index] = descriptor;
    prb_expected[index] = expected;
    prb_word[index] = word;
    prb_opened[index] = 1'b0;
    prb_reported[index] = 1'b0;
    prb_epoch[index] = -1;
    prb_engine[index] = -1;
    prb_total++;
  endtask

  task automatic load_case(input string name);
    string folder;
    bit open;
    int open_words;
    int open_index;
    int strays;
    int truncations;
    int dtx_reports;
    int overflow_reports;
    int index;
    bit differs;
    logic [127:0] descriptor;
    folder = "tests/cases/";
    case_name = name;
    foreach (case_config[i]) case_config[i] = {4'h8, 32'h0};
    for (int i = 0; i < WORD_LIMIT; i++) case_words[i] = {4'h8, 128'h0};
    for (int i = 0; i < PRB_LIMIT; i++) begin
      case_expected[i] = {4'h8, 64'h0};
      case_other[i] = {4'h8, 64'h0};
    end
    $readmemh({folder, name, ".cfg.hex"}, case_config);
    if (case_config[0][35] || case_config[1][35] || case_config[2][35] || case_config[3][35]) begin
      fail($sformatf("case %s: %s%s.cfg.hex is missing or short", name, folder, name));
      conclude();
    end
    case_word_count = int'(case_config[2][31:0]);
    case_prb_count = int'(case_config[3][31:0]);
    if (case_word_count < 1 || case_word_count >= WORD_LIMIT || case_prb_count < 1 || case_prb_count >= PRB_LIMIT) begin
      fail($sformatf("case %s: %0d words and %0d reports do not fit the bench", name, case_word_count, case_prb_count));
      conclude();
    end
    $readmemh({folder, name, ".in.hex"}, case_words);
    if (saturate) begin
      $readmemh({folder, name, ".sat.hex"}, case_expected);
      $readmemh({folder, name, ".exp.hex"}, case_other);
    end else begin
      $readmemh({folder, name, ".exp.hex"}, case_expected);
      $readmemh({folder, name, ".sat.hex"}, case_other);
    end
    if (case_words[case_word_count - 1][131] || !case_words[case_word_count][131])
      fail($sformatf("case %s: the stream does not hold %0d words", name, case_word_count));
    if (case_expected[case_prb_count - 1][67] || !case_expected[case_prb_count][67])
      fail($sformatf("case %s: the expected reports are not %0d lines", name, case_prb_count));
    if (case_other[case_prb_count - 1][67] || !case_other[case_prb_count][67])
      fail($sformatf("case %s: the other expected reports are not %0d lines", name, case_prb_count));
    if (error_count > 0) conclude();
    case_dtx_threshold = case_config[0][31:0];
    case_corr_shift = case_config[1][31:0];

    // walk the stream as the dispatcher frames it
    open = 1'b0;
    open_words = 0;
    open_index = 0;
    strays = 0;
    truncations = 0;
    dtx_reports = 0;
    overflow_reports = 0;
    differs = 1'b0;
    case_prb_count = 0;
    case_last_framing_word = -1;
    for (int w = 0; w < case_word_count; w++) begin
      if (case_words[w][128]) begin
        if (open) begin
          truncations++;
          case_last_framing_word = w;
          if (!prb_expected[open_index][60]) fail($sformatf("case %s: prb %0d is cut short but its report is not truncated", name, open_index));
        end
        descriptor = case_words[w][127:0];
        add_prb(descriptor, case_expected[case_prb_count][63:0], w, index);
        case_prb_word[case_prb_count] = w;
        if (case_expected[case_prb_count][15:0] !== descriptor[15:0])
          fail($sformatf("case %s: report %0d has tag %h, descriptor %h", name, case_prb_count, case_expected[case_prb_count][15:0], descriptor[15:0]));
        if (case_expected[case_prb_count][19] !== descriptor[32])
          fail($sformatf("case %s: report %0d format differs from its descriptor", name, case_prb_count));
        if (case_expected[case_prb_count][18:16] !== 3'd0)
          fail($sformatf("case %s: report %0d has an engine number", name, case_prb_count));
        if (case_expected[case_prb_count][61] !== descriptor_in_error(descriptor))
          fail($sformatf("case %s: report %0d desc_error is %0d, the descriptor check gives %0d",
                         name, case_prb_count, case_expected[case_prb_count][61], descriptor_in_error(descriptor)));
        if (descriptor_in_error(descriptor)) begin
          case_last_framing_word = w;
          if ((case_expected[case_prb_count][63:0] & ~64'h1000_0000_0000_0000) !== error_report(descriptor, 1'b0))
            fail($sformatf("case %s: report %0d of an erroneous descriptor is not empty", name, case_prb_count));
        end
        if (case_expected[case_prb_count][20]) dtx_reports++;
        if (case_expected[case_prb_count][59]) overflow_reports++;
        if (case_expected[case_prb_count] !== case_other[case_prb_count]) differs = 1'b1;
        open = 1'b1;
        open_words = 1;
        open_index = index;
        case_prb_count++;
      end else if (open) begin
        open_words++;
        if (open_words == PRB_WORDS) open = 1'b0;
      end else begin
        strays++;
        case_last_framing_word = w;
      end
    end
    if (open) fail($sformatf("case %s: the stream ends inside a prb", name));
    if (case_prb_count != int'(case_config[3][31:0]))
      fail($sformatf("case %s: the stream opens %0d prbs, the case gives %0d reports", name, case_prb_count, case_config[3][31:0]));
    if (strays + truncations != int'(case_config[4][31:0]))
      fail($sformatf("case %s: the stream has %0d framing errors, the case gives %0d", name, strays + truncations, case_config[4][31:0]));
    if (case_prb_count != int'(case_config[5][31:0]))
      fail($sformatf("case %s: the case gives %0d prbs taken", name, case_config[5][31:0]));
    if (dtx_reports != int'(case_config[6][31:0]))
      fail($sformatf("case %s: %0d dtx reports, the case gives %0d", name, dtx_reports, case_config[6][31:0]));
    if (overflow_reports != int'(case_config[7][31:0]))
      fail($sformatf("case %s: %0d overflow reports, the case gives %0d", name, overflow_reports, case_config[7][31:0]));
    case_saturation_differs = differs;
    $display("case %s: %0d words, %0d prbs, %0d framing events, %0d dtx, %0d overflow, threshold %0d, shift %0d",
             name, case_word_count, case_prb_count, strays + truncations, dtx_reports, overflow_reports,
             case_dtx_threshold, case_corr_shift);
    if (error_count > 0) conclude();
  endtask

  // reset schedule, in clk cycles of the negative edge that drives each value

  int core_reset_from = 0;
  int core_reset_until = 20;
  int axi_reset_from = 0;
  int axi_reset_until = 20;
  bit expect_ready_after_reset = 1'b1;
  bit ready_seen_after_reset = 1'b0;

  function automatic bit core_reset_driven(input int at);
    return at >= core_reset_from && at < core_reset_until;
  endfunction

  function automatic bit axi_reset_driven(input int at);
    return at >= axi_reset_from && at < axi_reset_until;
  endfunction

  function automatic int next_axi_edge(input int at);
    return (at % 2 == 1) ? at : at + 1;
  endfunction

  task automatic schedule_core_reset(input int from, input int length);
    if (from <= cycle) fail("core reset scheduled in the past");
    core_reset_from = from;
    core_reset_until = from + length;
    ready_seen_after_reset = 1'b0;
  endtask

  task automatic schedule_axi_reset(input int from, input int length);
    if (from <= cycle) fail("axi reset scheduled in the past");
    axi_reset_from = from;
    axi_reset_until = from + length;
  endtask

  // dispatcher mirror at the port

  bit track_open = 1'b0;
  int track_words = 0;
  int track_index = 0;
  int stray_taken = 0;
  int enable_off_edge = -1;
  int framing_history [0:4095];

  // epoch bookkeeping, renewed by every rst_n

  int epoch = 0;
  int epoch_prbs = 0;
  int epoch_reports = 0;
  int epoch_dtx = 0;
  int epoch_overflow = 0;
  int epoch_framing = 0;
  int sequence_number = 0;
  int engine_last_sequence [0:ENGINES-1];
  int first_after_reset = -1;
  bit first_after_reset_pending = 1'b1;
  int engine_reports [0:ENGINES-1];

  task automatic new_epoch();
    epoch++;
    epoch_prbs = 0;
    epoch_reports = 0;
    epoch_dtx = 0;
    epoch_overflow = 0;
    epoch_framing = 0;
    foreach (engine_last_sequence[e]) engine_last_sequence[e] = -1;
    first_after_reset = -1;
    first_after_reset_pending = 1'b1;
    track_open = 1'b0;
  endtask

  task automatic port_accept(input logic [128:0] word, input int edge_number);
    int index;
    if (word[128]) begin
      if (enable_off_edge >= 0 && edge_number >= enable_off_edge + 2)
        fail($sformatf("descriptor %h taken at edge %0d while CONTROL.enable is 0 since edge %0d", word[15:0], edge_number, enable_off_edge));
      if (track_open) begin
        epoch_framing++;
        if (prb_word[track_index] < 0) prb_expected[track_index][60] = 1'b1;
      end
      if (!tag_index.exists(word[15:0])) begin
        fail($sformatf("descriptor with unknown tag %h taken", word[15:0]));
        return;
      end
      index = tag_index[word[15:0]];
      if (prb_opened[index]) fail($sformatf("descriptor %h taken twice", word[15:0]));
      prb_opened[index] = 1'b1;
      prb_epoch[index] = epoch;
      prb_sequence[index] = sequence_number++;
      prb_open_edge[index] = edge_number;
      prb_last_edge[index] = edge_number;
      epoch_prbs++;
      if (first_after_reset_pending) begin
        first_after_reset = index;
        first_after_reset_pending = 1'b0;
      end
      track_open = 1'b1;
      track_words = 1;
      track_index = index;
    end else if (track_open) begin
      track_words++;
      prb_last_edge[track_index] = edge_number;
      if (track_words == PRB_WORDS) track_open = 1'b0;
    end else begin
      epoch_framing++;
      stray_taken++;
    end
  endtask

  // re source

  int source_mode = SOURCE_IDLE;
  int case_next = 0;
  int case_stop = 0;
  int case_release = 0;
  int gap_percent = 0;
  int pause_until = 0;
  bit filler_request = 1'b0;
  bit filler_single = 1'b0;
  int fillers_due = 0;
  int filler_cut = 0;
  bit filler_active = 1'b0;
  int filler_index = 0;
  int filler_sent = 0;
  int filler_length = PRB_WORDS;
  int fillers_started = 0;
  logic [15:0] filler_tag = 16'hE000;
  int stray_left = 0;
  bit source_fire = 1'b0;
  int source_from = FROM_CASE;
  logic [128:0] source_word = '0;

  // A filler prb has a descriptor error, so its report does not depend on the
  // configuration and the bench can predict it while the registers change.
  task automatic make_filler();
    logic [127:0] descriptor;
    int kind;
    int start;
    int count;
    int index;
    while (tag_index.exists(filler_tag)) filler_tag++;
    descriptor = draw128(SOURCE_STREAM);
    descriptor[15:0] = filler_tag;
    filler_tag++;
    kind = draw(SOURCE_STREAM, 7);
    start = draw(SOURCE_STREAM, 14);
    descriptor[27:24] = 4'(draw(SOURCE_STREAM, 12));
    for (int l = 0; l < 14; l++) descriptor[64 + 4 * l +: 4] = 4'(draw(SOURCE_STREAM, 12));
    case (kind)
      0: descriptor[23:20] = 4'd0;
      1: begin
        descriptor[19:16] = 4'd13;
        descriptor[23:20] = 4'(2 + draw(SOURCE_STREAM, 14));
      end
      2: begin
        descriptor[32] = 1'b0;
        descriptor[19:16] = 4'd0;
        descriptor[23:20] = 4'(3 + draw(SOURCE_STREAM, 12));
      end
      3: begin
        descriptor[32] = 1'b1;
        descriptor[19:16] = 4'(start % 11);
        descriptor[23:20] = 4'(1 + draw(SOURCE_STREAM, 3));
      end
      4: begin
        descriptor[32] = 1'b1;
        descriptor[19:16] = 4'd0;
        descriptor[23:20] = 4'd14;
        descriptor[30:28] = 3'(draw(SOURCE_STREAM, 7));
        descriptor[27:24] = 4'(12 + draw(SOURCE_STREAM, 4));
      end
      5: begin
        descriptor[32] = 1'b0;
        descriptor[19:16] = 4'(start);
        descriptor[23:20] = 4'd1;
        descriptor[64 + 4 * start +: 4] = 4'(12 + draw(SOURCE_STREAM, 4));
      end
      default: begin
        count = 4 + draw(SOURCE_STREAM, 11);
        descriptor[32] = 1'b1;
        descriptor[19:16] = 4'(draw(SOURCE_STREAM, 15 - count));
        descriptor[23:20] = 4'(count);
        descriptor[30:28] = 3'(count / 2 + draw(SOURCE_STREAM, 8 - count / 2));
      end
    endcase
    if (!descriptor_in_error(descriptor)) fail($sformatf("filler descriptor %h is not in error", descriptor));
    add_prb(descriptor, error_report(descriptor, 1'b0), -1, index);
    filler_index = index;
    filler_active = 1'b1;
    filler_sent = 0;
    filler_length = filler_cut > 0 ? filler_cut : PRB_WORDS;
    filler_cut = 0;
    fillers_started++;
    if (fillers_due > 0) begin
      fillers_due--;
    end else if (filler_single) begin
      filler_request = 1'b0;
      filler_single = 1'b0;
    end
  endtask

  // a case prb that was sent out of order earlier is passed over
  task automatic skip_taken_prbs();
    int index;
    while (case_next < case_stop && case_words[case_next][128] && tag_index.exists(case_words[case_next][15:0])) begin
      index = tag_index[case_words[case_next][15:0]];
      if (!prb_opened[index] || prb_word[index] != case_next) break;
      case_next++;
      for (int w = 1; w < PRB_WORDS && case_next < case_stop && !case_words[case_next][128]; w++) case_next++;
    end
  endtask

  task automatic source_account();
    if (!source_fire) return;
    port_accept(source_word, cycle);
    case (source_from)
      FROM_CASE: case_next++;
      FROM_FILLER: begin
        filler_sent++;
        if (filler_sent == filler_length) filler_active = 1'b0;
      end
      default: stray_left--;
    endcase
    source_fire = 1'b0;
  endtask

  task automatic source_drive();
    bit have;
    logic [128:0] word;
    int from;
    logic [127:0] noise;
    have = 1'b0;
    word = '0;
    from = FROM_CASE;
    source_fire = 1'b0;
    if (cycle == core_reset_from) begin
      filler_active = 1'b0;
      while (case_next < case_word_count && !case_words[case_next][128]) case_next++;
    end
    if (!core_reset_driven(cycle) && cycle >= pause_until) begin
      if (filler_active) begin
        have = 1'b1;
        from = FROM_FILLER;
        if (filler_sent == 0) word = {1'b1, prb_descriptor[filler_index]};
        else word = {1'b0, draw128(SOURCE_STREAM)};
      end else if (source_mode == SOURCE_CASE && cycle >= case_release) begin
        skip_taken_prbs();
        if ((filler_request || fillers_due > 0) && (case_next >= case_stop || case_words[case_next][128])) begin
          make_filler();
          have = 1'b1;
          from = FROM_FILLER;
          word = {1'b1, prb_descriptor[filler_index]};
        end else if (case_next < case_stop) begin
          have = 1'b1;
          word = case_words[case_next][128:0];
        end
      end else if (source_mode == SOURCE_STRAY && stray_left > 0) begin
        have = 1'b1;
        from = FROM_STRAY;
        word = {1'b0, draw128(SOURCE_STREAM)};
      end
      if (have && gap_percent > 0) begin
        if (draw(SOURCE_STREAM, 100) < gap_percent) have = 1'b0;
        else if (draw(SOURCE_STREAM, 1000) == 0) begin
          have = 1'b0;
          pause_until = cycle + 50 + draw(SOURCE_STREAM, 400);
        end
      end
    end
    if (have) begin
      re_valid = 1'b1;
      re_sop = word[128];
      re_data = word[127:0];
      source_word = word;
      source_from = from;
      source_fire = re_ready;
    end else begin
      noise = draw128(SOURCE_STREAM);
      re_valid = 1'b0;
      re_sop = noise[7];
      re_data = draw128(SOURCE_STREAM);
    end
  endtask

  function automatic bit source_done();
    return !filler_active && !filler_request && fillers_due == 0 && case_next >= case_stop && !source_fire;
  endfunction

  // report sink

  int sink_percent = 100;
  int sink_block_until = 0;
  bit sink_fire = 1'b0;
  logic [63:0] sink_word = '0;
  bit sink_stalled = 1'b0;
  logic [63:0] sink_stalled_word = '0;
  int report_edges [$];
  int latency_max = 0;
  int latency_tag = 0;
  int reports_total = 0;

  task automatic take_report(input logic [63:0] report, input int edge_number);
    int index;
    int engine;
    int latency;
    reports_total++;
    if (!tag_index.exists(report[15:0])) begin
      fail($sformatf("report with unknown tag: %s", report_text(report)));
      return;
    end
    index = tag_index[report[15:0]];
    engine = int'(report[18:16]);
    if (!prb_opened[index]) begin
      fail($sformatf("report of a prb that was never taken: %s", report_text(report)));
      return;
    end
    if (prb_reported[index]) begin
      fail($sformatf("second report of tag %h: %s", report[15:0], report_text(report)));
      return;
    end
    prb_reported[index] = 1'b1;
    prb_report_edge[index] = edge_number;
    prb_engine[index] = engine;
    if (prb_epoch[index] != epoch && edge_number > core_reset_from + 3)
      fail($sformatf("report of a prb taken before rst_n left after the reset: %s", report_text(report)));
    if (((report ^ prb_expected[index]) & ~ENGINE_FIELD) != 64'h0) begin
      fail($sformatf("report of tag %h differs", report[15:0]));
      $display("  seen     %h %s", report, report_text(report));
      $display("  expected %h %s", prb_expected[index], report_text(prb_expected[index]));
    end
    if (prb_epoch[index] == epoch) begin
      if (engine_last_sequence[engine] >= prb_sequence[index])
        fail($sformatf("engine %0d sent tag %h after a later prb", engine, report[15:0]));
      engine_last_sequence[engine] = prb_sequence[index];
      if (index == first_after_reset && engine != 0)
        fail($sformatf("first descriptor after rst_n (tag %h) went to engine %0d", report[15:0], engine));
      epoch_reports++;
      if (report[20]) epoch_dtx++;
      if (report[59]) epoch_overflow++;
      engine_reports[engine]++;
      report_edges.push_back(edge_number);
      latency = edge_number - prb_last_edge[index];
      if (latency > latency_max) begin
        latency_max = latency;
        latency_tag = int'(report[15:0]);
      end
    end
  endtask

  task automatic sink_account();
    if (sink_fire) take_report(sink_word, cycle);
    sink_fire = 1'b0;
  endtask

  task automatic sink_drive();
    bit reset_near;
    reset_near = cycle >= core_reset_from && cycle <= core_reset_until + 2;
    if (sink_stalled && !reset_near) begin
      if (!rpt_valid) fail("rpt_valid fell before its transfer");
      else if (rpt_data !== sink_stalled_word)
        fail($sformatf("rpt_data changed while stalled: %h then %h", sink_stalled_word, rpt_data));
    end
    if (cycle < sink_block_until) rpt_ready = 1'b0;
    else if (sink_percent >= 100) rpt_ready = 1'b1;
    else rpt_ready = draw(SINK_STREAM, 100) < sink_percent;
    sink_fire = rpt_valid && rpt_ready;
    sink_word = rpt_data;
    sink_stalled = rpt_valid && !rpt_ready;
    sink_stalled_word = rpt_data;
  endtask

  // passing bus

  int pass_percent = 90;
  logic [511:0] pass_history_data [0:2];
  logic pass_history_valid [0:2];
  int pass_driven = 0;
  logic [511:0] pass_last_out = '0;
  bit pass_last_known = 1'b0;
  int pass_words = 0;

  task automatic pass_step();
    logic [511:0] data;
    if (pass_driven >= 3) begin
      if (pass_out_valid !== pass_history_valid[2])
        fail($sformatf("pass_out_valid is %0d, pass_in_valid three cycles before was %0d", pass_out_valid, pass_history_valid[2]));
      else if (pass_out_valid && pass_out_data !== pass_history_data[2])
        fail("pass_out_data differs from pass_in_data three cycles before");
      else if (!pass_out_valid && pass_last_known && pass_out_data !== pass_last_out)
        fail("pass_out_data changed without pass_out_valid");
      if (pass_out_valid) begin
        pass_last_out = pass_out_data;
        pass_last_known = 1'b1;
        pass_words++;
      end
    end
    for (int i = 0; i < 8; i++) data[64 * i +: 64] = draw64(PASS_STREAM);
    pass_history_data[2] = pass_history_data[1];
    pass_history_valid[2] = pass_history_valid[1];
    pass_history_data[1] = pass_history_data[0];
    pass_history_valid[1] = pass_history_valid[0];
    pass_in_valid = pass_percent >= 100 || draw(PASS_STREAM, 100) < pass_percent;
    pass_in_data = data;
    pass_history_data[0] = data;
    pass_history_valid[0] = pass_in_valid;
    pass_driven++;
  endtask

  // reset drive and port checks during resets

  task automatic reset_step();
    if (cycle == core_reset_from) new_epoch();
    rst_n = !core_reset_driven(cycle);
    s_axi_aresetn = !axi_reset_driven(cycle);
  endtask

  task automatic monitor_step();
    int first_low;
    int first_high;
    // both resets pass two register stages, so the ports are held from the
    // third cycle after the first low sample until the release allows
    first_low = core_reset_from + 1;
    first_high = core_reset_until + 1;
    if (cycle >= first_low + 2 && cycle <= first_high + 7) begin
      if (re_ready) fail($sformatf("re_ready is 1 in cycle %0d of rst_n (first sampled 0 at %0d, 1 at %0d)", cycle, first_low, first_high));
      if (rpt_valid) fail($sformatf("rpt_valid is 1 in cycle %0d of rst_n (first sampled 0 at %0d, 1 at %0d)", cycle, first_low, first_high));
    end
    if (cycle >= first_high && !ready_seen_after_reset) begin
      if (re_ready) ready_seen_after_reset = 1'b1;
      else if (cycle == first_high + 15 && expect_ready_after_reset)
        fail($sformatf("re_ready still 0 in the 16th cycle after rst_n was first sampled 1 at %0d", first_high));
    end
    first_low = next_axi_edge(axi_reset_from + 1);
    first_high = next_axi_edge(axi_reset_until + 1);
    if (cycle >= first_low + 4 && cycle <= first_high + 3) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("axi awready %0d wready %0d arready %0d bvalid %0d rvalid %0d in s_axi_aresetn (first sampled 0 at %0d, 1 at %0d)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, first_low, first_high));
    end
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles; %0d of %0d prbs of this reset reported, source at word %0d of %0d",
                     cycle, epoch_reports, epoch_prbs, case_next, case_stop));
      conclude();
    end
  endtask

  always @(negedge clk) begin
    source_account();
    framing_history[cycle % 4096] = epoch_framing;
    sink_account();
    reset_step();
    pass_step();
    source_drive();
    sink_drive();
    monitor_step();
  end

  // axi master

  task automatic axi_slot();
    do @(negedge clk); while (s_axi_aclk !== 1'b0);
  endtask

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                 input int address_delay, input int data_delay, input int response_delay,
                                 output int effect_edge);
    int slot_index;
    int waited;
    bit address_taken;
    bit data_taken;
    bit done;
    int address_edge;
    int data_edge;
    slot_index = 0;
    waited = 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    done = 1'b0;
    address_edge = 0;
    data_edge = 0;
    effect_edge = 0;
    while (!done) begin
      axi_slot();
      if (s_axi_bvalid) begin
        if (s_axi_bresp !== 2'b00) fail($sformatf("bresp %0d for a write to %h", s_axi_bresp, address));
        if (effect_edge == 0) begin
          effect_edge = cycle - 1;
          if (!address_taken || !data_taken)
            fail($sformatf("bvalid before the address and data of a write to %h were taken", address));
          else if (effect_edge < address_edge + 2 || effect_edge < data_edge + 2)
            fail($sformatf("bvalid rose at the edge that took the last half of a write to %h", address));
        end else waited++;
      end
      s_axi_awvalid = !address_taken && slot_index >= address_delay;
      s_axi_awaddr = address;
      s_axi_wvalid = !data_taken && slot_index >= data_delay;
      s_axi_wdata = data;
      s_axi_wstrb = strobes;
      s_axi_bready = effect_edge != 0 && waited >= response_delay;
      if (s_axi_awvalid && s_axi_awready) begin
        address_taken = 1'b1;
        address_edge = cycle + 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_taken = 1'b1;
        data_edge = cycle + 1;
      end
      if (s_axi_bready && s_axi_bvalid) done = 1'b1;
      slot_index++;
      if (slot_index > 200) begin
        fail($sformatf("write to %h got no response in 200 axi cycles", address));
        done = 1'b1;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int effect_edge;
    axi_write_timed(address, data, 4'hF, 0, 0, 0, effect_edge);
  endtask

  task automatic axi_read_timed(input logic [11:0] address, input int address_delay, input int ready_delay,
                                output logic [31:0] data, output int capture_edge);
    int slot_index;
    int waited;
    bit address_taken;
    bit seen;
    bit done;
    slot_index = 0;
    waited = 0;
    address_taken = 1'b0;
    seen = 1'b0;
    done = 1'b0;
    capture_edge = 0;
    data = '0;
    while (!done) begin
      axi_slot();
      if (s_axi_rvalid) begin
        if (s_axi_rresp !== 2'b00) fail($sformatf("rresp %0d for a read of %h", s_axi_rresp, address));
        if (!address_taken) fail($sformatf("rvalid before the read address %h was taken", address));
        else if (!seen) begin
          seen = 1'b1;
          if (cycle - 1 != capture_edge)
            fail($sformatf("rvalid rose at edge %0d, the read address %h was taken at edge %0d", cycle - 1, address, capture_edge));
        end else waited++;
      end
      s_axi_arvalid = !address_taken && slot_index >= address_delay;
      s_axi_araddr = address;
      s_axi_rready = seen && waited >= ready_delay;
      if (s_axi_arvalid && s_axi_arready) begin
        address_taken = 1'b1;
        capture_edge = cycle + 1;
      end
      if (s_axi_rready && s_axi_rvalid) begin
        data = s_axi_rdata;
        done = 1'b1;
      end
      slot_index++;
      if (slot_index > 200) begin
        fail($sformatf("read of %h got no data in 200 axi cycles", address));
        done = 1'b1;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int capture_edge;
    axi_read_timed(address, 0, 0, data, capture_edge);
  endtask

  task automatic axi_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", name, address, data, expected));
  endtask

  // common steps

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_reset_done();
    while (cycle < core_reset_until + 4 || cycle < axi_reset_until + 8) @(negedge clk);
  endtask

  task automatic configure(input logic [31:0] threshold, input logic [31:0] shift, output int effect_edge);
    int first_edge;
    axi_write_timed(ADDR_DTX_THRESHOLD, threshold, 4'hF, 0, 0, 0, first_edge);
    axi_write_timed(ADDR_CORR_SHIFT, shift, 4'hF, 0, 0, 0, effect_edge);
  endtask

  task automatic configure_case_and_settle();
    int effect_edge;
    configure(case_dtx_threshold, case_corr_shift, effect_edge);
    while (cycle < effect_edge + CONFIG_SETTLE) @(negedge clk);
  endtask

  function automatic logic [31:0] scratch_threshold();
    logic [31:0] value;
    value = (case_dtx_threshold ^ 32'h0000_5A5A) & 32'h0000_FFFF;
    if (value == RESET_DTX_THRESHOLD) value = value ^ 32'h0000_0101;
    return value;
  endfunction

  function automatic logic [31:0] scratch_shift();
    logic [31:0] value;
    value = (case_corr_shift + 3) % 16;
    if (value == RESET_CORR_SHIFT) value = (value + 1) % 16;
    return value;
  endfunction

  function automatic int case_prb_start(input int number);
    return number >= case_prb_count ? case_word_count : case_prb_word[number];
  endfunction

  task automatic stream_case(input int first_prb, input int end_prb);
    case_next = case_prb_start(first_prb);
    case_stop = case_prb_start(end_prb);
    source_mode = SOURCE_CASE;
  endtask

  task automatic wait_source_done();
    while (!source_done()) @(negedge clk);
  endtask

  task automatic wait_reports();
    wait_source_done();
    while (epoch_reports < epoch_prbs) @(negedge clk);
    wait_cycles(400);
  endtask

  task automatic wait_filler_started();
    int started;
    started = fillers_started;
    while (fillers_started == started || (filler_active && filler_sent == 0)) @(negedge clk);
  endtask

  task automatic check_counters(input string when);
    axi_expect(ADDR_PRB_COUNT, epoch_prbs, {"PRB_COUNT ", when});
    axi_expect(ADDR_REPORT_COUNT, epoch_reports, {"REPORT_COUNT ", when});
    axi_expect(ADDR_DTX_COUNT, epoch_dtx, {"DTX_COUNT ", when});
    axi_expect(ADDR_FRAMING_COUNT, epoch_framing, {"FRAMING_COUNT ", when});
    axi_expect(ADDR_OVERFLOW_COUNT, epoch_overflow, {"OVERFLOW_COUNT ", when});
  endtask

  task automatic final_checks();
    int missing;
    missing = 0;
    for (int i = 0; i < prb_total; i++) begin
      if (prb_opened[i] && prb_epoch[i] == epoch && !prb_reported[i]) begin
        missing++;
        if (missing <= 5) fail($sformatf("no report for tag %h", prb_descriptor[i][15:0]));
      end
    end
    if (missing > 5) fail($sformatf("%0d reports missing in all", missing));
    check_counters("at the end");
    axi_expect(ADDR_STATUS, IDLE_STATUS, "STATUS when idle");
    $display("reports %0d, prbs of the last reset %0d, per engine %0d %0d %0d %0d %0d %0d %0d %0d, passing-bus words %0d",
             reports_total, epoch_prbs, engine_reports[0], engine_reports[1], engine_reports[2], engine_reports[3],
             engine_reports[4], engine_reports[5], engine_reports[6], engine_reports[7], pass_words);
  endtask

  task automatic start_run(input string name);
    if (name != "") load_case(name);
    wait_reset_done();
  endtask

  // throughput and latency figures of the workload run
  //   detections_per_slot: 614,400 x (R - 8) / (t(R) - t(8)), where t(k) is the
  //     clk edge of the k-th report handshake and R the number of reports
  //   prb_interval_cycles: 8 x (t(R) - t(8)) / (R - 8), the spacing of one
  //     engine's reports with all eight engines busy
  //   report_latency_cycles: the largest number of clk cycles from the last
  //     RE word of a PRB taken at re_ready to its report taken at rpt_ready
  task automatic print_figures();
    int count;
    real span;
    count = report_edges.size();
    if (count < ENGINES + 2) begin
      fail($sformatf("only %0d reports, too few for the figures", count));
      return;
    end
    span = real'(report_edges[count - 1] - report_edges[ENGINES - 1]);
    $display("FIGURE detections_per_slot %0d", int'(real'(SLOT_CYCLES) * real'(count - ENGINES) / span + 0.5));
    $display("FIGURE prb_interval_cycles %0d", int'(real'(ENGINES) * span / real'(count - ENGINES) + 0.5));
    $display("FIGURE report_latency_cycles %0d", latency_max);
    $display("largest latency at tag %h", latency_tag[15:0]);
    if (latency_max > LATENCY_BOUND) fail($sformatf("report latency %0d cycles is over %0d", latency_max, LATENCY_BOUND));
  endtask

  // runs

  task automatic run_stream(input string name);
    start_run(name);
    configure_case_and_settle();
    stream_case(0, case_prb_count);
    wait_reports();
  endtask

  // every engine holds a credit after rst_n, and the source never pauses,
  // so the first eight prbs pass the port back to back
  task automatic check_back_to_back();
    for (int i = 1; i < ENGINES; i++) begin
      if (prb_open_edge[i] != prb_open_edge[i - 1] + PRB_WORDS)
        fail($sformatf("descriptor %0d taken at edge %0d, %0d edges after descriptor %0d", i, prb_open_edge[i],
                       prb_open_edge[i] - prb_open_edge[i - 1], i - 1));
    end
  endtask

  task automatic test_workload();
    watchdog_cycles = 60000;
    pass_percent = 90;
    run_stream("workload");
    check_back_to_back();
    print_figures();
    final_checks();
  endtask

  task automatic check_case_content();
    bit [15:0] seen;
    int found;
    logic [127:0] descriptor;
    logic [63:0] expected;
    case (case_name)
      "scale": if (!case_saturation_differs) fail("scale: no report differs between wrap and saturation");
      "dtx": begin
        seen = '0;
        for (int i = 0; i < case_prb_count; i++) begin
          descriptor = prb_descriptor[i];
          expected = prb_expected[i];
          if (!descriptor[32] && descriptor[23:20] == 4'd1) seen[{1'b0, expected[20]}] = 1'b1;
          if (descriptor[32] && descriptor[23:20] == 4'd14) seen[{1'b1, expected[20]}] = 1'b1;
        end
        if (seen[3:0] != 4'hF) fail($sformatf("dtx: the case lacks dtx or detection of a size (%b)", seen[3:0]));
      end
      "doppler": begin
        seen = '0;
        for (int i = 0; i < case_prb_count; i++) begin
          expected = prb_expected[i];
          if (!expected[20] && !expected[61] && expected[26:23] > 4'd8) seen[2 * expected[19]] = 1'b1;
          if (!expected[20] && !expected[61] && expected[26:23] < 4'd8) seen[2 * expected[19] + 1] = 1'b1;
        end
        if (seen[3:0] != 4'hF) fail($sformatf("doppler: the case lacks a Doppler sign of a format (%b)", seen[3:0]));
      end
      "formats": begin
        seen = '0;
        found = 0;
        for (int i = 0; i < case_prb_count; i++) begin
          descriptor = prb_descriptor[i];
          expected = prb_expected[i];
          if (!descriptor[32] && !expected[20] && !expected[61])
            seen[{descriptor[20], descriptor[33], expected[22:21]}] = 1'b1;
          if (descriptor[32] && !expected[61]) found++;
        end
        if (seen != 16'b1111_0011_1111_0011)
          fail($sformatf("formats: format 0 reports by count, bits and value are %b", seen));
        if (found == 0) fail("formats: no format 1 prb");
      end
      default: ;
    endcase
  endtask

  task automatic test_case(input string name);
    watchdog_cycles = 80000;
    pass_percent = 75;
    run_stream(name);
    check_case_content();
    final_checks();
  endtask

  task automatic test_framing();
    bit [ENGINES-1:0] engines_after;
    watchdog_cycles = 60000;
    pass_percent = 75;
    run_stream("framing");
    engines_after = '0;
    for (int i = 0; i < case_prb_count; i++) begin
      if (prb_word[i] > case_last_framing_word && prb_reported[i]) engines_after[prb_engine[i]] = 1'b1;
    end
    if (engines_after != '1) fail($sformatf("after the last framing error only engines %b detected", engines_after));

    // the case opens with a short PRB and a truncated one, which must share
    // an engine so that the mark is kept with the right grid bank
    if (!prb_reported[0] || !prb_reported[1] || prb_engine[0] != prb_engine[1])
      fail($sformatf("the truncated prb went to engine %0d, the short prb before it to engine %0d",
                     prb_engine[1], prb_engine[0]));
    final_checks();
  endtask

  // every engine must report a descriptor error, and every two-bit value of
  // format 1 at an even and an odd m0
  task automatic test_engines();
    int errors [0:ENGINES-1];
    int detections [0:ENGINES-1];
    bit [7:0] values [0:ENGINES-1];
    int engine;
    logic [127:0] descriptor;
    logic [63:0] expected;
    watchdog_cycles = 90000;
    pass_percent = 75;
    run_stream("engines");
    for (int e = 0; e < ENGINES; e++) begin
      errors[e] = 0;
      detections[e] = 0;
      values[e] = '0;
    end
    for (int i = 0; i < case_prb_count; i++) begin
      if (!prb_reported[i]) continue;
      engine = prb_engine[i];
      descriptor = prb_descriptor[i];
      expected = prb_expected[i];
      if (expected[61]) errors[engine]++;
      else if (!expected[20]) begin
        detections[engine]++;
        if (descriptor[32] && descriptor[33]) values[engine][{descriptor[24], expected[22:21]}] = 1'b1;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      $display("engine %0d: %0d descriptor errors, %0d detections, two-bit values by m0 parity %b",
               e, errors[e], detections[e], values[e]);
      if (errors[e] == 0) fail($sformatf("engine %0d reported no descriptor error", e));
      if (values[e] != 8'hFF) fail($sformatf("engine %0d missed a two-bit value at an even or odd m0 (%b)", e, values[e]));
    end
    final_checks();
  endtask

  // With the report path full, each engine stalls with descriptor errors in
  // its corr banks, a short prb waiting in grid bank 0 and one more prb
  // arriving in bank 1. Engine 0 takes eleven prbs in the stall, because five
  // of its reports fill the chain and the output, and the others take six. One
  // error sent to engine 0 beforehand keeps its short prb in bank 0 as well.
  task automatic stall_with_short_prbs();
    int short_prbs [$];
    logic [127:0] descriptor;
    int release_edge;
    int by_sequence [int];
    int position [0:ENGINES-1];
    int waiting [0:ENGINES-1];
    bit [ENGINES-1:0] held;
    int index;
    int engine;

    // valid prbs of one window
    for (int i = 0; i < case_prb_count; i++) begin
      descriptor = prb_descriptor[i];
      if (!descriptor_in_error(descriptor) && descriptor[23:20] <= 4'd4) short_prbs.push_back(i);
    end
    if (short_prbs.size() < ENGINES) begin
      fail($sformatf("case %s has %0d prbs of one window, %0d needed", case_name, short_prbs.size(), ENGINES));
      return;
    end

    // one error to engine 0
    stream_case(0, 0);
    fillers_due = 1;
    wait_reports();

    // The sink opens after 12,000 cycles in any case, so a stall that never
    // completes ends in the check below instead of the watchdog.
    sink_block_until = cycle + 12000;
    for (int e = 0; e < ENGINES; e++) begin
      fillers_due = e == 0 ? 9 : 4;
      wait_source_done();
      stream_case(short_prbs[e], short_prbs[e] + 1);
      wait_source_done();
      fillers_due = 1;
      wait_source_done();
    end

    // release
    wait_cycles(300);
    if (sink_block_until > cycle) sink_block_until = cycle + 1;
    release_edge = sink_block_until;
    wait_reports();

    // bank 0 takes the even prbs of an engine after rst_n
    held = '0;
    foreach (position[e]) begin
      position[e] = 0;
      waiting[e] = -1;
    end
    for (int i = 0; i < prb_total; i++) begin
      if (prb_opened[i] && prb_reported[i] && prb_epoch[i] == epoch) by_sequence[prb_sequence[i]] = i;
    end
    foreach (by_sequence[number]) begin
      index = by_sequence[number];
      engine = prb_engine[index];
      if (waiting[engine] >= 0 && prb_last_edge[index] < release_edge && prb_report_edge[waiting[engine]] > release_edge)
        held[engine] = 1'b1;
      waiting[engine] = (prb_word[index] >= 0 && position[engine] % 2 == 0) ? index : -1;
      position[engine]++;
    end
    if (held != '1) fail($sformatf("only engines %b held a short prb in grid bank 0 while the next prb arrived", held));
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 80000;
    pass_percent = 60;
    start_run("mixed");
    configure_case_and_settle();
    stall_with_short_prbs();

    sink_percent = 50;
    stream_case(0, case_prb_count);
    wait_cycles(2500);
    sink_block_until = cycle + 4000;
    wait_cycles(6000);
    sink_percent = 10;
    wait_cycles(3000);
    sink_percent = 50;
    sink_block_until = cycle + 2500;
    wait_reports();
    final_checks();
  endtask

  task automatic test_gaps();
    watchdog_cycles = 80000;
    pass_percent = 50;
    start_run("mixed");
    configure_case_and_settle();
    gap_percent = 30;
    sink_percent = 80;
    stream_case(0, case_prb_count);
    wait_reports();
    final_checks();
  endtask

  // counters and STATUS read while the core is in reset
  task automatic read_in_core_reset();
    logic [31:0] data;
    int capture_edge;
    int window_start;
    int window_end;
    int landed;
    logic [11:0] address [0:2];
    logic [31:0] expected [0:2];
    address[0] = ADDR_PRB_COUNT;
    address[1] = ADDR_REPORT_COUNT;
    address[2] = ADDR_STATUS;
    expected[0] = 32'h0;
    expected[1] = 32'h0;
    expected[2] = IDLE_STATUS;
    window_start = core_reset_from + 1 + 3;
    window_end = core_reset_until + 1 + 9;
    landed = 0;
    while (cycle < core_reset_from + 2) @(negedge clk);
    for (int i = 0; i < 3; i++) begin
      axi_read_timed(address[i], 0, 0, data, capture_edge);
      if (capture_edge >= window_start && capture_edge <= window_end) begin
        landed++;
        if (data !== expected[i]) fail($sformatf("register %h reads %h during rst_n, expected %h", address[i], data, expected[i]));
      end
    end
    if (landed == 0) fail("no register read landed inside rst_n");
  endtask

  task automatic test_core_reset();
    int reset_at;
    logic [31:0] threshold;
    logic [31:0] shift;
    int effect_edge;
    logic [31:0] data;
    watchdog_cycles = 60000;
    pass_percent = 100;
    start_run("mixed");
    configure_case_and_settle();
    sink_percent = 60;
    stream_case(0, case_prb_count);

    // random start state
    reset_at = cycle + 1500 + draw(TEST_STREAM, 1500);
    while (cycle < reset_at) begin
      if (draw(TEST_STREAM, 4) == 0) axi_read(ADDR_STATUS, data);
      else wait_cycles(1 + draw(TEST_STREAM, 200));
    end

    // fillers keep the port busy while the configuration is in doubt
    filler_request = 1'b1;
    wait_filler_started();
    threshold = scratch_threshold();
    shift = scratch_shift();
    configure(threshold, shift, effect_edge);
    wait_cycles(draw(TEST_STREAM, 120));

    // reset of the minimum length
    @(negedge clk);
    schedule_core_reset(cycle + 1, RESET_CYCLES);
    $display("rst_n low from cycle %0d for %0d cycles", core_reset_from, RESET_CYCLES);
    read_in_core_reset();
    wait_reset_done();
    axi_expect(ADDR_DTX_THRESHOLD, threshold, "DTX_THRESHOLD after rst_n");
    axi_expect(ADDR_CORR_SHIFT, shift, "CORR_SHIFT after rst_n");
    axi_expect(ADDR_CONTROL, RESET_CONTROL, "CONTROL after rst_n");
    axi_expect(ADDR_ID, RESET_ID, "ID after rst_n");

    // fresh prbs after the reset
    configure_case_and_settle();
    filler_request = 1'b0;
    if (first_after_reset < 0 || prb_word[first_after_reset] >= 0)
      fail("the first prb after rst_n was not a filler");

    // second reset while reports are held back
    wait_cycles(800 + draw(TEST_STREAM, 800));
    sink_block_until = cycle + 1500;
    wait_cycles(600 + draw(TEST_STREAM, 600));
    @(negedge clk);
    schedule_core_reset(cycle + 1, RESET_CYCLES);
    $display("rst_n low from cycle %0d for %0d cycles, %0d prbs of the last reset reported", core_reset_from, RESET_CYCLES, epoch_reports);
    wait_reset_done();
    if (source_done()) fail("the case ended before the second reset");
    wait_reports();
    if (first_after_reset < 0 || prb_word[first_after_reset] < 0)
      fail("no case prb after the second rst_n");
    final_checks();
  endtask

  // requests offered from the first AXI cycle after s_axi_aresetn
  task automatic read_after_axi_reset();
    logic [31:0] data;
    int capture_edge;
    int first_high;
    while (cycle < axi_reset_until - 1) @(negedge clk);
    first_high = next_axi_edge(axi_reset_until + 1);
    axi_read_timed(ADDR_DTX_THRESHOLD, 0, 0, data, capture_edge);
    if (capture_edge > first_high + 16)
      fail($sformatf("read offered at s_axi_aresetn release taken at edge %0d, release at %0d", capture_edge, first_high));
    if (data !== RESET_DTX_THRESHOLD) fail($sformatf("DTX_THRESHOLD reads %h after s_axi_aresetn", data));
    axi_expect(ADDR_CORR_SHIFT, RESET_CORR_SHIFT, "CORR_SHIFT after s_axi_aresetn");
    axi_expect(ADDR_CONTROL, RESET_CONTROL, "CONTROL after s_axi_aresetn");
  endtask

  task automatic check_overdue_reports();
    for (int i = 0; i < prb_total; i++) begin
      if (prb_opened[i] && prb_epoch[i] == epoch && !prb_reported[i] && !track_open_is(i) && cycle - prb_last_edge[i] > LATENCY_BOUND)
        fail($sformatf("tag %h has no report %0d cycles after its last word", prb_descriptor[i][15:0], cycle - prb_last_edge[i]));
    end
  endtask

  function automatic bit track_open_is(input int index);
    return track_open && track_index == index;
  endfunction

  // one transfer with a reset asserted offset clk cycles after it starts
  task automatic interrupted_transfer(input bit axi_reset, input bit write, input int offset, input logic [31:0] value);
    int start;
    int slot_index;
    bit address_taken;
    bit data_taken;
    bit response_seen;
    bit done;
    bit dropped;
    int waited;
    logic [31:0] old_value;
    logic [31:0] data;
    axi_read(ADDR_DTX_THRESHOLD, old_value);
    axi_slot();
    start = cycle;
    if (axi_reset) schedule_axi_reset(start + offset, AXI_RESET_CYCLES);
    else schedule_core_reset(start + offset, RESET_CYCLES);
    slot_index = 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response_seen = 1'b0;
    done = 1'b0;
    dropped = 1'b0;
    waited = 0;
    while (!done) begin
      if (slot_index > 0) axi_slot();
      if (axi_reset && axi_reset_driven(cycle)) dropped = 1'b1;
      if (dropped) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        done = 1'b1;
      end else if (write) begin
        if (s_axi_bvalid) begin
          if (response_seen) waited++;
          response_seen = 1'b1;
        end
        s_axi_awvalid = !address_taken;
        s_axi_awaddr = ADDR_DTX_THRESHOLD;
        s_axi_wvalid = !data_taken;
        s_axi_wdata = value;
        s_axi_wstrb = 4'hF;
        s_axi_bready = response_seen && waited >= 2;
        if (s_axi_awvalid && s_axi_awready) address_taken = 1'b1;
        if (s_axi_wvalid && s_axi_wready) data_taken = 1'b1;
        if (s_axi_bready && s_axi_bvalid) done = 1'b1;
      end else begin
        if (s_axi_rvalid) begin
          if (response_seen) waited++;
          response_seen = 1'b1;
        end
        s_axi_arvalid = !address_taken;
        s_axi_araddr = ADDR_DTX_THRESHOLD;
        s_axi_rready = response_seen && waited >= 2;
        if (s_axi_arvalid && s_axi_arready) address_taken = 1'b1;
        if (s_axi_rready && s_axi_rvalid) begin
          data = s_axi_rdata;
          done = 1'b1;
          if (data !== old_value) fail($sformatf("read across rst_n at offset %0d gives %h, expected %h", offset, data, old_value));
        end
      end
      slot_index++;
      if (slot_index > 100) begin
        fail($sformatf("transfer with a reset at offset %0d did not end", offset));
        done = 1'b1;
      end
    end
    if (axi_reset) begin
      if (!dropped) while (!axi_reset_driven(cycle)) @(negedge clk);
      read_after_axi_reset();
    end else begin
      axi_expect(ADDR_DTX_THRESHOLD, write ? value : old_value, "DTX_THRESHOLD after a transfer across rst_n");
    end
    wait_reset_done();
  endtask

  task automatic test_axi_reset();
    int reset_at;
    int part;
    watchdog_cycles = 80000;
    pass_percent = 90;
    start_run("mixed");
    configure_case_and_settle();
    part = case_prb_count / 3;

    // s_axi_aresetn alone with prbs flowing
    stream_case(0, part);
    wait_cycles(1500 + draw(TEST_STREAM, 500));
    filler_request = 1'b1;
    wait_filler_started();
    configure(scratch_threshold(), scratch_shift(), reset_at);
    wait_cycles(draw(TEST_STREAM, 40));
    @(negedge clk);
    schedule_axi_reset(cycle + 1, AXI_RESET_CYCLES);
    $display("s_axi_aresetn low from cycle %0d", axi_reset_from);
    read_after_axi_reset();
    axi_expect(ADDR_ID, RESET_ID, "ID after s_axi_aresetn");
    axi_expect(ADDR_CONFIG, RESET_CONFIG, "CONFIG after s_axi_aresetn");
    if (case_dtx_threshold != RESET_DTX_THRESHOLD || case_corr_shift != RESET_CORR_SHIFT) configure_case_and_settle();
    else wait_cycles(CONFIG_SETTLE);
    filler_request = 1'b0;
    wait_reports();

    // both resets together
    stream_case(part, 2 * part);
    wait_cycles(1500 + draw(TEST_STREAM, 500));
    filler_request = 1'b1;
    wait_filler_started();
    check_overdue_reports();
    wait_cycles(draw(TEST_STREAM, 100));
    @(negedge clk);
    schedule_core_reset(cycle + 1, RESET_CYCLES);
    schedule_axi_reset(cycle + 1, AXI_RESET_CYCLES);
    $display("rst_n and s_axi_aresetn low from cycle %0d", core_reset_from);
    read_after_axi_reset();
    wait_reset_done();
    check_counters("after both resets");
    configure_case_and_settle();
    filler_request = 1'b0;
    wait_reports();

    // each reset in each clk cycle of a transfer
    for (int write = 0; write < 2; write++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = 1; offset <= 12; offset++) begin
          interrupted_transfer(kind == 0, write == 1, offset, 32'h0000_1100 + 32'(16 * write + offset));
        end
      end
    end

    // detection after all of it
    configure_case_and_settle();
    stream_case(2 * part, case_prb_count);
    wait_reports();
    final_checks();
  endtask

  // two writes, the second offered while the first response waits
  task automatic overlapped_writes();
    int slot_index;
    bit first_address;
    bit first_data;
    bit second_address;
    bit second_data;
    int response_edge;
    int second_edge;
    int seen;
    bit done;
    slot_index = 0;
    first_address = 1'b0;
    first_data = 1'b0;
    second_address = 1'b0;
    second_data = 1'b0;
    response_edge = 0;
    second_edge = 0;
    seen = 0;
    done = 1'b0;
    while (!done) begin
      axi_slot();
      if (s_axi_bvalid && s_axi_bresp !== 2'b00) fail("bresp is not OKAY");
      if (response_edge == 0 && s_axi_bvalid) seen++;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_wstrb = 4'hF;
      if (!first_address || !first_data) begin
        s_axi_awvalid = !first_address;
        s_axi_awaddr = ADDR_DTX_THRESHOLD;
        s_axi_wvalid = !first_data;
        s_axi_wdata = 32'h0000_4444;
        if (s_axi_awvalid && s_axi_awready) first_address = 1'b1;
        if (s_axi_wvalid && s_axi_wready) first_data = 1'b1;
      end else if (slot_index >= 2) begin
        s_axi_awvalid = !second_address;
        s_axi_awaddr = ADDR_CORR_SHIFT;
        s_axi_wvalid = !second_data;
        s_axi_wdata = 32'h0000_0005;
        if (s_axi_awvalid && s_axi_awready) begin
          second_address = 1'b1;
          second_edge = cycle + 1;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          second_data = 1'b1;
          if (cycle + 1 > second_edge) second_edge = cycle + 1;
        end
      end
      s_axi_bready = response_edge == 0 ? seen > 6 : 1'b1;
      if (s_axi_bready && s_axi_bvalid) begin
        if (response_edge == 0) response_edge = cycle + 1;
        else done = 1'b1;
      end
      slot_index++;
      if (slot_index > 100) begin
        fail("two writes in a row did not complete");
        done = 1'b1;
      end
    end
    if (second_edge < response_edge)
      fail($sformatf("second write taken at edge %0d, before the first response at %0d", second_edge, response_edge));
  endtask

  // two reads, the second offered while the first response waits
  task automatic overlapped_reads();
    int slot_index;
    bit first_address;
    bit second_address;
    int response_edge;
    int second_edge;
    int seen;
    bit done;
    slot_index = 0;
    first_address = 1'b0;
    second_address = 1'b0;
    response_edge = 0;
    second_edge = 0;
    seen = 0;
    done = 1'b0;
    while (!done) begin
      axi_slot();
      if (s_axi_rvalid && s_axi_rresp !== 2'b00) fail("rresp is not OKAY");
      if (response_edge == 0 && s_axi_rvalid) seen++;
      s_axi_arvalid = 1'b0;
      if (!first_address) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = ADDR_DTX_THRESHOLD;
        if (s_axi_arready) first_address = 1'b1;
      end else if (slot_index >= 2 && !second_address) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = ADDR_CORR_SHIFT;
        if (s_axi_arready) begin
          second_address = 1'b1;
          second_edge = cycle + 1;
        end
      end
      s_axi_rready = response_edge == 0 ? seen > 6 : 1'b1;
      if (s_axi_rready && s_axi_rvalid) begin
        if (response_edge == 0) begin
          response_edge = cycle + 1;
          if (s_axi_rdata !== 32'h0000_4444) fail($sformatf("first of two reads gives %h", s_axi_rdata));
        end else begin
          done = 1'b1;
          if (s_axi_rdata !== 32'h0000_0005) fail($sformatf("second of two reads gives %h", s_axi_rdata));
        end
      end
      slot_index++;
      if (slot_index > 100) begin
        fail("two reads in a row did not complete");
        done = 1'b1;
      end
    end
    if (second_edge < response_edge)
      fail($sformatf("second read address taken at edge %0d, before the first response at %0d", second_edge, response_edge));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int effect_edge;
    int capture_edge;
    int write_effect;
    int read_capture;
    int coincided;
    logic [31:0] values [0:1];
    logic [11:0] unmapped [0:7];
    int reads;
    int previous;
    int descriptor_edge;
    watchdog_cycles = 60000;
    pass_percent = 50;
    start_run("mixed");

    // reset values
    axi_expect(ADDR_ID, RESET_ID, "ID");
    axi_expect(ADDR_CONFIG, RESET_CONFIG, "CONFIG");
    axi_expect(ADDR_CONTROL, RESET_CONTROL, "CONTROL");
    axi_expect(ADDR_DTX_THRESHOLD, RESET_DTX_THRESHOLD, "DTX_THRESHOLD");
    axi_expect(ADDR_CORR_SHIFT, RESET_CORR_SHIFT, "CORR_SHIFT");
    axi_expect(ADDR_STATUS, IDLE_STATUS, "STATUS");
    check_counters("after reset");
    axi_expect(12'h003, RESET_ID, "ID at a byte address");
    axi_expect(12'h00E, RESET_DTX_THRESHOLD, "DTX_THRESHOLD at a byte address");
    unmapped[0] = 12'h018;
    unmapped[1] = 12'h01C;
    unmapped[2] = 12'h034;
    unmapped[3] = 12'h040;
    unmapped[4] = 12'h08C;
    unmapped[5] = 12'h10C;
    unmapped[6] = 12'h808;
    unmapped[7] = 12'hFFC;
    foreach (unmapped[i]) axi_expect(unmapped[i], 32'h0, "unmapped address");

    // writes that must change nothing
    foreach (unmapped[i]) axi_write(unmapped[i], 32'hA5A5_0000 | 32'(i));
    axi_write(ADDR_ID, 32'hFFFF_FFFF);
    axi_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    axi_write(ADDR_STATUS, 32'h0000_0000);
    axi_write(ADDR_PRB_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_REPORT_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_DTX_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_FRAMING_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_OVERFLOW_COUNT, 32'hFFFF_FFFF);
    foreach (unmapped[i]) axi_expect(unmapped[i], 32'h0, "unmapped address after a write");
    axi_expect(ADDR_ID, RESET_ID, "ID after a write");
    axi_expect(ADDR_CONFIG, RESET_CONFIG, "CONFIG after a write");
    axi_expect(ADDR_CONTROL, RESET_CONTROL, "CONTROL after writes elsewhere");
    axi_expect(ADDR_DTX_THRESHOLD, RESET_DTX_THRESHOLD, "DTX_THRESHOLD after writes elsewhere");
    axi_expect(ADDR_CORR_SHIFT, RESET_CORR_SHIFT, "CORR_SHIFT after writes elsewhere");
    axi_expect(ADDR_STATUS, IDLE_STATUS, "STATUS after a write");
    check_counters("after writes");

    // field widths
    axi_write(ADDR_DTX_THRESHOLD, 32'hFFFF_FFFF);
    axi_expect(ADDR_DTX_THRESHOLD, 32'h0000_FFFF, "DTX_THRESHOLD all ones");
    axi_write(ADDR_CORR_SHIFT, 32'hFFFF_FFFF);
    axi_expect(ADDR_CORR_SHIFT, 32'h0000_000F, "CORR_SHIFT all ones");
    axi_write(ADDR_CORR_SHIFT, 32'hFFFF_FFF0);
    axi_expect(ADDR_CORR_SHIFT, 32'h0000_0000, "CORR_SHIFT zero");
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    axi_expect(ADDR_CONTROL, 32'h0000_0000, "CONTROL cleared");
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    axi_expect(ADDR_CONTROL, 32'h0000_0001, "CONTROL all ones");

    // byte strobes
    axi_write(ADDR_DTX_THRESHOLD, 32'h0000_0000);
    axi_write_timed(ADDR_DTX_THRESHOLD, 32'h1234_ABCD, 4'b0001, 0, 0, 0, effect_edge);
    axi_expect(ADDR_DTX_THRESHOLD, 32'h0000_00CD, "DTX_THRESHOLD after strobe 0001");
    axi_write_timed(ADDR_DTX_THRESHOLD, 32'h0000_5600, 4'b0010, 0, 0, 0, effect_edge);
    axi_expect(ADDR_DTX_THRESHOLD, 32'h0000_56CD, "DTX_THRESHOLD after strobe 0010");
    axi_write_timed(ADDR_DTX_THRESHOLD, 32'hFFFF_0000, 4'b1100, 0, 0, 0, effect_edge);
    axi_expect(ADDR_DTX_THRESHOLD, 32'h0000_56CD, "DTX_THRESHOLD after strobe 1100");
    axi_write_timed(ADDR_DTX_THRESHOLD, 32'hFFFF_FFFF, 4'b0000, 0, 0, 0, effect_edge);
    axi_expect(ADDR_DTX_THRESHOLD, 32'h0000_56CD, "DTX_THRESHOLD after strobe 0000");
    axi_write_timed(ADDR_CORR_SHIFT, 32'h0000_0009, 4'b1110, 0, 0, 0, effect_edge);
    axi_expect(ADDR_CORR_SHIFT, 32'h0000_0000, "CORR_SHIFT after strobe 1110");
    axi_write_timed(ADDR_CORR_SHIFT, 32'h0000_0009, 4'b0001, 0, 0, 0, effect_edge);
    axi_expect(ADDR_CORR_SHIFT, 32'h0000_0009, "CORR_SHIFT after strobe 0001");
    axi_write_timed(ADDR_CONTROL, 32'h0000_0000, 4'b1110, 0, 0, 0, effect_edge);
    axi_expect(ADDR_CONTROL, 32'h0000_0001, "CONTROL after strobe 1110");

    // address and data in either order
    axi_write_timed(ADDR_DTX_THRESHOLD, 32'h0000_1111, 4'hF, 0, 3, 0, effect_edge);
    axi_expect(ADDR_DTX_THRESHOLD, 32'h0000_1111, "DTX_THRESHOLD, address first");
    axi_write_timed(ADDR_DTX_THRESHOLD, 32'h0000_2222, 4'hF, 3, 0, 0, effect_edge);
    axi_expect(ADDR_DTX_THRESHOLD, 32'h0000_2222, "DTX_THRESHOLD, data first");
    axi_write_timed(ADDR_DTX_THRESHOLD, 32'h0000_3333, 4'hF, 1, 0, 4, effect_edge);
    axi_expect(ADDR_DTX_THRESHOLD, 32'h0000_3333, "DTX_THRESHOLD, data first by one cycle");
    axi_write_timed(ADDR_CORR_SHIFT, 32'h0000_0004, 4'hF, 0, 1, 0, effect_edge);
    axi_expect(ADDR_CORR_SHIFT, 32'h0000_0004, "CORR_SHIFT, address first by one cycle");

    // a second write or read waits for the pending response
    overlapped_writes();
    axi_expect(ADDR_DTX_THRESHOLD, 32'h0000_4444, "DTX_THRESHOLD, first of two writes");
    axi_expect(ADDR_CORR_SHIFT, 32'h0000_0005, "CORR_SHIFT, second of two writes");
    overlapped_reads();

    // read and write of one address at one edge
    coincided = 0;
    for (int offset = 0; offset < 6; offset++) begin
      values[0] = 32'h0000_7000 + 32'(offset);
      values[1] = 32'h0000_8000 + 32'(offset);
      axi_write(ADDR_DTX_THRESHOLD, values[0]);
      fork
        axi_write_timed(ADDR_DTX_THRESHOLD, values[1], 4'hF, 0, 0, 0, write_effect);
        axi_read_timed(ADDR_DTX_THRESHOLD, offset, 0, data, read_capture);
      join
      if (read_capture == write_effect) coincided++;
      if (read_capture <= write_effect && data !== values[0])
        fail($sformatf("read at edge %0d, write at %0d: %h, expected the old value %h", read_capture, write_effect, data, values[0]));
      if (read_capture > write_effect && data !== values[1])
        fail($sformatf("read at edge %0d, write at %0d: %h, expected the new value %h", read_capture, write_effect, data, values[1]));
    end
    if (coincided == 0) fail("no read met a write at one edge");

    // a counter read while it counts
    stray_left = 900;
    source_mode = SOURCE_STRAY;
    wait_cycles(20);
    previous = 0;
    for (reads = 0; reads < 24; reads++) begin
      axi_read_timed(ADDR_FRAMING_COUNT, 0, 0, data, capture_edge);
      if (int'(data) < previous) fail($sformatf("FRAMING_COUNT went back from %0d to %0d", previous, data));
      if (int'(data) > framing_history[(capture_edge - 1) % 4096])
        fail($sformatf("FRAMING_COUNT reads %0d at edge %0d, ahead of the %0d words taken by the edge before",
                       data, capture_edge, framing_history[(capture_edge - 1) % 4096]));
      if (int'(data) < framing_history[(capture_edge - 9) % 4096])
        fail($sformatf("FRAMING_COUNT reads %0d at edge %0d, behind the %0d words taken eight cycles before",
                       data, capture_edge, framing_history[(capture_edge - 9) % 4096]));
      previous = int'(data);
      wait_cycles(draw(TEST_STREAM, 7));
    end
    while (stray_left > 0) @(negedge clk);
    source_mode = SOURCE_IDLE;
    wait_cycles(20);
    axi_expect(ADDR_FRAMING_COUNT, epoch_framing, "FRAMING_COUNT after stray words");

    // configuration applies 16 cycles after the write
    configure(scratch_threshold(), scratch_shift(), effect_edge);
    wait_cycles(40);
    case_release = 1 << 30;
    stream_case(0, 4);
    configure(case_dtx_threshold, case_corr_shift, effect_edge);
    case_release = effect_edge + CONFIG_SETTLE - 1;
    while (!prb_opened[0]) @(negedge clk);
    descriptor_edge = prb_open_edge[0];
    if (descriptor_edge < effect_edge + CONFIG_SETTLE) fail("first descriptor taken too early");
    $display("configuration written at edge %0d, descriptor taken at edge %0d", effect_edge, descriptor_edge);
    wait_source_done();

    // CONTROL.enable with a prb open
    stream_case(4, 6);
    while (!prb_opened[4]) @(negedge clk);
    wait_cycles(20);
    axi_write_timed(ADDR_CONTROL, 32'h0, 4'hF, 0, 0, 0, effect_edge);
    if (!track_open_is(4)) fail("the prb closed before CONTROL.enable was cleared");
    enable_off_edge = effect_edge;
    axi_read(ADDR_STATUS, data);
    if (!data[8] || data[9] || data[31:10] != 0)
      fail($sformatf("STATUS reads %h with one prb open", data));
    wait_cycles(600);
    if (prb_opened[5]) fail("a prb was opened with CONTROL.enable 0");
    if (!prb_opened[4] || track_open) fail("the open prb was not finished after CONTROL.enable was cleared");
    axi_read(ADDR_STATUS, data);
    if (data[9:8] != 2'b00) fail($sformatf("STATUS reads %h with no prb open", data));
    axi_write(ADDR_CONTROL, 32'h1);
    enable_off_edge = -1;
    wait_source_done();

    // padding after an early re_sop
    stream_case(6, 8);
    filler_cut = 40;
    filler_single = 1'b1;
    filler_request = 1'b1;
    while (fillers_started == 0 || filler_request || filler_active) @(negedge clk);
    wait_cycles(4);
    axi_read(ADDR_STATUS, data);
    if (!data[9]) fail($sformatf("STATUS reads %h while a truncated prb is padded", data));
    wait_source_done();

    // the rest of the case
    stream_case(8, case_prb_count);
    wait_reports();
    final_checks();
  endtask

  // start

  initial begin
    int seed;
    foreach (engine_last_sequence[e]) engine_last_sequence[e] = -1;
    foreach (engine_reports[e]) engine_reports[e] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    saturate = $test$plusargs("saturate");
    random_state[PASS_STREAM] = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    random_state[SOURCE_STREAM] = 64'hC2B2_AE3D_27D4_EB4F ^ 64'(seed);
    random_state[SINK_STREAM] = 64'h1656_67B1_9E37_79F9 ^ 64'(seed);
    random_state[TEST_STREAM] = 64'h85EB_CA77_C2B2_AE63 ^ 64'(seed);
    $display("test %s, seed %0d, clk period %f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "formats", "doppler", "scale", "dtx": test_case(test_name);
      "framing": test_framing();
      "engines": test_engines();
      "backpressure": test_backpressure();
      "gaps": test_gaps();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    conclude();
  end

endmodule
