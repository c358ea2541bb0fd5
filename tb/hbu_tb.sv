// Sutlej-HBU top-level testbench
module hbu_tb;
  import hbu_tb_pkg::*;

  // Ray states in the scoreboard
  localparam int RAY_FREE = 0;
  localparam int RAY_ACCEPTED = 1;
  localparam int RAY_DISPATCHED = 2;
  localparam int RAY_RETIRED = 3;

  // Verdict policies of the scheduler model
  localparam int SCHED_NORMAL = 0;
  localparam int SCHED_PARTIAL = 1;
  localparam int SCHED_SPLIT = 2;
  localparam int SCHED_MANUAL = 3;
  localparam int SCHED_TRICKLE = 4;

  // Material of offered rays
  localparam int MATERIAL_POOL = 0;
  localparam int MATERIAL_FIXED = 1;
  localparam int MATERIAL_UNIQUE = 2;
  localparam int MATERIAL_PAIRS = 3;
  localparam int MATERIAL_ROUND = 4;

  // Verdict kinds
  localparam int KIND_PLAIN = 0;
  localparam int KIND_SINGLE = 1;
  localparam int KIND_REST = 2;

  // Workload measurement windows, in transfers
  localparam int WINDOW_FIRST = 800;
  localparam int WINDOW_LAST = 2800;
  localparam int LOG_SIZE = 16384;

  typedef struct packed {
    logic [5:0] batch;
    logic generation;
    logic [31:0] mask;
    logic [63:0] codes;
    logic [31:0] due;
    logic forced;
    logic [1:0] kind;
  } verdict_t;

  // Clocks and resets
  real period_ns = 1.25;
  real reg_period_ns = 10.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // Design ports
  logic intake_valid = 1'b0;
  logic intake_ready;
  logic [671:0] intake_data = '0;
  logic resume_valid;
  logic resume_ready = 1'b0;
  logic [589:0] resume_data;
  logic dispatch_valid;
  logic [143:0] dispatch_data;
  logic dispatch_credit = 1'b0;
  logic verdict_valid = 1'b0;
  logic verdict_ready;
  logic [103:0] verdict_data = '0;
  logic tex_in_valid = 1'b0;
  logic [511:0] tex_in_data = '0;
  logic tex_out_valid;
  logic [511:0] tex_out_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  sutlej_hbu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .intake_valid(intake_valid),
    .intake_ready(intake_ready),
    .intake_data(intake_data),
    .resume_valid(resume_valid),
    .resume_ready(resume_ready),
    .resume_data(resume_data),
    .dispatch_valid(dispatch_valid),
    .dispatch_data(dispatch_data),
    .dispatch_credit(dispatch_credit),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_data(verdict_data),
    .tex_in_valid(tex_in_valid),
    .tex_in_data(tex_in_data),
    .tex_out_valid(tex_out_valid),
    .tex_out_data(tex_out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Loop bounds held in variables, so that the simulator keeps the loops rolled
  int lane_limit = MAX_LANES;
  int batch_limit = BATCH_IDS;
  int pool_limit = POOL_SIZE;
  int table_limit = 4096;

  // Run state
  string test_name = "workload";
  int cycle = 0;
  int watchdog_cycles = 40000;
  int checks_passed = 0;
  bit judging = 1'b0;

  // Ray pool and expected results
  logic [671:0] pool [POOL_SIZE];
  logic [589:0] expect_resume [4*POOL_SIZE];
  int hit_index [logic [31:0]];
  int tag_index [4096];

  // Ray scoreboard
  int ray_state [POOL_SIZE];
  logic [15:0] ray_material [POOL_SIZE];
  int ray_batch [POOL_SIZE];
  int ray_lane [POOL_SIZE];
  logic [1:0] ray_code [POOL_SIZE];
  int ray_accept_cycle [POOL_SIZE];
  int rays_held = 0;
  int intake_count = 0;
  int resume_count = 0;
  int retire_count = 0;
  int accepted_since_reset = 0;
  int intake_log [LOG_SIZE];
  int resume_log [LOG_SIZE];
  int last_intake_cycle = 0;
  int max_intake_gap = 0;

  // Batch scoreboard
  bit batch_flight [BATCH_IDS];
  bit batch_generation [BATCH_IDS];
  int batch_count [BATCH_IDS];
  int batch_sent [BATCH_IDS];
  logic [15:0] batch_material [BATCH_IDS];
  int batch_ray [BATCH_IDS][MAX_LANES];
  logic [31:0] batch_outstanding [BATCH_IDS];
  logic [31:0] batch_retired [BATCH_IDS];
  logic [31:0] batch_named [BATCH_IDS];
  int batch_header_cycle [BATCH_IDS];
  int batch_last_cycle [BATCH_IDS];
  int batches_in_flight = 0;
  int current_batch = -1;
  int current_lane = 0;
  int header_count = 0;
  int reused_headers = 0;
  bit batch_used [BATCH_IDS];
  int dispatched_count = 0;
  int beats_seen = 0;
  int lane_total = 0;
  int single_lane_batches = 0;
  int largest_batch = 0;
  int last_header_cycle = 0;
  int last_beat_cycle = 0;

  // Verdicts
  verdict_t verdict_queue [$];
  verdict_t verdict_driven;
  int verdict_count = 0;
  int last_single_cycle = -1;
  int early_rest_count = 0;
  int early_lane_count = 0;

  // Credits
  int credit_mirror = 0;
  int credit_pending = 0;
  int credit_manual = 0;
  int credit_due [4096];
  int credit_count = 0;

  // Errors the scoreboard expects in ERROR
  logic [6:0] expected_error = '0;

  // Core reset control
  int reset_length = 8;
  int reset_request = 0;
  int low_edges = 0;
  int edges_since_release = -1;
  int release_count = 0;
  bit first_reset = 1'b1;
  int intake_block_until = 0;
  bit stale_valid = 1'b0;
  verdict_t stale_verdict;

  // Handshake history
  logic prev_intake_ready = 1'b0;
  logic prev_verdict_ready = 1'b0;
  logic prev_resume_valid = 1'b0;
  logic [589:0] prev_resume_data = '0;
  bit intake_fire = 1'b0;
  bit verdict_fire = 1'b0;
  int offered_index = -1;

  // Pass-through history, by the edge that samples it
  logic tex_history_valid [4];
  logic [511:0] tex_history_data [4];
  int tex_valid_count = 0;
  int tex_cycle_count = 0;

  // Traversal model knobs
  bit intake_on = 1'b0;
  bit intake_in_reset = 1'b1;
  int intake_gap = 0;
  int intake_percent = 100;
  int intake_budget = -1;
  int next_offer_cycle = 0;
  int pool_next = 0;
  int material_mode = MATERIAL_POOL;
  logic [15:0] material_value = 16'h7000;
  logic [15:0] pair_materials [2];
  int material_counter = 0;
  int material_round = 64;
  int idle_material = -1;
  int resume_percent = 100;

  // Scheduler model knobs
  int sched_mode = SCHED_NORMAL;
  int latency_min = 64;
  int latency_max = 192;
  bit verdict_hold = 1'b0;
  int verdict_gap_percent = 0;
  int partial_percent = 30;
  int code_max = 2;
  int split_rest = 2;
  int split_delay = 2;
  int single_delay = 5;
  int grant_depth = 64;
  bit credit_hold = 1'b0;
  int credit_delay_min = 2;
  int credit_delay_max = 8;

  // Pass-through knobs
  int tex_percent = 0;
  bit tex_noise = 1'b0;

  // Probes
  bit latency_probe = 1'b0;
  bit latency_armed = 1'b0;
  int latency_verdict_cycle = 0;
  int latency_result = -1;
  bit quiet_on = 1'b0;
  bit quiet_taken = 1'b0;
  logic [1399:0] quiet_snapshot = '0;
  bit bist_window = 1'b0;
  int age_probe_limit = -1;
  int age_probe_lanes = 0;
  int age_probe_batches = 0;
  bit oldest_probe = 1'b0;
  int oldest_probe_batches = 0;

  // Register port model
  int reg_cycle = 0;
  int reg_state = 0;
  int reg_wait = 0;
  bit reg_op_pending = 1'b0;
  bit reg_op_write = 1'b0;
  logic [7:0] reg_op_addr = '0;
  logic [31:0] reg_op_wdata = '0;
  logic [31:0] reg_op_rdata = '0;
  int reg_op_abort_after = 0;
  int reg_op_abort_length = 0;
  bit reg_op_abandoned = 1'b0;
  bit reg_op_in_core_reset = 1'b0;
  int reg_reset_request = 0;
  int reg_reset_left = 6;
  int reg_reset_edges = 0;
  int reg_release_cycle = -10;
  bit reg_judging = 1'b0;
  logic [31:0] reg_rdata_prev = '0;

  // Report and stop
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    $fatal(1, "bench failed");
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void passed(string name, string detail);
    checks_passed++;
    if (detail.len() == 0) $display("[%0d] %s: check %s passed", cycle, test_name, name);
    else $display("[%0d] %s: check %s passed, %s", cycle, test_name, name, detail);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit roll(int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] word;
    for (int i = 0; i < 16; i++) word[32*i +: 32] = $urandom();
    return word;
  endfunction

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) fail("bad +period_ns");
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Drop both resets just after time 0, so that their synchronizers see a falling edge
  initial begin
    #(0.1);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  // Start the register clock off the core clock's edges, because the two are asynchronous
  initial begin
    #(0.3);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Load and check the reference model's cases
  task automatic load_cases();
    int handle;
    string files [2];
    files[0] = "tests/cases/rays.hex";
    files[1] = "tests/cases/resume.hex";
    foreach (files[i]) begin
      handle = $fopen(files[i], "r");
      if (handle == 0) fail($sformatf("cannot open %s", files[i]));
      $fclose(handle);
    end
    for (int i = 0; i < pool_limit; i++) pool[i] = '0;
    for (int i = 0; i < 4 * pool_limit; i++) expect_resume[i] = '0;
    $readmemh("tests/cases/rays.hex", pool);
    $readmemh("tests/cases/resume.hex", expect_resume);
    for (int i = 0; i < table_limit; i++) tag_index[i] = -1;
    for (int p = 0; p < pool_limit; p++) begin
      if (hit_index.exists(intake_hit(pool[p]))) fail($sformatf("rays.hex: hit ID of ray %0d repeats", p));
      hit_index[intake_hit(pool[p])] = p;
      if (tag_index[intake_tag(pool[p])] >= 0) fail($sformatf("rays.hex: tag of ray %0d repeats", p));
      tag_index[intake_tag(pool[p])] = p;
      for (int code = 0; code < 4; code++) begin
        if (resume_tag(expect_resume[4*p + code]) != intake_tag(pool[p]))
          fail($sformatf("resume.hex: line %0d does not belong to ray %0d", 4*p + code, p));
      end
      ray_state[p] = RAY_FREE;
      ray_batch[p] = -1;
      ray_lane[p] = -1;
      ray_code[p] = '0;
      ray_material[p] = '0;
      ray_accept_cycle[p] = 0;
    end
    forget_core_state();
    note($sformatf("loaded %0d rays and %0d expected resume payloads", POOL_SIZE, 4*POOL_SIZE));
  endtask

  // Compare the bench's packing with the model's vectors
  task automatic check_formats();
    logic [335:0] beats [32];
    logic [223:0] verdicts [32];
    int handle;
    handle = $fopen("tests/cases/beats.hex", "r");
    if (handle == 0) fail("cannot open tests/cases/beats.hex");
    $fclose(handle);
    handle = $fopen("tests/cases/verdicts.hex", "r");
    if (handle == 0) fail("cannot open tests/cases/verdicts.hex");
    $fclose(handle);
    foreach (beats[i]) beats[i] = '0;
    foreach (verdicts[i]) verdicts[i] = '0;
    $readmemh("tests/cases/beats.hex", beats);
    $readmemh("tests/cases/verdicts.hex", verdicts);
    foreach (beats[i]) begin
      logic [143:0] beat;
      beat = beats[i][143:0];
      if (beat_kind(beat) != beats[i][328] || beat_batch(beat) != beats[i][325:320]
          || beat_generation(beat) != beats[i][312])
        fail($sformatf("beats.hex: vector %0d, kind, batch or generation differs", i));
      if (beat_kind(beat) && (beat_lane(beat) != beats[i][308:304] || beat_last(beat) != beats[i][296]
          || beat_candidate(beat) != beats[i][271:144] || !lane_clean(beat)))
        fail($sformatf("beats.hex: vector %0d, lane fields differ", i));
      if (!beat_kind(beat) && (beat_lane_count(beat) != beats[i][293:288] || beat_material(beat) != beats[i][287:272]
          || !header_clean(beat)))
        fail($sformatf("beats.hex: vector %0d, header fields differ", i));
    end
    foreach (verdicts[i]) begin
      if (pack_verdict(verdicts[i][221:216], verdicts[i][208], verdicts[i][207:176], verdicts[i][175:112])
          != verdicts[i][103:0])
        fail($sformatf("verdicts.hex: vector %0d packs differently", i));
    end
    passed("payload formats", "bench packing equals the model's");
  endtask

  // Core clock step, on the falling edge
  always @(negedge clk) begin
    if ($time > 0) core_step();
  end

  task automatic core_step();
    bit edge_live;
    cycle++;
    edge_live = rst_n;
    if (!rst_n) low_edges++;
    else edges_since_release++;
    if (!judging && low_edges >= 2) judging = 1'b1;
    if (cycle > watchdog_cycles) fail($sformatf("watchdog, run longer than %0d cycles", watchdog_cycles));

    // Judge what the last rising edge did
    intake_fire = 1'b0;
    verdict_fire = 1'b0;
    if (judging) begin
      check_reset_outputs();
      check_tex();
      if (quiet_on) check_quiet();
      else quiet_taken = 1'b0;
      if (bist_window && (intake_ready || verdict_ready || dispatch_valid))
        fail("a functional port moved while the memory test runs");
      if (edge_live) observe();
    end

    // Drive the next rising edge
    control_reset();
    drive_intake();
    drive_verdict();
    drive_resume_ready();
    drive_credit();
    drive_tex();

    prev_intake_ready = intake_ready;
    prev_verdict_ready = verdict_ready;
    prev_resume_valid = resume_valid;
    prev_resume_data = resume_data;
  endtask

  // Check the quiet outputs of a core reset
  function automatic void check_reset_outputs();
    bit held;
    held = (!rst_n && low_edges >= (first_reset ? 2 : 1))
           || (rst_n && edges_since_release >= 1 && edges_since_release <= 2);
    if (held && (intake_ready || verdict_ready || resume_valid || dispatch_valid))
      fail($sformatf("ready or valid output at 1 in core reset (ready %b %b, valid %b %b)",
                     intake_ready, verdict_ready, resume_valid, dispatch_valid));
  endfunction

  // Check the pass-through bus against its input two edges earlier
  function automatic void check_tex();
    int index;
    if (cycle < 4) return;
    index = (cycle - 1) & 3;
    if (tex_out_valid !== tex_history_valid[index])
      fail($sformatf("tex_out_valid %b, tex_in_valid two cycles earlier %b", tex_out_valid, tex_history_valid[index]));
    if (tex_out_valid && tex_out_data !== tex_history_data[index])
      fail("tex_out_data differs from tex_in_data two cycles earlier");
  endfunction

  // Check that no output moves
  function automatic void check_quiet();
    logic [1399:0] now;
    now = {intake_ready, verdict_ready, resume_valid, resume_data, dispatch_valid, dispatch_data,
           tex_out_valid, tex_out_data, reg_ack, reg_rdata};
    if (!quiet_taken) begin
      quiet_snapshot = now;
      quiet_taken = 1'b1;
    end
    if (resume_valid || dispatch_valid || tex_out_valid || reg_ack)
      fail("a valid output rose while the unit is idle");
    if (now !== quiet_snapshot) fail("an output toggled while the unit is idle");
  endfunction

  // Transfers at the last rising edge
  task automatic observe();
    if (intake_valid && prev_intake_ready) begin
      intake_fire = 1'b1;
      accept_ray();
    end
    if (verdict_valid && prev_verdict_ready) begin
      verdict_fire = 1'b1;
      apply_verdict(verdict_driven);
    end
    if (prev_resume_valid && resume_ready) begin
      apply_resume(prev_resume_data);
    end else if (prev_resume_valid && (!resume_valid || resume_data !== prev_resume_data)) begin
      fail("resume_valid or resume_data changed before the transfer");
    end
    if (dispatch_credit) begin
      credit_count++;
      if (credit_mirror >= 255) expected_error[ERR_CREDIT_OVERFLOW] = 1'b1;
      else credit_mirror++;
    end
    if (dispatch_valid) take_beat(dispatch_data);
    if (latency_armed && resume_valid) begin
      latency_result = cycle - latency_verdict_cycle;
      latency_armed = 1'b0;
    end
  endtask

  // Intake transfer
  function automatic void accept_ray();
    int p;
    p = offered_index;
    if (p < 0 || ray_state[p] != RAY_FREE) fail("bench lost track of the offered ray");
    ray_state[p] = RAY_ACCEPTED;
    ray_material[p] = intake_material(intake_data);
    ray_accept_cycle[p] = cycle;
    ray_batch[p] = -1;
    if (intake_count < LOG_SIZE) intake_log[intake_count] = cycle;
    if (intake_count > 0 && cycle - last_intake_cycle > max_intake_gap) max_intake_gap = cycle - last_intake_cycle;
    last_intake_cycle = cycle;
    intake_count++;
    accepted_since_reset++;
    rays_held++;
    offered_index = -1;
  endfunction

  // Dispatch beat
  function automatic void take_beat(logic [143:0] beat);
    int id;
    int p;
    beats_seen++;
    last_beat_cycle = cycle;
    credit_mirror--;
    if (credit_mirror < 0) fail("dispatch beat sent without a credit");
    credit_due[(cycle + random_range(credit_delay_min, credit_delay_max)) & 4095]++;
    id = beat_batch(beat);

    if (!beat_kind(beat)) begin
      // Header beat
      if (current_batch >= 0)
        fail($sformatf("header of batch %0d before the last lane of batch %0d", id, current_batch));
      if (!header_clean(beat)) fail($sformatf("header of batch %0d has nonzero reserved bits", id));
      if (beat_lane_count(beat) < 1 || beat_lane_count(beat) > MAX_LANES)
        fail($sformatf("header lane count %0d", beat_lane_count(beat)));
      if (batch_flight[id]) fail($sformatf("batch ID %0d taken again while in flight", id));
      if (beat_generation(beat) == batch_generation[id])
        fail($sformatf("generation of batch ID %0d not inverted on reuse", id));
      if (batch_used[id]) reused_headers++;
      batch_used[id] = 1'b1;
      batch_flight[id] = 1'b1;
      batch_generation[id] = beat_generation(beat);
      batch_count[id] = beat_lane_count(beat);
      batch_sent[id] = 0;
      batch_material[id] = beat_material(beat);
      batch_outstanding[id] = '0;
      batch_retired[id] = '0;
      batch_named[id] = '0;
      batch_header_cycle[id] = cycle;
      batches_in_flight++;
      header_count++;
      last_header_cycle = cycle;
      lane_total += beat_lane_count(beat);
      if (beat_lane_count(beat) == 1) single_lane_batches++;
      if (beat_lane_count(beat) > largest_batch) largest_batch = beat_lane_count(beat);
      current_batch = id;
      current_lane = 0;
      if (oldest_probe) check_oldest_bin(id);
      return;
    end

    // Lane beat
    if (current_batch < 0) fail("lane beat without a header");
    if (id != current_batch) fail($sformatf("lane beat of batch %0d inside batch %0d", id, current_batch));
    if (!lane_clean(beat)) fail("lane beat has nonzero reserved bits");
    if (beat_generation(beat) != batch_generation[id])
      fail($sformatf("lane beat generation differs from header, batch %0d", id));
    if (beat_lane(beat) != current_lane)
      fail($sformatf("batch %0d lane %0d sent where lane %0d was due", id, beat_lane(beat), current_lane));
    if (beat_last(beat) != (current_lane == batch_count[id] - 1))
      fail($sformatf("batch %0d lane %0d last bit %b", id, current_lane, beat_last(beat)));
    if (!hit_index.exists(beat_candidate(beat)[63:32]))
      fail($sformatf("batch %0d lane %0d carries an unknown candidate", id, current_lane));
    p = hit_index[beat_candidate(beat)[63:32]];
    if (beat_candidate(beat) !== intake_candidate(pool[p]))
      fail($sformatf("candidate of ray %0d changed", p));
    if (ray_state[p] != RAY_ACCEPTED)
      fail($sformatf("ray %0d dispatched in state %0d, not once after intake", p, ray_state[p]));
    if (ray_material[p] != batch_material[id])
      fail($sformatf("ray %0d of material %h in a batch of material %h", p, ray_material[p], batch_material[id]));
    ray_state[p] = RAY_DISPATCHED;
    ray_batch[p] = id;
    ray_lane[p] = current_lane;
    batch_ray[id][current_lane] = p;
    batch_outstanding[id][current_lane] = 1'b1;
    batch_sent[id]++;
    dispatched_count++;
    lane_seen(id, current_lane);
    current_lane++;
    if (current_lane == batch_count[id]) begin
      current_batch = -1;
      batch_last_cycle[id] = cycle;
      batch_complete(id);
    end
  endfunction

  // Verdict transfer
  function automatic void apply_verdict(verdict_t verdict);
    int id;
    id = verdict.batch;
    verdict_count++;
    if (latency_probe) begin
      latency_armed = 1'b1;
      latency_verdict_cycle = cycle;
      latency_result = -1;
    end
    if (verdict.kind == KIND_SINGLE) last_single_cycle = cycle;
    if (verdict.kind == KIND_REST && last_single_cycle > batch_last_cycle[id]
        && cycle - batch_last_cycle[id] >= 2 && cycle - batch_last_cycle[id] <= 3) early_rest_count++;
    if (!batch_flight[id]) begin
      if (verdict.mask != 0) expected_error[ERR_NOT_IN_FLIGHT] = 1'b1;
      return;
    end
    if (verdict.generation != batch_generation[id]) begin
      if (verdict.mask != 0) expected_error[ERR_GENERATION] = 1'b1;
      return;
    end
    for (int lane = 0; lane < lane_limit; lane++) begin
      if (verdict.mask[lane]) begin
        if (batch_outstanding[id][lane]) begin
          int p;
          p = batch_ray[id][lane];
          ray_state[p] = RAY_RETIRED;
          ray_code[p] = lane_code(verdict.codes, lane);
          if (ray_code[p] == CODE_RESERVED) expected_error[ERR_CODE] = 1'b1;
          batch_outstanding[id][lane] = 1'b0;
          batch_retired[id][lane] = 1'b1;
          retire_count++;
          if (batch_sent[id] < batch_count[id]) early_lane_count++;
        end else begin
          expected_error[ERR_LANE] = 1'b1;
        end
      end
    end
    foreach (verdict_queue[i]) begin
      if (verdict_queue[i].batch == 6'(id) && verdict_queue[i].generation == batch_generation[id] && !verdict_queue[i].forced)
        verdict_queue[i].mask &= ~batch_retired[id];
    end
    if (batch_retired[id] == 32'((64'd1 << batch_count[id]) - 1)) begin
      batch_flight[id] = 1'b0;
      batches_in_flight--;
    end
  endfunction

  // Resume transfer
  function automatic void apply_resume(logic [589:0] data);
    int p;
    logic [589:0] expected;
    p = tag_index[resume_tag(data)];
    if (p < 0) fail($sformatf("resumed ray has unknown tag %h", resume_tag(data)));
    if (ray_state[p] != RAY_RETIRED)
      fail($sformatf("ray %0d (tag %h) resumed in state %0d, without a verdict", p, resume_tag(data), ray_state[p]));
    expected = expect_resume[4*p + ray_code[p]];
    if (data !== expected) begin
      $display("  ray %0d code %0d, batch %0d lane %0d", p, ray_code[p], ray_batch[p], ray_lane[p]);
      $display("  state  seen %h", data[511:0]);
      $display("  state  want %h", expected[511:0]);
      $display("  commit seen %h want %h, verdict seen %0d want %0d", data[575:512], expected[575:512],
               resume_verdict(data), resume_verdict(expected));
      fail($sformatf("resume payload of ray %0d differs from the model", p));
    end
    ray_state[p] = RAY_FREE;
    if (resume_count < LOG_SIZE) resume_log[resume_count] = cycle;
    resume_count++;
    rays_held--;
  endfunction

  // Check one bin's lane count and that it did not close before its age limit
  function automatic void check_bin_age(int id);
    int opened;
    opened = cycle;
    for (int lane = 0; lane < batch_count[id]; lane++)
      if (ray_accept_cycle[batch_ray[id][lane]] < opened) opened = ray_accept_cycle[batch_ray[id][lane]];
    if (batch_count[id] != age_probe_lanes)
      fail($sformatf("batch %0d of material %h has %0d lanes, not %0d", id, batch_material[id], batch_count[id], age_probe_lanes));
    if (batch_header_cycle[id] - opened < age_probe_limit)
      fail($sformatf("bin of material %h sent %0d cycles after it opened, AGE_LIMIT %0d", batch_material[id],
                     batch_header_cycle[id] - opened, age_probe_limit));
    age_probe_batches++;
  endfunction

  // Check that a batch comes from the oldest open bin. A bin opens with its first ray,
  // so the oldest open bin holds the earliest ray not yet dispatched.
  function automatic void check_oldest_bin(int id);
    int oldest;
    oldest = -1;
    for (int p = 0; p < pool_limit; p++)
      if (ray_state[p] == RAY_ACCEPTED && (oldest < 0 || ray_accept_cycle[p] < ray_accept_cycle[oldest])) oldest = p;
    if (oldest < 0) fail($sformatf("batch %0d of material %h sent with no ray waiting", id, batch_material[id]));
    if (ray_material[oldest] != batch_material[id])
      fail($sformatf("bin of material %h closed while the bin of material %h, opened at cycle %0d, was older",
                     batch_material[id], ray_material[oldest], ray_accept_cycle[oldest]));
    oldest_probe_batches++;
  endfunction

  // Scheduler model: verdicts as lanes arrive
  function automatic void schedule(int id, logic [31:0] mask, int due, int kind);
    verdict_t verdict;
    if (mask == 0) return;
    verdict.batch = 6'(id);
    verdict.generation = batch_generation[id];
    verdict.mask = mask;
    verdict.codes = '0;
    for (int lane = 0; lane < lane_limit; lane++) verdict.codes[2*lane +: 2] = 2'(random_range(0, code_max));
    verdict.due = 32'(due);
    verdict.forced = 1'b0;
    verdict.kind = 2'(kind);
    batch_named[id] |= mask;
    verdict_queue.push_back(verdict);
  endfunction

  function automatic logic [31:0] unnamed_lanes(int id);
    logic [31:0] sent;
    sent = 32'((64'd1 << batch_sent[id]) - 1);
    return sent & ~batch_named[id] & ~batch_retired[id];
  endfunction

  function automatic void lane_seen(int id, int lane);
    logic [31:0] free;
    logic [31:0] mask;
    if (sched_mode == SCHED_PARTIAL && roll(partial_percent)) begin
      free = unnamed_lanes(id);
      mask = 32'(1) << lane;
      for (int i = 0; i < lane_limit; i++) if (free[i] && roll(50)) mask[i] = 1'b1;
      schedule(id, mask & free, cycle + random_range(1, 24), KIND_PLAIN);
    end
    if (sched_mode == SCHED_SPLIT && lane < batch_count[id] - split_rest)
      schedule(id, 32'(1) << lane, cycle + single_delay, KIND_SINGLE);
  endfunction

  function automatic void batch_complete(int id);
    logic [31:0] free;
    logic [31:0] part;
    if (age_probe_limit >= 0) check_bin_age(id);
    free = unnamed_lanes(id);
    case (sched_mode)
      SCHED_NORMAL: schedule(id, free, cycle + random_range(latency_min, latency_max), KIND_PLAIN);
      SCHED_PARTIAL: begin
        part = '0;
        for (int i = 0; i < lane_limit; i++) if (free[i] && roll(50)) part[i] = 1'b1;
        schedule(id, part, cycle + random_range(1, 40), KIND_PLAIN);
        schedule(id, free & ~part, cycle + random_range(1, 120), KIND_PLAIN);
      end
      SCHED_SPLIT: begin
        schedule(id, free, cycle + split_delay, KIND_REST);
        split_delay = split_delay == 2 ? 1 : 2;
      end
      SCHED_TRICKLE: begin
        for (int lane = 0; lane < batch_count[id]; lane++)
          if (free[lane]) schedule(id, 32'(1) << lane, cycle + 1 + lane, KIND_SINGLE);
      end
      default: ;
    endcase
  endfunction

  // Name every sent lane that no verdict names yet
  function automatic void release_verdicts(int low, int high);
    for (int id = 0; id < batch_limit; id++)
      if (batch_flight[id]) schedule(id, unnamed_lanes(id), cycle + random_range(low, high), KIND_PLAIN);
  endfunction

  // Move every queued verdict to a new delay from now
  function automatic void retime_verdicts(int low, int high);
    foreach (verdict_queue[i]) verdict_queue[i].due = 32'(cycle + random_range(low, high));
  endfunction

  // Directed verdict, presented ahead of the scheduler's own
  function automatic void force_verdict(int id, bit generation, logic [31:0] mask, logic [63:0] codes);
    verdict_t verdict;
    verdict.batch = 6'(id);
    verdict.generation = generation;
    verdict.mask = mask;
    verdict.codes = codes;
    verdict.due = 32'(cycle);
    verdict.forced = 1'b1;
    verdict.kind = 2'(KIND_PLAIN);
    verdict_queue.push_back(verdict);
  endfunction

  // Core reset assertion and release
  function automatic void control_reset();
    if (!rst_n) begin
      if (low_edges >= reset_length) begin
        rst_n = 1'b1;
        edges_since_release = 0;
        release_count++;
        first_reset = 1'b0;
        credit_manual += grant_depth;
      end
    end else if (reset_request > 0) begin
      rst_n = 1'b0;
      reset_length = reset_request;
      reset_request = 0;
      low_edges = 0;
      forget_core_state();
    end
  endfunction

  // Drop what a core reset drops, in the unit and in the models that share the reset
  function automatic void forget_core_state();
    stale_valid = 1'b0;
    for (int id = 0; id < batch_limit; id++) begin
      if (batch_flight[id] && !stale_valid && batch_outstanding[id] != 0) begin
        stale_verdict.batch = 6'(id);
        stale_verdict.generation = batch_generation[id];
        stale_verdict.mask = batch_outstanding[id];
        stale_verdict.codes = '0;
        stale_valid = 1'b1;
      end
      batch_flight[id] = 1'b0;
      batch_generation[id] = 1'b0;
      batch_used[id] = 1'b0;
      batch_outstanding[id] = '0;
      batch_retired[id] = '0;
      batch_named[id] = '0;
      batch_sent[id] = 0;
      batch_count[id] = 0;
    end
    for (int p = 0; p < pool_limit; p++) ray_state[p] = RAY_FREE;
    rays_held = 0;
    accepted_since_reset = 0;
    batches_in_flight = 0;
    current_batch = -1;
    verdict_queue.delete();
    verdict_valid = 1'b0;
    intake_valid = 1'b0;
    offered_index = -1;
    intake_block_until = cycle + 2;
    credit_mirror = 0;
    credit_pending = 0;
    credit_manual = 0;
    for (int i = 0; i < table_limit; i++) credit_due[i] = 0;
    dispatch_credit = 1'b0;
    expected_error = '0;
    latency_armed = 1'b0;
  endfunction

  // Traversal model: intake
  function automatic void drive_intake();
    int p;
    if (intake_fire) begin
      intake_valid = 1'b0;
      // The payload is free while valid is 0: show a material that has no bin
      if (idle_material >= 0) intake_data = with_material(pool[0], 16'(idle_material));
    end
    if (intake_valid || !intake_on || intake_budget == 0) return;
    if (cycle < next_offer_cycle || cycle < intake_block_until || !roll(intake_percent)) return;
    if (!rst_n && !intake_in_reset) return;
    p = -1;
    for (int i = 0; i < pool_limit; i++) begin
      int candidate;
      candidate = (pool_next + i) % POOL_SIZE;
      if (ray_state[candidate] == RAY_FREE) begin
        p = candidate;
        break;
      end
    end
    if (p < 0) return;
    pool_next = (p + 1) % POOL_SIZE;
    case (material_mode)
      MATERIAL_FIXED: intake_data = with_material(pool[p], material_value);
      MATERIAL_UNIQUE: intake_data = with_material(pool[p], 16'h8000 | 16'(material_counter));
      MATERIAL_PAIRS: intake_data = with_material(pool[p], pair_materials[(material_counter / 2) % 2]);
      MATERIAL_ROUND: intake_data = with_material(pool[p], 16'h4800 + 16'(material_counter % material_round));
      default: intake_data = pool[p];
    endcase
    material_counter++;
    offered_index = p;
    intake_valid = 1'b1;
    next_offer_cycle = cycle + intake_gap;
    if (intake_budget > 0) intake_budget--;
  endfunction

  // Scheduler model: verdict port
  function automatic void drive_verdict();
    int pick;
    if (verdict_fire) verdict_valid = 1'b0;
    if (verdict_valid || !rst_n || edges_since_release < 7) return;
    if (verdict_gap_percent > 0 && roll(verdict_gap_percent)) return;
    pick = -1;
    foreach (verdict_queue[i]) begin
      if (verdict_queue[i].due <= 32'(cycle) && (verdict_queue[i].forced || !verdict_hold)) begin
        if (pick < 0 || verdict_queue[i].forced && !verdict_queue[pick].forced
            || verdict_queue[i].forced == verdict_queue[pick].forced && verdict_queue[i].due < verdict_queue[pick].due)
          pick = i;
      end
    end
    if (pick < 0) return;
    verdict_driven = verdict_queue[pick];
    verdict_queue.delete(pick);
    if (verdict_driven.mask == 0 && !verdict_driven.forced) return;
    verdict_data = pack_verdict(verdict_driven.batch, verdict_driven.generation, verdict_driven.mask, verdict_driven.codes);
    verdict_valid = 1'b1;
  endfunction

  function automatic void drive_resume_ready();
    resume_ready = roll(resume_percent);
  endfunction

  // Scheduler model: credits
  function automatic void drive_credit();
    credit_pending += credit_due[cycle & 4095];
    credit_due[cycle & 4095] = 0;
    dispatch_credit = 1'b0;
    if (!rst_n || edges_since_release < 7) return;
    if (credit_manual > 0) begin
      dispatch_credit = 1'b1;
      credit_manual--;
    end else if (!credit_hold && credit_pending > 0) begin
      dispatch_credit = 1'b1;
      credit_pending--;
    end
  endfunction

  // Texture unit model: pass-through bus
  function automatic void drive_tex();
    int index;
    tex_in_valid = roll(tex_percent);
    if (tex_in_valid || tex_noise) tex_in_data = random_wide();
    index = (cycle + 1) & 3;
    tex_history_valid[index] = tex_in_valid;
    tex_history_data[index] = tex_in_data;
    tex_cycle_count++;
    if (tex_in_valid) tex_valid_count++;
  endfunction

  // Register port step, on the falling edge of reg_clk
  always @(negedge reg_clk) begin
    if ($time > 0) reg_step();
  end

  task automatic reg_step();
    reg_cycle++;
    if (!reg_rst_n) reg_reset_edges++;
    if (!reg_judging && reg_reset_edges >= 2) reg_judging = 1'b1;

    // Check the port
    if (reg_judging) begin
      if (!reg_rst_n && reg_ack) fail("reg_ack at 1 in register port reset");
      if (reg_rst_n && reg_cycle > reg_release_cycle + 3 && !reg_ack && reg_rdata !== reg_rdata_prev)
        fail("reg_rdata changed without reg_ack");
      if (reg_ack && reg_state != 1) fail("reg_ack without a request");
    end
    reg_rdata_prev = reg_rdata;

    // Reset in progress
    if (!reg_rst_n) begin
      if (reg_reset_left > 1) begin
        reg_reset_left--;
        return;
      end
      reg_rst_n = 1'b1;
      reg_release_cycle = reg_cycle;
      reg_state = 0;
    end else if (reg_reset_request > 0) begin
      reg_assert_reset(reg_reset_request);
      reg_reset_request = 0;
      return;
    end

    case (reg_state)
      0: begin
        if (reg_op_pending) begin
          reg_req = 1'b1;
          reg_write = reg_op_write;
          reg_addr = reg_op_addr;
          reg_wdata = reg_op_write ? reg_op_wdata : $urandom();
          reg_op_in_core_reset = !rst_n;
          reg_wait = 0;
          reg_state = 1;
        end
      end
      1: begin
        reg_wait++;
        if (reg_ack) begin
          if (reg_op_in_core_reset && !rst_n)
            fail("register request acknowledged while the core is in reset");
          reg_op_rdata = reg_rdata;
          reg_state = 2;
        end else if (reg_op_abort_after > 0 && reg_wait >= reg_op_abort_after) begin
          reg_op_abandoned = 1'b1;
          reg_assert_reset(reg_op_abort_length);
          reg_op_pending = 1'b0;
        end else if (reg_wait > 400) begin
          fail($sformatf("register request to %h not acknowledged", reg_op_addr));
        end
      end
      default: begin
        if (reg_ack) fail("reg_ack high for more than one reg_clk cycle");
        reg_req = 1'b0;
        reg_state = 0;
        reg_op_pending = 1'b0;
      end
    endcase
  endtask

  function automatic void reg_assert_reset(int length);
    reg_rst_n = 1'b0;
    reg_reset_left = length;
    reg_reset_edges = 0;
    reg_req = 1'b0;
    reg_state = 0;
  endfunction

  // Register accesses from the test sequence
  function automatic bit register_used(logic [7:0] address);
    return address inside {REG_ID, REG_AGE_LIMIT, REG_STATUS, REG_ERROR, REG_CREDITS, REG_BIST};
  endfunction

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata,
                            input int abort_after = 0, input int abort_length = 0);
    wait (!reg_op_pending);
    reg_op_write = write;
    reg_op_addr = address;
    reg_op_wdata = data;
    reg_op_abort_after = abort_after;
    reg_op_abort_length = abort_length;
    reg_op_abandoned = 1'b0;
    reg_op_pending = 1'b1;
    wait (!reg_op_pending);
    rdata = reg_op_rdata;
    if (!reg_op_abandoned) begin
      if (!register_used(address) || write && address inside {REG_ID, REG_STATUS, REG_CREDITS})
        expected_error[ERR_REG_ADDRESS] = 1'b1;
      if (write && address == REG_ERROR) expected_error &= ~data[6:0];
    end
    @(posedge clk);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", name, address, data, expected));
  endtask

  task automatic expect_status(int slots, int batches, int bin_total, string name);
    expect_register(REG_STATUS, {1'b0, 7'(bin_total), 1'b0, 7'(batches), 7'b0, 9'(slots)}, name);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until the first release of the core and register resets
  task automatic wait_start();
    while (release_count == 0 || !reg_rst_n) @(posedge clk);
  endtask

  task automatic core_reset(int length);
    int releases;
    releases = release_count;
    reset_request = length;
    while (release_count == releases) @(posedge clk);
  endtask

  task automatic wait_drained(int limit, string name);
    int start;
    start = cycle;
    while (rays_held > 0 || intake_valid) begin
      if (cycle - start > limit)
        fail($sformatf("%s: %0d rays still held after %0d cycles", name, rays_held, limit));
      @(posedge clk);
    end
  endtask

  task automatic wait_intake(int count, int limit, string name);
    int start;
    start = cycle;
    while (intake_count < count) begin
      if (cycle - start > limit) fail($sformatf("%s: intake stopped at %0d transfers", name, intake_count));
      @(posedge clk);
    end
  endtask

  task automatic wait_headers(int count, int limit, string name);
    int start;
    start = cycle;
    while (header_count < count) begin
      if (cycle - start > limit) fail($sformatf("%s: only %0d batches sent", name, header_count));
      @(posedge clk);
    end
  endtask

  task automatic wait_batch_sent(int limit, string name);
    int start;
    start = cycle;
    while (current_batch >= 0) begin
      if (cycle - start > limit) fail($sformatf("%s: batch %0d not fully sent", name, current_batch));
      @(posedge clk);
    end
  endtask

  // Wait until no beat has been sent for a while
  task automatic wait_dispatch_quiet(int quiet, int limit, string name);
    int start;
    start = cycle;
    while (cycle - last_beat_cycle < quiet) begin
      if (cycle - start > limit) fail($sformatf("%s: dispatch still busy after %0d cycles", name, limit));
      @(posedge clk);
    end
  endtask

  // Give credits while nothing else is due, then wait for them to arrive
  task automatic give_credits(int count);
    credit_manual += count;
    while (credit_manual > 0) @(posedge clk);
    wait_cycles(2);
  endtask

  // Stop traffic, let every ray come back and check the unit is empty
  task automatic finish_run();
    note("draining");
    intake_on = 1'b0;
    verdict_hold = 1'b0;
    credit_hold = 1'b0;
    bist_window = 1'b0;
    if (sched_mode == SCHED_MANUAL) sched_mode = SCHED_NORMAL;
    release_verdicts(1, 40);
    write_register(REG_AGE_LIMIT, 32'd1);
    wait_drained(4000, "drain");
    while (current_batch >= 0 || verdict_queue.size() > 0 || verdict_valid) @(posedge clk);
    wait_cycles(80);
    while (credit_pending > 0 || credit_manual > 0) @(posedge clk);
    wait_cycles(4);
    begin
      int resumes;
      int beats;
      resumes = resume_count;
      beats = beats_seen;
      expect_status(0, 0, 0, "end of run, STATUS");
      expect_register(REG_ERROR, 32'(expected_error), "end of run, ERROR");
      expect_register(REG_CREDITS, 32'(credit_mirror), "end of run, CREDITS");
      if (resume_count != resumes || beats_seen != beats) fail("unit sent traffic after it was empty");
    end
    passed("end of run", $sformatf("%0d rays in, %0d resumed, %0d batches, %0d beats, %0d verdicts",
                                   intake_count, resume_count, header_count, beats_seen, verdict_count));
  endtask

  // Full load
  task automatic run_workload();
    real intake_cycles;
    real resume_cycles;
    note("full load: intake every cycle, eight materials, verdicts 64 to 192 cycles after dispatch");
    watchdog_cycles = 16000;
    tex_percent = 100;
    intake_on = 1'b1;
    wait_start();
    while (intake_count <= WINDOW_LAST || resume_count <= WINDOW_LAST) begin
      if (cycle > 12000)
        fail($sformatf("workload too slow, %0d rays in and %0d out", intake_count, resume_count));
      @(posedge clk);
      if (cycle % 1000 == 0) note($sformatf("%0d rays in, %0d out, %0d held, %0d batches in flight",
                                             intake_count, resume_count, rays_held, batches_in_flight));
    end
    intake_cycles = real'(intake_log[WINDOW_LAST] - intake_log[WINDOW_FIRST]) / real'(WINDOW_LAST - WINDOW_FIRST);
    resume_cycles = real'(resume_log[WINDOW_LAST] - resume_log[WINDOW_FIRST]) / real'(WINDOW_LAST - WINDOW_FIRST);
    $display("FIGURE intake_interval_ps %0d", int'(intake_cycles * period_ns * 1000.0));
    $display("FIGURE resume_interval_ps %0d", int'(resume_cycles * period_ns * 1000.0));
    note($sformatf("steady window from %0d ns to %0d ns", int'(intake_log[WINDOW_FIRST] * period_ns),
                   int'(intake_log[WINDOW_LAST] * period_ns)));
    if (intake_cycles > 2.5 || resume_cycles > 2.5)
      fail($sformatf("DR-01 and DR-11 sustained rates: %.3f and %.3f cycles a ray", intake_cycles, resume_cycles));
    passed("DR-01 and DR-11 sustained rates", $sformatf("%.3f cycles a ray in, %.3f out, over %0d transfers",
                                             intake_cycles, resume_cycles, WINDOW_LAST - WINDOW_FIRST));
    passed("DR-05 intake burst from the first cycle after reset", "no slot handed out twice");
    passed("DR-03 reused slots", $sformatf("%0d resume payloads equal the model after slot reuse", resume_count));
    passed("batch sizes", $sformatf("%0d batches, %.1f lanes on average", header_count, real'(lane_total) / header_count));
    finish_run();
  endtask

  // Quarter load
  task automatic run_quarter();
    int first_in;
    int tex_first;
    int tex_valid_first;
    real tex_share;
    note("quarter load: a ray every eight cycles, the bus valid every cycle as at full load");
    watchdog_cycles = 12000;
    tex_percent = 100;
    intake_gap = 8;
    intake_on = 1'b1;
    wait_start();
    wait_cycles(400);
    first_in = intake_count;
    tex_first = tex_cycle_count;
    tex_valid_first = tex_valid_count;
    note($sformatf("measured window starts at %0d ns", int'(cycle * period_ns)));
    wait_cycles(4000);
    note($sformatf("measured window ends at %0d ns", int'(cycle * period_ns)));
    tex_share = real'(tex_valid_count - tex_valid_first) / real'(tex_cycle_count - tex_first);
    if (intake_count - first_in < 498 || intake_count - first_in > 502)
      fail($sformatf("DR-12 quarter load: %0d rays in 4000 cycles", intake_count - first_in));
    if (tex_share < 0.99)
      fail($sformatf("DR-12 quarter load: bus valid %.3f", tex_share));
    passed("DR-12 quarter load", $sformatf("%0d rays in 4000 cycles, bus valid %.3f", intake_count - first_in, tex_share));
    finish_run();
    passed("DR-02 every transfer retired", "quarter load");
  endtask

  // Idle unit
  task automatic run_idle();
    note("idle: no rays and the bus idle, then one ray");
    watchdog_cycles = 8000;
    tex_percent = 0;
    wait_start();
    wait_cycles(200);
    note($sformatf("measured window starts at %0d ns", int'(cycle * period_ns)));
    quiet_on = 1'b1;
    wait_cycles(3000);
    quiet_on = 1'b0;
    note($sformatf("measured window ends at %0d ns", int'(cycle * period_ns)));
    passed("idle outputs quiet", "3000 cycles");
    intake_budget = 1;
    intake_on = 1'b1;
    wait_intake(1, 100, "idle");
    wait_drained(1000, "single ray after idle");
    passed("DR-02 ray after a long idle", $sformatf("resumed at cycle %0d", resume_log[0]));
    finish_run();
  endtask

  // Return to resume latency
  task automatic run_latency();
    int sizes [3];
    int worst;
    int first_accept;
    sizes[0] = 1;
    sizes[1] = 8;
    sizes[2] = 32;
    worst = 0;
    note("latency: one batch at a time, no other traffic");
    watchdog_cycles = 6000;
    latency_min = 40;
    latency_max = 40;
    material_mode = MATERIAL_FIXED;
    wait_start();
    wait_cycles(100);
    foreach (sizes[i]) begin
      int headers;
      headers = header_count;
      material_value = 16'h7100 + 16'(i);
      first_accept = -1;
      intake_budget = sizes[i];
      intake_on = 1'b1;
      wait_intake(intake_count + 1, 100, "latency");
      first_accept = last_intake_cycle;
      wait_headers(headers + 1, 600, "latency");
      if (sizes[i] < MAX_LANES && (last_header_cycle - first_accept < 256 || last_header_cycle - first_accept > 280))
        fail($sformatf("bin of %0d rays sent %0d cycles after it opened, AGE_LIMIT 256", sizes[i], last_header_cycle - first_accept));
      if (sizes[i] == MAX_LANES && last_header_cycle - last_intake_cycle > 24)
        fail($sformatf("full bin sent %0d cycles after its last ray", last_header_cycle - last_intake_cycle));
      intake_on = 1'b0;
      latency_probe = 1'b1;
      wait_drained(600, "latency");
      latency_probe = 1'b0;
      if (latency_result < 0) fail("no resume_valid after the verdict");
      note($sformatf("batch of %0d: first resume_valid %0d cycles after the verdict", sizes[i], latency_result));
      if (latency_result > worst) worst = latency_result;
      wait_cycles(200);
    end
    $display("FIGURE return_to_resume_cycles %0d", worst);
    if (worst > 10) fail($sformatf("return to resume takes %0d cycles, limit 10", worst));
    passed("return to resume latency", $sformatf("%0d cycles at most", worst));
    passed("bin ageing at AGE_LIMIT 256", "");
    passed("DR-02 verdict into a sleeping unit", "");
    finish_run();
  endtask

  // Core reset alone
  task automatic run_core_reset();
    logic [31:0] data;
    int stale_id;
    note("core reset in mid-traffic at full load");
    watchdog_cycles = 14000;
    tex_percent = 100;
    intake_on = 1'b1;
    wait_start();
    write_register(REG_AGE_LIMIT, 32'd300);
    read_register(8'h30, data);
    while (batches_in_flight < 2 || cycle < 1200) @(posedge clk);

    // Reset with a ray offered across it and one credit at the eighth edge
    grant_depth = 1;
    core_reset(6);
    if (!stale_valid) fail("no batch in flight to leave a stale verdict");
    note($sformatf("reset released, stale verdict for batch %0d generation %0d", stale_verdict.batch, stale_verdict.generation));
    force_verdict(stale_verdict.batch, stale_verdict.generation, stale_verdict.mask, '0);
    wait_cycles(12);
    if (intake_count == 0 || accepted_since_reset == 0) fail("intake offered across the reset was not taken");
    if (credit_count == 0 || credit_mirror != 1) fail("credit at the eighth edge not counted by the bench");
    expect_register(REG_CREDITS, 32'd1, "DR-06 credit at the eighth edge");
    passed("credit at the eighth edge", "CREDITS reads 1");
    expect_register(REG_AGE_LIMIT, 32'd256, "AGE_LIMIT after core reset");
    expect_register(REG_ERROR, 32'(1 << ERR_NOT_IN_FLIGHT), "ERROR after a stale verdict");
    expect_register(REG_BIST, 32'd0, "BIST after core reset");
    credit_manual += 63;
    grant_depth = 64;

    // Stale generation on a reused batch ID
    while (batches_in_flight == 0) @(posedge clk);
    stale_id = -1;
    for (int id = 0; id < batch_limit; id++) if (batch_flight[id] && stale_id < 0) stale_id = id;
    force_verdict(stale_id, !batch_generation[stale_id], 32'hFFFF_FFFF, '0);
    wait_cycles(20);
    expect_register(REG_ERROR, 32'((1 << ERR_NOT_IN_FLIGHT) | (1 << ERR_GENERATION)), "ERROR after an old generation");
    write_register(REG_ERROR, 32'h7F);
    expect_register(REG_ERROR, 32'd0, "ERROR cleared");
    passed("DR-06 stale verdicts after core reset", "dropped, other rays resumed");
    wait_cycles(800);

    // Reset from quarter load, with a register read waiting on it
    note("core reset at quarter load");
    intake_gap = 8;
    tex_percent = 25;
    wait_cycles(1500);
    intake_on = 1'b0;
    fork
      core_reset(40);
      begin
        wait_cycles(2);
        read_register(REG_AGE_LIMIT, data);
      end
    join
    if (data !== 32'd256) fail($sformatf("register read across the core reset gave %h", data));
    passed("register request waits for the core reset", "");
    wait_cycles(100);
    expect_status(0, 0, 0, "DR-10 slots after reset from quarter load");
    expect_register(REG_CREDITS, 32'd64, "credits granted after reset");

    // Every slot free: hold verdicts and fill the unit
    verdict_hold = 1'b1;
    intake_gap = 0;
    intake_on = 1'b1;
    begin
      int quiet;
      quiet = 0;
      while (quiet < 300) begin
        int previous;
        previous = intake_count;
        @(posedge clk);
        quiet = intake_count == previous ? quiet + 1 : 0;
        if (cycle > watchdog_cycles - 3000) fail("unit never filled");
      end
    end
    read_register(REG_STATUS, data);
    if (data[8:0] != 9'd256) fail($sformatf("DR-10 STATUS shows %0d slots held, not 256", data[8:0]));
    if (accepted_since_reset < SLOTS || accepted_since_reset > SLOTS + 2)
      fail($sformatf("DR-10 unit took %0d rays before stalling, 256 slots and two in the skid buffer", accepted_since_reset));
    passed("DR-10 all 256 slots free after reset", "");
    verdict_hold = 1'b0;
    wait_cycles(1000);
    finish_run();
    passed("DR-06 pass-through bus through the resets", "");
  endtask

  // Register port reset alone
  task automatic run_reg_reset();
    logic [31:0] data;
    int lengths [3];
    note("register port reset in mid-traffic");
    watchdog_cycles = 12000;
    tex_percent = 50;
    intake_gap = 3;
    intake_on = 1'b1;
    wait_start();
    write_register(REG_AGE_LIMIT, 32'd200);
    expect_register(REG_AGE_LIMIT, 32'd200, "AGE_LIMIT written");
    wait_cycles(300);

    // Reset with the port idle, then an access in the first cycle after it
    reg_reset_request = 6;
    wait (!reg_rst_n);
    expect_register(REG_AGE_LIMIT, 32'd200, "access right after the register port reset");
    passed("access in the first cycle after reg_rst_n", "");

    // Reset in the middle of writes and reads
    lengths[0] = 1;
    lengths[1] = 2;
    lengths[2] = 3;
    foreach (lengths[i]) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      read_register(REG_AGE_LIMIT, old_value);
      new_value = 32'd210 + 32'(i);
      wait_cycles(random_range(0, 9));
      register_access(1'b1, REG_AGE_LIMIT, new_value, data, lengths[i], 5 + i);
      if (!reg_op_abandoned && lengths[i] < 3) fail("write acknowledged within two reg_clk cycles");
      read_register(REG_AGE_LIMIT, data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("AGE_LIMIT %h after a write cut by reset, expected %h or %h", data, old_value, new_value));
      note($sformatf("write cut after %0d reg_clk cycles: AGE_LIMIT %0d", lengths[i], data));
      register_access(1'b0, REG_ID, '0, data, lengths[i], 5);
      read_register(REG_ID, data);
      if (data[31:8] !== ID_PREFIX) fail($sformatf("ID reads %h after a read cut by reset", data));
      wait_cycles(200);
    end
    passed("register requests cut by reset", "old or new value, then normal access");
    expect_register(REG_ERROR, 32'd0, "no error from register resets");
    wait_cycles(500);
    finish_run();
    passed("core traffic through register resets", "");
  endtask

  // Pick a batch ID that the bench holds no record of
  function automatic int idle_batch_id();
    for (int id = batch_limit - 1; id >= 0; id--) if (!batch_flight[id]) return id;
    return -1;
  endfunction

  function automatic int batch_with_lanes(int lanes);
    for (int id = 0; id < batch_limit; id++)
      if (batch_flight[id] && batch_sent[id] == batch_count[id] && batch_count[id] >= lanes && batch_retired[id] == 0) return id;
    return -1;
  endfunction

  // Hold the scheduler's credits and send whole batches until the unit has none left
  task automatic use_up_credits(logic [15:0] material);
    int headers;
    credit_hold = 1'b1;
    wait_cycles(20);
    material_mode = MATERIAL_FIXED;
    for (int round = 0; credit_mirror > 0; round++) begin
      int rays;
      if (credit_mirror == 1) give_credits(1);
      rays = credit_mirror - 1 > 31 ? 31 : credit_mirror - 1;
      write_register(REG_AGE_LIMIT, 32'd1023);
      material_value = material + 16'(round);
      intake_budget = rays;
      intake_on = 1'b1;
      wait_intake(intake_count + rays, 200, "credit drain");
      headers = header_count;
      write_register(REG_AGE_LIMIT, 32'd1);
      wait_headers(headers + 1, 400, "credit drain");
      wait_batch_sent(400, "credit drain");
      wait_cycles(10);
    end
  endtask

  task automatic error_case(int bit_index, string name);
    wait_cycles(24);
    expect_register(REG_ERROR, 32'(1 << bit_index), name);
    write_register(REG_ERROR, 32'(1 << bit_index));
    expect_register(REG_ERROR, 32'd0, {name, " cleared"});
    passed(name, "");
  endtask

  // Send the next beat of a stalled dispatch and wait for it
  task automatic send_beat(string name);
    int beats;
    int start;
    beats = beats_seen;
    start = cycle;
    give_credits(1);
    while (beats_seen == beats) begin
      if (cycle - start > 100) fail($sformatf("%s: no beat for a credit", name));
      @(posedge clk);
    end
  endtask

  // Hold a duplicate verdict in the skid with a lane map write while the verdict ahead
  // of it retires its batch. Sweep the write and the duplicate against the retiring
  // verdict, in both skid entries.
  task automatic skid_retirement();
    int retired;
    int sending;
    int shift;
    logic [31:0] error;
    note("duplicate verdict waits in the skid while its batch retires");
    wait_cycles(100);
    release_verdicts(1, 20);
    wait_drained(2000, "skid retirement setup");
    use_up_credits(16'h6480);

    // Queue single-ray batches and send the first one whole
    write_register(REG_AGE_LIMIT, 32'd0);
    material_mode = MATERIAL_UNIQUE;
    intake_budget = 1;
    intake_on = 1'b1;
    wait_intake(intake_count + 1, 200, "skid retirement setup");
    send_beat("skid retirement setup");
    retired = current_batch;
    send_beat("skid retirement setup");
    if (retired < 0 || current_batch >= 0 || batch_count[retired] != 1)
      fail("skid retirement setup: no single-lane batch sent");

    for (int point = 0; point < 48; point++) begin
      int gap;
      bit flip;
      shift = point % 12 - 2;
      gap = 1 + (point / 12) % 2;
      flip = point >= 24;

      // Send the header of the next batch and keep its lane for the row write
      intake_budget = 1;
      intake_on = 1'b1;
      wait_intake(intake_count + 1, 200, "skid retirement");
      send_beat("skid retirement");
      sending = current_batch;
      if (sending < 0 || batch_count[sending] != 1) fail("skid retirement: header of a single-lane batch expected");

      // Move the next verdict to the other skid entry
      if (flip) begin
        force_verdict(retired, batch_generation[retired], 32'h0, '0);
        wait_cycles(12);
      end

      // Retire the batch, repeat its verdict and release the last beat of the other
      fork
        begin
          wait_cycles(shift < 0 ? -shift : 0);
          credit_manual += 1;
        end
        begin
          wait_cycles(shift > 0 ? shift : 0);
          force_verdict(retired, batch_generation[retired], 32'h1, 64'h1);
          wait_cycles(gap);
          force_verdict(retired, batch_generation[retired], 32'h1, 64'h1);
        end
      join
      wait_cycles(30);
      if (batch_flight[retired] || current_batch >= 0) fail("skid retirement: batch not retired or beat not sent");
      read_register(REG_ERROR, error);
      if (error[6:0] !== expected_error || !error[ERR_NOT_IN_FLIGHT])
        fail($sformatf("duplicate %0d cycles behind, credit %0d cycles ahead: ERROR %h, expected %h",
                       gap, shift, error, expected_error));
      write_register(REG_ERROR, 32'h7F);
      retired = sending;
    end
    passed("duplicate verdict meets its batch retiring in the skid", "48 timings, each dropped as not in flight");

    // Retire the last batch and hand the credits back
    force_verdict(retired, batch_generation[retired], 32'h1, 64'h1);
    wait_cycles(30);
    expect_register(REG_ERROR, 32'd0, "last single-lane batch retires cleanly");
    credit_hold = 1'b0;
  endtask

  // Errors in verdicts, credits and register accesses
  task automatic run_errors();
    int id;
    int headers;
    logic [31:0] data;
    note("errors: every case of the error register in mid-traffic");
    watchdog_cycles = 32000;
    tex_percent = 25;
    sched_mode = SCHED_MANUAL;
    credit_delay_min = 1;
    credit_delay_max = 4;
    material_mode = MATERIAL_PAIRS;
    pair_materials[0] = 16'h6101;
    pair_materials[1] = 16'h6102;
    wait_start();
    write_register(REG_AGE_LIMIT, 32'd24);
    intake_budget = 40;
    intake_on = 1'b1;
    wait_intake(40, 400, "errors setup");
    while (dispatched_count < intake_count) @(posedge clk);
    wait_cycles(40);
    note($sformatf("%0d batches waiting for verdicts", batches_in_flight));

    // Unknown batch
    id = idle_batch_id();
    force_verdict(id, 1'b1, 32'h1, '0);
    error_case(ERR_NOT_IN_FLIGHT, "DR-09 verdict for a batch not in flight");

    // Wrong generation
    id = batch_with_lanes(2);
    force_verdict(id, !batch_generation[id], 32'hFFFF_FFFF, '0);
    error_case(ERR_GENERATION, "DR-09 verdict of the wrong generation");

    // Duplicate lane, in back-to-back verdicts
    id = batch_with_lanes(3);
    force_verdict(id, batch_generation[id], 32'h3, 64'h6);
    force_verdict(id, batch_generation[id], 32'h6, 64'h10);
    error_case(ERR_LANE, "DR-09 duplicate lane in the next verdict");

    // Lane beyond the lane count
    id = batch_with_lanes(1);
    force_verdict(id, batch_generation[id], 32'(1) << batch_count[id] | 32'h1, 64'h1);
    error_case(ERR_LANE, "verdict lane beyond the lane count");

    // Reserved code on an outstanding lane
    id = batch_with_lanes(2);
    force_verdict(id, batch_generation[id], 32'h3, 64'hF);
    error_case(ERR_CODE, "DR-09 reserved verdict code");

    // Empty lane mask
    id = batch_with_lanes(1);
    force_verdict(id, batch_generation[id], 32'h0, '0);
    wait_cycles(24);
    expect_register(REG_ERROR, 32'd0, "empty lane mask");
    passed("empty lane mask", "no error");

    // Unsent lane: a batch stalled for credits
    note("unsent lane, batch stalled for credits");
    use_up_credits(16'h6200);
    material_mode = MATERIAL_FIXED;
    write_register(REG_AGE_LIMIT, 32'd1023);
    material_value = 16'h6300;
    intake_budget = 6;
    intake_on = 1'b1;
    wait_intake(intake_count + 6, 200, "unsent lane setup");
    give_credits(3);
    write_register(REG_AGE_LIMIT, 32'd1);
    wait_cycles(60);
    id = -1;
    for (int i = 0; i < batch_limit; i++) if (batch_flight[i] && batch_material[i] == 16'h6300) id = i;
    if (id < 0 || batch_sent[id] != 2) fail("batch for the unsent lane test did not stop after two lanes");
    force_verdict(id, batch_generation[id], 32'h11, 64'h1);
    error_case(ERR_LANE, "DR-04 verdict naming an unsent lane");
    if (!batch_flight[id]) fail("bench freed a batch with lanes unsent");
    expect_status(rays_held, batches_in_flight, 0, "batch stays in flight with lanes unsent");
    passed("lane 0 retired before later lanes are sent", "batch ID kept");
    credit_hold = 1'b0;
    wait_cycles(40);
    if (batch_sent[id] != 6) fail("stalled batch did not finish after credits returned");
    force_verdict(id, batch_generation[id], 32'h3E, 64'h0);
    wait_cycles(30);
    expect_register(REG_ERROR, 32'd0, "lanes sent after the stall retire cleanly");

    // Verdict naming a lane whose beat leaves while the verdict waits
    note("verdict races its lane beat");
    use_up_credits(16'h6350);
    write_register(REG_AGE_LIMIT, 32'd1023);
    material_value = 16'h6400;
    intake_budget = 3;
    intake_on = 1'b1;
    wait_intake(intake_count + 3, 200, "verdict race");
    give_credits(2);
    write_register(REG_AGE_LIMIT, 32'd1);
    wait_cycles(40);
    id = -1;
    for (int i = 0; i < batch_limit; i++) if (batch_flight[i] && batch_material[i] == 16'h6400) id = i;
    if (id < 0 || batch_sent[id] != 1) fail("batch for the verdict race did not stop after lane 0");
    force_verdict(id, batch_generation[id], 32'h2, 64'h4);
    credit_manual += 1;
    wait_cycles(30);
    if (batch_sent[id] != 2) fail("lane 1 did not leave during the verdict race");
    force_verdict(id, batch_generation[id], 32'h2, 64'h0);
    error_case(ERR_LANE, "verdict races its lane beat");
    credit_hold = 1'b0;
    release_verdicts(1, 20);
    skid_retirement();

    // Credit overflow with dispatch idle
    note("credit overflow");
    wait_cycles(40);
    while (credit_pending > 0) @(posedge clk);
    give_credits(256 - credit_mirror);
    expect_register(REG_CREDITS, 32'd255, "CREDITS saturate at 255");
    error_case(ERR_CREDIT_OVERFLOW, "credit overflow");

    // Register address errors
    read_register(8'h18, data);
    if (data !== 32'd0) fail($sformatf("unused address 18 reads %h", data));
    error_case(ERR_REG_ADDRESS, "read of an unused register address");
    write_register(8'hFC, 32'hFFFF_FFFF);
    error_case(ERR_REG_ADDRESS, "write to an unused register address");
    write_register(REG_STATUS, 32'h1);
    error_case(ERR_REG_ADDRESS, "write to a read-only register");

    // Everything else still resumes
    sched_mode = SCHED_NORMAL;
    release_verdicts(1, 60);
    intake_budget = -1;
    material_mode = MATERIAL_POOL;
    intake_gap = 4;
    intake_on = 1'b1;
    wait_cycles(1500);
    finish_run();
    passed("errors disturb nothing else", "every other ray resumed as the model says");
  endtask

  // Limits: bins, batch IDs, credits, slots and ages
  task automatic run_limits();
    int race_mismatches;
    logic [31:0] data;
    int bin_total;
    int headers;
    int lanes;
    int start;
    note("limits: bin lookup, bins, batch IDs, credits, slots, ages");
    race_mismatches = 0;
    watchdog_cycles = 34000;
    tex_percent = 25;
    wait_start();
    read_register(REG_ID, data);
    bin_total = data[7:0];

    // Two materials in pairs fill two bins of 32 exactly
    note("same material in successive intakes");
    write_register(REG_AGE_LIMIT, 32'd1023);
    material_counter = 0;
    material_mode = MATERIAL_PAIRS;
    pair_materials[0] = 16'h5101;
    pair_materials[1] = 16'h5102;
    headers = header_count;
    lanes = lane_total;
    intake_budget = 64;
    intake_on = 1'b1;
    wait_headers(headers + 2, 400, "paired materials");
    if (lane_total - lanes != 64 || largest_batch != MAX_LANES)
      fail($sformatf("rays of one material in successive intakes split over bins: %0d lanes in 2 batches", lane_total - lanes));
    passed("successive rays of one material share a bin", "two batches of 32");
    wait_drained(600, "paired materials");

    // More materials than bins
    note("more materials than bins");
    material_mode = MATERIAL_UNIQUE;
    latency_min = 8;
    latency_max = 24;
    intake_budget = 3 * bin_total;
    max_intake_gap = 0;
    oldest_probe_batches = 0;
    oldest_probe = 1'b1;
    start = intake_count;
    intake_on = 1'b1;
    wait_intake(start + bin_total + 8, 2000, "materials beyond the bins");
    read_register(REG_STATUS, data);
    if (data[30:24] > bin_total || data[30:24] < bin_total - 8)
      fail($sformatf("%0d bins in use with every bin taken, %0d bins", data[30:24], bin_total));
    max_intake_gap = 0;
    wait_intake(start + 3 * bin_total, 4000, "materials beyond the bins");
    if (max_intake_gap > 40)
      fail($sformatf("DR-08 intake waited %0d cycles with no free bin", max_intake_gap));
    passed("DR-08 more materials than bins", $sformatf("%0d bins, longest intake interval %0d cycles", bin_total, max_intake_gap));

    // Stop judging before AGE_LIMIT 1 closes every bin at once
    oldest_probe = 1'b0;
    if (oldest_probe_batches < bin_total)
      fail($sformatf("only %0d bins closed for want of a free bin, %0d bins", oldest_probe_batches, bin_total));
    passed("DR-08 full table closes the oldest open bin", $sformatf("%0d batches, each from the oldest open bin", oldest_probe_batches));
    write_register(REG_AGE_LIMIT, 32'd1);
    wait_drained(2000, "materials beyond the bins");
    latency_min = 64;
    latency_max = 192;

    // Every bin open at once with three rays, each held to its age limit
    note("every bin ages on its own");
    write_register(REG_AGE_LIMIT, 32'd500);
    material_round = bin_total;
    material_counter = 0;
    material_mode = MATERIAL_ROUND;
    age_probe_limit = 500;
    age_probe_lanes = 3;
    age_probe_batches = 0;
    start = intake_count;
    intake_budget = 3 * bin_total;
    intake_on = 1'b1;
    wait_intake(start + 3 * bin_total, 1000, "every bin ages");
    wait_drained(3000, "every bin ages");
    age_probe_limit = -1;
    if (age_probe_batches != bin_total) fail($sformatf("%0d bins of three rays sent, not %0d", age_probe_batches, bin_total));
    passed("every bin ages on its own", $sformatf("%0d bins of three rays, none sent before AGE_LIMIT 500", bin_total));

    // Batch IDs used up, at AGE_LIMIT 0
    note("batch IDs used up at AGE_LIMIT 0");
    write_register(REG_AGE_LIMIT, 32'd0);
    material_mode = MATERIAL_POOL;
    verdict_hold = 1'b1;
    headers = header_count;
    single_lane_batches = 0;
    intake_budget = BATCH_IDS + 6;
    intake_on = 1'b1;
    wait_intake(intake_count + BATCH_IDS + 6, 1000, "batch IDs");
    wait_headers(headers + BATCH_IDS, 1000, "batch IDs");
    wait_cycles(200);
    if (header_count != headers + BATCH_IDS || batches_in_flight != BATCH_IDS)
      fail($sformatf("%0d batches sent with verdicts held, %0d in flight", header_count - headers, batches_in_flight));
    if (single_lane_batches != BATCH_IDS) fail("a bin at AGE_LIMIT 0 held more than one ray");
    expect_status(BATCH_IDS + 6, BATCH_IDS, 6, "64 batch IDs in flight");
    passed("batch IDs used up", "64 in flight, dispatch waits");
    passed("AGE_LIMIT 0", "every bin closes after one ray");

    // Free one ID at a time while a closed bin waits for it, and race a verdict of the
    // generation that its next batch will have against that batch's header
    note("generation race on a freed batch ID");
    for (int delay = 1; delay < 9; delay++) begin
      int id;
      logic [31:0] error;
      id = -1;
      for (int i = 0; i < batch_limit; i++) if (batch_flight[i] && batch_outstanding[i] == 32'h1 && id < 0) id = i;
      force_verdict(id, batch_generation[id], 32'h1, 64'h1);
      wait_cycles(delay);
      force_verdict(id, !batch_generation[id], 32'h1, 64'h1);
      wait_cycles(30);
      read_register(REG_ERROR, error);
      note($sformatf("verdict %0d cycles after the retiring one: ERROR %h, expected %h", delay, error, expected_error));
      if (error[6:0] !== expected_error) race_mismatches++;
      write_register(REG_ERROR, 32'h7F);
    end
    if (race_mismatches == 0) passed("generation race on a freed batch ID", "no lane of the new batch taken by the old verdict");
    verdict_hold = 1'b0;
    wait_drained(1500, "batch IDs");

    // Slots run out with every bin open and nothing else to wait for
    note("slots run out with four rays in each of 64 bins");
    write_register(REG_AGE_LIMIT, 32'd1023);
    latency_min = 8;
    latency_max = 24;
    material_round = bin_total;
    material_counter = 0;
    material_mode = MATERIAL_ROUND;
    headers = header_count;
    start = intake_count;
    intake_budget = SLOTS + bin_total;
    oldest_probe_batches = 0;
    oldest_probe = 1'b1;
    intake_on = 1'b1;
    wait_intake(start + SLOTS, 2000, "slots run out");
    begin
      int full_cycle;
      full_cycle = last_intake_cycle;
      wait_headers(headers + 1, 200, "slots run out");
      oldest_probe = 1'b0;
      if (last_header_cycle - full_cycle > 24)
        fail($sformatf("oldest bin closed %0d cycles after the last slot was taken", last_header_cycle - full_cycle));
      if (oldest_probe_batches != 1) fail("first batch after the slots ran out not judged");
      passed("slots run out", $sformatf("oldest bin sent %0d cycles after the last slot was taken", last_header_cycle - full_cycle));
    end
    wait_intake(start + SLOTS + bin_total, 6000, "slots run out");
    write_register(REG_AGE_LIMIT, 32'd1);
    wait_drained(2000, "slots run out");
    latency_min = 64;
    latency_max = 192;

    // Credits used up, then restored one at a time
    note("credits used up and restored one at a time");
    write_register(REG_AGE_LIMIT, 32'd1023);
    wait_cycles(100);
    credit_hold = 1'b1;
    verdict_hold = 1'b1;
    material_counter = 0;
    material_mode = MATERIAL_PAIRS;
    pair_materials[0] = 16'h5201;
    pair_materials[1] = 16'h5202;
    headers = header_count;
    intake_budget = 64;
    intake_on = 1'b1;
    wait_intake(intake_count + 64, 400, "credits");
    wait_headers(headers + 2, 400, "credits");
    wait_dispatch_quiet(40, 600, "credits");
    if (credit_mirror != 0) fail($sformatf("dispatch stopped with %0d credits left", credit_mirror));
    if (current_batch < 0) fail("no batch stalled for credits");
    begin
      int stalled;
      int sent;
      stalled = current_batch;
      force_verdict(stalled, batch_generation[stalled], 32'h1, 64'h1);
      wait_cycles(40);
      expect_status(rays_held, batches_in_flight, 0, "batch ID kept with lanes unsent");
      if (!batch_flight[stalled]) fail("batch freed with lanes unsent");
      passed("verdict for lane 0 before later lanes are sent", "batch ID kept");
      while (batch_sent[stalled] < batch_count[stalled]) begin
        sent = beats_seen;
        give_credits(1);
        wait_cycles(20);
        if (beats_seen != sent + 1) fail($sformatf("one credit gave %0d beats", beats_seen - sent));
        wait_cycles(random_range(0, 200));
      end
      passed("credits restored one at a time", "one beat each");
    end

    // Credits returned while dispatch sleeps
    note("credits returned while dispatch is idle");
    for (int round = 0; round < 4; round++) begin
      give_credits(1);
      wait_cycles(300);
    end
    expect_register(REG_CREDITS, 32'd4, "credits returned while dispatch is idle");
    material_mode = MATERIAL_FIXED;
    material_value = 16'h5300;
    intake_budget = 5;
    intake_on = 1'b1;
    wait_intake(intake_count + 5, 200, "credits after idle");
    write_register(REG_AGE_LIMIT, 32'd1);
    wait_cycles(60);
    if (credit_mirror != 0 || current_batch < 0 || batch_sent[current_batch] != 3)
      fail("dispatch did not use the four credits returned while idle");
    give_credits(2);
    wait_cycles(20);
    if (current_batch >= 0) fail("dispatch stopped with credits");
    passed("credits returned while dispatch is idle", "none lost over four long sleeps");
    credit_hold = 1'b0;
    verdict_hold = 1'b0;
    wait_drained(1500, "credits");

    // Slots used up, shaders slowed, then back to normal speed
    note("slots used up");
    write_register(REG_AGE_LIMIT, 32'd256);
    material_mode = MATERIAL_POOL;
    verdict_hold = 1'b1;
    accepted_since_reset = 0;
    intake_budget = -1;
    intake_on = 1'b1;
    while (rays_held < SLOTS) @(posedge clk);
    wait_cycles(300);
    if (rays_held < SLOTS || rays_held > SLOTS + 2)
      fail($sformatf("%0d rays taken with verdicts stalled, 256 slots and two in the skid buffer", rays_held));
    read_register(REG_STATUS, data);
    if (data[8:0] != 9'd256) fail($sformatf("STATUS shows %0d slots held", data[8:0]));
    passed("slots used up", "256 held, intake stalls");
    latency_min = 300;
    latency_max = 600;
    retime_verdicts(300, 600);
    verdict_hold = 1'b0;
    wait_cycles(1500);
    latency_min = 64;
    latency_max = 192;
    wait_cycles(1500);
    begin
      int in_first;
      int cycle_first;
      int headers_first;
      int lanes_first;
      real interval;
      real lanes_average;
      in_first = intake_count;
      cycle_first = cycle;
      headers_first = header_count;
      lanes_first = lane_total;
      wait_cycles(1500);
      interval = real'(cycle - cycle_first) / real'(intake_count - in_first);
      lanes_average = real'(lane_total - lanes_first) / real'(header_count - headers_first);
      if (interval > 2.2 || lanes_average < 4.0)
        fail($sformatf("after slots ran out: %.2f cycles a ray, %.1f lanes a batch", interval, lanes_average));
      passed("recovery after the slots ran out", $sformatf("%.2f cycles a ray, %.1f lanes a batch", interval, lanes_average));
    end
    intake_on = 1'b0;
    wait_drained(2000, "slots");

    // Every bin in use: a ray whose material has an open bin is taken in its first
    // even cycle, so rays offered back to back after a pause leave at the intake rate
    note("hits with every bin in use");
    write_register(REG_AGE_LIMIT, 32'd1023);
    material_round = bin_total;
    material_counter = 0;
    material_mode = MATERIAL_ROUND;
    intake_gap = 0;
    start = intake_count;
    intake_budget = bin_total;
    intake_on = 1'b1;
    wait_intake(start + bin_total, 1000, "a ray for every bin");
    wait_cycles(20);
    expect_status(bin_total, 0, bin_total, "every bin in use");
    idle_material = 16'h5F00;
    for (int round = 0; round < 4; round++) begin
      start = intake_count;
      intake_budget = 6;
      intake_on = 1'b1;
      wait_intake(start + 6, 100, "hits with every bin in use");
      for (int i = start + 1; i < start + 6; i++)
        if (intake_log[i] - intake_log[i - 1] > 2)
          fail($sformatf("hits with every bin in use: intakes %0d cycles apart", intake_log[i] - intake_log[i - 1]));
      wait_cycles(9 + round);
    end
    idle_material = -1;
    passed("hits with every bin in use", "one ray every two cycles");
    write_register(REG_AGE_LIMIT, 32'd1);
    wait_drained(2000, "hits with every bin in use");

    // Every slot held while the last ready rays are merged: the oldest open bin closes
    // only once the rays in the skid buffer have taken the freed slots
    note("slots held while the last ready rays are merged");
    write_register(REG_AGE_LIMIT, 32'd1023);
    verdict_hold = 1'b1;
    headers = header_count;
    material_mode = MATERIAL_FIXED;
    material_value = 16'h5500;
    intake_budget = 4;
    intake_on = 1'b1;
    wait_intake(intake_count + 4, 200, "rays of the held batch");
    wait_cycles(10);
    write_register(REG_AGE_LIMIT, 32'd1);
    wait_headers(headers + 1, 200, "the held batch");
    write_register(REG_AGE_LIMIT, 32'd1023);
    material_value = 16'h5501;
    intake_budget = 4;
    intake_on = 1'b1;
    wait_intake(intake_count + 4, 200, "rays of the oldest open bin");
    wait_cycles(10);
    material_round = bin_total - 2;
    material_counter = 0;
    material_mode = MATERIAL_ROUND;
    start = intake_count;
    intake_budget = SLOTS - 8;
    intake_on = 1'b1;
    wait_intake(start + SLOTS - 8, 2000, "every slot held");
    material_mode = MATERIAL_FIXED;
    material_value = 16'h5501;
    intake_budget = -1;
    wait_cycles(60);
    begin
      int held_id;
      int oldest_id;
      held_id = -1;
      for (int i = 0; i < batch_limit; i++) if (batch_flight[i] && batch_material[i] == 16'h5500) held_id = i;
      if (held_id < 0 || batch_sent[held_id] != 4) fail("the held batch of four rays is not out");
      force_verdict(held_id, batch_generation[held_id], 32'hF, 64'h55);
      wait_cycles(200);
      oldest_id = -1;
      for (int i = 0; i < batch_limit; i++) if (batch_flight[i] && batch_material[i] == 16'h5501) oldest_id = i;
      if (oldest_id < 0) fail("the oldest open bin was not closed after the slots were taken again");
      if (batch_count[oldest_id] != 8)
        fail($sformatf("oldest open bin closed with %0d rays, not the 8 that it held once the freed slots were taken",
                       batch_count[oldest_id]));
      passed("slots held while the last ready rays are merged", "oldest bin closed with the rays that took the freed slots");
    end
    intake_budget = 0;
    intake_on = 1'b0;
    verdict_hold = 1'b0;
    write_register(REG_AGE_LIMIT, 32'd1);
    wait_drained(3000, "slots held while the last ready rays are merged");

    // AGE_LIMIT 1023
    note("AGE_LIMIT 1023");
    write_register(REG_AGE_LIMIT, 32'd1023);
    wait_cycles(20);
    headers = header_count;
    material_mode = MATERIAL_FIXED;
    material_value = 16'h5400;
    intake_budget = 1;
    intake_on = 1'b1;
    wait_intake(intake_count + 1, 100, "AGE_LIMIT 1023");
    start = last_intake_cycle;
    wait_headers(headers + 1, 1200, "AGE_LIMIT 1023");
    if (last_header_cycle - start < 1023 || last_header_cycle - start > 1047)
      fail($sformatf("bin sent %0d cycles after it opened, AGE_LIMIT 1023", last_header_cycle - start));
    passed("AGE_LIMIT 1023", $sformatf("bin sent after %0d cycles", last_header_cycle - start));
    finish_run();

    // Report the race last, so that every other limit has been judged
    if (race_mismatches > 0)
      fail($sformatf("generation race: %0d of 8 verdicts set another ERROR bit than their state at the transfer gives",
                     race_mismatches));
  endtask

  // Registers
  task automatic run_registers();
    logic [31:0] data;
    logic [7:0] unused [5];
    note("registers: reset values, access types, ID");
    watchdog_cycles = 8000;
    grant_depth = 0;
    tex_percent = 25;
    wait_start();
    wait_cycles(2);

    // Reset values
    read_register(REG_ID, data);
    if (data[31:8] !== ID_PREFIX || data[7:0] != DOCUMENTED_BINS)
      fail($sformatf("ID reads %h, expected %h%h", data, ID_PREFIX, 8'(DOCUMENTED_BINS)));
    expect_register(REG_AGE_LIMIT, 32'd256, "AGE_LIMIT reset value");
    expect_register(REG_STATUS, 32'd0, "STATUS reset value");
    expect_register(REG_ERROR, 32'd0, "ERROR reset value");
    expect_register(REG_CREDITS, 32'd0, "CREDITS reset value");
    expect_register(REG_BIST, 32'd0, "BIST reset value");
    passed("register reset values", $sformatf("ID %h", data));

    // Read and write
    write_register(REG_AGE_LIMIT, 32'h155);
    expect_register(REG_AGE_LIMIT, 32'h155, "AGE_LIMIT 155");
    write_register(REG_AGE_LIMIT, 32'h2AA);
    expect_register(REG_AGE_LIMIT, 32'h2AA, "AGE_LIMIT 2AA");
    write_register(REG_AGE_LIMIT, 32'hFFFF_FFFF);
    expect_register(REG_AGE_LIMIT, 32'h3FF, "AGE_LIMIT upper bits");
    write_register(REG_AGE_LIMIT, 32'hFFFF_FC00);
    expect_register(REG_AGE_LIMIT, 32'h0, "AGE_LIMIT zero");
    write_register(REG_AGE_LIMIT, 32'd256);
    write_register(REG_BIST, 32'hFFFF_FFFE);
    expect_register(REG_BIST, 32'd0, "BIST write without bit 0");
    passed("AGE_LIMIT read and write", "");

    // Read-only registers keep their values
    write_register(REG_ID, 32'h0);
    expect_register(REG_ERROR, 32'(1 << ERR_REG_ADDRESS), "write to ID");
    read_register(REG_ID, data);
    if (data[31:8] !== ID_PREFIX) fail("write to ID changed it");
    write_register(REG_CREDITS, 32'h55);
    write_register(REG_STATUS, 32'h55);
    expect_register(REG_CREDITS, 32'd0, "CREDITS after a write");
    expect_register(REG_STATUS, 32'd0, "STATUS after a write");
    passed("read-only registers", "");

    // Unused addresses
    unused[0] = 8'h18;
    unused[1] = 8'h1C;
    unused[2] = 8'h40;
    unused[3] = 8'hFC;
    unused[4] = 8'h05;
    foreach (unused[i]) begin
      expect_register(unused[i], 32'd0, "unused address");
      write_register(unused[i], 32'hFFFF_FFFF);
    end
    expect_register(REG_AGE_LIMIT, 32'd256, "AGE_LIMIT after unused writes");
    passed("unused addresses read 0", "");

    // ERROR is write 1 to clear
    force_verdict(12, 1'b1, 32'h1, '0);
    wait_cycles(20);
    expect_register(REG_ERROR, 32'((1 << ERR_REG_ADDRESS) | (1 << ERR_NOT_IN_FLIGHT)), "two error bits");
    write_register(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, 32'((1 << ERR_REG_ADDRESS) | (1 << ERR_NOT_IN_FLIGHT)), "ERROR after writing 0");
    write_register(REG_ERROR, 32'(1 << ERR_NOT_IN_FLIGHT));
    expect_register(REG_ERROR, 32'(1 << ERR_REG_ADDRESS), "ERROR after clearing one bit");
    write_register(REG_ERROR, 32'hFFFF_FFFF);
    expect_register(REG_ERROR, 32'd0, "ERROR cleared");
    passed("ERROR write 1 to clear", "");

    // STATUS and CREDITS with rays held
    give_credits(10);
    expect_register(REG_CREDITS, 32'd10, "CREDITS after ten credits");
    write_register(REG_AGE_LIMIT, 32'd1023);
    material_counter = 0;
    material_mode = MATERIAL_PAIRS;
    pair_materials[0] = 16'h4101;
    pair_materials[1] = 16'h4102;
    intake_budget = 3;
    intake_on = 1'b1;
    wait_intake(3, 100, "STATUS");
    wait_cycles(10);
    expect_status(3, 0, 2, "STATUS with three rays in two bins");
    write_register(REG_AGE_LIMIT, 32'd1);
    wait_headers(2, 100, "STATUS");
    wait_cycles(20);
    expect_status(3, 2, 0, "STATUS with two batches in flight");
    expect_register(REG_CREDITS, 32'(credit_mirror), "CREDITS after two batches");
    passed("STATUS and CREDITS", "");

    // Back-to-back accesses
    for (int i = 0; i < 8; i++) begin
      write_register(REG_AGE_LIMIT, 32'(i * 100 + 7));
      expect_register(REG_AGE_LIMIT, 32'(i * 100 + 7), "back-to-back access");
    end
    passed("back-to-back register accesses", "");
    finish_run();
  endtask

  // Start a memory test and wait for its result
  task automatic bist_run(output logic [31:0] result, input string name, input bit offer_ray);
    logic [31:0] data;
    int start;
    write_register(REG_BIST, 32'd1);
    start = cycle;
    read_register(REG_BIST, data);
    if (data[1:0] != 2'b01) fail($sformatf("%s: BIST reads %h after the start", name, data));

    // Offer a ray, a verdict and credits while the test runs
    bist_window = 1'b1;
    credit_manual += 3;
    force_verdict(40, 1'b1, 32'h1, '0);
    if (offer_ray) begin
      intake_budget = 1;
      intake_on = 1'b1;
    end
    wait_cycles(1000);
    bist_window = 1'b0;
    do begin
      wait_cycles(300);
      if (cycle - start > 4000) fail($sformatf("%s: memory test not done after 4000 cycles", name));
      read_register(REG_BIST, data);
    end while (data[0]);
    begin
      logic [31:0] later;
      wait_cycles(200);
      read_register(REG_BIST, later);
      if (later !== data) fail($sformatf("%s: BIST changed from %h to %h with no start", name, data, later));
    end
    if (!data[1]) fail($sformatf("%s: BIST reads %h, neither busy nor done", name, data));
    note($sformatf("%s: BIST %h after about %0d cycles", name, data, cycle - start));
    result = data;
  endtask

  // Memory test
  task automatic run_bist();
    logic [31:0] data;
    int refused;
    int started;
    note("memory test: refusal, pass, injected faults");
    watchdog_cycles = 36000;
    tex_percent = 25;
    wait_start();
    expect_register(REG_BIST, 32'd0, "BIST reset value");

    // Refused with a ray held
    write_register(REG_AGE_LIMIT, 32'd1023);
    material_mode = MATERIAL_FIXED;
    material_value = 16'h3100;
    intake_budget = 1;
    intake_on = 1'b1;
    wait_intake(1, 100, "BIST setup");
    wait_cycles(10);
    write_register(REG_BIST, 32'd1);
    wait_cycles(10);
    expected_error[ERR_BIST_REFUSED] = 1'b1;
    expect_register(REG_ERROR, 32'(1 << ERR_BIST_REFUSED), "DR-07 start refused with a ray held");
    expect_register(REG_BIST, 32'd0, "BIST after a refused start");
    write_register(REG_ERROR, 32'(1 << ERR_BIST_REFUSED));
    write_register(REG_AGE_LIMIT, 32'd4);
    wait_drained(600, "BIST setup");
    passed("DR-07 start refused with a ray held", "ray resumed intact");

    // Start and intake in one window
    note("memory test start against an intake");
    latency_min = 10;
    latency_max = 20;
    refused = 0;
    started = 0;
    for (int offset = 0; offset < 40 && started < 2; offset += 2) begin
      int ray_cycle;
      logic [31:0] error;
      fork
        write_register(REG_BIST, 32'd1);
        begin
          wait_cycles(offset);
          intake_budget = 1;
          intake_on = 1'b1;
        end
      join
      wait_cycles(8);
      read_register(REG_ERROR, error);
      read_register(REG_BIST, data);
      if (error[ERR_BIST_REFUSED]) begin
        refused++;
        if (data[0]) fail("memory test runs after a refused start");
        write_register(REG_ERROR, 32'(1 << ERR_BIST_REFUSED));
      end else begin
        started++;
        while (data[0]) begin
          wait_cycles(400);
          read_register(REG_BIST, data);
        end
        if (data[2:0] != 3'b110 || data[24:16] != 0)
          fail($sformatf("BIST %h after a start beside an intake", data));
      end
      if (error & ~32'(1 << ERR_BIST_REFUSED))
        fail($sformatf("ERROR %h after a start beside an intake", error));
      wait_drained(800, "start beside an intake");
      if (error[ERR_BIST_REFUSED]) note($sformatf("intake %0d cycles after the request: refused", offset));
      else note($sformatf("intake %0d cycles after the request: test ran", offset));
    end
    if (refused == 0 || started == 0)
      fail($sformatf("start window not covered: %0d refused, %0d ran", refused, started));
    passed("start beside an intake", $sformatf("%0d refused, %0d ran, no ray corrupted", refused, started));

    // Good memories pass
    bist_run(data, "good memories", 1'b1);
    if (data[2:0] != 3'b110 || data[24:16] != 9'd0) fail($sformatf("BIST %h on good memories", data));
    expect_register(REG_CREDITS, 32'(credit_mirror), "credits counted during the memory test");
    passed("DR-07 memory test passes on good memories", "credits counted, ports held");

    // Stuck bits
    hbu_fault_pkg::stuck_macro = "fakeram7_256x32";
    hbu_fault_pkg::stuck_address = 77;
    hbu_fault_pkg::stuck_bit = 5;
    hbu_fault_pkg::stuck_value = 1'b1;
    bist_run(data, "stuck bit in the link RAM", 1'b0);
    if (data[2:0] != 3'b010 || data[24:16] != 9'(1 << 7))
      fail($sformatf("BIST %h with a stuck link RAM bit", data));
    hbu_fault_pkg::stuck_macro = "fakeram7_64x256";
    hbu_fault_pkg::stuck_address = 41;
    hbu_fault_pkg::stuck_bit = 200;
    hbu_fault_pkg::stuck_value = 1'b0;
    bist_run(data, "stuck bit in the lane map", 1'b0);
    if (data[2:0] != 3'b010 || data[24:16] != 9'(1 << 8))
      fail($sformatf("BIST %h with a stuck lane map bit", data));
    hbu_fault_pkg::stuck_macro = "fakeram_256x128";
    hbu_fault_pkg::stuck_address = 200;
    hbu_fault_pkg::stuck_bit = 100;
    hbu_fault_pkg::stuck_value = 1'b1;
    bist_run(data, "stuck bit in every state bank", 1'b0);
    if (data[2:0] != 3'b010 || data[24:16] != 9'h00F) fail($sformatf("BIST %h with a stuck state bank bit", data));
    hbu_fault_pkg::stuck_macro = "fakeram_256x64";
    hbu_fault_pkg::stuck_address = 3;
    hbu_fault_pkg::stuck_bit = 63;
    hbu_fault_pkg::stuck_value = 1'b0;
    bist_run(data, "stuck bit in the candidate and commit banks", 1'b0);
    if (data[2:0] != 3'b010 || data[24:16] != 9'h070) fail($sformatf("BIST %h with a stuck candidate bank bit", data));
    hbu_fault_pkg::stuck_macro = "";
    passed("DR-07 injected faults found in the right macro", "link RAM, lane map, state banks, candidate and commit banks");

    // Traffic after the test
    material_mode = MATERIAL_POOL;
    write_register(REG_AGE_LIMIT, 32'd64);
    intake_budget = 200;
    intake_gap = 2;
    intake_on = 1'b1;
    wait_intake(intake_count + 200, 2000, "traffic after the memory test");
    expect_register(REG_BIST, 32'h0070_0002, "BIST keeps the last result");
    finish_run();
  endtask

  // Random verdict order and back-pressure
  task automatic run_random();
    note("random: early partial verdicts, resume back-pressure, random credits");
    watchdog_cycles = 16000;
    tex_percent = 60;
    tex_noise = 1'b1;

    // Early verdicts 2 to 3 cycles after the last beat
    sched_mode = SCHED_SPLIT;
    split_rest = 2;
    material_mode = MATERIAL_PAIRS;
    pair_materials[0] = 16'h2101;
    pair_materials[1] = 16'h2102;
    wait_start();
    write_register(REG_AGE_LIMIT, 32'd40);
    intake_budget = 160;
    intake_on = 1'b1;
    wait_intake(160, 1000, "early verdicts");
    wait_drained(1500, "early verdicts");
    if (early_rest_count < 3)
      fail($sformatf("only %0d verdicts came 2 to 3 cycles after the last beat", early_rest_count));
    passed("DR-04 verdict 2 to 3 cycles after the last beat", $sformatf("%0d cases", early_rest_count));

    // Lanes answered one a cycle from the cycle after the last beat, on reused batch IDs
    sched_mode = SCHED_TRICKLE;
    begin
      int reused;
      reused = reused_headers;
      intake_budget = 120;
      wait_intake(280, 1000, "stale row");
      wait_drained(1500, "stale row");
      if (reused_headers - reused < 4) fail("too few batch IDs reused for the stale row case");
      passed("stale lane map row", $sformatf("%0d batches on reused IDs answered from the cycle after the last beat",
                                              reused_headers - reused));
    end

    // Random traffic
    sched_mode = SCHED_PARTIAL;
    material_mode = MATERIAL_POOL;
    partial_percent = 25;
    resume_percent = 60;
    intake_percent = 70;
    verdict_gap_percent = 20;
    credit_delay_min = 1;
    credit_delay_max = 60;
    intake_budget = -1;
    write_register(REG_AGE_LIMIT, 32'd60);
    wait_cycles(7000);
    if (early_lane_count == 0) fail("no lane retired before its batch was fully sent");
    passed("DR-04 lanes retired while the batch is sent", $sformatf("%0d lanes", early_lane_count));
    passed("DR-13 random resume_ready", "payload held until each transfer");
    finish_run();
  endtask

  // Test sequence
  bit bench_ready = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    $display("[0] %s: start", test_name);
    load_cases();
    check_formats();
    if (!(test_name inside {"workload", "quarter", "idle", "latency", "core_reset", "reg_reset", "errors",
                            "limits", "registers", "bist", "random"}))
      fail($sformatf("unknown test %s", test_name));
    bench_ready = 1'b1;
  end

  function automatic void bench_pass();
    $display("[%0d] %s: %0d checks passed", cycle, test_name, checks_passed);
    $display("BENCH PASS");
    $finish;
  endfunction

  // One process a run keeps each one's code apart
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      run_workload();
      bench_pass();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "quarter") begin
      run_quarter();
      bench_pass();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "idle") begin
      run_idle();
      bench_pass();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "latency") begin
      run_latency();
      bench_pass();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "core_reset") begin
      run_core_reset();
      bench_pass();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reg_reset") begin
      run_reg_reset();
      bench_pass();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "errors") begin
      run_errors();
      bench_pass();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "limits") begin
      run_limits();
      bench_pass();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "registers") begin
      run_registers();
      bench_pass();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "bist") begin
      run_bist();
      bench_pass();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "random") begin
      run_random();
      bench_pass();
    end
  end

endmodule
