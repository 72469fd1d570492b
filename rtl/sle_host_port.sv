// Host command port

module sle_host_port
  import sle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic cmd_write,
  input  logic [15:2] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic rsp_valid,
  output logic [31:0] rsp_rdata,

  output logic reg_write,
  output logic [8:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,

  output logic [TILES-1:0] host_read,
  output logic host_sram_b,
  output logic [6:0] host_word,
  output logic merge_write,
  output logic merge_forward_next,
  output logic merge_record_next,
  output logic [6:0] merge_word,
  output logic [31:0] merge_data,
  input  logic [TILES*32-1:0] host_records
);

  logic held_valid_q;
  logic held_write_q;
  logic [15:2] held_addr_q;
  logic [31:0] held_wdata_q;
  logic held_graph;
  logic held_ctrl;
  logic pop;
  logic issue;
  logic forward;

  logic last_write_valid_q;
  logic [13:3] last_write_addr_q;

  logic st1_valid_q;
  logic st1_write_q;
  logic [15:2] st1_addr_q;
  logic [31:0] st1_wdata_q;
  logic st1_forward_q;
  logic st1_graph;
  logic st1_register;

  logic st2_valid_q;
  logic st2_write_q;
  logic st2_record_q;
  logic [6:0] st2_word_q;
  logic [31:0] st2_wdata_q;
  logic st2_forward_q;
  logic st3_valid_q;
  logic st3_write_q;
  logic st3_record_q;
  logic [6:0] st3_word_q;
  logic [31:0] st3_wdata_q;
  logic st3_forward_q;
  logic st4_valid_q;
  logic st4_write_q;
  logic [6:0] st4_word_q;
  logic [31:0] st4_wdata_q;

  logic read_busy;
  logic graph_busy;
  logic slot_free;
  logic register_response;
  logic graph_response;
  logic [31:0] graph_rdata;
  logic rsp_valid_q;
  logic [31:0] rsp_rdata_q;

  logic held_clk;
  logic stage_clk;
  logic rsp_clk;

  // hold one command from the queue
  assign cmd_ready = ~held_valid_q;
  assign pop = cmd_valid & ~held_valid_q;

  sle_clock_gate u_held_gate (
    .clk(clk),
    .enable(pop | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_write_q <= 1'b0;
      held_addr_q <= '0;
      held_wdata_q <= '0;
    end else begin
      held_write_q <= cmd_write;
      held_addr_q <= cmd_addr;
      held_wdata_q <= cmd_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= pop | (held_valid_q & ~issue);
    end
  end

  assign held_graph = held_addr_q[15:14] == 2'b00;
  assign held_ctrl = held_addr_q[15:14] == 2'b01 && held_addr_q[13:2] == '0;

  // A write-back occupies the pair three cycles after its read, so no graph
  // command may issue when its read would land on that slot. A command is
  // issued only when no read is in flight, which keeps responses in order.
  assign read_busy = (st1_valid_q & ~st1_write_q)
                   | (st2_valid_q & ~st2_write_q)
                   | (st3_valid_q & ~st3_write_q)
                   | (st4_valid_q & ~st4_write_q);
  assign graph_busy = st1_graph | st2_valid_q | st3_valid_q | st4_valid_q;
  assign slot_free = ~(st3_valid_q & st3_write_q);

  always_comb begin
    issue = held_valid_q & ~read_busy;
    if (held_graph) begin
      issue = issue & slot_free;
    end else if (held_ctrl & held_write_q) begin
      issue = issue & ~graph_busy;
    end
  end

  // forward the last written word when the same word comes next
  assign forward = last_write_valid_q && held_addr_q[13:3] == last_write_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid_q <= 1'b0;
      last_write_addr_q <= '0;
    end else if (issue & held_graph & held_write_q) begin
      last_write_valid_q <= 1'b1;
      last_write_addr_q <= held_addr_q[13:3];
    end
  end

  // command pipeline, one stage for each pair stage
  sle_clock_gate u_stage_gate (
    .clk(clk),
    .enable(issue | st1_valid_q | st2_valid_q | st3_valid_q | st4_valid_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      st1_valid_q <= 1'b0;
      st1_write_q <= 1'b0;
      st1_addr_q <= '0;
      st1_wdata_q <= '0;
      st1_forward_q <= 1'b0;
      st2_valid_q <= 1'b0;
      st2_write_q <= 1'b0;
      st2_record_q <= 1'b0;
      st2_word_q <= '0;
      st2_wdata_q <= '0;
      st2_forward_q <= 1'b0;
      st3_valid_q <= 1'b0;
      st3_write_q <= 1'b0;
      st3_record_q <= 1'b0;
      st3_word_q <= '0;
      st3_wdata_q <= '0;
      st3_forward_q <= 1'b0;
      st4_valid_q <= 1'b0;
      st4_write_q <= 1'b0;
      st4_word_q <= '0;
      st4_wdata_q <= '0;
    end else begin
      st1_valid_q <= issue;
      st1_write_q <= held_write_q;
      st1_addr_q <= held_addr_q;
      st1_wdata_q <= held_wdata_q;
      st1_forward_q <= forward;
      st2_valid_q <= st1_graph;
      st2_write_q <= st1_write_q;
      st2_record_q <= st1_addr_q[2];
      st2_word_q <= st1_addr_q[9:3];
      st2_wdata_q <= st1_wdata_q;
      st2_forward_q <= st1_forward_q;
      st3_valid_q <= st2_valid_q;
      st3_write_q <= st2_write_q;
      st3_record_q <= st2_record_q;
      st3_word_q <= st2_word_q;
      st3_wdata_q <= st2_wdata_q;
      st3_forward_q <= st2_forward_q;
      st4_valid_q <= st3_valid_q;
      st4_write_q <= st3_write_q;
      st4_word_q <= st3_word_q;
      st4_wdata_q <= st3_wdata_q;
    end
  end

  // graph read request, to the pair of the addressed tile
  assign st1_graph = st1_valid_q & (st1_addr_q[15:14] == 2'b00);
  assign host_read = {TILES{st1_graph}} & (TILES'(1) << st1_addr_q[13:11]);
  assign host_sram_b = st1_addr_q[10];
  assign host_word = st1_addr_q[9:3];

  // register access
  assign st1_register = st1_valid_q && st1_addr_q[15:14] == 2'b01 && st1_addr_q[13:9] == '0;
  assign reg_write = st1_register & st1_write_q;
  assign reg_addr = st1_addr_q[8:2];
  assign reg_wdata = st1_wdata_q;

  // write-back and record select, three cycles after the read
  assign merge_write = st4_valid_q & st4_write_q;
  // The pairs take the forward and record selects a cycle early and hold
  // their own copies, so that the host read return does not start here.
  assign merge_forward_next = st3_forward_q;
  assign merge_record_next = st3_record_q;
  assign merge_word = st4_word_q;
  assign merge_data = st4_wdata_q;

  // collect the record from the pair that holds it
  always_comb begin
    graph_rdata = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      graph_rdata = graph_rdata | host_records[tile*32 +: 32];
    end
  end

  // answer every read exactly once
  assign register_response = st1_valid_q & ~st1_write_q & ~st1_graph;
  assign graph_response = st4_valid_q & ~st4_write_q;

  sle_clock_gate u_rsp_gate (
    .clk(clk),
    .enable(register_response | graph_response | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      rsp_rdata_q <= '0;
    end else if (graph_response) begin
      rsp_rdata_q <= graph_rdata;
    end else begin
      rsp_rdata_q <= {32{st1_register}} & reg_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= register_response | graph_response;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_rdata = rsp_rdata_q;

endmodule
