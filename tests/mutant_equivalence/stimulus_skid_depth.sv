// Stimulus skid buffer never fills its second entry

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
  input  logic stim_valid,
  input  logic resp_ready
);

  localparam logic [6:0] ADDR_STIM_BEATS = 7'h04;

  logic stim_head_valid;
  logic [BEAT_BITS-1:0] stim_head_data;
  logic skid_ready;

  `include "response_path.svh"

  // The slave answers ERROR to a step register access while it is busy, and
  // it is busy through every running step, so STIM_BEATS holds still then.
  always_comb begin
    if (u_sequencer.running_q && reg_write) begin
      assume (reg_addr != ADDR_STIM_BEATS);
    end
  end

  // The beat data is tied to 0, because no claim reads it.
  sle_stim_skid u_stim_skid (
    .clk(eclk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .scan_en(1'b0),
    .stim_data('0),
    .stim_valid(stim_valid),
    .stim_ready(skid_ready),
    .open(stim_open),
    .beats(stim_beats),
    .close(stim_close),
    .flush(stim_flush),
    .head_valid(stim_head_valid),
    .head_data(stim_head_data),
    .pop(stim_pop)
  );

  // skid buffer and sequencer counts
  logic in_stim;
  logic aborted;
  logic held;
  logic accept;
  logic tail_write;
  logic [6:0] remaining;
  logic [6:0] owed;
  logic [6:0] counted;

  assign in_stim = u_sequencer.in_stim;
  assign aborted = u_sequencer.stim_abort_q;
  assign held = u_stim_skid.filled_q[0];
  assign accept = u_stim_skid.accept;
  assign tail_write = accept && (stim_pop ? u_stim_skid.filled_q[1] : held);
  assign remaining = 7'(u_stim_skid.remaining_q);
  assign owed = 7'(u_sequencer.stim_beats_q);
  assign counted = 7'(u_sequencer.stim_count_q) + 7'(held);

  // step tracking
  always_comb begin
    assert (cycle <= 3'd4);
    if (started) begin
      assert (u_sequencer.running_q == (u_sequencer.step_q != 3'd0));
      assert (u_sequencer.step_q <= 3'd4);
      if (!u_sequencer.in_passes) begin
        assert (u_sequencer.end_delay_q == '0 && u_sequencer.exchange_delay_q == '0 && !u_sequencer.s0_end_q);
      end
      if (aborted) begin
        assert (in_stim);
      end
    end
  end

  // Every beat of a step is either still allowed by the skid buffer, held in
  // its head or counted as popped, until an ABORT closes the port.
  always_comb begin
    if (started) begin
      if (u_stim_skid.ready_q) begin
        assert (remaining != '0);
      end
      if (!in_stim) begin
        assert (remaining == '0 && !held);
      end else if (!aborted) begin
        assert (remaining + counted == owed);
      end else begin
        assert (remaining == '0 && counted <= owed);
      end
    end
  end

  // the second entry stays empty
  always_comb begin
    if (started) begin
      assert (!u_stim_skid.filled_q[1]);
      if (rst_n && !stim_flush) begin
        assert (!tail_write);
      end
    end
  end

  // The cover takes its event from a register, because the solver also
  // steps through the high phase of eclk, where no edge samples the inputs.
  logic abort_meets_beat;

  always_ff @(posedge eclk) begin
    abort_meets_beat <= rst_n && stim_close && accept && held && stim_pop;
  end

  // show an ABORT meeting a beat taken while the head is popped, tiles on
  always_comb begin
    if (started) begin
      cover (abort_meets_beat && tile_reset_n);
    end
  end

endmodule
