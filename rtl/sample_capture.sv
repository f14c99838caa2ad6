module sample_capture (
  input  logic        sample_clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic [3:0]  l1_i,
  input  logic [3:0]  l1_q,
  input  logic [3:0]  l2_i,
  input  logic [3:0]  l2_q,
  output logic [63:0] word_l1,
  output logic [63:0] word_l2,
  output logic        word_toggle,
  output logic        live,
  output logic [31:0] sample_index
);

  logic [7:0]  pin_l1;
  logic [7:0]  pin_l2;
  logic [55:0] pack_l1;
  logic [55:0] pack_l2;
  logic        word_end;

  // input registers
  always_ff @(posedge sample_clk) begin
    pin_l1 <= {l1_i, l1_q};
    pin_l2 <= {l2_i, l2_q};
  end

  // sample count, index of the sample in the input registers
  assign word_end = live && sample_index[2:0] == 3'd7;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      live         <= 1'b0;
      sample_index <= '0;
      word_toggle  <= 1'b0;
    end else begin
      live <= core_ready;
      if (live) begin
        sample_index <= sample_index + 32'd1;
      end
      if (word_end) begin
        word_toggle <= ~word_toggle;
      end
    end
  end

  // packing, earliest sample in the low byte, without an enable because seven shifts refill it before the first word
  always_ff @(posedge sample_clk) begin
    pack_l1 <= {pin_l1, pack_l1[55:8]};
    pack_l2 <= {pin_l2, pack_l2[55:8]};
    if (word_end) begin
      word_l1 <= {pin_l1, pack_l1};
      word_l2 <= {pin_l2, pack_l2};
    end
  end

endmodule
