`timescale 1ns/1ps

module scan_flush;

`ifdef CHIP
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 1;
`endif

  logic core_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift at 25 MHz
  always #20.0 core_clk = ~core_clk;

`ifdef CHIP
  anticosti chip (
    .core_clk(core_clk),
    .sample_clk(1'b0),
    .sample_l1_i(4'd0),
    .sample_l1_q(4'd0),
    .sample_l2_i(4'd0),
    .sample_l2_q(4'd0),
    .host_clk(1'b0),
    .host_rx_frame(1'b0),
    .host_rx_data(4'd0),
    .time_mark(1'b0),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .host_tx_frame(),
    .host_tx_data(),
    .epoch_strobe(),
    .scan_out(scan_out)
  );
`else
  corr_lane lane (
    .core_clk(core_clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .smp_take_l1(1'b0),
    .smp_take_l2(1'b0),
    .smp_rsp_valid(1'b0),
    .smp_rsp_data(64'd0),
    .cfg_valid(1'b0),
    .cfg_chan(3'd0),
    .cfg_kind(3'd0),
    .cfg_data(80'd0),
    .cfg_floor(24'd0),
    .est_evt_ready(1'b0),
    .est_rd_valid(1'b0),
    .est_rd_addr(8'd0),
    .blk_valid(1'b0),
    .blk_ring(2'd0),
    .blk_first(1'b0),
    .blk_last(1'b0),
    .blk_epoch(16'd0)
  );
`endif

  // chain lengths and polarities from the netlist
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  int value;
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("scan_flush FAIL no length given for chain %0d", k);
        $finish;
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", k), value)) begin
        $display("scan_flush FAIL no polarity given for chain %0d", k);
        $finish;
      end
      inverted[k] = value;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
  end

  // Each chain gets its own pseudo-random stream, driven and sampled at the falling edge. The
  // bit driven before rising edge n leaves the chain before rising edge n + length.
  localparam int EXTRA = 256;
  localparam int DEPTH = 65536;
  logic [31:0] lfsr [CHAINS];
  logic history [CHAINS][DEPTH];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int failed;
  initial begin
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5678 + k * 32'h0101_0101;
      compared[k] = 0;
      wrong[k] = 0;
      unknown[k] = 0;
    end
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && cycle < length[k] + EXTRA) begin
          logic expected;
          expected = history[k][(cycle - length[k]) % DEPTH] ^ (inverted[k] != 0);
          compared[k]++;
          if (scan_out[k] === 1'bx || scan_out[k] === 1'bz) begin
            unknown[k]++;
          end else if (scan_out[k] !== expected) begin
            if (wrong[k] == 0) begin
              $display("scan_flush FAIL chain %0d bit %0d: scan_out %b, expected %b", k, compared[k], scan_out[k], expected);
            end
            wrong[k]++;
          end
        end
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        scan_in[k] = lfsr[k][0];
        history[k][cycle % DEPTH] = lfsr[k][0];
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_flush chain %0d length %0d compared %0d wrong %0d unknown %0d", k, length[k], compared[k], wrong[k], unknown[k]);
      if (compared[k] != EXTRA || wrong[k] > 0 || unknown[k] > 0) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("scan_flush FAIL");
    end else begin
      $display("scan_flush PASS");
    end
    $finish;
  end

endmodule
