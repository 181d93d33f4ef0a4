// Handoff count: core cycles from each last correlation sample to match_start
module handoff_monitor (
  input logic clk,
  input logic rst,
  input logic corr_valid,
  input logic corr_last,
  input logic match_start
);

  longint unsigned cycle = 0;
  longint unsigned waiting [$];
  int worst = -1;
  int handoffs = 0;
  int dropped = 0;
  int unmatched = 0;

  // A pipeline reset drops the tiles in flight, and their handoffs with them.
  always @(posedge clk) begin
    if (rst) begin
      dropped += waiting.size();
      waiting.delete();
    end else begin
      if (match_start) begin
        if (waiting.size() == 0) begin
          unmatched++;
        end else begin
          int count;
          count = int'(cycle - waiting.pop_front());
          handoffs++;
          if (count > worst) begin
            worst = count;
          end
        end
      end
      if (corr_valid && corr_last) begin
        waiting.push_back(cycle);
      end
    end
    cycle++;
  end

  // A handoff still waiting at the end counts with the cycles it has waited so far.
  final begin
    int open_count;
    open_count = waiting.size();
    if (open_count > 0 && int'(cycle - waiting[0]) > worst) begin
      worst = int'(cycle - waiting[0]);
    end
    $display("HANDOFF %m: %0d handoffs, longest %0d cycles, %0d dropped by reset, %0d still waiting, %0d without a sample",
             handoffs, worst, dropped, open_count, unmatched);
  end

endmodule

bind frc_peak_unit handoff_monitor u_handoff_monitor (
  .clk         (clk),
  .rst         (rst),
  .corr_valid  (corr_valid),
  .corr_last   (corr_last),
  .match_start (match_start)
);
