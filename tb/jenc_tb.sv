// Top-level testbench of the encoder
`timescale 1ns/1ps

module jenc_tb;

  // Register map
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_ERROR = 10'h002;
  localparam logic [9:0] ADDR_TABLES = 10'h003;
  localparam logic [9:0] ADDR_FRAMES = 10'h004;
  localparam logic [9:0] ADDR_DC_BASE = 10'h010;
  localparam logic [9:0] ADDR_AC_BASE = 10'h200;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_POWER = 32'h2;
  localparam logic [31:0] CTRL_RUN = 32'h3;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_LANES_ON = 1;
  localparam int STATUS_LANES_OFF = 2;
  localparam int STATUS_TABLES_VALID = 3;
  localparam int STATUS_PWR_GOOD = 4;

  localparam logic [31:0] ERR_TABLE_WRITE = 32'h10;
  localparam logic [31:0] ERR_CODE_LENGTH = 32'h20;
  localparam logic [31:0] ERR_PWR_LOST = 32'h40;

  // Sizes
  localparam int MAX_BEATS = 32768;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_FRAMES = 256;
  localparam int TABLE_LINES = 269;

  // Limits
  localparam int ERROR_LIMIT = 20;
  localparam int ACK_TIMEOUT = 400;
  localparam int STALL_TIMEOUT = 20000;
  localparam int TLAST_BOUND = 1000;
  localparam int TRIAL_STEPS = 18;
  localparam int FIFO_WORDS = 512;
  localparam int MERGER_WORDS = 64;
  localparam int SWEEP_FIRST = -24;
  localparam int SWEEP_LAST = 8;
  localparam int SWEEP_PAUSE = 60;
  localparam real RESET_NS = 60.0;
  localparam real MIN_RESET_NS = 50.0;
  localparam real POWER_BOUND_NS = 1000.0;
  localparam real IDLE_BOUND_NS = 3000.0;
  localparam real ACK_IN_RESET_NS = 15.0;

  // Power race sweep: offsets of a frame's first beat from the cycle in which the register port first sees
  // the write that clears LANE_POWER, each tried RACE_REPEATS times at drifting clock phases
  localparam int RACE_FIRST = -2;
  localparam int RACE_LAST = 14;
  localparam int RACE_REPEATS = 2;
  localparam int RACE_SETTLE = 40;

  // Power-good loss during a frame
  localparam int LOSS_POINTS = 4;
  localparam int LOSS_BEAT = 100;
  localparam int LOSS_HOLD = 200;
  localparam int LOSS_OFF_CYCLES = 300;

  // Held request across an enc reset: the master drops cfg_req this many clk_cfg cycles after cfg_ack
  localparam int HELD_RELEASE_CYCLES = 40;

  // Failed checks after which one test of a listed run gives up, so that the tests after it still run
  localparam int LISTED_ERROR_LIMIT = 4;

  // Power sequence steps of the specification
  localparam int UP_RESET_CYCLES = 16;
  localparam int UP_SETTLE_CYCLES = 8;
  localparam int DOWN_CYCLES = 8;

  // Offsets of a power-good loss from a register access. The specification gives no delay from a write of
  // LANE_POWER to the start of the power-down, so the bench allows DOWN_START_CYCLES.
  localparam int LOSS_FIRST = -8;
  localparam int LOSS_LAST = 8;
  localparam int DOWN_START_CYCLES = 3;

  // A domain is in reset from the second rising edge of its clock after its reset input falls, so a port is
  // sampled from the third edge on. cfg_ack learns of enc_rst_n only through the synchronizers of both domains,
  // so it gets two more clk_cfg edges there.
  localparam int ENC_RESET_GRACE = 2;
  localparam int CFG_RESET_GRACE = 2;
  localparam int CFG_ENC_RESET_GRACE = 4;

  // The first reset starts from an unknown state, so there the ports are judged one edge later, once the
  // registers behind them have taken their reset values.
  localparam int START_GRACE = 1;

  // Clocks and resets
  logic clk_enc;
  logic clk_cfg;
  logic enc_rst_n;
  logic cfg_rst_n;

  // Coefficient stream
  logic [63:0] s_axis_tdata;
  logic [2:0]  s_axis_tuser;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;

  // Coded stream
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;

  // Register port
  logic        cfg_req;
  logic        cfg_we;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // Power and test
  logic        enc_pwr_good;
  logic        scan_en;
  logic        test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  jenc dut (
    .clk_enc       (clk_enc),
    .enc_rst_n     (enc_rst_n),
    .clk_cfg       (clk_cfg),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .enc_pwr_good  (enc_pwr_good),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string       test_name;
  int unsigned seed;
  real         enc_period_ns;
  real         cfg_period_ns;
  real         cfg_phase_ns;
  real         watchdog_us;
  string       listed [$];

  // Verdict
  int          errors;
  int          mismatches;
  string       first_error;
  int          frames_checked;
  bit          judge;
  bit          run_over;
  bit          started;

  // Random sources, one per process so the order of evaluation does not matter
  int unsigned rng_source;
  int unsigned rng_sink;
  int unsigned rng_test;

  // Case data
  logic [67:0] beat_mem [MAX_BEATS];
  logic [72:0] word_mem [MAX_WORDS];
  logic [63:0] table_mem [TABLE_LINES];
  logic [63:0] table_loaded [TABLE_LINES];
  string       case_name;
  int          beat_count;
  int          word_count;
  int          case_frames;
  int          case_error;

  // Source state
  logic        source_valid;
  logic [67:0] source_beat;
  bit          source_on;
  int          source_gap;
  int          beat_next;
  int          beat_stop;
  longint      launch_cycle;
  int          beats_accepted;
  int          frames_in;
  longint      frame_in_cycle [MAX_FRAMES];
  longint      first_beat_cycle;
  longint      half_beat_cycle;
  longint      last_beat_cycle;
  int          stall_run;
  int          longest_stall;

  // Sink state
  logic        sink_ready;
  bit          sink_armed;
  int          sink_gap;
  int          sink_hold;
  int          word_index;
  int          frames_out;
  int          frames_out_case;
  longint      frame_out_cycle [MAX_FRAMES];
  longint      last_word_cycle;
  bit          sink_discard;
  int          words_discarded;
  bit          held_valid;
  logic [72:0] held_word;

  // Monitors
  longint      cycle;
  int          enc_reset_edges;
  int          cfg_reset_edges;
  int          enc_reset_cfg_edges;
  logic        ack_before;
  realtime     enc_reset_fall;
  realtime     previous_cfg_edge;

  // clk_enc cycle at the clk_cfg edge that first sees cfg_req high
  longint      request_cycle;
  logic        request_before;

  // Register master
  bit          drop_on_cfg_reset;
  int          release_delay;
  bit          release_we;
  logic [9:0]  release_addr;
  logic [31:0] release_wdata;
  realtime     ack_time;

  // Handshake phases in which a trial reset fell, indexed by {cfg_req, cfg_ack}
  bit [3:0]    phases_hit;

  // The generators take their state by reference. With an inout argument, the coverage build of Verilator 5.046
  // made rng_source and rng_sink local to each block that calls them, so every call started again from 0 and
  // the random gaps froze.
  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(ref int unsigned state, input int limit);
    return int'(next_random(state) % limit);
  endfunction

  // Every failed check is printed and counted, and the run goes on, because Verilator ends the
  // simulation at the first $error. The single $error comes with the verdict.
  function automatic void fail(input string message);
    $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
    if (errors == 0) first_error = message;
    errors++;
  endfunction

  // Verdict
  initial begin
    #1;
    wait (run_over || errors >= ERROR_LIMIT);
    if (errors == 0 && frames_checked == 0) begin
      errors = 1;
      first_error = "no frame was compared";
    end
    if (errors == 0) begin
      $display("run %s: %0d frames compared, %0d clk_enc cycles", test_name, frames_checked, cycle);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d failed checks, %0d word mismatches", test_name, errors, mismatches);
      $display("BENCH FAIL %s: %s", test_name, first_error);
      $error("%s", first_error);
    end
    $finish;
  end

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // Clocks
  task automatic run_clocks();
    fork
      forever #(enc_period_ns / 2.0) clk_enc = ~clk_enc;
      begin
        #(cfg_phase_ns);
        forever #(cfg_period_ns / 2.0) clk_cfg = ~clk_cfg;
      end
    join_none
  endtask

  always @(posedge clk_enc) cycle <= cycle + 1;

  // Case files
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void read_meta(input string path);
    int    fd;
    int    split;
    string line;
    string key;
    int    value;
    beat_count = -1;
    word_count = -1;
    case_frames = -1;
    case_error = -1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("missing case file %s", path));
      beat_count = 0;
      word_count = 0;
      run_over = 1'b1;
      return;
    end
    while ($fgets(line, fd) != 0) begin
      split = -1;
      for (int i = 0; i < line.len(); i++) begin
        if (split < 0 && line.getc(i) == "=") split = i;
      end
      if (split > 0) begin
        key = line.substr(0, split - 1);
        value = line.substr(split + 1, line.len() - 1).atoi();
        if (key == "beats") beat_count = value;
        if (key == "words") word_count = value;
        if (key == "frames") case_frames = value;
        if (key == "error") case_error = value;
      end
    end
    $fclose(fd);
    if (beat_count <= 0 || beat_count > MAX_BEATS || word_count <= 0 || word_count > MAX_WORDS ||
        case_frames <= 0 || case_frames > MAX_FRAMES || case_error < 0) begin
      fail($sformatf("%s lacks a usable beats, words, frames or error line", path));
      beat_count = 0;
      word_count = 0;
      run_over = 1'b1;
    end
  endfunction

  function automatic void load_case(input string name);
    string base;
    int    tlast_beats;
    int    tlast_words;
    base = {"tests/cases/", name};
    read_meta({base, ".meta"});
    if (run_over) return;
    if (!file_exists({base, ".beats.hex"}) || !file_exists({base, ".words.hex"})) begin
      fail($sformatf("missing beats or words file of case %s", name));
      beat_count = 0;
      word_count = 0;
      run_over = 1'b1;
      return;
    end
    $readmemh({base, ".beats.hex"}, beat_mem, 0, beat_count - 1);
    $readmemh({base, ".words.hex"}, word_mem, 0, word_count - 1);
    tlast_beats = 0;
    tlast_words = 0;
    for (int i = 0; i < beat_count; i++) tlast_beats += int'(beat_mem[i][67] === 1'b1);
    for (int i = 0; i < word_count; i++) tlast_words += int'(word_mem[i][72] === 1'b1);
    if (tlast_words != case_frames || word_mem[word_count - 1][72] !== 1'b1 || beat_mem[beat_count - 1][67] !== 1'b1) begin
      fail($sformatf("case %s: %0d frames in its meta, %0d tlast beats, %0d tlast words", name, case_frames,
                     tlast_beats, tlast_words));
      run_over = 1'b1;
    end
    case_name = name;
  endfunction

  // Keeps only the first frames of the loaded case
  function automatic void truncate_case(input int frames);
    int seen;
    seen = 0;
    for (int i = 0; i < beat_count && seen < frames; i++) begin
      if (beat_mem[i][67]) begin
        seen++;
        if (seen == frames) beat_count = i + 1;
      end
    end
    seen = 0;
    for (int i = 0; i < word_count && seen < frames; i++) begin
      if (word_mem[i][72]) begin
        seen++;
        if (seen == frames) word_count = i + 1;
      end
    end
    case_frames = frames;
  endfunction

  function automatic void load_table_file(input string name);
    string path;
    path = {"tests/cases/", name, ".tables.hex"};
    if (!file_exists(path)) path = "tests/cases/tables.hex";
    if (!file_exists(path)) begin
      fail("missing table file tests/cases/tables.hex");
      run_over = 1'b1;
      return;
    end
    $readmemh(path, table_mem);
  endfunction

  // Register port master, four-phase, on clk_cfg. It serves one request at a time from the test sequence, so
  // the protocol is written once. It samples at the rising edge and drives at the falling edge, because a
  // nonblocking drive from a suspended process lands before the rising edge in Verilator.
  bit          request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_data;
  int          request_number;
  int          reply_number;
  logic [31:0] reply_data;
  bit          reply_done;

  initial begin
    int count;
    bit give_up;
    request_number = 0;
    reply_number = 0;
    forever begin
      wait (request_number != reply_number);
      reply_done = 0;
      reply_data = 'x;
      give_up = 0;
      @(negedge clk_cfg);
      while (drop_on_cfg_reset && !cfg_rst_n) @(negedge clk_cfg);
      cfg_we = request_write;
      cfg_addr = request_addr;
      cfg_wdata = request_data;
      cfg_req = 1'b1;

      count = 0;
      forever begin
        @(posedge clk_cfg);
        if (drop_on_cfg_reset && !cfg_rst_n) begin
          give_up = 1;
          break;
        end
        if (cfg_ack === 1'b1) break;
        count++;
        if (count > ACK_TIMEOUT) begin
          fail($sformatf("no cfg_ack within %0d clk_cfg cycles for a %s of 0x%03h", ACK_TIMEOUT,
                         access_name(request_write), request_addr));
          give_up = 1;
          break;
        end
      end
      if (!give_up) begin
        reply_data = cfg_rdata;
        ack_time = $realtime;
        if (!request_write && $isunknown(cfg_rdata)) fail($sformatf("cfg_rdata unknown on a read of 0x%03h", request_addr));
      end
      // A slow master may change the fields once cfg_ack is high and drop cfg_req only later. The fields
      // then ask for a write (of 0 to CTRL unless a run chose another), which must never happen.
      if (!give_up && release_delay > 0) begin
        @(negedge clk_cfg);
        cfg_we = release_we;
        cfg_addr = release_addr;
        cfg_wdata = release_wdata;
        repeat (release_delay) @(negedge clk_cfg);
      end else begin
        @(negedge clk_cfg);
      end
      cfg_req = 1'b0;

      if (!give_up) begin
        count = 0;
        forever begin
          @(posedge clk_cfg);
          if (cfg_ack === 1'b0) break;
          if (!request_write && cfg_rdata !== reply_data)
            fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h while cfg_ack was high", reply_data, cfg_rdata));
          count++;
          if (count > ACK_TIMEOUT) begin
            fail($sformatf("cfg_ack stuck high after the access to 0x%03h", request_addr));
            give_up = 1;
            break;
          end
        end
        reply_done = !give_up;
      end
      reply_number = request_number;
    end
  end

  task automatic cfg_access(input bit write, input logic [9:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_number++;
    wait (reply_number == request_number);
    rdata = reply_data;
    done = reply_done;
  endtask

  task automatic cfg_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    cfg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic cfg_read(input logic [9:0] addr, output logic [31:0] data);
    bit done;
    cfg_access(1'b0, addr, 32'h0, data, done);
  endtask

  task automatic expect_reg(input logic [9:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    cfg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, value,
                     mask));
  endtask

  task automatic wait_status(input int field, input logic value, input real limit_ns, input string what);
    logic [31:0] data;
    realtime     start;
    start = $realtime;
    forever begin
      cfg_read(ADDR_STATUS, data);
      if (data[field] === value) return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS bit %0d not %b within %0.0f ns (STATUS 0x%08h)", what, field, value, limit_ns,
                       data));
        return;
      end
    end
  endtask

  // Resets, asserted at any moment
  task automatic pulse_resets(input bit enc, input bit cfg, input real length_ns);
    if (enc) enc_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;
    #(length_ns);
    enc_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    if (enc) begin
      frames_out = 0;
      table_loaded = '{default: 'x};
    end
  endtask

  // State right after an enc reset, with the lanes still off
  task automatic check_reset_state(input string what);
    expect_reg(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, {what, ", CTRL"});
    expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h0, {what, ", TABLES"});
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, {what, ", ERROR"});
    expect_reg(ADDR_FRAMES, 32'hFFFF_FFFF, 32'h0, {what, ", FRAMES"});
    wait_status(STATUS_LANES_OFF, 1'b1, POWER_BOUND_NS, {what, ", lanes off"});
    expect_reg(ADDR_STATUS, 32'h0000_0F1E, 32'h0000_0014, {what, ", STATUS"});
  endtask

  // Bring-up
  task automatic power_up();
    cfg_write(ADDR_CTRL, CTRL_POWER);
    wait_status(STATUS_LANES_ON, 1'b1, POWER_BOUND_NS, "power-up");
    expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0012, "STATUS after power-up");
  endtask

  task automatic write_entry(input int line, input logic [63:0] entry);
    logic [9:0] addr;
    addr = (line < 256) ? ADDR_AC_BASE + 10'(2 * line) : ADDR_DC_BASE + 10'(2 * (line - 256));
    cfg_write(addr, entry[31:0]);
    cfg_write(addr + 10'd1, entry[63:32]);
  endtask

  // Loads the entries of table_mem that differ from what the lanes hold, or all of them
  task automatic write_tables(input bit all_entries);
    int written;
    written = 0;
    for (int line = 0; line < TABLE_LINES; line++) begin
      if (all_entries || table_loaded[line] !== table_mem[line]) begin
        write_entry(line, table_mem[line]);
        table_loaded[line] = table_mem[line];
        written++;
      end
    end
    $display("%0.0f ns: %0d table entries written", $realtime, written);
  endtask

  task automatic bring_up(input string tables);
    power_up();
    load_table_file(tables);
    write_tables(1'b1);
    cfg_write(ADDR_TABLES, 32'h1);
    cfg_write(ADDR_CTRL, CTRL_RUN);
    expect_reg(ADDR_STATUS, 32'h0000_000E, 32'h0000_000A, "STATUS after bring-up");
  endtask

  task automatic disable_and_idle(input string what);
    cfg_write(ADDR_CTRL, CTRL_POWER);
    wait_status(STATUS_IDLE, 1'b1, IDLE_BOUND_NS, what);
  endtask

  // Stream control, changed only at the falling edge of clk_enc. The source offers no more than the first
  // first_beats beats until beat_stop is raised.
  task automatic start_stream_held(input int source_gap_percent, input int sink_gap_percent, input int first_beats);
    @(negedge clk_enc);
    beat_next = 0;
    beat_stop = first_beats;
    launch_cycle = 0;
    beats_accepted = 0;
    frames_in = 0;
    frames_out_case = 0;
    word_index = 0;
    first_beat_cycle = -1;
    half_beat_cycle = -1;
    last_beat_cycle = -1;
    longest_stall = 0;
    stall_run = 0;
    source_gap = source_gap_percent;
    sink_gap = sink_gap_percent;
    sink_armed = 1'b1;
    source_on = 1'b1;
  endtask

  task automatic start_stream(input int source_gap_percent, input int sink_gap_percent);
    start_stream_held(source_gap_percent, sink_gap_percent, MAX_BEATS);
  endtask

  task automatic abort_stream();
    source_on = 1'b0;
    sink_armed = 1'b0;
  endtask

  task automatic wait_beats(input int count, input string what);
    int quiet;
    int seen;
    quiet = 0;
    seen = beats_accepted;
    while (beats_accepted < count) begin
      @(negedge clk_enc);
      quiet = (beats_accepted == seen) ? quiet + 1 : 0;
      seen = beats_accepted;
      if (quiet > STALL_TIMEOUT) begin
        fail($sformatf("%s: input stalled at beat %0d of case %s", what, beats_accepted, case_name));
        return;
      end
    end
  endtask

  // Waits until every beat is in and every word is out
  task automatic wait_case_done();
    int quiet;
    int seen_beats;
    int seen_words;
    quiet = 0;
    seen_beats = beats_accepted;
    seen_words = word_index;
    while (beats_accepted < beat_count || word_index < word_count) begin
      @(negedge clk_enc);
      if (beats_accepted == seen_beats && word_index == seen_words && sink_hold == 0) quiet++;
      else quiet = 0;
      seen_beats = beats_accepted;
      seen_words = word_index;
      if (quiet > STALL_TIMEOUT) begin
        fail($sformatf("case %s stalled: %0d of %0d beats accepted, %0d of %0d words out", case_name, beats_accepted,
                       beat_count, word_index, word_count));
        abort_stream();
        return;
      end
    end
    source_on = 1'b0;
    if (word_index == word_count && frames_out_case == case_frames) frames_checked += case_frames;
  endtask

  task automatic finish_case(input logic [31:0] error_expected);
    wait_case_done();
    wait_status(STATUS_IDLE, 1'b1, IDLE_BOUND_NS, {"idle after case ", case_name});
    expect_reg(ADDR_STATUS, 32'h0000_0F0F, 32'h0000_0F0B, {"STATUS after case ", case_name});
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, error_expected, {"ERROR after case ", case_name});
    expect_reg(ADDR_FRAMES, 32'hFFFF_FFFF, 32'(frames_out & 16'hFFFF), {"FRAMES after case ", case_name});
    $display("%0.0f ns: case %s done, %0d beats, %0d words, %0d frames", $realtime, case_name, beats_accepted,
             word_index, frames_out_case);
  endtask

  task automatic run_case(input string name, input int source_gap_percent, input int sink_gap_percent);
    load_case(name);
    start_stream(source_gap_percent, sink_gap_percent);
    finish_case(32'(case_error));
  endtask

  // Source
  always @(posedge clk_enc) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (s_axis_tlast && frames_in < MAX_FRAMES) begin
        frame_in_cycle[frames_in] = cycle;
        frames_in++;
      end
      beats_accepted++;
      if (beats_accepted == 1) first_beat_cycle = cycle;
      if (beats_accepted == beat_count / 2) half_beat_cycle = cycle;
      if (beats_accepted == beat_count) last_beat_cycle = cycle;
    end

    if (s_axis_tvalid && s_axis_tready === 1'b0 && enc_rst_n) begin
      stall_run++;
      if (stall_run > longest_stall) longest_stall = stall_run;
    end else begin
      stall_run = 0;
    end

    if (!source_on) begin
      source_valid <= 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
      if (beat_next < beat_count && beat_next < beat_stop && cycle >= launch_cycle &&
          random_below(rng_source, 100) >= source_gap) begin
        source_beat <= beat_mem[beat_next];
        source_valid <= 1'b1;
        beat_next++;
      end else begin
        // Garbage while idle, so a beat taken without tvalid shows up as a wrong word
        source_beat[63:0] <= {next_random(rng_source), next_random(rng_source)};
        source_beat[66:64] <= 3'(next_random(rng_source));
        source_beat[67] <= 1'(next_random(rng_source));
        source_valid <= 1'b0;
      end
    end
  end

  // Inputs change at the falling edge, so an output that follows an input without a register shows up
  // between the clock edges
  always @(negedge clk_enc) begin
    {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= source_beat;
    s_axis_tvalid <= source_valid;
    m_axis_tready <= sink_ready;
  end

  always @(negedge clk_enc) begin
    logic [74:0] before_inputs;
    before_inputs = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    #(enc_period_ns / 4.0);
    if (judge && enc_rst_n && before_inputs !== {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tdata})
      fail("s_axis_tready or an m_axis output changed with the inputs, away from the clk_enc edge");
  end

  // Sink and scoreboard
  always @(posedge clk_enc) begin
    logic [72:0] expected;
    logic [63:0] mask;
    logic [72:0] seen;
    seen = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};

    // AXI4-Stream: a word offered and not taken stays as it is
    if (held_valid && enc_rst_n && judge) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before the word was accepted");
      else if (seen !== held_word) fail($sformatf("m_axis word changed while stalled: %019h then %019h", held_word, seen));
    end
    held_valid = (m_axis_tvalid === 1'b1) && !m_axis_tready && enc_rst_n;
    held_word = seen;

    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (sink_discard) begin
        words_discarded++;
      end else if (!sink_armed) begin
        if (enc_rst_n) fail($sformatf("word %019h with no frame expected", seen));
      end else if (word_index >= word_count) begin
        fail($sformatf("case %s: word %019h beyond the %0d expected", case_name, seen, word_count));
        mismatches++;
      end else begin
        expected = word_mem[word_index];
        mask = '0;
        for (int i = 0; i < 8; i++) if (expected[64 + i]) mask[8 * i +: 8] = 8'hFF;
        if (m_axis_tlast !== expected[72] || m_axis_tkeep !== expected[71:64] ||
            ((m_axis_tdata ^ expected[63:0]) & mask) !== 64'h0) begin
          mismatches++;
          fail($sformatf("case %s word %0d: got tlast %b tkeep %02h tdata %016h, expected tlast %b tkeep %02h tdata %016h",
                         case_name, word_index, m_axis_tlast, m_axis_tkeep, m_axis_tdata, expected[72],
                         expected[71:64], expected[63:0]));
        end
        word_index++;
        last_word_cycle = cycle;
      end
      if (m_axis_tlast === 1'b1) begin
        frames_out++;
        if (sink_armed && frames_out_case < MAX_FRAMES) begin
          frame_out_cycle[frames_out_case] = cycle;
          frames_out_case++;
        end
      end
    end

    if (sink_hold > 0) begin
      sink_ready <= 1'b0;
      sink_hold--;
    end else begin
      sink_ready <= random_below(rng_sink, 100) >= sink_gap;
    end
  end

  always @(negedge enc_rst_n) enc_reset_fall = $realtime;

  always @(posedge clk_cfg) begin
    if (cfg_req === 1'b1 && request_before !== 1'b1) request_cycle = cycle;
    request_before = cfg_req;
  end

  // Reset age in edges, as seen before the current edge
  always @(posedge clk_enc) enc_reset_edges <= enc_rst_n ? 0 : enc_reset_edges + 1;

  always @(posedge clk_cfg) begin
    cfg_reset_edges <= cfg_rst_n ? 0 : cfg_reset_edges + 1;
    enc_reset_cfg_edges <= enc_rst_n ? 0 : enc_reset_cfg_edges + 1;
  end

  // Ports in reset, and unknown values once reset has acted
  always @(posedge clk_enc) begin
    if (!enc_rst_n && enc_reset_edges >= ENC_RESET_GRACE + (judge ? 0 : START_GRACE)) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready not low %0d clk_enc edges into enc reset", enc_reset_edges + 1));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid not low %0d clk_enc edges into enc reset", enc_reset_edges + 1));
    end else if (judge && enc_rst_n) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown");
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tkeep})) fail("m_axis_tlast or tkeep unknown");
    end
  end

  always @(posedge clk_cfg) begin
    if (!cfg_rst_n && cfg_reset_edges >= CFG_RESET_GRACE + (judge ? 0 : START_GRACE) && cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack not low %0d clk_cfg edges into cfg reset", cfg_reset_edges + 1));
    if (!enc_rst_n && enc_reset_cfg_edges >= CFG_ENC_RESET_GRACE + (judge ? 0 : START_GRACE) && cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack not low %0d clk_cfg edges into enc reset", enc_reset_cfg_edges + 1));
    if (judge && cfg_rst_n && enc_rst_n && $isunknown(cfg_ack)) fail("cfg_ack unknown");

    // An acknowledge already crossing when enc_rst_n falls may still rise, but only in its first 15 ns
    if (judge && cfg_ack === 1'b1 && ack_before === 1'b0 && !enc_rst_n &&
        previous_cfg_edge - enc_reset_fall > ACK_IN_RESET_NS)
      fail($sformatf("cfg_ack rose %0.3f ns into enc reset", previous_cfg_edge - enc_reset_fall));
    previous_cfg_edge = $realtime;

    // An acknowledge rising with no request is a phantom access
    if (judge && cfg_ack === 1'b1 && ack_before === 1'b0 && cfg_req !== 1'b1 && cfg_rst_n && enc_rst_n)
      fail("cfg_ack rose with no request");
    ack_before = cfg_ack;
  end

  // Transfer trials: a reset at a chosen moment of one register access
  task automatic reset_in_transfer(input bit enc, input bit cfg, input int trigger, input real delay_ns,
                                   input real length_ns, input bit write, input logic [31:0] value,
                                   output logic [31:0] rdata, output bit done, output realtime reset_start,
                                   output realtime reset_end);
    bit          access_done;
    logic [31:0] access_data;
    bit          fired;
    access_done = 0;
    fired = 0;
    reset_start = 0;
    reset_end = 0;
    fork
      cfg_access(write, ADDR_CTRL, value, access_data, access_done);
      begin
        fork
          begin
            wait (cfg_req === 1'b1);
            if (trigger >= 1) wait (cfg_ack === 1'b1);
            if (trigger >= 2) wait (cfg_req === 1'b0);
            fired = 1;
          end
          #(ACK_TIMEOUT * cfg_period_ns);
        join_any
        if (fired) begin
          #(delay_ns);
          phases_hit[{cfg_req === 1'b1, cfg_ack === 1'b1}] = 1'b1;
          reset_start = $realtime;
          pulse_resets(enc, cfg, length_ns);
          reset_end = $realtime;
        end else begin
          fail($sformatf("transfer trial: trigger %0d never came", trigger));
        end
      end
    join
    rdata = access_data;
    done = access_done;
  endtask

  // Runs
  task automatic test_workload();
    int coefficients;
    longint span;
    pulse_resets(1'b1, 1'b1, RESET_NS);
    check_reset_state("after reset");
    bring_up("workload");
    load_case("workload");
    start_stream(0, 0);
    finish_case(32'(case_error));
    span = half_beat_cycle >= 0 ? last_beat_cycle - half_beat_cycle : 0;
    coefficients = 4 * (beat_count - beat_count / 2);
    if (span > 0) begin
      $display("FIGURE coeff_per_kcycle %0d", longint'(coefficients) * 1000 / span);
      $display("FIGURE stream_start_ns %0d", longint'(real'(first_beat_cycle) * enc_period_ns));
      $display("FIGURE stream_end_ns %0d", longint'(real'(last_word_cycle) * enc_period_ns));
    end else begin
      fail("workload throughput not measured");
    end
  endtask

  task automatic test_sparse();
    pulse_resets(1'b1, 1'b1, RESET_NS);
    check_reset_state("after reset");

    // Unmapped and write-only addresses
    cfg_write(10'h005, 32'hFFFF_FFFF);
    cfg_write(10'h00F, 32'hFFFF_FFFF);
    cfg_write(10'h02A, 32'hFFFF_FFFF);
    cfg_write(10'h1FF, 32'hFFFF_FFFF);
    expect_reg(10'h005, 32'hFFFF_FFFF, 32'h0, "unmapped 0x005");
    expect_reg(10'h02A, 32'hFFFF_FFFF, 32'h0, "unmapped 0x02A");
    expect_reg(10'h1FF, 32'hFFFF_FFFF, 32'h0, "unmapped 0x1FF");
    check_reset_state("after writes to unmapped addresses");

    bring_up("sparse");

    // A master that changes the fields after cfg_ack and holds cfg_req on gets exactly one access
    release_delay = 6;
    cfg_write(ADDR_TABLES, 32'h1);
    cfg_write(ADDR_CTRL, CTRL_RUN);
    expect_reg(ADDR_STATUS, 32'h0000_000E, 32'h0000_000A, "STATUS read by a slow master");
    release_delay = 0;
    expect_reg(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_RUN, "CTRL read back");
    expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h1, "TABLES read back");
    expect_reg(ADDR_DC_BASE, 32'hFFFF_FFFF, 32'h0, "DC_LUMA[0] reads 0");
    expect_reg(ADDR_DC_BASE + 10'd1, 32'hFFFF_FFFF, 32'h0, "DC_CHROMA[0] reads 0");
    expect_reg(ADDR_AC_BASE + 10'd2, 32'hFFFF_FFFF, 32'h0, "AC_LUMA[1] reads 0");
    expect_reg(10'h3FF, 32'hFFFF_FFFF, 32'h0, "AC_CHROMA[255] reads 0");

    load_case("sparse");
    start_stream(0, 0);
    wait_beats(200, "sparse");
    expect_reg(ADDR_STATUS, 32'h0000_0001, 32'h0, "STATUS.IDLE in a frame");
    finish_case(32'(case_error));

    idle_sweep();
  endtask

  // One STATUS read with the first beat of a one-interval frame taken offset cycles after the clk_enc cycle
  // in which the register port first sees the request. The rest of the frame follows SWEEP_PAUSE cycles
  // after that beat, so lane 0 holds the lone beat meanwhile.
  task automatic idle_trial(input int offset, output int measured, output logic [31:0] status);
    int      wait_periods;
    longint  predicted;
    realtime sample_time;
    load_case("lastword");
    truncate_case(1);
    start_stream_held(0, 0, 0);

    // The master raises cfg_req at the falling clk_cfg edge after the one at which the read is asked for,
    // and the port samples it at the rising edge after that. The beat is accepted one cycle after its launch.
    @(negedge clk_cfg);
    wait_periods = 0;
    forever begin
      sample_time = $realtime + (real'(wait_periods) + 1.5) * cfg_period_ns;
      predicted = longint'($floor(sample_time / enc_period_ns + 0.5));
      if (predicted + offset - 1 >= cycle + 3) break;
      wait_periods++;
    end
    launch_cycle = predicted + offset - 1;
    beat_stop = 1;
    repeat (wait_periods) @(negedge clk_cfg);
    cfg_read(ADDR_STATUS, status);
    wait_beats(1, "lane idle sweep");
    measured = int'(first_beat_cycle - request_cycle);
    while (cycle < first_beat_cycle + SWEEP_PAUSE) @(negedge clk_enc);
    if (beats_accepted != 1) fail($sformatf("lane idle sweep: %0d beats went in during the pause", beats_accepted));
    beat_stop = MAX_BEATS;
    finish_case(32'h0);
  endtask

  // lane_idle of lane 0 must fall once its first beat is in and stay low while the lane holds it, so across
  // trials sorted by the beat's offset from the read, STATUS[8] reads 0 up to some offset and 1 after it.
  // A lane that reports itself idle for a cycle or two while the beat passes its input buffer shows as a 1
  // among the 0s. The same holds for STATUS.IDLE. The lanes that get no beat stay idle.
  task automatic idle_sweep();
    int          offsets [SWEEP_LAST - SWEEP_FIRST + 1];
    logic [31:0] reads [SWEEP_LAST - SWEEP_FIRST + 1];
    int          trials;
    int          low;
    int          high;
    bit          seen [int];
    string       pattern;
    trials = SWEEP_LAST - SWEEP_FIRST + 1;
    for (int k = 0; k < trials; k++) begin
      idle_trial(SWEEP_FIRST + k, offsets[k], reads[k]);
      if (reads[k][11:9] !== 3'b111)
        fail($sformatf("lane idle sweep: STATUS 0x%08h with no beat sent to lanes 1 to 3", reads[k]));
    end

    low = offsets[0];
    high = offsets[0];
    for (int k = 0; k < trials; k++) begin
      if (offsets[k] < low) low = offsets[k];
      if (offsets[k] > high) high = offsets[k];
      seen[offsets[k]] = 1'b1;
    end
    for (int o = low; o <= high; o++) if (!seen.exists(o)) fail($sformatf("lane idle sweep: no trial at offset %0d", o));

    pattern = "";
    for (int o = low; o <= high; o++) begin
      for (int k = 0; k < trials; k++) begin
        if (offsets[k] == o) pattern = {pattern, reads[k][8] ? "1" : "0"};
      end
    end
    $display("lane idle sweep, offsets %0d to %0d: STATUS[8] %s", low, high, pattern);

    for (int a = 0; a < trials; a++) begin
      for (int b = 0; b < trials; b++) begin
        if (offsets[a] < offsets[b] && reads[a][8] === 1'b1 && reads[b][8] !== 1'b1)
          fail($sformatf("lane idle sweep: lane 0 idle with its first beat taken %0d cycles before the read, busy at %0d",
                         -offsets[a], -offsets[b]));
        if (offsets[a] < offsets[b] && reads[a][0] === 1'b1 && reads[b][0] !== 1'b1)
          fail($sformatf("lane idle sweep: STATUS.IDLE 1 with the first beat taken %0d cycles before the read, 0 at %0d",
                         -offsets[a], -offsets[b]));
      end
    end
    if (reads[0][8] !== 1'b0 || reads[trials - 1][8] !== 1'b1)
      fail($sformatf("lane idle sweep: STATUS[8] %s does not go from busy to idle over the offsets", pattern));
  endtask

  // Byte offsets at which the intervals of the loaded case's first frame end, from its RST markers. Coded data
  // never puts a byte of 0xD0 to 0xD7 after 0xFF, because every 0xFF is stuffed.
  function automatic int interval_ends(output int ends [16]);
    int   count;
    int   position;
    logic [7:0] previous;
    logic [7:0] current;
    count = 0;
    position = 0;
    previous = 8'h00;
    for (int w = 0; w < word_count; w++) begin
      for (int i = 0; i < 8; i++) begin
        if (word_mem[w][64 + i]) begin
          current = word_mem[w][8 * i +: 8];
          if (previous == 8'hFF && current >= 8'hD0 && current <= 8'hD7 && count < 15) begin
            ends[count] = position - 1;
            count++;
          end
          previous = current;
          position++;
        end
      end
      if (word_mem[w][72]) begin
        ends[count] = position;
        return count + 1;
      end
    end
    return count;
  endfunction

  // With the DMA stalled from the start, every lane whose interval cannot have left through the FIFO and the
  // merger must report itself busy. The case leaves lane 0, and with the present merger lanes 1 and 2, with only
  // their second bank full.
  task automatic stalled_status();
    int          ends [16];
    int          intervals;
    logic [3:0]  holding;
    logic [31:0] status;
    load_case("stall");
    intervals = interval_ends(ends);
    holding = '0;
    for (int k = 0; k < intervals; k++) if (ends[k] > 8 * (FIFO_WORDS + MERGER_WORDS)) holding[k % 4] = 1'b1;
    if (intervals != 8 || holding != 4'hF || ends[0] > 8 * (FIFO_WORDS - MERGER_WORDS))
      fail($sformatf("case stall: %0d intervals, lanes %b hold work beyond the output FIFO", intervals, holding));
    @(negedge clk_enc);
    sink_hold = 1000000;
    start_stream(0, 0);
    wait_beats(beat_count, "stall");
    repeat (3000) @(negedge clk_enc);
    if (word_index != 0) fail("stall: a word was taken while the sink held tready low");
    cfg_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0 || (status[11:8] & holding) !== 4'h0)
      fail($sformatf("stall: STATUS 0x%08h while lanes %b hold coded intervals", status, holding));
    @(negedge clk_enc);
    sink_hold = 0;
    finish_case(32'(case_error));
  endtask

  task automatic test_backpressure();
    pulse_resets(1'b1, 1'b1, RESET_NS);
    bring_up("sparse");
    stalled_status();
    run_case("sparse", 30, 40);
    run_case("lastword", 60, 20);

    // Fill the output FIFO, the banks and the lane buffers until the input stops
    load_case("workload");
    start_stream(10, 30);
    wait_beats(2000, "workload");
    @(negedge clk_enc);
    sink_hold = 4000;
    wait_beats(12000, "workload");
    @(negedge clk_enc);
    sink_hold = 3000;
    finish_case(32'(case_error));
    $display("longest input stall %0d cycles", longest_stall);
    if (longest_stall < 200) fail($sformatf("back-pressure never reached the input (longest stall %0d cycles)",
                                            longest_stall));
  endtask

  task automatic test_tables();
    bit luma;
    bit chroma;
    pulse_resets(1'b1, 1'b1, RESET_NS);
    bring_up("sparse");
    run_case("sparse", 0, 0);

    // Second table set, entry by entry, with the encoder disabled and idle
    disable_and_idle("idle before the reload");
    load_table_file("tables2");
    write_tables(1'b1);
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after a reload while disabled");
    cfg_write(ADDR_TABLES, 32'h1);
    cfg_write(ADDR_CTRL, CTRL_RUN);

    load_case("tables2");
    luma = 0;
    chroma = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (beat_mem[i][66:65] == 2'd0) luma = 1;
      else chroma = 1;
    end
    if (!luma || !chroma) fail("case tables2 lacks luma or chroma blocks");
    luma = 0;
    for (int line = 0; line < TABLE_LINES; line++) if (table_mem[line][31:0] != table_mem[line][63:32]) luma = 1;
    if (!luma) fail("the luma and chroma halves of the tables2 set are equal");
    start_stream(0, 0);
    finish_case(32'(case_error));
  endtask

  task automatic test_edge();
    pulse_resets(1'b1, 1'b1, RESET_NS);
    bring_up("edge");
    run_case("edge", 0, 0);
  endtask

  task automatic test_frames();
    bit [8:0] lengths;
    bit [1:0] parities;
    longint latency;
    int words;
    int bytes;
    pulse_resets(1'b1, 1'b1, RESET_NS);
    bring_up("lastword");

    load_case("lastword");
    lengths = '0;
    parities = '0;
    words = 0;
    for (int i = 0; i < word_count; i++) begin
      words++;
      if (word_mem[i][72]) begin
        bytes = $countones(word_mem[i][71:64]);
        lengths[bytes] = 1'b1;
        parities[words % 2] = 1'b1;
        words = 0;
      end
    end
    if (lengths[8:1] != 8'hFF || parities != 2'b11)
      fail($sformatf("case lastword covers last-word lengths %b (8..1) and word-count parities %b", lengths[8:1],
                     parities));

    // Back to back at full rate, then idle
    start_stream(0, 0);
    finish_case(32'(case_error));
    latency = 0;
    for (int k = 0; k < case_frames; k++) begin
      if (frame_out_cycle[k] - frame_in_cycle[k] > latency) latency = frame_out_cycle[k] - frame_in_cycle[k];
      if (frame_out_cycle[k] - frame_in_cycle[k] > TLAST_BOUND)
        fail($sformatf("frame %0d: tlast left %0d cycles after its last beat, bound %0d", k,
                       frame_out_cycle[k] - frame_in_cycle[k], TLAST_BOUND));
    end
    $display("FIGURE tlast_latency_cycles %0d", latency);

    // Again with the sink stalling, so each last word waits with its tkeep
    start_stream(0, 60);
    finish_case(32'(case_error));

    // Blocks in other component orders, and frames that end in a short interval before frames of several
    run_case("orders", 0, 0);
  endtask

  task automatic test_framing();
    logic [31:0] errors_now;
    int          first_frame;
    pulse_resets(1'b1, 1'b1, RESET_NS);
    bring_up("framing");
    run_case("framing", 0, 0);

    // Write one to clear, bit by bit
    cfg_write(ADDR_ERROR, 32'h0);
    cfg_read(ADDR_ERROR, errors_now);
    if (errors_now !== 32'(case_error)) fail($sformatf("ERROR changed by a write of 0: 0x%08h", errors_now));
    for (int b = 0; b < 6; b++) begin
      cfg_write(ADDR_ERROR, 32'(1) << b);
      errors_now = errors_now & ~(32'(1) << b);
      expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, errors_now, $sformatf("ERROR after clearing bit %0d", b));
    end

    // Commits while enabled are dropped
    load_table_file("sparse");
    for (int line = 256; line < TABLE_LINES; line++) write_entry(line, ~table_mem[line]);
    write_entry(8'h00, ~table_mem[8'h00]);
    write_entry(8'h01, ~table_mem[8'h01]);
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, ERR_TABLE_WRITE, "ERROR after table writes while enabled");
    cfg_write(ADDR_ERROR, ERR_TABLE_WRITE);
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after clearing TABLE_WRITE");

    // Commits while disabled but inside a frame are dropped; the frame goes on
    load_case("sparse");
    start_stream(85, 0);
    wait_beats(20, "sparse");
    cfg_write(ADDR_CTRL, CTRL_POWER);
    expect_reg(ADDR_STATUS, 32'h0000_0001, 32'h0, "STATUS.IDLE in a frame");
    for (int line = 256; line < TABLE_LINES; line++) write_entry(line, ~table_mem[line]);
    if (frames_in != 0) fail("the first sparse frame ended before the rejected writes were done");
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, ERR_TABLE_WRITE, "ERROR after table writes in a frame");
    cfg_write(ADDR_ERROR, ERR_TABLE_WRITE);

    // The frame finishes, and the next one waits for ENABLE
    first_frame = 0;
    while (!beat_mem[first_frame][67]) first_frame++;
    first_frame++;
    @(negedge clk_enc);
    source_gap = 0;
    wait_beats(first_frame, "first sparse frame with ENABLE cleared");
    repeat (300) @(negedge clk_enc);
    if (frames_in != 1 || beats_accepted != first_frame)
      fail($sformatf("with ENABLE cleared, %0d beats and %0d frames went in, expected %0d and 1", beats_accepted,
                     frames_in, first_frame));
    cfg_write(ADDR_CTRL, CTRL_RUN);
    finish_case(32'h0);

    // Accepted while disabled and idle: a length-0 table. A wrong luma half staged first must be
    // overwritten by the next one.
    disable_and_idle("idle before the zerolen tables");
    load_table_file("zerolen");
    cfg_write(ADDR_AC_BASE + 10'd2, ~table_mem[1][31:0]);
    write_tables(1'b0);
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after accepted table writes");
    cfg_write(ADDR_CTRL, CTRL_RUN);
    run_case("zerolen", 0, 0);
    cfg_write(ADDR_ERROR, ERR_CODE_LENGTH);
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after clearing CODE_LENGTH");
  endtask

  // Expected CTRL after a trial: a write acknowledged previous an enc reset is lost with it
  task automatic check_trial(input string what, input bit enc, input bit write, input logic [31:0] value,
                             input logic [31:0] previous, input logic [31:0] rdata, input bit done,
                             input realtime reset_start, input realtime reset_end, inout logic [31:0] ctrl);
    logic [31:0] now;
    bit          after;
    after = ack_time > reset_end;
    if (enc) begin
      if (!done) fail({what, ": access not completed"});
      if (!write && rdata !== (after ? 32'h0 : previous))
        fail($sformatf("%s: read gave 0x%08h, CTRL was 0x%08h before and 0 after the reset (reset %0.3f to %0.3f ns, ack %0.3f ns)",
                       what, rdata, previous, reset_start, reset_end, ack_time));
      ctrl = (write && after) ? value : 32'h0;
    end else begin
      if (!drop_on_cfg_reset && !done) fail({what, ": held access not completed"});
      if (!write && done && rdata !== previous)
        fail($sformatf("%s: read gave 0x%08h, CTRL was 0x%08h", what, rdata, previous));
      if (write && (done || !drop_on_cfg_reset)) ctrl = value;
    end
    cfg_read(ADDR_CTRL, now);
    if (enc || !write || done || !drop_on_cfg_reset) begin
      if (now !== ctrl) fail($sformatf("%s: CTRL reads 0x%08h, expected 0x%08h", what, now, ctrl));
    end else begin
      if (now !== previous && now !== value)
        fail($sformatf("%s: CTRL reads 0x%08h, neither 0x%08h nor 0x%08h", what, now, previous, value));
      ctrl = now;
    end
  endtask

  // A reset in every half clk_cfg cycle of a transfer, from the rising request to well after the acknowledge
  task automatic transfer_trials(input bit enc, input bit cfg, input real length_ns, inout logic [31:0] ctrl,
                                 input logic [31:0] value_a, input logic [31:0] value_b);
    logic [31:0] rdata;
    logic [31:0] previous;
    logic [31:0] value;
    bit          done;
    bit          write;
    real         delay;
    realtime     reset_start;
    realtime     reset_end;
    string       what;
    string       reset_name;
    reset_name = "cfg";
    if (enc && cfg) reset_name = "both";
    else if (enc) reset_name = "enc";
    for (int step = 0; step < TRIAL_STEPS; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write = kind == 0;
        value = (step % 2) ? value_a : value_b;

        // An enc reset clears CTRL, so it is set first to tell a read's old value from the reset value
        if (enc) begin
          cfg_write(ADDR_CTRL, value_a);
          ctrl = value_a;
        end
        previous = ctrl;
        delay = 0.3 + 0.5 * cfg_period_ns * step + 0.001 * random_below(rng_test, 400);
        what = $sformatf("%s reset %0.3f ns into a %s", reset_name, delay, access_name(write));
        reset_in_transfer(enc, cfg, 0, delay, length_ns, write, value, rdata, done, reset_start, reset_end);
        check_trial(what, enc, write, value, previous, rdata, done, reset_start, reset_end, ctrl);
        if (enc) begin
          expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h0, {what, ", TABLES"});
          expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, {what, ", ERROR"});
        end
      end
    end
  endtask

  task automatic test_reset_enc();
    logic [31:0] ctrl;
    logic [31:0] rdata;
    bit          done;
    pulse_resets(1'b1, 1'b1, RESET_NS);
    bring_up("sparse");

    // Mid-traffic on the input side, then an access in the first clk_cfg cycle after the reset
    load_case("sparse");
    start_stream(30, 0);
    wait_beats(300, "sparse");
    abort_stream();
    pulse_resets(1'b1, 1'b0, RESET_NS);
    cfg_access(1'b1, ADDR_CTRL, CTRL_POWER, rdata, done);
    if (!done) fail("write in the first cycle after enc reset not completed");
    expect_reg(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_POWER, "CTRL after a write in the first cycle after enc reset");
    expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h0, "TABLES after enc reset");
    expect_reg(ADDR_FRAMES, 32'hFFFF_FFFF, 32'h0, "FRAMES after enc reset");
    wait_status(STATUS_LANES_ON, 1'b1, POWER_BOUND_NS, "power-up after enc reset");

    // Mid-traffic on the output side: nothing stale may leave after the reset. The output is not compared, so
    // the tables are not reloaded.
    cfg_write(ADDR_TABLES, 32'h1);
    cfg_write(ADDR_CTRL, CTRL_RUN);
    load_case("sparse");
    @(negedge clk_enc);
    sink_hold = 1000000;
    start_stream(0, 0);
    wait_beats(beat_count, "sparse");
    repeat (500) @(negedge clk_enc);
    abort_stream();
    pulse_resets(1'b1, 1'b0, RESET_NS);
    @(negedge clk_enc);
    sink_hold = 0;
    repeat (1000) @(negedge clk_enc);
    check_reset_state("after enc reset with output pending");

    // Each phase of a register transfer
    ctrl = 32'h0;
    phases_hit = '0;
    transfer_trials(1'b1, 1'b0, RESET_NS, ctrl, CTRL_POWER, CTRL_POWER);
    if (phases_hit[3:1] != 3'b111) fail($sformatf("transfer phases hit %b (both, request only, acknowledge only)",
                                                phases_hit[3:1]));
    $display("%0.0f ns: enc reset trials done, phases hit %b", $realtime, phases_hit);

    // A clean frame
    pulse_resets(1'b1, 1'b0, RESET_NS);
    bring_up("sparse");
    run_case("sparse", 0, 0);
  endtask

  task automatic test_reset_cfg();
    logic [31:0] ctrl;
    logic [31:0] rdata;
    bit          done;
    pulse_resets(1'b1, 1'b1, RESET_NS);
    bring_up("sparse");

    // Transfers during traffic; the encoder must not notice
    load_case("sparse");
    start_stream(90, 10);
    ctrl = CTRL_RUN;
    phases_hit = '0;
    drop_on_cfg_reset = 1'b0;
    transfer_trials(1'b0, 1'b1, RESET_NS, ctrl, CTRL_RUN, CTRL_POWER);
    if (phases_hit[3:1] != 3'b111) fail($sformatf("transfer phases hit %b (both, request only, acknowledge only)",
                                                phases_hit[3:1]));
    $display("%0.0f ns: cfg reset trials with the request held done, phases hit %b, %0d beats in", $realtime,
             phases_hit, beats_accepted);
    if (beats_accepted >= beat_count) fail("sparse input ended before the transfer trials");
    drop_on_cfg_reset = 1'b1;
    transfer_trials(1'b0, 1'b1, RESET_NS, ctrl, CTRL_RUN, CTRL_POWER);
    drop_on_cfg_reset = 1'b0;
    cfg_write(ADDR_CTRL, CTRL_RUN);
    finish_case(32'(case_error));

    // An access in the first cycle after cfg reset, with no request in flight
    pulse_resets(1'b0, 1'b1, RESET_NS);
    cfg_access(1'b0, ADDR_CTRL, 32'h0, rdata, done);
    if (!done || rdata !== CTRL_RUN) fail($sformatf("read in the first cycle after cfg reset gave 0x%08h", rdata));
    expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h1, "TABLES after cfg reset");

    // A cfg reset between the two halves of a table entry leaves the staged luma half in place
    disable_and_idle("idle before the split table writes");
    for (int line = 0; line < TABLE_LINES; line++) begin
      if (line < 2 || line == 8'hF0 || line >= 256) begin
        logic [9:0] addr;
        addr = (line < 256) ? ADDR_AC_BASE + 10'(2 * line) : ADDR_DC_BASE + 10'(2 * (line - 256));
        cfg_write(addr, table_mem[line][31:0]);
        pulse_resets(1'b0, 1'b1, RESET_NS);
        cfg_read(ADDR_STATUS, rdata);
        cfg_write(ADDR_CTRL, CTRL_POWER);
        cfg_write(10'h005, ~table_mem[line][31:0]);
        cfg_write(addr + 10'd1, table_mem[line][63:32]);
      end
    end
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after the split table writes");
    cfg_write(ADDR_CTRL, CTRL_RUN);
    run_case("sparse", 0, 0);
  endtask

  task automatic test_reset_min();
    // Trials: 0 enc alone, 1 cfg alone, 2 both at once, 3 enc leads, 4 cfg leads
    int          kinds [10] = '{0, 1, 2, 3, 4, 0, 1, 2, 3, 4};
    logic [31:0] ctrl;
    logic [31:0] rdata;
    logic [31:0] previous;
    bit          done;
    bit          enc;
    bit          cfg;
    bit          write;
    real         lead;
    realtime     reset_start;
    realtime     reset_end;
    string       what;
    pulse_resets(1'b1, 1'b1, MIN_RESET_NS);
    bring_up("sparse");

    // cfg reset during traffic and a held read
    load_case("sparse");
    start_stream(40, 20);
    wait_beats(100 + random_below(rng_test, 200), "sparse");
    reset_in_transfer(1'b0, 1'b1, random_below(rng_test, 3), 0.1 * random_below(rng_test, 60), MIN_RESET_NS, 1'b0,
                      32'h0, rdata, done, reset_start, reset_end);
    if (!done || rdata !== CTRL_RUN) fail($sformatf("held read across a minimum cfg reset gave 0x%08h", rdata));
    finish_case(32'(case_error));

    // Minimum resets at random moments of traffic, transfers and power sequences
    load_case("sparse");
    start_stream(40, 20);
    wait_beats(50 + random_below(rng_test, 400), "sparse");
    ctrl = CTRL_RUN;
    for (int trial = 0; trial < 10; trial++) begin
      enc = kinds[trial] != 1;
      cfg = kinds[trial] != 0;
      write = (trial % 2) == 0;
      previous = ctrl;
      what = $sformatf("minimum reset trial %0d (enc %b, cfg %b)", trial, enc, cfg);
      if (kinds[trial] >= 3) begin
        lead = 0.1 * random_below(rng_test, 300);
        fork
          cfg_access(write, ADDR_CTRL, CTRL_POWER, rdata, done);
          begin
            #(0.1 * random_below(rng_test, 300));
            if (kinds[trial] == 3) enc_rst_n = 1'b0;
            else cfg_rst_n = 1'b0;
            #(lead);
            if (kinds[trial] == 3) cfg_rst_n = 1'b0;
            else enc_rst_n = 1'b0;
            #(MIN_RESET_NS - lead);
            if (kinds[trial] == 3) enc_rst_n = 1'b1;
            else cfg_rst_n = 1'b1;
            #(lead);
            enc_rst_n = 1'b1;
            cfg_rst_n = 1'b1;
            frames_out = 0;
          end
        join
        if (!done) fail({what, ": held access not completed"});
        cfg_read(ADDR_CTRL, ctrl);
        if (ctrl !== 32'h0 && ctrl !== (write ? CTRL_POWER : 32'h0))
          fail($sformatf("%s: CTRL reads 0x%08h", what, ctrl));
      end else begin
        reset_in_transfer(enc, cfg, random_below(rng_test, 3), 0.1 * random_below(rng_test, 80), MIN_RESET_NS, write,
                          CTRL_POWER, rdata, done, reset_start, reset_end);
        check_trial(what, enc, write, CTRL_POWER, previous, rdata, done, reset_start, reset_end, ctrl);
      end
      if (enc) begin
        abort_stream();
        expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h0, {what, ", TABLES"});
        expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, {what, ", ERROR"});
        expect_reg(ADDR_FRAMES, 32'hFFFF_FFFF, 32'h0, {what, ", FRAMES"});
      end

      // Every other trial starts in the power-up sequence
      if (trial % 2) begin
        cfg_write(ADDR_CTRL, CTRL_POWER);
        ctrl = CTRL_POWER;
        #(5.0 * random_below(rng_test, 8));
      end
    end

    // A clean frame
    pulse_resets(1'b1, 1'b1, MIN_RESET_NS);
    check_reset_state("after the last minimum reset");
    bring_up("sparse");
    run_case("sparse", 0, 0);
  endtask

  // Offers the first beat of the loaded case and checks that it is never taken
  task automatic refuse_beats(input int cycles, input string what);
    @(negedge clk_enc);
    beat_next = 0;
    beats_accepted = 0;
    source_gap = 0;
    source_on = 1'b1;
    repeat (cycles) @(negedge clk_enc);
    if (beats_accepted != 0) fail($sformatf("%s: a beat was accepted", what));
    source_on = 1'b0;
    @(negedge clk_enc);
  endtask

  // Power good high for the given number of clk_enc cycles while the lanes are off with LANE_POWER set. The
  // synchronizer delays both edges alike, so the power-up sees the loss about that many cycles after it started.
  task automatic power_good_pulse(input int cycles, input string what);
    @(negedge clk_enc);
    enc_pwr_good = 1'b1;
    repeat (cycles) @(negedge clk_enc);
    enc_pwr_good = 1'b0;
    wait_status(STATUS_LANES_OFF, 1'b1, POWER_BOUND_NS, what);
    expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0004, {what, ", STATUS"});
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, ERR_PWR_LOST, {what, ", ERROR"});
    cfg_write(ADDR_ERROR, ERR_PWR_LOST);
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, {what, ", ERROR after its clear"});
  endtask

  // Power good falls with the lanes on, offset clk_enc cycles from the cycle in which the register port first
  // sees the request of one access: a read of ERROR (kind 0), a write of 1 to PWR_LOST (kind 1) or an ordinary
  // power-down by a write of 0 to CTRL (kind 2). Gives ERROR as the read saw it and as read once the lanes are
  // off, and ends with the flag cleared and the lanes on again.
  task automatic loss_trial(input int kind, input int offset, output int measured, output logic [31:0] read_error,
                            output logic [31:0] error_after);
    int          wait_periods;
    longint      predicted;
    longint      loss_cycle;
    realtime     sample_time;
    logic [31:0] data;

    // The request is sampled at the second rising clk_cfg edge after it is asked for, as in the idle sweep
    @(negedge clk_cfg);
    wait_periods = 0;
    forever begin
      sample_time = $realtime + (real'(wait_periods) + 1.5) * cfg_period_ns;
      predicted = longint'($floor(sample_time / enc_period_ns + 0.5));
      if (predicted + offset >= cycle + 3) break;
      wait_periods++;
    end
    loss_cycle = predicted + offset;
    data = 'x;
    fork
      begin
        while (cycle < loss_cycle) @(negedge clk_enc);
        enc_pwr_good = 1'b0;
      end
      begin
        repeat (wait_periods) @(negedge clk_cfg);
        case (kind)
          0: cfg_read(ADDR_ERROR, data);
          1: cfg_write(ADDR_ERROR, ERR_PWR_LOST);
          default: cfg_write(ADDR_CTRL, 32'h0);
        endcase
      end
    join
    measured = int'(loss_cycle - request_cycle);
    read_error = data;

    wait_status(STATUS_LANES_OFF, 1'b1, POWER_BOUND_NS, "power-down in a loss trial");
    cfg_read(ADDR_ERROR, data);
    error_after = data;
    if ((data & ~ERR_PWR_LOST) !== 32'h0) fail($sformatf("loss trial at offset %0d: ERROR 0x%08h", measured, data));
    if (data !== 32'h0) cfg_write(ADDR_ERROR, data);
    if (kind == 2) cfg_write(ADDR_CTRL, CTRL_POWER);
    enc_pwr_good = 1'b1;
    wait_status(STATUS_LANES_ON, 1'b1, POWER_BOUND_NS, "power-up after a loss trial");
  endtask

  // Bit 6 of each trial's ERROR, one character a trial, and '-' where no trial landed
  function automatic string flag_pattern(input logic [31:0] errors []);
    string pattern;
    pattern = "";
    foreach (errors[i]) begin
      if ($isunknown(errors[i][6])) pattern = {pattern, "-"};
      else pattern = {pattern, errors[i][6] ? "1" : "0"};
    end
    return pattern;
  endfunction

  // Index of the first trial after a leading run of 'first', where the pattern is that run and then only the
  // other value, else -1
  function automatic int flag_change(input string pattern, input byte first);
    int change;
    change = -1;
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern[i] == "-") return -1;
      if (change < 0 && pattern[i] != first) change = i;
      if (change >= 0 && pattern[i] == first) return -1;
    end
    return change > 0 ? change : -1;
  endfunction

  // A loss shows in a read of ERROR made late enough, and survives a clear made early enough. Software misses
  // the event only if both miss it, so at every offset the read must see it or the clear must leave it, which
  // holds only if a set in the cycle of its clear wins. The flag is set in one cycle for each loss, so a clear
  // one cycle or more after a read that saw it must clear it. The first offset that a read no longer sees marks
  // the cycle in which the access is done. An ordinary power-down written at that cycle must start within
  // DOWN_START_CYCLES, and a loss from then on falls into the power-down or after it and must not set the flag.
  task automatic loss_sweeps();
    logic [31:0] seen [];
    logic [31:0] kept [];
    logic [31:0] after_down [];
    logic [31:0] read_error;
    logic [31:0] error_after;
    int          measured;
    int          unset;
    int          access;
    int          down_first;
    int          down_clear;
    string       read_pattern;
    string       clear_pattern;
    string       down_pattern;

    seen = new[LOSS_LAST - LOSS_FIRST + 1];
    kept = new[LOSS_LAST - LOSS_FIRST + 1];
    foreach (seen[i]) seen[i] = 'x;
    foreach (kept[i]) kept[i] = 'x;
    unset = 0;
    for (int offset = LOSS_FIRST; offset <= LOSS_LAST; offset++) begin
      loss_trial(0, offset, measured, read_error, error_after);
      if (measured >= LOSS_FIRST && measured <= LOSS_LAST) seen[measured - LOSS_FIRST] = read_error;
      if (error_after !== ERR_PWR_LOST) unset++;
      loss_trial(1, offset, measured, read_error, error_after);
      if (measured >= LOSS_FIRST && measured <= LOSS_LAST) kept[measured - LOSS_FIRST] = error_after;
    end
    read_pattern = flag_pattern(seen);
    clear_pattern = flag_pattern(kept);
    $display("loss sweep, offsets %0d to %0d: PWR_LOST read %s, left by the clear %s", LOSS_FIRST, LOSS_LAST,
             read_pattern, clear_pattern);
    if (unset != 0)
      fail($sformatf("loss sweep: %0d of %0d losses with the lanes on left PWR_LOST clear", unset,
                     LOSS_LAST - LOSS_FIRST + 1));
    if (flag_change(read_pattern, "1") < 0 || flag_change(clear_pattern, "0") < 0) begin
      fail($sformatf("loss sweep: PWR_LOST read %s and left by the clear %s, not one step each", read_pattern,
                     clear_pattern));
      return;
    end
    if (flag_change(clear_pattern, "0") > flag_change(read_pattern, "1"))
      fail($sformatf("loss sweep: a loss at offset %0d was neither read nor left by the clear",
                     LOSS_FIRST + flag_change(read_pattern, "1")));
    if (flag_change(clear_pattern, "0") < flag_change(read_pattern, "1") - 1)
      fail($sformatf("loss sweep: PWR_LOST set again after a read saw it, at offsets %0d to %0d",
                     LOSS_FIRST + flag_change(clear_pattern, "0"), LOSS_FIRST + flag_change(read_pattern, "1") - 2));
    access = LOSS_FIRST + flag_change(read_pattern, "1");

    down_first = access - 2;
    after_down = new[DOWN_START_CYCLES + DOWN_CYCLES + 5];
    foreach (after_down[i]) after_down[i] = 'x;
    for (int offset = down_first; offset < down_first + after_down.size(); offset++) begin
      loss_trial(2, offset, measured, read_error, error_after);
      if (measured >= down_first && measured < down_first + after_down.size())
        after_down[measured - down_first] = error_after;
    end
    down_pattern = flag_pattern(after_down);
    $display("power-down sweep, offsets %0d to %0d: PWR_LOST %s", down_first, down_first + after_down.size() - 1,
             down_pattern);
    down_clear = down_first + flag_change(down_pattern, "1");
    if (flag_change(down_pattern, "1") < 0)
      fail($sformatf("power-down sweep: PWR_LOST %s, not one step", down_pattern));
    else if (down_clear - access < 1)
      fail("power-down sweep: a loss in the cycle of the write to CTRL left PWR_LOST clear");
    else if (down_clear - access > DOWN_START_CYCLES)
      fail($sformatf("power-down sweep: a loss %0d cycles after the write to CTRL set PWR_LOST",
                     down_clear - access - 1));
  endtask

  task automatic test_power();
    pulse_resets(1'b1, 1'b1, RESET_NS);
    check_reset_state("after reset");
    load_case("sparse");

    // Off after reset: no power-up without LANE_POWER, no beat taken
    #(300.0);
    expect_reg(ADDR_STATUS, 32'h0000_0F1E, 32'h0000_0014, "STATUS 300 ns after reset");
    refuse_beats(200, "lanes off after reset");
    load_table_file("sparse");
    write_entry(256, table_mem[256]);
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, ERR_TABLE_WRITE, "ERROR after a table write with the lanes off");
    cfg_write(ADDR_ERROR, ERR_TABLE_WRITE);

    // LANE_POWER without power good waits for it
    enc_pwr_good = 1'b0;
    #(20.0);
    cfg_write(ADDR_CTRL, CTRL_POWER);
    #(300.0);
    expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0004, "STATUS with LANE_POWER and no power good");
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR with LANE_POWER and no power good");

    // Power good lost halfway through the reset and the settle steps of a power-up
    power_good_pulse(UP_RESET_CYCLES / 2, "power good lost in the power-up reset");
    power_good_pulse(UP_RESET_CYCLES + UP_SETTLE_CYCLES / 2, "power good lost in the power-up settle");
    enc_pwr_good = 1'b1;
    wait_status(STATUS_LANES_ON, 1'b1, POWER_BOUND_NS, "power-up once power good rises");
    expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0012, "STATUS after power-up");

    // Tables invalid with the encoder enabled, then valid with it disabled: no beat taken
    cfg_write(ADDR_CTRL, CTRL_RUN);
    refuse_beats(200, "enabled, tables invalid");
    cfg_write(ADDR_CTRL, CTRL_POWER);
    load_table_file("sparse");
    write_tables(1'b1);
    cfg_write(ADDR_TABLES, 32'h1);
    refuse_beats(200, "tables valid, encoder disabled");

    // Power-down requested in mid-frame takes effect after the frame
    cfg_write(ADDR_CTRL, CTRL_RUN);
    truncate_case(1);
    start_stream(0, 0);
    wait_beats(100, "sparse");
    cfg_write(ADDR_CTRL, 32'h0);
    wait_case_done();
    wait_status(STATUS_LANES_OFF, 1'b1, IDLE_BOUND_NS, "power-down after the frame");
    expect_reg(ADDR_STATUS, 32'h0000_0F1E, 32'h0000_0014, "STATUS after power-down");
    expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h0, "TABLES after power-down");
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after power-down");
    load_case("sparse");
    refuse_beats(200, "lanes off after power-down");

    // Supply off and back on: the lanes stay off
    enc_pwr_good = 1'b0;
    #(200.0);
    expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0004, "STATUS with the supply off");
    enc_pwr_good = 1'b1;
    #(300.0);
    expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0014, "STATUS with the supply back");
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after power good fell with the lanes off");

    // An enc reset while off must not restart the lanes
    pulse_resets(1'b1, 1'b0, RESET_NS);
    #(500.0);
    check_reset_state("enc reset while off");
    #(500.0);
    expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0014, "STATUS 1 us after enc reset while off");
    power_up();

    // Power good falls while on: lanes off, tables invalid and PWR_LOST set, back on by themselves
    cfg_write(ADDR_TABLES, 32'h1);
    enc_pwr_good = 1'b0;
    wait_status(STATUS_LANES_OFF, 1'b1, POWER_BOUND_NS, "power-down on power good falling");
    expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0004, "STATUS after power good fell");
    expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h0, "TABLES after power good fell");
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, ERR_PWR_LOST, "ERROR after power good fell");
    cfg_write(ADDR_ERROR, ERR_PWR_LOST);
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after clearing PWR_LOST");
    enc_pwr_good = 1'b1;
    wait_status(STATUS_LANES_ON, 1'b1, POWER_BOUND_NS, "power-up on power good rising");

    // PWR_LOST survives a cfg reset and not an enc reset
    enc_pwr_good = 1'b0;
    wait_status(STATUS_LANES_OFF, 1'b1, POWER_BOUND_NS, "power-down on power good falling again");
    pulse_resets(1'b0, 1'b1, RESET_NS);
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, ERR_PWR_LOST, "ERROR after a cfg reset");
    pulse_resets(1'b1, 1'b0, RESET_NS);
    enc_pwr_good = 1'b1;
    check_reset_state("enc reset after power good fell");
    power_up();

    // Power good lost against an access to ERROR and against an ordinary power-down
    loss_sweeps();

    // LANE_POWER changed during a sequence: the lanes settle to the last level written
    cfg_write(ADDR_CTRL, 32'h0);
    cfg_write(ADDR_CTRL, CTRL_POWER);
    wait_status(STATUS_LANES_ON, 1'b1, 2.0 * POWER_BOUND_NS, "lanes on after LANE_POWER 0 then 1");
    cfg_write(ADDR_CTRL, 32'h0);
    wait_status(STATUS_LANES_OFF, 1'b1, POWER_BOUND_NS, "lanes going off after LANE_POWER 0");
    cfg_write(ADDR_CTRL, CTRL_POWER);
    cfg_write(ADDR_CTRL, 32'h0);
    #(POWER_BOUND_NS);
    expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0014, "STATUS after LANE_POWER 1 then 0");
    cfg_write(ADDR_CTRL, CTRL_POWER);
    wait_status(STATUS_LANES_ON, 1'b1, POWER_BOUND_NS, "lanes on for the reload");

    // Tables reloaded, then a frame
    cfg_write(ADDR_CTRL, CTRL_RUN);
    refuse_beats(200, "enabled, tables lost with power good");
    cfg_write(ADDR_CTRL, CTRL_POWER);
    table_loaded = '{default: 'x};
    write_tables(1'b1);
    cfg_write(ADDR_TABLES, 32'h1);
    cfg_write(ADDR_CTRL, CTRL_RUN);

    // LANE_POWER cleared and set again inside a frame does nothing
    load_case("sparse");
    start_stream(0, 0);
    wait_beats(100, "sparse");
    cfg_write(ADDR_CTRL, CTRL_ENABLE);
    cfg_write(ADDR_CTRL, CTRL_RUN);
    finish_case(32'(case_error));
    expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h1, "TABLES after LANE_POWER cleared and set in a frame");
  endtask

  // Writes the two entries that the zeros case codes with, DC category 0 and EOB, and enables the encoder
  task automatic zeros_tables();
    write_entry(256, table_mem[256]);
    write_entry(8'h00, table_mem[8'h00]);
    cfg_write(ADDR_TABLES, 32'h1);
    cfg_write(ADDR_CTRL, CTRL_RUN);
  endtask

  // One frame of the zeros case offered so that its first beat can be taken offset cycles after the clk_enc
  // cycle in which the register port first sees the write that clears LANE_POWER. A beat taken must
  // bring the whole frame and its word, then the power-down. A refused beat must stay refused.
  task automatic race_trial(input int offset, output int measured, output bit taken);
    int          wait_periods;
    longint      predicted;
    realtime     sample_time;
    logic [31:0] status;
    load_case("zeros");
    start_stream_held(0, 0, 0);

    // Planned as in the lane idle sweep
    @(negedge clk_cfg);
    wait_periods = 0;
    forever begin
      sample_time = $realtime + (real'(wait_periods) + 1.5) * cfg_period_ns;
      predicted = longint'($floor(sample_time / enc_period_ns + 0.5));
      if (predicted + offset - 1 >= cycle + 3) break;
      wait_periods++;
    end
    launch_cycle = predicted + offset - 1;
    beat_stop = MAX_BEATS;
    repeat (wait_periods) @(negedge clk_cfg);
    cfg_write(ADDR_CTRL, CTRL_ENABLE);
    while (cycle < launch_cycle + RACE_SETTLE) @(negedge clk_enc);
    measured = int'(launch_cycle + 1 - request_cycle);
    taken = beats_accepted > 0;

    if (taken) begin
      if (first_beat_cycle != launch_cycle + 1)
        fail($sformatf("power race at offset %0d: first beat taken %0d cycles after it was offered", measured,
                       first_beat_cycle - launch_cycle - 1));

      // The power-down may start only once the frame's word has left
      cfg_read(ADDR_STATUS, status);
      if (status[STATUS_LANES_ON] !== 1'b1 && frames_out_case == 0)
        fail($sformatf("power race at offset %0d: STATUS 0x%03h with %0d beats of the frame in and its word not out",
                       measured, status, beats_accepted));
      wait_case_done();
      wait_status(STATUS_LANES_OFF, 1'b1, IDLE_BOUND_NS,
                  $sformatf("power race at offset %0d, power-down after the frame", measured));
    end else begin
      source_on = 1'b0;
      sink_armed = 1'b0;
      wait_status(STATUS_LANES_OFF, 1'b1, POWER_BOUND_NS,
                  $sformatf("power race at offset %0d, power-down with the frame refused", measured));
      if (beats_accepted != 0)
        fail($sformatf("power race at offset %0d: a beat was taken after the first was refused", measured));
    end
    abort_stream();
    expect_reg(ADDR_STATUS, 32'h0000_0F1E, 32'h0000_0014, $sformatf("power race at offset %0d, STATUS", measured));
    expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h0, $sformatf("power race at offset %0d, TABLES", measured));
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, $sformatf("power race at offset %0d, ERROR", measured));
  endtask

  // A frame whose first beat is taken must be coded and leave, then the lanes go down. Which side of the
  // write the first beat falls on is free, so the sweep only asks that both outcomes occur and that no
  // offset is missing.
  task automatic test_power_race();
    int    outcome [int];
    int    measured;
    bit    taken;
    int    low;
    int    high;
    int    errors_before;
    string pattern;
    pulse_resets(1'b1, 1'b1, RESET_NS);
    check_reset_state("after reset");
    bring_up("zeros");
    run_case("zeros", 0, 0);

    low = 0;
    high = 0;
    for (int trial = 0; trial < (RACE_LAST - RACE_FIRST + 1) * RACE_REPEATS; trial++) begin
      errors_before = errors;
      race_trial(RACE_FIRST + trial / RACE_REPEATS, measured, taken);
      if (trial == 0 || measured < low) low = measured;
      if (trial == 0 || measured > high) high = measured;
      if (!outcome.exists(measured)) outcome[measured] = 0;
      outcome[measured] |= taken ? 1 : 2;
      if (errors != errors_before) begin
        fail($sformatf("power race: sweep stopped at offset %0d", measured));
        return;
      end
      power_up();
      zeros_tables();
    end

    pattern = "";
    for (int o = low; o <= high; o++) begin
      if (!outcome.exists(o)) begin
        fail($sformatf("power race: no trial at offset %0d", o));
        pattern = {pattern, "-"};
      end else begin
        pattern = {pattern, outcome[o] == 1 ? "T" : (outcome[o] == 2 ? "R" : "B")};
      end
    end
    $display("power race, offsets %0d to %0d: %s (T taken, R refused, B both)", low, high, pattern);
    if (outcome[low] != 1 || outcome[high] != 2)
      fail($sformatf("power race: offsets %0d to %0d do not span the write (%s)", low, high, pattern));

    run_case("zeros", 0, 0);
  endtask

  // Power good falls at one point of a dense frame and returns LOSS_OFF_CYCLES later. The lanes come up by
  // themselves and the rest of the frame goes in. Its output is free, so every word is taken without a
  // compare until STATUS.IDLE reads 1. Then the tables are reloaded and the next frame must be exact.
  // Points: 0 once the 100th beat is in, 1 once the last beat is in and before any lane has finished, 2 at the
  // frame's first word, while the merger reads lane 0 and the other lanes still code, 3 with the sink stalled
  // from the first word on, so that words wait in the output while the merger has more lanes to read.
  task automatic power_loss_point(input int point);
    string       what;
    int          errors_before;
    int          quiet;
    logic [31:0] data;
    what = $sformatf("power-good loss at point %0d", point);
    errors_before = errors;
    load_case("dense");
    sink_discard = 1'b1;
    words_discarded = 0;
    start_stream(0, 0);
    if (point == 0) wait_beats(LOSS_BEAT, what);
    else wait_beats(beat_count, what);
    if (point >= 2) begin
      quiet = 0;
      while (words_discarded == 0 && quiet <= STALL_TIMEOUT) begin
        @(negedge clk_enc);
        quiet++;
      end
      if (words_discarded == 0) fail({what, ": no word came out"});
    end
    if (point == 3) begin
      sink_hold = 1000000;
      repeat (LOSS_HOLD) @(negedge clk_enc);
    end
    $display("%0.0f ns: %s, %0d beats in, %0d words out", $realtime, what, beats_accepted, words_discarded);
    enc_pwr_good = 1'b0;
    repeat (LOSS_OFF_CYCLES) @(negedge clk_enc);
    expect_reg(ADDR_STATUS, 32'h0000_0016, 32'h0000_0004, {what, ", STATUS with power good low"});
    expect_reg(ADDR_ERROR, ERR_PWR_LOST, ERR_PWR_LOST, {what, ", ERROR.PWR_LOST"});
    enc_pwr_good = 1'b1;
    sink_hold = 0;
    wait_status(STATUS_LANES_ON, 1'b1, POWER_BOUND_NS, {what, ", power-up by itself"});
    wait_beats(beat_count, {what, ", rest of the frame"});

    cfg_write(ADDR_CTRL, CTRL_POWER);
    wait_status(STATUS_IDLE, 1'b1, IDLE_BOUND_NS, {what, ", idle after the frame"});
    if (errors != errors_before) begin
      $display("%0.0f ns: %s failed, %0d words taken; the encoder is reset and brought up again", $realtime, what,
               words_discarded);
      sink_discard = 1'b0;
      abort_stream();
      pulse_resets(1'b1, 1'b0, RESET_NS);
      bring_up("dense");
      return;
    end
    @(negedge clk_enc);
    sink_discard = 1'b0;
    abort_stream();
    $display("%0.0f ns: %s, idle with %0d words taken", $realtime, what, words_discarded);

    // Reload
    cfg_read(ADDR_ERROR, data);
    if (data !== 32'h0) cfg_write(ADDR_ERROR, data);
    table_loaded = '{default: 'x};
    write_tables(1'b1);
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, {what, ", ERROR after the reload"});
    cfg_write(ADDR_TABLES, 32'h1);
    expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h1, {what, ", TABLES after the reload"});
    cfg_write(ADDR_CTRL, CTRL_RUN);
    run_case("dense", 0, 0);
  endtask

  task automatic test_power_loss();
    pulse_resets(1'b1, 1'b1, RESET_NS);
    bring_up("dense");
    for (int point = 0; point < LOSS_POINTS; point++) power_loss_point(point);
  endtask

  // Frames that end in intervals of no bytes, and a frame of no bytes, at full rate, with sink gaps, and with
  // gaps on both sides. The case's frame count leaves out the frame of no bytes, because it sends no word,
  // and FRAMES must reach that count and not the number of frames sent in.
  task automatic test_empty_end();
    int source_gaps [3] = '{0, 0, 50};
    int sink_gaps [3] = '{0, 60, 30};
    pulse_resets(1'b1, 1'b1, RESET_NS);
    bring_up("empty");
    for (int pass = 0; pass < 3; pass++) begin
      run_case("empty", source_gaps[pass], sink_gaps[pass]);
      if (frames_in <= case_frames)
        fail($sformatf("pass %0d of case empty sent %0d frames for %0d with words, so no frame of no bytes",
                       pass, frames_in, case_frames));
      expect_reg(ADDR_FRAMES, 32'hFFFF_FFFF, 32'((pass + 1) * case_frames),
                 $sformatf("FRAMES after pass %0d of case empty", pass));
    end
  endtask

  // A STATUS read whose cfg_ack has risen, then an enc reset delay_ns later while the master still holds
  // cfg_req with the fields of a write. The access is over, so nothing may be written after the reset and
  // cfg_ack must not rise again before cfg_req falls.
  task automatic held_trial(input logic [9:0] addr, input logic [31:0] data, input real delay_ns,
                            input real length_ns);
    string       what;
    logic [31:0] status;
    bit          low_seen;
    bit          again;
    what = $sformatf("held request for a write of %0d to 0x%03h, enc reset %0.1f ns after cfg_ack for %0.1f ns",
                     data, addr, delay_ns, length_ns);
    release_we = 1'b1;
    release_addr = addr;
    release_wdata = data;
    release_delay = HELD_RELEASE_CYCLES;
    low_seen = 0;
    again = 0;
    fork
      cfg_read(ADDR_STATUS, status);
      begin
        wait (cfg_ack === 1'b1);
        #(delay_ns);
        pulse_resets(1'b1, 1'b0, length_ns);
      end
      begin
        wait (cfg_ack === 1'b1);
        while (cfg_req === 1'b1) begin
          @(posedge clk_cfg);
          if (cfg_ack !== 1'b1) begin
            low_seen = 1;
          end else if (low_seen && !again) begin
            again = 1;
            fail({what, ": cfg_ack rose again while cfg_req was still held"});
          end
        end
      end
    join
    release_delay = 0;
    release_we = 1'b1;
    release_addr = ADDR_CTRL;
    release_wdata = 32'h0;
    if ((status & 32'h0000_001E) !== 32'h0000_0014) fail($sformatf("%s: STATUS read 0x%08h", what, status));
    if (!low_seen) fail({what, ": cfg_ack did not fall in the reset"});
    expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h0, {what, ", TABLES"});
    expect_reg(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, {what, ", CTRL"});
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, {what, ", ERROR"});
  endtask

  task automatic test_reset_held();
    pulse_resets(1'b1, 1'b1, RESET_NS);
    for (int k = 0; k < 10; k++) begin
      check_reset_state($sformatf("before held request trial %0d", k));
      if (k % 2 == 0) held_trial(ADDR_TABLES, 32'h1, 5.0 * (k / 2), MIN_RESET_NS + 2.5 * (k / 2));
      else held_trial(ADDR_CTRL, CTRL_POWER, 5.0 * (k / 2), MIN_RESET_NS + 2.5 * (k / 2));
      pulse_resets(1'b1, 1'b0, RESET_NS);
    end

    // A clean frame
    bring_up("sparse");
    run_case("sparse", 0, 0);
  endtask

  // Main sequence
  initial begin
    // The design's assertions hold state that only a reset defines, so they wait for the first reset
    $assertoff;
    clk_enc = 1'b0;
    clk_cfg = 1'b0;
    enc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    source_valid = 1'b0;
    source_beat = '0;
    sink_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    enc_pwr_good = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    mismatches = 0;
    first_error = "";
    frames_checked = 0;
    judge = 1'b0;
    run_over = 1'b0;
    started = 1'b0;
    case_name = "none";
    beat_count = 0;
    word_count = 0;
    case_frames = 0;
    case_error = 0;
    source_on = 1'b0;
    source_gap = 0;
    beat_next = 0;
    beat_stop = MAX_BEATS;
    launch_cycle = 0;
    request_cycle = 0;
    request_before = 1'b0;
    beats_accepted = 0;
    frames_in = 0;
    first_beat_cycle = -1;
    half_beat_cycle = -1;
    last_beat_cycle = -1;
    stall_run = 0;
    longest_stall = 0;
    sink_armed = 1'b0;
    sink_gap = 0;
    sink_hold = 0;
    word_index = 0;
    frames_out = 0;
    frames_out_case = 0;
    last_word_cycle = 0;
    held_valid = 1'b0;
    held_word = '0;
    cycle = 0;
    enc_reset_edges = 0;
    cfg_reset_edges = 0;
    enc_reset_cfg_edges = 0;
    ack_before = 1'b0;
    enc_reset_fall = 0;
    previous_cfg_edge = 0;
    drop_on_cfg_reset = 1'b0;
    release_delay = 0;
    release_we = 1'b1;
    release_addr = ADDR_CTRL;
    release_wdata = 32'h0;
    sink_discard = 1'b0;
    words_discarded = 0;
    ack_time = 0;
    phases_hit = '0;
    table_loaded = '{default: 'x};

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", enc_period_ns)) enc_period_ns = 1.0;
    rng_source = 32'h1234_5679 ^ (seed * 32'h9E37_79B9);
    rng_sink = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    rng_test = 32'h0BAD_F00D ^ (seed * 32'hC2B2_AE35);
    if (rng_source == 0) rng_source = 1;
    if (rng_sink == 0) rng_sink = 1;
    if (rng_test == 0) rng_test = 1;

    // clk_cfg runs a little off 5 ns so its phase against clk_enc sweeps through every value. Its edges fall on
    // odd picoseconds, never on a clk_enc edge.
    cfg_period_ns = 5.0 + 0.004 * (2 + seed % 5);
    cfg_phase_ns = 1.233 + 0.002 * (seed % 97);
    $display("run %s, seed %0d, clk_enc %0.3f ns, clk_cfg %0.3f ns", test_name, seed, enc_period_ns, cfg_period_ns);

    case (test_name)
      "workload": watchdog_us = 400.0;
      "backpressure": watchdog_us = 400.0;
      default: watchdog_us = 200.0;
    endcase
    if (list_size(test_name) > 1) watchdog_us = 400.0;
    run_clocks();
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
        run_over = 1'b1;
      end
    join_none

    // Outputs are judged only once the first reset has acted
    fork
      begin
        #(RESET_NS + 10.0 * enc_period_ns);
        judge = 1'b1;
        $asserton;
      end
    join_none

    started = 1'b1;
    split_names(test_name, listed);
    if (listed.size() > 1) begin
      foreach (listed[i]) begin
        if (!(listed[i] inside {"power_race", "power_loss", "empty_end", "reset_held"})) begin
          fail($sformatf("test %s cannot be listed", listed[i]));
          run_over = 1'b1;
        end
      end
    end else if (!(test_name inside {"workload", "sparse", "backpressure", "tables", "edge", "frames", "framing", "reset_enc", "reset_cfg", "reset_min", "power",
                                     "power_race", "power_loss", "empty_end", "reset_held"})) begin
      fail($sformatf("unknown test %s", test_name));
      run_over = 1'b1;
    end
  end

  function automatic void split_names(input string text, ref string names [$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic int list_size(input string text);
    int count;
    count = 1;
    for (int i = 0; i < text.len(); i++) if (text.getc(i) == ",") count++;
    return count;
  endfunction

  // Anything left in flight shows up as an extra word before the verdict
  task automatic end_test();
    repeat (200) @(negedge clk_enc);
    run_over = 1'b1;
  endtask

  // One process a run, so each is compiled on its own
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "sparse") begin
      test_sparse();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "tables") begin
      test_tables();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "edge") begin
      test_edge();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "frames") begin
      test_frames();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "framing") begin
      test_framing();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_enc") begin
      test_reset_enc();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_cfg") begin
      test_reset_cfg();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_min") begin
      test_reset_min();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "power") begin
      test_power();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "power_race") begin
      test_power_race();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "power_loss") begin
      test_power_loss();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "empty_end") begin
      test_empty_end();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_held") begin
      test_reset_held();
      end_test();
    end
  end

  // Tests listed in one run follow each other, each from its own resets. A test that reaches its limit of
  // failed checks is stopped, and the drivers are left as the next test expects them.
  int listed_limit;

  task automatic run_listed(input string name);
    listed_limit = errors + LISTED_ERROR_LIMIT;
    $display("%0.0f ns: test %s", $realtime, name);
    fork
      begin
        case (name)
          "power_race": test_power_race();
          "power_loss": test_power_loss();
          "empty_end": test_empty_end();
          default: test_reset_held();
        endcase
      end
      wait (errors >= listed_limit);
    join_any
    disable fork;
    if (errors >= listed_limit) $display("%0.0f ns: test %s stopped", $realtime, name);
    wait (reply_number == request_number);
    abort_stream();
    sink_discard = 1'b0;
    sink_hold = 0;
    release_delay = 0;
    release_we = 1'b1;
    release_addr = ADDR_CTRL;
    release_wdata = 32'h0;
    enc_pwr_good = 1'b1;
    enc_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  initial begin
    wait (started);
    if (listed.size() > 1 && !run_over) begin
      foreach (listed[i]) run_listed(listed[i]);
      end_test();
    end
  end

endmodule
