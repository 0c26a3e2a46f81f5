diff --git a/rtl/axi_regfile.sv b/rtl/axi_regfile.sv
index 593ce71..176b04b 100644
--- a/rtl/axi_regfile.sv
+++ b/rtl/axi_regfile.sv
@@ -27,7 +27,7 @@ module axi_regfile
   output logic              resync_pulse
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4453_0003;
+  localparam logic [31:0] ID_VALUE = 32'h4453_0002;
   localparam logic [4:0] DEPTH_VALUE = 5'(DELAY_DEPTH);
   localparam logic [3:0] OFFSET_LIMIT = 4'(DELAY_DEPTH - 1);
   localparam logic [3:0] SCALE_DEFAULT = 4'd8;
@@ -52,10 +52,6 @@ module axi_regfile
   logic        read_accept;
   logic [5:0]  write_word;
   logic [5:0]  read_word;
-  logic        write_unmapped;
-  logic        read_unmapped;
-  logic        write_error;
-  logic        read_error;
 
   function automatic logic [3:0] clamp_offset(input logic [3:0] value);
     return (value > OFFSET_LIMIT) ? OFFSET_LIMIT : value;
@@ -70,14 +66,12 @@ module axi_regfile
   assign axi_rvalid = read_response && active;
   assign resync_pulse = resync_written && active;
 
-  assign axi_bresp = {write_error && axi_bvalid, 1'b0};
-  assign axi_rresp = {read_error && axi_rvalid, 1'b0};
+  assign axi_bresp = 2'b00;
+  assign axi_rresp = 2'b00;
   assign axi_rdata = read_data;
 
   assign write_word = axi_awaddr[7:2];
   assign read_word = axi_araddr[7:2];
-  assign write_unmapped = |axi_awaddr[7:5];
-  assign read_unmapped = |axi_araddr[7:5];
   assign write_accept = axi_awvalid && axi_wvalid && axi_awready;
   assign read_accept = axi_arvalid && axi_arready;
 
@@ -96,20 +90,6 @@ module axi_regfile
     end
   end
 
-  // response codes, SLVERR above the register map; the spare flops that carry them in the layout
-  // have no reset, so a code reaches its port only with its valid
-  always_ff @(posedge clk) begin
-    if (write_accept) begin
-      write_error <= write_unmapped;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (read_accept) begin
-      read_error <= read_unmapped;
-    end
-  end
-
   // control
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/tb/dac_serializer_tb.sv b/tb/dac_serializer_tb.sv
index 04cf0a3..26d950c 100644
--- a/tb/dac_serializer_tb.sv
+++ b/tb/dac_serializer_tb.sv
@@ -4,15 +4,13 @@ module dac_serializer_tb;
 
   import dac_pkg::*;
 
-  localparam logic [31:0] ID_VALUE = 32'h4453_0003;
+  localparam logic [31:0] ID_VALUE = 32'h4453_0002;
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
   localparam logic [7:0] ADDRESS_STATUS = 8'h08;
   localparam logic [7:0] ADDRESS_PARAMS = 8'h0C;
   localparam logic [7:0] ADDRESS_CHANNEL = 8'h10;
   localparam logic [31:0] CHANNEL_DEFAULT = 32'h0000_0008;
-  localparam logic [1:0] OKAY = 2'b00;
-  localparam logic [1:0] SLVERR = 2'b10;
   localparam int NEVER = 32'h3fff_ffff;
   localparam logic [7:0] IDLE_CODE = 8'h80;
   localparam logic [991:0] IDLE_WORD = {124{IDLE_CODE}};
@@ -102,7 +100,6 @@ module dac_serializer_tb;
 
   // both resets fall before the first clock edge, as at power-up
   initial begin
-    $timeformat(-9, 3, "", 0);
     $assertoff;
     #(0.05);
     tx_rst_n = 1'b0;
@@ -176,17 +173,6 @@ module dac_serializer_tb;
   int last_read_handshake = -1000;
   logic [31:0] read_expected = '0;
   bit read_checkable = 1'b0;
-  logic [7:0] write_address = '0;
-  logic [7:0] read_address = '0;
-  logic [1:0] write_code_expected = OKAY;
-  logic [1:0] read_code_expected = OKAY;
-  bit write_code_reported = 1'b0;
-  bit read_code_reported = 1'b0;
-  bit write_idle_reported = 1'b0;
-  bit read_idle_reported = 1'b0;
-  logic [1:0] handshake_bresp = '0;
-  logic [1:0] handshake_rresp = '0;
-  int slverr_taken = 0;
   int cfg_release_edge = -1;
   int cfg_edges_since_release = 0;
   int last_write_edge_index = -1;
@@ -330,16 +316,11 @@ module dac_serializer_tb;
     return result;
   endfunction
 
-  // the map ends at 0x1F, and an access above it answers SLVERR
-  function automatic logic [1:0] response_code(logic [7:0] address);
-    return (address[7:5] != 3'b000) ? SLVERR : OKAY;
-  endfunction
-
-  // the two low address bits are ignored, so an unaligned access reaches its word
-  function automatic bit model_read(logic [7:0] byte_address, output logic [31:0] value);
-    logic [7:0] address;
-    address = {byte_address[7:2], 2'b00};
+  function automatic bit model_read(logic [7:0] address, output logic [31:0] value);
     value = '0;
+    if (address[1:0] != 2'b00) begin
+      return 1'b0;
+    end
     if (address == ADDRESS_ID) begin
       value = ID_VALUE;
     end else if (address == ADDRESS_STATUS) begin
@@ -353,10 +334,8 @@ module dac_serializer_tb;
     return 1'b1;
   endfunction
 
-  task automatic model_write(logic [7:0] byte_address, logic [31:0] data, logic [3:0] strobe);
-    logic [7:0] address;
+  task automatic model_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
     logic [31:0] value;
-    address = {byte_address[7:2], 2'b00};
     if (address == ADDRESS_CONTROL && strobe[0] && data[0]) begin
       resync_writes++;
     end
@@ -368,7 +347,7 @@ module dac_serializer_tb;
         status_dropped = 1'b0;
       end
     end
-    if (address >= ADDRESS_CHANNEL && address < ADDRESS_CHANNEL + 16) begin
+    if (address >= ADDRESS_CHANNEL && address < ADDRESS_CHANNEL + 16 && address[1:0] == 2'b00) begin
       value = channel_register[(address - ADDRESS_CHANNEL) >> 2];
       for (int b = 0; b < 4; b++) begin
         if (strobe[b]) begin
@@ -684,31 +663,16 @@ module dac_serializer_tb;
   task automatic check_axi();
     logic [31:0] value;
     bit in_reset;
-    string condition;
     cfg_edge = (cfg_clk_now === 1'b1 && cfg_clk_before === 1'b0) && !test_now && !test_before;
     aw_handshake = 1'b0;
     w_handshake = 1'b0;
     b_handshake = 1'b0;
     ar_handshake = 1'b0;
     r_handshake = 1'b0;
-    in_reset = !cfg_high_now;
-
-    // idle response codes
-    // the code registers have no reset, but a code reaches its port only with its valid, so it must read
-    // OKAY whenever that valid is low, from power-up, under a cfg reset and in scan shift as well
-    condition = test_now ? " in test mode" : (in_reset ? " under cfg reset" : "");
-    if (axi_bvalid === 1'b0 && axi_bresp !== OKAY && !write_idle_reported) begin
-      fail($sformatf("bresp %b while bvalid is low%s, expected OKAY (last write to %h)", axi_bresp, condition, write_address));
-      write_idle_reported = 1'b1;
-    end
-    if (axi_rvalid === 1'b0 && axi_rresp !== OKAY && !read_idle_reported) begin
-      fail($sformatf("rresp %b while rvalid is low%s, expected OKAY (last read of %h)", axi_rresp, condition, read_address));
-      read_idle_reported = 1'b1;
-    end
-
     if (test_now || test_before) begin
       return;
     end
+    in_reset = !cfg_high_now;
     if (in_reset) begin
       writes_open = 0;
       reads_open = 0;
@@ -737,10 +701,6 @@ module dac_serializer_tb;
         end
         read_checkable = model_read(axi_araddr, value);
         read_expected = value;
-        read_address = axi_araddr;
-        read_code_expected = response_code(axi_araddr);
-        read_code_reported = 1'b0;
-        read_idle_reported = 1'b0;
         reads_open++;
         last_read_handshake = cycle;
         last_read_edge_index = cfg_edges_since_release;
@@ -755,42 +715,31 @@ module dac_serializer_tb;
         writes_open++;
         last_write_handshake = cycle;
         last_write_edge_index = cfg_edges_since_release;
-        write_address = axi_awaddr;
-        write_code_expected = response_code(axi_awaddr);
-        write_code_reported = 1'b0;
-        write_idle_reported = 1'b0;
         model_write(axi_awaddr, axi_wdata, axi_wstrb);
       end
       if (b_handshake) begin
         if (writes_open == 0) begin
           fail("write response without a write");
         end
-        handshake_bresp = bresp_before;
-        slverr_taken += (bresp_before === SLVERR);
+        if (bresp_before !== 2'b00) begin
+          fail($sformatf("bresp %b, expected OKAY", bresp_before));
+        end
         writes_open--;
         responses_taken++;
       end
       if (r_handshake) begin
         handshake_rdata = rdata_before;
-        handshake_rresp = rresp_before;
-        slverr_taken += (rresp_before === SLVERR);
         if (reads_open == 0) begin
           fail("read response without a read");
         end else if (read_checkable && rdata_before !== read_expected) begin
-          fail($sformatf("read data %h, expected %h (address %h)", rdata_before, read_expected, read_address));
+          fail($sformatf("read data %h, expected %h", rdata_before, read_expected));
+        end
+        if (rresp_before !== 2'b00) begin
+          fail($sformatf("rresp %b, expected OKAY", rresp_before));
         end
         reads_open--;
       end
     end
-    // response codes while valid is high
-    if (axi_bvalid === 1'b1 && writes_open > 0 && axi_bresp !== write_code_expected && !write_code_reported) begin
-      fail($sformatf("bresp %b while bvalid is high, expected %b for the write to %h", axi_bresp, write_code_expected, write_address));
-      write_code_reported = 1'b1;
-    end
-    if (axi_rvalid === 1'b1 && reads_open > 0 && axi_rresp !== read_code_expected && !read_code_reported) begin
-      fail($sformatf("rresp %b while rvalid is high, expected %b for the read of %h", axi_rresp, read_code_expected, read_address));
-      read_code_reported = 1'b1;
-    end
     if (cfg_high_before) begin
       if (!cfg_edge && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata}
           !== {awready_before, wready_before, arready_before, bvalid_before, bresp_before, rvalid_before, rresp_before, rdata_before}) begin
@@ -1026,9 +975,6 @@ module dac_serializer_tb;
       fail($sformatf("%s: axi ready or valid not low before any clock edge: awready %b wready %b arready %b bvalid %b rvalid %b",
                      when, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
     end
-    if ((axi_bvalid === 1'b0 && axi_bresp !== OKAY) || (axi_rvalid === 1'b0 && axi_rresp !== OKAY)) begin
-      fail($sformatf("%s: bresp %b rresp %b with valid low before any clock edge, expected OKAY", when, axi_bresp, axi_rresp));
-    end
   endtask
 
   task automatic power_up();
@@ -1281,7 +1227,7 @@ module dac_serializer_tb;
     int block;
     int split;
     int file;
-    directory = {"tests/cases/", name};
+    directory = {"build/release/1.2/tests/cases/", name};
     file = $fopen({directory, "/meta.txt"}, "r");
     if (file == 0) begin
       fail($sformatf("case %s: cannot open %s/meta.txt", name, directory));
@@ -1975,351 +1921,6 @@ module dac_serializer_tb;
     wait_drain();
   endtask
 
-  // responses on unmapped addresses
-  task automatic read_registers_back();
-    read_expect(ADDRESS_ID, ID_VALUE);
-    read_expect(ADDRESS_CONTROL, 32'h0);
-    read_expect(ADDRESS_STATUS, {30'd0, status_dropped, status_early});
-    read_expect(ADDRESS_PARAMS, 32'(DELAY_DEPTH));
-    for (int c = 0; c < 4; c++) begin
-      read_expect(ADDRESS_CHANNEL + 8'(4 * c), channel_register[c]);
-    end
-  endtask
-
-  task automatic expect_codes(string what, logic [1:0] write_code, logic [1:0] read_code);
-    if (handshake_bresp !== write_code || handshake_rresp !== read_code) begin
-      fail($sformatf("%s: bresp %b and rresp %b taken, expected %b and %b", what, handshake_bresp, handshake_rresp,
-                     write_code, read_code));
-    end
-  endtask
-
-  // the address moves away at once after the handshake, and the response waits for ready
-  task automatic held_read(logic [7:0] address, logic [7:0] next_address, int hold, bit next_valid);
-    int waited;
-    logic [1:0] code;
-    axi_rready = 1'b0;
-    axi_araddr = address;
-    axi_arvalid = 1'b1;
-    waited = 0;
-    while (!ar_handshake && waited < 64) begin
-      @(tick);
-      waited++;
-    end
-    axi_arvalid = next_valid;
-    axi_araddr = next_address;
-    code = 'x;
-    for (int i = 0; i < hold; i++) begin
-      @(tick);
-      if (!next_valid) begin
-        axi_araddr = (i % 4 < 2) ? address : next_address;
-      end
-      if (i == 0) begin
-        code = axi_rresp;
-      end else if (axi_rvalid !== 1'b1 || axi_rresp !== code) begin
-        fail($sformatf("read of %h: rvalid %b rresp %b in hold cycle %0d, held %b", address, axi_rvalid, axi_rresp, i, code));
-      end
-    end
-    axi_araddr = next_address;
-    axi_rready = 1'b1;
-    while (!r_handshake) @(tick);
-    if (handshake_rresp !== response_code(address)) begin
-      fail($sformatf("read of %h, address %h after it: rresp %b taken", address, next_address, handshake_rresp));
-    end
-    if (next_valid) begin
-      while (!ar_handshake) @(tick);
-      axi_arvalid = 1'b0;
-      while (!r_handshake) @(tick);
-      if (handshake_rresp !== response_code(next_address)) begin
-        fail($sformatf("read of %h waiting behind %h: rresp %b taken", next_address, address, handshake_rresp));
-      end
-    end
-  endtask
-
-  task automatic held_write(logic [7:0] address, logic [31:0] data, logic [7:0] next_address, int hold, bit next_valid);
-    int waited;
-    logic [1:0] code;
-    axi_bready = 1'b0;
-    axi_awaddr = address;
-    axi_wdata = data;
-    axi_wstrb = 4'hf;
-    axi_awvalid = 1'b1;
-    axi_wvalid = 1'b1;
-    waited = 0;
-    while (!aw_handshake && waited < 64) begin
-      @(tick);
-      waited++;
-    end
-    axi_awvalid = next_valid;
-    axi_wvalid = next_valid;
-    axi_awaddr = next_address;
-    axi_wdata = ~data;
-    code = 'x;
-    for (int i = 0; i < hold; i++) begin
-      @(tick);
-      if (!next_valid) begin
-        axi_awaddr = (i % 4 < 2) ? address : next_address;
-      end
-      if (i == 0) begin
-        code = axi_bresp;
-      end else if (axi_bvalid !== 1'b1 || axi_bresp !== code) begin
-        fail($sformatf("write to %h: bvalid %b bresp %b in hold cycle %0d, held %b", address, axi_bvalid, axi_bresp, i, code));
-      end
-    end
-    axi_awaddr = next_address;
-    axi_bready = 1'b1;
-    while (!b_handshake) @(tick);
-    if (handshake_bresp !== response_code(address)) begin
-      fail($sformatf("write to %h, address %h after it: bresp %b taken", address, next_address, handshake_bresp));
-    end
-    if (next_valid) begin
-      while (!aw_handshake) @(tick);
-      axi_awvalid = 1'b0;
-      axi_wvalid = 1'b0;
-      while (!b_handshake) @(tick);
-      if (handshake_bresp !== response_code(next_address)) begin
-        fail($sformatf("write to %h waiting behind %h: bresp %b taken", next_address, address, handshake_bresp));
-      end
-    end
-  endtask
-
-  // the other channel completes transfers of both kinds while a response waits
-  task automatic held_read_across_writes(logic [7:0] address, logic [7:0] next_address);
-    axi_rready = 1'b0;
-    axi_araddr = address;
-    axi_arvalid = 1'b1;
-    while (!ar_handshake) @(tick);
-    axi_arvalid = 1'b0;
-    axi_araddr = next_address;
-    axi_write(next_address, $urandom());
-    axi_write(address, $urandom());
-    axi_write(next_address, $urandom());
-    axi_rready = 1'b1;
-    while (!r_handshake) @(tick);
-    if (handshake_rresp !== response_code(address)) begin
-      fail($sformatf("read of %h held across writes: rresp %b taken", address, handshake_rresp));
-    end
-  endtask
-
-  task automatic held_write_across_reads(logic [7:0] address, logic [7:0] next_address);
-    logic [31:0] value;
-    axi_bready = 1'b0;
-    axi_write(address, $urandom(), 4'hf, 400, 1'b0);
-    axi_awaddr = next_address;
-    axi_read(next_address, value);
-    axi_read(address, value);
-    axi_read(next_address, value);
-    axi_bready = 1'b1;
-    while (!b_handshake) @(tick);
-    if (handshake_bresp !== response_code(address)) begin
-      fail($sformatf("write to %h held across reads: bresp %b taken", address, handshake_bresp));
-    end
-  endtask
-
-  // a read and a write presented together, which the slave takes on one edge
-  task automatic write_and_read(logic [7:0] write_address, logic [31:0] data, logic [7:0] address, output bit met);
-    logic [31:0] value;
-    logic [31:0] expected;
-    bit checkable;
-    checkable = model_read(address, expected);
-    fork
-      axi_write(write_address, data);
-      axi_read(address, value);
-    join
-    met = (last_read_handshake == last_write_handshake);
-    expect_codes($sformatf("write to %h and read of %h together", write_address, address), response_code(write_address),
-                 response_code(address));
-    if (met && checkable && value !== expected) begin
-      fail($sformatf("read of %h with a write to %h on its edge: %h, expected the value before the write %h", address,
-                     write_address, value, expected));
-    end
-  endtask
-
-  // both requests wait under a cfg reset and are taken at the first handshake after it
-  task automatic access_at_cfg_release(logic [7:0] write_address, logic [31:0] data, logic [7:0] address);
-    logic [31:0] value;
-    change_resets(1'b1, 1'b0);
-    check_axi_outputs_low("cfg reset");
-    wait_cycles(12);
-    fork
-      axi_write(write_address, data, 4'hf, 2000);
-      axi_read(address, value, 2000);
-      begin
-        wait_cycles(2);
-        change_resets(1'b1, 1'b1);
-      end
-    join
-    if (last_read_handshake != last_write_handshake || last_read_edge_index < 3 || last_read_edge_index > 4) begin
-      fail($sformatf("accesses after a cfg reset taken at cfg_clk edges %0d (read) and %0d (write), expected one edge, 3 or 4",
-                     last_read_edge_index, last_write_edge_index));
-    end
-    expect_codes($sformatf("write to %h and read of %h at the first edge after a cfg reset", write_address, address),
-                 response_code(write_address), response_code(address));
-  endtask
-
-  // responses left waiting, ready low
-  task automatic open_responses(logic [7:0] write_address, logic [7:0] address);
-    axi_bready = 1'b0;
-    axi_rready = 1'b0;
-    fork
-      axi_write(write_address, $urandom(), 4'hf, 400, 1'b0);
-      begin
-        axi_araddr = address;
-        axi_arvalid = 1'b1;
-        while (!ar_handshake) @(tick);
-        axi_arvalid = 1'b0;
-      end
-    join
-    wait_cycles(4);
-    if (axi_bvalid !== 1'b1 || axi_rvalid !== 1'b1) begin
-      fail("bench: the responses to be cut by the cfg reset are not waiting");
-    end
-  endtask
-
-  task automatic run_responses();
-    logic [7:0] addresses [$];
-    logic [7:0] address;
-    logic [31:0] value;
-    logic [1:0] code;
-    int taken;
-    int expected_slverr;
-    bit met;
-    bit all_met;
-    watchdog_cycles = 20000;
-    power_up();
-    write_random_settings();
-    push_entries(1, 1'b0);
-    read_status_expect(2'b10);
-
-    // sweep of unmapped addresses, every word of 0x20 to 0x3F among them, so that an alias of any register shows
-    addresses = '{8'h20, 8'h23, 8'h24, 8'h29, 8'h2c, 8'h30, 8'h36, 8'h38, 8'h3c, 8'h40, 8'h4a, 8'h54, 8'h80, 8'h88,
-                  8'h9c, 8'hb1, 8'he0, 8'hfc, 8'hff};
-    for (int n = 0; n < 5; n++) begin
-      addresses.push_back(8'($urandom_range(8'h20, 8'hff)));
-    end
-    taken = slverr_taken;
-    expected_slverr = 0;
-    foreach (addresses[n]) begin
-      address = addresses[n];
-      axi_write(address, 32'hffff_ffff);
-      axi_write(address, $urandom(), 4'(n % 16));
-      axi_write(address, {$urandom_range(0, 255), 24'h00_5503});
-      read_expect(address, 32'h0);
-      expected_slverr += 4;
-    end
-    for (int strobe = 0; strobe < 16; strobe++) begin
-      axi_write(8'h30 + 8'(4 * (strobe % 4)), 32'h00ff_ff0f ^ $urandom_range(0, 15), 4'(strobe));
-      axi_write(8'h28, 32'h0000_0003, 4'(strobe));
-      expected_slverr += 2;
-    end
-    if (slverr_taken - taken != expected_slverr) begin
-      fail($sformatf("%0d SLVERR responses taken in the unmapped sweep, expected %0d", slverr_taken - taken, expected_slverr));
-    end
-    read_registers_back();
-    read_status_expect(2'b10);
-
-    // mapped words through unaligned addresses
-    read_expect(8'h01, ID_VALUE);
-    read_expect(8'h0e, 32'(DELAY_DEPTH));
-    axi_write(8'h1d, 32'h0043_2109);
-    read_expect(8'h1f, clamp_channel(32'h0043_2109));
-
-    // unmapped and mapped back to back, on each channel alone and on both at once
-    code = OKAY;
-    for (int n = 0; n < 8; n++) begin
-      address = (n % 2 == 0) ? addresses[n] : ADDRESS_CHANNEL + 8'(4 * (n % 4));
-      axi_read(address, value);
-      if (handshake_rresp === code) begin
-        fail($sformatf("read of %h: rresp %b did not change from the read before", address, handshake_rresp));
-      end
-      code = handshake_rresp;
-    end
-    code = OKAY;
-    for (int n = 0; n < 8; n++) begin
-      address = (n % 2 == 0) ? addresses[n + 8] : ADDRESS_CHANNEL + 8'(4 * (n % 4));
-      axi_write(address, $urandom());
-      if (handshake_bresp === code) begin
-        fail($sformatf("write to %h: bresp %b did not change from the write before", address, handshake_bresp));
-      end
-      code = handshake_bresp;
-    end
-    fork
-      for (int n = 0; n < 6; n++) begin
-        axi_write((n % 2 == 0) ? ADDRESS_CHANNEL + 8'h4 : 8'h34, $urandom());
-      end
-      for (int n = 0; n < 6; n++) begin
-        axi_read((n % 2 == 0) ? 8'hd4 : ADDRESS_CHANNEL + 8'h4, value);
-      end
-    join
-    read_registers_back();
-
-    // unmapped read with a mapped write on one edge, and the reverse
-    all_met = 1'b1;
-    for (int c = 0; c < 4; c++) begin
-      write_and_read(ADDRESS_CHANNEL + 8'(4 * c), $urandom(), ADDRESS_CHANNEL + 8'(4 * c) + 8'h20 * 8'(c + 1), met);
-      all_met &= met;
-      write_and_read(ADDRESS_CHANNEL + 8'(4 * c) + 8'h20 * 8'(7 - c), $urandom(), ADDRESS_CHANNEL + 8'(4 * c), met);
-      all_met &= met;
-    end
-    write_and_read(ADDRESS_STATUS + 8'h40, 32'h3, ADDRESS_STATUS, met);
-    all_met &= met;
-    write_and_read(ADDRESS_ID, 32'hffff_ffff, 8'he0, met);
-    all_met &= met;
-    write_and_read(8'he0, 32'hffff_ffff, ADDRESS_ID, met);
-    all_met &= met;
-    if (!all_met) begin
-      fail("bench: a read and a write presented together were not taken on one cfg_clk edge");
-    end
-    read_registers_back();
-
-    // responses held with ready low while the address moves, alone and with the next request waiting
-    held_read(8'h44, ADDRESS_CHANNEL + 8'h8, 10, 1'b0);
-    held_read(ADDRESS_CHANNEL + 8'h8, 8'h44, 10, 1'b0);
-    held_read(8'hfc, ADDRESS_ID, 7, 1'b1);
-    held_read(ADDRESS_PARAMS, 8'h2c, 7, 1'b1);
-    held_write(8'h38, 32'h0055_5505, ADDRESS_CHANNEL + 8'h8, 10, 1'b0);
-    held_write(ADDRESS_CHANNEL + 8'h8, 32'h0012_3406, 8'h38, 10, 1'b0);
-    held_write(8'hc4, 32'h0000_0001, ADDRESS_CHANNEL + 8'hc, 7, 1'b1);
-    held_write(ADDRESS_CHANNEL, 32'h0001_2307, 8'h30, 7, 1'b1);
-    held_read_across_writes(8'ha8, ADDRESS_STATUS);
-    held_read_across_writes(ADDRESS_CHANNEL + 8'h4, 8'h64);
-    held_write_across_reads(8'h5c, ADDRESS_CHANNEL + 8'hc);
-    held_write_across_reads(ADDRESS_CHANNEL + 8'hc, 8'hdc);
-    read_registers_back();
-
-    // under a tx reset alone the register file serves on
-    change_resets(1'b0, 1'b1);
-    wait_cycles(4);
-    write_and_read(8'h50, 32'hffff_ffff, ADDRESS_CHANNEL + 8'h4, met);
-    write_and_read(ADDRESS_CHANNEL + 8'h4, 32'h0004_4104, 8'h70, met);
-    change_resets(1'b1, 1'b1);
-    wait_cycles(12);
-
-    // the first accesses after each cfg reset, with codes left from before it of the other kind
-    axi_write(8'h60, 32'h0);
-    axi_read(8'h60, value);
-    access_at_cfg_release(ADDRESS_CHANNEL + 8'h8, 32'h0032_1009, ADDRESS_CHANNEL + 8'h4);
-    read_registers_back();
-    access_at_cfg_release(8'h28, 32'h0000_0003, 8'h9c);
-    access_at_cfg_release(ADDRESS_CHANNEL + 8'hc, 32'h0045_0002, 8'hfc);
-    access_at_cfg_release(8'hf0, 32'hffff_ffff, ADDRESS_STATUS);
-    read_registers_back();
-
-    // a write and a read open at a cfg reset get no response, and the next ones answer by their own address
-    open_responses(8'h20, ADDRESS_CHANNEL);
-    change_resets(1'b1, 1'b0);
-    check_axi_outputs_low("cfg reset with responses pending");
-    wait_cycles(10);
-    change_resets(1'b1, 1'b1);
-    axi_bready = 1'b1;
-    axi_rready = 1'b1;
-    wait_cycles(10);
-    write_and_read(ADDRESS_CHANNEL + 8'h4, 32'h0000_0003, 8'h20, met);
-    read_registers_back();
-    push_block();
-    wait_drain();
-  endtask
-
-
   task automatic scan_shift(int pulses);
     #(period_ns / 4.0);
     test_mode = 1'b1;
@@ -2434,7 +2035,6 @@ module dac_serializer_tb;
       "reset_both": run_reset_both();
       "resync": run_resync();
       "axi": run_axi();
-      "responses": run_responses();
       "dividers": run_dividers();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
