// Staging memory full: held answers, intake and the sender's queue

  // Step a quiet port's posted-drain count to a value, at most 256 a cycle
  task automatic move_drain(int port, logic [11:0] value, int steps);
    logic [11:0] start;
    logic [11:0] distance;
    start = drained[port];
    distance = value - start;
    for (int step = 1; step <= steps; step++) begin
      @(posedge core_clk);
      drained[port] = start + 12'((int'(distance) * step) / steps);
      posted[port] = drained[port];
      pd_count[12*port +: 12] <= drained[port];
      model.drain_update(port, drained[port], cycle + 1);
    end
  endtask

  // Hold cpl_out and send empty-mask requests until the block refuses them
  task automatic fill_staging(int count, int limit, output bit full);
    longint start;
    cpl_hold_low = 1 << 30;
    for (int index = 0; index < count; index++)
      send_empty();
    start = cycle;
    while (full_stall < FULL_SETTLE && cycle - start < limit)
      @(posedge core_clk);
    full = full_stall >= FULL_SETTLE;
  endtask

  // Wait for one request's completion, and tell whether it came in time and without the timed-out bit
  task automatic wait_completion(int serial, int limit, output bit done);
    longint start;
    start = cycle;
    while (!completion_cycle_of.exists(serial) && cycle - start < limit)
      @(posedge core_clk);
    done = completion_cycle_of.exists(serial) && !completion_timed_out_of[serial];
  endtask

  // A request still waiting after a failed round is freed by stepping the count once more around the wrap
  task automatic release_stuck(int port, int serial);
    if (!completion_cycle_of.exists(serial))
      move_drain(port, drained[port] + 12'd2000, 8);
    wait_idle(20000, "after a held answer");
  endtask

  // Answers held by the block while the staging memory is full, and drains that come meanwhile
  task automatic test_held_drain();
    localparam int PORT = 7;
    inv_request request;
    inv_target  target;
    inv_request second;
    int         serial;
    int         other;
    int         fill_count;
    int         taken_before;
    int         hung[3];
    int         held[3];
    int         rounds[3];
    longint     start;
    logic [11:0] stamp;
    bit         full;
    bit         done;
    bring_up(16'hff00, 32, 16'h4d01, 32);
    port_counts(PORT, 12'd3000);
    wait_quiet_wait();
    hung = '{default: 0};
    held = '{default: 0};
    rounds = '{default: 0};

    // Count the empty-mask requests that fill the staging memory
    taken_before = requests_taken;
    fill_staging(330, 4000, full);
    fill_count = requests_taken - taken_before;
    cpl_hold_low = 0;
    wait_idle(20000, "staging fill count");
    check(full, "setup", $sformatf("staging memory full after %0d empty-mask requests with cpl_out held", fill_count));

    // Case a: a parked answer drains while the memory is full, then the count runs 2100 past it.
    // In odd rounds ports 8 and 9 drain parked answers just before, so that both replay candidates are taken.
    for (int round = 0; round < 12; round++) begin
      rounds[0]++;
      stamp = drained[PORT] + 12'd10;
      posted[PORT] = stamp;
      serial = send_single_serial(PORT);
      wait_sent(serial, request);
      target = request.targets[0];
      while (!target.answered)
        @(posedge core_clk);
      if (round % 2 == 1) begin
        for (int port = 8; port <= 9; port++) begin
          port_bump[port] = 1;
          port_drain_hold[port] = 1'b1;
          send_single(port);
        end
        while (model.parked[8].size() == 0 || model.parked[9].size() == 0)
          @(posedge core_clk);
      end
      cpl_hold_low = 1 << 30;
      for (int index = 0; index < 300; index++)
        send_single(10 + index % 22);
      start = cycle;
      while (full_stall < 64 && cycle - start < 8000)
        @(posedge core_clk);
      for (int port = 8; port <= 9; port++) begin
        port_bump[port] = 0;
        port_drain_hold[port] = 1'b0;
      end
      wait_cycles(12);
      move_drain(PORT, stamp, 1);
      wait_cycles(61 + round % 4);
      move_drain(PORT, stamp + 12'd2100, 9);
      wait_cycles(300);
      cpl_hold_low = 0;
      wait_completion(serial, 4000, done);
      if (!done) begin
        hung[0]++;
        note($sformatf("held_drain: case a round %0d, request %04h did not complete", round, serial));
      end
      release_stuck(PORT, serial);
    end
    check(hung[0] == 0, "held drain", $sformatf("case a: %0d of %0d requests whose parked answer drained while the staging memory was full did not complete",
                                                hung[0], rounds[0]));

    // Case b: a drained answer taken as the memory fills, then the count runs 2100 past it
    port_answer_send[PORT] = -1;
    for (int round = 0; round < 8; round++) begin
      rounds[1]++;
      serial = send_single_serial(PORT);
      wait_sent(serial, request);
      target = request.targets[0];
      taken_before = requests_taken;
      cpl_hold_low = 1 << 30;
      for (int index = 0; index < 330; index++)
        send_empty();

      // Offer the answer a few requests before the memory fills, or once it is full
      start = cycle;
      while ((round < 6 ? requests_taken - taken_before < fill_count - 2 * (5 - round) : full_stall < 8) &&
             cycle - start < 4000)
        @(posedge core_clk);
      add_forced(PORT, target.itag, target, cycle);
      start = cycle;
      while (!target.answered && cycle - start < 200)
        @(posedge core_clk);
      if (target.answered) begin
        if (full_stall > 0)
          held[1]++;
        move_drain(PORT, drained[PORT] + 12'd2100, 9);
        wait_cycles(300);
      end else begin
        note($sformatf("held_drain: case b round %0d, answer not taken while the staging memory was full", round));
      end
      cpl_hold_low = 0;
      wait_completion(serial, 4000, done);
      if (!done) begin
        hung[1]++;
        note($sformatf("held_drain: case b round %0d, request %04h did not complete", round, serial));
      end
      release_stuck(PORT, serial);
    end
    check(hung[1] == 0, "held drain",
          $sformatf("case b: %0d of %0d requests did not complete, whose drained answer was taken as the staging memory filled (%0d while it was full)",
                    hung[1], rounds[1], held[1]));

    // Case c: two parked answers drain while the memory is full, then the count runs 2100 past them
    port_answer_send[PORT] = 0;
    for (int round = 0; round < 6; round++) begin
      rounds[2]++;
      stamp = drained[PORT];
      posted[PORT] = stamp + 12'd10;
      other = send_single_serial(PORT);
      wait_sent(other, request);
      while (!request.targets[0].answered)
        @(posedge core_clk);
      posted[PORT] = stamp + 12'd20;
      serial = send_single_serial(PORT);
      wait_sent(serial, second);
      while (!second.targets[0].answered)
        @(posedge core_clk);
      fill_staging(330, 4000, full);
      move_drain(PORT, stamp + 12'd20, 1);
      wait_cycles(4 + 12 * round);
      move_drain(PORT, stamp + 12'd2120, 9);
      wait_cycles(300);
      cpl_hold_low = 0;
      wait_completion(serial, 4000, done);
      if (!done || !completion_cycle_of.exists(other)) begin
        hung[2]++;
        note($sformatf("held_drain: case c round %0d, requests %04h and %04h did not both complete", round, other,
                       serial));
      end
      release_stuck(PORT, serial);
    end
    check(hung[2] == 0, "held drain",
          $sformatf("case c: %0d of %0d pairs of parked answers did not both complete after draining while the staging memory was full",
                    hung[2], rounds[2]));
    check_counters("held_drain");
  endtask

  // No acknowledgement taken while the staging memory is full, and none outlives its ITAG's quarantine
  task automatic test_full_intake();
    localparam int PORT = 11;
    localparam int QUIET = 32;
    inv_request first;
    inv_request request;
    int         serial_a;
    int         serial_b;
    int         others[$];
    int         itag;
    int         reissue_tick;
    longint     acks_before;
    longint     offered_before;
    bit         full;
    bit         full_at_offer;
    bring_up(400, QUIET, 16'h3c01, 32);
    port_delay[PORT] = 4;
    port_answer_send[PORT] = -1;
    wait_quiet_wait();

    // Request A and 31 more take every ITAG of the port, B waits for one
    note($sformatf("full_intake: port %0d drops every send but A's reissue, T 400 Q %0d", PORT, QUIET));
    serial_a = send_single_serial(PORT);
    serial_answer_send[serial_a] = 2;
    wait_sent(serial_a, first);
    itag = first.targets[0].itag;
    for (int index = 0; index < 31; index++)
      others.push_back(send_single_serial(PORT));
    while (model.outstanding_on_port(PORT) < 32)
      @(posedge core_clk);
    serial_b = send_single_serial(PORT);
    serial_answer_send[serial_b] = 0;
    while (!model.live.exists(serial_b))
      @(posedge core_clk);

    // Fill most of the staging memory before A's reissue
    cpl_hold_low = 1 << 30;
    for (int index = 0; index < 240; index++)
      send_empty();

    // A's reissue is answered at once, and B's own answer will come long after the hold
    while (first.targets[0].sends < 2)
      @(posedge core_clk);
    reissue_tick = tick;
    port_slow_mask[PORT][itag] = 1'b1;
    port_slow_delay[PORT] = 3000;
    while (!first.targets[0].done)
      @(posedge core_clk);
    for (int index = 0; index < 90; index++)
      send_empty();

    // The second answer to A's ITAG comes 22 ticks after the reissue, with the memory full
    while (tick < reissue_tick + 22)
      @(posedge core_clk);
    full_at_offer = full_stall >= FULL_SETTLE;
    acks_before = full_acks;
    offered_before = full_offered;
    add_stray(PORT, itag, 1, cycle);
    while (tick < reissue_tick + 22 + 2 * QUIET + 20)
      @(posedge core_clk);
    note($sformatf("full_intake: hold released, %0d acknowledgements taken in %0d cycles offered while full",
                   full_acks - acks_before, full_offered - offered_before));
    cpl_hold_low = 0;
    check(full_at_offer, "setup", $sformatf("staging memory full when the second answer to ITAG %0d was offered", itag));
    check(full_acks == acks_before, "full intake",
          $sformatf("%0d acknowledgements taken while the staging memory was full", full_acks - acks_before));
    wait_idle(200000, "quarantine and a held answer");

    // B completes only after port's own answer to it
    check(completion_cycle_of.exists(serial_b) && !completion_timed_out_of[serial_b] &&
          own_answer_cycle.exists(serial_b) && own_answer_cycle[serial_b] < completion_cycle_of[serial_b],
          "quarantine", $sformatf("request B completed %0s its own answer, timed-out bit %0b",
                                  !completion_cycle_of.exists(serial_b) ? "never, waiting for" :
                                  own_answer_cycle.exists(serial_b) &&
                                  own_answer_cycle[serial_b] < completion_cycle_of[serial_b] ? "after" : "before",
                                  completion_timed_out_of.exists(serial_b) ? completion_timed_out_of[serial_b] : 1'b0));
    serial_answer_send.delete(serial_a);
    serial_answer_send.delete(serial_b);
    port_slow_mask[PORT] = '0;
    port_answer_send[PORT] = 0;
    port_delay[PORT] = 20;

    // Answers offered for well over 100 cycles while the memory is full
    for (int port = 12; port < 28; port++)
      port_delay[port] = 1500;
    for (int index = 0; index < 64; index++)
      send_single(12 + index % 16);
    while (model.in_use < 64)
      @(posedge core_clk);
    acks_before = full_acks;
    offered_before = full_offered;
    fill_staging(330, 4000, full);
    wait_cycles(2000);
    note($sformatf("full_intake: %0d of %0d cycles with an answer offered while full saw it taken",
                   full_acks - acks_before, full_offered - offered_before));
    check(full && full_offered - offered_before > 100 && full_acks == acks_before, "full intake",
          $sformatf("%0d acknowledgements taken over %0d cycles of answers offered while the staging memory was full",
                    full_acks - acks_before, full_offered - offered_before));
    cpl_hold_low = 0;
    wait_idle(20000, "answers held while full");
    for (int port = 12; port < 28; port++)
      port_delay[port] = 20;
    check_counters("full_intake");
  endtask

  // Long holds of cpl_out while answers, replays and empty-mask requests keep coming
  task automatic test_tx_queue();
    localparam int HOLDS = 10;
    longint formed;
    int     length;
    bring_up(16'hff00, 32, 16'h7a01, 32);
    for (int port = 0; port < 32; port++) begin
      port_delay[port] = port < 16 ? 2200 : 8 + $urandom_range(40);
      port_jitter[port] = $urandom_range(16);
      port_merge[port] = port % 2 == 0;
      port_bump[port] = port >= 16 && port < 24;
    end
    wait_quiet_wait();
    note($sformatf("tx_queue: %0d holds of cpl_out_ready of 2000 to 12000 cycles, answers, replays and empty-mask requests released together",
                   HOLDS));

    for (int hold = 0; hold < HOLDS; hold++) begin

      // Park answers on ports 16 to 23 and send requests that ports 0 to 15 answer late
      for (int port = 16; port < 24; port++)
        port_drain_hold[port] = 1'b1;
      for (int index = 0; index < 48; index++)
        send_single(16 + index % 8);
      for (int index = 0; index < 96; index++)
        send_single(index % 16);
      for (int index = 0; index < 24; index++)
        send_single(24 + index % 8);
      while (request_queue.size() > 0)
        @(posedge core_clk);

      // Hold cpl_out while empty-mask requests and the late answers wait, and drain the parked ones near the end
      length = 2000 + $urandom_range(10000);
      cpl_hold_low = length;
      for (int index = 0; index < 400 + $urandom_range(200); index++)
        send_empty();
      while (cpl_hold_low > 200)
        @(posedge core_clk);
      for (int port = 16; port < 24; port++)
        port_drain_hold[port] = 1'b0;
      while (cpl_hold_low > 0)
        @(posedge core_clk);
      wait_idle(40000, $sformatf("tx_queue hold %0d", hold));
      note($sformatf("tx_queue: hold %0d of %0d cycles done", hold, length));
    end

    formed = model.request_count - model.request_malformed;
    check(completions_taken - cpl_base == formed && model.error_count() == 0, "completion queue",
          $sformatf("%0d completions on cpl_out for %0d requests, each exactly once", completions_taken - cpl_base,
                    formed));
    check_counters("tx_queue");
  endtask
