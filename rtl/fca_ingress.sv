// Site ingress. Every fail at a site that is not stopped is counted against
// the quota and written into a FIFO of INGRESS_DEPTH records, or counted as
// lost when the FIFO has no room at that edge. The allocator's grant pops the
// head, and a push is accepted at the edge of a pop. A clear or quota write
// decided at the same edge as a fail takes effect before the fail.
module fca_ingress
  import fca_pkg::*;
#(
  parameter int SITE = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    valid,
  input  logic [MASK_WIDTH-1:0]   mask,
  input  logic [VECTOR_WIDTH-1:0] vector,
  input  logic [TIME_WIDTH-1:0]   time_value,
  input  logic [COUNT_WIDTH-1:0]  quota,
  input  logic                    clear,
  input  logic                    pop,
  output logic                    push,
  output logic                    at_risk,
  output logic [ENTRY_WIDTH-1:0]  head,
  output logic                    stop,
  output logic [COUNT_WIDTH-1:0]  fail_count,
  output logic [COUNT_WIDTH-1:0]  lost_count
);

  localparam int DEPTH = INGRESS_DEPTH;
  localparam int POINTER_WIDTH = (DEPTH > 2) ? 2 : 1;
  localparam logic [1:0] FULL = 2'(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = '1;

  logic                     stopped;
  logic                     counted;
  logic                     room;
  logic                     lost;
  logic [1:0]               remaining;
  logic [1:0]               occupancy;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [DEPTH-1:0]         entry_write;
  logic [DEPTH-1:0]         entry_clk;
  logic [ENTRY_WIDTH-1:0]   entry [DEPTH];
  logic [COUNT_WIDTH-1:0]   fail_base;
  logic [COUNT_WIDTH-1:0]   fail_next;
  logic [COUNT_WIDTH-1:0]   lost_base;
  logic [COUNT_WIDTH-1:0]   lost_next;
  logic                     reached;

  // fail decision
  assign stopped = stop & ~clear;
  assign counted = valid & ~stopped;
  assign remaining = occupancy - {1'b0, pop};
  assign room = remaining < FULL;
  assign push = counted & room;
  assign lost = counted & ~room;
  assign at_risk = (remaining + {1'b0, push}) >= FULL;

  // occupancy and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      occupancy <= remaining + {1'b0, push};
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  // record entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] record;

    assign entry_write[i] = push & (write_pointer == POINTER_WIDTH'(i));

    fca_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      record <= {time_value, vector, mask};
    end

    assign entry[i] = record;
  end

  assign head = entry[read_pointer];

  // counts and stop
  assign fail_base = clear ? '0 : fail_count;
  assign fail_next = (counted && fail_base != COUNT_MAX) ? fail_base + 1'b1 : fail_base;
  assign lost_base = clear ? '0 : lost_count;
  assign lost_next = (lost && lost_base != COUNT_MAX) ? lost_base + 1'b1 : lost_base;
  assign reached = counted & (quota != '0) & (fail_next >= quota);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= '0;
      lost_count <= '0;
      stop <= 1'b0;
    end else begin
      fail_count <= fail_next;
      lost_count <= lost_next;
      stop <= stopped | reached;
    end
  end

endmodule
