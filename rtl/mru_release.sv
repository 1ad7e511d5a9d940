// Expected sequences, release arbiter, flow timers and window returns
//
// A flow is ready when one of its plane heads equals its expected sequence E and that plane may
// start a slot this cycle. The round-robin arbiter grants one ready flow and the chosen reorder
// unit starts the beat-0 read in the same cycle. A flow whose queued heads all differ from E runs
// its timer, and on expiry E skips one sequence. Window returns (the cell's own and the gap
// returns stored in its beat 0) are counted per flow and plane and sent one per cycle per plane.
module mru_release
  import mru_pkg::*;
#(
  parameter int FLOWS = 32
) (
  input  logic                        clk_free,
  input  logic                        clk_release,
  input  logic                        reset,

  // configuration
  input  logic [15:0]                 timeout_prescale,
  input  logic [3:0]                  timeout_limit,

  // reorder units
  input  logic [PLANES*FLOWS-1:0]     plane_match,
  input  logic [PLANES*FLOWS-1:0]     plane_queued,
  input  logic [PLANES-1:0]           plane_any_queued,
  input  logic [PLANES*2-1:0]         plane_read_gap,
  input  logic [PLANES-1:0]           read_start,
  output logic [FLOWS-1:0]            read_grant,
  output logic [PLANES-1:0]           read_enable,
  output logic [FLOWS*SEQ_BITS-1:0]   expected,
  output logic [FLOWS-1:0]            expected_step,

  // receive ports
  input  logic [PLANES-1:0]           plane_release_free,
  input  logic [PLANES*FLOWS-1:0]     plane_hold,
  input  logic [PLANES-1:0]           drop_return_valid,
  input  logic [PLANES*FLOW_BITS-1:0] drop_return_flow,
  input  logic [PLANES*3-1:0]         drop_return_count,
  input  logic [PLANES-1:0]           rx_count_stale,
  input  logic [PLANES-1:0]           rx_count_full,
  input  logic [PLANES-1:0]           rx_count_orphan,
  input  logic [PLANES-1:0]           rx_count_flow_drop,
  input  logic [PLANES*2-1:0]         rx_count_gap,

  // egress
  output logic                        fetch_valid,
  output logic [PLANES-1:0]           fetch_plane,
  input  logic                        skid_pop_load,
  input  logic                        skid_pop_hold,
  input  logic                        egress_load,
  input  logic                        response_wait,

  // window return pins
  output logic [PLANES-1:0]           win_out_valid,
  output logic [PLANES*FLOW_BITS-1:0] win_out_flow,

  // counter increments
  output logic                        inc_lost,
  output logic [2:0]                  inc_stale,
  output logic [3:0]                  inc_gap,
  output logic [2:0]                  inc_rx_orphan,
  output logic [2:0]                  inc_full_drop,
  output logic [2:0]                  inc_rx_flow_drop,

  // regional gate enables
  input  logic [PLANES-1:0]           rx_gate_share,
  input  logic [PLANES-1:0]           reorder_gate_share,
  input  logic                        egress_gate_share,
  input  logic                        cfg_resp_valid,
  input  logic                        cfg_table_req,
  output logic                        gate_en_north,
  output logic                        gate_en_south,
  output logic                        gate_en_release
);

  localparam int SKID_CELLS = 2;
  localparam int RETURN_BITS = 3;

  logic [FLOWS-1:0]     match [PLANES];
  logic [FLOWS-1:0]     any_match;
  logic [FLOWS-1:0]     any_queued_flow;
  logic [FLOWS-1:0]     any_hold;
  logic [1:0]           credits;
  logic [1:0]           credits_load;
  logic [1:0]           credits_hold;
  logic [2:0]           credit_load;
  logic [2:0]           credit_hold;
  logic                 credit_ok;
  logic                 pick_enable;
  logic [FLOWS-1:0]     request;
  logic [FLOWS-1:0]     request_high;
  logic [FLOWS-1:0]     below;
  logic [FLOWS-1:0]     below_high;
  logic                 any_high;
  logic [FLOWS-1:0]     choice;
  logic [FLOWS-1:0]     grant;
  logic [FLOWS-1:0]     priority_mask;
  logic                 picked;

  logic [SEQ_BITS-1:0]  expected_seq [FLOWS];
  logic [FLOWS-1:0]     expected_changed;

  logic [15:0]          prescale_count;
  logic                 prescale_end;
  logic                 tick;
  logic [3:0]           limit;
  logic [3:0]           ticks [FLOWS];
  logic [FLOWS-1:0]     waiting;
  logic [FLOWS-1:0]     running;
  logic [FLOWS-1:0]     expired;
  logic [FLOWS-1:0]     skip;

  logic [FLOW_BITS-1:0] read_flow;
  logic [FLOW_BITS-1:0] fetch_flow;
  logic [RETURN_BITS-1:0] returns [PLANES][FLOWS];
  logic [RETURN_BITS-1:0] returns_next [PLANES][FLOWS];
  logic [FLOWS-1:0]     returns_nonzero [PLANES];
  logic [FLOWS-1:0]     emit [PLANES];
  logic                 returns_pending;
  logic [FLOWS-1:0]     earlier [PLANES];
  logic [FLOWS-1:0]     remain_nonzero [PLANES];
  logic [RETURN_BITS-1:0] remain [PLANES][FLOWS];
  logic [FLOWS-1:0]     count_bits [PLANES][RETURN_BITS];
  logic [FLOWS-1:0]     remain_bits [PLANES][RETURN_BITS];
  logic [FLOWS-1:0]     fetch_flow_hit;
  logic [FLOWS-1:0]     drop_flow_hit [PLANES];
  logic [RETURN_BITS-1:0] fetch_flow_count [PLANES];
  logic [RETURN_BITS-1:0] fetch_less [PLANES];
  logic [RETURN_BITS-1:0] drop_remain [PLANES];
  logic [RETURN_BITS-1:0] drop_amount [PLANES];
  logic [PLANES-1:0]    fetch_others;
  logic [PLANES-1:0]    drop_others;
  logic [PLANES-1:0]    fetch_emit;
  logic [PLANES-1:0]    fetch_zero;
  logic [PLANES-1:0]    drop_zero;
  logic [PLANES-1:0]    plane_pending;
  logic [PLANES-1:0]    return_add;
  logic [FLOW_BITS-1:0] return_flow [PLANES];
  logic [RETURN_BITS-1:0] return_amount [PLANES];

  // bits above the lowest set bit, through a log-depth prefix OR
  function automatic logic [FLOWS-1:0] above_first(input logic [FLOWS-1:0] value);
    logic [FLOWS-1:0] prefix;
    prefix = value;
    for (int step = 1; step < FLOWS; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return prefix << 1;
  endfunction

  function automatic logic [FLOWS-1:0] first_set(input logic [FLOWS-1:0] value);
    return value & ~above_first(value);
  endfunction

  function automatic logic [FLOW_BITS-1:0] encode(input logic [FLOWS-1:0] one_hot);
    logic [FLOW_BITS-1:0] index;
    index = '0;
    for (int f = 0; f < FLOWS; f++) begin
      if (one_hot[f]) begin
        index = index | FLOW_BITS'(f);
      end
    end
    return index;
  endfunction

  // per-flow views of the plane state
  always_comb begin
    any_match = '0;
    any_queued_flow = '0;
    any_hold = '0;
    for (int p = 0; p < PLANES; p++) begin
      match[p] = plane_match[p*FLOWS +: FLOWS];
      any_match = any_match | match[p];
      any_queued_flow = any_queued_flow | plane_queued[p*FLOWS +: FLOWS];
      any_hold = any_hold | plane_hold[p*FLOWS +: FLOWS];
    end
  end

  // arbiter
  // The requests come from flops through one AND-OR: the match flags, which the reorder units
  // clear for a cycle after E steps, and one release enable per plane from the receive port. The
  // skid credit and the response wait are global, so they only gate the result. Each reorder
  // unit turns the grant into its read_start and head address.
  assign pick_enable = credit_ok & ~response_wait;
  assign read_enable = plane_release_free & {PLANES{pick_enable}};

  always_comb begin
    request = '0;
    for (int p = 0; p < PLANES; p++) begin
      request = request | (match[p] & {FLOWS{plane_release_free[p]}});
    end
  end

  // The priority mask holds the flows above the last grant. A flow wins when no request above
  // the last grant sits below it, and a flow at or below the last grant also needs no request
  // above the last grant at all and none below itself.
  assign request_high = request & priority_mask;
  assign below = above_first(request);
  assign below_high = above_first(request_high);
  assign any_high = request_high != '0;
  assign choice = request & ~below_high & ~(~priority_mask & ({FLOWS{any_high}} | below));
  assign grant = choice & {FLOWS{pick_enable}};
  assign picked = (request != '0) & pick_enable;
  assign read_grant = choice;
  assign read_flow = encode(choice);

  always_ff @(posedge clk_release) begin
    if (reset) begin
      priority_mask <= '0;
    end else if (picked) begin
      priority_mask <= above_first(grant);
    end
  end

  // skid credits
  // The egress load picks the count for a skid head that leaves or one that stays, so
  // egr_ready meets these flops at their last select. The credit_ok bit rides with each.
  always_comb begin
    credits_load = credits - 2'(picked) + 2'(skid_pop_load);
    credits_hold = credits - 2'(picked) + 2'(skid_pop_hold);
    credit_load = reset ? {2'(SKID_CELLS), 1'b1} : {credits_load, credits_load != 2'd0};
    credit_hold = reset ? {2'(SKID_CELLS), 1'b1} : {credits_hold, credits_hold != 2'd0};
  end

  always_ff @(posedge clk_release) begin
    {credits, credit_ok} <= egress_load ? credit_load : credit_hold;
  end

  // expected sequences
  always_ff @(posedge clk_free) begin
    if (reset) begin
      for (int f = 0; f < FLOWS; f++) begin
        expected_seq[f] <= '0;
      end
      expected_changed <= '0;
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (expected_step[f]) begin
          expected_seq[f] <= expected_seq[f] + SEQ_BITS'(1);
        end
      end
      expected_changed <= expected_step;
    end
  end

  assign expected_step = grant | skip;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      expected[f*SEQ_BITS +: SEQ_BITS] = expected_seq[f];
    end
  end

  // timeout prescaler
  assign prescale_end = prescale_count >= timeout_prescale;

  always_ff @(posedge clk_free) begin
    if (reset) begin
      prescale_count <= '0;
      tick <= 1'b0;
    end else begin
      prescale_count <= prescale_end ? 16'd0 : prescale_count + 16'd1;
      tick <= prescale_end;
    end
  end

  assign limit = (timeout_limit == 4'd0) ? 4'd1 : timeout_limit;

  // flow timers
  // A timer runs while its flow has queued cells and no head equal to E. It starts again from
  // zero whenever E moves, and it stands still while a cell of the flow is on its way into a
  // queue. The first tick can come in any cycle of the prescale period, so a timer expires at
  // the tick that finds its count already at the limit, its limit + 1st: a skip then comes
  // between limit and limit + 1 prescale periods after the timer starts. One expired flow skips
  // per cycle, so the lost count takes one increment.
  assign waiting = any_queued_flow & ~any_match & ~expected_changed;
  assign running = waiting & ~any_hold;
  assign skip = first_set(expired & running);

  always_ff @(posedge clk_free) begin
    if (reset) begin
      for (int f = 0; f < FLOWS; f++) begin
        ticks[f] <= 4'd0;
      end
      expired <= '0;
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (~waiting[f] | skip[f]) begin
          ticks[f] <= 4'd0;
          expired[f] <= 1'b0;
        end else if (tick & running[f] & ~expired[f]) begin
          if (ticks[f] >= limit) begin
            expired[f] <= 1'b1;
          end else begin
            ticks[f] <= ticks[f] + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (reset) begin
      inc_lost <= 1'b0;
    end else begin
      inc_lost <= skip != '0;
    end
  end

  // fetch in flight
  always_ff @(posedge clk_release) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_plane <= '0;
    end else begin
      fetch_valid <= picked;
      fetch_plane <= read_start;
    end
  end

  always_ff @(posedge clk_release) begin
    if (picked) begin
      fetch_flow <= read_flow;
    end
  end

  // window returns
  // The released cell returns its own window slot and the slots of the cells that its beat 0
  // reports as lost before it on the same plane. A plane gives at most one amount per cycle,
  // because the drop of an arrival and the fetch of a release on one plane come from slots that
  // cannot overlap.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      return_add[p] = fetch_valid & fetch_plane[p];
      return_flow[p] = fetch_flow;
      return_amount[p] = RETURN_BITS'(1) + RETURN_BITS'(plane_read_gap[p*2 +: 2]);
      if (~return_add[p]) begin
        return_add[p] = drop_return_valid[p];
        return_flow[p] = drop_return_flow[p*FLOW_BITS +: FLOW_BITS];
        return_amount[p] = drop_return_count[p*3 +: 3];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      for (int f = 0; f < FLOWS; f++) begin
        returns_nonzero[p][f] = returns[p][f] != '0;
      end
      emit[p] = first_set(returns_nonzero[p]);
      for (int f = 0; f < FLOWS; f++) begin
        returns_next[p][f] = returns[p][f] - RETURN_BITS'(emit[p][f]);
        if (return_add[p] & (return_flow[p] == FLOW_BITS'(f))) begin
          returns_next[p][f] = returns_next[p][f] + return_amount[p];
        end
      end
    end
  end

  // pending returns
  // returns_pending tells whether any count is nonzero after this cycle's emit and add. The
  // count that gets the add is taken apart from the others. A fetch adds gap + 1, where the
  // gap is read from the reorder memory in this cycle, and a count r becomes zero only for
  // r = 4 + (gap ^ 3), so the gap meets a two-bit compare. The fetched flow's zero test is
  // made for both values of its emit bit, which comes from the priority chain and selects
  // last. A drop return adds a registered amount, so its flow's count is taken after the emit.
  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      fetch_flow_hit[f] = fetch_flow == FLOW_BITS'(f);
    end
    for (int p = 0; p < PLANES; p++) begin
      earlier[p] = above_first(returns_nonzero[p]);
      for (int f = 0; f < FLOWS; f++) begin
        // a count of one stays nonzero only if an earlier flow takes the emit
        remain_nonzero[p][f] = returns[p][f][2] | returns[p][f][1] | (returns[p][f][0] & earlier[p][f]);
        remain[p][f] = returns[p][f] - RETURN_BITS'(emit[p][f]);
        drop_flow_hit[p][f] = drop_return_flow[p*FLOW_BITS +: FLOW_BITS] == FLOW_BITS'(f);
        for (int b = 0; b < RETURN_BITS; b++) begin
          count_bits[p][b][f] = returns[p][f][b];
          remain_bits[p][b][f] = remain[p][f][b];
        end
      end
      for (int b = 0; b < RETURN_BITS; b++) begin
        fetch_flow_count[p][b] = |(count_bits[p][b] & fetch_flow_hit);
        drop_remain[p][b] = |(remain_bits[p][b] & drop_flow_hit[p]);
      end
      fetch_others[p] = |(remain_nonzero[p] & ~fetch_flow_hit);
      drop_others[p] = |(remain_nonzero[p] & ~drop_flow_hit[p]);
      fetch_emit[p] = |(emit[p] & fetch_flow_hit);

      fetch_less[p] = fetch_flow_count[p] - RETURN_BITS'(1);
      fetch_zero[p] = fetch_emit[p]
                    ? fetch_less[p][2] & ((fetch_less[p][1:0] ^ plane_read_gap[p*2 +: 2]) == 2'b11)
                    : fetch_flow_count[p][2] & ((fetch_flow_count[p][1:0] ^ plane_read_gap[p*2 +: 2]) == 2'b11);

      drop_amount[p] = drop_return_valid[p] ? drop_return_count[p*3 +: 3] : '0;
      drop_zero[p] = drop_remain[p] == RETURN_BITS'(0) - drop_amount[p];

      if (fetch_valid & fetch_plane[p]) begin
        plane_pending[p] = fetch_others[p] | ((|fetch_flow_hit) & ~fetch_zero[p]);
      end else begin
        plane_pending[p] = drop_others[p] | ((|drop_flow_hit[p]) & ~drop_zero[p]);
      end
    end
  end

  always_ff @(posedge clk_release) begin
    if (reset) begin
      for (int p = 0; p < PLANES; p++) begin
        for (int f = 0; f < FLOWS; f++) begin
          returns[p][f] <= '0;
        end
      end
      returns_pending <= 1'b0;
      win_out_valid <= '0;
    end else begin
      returns_pending <= |plane_pending;
      for (int p = 0; p < PLANES; p++) begin
        for (int f = 0; f < FLOWS; f++) begin
          returns[p][f] <= returns_next[p][f];
        end
        win_out_valid[p] <= emit[p] != '0;
      end
    end
  end

  always_ff @(posedge clk_release) begin
    for (int p = 0; p < PLANES; p++) begin
      if (emit[p] != '0) begin
        win_out_flow[p*FLOW_BITS +: FLOW_BITS] <= encode(emit[p]);
      end
    end
  end

  // event sums
  always_ff @(posedge clk_free) begin
    if (reset) begin
      inc_stale <= '0;
      inc_gap <= '0;
      inc_rx_orphan <= '0;
      inc_full_drop <= '0;
      inc_rx_flow_drop <= '0;
    end else begin
      inc_stale <= 3'(rx_count_stale[0]) + 3'(rx_count_stale[1]) + 3'(rx_count_stale[2]) + 3'(rx_count_stale[3]);
      inc_gap <= 4'(rx_count_gap[1:0]) + 4'(rx_count_gap[3:2]) + 4'(rx_count_gap[5:4]) + 4'(rx_count_gap[7:6]);
      inc_rx_orphan <= 3'(rx_count_orphan[0]) + 3'(rx_count_orphan[1]) + 3'(rx_count_orphan[2]) + 3'(rx_count_orphan[3]);
      inc_full_drop <= 3'(rx_count_full[0]) + 3'(rx_count_full[1]) + 3'(rx_count_full[2]) + 3'(rx_count_full[3]);
      inc_rx_flow_drop <= 3'(rx_count_flow_drop[0]) + 3'(rx_count_flow_drop[1]) + 3'(rx_count_flow_drop[2])
                        + 3'(rx_count_flow_drop[3]);
    end
  end

  // regional gate enables
  assign gate_en_north = rx_gate_share[0] | rx_gate_share[1] | reorder_gate_share[0] | reorder_gate_share[1];
  assign gate_en_south = rx_gate_share[2] | rx_gate_share[3] | reorder_gate_share[2] | reorder_gate_share[3];
  assign gate_en_release = (|plane_any_queued) | fetch_valid | returns_pending | (|win_out_valid)
                         | (|drop_return_valid) | egress_gate_share | cfg_resp_valid | cfg_table_req;

endmodule
