// Tile snapshot loads held off through a response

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

  localparam logic [6:0] ADDR_CTRL = 7'h00;
  localparam logic [1:0] POWER_ON = 2'd2;

  `include "response_path.svh"

  logic [31:0] host_record;
  logic [127:0] rec_data;
  logic rec_valid;
  logic seq_pass_start;
  logic seq_pass_end;
  logic seq_stop;
  logic [1:0] seq_export_beat;

  // The slave takes one command per CTRL write and answers ERROR to any
  // other value. START and PARK in one write would start a step while the
  // tiles park, so that pair is kept out here.
  always_comb begin
    if (reg_write && reg_addr == ADDR_CTRL) begin
      assume (!(reg_wdata[0] && reg_wdata[2]));
    end
  end

  // Every pair gets the same sequencer outputs and reset, so one pair stands
  // for all eight. The host path is idle and out of reset.
  sle_sram_pair u_pair (
    .clk(eclk),
    .rst_n(rst_n),
    .host_rst_n(1'b1),
    .scan_en(1'b0),
    .pass_word(pass_word),
    .pass_valid(pass_valid),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .host_read(1'b0),
    .host_sram_b(1'b0),
    .host_word('0),
    .merge_write(1'b0),
    .merge_forward_next(1'b0),
    .merge_record_next(1'b0),
    .merge_word('0),
    .merge_data('0),
    .host_record(host_record),
    .stop_set(stop_set),
    .stop_clear(stop_clear),
    .export_beat(export_beat[1:0]),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .seq_pass_start(seq_pass_start),
    .seq_pass_end(seq_pass_end),
    .seq_stop(seq_stop),
    .seq_export_beat(seq_export_beat)
  );

  // keep the tile pins of the last cycles
  logic reset_pin_q1;
  logic stop_pin_q1;
  logic [3:1] pass_end_pin_q;
  logic response_q;

  always_ff @(posedge eclk) begin
    reset_pin_q1 <= tile_reset_n;
    stop_pin_q1 <= seq_stop;
    pass_end_pin_q <= {pass_end_pin_q[2:1], seq_pass_end};
    response_q <= u_sequencer.in_response;
  end

  // the tile proof's load condition, on the pins as the engine drives them
  logic may_load;

  assign may_load = !reset_pin_q1 || (!stop_pin_q1 && pass_end_pin_q[3]);

  // step and power tracking
  always_comb begin
    assert (cycle <= 3'd4);
    if (started) begin
      assert (u_sequencer.running_q == (u_sequencer.step_q != 3'd0));
      assert (u_sequencer.step_q <= 3'd4);
      if (!u_sequencer.in_passes) begin
        assert (u_sequencer.end_delay_q == '0 && u_sequencer.exchange_delay_q == '0 && !u_sequencer.s0_end_q);
      end
      assert (tile_reset_n == (u_sequencer.power_q == POWER_ON));
      assert (isolate == (u_sequencer.power_q != POWER_ON));
      if (u_sequencer.running_q) begin
        assert (u_sequencer.power_q == POWER_ON);
      end
      if (u_sequencer.park_pending_q) begin
        assert (u_sequencer.running_q);
      end
    end
  end

  // Through every cycle of the response phase the tile reset is off, the
  // stop pin is high and isolation is off, so no tile may load its snapshot
  // in the cycle after.
  always_comb begin
    if (started && u_sequencer.in_response) begin
      assert (tile_reset_n && seq_stop && !isolate);
    end
    if (started && response_q) begin
      assert (!may_load);
    end
  end

  // show a pass end reaching the tile pins during a response
  always_comb begin
    if (started) begin
      cover (u_sequencer.in_response && seq_pass_end && tile_reset_n);
    end
  end

endmodule
