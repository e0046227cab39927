module wdu_width_select (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        fb_valid,
  input  logic [15:0] fb_occupancy,
  input  logic [15:0] fb_divergence,
  input  logic [1:0]  width_mode,
  input  logic [15:0] occupancy_threshold,
  input  logic [15:0] divergence_threshold,
  output logic        next_wave64
);

  logic [15:0] occupancy;
  logic [15:0] divergence;
  logic        busy;

  // feedback registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      occupancy <= 16'd0;
      divergence <= 16'd0;
    end else if (fb_valid) begin
      occupancy <= fb_occupancy;
      divergence <= fb_divergence;
    end
  end

  assign busy = (occupancy >= occupancy_threshold) | (divergence >= divergence_threshold);

  // width for the next draw
  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_wave64 <= 1'b1;
    end else begin
      case (width_mode)
        2'd1: next_wave64 <= 1'b0;
        2'd2: next_wave64 <= 1'b1;
        // Mode 3 falls here in the base function, as a second code for auto.
        // The changed layouts of revision B and the 1 GHz grade (release 1.3)
        // decide mode 3 on divergence alone: eco/mode3_rtl.patch, applied by
        // make mode3-rtl to a copy, adds that case.
        default: next_wave64 <= ~busy;
      endcase
    end
  end

endmodule
