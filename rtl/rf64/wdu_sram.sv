module wdu_sram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [1:0][63:0] half_data;
  logic             read_half;

  // entries 0 to 63 in half 0, 64 to 127 in half 1
  for (genvar half = 0; half < 2; half++) begin : g_half
    fakeregfile_64x64 u_macro (
      .rdata_out (half_data[half]),
      .raddr_in  (read_address[5:0]),
      .ren_in    (read_enable && read_address[6] == 1'(half)),
      .rclk      (clk),
      .waddr_in  (write_address[5:0]),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}}),
      .wen_in    (write_enable && write_address[6] == 1'(half)),
      .wclk      (clk)
    );
  end

  // The half select loads with the macro output register and, like it, is
  // not reset, so the read data holds between reads and is unknown until the
  // first read.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_half <= read_address[6];
    end
  end

  assign read_data = half_data[read_half];

  // one entry is never read and written at the same edge
  always_ff @(posedge clk) begin
    if (read_enable && write_enable) begin
      assert (read_address != write_address);
    end
  end

endmodule
