// hornshark-fca: 16-site fail capture arbiter
module hornshark_fca
  import fca_pkg::*;
(
  // west edge
  input  logic                  clk_cap,
  input  logic                  rst_cap_n,
  input  logic [SITES-1:0]      fail_valid,
  input  logic [4*SITES-1:0]    fail_mask,
  input  logic [23:0]           fail_vector,
  output logic [SITES-1:0]      fail_stop,

  // south edge
  output logic                  clk_drn,
  output logic [63:0]           drn_data,
  output logic                  drn_valid,
  input  logic                  drn_ready,

  // east edge
  input  logic                  clk_ts,
  input  logic [31:0]           ts_gray,
  input  logic                  clk_reg,
  input  logic                  rst_reg_n,
  input  logic [7:0]            reg_addr,
  input  logic                  reg_write,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  input  logic                  reg_req,
  output logic                  reg_ack,

  // north edge
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  logic clk_ts_root;
  logic clk_reg_root;
  logic rst_cap_sync_n;
  logic rst_drn_sync_n;
  logic rst_reg_sync_n;

  logic [SITES-1:0]                   valid_q;
  logic [4*SITES-1:0]                 mask_q;
  logic [VECTOR_WIDTH-1:0]            vector_q;
  logic [TIME_WIDTH-1:0]              time_q;

  logic [SITES-1:0]                   push;
  logic [SITES-1:0]                   at_risk;
  logic [SITES-1:0]                   stop;
  logic [SITES-1:0][ENTRY_WIDTH-1:0]  head;
  logic [SITES-1:0][COUNT_WIDTH-1:0]  fail_count;
  logic [SITES-1:0][COUNT_WIDTH-1:0]  lost_count;
  logic [SITES-1:0][COUNT_WIDTH-1:0]  quota_value;
  logic [SITES-1:0]                   clear;

  logic [SITES-1:0]                   grant_q;
  logic [BANKS-1:0]                   bank_valid_q;
  logic [BANKS-1:0][SITES-1:0]        rank_site_q;
  logic [2:0]                         grant_base_q;
  logic [SEQ_WIDTH-1:0]               write_count;

  logic [BANKS-1:0]                   wvalid_q;
  logic [BANKS-1:0][RECORD_WIDTH-1:0] wrecord_q;
  logic [BANKS-1:0]                   rd_full;
  logic [BANKS-1:0][RECORD_WIDTH-1:0] rd_record;
  logic [BANKS-1:0]                   take_q;
  logic [SEQ_WIDTH-1:0]               drain_count;
  logic [LEVEL_WIDTH-1:0]             drain_level;

  logic                               reg_access;
  logic                               reg_access_write;
  logic [7:0]                         reg_access_addr;
  logic [31:0]                        reg_access_wdata;
  logic [31:0]                        reg_access_rdata;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  fca_clocks u_clocks (
    .clk_cap         (clk_cap),
    .clk_ts          (clk_ts),
    .clk_reg         (clk_reg),
    .rst_cap_n       (rst_cap_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (test_mode),
    .clk_drn         (clk_drn),
    .clk_ts_root     (clk_ts_root),
    .clk_reg_root    (clk_reg_root),
    .rst_cap_sync_n  (rst_cap_sync_n),
    .rst_drn_sync_n  (rst_drn_sync_n),
    .rst_reg_sync_n  (rst_reg_sync_n)
  );

  // west port stage
  fca_port_west u_port_west (
    .clk         (clk_cap),
    .rst_n       (rst_cap_sync_n),
    .fail_valid  (fail_valid),
    .fail_mask   (fail_mask),
    .fail_vector (fail_vector),
    .fail_stop   (fail_stop),
    .stop        (stop),
    .valid_q     (valid_q),
    .mask_q      (mask_q),
    .vector_q    (vector_q)
  );

  // time base
  fca_timebase u_timebase (
    .clk_ts  (clk_ts_root),
    .clk_cap (clk_cap),
    .ts_gray (ts_gray),
    .time_q  (time_q)
  );

  // site ingress
  for (genvar s = 0; s < SITES; s++) begin : g_ingress
    fca_ingress #(
      .SITE (s)
    ) u_ingress (
      .clk         (clk_cap),
      .rst_n       (rst_cap_sync_n),
      .scan_en     (scan_en),
      .valid       (valid_q[s]),
      .mask        (mask_q[4*s +: 4]),
      .vector      (vector_q),
      .time_value  (time_q),
      .quota       (quota_value[s]),
      .clear       (clear[s]),
      .pop         (grant_q[s]),
      .push        (push[s]),
      .at_risk     (at_risk[s]),
      .head        (head[s]),
      .stop        (stop[s]),
      .fail_count  (fail_count[s]),
      .lost_count  (lost_count[s])
    );
  end

  // grant
  fca_allocator u_allocator (
    .clk          (clk_cap),
    .rst_n        (rst_cap_sync_n),
    .push         (push),
    .at_risk      (at_risk),
    .drain_count  (drain_count),
    .drain_level  (drain_level),
    .grant_q      (grant_q),
    .bank_valid_q (bank_valid_q),
    .rank_site_q  (rank_site_q),
    .grant_base_q (grant_base_q),
    .write_count  (write_count)
  );

  fca_crossbar u_crossbar (
    .clk          (clk_cap),
    .rst_n        (rst_cap_sync_n),
    .scan_en      (scan_en),
    .head         (head),
    .bank_valid   (bank_valid_q),
    .rank_site    (rank_site_q),
    .grant_base   (grant_base_q),
    .wvalid_q     (wvalid_q),
    .wrecord_q    (wrecord_q)
  );

  // capture banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fca_bank u_bank (
      .clk        (clk_cap),
      .rst_n      (rst_cap_sync_n),
      .scan_en    (scan_en),
      .wvalid     (wvalid_q[b]),
      .wrecord    (wrecord_q[b]),
      .take       (take_q[b]),
      .rd_full    (rd_full[b]),
      .rd_record  (rd_record[b])
    );
  end

  // drain
  fca_drain u_drain (
    .clk_cap      (clk_cap),
    .rst_cap_n    (rst_cap_sync_n),
    .clk_drn      (clk_drn),
    .rst_drn_n    (rst_drn_sync_n),
    .scan_en      (scan_en),
    .rd_full      (rd_full),
    .rd_record    (rd_record),
    .take_q       (take_q),
    .drain_count  (drain_count),
    .drain_level  (drain_level),
    .drn_data     (drn_data),
    .drn_valid    (drn_valid),
    .drn_ready    (drn_ready)
  );

  // registers
  fca_reg_port u_reg_port (
    .clk_reg      (clk_reg_root),
    .rst_reg_n    (rst_reg_sync_n),
    .clk_cap      (clk_cap),
    .rst_cap_n    (rst_cap_sync_n),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access       (reg_access),
    .access_write (reg_access_write),
    .access_addr  (reg_access_addr),
    .access_wdata (reg_access_wdata),
    .access_rdata (reg_access_rdata)
  );

  fca_regfile u_regfile (
    .clk          (clk_cap),
    .rst_n        (rst_cap_sync_n),
    .access       (reg_access),
    .write        (reg_access_write),
    .addr         (reg_access_addr),
    .wdata        (reg_access_wdata),
    .rdata        (reg_access_rdata),
    .quota_value  (quota_value),
    .clear        (clear),
    .stop         (stop),
    .fail_count   (fail_count),
    .lost_count   (lost_count),
    .write_count  (write_count),
    .drain_count  (drain_count),
    .drain_level  (drain_level)
  );

endmodule
