// The error count of a gate-level bench, the task that counts an error, an
// integer plusarg with its default, and the verdict; included by the scan
// and four-state benches in tests/scan/ and tests/xprop/.

  int errors;

  // Counts one error and prints the first 20.
  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", text);
    end
  endtask

  // The integer plusarg that FORMAT reads ("name=%d"), else DEFAULT_VALUE.
  function automatic int plusarg_int(input string format, input int default_value);
    int value;
    if (!$value$plusargs(format, value)) begin
      value = default_value;
    end
    return value;
  endfunction

  // "NAME PASS" and $finish when no error was counted, else
  // "NAME FAIL (N errors)" and $fatal; TEXT names the check in $fatal.
  task automatic bench_verdict(input string name, input string text);
    if (errors == 0) begin
      $display("%s PASS", name);
      $finish;
    end
    $display("%s FAIL (%0d errors)", name, errors);
    $fatal(1, "%s failed", text);
  endtask
