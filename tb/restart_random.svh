// ----------------------------------------------------------------------------
// restart_random.svh : seeded tile and cascade stop and restart runs
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int RESTART_LIMIT = 320;
  localparam int WRITE_GAP     = 16;
  localparam int REFILL_SPAN   = TERM_RETURN;
  localparam int CASC_SETTLE   = RELINK + 40;
  localparam int HISTORY       = 16;

  // Units, kinds and actions
  localparam int UNIT_CASC       = TILES;
  localparam int KIND_STOP       = 0;
  localparam int KIND_RESET      = 1;
  localparam int KIND_CASC_STOP  = 2;
  localparam int KIND_CASC_SKIP  = 3;
  localparam int KIND_CASC_RESET = 4;

  localparam int ACT_STROBE     = 0;
  localparam int ACT_STOP       = 1;
  localparam int ACT_RESTART    = 2;
  localparam int ACT_TILE_RESET = 3;
  localparam int ACT_CASC_RESET = 4;
  localparam int ACT_WRITE      = 5;
  localparam int ACT_READ       = 6;
  localparam int ACT_CASC_STOP  = 7;
  localparam int ACT_CASC_SKIP  = 8;

  // Situations, one bit each
  localparam int SEEN_SWITCH      = 0;
  localparam int SEEN_REPEAT      = 1;
  localparam int SEEN_ACCESS      = 2;
  localparam int SEEN_REFILL      = 3;
  localparam int SEEN_TWO         = 4;
  localparam int SEEN_THREE       = 5;
  localparam int SEEN_CASC_STOP   = 6;
  localparam int SEEN_CASC_RESET  = 7;
  localparam int SEEN_SHORT       = 8;
  localparam int SEEN_LONG        = 9;
  localparam int SEEN_IN_RESTART  = 10;
  localparam int SEEN_IN_STOP     = 11;
  localparam int SEEN_ONE_CYCLE   = 12;
  localparam int SITUATIONS       = 13;

  string situation_name [SITUATIONS] = '{
    "switch", "loads-at-apply", "access", "refill", "two-stopped", "three-stopped",
    "cascade-stop", "cascade-reset", "short", "long", "in-tile-restart", "in-stop",
    "one-cycle"};

  // Every run must reach each of these at least once
  int situation_needed [$] = '{SEEN_SWITCH, SEEN_REPEAT, SEEN_ACCESS, SEEN_REFILL, SEEN_TWO,
                               SEEN_THREE, SEEN_SHORT, SEEN_LONG, SEEN_IN_RESTART,
                               SEEN_IN_STOP, SEEN_ONE_CYCLE};

  string kind_name [5] = '{"stop", "reset", "stop", "skip", "reset"};

  // Scratch state indices, outside every table the runs load
  logic [7:0] scratch_index [4] = '{8'h5A, 8'h33, 8'hC3, 8'h99};

  // ==========================================================================
  // Draws
  // ==========================================================================

  // Own generator, so that a seed gives the same plan in every simulator and
  // at gate level, where $urandom is reseeded
  int unsigned draw_state = 32'h1;

  function automatic void draw_seed(int value);
    draw_state = 32'(value) * 32'd2654435761 + 32'h9E37_79B9;
    if (draw_state == 0)
      draw_state = 32'h1;
    for (int i = 0; i < 8; i++)
      void'(draw(0, 1));
  endfunction

  function automatic int draw(int low, int high);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    if (high <= low)
      return low;
    return low + int'(draw_state % 32'(high - low + 1));
  endfunction

  // ==========================================================================
  // Plan and records
  // ==========================================================================

  class stop_action;
    int target;
    int kind;
    int unit;
    int length;
    int index;
    int row;
    bit anchored;
    int offset;
    logic [31:0] data;
    real phase;
  endclass

  class stop_row;
    int unit;
    int kind;
    int start = -1;
    int restart = -1;
    int request = -1;
    int start_from = -1;
    int restart_from = -1;
    int measured = -1;
    bit pinned = 0;
    int seen = 0;
    bit miss = 0;
  endclass

  stop_action write_plan [$];
  stop_action read_plan [$];
  stop_action casc_plan [$];
  stop_row    rows [$];

  int apply_cycle [$];
  int access_unit [$];
  int access_from [$];
  int access_to [$];
  int casc_reset_effect [$];
  int fail_cycle [$];

  int stops_mask = 4'hF;
  int tile_free [TILES];
  int tile_stops [TILES];
  int casc_free = 0;
  bit casc_slipped = 0;
  int plan_end = 0;
  int stop_period;
  int stop_delay;

  function automatic void insert_action(ref stop_action plan [$], input stop_action action);
    int i;
    i = plan.size();
    while (i > 0 && plan[i-1].target > action.target)
      i--;
    plan.insert(i, action);
  endfunction

  function automatic stop_action new_action(int target, int kind, int unit, int length = 0);
    stop_action action;
    action = new();
    action.target = target;
    action.kind = kind;
    action.unit = unit;
    action.length = length;
    action.index = 0;
    action.row = -1;
    action.anchored = 0;
    action.offset = 0;
    action.data = '0;
    action.phase = 0.0;
    return action;
  endfunction

  function automatic int new_row(int unit, int kind);
    stop_row row;
    row = new();
    row.unit = unit;
    row.kind = kind;
    rows.push_back(row);
    return rows.size() - 1;
  endfunction

  // First cycle from want that is WRITE_GAP away from every planned write
  function automatic int write_slot(int want);
    bit moved;
    do begin
      moved = 0;
      foreach (write_plan[i])
        if (want > write_plan[i].target - WRITE_GAP && want < write_plan[i].target + WRITE_GAP) begin
          want = write_plan[i].target + WRITE_GAP;
          moved = 1;
        end
    end while (moved);
    return want;
  endfunction

  function automatic int plan_write(int want, int kind, int unit, int row = -1);
    stop_action action;
    action = new_action(write_slot(want), kind, unit);
    action.row = row;
    insert_action(write_plan, action);
    return action.target;
  endfunction

  // The write of a row lands offset cycles from the apply of the strobe
  // written before it, taken when the writer reaches it
  function automatic void anchor(int row, int kind, int offset);
    foreach (write_plan[i])
      if (write_plan[i].row == row && write_plan[i].kind == kind) begin
        write_plan[i].anchored = 1;
        write_plan[i].offset = offset;
      end
  endfunction

  // Apply cycle expected from a planned strobe: the write lands up to two
  // cycles late, so the middle is taken
  function automatic int apply_near(int from);
    foreach (write_plan[i])
      if (write_plan[i].kind == ACT_STROBE && write_plan[i].target + 5 + stop_delay >= from)
        return write_plan[i].target + 5 + stop_delay;
    return NEVER;
  endfunction

  function automatic bit near_apply(int at, int lead, int lag);
    foreach (write_plan[i])
      if (write_plan[i].kind == ACT_STROBE) begin
        int a;
        a = write_plan[i].target + 5 + stop_delay;
        if (at >= a - lead && at <= a + lag)
          return 1;
      end
    return 0;
  endfunction

  // Free tile with the fewest stops so far, ties drawn
  function automatic int pick_tile(int at, int busy_mask);
    int best;
    int ties;
    best = -1;
    ties = 0;
    for (int t = 0; t < TILES; t++) begin
      if (busy_mask[t] || tile_free[t] > at)
        continue;
      if (best < 0 || tile_stops[t] < tile_stops[best]) begin
        best = t;
        ties = 1;
      end else if (tile_stops[t] == tile_stops[best]) begin
        ties++;
        if (draw(1, ties) == 1)
          best = t;
      end
    end
    return best;
  endfunction

  // Earliest cycle from at with count tiles free
  function automatic int tiles_free_at(int at, int count);
    int times [$];
    foreach (tile_free[t])
      times.push_back(tile_free[t]);
    times.sort();
    return times[count - 1] > at ? times[count - 1] : at;
  endfunction

  // Tile stop and restart, returning the restart's planned cycle
  function automatic int plan_stop(int t, int stop_want, int restart_want, int kind = KIND_STOP);
    int row;
    int stop;
    int restart;
    row = new_row(t, kind);
    tile_stops[t]++;
    if (kind == KIND_RESET) begin
      stop = plan_write(stop_want, ACT_TILE_RESET, t, row);
      restart = stop + TILE_RESET_GAP;
    end else begin
      stop = plan_write(stop_want, ACT_STOP, t, row);
      if (restart_want < stop + WRITE_GAP)
        restart_want = stop + WRITE_GAP;
      restart = plan_write(restart_want, ACT_RESTART, t, row);
    end
    tile_free[t] = restart + REFILL_SPAN + 20;
    if (restart > plan_end)
      plan_end = restart;
    return restart;
  endfunction

  function automatic void plan_read(int t, int at);
    stop_action action;
    action = new_action(at, ACT_READ, t);
    action.index = draw(0, 1) ? scratch_index[draw(0, 3)] : state_index(draw(0, 2));
    action.length = draw(0, 1);
    insert_action(read_plan, action);
  endfunction

  function automatic void plan_window_write(int t, int want);
    int target;
    target = plan_write(want, ACT_WRITE, t);
    foreach (write_plan[i])
      if (write_plan[i].target == target) begin
        write_plan[i].index = scratch_index[draw(0, 3)];
        write_plan[i].length = draw(0, 1);
        write_plan[i].data = {16'(draw(0, 65535)), 16'(draw(0, 65535))};
      end
  endfunction

  // clk_casc stop of length cycles (1 leaves out one edge). A second single
  // edge before a re-link would move the distance by two and lose the link,
  // so it becomes a short stop.
  function automatic int plan_casc_stop(int stop, int length);
    stop_action action;
    int row;
    if (length == 1 && casc_slipped)
      length = draw(2, 20);
    casc_slipped = (length == 1);
    row = new_row(UNIT_CASC, length == 1 ? KIND_CASC_SKIP : KIND_CASC_STOP);
    action = new_action(stop, length == 1 ? ACT_CASC_SKIP : ACT_CASC_STOP, UNIT_CASC, length);
    action.row = row;
    action.phase = real'(draw(15, 55)) / 10.0;
    insert_action(casc_plan, action);
    casc_free = length == 1 ? stop + 40 : stop + length + CASC_SETTLE;
    if (stop + length > plan_end)
      plan_end = stop + length;
    return stop + length;
  endfunction

  // The words around the reset and around the link-up are sent with
  // casc_valid low, so the check does not depend on the exact loss cycle.
  // They are muted here because the words go out before the write lands.
  function automatic int plan_casc_reset(int want);
    int row;
    int target;
    row = new_row(UNIT_CASC, KIND_CASC_RESET);
    target = plan_write(want, ACT_CASC_RESET, UNIT_CASC, row);
    mute_slots(target - 12, target + 48);
    mute_slots(target + RELINK - 24, target + RELINK + 40);
    if (target + 8 + CASC_SETTLE > casc_free)
      casc_free = target + 8 + CASC_SETTLE;
    casc_slipped = 0;
    return target;
  endfunction

  // ==========================================================================
  // Episodes
  // ==========================================================================

  localparam int EPISODE_SWITCH  = 0;
  localparam int EPISODE_ACCESS  = 1;
  localparam int EPISODE_REFILL  = 2;
  localparam int EPISODE_TWO     = 3;
  localparam int EPISODE_THREE   = 4;
  localparam int EPISODE_CASC    = 5;
  localparam int EPISODE_RESET   = 6;
  localparam int EPISODE_SHORT   = 7;
  localparam int EPISODE_LONG    = 8;
  localparam int EPISODE_KINDS   = 9;

  // Returns the cycle of the episode's last request
  function automatic int plan_episode(int kind, int at);
    int t;
    int u;
    int v;
    int stop;
    int restart;
    int last;
    int a;
    case (kind)

      // Stop at an apply or its prefetch. The restart lands seven cycles
      // before the next apply, so that its loads meet it, or later.
      EPISODE_SWITCH: begin
        at = tiles_free_at(at, 1);
        t = pick_tile(at, 0);
        a = apply_near(at + 30);
        u = -1;
        v = draw(-2, 2);
        if (draw(0, 1)) begin
          last = plan_stop(t, a + v, apply_near(a + 100) - 7);
          anchor(rows.size() - 1, ACT_RESTART, -7);
        end else begin
          last = plan_stop(t, a + v, a + draw(40, 300));
          a = apply_near(last + 160);
          u = pick_tile(a - 130, 1 << t);
          if (u >= 0) begin
            restart = plan_stop(u, a - draw(40, 120), a - 7);
            anchor(rows.size() - 1, ACT_RESTART, -7);
            if (restart > last)
              last = restart;
          end
        end
        anchor(rows.size() - (u >= 0 ? 2 : 1), ACT_STOP, v);
      end

      // Window reads and writes of the tile around its stop and restart
      EPISODE_ACCESS: begin
        at = tiles_free_at(at, 1);
        t = pick_tile(at, 0);
        plan_window_write(t, at + 10);
        stop = write_slot(at + 10 + WRITE_GAP + draw(0, 4));
        plan_read(t, stop + draw(-8, 4));
        restart = plan_stop(t, stop, stop + draw(60, 250));
        plan_read(t, restart + draw(-4, 12));
        plan_window_write(t, restart + draw(0, 10));
        last = restart;
      end

      // A second tile stops and restarts inside the first one's refill
      EPISODE_REFILL: begin
        at = tiles_free_at(at, 2);
        t = pick_tile(at, 0);
        stop = at + draw(10, 60);
        restart = plan_stop(t, stop, stop + draw(20, 120));
        u = pick_tile(restart + 20, 1 << t);
        stop = restart + draw(20, 180);
        last = plan_stop(u, stop, stop + draw(20, 90));
      end

      // Two tiles stopped at once, restarts in drawn order
      EPISODE_TWO: begin
        at = tiles_free_at(at, 2);
        t = pick_tile(at, 0);
        u = pick_tile(at, 1 << t);
        stop = at + draw(10, 60);
        last = plan_stop(t, stop, stop + draw(150, 300));
        stop = write_slot(stop + draw(WRITE_GAP, 120));
        restart = plan_stop(u, stop, stop + draw(WRITE_GAP, 250));
        if (restart > last)
          last = restart;
      end

      // Three tiles stopped at once, the fourth keeps running
      EPISODE_THREE: begin
        at = tiles_free_at(at, 3);
        t = pick_tile(at, 0);
        u = pick_tile(at, 1 << t);
        v = pick_tile(at, (1 << t) | (1 << u));
        stop = at + draw(10, 40);
        last = plan_stop(t, stop, stop + draw(250, 400));
        stop = write_slot(stop + draw(WRITE_GAP, 80));
        restart = plan_stop(u, stop, stop + draw(120, 300));
        if (restart > last)
          last = restart;
        stop = write_slot(stop + draw(WRITE_GAP, 80));
        restart = plan_stop(v, stop, stop + draw(60, 200));
        if (restart > last)
          last = restart;
      end

      // clk_casc stops while a tile restarts: one edge, a few, or hundreds
      EPISODE_CASC: begin
        at = tiles_free_at(at, 1);
        if (at < casc_free)
          at = casc_free;
        t = pick_tile(at, 0);
        stop = at + draw(10, 60);
        restart = plan_stop(t, stop, stop + draw(20, 200));
        case (draw(0, 2))
          0: last = plan_casc_stop(restart + draw(0, 250), 1);
          1: last = plan_casc_stop(restart + draw(0, 250), draw(2, 20));
          default: last = plan_casc_stop(restart + draw(0, 200), draw(100, 400));
        endcase
        if (restart > last)
          last = restart;
      end

      // CTRL.CASC_RESET while a tile is stopped, in half the runs also while
      // clk_casc is stopped
      EPISODE_RESET: begin
        int length;
        int reset;
        at = tiles_free_at(at, 1);
        if (at < casc_free)
          at = casc_free;
        t = pick_tile(at, 0);
        stop = write_slot(at + draw(10, 40));
        length = draw(120, 400);
        reset = write_slot(stop + draw(WRITE_GAP, length - 60));
        if (draw(0, 1)) begin
          int casc_stop_at;
          casc_stop_at = reset - draw(20, 60);
          void'(plan_casc_stop(casc_stop_at, reset + draw(30, 120) - casc_stop_at));
        end
        reset = plan_casc_reset(reset);
        if (stop + length < reset + WRITE_GAP)
          length = reset + WRITE_GAP - stop;
        last = plan_stop(t, stop, stop + length);
      end

      // Tile reset (a stop of four cycles), the shortest TILE_RUN stop, and
      // one missing clk_casc edge
      EPISODE_SHORT: begin
        at = tiles_free_at(at, 2);
        stop = at + draw(10, 60);
        while (near_apply(stop, 12, 12) || near_apply(write_slot(stop), 12, 12))
          stop += 25;
        t = pick_tile(stop, 0);
        last = plan_stop(t, stop, 0, KIND_RESET);
        u = pick_tile(stop, 1 << t);
        restart = plan_stop(u, stop + draw(WRITE_GAP, 80), 0);
        if (restart > last)
          last = restart;
        if (casc_free < last + 200) begin
          restart = plan_casc_stop((casc_free > last ? casc_free : last) + draw(10, 150), 1);
          if (restart > last)
            last = restart;
        end
      end

      // Stops of several hundred cycles, across switches
      default: begin
        at = tiles_free_at(at, 1);
        t = pick_tile(at, 0);
        stop = at + draw(10, 60);
        last = plan_stop(t, stop, stop + draw(400, 900));
        if (casc_free < stop + 200) begin
          restart = plan_casc_stop((casc_free > stop ? casc_free : stop) + draw(50, 200), draw(200, 500));
          if (restart > last)
            last = restart;
        end
      end
    endcase
    return last;
  endfunction

  // Every kind once in drawn order, then three more drawn kinds
  function automatic void plan_run(int from);
    int order [$];
    int at;
    for (int k = 0; k < EPISODE_KINDS; k++)
      order.push_back(k);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = draw(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int k = 0; k < 3; k++)
      order.push_back(draw(0, EPISODE_KINDS - 1));

    // Strobes for the whole run first, so that episodes can aim at applies
    for (int k = 0; k < 40; k++)
      void'(plan_write(from + k * stop_period + draw(0, 30), ACT_STROBE, 0));

    at = from + 60;
    foreach (order[i])
      at = plan_episode(order[i], at) + draw(20, 120);

    // Strobes past the end are dropped
    for (int i = write_plan.size() - 1; i >= 0; i--)
      if (write_plan[i].kind == ACT_STROBE && write_plan[i].target > plan_end + 200)
        write_plan.delete(i);
  endfunction

  // ==========================================================================
  // Execution
  // ==========================================================================

  // A target that the writer has already passed moves to the earliest cycle
  // that it can still reach
  function automatic int write_target(int target);
    int earliest;
    earliest = cycle + 1 + write_latency + EFFECT_DELAY + 2;
    return target < earliest ? earliest : target;
  endfunction

  // As write_at, but a read that holds the slave may delay the write, so the
  // cycle it lands in is returned and not judged
  task automatic write_near(int target, logic [15:0] addr, logic [31:0] data,
                            output int effect, output int presented);
    logic [1:0] resp;
    int         accepted;
    while (cycle + 1 + write_latency + EFFECT_DELAY < target)
      @(posedge clk_sample);
    #(look_ns);
    presented = cycle;
    axi_write(addr, data, 4'hF, accepted, resp);
    effect = accepted + EFFECT_DELAY;
    if (trace)
      $display("trace %0d: planned write %h in %0d, presented %0d, landed %0d", cycle, addr,
               target, presented, effect);
  endtask

  task automatic stops_writer();
    foreach (write_plan[i]) begin
      stop_action action;
      int         target;
      int         effect;
      int         presented;
      action = write_plan[i];
      target = action.target;
      if (action.anchored && apply_cycle.size() > 0)
        target = apply_cycle[apply_cycle.size() - 1] + action.offset;
      target = write_target(target);
      case (action.kind)
        ACT_STROBE: begin
          write_near(target, ADDR_CTRL, 32'h2, effect, presented);
          apply_cycle.push_back(effect + 4 + model.switch_delay);
        end
        ACT_STOP: begin
          stops_mask &= ~(1 << action.unit);
          write_near(target, ADDR_TILE_RUN, stops_mask, effect, presented);
          rows[action.row].start = effect;
          rows[action.row].start_from = presented;
        end
        ACT_RESTART: begin
          stops_mask |= 1 << action.unit;
          write_near(target, ADDR_TILE_RUN, stops_mask, effect, presented);
          restart_request[action.unit] = effect;
          rows[action.row].restart = effect;
          rows[action.row].restart_from = presented;
          rows[action.row].request = effect;
          watch_rejoin(action.unit, action.row);
        end
        ACT_TILE_RESET: begin
          // A reset with work in flight has no fixed restart cycle, so it
          // waits for a quiet tile
          while (model.quiet_from[action.unit] + 4 > target)
            target += 2;
          write_near(target, ADDR_TILE_RESET, 1 << action.unit, effect, presented);
          rows[action.row].start = effect;
          rows[action.row].start_from = presented;
          rows[action.row].restart_from = presented;
          rows[action.row].restart = effect + TILE_RESET_GAP;
          rows[action.row].request = effect;
          if (model.term_uncertain[action.unit])
            fail($sformatf("seed %0d: tile %0d reset in %0d met work in flight", seed, action.unit, effect));
          watch_rejoin(action.unit, action.row);
        end
        ACT_CASC_RESET: begin
          write_near(target, ADDR_CTRL, 32'h4, effect, presented);
          rows[action.row].start = effect;
          casc_reset_effect.push_back(effect);
          if (casc_running) begin
            link_from = effect + 8 + RELINK;
            link_until = NEVER;
            slip_from = NEVER;
            epoch_latency = model.casc_align + 6;
          end
        end
        ACT_WRITE: begin
          write_near(target, state_addr(action.unit, action.index, action.length), action.data,
                     effect, presented);
          access_unit.push_back(action.unit);
          access_from.push_back(presented);
          access_to.push_back(cycle);
        end
        default: ;
      endcase
    end
  endtask

  task automatic stops_reader();
    foreach (read_plan[i]) begin
      logic [31:0] data;
      logic [1:0]  resp;
      int          accepted;
      wait_until(read_plan[i].target - 5);
      access_unit.push_back(read_plan[i].unit);
      access_from.push_back(cycle);
      axi_read(state_addr(read_plan[i].unit, read_plan[i].index, read_plan[i].length),
               data, accepted, resp);
      access_to.push_back(cycle);
      if (trace)
        $display("trace %0d: planned read of tile %0d in %0d, accepted %0d, response %0d", cycle,
                 read_plan[i].unit, read_plan[i].target, accepted, resp);
    end
  endtask

  task automatic stops_cascade();
    foreach (casc_plan[i]) begin
      stop_action action;
      action = casc_plan[i];
      wait_until(action.target - 40);
      if (action.kind == ACT_CASC_SKIP) begin
        casc_skip(action.target);
        rows[action.row].start = action.target;
        rows[action.row].restart = action.target + 1;
      end else begin
        casc_stop(action.target);
        rows[action.row].start = action.target;
        casc_restart(action.target + action.length, action.phase, model.casc_align + 6);
        rows[action.row].restart = action.target + action.length;
      end
    end
  endtask

  // ==========================================================================
  // Rejoin monitor
  // ==========================================================================

  // The restart count runs from the request to the first beam sample that
  // carries the tile's term. The beam check fixes that cycle when the tile's
  // first sample changes the beam and a sample one cycle early would also
  // have changed it, which is recorded as pinned.
  int     rejoin_row [TILES];
  bit     rejoin_armed [TILES];
  longint zs_i_history [HISTORY];
  longint zs_q_history [HISTORY];
  longint sc_i_history [TILES][HISTORY];
  longint sc_q_history [TILES][HISTORY];
  longint o_i_history [TILES][HISTORY];
  longint o_q_history [TILES][HISTORY];
  bit     o_known_history [TILES][HISTORY];
  int     scale_history [TILES][HISTORY];
  int     errors_seen = 0;

  function automatic void watch_rejoin(int t, int row);
    rejoin_row[t] = row;
    rejoin_armed[t] = 0;
  endfunction

  function automatic bit beam_differs(longint zs_i, longint zs_q, longint beam_i, longint beam_q);
    return sat16((zs_i + 64) >>> 7) != beam_i || sat16((zs_q + 64) >>> 7) != beam_q;
  endfunction

  function automatic void rejoin_sample(int n);
    int slot;
    slot = n % HISTORY;
    zs_i_history[slot] = model.zs_i;
    zs_q_history[slot] = model.zs_q;
    for (int t = 0; t < TILES; t++) begin
      sc_i_history[t][slot] = model.sc_i[t];
      sc_q_history[t][slot] = model.sc_q[t];
      o_i_history[t][slot] = model.tile[t].o_i;
      o_q_history[t][slot] = model.tile[t].o_q;
      o_known_history[t][slot] = model.tile[t].o_known;
      scale_history[t][slot] = model.scale_held[t];
    end

    if (errors > errors_seen) begin
      fail_cycle.push_back(n - 1);
      errors_seen = errors;
    end

    for (int t = 0; t < TILES; t++) begin
      stop_row row;
      int      k;
      longint  early_i;
      longint  early_q;
      bit      late_pinned;
      bit      early_pinned;
      if (rejoin_row[t] < 0)
        continue;
      if (!model.beam_terms[t]) begin
        rejoin_armed[t] = 1;
        continue;
      end
      if (!rejoin_armed[t])
        continue;

      // Beam without the tile in cycle k, and with its sample one cycle early
      k = n;
      row = rows[rejoin_row[t]];
      row.measured = k - row.request;
      late_pinned = beam_differs(zs_i_history[(k-1) % HISTORY] - sc_i_history[t][(k-4) % HISTORY],
                                 zs_q_history[(k-1) % HISTORY] - sc_q_history[t][(k-4) % HISTORY],
                                 model.beam_i, model.beam_q);
      early_i = o_i_history[t][(k-7) % HISTORY] * longint'(scale_history[t][(k-6) % HISTORY]);
      early_q = o_q_history[t][(k-7) % HISTORY] * longint'(scale_history[t][(k-6) % HISTORY]);
      early_pinned = o_known_history[t][(k-7) % HISTORY]
                     && beam_differs(zs_i_history[(k-2) % HISTORY] + early_i,
                                     zs_q_history[(k-2) % HISTORY] + early_q,
                                     sat16((zs_i_history[(k-2) % HISTORY] + 64) >>> 7),
                                     sat16((zs_q_history[(k-2) % HISTORY] + 64) >>> 7));
      row.pinned = late_pinned && early_pinned;
      if (trace && !row.pinned)
        $display("trace %0d: tile %0d rejoin not pinned, late %0b early %0b, beam (%0d, %0d), sample (%0d, %0d) earlier (%0d, %0d)",
                 n, t, late_pinned, early_pinned, model.beam_i, model.beam_q,
                 sc_i_history[t][(k-4) % HISTORY], sc_q_history[t][(k-4) % HISTORY], early_i, early_q);
      if (row.measured > RESTART_LIMIT)
        fail($sformatf("seed %0d: tile %0d restart from %0d took %0d cycles, limit %0d",
                       seed, t, row.request, row.measured, RESTART_LIMIT));
      if (row.measured > figure_restart)
        figure_restart = row.measured;
      rejoin_row[t] = -1;
    end
  endfunction

  task automatic rejoin_monitor();
    forever begin
      @(posedge clk_sample);
      #(drive_ns + look_ns / 2.0);
      rejoin_sample(cycle);
    end
  endtask

  // ==========================================================================
  // Situations and table
  // ==========================================================================

  function automatic bit in_span(int at, int from, int to);
    return at >= from && at <= to;
  endfunction

  function automatic bit tile_row(stop_row row);
    return row.unit < TILES;
  endfunction

  // Tiles stopped in cycle n
  function automatic int stopped_at(int n);
    int count;
    count = 0;
    foreach (rows[i])
      if (tile_row(rows[i]) && rows[i].start >= 0 && n >= rows[i].start && n < rows[i].restart)
        count++;
    return count;
  endfunction

  function automatic int situations(stop_row row);
    int seen;
    int requests [2];
    int presented [2];
    seen = 0;
    requests[0] = row.start;
    requests[1] = row.restart;
    presented[0] = row.start_from;
    presented[1] = row.restart_from;
    if (tile_row(row)) begin
      foreach (requests[r]) begin
        foreach (apply_cycle[i])
          if (in_span(requests[r], apply_cycle[i] - 2, apply_cycle[i] + 4))
            seen[SEEN_SWITCH] = 1;
        // The slave serves one transaction at a time, so an access meets a
        // request when both wait on the bus together, or when it reaches a
        // restarting tile before the loads are done
        foreach (access_unit[i])
          if (access_unit[i] == row.unit && access_from[i] <= requests[r] + (r ? LOADS_DONE : 0)
              && access_to[i] >= presented[r])
            seen[SEEN_ACCESS] = 1;
        foreach (rows[i])
          if (tile_row(rows[i]) && rows[i].unit != row.unit && rows[i].restart >= 0
              && in_span(requests[r], rows[i].restart + 1, rows[i].restart + REFILL_SPAN - 1))
            seen[SEEN_REFILL] = 1;
      end
      foreach (apply_cycle[i])
        if (in_span(apply_cycle[i] - row.restart, LOAD_ACTIVE - 1, LOAD_ACTIVE + 4))
          seen[SEEN_REPEAT] = 1;
      foreach (rows[i])
        if (rows[i].unit == UNIT_CASC && rows[i].kind != KIND_CASC_RESET
            && in_span(rows[i].start, row.restart, row.restart + REFILL_SPAN))
          seen[SEEN_CASC_STOP] = 1;
      foreach (casc_reset_effect[i])
        if (in_span(casc_reset_effect[i], row.start, row.restart))
          seen[SEEN_CASC_RESET] = 1;
      for (int n = row.start; n < row.restart; n++) begin
        int count;
        count = stopped_at(n);
        if (count >= 2)
          seen[SEEN_TWO] = 1;
        if (count >= 3)
          seen[SEEN_THREE] = 1;
      end
      if (row.restart - row.start <= 2 * WRITE_GAP)
        seen[SEEN_SHORT] = 1;
    end else begin
      foreach (rows[i])
        if (tile_row(rows[i]) && rows[i].restart >= 0
            && in_span(row.start, rows[i].restart, rows[i].restart + REFILL_SPAN))
          seen[SEEN_IN_RESTART] = 1;
      if (row.kind == KIND_CASC_RESET) begin
        if (stopped_at(row.start) > 0)
          seen[SEEN_IN_STOP] = 1;
        foreach (rows[i])
          if (rows[i].unit == UNIT_CASC && rows[i].kind == KIND_CASC_STOP
              && in_span(row.start, rows[i].start, rows[i].restart - 1))
            seen[SEEN_IN_STOP] = 1;
      end
      if (row.kind == KIND_CASC_SKIP)
        seen[SEEN_ONE_CYCLE] = 1;
    end
    if (row.kind != KIND_CASC_RESET && row.restart - row.start >= 200)
      seen[SEEN_LONG] = 1;
    return seen;
  endfunction

  function automatic string unit_name(int unit);
    return unit == UNIT_CASC ? "clk_casc" : $sformatf("tile%0d", unit);
  endfunction

  function automatic string seen_list(int seen);
    string text;
    text = "";
    for (int s = 0; s < SITUATIONS; s++)
      if (seen[s])
        text = text == "" ? situation_name[s] : {text, ",", situation_name[s]};
    return text == "" ? "-" : text;
  endfunction

  task automatic stops_report();
    int count [SITUATIONS];
    int misses;
    int largest;
    string line;
    misses = 0;
    largest = -1;
    foreach (count[s])
      count[s] = 0;

    $display("STOPS row unit kind start length restart result situations");
    foreach (rows[i]) begin
      stop_row row;
      string   length;
      string   restart;
      string   result;
      int      last;
      row = rows[i];
      row.seen = situations(row);
      for (int s = 0; s < SITUATIONS; s++)
        if (row.seen[s])
          count[s]++;

      // A failure inside the row's span, up to its rejoin or link-up, makes it a miss
      if (tile_row(row))
        last = row.restart + RESTART_LIMIT;
      else if (row.kind == KIND_CASC_SKIP)
        last = row.start + 40;
      else if (row.kind == KIND_CASC_RESET)
        last = row.start + 8 + CASC_SETTLE;
      else
        last = row.restart + CASC_SETTLE;
      foreach (fail_cycle[f])
        if (in_span(fail_cycle[f], row.start - 2, last))
          row.miss = 1;
      if (row.start < 0)
        row.miss = 1;
      if (tile_row(row) && (row.measured < 0 || row.measured > RESTART_LIMIT))
        row.miss = 1;
      if (row.miss)
        misses++;
      if (row.measured > largest)
        largest = row.measured;

      length = row.kind == KIND_CASC_RESET ? "-" : $sformatf("%0d", row.restart - row.start);
      restart = row.measured >= 0 ? $sformatf("%0d", row.measured) : "-";
      result = row.miss ? "miss" : ((tile_row(row) && !row.pinned) ? "loose" : "pass");
      $display("STOPS row %0d %s %s %0d %s %s %s %s", i + 1, unit_name(row.unit),
               kind_name[row.kind], row.start, length, restart, result, seen_list(row.seen));
    end

    line = "STOPS seen";
    for (int s = 0; s < SITUATIONS; s++)
      line = $sformatf("%s %s=%0d", line, situation_name[s], count[s]);
    $display("%s", line);
    foreach (situation_needed[i])
      if (count[situation_needed[i]] == 0)
        fail($sformatf("seed %0d: no %s case in the plan", seed, situation_name[situation_needed[i]]));
    for (int t = 0; t < TILES; t++)
      if (tile_stops[t] < 2)
        fail($sformatf("seed %0d: tile %0d stopped only %0d times", seed, t, tile_stops[t]));
    $display("STOPS end rows %0d misses %0d largest %0d", rows.size(), misses, largest);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_stops();
    int  commit;
    int  base;
    int  set_base;
    int  states;
    int  scales [TILES];
    real phase;

    draw_seed(seed);
    for (int t = 0; t < TILES; t++) begin
      rejoin_row[t] = -1;
      rejoin_armed[t] = 0;
      tile_free[t] = 0;
      tile_stops[t] = 0;
      scales[t] = draw(64, 255);
    end
    // The set at 64 holds a state with gain 0, whose first sample after a
    // restart is 0 and cannot fix the rejoin cycle, so it is left out
    set_base = 128 * draw(0, 1);
    states = draw(3, 6);
    stop_delay = draw(26, 60);
    stop_period = draw(560, 640);
    phase = real'(draw(15, 55)) / 10.0;
    $display("STOPS begin seed %0d phase %0.1f switch_delay %0d period %0d states %0d set %0d scale %0d,%0d,%0d,%0d",
             seed, phase, stop_delay, stop_period, states, set_base,
             scales[0], scales[1], scales[2], scales[3]);

    chip_reset(8);
    start_cascade(phase);
    bring_up(set_base, states, states, stop_delay, scales[0], scales[1], scales[2], scales[3], commit);
    base = commit + 340;
    for (int t = 0; t < TILES; t++)
      tile_free[t] = base;
    casc_free = base;
    plan_run(base);
    max_cycles = plan_end + RESTART_LIMIT + 1500;
    wait_until(base - 40);

    fork
      rejoin_monitor();
    join_none
    fork
      stops_writer();
      stops_reader();
      stops_cascade();
    join
    wait_until(plan_end + RESTART_LIMIT + 40);
    stops_report();
  endtask
