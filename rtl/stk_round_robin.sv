// ----------------------------------------------------------------------
// stk_round_robin.sv   Two-level round-robin pick over requests
// ----------------------------------------------------------------------

module stk_round_robin #(
  parameter int NUM   = 64,
  parameter int WIDTH = $clog2(NUM)
) (
  input  logic [NUM-1:0]   request,
  input  logic [WIDTH-1:0] last,
  output logic [NUM-1:0]   grant,
  output logic [WIDTH-1:0] index,
  output logic             any
);

  // The search starts after last and wraps. Requests are grouped by
  // eight, so the pick is the rest of last's group above it, else the
  // lowest request of the next group in rotation that has one.
  localparam int GROUP  = 8;
  localparam int GROUPS = NUM / GROUP;
  localparam int GBITS  = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  logic [GROUPS-1:0][GROUP-1:0] member;
  logic [GROUPS-1:0][GROUP-1:0] lowest;
  logic [GROUPS-1:0][2:0]       lowest_index;
  logic [GROUPS-1:0]            group_any;
  logic [GBITS-1:0]             last_group;
  logic [2:0]                   last_member;
  logic [GROUP-1:0]             upper;
  logic [GROUP-1:0]             upper_lowest;
  logic [2:0]                   upper_index;
  logic                         upper_any;
  logic [GROUPS-1:0]            group_grant;
  logic [GBITS-1:0]             group_index;
  logic                         group_found;

  assign member      = request;
  assign last_member = last[2:0];

  if (GROUPS > 1) begin : g_groups
    assign last_group = last[WIDTH-1:3];
  end else begin : g_single
    assign last_group = '0;
  end

  // Lowest request in each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      lowest[g]       = '0;
      lowest_index[g] = '0;
      group_any[g]    = |member[g];
      for (int m = GROUP - 1; m >= 0; m--) begin
        if (member[g][m]) begin
          lowest[g]       = '0;
          lowest[g][m]    = 1'b1;
          lowest_index[g] = 3'(m);
        end
      end
    end
  end

  // Rest of the last group
  always_comb begin
    upper = '0;
    for (int m = 0; m < GROUP; m++) begin
      if (m > int'(last_member)) begin
        upper[m] = member[last_group][m];
      end
    end
    upper_any    = |upper;
    upper_lowest = '0;
    upper_index  = '0;
    for (int m = GROUP - 1; m >= 0; m--) begin
      if (upper[m]) begin
        upper_lowest    = '0;
        upper_lowest[m] = 1'b1;
        upper_index     = 3'(m);
      end
    end
  end

  // Next group in rotation, last group itself at the end
  always_comb begin
    group_grant = '0;
    group_index = '0;
    group_found = 1'b0;
    for (int offset = 1; offset <= GROUPS; offset++) begin
      if (!group_found && group_any[(int'(last_group) + offset) % GROUPS]) begin
        group_grant[(int'(last_group) + offset) % GROUPS] = 1'b1;
        group_index = GBITS'((int'(last_group) + offset) % GROUPS);
        group_found = 1'b1;
      end
    end
  end

  // Grant
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      if (upper_any) begin
        grant[g*GROUP +: GROUP] = (GBITS'(g) == last_group) ? upper_lowest : '0;
      end else begin
        grant[g*GROUP +: GROUP] = group_grant[g] ? lowest[g] : '0;
      end
    end
  end

  if (GROUPS > 1) begin : g_index
    assign index = upper_any ? {last_group, upper_index} : {group_index, lowest_index[group_index]};
  end else begin : g_index_single
    assign index = upper_any ? upper_index : lowest_index[0];
  end

  assign any = |request;

endmodule
