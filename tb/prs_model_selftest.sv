module prs_model_selftest;

  import prs_model_pkg::*;

  prs_model model;

  string path;
  string line;
  string tokens [$];
  int file;
  int line_number;
  int passed;
  int failed;

  // header under test
  string       case_name;
  bit [1023:0] window;
  bit [6:0]    length;
  bit [7:0]    port;
  prs_key_t    expected;

  function automatic void split(string text);
    int start;
    byte character;
    bit blank;

    tokens.delete();
    start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      character = (i < text.len()) ? text.getc(i) : 8'h20;
      blank = character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D;
      if (!blank && start < 0)
        start = i;
      if (blank && start >= 0) begin
        tokens.push_back(text.substr(start, i - 1));
        start = -1;
      end
    end
  endfunction

  function automatic int digit_value(byte character, int radix);
    int value;

    if (character >= "0" && character <= "9")
      value = int'(character) - int'("0");
    else if (character >= "a" && character <= "f")
      value = int'(character) - int'("a") + 10;
    else if (character >= "A" && character <= "F")
      value = int'(character) - int'("A") + 10;
    else
      value = -1;
    return (value < radix) ? value : -1;
  endfunction

  function automatic void syntax_error(string reason);
    $display("line %0d: %s", line_number, reason);
    failed++;
  endfunction

  // numbers are checked digit by digit, so that a slip in the cases fails instead of reading as zero
  function automatic bit [31:0] number(int position, int radix);
    bit [31:0] value;
    int digit;
    string text;

    value = '0;
    if (position >= tokens.size()) begin
      syntax_error("missing value");
      return value;
    end
    text = tokens[position];
    for (int i = 0; i < text.len(); i++) begin
      digit = digit_value(text.getc(i), radix);
      if (digit < 0 || i >= 8) begin
        syntax_error({"bad number ", text});
        return '0;
      end
      value = value * radix + digit;
    end
    return value;
  endfunction

  function automatic void put_bytes();
    int offset;
    int high;
    int low;
    string text;

    offset = number(1, 10);
    for (int t = 2; t < tokens.size(); t++) begin
      text = tokens[t];
      if (text.len() % 2 != 0) begin
        syntax_error({"odd hex group ", text});
        return;
      end
      for (int i = 0; i < text.len(); i += 2) begin
        high = digit_value(text.getc(i), 16);
        low = digit_value(text.getc(i + 1), 16);
        if (high < 0 || low < 0 || offset > 127) begin
          syntax_error({"bad byte in ", text});
          return;
        end
        window[1023 - 8 * offset -: 8] = 8'(16 * high + low);
        offset++;
      end
    end
  endfunction

  function automatic int type_code(string name);
    case (name)
      "none":  return 0;
      "ipv4":  return 1;
      "ipv6":  return 2;
      "tcp":   return 1;
      "udp":   return 2;
      "other": return 3;
      default: begin
        syntax_error({"bad layer type ", name});
        return 0;
      end
    endcase
  endfunction

  function automatic void set_type();
    bit [1:0] vlan;
    bit [1:0] mpls;
    bit [1:0] l3;
    bit [1:0] l4;

    if (tokens.size() != 5) begin
      syntax_error("type needs vlan, mpls, l3 and l4");
      return;
    end
    vlan = 2'(number(1, 10));
    mpls = 2'(number(2, 10));
    l3 = 2'(type_code(tokens[3]));
    l4 = 2'(type_code(tokens[4]));
    expected.kind = {l4, l3, mpls, vlan};
  endfunction

  function automatic void set_flags();
    for (int t = 1; t < tokens.size(); t++) begin
      case (tokens[t])
        "truncated": expected.status[8] = 1'b1;
        "parity":    expected.status[9] = 1'b1;
        "options":   expected.status[10] = 1'b1;
        "fragment":  expected.status[11] = 1'b1;
        "error":     expected.status[12] = 1'b1;
        default:     syntax_error({"bad flag ", tokens[t]});
      endcase
    end
  endfunction

  function automatic void set_taken();
    int extractor;

    for (int t = 1; t < tokens.size(); t++) begin
      extractor = int'(number(t, 10));
      if (extractor > 7)
        syntax_error("extractor out of range");
      else
        expected.status[extractor] = 1'b1;
    end
  endfunction

  function automatic void set_anchor();
    int anchor;
    int offset;

    anchor = int'(number(1, 10));
    offset = int'(number(2, 10));
    if (anchor < 1 || anchor > 7 || offset > 127) begin
      syntax_error("anchor out of range");
      return;
    end
    expected.offsets[8 * anchor - 1 -: 8] = {1'b1, 7'(offset)};
  endfunction

  function automatic void set_slot();
    int slot;

    slot = int'(number(1, 10));
    if (slot > 23) begin
      syntax_error("slot out of range");
      return;
    end
    expected.data[383 - 16 * slot -: 16] = 16'(number(2, 16));
  endfunction

  function automatic void start_case();
    if (tokens.size() != 4) begin
      syntax_error("case needs a name, hdr_len and port");
      return;
    end
    case_name = tokens[1];
    length = 7'(number(2, 10));
    port = 8'(number(3, 16));
    window = '0;
    expected = '0;
  endfunction

  function automatic void check_key();
    prs_key_t actual;
    bit good;

    actual = model.expect_key(window, length, port);
    good = actual == expected;
    if (good) begin
      passed++;
      return;
    end
    failed++;
    $display("FAIL %s (line %0d)", case_name, line_number);
    if (actual.kind != expected.kind)
      $display("  type     expected %h, got %h", expected.kind, actual.kind);
    if (actual.profile != expected.profile)
      $display("  profile  expected %0d, got %0d", expected.profile, actual.profile);
    if (actual.status != expected.status)
      $display("  status   expected %h, got %h", expected.status, actual.status);
    if (actual.offsets != expected.offsets)
      $display("  offsets  expected %h, got %h", expected.offsets, actual.offsets);
    for (int s = 0; s < 24; s++)
      if (actual.data[383 - 16 * s -: 16] != expected.data[383 - 16 * s -: 16])
        $display("  slot %2d  expected %h, got %h", s, expected.data[383 - 16 * s -: 16], actual.data[383 - 16 * s -: 16]);
  endfunction

  function automatic void check_read();
    bit [11:0] address;
    bit [31:0] value;
    bit [31:0] actual;

    address = 12'(number(1, 16));
    value = number(2, 16);
    actual = model.read(address);
    if (actual == value) begin
      passed++;
      return;
    end
    failed++;
    $display("FAIL read %h (line %0d): expected %h, got %h", address, line_number, value, actual);
  endfunction

  function automatic void run_line();
    split(line);
    if (tokens.size() == 0 || tokens[0].getc(0) == "#")
      return;
    case (tokens[0])
      "power_up": model = new();
      "reset":    model.reset_core();
      "wr":       model.write(12'(number(1, 16)), number(2, 16));
      "rd":       check_read();
      "case":     start_case();
      "at":       put_bytes();
      "type":     set_type();
      "anchor":   set_anchor();
      "flags":    set_flags();
      "taken":    set_taken();
      "profile":  expected.profile = 6'(number(1, 10));
      "slot":     set_slot();
      "check":    check_key();
      default:    syntax_error({"unknown keyword ", tokens[0]});
    endcase
  endfunction

  initial begin
    path = "tests/cases/stacks.txt";
    void'($value$plusargs("cases=%s", path));
    model = new();

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      failed++;
    end else begin
      while ($fgets(line, file) != 0) begin
        line_number++;
        run_line();
      end
      $fclose(file);
    end

    if (passed == 0 && failed == 0) begin
      $display("no checks in %s", path);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
