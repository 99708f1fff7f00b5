module container_advance (
  input  logic [127:0] carrier,
  input  logic [383:0] entries,
  input  logic [7:0]   segments_left,
  input  logic         shift,
  input  logic [2:0]   advance,
  output logic [127:0] next_carrier,
  output logic [7:0]   next_segments_left,
  output logic         shift_empties,
  output logic         last_segment,
  output logic [2:0]   advance_entry
);

  logic         keep;
  logic [127:0] shifted;

  assign shifted = {carrier[127:96], carrier[79:0], 16'd0};
  assign keep = !shift && advance == 3'b000;

  // shift and advance selects are one-hot and come from flops
  assign next_carrier = ({128{shift}} & shifted)
                      | ({128{advance[0]}} & entries[127:0])
                      | ({128{advance[1]}} & entries[255:128])
                      | ({128{advance[2]}} & entries[383:256])
                      | ({128{keep}} & carrier);

  always_comb begin
    next_segments_left = segments_left;
    if (advance[0]) begin
      next_segments_left = 8'd0;
    end
    else if (advance[1]) begin
      next_segments_left = 8'd1;
    end
    else if (advance[2]) begin
      next_segments_left = 8'd2;
    end
  end

  // outcome of a shift, decided ahead of the leaf
  assign shift_empties = carrier[79:64] == 16'd0;
  assign last_segment = segments_left == 8'd0;
  assign advance_entry[0] = segments_left == 8'd1;
  assign advance_entry[1] = segments_left == 8'd2;
  assign advance_entry[2] = segments_left == 8'd3;

endmodule
