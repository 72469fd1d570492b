// Pass sequencer, power control and step registers

module sle_sequencer
  import sle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic reg_write,
  input  logic [8:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic rail_ack,
  output logic rail_request,
  output logic isolate,
  output logic tile_reset_n,
  output logic power_on,
  output logic power_parked,

  output logic [6:0] pass_word,
  output logic pass_valid,
  output logic pass_start,
  output logic pass_end,
  output logic stop_set,
  output logic stop_clear,
  output logic [TILES*2-1:0] export_beat,

  input  logic [TILES-1:0] tile_changed,

  output logic [TILES*(TILES+1)-1:0] route_select,
  output logic [1:0] route_beat,
  output logic tile_clear,
  output logic resp_issue,
  output logic [2:0] resp_tile,

  input  logic stim_head_valid,
  output logic stim_pop,
  output logic stim_open,
  output logic [5:0] stim_beats,
  output logic stim_close,
  output logic stim_flush,

  input  logic resp_taken,
  output logic resp_flush
);

  localparam int SOURCES = TILES + 1;
  localparam int STEP_TABLE = 32;

  localparam logic [6:0] ADDR_CTRL = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h01;
  localparam logic [6:0] ADDR_PASS_WORDS = 7'h02;
  localparam logic [6:0] ADDR_PASS_LIMIT = 7'h03;
  localparam logic [6:0] ADDR_STIM_BEATS = 7'h04;
  localparam logic [6:0] ADDR_RESP_BEATS = 7'h05;
  localparam logic [6:0] ADDR_EXCHANGE_PHASES = 7'h06;
  localparam logic [4:0] ADDR_EXPORT_SELECT = 5'b00010;
  localparam logic [4:0] ADDR_IMPORT_SOURCE = 5'b00011;
  localparam logic [1:0] ADDR_STIM_TARGET = 2'b10;
  localparam logic [1:0] ADDR_RESP_SOURCE = 2'b11;

  localparam logic [1:0] POWER_PARKED = 2'd0;
  localparam logic [1:0] POWER_UNPARKING = 2'd1;
  localparam logic [1:0] POWER_ON = 2'd2;
  localparam logic [1:0] POWER_PARKING = 2'd3;

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_STIM = 3'd1;
  localparam logic [2:0] STEP_SETTLE = 3'd2;
  localparam logic [2:0] STEP_PASSES = 3'd3;
  localparam logic [2:0] STEP_RESPONSE = 3'd4;

  // step registers
  logic [7:0] pass_words_q;
  logic [7:0] pass_limit_q;
  logic [5:0] stim_beats_q;
  logic [5:0] resp_beats_q;
  logic [2:0] exchange_phases_q;
  logic [15:0] export_schedule_q [BEATS];
  logic [31:0] import_schedule_q [BEATS];
  logic [4:0] stim_target_q [STEP_TABLE];
  logic [4:0] resp_source_q [STEP_TABLE];

  logic ctrl_write;
  logic start_cmd;
  logic abort_cmd;
  logic park_cmd;
  logic unpark_cmd;

  // power control
  logic ack_seen;
  logic [1:0] power_q;
  logic [1:0] power_next;
  logic rail_request_q;
  logic rail_request_next;
  logic isolate_q;
  logic isolate_next;
  logic tile_reset_n_q;
  logic tile_reset_n_next;
  logic fault_q;
  logic fault_next;
  logic hold_active_q;
  logic hold_active_next;
  logic [3:0] hold_count_q;
  logic [3:0] hold_count_next;
  logic park_pending_q;
  logic park_request;
  logic park_go;
  logic fault_event;
  logic power_on_q;
  logic power_parked_q;

  // step control
  logic [2:0] step_q;
  logic running_q;
  logic converged_q;
  logic limit_q;
  logic aborted_q;
  logic [7:0] passes_q;
  logic abort_pending_q;
  logic stim_abort_q;
  logic [5:0] stim_count_q;
  logic [1:0] settle_count_q;
  logic start_go;
  logic start_refused;
  logic in_stim;
  logic in_settle;
  logic in_passes;
  logic in_response;
  logic stim_done;
  logic stim_drained;
  logic marker;
  logic abort_now;
  logic step_end;
  logic [4:0] stim_target;

  // pass issue
  logic issuing_q;
  logic [6:0] issue_word_q;
  logic [7:0] started_q;
  logic initial_pending_q;
  logic boundary;
  logic last_word;
  logic can_start;
  logic group;
  logic [6:0] s0_word_q;
  logic s0_valid_q;
  logic s0_start_q;
  logic s0_end_q;

  // pass ends, exchange and stop decision
  logic [9:1] end_delay_q;
  logic [10:2] exchange_delay_q;
  logic changed_q;
  logic decide_abort_q;
  logic decide_limit_q;
  logic decide;
  logic stop_now;
  logic [BEATS-1:0] phase_export;
  logic [BEATS-1:0] phase_route;
  logic [15:0] exchange_beats;
  logic [31:0] exchange_sources;
  logic [15:0] export_beat_q;

  // response
  logic [5:0] resp_issued_q;
  logic [5:0] resp_left_q;
  logic [3:0] outstanding_q;
  logic [3:0] outstanding_kept;
  logic [3:0] outstanding_dropped;
  logic resp_can_issue;
  logic resp_last_taken;
  logic [4:0] resp_source;
  logic resp_issue_q;
  logic [2:0] resp_tile_q;

  // decode host writes
  assign ctrl_write = reg_write && reg_addr == ADDR_CTRL;
  assign start_cmd = ctrl_write & reg_wdata[0];
  assign abort_cmd = ctrl_write & reg_wdata[1];
  assign park_cmd = ctrl_write & reg_wdata[2];
  assign unpark_cmd = ctrl_write & reg_wdata[3];

  sle_gated_register #(.WIDTH(8), .RESET_VALUE(8'd128)) u_pass_words (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(reg_write && reg_addr == ADDR_PASS_WORDS),
    .data_in(reg_wdata[7:0]),
    .data_out(pass_words_q)
  );

  sle_gated_register #(.WIDTH(8), .RESET_VALUE(8'd64)) u_pass_limit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(reg_write && reg_addr == ADDR_PASS_LIMIT),
    .data_in(reg_wdata[7:0]),
    .data_out(pass_limit_q)
  );

  sle_gated_register #(.WIDTH(6)) u_stim_beats (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(reg_write && reg_addr == ADDR_STIM_BEATS),
    .data_in(reg_wdata[5:0]),
    .data_out(stim_beats_q)
  );

  sle_gated_register #(.WIDTH(6)) u_resp_beats (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(reg_write && reg_addr == ADDR_RESP_BEATS),
    .data_in(reg_wdata[5:0]),
    .data_out(resp_beats_q)
  );

  sle_gated_register #(.WIDTH(3)) u_exchange_phases (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(reg_write && reg_addr == ADDR_EXCHANGE_PHASES),
    .data_in(reg_wdata[2:0]),
    .data_out(exchange_phases_q)
  );

  for (genvar phase = 0; phase < BEATS; phase++) begin : g_schedule
    sle_gated_register #(.WIDTH(16)) u_export_select (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(reg_write && reg_addr == {ADDR_EXPORT_SELECT, 2'(phase)}),
      .data_in(reg_wdata[15:0]),
      .data_out(export_schedule_q[phase])
    );

    sle_gated_register #(.WIDTH(32), .RESET_VALUE(32'h8888_8888)) u_import_source (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(reg_write && reg_addr == {ADDR_IMPORT_SOURCE, 2'(phase)}),
      .data_in(reg_wdata),
      .data_out(import_schedule_q[phase])
    );
  end

  for (genvar beat = 0; beat < STEP_TABLE; beat++) begin : g_table
    sle_gated_register #(.WIDTH(5)) u_stim_target (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(reg_write && reg_addr == {ADDR_STIM_TARGET, 5'(beat)}),
      .data_in(reg_wdata[4:0]),
      .data_out(stim_target_q[beat])
    );

    sle_gated_register #(.WIDTH(5)) u_resp_source (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(reg_write && reg_addr == {ADDR_RESP_SOURCE, 5'(beat)}),
      .data_in(reg_wdata[4:0]),
      .data_out(resp_source_q[beat])
    );
  end

  // register read
  always_comb begin
    reg_rdata = '0;
    if (reg_addr == ADDR_STATUS) begin
      reg_rdata = {16'd0, passes_q, 1'b0, power_q, fault_q, aborted_q, limit_q, converged_q, running_q};
    end else if (reg_addr == ADDR_PASS_WORDS) begin
      reg_rdata[7:0] = pass_words_q;
    end else if (reg_addr == ADDR_PASS_LIMIT) begin
      reg_rdata[7:0] = pass_limit_q;
    end else if (reg_addr == ADDR_STIM_BEATS) begin
      reg_rdata[5:0] = stim_beats_q;
    end else if (reg_addr == ADDR_RESP_BEATS) begin
      reg_rdata[5:0] = resp_beats_q;
    end else if (reg_addr == ADDR_EXCHANGE_PHASES) begin
      reg_rdata[2:0] = exchange_phases_q;
    end else if (reg_addr[8:4] == ADDR_EXPORT_SELECT) begin
      reg_rdata[15:0] = export_schedule_q[reg_addr[3:2]];
    end else if (reg_addr[8:4] == ADDR_IMPORT_SOURCE) begin
      reg_rdata = import_schedule_q[reg_addr[3:2]];
    end else if (reg_addr[8:7] == ADDR_STIM_TARGET) begin
      reg_rdata[4:0] = stim_target_q[reg_addr[6:2]];
    end else if (reg_addr[8:7] == ADDR_RESP_SOURCE) begin
      reg_rdata[4:0] = resp_source_q[reg_addr[6:2]];
    end
  end

  // synchronize the rail acknowledge
  // The synchronizer resets high, so a rail left on across an engine reset
  // is seen low only after the board has really dropped it.
  sle_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(rail_ack),
    .sync_out(ack_seen)
  );

  // rail handshake and tile power states
  assign fault_event = ~ack_seen & ((power_q == POWER_ON) | ((power_q == POWER_UNPARKING) & hold_active_q));
  assign park_request = park_pending_q | (park_cmd & (power_q == POWER_ON));
  assign park_go = (power_q == POWER_ON) & park_request & (~running_q | step_end) & ~fault_event;

  always_comb begin
    power_next = power_q;
    rail_request_next = rail_request_q;
    isolate_next = isolate_q;
    tile_reset_n_next = tile_reset_n_q;
    fault_next = fault_q;
    hold_active_next = hold_active_q;
    hold_count_next = hold_count_q;
    if (fault_event) begin
      power_next = POWER_PARKING;
      rail_request_next = 1'b0;
      isolate_next = 1'b1;
      tile_reset_n_next = 1'b0;
      fault_next = 1'b1;
      hold_active_next = 1'b0;
    end else begin
      case (power_q)
        POWER_PARKED: begin
          if (unpark_cmd) begin
            power_next = POWER_UNPARKING;
            fault_next = 1'b0;
            rail_request_next = ~ack_seen;
          end
        end
        POWER_UNPARKING: begin
          if (!rail_request_q) begin
            rail_request_next = ~ack_seen;
          end else if (!hold_active_q) begin
            hold_active_next = ack_seen;
            hold_count_next = '0;
          end else if (hold_count_q == 4'(TILE_RESET_CYCLES - 1)) begin
            hold_active_next = 1'b0;
            power_next = POWER_ON;
            isolate_next = 1'b0;
            tile_reset_n_next = 1'b1;
          end else begin
            hold_count_next = hold_count_q + 4'd1;
          end
        end
        POWER_ON: begin
          if (park_go) begin
            power_next = POWER_PARKING;
            rail_request_next = 1'b0;
            isolate_next = 1'b1;
            tile_reset_n_next = 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            power_next = POWER_PARKED;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_q <= POWER_PARKING;
      rail_request_q <= 1'b0;
      isolate_q <= 1'b1;
      tile_reset_n_q <= 1'b0;
      fault_q <= 1'b0;
      hold_active_q <= 1'b0;
      hold_count_q <= '0;
      park_pending_q <= 1'b0;
      power_on_q <= 1'b0;
      power_parked_q <= 1'b0;
    end else begin
      power_q <= power_next;
      rail_request_q <= rail_request_next;
      isolate_q <= isolate_next;
      tile_reset_n_q <= tile_reset_n_next;
      fault_q <= fault_next;
      hold_active_q <= hold_active_next;
      hold_count_q <= hold_count_next;
      park_pending_q <= park_request & ~park_go & ~fault_event;
      power_on_q <= power_next == POWER_ON;
      power_parked_q <= power_next == POWER_PARKED;
    end
  end

  assign rail_request = rail_request_q;
  assign isolate = isolate_q;
  assign tile_reset_n = tile_reset_n_q;
  assign power_on = power_on_q;
  assign power_parked = power_parked_q;

  // step phases
  assign in_stim = step_q == STEP_STIM;
  assign in_settle = step_q == STEP_SETTLE;
  assign in_passes = step_q == STEP_PASSES;
  assign in_response = step_q == STEP_RESPONSE;

  assign start_go = start_cmd & ~running_q & (power_q == POWER_ON) & ~fault_event;
  assign start_refused = start_cmd & ~running_q & ~start_go;

  // take stimulus beats in order
  assign stim_target = stim_target_q[stim_count_q[4:0]];
  assign stim_pop = in_stim & stim_head_valid & (stim_count_q != stim_beats_q);
  assign stim_done = in_stim & (stim_count_q == stim_beats_q) & ~stim_abort_q;

  // Wait until the last stimulus beat has been written into its tile, then
  // issue the lone snapshot marker. An ABORT in that cycle ends the step, and
  // the marker must not go out, because its pass end would reach a stop
  // decision with no step running.
  assign marker = in_settle & (settle_count_q == 2'd3) & ~abort_now;

  // An ABORT in the stimulus phase closes the port at once, but the step ends
  // only when the skid is empty or every owed beat is popped, because a beat
  // can be transferred in the ABORT's own cycle and must still reach its
  // import slots. The step stays in the stimulus phase until then. The passes
  // end at the end of the pass in progress.
  assign stim_close = abort_cmd & in_stim;
  assign stim_drained = in_stim & stim_abort_q & (~stim_head_valid | (stim_count_q == stim_beats_q));
  assign abort_now = (abort_cmd & in_settle) | stim_drained;

  // stop decision, four cycles after the pass end
  assign decide = end_delay_q[9];
  assign stop_now = decide & (decide_abort_q | decide_limit_q | (~initial_pending_q & ~changed_q));

  // issue groups back to back
  assign boundary = issue_word_q == '0;
  assign last_word = {1'b0, issue_word_q} == pass_words_q - 8'd1;
  assign can_start = (started_q != pass_limit_q) & ~abort_pending_q;
  assign group = in_passes & issuing_q & ~stop_now & (~boundary | can_start);

  // response beats against the FIFO credit
  assign resp_source = resp_source_q[resp_issued_q[4:0]];
  assign resp_can_issue = in_response & (resp_issued_q != resp_beats_q) & ~outstanding_q[3];
  assign resp_last_taken = in_response & resp_taken & (resp_left_q == 6'd1);

  // Both next credit counts are formed from registers, and resp_taken, which
  // follows the resp_ready pin late in the cycle, only picks one of them.
  assign outstanding_kept = outstanding_q + {3'd0, resp_can_issue};
  assign outstanding_dropped = outstanding_kept - 4'd1;

  assign step_end = abort_now | (stop_now & (abort_pending_q | (resp_beats_q == '0))) | resp_last_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= STEP_IDLE;
      running_q <= 1'b0;
      converged_q <= 1'b0;
      limit_q <= 1'b0;
      aborted_q <= 1'b0;
      passes_q <= '0;
      abort_pending_q <= 1'b0;
      stim_abort_q <= 1'b0;
      stim_count_q <= '0;
      settle_count_q <= '0;
      issuing_q <= 1'b0;
      issue_word_q <= '0;
      started_q <= '0;
      initial_pending_q <= 1'b0;
      resp_issued_q <= '0;
      resp_left_q <= '0;
      outstanding_q <= '0;
    end else if (fault_event) begin
      step_q <= STEP_IDLE;
      running_q <= 1'b0;
      aborted_q <= 1'b1;
      abort_pending_q <= 1'b0;
      stim_abort_q <= 1'b0;
      issuing_q <= 1'b0;
      initial_pending_q <= 1'b0;
      outstanding_q <= '0;
    end else begin
      if (start_go) begin
        step_q <= STEP_STIM;
        running_q <= 1'b1;
        converged_q <= 1'b0;
        limit_q <= 1'b0;
        aborted_q <= 1'b0;
        passes_q <= '0;
        abort_pending_q <= 1'b0;
        stim_count_q <= '0;
      end else if (start_refused) begin
        converged_q <= 1'b0;
        limit_q <= 1'b0;
        aborted_q <= 1'b1;
        passes_q <= '0;
      end

      // stimulus and settle
      if (abort_now) begin
        step_q <= STEP_IDLE;
        running_q <= 1'b0;
        aborted_q <= 1'b1;
        stim_abort_q <= 1'b0;
      end else if (stim_close) begin
        stim_abort_q <= 1'b1;
      end else if (stim_done) begin
        step_q <= STEP_SETTLE;
        settle_count_q <= '0;
      end else if (marker) begin
        step_q <= STEP_PASSES;
        issuing_q <= 1'b1;
        issue_word_q <= '0;
        started_q <= '0;
        initial_pending_q <= 1'b1;
      end else if (in_settle) begin
        settle_count_q <= settle_count_q + 2'd1;
      end
      if (stim_pop) begin
        stim_count_q <= stim_count_q + 6'd1;
      end

      // passes
      if (abort_cmd & in_passes & ~stop_now) begin
        abort_pending_q <= 1'b1;
      end
      if (group) begin
        issue_word_q <= last_word ? '0 : issue_word_q + 7'd1;
        started_q <= started_q + {7'd0, boundary};
      end else if (in_passes) begin
        issuing_q <= 1'b0;
      end
      if (decide) begin
        initial_pending_q <= 1'b0;
        if (!initial_pending_q) begin
          passes_q <= passes_q + 8'd1;
        end
      end
      if (stop_now) begin
        issuing_q <= 1'b0;
        if (abort_pending_q) begin
          step_q <= STEP_IDLE;
          running_q <= 1'b0;
          aborted_q <= 1'b1;
        end else begin
          converged_q <= ~changed_q;
          limit_q <= changed_q;
          if (resp_beats_q == '0) begin
            step_q <= STEP_IDLE;
            running_q <= 1'b0;
          end else begin
            step_q <= STEP_RESPONSE;
            resp_issued_q <= '0;
            resp_left_q <= resp_beats_q;
            outstanding_q <= '0;
          end
        end
      end

      // response
      if (resp_can_issue) begin
        resp_issued_q <= resp_issued_q + 6'd1;
      end
      if (in_response & resp_taken) begin
        resp_left_q <= resp_left_q - 6'd1;
      end
      if (in_response) begin
        outstanding_q <= resp_taken ? outstanding_dropped : outstanding_kept;
      end
      if (resp_last_taken) begin
        step_q <= STEP_IDLE;
        running_q <= 1'b0;
      end
    end
  end

  // S0: word address and pass markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_word_q <= '0;
      s0_valid_q <= 1'b0;
      s0_start_q <= 1'b0;
      s0_end_q <= 1'b0;
    end else begin
      s0_word_q <= issue_word_q;
      s0_valid_q <= group & ~fault_event;
      s0_start_q <= group & boundary & ~fault_event;
      s0_end_q <= ((group & last_word) | marker) & ~fault_event;
    end
  end

  assign pass_word = s0_word_q;
  assign pass_valid = s0_valid_q;
  assign pass_start = s0_start_q;
  assign pass_end = s0_end_q;

  // Track each pass end for its exchange and its stop decision. An exchange
  // runs only when the next pass has started, one cycle after the pass end.
  always_ff @(posedge clk) begin
    if (!rst_n || fault_event || stop_now) begin
      end_delay_q <= '0;
      exchange_delay_q <= '0;
    end else begin
      end_delay_q <= {end_delay_q[8:1], s0_end_q};
      exchange_delay_q <= {exchange_delay_q[9:2], end_delay_q[1] & s0_start_q};
    end
  end

  // reduce the changed flags of the eight tiles
  always_ff @(posedge clk) begin
    if (!rst_n || fault_event) begin
      changed_q <= 1'b0;
    end else begin
      changed_q <= |tile_changed;
    end
  end

  // prepare the decision one cycle ahead, from state that is stable by then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_abort_q <= 1'b0;
      decide_limit_q <= 1'b0;
    end else begin
      decide_abort_q <= abort_pending_q & ~initial_pending_q & (started_q == passes_q + 8'd1);
      decide_limit_q <= ~initial_pending_q & (passes_q + 8'd1 == pass_limit_q);
    end
  end

  assign stop_set = stop_now;
  assign stop_clear = start_go;

  // exchange phases: beat select at S+k-2, route at S+k+1
  for (genvar phase = 0; phase < BEATS; phase++) begin : g_phase
    assign phase_export[phase] = exchange_delay_q[4+phase] & (exchange_phases_q > 3'(phase));
    assign phase_route[phase] = exchange_delay_q[7+phase] & (exchange_phases_q > 3'(phase));
  end

  always_comb begin
    exchange_beats = '0;
    exchange_sources = '0;
    for (int phase = 0; phase < BEATS; phase++) begin
      exchange_beats = exchange_beats | ({16{phase_export[phase]}} & export_schedule_q[phase]);
      exchange_sources = exchange_sources | ({32{phase_route[phase]}} & import_schedule_q[phase]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fault_event) begin
      export_beat_q <= '0;
      resp_issue_q <= 1'b0;
      resp_tile_q <= '0;
    end else begin
      if (|phase_export) begin
        export_beat_q <= exchange_beats;
      end else if (resp_can_issue) begin
        export_beat_q <= {TILES{resp_source[1:0]}};
      end
      resp_issue_q <= resp_can_issue;
      resp_tile_q <= resp_source[4:2];
    end
  end

  assign export_beat = export_beat_q;
  assign resp_issue = resp_issue_q;
  assign resp_tile = resp_tile_q;

  // route an exchange phase or a stimulus beat to its destination tiles
  always_comb begin
    route_select = '0;
    for (int dest = 0; dest < TILES; dest++) begin
      if (|phase_route) begin
        if (!exchange_sources[dest*4+3]) begin
          route_select[dest*SOURCES + int'(exchange_sources[dest*4 +: 3])] = 1'b1;
        end
      end else if (stim_pop && stim_target[4:2] == 3'(dest)) begin
        route_select[dest*SOURCES + TILES] = 1'b1;
      end
    end
  end

  assign route_beat = (|phase_route) ? {phase_route[2] | phase_route[3], phase_route[1] | phase_route[3]} : stim_target[1:0];

  // cancel work on a rail fault
  assign tile_clear = fault_event;
  assign resp_flush = fault_event;
  assign stim_open = start_go;
  assign stim_beats = stim_beats_q;
  assign stim_flush = fault_event;

endmodule
