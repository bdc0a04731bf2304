`timescale 1ns/1ps

// $realtime in expressions, at a time with a fraction of the time unit (2777.87 ns). Each line prints
// one expression; `make realtime-probe` builds the module in the sign-off simulator and in the
// project's simulator build, whose results the verification plan gives side by side.
module realtime_probe;
  real k = 1000.0;
  real r;
  initial begin
    #2777.87;
    r = $realtime;
    $display("$realtime                 %0.3f", $realtime);
    $display("r = $realtime             %0.3f", r);
    $display("$realtime + 0.0           %0.3f", $realtime + 0.0);
    $display("$realtime - 0.5           %0.3f", $realtime - 0.5);
    $display("$realtime / 1.0           %0.3f", $realtime / 1.0);
    $display("$realtime * 1000.0        %0.3f", $realtime * 1000.0);
    $display("1000.0 * $realtime        %0.3f", 1000.0 * $realtime);
    $display("$realtime * k, k = 1000.0 %0.3f", $realtime * k);
    $display("r * 1000.0                %0.3f", r * 1000.0);
    $finish;
  end
endmodule
