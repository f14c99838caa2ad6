module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 4
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_valid,
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_full,
  output logic [ADDR_BITS:0]   wr_level,

  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_ready,
  output logic                 rd_empty,
  output logic [WIDTH-1:0]     rd_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   storage [DEPTH];

  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_next;
  logic [ADDR_BITS:0] wr_gray_sync;

  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_step;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_step;
  logic               rd_take;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic [ADDR_BITS:0] rd_seen_bin;

  // write side
  assign wr_bin_next = wr_bin + {{ADDR_BITS{1'b0}}, wr_valid & ~wr_full};
  assign wr_gray_next = (wr_bin_next >> 1) ^ wr_bin_next;

  always_comb begin
    rd_seen_bin[ADDR_BITS] = rd_gray_sync[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      rd_seen_bin[i] = rd_seen_bin[i+1] ^ rd_gray_sync[i];
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin   <= '0;
      wr_gray  <= '0;
      wr_full  <= 1'b0;
      wr_level <= '0;
    end else begin
      wr_bin   <= wr_bin_next;
      wr_gray  <= wr_gray_next;
      wr_full  <= wr_gray_next == {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]};
      wr_level <= wr_bin_next - rd_seen_bin;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && !wr_full) begin
      storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // pointer crossings
  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_sync
    sync_2ff u_rd_gray (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );

    sync_2ff u_wr_gray (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  // read side, both outcomes of a read prepared so that rd_ready only selects between them
  assign rd_take = rd_ready & ~rd_empty;
  assign rd_bin_step = rd_bin + {{ADDR_BITS{1'b0}}, 1'b1};
  assign rd_gray_step = (rd_bin_step >> 1) ^ rd_bin_step;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_empty <= 1'b1;
    end else if (rd_take) begin
      rd_bin   <= rd_bin_step;
      rd_gray  <= rd_gray_step;
      rd_empty <= rd_gray_step == wr_gray_sync;
    end else begin
      rd_empty <= rd_gray == wr_gray_sync;
    end
  end

  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

endmodule
