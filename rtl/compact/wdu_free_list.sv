module wdu_free_list (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       scan_en,
  input  logic       pop,
  input  logic       push,
  input  logic [6:0] push_entry,
  output logic [6:0] head_entry,
  output logic [7:0] free_count
);

  // Entries come back in the order in which they were taken, so the list is
  // a ring of the entry numbers and needs no storage. The entry that a push
  // returns is not stored, since it must be the one at the ring's tail.
  logic [6:0] tail_entry;

  // head and count
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_entry <= 7'd0;
      free_count <= 8'd128;
    end else begin
      if (pop) begin
        head_entry <= head_entry + 7'd1;
      end
      free_count <= free_count + {7'd0, push} - {7'd0, pop};
    end
  end

  assign tail_entry = head_entry + free_count[6:0];

  // in-order release
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!pop || free_count != 8'd0);
      assert (!push || free_count != 8'd128);
      assert (!push || push_entry == tail_entry)
        else $error("free list: entry %0d returned where entry %0d is due", push_entry, tail_entry);
    end
  end

endmodule
