// Oldest store hit of one thread

module lq_oldest_select #(
  parameter int ENTRIES_PER_THREAD = 96
) (
  input  logic [ENTRIES_PER_THREAD-1:0]      hit,
  input  logic [ENTRIES_PER_THREAD-1:0]      hit_upper,
  input  logic [ENTRIES_PER_THREAD/8-1:0]    hit_group,
  input  logic [ENTRIES_PER_THREAD/8-1:0]    hit_upper_group,
  input  logic                               hit_use_upper,
  input  logic [ENTRIES_PER_THREAD-1:0][1:0] entry_gen,
  input  logic                               hit_head_wrap,
  output logic                               candidate_valid,
  output logic [7:0]                         candidate_pos,
  output logic [1:0]                         candidate_gen
);

  localparam int EPT = ENTRIES_PER_THREAD;
  localparam int GROUP = 8;
  localparam int GROUPS = EPT / GROUP;

  logic                        use_upper;
  logic [GROUPS-1:0]           chosen_any;
  logic [GROUPS-1:0]           group_first;
  logic [GROUPS-1:0][GROUP-1:0] lower_first;
  logic [GROUPS-1:0][GROUP-1:0] upper_first;
  logic [EPT-1:0]              chosen;
  logic [6:0]                  index;
  logic [1:0]                  gen;

  // Find the first hit in every group of eight, among all hits and among those at or after the head
  // The oldest hit is the first one at or after the head, or else the first one of all. The slice splits the hits at
  // the head of the compare cycle, keeps that head's wrap bit and registers which groups hold hits. Entries retired at
  // the hit register's edge have their hits masked, so that older head still splits the remaining hits correctly.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic lower_seen;
      logic upper_seen;
      lower_seen = 1'b0;
      upper_seen = 1'b0;
      for (int b = 0; b < GROUP; b++) begin
        lower_first[g][b] = hit[g * GROUP + b] & ~lower_seen;
        upper_first[g][b] = hit_upper[g * GROUP + b] & ~upper_seen;
        lower_seen = lower_seen | hit[g * GROUP + b];
        upper_seen = upper_seen | hit_upper[g * GROUP + b];
      end
    end
  end

  // Pick the first group
  always_comb begin
    logic seen;
    use_upper = hit_use_upper;
    chosen_any = use_upper ? hit_upper_group : hit_group;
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

  assign candidate_valid = |hit_group;
  assign candidate_pos = {use_upper ? hit_head_wrap : ~hit_head_wrap, index};
  assign candidate_gen = gen;

endmodule
