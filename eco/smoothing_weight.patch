diff --git a/doc/interface.rst b/doc/interface.rst
index e4cda1a..9ad4e04 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -161,11 +161,11 @@ What reset does in each domain:
      - Not cleared
    * - ``core_clk``
      - channel enables (all 24 channels disabled), restart bits (all set),
-       history state of each channel (empty), lane schedules and pending
-       blocks, sample-buffer write pointer, slot wheel, epoch timer (block 0,
-       epoch 0), epoch length (32 blocks), prompt floor (256), packet decoder,
-       measurement queue, estimator, status flags, both FIFO pointers on the
-       core side
+       history state of each channel (empty), smoothing weights (all 1/8),
+       lane schedules and pending blocks, sample-buffer write pointer, slot
+       wheel, epoch timer (block 0, epoch 0), epoch length (32 blocks), prompt
+       floor (256), packet decoder, measurement queue, estimator, status
+       flags, both FIFO pointers on the core side
      - contents of all SRAMs: sample buffers, ``u_acc``, ``u_hist``, ``u_ref``
    * - ``sample_clk``
      - sample packing counter, sample count, held-word toggle, time-mark
@@ -298,8 +298,8 @@ channel ``c mod 6`` there.
      - band
      - 0 for L1 C/A, 1 for L2 CM
    * - 3:2
-     - reserved
-     - carried to the lane, ignored (reserved for the smoothing weight)
+     - weight
+     - smoothing weight: 0 for 1/8, 1 for 1/4, 2 for 1/16, 3 for 1/32
    * - 7:4
      - reserved
      - carried to the lane, ignored
@@ -484,10 +484,10 @@ never overflows it.
 Configuration rules
 -------------------
 
-Host-owned words (rates, code select, enable, band) can be written at any
-time. A rate or code select write reaches ``u_acc`` at once and takes effect at
-the channel's next context load. Enable and band are held in flops in the
-lane.
+Host-owned words (rates, code select, enable, band, weight) can be written at
+any time. A rate or code select write reaches ``u_acc`` at once and takes
+effect at the channel's next context load. Enable, band and weight are held
+in flops in the lane.
 
 Lane-owned words (carrier phase, code phase with generator state) are
 accepted only while the channel is disabled. A write to an enabled channel is
@@ -520,12 +520,23 @@ enables it or changes its band, and by every ``CODE_SEL``, ``CARR_PHASE`` and
   all three history slots, and later shapes by the smoothing rule.
 
 A ``CHAN_CTRL`` that leaves enable and band as they were does not restart the
-channel, and a dropped write restarts nothing. A restart that arrives while
-the channel's block is in flight applies from the channel's next block, so
-the epoch of the block in flight updates the history as usual, and the
-history is taken as empty from the next block on. The restart bit is cleared
-when the lane starts the channel's first block. Reset leaves the band as it
-was.
+channel, whatever its weight, and a dropped write restarts nothing. A restart
+that arrives while the channel's block is in flight applies from the
+channel's next block, so the epoch of the block in flight updates the
+history as usual, and the history is taken as empty from the next block on.
+The restart bit is cleared when the lane starts the channel's first block.
+Reset leaves the band as it was.
+
+Weight. The lane takes a channel's smoothing weight, like its band, when it
+starts the channel's block, and the update at the end of an epoch uses the
+weight taken for the epoch's last block. A weight written before the lane
+starts the channel's last block of an epoch applies to that epoch's update.
+One written later, while that block or its shape update is in progress,
+applies from the next epoch's update. The first good epoch after a restart
+fills all three slots whatever the weight, so a weight written with the
+restart acts first on the next good epoch. A partial or weak epoch updates
+nothing, and the next good epoch uses the weight taken for its own last
+block. Reset sets every weight to 0 (1/8).
 
 Channel scheduling
 ------------------
@@ -617,11 +628,15 @@ lane's shape unit. With prompt sums ``(PI, PQ)`` and tap sums ``(TI, TQ)``:
 4. For each tap ``n = ti*pi + tq*pq`` and
    ``shape = sat16((n * r) >>> 23)``, where sat16 saturates to
    [-32768, 32767]. The prompt tap's shape is forced to 16384 (1.0).
-5. Smoothing. ``smooth = smooth + ((shape - smooth) >>> 3)`` in 16 bits, the
-   difference taking 17 bits, so that the result lies between the old
-   smoothed value and the shape, once the history is filled. On the first
-   good epoch after a restart, newest, previous and smoothed shapes are all
-   set to the new shape.
+5. Smoothing. ``smooth = smooth + (((shape - smooth) >>> k) | s)`` in 16
+   bits, once the history is filled, where k is 3, 2, 4 or 5 for a weight
+   field of 0, 1, 2 or 3. For a field of 0, s is 0, so the step is truncated
+   as before. For the others, s is 1 when any of the k bits shifted out of the
+   difference is 1 (von Neumann rounding), so the smoothed shape reaches a
+   steady shape exactly and has no mean offset under noise. The difference
+   takes 17 bits, and the result needs no saturation, because it lies between
+   the old smoothed value and the shape. On the first good epoch after a
+   restart, newest, previous and smoothed shapes are all set to the new shape.
 
 A shape is 16 bits signed with 1.0 at 16384.
 
@@ -878,6 +893,9 @@ Where two requests can meet on one resource, the outcome is:
    * - disable of the channel in flight
      - the block is abandoned before its dump begins, and completed whole
        after that (see Configuration rules)
+   * - weight write to a channel during its shape update
+     - the update keeps the weight taken with the block; the new weight applies
+       from the next epoch's update (see Configuration rules)
    * - ``est_`` read against a shape update of the same lane
      - one ``u_hist`` access per cycle, the shape unit first; the read waits
        (``est_rd_ready`` low). A fit's burst reads a channel's words within
diff --git a/doc/specification.rst b/doc/specification.rst
index cfe4304..225fe4d 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -187,11 +187,18 @@ path.
 Four 16-bit shapes make one ``u_hist`` word. For each word the unit reads the
 smoothed shape, writes the new shape over the older of slots 0 and 1, and
 writes the smoothed shape updated by
-``smooth + ((shape - smooth) >>> 3)``, the fixed weight of 1/8. That is three
-``u_hist`` accesses per four taps, well within the eight cycles that the dump
-takes for four taps. The first complete shape that is not weak after a
-restart is written into all three slots. A weak or partial epoch leaves the
-history unchanged.
+``smooth + ((shape - smooth) >>> k)``, where 2\ :sup:`-k` is the channel's
+smoothing weight, from 1/4 to 1/32. At the weights other than 1/8 the step's
+lowest bit is set when a bit shifted out is set, which leaves the adder as it
+is. That is
+three ``u_hist`` accesses per four taps, well within the eight cycles that the
+dump takes for four taps. The sequencer takes the channel's weight with its
+band when it starts the channel's block, and the shape unit holds it from the
+prompt word to the end of the update, so that every word of a shape is
+updated with one weight. The unit still writes the last word of a shape after
+the sequencer has started the next channel. The first complete shape that is
+not weak after a restart is written into all three slots. A weak or partial
+epoch leaves the history unchanged.
 
 When the channel is done, the unit raises ``est_evt_valid`` with the channel,
 the epoch, the flags and the raw prompt sums, which become a ``PROMPT`` packet
@@ -220,11 +227,10 @@ taken. A lane-owned word is written only while its channel is disabled, and
 otherwise is dropped with a pulse on ``stat_cfg_drop``. A lane-owned word of a
 channel that was disabled after its block's dump began waits until that block's
 save is written. A ``CHAN_CTRL`` uses no ``u_acc`` cycle and is taken at once.
-It updates the enable and band flops and the restart bit. A disable abandons
-the channel's block only before its dump begins (interface, section
+It updates the enable, band and weight flops and the restart bit. A disable
+abandons the channel's block only before its dump begins (interface, section
 Configuration rules), so the shape unit never stops in the middle of an
-epoch. The frozen lane ignores control bits 7:2, but bits 3:2 reach the shape
-unit's spare cells for the late change.
+epoch. Control bits 7:4 are ignored.
 
 Scan and clock gates
 ~~~~~~~~~~~~~~~~~~~~
@@ -1204,6 +1210,14 @@ is tested where it stands, in all four places, by the chip testbench.
      - a satellite that clips every sample, tracked 0.55 chip late, which
        takes the sums of the taps around its path, tap 2 among them, down
        through -16384, in Q on one channel and in I on the other
+   * - ``weights``
+     - every smoothing weight, neighbours in a lane with different weights,
+       a weight field of 0 with bits 7:4 set, and taps saturated at +2.0 that
+       turn over to -2.0
+   * - ``weightchange``
+     - weights written in mid-epoch, in a weak epoch, with a restart, and in
+       an epoch's last block, before its prompt word and during its shape
+       update
 
 The sign-off command runs the testbench on the RTL and on both netlists, from
 random starts, and measures coverage and mutants. The bench cannot change
@@ -1254,22 +1268,29 @@ change a value where it is read.
      - with ``done``, by the estimator's reciprocal register
      - the partial quotient never shifts
 
-Late change provisions
-----------------------
-
-The late change turns the smoothing weight into a per-channel 2-bit field,
-from 1/4 to 1/32, in control bits 3:2 of ``CHAN_CTRL``. A field of 0 must keep
-the weight of 1/8, so that a host that writes the bits as zero sees no change.
-The frozen top already carries these bits through the packet decoder and
-``cfg_data`` into the lane, so neither the top nor the lane pins change.
-
-The frozen lane places a group of spare cells beside the shape unit. The
-change needs twelve weight flops (2 bits for each of six channels), a load
-mux for each because the library has no flop with an enable, a six-way write
-decode from ``cfg_chan`` and ``cfg_kind``, the per-channel select of the
-weight during the update, and a four-way shift mux across the 16-bit update
-datapath. That is
-about 16 flops and 60 gates, and the group is sized to hold them.
+The ``weights`` and ``weightchange`` runs and the weight arithmetic of the
+model were written together with the late change's RTL, not independently of
+it.
+
+Late change
+-----------
+
+The smoothing weight is a per-channel 2-bit field in control bits 3:2 of
+``CHAN_CTRL`` (interface, sections Packets from the host and Configuration
+rules). A field of 0 keeps the weight of 1/8, so that a host that writes the
+bits as zero sees no change. The top already carries these bits through the
+packet decoder and ``cfg_data`` into the lane, so neither the top nor the
+lane pins change.
+
+The lane gains 16 flops: 12 for the weights of its six channels, written with
+the enable and band, two for the working weight that the sequencer takes when
+it starts a channel's block, and two for the shape unit's copy, taken with
+the prompt word. With them come a load mux for each flop, because the library has no
+flop with an enable, the six-way write decode from ``cfg_chan`` and
+``cfg_kind``, the per-channel select of the weight, and a four-way shift mux
+across the 16-bit update datapath. The group of spare cells that the frozen
+lane places beside the shape unit holds 16 flops and about 60 gates, so the
+change takes all of its flops.
 
 The change is made as an ECO of the signed-off lane database with a separate
 sign-off variant and the same limits. Outline, pads, macro placement and pin
diff --git a/model/anticosti_model_channel.svh b/model/anticosti_model_channel.svh
index 7796a80..2cce4f7 100644
--- a/model/anticosti_model_channel.svh
+++ b/model/anticosti_model_channel.svh
@@ -61,6 +61,16 @@ function automatic void compute_shape(epoch_array_t sum_i, epoch_array_t sum_q,
   shape[PROMPT_TAP] = 16'(SHAPE_ONE);
 endfunction
 
+// smoothing weight field of CHAN_CTRL as a right shift: 0 is 1/8, 1 is 1/4, 2 is 1/16, 3 is 1/32
+function automatic int smooth_shift(logic [1:0] weight);
+  case (weight)
+    2'd1: return 2;
+    2'd2: return 4;
+    2'd3: return 5;
+    default: return 3;
+  endcase
+endfunction
+
 function automatic logic [63:0] shape_word(shape_vector_t shape, int word);
   logic [63:0] data;
   for (int i = 0; i < 4; i++) data[16 * i +: 16] = shape[4 * word + i];
@@ -118,9 +128,10 @@ class anticosti_channel;
     reset();
   endfunction
 
-  // reset leaves the SRAM words (sums, contexts, shapes) and the band as they were
+  // reset clears the enable and the weight, and leaves the SRAM words (sums, contexts, shapes) and the band as they were
   function void reset();
     control[0] = 1'b0;
+    control[3:2] = 2'd0;
     restart = 1'b1;
     block_restart = 1'b0;
     epoch_partial = 1'b0;
@@ -135,6 +146,10 @@ class anticosti_channel;
     return control[1];
   endfunction
 
+  function logic [1:0] weight();
+    return control[3:2];
+  endfunction
+
   // configuration writes
 
   function void write_control(logic [7:0] value);
@@ -284,8 +299,13 @@ class anticosti_channel;
     return dump_block(tap_i, tap_q, first_of_epoch, last_of_epoch, epoch, prompt_floor, prompt);
   endfunction
 
+  // The weight is the one in force when the lane started the epoch's last block. Weights
+  // 1/4 to 1/32 set the step's lowest bit when the shift drops a nonzero remainder, and 1/8
+  // truncates the step as the frozen design does.
   function void update_history(shape_vector_t shape);
     int difference;
+    int shift;
+    int step;
 
     if (!history_filled) begin
       history[0] = shape;
@@ -299,9 +319,12 @@ class anticosti_channel;
 
     newest_slot = 1 - newest_slot;
     history[newest_slot] = shape;
+    shift = smooth_shift(weight());
     for (int k = 0; k < TAPS; k++) begin
       difference = int'(shape[k]) - int'(history[2][k]);
-      history[2][k] = 16'(int'(history[2][k]) + (difference >>> SMOOTH_SHIFT));
+      step = difference >>> shift;
+      if (weight() != 2'd0 && difference % (1 << shift) != 0) step = step | 1;
+      history[2][k] = 16'(int'(history[2][k]) + step);
     end
   endfunction
 
diff --git a/model/anticosti_model_pkg.sv b/model/anticosti_model_pkg.sv
index d87bb10..b78f08c 100644
--- a/model/anticosti_model_pkg.sv
+++ b/model/anticosti_model_pkg.sv
@@ -14,7 +14,6 @@ package anticosti_model_pkg;
   localparam int SHAPE_WORDS = TAPS / 4;
   localparam int CHANNEL_HIST_WORDS = 3 * SHAPE_WORDS;
   localparam int LANE_HIST_WORDS = CHANNELS_PER_LANE * CHANNEL_HIST_WORDS;
-  localparam int SMOOTH_SHIFT = 3;
   localparam int SHAPE_ONE = 16384;
 
   localparam int CM_TAPS[11] = '{3, 4, 5, 6, 9, 11, 13, 16, 19, 21, 24};
diff --git a/rtl/corr_lane.sv b/rtl/corr_lane.sv
index 8c2b4eb..2dc397f 100644
--- a/rtl/corr_lane.sv
+++ b/rtl/corr_lane.sv
@@ -105,6 +105,7 @@ module corr_lane
   logic [CHANNELS_HERE-1:0] restart_set;
   logic [CHANNELS_HERE-1:0] begin_mask;
   logic [CHANNELS_HERE-1:0] update_mask;
+  logic [CHANNELS_HERE-1:0][1:0] weight;
 
   // configuration buffer
   logic        cfg_held;
@@ -134,6 +135,7 @@ module corr_lane
   logic        dump_odd;
   logic        work_restart;
   logic        work_band;
+  logic [1:0]  work_weight;
   logic        write_only;
   logic        dump_partial;
   logic        abandon;
@@ -395,10 +397,12 @@ module corr_lane
       partial <= '0;
       hist_empty <= '1;
       newest <= '0;
+      weight <= '0;
     end else begin
       if (cfg_done && cfg_channel_ok && cfg_held_kind == 3'd1) begin
         enable[cfg_held_chan] <= cfg_held_data[0];
         band[cfg_held_chan] <= cfg_held_data[1];
+        weight[cfg_held_chan] <= cfg_held_data[3:2];
       end
 
       restart <= (restart & ~begin_mask) | restart_set;
@@ -460,6 +464,7 @@ module corr_lane
       dump_odd <= 1'b0;
       work_restart <= 1'b0;
       work_band <= 1'b0;
+      work_weight <= 2'd0;
       write_only <= 1'b0;
       dump_partial <= 1'b0;
       stat_busy <= 1'b0;
@@ -477,9 +482,11 @@ module corr_lane
 
       tap_clear <= begin_channel;
 
+      // the weight is taken with the block, so that a write during the update waits for the next epoch
       if (begin_channel) begin
         work_restart <= restart[chan];
         work_band <= band[chan];
+        work_weight <= weight[chan];
       end
 
       if (state == LOAD)
@@ -718,6 +725,7 @@ module corr_lane
     .start_partial    (dump_partial),
     .start_empty      (hist_empty[chan]),
     .start_newest     (newest[chan]),
+    .start_weight     (work_weight),
     .floor_level      (cfg_floor),
     .busy             (shape_busy),
     .go               (shape_go),
diff --git a/rtl/lane_shape.sv b/rtl/lane_shape.sv
index 99c83e9..5eacbf3 100644
--- a/rtl/lane_shape.sv
+++ b/rtl/lane_shape.sv
@@ -13,6 +13,7 @@ module lane_shape
   input  logic        start_partial,
   input  logic        start_empty,
   input  logic        start_newest,
+  input  logic [1:0]  start_weight,
   input  logic [23:0] floor_level,
 
   output logic        busy,
@@ -68,6 +69,7 @@ module lane_shape
   logic        partial;
   logic        empty;
   logic        newest;
+  logic [1:0]  weight;
   logic        weak_epoch;
   logic [7:0]  base;
 
@@ -128,6 +130,8 @@ module lane_shape
   logic signed [15:0] shape_next;
   logic signed [15:0] old_smooth;
   logic signed [16:0] difference;
+  logic signed [15:0] smooth_step;
+  logic        smooth_sticky;
   logic signed [15:0] smooth_next;
 
   logic        read_now;
@@ -208,6 +212,7 @@ module lane_shape
       partial <= start_partial;
       empty <= start_empty;
       newest <= start_newest;
+      weight <= start_weight;
       base <= 8'(start_chan) * 8'(3 * WORDS);
     end
   end
@@ -334,7 +339,30 @@ module lane_shape
 
   assign old_smooth = hist_rdata[16 * lane +: 16];
   assign difference = 17'(shape) - 17'(old_smooth);
-  assign smooth_next = old_smooth + 16'(difference >>> 3);
+
+  // smoothing weight: 0 is 1/8, 1 is 1/4, 2 is 1/16, 3 is 1/32
+  always_comb begin
+    case (weight)
+      2'd1:    smooth_step = 16'(difference >>> 2);
+      2'd2:    smooth_step = 16'(difference >>> 4);
+      2'd3:    smooth_step = 16'(difference >>> 5);
+      default: smooth_step = 16'(difference >>> 3);
+    endcase
+  end
+
+  // Codes 1 to 3 set the step's lowest bit when a bit shifted out is set (von Neumann rounding),
+  // which removes the bias of truncation without a carry into the adder. Code 0 truncates, as the
+  // frozen lane does, so that a field of 0 keeps its results.
+  always_comb begin
+    case (weight)
+      2'd1:    smooth_sticky = |difference[1:0];
+      2'd2:    smooth_sticky = |difference[3:0];
+      2'd3:    smooth_sticky = |difference[4:0];
+      default: smooth_sticky = 1'b0;
+    endcase
+  end
+
+  assign smooth_next = old_smooth + {smooth_step[15:1], smooth_step[0] | smooth_sticky};
 
   // n times r in two halves of r, the low half first and kept shifted right by 9 bits
   assign r_source = (stream_now && !phase) ? r[17:9] : r[8:0];
diff --git a/tb/anticosti_tb_runs.svh b/tb/anticosti_tb_runs.svh
index 8edef4d..36c30bf 100644
--- a/tb/anticosti_tb_runs.svh
+++ b/tb/anticosti_tb_runs.svh
@@ -1280,6 +1280,183 @@
       end
     endtask
 
+    // weights: every smoothing weight, with saturated taps
+
+    task automatic enable_weighted(int channel, bit band, logic [1:0] weight);
+      write_config(chan_ctrl_packet(channel, {4'd0, weight, band, 1'b1}));
+    endtask
+
+    task automatic start_weighted(int channels[$], logic [1:0] weights[$], real code_offset, output int first_block);
+      first_block = current_block() + 3 + int'($floor(3300.0 * channels.size() / (512.0 * sample_period)));
+      foreach (channels[n]) start_channel(channels[n], first_block, code_offset);
+      if ($realtime > block_done_time(first_block - 1) + 3000.0)
+        bench_log::miss($sformatf("setup ran past block %0d, the channels will start a block late", first_block - 1));
+      wait_until(block_done_time(first_block - 1) + 3000.0);
+      foreach (channels[n]) enable_weighted(channels[n], channel_signal[channels[n]].band, weights[n]);
+    endtask
+
+    task automatic read_smoothed(int channel);
+      for (int w = 2 * SHAPE_WORDS; w < CHANNEL_HIST_WORDS; w++)
+        read_history(channel / CHANNELS_PER_LANE, (channel % CHANNELS_PER_LANE) * CHANNEL_HIST_WORDS + w);
+    endtask
+
+    // tap values of the replies to reads of one u_hist word, in the order of the reads
+    function automatic void word_taps(int lane, int word, int tap, output int values[$]);
+      values.delete();
+      foreach (record.received[n])
+        if (record.received[n].era == era && record.received[n].packet.kind == PKT_HIST_DATA
+            && int'(record.received[n].packet.hist_data.lane) == lane
+            && int'(record.received[n].packet.hist_data.word) == word)
+          values.push_back(int'($signed(record.received[n].packet.hist_data.data[16 * tap +: 16])));
+    endfunction
+
+    task automatic run_weights();
+      int channels[$];
+      logic [1:0] weights[$];
+      int first;
+      satellite_signal direct;
+      satellite_signal copy;
+      modulated_satellite echo;
+      longint boundary;
+      int values[$];
+      int expected[2][3] = '{'{32767, 16384, 4096}, '{32767, 30720, 28736}};
+
+      // Channels 4 and 5 track one satellite whose echo, four times as strong and one chip late,
+      // saturates taps 17 to 19 at +2.0 and turns over at the start of epoch 2 to saturate them
+      // at -2.0. That is the largest step that the smoothing can take, and its sticky lowest bit
+      // at 1/4 and 1/32 makes it differ from a truncated step.
+      build_scene(64'h3e1, 1.5);
+      full_sky(0.45);
+      scene[BAND_L1].satellites.delete();
+      scene[BAND_L2].satellites.delete();
+      direct = make_satellite(BAND_L1, 31, 600.0, 2200.0, 0.35, 0.5);
+      copy = new(BAND_L1, direct.code_select, direct.code_phase - 1.0, direct.code_rate, direct.carrier_frequency,
+                 direct.carrier_phase, 4.0 * direct.amplitude);
+      channel_signal[4] = direct;
+      channel_signal[5] = direct;
+      for (int c = 0; c < 10; c++) if (c != 5) void'(scene[channel_signal[c].band].add(channel_signal[c]));
+      echo = scene[BAND_L1].add(copy);
+      power_on(24'd256);
+      load_reference(triangle_reference());
+
+      // Neighbours in a lane differ in weight in both directions. Channels 0 and 9 are written
+      // again with a field of 0, as enable() writes it and with the reserved bits 7:4 set, and
+      // neither write may restart the channel.
+      channels = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
+      weights = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd1, 2'd3, 2'd3, 2'd2, 2'd1, 2'd0};
+      start_weighted(channels, weights, 0.0, first);
+      write_config(chan_ctrl_packet(0, {6'd0, channel_signal[0].band, 1'b1}));
+      write_config(chan_ctrl_packet(9, {4'hf, 2'd0, channel_signal[9].band, 1'b1}));
+
+      boundary = sample0() + longint'(epoch_first_block(2)) * 512;
+      echo.add_step(boundary, 0.5);
+
+      for (int e = 1; e <= 3; e++) begin
+        wait_epoch_end(e);
+        foreach (channels[n]) read_smoothed(channels[n]);
+      end
+      wait_history_replies();
+      wait_fits(3, channels.size(), 100000.0);
+      record.eras[era].final_epoch = 3;
+
+      // tap 18 of the smoothed shape after epochs 1 to 3, at weights 1/4 and 1/32
+      for (int n = 0; n < 2; n++) begin
+        word_taps(0, (4 + n) * CHANNEL_HIST_WORDS + 2 * SHAPE_WORDS + 4, 2, values);
+        if (values.size() != 3) bench_log::miss($sformatf("weights: %0d reads of channel %0d tap 18", values.size(), 4 + n));
+        else for (int e = 0; e < 3; e++)
+          if (values[e] != expected[n][e])
+            bench_log::miss($sformatf("weights: channel %0d smoothed tap 18 after epoch %0d is %0d, worked out as %0d",
+                                      4 + n, e + 1, values[e], expected[n][e]));
+      end
+    endtask
+
+    // weightchange: weights written in mid-track, at a restart, in a weak epoch and at the update
+
+    task automatic run_weightchange();
+      int channels[$];
+      logic [1:0] weights[$];
+      int first;
+      modulated_satellite data_1;
+      longint middle;
+      realtime landing;
+      int block;
+      int sent;
+      logic [1:0] new_weights[3] = '{2'd1, 2'd3, 2'd2};
+      int write_cycles[3] = '{30 + SAMPLES_PER_BLOCK + 25, 30 + SAMPLES_PER_BLOCK + 55, 30 + 250};
+      received_packet prompt;
+      channel_words_t words;
+
+      sent = 0;
+      build_scene(64'hc4a, 2.0);
+      channel_signal[0] = make_satellite(BAND_L1, 3, 211.0, 1200.0, 0.15, 1.1);
+      channel_signal[0].set_reflection(0.45, 0.35, 0.0);
+      channel_signal[1] = make_satellite(BAND_L1, 5, 777.0, -2100.0, 0.3, 1.0);
+      channel_signal[2] = make_satellite(BAND_L2, 2, 4009.0, -800.0, 0.6, 1.1);
+      channel_signal[6] = make_satellite(BAND_L1, 6, 505.0, 1700.0, 0.5, 1.0);
+      channel_signal[6].set_reflection(0.3, 0.4, 0.1);
+      channel_signal[7] = make_satellite(BAND_L2, 5, 16200.0, 2600.0, 0.9, 1.1);
+      void'(scene[BAND_L1].add(channel_signal[0]));
+      data_1 = scene[BAND_L1].add(channel_signal[1]);
+      void'(scene[BAND_L2].add(channel_signal[2]));
+      void'(scene[BAND_L1].add(channel_signal[6]));
+      void'(scene[BAND_L2].add(channel_signal[7]));
+      power_on(24'd16384);
+      load_reference(triangle_reference());
+      channels = '{0, 1, 2, 6, 7};
+      weights = '{2'd0, 2'd0, 2'd3, 2'd0, 2'd3};
+      start_weighted(channels, weights, 0.03, first);
+
+      // a data bit edge in the middle of epoch 2 makes it weak for channel 1
+      middle = sample0() + longint'(epoch_first_block(2) + EPOCH_BLOCKS / 2) * 512;
+      data_1.add_flip(middle);
+
+      for (int e = 1; e <= 4; e++) begin
+        // mid-epoch writes of channels 0 and 1
+        wait_block_done(epoch_first_block(e) + 4);
+        case (e)
+          2: begin
+            enable_weighted(0, BAND_L1, 2'd3);
+            enable_weighted(1, BAND_L1, 2'd2);
+          end
+          3: enable_weighted(0, BAND_L1, 2'd1);
+          4: enable_weighted(0, BAND_L1, 2'd0);
+          default: ;
+        endcase
+
+        // channel 2 restarts in epoch 2 by a code select write, and takes a new weight with it
+        if (e == 2) begin
+          words = channel_words(2, first, 0.03);
+          write_config(code_sel_packet(2, words.code_select));
+          enable_weighted(2, BAND_L2, 2'd1);
+        end
+
+        // Channel 6 is first in lane 1, so the lane starts it 30 cycles after the block is done
+        // and its dump about 512 cycles later. In epochs 1 and 2 the write lands a few cycles
+        // into the shape update of the epoch's last block, in epoch 3 between the start of
+        // that block and its prompt word.
+        if (e <= 3) begin
+          block = epoch_first_block(e + 1) - 1;
+          landing = block_done_time(block) + real'(write_cycles[e - 1]) * core_period;
+          timed_write(chan_ctrl_packet(6, {4'd0, new_weights[e - 1], channel_signal[6].band, 1'b1}), landing, sent);
+        end
+
+        wait_epoch_end(e);
+        if (e >= 2) foreach (channels[n]) read_smoothed(channels[n]);
+      end
+      wait_history_replies();
+      wait_fits(4, channels.size(), 100000.0);
+      record.eras[era].final_epoch = 4;
+      $display("weightchange: %0d of 3 timed writes sent", sent);
+      if (sent != 3) bench_log::miss("weightchange: a timed write was not sent");
+
+      prompt = find_prompt(era, 1, 2);
+      if (prompt == null || !prompt.packet.prompt.flags[FLAG_WEAK])
+        bench_log::miss("weightchange: channel 1 epoch 2 was meant to be weak");
+      prompt = find_prompt(era, 2, 2);
+      if (prompt == null || !prompt.packet.prompt.flags[FLAG_PARTIAL])
+        bench_log::miss("weightchange: channel 2 epoch 2 was meant to be partial");
+    endtask
+
     task automatic run();
       if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
       $display("run %s, core clock %0.3f ns", test_name, core_period);
@@ -1294,6 +1471,8 @@
         "framing": run_framing();
         "reftable": run_reftable();
         "fullscale": run_fullscale();
+        "weights": run_weights();
+        "weightchange": run_weightchange();
         default: begin
           enable_scene();
           bench_log::miss($sformatf("no run named %s", test_name));
diff --git a/tests/model/anticosti_model_test.sv b/tests/model/anticosti_model_test.sv
index 2eafa9a..a7cacfb 100644
--- a/tests/model/anticosti_model_test.sv
+++ b/tests/model/anticosti_model_test.sv
@@ -408,6 +408,82 @@ module anticosti_model_test;
     check(channels[2].newest_slot == 1, "weak epoch leaves the history");
   endfunction
 
+  // smoothing weights at full scale, in both directions, and the dead band either side of the shape
+  function automatic void check_smoothing_weights();
+    anticosti_channel channel;
+    shape_vector_t high;
+    shape_vector_t low;
+    shape_vector_t near;
+    int fall[4] = '{24575, 16384, 28672, 30720};
+    int rise[4] = '{-24577, -16385, -28673, -30721};
+    int creep[4] = '{103, 107, 101, 101};
+    int sink[4] = '{127, 124, 130, 130};
+
+    foreach (high[k]) begin
+      high[k] = 16'sd32767;
+      low[k] = -16'sd32768;
+      near[k] = 16'sd131;
+    end
+    for (int w = 0; w < 4; w++) begin
+      channel = new(w);
+      channel.write_control({4'd0, 2'(w), 2'b01});
+      check(channel.weight() == 2'(w), "weight field in control bits 3:2");
+      channel.update_history(high);
+      check(channel.history[2][0] == 16'sd32767, "first shape fills the history whatever the weight");
+      channel.update_history(low);
+      check(int'(channel.history[2][0]) == fall[w], $sformatf("weight %0d from +32767 to -32768: %0d", w, channel.history[2][0]));
+
+      channel.history_filled = 1'b0;
+      channel.update_history(low);
+      channel.update_history(high);
+      check(int'(channel.history[2][0]) == rise[w], $sformatf("weight %0d from -32768 to +32767: %0d", w, channel.history[2][0]));
+
+      channel.history_filled = 1'b0;
+      foreach (low[k]) low[k] = 16'sd100;
+      channel.update_history(low);
+      channel.update_history(near);
+      check(int'(channel.history[2][0]) == creep[w], $sformatf("weight %0d from 100 towards 131: %0d", w, channel.history[2][0]));
+
+      channel.history_filled = 1'b0;
+      channel.update_history(near);
+      channel.update_history(low);
+      check(int'(channel.history[2][0]) == sink[w], $sformatf("weight %0d from 131 towards 100: %0d", w, channel.history[2][0]));
+      foreach (low[k]) low[k] = -16'sd32768;
+
+      channel.reset();
+      check(channel.weight() == 2'd0, "reset takes the weight back to 1/8");
+    end
+  endfunction
+
+  // Mean error of the smoothed shape against a steady shape under noise of +-64 LSB. Truncation
+  // gives -(2^k - 1)/2, and the weights with the sticky lowest bit none.
+  function automatic void check_smoothing_mean();
+    anticosti_channel channel;
+    shape_vector_t shape;
+    int unsigned state;
+    real error;
+    real expected[4] = '{-3.5, 0.0, 0.0, 0.0};
+
+    for (int w = 0; w < 4; w++) begin
+      channel = new(w);
+      channel.write_control({4'd0, 2'(w), 2'b01});
+      state = 32'd4099;
+      error = 0.0;
+      for (int epoch = 0; epoch < 20200; epoch++) begin
+        foreach (shape[k]) begin
+          state = state * 1664525 + 1013904223;
+          shape[k] = 16'(1000 + int'((state >> 8) % 129) - 64);
+        end
+        channel.update_history(shape);
+        if (epoch >= 200) foreach (shape[k]) error += real'(int'(channel.history[2][k]) - 1000);
+      end
+      error = error / real'(20000 * TAPS);
+      check(error > expected[w] - 0.3 && error < expected[w] + 0.3,
+            $sformatf("weight %0d mean error %0.2f LSB under noise, %0.1f expected", w, error, expected[w]));
+      $display("smoothing weight %0d: mean error %0.2f LSB under noise", w, error);
+    end
+  endfunction
+
   // estimator
 
   function automatic shape_vector_t two_path_shape(real tau, real reflection, real delay);
@@ -706,6 +782,8 @@ module anticosti_model_test;
     check_correlation_triangle();
     check_shape_arithmetic();
     check_epoch_and_history();
+    check_smoothing_weights();
+    check_smoothing_mean();
     check_fit();
     check_packets();
     check_signal();
