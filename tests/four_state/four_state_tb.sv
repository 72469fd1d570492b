// Four-state reset and isolation bench

`timescale 1ns / 1ps

module four_state_tb;
  import sle_pkg::*;

  localparam real RESET_NS = 20.0;
  localparam real RUN_NS = 600.0;
  localparam int STATUS_READS = 4;
  localparam int REPORT_LIMIT = 20;
  localparam int TILE_CHAINS = 16;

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

  sle_engine dut (.*);

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  always #0.5 eclk = ~eclk;
  always #1.0 fclk = ~fclk;

  int reported = 0;
  int output_faults = 0;
  int flop_faults = 0;
  int read_faults = 0;
  int samples = 0;
  bit released = 1'b0;
  int trace_edges = 0;
  int eclk_edges = 0;
  int unknown_at_start = 0;
  bit blind = 1'b0;

  function automatic void report_unknown(string name);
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

`ifdef ISOLATION
  `include "top_flops.svh"
`endif

  // count clock edges from time 0
  always @(posedge fclk) begin
    trace_edges <= trace_edges + 1;
  end

  always @(posedge eclk) begin
    eclk_edges <= eclk_edges + 1;
  end

  // Sample a quarter cycle after each eclk edge, where no clock edge falls.
  // While the resets are low, each output is judged from the edge at which
  // its synchronizer has settled: E3 for stim_ready and resp_valid, E4 for
  // rail_req and F3 for the AHB-Lite outputs. The clamped scan outputs of
  // the tile chains follow the raw erst_n pin and are judged at once. The top's
  // own chains have no function outside scan shift and end on registers that
  // a synchronized reset clears, or none (the trace stage), so they are judged
  // once the resets are released.
  always @(posedge eclk) begin
    #0.25;
    if (!released) begin
      samples++;
`ifdef NETLIST
      // A first sample with no unknown flop means the checks see no cell
      if (samples == 1) begin
        unknown_at_start = count_unknown_flops();
      end
`endif
      if (trace_edges >= 3) begin
        check_output("ahb_hreadyout in reset", ahb_hreadyout);
        check_output("ahb_hresp in reset", ahb_hresp);
        check_output("ahb_hrdata in reset", ahb_hrdata);
      end
      if (eclk_edges >= 3) begin
        check_output("stim_ready in reset", stim_ready);
        check_output("resp_valid in reset", resp_valid);
      end
      if (eclk_edges >= 4) begin
        check_output("rail_req in reset", rail_req);
      end
      check_output("scan_out in reset", scan_out[TILE_CHAINS-1:0]);
    end else begin
      samples++;
      check_output("ahb_hreadyout", ahb_hreadyout);
      check_output("ahb_hresp", ahb_hresp);
      check_output("rail_req", rail_req);
      check_output("stim_ready", stim_ready);
      check_output("resp_valid", resp_valid);
      check_output("scan_out", scan_out);
`ifdef ISOLATION
      check_output("resp_data", resp_data);
      check_output("ahb_hrdata", ahb_hrdata);
      if (trace_edges >= 2) begin
        check_output("trace_out", trace_out);
      end
      check_top_flops(flop_faults);
`endif
    end
  end

  // Read STATUS once and check the data phase
  task automatic read_status(int index);
    int waited;
    @(posedge fclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 16'h4004;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    @(posedge fclk);
    while (ahb_hreadyout !== 1'b1) @(posedge fclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    waited = 0;
    @(posedge fclk);
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      waited++;
      @(posedge fclk);
    end
    if (waited >= 200) begin
      read_faults++;
      $display("four-state: STATUS read %0d got no data phase end in 200 fclk cycles", index);
    end else if ((^{ahb_hrdata, ahb_hresp}) === 1'bx) begin
      read_faults++;
      $display("four-state: %0t ps: STATUS read %0d returned hrdata %h hresp %b", $time, index, ahb_hrdata, ahb_hresp);
    end else begin
      $display("four-state: STATUS read %0d returned %h (hresp %b) after %0d wait cycles", index, ahb_hrdata, ahb_hresp, waited);
    end
  endtask

  initial begin
`ifdef NETLIST
    $display("four-state: netlist run, tile macros stubbed with unknown outputs, engine parked");
`elsif ISOLATION
    $display("four-state: isolation run, tiles stubbed with unknown outputs, engine parked");
`else
    $display("four-state: reset run, tiles as RTL");
`endif
    #(RESET_NS);
    erst_n = 1'b1;
    frst_n = 1'b1;
    released = 1'b1;
    $display("four-state: %0t ps: resets released", $time);

    repeat (10) @(posedge fclk);
    for (int index = 0; index < STATUS_READS; index++) begin
      read_status(index);
      repeat (5) @(posedge fclk);
    end

    #(RUN_NS - $realtime);
    $display("four-state: %0d samples, %0d unknown outputs, %0d unknown flop samples, %0d bad reads",
      samples, output_faults, flop_faults, read_faults);
`ifdef NETLIST
    $display("four-state: %0d flop, latch and clock gate outputs of %0d cells checked at every sample",
      TOP_FLOP_WIRES, TOP_FLOP_CELLS);
    $display("four-state: %0d of them unknown at the first sample", unknown_at_start);
    blind = unknown_at_start == 0;
`elsif ISOLATION
    $display("four-state: %0d top register wires and memory words checked at every sample", TOP_FLOP_WIRES);
`endif
    if (samples > 0 && output_faults == 0 && flop_faults == 0 && read_faults == 0 && !blind) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
