// West edge port stage: site inputs and stop-on-fail outputs
module fca_port_west
  import fca_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SITES-1:0]        fail_valid,
  input  logic [4*SITES-1:0]      fail_mask,
  input  logic [VECTOR_WIDTH-1:0] fail_vector,
  output logic [SITES-1:0]        fail_stop,
  input  logic [SITES-1:0]        stop,
  output logic [SITES-1:0]        valid_q,
  output logic [4*SITES-1:0]      mask_q,
  output logic [VECTOR_WIDTH-1:0] vector_q
);

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      fail_stop <= '0;
    end else begin
      valid_q <= fail_valid;
      fail_stop <= stop;
    end
  end

  // fail data
  always_ff @(posedge clk) begin
    mask_q <= fail_mask;
    vector_q <= fail_vector;
  end

endmodule
