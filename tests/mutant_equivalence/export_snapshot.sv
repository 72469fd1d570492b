// Tile export snapshot and its loads

module proof_top
  import sle_pkg::*;
(
  input  logic eclk,
  input  logic rst_n,
  input  logic [127:0] rec_data,
  input  logic rec_valid,
  input  logic seq_pass_start,
  input  logic seq_pass_end,
  input  logic seq_stop,
  input  logic [1:0] seq_export_beat,
  input  logic [39:0] xb_import,
  input  logic xb_import_valid,
  input  logic [1:0] xb_import_beat,
  input  logic scan_en,
  input  logic [1:0] scan_in
);

  localparam int EXPORT_NODES = BEATS * BEAT_NODES;

  logic seq_changed;
  logic [39:0] xb_export;
  logic [1:0] scan_out;

  sle_tile dut (.*);

  // Keep scan_en low, as in functional use. Scan shift opens every clock
  // gate, so the snapshot then loads in every cycle.
  always_comb begin
    assume (!scan_en);
  end

  // count the first cycles
  logic [2:0] cycle = '0;
  logic started;

  always_ff @(posedge eclk) begin
    if (cycle != 3'd4) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign started = cycle == 3'd4;

  // keep the tile pins of the last cycles
  logic reset_pin_q1;
  logic reset_pin_q2;
  logic stop_pin_q1;
  logic [3:1] pass_end_pin_q;
  logic [1:0] beat_pin_q1;
  logic [1:0] beat_pin_q2;

  always_ff @(posedge eclk) begin
    reset_pin_q1 <= rst_n;
    reset_pin_q2 <= reset_pin_q1;
    stop_pin_q1 <= seq_stop;
    pass_end_pin_q <= {pass_end_pin_q[2:1], seq_pass_end};
    beat_pin_q1 <= seq_export_beat;
    beat_pin_q2 <= beat_pin_q1;
  end

  // The snapshot can load at the next edge only after a tile reset in the
  // last cycle, or after a pass end three cycles back with the stop pin low
  // in the last cycle.
  logic may_load;
  logic may_load_q;

  assign may_load = !reset_pin_q1 || (!stop_pin_q1 && pass_end_pin_q[3]);

  always_ff @(posedge eclk) begin
    may_load_q <= may_load;
  end

  // keep the exported slots of the snapshot one cycle back
  logic [EXPORT_NODES-1:0][4:0] snapshot;
  logic [EXPORT_NODES-1:0][4:0] snapshot_q;
  logic [BEAT_BITS-1:0] selected_beat;

  assign snapshot = dut.u_node_file.snapshot_state[EXPORT_FIRST +: EXPORT_NODES];

  always_ff @(posedge eclk) begin
    snapshot_q <= snapshot;
  end

  assign selected_beat = snapshot_q[BEAT_NODES * beat_pin_q2 +: BEAT_NODES];

  // the exported snapshot changes only where a load is allowed
  always_comb begin
    if (started && snapshot != snapshot_q) begin
      assert (may_load_q);
    end
  end

  // The export pin shows the beat selected two cycles back from the snapshot
  // of the last cycle, and 0 after a tile reset.
  always_comb begin
    if (started) begin
      assert (xb_export == (reset_pin_q2 ? selected_beat : '0));
    end
  end

  // note a tile reset inside the trace
  logic reset_seen = 1'b0;

  always_ff @(posedge eclk) begin
    if (started && !reset_pin_q1) begin
      reset_seen <= 1'b1;
    end
  end

  // After a tile reset, show a load at a pass end, and a pass end held off
  // by a stop that rises after it has entered the tile.
  always_comb begin
    cover (reset_seen && reset_pin_q2 && snapshot != snapshot_q);
    cover (reset_seen && reset_pin_q1 && stop_pin_q1 && pass_end_pin_q[3] && dut.write_end_q);
  end

endmodule
