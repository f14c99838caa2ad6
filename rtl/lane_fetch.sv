module lane_fetch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_band,
  input  logic [1:0]  start_ring,
  input  logic        run,
  input  logic        flush,

  output logic        smp_req_valid,
  output logic        smp_req_band,
  output logic [7:0]  smp_req_addr,
  input  logic        smp_take_l1,
  input  logic        smp_take_l2,
  input  logic        smp_rsp_valid,
  input  logic [63:0] smp_rsp_data,

  output logic        sample_valid,
  output logic [7:0]  sample,
  output logic        samples_done,
  output logic        quiet
);

  localparam int DEPTH = 3;

  logic [6:0]  words_left;
  logic [5:0]  word_index;
  logic        band;
  logic [1:0]  ring;
  logic [1:0]  outstanding;

  logic [63:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  count;
  logic [2:0]  sample_index;
  logic [9:0]  samples_left;

  logic        take;
  logic        issue;
  logic        push;
  logic        pop;

  assign take = smp_req_valid & (smp_req_band ? smp_take_l2 : smp_take_l1);

  // three words in hand or in flight keep one sample a cycle through the eight-cycle slot wheel
  assign issue = (!smp_req_valid || take) && words_left != 7'd0 && !flush
                 && (3'(count) + 3'(outstanding) + 3'(smp_req_valid)) < 3'd3;

  assign sample_valid = run && !flush && count != 2'd0 && samples_left != 10'd0;
  assign sample = entry[read_pointer][8 * sample_index +: 8];
  assign push = smp_rsp_valid & ~flush;
  assign pop = sample_valid && sample_index == 3'd7;
  assign samples_done = (samples_left == 10'd0);
  assign quiet = !smp_req_valid && outstanding == 2'd0;

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_req_valid <= 1'b0;
      smp_req_band <= 1'b0;
      smp_req_addr <= '0;
      words_left <= '0;
      word_index <= '0;
      band <= 1'b0;
      ring <= '0;
      outstanding <= '0;
    end else begin
      if (start) begin
        words_left <= 7'd64;
        word_index <= '0;
        band <= start_band;
        ring <= start_ring;
      end else if (flush) begin
        words_left <= '0;
      end else if (issue) begin
        words_left <= words_left - 7'd1;
        word_index <= word_index + 6'd1;
      end

      if (issue) begin
        smp_req_valid <= 1'b1;
        smp_req_band <= band;
        smp_req_addr <= {ring, word_index};
      end else if (take) begin
        smp_req_valid <= 1'b0;
      end

      outstanding <= outstanding + 2'(take) - 2'(smp_rsp_valid);
    end
  end

  // word buffer
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= smp_rsp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      sample_index <= '0;
      samples_left <= '0;
    end else begin
      if (flush) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (push)
          write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
        if (pop)
          read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
        count <= count + 2'(push) - 2'(pop);
      end

      if (start) begin
        samples_left <= 10'd512;
        sample_index <= '0;
      end else if (flush) begin
        samples_left <= '0;
      end else if (sample_valid) begin
        samples_left <= samples_left - 10'd1;
        sample_index <= sample_index + 3'd1;
      end
    end
  end

endmodule
