// Engine reference model

`timescale 1ns / 1ps

package sle_model_pkg;

  localparam int NODES = 160;
  localparam int TILES = 8;
  localparam int WORDS = 128;
  localparam int LANES = 4;
  localparam int BEATS = 4;
  localparam int HOME_FIRST = 32;
  localparam int EXPORT_FIRST = 32;

  localparam logic [1:0] VALUE_X = 2'd2;

  // register addresses
  localparam logic [15:0] ADDR_CTRL = 16'h4000;
  localparam logic [15:0] ADDR_STATUS = 16'h4004;
  localparam logic [15:0] ADDR_PASS_WORDS = 16'h4008;
  localparam logic [15:0] ADDR_PASS_LIMIT = 16'h400C;
  localparam logic [15:0] ADDR_STIM_BEATS = 16'h4010;
  localparam logic [15:0] ADDR_RESP_BEATS = 16'h4014;
  localparam logic [15:0] ADDR_EXCHANGE_PHASES = 16'h4018;
  localparam logic [15:0] ADDR_EXPORT_SELECT = 16'h4020;
  localparam logic [15:0] ADDR_IMPORT_SOURCE = 16'h4030;
  localparam logic [15:0] ADDR_STIM_TARGET = 16'h4100;
  localparam logic [15:0] ADDR_RESP_SOURCE = 16'h4180;

  // Reset timing at the ports, in rising edges of the port's own clock after the pin
  // changes (E1 and F1 are the first)
  localparam int ENGINE_PORT_IDLE_EDGE = 3;
  localparam int ENGINE_LAST_BEAT_EDGE = 3;
  localparam int RAIL_REQ_LOW_EDGE = 4;
  localparam int FABRIC_IDLE_EDGE = 3;
  localparam int FABRIC_RELEASE_EDGE = 2;
  localparam real RESET_LOW_NS = 20.0;

  // minimum low times in cycles of the reset's own clock
  localparam int ENGINE_RESET_CYCLES = 20;
  localparam int FABRIC_RESET_CYCLES = 10;

  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0060;

  // response queue depth
  localparam int RESP_QUEUE = 8;

  localparam logic [31:0] CMD_START = 32'd1;
  localparam logic [31:0] CMD_ABORT = 32'd2;
  localparam logic [31:0] CMD_PARK = 32'd4;
  localparam logic [31:0] CMD_UNPARK = 32'd8;

  // record and state fields
  function automatic logic [31:0] make_record(int gate, int source, int drain, int strength, int kind);
    logic [31:0] record;
    record = '0;
    record[7:0] = gate[7:0];
    record[15:8] = source[7:0];
    record[23:16] = drain[7:0];
    record[26:24] = strength[2:0];
    record[28:27] = kind[1:0];
    return record;
  endfunction

  function automatic logic [4:0] make_state(int value, int strength);
    return {strength[2:0], value[1:0]};
  endfunction

  function automatic logic [1:0] state_value(logic [4:0] state);
    return (state[1:0] == 2'd3) ? VALUE_X : state[1:0];
  endfunction

  function automatic string state_text(logic [4:0] state);
    string value_text;
    case (state[1:0])
      2'd0: value_text = "0";
      2'd1: value_text = "1";
      default: value_text = "X";
    endcase
    return $sformatf("%s@%0d", value_text, state[4:2]);
  endfunction

  function automatic string beat_text(logic [39:0] beat);
    string text;
    text = "";
    for (int i = 0; i < 8; i++) begin
      text = {text, (i == 0) ? "" : " ", state_text(beat[5*i +: 5])};
    end
    return text;
  endfunction

  // merge two drivers: stronger wins, equal strengths keep a common value or give X
  function automatic logic [4:0] merge(logic [4:0] first, logic [4:0] second);
    logic [1:0] first_value;
    logic [1:0] second_value;
    first_value = state_value(first);
    second_value = state_value(second);
    if (first[4:2] > second[4:2]) begin
      return {first[4:2], first_value};
    end
    if (second[4:2] > first[4:2]) begin
      return {second[4:2], second_value};
    end
    return {first[4:2], (first_value == second_value) ? first_value : VALUE_X};
  endfunction

  class sle_model;

    // graph: tile, word, lane (lanes 0 and 1 in SRAM A, 2 and 3 in SRAM B)
    logic [31:0] records [TILES][WORDS][LANES];
    logic [4:0] nodes [TILES][NODES];

    // step registers
    int pass_words;
    int pass_limit;
    int stim_beats;
    int resp_beats;
    int exchange_phases;
    logic [31:0] export_select [BEATS];
    logic [31:0] import_source [BEATS];
    logic [4:0] stim_target [32];
    logic [4:0] resp_source [32];

    // results of the last step
    logic [39:0] response [$];
    int passes;
    bit converged;
    bit limit;
    int stim_taken;
    bit tile_changed [TILES];

    // per-pass trace for workload checks
    bit trace_enable;
    logic [4:0] pass_end [$][TILES][NODES];
    int conducting_records;
    int resolved_records;

    // working state
    logic [4:0] previous_end [TILES][NODES];

    function new();
      trace_enable = 0;
      reset_registers();
      reset_nodes();
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < WORDS; w++) begin
          for (int l = 0; l < LANES; l++) begin
            records[t][w][l] = '0;
          end
        end
      end
    endfunction

    function void reset_registers();
      pass_words = 128;
      pass_limit = 64;
      stim_beats = 0;
      resp_beats = 0;
      exchange_phases = 0;
      for (int k = 0; k < BEATS; k++) begin
        export_select[k] = '0;
        import_source[k] = 32'h8888_8888;
      end
      for (int j = 0; j < 32; j++) begin
        stim_target[j] = '0;
        resp_source[j] = '0;
      end
    endfunction

    // Engine reset: registers return to their reset values, the tile reset clears the nodes and
    // a step in progress ends with no response and no flag. The graph store is kept.
    function void engine_reset();
      reset_registers();
      reset_nodes();
      response.delete();
      passes = 0;
      converged = 0;
      limit = 0;
      stim_taken = 0;
    endfunction

    // Register accesses around an engine reset, from the times (ns) at which the pin fell and
    // rose and at which the access's address phase was sampled and its data phase ended.
    // A write whose OKAY comes after the rise must take effect, an earlier one may or may not.
    static function bit write_must_land(real rise, real done);
      return done > rise;
    endfunction

    // A read sampled and ended inside the reset returns the reset value (0), one sampled after
    // the rise the current value (1), and any other either of them (2).
    static function int read_window(real fall, real rise, real address, real done);
      if (address > fall && done < rise) return 0;
      if (address > rise) return 1;
      return 2;
    endfunction

    // tile reset clears every entry to 0 at strength 0
    function void reset_nodes();
      for (int t = 0; t < TILES; t++) begin
        for (int n = 0; n < NODES; n++) begin
          nodes[t][n] = '0;
        end
      end
    endfunction

    // register image for a readback
    function logic [31:0] register_value(logic [15:0] address);
      if (address == ADDR_PASS_WORDS) return pass_words;
      if (address == ADDR_PASS_LIMIT) return pass_limit;
      if (address == ADDR_STIM_BEATS) return stim_beats;
      if (address == ADDR_RESP_BEATS) return resp_beats;
      if (address == ADDR_EXCHANGE_PHASES) return exchange_phases;
      if (address >= ADDR_EXPORT_SELECT && address < ADDR_EXPORT_SELECT + 16) return export_select[(address - ADDR_EXPORT_SELECT) / 4];
      if (address >= ADDR_IMPORT_SOURCE && address < ADDR_IMPORT_SOURCE + 16) return import_source[(address - ADDR_IMPORT_SOURCE) / 4];
      if (address >= ADDR_STIM_TARGET && address < ADDR_STIM_TARGET + 128) return {27'd0, stim_target[(address - ADDR_STIM_TARGET) / 4]};
      if (address >= ADDR_RESP_SOURCE && address < ADDR_RESP_SOURCE + 128) return {27'd0, resp_source[(address - ADDR_RESP_SOURCE) / 4]};
      return '0;
    endfunction

    // legality of a register write, as the address map gives it
    static function bit register_mapped(logic [15:0] address);
      if (address == ADDR_CTRL || address == ADDR_STATUS) return 1;
      if (address == ADDR_PASS_WORDS || address == ADDR_PASS_LIMIT) return 1;
      if (address == ADDR_STIM_BEATS || address == ADDR_RESP_BEATS) return 1;
      if (address == ADDR_EXCHANGE_PHASES) return 1;
      if (address >= ADDR_EXPORT_SELECT && address < ADDR_EXPORT_SELECT + 16) return 1;
      if (address >= ADDR_IMPORT_SOURCE && address < ADDR_IMPORT_SOURCE + 16) return 1;
      if (address >= ADDR_STIM_TARGET && address < ADDR_RESP_SOURCE + 128) return 1;
      return 0;
    endfunction

    static function bit register_legal(logic [15:0] address, logic [31:0] value);
      if (address == ADDR_CTRL) return value == CMD_START || value == CMD_ABORT || value == CMD_PARK || value == CMD_UNPARK;
      if (address == ADDR_PASS_WORDS) return value >= 10 && value <= 128;
      if (address == ADDR_PASS_LIMIT) return value >= 1 && value <= 255;
      if (address == ADDR_STIM_BEATS || address == ADDR_RESP_BEATS) return value <= 32;
      if (address == ADDR_EXCHANGE_PHASES) return value <= 4;
      if (address >= ADDR_EXPORT_SELECT && address < ADDR_EXPORT_SELECT + 16) return value[31:16] == 0;
      if (address >= ADDR_IMPORT_SOURCE && address < ADDR_IMPORT_SOURCE + 16) begin
        for (int d = 0; d < 8; d++) begin
          if (value[4*d +: 4] > 8) return 0;
        end
        return 1;
      end
      if (address >= ADDR_STIM_TARGET && address < ADDR_RESP_SOURCE + 128) return value <= 31;
      return 0;
    endfunction

    function void write_register(logic [15:0] address, logic [31:0] value);
      if (address == ADDR_PASS_WORDS) pass_words = value;
      if (address == ADDR_PASS_LIMIT) pass_limit = value;
      if (address == ADDR_STIM_BEATS) stim_beats = value;
      if (address == ADDR_RESP_BEATS) resp_beats = value;
      if (address == ADDR_EXCHANGE_PHASES) exchange_phases = value;
      if (address >= ADDR_EXPORT_SELECT && address < ADDR_EXPORT_SELECT + 16) export_select[(address - ADDR_EXPORT_SELECT) / 4] = value;
      if (address >= ADDR_IMPORT_SOURCE && address < ADDR_IMPORT_SOURCE + 16) import_source[(address - ADDR_IMPORT_SOURCE) / 4] = value;
      if (address >= ADDR_STIM_TARGET && address < ADDR_STIM_TARGET + 128) stim_target[(address - ADDR_STIM_TARGET) / 4] = value[4:0];
      if (address >= ADDR_RESP_SOURCE && address < ADDR_RESP_SOURCE + 128) resp_source[(address - ADDR_RESP_SOURCE) / 4] = value[4:0];
    endfunction

    // graph store addressing: tile, SRAM, word, record
    static function logic [15:0] record_address(int tile, int lane, int word);
      int sram;
      int record;
      sram = lane / 2;
      record = lane % 2;
      return tile * 2048 + sram * 1024 + word * 8 + record * 4;
    endfunction

    function logic [31:0] read_record(logic [15:0] address);
      int tile;
      int lane;
      int word;
      tile = address / 2048;
      lane = ((address / 1024) % 2) * 2 + (address / 4) % 2;
      word = (address / 8) % 128;
      return records[tile][word][lane];
    endfunction

    function void write_record(logic [15:0] address, logic [31:0] value);
      int tile;
      int lane;
      int word;
      tile = address / 2048;
      lane = ((address / 1024) % 2) * 2 + (address / 4) % 2;
      word = (address / 8) % 128;
      records[tile][word][lane] = value;
    endfunction

    // export beat of one tile from a state image
    function logic [39:0] export_beat(const ref logic [4:0] image [TILES][NODES], input int tile, input int beat);
      logic [39:0] data;
      for (int i = 0; i < 8; i++) begin
        data[5*i +: 5] = image[tile][EXPORT_FIRST + 8*beat + i];
      end
      return data;
    endfunction

    // write a stimulus beat into its import slots
    function void apply_stimulus(int index, logic [39:0] data);
      int tile;
      int beat;
      tile = stim_target[index][4:2];
      beat = stim_target[index][1:0];
      for (int i = 0; i < 8; i++) begin
        nodes[tile][8*beat + i] = data[5*i +: 5];
      end
    endfunction

    // resolve one group of four records in one tile
    function void resolve_group(int tile, int word);
      logic [4:0] drive [LANES];
      bit drives [LANES];
      int drain [LANES];
      logic [4:0] result [LANES];
      logic [31:0] record;
      int gate;
      int source;
      int kind;
      int strength;
      logic [1:0] gate_value;
      logic [1:0] source_value;
      int source_strength;
      int q;

      for (int l = 0; l < LANES; l++) begin
        record = records[tile][word][l];
        gate = record[7:0];
        source = record[15:8];
        drain[l] = record[23:16];
        strength = record[26:24];
        kind = record[28:27];
        drives[l] = 0;
        drive[l] = '0;
        resolved_records++;
        if (kind == 0 || drain[l] < HOME_FIRST || gate >= NODES || source >= NODES || drain[l] >= NODES) begin
          continue;
        end
        gate_value = state_value(nodes[tile][gate]);
        source_value = state_value(nodes[tile][source]);
        source_strength = nodes[tile][source][4:2];
        q = strength;
        if (source_strength < q) q = source_strength;
        if (q > 6) q = 6;
        if (kind == 3 || (kind == 1 && gate_value == 2'd1) || (kind == 2 && gate_value == 2'd0)) begin
          drives[l] = 1;
          drive[l] = {q[2:0], source_value};
          conducting_records++;
        end else if (gate_value == VALUE_X) begin
          drives[l] = 1;
          drive[l] = {q[2:0], VALUE_X};
        end
      end

      // merge every drive to a drain with the drain's state
      for (int l = 0; l < LANES; l++) begin
        if (drives[l]) begin
          result[l] = nodes[tile][drain[l]];
          for (int m = 0; m < LANES; m++) begin
            if (drives[m] && drain[m] == drain[l]) begin
              result[l] = merge(result[l], drive[m]);
            end
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (drives[l]) begin
          nodes[tile][drain[l]] = result[l];
        end
      end
    endfunction

    // one pass over every tile; returns 1 if any tile changed
    function bit run_pass();
      logic [39:0] import_data [BEATS][TILES];
      bit import_valid [BEATS][TILES];
      bit any_changed;
      int source_tile;
      int beat;
      int first_visible;

      // take the exchange beats from the previous end state
      for (int k = 0; k < BEATS; k++) begin
        for (int d = 0; d < TILES; d++) begin
          import_valid[k][d] = 0;
          import_data[k][d] = '0;
          if (k < exchange_phases) begin
            source_tile = import_source[k][4*d +: 4];
            if (source_tile < 8) begin
              beat = export_select[k][2*source_tile +: 2];
              import_valid[k][d] = 1;
              import_data[k][d] = export_beat(previous_end, source_tile, beat);
            end
          end
        end
      end

      // decay home slots
      for (int t = 0; t < TILES; t++) begin
        for (int n = HOME_FIRST; n < NODES; n++) begin
          if (nodes[t][n][4:2] != 3'd7) begin
            nodes[t][n][4:2] = 3'd0;
          end
        end
      end

      // groups in order, imports seen from group k + 7
      for (int g = 0; g < pass_words; g++) begin
        for (int k = 0; k < BEATS; k++) begin
          if (k + 7 == g) apply_imports(import_data, import_valid, k);
        end
        for (int t = 0; t < TILES; t++) begin
          resolve_group(t, g);
        end
      end
      for (int k = 0; k < BEATS; k++) begin
        if (k + 7 >= pass_words) apply_imports(import_data, import_valid, k);
      end

      // changed flags against the previous end state
      any_changed = 0;
      for (int t = 0; t < TILES; t++) begin
        tile_changed[t] = 0;
        for (int n = 0; n < NODES; n++) begin
          if (nodes[t][n] != previous_end[t][n]) tile_changed[t] = 1;
        end
        if (tile_changed[t]) any_changed = 1;
      end
      previous_end = nodes;
      if (trace_enable) pass_end.push_back(nodes);
      return any_changed;
    endfunction

    function void apply_imports(const ref logic [39:0] data [BEATS][TILES], const ref bit valid [BEATS][TILES], input int beat);
      for (int d = 0; d < TILES; d++) begin
        if (valid[beat][d]) begin
          for (int i = 0; i < 8; i++) begin
            nodes[d][8*beat + i] = data[beat][d][5*i +: 5];
          end
        end
      end
    endfunction

    // a whole step; taken beats and the pass count can be cut short (abort)
    function void run_step(const ref logic [39:0] stimulus [$], input int beats_taken = -1, input int passes_to_run = -1, input bit send_response = 1);
      int last_pass;
      bit changed;

      response.delete();
      pass_end.delete();
      converged = 0;
      limit = 0;
      passes = 0;
      conducting_records = 0;
      resolved_records = 0;

      stim_taken = (beats_taken < 0) ? stim_beats : beats_taken;
      for (int j = 0; j < stim_taken; j++) begin
        apply_stimulus(j, stimulus[j]);
      end
      previous_end = nodes;

      last_pass = (passes_to_run < 0) ? pass_limit : passes_to_run;
      for (int p = 1; p <= last_pass; p++) begin
        changed = run_pass();
        passes = p;
        if (!changed) begin
          converged = 1;
          break;
        end
      end
      if (passes_to_run < 0 && !converged) limit = 1;

      if (send_response) begin
        for (int j = 0; j < resp_beats; j++) begin
          response.push_back(export_beat(nodes, resp_source[j][4:2], resp_source[j][1:0]));
        end
      end
    endfunction

  endclass

endpackage
