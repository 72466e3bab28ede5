// the APB side takes the answer words without a synchronizer, so at every
// completing pclk edge they must have been stable for a core period
module answer_watch (
  input logic        pclk,
  input logic        apb_reset,
  input logic        complete,
  input logic        answer_error,
  input logic [31:0] answer_data
);

  real     period_ns = 0.943;
  realtime changes[$];
  realtime least = -1.0;
  int      completions = 0;
  int      violations = 0;

  initial
    void'($value$plusargs("period_ns=%f", period_ns));

  always @(answer_error or answer_data) begin
    changes.push_back($realtime);
    if (changes.size() > 8)
      void'(changes.pop_front());
  end

  // complete is read before the edge updates it, as the response flop reads
  // it. The words are judged a quarter period later, so that a change in the
  // time step of the edge itself is counted
  always @(posedge pclk) begin
    realtime taken;
    realtime last;
    if (!apb_reset && complete === 1'b1) begin
      taken = $realtime;
      #(period_ns / 4.0);
      last = -1.0;
      foreach (changes[i])
        if (changes[i] <= taken)
          last = changes[i];
      completions++;
      if (last >= 0.0 && (least < 0.0 || taken - last < least))
        least = taken - last;
      if (last >= 0.0 && taken - last < period_ns) begin
        violations++;
        if (violations <= 10)
          $display("ERROR %0t: answer watch: the answer words changed %.3f ns before the completing pclk edge at %.3f ns, within the %.3f ns clk period",
                   $time, taken - last, taken, period_ns);
      end
    end
  end

  final begin
    $display("ANSWER WATCH completions %0d, least time from a change of the answer words to a completing edge %.3f ns, violations %0d",
             completions, least, violations);
    if (violations > 0)
      $error("answer watch: %0d completing edges within a clk period of a change of the answer words", violations);
  end

endmodule

bind apb_registers answer_watch u_answer_watch (
  .pclk(pclk),
  .apb_reset(apb_reset),
  .complete(complete),
  .answer_error(answer_error),
  .answer_data(answer_data)
);
