// ============================================================================
// deinterleave.sv
// Link word count, chip split and group assembly
// ============================================================================

module deinterleave (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  output logic         word_pop,
  input  logic [6:0]   frame_length,
  output logic         frame_open,
  output logic         frame_start,
  output logic [6:0]   frame_length_latched,
  output logic         group_valid,
  output logic         group_chip,
  output logic [6:0]   group_index,
  output logic [191:0] group_data
);

  logic             chip;
  logic [1:0]       third;
  logic [6:0]       group;
  logic [1:0][63:0] first_word;
  logic [1:0][63:0] second_word;
  logic             group_end;
  logic             frame_end;

  // Word position
  assign word_pop = word_valid & ~clear;
  assign frame_open = word_pop & ~chip & (third == 2'd0) & (group == 7'd0);
  assign group_end = chip & (third == 2'd2);
  assign frame_end = group_end & (group == frame_length_latched);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      chip <= 1'b0;
      third <= 2'd0;
      group <= 7'd0;
    end else if (word_pop) begin
      chip <= ~chip;
      if (chip) begin
        if (third == 2'd2) begin
          third <= 2'd0;
        end else begin
          third <= third + 2'd1;
        end
      end
      if (frame_end) begin
        group <= 7'd0;
      end else if (group_end) begin
        group <= group + 7'd1;
      end
    end
  end

  // Frame length for the whole frame
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_length_latched <= 7'd127;
    end else if (frame_open) begin
      frame_length_latched <= frame_length;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= frame_open;
    end
  end

  // Group assembly
  always_ff @(posedge clk) begin
    if (word_pop && third == 2'd0) begin
      first_word[chip] <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop && third == 2'd1) begin
      second_word[chip] <= word_data;
    end
  end

  assign group_valid = word_pop & (third == 2'd2);
  assign group_chip = chip;
  assign group_index = group;
  assign group_data = {word_data, second_word[chip], first_word[chip]};

endmodule
