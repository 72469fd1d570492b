// Clock source for the sequencer proofs

module sequencer_clock_source (
  input port_enable,
  input reg_write,
  input [8:2] reg_addr,
  input [31:0] reg_wdata,
  input rail_ack,
  input [7:0] tile_changed,
  input stim_head_valid,
  input stim_valid,
  input resp_ready
);

  reg eclk = 1'b0;

  // toggle eclk on every step of the solver's global clock
  always @($global_clock) begin
    eclk <= !eclk;
  end

  // connect the free inputs that the proof names
  proof_top u_proof (.*);

endmodule
