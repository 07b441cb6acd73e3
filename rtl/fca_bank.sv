// One capture bank: write register, 256x64 macro and read-ahead register.
// A record from the crossbar is held one cycle in the write register and
// written at the next edge. In every other cycle the bank reads its oldest
// unread slot into the read register whenever that register is empty or is
// being taken by the drain, so a write always wins the single macro port.
module fca_bank
  import fca_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     wvalid,
  input  logic [RECORD_WIDTH-1:0]  wrecord,
  input  logic                     take,
  output logic                     rd_full,
  output logic [RECORD_WIDTH-1:0]  rd_record
);

  logic                     write_valid;
  logic [RECORD_WIDTH-1:0]  write_record;
  logic [8:0]               write_count;
  logic [8:0]               read_count;
  logic                     read_pending;
  logic                     read_full;
  logic                     read_issue;
  logic [RECORD_WIDTH-1:0]  macro_dout;
  logic                     write_clk;
  logic                     read_clk;

  // write register
  fca_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wvalid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_record <= wrecord;
  end

  // read ahead only on edges without a write
  assign read_issue = !write_valid && (write_count != read_count) && (!(read_full || read_pending) || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_count <= '0;
      read_count <= '0;
      read_pending <= 1'b0;
      read_full <= 1'b0;
    end else begin
      write_valid <= wvalid;
      read_pending <= read_issue;
      if (write_valid) begin
        write_count <= write_count + 9'd1;
      end
      if (read_issue) begin
        read_count <= read_count + 9'd1;
      end
      if (read_pending) begin
        read_full <= 1'b1;
      end else if (take) begin
        read_full <= 1'b0;
      end
    end
  end

  fca_sram_sp256x64 u_sram (
    .clk          (clk),
    .write_enable (write_valid),
    .read_enable  (read_issue),
    .address      (write_valid ? write_count[7:0] : read_count[7:0]),
    .write_data   (write_record),
    .read_data    (macro_dout)
  );

  // read register, loaded only in the cycle after a read
  fca_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_record <= macro_dout;
  end

  assign rd_full = read_full;

endmodule
