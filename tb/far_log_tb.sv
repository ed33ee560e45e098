`timescale 1ns/1ps

module far_log_tb;

  localparam real HALF_PERIOD = 4.235;
  localparam int LOG_SIZE = 64;
  localparam int ROOM_ENTRIES = 63;
  localparam int ENTRY_LIMIT = 255;
  localparam int BATCH_SIZE = 256;
  localparam int QUIET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 20000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int RANDOM_BATCHES = 30;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [95:0]  fill_data = '1;
  logic         log_push = 1'b0;
  logic         log_batch = 1'b0;
  logic         log_chroma = 1'b0;
  logic [4:0]   log_count = '0;
  logic         log_room;
  logic [1:0]   plan_batch = '0;
  logic [1:0]   fill_batch;
  logic [3:0]   luma_count;
  logic [1:0]   luma_arriving;
  logic [1:0]   luma_pop = '0;
  logic [3:0]   chroma_count;
  logic         chroma_arriving;
  logic [1:0]   chroma_pop = '0;
  logic         chroma_420 = 1'b1;
  logic         luma_issue = 1'b0;
  logic         luma_load_a = 1'b0;
  logic         luma_a_from_head = 1'b0;
  logic         luma_load_b = 1'b0;
  logic         luma_b_from_head1 = 1'b0;
  logic         chroma_issue = 1'b0;
  logic         chroma_load_a = 1'b0;
  logic         chroma_a_from_head = 1'b0;
  logic         chroma_load_b = 1'b0;
  logic         chroma_b_from_head1 = 1'b0;
  logic [31:0]  luma_a_group;
  logic [31:0]  luma_b_group;
  logic [63:0]  chroma_a_group;
  logic [63:0]  chroma_b_group;

  ibc_far dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .log_push(log_push),
    .log_batch(log_batch),
    .log_chroma(log_chroma),
    .log_count(log_count),
    .log_room(log_room),
    .plan_batch(plan_batch),
    .fill_batch(fill_batch),
    .luma_count(luma_count),
    .luma_arriving(luma_arriving),
    .luma_pop(luma_pop),
    .chroma_count(chroma_count),
    .chroma_arriving(chroma_arriving),
    .chroma_pop(chroma_pop),
    .chroma_420(chroma_420),
    .luma_issue(luma_issue),
    .luma_load_a(luma_load_a),
    .luma_a_from_head(luma_a_from_head),
    .luma_load_b(luma_load_b),
    .luma_b_from_head1(luma_b_from_head1),
    .chroma_issue(chroma_issue),
    .chroma_load_a(chroma_load_a),
    .chroma_a_from_head(chroma_a_from_head),
    .chroma_load_b(chroma_load_b),
    .chroma_b_from_head1(chroma_b_from_head1),
    .luma_a_group(luma_a_group),
    .luma_b_group(luma_b_group),
    .chroma_a_group(chroma_a_group),
    .chroma_b_group(chroma_b_group)
  );

  always #HALF_PERIOD clk = !clk;

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // the bench drives and samples at the falling edge, so every output seen is that of the
  // current cycle and no input moves near an edge of the gated clocks

  // results
  int errors = 0;
  string phase = "reset";
  int room_limit = 0;
  int splits = 0;
  int requests_sent = 0;
  int beats_accepted = 0;
  int batch = 0;
  int odd_batches = 0;
  int odd_after_even = 0;

  task automatic finish_run();
    // a packed word whose odd half belongs to an earlier batch, or to no batch since power-up
    if (odd_after_even == 0)
      report("no batch with an odd luma count followed an even one in its pair");
    if (errors == 0) begin
      $display("PASS far_log: %0d requests, %0d beats in %0d batches, %0d new entries at the %0d-group limit, log_room fell at %0d entries, %0d batches with an odd luma count (%0d after an even one in the pair)",
               requests_sent, beats_accepted, batch + 1, splits, ENTRY_LIMIT, room_limit, odd_batches,
               odd_after_even);
      $finish;
    end
    $display("FAIL far_log: %0d failed checks, the first one above", errors);
    $fatal(1, "far_log stopped");
  endtask

  task automatic report(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR far_log %s, cycle %0d: %s", phase, cycle, message);
    if (errors == 10)
      finish_run();
  endtask

  always @(negedge clk)
    if (cycle > CYCLE_LIMIT) begin
      report("the run took too long");
      finish_run();
    end

  function automatic bit chance(input int percent);
    return $urandom % 100 < percent;
  endfunction

  // beats and their tags
  typedef struct packed {
    logic [31:0] ready_cycle;
    logic [15:0] batch;
    logic        chroma;
    logic [8:0]  index;
  } beat_record;

  localparam int BEAT_BITS = $bits(beat_record);

  function automatic logic [31:0] component_word(input beat_record beat, input int component);
    return {beat.batch[7:0], beat.chroma, 2'(component), beat.index, 12'h5a3};
  endfunction

  function automatic logic [95:0] beat_word(input beat_record beat);
    return {component_word(beat, 2), component_word(beat, 1), component_word(beat, 0)};
  endfunction

  function automatic logic [63:0] chroma_word(input beat_record beat);
    return {component_word(beat, 2), component_word(beat, 1)};
  endfunction

  function automatic string beat_name(input beat_record beat);
    string plane;

    plane = "luma";
    if (beat.chroma)
      plane = "chroma";
    return $sformatf("%s group %0d of batch %0d", plane, beat.index, beat.batch);
  endfunction

  // log model
  // whether a request joins the newest entry while that entry is the oldest and has taken no
  // beat is not fixed, so after such a request the entries are not counted until the log drains
  int entry_batch [$];
  bit entry_chroma [$];
  int entry_count [$];
  int entry_taken [$];
  bit model_certain = 1'b1;

  task automatic model_push(input int request_batch, input bit chroma, input int count);
    bit same;
    bit fits;
    bit answered;
    int newest;

    newest = entry_batch.size() - 1;
    if (newest >= 0) begin
      same = entry_batch[newest] == request_batch && entry_chroma[newest] == chroma;
      fits = entry_count[newest] + count <= ENTRY_LIMIT;
      answered = entry_taken[newest] > 0;
      if (same && !fits && !answered)
        splits++;
      if (same && fits && !answered && newest == 0)
        model_certain = 1'b0;
      if (same && fits && !answered) begin
        entry_count[newest] += count;
        return;
      end
    end
    entry_batch.push_back(request_batch);
    entry_chroma.push_back(chroma);
    entry_count.push_back(count);
    entry_taken.push_back(0);
    if (entry_batch.size() > LOG_SIZE)
      report($sformatf("the log was given a request with all %0d entries in use", LOG_SIZE));
  endtask

  task automatic model_take();
    if (entry_batch.size() == 0) begin
      report("a beat was taken with no request outstanding");
      return;
    end
    entry_taken[0]++;
    if (entry_taken[0] == entry_count[0]) begin
      void'(entry_batch.pop_front());
      void'(entry_chroma.pop_front());
      void'(entry_count.pop_front());
      void'(entry_taken.pop_front());
    end
    if (entry_batch.size() == 0)
      model_certain = 1'b1;
  endtask

  // planner side
  int batch_groups = 0;
  int plane_index [2] = '{0, 0};
  int latency_low = 2;
  int latency_high = 2;
  logic [BEAT_BITS-1:0] beats_due [$];

  always @(posedge clk)
    log_push <= 1'b0;

  task automatic send_request(input bit chroma, input int count);
    beat_record beat;
    logic [1:0] open;

    if (batch_groups + count > BATCH_SIZE)
      report("bench fault: the request does not fit its batch");

    // at most one batch ahead of the fill side, and only with room in the log
    forever begin
      @(negedge clk);
      open = 2'(batch) - fill_batch;
      if (log_room && open <= 2'd1)
        break;
    end
    log_push = 1'b1;
    log_batch = batch[0];
    log_chroma = chroma;
    log_count = 5'(count);
    requests_sent++;
    batch_groups += count;
    model_push(batch, chroma, count);

    for (int group = 0; group < count; group++) begin
      beat.ready_cycle = cycle + $urandom_range(latency_high, latency_low);
      beat.batch = 16'(batch);
      beat.chroma = chroma;
      beat.index = 9'(plane_index[chroma]);
      plane_index[chroma]++;
      beats_due.push_back(beat);
    end
  endtask

  // the planner moves to its next batch two cycles after its last request at the earliest,
  // and the fill side takes the batch as closed as soon as it sees the change. an earlier
  // change would close a batch whose last request has not reached the log yet.
  int pair_luma [2] = '{0, 0};

  task automatic close_batch();
    repeat (2) @(negedge clk);
    if (plane_index[0] % 2 == 1) begin
      odd_batches++;
      if (pair_luma[batch % 2] > 0 && pair_luma[batch % 2] % 2 == 0)
        odd_after_even++;
    end
    pair_luma[batch % 2] = plane_index[0];
    batch++;
    batch_groups = 0;
    plane_index = '{0, 0};
    plan_batch = 2'(batch);
  endtask

  // fill side
  logic [BEAT_BITS-1:0] held;
  logic [15:0] last_taken_batch = '1;
  bit holding = 1'b0;
  int fill_budget = 0;
  int fill_pause = 0;
  int luma_accepted = 0;
  int chroma_accepted = 0;
  logic [1:0] fill_batch_before = '0;
  logic [BEAT_BITS-1:0] luma_expected [$];
  logic [BEAT_BITS-1:0] chroma_expected [$];

  always @(negedge clk) begin
    beat_record beat;

    if (rst_n) begin
      if (fill_batch !== fill_batch_before && fill_batch !== fill_batch_before + 2'd1)
        report($sformatf("fill_batch went from %0d to %0d", fill_batch_before, fill_batch));
      fill_batch_before = fill_batch;

      if (!holding && beats_due.size() > 0 && fill_budget != 0 && chance(100 - fill_pause)) begin
        beat = beats_due[0];
        if (cycle >= beat.ready_cycle) begin
          held = beats_due.pop_front();
          holding = 1'b1;
          if (fill_budget > 0)
            fill_budget--;
        end
      end
      beat = held;
      fill_valid = holding;
      fill_data = holding ? beat_word(beat) : '1;

      // the first beat of a batch may be taken in the cycle that closes the batch before it
      if (holding && fill_ready) begin
        if (fill_batch !== 2'(beat.batch)
            && !(fill_batch + 2'd1 == 2'(beat.batch) && beat.batch != last_taken_batch))
          report($sformatf("%s was taken with fill_batch %0d", beat_name(beat), fill_batch));
        last_taken_batch = beat.batch;
        if (beat.chroma) begin
          chroma_expected.push_back(beat);
          chroma_accepted++;
        end else begin
          luma_expected.push_back(beat);
          luma_accepted++;
        end
        beats_accepted++;
        model_take();
        holding = 1'b0;
      end
    end
  end

  // luma reader
  int read_pause = 30;
  int luma_stage = 0;
  int luma_take = 0;
  int luma_arrived = 0;
  logic [31:0] luma_a_before;
  logic [63:0] chroma_a_before;
  logic [3:0] luma_count_before = '0;
  logic [1:0] luma_arriving_before = '0;

  always @(negedge clk) begin
    beat_record first;
    beat_record second;

    if (rst_n) begin
      if (luma_count !== luma_count_before + 4'(luma_arriving_before) - 4'(luma_pop))
        report($sformatf("luma_count is %0d after %0d with %0d arriving and %0d popped",
                         luma_count, luma_count_before, luma_arriving_before, luma_pop));
      if (luma_count > 4'd8)
        report($sformatf("luma_count is %0d", luma_count));
      if (luma_arriving) begin
        luma_arrived += int'(luma_arriving);
        if (luma_arrived > luma_accepted)
          report("a luma group arrived in the read queue before its beat was taken");
      end
      luma_count_before = luma_count;
      luma_arriving_before = luma_arriving;

      luma_issue = 1'b0;
      luma_pop = 2'd0;
      if (luma_stage == 1) begin
        luma_pop = 2'(luma_take);
        luma_stage = 2;
      end else if (luma_stage == 2) begin
        if (luma_expected.size() < luma_take) begin
          report("the luma read queue gave a group that no beat supplied");
        end else begin
          first = luma_expected.pop_front();
          if (luma_take == 2) begin
            second = luma_expected.pop_front();
            if (luma_a_group !== component_word(first, 0))
              report($sformatf("luma_a_group %h is not %s", luma_a_group, beat_name(first)));
            if (luma_b_group !== component_word(second, 0))
              report($sformatf("luma_b_group %h is not %s", luma_b_group, beat_name(second)));
            if (!chroma_420 && chroma_a_group !== chroma_word(first))
              report($sformatf("chroma_a_group %h is not the 4:4:4 chroma of %s", chroma_a_group, beat_name(first)));
            if (!chroma_420 && chroma_b_group !== chroma_word(second))
              report($sformatf("chroma_b_group %h is not the 4:4:4 chroma of %s", chroma_b_group, beat_name(second)));
          end else begin
            if (luma_a_group !== luma_a_before)
              report("luma_a_group changed in a step that did not load it");
            if (luma_b_group !== component_word(first, 0))
              report($sformatf("luma_b_group %h is not %s", luma_b_group, beat_name(first)));
            if (!chroma_420 && chroma_a_group !== chroma_a_before)
              report("chroma_a_group changed in a 4:4:4 step that did not load it");
            if (!chroma_420 && chroma_b_group !== chroma_word(first))
              report($sformatf("chroma_b_group %h is not the 4:4:4 chroma of %s", chroma_b_group, beat_name(first)));
          end
        end
        luma_stage = 0;
      end

      if (luma_stage == 0 && luma_count > 4'd0 && chance(100 - read_pause)) begin
        luma_take = luma_count >= 4'd2 && chance(50) ? 2 : 1;
        luma_issue = 1'b1;
        luma_load_a = luma_take == 2;
        luma_a_from_head = luma_take == 2;
        luma_load_b = 1'b1;
        luma_b_from_head1 = luma_take == 2;
        luma_a_before = luma_a_group;
        chroma_a_before = chroma_a_group;
        luma_stage = 1;
      end
    end
  end

  // chroma reader, 4:2:0 only
  int chroma_stage = 0;
  int chroma_take = 0;
  int chroma_arrived = 0;
  logic [63:0] chroma_a_kept;
  logic [3:0] chroma_count_before = '0;
  logic chroma_arriving_before = 1'b0;

  always @(negedge clk) begin
    beat_record first;
    beat_record second;

    if (rst_n) begin
      if (chroma_count !== chroma_count_before + 4'(chroma_arriving_before) - 4'(chroma_pop))
        report($sformatf("chroma_count is %0d after %0d with %0d arriving and %0d popped",
                         chroma_count, chroma_count_before, chroma_arriving_before, chroma_pop));
      if (chroma_count > 4'd8)
        report($sformatf("chroma_count is %0d", chroma_count));
      if (chroma_arriving) begin
        chroma_arrived++;
        if (chroma_arrived > chroma_accepted)
          report("a chroma group arrived in the read queue before its beat was taken");
      end
      chroma_count_before = chroma_count;
      chroma_arriving_before = chroma_arriving;

      chroma_issue = 1'b0;
      chroma_pop = 2'd0;
      if (chroma_stage == 1) begin
        chroma_pop = 2'(chroma_take);
        chroma_stage = 2;
      end else if (chroma_stage == 2) begin
        if (chroma_expected.size() < chroma_take) begin
          report("the chroma read queue gave a group that no beat supplied");
        end else begin
          first = chroma_expected.pop_front();
          if (chroma_take == 2) begin
            second = chroma_expected.pop_front();
            if (chroma_a_group !== chroma_word(first))
              report($sformatf("chroma_a_group %h is not %s", chroma_a_group, beat_name(first)));
            if (chroma_b_group !== chroma_word(second))
              report($sformatf("chroma_b_group %h is not %s", chroma_b_group, beat_name(second)));
          end else begin
            if (chroma_a_group !== chroma_a_kept)
              report("chroma_a_group changed in a step that did not load it");
            if (chroma_b_group !== chroma_word(first))
              report($sformatf("chroma_b_group %h is not %s", chroma_b_group, beat_name(first)));
          end
        end
        chroma_stage = 0;
      end

      if (chroma_420 && chroma_stage == 0 && chroma_count > 4'd0 && chance(100 - read_pause)) begin
        chroma_take = chroma_count >= 3'd2 && chance(50) ? 2 : 1;
        chroma_issue = 1'b1;
        chroma_load_a = chroma_take == 2;
        chroma_a_from_head = chroma_take == 2;
        chroma_load_b = 1'b1;
        chroma_b_from_head1 = chroma_take == 2;
        chroma_a_kept = chroma_a_group;
        chroma_stage = 1;
      end
    end
  end

  // phase steps
  task automatic check_room(input string where);
    bit expected;

    repeat (QUIET_CYCLES) @(negedge clk);
    if (!model_certain) begin
      report($sformatf("bench fault: %s: the number of entries is open", where));
      return;
    end
    expected = entry_batch.size() < room_limit;
    if (log_room !== expected)
      report($sformatf("%s: log_room is %b with %0d entries in the log, and it fell at %0d entries before",
                       where, log_room, entry_batch.size(), room_limit));
  endtask

  task automatic drain_beats(input int count);
    int start;

    start = cycle;
    fill_budget = count;
    while (fill_budget > 0 || holding) begin
      @(negedge clk);
      if (cycle - start > DRAIN_CYCLES) begin
        report($sformatf("the fill side stopped with %0d beats left to send", fill_budget + int'(holding)));
        finish_run();
      end
    end
  endtask

  task automatic drain_all();
    int start;

    start = cycle;
    fill_budget = -1;
    while (beats_due.size() > 0 || holding || luma_expected.size() > 0 || chroma_expected.size() > 0
           || luma_stage != 0 || chroma_stage != 0) begin
      @(negedge clk);
      if (cycle - start > DRAIN_CYCLES) begin
        report($sformatf("the far buffer stopped with %0d beats unsent and %0d luma and %0d chroma groups unread",
                         beats_due.size() + int'(holding), luma_expected.size(), chroma_expected.size()));
        finish_run();
      end
    end
    fill_budget = 0;
    if (luma_arrived != luma_accepted || chroma_arrived != chroma_accepted)
      report($sformatf("the read queues took %0d luma and %0d chroma groups for %0d and %0d beats",
                       luma_arrived, chroma_arrived, luma_accepted, chroma_accepted));
  endtask

  task automatic random_batch(input bit single_plane);
    bit chroma;
    int count;
    int requests;

    chroma = chroma_420 && chance(50);
    if (single_plane) begin
      while (batch_groups < BATCH_SIZE) begin
        count = $urandom_range(17, 1);
        if (count > BATCH_SIZE - batch_groups)
          count = BATCH_SIZE - batch_groups;
        send_request(chroma, count);
        repeat ($urandom_range(2, 0)) @(negedge clk);
      end
      return;
    end
    requests = $urandom_range(30, 1);
    for (int request = 0; request < requests; request++) begin
      if (chroma_420 && chance(30))
        chroma = !chroma;
      count = $urandom_range(17, 1);
      if (batch_groups + count > BATCH_SIZE)
        break;
      send_request(chroma, count);
      repeat (chance(50) ? 0 : $urandom_range(6, 1)) @(negedge clk);
    end
  endtask

  int seed = 1;

  initial begin
    bit chroma;

    if ($value$plusargs("seed=%d", seed))
      $display("far_log: seed %0d", seed);
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (QUIET_CYCLES) @(negedge clk);
    if (log_room !== 1'b1)
      report("log_room is low with an empty log");

    // room of the log
    // one-group requests of alternating planes each start an entry, until log_room falls
    phase = "room";
    chroma = 1'b0;
    while (log_room === 1'b1 && entry_batch.size() <= LOG_SIZE) begin
      send_request(chroma, 1);
      chroma = !chroma;
      repeat (QUIET_CYCLES) @(negedge clk);
    end
    room_limit = entry_batch.size();
    $display("far_log: log_room fell with %0d entries in the log", room_limit);
    if (room_limit != ROOM_ENTRIES)
      report($sformatf("log_room fell with %0d entries in the log, not %0d", room_limit, ROOM_ENTRIES));

    drain_beats(2);
    check_room("two entries answered");

    // luma entry past the limit, near a full log
    // the last request would take the entry of batch 1 to 256 groups, so it must start an
    // entry of its own, which fills the log
    phase = "luma limit";
    close_batch();
    send_request(1'b0, 9);
    check_room("first request of batch 1");
    for (int request = 0; request < 13; request++) begin
      send_request(1'b0, 17);
      check_room($sformatf("request %0d of batch 1 joined", request + 2));
    end
    send_request(1'b0, 9);
    check_room("batch 1 entry at 239 groups");
    send_request(1'b0, 17);
    check_room("request past 255 groups in batch 1");

    drain_beats(room_limit - 2);
    check_room("batch 0 answered");

    // chroma entry past the limit, behind the luma entries of batch 1
    phase = "chroma limit";
    close_batch();
    send_request(1'b1, 5);
    for (int request = 0; request < 14; request++)
      send_request(1'b1, 17);
    send_request(1'b1, 13);
    check_room("request past 255 groups in batch 2");
    drain_beats(BATCH_SIZE);
    check_room("batch 1 answered");

    // both planes of the other parity behind it
    phase = "after the limit";
    close_batch();
    chroma = 1'b0;
    for (int request = 0; request < 8; request++) begin
      send_request(chroma, 3 + 2 * request);
      chroma = !chroma;
    end
    check_room("batch 3 sent");
    read_pause = 0;
    drain_all();
    check_room("log drained");

    // requests that meet the last beat of the entry they could join
    // the second request of a pair reaches the log about when the last beat of the first is
    // taken, and joining the entry then would lose it
    phase = "answered";
    latency_low = 2;
    latency_high = 2;
    fill_pause = 0;
    fill_budget = -1;
    close_batch();
    for (int pair = 0; pair < 24; pair++) begin
      chroma = chance(50);
      send_request(chroma, $urandom_range(4, 1));
      repeat ($urandom_range(3, 0)) @(negedge clk);
      send_request(chroma, $urandom_range(4, 1));
      repeat ($urandom_range(5, 0)) @(negedge clk);
    end
    drain_all();
    check_room("answered pairs drained");

    // random traffic in 4:2:0
    // every fourth batch is a single plane of 256 groups
    phase = "random 4:2:0";
    latency_low = 2;
    latency_high = 12;
    fill_pause = 25;
    read_pause = 30;
    fill_budget = -1;
    for (int index = 0; index < RANDOM_BATCHES; index++) begin
      close_batch();
      random_batch(index % 4 == 1);
    end
    drain_all();
    check_room("random traffic drained");

    // 4:4:4 entry past the limit
    // the request of the first batch stays in the log, so that the entry of the next batch is
    // not the oldest and its requests can join it
    phase = "4:4:4";
    chroma_420 = 1'b0;
    fill_budget = 0;
    latency_low = 2;
    latency_high = 2;
    close_batch();
    send_request(1'b0, 5);
    close_batch();
    send_request(1'b0, 3);
    for (int request = 0; request < 14; request++)
      send_request(1'b0, 17);
    send_request(1'b0, 3);
    check_room("4:4:4 entry at 244 groups");
    send_request(1'b0, 12);
    check_room("request past 255 groups in 4:4:4");

    fill_budget = -1;
    fill_pause = 10;
    close_batch();
    for (int request = 0; request < 6; request++)
      send_request(1'b0, 17 - 2 * request);
    drain_all();
    check_room("4:4:4 drained");

    phase = "end";
    finish_run();
  end

endmodule
