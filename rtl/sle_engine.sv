// Switch-level relaxation engine

module sle_engine
  import sle_pkg::*;
(
  input  logic eclk,
  input  logic fclk,
  input  logic erst_n,
  input  logic frst_n,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  output logic rail_req,
  input  logic rail_ack,

  input  logic [39:0] stim_data,
  input  logic stim_valid,
  output logic stim_ready,

  output logic [39:0] resp_data,
  output logic resp_valid,
  input  logic resp_ready,

  input  logic [TRACE_BITS-1:0] trace_in,
  output logic [TRACE_BITS-1:0] trace_out,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CLAMP_BITS = 1 + BEAT_BITS + TILE_CHAINS;

  logic eclk_rst_n;
  logic engine_port_enable;
  logic fabric_rst_eclk_n;

  logic cmd_valid;
  logic cmd_ready;
  logic cmd_write;
  logic [15:2] cmd_addr;
  logic [31:0] cmd_wdata;
  logic rsp_valid;
  logic [31:0] rsp_rdata;
  logic power_on;
  logic power_parked;

  logic reg_write;
  logic [8:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic [TILES-1:0] host_read;
  logic host_sram_b;
  logic [6:0] host_word;
  logic merge_write;
  logic merge_forward_next;
  logic merge_record_next;
  logic [6:0] merge_word;
  logic [31:0] merge_data;
  logic [TILES*32-1:0] host_records;

  logic rail_request;
  logic isolate;
  logic tile_reset_n;
  logic clamp_enable;
  logic [6:0] pass_word;
  logic pass_valid;
  logic pass_start;
  logic pass_end;
  logic stop_set;
  logic stop_clear;
  logic [TILES*2-1:0] export_beat;
  logic [TILES-1:0] tile_changed;
  logic [TILES*(TILES+1)-1:0] route_select;
  logic [1:0] route_beat;
  logic tile_clear;
  logic resp_issue;
  logic [2:0] resp_tile;

  logic skid_ready;
  logic stim_head_valid;
  logic [BEAT_BITS-1:0] stim_head_data;
  logic stim_pop;
  logic stim_open;
  logic [5:0] stim_beats;
  logic stim_close;
  logic stim_flush;

  logic [TILES*BEAT_BITS-1:0] tile_export;
  logic [TILES*BEAT_BITS-1:0] import_data;
  logic [TILES-1:0] import_valid;
  logic [TILES*2-1:0] import_beat;
  logic resp_push;
  logic [BEAT_BITS-1:0] resp_push_data;
  logic fifo_valid;
  logic resp_taken;
  logic resp_flush;

  logic [127:0] rec_data [TILES];
  logic [TILES-1:0] rec_valid;
  logic [TILES-1:0] seq_pass_start;
  logic [TILES-1:0] seq_pass_end;
  logic [TILES-1:0] seq_stop;
  logic [1:0] seq_export_beat [TILES];
  logic [TILES-1:0] tile_changed_raw;
  logic [BEAT_BITS-1:0] tile_export_raw [TILES];
  logic [TILE_CHAINS-1:0] tile_scan_out [TILES];
  logic [CLAMP_BITS-1:0] clamped [TILES];

  // AHB-Lite front end and command queue
  sle_ahb_bridge u_bridge (
    .fclk(fclk),
    .frst_n(frst_n),
    .eclk(eclk),
    .erst_n(erst_n),
    .scan_en(scan_en),
    .eclk_rst_n(eclk_rst_n),
    .engine_port_enable(engine_port_enable),
    .fabric_rst_eclk_n(fabric_rst_eclk_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .rsp_valid(rsp_valid),
    .rsp_rdata(rsp_rdata),
    .power_on(power_on),
    .power_parked(power_parked)
  );

  sle_host_port u_host_port (
    .clk(eclk),
    .rst_n(fabric_rst_eclk_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .rsp_valid(rsp_valid),
    .rsp_rdata(rsp_rdata),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .host_read(host_read),
    .host_sram_b(host_sram_b),
    .host_word(host_word),
    .merge_write(merge_write),
    .merge_forward_next(merge_forward_next),
    .merge_record_next(merge_record_next),
    .merge_word(merge_word),
    .merge_data(merge_data),
    .host_records(host_records)
  );

  sle_sequencer u_sequencer (
    .clk(eclk),
    .rst_n(eclk_rst_n),
    .scan_en(scan_en),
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

  // test mode holds the rail up, because scan needs the tiles powered
  assign rail_req = rail_request | test_mode;

  // The clamps take the raw reset pin, so they hold from power-up before
  // any clock has run.
  assign clamp_enable = test_mode | (erst_n & ~isolate);

  sle_crossbar u_crossbar (
    .clk(eclk),
    .rst_n(eclk_rst_n),
    .scan_en(scan_en),
    .clear(tile_clear),
    .tile_export(tile_export),
    .route_select(route_select),
    .route_beat(route_beat),
    .stim_load(stim_pop),
    .stim_data(stim_head_data),
    .resp_issue(resp_issue),
    .resp_tile(resp_tile),
    .import_data(import_data),
    .import_valid(import_valid),
    .import_beat(import_beat),
    .resp_push(resp_push),
    .resp_push_data(resp_push_data)
  );

  // stimulus and response ports
  sle_stim_skid u_stim_skid (
    .clk(eclk),
    .rst_n(eclk_rst_n),
    .port_enable(engine_port_enable),
    .scan_en(scan_en),
    .stim_data(stim_data),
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

  assign stim_ready = skid_ready;

  sle_resp_fifo u_resp_fifo (
    .clk(eclk),
    .rst_n(eclk_rst_n),
    .port_enable(engine_port_enable),
    .scan_en(scan_en),
    .push(resp_push),
    .push_data(resp_push_data),
    .flush(resp_flush),
    .resp_valid(fifo_valid),
    .resp_data(resp_data),
    .resp_ready(resp_ready),
    .taken(resp_taken)
  );

  assign resp_valid = fifo_valid;

  // tile 0
  sle_sram_pair u_pair0 (
    .clk(eclk),
    .rst_n(eclk_rst_n),
    .host_rst_n(fabric_rst_eclk_n),
    .scan_en(scan_en),
    .pass_word(pass_word),
    .pass_valid(pass_valid),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .host_read(host_read[0]),
    .host_sram_b(host_sram_b),
    .host_word(host_word),
    .merge_write(merge_write),
    .merge_forward_next(merge_forward_next),
    .merge_record_next(merge_record_next),
    .merge_word(merge_word),
    .merge_data(merge_data),
    .host_record(host_records[0*32 +: 32]),
    .stop_set(stop_set),
    .stop_clear(stop_clear),
    .export_beat(export_beat[0*2 +: 2]),
    .rec_data(rec_data[0]),
    .rec_valid(rec_valid[0]),
    .seq_pass_start(seq_pass_start[0]),
    .seq_pass_end(seq_pass_end[0]),
    .seq_stop(seq_stop[0]),
    .seq_export_beat(seq_export_beat[0])
  );

  sle_tile u_tile0 (
    .eclk(eclk),
    .rst_n(tile_reset_n),
    .rec_data(rec_data[0]),
    .rec_valid(rec_valid[0]),
    .seq_pass_start(seq_pass_start[0]),
    .seq_pass_end(seq_pass_end[0]),
    .seq_stop(seq_stop[0]),
    .seq_export_beat(seq_export_beat[0]),
    .seq_changed(tile_changed_raw[0]),
    .xb_export(tile_export_raw[0]),
    .xb_import(import_data[0*BEAT_BITS +: BEAT_BITS]),
    .xb_import_valid(import_valid[0]),
    .xb_import_beat(import_beat[0*2 +: 2]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(tile_scan_out[0])
  );

  sle_iso_clamp #(.WIDTH(CLAMP_BITS)) u_iso0 (
    .tile_out({tile_scan_out[0], tile_export_raw[0], tile_changed_raw[0]}),
    .pass_enable(clamp_enable),
    .clamped(clamped[0])
  );

  // tile 1
  sle_sram_pair u_pair1 (
    .clk(eclk),
    .rst_n(eclk_rst_n),
    .host_rst_n(fabric_rst_eclk_n),
    .scan_en(scan_en),
    .pass_word(pass_word),
    .pass_valid(pass_valid),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .host_read(host_read[1]),
    .host_sram_b(host_sram_b),
    .host_word(host_word),
    .merge_write(merge_write),
    .merge_forward_next(merge_forward_next),
    .merge_record_next(merge_record_next),
    .merge_word(merge_word),
    .merge_data(merge_data),
    .host_record(host_records[1*32 +: 32]),
    .stop_set(stop_set),
    .stop_clear(stop_clear),
    .export_beat(export_beat[1*2 +: 2]),
    .rec_data(rec_data[1]),
    .rec_valid(rec_valid[1]),
    .seq_pass_start(seq_pass_start[1]),
    .seq_pass_end(seq_pass_end[1]),
    .seq_stop(seq_stop[1]),
    .seq_export_beat(seq_export_beat[1])
  );

  sle_tile u_tile1 (
    .eclk(eclk),
    .rst_n(tile_reset_n),
    .rec_data(rec_data[1]),
    .rec_valid(rec_valid[1]),
    .seq_pass_start(seq_pass_start[1]),
    .seq_pass_end(seq_pass_end[1]),
    .seq_stop(seq_stop[1]),
    .seq_export_beat(seq_export_beat[1]),
    .seq_changed(tile_changed_raw[1]),
    .xb_export(tile_export_raw[1]),
    .xb_import(import_data[1*BEAT_BITS +: BEAT_BITS]),
    .xb_import_valid(import_valid[1]),
    .xb_import_beat(import_beat[1*2 +: 2]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(tile_scan_out[1])
  );

  sle_iso_clamp #(.WIDTH(CLAMP_BITS)) u_iso1 (
    .tile_out({tile_scan_out[1], tile_export_raw[1], tile_changed_raw[1]}),
    .pass_enable(clamp_enable),
    .clamped(clamped[1])
  );

  // tile 2
  sle_sram_pair u_pair2 (
    .clk(eclk),
    .rst_n(eclk_rst_n),
    .host_rst_n(fabric_rst_eclk_n),
    .scan_en(scan_en),
    .pass_word(pass_word),
    .pass_valid(pass_valid),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .host_read(host_read[2]),
    .host_sram_b(host_sram_b),
    .host_word(host_word),
    .merge_write(merge_write),
    .merge_forward_next(merge_forward_next),
    .merge_record_next(merge_record_next),
    .merge_word(merge_word),
    .merge_data(merge_data),
    .host_record(host_records[2*32 +: 32]),
    .stop_set(stop_set),
    .stop_clear(stop_clear),
    .export_beat(export_beat[2*2 +: 2]),
    .rec_data(rec_data[2]),
    .rec_valid(rec_valid[2]),
    .seq_pass_start(seq_pass_start[2]),
    .seq_pass_end(seq_pass_end[2]),
    .seq_stop(seq_stop[2]),
    .seq_export_beat(seq_export_beat[2])
  );

  sle_tile u_tile2 (
    .eclk(eclk),
    .rst_n(tile_reset_n),
    .rec_data(rec_data[2]),
    .rec_valid(rec_valid[2]),
    .seq_pass_start(seq_pass_start[2]),
    .seq_pass_end(seq_pass_end[2]),
    .seq_stop(seq_stop[2]),
    .seq_export_beat(seq_export_beat[2]),
    .seq_changed(tile_changed_raw[2]),
    .xb_export(tile_export_raw[2]),
    .xb_import(import_data[2*BEAT_BITS +: BEAT_BITS]),
    .xb_import_valid(import_valid[2]),
    .xb_import_beat(import_beat[2*2 +: 2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(tile_scan_out[2])
  );

  sle_iso_clamp #(.WIDTH(CLAMP_BITS)) u_iso2 (
    .tile_out({tile_scan_out[2], tile_export_raw[2], tile_changed_raw[2]}),
    .pass_enable(clamp_enable),
    .clamped(clamped[2])
  );

  // tile 3
  sle_sram_pair u_pair3 (
    .clk(eclk),
    .rst_n(eclk_rst_n),
    .host_rst_n(fabric_rst_eclk_n),
    .scan_en(scan_en),
    .pass_word(pass_word),
    .pass_valid(pass_valid),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .host_read(host_read[3]),
    .host_sram_b(host_sram_b),
    .host_word(host_word),
    .merge_write(merge_write),
    .merge_forward_next(merge_forward_next),
    .merge_record_next(merge_record_next),
    .merge_word(merge_word),
    .merge_data(merge_data),
    .host_record(host_records[3*32 +: 32]),
    .stop_set(stop_set),
    .stop_clear(stop_clear),
    .export_beat(export_beat[3*2 +: 2]),
    .rec_data(rec_data[3]),
    .rec_valid(rec_valid[3]),
    .seq_pass_start(seq_pass_start[3]),
    .seq_pass_end(seq_pass_end[3]),
    .seq_stop(seq_stop[3]),
    .seq_export_beat(seq_export_beat[3])
  );

  sle_tile u_tile3 (
    .eclk(eclk),
    .rst_n(tile_reset_n),
    .rec_data(rec_data[3]),
    .rec_valid(rec_valid[3]),
    .seq_pass_start(seq_pass_start[3]),
    .seq_pass_end(seq_pass_end[3]),
    .seq_stop(seq_stop[3]),
    .seq_export_beat(seq_export_beat[3]),
    .seq_changed(tile_changed_raw[3]),
    .xb_export(tile_export_raw[3]),
    .xb_import(import_data[3*BEAT_BITS +: BEAT_BITS]),
    .xb_import_valid(import_valid[3]),
    .xb_import_beat(import_beat[3*2 +: 2]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(tile_scan_out[3])
  );

  sle_iso_clamp #(.WIDTH(CLAMP_BITS)) u_iso3 (
    .tile_out({tile_scan_out[3], tile_export_raw[3], tile_changed_raw[3]}),
    .pass_enable(clamp_enable),
    .clamped(clamped[3])
  );

  // tile 4
  sle_sram_pair u_pair4 (
    .clk(eclk),
    .rst_n(eclk_rst_n),
    .host_rst_n(fabric_rst_eclk_n),
    .scan_en(scan_en),
    .pass_word(pass_word),
    .pass_valid(pass_valid),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .host_read(host_read[4]),
    .host_sram_b(host_sram_b),
    .host_word(host_word),
    .merge_write(merge_write),
    .merge_forward_next(merge_forward_next),
    .merge_record_next(merge_record_next),
    .merge_word(merge_word),
    .merge_data(merge_data),
    .host_record(host_records[4*32 +: 32]),
    .stop_set(stop_set),
    .stop_clear(stop_clear),
    .export_beat(export_beat[4*2 +: 2]),
    .rec_data(rec_data[4]),
    .rec_valid(rec_valid[4]),
    .seq_pass_start(seq_pass_start[4]),
    .seq_pass_end(seq_pass_end[4]),
    .seq_stop(seq_stop[4]),
    .seq_export_beat(seq_export_beat[4])
  );

  sle_tile u_tile4 (
    .eclk(eclk),
    .rst_n(tile_reset_n),
    .rec_data(rec_data[4]),
    .rec_valid(rec_valid[4]),
    .seq_pass_start(seq_pass_start[4]),
    .seq_pass_end(seq_pass_end[4]),
    .seq_stop(seq_stop[4]),
    .seq_export_beat(seq_export_beat[4]),
    .seq_changed(tile_changed_raw[4]),
    .xb_export(tile_export_raw[4]),
    .xb_import(import_data[4*BEAT_BITS +: BEAT_BITS]),
    .xb_import_valid(import_valid[4]),
    .xb_import_beat(import_beat[4*2 +: 2]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(tile_scan_out[4])
  );

  sle_iso_clamp #(.WIDTH(CLAMP_BITS)) u_iso4 (
    .tile_out({tile_scan_out[4], tile_export_raw[4], tile_changed_raw[4]}),
    .pass_enable(clamp_enable),
    .clamped(clamped[4])
  );

  // tile 5
  sle_sram_pair u_pair5 (
    .clk(eclk),
    .rst_n(eclk_rst_n),
    .host_rst_n(fabric_rst_eclk_n),
    .scan_en(scan_en),
    .pass_word(pass_word),
    .pass_valid(pass_valid),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .host_read(host_read[5]),
    .host_sram_b(host_sram_b),
    .host_word(host_word),
    .merge_write(merge_write),
    .merge_forward_next(merge_forward_next),
    .merge_record_next(merge_record_next),
    .merge_word(merge_word),
    .merge_data(merge_data),
    .host_record(host_records[5*32 +: 32]),
    .stop_set(stop_set),
    .stop_clear(stop_clear),
    .export_beat(export_beat[5*2 +: 2]),
    .rec_data(rec_data[5]),
    .rec_valid(rec_valid[5]),
    .seq_pass_start(seq_pass_start[5]),
    .seq_pass_end(seq_pass_end[5]),
    .seq_stop(seq_stop[5]),
    .seq_export_beat(seq_export_beat[5])
  );

  sle_tile u_tile5 (
    .eclk(eclk),
    .rst_n(tile_reset_n),
    .rec_data(rec_data[5]),
    .rec_valid(rec_valid[5]),
    .seq_pass_start(seq_pass_start[5]),
    .seq_pass_end(seq_pass_end[5]),
    .seq_stop(seq_stop[5]),
    .seq_export_beat(seq_export_beat[5]),
    .seq_changed(tile_changed_raw[5]),
    .xb_export(tile_export_raw[5]),
    .xb_import(import_data[5*BEAT_BITS +: BEAT_BITS]),
    .xb_import_valid(import_valid[5]),
    .xb_import_beat(import_beat[5*2 +: 2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(tile_scan_out[5])
  );

  sle_iso_clamp #(.WIDTH(CLAMP_BITS)) u_iso5 (
    .tile_out({tile_scan_out[5], tile_export_raw[5], tile_changed_raw[5]}),
    .pass_enable(clamp_enable),
    .clamped(clamped[5])
  );

  // tile 6
  sle_sram_pair u_pair6 (
    .clk(eclk),
    .rst_n(eclk_rst_n),
    .host_rst_n(fabric_rst_eclk_n),
    .scan_en(scan_en),
    .pass_word(pass_word),
    .pass_valid(pass_valid),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .host_read(host_read[6]),
    .host_sram_b(host_sram_b),
    .host_word(host_word),
    .merge_write(merge_write),
    .merge_forward_next(merge_forward_next),
    .merge_record_next(merge_record_next),
    .merge_word(merge_word),
    .merge_data(merge_data),
    .host_record(host_records[6*32 +: 32]),
    .stop_set(stop_set),
    .stop_clear(stop_clear),
    .export_beat(export_beat[6*2 +: 2]),
    .rec_data(rec_data[6]),
    .rec_valid(rec_valid[6]),
    .seq_pass_start(seq_pass_start[6]),
    .seq_pass_end(seq_pass_end[6]),
    .seq_stop(seq_stop[6]),
    .seq_export_beat(seq_export_beat[6])
  );

  sle_tile u_tile6 (
    .eclk(eclk),
    .rst_n(tile_reset_n),
    .rec_data(rec_data[6]),
    .rec_valid(rec_valid[6]),
    .seq_pass_start(seq_pass_start[6]),
    .seq_pass_end(seq_pass_end[6]),
    .seq_stop(seq_stop[6]),
    .seq_export_beat(seq_export_beat[6]),
    .seq_changed(tile_changed_raw[6]),
    .xb_export(tile_export_raw[6]),
    .xb_import(import_data[6*BEAT_BITS +: BEAT_BITS]),
    .xb_import_valid(import_valid[6]),
    .xb_import_beat(import_beat[6*2 +: 2]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(tile_scan_out[6])
  );

  sle_iso_clamp #(.WIDTH(CLAMP_BITS)) u_iso6 (
    .tile_out({tile_scan_out[6], tile_export_raw[6], tile_changed_raw[6]}),
    .pass_enable(clamp_enable),
    .clamped(clamped[6])
  );

  // tile 7
  sle_sram_pair u_pair7 (
    .clk(eclk),
    .rst_n(eclk_rst_n),
    .host_rst_n(fabric_rst_eclk_n),
    .scan_en(scan_en),
    .pass_word(pass_word),
    .pass_valid(pass_valid),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .host_read(host_read[7]),
    .host_sram_b(host_sram_b),
    .host_word(host_word),
    .merge_write(merge_write),
    .merge_forward_next(merge_forward_next),
    .merge_record_next(merge_record_next),
    .merge_word(merge_word),
    .merge_data(merge_data),
    .host_record(host_records[7*32 +: 32]),
    .stop_set(stop_set),
    .stop_clear(stop_clear),
    .export_beat(export_beat[7*2 +: 2]),
    .rec_data(rec_data[7]),
    .rec_valid(rec_valid[7]),
    .seq_pass_start(seq_pass_start[7]),
    .seq_pass_end(seq_pass_end[7]),
    .seq_stop(seq_stop[7]),
    .seq_export_beat(seq_export_beat[7])
  );

  sle_tile u_tile7 (
    .eclk(eclk),
    .rst_n(tile_reset_n),
    .rec_data(rec_data[7]),
    .rec_valid(rec_valid[7]),
    .seq_pass_start(seq_pass_start[7]),
    .seq_pass_end(seq_pass_end[7]),
    .seq_stop(seq_stop[7]),
    .seq_export_beat(seq_export_beat[7]),
    .seq_changed(tile_changed_raw[7]),
    .xb_export(tile_export_raw[7]),
    .xb_import(import_data[7*BEAT_BITS +: BEAT_BITS]),
    .xb_import_valid(import_valid[7]),
    .xb_import_beat(import_beat[7*2 +: 2]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(tile_scan_out[7])
  );

  sle_iso_clamp #(.WIDTH(CLAMP_BITS)) u_iso7 (
    .tile_out({tile_scan_out[7], tile_export_raw[7], tile_changed_raw[7]}),
    .pass_enable(clamp_enable),
    .clamped(clamped[7])
  );

  // clamped tile outputs
  for (genvar tile = 0; tile < TILES; tile++) begin : g_clamped
    assign tile_changed[tile] = clamped[tile][0];
    assign tile_export[tile*BEAT_BITS +: BEAT_BITS] = clamped[tile][BEAT_BITS:1];
    assign scan_out[tile*TILE_CHAINS +: TILE_CHAINS] = clamped[tile][CLAMP_BITS-1 -: TILE_CHAINS];
  end

  // top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // neighbour's trace bus
  logic [TRACE_BITS-1:0] trace_middle;

  sle_trace_stage u_trace_west (
    .clk(fclk),
    .data_in(trace_in),
    .data_out(trace_middle)
  );

  sle_trace_stage u_trace_east (
    .clk(fclk),
    .data_in(trace_middle),
    .data_out(trace_out)
  );

endmodule
