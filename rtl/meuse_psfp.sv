// Per-stream filtering, policing and duplicate elimination for an 18-port TSN switch.
module meuse_psfp
  import psfp_pkg::*;
#(
  parameter int PARSE_BYTES = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  // HEADER BUS
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic         hdr_last,
  input  logic [255:0] hdr_data,
  input  logic [4:0]   hdr_port,
  input  logic [13:0]  hdr_length,
  input  logic [31:0]  hdr_timestamp,

  // RESULT DESCRIPTOR
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // GATE VECTOR
  input  logic [63:0]  gate_state,

  // APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic [31:0]  apb_prdata,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  logic rst_n_sync;
  logic apb_rst_n_sync;

  psfp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_sync)
  );

  psfp_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  // APB SLAVE
  logic        request;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_ready;

  psfp_apb u_apb (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n_sync),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_prdata     (apb_prdata),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .core_ready     (core_ready)
  );

  // CONTROL
  logic        slot_phase;
  logic        clear_valid;
  logic [8:0]  clear_index;
  logic        ctrl_unknown_drop;
  logic        ctrl_key_inner;
  logic        ctrl_gate_open;
  logic        ctrl_seq_required;
  logic [31:0] tag0;
  logic [31:0] tag1;
  logic [12:0] rec_timeout;
  logic        hdr_discard;
  logic        launch_valid;
  logic [31:0] launch_timestamp;
  logic [31:0] now;
  logic [13:0] elapsed_coarse;
  access_t     access;
  logic [63:0] way_access_rdata;
  logic [63:0] filter_access_rdata;
  logic [63:0] meter_cfg_access_rdata;
  work_t       chk;
  work_t       work;
  logic        meter_token_done;
  logic [63:0] meter_token_rdata;
  logic        recovery_token_done;
  logic [63:0] recovery_token_rdata;

  psfp_ctrl u_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n_sync),
    .scan_en                (scan_en),
    .slot_phase             (slot_phase),
    .clear_valid            (clear_valid),
    .clear_index            (clear_index),
    .core_ready             (core_ready),
    .request                (request),
    .request_write          (request_write),
    .request_addr           (request_addr),
    .request_wdata          (request_wdata),
    .acknowledge            (acknowledge),
    .response_error         (response_error),
    .response_rdata         (response_rdata),
    .ctrl_unknown_drop      (ctrl_unknown_drop),
    .ctrl_key_inner         (ctrl_key_inner),
    .ctrl_gate_open         (ctrl_gate_open),
    .ctrl_seq_required      (ctrl_seq_required),
    .tag0                   (tag0),
    .tag1                   (tag1),
    .rec_timeout            (rec_timeout),
    .hdr_discard            (hdr_discard),
    .launch_valid           (launch_valid),
    .launch_timestamp       (launch_timestamp),
    .now                    (now),
    .elapsed_coarse         (elapsed_coarse),
    .access                 (access),
    .way_access_rdata       (way_access_rdata),
    .filter_access_rdata    (filter_access_rdata),
    .meter_cfg_access_rdata (meter_cfg_access_rdata),
    .chk                    (chk),
    .work                   (work),
    .meter_token_done       (meter_token_done),
    .meter_token_rdata      (meter_token_rdata),
    .recovery_token_done    (recovery_token_done),
    .recovery_token_rdata   (recovery_token_rdata)
  );

  // INPUT STAGE
  logic                     credit_return;
  logic                     head_valid;
  logic [8*PARSE_BYTES-1:0] head_data;
  logic [4:0]               head_port;
  logic [13:0]              head_length;
  logic                     head_malformed;

  psfp_hdr_in #(
    .PARSE_BYTES (PARSE_BYTES)
  ) u_hdr_in (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_last         (hdr_last),
    .hdr_data         (hdr_data),
    .hdr_port         (hdr_port),
    .hdr_length       (hdr_length),
    .hdr_timestamp    (hdr_timestamp),
    .slot_phase       (slot_phase),
    .core_ready       (core_ready),
    .credit_return    (credit_return),
    .hdr_discard      (hdr_discard),
    .launch_valid     (launch_valid),
    .launch_timestamp (launch_timestamp),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_port        (head_port),
    .head_length      (head_length),
    .head_malformed   (head_malformed)
  );

  // PARSER AND HASH
  logic            hash_valid;
  logic [59:0]     hash_key;
  logic [3:0][7:0] hash_index;
  work_t           hash_frame;

  psfp_parser #(
    .PARSE_BYTES (PARSE_BYTES)
  ) u_parser (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .ctrl_key_inner   (ctrl_key_inner),
    .tag0             (tag0),
    .tag1             (tag1),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_port        (head_port),
    .head_length      (head_length),
    .head_malformed   (head_malformed),
    .launch_valid     (launch_valid),
    .launch_timestamp (launch_timestamp),
    .hash_valid       (hash_valid),
    .hash_key         (hash_key),
    .hash_frame       (hash_frame)
  );

  psfp_hash u_hash (
    .key   (hash_key),
    .index (hash_index)
  );

  // STREAM LOOKUP AND FILTER
  logic  sel_valid;
  work_t sel_frame;

  psfp_stream_lookup u_stream_lookup (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .access           (access),
    .clear_valid      (clear_valid),
    .clear_index      (clear_index),
    .way_access_rdata (way_access_rdata),
    .hash_valid       (hash_valid),
    .hash_key         (hash_key),
    .hash_index       (hash_index),
    .hash_frame       (hash_frame),
    .sel_valid        (sel_valid),
    .sel_frame        (sel_frame)
  );

  psfp_filter u_filter (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (scan_en),
    .access              (access),
    .clear_valid         (clear_valid),
    .clear_index         (clear_index),
    .filter_access_rdata (filter_access_rdata),
    .ctrl_unknown_drop   (ctrl_unknown_drop),
    .ctrl_gate_open      (ctrl_gate_open),
    .ctrl_seq_required   (ctrl_seq_required),
    .gate_state          (gate_state),
    .sel_valid           (sel_valid),
    .sel_frame           (sel_frame),
    .chk                 (chk)
  );

  // METER AND RECOVERY
  colour_e meter_colour;
  logic    meter_drop_yellow;
  logic    meter_pass;
  logic    recovery_duplicate;
  logic    recovery_rogue;

  psfp_meter u_meter (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .work         (work),
    .now          (now),
    .access       (access),
    .clear_valid  (clear_valid),
    .clear_index  (clear_index),
    .access_rdata (meter_cfg_access_rdata),
    .colour       (meter_colour),
    .drop_yellow  (meter_drop_yellow),
    .meter_pass   (meter_pass),
    .token_done   (meter_token_done),
    .token_rdata  (meter_token_rdata)
  );

  psfp_recovery u_recovery (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .scan_en     (scan_en),
    .work        (work),
    .elapsed_coarse (elapsed_coarse),
    .rec_timeout (rec_timeout),
    .clear_valid (clear_valid),
    .clear_index (clear_index),
    .meter_pass  (meter_pass),
    .accepted    (),
    .duplicate   (recovery_duplicate),
    .rogue       (recovery_rogue),
    .token_done  (recovery_token_done),
    .token_rdata (recovery_token_rdata)
  );

  // VERDICT AND OUTPUT FIFO
  psfp_verdict u_verdict (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .scan_en            (scan_en),
    .slot_phase         (slot_phase),
    .chk                (chk),
    .meter_colour       (meter_colour),
    .meter_drop_yellow  (meter_drop_yellow),
    .recovery_duplicate (recovery_duplicate),
    .recovery_rogue     (recovery_rogue),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .credit_return      (credit_return)
  );

  // SCAN
  // scan_in and scan_out join the chains that are stitched in layout, which
  // replaces this tie. apb_pprot is not used.
  assign scan_out = '0;

endmodule
