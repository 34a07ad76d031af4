// Check counts shared by the testbench modules
package wpe_tb_pkg;

  localparam int CASE = 0;
  localparam int RESULTS = 1;
  localparam int TIMING = 2;
  localparam int STATS = 3;
  localparam int REGS = 4;
  localparam int AHB = 5;
  localparam int RESET = 6;
  localparam int LINK = 7;
  localparam int ROUND = 8;
  localparam int BUS = 9;
  localparam int GROUPS = 10;

  localparam int REPORT_LIMIT = 20;

  // Class methods keep one copy of this code, where tasks would be inlined at every call
  class check_log;
    static int    checks [GROUPS] = '{default: 0};
    static int    errors [GROUPS] = '{default: 0};
    static int    error_total = 0;
    static string first_error = "";

    static function string group_name(input int group);
      case (group)
        CASE: return "case files";
        RESULTS: return "results";
        TIMING: return "timing";
        STATS: return "statistics";
        REGS: return "registers";
        AHB: return "ahb";
        RESET: return "reset";
        LINK: return "link protocol";
        ROUND: return "round protocol";
        default: return "ahb protocol";
      endcase
    endfunction

    static function void pass(input int group);
      checks[group]++;
    endfunction

    static function void fail(input int group, input string message);
      checks[group]++;
      errors[group]++;
      error_total++;
      if (first_error == "")
        first_error = $sformatf("%s: %s", group_name(group), message);
      if (error_total <= REPORT_LIMIT)
        $display("ERROR %0t %s: %s", $realtime, group_name(group), message);
    endfunction

    static function void check(input int group, input bit ok, input string message);
      if (ok)
        checks[group]++;
      else
        fail(group, message);
    endfunction

    static function bit readable(input string path);
      int file;

      file = $fopen(path, "r");
      if (file == 0)
        return 1'b0;
      $fclose(file);
      return 1'b1;
    endfunction

    // A case file left unread keeps the all-ones marker in entry 0
    static function int entry_count(input logic [143:0] first, input int width, input int depth,
                                    input string path, input bit required);
      logic [143:0] marker;

      marker = (144'd1 << width) - 1;
      if (first == marker) begin
        if (required)
          fail(CASE, $sformatf("%s is missing", path));
        return 0;
      end
      if (first >= 144'(depth)) begin
        fail(CASE, $sformatf("%s holds %0d entries, more than the testbench takes", path, first));
        return 0;
      end
      pass(CASE);
      return int'(first);
    endfunction

    static function void report();
      for (int g = 0; g < GROUPS; g++)
        if (checks[g] > 0)
          $display("check %s: %0d of %0d passed", group_name(g), checks[g] - errors[g], checks[g]);
    endfunction
  endclass

endpackage
