// Four-state power sequence of VDD_ENC: lanes unknown while off, top never unknown
`timescale 1ns/1ps

module power_sequence_tb;

  logic        clk_enc = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        enc_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        enc_pwr_good = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  always #0.5 clk_enc = ~clk_enc;

  initial begin
    #0.3;
    forever #2.5 clk_cfg = ~clk_cfg;
  end

  jenc dut (.*);

  `include "four_state_state.svh"

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] ERROR = 10'h002;
  localparam logic [9:0] TABLES = 10'h003;
  localparam logic [9:0] DC_BASE = 10'h010;
  localparam logic [9:0] AC_BASE = 10'h200;
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_LANES_ON = 1;
  localparam int STATUS_LANES_OFF = 2;
  localparam int STATUS_TABLES_VALID = 3;
  localparam logic [31:0] ERR_PWR_LOST = 32'h40;

  string case_name = "lastword";
  logic [63:0] tables [0:268];
  logic [67:0] beats [0:65535];
  logic [72:0] words [0:65535];
  int beat_count;
  int word_count;

  bit rail_on = 1'b0;
  bit checking = 1'b0;
  int failures = 0;
  string phase = "reset";

  // Top state, checked every clk_enc cycle
  // Each register, gated clock and output is reported the first time it is seen unknown before it was ever
  // known, and again the first time it turns unknown after being known. The second kind is what the lanes'
  // power steps did to the top; the first is state that reset leaves unknown.
  bit item_known [TOP_ITEMS];
  bit item_unknown_at_start [TOP_ITEMS];
  bit item_lost [TOP_ITEMS];
  string item_name [TOP_ITEMS];
  int never_known = 0;
  int lost = 0;

  function automatic void check_item(input int index, input bit unknown, input string name);
    item_name[index] = name;
    if (!unknown) begin
      item_known[index] = 1'b1;
    end else if (item_known[index] && !item_lost[index]) begin
      item_lost[index] = 1'b1;
      lost++;
      $error("%0t: %s became unknown in %s", $time, name, phase);
    end else if (!item_known[index] && !item_unknown_at_start[index]) begin
      item_unknown_at_start[index] = 1'b1;
      never_known++;
      $error("%0t: %s unknown in %s and not known since reset", $time, name, phase);
    end
  endfunction

  always @(negedge clk_enc) begin
    if (checking) begin
      scan_top();
      if (!rail_on && lane_outputs_not_unknown() != 0) begin
        fail($sformatf("lane output known with VDD_ENC off in %s", phase));
      end
    end
  end

  task automatic fail(input string message);
    failures++;
    $error("%0t: %s", $time, message);
    if (failures >= 20) begin
      $display("POWER SEQUENCE FAIL");
      $finish;
    end
  endtask

  // Register port, four-phase
  task automatic access(input bit write, input logic [9:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int wait_cycles;
    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_cfg);
      wait_cycles++;
      if (wait_cycles > 100) fail($sformatf("no cfg_ack for address %h in %s", addr, phase));
    end while (cfg_ack !== 1'b1 && wait_cycles <= 100);
    rdata = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk_cfg);
      wait_cycles++;
    end while (cfg_ack !== 1'b0 && wait_cycles <= 100);
    if (wait_cycles > 100) fail("cfg_ack stuck high");
  endtask

  task automatic write_register(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored);
  endtask

  task automatic read_register(input logic [9:0] addr, output logic [31:0] data);
    access(1'b0, addr, 32'd0, data);
  endtask

  task automatic wait_status(input int bit_index, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_register(STATUS, status);
      if (status[bit_index] === 1'b1) return;
    end
    fail($sformatf("STATUS never showed %s in %s", what, phase));
  endtask

  // Table load: luma half first, then the chroma half commits the entry
  task automatic load_tables();
    for (int category = 0; category < 13; category++) begin
      write_register(DC_BASE + 10'(2 * category), tables[256 + category][31:0]);
      write_register(DC_BASE + 10'(2 * category + 1), tables[256 + category][63:32]);
    end
    for (int entry = 0; entry < 256; entry++) begin
      write_register(AC_BASE + 10'(2 * entry), tables[entry][31:0]);
      write_register(AC_BASE + 10'(2 * entry + 1), tables[entry][63:32]);
    end
    write_register(TABLES, 32'd1);
  endtask

  // One case through the encoder, compared word by word
  task automatic run_case();
    int sent = 0;
    int received = 0;
    int cycles = 0;
    fork
      begin
        while (sent < beat_count) begin
          @(negedge clk_enc);
          {s_axis_tlast, s_axis_tuser, s_axis_tdata} = beats[sent];
          s_axis_tvalid = 1'b1;
          @(posedge clk_enc);
          if (s_axis_tready === 1'b1) sent++;
        end
        @(negedge clk_enc);
        s_axis_tvalid = 1'b0;
      end
      begin
        while (received < word_count && cycles < 200000) begin
          @(posedge clk_enc);
          cycles++;
          if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
            if ({m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== words[received]) begin
              fail($sformatf("%s word %0d is %h, expected %h", case_name, received,
                             {m_axis_tlast, m_axis_tkeep, m_axis_tdata}, words[received]));
            end
            received++;
          end
        end
        if (received < word_count) fail($sformatf("%s: %0d of %0d words in %s", case_name, received, word_count,
                                                 phase));
      end
    join
  endtask

  task automatic idle_powered(input int cycles);
    logic [31:0] status;
    repeat (cycles) @(posedge clk_enc);
    read_register(STATUS, status);
    if (status[11:8] !== 4'hF || status[STATUS_LANES_ON] !== 1'b1) begin
      fail($sformatf("lanes not idle and on after %s: STATUS %h", phase, status));
    end
  endtask

  task automatic power_up();
    logic [31:0] value;
    lanes_regain_power();
    rail_on = 1'b1;
    #50;
    enc_pwr_good = 1'b1;
    write_register(CTRL, 32'd2);
    wait_status(STATUS_LANES_ON, "LANES_ON");
    $asserton(0, dut.u_lane0, dut.u_lane1, dut.u_lane2, dut.u_lane3);
    read_register(TABLES, value);
    if (value[0] !== 1'b0) fail("TABLES_VALID set after power-up");
    if (s_axis_tready !== 1'b0) fail("s_axis_tready high before the tables are loaded");
    load_tables();
    read_register(STATUS, value);
    if (value[STATUS_TABLES_VALID] !== 1'b1) fail("TABLES_VALID not set after the reload");
    write_register(CTRL, 32'd3);
  endtask

  task automatic check_error(input logic [31:0] expected);
    logic [31:0] value;
    read_register(ERROR, value);
    if (value !== expected) fail($sformatf("ERROR reads %h after %s, expected %h", value, phase, expected));
  endtask

  task automatic check_tables_invalid();
    logic [31:0] value;
    read_register(TABLES, value);
    if (value[0] !== 1'b0) fail($sformatf("TABLES_VALID still set after %s", phase));
  endtask

  initial begin
    logic [31:0] value;
    void'($value$plusargs("case=%s", case_name));
    $readmemh("tests/cases/tables.hex", tables);
    $readmemh({"tests/cases/", case_name, ".beats.hex"}, beats);
    $readmemh({"tests/cases/", case_name, ".words.hex"}, words);
    beat_count = 0;
    while (beat_count < 65536 && !$isunknown(beats[beat_count])) beat_count++;
    word_count = 0;
    while (word_count < 65536 && !$isunknown(words[word_count])) word_count++;
    if (beat_count == 0 || word_count == 0 || $isunknown(tables[268])) begin
      $error("test case %s or the tables could not be read", case_name);
      $display("POWER SEQUENCE FAIL");
      $finish;
    end
    $display("case %s: %0d beats, %0d words; %0d top items checked, %0d lane state items dropped at power-off",
             case_name, beat_count, word_count, TOP_ITEMS, LANE_STATE_ITEMS);

    // Boot with VDD_ENC down
    // Assertions wait for the synchronized resets, and a lane's wait until its power-up reset has reached it,
    // because an unpowered lane has no defined state to hold them to.
    $assertoff(0, dut);
    lanes_lose_power();
    #100;
    enc_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge clk_enc);
    $asserton(0, dut);
    $assertoff(0, dut.u_lane0, dut.u_lane1, dut.u_lane2, dut.u_lane3);
    read_register(STATUS, value);
    checking = 1'b1;

    phase = "first power-up";
    power_up();
    run_case();
    phase = "idle after the first power-up";
    idle_powered(2000);

    phase = "power-down";
    write_register(CTRL, 32'd2);
    wait_status(STATUS_IDLE, "IDLE");
    write_register(CTRL, 32'd0);
    wait_status(STATUS_LANES_OFF, "LANES_OFF");
    check_tables_invalid();
    check_error(32'h0);
    enc_pwr_good = 1'b0;
    #20;
    phase = "VDD_ENC off";
    $assertoff(0, dut.u_lane0, dut.u_lane1, dut.u_lane2, dut.u_lane3);
    lanes_lose_power();
    rail_on = 1'b0;
    #3000;

    phase = "second power-up";
    power_up();
    run_case();
    phase = "idle after the second power-up";
    idle_powered(2000);

    // Power-good lost while on: the rail follows 20 ns after its flag
    phase = "power-good loss";
    enc_pwr_good = 1'b0;
    #20;
    $assertoff(0, dut.u_lane0, dut.u_lane1, dut.u_lane2, dut.u_lane3);
    lanes_lose_power();
    rail_on = 1'b0;
    wait_status(STATUS_LANES_OFF, "LANES_OFF");
    check_tables_invalid();
    check_error(ERR_PWR_LOST);
    phase = "VDD_ENC off after power-good loss";
    #2000;

    phase = "third power-up";
    power_up();
    run_case();
    phase = "idle after the third power-up";
    idle_powered(1000);
    check_error(ERR_PWR_LOST);
    write_register(ERROR, ERR_PWR_LOST);
    check_error(32'h0);

    checking = 1'b0;
    begin
      automatic int known_later = 0;
      for (int index = 0; index < TOP_ITEMS; index++) begin
        if (item_unknown_at_start[index] && item_known[index]) known_later++;
        if (!item_known[index]) $display("never known: %s", item_name[index]);
      end
      $display("%0t: top items unknown after reset %0d (%0d of them known later), turned unknown later %0d",
               $time, never_known, known_later, lost);
    end
    if (failures == 0 && never_known == 0 && lost == 0) begin
      $display("three power-ups, two power-downs and three table loads with case %s, no unknown top state",
               case_name);
      $display("PWR_LOST set by the power-good loss alone, known at every read, and cleared");
      $display("POWER SEQUENCE PASS");
    end else begin
      $display("POWER SEQUENCE FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog: the sequence did not end");
    $display("POWER SEQUENCE FAIL");
    $finish;
  end

endmodule
