// Sequencer, crossbar and response queue as the engine connects them

  logic rst_n;
  logic [2:0] cycle = '0;
  logic started;

  logic [31:0] reg_rdata;
  logic rail_request;
  logic isolate;
  logic tile_reset_n;
  logic power_on;
  logic power_parked;
  logic [6:0] pass_word;
  logic pass_valid;
  logic pass_start;
  logic pass_end;
  logic stop_set;
  logic stop_clear;
  logic [TILES*2-1:0] export_beat;
  logic [TILES*(TILES+1)-1:0] route_select;
  logic [1:0] route_beat;
  logic tile_clear;
  logic resp_issue;
  logic [2:0] resp_tile;
  logic stim_pop;
  logic stim_open;
  logic [5:0] stim_beats;
  logic stim_close;
  logic stim_flush;
  logic resp_flush;
  logic resp_taken;
  logic [TILES*BEAT_BITS-1:0] import_data;
  logic [TILES-1:0] import_valid;
  logic [TILES*2-1:0] import_beat;
  logic resp_push;
  logic [BEAT_BITS-1:0] resp_push_data;
  logic resp_valid;
  logic [BEAT_BITS-1:0] resp_data;

  // follow the port enable by one cycle, as the bridge does
  always_ff @(posedge eclk) begin
    rst_n <= port_enable;
  end

  // count the first cycles
  always_ff @(posedge eclk) begin
    if (cycle != 3'd4) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign started = cycle == 3'd4;

  // hold the reset at power-up
  always_comb begin
    if (cycle < 3'd3) begin
      assume (!port_enable);
    end
  end

  sle_sequencer u_sequencer (
    .clk(eclk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .rail_ack(rail_ack),
    .rail_request(rail_request),
    .isolate(isolate),
    .tile_reset_n(tile_reset_n),
    .power_on(power_on),
    .power_parked(power_parked),
    .pass_word(pass_word),
    .pass_valid(pass_valid),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .stop_set(stop_set),
    .stop_clear(stop_clear),
    .export_beat(export_beat),
    .tile_changed(tile_changed),
    .route_select(route_select),
    .route_beat(route_beat),
    .tile_clear(tile_clear),
    .resp_issue(resp_issue),
    .resp_tile(resp_tile),
    .stim_head_valid(stim_head_valid),
    .stim_pop(stim_pop),
    .stim_open(stim_open),
    .stim_beats(stim_beats),
    .stim_close(stim_close),
    .stim_flush(stim_flush),
    .resp_taken(resp_taken),
    .resp_flush(resp_flush)
  );

  sle_crossbar u_crossbar (
    .clk(eclk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .clear(tile_clear),
    .tile_export('0),
    .route_select(route_select),
    .route_beat(route_beat),
    .stim_load(stim_pop),
    .stim_data('0),
    .resp_issue(resp_issue),
    .resp_tile(resp_tile),
    .import_data(import_data),
    .import_valid(import_valid),
    .import_beat(import_beat),
    .resp_push(resp_push),
    .resp_push_data(resp_push_data)
  );

  sle_resp_fifo u_resp_fifo (
    .clk(eclk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .scan_en(1'b0),
    .push(resp_push),
    .push_data(resp_push_data),
    .flush(resp_flush),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .resp_ready(resp_ready),
    .taken(resp_taken)
  );
