module pucch_metric_lane
  import pucch_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [239:0]         corr_word,
  input  logic [3:0]           load_slot,
  input  logic                 load_enable,
  input  logic [1:0]           load_symbol,
  input  logic                 load_zero,
  input  logic                 staging_copy,
  input  logic [3:0][6:0]      phase,
  input  logic                 sum_format0,
  input  logic                 energy_format0,
  input  logic                 first_block,
  input  logic                 ram_read,
  input  logic [6:0]           ram_read_address,
  input  logic                 ram_write,
  input  logic [6:0]           ram_write_address,
  output logic [3:0][15:0]     entry
);

  // slot select into the staging register being loaded
  logic [19:0] slot_value;
  logic [19:0] load_value;

  assign slot_value = corr_word[20 * load_slot +: 20];
  assign load_value = load_zero ? 20'd0 : slot_value;

  logic [3:0][19:0] loading;
  logic [3:0][19:0] staged;
  logic             staged_clk;

  for (genvar j = 0; j < 4; j++) begin : g_loading
    logic        loading_clk;
    logic [19:0] value;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (load_enable && load_symbol == 2'(j)),
      .scan_en  (scan_en),
      .gated_clk(loading_clk)
    );

    always_ff @(posedge loading_clk)
      value <= load_value;

    assign loading[j] = value;
  end

  clock_gate u_staged_gate (
    .clk      (clk),
    .enable   (staging_copy),
    .scan_en  (scan_en),
    .gated_clk(staged_clk)
  );

  logic [3:0][10:0] staged_sum;

  always_ff @(posedge staged_clk)
    staged <= loading;

  for (genvar j = 0; j < 4; j++) begin : g_staged_sum
    always_ff @(posedge staged_clk)
      staged_sum[j] <= 11'(signed'(loading[j][19:10])) + 11'(signed'(loading[j][9:0]));
  end

  // phasor magnitudes A = T(r) and B = T(32 - r), taken by the products as
  // radix-4 Booth digits {negative, two, one} of A, A - B and A + B
  function automatic logic [14:0] booth_digits(logic signed [9:0] value);
    logic [10:0] bits;
    logic [14:0] digits;
    bits = {value, 1'b0};
    for (int i = 0; i < 5; i++) begin
      digits[3 * i] = bits[2 * i + 1] ^ bits[2 * i];
      digits[3 * i + 1] = (bits[2 * i + 2] && !bits[2 * i + 1] && !bits[2 * i])
                       || (!bits[2 * i + 2] && bits[2 * i + 1] && bits[2 * i]);
      digits[3 * i + 2] = bits[2 * i + 2];
    end
    return digits;
  endfunction

  logic [3:0][14:0] booth_cos;
  logic [3:0][14:0] booth_difference;
  logic [3:0][14:0] booth_sum;
  // cosine + sine is at most 254, so bits 9 and 8 of the sum are 0: digit
  // 12 equals digit 11, and digits 13 and 14 are 0. Only digits 11 to 0 are
  // registered.
  logic [3:0][11:0] booth_sum_low;
  logic [3:0][1:0]  quadrant_2;
  logic [3:0][1:0]  quadrant;

  for (genvar j = 0; j < 4; j++) begin : g_phasor
    logic [6:0] cosine;
    logic [6:0] sine;

    assign cosine = phasor(6'(phase[j][4:0]));
    assign sine = phasor(6'd32 - 6'(phase[j][4:0]));

    always_ff @(posedge clk) begin
      booth_cos[j] <= booth_digits(10'(cosine));
      booth_difference[j] <= booth_digits(10'(cosine) - 10'(sine));
      booth_sum_low[j] <= 12'(booth_digits(10'(cosine) + 10'(sine)));
      quadrant_2[j] <= phase[j][6:5];
      quadrant[j] <= quadrant_2[j];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_booth_sum
    assign booth_sum[j] = {2'b00, booth_sum_low[j][11], booth_sum_low[j]};
  end

  // rotation by three products, as U = cI A + cQ B = A (cI + cQ) - cQ (A - B)
  // and V = cQ A - cI B = A (cI + cQ) - cI (A + B)
  function automatic logic [17:0] booth_product(logic signed [10:0] value, logic [14:0] digits);
    logic [17:0] total;
    logic [17:0] row;
    total = '0;
    for (int i = 0; i < 5; i++) begin
      row = digits[3 * i] ? 18'(value) : (digits[3 * i + 1] ? 18'(value) <<< 1 : 18'd0);
      row = row ^ {18{digits[3 * i + 2]}};
      total = total + (row << (2 * i)) + (18'(digits[3 * i + 2]) << (2 * i));
    end
    return total;
  endfunction

  logic signed [17:0] common [4];
  logic signed [17:0] turn_q [4];
  logic signed [17:0] turn_i [4];

  for (genvar j = 0; j < 4; j++) begin : g_product
    always_ff @(posedge clk) begin
      common[j] <= booth_product(signed'(staged_sum[j]), booth_cos[j]);
      turn_q[j] <= booth_product(11'(signed'(staged[j][9:0])), booth_difference[j]);
      turn_i[j] <= booth_product(11'(signed'(staged[j][19:10])), booth_sum[j]);
    end
  end

  // quadrant turn and rounding, r = (+-(common - turn) + 64) >> 7 with U and V
  // of quadrant 0 turned by d quarter turns
  logic signed [10:0] rotated_i [4];
  logic signed [10:0] rotated_q [4];

  for (genvar j = 0; j < 4; j++) begin : g_round
    logic        negate_i;
    logic        negate_q;
    logic [18:0] turn_for_i;
    logic [18:0] turn_for_q;
    logic [18:0] total_i;
    logic [18:0] total_q;

    assign negate_i = quadrant[j][1];
    assign negate_q = quadrant[j][1] ^ quadrant[j][0];
    assign turn_for_i = 19'(quadrant[j][0] ? turn_i[j] : turn_q[j]);
    assign turn_for_q = 19'(quadrant[j][0] ? turn_q[j] : turn_i[j]);

    // +-(a - b) = (a ^ n) + (b ^ ~n) + 1 in two's complement
    assign total_i = (19'(common[j]) ^ {19{negate_i}}) + (turn_for_i ^ {19{!negate_i}}) + 19'd65;
    assign total_q = (19'(common[j]) ^ {19{negate_q}}) + (turn_for_q ^ {19{!negate_q}}) + 19'd65;

    always_ff @(posedge clk) begin
      rotated_i[j] <= 11'(total_i >> 7);
      rotated_q[j] <= 11'(total_q >> 7);
    end
  end

  // window sums, where the one or two symbols of format 0 both go to D
  logic signed [11:0] dmrs_i;
  logic signed [11:0] dmrs_q;
  logic signed [11:0] data_i;
  logic signed [11:0] data_q;

  always_ff @(posedge clk) begin
    dmrs_i <= 12'(rotated_i[0]) + 12'(sum_format0 ? rotated_i[1] : rotated_i[2]);
    dmrs_q <= 12'(rotated_q[0]) + 12'(sum_format0 ? rotated_q[1] : rotated_q[2]);
    data_i <= sum_format0 ? 12'sd0 : 12'(rotated_i[1]) + 12'(rotated_i[3]);
    data_q <= sum_format0 ? 12'sd0 : 12'(rotated_q[1]) + 12'(rotated_q[3]);
  end

  // ACK/NACK hypotheses, held as sign and ones' complement for the squares
  logic signed [12:0] sum_i [4];
  logic signed [12:0] sum_q [4];
  logic [12:0]        hypothesis_i [4];
  logic [12:0]        hypothesis_q [4];

  assign sum_i[0] = 13'(dmrs_i) + 13'(data_i);
  assign sum_q[0] = 13'(dmrs_q) + 13'(data_q);
  assign sum_i[1] = 13'(dmrs_i) + 13'(data_q);
  assign sum_q[1] = 13'(dmrs_q) - 13'(data_i);
  assign sum_i[2] = 13'(dmrs_i) - 13'(data_i);
  assign sum_q[2] = 13'(dmrs_q) - 13'(data_q);
  assign sum_i[3] = 13'(dmrs_i) - 13'(data_q);
  assign sum_q[3] = 13'(dmrs_q) + 13'(data_i);

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      hypothesis_i[q] <= {sum_i[q][12], sum_i[q][11:0] ^ {12{sum_i[q][12]}}};
      hypothesis_q[q] <= {sum_q[q][12], sum_q[q][11:0] ^ {12{sum_q[q][12]}}};
    end
  end

  // energies. a negative part is squared as y^2 + 2y + 1 on its ones'
  // complement y, with the cross products folded, which halves the partial
  // products of a multiplier
  function automatic logic [24:0] square(logic [12:0] value);
    logic [11:0] magnitude;
    logic [24:0] total;
    magnitude = value[11:0];
    total = {25{value[12]}} & 25'({magnitude, 1'b1});
    for (int i = 0; i < 12; i++)
      total = total + ({25{magnitude[i]}} & ((25'(magnitude >> (i + 1)) << (2 * i + 2)) | (25'd1 << (2 * i))));
    return total;
  endfunction

  logic [24:0] square_i [4];
  logic [24:0] square_q [4];
  logic [17:0] share [4];
  logic [63:0] stored;

  for (genvar q = 0; q < 4; q++) begin : g_energy
    logic [25:0] energy;
    logic [18:0] total;

    always_ff @(posedge clk) begin
      square_i[q] <= square(hypothesis_i[q]);
      square_q[q] <= square(hypothesis_q[q]);
    end

    assign energy = 26'(square_i[q]) + 26'(square_q[q]);

    // every part of S is within 4,064, so a share fits 18 bits
    always_ff @(posedge clk)
      share[q] <= energy_format0 ? 18'((energy + 26'd64) >> 7) : 18'((energy + 26'd1024) >> 11);

    // entry update, saturating at 65,535
    assign total = 19'(share[q]) + (first_block ? 19'd0 : 19'(stored[16 * q +: 16]));

    always_ff @(posedge clk)
      entry[q] <= (total > 19'd65535) ? 16'hffff : total[15:0];
  end

  // partial metrics, shift slot s and Doppler k at 16 s + k
  logic [63:0] read_data;

  sram_128x64_1r1w u_metric_ram (
    .clk          (clk),
    .read         (ram_read),
    .read_address (ram_read_address),
    .read_data    (read_data),
    .write        (ram_write),
    .write_address(ram_write_address),
    .write_data   (entry)
  );

  always_ff @(posedge clk)
    stored <= read_data;

endmodule
