`timescale 1ns/1ps

module reset_sim_chip;

  logic core_clk = 0;
  logic sample_clk = 0;
  logic host_clk = 0;
  logic rst_n;
  wire host_tx_frame;
  wire [3:0] host_tx_data;
  wire epoch_strobe;
  wire [3:0] scan_out;

  always #3.6495 core_clk = ~core_clk;
  always #30.545 sample_clk = ~sample_clk;
  always #20.0 host_clk = ~host_clk;

  anticosti chip (
    .core_clk(core_clk),
    .sample_clk(sample_clk),
    .sample_l1_i(4'd0),
    .sample_l1_q(4'd0),
    .sample_l2_i(4'd0),
    .sample_l2_q(4'd0),
    .host_clk(host_clk),
    .host_rx_frame(1'b0),
    .host_rx_data(4'd0),
    .time_mark(1'b0),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .host_tx_frame(host_tx_frame),
    .host_tx_data(host_tx_data),
    .epoch_strobe(epoch_strobe),
    .scan_out(scan_out)
  );

  // every output, once per nanosecond, for 2 us after release
  int reset_ns;
  int unknown;
  initial begin
    if (!$value$plusargs("reset_ns=%d", reset_ns)) begin
      reset_ns = 250;
    end
    rst_n = reset_ns == 0;
    #(reset_ns);
    rst_n = 1;
    $display("reset_sim chip rst_n released at %0d ns", reset_ns);
    unknown = 0;
    repeat (2000) begin
      #1;
      if ((^{host_tx_frame, host_tx_data, epoch_strobe, scan_out}) === 1'bx) begin
        if (unknown == 0) begin
          $display("reset_sim chip FAIL at %0t: host_tx_frame %b host_tx_data %b epoch_strobe %b scan_out %b",
                   $time, host_tx_frame, host_tx_data, epoch_strobe, scan_out);
        end
        unknown++;
      end
    end
    if (unknown > 0) begin
      $display("reset_sim chip FAIL an output is unknown in %0d of 2000 ns after reset", unknown);
    end else begin
      $display("reset_sim chip PASS");
    end
    $finish;
  end

endmodule
