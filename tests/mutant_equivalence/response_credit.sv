// Response credit with bit 0 of the dropped count stuck at 1

module proof_top
  import sle_pkg::*;
(
  input  logic eclk,
  input  logic port_enable,
  input  logic reg_write,
  input  logic [8:2] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic rail_ack,
  input  logic [TILES-1:0] tile_changed,
  input  logic stim_head_valid,
  input  logic resp_ready
);

  localparam logic [6:0] ADDR_RESP_BEATS = 7'h05;
  localparam logic [1:0] ADDR_RESP_SOURCE = 2'b11;

  `include "response_path.svh"

  // The slave answers ERROR to a step register access while it is busy, and
  // it is busy through every running step, so no response register changes then.
  always_comb begin
    if (u_sequencer.running_q && reg_write) begin
      assume (reg_addr != ADDR_RESP_BEATS && reg_addr[8:7] != ADDR_RESP_SOURCE);
    end
  end

  // Count credits, issued beats, the beats in flight and the queue fill twice:
  // copy 0 with the sequencer's rule and copy 1 with the mutant's. Copy 0 is
  // checked against the RTL register by register, so the two copies differ
  // only in bit 0 of the dropped count.
  logic response_start;
  logic [3:0] count [2];
  logic [5:0] issued [2];
  logic [5:1] flight [2];
  logic [3:0] fill [2];
  logic [3:0] fill_next [2];
  logic valid [2];
  logic can_issue [2];
  logic taken [2];
  logic [3:0] kept [2];
  logic [3:0] dropped [2];

  assign response_start = u_sequencer.stop_now & ~u_sequencer.abort_pending_q & (u_sequencer.resp_beats_q != '0);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    assign can_issue[copy] = u_sequencer.in_response & (issued[copy] != u_sequencer.resp_beats_q) & ~count[copy][3];
    assign taken[copy] = valid[copy] & resp_ready;
    assign kept[copy] = count[copy] + {3'd0, can_issue[copy]};
    assign dropped[copy] = (kept[copy] - 4'd1) | {3'd0, copy == 1};
    assign fill_next[copy] = u_sequencer.fault_event ? '0 : fill[copy] + {3'd0, flight[copy][5]} - {3'd0, taken[copy]};

    // credit count and issued beats
    always_ff @(posedge eclk) begin
      if (!rst_n) begin
        count[copy] <= '0;
        issued[copy] <= '0;
      end else if (u_sequencer.fault_event) begin
        count[copy] <= '0;
      end else begin
        if (response_start) begin
          count[copy] <= '0;
          issued[copy] <= '0;
        end
        if (can_issue[copy]) begin
          issued[copy] <= issued[copy] + 6'd1;
        end
        if (u_sequencer.in_response) begin
          count[copy] <= taken[copy] ? dropped[copy] : kept[copy];
        end
      end
    end

    // issue register and the four crossbar stages
    always_ff @(posedge eclk) begin
      if (!rst_n || u_sequencer.fault_event) begin
        flight[copy] <= '0;
      end else begin
        flight[copy] <= {flight[copy][4:1], can_issue[copy]};
      end
    end

    // queue fill and port valid
    always_ff @(posedge eclk) begin
      if (!rst_n) begin
        fill[copy] <= '0;
        valid[copy] <= 1'b0;
      end else begin
        fill[copy] <= fill_next[copy];
        valid[copy] <= fill_next[copy] != '0 && port_enable;
      end
    end
  end

  // count the cycles of the response phase
  logic [3:0] response_age;

  always_ff @(posedge eclk) begin
    if (!rst_n || !u_sequencer.in_response) begin
      response_age <= '0;
    end else if (response_age != 4'd15) begin
      response_age <= response_age + 4'd1;
    end
  end

  // beats not yet taken, and those of them in the queue within k cycles
  logic [3:0] outstanding [2];
  logic [3:0] queued_within [2][6];
  logic [5:0] taken_beats;
  logic [5:0] ramp_beats;
  logic nothing_taken;
  logic beats_left;

  for (genvar copy = 0; copy < 2; copy++) begin : g_flight
    assign outstanding[copy] = fill[copy] + 4'($countones(flight[copy]));
    for (genvar k = 0; k < 6; k++) begin : g_within
      if (k == 0) begin : g_now
        assign queued_within[copy][k] = fill[copy];
      end else begin : g_later
        assign queued_within[copy][k] = fill[copy] + 4'($countones(flight[copy][5:6-k]));
      end
    end
  end

  assign taken_beats = u_sequencer.resp_beats_q - u_sequencer.resp_left_q;
  assign nothing_taken = u_sequencer.resp_left_q == u_sequencer.resp_beats_q;
  assign beats_left = issued[1] != u_sequencer.resp_beats_q;
  assign ramp_beats = response_age > 4'd8 ? 6'd8 : 6'(response_age);

  // step and pass tracking
  always_comb begin
    assert (cycle <= 3'd4);
    if (started) begin
      assert (u_sequencer.running_q == (u_sequencer.step_q != 3'd0));
      assert (u_sequencer.step_q <= 3'd4);
      if (!u_sequencer.in_passes) begin
        assert (u_sequencer.end_delay_q == '0 && u_sequencer.exchange_delay_q == '0 && !u_sequencer.s0_end_q);
      end
    end
  end

  // credits of both copies
  always_comb begin
    if (started) begin
      assert (count[0] <= 4'd8 && count[1] <= 4'd8);
      assert (fill[0] <= 4'd8 && fill[1] <= 4'd8);
      if (!u_sequencer.in_response) begin
        assert (outstanding[0] == '0 && outstanding[1] == '0);
      end else begin
        assert (u_sequencer.resp_left_q != '0 && u_sequencer.resp_left_q <= u_sequencer.resp_beats_q);
        assert (issued[0] <= u_sequencer.resp_beats_q);
        assert (issued[0] >= 6'(outstanding[0]) && issued[1] >= 6'(outstanding[1]));
        assert (issued[1] <= issued[0] && {1'b0, issued[0]} <= {1'b0, issued[1]} + 7'd1);
        assert (issued[0] - 6'(outstanding[0]) == taken_beats);
        assert (issued[1] - 6'(outstanding[1]) == taken_beats);
        assert (count[0] == outstanding[0]);
        assert (count[1] >= outstanding[1]);
        if (beats_left) begin
          assert (count[1] == outstanding[1] || (count[1] == outstanding[1] + 4'd1 && count[1] >= 4'd7));
        end
        if (beats_left && !nothing_taken) begin
          assert (outstanding[1] >= 4'd6);
        end
        if (nothing_taken) begin
          assert (count[1] == count[0] && issued[1] == issued[0] && flight[1] == flight[0] && fill[1] == fill[0]);
          assert (issued[0] == (ramp_beats < u_sequencer.resp_beats_q ? ramp_beats : u_sequencer.resp_beats_q));
          for (int position = 1; position <= 5; position++) begin
            assert (flight[0][position] == (position <= int'(response_age) && position + int'(issued[0]) > int'(response_age)));
          end
        end
      end
    end
  end

  // Copy 1 never has fewer beats due in the queue than copy 0, for as many
  // cycles ahead as copy 0 can take them, so the two queues empty together.
  always_comb begin
    if (started) begin
      for (int k = 0; k < 6; k++) begin
        assert (queued_within[1][k] >= (queued_within[0][k] < 4'(k + 1) ? queued_within[0][k] : 4'(k + 1)));
      end
    end
  end

  // copy 0 follows the RTL
  always_comb begin
    if (started) begin
      assert (count[0] == u_sequencer.outstanding_q);
      assert (issued[0] == u_sequencer.resp_issued_q);
      assert (flight[0] == {u_crossbar.resp_valid_q, |u_crossbar.resp_select_q, u_crossbar.resp_stage2_q, u_crossbar.resp_stage1_q, u_sequencer.resp_issue_q});
      assert (u_resp_fifo.filled_q == 8'((9'd1 << fill[0]) - 9'd1));
      assert (valid[0] == u_resp_fifo.valid_q);
    end
  end

  // copy 1 shows valid in exactly the cycles the RTL does
  always_comb begin
    if (started) begin
      assert (valid[1] == resp_valid);
    end
  end

  // show copy 1 holding back a beat that copy 0 issues
  always_comb begin
    if (started) begin
      cover (can_issue[0] && !can_issue[1]);
    end
  end

endmodule
