module busy_activity_tb;

  invermere_me_tb bench ();

  // The run ends at the window's end, because a dump switched off before the
  // end of the run would count its unknown tail in the window's duration.
  initial begin
    real   from_ns;
    real   to_ns;
    string activity_file;
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("activity_file=%s", activity_file))
        activity_file = "busy.vcd";
      #(from_ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("FIGURE activity_from_ns %0.3f", from_ns);
      $display("FIGURE activity_to_ns %0.3f", to_ns);
      $finish;
    end
  end

endmodule
