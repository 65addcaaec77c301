# Done decode faults of the timeout unit
import sys

DONE_HIT = "  assign done_hit    = decoded(done0_valid, done0_tag) | decoded(done1_valid, done1_tag);\n"

# One line of one done decode, chosen at run time:
#   +decode_path=0|1 (done0 or done1), +decode_line=0..255,
#   +decode_pin=line|high|low (the AND of the line or one of its inputs),
#   +decode_value=0|1|inv (stuck at 0, stuck at 1 or inverted)
FAULTY = """
  // Done decode with one line faulted, for the bench's fault cases
  int    fault_path = -1;
  int    fault_line = -1;
  int    fault_pin = 0;
  int    fault_value = 0;
  string fault_text;

  initial begin
    void'($value$plusargs("decode_path=%d", fault_path));
    void'($value$plusargs("decode_line=%d", fault_line));
    if ($value$plusargs("decode_pin=%s", fault_text))
      fault_pin = fault_text == "high" ? 1 : fault_text == "low" ? 2 : 0;
    if ($value$plusargs("decode_value=%s", fault_text))
      fault_value = fault_text == "1" ? 1 : fault_text == "inv" ? 2 : 0;
    if (fault_line >= 0)
      $display("decode fault: done%0d line %0d, pin %0d (0 output, 1 high input, 2 low input), change %0d (0, 1, inverted)",
               fault_path, fault_line, fault_pin, fault_value);
  end

  function automatic logic faulted(input logic value, input int change);
    return change == 0 ? 1'b0 : change == 1 ? 1'b1 : !value;
  endfunction

  function automatic logic [255:0] decoded_faulty(input logic valid, input logic [7:0] tag, input int path,
                                                  input int fault_path, input int fault_line, input int fault_pin,
                                                  input int fault_value);
    logic [15:0]  high;
    logic [15:0]  low;
    logic [255:0] lines;
    logic         high_in;
    logic         low_in;
    for (int k = 0; k < 16; k++) begin
      high[k] = valid && (tag[7:4] == 4'(k));
      low[k]  = (tag[3:0] == 4'(k));
    end
    for (int k = 0; k < 256; k++) begin
      high_in = high[k / 16];
      low_in  = low[k % 16];
      if (path == fault_path && k == fault_line && fault_pin == 1)
        high_in = faulted(high_in, fault_value);
      if (path == fault_path && k == fault_line && fault_pin == 2)
        low_in = faulted(low_in, fault_value);
      lines[k] = high_in && low_in;
      if (path == fault_path && k == fault_line && fault_pin == 0)
        lines[k] = faulted(lines[k], fault_value);
    end
    return lines;
  endfunction
"""

FAULTY_HIT = ("  assign done_hit    = decoded_faulty(done0_valid, done0_tag, 0, fault_path, fault_line, fault_pin, fault_value) |\n"
              "                       decoded_faulty(done1_valid, done1_tag, 1, fault_path, fault_line, fault_pin, fault_value);\n")


def main():
    path = sys.argv[1]
    with open(path) as source:
        text = source.read()

    # Replace the done decode, and only it
    if text.count(DONE_HIT) != 1:
        sys.exit(f"fault: {path} has no single done decode to replace")
    text = text.replace(DONE_HIT, FAULTY.lstrip("\n") + "\n" + FAULTY_HIT)

    with open(path, "w") as output:
        output.write(text)
    print(f"fault: {path} takes a done decode fault from +decode_path, +decode_line, +decode_pin and +decode_value")


if __name__ == "__main__":
    main()
