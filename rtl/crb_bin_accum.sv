// Bin power accumulation and peak

module crb_bin_accum #(
  parameter int POINTS = crb_pkg::FFT_POINTS,
  parameter int POSITIONS = 256 / POINTS
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            start_valid,
  input  logic [$clog2(POSITIONS)-1:0]    start_position,
  input  logic                            start_first,
  output logic                            start_ready,
  input  logic                            in_valid,
  input  logic [$clog2(POINTS)-1:0]       in_index,
  input  logic signed [15:0]              in_re,
  input  logic signed [15:0]              in_im,
  input  logic [POSITIONS-1:0]            cancelled,
  output logic                            bin_rd_en,
  output logic [6:0]                      bin_rd_addr,
  input  logic [63:0]                     bin_rd_data,
  output logic                            bin_wr_en,
  output logic [6:0]                      bin_wr_addr,
  output logic [63:0]                     bin_wr_data,
  output logic [63:0]                     bin_wr_mask,
  output logic                            done_valid,
  output logic [$clog2(POSITIONS)-1:0]    done_position,
  output logic [31:0]                     peak_value,
  output logic [$clog2(POINTS)-1:0]       peak_bin,
  input  logic                            test_enable
);

  localparam int INDEX_BITS = $clog2(POINTS);
  localparam int POSITION_BITS = $clog2(POSITIONS);
  localparam int WORD_BITS = INDEX_BITS - 1;
  localparam int DEPTH = 4;

  logic [POSITION_BITS-1:0] queue_position [DEPTH];
  logic                     queue_first [DEPTH];
  logic [1:0]               queue_write;
  logic [1:0]               queue_read;
  logic [2:0]               queue_count;
  logic                     queue_pop;
  logic [POSITION_BITS-1:0] head_position;
  logic                     head_first;
  logic [WORD_BITS-1:0]     in_word;

  logic                     valid_1;
  logic [INDEX_BITS-1:0]    index_1;
  logic [POSITION_BITS-1:0] position_1;
  logic                     first_1;
  logic [31:0]              square_re;
  logic [31:0]              square_im;

  logic                     valid_2;
  logic [INDEX_BITS-1:0]    index_2;
  logic [POSITION_BITS-1:0] position_2;
  logic                     first_2;
  logic [23:0]              power;
  logic [23:0]              power_low;
  logic [32:0]              total_low;
  logic [32:0]              total_high;

  logic                     write_valid;
  logic [POSITION_BITS-1:0] write_position;
  logic [WORD_BITS-1:0]     write_word;
  logic [31:0]              write_low;
  logic [31:0]              write_high;
  logic                     high_turn;
  logic [31:0]              candidate;
  logic [INDEX_BITS-1:0]    candidate_index;
  logic                     candidate_valid;
  logic [INDEX_BITS-1:0]    peak_index;
  logic                     data_clk;
  logic                     start_1;
  logic                     start_2;

  function automatic logic [WORD_BITS-1:0] reverse_word(input logic [WORD_BITS-1:0] value);
    for (int b = 0; b < WORD_BITS; b++)
      reverse_word[b] = value[WORD_BITS-1-b];
  endfunction

  function automatic logic [INDEX_BITS-1:0] reverse_index(input logic [INDEX_BITS-1:0] value);
    for (int b = 0; b < INDEX_BITS; b++)
      reverse_index[b] = value[INDEX_BITS-1-b];
  endfunction

  // Clock the data registers while a block enters or a bin is still on its way, and for two cycles
  // after a block is queued, while the queue's head passes down the first two stages
  crb_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (rst | start_valid | start_1 | start_2 | in_valid | valid_1 | valid_2 | write_valid
                  | high_turn),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      start_1 <= 1'b0;
      start_2 <= 1'b0;
    end else begin
      start_1 <= start_valid;
      start_2 <= start_1;
    end
  end

  // Queue the blocks that have entered the engine
  assign start_ready = (queue_count != 3'(DEPTH));
  assign queue_pop = in_valid && (in_index == INDEX_BITS'(POINTS - 1));
  assign head_position = queue_position[queue_read];
  assign head_first = queue_first[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (start_valid)
        queue_write <= queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + 3'(start_valid) - 3'(queue_pop);
    end
  end

  always_ff @(posedge data_clk) begin
    if (start_valid) begin
      queue_position[queue_write] <= start_position;
      queue_first[queue_write] <= start_first;
    end
  end

  // Read the accumulators of a word as its first bin leaves the FFT
  assign in_word = reverse_word(in_index[INDEX_BITS-1:1]);
  assign bin_rd_en = in_valid && !in_index[0] && !head_first;
  assign bin_rd_addr = 7'({head_position, in_word});

  // Square the bin
  always_ff @(posedge clk) begin
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= in_valid;
  end

  always_ff @(posedge data_clk) begin
    index_1 <= in_index;
    position_1 <= head_position;
    first_1 <= head_first;
    square_re <= in_re * in_re;
    square_im <= in_im * in_im;
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  // Sum the squares
  always_ff @(posedge data_clk) begin
    index_2 <= index_1;
    position_2 <= position_1;
    first_2 <= first_1;
    power <= 24'((square_re + square_im) >> 8);
  end

  // Hold the low bin of the pair until the high bin and the read data arrive
  always_ff @(posedge data_clk) begin
    if (valid_2 && !index_2[0])
      power_low <= power;
  end

  // Add into the accumulators, saturating
  assign total_low = {1'b0, bin_rd_data[31:0]} + 33'(power_low);
  assign total_high = {1'b0, bin_rd_data[63:32]} + 33'(power);

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= valid_2 && index_2[0];
  end

  always_ff @(posedge data_clk) begin
    if (valid_2 && index_2[0]) begin
      write_position <= position_2;
      write_word <= index_2[INDEX_BITS-1:1];
      if (first_2) begin
        write_low <= 32'(power_low);
        write_high <= 32'(power);
      end else begin
        write_low <= total_low[32] ? 32'hffff_ffff : total_low[31:0];
        write_high <= total_high[32] ? 32'hffff_ffff : total_high[31:0];
      end
    end
  end

  // Write the word back unless its position was cancelled
  assign bin_wr_en = write_valid && !cancelled[write_position];
  assign bin_wr_addr = 7'({write_position, reverse_word(write_word)});
  assign bin_wr_data = {write_high, write_low};
  assign bin_wr_mask = {64{1'b1}};

  // Present the low then the high accumulator to the peak search
  always_ff @(posedge clk) begin
    if (rst)
      high_turn <= 1'b0;
    else
      high_turn <= write_valid;
  end

  assign candidate_valid = write_valid | high_turn;
  assign candidate = high_turn ? write_high : write_low;
  assign candidate_index = {write_word, high_turn};

  // Keep the first largest accumulator of the block in output order
  always_ff @(posedge data_clk) begin
    if (candidate_valid && ((candidate_index == '0) || (candidate > peak_value))) begin
      peak_value <= candidate;
      peak_index <= candidate_index;
    end
  end

  assign peak_bin = reverse_index(peak_index);

  // Report the block once its last bin has been compared
  always_ff @(posedge clk) begin
    if (rst)
      done_valid <= 1'b0;
    else
      done_valid <= high_turn && (candidate_index == INDEX_BITS'(POINTS - 1));
  end

  always_ff @(posedge data_clk) begin
    if (high_turn)
      done_position <= write_position;
  end

endmodule
