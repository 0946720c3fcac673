// Value changes of one instance over a window of a testbench run
module activity_window;

  timeunit 1ns;
  timeprecision 1ps;

  string file;
  real from_ns;
  real to_ns;

  // The run ends with the window, because $dumpoff would write every
  // signal as unknown, which reads as half a transition each.
  initial begin
    if (!$value$plusargs("activity_file=%s", file) || !$value$plusargs("activity_from_ns=%f", from_ns)
        || !$value$plusargs("activity_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $fatal(1, "activity window: +activity_file, +activity_from_ns and +activity_to_ns are needed");
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, `ACTIVITY_SCOPE);
    #(to_ns - from_ns);
    $dumpall;
    $dumpflush;
    $display("activity window %0.2f to %0.2f ns written to %s", from_ns, to_ns, file);
    $finish;
  end

endmodule
