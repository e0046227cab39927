`timescale 1ns/1ps

module wdu_tb;
  import wdu_model_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.7;
  localparam logic [15:0] LOAD_HIGH = 16'hFFFF;

  typedef struct {
    logic [95:0] header;
    logic [511:0] bary;
    int gap;
  } beat_t;

  typedef struct {
    logic [7:0] value;
    int gap;
  } ring_byte_t;

  // intake beat queue and quad packing
  class wdu_stimulus;
    beat_t queue [$];
    bit pending;
    logic [47:0] pending_header;
    logic [255:0] pending_bary;
    int next_gap;

    function new();
      pending = 1'b0;
      pending_header = '0;
      pending_bary = '0;
      next_gap = 0;
    endfunction

    function logic [255:0] random_bary();
      return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    function logic [47:0] random_quad(logic [7:0] tag);
      return {tag, 12'($urandom), 12'($urandom), 12'($urandom), 4'($urandom_range(15, 1))};
    endfunction

    function logic [47:0] empty_quad();
      return {44'({$urandom, $urandom}), 4'd0};
    endfunction

    function void beat(logic [47:0] header0, logic [255:0] bary0, logic [47:0] header1, logic [255:0] bary1, int gap);
      beat_t item;
      item.header = {header1, header0};
      item.bary = {bary1, bary0};
      item.gap = gap;
      queue.push_back(item);
    endfunction

    function void slot(logic [47:0] header);
      logic [255:0] bary;
      bary = random_bary();
      if (!pending) begin
        pending = 1'b1;
        pending_header = header;
        pending_bary = bary;
      end else begin
        beat(pending_header, pending_bary, header, bary, next_gap);
        pending = 1'b0;
        next_gap = 0;
      end
    endfunction

    function void flush();
      if (pending)
        slot(empty_quad());
    endfunction

    function void gap_next(int gap);
      flush();
      next_gap = gap;
    endfunction

    function void draw(logic [7:0] tag, int count, int empty_pct);
      int placed;
      placed = 0;
      while (placed < count) begin
        if (empty_pct > 0 && $urandom_range(99) < empty_pct) begin
          slot(empty_quad());
        end else begin
          slot(random_quad(tag));
          placed++;
        end
      end
    endfunction
  endclass

  // clocks and resets
  real period_ns = 1.176;
  real clk_low_extra_ns = 0.0;
  int write_settle_cycles = 400;
  // rows of the closed-wave table of the design under test, which the bench cannot read from a netlist
  int wave_slots = 16;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports
  logic quad_valid = 1'b0;
  wire quad_ready;
  logic [95:0] quad_header = '0;
  logic [511:0] quad_bary = '0;
  logic fb_valid = 1'b0;
  logic [15:0] fb_occupancy = '0;
  logic [15:0] fb_divergence = '0;
  wire desc_valid;
  logic desc_ready = 1'b0;
  wire [95:0] desc_data;
  wire lane_valid;
  logic lane_ready = 1'b0;
  wire [95:0] lane_header;
  wire [511:0] lane_data;
  wire lane_last;
  wire lane_half;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in = '0;
  wire ring_out_valid;
  wire [7:0] ring_out;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wdu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_header(quad_header),
    .quad_bary(quad_bary),
    .fb_valid(fb_valid),
    .fb_occupancy(fb_occupancy),
    .fb_divergence(fb_divergence),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_header(lane_header),
    .lane_data(lane_data),
    .lane_last(lane_last),
    .lane_half(lane_half),
    .ring_in_valid(ring_in_valid),
    .ring_in(ring_in),
    .ring_out_valid(ring_out_valid),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  wdu_model model = new();
  wdu_stimulus stimulus = new();
  string test_name = "";
  int seed = 1;
  int errors = 0;
  bit latency_exact = 1'b0;
  logic [7:0] probe_tag = 8'hD0;

  // core side monitor state
  longint cycle = 0;
  bit core_sync1 = 1'b0;
  bit core_sync2 = 1'b0;
  bit in_core_reset = 1'b1;
  int core_resets = 0;
  longint reset_end_cycle = 0;
  bit first_access_offered = 1'b0;
  bit first_access_accepted = 1'b0;
  longint settle_cycle = 0;
  int desc_index = 0;
  int lane_index = 0;
  int lane_beat = 0;
  int waves_launched = 0;
  bit desc_hold = 1'b0;
  logic [95:0] desc_held = '0;
  bit lane_hold = 1'b0;
  logic [609:0] lane_held = '0;
  longint previous_last_edge = 0;
  longint last_stall_edge = 0;
  longint quads_in = 0;
  longint quads_out = 0;
  longint waves_out = 0;
  longint intake_cumulative [$];
  longint lane_cumulative [$];
  longint first_intake_edge = 0;
  longint first_lane_edge = 0;
  int max_latency = 0;
  int latency_waves = 0;
  longint ready_low_run = 0;
  longint ready_low_longest = 0;

  // core side drivers
  bit intake_holding = 1'b0;
  bit intake_accepted = 1'b0;
  bit intake_pause = 1'b0;
  bit fb_request = 1'b0;
  logic [15:0] fb_request_occupancy = '0;
  logic [15:0] fb_request_divergence = '0;
  bit fb_pattern = 1'b0;
  bit fb_steady = 1'b0;
  bit desc_hold_low = 1'b0;
  bit lane_hold_low = 1'b0;
  int desc_low_pct = 0;
  int lane_low_pct = 0;
  int desc_burst_per_mille = 0;
  int lane_burst_per_mille = 0;
  int burst_max = 1;
  int desc_burst_left = 0;
  int lane_burst_left = 0;

  // ring side state
  longint ring_cycle = 0;
  bit ring_sync1 = 1'b0;
  bit ring_sync2 = 1'b0;
  bit in_ring_reset = 1'b1;
  int ring_resets = 0;
  longint ring_reset_end = 0;
  logic [7:0] ring_registers [16];
  bit ring_command_phase = 1'b1;
  logic [7:0] ring_command = '0;
  bit ring_expect_valid = 1'b0;
  logic [7:0] ring_expect_byte = '0;
  bit ring_expect_status = 1'b0;
  bit ring_expect_data = 1'b0;
  int ring_packets_out = 0;
  int ring_packets_sent = 0;
  logic [7:0] ring_last_data = '0;
  ring_byte_t ring_queue [$];

  // candidate models while the core copy takes a new mode at an unknown edge
  wdu_model candidates [$];
  bit track_switch = 1'b0;
  longint switch_write_cycle = 0;
  bit fb_divergence_pattern = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
      if (!clk && clk_low_extra_ns > 0.0)
        #(clk_low_extra_ns);
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  function automatic threshold_set_t ring_threshold_set();
    threshold_set_t set;
    set.mode = ring_registers[1][1:0];
    set.occupancy = {ring_registers[3], ring_registers[2]};
    set.divergence = {ring_registers[5], ring_registers[4]};
    return set;
  endfunction

  function automatic void ring_defaults();
    for (int a = 0; a < 16; a++)
      ring_registers[a] = 8'h00;
    ring_registers[0] = 8'h57;
    ring_registers[3] = 8'hC0;
    ring_registers[5] = 8'h40;
  endfunction

  // width of a new draw from the width selector's table
  function automatic bit expected_wave64(logic [1:0] mode, logic [15:0] occupancy_threshold, logic [15:0] divergence_threshold,
                                         logic [15:0] occupancy, logic [15:0] divergence);
    bit occupied;
    bit divergent;
    occupied = occupancy >= occupancy_threshold;
    divergent = divergence >= divergence_threshold;
    case (mode)
      2'd1: return 1'b0;
      2'd2: return 1'b1;
`ifdef WDU_MODE3_DIVERGENCE
      2'd3: return !divergent;
`endif
      default: return !(occupied || divergent);
    endcase
  endfunction

  function automatic bit expected_wave64_for(threshold_set_t set, logic [15:0] occupancy, logic [15:0] divergence);
    return expected_wave64(set.mode, set.occupancy, set.divergence, occupancy, divergence);
  endfunction

  function automatic int switch_bound_edges();
    return int'($ceil(12.0 * RING_PERIOD_NS / period_ns));
  endfunction

  // one candidate for every edge at which the core copy may take the new set
  function automatic void fork_candidates(threshold_set_t next_set);
    wdu_model candidate;
    switch_write_cycle = cycle;
    for (int s = 1; s <= switch_bound_edges() + 8; s++) begin
      candidate = new model;
      candidate.switch_set = next_set;
      candidate.switch_edge = cycle + s;
      candidates.push_back(candidate);
    end
    model = candidates[0];
  endfunction

  function automatic void change_all_thresholds(threshold_set_t next_set);
    if (candidates.size() == 0)
      model.change_thresholds(next_set);
    foreach (candidates[i])
      candidates[i].change_thresholds(next_set);
  endfunction

  function automatic void settle_all_thresholds();
    if (candidates.size() == 0)
      model.settle_thresholds();
    foreach (candidates[i])
      candidates[i].settle_thresholds();
  endfunction

  // keep the candidates whose next descriptor is the one presented
  function automatic void prune_candidates(logic [95:0] descriptor);
    wdu_model kept [$];
    foreach (candidates[i])
      if (candidates[i].waves.size() > desc_index && candidates[i].waves[desc_index].descriptor === descriptor)
        kept.push_back(candidates[i]);
    if (kept.size() == 0) begin
      fail($sformatf("descriptor %0d (%s) fits no edge for the core copy to change after the ring write at edge %0d",
                     desc_index, describe(descriptor), switch_write_cycle));
      kept.push_back(candidates[0]);
    end
    candidates = kept;
    model = candidates[0];
  endfunction

  function automatic int quads_of(logic [95:0] header);
    return int'(header[3:0] != 4'd0) + int'(header[51:48] != 4'd0);
  endfunction

  function automatic string describe(logic [95:0] d);
    return $sformatf("wave64 %0d count %0d tag %02h number %0d coverage %016h top %0d",
                     d[64], d[69:65], d[77:70], d[93:78], d[63:0], d[95:94]);
  endfunction

  // core port monitor
  always @(posedge clk) begin : core_monitor
    bit reset_before;
    int descriptors_before;
    wave_t wave;
    longint latency;
    cycle++;
    reset_before = !core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    intake_accepted = 1'b0;

    if (cycle >= 4) begin
      if (reset_before) begin
        if (quad_ready !== 1'b0 || desc_valid !== 1'b0 || lane_valid !== 1'b0)
          fail($sformatf("core reset active but quad_ready %b desc_valid %b lane_valid %b", quad_ready, desc_valid, lane_valid));
        if (!in_core_reset) begin
          core_resets++;
          if (lane_beat != 0)
            $display("info: core reset cut off wave %0d after %0d beats", lane_index, lane_beat);
        end
        in_core_reset = 1'b1;
        candidates.delete();
        model.core_reset(ring_threshold_set());
        desc_index = 0;
        lane_index = 0;
        lane_beat = 0;
        waves_launched = 0;
        desc_hold = 1'b0;
        lane_hold = 1'b0;
        previous_last_edge = cycle;
      end else begin

        // first cycle after a core reset
        if (in_core_reset) begin
          in_core_reset = 1'b0;
          reset_end_cycle = cycle;
          if (settle_cycle < cycle + 200)
            settle_cycle = cycle + 200;
          first_access_offered = quad_valid;
          first_access_accepted = quad_valid && quad_ready;
          if (quad_ready !== 1'b1)
            fail("quad_ready low in the first cycle after the core reset");
        end
        if (cycle == settle_cycle)
          settle_all_thresholds();

        if (desc_ready !== 1'b1 || lane_ready !== 1'b1)
          last_stall_edge = cycle;
        descriptors_before = desc_index;
        if (desc_valid === 1'b1 && candidates.size() > 1)
          prune_candidates(desc_data);

        // descriptor link
        if (desc_hold && (desc_valid !== 1'b1 || desc_data !== desc_held))
          fail($sformatf("descriptor dropped or changed before acceptance: valid %b data %h, held %h", desc_valid, desc_data, desc_held));
        if (desc_valid === 1'b1) begin
          if (desc_index >= model.waves.size()) begin
            fail($sformatf("descriptor %h presented with no closed wave left (%0d sent)", desc_data, desc_index));
          end else if (desc_ready === 1'b1) begin
            wave = model.waves[desc_index];
            if (desc_data !== wave.descriptor)
              fail($sformatf("descriptor %0d: expected %h (%s), seen %h (%s)", desc_index, wave.descriptor, describe(wave.descriptor), desc_data, describe(desc_data)));
            if (latency_exact && wave.kind != CLOSE_IDLE && last_stall_edge < wave.close_edge
                && desc_index == lane_index && previous_last_edge <= wave.close_edge + 1 && cycle != wave.close_edge + 4)
              fail($sformatf("descriptor %0d accepted %0d edges after its close, expected 4", desc_index, cycle - wave.close_edge));
            desc_index++;
            waves_launched++;
          end
        end
        desc_hold = (desc_valid === 1'b1 && desc_ready !== 1'b1);
        desc_held = desc_data;

        // lane link
        if (lane_hold && (lane_valid !== 1'b1 || {lane_header, lane_data, lane_last, lane_half} !== lane_held))
          fail($sformatf("lane beat dropped or changed before acceptance: valid %b", lane_valid));
        if (lane_valid === 1'b1) begin
          if (lane_index >= model.waves.size()) begin
            fail($sformatf("lane beat presented with no closed wave left (%0d waves sent), header %h", lane_index, lane_header));
          end else begin
            wave = model.waves[lane_index];
            if (lane_beat == 0 && descriptors_before <= lane_index)
              fail($sformatf("beat 0 of wave %0d valid before its descriptor was accepted", lane_index));
            if (lane_ready === 1'b1) begin
              if (lane_header !== wave.header[lane_beat] || lane_data !== wave.data[lane_beat]
                  || lane_last !== (lane_beat == wave.beats - 1) || lane_half !== (wave.beats == 8 && lane_beat >= 4)) begin
                fail($sformatf("wave %0d beat %0d (%s): expected header %h last %b half %b, seen header %h last %b half %b, data %s",
                               lane_index, lane_beat, describe(wave.descriptor), wave.header[lane_beat],
                               lane_beat == wave.beats - 1, wave.beats == 8 && lane_beat >= 4,
                               lane_header, lane_last, lane_half, lane_data === wave.data[lane_beat] ? "equal" : "differs"));
                if (lane_data !== wave.data[lane_beat])
                  for (int w = 0; w < 8; w++)
                    if (lane_data[64*w +: 64] !== wave.data[lane_beat][64*w +: 64]) begin
                      $display("  data word %0d: expected %h seen %h", w, wave.data[lane_beat][64*w +: 64], lane_data[64*w +: 64]);
                      break;
                    end
              end
              quads_out += wave.quads[lane_beat];
              if (first_lane_edge == 0)
                first_lane_edge = cycle;
              lane_beat++;
              if (lane_beat == wave.beats) begin
                latency = cycle - wave.close_edge;
                if (latency_exact)
                  $display("info: wave %0d kind %0d beats %0d closed at edge %0d, last beat at %0d, previous last beat at %0d, last stall %0d",
                           lane_index, wave.kind, wave.beats, wave.close_edge, cycle, previous_last_edge, last_stall_edge);
                if (wave.kind != CLOSE_IDLE && previous_last_edge <= wave.close_edge + 1 && last_stall_edge < wave.close_edge) begin
                  latency_waves++;
                  if (latency > max_latency)
                    max_latency = int'(latency);
                  if (latency > 14)
                    fail($sformatf("wave %0d: %0d edges from the closing quad to its last beat, limit 14", lane_index, latency));
                  if (latency_exact && latency != 5 + wave.beats)
                    fail($sformatf("wave %0d (%0d beats): last beat %0d edges after the closing quad, expected %0d", lane_index, wave.beats, latency, 5 + wave.beats));
                end
                previous_last_edge = cycle;
                lane_index++;
                lane_beat = 0;
                waves_out++;
              end
            end
          end
        end
        lane_hold = (lane_valid === 1'b1 && lane_ready !== 1'b1);
        lane_held = {lane_header, lane_data, lane_last, lane_half};

        // intake
        if (quad_valid === 1'b1 && quad_ready === 1'b1) begin
          intake_accepted = 1'b1;
          quads_in += quads_of(quad_header);
          if (first_intake_edge == 0)
            first_intake_edge = cycle;
        end
        if (quad_ready === 1'b1)
          ready_low_run = 0;
        else
          ready_low_run++;
        if (ready_low_run > ready_low_longest)
          ready_low_longest = ready_low_run;
        if (candidates.size() == 0)
          model.step(cycle, intake_accepted, quad_header, quad_bary, fb_valid === 1'b1, fb_occupancy, fb_divergence);
        foreach (candidates[i])
          candidates[i].step(cycle, intake_accepted, quad_header, quad_bary, fb_valid === 1'b1, fb_occupancy, fb_divergence);
      end
    end
    intake_cumulative.push_back(quads_in);
    lane_cumulative.push_back(quads_out);
  end

  // intake driver
  always @(negedge clk) begin : intake_driver
    beat_t beat;
    if (!(intake_holding && !intake_accepted)) begin
      intake_holding = 1'b0;
      quad_valid = 1'b0;
      quad_header = {$urandom, $urandom, $urandom};
      if (stimulus.queue.size() > 0 && !intake_pause) begin
        if (stimulus.queue[0].gap > 0) begin
          stimulus.queue[0].gap--;
        end else begin
          beat = stimulus.queue.pop_front();
          quad_valid = 1'b1;
          quad_header = beat.header;
          quad_bary = beat.bary;
          intake_holding = 1'b1;
        end
      end
    end
  end

  // feedback driver
  always @(negedge clk) begin : feedback_driver
    if (fb_pattern) begin
      fb_valid = 1'b1;
      fb_occupancy = ((cycle + 1) % 3 == 0) ? LOAD_HIGH : 16'h0000;
      fb_divergence = 16'h0000;
    end else if (fb_divergence_pattern) begin
      fb_valid = 1'b1;
      fb_occupancy = LOAD_HIGH;
      fb_divergence = ((cycle + 1) % 3 == 0) ? LOAD_HIGH : 16'h0000;
    end else if (fb_request || fb_steady) begin
      fb_valid = 1'b1;
      fb_occupancy = fb_request_occupancy;
      fb_divergence = fb_request_divergence;
      fb_request = 1'b0;
    end else begin
      fb_valid = 1'b0;
      fb_occupancy = 16'($urandom);
      fb_divergence = 16'($urandom);
    end
  end

  // output ready driver
  always @(negedge clk) begin : ready_driver
    if (desc_hold_low) begin
      desc_ready = 1'b0;
    end else if (desc_burst_left > 0) begin
      desc_ready = 1'b0;
      desc_burst_left--;
    end else if (desc_burst_per_mille > 0 && $urandom_range(999) < desc_burst_per_mille) begin
      desc_ready = 1'b0;
      desc_burst_left = $urandom_range(burst_max, 1) - 1;
    end else begin
      desc_ready = ($urandom_range(99) >= desc_low_pct);
    end

    if (lane_hold_low) begin
      lane_ready = 1'b0;
    end else if (lane_burst_left > 0) begin
      lane_ready = 1'b0;
      lane_burst_left--;
    end else if (lane_burst_per_mille > 0 && $urandom_range(999) < lane_burst_per_mille) begin
      lane_ready = 1'b0;
      lane_burst_left = $urandom_range(burst_max, 1) - 1;
    end else begin
      lane_ready = ($urandom_range(99) >= lane_low_pct);
    end
  end

  // ring port monitor
  always @(posedge ring_clk) begin : ring_monitor
    bit reset_before;
    logic [3:0] address;
    ring_cycle++;
    reset_before = !ring_sync2;
    ring_sync2 = ring_sync1;
    ring_sync1 = ring_rst_n;

    if (ring_cycle >= 4) begin
      if (reset_before) begin
        if (ring_out_valid !== 1'b0 && !(!in_ring_reset && ring_expect_valid))
          fail($sformatf("ring reset active but ring_out_valid %b", ring_out_valid));
        if (!in_ring_reset) begin
          ring_resets++;
          ring_defaults();
          change_all_thresholds(THRESHOLD_DEFAULTS);
        end
        in_ring_reset = 1'b1;
        if (settle_cycle < cycle + 400)
          settle_cycle = cycle + 400;
        ring_command_phase = 1'b1;
        ring_expect_valid = 1'b0;
        ring_expect_status = 1'b0;
        ring_expect_data = 1'b0;
      end else begin
        if (in_ring_reset) begin
          in_ring_reset = 1'b0;
          ring_reset_end = ring_cycle;
        end

        // byte forwarded from the previous edge
        if (ring_out_valid !== ring_expect_valid) begin
          fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expect_valid));
        end else if (ring_expect_valid) begin
          if (!ring_expect_status && ring_out !== ring_expect_byte)
            fail($sformatf("ring byte forwarded as %02h, expected %02h (command %02h)", ring_out, ring_expect_byte, ring_command));
          if (ring_expect_data) begin
            ring_last_data = ring_out;
            ring_packets_out++;
          end
        end

        // byte received at this edge
        ring_expect_valid = (ring_in_valid === 1'b1);
        ring_expect_status = 1'b0;
        ring_expect_data = 1'b0;
        if (ring_in_valid === 1'b1) begin
          if (ring_command_phase) begin
            ring_command = ring_in;
            ring_expect_byte = {ring_in[7], ring_in[6:4] - 3'd1, ring_in[3:0]};
            ring_command_phase = 1'b0;
          end else begin
            ring_command_phase = 1'b1;
            ring_expect_data = 1'b1;
            ring_expect_byte = ring_in;
            address = ring_command[3:0];
            if (ring_command[6:4] == 3'd0) begin
              if (ring_command[7]) begin
                if (address == 4'h1)
                  ring_registers[1] = {6'd0, ring_in[1:0]};
                else if (address >= 4'h2 && address <= 4'h5)
                  ring_registers[address] = ring_in;
                if (address >= 4'h1 && address <= 4'h5) begin
                  if (track_switch && candidates.size() == 0)
                    fork_candidates(ring_threshold_set());
                  else
                    change_all_thresholds(ring_threshold_set());
                  if (settle_cycle < cycle + write_settle_cycles)
                    settle_cycle = cycle + write_settle_cycles;
                end
              end else if (address >= 4'h8 && address <= 4'hA) begin
                ring_expect_status = 1'b1;
              end else begin
                ring_expect_byte = ring_registers[address];
              end
            end
          end
        end
      end
    end
  end

  // ring driver
  always @(negedge ring_clk) begin : ring_driver
    ring_in_valid = 1'b0;
    ring_in = 8'($urandom);
    if (ring_queue.size() > 0) begin
      if (ring_queue[0].gap > 0) begin
        ring_queue[0].gap--;
      end else begin
        ring_in_valid = 1'b1;
        ring_in = ring_queue.pop_front().value;
      end
    end
  end

  // watchdog
  initial begin
    #(200_000.0);
    fail("watchdog: the run did not finish within 200 us");
    finish_run();
  end

  // common tasks
  task automatic finish_run();
    if (model.errors != 0 || model.ambiguous != 0)
      errors += model.errors + model.ambiguous;
    $display("info: %0d quads in, %0d quads out, %0d waves out, %0d core resets, %0d ring resets, longest quad_ready low %0d cycles",
             quads_in, quads_out, waves_out, core_resets, ring_resets, ready_low_longest);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #0.05;
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
    #0.05;
  endtask

  function automatic logic [255:0] random_bary();
    return stimulus.random_bary();
  endfunction

  function automatic logic [47:0] random_quad(logic [7:0] tag);
    return stimulus.random_quad(tag);
  endfunction

  function automatic logic [47:0] empty_quad();
    return stimulus.empty_quad();
  endfunction

  function automatic void push_beat(logic [47:0] header0, logic [255:0] bary0, logic [47:0] header1, logic [255:0] bary1, int gap);
    stimulus.beat(header0, bary0, header1, bary1, gap);
  endfunction

  function automatic void stream_slot(logic [47:0] header);
    stimulus.slot(header);
  endfunction

  function automatic void stream_flush();
    stimulus.flush();
  endfunction

  function automatic void stream_gap_next(int gap);
    stimulus.gap_next(gap);
  endfunction

  function automatic void stream_draw(logic [7:0] tag, int count, int empty_pct);
    stimulus.draw(tag, count, empty_pct);
  endfunction

  task automatic wait_intake_empty(int limit);
    int waited;
    waited = 0;
    while ((stimulus.queue.size() > 0 || intake_holding) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("intake did not take the queued beats within %0d cycles (%0d left)", limit, stimulus.queue.size()));
  endtask

  task automatic drain(int limit);
    int waited;
    stream_flush();
    wait_intake_empty(limit);
    waited = 0;
    while ((model.open || desc_index < model.waves.size() || lane_index < model.waves.size() || lane_beat != 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("waves not drained within %0d cycles: %0d closed, %0d descriptors and %0d waves out, open wave %0d",
                     limit, model.waves.size(), desc_index, lane_index, model.open));
    wait_cycles(40);
  endtask

  task automatic links_ready();
    desc_hold_low = 1'b0;
    lane_hold_low = 1'b0;
    desc_low_pct = 0;
    lane_low_pct = 0;
    desc_burst_per_mille = 0;
    lane_burst_per_mille = 0;
    desc_burst_left = 0;
    lane_burst_left = 0;
  endtask

  task automatic links_random(int low_pct, int burst_per_mille, int max_burst);
    desc_hold_low = 1'b0;
    lane_hold_low = 1'b0;
    desc_low_pct = low_pct;
    lane_low_pct = low_pct;
    desc_burst_per_mille = burst_per_mille;
    lane_burst_per_mille = burst_per_mille;
    burst_max = max_burst;
  endtask

  // feedback while the intake is idle
  task automatic set_feedback(logic [15:0] occupancy, logic [15:0] divergence);
    fb_request_occupancy = occupancy;
    fb_request_divergence = divergence;
    fb_request = 1'b1;
    wait_cycles(2);
  endtask

  // Queued beats are taken first, and no beat is accepted within three edges
  // of the change, so the new feedback applies only to later beats.
  task automatic change_feedback(logic [15:0] occupancy, logic [15:0] divergence);
    wait_intake_empty(50000);
    intake_pause = 1'b1;
    wait_cycles(3);
    set_feedback(occupancy, divergence);
    wait_cycles(3);
    intake_pause = 1'b0;
  endtask

  task automatic width_next(bit wave64);
    change_feedback(wave64 ? 16'h0000 : LOAD_HIGH, 16'h0000);
  endtask

  // feedback sampled at every edge, so that a held value is never relied on
  task automatic steady_feedback(logic [15:0] occupancy, logic [15:0] divergence);
    wait_intake_empty(50000);
    intake_pause = 1'b1;
    wait_cycles(3);
    fb_request_occupancy = occupancy;
    fb_request_divergence = divergence;
    fb_steady = 1'b1;
    wait_cycles(5);
    intake_pause = 1'b0;
  endtask

  // both resets over and any threshold transfer landed
  task automatic wait_settled();
    while (rst_n !== 1'b1 || !core_sync2 || in_core_reset || ring_rst_n !== 1'b1 || !ring_sync2 || in_ring_reset)
      wait_cycles(1);
    while (cycle <= settle_cycle + 2)
      wait_cycles(1);
  endtask

  // ring packets
  task automatic ring_packet(logic [7:0] command, logic [7:0] data);
    ring_byte_t item;
    int target;
    int waited;
    ring_packets_sent++;
    target = ring_packets_sent;
    item.value = command;
    item.gap = $urandom_range(1, 0);
    ring_queue.push_back(item);
    item.value = data;
    item.gap = $urandom_range(2, 0);
    ring_queue.push_back(item);
    waited = 0;
    while (ring_packets_out < target && waited < 200) begin
      wait_ring_cycles(1);
      waited++;
    end
    if (waited >= 200)
      fail($sformatf("ring packet %02h %02h not forwarded", command, data));
  endtask

  task automatic ring_write(logic [3:0] address, logic [7:0] value);
    ring_packet({1'b1, 3'd0, address}, value);
  endtask

  task automatic ring_read(logic [3:0] address, output logic [7:0] value);
    ring_packet({1'b0, 3'd0, address}, 8'($urandom));
    value = ring_last_data;
  endtask

  task automatic write_thresholds(logic [1:0] mode, logic [15:0] occupancy, logic [15:0] divergence);
    ring_write(4'h1, {6'($urandom), mode});
    ring_write(4'h2, occupancy[7:0]);
    ring_write(4'h3, occupancy[15:8]);
    ring_write(4'h4, divergence[7:0]);
    ring_write(4'h5, divergence[15:8]);
  endtask

  // high bytes first, so that later writes clock the registers already written
  task automatic write_thresholds_reversed(logic [1:0] mode, logic [15:0] occupancy, logic [15:0] divergence);
    ring_write(4'h5, divergence[15:8]);
    ring_write(4'h4, divergence[7:0]);
    ring_write(4'h3, occupancy[15:8]);
    ring_write(4'h2, occupancy[7:0]);
    ring_write(4'h1, {6'($urandom), mode});
  endtask

  // every readable register against the ring's defaults or writes
  task automatic read_all_registers();
    logic [7:0] value;
    for (int a = 0; a < 16; a++)
      if (a < 8 || a > 10)
        ring_read(4'(a), value);
  endtask

  task automatic check_status(int waves, logic [7:0] flags, string name);
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] seen_flags;

    // the status word reaches the ring a few ring cycles after each change
    wait_cycles(300);
    ring_read(4'h8, low);
    ring_read(4'h9, high);
    ring_read(4'hA, seen_flags);
    if ({high, low} !== 16'(waves) || seen_flags !== flags)
      fail($sformatf("%s: status reads waves %0d flags %02h, expected waves %0d flags %02h", name, {high, low}, seen_flags, waves, flags));
    else
      $display("info: %s: status waves %0d flags %02h", name, {high, low}, seen_flags);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    links_ready();
    #(41.3);
    ring_rst_n = 1'b1;
    #(2.1);
    rst_n = 1'b1;
    wait_cycles(10);
    wait_settled();
  endtask

  // core reset pulse, starting 0.3 ns after a clk edge
  task automatic core_reset_pulse(real low_ns);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    #(low_ns);

    // queued gaps would leave the first cycle after the reset without a beat
    foreach (stimulus.queue[i])
      stimulus.queue[i].gap = 0;
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real low_ns);
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    #(low_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic expect_first_access(string name);
    while (in_core_reset || cycle < reset_end_cycle + 1)
      wait_cycles(1);
    if (!first_access_offered)
      fail($sformatf("%s: bench offered no beat in the first cycle after the core reset", name));
    else if (!first_access_accepted)
      fail($sformatf("%s: beat offered in the first cycle after the core reset was not accepted", name));
    else
      $display("info: %s: beat accepted at edge %0d, the first after the core reset", name, reset_end_cycle);
  endtask

  function automatic logic [7:0] new_tag(logic [7:0] previous);
    logic [7:0] tag;
    tag = 8'($urandom);
    while (tag == previous)
      tag = 8'($urandom);
    return tag;
  endfunction

  // tests

  task automatic test_workload();
    logic [7:0] tag;
    longint intake_start;
    longint lane_start;
    real intake_rate;
    real lane_rate;
    int window;
    window = 5000;
    links_ready();
    tag = 8'h10;
    for (int draw = 0; draw < 24; draw++) begin
      for (int b = 0; b < 256; b++)
        push_beat(random_quad(tag), random_bary(), random_quad(tag), random_bary(), 0);
      tag++;
    end
    fork
      begin
        for (int draw = 1; draw < 24; draw++) begin
          while (quads_in < 512 * (draw - 1) + 256)
            wait_cycles(1);
          fb_request_occupancy = (draw % 4 >= 2) ? LOAD_HIGH : 16'h0000;
          fb_request_divergence = 16'h0000;
          fb_request = 1'b1;
        end
      end
    join_none
    drain(20000);
    intake_start = first_intake_edge + 100;
    lane_start = first_lane_edge + 100;
    if (lane_start + window >= lane_cumulative.size() || intake_start + window >= intake_cumulative.size()) begin
      fail("workload shorter than its measuring window");
    end else begin
      intake_rate = real'(intake_cumulative[intake_start + window] - intake_cumulative[intake_start]) / window;
      lane_rate = real'(lane_cumulative[lane_start + window] - lane_cumulative[lane_start]) / window;
      $display("info: intake window edges %0d to %0d, lane window edges %0d to %0d", intake_start, intake_start + window, lane_start, lane_start + window);
      $display("FIGURE quads_per_cycle %0.3f", intake_rate);
      $display("FIGURE lane_quads_per_cycle %0.3f", lane_rate);
    end
    check_status(waves_launched, 8'h02, "after workload");
  endtask

  task automatic test_latency();
    logic [7:0] tag;
    links_ready();
    latency_exact = 1'b1;

    // full wave64 and wave32
    stream_draw(8'h21, 16, 0);
    drain(400);
    width_next(0);
    stream_draw(8'h22, 8, 0);
    drain(400);

    // one quad a beat, empty slot 0 or 1
    width_next(1);
    for (int i = 0; i < 16; i++)
      push_beat((i % 2) ? empty_quad() : random_quad(8'h23), random_bary(), (i % 2) ? random_quad(8'h23) : empty_quad(), random_bary(), 0);
    drain(400);
    width_next(0);
    for (int i = 0; i < 8; i++)
      push_beat(empty_quad(), random_bary(), random_quad(8'h24), random_bary(), 0);
    drain(400);

    // 32-to-64 close in slot 1, then a wave64 with an empty position 0
    stream_draw(8'h25, 2, 0);
    stream_gap_next(0);
    width_next(1);
    push_beat(random_quad(8'h25), random_bary(), random_quad(8'h26), random_bary(), 0);
    for (int i = 0; i < 7; i++)
      push_beat(random_quad(8'h26), random_bary(), random_quad(8'h26), random_bary(), i == 0 ? 14 : 0);
    drain(400);

    // 64-to-32 split, then the repacked wave32 fills
    stream_draw(8'h27, 10, 0);
    stream_flush();
    width_next(0);
    push_beat(random_quad(8'h28), random_bary(), random_quad(8'h28), random_bary(), 0);
    push_beat(random_quad(8'h28), random_bary(), random_quad(8'h28), random_bary(), 14);
    push_beat(random_quad(8'h28), random_bary(), random_quad(8'h28), random_bary(), 0);
    drain(400);

    // one-quad wave32 closed by a wave64 draw, which then closes on the idle timer
    stream_draw(8'h29, 1, 0);
    stream_flush();
    width_next(1);
    push_beat(random_quad(8'h2A), random_bary(), empty_quad(), random_bary(), 0);
    drain(400);

    // 64-to-32 below 8 becomes a wave32 that fills with the next draw
    stream_draw(8'h2B, 5, 0);
    stream_flush();
    width_next(0);
    push_beat(random_quad(8'h2C), random_bary(), random_quad(8'h2C), random_bary(), 0);
    push_beat(random_quad(8'h2C), random_bary(), empty_quad(), random_bary(), 0);
    drain(400);

    // odd closing positions with empty slots in every beat
    width_next(1);
    tag = 8'h2D;
    for (int i = 0; i < 5; i++) begin
      stream_draw(tag, 16, 30);
      stream_flush();
      drain(400);
      tag++;
    end
    width_next(0);
    for (int i = 0; i < 5; i++) begin
      stream_draw(tag, 8, 30);
      stream_flush();
      drain(400);
      tag++;
    end
    latency_exact = 1'b0;
    if (latency_waves < 20)
      fail($sformatf("only %0d waves closed without contention", latency_waves));
    $display("info: %0d waves measured without contention", latency_waves);
    $display("FIGURE close_latency_cycles %0d", max_latency);
  endtask

  task automatic test_width();
    links_random(10, 5, 6);

    // boundary in slot 0 at position 8
    width_next(1);
    stream_draw(8'h31, 8, 0);
    width_next(0);
    stream_draw(8'h32, 8, 0);
    drain(600);

    // boundary in slot 1 at position 9, slot 0 empty
    width_next(1);
    stream_draw(8'h33, 9, 0);
    stream_flush();
    width_next(0);
    stream_slot(empty_quad());
    stream_draw(8'h34, 7, 0);
    drain(600);

    // boundary in slot 1 of the beat that holds position 8
    width_next(1);
    stream_draw(8'h35, 9, 0);
    width_next(0);
    stream_draw(8'h36, 7, 0);
    drain(600);

    // boundaries in both slots
    width_next(1);
    stream_draw(8'h37, 8, 0);
    width_next(0);
    stream_draw(8'h38, 1, 0);
    stream_draw(8'h39, 12, 0);
    drain(600);

    // empty position 0, eight quads reach position 8, boundary in slot 0
    width_next(0);
    stream_draw(8'h3A, 9, 0);
    width_next(1);
    stream_draw(8'h3B, 8, 0);
    stream_flush();
    width_next(0);
    stream_draw(8'h3C, 6, 0);
    drain(600);

    // the same with the boundary in slot 1
    width_next(0);
    stream_draw(8'h3D, 9, 0);
    width_next(1);
    stream_draw(8'h3E, 8, 0);
    width_next(0);
    stream_draw(8'h3F, 6, 0);
    drain(600);

    // empty position 0, boundary in slot 1 at position 10
    width_next(0);
    stream_draw(8'h40, 3, 0);
    width_next(1);
    stream_draw(8'h41, 10, 0);
    width_next(0);
    stream_draw(8'h42, 9, 0);
    drain(600);

    // split and full close in one beat
    width_next(1);
    stream_draw(8'h43, 15, 0);
    stream_flush();
    width_next(0);
    stream_draw(8'h44, 3, 0);
    drain(600);

    // split and full close with the boundary in slot 1
    width_next(1);
    stream_draw(8'h45, 16, 0);
    stream_draw(8'h45, 15, 0);
    width_next(0);
    stream_draw(8'h46, 3, 0);
    drain(600);

    // 64 to 32 below position 8, and 32 to 64 in slot 0 and slot 1
    width_next(1);
    stream_draw(8'h47, 5, 0);
    stream_flush();
    width_next(0);
    stream_draw(8'h48, 4, 0);
    stream_flush();
    width_next(1);
    stream_draw(8'h49, 3, 0);
    stream_flush();
    width_next(0);
    stream_draw(8'h4A, 1, 0);
    stream_flush();
    width_next(1);
    stream_slot(empty_quad());
    stream_draw(8'h4B, 17, 0);
    stream_flush();
    width_next(0);
    stream_draw(8'h4C, 2, 0);
    width_next(1);
    stream_draw(8'h4D, 4, 0);
    drain(600);

    // same width across a boundary
    width_next(1);
    stream_draw(8'h4E, 5, 0);
    stream_draw(8'h4F, 13, 20);
    width_next(0);
    stream_draw(8'h50, 3, 0);
    stream_draw(8'h51, 11, 20);
    drain(600);

    // one-quad draws of one width, then the other
    for (int i = 0; i < 24; i++)
      stream_draw(8'h58 + 8'(i), 1, 15);
    stream_flush();
    width_next(1);
    for (int i = 0; i < 40; i++)
      stream_draw(8'h70 + 8'(i), 1, 15);
    drain(1000);

    // One-quad draws with feedback changing every edge. A draw accepted at
    // edge a takes its width from the feedback sampled at edge a-1.
    links_ready();
    fb_pattern = 1'b1;
    for (int i = 0; i < 60; i++)
      push_beat(random_quad(8'hA0 + 8'(2 * i)), random_bary(), random_quad(8'hA1 + 8'(2 * i)), random_bary(), 0);
    wait_intake_empty(400);
    fb_pattern = 1'b0;
    wait_cycles(4);
    set_feedback(16'h0000, 16'h0000);
    drain(1000);
  endtask

  task automatic test_idle();
    links_ready();

    // lone partial waves of each width
    width_next(1);
    stream_draw(8'h61, 20, 0);
    drain(400);
    width_next(0);
    stream_draw(8'h62, 3, 0);
    drain(400);
    width_next(1);
    stream_draw(8'h63, 1, 0);
    drain(400);
    width_next(0);
    stream_draw(8'h64, 7, 0);
    drain(400);
    width_next(1);
    stream_draw(8'h65, 15, 0);
    drain(400);

    // 15 idle edges keep the wave open, 16 close it
    width_next(1);
    push_beat(random_quad(8'h66), random_bary(), random_quad(8'h66), random_bary(), 0);
    push_beat(random_quad(8'h66), random_bary(), random_quad(8'h66), random_bary(), 15);
    push_beat(random_quad(8'h66), random_bary(), random_quad(8'h66), random_bary(), 16);
    push_beat(random_quad(8'h66), random_bary(), empty_quad(), random_bary(), 14);
    push_beat(random_quad(8'h66), random_bary(), empty_quad(), random_bary(), 15);
    drain(400);
    width_next(0);
    push_beat(random_quad(8'h67), random_bary(), empty_quad(), random_bary(), 0);
    push_beat(random_quad(8'h67), random_bary(), empty_quad(), random_bary(), 16);
    push_beat(random_quad(8'h67), random_bary(), random_quad(8'h67), random_bary(), 15);
    drain(400);

    // beats of two empty slots count as idle edges
    width_next(1);
    push_beat(random_quad(8'h68), random_bary(), random_quad(8'h68), random_bary(), 0);
    for (int i = 0; i < 6; i++)
      push_beat(empty_quad(), random_bary(), empty_quad(), random_bary(), i == 0 ? 9 : 0);
    push_beat(random_quad(8'h68), random_bary(), empty_quad(), random_bary(), 0);
    for (int i = 0; i < 6; i++)
      push_beat(empty_quad(), random_bary(), empty_quad(), random_bary(), i == 0 ? 10 : 0);
    push_beat(random_quad(8'h68), random_bary(), empty_quad(), random_bary(), 0);
    drain(400);

    // idle close of a wave with an empty position, then the same draw goes on
    width_next(0);
    stream_draw(8'h69, 1, 0);
    stream_flush();
    width_next(1);
    push_beat(random_quad(8'h69), random_bary(), random_quad(8'h6A), random_bary(), 0);
    push_beat(random_quad(8'h6A), random_bary(), random_quad(8'h6A), random_bary(), 20);
    drain(400);
    check_status(waves_launched, 8'h02, "after idle closes");
  endtask

  // The rows from row 4 that the credit lets fill with the links held (rows 4
  // to 9 of 16, none of 10) fill, then one beat closes two waves into the
  // next two rows while the held rows are still unsent.
  task automatic double_close_behind_held_rows(bit slot0_in_old_wave, inout logic [7:0] tag);
    int first;
    int fill;
    int held;
    held = wave_slots - 10;
    links_ready();
    width_next(1);
    tag = tag + 8'd2;
    stream_draw(tag, 16 * ((wave_slots + 4 - model.waves.size() % wave_slots) % wave_slots), 0);
    drain(3000);
    first = model.waves.size();
    if (first % wave_slots != 4)
      fail($sformatf("bench: %0d waves before the held rows, expected row 4 next", first));

    desc_hold_low = 1'b1;
    lane_hold_low = 1'b1;
    fill = slot0_in_old_wave ? 14 : 15;
    tag = tag + 8'd2;
    stream_draw(tag, 16 * held + fill, 0);
    stream_flush();
    width_next(0);
    if (slot0_in_old_wave) begin
      push_beat(random_quad(tag), random_bary(), random_quad(tag + 8'd1), random_bary(), 0);
    end else begin
      push_beat(random_quad(tag + 8'd1), random_bary(), random_quad(tag + 8'd1), random_bary(), 0);
    end
    wait_intake_empty(400);
    wait_cycles(20);
    if (model.waves.size() < first + held + 2 || model.waves[first + held].kind != CLOSE_SPLIT
        || model.waves[first + held + 1].kind != CLOSE_FULL
        || model.waves[first + held].close_edge != model.waves[first + held + 1].close_edge)
      fail($sformatf("bench: no double close after the held rows (%0d waves from %0d)", model.waves.size(), first));
    if (desc_index > first || lane_index > first)
      fail($sformatf("bench: a wave from %0d left with the links held", first));
    wait_cycles(50);
    links_ready();
    drain(3000);
  endtask

  task automatic test_backpressure();
    logic [7:0] tag;
    int quads_before;
    logic [7:0] value;
    tag = 8'h80;

    // double closes behind an unsent row 9
    double_close_behind_held_rows(1'b0, tag);
    double_close_behind_held_rows(1'b1, tag);

    for (int round = 0; round < 6; round++) begin

      // both links held until the intake stops
      desc_hold_low = 1'b1;
      lane_hold_low = 1'b1;
      width_next(round % 2);
      quads_before = int'(quads_in);
      for (int d = 0; d < 40; d++) begin
        tag = new_tag(tag);
        stream_draw(tag, (round < 2) ? 16 * $urandom_range(2, 1) : $urandom_range(20, 1), (round < 2) ? 0 : 10);
      end
      stream_flush();
      while (ready_low_run < 300 && (stimulus.queue.size() > 0 || intake_holding))
        wait_cycles(1);
      $display("info: round %0d: intake stopped after %0d quads with both links held", round, quads_in - quads_before);
      if (round == 2) begin
        check_status(waves_launched, 8'h00, "links held");
        desc_hold_low = 1'b0;
        wait_cycles(300);
        desc_hold_low = 1'b1;
        check_status(waves_launched, 8'h00, "lane held, descriptors free");
        ring_read(4'h0, value);
      end

      // descriptor free with the lane held, then lane free with descriptors held
      desc_hold_low = 1'b0;
      wait_cycles(200);
      desc_hold_low = 1'b1;
      lane_hold_low = 1'b0;
      wait_cycles(200);

      // descriptor held ten cycles at a time with the lane ready
      for (int i = 0; i < 10; i++) begin
        desc_hold_low = 1'b0;
        wait_cycles($urandom_range(3, 1));
        desc_hold_low = 1'b1;
        wait_cycles(10);
      end

      // width changes under long random stalls
      links_random(20, 20, 120);
      for (int d = 0; d < 30; d++) begin
        tag = new_tag(tag);
        if (d % 6 == 5)
          width_next(d % 4 == 1);
        stream_draw(tag, $urandom_range(18, 1), 10);
      end
      wait_intake_empty(20000);
      links_ready();
      drain(3000);
    end
    check_status(waves_launched, 8'h02, "after backpressure");
  endtask

  task automatic test_core_reset();
    logic [7:0] tag;
    logic [7:0] value;
    tag = 8'h90;
    write_thresholds(2'd0, 16'h8000, 16'h4000);
    wait_settled();
    for (int round = 0; round < 5; round++) begin
      links_random(15, 10, 30);
      if (round == 3)
        lane_hold_low = 1'b1;
      width_next(round % 2);
      for (int d = 0; d < 60; d++) begin
        tag = new_tag(tag);
        stream_draw(tag, $urandom_range(24, 1), 10);
      end
      stream_flush();
      wait_cycles(150 + 37 * round);
      if (stimulus.queue.size() < 10)
        fail("bench: intake queue ran dry before the core reset");

      // core reset alone in mid-traffic
      core_reset_pulse(period_ns * (4 + 3 * round) + 0.2);
      expect_first_access($sformatf("core reset %0d", round));
      lane_hold_low = 1'b0;
      wait_intake_empty(20000);
      links_ready();
      drain(3000);
      check_status(waves_launched, 8'h02, $sformatf("after core reset %0d", round));
    end

    // the ring registers keep their values through a core reset
    ring_read(4'h2, value);
    ring_read(4'h3, value);
    if (value !== 8'h80)
      fail($sformatf("OCC_HI reads %02h after core resets, written 80", value));
  endtask

  task automatic test_ring_reset();
    logic [7:0] tag;
    logic [7:0] value;
    logic [7:0] pattern;
    logic [7:0] walk_patterns [12] = '{8'h00, 8'hFF, 8'hA5, 8'h5A, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80};
    ring_byte_t item;
    tag = 8'hB0;

    // register map and forwarding
    read_all_registers();
    ring_write(4'h0, 8'h12);
    ring_write(4'h9, 8'h34);
    ring_write(4'hC, 8'h56);
    ring_write(4'h1, 8'hFE);
    ring_packet({1'b1, 3'd1, 4'h2}, 8'h99);
    ring_packet({1'b0, 3'd5, 4'h0}, 8'h3C);
    ring_packet({1'b1, 3'd7, 4'h4}, 8'h11);

    // Patterns and their inverses in every writable register. The write
    // order rotates, so that each register is also written before the others.
    for (int k = 0; k < 24; k++) begin
      pattern = walk_patterns[k % 12];
      if (k >= 12)
        pattern = ~pattern;
      for (int j = 0; j < 5; j++)
        ring_write(4'(1 + (k + j) % 5), pattern);
      for (int a = 1; a <= 5; a++)
        ring_read(4'(a), value);
    end
    read_all_registers();

    // width decisions from a divergence threshold whose high byte was written first
    write_thresholds_reversed(2'd0, 16'hFFFF, 16'h0200);
    wait_settled();
    links_ready();
    steady_feedback(16'h0000, 16'h01FF);
    width_probe(1, "divergence 01FF under threshold 0200");
    steady_feedback(16'h0000, 16'h0200);
    width_probe(0, "divergence 0200 at threshold 0200");
    fb_steady = 1'b0;
    write_thresholds(2'd2, 16'h8123, 16'h7456);
    read_all_registers();
    wait_settled();

    for (int round = 0; round < 3; round++) begin
      links_random(10, 5, 20);
      for (int d = 0; d < 60; d++) begin
        tag = new_tag(tag);
        stream_draw(tag, $urandom_range(24, 1), 10);
      end
      stream_flush();
      wait_cycles(200);

      // reset falls after a command byte, with core traffic running
      item.value = {1'b0, 3'd0, 4'h3};
      item.gap = 0;
      ring_queue.push_back(item);
      wait_ring_cycles(4);
      @(posedge ring_clk);
      #1.3;
      ring_rst_n = 1'b0;

      // a byte offered while the reset is active is dropped
      wait_ring_cycles(2 + round);
      item.value = {1'b1, 3'd0, 4'h2};
      ring_queue.push_back(item);
      wait_ring_cycles(2);
      #2.0;
      ring_rst_n = 1'b1;

      // a packet started in the first ring cycle after the reset
      while (!(ring_sync1 && ring_sync2))
        wait_ring_cycles(1);
      ring_packets_sent = ring_packets_out + 1;
      item.value = {1'b0, 3'd0, 4'h0};
      ring_queue.push_back(item);
      item.value = 8'hA5;
      ring_queue.push_back(item);
      wait_ring_cycles(1);
      if (ring_cycle != ring_reset_end)
        fail($sformatf("bench: first ring byte after the reset at ring edge %0d, reset ended at %0d", ring_cycle, ring_reset_end));
      while (ring_packets_out < ring_packets_sent)
        wait_ring_cycles(1);
      if (ring_last_data !== 8'h57)
        fail($sformatf("ID read in the first ring cycle after the reset gives %02h", ring_last_data));
      $display("info: ring reset %0d ended at ring edge %0d, ID read from that edge gives %02h", round, ring_reset_end, ring_last_data);
      read_all_registers();
      write_thresholds(2'd2, 16'h9000 + 16'(round), 16'h5000);
      read_all_registers();
      wait_intake_empty(20000);
      links_ready();
      drain(3000);
    end
  endtask

  task automatic test_short_reset();
    logic [7:0] tag;
    logic [7:0] value;
    logic [7:0] high;
    int launched;
    ring_byte_t item;
    tag = 8'hC0;
    links_ready();
    for (int round = 0; round < 4; round++) begin
      for (int d = 0; d < 4 + round; d++) begin
        tag = new_tag(tag);
        stream_draw(tag, 16, 0);
      end
      drain(600);
      wait_cycles(200);
      launched = waves_launched;
      check_status(launched, 8'h02, $sformatf("before short reset %0d", round));

      // 5 ns core reset while a status read is on the ring
      item.value = {1'b0, 3'd0, 4'h8};
      item.gap = 0;
      ring_packets_sent++;
      ring_queue.push_back(item);
      item.value = 8'h00;
      ring_queue.push_back(item);
      wait_ring_cycles(1);
      #(1.1 + 2.3 * round);
      core_reset_pulse(5.0);
      while (ring_packets_out < ring_packets_sent)
        wait_ring_cycles(1);
      if (ring_last_data !== 8'(launched) && ring_last_data !== 8'h00)
        fail($sformatf("status read during a short core reset gives %02h, expected %02h or 00", ring_last_data, 8'(launched)));

      // reads just after give the old or the new word
      for (int i = 0; i < 3; i++) begin
        ring_read(4'h8, value);
        ring_read(4'h9, high);
        if (!(({high, value} == 16'(launched)) || ({high, value} == 16'h0000)))
          fail($sformatf("status after a short core reset reads %0d, expected %0d or 0", {high, value}, launched));
      end
      wait_cycles(400);
      check_status(0, 8'h02, $sformatf("after short reset %0d", round));
      tag = new_tag(tag);
      stream_draw(tag, 16 * (round + 1), 0);
      drain(600);
      wait_cycles(200);
      check_status(round + 1, 8'h02, $sformatf("waves after short reset %0d", round));
    end
  endtask

  // draw of 16 quads whose first descriptor tells the width chosen
  task automatic width_probe(bit wave64_expected, string name);
    int first;
    logic [7:0] tag;
    probe_tag++;
    tag = probe_tag;
    if (model.wave64_now() != wave64_expected)
      fail($sformatf("%s: bench expected wave64 %0d, model gives %0d", name, wave64_expected, model.wave64_now()));
    first = model.waves.size();
    stream_draw(tag, 16, 0);
    drain(600);
    if (model.waves.size() > first)
      $display("info: %s: first wave %0d is wave64 %0d", name, first, model.waves[first].descriptor[64]);
  endtask

  task automatic test_thresholds();
    logic [7:0] value;
    logic [15:0] occupancy_threshold;
    logic [15:0] divergence_threshold;
    logic [15:0] sample;
    links_ready();

    // defaults
    set_feedback(16'h2000, 16'h0000);
    width_probe(1, "defaults");

    // written occupancy threshold
    write_thresholds(2'd0, 16'h1000, 16'h4000);
    wait_settled();
    width_probe(0, "occupancy threshold 1000");

    // core reset alone
    core_reset_pulse(period_ns * 12 + 0.2);
    wait_cycles(10);
    set_feedback(16'h2000, 16'h0000);
    wait_settled();
    width_probe(0, "after a core reset");

    // 5 ns core reset
    core_reset_pulse(5.0);
    wait_cycles(10);
    set_feedback(16'h2000, 16'h0000);
    wait_settled();
    width_probe(0, "after a 5 ns core reset");

    // ring reset alone returns the defaults
    ring_reset_pulse(35.0);
    wait_ring_cycles(5);
    ring_packets_sent = ring_packets_out;
    wait_settled();
    width_probe(1, "after a ring reset");
    read_all_registers();

    // divergence threshold and the mode register
    write_thresholds(2'd0, 16'hC000, 16'h0100);
    set_feedback(16'h0000, 16'h0200);
    wait_settled();
    width_probe(0, "divergence threshold 0100");
    write_thresholds(2'd2, 16'hC000, 16'h0100);
    wait_settled();
    width_probe(1, "mode wave64");
    write_thresholds(2'd1, 16'hC000, 16'h0100);
    set_feedback(16'h0000, 16'h0000);
    wait_settled();
    width_probe(0, "mode wave32");
    core_reset_pulse(5.0);
    wait_settled();
    width_probe(0, "mode wave32 after a 5 ns core reset");
    ring_reset_pulse(25.0);
    wait_ring_cycles(5);
    ring_packets_sent = ring_packets_out;
    wait_settled();
    width_probe(1, "mode after a ring reset");
    write_thresholds(2'd3, 16'h0000, 16'hFFFF);
    wait_settled();
    width_probe(expected_wave64(2'd3, 16'h0000, 16'hFFFF, 16'h0000, 16'h0000), "mode 3 with occupancy threshold 0");
    ring_read(4'h1, value);

    // Each comparison one below, at and one above walking-one and
    // walking-zero thresholds, with the other input held below its own.
    for (int i = 0; i < 32; i++) begin
      occupancy_threshold = (i < 16) ? 16'(1) << i : ~(16'(1) << (i - 16));
      divergence_threshold = (i < 16) ? 16'(1) << (15 - i) : ~(16'(1) << (31 - i));
      write_thresholds_reversed(2'(3 * (i % 2)), occupancy_threshold, divergence_threshold);
      wait_settled();
      for (int delta = -1; delta <= 1; delta++) begin
        sample = occupancy_threshold + 16'(delta);
        steady_feedback(sample, 16'h0000);
        width_probe(expected_wave64(2'(3 * (i % 2)), occupancy_threshold, divergence_threshold, sample, 16'h0000),
                    $sformatf("occupancy %04h, threshold %04h", sample, occupancy_threshold));
        sample = divergence_threshold + 16'(delta);
        steady_feedback(16'h0000, sample);
        width_probe(expected_wave64(2'(3 * (i % 2)), occupancy_threshold, divergence_threshold, 16'h0000, sample),
                    $sformatf("divergence %04h, threshold %04h", sample, divergence_threshold));
      end

      // Where mode 3 ignores occupancy, the same occupancy comparisons are
      // repeated in mode 0, so that every threshold bit is still compared.
      if (i % 2 == 1 && expected_wave64(2'd3, occupancy_threshold, divergence_threshold, occupancy_threshold, 16'h0000)
                        != expected_wave64(2'd0, occupancy_threshold, divergence_threshold, occupancy_threshold, 16'h0000)) begin
        ring_write(4'h1, 8'h00);
        wait_settled();
        for (int delta = -1; delta <= 1; delta++) begin
          sample = occupancy_threshold + 16'(delta);
          steady_feedback(sample, 16'h0000);
          width_probe(expected_wave64(2'd0, occupancy_threshold, divergence_threshold, sample, 16'h0000),
                      $sformatf("mode 0, occupancy %04h, threshold %04h", sample, occupancy_threshold));
        end
      end
    end
    fb_steady = 1'b0;

    // writes during a threshold transfer
    in_flight_writes();
    ring_reset_during_transfer();
  endtask

  // Two writes, the second 2 + gap ring cycles after the first, so that for
  // small gaps it lands while the transfer of the first is still in flight.
  // The core copy must end with the second write's value.
  task automatic ring_write_pair(logic [3:0] first_address, logic [7:0] first_value,
                                 logic [3:0] second_address, logic [7:0] second_value, int gap);
    ring_byte_t item;
    int target;
    int waited;
    item.gap = 0;
    item.value = {1'b1, 3'd0, first_address};
    ring_queue.push_back(item);
    item.value = first_value;
    ring_queue.push_back(item);
    item.gap = gap;
    item.value = {1'b1, 3'd0, second_address};
    ring_queue.push_back(item);
    item.gap = 0;
    item.value = second_value;
    ring_queue.push_back(item);
    ring_packets_sent += 2;
    target = ring_packets_sent;
    waited = 0;
    while (ring_packets_out < target && waited < 200) begin
      wait_ring_cycles(1);
      waited++;
    end
    if (waited >= 200)
      fail("ring write pair not forwarded");
  endtask

  task automatic in_flight_writes();
    logic [15:0] occupancy;
    occupancy = 16'h8000;
    links_ready();
    write_thresholds(2'd0, 16'h8000, 16'hFFFF);
    set_feedback(occupancy, 16'h0000);
    wait_settled();
    write_pairs(occupancy, 6);

    // The low phase of clk is stretched, so that the core takes longer than a
    // ring period to see the request fall. A sender that starts again before
    // it has seen the acknowledge low loses its word only then. A transfer
    // then takes under 20 ring cycles, so 40 core cycles (about 650 ns) of
    // settling after a write are enough and keep the run short.
    clk_low_extra_ns = 15.0;
    write_settle_cycles = 40;
    $display("info: clk low phase stretched by %0.1f ns", clk_low_extra_ns);
    write_pairs(occupancy, 4);
    clk_low_extra_ns = 0.0;
    write_settle_cycles = 400;
    wait_cycles(2);
  endtask

  task automatic write_pairs(logic [15:0] occupancy, int gaps);
    threshold_set_t written;
    for (int gap = 0; gap < gaps; gap++) begin
      for (int kind = 0; kind < 4; kind++) begin
        case (kind)
          0: ring_write_pair(4'h1, 8'h02, 4'h1, 8'h01, gap);
          1: ring_write_pair(4'h1, 8'h01, 4'h1, 8'h02, gap);
          2: ring_write_pair(4'h1, 8'h00, 4'h3, 8'h90, gap);
          default: ring_write_pair(4'h1, 8'h00, 4'h3, 8'h70, gap);
        endcase
        wait_settled();
        written = ring_threshold_set();
        width_probe(expected_wave64_for(written, occupancy, 16'h0000),
                    $sformatf("second write %0d ring cycles after the first, mode %0d occupancy threshold %04h",
                              2 + gap, written.mode, written.occupancy));
      end
    end
  endtask

  // A ring reset at several offsets around a write and its transfer. The core
  // copy must end with the defaults.
  task automatic ring_reset_during_transfer();
    ring_byte_t item;
    logic [15:0] occupancy;
    occupancy = 16'h8000;
    links_ready();
    for (int offset = 0; offset < 8; offset++) begin
      item.gap = 0;
      item.value = {1'b1, 3'd0, 4'h1};
      ring_queue.push_back(item);
      item.value = 8'h01;
      ring_queue.push_back(item);
      wait_ring_cycles(offset);
      ring_rst_n = 1'b0;
      #(25.0);
      ring_rst_n = 1'b1;
      wait_ring_cycles(6);
      ring_queue.delete();
      ring_packets_sent = ring_packets_out;
      wait_settled();
      set_feedback(occupancy, 16'h0000);
      width_probe(expected_wave64_for(THRESHOLD_DEFAULTS, occupancy, 16'h0000),
                  $sformatf("ring reset %0d ring cycles after a mode write", offset));
      read_all_registers();
      ring_write(4'h1, 8'h00);
      wait_settled();
    end
  endtask

  // mode 3 against each comparison, with the expectation of the selected function
  task automatic mode3_probe(logic [15:0] occupancy, logic [15:0] divergence, string name);
    threshold_set_t set;
    set = ring_threshold_set();
    steady_feedback(occupancy, divergence);
    width_probe(expected_wave64_for(set, occupancy, divergence),
                $sformatf("mode %0d, %s: occupancy %04h of %04h, divergence %04h of %04h",
                          set.mode, name, occupancy, set.occupancy, divergence, set.divergence));
  endtask

  // One-quad draws at every edge while a ring write changes the mode. Every
  // candidate model takes the new mode after its own edge, and the
  // descriptors leave only those that explain them.
  task automatic mode_change_window(logic [1:0] mode, logic [15:0] occupancy, logic [15:0] divergence);
    threshold_set_t previous_set;
    threshold_set_t next_set;
    bit distinct;
    longint first;
    longint last;
    int spread;
    previous_set = ring_threshold_set();
    next_set = previous_set;
    next_set.mode = mode;
    distinct = expected_wave64_for(previous_set, occupancy, divergence) != expected_wave64_for(next_set, occupancy, divergence);
    links_ready();
    set_feedback(occupancy, divergence);
    wait_settled();
    for (int i = 0; i < 320; i++)
      push_beat(random_quad(8'(2 * i)), random_bary(), random_quad(8'(2 * i + 1)), random_bary(), 0);
    wait_cycles(40 + $urandom_range(10));
    track_switch = 1'b1;
    ring_write(4'h1, {6'($urandom), mode});
    track_switch = 1'b0;
    wait_intake_empty(2000);
    drain(3000);
    if (candidates.size() == 0) begin
      fail($sformatf("mode %0d to %0d: the ring write was not seen", previous_set.mode, mode));
    end else begin
      first = candidates[0].switch_edge;
      last = candidates[candidates.size() - 1].switch_edge;

      // A wave64 that turns into a wave32 before position 8, or splits at
      // position 8, leaves as if its draws had been wave32 from its start, so
      // a change from wave64 to wave32 is only fixed to within eight edges.
      spread = expected_wave64_for(previous_set, occupancy, divergence) ? 8 : 1;
      if (distinct && last - first >= spread)
        fail($sformatf("mode %0d to %0d: the widths fit change edges %0d to %0d, more than %0d", previous_set.mode, mode, first, last, spread));
      if (distinct && (first <= switch_write_cycle || first > switch_write_cycle + switch_bound_edges()))
        fail($sformatf("mode %0d to %0d: core copy changed at edge %0d, ring write at edge %0d, limit %0d edges",
                       previous_set.mode, mode, first, switch_write_cycle, switch_bound_edges()));
      if (distinct)
        $display("info: mode %0d to %0d: ring write at edge %0d, the widths fit a core copy change at edges %0d to %0d",
                 previous_set.mode, mode, switch_write_cycle, first, last);
      else
        $display("info: mode %0d to %0d: both modes give wave64 %0d, %0d candidate edges fit",
                 previous_set.mode, mode, expected_wave64_for(next_set, occupancy, divergence), candidates.size());
      if (model.thresholds != next_set)
        fail($sformatf("bench: the kept candidate holds mode %0d after the window", model.thresholds.mode));
      candidates.delete();
    end
  endtask

  task automatic test_mode3();
    logic [15:0] over;
    logic [15:0] under;
    links_ready();
    write_thresholds(2'd3, 16'h1000, 16'h0800);
    wait_settled();

    // occupancy at or over its threshold, divergence under
    mode3_probe(16'h1000, 16'h07FF, "occupancy at, divergence one under");
    mode3_probe(16'hFFFF, 16'h0000, "occupancy over, divergence zero");
    mode3_probe(16'h1001, 16'h0400, "occupancy one over, divergence under");

    // divergence over, occupancy under
    mode3_probe(16'h0FFF, 16'h0801, "occupancy one under, divergence one over");
    mode3_probe(16'h0000, 16'hFFFF, "occupancy zero, divergence over");

    // divergence at its threshold, and one under
    mode3_probe(16'h0000, 16'h0800, "occupancy zero, divergence at");
    mode3_probe(16'h0000, 16'h07FF, "occupancy zero, divergence one under");
    mode3_probe(16'hFFFF, 16'h0800, "occupancy over, divergence at");
    mode3_probe(16'h0FFF, 16'h07FF, "both one under");

    // divergence and threshold that differ in bit 15, with occupancy over
    write_thresholds(2'd3, 16'h1000, 16'h4000);
    wait_settled();
    mode3_probe(16'hFFFF, 16'h8000, "occupancy over, divergence bit 15 over");
    mode3_probe(16'hFFFF, 16'h3FFF, "occupancy over, divergence one under");
    write_thresholds(2'd3, 16'h1000, 16'h8000);
    wait_settled();
    mode3_probe(16'hFFFF, 16'h7FFF, "occupancy over, divergence one under bit 15");
    mode3_probe(16'hFFFF, 16'h8000, "occupancy over, divergence at bit 15");
    write_thresholds(2'd3, 16'h1000, 16'h0800);
    wait_settled();

    // the other modes at the same feedback
    for (int mode = 0; mode < 3; mode++) begin
      ring_write(4'h1, 8'(mode));
      wait_settled();
      mode3_probe(16'h1000, 16'h07FF, "occupancy at, divergence one under");
      mode3_probe(16'h0000, 16'h0800, "occupancy zero, divergence at");
    end
    fb_steady = 1'b0;

    // mode changed between two draws, each draw well clear of the transfer
    over = 16'h2000;
    under = 16'h0100;
    for (int round = 0; round < 2; round++) begin
      ring_write(4'h1, 8'h03);
      set_feedback(over, under);
      wait_settled();
      width_probe(expected_wave64_for(ring_threshold_set(), over, under), "mode 3 before the change to 0");
      ring_write(4'h1, 8'h00);
      wait_settled();
      width_probe(expected_wave64_for(ring_threshold_set(), over, under), "mode 0 after the change from 3");
    end

    // mode 3 and feedback that changes at every edge
    ring_write(4'h1, 8'h03);
    wait_settled();
    fb_divergence_pattern = 1'b1;
    for (int i = 0; i < 60; i++)
      push_beat(random_quad(8'h40 + 8'(2 * i)), random_bary(), random_quad(8'h41 + 8'(2 * i)), random_bary(), 0);
    wait_intake_empty(400);
    fb_divergence_pattern = 1'b0;
    wait_cycles(4);
    fb_pattern = 1'b1;
    for (int i = 0; i < 60; i++)
      push_beat(random_quad(8'hC0 + 8'(2 * i)), random_bary(), random_quad(8'hC1 + 8'(2 * i)), random_bary(), 0);
    wait_intake_empty(400);
    fb_pattern = 1'b0;
    wait_cycles(4);
    set_feedback(16'h0000, 16'h0000);
    drain(1000);

    // draws at every edge while the core copy changes mode
    mode_change_window(2'd0, over, under);
    mode_change_window(2'd3, over, under);
    mode_change_window(2'd2, over, under);
    mode_change_window(2'd3, over, under);
    mode_change_window(2'd1, over, under);
    mode_change_window(2'd3, over, under);
    mode_change_window(2'd2, under, over);
    mode_change_window(2'd3, under, over);
  endtask

  task automatic test_random();
    logic [7:0] tag;
    int reset_round;
    logic [7:0] value;
    tag = 8'($urandom);
    reset_round = $urandom_range(15, 2);
    for (int round = 0; round < 20; round++) begin
      case ($urandom_range(3))
        0: links_ready();
        1: links_random(10, 5, 20);
        2: links_random(30, 20, 80);
        default: links_random(5, 40, 200);
      endcase
      for (int d = 0; d < 25; d++) begin
        tag = new_tag(tag);
        if ($urandom_range(5) == 0)
          change_feedback(16'($urandom), 16'($urandom));
        if ($urandom_range(7) == 0)
          stream_gap_next($urandom_range(30));
        stream_draw(tag, ($urandom_range(3) == 0) ? $urandom_range(40, 1) : $urandom_range(6, 1), $urandom_range(25));
      end
      stream_flush();
      if ($urandom_range(1) == 0)
        ring_read(4'($urandom_range(15)), value);
      if (round == reset_round) begin
        wait_cycles($urandom_range(200, 20));
        for (int d = 0; d < 20; d++) begin
          tag = new_tag(tag);
          stream_draw(tag, $urandom_range(12, 1), 0);
        end
        stream_flush();
        core_reset_pulse(period_ns * $urandom_range(12, 4) + 0.2);
        expect_first_access("random core reset");
      end
      if ($urandom_range(2) == 0) begin
        desc_hold_low = 1'b1;
        wait_cycles($urandom_range(400, 10));
        desc_hold_low = 1'b0;
      end
      wait_intake_empty(20000);
    end
    links_ready();
    drain(3000);
    check_status(waves_launched, 8'h02, "after the random mix");
  endtask

  initial begin : test_sequence
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("wave_slots=%d", wave_slots));
    void'($urandom(seed));
    ring_defaults();
    start_up();
    $display("info: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "width": test_width();
      "idle": test_idle();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "short_reset": test_short_reset();
      "thresholds": test_thresholds();
      "random": test_random();
      "mode3": test_mode3();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    drain(3000);
    finish_run();
  end

endmodule
