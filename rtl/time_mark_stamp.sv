module time_mark_stamp (
  input  logic        sample_clk,
  input  logic        rst_n,
  input  logic        time_mark,
  input  logic        live,
  input  logic [31:0] sample_index,
  output logic [31:0] stamp,
  output logic        stamp_toggle,
  output logic        lost_toggle
);

  logic       mark_sync;
  logic       mark_seen;
  logic [2:0] spacing;

  // A mark that is high as the domain leaves reset or as counting starts is no rise,
  // so the synchronizer and the last value start high, and the last value stays
  // high until the count runs.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_mark (
    .clk   (sample_clk),
    .rst_n (rst_n),
    .d     (time_mark),
    .q     (mark_sync)
  );

  // spacing counts samples since the last stamp and saturates at 7, so a mark at 7 is eight samples later
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_seen    <= 1'b1;
      spacing      <= 3'd7;
      stamp_toggle <= 1'b0;
      lost_toggle  <= 1'b0;
    end else begin
      mark_seen <= mark_sync | ~live;
      if (live && spacing != 3'd7) begin
        spacing <= spacing + 3'd1;
      end
      if (live && mark_sync && !mark_seen) begin
        if (spacing == 3'd7) begin
          spacing      <= 3'd0;
          stamp_toggle <= ~stamp_toggle;
        end else begin
          lost_toggle <= ~lost_toggle;
        end
      end
    end
  end

  // the sample captured on this edge is sample_index + 1, and the stamp is two before it
  always_ff @(posedge sample_clk) begin
    if (live && mark_sync && !mark_seen && spacing == 3'd7) begin
      stamp <= sample_index - 32'd1;
    end
  end

endmodule
