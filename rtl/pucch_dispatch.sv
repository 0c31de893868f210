module pucch_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic [127:0] re_data,
  input  logic         re_sop,
  input  logic         re_valid,
  output logic         re_ready,
  input  logic         enable,
  input  logic [7:0]   credit_return,
  output logic         out_valid,
  output logic         out_sop,
  output logic [127:0] out_data,
  output logic [2:0]   out_engine,
  output logic [7:0]   credits,
  output logic         prb_open,
  output logic         padding,
  output logic         prb_event,
  output logic         framing_event
);

  localparam int PRB_WORDS = 169;
  localparam int SYMBOLS = 14;

  logic         port_take;
  logic         port_valid;
  logic         port_sop;
  logic [127:0] port_data;
  logic [7:0]   credit_return_q;
  logic         enable_q;

  logic [127:0] in_data;
  logic         in_sop;
  logic         in_forward;
  logic         pending;
  logic [7:0]   word_count;
  logic         word_step;
  logic [2:0]   engine;
  logic [3:0]   startup_count;
  logic         started;

  logic         last_word;
  logic [2:0]   select;
  logic [7:0]   credits_kept;
  logic [7:0]   credits_granted;
  logic         dispatch_pending;

  // port register
  // the RE inputs are registered before any decision, and the returned
  // credits and enable with them, so the state below runs one cycle behind
  // the port and re_ready is worked out from the state's next value
  assign port_take = re_valid & re_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= port_take;
  end

  always_ff @(posedge clk) begin
    if (re_ready) begin
      port_sop <= re_sop;
      port_data <= re_data;
    end
  end

  always_ff @(posedge clk) begin
    credit_return_q <= credit_return;
    enable_q <= enable;
  end

  // engine select
  always_comb begin
    select = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (credits[e])
        select = 3'(e);
    end
  end

  assign credits_kept = credits | credit_return_q;
  assign credits_granted = (credits & ~(8'd1 << select)) | credit_return_q;
  assign last_word = word_step ? word_count == 8'(PRB_WORDS - 2) : word_count == 8'(PRB_WORDS - 1);
  assign dispatch_pending = pending & (!padding | last_word) & (|credits) & enable_q;
  assign started = startup_count[3];

  // next state
  // a word is taken only while neither padding nor holding a descriptor
  logic [7:0] credits_next;
  logic       prb_open_next;
  logic       padding_next;
  logic       pending_next;
  logic       restart;
  logic       word_step_next;
  logic [7:0] word_count_next;

  always_comb begin
    if (!port_valid) begin
      credits_next = dispatch_pending ? credits_granted : credits_kept;
      prb_open_next = dispatch_pending | (prb_open & !(padding & last_word));
      padding_next = padding & !last_word;
      pending_next = pending & !dispatch_pending;
      restart = dispatch_pending;
      word_step_next = padding | dispatch_pending;
    end else if (port_sop) begin
      credits_next = prb_open ? credits_kept : credits_granted;
      prb_open_next = 1'b1;
      padding_next = prb_open;
      pending_next = prb_open;
      restart = !prb_open;
      word_step_next = !prb_open;
    end else begin
      credits_next = credits_kept;
      prb_open_next = prb_open & !last_word;
      padding_next = padding;
      pending_next = pending;
      restart = 1'b0;
      word_step_next = prb_open;
    end
  end

  // word count, one edge late: the PRB holds word_count + word_step words
  assign word_count_next = restart ? 8'd0 : word_count + 8'(word_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 8'hff;
      prb_open <= 1'b0;
      padding <= 1'b0;
      pending <= 1'b0;
      in_forward <= 1'b0;
      startup_count <= 4'd0;
      prb_event <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      credits <= credits_next;
      prb_open <= prb_open_next;
      padding <= padding_next;
      pending <= pending_next;
      if (!started)
        startup_count <= startup_count + 4'd1;
      if (!port_valid) begin
        in_forward <= dispatch_pending;
        prb_event <= dispatch_pending;
        framing_event <= 1'b0;
      end else if (port_sop) begin
        in_forward <= !prb_open;
        prb_event <= !prb_open;
        framing_event <= prb_open;
      end else begin
        in_forward <= prb_open;
        prb_event <= 1'b0;
        framing_event <= !prb_open;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_count <= word_count_next;
    word_step <= word_step_next;
    if (restart)
      engine <= select;
  end

  // re_ready, from the state after this edge
  // these repeat the decisions above one edge ahead, with the credits and
  // enable that the registers take at this edge, so the port sees the same
  // re_ready as if it fed the state directly
  logic last_word_none;
  logic dispatch_none;
  logic credit_held;
  logic open_none;
  logic padding_none;
  logic pending_none;
  logic ready_none;
  logic ready_sop;
  logic ready_word;

  assign last_word_none = word_step_next ? word_count_next == 8'(PRB_WORDS - 2) : word_count_next == 8'(PRB_WORDS - 1);
  assign dispatch_none = pending_next & (!padding_next | last_word_none) & (|credits_next) & enable;
  assign credit_held = |(credits_next | credit_return);
  assign open_none = dispatch_none | (prb_open_next & !(padding_next & last_word_none));
  assign padding_none = padding_next & !last_word_none;
  assign pending_none = pending_next & !dispatch_none;

  // the startup count follows the reset and not the port, so it is not
  // taken one edge ahead
  assign ready_none = started & (open_none ? !padding_none : (!pending_none & credit_held & enable));
  assign ready_sop = !prb_open_next;
  assign ready_word = (prb_open_next & !last_word_none) | (credit_held & enable);

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      re_ready <= 1'b0;
    else if (!port_take)
      re_ready <= ready_none;
    else if (re_sop)
      re_ready <= ready_sop;
    else
      re_ready <= ready_word;
  end

  // word register
  always_ff @(posedge clk) begin
    if (port_valid) begin
      in_data <= port_data;
      in_sop <= port_sop;
    end
  end

  // descriptor check
  logic [3:0] start;
  logic [3:0] count;
  logic [3:0] m0;
  logic [2:0] occ;
  logic       format1;
  logic [4:0] end_symbol;
  logic       offset_error;
  logic       descriptor_error;

  assign start = in_data[19:16];
  assign count = in_data[23:20];
  assign m0 = in_data[27:24];
  assign occ = in_data[30:28];
  assign format1 = in_data[32];
  assign end_symbol = 5'(start) + 5'(count);

  always_comb begin
    offset_error = 1'b0;
    for (int l = 0; l < SYMBOLS; l++) begin
      if (5'(l) >= 5'(start) && 5'(l) < end_symbol && in_data[64 + 4*l +: 4] > 4'd11)
        offset_error = 1'b1;
    end
  end

  assign descriptor_error = count == 4'd0
                          || end_symbol > 5'(SYMBOLS)
                          || (!format1 && count > 4'd2)
                          || (format1 && count < 4'd4)
                          || m0 > 4'd11
                          || offset_error
                          || (format1 && occ >= count[3:1]);

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= padding | in_forward;
  end

  always_ff @(posedge clk) begin
    if (padding) begin
      out_sop <= last_word;
      out_data <= '0;
      out_engine <= engine;
    end else if (in_forward) begin
      out_sop <= in_sop;
      out_data <= {in_sop ? descriptor_error : in_data[127], in_data[126:0]};
      out_engine <= engine;
    end
  end

  // checks start once a reset has been seen, since from a random start
  // the state reaches them before the pipelined reset does
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  word_only_when_idle : assert property (@(posedge clk) disable iff (!rst_n || !checking) !port_valid || (!padding && !pending));

endmodule
