// ============================================================================
// jrp_csr.sv  Register port, configuration and counters
// ============================================================================

module jrp_csr (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,

  // Register port
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [9:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic         csr_err,

  // Configuration
  output logic [39:5]  ring_base,
  output logic [4:0]   ring_log2,
  output logic [7:0]   engine_enable,
  output logic [31:0]  credit_init,
  output logic [7:0]   credit_load,
  output logic         invalidate_request,
  input  logic         invalidate_done_cache,
  input  logic         invalidate_done_key,

  // Counter events
  input  logic         count_accepted,
  input  logic         count_dispatched,
  input  logic [2:0]   count_engine,
  input  logic         count_retired,
  input  logic         count_error,
  input  logic         count_stray
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4A52_5001;

  localparam logic [4:0] INDEX_ID            = 5'd0;
  localparam logic [4:0] INDEX_CONTROL       = 5'd1;
  localparam logic [4:0] INDEX_RING_BASE_LO  = 5'd2;
  localparam logic [4:0] INDEX_RING_BASE_HI  = 5'd3;
  localparam logic [4:0] INDEX_RING_LOG2     = 5'd4;
  localparam logic [4:0] INDEX_ENGINE_ENABLE = 5'd5;
  localparam logic [4:0] INDEX_ACCEPTED      = 5'd24;
  localparam logic [4:0] INDEX_RETIRED       = 5'd25;
  localparam logic [4:0] INDEX_ERRORS        = 5'd26;
  localparam logic [4:0] INDEX_STRAY         = 5'd27;

  // CREDIT_e and DISPATCHED_e take indices 8 + e and 16 + e
  localparam logic [1:0] GROUP_CREDIT     = 2'd1;
  localparam logic [1:0] GROUP_DISPATCHED = 2'd2;

  localparam logic [4:0] RING_LOG2_RESET  = 5'd8;
  localparam logic [4:0] RING_LOG2_MAX    = 5'd16;
  localparam logic [3:0] CREDIT_RESET     = 4'd4;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT_ACK,
    PORT_WAIT_IDLE
  } port_state_t;

  // Register port, cfg_clk
  port_state_t  port_state;
  logic         request_pin;
  logic         request_seen;
  logic         request_clear;
  logic [1:0]   cfg_settle;
  logic         core_request;
  logic         held_write;
  logic [9:0]   held_address;
  logic [31:0]  held_wdata;
  logic         held_load;
  logic         held_clk;
  logic         response_clk;
  logic         response_valid;
  logic         response_error;
  logic [31:0]  response_data;
  logic         core_up;
  logic         core_down;
  logic         core_fault;
  logic         ack_seen;
  logic         start;

  // Address decode, cfg_clk
  logic [4:0]   held_index;
  logic         address_listed;
  logic         address_read_only;
  logic         access_error;

  // Handshake, core_clk
  logic         request_synced;
  logic [1:0]   core_settle;
  logic         core_ready;
  logic         core_ack;
  logic         accept;
  logic         accept_write;
  logic         accept_read;
  logic         invalidate_busy;
  logic         invalidate_cache_seen;
  logic         invalidate_key_seen;
  logic         invalidate_finished;
  logic         invalidate_withdrawn;
  logic         invalidate_start;
  logic [31:0]  read_value;
  logic [31:0]  core_read_data;
  logic         read_clk;
  logic         ring_base_low_clk;
  logic [31:5]  ring_base_low;
  logic [39:32] ring_base_high;

  // Counters, core_clk
  logic         event_accepted;
  logic         event_dispatched;
  logic [2:0]   event_engine;
  logic         event_retired;
  logic         event_error;
  logic         event_stray;
  logic [11:0]  counter_increment;
  logic [31:0]  counter [12];

  // ==========================================================================
  // Register port input
  // ==========================================================================

  // The master holds address and data stable while its request is high, so
  // the held registers load from the pins and freeze while the core side may
  // sample them. Loading also waits for the settle time after a cfg reset,
  // which outlasts a request still crossing to the core.
  assign held_load = csr_req && cfg_settle[1] && (port_state != PORT_WAIT_ACK);

  jrp_clock_gate u_held_gate (
    .clk         (cfg_clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write   <= csr_we;
    held_address <= csr_addr;
    held_wdata   <= csr_wdata;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign held_index = held_address[6:2];

  always_comb begin
    address_listed = 1'b0;
    if (held_address[9:7] == 3'd0) begin
      address_listed = (held_index <= INDEX_ENGINE_ENABLE) ||
                       (held_index[4:3] == GROUP_CREDIT) ||
                       (held_index[4:3] == GROUP_DISPATCHED) ||
                       ((held_index >= INDEX_ACCEPTED) && (held_index <= INDEX_STRAY));
    end
  end

  assign address_read_only = (held_index == INDEX_ID) || held_index[4];
  assign access_error      = (held_address[1:0] != 2'd0) || !address_listed || (held_write && address_read_only);

  // ==========================================================================
  // Register port control
  // ==========================================================================

  // A request is seen only in a cycle whose held registers were loaded with
  // it. A transfer starts only when the synchronizers hold samples taken
  // after the cfg reset and the core side is seen idle.
  assign start = (port_state == PORT_IDLE) && request_seen && request_clear && cfg_settle[1] && !ack_seen;

  // A core reset that comes and goes while a request is pending still fails
  // it. The ready indication stays low for the reset plus four to five
  // core_clk cycles, longer than one cfg_clk period, so every core reset is
  // sampled. A core reset under two cfg_clk cycles that begins just before a
  // request crosses could end, and the core take the request, before the
  // error is decided here, so the core reset must be at least that long.
  assign core_fault = core_down || !core_up;

  always_comb begin
    response_valid = 1'b0;
    response_error = 1'b0;
    response_data  = '0;
    case (port_state)
      PORT_IDLE: begin
        if (start) begin
          if (access_error) begin
            response_valid = 1'b1;
            response_error = 1'b1;
          end else if (held_index == INDEX_ID) begin
            response_valid = 1'b1;
            response_data  = ID_VALUE;
          end else if (core_fault) begin
            response_valid = 1'b1;
            response_error = 1'b1;
          end
        end
      end
      PORT_WAIT_ACK: begin
        if (core_fault) begin
          response_valid = 1'b1;
          response_error = 1'b1;
        end else if (ack_seen) begin
          response_valid = 1'b1;
          response_data  = held_write ? 32'd0 : core_read_data;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      port_state    <= PORT_IDLE;
      request_pin   <= 1'b0;
      request_seen  <= 1'b0;
      request_clear <= 1'b1;
      cfg_settle    <= '0;
      core_down     <= 1'b0;
      core_request  <= 1'b0;
      csr_ack       <= 1'b0;
      csr_err       <= 1'b0;
    end else begin
      request_pin  <= csr_req;
      request_seen <= held_load;
      cfg_settle   <= {cfg_settle[0], 1'b1};
      core_down    <= (request_pin && core_down) || (cfg_settle[1] && !core_up);
      csr_ack      <= response_valid;
      if (response_valid) begin
        csr_err       <= response_error;
        request_clear <= 1'b0;
      end else if (!request_pin) begin
        request_clear <= 1'b1;
      end
      case (port_state)
        PORT_IDLE: begin
          if (start && !response_valid) begin
            core_request <= 1'b1;
            port_state   <= PORT_WAIT_ACK;
          end
        end
        PORT_WAIT_ACK: begin
          if (response_valid) begin
            core_request <= 1'b0;
            port_state   <= PORT_WAIT_IDLE;
          end
        end
        default: begin
          if (!ack_seen) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  jrp_clock_gate u_response_gate (
    .clk         (cfg_clk),
    .enable      (response_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= response_data;
    end
  end

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  jrp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_request),
    .q     (request_synced)
  );

  jrp_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  jrp_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_ready),
    .q     (core_up)
  );

  // ==========================================================================
  // Core handshake
  // ==========================================================================

  // After a core reset the core side becomes ready only once it has seen
  // the request low, so a request raised before the reset is never taken.
  // The cfg side reads a ready that is low as the core being in reset.
  assign accept       = core_ready && request_synced && !core_ack && !invalidate_busy;
  assign accept_write = accept && held_write;
  assign accept_read  = accept && !held_write;

  assign invalidate_start    = accept_write && (held_index == INDEX_CONTROL) && held_wdata[0];
  assign invalidate_finished = invalidate_busy &&
                               (invalidate_cache_seen || invalidate_done_cache) &&
                               (invalidate_key_seen || invalidate_done_key);

  // A request withdrawn by a cfg reset during an invalidation gets no
  // acknowledge, since the cfg side may already have raised a new request.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settle           <= '0;
      core_ready            <= 1'b0;
      core_ack              <= 1'b0;
      invalidate_request    <= 1'b0;
      invalidate_busy       <= 1'b0;
      invalidate_cache_seen <= 1'b0;
      invalidate_key_seen   <= 1'b0;
      invalidate_withdrawn  <= 1'b0;
    end else begin
      core_settle        <= {core_settle[0], 1'b1};
      invalidate_request <= invalidate_start;
      if (core_settle[1] && !request_synced) begin
        core_ready <= 1'b1;
      end

      if (invalidate_start) begin
        invalidate_busy       <= 1'b1;
        invalidate_cache_seen <= 1'b0;
        invalidate_key_seen   <= 1'b0;
        invalidate_withdrawn  <= 1'b0;
      end else if (invalidate_finished) begin
        invalidate_busy <= 1'b0;
      end else if (invalidate_busy) begin
        invalidate_cache_seen <= invalidate_cache_seen || invalidate_done_cache;
        invalidate_key_seen   <= invalidate_key_seen || invalidate_done_key;
        invalidate_withdrawn  <= invalidate_withdrawn || !request_synced;
      end

      if (accept && !invalidate_start) begin
        core_ack <= 1'b1;
      end else if (invalidate_finished && request_synced && !invalidate_withdrawn) begin
        core_ack <= 1'b1;
      end else if (!request_synced) begin
        core_ack <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  jrp_clock_gate u_ring_base_low_gate (
    .clk         (core_clk),
    .enable      (accept_write && (held_index == INDEX_RING_BASE_LO)),
    .test_enable (scan_en),
    .gated_clk   (ring_base_low_clk)
  );

  always_ff @(posedge ring_base_low_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_base_low <= '0;
    end else begin
      ring_base_low <= held_wdata[31:5];
    end
  end

  assign ring_base = {ring_base_high, ring_base_low};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_base_high <= '0;
      ring_log2      <= RING_LOG2_RESET;
      engine_enable  <= '0;
      credit_init    <= {8{CREDIT_RESET}};
      credit_load    <= '0;
    end else begin
      credit_load <= '0;
      if (accept_write) begin
        case (held_index)
          INDEX_RING_BASE_HI: begin
            ring_base_high <= held_wdata[7:0];
          end
          INDEX_RING_LOG2: begin
            ring_log2 <= (held_wdata[4:0] > RING_LOG2_MAX) ? RING_LOG2_MAX : held_wdata[4:0];
          end
          INDEX_ENGINE_ENABLE: begin
            engine_enable <= held_wdata[7:0];
          end
          default: begin
          end
        endcase

        // Write each credit field at a constant offset. A write at a variable
        // offset becomes a select with a negative base in the Yosys netlist,
        // which Verilator simulates as if the base were zero.
        if (held_index[4:3] == GROUP_CREDIT) begin
          for (int e = 0; e < 8; e++) begin
            if (held_index[2:0] == 3'(e)) begin
              credit_init[4 * e +: 4] <= held_wdata[3:0];
            end
          end
          credit_load[held_index[2:0]] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_accepted   <= 1'b0;
      event_dispatched <= 1'b0;
      event_engine     <= '0;
      event_retired    <= 1'b0;
      event_error      <= 1'b0;
      event_stray      <= 1'b0;
    end else begin
      event_accepted   <= count_accepted;
      event_dispatched <= count_dispatched;
      event_engine     <= count_engine;
      event_retired    <= count_retired;
      event_error      <= count_error;
      event_stray      <= count_stray;
    end
  end

  // Counter order: DISPATCHED_0 to DISPATCHED_7, ACCEPTED, RETIRED, ERRORS, STRAY
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      counter_increment[e] = event_dispatched && (event_engine == 3'(e));
    end
    counter_increment[8]  = event_accepted;
    counter_increment[9]  = event_retired;
    counter_increment[10] = event_error;
    counter_increment[11] = event_stray;
  end

  for (genvar c = 0; c < 12; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    jrp_clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      (counter_increment[c]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign counter[c] = count;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = '0;
    case (held_index)
      INDEX_RING_BASE_LO:  read_value = {ring_base_low, 5'd0};
      INDEX_RING_BASE_HI:  read_value = {24'd0, ring_base_high};
      INDEX_RING_LOG2:     read_value = {27'd0, ring_log2};
      INDEX_ENGINE_ENABLE: read_value = {24'd0, engine_enable};
      INDEX_ACCEPTED:      read_value = counter[8];
      INDEX_RETIRED:       read_value = counter[9];
      INDEX_ERRORS:        read_value = counter[10];
      INDEX_STRAY:         read_value = counter[11];
      default: begin
        if (held_index[4:3] == GROUP_CREDIT) begin
          read_value = {28'd0, credit_init[4 * held_index[2:0] +: 4]};
        end else if (held_index[4:3] == GROUP_DISPATCHED) begin
          read_value = counter[{1'b0, held_index[2:0]}];
        end
      end
    endcase
  end

  // Counter snapshot, held for the cfg side until the next transfer
  jrp_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (accept_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data <= read_value;
  end

endmodule
