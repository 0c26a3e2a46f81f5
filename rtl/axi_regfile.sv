module axi_regfile
  import dac_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n_sync,
  input  logic              reset,
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [7:0]        axi_awaddr,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [7:0]        axi_araddr,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,
  input  logic [1:0]        status_events,
  output logic [3:0][3:0]   channel_scale,
  output logic [3:0][15:0]  channel_offset,
  output logic              resync_pulse
);

  localparam logic [31:0] ID_VALUE = 32'h4453_0003;
  localparam logic [4:0] DEPTH_VALUE = 5'(DELAY_DEPTH);
  localparam logic [3:0] OFFSET_LIMIT = 4'(DELAY_DEPTH - 1);
  localparam logic [3:0] SCALE_DEFAULT = 4'd8;

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_PARAMS = 6'h03;
  localparam logic [5:0] WORD_CHANNEL = 6'h04;

  logic        active;
  logic        write_ready;
  logic        write_response;
  logic        read_ready;
  logic        read_response;
  logic        resync_written;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic [1:0]  status;
  logic [1:0]  status_clear;
  logic        write_accept;
  logic        read_accept;
  logic [5:0]  write_word;
  logic [5:0]  read_word;
  logic        write_unmapped;
  logic        read_unmapped;
  logic        write_error;
  logic        read_error;

  function automatic logic [3:0] clamp_offset(input logic [3:0] value);
    return (value > OFFSET_LIMIT) ? OFFSET_LIMIT : value;
  endfunction

  // ready and valid are held low by either reset stage, even before a clock edge. The synchronizer
  // output is asynchronous to this clock at its assertion, so it drives these output gates alone:
  // every register below is enabled by registered state only
  assign active = reset_n_sync && !reset;
  assign axi_awready = write_ready && active;
  assign axi_wready = write_ready && active;
  assign axi_bvalid = write_response && active;
  assign axi_arready = read_ready && active;
  assign axi_rvalid = read_response && active;
  assign resync_pulse = resync_written;

  assign axi_bresp = {write_error && axi_bvalid, 1'b0};
  assign axi_rresp = {read_error && axi_rvalid, 1'b0};
  assign axi_rdata = read_data;

  assign write_word = axi_awaddr[7:2];
  assign read_word = axi_araddr[7:2];
  assign write_unmapped = |axi_awaddr[7:5];
  assign read_unmapped = |axi_araddr[7:5];
  assign write_accept = axi_awvalid && axi_wvalid && write_ready;
  assign read_accept = axi_arvalid && read_ready;

  // write channel
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= axi_awvalid && axi_wvalid && !write_ready && !write_response;
      if (write_accept) begin
        write_response <= 1'b1;
      end else if (write_response && axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // response codes, SLVERR above the register map; the spare flops that carry them in the layout
  // have no reset, so a code reaches its port only with its valid
  always_ff @(posedge clk) begin
    if (write_accept) begin
      write_error <= write_unmapped;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_error <= read_unmapped;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      resync_written <= 1'b0;
    end else begin
      resync_written <= write_accept && (write_word == WORD_CONTROL) && axi_wstrb[0] && axi_wdata[0];
    end
  end

  // status, write one to clear, a new event wins
  assign status_clear = (write_accept && (write_word == WORD_STATUS) && axi_wstrb[0]) ? axi_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 2'b00;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // channel settings
  for (genvar c = 0; c < 4; c++) begin : gen_channel
    logic channel_write;

    assign channel_write = write_accept && (write_word == WORD_CHANNEL + 6'(c));

    always_ff @(posedge clk) begin
      if (reset) begin
        channel_scale[c] <= SCALE_DEFAULT;
        channel_offset[c] <= 16'd0;
      end else if (channel_write) begin
        if (axi_wstrb[0]) begin
          channel_scale[c] <= axi_wdata[3:0];
        end
        if (axi_wstrb[1]) begin
          channel_offset[c][3:0] <= clamp_offset(axi_wdata[11:8]);
          channel_offset[c][7:4] <= clamp_offset(axi_wdata[15:12]);
        end
        if (axi_wstrb[2]) begin
          channel_offset[c][11:8] <= clamp_offset(axi_wdata[19:16]);
          channel_offset[c][15:12] <= clamp_offset(axi_wdata[23:20]);
        end
      end
    end
  end

  // read mux
  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_STATUS: read_value = {30'd0, status};
      WORD_PARAMS: read_value = {27'd0, DEPTH_VALUE};
      WORD_CHANNEL + 6'd0: read_value = {8'd0, channel_offset[0], 4'd0, channel_scale[0]};
      WORD_CHANNEL + 6'd1: read_value = {8'd0, channel_offset[1], 4'd0, channel_scale[1]};
      WORD_CHANNEL + 6'd2: read_value = {8'd0, channel_offset[2], 4'd0, channel_scale[2]};
      WORD_CHANNEL + 6'd3: read_value = {8'd0, channel_offset[3], 4'd0, channel_scale[3]};
      default: read_value = 32'd0;
    endcase
  end

  // read channel
  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      read_data <= 32'd0;
    end else begin
      read_ready <= axi_arvalid && !read_ready && !read_response;
      if (read_accept) begin
        read_response <= 1'b1;
        read_data <= read_value;
      end else if (read_response && axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

endmodule
