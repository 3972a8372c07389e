// Cycles from each tile request to its descriptor at the correlation input.
module fetch_latency_monitor (
  input logic clk,
  input logic reset_n,
  input logic win_req_valid,
  input logic win_data_valid
);

  // A request counts from its cycle on the tile's pins. Its descriptor reaches the
  // pins with win_data_valid and the correlation input register one cycle later.
  longint cycle = 0;
  longint requests [$];
  longint fetches = 0;
  longint orphans = 0;
  longint shortest = -1;
  longint longest = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_n) begin
      requests.delete();
    end else begin
      if (win_data_valid) begin
        if (requests.size() == 0) begin
          orphans <= orphans + 1;
        end else begin
          automatic longint latency = cycle + 1 - requests.pop_front();
          fetches <= fetches + 1;
          if (shortest < 0 || latency < shortest) shortest <= latency;
          if (latency > longest) longest <= latency;
        end
      end
      if (win_req_valid) begin
        requests.push_back(cycle);
      end
    end
  end

  final begin
    $display("FETCH-LATENCY %m fetches %0d shortest %0d longest %0d orphans %0d", fetches, shortest, longest, orphans);
  end

endmodule

bind ftk_tile fetch_latency_monitor u_fetch_latency (
  .clk(core_clk),
  .reset_n(reset_n),
  .win_req_valid(win_req_valid),
  .win_data_valid(win_data_valid)
);
