module headend_compress (
  input  logic [255:0] policy_word,
  output logic         nonempty,
  output logic [511:0] packed_entries,
  output logic [7:0]   packed_segments_left
);

  logic [31:0]  block;
  logic [13:0]  present;
  logic [13:0]  kept;
  logic [223:0] usids;
  logic [127:0] container_0;
  logic [127:0] container_1;
  logic [127:0] container_2;
  logic         two_containers;
  logic         three_containers;

  assign block = policy_word[255:224];

  // usids before the first zero one
  for (genvar k = 0; k < 14; k++) begin : g_usid
    assign present[k] = |policy_word[223 - 16 * k -: 16];
    if (k == 0) begin : g_first
      assign kept[k] = present[k];
    end
    else begin : g_next
      assign kept[k] = kept[k - 1] & present[k];
    end
    assign usids[223 - 16 * k -: 16] = policy_word[223 - 16 * k -: 16] & {16{kept[k]}};
  end

  assign container_0 = {block, usids[223:128]};
  assign container_1 = {block, usids[127:32]};
  assign container_2 = {block, usids[31:0], 64'd0};

  assign nonempty = present[0];
  assign two_containers = kept[6];
  assign three_containers = kept[12];

  // da, then srh entries 0 to 2
  always_comb begin
    packed_entries[127:0] = container_0;
    if (three_containers) begin
      packed_entries[255:128] = container_2;
      packed_entries[383:256] = container_1;
      packed_entries[511:384] = container_0;
      packed_segments_left = 8'd2;
    end
    else if (two_containers) begin
      packed_entries[255:128] = container_1;
      packed_entries[383:256] = container_0;
      packed_entries[511:384] = 128'd0;
      packed_segments_left = 8'd1;
    end
    else begin
      packed_entries[255:128] = container_0;
      packed_entries[383:256] = 128'd0;
      packed_entries[511:384] = 128'd0;
      packed_segments_left = 8'd0;
    end
  end

endmodule
