// =============================================================================
// scd_intake.sv : input buffer, sweep decode, pipeline control
// =============================================================================

module scd_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        vid_in_valid,
  output logic        vid_in_ready,
  input  logic        vid_in_header,
  input  logic        vid_in_last,
  input  logic [15:0] vid_in_data,

  input  logic        vid_out_room,
  input  logic        hist_out_room,
  input  logic        hist_in_avail,
  output logic        advance,

  output logic        e1_valid,
  output logic        e1_header,
  output logic        e1_last,
  output logic        e1_commit,
  output logic [1:0]  e1_carrier,
  output logic [9:0]  e1_cell,
  output logic [15:0] e1_payload,
  output logic        e1_read,

  output logic        init_active,
  output logic [8:0]  init_addr,
  output logic        hist_open,

  input  logic        cfg_pending,
  output logic        cfg_apply,
  output logic        cfg_taken,
  output logic        cfg_release,
  input  logic        reinit_request,
  output logic        init_busy,
  output logic        sweep_count_inc,
  output logic        frame_error_inc
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FETCH = 2'd0,
    INIT  = 2'd1,
    RUN   = 2'd2
  } state_t;

  state_t state;
  logic   reinit_wait;
  logic   cfg_assigned;

  // Sweep decode
  logic        sweep_open;
  logic [1:0]  sweep_carrier;
  logic [10:0] next_cell;

  // Input buffer: head feeds E1, spare absorbs a held head
  logic        head_valid;
  logic        head_header;
  logic        head_last;
  logic        head_commit;
  logic [1:0]  head_carrier;
  logic [9:0]  head_cell;
  logic [15:0] head_payload;

  logic        spare_valid;
  logic        spare_header;
  logic        spare_last;
  logic        spare_commit;
  logic [1:0]  spare_carrier;
  logic [9:0]  spare_cell;
  logic [15:0] spare_payload;

  // Pipeline shadow, E2 onwards
  logic [16:2]      stage_valid;
  logic [15:2]      stage_flagged;
  logic [9:2]       stage_is_cell;
  logic [8:2][9:0]  stage_cell;

  // ---------------------------------------------------------------------------
  // Advance
  // ---------------------------------------------------------------------------

  assign advance = vid_out_room & hist_out_room & (~stage_is_cell[9] | hist_in_avail);
  assign e1_read = e1_valid & ~e1_header & advance;

  // ---------------------------------------------------------------------------
  // Interlock compares
  // ---------------------------------------------------------------------------

  logic       e1_is_cell;
  logic       head_is_cell;
  logic       spare_is_cell;
  logic [8:1] head_match;
  logic [7:1] predicted_match;
  logic       head_blocked;
  logic       hazard;

  assign e1_is_cell    = e1_valid & ~e1_header;
  assign head_is_cell  = head_valid & ~head_header;
  assign spare_is_cell = spare_valid & ~spare_header;

  always_comb begin
    head_match[1]      = e1_is_cell & (e1_cell == head_cell);
    predicted_match[1] = e1_is_cell & (e1_cell == next_cell[9:0]);
    for (int k = 2; k <= 8; k++) begin
      head_match[k] = stage_is_cell[k] & (stage_cell[k] == head_cell);
    end
    for (int k = 2; k <= 7; k++) begin
      predicted_match[k] = stage_is_cell[k] & (stage_cell[k] == next_cell[9:0]);
    end
  end

  // Head waits while a cell of its index is in E1 to E8
  assign head_blocked = ~head_header & (|head_match);

  // Predicted index still in the buffer or in E1 to E7
  assign hazard = sweep_open & ~next_cell[10]
                & ((head_is_cell & (head_cell == next_cell[9:0]))
                 | (spare_is_cell & (spare_cell == next_cell[9:0]))
                 | (|predicted_match));

  assign vid_in_ready = (state == RUN) & ~reinit_wait & ~spare_valid & ~hazard;

  // ---------------------------------------------------------------------------
  // Decode at acceptance
  // ---------------------------------------------------------------------------

  logic accept;
  logic cell_overflow;
  logic push;
  logic commit_flag;

  assign accept        = vid_in_valid & vid_in_ready;
  assign cell_overflow = next_cell[10];

  assign push = accept & (vid_in_header | (sweep_open & ~cell_overflow));

  assign sweep_count_inc = accept & vid_in_header;
  assign frame_error_inc = accept & (vid_in_header ? sweep_open : (~sweep_open | cell_overflow));

  assign commit_flag = cfg_pending & ~cfg_assigned & ~cfg_apply;
  assign cfg_taken   = sweep_count_inc & commit_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_open    <= 1'b0;
      sweep_carrier <= 2'd0;
      next_cell     <= 11'd0;
    end else if (accept) begin
      if (vid_in_header) begin
        sweep_open    <= ~vid_in_last;
        sweep_carrier <= vid_in_data[15:14];
        next_cell     <= 11'd0;
      end else if (sweep_open) begin
        if (!cell_overflow) begin
          next_cell <= next_cell + 11'd1;
        end
        if (vid_in_last) begin
          sweep_open <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  logic pop;
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;

  assign pop        = advance & head_valid & ~head_blocked;
  assign head_load  = (pop & (spare_valid | push)) | (~head_valid & push);
  assign spare_load = push & head_valid & ~pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (pop) begin
        spare_valid <= 1'b0;
      end
    end
  end

  scd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  scd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_header  <= vid_in_header;
    spare_last    <= vid_in_last;
    spare_commit  <= vid_in_header & commit_flag;
    spare_carrier <= vid_in_header ? vid_in_data[15:14] : sweep_carrier;
    spare_cell    <= next_cell[9:0];
    spare_payload <= vid_in_data;
  end

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_header  <= spare_header;
      head_last    <= spare_last;
      head_commit  <= spare_commit;
      head_carrier <= spare_carrier;
      head_cell    <= spare_cell;
      head_payload <= spare_payload;
    end else begin
      head_header  <= vid_in_header;
      head_last    <= vid_in_last;
      head_commit  <= vid_in_header & commit_flag;
      head_carrier <= vid_in_header ? vid_in_data[15:14] : sweep_carrier;
      head_cell    <= next_cell[9:0];
      head_payload <= vid_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage E1
  // ---------------------------------------------------------------------------

  logic e1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else if (advance) begin
      e1_valid <= head_valid & ~head_blocked;
    end
  end

  scd_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_header  <= head_header;
    e1_last    <= head_last;
    e1_commit  <= head_commit;
    e1_carrier <= head_carrier;
    e1_cell    <= head_cell;
    e1_payload <= head_payload;
  end

  // ---------------------------------------------------------------------------
  // Pipeline shadow
  // ---------------------------------------------------------------------------

  logic shadow_load;
  logic shadow_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_flagged <= '0;
      stage_is_cell <= '0;
    end else if (advance) begin
      stage_valid   <= {stage_valid[15:2], e1_valid};
      stage_flagged <= {stage_flagged[14:2], e1_valid & e1_commit};
      stage_is_cell <= {stage_is_cell[8:2], e1_is_cell};
    end
  end

  // Cell indices shift only while a cell is among E1 to E7
  assign shadow_load = advance & (e1_is_cell | (|stage_is_cell[7:2]));

  scd_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    stage_cell <= {stage_cell[7:2], e1_cell};
  end

  // ---------------------------------------------------------------------------
  // Configuration apply and release
  // ---------------------------------------------------------------------------

  logic pipeline_empty;

  assign pipeline_empty = ~head_valid & ~e1_valid & ~(|stage_valid);

  assign cfg_apply = cfg_pending & ~cfg_assigned & ~sweep_open & pipeline_empty
                   & (state != INIT) & ~reinit_wait;

  assign cfg_release = advance & stage_flagged[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_assigned <= 1'b0;
    end else if (cfg_taken) begin
      cfg_assigned <= 1'b1;
    end else if (cfg_release) begin
      cfg_assigned <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch, initialization and re-initialization
  // ---------------------------------------------------------------------------

  logic cells_in_flight;

  assign cells_in_flight = head_is_cell | spare_is_cell | e1_is_cell | (|stage_is_cell);

  assign init_active = (state == INIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= FETCH;
      reinit_wait <= 1'b0;
      init_busy   <= 1'b1;
      init_addr   <= 9'd0;
      hist_open   <= 1'b0;
    end else begin
      case (state)
        FETCH: begin
          if (cfg_apply) begin
            state <= INIT;
          end
        end
        INIT: begin
          // init_addr wraps back to 0 for the next initialization
          init_addr <= init_addr + 9'd1;
          if (init_addr == 9'd511) begin
            state     <= RUN;
            init_busy <= 1'b0;
            hist_open <= 1'b1;
          end
        end
        default: begin
          if (reinit_wait && !cells_in_flight) begin
            state       <= INIT;
            reinit_wait <= 1'b0;
          end else if (reinit_request) begin
            reinit_wait <= 1'b1;
            init_busy   <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  /* verilator lint_off SYNCASYNCNET */
  spare_behind_head : assert property (@(posedge clk) disable iff (!rst_n) !spare_valid || head_valid);
  no_push_when_full : assert property (@(posedge clk) disable iff (!rst_n) !(push && spare_valid));
  /* verilator lint_on SYNCASYNCNET */

endmodule
