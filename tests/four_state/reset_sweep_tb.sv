// Engine reset through the isolation clamps

`timescale 1ns / 1ps

module reset_sweep_tb;
  import sle_pkg::*;

  localparam real RESET_NS = 20.0;
  localparam real RAIL_NS = 30.0;
  localparam int PASS_WORDS = 10;
  localparam int RESPONSE_WAIT_CYCLES = 2;
  localparam int RECOVERY_BEATS = 4;
  localparam int POLL_LIMIT = 400;
  localparam int REPORT_LIMIT = 20;
  localparam int NAME_LIMIT = 12;

  logic eclk = 1'b0;
  logic fclk = 1'b0;
  logic erst_n = 1'b0;
  logic frst_n = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic rail_req;
  logic rail_ack = 1'b0;
  logic [39:0] stim_data = '0;
  logic stim_valid = 1'b0;
  logic stim_ready;
  logic [39:0] resp_data;
  logic resp_valid;
  logic resp_ready = 1'b1;
  logic [TRACE_BITS-1:0] trace_in = {9{32'hA5C3_0F1E}};
  logic [TRACE_BITS-1:0] trace_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Read by the tile stub and by the clamp gate model.
  bit tile_unknown = 1'b0;
  bit clamp_unknown = 1'b0;

  sle_engine dut (.*);

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  always #0.5 eclk = ~eclk;
  always #1.0 fclk = ~fclk;

  // The board regulator follows rail_req after a delay, and ignores the
  // unknown level that rail_req has before the first reset edge.
  always @(rail_req) begin
    if (rail_req === 1'b0 || rail_req === 1'b1) begin
      rail_ack <= #(RAIL_NS) rail_req;
    end
  end

  string scene = "passes";
  int offset = 0;
  int phase_ps = 500;
  int pass_wait = 97;

  bit in_reset = 1'b0;
  bit judged = 1'b0;
  int reported = 0;
  int samples = 0;
  int output_faults = 0;
  int flop_faults = 0;
  int reset_unknown = 0;
  int bus_faults = 0;
  int beats = 0;
  int trace_edges = 0;
  bit clamps_hooked = 1'b1;
  string reset_names[$];

  function automatic void note_reset_name(string name);
    foreach (reset_names[index]) begin
      if (reset_names[index] == name) begin
        return;
      end
    end
    reset_names.push_back(name);
  endfunction

  function automatic void report_unknown(string name);
    if (!judged) begin
      note_reset_name(name);
      return;
    end
    if (reported < REPORT_LIMIT) begin
      $display("four-state: %0t ps: %s is unknown", $time, name);
    end
    reported++;
  endfunction

  function automatic void check_output(string name, logic [TRACE_BITS-1:0] value);
    if ((^value) === 1'bx) begin
      output_faults++;
      report_unknown(name);
    end
  endfunction

  `include "top_flops.svh"

`ifdef NETLIST
  // The netlist's clamps share their Liberty models with every other AND
  // gate, so their output nets are forced by name instead.
  `include "clamp_hooks.svh"

  int clamps_unknown = 0;

  // count the forced clamps once they have settled
  always @(posedge clamp_unknown) begin
    #0.01;
    clamps_unknown = count_unknown_clamps();
    $display("four-state: %0t ps: %0d of %0d clamp outputs unknown", $time, clamps_unknown, CLAMP_OUTPUTS);
  end
`endif

  // count fclk edges once the reset has ended
  always @(posedge fclk) begin
    if (judged) begin
      trace_edges <= trace_edges + 1;
    end
  end

  // Record which top registers go unknown while erst_n is low, and judge
  // every top register and output from the first edge after it rises.
  always @(posedge eclk) begin
    #0.25;
    if (in_reset) begin
      check_top_flops(reset_unknown);
    end else if (judged) begin
      samples++;
      check_output("ahb_hreadyout", ahb_hreadyout);
      check_output("ahb_hresp", ahb_hresp);
      check_output("ahb_hrdata", ahb_hrdata);
      check_output("rail_req", rail_req);
      check_output("stim_ready", stim_ready);
      check_output("resp_valid", resp_valid);
      check_output("resp_data", resp_data);
      check_output("scan_out", scan_out);
      if (trace_edges >= 2) begin
        check_output("trace_out", trace_out);
      end
      check_top_flops(flop_faults);
    end
  end

  // count response beats after the reset
  always @(posedge eclk) begin
    if (judged && resp_valid === 1'b1 && resp_ready === 1'b1) begin
      beats <= beats + 1;
    end
  end

  // One AHB-Lite transfer, address phase then data phase
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic response);
    int waited;
    @(posedge fclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(posedge fclk);
    while (ahb_hreadyout !== 1'b1) @(posedge fclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= wdata;
    waited = 0;
    @(posedge fclk);
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      waited++;
      @(posedge fclk);
    end
    rdata = ahb_hrdata;
    response = ahb_hresp;
    if (waited >= 200) begin
      bus_faults++;
      $display("four-state: %0t ps: transfer to %h got no data phase end in 200 fclk cycles", $time, address);
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    logic response;
    ahb_transfer(1'b1, address, value, unused, response);
    if (response !== 1'b0) begin
      bus_faults++;
      $display("four-state: %0t ps: write of %h to %h got hresp %b", $time, value, address, response);
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic response;
    ahb_transfer(1'b0, 16'h4004, '0, status, response);
    if (response !== 1'b0 || (^status) === 1'bx) begin
      bus_faults++;
      $display("four-state: %0t ps: STATUS read returned %h with hresp %b", $time, status, response);
    end
  endtask

  // Read STATUS back to back until the reset has ended. Reads that meet the
  // reset may end with ERROR, so only a missing data phase counts.
  task automatic read_through_reset();
    logic [31:0] status;
    logic response;
    int reads;
    reads = 0;
    while (!judged) begin
      ahb_transfer(1'b0, 16'h4004, '0, status, response);
      reads++;
    end
    $display("four-state: %0t ps: %0d STATUS reads issued up to the end of the reset", $time, reads);
  endtask

  // Poll STATUS until POWER reaches the target and no step runs
  task automatic wait_power(logic [1:0] target);
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_status(status);
      if (status[6:5] === target && status[0] === 1'b0) begin
        return;
      end
    end
    bus_faults++;
    $display("four-state: %0t ps: POWER never reached %0d, STATUS %h", $time, target, status);
  endtask

  task automatic unpark();
    wait_power(2'd0);
    write_register(16'h4000, 32'd8);
    wait_power(2'd2);
  endtask

  // Fill the words of a short pass with no-op records, because the SRAMs
  // power up unknown and a pass read loads them into the record registers.
  task automatic load_graph();
    for (int tile = 0; tile < TILES; tile++) begin
      for (int sram = 0; sram < 2; sram++) begin
        for (int word = 0; word < PASS_WORDS; word++) begin
          for (int record = 0; record < 2; record++) begin
            write_register(16'(tile * 2048 + sram * 1024 + word * 8 + record * 4), 32'd0);
          end
        end
      end
    end
  endtask

  // Exchange in every phase: tile d imports from tile d+1
  task automatic load_exchange();
    for (int phase = 0; phase < 4; phase++) begin
      write_register(16'h4020 + 16'(4 * phase), {16'd0, {8{2'(phase)}}});
      write_register(16'h4030 + 16'(4 * phase), 32'h0765_4321);
    end
    write_register(16'h4018, 32'd4);
  endtask

  // Assert erst_n for its minimum length at the chosen phase, with the tile
  // outputs unknown in the chosen cycle and the clamp outputs unknown from
  // the erst_n edge until just after the next eclk edge.
  task automatic pulse_reset();
    real phase;
    phase = phase_ps / 1000.0;
    @(posedge eclk);
    fork
      begin
        #(4.0 + offset + 0.1);
        tile_unknown = 1'b1;
        #1.0;
        tile_unknown = 1'b0;
      end
      begin
        #(4.0 + phase);
        erst_n = 1'b0;
        clamp_unknown = 1'b1;
        in_reset = 1'b1;
        $display("four-state: %0t ps: erst_n falls", $time);
        #(1.1 - phase);
        clamp_unknown = 1'b0;
      end
      begin
        #(4.0 + phase + RESET_NS);
        erst_n = 1'b1;
        in_reset = 1'b0;
`ifdef NETLIST
        foreach (flop_seen[index]) begin
          flop_seen[index] = 1'b0;
        end
`endif
        judged = 1'b1;
        $display("four-state: %0t ps: erst_n rises", $time);
      end
    join
  endtask

  initial begin
    void'($value$plusargs("scene=%s", scene));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("pass_wait=%d", pass_wait));
    $display("four-state: sweep run, scene %s, tile outputs unknown in cycle %0d, erst_n %0d ps after an eclk edge",
      scene, offset, phase_ps);

    // power up and turn the tiles on
    #(RESET_NS);
    erst_n = 1'b1;
    frst_n = 1'b1;
    repeat (10) @(posedge fclk);
    wait_power(2'd0);
    load_graph();
    unpark();

    // start a step and reach the chosen traffic
    if (scene == "passes" || scene == "status") begin
      write_register(16'h4008, 32'(PASS_WORDS));
      write_register(16'h400C, 32'd255);
      load_exchange();
      write_register(16'h4000, 32'd1);
      fork
        if (scene == "status") begin
          read_through_reset();
        end
        begin
          // wait into the pass up to the chosen position
          repeat (pass_wait) @(posedge eclk);
          pulse_reset();
        end
      join
    end else if (scene == "response") begin
      write_register(16'h4008, 32'(PASS_WORDS));
      write_register(16'h400C, 32'd1);
      write_register(16'h4014, 32'd32);
      write_register(16'h4000, 32'd1);
      while (resp_valid !== 1'b1) @(posedge eclk);
      repeat (RESPONSE_WAIT_CYCLES) @(posedge eclk);
      pulse_reset();
    end else begin
      $display("four-state: unknown scene %s", scene);
      bus_faults++;
    end

    // wait for the park after the reset, then run a whole step with the tiles on
    unpark();
    write_register(16'h4008, 32'(PASS_WORDS));
    write_register(16'h400C, 32'd2);
    write_register(16'h4014, 32'(RECOVERY_BEATS));
    load_exchange();
    write_register(16'h4000, 32'd1);

    // wait for the step to end
    wait_power(2'd2);
    repeat (20) @(posedge eclk);

    $display("four-state: %0d register wires unknown while erst_n was low: %0d listed", reset_names.size(),
      reset_names.size() < NAME_LIMIT ? reset_names.size() : NAME_LIMIT);
    foreach (reset_names[index]) begin
      if (index < NAME_LIMIT) begin
        $display("four-state:   %s", reset_names[index]);
      end
      $display("SWEEP WIRE %s", reset_names[index]);
    end
    $display("four-state: %0d samples after the reset, %0d unknown outputs, %0d unknown flop samples, %0d bus faults, %0d of %0d response beats",
      samples, output_faults, flop_faults, bus_faults, beats, RECOVERY_BEATS);
    $display("SWEEP UNKNOWN_IN_RESET %0d", reset_names.size());
`ifdef NETLIST
    clamps_hooked = clamps_unknown == CLAMP_OUTPUTS;
    if (!clamps_hooked) begin
      $display("four-state: the clamp hook reached %0d of %0d clamp outputs", clamps_unknown, CLAMP_OUTPUTS);
    end
`endif
    if (samples > 0 && output_faults == 0 && flop_faults == 0 && bus_faults == 0 && beats == RECOVERY_BEATS
        && reset_names.size() > 0 && clamps_hooked) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
