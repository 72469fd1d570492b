// Engine testbench

`timescale 1ns / 1ps

module sle_engine_tb;

  import sle_model_pkg::*;

  // run settings
  string test_name = "basic";
  int seed = 1;
  real eclk_period = 1.0;
  real fclk_period = 2.0;
  real fclk_phase = 0.3;
  real eclk_drive = 0.1;
  real fclk_drive = 0.2;
  real watchdog_ns = 200000.0;
  bit settings_done = 0;
  bit checks_on = 0;
  string fault = "";

  // ports
  logic eclk = 0;
  logic fclk = 0;
  logic erst_n = 0;
  logic frst_n = 0;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic rail_req;
  logic rail_ack = 0;
  logic [39:0] stim_data = '0;
  logic stim_valid = 0;
  logic stim_ready;
  logic [39:0] resp_data;
  logic resp_valid;
  logic resp_ready = 0;
  logic [287:0] trace_in = '0;
  logic [287:0] trace_out;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;

  sle_engine dut (
    .eclk(eclk),
    .fclk(fclk),
    .erst_n(erst_n),
    .frst_n(frst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .rail_req(rail_req),
    .rail_ack(rail_ack),
    .stim_data(stim_data),
    .stim_valid(stim_valid),
    .stim_ready(stim_ready),
    .resp_data(resp_data),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .trace_in(trace_in),
    .trace_out(trace_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sle_model model = new();

  // messages
  int errors = 0;
  int max_errors = 12;

  function automatic void note(string text);
    $display("[%10.3f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= max_errors) $display("BENCH FAIL [%10.3f ns] %s", $realtime, text);
    if (errors == max_errors) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // random numbers, one stream per process so that runs repeat
  int unsigned test_random = 1;
  int unsigned stim_random = 2;
  int unsigned resp_random = 3;
  int unsigned trace_random = 4;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned rand32();
    return next_random(test_random);
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 12;
    if (fault == "reset_edges") begin
      engine_idle_edge--;
      fabric_idle_edge--;
      rail_low_edge--;
      last_beat_edge--;
    end
    if (!$value$plusargs("period_ns=%f", eclk_period)) eclk_period = 1.0;
    fclk_period = 2.0 * eclk_period;

    // run fclk 0.99 percent fast in the AHB run to walk every phase against eclk
    if (test_name == "ahb") fclk_period = fclk_period * 0.9901;
    test_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ test_name.len();
    stim_random = test_random ^ 32'h5A5A_1234;
    resp_random = test_random ^ 32'h00C0_FFEE;
    trace_random = test_random ^ 32'h1357_9BDF;
    void'(rand32());
    fclk_phase = fclk_period * (0.137 + 0.618 * ((seed * 7 + test_name.len()) % 10) / 10.0) + 0.011;
    eclk_drive = 0.1 * eclk_period;
    fclk_drive = 0.1 * fclk_period;
    note($sformatf("test %s seed %0d eclk %.3f ns fclk %.4f ns phase %.3f ns", test_name, seed, eclk_period, fclk_period, fclk_phase));
    settings_done = 1;
  end

  initial begin
    wait (settings_done);
    forever begin
      #(eclk_period / 2.0);
      eclk = ~eclk;
    end
  end

  initial begin
    wait (settings_done);
    #(fclk_phase);
    forever begin
      fclk = ~fclk;
      #(fclk_period / 2.0);
    end
  end

  longint eclk_count = 0;
  always @(posedge eclk) eclk_count <= eclk_count + 1;

  // watchdog
  initial begin
    wait (settings_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %.0f ns", test_name, watchdog_ns));
    end_run();
  end

  // optional transfer trace
  bit ahb_trace = 0;
  initial ahb_trace = $test$plusargs("ahb_trace");

  always @(posedge fclk) begin
    if (ahb_trace) begin
      $display("[%10.3f ns] ahb sel %b addr %h trans %0d write %b size %0d ready %b wdata %h | readyout %b resp %b rdata %h",
               $realtime, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hready, ahb_hwdata,
               ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
  end

  // ---------------------------------------------------------------------------
  // Rail regulator

  real rail_rise_ns = 40.0;
  real rail_fall_ns = 40.0;
  bit rail_fault = 0;
  real rail_ack_changed = 0.0;

  initial begin
    wait (settings_done);
    forever begin
      wait (rail_req === 1'b1 && !rail_fault);
      #(rail_rise_ns);
      if (rail_req === 1'b1 && !rail_fault) begin
        rail_ack = 1;
      end
      wait (rail_req !== 1'b1 || rail_fault);
      if (!rail_fault) begin
        #(rail_fall_ns);
      end
      rail_ack = 0;
    end
  end

  always @(rail_ack) rail_ack_changed = $realtime;

  // ---------------------------------------------------------------------------
  // Rail handshake rules

  bit unpark_armed = 0;
  bit park_armed = 0;
  real erst_rise_time = 0.0;
  real test_mode_fall_time = -1000.0;
  int resp_outstanding = 0;

  always @(posedge erst_n) erst_rise_time = $realtime;
  always @(negedge test_mode) test_mode_fall_time = $realtime;

  always @(posedge rail_req) begin
    if (checks_on && erst_n && !test_mode) begin
      if (rail_ack !== 1'b0 || $realtime - rail_ack_changed < 2.0 * eclk_period) begin
        fail("rail_req rose while rail_ack was not seen low");
      end
      if (!unpark_armed) begin
        fail("rail_req rose with no UNPARK taken");
      end
    end
    unpark_armed = 0;
  end

  always @(negedge rail_req) begin
    if (checks_on && erst_n && !test_mode && $realtime - test_mode_fall_time > 5.0
        && $realtime - erst_rise_time > 10.0 && !rail_fault) begin
      if (rail_ack !== 1'b1) begin
        fail("rail_req fell while rail_ack was low");
      end
      if (!park_armed) begin
        fail("rail_req fell with no PARK taken");
      end
      if (resp_outstanding > 0) begin
        fail($sformatf("rail_req fell with %0d response beats still owed", resp_outstanding));
      end
    end
    park_armed = 0;
  end

  // ---------------------------------------------------------------------------
  // Port checks

  // Port outputs under reset. Each port's outputs go idle at the given edge of its own
  // clock after its reset pin falls, counted from power-up for the first reset.
  int engine_idle_edge = ENGINE_PORT_IDLE_EDGE;
  int fabric_idle_edge = FABRIC_IDLE_EDGE;
  int rail_low_edge = RAIL_REQ_LOW_EDGE;
  int last_beat_edge = ENGINE_LAST_BEAT_EDGE;
  int erst_edges = 0;
  int frst_edges = 0;
  real eclk_rise_time = -1.0;
  real fclk_rise_time = -1.0;

  always @(negedge erst_n) erst_edges = 0;
  always @(negedge frst_n) frst_edges = 0;

  // handshakes as the ports show them at each eclk edge
  bit edge_log = 0;
  int edge_stim_taken = 0;
  logic [39:0] edge_resp [$];
  int edge_late_stim = 0;
  int edge_late_resp = 0;
  int edge_last_stim = 0;
  int edge_last_resp = 0;

  always @(posedge eclk) begin
    eclk_rise_time = $realtime;
    if (!erst_n) erst_edges++;
    if (edge_log) begin
      if (stim_valid === 1'b1 && stim_ready === 1'b1) begin
        edge_stim_taken++;
        if (erst_n === 1'b0) begin
          edge_late_stim++;
          edge_last_stim = erst_edges;
        end
      end
      if (resp_valid === 1'b1 && resp_ready === 1'b1) begin
        edge_resp.push_back(resp_data);
        if (erst_n === 1'b0) begin
          edge_late_resp++;
          edge_last_resp = erst_edges;
        end
      end
    end
  end

  always @(posedge fclk) begin
    fclk_rise_time = $realtime;
    if (!frst_n) frst_edges++;
  end

  always @(negedge eclk) begin
    if ($realtime > 1.0 && erst_n === 1'b0 && erst_edges >= engine_idle_edge && (stim_ready !== 1'b0 || resp_valid !== 1'b0)) begin
      fail($sformatf("stim_ready %b resp_valid %b, not low %0d eclk edges after erst_n fell", stim_ready, resp_valid, erst_edges));
    end
    if ($realtime > 1.0 && erst_n === 1'b0 && erst_edges >= rail_low_edge && test_mode === 1'b0 && rail_req !== 1'b0) begin
      fail($sformatf("rail_req %b, not low %0d eclk edges after erst_n fell", rail_req, erst_edges));
    end
    if (checks_on && erst_n === 1'b1 && ($isunknown(stim_ready) || $isunknown(resp_valid) || $isunknown(rail_req))) begin
      fail("stim_ready, resp_valid or rail_req unknown after reset");
    end
  end

  always @(negedge fclk) begin
    if ($realtime > 1.0 && frst_n === 1'b0 && frst_edges >= fabric_idle_edge && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)) begin
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b ahb_hrdata %h, not high with OKAY and 0 %0d fclk edges after frst_n fell",
                     ahb_hreadyout, ahb_hresp, ahb_hrdata, frst_edges));
    end
    if (checks_on && frst_n === 1'b1 && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
      fail("ahb_hreadyout or ahb_hresp unknown after reset");
    end
  end

  // check that registered outputs move only on their clock's edge
  logic [1:0] engine_outputs = 2'b00;
  logic [33:0] fabric_outputs = {2'b10, 32'd0};

  always @(stim_ready or resp_valid) begin
    if ({stim_ready, resp_valid} !== engine_outputs) begin
      if (checks_on && $realtime - eclk_rise_time > 0.0005) begin
        fail($sformatf("stim_ready %b resp_valid %b changed %.3f ns after an eclk edge (erst_n %b)", stim_ready, resp_valid,
                       $realtime - eclk_rise_time, erst_n));
      end
      engine_outputs = {stim_ready, resp_valid};
    end
  end

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata) begin
    if ({ahb_hreadyout, ahb_hresp, ahb_hrdata} !== fabric_outputs) begin
      if (checks_on && $realtime - fclk_rise_time > 0.0005) begin
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b ahb_hrdata %h changed %.3f ns after an fclk edge (frst_n %b)", ahb_hreadyout,
                       ahb_hresp, ahb_hrdata, $realtime - fclk_rise_time, frst_n));
      end
      fabric_outputs = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
    end
  end

  // trace bus: two fclk stages, no reset
  logic [287:0] trace_recent = '0;
  logic [287:0] trace_old = '0;
  int fclk_edges = 0;
  int trace_errors = 0;

  initial begin
    wait (settings_done);
    forever begin
      @(posedge fclk);
      trace_old = trace_recent;
      trace_recent = trace_in;
      fclk_edges++;
      #(fclk_drive);
      for (int i = 0; i < 9; i++) begin
        trace_in[32*i +: 32] = next_random(trace_random);
      end
    end
  end

  always @(negedge fclk) begin
    if (fclk_edges >= 3 && trace_out !== trace_old && trace_errors < 3) begin
      trace_errors++;
      fail($sformatf("trace_out is not trace_in two fclk cycles late: seen %h expected %h", trace_out[31:0], trace_old[31:0]));
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus driver

  logic [39:0] stim_queue [$];
  logic [39:0] stim_seen [$];
  int stim_gap_pct = 0;
  real stim_last_time = 0.0;

  // With stim_decoys set, the source uses every cycle in which stim_ready is low to raise
  // stim_valid with a beat that is not in the step, to change it, to offer the next beat or
  // to drop stim_valid again, so that beats are offered, changed and withdrawn in cycles
  // without a transfer.
  bit stim_decoys = 0;
  bit stim_decoy_shown = 0;
  int stim_decoy_cycles = 0;
  int stim_withdrawals = 0;

  initial begin
    bit took;
    bit offered;
    logic [39:0] offered_data;
    wait (settings_done);
    forever begin
      @(negedge eclk);
      took = 0;
      if (stim_valid && stim_ready === 1'b1) begin
        if (stim_decoy_shown) begin
          fail("decoy stimulus beat transferred: stim_ready was low after the edge and high before the next");
        end else if (stim_queue.size() == 0) begin
          fail("stimulus beat taken with nothing offered");
        end else begin
          stim_seen.push_back(stim_queue.pop_front());
        end
        took = 1;
      end
      @(posedge eclk);
      if (took) stim_last_time = $realtime;
      #(eclk_drive);
      offered = stim_valid && !took;
      offered_data = stim_data;
      stim_decoy_shown = 0;
      if (stim_decoys && stim_queue.size() > 0 && stim_ready === 1'b0) begin

        // raise stim_valid with a decoy, then drop it, change it or offer the next beat
        case (offered ? next_random(stim_random) % 5 : 1)
          0: begin
            stim_valid = 0;
            stim_data = {next_random(stim_random), next_random(stim_random)};
          end
          1, 2: begin
            stim_valid = 1;
            stim_data = {next_random(stim_random), next_random(stim_random)};
            stim_decoy_shown = 1;
            stim_decoy_cycles++;
          end
          default: begin
            stim_valid = 1;
            stim_data = stim_queue[0];
          end
        endcase
        if (offered && (!stim_valid || stim_data !== offered_data)) stim_withdrawals++;
      end else if (stim_queue.size() > 0 && (next_random(stim_random) % 100) >= stim_gap_pct) begin
        stim_valid = 1;
        stim_data = stim_queue[0];
      end else begin
        stim_valid = 0;
        stim_data = {next_random(stim_random), next_random(stim_random)};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response monitor

  logic [39:0] resp_seen [$];
  longint resp_edges [$];
  bit resp_open = 0;
  bit resp_cancel_ok = 0;
  bit resp_gapless = 0;
  bit resp_begun = 0;
  int resp_ready_pct = 100;
  real resp_first_time = -1.0;
  bit resp_holding = 0;
  logic [39:0] resp_held_data = '0;

  initial begin
    bit took;
    wait (settings_done);
    forever begin
      @(negedge eclk);
      took = 0;
      if (checks_on && erst_n === 1'b1 && resp_valid === 1'b1) begin
        if (!resp_open) begin
          fail("resp_valid high with no response owed");
        end
        resp_begun = 1;
        if (resp_holding && resp_data !== resp_held_data) begin
          fail($sformatf("resp_data changed while held: %h to %h", resp_held_data, resp_data));
        end
        if (resp_ready) begin
          took = 1;
          resp_holding = 0;
          if (resp_outstanding <= 0) begin
            fail("extra response beat");
          end else begin
            resp_outstanding--;
          end
          resp_seen.push_back(resp_data);
          resp_edges.push_back(eclk_count);
        end else begin
          resp_holding = 1;
          resp_held_data = resp_data;
        end
      end else begin
        if (resp_holding && erst_n === 1'b1 && !resp_cancel_ok) begin
          fail("resp_valid fell before its beat was taken");
        end
        if (checks_on && resp_gapless && resp_begun && resp_outstanding > 0 && erst_n === 1'b1) begin
          fail($sformatf("resp_valid low in mid-response after %0d beats, with %0d still owed", resp_seen.size(), resp_outstanding));
        end
        resp_holding = 0;
      end
      @(posedge eclk);
      if (took && resp_first_time < 0.0) resp_first_time = $realtime;
      #(eclk_drive);
      resp_ready = (next_random(resp_random) % 100) < resp_ready_pct;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    logic [15:0] addr;
    logic [31:0] wdata;
    bit write;
    logic [2:0] size;
    logic [1:0] trans;
    bit select;
    int other_waits;
    int expect_error;
    bit check_data;
    logic [31:0] expect_data;
  } ahb_op_t;

  typedef struct {
    logic [31:0] rdata;
    bit error;
    bit done;
    int waits;
    real address_time;
    real done_time;
  } ahb_result_t;

  ahb_op_t ahb_ops [$];
  ahb_result_t ahb_results [$];
  bit ahb_active = 0;
  bit ahb_abandoned = 0;
  bit ahb_start_now = 0;
  int ahb_data_index = -1;
  int ahb_max_waits = 3000;
  bit other_phase = 0;
  int other_wait_left = 0;

  assign ahb_hready = other_phase ? (other_wait_left == 0) : ahb_hreadyout;

  // the slave's state as the bench knows it
  bit busy_view = 0;
  int power_view = 0;
  bit record_known [8192];

  // ---------------------------------------------------------------------------
  // Steps

  logic [39:0] stimulus [$];
  logic [4:0] saved_nodes [TILES][NODES];
  logic [31:0] stored_records [TILES][WORDS][LANES];

  // node slots and switch types
  localparam int VDD = 0;
  localparam int GND = 1;
  localparam int IN_A = 2;
  localparam int IN_B = 3;
  localparam int IN_C = 4;
  localparam int IN_D = 5;
  localparam int NMOS = 1;
  localparam int PMOS = 2;
  localparam int ALWAYS = 3;

  // ---------------------------------------------------------------------------
  // Common register images

  logic [31:0] export_select [4];
  logic [31:0] import_source [4];
  logic [4:0] stim_target [32];
  logic [4:0] resp_source [32];

  // ---------------------------------------------------------------------------
  // Reset pulses

  real reset_low_ns = RESET_LOW_NS;
  real reset_assert_time = 0.0;

  // Inputs that the bench procedures drive. A process here applies them, because Verilator
  // does not pass a class method's write to a module variable on to the logic that reads it.
  event apply_inputs;
  logic next_ahb_hsel = 0;
  logic [15:0] next_ahb_haddr = '0;
  logic [1:0] next_ahb_htrans = '0;
  logic next_ahb_hwrite = 0;
  logic [2:0] next_ahb_hsize = 3'd2;
  logic [31:0] next_ahb_hwdata = '0;
  bit next_other_phase = 0;
  int next_other_wait_left = 0;
  logic next_erst_n = 0;
  logic next_frst_n = 0;
  logic next_test_mode = 0;
  bit next_rail_fault = 0;

  always @(apply_inputs) begin
    ahb_hsel = next_ahb_hsel;
    ahb_haddr = next_ahb_haddr;
    ahb_htrans = next_ahb_htrans;
    ahb_hwrite = next_ahb_hwrite;
    ahb_hsize = next_ahb_hsize;
    ahb_hwdata = next_ahb_hwdata;
    other_phase = next_other_phase;
    other_wait_left = next_other_wait_left;
    erst_n = next_erst_n;
    frst_n = next_frst_n;
    test_mode = next_test_mode;
    rail_fault = next_rail_fault;
  end

  // ---------------------------------------------------------------------------
  // Bench procedures

  // Keep the procedures in a class, because Verilator copies a module task into every caller.
  class bench_procedures;

    // clock waits
    task automatic eclk_cycles(int count);
      repeat (count) @(posedge eclk);
    endtask

    task automatic fclk_cycles(int count);
      repeat (count) @(posedge fclk);
    endtask

    // move to just after an eclk edge, where the bench changes asynchronous inputs
    task automatic align_eclk();
      @(posedge eclk);
      #(eclk_drive);
    endtask

    function automatic void drive_address(int index);
      if (index < ahb_ops.size()) begin
        next_ahb_hsel = ahb_ops[index].select;
        -> apply_inputs;
        next_ahb_haddr = ahb_ops[index].addr;
        -> apply_inputs;
        next_ahb_htrans = ahb_ops[index].trans;
        -> apply_inputs;
        next_ahb_hwrite = ahb_ops[index].write;
        -> apply_inputs;
        next_ahb_hsize = ahb_ops[index].size;
        -> apply_inputs;
      end else begin
        next_ahb_hsel = 0;
        -> apply_inputs;
        next_ahb_htrans = 2'b00;
        -> apply_inputs;
        next_ahb_haddr = 16'(rand32());
        -> apply_inputs;
        next_ahb_hwrite = rand32() % 2;
        -> apply_inputs;
        next_ahb_hsize = 3'd2;
        -> apply_inputs;
      end
    endfunction

    function automatic void finish_op(int index, logic response, logic [31:0] data, bit error_first_cycle);
      ahb_op_t op;
      op = ahb_ops[index];
      ahb_results[index].done = 1;
      ahb_results[index].error = (response === 1'b1);
      ahb_results[index].rdata = data;
      if (!op.select || !op.trans[1]) begin
        if (op.select && (response !== 1'b0 || ahb_results[index].waits != 0)) begin
          fail($sformatf("IDLE or BUSY transfer to %h not answered with a zero-wait OKAY", op.addr));
        end
        return;
      end
      if (response !== 1'b0 && response !== 1'b1) begin
        fail($sformatf("ahb_hresp unknown for %s %h", op.write ? "write" : "read", op.addr));
        return;
      end
      if (response && !error_first_cycle) begin
        fail($sformatf("ERROR for %h is not a two-cycle response", op.addr));
      end
      if (op.expect_error == 0 && response) begin
        fail($sformatf("%s %h size %0d data %h: ERROR where OKAY was expected, after %0d wait states", op.write ? "write" : "read", op.addr, op.size, op.wdata, ahb_results[index].waits));
      end
      if (op.expect_error == 1 && !response) begin
        fail($sformatf("%s %h size %0d data %h: OKAY where ERROR was expected", op.write ? "write" : "read", op.addr, op.size, op.wdata));
      end
      if (!response && !op.write && op.check_data && data !== op.expect_data) begin
        fail($sformatf("read %h returned %h, expected %h", op.addr, data, op.expect_data));
      end
    endfunction

    // carry out every queued transfer, pipelined
    task automatic ahb_run();
      int count;
      int address_index;
      int data_index;
      logic sampled_ready;
      logic sampled_response;
      logic [31:0] sampled_data;
      bit error_first_cycle;
      ahb_result_t empty_result;
      bit started_late;

      while (ahb_active) @(posedge fclk);
      ahb_active = 1;
      ahb_abandoned = 0;
      count = ahb_ops.size();
      empty_result = '{rdata: '0, error: 0, done: 0, waits: 0, address_time: 0.0, done_time: 0.0};
      ahb_results.delete();
      for (int i = 0; i < count; i++) ahb_results.push_back(empty_result);
      address_index = 0;
      data_index = -1;
      error_first_cycle = 0;
      started_late = 0;
      if (ahb_start_now) begin
        ahb_start_now = 0;

        // Sample at once when the next fclk edge comes before the next falling one, so that
        // the first address phase is counted at that edge.
        started_late = (fclk === 1'b0);
      end else begin
        @(posedge fclk);
        #(fclk_drive);
      end
      if (frst_n !== 1'b1) begin
        ahb_abandoned = 1;
        ahb_active = 0;
        return;
      end
      drive_address(0);
      while (1) begin
        if (started_late) begin
          #(0.001);
          started_late = 0;
        end else begin
          @(negedge fclk);
        end
        sampled_ready = ahb_hready;
        sampled_response = ahb_hresp;
        sampled_data = ahb_hrdata;
        @(posedge fclk);

        // a fabric reset resets the master too
        if (frst_n !== 1'b1) begin
          ahb_abandoned = 1;
          next_ahb_hsel = 0;
          -> apply_inputs;
          next_ahb_htrans = 2'b00;
          -> apply_inputs;
          next_other_phase = 0;
          -> apply_inputs;
          ahb_data_index = -1;
          ahb_active = 0;
          return;
        end

        if (sampled_ready === 1'b1) begin
          if (data_index >= 0) begin
            ahb_results[data_index].done_time = $realtime;
            finish_op(data_index, sampled_response, sampled_data, error_first_cycle);
          end
          error_first_cycle = 0;
          data_index = (address_index < count) ? address_index : -1;
          if (address_index < count) address_index++;
          ahb_data_index = data_index;
          if (data_index >= 0) ahb_results[data_index].address_time = $realtime;
          #(fclk_drive);
          if (data_index >= 0) begin
            next_ahb_hwdata = ahb_ops[data_index].write ? ahb_ops[data_index].wdata : rand32();
            -> apply_inputs;
            next_other_phase = !ahb_ops[data_index].select && ahb_ops[data_index].trans[1];
            -> apply_inputs;
            next_other_wait_left = ahb_ops[data_index].other_waits;
            -> apply_inputs;
          end else begin
            next_other_phase = 0;
            -> apply_inputs;
          end
          drive_address(address_index);
          if (data_index < 0 && address_index >= count) break;
        end else begin
          if (sampled_ready !== 1'b0) fail("ahb_hready unknown");
          error_first_cycle = (sampled_response === 1'b1);
          if (data_index >= 0) begin
            ahb_results[data_index].waits++;
            if (ahb_results[data_index].waits > ahb_max_waits) begin
              fail($sformatf("transfer to %h held for more than %0d wait states", ahb_ops[data_index].addr, ahb_max_waits));
              ahb_abandoned = 1;
              next_ahb_hsel = 0;
              -> apply_inputs;
              next_ahb_htrans = 2'b00;
              -> apply_inputs;
              ahb_active = 0;
              ahb_data_index = -1;
              return;
            end
          end
          #(fclk_drive);
          if (other_wait_left > 0) begin
            next_other_wait_left--;
            -> apply_inputs;
          end
        end
      end
      ahb_data_index = -1;
      ahb_active = 0;
    endtask

    // ERROR rules as the slave sees them
    function automatic int predict_error(logic [15:0] address, bit write, logic [31:0] data, logic [2:0] size);
      if (size != 3'd2 || address[1:0] != 2'b00) return 1;
      if (address < 16'h4000) return busy_view ? 1 : 0;
      if (!sle_model::register_mapped(address)) return 1;
      if (address == ADDR_STATUS) return write ? 1 : 0;
      if (address == ADDR_CTRL) begin
        if (!write) return 0;
        if (!sle_model::register_legal(address, data)) return 1;
        if (data == CMD_START) return (busy_view || power_view != 2) ? 1 : 0;
        if (data == CMD_PARK) return (power_view != 2) ? 1 : 0;
        if (data == CMD_UNPARK) return (power_view != 0) ? 1 : 0;
        return 0;
      end
      if (busy_view) return 1;
      if (write && !sle_model::register_legal(address, data)) return 1;
      return 0;
    endfunction

    // queue one transfer; the bench's view follows the expected outcome
    function automatic void ahb_add(logic [15:0] address, bit write, logic [31:0] data, int expect_error = -1,
                                    logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit select = 1, int other_waits = 0);
      ahb_op_t op;
      op.addr = address;
      op.wdata = data;
      op.write = write;
      op.size = size;
      op.trans = trans;
      op.select = select;
      op.other_waits = other_waits;
      op.check_data = 0;
      op.expect_data = '0;
      if (!select || !trans[1]) begin
        op.expect_error = 0;
        ahb_ops.push_back(op);
        return;
      end
      op.expect_error = (expect_error >= 0) ? expect_error : predict_error(address, write, data, size);
      if (op.expect_error == 0) begin
        if (address < 16'h4000) begin
          if (write) begin
            model.write_record(address, data);
            record_known[address / 4] = 1;
          end else if (record_known[address / 4]) begin
            op.check_data = 1;
            op.expect_data = model.read_record(address);
          end
        end else if (address == ADDR_CTRL) begin
          if (write) begin
            if (data == CMD_START) busy_view = 1;
            if (data == CMD_PARK) park_armed = 1;
            if (data == CMD_UNPARK) unpark_armed = 1;
          end else begin
            op.check_data = 1;
            op.expect_data = '0;
          end
        end else if (address != ADDR_STATUS) begin
          if (write) begin
            model.write_register(address, data);
          end else begin
            op.check_data = 1;
            op.expect_data = model.register_value(address);
          end
        end
      end
      ahb_ops.push_back(op);
    endfunction

    task automatic ahb_write(logic [15:0] address, logic [31:0] data, int expect_error = -1);
      ahb_ops.delete();
      ahb_add(address, 1, data, expect_error);
      ahb_run();
    endtask

    task automatic ahb_read(logic [15:0] address, output logic [31:0] data, output bit error, input int expect_error = -1);
      ahb_ops.delete();
      ahb_add(address, 0, '0, expect_error);
      ahb_run();
      data = ahb_results[0].rdata;
      error = ahb_results[0].error;
    endtask

    task automatic set_register(logic [15:0] address, logic [31:0] value);
      ahb_write(address, value);
    endtask

    // STATUS read; RUNNING = 0 clears the slave's busy flag
    task automatic read_status(output logic [31:0] status);
      bit error;
      ahb_read(ADDR_STATUS, status, error, 0);
      if (!ahb_abandoned && !error) begin
        if (status[31:16] != 0 || status[7] != 0) fail($sformatf("STATUS unused bits set: %h", status));
        if ($isunknown(status[15:0])) fail($sformatf("STATUS unknown: %h", status));
        if (status[0] == 0) busy_view = 0;
      end
    endtask

    function automatic string status_text(logic [31:0] status);
      return $sformatf("RUNNING %0d CONVERGED %0d LIMIT %0d ABORTED %0d FAULT %0d POWER %0d PASSES %0d",
                       status[0], status[1], status[2], status[3], status[4], status[6:5], status[15:8]);
    endfunction

    task automatic wait_power(int target, output logic [31:0] status, input int max_reads = 600);
      for (int i = 0; i < max_reads; i++) begin
        read_status(status);
        if (status[6:5] == target) return;
      end
      fail($sformatf("POWER never reached %0d: %s", target, status_text(status)));
    endtask

    task automatic wait_idle(output logic [31:0] status, input int max_reads = 2000);
      for (int i = 0; i < max_reads; i++) begin
        read_status(status);
        if (!status[0]) return;
      end
      fail($sformatf("step never ended: %s", status_text(status)));
    endtask

    // Power sequences
    task automatic unpark_tiles(bit check_states = 0);
      logic [31:0] status;
      bit seen_unparking;
      seen_unparking = 0;
      if (power_view != 0) fail("bench: unpark from a state other than parked");
      ahb_write(ADDR_CTRL, CMD_UNPARK);
      for (int i = 0; i < 600; i++) begin
        read_status(status);
        if (status[6:5] == 1) seen_unparking = 1;
        if (status[6:5] == 2) break;
        if (status[6:5] != 1 && status[6:5] != 0) fail($sformatf("unexpected POWER during unpark: %s", status_text(status)));
      end
      if (status[6:5] != 2) fail($sformatf("unpark never completed: %s", status_text(status)));
      if (status[4]) fail("FAULT not cleared by UNPARK");
      if (check_states && !seen_unparking) fail("POWER = 1 never seen during unpark");
      if (rail_req !== 1'b1 || rail_ack !== 1'b1) fail("tiles on without rail_req and rail_ack high");
      power_view = 2;
      model.reset_nodes();
    endtask

    task automatic park_tiles(bit check_states = 0);
      logic [31:0] status;
      bit seen_parking;
      seen_parking = 0;
      ahb_write(ADDR_CTRL, CMD_PARK);
      for (int i = 0; i < 600; i++) begin
        read_status(status);
        if (status[6:5] == 3) seen_parking = 1;
        if (status[6:5] == 0) break;
      end
      if (status[6:5] != 0) fail($sformatf("park never completed: %s", status_text(status)));
      if (check_states && !seen_parking) fail("POWER = 3 never seen during park");
      if (rail_req !== 1'b0) fail("parked with rail_req high");
      power_view = 0;
    endtask

    // Graph and register loading
    // write words first to last of every tile and lane from the model's graph
    task automatic load_words(int first, int last);
      for (int w = first; w <= last; w++) begin
        ahb_ops.delete();
        for (int t = 0; t < TILES; t++) begin
          for (int l = 0; l < LANES; l++) begin
            ahb_add(sle_model::record_address(t, l, w), 1, model.records[t][w][l]);
          end
        end
        ahb_run();
      end
    endtask

    function automatic void clear_graph_model();
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < WORDS; w++) begin
          for (int l = 0; l < LANES; l++) begin
            model.records[t][w][l] = '0;
          end
        end
      end
    endfunction

    // load every step register in one pipelined sequence
    task automatic load_step_registers(int pass_words, int pass_limit, int stim_beats, int resp_beats, int phases,
                                       logic [31:0] export_select [4], logic [31:0] import_source [4],
                                       logic [4:0] stim_target [32], logic [4:0] resp_source [32]);
      ahb_ops.delete();
      ahb_add(ADDR_PASS_WORDS, 1, pass_words);
      ahb_add(ADDR_PASS_LIMIT, 1, pass_limit);
      ahb_add(ADDR_STIM_BEATS, 1, stim_beats);
      ahb_add(ADDR_RESP_BEATS, 1, resp_beats);
      ahb_add(ADDR_EXCHANGE_PHASES, 1, phases);
      for (int k = 0; k < 4; k++) begin
        ahb_add(ADDR_EXPORT_SELECT + 4 * k, 1, export_select[k]);
        ahb_add(ADDR_IMPORT_SOURCE + 4 * k, 1, import_source[k]);
      end
      for (int j = 0; j < 32; j++) begin
        if (j < stim_beats) ahb_add(ADDR_STIM_TARGET + 4 * j, 1, stim_target[j]);
        if (j < resp_beats) ahb_add(ADDR_RESP_SOURCE + 4 * j, 1, resp_source[j]);
      end
      ahb_run();
    endtask

    // read back every step register
    task automatic check_step_registers();
      ahb_ops.delete();
      ahb_add(ADDR_CTRL, 0, '0);
      ahb_add(ADDR_PASS_WORDS, 0, '0);
      ahb_add(ADDR_PASS_LIMIT, 0, '0);
      ahb_add(ADDR_STIM_BEATS, 0, '0);
      ahb_add(ADDR_RESP_BEATS, 0, '0);
      ahb_add(ADDR_EXCHANGE_PHASES, 0, '0);
      for (int k = 0; k < 4; k++) begin
        ahb_add(ADDR_EXPORT_SELECT + 4 * k, 0, '0);
        ahb_add(ADDR_IMPORT_SOURCE + 4 * k, 0, '0);
      end
      for (int j = 0; j < 32; j++) begin
        ahb_add(ADDR_STIM_TARGET + 4 * j, 0, '0);
        ahb_add(ADDR_RESP_SOURCE + 4 * j, 0, '0);
      end
      ahb_run();
    endtask

    // offer the step's beats and one more that must not be taken
    task automatic offer_stimulus(int gap_pct);
      stim_queue.delete();
      stim_seen.delete();
      stim_gap_pct = gap_pct;
      for (int j = 0; j < model.stim_beats; j++) stim_queue.push_back(stimulus[j]);
      stim_queue.push_back({rand32(), rand32()});
    endtask

    task automatic withdraw_stimulus();
      stim_queue.delete();
      @(posedge eclk);
      #(eclk_drive);
    endtask

    task automatic open_response(int ready_pct);
      resp_seen.delete();
      resp_edges.delete();
      resp_begun = 0;
      resp_first_time = -1.0;
      resp_ready_pct = ready_pct;
      resp_outstanding = model.response.size();
      resp_open = 1;
    endtask

    function automatic void compare_response(string label);
      if (resp_seen.size() != model.response.size()) begin
        fail($sformatf("%s: %0d response beats, expected %0d", label, resp_seen.size(), model.response.size()));
      end
      for (int j = 0; j < resp_seen.size() && j < model.response.size(); j++) begin
        if (resp_seen[j] !== model.response[j]) begin
          fail($sformatf("%s: response beat %0d (tile %0d beat %0d)\n    seen     %s\n    expected %s", label, j,
                         model.resp_source[j][4:2], model.resp_source[j][1:0], beat_text(resp_seen[j]), beat_text(model.response[j])));
        end
      end
    endfunction

    function automatic void compare_stimulus(string label, int count);
      if (stim_seen.size() != count) begin
        fail($sformatf("%s: %0d stimulus beats taken, expected %0d", label, stim_seen.size(), count));
      end
    endfunction

    function automatic void check_final_status(string label, logic [31:0] status, bit aborted = 0);
      if (status[0] || status[1] != model.converged || status[2] != model.limit || status[3] != aborted
          || status[4] || status[6:5] != 2 || status[15:8] != model.passes) begin
        fail($sformatf("%s: STATUS %s, expected CONVERGED %0d LIMIT %0d ABORTED %0d PASSES %0d POWER 2",
                       label, status_text(status), model.converged, model.limit, aborted, model.passes));
      end
    endfunction

    // one whole step checked against the model
    task automatic run_step(string label, int ready_pct = 100, int gap_pct = 0);
      logic [31:0] status;
      int last_passes;

      model.run_step(stimulus);
      offer_stimulus(gap_pct);
      open_response(ready_pct);
      resp_gapless = 1;
      ahb_write(ADDR_CTRL, CMD_START, 0);
      last_passes = 0;
      for (int i = 0; i < 4000; i++) begin
        read_status(status);
        if (status[6:5] != 2 || status[4] || status[15:8] < last_passes || status[15:8] > model.passes) begin
          fail($sformatf("%s: STATUS during the step %s", label, status_text(status)));
        end
        last_passes = status[15:8];
        if (!status[0]) break;
      end
      check_final_status(label, status);
      compare_stimulus(label, model.stim_beats);
      compare_response(label);
      withdraw_stimulus();
      resp_open = 0;
      resp_gapless = 0;
      note($sformatf("%s: %0d passes, %s, %0d stimulus and %0d response beats checked", label, model.passes,
                     model.converged ? "converged" : "limit", model.stim_beats, resp_seen.size()));
    endtask

    // start a step and return once STATUS shows at least the given number of passes
    task automatic start_step(int ready_pct, int gap_pct, bit offer = 1);
      saved_nodes = model.nodes;
      model.run_step(stimulus);
      model.nodes = saved_nodes;
      if (offer) begin
        offer_stimulus(gap_pct);
      end else begin
        stim_queue.delete();
        stim_seen.delete();
        stim_gap_pct = gap_pct;
      end
      open_response(ready_pct);
      ahb_write(ADDR_CTRL, CMD_START, 0);
    endtask

    task automatic wait_passes(int passes, output logic [31:0] status);
      for (int i = 0; i < 4000; i++) begin
        read_status(status);
        if (status[15:8] >= passes || !status[0]) return;
      end
      fail($sformatf("PASSES never reached %0d: %s", passes, status_text(status)));
    endtask

    // model of a step cut short: beats taken and passes completed as the engine reports them
    function automatic void model_cut_step(int beats_taken, int passes_done);
      model.nodes = saved_nodes;
      model.run_step(stimulus, beats_taken, passes_done, 0);
    endfunction

    // Graph builders

    // stimulus beat with supplies in slots 0 and 1 and four inputs
    function automatic logic [39:0] input_beat(int a, int b, int c = 0, int d = 0);
      logic [39:0] beat;
      beat = '0;
      beat[4:0] = make_state(1, 7);
      beat[9:5] = make_state(0, 7);
      beat[14:10] = make_state(a, 7);
      beat[19:15] = make_state(b, 7);
      beat[24:20] = make_state(c, 7);
      beat[29:25] = make_state(d, 7);
      beat[34:30] = make_state(1, 3);
      beat[39:35] = make_state(0, 2);
      return beat;
    endfunction

    function automatic void put(int tile, int word, int lane, int gate, int source, int drain, int strength, int kind);
      model.records[tile][word][lane] = make_record(gate, source, drain, strength, kind);
    endfunction

    // complementary inverter, pull-up in SRAM A and pull-down in SRAM B of one word
    function automatic void inverter(int tile, int word, int record, int input_node, int output_node, int strength = 6);
      put(tile, word, record, input_node, VDD, output_node, strength, PMOS);
      put(tile, word, 2 + record, input_node, GND, output_node, strength, NMOS);
    endfunction

    // oscillator: an odd ring of inverters in every tile, never converges
    function automatic void build_oscillator(int words);
      clear_graph_model();
      for (int t = 0; t < TILES; t++) begin
        inverter(t, 0, 0, 34, 32);
        inverter(t, 1, 0, 32, 33);
        inverter(t, words - 1, 0, 33, 34);
        for (int w = 2; w < words - 1; w++) begin
          put(t, w, 0, VDD, 32 + (w % 3), 40 + (w % 24), 6, ALWAYS);
          put(t, w, 2, GND, 33, 64 + (w % 60), 5, PMOS);
        end
      end
    endfunction

    // stimulus with supplies in beat 0 of every tile
    function automatic void supply_stimulus();
      stimulus.delete();
      for (int t = 0; t < TILES; t++) begin
        stim_target[t] = 5'(t * 4);
        stimulus.push_back(input_beat(t % 2, 1 - t % 2));
      end
    endfunction

    function automatic void default_routing();
      for (int k = 0; k < 4; k++) begin
        export_select[k] = '0;
        import_source[k] = 32'h8888_8888;
      end
      for (int j = 0; j < 32; j++) begin
        stim_target[j] = 5'(j);
        resp_source[j] = 5'(j);
      end
    endfunction

    // response of export beat 0 of every tile
    function automatic void beat0_response();
      for (int t = 0; t < TILES; t++) resp_source[t] = 5'(t * 4);
    endfunction

    // Directed checks against literal states, so that the model is checked too
    function automatic void expect_node(string label, int tile, int node, int value, int strength);
      logic [4:0] wanted;
      int beat_index;
      wanted = make_state(value, strength);
      if (model.nodes[tile][node] !== wanted) begin
        fail($sformatf("%s: model has tile %0d node %0d at %s, expected %s", label, tile, node,
                       state_text(model.nodes[tile][node]), state_text(wanted)));
      end
      beat_index = -1;
      for (int j = 0; j < model.resp_beats; j++) begin
        if (model.resp_source[j] == 5'(tile * 4 + (node - 32) / 8)) beat_index = j;
      end
      if (beat_index < 0 || beat_index >= resp_seen.size()) begin
        fail($sformatf("%s: tile %0d node %0d not in the response", label, tile, node));
      end else if (resp_seen[beat_index][5 * ((node - 32) % 8) +: 5] !== wanted) begin
        fail($sformatf("%s: tile %0d node %0d is %s, expected %s", label, tile, node,
                       state_text(resp_seen[beat_index][5 * ((node - 32) % 8) +: 5]), state_text(wanted)));
      end
    endfunction

    // basic: small circuits in every tile
    function automatic void build_basic_graph();
      clear_graph_model();

      // tile 0: inverter chain a to b (32) to c (33), c's inverter ahead of b's
      inverter(0, 0, 0, 32, 33);
      inverter(0, 1, 0, IN_A, 32);

      // tile 1: latch q (34), qb (35), set on IN_A, reset on IN_B
      inverter(1, 0, 0, 34, 35, 3);
      inverter(1, 1, 0, 35, 34, 3);
      put(1, 2, 0, IN_A, VDD, 34, 6, NMOS);
      put(1, 2, 2, IN_B, GND, 34, 6, NMOS);

      // tile 2: pseudo-nMOS inverter (36) with a weak pull-up, saturating drives (37, 38)
      put(2, 1, 2, IN_A, GND, 36, 7, NMOS);
      put(2, 3, 0, GND, VDD, 36, 2, ALWAYS);
      put(2, 4, 1, GND, VDD, 37, 7, ALWAYS);
      put(2, 5, 3, GND, IN_A, 38, 7, ALWAYS);

      // tile 3: value code 3 on IN_C as gate and source, X gate
      put(3, 0, 0, IN_C, VDD, 40, 4, NMOS);
      put(3, 0, 2, GND, IN_C, 41, 5, ALWAYS);
      put(3, 1, 1, IN_D, IN_C, 42, 3, PMOS);
      put(3, 2, 3, 40, VDD, 43, 6, PMOS);
      put(3, 3, 0, 40, GND, 43, 6, NMOS);

      // tile 4: no-op records
      put(4, 0, 0, GND, VDD, IN_D, 6, ALWAYS);
      put(4, 1, 0, GND, IN_D, 44, 6, ALWAYS);
      put(4, 1, 1, 230, VDD, 45, 6, ALWAYS);
      put(4, 1, 2, GND, 200, 46, 6, ALWAYS);
      put(4, 1, 3, GND, VDD, 250, 6, ALWAYS);
      put(4, 2, 0, GND, VDD, 47, 6, 0);
      put(4, 2, 1, GND, VDD, 31, 6, ALWAYS);
      put(4, 2, 2, GND, VDD, 48, 0, PMOS);
      put(4, 3, 3, GND, VDD, 255, 7, ALWAYS);

      // tile 5: one group does not see itself, the next group does, cross-word merge
      put(5, 0, 0, GND, VDD, 46, 6, ALWAYS);
      put(5, 0, 2, GND, 46, 47, 6, ALWAYS);
      put(5, 1, 0, GND, 46, 48, 6, ALWAYS);
      put(5, 2, 0, GND, VDD, 49, 4, ALWAYS);
      put(5, 2, 2, GND, GND, 49, 4, ALWAYS);
      put(5, 3, 1, GND, VDD, 50, 5, ALWAYS);
      put(5, 3, 3, GND, GND, 50, 3, ALWAYS);

      // tile 6: the last word sets a gate that word 0 reads in the next pass
      put(6, 0, 0, 56, VDD, 57, 6, NMOS);
      put(6, 0, 2, 56, GND, 57, 6, PMOS);
      put(6, 9, 1, GND, IN_A, 56, 6, ALWAYS);

      // tile 7: inverter of tile 0's c, imported into slot 1, supplies in slots 8 and 9
      put(7, 7, 0, 1, 8, 32, 6, PMOS);
      put(7, 7, 2, 1, 9, 32, 6, NMOS);
      put(7, 6, 1, GND, 8, 33, 6, ALWAYS);
    endfunction

    function automatic void basic_stimulus(int a, int set, int reset);
      stimulus.delete();
      for (int t = 0; t < 7; t++) begin
        if (t == 1) begin
          stimulus.push_back(input_beat(set, reset));
        end else begin
          stimulus.push_back(input_beat(a, 0, (t == 3) ? 3 : 1, 0));
        end
      end
      stimulus.push_back(input_beat(1, 0));
    endfunction

    task automatic test_basic();
      logic [31:0] status;

      note("basic: register reset values");
      check_step_registers();

      note("basic: unpark");
      unpark_tiles();

      note("basic: load the circuits");
      build_basic_graph();
      load_words(0, 9);
      default_routing();
      for (int t = 0; t < TILES; t++) stim_target[t] = 5'(t * 4);
      stim_target[7] = 5'(7 * 4 + 1);
      export_select[0] = '0;
      import_source[0] = 32'h0888_8888;
      load_step_registers(10, 64, 8, 32, 1, export_select, import_source, stim_target, resp_source);
      check_step_registers();

      note("basic: step 1, a = 0, set");
      basic_stimulus(0, 1, 0);
      run_step("basic step 1");
      expect_node("inverter chain", 0, 32, 1, 6);
      expect_node("inverter chain", 0, 33, 0, 6);
      expect_node("latch set", 1, 34, 1, 6);
      expect_node("latch set", 1, 35, 0, 3);
      expect_node("pseudo-nMOS high", 2, 36, 1, 2);
      expect_node("saturation", 2, 37, 1, 6);
      expect_node("saturation", 2, 38, 0, 6);
      expect_node("code 3 gate", 3, 40, 2, 4);
      expect_node("code 3 source", 3, 41, 2, 5);
      expect_node("code 3 through pMOS", 3, 42, 2, 3);
      expect_node("X gate", 3, 43, 2, 6);
      expect_node("import drain no-op", 4, 44, 0, 6);
      expect_node("gate out of range", 4, 45, 0, 0);
      expect_node("source out of range", 4, 46, 0, 0);
      expect_node("type none", 4, 47, 0, 0);
      expect_node("charge merge", 4, 48, 2, 0);
      expect_node("same group", 5, 46, 1, 6);
      expect_node("same group", 5, 47, 2, 0);
      expect_node("next group", 5, 48, 1, 6);
      expect_node("cross-word merge", 5, 49, 2, 4);
      expect_node("cross-word merge", 5, 50, 1, 5);
      expect_node("last word to word 0", 6, 57, 0, 6);
      expect_node("exchange inverter", 7, 32, 1, 6);

      note("basic: step 2, a = 1, latch holds");
      basic_stimulus(1, 0, 0);
      run_step("basic step 2");
      expect_node("inverter chain", 0, 32, 0, 6);
      expect_node("inverter chain", 0, 33, 1, 6);
      expect_node("latch hold", 1, 34, 1, 3);
      expect_node("latch hold", 1, 35, 0, 3);
      expect_node("pseudo-nMOS low", 2, 36, 0, 6);
      expect_node("saturation", 2, 38, 1, 6);
      expect_node("last word to word 0", 6, 57, 1, 6);
      expect_node("exchange inverter", 7, 32, 0, 6);

      note("basic: step 3, reset the latch");
      basic_stimulus(1, 0, 1);
      run_step("basic step 3");
      expect_node("latch reset", 1, 34, 0, 6);
      expect_node("latch reset", 1, 35, 1, 3);

      note("basic: step 4, latch holds 0");
      basic_stimulus(0, 0, 0);
      run_step("basic step 4", 60, 40);
      expect_node("pseudo-nMOS high after low", 2, 36, 1, 2);
      expect_node("latch hold", 1, 34, 0, 3);
      expect_node("latch hold", 1, 35, 1, 3);
      expect_node("inverter chain", 0, 33, 0, 6);
      expect_node("exchange inverter", 7, 32, 1, 6);

      note("basic: step 5, one pass");
      set_register(ADDR_PASS_LIMIT, 1);
      basic_stimulus(1, 0, 0);
      run_step("basic step 5");
      if (!model.limit || model.passes != 1) fail("basic step 5: model did not stop at the pass limit");
      expect_node("same group", 5, 47, 2, 0);
      expect_node("inverter chain, pass 1", 0, 33, 0, 6);

      note("basic: STATUS and CTRL reads");
      read_status(status);
      if (status != 32'h0000_0144) fail($sformatf("STATUS %h after a one-pass step, expected 00000144", status));
      check_step_registers();
    endtask

    // node file: read selects of every group, lane 3 drains in the top groups, decay of one slot
    // Tile 0 has lane 2 gates in every group of eight at 0 while slot 4 of the group is 1 in
    // step 1 and X in step 2, so that either value bit would show through a wrong select.
    // Tile 1 has lane 3 drive slots 128 to 159 against the state that lane 0 or 1 left there.
    // Tile 2 drives slot 101 in one pass and not in the next, and merges its charge with a
    // strength 0 drive. Tile 3 copies slot 101 after a write to its neighbour, slot 100.
    localparam int FILE_WORDS = 52;
    localparam int FILE_GATE = 64;

    function automatic int gate_slot(int group);
      return 8 * group + ((group % 7 < 4) ? group % 7 : group % 7 + 1);
    endfunction

    function automatic void file_results(output int results [20]);
      int count;
      count = 0;
      for (int n = 32; n < 64 && count < 20; n++) begin
        if (n % 8 != 4 && n != gate_slot(n / 8)) begin
          results[count] = n;
          count++;
        end
      end
    endfunction

    function automatic void build_node_file_graph();
      int results [20];
      int setup [52];
      int count;
      clear_graph_model();
      file_results(results);

      // tile 0: gate slots at 0, slot 4 of each group as import slot 4, results weak 0
      count = 0;
      for (int g = 4; g < 20; g++) begin
        setup[count] = gate_slot(g);
        setup[count + 1] = 8 * g + 4;
        count += 2;
      end
      for (int r = 0; r < 20; r++) setup[count + r] = results[r];
      for (int i = 0; i < 52; i++) begin
        if (i >= 32) begin
          put(0, i / 4, i % 4, 0, 0, setup[i], 2, ALWAYS);
        end else begin
          put(0, i / 4, i % 4, 0, (setup[i] % 8 == 4) ? 4 : 0, setup[i], 6, ALWAYS);
        end
      end
      for (int g = 0; g < 20; g++) put(0, 20 + g, 2, gate_slot(g), 4, results[g], 6, NMOS);

      // tile 1: set each top slot to 1, drive it from lane 3, copy it to an export slot
      for (int i = 0; i < 32; i++) begin
        put(1, i / 2, i % 2, GND, VDD, 128 + i, 6, ALWAYS);
        put(1, 16 + i, 3, GND, GND, 128 + i, (i % 2) ? 6 : 3, ALWAYS);
        put(1, 20 + i, 0, GND, 128 + i, 32 + i, 6, ALWAYS);
      end

      // tile 2: pMOS from a gate that the last word sets from IN_A
      put(2, 0, 0, FILE_GATE, VDD, 101, 6, PMOS);
      put(2, 4, 2, GND, GND, 101, 0, ALWAYS);
      put(2, 6, 1, GND, 101, 40, 6, ALWAYS);
      put(2, FILE_WORDS - 1, 3, GND, IN_A, FILE_GATE, 6, ALWAYS);

      // tile 3: write slot 101, then slot 100, then copy slot 101
      put(3, 0, 0, GND, VDD, 101, 6, ALWAYS);
      put(3, 1, 2, GND, GND, 100, 6, ALWAYS);
      put(3, 6, 1, GND, 101, 41, 6, ALWAYS);
    endfunction

    function automatic void node_file_stimulus(int level, int marker);
      logic [39:0] beat;
      for (int i = 0; i < 8; i++) beat[5 * i +: 5] = make_state((i == 4) ? marker : 0, 7);
      stimulus.delete();
      for (int j = 0; j < 4; j++) stimulus.push_back(beat);
      stimulus.push_back(input_beat(0, 0));
      stimulus.push_back(input_beat(level, 0));
      stimulus.push_back(input_beat(0, 0));
    endfunction

    task automatic test_node_file();
      int results [20];

      note("node file: load the read select and decay circuits");
      build_node_file_graph();
      load_words(0, FILE_WORDS - 1);
      default_routing();
      for (int j = 0; j < 4; j++) stim_target[j] = 5'(j);
      stim_target[4] = 5'd4;
      stim_target[5] = 5'd8;
      stim_target[6] = 5'd12;
      load_step_registers(FILE_WORDS, 8, 7, 16, 0, export_select, import_source, stim_target, resp_source);
      file_results(results);

      note("node file: step 1, slot 4 of each group at 1, gate of tile 2 held low");
      node_file_stimulus(0, 1);
      run_step("node file step 1");
      for (int g = 0; g < 20; g++) expect_node($sformatf("lane 2 gate in group %0d", g), 0, results[g], 0, 2);
      for (int i = 0; i < 32; i++) expect_node($sformatf("lane 3 drain %0d", 128 + i), 1, 32 + i, (i % 2) ? 2 : 1, 6);
      expect_node("slot 101 driven", 2, 40, 1, 6);
      expect_node("slot 101 beside a write", 3, 41, 1, 6);

      note("node file: step 2, slot 4 of each group at X, slot 101 released after pass 1");
      node_file_stimulus(1, VALUE_X);
      run_step("node file step 2");
      for (int g = 0; g < 20; g++) expect_node($sformatf("lane 2 gate in group %0d", g), 0, results[g], 0, 2);
      expect_node("slot 101 decayed and merged", 2, 40, 2, 0);
      expect_node("slot 101 beside a write", 3, 41, 1, 6);
    endtask

    // order: group order, pass boundaries and exchange timing, checked against literal states

    // park and unpark, so that every node entry starts at 0 with strength 0
    task automatic fresh_tiles();
      park_tiles();
      unpark_tiles();
    endtask

    // start a new graph; load_graph writes only what the store does not hold already
    function automatic void begin_graph();
      stored_records = model.records;
      clear_graph_model();
    endfunction

    task automatic load_graph(int words);
      logic [15:0] address;
      ahb_ops.delete();
      for (int w = 0; w < WORDS; w++) begin
        for (int t = 0; t < TILES; t++) begin
          for (int l = 0; l < LANES; l++) begin
            address = sle_model::record_address(t, l, w);
            if (w >= words) begin
              model.records[t][w][l] = stored_records[t][w][l];
            end else if (!record_known[address / 4] || model.records[t][w][l] !== stored_records[t][w][l]) begin
              ahb_add(address, 1, model.records[t][w][l]);
            end
            if (ahb_ops.size() == 64) begin
              ahb_run();
              ahb_ops.delete();
            end
          end
        end
      end
      if (ahb_ops.size() > 0) ahb_run();
    endtask

    // supplies and IN_A in import beat 0 of every tile
    function automatic void order_stimulus(int level);
      stimulus.delete();
      for (int t = 0; t < TILES; t++) begin
        stim_target[t] = 5'(t * 4);
        stimulus.push_back(input_beat(level, 0));
      end
    endfunction

    // STATUS after the step against a literal value, which the model must also give
    task automatic expect_status(string label, logic [31:0] wanted);
      logic [31:0] status;
      read_status(status);
      if (status !== wanted) begin
        fail($sformatf("%s: STATUS %h (%s), expected %h", label, status, status_text(status), wanted));
      end
      if (model.passes != wanted[15:8] || model.converged != wanted[1] || model.limit != wanted[2]) begin
        fail($sformatf("%s: model gives %0d passes, converged %0d, limit %0d against STATUS %h", label,
                       model.passes, model.converged, model.limit, wanted));
      end
    endtask

    task automatic order_step(string label, int level, logic [31:0] wanted);
      order_stimulus(level);
      run_step(label);
      expect_status(label, wanted);
    endtask

    task automatic test_order();
      note("order: drivers of one node in consecutive groups");
      fresh_tiles();
      begin_graph();
      put(2, 10, 0, GND, VDD, 44, 4, PMOS);
      put(2, 11, 3, VDD, GND, 44, 1, NMOS);
      put(5, 10, 3, GND, VDD, 45, 4, PMOS);
      put(5, 11, 0, VDD, GND, 45, 1, NMOS);
      load_graph(16);
      default_routing();
      resp_source[0] = 5'(2 * 4 + 1);
      resp_source[1] = 5'(5 * 4 + 1);
      order_stimulus(0);
      load_step_registers(16, 64, 8, 2, 0, export_select, import_source, stim_target, resp_source);
      order_step("consecutive groups", 0, 32'h0000_0242);
      expect_node("pull-up, then weak pull-down, lanes 0 and 3", 2, 44, 1, 4);
      expect_node("pull-up, then weak pull-down, lanes 3 and 0", 5, 45, 1, 4);
      order_step("consecutive groups, second step", 0, 32'h0000_0142);
      expect_node("pull-up, then weak pull-down, lanes 0 and 3", 2, 44, 1, 4);
      expect_node("pull-up, then weak pull-down, lanes 3 and 0", 5, 45, 1, 4);

      // G (35) from IN_A in word 127, M (33) from G in word 1, L (34) from M in word 0
      note("order: dependency chain across the pass boundary, 128 words");
      fresh_tiles();
      begin_graph();
      inverter(4, 127, 0, IN_A, 35);
      inverter(4, 1, 1, 35, 33);
      inverter(4, 0, 0, 33, 34);
      load_graph(128);
      default_routing();
      resp_source[0] = 5'(4 * 4);
      order_stimulus(0);
      load_step_registers(128, 64, 8, 1, 0, export_select, import_source, stim_target, resp_source);
      for (int level = 0; level < 3; level++) begin
        order_step($sformatf("chain across the pass boundary, IN_A %0d", level % 2), level % 2, 32'h0000_0442);
        expect_node("chain G", 4, 35, 1 - level % 2, 6);
        expect_node("chain M", 4, 33, level % 2, 6);
        expect_node("chain L", 4, 34, 1 - level % 2, 6);
      end

      // X (tile 3, slot 40) goes to slot 24 of tile 6 in phase 3, read by group 0 of tile 6
      note("order: late import, phase 3 at 10 words");
      fresh_tiles();
      begin_graph();
      inverter(3, 5, 1, IN_A, 40);
      inverter(6, 0, 0, 24, 33);
      load_graph(10);
      default_routing();
      export_select[3] = 32'h0000_0040;
      import_source[3] = 32'h8388_8888;
      resp_source[0] = 5'(3 * 4 + 1);
      resp_source[1] = 5'(6 * 4);
      order_stimulus(0);
      load_step_registers(10, 64, 8, 2, 4, export_select, import_source, stim_target, resp_source);
      for (int level = 0; level < 3; level++) begin
        order_step($sformatf("late import, IN_A %0d", level % 2), level % 2, 32'h0000_0442);
        expect_node("exported node", 3, 40, 1 - level % 2, 6);
        expect_node("reader of the phase 3 import in group 0", 6, 33, level % 2, 6);
      end

      // slot 56 of tile 1 is 0@1 from word 0 to word 49 of every pass and 1@4 at its end
      note("order: export of the end-of-pass state");
      fresh_tiles();
      begin_graph();
      put(1, 0, 1, VDD, GND, 56, 1, NMOS);
      put(1, 50, 0, GND, VDD, 56, 4, PMOS);
      put(7, 60, 2, GND, 24, 40, 6, ALWAYS);
      load_graph(64);
      default_routing();
      export_select[3] = 32'h0000_000C;
      import_source[3] = 32'h1888_8888;
      resp_source[0] = 5'(1 * 4 + 3);
      resp_source[1] = 5'(7 * 4 + 1);
      order_stimulus(0);
      load_step_registers(64, 64, 8, 2, 4, export_select, import_source, stim_target, resp_source);
      order_step("end-of-pass export", 0, 32'h0000_0342);
      expect_node("exported slot 56", 1, 56, 1, 4);
      expect_node("copy of the phase 3 import", 7, 40, 1, 4);
      order_step("end-of-pass export, second step", 0, 32'h0000_0142);
      expect_node("exported slot 56", 1, 56, 1, 4);
      expect_node("copy of the phase 3 import", 7, 40, 1, 4);

      // The graph compiler must place every driver of a node ahead of its readers. This graph
      // does not, and the result is pinned to the group order: group 30 reads N (48) at 0@1.
      note("order: graph that breaks the compiler's ordering rule, N read between its drivers");
      fresh_tiles();
      begin_graph();
      put(0, 10, 0, VDD, GND, 48, 1, NMOS);
      inverter(0, 30, 0, 48, 49);
      put(0, 50, 1, GND, VDD, 48, 4, PMOS);
      load_graph(64);
      default_routing();
      resp_source[0] = 5'(0 * 4 + 2);
      order_stimulus(0);
      load_step_registers(64, 64, 8, 1, 0, export_select, import_source, stim_target, resp_source);
      order_step("reader between two drivers", 0, 32'h0000_0242);
      expect_node("node N", 0, 48, 1, 4);
      expect_node("inverter output M", 0, 49, 1, 6);
    endtask

    // workload: every lane conducts and every home node toggles in every pass
    // Export e_j (slot 32 + j) copies import j early in the pass (the value from two passes back)
    // and import j^1 once its beat has landed (the pair's value from the last pass), so it toggles.
    // The early copy is one step stronger so that the stimulus seeds the pattern in pass 1.
    function automatic void build_workload_graph();
      int j;
      int record;
      clear_graph_model();
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < 32; w++) begin
          for (int l = 0; l < LANES; l++) begin
            j = (4 * w + l) % 32;
            if (w < j / 8 + 7) begin
              put(t, w, l, GND, j, 32 + j, 6, ALWAYS);
            end else begin
              put(t, w, l, GND, j ^ 1, 32 + j, 5, ALWAYS);
            end
          end
        end
        for (int w = 32; w < WORDS; w++) begin
          for (int l = 0; l < LANES; l++) begin
            record = (w - 32) * 4 + l;
            put(t, w, l, GND, 32 + record % 32, 64 + record % (NODES - 64), 6, ALWAYS);
          end
        end
      end
    endfunction

    task automatic test_workload();
      real cycles_short;
      real cycles_long;
      real evaluations;
      real overhead;
      real window_start;
      real window_end;
      int short_limit;
      int long_limit;
      int toggles_missed;
      logic [39:0] beat;

      short_limit = 4;
      long_limit = 16;

      note("workload: unpark and load 128 words in every tile");
      unpark_tiles();
      build_workload_graph();
      load_words(0, WORDS - 1);

      default_routing();
      for (int k = 0; k < 4; k++) begin
        export_select[k] = {16'd0, {8{k[1:0]}}};
        import_source[k] = '0;
        for (int d = 0; d < TILES; d++) import_source[k][4 * d +: 4] = 4'((d + 1 + k) % 8);
      end
      for (int j = 0; j < 8; j++) resp_source[j] = 5'(j * 4 + j % 4);
      load_step_registers(128, short_limit, 32, 8, 4, export_select, import_source, stim_target, resp_source);

      stimulus.delete();
      for (int j = 0; j < 32; j++) begin
        for (int i = 0; i < 8; i++) beat[5 * i +: 5] = make_state((8 * (j % 4) + i) % 2, 7);
        stimulus.push_back(beat);
      end

      note($sformatf("workload: step of %0d passes", short_limit));
      run_step("workload short step");
      cycles_short = (resp_first_time - stim_last_time) / eclk_period;

      note($sformatf("workload: step of %0d passes", long_limit));
      set_register(ADDR_PASS_LIMIT, long_limit);
      model.trace_enable = 1;
      run_step("workload long step");
      model.trace_enable = 0;
      cycles_long = (resp_first_time - stim_last_time) / eclk_period;

      // check the graph itself: every record conducts, every home node toggles after pass 1
      if (model.conducting_records != model.resolved_records) begin
        fail($sformatf("workload graph: %0d of %0d record slots conduct", model.conducting_records, model.resolved_records));
      end
      toggles_missed = 0;
      for (int p = 1; p < model.pass_end.size(); p++) begin
        for (int t = 0; t < TILES; t++) begin
          for (int n = 0; n < NODES; n++) begin
            if (state_value(model.pass_end[p][t][n]) == state_value(model.pass_end[p - 1][t][n])) toggles_missed++;
            if (state_value(model.pass_end[p][t][n]) == VALUE_X) toggles_missed++;
          end
        end
      end
      if (toggles_missed != 0) fail($sformatf("workload graph: %0d node values held or X between passes", toggles_missed));
      if (!model.limit) fail("workload graph converged");

      evaluations = 32.0 * 128.0 * (long_limit - short_limit) / (cycles_long - cycles_short);
      overhead = cycles_long - 128.0 * long_limit;
      if (overhead < 0.0) overhead = 0.0;
      window_start = stim_last_time + (overhead + 128.0) * eclk_period;
      window_end = resp_first_time - (overhead + 128.0) * eclk_period;
      note($sformatf("workload: %.0f and %.0f cycles from the last stimulus beat to the first response beat", cycles_short, cycles_long));
      $display("FIGURE peak_start_ns %.3f", window_start);
      $display("FIGURE peak_end_ns %.3f", window_end);
      $display("FIGURE evaluations_per_cycle %.3f", evaluations);
      if (evaluations < 31.999 || evaluations > 32.001) begin
        fail($sformatf("throughput %.3f record slots a cycle, expected 32.0", evaluations));
      end
      if (window_end <= window_start) fail("peak window is empty");
    endtask

    // random: random graphs, routing, counts and handshakes against the model
    function automatic int random_node(int span);
      if (chance(35)) return rand_range(0, 31);
      return 32 + rand_range(0, span - 1);
    endfunction

    function automatic logic [31:0] random_record(int span, int avoid_drain);
      int choice;
      int kind;
      int gate;
      int source;
      int drain;
      choice = rand_range(0, 99);
      kind = (choice < 8) ? 0 : (choice < 38) ? NMOS : (choice < 68) ? PMOS : ALWAYS;
      gate = random_node(span);
      source = chance(30) ? rand_range(0, 1) : random_node(span);
      drain = 32 + rand_range(0, span - 1);
      if (chance(3)) drain = rand_range(0, 31);
      if (chance(2)) gate = rand_range(NODES, 255);
      if (chance(2)) source = rand_range(NODES, 255);
      if (chance(2)) drain = rand_range(NODES, 255);
      if (drain == avoid_drain) drain = drain ^ 1;
      return make_record(gate, source, drain, rand_range(0, 7), kind);
    endfunction

    function automatic void random_word(int tile, int word, int span);
      model.records[tile][word][0] = random_record(span, -1);
      model.records[tile][word][1] = random_record(span, model.records[tile][word][0][23:16]);
      model.records[tile][word][2] = random_record(span, -1);
      model.records[tile][word][3] = random_record(span, model.records[tile][word][2][23:16]);
    endfunction

    function automatic logic [39:0] random_beat();
      logic [39:0] beat;
      for (int i = 0; i < 8; i++) begin
        beat[5 * i +: 5] = make_state(rand_range(0, 2), chance(60) ? 7 : rand_range(0, 7));
      end
      return beat;
    endfunction

    function automatic void random_routing(int stim_count, int resp_count);
      for (int k = 0; k < 4; k++) begin
        export_select[k] = rand32() & 32'h0000_FFFF;
        import_source[k] = '0;
        for (int d = 0; d < TILES; d++) import_source[k][4 * d +: 4] = chance(30) ? 4'd8 : 4'(rand_range(0, 7));
      end
      for (int j = 0; j < 32; j++) begin
        stim_target[j] = 5'(rand_range(0, 31));
        resp_source[j] = 5'(rand_range(0, 31));
      end
    endfunction

    task automatic test_random_steps();
      int max_words;
      int span;
      int pass_words;
      int stim_count;
      int resp_count;
      int phases;
      int ready_pct;
      int gap_pct;
      int steps;
      int tile;
      int word;
      int lane;
      logic [15:0] address;

      max_words = 16 + 8 * seed;
      span = 20 + 4 * (seed % 3);
      steps = 14;

      note($sformatf("random: unpark and load %0d words of random records", max_words));
      unpark_tiles();
      clear_graph_model();
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < max_words; w++) random_word(t, w, span);
      end
      load_words(0, max_words - 1);

      for (int step = 1; step <= steps; step++) begin
        pass_words = chance(25) ? max_words : rand_range(10, max_words);
        stim_count = chance(15) ? 32 : rand_range(0, 32);
        resp_count = chance(15) ? 32 : rand_range(0, 32);
        phases = rand_range(0, 4);
        random_routing(stim_count, resp_count);
        load_step_registers(pass_words, rand_range(1, 20), stim_count, resp_count, phases,
                            export_select, import_source, stim_target, resp_source);
        stimulus.delete();
        for (int j = 0; j < 32; j++) stimulus.push_back(random_beat());
        case (rand_range(0, 3))
          0: ready_pct = 100;
          1: ready_pct = 70;
          2: ready_pct = 35;
          default: ready_pct = 10;
        endcase
        gap_pct = chance(50) ? 0 : rand_range(10, 70);
        note($sformatf("random: step %0d, %0d words, %0d phases, %0d stimulus and %0d response beats, ready %0d%%",
                       step, pass_words, phases, stim_count, resp_count, ready_pct));
        run_step($sformatf("random step %0d", step), ready_pct, gap_pct);

        // rewrite some records
        ahb_ops.delete();
        for (int i = 0; i < rand_range(4, 40); i++) begin
          tile = rand_range(0, 7);
          word = rand_range(0, max_words - 1);
          lane = rand_range(0, 3);
          address = sle_model::record_address(tile, lane, word);
          ahb_add(address, 1, random_record(span, model.records[tile][word][lane ^ 1][23:16]));
        end
        ahb_run();

        // read some back, with back-to-back access to one word
        if (step % 4 == 0) begin
          note("random: graph and register readback");
          ahb_ops.delete();
          for (int i = 0; i < 24; i++) begin
            address = sle_model::record_address(rand_range(0, 7), rand_range(0, 3), rand_range(0, max_words - 1));
            ahb_add(address, 0, '0);
            ahb_add(address ^ 16'h4, 0, '0);
          end
          ahb_run();
          check_step_registers();
        end

        // park and unpark now and then, which clears the node files
        if (step % 5 == 0) begin
          note("random: park and unpark");
          park_tiles();
          unpark_tiles();
        end
      end
    endtask

    // Slow eclk so that the queue fills, then check that every write landed exactly once.
    // Consecutive writes pair the two records of one word.
    task automatic fill_queue(real slowdown);
      real nominal;
      int waits;
      int held;
      logic [15:0] address;

      nominal = eclk_period;
      ahb_ops.delete();
      for (int i = 0; i < 80; i++) begin
        address = sle_model::record_address((i / 2 + seed) % 8, ((i / 16) % 2) * 2 + i % 2, 8 + i / 32 + 3 * int'(slowdown));
        ahb_add(address, 1, rand32());
      end
      align_eclk();
      eclk_period = nominal * slowdown;
      eclk_drive = 0.1 * eclk_period;
      ahb_run();
      waits = 0;
      held = 0;
      for (int i = 0; i < 80; i++) begin
        waits += ahb_results[i].waits;
        if (ahb_results[i].waits > 0) held++;
      end
      align_eclk();
      eclk_period = nominal;
      eclk_drive = 0.1 * eclk_period;
      note($sformatf("ahb: %0d of 80 writes held by a full queue, %0d wait states", held, waits));
      if (held == 0) fail("bench: the command queue never filled");

      // read every record back, twice to catch a late duplicate
      for (int round = 0; round < 2; round++) begin
        ahb_ops.delete();
        for (int i = 0; i < 80; i++) begin
          address = sle_model::record_address((i / 2 + seed) % 8, ((i / 16) % 2) * 2 + i % 2, 8 + i / 32 + 3 * int'(slowdown));
          ahb_add(address, 0, '0);
        end
        ahb_run();
      end
    endtask

    // Pipelined reads with fclk slower than nominal, eclk at its nominal rate. From an fclk
    // period of about 2.3 ns up, the next read's data can come back while the read return's
    // handshake for the read before is still returning to zero, so the return must hold that
    // data until the handshake is idle; a read whose data were dropped would hold the bus.
    // The records are those of the burst of writes before.
    task automatic back_to_back_reads(real fclk_ns);
      real nominal;

      nominal = fclk_period;
      set_clocks(eclk_period, fclk_ns);
      ahb_ops.delete();
      for (int i = 0; i < 24; i++) ahb_add(sle_model::record_address(i % 8, (i / 8) % 4, 100 + i % 3), 0, '0);
      ahb_add(ADDR_PASS_LIMIT, 0, '0);
      ahb_add(ADDR_STIM_BEATS, 0, '0);
      ahb_add(ADDR_STATUS, 0, '0);
      ahb_add(ADDR_PASS_WORDS, 0, '0);
      ahb_run();
      for (int i = 0; i < ahb_results.size(); i++) begin
        if (!ahb_results[i].done) fail($sformatf("ahb: back-to-back read %0d with fclk at %.1f ns not answered", i, fclk_ns));
      end
      set_clocks(eclk_period, nominal);
    endtask

    // ahb: transfer checks, register ranges, busy flag
    task automatic test_ahb();
      logic [31:0] status;
      logic [31:0] data;
      bit error;
      logic [15:0] address;
      logic [15:0] unmapped [12];
      logic [15:0] graph_address;
      int write_waits;

      note("ahb: commands while parked");
      ahb_write(ADDR_CTRL, CMD_START);
      ahb_write(ADDR_CTRL, CMD_PARK);
      ahb_write(ADDR_CTRL, CMD_ABORT);
      read_status(status);
      if (status != 32'h0) fail($sformatf("STATUS %h after refused commands, expected 0", status));

      note("ahb: sizes and alignment");
      graph_address = sle_model::record_address(2, 0, 5);
      ahb_ops.delete();
      ahb_add(graph_address, 1, 32'h1234_5678);
      ahb_add(graph_address + 4, 1, 32'h0BAD_F00D);
      ahb_add(ADDR_PASS_LIMIT, 1, 32'd99);
      ahb_run();
      ahb_ops.delete();
      for (int size = 0; size < 8; size++) begin
        for (int offset = 0; offset < 4; offset++) begin
          if (size == 2 && offset == 0) continue;
          ahb_add(graph_address + offset, 1, rand32(), -1, 3'(size));
          ahb_add(graph_address + offset, 0, '0, -1, 3'(size));
          ahb_add(ADDR_PASS_LIMIT + offset, 1, 32'd5, -1, 3'(size));
          ahb_add(ADDR_PASS_LIMIT + offset, 0, '0, -1, 3'(size));
          ahb_add(ADDR_CTRL + offset, 1, CMD_UNPARK, -1, 3'(size));
        end
      end
      ahb_add(graph_address, 0, '0);
      ahb_add(graph_address + 4, 0, '0);
      ahb_add(ADDR_PASS_LIMIT, 0, '0);
      ahb_add(ADDR_STATUS, 0, '0);
      ahb_run();

      note("ahb: unmapped addresses and STATUS writes");
      unmapped = '{16'h401C, 16'h4040, 16'h4044, 16'h40FC, 16'h4200, 16'h4204, 16'h5000, 16'h7FFC, 16'h8000, 16'hC000, 16'hFFFC, 16'h4080};
      ahb_ops.delete();
      foreach (unmapped[i]) begin
        ahb_add(unmapped[i], 1, 32'd1);
        ahb_add(unmapped[i], 0, '0);
      end
      ahb_add(ADDR_STATUS, 1, 32'd0);
      ahb_add(ADDR_STATUS, 1, 32'd1);
      ahb_add(ADDR_STATUS, 0, '0);
      ahb_run();

      note("ahb: register ranges");
      ahb_ops.delete();
      ahb_add(ADDR_PASS_WORDS, 1, 7);
      ahb_add(ADDR_PASS_WORDS, 1, 8);
      ahb_add(ADDR_PASS_WORDS, 1, 9);
      ahb_add(ADDR_PASS_WORDS, 1, 10);
      ahb_add(ADDR_PASS_WORDS, 0, 0);
      ahb_add(ADDR_PASS_WORDS, 1, 129);
      ahb_add(ADDR_PASS_WORDS, 1, 0);
      ahb_add(ADDR_PASS_WORDS, 1, 32'h8000_0080);
      ahb_add(ADDR_PASS_WORDS, 1, 32'h0000_0108);
      ahb_add(ADDR_PASS_WORDS, 0, 0);
      ahb_add(ADDR_PASS_WORDS, 1, 128);
      ahb_add(ADDR_PASS_LIMIT, 1, 0);
      ahb_add(ADDR_PASS_LIMIT, 1, 1);
      ahb_add(ADDR_PASS_LIMIT, 0, 0);
      ahb_add(ADDR_PASS_LIMIT, 1, 256);
      ahb_add(ADDR_PASS_LIMIT, 1, 32'hFFFF_FFFF);
      ahb_add(ADDR_PASS_LIMIT, 1, 255);
      ahb_add(ADDR_PASS_LIMIT, 0, 0);
      for (int r = 0; r < 2; r++) begin
        address = r ? ADDR_RESP_BEATS : ADDR_STIM_BEATS;
        ahb_add(address, 1, 32);
        ahb_add(address, 0, 0);
        ahb_add(address, 1, 33);
        ahb_add(address, 1, 32'h2000_0000);
        ahb_add(address, 0, 0);
        ahb_add(address, 1, 0);
        ahb_add(address, 0, 0);
      end
      ahb_add(ADDR_EXCHANGE_PHASES, 1, 4);
      ahb_add(ADDR_EXCHANGE_PHASES, 1, 5);
      ahb_add(ADDR_EXCHANGE_PHASES, 1, 8);
      ahb_add(ADDR_EXCHANGE_PHASES, 0, 0);
      ahb_add(ADDR_EXCHANGE_PHASES, 1, 0);
      for (int k = 0; k < 4; k++) begin
        ahb_add(ADDR_EXPORT_SELECT + 4 * k, 1, 32'h0000_FFFF);
        ahb_add(ADDR_EXPORT_SELECT + 4 * k, 1, 32'h0001_0000);
        ahb_add(ADDR_EXPORT_SELECT + 4 * k, 1, 32'h8000_1234);
        ahb_add(ADDR_EXPORT_SELECT + 4 * k, 0, 0);
        ahb_add(ADDR_EXPORT_SELECT + 4 * k, 1, rand32() & 32'hFFFF);
        ahb_add(ADDR_IMPORT_SOURCE + 4 * k, 1, 32'h7654_3210);
        ahb_add(ADDR_IMPORT_SOURCE + 4 * k, 0, 0);
        for (int d = 0; d < 8; d++) begin
          ahb_add(ADDR_IMPORT_SOURCE + 4 * k, 1, (32'h8888_8888 & ~(32'hF << (4 * d))) | (32'(9 + (d + k) % 7) << (4 * d)));
        end
        ahb_add(ADDR_IMPORT_SOURCE + 4 * k, 0, 0);
        ahb_add(ADDR_IMPORT_SOURCE + 4 * k, 1, 32'h8888_8888);
        ahb_add(ADDR_IMPORT_SOURCE + 4 * k, 1, 32'h0000_0000);
      end
      for (int j = 0; j < 32; j++) begin
        ahb_add(ADDR_STIM_TARGET + 4 * j, 1, 31 - j);
        ahb_add(ADDR_STIM_TARGET + 4 * j, 1, 32 + j);
        ahb_add(ADDR_RESP_SOURCE + 4 * j, 1, j);
        ahb_add(ADDR_RESP_SOURCE + 4 * j, 1, 32'h0100_0000 | j);
      end
      foreach (unmapped[i]) ahb_add(ADDR_CTRL, 1, (i == 0) ? 0 : (i == 1) ? 3 : (i == 2) ? 5 : (i == 3) ? 16 : (i == 4) ? 32'h101 : 32'hFFFF_FFFF);
      ahb_add(ADDR_CTRL, 0, 0);
      ahb_run();
      check_step_registers();

      note("ahb: IDLE, BUSY, unselected and another slave's wait states");
      ahb_ops.delete();
      ahb_add(ADDR_PASS_LIMIT, 1, 32'd33, -1, 3'd2, 2'b00, 1);
      ahb_add(ADDR_PASS_LIMIT, 1, 32'd34, -1, 3'd2, 2'b01, 1);
      ahb_add(ADDR_PASS_LIMIT, 1, 32'd35, -1, 3'd2, 2'b10, 0);
      ahb_add(ADDR_PASS_LIMIT, 1, 32'd36, -1, 3'd2, 2'b10, 0, 4);
      ahb_add(ADDR_PASS_LIMIT, 1, 32'd44);
      ahb_add(ADDR_PASS_WORDS, 1, 32'd20, -1, 3'd2, 2'b11, 0, 2);
      ahb_add(ADDR_PASS_LIMIT, 0, '0);
      ahb_add(ADDR_PASS_WORDS, 0, '0, -1, 3'd2, 2'b00, 1);
      ahb_add(ADDR_PASS_WORDS, 0, '0);
      ahb_run();

      note("ahb: back-to-back writes to both records of one word");
      ahb_ops.delete();
      for (int w = 0; w < 24; w++) begin
        for (int l = 0; l < 4; l++) ahb_add(sle_model::record_address(3, l, w), 1, rand32());
      end
      for (int w = 0; w < 24; w++) begin
        for (int l = 0; l < 4; l++) ahb_add(sle_model::record_address(3, l, w), 0, '0);
      end
      ahb_run();
      ahb_ops.delete();
      for (int i = 0; i < 48; i++) begin
        address = sle_model::record_address(rand_range(0, 7), rand_range(0, 3), rand_range(0, 127));
        ahb_add(address, 1, rand32());
        ahb_add(address ^ 16'h4, 1, rand32());
        ahb_add(address, 0, '0);
        ahb_add(address ^ 16'h4, 0, '0);
      end
      ahb_run();

      note("ahb: a long burst of writes, then reads");
      ahb_ops.delete();
      for (int i = 0; i < 96; i++) ahb_add(sle_model::record_address(i % 8, (i / 8) % 4, 100 + i / 32), 1, rand32());
      for (int i = 0; i < 96; i++) ahb_add(sle_model::record_address(i % 8, (i / 8) % 4, 100 + i / 32), 0, '0);
      ahb_run();

      // The host port takes a graph write every two eclk cycles, which keeps pace with one
      // write per fclk cycle, so the queue never fills and no write of the burst waits.
      write_waits = 0;
      for (int i = 0; i < 96; i++) write_waits += ahb_results[i].waits;
      note($sformatf("ahb: %0d wait states in a burst of 96 graph writes", write_waits));
      if (write_waits != 0) fail($sformatf("%0d wait states in a burst of graph writes at the nominal clocks", write_waits));

      note("ahb: back-to-back reads with fclk at 2.7 ns and at 5.0 ns");
      back_to_back_reads(2.7);
      back_to_back_reads(5.0);

      note("ahb: fill the command queue with eclk at a quarter of its rate");
      fill_queue(4.0);
      note("ahb: fill the command queue with eclk at 0.4 of its rate");
      fill_queue(2.5);

      note("ahb: busy flag from START to a STATUS read");
      unpark_tiles();
      clear_graph_model();
      put(0, 0, 0, GND, VDD, 32, 6, ALWAYS);
      load_words(0, 9);
      default_routing();
      load_step_registers(10, 4, 0, 2, 0, export_select, import_source, stim_target, resp_source);
      stimulus.delete();
      model.run_step(stimulus);
      offer_stimulus(0);
      open_response(100);
      ahb_ops.delete();
      ahb_add(ADDR_CTRL, 1, CMD_START);
      ahb_add(sle_model::record_address(0, 0, 0), 1, 32'hFFFF_FFFF);
      ahb_add(ADDR_PASS_LIMIT, 1, 32'd7);
      ahb_add(sle_model::record_address(0, 0, 0), 0, '0);
      ahb_add(ADDR_PASS_LIMIT, 0, '0);
      ahb_add(ADDR_RESP_SOURCE, 0, '0);
      ahb_add(ADDR_CTRL, 1, CMD_START);
      ahb_add(ADDR_CTRL, 1, CMD_UNPARK);
      ahb_add(ADDR_CTRL, 1, 32'd16);
      ahb_add(ADDR_CTRL, 0, '0);
      ahb_run();
      eclk_cycles(300);

      note("ahb: STATUS read then a graph write in the next cycle");
      ahb_ops.delete();
      ahb_add(ADDR_STATUS, 0, '0);
      busy_view = 0;
      ahb_add(sle_model::record_address(0, 1, 0), 1, make_record(GND, VDD, 33, 5, ALWAYS));
      ahb_add(sle_model::record_address(0, 1, 0), 0, '0);
      ahb_add(ADDR_PASS_LIMIT, 1, 32'd3);
      ahb_run();
      status = ahb_results[0].rdata;
      check_final_status("busy step", status);
      compare_response("busy step");
      withdraw_stimulus();
      resp_open = 0;

      note("ahb: a step after the busy checks");
      run_step("ahb step");
    endtask

    // power: handshake states, park during a step, rail loss in each phase
    // drop rail_ack as the board would on a rail failure, and check the engine's answer
    task automatic rail_loss(string label, logic [1:0] stop_flags);
      logic [31:0] status;
      int beats_before;
      resp_cancel_ok = 1;
      next_rail_fault = 1;
      -> apply_inputs;
      eclk_cycles(8);
      beats_before = stim_seen.size();
      if (resp_valid !== 1'b0) fail($sformatf("%s: resp_valid still high 8 cycles after rail_ack fell", label));
      if (stim_ready !== 1'b0) fail($sformatf("%s: stim_ready still high 8 cycles after rail_ack fell", label));
      wait_power(0, status);
      if (status[0] || !status[3] || !status[4]) begin
        fail($sformatf("%s: STATUS %s, expected FAULT and ABORTED with no step running", label, status_text(status)));
      end
      if (status[2:1] != stop_flags) fail($sformatf("%s: STATUS %s, expected CONVERGED %0d and LIMIT %0d", label, status_text(status), stop_flags[0], stop_flags[1]));
      if (stim_seen.size() != beats_before) fail($sformatf("%s: stimulus taken after the rail fault", label));
      for (int j = 0; j < resp_seen.size(); j++) begin
        if (j >= model.response.size() || resp_seen[j] !== model.response[j]) begin
          fail($sformatf("%s: response beat %0d before the fault was %s", label, j, beat_text(resp_seen[j])));
        end
      end
      note($sformatf("%s: fault after %0d passes and %0d response beats", label, status[15:8], resp_seen.size()));
      next_rail_fault = 0;
      -> apply_inputs;
      withdraw_stimulus();
      resp_open = 0;
      resp_outstanding = 0;
      eclk_cycles(4);
      resp_cancel_ok = 0;
      power_view = 0;
      model.reset_nodes();
    endtask

    task automatic oscillator_setup(int words, int limit, int resp_count);
      build_oscillator(words);
      load_words(0, words - 1);
      default_routing();
      beat0_response();
      for (int j = 8; j < 32; j++) resp_source[j] = 5'(j % 32);
      supply_stimulus();
      load_step_registers(words, limit, 8, resp_count, 0, export_select, import_source, stim_target, resp_source);
    endtask

    task automatic test_power();
      logic [31:0] status;
      logic [31:0] data;
      bit error;

      rail_rise_ns = 150.0;
      rail_fall_ns = 150.0;

      note("power: unpark through POWER 1 to 2");
      unpark_tiles(1);
      ahb_write(ADDR_CTRL, CMD_UNPARK);

      note("power: park through POWER 3 to 0");
      park_tiles(1);
      ahb_write(ADDR_CTRL, CMD_PARK);
      ahb_write(ADDR_CTRL, CMD_START);

      note("power: commands while unparking");
      ahb_write(ADDR_CTRL, CMD_UNPARK);
      wait_power(1, status);
      fclk_cycles(12);
      power_view = 1;
      ahb_write(ADDR_CTRL, CMD_UNPARK);
      ahb_write(ADDR_CTRL, CMD_PARK);
      ahb_write(ADDR_CTRL, CMD_START);
      wait_power(2, status);
      power_view = 2;
      model.reset_nodes();

      note("power: park during a step");
      rail_rise_ns = 60.0;
      rail_fall_ns = 60.0;
      oscillator_setup(32, 10, 8);
      start_step(30, 0);
      wait_passes(2, status);
      ahb_write(ADDR_CTRL, CMD_PARK);
      for (int i = 0; i < 2000; i++) begin
        read_status(status);
        if (status[0] && status[6:5] != 2) fail($sformatf("power: tiles leave POWER 2 during a step: %s", status_text(status)));
        if (status[6:5] == 0) break;
      end
      power_view = 0;
      model.run_step(stimulus);
      if (status[0] || status[2] != model.limit || status[1] != model.converged || status[15:8] != model.passes || status[6:5] != 0) begin
        fail($sformatf("power: STATUS after park during a step %s", status_text(status)));
      end
      compare_stimulus("park during a step", 8);
      compare_response("park during a step");
      withdraw_stimulus();
      resp_open = 0;

      note("power: unpark clears the node files");
      unpark_tiles();
      set_register(ADDR_PASS_LIMIT, 1);
      run_step("after unpark");

      note("power: PARK then START in the next transfer");
      offer_stimulus(0);
      ahb_ops.delete();
      ahb_add(ADDR_CTRL, 1, CMD_PARK);
      ahb_add(ADDR_CTRL, 1, CMD_START);
      ahb_run();
      wait_power(0, status);
      power_view = 0;
      if (status != 32'h0000_0008) fail($sformatf("power: STATUS %h after START behind PARK, expected 00000008", status));
      compare_stimulus("START behind PARK", 0);
      withdraw_stimulus();

      note("power: rail loss in the stimulus phase");
      unpark_tiles();
      set_register(ADDR_PASS_LIMIT, 255);
      start_step(100, 0, 0);
      for (int j = 0; j < 3; j++) stim_queue.push_back(stimulus[j]);
      for (int i = 0; i < 400 && stim_seen.size() < 3; i++) eclk_cycles(1);
      eclk_cycles(10);
      rail_loss("rail loss in the stimulus", 2'b00);

      note("power: rail loss during passes");
      unpark_tiles();
      start_step(100, 0);
      wait_passes(3, status);
      rail_loss("rail loss during passes", 2'b00);

      note("power: rail loss in the response");
      unpark_tiles();
      set_register(ADDR_PASS_LIMIT, 3);
      set_register(ADDR_RESP_BEATS, 24);
      start_step(50, 0);
      for (int i = 0; i < 4000 && resp_seen.size() < 3; i++) eclk_cycles(1);
      resp_ready_pct = 0;
      eclk_cycles(6);
      if (resp_valid !== 1'b1) fail("power: no response beat waiting before the rail loss");
      rail_loss("rail loss in the response", {model.limit, model.converged});

      note("power: rail loss during the unpark tile reset");
      ahb_write(ADDR_CTRL, CMD_UNPARK);
      while (rail_ack !== 1'b1) @(posedge eclk);
      #(6.0 * eclk_period);
      rail_loss("rail loss in the tile reset", {model.limit, model.converged});

      note("power: rail loss while on and idle");
      unpark_tiles();
      read_status(status);
      rail_loss("rail loss while idle", {model.limit, model.converged});

      note("power: test mode holds rail_req high");
      align_eclk();
      next_test_mode = 1;
      -> apply_inputs;
      #(5.0);
      if (rail_req !== 1'b1) fail("rail_req not high in test mode");
      eclk_cycles(40);
      next_test_mode = 0;
      -> apply_inputs;
      eclk_cycles(20);
      if (rail_req !== 1'b0) fail("rail_req still high after test mode while parked");
      #(rail_fall_ns + 20.0);
      read_status(status);
      if (status[6:5] != 0 || !status[4]) fail($sformatf("power: STATUS after test mode %s, expected POWER 0 and FAULT kept", status_text(status)));

      note("power: a step after the rail faults");
      unpark_tiles();
      set_register(ADDR_RESP_BEATS, 8);
      set_register(ADDR_PASS_LIMIT, 6);
      run_step("power final step", 80, 10);
    endtask

    // Rail faults that leave CONVERGED, LIMIT and PASSES of the last step behind, first
    // with no step running, then in responses taken at full rate. The copying records
    // converge after pass 2, or stop at the limit after pass 1 with PASS_LIMIT 1.
    task automatic test_rail_fault_status();
      logic [31:0] status;
      logic [31:0] wanted;
      longint fault_edge;
      int taken [4];
      int last_edge;
      string label;

      note("power: rail fault while idle after a converged step");
      if (power_view != 2) unpark_tiles();
      clear_graph_model();
      copy_records();
      load_words(0, 15);
      default_routing();
      stimulus.delete();
      for (int j = 0; j < 32; j++) stimulus.push_back(copy_source_beat('0));
      load_step_registers(16, 8, 32, 32, 0, export_select, import_source, stim_target, resp_source);
      run_step("converged step before the idle fault");
      expect_status("converged step before the idle fault", 32'h0000_0242);
      rail_loss("rail fault while idle", 2'b01);
      expect_status("rail fault while idle", 32'h0000_021A);

      // Fault after 1, 6, 15 and 29 beats of 32, at the limit and after convergence. The
      // last of them meets the end of the response, which sets ABORTED as well.
      taken = '{1, 6, 15, 29};
      for (int round = 0; round < 4; round++) begin
        label = $sformatf("rail fault after %0d response beats", taken[round]);
        note($sformatf("power: %s at full rate", label));
        unpark_tiles();
        stimulus.delete();
        for (int j = 0; j < 32; j++) stimulus.push_back(copy_source_beat('0));
        set_register(ADDR_PASS_LIMIT, (round % 2) ? 8 : 1);
        start_step(100, 0);
        for (int i = 0; i < 4000 && resp_seen.size() < taken[round]; i++) eclk_cycles(1);
        #(eclk_drive);
        fault_edge = eclk_count;
        rail_loss(label, {model.limit, model.converged});

        // last transfer at E3 after the fall, or E4 after a metastable first synchronizer stage
        last_edge = (resp_edges.size() > 0) ? int'(resp_edges[resp_edges.size() - 1] + 1 - fault_edge) : 0;
        if (last_edge > 4) fail($sformatf("%s: a response beat was transferred at E%0d after rail_ack fell", label, last_edge));
        if (resp_seen.size() < taken[round] || resp_seen.size() > taken[round] + 4) begin
          fail($sformatf("%s: %0d of 32 response beats transferred", label, resp_seen.size()));
        end
        note($sformatf("%s: %0d of 32 beats transferred, the last at E%0d after rail_ack fell", label, resp_seen.size(), last_edge));
        wanted = model.limit ? 32'h0000_011C : 32'h0000_021A;
        expect_status(label, wanted);
      end

      note("power: a step after the rail faults in the response");
      unpark_tiles();
      set_register(ADDR_PASS_LIMIT, 3);
      run_step("step after the rail faults in the response", 70, 20);
    endtask

    // hold a reset pin low for its minimum time, starting just after an eclk edge
    task automatic pulse_reset(bit engine, bit fabric, bit align = 1);
      if (align) align_eclk();
      reset_assert_time = $realtime;
      if (engine) begin
        next_erst_n = 0;
        -> apply_inputs;
      end
      if (fabric) begin
        next_frst_n = 0;
        -> apply_inputs;
      end
      #(reset_low_ns);
      if (engine) begin
        next_erst_n = 1;
        -> apply_inputs;
      end
      if (fabric) begin
        next_frst_n = 1;
        -> apply_inputs;
      end
      #(0.001);
    endtask

    // the bench's view after an engine reset
    task automatic after_engine_reset();
      logic [31:0] status;
      model.engine_reset();
      withdraw_stimulus();
      resp_open = 0;
      resp_outstanding = 0;
      resp_cancel_ok = 0;
      wait_power(0, status);
      if (status != 32'h0) fail($sformatf("STATUS %h after the engine reset, expected 0", status));
      power_view = 0;
    endtask

    // read some known graph records back
    task automatic check_graph_sample(int count);
      ahb_ops.delete();
      for (int i = 0; i < count; i++) begin
        ahb_add(sle_model::record_address(i % 8, (i / 8) % 4, (i * 5) % 16), 0, '0);
      end
      ahb_run();
    endtask

    task automatic test_resets();
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] other_value;
      logic [15:0] address;
      bit error;
      real done_time;
      int offset;
      int accepted;

      rail_rise_ns = 30.0 + 5.0 * (seed % 4);
      rail_fall_ns = 80.0;

      note("resets: unpark and load a graph");
      unpark_tiles();
      oscillator_setup(16, 255, 4);
      check_graph_sample(32);

      note("resets: engine reset in mid-step with a STATUS read pending");
      start_step(50, 0);
      wait_passes(2, status);
      fork
        begin
          ahb_read(ADDR_STATUS, data, error, 0);
        end
        begin
          while (ahb_data_index != 0) @(posedge fclk);
          @(posedge fclk);
          pulse_reset(1, 0);
        end
      join

      // the pending read returns the running step or the reset value, and only RUNNING 0 clears busy
      if (data !== 32'h60 && (data[0] !== 1'b1 || data[6:5] !== 2'd2)) begin
        fail($sformatf("STATUS read pending at the engine reset returned %h, expected a running step or 00000060", data));
      end
      if (data[0] === 1'b0) busy_view = 0;
      ahb_write(sle_model::record_address(0, 0, 0), 32'h0);
      model.reset_registers();
      withdraw_stimulus();
      resp_open = 0;
      resp_outstanding = 0;
      read_status(status);
      if (status != 32'h60 && status != 32'h0) fail($sformatf("STATUS %h at once after the engine reset, expected 60 or 0", status));
      after_engine_reset();
      check_step_registers();
      check_graph_sample(32);

      note("resets: transfers during and in the first cycle after the engine reset");
      fork
        pulse_reset(1, 0);
        begin
          #(reset_low_ns / 2.0);
          ahb_ops.delete();
          ahb_add(ADDR_PASS_WORDS, 1, 32'd40);
          ahb_add(ADDR_STATUS, 0, '0);
          ahb_run();
        end
      join

      // a register write carried out during the reset may or may not be kept
      ahb_ops.delete();
      ahb_add(ADDR_PASS_WORDS, 0, '0, 0);
      ahb_ops[0].check_data = 0;
      ahb_run();
      data = ahb_results[0].rdata;
      if (data != 32'd40 && data != 32'd128) fail($sformatf("PASS_WORDS written during the engine reset reads %0d, expected 40 or 128", data));
      model.write_register(ADDR_PASS_WORDS, data);
      pulse_reset(1, 0);
      ahb_start_now = 1;
      ahb_ops.delete();
      model.reset_registers();
      ahb_add(ADDR_PASS_LIMIT, 1, 32'd77);
      ahb_add(ADDR_PASS_LIMIT, 0, '0);
      ahb_add(ADDR_PASS_WORDS, 0, '0);
      ahb_run();
      pulse_reset(1, 0);
      model.reset_registers();
      ahb_start_now = 1;
      ahb_ops.delete();
      ahb_add(sle_model::record_address(1, 1, 1), 0, '0);
      ahb_add(ADDR_PASS_LIMIT, 0, '0);
      ahb_run();
      after_engine_reset();

      note("resets: fabric reset in mid-step");
      unpark_tiles();
      oscillator_setup(16, 12, 8);
      start_step(40, 0);
      wait_passes(1, status);
      fork
        begin
          ahb_read(ADDR_STATUS, data, error, 2);
        end
        begin
          while (ahb_data_index != 0) @(posedge fclk);
          @(posedge fclk);
          pulse_reset(0, 1);
        end
      join
      busy_view = 1;
      ahb_start_now = 1;
      ahb_ops.delete();
      ahb_add(ADDR_STATUS, 0, '0);
      ahb_run();
      if (!ahb_results[0].done) fail("STATUS read in the first cycle after the fabric reset was dropped");
      wait_idle(status);
      model.run_step(stimulus);
      check_final_status("fabric reset in mid-step", status);
      compare_stimulus("fabric reset in mid-step", 8);
      compare_response("fabric reset in mid-step");
      withdraw_stimulus();
      resp_open = 0;
      check_step_registers();

      note("resets: STATUS read in the first cycle after the fabric reset, then a write");
      pulse_reset(0, 1);
      busy_view = 1;
      ahb_start_now = 1;
      ahb_ops.delete();
      ahb_add(ADDR_STATUS, 0, '0);
      busy_view = 0;
      ahb_add(ADDR_PASS_LIMIT, 1, 32'd19);
      ahb_add(ADDR_PASS_LIMIT, 0, '0);
      ahb_run();

      note("resets: both resets together");
      pulse_reset(1, 1);
      ahb_start_now = 1;
      ahb_ops.delete();
      model.reset_registers();
      busy_view = 1;
      ahb_add(ADDR_STATUS, 0, '0);
      busy_view = 0;
      ahb_add(ADDR_PASS_LIMIT, 0, '0);
      ahb_run();
      after_engine_reset();
      check_step_registers();
      check_graph_sample(32);

      note("resets: engine reset at each cycle of a graph read");
      for (offset = 0; offset < 10; offset++) begin
        address = sle_model::record_address(offset % 8, offset % 4, offset % 16);
        fork
          begin
            ahb_read(address, data, error, 0);
            done_time = $realtime;
          end
          begin
            while (ahb_data_index != 0) @(posedge fclk);
            repeat (offset) @(posedge fclk);
            #(fclk_period * (0.2 + 0.07 * ((offset + seed) % 10)));
            pulse_reset(1, 0, 0);
          end
        join
        note($sformatf("resets: read with the engine reset %0d cycles in: answered %.1f ns after the pin fell", offset, done_time - reset_assert_time));
        model.reset_registers();
      end
      after_engine_reset();

      note("resets: engine reset at each cycle of a graph write");
      for (offset = 0; offset < 10; offset++) begin
        address = sle_model::record_address((offset + 3) % 8, 2 * (offset % 2), 20 + offset);
        ahb_write(address, rand32());
        ahb_write(address + 4, rand32());
        old_value = model.read_record(address);
        other_value = model.read_record(address + 4);
        new_value = rand32();
        fork
          begin
            ahb_write(address, new_value, 0);
          end
          begin
            while (ahb_data_index != 0) @(posedge fclk);
            repeat (offset / 2) @(posedge fclk);
            #(fclk_period * (0.1 + 0.09 * ((offset + seed) % 10)));
            pulse_reset(1, 0, 0);
          end
        join
        model.reset_registers();
        record_known[address / 4] = 0;
        ahb_read(address, data, error, 0);
        record_known[address / 4] = 1;
        if (data !== new_value) fail($sformatf("record written at an engine reset reads %h, expected %h (old value %h)", data, new_value, old_value));
        model.write_record(address, data);
        ahb_read(address + 4, data, error, 0);
        if (data !== other_value) fail($sformatf("other record of a word written at an engine reset reads %h, expected %h", data, other_value));
      end
      after_engine_reset();

      note("resets: fabric reset at each cycle of a read and a write");
      for (offset = 0; offset < 8; offset++) begin
        address = sle_model::record_address(offset % 8, 1, 40 + offset);
        ahb_write(address - 4, rand32());
        ahb_write(address, rand32());
        old_value = model.read_record(address);
        new_value = rand32();
        fork
          begin
            ahb_ops.delete();
            ahb_add(ADDR_STATUS, 0, '0, 2);
            ahb_add(address, 1, new_value, 2);
            ahb_add(address, 0, '0, 2);
            ahb_run();
          end
          begin
            while (ahb_data_index != 0) @(posedge fclk);
            repeat (offset) @(posedge fclk);
            #(fclk_period * (0.15 + 0.08 * ((offset + seed) % 10)));
            pulse_reset(0, 1, 0);
          end
        join
        if (!ahb_abandoned) fail("bench: fabric reset missed the transfers");
        busy_view = 1;
        fclk_cycles(2);
        read_status(status);
        record_known[address / 4] = 0;
        ahb_read(address, data, error, 0);
        record_known[address / 4] = 1;
        if (data !== old_value && data !== new_value) fail($sformatf("record written at a fabric reset reads %h, expected %h or %h", data, old_value, new_value));
        model.write_record(address, data);
        ahb_read(address - 4, data, error, 0);
      end
      check_step_registers();

      note("resets: engine reset while on, UNPARK in the first cycle after");
      unpark_tiles();
      rail_fall_ns = 120.0;
      pulse_reset(1, 0);
      ahb_start_now = 1;
      ahb_ops.delete();
      ahb_add(ADDR_CTRL, 1, CMD_UNPARK, 2);
      ahb_run();
      model.reset_registers();
      after_engine_reset();
      eclk_cycles(100);
      if (rail_req !== 1'b0) fail("rail_req high after an UNPARK met the parking state");
      read_status(status);
      if (status != 32'h0) fail($sformatf("STATUS %h after an UNPARK met the parking state, expected 0", status));
      rail_fall_ns = 40.0;
      unpark_tiles();
      oscillator_setup(16, 5, 8);
      run_step("resets final step", 70, 20);

      note("resets: fabric reset alone during a step, graph writes refused until STATUS shows the end");
      fresh_tiles();
      oscillator_setup(16, 255, 8);
      address = sle_model::record_address(2, 1, 5);
      old_value = model.read_record(address);
      start_step(100, 0);
      wait_passes(2, status);
      pulse_reset(0, 1);
      busy_view = 1;

      // count the answers and fail once, so that the later cases still run
      offset = 0;
      accepted = 0;
      for (int i = 0; i < 2000; i++) begin
        ahb_write(address, ~old_value, 2);
        if (!ahb_results[0].error) accepted++;
        read_status(status);
        if (!status[0]) break;
        offset++;
      end
      if (offset == 0) fail("fabric reset alone: no STATUS read saw the step still running");
      if (accepted > 0) begin
        fail($sformatf("fabric reset alone: %0d of %0d graph writes got OKAY before STATUS showed RUNNING 0", accepted, offset + 1));
      end
      if (status !== 32'h0000_FF44) fail($sformatf("fabric reset alone: STATUS %h at the end of the step, expected 0000ff44", status));
      note($sformatf("resets: %0d graph writes while the step ran on, %0d got OKAY", offset + 1, accepted));
      ahb_ops.delete();
      for (int l = 0; l < LANES; l++) ahb_add(sle_model::record_address(2, l, 5), 0, '0);
      ahb_run();
      ahb_write(address, old_value ^ 32'h0000_0100, 0);
      ahb_read(address, data, error, 0);
      model.run_step(stimulus);
      check_final_status("fabric reset alone", status);
      compare_stimulus("fabric reset alone", 8);
      compare_response("fabric reset alone");
      for (int t = 0; t < TILES; t++) begin
        expect_node("oscillator after 255 passes", t, 32, 1, 6);
        expect_node("oscillator after 255 passes", t, 33, 0, 6);
        expect_node("oscillator after 255 passes", t, 34, 1, 6);
        expect_node("oscillator, untouched slot", t, 35, 0, 0);
      end
      withdraw_stimulus();
      resp_open = 0;

      // rewrite the oscillator in case a write that should have been refused reached the store
      load_words(0, 15);

      note("resets: engine reset alone during a step, busy kept until STATUS shows RUNNING 0");
      start_step(100, 0);
      wait_passes(2, status);
      pulse_reset(1, 0);
      model.reset_registers();
      withdraw_stimulus();
      resp_open = 0;
      resp_outstanding = 0;
      old_value = model.read_record(address);
      ahb_write(address, ~old_value, 1);
      read_status(status);
      if (status !== 32'h0000_0060 && status !== 32'h0) begin
        fail($sformatf("engine reset alone: first STATUS %h, expected 00000060 or 00000000", status));
      end
      ahb_write(address, old_value ^ 32'h0001_0000, 0);
      ahb_read(address, data, error, 0);
      after_engine_reset();
      check_step_registers();

      note("resets: PARK, then START at once while the slave still sees the tiles on");
      unpark_tiles();
      load_step_registers(16, 5, 8, 8, 0, export_select, import_source, stim_target, resp_source);
      offer_stimulus(0);
      ahb_ops.delete();
      ahb_add(ADDR_CTRL, 1, CMD_PARK, 0);
      ahb_add(ADDR_CTRL, 1, CMD_START, 0);
      ahb_add(address, 1, ~old_value, 1);
      ahb_run();
      read_status(status);
      if (status !== 32'h0000_0068 && status !== 32'h0000_0008) begin
        fail($sformatf("START behind PARK: STATUS %h, expected 00000068 or 00000008", status));
      end
      ahb_write(address, old_value, 0);
      wait_power(0, status);
      power_view = 0;
      if (status !== 32'h0000_0008) fail($sformatf("START behind PARK: STATUS %h once parked, expected 00000008", status));
      compare_stimulus("START behind PARK", 0);
      withdraw_stimulus();

      note("resets: a step after the single-domain resets");
      unpark_tiles();
      run_step("step after the single-domain resets", 80, 10);
    endtask

    // change both clock periods just after an eclk edge, with the bus idle
    task automatic set_clocks(real eclk_ns, real fclk_ns);
      align_eclk();
      eclk_period = eclk_ns;
      fclk_period = fclk_ns;
      eclk_drive = 0.1 * eclk_period;
      fclk_drive = 0.1 * fclk_period;
      fclk_cycles(2);
      eclk_cycles(2);
    endtask

    // hold each reset low for its minimum in cycles of its own clock, both falling just after an eclk edge
    task automatic pulse_minimum(bit engine, bit fabric);
      align_eclk();
      reset_assert_time = $realtime;
      fork
        if (engine) begin
          next_erst_n = 0;
          -> apply_inputs;
          #(ENGINE_RESET_CYCLES * eclk_period);
          next_erst_n = 1;
          -> apply_inputs;
        end
        if (fabric) begin
          next_frst_n = 0;
          -> apply_inputs;
          #(FABRIC_RESET_CYCLES * fclk_period);
          next_frst_n = 1;
          -> apply_inputs;
        end
      join
      #(0.001);
    endtask

    // read back the step registers that the steps here move from their reset values
    task automatic check_register_sample();
      ahb_ops.delete();
      ahb_add(ADDR_PASS_WORDS, 0, '0);
      ahb_add(ADDR_PASS_LIMIT, 0, '0);
      ahb_add(ADDR_STIM_BEATS, 0, '0);
      ahb_add(ADDR_RESP_BEATS, 0, '0);
      ahb_add(ADDR_STIM_TARGET + 4 * 7, 0, '0);
      ahb_add(ADDR_RESP_SOURCE + 4 * 7, 0, '0);
      ahb_run();
    endtask

    // Both clocks slower than nominal, each reset at its minimum length in cycles. The fabric
    // reset runs only where the fclk period is at least twice the eclk period.
    task automatic test_slow_clock_resets();
      logic [31:0] status;
      real eclk_settings [3];
      real fclk_settings [3];
      string label;
      bit fabric_allowed;

      eclk_settings = '{2.0, 1.0, 3.0};
      fclk_settings = '{4.0, 3.0, 2.0};
      rail_fall_ns = 40.0;

      note("slow clocks: load an oscillator at the nominal clocks");
      if (power_view != 2) unpark_tiles();
      oscillator_setup(16, 255, 4);

      for (int setting = 0; setting < 3; setting++) begin
        set_clocks(eclk_settings[setting], fclk_settings[setting]);
        fabric_allowed = fclk_period >= 2.0 * eclk_period;
        label = $sformatf("eclk %.1f ns, fclk %.1f ns", eclk_period, fclk_period);
        note($sformatf("slow clocks: %s, erst_n low %.1f ns, frst_n low %.1f ns%s", label, ENGINE_RESET_CYCLES * eclk_period,
                       FABRIC_RESET_CYCLES * fclk_period, choose(fabric_allowed, "", " (not applied, fclk too fast)")));

        note($sformatf("slow clocks, %s: engine reset alone in mid-step", label));
        if (power_view != 2) unpark_tiles();
        load_step_registers(16, 255, 8, 4, 0, export_select, import_source, stim_target, resp_source);
        start_step(60, 0);
        wait_passes(2, status);
        pulse_minimum(1, 0);
        model.reset_registers();
        after_engine_reset();
        check_register_sample();

        if (fabric_allowed) begin
          note($sformatf("slow clocks, %s: fabric reset alone in mid-step, STATUS read in the first cycle after it", label));
          unpark_tiles();
          load_step_registers(16, 6, 8, 8, 0, export_select, import_source, stim_target, resp_source);
          start_step(60, 0);
          wait_passes(2, status);
          pulse_minimum(0, 1);
          busy_view = 1;
          ahb_start_now = 1;
          ahb_ops.delete();
          ahb_add(ADDR_STATUS, 0, '0);
          ahb_run();
          if (!ahb_results[0].done) fail($sformatf("slow clocks, %s: STATUS read in the first cycle after the fabric reset was dropped", label));
          wait_idle(status);
          model.run_step(stimulus);
          check_final_status($sformatf("slow clocks, %s, fabric reset in mid-step", label), status);
          compare_stimulus($sformatf("slow clocks, %s, fabric reset in mid-step", label), 8);
          compare_response($sformatf("slow clocks, %s, fabric reset in mid-step", label));
          withdraw_stimulus();
          resp_open = 0;
          check_register_sample();

          note($sformatf("slow clocks, %s: both resets together in mid-step", label));
          set_register(ADDR_PASS_LIMIT, 255);
          start_step(60, 0);
          wait_passes(1, status);
          pulse_minimum(1, 1);
          busy_view = 1;
          model.reset_registers();
          after_engine_reset();
          check_register_sample();
        end

        note($sformatf("slow clocks, %s: a step after the resets", label));
        unpark_tiles();
        load_step_registers(16, 5, 8, 8, 0, export_select, import_source, stim_target, resp_source);
        run_step($sformatf("slow clocks, %s, step after the resets", label), 70, 20);
      end

      set_clocks(1.0, 2.0);
      note("slow clocks: back at the nominal clocks");
    endtask

    // random back-pressure, then a full queue taken at full rate, twice
    task automatic full_queue_rounds(string label);
      for (int round = 1; round <= 2; round++) begin
        resp_ready_pct = 40;
        wait_beats(resp_seen.size() + 5);
        full_queue_burst($sformatf("%s, burst %0d", label, round));
      end
      resp_ready_pct = 100;
    endtask

    task automatic end_started_step(string label);
      logic [31:0] status;
      wait_idle(status);
      model.run_step(stimulus);
      check_final_status(label, status);
      compare_response(label);
      compare_stimulus(label, model.stim_beats);
      withdraw_stimulus();
      resp_open = 0;
      resp_gapless = 0;
    endtask

    task automatic wait_beats(int count);
      for (int i = 0; i < 2000 && resp_seen.size() < count; i++) eclk_cycles(1);
      if (resp_seen.size() < count) fail($sformatf("%0d response beats taken, expected at least %0d", resp_seen.size(), count));
    endtask

    // Hold resp_ready low until the response queue is full, then take the queue with
    // resp_ready high. Every beat in it must go on consecutive eclk edges. A credit
    // count that runs two or more beats high leaves too few queued to cover the time
    // from a take to the next issued beat at the port, and only a gap here shows it.
    task automatic full_queue_burst(string label);
      int first;
      int run;

      // stall until the queue is full
      resp_ready_pct = 0;
      eclk_cycles(40);
      first = resp_seen.size();
      if (resp_outstanding < RESP_QUEUE) fail($sformatf("%s: only %0d response beats left for a full queue", label, resp_outstanding));

      // take the queue at full rate
      resp_ready_pct = 100;
      wait_beats(first + RESP_QUEUE);
      run = 1;
      while (run < RESP_QUEUE && first + run < resp_seen.size() && resp_edges[first + run] == resp_edges[first + run - 1] + 1) run++;
      if (run < RESP_QUEUE && first + run < resp_seen.size()) begin
        fail($sformatf("%s: only %0d of %0d queued response beats on consecutive eclk edges after resp_ready rose (beats %0d to %0d), then resp_valid low for %0d cycles",
                       label, run, RESP_QUEUE, first, first + run - 1, resp_edges[first + run] - resp_edges[first + run - 1] - 1));
      end else if (run == RESP_QUEUE) begin
        note($sformatf("%s: beats %0d to %0d on consecutive eclk edges", label, first, first + run - 1));
      end
    endtask

    // boundary: pass sizes, import timing, counts at their limits
    task automatic test_boundary();
      logic [31:0] status;
      logic [31:0] data;
      bit error;
      logic [39:0] beat;
      int span;

      note("boundary: unpark");
      unpark_tiles();

      note("boundary: PASS_WORDS 7, 8, 9 and 129 refused, 10 and 128 taken");
      ahb_ops.delete();
      ahb_add(ADDR_PASS_WORDS, 1, 7);
      ahb_add(ADDR_PASS_WORDS, 0, 0);
      ahb_add(ADDR_PASS_WORDS, 1, 129);
      ahb_add(ADDR_PASS_WORDS, 1, 8);
      ahb_add(ADDR_PASS_WORDS, 1, 9);
      ahb_add(ADDR_PASS_WORDS, 1, 10);
      ahb_add(ADDR_PASS_WORDS, 0, 0);
      ahb_add(ADDR_PASS_WORDS, 1, 128);
      ahb_add(ADDR_PASS_WORDS, 0, 0);
      ahb_run();

      note("boundary: 10 words with four exchange phases");
      clear_graph_model();
      span = 16;
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < 10; w++) random_word(t, w, span);
        put(t, 9, 1, GND, 24, 1, 6, ALWAYS);
      end
      load_words(0, 9);
      default_routing();
      for (int k = 0; k < 4; k++) begin
        export_select[k] = rand32() & 32'hFFFF;
        for (int d = 0; d < 8; d++) import_source[k][4 * d +: 4] = 4'((d + 7) % 8);
      end
      for (int d = 0; d < 7; d++) import_source[3][4 * d +: 4] = 4'd8;
      import_source[3][31:28] = 4'd3;
      import_source[2][31:28] = 4'd8;
      for (int t = 0; t < 8; t++) stim_target[t] = 5'(t * 4 + ((t == 7) ? 2 : 3));
      for (int j = 8; j < 32; j++) stim_target[j] = 5'(j);
      load_step_registers(10, 40, 32, 32, 4, export_select, import_source, stim_target, resp_source);
      for (int step = 1; step <= 3; step++) begin
        stimulus.delete();
        for (int j = 0; j < 8; j++) stimulus.push_back(input_beat(step % 2, 0, rand_range(0, 2), 1));
        for (int j = 8; j < 32; j++) stimulus.push_back(random_beat());
        for (int j = 8; j < 32; j++) begin
          if (stim_target[j][4:2] == 7 ? stim_target[j][1:0] == 2 : stim_target[j][1:0] == 3) stimulus[j] = input_beat(1, 0, 1, 0);
        end
        run_step($sformatf("10 words, step %0d", step), 60, 20);
      end

      note("boundary: import seen by group k + 7 and not by group k + 6");
      clear_graph_model();
      for (int k = 0; k < 4; k++) begin
        put(1, 2, k % 2 + 2 * (k / 2) % 4, GND, 25, 32 + 8 * k, 6, ALWAYS);
        put(0, k + 6, 0, GND, 8 * k, 40 + 2 * k, 6, ALWAYS);
        put(0, k + 7, 2, GND, 8 * k, 41 + 2 * k, 6, ALWAYS);
      end
      load_words(0, 15);
      default_routing();
      for (int k = 0; k < 4; k++) begin
        export_select[k] = {16'd0, 14'd0, 2'(k)};
        export_select[k][3:2] = 2'(k);
        import_source[k] = 32'h8888_8881;
      end
      stim_target[0] = 5'd0;
      stim_target[1] = 5'd1;
      stim_target[2] = 5'd2;
      stim_target[3] = 5'd3;
      stim_target[4] = 5'd7;
      resp_source[0] = 5'd1;
      resp_source[1] = 5'd4;
      load_step_registers(16, 8, 5, 2, 4, export_select, import_source, stim_target, resp_source);
      stimulus.delete();
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 8; i++) beat[5 * i +: 5] = make_state(1, 7);
        stimulus.push_back(beat);
      end
      stimulus.push_back(input_beat(1, 0));
      run_step("import timing, setup");
      set_register(ADDR_PASS_LIMIT, 1);
      run_step("import timing");
      for (int k = 0; k < 4; k++) begin
        expect_node($sformatf("phase %0d import, group %0d", k, k + 6), 0, 40 + 2 * k, 1, 6);
        expect_node($sformatf("phase %0d import, group %0d", k, k + 7), 0, 41 + 2 * k, 0, 6);
      end

      note("boundary: 128 words, exchange, last word to word 0");
      clear_graph_model();
      for (int t = 0; t < TILES; t++) begin
        if (t == 0) begin
          put(t, 127, 0, 10, 8, 56, 6, PMOS);
          put(t, 127, 2, 10, 9, 56, 6, NMOS);
        end else begin
          put(t, 127, 0, 0, 8, 56, 6, PMOS);
          put(t, 127, 2, 0, 9, 56, 6, NMOS);
        end
        put(t, 0, 0, 56, 8, 32, 6, NMOS);
        put(t, 0, 2, 56, 9, 32, 6, PMOS);
        for (int w = 1; w < 127; w++) begin
          put(t, w, 1, GND, 32, 64 + w % 64, 5, ALWAYS);
          put(t, w, 3, GND, 56, 64 + (w + 1) % 64, 4, ALWAYS);
        end
        put(t, 126, 0, GND, 0, 33, 6, ALWAYS);
      end
      load_words(0, 127);
      default_routing();
      export_select[0] = 32'h0000_FFFF;
      import_source[0] = 32'h6543_2107;
      import_source[1] = 32'h8888_8888;
      for (int t = 0; t < 8; t++) begin
        stim_target[t] = 5'(t * 4 + 1);
        resp_source[t] = 5'(t * 4);
        resp_source[8 + t] = 5'(t * 4 + 3);
      end
      load_step_registers(128, 40, 8, 16, 2, export_select, import_source, stim_target, resp_source);
      for (int step = 0; step < 2; step++) begin
        stimulus.delete();
        for (int t = 0; t < 8; t++) stimulus.push_back(input_beat(1, 0, step, 0));
        run_step($sformatf("128 words, input %0d", step), 50, 0);
      end

      note("boundary: 8-beat response under random back-pressure and a long stall");
      oscillator_setup(10, 6, 8);
      run_step("8-beat response, ready 15%", 15, 30);
      set_register(ADDR_RESP_BEATS, 32);
      start_step(0, 0);
      resp_gapless = 1;
      for (int i = 0; i < 3000 && resp_valid !== 1'b1; i++) eclk_cycles(1);
      eclk_cycles(300);
      full_queue_rounds("stalled response");
      end_started_step("stalled response");

      // Take the first beat at the first edge that offers it, so that the credit
      // count sees a take while response beats are still being issued at full rate.
      note("boundary: 32-beat response taken from its first beat, then stalled twice");
      start_step(100, 0);
      resp_gapless = 1;
      wait_beats(2);
      full_queue_rounds("response taken at once");
      end_started_step("response taken at once");

      note("boundary: no stimulus and no response");
      set_register(ADDR_STIM_BEATS, 0);
      set_register(ADDR_RESP_BEATS, 0);
      run_step("no stimulus, no response");

      note("boundary: PASS_LIMIT 255");
      set_register(ADDR_STIM_BEATS, 8);
      set_register(ADDR_RESP_BEATS, 4);
      set_register(ADDR_PASS_LIMIT, 255);
      run_step("255 passes");
      if (model.passes != 255 || !model.limit) fail("boundary: the oscillator did not run to 255 passes in the model");
    endtask

    // Beats offered, changed and withdrawn while stim_ready is low, before each START and
    // after each step's last beat. Every response beat is an export beat that copies an
    // import beat, so it shows exactly what the import slots took.
    task automatic test_stimulus_withdrawn();
      logic [39:0] slots [TILES][BEATS];
      logic [39:0] wanted;
      int order [32];
      int counts [4];
      int pick;
      int swap;
      int tile;
      int beat;
      string label;

      note("withdrawn stimulus: load records that copy every import slot to an export slot");
      if (power_view != 2) unpark_tiles();
      clear_graph_model();
      copy_records();
      load_words(0, 15);
      default_routing();
      for (int t = 0; t < TILES; t++) begin
        for (int k = 0; k < BEATS; k++) slots[t][k] = '0;
      end

      // fill every import beat first, then overwrite a few in random order
      counts = '{32, 9, 1, 20};
      stim_decoys = 1;
      stim_decoy_cycles = 0;
      stim_withdrawals = 0;
      for (int round = 0; round < 4; round++) begin
        for (int j = 0; j < 32; j++) order[j] = j;
        for (int j = 31; j > 0; j--) begin
          pick = rand_range(0, j);
          swap = order[j];
          order[j] = order[pick];
          order[pick] = swap;
        end
        stimulus.delete();
        for (int j = 0; j < counts[round]; j++) begin
          stim_target[j] = 5'(order[j]);
          stimulus.push_back(copy_source_beat(slots[order[j] / 4][order[j] % 4]));
        end
        load_step_registers(16, 4, counts[round], 32, 0, export_select, import_source, stim_target, resp_source);
        label = $sformatf("withdrawn stimulus, round %0d", round);
        run_step(label, 100, 25 * round);
        for (int j = 0; j < counts[round]; j++) slots[order[j] / 4][order[j] % 4] = stimulus[j];

        // every import beat against the beats that were transferred
        for (int j = 0; j < 32 && j < resp_seen.size(); j++) begin
          tile = j / 4;
          beat = j % 4;
          wanted = copied_beat(slots[tile][beat]);
          if (resp_seen[j] !== wanted) begin
            fail($sformatf("%s: import beat %0d of tile %0d\n    seen     %s\n    expected %s", label, beat, tile,
                           beat_text(resp_seen[j]), beat_text(wanted)));
          end
        end
        note($sformatf("%s: %0d beats taken, %0d cycles with a decoy and %0d withdrawals so far", label, counts[round],
                       stim_decoy_cycles, stim_withdrawals));
      end
      stim_decoys = 0;
      if (stim_decoy_cycles == 0 || stim_withdrawals == 0) begin
        fail($sformatf("bench: %0d decoy cycles and %0d withdrawals while stim_ready was low", stim_decoy_cycles, stim_withdrawals));
      end
    endtask

    // Runs after test_abort, with the tiles on. Each round takes an ABORT while
    // the last stimulus beat is held back by 0 to 39 cycles, so that one of
    // them lands in the cycle that would issue the snapshot marker.
    task automatic test_abort_marker();
      logic [31:0] status;
      oscillator_setup(32, 255, 8);
      for (int offset = 0; offset < 40; offset++) begin
        start_step(100, 0, 0);
        resp_open = 0;
        for (int j = 0; j < 7; j++) stim_queue.push_back(stimulus[j]);
        for (int i = 0; i < 400 && stim_seen.size() < 7; i++) eclk_cycles(1);
        fork
          ahb_write(ADDR_CTRL, CMD_ABORT);
          begin
            eclk_cycles(offset);
            stim_queue.push_back(stimulus[7]);
          end
        join
        eclk_cycles(60);
        wait_idle(status);
        note($sformatf("abort marker: offset %0d, %0d stimulus beats, %0d response beats, STATUS %s", offset, stim_seen.size(), resp_seen.size(), status_text(status)));
        if (status[1] || status[2] || !status[3]) fail($sformatf("abort marker: offset %0d STATUS %s", offset, status_text(status)));
        if (resp_seen.size() != 0) fail($sformatf("abort marker: offset %0d, response beats sent", offset));
        withdraw_stimulus();
        model_cut_step(stim_seen.size(), status[15:8]);
      end
    endtask

    // Words 0 to 15 of every tile copy import slot s into export slot 32 + s, so export
    // beat k shows import beat k after one pass.
    function automatic void copy_records();
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < 16; w++) begin
          put(t, w, 0, 2 * w, 2 * w, 32 + 2 * w, 6, ALWAYS);
          put(t, w, 1, 2 * w + 1, 2 * w + 1, 33 + 2 * w, 6, ALWAYS);
        end
      end
    endfunction

    // import beat as the copying records leave it in an export beat
    function automatic logic [39:0] copied_beat(logic [39:0] beat);
      logic [39:0] copy;
      for (int i = 0; i < 8; i++) begin
        copy[5 * i +: 5] = {(beat[5 * i + 2 +: 3] > 3'd6) ? 3'd6 : beat[5 * i + 2 +: 3], state_value(beat[5 * i +: 5])};
      end
      return copy;
    endfunction

    // Strengths start at 1, because a drive at strength 0 merges with the old export value.
    function automatic logic [39:0] copy_source_beat(logic [39:0] avoid);
      logic [39:0] beat;
      do begin
        for (int i = 0; i < 8; i++) beat[5 * i +: 5] = make_state(rand_range(0, 3), rand_range(1, 7));
      end while (copied_beat(beat) == copied_beat(avoid));
      return beat;
    endfunction

    // Runs after test_abort_marker, with the tiles on. Each round offers the last of two
    // stimulus beats 0 to 20 cycles after an ABORT write starts, so that in one round the
    // beat is transferred in the cycle in which the ABORT reaches the sequencer. A step
    // without stimulus then copies the import slots of tile 0 into its export slots.
    task automatic test_abort_last_beat();
      logic [31:0] status;
      logic [39:0] slots [4];
      logic [39:0] wanted;
      logic [39:0] fill_beat;
      string expected_source [4];
      string label;
      bit taken;
      real abort_time;
      int last_taken;
      int first_missed;
      int missed;

      note("abort last beat: load records that copy every import slot to an export slot");
      clear_graph_model();
      copy_records();
      load_words(0, 31);
      default_routing();
      stim_target[0] = 5'd1;
      stim_target[1] = 5'd2;
      stim_target[2] = 5'd0;
      stim_target[3] = 5'd3;
      load_step_registers(16, 2, 4, 4, 0, export_select, import_source, stim_target, resp_source);
      for (int k = 0; k < 4; k++) slots[k] = '0;

      last_taken = -1;
      first_missed = -1;
      missed = 0;
      for (int offset = 0; offset <= 20; offset++) begin

        // fill the four import beats of tile 0
        set_register(ADDR_STIM_BEATS, 4);
        stimulus.delete();
        for (int j = 0; j < 4; j++) stimulus.push_back(copy_source_beat(slots[stim_target[j][1:0]]));
        run_step($sformatf("abort last beat, offset %0d, fill", offset));
        for (int j = 0; j < 4; j++) slots[stim_target[j][1:0]] = stimulus[j];

        // take beat 0, then offer beat 1 offset cycles after the ABORT write starts
        set_register(ADDR_STIM_BEATS, 2);
        stimulus.delete();
        stimulus.push_back(copy_source_beat(slots[1]));
        stimulus.push_back(copy_source_beat(slots[2]));
        start_step(100, 0, 0);
        resp_open = 0;
        resp_outstanding = 0;
        stim_queue.push_back(stimulus[0]);
        for (int i = 0; i < 400 && stim_seen.size() < 1; i++) eclk_cycles(1);
        eclk_cycles(5);
        edge_stim_taken = 0;
        edge_log = 1;
        fork
          ahb_write(ADDR_CTRL, CMD_ABORT);
          begin
            eclk_cycles(offset);
            stim_queue.push_back(stimulus[1]);
          end
        join
        abort_time = ahb_results[0].address_time;
        eclk_cycles(30);
        edge_log = 0;
        wait_idle(status);
        taken = edge_stim_taken == 1;
        if (taken) begin
          note($sformatf("abort last beat: offset %0d, beat 1 transferred %0d eclk cycles after the ABORT's address phase, STATUS %s",
                         offset, int'((stim_last_time - abort_time) / eclk_period), status_text(status)));
        end else begin
          note($sformatf("abort last beat: offset %0d, beat 1 not transferred, STATUS %s", offset, status_text(status)));
        end
        if (stim_seen.size() < 1 || edge_stim_taken != stim_seen.size() - 1) begin
          fail($sformatf("abort last beat: offset %0d, %0d stimulus beats counted by the source and %0d handshakes at eclk edges after beat 0",
                         offset, stim_seen.size(), edge_stim_taken));
        end
        if (!status[3] || status[1] || status[2] || status[4] || status[6:5] != 2 || status[15:8] > 1) begin
          fail($sformatf("abort last beat: offset %0d, STATUS %s after the ABORT", offset, status_text(status)));
        end
        if (resp_seen.size() != 0) fail($sformatf("abort last beat: offset %0d, response beats sent", offset));
        model_cut_step(stim_seen.size(), status[15:8]);
        withdraw_stimulus();
        fill_beat = slots[2];
        slots[1] = stimulus[0];
        if (taken) begin
          slots[2] = stimulus[1];
          last_taken = offset;
        end else begin
          missed++;
          if (first_missed < 0) first_missed = offset;
        end

        // copy the import slots out, against the model and against the beats themselves
        expected_source = '{"the fill step's beat", "beat 0 of the aborted step", "the fill step's beat", "the fill step's beat"};
        if (taken) expected_source[2] = "beat 1 of the aborted step";
        set_register(ADDR_STIM_BEATS, 0);
        label = $sformatf("abort last beat, offset %0d, beat 1 %s, read back", offset, choose(taken, "transferred", "not transferred"));
        run_step(label);
        for (int k = 0; k < 4 && k < resp_seen.size(); k++) begin
          wanted = copied_beat(slots[k]);
          if (resp_seen[k] !== wanted) begin
            fail($sformatf("%s: import beat %0d of tile 0\n    seen     %s%s\n    expected %s (%s)", label, k, beat_text(resp_seen[k]),
                           choose(k == 2 && taken && resp_seen[k] === copied_beat(fill_beat), " (the fill step's beat)", ""),
                           beat_text(wanted), expected_source[k]));
          end
        end
      end

      note($sformatf("abort last beat: beat 1 transferred up to offset %0d, first refused at offset %0d, %0d of 21 offsets refused",
                     last_taken, first_missed, missed));
      if (last_taken < 0 || first_missed < 0 || first_missed != last_taken + 1) begin
        fail($sformatf("abort last beat: the offsets do not span the ABORT's arrival once (last transfer at %0d, first refusal at %0d)",
                       last_taken, first_missed));
      end
    endtask

    // abort: while idle, in the stimulus, during passes, during the response
    task automatic test_abort();
      logic [31:0] status;
      logic [31:0] status_before;
      int passes_seen;

      note("abort: unpark and load an oscillator");
      unpark_tiles();
      oscillator_setup(32, 255, 8);

      note("abort: while idle");
      read_status(status_before);
      ahb_write(ADDR_CTRL, CMD_ABORT);
      read_status(status);
      if (status != status_before) fail($sformatf("ABORT while idle changed STATUS from %h to %h", status_before, status));

      for (int round = 0; round < 3; round++) begin
        note($sformatf("abort: during passes, round %0d", round));
        start_step(100, 0);
        wait_passes(1 + 2 * round, status);
        passes_seen = status[15:8];
        if (round == 2) eclk_cycles(17);
        ahb_write(ADDR_CTRL, CMD_ABORT);
        wait_idle(status);
        if (!status[3] || status[1] || status[2] || status[4] || status[6:5] != 2) begin
          fail($sformatf("abort during passes: STATUS %s", status_text(status)));
        end
        if (status[15:8] < passes_seen || status[15:8] > passes_seen + 3) begin
          fail($sformatf("abort during passes: %0d passes after seeing %0d", status[15:8], passes_seen));
        end
        if (resp_seen.size() != 0) fail("abort during passes: response beats sent");
        compare_stimulus("abort during passes", 8);
        model_cut_step(8, status[15:8]);
        withdraw_stimulus();
        resp_open = 0;
        resp_outstanding = 0;

        note("abort: the next step starts from the aborted state");
        set_register(ADDR_PASS_LIMIT, 1 + round);
        run_step($sformatf("after abort %0d", round));
        set_register(ADDR_PASS_LIMIT, 255);
      end

      note("abort: in the stimulus phase");
      start_step(100, 0, 0);
      for (int j = 0; j < 2; j++) stim_queue.push_back(stimulus[j]);
      for (int i = 0; i < 400 && stim_seen.size() < 2; i++) eclk_cycles(1);
      eclk_cycles(20);
      ahb_write(ADDR_CTRL, CMD_ABORT);
      eclk_cycles(50);
      for (int j = 2; j < 8; j++) stim_queue.push_back(stimulus[j]);
      wait_idle(status);
      if (!status[3] || status[1] || status[2] || status[15:8] != 0 || stim_seen.size() != 2) begin
        fail($sformatf("abort in the stimulus: STATUS %s", status_text(status)));
      end
      if (resp_seen.size() != 0) fail("abort in the stimulus: response beats sent");
      note($sformatf("abort: in the stimulus, %0d beats taken and %0d passes", stim_seen.size(), status[15:8]));
      model_cut_step(stim_seen.size(), status[15:8]);
      withdraw_stimulus();
      resp_open = 0;
      resp_outstanding = 0;
      set_register(ADDR_PASS_LIMIT, 2);
      run_step("after abort in the stimulus");

      note("abort: during the response has no effect");
      set_register(ADDR_PASS_LIMIT, 4);
      set_register(ADDR_RESP_BEATS, 20);
      start_step(10, 0);
      for (int i = 0; i < 4000 && resp_seen.size() < 2; i++) eclk_cycles(1);
      ahb_write(ADDR_CTRL, CMD_ABORT);
      wait_idle(status);
      model.run_step(stimulus);
      check_final_status("abort during the response", status);
      compare_response("abort during the response");
      withdraw_stimulus();
      resp_open = 0;

      note("abort: a normal step after the aborts");
      set_register(ADDR_PASS_LIMIT, 7);
      run_step("after the aborts", 90, 10);
    endtask

    // nodes: a ring through every home slot of every tile, so that any slot reaches a response
    // Link p of a tile drives ring slot p from ring slot p - 1 through a pMOS and an nMOS whose
    // sources are a complementary pair of import slots, an inverter or a buffer as the stimulus
    // sets the pair. Links sit in descending ring order, so each pass moves every value one link
    // on, and a value read at the start of a pass is the decayed charge of the pass before.
    // Every fourth ring slot is an export slot.
    function automatic void build_ring_graph();
      int ring [128];
      int spare [96];
      int pick;
      int swap;
      int index;
      int pair;
      clear_graph_model();
      for (int t = 0; t < TILES; t++) begin
        for (int i = 0; i < 96; i++) spare[i] = 64 + i;
        for (int i = 95; i > 0; i--) begin
          pick = rand_range(0, i);
          swap = spare[i];
          spare[i] = spare[pick];
          spare[pick] = swap;
        end
        for (int p = 0; p < 128; p++) ring[p] = (p % 4 == 0) ? 32 + p / 4 : spare[p - p / 4 - 1];
        for (int p = 0; p < 128; p++) begin
          index = 127 - p;
          pair = rand_range(0, 15);
          put(t, index / 2, index % 2, ring[(p + 127) % 128], 2 * pair, ring[p], 6, PMOS);
          put(t, index / 2, 2 + index % 2, ring[(p + 127) % 128], 2 * pair + 1, ring[p], 6, NMOS);
        end
      end
    endfunction

    // every import pair complementary at input strength
    function automatic void ring_stimulus();
      logic [39:0] beat;
      int level;
      stimulus.delete();
      for (int j = 0; j < 32; j++) begin
        for (int i = 0; i < 4; i++) begin
          level = rand_range(0, 1);
          beat[10 * i +: 5] = make_state(level, 7);
          beat[10 * i + 5 +: 5] = make_state(1 - level, 7);
        end
        stimulus.push_back(beat);
      end
    endfunction

    // read two records of the last tile, so that its SRAMs last read a live word before a START
    task automatic touch_last_tile();
      int word;
      word = rand_range(0, 63);
      ahb_ops.delete();
      ahb_add(sle_model::record_address(7, rand_range(0, 1), word), 0, '0);
      ahb_add(sle_model::record_address(7, rand_range(2, 3), word), 0, '0);
      ahb_run();
    endtask

    task automatic ring_step(string label, int limit, int stim_count = 32);
      ahb_ops.delete();
      ahb_add(ADDR_PASS_LIMIT, 1, limit);
      ahb_add(ADDR_STIM_BEATS, 1, stim_count);
      ahb_run();
      touch_last_tile();
      ring_stimulus();
      run_step(label, rand_range(40, 100), rand_range(0, 60));
    endtask

    // Four one-pass steps move every ring slot through an export slot, so the responses
    // show the state that the tiles held before them. The first step takes no stimulus, so
    // the import slots keep the state they had.
    task automatic reveal_ring(string label);
      ring_step($sformatf("%s, no stimulus", label), 1, 0);
      for (int i = 1; i <= 4; i++) ring_step($sformatf("%s, pass %0d", label, i), 1);
    endtask

    task automatic test_nodes();
      logic [31:0] status;

      note("nodes: load a ring through every home slot");
      build_ring_graph();
      load_words(0, 63);
      default_routing();
      load_step_registers(64, 6, 32, 32, 0, export_select, import_source, stim_target, resp_source);

      note("nodes: steps cut at the pass limit");
      for (int step = 1; step <= 6; step++) begin
        ring_step($sformatf("ring step %0d", step), rand_range(2, 9));
      end

      note("nodes: park and unpark after a step");
      park_tiles();
      unpark_tiles();
      reveal_ring("after a park");

      note("nodes: park and unpark after an abort in the stimulus");
      ring_step("ring before the abort", 5);
      ring_stimulus();
      start_step(100, 0, 0);
      for (int j = 0; j < 3; j++) stim_queue.push_back(stimulus[j]);
      for (int i = 0; i < 400 && stim_seen.size() < 3; i++) eclk_cycles(1);
      eclk_cycles(10);
      ahb_write(ADDR_CTRL, CMD_ABORT);
      wait_idle(status);
      if (!status[3] || status[15:8] != 0) fail($sformatf("nodes: STATUS after an abort in the stimulus %s", status_text(status)));
      model_cut_step(stim_seen.size(), 0);
      withdraw_stimulus();
      resp_open = 0;
      resp_outstanding = 0;
      park_tiles();
      unpark_tiles();
      reveal_ring("after an abort and a park");

      note("nodes: rail loss during passes");
      ring_step("ring before the rail loss", 4);
      set_register(ADDR_PASS_LIMIT, 200);
      ring_stimulus();
      start_step(100, 0);
      wait_passes(3, status);
      rail_loss("nodes rail loss", 2'b00);
      unpark_tiles();
      reveal_ring("after a rail loss");
    endtask

    // pick a word for a message; a string ?: pads the shorter word
    function automatic string choose(bit condition, string chosen, string other);
      if (condition) return chosen;
      return other;
    endfunction

    // fabric_release: transfers in the first fclk cycles after frst_n rises
    task automatic release_fabric_at(real phase);
      real edge_time;
      @(posedge fclk);
      edge_time = $realtime;
      #(fclk_drive);
      reset_assert_time = $realtime;
      next_frst_n = 0;
      -> apply_inputs;
      #(edge_time + 11.0 * fclk_period + phase - $realtime);
      next_frst_n = 1;
      -> apply_inputs;
      #(0.001);
      busy_view = 1;
    endtask

    task automatic test_fabric_release();
      logic [31:0] status;
      logic [31:0] status_before;
      logic [31:0] command;
      real phases [7];
      int target;
      int cases;
      int max_waits;
      int expected_waits;
      string kind_name [3];

      // rising edge against the fclk edge, in ns: four within 100 ps of it, three spread over the period
      phases = '{-0.09, -0.03, 0.03, 0.09, 0.55, 1.05, 1.55};
      kind_name = '{"read", "control write", "graph write"};
      cases = 0;
      max_waits = 0;

      note("fabric_release: unpark and run a short step, so that STATUS is far from its reset value");
      unpark_tiles();
      oscillator_setup(16, 3, 0);
      run_step("fabric_release setup step");

      for (int p = 0; p < 7; p++) begin
        for (int cycle = 1; cycle <= 3; cycle++) begin
          for (int kind = 0; kind < 3; kind++) begin
            read_status(status_before);
            release_fabric_at(phases[p] * fclk_period / 2.0);
            ahb_ops.delete();
            if (kind == 0) begin
              ahb_add(ADDR_STATUS, 0, '0, 0);
              ahb_ops[0].check_data = 1;
              ahb_ops[0].expect_data = status_before ^ ((fault == "release_status") ? 32'h1 : 32'h0);
              busy_view = 0;
              ahb_add(16'h1000 + 16'(8 * cases), 1, rand32(), 0);
              ahb_add(16'h1000 + 16'(8 * cases), 0, '0, 0);
            end else if (kind == 2) begin
              ahb_add(16'h1004 + 16'(8 * cases), 1, rand32(), 1);
              ahb_add(ADDR_STATUS, 0, '0, 0);
              ahb_ops[1].check_data = 1;
              ahb_ops[1].expect_data = status_before;
            end else begin
              command = (power_view == 2) ? CMD_PARK : CMD_UNPARK;
              target = (power_view == 2) ? 0 : 2;
              ahb_add(ADDR_CTRL, 1, command, 0);
              ahb_add(ADDR_CTRL, 0, '0, 0);
            end

            // the address phase meets the first, second or third fclk edge after the rise
            if (cycle == 1) ahb_start_now = 1;
            if (cycle == 3) @(posedge fclk);
            if (fault == "release_lost" && cases == 0) begin
              fork
                begin
                  @(posedge fclk);
                  #(fclk_drive);
                  next_frst_n = 0;
                  -> apply_inputs;
                  @(posedge fclk);
                  #(fclk_drive);
                  next_frst_n = 1;
                  -> apply_inputs;
                end
              join_none
            end
            ahb_run();

            // a register write sampled while the slave is still in reset waits until it leaves
            expected_waits = 1 + ((cycle < FABRIC_RELEASE_EDGE) ? FABRIC_RELEASE_EDGE - cycle : 0);
            if (fault == "release_waits") expected_waits++;
            if (kind == 1 && ahb_results[0].waits != expected_waits) begin
              fail($sformatf("fabric_release: register write sampled at F%0d at phase %.2f ns got OKAY after %0d wait states, expected %0d",
                             cycle, phases[p] * fclk_period / 2.0, ahb_results[0].waits, expected_waits));
            end
            for (int i = 0; i < ahb_ops.size(); i++) begin
              if (!ahb_results[i].done) begin
                fail($sformatf("fabric_release: transfer %0d of the %s case in cycle %0d at phase %.2f ns was lost",
                               i, kind_name[kind], cycle, phases[p] * fclk_period / 2.0));
              end
              if (ahb_results[i].waits > max_waits) max_waits = ahb_results[i].waits;
            end
            if (kind == 1) begin
              if (fault == "release_power") target = 3 - target;
              wait_power(target, status, 200);
              if (status[6:5] != target) begin
                fail($sformatf("fabric_release: %s written in cycle %0d at phase %.2f ns got OKAY and had no effect",
                               choose(command == CMD_PARK, "PARK", "UNPARK"), cycle, phases[p] * fclk_period / 2.0));
              end
              if (target == 2) begin
                power_view = 2;
                model.reset_nodes();
              end else begin
                power_view = 0;
              end
            end else begin
              read_status(status);
            end
            cases++;
          end
        end
        note($sformatf("fabric_release: phase %.2f ns done, %0d cases, longest hold %0d wait states", phases[p] * fclk_period / 2.0, cases, max_waits));
      end

      note("fabric_release: a step after the releases");
      if (power_view != 2) unpark_tiles();
      oscillator_setup(16, 4, 8);
      run_step("fabric_release final step", 80, 10);
    endtask

    // engine_reset_bus: erst_n alone at each fclk cycle of a host access
    // Write waits are bounded by the command queue's drain time: eight graph writes at one every
    // two eclk cycles, plus the pointer crossing each way.
    function automatic int drain_waits();
      return int'($ceil((8.0 * 2.0 * eclk_period + 2.0 * eclk_period + 3.0 * fclk_period) / fclk_period));
    endfunction

    task automatic engine_reset_during(int cycles, real fraction, real low_time);
      real saved;
      repeat (cycles) @(posedge fclk);
      #(fclk_period * fraction);
      saved = reset_low_ns;
      reset_low_ns = low_time;
      pulse_reset(1, 0, 0);
      reset_low_ns = saved;
    endtask

    task automatic test_engine_reset_bus();
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] new_value;
      logic [15:0] address;
      bit error;
      real fraction;
      real length;
      int read_waits;
      int bound;
      int waits;
      logic [31:0] previous;
      logic [31:0] value;
      logic [31:0] settled;
      real fall;
      real rise;
      real write_done;
      int window;
      int parked_reads;
      bit tiles_on;

      // Hold the reset for three times its minimum, so that a bus held for the whole reset
      // is told apart from one held for the queue's drain time.
      length = 3.0 * reset_low_ns;
      bound = drain_waits();
      if (fault == "drain_bound") bound = -1;
      note($sformatf("engine_reset_bus: erst_n held %.0f ns, writes may wait %0d fclk cycles", length, bound));

      note("engine_reset_bus: load the records under test");
      ahb_ops.delete();
      for (int i = 0; i < 32; i++) ahb_add(16'h0200 + 16'(8 * i), 1, rand32());
      for (int i = 0; i < 32; i++) ahb_add(16'h0204 + 16'(8 * i), 1, rand32());
      ahb_run();
      ahb_read(16'h0200, data, error, 0);
      read_waits = ahb_results[0].waits;
      note($sformatf("engine_reset_bus: a graph read waits %0d fclk cycles", read_waits));

      note("engine_reset_bus: graph write");
      for (int offset = -3; offset < 9; offset++) begin
        address = 16'h0220 + 16'(8 * offset);
        new_value = rand32();
        fraction = 0.05 + 0.9 * ((offset * 3 + 24 + seed) % 8) / 7.0;
        ahb_ops.delete();
        ahb_add(address, 1, new_value, 0);
        fork
          begin
            if (offset < 0) repeat (-offset) @(posedge fclk);
            ahb_run();
          end
          engine_reset_during((offset < 0) ? 0 : offset, fraction, length);
        join
        waits = ahb_results[0].waits;
        if (ahb_results[0].error) fail($sformatf("engine_reset_bus: graph write with erst_n %0d cycles in got ERROR", offset));
        if (waits > bound) fail($sformatf("engine_reset_bus: graph write with erst_n %0d cycles in held the bus %0d fclk cycles", offset, waits));
        ahb_ops.delete();
        ahb_add(address, 0, '0, 0);
        ahb_add(address + 4, 0, '0, 0);
        if (fault == "write_readback") ahb_ops[0].expect_data = ~new_value;
        ahb_run();
        note($sformatf("engine_reset_bus: write with erst_n %0d cycles in: %0d wait states, reads back %h (wrote %h)", offset, waits,
                       ahb_results[0].rdata, new_value));
        after_engine_reset();
      end

      note("engine_reset_bus: burst of 16 graph writes");
      for (int round = 0; round < 3; round++) begin
        ahb_ops.delete();
        for (int i = 0; i < 16; i++) ahb_add(16'h0300 + 16'(4 * i), 1, rand32(), 0);
        fork
          ahb_run();
          engine_reset_during(2 + 5 * round, 0.3 + 0.2 * round, length);
        join
        waits = 0;
        for (int i = 0; i < 16; i++) begin
          if (ahb_results[i].error) fail($sformatf("engine_reset_bus: burst write %0d got ERROR", i));
          if (ahb_results[i].waits > waits) waits = ahb_results[i].waits;
        end
        if (waits > bound) fail($sformatf("engine_reset_bus: burst with erst_n %0d cycles in held the bus %0d fclk cycles", 2 + 5 * round, waits));
        ahb_ops.delete();
        for (int i = 0; i < 16; i++) ahb_add(16'h0300 + 16'(4 * i), 0, '0, 0);
        ahb_run();
        note($sformatf("engine_reset_bus: burst with erst_n %0d cycles in: at most %0d wait states", 2 + 5 * round, waits));
        after_engine_reset();
      end

      note("engine_reset_bus: graph read");
      for (int offset = -3; offset < 12; offset++) begin
        address = 16'h0224 + 16'(8 * offset);
        fraction = 0.05 + 0.9 * ((offset * 5 + 24 + seed) % 8) / 7.0;
        ahb_ops.delete();
        ahb_add(address, 0, '0, 0);
        fork
          begin
            if (offset < 0) repeat (-offset) @(posedge fclk);
            ahb_run();
          end
          engine_reset_during((offset < 0) ? 0 : offset, fraction, length);
        join
        waits = ahb_results[0].waits;
        if (waits > read_waits + bound) fail($sformatf("engine_reset_bus: graph read with erst_n %0d cycles in held the bus %0d fclk cycles", offset, waits));
        note($sformatf("engine_reset_bus: read with erst_n %0d cycles in: %s after %0d wait states", offset,
                       choose(ahb_results[0].error, "ERROR", "OKAY"), waits));
        after_engine_reset();
      end

      note("engine_reset_bus: step register write and read back to back, erst_n at each fclk cycle around them");
      for (int offset = -12; offset < 5; offset++) begin
        previous = 120 + offset;
        value = 200 + offset;
        set_register(ADDR_PASS_LIMIT, previous);
        fraction = 0.05 + 0.9 * ((offset * 3 + 40 + seed) % 8) / 7.0;
        ahb_ops.delete();
        ahb_add(ADDR_PASS_LIMIT, 1, value, 0);
        ahb_add(ADDR_PASS_LIMIT, 0, '0, 0);
        ahb_ops[1].check_data = 0;
        ahb_add(ADDR_STATUS, 0, '0, 0);
        fork
          begin
            if (offset < 0) repeat (-offset) @(posedge fclk);
            ahb_run();
          end
          engine_reset_during((offset < 0) ? 0 : offset, fraction, reset_low_ns);
        join
        fall = reset_assert_time;
        rise = reset_assert_time + reset_low_ns;
        window = sle_model::read_window(fall, rise, ahb_results[1].address_time, ahb_results[1].done_time);
        data = ahb_results[1].rdata;
        write_done = ahb_results[0].done_time;
        status = ahb_results[2].rdata;
        if (fault == "status_in_reset") status[0] = ~status[0];
        if (sle_model::read_window(fall, rise, ahb_results[2].address_time, ahb_results[2].done_time) == 0 && status != STATUS_IN_RESET) begin
          fail($sformatf("engine_reset_bus: STATUS read inside the reset returned %h, expected %h", status, STATUS_IN_RESET));
        end
        if (status != STATUS_IN_RESET && status != 32'h0) begin
          fail($sformatf("engine_reset_bus: STATUS read around the reset returned %h, expected %h or 0", status, STATUS_IN_RESET));
        end
        ahb_ops.delete();
        ahb_add(ADDR_PASS_LIMIT, 0, '0, 0);
        ahb_ops[0].check_data = 0;
        ahb_run();
        settled = ahb_results[0].rdata;
        if (fault == "register_window") settled = ~settled;
        if (window == 0 && data != 32'd64) begin
          fail($sformatf("engine_reset_bus: PASS_LIMIT read inside the reset returned %0d, expected the reset value 64", data));
        end
        if (window == 1 && data != settled) begin
          fail($sformatf("engine_reset_bus: PASS_LIMIT read after the reset returned %0d, the register holds %0d", data, settled));
        end
        if (window == 2 && data != previous && data != value && data != 32'd64) begin
          fail($sformatf("engine_reset_bus: PASS_LIMIT read across the reset returned %0d, expected %0d, %0d or 64", data, previous, value));
        end
        if (settled != value && (settled != 32'd64 || sle_model::write_must_land(rise, write_done))) begin
          fail($sformatf("engine_reset_bus: PASS_LIMIT written %0d with OKAY %.1f ns after erst_n rose holds %0d", value,
                         write_done - rise, settled));
        end
        note($sformatf("engine_reset_bus: register write %0d cycles from erst_n: OKAY %.1f ns from the rise, read %0d (window %0d), holds %0d",
                       offset, write_done - rise, data, window, settled));
        after_engine_reset();
        model.write_register(ADDR_PASS_LIMIT, settled);
      end

      note("engine_reset_bus: STATUS read inside a long reset");
      for (int offset = 0; offset < 4; offset++) begin
        ahb_ops.delete();
        ahb_add(ADDR_STATUS, 0, '0, 0);
        fork
          ahb_run();
          engine_reset_during(offset, 0.3, length);
        join
        status = ahb_results[0].rdata;
        if (fault == "status_in_reset") status[0] = ~status[0];
        window = sle_model::read_window(reset_assert_time, reset_assert_time + length, ahb_results[0].address_time, ahb_results[0].done_time);
        if (window == 0 && status != STATUS_IN_RESET) begin
          fail($sformatf("engine_reset_bus: STATUS read inside the reset returned %h, expected %h", status, STATUS_IN_RESET));
        end
        if (status != STATUS_IN_RESET && status != 32'h0) begin
          fail($sformatf("engine_reset_bus: STATUS read around the reset returned %h, expected %h or 0", status, STATUS_IN_RESET));
        end
        note($sformatf("engine_reset_bus: STATUS read %0d cycles into the reset: %h (window %0d)", offset, status, window));
        after_engine_reset();
      end

      note("engine_reset_bus: UNPARK at each fclk cycle around erst_n");
      for (int offset = -16; offset < 5; offset++) begin
        fraction = 0.05 + 0.9 * ((offset * 5 + 40 + seed) % 8) / 7.0;
        ahb_ops.delete();
        ahb_add(ADDR_CTRL, 1, CMD_UNPARK, 2);
        unpark_armed = 1;
        fork
          begin
            if (offset < 0) repeat (-offset) @(posedge fclk);
            ahb_run();
          end
          engine_reset_during((offset < 0) ? 0 : offset, fraction, reset_low_ns);
        join
        fall = reset_assert_time;
        rise = reset_assert_time + reset_low_ns;
        error = ahb_results[0].error;
        write_done = ahb_results[0].done_time;

        // poll until the tiles are on, or parked for eight reads in a row
        parked_reads = 0;
        for (int i = 0; i < 60 && parked_reads < 8; i++) begin
          read_status(status);
          if (status[6:5] == 2) break;
          parked_reads = (status[6:5] == 0) ? parked_reads + 1 : 0;
        end
        tiles_on = (status[6:5] == 2) ^ (fault == "unpark_effect");
        if (error && tiles_on) fail("engine_reset_bus: UNPARK got ERROR and took effect");
        if (!error && !tiles_on && sle_model::write_must_land(rise, write_done)) begin
          fail($sformatf("engine_reset_bus: UNPARK with OKAY %.1f ns after erst_n rose had no effect", write_done - rise));
        end
        note($sformatf("engine_reset_bus: UNPARK %0d cycles from erst_n: %s %.1f ns from the rise, %s", offset, choose(error, "ERROR", "OKAY"),
                       write_done - rise, choose(status[6:5] == 2, "tiles on", "no effect")));
        if (status[6:5] == 2) begin
          power_view = 2;
          model.reset_nodes();
          park_tiles();
          model.engine_reset();
        end else begin
          unpark_armed = 0;
          after_engine_reset();
        end
      end

      note("engine_reset_bus: START at each fclk cycle of erst_n");
      unpark_tiles();
      for (int offset = -6; offset < 5; offset++) begin
        fraction = 0.05 + 0.9 * ((offset * 3 + 40 + seed) % 8) / 7.0;
        ahb_ops.delete();
        ahb_add(ADDR_CTRL, 1, CMD_START, 2);
        fork
          begin
            if (offset < 0) repeat (-offset) @(posedge fclk);
            ahb_run();
          end
          engine_reset_during((offset < 0) ? 0 : offset, fraction, reset_low_ns);
        join
        if (!ahb_results[0].error) busy_view = 1;
        note($sformatf("engine_reset_bus: START %0d cycles from erst_n: %s", offset, choose(ahb_results[0].error, "ERROR", "OKAY")));
        after_engine_reset();
        unpark_tiles();
      end

      note("engine_reset_bus: a step after the resets");
      oscillator_setup(16, 5, 8);
      run_step("engine_reset_bus final step", 70, 20);
    endtask

    // START still queued when the engine leaves reset. Graph writes and ABORTs alternate
    // ahead of it, because a control write waits until the graph pipeline is empty, so the
    // queue drains more slowly than the slave fills it. The graph writes are no-op records in
    // SRAM B of tile 0. A PASS_LIMIT write just ahead of the START takes effect only if the
    // engine carries it out after the reset, and a STATUS read behind the START shows the
    // state in which the engine took the START.
    task automatic test_start_across_reset();
      logic [31:0] status;
      logic [31:0] seen;
      logic [31:0] limit;
      bit landed;
      int pair_counts [6];
      int delays [6];
      int pairs;
      int delay;
      int start_index;
      real read_time;
      int outcomes [3];
      int landed_count;
      string outcome_name [3];

      // Write pairs ahead of the START, and fclk cycles from its address phase to the fall of
      // erst_n. From about 20 pairs on the queue stays full and holds the START in its data
      // phase, and the START can reach the engine after the reset.
      pair_counts = '{4, 28, 28, 28, 28, 28};
      delays = '{5, 0, 1, 2, 4, 6};
      outcomes = '{0, 0, 0};
      landed_count = 0;
      outcome_name = '{"before the reset", "in the reset", "after the reset"};

      note("engine_reset_bus: START queued behind posted writes when erst_n falls");
      for (int round = 0; round < 6; round++) begin
        pairs = pair_counts[round];
        delay = delays[round];
        if (power_view != 2) unpark_tiles();
        ahb_ops.delete();
        for (int i = 0; i < pairs; i++) begin
          ahb_add(16'h0400 + 16'(8 * i), 1, rand32() & 32'h07FF_FFFF, 0);
          ahb_add(ADDR_CTRL, 1, CMD_ABORT, 0);
        end
        ahb_add(ADDR_PASS_LIMIT, 1, 100 + round, 0);
        start_index = ahb_ops.size();
        ahb_add(ADDR_CTRL, 1, CMD_START, 0);
        ahb_add(ADDR_STATUS, 0, '0, 0);
        fork
          ahb_run();
          begin
            @(posedge fclk);
            while (ahb_data_index != start_index) @(posedge fclk);
            repeat (delay) @(posedge fclk);
            #(fclk_drive);
            pulse_reset(1, 0, 0);
          end
        join
        seen = ahb_results[start_index + 1].rdata;
        read_time = ahb_results[start_index + 1].done_time - reset_assert_time;
        if (!seen[0]) busy_view = 0;
        model.engine_reset();
        resp_open = 0;
        resp_outstanding = 0;
        wait_power(0, status);
        power_view = 0;

        // read back the write that went just ahead of the START
        ahb_ops.delete();
        ahb_add(ADDR_PASS_LIMIT, 0, '0, 0);
        ahb_ops[0].check_data = 0;
        ahb_run();
        limit = ahb_results[0].rdata;
        landed = limit == 100 + round;
        if (!landed && limit != 32'd64) fail($sformatf("engine_reset_bus: PASS_LIMIT written %0d just ahead of the START reads %0d", 100 + round, limit));
        model.write_register(ADDR_PASS_LIMIT, limit);
        if (landed) landed_count++;

        // the read behind the START shows where the engine took it
        if (seen[0] && seen[6:5] == 2 && !landed) begin
          outcomes[0]++;
          if (status != 32'h0) fail($sformatf("engine_reset_bus: START taken before the engine reset, STATUS %h once parked, expected 00000000", status));
        end else if (seen == STATUS_IN_RESET && !landed) begin
          outcomes[1]++;
          if (status != 32'h0) fail($sformatf("engine_reset_bus: START taken in the engine reset, STATUS %h once parked, expected 00000000", status));
        end else if (seen == (STATUS_IN_RESET | 32'h8)) begin
          outcomes[2]++;
          if (status != 32'h8) fail($sformatf("engine_reset_bus: START taken after the engine reset, STATUS %h once parked, expected 00000008", status));
        end else begin
          fail($sformatf("engine_reset_bus: START behind %0d write pairs, erst_n %0d fclk cycles after its address phase: STATUS read behind it %h, PASS_LIMIT written just ahead of it %s",
                         pairs, delay, seen, choose(landed, "took effect", "had no effect")));
        end
        note($sformatf("engine_reset_bus: START behind %0d write pairs, erst_n %0d fclk cycles after its address phase: PASS_LIMIT ahead of it %s, read behind it %h %.1f ns after the fall, STATUS %h once parked",
                       pairs, delay, choose(landed, "took effect", "had no effect"), seen, read_time, status));
      end
      note($sformatf("engine_reset_bus: STARTs taken %0d before, %0d in and %0d after the engine reset, %0d behind a write that took effect",
                     outcomes[0], outcomes[1], outcomes[2], landed_count));
      for (int i = 0; i < 3; i++) begin
        if (outcomes[i] == 0) fail($sformatf("engine_reset_bus: no START was taken %s", outcome_name[i]));
      end
      if (landed_count == 0) fail("engine_reset_bus: no write just ahead of a START took effect after the engine reset");

      note("engine_reset_bus: a step after the queued STARTs");
      unpark_tiles();
      load_step_registers(16, 5, 8, 8, 0, export_select, import_source, stim_target, resp_source);
      run_step("step after the queued STARTs", 70, 20);
    endtask

    // engine_reset_ports: erst_n at several phases of eclk during stimulus and response bursts
    task automatic port_burst_setup();
      logic [39:0] beat;
      unpark_tiles();
      default_routing();
      for (int j = 8; j < 32; j++) resp_source[j] = 5'((j * 7) % 32);
      beat0_response();
      stimulus.delete();
      for (int j = 0; j < 32; j++) stimulus.push_back(input_beat(j % 2, (j / 2) % 2, (j / 4) % 2, rand32() % 2));
      load_step_registers(16, 6, 32, 32, 0, export_select, import_source, stim_target, resp_source);
    endtask

    task automatic test_engine_reset_ports();
      real phases [5];
      int wanted;
      int beats;

      phases = '{0.03, 0.26, 0.48, 0.74, 0.97};

      note("engine_reset_ports: load an oscillator");
      build_oscillator(16);
      load_words(0, 15);

      for (int burst = 0; burst < 2; burst++) begin
        for (int p = 0; p < 5; p++) begin
          port_burst_setup();
          edge_stim_taken = 0;
          edge_late_stim = 0;
          edge_late_resp = 0;
          edge_last_stim = 0;
          edge_last_resp = 0;
          edge_resp.delete();
          start_step(burst ? 45 : 100, burst ? 0 : 30);
          edge_log = 1;
          wanted = burst ? 4 + 5 * p : 3 + 6 * p;
          for (int i = 0; i < 4000; i++) begin
            @(posedge eclk);
            if ((burst ? resp_seen.size() : stim_seen.size()) >= wanted) break;
          end
          #(phases[p] * eclk_period);
          pulse_reset(1, 0, 0);
          eclk_cycles(8);
          edge_log = 0;

          // every beat that the ports showed taken is one that the source offered or the model expects
          if (edge_stim_taken != stim_seen.size()) begin
            fail($sformatf("engine_reset_ports: %0d stimulus handshakes at eclk edges, the source counted %0d", edge_stim_taken, stim_seen.size()));
          end
          beats = edge_resp.size();
          if (fault == "response_beat" && beats > 0) edge_resp[beats - 1][0] = ~edge_resp[beats - 1][0];
          if (beats > model.response.size()) fail($sformatf("engine_reset_ports: %0d response beats, the step has %0d", beats, model.response.size()));
          for (int j = 0; j < beats && j < model.response.size(); j++) begin
            if (edge_resp[j] !== model.response[j]) begin
              fail($sformatf("engine_reset_ports: response beat %0d taken at the reset is %s, expected %s", j,
                             beat_text(edge_resp[j]), beat_text(model.response[j])));
            end
          end
          // no beat once the logic behind the port is entering reset
          if (edge_last_stim > last_beat_edge || edge_last_resp > last_beat_edge) begin
            fail($sformatf("engine_reset_ports: a beat was transferred at E%0d after erst_n fell, the last allowed is E%0d",
                           (edge_last_stim > edge_last_resp) ? edge_last_stim : edge_last_resp, last_beat_edge));
          end
          note($sformatf("engine_reset_ports: %s burst, erst_n %.2f ns after an eclk edge: %0d stimulus and %0d response beats, %0d and %0d with erst_n low, the last at E%0d",
                         choose(burst, "response", "stimulus"), phases[p] * eclk_period, edge_stim_taken, beats, edge_late_stim, edge_late_resp,
                         burst ? edge_last_resp : edge_last_stim));
          after_engine_reset();
        end
      end

      note("engine_reset_ports: a step after the resets");
      port_burst_setup();
      run_step("engine_reset_ports final step", 60, 20);
    endtask
  endclass

  bench_procedures bench = new();

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    logic [31:0] status;
    wait (settings_done);
    for (int i = 0; i < 8192; i++) record_known[i] = 0;

    // apply both resets from power-up
    next_erst_n = 0;
    next_frst_n = 0;
    -> apply_inputs;
    bench.eclk_cycles(40);
    #(eclk_drive);
    next_frst_n = 1;
    next_erst_n = 1;
    -> apply_inputs;
    bench.fclk_cycles(6);
    checks_on = 1;
    note("resets released");

    // wait for the parking state to end
    bench.wait_power(0, status);
    if (status != 32'h0) fail($sformatf("STATUS after reset %h, expected 0", status));
    power_view = 0;

    case (test_name)
      "basic": begin
        bench.test_basic();
        bench.test_node_file();
        bench.test_order();
      end
      "workload": bench.test_workload();
      "random": bench.test_random_steps();
      "ahb": bench.test_ahb();
      "power": begin
        bench.test_power();
        bench.test_nodes();
        bench.test_rail_fault_status();
      end
      "resets": begin
        bench.test_resets();
        bench.test_slow_clock_resets();
      end
      "boundary": begin
        bench.test_boundary();
        bench.test_stimulus_withdrawn();
      end
      "abort": begin
        bench.test_abort();
        bench.test_abort_marker();
        bench.test_abort_last_beat();
      end
      "fabric_release": bench.test_fabric_release();
      "engine_reset_bus": begin
        bench.test_engine_reset_bus();
        bench.test_start_across_reset();
      end
      "engine_reset_ports": bench.test_engine_reset_ports();

      // single tasks of the runs above, for running one alone
      "rail_fault_status": bench.test_rail_fault_status();
      "stimulus_withdrawn": bench.test_stimulus_withdrawn();
      "start_across_reset": bench.test_start_across_reset();
      "slow_clock_resets": bench.test_slow_clock_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench.eclk_cycles(20);
    end_run();
  end

endmodule
