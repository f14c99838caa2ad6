module packet_decoder
  import anticosti_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        rx_empty,
  input  logic [4:0]  rx_entry,
  output logic        rx_ready,

  output logic [3:0]  cfg_valid,
  input  logic [3:0]  cfg_ready,
  output logic [2:0]  cfg_chan,
  output logic [2:0]  cfg_kind,
  output logic [79:0] cfg_data,
  output logic [23:0] cfg_floor,
  output logic        short_epochs,

  output logic        ref_wr_valid,
  input  logic        ref_wr_ready,
  output logic [7:0]  ref_wr_addr,
  output logic [15:0] ref_wr_data,

  input  logic        report_busy,
  output logic        status_request,
  output logic        hist_request,
  output logic [1:0]  hist_lane,
  output logic [7:0]  hist_word,

  output logic        error_framing,
  output logic        error_unknown,
  output logic        error_field,
  output logic        error_overflow
);

  logic [7:0]  packet_type;
  logic [4:0]  nibble_count;
  logic [87:0] fields;

  logic        entry_valid;
  logic [4:0]  entry;
  logic        expect_start;
  logic        entry_start;
  logic        entry_end;
  logic [3:0]  entry_nibble;
  logic        busy;
  logic        take;
  logic [4:0]  packet_length;
  logic        channel_packet;
  logic [7:0]  channel;
  logic [79:0] channel_word;
  logic        channel_bad;
  logic [1:0]  channel_lane;
  logic [2:0]  channel_local;
  logic        length_bad;
  logic        packet_ok;

  // entry register, refilled in the cycle that its entry is taken
  assign rx_ready = !rx_empty && (!entry_valid || take);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= rx_ready || entry_valid && !take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rx_ready) begin
      entry <= rx_entry;
    end
  end

  assign entry_end = entry[4];
  assign entry_start = expect_start && !entry_end;
  assign entry_nibble = entry[3:0];

  // a packet end waits until every target of a command is free
  assign busy = |cfg_valid || ref_wr_valid || report_busy || status_request || hist_request;
  assign take = entry_valid && !(entry_end && busy);

  // expected length by type
  always_comb begin
    case (packet_type)
      PKT_CHAN_CTRL:  packet_length = 5'd6;
      PKT_CARR_RATE:  packet_length = 5'd12;
      PKT_CODE_RATE:  packet_length = 5'd12;
      PKT_CODE_SEL:   packet_length = 5'd12;
      PKT_CARR_PHASE: packet_length = 5'd12;
      PKT_CODE_PHASE: packet_length = 5'd24;
      PKT_EPOCH_CFG:  packet_length = 5'd10;
      PKT_REF_WRITE:  packet_length = 5'd8;
      PKT_STATUS_REQ: packet_length = 5'd2;
      PKT_HIST_READ:  packet_length = 5'd6;
      default:        packet_length = 5'd0;
    endcase
  end

  // channel word, right-aligned with the channel removed
  assign channel_packet = packet_type >= PKT_CHAN_CTRL && packet_type <= PKT_CODE_PHASE;

  always_comb begin
    case (packet_type)
      PKT_CHAN_CTRL: begin
        channel = fields[15:8];
      end
      PKT_CODE_PHASE: begin
        channel = fields[87:80];
      end
      default: begin
        channel = fields[39:32];
      end
    endcase
  end

  assign channel_word[79:32] = packet_type == PKT_CODE_PHASE ? fields[79:32] : 48'd0;
  assign channel_word[31:8] = packet_type == PKT_CHAN_CTRL ? 24'd0 : fields[31:8];
  assign channel_word[7:0] = fields[7:0];

  assign channel_bad = channel >= 8'(CHANNELS);

  always_comb begin
    if (channel >= 8'd18) begin
      channel_lane  = 2'd3;
      channel_local = 3'(channel - 8'd18);
    end else if (channel >= 8'd12) begin
      channel_lane  = 2'd2;
      channel_local = 3'(channel - 8'd12);
    end else if (channel >= 8'd6) begin
      channel_lane  = 2'd1;
      channel_local = 3'(channel - 8'd6);
    end else begin
      channel_lane  = 2'd0;
      channel_local = channel[2:0];
    end
  end

  assign length_bad = nibble_count < 5'd2 || nibble_count != packet_length;
  assign packet_ok = take && entry_end && !entry_nibble[0] && packet_length != 5'd0 && !length_bad;

  // packet assembly, the entry after an end starts a packet
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_start <= 1'b1;
      packet_type  <= 8'd0;
      nibble_count <= 5'd0;
    end else if (take) begin
      expect_start <= entry_end;
      if (entry_end) begin
        nibble_count <= 5'd0;
      end else if (entry_start) begin
        packet_type  <= {entry_nibble, 4'd0};
        nibble_count <= 5'd1;
      end else begin
        if (nibble_count == 5'd1) begin
          packet_type[3:0] <= entry_nibble;
        end
        if (nibble_count != 5'd31) begin
          nibble_count <= nibble_count + 5'd1;
        end
      end
    end
  end

  // no clear at a packet start, because a packet of the right length refills every bit that it uses
  always_ff @(posedge core_clk) begin
    if (take && !entry_end) begin
      fields <= {fields[83:0], entry_nibble};
    end
  end

  // errors
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_framing  <= 1'b0;
      error_unknown  <= 1'b0;
      error_field    <= 1'b0;
      error_overflow <= 1'b0;
    end else begin
      error_overflow <= take && entry_end && entry_nibble[0];
      error_unknown  <= take && entry_end && !entry_nibble[0] && nibble_count >= 5'd2 && packet_length == 5'd0;
      error_framing  <= take && entry_end && !entry_nibble[0] && packet_length != 5'd0 && length_bad
                        || take && entry_end && !entry_nibble[0] && nibble_count < 5'd2;
      error_field    <= packet_ok && channel_packet && channel_bad
                        || packet_ok && packet_type == PKT_EPOCH_CFG && fields[31:24] != 8'd16 && fields[31:24] != 8'd32
                        || packet_ok && packet_type == PKT_HIST_READ && fields[15:8] > 8'd3;
    end
  end

  // commands
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid      <= 4'b0000;
      cfg_floor      <= 24'd256;
      short_epochs   <= 1'b0;
      ref_wr_valid   <= 1'b0;
      status_request <= 1'b0;
      hist_request   <= 1'b0;
    end else begin
      cfg_valid      <= cfg_valid & ~cfg_ready;
      ref_wr_valid   <= ref_wr_valid && !ref_wr_ready;
      status_request <= packet_ok && packet_type == PKT_STATUS_REQ;
      hist_request   <= packet_ok && packet_type == PKT_HIST_READ && fields[15:8] <= 8'd3;
      if (packet_ok && channel_packet && !channel_bad) begin
        cfg_valid[channel_lane] <= 1'b1;
      end
      if (packet_ok && packet_type == PKT_REF_WRITE) begin
        ref_wr_valid <= 1'b1;
      end
      if (packet_ok && packet_type == PKT_EPOCH_CFG && (fields[31:24] == 8'd16 || fields[31:24] == 8'd32)) begin
        short_epochs <= fields[31:24] == 8'd16;
        cfg_floor    <= fields[23:0] == 24'd0 ? 24'd1 : fields[23:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (packet_ok && channel_packet) begin
      cfg_chan <= channel_local;
      cfg_kind <= packet_type[2:0];
      cfg_data <= channel_word;
    end
    if (packet_ok && packet_type == PKT_REF_WRITE) begin
      ref_wr_addr <= fields[23:16];
      ref_wr_data <= fields[15:0];
    end
    if (packet_ok && packet_type == PKT_HIST_READ) begin
      hist_lane <= fields[9:8];
      hist_word <= fields[7:0];
    end
  end

endmodule
