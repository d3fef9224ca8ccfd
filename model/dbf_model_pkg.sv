// ----------------------------------------------------------------------------
// dbf_model_pkg.sv : bit-exact reference model of the beamformer
// ----------------------------------------------------------------------------

package dbf_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int FIR_TAPS      = 4;
  localparam int PHASES        = 16;
  localparam int CENTRE_TAP    = (FIR_TAPS - 1) / 2;
  localparam int TILES         = 4;
  localparam int NEVER         = 32'h7fff_ffff;

  // Restart and commit timeline, counted from the request cycle
  localparam int LOAD_ACTIVE   = 5;
  localparam int LOAD_SHADOW   = 6;
  localparam int LOAD_LATENCY  = 3;
  localparam int LOADS_DONE    = 10;
  localparam int REPEAT_DONE   = 25;
  localparam int TERM_RETURN   = 295;
  localparam int RESET_RELEASE = 4;
  localparam int TILE_RESET_GAP = 4;

  // Shadow reloads after an AXI write have no fixed cycle, so the shadow is
  // taken as unknown for this long and then read from the model's SRAM. A
  // register write's reload lands by the end of the tenth cycle after the
  // write's own, behind up to five restart and commit loads. A window write
  // completes up to 16 clk_cfg cycles after it is judged.
  localparam int RELOAD_WINDOW         = 64;
  localparam int RELOAD_AFTER_REGISTER = 11;

  // Window access outcome
  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_EITHER = 3;

  // Register map
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0004;
  localparam logic [15:0] ADDR_TILE_RUN     = 16'h0008;
  localparam logic [15:0] ADDR_TILE_RESET   = 16'h000C;
  localparam logic [15:0] ADDR_TILE_STATUS  = 16'h0010;
  localparam logic [15:0] ADDR_CASC_ALIGN   = 16'h0014;
  localparam logic [15:0] ADDR_CASC_STATUS  = 16'h0018;
  localparam logic [15:0] ADDR_SWITCH_DELAY = 16'h001C;
  localparam logic [15:0] ADDR_SEQ_LEN      = 16'h0020;
  localparam logic [15:0] ADDR_SEQ_POS      = 16'h0024;
  localparam logic [15:0] ADDR_SEQ_STATUS   = 16'h0028;
  localparam logic [15:0] ADDR_CASC_PHASE   = 16'h002C;
  localparam logic [15:0] ADDR_TILE_SCALE   = 16'h0030;
  localparam logic [15:0] ADDR_SEQ_TABLE    = 16'h0040;
  localparam logic [15:0] ADDR_STATE        = 16'h8000;
  localparam logic [31:0] ID_VALUE          = 32'h0DBF_0100;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint signed_field(longint value, int bits);
    longint sign;
    longint mask;
    sign = longint'(1) << (bits - 1);
    mask = (longint'(1) << bits) - 1;
    return ((value & mask) ^ sign) - sign;
  endfunction

  function automatic longint weight_i(logic [63:0] state, int element);
    return signed_field(longint'(state[12*element +: 6]), 6);
  endfunction

  function automatic longint weight_q(logic [63:0] state, int element);
    return signed_field(longint'(state[12*element+6 +: 6]), 6);
  endfunction

  function automatic int state_delay(logic [63:0] state);
    return int'(state[55:48]);
  endfunction

  function automatic int state_phase(logic [63:0] state);
    return int'(state[59:56]);
  endfunction

  function automatic int state_gain(logic [63:0] state);
    return int'(state[63:60]);
  endfunction

  // ==========================================================================
  // Cascade latency
  // ==========================================================================

  // Cycles from casc_strobe to beam_strobe at alignment A. first_half is the
  // measured phase, a clk_casc edge in the first half of the clk_sample
  // period. The falling-edge sampler reads one word further back, which
  // costs a cycle when the edge lies in the second half.
  function automatic int cascade_latency(int align, bit sampler, bit first_half);
    return align + 6 + ((sampler && !first_half) ? 1 : 0);
  endfunction

  // ==========================================================================
  // FIR coefficients
  // ==========================================================================

  // Lagrange weights at c + F/16, scaled by 256 and rounded half up. The
  // largest coefficient takes whatever keeps the set sum at 256.
  int fir_coeff[PHASES][FIR_TAPS];
  bit fir_built = 0;

  function automatic void build_fir_table();
    for (int phase = 0; phase < PHASES; phase++) begin
      real position;
      int  total;
      int  largest;
      position = real'(CENTRE_TAP) + real'(phase) / 16.0;
      total = 0;
      for (int tap = 0; tap < FIR_TAPS; tap++) begin
        real weight;
        weight = 1.0;
        for (int other = 0; other < FIR_TAPS; other++) begin
          if (other != tap)
            weight = weight * (position - real'(other)) / real'(tap - other);
        end
        // The offset keeps exact halves from falling below by rounding error
        fir_coeff[phase][tap] = int'($floor(weight * 256.0 + 0.5 + 1.0e-9));
        total += fir_coeff[phase][tap];
      end
      largest = 0;
      for (int tap = 1; tap < FIR_TAPS; tap++) begin
        if (magnitude(fir_coeff[phase][tap]) > magnitude(fir_coeff[phase][largest]))
          largest = tap;
      end
      fir_coeff[phase][largest] += 256 - total;
    end
    fir_built = 1;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int fir_tap(int phase, int tap);
    if (!fir_built)
      build_fir_table();
    return fir_coeff[phase][tap];
  endfunction

  // ==========================================================================
  // Tile pipeline
  // ==========================================================================

  // Every stage carries a known flag. Values that depend on the exact cycle of
  // a reset release, on an SRAM word from before the tile's reset or on a
  // state load without a fixed cycle are unknown, and an unknown sample that
  // reaches the beam is reported by the bench.
  class dbf_tile_model;
    logic [63:0] active;
    logic [63:0] shadow;
    bit          active_known;
    bit          shadow_known;
    int          active_index;
    int          shadow_index;

    longint e_i[4];
    longint e_q[4];
    longint pii[4];
    longint pqq[4];
    longint piq[4];
    longint pqi[4];
    longint r_i[4];
    longint r_q[4];
    longint s_i;
    longint s_q;
    longint b1_i;
    longint b1_q;
    longint b2_i;
    longint b2_q;
    bit     z1;
    bit     z2;
    longint macro_i;
    longint macro_q;
    longint rd_i;
    longint rd_q;
    longint x_i[FIR_TAPS];
    longint x_q[FIR_TAPS];
    longint q_i[FIR_TAPS];
    longint q_q[FIR_TAPS];
    longint y_i;
    longint y_q;
    longint gp_i;
    longint gp_q;
    longint o_i;
    longint o_q;

    bit e_known;
    bit p_known;
    bit r_known;
    bit s_known;
    bit b1_known;
    bit b2_known;
    bit z1_known;
    bit z2_known;
    bit macro_known;
    bit rd_known;
    bit x_known[FIR_TAPS];
    bit q_known;
    bit y_known;
    bit gp_known;
    bit o_known;

    longint line_i[256];
    longint line_q[256];
    bit     line_known[256];
    int     wp;
    int     fresh;

    function new();
      reset();
    endfunction

    function void reset();
      active = '0;
      shadow = '0;
      active_known = 1;
      shadow_known = 1;
      active_index = -1;
      shadow_index = -1;
      for (int e = 0; e < 4; e++) begin
        e_i[e] = 0;
        e_q[e] = 0;
        pii[e] = 0;
        pqq[e] = 0;
        piq[e] = 0;
        pqi[e] = 0;
        r_i[e] = 0;
        r_q[e] = 0;
      end
      s_i = 0;
      s_q = 0;
      b1_i = 0;
      b1_q = 0;
      b2_i = 0;
      b2_q = 0;
      z1 = 0;
      z2 = 0;
      macro_i = 0;
      macro_q = 0;
      rd_i = 0;
      rd_q = 0;
      for (int k = 0; k < FIR_TAPS; k++) begin
        x_i[k] = 0;
        x_q[k] = 0;
        q_i[k] = 0;
        q_q[k] = 0;
        x_known[k] = 0;
      end
      y_i = 0;
      y_q = 0;
      gp_i = 0;
      gp_q = 0;
      o_i = 0;
      o_q = 0;
      e_known = 0;
      p_known = 0;
      r_known = 0;
      s_known = 0;
      b1_known = 0;
      b2_known = 0;
      z1_known = 0;
      z2_known = 0;
      macro_known = 0;
      rd_known = 0;
      q_known = 0;
      y_known = 0;
      gp_known = 0;
      o_known = 0;
      for (int a = 0; a < 256; a++) begin
        line_known[a] = 0;
        line_i[a] = 0;
        line_q[a] = 0;
      end
      wp = 0;
      fresh = 3;
    endfunction

    // Marks the whole pipeline unknown, for a tile whose clock stopped at an
    // unknown cycle
    function void forget();
      e_known = 0;
      p_known = 0;
      r_known = 0;
      s_known = 0;
      b1_known = 0;
      b2_known = 0;
      z1_known = 0;
      z2_known = 0;
      macro_known = 0;
      rd_known = 0;
      for (int k = 0; k < FIR_TAPS; k++)
        x_known[k] = 0;
      q_known = 0;
      y_known = 0;
      gp_known = 0;
      o_known = 0;
    endfunction

    // One edge of the tile clock, from the element ports of this cycle
    function void step(logic [31:0] elem_i, logic [31:0] elem_q);
      int     delay;
      int     phase;
      int     gain;
      int     read_addr;
      longint u_i;
      longint u_q;
      bit     u_known;
      longint next_q_i[FIR_TAPS];
      longint next_q_q[FIR_TAPS];
      bit     next_q_known;
      longint sum_i;
      longint sum_q;
      longint next_s_i;
      longint next_s_q;

      delay = state_delay(active);
      phase = state_phase(active);
      gain  = state_gain(active);

      // Delay-line output and FIR
      u_known = z2_known && (z2 ? b2_known : rd_known);
      u_i = z2 ? b2_i : rd_i;
      u_q = z2 ? b2_q : rd_q;

      next_q_known = active_known && u_known;
      for (int k = 0; k < FIR_TAPS; k++) begin
        longint tap_i;
        longint tap_q;
        tap_i = (k == 0) ? u_i : x_i[k];
        tap_q = (k == 0) ? u_q : x_q[k];
        if (k > 0)
          next_q_known = next_q_known && x_known[k];
        next_q_i[k] = longint'(fir_tap(phase, k)) * tap_i;
        next_q_q[k] = longint'(fir_tap(phase, k)) * tap_q;
      end

      // Gain and output
      o_i = sat16((gp_i + 1024) >>> 11);
      o_q = sat16((gp_q + 1024) >>> 11);
      o_known = gp_known;
      gp_i = y_i * longint'(gain);
      gp_q = y_q * longint'(gain);
      gp_known = y_known && active_known;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < FIR_TAPS; k++) begin
        sum_i += q_i[k];
        sum_q += q_q[k];
      end
      y_i = sum_i;
      y_q = sum_q;
      y_known = q_known;
      for (int k = 0; k < FIR_TAPS; k++) begin
        q_i[k] = next_q_i[k];
        q_q[k] = next_q_q[k];
      end
      q_known = next_q_known;

      // Tap shift
      for (int k = FIR_TAPS - 1; k >= 2; k--) begin
        x_i[k] = x_i[k-1];
        x_q[k] = x_q[k-1];
        x_known[k] = x_known[k-1];
      end
      if (FIR_TAPS > 1) begin
        x_i[1] = u_i;
        x_q[1] = u_q;
        x_known[1] = u_known;
      end

      // Delay line: the read sees the word from before this edge's write
      read_addr = (wp - delay) & 255;
      rd_i = macro_i;
      rd_q = macro_q;
      rd_known = macro_known;
      macro_i = line_i[read_addr];
      macro_q = line_q[read_addr];
      macro_known = line_known[read_addr] && active_known;
      line_i[wp] = s_i;
      line_q[wp] = s_q;
      line_known[wp] = s_known;
      wp = (wp + 1) & 255;

      // Bypass
      z2 = z1;
      z2_known = z1_known;
      z1 = (delay == 0);
      z1_known = active_known;
      b2_i = b1_i;
      b2_q = b1_q;
      b2_known = b1_known;
      b1_i = s_i;
      b1_q = s_q;
      b1_known = s_known;

      // Four-element sum
      sum_i = 1;
      sum_q = 1;
      for (int e = 0; e < 4; e++) begin
        sum_i += r_i[e];
        sum_q += r_q[e];
      end
      next_s_i = sum_i >>> 1;
      next_s_q = sum_q >>> 1;
      s_i = next_s_i;
      s_q = next_s_q;
      s_known = r_known;

      // Complex multiply
      for (int e = 0; e < 4; e++) begin
        r_i[e] = pii[e] - pqq[e];
        r_q[e] = piq[e] + pqi[e];
      end
      r_known = p_known;
      for (int e = 0; e < 4; e++) begin
        pii[e] = e_i[e] * weight_i(active, e);
        pqq[e] = e_q[e] * weight_q(active, e);
        piq[e] = e_i[e] * weight_q(active, e);
        pqi[e] = e_q[e] * weight_i(active, e);
      end
      p_known = e_known && active_known;

      // Element registers
      for (int e = 0; e < 4; e++) begin
        e_i[e] = signed_field(longint'(elem_i[8*e +: 8]), 8);
        e_q[e] = signed_field(longint'(elem_q[8*e +: 8]), 8);
      end
      e_known = (fresh == 0);
      if (fresh > 0)
        fresh--;
    endfunction
  endclass

  // ==========================================================================
  // Chip: top sum, sequencer and tile control
  // ==========================================================================

  typedef struct packed {
    int          cycle;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } reg_write_t;

  typedef struct packed {
    int from;
    int status;
  } access_step_t;

  class dbf_chip_model;
    dbf_tile_model tile[TILES];

    // Registers
    int  scale[TILES];
    int  scale_held[TILES];
    int  switch_delay;
    int  seq_len;
    int  step_len;
    int  seq_pos;
    int  seq_table[16];
    int  casc_align;
    bit  casc_sampler;
    bit  tile_run[TILES];
    bit  committed;
    int  switch_count;
    bit  overrun;

    // Beam-state SRAMs
    logic [63:0] state_mem[TILES][256];
    bit [1:0]    state_known[TILES][256];

    // Tile control
    bit  clocked[TILES];
    int  stop_at[TILES];
    int  restart_at[TILES];
    int  reset_until[TILES];
    int  load_cmd[TILES];
    bit  restart_open[TILES];
    int  resolve_at[TILES];
    int  shadow_resolve_at[TILES];
    int  shadow_unknown_at[TILES];
    int  load_active_index[TILES];
    int  load_shadow_index[TILES];
    bit  load_active_known[TILES];
    bit  holding[TILES];
    int  held_active;
    bit  held_known;
    int  term_on_at[TILES];
    int  term_off_at[TILES];
    bit  term[TILES];
    bit  term_uncertain[TILES];
    int  quiet_from[TILES];
    int  commit_done_at;
    access_step_t access_steps[TILES][$];

    // Sequencer
    int  apply_at;
    int  prefetch_at;
    int  local_strobe_at[$];

    // Sum pipeline
    longint ts_i[TILES];
    longint ts_q[TILES];
    bit     ts_known[TILES];
    longint sc_i[TILES];
    longint sc_q[TILES];
    bit     sc_known[TILES];
    longint p01_i;
    longint p01_q;
    longint p23_i;
    longint p23_q;
    longint t01_i;
    longint t01_q;
    longint t23_i;
    longint t23_q;
    longint zs_i;
    longint zs_q;
    longint beam_i;
    longint beam_q;
    bit     p_known;
    bit     t_known;
    bit     zs_known;
    bit     beam_known;
    bit     strobe_delay;
    bit     beam_strobe;

    // Which tiles reached each stage, for the restart figure
    bit [TILES-1:0] ts_terms;
    bit [TILES-1:0] sc_terms;
    bit [TILES-1:0] p_terms;
    bit [TILES-1:0] t_terms;
    bit [TILES-1:0] zs_terms;
    bit [TILES-1:0] beam_terms;

    reg_write_t pending[$];
    int         cycle;
    string      notes[$];

    function new();
      for (int t = 0; t < TILES; t++)
        tile[t] = new();
      for (int t = 0; t < TILES; t++)
        for (int a = 0; a < 256; a++) begin
          state_mem[t][a] = '0;
          state_known[t][a] = 2'b00;
        end
      cycle = 0;
      chip_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Reset of every domain (rst_n); the SRAM contents stay
    // ------------------------------------------------------------------------
    function void chip_reset();
      for (int t = 0; t < TILES; t++) begin
        scale[t] = 128;
        scale_held[t] = 128;
        tile_run[t] = 0;
        clocked[t] = 0;
        stop_at[t] = NEVER;
        restart_at[t] = NEVER;
        reset_until[t] = NEVER;
        load_cmd[t] = -1;
        restart_open[t] = 0;
        resolve_at[t] = -1;
        shadow_resolve_at[t] = -1;
        shadow_unknown_at[t] = -1;
        load_active_index[t] = -1;
        load_shadow_index[t] = -1;
        holding[t] = 0;
        term_on_at[t] = NEVER;
        term_off_at[t] = NEVER;
        term[t] = 0;
        term_uncertain[t] = 0;
        quiet_from[t] = 0;
        access_steps[t].delete();
        access_steps[t].push_back('{from: -NEVER, status: RESP_SLVERR});
        tile[t].reset();
        ts_i[t] = 0;
        ts_q[t] = 0;
        ts_known[t] = 1;
        sc_i[t] = 0;
        sc_q[t] = 0;
        sc_known[t] = 1;
      end
      held_active = 0;
      held_known = 1;
      switch_delay = 0;
      seq_len = 1;
      step_len = 1;
      seq_pos = 0;
      for (int i = 0; i < 16; i++)
        seq_table[i] = 0;
      casc_align = 3;
      casc_sampler = 0;
      committed = 0;
      commit_done_at = NEVER;
      switch_count = 0;
      overrun = 0;
      apply_at = NEVER;
      prefetch_at = NEVER;
      local_strobe_at.delete();
      pending.delete();
      p01_i = 0;
      p01_q = 0;
      p23_i = 0;
      p23_q = 0;
      t01_i = 0;
      t01_q = 0;
      t23_i = 0;
      t23_q = 0;
      zs_i = 0;
      zs_q = 0;
      beam_i = 0;
      beam_q = 0;
      p_known = 1;
      t_known = 1;
      zs_known = 1;
      beam_known = 1;
      strobe_delay = 0;
      beam_strobe = 0;
      ts_terms = '0;
      sc_terms = '0;
      p_terms = '0;
      t_terms = '0;
      zs_terms = '0;
      beam_terms = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Window access outcome by acceptance cycle
    // ------------------------------------------------------------------------
    function void access_set(int t, int from, int status);
      while (access_steps[t].size() > 1 && access_steps[t][$].from >= from)
        void'(access_steps[t].pop_back());
      access_steps[t].push_back('{from: from, status: status});
    endfunction

    function int window_response(int t, int accepted);
      int status;
      status = RESP_SLVERR;
      for (int i = 0; i < access_steps[t].size(); i++)
        if (access_steps[t][i].from <= accepted)
          status = access_steps[t][i].status;
      return status;
    endfunction

    function void note_busy(int t, int busy_until);
      if (busy_until > quiet_from[t])
        quiet_from[t] = busy_until;
    endfunction

    // ------------------------------------------------------------------------
    // Register writes, applied in the cycle they take effect
    // ------------------------------------------------------------------------
    function void reg_write(int effect_cycle, logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
      pending.push_back('{cycle: effect_cycle, addr: addr, data: data, strb: strb});
    endfunction

    function logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strb);
      logic [31:0] result;
      for (int b = 0; b < 4; b++)
        result[8*b +: 8] = strb[b] ? data[8*b +: 8] : old_value[8*b +: 8];
      return result;
    endfunction

    function int next_index();
      return seq_table[(seq_pos + 1) % seq_len];
    endfunction

    // Books the switch of a cascade strobe that was not passed to step(),
    // because its latency was measured only afterwards. Use it only while
    // every tile is stopped, since no apply reaches the tiles here.
    function void book_switch();
      seq_pos = (seq_pos + 1) % seq_len;
      switch_count++;
    endfunction

    // A register write's reload is requested in its own cycle and issued in
    // the next at the earliest, so it lands after the edge that ends cycle
    // from + 5 and an apply up to then copies the old shadow
    function void reload_shadow(int t, int from, int window);
      if (!tile_run[t] || !clocked[t])
        return;
      if (load_cmd[t] >= 0 || resolve_at[t] >= 0)
        return;
      if (window == RELOAD_WINDOW) begin
        tile[t].shadow_known = 0;
        shadow_unknown_at[t] = -1;
      end else if (shadow_resolve_at[t] < 0)
        shadow_unknown_at[t] = from + 6;
      shadow_resolve_at[t] = from + window;
      note_busy(t, from + window);
    endfunction

    // Tiles whose loads have completed take every prefetch and apply
    function bit in_step(int t);
      return tile_run[t] && clocked[t] && load_cmd[t] < 0 && resolve_at[t] < 0;
    endfunction

    // An active load takes the state that the tiles in step or holding one
    // have, or SEQ_TABLE[SEQ_POS] when none has
    function int pick_active(int t, int position);
      bit others;
      others = 0;
      for (int u = 0; u < TILES; u++)
        if (in_step(u) || holding[u])
          others = 1;
      if (!others) begin
        held_active = seq_table[position];
        held_known = 1;
      end
      holding[t] = 1;
      return held_active;
    endfunction

    function void start_loads(int t, int from);
      load_cmd[t] = from + LOAD_ACTIVE;
      resolve_at[t] = -1;
      holding[t] = 0;
      note_busy(t, from + LOAD_SHADOW + LOAD_LATENCY + 1);
    endfunction

    // The shadow load completes at the end of R + 9, so a window access
    // judged from R + 10 on is served
    function void start_restart(int t, int r);
      restart_at[t] = r;
      start_loads(t, r);
      restart_open[t] = 1;
      term_on_at[t] = r + TERM_RETURN;
      access_set(t, r + 1, RESP_SLVERR);
      access_set(t, r + LOADS_DONE, RESP_OKAY);
    endfunction

    function void stop_tile(int t, int r);
      stop_at[t] = r + 1;
      term_uncertain[t] = 0;
      term_off_at[t] = r + 1;
      term_on_at[t] = NEVER;
      load_cmd[t] = -1;
      restart_open[t] = 0;
      resolve_at[t] = -1;
      shadow_resolve_at[t] = -1;
      shadow_unknown_at[t] = -1;
      holding[t] = 0;
      access_set(t, r + 1, RESP_SLVERR);
    endfunction

    function void do_write(reg_write_t w);
      logic [15:0] addr;
      addr = w.addr;
      if (addr >= ADDR_STATE && addr < 16'hA000) begin
        int t;
        int index;
        int half;
        int status;
        t = (addr - ADDR_STATE) >> 11;
        index = (addr >> 3) & 8'hFF;
        half = (addr >> 2) & 1;
        status = window_response(t, w.cycle);
        if (status == RESP_SLVERR)
          return;
        begin
          logic [31:0] old_half;
          old_half = half ? state_mem[t][index][63:32] : state_mem[t][index][31:0];
          if (half)
            state_mem[t][index][63:32] = merge(old_half, w.data, w.strb);
          else
            state_mem[t][index][31:0] = merge(old_half, w.data, w.strb);
          if (status == RESP_EITHER)
            state_known[t][index][half] = 1'b0;
          else if (w.strb == 4'hF)
            state_known[t][index][half] = 1'b1;
        end
        if (index == tile[t].shadow_index)
          reload_shadow(t, w.cycle, RELOAD_WINDOW);
        return;
      end
      case (addr)
        ADDR_CTRL: begin
          if (w.strb[0] && w.data[0])
            do_commit(w.cycle);
          if (w.strb[0] && w.data[1])
            local_strobe_at.push_back(w.cycle + 2);
        end
        ADDR_TILE_RUN: begin
          if (w.strb[0]) begin
            for (int t = 0; t < TILES; t++) begin
              if (w.data[t] && !tile_run[t]) begin
                tile_run[t] = 1;
                start_restart(t, w.cycle);
              end else if (!w.data[t] && tile_run[t]) begin
                tile_run[t] = 0;
                stop_tile(t, w.cycle);
              end
            end
          end
        end
        ADDR_TILE_RESET: begin
          if (w.strb[0]) begin
            for (int t = 0; t < TILES; t++) begin
              if (w.data[t] && tile_run[t]) begin
                bit quiet;
                quiet = (w.cycle >= quiet_from[t]);
                notes.push_back($sformatf("tile %0d reset in %0d, busy until %0d", t, w.cycle, quiet_from[t]));
                stop_tile(t, w.cycle);
                start_restart(t, w.cycle + TILE_RESET_GAP);
                if (!quiet) begin
                  // A restart delayed by work in flight has no fixed cycle
                  term_uncertain[t] = 1;
                  term_on_at[t] = NEVER;
                  access_set(t, w.cycle + TILE_RESET_GAP + LOAD_SHADOW + LOAD_LATENCY, RESP_EITHER);
                  access_set(t, w.cycle + 80, RESP_OKAY);
                end
              end
            end
          end
        end
        ADDR_CASC_ALIGN: begin
          if (w.strb[0]) begin
            int value;
            value = w.data[7:0];
            casc_align = value < 3 ? 3 : (value > 251 ? 251 : value);
          end
        end
        ADDR_CASC_STATUS: ;
        ADDR_CASC_PHASE: begin
          if (w.strb[0])
            casc_sampler = w.data[0];
        end
        ADDR_SWITCH_DELAY: begin
          if (w.strb[0])
            switch_delay = w.data[7:0];
        end
        ADDR_SEQ_LEN: begin
          if (w.strb[0]) begin
            int value;
            value = w.data[4:0];
            seq_len = value < 1 ? 1 : (value > 16 ? 16 : value);
            for (int t = 0; t < TILES; t++)
              reload_shadow(t, w.cycle, RELOAD_AFTER_REGISTER);
          end
        end
        ADDR_SEQ_STATUS: begin
          if (w.strb[2] && w.data[16])
            overrun = 0;
        end
        default: begin
          if (addr >= ADDR_TILE_SCALE && addr < ADDR_TILE_SCALE + 16 && addr[1:0] == 0) begin
            if (w.strb[0])
              scale[(addr - ADDR_TILE_SCALE) >> 2] = w.data[7:0];
          end else if (addr >= ADDR_SEQ_TABLE && addr < ADDR_SEQ_TABLE + 64 && addr[1:0] == 0) begin
            int entry;
            entry = (addr - ADDR_SEQ_TABLE) >> 2;
            if (w.strb[0]) begin
              seq_table[entry] = w.data[7:0];
              if (entry == (seq_pos + 1) % seq_len)
                for (int t = 0; t < TILES; t++)
                  reload_shadow(t, w.cycle, RELOAD_AFTER_REGISTER);
            end
          end
        end
      endcase
    endfunction

    function void do_commit(int c);
      for (int t = 0; t < TILES; t++) begin
        if (tile_run[t] && clocked[t]) begin
          term_off_at[t] = c + 1;
          term_on_at[t] = c + TERM_RETURN;
          start_loads(t, c);
          shadow_resolve_at[t] = -1;
          shadow_unknown_at[t] = -1;
          if (restart_open[t]) begin
            access_set(t, c + 1, RESP_SLVERR);
            access_set(t, c + LOADS_DONE, RESP_OKAY);
          end
        end
      end
      if (!committed && commit_done_at == NEVER)
        commit_done_at = c + TERM_RETURN;
    endfunction

    // ------------------------------------------------------------------------
    // Register read values the bench can check at quiet times
    // ------------------------------------------------------------------------
    function bit reg_expect(logic [15:0] addr, output logic [31:0] value);
      value = '0;
      if (addr >= ADDR_TILE_SCALE && addr < ADDR_TILE_SCALE + 16 && addr[1:0] == 0) begin
        value = scale[(addr - ADDR_TILE_SCALE) >> 2];
        return 1;
      end
      if (addr >= ADDR_SEQ_TABLE && addr < ADDR_SEQ_TABLE + 64 && addr[1:0] == 0) begin
        value = seq_table[(addr - ADDR_SEQ_TABLE) >> 2];
        return 1;
      end
      case (addr)
        ADDR_ID:           value = ID_VALUE;
        ADDR_CTRL:         value = 0;
        ADDR_TILE_RESET:   value = 0;
        ADDR_TILE_RUN:     for (int t = 0; t < TILES; t++) value[t] = tile_run[t];
        ADDR_TILE_STATUS: begin
          for (int t = 0; t < TILES; t++) begin
            value[t] = tile_run[t];
            value[4 + t] = term[t];
          end
          value[12] = committed;
        end
        ADDR_CASC_ALIGN:   value = casc_align;
        ADDR_CASC_PHASE:   value = casc_sampler;
        ADDR_SWITCH_DELAY: value = switch_delay;
        ADDR_SEQ_LEN:      value = seq_len;
        ADDR_SEQ_POS:      value = seq_pos;
        ADDR_SEQ_STATUS:   value = {15'd0, overrun, switch_count[15:0]};
        default:           return 0;
      endcase
      return 1;
    endfunction

    function bit register_mapped(logic [15:0] addr, bit is_write);
      if (addr[1:0] != 0)
        return 0;
      if (addr >= ADDR_STATE && addr < 16'hA000)
        return 1;
      if (addr >= ADDR_TILE_SCALE && addr < ADDR_TILE_SCALE + 16)
        return 1;
      if (addr >= ADDR_SEQ_TABLE && addr < ADDR_SEQ_TABLE + 64)
        return 1;
      case (addr)
        ADDR_ID, ADDR_TILE_STATUS, ADDR_SEQ_POS:
          return !is_write;
        ADDR_CTRL, ADDR_TILE_RUN, ADDR_TILE_RESET, ADDR_CASC_ALIGN, ADDR_CASC_STATUS,
        ADDR_CASC_PHASE, ADDR_SWITCH_DELAY, ADDR_SEQ_LEN, ADDR_SEQ_STATUS:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Sequencer apply and state loads
    // ------------------------------------------------------------------------
    function void load_word(int t, int index, output logic [63:0] word, output bit known);
      word = state_mem[t][index];
      known = &state_known[t][index];
    endfunction

    function void do_apply(int a);
      for (int t = 0; t < TILES; t++)
        if (in_step(t)) begin
          held_active = tile[t].shadow_index;
          held_known = tile[t].shadow_known;
        end
      for (int t = 0; t < TILES; t++) begin
        if (!tile_run[t] || !clocked[t])
          continue;
        if (load_cmd[t] >= 0 && a >= load_cmd[t] - 1 && a <= load_cmd[t] + 4) begin
          // Loads met by the apply are repeated with the stepped position.
          // The repeat has no fixed cycle before R + 25, so a restarting
          // tile may answer either way until then. A committing tile that
          // had finished its loads keeps answering OKAY.
          resolve_at[t] = load_cmd[t] + REPEAT_DONE - LOAD_ACTIVE + 1;
          if (restart_open[t]) begin
            access_set(t, load_cmd[t] - LOAD_ACTIVE + LOADS_DONE, RESP_EITHER);
            access_set(t, resolve_at[t], RESP_OKAY);
          end
          load_cmd[t] = -1;
          holding[t] = 0;
          tile[t].active_known = 0;
          tile[t].shadow_known = 0;
          note_busy(t, resolve_at[t] + 1);
        end else begin
          tile[t].active = tile[t].shadow;
          tile[t].active_known = tile[t].shadow_known;
          tile[t].active_index = tile[t].shadow_index;
        end
      end
      seq_pos = (seq_pos + 1) % step_len;
      switch_count++;
      prefetch_at = a + 1;
    endfunction

    // ------------------------------------------------------------------------
    // One clk_sample cycle: events of cycle n, then the edge that ends it
    // ------------------------------------------------------------------------
    function void step(int n, logic [127:0] elem_i, logic [127:0] elem_q,
                       longint casc_i, longint casc_q, bit casc_known, bit casc_strobe);
      bit strobe;
      cycle = n;

      // The sequencer counts with SEQ_LEN of the cycle before
      step_len = seq_len;

      // Register writes taking effect now
      for (int i = 0; i < pending.size(); ) begin
        if (pending[i].cycle <= n) begin
          do_write(pending[i]);
          pending.delete(i);
        end else
          i++;
      end

      // Term timeline
      if (commit_done_at <= n)
        committed = 1;
      for (int t = 0; t < TILES; t++) begin
        if (term_off_at[t] <= n) begin
          term[t] = 0;
          term_off_at[t] = NEVER;
        end
        if (term_on_at[t] <= n) begin
          term_on_at[t] = NEVER;
          term[t] = committed;
        end
      end

      // Strobe and pending switch
      strobe = casc_strobe;
      while (local_strobe_at.size() > 0 && local_strobe_at[0] <= n) begin
        if (local_strobe_at[0] == n)
          strobe = 1;
        void'(local_strobe_at.pop_front());
      end
      if (strobe) begin
        if (apply_at == NEVER)
          apply_at = n + 2 + switch_delay;
        else
          overrun = 1;
      end

      // Top sum pipeline (uses this cycle's register values)
      beam_i = sat16((zs_i + 64) >>> 7);
      beam_q = sat16((zs_q + 64) >>> 7);
      beam_known = zs_known;
      beam_terms = zs_terms;
      beam_strobe = strobe_delay;
      strobe_delay = strobe;
      zs_i = t01_i + t23_i + (casc_i <<< 7);
      zs_q = t01_q + t23_q + (casc_q <<< 7);
      zs_known = t_known && casc_known;
      zs_terms = t_terms;
      t01_i = p01_i;
      t01_q = p01_q;
      t23_i = p23_i;
      t23_q = p23_q;
      t_known = p_known;
      t_terms = p_terms;
      p01_i = sc_i[0] + sc_i[1];
      p01_q = sc_q[0] + sc_q[1];
      p23_i = sc_i[2] + sc_i[3];
      p23_q = sc_q[2] + sc_q[3];
      p_known = sc_known[0] && sc_known[1] && sc_known[2] && sc_known[3];
      p_terms = sc_terms;
      // the scale takes one cycle to reach its copy beside the tile
      for (int t = 0; t < TILES; t++) begin
        sc_i[t] = ts_i[t] * longint'(scale_held[t]);
        sc_q[t] = ts_q[t] * longint'(scale_held[t]);
        sc_known[t] = ts_known[t];
        scale_held[t] = scale[t];
      end
      sc_terms = ts_terms;
      for (int t = 0; t < TILES; t++) begin
        ts_i[t] = term[t] ? tile[t].o_i : 0;
        ts_q[t] = term[t] ? tile[t].o_q : 0;
        ts_known[t] = term[t] ? tile[t].o_known : !(term_uncertain[t] && committed);
        ts_terms[t] = term[t];
      end

      // Tiles
      for (int t = 0; t < TILES; t++) begin
        if (stop_at[t] <= n) begin
          clocked[t] = 0;
          stop_at[t] = NEVER;
          reset_until[t] = NEVER;
          tile[t].forget();
        end
        if (restart_at[t] <= n) begin
          clocked[t] = 0;
          tile[t].reset();
          reset_until[t] = n + RESET_RELEASE;
          restart_at[t] = NEVER;
        end
        if (!clocked[t] && n >= reset_until[t]) begin
          clocked[t] = 1;
          reset_until[t] = NEVER;
        end
        if (clocked[t])
          tile[t].step(elem_i[32*t +: 32], elem_q[32*t +: 32]);
      end

      // State loads: each takes its index in the cycle before its command,
      // with SEQ_POS as stepped in an apply cycle, and completes on the edge
      // that ends its third cycle
      for (int t = 0; t < TILES; t++) begin
        int position;
        if (!tile_run[t])
          continue;
        position = (apply_at == n) ? (seq_pos + 1) % step_len : seq_pos;
        if (load_cmd[t] >= 0 && n == load_cmd[t] - 1) begin
          load_active_index[t] = pick_active(t, position);
          load_active_known[t] = held_known;
        end
        if (load_cmd[t] >= 0 && n == load_cmd[t])
          load_shadow_index[t] = seq_table[(position + 1) % step_len];
        if (load_cmd[t] >= 0 && n == load_cmd[t] + LOAD_LATENCY) begin
          load_word(t, load_active_index[t], tile[t].active, tile[t].active_known);
          tile[t].active_known &= load_active_known[t];
          tile[t].active_index = load_active_index[t];
        end
        // An apply on this edge meets the loads and takes them over
        if (load_cmd[t] >= 0 && n == load_cmd[t] + 1 + LOAD_LATENCY && apply_at != n) begin
          load_word(t, load_shadow_index[t], tile[t].shadow, tile[t].shadow_known);
          tile[t].shadow_index = load_shadow_index[t];
          load_cmd[t] = -1;
          restart_open[t] = 0;
        end
        if (resolve_at[t] >= 0 && n == resolve_at[t]) begin
          int index;
          index = pick_active(t, seq_pos);
          load_word(t, index, tile[t].active, tile[t].active_known);
          tile[t].active_known &= held_known;
          tile[t].active_index = index;
          load_word(t, next_index(), tile[t].shadow, tile[t].shadow_known);
          tile[t].shadow_index = next_index();
          resolve_at[t] = -1;
          restart_open[t] = 0;
        end
        if (shadow_unknown_at[t] >= 0 && n >= shadow_unknown_at[t]) begin
          tile[t].shadow_known = 0;
          shadow_unknown_at[t] = -1;
        end
        if (shadow_resolve_at[t] >= 0 && n == shadow_resolve_at[t]) begin
          load_word(t, next_index(), tile[t].shadow, tile[t].shadow_known);
          tile[t].shadow_index = next_index();
          shadow_resolve_at[t] = -1;
          shadow_unknown_at[t] = -1;
        end
      end

      // Apply on the edge that ends cycle a, prefetch issued in a + 1
      if (apply_at == n) begin
        notes.push_back($sformatf("apply in %0d, position %0d", n, (seq_pos + 1) % seq_len));
        do_apply(n);
        apply_at = NEVER;
      end
      if (prefetch_at + LOAD_LATENCY == n) begin
        for (int t = 0; t < TILES; t++) begin
          if (tile_run[t] && clocked[t] && resolve_at[t] < 0 && shadow_resolve_at[t] < 0) begin
            load_word(t, next_index(), tile[t].shadow, tile[t].shadow_known);
            tile[t].shadow_index = next_index();
          end
        end
        prefetch_at = NEVER;
      end
      if (prefetch_at != NEVER)
        for (int t = 0; t < TILES; t++)
          note_busy(t, prefetch_at + LOAD_LATENCY + 1);
    endfunction
  endclass

endpackage
