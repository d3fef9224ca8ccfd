// ----------------------------------------------------------------------------
// dbf_model_test.sv : known-answer checks of the reference model
// ----------------------------------------------------------------------------

module dbf_model_test;
  import dbf_model_pkg::*;

  dbf_chip_model model;
  int            errors;
  int            cycle;
  logic [127:0]  elem_i;
  logic [127:0]  elem_q;
  longint        casc_i;
  longint        casc_q;
  longint        beam_i_log[int];
  longint        beam_q_log[int];
  bit [3:0]      terms_log[int];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic check(string what, longint got, longint expected);
    if (got !== expected) begin
      $display("MODEL TEST FAIL %s: got %0d, expected %0d", what, got, expected);
      errors++;
    end
  endtask

  function automatic logic [63:0] state_word(int w0_i, int w0_q, int delay, int phase, int gain);
    logic [63:0] word;
    word = '0;
    word[5:0] = w0_i[5:0];
    word[11:6] = w0_q[5:0];
    word[55:48] = delay[7:0];
    word[59:56] = phase[3:0];
    word[63:60] = gain[3:0];
    return word;
  endfunction

  task automatic put_state(int t, int index, logic [63:0] word);
    model.state_mem[t][index] = word;
    model.state_known[t][index] = 2'b11;
  endtask

  // One cycle: log the beam of this cycle, then the edge that ends it
  task automatic run_cycle();
    beam_i_log[cycle] = model.beam_i;
    beam_q_log[cycle] = model.beam_q;
    terms_log[cycle] = model.beam_terms;
    model.step(cycle, elem_i, elem_q, casc_i, casc_q, 1'b1, 1'b0);
    cycle++;
  endtask

  task automatic run_until(int last);
    while (cycle <= last)
      run_cycle();
  endtask

  task automatic quiet_elements();
    elem_i = '0;
    elem_q = '0;
  endtask

  // ==========================================================================
  // Coefficient table
  // ==========================================================================

  task automatic test_coefficients();
    for (int phase = 0; phase < PHASES; phase++) begin
      int total;
      total = 0;
      for (int tap = 0; tap < FIR_TAPS; tap++)
        total += fir_tap(phase, tap);
      check($sformatf("set %0d sum", phase), total, 256);
    end
    for (int tap = 0; tap < FIR_TAPS; tap++)
      check($sformatf("set 0 tap %0d", tap), fir_tap(0, tap), tap == CENTRE_TAP ? 256 : 0);

    // Half a sample between taps 1 and 2: -1/16, 9/16, 9/16, -1/16
    check("set 8 tap 0", fir_tap(8, 0), -16);
    check("set 8 tap 1", fir_tap(8, 1), 144);
    check("set 8 tap 2", fir_tap(8, 2), 144);
    check("set 8 tap 3", fir_tap(8, 3), -16);

    // Mirror symmetry of phases F and 16 - F
    for (int phase = 1; phase < PHASES; phase++)
      for (int tap = 0; tap < FIR_TAPS; tap++)
        check($sformatf("set %0d mirror tap %0d", phase, tap),
              fir_tap(phase, tap), fir_tap(PHASES - phase, FIR_TAPS - 1 - tap));
  endtask

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  task automatic test_arithmetic();
    check("sat16 high", sat16(40000), 32767);
    check("sat16 low", sat16(-40000), -32768);
    check("sat16 edge", sat16(-32768), -32768);
    check("weight -32", weight_i(64'h20, 0), -32);
    check("weight 31", weight_q(64'h7C0, 0), 31);
    check("round half up", (longint'(-64) + 64) >>> 7, 0);
    check("round below half", (longint'(-65) + 64) >>> 7, -1);
  endtask

  // ==========================================================================
  // Impulse, delay, phase and rounding through tile 0
  // ==========================================================================

  task automatic start_chip();
    model = new();
    cycle = 0;
    quiet_elements();
    casc_i = 0;
    casc_q = 0;
    beam_i_log.delete();
    beam_q_log.delete();
    terms_log.delete();
  endtask

  // Impulse of 100 on element 0 I of tile 0 with weight 16/32 gives S = 800
  task automatic impulse_response(logic [63:0] word, int at, output longint response[40]);
    start_chip();
    put_state(0, 0, word);
    model.reg_write(10, ADDR_TILE_RUN, 32'h1, 4'h1);
    model.reg_write(50, ADDR_CTRL, 32'h1, 4'h1);
    run_until(at - 1);
    elem_i[7:0] = 8'd100;
    run_cycle();
    quiet_elements();
    run_until(at + 39 + 260);
    for (int k = 0; k < 40; k++)
      response[k] = beam_i_log[at + k];
  endtask

  task automatic test_impulse();
    longint response[40];

    // D = 0, F = 0, G = 8: the beam shows S alone, 17 cycles after the port
    impulse_response(state_word(16, 0, 0, 0, 8), 400, response);
    for (int k = 0; k < 40; k++)
      check($sformatf("D0 F0 beam at +%0d", k), response[k], k == 17 ? 800 : 0);
    check("term from C + 295", terms_log[50 + 300][0], 0);
    check("term from C + 295", terms_log[50 + 301][0], 1);

    // D = 5 adds five cycles
    impulse_response(state_word(16, 0, 5, 0, 8), 400, response);
    for (int k = 0; k < 40; k++)
      check($sformatf("D5 beam at +%0d", k), response[k], k == 22 ? 800 : 0);

    // F = 8 spreads the impulse over four taps, from one cycle ahead of centre
    impulse_response(state_word(16, 0, 0, 8, 8), 400, response);
    check("F8 tap 0", response[16], -50);
    check("F8 tap 1", response[17], 450);
    check("F8 tap 2", response[18], 450);
    check("F8 tap 3", response[19], -50);
    check("F8 after", response[20], 0);

    // G = 15 scales by 15/8: 800 * 15 / 8 = 1500
    impulse_response(state_word(16, 0, 0, 0, 15), 400, response);
    check("G15", response[17], 1500);
  endtask

  task automatic test_rounding();
    longint response[40];

    // Element 1 with weight 1: S = (1 + 1) >>> 1 = 1, and -1 gives 0
    start_chip();
    put_state(0, 0, state_word(1, 0, 0, 0, 8));
    model.reg_write(10, ADDR_TILE_RUN, 32'h1, 4'h1);
    model.reg_write(50, ADDR_CTRL, 32'h1, 4'h1);
    model.reg_write(60, ADDR_TILE_SCALE, 32'd64, 4'h1);
    run_until(399);
    elem_i[7:0] = 8'd1;
    run_cycle();
    elem_i[7:0] = 8'hFF;
    run_cycle();
    elem_i[7:0] = 8'hFE;
    run_cycle();
    quiet_elements();
    run_until(440);

    // Scale 64 halves the tile: +0.5 rounds to 1, -0.5 to 0
    check("S of +1, scale 1/2", beam_i_log[417], 1);
    check("S of -1", beam_i_log[418], 0);
    check("S of -2, scale 1/2", beam_i_log[419], 0);
  endtask

  // ==========================================================================
  // Saturation at the beam
  // ==========================================================================

  task automatic test_saturation();
    start_chip();
    casc_i = 32767;
    casc_q = -32768;
    run_until(10);
    check("cascade alone I", beam_i_log[10], 32767);
    check("cascade alone Q", beam_q_log[10], -32768);

    // A tile at full scale on top of the cascade clips at both rails. Element
    // (-128, 127) with weight -1 gives S = (2048, -2032).
    start_chip();
    put_state(0, 0, state_word(-32, 0, 0, 0, 15));
    model.reg_write(10, ADDR_TILE_RUN, 32'h1, 4'h1);
    model.reg_write(50, ADDR_CTRL, 32'h1, 4'h1);
    model.reg_write(60, ADDR_TILE_SCALE, 32'd255, 4'h1);
    casc_i = 30000;
    casc_q = -30000;
    run_until(399);
    elem_i[7:0] = 8'h80;
    elem_q[7:0] = 8'h7F;
    run_cycle();
    quiet_elements();
    run_until(440);
    check("tile plus cascade I", beam_i_log[417], 32767);
    check("tile plus cascade Q", beam_q_log[417], -32768);
    check("cascade before I", beam_i_log[416], 30000);
  endtask

  // ==========================================================================
  // Restart timeline and the switch
  // ==========================================================================

  task automatic test_restart();
    int first;
    start_chip();
    put_state(0, 0, state_word(16, 0, 0, 0, 8));
    model.reg_write(10, ADDR_TILE_RUN, 32'h1, 4'h1);
    model.reg_write(50, ADDR_CTRL, 32'h1, 4'h1);
    model.reg_write(600, ADDR_TILE_RUN, 32'h0, 4'h1);
    model.reg_write(700, ADDR_TILE_RUN, 32'h1, 4'h1);
    run_until(1100);
    check("stop leaves the beam at R + 7", terms_log[606][0], 1);
    check("stop leaves the beam at R + 7", terms_log[607][0], 0);
    first = -1;
    for (int n = 700; n < 1100; n++)
      if (first < 0 && terms_log[n][0])
        first = n;
    check("restart_cycles", first - 700, 301);
  endtask

  task automatic test_switch();
    longint response[40];
    start_chip();
    put_state(0, 3, state_word(16, 0, 0, 0, 8));
    put_state(0, 4, state_word(16, 0, 10, 0, 8));
    model.reg_write(5, ADDR_SEQ_TABLE, 32'd3, 4'h1);
    model.reg_write(5, ADDR_SEQ_TABLE + 4, 32'd4, 4'h1);
    model.reg_write(6, ADDR_SEQ_LEN, 32'd2, 4'h1);
    model.reg_write(10, ADDR_TILE_RUN, 32'h1, 4'h1);
    model.reg_write(50, ADDR_CTRL, 32'h1, 4'h1);

    // Local strobe at R = 500: CS in 502, beam_strobe and apply in 504 with
    // no switch delay
    model.reg_write(500, ADDR_CTRL, 32'h2, 4'h1);
    run_until(502);
    check("no beam_strobe before R + 4", model.beam_strobe, 0);
    run_cycle();
    check("beam_strobe at R + 4", model.beam_strobe, 1);
    check("position before apply", model.seq_pos, 0);
    run_cycle();
    check("position after apply", model.seq_pos, 1);
    run_until(560);
    elem_i[7:0] = 8'd100;
    run_cycle();
    quiet_elements();
    run_until(600);
    check("impulse after switch to D = 10", beam_i_log[561 + 27], 800);
    check("nothing at D = 0 latency", beam_i_log[561 + 17], 0);
  endtask

  // ==========================================================================
  // Cascade phase setting and latency
  // ==========================================================================

  task automatic test_cascade_phase();
    logic [31:0] value;
    start_chip();
    void'(model.reg_expect(ADDR_CASC_PHASE, value));
    check("CASC_PHASE after reset", value, 0);
    check("CASC_PHASE is mapped", model.register_mapped(ADDR_CASC_PHASE, 1'b1), 1);

    // Only byte 0 holds the setting
    model.reg_write(5, ADDR_CASC_PHASE, 32'hFFFF_FF01, 4'hE);
    model.reg_write(6, ADDR_CASC_ALIGN, 32'd100, 4'h1);
    run_until(6);
    void'(model.reg_expect(ADDR_CASC_PHASE, value));
    check("CASC_PHASE without byte 0", value, 0);
    model.reg_write(8, ADDR_CASC_PHASE, 32'h0000_0003, 4'h1);
    run_until(8);
    void'(model.reg_expect(ADDR_CASC_PHASE, value));
    check("CASC_PHASE set", value, 1);
    check("CASC_ALIGN beside it", model.casc_align, 100);

    // Latency table at A = 3 and A = 100
    check("rising sampler, first half", cascade_latency(3, 0, 1), 9);
    check("rising sampler, second half", cascade_latency(3, 0, 0), 9);
    check("falling sampler, first half", cascade_latency(3, 1, 1), 9);
    check("falling sampler, second half", cascade_latency(3, 1, 0), 10);
    check("falling sampler, A = 100", cascade_latency(100, 1, 0), 107);
  endtask

  initial begin
    errors = 0;
    test_coefficients();
    test_arithmetic();
    test_impulse();
    test_rounding();
    test_saturation();
    test_restart();
    test_switch();
    test_cascade_phase();
    for (int phase = 0; phase < PHASES; phase++)
      $display("coefficients %2d: %4d %4d %4d %4d", phase,
               fir_tap(phase, 0), fir_tap(phase, 1), fir_tap(phase, 2), fir_tap(phase, 3));
    if (errors == 0)
      $display("MODEL TEST PASS");
    else
      $display("MODEL TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
