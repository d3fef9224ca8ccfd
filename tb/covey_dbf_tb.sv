// ----------------------------------------------------------------------------
// covey_dbf_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module covey_dbf_tb;
  import dbf_model_pkg::*;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk_sample = 1'b0;
  logic         rst_n = 1'b1;
  logic [127:0] elem_i = '0;
  logic [127:0] elem_q = '0;
  logic         clk_casc = 1'b0;
  logic [15:0]  casc_i = '0;
  logic [15:0]  casc_q = '0;
  logic         casc_valid = 1'b0;
  logic         casc_strobe = 1'b0;
  wire          clk_beam;
  wire  [15:0]  beam_i;
  wire  [15:0]  beam_q;
  wire          beam_valid;
  wire          beam_strobe;
  wire          clk_cfg;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [15:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
  logic         clk_scan = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [6:0]   scan_in = '0;
  wire  [6:0]   scan_out;

  covey_dbf dut (
    .clk_sample  (clk_sample),
    .rst_n       (rst_n),
    .elem_i      (elem_i),
    .elem_q      (elem_q),
    .clk_casc    (clk_casc),
    .casc_i      (casc_i),
    .casc_q      (casc_q),
    .casc_valid  (casc_valid),
    .casc_strobe (casc_strobe),
    .clk_beam    (clk_beam),
    .beam_i      (beam_i),
    .beam_q      (beam_q),
    .beam_valid  (beam_valid),
    .beam_strobe (beam_strobe),
    .clk_cfg     (clk_cfg),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int RING        = 4096;
  localparam int MAX_ERRORS  = 12;
  localparam int ELEM_ZERO   = 0;
  localparam int ELEM_RANDOM = 1;
  localparam int ELEM_FULL   = 2;
  localparam int ELEM_EDGE   = 3;
  localparam int RELINK      = 262;

  string  test_name;
  real    period_ns;
  real    high_ns;
  real    low_ns;
  real    drive_ns;
  real    look_ns;
  real    casc_phase_ns;
  int     seed;
  bit     trace;
  int     errors = 0;
  int     cycle = 0;
  int     max_cycles = 0;
  dbf_chip_model model;

  logic [15:0]  unmapped [6] = '{16'h0084, 16'h0080, 16'h00FC, 16'h4000, 16'hA000, 16'hFFFC};
  logic [255:0] elem_mem [0:2303];
  logic [31:0]  casc_mem [0:1023];
  logic [63:0]  state_set [0:191];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  int figure_element_latency = -1;
  int figure_element_spread = 0;
  int figure_cascade_latency = -1;
  int figure_restart = -1;
  real figure_throughput = -1.0;

  task automatic finish_run();
    if (figure_throughput >= 0.0)
      $display("FIGURE beam_samples_per_cycle %0.4f", figure_throughput);
    if (figure_element_latency >= 0)
      $display("FIGURE element_latency_cycles %0d", figure_element_latency);
    if (figure_cascade_latency >= 0)
      $display("FIGURE cascade_latency_cycles %0d", figure_cascade_latency);
    if (figure_restart >= 0)
      $display("FIGURE restart_cycles %0d", figure_restart);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.407;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);

    // clk_sample falls 1 ps ahead of the drive point. Verilator drops a
    // falling edge that shares its time slot with a process waking from a
    // delay, and the falling-edge sampler of the cascade count needs them all.
    high_ns = real'(period_ps / 2 - 1) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2 + 1) / 1000.0;
    drive_ns = real'(period_ps / 2) / 1000.0;
    look_ns = real'(period_ps / 4) / 1000.0;
    #1;
    forever begin
      clk_sample = 1'b1;
      cycle++;
      #(high_ns);
      clk_sample = 1'b0;
      #(low_ns);
    end
  end

  // rst_n falls before the first clock edge, so the asynchronous reset acts
  // on a design that starts from random values (gate-level runs)
  initial begin
    #0.5;
    rst_n = 1'b0;
  end

  // The simulators model an asynchronous clear by its falling edge: a flop
  // that starts from a random value with its clear already low keeps that
  // value until a clock edge, where silicon is cleared by the level alone.
  // The cascade domain's clear comes from its own reset synchronizer, whose
  // output may start low, and clk_casc is stopped in most runs, so its write
  // count kept a random start and the falling-edge parity read it (gate-level
  // +test=axi from random start seeds 3 and 6 read CASC_STATUS.PHASE set
  // after reset). Two clk_casc edges inside the first reset give that domain
  // the clock edge that the simulators need; the domain is held in reset at
  // both, so they carry no word.
  initial begin
    #0.6;
    clk_casc = 1'b1;
    #0.05;
    clk_casc = 1'b0;
    #0.1;
    clk_casc = 1'b1;
    #0.05;
    clk_casc = 1'b0;
  end

  // clk_casc follows each clk_sample edge by the phase of the run, moved at
  // each edge by up to casc_jitter_ps either way, and stops when
  // casc_running is low at that edge
  bit casc_running = 0;
  int casc_edges = 0;
  int casc_jitter_ps = 0;

  always @(posedge clk_sample) begin
    if (casc_running)
      fork
        casc_cycle(cycle);
      join_none
  end

  task automatic casc_cycle(int n);
    real jitter_ns;
    jitter_ns = 0.0;
    if (casc_jitter_ps > 0)
      jitter_ns = real'(int'($urandom_range(2 * casc_jitter_ps)) - casc_jitter_ps) / 1000.0;
    #(casc_phase_ns + jitter_ns);
    clk_casc = 1'b1;
    casc_edges++;
    #(high_ns);
    clk_casc = 1'b0;
    casc_drive(n);
  endtask

  // ==========================================================================
  // Cascade stimulus and its expected term
  // ==========================================================================

  // Each word is filed under the clk_sample cycle in which its clk_casc cycle
  // starts. The beam carries it epoch_latency cycles later while the link is
  // live. Words whose use depends on the exact loss or link-up cycle are sent
  // with casc_valid low, so the check does not depend on it.
  int          rec_cycle [RING];
  logic [31:0] rec_word [RING];
  bit          rec_strobe [RING];
  int          casc_pointer = 0;
  bit          casc_full_scale = 0;
  int          epoch_latency = 9;
  int          slip_from = NEVER;
  int          link_from = NEVER;
  int          link_until = NEVER;
  int          mute_from [$];
  int          mute_to [$];
  int          mute_words_until = 0;
  int          strobe_plan [$];
  int          marker_cycle = -1;
  logic [31:0] marker_word = 32'h1234_5678;
  bit          probe_active = 0;
  int          probe_found = -1;

  function automatic bit word_muted(int n);
    int slot;
    if (n < mute_words_until)
      return 1;
    slot = n + (epoch_latency > 0 ? epoch_latency : model.casc_align + 6) - 2;
    for (int i = 0; i < mute_from.size(); i++)
      if (slot >= mute_from[i] && slot <= mute_to[i])
        return 1;
    return 0;
  endfunction

  task automatic casc_drive(int n);
    logic [31:0] word;
    bit          strobe;
    bit          mute;
    word = casc_full_scale ? casc_mem[960 + casc_pointer % 64] : casc_mem[casc_pointer % 960];
    casc_pointer++;
    mute = word_muted(n);
    strobe = 0;
    while (strobe_plan.size() > 0 && strobe_plan[0] < n)
      void'(strobe_plan.pop_front());
    if (strobe_plan.size() > 0 && strobe_plan[0] == n)
      strobe = 1;
    if (n == marker_cycle) begin
      word = marker_word;
      mute = 0;
      strobe = 1;
    end
    casc_i = word[31:16];
    casc_q = word[15:0];
    casc_valid = !mute;
    casc_strobe = strobe;
    rec_cycle[n % RING] = n;
    rec_word[n % RING] = mute ? 32'd0 : word;
    rec_strobe[n % RING] = strobe;
  endtask

  function automatic void casc_term(int m, output longint term_i, output longint term_q,
                                    output bit strobe);
    int n;
    term_i = 0;
    term_q = 0;
    strobe = 0;
    if (m < link_from || m >= link_until || epoch_latency < 0)
      return;
    n = m + 2 - epoch_latency;
    if (m >= slip_from)
      n++;
    if (n < 0 || rec_cycle[n % RING] != n)
      return;
    term_i = signed_field(longint'(rec_word[n % RING][31:16]), 16);
    term_q = signed_field(longint'(rec_word[n % RING][15:0]), 16);
    strobe = rec_strobe[n % RING];
  endfunction

  function automatic void mute_slots(int from, int to);
    mute_from.push_back(from);
    mute_to.push_back(to);
  endfunction

  // Link-up expected RELINK cycles after the first clk_casc edge
  function automatic void expect_relink(int first_edge, int latency);
    link_from = first_edge + RELINK;
    link_until = NEVER;
    epoch_latency = latency;
    slip_from = NEVER;
    mute_slots(first_edge + RELINK - 20, first_edge + RELINK + 20);
  endfunction

  // ==========================================================================
  // Element stimulus
  // ==========================================================================

  int elem_mode = ELEM_RANDOM;
  int impulse_cycle = -1;
  int impulse_seen = 0;

  task automatic drive_elements(int n);
    logic [255:0] word;
    case (elem_mode)
      ELEM_RANDOM: word = elem_mem[n % 1536];
      ELEM_FULL:   word = elem_mem[1536 + n % 512];
      ELEM_EDGE:   word = elem_mem[2048 + n % 256];
      default:     word = '0;
    endcase
    if (n == impulse_cycle) begin
      word = '0;
      word[7:0] = 8'd127;
    end
    elem_i = word[127:0];
    elem_q = word[255:128];
  endtask

  // ==========================================================================
  // Cycle check
  // ==========================================================================

  int  release_cycle = -1;
  bit  released_once = 0;
  int  valid_from = -1;
  int  restart_request [TILES];
  int  valid_count = 0;
  int  count_from = NEVER;
  int  count_to = NEVER;
  int  unknown_reported = 0;
  int  latency_seen [$];

  task automatic check_cycle(int n);
    longint expect_i;
    longint expect_q;
    longint term_i;
    longint term_q;
    bit     term_strobe;
    bit     probe_hit;

    if (!rst_n)
      model.chip_reset();

    // beam_valid
    if (!rst_n || release_cycle < 0) begin
      if (beam_valid !== 1'b0)
        fail("beam_valid high in reset");
    end else if (valid_from < 0) begin
      if (beam_valid === 1'b1) begin
        valid_from = n;
        if (n - release_cycle < 17 || n - release_cycle > 21)
          fail($sformatf("beam_valid rose %0d cycles after rst_n release", n - release_cycle));
      end else if (n - release_cycle > 21)
        fail("beam_valid still low 21 cycles after rst_n release");
    end else if (beam_valid !== 1'b1)
      fail("beam_valid fell while running");
    if (n >= count_from && n < count_to && beam_valid === 1'b1)
      valid_count++;

    // Beam against the model
    expect_i = model.beam_i;
    expect_q = model.beam_q;
    probe_hit = probe_active && marker_cycle >= 0 && n >= marker_cycle + model.casc_align + 4
                && n <= marker_cycle + model.casc_align + 8
                && beam_i === marker_word[31:16] && beam_q === marker_word[15:0]
                && expect_i == 0 && expect_q == 0;
    if (probe_hit) begin
      if (probe_found >= 0)
        fail("marker seen twice");
      probe_found = n - marker_cycle;
      if (beam_strobe !== 1'b1)
        fail("marker word left without its strobe");
    end else if (!model.beam_known) begin
      if (unknown_reported < 3)
        fail("model has no defined beam value: a state or delay-line word without a fixed cycle reached the sum");
      unknown_reported++;
    end else if (beam_i !== 16'(expect_i) || beam_q !== 16'(expect_q)) begin
      if (trace)
        $display("trace %0d: difference (%0d, %0d), cascade word %h", n,
                 longint'($signed(beam_i)) - expect_i, longint'($signed(beam_q)) - expect_q,
                 rec_word[(n - epoch_latency) % RING]);
      fail($sformatf("beam (%0d, %0d), expected (%0d, %0d), tiles in the sum %b",
                     $signed(beam_i), $signed(beam_q), expect_i, expect_q, model.beam_terms));
    end else if (beam_strobe !== model.beam_strobe) begin
      fail($sformatf("beam_strobe %b, expected %b", beam_strobe, model.beam_strobe));
    end

    // Impulse figure
    if (impulse_cycle >= 0 && n > impulse_cycle && impulse_seen == 0) begin
      if (beam_i !== 16'd0 || beam_q !== 16'd0) begin
        impulse_seen = n - impulse_cycle;
        if (figure_element_latency >= 0 && figure_element_latency != impulse_seen)
          figure_element_spread = 1;
        if (impulse_seen > figure_element_latency)
          figure_element_latency = impulse_seen;
      end else if (n - impulse_cycle > 40)
        fail("impulse never reached the beam");
    end

    // Cascade latency from casc_strobe to beam_strobe
    if (beam_strobe === 1'b1 && rst_n) begin
      for (int i = 0; i < latency_seen.size(); i++) begin
        int lag;
        lag = n - latency_seen[i];
        if (lag >= model.casc_align + 4 && lag <= model.casc_align + 8) begin
          if (model.casc_align == 3 && lag > figure_cascade_latency)
            figure_cascade_latency = lag;
          latency_seen.delete(i);
          break;
        end
      end
    end

    // Restart figure
    for (int t = 0; t < TILES; t++)
      if (restart_request[t] >= 0 && model.beam_terms[t]) begin
        if (n - restart_request[t] > figure_restart)
          figure_restart = n - restart_request[t];
        restart_request[t] = -1;
      end

    // AXI ready in reset. A netlist that starts from random values sees no
    // reset edge on its clk_cfg flops until that clock runs, so the first
    // reset of a run is not judged here.
    if (!rst_n && released_once && (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1))
      fail("AXI ready high while rst_n is low");

    casc_term(n, term_i, term_q, term_strobe);
    model.step(n, elem_i, elem_q, term_i, term_q, 1'b1, term_strobe);
    while (model.notes.size() > 0) begin
      if (trace)
        $display("trace %0d: %s", n, model.notes[0]);
      void'(model.notes.pop_front());
    end
  endtask

  initial begin
    @(posedge clk_sample);
    forever begin
      int n;
      n = cycle;
      #(drive_ns);
      drive_elements(n);
      #(look_ns);
      check_cycle(n);
      @(posedge clk_sample);
    end
  end

  // ==========================================================================
  // AXI master on clk_cfg
  // ==========================================================================

  // Inputs change a quarter sample period after a clk_cfg edge, and ready and
  // valid are looked at a quarter period before the next edge, so an edge
  // whose look showed a handshake is the acceptance edge (cycle + 1). A
  // register write takes effect one clk_cfg cycle later, when bvalid rises.
  localparam int EFFECT_DELAY = 2;
  int   write_latency = -1;
  event write_accepted;

  task automatic cfg_drive_point();
    @(posedge clk_cfg);
    #(look_ns);
  endtask

  task automatic cfg_look_point();
    #(3.0 * drive_ns);
  endtask

  function automatic bit is_window(logic [15:0] addr);
    return addr >= ADDR_STATE && addr < 16'hA000;
  endfunction

  function automatic int window_tile(logic [15:0] addr);
    return (addr - ADDR_STATE) >> 11;
  endfunction

  function automatic logic [31:0] model_half(logic [15:0] addr, output bit known);
    int t;
    int index;
    int half;
    t = window_tile(addr);
    index = (addr >> 3) & 8'hFF;
    half = (addr >> 2) & 1;
    known = model.state_known[t][index][half];
    return half ? model.state_mem[t][index][63:32] : model.state_mem[t][index][31:0];
  endfunction

  // Response rule shared by reads and writes
  task automatic check_response(logic [15:0] addr, bit is_write, int accepted, int edges,
                                logic [1:0] resp, output int expected);
    // edges counts to the response handshake, one after the valid rises
    if (is_window(addr)) begin
      // the access port judges the tile one clk_cfg cycle after the handshake
      expected = model.window_response(window_tile(addr), accepted + 2);
      if (edges - 1 > 16)
        fail($sformatf("window access to %h completed %0d clk_cfg cycles after acceptance", addr, edges - 1));
    end else begin
      expected = model.register_mapped(addr, is_write) ? RESP_OKAY : RESP_SLVERR;
      if (edges - 1 != 1)
        fail($sformatf("register access to %h completed %0d clk_cfg cycles after acceptance", addr, edges - 1));
    end
    if (expected != RESP_EITHER && resp !== 2'(expected))
      fail($sformatf("%s %h accepted in %0d: response %0d, expected %0d",
                     is_write ? "write" : "read", addr, accepted, resp, expected));
    if (expected == RESP_EITHER && resp !== 2'd0 && resp !== 2'd2)
      fail($sformatf("access to %h: response %0d", addr, resp));
  endtask

  task automatic axi_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb,
                           output int accepted, output logic [1:0] resp);
    int waited;
    int edges;
    int expected;
    int presented;
    cfg_drive_point();
    presented = cycle;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    accepted = -1;
    resp = 2'bxx;
    forever begin
      cfg_look_point();
      if (axi_awready !== axi_wready && rst_n)
        fail("axi_awready and axi_wready differ");
      if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
        accepted = cycle + 1;
        break;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("write to %h never accepted", addr));
        break;
      end
      cfg_drive_point();
    end
    if (accepted < 0) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      return;
    end
    -> write_accepted;
    if (rst_n && (write_latency < 0 || accepted - presented < write_latency))
      write_latency = accepted - presented;
    if (trace)
      $display("trace %0d: write %h = %h strobe %h accepted %0d", cycle, addr, data, strb, accepted);
    model.reg_write(accepted + EFFECT_DELAY, addr, data, strb);
    if (is_window(addr))
      model.note_busy(window_tile(addr), accepted + 36);
    cfg_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    edges = 0;
    forever begin
      edges++;
      if (edges > 1)
        cfg_drive_point();
      cfg_look_point();
      if (axi_bvalid === 1'b1) begin
        resp = axi_bresp;
        break;
      end
      if (edges > 40) begin
        fail($sformatf("write to %h never completed", addr));
        return;
      end
    end
    check_response(addr, 1'b1, accepted, edges, resp, expected);
    cfg_drive_point();
  endtask

  task automatic axi_read(logic [15:0] addr, output logic [31:0] data, output int accepted,
                          output logic [1:0] resp);
    int waited;
    int edges;
    int expected;
    cfg_drive_point();
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    waited = 0;
    accepted = -1;
    data = 'x;
    resp = 2'bxx;
    forever begin
      cfg_look_point();
      if (axi_arready === 1'b1) begin
        accepted = cycle + 1;
        break;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("read of %h never accepted", addr));
        break;
      end
      cfg_drive_point();
    end
    if (accepted < 0) begin
      axi_arvalid = 1'b0;
      return;
    end
    if (is_window(addr))
      model.note_busy(window_tile(addr), accepted + 36);
    if (trace)
      $display("trace %0d: read %h accepted %0d", cycle, addr, accepted);
    cfg_drive_point();
    axi_arvalid = 1'b0;
    edges = 0;
    forever begin
      edges++;
      if (edges > 1)
        cfg_drive_point();
      cfg_look_point();
      if (axi_rvalid === 1'b1) begin
        resp = axi_rresp;
        data = axi_rdata;
        break;
      end
      if (edges > 40) begin
        fail($sformatf("read of %h never completed", addr));
        return;
      end
    end
    check_response(addr, 1'b0, accepted, edges, resp, expected);
    if (trace)
      $display("trace %0d: read %h gave %h response %0d", cycle, addr, data, resp);
    if (resp === 2'd2 && data !== 32'd0)
      fail($sformatf("read of %h with SLVERR returned %h", addr, data));
    if (is_window(addr) && resp === 2'd0) begin
      bit          known;
      logic [31:0] value;
      value = model_half(addr, known);
      if (known && data !== value)
        fail($sformatf("window read %h: %h, expected %h", addr, data, value));
    end
    cfg_drive_point();
  endtask

  // Convenience forms
  task automatic write_reg(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int          accepted;
    logic [1:0]  resp;
    axi_write(addr, data, strb, accepted, resp);
  endtask

  // Returns the cycle R in which the write takes effect
  task automatic write_reg_r(logic [15:0] addr, logic [31:0] data, output int effect);
    logic [1:0] resp;
    int         accepted;
    axi_write(addr, data, 4'hF, accepted, resp);
    effect = accepted + EFFECT_DELAY;
  endtask

  task automatic read_expect(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    int          accepted;
    logic [1:0]  resp;
    axi_read(addr, data, accepted, resp);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic read_model(logic [15:0] addr, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    if (!model.reg_expect(addr, value))
      fail($sformatf("no model value for %h", addr));
    read_expect(addr, value, mask);
  endtask

  // Present a write so that it takes effect in cycle target, or on the next
  // clk_cfg edge after it
  task automatic write_at(int target, logic [15:0] addr, logic [31:0] data, output int effect);
    logic [1:0] resp;
    int         accepted;
    if (write_latency < 0)
      fail("write latency not measured");
    while (cycle + 1 + write_latency + EFFECT_DELAY < target)
      @(posedge clk_sample);

    // Step off the edge so that the clk_cfg edge taken next is not a race
    #(look_ns);
    axi_write(addr, data, 4'hF, accepted, resp);
    effect = accepted + EFFECT_DELAY;
    if (effect < target || effect > target + 2)
      fail($sformatf("write to %h placed in %0d, wanted %0d", addr, effect, target));
  endtask

  // Present a read so that the access port judges it in cycle target
  task automatic read_at(int target, logic [15:0] addr, output logic [31:0] data,
                         output logic [1:0] resp);
    int accepted;
    if (write_latency < 0)
      fail("write latency not measured");
    while (cycle + 1 + write_latency + 2 < target)
      @(posedge clk_sample);

    #(look_ns);
    axi_read(addr, data, accepted, resp);
    if (accepted + 2 != target)
      fail($sformatf("read of %h judged in %0d, wanted %0d", addr, accepted + 2, target));
  endtask

  function automatic logic [15:0] state_addr(int t, int index, int half);
    return ADDR_STATE + 16'(t * 16'h800) + 16'(index << 3) + 16'(half << 2);
  endfunction

  task automatic write_state(int t, int index, logic [63:0] word);
    write_reg(state_addr(t, index, 0), word[31:0]);
    write_reg(state_addr(t, index, 1), word[63:32]);
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_sample);
  endtask

  task automatic wait_until(int target);
    while (cycle < target)
      @(posedge clk_sample);
  endtask

  // Asserts rst_n away from any edge, as an asynchronous source would
  task automatic chip_reset(int length);
    int asserted;
    @(posedge clk_sample);
    #(look_ns);
    rst_n = 1'b0;
    asserted = cycle;
    link_until = cycle;
    release_cycle = -1;
    valid_from = -1;
    for (int t = 0; t < TILES; t++)
      restart_request[t] = -1;
    wait_cycles(length);
    #(drive_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
    released_once = 1;
    if (casc_running)
      expect_relink(cycle + 4, model.casc_align + 6);
    else
      link_from = NEVER;
  endtask

  function automatic int state_index(int state);
    return (state * 37 + 11) & 8'hFF;
  endfunction

  // Starts every tile, writes the states, the table and the settings, and
  // commits. Returns the commit cycle.
  task automatic bring_up(int set_base, int states, int seq_len, int switch_delay,
                          int scale0, int scale1, int scale2, int scale3, output int commit);
    int accepted;
    write_reg(ADDR_TILE_RUN, 32'hF);
    wait_cycles(24);
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < states; s++)
        write_state(t, state_index(s), state_set[set_base + 16 * t + s]);
    for (int s = 0; s < seq_len; s++)
      write_reg(ADDR_SEQ_TABLE + 16'(4 * s), state_index(s));
    write_reg(ADDR_SEQ_LEN, seq_len);
    write_reg(ADDR_SWITCH_DELAY, switch_delay);
    write_reg(ADDR_TILE_SCALE + 0, scale0);
    write_reg(ADDR_TILE_SCALE + 4, scale1);
    write_reg(ADDR_TILE_SCALE + 8, scale2);
    write_reg(ADDR_TILE_SCALE + 12, scale3);
    write_reg_r(ADDR_CTRL, 32'h1, commit);
  endtask

  task automatic start_cascade(real phase);
    casc_phase_ns = phase;
    @(posedge clk_sample);
    #(drive_ns);
    casc_running = 1;
    expect_relink(cycle + 1, model.casc_align + 6);
  endtask

  // Stops clk_casc from cycle stop (last edge in stop - 1) and restarts it
  // from cycle restart at a new phase
  task automatic casc_stop(int stop);
    mute_slots(stop, stop + 10);
    wait_until(stop - 1);
    #(drive_ns);
    casc_running = 0;
    link_until = stop + 4;
  endtask

  task automatic casc_restart(int restart, real phase, int latency);
    wait_until(restart - 1);
    #(drive_ns);
    casc_phase_ns = phase;
    casc_running = 1;
    expect_relink(restart, latency);
  endtask

  // Leaves out the clk_casc edge of cycle skip alone. The words written
  // after it sit one address lower, so they reach the beam one cycle sooner.
  task automatic casc_skip(int skip);
    wait_until(skip - 1);
    #(drive_ns);
    casc_running = 0;
    wait_until(skip);
    #(drive_ns);
    casc_running = 1;
    slip_from = skip + epoch_latency - 2;
  endtask

  task automatic plan_strobe(int n);
    strobe_plan.push_back(n);
    latency_seen.push_back(n);
  endtask

  task automatic impulse(int at);
    elem_mode = ELEM_ZERO;
    impulse_seen = 0;
    mute_slots(at - 40, at + 40);
    wait_until(at - 2);
    impulse_cycle = at;
    wait_until(at + 45);
    impulse_cycle = -1;
  endtask

  task automatic local_strobe(output int apply);
    int effect;
    write_reg_r(ADDR_CTRL, 32'h2, effect);
    apply = effect + 4 + model.switch_delay;
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int commit;
    int start;
    chip_reset(8);
    start_cascade(3.1);
    bring_up(0, 6, 5, 37, 128, 200, 77, 255, commit);

    // Impulse on tile 0 at D = 0, F = 0, other tiles flushed with zeros
    elem_mode = ELEM_ZERO;
    impulse(commit + 560);

    // Sustained traffic with switches through the table
    start = commit + 620;
    elem_mode = ELEM_RANDOM;
    for (int k = 0; k < 5; k++)
      plan_strobe(start + 100 + 600 * k);
    count_from = start;
    count_to = start + 3000;
    wait_until(start + 3000);
    figure_throughput = real'(valid_count) / 3000.0;
    read_model(ADDR_SEQ_POS);
    read_model(ADDR_SEQ_STATUS);
    read_model(ADDR_TILE_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // restart
  // --------------------------------------------------------------------------

  task automatic restart_tile(int t, int target, inout int run_mask);
    int accepted;
    run_mask |= (1 << t);
    write_at(target, ADDR_TILE_RUN, run_mask, accepted);
    restart_request[t] = accepted;
  endtask

  task automatic stop_tile(int t, int target, inout int run_mask);
    int accepted;
    run_mask &= ~(1 << t);
    write_at(target, ADDR_TILE_RUN, run_mask, accepted);
  endtask

  task automatic strobe_at(int target, output int apply);
    int accepted;
    write_at(target, ADDR_CTRL, 32'h2, accepted);
    apply = accepted + 4 + model.switch_delay;
  endtask

  task automatic run_restart();
    int commit;
    int base;
    int mask;
    int apply [8];
    int jitter;
    chip_reset(8);
    start_cascade(4.4);
    bring_up(128, 2, 2, 20, 128, 128, 128, 128, commit);
    base = commit + 400;
    mask = 4'hF;
    jitter = $urandom_range(0, 30);

    // Strobes every 600 cycles; tile 3 rejoins five cycles before the apply
    // that switches it from D = 0 to 255
    strobe_at(base, apply[0]);
    stop_tile(0, base + 40 + jitter, mask);
    stop_tile(1, base + 100, mask);
    stop_tile(2, base + 150, mask);
    restart_tile(0, base + 330 + jitter, mask);
    restart_tile(2, base + 400, mask);
    strobe_at(base + 600, apply[1]);

    // Tile 1 restarts so that its loads meet the apply in R + 7
    restart_tile(1, apply[1] - 7, mask);
    casc_stop(base + 700 + jitter);
    casc_restart(base + 740 + jitter, 4.4, 9);
    strobe_at(base + 1200, apply[2]);
    stop_tile(3, base + 1500, mask);
    casc_stop(base + 1650);
    casc_restart(base + 1665, 4.4, 9);
    strobe_at(base + 1800, apply[3]);
    restart_tile(3, base + 2400 + 23 - 300, mask);
    stop_tile(0, base + 2150 + jitter, mask);
    strobe_at(base + 2400, apply[4]);
    restart_tile(0, base + 2470, mask);
    stop_tile(1, base + 2600, mask);
    restart_tile(1, base + 2720 + jitter, mask);
    strobe_at(base + 3000, apply[5]);
    casc_stop(base + 3050);
    casc_restart(base + 3150, 4.4, 9);
    strobe_at(base + 3600, apply[6]);

    // Every tile restarts again so that an apply lands in R + 6 to R + 9
    for (int i = 0; i < TILES; i++) begin
      int slot;
      int offset;
      slot = base + 3600 + 600 * i;
      offset = 6 + (i * 3 + 1) % 4;
      stop_tile(i, slot + 100, mask);
      write_reg(ADDR_SWITCH_DELAY, 20 + offset % 2);
      strobe_at(slot + 600, apply[7]);
      restart_tile(i, apply[7] - offset, mask);
      if (restart_request[i] != apply[7] - offset)
        fail($sformatf("tile %0d restart in %0d, wanted %0d", i, restart_request[i], apply[7] - offset));
    end
    strobe_at(base + 6600, apply[7]);
    wait_until(base + 6700);
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------

  task automatic run_resets();
    int          commit;
    int          effect;
    int          accepted;
    int          apply;
    logic [31:0] data;
    logic [1:0]  resp;
    chip_reset(8);
    start_cascade(2.5);
    bring_up(0, 3, 3, 10, 128, 150, 90, 128, commit);
    plan_strobe(commit + 420);

    // Tile reset of every tile with nothing in flight. The read is judged in
    // the last refused cycle, then on the second pass in the first served one.
    wait_until(commit + 600);
    for (int pass = 0; pass < 2; pass++)
      for (int t = 0; t < TILES; t++) begin
        write_reg_r(ADDR_TILE_RESET, 32'(1 << t), effect);
        read_at(effect + TILE_RESET_GAP + LOADS_DONE - 2 + 2 * pass,
                state_addr(t, state_index(pass), pass), data, resp);
        if (resp !== (pass ? 2'd0 : 2'd2))
          fail($sformatf("tile %0d read after its reset answered %0d", t, resp));
      end
    plan_strobe(commit + 1100);

    // Cascade reset alone, then the first access after it
    wait_until(commit + 1400);
    mute_slots(commit + 1400 + 6, commit + 1450);
    wait_until(commit + 1410);
    write_reg_r(ADDR_CTRL, 32'h4, accepted);
    link_from = accepted + 8 + RELINK;
    link_until = NEVER;
    mute_slots(accepted + RELINK - 24, accepted + RELINK + 32);
    read_expect(ADDR_CASC_STATUS, 32'h2, 32'h3);
    wait_until(accepted + 340);
    read_expect(ADDR_CASC_STATUS, 32'h0000_0003, 32'h0001_FF03);
    write_reg(ADDR_CASC_STATUS, 32'h2);
    read_expect(ADDR_CASC_STATUS, 32'h0000_0001, 32'h0001_FF03);
    plan_strobe(commit + 1900);

    // rst_n alone in mid-traffic, with a read waiting through it
    wait_until(commit + 2300);
    fork
      chip_reset(6);
      begin
        wait_cycles(2);
        axi_read(ADDR_ID, data, accepted, resp);
        if (data !== ID_VALUE)
          fail($sformatf("ID after reset reads %h", data));
        if (accepted - release_cycle > 10)
          fail($sformatf("first access after reset accepted %0d cycles after release", accepted - release_cycle));
      end
    join
    read_model(ADDR_TILE_STATUS);
    read_model(ADDR_TILE_SCALE + 4);
    bring_up(0, 6, 3, 10, 128, 150, 90, 128, commit);
    wait_until(commit + 340);
    local_strobe(apply);
    wait_until(apply + 400);

    check_restart_writes();
  endtask

  // --------------------------------------------------------------------------
  // switch
  // --------------------------------------------------------------------------

  task automatic run_switch();
    int commit;
    int first;
    int last_apply;
    chip_reset(8);
    start_cascade(5.0);
    bring_up(128, 3, 3, 255, 128, 96, 160, 128, commit);
    first = commit + 320;
    for (int k = 0; k < 6; k++)
      plan_strobe(first + 512 * k);

    // A strobe inside a pending switch is ignored and sets OVERRUN
    plan_strobe(first + 512 * 6);
    plan_strobe(first + 512 * 6 + 100);
    wait_until(first + 512 * 6 + 600);
    read_model(ADDR_SEQ_STATUS);
    read_model(ADDR_SEQ_POS);
    write_reg(ADDR_SEQ_STATUS, 32'h0001_0000, 4'h4);
    read_model(ADDR_SEQ_STATUS);

    // Wraps at lengths 1, 2, 3, 5 and 16 over sixteen distinct states. The
    // table is cut to one entry at position 9, so the next position is 0.
    write_reg(ADDR_SWITCH_DELAY, 9);
    for (int t = 0; t < TILES; t++)
      for (int s = 3; s < 16; s++)
        write_state(t, state_index(s), state_set[128 + 16 * t + s]);
    for (int s = 0; s < 16; s++)
      write_reg(ADDR_SEQ_TABLE + 16'(4 * s), state_index(s));
    last_apply = cycle - 400;
    step_table(16, 8, last_apply);
    step_table(1, 2, last_apply);
    step_table(2, 2, last_apply);
    step_table(3, 3, last_apply);
    step_table(16, 16, last_apply);
    step_table(5, 5, last_apply);
    read_model(ADDR_SEQ_STATUS);
  endtask

  // Sets the table length, then switches with strobes 520 cycles apart
  task automatic step_table(int length, int switches, inout int last_apply);
    write_reg(ADDR_SEQ_LEN, length);
    for (int k = 0; k < switches; k++) begin
      wait_until(last_apply + 520);
      local_strobe(last_apply);
      wait_until(last_apply + 4);
      read_model(ADDR_SEQ_POS);
    end
  endtask

  // --------------------------------------------------------------------------
  // delays
  // --------------------------------------------------------------------------

  task automatic run_delays();
    int commit;
    int apply;
    chip_reset(8);
    start_cascade(1.3);
    bring_up(64, 7, 7, 0, 255, 1, 128, 200, commit);
    elem_mode = ELEM_ZERO;
    impulse(commit + 560);
    for (int k = 0; k < 7; k++) begin
      elem_mode = (k % 2) ? ELEM_RANDOM : ELEM_FULL;
      casc_full_scale = (k % 3 == 1);

      // Position 6 takes each tile just inside and just past both
      // saturation limits before the output register, one tile at a time
      if (k == 5)
        elem_mode = ELEM_EDGE;
      local_strobe(apply);
      if (k == 2)
        write_reg(ADDR_TILE_SCALE, 32'd0);
      if (k == 3)
        write_reg(ADDR_TILE_SCALE, 32'd255);
      if (k == 4)
        write_reg(ADDR_TILE_SCALE + 8, 32'd255);
      wait_until(apply + 300);
      if (k != 5)
        elem_mode = ELEM_FULL;
      wait_until(apply + 520);
    end
  endtask

  // --------------------------------------------------------------------------
  // cascade
  // --------------------------------------------------------------------------

  localparam real GUARD_NS = 1.0;

  // Latency that the specification states for the programmed sampler at a
  // phase of 0 to one period, and whether the phase lies clear of that
  // sampler's guard band
  function automatic int stated_latency(real phase, output bit stated);
    real offset;
    offset = model.casc_sampler ? phase - high_ns : phase;
    while (offset > period_ns / 2.0)
      offset -= period_ns;
    while (offset <= -period_ns / 2.0)
      offset += period_ns;
    stated = offset >= GUARD_NS || offset <= -GUARD_NS;
    return cascade_latency(model.casc_align, model.casc_sampler, phase < high_ns);
  endfunction

  // After a link-up the latency is found from a marker word with its strobe,
  // the only non-zero word around it
  task automatic probe_latency(int first_edge, real phase, output int latency);
    int expected;
    bit stated;
    expected = stated_latency(phase, stated);
    marker_cycle = first_edge + RELINK + 40;
    mute_words_until = marker_cycle + 14;
    epoch_latency = -1;
    probe_found = -1;
    probe_active = 1;
    wait_until(marker_cycle + model.casc_align + 10);
    probe_active = 0;
    latency = probe_found;
    if (probe_found < 0) begin
      fail($sformatf("marker not seen at phase %0.3f ns", phase));
      latency = expected;
    end else if (stated && probe_found != expected) begin
      fail($sformatf("cascade latency %0d at phase %0.3f ns, A = %0d and sampler %0d, expected %0d",
                     probe_found, phase, model.casc_align, model.casc_sampler, expected));
    end else if (probe_found < model.casc_align + 6 || probe_found > model.casc_align + 7) begin
      fail($sformatf("cascade latency %0d at phase %0.1f ns", probe_found, phase));
    end
    epoch_latency = latency;
    if (probe_found >= 0)
      model.book_switch();
    if (trace)
      $display("trace %0d: latency %0d at phase %0.1f ns, A = %0d", cycle, latency, phase, model.casc_align);
    if (model.casc_align == 3 && latency > figure_cascade_latency)
      figure_cascade_latency = latency;
  endtask

  // Distance c - r at link-up, in CASC_STATUS bits 16:8
  function automatic logic [31:0] link_distance();
    return 32'(model.casc_align - 3 + model.casc_sampler) << 8;
  endfunction

  task automatic relink_at(int restart, real phase, output int latency);
    casc_restart(restart, phase, -1);
    probe_latency(restart, phase, latency);
    read_expect(ADDR_CASC_STATUS, 32'h1 | link_distance(), 32'h0001_FF05);
  endtask

  // LOST is set and UNSAFE clear after a stop, and the measured phase shows
  // the half of the period that holds the edge
  task automatic clear_lost(real phase);
    read_expect(ADDR_CASC_STATUS, 32'h3 | ((phase < high_ns) << 3) | link_distance(), 32'h0001_FF0F);
    write_reg(ADDR_CASC_STATUS, 32'h2);
  endtask

  // The sweep takes the sampler whose decision point is farther from the
  // edge, and alternates where both are clear of their guard bands
  function automatic bit sweep_sampler(real phase, int step);
    if (phase < GUARD_NS || phase > period_ns - GUARD_NS)
      return 1;
    if (phase > high_ns - GUARD_NS && phase < high_ns + GUARD_NS)
      return 0;
    return step % 2;
  endfunction

  localparam int EDGE_RUN = 2000;
  real edge_phase [2] = '{0.1, 7.3};

  task automatic run_cascade();
    int  latency;
    int  stop;
    int  restart;
    int  accepted;
    real phase;
    bit  stated;
    chip_reset(8);
    casc_phase_ns = 3.1;
    write_reg(ADDR_SEQ_LEN, 3);
    relink_at(cycle + 4, 3.1, latency);

    // Strobes at A = 3
    plan_strobe(cycle + 30);
    plan_strobe(cycle + 200);
    wait_cycles(300);

    // One missing edge at A = 3
    casc_skip(cycle + 20);
    plan_strobe(cycle + 60);
    wait_cycles(300);
    read_expect(ADDR_CASC_STATUS, 32'h1, 32'h0001_FF07);

    // Each step stops clk_casc 513 edges after the last restart, one write
    // offset further on, and re-links at the next phase of the sweep with
    // the sampler that a calibration would choose there. The first sixteen
    // stops cover successive offsets around the lap boundary.
    stop = cycle + 12 + ((248 - (casc_edges + 12)) % 256 + 256) % 256;
    if (stop < cycle + 40)
      stop += 256;
    for (int step = 0; step < 38; step++) begin
      phase = step < 36 ? 0.2 + 0.2 * step : (step == 36 ? 7.2 : 0.2);
      restart = stop + 12;
      write_reg(ADDR_CASC_PHASE, sweep_sampler(phase, step));
      casc_stop(stop);
      latency = stated_latency(phase, stated);
      if (!stated)
        fail($sformatf("sweep phase %0.1f ns inside the guard band of sampler %0d", phase, model.casc_sampler));
      casc_restart(restart, phase, latency);
      plan_strobe(restart + 513 - 236);
      wait_until(restart + 300);
      clear_lost(phase);
      stop = restart + 513;
    end

    // Long runs with the clk_casc edge 0.1 ns after and 0.107 ns before the
    // clk_sample edge, on the falling-edge sampler. A zero-delay simulation
    // resolves the synchronizers the same way in every cycle and cannot show
    // metastability, so these runs check only the logic at that phase.
    wait_cycles(200);
    write_reg(ADDR_CASC_PHASE, 1);
    foreach (edge_phase[i]) begin
      stop = cycle + 20;
      casc_stop(stop);
      relink_at(stop + 12, edge_phase[i], latency);
      write_reg(ADDR_CASC_STATUS, 32'h2);
      for (int k = 0; k < 3; k++)
        plan_strobe(cycle + 500 + 600 * k);
      wait_cycles(EDGE_RUN);
      read_expect(ADDR_CASC_STATUS, 32'h1 | link_distance(), 32'h0001_FF07);
    end

    // A = 100: a 20-cycle stop is shorter than the lag but still a loss
    write_reg(ADDR_CASC_PHASE, 0);
    stop = cycle + 20;
    casc_stop(stop);
    write_reg(ADDR_CASC_ALIGN, 32'd100);
    relink_at(stop + 12, 3.1, latency);
    write_reg(ADDR_CASC_STATUS, 32'h2);
    wait_cycles(200);

    // One missing edge at A = 100
    casc_skip(cycle + 20);
    wait_cycles(300);
    read_expect(ADDR_CASC_STATUS, 32'h1 | (97 << 8), 32'h0001_FF07);

    // The strobe still in the buffer at the stop must never leave
    stop = cycle + 130;
    strobe_plan.push_back(stop - 40);
    casc_stop(stop);
    casc_restart(stop + 20, 3.1, -1);
    wait_cycles(8);
    read_expect(ADDR_CASC_STATUS, 32'h2, 32'h3);
    write_reg(ADDR_CASC_STATUS, 32'h2);
    probe_latency(stop + 20, 3.1, latency);
    read_model(ADDR_SEQ_STATUS);
    read_model(ADDR_SEQ_POS);

    // A = 251 with strobes
    stop = cycle + 280;
    casc_stop(stop);
    write_reg_r(ADDR_CASC_ALIGN, 32'd255, accepted);
    relink_at(stop + 12, 3.1, latency);
    plan_strobe(cycle + 20);
    wait_cycles(600);
    read_expect(ADDR_CASC_ALIGN, 32'd251);

    // Strobe in the buffer at a stop, A = 251. It was due 155 cycles after
    // the stop, and every word and strobe after the re-link is checked. The
    // stop is planned more than A cycles ahead so that its words can be muted.
    stop = cycle + 300;
    strobe_plan.push_back(stop - 100);
    casc_stop(stop);
    casc_restart(stop + 20, 3.1, model.casc_align + 6);
    wait_until(stop + 20 + RELINK + 300);
    read_expect(ADDR_CASC_STATUS, 32'h3 | (248 << 8), 32'h0001_FF07);
    write_reg(ADDR_CASC_STATUS, 32'h2);
    read_model(ADDR_SEQ_STATUS);
    read_model(ADDR_SEQ_POS);
    plan_strobe(cycle + 20);
    wait_cycles(300);
    read_model(ADDR_SEQ_STATUS);
    read_model(ADDR_SEQ_POS);
  endtask

  // --------------------------------------------------------------------------
  // phase
  // --------------------------------------------------------------------------

  localparam int PHASE_RELINKS = 32;
  localparam int JITTER_PS     = 75;

  // Re-links by a cascade reset, or on odd counts by a stop of clk_casc, at
  // the running phase. Every word from the start to the marker is muted, so
  // the cycle in which the old link drops does not matter.
  task automatic relink_checked(int count, real phase, output int latency);
    int effect;
    int first_edge;
    mute_words_until = NEVER;
    wait_cycles(model.casc_align + 12);
    if (count % 2 == 0) begin
      write_reg_r(ADDR_CTRL, 32'h4, effect);
      first_edge = effect + 8;
      link_from = first_edge + RELINK;
      link_until = NEVER;
    end else begin
      casc_stop(cycle + 4);
      first_edge = cycle + 12;
      casc_restart(first_edge, phase, -1);
    end
    probe_latency(first_edge, phase, latency);
    read_expect(ADDR_CASC_STATUS, 32'h3 | link_distance(), 32'h0001_FF07);
    read_model(ADDR_CASC_PHASE);
    write_reg(ADDR_CASC_STATUS, 32'h2);
  endtask

  // Sampler on its own decision point: the link never sees 256 even steps
  // and UNSAFE is set. The running link is first emptied of unmuted words,
  // for up to the largest alignment, and lost by a stop.
  task automatic unsafe_at(real phase);
    mute_words_until = NEVER;
    if (casc_running) begin
      casc_stop(cycle + 264);
      wait_cycles(12);
    end
    casc_phase_ns = phase;
    casc_running = 1;
    link_from = NEVER;
    wait_cycles(800);
    read_expect(ADDR_CASC_STATUS, 32'h4, 32'h0000_0005);
    write_reg(ADDR_CASC_STATUS, 32'h6);
  endtask

  // The other sampler: the link comes up, UNSAFE stays clear, and every
  // re-link gives the same latency
  task automatic safe_relinks(int sampler, real phase, int relinks);
    int latency;
    int first;
    write_reg(ADDR_CASC_PHASE, sampler);
    write_reg(ADDR_CASC_STATUS, 32'h4);
    wait_cycles(300);
    read_expect(ADDR_CASC_STATUS, 32'h1, 32'h0000_0005);
    for (int k = 0; k < relinks; k++) begin
      relink_checked(k, phase, latency);
      if (k == 0)
        first = latency;
      else if (latency != first)
        fail($sformatf("latency %0d at re-link %0d, first %0d", latency, k, first));
    end
  endtask

  task automatic run_phase();
    int latency;
    chip_reset(8);
    read_model(ADDR_CASC_PHASE);
    write_reg(ADDR_SEQ_LEN, 3);
    casc_jitter_ps = JITTER_PS;

    // Edge on the rising-edge sampler's decision point
    unsafe_at(period_ns);
    safe_relinks(1, period_ns, PHASE_RELINKS);

    // The falling-edge sampler's extra cycle at the largest alignment
    write_reg(ADDR_CASC_ALIGN, 251);
    relink_checked(0, period_ns, latency);
    relink_checked(1, period_ns, latency);
    write_reg(ADDR_CASC_ALIGN, 3);

    // Edge on the falling-edge sampler's decision point
    unsafe_at(high_ns);
    safe_relinks(0, high_ns, 8);
    read_model(ADDR_SEQ_STATUS);
    read_model(ADDR_SEQ_POS);
  endtask

  // --------------------------------------------------------------------------
  // prefetch
  // --------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Writes beside an apply
  // --------------------------------------------------------------------------

  task automatic write_exact(int target, logic [15:0] addr, logic [31:0] data);
    int effect;
    write_at(target, addr, data, effect);
    if (effect != target)
      fail($sformatf("write to %h took effect in %0d, wanted exactly %0d", addr, effect, target));
  endtask

  // The next strobe at least 520 cycles after the last apply, returning
  // after its own apply
  task automatic strobe_after(int last_apply, output int apply);
    wait_until(last_apply + 520);
    local_strobe(apply);
    wait_until(apply + 1);
  endtask

  // A SEQ_LEN write that takes effect in a - 1 is used by the step of the
  // apply in a, one in a itself from the cycle after, and in both cases the
  // shadow then holds the entry after SEQ_POS under the new length. Each
  // case is judged on the beam of the dwell after the next switch, whose
  // state comes from that shadow, and on SEQ_POS.
  task automatic check_seq_len_writes();
    int apply;
    int previous;
    for (int s = 0; s < 4; s++)
      write_reg(ADDR_SEQ_TABLE + 16'(4 * s), state_index(s));
    write_reg(ADDR_SEQ_LEN, 3);
    write_reg(ADDR_SWITCH_DELAY, 81);
    previous = cycle;

    // Length 3 to 2 and 3 to 4 in a - 1, from position 2
    for (int pass = 0; pass < 2; pass++) begin
      while (model.seq_pos != 2) begin
        strobe_after(previous, apply);
        previous = apply;
      end
      wait_until(previous + 520);
      local_strobe(apply);
      write_exact(apply - 1, ADDR_SEQ_LEN, pass ? 4 : 2);
      wait_until(apply + 40);
      read_expect(ADDR_SEQ_POS, pass ? 3 : 1);
      strobe_after(apply, previous);
      wait_until(previous + 300);
      read_expect(ADDR_SEQ_POS, 0);
      $display("SEQ_LEN 3 to %0d in a - 1, apply in %0d: %0d errors so far", pass ? 4 : 2, apply, errors);
      if (pass == 0)
        write_reg(ADDR_SEQ_LEN, 3);
    end

    // Length 4 to 2 in a itself, from position 1, which steps to 2 under
    // the old length
    write_reg(ADDR_SWITCH_DELAY, 80);
    while (model.seq_pos != 1) begin
      strobe_after(previous, apply);
      previous = apply;
    end
    wait_until(previous + 520);
    local_strobe(apply);
    write_exact(apply, ADDR_SEQ_LEN, 2);
    wait_until(apply + 40);
    read_expect(ADDR_SEQ_POS, 2);
    strobe_after(apply, previous);
    wait_until(previous + 300);
    read_expect(ADDR_SEQ_POS, 1);
    $display("SEQ_LEN 4 to 2 in a, apply in %0d: %0d errors so far", apply, errors);
  endtask

  // A tile restarting next to a switch ends with the running tiles' active
  // and shadow states, whatever write to the next table entry lands around
  // the apply. Tile 1 restarts in each case; the running tiles keep the
  // state that their shadows held at the apply, and tile 1's term returns
  // in the same dwell, so the beam shows any tile in another state.
  task automatic check_restart_writes();
    int apply;
    int previous;
    int entry;
    write_reg(ADDR_SWITCH_DELAY, 81);
    previous = cycle;
    for (int pass = 0; pass < 3; pass++) begin
      wait_until(previous + 520);
      local_strobe(apply);
      entry = (model.seq_pos + 1) % model.seq_len;
      case (pass)
        // TILE_RESET with R = Q + 4, apply at R + 11, write in R + 8
        0: begin
          write_exact(apply - 15, ADDR_TILE_RESET, 32'h2);
          write_exact(apply - 3, ADDR_SEQ_TABLE + 16'(4 * entry), state_index(3));
        end
        // TILE_RESET, apply at R + 9, write in R + 6
        1: begin
          write_exact(apply - 13, ADDR_TILE_RESET, 32'h2);
          write_exact(apply - 3, ADDR_SEQ_TABLE + 16'(4 * entry), state_index(4));
        end
        // TILE_RUN restart in R, apply at R + 9, write to the entry of the
        // stepped SEQ_POS in a + 1
        default: begin
          write_reg(ADDR_TILE_RUN, 32'hD);
          write_exact(apply - 9, ADDR_TILE_RUN, 32'hF);
          write_exact(apply + 1, ADDR_SEQ_TABLE + 16'(4 * entry), state_index(5));
        end
      endcase
      wait_until(apply + 360);
      read_model(ADDR_TILE_STATUS);
      $display("restart case %0d, apply in %0d: %0d errors so far", pass, apply, errors);
      previous = apply;
    end
    wait_until(previous + 400);
  endtask

  task automatic run_prefetch();
    int          commit;
    int          apply;
    int          accepted;
    logic [31:0] data;
    logic [1:0]  resp;
    int          next;
    chip_reset(8);
    start_cascade(2.2);
    write_reg(ADDR_TILE_RUN, 32'hF);
    wait_cycles(24);
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < 6; s++)
        write_state(t, state_index(s), state_set[16 * t + s]);
    for (int s = 0; s < 4; s++)
      write_reg(ADDR_SEQ_TABLE + 16'(4 * s), state_index(s));
    write_reg(ADDR_SEQ_LEN, 4);
    write_reg(ADDR_SWITCH_DELAY, 5);

    // Running but never committed: the beam is the cascade alone
    wait_cycles(400);
    read_expect(ADDR_TILE_STATUS, 32'h0000_000F);
    write_reg_r(ADDR_CTRL, 32'h1, commit);
    read_expect(ADDR_TILE_STATUS, 32'h0000_0F0F, 32'h0000_0FFF);
    wait_until(commit + 320);
    read_expect(ADDR_TILE_STATUS, 32'h0000_10FF);

    // Rewrite the next state after its prefetch
    local_strobe(apply);
    wait_until(apply + 40);
    next = model.next_index();
    write_reg(state_addr(1, next, 0), 32'h0BAD_F00D);
    write_reg(state_addr(2, next, 1), 32'h1F3C_5A96, 4'h3);
    wait_until(apply + 520);

    // Rewrite the next table entry
    local_strobe(apply);
    wait_until(apply + 40);
    write_reg(ADDR_SEQ_TABLE + 16'(4 * ((model.seq_pos + 1) % model.seq_len)), state_index(5));
    wait_until(apply + 520);

    // Shorten the table, then read a window with a prefetch in flight
    local_strobe(apply);
    wait_until(apply + 40);
    write_reg(ADDR_SEQ_LEN, 2);
    wait_until(apply + 520);
    local_strobe(apply);
    axi_read(state_addr(3, state_index(1), 1), data, accepted, resp);
    wait_until(apply + 80);
    read_model(ADDR_SEQ_POS);

    // A rewritten current state and table entry wait for the commit
    write_reg(state_addr(0, model.seq_table[model.seq_pos], 0), 32'h5A5A_A5A5);
    wait_cycles(100);
    write_reg_r(ADDR_CTRL, 32'h1, commit);
    wait_until(commit + 320);
    write_reg(ADDR_SEQ_TABLE + 16'(4 * model.seq_pos), state_index(4));
    wait_cycles(100);
    write_reg_r(ADDR_CTRL, 32'h1, commit);
    wait_until(commit + 360);

    check_seq_len_writes();
  endtask

  // --------------------------------------------------------------------------
  // axi
  // --------------------------------------------------------------------------

  task automatic request_write(bit use_reset, output int effect);
    if (use_reset)
      write_reg_r(ADDR_TILE_RESET, 32'h4, effect);
    else
      write_reg_r(ADDR_TILE_RUN, 32'hB, effect);
  endtask

  // A read shares no channel with the request, so the two are presented
  // offset clk_cfg cycles apart. Two writes share one channel, so the second
  // is presented once the first has been accepted, or offset cycles later.
  task automatic access_case(bit use_reset, bit use_write, int offset);
    int          apply;
    int          request_effect;
    int          access_accepted;
    logic [1:0]  resp;
    logic [31:0] data;
    logic [15:0] addr;
    logic [31:0] wdata;
    addr = use_write ? state_addr(2, 8'h33, 1) : state_addr(2, 8'h5A, 0);
    wdata = $urandom;

    // A strobe first, so that its prefetch is in flight around the access
    local_strobe(apply);
    if (!use_write) begin
      fork
        begin
          repeat (4)
            @(posedge clk_cfg);
          request_write(use_reset, request_effect);
        end
        begin
          repeat (4 + offset)
            @(posedge clk_cfg);
          axi_read(addr, data, access_accepted, resp);
        end
      join
    end else if (offset < 0) begin
      fork
        axi_write(addr, wdata, 4'hF, access_accepted, resp);
        begin
          @(write_accepted);
          repeat (offset + 5)
            @(posedge clk_cfg);
          request_write(use_reset, request_effect);
        end
      join
    end else begin
      fork
        request_write(use_reset, request_effect);
        begin
          @(write_accepted);
          repeat (offset + 1)
            @(posedge clk_cfg);
          axi_write(addr, wdata, 4'hF, access_accepted, resp);
        end
      join
    end
    wait_cycles(40);
    if (!use_reset)
      write_reg(ADDR_TILE_RUN, 32'hF);
    wait_cycles(90);
    read_expect(ADDR_TILE_STATUS, 32'h0000_000F, 32'h0000_000F);
    axi_read(state_addr(2, 8'h33, 1), data, access_accepted, resp);
  endtask

  // A read waiting behind the TILE_RUN write is accepted early in the restart
  task automatic restart_access(int t);
    int          effect;
    int          accepted;
    logic [31:0] data;
    logic [1:0]  resp;
    write_reg(ADDR_TILE_RUN, 32'hF & ~(1 << t));
    wait_cycles(40);
    fork
      write_reg_r(ADDR_TILE_RUN, 32'hF, effect);
      begin
        @(posedge clk_cfg);
        axi_read(state_addr(t, 8'h5A, 0), data, accepted, resp);
      end
    join
    if (accepted > effect + 8)
      fail($sformatf("read behind the restart accepted in R + %0d", accepted - effect));
  endtask

  function automatic logic [31:0] walk_word(int t, int index, int half);
    return {8'(index), ~8'(index), 8'(16 * t + half), 8'(index) ^ 8'h5A};
  endfunction

  task automatic index_walk(int t);
    int          indices [18];
    logic [31:0] data;
    int          accepted;
    logic [1:0]  resp;
    indices[0] = 8'h00;
    indices[1] = 8'hFF;
    for (int b = 0; b < 8; b++) begin
      indices[2 + b] = 1 << b;
      indices[10 + b] = 8'hFF ^ (1 << b);
    end
    foreach (indices[i])
      for (int half = 0; half < 2; half++)
        write_reg(state_addr(t, indices[i], half), walk_word(t, indices[i], half));
    foreach (indices[i])
      for (int half = 0; half < 2; half++) begin
        axi_read(state_addr(t, indices[i], half), data, accepted, resp);
        if (resp !== 2'd0 || data !== walk_word(t, indices[i], half))
          fail($sformatf("tile %0d index %h half %0d reads %h, response %0d",
                         t, indices[i], half, data, resp));
      end
  endtask

  task automatic restart_probe(int t);
    int          effect;
    int          accepted;
    logic [31:0] data;
    logic [1:0]  resp;
    write_reg(ADDR_TILE_RUN, 32'hF & ~(1 << t));
    wait_cycles(40);
    axi_read(state_addr(t, 8'h5A, 1), data, accepted, resp);
    write_reg_r(ADDR_TILE_RUN, 32'hF, effect);
    read_at(effect + LOADS_DONE, state_addr(t, 8'h5A, 0), data, resp);
    if (resp !== 2'd0)
      fail($sformatf("tile %0d read after its restart answered %0d", t, resp));
    wait_cycles(40);
  endtask

  // A tile reset that lands just after an apply meets the tile's prefetch,
  // whose command is on the bus in a + 1. The clock stops only once that
  // load has completed, so the first quiet cycle is a + 5 and the restart
  // comes TILE_RESET_GAP cycles later. The read is judged in the last
  // refused cycle, then on the second pass in the first served one, each
  // moved onto the parity of the request's clk_cfg edge.
  task automatic reset_in_prefetch(int t, int pass);
    int          apply;
    int          effect;
    int          restart;
    int          target;
    logic [31:0] data;
    logic [1:0]  resp;
    local_strobe(apply);
    write_at(apply + 1, ADDR_TILE_RESET, 32'(1 << t), effect);
    restart = (effect > apply + 5 ? effect : apply + 5) + TILE_RESET_GAP;
    target = restart + LOADS_DONE - (pass ? 0 : 1);
    if ((target - effect) % 2 != 0)
      target += pass ? 1 : -1;
    read_at(target, state_addr(t, 8'h5A, 0), data, resp);
    if (resp !== (pass ? 2'd0 : 2'd2))
      fail($sformatf("tile %0d reset in %0d after the apply in %0d: read judged in %0d answered %0d",
                     t, effect, apply, target, resp));
    wait_cycles(60);
  endtask

  task automatic run_axi();
    int          accepted;
    logic [31:0] data;
    logic [1:0]  resp;

    // Reset values, with the first read waiting through the reset
    fork
      chip_reset(10);
      begin
        wait_cycles(3);
        axi_read(ADDR_ID, data, accepted, resp);
        if (data !== ID_VALUE)
          fail($sformatf("ID reads %h", data));
        if (accepted - release_cycle > 10)
          fail($sformatf("first access accepted %0d cycles after release", accepted - release_cycle));
      end
    join
    read_expect(ADDR_CTRL, 0);
    read_expect(ADDR_TILE_RUN, 0);
    read_expect(ADDR_TILE_RESET, 0);
    read_expect(ADDR_TILE_STATUS, 0);
    read_expect(ADDR_CASC_ALIGN, 3);
    read_expect(ADDR_CASC_STATUS, 0);
    read_expect(ADDR_SWITCH_DELAY, 0);
    read_expect(ADDR_SEQ_LEN, 1);
    read_expect(ADDR_SEQ_POS, 0);
    read_expect(ADDR_SEQ_STATUS, 0);
    for (int t = 0; t < TILES; t++)
      read_expect(ADDR_TILE_SCALE + 16'(4 * t), 128);
    for (int i = 0; i < 16; i++)
      read_expect(ADDR_SEQ_TABLE + 16'(4 * i), 0);

    // Byte strobes and held values
    write_reg(ADDR_TILE_SCALE + 4, 32'hFFFF_FF55, 4'h0);
    read_expect(ADDR_TILE_SCALE + 4, 128);
    write_reg(ADDR_TILE_SCALE + 4, 32'hFFFF_FF55, 4'h1);
    read_expect(ADDR_TILE_SCALE + 4, 32'h55);
    write_reg(ADDR_TILE_SCALE + 4, 32'h0000_00AA, 4'hE);
    read_expect(ADDR_TILE_SCALE + 4, 32'h55);
    write_reg(ADDR_SWITCH_DELAY, 32'h1234, 4'h3);
    read_expect(ADDR_SWITCH_DELAY, 32'h34);
    write_reg(ADDR_CASC_ALIGN, 0);
    read_expect(ADDR_CASC_ALIGN, 3);
    write_reg(ADDR_CASC_ALIGN, 255);
    read_expect(ADDR_CASC_ALIGN, 251);
    write_reg(ADDR_CASC_ALIGN, 77);
    read_expect(ADDR_CASC_ALIGN, 77);
    write_reg(ADDR_CASC_ALIGN, 5, 4'h0);
    read_expect(ADDR_CASC_ALIGN, 77);
    write_reg(ADDR_CASC_ALIGN, 3);
    write_reg(ADDR_SEQ_LEN, 0);
    read_expect(ADDR_SEQ_LEN, 1);
    write_reg(ADDR_SEQ_LEN, 31);
    read_expect(ADDR_SEQ_LEN, 16);
    write_reg(ADDR_SEQ_LEN, 1);
    for (int i = 0; i < 16; i++)
      write_reg(ADDR_SEQ_TABLE + 16'(4 * i), 32'hFFFF_FF00 | (i * 13 + 1));
    for (int i = 0; i < 16; i++)
      read_expect(ADDR_SEQ_TABLE + 16'(4 * i), i * 13 + 1);
    write_reg(ADDR_SEQ_TABLE, 32'h5A);
    write_reg(ADDR_CASC_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_CASC_STATUS, 0);
    write_reg(ADDR_SEQ_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_SEQ_STATUS, 0);

    // Read-only, write-only and unmapped addresses
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_TILE_STATUS, 32'hF);
    write_reg(ADDR_SEQ_POS, 32'h3);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_SEQ_POS, 0);
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hDEAD_BEEF);
      axi_read(unmapped[i], data, accepted, resp);
    end

    // Stopped tiles answer SLVERR
    for (int t = 0; t < TILES; t++) begin
      write_reg(state_addr(t, 8'h5A, 0), 32'h1);
      axi_read(state_addr(t, 8'h5A, 1), data, accepted, resp);
    end

    // A restarting tile answers SLVERR until its loads are done
    write_reg(ADDR_TILE_RUN, 32'hF);
    axi_read(state_addr(3, 8'h5A, 0), data, accepted, resp);
    wait_cycles(40);

    // Window writes and reads with byte strobes
    for (int t = 0; t < TILES; t++) begin
      write_reg(state_addr(t, 8'h5A, 0), 32'h1122_3344 + t);
      write_reg(state_addr(t, 8'h5A, 1), 32'h5566_7788);
      write_reg(state_addr(t, 8'h5A, 1), 32'hAABB_CCDD, 4'h5);
      write_reg(state_addr(t, 8'h33, 0), 32'h0);
      write_reg(state_addr(t, 8'h33, 1), 32'h0);
      axi_read(state_addr(t, 8'h5A, 0), data, accepted, resp);
      axi_read(state_addr(t, 8'h5A, 1), data, accepted, resp);
      if (data !== 32'h55BB_77DD)
        fail($sformatf("tile %0d byte strobes gave %h", t, data));
    end

    // Every index bit set and clear in every window
    for (int t = 0; t < TILES; t++)
      index_walk(t);

    // Stop and restart of every tile, read in the first served cycle
    for (int t = 0; t < TILES; t++)
      restart_probe(t);

    // Stop and reset against a read and a write in flight
    write_reg(ADDR_SWITCH_DELAY, 6);
    for (int t = 0; t < TILES; t++)
      restart_access(t);
    for (int kind = 0; kind < 4; kind++)
      for (int offset = -4; offset <= 4; offset++)
        access_case(kind[1], kind[0], offset);

    // Tile reset with a prefetch in flight
    write_reg(ADDR_SWITCH_DELAY, 20);
    for (int pass = 0; pass < 2; pass++)
      for (int t = 0; t < TILES; t++)
        reset_in_prefetch(t, pass);
    read_model(ADDR_SEQ_POS);
    read_model(ADDR_TILE_STATUS, 32'h10FF);
  endtask

  // --------------------------------------------------------------------------
  // stops
  // --------------------------------------------------------------------------

`include "restart_random.svh"

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    wait (max_cycles > 0 && cycle >= max_cycles);
    fail($sformatf("watchdog at %0d cycles", max_cycles));
    finish_run();
  end

  initial begin
    int run_cycles;
    model = new();
    for (int i = 0; i < RING; i++)
      rec_cycle[i] = -1;
    for (int t = 0; t < TILES; t++)
      restart_request[t] = -1;
    $readmemh("tests/cases/elements.hex", elem_mem);
    $readmemh("tests/cases/cascade.hex", casc_mem);
    $readmemh("tests/cases/states.hex", state_set);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    casc_phase_ns = 3.1;
    casc_running = 0;
    link_until = NEVER;

    case (test_name)
      "workload": run_cycles = 6000;
      "restart":  run_cycles = 9500;
      "resets":   run_cycles = 9000;
      "switch":   run_cycles = 30000;
      "axi":      run_cycles = 18000;
      "delays":   run_cycles = 7000;
      "cascade":  run_cycles = 36000;
      "phase":    run_cycles = 24000;
      "prefetch": run_cycles = 13000;
      "stops":    run_cycles = 40000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    max_cycles = run_cycles;

    case (test_name)
      "workload": run_workload();
      "restart":  run_restart();
      "resets":   run_resets();
      "switch":   run_switch();
      "axi":      run_axi();
      "delays":   run_delays();
      "cascade":  run_cascade();
      "phase":    run_phase();
      "prefetch": run_prefetch();
      "stops":    run_stops();
      default: ;
    endcase
    wait_cycles(4);
    if (figure_element_spread)
      fail("element latency differed between impulses");
    finish_run();
  end

endmodule
