module corner_turn
  import dac_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  entry_write,
  input  logic [5:0]            entry_address,
  input  logic                  entry_set,
  input  logic                  entry_last,
  input  logic                  block_open,
  input  logic                  write_set,
  input  logic [7:0][255:0]     bank_data,
  output logic [3:0]            row_valid,
  output logic [3:0]            row_first,
  output logic [3:0][2:0]       row_rotate,
  output logic [3:0][511:0]     row_data
);

  logic                   block_done;
  logic                   done_set;

  logic                   issue_valid;
  logic [5:0]             issue_row;
  logic                   issue_set;
  logic                   issue_valid_next;
  logic [5:0]             issue_row_next;
  logic                   issue_set_next;

  logic [1:0]             bank_write;
  logic [1:0]             bank_read;
  logic [1:0]             bank_write_next;
  logic [1:0]             bank_read_next;
  logic [1:0][7:0][5:0]   bank_address;
  logic [1:0][7:0][255:0] bank_rdata;

  logic                   fetch_valid;
  logic                   fetch_first;
  logic [2:0]             fetch_rotate;
  logic                   fetch_set;

  // read sequencer, row 0 issued right after the last write of a block
  assign issue_valid_next = block_done || (issue_valid && (issue_row != 6'(BLOCK_ROWS - 1)));
  assign issue_row_next = block_done ? 6'd0 : issue_row + 6'(issue_valid);
  assign issue_set_next = block_done ? done_set : issue_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_done <= 1'b0;
      done_set <= 1'b0;
      issue_valid <= 1'b0;
      issue_row <= 6'd0;
      issue_set <= 1'b0;
    end else begin
      block_done <= entry_last;
      done_set <= entry_set;
      issue_valid <= issue_valid_next;
      issue_row <= issue_row_next;
      issue_set <= issue_set_next;
    end
  end

  // bank controls for the next edge
  for (genvar s = 0; s < 2; s++) begin : gen_control
    assign bank_write_next[s] = entry_write && (entry_set == 1'(s));
    assign bank_read_next[s] = issue_valid_next && (issue_set_next == 1'(s));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write <= 2'b00;
      bank_read <= 2'b00;
    end else begin
      bank_write <= bank_write_next;
      bank_read <= bank_read_next;
    end
  end

  // row 8b+i sits in bank k at address 8b + ((k-i) mod 8)
  for (genvar s = 0; s < 2; s++) begin : gen_set
    for (genvar k = 0; k < 8; k++) begin : gen_bank
      always_ff @(posedge clk) begin
        if (bank_write_next[s]) begin
          bank_address[s][k] <= entry_address;
        end else begin
          bank_address[s][k] <= {issue_row_next[5:3], 3'(k) - issue_row_next[2:0]};
        end
      end

      sram_bank u_bank (
        .clk(clk),
        .ce(bank_write[s] || bank_read[s]),
        .we(bank_write[s]),
        .addr(bank_address[s][k]),
        .wdata(bank_data[k]),
        .rdata(bank_rdata[s][k])
      );
    end
  end

  // sram read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_rotate <= 3'd0;
      fetch_set <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_first <= issue_valid && (issue_row == 6'd0);
      fetch_rotate <= issue_row[2:0];
      fetch_set <= issue_set;
    end
  end

  // set select and read registers, one group beside each partition
  for (genvar c = 0; c < 4; c++) begin : gen_channel
    logic [511:0] selected_data;

    for (genvar k = 0; k < 8; k++) begin : gen_bank
      assign selected_data[64*k +: 64] = fetch_set ? bank_rdata[1][k][64*c +: 64]
                                                   : bank_rdata[0][k][64*c +: 64];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        row_valid[c] <= 1'b0;
        row_first[c] <= 1'b0;
        row_rotate[c] <= 3'd0;
      end else begin
        row_valid[c] <= fetch_valid;
        row_first[c] <= fetch_first;
        row_rotate[c] <= fetch_rotate;
      end
    end

    always_ff @(posedge clk) begin
      row_data[c] <= selected_data;
    end
  end

  // single-port banks: a set is never read and written in one cycle.
  // the checks stay off while the reset is still unknown after power-up.
  for (genvar s = 0; s < 2; s++) begin : gen_check
    no_read_during_write: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(bank_write[s] && bank_read[s]));
  end

  open_block_not_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(issue_valid && block_open && (issue_set == write_set)));

endmodule
