// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 18;
  localparam int DOMAINS = 3;
  localparam int PAIR_BITS = 36;
  localparam int RUN_EXTRA = 64;
  localparam int MARGIN = 16;
  localparam int WINDOW = 64;
  localparam int MAX_SHIFTS = 8192;
  localparam realtime PERIOD = 10.0;

  // Ports
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         tb_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  wire  [17:0]  scan_out;
  wire          req_in_ready;
  wire          inv_out_valid;
  wire  [255:0] inv_out_data;
  wire  [4:0]   inv_out_port;
  wire          cpl_in_ready;
  wire          cpl_out_valid;
  wire  [127:0] cpl_out_data;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;

  hollandite_inv dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .req_in_valid   (1'b0),
    .req_in_ready   (req_in_ready),
    .req_in_data    (256'b0),
    .inv_out_valid  (inv_out_valid),
    .inv_out_ready  (1'b1),
    .inv_out_data   (inv_out_data),
    .inv_out_port   (inv_out_port),
    .pd_count       (384'b0),
    .cpl_in_valid   (1'b0),
    .cpl_in_ready   (cpl_in_ready),
    .cpl_in_data    (256'b0),
    .cpl_out_valid  (cpl_out_valid),
    .cpl_out_ready  (1'b1),
    .cpl_out_data   (cpl_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .tb_clk         (tb_clk),
    .tb_rst_n       (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain table
  string domain_name [DOMAINS] = '{"core_clk", "ring_clk", "tb_clk"};
  int    chain_domain [CHAINS];
  int    chain_length [CHAINS];
  bit    chain_listed [CHAINS];

  // Streams and results
  bit    stimulus [CHAINS][MAX_SHIFTS];
  logic  response [CHAINS][MAX_SHIFTS];
  int    shifts [CHAINS];
  bit    moved [CHAINS];
  int    seen_length [CHAINS];
  bit    seen_inverted [CHAINS];
  bit    chain_pass [CHAINS];
  int    report;

  // Print a line and copy it to the report
  function automatic void note(string text);
    $display("%s", text);
    if (report != 0)
      $fdisplay(report, "%s", text);
    $fflush();
  endfunction

  function automatic int domain_of(string name);
    for (int domain = 0; domain < DOMAINS; domain++)
      if (domain_name[domain] == name)
        return domain;
    return -1;
  endfunction

  // Read the chain list written by placement
  function automatic string read_chains(string path);
    int    file;
    string line;
    string clock;
    int    index;
    int    length;
    int    current = -1;
    int    flops = 0;

    file = $fopen(path, "r");
    if (file == 0)
      return $sformatf("cannot open %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d %s %d", index, clock, length) == 3) begin
        if (current >= 0 && flops != chain_length[current])
          return $sformatf("chain %0d lists %0d flops, header says %0d", current, flops, chain_length[current]);
        if (index < 0 || index >= CHAINS || chain_listed[index])
          return $sformatf("chain %0d is out of range or listed twice", index);
        if (domain_of(clock) < 0 || length < 1 || PAIR_BITS + 2 * length + RUN_EXTRA + MARGIN > MAX_SHIFTS)
          return $sformatf("chain %0d has clock %s and length %0d", index, clock, length);
        chain_listed[index] = 1'b1;
        chain_domain[index] = domain_of(clock);
        chain_length[index] = length;
        current = index;
        flops = 0;
      end else if (line.len() > 2 && line.substr(0, 1) == "  ") begin
        flops++;
      end
    end
    $fclose(file);
    if (current >= 0 && flops != chain_length[current])
      return $sformatf("chain %0d lists %0d flops, header says %0d", current, flops, chain_length[current]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_listed[chain])
        return $sformatf("chain %0d is missing", chain);
      if (chain_domain[chain] != (chain < 16 ? 0 : chain - 15))
        return $sformatf("chain %0d is on %s", chain, domain_name[chain_domain[chain]]);
    end
    return "";
  endfunction

  // Walking pair, then a PRBS31 run seeded per chain
  function automatic void make_stimulus(int chain, int count);
    bit [30:0] lfsr;
    bit        value;

    lfsr = 31'h2b5c_1e37 ^ (31'(chain + 1) * 31'h0019_6a4d);
    for (int shift = 0; shift < count; shift++) begin
      if (shift < 8)
        value = 1'b0;
      else if (shift < 10)
        value = 1'b1;
      else if (shift < 18)
        value = 1'b0;
      else if (shift < 26)
        value = 1'b1;
      else if (shift < 28)
        value = 1'b0;
      else if (shift < PAIR_BITS)
        value = 1'b1;
      else begin
        value = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
      stimulus[chain][shift] = value;
    end
  endfunction

  function automatic bit stream_matches(int chain, int delay, bit inverted);
    for (int shift = delay; shift < shifts[chain]; shift++)
      if (response[chain][shift] !== (stimulus[chain][shift - delay] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic set_clock(int domain, logic level);
    case (domain)
      0: core_clk = level;
      1: ring_clk = level;
      default: tb_clk = level;
    endcase
  endtask

  // Shift every chain of one domain while the other clocks stand still
  task automatic shift_domain(int domain);
    int          count = 0;
    int          first = -1;
    int          last = -1;
    logic [17:0] held;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_domain[chain] != domain)
        continue;
      if (first < 0)
        first = chain;
      last = chain;
      if (PAIR_BITS + 2 * chain_length[chain] + RUN_EXTRA + MARGIN > count)
        count = PAIR_BITS + 2 * chain_length[chain] + RUN_EXTRA + MARGIN;
    end
    for (int chain = first; chain <= last; chain++) begin
      make_stimulus(chain, count);
      shifts[chain] = count;
    end
    note($sformatf("scan: shifting chains %0d to %0d on %s, %0d shifts", first, last, domain_name[domain], count));

    held = scan_out;
    for (int shift = 0; shift < count; shift++) begin
      for (int chain = first; chain <= last; chain++)
        scan_in[chain] = stimulus[chain][shift];
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_domain[chain] == domain)
          response[chain][shift] = scan_out[chain];
        else if (scan_out[chain] !== held[chain])
          moved[chain] = 1'b1;
      end
      #(PERIOD / 4);
      set_clock(domain, 1'b1);
      #(PERIOD / 2);
      set_clock(domain, 1'b0);
      if (shift > 0 && shift % 250 == 0) begin
        $display("scan: %s shift %0d of %0d", domain_name[domain], shift, count);
        $fflush();
      end
    end
  endtask

  // Find the delay at which the stream comes out, with its polarity
  function automatic void measure(int chain);
    bit expected_inverted = chain_length[chain][0];

    chain_pass[chain] = !moved[chain] && stream_matches(chain, chain_length[chain], expected_inverted);
    seen_length[chain] = -1;
    seen_inverted[chain] = 1'b0;
    for (int delay = 0; delay + WINDOW <= shifts[chain]; delay++) begin
      if (stream_matches(chain, delay, delay[0])) begin
        seen_length[chain] = delay;
        return;
      end
    end
    for (int delay = 0; delay + WINDOW <= shifts[chain]; delay++) begin
      if (stream_matches(chain, delay, !delay[0])) begin
        seen_length[chain] = delay;
        seen_inverted[chain] = 1'b1;
        return;
      end
    end
  endfunction

  initial begin
    string chains_path;
    string report_path;
    string netlist_path;
    string problem;
    string failed;
    int    failures;

    if (!$value$plusargs("chains=%s", chains_path))
      chains_path = "build/flow/place/scan_chains.txt";
    if (!$value$plusargs("netlist=%s", netlist_path))
      netlist_path = "(not given)";
    if ($value$plusargs("report=%s", report_path))
      report = $fopen(report_path, "w");

    note("Scan shift run");
    note($sformatf("netlist  %s", netlist_path));
    note($sformatf("chains   %s", chains_path));
    note($sformatf("pattern  %0d-bit walking pair, then a PRBS31 run of chain length plus %0d bits, %0d extra shifts",
                   PAIR_BITS, RUN_EXTRA, MARGIN));
    note("clocks   10 ns, one domain at a time, the other two stopped low");

    problem = read_chains(chains_path);
    if (problem != "") begin
      note($sformatf("SCAN FAIL chain list: %s", problem));
      $finish(0);
    end

    // Enter shift mode with every clock low
    scan_en = 1'b1;
    #(2 * PERIOD);

    for (int domain = 0; domain < DOMAINS; domain++)
      shift_domain(domain);

    // Compare each chain's output with its own stream
    failures = 0;
    failed = "";
    note("");
    note("chain  clock     expected  seen      result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string seen;
      string result;

      measure(chain);
      if (seen_length[chain] < 0)
        seen = "none";
      else if (seen_inverted[chain])
        seen = $sformatf("%0d inv", seen_length[chain]);
      else
        seen = $sformatf("%0d", seen_length[chain]);
      result = "FAIL";
      if (chain_pass[chain])
        result = "PASS";
      if (moved[chain])
        result = {result, " (moved while its clock was stopped)"};
      note($sformatf("%-5d  %-8s  %-8d  %-8s  %s", chain, domain_name[chain_domain[chain]],
                     chain_length[chain], seen, result));
      if (!chain_pass[chain]) begin
        failures++;
        failed = {failed, $sformatf(" %0d", chain)};
      end
    end

    if (failures == 0)
      note("SCAN PASS");
    else if (failures == 1)
      note($sformatf("SCAN FAIL chain%s", failed));
    else
      note($sformatf("SCAN FAIL chains%s", failed));
    if (report != 0)
      $fclose(report);
    $finish(0);
  end

endmodule
