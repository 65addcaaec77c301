// Reset and unknown-value testbench
`timescale 1ns/1ps

module xprop_tb;

  localparam int CONTROLS = 5;
  localparam int CHAINS = 18;
  localparam int DOMAINS = 3;

  // Ports
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         tb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         tb_rst_n = 1'b0;
  logic [255:0] req_in_data = 'x;
  logic [255:0] cpl_in_data = 'x;
  logic [7:0]   ring_in_data = 'x;
  logic [17:0]  scan_in = 'x;
  wire          req_in_ready;
  wire          inv_out_valid;
  wire  [255:0] inv_out_data;
  wire  [4:0]   inv_out_port;
  wire          cpl_in_ready;
  wire          cpl_out_valid;
  wire  [127:0] cpl_out_data;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  wire  [17:0]  scan_out;

  hollandite_inv dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .req_in_valid   (1'b0),
    .req_in_ready   (req_in_ready),
    .req_in_data    (req_in_data),
    .inv_out_valid  (inv_out_valid),
    .inv_out_ready  (1'b1),
    .inv_out_data   (inv_out_data),
    .inv_out_port   (inv_out_port),
    .pd_count       (384'b0),
    .cpl_in_valid   (1'b0),
    .cpl_in_ready   (cpl_in_ready),
    .cpl_in_data    (cpl_in_data),
    .cpl_out_valid  (cpl_out_valid),
    .cpl_out_ready  (1'b1),
    .cpl_out_data   (cpl_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .tb_clk         (tb_clk),
    .tb_rst_n       (tb_rst_n),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks at their functional periods, with offsets so that no edges meet
  initial begin
    #0.2;
    forever begin
      core_clk = 1'b1;
      #0.555;
      core_clk = 1'b0;
      #0.556;
    end
  end

  initial begin
    #1.0;
    forever begin
      ring_clk = 1'b1;
      #4.0;
      ring_clk = 1'b0;
      #4.0;
    end
  end

  initial begin
    #3.0;
    forever begin
      tb_clk = 1'b1;
      #10.0;
      tb_clk = 1'b0;
      #10.0;
    end
  end

  // Resets low from time zero for their minimum times
  realtime reset_end [DOMAINS] = '{32.0, 32.0, 80.0};
  string   domain_name [DOMAINS] = '{"core_clk", "ring_clk", "tb_clk"};

  initial begin
    #(reset_end[0]) core_rst_n = 1'b1;
  end

  initial begin
    #(reset_end[1]) ring_rst_n = 1'b1;
  end

  initial begin
    #(reset_end[2]) tb_rst_n = 1'b1;
  end

  // Control outputs and their clocks
  string   control_name [CONTROLS];
  int      control_domain [CONTROLS];
  int      samples [CONTROLS];
  int      unknowns [CONTROLS];
  realtime first_unknown [CONTROLS];

  function automatic logic control_value(int index);
    case (index)
      0: return req_in_ready;
      1: return inv_out_valid;
      2: return cpl_in_ready;
      3: return cpl_out_valid;
      default: return ring_out_frame;
    endcase
  endfunction

  initial begin
    control_name[0] = "req_in_ready";
    control_name[1] = "inv_out_valid";
    control_name[2] = "cpl_in_ready";
    control_name[3] = "cpl_out_valid";
    control_name[4] = "ring_out_frame";
    control_domain[4] = 1;
  end

  // Scan outputs
  // Without +scan_out_low each carries the last flop of its chain, so its unknowns are listed but not failed.
  // With it each must be 0 at every sample, as it is once scan_en gates the chain's last flop.
  bit      scan_out_low;
  int      scan_samples [CHAINS];
  int      scan_unknowns [CHAINS];
  int      scan_nonzeros [CHAINS];
  bit      scan_unknown_now [CHAINS];
  realtime scan_last_unknown [CHAINS];
  realtime scan_first_bad [CHAINS];
  string   last_flop [CHAINS];

  function automatic int chain_domain(int chain);
    if (chain < 16)
      return 0;
    return chain - 15;
  endfunction

  // Read the last flop of each chain from the chain list
  function automatic void read_last_flops(string path);
    int    file;
    string line;
    string name;
    string clock;
    int    index = -1;
    int    length;

    for (int chain = 0; chain < CHAINS; chain++)
      last_flop[chain] = "(not in the chain list)";
    file = $fopen(path, "r");
    if (file == 0)
      return;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d %s %d", index, clock, length) == 3)
        continue;
      if (index < 0 || index >= CHAINS || line.len() < 3 || line.substr(0, 1) != "  ")
        continue;
      void'($sscanf(line, "%s", name));
      last_flop[index] = "";
      for (int position = 0; position < name.len(); position++)
        if (name.substr(position, position) != "\\")
          last_flop[index] = {last_flop[index], name.substr(position, position)};
    end
    $fclose(file);
  endfunction

  // Data outputs, known whenever their valid is high
  localparam int DATA = 4;
  string   data_name [DATA] = '{"inv_out_data", "inv_out_port", "cpl_out_data", "ring_out_data"};
  string   qualifier_name [DATA] = '{"inv_out_valid", "inv_out_valid", "cpl_out_valid", "ring_out_frame"};
  int      data_domain [DATA] = '{0, 0, 0, 1};
  int      valid_samples [DATA];
  int      data_unknowns [DATA];
  int      idle_unknowns [DATA];
  realtime first_data_unknown [DATA];

  function automatic logic data_known(int index);
    case (index)
      0: return !$isunknown(inv_out_data);
      1: return !$isunknown(inv_out_port);
      2: return !$isunknown(cpl_out_data);
      default: return !$isunknown(ring_out_data);
    endcase
  endfunction

  function automatic logic data_qualifier(int index);
    case (index)
      0, 1: return inv_out_valid;
      2: return cpl_out_valid;
      default: return ring_out_frame;
    endcase
  endfunction

  // Check the outputs of one domain at a rising edge of its clock
  function automatic void check_domain(int domain);
    logic value;
    logic qualifier;
    logic known;

    if ($realtime < reset_end[domain])
      return;
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_domain[index] != domain)
        continue;
      samples[index]++;
      value = control_value(index);
      if ($isunknown(value)) begin
        if (unknowns[index] == 0)
          first_unknown[index] = $realtime;
        unknowns[index]++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_domain(chain) != domain)
        continue;
      scan_samples[chain]++;
      value = scan_out[chain];
      if (value !== 1'b0 && scan_unknowns[chain] + scan_nonzeros[chain] == 0)
        scan_first_bad[chain] = $realtime;
      scan_unknown_now[chain] = $isunknown(value);
      if (scan_unknown_now[chain]) begin
        scan_unknowns[chain]++;
        scan_last_unknown[chain] = $realtime;
      end else if (value) begin
        scan_nonzeros[chain]++;
      end
    end
    for (int index = 0; index < DATA; index++) begin
      if (data_domain[index] != domain)
        continue;
      qualifier = data_qualifier(index);
      known = data_known(index);
      if (qualifier === 1'b1) begin
        valid_samples[index]++;
        if (!known) begin
          if (data_unknowns[index] == 0)
            first_data_unknown[index] = $realtime;
          data_unknowns[index]++;
        end
      end else if (!known) begin
        idle_unknowns[index]++;
      end
    end
  endfunction

  always @(posedge core_clk) check_domain(0);
  always @(posedge ring_clk) check_domain(1);
  always @(posedge tb_clk) check_domain(2);

  int report;

  // Print a line and copy it to the report
  function automatic void note(string text);
    $display("%s", text);
    if (report != 0)
      $fdisplay(report, "%s", text);
    $fflush();
  endfunction

  initial begin
    string   report_path;
    string   netlist_path;
    string   chains_path;
    string   known;
    string   failed;
    string   first;
    realtime end_time;
    int      failures;

    if (!$value$plusargs("end_ns=%f", end_time))
      end_time = 600.0;
    if (!$value$plusargs("netlist=%s", netlist_path))
      netlist_path = "(not given)";
    if ($value$plusargs("report=%s", report_path))
      report = $fopen(report_path, "w");
    if (!$value$plusargs("chains=%s", chains_path))
      chains_path = "build/flow/place/scan_chains.txt";
    read_last_flops(chains_path);
    scan_out_low = $test$plusargs("scan_out_low");

    note("Reset run with unknown values");
    note($sformatf("netlist  %s", netlist_path));
    note("clocks   core_clk 1.111 ns, ring_clk 8 ns, tb_clk 20 ns, all running from time zero");
    note("resets   low from time zero, core_rst_n and ring_rst_n to 32 ns, tb_rst_n to 80 ns");
    note("inputs   valids low, readies high, scan_en low, ring frame low, pd_count zero");
    note("         req_in_data, cpl_in_data, ring_in_data and scan_in unknown");
    note("control  req_in_ready, inv_out_valid, cpl_in_ready, cpl_out_valid, ring_out_frame");
    note("data     inv_out_data and inv_out_port, cpl_out_data, ring_out_data, while their valid or frame is high");
    if (scan_out_low)
      note("scan     scan_out[17:0] must be 0 with scan_en low, from the end of its domain's reset (+scan_out_low)");
    else
      note("scan     scan_out[17:0] carries the last flop of each chain, so its unknowns are listed as INFO");
    note($sformatf("checks   every rising edge of each output's clock from the end of its reset to %0.1f ns", end_time));

    for (int step = 100; step < end_time; step += 100) begin
      #(step - $realtime);
      $display("xprop: %0d ns", step);
      $fflush();
    end
    #(end_time - $realtime);

    // Control outputs
    failures = 0;
    failed = "";
    note("");
    note("control output   clock     from (ns)  samples  unknown  first unknown (ns)  result");
    for (int index = 0; index < CONTROLS; index++) begin
      logic pass;

      pass = samples[index] > 0 && unknowns[index] == 0;
      first = "-";
      if (unknowns[index] != 0)
        first = $sformatf("%0.3f", first_unknown[index]);
      note($sformatf("%-15s  %-8s  %-9.1f  %-7d  %-7d  %-18s  %s", control_name[index],
                     domain_name[control_domain[index]], reset_end[control_domain[index]],
                     samples[index], unknowns[index], first, pass ? "PASS" : "FAIL"));
      if (!pass) begin
        failures++;
        failed = {failed, " ", control_name[index]};
      end
    end

    // Data outputs
    note("");
    note("data output      qualifier       qualified samples  unknown  first unknown (ns)  unknown while low");
    for (int index = 0; index < DATA; index++) begin
      first = "-";
      if (data_unknowns[index] != 0)
        first = $sformatf("%0.3f", first_data_unknown[index]);
      note($sformatf("%-15s  %-14s  %-17d  %-7d  %-18s  %0d", data_name[index], qualifier_name[index],
                     valid_samples[index], data_unknowns[index], first, idle_unknowns[index]));
      if (data_unknowns[index] != 0) begin
        failures++;
        failed = {failed, " ", data_name[index]};
      end
    end

    // Scan outputs, held low or listed
    note("");
    if (scan_out_low) begin
      note("scan output   clock     from (ns)  samples  unknown  nonzero  first bad (ns)  result");
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic  pass;
        string name;

        pass = scan_samples[chain] > 0 && scan_unknowns[chain] == 0 && scan_nonzeros[chain] == 0;
        name = $sformatf("scan_out[%0d]", chain);
        first = "-";
        if (scan_unknowns[chain] + scan_nonzeros[chain] != 0)
          first = $sformatf("%0.3f", scan_first_bad[chain]);
        note($sformatf("%-12s  %-8s  %-9.1f  %-7d  %-7d  %-7d  %-14s  %s", name, domain_name[chain_domain(chain)],
                       reset_end[chain_domain(chain)], scan_samples[chain], scan_unknowns[chain], scan_nonzeros[chain],
                       first, pass ? "PASS" : "FAIL"));
        if (!pass) begin
          failures++;
          failed = {failed, " ", name};
        end
      end
    end else begin
      known = "";
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_samples[chain] > 0 && scan_unknowns[chain] == 0) begin
          known = {known, $sformatf(" %0d", chain)};
        end else if (scan_unknown_now[chain]) begin
          note($sformatf("INFO scan_out[%0d] unknown in %0d of %0d samples, to the end, chain %0d ends on %s", chain,
                         scan_unknowns[chain], scan_samples[chain], chain, last_flop[chain]));
        end else begin
          note($sformatf("INFO scan_out[%0d] unknown in %0d of %0d samples, known after %0.3f ns, chain %0d ends on %s",
                         chain, scan_unknowns[chain], scan_samples[chain], scan_last_unknown[chain], chain,
                         last_flop[chain]));
        end
      end
      note($sformatf("INFO scan_out known at every sample:%s", known));
    end

    if (failures == 0)
      note("XPROP PASS");
    else
      note($sformatf("XPROP FAIL on%s", failed));
    if (report != 0)
      $fclose(report);
    $finish(0);
  end

endmodule
