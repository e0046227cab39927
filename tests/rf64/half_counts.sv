module wdu_half_counts (
  input logic       clk,
  input logic       read_enable,
  input logic       write_enable,
  input logic [1:0] half_read_enable,
  input logic [1:0] half_write_enable
);

  longint unsigned reads;
  longint unsigned writes;
  longint unsigned half_reads [2];
  longint unsigned half_writes [2];

  initial begin
    reads = 0;
    writes = 0;
    half_reads = '{0, 0};
    half_writes = '{0, 0};
  end

  // wrapper ports
  always @(posedge clk) begin
    if (read_enable) begin
      reads += 1;
    end
    if (write_enable) begin
      writes += 1;
    end
  end

  // macro pins
  always @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (half_read_enable[half]) begin
        half_reads[half] += 1;
      end
      if (half_write_enable[half]) begin
        half_writes[half] += 1;
      end
    end
  end

  final begin
    $display("SRAM %m reads=%0d writes=%0d", reads, writes);
    $display("HALF %m half=0 reads=%0d writes=%0d", half_reads[0], half_writes[0]);
    $display("HALF %m half=1 reads=%0d writes=%0d", half_reads[1], half_writes[1]);
  end

endmodule

// The macro enables are taken from the macro instances themselves, so an
// enable that reaches the wrong half, or both, shows in the counts.
bind wdu_sram wdu_half_counts u_half_counts (
  .clk               (clk),
  .read_enable       (read_enable),
  .write_enable      (write_enable),
  .half_read_enable  ({g_half[1].u_macro.ren_in, g_half[0].u_macro.ren_in}),
  .half_write_enable ({g_half[1].u_macro.wen_in, g_half[0].u_macro.wen_in})
);
