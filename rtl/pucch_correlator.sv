module pucch_correlator
  import pucch_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         grid_ready,
  input  logic         grid_error,
  input  logic [3:0]   grid_start,
  input  logic [3:0]   grid_count,
  input  logic [23:0]  grid_phase,
  input  logic [3:0]   grid_shift,
  output logic         grid_read,
  output logic [7:0]   grid_address,
  input  logic [127:0] grid_data,
  input  logic         corr_free,
  output logic         corr_write,
  output logic [5:0]   corr_address,
  output logic [239:0] drain_word,
  output logic         corr_done,
  output logic         corr_overflow
);

  // symbol sequence
  logic       start;
  logic       busy;
  logic       active;
  logic [3:0] symbol;
  logic [3:0] step;
  logic       last_symbol;
  logic [5:0] write_pointer;

  assign start = !busy && !corr_done && grid_ready && corr_free;
  assign last_symbol = symbol == grid_count - 4'd1;
  assign grid_read = active && !(step[3] && step[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      symbol <= '0;
      step <= '0;
    end else if (start) begin
      active <= !grid_error;
      symbol <= '0;
      step <= '0;
    end else if (active) begin
      step <= step + 4'd1;
      if (step == 4'd15) begin
        symbol <= symbol + 4'd1;
        active <= !last_symbol;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      grid_address <= 8'(grid_start * 8'd12);
    else if (grid_read)
      grid_address <= grid_address + 8'd1;
  end

  // control pipeline, stage n goes with the n-th datapath register
  logic [4:1]      valid;
  logic [4:1][3:0] stage_step;
  logic [4:1]      stage_last;
  logic [1:0]      code;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[3:1], active};
  end

  always_ff @(posedge clk) begin
    stage_step <= {stage_step[3:1], step};
    stage_last <= {stage_last[3:1], last_symbol};
    code <= grid_phase[2 * stage_step[1] +: 2];
  end

  logic       accumulate;
  logic       drain;
  logic [1:0] drain_antenna;

  assign accumulate = valid[4] && !(stage_step[4][3] && stage_step[4][2]);
  assign drain = valid[4] && stage_step[4][3] && stage_step[4][2];
  assign drain_antenna = stage_step[4][1:0];

  // grid word register
  logic         grid_clk;
  logic [127:0] grid_word;

  clock_gate u_grid_gate (
    .clk      (clk),
    .enable   (valid[1] && !(stage_step[1][3] && stage_step[1][2])),
    .scan_en  (scan_en),
    .gated_clk(grid_clk)
  );

  always_ff @(posedge grid_clk)
    grid_word <= grid_data;

  // base-sequence removal, z = (+-x, +-y) with x and y the parts that the
  // phase code picks, and K x, K y for the basis values (K = 111)
  logic               z_clk;
  logic               negate_i;
  logic               negate_q;
  logic signed [15:0] part_x [4];
  logic signed [15:0] part_y [4];
  logic signed [23:0] kx [4];
  logic signed [23:0] ky [4];

  clock_gate u_z_gate (
    .clk      (clk),
    .enable   (valid[2] && !(stage_step[2][3] && stage_step[2][2])),
    .scan_en  (scan_en),
    .gated_clk(z_clk)
  );

  always_ff @(posedge z_clk) begin
    negate_i <= !code[1];
    negate_q <= code[1] == code[0];
  end

  for (genvar a = 0; a < 4; a++) begin : g_remove
    logic signed [15:0] p;
    logic signed [15:0] q;
    logic signed [15:0] x;
    logic signed [15:0] y;

    assign p = signed'(grid_word[32 * a + 16 +: 16]);
    assign q = signed'(grid_word[32 * a +: 16]);
    assign x = code[0] ? q : p;
    assign y = code[0] ? p : q;

    always_ff @(posedge z_clk) begin
      part_x[a] <= x;
      part_y[a] <= y;
      kx[a] <= (24'(x) <<< 7) - (24'(x) <<< 4) - 24'(x);
      ky[a] <= (24'(y) <<< 7) - (24'(y) <<< 4) - 24'(y);
    end
  end

  // basis values B0 = z, B1 for zW and B2 for zW^2, negations as ones'
  // complement plus carry
  logic               basis_clk;
  logic signed [16:0] basis [4][6];

  clock_gate u_basis_gate (
    .clk      (clk),
    .enable   (valid[3] && !(stage_step[3][3] && stage_step[3][2])),
    .scan_en  (scan_en),
    .gated_clk(basis_clk)
  );

  function automatic logic [16:0] basis_value(logic [23:0] a, logic negate_a, logic [23:0] b, logic negate_b);
    logic [23:0] total;
    total = (a ^ {24{negate_a}}) + (b ^ {24{negate_b}}) + 24'd64 + 24'(negate_a) + 24'(negate_b);
    return 17'(total >> 7);
  endfunction

  for (genvar a = 0; a < 4; a++) begin : g_basis
    logic [23:0] x64;
    logic [23:0] y64;

    assign x64 = 24'(part_x[a]) << 6;
    assign y64 = 24'(part_y[a]) << 6;

    always_ff @(posedge basis_clk) begin
      basis[a][0] <= (17'(part_x[a]) ^ {17{negate_i}}) + 17'(negate_i);
      basis[a][1] <= (17'(part_y[a]) ^ {17{negate_q}}) + 17'(negate_q);
      basis[a][2] <= basis_value(kx[a], negate_i, y64, negate_q);
      basis[a][3] <= basis_value(ky[a], negate_q, x64, !negate_i);
      basis[a][4] <= basis_value(x64, negate_i, ky[a], negate_q);
      basis[a][5] <= basis_value(y64, negate_q, kx[a], !negate_i);
    end
  end

  // the sum over n is regrouped by t = mn mod 12. the rounded basis value of
  // a term depends only on t mod 3 and the rest is exact quarter turns, so for
  // each antenna and m mod 3 the accumulators keep the sum and difference of
  // the terms with n mod 4 in {0, 2} and in {1, 3}. one butterfly in the drain
  // gives the twelve shifts, every term added once as in the plain sum

  // accumulators by antenna, m mod 3 and part
  logic signed [19:0] even_sum [4][3][2];
  logic signed [19:0] even_difference [4][3][2];
  logic signed [19:0] odd_sum [4][3][2];
  logic signed [19:0] odd_difference [4][3][2];

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic even_clk;
    logic odd_clk;
    logic odd_gate;

    // the term selects come from registers of their own, one for this
    // antenna's clock gates and a set for each of its groups below: a
    // single set drove the selects of every accumulator through trees
    // that spanned the correlator. keep holds the copies apart in
    // synthesis, which would merge them
    (* keep *)
    always_ff @(posedge clk)
      odd_gate <= stage_step[3][0];

    clock_gate u_even_gate (
      .clk      (clk),
      .enable   (accumulate && !odd_gate),
      .scan_en  (scan_en),
      .gated_clk(even_clk)
    );

    clock_gate u_odd_gate (
      .clk      (clk),
      .enable   (accumulate && odd_gate),
      .scan_en  (scan_en),
      .gated_clk(odd_clk)
    );

    for (genvar m3 = 0; m3 < 3; m3++) begin : g_group
      logic [1:0][16:0] term;
      logic [1:0]       negate;
      logic             first_term;
      logic             odd_term;
      logic             minus_term;

      (* keep *)
      always_ff @(posedge clk) begin
        first_term <= stage_step[3] < 4'd2;
        odd_term <= stage_step[3][0];
        minus_term <= stage_step[3][1];
      end

      // B0, B1 turned once or B2 turned twice, by t mod 3
      if (m3 == 0) begin : g_plain
        assign term[0] = basis[a][0];
        assign term[1] = basis[a][1];
        assign negate = 2'b00;
      end else begin : g_turned
        logic [2:0] rotation;

        (* keep *)
        always_ff @(posedge clk)
          rotation <= 3'(1) << ((m3 * (32'(stage_step[3]) % 3)) % 3);

        assign term[0] = ({17{rotation[0]}} & basis[a][0]) | ({17{rotation[1]}} & basis[a][3])
                       | ({17{rotation[2]}} & basis[a][4]);
        assign term[1] = ({17{rotation[0]}} & basis[a][1]) | ({17{rotation[1]}} & basis[a][2])
                       | ({17{rotation[2]}} & basis[a][5]);
        assign negate = {rotation[1] || rotation[2], rotation[2]};
      end

      for (genvar part = 0; part < 2; part++) begin : g_part
        logic               negate_difference;
        logic signed [19:0] sum;
        logic signed [19:0] difference;
        logic signed [19:0] sum_value;
        logic signed [19:0] difference_value;
        logic signed [19:0] even_sum_value;
        logic signed [19:0] even_difference_value;
        logic signed [19:0] odd_sum_value;
        logic signed [19:0] odd_difference_value;

        assign negate_difference = negate[part] ^ minus_term;
        assign sum = first_term ? 20'sd0 : (odd_term ? odd_sum_value : even_sum_value);
        assign difference = first_term ? 20'sd0 : (odd_term ? odd_difference_value : even_difference_value);
        assign sum_value = sum + (20'(signed'(term[part])) ^ {20{negate[part]}}) + 20'(negate[part]);
        assign difference_value = difference + (20'(signed'(term[part])) ^ {20{negate_difference}})
                                + 20'(negate_difference);

        always_ff @(posedge even_clk) begin
          even_sum_value <= sum_value;
          even_difference_value <= difference_value;
        end

        always_ff @(posedge odd_clk) begin
          odd_sum_value <= sum_value;
          odd_difference_value <= difference_value;
        end

        assign even_sum[a][m3][part] = even_sum_value;
        assign even_difference[a][m3][part] = even_difference_value;
        assign odd_sum[a][m3][part] = odd_sum_value;
        assign odd_difference[a][m3][part] = odd_difference_value;
      end
    end
  end

  // drain, one antenna a cycle, last butterfly then scaling
  logic signed [20:0] transformed [12][2];
  logic               transform_clk;
  logic               scaling;
  logic               scaling_last;

  for (genvar m3 = 0; m3 < 3; m3++) begin : g_butterfly
    localparam int M0 = (4 * m3) % 12;
    localparam int M1 = (4 * m3 + 9) % 12;
    localparam int M2 = (4 * m3 + 18) % 12;
    localparam int M3 = (4 * m3 + 27) % 12;
    logic signed [20:0] sum_i;
    logic signed [20:0] sum_q;
    logic signed [20:0] odd_i;
    logic signed [20:0] odd_q;
    logic signed [20:0] difference_i;
    logic signed [20:0] difference_q;
    logic signed [20:0] odd_difference_i;
    logic signed [20:0] odd_difference_q;
    logic [1:0]         antenna;

    // each group's copy of drain_antenna, held apart in synthesis as the
    // term selects are: the shared register also drove every
    // accumulator's term select, and its tree limited the drain
    (* keep *)
    always_ff @(posedge clk)
      antenna <= stage_step[3][1:0];

    assign sum_i = 21'(even_sum[antenna][m3][0]);
    assign sum_q = 21'(even_sum[antenna][m3][1]);
    assign odd_i = 21'(odd_sum[antenna][m3][0]);
    assign odd_q = 21'(odd_sum[antenna][m3][1]);
    assign difference_i = 21'(even_difference[antenna][m3][0]);
    assign difference_q = 21'(even_difference[antenna][m3][1]);
    assign odd_difference_i = 21'(odd_difference[antenna][m3][0]);
    assign odd_difference_q = 21'(odd_difference[antenna][m3][1]);

    always_ff @(posedge transform_clk) begin
      transformed[M0][0] <= sum_i + odd_i;
      transformed[M0][1] <= sum_q + odd_q;
      transformed[M2][0] <= sum_i - odd_i;
      transformed[M2][1] <= sum_q - odd_q;
      transformed[M1][0] <= difference_i - odd_difference_q;
      transformed[M1][1] <= difference_q + odd_difference_i;
      transformed[M3][0] <= difference_i + odd_difference_q;
      transformed[M3][1] <= difference_q - odd_difference_i;
    end
  end

  clock_gate u_transform_gate (
    .clk      (clk),
    .enable   (drain),
    .scan_en  (scan_en),
    .gated_clk(transform_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      scaling <= 1'b0;
      scaling_last <= 1'b0;
    end else begin
      scaling <= drain;
      scaling_last <= drain && drain_antenna == 2'd3 && stage_last[4];
    end
  end

  logic signed [20:0] scaled [24];
  logic [23:0]        scaled_overflow;
  logic [9:0]         drain_select [24];
  logic               drain_clk;

  // v = A >> h needs more than 10 bits when a bit of A from 9 + h to 19
  // differs from its sign. the flag is taken from A so that the shifter keeps
  // only the stored bits
  logic [10:0] overflow_mask;

  assign overflow_mask = 11'h7ff << grid_shift;

  for (genvar m = 0; m < 12; m++) begin : g_drain
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int V = 2 * m + part;

      assign scaled[V] = transformed[m][part] >>> grid_shift;
      assign scaled_overflow[V] = ((transformed[m][part][19:9] ^ {11{transformed[m][part][20]}}) & overflow_mask) != '0;
      assign drain_select[V] = scaled[V][9:0];
    end
  end

  clock_gate u_drain_gate (
    .clk      (clk),
    .enable   (scaling),
    .scan_en  (scan_en),
    .gated_clk(drain_clk)
  );

  // shift m in bits 20m+19:20m, I in the upper half
  always_ff @(posedge drain_clk) begin
    for (int m = 0; m < 12; m++)
      drain_word[20 * m +: 20] <= {drain_select[2 * m], drain_select[2 * m + 1]};
  end

  always_ff @(posedge clk) begin
    if (reset)
      busy <= 1'b0;
    else if (start && !grid_error)
      busy <= 1'b1;
    else if (scaling_last)
      busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start)
      write_pointer <= {grid_start, 2'd0};
    else if (scaling)
      write_pointer <= write_pointer + 6'd1;
    if (scaling)
      corr_address <= write_pointer;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corr_write <= 1'b0;
      corr_done <= 1'b0;
      corr_overflow <= 1'b0;
    end else begin
      corr_write <= scaling;
      corr_done <= (start && grid_error) || scaling_last;
      if (start)
        corr_overflow <= 1'b0;
      else if (scaling && scaled_overflow != '0)
        corr_overflow <= 1'b1;
    end
  end

endmodule
