module anticosti (
  input  wire        core_clk,
  input  wire        sample_clk,
  input  wire  [3:0] sample_l1_i,
  input  wire  [3:0] sample_l1_q,
  input  wire  [3:0] sample_l2_i,
  input  wire  [3:0] sample_l2_q,
  input  wire        host_clk,
  input  wire        host_rx_frame,
  input  wire  [3:0] host_rx_data,
  input  wire        time_mark,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire  [3:0] scan_in,
  output wire        host_tx_frame,
  output wire  [3:0] host_tx_data,
  output wire        epoch_strobe,
  output wire  [3:0] scan_out
);

  logic                  pin_core_clk;
  logic                  pin_sample_clk;
  logic [3:0]            pin_sample_l1_i;
  logic [3:0]            pin_sample_l1_q;
  logic [3:0]            pin_sample_l2_i;
  logic [3:0]            pin_sample_l2_q;
  logic                  pin_host_clk;
  logic                  pin_host_rx_frame;
  logic [3:0]            pin_host_rx_data;
  logic                  pin_time_mark;
  logic                  pin_rst_n;
  logic                  pin_test_mode;
  logic                  pin_scan_en;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]            pin_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  pad_host_tx_frame;
  logic [3:0]            pad_host_tx_data;
  logic                  pad_epoch_strobe;
  logic [3:0]            pad_scan_out;

  logic                  core_clock;
  logic                  sample_clock;
  logic                  host_clock;
  logic                  core_rst_n;
  logic                  sample_rst_n;
  logic                  host_rst_n;
  logic                  core_ready;
  logic                  core_ready_sample;
  logic                  core_ready_host;

  logic [63:0]           word_l1;
  logic [63:0]           word_l2;
  logic                  word_toggle;
  logic                  sample_live;
  logic [31:0]           sample_index;
  logic [31:0]           mark_stamp;
  logic                  mark_toggle;
  logic                  mark_lost_toggle;
  logic                  mark_lost;

  logic                  sbuf_l1_enable;
  logic                  sbuf_l1_write;
  logic [7:0]            sbuf_l1_addr;
  logic [63:0]           sbuf_l1_wdata;
  logic [63:0]           sbuf_l1_rdata;
  logic                  sbuf_l2_enable;
  logic                  sbuf_l2_write;
  logic [7:0]            sbuf_l2_addr;
  logic [63:0]           sbuf_l2_wdata;
  logic [63:0]           sbuf_l2_rdata;
  logic                  block_done;
  logic [1:0]            block_ring;

  logic                  blk_valid;
  logic [1:0]            blk_ring;
  logic                  blk_first;
  logic                  blk_last;
  logic [15:0]           blk_epoch;
  logic [15:0]           epoch;
  logic                  epoch_tick;

  logic [3:0]            smp_req_valid;
  logic [3:0]            smp_req_band;
  logic [3:0][7:0]       smp_req_addr;
  logic [3:0]            smp_take_l1;
  logic [3:0]            smp_take_l2;
  logic [3:0]            smp_rsp_valid;
  logic [63:0]           smp_rsp_data;
  logic [3:0]            cfg_valid;
  logic [3:0]            cfg_ready;
  logic [2:0]            cfg_chan;
  logic [2:0]            cfg_kind;
  logic [79:0]           cfg_data;
  logic [23:0]           cfg_floor;
  logic [3:0]            est_evt_valid;
  logic [3:0]            est_evt_ready;
  logic [3:0][2:0]       est_evt_chan;
  logic [3:0][15:0]      est_evt_epoch;
  logic [3:0][2:0]       est_evt_flags;
  logic [3:0][31:0]      est_evt_pi;
  logic [3:0][31:0]      est_evt_pq;
  logic [3:0]            est_rd_valid;
  logic [7:0]            est_rd_addr;
  logic [3:0]            est_rd_ready;
  logic [3:0]            est_rd_data_valid;
  logic [3:0][63:0]      est_rd_data;
  logic [3:0]            stat_busy;
  logic [3:0]            stat_overrun;
  logic [3:0]            stat_cfg_drop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]            lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                  rx_write;
  logic [4:0]            rx_write_entry;
  logic                  rx_full;
  logic                  rx_empty;
  logic [4:0]            rx_entry;
  logic                  rx_ready;
  logic                  short_epochs;
  logic                  status_request;
  logic                  status_taken;
  logic                  report_busy;
  logic [84:0]           status_report;
  logic                  hist_request;
  logic [1:0]            hist_lane;
  logic [7:0]            hist_word;
  logic                  debug_busy;
  logic                  dump_valid;
  logic                  dump_taken;
  logic [1:0]            dump_lane;
  logic [7:0]            dump_word;
  logic [63:0]           dump_data;
  logic                  error_framing;
  logic                  error_unknown;
  logic                  error_field;
  logic                  error_overflow;

  logic                  req_valid;
  logic [4:0]            req_chan;
  logic [15:0]           req_epoch;
  logic                  hist_rd_valid;
  logic [1:0]            hist_rd_lane;
  logic [7:0]            hist_rd_addr;
  logic                  hist_rd_ready;
  logic                  hist_rd_data_valid;
  logic [63:0]           hist_rd_data;
  logic                  ref_wr_valid;
  logic [7:0]            ref_wr_addr;
  logic [15:0]           ref_wr_data;
  logic                  ref_wr_ready;
  logic                  ref_enable;
  logic                  ref_write;
  logic [7:0]            ref_addr;
  logic [15:0]           ref_wdata;
  logic [15:0]           ref_rdata;
  logic                  res_valid;
  logic                  res_ready;
  logic [4:0]            res_chan;
  logic [15:0]           res_epoch;
  logic [7:0]            res_result;
  logic [15:0]           res_tau;
  logic [15:0]           res_amp_los;
  logic [15:0]           res_delay;
  logic [15:0]           res_amp_refl;
  logic [15:0]           fit_cycles_max;
  logic [23:0]           busy_cycles;

  logic                  head_valid;
  logic [2:0]            head_kind;
  logic [95:0]           head_payload;
  logic                  head_pop;
  logic                  tx_write;
  logic [4:0]            tx_write_entry;
  logic [5:0]            tx_level;
  logic                  tx_empty;
  logic [4:0]            tx_entry;
  logic                  tx_read;

  // signal pads
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_pad_core_clk (.pad (core_clk), .p2c (pin_core_clk));
  sg13g2_IOPadIn u_pad_sample_clk (.pad (sample_clk), .p2c (pin_sample_clk));
  sg13g2_IOPadIn u_pad_sample_l1_i_0 (.pad (sample_l1_i[0]), .p2c (pin_sample_l1_i[0]));
  sg13g2_IOPadIn u_pad_sample_l1_i_1 (.pad (sample_l1_i[1]), .p2c (pin_sample_l1_i[1]));
  sg13g2_IOPadIn u_pad_sample_l1_i_2 (.pad (sample_l1_i[2]), .p2c (pin_sample_l1_i[2]));
  sg13g2_IOPadIn u_pad_sample_l1_i_3 (.pad (sample_l1_i[3]), .p2c (pin_sample_l1_i[3]));
  sg13g2_IOPadIn u_pad_sample_l1_q_0 (.pad (sample_l1_q[0]), .p2c (pin_sample_l1_q[0]));
  sg13g2_IOPadIn u_pad_sample_l1_q_1 (.pad (sample_l1_q[1]), .p2c (pin_sample_l1_q[1]));
  sg13g2_IOPadIn u_pad_sample_l1_q_2 (.pad (sample_l1_q[2]), .p2c (pin_sample_l1_q[2]));
  sg13g2_IOPadIn u_pad_sample_l1_q_3 (.pad (sample_l1_q[3]), .p2c (pin_sample_l1_q[3]));
  sg13g2_IOPadIn u_pad_sample_l2_i_0 (.pad (sample_l2_i[0]), .p2c (pin_sample_l2_i[0]));
  sg13g2_IOPadIn u_pad_sample_l2_i_1 (.pad (sample_l2_i[1]), .p2c (pin_sample_l2_i[1]));
  sg13g2_IOPadIn u_pad_sample_l2_i_2 (.pad (sample_l2_i[2]), .p2c (pin_sample_l2_i[2]));
  sg13g2_IOPadIn u_pad_sample_l2_i_3 (.pad (sample_l2_i[3]), .p2c (pin_sample_l2_i[3]));
  sg13g2_IOPadIn u_pad_sample_l2_q_0 (.pad (sample_l2_q[0]), .p2c (pin_sample_l2_q[0]));
  sg13g2_IOPadIn u_pad_sample_l2_q_1 (.pad (sample_l2_q[1]), .p2c (pin_sample_l2_q[1]));
  sg13g2_IOPadIn u_pad_sample_l2_q_2 (.pad (sample_l2_q[2]), .p2c (pin_sample_l2_q[2]));
  sg13g2_IOPadIn u_pad_sample_l2_q_3 (.pad (sample_l2_q[3]), .p2c (pin_sample_l2_q[3]));
  sg13g2_IOPadIn u_pad_host_clk (.pad (host_clk), .p2c (pin_host_clk));
  sg13g2_IOPadIn u_pad_host_rx_frame (.pad (host_rx_frame), .p2c (pin_host_rx_frame));
  sg13g2_IOPadIn u_pad_host_rx_data_0 (.pad (host_rx_data[0]), .p2c (pin_host_rx_data[0]));
  sg13g2_IOPadIn u_pad_host_rx_data_1 (.pad (host_rx_data[1]), .p2c (pin_host_rx_data[1]));
  sg13g2_IOPadIn u_pad_host_rx_data_2 (.pad (host_rx_data[2]), .p2c (pin_host_rx_data[2]));
  sg13g2_IOPadIn u_pad_host_rx_data_3 (.pad (host_rx_data[3]), .p2c (pin_host_rx_data[3]));
  sg13g2_IOPadIn u_pad_time_mark (.pad (time_mark), .p2c (pin_time_mark));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (pin_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (pin_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (pin_scan_en));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad (scan_in[0]), .p2c (pin_scan_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad (scan_in[1]), .p2c (pin_scan_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad (scan_in[2]), .p2c (pin_scan_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad (scan_in[3]), .p2c (pin_scan_in[3]));
  sg13g2_IOPadOut16mA u_pad_host_tx_frame (.pad (host_tx_frame), .c2p (pad_host_tx_frame));
  sg13g2_IOPadOut16mA u_pad_host_tx_data_0 (.pad (host_tx_data[0]), .c2p (pad_host_tx_data[0]));
  sg13g2_IOPadOut16mA u_pad_host_tx_data_1 (.pad (host_tx_data[1]), .c2p (pad_host_tx_data[1]));
  sg13g2_IOPadOut16mA u_pad_host_tx_data_2 (.pad (host_tx_data[2]), .c2p (pad_host_tx_data[2]));
  sg13g2_IOPadOut16mA u_pad_host_tx_data_3 (.pad (host_tx_data[3]), .c2p (pad_host_tx_data[3]));
  sg13g2_IOPadOut16mA u_pad_epoch_strobe (.pad (epoch_strobe), .c2p (pad_epoch_strobe));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad (scan_out[0]), .c2p (pad_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad (scan_out[1]), .c2p (pad_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad (scan_out[2]), .c2p (pad_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad (scan_out[3]), .c2p (pad_scan_out[3]));

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_5 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();
  /* verilator lint_on PINMISSING */

  // test clocks, the sample and host domains run on core_clk in scan
  assign core_clock = pin_core_clk;

  clock_mux u_sample_clock_mux (
    .clk0   (pin_sample_clk),
    .clk1   (pin_core_clk),
    .select (pin_test_mode),
    .clk    (sample_clock)
  );

  clock_mux u_host_clock_mux (
    .clk0   (pin_host_clk),
    .clk1   (pin_core_clk),
    .select (pin_test_mode),
    .clk    (host_clock)
  );

  // resets
  reset_sync u_core_reset (
    .clk        (core_clock),
    .rst_n      (pin_rst_n),
    .test_mode  (pin_test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_sample_reset (
    .clk        (sample_clock),
    .rst_n      (pin_rst_n),
    .test_mode  (pin_test_mode),
    .rst_n_sync (sample_rst_n)
  );

  reset_sync u_host_reset (
    .clk        (host_clock),
    .rst_n      (pin_rst_n),
    .test_mode  (pin_test_mode),
    .rst_n_sync (host_rst_n)
  );

  // core-ready flag for the other domains
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // These synchronizers are cleared by the pin alone, so that they already count while their
  // own domain is held in reset. Their release is safe because core_ready is low until later.
  sync_2ff u_sample_core_ready (
    .clk   (sample_clock),
    .rst_n (pin_rst_n),
    .d     (core_ready),
    .q     (core_ready_sample)
  );

  sync_2ff u_host_core_ready (
    .clk   (host_clock),
    .rst_n (pin_rst_n),
    .d     (core_ready),
    .q     (core_ready_host)
  );

  // sample domain
  sample_capture u_capture (
    .sample_clk   (sample_clock),
    .rst_n        (sample_rst_n),
    .core_ready   (core_ready_sample),
    .l1_i         (pin_sample_l1_i),
    .l1_q         (pin_sample_l1_q),
    .l2_i         (pin_sample_l2_i),
    .l2_q         (pin_sample_l2_q),
    .word_l1      (word_l1),
    .word_l2      (word_l2),
    .word_toggle  (word_toggle),
    .live         (sample_live),
    .sample_index (sample_index)
  );

  time_mark_stamp u_mark (
    .sample_clk   (sample_clock),
    .rst_n        (sample_rst_n),
    .time_mark    (pin_time_mark),
    .live         (sample_live),
    .sample_index (sample_index),
    .stamp        (mark_stamp),
    .stamp_toggle (mark_toggle),
    .lost_toggle  (mark_lost_toggle)
  );

  // sample buffers
  sbuf_wheel u_wheel (
    .core_clk    (core_clock),
    .rst_n       (core_rst_n),
    .word_l1     (word_l1),
    .word_l2     (word_l2),
    .word_toggle (word_toggle),
    .req_valid   (smp_req_valid),
    .req_band    (smp_req_band),
    .req_addr    (smp_req_addr),
    .take_l1     (smp_take_l1),
    .take_l2     (smp_take_l2),
    .rsp_valid   (smp_rsp_valid),
    .rsp_data    (smp_rsp_data),
    .block_done  (block_done),
    .block_ring  (block_ring),
    .l1_enable   (sbuf_l1_enable),
    .l1_write    (sbuf_l1_write),
    .l1_addr     (sbuf_l1_addr),
    .l1_wdata    (sbuf_l1_wdata),
    .l1_rdata    (sbuf_l1_rdata),
    .l2_enable   (sbuf_l2_enable),
    .l2_write    (sbuf_l2_write),
    .l2_addr     (sbuf_l2_addr),
    .l2_wdata    (sbuf_l2_wdata),
    .l2_rdata    (sbuf_l2_rdata)
  );

  sram_256x64 u_sbuf_l1 (
    .clk   (core_clock),
    .enable (sbuf_l1_enable),
    .write (sbuf_l1_write),
    .addr  (sbuf_l1_addr),
    .wdata (sbuf_l1_wdata),
    .rdata (sbuf_l1_rdata)
  );

  sram_256x64 u_sbuf_l2 (
    .clk   (core_clock),
    .enable (sbuf_l2_enable),
    .write (sbuf_l2_write),
    .addr  (sbuf_l2_addr),
    .wdata (sbuf_l2_wdata),
    .rdata (sbuf_l2_rdata)
  );

  epoch_timer u_epoch (
    .core_clk     (core_clock),
    .rst_n        (core_rst_n),
    .block_done   (block_done),
    .block_ring   (block_ring),
    .short_epochs (short_epochs),
    .blk_valid    (blk_valid),
    .blk_ring     (blk_ring),
    .blk_first    (blk_first),
    .blk_last     (blk_last),
    .blk_epoch    (blk_epoch),
    .epoch        (epoch),
    .epoch_tick   (epoch_tick),
    .epoch_strobe (pad_epoch_strobe)
  );

  // host receive
  host_rx u_host_rx (
    .host_clk   (host_clock),
    .rst_n      (host_rst_n),
    .core_ready (core_ready_host),
    .rx_frame   (pin_host_rx_frame),
    .rx_data    (pin_host_rx_data),
    .fifo_full  (rx_full),
    .fifo_write (rx_write),
    .fifo_entry (rx_write_entry)
  );

  async_fifo #(
    .WIDTH     (5),
    .ADDR_BITS (6)
  ) u_rx_fifo (
    .wr_clk   (host_clock),
    .wr_rst_n (host_rst_n),
    .wr_valid (rx_write),
    .wr_data  (rx_write_entry),
    .wr_full  (rx_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_level (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk   (core_clock),
    .rd_rst_n (core_rst_n),
    .rd_ready (rx_ready),
    .rd_empty (rx_empty),
    .rd_data  (rx_entry)
  );

  packet_decoder u_decoder (
    .core_clk       (core_clock),
    .rst_n          (core_rst_n),
    .rx_empty       (rx_empty),
    .rx_entry       (rx_entry),
    .rx_ready       (rx_ready),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_chan       (cfg_chan),
    .cfg_kind       (cfg_kind),
    .cfg_data       (cfg_data),
    .cfg_floor      (cfg_floor),
    .short_epochs   (short_epochs),
    .ref_wr_valid   (ref_wr_valid),
    .ref_wr_ready   (ref_wr_ready),
    .ref_wr_addr    (ref_wr_addr),
    .ref_wr_data    (ref_wr_data),
    .report_busy    (report_busy),
    .status_request (status_request),
    .hist_request   (hist_request),
    .hist_lane      (hist_lane),
    .hist_word      (hist_word),
    .error_framing  (error_framing),
    .error_unknown  (error_unknown),
    .error_field    (error_field),
    .error_overflow (error_overflow)
  );

  // history reads
  hist_reader u_hist_reader (
    .core_clk           (core_clock),
    .rst_n              (core_rst_n),
    .hist_rd_valid      (hist_rd_valid),
    .hist_rd_lane       (hist_rd_lane),
    .hist_rd_addr       (hist_rd_addr),
    .hist_rd_ready      (hist_rd_ready),
    .hist_rd_data_valid (hist_rd_data_valid),
    .hist_rd_data       (hist_rd_data),
    .debug_request      (hist_request),
    .debug_lane         (hist_lane),
    .debug_word         (hist_word),
    .debug_busy         (debug_busy),
    .dump_valid         (dump_valid),
    .dump_taken         (dump_taken),
    .dump_lane          (dump_lane),
    .dump_word          (dump_word),
    .dump_data          (dump_data),
    .est_rd_valid       (est_rd_valid),
    .est_rd_addr        (est_rd_addr),
    .est_rd_ready       (est_rd_ready),
    .est_rd_data_valid  (est_rd_data_valid),
    .est_rd_data        (est_rd_data)
  );

  status_regs u_status (
    .core_clk       (core_clock),
    .rst_n          (core_rst_n),
    .stat_busy      (stat_busy),
    .stat_overrun   (stat_overrun),
    .stat_cfg_drop  (stat_cfg_drop),
    .error_framing  (error_framing),
    .error_unknown  (error_unknown),
    .error_field    (error_field),
    .error_overflow (error_overflow),
    .mark_lost      (mark_lost),
    .epoch          (epoch),
    .fit_cycles_max (fit_cycles_max),
    .busy_cycles    (busy_cycles),
    .report_taken   (status_taken),
    .report         (status_report)
  );

  // measurements
  meas_queue u_queue (
    .core_clk         (core_clock),
    .rst_n            (core_rst_n),
    .mark_stamp       (mark_stamp),
    .mark_toggle      (mark_toggle),
    .mark_lost_toggle (mark_lost_toggle),
    .mark_lost        (mark_lost),
    .status_request   (status_request),
    .status_report    (status_report),
    .status_taken     (status_taken),
    .debug_busy       (debug_busy),
    .report_busy      (report_busy),
    .dump_valid       (dump_valid),
    .dump_taken       (dump_taken),
    .dump_lane        (dump_lane),
    .dump_word        (dump_word),
    .dump_data        (dump_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_chan         (res_chan),
    .res_epoch        (res_epoch),
    .res_result       (res_result),
    .res_tau          (res_tau),
    .res_amp_los      (res_amp_los),
    .res_delay        (res_delay),
    .res_amp_refl     (res_amp_refl),
    .evt_valid        (est_evt_valid),
    .evt_ready        (est_evt_ready),
    .evt_chan         (est_evt_chan),
    .evt_epoch        (est_evt_epoch),
    .evt_flags        (est_evt_flags),
    .evt_pi           (est_evt_pi),
    .evt_pq           (est_evt_pq),
    .req_valid        (req_valid),
    .req_chan         (req_chan),
    .req_epoch        (req_epoch),
    .head_valid       (head_valid),
    .head_kind        (head_kind),
    .head_payload     (head_payload),
    .pop              (head_pop)
  );

  // host transmit
  packet_encoder u_encoder (
    .core_clk     (core_clock),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_kind    (head_kind),
    .head_payload (head_payload),
    .pop          (head_pop),
    .tx_level     (tx_level),
    .tx_write     (tx_write),
    .tx_entry     (tx_write_entry)
  );

  async_fifo #(
    .WIDTH     (5),
    .ADDR_BITS (5)
  ) u_tx_fifo (
    .wr_clk   (core_clock),
    .wr_rst_n (core_rst_n),
    .wr_valid (tx_write),
    .wr_data  (tx_write_entry),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_full  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wr_level (tx_level),
    .rd_clk   (host_clock),
    .rd_rst_n (host_rst_n),
    .rd_ready (tx_read),
    .rd_empty (tx_empty),
    .rd_data  (tx_entry)
  );

  host_tx u_host_tx (
    .host_clk   (host_clock),
    .rst_n      (host_rst_n),
    .core_ready (core_ready_host),
    .fifo_empty (tx_empty),
    .fifo_entry (tx_entry),
    .fifo_read  (tx_read),
    .tx_frame   (pad_host_tx_frame),
    .tx_data    (pad_host_tx_data)
  );

  // estimator and reference table
  estimator u_est (
    .core_clk           (core_clock),
    .rst_n              (core_rst_n),
    .test_mode          (pin_test_mode),
    .req_valid          (req_valid),
    .req_chan           (req_chan),
    .req_epoch          (req_epoch),
    .hist_rd_valid      (hist_rd_valid),
    .hist_rd_lane       (hist_rd_lane),
    .hist_rd_addr       (hist_rd_addr),
    .hist_rd_ready      (hist_rd_ready),
    .hist_rd_data_valid (hist_rd_data_valid),
    .hist_rd_data       (hist_rd_data),
    .ref_wr_valid       (ref_wr_valid),
    .ref_wr_addr        (ref_wr_addr),
    .ref_wr_data        (ref_wr_data),
    .ref_wr_ready       (ref_wr_ready),
    .ref_enable         (ref_enable),
    .ref_write          (ref_write),
    .ref_addr           (ref_addr),
    .ref_wdata          (ref_wdata),
    .ref_rdata          (ref_rdata),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_chan           (res_chan),
    .res_epoch          (res_epoch),
    .res_result         (res_result),
    .res_tau            (res_tau),
    .res_amp_los        (res_amp_los),
    .res_delay          (res_delay),
    .res_amp_refl       (res_amp_refl),
    .epoch_tick         (epoch_tick),
    .fit_cycles_max     (fit_cycles_max),
    .busy_cycles        (busy_cycles)
  );

  sram_256x16 u_ref (
    .clk   (core_clock),
    .enable (ref_enable),
    .write (ref_write),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .rdata (ref_rdata)
  );

  // scan ports are joined to the chains after placement
  assign pad_scan_out = 4'b0000;

  // lanes
  corr_lane u_lane0 (
    .core_clk          (core_clock),
    .rst_n             (core_rst_n),
    .test_mode         (pin_test_mode),
    .scan_en           (pin_scan_en),
    .scan_in           (pin_scan_in[0]),
    .scan_out          (lane_scan_out[0]),
    .smp_req_valid     (smp_req_valid[0]),
    .smp_req_band      (smp_req_band[0]),
    .smp_req_addr      (smp_req_addr[0]),
    .smp_take_l1       (smp_take_l1[0]),
    .smp_take_l2       (smp_take_l2[0]),
    .smp_rsp_valid     (smp_rsp_valid[0]),
    .smp_rsp_data      (smp_rsp_data),
    .cfg_valid         (cfg_valid[0]),
    .cfg_ready         (cfg_ready[0]),
    .cfg_chan          (cfg_chan),
    .cfg_kind          (cfg_kind),
    .cfg_data          (cfg_data),
    .cfg_floor         (cfg_floor),
    .est_evt_valid     (est_evt_valid[0]),
    .est_evt_ready     (est_evt_ready[0]),
    .est_evt_chan      (est_evt_chan[0]),
    .est_evt_epoch     (est_evt_epoch[0]),
    .est_evt_flags     (est_evt_flags[0]),
    .est_evt_pi        (est_evt_pi[0]),
    .est_evt_pq        (est_evt_pq[0]),
    .est_rd_valid      (est_rd_valid[0]),
    .est_rd_addr       (est_rd_addr),
    .est_rd_ready      (est_rd_ready[0]),
    .est_rd_data_valid (est_rd_data_valid[0]),
    .est_rd_data       (est_rd_data[0]),
    .blk_valid         (blk_valid),
    .blk_ring          (blk_ring),
    .blk_first         (blk_first),
    .blk_last          (blk_last),
    .blk_epoch         (blk_epoch),
    .stat_busy         (stat_busy[0]),
    .stat_overrun      (stat_overrun[0]),
    .stat_cfg_drop     (stat_cfg_drop[0])
  );

  corr_lane u_lane1 (
    .core_clk          (core_clock),
    .rst_n             (core_rst_n),
    .test_mode         (pin_test_mode),
    .scan_en           (pin_scan_en),
    .scan_in           (pin_scan_in[1]),
    .scan_out          (lane_scan_out[1]),
    .smp_req_valid     (smp_req_valid[1]),
    .smp_req_band      (smp_req_band[1]),
    .smp_req_addr      (smp_req_addr[1]),
    .smp_take_l1       (smp_take_l1[1]),
    .smp_take_l2       (smp_take_l2[1]),
    .smp_rsp_valid     (smp_rsp_valid[1]),
    .smp_rsp_data      (smp_rsp_data),
    .cfg_valid         (cfg_valid[1]),
    .cfg_ready         (cfg_ready[1]),
    .cfg_chan          (cfg_chan),
    .cfg_kind          (cfg_kind),
    .cfg_data          (cfg_data),
    .cfg_floor         (cfg_floor),
    .est_evt_valid     (est_evt_valid[1]),
    .est_evt_ready     (est_evt_ready[1]),
    .est_evt_chan      (est_evt_chan[1]),
    .est_evt_epoch     (est_evt_epoch[1]),
    .est_evt_flags     (est_evt_flags[1]),
    .est_evt_pi        (est_evt_pi[1]),
    .est_evt_pq        (est_evt_pq[1]),
    .est_rd_valid      (est_rd_valid[1]),
    .est_rd_addr       (est_rd_addr),
    .est_rd_ready      (est_rd_ready[1]),
    .est_rd_data_valid (est_rd_data_valid[1]),
    .est_rd_data       (est_rd_data[1]),
    .blk_valid         (blk_valid),
    .blk_ring          (blk_ring),
    .blk_first         (blk_first),
    .blk_last          (blk_last),
    .blk_epoch         (blk_epoch),
    .stat_busy         (stat_busy[1]),
    .stat_overrun      (stat_overrun[1]),
    .stat_cfg_drop     (stat_cfg_drop[1])
  );

  corr_lane u_lane2 (
    .core_clk          (core_clock),
    .rst_n             (core_rst_n),
    .test_mode         (pin_test_mode),
    .scan_en           (pin_scan_en),
    .scan_in           (pin_scan_in[2]),
    .scan_out          (lane_scan_out[2]),
    .smp_req_valid     (smp_req_valid[2]),
    .smp_req_band      (smp_req_band[2]),
    .smp_req_addr      (smp_req_addr[2]),
    .smp_take_l1       (smp_take_l1[2]),
    .smp_take_l2       (smp_take_l2[2]),
    .smp_rsp_valid     (smp_rsp_valid[2]),
    .smp_rsp_data      (smp_rsp_data),
    .cfg_valid         (cfg_valid[2]),
    .cfg_ready         (cfg_ready[2]),
    .cfg_chan          (cfg_chan),
    .cfg_kind          (cfg_kind),
    .cfg_data          (cfg_data),
    .cfg_floor         (cfg_floor),
    .est_evt_valid     (est_evt_valid[2]),
    .est_evt_ready     (est_evt_ready[2]),
    .est_evt_chan      (est_evt_chan[2]),
    .est_evt_epoch     (est_evt_epoch[2]),
    .est_evt_flags     (est_evt_flags[2]),
    .est_evt_pi        (est_evt_pi[2]),
    .est_evt_pq        (est_evt_pq[2]),
    .est_rd_valid      (est_rd_valid[2]),
    .est_rd_addr       (est_rd_addr),
    .est_rd_ready      (est_rd_ready[2]),
    .est_rd_data_valid (est_rd_data_valid[2]),
    .est_rd_data       (est_rd_data[2]),
    .blk_valid         (blk_valid),
    .blk_ring          (blk_ring),
    .blk_first         (blk_first),
    .blk_last          (blk_last),
    .blk_epoch         (blk_epoch),
    .stat_busy         (stat_busy[2]),
    .stat_overrun      (stat_overrun[2]),
    .stat_cfg_drop     (stat_cfg_drop[2])
  );

  corr_lane u_lane3 (
    .core_clk          (core_clock),
    .rst_n             (core_rst_n),
    .test_mode         (pin_test_mode),
    .scan_en           (pin_scan_en),
    .scan_in           (pin_scan_in[3]),
    .scan_out          (lane_scan_out[3]),
    .smp_req_valid     (smp_req_valid[3]),
    .smp_req_band      (smp_req_band[3]),
    .smp_req_addr      (smp_req_addr[3]),
    .smp_take_l1       (smp_take_l1[3]),
    .smp_take_l2       (smp_take_l2[3]),
    .smp_rsp_valid     (smp_rsp_valid[3]),
    .smp_rsp_data      (smp_rsp_data),
    .cfg_valid         (cfg_valid[3]),
    .cfg_ready         (cfg_ready[3]),
    .cfg_chan          (cfg_chan),
    .cfg_kind          (cfg_kind),
    .cfg_data          (cfg_data),
    .cfg_floor         (cfg_floor),
    .est_evt_valid     (est_evt_valid[3]),
    .est_evt_ready     (est_evt_ready[3]),
    .est_evt_chan      (est_evt_chan[3]),
    .est_evt_epoch     (est_evt_epoch[3]),
    .est_evt_flags     (est_evt_flags[3]),
    .est_evt_pi        (est_evt_pi[3]),
    .est_evt_pq        (est_evt_pq[3]),
    .est_rd_valid      (est_rd_valid[3]),
    .est_rd_addr       (est_rd_addr),
    .est_rd_ready      (est_rd_ready[3]),
    .est_rd_data_valid (est_rd_data_valid[3]),
    .est_rd_data       (est_rd_data[3]),
    .blk_valid         (blk_valid),
    .blk_ring          (blk_ring),
    .blk_first         (blk_first),
    .blk_last          (blk_last),
    .blk_epoch         (blk_epoch),
    .stat_busy         (stat_busy[3]),
    .stat_overrun      (stat_overrun[3]),
    .stat_cfg_drop     (stat_cfg_drop[3])
  );
endmodule
