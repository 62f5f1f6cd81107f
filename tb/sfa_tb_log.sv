class sfa_tb_log;
  static int errors = 0;
  static int printed = 0;

  static function void fail(input longint cycle, input string message);
    errors = errors + 1;
    if (printed < 40) $display("ERROR %0.3f ns cycle %0d: %s", $realtime / 1ns, cycle, message);
    if (printed == 40) $display("ERROR further errors not printed");
    printed = printed + 1;
  endfunction
endclass
