package wdu_model_pkg;

  typedef struct packed {
    logic [1:0] mode;
    logic [15:0] occupancy;
    logic [15:0] divergence;
  } threshold_set_t;

  localparam threshold_set_t THRESHOLD_DEFAULTS = '{mode: 2'd0, occupancy: 16'hC000, divergence: 16'h4000};

  typedef enum int {
    CLOSE_FULL,
    CLOSE_SPLIT,
    CLOSE_CHANGE,
    CLOSE_IDLE
  } close_kind_t;

  typedef struct {
    logic [95:0] descriptor;
    int beats;
    logic [95:0] header [8];
    logic [511:0] data [8];
    int quads [8];
    longint close_edge;
    close_kind_t kind;
  } wave_t;

  class wdu_model;
    threshold_set_t thresholds;
    threshold_set_t alternatives [$];
    logic [15:0] occupancy;
    logic [15:0] divergence;

    bit draw_seen;
    logic [7:0] draw_tag;
    bit draw_wave64;

    bit open;
    int width;
    int fill;
    logic [47:0] position_header [16];
    logic [255:0] position_bary [16];
    int idle_edges;
    logic [15:0] wave_number;

    wave_t waves [$];
    int errors;
    int ambiguous;
    longint quads_staged;

    // a candidate for the edge at which the core copy takes a new set
    threshold_set_t switch_set;
    longint switch_edge;

    function new();
      errors = 0;
      ambiguous = 0;
      switch_edge = -1;
      thresholds = THRESHOLD_DEFAULTS;
      core_reset(THRESHOLD_DEFAULTS);
    endfunction

    // width for a new draw
    static function bit wave64_for(threshold_set_t set, logic [15:0] occupancy_value, logic [15:0] divergence_value);
      if (set.mode == 2'd1)
        return 1'b0;
      if (set.mode == 2'd2)
        return 1'b1;
`ifdef WDU_MODE3_DIVERGENCE
      if (set.mode == 2'd3)
        return !(divergence_value >= set.divergence);
`endif
      return !(occupancy_value >= set.occupancy || divergence_value >= set.divergence);
    endfunction

    function bit wave64_now();
      return wave64_for(thresholds, occupancy, divergence);
    endfunction

    // the core copy holds ring_set once the transfer after the reset has landed
    function void core_reset(threshold_set_t ring_set);
      occupancy = '0;
      divergence = '0;
      draw_seen = 0;
      draw_tag = '0;
      draw_wave64 = 0;
      open = 0;
      width = 0;
      fill = 0;
      idle_edges = 0;
      wave_number = '0;
      quads_staged = 0;
      clear_positions();
      waves.delete();
      alternatives.delete();
      switch_edge = -1;
      thresholds = ring_set;
      if (ring_set != THRESHOLD_DEFAULTS)
        alternatives.push_back(THRESHOLD_DEFAULTS);
    endfunction

    // a threshold set is in flight between the ring and the core
    function void change_thresholds(threshold_set_t next_set);
      if (next_set != thresholds)
        alternatives.push_back(thresholds);
      thresholds = next_set;
    endfunction

    function void settle_thresholds();
      alternatives.delete();
    endfunction

    function void clear_positions();
      for (int p = 0; p < 16; p++) begin
        position_header[p] = '0;
        position_bary[p] = '0;
      end
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL model: %s", text);
    endfunction

    // emit positions 0..positions-1 of the open-wave buffer as a closed wave
    function void emit(int positions, close_kind_t kind, longint edge_number);
      wave_t wave;
      int count;
      bit found;
      logic [7:0] tag;
      wave.descriptor = '0;
      count = 0;
      found = 0;
      tag = '0;
      for (int p = 0; p < positions; p++) begin
        wave.descriptor[4*p +: 4] = position_header[p][3:0];
        if (position_header[p][3:0] != 4'd0) begin
          count++;
          if (!found)
            tag = position_header[p][47:40];
          found = 1;
        end
      end
      if (count == 0)
        fail($sformatf("wave closed at edge %0d without a quad", edge_number));
      wave.descriptor[64] = (positions == 16);
      wave.descriptor[69:65] = 5'(count);
      wave.descriptor[77:70] = tag;
      wave.descriptor[93:78] = wave_number;
      wave_number = wave_number + 16'd1;
      wave.beats = positions / 2;
      for (int k = 0; k < 8; k++) begin
        wave.header[k] = '0;
        wave.data[k] = '0;
        wave.quads[k] = 0;
      end
      for (int k = 0; k < wave.beats; k++) begin
        wave.header[k] = {position_header[2*k+1], position_header[2*k]};
        wave.data[k] = {position_bary[2*k+1], position_bary[2*k]};
        wave.quads[k] = int'(position_header[2*k][3:0] != 4'd0) + int'(position_header[2*k+1][3:0] != 4'd0);
      end
      wave.close_edge = edge_number;
      wave.kind = kind;
      waves.push_back(wave);
    endfunction

    function void place(logic [47:0] word, logic [255:0] bary, int slot, bit beat_wave64, ref int slot0_bank, input longint edge_number);
      int quad_width;
      logic [47:0] moved_header [16];
      logic [255:0] moved_bary [16];

      // draw boundary
      if (!draw_seen || word[47:40] != draw_tag) begin
        foreach (alternatives[i]) begin
          if (wave64_for(alternatives[i], occupancy, divergence) != beat_wave64) begin
            ambiguous++;
            $display("BENCH FAIL bench: width of draw %0h at edge %0d depends on a threshold transfer in flight", word[47:40], edge_number);
          end
        end
        draw_seen = 1;
        draw_tag = word[47:40];
        draw_wave64 = beat_wave64;
      end
      quad_width = draw_wave64 ? 16 : 8;

      // width change
      if (open && quad_width != width) begin
        if (width == 16) begin
          if (fill >= 8) begin
            emit(8, CLOSE_SPLIT, edge_number);
            for (int p = 0; p < 16; p++) begin
              moved_header[p] = '0;
              moved_bary[p] = '0;
            end
            for (int p = 8; p < fill; p++) begin
              moved_header[p-8] = position_header[p];
              moved_bary[p-8] = position_bary[p];
            end
            position_header = moved_header;
            position_bary = moved_bary;
            fill = fill - 8;
            width = 8;
            open = (fill != 0);
          end else begin
            width = 8;
          end
        end else begin
          emit(8, CLOSE_CHANGE, edge_number);
          open = 0;
        end
      end

      // new wave
      if (!open) begin
        open = 1;
        width = quad_width;
        fill = 0;
        clear_positions();
      end

      // bank rule
      if (slot == 1 && slot0_bank >= 0 && (fill % 2) == slot0_bank)
        fill++;
      if (fill >= width)
        fail($sformatf("position %0d past the wave end at edge %0d", fill, edge_number));

      position_header[fill] = word;
      position_bary[fill] = bary;
      if (slot == 0)
        slot0_bank = fill % 2;
      fill++;
      quads_staged++;

      // full close
      if (fill == width) begin
        emit(width, CLOSE_FULL, edge_number);
        open = 0;
        fill = 0;
      end
    endfunction

    // one intake edge, whose feedback sample applies from the next edge
    function void step(longint edge_number, bit accepted, logic [95:0] header, logic [511:0] bary,
                       bit feedback_valid, logic [15:0] feedback_occupancy, logic [15:0] feedback_divergence);
      bit has_quad;
      bit beat_wave64;
      int slot0_bank;
      has_quad = accepted && (header[3:0] != 4'd0 || header[51:48] != 4'd0);

      if (!has_quad) begin
        idle_edges++;
        if (idle_edges >= 16 && open) begin
          emit(width, CLOSE_IDLE, edge_number);
          open = 0;
          fill = 0;
        end
      end else begin
        idle_edges = 0;
        beat_wave64 = wave64_for(thresholds, occupancy, divergence);
        slot0_bank = -1;
        for (int slot = 0; slot < 2; slot++) begin
          if (header[48*slot +: 4] != 4'd0)
            place(header[48*slot +: 48], bary[256*slot +: 256], slot, beat_wave64, slot0_bank, edge_number);
        end
      end

      if (feedback_valid) begin
        occupancy = feedback_occupancy;
        divergence = feedback_divergence;
      end
      if (edge_number == switch_edge)
        thresholds = switch_set;
    endfunction
  endclass

endpackage
