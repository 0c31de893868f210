module pucch_grid_buf
  import pucch_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         re_valid,
  input  logic         re_sop,
  input  logic [127:0] re_data,
  input  logic [15:0]  cfg_dtx_threshold,
  input  logic [3:0]   cfg_corr_shift,
  output logic         desc_accept,
  output logic         bank_free,
  output logic         read_ready,
  output grid_desc_t   read_desc,
  output logic         read_truncated,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  input  logic         read_release
);

  // PRB framing: 169 consecutive words, descriptor first
  logic       receiving;
  logic       last_word;
  logic       write_bank;
  logic       read_bank;
  logic [1:0] busy;
  logic [1:0] full;
  logic [7:0] write_address;

  assign desc_accept = re_valid && !receiving;
  assign last_word = re_valid && receiving && write_address == 8'd167;
  assign bank_free = !busy[0] || !busy[1];
  assign read_ready = full[read_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      receiving <= 1'b0;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      busy <= 2'b00;
      full <= 2'b00;
    end else begin
      if (desc_accept) begin
        receiving <= 1'b1;
        busy[write_bank] <= 1'b1;
      end
      if (last_word) begin
        receiving <= 1'b0;
        full[write_bank] <= 1'b1;
        write_bank <= !write_bank;
      end
      if (read_release) begin
        busy[read_bank] <= 1'b0;
        full[read_bank] <= 1'b0;
        read_bank <= !read_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_accept)
      write_address <= '0;
    else if (re_valid)
      write_address <= write_address + 8'd1;
  end

  // banks and their descriptors
  grid_desc_t         bank_desc [2];
  logic [1:0]         truncated;
  logic [1:0][127:0]  bank_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       desc_clk;
    logic       writing;
    grid_desc_t desc;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (desc_accept && write_bank == 1'(b)),
      .scan_en  (scan_en),
      .gated_clk(desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc.tag <= re_data[15:0];
      desc.start <= re_data[19:16];
      desc.count <= re_data[23:20];
      desc.m0 <= re_data[27:24];
      desc.occ <= re_data[30:28];
      desc.format <= re_data[32];
      desc.two_bits <= re_data[33];
      desc.phase <= re_data[63:40];
      desc.cs_offset <= re_data[119:64];
      desc.error <= re_data[127];
      desc.dtx_threshold <= cfg_dtx_threshold;
      desc.corr_shift <= cfg_corr_shift;
    end

    assign bank_desc[b] = desc;

    // the dispatcher marks a PRB that it padded by re_sop on the last word
    always_ff @(posedge clk) begin
      if (last_word && write_bank == 1'(b))
        truncated[b] <= re_sop;
    end

    assign writing = re_valid && receiving && write_bank == 1'(b);

    sram_256x128 u_sram (
      .clk       (clk),
      .enable    (writing || (read && read_bank == 1'(b))),
      .write     (writing),
      .address   (writing ? write_address : read_address),
      .write_data(re_data),
      .read_data (bank_data[b])
    );
  end

  assign read_desc = bank_desc[read_bank];
  assign read_truncated = truncated[read_bank];
  assign read_data = bank_data[read_bank];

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

  arrival_into_busy : assert property (@(posedge clk) disable iff (reset || !checking) !(desc_accept && busy[write_bank]));

endmodule
