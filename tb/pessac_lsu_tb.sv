`timescale 1ns/1ps

module pessac_lsu_tb;

  // CONSTANTS
  localparam int STAGE_DEPTH = lsu_pkg::STAGE_DEPTH;
  localparam int LINE_OUT_CREDITS = 8;
  localparam int HIT_LATENCY_LIMIT = 14;
  localparam int LINE_RATE_MIN = 95;        // percent of one line operation a cycle
  localparam int TAG_CLEAR_CYCLES = 64;
  localparam int TAG_CLEAR_SLACK = 16;      // synchronizer and pipeline cycles around the walk
  localparam int STIMULUS_DEPTH = 32768;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RUN_LIMIT_CYCLES = 2000000;
  localparam int APB_TIMEOUT = 64;
  localparam int POLL_LIMIT = 500;
  localparam int LINE_OUT_WAIT_CYCLES = 2000;
  localparam int FILL_SETTLE_CYCLES = 1;    // a miss is in flight until this many edges after its credit
  localparam logic [31:0] ID_VALUE = 32'h4C53_5501;

  localparam int LOAD = 1;
  localparam int STORE = 2;
  localparam int END = 3;
  localparam int WAIT = 16;
  localparam int BARRIER = 17;
  localparam int L1_MODE = 18;
  localparam int FILL_HOLD = 19;
  localparam int RET_MODE = 20;
  localparam int PIN = 21;
  localparam int WINDOW_START = 22;
  localparam int WINDOW_END = 23;
  localparam int APB_WRITE = 24;
  localparam int APB_READ = 25;
  localparam int WALK = 26;
  localparam int BOGUS_FILL = 27;
  localparam int CORE_RESET = 28;
  localparam int APB_RESET = 29;
  localparam int APB_WAIT = 30;
  localparam int L1_CHECK = 31;
  localparam int HOLD_LINE = 32;
  localparam int APB_RELEASED = 33;
  localparam int COUNTERS = 34;
  localparam int SCHEDULE = 35;
  localparam int FILL_AT = 36;
  localparam int SETTLE = 37;
  localparam int REPEAT = 38;
  localparam int KEEP_CREDITS = 39;
  localparam int RET_LOW = 45;

  localparam int EVICT_COUNT = 1;
  localparam int FILL_COUNT = 2;
  localparam int HITS_DELTA = 3;
  localparam int HITS_SAVE = 4;

  localparam logic [11:0] SCRATCH = 12'h004;
  localparam logic [11:0] CONTROL = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] ERROR = 12'h010;
  localparam logic [11:0] HITS = 12'h014;
  localparam logic [11:0] MISSES = 12'h018;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  // Both resets fall 1 ps after time zero, so that the synchronizers' asynchronous clears see an
  // edge before the first clock edge, whatever state the registers power up in.
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock is a little off 10 ns and starts at an odd phase, so that it slides across clk.
  initial begin
    #3.7;
    forever #5.005 pclk = ~pclk;
  end

  // DEVICE UNDER TEST
  logic          iss_valid;
  logic          iss_ready;
  logic          iss_store;
  logic [1:0]    iss_size;
  logic [5:0]    iss_tag;
  logic [31:0]   iss_mask;
  logic [32:0]   iss_base;
  logic [383:0]  iss_offset;
  logic [1023:0] iss_data;
  logic          ret_valid;
  logic          ret_ready;
  logic [5:0]    ret_tag;
  logic [1:0]    ret_beat;
  logic          ret_last;
  logic [1023:0] ret_data;
  logic          line_out_valid;
  logic          line_out_write;
  logic [2:0]    line_out_id;
  logic [32:0]   line_out_addr;
  logic [1023:0] line_out_data;
  logic          line_out_credit;
  logic          line_in_valid;
  logic [2:0]    line_in_id;
  logic [1023:0] line_in_data;
  logic          line_in_credit;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [20:0]   scan_out;

  pessac_lsu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_store       (iss_store),
    .iss_size        (iss_size),
    .iss_tag         (iss_tag),
    .iss_mask        (iss_mask),
    .iss_base        (iss_base),
    .iss_offset      (iss_offset),
    .iss_data        (iss_data),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_tag         (ret_tag),
    .ret_beat        (ret_beat),
    .ret_last        (ret_last),
    .ret_data        (ret_data),
    .line_out_valid  (line_out_valid),
    .line_out_write  (line_out_write),
    .line_out_id     (line_out_id),
    .line_out_addr   (line_out_addr),
    .line_out_data   (line_out_data),
    .line_out_credit (line_out_credit),
    .line_in_valid   (line_in_valid),
    .line_in_id      (line_in_id),
    .line_in_data    (line_in_data),
    .line_in_credit  (line_in_credit),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (21'd0),
    .scan_out        (scan_out)
  );

  // STIMULUS
  string test;
  logic [1023:0] stimulus [STIMULUS_DEPTH];

  function automatic int kind_of(int index);
    return int'(stimulus[index][7:0]);
  endfunction

  function automatic int size_of(int index);
    return int'(stimulus[index][9:8]);
  endfunction

  function automatic int beats_of(int index);
    return 1 << size_of(index);
  endfunction

  function automatic logic [31:0] argument(int index, int position);
    return stimulus[index][160 + 32 * position +: 32];
  endfunction

  function automatic logic [11:0] offset_of(int index, int lane);
    return stimulus[index][384 + 12 * lane +: 12];
  endfunction

  function automatic logic [32:0] line_of(int index, int lane, int k);
    return stimulus[index][128:96] + 33'(offset_of(index, lane)) + 33'(k);
  endfunction

  // Bit position of dword k of a lane's element in its beat.
  function automatic int slot_bit(int size, int lane, int k, output int beat);
    int elements = 1 << size;
    int per_quarter = 8 / elements;
    beat = (lane % 8) / per_quarter;
    return 256 * (lane / 8) + 32 * elements * ((lane % 8) % per_quarter) + 32 * k;
  endfunction

  function automatic logic [1023:0] random_word();
    logic [1023:0] word;
    for (int i = 0; i < 32; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  // RUN STATE
  longint cycle = 0;
  longint last_progress = 0;
  bit     finished = 1'b0;
  int     item = 0;
  int     loads_issued = 0;
  int     stores_issued = 0;
  int     beats_checked = 0;
  int     evicts_checked = 0;

  task automatic fail(string message);
    if (finished)
      return;
    $display("BENCH FAIL %s: cycle %0d, item %0d: %s", test, cycle, item, message);
    finished = 1'b1;
    $fatal(1, "stopped at the first failure");
  endtask

  // MEMORY IMAGE AND STORE HISTORY
  // The L1 starts from a hash of line and dword. The history keeps, for every dword that a store
  // wrote since the last core reset or invalidate, its L1 value followed by every stored value.
  logic [1023:0] l1_memory [logic [32:0]];
  logic [31:0]   history [logic [37:0]][$];
  int            evict_floor [logic [37:0]];

  function automatic logic [31:0] initial_word(logic [32:0] line, int dword);
    logic [63:0] z;
    z = {26'd0, line, 5'(dword)} + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[31:0];
  endfunction

  function automatic logic [31:0] l1_word(logic [32:0] line, int dword);
    if (l1_memory.exists(line))
      return l1_memory[line][32 * dword +: 32];
    return initial_word(line, dword);
  endfunction

  function automatic logic [1023:0] l1_line(logic [32:0] line);
    logic [1023:0] words;
    for (int d = 0; d < 32; d++)
      words[32 * d +: 32] = l1_word(line, d);
    return words;
  endfunction

  function automatic logic [31:0] latest_word(logic [32:0] line, int dword);
    logic [37:0] key = {line, 5'(dword)};
    if (history.exists(key))
      return history[key][$];
    return l1_word(line, dword);
  endfunction

  task automatic record_store(int index);
    int beat;
    int position;
    logic [37:0] key;
    for (int lane = 0; lane < 32; lane++) begin
      if (!stimulus[index][64 + lane])
        continue;
      for (int k = 0; k < beats_of(index); k++) begin
        position = slot_bit(size_of(index), lane, k, beat);
        key = {line_of(index, lane, k), 5'(lane)};
        if (!history.exists(key)) begin
          history[key].push_back(l1_word(line_of(index, lane, k), lane));
          evict_floor[key] = 0;
        end
        history[key].push_back(stimulus[index + 1 + beat][position +: 32]);
      end
    end
  endtask

  // The reference model's expected beats must agree with the store history before they are used.
  task automatic check_expected(int index);
    logic [1023:0] expected [4];
    int beat;
    int position;
    for (int b = 0; b < 4; b++)
      expected[b] = '0;
    for (int lane = 0; lane < 32; lane++) begin
      if (!stimulus[index][64 + lane])
        continue;
      for (int k = 0; k < beats_of(index); k++) begin
        position = slot_bit(size_of(index), lane, k, beat);
        expected[beat][position +: 32] = latest_word(line_of(index, lane, k), lane);
      end
    end
    for (int b = 0; b < beats_of(index); b++)
      if (expected[b] !== stimulus[index + 1 + b])
        fail($sformatf("reference model and store history disagree on beat %0d of this load", b));
  endtask

  task automatic check_evict(logic [32:0] line, logic [1023:0] data);
    logic [37:0] key;
    logic [31:0] value;
    int found;
    for (int d = 0; d < 32; d++) begin
      key = {line, 5'(d)};
      value = data[32 * d +: 32];
      if (history.exists(key)) begin
        found = -1;
        for (int i = history[key].size() - 1; i >= evict_floor[key]; i--)
          if (history[key][i] == value) begin
            found = i;
            break;
          end
        if (found < 0)
          fail($sformatf("evict of line %09h: dword %0d is %08h, which is no version since the last one evicted (latest %08h)",
                         line, d, value, history[key][$]));
        evict_floor[key] = found;
      end
      else if (value != l1_word(line, d))
        fail($sformatf("evict of line %09h: dword %0d is %08h, expected %08h, as no store wrote it",
                       line, d, value, l1_word(line, d)));
    end
    l1_memory[line] = data;
    evicts_checked++;
  endtask

  task automatic check_flushed();
    logic [32:0] line;
    int dword;
    foreach (history[key]) begin
      line = key[37:5];
      dword = int'(key[4:0]);
      if (l1_word(line, dword) != history[key][$])
        fail($sformatf("after the flush the L1 holds %08h in line %09h dword %0d, the last store wrote %08h",
                       l1_word(line, dword), line, dword, history[key][$]));
      history[key] = '{history[key][$]};
      evict_floor[key] = 0;
    end
  endtask

  // A line that was evicted with nothing stored since must reach the L1 with its last stored values.
  task automatic check_l1_line(logic [32:0] line);
    for (int d = 0; d < 32; d++)
      if (l1_word(line, d) != latest_word(line, d))
        fail($sformatf("the L1 holds %08h in line %09h dword %0d, the last store wrote %08h",
                       l1_word(line, d), line, d, latest_word(line, d)));
  endtask

  // PINNED LINES
  // Lines brought in one way at a time stay in the cache under tree pseudo-LRU while no other
  // line uses their sets, so a fill request for one of them means the cache lost it.
  logic [26:0] pin_tag = '0;
  int          pin_tags = 0;
  int          pin_set = 0;
  int          pin_sets = 0;

  function automatic bit pinned(logic [32:0] line);
    return line[32:6] - pin_tag < 27'(pin_tags) && int'(line[5:0]) - pin_set < pin_sets && int'(line[5:0]) >= pin_set;
  endfunction

  // LINES WITH A MISS IN FLIGHT
  // While a part follows them, the first request to touch a line is taken as its miss. A miss with
  // a fill stays in flight until FILL_SETTLE_CYCLES edges after the line_in_credit of its fill. A
  // uniform store of every lane misses without a fill, and its miss stays in flight until beat 0 of
  // a load of the line accepted after it is first offered. A miss still in flight has edge -1.
  bit     settle_on = 1'b0;
  longint settle_from [logic [32:0]];
  longint store_last [logic [32:0]];      // last beat of the store of the whole line, -1 until taken

  function automatic int leader_lane(int index);
    for (int lane = 0; lane < 32; lane++)
      if (stimulus[index][64 + lane])
        return lane;
    return 0;
  endfunction

  function automatic bit uniform(int index);
    for (int lane = 0; lane < 32; lane++)
      if (stimulus[index][64 + lane] && offset_of(index, lane) != offset_of(index, leader_lane(index)))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit whole_store(int index);
    return kind_of(index) == STORE && stimulus[index][95:64] == '1 && uniform(index);
  endfunction

  task automatic note_touch(int index);
    logic [32:0] line;
    if (!settle_on)
      return;
    for (int lane = 0; lane < 32; lane++)
      for (int k = 0; k < beats_of(index); k++) begin
        line = line_of(index, lane, k);
        if (stimulus[index][64 + lane] && !settle_from.exists(line)) begin
          settle_from[line] = -1;
          if (whole_store(index))
            store_last[line] = -1;
        end
      end
  endtask

  task automatic note_whole_store(int index, longint last_beat);
    logic [32:0] line;
    if (!settle_on || !whole_store(index))
      return;
    for (int k = 0; k < beats_of(index); k++) begin
      line = line_of(index, leader_lane(index), k);
      if (store_last.exists(line) && store_last[line] < 0)
        store_last[line] = last_beat;
    end
  endtask

  task automatic note_credit(logic [32:0] line);
    if (settle_on && settle_from.exists(line) && settle_from[line] < 0 && !store_last.exists(line))
      settle_from[line] = cycle + FILL_SETTLE_CYCLES;
  endtask

  task automatic note_first_beat(int index, longint accepted);
    logic [32:0] line;
    if (!settle_on)
      return;
    for (int lane = 0; lane < 32; lane++)
      for (int k = 0; k < beats_of(index); k++) begin
        line = line_of(index, lane, k);
        if (stimulus[index][64 + lane] && store_last.exists(line) && store_last[line] >= 0
            && store_last[line] < accepted && settle_from[line] < 0)
          settle_from[line] = cycle + 1;
      end
  endtask

  // A load marked for it is timed when every line it reads has no miss in flight at its acceptance.
  task automatic check_settled(int index, longint accepted, output bit timed);
    logic [32:0] line;
    timed = 1'b1;
    if (!uniform(index))
      fail("bench: a load timed after its misses has several offsets");
    for (int k = 0; k < beats_of(index); k++) begin
      line = line_of(index, leader_lane(index), k);
      if (!settle_from.exists(line))
        fail($sformatf("bench: a load timed after its misses reads line %09h, which no request brought in", line));
      if (settle_from[line] < 0 || settle_from[line] > accepted)
        timed = 1'b0;
    end
  endtask

  // L1 MODEL
  typedef struct packed {
    logic          write;
    logic [2:0]    id;
    logic [32:0]   line;
    longint        ready;
  } message_t;

  typedef struct packed {
    logic [2:0]    id;
    logic [32:0]   line;
    logic [1023:0] data;
    logic          scheduled;             // the request has left the L1's buffer
    longint        ready;
  } fill_t;

  message_t    l1_queue [$];
  fill_t       fills [$];
  int          l1_held = 0;                  // messages whose line-out credit has not been returned
  int          credits_to_return = 0;
  int          credits_to_keep = 0;          // line-out credits still to be kept back
  int          credits_kept = 0;             // line-out credits kept back until released
  int          l1_credits = STAGE_DEPTH;     // line-in credits held by the L1
  bit          fill_open [8];
  logic [32:0] fill_line [8];
  int          fill_min = 2;
  int          fill_max = 10;
  int          service_min = 1;
  int          service_max = 4;
  bit          fill_hold = 1'b0;
  bit          fill_in_order = 1'b0;         // the oldest fill that is due goes first
  bit          held_lines [logic [32:0]];    // fills held back line by line
  bit          bogus_pending = 1'b0;
  logic [2:0]  bogus_id;
  int          evicts_seen = 0;
  int          fill_requests_seen = 0;
  logic [33:0] credit_lines [$];             // line_in transfers not yet credited, bit 33 for a requested line

  // SCHEDULED PARTS
  // A schedule counts cycles from its mark, the edge at which its first request can be taken. The
  // fill of each line named for it is sampled at exactly its cycle.
  longint      schedule_mark = -1;
  int          fill_at [logic [32:0]];

  function automatic bit l1_idle();
    bit open = 1'b0;
    for (int i = 0; i < 8; i++)
      open |= fill_open[i];
    return l1_queue.size() == 0 && fills.size() == 0 && !open && credits_to_return == 0 && l1_held == credits_kept
           && l1_credits == STAGE_DEPTH && !bogus_pending;
  endfunction

  task automatic l1_receive();
    longint ready;
    if (line_out_credit)
      l1_held--;
    if (!line_out_valid)
      return;
    last_progress = cycle;
    if (l1_held >= LINE_OUT_CREDITS)
      fail("line_out_valid with no line-out credit left");
    l1_held++;
    if (line_out_write) begin
      if (line_out_id != 3'd0)
        fail($sformatf("evict of line %09h with line_out_id %0d", line_out_addr, line_out_id));
      for (int i = 0; i < 8; i++)
        if (fill_open[i] && fill_line[i] == line_out_addr)
          fail($sformatf("evict of line %09h after its fill request (id %0d)", line_out_addr, i));
      check_evict(line_out_addr, line_out_data);
      evicts_seen++;
    end
    else begin
      if (line_out_data != '0)
        fail($sformatf("fill request for line %09h with nonzero line_out_data", line_out_addr));
      if (fill_open[line_out_id])
        fail($sformatf("fill request id %0d reused while its fill is still open", line_out_id));
      for (int i = 0; i < 8; i++)
        if (fill_open[i] && fill_line[i] == line_out_addr)
          fail($sformatf("second fill request for line %09h while id %0d is open", line_out_addr, i));
      if (pin_tags != 0 && pinned(line_out_addr))
        fail($sformatf("fill request for line %09h, which was brought in earlier and must have stayed", line_out_addr));
      fill_open[line_out_id] = 1'b1;
      fill_line[line_out_id] = line_out_addr;
      fill_requests_seen++;
      fills.push_back('{id: line_out_id, line: line_out_addr, data: l1_line(line_out_addr), scheduled: 1'b0, ready: 0});
    end
    ready = cycle + longint'($urandom_range(service_max, service_min));
    if (l1_queue.size() != 0 && l1_queue[$].ready > ready)
      ready = l1_queue[$].ready;
    l1_queue.push_back('{write: line_out_write, id: line_out_id, line: line_out_addr, ready: ready});
  endtask

  task automatic l1_service();
    message_t message;
    if (l1_queue.size() != 0 && l1_queue[0].ready <= cycle) begin
      message = l1_queue.pop_front();
      if (!message.write)
        for (int i = 0; i < fills.size(); i++)
          if (fills[i].id == message.id && !fills[i].scheduled) begin
            fills[i].scheduled = 1'b1;
            fills[i].ready = cycle + longint'($urandom_range(fill_max, fill_min));
          end
      if (credits_to_keep != 0) begin
        credits_to_keep--;
        credits_kept++;
      end
      else
        credits_to_return++;
    end
    line_out_credit <= credits_to_return != 0;
    if (credits_to_return != 0)
      credits_to_return--;
  endtask

  // The fill whose schedule cycle is the next edge, or -1.
  task automatic scheduled_fill(output int pick);
    pick = -1;
    if (schedule_mark < 0)
      return;
    foreach (fill_at[line])
      if (pick < 0 && schedule_mark + longint'(fill_at[line]) == cycle + 1) begin
        for (int i = 0; i < fills.size(); i++)
          if (fills[i].line == line && fills[i].scheduled)
            pick = i;
        if (pick < 0)
          fail($sformatf("bench: the fill of line %09h is due at cycle %0d of the schedule before its request",
                         line, fill_at[line]));
        if (l1_credits == 0)
          fail($sformatf("bench: no line-in credit for the fill of line %09h at cycle %0d of the schedule",
                         line, fill_at[line]));
        fill_at.delete(line);
      end
  endtask

  task automatic l1_send();
    int ready [$];
    int pick;
    logic [33:0] credited;
    line_in_valid <= 1'b0;
    line_in_id <= 3'($urandom);
    line_in_data <= random_word();
    if (line_in_credit) begin
      l1_credits++;
      if (l1_credits > STAGE_DEPTH)
        fail($sformatf("line_in_credit raises the L1's line-in credits to %0d", l1_credits));
      if (credit_lines.size() != 0) begin
        credited = credit_lines.pop_front();
        if (credited[33])
          note_credit(credited[32:0]);
      end
    end
    scheduled_fill(pick);
    if (l1_credits == 0)
      return;
    if (bogus_pending) begin
      if (fill_open[bogus_id])
        fail("bench: the id for the unrequested fill is open");
      line_in_valid <= 1'b1;
      line_in_id <= bogus_id;
      l1_credits--;
      bogus_pending = 1'b0;
      credit_lines.push_back('0);
      return;
    end
    if (pick < 0) begin
      if (fill_hold)
        return;
      for (int i = 0; i < fills.size(); i++)
        if (fills[i].scheduled && fills[i].ready <= cycle && !held_lines.exists(fills[i].line)
            && !fill_at.exists(fills[i].line))
          ready.push_back(i);
      if (ready.size() == 0)
        return;
      pick = fill_in_order ? ready[0] : ready[$urandom_range(ready.size() - 1)];
    end
    line_in_valid <= 1'b1;
    line_in_id <= fills[pick].id;
    line_in_data <= fills[pick].data;
    credit_lines.push_back({1'b1, fills[pick].line});
    fill_open[fills[pick].id] = 1'b0;
    fills.delete(pick);
    l1_credits--;
    last_progress = cycle;
  endtask

  // A fill with no open request, driven at once rather than at a clk edge, so that it is sampled
  // at the given edge after a reset ends. The caller makes sure that no fill is driven then.
  task automatic send_stray_fill(logic [2:0] id, int edge_number);
    if (edge_number > 1) begin
      repeat (edge_number - 1) @(posedge clk);
      #(period_ns * 0.3);
    end
    if (line_in_valid || l1_credits == 0 || fill_open[id])
      fail("bench: a fill is already driven, or no line-in credit or id is free, after a reset");
    line_in_valid <= 1'b1;
    line_in_id <= id;
    line_in_data <= random_word();
    l1_credits--;
    credit_lines.push_back('0);
  endtask

  // LOAD TABLE AND RETURN CHECKER
  bit     tag_busy [64];
  int     tag_item [64];
  int     tag_load [64];
  int     tag_next [64];
  longint tag_accept [64];
  bit     tag_timed [64];
  bit     tag_started [64];
  bit     tag_scheduled [64];           // accepted in a schedule, reported
  bit     tag_settle [64];              // timed by the lines' misses, reported
  longint tag_first_beat [64];          // edge at which beat 0 was first offered
  int     loads_outstanding = 0;
  int     current_tag = -1;
  bit     beat_followed = 1'b0;         // a non-last beat was taken at the previous edge
  bit     return_held = 1'b0;           // ret_valid was high and ret_ready low at the previous edge
  logic [5:0]    held_tag;
  logic [1:0]    held_beat;
  logic          held_last;
  logic [1023:0] held_data;
  int     ret_percent = 100;
  longint ready_low_cycle = -1;
  bit     ready_low_at [longint];       // edges at which a schedule holds ret_ready low
  int     latency_count = 0;
  int     latency_max = 0;

  function automatic string lane_difference(int index, int beat, logic [1023:0] got);
    int elements = beats_of(index);
    int per_quarter = 8 / elements;
    logic [1023:0] expected = stimulus[index + 1 + beat];
    for (int position = 0; position < 32; position++)
      if (got[32 * position +: 32] != expected[32 * position +: 32])
        return $sformatf("lane %0d dword %0d is %08h, expected %08h",
                         8 * (position / 8) + per_quarter * beat + (position % 8) / elements,
                         (position % 8) % elements, got[32 * position +: 32], expected[32 * position +: 32]);
    return "";
  endfunction

  task automatic check_return();
    int tag;
    int latency;
    bit timed;
    if (return_held) begin
      if (!ret_valid || ret_tag != held_tag || ret_beat != held_beat || ret_last != held_last || ret_data != held_data)
        fail("return outputs changed while ret_valid was high and ret_ready low");
    end
    if (beat_followed && ret_ready && !ret_valid && ready_low_cycle < tag_first_beat[current_tag])
      fail($sformatf("gap in the beats of tag %0d while ret_ready stayed high", current_tag));
    beat_followed = 1'b0;
    return_held = ret_valid && !ret_ready;
    held_tag = ret_tag;
    held_beat = ret_beat;
    held_last = ret_last;
    held_data = ret_data;
    if (!ret_valid)
      return;
    tag = int'(ret_tag);
    if (!tag_busy[tag])
      fail($sformatf("return beat %0d with tag %0d, which has no load in flight", ret_beat, tag));
    if (current_tag >= 0 && tag != current_tag)
      fail($sformatf("beat of tag %0d between the beats of tag %0d", tag, current_tag));
    if (int'(ret_beat) != tag_next[tag])
      fail($sformatf("tag %0d returned beat %0d, expected beat %0d", tag, ret_beat, tag_next[tag]));
    if (ret_last != (int'(ret_beat) == beats_of(tag_item[tag]) - 1))
      fail($sformatf("tag %0d beat %0d has ret_last %0d", tag, ret_beat, ret_last));
    if (ret_beat == 2'd0 && !tag_started[tag]) begin
      tag_started[tag] = 1'b1;
      tag_first_beat[tag] = cycle;
      latency = int'(cycle - 1 - tag_accept[tag]);
      // A hit is timed when ret_ready was high at every edge from its acceptance to the one at
      // which beat 0 rose, whatever beats were still waiting from earlier stalls.
      timed = tag_timed[tag] && ready_low_cycle < tag_accept[tag];
      note_first_beat(tag_item[tag], tag_accept[tag]);
      if (tag_settle[tag] || tag_scheduled[tag])
        $display("load %0d accepted at cycle %0d of the schedule: beat 0 after %0d cycles%s", tag_load[tag],
                 tag_accept[tag] - schedule_mark, latency, timed ? ", timed" : "");
      if (timed) begin
        if (latency > HIT_LATENCY_LIMIT)
          fail($sformatf("hit latency of load %0d (tag %0d) is %0d cycles", tag_load[tag], tag, latency));
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
    if (!ret_ready)
      return;
    last_progress = cycle;
    if (ret_data != stimulus[tag_item[tag] + 1 + int'(ret_beat)])
      fail($sformatf("load %0d (item %0d, tag %0d) beat %0d: %s", tag_load[tag], tag_item[tag], tag, ret_beat,
                     lane_difference(tag_item[tag], int'(ret_beat), ret_data)));
    beats_checked++;
    tag_next[tag]++;
    if (ret_last) begin
      tag_busy[tag] = 1'b0;
      loads_outstanding--;
      current_tag = -1;
    end
    else begin
      current_tag = tag;
      beat_followed = 1'b1;
    end
  endtask

  // CORE CLOCK MONITOR
  int     reset_edges = -2;             // the first edges come before the reset has acted
  longint release_cycle = 0;
  bit     tag_clear_pending = 1'b0;
  int     quiet_cycles = 0;

  // Coroutines wait for this event and read the samples below, never the ports, because a
  // resumed coroutine may run after the flip-flops of the same edge have been updated.
  event   clk_sampled;
  longint edge_cycle = 0;
  bit     sampled_accept = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_cycle = cycle;
    sampled_accept = iss_valid && iss_ready && rst_n;
    ret_ready <= $urandom_range(99) < ret_percent && !ready_low_at.exists(cycle + 1);
    if (ready_low_at.exists(cycle + 1))
      ready_low_at.delete(cycle + 1);
    if (!finished && cycle - last_progress > WATCHDOG_CYCLES)
      fail($sformatf("no progress for %0d cycles (%0d loads in flight, %0d L1 messages, %0d fills pending, %0d line-in credits)",
                     WATCHDOG_CYCLES, loads_outstanding, l1_queue.size(), fills.size(), l1_credits));
    if (!finished && cycle > RUN_LIMIT_CYCLES)
      fail("run limit reached");
    if (!rst_n) begin
      reset_edges++;
      line_in_valid <= 1'b0;
      line_out_credit <= 1'b0;
      quiet_cycles = 0;
      // iss_ready falls with rst_n, the registered outputs at the first edge
      if (reset_edges >= 1 && iss_ready)
        fail($sformatf("iss_ready high at clk edge %0d of the core reset", reset_edges));
      if (reset_edges >= 2 && (ret_valid || line_out_valid || line_in_credit))
        fail($sformatf("ret_valid %0d line_out_valid %0d line_in_credit %0d while rst_n is asserted",
                       ret_valid, line_out_valid, line_in_credit));
    end
    else begin
      if (reset_edges != 0) begin
        reset_edges = 0;
        release_cycle = cycle;
        tag_clear_pending = 1'b1;
      end
      if (tag_clear_pending) begin
        if (iss_ready) begin
          if (cycle - release_cycle < TAG_CLEAR_CYCLES)
            fail($sformatf("iss_ready rose %0d cycles after the core reset, before the tag clear", cycle - release_cycle));
          tag_clear_pending = 1'b0;
        end
        else if (cycle - release_cycle > TAG_CLEAR_CYCLES + TAG_CLEAR_SLACK)
          fail($sformatf("iss_ready still low %0d cycles after the core reset", cycle - release_cycle));
      end
      check_return();
      l1_receive();
      l1_service();
      l1_send();
      if (loads_outstanding == 0 && l1_idle() && !ret_valid && !line_out_valid && !line_in_credit)
        quiet_cycles++;
      else
        quiet_cycles = 0;
    end
    // The return checker reads the last low edge before this one.
    if (!ret_ready)
      ready_low_cycle = cycle;
    -> clk_sampled;
  end

  task automatic drop_core_state();
    for (int t = 0; t < 64; t++)
      tag_busy[t] = 1'b0;
    for (int i = 0; i < 8; i++)
      fill_open[i] = 1'b0;
    loads_outstanding = 0;
    current_tag = -1;
    beat_followed = 1'b0;
    return_held = 1'b0;
    l1_queue.delete();
    fills.delete();
    l1_held = 0;
    credits_to_return = 0;
    credits_to_keep = 0;
    credits_kept = 0;
    l1_credits = STAGE_DEPTH;
    bogus_pending = 1'b0;
    held_lines.delete();
    credit_lines.delete();
    settle_on = 1'b0;
    evicts_seen = 0;
    fill_requests_seen = 0;
    history.delete();
    evict_floor.delete();
    pin_tags = 0;
  endtask

  // APB MASTER
  int preset_edges = -2;
  longint pclk_edge = 0;
  longint release_edge = 0;                 // first pclk edge that samples presetn high
  bit apb_busy = 1'b0;
  bit apb_scenario_done = 1'b1;
  int apb_releases = 0;
  int apb_release_due = 0;
  logic [31:0] hits_saved;

  event        pclk_sampled;
  bit          sampled_pready;
  bit          sampled_pslverr;
  logic [31:0] sampled_prdata;

  always @(posedge pclk) begin
    pclk_edge++;
    if (!presetn) begin
      preset_edges++;
      if (preset_edges >= 2 && apb_pready)
        fail("apb_pready high while presetn is asserted");
    end
    else begin
      if (preset_edges != 0)
        release_edge = pclk_edge;
      preset_edges = 0;
    end
    sampled_pready = apb_pready;
    sampled_pslverr = apb_pslverr;
    sampled_prdata = apb_prdata;
    -> pclk_sampled;
  end

  task automatic apb_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'($urandom);
    apb_paddr <= 12'($urandom);
    apb_pwdata <= $urandom;
  endtask

  // APB-domain registers answer with no wait state. The one exception is an access whose setup
  // phase ends at the first or second pclk edge after presetn rises, while the synchronizer still
  // holds the port in reset, and it may take up to two.
  function automatic bit apb_domain(logic [11:0] address);
    return address[11:2] <= 10'd1;
  endfunction

  // With at_once the setup phase starts in the current pclk cycle, so the caller must have just
  // seen pclk_sampled.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, input bit at_once = 1'b0);
    int waited = 0;
    int allowed;
    longint setup_edge;
    while (apb_busy)
      @(pclk_sampled);
    apb_busy = 1'b1;
    if (!at_once)
      @(pclk_sampled);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(pclk_sampled);
    setup_edge = pclk_edge;
    apb_penable <= 1'b1;
    forever begin
      @(pclk_sampled);
      if (sampled_pready)
        break;
      waited++;
      if (waited > APB_TIMEOUT)
        fail($sformatf("APB access to %03h gets no apb_pready", address));
    end
    allowed = setup_edge >= release_edge && setup_edge - release_edge <= 1 ? 2 : 0;
    if (apb_domain(address) && waited > allowed)
      fail($sformatf("APB access to %03h takes %0d wait states, its setup phase ending at pclk edge %0d after the APB reset",
                     address, waited, setup_edge - release_edge + 1));
    rdata = sampled_prdata;
    error = sampled_pslverr;
    apb_idle();
    apb_busy = 1'b0;
    last_progress = cycle;
  endtask

  task automatic apb_check(bit write, logic [11:0] address, logic [31:0] value, bit expect_error, bit check_data,
                           bit at_once = 1'b0);
    logic [31:0] rdata;
    bit error;
    apb_transfer(write, address, value, rdata, error, at_once);
    if (error != expect_error)
      fail($sformatf("APB %s of %03h ends with apb_pslverr %0d", write ? "write" : "read", address, error));
    if (!write && check_data && rdata != value)
      fail($sformatf("APB read of %03h returns %08h, expected %08h", address, rdata, value));
  endtask

  // The specification gives no apb_pslverr for a write to a read-only core register, so such
  // writes leave it unchecked.
  task automatic apb_write_item(int index);
    logic [31:0] rdata;
    bit error;
    if (argument(index, 2)[1]) begin
      apb_transfer(1'b1, 12'(argument(index, 0)), argument(index, 1), rdata, error);
      return;
    end
    apb_check(1'b1, 12'(argument(index, 0)), argument(index, 1), argument(index, 2)[0], 1'b0);
  endtask

  task automatic apb_read_item(int index);
    logic [11:0] address = 12'(argument(index, 0));
    logic [31:0] expected = argument(index, 1);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b0, address, '0, rdata, error);
    if (error != argument(index, 2)[0])
      fail($sformatf("APB read of %03h ends with apb_pslverr %0d", address, error));
    case (int'(argument(index, 3)))
      EVICT_COUNT: expected = 32'(evicts_seen);
      FILL_COUNT: expected = 32'(fill_requests_seen);
      HITS_DELTA: expected = hits_saved + expected;
      HITS_SAVE: begin
        hits_saved = rdata;
        return;
      end
      default: ;
    endcase
    if ((rdata & argument(index, 4)) != (expected & argument(index, 4)))
      fail($sformatf("APB read of %03h returns %08h, expected %08h under mask %08h", address, rdata, expected,
                     argument(index, 4)));
  endtask

  // With cut, the reset comes in the access phase of a HITS read. Without it, no access is in
  // flight, and the last core-register access was answered before.
  task automatic apb_reset_scenario(int lead, int hold, logic [31:0] value, logic [31:0] error_value,
                                    logic [11:0] first, int first_edge, bit cut, logic [3:0] release_fill);
    apb_busy = 1'b1;
    repeat (lead) @(pclk_sampled);
    if (cut) begin
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      apb_paddr <= HITS;
      @(pclk_sampled);
      apb_penable <= 1'b1;
    end
    @(pclk_sampled);
    #3.1;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (hold) @(pclk_sampled);
    #4.3;
    presetn = 1'b1;
    apb_busy = 1'b0;
    apb_releases++;

    // The core domain goes on through an APB reset, so a fill error in the first clk cycle after
    // the release must reach ERROR.
    if (release_fill[3])
      send_stray_fill(release_fill[2:0], 1);

    // The first access has its setup phase in the pclk cycle of the release (first_edge 1) or in
    // the next one. A core-domain access may find the handshake still busy with the access that
    // the reset cut short.
    case (first)
      ERROR: apb_check(1'b0, ERROR, error_value, 1'b0, 1'b1, first_edge == 1);
      SCRATCH: apb_check(1'b0, SCRATCH, 32'd0, 1'b0, 1'b1, first_edge == 1);
      default: apb_check(1'b0, 12'h000, ID_VALUE, 1'b0, 1'b1, first_edge == 1);
    endcase

    // then answered normally
    if (first != ERROR)
      apb_check(1'b0, ERROR, error_value, 1'b0, 1'b1);
    apb_check(1'b0, SCRATCH, 32'd0, 1'b0, 1'b1);
    apb_check(1'b1, SCRATCH, value, 1'b0, 1'b0);
    apb_check(1'b0, SCRATCH, value, 1'b0, 1'b1);
    apb_check(1'b0, 12'h000, ID_VALUE, 1'b0, 1'b1);
    apb_scenario_done = 1'b1;
  endtask

  // ISSUE DRIVER
  int     next_tag = 0;
  bit     walk_running = 1'b0;
  longint walk_started = RUN_LIMIT_CYCLES;   // clk edge at which the CONTROL write of a walk ended
  longint walk_accept = -1;                  // first new request accepted after that edge
  // Window 0 is the load and store window that also gives the activity for power, 1 and 2 the
  // store streams. Windows 3 and 4 are opened again for every repeated mix and for every count of
  // kept line-out credits, and keep their worst figure.
  localparam int WINDOWS = 5;

  bit     window_used [WINDOWS];
  bit     window_open [WINDOWS];
  bit     window_closing [WINDOWS];
  bit     window_done [WINDOWS];
  longint window_start [WINDOWS] = '{default: -1};
  int     window_operations [WINDOWS];
  int     line_rate [WINDOWS];
  int     windows_closed [WINDOWS];
  int     windows_below [WINDOWS];
  string  window_label [WINDOWS];
  string  worst_label [WINDOWS];
  realtime window_start_time;
  realtime window_end_time;

  function automatic string window_figure(int window);
    case (window)
      0: return "line_rate_pct";
      1: return "store_rate_pct";
      2: return "store_mix_rate_pct";
      3: return "line_rate_mix_min_pct";
      default: return "store_rate_credits_min_pct";
    endcase
  endfunction

  // One nibble a request, 1 to 3 for loads of 32 to 128 bits and 4 to 6 for stores.
  function automatic string mix_label(logic [31:0] pattern, logic [31:0] masks);
    string label = "";
    int element;
    for (int i = 0; i < 8 && pattern[4 * i +: 4] != 0; i++) begin
      element = int'(pattern[4 * i +: 4]) - 1;
      label = {label, i != 0 ? ", " : "", element >= 3 ? "store " : "load ", $sformatf("%0d", 32 << (element % 3))};
    end
    return {label, masks[0] ? " with pair masks" : " with full masks"};
  endfunction

  task automatic issue_idle();
    iss_valid <= 1'b0;
    iss_store <= 1'($urandom);
    iss_size <= 2'($urandom);
    iss_tag <= 6'($urandom);
    iss_mask <= $urandom;
    iss_base <= {1'($urandom), $urandom};
    iss_offset <= random_word()[383:0];
    iss_data <= random_word();
  endtask

  task automatic drive_beat(int index, int beat, logic [5:0] tag);
    iss_valid <= 1'b1;
    iss_store <= kind_of(index) == STORE;
    iss_size <= 2'(size_of(index));
    iss_tag <= tag;
    iss_mask <= stimulus[index][95:64];
    iss_base <= stimulus[index][128:96];
    iss_offset <= stimulus[index][767:384];
    iss_data <= kind_of(index) == STORE ? stimulus[index + 1 + beat] : random_word();
  endtask

  task automatic wait_accept(output longint accepted);
    forever begin
      @(clk_sampled);
      if (sampled_accept)
        break;
    end
    accepted = edge_cycle;
    last_progress = edge_cycle;
  endtask

  function automatic int free_tag();
    for (int i = 0; i < 64; i++)
      if (!tag_busy[(next_tag + i) % 64])
        return (next_tag + i) % 64;
    return -1;
  endfunction

  task automatic count_window(int index, longint accepted);
    int rate;
    for (int w = 0; w < WINDOWS; w++) begin
      if (window_closing[w]) begin
        if (w == 0)
          window_end_time = $realtime;
        rate = int'(100 * longint'(window_operations[w]) / (accepted - window_start[w]));
        if (!window_done[w] || rate < line_rate[w]) begin
          line_rate[w] = rate;
          worst_label[w] = window_label[w];
        end
        window_closing[w] = 1'b0;
        window_done[w] = 1'b1;
        windows_closed[w]++;
        if (w < 3)
          $display("%s: %0d line operations in %0d cycles", window_figure(w), window_operations[w],
                   accepted - window_start[w]);
        else
          $display("line rate of %s: %0d line operations in %0d cycles, %0.3f a cycle", window_label[w],
                   window_operations[w], accepted - window_start[w],
                   real'(window_operations[w]) / real'(accepted - window_start[w]));
        // The run goes on, so that the log names every window below the rate.
        if (w >= 3 && rate < LINE_RATE_MIN) begin
          windows_below[w]++;
          $display("below the line rate: %s, %0.3f a cycle", window_label[w],
                   real'(window_operations[w]) / real'(accepted - window_start[w]));
        end
      end
      if (window_open[w]) begin
        if (window_start[w] < 0) begin
          window_start[w] = accepted;
          if (w == 0)
            window_start_time = $realtime;
        end
        window_operations[w] += int'(stimulus[index][63:56]);
      end
    end
  endtask

  // The beats of a store that has started may still be taken during a walk, so only loads and
  // first store beats count as new requests.
  task automatic note_request(longint accepted);
    if (walk_running && walk_accept < 0 && accepted > walk_started)
      walk_accept = accepted;
  endtask

  task automatic issue_request(int index);
    int tag = 0;
    longint accepted;
    bit lines_settled;
    if (stimulus[index][13]) begin
      issue_idle();
      while (edge_cycle + 1 < schedule_mark + longint'(stimulus[index][31:16]))
        @(clk_sampled);
    end
    else if (int'(stimulus[index][31:16]) != 0) begin
      issue_idle();
      repeat (int'(stimulus[index][31:16])) @(clk_sampled);
    end
    if (kind_of(index) == LOAD) begin
      tag = free_tag();
      while (tag < 0) begin
        issue_idle();
        @(clk_sampled);
        tag = free_tag();
      end
      next_tag = (tag + 1) % 64;
      drive_beat(index, 0, 6'(tag));
      wait_accept(accepted);
      note_request(accepted);
      check_expected(index);
      tag_busy[tag] = 1'b1;
      tag_item[tag] = index;
      tag_load[tag] = loads_issued;
      tag_next[tag] = 0;
      tag_accept[tag] = accepted;
      tag_timed[tag] = stimulus[index][12];
      tag_settle[tag] = stimulus[index][14];
      if (stimulus[index][14]) begin
        check_settled(index, accepted, lines_settled);
        tag_timed[tag] |= lines_settled;
      end
      note_touch(index);
      tag_started[tag] = 1'b0;
      tag_scheduled[tag] = schedule_mark >= 0;
      loads_outstanding++;
      loads_issued++;
      count_window(index, accepted);
      return;
    end
    tag = int'($urandom_range(63));
    for (int beat = 0; beat < beats_of(index); beat++) begin
      if (beat != 0 && stimulus[index][32 + 8 * (beat - 1) +: 8] != 0) begin
        issue_idle();
        repeat (int'(stimulus[index][32 + 8 * (beat - 1) +: 8])) @(clk_sampled);
      end
      drive_beat(index, beat, 6'(tag));
      wait_accept(accepted);
      if (beat == 0) begin
        note_request(accepted);
        record_store(index);
        count_window(index, accepted);
        note_touch(index);
      end
    end
    note_whole_store(index, accepted);
    stores_issued++;
  endtask

  // The quiet cycles are counted after the barrier starts, because a load accepted at the last
  // edge is not yet in the count and a store hit never shows in it.
  task automatic barrier(int quiet, bit own_port = 1'b1);
    longint start = edge_cycle;
    if (own_port)
      issue_idle();
    while (quiet_cycles < quiet || edge_cycle - start < longint'(quiet)) begin
      @(clk_sampled);
      if (edge_cycle - start > WATCHDOG_CYCLES)
        fail($sformatf("no quiet point: %0d loads in flight, %0d L1 messages, %0d fills pending, %0d line-in credits",
                       loads_outstanding, l1_queue.size(), fills.size(), l1_credits));
    end
  endtask

  // A CONTROL read that shows the walk running also shows that it ran at every earlier point
  // since the write, so the STATUS read before it must show walk busy, and no new request may
  // have been accepted before that read started.
  task automatic walk(logic [1:0] value, bit quiet);
    int evicts_before = evicts_seen;
    logic [31:0] control;
    logic [31:0] status;
    logic [1:0] running = value;
    longint poll_start;
    bit error;
    int polls = 0;
    walk_running = 1'b1;
    walk_started = RUN_LIMIT_CYCLES;
    walk_accept = -1;
    if (value[1])
      pin_tags = 0;
    apb_check(1'b1, CONTROL, 32'(value), 1'b0, 1'b0);
    walk_started = edge_cycle;

    // polls
    do begin
      poll_start = edge_cycle;
      apb_transfer(1'b0, STATUS, '0, status, error);
      if (error)
        fail("STATUS read ends with apb_pslverr during a walk");
      apb_transfer(1'b0, CONTROL, '0, control, error);
      if (error)
        fail("CONTROL read ends with apb_pslverr during a walk");
      if (control[31:2] != '0 || (control[1:0] & ~running) != 2'b00)
        fail($sformatf("CONTROL reads %08h during a walk started with %0d, after %02b", control, value, running));
      if (value == 2'b11 && control[1:0] == 2'b01)
        fail("CONTROL shows the flush still running after the invalidate");
      running = control[1:0];
      if (status[1])
        fail($sformatf("STATUS reads %08h during a walk, with the tag clear bit", status));
      if (quiet && status[6:4] != 3'd0)
        fail($sformatf("STATUS reads %08h during a walk on a quiet block", status));
      if (running != 2'b00 && !status[0])
        fail($sformatf("STATUS reads %08h, without walk busy, before CONTROL reads %08h", status, control));
      if (running != 2'b00 && walk_accept >= 0 && walk_accept <= poll_start)
        fail($sformatf("a request was accepted at cycle %0d, during the walk", walk_accept));
      polls++;
      if (polls > POLL_LIMIT)
        fail("the walk does not end");
    end while (running != 2'b00);
    apb_transfer(1'b0, STATUS, '0, status, error);
    if (error || status[1:0] != 2'b00)
      fail($sformatf("STATUS reads %08h with apb_pslverr %0d after the walk", status, error));

    barrier(32, 1'b0);
    if (quiet && value == 2'b10 && evicts_seen != evicts_before)
      fail($sformatf("the invalidate walk wrote back %0d lines", evicts_seen - evicts_before));
    if (value[0])
      check_flushed();
    if (value[1]) begin
      history.delete();
      evict_floor.delete();
    end
    walk_running = 1'b0;
  endtask

  // The reset comes a few cycles into the access phase of a HITS read, around the cycle in which
  // the core takes it. The read may end either way, but it must end.
  // With late_read, rst_n is released 10 ps after the pclk edge that ends the setup phase of a
  // STATUS read, so that the read starts while the core is in reset and must end with
  // apb_pslverr, although the core is out of reset before the request could reach it.
  // With on_line_out, the reset is asserted in the first cycle from then on in which
  // line_out_valid is high, so the valid must fall at the first edge of the reset.
  task automatic core_reset(int wait_cycles, int hold_cycles, logic [31:0] scratch, bit late_read,
                            logic [3:0] release_fill, int fill_edge, bit on_line_out);
    issue_idle();
    fork
      begin
        logic [31:0] rdata;
        bit error;
        apb_transfer(1'b0, HITS, '0, rdata, error);
      end
    join_none
    wait (apb_penable);
    repeat (wait_cycles) @(clk_sampled);
    if (on_line_out) begin
      int waited = 0;
      #(period_ns * 0.37);
      while (!line_out_valid) begin
        if (waited == LINE_OUT_WAIT_CYCLES)
          fail($sformatf("bench: no line-out message in %0d cycles to assert the core reset on", waited));
        waited++;
        @(posedge clk);
        #(period_ns * 0.37);
      end
    end

    // A load with random fields is offered in the cycle of the assertion and held through the
    // reset. iss_ready must refuse it from the first edge.
    iss_valid <= 1'b1;
    iss_store <= 1'b0;
    iss_mask <= $urandom | 32'd1;
    iss_size <= 2'($urandom_range(2));
    if (!on_line_out)
      #(period_ns * 0.37);
    rst_n = 1'b0;
    drop_core_state();
    apb_check(1'b0, STATUS, '0, 1'b1, 1'b0);
    apb_check(1'b0, 12'h000, ID_VALUE, 1'b0, 1'b1);
    apb_check(1'b0, SCRATCH, scratch, 1'b0, 1'b1);
    apb_check(1'b0, HITS, '0, 1'b1, 1'b0);
    apb_check(1'b1, CONTROL, 32'd3, 1'b1, 1'b0);
    repeat (hold_cycles) @(clk_sampled);
    if (late_read) begin
      fork
        apb_check(1'b0, STATUS, '0, 1'b1, 1'b0);
      join_none
      @(posedge apb_psel);
      @(posedge pclk);
      #0.01;
    end
    else
      #(period_ns * 0.41);
    rst_n = 1'b1;
    issue_idle();

    // first transfers at the line-in and APB ports
    fork
      status_after_reset();
    join_none
    if (release_fill[3]) begin
      void'($value$plusargs("fill_edge=%d", fill_edge));
      fork
        send_stray_fill(release_fill[2:0], fill_edge);
      join_none
    end
  endtask

  // Right after the release the core is either still in reset for the APB port or in its tag clear.
  // The read's setup phase starts at the release, unless an access is still in flight.
  task automatic status_after_reset();
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b0, STATUS, '0, rdata, error, 1'b1);
    if (!error && !rdata[1])
      fail($sformatf("STATUS reads %08h right after the core reset, without the tag clear bit", rdata));
  endtask

  // Every load or store line operation counts once, in MISSES when it allocated and in HITS
  // otherwise. The model gives the operations accepted since the last core reset.
  task automatic check_counters(int operations, bit fills_checked);
    logic [31:0] hits;
    logic [31:0] misses;
    bit hits_error;
    bit misses_error;
    apb_transfer(1'b0, HITS, '0, hits, hits_error);
    apb_transfer(1'b0, MISSES, '0, misses, misses_error);
    if (hits_error || misses_error)
      fail("HITS or MISSES read ends with apb_pslverr");
    $display("counters: HITS %0d, MISSES %0d, %0d line operations, %0d fill requests", hits, misses, operations,
             fill_requests_seen);
    if (fills_checked && misses != 32'(fill_requests_seen))
      fail($sformatf("MISSES reads %0d after %0d fill requests", misses, fill_requests_seen));
    if (hits + misses != 32'(operations))
      fail($sformatf("HITS reads %0d and MISSES %0d, which add up to %0d, for %0d line operations", hits, misses,
                     hits + misses, operations));
  endtask

  task automatic finish_run(int index);
    barrier(32);
    if (argument(index, 0) != 0 && latency_count == 0)
      fail("no hit latency was measured");
    if (argument(index, 1) != 0)
      for (int w = 0; w < WINDOWS; w++)
        if ((w == 0 || window_used[w]) && (!window_done[w] || window_open[w] || window_closing[w]))
          fail($sformatf("the %s window was not closed", window_figure(w)));
    $display("checked in %0d cycles: %0d loads, %0d stores, %0d return beats, %0d evicts, %0d fill requests",
             edge_cycle, loads_issued, stores_issued, beats_checked, evicts_checked, fill_requests_seen);
    if (latency_count != 0) begin
      $display("hit latency: %0d hits timed", latency_count);
      $display("FIGURE hit_latency_cycles %0d", latency_max);
    end
    // Sign-off's power check takes its activity from the sustained window alone.
    if (window_done[0]) begin
      $display("FIGURE sustained_start_ns %0d", longint'(window_start_time));
      $display("FIGURE sustained_end_ns %0d", longint'(window_end_time));
    end
    for (int w = 3; w < WINDOWS; w++)
      if (window_done[w])
        $display("%s: worst is %s", window_figure(w), worst_label[w]);
    for (int w = 0; w < WINDOWS; w++)
      if (window_done[w])
        $display("FIGURE %s %0d", window_figure(w), line_rate[w]);
    for (int w = 0; w < WINDOWS; w++)
      if (window_done[w] && line_rate[w] < LINE_RATE_MIN && w < 3)
        fail($sformatf("%s %0d on all-hit traffic, below %0d", window_figure(w), line_rate[w], LINE_RATE_MIN));
      else if (window_done[w] && line_rate[w] < LINE_RATE_MIN)
        fail($sformatf("%s %0d on all-hit traffic (%s), below %0d in %0d of %0d windows", window_figure(w),
                       line_rate[w], worst_label[w], LINE_RATE_MIN, windows_below[w], windows_closed[w]));
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  int repeat_first = 0;
  int repeat_end = -1;
  int repeat_left = 0;
  int credits_asked = 0;

  task automatic run_control(int index);
    issue_idle();
    case (kind_of(index))
      WAIT: repeat (int'(argument(index, 0))) @(clk_sampled);
      BARRIER: barrier(int'(argument(index, 0)));
      L1_MODE: begin
        fill_min = int'(argument(index, 0));
        fill_max = int'(argument(index, 1));
        service_min = int'(argument(index, 2));
        service_max = int'(argument(index, 3));
        fill_in_order = argument(index, 4)[0];
      end
      FILL_HOLD: fill_hold = argument(index, 0)[0];
      HOLD_LINE: if (argument(index, 2)[0])
        held_lines[{argument(index, 1)[0], argument(index, 0)}] = 1'b1;
      else
        held_lines.delete({argument(index, 1)[0], argument(index, 0)});
      RET_MODE: ret_percent = int'(argument(index, 0));
      PIN: begin
        pin_tag = argument(index, 0)[26:0];
        pin_tags = int'(argument(index, 1));
        pin_set = int'(argument(index, 2));
        pin_sets = int'(argument(index, 3));
      end
      WINDOW_START: begin
        window_used[argument(index, 0)] = 1'b1;
        window_open[argument(index, 0)] = 1'b1;
        window_start[argument(index, 0)] = -1;
        window_operations[argument(index, 0)] = 0;
        if (argument(index, 0) == 3 && argument(index, 3) != 0)
          window_label[3] = $sformatf("%s, %0d line-out credits kept", mix_label(argument(index, 1), argument(index, 2)),
                                      argument(index, 3));
        else if (argument(index, 0) == 3)
          window_label[3] = mix_label(argument(index, 1), argument(index, 2));
        else if (argument(index, 0) == 4)
          window_label[4] = $sformatf("32-bit stores with %0d line-out credits kept", argument(index, 1));
      end
      WINDOW_END: begin
        window_open[argument(index, 0)] = 1'b0;
        window_closing[argument(index, 0)] = 1'b1;
      end
      APB_WRITE: apb_write_item(index);
      APB_READ: apb_read_item(index);
      // A flush, or an invalidate of a clean cache, leaves every value as it was, so the loads that
      // follow may be offered while it runs.
      WALK: if (argument(index, 1)[1])
        fork
          walk(argument(index, 0)[1:0], 1'b0);
        join_none
      else
        walk(argument(index, 0)[1:0], argument(index, 1)[0]);
      BOGUS_FILL: begin
        bogus_id = argument(index, 0)[2:0];
        bogus_pending = 1'b1;
        while (bogus_pending)
          @(clk_sampled);
      end
      CORE_RESET: core_reset(int'(argument(index, 0)), int'(argument(index, 1)), argument(index, 2),
                             argument(index, 3)[0], argument(index, 4)[3:0], int'(argument(index, 5)),
                             argument(index, 6)[0]);
      // The scenario is marked as running before it is forked, so that an APB_WAIT right after it
      // waits for it.
      APB_RESET: begin
        apb_scenario_done = 1'b0;
        apb_release_due = apb_releases + 1;
        fork
          apb_reset_scenario(int'(argument(index, 0)), int'(argument(index, 1)), argument(index, 2),
                             argument(index, 3), 12'(argument(index, 4)), int'(argument(index, 5)),
                             argument(index, 6)[0], argument(index, 7)[3:0]);
        join_none
      end
      APB_WAIT: wait (apb_scenario_done);
      // The request that follows is offered from the release of presetn, so that the issue port
      // sees it in the first clk cycle after the APB reset.
      APB_RELEASED: begin
        if (apb_releases >= apb_release_due)
          fail("bench: presetn was released before the issue driver waited for it");
        wait (apb_releases >= apb_release_due);
      end
      L1_CHECK: check_l1_line({argument(index, 1)[0], argument(index, 0)});
      COUNTERS: check_counters(int'(argument(index, 0)), argument(index, 1)[0]);
      // The first request of a schedule is offered at once, and can be taken at its mark.
      SCHEDULE: if (argument(index, 0)[0]) begin
        schedule_mark = edge_cycle + 1;
        fill_at.delete();
      end
      else begin
        if (fill_at.size() != 0)
          fail("bench: the schedule ends before all its fills were sent");
        if (ready_low_at.size() != 0)
          fail("bench: the schedule ends before all its edges of ret_ready low");
        schedule_mark = -1;
      end
      FILL_AT: fill_at[{argument(index, 1)[0], argument(index, 0)}] = int'(argument(index, 2));
      // The value for an edge is driven at the edge before, so the first cycle must lie ahead.
      RET_LOW: begin
        if (schedule_mark < 0 || schedule_mark + longint'(argument(index, 0)) < edge_cycle + 2)
          fail($sformatf("bench: ret_ready low at cycle %0d of the schedule is out of reach", argument(index, 0)));
        for (int i = 0; i < int'(argument(index, 1)); i++)
          ready_low_at[schedule_mark + longint'(argument(index, 0)) + longint'(i)] = 1'b1;
      end
      SETTLE: begin
        settle_on = argument(index, 0)[0];
        settle_from.delete();
        store_last.delete();
      end
      // The block of words that follows is offered again until it has run the given number of times.
      REPEAT: begin
        repeat_first = index + 1;
        repeat_end = index + 1 + int'(argument(index, 0));
        repeat_left = int'(argument(index, 1)) - 1;
      end
      KEEP_CREDITS: if (argument(index, 0) != 0) begin
        credits_to_keep = int'(argument(index, 0));
        credits_asked = credits_to_keep;
      end
      else begin
        if (credits_kept != credits_asked)
          fail($sformatf("bench: the L1 kept %0d line-out credits, %0d were asked for", credits_kept, credits_asked));
        credits_to_return += credits_kept;
        credits_to_keep = 0;
        credits_kept = 0;
      end
      END: finish_run(index);
      default: fail($sformatf("unknown item kind %0d", kind_of(index)));
    endcase
  endtask

  // MAIN
  initial begin
    iss_valid = 1'b0;
    ret_ready = 1'b1;
    line_in_valid = 1'b0;
    line_in_id = '0;
    line_in_data = '0;
    line_out_credit = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    issue_idle();
    drop_core_state();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh({"tests/cases/", test, ".hex"}, stimulus);
    if (kind_of(0) == 0)
      fail($sformatf("no stimulus in tests/cases/%s.hex", test));
    #(period_ns * 10.3);
    rst_n = 1'b1;
    #(period_ns * 7.6);
    presetn = 1'b1;
    while (!finished) begin
      if (kind_of(item) != LOAD && walk_running) begin
        issue_idle();
        wait (!walk_running);
      end
      if (kind_of(item) == LOAD || kind_of(item) == STORE)
        issue_request(item);
      else
        run_control(item);
      if (kind_of(item) == LOAD || kind_of(item) == STORE)
        item += 1 + beats_of(item);
      else
        item += 1;
      if (item == repeat_end && repeat_left > 0) begin
        item = repeat_first;
        repeat_left--;
      end
      if (item >= STIMULUS_DEPTH)
        fail("stimulus ends without an end item");
    end
  end

endmodule
