// Oldest store hit of one thread

module lq_oldest_select #(
  parameter int ENTRIES_PER_THREAD = 96
) (
  input  logic [ENTRIES_PER_THREAD-1:0]      hit,
  input  logic [ENTRIES_PER_THREAD-1:0][1:0] entry_gen,
  input  logic [7:0]                         head,
  output logic                               candidate_valid,
  output logic [7:0]                         candidate_pos,
  output logic [1:0]                         candidate_gen
);

  localparam int EPT = ENTRIES_PER_THREAD;
  localparam int GROUP = 8;
  localparam int GROUPS = EPT / GROUP;

  logic [EPT-1:0]              upper_hit;
  logic                        use_upper;
  logic [GROUPS-1:0]           group_any;
  logic [GROUPS-1:0]           upper_group_any;
  logic [GROUPS-1:0]           chosen_any;
  logic [GROUPS-1:0]           group_first;
  logic [GROUPS-1:0][GROUP-1:0] lower_first;
  logic [GROUPS-1:0][GROUP-1:0] upper_first;
  logic [EPT-1:0]              chosen;
  logic [6:0]                  index;
  logic [1:0]                  gen;

  // Split hits at the head so the oldest is the lowest index of the upper part, else of the whole
  always_comb begin
    for (int i = 0; i < EPT; i++) begin
      upper_hit[i] = hit[i] & (7'(i) >= head[6:0]);
    end
  end

  // Find the first hit in every group of eight, with and without the upper mask
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic lower_seen;
      logic upper_seen;
      lower_seen = 1'b0;
      upper_seen = 1'b0;
      for (int b = 0; b < GROUP; b++) begin
        lower_first[g][b] = hit[g * GROUP + b] & ~lower_seen;
        upper_first[g][b] = upper_hit[g * GROUP + b] & ~upper_seen;
        lower_seen = lower_seen | hit[g * GROUP + b];
        upper_seen = upper_seen | upper_hit[g * GROUP + b];
      end
      group_any[g] = lower_seen;
      upper_group_any[g] = upper_seen;
    end
  end

  // Pick the first group
  always_comb begin
    logic seen;
    use_upper = |upper_group_any;
    chosen_any = use_upper ? upper_group_any : group_any;
    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = chosen_any[g] & ~seen;
      seen = seen | chosen_any[g];
    end
  end

  // Combine into one entry and encode it
  always_comb begin
    index = 7'd0;
    gen = 2'b00;
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < GROUP; b++) begin
        chosen[g * GROUP + b] = group_first[g] & (use_upper ? upper_first[g][b] : lower_first[g][b]);
        index = index | ({7{chosen[g * GROUP + b]}} & 7'(g * GROUP + b));
        gen = gen | ({2{chosen[g * GROUP + b]}} & entry_gen[g * GROUP + b]);
      end
    end
  end

  assign candidate_valid = |group_any;
  assign candidate_pos = {use_upper ? head[7] : ~head[7], index};
  assign candidate_gen = gen;

endmodule
