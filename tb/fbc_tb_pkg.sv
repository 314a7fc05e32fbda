// ----------------------------------------------------------------------------
// fbc_tb_pkg.sv : error reporting and sizes of the testbench
// ----------------------------------------------------------------------------

package fbc_tb_pkg;

  // Case file limits
  localparam int MAX_BEATS  = 16384;
  localparam int MAX_DATA   = 8192;
  localparam int MAX_TABLE  = 1024;

  // A failing run stops after this many errors, so that one fault does not
  // bury its first message under the ones that follow from it.
  localparam int ERROR_LIMIT = 8;

  int errors = 0;

  function automatic void report_error(input string unit, input string text);
    errors++;
    $display("ERROR at %0.3f ns, %s: %s", $realtime, unit, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

endpackage
