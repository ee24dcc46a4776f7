module dpc_event_router
  import dpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              cross_rst,

  input  logic [EVENTS-1:0] event_set,
  input  logic              su_done_toggle,
  input  logic              underflow_toggle,
  input  logic              line_late_toggle,

  input  logic              event_write,
  input  logic [3:0]        event_source,
  input  logic [7:0]        event_priority,
  input  logic              event_target,
  input  logic              event_clear,
  input  logic [11:0]       event_clear_mask,

  output logic              picture_fault,

  output logic              host_irq,
  output logic [7:0]        host_prio,
  output logic [3:0]        host_src,
  output logic              dmc_irq,
  output logic [7:0]        dmc_prio,
  output logic [3:0]        dmc_src
);

  // pixel-domain toggles
  logic [2:0] toggle;
  logic [2:0] toggle_synced;
  logic [2:0] toggle_seen;
  logic [2:0] toggle_edge;

  assign toggle = {line_late_toggle, underflow_toggle, su_done_toggle};

  for (genvar j = 0; j < 3; j++) begin : g_toggle
    dpc_sync u_sync (
      .clk (clk),
      .d   (toggle[j]),
      .q   (toggle_synced[j])
    );
  end

  // the reference keeps following the synchroniser while cross_rst masks the
  // edges, so the end of the reset raises no event
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synced;
  end

  assign toggle_edge = cross_rst ? 3'b000 : toggle_synced ^ toggle_seen;

  // underflow and line late restart the count of clean repeats
  assign picture_fault = toggle_edge[1] | toggle_edge[2];

  // occurrence counts
  logic [EVENTS-1:0] raised;
  logic [EVENTS-1:0] cleared;
  logic [EVENTS-1:0] pending;

  always_comb begin
    raised = event_set;
    raised[EV_SU_DONE] = event_set[EV_SU_DONE] | toggle_edge[0];
    raised[EV_UNDERFLOW] = event_set[EV_UNDERFLOW] | toggle_edge[1];
    raised[EV_LINE_LATE] = event_set[EV_LINE_LATE] | toggle_edge[2];
  end

  assign cleared = event_clear ? event_clear_mask : '0;

  // a clear takes an occurrence held before the cycle, so a set in the same cycle stays
  for (genvar i = 0; i < EVENTS; i++) begin : g_count
    logic [1:0] count;
    logic       removed;

    assign removed = cleared[i] & (count != 2'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 2'd0;
      end else if (raised[i] && !removed) begin
        if (count != 2'd3) begin
          count <= count + 2'd1;
        end
      end else if (removed && !raised[i]) begin
        count <= count - 2'd1;
      end
    end

    assign pending[i] = count != 2'd0;
  end

  // priorities and targets
  logic [EVENTS-1:0][7:0] source_priority;
  logic [EVENTS-1:0]      source_target;

  for (genvar i = 0; i < EVENTS; i++) begin : g_source
    always_ff @(posedge clk) begin
      if (rst) begin
        source_priority[i] <= '0;
        source_target[i] <= 1'b0;
      end else if (event_write && event_source == 4'(i)) begin
        source_priority[i] <= event_priority;
        source_target[i] <= event_target;
      end
    end
  end

  // each stage compares two priority bits from the top, and the contenders
  // below the best pair drop out, after "Research and Design of High
  // Performance DSP Interrupt System", section 2.3
  function automatic logic [1:0] best_pair(
    input logic [EVENTS-1:0]      contenders,
    input logic [EVENTS-1:0][1:0] pair
  );
    logic [3:1] tree;
    tree = '0;
    for (int i = 0; i < EVENTS; i++) begin
      for (int v = 1; v < 4; v++) begin
        tree[v] = tree[v] | (contenders[i] & (pair[i] == 2'(v)));
      end
    end
    best_pair = {tree[3] | tree[2], tree[3] | (tree[1] & ~tree[2])};
  endfunction

  function automatic logic [EVENTS-1:0] survivors(
    input logic [EVENTS-1:0]      contenders,
    input logic [EVENTS-1:0][1:0] pair,
    input logic [1:0]             best
  );
    for (int i = 0; i < EVENTS; i++) begin
      survivors[i] = contenders[i] & (pair[i] == best);
    end
  endfunction

  function automatic logic [3:0] lowest_source(
    input logic [EVENTS-1:0] winners
  );
    lowest_source = '0;
    for (int i = EVENTS - 1; i >= 0; i--) begin
      if (winners[i]) begin
        lowest_source = 4'(i);
      end
    end
  endfunction

  // the lower priority bits travel down the stages with their contenders, so
  // an EVENT write during an arbitration never mixes two settings in a result
  logic [EVENTS-1:0][1:0] stage0_pair;
  logic [EVENTS-1:0][5:0] stage0_rest;
  logic [EVENTS-1:0][5:0] stage1_priority;
  logic [EVENTS-1:0][1:0] stage1_pair;
  logic [EVENTS-1:0][3:0] stage1_rest;
  logic [EVENTS-1:0][3:0] stage2_priority;
  logic [EVENTS-1:0][1:0] stage2_pair;
  logic [EVENTS-1:0][1:0] stage2_rest;
  logic [EVENTS-1:0][1:0] stage3_priority;

  for (genvar i = 0; i < EVENTS; i++) begin : g_split
    assign stage0_pair[i] = source_priority[i][7:6];
    assign stage0_rest[i] = source_priority[i][5:0];
    assign stage1_pair[i] = stage1_priority[i][5:4];
    assign stage1_rest[i] = stage1_priority[i][3:0];
    assign stage2_pair[i] = stage2_priority[i][3:2];
    assign stage2_rest[i] = stage2_priority[i][1:0];
  end

  always_ff @(posedge clk) begin
    stage1_priority <= stage0_rest;
    stage2_priority <= stage1_rest;
    stage3_priority <= stage2_rest;
  end

  // one arbiter for each target, host 0 and DMC 1
  logic [1:0]       irq;
  logic [1:0][7:0]  prio;
  logic [1:0][3:0]  src;

  for (genvar t = 0; t < 2; t++) begin : g_target
    logic [EVENTS-1:0] request;
    logic [1:0]        best0;
    logic [1:0]        best1;
    logic [1:0]        best2;
    logic [1:0]        best3;
    logic [EVENTS-1:0] stage1_contenders;
    logic [EVENTS-1:0] stage2_contenders;
    logic [EVENTS-1:0] stage3_contenders;
    logic [EVENTS-1:0] winners;
    logic [1:0]        stage1_result;
    logic [3:0]        stage2_result;
    logic [5:0]        stage3_result;
    logic              clear_hit;
    logic [1:0]        mute_count;
    logic              quiet;

    // outputs read 0 while a clear passes the arbitration, so an occurrence left behind
    // gives a new rising edge on irq
    assign clear_hit = (cleared & ~(source_target ^ {EVENTS{1'(t)}})) != '0;
    assign quiet = clear_hit | (mute_count != 2'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        mute_count <= 2'd0;
      end else if (clear_hit) begin
        mute_count <= 2'd3;
      end else if (mute_count != 2'd0) begin
        mute_count <= mute_count - 2'd1;
      end
    end

    // priority 0 masks a source
    always_comb begin
      for (int i = 0; i < EVENTS; i++) begin
        request[i] = pending[i] & (source_target[i] == 1'(t)) & (source_priority[i] != 8'd0);
      end
    end

    assign best0 = best_pair(request, stage0_pair);
    assign best1 = best_pair(stage1_contenders, stage1_pair);
    assign best2 = best_pair(stage2_contenders, stage2_pair);
    assign best3 = best_pair(stage3_contenders, stage3_priority);
    assign winners = survivors(stage3_contenders, stage3_priority, best3);

    always_ff @(posedge clk) begin
      if (rst) begin
        stage1_contenders <= '0;
        stage2_contenders <= '0;
        stage3_contenders <= '0;
        stage1_result <= '0;
        stage2_result <= '0;
        stage3_result <= '0;
        irq[t] <= 1'b0;
        prio[t] <= '0;
        src[t] <= '0;
      end else begin
        stage1_contenders <= survivors(request, stage0_pair, best0);
        stage1_result <= best0;

        stage2_contenders <= survivors(stage1_contenders, stage1_pair, best1);
        stage2_result <= {stage1_result, best1};

        stage3_contenders <= survivors(stage2_contenders, stage2_pair, best2);
        stage3_result <= {stage2_result, best2};

        irq[t] <= ~quiet & (stage3_contenders != '0);
        prio[t] <= quiet ? 8'd0 : {stage3_result, best3};
        src[t] <= quiet ? 4'd0 : lowest_source(winners);
      end
    end
  end

  assign host_irq = irq[0];
  assign host_prio = prio[0];
  assign host_src = src[0];
  assign dmc_irq = irq[1];
  assign dmc_prio = prio[1];
  assign dmc_src = src[1];

endmodule
