diff --git a/rtl/axi_regfile.sv b/rtl/axi_regfile.sv
index 2e89b2a..176b04b 100644
--- a/rtl/axi_regfile.sv
+++ b/rtl/axi_regfile.sv
@@ -27,7 +27,7 @@ module axi_regfile
   output logic              resync_pulse
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4453_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4453_0002;
   localparam logic [4:0] DEPTH_VALUE = 5'(DELAY_DEPTH);
   localparam logic [3:0] OFFSET_LIMIT = 4'(DELAY_DEPTH - 1);
   localparam logic [3:0] SCALE_DEFAULT = 4'd8;
diff --git a/rtl/word_register.sv b/rtl/word_register.sv
index e651f2c..3d0ec31 100644
--- a/rtl/word_register.sv
+++ b/rtl/word_register.sv
@@ -6,8 +6,11 @@ module word_register
   output logic [WORD_WIDTH-1:0]  word
 );
 
+  // offset binary at the DAC: each code's sign bit inverted, so idle codes leave as 0x80
+  localparam logic [WORD_WIDTH-1:0] SIGN_BITS = {(WORD_WIDTH / CODE_WIDTH){CODE_WIDTH'(8'h80)}};
+
   always_ff @(posedge clk_dac) begin
-    word <= staged;
+    word <= staged ^ SIGN_BITS;
   end
 
 endmodule
