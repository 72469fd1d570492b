// Stimulus skid buffer

module sle_stim_skid (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic scan_en,

  input  logic [39:0] stim_data,
  input  logic stim_valid,
  output logic stim_ready,

  input  logic open,
  input  logic [5:0] beats,
  input  logic close,
  input  logic flush,

  output logic head_valid,
  output logic [39:0] head_data,
  input  logic pop
);

  logic accept;
  logic [1:0] filled_q;
  logic [1:0] filled_next;
  logic [39:0] head_q;
  logic [39:0] tail_q;
  logic [5:0] remaining_q;
  logic [5:0] remaining_next;
  logic ready_q;
  logic beats_left;
  logic data_clk;

  assign accept = stim_valid & ready_q;

  // track entries, head in slot 0
  always_comb begin
    filled_next = filled_q;
    if (flush) begin
      filled_next = 2'b00;
    end else if (accept & ~pop) begin
      filled_next = {filled_q[0], 1'b1};
    end else if (pop & ~accept) begin
      filled_next = {1'b0, filled_q[1]};
    end
  end

  // count the beats still allowed in this step
  always_comb begin
    remaining_next = remaining_q - {5'd0, accept};
    if (flush | close) begin
      remaining_next = '0;
    end else if (open) begin
      remaining_next = beats;
    end
  end

  // Decide from the count before the decrement, so that stim_valid reaches
  // ready_q through a select and not through the subtractor.
  always_comb begin
    if (flush | close) begin
      beats_left = 1'b0;
    end else if (open) begin
      beats_left = beats != '0;
    end else if (accept) begin
      beats_left = remaining_q > 6'd1;
    end else begin
      beats_left = remaining_q != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q <= '0;
      remaining_q <= '0;
      ready_q <= 1'b0;
    end else begin
      filled_q <= filled_next;
      remaining_q <= remaining_next;
      ready_q <= beats_left & ~filled_next[1] & port_enable;
    end
  end

  sle_clock_gate u_data_gate (
    .clk(clk),
    .enable(accept | pop | flush | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // shift on a pop, write the new beat into the first free slot
  always_ff @(posedge data_clk) begin
    if (!rst_n || flush) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      if (accept && (pop ? filled_q[1] == 1'b0 : filled_q[0] == 1'b0)) begin
        head_q <= stim_data;
      end else if (pop) begin
        head_q <= tail_q;
      end
      if (accept && (pop ? filled_q[1] : filled_q[0])) begin
        tail_q <= stim_data;
      end
    end
  end

  assign stim_ready = ready_q;
  assign head_valid = filled_q[0];
  assign head_data = head_q;

endmodule
