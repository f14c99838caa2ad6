module packet_encoder
  import anticosti_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [2:0]  head_kind,
  input  logic [95:0] head_payload,
  output logic        pop,

  input  logic [5:0]  tx_level,
  output logic        tx_write,
  output logic [4:0]  tx_entry
);

  logic         sending;
  logic [103:0] shift;
  logic [4:0]   remaining;
  logic [4:0]   head_length;
  logic [7:0]   head_type;
  logic         head_fits;

  // nibbles per packet, type included, and whether all of it fits in the transmit fifo.
  // The fit is compared per type against the level, so that the queue's head mux only selects.
  assign head_type = {5'b10000, head_kind};

  always_comb begin
    case (head_type)
      PKT_PROMPT: begin
        head_length = 5'd22;
        head_fits   = tx_level <= 6'd10;
      end
      PKT_FIT: begin
        head_length = 5'd26;
        head_fits   = tx_level <= 6'd6;
      end
      PKT_TIME_MARK: begin
        head_length = 5'd10;
        head_fits   = tx_level <= 6'd22;
      end
      PKT_STATUS: begin
        head_length = 5'd24;
        head_fits   = tx_level <= 6'd8;
      end
      default: begin
        head_length = 5'd22;
        head_fits   = tx_level <= 6'd10;
      end
    endcase
  end

  assign pop = head_valid && !sending && head_fits;

  assign tx_write = sending;
  assign tx_entry = {remaining == 5'd1, shift[103:100]};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sending   <= 1'b0;
      remaining <= 5'd0;
    end else if (pop) begin
      sending   <= 1'b1;
      remaining <= head_length;
    end else if (sending) begin
      remaining <= remaining - 5'd1;
      sending   <= remaining != 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      shift <= {head_type, head_payload};
    end else if (sending) begin
      shift <= {shift[99:0], 4'd0};
    end
  end

endmodule
