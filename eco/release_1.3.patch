diff --git b/rtl/clock_gate.sv a/rtl/clock_gate.sv
deleted file mode 100644
index 270cb2e..0000000
--- b/rtl/clock_gate.sv
+++ /dev/null
@@ -1,17 +0,0 @@
-module clock_gate (
-  input  logic clk,
-  input  logic enable,
-  input  logic test_enable,
-  output logic gclk
-);
-
-  // the kit's integrated clock gate: enable and test_enable are latched while clk is low, so
-  // gclk passes whole high phases of clk and no glitch. test_enable opens the gate in scan shift.
-  ICGx4_ASAP7_75t_SL u_gate (
-    .CLK(clk),
-    .ENA(enable),
-    .SE(test_enable),
-    .GCLK(gclk)
-  );
-
-endmodule
diff --git b/rtl/dac_channel.sv a/rtl/dac_channel.sv
index b5fad3b..604aaa5 100644
--- b/rtl/dac_channel.sv
+++ a/rtl/dac_channel.sv
@@ -83,7 +83,6 @@ module dac_channel
   overlap_add u_overlap_add (
     .clk(clk_tx),
     .rst(rst),
-    .test_enable(scan_en),
     .valid(input_valid),
     .overlap_first(overlap_first),
     .overlap_second(overlap_second),
@@ -132,7 +131,6 @@ module dac_channel
     gearbox u_gearbox (
       .clk(clk_tx),
       .rst(rst),
-      .test_enable(scan_en),
       .word_stage(word_stage),
       .word_flush(word_flush),
       .code_valid(code_valid),
@@ -148,7 +146,6 @@ module dac_channel
     skew_delay_line u_skew_delay_line (
       .clk(clk_tx),
       .rst(rst),
-      .test_enable(scan_en),
       .word_stage(word_stage),
       .word_take(word_take),
       .word_first(word_first),
diff --git b/rtl/gearbox.sv a/rtl/gearbox.sv
index 4eb8fed..d62c77b 100644
--- b/rtl/gearbox.sv
+++ a/rtl/gearbox.sv
@@ -3,7 +3,6 @@ module gearbox
 (
   input  logic                                           clk,
   input  logic                                           rst,
-  input  logic                                           test_enable,
   input  logic                                           word_stage,
   input  logic                                           word_flush,
   input  logic                                           code_valid,
@@ -51,9 +50,6 @@ module gearbox
   logic [ROW_CODES-1:0][CODE_WIDTH-1:0]  rotated;
   logic [WORD_SAMPLES-1:0]               row_hit;
   logic [SPILL_CODES-1:0]                carry_hit;
-  logic                                  head_clk;
-  logic                                  second_clk;
-  logic                                  spill_clk;
 
   // take rule
   assign take = word_stage & (words != 2'd0) & ~rst;
@@ -73,32 +69,10 @@ module gearbox
   assign second_stage = fill[1] ? {first_stage[ROW_BITS-2*CODE_WIDTH-1:0], first_stage[ROW_BITS-1 -: 2*CODE_WIDTH]} : first_stage;
   assign rotated = fill[2] ? {second_stage[ROW_BITS-4*CODE_WIDTH-1:0], second_stage[ROW_BITS-1 -: 4*CODE_WIDTH]} : second_stage;
 
-  // each word buffer runs on a clock gated by the union of its loads (specification, Power)
-  clock_gate u_head_gate (
-    .clk(clk),
-    .enable(write_head | take),
-    .test_enable(test_enable),
-    .gclk(head_clk)
-  );
-
-  clock_gate u_second_gate (
-    .clk(clk),
-    .enable(write_second | carry_second | take),
-    .test_enable(test_enable),
-    .gclk(second_clk)
-  );
-
-  clock_gate u_spill_gate (
-    .clk(clk),
-    .enable(carry_spill),
-    .test_enable(test_enable),
-    .gclk(spill_clk)
-  );
-
   for (genvar position = 0; position < WORD_SAMPLES; position++) begin : slot
     assign row_hit[position] = (5'(position) >= fill) & (6'(position) < fill_sum);
 
-    always_ff @(posedge head_clk) begin
+    always_ff @(posedge clk) begin
       if (write_head && row_hit[position]) begin
         head[position] <= rotated[position % ROW_CODES];
       end else if (take) begin
@@ -109,7 +83,7 @@ module gearbox
     if (position < SPILL_CODES) begin : spilled
       assign carry_hit[position] = (6'(position + WORD_SAMPLES) < fill_sum);
 
-      always_ff @(posedge second_clk) begin
+      always_ff @(posedge clk) begin
         if (write_second && row_hit[position]) begin
           second[position] <= rotated[position % ROW_CODES];
         end else if (carry_second && carry_hit[position]) begin
@@ -119,13 +93,13 @@ module gearbox
         end
       end
 
-      always_ff @(posedge spill_clk) begin
-        if (carry_hit[position]) begin
+      always_ff @(posedge clk) begin
+        if (carry_spill && carry_hit[position]) begin
           spill[position] <= rotated[(position + WORD_SAMPLES) % ROW_CODES];
         end
       end
     end else begin : whole
-      always_ff @(posedge second_clk) begin
+      always_ff @(posedge clk) begin
         if (write_second && row_hit[position]) begin
           second[position] <= rotated[position % ROW_CODES];
         end
diff --git b/rtl/overlap_add.sv a/rtl/overlap_add.sv
index 1ba287b..e93c0aa 100644
--- b/rtl/overlap_add.sv
+++ a/rtl/overlap_add.sv
@@ -3,7 +3,6 @@ module overlap_add
 (
   input  logic                                     clk,
   input  logic                                     rst,
-  input  logic                                     test_enable,
   input  logic                                     valid,
   input  logic                                     overlap_first,
   input  logic                                     overlap_second,
@@ -22,31 +21,15 @@ module overlap_add
   logic                                 tail_valid;
   logic                                 add_first;
   logic                                 add_second;
-  logic                                 tail_first_clk;
-  logic                                 tail_second_clk;
 
-  // rows 62 and 63 wait here for rows 0 and 1 of the next block, each tail on a clock gated
-  // by its load, two core cycles in 64 (specification, Power)
-  clock_gate u_tail_first_gate (
-    .clk(clk),
-    .enable(tail_first_load),
-    .test_enable(test_enable),
-    .gclk(tail_first_clk)
-  );
-
-  clock_gate u_tail_second_gate (
-    .clk(clk),
-    .enable(tail_second_load),
-    .test_enable(test_enable),
-    .gclk(tail_second_clk)
-  );
-
-  always_ff @(posedge tail_first_clk) begin
-    tail_first <= ordered;
-  end
-
-  always_ff @(posedge tail_second_clk) begin
-    tail_second <= ordered;
+  // rows 62 and 63 wait here for rows 0 and 1 of the next block
+  always_ff @(posedge clk) begin
+    if (tail_first_load) begin
+      tail_first <= ordered;
+    end
+    if (tail_second_load) begin
+      tail_second <= ordered;
+    end
   end
 
   // the tail counts as zero until a block has left one since reset
diff --git b/rtl/skew_delay_line.sv a/rtl/skew_delay_line.sv
index f9f7334..2325316 100644
--- b/rtl/skew_delay_line.sv
+++ a/rtl/skew_delay_line.sv
@@ -3,7 +3,6 @@ module skew_delay_line
 (
   input  logic                                 clk,
   input  logic                                 rst,
-  input  logic                                 test_enable,
   input  logic                                 word_stage,
   input  logic                                 word_take,
   input  logic                                 word_first,
@@ -22,8 +21,6 @@ module skew_delay_line
   logic [HISTORY_BITS-1:0]           history;
   logic [WORD_BITS+HISTORY_BITS-1:0] extended;
   logic [WORD_BITS-1:0]              delayed;
-  logic                              history_clk;
-  logic                              stage_clk;
 
   // a new offset takes effect with the first word of its block; a reset
   // stages zero words, since the gearbox sends none while it is cleared
@@ -42,35 +39,21 @@ module skew_delay_line
   assign extended = {word, history};
   assign delayed = WORD_BITS'(extended >> (CODE_WIDTH * shift));
 
-  // the offset and history load at a word edge or in reset, the staged word at a word edge
-  // alone, each on a clock gated by that condition (specification, Power)
-  clock_gate u_history_gate (
-    .clk(clk),
-    .enable(rst | word_stage),
-    .test_enable(test_enable),
-    .gclk(history_clk)
-  );
-
-  clock_gate u_stage_gate (
-    .clk(clk),
-    .enable(word_stage),
-    .test_enable(test_enable),
-    .gclk(stage_clk)
-  );
-
-  always_ff @(posedge history_clk) begin
+  always_ff @(posedge clk) begin
     if (rst) begin
       active_offset <= '0;
       history <= '0;
-    end else begin
+    end else if (word_stage) begin
       active_offset <= select;
       history <= word[WORD_BITS-1 -: HISTORY_BITS];
     end
   end
 
   // loaded only where word_phase becomes 3, so it is steady at every clk_dac edge
-  always_ff @(posedge stage_clk) begin
-    staged <= delayed;
+  always_ff @(posedge clk) begin
+    if (word_stage) begin
+      staged <= delayed;
+    end
   end
 
 endmodule
diff --git b/tb/dac_channel.f a/tb/dac_channel.f
index aca8312..e306394 100644
--- b/tb/dac_channel.f
+++ a/tb/dac_channel.f
@@ -1,6 +1,5 @@
 rtl/dac_pkg.sv
 rtl/clock_mux.sv
-rtl/clock_gate.sv
 rtl/channel_input.sv
 rtl/read_rotator.sv
 rtl/overlap_add.sv
@@ -11,5 +10,4 @@ rtl/word_clock.sv
 rtl/word_register.sv
 rtl/dac_channel.sv
 tb/models/kit_cells.sv
-tb/models/clock_gate_cells.sv
 tb/dac_channel_tb.sv
diff --git b/tb/dac_serializer.f a/tb/dac_serializer.f
index d2ab16c..2605e58 100644
--- b/tb/dac_serializer.f
+++ a/tb/dac_serializer.f
@@ -1,6 +1,5 @@
 rtl/dac_pkg.sv
 rtl/clock_mux.sv
-rtl/clock_gate.sv
 rtl/reset_sync.sv
 rtl/sram_bank.sv
 rtl/input_port.sv
@@ -21,5 +20,4 @@ rtl/dac_channel.sv
 rtl/dac_serializer.sv
 tb/models/fakeram7_64x256.sv
 tb/models/kit_cells.sv
-tb/models/clock_gate_cells.sv
 tb/dac_serializer_tb.sv
diff --git b/tb/models/clock_gate_cells.sv a/tb/models/clock_gate_cells.sv
deleted file mode 100644
index 8676eeb..0000000
--- b/tb/models/clock_gate_cells.sv
+++ /dev/null
@@ -1,16 +0,0 @@
-// functional model of the kit's integrated clock gate that the clock gate wrapper instantiates,
-// for the project's own simulations of RTL and netlists; Liberty gives the cell no function
-module ICGx4_ASAP7_75t_SL (
-  input  logic CLK,
-  input  logic ENA,
-  input  logic SE,
-  output logic GCLK
-);
-  logic enabled;
-  always_latch begin
-    if (!CLK) begin
-      enabled = ENA | SE;
-    end
-  end
-  assign GCLK = CLK & enabled;
-endmodule
