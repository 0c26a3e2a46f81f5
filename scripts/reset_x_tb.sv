module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.888889;
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES = 200;
  localparam int HOLD_CYCLES = 40;

  logic clk_tx = 1'b0;
  logic tx_rst_n;
  logic cfg_rst_n;
  logic in_valid = 1'b0;
  logic in_start = 1'b0;
  logic [2047:0] in_data = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic cfg_clk;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic [991:0] dac0_data;
  logic [991:0] dac1_data;
  logic [991:0] dac2_data;
  logic [991:0] dac3_data;
  logic dac0_clk;
  logic dac1_clk;
  logic dac2_clk;
  logic dac3_clk;

  dac_serializer dut (.*);

  // never driven, so it stays X only in a four-state simulation
  logic four_state_probe;

  string phase = "power-up, both resets";
  int errors = 0;
  bit controls_checked = 1'b0;
  logic [3:0] word_clock_seen = '0;
  logic [3:0] word_clock_before = '0;

  always #(PERIOD_NS / 2.0) clk_tx = ~clk_tx;

  function automatic void report_unknown(string name, logic [1023:0] value);
    errors++;
    if (errors <= 20) begin
      $display("ERROR unknown after reset: %s is %0h at %0t (%s)", name, value, $realtime, phase);
    end
  endfunction

  task automatic check_axi_handshake();
    if ($isunknown(axi_awready)) report_unknown("axi_awready", axi_awready);
    if ($isunknown(axi_wready)) report_unknown("axi_wready", axi_wready);
    if ($isunknown(axi_arready)) report_unknown("axi_arready", axi_arready);
    if ($isunknown(axi_bvalid)) report_unknown("axi_bvalid", axi_bvalid);
    if ($isunknown(axi_rvalid)) report_unknown("axi_rvalid", axi_rvalid);
  endtask

  task automatic check_controls();
    check_axi_handshake();
    if ($isunknown(axi_bresp)) report_unknown("axi_bresp", axi_bresp);
    if ($isunknown(axi_rresp)) report_unknown("axi_rresp", axi_rresp);
    if ($isunknown(cfg_clk)) report_unknown("cfg_clk", cfg_clk);
    if ($isunknown(dac0_clk)) report_unknown("dac0_clk", dac0_clk);
    if ($isunknown(dac1_clk)) report_unknown("dac1_clk", dac1_clk);
    if ($isunknown(dac2_clk)) report_unknown("dac2_clk", dac2_clk);
    if ($isunknown(dac3_clk)) report_unknown("dac3_clk", dac3_clk);
    if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
  endtask

  // data after the first rising edge of each word clock
  task automatic check_words();
    logic [3:0] word_clock;
    word_clock = {dac3_clk, dac2_clk, dac1_clk, dac0_clk};
    word_clock_seen |= word_clock & ~word_clock_before;
    word_clock_before = word_clock;
    if (word_clock_seen[0] && $isunknown(dac0_data)) report_unknown("dac0_data", dac0_data);
    if (word_clock_seen[1] && $isunknown(dac1_data)) report_unknown("dac1_data", dac1_data);
    if (word_clock_seen[2] && $isunknown(dac2_data)) report_unknown("dac2_data", dac2_data);
    if (word_clock_seen[3] && $isunknown(dac3_data)) report_unknown("dac3_data", dac3_data);
  endtask

  always @(negedge clk_tx) begin
    if (controls_checked) begin
      check_controls();
    end
    check_words();
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_tx);
  endtask

  // resets change a quarter cycle after an edge, as an asynchronous source would
  task automatic set_resets(logic tx, logic cfg, string name);
    @(posedge clk_tx);
    #(PERIOD_NS / 4.0);
    tx_rst_n = tx;
    cfg_rst_n = cfg;
    phase = name;
    #0.01;
    if (!cfg) begin
      check_axi_handshake();
    end
  endtask

  initial begin
    $timeformat(-12, 0, " ps", 0);
    if (!$isunknown(four_state_probe)) begin
      $fatal(1, "RESET CHECK FAIL: the simulation is not four-state");
    end

    // both resets fall from unknown at power-up, so the synchronizers clear at once; the AXI
    // handshake outputs are gated by the reset before any clock edge
    #0.001;
    tx_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.01;
    check_axi_handshake();
    wait_cycles(SETTLE_CYCLES);
    controls_checked = 1'b1;

    set_resets(1'b1, 1'b1, "after both resets");
    wait_cycles(RUN_CYCLES);

    set_resets(1'b0, 1'b1, "tx reset alone");
    wait_cycles(HOLD_CYCLES);
    set_resets(1'b1, 1'b1, "after tx reset alone");
    wait_cycles(RUN_CYCLES);

    set_resets(1'b1, 1'b0, "cfg reset alone");
    wait_cycles(HOLD_CYCLES);
    set_resets(1'b1, 1'b1, "after cfg reset alone");
    wait_cycles(RUN_CYCLES);

    set_resets(1'b0, 1'b0, "both resets again");
    wait_cycles(HOLD_CYCLES);
    set_resets(1'b1, 1'b1, "after both resets again");
    wait_cycles(RUN_CYCLES);

    if (word_clock_seen != 4'b1111) begin
      $display("ERROR word clocks with a rising edge: %b of 1111", word_clock_seen);
      errors++;
    end
    if (errors) begin
      $display("%0d unknown values", errors);
      $fatal(1, "RESET CHECK FAIL");
    end
    $display("RESET CHECK PASS");
    $finish;
  end

endmodule
