module sbuf_wheel (
  input  logic            core_clk,
  input  logic            rst_n,

  input  logic [63:0]     word_l1,
  input  logic [63:0]     word_l2,
  input  logic            word_toggle,

  input  logic [3:0]      req_valid,
  input  logic [3:0]      req_band,
  input  logic [3:0][7:0] req_addr,
  output logic [3:0]      take_l1,
  output logic [3:0]      take_l2,
  output logic [3:0]      rsp_valid,
  output logic [63:0]     rsp_data,

  output logic            block_done,
  output logic [1:0]      block_ring,

  output logic            l1_enable,
  output logic            l1_write,
  output logic [7:0]      l1_addr,
  output logic [63:0]     l1_wdata,
  input  logic [63:0]     l1_rdata,
  output logic            l2_enable,
  output logic            l2_write,
  output logic [7:0]      l2_addr,
  output logic [63:0]     l2_wdata,
  input  logic [63:0]     l2_rdata
);

  logic        toggle_sync;
  logic        toggle_seen;
  logic        word_arrived;
  logic        pending_l1;
  logic        pending_l2;
  logic [7:0]  word_addr;
  logic        word_stored;

  logic [2:0]  slot;
  logic [2:0]  slot_next;
  logic [1:0]  slot_lane;
  logic        write_slot_l1;
  logic        write_slot_l2;

  logic        issue_valid;
  logic        issue_band;
  logic [1:0]  issue_lane;
  logic        access_valid;
  logic        access_band;
  logic [1:0]  access_lane;
  logic        rsp_band;
  logic [63:0] read_l1;
  logic [63:0] read_l2;

  // sample word arrival
  sync_2ff u_word_toggle (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (word_toggle),
    .q     (toggle_sync)
  );

  assign word_arrived = toggle_sync ^ toggle_seen;

  // the held word is stable for eight sample clocks after its toggle
  always_ff @(posedge core_clk) begin
    if (word_arrived) begin
      l1_wdata <= word_l1;
      l2_wdata <= word_l2;
    end
  end

  // slot wheel
  assign slot_next = slot + 3'd1;
  assign slot_lane = slot[1:0];
  assign write_slot_l1 = slot == 3'd4;
  assign write_slot_l2 = slot == 3'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot    <= 3'd0;
      take_l1 <= 4'b0001;
      take_l2 <= 4'b0000;
    end else begin
      slot <= slot_next;
      for (int k = 0; k < 4; k++) begin
        take_l1[k] <= slot_next == 3'(k);
        take_l2[k] <= slot_next == 3'(4 + k);
      end
    end
  end

  // writer, l2 in slot 0 and l1 in slot 4
  assign word_stored = (write_slot_l1 && pending_l1 && !pending_l2) || (write_slot_l2 && pending_l2 && !pending_l1);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      pending_l1  <= 1'b0;
      pending_l2  <= 1'b0;
      word_addr   <= 8'd0;
      block_done  <= 1'b0;
      block_ring  <= 2'd0;
    end else begin
      toggle_seen <= toggle_sync;
      block_done  <= 1'b0;
      if (word_arrived) begin
        pending_l1 <= 1'b1;
        pending_l2 <= 1'b1;
      end
      if (write_slot_l1 && pending_l1) begin
        pending_l1 <= 1'b0;
      end
      if (write_slot_l2 && pending_l2) begin
        pending_l2 <= 1'b0;
      end
      if (word_stored) begin
        word_addr <= word_addr + 8'd1;
        if (word_addr[5:0] == 6'd63) begin
          block_done <= 1'b1;
          block_ring <= word_addr[7:6];
        end
      end
    end
  end

  // address registers at the sram
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_enable <= 1'b0;
      l1_write  <= 1'b0;
      l2_enable <= 1'b0;
      l2_write  <= 1'b0;
    end else begin
      l1_write  <= write_slot_l1 && pending_l1;
      l2_write  <= write_slot_l2 && pending_l2;
      l1_enable <= write_slot_l1 ? pending_l1 : !slot[2] && req_valid[slot_lane] && !req_band[slot_lane];
      l2_enable <= write_slot_l2 ? pending_l2 : slot[2] && req_valid[slot_lane] && req_band[slot_lane];
    end
  end

  always_ff @(posedge core_clk) begin
    l1_addr <= write_slot_l1 ? word_addr : req_addr[slot_lane];
    l2_addr <= write_slot_l2 ? word_addr : req_addr[slot_lane];
  end

  // response pipeline, one read per cycle over both buffers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      access_valid <= 1'b0;
      rsp_valid    <= 4'b0000;
    end else begin
      issue_valid  <= req_valid[slot_lane] && req_band[slot_lane] == slot[2];
      access_valid <= issue_valid;
      for (int k = 0; k < 4; k++) begin
        rsp_valid[k] <= access_valid && access_lane == 2'(k);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    issue_band  <= slot[2];
    issue_lane  <= slot_lane;
    access_band <= issue_band;
    access_lane <= issue_lane;
    rsp_band    <= access_band;
  end

  // read data registers at the sram pins
  always_ff @(posedge core_clk) begin
    read_l1 <= l1_rdata;
    read_l2 <= l2_rdata;
  end

  assign rsp_data = rsp_band ? read_l2 : read_l1;

endmodule
