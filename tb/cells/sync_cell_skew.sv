// Simulation model of sync_cell whose first stage settles one cycle early or late at random

`timescale 1ns / 1ps

module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // A change within a quarter period of an edge may be taken by the nearer edge instead of
  // the usual one, as a metastable first stage would resolve it. The window is wide so that
  // short runs hit it often, and narrow enough that two changes of one Gray pointer more than
  // half a period apart keep their order.
  logic    meta;
  realtime edges [2] = '{-1.0, -1.0};
  realtime changed_at = -1.0e9;
  realtime changed_before = -1.0e9;
  int      early_count = 0;
  int      late_count = 0;
  logic [31:0] state;
  bit      always_early = 1'b0;
  bit      never_skewed = 1'b0;

  function automatic bit named(string path, string plusarg);
    string name;
    if (!$value$plusargs(plusarg, name)) begin
      return 1'b0;
    end
    for (int index = 0; index + name.len() <= path.len(); index++) begin
      if (path.substr(index, index + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Seed from +skew_seed and the instance path. To set the order of two crossings on demand,
  // the instance whose path contains +skew_early takes every change in the early window early,
  // and the one whose path contains +skew_fixed never skews.
  initial begin
    string path;
    int seed = 1;
    path = $sformatf("%m");
    void'($value$plusargs("skew_seed=%d", seed));
    always_early = named(path, "skew_early=%s");
    never_skewed = named(path, "skew_fixed=%s");
    state = 32'(seed) * 32'h9E37_79B9 ^ 32'h85EB_CA6B;
    for (int index = 0; index < path.len(); index++) begin
      state = (state ^ 32'(path.getc(index))) * 32'h0100_0193;
    end
    if (state == 32'd0) begin
      state = 32'h1234_5678;
    end
  end

  function automatic bit coin();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[16];
  endfunction

  always @(posedge clk) begin
    edges[1] = edges[0];
    edges[0] = $realtime;
  end

  always @(d) begin
    changed_before = changed_at;
    changed_at = $realtime;
  end

  // Both blocks run at the same edge in either order
  always @(posedge clk or negedge rst_n) begin
    realtime now;
    realtime last_edge;
    realtime period;
    bit      one_change;
    now = $realtime;
    last_edge = edges[0] == now ? edges[1] : edges[0];
    period = last_edge >= 0.0 ? now - last_edge : 0.0;
    if (!rst_n) begin
      meta <= 1'b0;
      q    <= 1'b0;
    end else begin
      one_change = changed_at > last_edge && changed_before <= last_edge;
      if (period > 0.0 && !never_skewed && one_change && changed_at < last_edge + period / 4.0 && d != meta
          && (always_early || coin())) begin
        // taken at the previous edge
        q    <= d;
        meta <= d;
        early_count++;
      end else if (period > 0.0 && !never_skewed && !always_early && d != meta && changed_at > now - period / 4.0
                   && coin()) begin
        // taken at the next edge
        q <= meta;
        late_count++;
      end else begin
        q    <= meta;
        meta <= d;
      end
    end
  end

  final begin
    if ($test$plusargs("skew_report") && early_count + late_count != 0) begin
      $display("SKEW %m early %0d late %0d", early_count, late_count);
    end
  end

endmodule
