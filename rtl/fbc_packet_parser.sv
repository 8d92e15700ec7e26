// Configuration packet parser and active configuration registers.
module fbc_packet_parser #(
  parameter int CANDIDATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,     // configuration word taken this cycle
  input  logic [23:0] word_data,
  input  logic        frame_check,    // picture word taken this cycle
  input  logic        frame_sof,
  output logic [10:0] cfg_width,
  output logic [7:0]  cfg_budget,
  output logic [4:0]  cfg_offset,
  output logic        cfg_force_en,
  output logic [2:0]  cfg_force_step,
  output logic        cfg_bubble,
  output logic        packet_error,
  output logic        range_error
);

  localparam logic [23:0] HEADER       = 24'hFBC100;
  localparam logic [2:0]  PACKET_WORDS = 3'd4;
  localparam logic [2:0]  TOO_MANY     = 3'd5;
  localparam logic [3:0]  STEP_LIMIT   = 4'(CANDIDATES);

  // COLLECTION
  logic [2:0]  word_count;    // saturates at five, which marks more than one packet
  logic        header_ok;
  logic        checksum_ok;
  logic [23:0] checksum;
  logic [23:0] setting_word;
  logic [23:0] control_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count   <= '0;
      header_ok    <= 1'b0;
      checksum_ok  <= 1'b0;
      checksum     <= '0;
      setting_word <= '0;
      control_word <= '0;
    end else if (word_valid) begin
      if (word_count != TOO_MANY) begin
        word_count <= word_count + 3'd1;
      end
      case (word_count)
        3'd0: begin
          header_ok <= word_data == HEADER;
          checksum  <= word_data;
        end
        3'd1: begin
          checksum     <= checksum + word_data;
          setting_word <= word_data;
        end
        3'd2: begin
          checksum     <= checksum + word_data;
          control_word <= word_data;
        end
        3'd3: begin
          checksum_ok <= word_data == checksum;
        end
        default: begin
        end
      endcase
    end else if (frame_check) begin
      word_count <= '0;
    end
  end

  // RANGE CHECK
  logic [7:0]  new_budget;
  logic [4:0]  new_offset;
  logic [10:0] new_width;
  logic        fields_ok;

  assign new_budget = setting_word[23:16];
  assign new_offset = setting_word[15:11];
  assign new_width  = setting_word[10:0];

  // Registered to shorten the sof path. It settles two cycles after the control word,
  // and the sof word can follow the checksum word no earlier than that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields_ok <= 1'b0;
    end else begin
      fields_ok <= new_budget >= 8'd163
                && new_budget <= 8'd192
                && new_offset >= 5'd1
                && new_offset <= 5'd20
                && new_width >= 11'd16
                && new_width <= 11'd1280
                && new_width[3:0] == 4'd0
                && control_word[23:5] == '0
                && {1'b0, control_word[2:0]} < STEP_LIMIT;
    end
  end

  // VERDICT
  logic packet_present;
  logic packet_ok;
  logic apply;

  assign packet_present = frame_check && word_count != '0;
  assign packet_ok      = word_count == PACKET_WORDS && header_ok && checksum_ok;
  assign apply          = packet_present && packet_ok && fields_ok && frame_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_error <= 1'b0;
      range_error  <= 1'b0;
    end else begin
      if (packet_present && !packet_ok) begin
        packet_error <= 1'b1;
      end
      if (packet_present && packet_ok && !fields_ok) begin
        range_error <= 1'b1;
      end
    end
  end

  // ACTIVE CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width      <= 11'd1280;
      cfg_budget     <= 8'd192;
      cfg_offset     <= 5'd12;
      cfg_force_en   <= 1'b0;
      cfg_force_step <= 3'd0;
      cfg_bubble     <= 1'b0;
    end else if (apply) begin
      cfg_width      <= new_width;
      cfg_budget     <= new_budget;
      cfg_offset     <= new_offset;
      cfg_force_en   <= control_word[3];
      cfg_force_step <= control_word[2:0];
      cfg_bubble     <= control_word[4];
    end
  end

endmodule
