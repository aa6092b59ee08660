// ============================================================================
// jrp.sv  Job-ring descriptor processor top level
// ============================================================================

module jrp
  import jrp_pkg::*;
#(
  parameter int WINDOW_DEPTH = 64
) (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Descriptor ingress, west
  input  logic         s_desc_tvalid,
  output logic         s_desc_tready,
  input  logic [63:0]  s_desc_tdata,
  input  logic         s_desc_tlast,

  // AXI4 read manager, west
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Dispatch and credits, east
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [127:0] dsp_data,
  output logic [2:0]   dsp_engine,
  output logic         dsp_last,
  input  logic [7:0]   dsp_credit,

  // Engine status, east
  input  logic         sts_valid,
  output logic         sts_ready,
  input  logic [23:0]  sts_data,

  // Completion stream, north
  output logic         m_cpl_tvalid,
  input  logic         m_cpl_tready,
  output logic [63:0]  m_cpl_tdata,
  output logic         m_cpl_tlast,

  // Register port, south
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [9:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic         csr_err
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_reset_n;
  logic cfg_reset_n;

  jrp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  jrp_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // ==========================================================================
  // Unit interconnect
  // ==========================================================================

  // Table reservation
  logic         table_req_valid;
  logic         table_req_ready;
  logic [2:0]   table_req_engine;
  logic [39:4]  table_req_address;
  logic [3:0]   table_req_count;
  logic [4:0]   table_req_start;

  // Tag lookup and claims
  logic         lookup_valid;
  logic [39:6]  lookup_line;
  logic         lookup_done;
  logic         lookup_hit;
  logic [1:0]   lookup_way;
  logic         lookup_usable;
  logic         claim_valid;
  logic [3:0]   claim_set;
  logic         invalidate_results;

  // Queue head to cache
  logic         job_valid;
  logic         job_ready;
  jrp_job_t     job;
  logic [39:6]  job_line;
  logic         job_result_valid;
  logic         job_hit;
  logic [1:0]   job_way;

  // AXI4 read requests and beats
  logic         line_ar_valid;
  logic         line_ar_ready;
  logic [39:6]  line_ar_address;
  logic         key_ar_valid;
  logic         key_ar_ready;
  logic [39:5]  key_ar_address;
  logic         table_ar_valid;
  logic         table_ar_ready;
  logic [39:4]  table_ar_address;
  logic [2:0]   table_ar_engine;
  logic [2:0]   table_ar_length;
  logic         r_valid;
  logic [3:0]   r_id;
  logic [127:0] r_data;
  logic         r_error;
  logic         r_last;

  // Cache to interpreter
  logic         line_ready;
  logic         line_valid;
  logic [1:0]   line_beat;
  logic [127:0] line_data;
  jrp_job_t     line_job;

  // Interpreter to key store and dispatch
  logic         key_req_valid;
  logic         key_req_ready;
  logic [5:0]   key_req_slot;
  logic [39:5]  key_req_address;
  logic         key_valid;
  logic         key_ready;
  logic [255:0] key_data;
  logic         key_error;
  logic         cmd_valid;
  logic         cmd_ready;
  jrp_cmd_t     cmd;

  // Dispatch to prefetch
  logic         entry_req_valid;
  logic [2:0]   entry_req_engine;
  logic [4:0]   entry_req_slot;
  logic         entry_valid;
  logic [119:0] entry_data;
  logic         entry_error;
  logic         free_valid;
  logic [2:0]   free_engine;
  logic [3:0]   free_count;

  // Dispatch to tracker
  logic         window_free;
  logic [5:0]   window_tag;
  logic         alloc_valid;
  logic         alloc_done;
  logic [2:0]   alloc_error;
  logic [2:0]   alloc_engine;
  logic [15:0]  alloc_job_id;

  // Configuration and counters
  logic [39:5]  ring_base;
  logic [4:0]   ring_log2;
  logic [7:0]   engine_enable;
  logic [31:0]  credit_init;
  logic [7:0]   credit_load;
  logic         invalidate_request;
  logic         invalidate_done_cache;
  logic         invalidate_done_key;
  logic         count_accepted;
  logic         count_dispatched;
  logic [2:0]   count_engine;
  logic         count_retired;
  logic         count_error;
  logic         count_stray;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  jrp_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .s_desc_tvalid      (s_desc_tvalid),
    .s_desc_tready      (s_desc_tready),
    .s_desc_tdata       (s_desc_tdata),
    .s_desc_tlast       (s_desc_tlast),
    .table_req_valid    (table_req_valid),
    .table_req_ready    (table_req_ready),
    .table_req_engine   (table_req_engine),
    .table_req_address  (table_req_address),
    .table_req_count    (table_req_count),
    .table_req_start    (table_req_start),
    .lookup_valid       (lookup_valid),
    .lookup_line        (lookup_line),
    .lookup_done        (lookup_done),
    .lookup_hit         (lookup_hit),
    .lookup_way         (lookup_way),
    .lookup_usable      (lookup_usable),
    .claim_valid        (claim_valid),
    .claim_set          (claim_set),
    .invalidate_results (invalidate_results),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job                (job),
    .job_line           (job_line),
    .job_result_valid   (job_result_valid),
    .job_hit            (job_hit),
    .job_way            (job_way),
    .count_accepted     (count_accepted)
  );

  // ==========================================================================
  // Shared-descriptor cache
  // ==========================================================================

  jrp_desc_cache u_desc_cache (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .lookup_valid          (lookup_valid),
    .lookup_line           (lookup_line),
    .lookup_done           (lookup_done),
    .lookup_hit            (lookup_hit),
    .lookup_way            (lookup_way),
    .lookup_usable         (lookup_usable),
    .claim_valid           (claim_valid),
    .claim_set             (claim_set),
    .invalidate_results    (invalidate_results),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job                   (job),
    .job_line              (job_line),
    .job_result_valid      (job_result_valid),
    .job_hit               (job_hit),
    .job_way               (job_way),
    .line_ar_valid         (line_ar_valid),
    .line_ar_ready         (line_ar_ready),
    .line_ar_address       (line_ar_address),
    .r_valid               (r_valid),
    .r_id                  (r_id),
    .r_data                (r_data),
    .r_error               (r_error),
    .r_last                (r_last),
    .line_ready            (line_ready),
    .line_valid            (line_valid),
    .line_beat             (line_beat),
    .line_data             (line_data),
    .line_job              (line_job),
    .invalidate_request    (invalidate_request),
    .invalidate_done       (invalidate_done_cache)
  );

  // ==========================================================================
  // Command interpreter
  // ==========================================================================

  jrp_interp u_interp (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .line_ready      (line_ready),
    .line_valid      (line_valid),
    .line_beat       (line_beat),
    .line_data       (line_data),
    .line_job        (line_job),
    .key_req_valid   (key_req_valid),
    .key_req_ready   (key_req_ready),
    .key_req_slot    (key_req_slot),
    .key_req_address (key_req_address),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd             (cmd)
  );

  // ==========================================================================
  // Key store
  // ==========================================================================

  jrp_key_store u_key_store (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .key_req_valid      (key_req_valid),
    .key_req_ready      (key_req_ready),
    .key_req_slot       (key_req_slot),
    .key_req_address    (key_req_address),
    .key_valid          (key_valid),
    .key_ready          (key_ready),
    .key_data           (key_data),
    .key_error          (key_error),
    .key_ar_valid       (key_ar_valid),
    .key_ar_ready       (key_ar_ready),
    .key_ar_address     (key_ar_address),
    .r_valid            (r_valid),
    .r_id               (r_id),
    .r_data             (r_data),
    .r_error            (r_error),
    .r_last             (r_last),
    .invalidate_request (invalidate_request),
    .invalidate_done    (invalidate_done_key)
  );

  // ==========================================================================
  // AXI4 read manager
  // ==========================================================================

  jrp_axi_read u_axi_read (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .line_ar_valid    (line_ar_valid),
    .line_ar_ready    (line_ar_ready),
    .line_ar_address  (line_ar_address),
    .key_ar_valid     (key_ar_valid),
    .key_ar_ready     (key_ar_ready),
    .key_ar_address   (key_ar_address),
    .table_ar_valid   (table_ar_valid),
    .table_ar_ready   (table_ar_ready),
    .table_ar_address (table_ar_address),
    .table_ar_engine  (table_ar_engine),
    .table_ar_length  (table_ar_length),
    .r_valid          (r_valid),
    .r_id             (r_id),
    .r_data           (r_data),
    .r_error          (r_error),
    .r_last           (r_last)
  );

  // ==========================================================================
  // Table prefetch buffer
  // ==========================================================================

  jrp_prefetch u_prefetch (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .table_req_valid   (table_req_valid),
    .table_req_ready   (table_req_ready),
    .table_req_engine  (table_req_engine),
    .table_req_address (table_req_address),
    .table_req_count   (table_req_count),
    .table_req_start   (table_req_start),
    .table_ar_valid    (table_ar_valid),
    .table_ar_ready    (table_ar_ready),
    .table_ar_address  (table_ar_address),
    .table_ar_engine   (table_ar_engine),
    .table_ar_length   (table_ar_length),
    .r_valid           (r_valid),
    .r_id              (r_id),
    .r_data            (r_data),
    .r_error           (r_error),
    .r_last            (r_last),
    .entry_req_valid   (entry_req_valid),
    .entry_req_engine  (entry_req_engine),
    .entry_req_slot    (entry_req_slot),
    .entry_valid       (entry_valid),
    .entry_data        (entry_data),
    .entry_error       (entry_error),
    .free_valid        (free_valid),
    .free_engine       (free_engine),
    .free_count        (free_count)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  jrp_dispatch u_dispatch (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd              (cmd),
    .key_valid        (key_valid),
    .key_ready        (key_ready),
    .key_data         (key_data),
    .key_error        (key_error),
    .entry_req_valid  (entry_req_valid),
    .entry_req_engine (entry_req_engine),
    .entry_req_slot   (entry_req_slot),
    .entry_valid      (entry_valid),
    .entry_data       (entry_data),
    .entry_error      (entry_error),
    .free_valid       (free_valid),
    .free_engine      (free_engine),
    .free_count       (free_count),
    .window_free      (window_free),
    .window_tag       (window_tag),
    .alloc_valid      (alloc_valid),
    .alloc_done       (alloc_done),
    .alloc_error      (alloc_error),
    .alloc_engine     (alloc_engine),
    .alloc_job_id     (alloc_job_id),
    .engine_enable    (engine_enable),
    .credit_init      (credit_init),
    .credit_load      (credit_load),
    .count_dispatched (count_dispatched),
    .count_engine     (count_engine),
    .dsp_valid        (dsp_valid),
    .dsp_ready        (dsp_ready),
    .dsp_data         (dsp_data),
    .dsp_engine       (dsp_engine),
    .dsp_last         (dsp_last),
    .dsp_credit       (dsp_credit)
  );

  // ==========================================================================
  // Completion tracker
  // ==========================================================================

  jrp_cpl_tracker #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_cpl_tracker (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .window_free   (window_free),
    .window_tag    (window_tag),
    .alloc_valid   (alloc_valid),
    .alloc_done    (alloc_done),
    .alloc_error   (alloc_error),
    .alloc_engine  (alloc_engine),
    .alloc_job_id  (alloc_job_id),
    .ring_base     (ring_base),
    .ring_log2     (ring_log2),
    .sts_valid     (sts_valid),
    .sts_ready     (sts_ready),
    .sts_data      (sts_data),
    .m_cpl_tvalid  (m_cpl_tvalid),
    .m_cpl_tready  (m_cpl_tready),
    .m_cpl_tdata   (m_cpl_tdata),
    .m_cpl_tlast   (m_cpl_tlast),
    .count_retired (count_retired),
    .count_error   (count_error),
    .count_stray   (count_stray)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  jrp_csr u_csr (
    .core_clk              (core_clk),
    .core_rst_n            (core_reset_n),
    .cfg_clk               (cfg_clk),
    .cfg_rst_n             (cfg_reset_n),
    .scan_en               (scan_en),
    .csr_req               (csr_req),
    .csr_we                (csr_we),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_ack               (csr_ack),
    .csr_rdata             (csr_rdata),
    .csr_err               (csr_err),
    .ring_base             (ring_base),
    .ring_log2             (ring_log2),
    .engine_enable         (engine_enable),
    .credit_init           (credit_init),
    .credit_load           (credit_load),
    .invalidate_request    (invalidate_request),
    .invalidate_done_cache (invalidate_done_cache),
    .invalidate_done_key   (invalidate_done_key),
    .count_accepted        (count_accepted),
    .count_dispatched      (count_dispatched),
    .count_engine          (count_engine),
    .count_retired         (count_retired),
    .count_error           (count_error),
    .count_stray           (count_stray)
  );

endmodule
