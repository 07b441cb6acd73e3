// Sequence-order merge of the bank read registers into the drain FIFO.
// In clk_cap the drain copies record drain_count from its bank's read
// register whenever that register is full and the FIFO has room, and writes
// the copy into port A at the next edge. In clk_drn port B is read into a
// three-record output stage that feeds the drn_ port.
module fca_drain
  import fca_pkg::*;
(
  input  logic                                clk_cap,
  input  logic                                rst_cap_n,
  input  logic                                clk_drn,
  input  logic                                rst_drn_n,
  input  logic                                scan_en,
  input  logic [BANKS-1:0]                    rd_full,
  input  logic [BANKS-1:0][RECORD_WIDTH-1:0]  rd_record,
  output logic [BANKS-1:0]                    take_q,
  output logic [SEQ_WIDTH-1:0]                drain_count,
  output logic [LEVEL_WIDTH-1:0]              drain_level,
  output logic [63:0]                         drn_data,
  output logic                                drn_valid,
  input  logic                                drn_ready
);

  localparam int POINTER_WIDTH = 10;
  localparam int STAGE_RECORDS = 3;

  logic [2:0]                bank;
  logic [POINTER_WIDTH-1:0]  level;
  logic                      take;
  logic                      copy_valid;
  logic [RECORD_WIDTH-1:0]   copy_record;
  logic                      copy_clk;
  logic [POINTER_WIDTH-1:0]  write_pointer;

  logic [POINTER_WIDTH-1:0]  read_pointer;
  logic                      read_issue;
  logic                      read_in_flight;
  logic [RECORD_WIDTH-1:0]   read_data;
  logic [1:0]                held;
  logic [1:0]                held_after_pop;
  logic                      pop;
  logic [RECORD_WIDTH-1:0]   stage_one;
  logic [RECORD_WIDTH-1:0]   stage_two;
  logic                      load_out;
  logic                      load_one;
  logic                      load_two;
  logic                      out_clk;
  logic                      one_clk;
  logic                      two_clk;

  // take in sequence order
  assign bank = drain_count[2:0];
  assign level = drain_count[POINTER_WIDTH-1:0] - read_pointer;
  assign take = rd_full[bank] && (level < POINTER_WIDTH'(DRAIN_DEPTH));

  always_ff @(posedge clk_cap or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      drain_count <= '0;
      take_q <= '0;
      copy_valid <= 1'b0;
      write_pointer <= '0;
      drain_level <= '0;
    end else begin
      take_q <= '0;
      if (take) begin
        drain_count <= drain_count + SEQ_WIDTH'(1);
        take_q[bank] <= 1'b1;
      end
      copy_valid <= take;
      if (copy_valid) begin
        write_pointer <= write_pointer + POINTER_WIDTH'(1);
      end
      drain_level <= level;
    end
  end

  fca_clock_gate u_copy_gate (
    .clk         (clk_cap),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_record <= rd_record[bank];
  end

  // FIFO macros, port A on clk_cap and port B on clk_drn
  fca_sram_dp512x32 u_sram_lo (
    .clk_write     (clk_cap),
    .write_enable  (copy_valid),
    .write_address (write_pointer[8:0]),
    .write_data    (copy_record[31:0]),
    .clk_read      (clk_drn),
    .read_enable   (read_issue),
    .read_address  (read_pointer[8:0]),
    .read_data     (read_data[31:0])
  );

  fca_sram_dp512x32 u_sram_hi (
    .clk_write     (clk_cap),
    .write_enable  (copy_valid),
    .write_address (write_pointer[8:0]),
    .write_data    (copy_record[63:32]),
    .clk_read      (clk_drn),
    .read_enable   (read_issue),
    .read_address  (read_pointer[8:0]),
    .read_data     (read_data[63:32])
  );

  // The pointers cross between clk_cap and clk_drn without synchronizers
  // because clk_drn is clk_cap divided by two and the paths are timed.

  // read only with room for the data in the output stage
  assign read_issue = (read_pointer != write_pointer) && ({1'b0, held} + {2'b0, read_in_flight} < 3'(STAGE_RECORDS));

  // output stage: drn_data and two more records
  assign pop = drn_valid && drn_ready;
  assign held_after_pop = held - {1'b0, pop};
  assign load_out = pop || (read_in_flight && held == 2'd0);
  assign load_one = pop || (read_in_flight && held_after_pop == 2'd1);
  assign load_two = read_in_flight && held_after_pop == 2'd2;

  always_ff @(posedge clk_drn or negedge rst_drn_n) begin
    if (!rst_drn_n) begin
      read_pointer <= '0;
      read_in_flight <= 1'b0;
      held <= '0;
      drn_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
      end
      read_in_flight <= read_issue;
      held <= held_after_pop + {1'b0, read_in_flight};
      drn_valid <= (held_after_pop != 2'd0) || read_in_flight;
    end
  end

  fca_clock_gate u_out_gate (
    .clk         (clk_drn),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  fca_clock_gate u_one_gate (
    .clk         (clk_drn),
    .enable      (load_one),
    .test_enable (scan_en),
    .gated_clk   (one_clk)
  );

  fca_clock_gate u_two_gate (
    .clk         (clk_drn),
    .enable      (load_two),
    .test_enable (scan_en),
    .gated_clk   (two_clk)
  );

  always_ff @(posedge out_clk) begin
    if (pop && held != 2'd1) begin
      drn_data <= stage_one;
    end else begin
      drn_data <= read_data;
    end
  end

  always_ff @(posedge one_clk) begin
    if (pop && held == 2'd3) begin
      stage_one <= stage_two;
    end else begin
      stage_one <= read_data;
    end
  end

  always_ff @(posedge two_clk) begin
    stage_two <= read_data;
  end

endmodule
