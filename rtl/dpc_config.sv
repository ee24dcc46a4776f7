module dpc_config
  import dpc_pkg::*;
#(
  parameter int PLANES = 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst,
  input  logic                cross_rst,

  input  logic                cmd_valid,
  input  logic [7:0]          cmd_opcode,
  input  logic [255:0]        cmd_data,
  output logic                cmd_ready,

  output plane_t [PLANES-1:0] active_plane,
  output logic [15:0][11:0]   rect_top,
  output logic [15:0][11:0]   rect_bottom,
  output logic [4:0]          rect_count,
  output logic                rect_overflow,
  output logic                take,
  input  logic [11:0]         band_first,
  input  logic [11:0]         band_last,
  input  logic                band_ready,

  output logic [11:0]         compose_hactive,
  output logic [11:0]         compose_vactive,
  output logic                compose_flush,
  input  logic                compose_idle,
  output logic                frame_start,
  output logic [11:0]         frame_first_line,
  output logic [11:0]         frame_last_line,

  input  logic                vblank_toggle,
  input  logic                vblank_timing_taken,
  input  logic                picture_fault,
  input  logic                start_req_toggle,
  input  logic                start_req_frame,
  output logic                answer_toggle,
  output logic [1:0]          answer_kind,
  output logic                answer_frame,
  output logic [11:0]         answer_first,
  output logic [11:0]         answer_last,
  output logic                timing_req_toggle,
  output timing_t             timing_req,

  output logic                ev_flip,
  output logic                ev_vblank,
  output logic                ev_repeat,
  output logic                ev_psr_entry,
  output logic                ev_psr_exit,
  output logic                ev_damage_overflow,
  output logic                ev_timing_taken
);

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_WAIT = 3'd1;
  localparam logic [2:0] STEP_TAKE = 3'd2;
  localparam logic [2:0] STEP_BAND = 3'd3;
  localparam logic [2:0] STEP_ANSWER = 3'd4;

  logic flip_pending;
  logic timing_outstanding;
  logic compose_pending;

  // packet decode
  logic is_plane;
  logic is_damage;
  logic is_timing;
  logic is_flip;
  logic accepting;
  logic [1:0] damage_index;
  logic [1:0] damage_final;
  logic damage_last;

  assign is_plane = cmd_valid & (cmd_opcode == OP_PLANE);
  assign is_damage = cmd_valid & (cmd_opcode == OP_DAMAGE);
  assign is_timing = cmd_valid & (cmd_opcode == OP_TIMING);
  assign is_flip = cmd_valid & (cmd_opcode == OP_FLIP);
  assign accepting = ~rst & ~flip_pending;

  // a DAMAGE packet stays in the ring's register while its rectangles go in, one a cycle
  assign damage_final = cmd_data[17:16] - 2'd1;
  assign damage_last = damage_index == damage_final;

  always_comb begin
    cmd_ready = 1'b0;
    if (accepting) begin
      unique case (cmd_opcode)
        OP_PLANE: cmd_ready = 1'b1;
        OP_FLIP: cmd_ready = 1'b1;
        OP_DAMAGE: cmd_ready = damage_last;
        OP_TIMING: cmd_ready = ~timing_outstanding & ~compose_pending & ~cross_rst;
        default: cmd_ready = 1'b0;
      endcase
    end
  end

  logic plane_write;
  logic damage_step;
  logic timing_accept;
  logic flip_accept;

  assign plane_write = is_plane & accepting;
  assign damage_step = is_damage & accepting;
  assign timing_accept = is_timing & cmd_ready;
  assign flip_accept = is_flip & accepting;

  always_ff @(posedge clk) begin
    if (rst) begin
      damage_index <= 2'd0;
    end else if (damage_step) begin
      damage_index <= damage_last ? 2'd0 : damage_index + 2'd1;
    end
  end

  // shadow plane sets
  plane_t packet_plane;

  always_comb begin
    packet_plane.enable = cmd_data[24];
    packet_plane.base = cmd_data[71:38];
    packet_plane.stride = cmd_data[95:86];
    packet_plane.x = cmd_data[107:96];
    packet_plane.y = cmd_data[123:112];
    packet_plane.width = cmd_data[139:128];
    packet_plane.height = cmd_data[155:144];
    packet_plane.alpha = cmd_data[167:160];
  end

  plane_t [PLANES-1:0] shadow_plane;

  for (genvar p = 0; p < PLANES; p++) begin : g_shadow
    logic shadow_clk;
    logic write;
    plane_t shadow;

    assign write = plane_write & (cmd_data[23:16] == 8'(p));

    dpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (scan_en),
      .gclk        (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow <= rst ? '0 : packet_plane;
    end

    assign shadow_plane[p] = shadow;
  end

  // shadow damage list
  logic [15:0] pick_top;
  logic [15:0] pick_bottom;
  logic [11:0] new_top;
  logic [11:0] new_bottom;
  logic [15:0][11:0] shadow_top;
  logic [15:0][11:0] shadow_bottom;
  logic [4:0] shadow_count;
  logic shadow_overflow;
  logic shadow_full;
  logic damage_clk;

  assign pick_top = cmd_data[32 * damage_index + 32 +: 16];
  assign pick_bottom = cmd_data[32 * damage_index + 48 +: 16];

  // lines beyond 4095 saturate, so clipping to the screen still holds
  assign new_top = (|pick_top[15:12]) ? 12'hfff : pick_top[11:0];
  assign new_bottom = (|pick_bottom[15:12]) ? 12'hfff : pick_bottom[11:0];
  assign shadow_full = shadow_count[4];

  dpc_clock_gate u_damage_gate (
    .clk         (clk),
    .enable      (damage_step & ~shadow_full),
    .test_enable (scan_en),
    .gclk        (damage_clk)
  );

  always_ff @(posedge damage_clk) begin
    shadow_top <= {shadow_top[14:0], new_top};
    shadow_bottom <= {shadow_bottom[14:0], new_bottom};
  end

  always_ff @(posedge clk) begin
    if (rst || take) begin
      shadow_count <= 5'd0;
      shadow_overflow <= 1'b0;
    end else if (damage_step) begin
      if (shadow_full) begin
        shadow_overflow <= 1'b1;
      end else begin
        shadow_count <= shadow_count + 5'd1;
      end
    end
  end

  // timing set
  timing_t packet_timing;
  timing_t timing_set;
  logic timing_clk;

  always_comb begin
    packet_timing.hactive = cmd_data[27:16];
    packet_timing.htotal = cmd_data[43:32];
    packet_timing.hsync_start = cmd_data[59:48];
    packet_timing.hsync_width = cmd_data[75:64];
    packet_timing.vactive = cmd_data[91:80];
    packet_timing.vtotal_min = cmd_data[108:96];
    packet_timing.vtotal_max = cmd_data[124:112];
    packet_timing.vsync_start = cmd_data[140:128];
    packet_timing.vsync_width = cmd_data[156:144];
    packet_timing.vrr_lead = cmd_data[167:160];
    packet_timing.psr_frames = cmd_data[183:176];
  end

  dpc_clock_gate u_timing_gate (
    .clk         (clk),
    .enable      (timing_accept | rst),
    .test_enable (scan_en),
    .gclk        (timing_clk)
  );

  always_ff @(posedge timing_clk) begin
    timing_set <= rst ? TIMING_RESET : packet_timing;
  end

  assign timing_req = timing_set;

  // pixel-side toggles
  logic vblank_seen;
  logic vblank_ref;
  logic vblank_edge;
  logic request_seen;
  logic request_ref;
  logic request_edge;

  dpc_sync u_vblank_sync (
    .clk (clk),
    .d   (vblank_toggle),
    .q   (vblank_seen)
  );

  dpc_sync u_request_sync (
    .clk (clk),
    .d   (start_req_toggle),
    .q   (request_seen)
  );

  always_ff @(posedge clk) begin
    vblank_ref <= vblank_seen;
    request_ref <= request_seen;
  end

  assign vblank_edge = (vblank_seen ^ vblank_ref) & ~cross_rst;
  assign request_edge = (request_seen ^ request_ref) & ~cross_rst;

  // start decision
  logic [2:0] step;
  logic decision_open;
  logic decision_frame;
  logic resync;
  logic request_new;
  logic answer_bit;
  logic decide_flip;
  logic decide_request;
  logic take_next;
  logic in_psr;
  logic psr_due;
  logic [7:0] psr_count;
  logic [1:0] act_kind;
  logic act_flip;
  logic act_frame;
  logic act_enter;

  // a request for a frame already answered is ignored, and one that meets an open decision or
  // comes first after a crossing reset is answered with its own frame number, which brings the
  // two sides back into step after a reset that only one side saw
  assign request_new = request_edge & (decision_open | resync | (start_req_frame == decision_frame));
  assign answer_bit = request_new ? start_req_frame : decision_frame;
  assign decide_flip = ~cross_rst & (step == STEP_IDLE) & flip_pending & (vblank_edge | decision_open | request_new);
  assign decide_request = (step == STEP_IDLE) & ~flip_pending & request_new;
  assign take_next = compose_idle & (decide_flip | ((step == STEP_WAIT) & act_flip));

  // one load enable for each share of the active set, kept from merging in synthesis
  logic load_control;

  (* keep *)
  always_ff @(posedge clk) begin
    load_control <= take_next;
  end

  assign take = load_control;

  always_ff @(posedge clk) begin
    if (cross_rst) begin
      step <= STEP_IDLE;
      decision_open <= 1'b0;
      resync <= 1'b1;
      decision_frame <= 1'b0;
      in_psr <= 1'b0;
      psr_count <= 8'd0;
    end else begin
      decision_open <= (decision_open | vblank_edge) & ~decide_flip & ~decide_request;

      if (decide_flip || decide_request) begin
        resync <= 1'b0;
        decision_frame <= ~answer_bit;
        act_frame <= answer_bit;
        act_flip <= decide_flip;
        act_enter <= ~in_psr;
        if (decide_flip) begin
          act_kind <= in_psr ? ANSWER_SU : ANSWER_FLIP;
          in_psr <= 1'b0;
          psr_count <= 8'd0;
        end else if (in_psr || psr_due) begin
          act_kind <= ANSWER_PSR;
          in_psr <= 1'b1;
        end else begin
          act_kind <= ANSWER_REPEAT;
          if (psr_count != 8'hff) begin
            psr_count <= psr_count + 8'd1;
          end
        end
      end

      if (picture_fault) begin
        psr_count <= 8'd0;
      end

      unique case (step)
        STEP_IDLE: begin
          if (decide_flip || decide_request) begin
            if (!compose_idle) begin
              step <= STEP_WAIT;
            end else if (decide_flip) begin
              step <= STEP_TAKE;
            end else begin
              step <= STEP_ANSWER;
            end
          end
        end
        STEP_WAIT: begin
          if (compose_idle) begin
            step <= act_flip ? STEP_TAKE : STEP_ANSWER;
          end
        end
        STEP_TAKE: begin
          step <= (act_kind == ANSWER_SU) ? STEP_BAND : STEP_ANSWER;
        end
        STEP_BAND: begin
          if (band_ready) begin
            step <= STEP_ANSWER;
          end
        end
        STEP_ANSWER: begin
          step <= STEP_IDLE;
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    psr_due <= (timing_set.psr_frames != 8'd0) & (psr_count >= timing_set.psr_frames);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_pending <= 1'b0;
    end else if (flip_accept) begin
      flip_pending <= 1'b1;
    end else if (load_control) begin
      flip_pending <= 1'b0;
    end
  end

  // abandon a frame still being composed
  always_ff @(posedge clk) begin
    compose_flush <= cross_rst | ((step == STEP_IDLE) & (decide_flip | decide_request) & ~compose_idle);
  end

  // active set
  for (genvar p = 0; p < PLANES; p++) begin : g_active
    logic load;
    logic active_clk;
    plane_t active;

    (* keep *)
    always_ff @(posedge clk) begin
      load <= take_next | rst;
    end

    dpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active <= shadow_plane[p];
    end

    assign active_plane[p] = active;
  end

  logic load_damage;
  logic active_damage_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    load_damage <= take_next | rst;
  end

  dpc_clock_gate u_active_damage_gate (
    .clk         (clk),
    .enable      (load_damage),
    .test_enable (scan_en),
    .gclk        (active_damage_clk)
  );

  always_ff @(posedge active_damage_clk) begin
    rect_top <= shadow_top;
    rect_bottom <= shadow_bottom;
    rect_count <= shadow_count;
    rect_overflow <= shadow_overflow;
  end

  // answer and frame start
  logic answer_now;

  assign answer_now = ~cross_rst & (step == STEP_ANSWER);

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_toggle <= 1'b0;
    end else if (answer_now) begin
      answer_toggle <= ~answer_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_ANSWER) begin
      answer_kind <= act_kind;
      answer_frame <= act_frame;
      frame_first_line <= (act_kind == ANSWER_SU) ? band_first : 12'd0;
      frame_last_line <= (act_kind == ANSWER_SU) ? band_last : compose_vactive - 12'd1;
    end
  end

  assign answer_first = frame_first_line;
  assign answer_last = frame_last_line;

  always_ff @(posedge clk) begin
    frame_start <= answer_now & (act_kind != ANSWER_PSR);
  end

  // timing handshake
  logic timing_dirty;
  logic timing_known;
  logic timing_send;
  logic timing_quiet;
  logic timing_taken;

  // the generator echoes the request toggle it took, so no reference is kept here to fall out of step
  assign timing_taken = vblank_edge & timing_outstanding & ~timing_send & (vblank_timing_taken == timing_req_toggle);

  always_ff @(posedge clk) begin
    if (rst) begin
      timing_dirty <= 1'b0;
      timing_known <= 1'b0;
    end else if (timing_accept) begin
      timing_dirty <= 1'b1;
      timing_known <= 1'b0;
    end else if (timing_taken) begin
      timing_known <= 1'b1;
    end
  end

  // after a pixel reset the generator is back on the reset set, so a loaded set is sent again
  // without a second timing-taken event once the generator has had it
  always_ff @(posedge clk) begin
    if (cross_rst) begin
      timing_send <= timing_dirty;
      timing_outstanding <= timing_dirty;
      timing_quiet <= timing_known;
    end else begin
      if (timing_accept) begin
        timing_send <= 1'b1;
        timing_outstanding <= 1'b1;
      end else begin
        timing_send <= 1'b0;
        if (timing_taken) begin
          timing_outstanding <= 1'b0;
          timing_quiet <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timing_req_toggle <= 1'b0;
    end else if (timing_send && !cross_rst) begin
      timing_req_toggle <= ~timing_req_toggle;
    end
  end

  // a compositor still busy at that vblank start keeps its timing until it has been flushed
  always_ff @(posedge clk) begin
    if (cross_rst) begin
      compose_hactive <= RESET_HACTIVE;
      compose_vactive <= RESET_VACTIVE;
      compose_pending <= 1'b0;
    end else if ((timing_taken || compose_pending) && compose_idle) begin
      compose_hactive <= timing_set.hactive;
      compose_vactive <= timing_set.vactive;
      compose_pending <= 1'b0;
    end else if (timing_taken) begin
      compose_pending <= 1'b1;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_flip <= 1'b0;
      ev_vblank <= 1'b0;
      ev_repeat <= 1'b0;
      ev_psr_entry <= 1'b0;
      ev_psr_exit <= 1'b0;
      ev_damage_overflow <= 1'b0;
      ev_timing_taken <= 1'b0;
    end else begin
      ev_flip <= load_control;
      ev_vblank <= vblank_edge;
      ev_repeat <= answer_now & (act_kind == ANSWER_REPEAT);
      ev_psr_entry <= answer_now & (act_kind == ANSWER_PSR) & act_enter;
      ev_psr_exit <= load_control & (act_kind == ANSWER_SU);
      ev_damage_overflow <= load_control & shadow_overflow;
      ev_timing_taken <= timing_taken & ~timing_quiet;
    end
  end

endmodule
