module host_rx (
  input  logic       host_clk,
  input  logic       rst_n,
  input  logic       core_ready,
  input  logic       rx_frame,
  input  logic [3:0] rx_data,
  input  logic       fifo_full,
  output logic       fifo_write,
  output logic [4:0] fifo_entry
);

  logic       frame_in;
  logic [3:0] data_in;
  logic       frame_seen;
  logic       listening;
  logic       open;
  logic       lost;
  logic       lost_next;
  logic       end_pending;
  logic       end_pending_next;
  logic       end_lost;
  logic       end_lost_next;
  logic       packet_lost;

  // input registers without reset, so that the pins are seen on the edge that ends the reset
  always_ff @(posedge host_clk) begin
    frame_in <= rx_frame;
    data_in  <= rx_data;
  end

  // a packet may start once the core is ready and the frame was seen low out of reset
  assign open = listening || core_ready && !frame_seen;

  // entries are {end, nibble}, and an end entry carries the lost flag in bit 0.
  // A packet's first entry is always its first nibble or its end, so no start flag is sent.
  always_comb begin
    fifo_write       = 1'b0;
    fifo_entry       = 5'd0;
    lost_next        = lost;
    end_pending_next = end_pending;
    end_lost_next    = end_lost;
    packet_lost      = frame_seen ? lost : 1'b0;
    if (open) begin
      if (end_pending && !fifo_full) begin
        fifo_write       = 1'b1;
        fifo_entry       = {1'b1, 3'b000, end_lost};
        end_pending_next = 1'b0;
      end
      if (frame_in) begin
        if (fifo_full || end_pending) begin
          lost_next = 1'b1;
        end else begin
          lost_next  = packet_lost;
          fifo_write = !packet_lost;
          fifo_entry = {1'b0, data_in};
        end
      end else if (frame_seen) begin
        if (fifo_full || end_pending) begin
          end_pending_next = 1'b1;
          end_lost_next    = lost || end_pending;
        end else begin
          fifo_write = 1'b1;
          fifo_entry = {1'b1, 3'b000, lost};
        end
      end
    end
  end

  // frame_seen leaves reset high, so a packet in progress at the release is skipped up to its end
  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen  <= 1'b1;
      listening   <= 1'b0;
      lost        <= 1'b0;
      end_pending <= 1'b0;
      end_lost    <= 1'b0;
    end else begin
      frame_seen  <= frame_in;
      lost        <= lost_next;
      end_pending <= end_pending_next;
      end_lost    <= end_lost_next;
      listening   <= open;
    end
  end

endmodule
