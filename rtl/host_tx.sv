module host_tx (
  input  logic       host_clk,
  input  logic       rst_n,
  input  logic       core_ready,
  input  logic       fifo_empty,
  input  logic [4:0] fifo_entry,
  output logic       fifo_read,
  output logic       tx_frame,
  output logic [3:0] tx_data
);

  logic gap;

  // one idle cycle after the last nibble of a packet
  assign fifo_read = core_ready && !fifo_empty && !gap;

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_frame <= 1'b0;
      tx_data  <= 4'd0;
      gap      <= 1'b0;
    end else begin
      tx_frame <= fifo_read;
      gap      <= fifo_read && fifo_entry[4];
      if (fifo_read) begin
        tx_data <= fifo_entry[3:0];
      end
    end
  end

endmodule
