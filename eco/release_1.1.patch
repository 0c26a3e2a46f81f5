diff --git a/model/dac_model.py b/model/dac_model.py
index e0bcc81..2e1f47d 100644
--- a/model/dac_model.py
+++ b/model/dac_model.py
@@ -28,7 +28,6 @@ LANE_SAMPLES = CHANNELS * GROUP_SAMPLES
 DEFAULT_SCALE = 8
 CODE_MIN = -128
 CODE_MAX = 127
-IDLE_CODE = 0x80
 
 # row r is read at this many edges plus r after the last entry is captured
 SRAM_READ_DELAY = 2
@@ -58,11 +57,6 @@ def scale_code(value, scale):
     return max(CODE_MIN, min(CODE_MAX, value))
 
 
-# offset binary at the DAC port, two's complement everywhere before it
-def dac_code(code):
-    return code + 0x80
-
-
 def signed16(value):
     value &= 0xFFFF
     return value - 0x10000 if value & 0x8000 else value
@@ -367,7 +361,7 @@ class Serializer:
                 word.append(delayed_codes)
                 word_tags.append(delayed_tags)
                 self.account(channel, slot, delayed_tags)
-            self.words[channel].append([[dac_code(code) for code in codes] for codes in word])
+            self.words[channel].append(word)
             self.tags[channel].append(word_tags)
 
     def account(self, channel, slot, tags):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index c0eb99d..470897e 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,7 +10,6 @@ from dac_model import (
     DEFAULT_SCALE,
     DEFAULT_SETTING,
     ENTRY_SAMPLES,
-    IDLE_CODE,
     OUTPUT_SAMPLES,
     REPOSITORY,
     ROW_SAMPLES,
@@ -81,7 +80,7 @@ def check_drained(name, result):
         if block.words != OUTPUT_SAMPLES // (SUBLANES * WORD_SAMPLES):
             raise ModelError(f"{name}: block {block.number} left in {block.words} words")
     for channel in range(CHANNELS):
-        if any(any(code != IDLE_CODE for code in sublane) for sublane in result.words[channel][-1]):
+        if any(any(code for code in sublane) for sublane in result.words[channel][-1]):
             raise ModelError(f"{name}: last slot of channel {channel} is not idle")
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 2cf549d..64a6e63 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -13,7 +13,6 @@ from dac_model import (
     BLOCK_SAMPLES,
     CHANNELS,
     DEFAULT_SETTING,
-    IDLE_CODE,
     OUTPUT_SAMPLES,
     REPOSITORY,
     SUBLANES,
@@ -24,12 +23,10 @@ from dac_model import (
     ModelError,
     block_entries,
     check_case,
-    dac_code,
     main,
     read_delay_depth,
     scale_code,
     simulate,
-    word_line,
     write_case,
 )
 
@@ -64,7 +61,7 @@ def reference_codes(blocks, settings):
                 total = samples[channel][n] + (tail[channel][n] if n < TAIL_SAMPLES else 0)
                 if scale:
                     total = floor(Fraction(total, 1 << scale) + Fraction(1, 2))
-                values.append(max(-128, min(127, total)) + 128)
+                values.append(max(-128, min(127, total)))
             block_codes.append(values)
             tail[channel] = samples[channel][OUTPUT_SAMPLES:]
         codes.append(block_codes)
@@ -85,15 +82,6 @@ class Scaling(unittest.TestCase):
         for (value, scale), code in cases:
             self.assertEqual(scale_code(value, scale), code, (value, scale))
 
-    def test_interface_examples_in_offset_binary(self):
-        cases = [
-            ((383, 8), 0x81), ((384, 8), 0x82), ((-384, 8), 0x7F), ((-385, 8), 0x7E),
-            ((65534, 8), 0xFF), ((200, 0), 0xFF), ((-65536, 15), 0x7E),
-        ]
-        for (value, scale), code in cases:
-            self.assertEqual(dac_code(scale_code(value, scale)), code, (value, scale))
-        self.assertEqual([dac_code(code) for code in (-128, -1, 0, 1, 127)], [0x00, 0x7F, 0x80, 0x81, 0xFF])
-
     def test_delay_depth_from_package(self):
         self.assertTrue(4 <= DEPTH <= 16)
         with tempfile.TemporaryDirectory() as directory:
@@ -141,7 +129,7 @@ class Datapath(unittest.TestCase):
                 for sublane in range(SUBLANES):
                     for code, tag in zip(word[sublane], tags[sublane]):
                         if tag is None:
-                            self.assertEqual(code, IDLE_CODE)
+                            self.assertEqual(code, 0)
                             continue
                         number, index = tag
                         self.assertEqual(index % SUBLANES, sublane)
@@ -163,8 +151,7 @@ class Datapath(unittest.TestCase):
             for sublane in range(SUBLANES):
                 offset = offsets[channel][sublane]
                 stream = sublane_stream(plain, channel, sublane)
-                self.assertEqual(sublane_stream(delayed, channel, sublane),
-                                 [IDLE_CODE] * offset + stream[:len(stream) - offset])
+                self.assertEqual(sublane_stream(delayed, channel, sublane), [0] * offset + stream[:len(stream) - offset])
 
     def test_skew_across_gap(self):
         generator = random.Random(24)
@@ -178,9 +165,9 @@ class Datapath(unittest.TestCase):
             for channel in range(CHANNELS):
                 last = plain.words[channel][block.last_slot]
                 idle = result.words[channel][block.last_slot + 1]
-                self.assertEqual(idle[1], last[1][WORD_SAMPLES - offset:] + [IDLE_CODE] * (WORD_SAMPLES - offset))
-                self.assertEqual(idle[0], [IDLE_CODE] * WORD_SAMPLES)
-                self.assertEqual(result.words[channel][block.last_slot + 2], [[IDLE_CODE] * WORD_SAMPLES] * SUBLANES)
+                self.assertEqual(idle[1], last[1][WORD_SAMPLES - offset:] + [0] * (WORD_SAMPLES - offset))
+                self.assertEqual(idle[0], [0] * WORD_SAMPLES)
+                self.assertEqual(result.words[channel][block.last_slot + 2], [[0] * WORD_SAMPLES] * SUBLANES)
 
     def test_offset_changes_on_first_word_of_block(self):
         generator = random.Random(25)
@@ -199,15 +186,6 @@ class Datapath(unittest.TestCase):
             before = result.tags[0][slot - 1][sublane]
             self.assertEqual(before[-1], last_word[WORD_SAMPLES - 1 - old])
 
-    def test_idle_word_is_mid_scale(self):
-        result = simulate([Entry()] * 40, [], 3, DEPTH)
-        self.assertEqual(result.slots, 10)
-        for channel in range(CHANNELS):
-            for word in result.words[channel]:
-                self.assertEqual(sum(len(codes) for codes in word), 124)
-                self.assertEqual(word, [[0x80] * WORD_SAMPLES] * SUBLANES)
-                self.assertEqual(word_line(word), "80" * 124)
-
 
 class Framing(unittest.TestCase):
     def test_bad_framing_leaves_good_blocks_intact(self):
@@ -244,8 +222,8 @@ class Framing(unittest.TestCase):
         self.assertEqual(simulate(clean, [DEFAULT_SETTING] * 3, 0, DEPTH).words, result.words)
         reference = reference_codes(good, [DEFAULT_SETTING] * 3)
         stream = [code for word in result.words[3] for code in word[2]]
-        self.assertEqual([code for code in stream if code != IDLE_CODE], [code for number in range(3)
-                         for code in reference[number][3][2::SUBLANES] if code != IDLE_CODE])
+        self.assertEqual([code for code in stream if code], [code for number in range(3)
+                         for code in reference[number][3][2::SUBLANES] if code])
 
     def test_missing_settings_line_is_an_error(self):
         entries, firsts = build([random_block(random.Random(27))] * 2)
@@ -290,11 +268,6 @@ class CaseFiles(unittest.TestCase):
             self.assertEqual(len(names), 4 * 7)
             for name in names:
                 self.assertEqual((Path(first) / name).read_bytes(), (Path(second) / name).read_bytes(), name)
-            for name in gen_cases.CASES:
-                for channel in range(CHANNELS):
-                    lines = (Path(first) / name / f"expected{channel}.hex").read_text().split()
-                    self.assertEqual(lines[0], "80" * 124, (name, channel))
-                    self.assertEqual(lines[-1], "80" * 124, (name, channel))
 
     def test_committed_cases_match_model(self):
         cases = REPOSITORY / "tests" / "cases"
diff --git a/rtl/axi_regfile.sv b/rtl/axi_regfile.sv
index 176b04b..2e89b2a 100644
--- a/rtl/axi_regfile.sv
+++ b/rtl/axi_regfile.sv
@@ -27,7 +27,7 @@ module axi_regfile
   output logic              resync_pulse
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4453_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4453_0001;
   localparam logic [4:0] DEPTH_VALUE = 5'(DELAY_DEPTH);
   localparam logic [3:0] OFFSET_LIMIT = 4'(DELAY_DEPTH - 1);
   localparam logic [3:0] SCALE_DEFAULT = 4'd8;
diff --git a/rtl/word_register.sv b/rtl/word_register.sv
index 3d0ec31..e651f2c 100644
--- a/rtl/word_register.sv
+++ b/rtl/word_register.sv
@@ -6,11 +6,8 @@ module word_register
   output logic [WORD_WIDTH-1:0]  word
 );
 
-  // offset binary at the DAC: each code's sign bit inverted, so idle codes leave as 0x80
-  localparam logic [WORD_WIDTH-1:0] SIGN_BITS = {(WORD_WIDTH / CODE_WIDTH){CODE_WIDTH'(8'h80)}};
-
   always_ff @(posedge clk_dac) begin
-    word <= staged ^ SIGN_BITS;
+    word <= staged;
   end
 
 endmodule
diff --git a/tb/dac_channel_tb.sv b/tb/dac_channel_tb.sv
index 69feb22..be89d73 100644
--- a/tb/dac_channel_tb.sv
+++ b/tb/dac_channel_tb.sv
@@ -5,8 +5,6 @@ module dac_channel_tb;
   import dac_pkg::*;
 
   localparam int NEVER = 32'h3fff_ffff;
-  localparam logic [7:0] IDLE_CODE = 8'h80;
-  localparam logic [991:0] IDLE_WORD = {124{IDLE_CODE}};
 
   // ports
   logic clk_tx = 1'b0;
@@ -117,10 +115,10 @@ module dac_channel_tb;
   logic [7:0] previous_word [124];
   int word_block = -1;
   int word_index = 0;
-  logic [991:0] staged_word = IDLE_WORD;
+  logic [991:0] staged_word = '0;
   int staged_block = -1;
   int staged_index = 0;
-  logic [991:0] model_word = IDLE_WORD;
+  logic [991:0] model_word = '0;
   int model_block = -1;
   int model_index = 0;
   int words_from = NEVER;
@@ -132,7 +130,6 @@ module dac_channel_tb;
   logic test_now = 1'b0;
   logic test_before = 1'b0;
 
-  // codes leave in offset binary, y + 128
   function automatic logic [7:0] scale_code(int value, int scale);
     int result;
     if (scale == 0) begin
@@ -146,7 +143,6 @@ module dac_channel_tb;
     if (result < -128) begin
       result = -128;
     end
-    result = result + 128;
     return result[7:0];
   endfunction
 
@@ -170,15 +166,15 @@ module dac_channel_tb;
     word_block = -1;
     word_index = 0;
     staged_block = -1;
-    staged_word = IDLE_WORD;
-    model_word = IDLE_WORD;
+    staged_word = '0;
+    model_word = '0;
     model_block = -1;
     flushing = 1'b0;
     for (int i = 0; i < 64; i++) begin
       tail[i] = 0;
     end
     for (int q = 0; q < 124; q++) begin
-      previous_word[q] = IDLE_CODE;
+      previous_word[q] = '0;
     end
     for (int p = 0; p < 4; p++) begin
       active_offset[p] = '0;
@@ -234,7 +230,7 @@ module dac_channel_tb;
       staged_index = word_index;
     end else begin
       for (int q = 0; q < 124; q++) begin
-        undelayed[q] = IDLE_CODE;
+        undelayed[q] = '0;
       end
       staged_block = -1;
     end
@@ -395,7 +391,7 @@ module dac_channel_tb;
     end
     if (first_forward_pending && dac_clk_now === 1'b1 && forward_known) begin
       first_forward_pending = 1'b0;
-      if (dac_data_now !== IDLE_WORD) begin
+      if (dac_data_now !== '0) begin
         fail("dac_data not idle at the first forwarded edge after the hold");
       end
     end
diff --git a/tb/dac_serializer_tb.sv b/tb/dac_serializer_tb.sv
index 26d950c..e45d5ab 100644
--- a/tb/dac_serializer_tb.sv
+++ b/tb/dac_serializer_tb.sv
@@ -4,7 +4,7 @@ module dac_serializer_tb;
 
   import dac_pkg::*;
 
-  localparam logic [31:0] ID_VALUE = 32'h4453_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4453_0001;
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
   localparam logic [7:0] ADDRESS_STATUS = 8'h08;
@@ -12,8 +12,6 @@ module dac_serializer_tb;
   localparam logic [7:0] ADDRESS_CHANNEL = 8'h10;
   localparam logic [31:0] CHANNEL_DEFAULT = 32'h0000_0008;
   localparam int NEVER = 32'h3fff_ffff;
-  localparam logic [7:0] IDLE_CODE = 8'h80;
-  localparam logic [991:0] IDLE_WORD = {124{IDLE_CODE}};
   localparam int CASE_CYCLES_MAX = 16384;
   localparam int CASE_SLOTS_MAX = 4096;
   localparam int CASE_BLOCKS_MAX = 256;
@@ -281,7 +279,7 @@ module dac_serializer_tb;
     endcase
   endfunction
 
-  // number formats, codes in offset binary (y + 128)
+  // number formats
   function automatic logic [7:0] scale_code(int value, int scale);
     int result;
     if (scale == 0) begin
@@ -295,7 +293,6 @@ module dac_serializer_tb;
     if (result < -128) begin
       result = -128;
     end
-    result = result + 128;
     return result[7:0];
   endfunction
 
@@ -392,13 +389,13 @@ module dac_serializer_tb;
         tail[c][i] = 0;
       end
       for (int q = 0; q < 124; q++) begin
-        previous_word[c][q] = IDLE_CODE;
+        previous_word[c][q] = '0;
       end
       for (int p = 0; p < 4; p++) begin
         active_offset[c][p] = '0;
       end
-      staged_word[c] = IDLE_WORD;
-      model_word[c] = IDLE_WORD;
+      staged_word[c] = '0;
+      model_word[c] = '0;
     end
   endtask
 
@@ -524,7 +521,7 @@ module dac_serializer_tb;
     end else begin
       for (int c = 0; c < 4; c++) begin
         for (int q = 0; q < 124; q++) begin
-          undelayed[c][q] = IDLE_CODE;
+          undelayed[c][q] = '0;
         end
       end
       staged_block = -1;
@@ -842,7 +839,7 @@ module dac_serializer_tb;
     for (int c = 0; c < 4; c++) begin
       if (first_forward_pending[c] && dac_clk_now[c] === 1'b1 && dac_clk_before[c] === 1'b0 && !test_now) begin
         first_forward_pending[c] = 1'b0;
-        if (dac_data[c] !== IDLE_WORD) begin
+        if (dac_data[c] !== '0) begin
           fail($sformatf("dac%0d_data not idle at the first forwarded edge after the hold", c));
         end
       end
@@ -1227,7 +1224,7 @@ module dac_serializer_tb;
     int block;
     int split;
     int file;
-    directory = {"build/release/1.2/tests/cases/", name};
+    directory = {"build/release/1.1/tests/cases/", name};
     file = $fopen({directory, "/meta.txt"}, "r");
     if (file == 0) begin
       fail($sformatf("case %s: cannot open %s/meta.txt", name, directory));
