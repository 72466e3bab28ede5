// intake rules that the cache proof takes as given, checked in the bench runs
module cache_environment #(
  parameter int WATCHED = 10
) (
  input logic        clk,
  input logic        reset,
  input logic        lookup_valid,
  input logic [5:0]  lookup_slot,
  input logic        retry_active,
  input logic        issue_valid,
  input logic [5:0]  issue_slot,
  input logic        active,
  input logic [5:0]  active_slot,
  input logic        lookup_locks,
  input logic [63:0] eligible,
  input logic [63:0] on_lookup_line
);

  logic [63:0] occupied;
  int          lookups = 0;
  int          issues = 0;
  int          faults = 0;
  int          early_clears = 0;
  int          watched_clears = 0;

  always_ff @(posedge clk) begin
    int clears;
    if (reset) begin
      occupied <= '0;
    end else begin
      if (lookup_valid & retry_active) begin
        faults <= faults + 1;
        $display("CACHE ENVIRONMENT FAULT at %0t: intake lookup for slot %0d beside a retry", $time, lookup_slot);
      end
      if (lookup_valid & occupied[lookup_slot]) begin
        faults <= faults + 1;
        $display("CACHE ENVIRONMENT FAULT at %0t: intake lookup for slot %0d before its ray has issued", $time, lookup_slot);
      end
      occupied <= (occupied & ~({63'd0, issue_valid} << issue_slot)) | ({63'd0, lookup_valid} << lookup_slot);
      lookups <= lookups + 32'(lookup_valid);
      issues <= issues + 32'(issue_valid);

      // flags that a lock on another line would clear under the change
      clears = 0;
      for (int slot = 0; slot < 64; slot++) begin
        if (eligible[slot] & lookup_locks & !on_lookup_line[slot] & !(active & (active_slot == 6'(slot)))) begin
          clears++;
        end
      end
      early_clears <= early_clears + clears;
      if (eligible[WATCHED] & lookup_locks & !on_lookup_line[WATCHED] & !(active & (active_slot == 6'(WATCHED)))) begin
        watched_clears <= watched_clears + 1;
      end
    end
  end

  final begin
    $display("CACHE ENVIRONMENT lookups %0d issues %0d faults %0d early clears %0d, of slot %0d %0d",
             lookups, issues, faults, early_clears, WATCHED, watched_clears);
  end

endmodule

bind instance_cache cache_environment u_environment (
  .clk(clk),
  .reset(reset),
  .lookup_valid(lookup_valid),
  .lookup_slot(lookup_slot),
  .retry_active(retry_active),
  .issue_valid(issue_valid),
  .issue_slot(issue_slot),
  .active(active),
  .active_slot(active_slot),
  .lookup_locks(lookup_locks),
  .eligible(eligible),
  .on_lookup_line(on_lookup_line)
);
