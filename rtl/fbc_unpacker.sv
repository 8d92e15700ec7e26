// Word fetch, segment staging and exp-Golomb decode at one code per cycle.
module fbc_unpacker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              line_start,
  input  logic [6:0]        line_segments,
  input  logic              advance,          // downstream can take a code
  output logic              fetch,
  input  logic              word_valid,
  input  logic [63:0]       word_data,
  output logic              code_valid,
  output logic signed [9:0] code_residual,
  output logic [2:0]        code_step,
  output logic [4:0]        code_index,       // sample index in the segment
  output logic              code_first_pair,  // first pair of the line
  output logic              code_last_pair    // last pair of the line
);

  // LINE COUNTERS
  // Segment j of the line is staged in slot j mod 2. A slot is fetched only after the
  // decoder has left the segment that used it before, which leaves room for every returned word.
  logic [6:0] segments;
  logic [6:0] fetch_segment;
  logic [1:0] fetch_word;
  logic [6:0] write_segment;
  logic [1:0] write_word;
  logic [6:0] decode_segment;
  logic [5:0] bit_position;
  logic [1:0] word_index;
  logic [4:0] sample_index;

  logic can_fetch;
  logic decoding;
  logic segment_end;
  logic window_valid;

  assign can_fetch   = !fetch && fetch_segment != segments && {1'b0, fetch_segment} <= {1'b0, decode_segment} + 8'd1;
  assign decoding    = advance && window_valid && decode_segment != segments;
  assign segment_end = sample_index == 5'd31;

  // SEGMENT SLOTS
  logic [63:0] slot [2][3];

  always_ff @(posedge clk) begin
    if (word_valid) begin
      slot[write_segment[0]][write_word] <= word_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segments      <= '0;
      fetch         <= 1'b0;
      fetch_segment <= '0;
      fetch_word    <= '0;
      write_segment <= '0;
      write_word    <= '0;
    end else if (line_start) begin
      segments      <= line_segments;
      fetch         <= 1'b0;
      fetch_segment <= '0;
      fetch_word    <= '0;
      write_segment <= '0;
      write_word    <= '0;
    end else begin
      fetch <= can_fetch;
      if (can_fetch) begin
        fetch_word <= fetch_word == 2'd2 ? 2'd0 : fetch_word + 2'd1;
        if (fetch_word == 2'd2) begin
          fetch_segment <= fetch_segment + 7'd1;
        end
      end
      if (word_valid) begin
        write_word <= write_word == 2'd2 ? 2'd0 : write_word + 2'd1;
        if (write_word == 2'd2) begin
          write_segment <= write_segment + 7'd1;
        end
      end
    end
  end

  // DECODE WINDOW
  // The window registers hold the current word and the next one, which keeps the slot
  // multiplexers out of the code loop.
  logic [63:0]  current_word;
  logic [63:0]  next_word;
  logic [2:0]   step_index;
  logic         next_arrived;
  logic         load_first;
  logic [18:0]  field;
  logic [3:0]   zeros;
  logic [6:0]   position_sum;
  logic         word_cross;

  assign field = 19'({current_word, next_word[63:46]} >> (6'd63 - bit_position));

  // A code has at most nine leading zeros, and a longer run is cut there.
  always_comb begin
    zeros = 4'd9;
    for (int i = 9; i >= 0; i--) begin
      if (field[18 - i]) begin
        zeros = 4'(i);
      end
    end
  end

  assign position_sum = {1'b0, bit_position} + {2'b00, zeros, 1'b1};
  assign word_cross   = position_sum[6];
  assign next_arrived = write_segment > decode_segment + 7'd1;
  assign load_first   = !window_valid && decode_segment != segments && write_segment > decode_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      current_word <= '0;
      next_word    <= '0;
      step_index   <= '0;
    end else if (line_start) begin
      window_valid <= 1'b0;
    end else if (load_first) begin
      window_valid <= 1'b1;
      current_word <= slot[decode_segment[0]][0];
      next_word    <= slot[decode_segment[0]][1];
      step_index   <= slot[decode_segment[0]][0][63:61];
    end else if (decoding) begin
      if (segment_end) begin
        window_valid <= next_arrived;
        current_word <= slot[!decode_segment[0]][0];
        next_word    <= slot[!decode_segment[0]][1];
        step_index   <= slot[!decode_segment[0]][0][63:61];
      end else if (word_cross) begin
        current_word <= next_word;
        next_word    <= word_index == 2'd0 ? slot[decode_segment[0]][2] : 64'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_segment <= '0;
      bit_position   <= 6'd3;
      word_index     <= '0;
      sample_index   <= '0;
    end else if (line_start) begin
      decode_segment <= '0;
      bit_position   <= 6'd3;
      word_index     <= '0;
      sample_index   <= '0;
    end else if (decoding) begin
      sample_index <= sample_index + 5'd1;
      if (segment_end) begin
        decode_segment <= decode_segment + 7'd1;
        bit_position   <= 6'd3;
        word_index     <= '0;
      end else begin
        bit_position <= position_sum[5:0];
        word_index   <= word_index + {1'b0, word_cross};
      end
    end
  end

  // CODE REGISTER
  logic        field_valid;
  logic [18:0] field_bits;
  logic [3:0]  field_zeros;
  logic [2:0]  field_step;
  logic [4:0]  field_index;
  logic        field_first_pair;
  logic        field_last_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid      <= 1'b0;
      field_bits       <= '0;
      field_zeros      <= '0;
      field_step       <= '0;
      field_index      <= '0;
      field_first_pair <= 1'b0;
      field_last_pair  <= 1'b0;
    end else if (line_start) begin
      field_valid <= 1'b0;
    end else if (advance) begin
      field_valid <= decoding;
      if (decoding) begin
        field_bits       <= field;
        field_zeros      <= zeros;
        field_step       <= step_index;
        field_index      <= sample_index;
        field_first_pair <= decode_segment == 7'd0 && sample_index[4:2] == 3'd0;
        field_last_pair  <= decode_segment == segments - 7'd1 && sample_index[4:2] == 3'd7;
      end
    end
  end

  // VALUE
  logic [9:0] value;

  assign value = 10'(field_bits >> (5'd18 - {field_zeros, 1'b0}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid      <= 1'b0;
      code_residual   <= '0;
      code_step       <= '0;
      code_index      <= '0;
      code_first_pair <= 1'b0;
      code_last_pair  <= 1'b0;
    end else if (line_start) begin
      code_valid <= 1'b0;
    end else if (advance) begin
      code_valid <= field_valid;
      if (field_valid) begin
        code_residual   <= value[0] ? -signed'({1'b0, value[9:1]}) : signed'({1'b0, value[9:1]});
        code_step       <= field_step;
        code_index      <= field_index;
        code_first_pair <= field_first_pair;
        code_last_pair  <= field_last_pair;
      end
    end
  end

endmodule
