// ============================================================================
// jrp_key_store.sv  Key slots, tag check and key fill
// ============================================================================

module jrp_key_store
  import jrp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Key request from the interpreter
  input  logic         key_req_valid,
  output logic         key_req_ready,
  input  logic [5:0]   key_req_slot,
  input  logic [39:5]  key_req_address,

  // Key result to dispatch
  output logic         key_valid,
  input  logic         key_ready,
  output logic [255:0] key_data,
  output logic         key_error,

  // Key fill read
  output logic         key_ar_valid,
  input  logic         key_ar_ready,
  output logic [39:5]  key_ar_address,
  input  logic         r_valid,
  input  logic [3:0]   r_id,
  input  logic [127:0] r_data,
  input  logic         r_error,
  input  logic         r_last,

  // Invalidation
  input  logic         invalidate_request,
  output logic         invalidate_done
);

  typedef enum logic [2:0] {
    READ_EMPTY,
    READ_HIT,
    READ_REQUEST,
    READ_FILL,
    READ_AGAIN,
    READ_FAILED
  } read_state_t;

  function automatic logic [34:0] select4(input logic [1:0]  index,
                                          input logic [34:0] first,
                                          input logic [34:0] second,
                                          input logic [34:0] third,
                                          input logic [34:0] fourth);
    case (index)
      2'd0:    return first;
      2'd1:    return second;
      2'd2:    return third;
      default: return fourth;
    endcase
  endfunction

  // ==========================================================================
  // Read stage
  // ==========================================================================

  // One request at a time sits in the read stage. A hit holds its data at the
  // macro outputs until it moves to the output register, and no new read is
  // started before then.
  read_state_t read_state_q;
  logic [5:0]  read_slot_q;
  logic [39:5] read_address_q;

  logic [34:0] tag [64];
  logic [63:0] tag_valid_q;
  logic        tag_hit;
  logic        accept;
  logic        advance;
  logic        fill_beat_q;
  logic        fill_error_q;
  logic        fill_write;
  logic        fill_last;
  logic        fill_good;

  // The tag select is written as a tree of 4:1 multiplexers, since synthesis
  // maps a plain 64:1 index to about 700 more cells.
  logic [34:0] tag_level1 [16];
  logic [34:0] tag_level2 [4];
  logic [34:0] tag_selected;

  for (genvar q = 0; q < 16; q++) begin : g_tag_level1
    assign tag_level1[q] = select4(key_req_slot[1:0], tag[4 * q], tag[4 * q + 1], tag[4 * q + 2], tag[4 * q + 3]);
  end

  for (genvar q = 0; q < 4; q++) begin : g_tag_level2
    assign tag_level2[q] = select4(key_req_slot[3:2], tag_level1[4 * q], tag_level1[4 * q + 1],
                                   tag_level1[4 * q + 2], tag_level1[4 * q + 3]);
  end

  assign tag_selected = select4(key_req_slot[5:4], tag_level2[0], tag_level2[1], tag_level2[2], tag_level2[3]);
  assign tag_hit      = tag_valid_q[key_req_slot] && (tag_selected == key_req_address);

  assign key_req_ready = (read_state_q == READ_EMPTY)
                      || (((read_state_q == READ_HIT) || (read_state_q == READ_FAILED)) && !key_valid);
  assign accept        = key_req_valid && key_req_ready;
  assign advance       = ((read_state_q == READ_HIT) || (read_state_q == READ_FAILED))
                      && (!key_valid || key_ready);

  assign fill_write = (read_state_q == READ_FILL) && r_valid && (r_id == AXI_ID_KEY);
  assign fill_last  = fill_write && r_last;
  assign fill_good  = !fill_error_q && !r_error;

  assign key_ar_valid   = (read_state_q == READ_REQUEST);
  assign key_ar_address = read_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state_q <= READ_EMPTY;
      fill_beat_q  <= 1'b0;
      fill_error_q <= 1'b0;
    end else begin
      case (read_state_q)
        READ_REQUEST: begin
          if (key_ar_ready) begin
            read_state_q <= READ_FILL;
          end
        end
        READ_FILL: begin
          if (fill_last && fill_good) begin
            read_state_q <= READ_AGAIN;
          end else if (fill_last) begin
            read_state_q <= READ_FAILED;
          end
        end
        READ_AGAIN: begin
          read_state_q <= READ_HIT;
        end
        default: begin
          if (accept && tag_hit) begin
            read_state_q <= READ_HIT;
          end else if (accept) begin
            read_state_q <= READ_REQUEST;
          end else if (advance) begin
            read_state_q <= READ_EMPTY;
          end
        end
      endcase

      if (read_state_q == READ_REQUEST) begin
        fill_beat_q  <= 1'b0;
        fill_error_q <= 1'b0;
      end else if (fill_write) begin
        fill_beat_q  <= 1'b1;
        fill_error_q <= fill_error_q || r_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_slot_q    <= key_req_slot;
      read_address_q <= key_req_address;
    end
  end

  // ==========================================================================
  // Slot tags
  // ==========================================================================

  // The tag is written while the fill request waits, and the slot stays
  // invalid until both beats of the fill have arrived without error.
  logic invalidate_pending_q;
  logic invalidate_now;

  assign invalidate_now = (invalidate_pending_q || invalidate_request) && (read_state_q != READ_FILL);

  for (genvar s = 0; s < 64; s++) begin : g_tag
    logic        tag_clk;
    logic [34:0] tag_stored;

    jrp_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      ((read_state_q == READ_REQUEST) && (read_slot_q == 6'(s))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_stored <= read_address_q;
    end

    assign tag[s] = tag_stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q          <= 64'd0;
      invalidate_pending_q <= 1'b0;
      invalidate_done      <= 1'b0;
    end else begin
      if (read_state_q == READ_REQUEST) begin
        tag_valid_q[read_slot_q] <= 1'b0;
      end else if (fill_last && fill_good) begin
        tag_valid_q[read_slot_q] <= 1'b1;
      end

      if (invalidate_now) begin
        tag_valid_q <= 64'd0;
      end

      invalidate_pending_q <= (invalidate_pending_q || invalidate_request) && !invalidate_now;
      invalidate_done      <= invalidate_now;
    end
  end

  // ==========================================================================
  // Key macros and output register
  // ==========================================================================

  // Macros 0 and 1 hold key[127:0] and take fill beat 0, macros 2 and 3 hold
  // key[255:128] and take fill beat 1. Each output quarter is registered
  // beside its macro.
  logic       read_now;
  logic       capture;
  logic [5:0] macro_address;

  assign read_now      = accept || (read_state_q == READ_AGAIN);
  assign capture       = advance && (read_state_q == READ_HIT);
  assign macro_address = ((read_state_q == READ_EMPTY) || (read_state_q == READ_HIT)
                       || (read_state_q == READ_FAILED)) ? key_req_slot : read_slot_q;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        write_now;
    logic        capture_clk;
    logic [63:0] read_data;
    logic [63:0] key_quarter;

    assign write_now = fill_write && (fill_beat_q == 1'(m / 2));

    jrp_sram_64x64 u_sram (
      .clk        (clk),
      .enable     (read_now || write_now),
      .write      (write_now),
      .address    (macro_address),
      .write_data (r_data[64 * (m % 2) +: 64]),
      .read_data  (read_data)
    );

    jrp_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      key_quarter <= read_data;
    end

    assign key_data[64 * m +: 64] = key_quarter;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_error <= 1'b0;
    end else if (advance) begin
      key_valid <= 1'b1;
      key_error <= (read_state_q == READ_FAILED);
    end else if (key_ready) begin
      key_valid <= 1'b0;
    end
  end

endmodule
