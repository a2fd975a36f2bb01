// ============================================================================
// rca_tb.sv : self-checking top-level testbench of rca
// ============================================================================

`timescale 1ns/1ps

module rca_tb;

  import rca_model_pkg::*;
  import rca_tb_pkg::*;

  // The design reveals no lane count at its ports, so the bench takes it as a
  // parameter. The latency bound and the pass timing below depend on it.
  parameter int LANES = 4;

  localparam int  PASSES        = (SUBSETS + LANES - 1) / LANES;
  localparam int  LATENCY_BOUND = PASSES * 1024 + 96;
  localparam real HCLK_PERIOD   = 2.5;
  localparam real HCLK_PHASE    = 0.3137;

  // First read of the passes, taken as 4 to 100 cycles after the fft_tlast
  // beat, with at most 8 idle cycles between passes. Stall counts are only
  // predicted where every timing in these ranges gives the same bank.
  localparam int  READ_START_MIN = 4;
  localparam int  READ_START_MAX = 100;
  localparam int  PASS_GAP_MAX   = 8;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string        test_name;
  int unsigned  seed;
  real          clk_period;
  real          cfg_window;
  int           errors;
  rca_random    rng;
  rca_model     model;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          clk;
  logic          hclk;
  logic          rst_n;
  logic          hresetn;

  logic          fft_tvalid;
  logic          fft_tready;
  logic [95:0]   fft_tdata;
  logic          fft_tlast;
  logic          pkt_start;
  logic [3:0]    pkt_chains;
  logic          pkt_abort;

  logic          store_wr_valid;
  logic [9:0]    store_wr_addr;
  logic [127:0]  store_wr_data;
  logic          store_ready;

  logic          dec_valid;
  logic [3:0]    dec_chains;
  logic [3:0]    dec_mcs;
  logic          dec_streams;
  logic          dec_wake;

  logic          hsel;
  logic [9:0]    haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [31:0]   hwdata;
  logic          hready;
  logic          hreadyout;
  logic          hresp;
  logic [31:0]   hrdata;

  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  // The design's flip-flops sit behind clock gates, so inputs that changed at
  // the clock edge itself would race them in a zero-delay simulation. Every
  // input therefore reaches the design a short delay after the edge.
  localparam real INPUT_DELAY = 0.1;

  wire          delayed_fft_tvalid;
  wire [95:0]   delayed_fft_tdata;
  wire          delayed_fft_tlast;
  wire          delayed_pkt_start;
  wire [3:0]    delayed_pkt_chains;
  wire          delayed_pkt_abort;
  wire          delayed_store_wr_valid;
  wire [9:0]    delayed_store_wr_addr;
  wire [127:0]  delayed_store_wr_data;
  wire          delayed_hsel;
  wire [9:0]    delayed_haddr;
  wire [1:0]    delayed_htrans;
  wire          delayed_hwrite;
  wire [2:0]    delayed_hsize;
  wire [31:0]   delayed_hwdata;
  wire          delayed_hready;
  wire          delayed_scan_en;
  wire [15:0]   delayed_scan_in;

  assign #(INPUT_DELAY) delayed_fft_tvalid       = fft_tvalid;
  assign #(INPUT_DELAY) delayed_fft_tdata        = fft_tdata;
  assign #(INPUT_DELAY) delayed_fft_tlast        = fft_tlast;
  assign #(INPUT_DELAY) delayed_pkt_start        = pkt_start;
  assign #(INPUT_DELAY) delayed_pkt_chains       = pkt_chains;
  assign #(INPUT_DELAY) delayed_pkt_abort        = pkt_abort;
  assign #(INPUT_DELAY) delayed_store_wr_valid   = store_wr_valid;
  assign #(INPUT_DELAY) delayed_store_wr_addr    = store_wr_addr;
  assign #(INPUT_DELAY) delayed_store_wr_data    = store_wr_data;
  assign #(INPUT_DELAY) delayed_hsel             = hsel;
  assign #(INPUT_DELAY) delayed_haddr            = haddr;
  assign #(INPUT_DELAY) delayed_htrans           = htrans;
  assign #(INPUT_DELAY) delayed_hwrite           = hwrite;
  assign #(INPUT_DELAY) delayed_hsize            = hsize;
  assign #(INPUT_DELAY) delayed_hwdata           = hwdata;
  assign #(INPUT_DELAY) delayed_hready           = hready;
  assign #(INPUT_DELAY) delayed_scan_en          = scan_en;
  assign #(INPUT_DELAY) delayed_scan_in          = scan_in;

  rca dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .fft_tvalid     (delayed_fft_tvalid),
    .fft_tready     (fft_tready),
    .fft_tdata      (delayed_fft_tdata),
    .fft_tlast      (delayed_fft_tlast),
    .pkt_start      (delayed_pkt_start),
    .pkt_chains     (delayed_pkt_chains),
    .pkt_abort      (delayed_pkt_abort),
    .store_wr_valid (delayed_store_wr_valid),
    .store_wr_addr  (delayed_store_wr_addr),
    .store_wr_data  (delayed_store_wr_data),
    .store_ready    (store_ready),
    .dec_valid      (dec_valid),
    .dec_chains     (dec_chains),
    .dec_mcs        (dec_mcs),
    .dec_streams    (dec_streams),
    .dec_wake       (dec_wake),
    .hsel           (delayed_hsel),
    .haddr          (delayed_haddr),
    .htrans         (delayed_htrans),
    .hwrite         (delayed_hwrite),
    .hsize          (delayed_hsize),
    .hwdata         (delayed_hwdata),
    .hready         (delayed_hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .scan_en        (delayed_scan_en),
    .scan_in        (delayed_scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void expect_equal(string what, longint actual, longint expected);
    if (actual != expected) fail($sformatf("%s: expected %0d (0x%0h), got %0d (0x%0h)", what, expected, expected, actual, actual));
  endfunction

  function automatic void expect_between(string what, longint actual, longint low, longint high);
    if (actual < low || actual > high) fail($sformatf("%s: expected %0d to %0d, got %0d", what, low, high, actual));
  endfunction

  // Stimulus inside a free window
  function automatic void bench_fault(string message);
    fail({"bench stimulus: ", message});
  endfunction

  function automatic void scenario(bit condition, string message);
    if (!condition) fail({"scenario not reached: ", message});
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk  = 0;
    hclk = 0;
  end

  realtime clk_edge;

  // Drivers change inputs only at a rising clk edge, so that the design and
  // the monitor see the same values.
  task automatic clk_align();
    if ($realtime != clk_edge) @(posedge clk);
  endtask

  task automatic run_clocks();
    real high;
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(high) clk = 1;
        clk_edge = $realtime;
        #(clk_period - high) clk = 0;
      end
      begin
        #(HCLK_PHASE);
        forever begin
          #(HCLK_PERIOD / 2.0) hclk = 1;
          #(HCLK_PERIOD / 2.0) hclk = 0;
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Bench state shared by the drivers and the monitor
  // ==========================================================================

  longint        cycle;
  longint        tlast_cycle;
  longint        dec_cycle;
  longint        last_pass_write_cycle;
  longint        refresh_start_cycle;
  realtime       core_release_time;
  longint        core_rise_cycle;
  bit            core_in_reset;
  bit            core_reset_seen;
  bit            tready_seen;
  bit            store_ready_seen;
  bit            prev_tready;
  int            tready_low_run;
  int            guard;

  rca_stimulus   stim;
  bit            writer_busy;
  bit            latency_figure;
  int            latency_worst;
  decision_t     last_decision;
  decision_t     held;
  int            packet_decisions;
  int            beat_pause;
  int            tlast_pause;
  int            tlast_count;

  // Stall prediction
  int            stalls_expected;
  bit            stalls_known;

  // Store write in the decide window, whose pass-write count is free
  bit            decide_write;
  int            pass_writes_free;

  // Store writes from the fft_tlast beat to 31 cycles after it, whose count
  // as pass writes is free, and a second model for a refresh start among
  // them, which may act before the packet's factors are formed
  int            window_writes;
  int            window_free;
  longint        window_cycles [$];
  rca_model      model_early;
  string         window_outcome;
  int            early_matches;
  int            late_matches;

  // Register file and pending transfer
  rca_config_t   reg_cfg;
  rca_config_t   pend_cfg;
  bit            pend_valid;
  realtime       pend_until;

  typedef struct {
    decision_t   dec;
    int          decisions;
    int          forced;
    int          pass_writes;
    int          pass_writes_free;
    int          stalls;
    bit          stalls_known;
    longint      latency;
    int          abandoned;
    int          stray;
    int          framing;
    realtime     time_valid;
    bit          either;
    decision_t   early;
    bit          window_open;
    bit          window_counted;
  } expect_t;

  expect_t       check_queue [$];
  bit            checks_active;

  initial begin
    rst_n          = 0;
    hresetn        = 0;
    fft_tvalid     = 0;
    fft_tdata      = '0;
    fft_tlast      = 0;
    pkt_start      = 0;
    pkt_chains     = 0;
    pkt_abort      = 0;
    store_wr_valid = 0;
    store_wr_addr  = 0;
    store_wr_data  = '0;
    scan_en        = 0;
    scan_in        = '0;
  end

  // ==========================================================================
  // Port monitor and model sequencing
  // ==========================================================================

  function automatic void note_store_write(int addr, logic [127:0] data);
    bit      passes;
    bit      starts;
    longint  offset;
    passes = model.state == STATE_PASSES;
    starts = !model.written || addr < model.last_addr;
    offset = cycle - tlast_cycle;
    if (decide_write) begin
      decide_write = 0;
      if (!passes || fft_tready || starts) bench_fault("store write outside the decide window or starting a refresh");
      pass_writes_free++;
      model.store_write(addr, data, 0);
      if (model_early != null) model_early.store_write(addr, data, 0);
      return;
    end
    if (window_writes > 0) begin
      window_writes--;
      window_cycles.push_back(cycle);
      if ((passes && offset < 32) || (model.state == STATE_SYMBOLS && delayed_fft_tvalid && fft_tready && delayed_fft_tlast)) begin
        window_write(addr, data, passes, starts, offset);
        return;
      end
    end
    if (passes && offset < 32) bench_fault($sformatf("store write %0d cycles after the fft_tlast beat", offset));
    if (starts) refresh_start_cycle = cycle;
    if (passes) begin
      last_pass_write_cycle = cycle;
      predict_stall(addr, offset);
    end
    model.store_write(addr, data, passes);
    if (model_early != null) model_early.store_write(addr, data, passes);
  endfunction

  // The early model is the packet's commit done again after the refresh
  // start, which equals a refresh start applied before the commit.
  function automatic void window_write(int addr, logic [127:0] data, bit passes, bit starts, longint offset);
    if (starts) begin
      if (!passes) bench_fault("refresh start in the cycle of the fft_tlast beat");
      refresh_start_cycle = cycle;
      model_early = new model;
      model_early.refresh_start();
      model_early.commit();
    end
    if (passes) predict_stall(addr, offset);
    window_free++;
    pass_writes_free++;
    model.store_write(addr, data, 0);
    if (model_early != null) model_early.store_write(addr, data, 0);
  endfunction

  // Stall of the front end
  function automatic void predict_stall(int addr, longint offset);
    longint  early;
    longint  late;
    int      pass;
    longint  first_index;
    longint  last_index;
    early = offset - READ_START_MAX - stalls_expected;
    late  = offset - READ_START_MIN - stalls_expected;
    pass  = int'(late / 1024);
    first_index = early - pass * (1024 + PASS_GAP_MAX);
    last_index  = late - pass * 1024;
    if (pass >= PASSES || first_index < 0 || first_index / 256 != last_index / 256) begin
      stalls_known = 0;
      return;
    end
    if (addr / 256 == first_index / 256) stalls_expected++;
  endfunction

  function automatic bit port_shows(decision_t dec);
    return dec_chains === dec.chains && dec_wake === dec.wake &&
           (dec.mixed || (dec_mcs === dec.mcs && dec_streams === dec.streams));
  endfunction

  function automatic void note_decision();
    string      rates;
    decision_t  dec;
    decision_t  early;
    bit         either;
    bit         window_open;
    expect_t    e;
    longint     latency;
    if (model.state != STATE_PASSES) begin
      fail($sformatf("dec_valid without a packet in its passes (model state %s, beat %0d, framing %0d, stray %0d)",
                     model.state.name(), model.beat_index, model.framing, model.stray));
      return;
    end
    if (last_pass_write_cycle > cycle - 64 && last_pass_write_cycle > tlast_cycle)
      bench_fault("store write within 64 cycles before dec_valid");
    if (refresh_start_cycle >= cycle - 1)
      bench_fault("refresh start in the cycle of dec_valid or the one before");
    latency = cycle - tlast_cycle;

    // Writes just after the fft_tlast beat force the wake only if the design
    // counted one of them, which its CNT_B must then show
    window_open = window_free > 0 && !model.pass_write;
    if (window_open && dec_wake === 1'b1) begin
      model.pass_write = 1;
      if (model_early != null) model_early.pass_write = 1;
    end
    dec    = model.decide();
    early  = dec;
    either = model_early != null;
    if (either) early = model_early.decide();
    model_early = null;
    if (!port_shows(dec) && !(either && port_shows(early))) begin
      rates = "";
      foreach (dec.rate[k]) rates = {rates, $sformatf(" %0d", dec.rate[k])};
      fail($sformatf("decision %0d: chains %b mcs %0d streams %0d wake %0d, expected chains %b mcs %0d streams %0d wake %0d (subset rates%s, margin %0d)",
                     model.decisions, dec_chains, dec_mcs, dec_streams, dec_wake,
                     dec.chains, dec.mcs, dec.streams, dec.wake, rates, model.pkt_cfg.margin));
      if (either)
        fail($sformatf("decision %0d: the new baselines give chains %b mcs %0d streams %0d wake %0d",
                       model.decisions, early.chains, early.mcs, early.streams, early.wake));
    end
    if (fft_tready) fail("fft_tready high in the cycle of dec_valid");
    held          = dec;
    held.chains   = dec_chains;
    held.mcs      = dec_mcs;
    held.streams  = dec_streams;
    held.wake     = dec_wake;
    last_decision = dec;
    dec_cycle     = cycle;
    e.dec              = dec;
    e.decisions        = model.decisions;
    e.forced           = model.forced;
    e.pass_writes      = model.pass_writes;
    e.pass_writes_free = pass_writes_free;
    e.stalls           = stalls_expected;
    e.stalls_known     = stalls_known;
    e.latency          = latency;
    e.abandoned        = model.abandoned;
    e.stray            = model.stray;
    e.framing          = model.framing;
    e.time_valid       = $realtime;
    e.either           = either;
    e.early            = early;
    e.window_open      = window_open;
    e.window_counted   = dec_wake === 1'b1;
    pass_writes_free   = 0;
    window_free        = 0;
    check_queue.push_back(e);
    packet_decisions++;
    $display("%0.3f ns: decision %0d chains %b mcs %0d streams %0d wake %0d cause %05b latency %0d",
             $realtime, model.decisions, dec_chains, dec_mcs, dec_streams, dec_wake, dec.wake_cause, latency);
  endfunction

  // Configuration arrival
  function automatic void note_config_arrival();
    if (pend_valid && $realtime >= pend_until) begin
      model.core_cfg = pend_cfg;
      pend_valid     = 0;
    end
  endfunction

  function automatic void note_pkt_start(logic [3:0] chains);
    if (pend_valid && pend_cfg != model.core_cfg) bench_fault("pkt_start inside a configuration transfer window");
    model.pkt_start(chains);
    model_early     = null;
    window_free     = 0;
    stalls_expected = 0;
    stalls_known    = 1;
  endfunction

  // The monitor is a process resumed by the clock edge, like the drivers, so
  // that it samples every input before the drivers' updates of that edge.
  initial forever begin
    bit abort_taken;
    @(posedge clk);
    cycle++;
    abort_taken = 0;

    // Reset and readiness
    if (!rst_n) begin
      core_in_reset    = 1;
      tready_seen      = 0;
      store_ready_seen = 0;
      guard            = 5;
    end else if (core_in_reset) begin
      core_in_reset   = 0;
      core_reset_seen = 1;
      core_rise_cycle = cycle;
      model.core_reset();
      model.core_cfg  = reg_cfg;
      pend_valid      = 0;
      held            = '{default: 0};
      held.chains     = 0;
      held.mcs        = 0;
      held.streams    = 0;
      held.wake       = 0;
    end
    if (guard > 0 && rst_n) guard--;

    if (rst_n && cycle <= core_rise_cycle + 3) begin
      if (fft_tready) fail("fft_tready high within 3 cycles of the core reset release");
      if (store_ready) fail("store_ready high within 3 cycles of the core reset release");
    end

    if (rst_n && guard == 0) begin
      if (store_ready) store_ready_seen = 1;
      else if (store_ready_seen) fail("store_ready low while the core is ready");
      if (fft_tready && !tready_seen) tready_seen = 1;
      else if (tready_seen && fft_tready && !prev_tready && dec_cycle != cycle - 1)
        fail("fft_tready low outside the decide window");
      if (tready_seen && !fft_tready) begin
        tready_low_run++;
        if (tready_low_run > 65) fail("fft_tready low for more than 65 cycles");
      end else begin
        tready_low_run = 0;
      end
    end
    prev_tready = fft_tready;

    // Store writes
    if (delayed_store_wr_valid && store_ready) note_store_write(int'(delayed_store_wr_addr), delayed_store_wr_data);

    // Decisions and held outputs. Nothing is judged before the first core
    // reset has acted, since a netlist starts from a random state.
    if (core_reset_seen && dec_valid === 1'b1) begin
      note_decision();
    end else if (rst_n && guard == 0) begin
      if (dec_valid !== 1'b0) fail("dec_valid unknown");
      if (dec_chains !== held.chains || dec_mcs !== held.mcs || dec_streams !== held.streams || dec_wake !== held.wake)
        fail($sformatf("decision outputs changed without dec_valid: chains %b mcs %0d streams %0d wake %0d",
                       dec_chains, dec_mcs, dec_streams, dec_wake));
    end

    // Strobes, then beats
    note_config_arrival();
    if (fft_tready) begin
      if (delayed_pkt_start) begin
        note_pkt_start(delayed_pkt_chains);
      end else if (delayed_pkt_abort) begin
        model.pkt_abort();
        abort_taken = 1;
      end
    end
    if (delayed_fft_tvalid && fft_tready && !abort_taken) begin
      if (model.beat(delayed_fft_tdata, delayed_fft_tlast)) begin
        tlast_cycle = cycle;
        tlast_pause = beat_pause;
        tlast_count++;
      end
      beat_pause = 0;
    end else begin
      beat_pause++;
    end
  end

  // Decision port across a core reset. While rst_n is low the outputs keep
  // the last decision or read zero, and from its release they read zero
  // until the monitor's holding check takes over. The internal reset is
  // synchronous and two edges late, so only a reset of 3 or more edges is
  // judged after its release.
  localparam int RESET_ZERO_CYCLES = 6;

  int  reset_low_edges;
  int  release_edges;

  initial forever begin
    logic [9:0] port;
    logic [9:0] last;
    @(posedge clk);
    port = {dec_chains, dec_mcs, dec_streams, dec_wake};
    last = {held.chains, held.mcs, held.streams, held.wake};
    if (!rst_n) begin
      reset_low_edges++;
      release_edges = 0;
      if (core_reset_seen && dec_valid !== 1'b1 && port !== last && port !== '0)
        fail($sformatf("decision outputs neither held nor zero during a core reset: chains %b mcs %0d streams %0d wake %0d",
                       dec_chains, dec_mcs, dec_streams, dec_wake));
    end else begin
      if (reset_low_edges >= 3 && release_edges < RESET_ZERO_CYCLES) begin
        if (port !== '0 || dec_valid !== 1'b0)
          fail($sformatf("decision port not zero %0d cycles after a core reset: valid %b chains %b mcs %0d streams %0d wake %0d",
                         release_edges, dec_valid, dec_chains, dec_mcs, dec_streams, dec_wake));
        release_edges++;
      end else begin
        reset_low_edges = 0;
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [9:0]  addr;
    logic [31:0] wdata;
    int          hold;
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    bit          waited;
  } ahb_xfer_t;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // Transfer list
  ahb_xfer_t    ahb_list [$];
  bit           ahb_busy;
  bit           data_phase_ours;
  int           other_hold;
  bit           mirror_writes;
  bit           fabric_up;

  // hready of the data-phase slave
  assign hready = data_phase_ours ? hreadyout : (other_hold == 0);

  initial begin
    hsel            = 0;
    haddr           = 0;
    htrans          = HTRANS_IDLE;
    hwrite          = 0;
    hsize           = 3'd2;
    hwdata          = 0;
    data_phase_ours = 0;
    other_hold      = 0;
    mirror_writes   = 1;
  end

  // Response in every hclk cycle: OKAY with hreadyout high, except for the
  // two ERROR cycles after an illegal address phase
  initial begin
    int error_stage;
    error_stage = 0;
    forever begin
      @(posedge hclk);
      if (fabric_up && hresetn) begin
        case (error_stage)
          1:       if (hreadyout !== 1'b0 || hresp !== 1'b1) fail("AHB first ERROR cycle missing");
          2:       if (hreadyout !== 1'b1 || hresp !== 1'b1) fail("AHB second ERROR cycle missing");
          default: if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB response other than OKAY without an illegal transfer");
        endcase
      end
      error_stage = (error_stage == 1) ? 2 : 0;
      if (fabric_up && delayed_hsel && delayed_htrans[1] && delayed_hready &&
          (delayed_hsize != 3'd2 || delayed_haddr[1:0] != 2'b00))
        error_stage = 1;
    end
  end

  task automatic ahb_lock();
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 0;
  endtask

  function automatic ahb_xfer_t xfer(bit write, logic [9:0] addr, logic [31:0] wdata = 0,
                                     logic [2:0] size = 3'd2, logic [1:0] trans = HTRANS_NONSEQ,
                                     bit sel = 1, int hold = 0);
    ahb_xfer_t x;
    x.sel    = sel;
    x.trans  = trans;
    x.write  = write;
    x.size   = size;
    x.addr   = addr;
    x.wdata  = wdata;
    x.hold   = hold;
    x.rdata  = 'x;
    x.error  = 0;
    x.cycles = 0;
    x.waited = 0;
    return x;
  endfunction

  function automatic bit xfer_active(ahb_xfer_t x);
    return x.sel && x.trans[1];
  endfunction

  function automatic bit xfer_legal(ahb_xfer_t x);
    return x.size == 3'd2 && x.addr[1:0] == 2'b00;
  endfunction

  function automatic void drive_address(int index);
    if (index < ahb_list.size()) begin
      hsel   <= ahb_list[index].sel;
      htrans <= ahb_list[index].trans;
      hwrite <= ahb_list[index].write;
      hsize  <= ahb_list[index].size;
      haddr  <= ahb_list[index].addr;
    end else begin
      hsel   <= 0;
      htrans <= HTRANS_IDLE;
      hwrite <= 0;
      hsize  <= 3'd2;
      haddr  <= 0;
    end
  endfunction

  // Request to the AHB process
  bit ahb_go;
  bit ahb_align;

  task automatic ahb_execute(bit align = 1);
    ahb_align = align;
    ahb_go    = 1;
    wait (!ahb_go);
  endtask

  initial begin
    ahb_go = 0;
    forever begin
      wait (ahb_go);
      ahb_process(ahb_align);
      ahb_go = 0;
    end
  end

  // Back-to-back transfers and response checks
  task automatic ahb_process(bit align);
    int  next;
    int  data;
    bit  ready;
    int  count;
    count = ahb_list.size();
    next  = 0;
    data  = -1;
    if (align) @(posedge hclk);
    drive_address(next);
    next++;
    while (data >= 0 || next <= count) begin
      @(posedge hclk);
      ready = hready;
      if (data >= 0 && ahb_list[data].sel) begin
        ahb_list[data].cycles++;
        if (!hreadyout) begin
          if (!hresp) fail($sformatf("AHB wait state on 0x%03h", ahb_list[data].addr));
          if (ahb_list[data].cycles > 1) fail($sformatf("AHB ERROR first cycle repeated on 0x%03h", ahb_list[data].addr));
          ahb_list[data].waited = 1;
        end else begin
          ahb_list[data].rdata = hrdata;
          ahb_list[data].error = hresp;
          if (hresp && !ahb_list[data].waited) fail($sformatf("AHB ERROR on 0x%03h without its first cycle", ahb_list[data].addr));
          if (!hresp && ahb_list[data].waited) fail($sformatf("AHB OKAY on 0x%03h after an ERROR first cycle", ahb_list[data].addr));
          if (!ahb_list[data].write && xfer_active(ahb_list[data]) && $isunknown(hrdata))
            fail($sformatf("AHB read data of 0x%03h unknown", ahb_list[data].addr));
        end
        if ($isunknown({hreadyout, hresp})) fail("AHB response unknown");
      end
      if (other_hold > 0 && !data_phase_ours) other_hold <= other_hold - 1;
      if (ready) begin
        if (data >= 0) finish_transfer(data);
        data = (next - 1 < count) ? next - 1 : -1;
        if (data >= 0) begin
          data_phase_ours <= ahb_list[data].sel;
          hwdata          <= ahb_list[data].write ? ahb_list[data].wdata : 32'(rng.next());
          if (!ahb_list[data].sel && ahb_list[data].hold > 0) other_hold <= ahb_list[data].hold;
        end else begin
          data_phase_ours <= 0;
          hwdata          <= 32'(rng.next());
        end
        drive_address(next);
        next++;
      end else if (!data_phase_ours) begin
        // the data phase belongs to the other slave: its write data is not ours
        hwdata <= 32'(rng.next());
      end
    end
  endtask

  function automatic void finish_transfer(int index);
    ahb_xfer_t x;
    x = ahb_list[index];
    if (!x.sel) return;
    if (!xfer_active(x)) begin
      if (x.error) fail($sformatf("AHB ERROR on an idle or busy transfer to 0x%03h", x.addr));
      return;
    end
    if (!fabric_up) return;
    if (xfer_legal(x) && x.error) fail($sformatf("AHB ERROR on the legal transfer to 0x%03h", x.addr));
    if (!xfer_legal(x) && !x.error) fail($sformatf("AHB OKAY on the illegal transfer to 0x%03h size %0d", x.addr, x.size));
    if (xfer_legal(x) && x.write && mirror_writes) begin
      if (is_config_register(x.addr)) reg_cfg = config_write(reg_cfg, x.addr, x.wdata);
      if (x.addr == ADDR_CTRL && x.wdata[0]) note_commit();
    end
  endfunction

  function automatic void note_commit();
    realtime now;
    now      = $realtime;
    pend_cfg = reg_cfg;
    if (pend_valid && pend_until > now) pend_until = pend_until + cfg_window;
    else pend_until = now + cfg_window;
    pend_valid = 1;
  endfunction

  task automatic ahb_write(logic [9:0] addr, logic [31:0] data);
    ahb_lock();
    ahb_list = {};
    ahb_list.push_back(xfer(1, addr, data));
    ahb_execute();
    ahb_unlock();
  endtask

  task automatic ahb_read(logic [9:0] addr, output logic [31:0] data);
    ahb_lock();
    ahb_list = {};
    ahb_list.push_back(xfer(0, addr));
    ahb_execute();
    data = ahb_list[0].rdata;
    ahb_unlock();
  endtask

  // Locked read burst
  task automatic ahb_read_burst(input logic [9:0] addrs [$], output logic [31:0] values [$]);
    ahb_lock();
    ahb_list = {};
    foreach (addrs[i]) ahb_list.push_back(xfer(0, addrs[i]));
    ahb_execute();
    values = {};
    foreach (ahb_list[i]) values.push_back(ahb_list[i].rdata);
    ahb_unlock();
  endtask

  // Locked transfer list
  task automatic ahb_run(input ahb_xfer_t list [$], output ahb_xfer_t done [$]);
    ahb_lock();
    ahb_list = list;
    ahb_execute();
    done = ahb_list;
    ahb_unlock();
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  bit           config_go;
  rca_config_t  config_next;

  task automatic write_config(rca_config_t cfg);
    config_next = cfg;
    config_go   = 1;
    wait (!config_go);
  endtask

  initial begin
    config_go = 0;
    forever begin
      wait (config_go);
      config_process(config_next);
      config_go = 0;
    end
  end

  task automatic config_process(rca_config_t cfg);
    ahb_xfer_t list [$];
    list.push_back(xfer(1, ADDR_MEAS, config_register(cfg, ADDR_MEAS)));
    list.push_back(xfer(1, ADDR_CAP, config_register(cfg, ADDR_CAP)));
    list.push_back(xfer(1, ADDR_DECIDE, config_register(cfg, ADDR_DECIDE)));
    for (int i = 0; i < 7; i++) begin
      list.push_back(xfer(1, ADDR_THR1 + 10'(4 * i), config_register(cfg, ADDR_THR1 + 10'(4 * i))));
      list.push_back(xfer(1, ADDR_THR2 + 10'(4 * i), config_register(cfg, ADDR_THR2 + 10'(4 * i))));
    end
    ahb_run(list, list);
  endtask

  task automatic commit();
    ahb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_config();
    while (pend_valid && $realtime < pend_until) @(posedge clk);
  endtask

  task automatic program_config(rca_config_t cfg);
    write_config(cfg);
    commit();
    wait_config();
  endtask


  // ==========================================================================
  // Status checks
  // ==========================================================================

  task automatic status_checker();
    expect_t e;
    forever begin
      while (check_queue.size() == 0) @(posedge hclk);
      checks_active = 1;
      e = check_queue.pop_front();
      check_decision_status(e);
      checks_active = 0;
    end
  endtask

  task automatic wait_checks();
    while (check_queue.size() > 0 || checks_active) @(posedge hclk);
  endtask

  // The status registers follow the core within 8 clk plus 12 hclk cycles.
  // A read is taken as sampled one hclk cycle before it returns.
  task automatic poll_decisions(int decisions, realtime changed);
    logic [31:0] value;
    int          tries;
    realtime     deadline;
    bit          late;
    deadline = changed + 8.0 * clk_period + 12.0 * HCLK_PERIOD;
    tries    = 0;
    late     = 0;
    do begin
      ahb_read(ADDR_LAST, value);
      tries++;
      if (value[31:16] !== 16'(decisions) && $realtime - 2.0 * HCLK_PERIOD > deadline && !late) begin
        late = 1;
        fail($sformatf("LAST.DECISIONS reads %0d more than 8 clk plus 12 hclk cycles after dec_valid, expected %0d",
                       value[31:16], decisions));
      end
    end while (value[31:16] !== 16'(decisions) && tries < 60);
    if (value[31:16] !== 16'(decisions))
      fail($sformatf("LAST.DECISIONS stays at %0d, expected %0d", value[31:16], decisions));
  endtask

  task automatic check_decision_status(expect_t e);
    logic [9:0]  addrs [$];
    logic [31:0] values [$];
    int          stalls;
    int          pass_writes;
    logic [4:0]  cause;
    logic [4:0]  cause_mask;
    decision_t   chosen;
    poll_decisions(e.decisions, e.time_valid);
    addrs.push_back(ADDR_LAST);
    for (int k = 0; k < SUBSETS; k++) addrs.push_back(ADDR_HYP1 + 10'(4 * k));
    for (int k = 0; k < SUBSETS; k++) addrs.push_back(ADDR_HYP2 + 10'(4 * k));
    addrs.push_back(ADDR_CNT_A);
    addrs.push_back(ADDR_CNT_B);
    addrs.push_back(ADDR_LAST);
    addrs.push_back(ADDR_CNT_C);
    ahb_read_burst(addrs, values);
    chosen = e.either ? window_alternative(e, values) : e.dec;
    expect_equal("LAST.chains", values[0][3:0], chosen.chains);
    expect_equal("LAST.wake", values[0][9], chosen.wake);
    if (!e.dec.mixed) begin
      expect_equal("LAST.MCS", values[0][7:4], chosen.mcs);
      expect_equal("LAST.streams", values[0][8], chosen.streams);
      for (int k = 0; k < SUBSETS; k++) begin
        expect_equal($sformatf("HYP1_%0d", k), values[1 + k], chosen.hyp1[k]);
        expect_equal($sformatf("HYP2_%0d", k), values[1 + SUBSETS + k], chosen.hyp2[k]);
      end
    end
    expect_equal("CNT_A.FORCED", values[2 * SUBSETS + 1][31:16], 16'(e.forced));
    pass_writes = int'(values[2 * SUBSETS + 2][15:0]);
    if (e.pass_writes_free > 0) begin
      // Either count is allowed, so the model follows the design
      expect_between("CNT_B.PASS_WRITES", pass_writes, e.pass_writes, e.pass_writes + e.pass_writes_free);
      model.pass_writes += pass_writes - e.pass_writes;
    end else begin
      expect_equal("CNT_B.PASS_WRITES", pass_writes, 16'(e.pass_writes));
    end
    if (e.window_open) begin
      if (e.window_counted) expect_between("CNT_B.PASS_WRITES of a wake after writes near the fft_tlast beat",
                                           pass_writes, e.pass_writes + 1, e.pass_writes + e.pass_writes_free);
      else expect_equal("CNT_B.PASS_WRITES of no wake after writes near the fft_tlast beat", pass_writes, e.pass_writes);
    end
    stalls = int'(values[2 * SUBSETS + 2][31:16]);
    if (e.stalls_known) expect_equal("CNT_B.STALLS", stalls, e.stalls);
    expect_equal("LAST.DECISIONS after the burst", values[2 * SUBSETS + 3][31:16], 16'(e.decisions));
    expect_equal("LAST bit 15", values[0][15], 0);

    // Wake causes. A decide-window write that the design counted is a pass
    // write of this packet, and a mixed channel leaves R* unknown.
    cause      = e.dec.wake_cause;
    cause_mask = e.dec.mixed ? 5'b01111 : 5'b11111;
    if (e.pass_writes_free > 0 && pass_writes > e.pass_writes) begin
      cause[2] = 1;
      if (e.decisions == model.decisions) model.last.wake_cause[2] = 1;
    end
    if ((values[0][14:10] & cause_mask) !== (cause & cause_mask))
      fail($sformatf("LAST.WAKE_CAUSE of decision %0d: expected %05b, got %05b (LAST[14:10], mask %05b)",
                     e.decisions, cause, values[0][14:10], cause_mask));

    // Strobe and beat counters move only between the decision and the read
    expect_between("CNT_A.ABANDONED", values[2 * SUBSETS + 1][15:0], e.abandoned, model.abandoned);
    expect_between("CNT_C.STRAY", values[2 * SUBSETS + 4][15:0], e.stray, model.stray);
    expect_between("CNT_C.FRAMING", values[2 * SUBSETS + 4][31:16], e.framing, model.framing);
    if (e.latency - stalls > LATENCY_BOUND)
      fail($sformatf("decision latency %0d less %0d stalls exceeds %0d", e.latency, stalls, LATENCY_BOUND));
    if (latency_figure && e.latency - stalls > latency_worst) latency_worst = int'(e.latency - stalls);
  endtask

  function automatic bit status_shows(decision_t dec, logic [31:0] values [$]);
    if (values[0][3:0] != dec.chains || values[0][9] != dec.wake || values[0][7:4] != dec.mcs || values[0][8] != dec.streams)
      return 0;
    for (int k = 0; k < SUBSETS; k++) begin
      if (values[1 + k] != dec.hyp1[k] || values[1 + SUBSETS + k] != dec.hyp2[k]) return 0;
    end
    return 1;
  endfunction

  // A packet whose refresh start may come before or after its factors must
  // show one set of baselines whole, in its sums and in its decision.
  function automatic decision_t window_alternative(expect_t e, logic [31:0] values [$]);
    string  subsets;
    bit     late;
    bit     early;
    scenario(e.dec.hyp1 != e.early.hyp1 || e.dec.hyp2 != e.early.hyp2, "old and new baselines give different sums");
    if (status_shows(e.dec, values)) begin
      late_matches++;
      window_outcome = "old baselines";
      return e.dec;
    end
    if (status_shows(e.early, values)) begin
      early_matches++;
      window_outcome = "new baselines";
      if (e.decisions == model.decisions) model.last = e.early;
      return e.early;
    end
    window_outcome = "neither set of baselines";
    subsets = "";
    for (int k = 0; k < SUBSETS; k++) begin
      late  = values[1 + k] == e.dec.hyp1[k] && values[1 + SUBSETS + k] == e.dec.hyp2[k];
      early = values[1 + k] == e.early.hyp1[k] && values[1 + SUBSETS + k] == e.early.hyp2[k];
      subsets = {subsets, $sformatf(" %0d:%s", k, late ? "old" : early ? "new" : "none")};
    end
    fail($sformatf("decision %0d follows neither set of baselines, sums by subset%s; LAST mcs %0d streams %0d, old %0d %0d, new %0d %0d",
                   e.decisions, subsets, values[0][7:4], values[0][8], e.dec.mcs, e.dec.streams, e.early.mcs, e.early.streams));
    return e.dec;
  endfunction

  function automatic logic [31:0] last_register();
    return {16'(model.decisions), 1'b0, model.last.wake_cause, model.last.wake, model.last.streams, model.last.mcs,
            model.last.chains};
  endfunction

  bit     status_go;
  string  status_where;

  // Status registers against the model
  task automatic check_status(string where);
    status_where = where;
    status_go    = 1;
    wait (!status_go);
  endtask

  initial begin
    status_go = 0;
    forever begin
      wait (status_go);
      status_process(status_where);
      status_go = 0;
    end
  end

  task automatic status_process(string where);
    logic [9:0]  addrs [$];
    logic [31:0] values [$];
    logic [31:0] expected [$];
    int          tries;
    bit          match;
    wait_checks();
    repeat (8) @(posedge clk);
    addrs = '{ADDR_LAST, ADDR_CNT_A, ADDR_CNT_C, ADDR_CNT_B};
    expected.push_back(last_register());
    expected.push_back({16'(model.forced), 16'(model.abandoned)});
    expected.push_back({16'(model.framing), 16'(model.stray)});
    expected.push_back({16'h0, 16'(model.pass_writes)});
    tries = 0;
    do begin
      ahb_read_burst(addrs, values);
      // STALLS checked per decision
      values[3][31:16] = 16'h0;
      match = 1;
      foreach (values[i]) if (values[i] !== expected[i]) match = 0;
      tries++;
    end while (!match && tries < 20);
    if (!match) begin
      foreach (addrs[i]) begin
        if (values[i] != expected[i])
          fail($sformatf("%s: status 0x%03h reads 0x%08h, expected 0x%08h", where, addrs[i], values[i], expected[i]));
      end
    end
  endtask

  // ==========================================================================
  // Store writer
  // ==========================================================================

  task automatic store_write(int addr, logic [127:0] data);
    clk_align();
    store_wr_valid <= 1;
    store_wr_addr  <= 10'(addr);
    store_wr_data  <= data;
    do @(posedge clk); while (!store_ready);
    store_wr_valid <= 0;
  endtask

  bit  refresh_go;
  int  refresh_left;
  int  refresh_first;
  int  refresh_last;
  int  refresh_gap;

  // Refresh of a range of tone groups
  task automatic refresh(int first = 0, int last = 1023, int gap_percent = 0);
    refresh_first = first;
    refresh_last  = last;
    refresh_gap   = gap_percent;
    writer_busy   = 1;
    refresh_go    = 1;
    wait (!refresh_go);
  endtask

  initial begin
    refresh_go = 0;
    forever begin
      wait (refresh_go);
      clk_align();
      refresh_process(refresh_first, refresh_last, refresh_gap);
      refresh_go = 0;
    end
  end

  task automatic refresh_process(int first, int last, int gap_percent);
    writer_busy = 1;
    for (int addr = first; addr <= last; addr++) begin
      refresh_left = last - addr + 1;
      while (gap_percent > 0 && rng.chance(gap_percent)) begin
        store_wr_valid <= 0;
        @(posedge clk);
      end
      store_write(addr, stim.rows[addr]);
    end
    writer_busy = 0;
  endtask

  // Same-data writes after the next fft_tlast beat
  task automatic pass_writes(int offsets [$], int addrs [$]);
    wait_tlast();
    foreach (offsets[i]) begin
      wait_after_tlast(offsets[i]);
      store_write(addrs[i], model.store[addrs[i]]);
    end
  endtask

  // Write in the decide window of the next packet, where the stream is held
  // after the passes. It lies within 64 cycles of dec_valid, so its count as
  // a pass write is free.
  task automatic decide_window_write(int addr, logic [127:0] data);
    wait_tlast();
    wait_after_tlast(100);
    clk_align();
    while (fft_tready) @(posedge clk);
    decide_write = 1;
    store_write(addr, data);
  endtask

  // Write held on the port only while store_ready is low, which the store
  // must ignore. The monitor takes no write in these cycles, so the model
  // keeps the store as it was.
  task automatic write_while_not_ready(int addr, logic [127:0] data, int cycles);
    clk_align();
    store_wr_valid <= 1;
    store_wr_addr  <= 10'(addr);
    store_wr_data  <= data;
    repeat (cycles) begin
      @(posedge clk);
      if (store_ready) bench_fault("store_ready high while a write was held to be ignored");
    end
    store_wr_valid <= 0;
  endtask

  // ==========================================================================
  // FFT stream driver
  // ==========================================================================

  task automatic idle_stream();
    fft_tvalid <= 0;
    fft_tlast  <= 0;
    pkt_start  <= 0;
    pkt_abort  <= 0;
  endtask

  // Packet from the stimulus samples
  bit          send_go;
  logic [3:0]  send_chains;
  int          send_gap;
  int          send_tlast;
  int          send_beats;
  bit          send_wait;
  int          send_pause;
  bit          send_strobe;

  task automatic send_packet(logic [3:0] chains, int gap_percent = 0, int tlast_beat = 1023,
                             int beats = 1024, bit wait_writer = 1, int last_pause = 0, bit with_start = 1);
    send_strobe = with_start;
    send_pause  = last_pause;
    send_chains = chains;
    send_gap    = gap_percent;
    send_tlast  = tlast_beat;
    send_beats  = beats;
    send_wait   = wait_writer;
    send_go     = 1;
    wait (!send_go);
  endtask

  initial begin
    send_go = 0;
    forever begin
      wait (send_go);
      clk_align();
      send_process(send_chains, send_gap, send_tlast, send_beats, send_wait, send_pause);
      send_go = 0;
    end
  end

  task automatic send_process(logic [3:0] chains, int gap_percent, int tlast_beat, int beats, bit wait_writer,
                              int last_pause);
    int  index;
    bit  started;
    index   = 0;
    started = 0;
    pkt_start  <= send_strobe;
    pkt_chains <= chains;
    while (index < beats) begin
      if (started && gap_percent > 0 && rng.chance(gap_percent)) begin
        fft_tvalid <= 0;
        @(posedge clk);
        continue;
      end
      // A refresh running alongside ends before the fft_tlast beat. The
      // stream waits for it before beat 1000, so that the last beats follow
      // one another as usual.
      if (index == 1000 && wait_writer) begin
        while (writer_busy && refresh_left > 16) begin
          fft_tvalid <= 0;
          @(posedge clk);
        end
      end
      if (index == tlast_beat) begin
        while (wait_writer && writer_busy) begin
          fft_tvalid <= 0;
          @(posedge clk);
        end
        repeat (last_pause) begin
          fft_tvalid <= 0;
          @(posedge clk);
        end
      end
      fft_tvalid <= 1;
      fft_tdata  <= stim.ltf[index % 1024];
      fft_tlast  <= (index == tlast_beat);
      @(posedge clk);
      if (fft_tready) begin
        if (!started) begin
          started = 1;
          pkt_start <= 0;
          pkt_abort <= 0;
        end
        index++;
      end
    end
    idle_stream();
  endtask

  task automatic wait_decision(int timeout = LATENCY_BOUND + 1200);
    int start;
    int count;
    start = packet_decisions;
    count = 0;
    while (packet_decisions == start && count < timeout) begin
      @(posedge clk);
      count++;
    end
    if (packet_decisions == start)
      fail($sformatf("no decision within %0d cycles of the fft_tlast beat, which followed %0d cycles without a beat",
                     cycle - tlast_cycle, tlast_pause));
    @(posedge clk);
  endtask

  task automatic wait_tlast();
    int start;
    start = tlast_count;
    while (tlast_count == start) @(posedge clk);
  endtask

  task automatic packet(logic [3:0] chains, int gap_percent = 0);
    send_packet(chains, gap_percent);
    wait_decision();
  endtask

  // Strobe without a beat
  task automatic strobe(bit start, bit abort, logic [3:0] chains = 4'b1111);
    clk_align();
    pkt_start  <= start;
    pkt_abort  <= abort;
    pkt_chains <= chains;
    do @(posedge clk); while (!fft_tready);
    pkt_start <= 0;
    pkt_abort <= 0;
  endtask

  task automatic stray_beats(int count);
    clk_align();
    for (int i = 0; i < count; i++) begin
      fft_tvalid <= 1;
      fft_tdata  <= 96'({rng.next(), rng.next()});
      fft_tlast  <= rng.chance(20);
      do @(posedge clk); while (!fft_tready);
    end
    idle_stream();
  endtask

  // Abort strobe with a beat in its cycle
  task automatic abort_with_beat();
    clk_align();
    pkt_abort  <= 1;
    fft_tvalid <= 1;
    fft_tdata  <= 96'({rng.next(), rng.next()});
    fft_tlast  <= 0;
    do @(posedge clk); while (!fft_tready);
    idle_stream();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_after_tlast(int offset);
    while (cycle < tlast_cycle + offset - 1) @(posedge clk);
  endtask

  // ==========================================================================
  // Stimulus generation
  // ==========================================================================


  function automatic bit factors_all(int chain_mask, int code);
    for (int c = 0; c < CHAINS; c++) begin
      for (int s = 0; s < SUBCHANNELS; s++) begin
        if (chain_mask[c] && model.factor[c][s] != code) return 0;
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_ready(int timeout = 400);
    int count;
    count = 0;
    while (!(fft_tready && store_ready) && count < timeout) begin
      @(posedge clk);
      count++;
    end
    if (!(fft_tready && store_ready)) fail("core not ready after reset");
  endtask

  task automatic reset_all();
    rst_n   = 0;
    hresetn = 0;
    fabric_up = 0;
    reg_cfg = config_defaults();
    model.core_cfg = reg_cfg;
    // power-up: both resets low for more than 8 hclk cycles
    repeat (10) @(posedge hclk);
    #(0.41);
    hresetn = 1;
    repeat (4) @(posedge hclk);
    fabric_up = 1;
    @(posedge clk);
    #(0.17);
    rst_n = 1;
    wait_ready();
  endtask

  // Core reset pulse
  task automatic core_reset_pulse(int cycles = 6, real phase = 0.21);
    wait_checks();
    @(posedge clk);
    #(phase);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(phase);
    rst_n = 1;
    core_release_time = $realtime;
  endtask

  // Fabric reset from now
  task automatic fabric_reset_edges(int cycles, real phase);
    hresetn    = 0;
    fabric_up  = 0;
    reg_cfg    = config_defaults();
    pend_cfg   = reg_cfg;
    pend_valid = 1;
    pend_until = 1.0e12;
    repeat (cycles) @(posedge hclk);
    #(phase);
    hresetn    = 1;
    pend_until = $realtime + 4 * HCLK_PERIOD + cfg_window;
  endtask

  task automatic fabric_reset_pulse(int cycles = 6, real phase = 0.37);
    wait_checks();
    ahb_lock();
    @(posedge hclk);
    #(phase);
    fabric_reset_edges(cycles, phase);
    repeat (4) @(posedge hclk);
    fabric_up = 1;
    ahb_unlock();
  endtask

  // ==========================================================================
  // Shared sequences
  // ==========================================================================

  rca_channel channel;

  // Reset, refresh and first packet
  task automatic start_up(real low_db = 10.0, real high_db = 30.0);
    reset_all();
    channel = new();
    channel.randomize_channel(rng, low_db, high_db);
    stim.rows_from_channel(channel, 4'b1111);
    refresh();
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
  endtask

  // Packet with a refresh alongside
  task automatic packet_with_refresh(logic [3:0] chains, int gap_percent = 5);
    fork
      send_packet(chains, gap_percent);
      begin
        wait_cycles(2);
        refresh();
      end
    join
    wait_decision();
  endtask

  // ==========================================================================
  // Run: workload (review R10)
  // ==========================================================================

  // Back-to-back packets over a drifting channel, each packet waking the
  // chains of the last decision. The refresh after each decision runs while
  // the next packet streams in and ends before its fft_tlast beat, so this
  // run has no write contention and its stall count stays zero.
  task automatic run_workload();
    logic [3:0] chains;
    logic [3:0] measured;
    int         packets;
    bit         refreshed;
    packets = 32;
    void'($value$plusargs("packets=%d", packets));
    reset_all();
    latency_figure = 1;
    channel = new();
    channel.randomize_channel(rng, 5.0, 35.0);
    stim.rows_from_channel(channel, 4'b1111);
    refresh();
    chains = 4'b1111;
    measured = 4'b1111;
    for (int n = 0; n < packets; n++) begin
      refreshed = n > 0 && !rng.chance(15);
      if (refreshed) stim.rows_from_channel(channel, measured);
      channel.drift(rng, 3.0, 5.0, 35.0);
      stim.ltf_from_channel(channel, 8'hFF);
      wait_cycles(rng.range(0, 4));
      if (refreshed) packet_with_refresh(chains, 6);
      else packet(chains, 6);
      measured = chains;
      chains = dec_chains;
    end
    wait_checks();
    check_status("workload end");
    $display("FIGURE decision_latency_cycles %0d", latency_worst);
  endtask

  // ==========================================================================
  // Run: contention (review R5)
  // ==========================================================================

  // Writes in every pass, the last included. They carry the data the store
  // already holds, so the sums stay predictable, and each forces a wake.
  task automatic run_contention();
    int          offsets [$];
    int          addrs [$];
    int          bank;
    rca_config_t cfg;
    start_up();
    cfg = config_defaults();
    cfg.wake_period = 0;
    program_config(cfg);
    for (int n = 0; n < 4; n++) begin
      offsets = {};
      addrs   = {};
      for (int p = 0; p < PASSES; p++) begin
        // read bank and another bank
        bank = (p + n) % 4;
        offsets.push_back(p * 1024 + 256 * bank + 150);
        addrs.push_back(256 * bank + rng.range(0, 255));
        offsets.push_back(p * 1024 + 256 * bank + 190);
        addrs.push_back(256 * ((bank + 2) % 4) + rng.range(0, 255));
        if (n == 2 && p == 1) begin
          // burst into the read bank
          for (int i = 0; i < 12; i++) begin
            offsets.push_back(p * 1024 + 256 * bank + 210 + i);
            addrs.push_back(256 * bank + 20 + i);
          end
        end
      end
      stim.ltf_from_channel(channel, 8'hFF);
      fork
        send_packet(4'b1111, 3);
        pass_writes(offsets, addrs);
      join
      wait_decision();
      scenario(last_decision.wake == 1, "pass writes force a wake");
      scenario(last_decision.wake_cause == 5'b00100, "pass writes are the only wake cause");

      // packet without contention
      stim.ltf_from_channel(channel, 8'hFF);
      packet(4'b1111, 3);
      scenario(last_decision.wake == 0, "packet without pass writes is not forced");
    end

    // Idle writes and a rewrite
    for (int i = 0; i < 16; i++) store_write(64 * i + 7, stim.rows[64 * i + 7]);
    store_write(700, {4{32'h7F80_7F80}});
    store_write(700, stim.rows[700] ^ {4{32'h0101_0101}});
    stim.rows[700] = model.store[700];
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    scenario(last_decision.wake == 0, "writes between packets do not force a wake");
    check_status("contention end");
  endtask

  // ==========================================================================
  // Run: core reset (review R2, R3, R6, V5)
  // ==========================================================================

  // A store write and a strobe with beat 0 from the first cycle after the
  // core reset ends, held until they are accepted (review R3)
  task automatic first_cycle_access(logic [3:0] chains);
    fork
      send_packet(chains, 0);
      refresh();
    join
    wait_decision();
  endtask

  // A status register read during a core reset shows either its old value or
  // the cleared one, never a mix (review R6)
  logic [31:0]  status_old [5];
  bit           status_cleared;

  task automatic status_snapshot();
    logic [9:0]  addrs [$];
    logic [31:0] values [$];
    wait_checks();
    addrs = '{ADDR_LAST, ADDR_CNT_A, ADDR_CNT_B, ADDR_HYP1, ADDR_HYP2 + 10'd40};
    ahb_read_burst(addrs, values);
    foreach (values[i]) status_old[i] = values[i];
    status_cleared = 0;
    scenario(status_old[0][31:16] != 0 && status_old[1][31:16] != 0, "status counters set before the reset");
  endtask

  // Each status register shows its value from before the reset or zero,
  // whole, and never returns to the old value once cleared
  task automatic status_old_or_clear();
    logic [9:0]  addrs [$];
    logic [31:0] values [$];
    addrs = '{ADDR_LAST, ADDR_CNT_A, ADDR_CNT_B, ADDR_HYP1, ADDR_HYP2 + 10'd40};
    ahb_read_burst(addrs, values);
    foreach (values[i]) begin
      if (values[i] != status_old[i] && values[i] != 0)
        fail($sformatf("status 0x%03h torn across a core reset: 0x%08h, before 0x%08h", addrs[i], values[i], status_old[i]));
      if (status_cleared && values[i] == status_old[i] && values[i] != 0)
        fail($sformatf("status 0x%03h returned to its value before the core reset", addrs[i]));
    end
    if (values[0] == 0) status_cleared = 1;
  endtask

  // The first status transfer after the settling time shows the cleared
  // counters, with LAST and the sums at zero
  task automatic status_after_core_reset(realtime after);
    logic [9:0]  addrs [$];
    logic [31:0] values [$];
    realtime     ready;
    wait (core_release_time > after);
    ready = core_release_time + 24.0 * clk_period + 14.0 * HCLK_PERIOD;
    if ($realtime < ready) #(ready - $realtime);
    addrs = '{ADDR_LAST, ADDR_CNT_A, ADDR_CNT_B, ADDR_CNT_C, ADDR_HYP1, ADDR_HYP1 + 10'd40, ADDR_HYP2, ADDR_HYP2 + 10'd40};
    ahb_read_burst(addrs, values);
    expect_equal("LAST.WAKE_CAUSE after a core reset", values[0][14:10], 0);
    foreach (values[i]) expect_equal($sformatf("status 0x%03h after a core reset", addrs[i]), values[i], 0);
  endtask

  task automatic run_core_reset();
    realtime      start_time;
    real          delay;
    real          phase;
    int           edges;
    int           decisions;
    rca_config_t  cfg;
    logic [31:0]  value;
    start_up();
    cfg = stim.random_config();
    cfg.wake_period = 0;
    program_config(cfg);
    for (int n = 0; n < 2; n++) packet_with_refresh(4'b1111);

    // R2: core reset in the second and in the last pass, with the estimator
    // idle and, in the last pass, a lane without a subset
    for (int pass = 1; pass < PASSES; pass++) begin
      channel.drift(rng, 6.0, 5.0, 35.0);
      stim.ltf_from_channel(channel, 8'hFF);
      stim.rows_from_channel(channel, 4'b1111);
      fork
        send_packet(4'b1011, 0);
        begin
          wait_tlast();
          wait_after_tlast(pass * 1024 + 400);
          wait_checks();
          #(0.13 * pass);
          rst_n = 0;
          wait_cycles(20);
          ahb_read(ADDR_STATUS, value);
          expect_equal("STATUS.CORE_READY during a core reset", value[0], 0);
          wait_cycles(6);
          #(0.21);
          rst_n = 1;
          stim.ltf_from_channel(channel, 8'hFF);
          first_cycle_access(4'b1111);
        end
      join
      scenario(last_decision.wake == 1, "first decision after a core reset is a forced wake");
      scenario(last_decision.wake_cause[0], "first decision after a core reset gives its wake cause");
      ahb_read(ADDR_STATUS, value);
      expect_equal("STATUS.CORE_READY", value[0], 1);
      check_status("after the core reset in a pass");
      stim.ltf_from_channel(channel, 8'hFF);
      packet_with_refresh(4'b1111);
      scenario(last_decision.wake == 0, "second decision after a core reset is not forced");
    end

    // R6: core reset at many phases of a configuration and status transfer
    for (int trial = 0; trial < 6; trial++) begin
      status_snapshot();
      cfg = stim.random_config();
      write_config(cfg);
      stim.ltf_from_channel(channel, 8'hFF);
      stim.rows_from_channel(channel, 4'b1111);
      delay = 1.7 + 3.3 * trial;
      edges = 4 + trial % 3;
      phase = 0.05 + 0.11 * trial;
      start_time = $realtime;
      fork
        commit();
        begin
          #(delay);
          core_reset_pulse(edges, phase);
          first_cycle_access(4'b1111);
        end
        begin
          repeat (8) status_old_or_clear();
          status_after_core_reset(start_time);
        end
      join
      scenario(model.pkt_cfg == cfg, "packet after the core reset uses the programmed configuration");
    end

    // Core reset during a refresh
    fork
      refresh();
      begin
        wait_cycles(300);
        core_reset_pulse(5, 0.3);
      end
    join
    wait_ready();
    stim.ltf_from_channel(channel, 8'hFF);
    fork
      send_packet(4'b1111);
      refresh(0, 511);
    join
    wait_decision();
    scenario(last_decision.wake_cause == 5'b01001, "first decision on an incomplete store gives both wake causes");
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    scenario(!model.store_complete() && last_decision.wake, "incomplete store forces a wake");
    scenario(last_decision.wake_cause == 5'b01000, "incomplete store is the only wake cause");

    // V5: the last tone group is written in the decide window, after the
    // first store read, and the decision is still forced. The next packet
    // finds the store complete.
    cfg = config_defaults();
    cfg.wake_period = 0;
    program_config(cfg);
    refresh(512, 1022);
    stim.ltf_from_channel(channel, 8'hFF);
    decisions = packet_decisions;
    fork
      send_packet(4'b1111);
      decide_window_write(1023, stim.rows[1023]);
    join
    if (packet_decisions == decisions) wait_decision();
    scenario(model.store_complete() && !model.complete_at_read && !model.pass_write,
             "store completed after the first store read by a write outside the passes");
    scenario(last_decision.wake == 1, "store completed after the first store read forces a wake");
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    scenario(last_decision.wake == 0, "complete store ends the forced wake");

    // Store completed during the passes
    core_reset_pulse(5, 0.3);
    wait_ready();
    stim.ltf_from_channel(channel, 8'hFF);
    fork
      send_packet(4'b1111);
      refresh(0, 1022);
    join
    wait_decision();

    // Row 1,023 is accepted 512 cycles after the latest first read, which
    // lies in the first pass at any lane count. The store is incomplete at
    // the first read and complete at the last.
    stim.ltf_from_channel(channel, 8'hFF);
    fork
      send_packet(4'b1111);
      pass_writes('{READ_START_MAX + 512}, '{1023});
    join
    wait_decision();
    scenario(model.store_complete() && !model.complete_at_read && model.pass_write,
             "store completed by a write during the passes");
    scenario(last_decision.wake_cause == 5'b01100, "store completed during the passes gives both wake causes");
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    scenario(last_decision.wake == 0, "store completed during the passes ends the forced wake");
    check_status("core reset end");
  endtask

  // ==========================================================================
  // Run: fabric reset (review R3, R6)
  // ==========================================================================

  task automatic run_fabric_reset();
    real          delay;
    int           edges;
    rca_config_t  cfg;
    logic [31:0]  value;
    logic [31:0]  written [8];
    logic [9:0]   addrs [$];
    logic [31:0]  values [$];
    start_up();
    cfg = stim.random_config();
    cfg.wake_period = 0;
    program_config(cfg);
    packet_with_refresh(4'b1111);

    // Fabric reset during symbol 2 and during the passes: the packet keeps
    // its configuration, and the next one takes the defaults
    for (int where = 0; where < 2; where++) begin
      stim.ltf_from_channel(channel, 8'hFF);
      fork
        send_packet(4'b1111, 2);
        begin
          if (where == 0) begin
            wait_cycles(700);
          end else begin
            wait_tlast();
            wait_after_tlast(1500);
          end
          fabric_reset_pulse(5 + where, 0.29 + 0.5 * where);
        end
      join
      wait_decision();
      wait_checks();
      ahb_read(ADDR_STATUS, value);
      expect_equal("STATUS after a fabric reset", value[2:0], 3'b101);
      wait_config();
      stim.ltf_from_channel(channel, 8'hFF);
      packet(4'b1111);
      scenario(model.pkt_cfg == config_defaults(), "packet after a fabric reset uses the defaults");
      program_config(cfg);
    end

    // R3: AHB writes at every hclk edge after hresetn rises, and a strobe,
    // a beat and a store write in the first clk cycle after it. The core
    // holds the defaults already, so the pushed defaults change nothing.
    program_config(config_defaults());
    for (int trial = 0; trial < 4; trial++) begin
      wait_checks();
      stim.ltf_from_channel(channel, 8'hFF);
      stim.rows_from_channel(channel, 4'b1111);
      ahb_lock();
      @(posedge hclk);
      #(0.3 + 0.55 * trial);
      fabric_reset_edges(5, 0.2 + 0.6 * trial);
      ahb_list = {};
      for (int i = 0; i < 8; i++) begin
        written[i] = 32'(rng.next()) | 32'h0001_0001;
        ahb_list.push_back(xfer(1, (i < 7) ? ADDR_THR1 + 10'(4 * i) : ADDR_THR2, written[i]));
      end
      fork
        begin
          mirror_writes = 0;
          fabric_up     = 1;
          ahb_execute(0);
          mirror_writes = 1;
        end
        begin
          fork
            send_packet(4'b1111, 0);
            refresh();
          join
        end
      join
      ahb_unlock();
      addrs = {};
      for (int i = 0; i < 7; i++) addrs.push_back(ADDR_THR1 + 10'(4 * i));
      addrs.push_back(ADDR_THR2);
      ahb_read_burst(addrs, values);
      for (int i = 0; i < 8; i++) begin
        // first two edges in reset, the third free
        if (i < 2) expect_equal($sformatf("register written at edge %0d after hresetn", i + 1), values[i],
                                config_register(config_defaults(), addrs[i]));
        if (i >= 3) expect_equal($sformatf("register written at edge %0d after hresetn", i + 1), values[i], written[i]);
        reg_cfg = config_write(reg_cfg, addrs[i], values[i]);
      end
      wait_decision();
      scenario(model.pkt_cfg == config_defaults(), "packet at a fabric reset keeps the defaults");
      commit();
      wait_config();
      stim.ltf_from_channel(channel, 8'hFF);
      packet(4'b1111);
      scenario(model.pkt_cfg == reg_cfg, "registers written after a fabric reset reach the core");
      program_config(config_defaults());
    end

    // R6: fabric reset at many phases of a configuration transfer; the core
    // ends with the defaults, whole
    for (int trial = 0; trial < 6; trial++) begin
      wait_checks();
      cfg = stim.random_config();
      write_config(cfg);
      delay = 1.1 + 2.7 * trial;
      edges = 4 + trial % 3;
      fork
        commit();
        begin
          #(delay);
          fabric_reset_edges(edges, 0.7);
          repeat (4) @(posedge hclk);
          fabric_up = 1;
        end
      join
      for (int i = 0; i < 6; i++) begin
        ahb_read(ADDR_LAST, value);
        if (value[14:10] != 0 && value[14:10] != model.last.wake_cause)
          fail($sformatf("LAST.WAKE_CAUSE after a fabric reset: %05b, expected 0 or %05b",
                         value[14:10], model.last.wake_cause));
        if (value != 0 && value != last_register())
          fail($sformatf("LAST torn after a fabric reset: 0x%08h", value));
      end
      wait_config();
      stim.ltf_from_channel(channel, 8'hFF);
      packet(4'b1111);
      scenario(model.pkt_cfg == config_defaults(), "configuration after a fabric reset is the defaults");
    end
    check_status("fabric reset end");
  endtask

  // ==========================================================================
  // Run: aborts, framing errors and stray beats
  // ==========================================================================

  // Abandons stay out of the window from the fft_tlast beat to 32 cycles
  // after it, where the commit of the estimates is free.
  task automatic run_abort();
    start_up();
    check_status("abort start");

    // Aborts during the symbols, stray beats
    for (int beat = 200; beat < 1024; beat += 600) begin
      stim.ltf_from_channel(channel, 8'hFF);
      send_packet(4'b1111, 0, 1023, beat);
      strobe(0, 1);
      stray_beats(5);
    end
    check_status("aborts during measurement");

    // Idle abort, both strobes
    strobe(0, 1);
    stim.ltf_from_channel(channel, 8'hFF);
    clk_align();
    pkt_abort <= 1;
    send_packet(4'b1111, 0);
    wait_decision();
    check_status("both strobes");

    // New packet during symbol 2
    channel.drift(rng, 8.0, 5.0, 35.0);
    stim.ltf_from_channel(channel, 8'hFF);
    send_packet(4'b1111, 0, 1023, 700);
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b0111);
    check_status("new packet during measurement");

    // Abort during each pass keeps the committed estimates. The next packet
    // gates chain 3, whose factor then rests on them.
    for (int pass = 0; pass < PASSES; pass++) begin
      channel.drift(rng, 8.0, 5.0, 35.0);
      stim.ltf_from_channel(channel, 8'hFF);
      fork
        send_packet(4'b1111, 0);
        begin
          wait_tlast();
          wait_after_tlast(40 + pass * 1324);
          strobe(0, 1);
        end
      join
      check_status($sformatf("abort in pass %0d", pass));
      stim.ltf_from_channel(channel, 8'hFF);
      packet_with_refresh(4'b0111);
    end
    check_status("aborts during the passes");

    // New packet during each pass
    for (int pass = 0; pass < PASSES; pass++) begin
      stim.ltf_from_channel(channel, 8'hFF);
      fork
        send_packet(4'b1111, 0);
        begin
          wait_tlast();
          wait_after_tlast(260 + pass * 1024);
        end
      join
      stim.ltf_from_channel(channel, 8'hFF);
      packet(4'b1101);
    end
    check_status("new packets during the passes");

    // Pause before the fft_tlast beat
    for (int pause = 1; pause < 10; pause += 4) begin
      stim.ltf_from_channel(channel, 8'hFF);
      send_packet(4'b1111, 0, 1023, 1024, 1, pause);
      wait_decision();
    end
    check_status("pauses before the fft_tlast beat");

    // Stray beats in the estimate state and in the passes keep the packet
    stim.ltf_from_channel(channel, 8'hFF);
    fork
      send_packet(4'b1111, 0);
      begin
        wait_tlast();
        wait_cycles(2);
        stray_beats(3);
        wait_after_tlast(700);
        stray_beats(4);
        wait_after_tlast(PASSES * 1024 - 300);
        stray_beats(2);
      end
    join
    wait_decision();
    check_status("stray beats in the estimate state and the passes");

    // Beats in the cycle of pkt_abort are dropped, in the symbols, in the
    // passes and in idle
    stim.ltf_from_channel(channel, 8'hFF);
    send_packet(4'b1111, 0, 1023, 300);
    abort_with_beat();
    check_status("beat in the cycle of pkt_abort during the symbols");
    stim.ltf_from_channel(channel, 8'hFF);
    fork
      send_packet(4'b1111, 0);
      begin
        wait_tlast();
        wait_after_tlast(900);
        abort_with_beat();
      end
    join
    check_status("beat in the cycle of pkt_abort during the passes");
    abort_with_beat();
    check_status("beat in the cycle of pkt_abort in idle");

    // pkt_start with fft_tvalid low
    stim.ltf_from_channel(channel, 8'hFF);
    strobe(1, 0, 4'b1011);
    wait_cycles(3);
    send_packet(4'b1011, 0, 1023, 1024, 1, 0, 0);
    wait_decision();
    check_status("pkt_start without a beat");

    // Early, missing and late fft_tlast
    stim.ltf_from_channel(channel, 8'hFF);
    send_packet(4'b1111, 0, 600, 601);
    send_packet(4'b1111, 0, -1, 1024);
    send_packet(4'b1111, 0, 1024, 1025);
    check_status("framing errors");
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    check_status("abort end");
  endtask

  // ==========================================================================
  // Run: configuration
  // ==========================================================================

  task automatic run_config();
    rca_config_t  cfg_a;
    rca_config_t  cfg_b;
    rca_config_t  cfg_c;
    logic [31:0]  value;
    start_up();

    // Changes during a packet
    cfg_a = stim.random_config();
    program_config(cfg_a);
    for (int n = 0; n < 3; n++) begin
      cfg_b = stim.random_config();
      stim.ltf_from_channel(channel, 8'hFF);
      fork
        send_packet(4'b1111, 2);
        begin
          if (n == 0) begin
            wait_cycles(100);
          end else begin
            wait_tlast();
            wait_after_tlast(n * 900);
          end
          program_config(cfg_b);
        end
      join
      wait_decision();
      scenario(model.pkt_cfg == cfg_a, "packet keeps the configuration of its pkt_start");
      stim.ltf_from_channel(channel, 8'hFF);
      packet_with_refresh(4'b1111);
      scenario(model.pkt_cfg == cfg_b, "next packet takes the new configuration");
      cfg_a = cfg_b;
    end

    // Commit during a transfer
    cfg_b = stim.random_config();
    cfg_c = stim.random_config();
    write_config(cfg_b);
    commit();
    ahb_read(ADDR_STATUS, value);
    expect_equal("STATUS.CFG_BUSY after a commit", value[1], 1);
    write_config(cfg_c);
    commit();
    wait_config();
    repeat (20) @(posedge hclk);
    ahb_read(ADDR_STATUS, value);
    expect_equal("STATUS after the transfers", value[2:0], 3'b101);
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    scenario(model.pkt_cfg == cfg_c, "held commit carries the later values");

    // Wake period and margin corners
    for (int n = 0; n < 4; n++) begin
      cfg_b = config_defaults();
      cfg_b.wake_period = 8'(n);
      cfg_b.margin      = (n == 3) ? 8'd255 : 8'(n * 6);
      cfg_b.meas_thr    = (n == 2) ? 12'hF00 : 12'h040;
      program_config(cfg_b);
      for (int k = 0; k < 3; k++) begin
        channel.drift(rng, 4.0, 5.0, 35.0);
        stim.ltf_from_channel(channel, 8'hFF);
        packet_with_refresh(dec_chains | 4'b0001);
      end
    end
    config_edges();
    check_status("config end");
  endtask

  // --------------------------------------------------------------------------
  // Configuration transfer edges
  // --------------------------------------------------------------------------

  // Every decision is a forced wake under wake_period 1, and none is under 0
  // while the store is complete and no write falls in the passes, so
  // dec_wake tells which configuration a packet used.
  function automatic rca_config_t wake_config(bit forced);
    rca_config_t cfg;
    cfg             = config_defaults();
    cfg.wake_period = forced ? 8'd1 : 8'd0;
    return cfg;
  endfunction

  task automatic expect_wake(bit forced, string where);
    wait_decision();
    expect_equal({"dec_wake of the packet ", where}, held.wake, forced);
    scenario(last_decision.wake_cause[1] == forced, {"expired packet counter as the wake cause of the packet ", where});
  endtask

  // The packet's pkt_start is taken in the last clk cycle that ends before
  // the data phase of the COMMIT write begins.
  task automatic commit_after_start();
    realtime data_start;
    fork
      commit();
      begin
        wait (hsel && htrans[1] && hwrite && haddr == ADDR_CTRL);
        data_start = $realtime + HCLK_PERIOD;
        @(posedge clk);
        while ($realtime + 2.0 * clk_period < data_start) @(posedge clk);
        send_packet(4'b1111);
      end
    join
  endtask

  // The bound is counted from the end of the data phase, the later reading,
  // and replaces the bench's wider window for this commit. The packet's
  // pkt_start is taken in the first clk cycle that ends at or after it.
  task automatic commit_then_start();
    commit();
    pend_until = $realtime + 16.0 * clk_period + 8.0 * HCLK_PERIOD;
    clk_align();
    while ($realtime + clk_period < pend_until) @(posedge clk);
    send_packet(4'b1111);
  endtask

  // Interface, section 3.3: the old configuration holds for register writes
  // without a commit and for a pkt_start before the commit's data phase, and
  // the new one holds from the arrival bound on.
  task automatic config_edges();
    bit old_forced;
    for (int round = 0; round < 2; round++) begin
      old_forced = (round == 0);
      program_config(wake_config(old_forced));

      // Writes without a commit
      write_config(wake_config(!old_forced));
      stim.ltf_from_channel(channel, 8'hFF);
      send_packet(4'b1111);
      expect_wake(old_forced, "after register writes without a commit");

      // Start just before the data phase
      stim.ltf_from_channel(channel, 8'hFF);
      commit_after_start();
      expect_wake(old_forced, "started just before the COMMIT data phase");
      wait_config();
      stim.ltf_from_channel(channel, 8'hFF);
      send_packet(4'b1111);
      expect_wake(!old_forced, "after the transfer");

      // Start at the arrival bound
      write_config(wake_config(old_forced));
      stim.ltf_from_channel(channel, 8'hFF);
      commit_then_start();
      expect_wake(old_forced, "started at the arrival bound of its transfer");
    end
  endtask

  // ==========================================================================
  // Run: gated chains
  // ==========================================================================

  task automatic run_gating();
    logic [3:0]  chains;
    rca_config_t cfg;
    start_up();
    cfg = config_defaults();
    cfg.wake_period = 3;
    program_config(cfg);
    for (int n = 0; n < 16; n++) begin
      chains = (n < 15) ? 4'(n + 1) : 4'b0000;
      channel.drift(rng, 5.0, 5.0, 35.0);
      stim.rows_from_channel(channel, chains);
      stim.ltf_from_channel(channel, 8'hFF);
      if (n % 3 == 2) packet(chains, 4);
      else packet_with_refresh(chains, 4);
    end
    check_status("gating end");
  endtask

  // ==========================================================================
  // Run: 20 MHz and punctured packets (review R7)
  // ==========================================================================

  task automatic run_subband();
    logic [95:0]  full [1024];
    decision_t    reference;
    rca_config_t  cfg;
    bit           keep;
    start_up(15.0, 30.0);
    cfg = config_defaults();
    cfg.wake_period = 0;
    program_config(cfg);

    // Identical full-band packets
    stim.ltf_from_channel(channel, 8'hFF);
    full = stim.ltf;
    for (int n = 0; n < 3; n++) begin
      stim.ltf = full;
      packet_with_refresh(4'b1111);
    end
    scenario(factors_all(4'b1111, 65), "identical packets give factor 1.0");
    reference = last_decision;

    // 20 MHz on subchannel 0, punctured, 80 MHz, then full band again: the
    // other subchannels keep their estimates and the decision is unchanged
    for (int n = 0; n < 4; n++) begin
      stim.ltf_from_channel(channel, 8'h00);
      for (int t = 0; t < TONES; t++) begin
        case (n)
          0:       keep = t / 64 == 0;
          1:       keep = t / 64 != 2 && t / 64 != 5;
          2:       keep = t / 64 >= 4;
          default: keep = 1;
        endcase
        if (keep) begin
          stim.ltf[t]         = full[t];
          stim.ltf[TONES + t] = full[TONES + t];
        end
      end
      if (n % 2 == 0) packet(4'b1111);
      else packet_with_refresh(4'b1111);
      scenario(factors_all(4'b1111, 65), "narrow packet keeps the other subchannels");
      expect_equal("decision after a narrow packet", {last_decision.chains, last_decision.mcs, last_decision.streams},
                   {reference.chains, reference.mcs, reference.streams});
    end

    // 20 MHz packets at other levels
    for (int s = 0; s < SUBCHANNELS; s += 3) begin
      channel.drift(rng, 8.0, 5.0, 35.0);
      stim.ltf_from_channel(channel, 8'(1 << s));
      packet(4'b1111);
      stim.ltf_from_channel(channel, 8'hFF);
      packet_with_refresh(4'b1111);
    end
    check_status("subband end");
  endtask

  // ==========================================================================
  // Run: baselines and the forced wake (review R4, R8, V7)
  // ==========================================================================

  function automatic void set_snr(real db);
    for (int c = 0; c < CHAINS; c++) channel.snr_db[c] = db;
  endfunction

  task automatic run_baseline();
    logic [95:0]  access_point [1024];
    rca_config_t  cfg;
    int           factor_before [CHAINS][SUBCHANNELS];
    int           base_before [CHAINS][SUBCHANNELS];
    int           saved_est [CHAINS][SUBCHANNELS];
    int           starts;
    logic [3:0]   fade_chains [2];
    real          fade_snr [2];
    fade_chains = '{4'b0111, 4'b1000};
    fade_snr    = '{17.0, 25.0};
    start_up(25.0, 32.0);
    cfg = config_defaults();
    cfg.wake_period = 0;
    program_config(cfg);

    // R8: access point, foreign frame, access point
    set_snr(30.0);
    stim.ltf_from_channel(channel, 8'hFF);
    access_point = stim.ltf;
    packet_with_refresh(4'b1111);
    stim.ltf = access_point;
    packet_with_refresh(4'b1111);
    set_snr(12.0);
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    stim.ltf = access_point;
    packet(4'b1111);
    scenario(factors_all(4'b1111, 65), "access point after a foreign frame gets factor 1.0");

    // Refresh across a decision
    set_snr(28.0);
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    saved_est = model.sav_est;
    set_snr(16.0);
    stim.ltf_from_channel(channel, 8'hFF);
    fork
      send_packet(4'b1111, 0);
      begin
        wait_cycles(3);
        refresh(0, 511);
      end
    join
    wait_decision();
    wait_cycles(3);

    // V7: the rest of the refresh repeats address 511 after the decision,
    // which starts no refresh, so the baselines stay those of the packet
    // before
    starts = model.refresh_starts;
    refresh(511, 1023);
    scenario(model.refresh_starts == starts && model.sav_est != saved_est,
             "repeated address after a decision with new estimates");
    scenario(model.base_est == saved_est, "refresh across a decision keeps the earlier baseline");
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);

    // Refresh start in the cycle after dec_valid takes that decision's estimates
    set_snr(23.0);
    stim.ltf_from_channel(channel, 8'hFF);
    fork
      packet(4'b1111);
      begin
        do @(posedge clk); while (dec_valid !== 1'b1);
        refresh();
      end
    join
    scenario(refresh_start_cycle == dec_cycle + 1, "refresh start in the cycle after dec_valid");
    scenario(model.base_est == model.sav_est, "refresh after dec_valid takes that decision's estimates");
    set_snr(17.0);
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);

    // Faded chains, three and then one, so that every record fades once. The
    // next refresh start clears their baselines, and the next packet, at
    // another level, gets factor 1.0 where the old baseline gives another.
    foreach (fade_chains[i]) begin
      stim.ltf_from_channel(channel, 8'hFF);
      for (int t = 0; t < 2 * TONES; t++) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (fade_chains[i][c]) stim.ltf[t][24*c +: 24] = sample(rng.range(-3, 3), rng.range(-3, 3));
        end
      end
      packet(4'b1111);
      scenario(factors_all(fade_chains[i], 0), "faded chains get factor 0");
      set_snr(fade_snr[i]);
      stim.ltf_from_channel(channel, 8'hFF);
      packet_with_refresh(4'b1111);
      for (int c = 0; c < CHAINS; c++) begin
        for (int s = 0; s < SUBCHANNELS; s++) begin
          if (fade_chains[i][c])
            scenario(!model.base_valid[c][s] && model.factor[c][s] == 65 &&
                     factor_code(KIND_MEASURED, model.cur_est[c][s], 1, model.base_est[c][s]) != 65,
                     $sformatf("refresh after a fade clears the baseline of chain %0d subchannel %0d", c, s));
        end
      end
    end

    // Gated chain
    set_snr(20.0);
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    refresh();
    channel.snr_db[1] = 29.0;
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    factor_before = model.factor;
    base_before   = model.base_est;
    channel.snr_db[1] = 10.0;
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1101);
    refresh();
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1101);
    for (int s = 0; s < SUBCHANNELS; s++) begin
      scenario(model.factor[1][s] == factor_before[1][s] && factor_before[1][s] != 65, "gated chain keeps its factor");
      scenario(model.base_est[1][s] == base_before[1][s], "gated chain keeps its baseline");
    end

    // R4: first packets after a reset with two chains, then four, then a
    // 10 dB recovery; the store is refreshed only halfway at first
    core_reset_pulse(6, 0.4);
    wait_ready();
    set_snr(14.0);
    stim.ltf_from_channel(channel, 8'hFF);
    fork
      send_packet(4'b0011, 0);
      refresh(0, 599);
    join
    wait_decision();
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    scenario(last_decision.wake == 1 && !model.store_complete(), "incomplete store forces a wake");
    refresh(600, 1023);
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    scenario(last_decision.wake == 0, "complete store ends the forced wake");
    stim.rows_from_channel(channel, 4'b1111);
    refresh();
    channel.snr_db[3] = 24.0;
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    scenario(model.factor[3][0] >= 105 && model.factor[3][0] <= 129, "10 dB recovery gives a factor near 10");

    // Refresh not from address 0. Address 0 is held on the port while the
    // core is not ready after the reset, and must not count toward the fill.
    core_reset_pulse(5, 0.2);
    write_while_not_ready(0, ~model.store[0], 8);
    wait_ready();
    refresh(1, 1023);
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    packet(4'b1111);
    scenario(last_decision.wake == 1 && model.fill == 0, "refresh from address 1 leaves the store incomplete");
    refresh();
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    scenario(last_decision.wake == 0, "full refresh completes the store");
    check_status("baseline end");
  endtask

  // ==========================================================================
  // Run: arithmetic extremes (review R1)
  // ==========================================================================

  // A baseline packet at a set amplitude, a refresh with the given rows, and
  // a packet whose amplitude gives the factor code on the masked chains
  task automatic factor_case(logic [31:0] rows [CHAINS], logic [3:0] mask, int code, int base_amplitude = 40);
    int base_est;
    int target;
    int amplitude [CHAINS][SUBCHANNELS];
    int noise [CHAINS][SUBCHANNELS];
    stim.ltf_uniform(base_amplitude, 1);
    base_est = stim.directed_snr(base_amplitude, 1);
    packet(4'b1111);
    stim.rows_constant(rows);
    fork
      send_packet(4'b1111);
      begin
        wait_cycles(2);
        refresh();
      end
    join
    wait_decision();
    target = stim.amplitude_for_code(base_est, 1, code, int'($signed(model.core_cfg.meas_thr)));
    scenario(target > 0, $sformatf("an amplitude gives factor code %0d", code));
    foreach (amplitude[c, s]) begin
      amplitude[c][s] = mask[c] ? target : base_amplitude;
      noise[c][s]     = 1;
    end
    stim.ltf_directed(amplitude, noise);
    packet(4'b1111);
    scenario(factors_all(mask, code), $sformatf("factor code %0d reached", code));
  endtask

  task automatic run_extremes();
    logic [31:0]  rows [CHAINS];
    rca_config_t  cfg;
    int           hits;
    start_up();
    cfg = config_defaults();
    cfg.wake_period = 0;
    program_config(cfg);

    // R1: rank-one channel on two chains at factor code 75 (1.54) drives
    // A B - C^2 - D^2 negative
    rows[0] = store_row(-6, 0, -12, 0);
    rows[1] = store_row(-6, 0, -12, 0);
    rows[2] = 32'h0;
    rows[3] = 32'h0;
    hits = model.clamp_hits;
    factor_case(rows, 4'b0011, 75);
    scenario(model.clamp_hits > hits, "rank-one channel gives a negative cross term");

    // Rank one kept at factor 8 (h1 = h2 = 50+50j)
    rows[0] = store_row(50, 50, 50, 50);
    rows[1] = store_row(50, 50, 50, 50);
    rows[2] = 32'h0;
    rows[3] = 32'h0;
    model.max_exponent = 0;
    factor_case(rows, 4'b0011, 113);
    scenario(model.max_exponent >= 1, "factor 8 takes an exponent above 0");

    // Full-scale rows at factor 1.0 take exponent 1, since tre = 32768 does not
    // fit signed 16 bits. The rate cap is raised so that the rates show it.
    rows[0] = store_row(-128, -128, -128, -128);
    rows[1] = 32'h0;
    rows[2] = store_row(127, -128, -128, 127);
    rows[3] = 32'h0;
    cfg.rate_cap = 11'h7FF;
    program_config(cfg);
    model.max_exponent = 0;
    factor_case(rows, 4'b1111, 65, 3);
    scenario(model.max_exponent == 1, "full-scale rows at factor 1.0 take exponent 1");

    // The same rows at code 90 (factor 2.95) take exponent 2, which sets bit
    // 1 of the exponent, and every lane stays below the raised cap
    model.max_exponent = 0;
    factor_case(rows, 4'b1111, 90, 3);
    scenario(model.max_exponent == 2, "full-scale rows at factor 2.95 take exponent 2");
    cfg.rate_cap = config_defaults().rate_cap;
    program_config(cfg);

    // Full-scale rows at factor 16
    rows[0] = store_row(-128, -128, -128, -128);
    rows[1] = store_row(-128, -128, -128, -128);
    rows[2] = store_row(127, -128, -128, 127);
    rows[3] = store_row(-128, 127, 127, 127);
    model.max_exponent = 0;
    factor_case(rows, 4'b1111, 129, 3);
    scenario(model.max_exponent == 5, "full-scale rows at factor 16 take exponent 5");

    // One strong chain sets the exponent of the weak ones
    rows[0] = store_row(-128, -128, -128, -128);
    rows[1] = store_row(20, -15, 9, 30);
    rows[2] = store_row(-7, 3, 2, -5);
    rows[3] = store_row(60, 44, -35, 17);
    model.max_exponent = 0;
    factor_case(rows, 4'b0001, 129, 3);
    scenario(model.max_exponent == 5, "a strong chain at factor 16 sets exponent 5 for all chains");

    // Factor 1/16
    rows[0] = store_row(100, -90, 80, 70);
    rows[1] = store_row(-128, 5, 9, -128);
    rows[2] = store_row(3, 2, 1, 0);
    rows[3] = store_row(127, 127, 127, 127);
    factor_case(rows, 4'b1111, 1, 1500);

    // Full-scale L-LTF
    for (int t = 0; t < 2 * TONES; t++) stim.ltf[t] = {4{sample(-2048, -2048)}};
    packet(4'b1111);
    for (int t = 0; t < 2 * TONES; t++) stim.ltf[t] = {4{sample(t < TONES ? 2047 : -2048, t < TONES ? -2048 : 2047)}};
    packet(4'b1111);

    // Rate cap and threshold corners
    for (int n = 0; n < 4; n++) begin
      cfg = config_defaults();
      cfg.wake_period = 0;
      if (n == 0) cfg.rate_cap = 0;
      if (n == 1) cfg.rate_cap = 11'h7FF;
      for (int m = 0; m < MCS_COUNT; m++) begin
        if (n == 2) begin
          cfg.thr1[m] = 0;
          cfg.thr2[m] = 0;
        end
        if (n == 3) begin
          cfg.thr1[m] = 16'hFFFF;
          cfg.thr2[m] = 16'hFFFF;
        end
      end
      cfg.meas_thr = (n == 1) ? 12'h800 : 12'h7FF;
      program_config(cfg);
      stim.rows_from_channel(channel, 4'b1111);
      stim.ltf_from_channel(channel, 8'hFF);
      packet_with_refresh(4'b1111);
      if (n == 0 || n == 3) scenario(last_decision.wake == 1 && last_decision.wake_cause == 5'b10000,
                                     "no usable subset forces a wake");
      if (n == 2) scenario(last_decision.subset == 0 && last_decision.mcs == 13, "zero thresholds give MCS 13 on the first pair");
    end
    check_status("extremes end");
  endtask

  // ==========================================================================
  // Run: decision rules (review R9)
  // ==========================================================================

  task automatic run_decision();
    logic [95:0]  samples [1024];
    rca_config_t  cfg;
    int           best_pair;
    int           t1;
    int           t2;
    start_up(20.0, 30.0);
    cfg = config_defaults();
    cfg.wake_period = 0;
    program_config(cfg);

    // Weak chain 1
    channel.snr_db = '{30.0, 12.0, 24.0, 27.0};
    stim.rows_from_channel(channel, 4'b1111);
    stim.ltf_from_channel(channel, 8'hFF);
    samples = stim.ltf;
    packet_with_refresh(4'b1111);
    stim.ltf = samples;
    packet_with_refresh(4'b1111);
    stim.ltf = samples;
    packet(4'b1111);

    // R9: the best pair has one stream at MCS 8 and two streams at MCS 4,
    // both rate 72, and pair 0 reaches rate 72 with two streams only. The
    // tie within the best pair goes to one stream, and between the pairs to
    // fewer streams ahead of the lower index.
    best_pair = 0;
    for (int k = 1; k < 6; k++) if (model.last.hyp1[k] > model.last.hyp1[best_pair]) best_pair = k;
    scenario(best_pair > 0, "a higher-index pair rates above pair 0");
    t1 = model.last.hyp1[best_pair] / 64;
    t2 = model.last.hyp2[0] / 128;
    if (model.last.hyp2[best_pair] / 128 < t2) t2 = model.last.hyp2[best_pair] / 128;
    cfg = config_defaults();
    cfg.wake_period = 0;
    cfg.margin      = 0;
    for (int m = 0; m < MCS_COUNT; m++) begin
      cfg.thr1[m] = 16'hFFFF;
      cfg.thr2[m] = 16'hFFFF;
    end
    cfg.thr1[8] = 16'(t1);
    cfg.thr2[4] = 16'(t2);
    program_config(cfg);
    stim.ltf = samples;
    packet(4'b1111);
    scenario(last_decision.rate[best_pair] == 72 && last_decision.rate[0] == 72, "two pairs tie at rate 72");
    scenario(last_decision.subset == best_pair && last_decision.streams == 0 && last_decision.mcs == 8,
             "tie goes to one stream");

    // Pair 4 (chains 1 and 3) is the only pair at MCS 8 with one stream, rate
    // 72. Under margin 0 the decision keeps it ahead of the triples that
    // reach the same rate.
    channel.snr_db = '{12.0, 30.0, 12.0, 27.0};
    cfg = config_defaults();
    cfg.wake_period = 0;
    program_config(cfg);
    stim.rows_from_channel(channel, 4'b1111);
    stim.ltf_from_channel(channel, 8'hFF);
    samples = stim.ltf;
    packet_with_refresh(4'b1111);
    stim.ltf = samples;
    packet(4'b1111);
    best_pair = 0;
    for (int k = 1; k < 6; k++) if (model.last.hyp1[k] > model.last.hyp1[best_pair]) best_pair = k;
    scenario(best_pair == 4, "pair 4 rates above the other pairs");
    cfg.margin = 0;
    for (int m = 0; m < MCS_COUNT; m++) begin
      cfg.thr1[m] = 16'hFFFF;
      cfg.thr2[m] = 16'hFFFF;
    end
    cfg.thr1[8] = 16'(model.last.hyp1[4] / 64);
    program_config(cfg);
    stim.ltf = samples;
    packet(4'b1111);
    scenario(last_decision.subset == 4 && last_decision.rate[4] == 72 && last_decision.wake == 0,
             "pair 4 decided alone at rate 72");

    // Margin sweep
    for (int n = 0; n < 4; n++) begin
      cfg = config_defaults();
      cfg.wake_period = 8'(n == 3 ? 2 : 0);
      cfg.margin      = 8'(n * 85);
      program_config(cfg);
      for (int k = 0; k < 3; k++) begin
        channel.drift(rng, 6.0, 5.0, 35.0);
        stim.ltf_from_channel(channel, 8'hFF);
        packet_with_refresh(4'b1111);
      end
    end

    // Counters past 255: under wake_period 1 every decision is forced, and
    // CNT_A.FORCED and LAST.DECISIONS are read after each one
    cfg = config_defaults();
    cfg.wake_period = 1;
    program_config(cfg);
    stim.ltf_from_channel(channel, 8'hFF);
    while (model.forced < 257) packet(4'b1111);
    check_status("decision end");
  endtask

  // ==========================================================================
  // Run: AHB-Lite protocol
  // ==========================================================================

  task automatic expect_read(logic [9:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ahb_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", addr, value, expected, mask));
  endtask

  function automatic logic [31:0] field_mask(logic [9:0] addr);
    if (addr == ADDR_MEAS) return 32'h0000_0FFF;
    if (addr == ADDR_CAP) return 32'h0000_07FF;
    if (addr == ADDR_DECIDE) return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  task automatic run_ahb();
    ahb_xfer_t    list [$];
    logic [9:0]   config_addrs [$];
    logic [9:0]   unmapped [$];
    logic [31:0]  value;
    logic [31:0]  data;
    reset_all();

    config_addrs = '{ADDR_MEAS, ADDR_CAP, ADDR_DECIDE};
    for (int i = 0; i < 7; i++) begin
      config_addrs.push_back(ADDR_THR1 + 10'(4 * i));
      config_addrs.push_back(ADDR_THR2 + 10'(4 * i));
    end
    unmapped = '{10'h00C, 10'h01C, 10'h03C, 10'h05C, 10'h07C, 10'h090, 10'h0FC, 10'h12C, 10'h13C, 10'h16C, 10'h200, 10'h3FC};

    // Identity and defaults
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CTRL, 0);
    foreach (config_addrs[i]) expect_read(config_addrs[i], config_register(config_defaults(), config_addrs[i]));
    wait_cycles(40);
    expect_read(ADDR_STATUS, 32'h5);

    // Register fields
    for (int round = 0; round < 3; round++) begin
      foreach (config_addrs[i]) begin
        data = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0 : 32'(rng.next());
        ahb_write(config_addrs[i], data);
        // unused bits read as zero
        expect_read(config_addrs[i], data & field_mask(config_addrs[i]));
      end
    end

    // Unmapped and read-only addresses
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hDEAD_BEEF);
      expect_read(unmapped[i], 0);
    end
    ahb_write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, ID_VALUE);
    ahb_write(ADDR_LAST, 32'hFFFF_FFFF);
    ahb_write(ADDR_CNT_A, 32'hFFFF_FFFF);
    ahb_write(ADDR_HYP1, 32'hFFFF_FFFF);
    expect_read(ADDR_LAST, 0);
    expect_read(ADDR_CNT_A, 0);
    expect_read(ADDR_HYP1, 0);
    ahb_write(ADDR_STATUS, 32'h0);
    expect_read(ADDR_STATUS, 32'h5);
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_read(ADDR_STATUS, 32'h5);

    // CFG_BUSY from the cycle after the data phase of a COMMIT write
    list = {};
    list.push_back(xfer(1, ADDR_CTRL, 32'h1));
    list.push_back(xfer(0, ADDR_STATUS));
    list.push_back(xfer(0, ADDR_CTRL));
    ahb_run(list, list);
    expect_equal("STATUS right after a COMMIT write", list[1].rdata, 32'h7);
    expect_equal("CTRL read after a COMMIT write", list[2].rdata, 0);
    wait_config();
    repeat (20) @(posedge hclk);
    expect_read(ADDR_STATUS, 32'h5);
    list = {};
    list.push_back(xfer(1, ADDR_CTRL, 32'h1));
    list.push_back(xfer(0, ADDR_ID, 0, 3'd2, HTRANS_IDLE));
    list.push_back(xfer(0, ADDR_STATUS));
    ahb_run(list, list);
    expect_equal("STATUS in the second cycle after a COMMIT write", list[2].rdata, 32'h7);
    wait_config();
    repeat (20) @(posedge hclk);
    expect_read(ADDR_STATUS, 32'h5);

    // Illegal sizes and alignments
    ahb_write(ADDR_MEAS, 32'h0000_0123);
    list = {};
    list.push_back(xfer(1, ADDR_MEAS, 32'h0000_0FFF, 3'd0));
    list.push_back(xfer(1, ADDR_MEAS, 32'h0000_0FFF, 3'd1));
    list.push_back(xfer(1, ADDR_MEAS, 32'h0000_0FFF, 3'd3));
    list.push_back(xfer(1, ADDR_MEAS + 10'd1, 32'h0000_0FFF));
    list.push_back(xfer(1, ADDR_MEAS + 10'd2, 32'h0000_0FFF));
    list.push_back(xfer(1, ADDR_MEAS + 10'd3, 32'h0000_0FFF));
    list.push_back(xfer(0, ADDR_MEAS, 0, 3'd1));
    list.push_back(xfer(0, ADDR_ID + 10'd2));
    list.push_back(xfer(0, ADDR_MEAS));
    list.push_back(xfer(1, ADDR_CTRL + 10'd1, 32'h1));
    list.push_back(xfer(0, ADDR_MEAS));
    ahb_run(list, list);
    foreach (list[i]) begin
      if (i < 8 || i == 9) expect_equal($sformatf("ERROR on illegal transfer %0d", i), list[i].error, 1);
    end
    expect_equal("MEAS after illegal writes", list[8].rdata & 32'hFFF, 32'h123);
    expect_equal("MEAS after an unaligned commit", list[10].rdata & 32'hFFF, 32'h123);
    ahb_read(ADDR_STATUS, value);
    expect_equal("STATUS.CFG_BUSY after an unaligned commit", value[1], 0);

    // Read behind a write
    list = {};
    list.push_back(xfer(1, ADDR_CAP, 32'h0000_0155));
    list.push_back(xfer(0, ADDR_CAP));
    list.push_back(xfer(1, ADDR_THR2 + 10'd8, 32'hA5A5_5A5A));
    list.push_back(xfer(0, ADDR_THR2 + 10'd8));
    list.push_back(xfer(1, ADDR_THR2 + 10'd8, 32'h1234_5678, 3'd2, HTRANS_SEQ));
    list.push_back(xfer(0, ADDR_THR2 + 10'd8, 0, 3'd2, HTRANS_SEQ));
    list.push_back(xfer(0, ADDR_ID));
    ahb_run(list, list);
    expect_equal("read after write, CAP", list[1].rdata & 32'h7FF, 32'h155);
    expect_equal("read after write, THR2_2", list[3].rdata, 32'hA5A5_5A5A);
    expect_equal("read after write, THR2_2 sequential", list[5].rdata, 32'h1234_5678);
    expect_equal("ID back to back", list[6].rdata, ID_VALUE);

    // Idle, busy and other-slave transfers
    ahb_write(ADDR_THR1, 32'h1111_1111);
    list = {};
    list.push_back(xfer(1, ADDR_THR1, 32'h2222_2222, 3'd2, HTRANS_IDLE));
    list.push_back(xfer(1, ADDR_THR1, 32'h3333_3333, 3'd2, HTRANS_BUSY));
    list.push_back(xfer(1, ADDR_THR1, 32'h4444_4444, 3'd2, HTRANS_NONSEQ, 0));
    list.push_back(xfer(0, ADDR_THR1));
    list.push_back(xfer(1, ADDR_MEAS, 32'h0, 3'd2, HTRANS_NONSEQ, 0, 3));
    list.push_back(xfer(1, ADDR_THR1 + 10'd4, 32'h5555_5555));
    list.push_back(xfer(0, ADDR_THR1 + 10'd4));
    list.push_back(xfer(0, ADDR_MEAS, 0, 3'd2, HTRANS_NONSEQ, 0, 1));
    list.push_back(xfer(0, ADDR_THR1 + 10'd4));
    list.push_back(xfer(1, ADDR_MEAS + 10'd2, 32'h0, 3'd2, HTRANS_NONSEQ, 0, 2));
    list.push_back(xfer(1, ADDR_THR1 + 10'd8, 32'h6666_6666));
    list.push_back(xfer(0, ADDR_THR1 + 10'd8));
    ahb_run(list, list);
    expect_equal("THR1_0 after idle, busy and unselected writes", list[3].rdata, 32'h1111_1111);
    expect_equal("THR1_1 written behind a wait of another slave", list[6].rdata, 32'h5555_5555);
    expect_equal("THR1_1 read behind a wait of another slave", list[8].rdata, 32'h5555_5555);
    expect_equal("THR1_2 written behind a wait of another slave", list[11].rdata, 32'h6666_6666);

    // Legal write behind an ERROR
    list = {};
    list.push_back(xfer(1, ADDR_CAP + 10'd2, 32'h0));
    list.push_back(xfer(1, ADDR_CAP, 32'h0000_0321));
    list.push_back(xfer(0, ADDR_CAP));
    ahb_run(list, list);
    expect_equal("CAP written after an ERROR", list[2].rdata & 32'h7FF, 32'h321);

    // Configuration to a packet
    program_config(stim.random_config());
    channel = new();
    channel.randomize_channel(rng, 10.0, 30.0);
    stim.rows_from_channel(channel, 4'b1111);
    refresh();
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);
    packet_with_refresh(4'b1111);
    check_status("ahb end");
  endtask

  // ==========================================================================
  // Run: two-stream rates at the rate cap
  // ==========================================================================

  // Full-scale rows on chains 0 and 1 at factor code 129 give det about
  // 1.09e12, so L(det) = 2,559 with la = 1,280 and lb = 1,279. Both MMSE
  // streams then reach every cap up to 1,279. An L(det) held at 2,047 would
  // leave ld - la = 767, below the default cap.
  task automatic run_rate_cap();
    logic [31:0]  rows [CHAINS];
    int           caps [3];
    int           rate2;
    logic [31:0]  hyp2;
    rca_config_t  cfg;
    caps = '{768, 895, 2047};
    reset_all();
    rows = '{32'h8080_807F, 32'h8080_7F80, 32'h0, 32'h0};
    stim.rows_constant(rows);
    refresh();

    // Baseline packet and its refresh
    stim.ltf_noisy('{16, 16, 0, 0}, 8.0);
    packet(4'b0011);
    refresh();

    // Packets 15.6 dB stronger, one per cap
    foreach (caps[i]) begin
      cfg = config_defaults();
      cfg.rate_cap = 11'(caps[i]);
      program_config(cfg);
      stim.ltf_noisy('{96, 96, 0, 0}, 8.0);
      packet(4'b0011);
      scenario(factors_all(4'b0011, 129), "chains 0 and 1 at factor code 129");
      rate2 = ((caps[i] < 1280) ? caps[i] : 1280) + ((caps[i] < 1279) ? caps[i] : 1279);
      wait_checks();
      ahb_read(ADDR_HYP2, hyp2);
      expect_equal($sformatf("HYP2_0 at rate_cap %0d", caps[i]), hyp2, GROUPS * rate2);
      expect_equal($sformatf("chains, MCS, streams and wake at rate_cap %0d", caps[i]),
                   {dec_chains, dec_mcs, dec_streams, dec_wake}, {4'b0011, 4'd13, 1'b1, 1'b0});
    end
    check_status("rate cap end");
  endtask

  // ==========================================================================
  // Run: refresh start while the factors form
  // ==========================================================================

  // Writes of address 1,023 and then 800, accepted x - 1 and x cycles after
  // the next fft_tlast beat. The driver raises fft_tlast one cycle before
  // that beat is accepted.
  task automatic window_pair(int x);
    @(posedge fft_tlast);
    repeat (x - 1) @(posedge clk);
    window_writes = 2;
    store_write(1023, model.store[1023]);
    store_write(800, model.store[800]);
  endtask

  // Packet B is 6 to 9 dB stronger than the packet before it and C is 6 to
  // 9 dB weaker than B. The write to 800 after C's fft_tlast beat starts a
  // refresh, which moves the baselines from the packet before B to B.
  task automatic run_refresh_window();
    rca_config_t  cfg;
    real          level [CHAINS];
    real          drop;
    int           required;
    int           first_offset;
    int           last_offset;
    first_offset = 1;
    last_offset  = 40;
    required     = 0;
    reset_all();
    cfg = config_defaults();
    cfg.wake_period = 0;
    program_config(cfg);
    channel = new();
    channel.randomize_channel(rng, 12.0, 20.0);
    level = channel.snr_db;
    stim.rows_from_channel(channel, 4'b1111);
    refresh();
    stim.ltf_from_channel(channel, 8'hFF);
    packet(4'b1111);

    for (int x = first_offset; x <= last_offset; x++) begin
      // Refresh, then packet B
      refresh();
      for (int c = 0; c < CHAINS; c++) channel.snr_db[c] += 6.0 + 3.0 * rng.uniform();
      stim.ltf_from_channel(channel, 8'hFF);
      packet(4'b1111);

      // Packet C and the writes after its fft_tlast beat
      for (int c = 0; c < CHAINS; c++) begin
        drop = channel.snr_db[c] - level[c] + 3.0 * rng.uniform() - 1.5;
        channel.snr_db[c] -= (drop < 6.0) ? 6.0 : (drop > 9.0) ? 9.0 : drop;
      end
      stim.ltf_from_channel(channel, 8'hFF);
      window_outcome = "";
      window_cycles  = {};
      fork
        send_packet(4'b1111);
        window_pair(x);
      join
      wait_decision();
      wait_checks();
      scenario(window_cycles.size() == 2 && window_cycles[0] == tlast_cycle + x - 1 && window_cycles[1] == tlast_cycle + x,
               $sformatf("writes accepted %0d and %0d cycles after the fft_tlast beat", x - 1, x));
      scenario((last_decision.wake_cause & 5'b11011) == 0, "the writes are the only wake cause");
      if (window_outcome == "") begin
        required++;
        window_outcome = "old baselines, as required";
      end
      $display("refresh start %0d cycles after the fft_tlast beat: %s, wake %0d", x, window_outcome, held.wake);
    end
    $display("refresh starts after the fft_tlast beat: %0d on the new baselines, %0d on the old, %0d on the old as required",
             early_matches, late_matches, required);
    check_status("refresh window end");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.893;
    cfg_window = 16.0 * clk_period + 8.0 * HCLK_PERIOD + 5.0;
    rng     = new(longint'(seed) + longint'(test_name.len()) * 1000);
    stim    = new(rng);
    model   = new();
    reg_cfg = config_defaults();
    fabric_up             = 0;
    dec_cycle             = -10;
    tlast_cycle           = -10;
    last_pass_write_cycle = -100000;
    refresh_start_cycle   = -100000;
    core_in_reset         = 1;
    core_rise_cycle       = -10;
    run_clocks();
    fork
      status_checker();
    join_none

    // The sign-off takes at most twelve runs of the bench, so the extremes
    // and baseline runs also carry the two runs that follow them below.
    case (test_name)
      "workload":     run_workload();
      "contention":   run_contention();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "abort":        run_abort();
      "config":       run_config();
      "gating":       run_gating();
      "subband":      run_subband();
      "baseline": begin
        run_baseline();
        run_refresh_window();
      end
      "extremes": begin
        run_extremes();
        run_rate_cap();
      end
      "decision":     run_decision();
      "ahb":          run_ahb();
      "rate_cap":     run_rate_cap();
      "refresh_window": run_refresh_window();
      default:        fail({"unknown test ", test_name});
    endcase
    wait_checks();
    wait_cycles(20);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    int packets;
    string name;
    packets = 32;
    void'($value$plusargs("packets=%d", packets));
    void'($value$plusargs("test=%s", name));
    // 257 forced wakes in the decision run
    if (name == "decision") packets += 300;
    // two packets and a refresh for each of 40 offsets
    if (name == "refresh_window" || name == "baseline") packets += 60;
    #(200.0e3 + 4.0e3 * packets);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
