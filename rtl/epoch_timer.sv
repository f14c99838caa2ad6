module epoch_timer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        block_done,
  input  logic [1:0]  block_ring,
  input  logic        short_epochs,
  output logic        blk_valid,
  output logic [1:0]  blk_ring,
  output logic        blk_first,
  output logic        blk_last,
  output logic [15:0] blk_epoch,
  output logic [15:0] epoch,
  output logic        epoch_tick,
  output logic        epoch_strobe
);

  logic [4:0] block_count;
  logic       short_active;
  logic       last_block;
  logic [5:0] strobe_count;

  assign last_block = block_count == (short_active ? 5'd15 : 5'd31);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid    <= 1'b0;
      blk_ring     <= 2'd0;
      blk_first    <= 1'b0;
      blk_last     <= 1'b0;
      blk_epoch    <= 16'd0;
      block_count  <= 5'd0;
      epoch        <= 16'd0;
      short_active <= 1'b0;
      epoch_tick   <= 1'b0;
    end else begin
      blk_valid  <= block_done;
      epoch_tick <= block_done && last_block;
      if (block_done) begin
        blk_ring  <= block_ring;
        blk_first <= block_count == 5'd0;
        blk_last  <= last_block;
        blk_epoch <= epoch;
        if (last_block) begin
          block_count  <= 5'd0;
          epoch        <= epoch + 16'd1;
          short_active <= short_epochs;
        end else begin
          block_count <= block_count + 5'd1;
        end
      end
    end
  end

  // strobe, 64 cycles from the epoch end
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_strobe <= 1'b0;
      strobe_count <= 6'd0;
    end else begin
      if (block_done && last_block) begin
        epoch_strobe <= 1'b1;
        strobe_count <= 6'd0;
      end else if (epoch_strobe) begin
        strobe_count <= strobe_count + 6'd1;
        if (strobe_count == 6'd63) begin
          epoch_strobe <= 1'b0;
        end
      end
    end
  end

endmodule
