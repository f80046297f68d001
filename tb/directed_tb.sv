`timescale 1ns/1ps

// Directed runs of reorder_engine: idle ages and marks, fill victims, reorder timers, the port flops in core reset,
// the record write-back of a window that only a BAR moved and reorder timeouts of locked keys
module directed_tb;

  // registers
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] CONTEXT_BASE_LO = 12'h008;
  localparam logic [11:0] CONTEXT_BASE_HI = 12'h00c;
  localparam logic [11:0] SPILL_BASE_LO = 12'h010;
  localparam logic [11:0] SPILL_BASE_HI = 12'h014;
  localparam logic [11:0] SPILL_SIZE = 12'h018;
  localparam logic [11:0] TICK_PRESCALE = 12'h024;
  localparam logic [11:0] REORDER_TIMEOUT = 12'h028;
  localparam logic [11:0] IDLE_TIMEOUT = 12'h02c;
  localparam logic [11:0] HOLD = 12'h090;
  localparam logic [11:0] HOLD_RELEASE = 12'h094;

  // release statuses
  localparam int IN_ORDER = 0;
  localparam int AFTER_GAP = 1;
  localparam int WINDOW_MOVED = 2;
  localparam int BAR_FLUSH = 3;
  localparam int TIMEOUT_FLUSH = 4;
  localparam int EVICTION_FLUSH = 5;
  localparam int LATE = 6;
  localparam int DUPLICATE = 7;

  // AXI write identifiers
  localparam logic [4:0] RECORD_ID = 5'd30;
  localparam logic [4:0] SPILL_ID = 5'd31;

  // host memory
  localparam logic [39:0] CONTEXT_BASE = 40'h21_0040_0000;
  localparam logic [39:0] SPILL_BASE = 40'h33_8000_0000;
  localparam int SPILL_RING_LOG2 = 15;

  // Margins in core cycles. A flush or eviction that is due still goes through a grant, L1 to L5, the walker's bitmap
  // take through the pipeline, a 5-cycle slot read and the release FIFO or the spill engine, and a link descriptor
  // needs 6 cycles from its handshake to L5. We allow 64 cycles for the sum. A register write takes effect in the
  // core before its AHB transfer ends, and the transfer with its four-phase crossing lasts well under 20 fabric
  // cycles (50 core cycles).
  localparam int PIPELINE_MARGIN = 64;
  localparam int CROSSING_MARGIN = 50;
  localparam int SWEEP_ROUND = 64;
  localparam int READ_LATENCY = 24;
  localparam int WRITE_LATENCY = 12;
  localparam longint RUN_LIMIT_CYCLES = 200000;

  // clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial forever #(1.111 / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // ports
  logic core_rst_n;
  logic fabric_rst_n;
  logic link_valid [3];
  logic link_ready [3];
  logic [95:0] link_desc [3];
  logic rel_valid;
  logic rel_ready;
  logic [127:0] rel_desc;
  logic axi_awvalid;
  logic axi_awready;
  logic [4:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [127:0] axi_wdata;
  logic axi_bvalid;
  logic axi_bready;
  logic [4:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [4:0] axi_arid;
  logic [39:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [4:0] axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic test_mode;
  logic scan_enable;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  reorder_engine dut (
    .link0_valid(link_valid[0]),
    .link0_ready(link_ready[0]),
    .link0_desc(link_desc[0]),
    .link1_valid(link_valid[1]),
    .link1_ready(link_ready[1]),
    .link1_desc(link_desc[1]),
    .link2_valid(link_valid[2]),
    .link2_ready(link_ready[2]),
    .link2_desc(link_desc[2]),
    .*
  );

  // Results

  string run_name;
  int errors;
  string first_error;
  longint cycle;

  function automatic void fail(string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 20) $display("cycle %0d ERROR %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("cycle %0d %s", cycle, text);
  endfunction

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  endfunction

  // Keys and host records

  function automatic logic [5:0] set_of(int key);
    logic [14:0] bits;
    bits = key[14:0];
    return bits[5:0] ^ bits[11:6] ^ {3'b000, bits[14:12]};
  endfunction

  function automatic int key_in_set(int set, int index);
    return (index << 6) | ((set ^ index) & 63);
  endfunction

  logic [127:0] memory [logic [39:0]];

  function automatic logic [39:0] record_address(int key);
    return CONTEXT_BASE + 40'(16 * key);
  endfunction

  function automatic logic [127:0] record(int key, int start, int size_code, bit agreement);
    logic [127:0] word;
    word = '0;
    word[11:0] = start[11:0];
    word[14:12] = size_code[2:0];
    word[16] = agreement;
    word[31:17] = key[14:0];
    return word;
  endfunction

  function automatic void set_record(int key, int start, int size_code);
    memory[record_address(key)] = record(key, start, size_code, 1'b1);
  endfunction

  // Links

  // The link queues are objects, because this simulator mishandles an array of queues indexed by a variable.
  class link_fifo;
    logic [95:0] items [$];

    function void push(logic [95:0] desc);
      items.push_back(desc);
    endfunction

    function void pop();
      void'(items.pop_front());
    endfunction

    function int size();
      return items.size();
    endfunction

    function logic [95:0] head();
      return items[0];
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Window order

  // One course that the window rules can have taken for a key: the arrivals taken so far from each link, the window
  // they leave and the releases still owed, in release order
  class window_course;
    int taken [3];
    int start;
    int size;
    int unsigned held [int];
    int unsigned owed_handle [$];
    int owed_status [$];

    function window_course copy();
      window_course twin;
      twin = new();
      twin.taken = taken;
      twin.start = start;
      twin.size = size;
      twin.held = held;
      twin.owed_handle = owed_handle;
      twin.owed_status = owed_status;
      return twin;
    endfunction

    function int distance(int sn);
      return (sn - start + 4096) % 4096;
    endfunction

    function void owe(int unsigned handle, int status);
      owed_handle.push_back(handle);
      owed_status.push_back(status);
    endfunction

    // held run from the start
    function void release_run();
      while (held.exists(start)) begin
        owe(held[start], AFTER_GAP);
        held.delete(start);
        start = (start + 1) % 4096;
      end
    endfunction

    function void flush_before(int new_start, int status);
      int span;
      int sn;
      span = distance(new_start) < size ? distance(new_start) : size;
      for (int d = 0; d < span; d++) begin
        sn = (start + d) % 4096;
        if (held.exists(sn)) begin
          owe(held[sn], status);
          held.delete(sn);
        end
      end
    endfunction

    function void timeout();
      int sn;
      int last;
      last = start;
      for (int d = 0; d < size; d++) begin
        sn = (start + d) % 4096;
        if (held.exists(sn)) begin
          owe(held[sn], TIMEOUT_FLUSH);
          held.delete(sn);
          last = sn;
        end
      end
      start = (last + 1) % 4096;
    endfunction

    function void apply(logic [95:0] desc);
      int unsigned handle;
      int sn;
      int d;
      handle = desc[64:33];
      sn = int'(desc[26:15]);
      d = distance(sn);
      if (desc[32:31] == 2'd1) begin
        if (d != 0 && d < 2048) begin
          flush_before(sn, BAR_FLUSH);
          start = sn;
          release_run();
        end
      end else if (d == 0) begin
        owe(handle, IN_ORDER);
        start = (sn + 1) % 4096;
        release_run();
      end else if (d < size) begin
        if (held.exists(sn)) owe(handle, DUPLICATE);
        else held[sn] = handle;
      end else if (d < 2048) begin
        // The moved window ends at SN, so after its run SN is at the start or held.
        flush_before((sn - size + 1 + 4096) % 4096, WINDOW_MOVED);
        start = (sn - size + 1 + 4096) % 4096;
        release_run();
        if (distance(sn) == 0) begin
          owe(handle, IN_ORDER);
          start = (sn + 1) % 4096;
          release_run();
        end else begin
          held[sn] = handle;
        end
      end else begin
        owe(handle, LATE);
      end
    endfunction

    function string signature();
      string text;
      text = $sformatf("%0d %0d %0d %0d", taken[0], taken[1], taken[2], start);
      foreach (held[sn]) text = {text, $sformatf(" %0d:%0d", sn, held[sn])};
      text = {text, " owed"};
      foreach (owed_handle[i]) text = {text, $sformatf(" %0d:%0d", owed_handle[i], owed_status[i])};
      return text;
    endfunction
  endclass

  class course_list;
    window_course items [$];
  endclass

  // A key's arrivals on one link are looked up in their link order, but the links of one key interleave in any order,
  // and a reorder timeout can fall between any two lookups. Every course that explains the releases seen so far is
  // kept, so the bench needs no knowledge of the arbiter's choices.
  localparam int COURSE_LIMIT = 20000;
  int order_slot [int];
  link_fifo order_arrivals [12];
  int order_accepted [12];
  course_list order_courses [4];
  bit order_lost [4];
  bit order_timeouts;
  int order_peak;
  string order_what;

  // Follow up to four keys from records of start 0 and the given window sizes
  function automatic void follow_keys(int keys [$], int sizes [$], bit timeouts, string what);
    window_course course;
    order_slot.delete();
    order_timeouts = timeouts;
    order_peak = 1;
    order_what = what;
    foreach (keys[i]) begin
      order_slot[keys[i]] = i;
      for (int k = 0; k < 3; k++) begin
        order_arrivals[3 * i + k] = new();
        order_accepted[3 * i + k] = 0;
      end
      course = new();
      course.taken = '{0, 0, 0};
      course.start = 0;
      course.size = sizes[i];
      order_courses[i] = new();
      order_courses[i].items.push_back(course);
      order_lost[i] = 1'b0;
    end
  endfunction

  function automatic void count_accept(int link, logic [95:0] desc);
    int key;
    key = int'(desc[14:0]);
    if (order_slot.exists(key)) order_accepted[3 * order_slot[key] + link]++;
  endfunction

  // Keep the courses whose next release is this one, trying every accepted arrival and timeout ahead of it
  function automatic void follow_release(int slot, logic [127:0] word);
    window_course work [$];
    window_course kept [$];
    window_course course;
    window_course next;
    bit seen [string];
    bit kept_seen [string];
    string text;
    int unsigned handle;
    int status;
    int lane;

    handle = word[64:33];
    status = int'(word[101:98]);
    work = order_courses[slot].items;
    while (work.size() > 0 && seen.size() <= COURSE_LIMIT) begin
      course = work.pop_front();
      if (course.owed_handle.size() > 0) begin
        if (course.owed_handle[0] == handle && course.owed_status[0] == status) begin
          next = course.copy();
          void'(next.owed_handle.pop_front());
          void'(next.owed_status.pop_front());
          text = next.signature();
          if (!kept_seen.exists(text)) begin
            kept_seen[text] = 1'b1;
            kept.push_back(next);
          end
        end
      end else begin
        for (int k = 0; k < 3; k++) begin
          lane = 3 * slot + k;
          if (course.taken[k] < order_accepted[lane]) begin
            next = course.copy();
            next.apply(order_arrivals[lane].items[course.taken[k]]);
            next.taken[k]++;
            text = next.signature();
            if (!seen.exists(text)) begin
              seen[text] = 1'b1;
              work.push_back(next);
            end
          end
        end
        if (order_timeouts && course.held.size() > 0) begin
          next = course.copy();
          next.timeout();
          text = next.signature();
          if (!seen.exists(text)) begin
            seen[text] = 1'b1;
            work.push_back(next);
          end
        end
      end
    end

    if (seen.size() > COURSE_LIMIT) begin
      fail($sformatf("%s: more than %0d courses of key %0d to follow at its release of SN %0d", order_what,
                     COURSE_LIMIT, word[14:0], word[26:15]));
      order_lost[slot] = 1'b1;
    end else if (kept.size() == 0) begin
      fail($sformatf("%s: release of key %0d SN %0d (handle %0d) with status %0d fits no order of its arrivals",
                     order_what, word[14:0], word[26:15], handle, status));
      order_lost[slot] = 1'b1;
    end else begin
      order_courses[slot].items = kept;
      if (kept.size() > order_peak) order_peak = kept.size();
    end
  endfunction

  // True when the key's arrivals were all accepted and some course takes them all, owing and holding nothing
  function automatic bit order_settled(int slot);
    window_course work [$];
    window_course course;
    window_course next;
    bit seen [string];
    bit complete;
    int lane;

    for (int k = 0; k < 3; k++) begin
      if (order_accepted[3 * slot + k] != order_arrivals[3 * slot + k].size()) return 1'b0;
    end
    work = order_courses[slot].items;
    while (work.size() > 0 && seen.size() <= COURSE_LIMIT) begin
      course = work.pop_front();
      if (course.owed_handle.size() > 0) continue;
      complete = course.held.size() == 0;
      for (int k = 0; k < 3; k++) begin
        lane = 3 * slot + k;
        if (course.taken[k] < order_accepted[lane]) begin
          complete = 1'b0;
          next = course.copy();
          next.apply(order_arrivals[lane].items[course.taken[k]]);
          next.taken[k]++;
          if (!seen.exists(next.signature())) begin
            seen[next.signature()] = 1'b1;
            work.push_back(next);
          end
        end
      end
      if (complete) return 1'b1;
    end
    return 1'b0;
  endfunction

  link_fifo link_queue [3];
  int unsigned next_handle = 1;
  logic [95:0] sent [int unsigned];
  int sent_link [int unsigned];
  longint accept_cycle [int unsigned];
  int handshakes;

  // A descriptor of the given type (0 data, 1 BAR) into the link's queue, returning its handle
  function automatic int unsigned send(int link, int key, int sn, int kind = 0);
    logic [95:0] desc;
    desc = {$urandom, $urandom, $urandom};
    desc[14:0] = key[14:0];
    desc[26:15] = sn[11:0];
    desc[32:31] = kind[1:0];
    desc[64:33] = next_handle;
    sent[next_handle] = desc;
    sent_link[next_handle] = link;
    link_queue[link].push(desc);
    if (order_slot.exists(key)) order_arrivals[3 * order_slot[key] + link].push(desc);
    next_handle++;
    return next_handle - 1;
  endfunction

  // Generated traffic, random keys for the core reset run, each link's own key, or the mixed traffic of
  // timeout_lock_random
  bit traffic_links [3];
  bit traffic_by_link;
  bit traffic_mixed;
  int traffic_keys [$];
  int traffic_spread;
  int traffic_sn [int];

  // Cycles in which a link's valid is high and it takes no descriptor, counted only while the release port is ready,
  // since without release credit the arbiter grants no link
  int link_wait_limit;
  int link_wait [3];
  int link_wait_peak;
  bit link_starved;

  function automatic void watch_link(int link);
    if (link_wait_limit == 0 || !link_valid[link] || link_ready[link] || !rel_ready) begin
      link_wait[link] = 0;
      return;
    end
    link_wait[link]++;
    if (link_wait[link] > link_wait_peak) link_wait_peak = link_wait[link];
    if (link_wait[link] == link_wait_limit) begin
      fail($sformatf("%s: link %0d valid without an accept for %0d cycles, its head key %0d SN %0d", order_what,
                     link, link_wait_limit, link_desc[link][14:0], link_desc[link][26:15]));
      link_starved = 1'b1;
    end
  endfunction

  // Release port

  int rel_ready_percent = 100;
  int rel_stall_period;
  int rel_stall_cycles;
  longint rel_stall_from;

  // Ready low in the last rel_stall_cycles of every rel_stall_period cycles from rel_stall_from
  function automatic bit release_stalled();
    return rel_stall_period > 0 && (cycle - rel_stall_from) % rel_stall_period >= rel_stall_period - rel_stall_cycles;
  endfunction
  longint release_cycle [int unsigned];
  int release_status [int unsigned];
  int release_context [int unsigned];

  // A release or spill entry as the interface gives it, or an empty string
  function automatic string check_release_word(logic [127:0] word, output int unsigned handle);
    handle = word[64:33];
    if (!sent.exists(handle)) return $sformatf("handle %0d that was not accepted since the last core reset", handle);
    if (word[86:0] != sent[handle][86:0]) return $sformatf("handle %0d: bits 86:0 differ from the arrival", handle);
    if (word[95:87] != 0 || word[127:110] != 0) return $sformatf("handle %0d: reserved bits not zero", handle);
    if (int'(word[97:96]) != sent_link[handle]) return $sformatf("handle %0d: link field %0d", handle, word[97:96]);
    if (word[109:104] != set_of(int'(word[14:0]))) return $sformatf("handle %0d: context %0d outside the key's set",
                                                                    handle, word[109:102]);
    return "";
  endfunction

  function automatic void on_release(logic [127:0] word);
    int unsigned handle;
    string problem;
    problem = check_release_word(word, handle);
    if (problem != "") begin
      fail({"release of ", problem});
      return;
    end
    if (release_cycle.exists(handle)) fail($sformatf("handle %0d released twice", handle));
    release_cycle[handle] = cycle;
    release_status[handle] = int'(word[101:98]);
    release_context[handle] = int'(word[109:102]);
    if (order_slot.exists(int'(word[14:0])) && !order_lost[order_slot[int'(word[14:0])]]) begin
      follow_release(order_slot[int'(word[14:0])], word);
    end
  endfunction

  // AXI responder

  typedef struct {
    logic [4:0] id;
    logic [39:0] address;
    longint due;
  } axi_job_t;

  typedef struct {
    longint cycle;
    logic [4:0] id;
    logic [39:0] address;
    logic [127:0] data;
  } axi_write_t;

  int aw_ready_percent = 100;
  int read_latency = READ_LATENCY;
  int write_latency = WRITE_LATENCY;
  int read_latency_spread;
  int write_latency_spread;
  axi_job_t read_jobs [$];
  axi_job_t b_jobs [$];
  axi_job_t aw_queue [$];
  logic [127:0] w_queue [$];
  axi_write_t writes [$];
  bit r_busy;
  bit b_busy;

  function automatic void axi_clear();
    read_jobs.delete();
    b_jobs.delete();
    aw_queue.delete();
    w_queue.delete();
    r_busy = 0;
    b_busy = 0;
  endfunction

  // Cycle by cycle: monitors sample the values before the edge, and drivers change the inputs after it.
  always @(posedge core_clk) begin
    axi_job_t job;
    axi_write_t write;
    cycle++;
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail($sformatf("run still going after %0d cycles", RUN_LIMIT_CYCLES));
      finish_run();
    end

    // links
    add_traffic();
    for (int k = 0; k < 3; k++) begin
      if (link_valid[k] && link_ready[k]) begin
        handshakes++;
        accept_cycle[link_desc[k][64:33]] = cycle;
        link_queue[k].pop();
        count_accept(k, link_desc[k]);
      end
      watch_link(k);
      link_valid[k] <= link_queue[k].size() > 0;
      if (link_queue[k].size() > 0) link_desc[k] <= link_queue[k].head();
    end

    // release port
    if (rel_valid && rel_ready) on_release(rel_desc);
    rel_ready <= $urandom_range(99) < rel_ready_percent && !release_stalled();

    // AXI, whose slave shares the core reset
    if (!core_rst_n) begin
      axi_clear();
    end else begin
      if (axi_arvalid && axi_arready) begin
        job.id = axi_arid;
        job.address = axi_araddr;
        job.due = cycle + read_latency + $urandom_range(read_latency_spread);
        read_jobs.push_back(job);
      end
      if (axi_rvalid && axi_rready) r_busy = 0;

      if (axi_awvalid && axi_awready) begin
        job.id = axi_awid;
        job.address = axi_awaddr;
        aw_queue.push_back(job);
      end
      if (axi_wvalid && axi_wready) w_queue.push_back(axi_wdata);
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        write.cycle = cycle;
        write.id = aw_queue[0].id;
        write.address = aw_queue[0].address;
        write.data = w_queue.pop_front();
        writes.push_back(write);
        memory[write.address] = write.data;
        job = aw_queue.pop_front();
        job.due = cycle + write_latency + $urandom_range(write_latency_spread);
        b_jobs.push_back(job);
      end
      if (axi_bvalid && axi_bready) b_busy = 0;
    end

    if (!r_busy && read_jobs.size() > 0 && read_jobs[0].due <= cycle) begin
      job = read_jobs.pop_front();
      r_busy = 1;
      axi_rid <= job.id;
      axi_rdata <= memory.exists(job.address) ? memory[job.address] : '0;
      axi_rresp <= 2'b00;
    end
    if (!b_busy && b_jobs.size() > 0 && b_jobs[0].due <= cycle) begin
      job = b_jobs.pop_front();
      b_busy = 1;
      axi_bid <= job.id;
      axi_bresp <= 2'b00;
    end
    axi_rvalid <= r_busy;
    axi_bvalid <= b_busy;
    axi_arready <= core_rst_n;
    axi_awready <= core_rst_n && $urandom_range(99) < aw_ready_percent;
    axi_wready <= core_rst_n;
  end

  // AHB-Lite master
  // The bus is driven and sampled at falling edges, where the values are those that the next rising edge takes.
  task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output logic error);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    while (!ahb_hreadyout) @(negedge fabric_clk);

    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (!ahb_hreadyout) @(negedge fabric_clk);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    @(posedge fabric_clk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    ahb_access(1'b1, address, data, read_data, error);
    if (error) fail($sformatf("AHB write of %h to %h ended with ERROR", data, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("AHB read of %h ended with ERROR", address));
  endtask

  // Steps
  // Tasks change the engine's inputs at falling edges, because this simulator lets a rising edge's flops take a
  // nonblocking write that a task makes when it resumes at that edge.

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  task automatic wait_accept(int unsigned handle, string what);
    longint limit;
    limit = cycle + 400;
    while (!accept_cycle.exists(handle) && cycle < limit) @(posedge core_clk);
    if (!accept_cycle.exists(handle)) fail($sformatf("%s: not accepted within 400 cycles", what));
  endtask

  // Wait for a release until the cycle limit, and check its status if it came.
  task automatic wait_release(int unsigned handle, longint limit, int status, string what);
    while (!release_cycle.exists(handle) && cycle < limit) @(posedge core_clk);
    if (!release_cycle.exists(handle)) begin
      fail($sformatf("%s: not released by cycle %0d", what, limit));
    end else if (release_status[handle] != status) begin
      fail($sformatf("%s: released with status %0d, expected %0d", what, release_status[handle], status));
    end
  endtask

  task automatic expect_held(int unsigned handle, string what);
    wait_accept(handle, what);
    repeat (40) @(posedge core_clk);
    if (release_cycle.exists(handle)) fail($sformatf("%s: released with status %0d, expected to be held", what,
                                                      release_status[handle]));
  endtask

  // Index of the first AXI write with this identifier from index first on, waiting up to the cycle limit
  task automatic wait_write(logic [4:0] id, int first, longint limit, output int found);
    found = -1;
    forever begin
      for (int i = first; i < writes.size(); i++) begin
        if (writes[i].id == id) begin
          found = i;
          return;
        end
      end
      if (cycle >= limit) return;
      @(posedge core_clk);
    end
  endtask

  // Core reset of 12 cycles, after which the bench's view of the engine starts empty
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    forget_traffic();
    wait_readies();
  endtask

  function automatic void forget_traffic();
    for (int k = 0; k < 3; k++) link_queue[k].clear();
    sent.delete();
    sent_link.delete();
    accept_cycle.delete();
    release_cycle.delete();
    release_status.delete();
    release_context.delete();
    writes.delete();
    order_slot.delete();
  endfunction

  task automatic wait_readies();
    longint limit;
    limit = cycle + 300;
    while (!(link_ready[0] && link_ready[1] && link_ready[2]) && cycle < limit) @(posedge core_clk);
    if (!(link_ready[0] && link_ready[1] && link_ready[2])) fail("link readies low 300 cycles after the core reset");
  endtask

  task automatic configure(int prescale, int reorder_timeout, int idle_timeout, int control);
    reg_write(CONTEXT_BASE_LO, CONTEXT_BASE[31:0]);
    reg_write(CONTEXT_BASE_HI, {24'd0, CONTEXT_BASE[39:32]});
    reg_write(SPILL_BASE_LO, SPILL_BASE[31:0]);
    reg_write(SPILL_BASE_HI, {24'd0, SPILL_BASE[39:32]});
    reg_write(SPILL_SIZE, SPILL_RING_LOG2);
    reg_write(TICK_PRESCALE, prescale);
    reg_write(REORDER_TIMEOUT, reorder_timeout);
    reg_write(IDLE_TIMEOUT, idle_timeout);
    reg_write(CTRL, control);
  endtask

  // Fresh engine for each run or sub-case
  task automatic start(int prescale, int reorder_timeout, int idle_timeout, int control);
    core_reset();
    configure(prescale, reorder_timeout, idle_timeout, control);
  endtask

  // Window of 64 holding SN 6 of one key, after SN 0 filled it. The last lookup is SN 6's. With busy set, the
  // generated traffic starts on all three links behind SN 6.
  task automatic hold_one_frame(int key, output int unsigned first, output int unsigned held, input bit busy = 1'b0);
    set_record(key, 0, 0);
    first = send(0, key, 0);
    wait_release(first, cycle + 400, IN_ORDER, "sn 0");
    held = send(0, key, 6);
    if (busy) traffic_links = '{1'b1, 1'b1, 1'b1};
    expect_held(held, "sn 6");
  endtask

  // Link hits

  // Each link's own key in traffic_keys, filled by SN 0 on its link, so that its generated traffic hits
  task automatic fill_link_keys();
    int unsigned handles [3];
    traffic_by_link = 1'b1;
    traffic_spread = 0;
    for (int k = 0; k < 3; k++) begin
      set_record(traffic_keys[k], 0, 0);
      handles[k] = send(k, traffic_keys[k], 0);
      traffic_sn[traffic_keys[k]] = 1;
    end
    for (int k = 0; k < 3; k++) wait_release(handles[k], cycle + 400, IN_ORDER, $sformatf("link %0d key, sn 0", k));
  endtask

  // Generated traffic off, returning once the link queues are empty
  task automatic stop_traffic(output longint quiet);
    traffic_links = '{1'b0, 1'b0, 1'b0};
    while (link_queue[0].size() > 0 || link_queue[1].size() > 0 || link_queue[2].size() > 0) @(posedge core_clk);
    quiet = cycle;
  endtask

  // A link accept in every cycle of the span but the allowed number, which the engine's own operations take
  function automatic void check_busy(longint span_start, longint span_end, int allowed, string what);
    bit accepted [longint];
    int accepts;
    int idle;
    longint first_idle;

    accepts = 0;
    foreach (accept_cycle[handle]) begin
      if (accept_cycle[handle] >= span_start && accept_cycle[handle] < span_end) begin
        accepts++;
        accepted[accept_cycle[handle]] = 1'b1;
      end
    end
    idle = 0;
    first_idle = -1;
    for (longint c = span_start; c < span_end; c++) begin
      if (!accepted.exists(c)) begin
        idle++;
        if (first_idle < 0) first_idle = c;
      end
    end
    note($sformatf("%s: %0d link accepts in %0d cycles (%0.4f a cycle), %0d cycles without one", what, accepts,
                   span_end - span_start, real'(accepts) / real'(span_end - span_start), idle));
    if (idle > allowed) fail($sformatf("%s: %0d cycles without a link accept, the first at cycle %0d, %0d allowed",
                                       what, idle, first_idle, allowed));
  endfunction

  // Link keys kept cached until IDLE_TIMEOUT ticks after their last lookups
  task automatic check_kept(int idle_timeout, string what);
    longint last [3];
    longint latest;

    last = '{0, 0, 0};
    foreach (accept_cycle[handle]) begin
      for (int k = 0; k < 3; k++) begin
        if (int'(sent[handle][14:0]) == traffic_keys[k] && accept_cycle[handle] > last[k]) begin
          last[k] = accept_cycle[handle];
        end
      end
    end
    latest = last[0];
    for (int k = 1; k < 3; k++) if (last[k] > latest) latest = last[k];
    wait_until(latest + idle_timeout);
    foreach (writes[i]) begin
      for (int k = 0; k < 3; k++) begin
        if (writes[i].address == record_address(traffic_keys[k]) && writes[i].cycle < last[k] + idle_timeout) begin
          fail($sformatf("%s: link %0d key evicted %0d ticks after its last lookup", what, k,
                         writes[i].cycle - last[k]));
        end
      end
    end
  endtask

  // The eviction of hold_one_frame's window: its spill entry, then its record written back with start 7
  task automatic check_eviction(int key, int unsigned first, int unsigned held, longint from, string from_name,
                                longint earliest, longint limit, longint report_limit, string what);
    int spill;
    int written;
    int unsigned handle;
    string problem;

    wait_write(SPILL_ID, 0, report_limit, spill);
    if (spill < 0) begin
      fail($sformatf("%s: no spill entry %0d cycles after %s, limit %0d", what, report_limit - from, from_name,
                     limit - from));
      return;
    end
    note($sformatf("%s: spill entry written %0d cycles after %s", what, writes[spill].cycle - from, from_name));
    if (writes[spill].cycle < earliest) fail($sformatf("%s: spill entry %0d cycles early", what,
                                                       earliest - writes[spill].cycle));
    if (writes[spill].cycle > limit) fail($sformatf("%s: spill entry %0d cycles after %s, limit %0d", what,
                                                    writes[spill].cycle - from, from_name, limit - from));
    if (writes[spill].address != SPILL_BASE) fail($sformatf("%s: spill entry at %h", what, writes[spill].address));
    problem = check_release_word(writes[spill].data, handle);
    if (problem != "") fail({what, ": spill entry of ", problem});
    else if (handle != held) fail($sformatf("%s: spill entry of handle %0d", what, handle));
    if (writes[spill].data[101:98] != EVICTION_FLUSH) fail($sformatf("%s: spill entry with status %0d", what,
                                                                     writes[spill].data[101:98]));
    if (int'(writes[spill].data[109:102]) != release_context[first]) fail({what, ": spill entry of another context"});

    wait_write(RECORD_ID, spill + 1, limit + 1, written);
    if (written < 0) begin
      fail($sformatf("%s: no record write-back after the spill entry by %0d cycles after %s", what, limit - from,
                     from_name));
    end else begin
      if (writes[written].address != record_address(key)) fail($sformatf("%s: record written at %h", what,
                                                                         writes[written].address));
      if (writes[written].data != record(key, 7, 0, 1'b1)) fail($sformatf("%s: record written as %h", what,
                                                                          writes[written].data[31:0]));
    end
    if (release_cycle.exists(held)) fail({what, ": the held frame left on the release port"});
  endtask

  // Runs

  // Idle age near the top: IDLE_TIMEOUT 4095, one tick a cycle
  task automatic run_idle_age();
    int key;
    int unsigned first;
    int unsigned held;
    longint lookup;
    key = key_in_set(21, 3);
    start(0, 4095, 4095, 1);
    hold_one_frame(key, first, held);
    lookup = accept_cycle[held];
    check_eviction(key, first, held, lookup, "the last lookup", lookup + 4095,
                   lookup + 4096 + SWEEP_ROUND + PIPELINE_MARGIN, lookup + 13000, "idle age 4095");
  endtask

  // Sweep enabled 4,300 ticks after the last lookup, with IDLE_TIMEOUT 1000
  task automatic run_idle_enable();
    int key;
    int unsigned first;
    int unsigned held;
    longint enabled;
    key = key_in_set(44, 9);
    start(0, 4095, 1000, 0);
    hold_one_frame(key, first, held);
    wait_until(accept_cycle[held] + 4300);
    if (writes.size() != 0) fail("sweep enable: AXI write while the sweep was off");
    enabled = cycle;
    reg_write(CTRL, 1);
    note($sformatf("sweep enable: CTRL write took %0d cycles", cycle - enabled));
    check_eviction(key, first, held, enabled, "the CTRL write", enabled,
                   enabled + CROSSING_MARGIN + SWEEP_ROUND + PIPELINE_MARGIN, enabled + 1500, "sweep enable");
  endtask

  // Sweep enabled about 33,000 ticks after the last lookup, with IDLE_TIMEOUT 1000. The 15-bit stamp has wrapped, so
  // the stamp alone gives an age of about 232 ticks, and only the sweep's mark keeps the context idle. A second key,
  // filled at the start and so marked as well, is looked up again 300 ticks before the CTRL write, which must clear
  // its mark and keep it cached.
  task automatic run_idle_wrap();
    int key;
    int other;
    int unsigned first;
    int unsigned held;
    int unsigned other_first;
    int unsigned other_again;
    longint enabled;
    key = key_in_set(52, 6);
    other = key_in_set(53, 2);
    start(0, 4095, 1000, 0);
    hold_one_frame(key, first, held);
    set_record(other, 0, 0);
    other_first = send(0, other, 0);
    wait_release(other_first, cycle + 400, IN_ORDER, "second key, sn 0");

    wait_until(accept_cycle[held] + 32700);
    other_again = send(0, other, 1);
    wait_release(other_again, cycle + 400, IN_ORDER, "second key, sn 1");
    wait_until(accept_cycle[held] + 33000);
    if (writes.size() != 0) fail("sweep enable after the wrap: AXI write while the sweep was off");
    enabled = cycle;
    reg_write(CTRL, 1);
    note($sformatf("sweep enable after the wrap: CTRL write took %0d cycles", cycle - enabled));
    check_eviction(key, first, held, enabled, "the CTRL write", enabled,
                   enabled + CROSSING_MARGIN + SWEEP_ROUND + PIPELINE_MARGIN, enabled + 1500,
                   "sweep enable after the wrap");

    // second key, kept until it has been idle for IDLE_TIMEOUT ticks
    wait_until(enabled + CROSSING_MARGIN + 2 * SWEEP_ROUND + PIPELINE_MARGIN);
    foreach (writes[i]) begin
      if (writes[i].address == record_address(other) && writes[i].cycle < accept_cycle[other_again] + 1000) begin
        fail($sformatf("sweep enable after the wrap: second key evicted %0d ticks after its last lookup",
                       writes[i].cycle - accept_cycle[other_again]));
      end
    end
  endtask

  // SN 6 held in one key's window while the three links keep the arbiter busy with hits of their own keys for 32,870
  // ticks. The sweep gets no cycle in that time, so the held key goes unmarked, and its wrapped stamp gives an age of
  // 102 ticks when the links stop. When shared is set, the link 0 key is in the held key's set, and its lookups read
  // that set every third cycle.
  task automatic starve_case(string what, bit shared);
    int key;
    int idle_timeout;
    int unsigned first;
    int unsigned held;
    longint from;
    longint quiet;

    key = key_in_set(40, 3);
    traffic_keys = '{key_in_set(shared ? 40 : 11, 5), key_in_set(29, 1), key_in_set(61, 2)};
    idle_timeout = 1000;
    start(0, 4095, idle_timeout, 1);
    read_latency = 4;
    fill_link_keys();
    hold_one_frame(key, first, held, 1'b1);
    from = accept_cycle[held];

    wait_until(from + 32870);
    stop_traffic(quiet);
    check_busy(from, from + 32870, 0, what);

    check_eviction(key, first, held, quiet, "the links fell quiet", from + idle_timeout,
                   quiet + SWEEP_ROUND + PIPELINE_MARGIN, quiet + 1500, what);
    check_kept(idle_timeout, what);
  endtask

  task automatic run_starve_unread();
    starve_case("starved sweep", 1'b0);
  endtask

  task automatic run_starve_shared();
    starve_case("starved sweep, shared set", 1'b1);
  endtask

  // Fill victim in a full set. Key E misses the given number of ticks after key A's fill, and keys B, C and D were
  // filled lead, lead - 20 and lead - 40 ticks before E. With busy set, hits of the link keys take the arbiter in
  // every cycle from A's fill to E's miss but for the install and replay of each of B, C and D.
  task automatic victim_case(string what, int set, int e_delay, int lead = 300, bit busy = 1'b0);
    int keys [5];
    int unsigned handles [5];
    int unsigned traffic_first;
    longint installed;
    int written;
    string names [5] = '{"A", "B", "C", "D", "E"};

    start(0, 4095, 4095, 0);
    if (busy) fill_link_keys();
    foreach (keys[i]) begin
      keys[i] = key_in_set(set, i + 1);
      set_record(keys[i], 0, 0);
    end

    handles[0] = send(0, keys[0], 0);
    wait_release(handles[0], cycle + 400, IN_ORDER, "key A");
    installed = release_cycle[handles[0]];
    traffic_first = next_handle;
    if (busy) traffic_links = '{1'b1, 1'b1, 1'b1};
    for (int i = 1; i < 4; i++) begin
      wait_until(installed + e_delay - lead + 20 * (i - 1));
      handles[i] = send(i - 1, keys[i], 0);
    end
    for (int i = 1; i < 4; i++) wait_release(handles[i], cycle + 400, IN_ORDER, {"key ", names[i]});
    if (writes.size() != 0) fail($sformatf("%s: AXI write before key E", what));

    wait_until(installed + e_delay);
    if (busy) begin
      traffic_links = '{1'b0, 1'b0, 1'b0};
      check_busy(accept_cycle[traffic_first], cycle, 6, what);
    end
    handles[4] = send(0, keys[4], 0);
    wait_release(handles[4], cycle + 400, IN_ORDER, "key E");
    wait_write(RECORD_ID, 0, cycle + 200, written);
    if (written < 0) begin
      fail({what, ": no record write-back for the fill of key E"});
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (writes[written].address == record_address(keys[i])) begin
          note($sformatf("%s: the fill of key E wrote back key %s", what, names[i]));
          if (i != 0) fail($sformatf("%s: the fill of key E evicted key %s, not the idlest key A", what,
                                     names[i]));
        end
      end
      if (writes[written].data != record(keys[0], 1, 0, 1'b1)) begin
        fail($sformatf("%s: record written as %h to %h", what, writes[written].data[31:0], writes[written].address));
      end
    end
    for (int i = 1; i < 4; i++) begin
      if (release_context[handles[i]] == release_context[handles[0]]) fail({what, ": keys A to D share a context"});
    end
    if (release_context[handles[4]] != release_context[handles[0]]) begin
      fail($sformatf("%s: key E took context %0d, key A had %0d", what, release_context[handles[4]],
                     release_context[handles[0]]));
    end
  endtask

  // A idle for 4,200 ticks beside B, C and D idle for about 300
  task automatic run_victim();
    victim_case("victim", 37, 4200);
  endtask

  // A's stamp 32,950 ticks old at E's miss, so that after its wrap the stamp alone makes A the youngest
  task automatic run_victim_wrap();
    victim_case("victim after the wrap", 19, 32950);
  endtask

  // As victim_wrap, with the sweep starved by link hits, so that A is never marked. B, C and D are about 2,400
  // ticks idle at E's miss.
  task automatic run_starve_victim();
    traffic_keys = '{key_in_set(7, 1), key_in_set(33, 2), key_in_set(48, 3)};
    victim_case("starved victim", 26, 32950, 2400, 1'b1);
  endtask

  // Core reset in traffic

  // Called by the cycle loop, which owns the link queues
  function automatic void add_traffic();
    int key;
    for (int k = 0; k < 3; k++) begin
      if (traffic_links[k] && link_queue[k].size() < 2 && traffic_mixed) begin
        send_mixed(k);
      end else if (traffic_links[k] && link_queue[k].size() < 2) begin
        key = traffic_by_link ? traffic_keys[k] : traffic_keys[$urandom_range(traffic_keys.size() - 1)];
        void'(send(k, key, traffic_sn[key] + $urandom_range(traffic_spread)));
        traffic_sn[key] = (traffic_sn[key] + 1) % 4096;
      end
    end
  endfunction

  function automatic bit read_in_flight();
    return read_jobs.size() > 0 || r_busy || axi_arvalid;
  endfunction

  function automatic bit write_in_flight();
    return aw_queue.size() > 0 || w_queue.size() > 0 || b_jobs.size() > 0 || b_busy || axi_awvalid || axi_wvalid;
  endfunction

  // Outputs that must be low from the second core edge with core_rst_n low
  function automatic string high_in_reset();
    string names;
    names = "";
    for (int k = 0; k < 3; k++) if (link_ready[k] !== 1'b0) names = {names, $sformatf(" link%0d_ready", k)};
    if (rel_valid !== 1'b0) names = {names, " rel_valid"};
    if (axi_arvalid !== 1'b0) names = {names, " axi_arvalid"};
    if (axi_awvalid !== 1'b0) names = {names, " axi_awvalid"};
    if (axi_wvalid !== 1'b0) names = {names, " axi_wvalid"};
    if (axi_rready !== 1'b0) names = {names, " axi_rready"};
    if (axi_bready !== 1'b0) names = {names, " axi_bready"};
    return names;
  endfunction

  // One core reset of 12 cycles in traffic. With misses, the three links carry frames of twelve keys that share two
  // sets, so that fills evict dirty windows with held frames, and the reset waits for a read and a write in flight.
  // Without, links 0 and 1 carry in-order hits of two keys, link 2 is idle with its ready high, and the reset waits
  // for 30 cycles without AXI traffic.
  task automatic reset_in_traffic(int index, int cycles, bit misses, ref int thrash_keys [$], ref int hit_keys [$]);
    int waited;
    int quiet;
    int accepted;
    int reads_open;
    int writes_open;
    string high;

    foreach (traffic_sn[key]) set_record(key, traffic_sn[key], 0);
    traffic_keys = misses ? thrash_keys : hit_keys;
    traffic_spread = misses ? 3 : 0;
    traffic_links = '{1'b1, 1'b1, misses};
    repeat (cycles) @(posedge core_clk);

    waited = 0;
    quiet = 0;
    while (waited < 3000) begin
      if (misses && read_in_flight() && write_in_flight()) break;
      quiet = read_in_flight() || write_in_flight() ? 0 : quiet + 1;
      if (!misses && quiet >= 30) break;
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 3000) fail($sformatf("core reset %0d: traffic never reached its phase", index));
    accepted = handshakes;
    reads_open = read_jobs.size() + r_busy + axi_arvalid;
    writes_open = aw_queue.size() + b_jobs.size() + b_busy + axi_awvalid;
    traffic_links = '{1'b0, 1'b0, 1'b0};

    // edge 1 is the first to sample core_rst_n low
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    note($sformatf("core reset %0d, %0d cycles into %0s with %0d accepted, %0d reads and %0d writes in flight, %s%s",
                   index, cycles + waited, misses ? "misses" : "hits", accepted, reads_open, writes_open,
                   "high after edge 1:", high_in_reset()));
    @(posedge core_clk);

    // A handshake in the cycles that edges 2 to 12 start is counted at edges 3 to 13.
    for (int edge_index = 2; edge_index <= 11; edge_index++) begin
      @(negedge core_clk);
      if (edge_index == 2) handshakes = 0;
      high = high_in_reset();
      if (high != "") fail($sformatf("core reset %0d: high just after edge %0d:%s", index, edge_index, high));
      @(posedge core_clk);
    end
    @(negedge core_clk);
    high = high_in_reset();
    if (high != "") fail($sformatf("core reset %0d: high just after edge 12:%s", index, high));
    core_rst_n = 1'b1;
    @(negedge core_clk);
    if (handshakes != 0) fail($sformatf("core reset %0d: %0d link handshakes from edge 2 on", index, handshakes));

    forget_traffic();
    wait_readies();
    configure(0, 40, 60, 3);
  endtask

  task automatic run_reset();
    int thrash_keys [$];
    int hit_keys [$];

    aw_ready_percent = 50;
    rel_ready_percent = 70;
    read_latency_spread = 20;
    write_latency_spread = 150;
    for (int i = 1; i <= 6; i++) thrash_keys.push_back(key_in_set(9, i));
    for (int i = 1; i <= 6; i++) thrash_keys.push_back(key_in_set(50, i));
    hit_keys = '{key_in_set(30, 1), key_in_set(61, 2)};
    foreach (thrash_keys[i]) traffic_sn[thrash_keys[i]] = 0;
    foreach (hit_keys[i]) traffic_sn[hit_keys[i]] = 0;

    start(0, 40, 60, 3);
    reset_in_traffic(0, 211, 1'b1, thrash_keys, hit_keys);
    reset_in_traffic(1, 437, 1'b0, thrash_keys, hit_keys);
    reset_in_traffic(2, 796, 1'b1, thrash_keys, hit_keys);
    reset_in_traffic(3, 1153, 1'b0, thrash_keys, hit_keys);
    reset_in_traffic(4, 1608, 1'b1, thrash_keys, hit_keys);
  endtask

  // Reorder timeout of T ticks after SN 1 moved the start of a window of 128, the tick phase set by the delay
  task automatic timeout_case(int prescale, int timeout, int delay);
    int key;
    int unsigned first;
    int unsigned held;
    int unsigned moving;
    longint from;
    longint lowest;
    longint highest;
    string what;

    key = key_in_set(12, 5);
    start(prescale, timeout, 4095, 2);
    set_record(key, 0, 1);
    first = send(0, key, 0);
    wait_release(first, cycle + 400, IN_ORDER, "sn 0");
    held = send(0, key, 5);
    wait_accept(held, "sn 5");
    if (timeout == 0) begin
      from = accept_cycle[held];
      lowest = from;
      highest = from + prescale + 1 + PIPELINE_MARGIN;
      what = "timeout 0, from sn 5";
    end else begin
      wait_until(accept_cycle[held] + delay);
      if (release_cycle.exists(held)) fail($sformatf("timeout %0d: sn 5 released before sn 1", timeout));
      moving = send(0, key, 1);
      wait_release(moving, cycle + 400, IN_ORDER, "sn 1");
      from = accept_cycle[moving];
      lowest = from + timeout * (prescale + 1);
      highest = from + (timeout + 1) * (prescale + 1) + PIPELINE_MARGIN;
      what = $sformatf("timeout %0d, sn 1 %0d cycles after sn 5", timeout, delay);
    end
    wait_release(held, highest + 2000, TIMEOUT_FLUSH, what);
    if (!release_cycle.exists(held)) return;
    note($sformatf("%s: timeout flush %0d cycles after sn %0d", what, release_cycle[held] - from,
                   timeout == 0 ? 5 : 1));
    if (release_cycle[held] < lowest || release_cycle[held] > highest) begin
      fail($sformatf("%s: timeout flush %0d cycles after sn %0d, expected %0d to %0d", what,
                     release_cycle[held] - from, timeout == 0 ? 5 : 1, lowest - from, highest - from));
    end
  endtask

  task automatic run_timeout_window();
    for (int delay = 30; delay <= 125; delay += 5) timeout_case(99, 3, delay);
    timeout_case(99, 0, 0);
    timeout_case(0, 4095, 50);
  endtask

  // Reorder timeouts enabled 4,296 ticks after the frame was held, with REORDER_TIMEOUT 1000
  task automatic run_timeout_enable();
    int key;
    int unsigned first;
    int unsigned held;
    longint enabled;
    longint limit;

    key = key_in_set(3, 17);
    start(0, 1000, 4095, 0);
    set_record(key, 0, 0);
    first = send(0, key, 0);
    wait_release(first, cycle + 400, IN_ORDER, "sn 0");
    held = send(0, key, 5);
    expect_held(held, "sn 5");
    wait_until(accept_cycle[held] + 4296);
    if (release_cycle.exists(held)) fail("timeout enable: sn 5 released while timeouts were off");
    enabled = cycle;
    reg_write(CTRL, 2);
    // two ticks of one cycle
    limit = enabled + CROSSING_MARGIN + 2 + PIPELINE_MARGIN;
    wait_release(held, limit + 1500, TIMEOUT_FLUSH, "timeout enable");
    if (!release_cycle.exists(held)) return;
    note($sformatf("timeout enable: timeout flush %0d cycles after the CTRL write", release_cycle[held] - enabled));
    if (release_cycle[held] > limit) fail($sformatf("timeout enable: flush %0d cycles after the CTRL write, limit %0d",
                                                    release_cycle[held] - enabled, limit - enabled));
  endtask

  // Reorder timeouts enabled the given number of ticks after SN 1 moved the start, with REORDER_TIMEOUT 1000. The
  // waits end 300 ticks past a multiple of 4,096, where an age taken modulo 4,096 is still under the timeout.
  task automatic timeout_wrap_case(int waited);
    int key;
    int unsigned first;
    int unsigned held;
    int unsigned moving;
    longint enabled;
    longint limit;
    string what;

    what = $sformatf("timeout wrap, enabled %0d ticks after sn 1", waited);
    key = key_in_set(27, 4);
    start(0, 1000, 4095, 0);
    set_record(key, 0, 0);
    first = send(0, key, 0);
    wait_release(first, cycle + 400, IN_ORDER, "sn 0");
    held = send(0, key, 5);
    expect_held(held, "sn 5");
    moving = send(0, key, 1);
    wait_release(moving, cycle + 400, IN_ORDER, "sn 1");

    wait_until(accept_cycle[moving] + waited);
    if (release_cycle.exists(held)) fail({what, ": sn 5 released while timeouts were off"});
    enabled = cycle;
    reg_write(CTRL, 2);
    limit = enabled + CROSSING_MARGIN + 2 + PIPELINE_MARGIN;
    wait_release(held, limit + 1500, TIMEOUT_FLUSH, what);
    if (!release_cycle.exists(held)) return;
    note($sformatf("%s: timeout flush %0d cycles after the CTRL write", what, release_cycle[held] - enabled));
    if (release_cycle[held] > limit) fail($sformatf("%s: flush %0d cycles after the CTRL write, limit %0d", what,
                                                    release_cycle[held] - enabled, limit - enabled));
  endtask

  // One wrap of the tick count, then two, past the point where a group's epoch count stops at 3
  task automatic run_timeout_wrap();
    timeout_wrap_case(4096 + 300);
    timeout_wrap_case(2 * 4096 + 300);
  endtask

  // Walk done behind hold evictions

  // White-box view of one set's way RAM words and of the tick count
  logic [5:0] watched_set;
  logic [63:0] watched_words [4];
  logic [14:0] watched_now;

  for (genvar w = 0; w < 4; w++) begin : watched_way
    assign watched_words[w] = dut.engine.ways[w].way.memory.words[watched_set];
  end

  assign watched_now = dut.now;

  // SN 6 held in a window of 64 with reorder timeouts on, so that its timeout flush starts REORDER_TIMEOUT + 1 ticks
  // after SN 6 and the walk done reads the way near an age of 4,096 ticks. A HOLD write of the key lands during the
  // flush. Its eviction finds the key locked, writes at most the way's mark and is granted again every five cycles, so
  // the delay of the write sets how far ahead of the walk done the last one falls. The walk done's write is the one
  // that leaves the word with no held frame. It must keep a mark that is already in the RAM, and it must set one when
  // its L2 found the way 4,096 ticks or more after its stamp. The bench samples 4 cycles after that L2, so it allows
  // for the ticks of 4 cycles.
  task automatic walker_mark_case(int prescale, int timeout, int hold_delay);
    int key;
    int unsigned first;
    int unsigned held;
    int way;
    int age;
    int old_age;
    longint expiry;
    longint limit;
    longint written;
    longint granted;
    longint hold_grants [$];
    reorder_pkg::context_t entry;
    bit marked_before;
    string ahead;
    string what;

    what = $sformatf("walker mark, prescale %0d, timeout %0d, hold %0d", prescale, timeout, hold_delay);
    old_age = 4096 + (4 + prescale) / (prescale + 1);
    key = key_in_set(5, 2);
    start(prescale, timeout, 4095, 2);
    hold_one_frame(key, first, held);
    watched_set = set_of(key);
    way = release_context[first] % 4;
    expiry = accept_cycle[held] + (timeout + 1) * (prescale + 1);

    marked_before = 1'b0;
    limit = expiry + 2000;
    fork
      // The write takes effect about 9 cycles after it starts, behind the timeout's grant. A hold eviction granted
      // ahead of the timeout would evict the key with its frame.
      begin
        wait_until(expiry + hold_delay);
        reg_write(HOLD, key);
      end

      forever begin
        @(negedge core_clk);
        entry = watched_words[way];
        if (entry.held == 0 || cycle >= limit) begin
          written = cycle;
          age = int'(15'(watched_now - entry.last_activity));
          break;
        end
        marked_before |= entry.idle_mark;
        if (dut.engine.hold_grant) hold_grants.push_back(cycle);
      end
    join
    if (entry.held != 0 || entry.key != 15'(key)) begin
      fail($sformatf("%s: no walk done on the way by cycle %0d", what, limit));
      return;
    end

    // walk done granted 6 cycles before its write lands
    granted = written - 6;
    ahead = "no hold eviction ahead";
    foreach (hold_grants[i]) begin
      if (hold_grants[i] < granted) ahead = $sformatf("hold eviction %0d cycles ahead", granted - hold_grants[i]);
    end
    note($sformatf("%s: walk done written %0d cycles after sn 6, %s, age %0d ticks, mark %0d, marked before %0d", what,
                   written - accept_cycle[held], ahead, age, entry.idle_mark, marked_before));

    if (marked_before && !entry.idle_mark) begin
      fail($sformatf("%s: walk done cleared the idle mark at age %0d ticks", what, age));
    end else if (age >= old_age && !entry.idle_mark) begin
      fail($sformatf("%s: walk done wrote the way unmarked at age %0d ticks", what, age));
    end
    if (!marked_before && age < old_age) begin
      fail($sformatf("%s: no check applies, the way unmarked at age %0d ticks", what, age));
    end
    wait_release(held, cycle + 400, TIMEOUT_FLUSH, what);
  endtask

  task automatic run_walker_mark();
    // A tick every cycle, the HOLD write in steps of two cycles. The walk done's L2 finds the way 4,096 ticks idle
    // with timeout 4067, so an eviction one or two cycles ahead finds it younger and leaves it unmarked. With 4070 it
    // is 4,099 ticks, and that eviction marks it.
    for (int timeout = 4067; timeout <= 4070; timeout++) begin
      for (int delay = 8; delay <= 16; delay += 2) walker_mark_case(0, timeout, delay);
    end

    // a tick every third cycle, the HOLD write in steps of three
    for (int delay = 0; delay <= 12; delay += 3) walker_mark_case(2, 4087, delay);
  endtask

  // BAR on a clean window

  // A BAR as the first descriptor of a key whose record has start 0 and W = 64. It misses, the fill installs a clean
  // context with nothing held, and the BAR sets the start to SSN (window rules, a BAR with 0 < d < 2048), with no
  // frame to release. A BAR itself is never released.
  task automatic send_bar(int key, int ssn, string what);
    int unsigned bar;
    set_record(key, 0, 0);
    bar = send(0, key, ssn, 1);
    wait_accept(bar, what);
    repeat (40) @(posedge core_clk);
    if (release_cycle.exists(bar)) fail($sformatf("%s: the BAR left on the release port", what));
  endtask

  // Index of the first record write-back of the key, or -1
  function automatic int record_write_of(int key);
    foreach (writes[i]) begin
      if (writes[i].id == RECORD_ID && writes[i].address == record_address(key)) return i;
    end
    return -1;
  endfunction

  task automatic wait_record(int key, longint limit, output int found);
    found = record_write_of(key);
    while (found < 0 && cycle < limit) begin
      @(posedge core_clk);
      found = record_write_of(key);
    end
  endtask

  // The eviction of a window that only a BAR moved. Its start changed since the fill, so it is dirty, and with no
  // held frames it writes no spill entry and writes its record back with start SSN. The key's next data descriptors
  // then fill from that record: SN = SSN is in order, and SSN - 1 is late.
  task automatic check_bar_eviction(int key, int ssn, longint from, string from_name, longint limit, string what);
    int written;
    int unsigned at;
    int unsigned behind;

    wait_record(key, limit, written);
    if (written < 0) begin
      fail($sformatf("%s: no record write-back by %0d cycles after %s", what, limit - from, from_name));
    end else begin
      note($sformatf("%s: record written back %0d cycles after %s", what, writes[written].cycle - from, from_name));
      if (writes[written].data != record(key, ssn, 0, 1'b1)) begin
        fail($sformatf("%s: record written back as %h, expected start %0d", what, writes[written].data[31:0], ssn));
      end
    end
    foreach (writes[i]) begin
      if (writes[i].id == SPILL_ID) fail($sformatf("%s: spill entry written with no frame held", what));
    end
    at = send(0, key, ssn);
    wait_release(at, cycle + 600, IN_ORDER, $sformatf("%s: sn %0d after the eviction", what, ssn));
    behind = send(0, key, ssn - 1);
    wait_release(behind, cycle + 600, LATE, $sformatf("%s: sn %0d after the eviction", what, ssn - 1));
  endtask

  // Idle sweep with IDLE_TIMEOUT 300. Beside the moved key, a BAR at d = 0 and a BAR behind the window (d = 3,000)
  // leave two more keys clean, and each is dropped without a write-back.
  task automatic bar_sweep_case();
    int moved;
    int level;
    int behind;
    longint from;
    longint limit;
    string what;

    what = "BAR, then the idle sweep";
    moved = key_in_set(23, 1);
    level = key_in_set(24, 2);
    behind = key_in_set(25, 3);
    start(0, 4095, 300, 1);
    send_bar(moved, 40, {what, ": BAR of ssn 40"});
    from = accept_cycle[next_handle - 1];
    send_bar(level, 0, {what, ": BAR of ssn 0"});
    send_bar(behind, 3000, {what, ": BAR of ssn 3000"});
    limit = from + 300 + 2 * SWEEP_ROUND + PIPELINE_MARGIN + WRITE_LATENCY;
    check_bar_eviction(moved, 40, from, "its BAR", limit, what);
    if (record_write_of(level) >= 0) fail({what, ": record written back after a BAR of d = 0"});
    if (record_write_of(behind) >= 0) fail({what, ": record written back after a BAR behind the window"});
  endtask

  // Fill victim in a full set: key A's BAR, then B, C and D filled 200 cycles later with SN 0, then E's fill, which
  // evicts the idlest way, A's.
  task automatic bar_victim_case();
    int keys [5];
    int unsigned handles [5];
    string what;

    what = "BAR, then a fill victim";
    start(0, 4095, 4095, 0);
    foreach (keys[i]) begin
      keys[i] = key_in_set(45, i + 1);
      set_record(keys[i], 0, 0);
    end
    send_bar(keys[0], 40, {what, ": key A's BAR of ssn 40"});
    repeat (160) @(posedge core_clk);
    for (int i = 1; i < 4; i++) handles[i] = send(i - 1, keys[i], 0);
    for (int i = 1; i < 4; i++) wait_release(handles[i], cycle + 400, IN_ORDER, $sformatf("%s: key %0d", what, i));
    repeat (100) @(posedge core_clk);
    if (writes.size() != 0) fail({what, ": AXI write before key E"});
    handles[4] = send(0, keys[4], 0);
    wait_release(handles[4], cycle + 400, IN_ORDER, {what, ": key E"});
    check_bar_eviction(keys[0], 40, accept_cycle[handles[4]], "key E's arrival",
                       accept_cycle[handles[4]] + READ_LATENCY + PIPELINE_MARGIN + WRITE_LATENCY + 100, what);
  endtask

  // Hold command: the key reads as on hold only after its eviction's writes have their responses.
  task automatic bar_hold_case();
    int key;
    int written;
    logic [31:0] state;
    longint from;
    longint limit;
    string what;

    what = "BAR, then the hold command";
    key = key_in_set(58, 1);
    start(0, 4095, 4095, 0);
    send_bar(key, 40, {what, ": BAR of ssn 40"});
    from = cycle;
    reg_write(HOLD, key);
    limit = from + 3000;
    state = '0;
    while (!state[17] && cycle < limit) reg_read(HOLD, state);
    if (!state[17]) begin
      fail($sformatf("%s: HOLD reads %h 3000 cycles after the command", what, state));
      return;
    end
    note($sformatf("%s: on hold %0d cycles after the HOLD write began", what, cycle - from));
    written = record_write_of(key);
    if (written < 0) fail({what, ": on hold with no record write-back"});
    reg_write(HOLD_RELEASE, 0);
    check_bar_eviction(key, 40, from, "the HOLD write", cycle, what);
  endtask

  task automatic run_bar_clean();
    bar_sweep_case();
    bar_victim_case();
    bar_hold_case();
  endtask

  // Timeouts of locked keys

  // Keys K0, K1 and K2 with W = 64 and start 1, each on its own link, and link k starting spacing * k cycles after
  // link 0 with SN 3, SN 20, a BAR of SSN 10, SN 11 and SN 12 back to back. The BAR flushes 3 and locks its key, and
  // 11 and 12, in flight at the lock, replay after the walk and are held behind the gap at 10. The walk done restarts
  // the timer while they wait, so each timer can come due with its key still locked. In the plain course 3 is
  // released with status BAR flush and 11, 12 and 20 by the timeout. With short timeouts or skewed links a timeout
  // can come ahead of the BAR, and exact is then cleared, so that the window order checker judges the course.
  task automatic timeout_lock_case(int timeout, int spacing, bit exact);
    int keys [$];
    int sizes [$];
    int sns [5];
    int order [4];
    int unsigned first [3];
    int unsigned handles [15];
    int unsigned further [3];
    int unsigned handle;
    int errors_before;
    int allowed;
    int released;
    int plain;
    longint from;
    longint bar;
    longint latest;
    bit is_plain;
    string what;

    what = $sformatf("timeout lock, REORDER_TIMEOUT %0d, links %0d cycles apart", timeout, spacing);
    errors_before = errors;
    sns = '{3, 20, 10, 11, 12};
    keys = {key_in_set(14, 1), key_in_set(35, 2), key_in_set(50, 3)};
    sizes = {64, 64, 64};
    start(0, timeout, 4095, 2);
    read_latency = 4;
    write_latency = 3;
    foreach (keys[k]) set_record(keys[k], 0, 0);
    follow_keys(keys, sizes, 1'b1, what);
    for (int k = 0; k < 3; k++) first[k] = send(k, keys[k], 0);
    for (int k = 0; k < 3; k++) wait_release(first[k], cycle + 400, IN_ORDER, $sformatf("%s: K%0d SN 0", what, k));

    @(negedge core_clk);
    from = cycle;
    for (int k = 0; k < 3; k++) begin
      while (cycle < from + k * spacing) @(negedge core_clk);
      for (int i = 0; i < 5; i++) handles[5 * k + i] = send(k, keys[k], sns[i], i == 2);
    end
    for (int i = 0; i < 15; i++) wait_accept(handles[i], $sformatf("%s: K%0d SN %0d", what, i / 5, sns[i % 5]));
    if (errors > errors_before) return;

    // Every data descriptor released within the tick bound after its BAR. The three keys' BAR and timeout walks take
    // the one walker in turn, so a key's walk can also wait for the other two keys' walks, and the bound allows a
    // pipeline margin for each key.
    allowed = timeout + 1 + 3 * PIPELINE_MARGIN;
    order = '{0, 3, 4, 1};
    for (int k = 0; k < 3; k++) begin
      bar = accept_cycle[handles[5 * k + 2]];
      foreach (order[i]) begin
        handle = handles[5 * k + order[i]];
        while (!release_cycle.exists(handle) && cycle < bar + allowed) @(posedge core_clk);
        if (!release_cycle.exists(handle)) begin
          fail($sformatf("%s: no release of K%0d SN %0d by %0d cycles after its BAR", what, k, sns[order[i]],
                         allowed));
          return;
        end
      end
    end
    repeat (PIPELINE_MARGIN) @(posedge core_clk);
    released = 0;
    for (int i = 0; i < 15; i++) released += release_cycle.exists(handles[i]);
    if (released != 12) fail($sformatf("%s: %0d of the 15 descriptors released, expected 12", what, released));

    // Plain course: 3 by the BAR, then 11, 12 and 20 in sequence order by the timeout. The BAR's walk ends with its
    // release of 3, and its walk done restarts the timer, so the timeout flush is timed from that release.
    plain = 0;
    latest = 0;
    for (int k = 0; k < 3; k++) begin
      bar = accept_cycle[handles[5 * k + 2]];
      is_plain = release_status[handles[5 * k]] == BAR_FLUSH;
      for (int i = 1; i < 5; i++) is_plain &= i == 2 || release_status[handles[5 * k + i]] == TIMEOUT_FLUSH;
      if (!is_plain) begin
        if (exact) fail($sformatf("%s: K%0d released SN 3, 20, 11 and 12 with statuses %0d, %0d, %0d and %0d",
                                  what, k, release_status[handles[5 * k]], release_status[handles[5 * k + 1]],
                                  release_status[handles[5 * k + 3]], release_status[handles[5 * k + 4]]));
        continue;
      end
      plain++;
      if (release_cycle[handles[5 * k]] > bar + 3 * PIPELINE_MARGIN) begin
        fail($sformatf("%s: K%0d SN 3 released %0d cycles after its BAR, limit %0d", what, k,
                       release_cycle[handles[5 * k]] - bar, 3 * PIPELINE_MARGIN));
      end
      if (release_cycle[handles[5 * k + 3]] < bar + timeout) begin
        fail($sformatf("%s: timeout flush of K%0d %0d cycles after its BAR, under REORDER_TIMEOUT ticks", what, k,
                       release_cycle[handles[5 * k + 3]] - bar));
      end
      if (release_cycle[handles[5 * k + 3]] > release_cycle[handles[5 * k]] + timeout + 1 + PIPELINE_MARGIN) begin
        fail($sformatf("%s: timeout flush of K%0d %0d cycles after its SN 3, limit %0d", what, k,
                       release_cycle[handles[5 * k + 3]] - release_cycle[handles[5 * k]],
                       timeout + 1 + PIPELINE_MARGIN));
      end
      if (release_cycle[handles[5 * k + 3]] - release_cycle[handles[5 * k]] > latest) begin
        latest = release_cycle[handles[5 * k + 3]] - release_cycle[handles[5 * k]];
      end
      if (!(release_cycle[handles[5 * k + 3]] < release_cycle[handles[5 * k + 4]]
            && release_cycle[handles[5 * k + 4]] < release_cycle[handles[5 * k + 1]])) begin
        fail($sformatf("%s: timeout flush of K%0d out of sequence order", what, k));
      end
    end
    note($sformatf("%s: %0d of 3 keys in the plain course, timeout flush at most %0d cycles after SN 3", what, plain,
                   latest));

    // the links served again
    for (int k = 0; k < 3; k++) further[k] = send(k, keys[k], 21);
    for (int k = 0; k < 3; k++) wait_release(further[k], cycle + 400, IN_ORDER, $sformatf("%s: K%0d SN 21", what, k));
    for (int k = 0; k < 3; k++) begin
      if (!order_lost[k] && !order_settled(k)) fail($sformatf("%s: K%0d left frames held or releases owed", what, k));
    end
  endtask

  task automatic run_timeout_lock();
    timeout_lock_case(10, 0, 1'b1);
    for (int spacing = 0; spacing <= 3; spacing++) begin
      for (int timeout = 2; timeout <= 20; timeout++) begin
        if (timeout != 10 || spacing != 0) timeout_lock_case(timeout, spacing, 1'b0);
      end
    end
  endtask

  // Random traffic of four keys

  // Sequence numbers of one key not yet sent, in order, of which the generator sends any. About one in thirty is
  // never sent, which leaves a gap for the timeout to flush.
  class sn_pool;
    int items [$];
    int next;
  endclass

  // A link head waits while its key is locked, and the walker releases about a frame a cycle, so four walks of a
  // 256-frame window one after another, with their replays, take under 1,200 cycles.
  localparam int POOL_DEPTH = 6;
  localparam int LINK_WAIT_LIMIT = 1200;
  int unsigned random_state;
  int traffic_sizes [$];
  int traffic_home [4];
  sn_pool traffic_pools [4];

  // The traffic draws from its own xorshift generator, so that a seed gives the same traffic whatever else calls
  // $urandom.
  function automatic int random_below(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  function automatic void refill_pool(sn_pool pool);
    while (pool.items.size() < POOL_DEPTH) begin
      if (random_below(100) >= 3) pool.items.push_back(pool.next);
      pool.next = (pool.next + 1) % 4096;
    end
  endfunction

  // One descriptor of a random key whose home is this link, or none in one cycle of ten: mostly an SN from the key's
  // pool, sometimes a BAR a few past its oldest, a late SN, an SN just behind the oldest, or one that moves the
  // window, after which the pool goes on from that SN. After about one descriptor in a hundred the key's home moves
  // to a random link, and its descriptors on the old and new links then overlap.
  function automatic void send_mixed(int link);
    int homed [$];
    int slot;
    int key;
    int oldest;
    int choice;
    int pick;
    sn_pool pool;

    if (random_below(10) == 0) return;
    foreach (traffic_home[i]) if (traffic_home[i] == link) homed.push_back(i);
    if (homed.size() == 0) return;
    slot = homed[random_below(homed.size())];
    if (random_below(100) == 0) traffic_home[slot] = random_below(3);
    key = traffic_keys[slot];
    pool = traffic_pools[slot];
    oldest = pool.items[0];
    choice = random_below(1000);
    if (choice < 30) begin
      void'(send(link, key, (oldest + random_below(8)) % 4096, 1));
    end else if (choice < 40) begin
      void'(send(link, key, (oldest + 3996 - random_below(900)) % 4096));
    end else if (choice < 80) begin
      pick = (oldest + traffic_sizes[slot] + random_below(8)) % 4096;
      void'(send(link, key, pick));
      pool.items.delete();
      pool.next = (pick + 1) % 4096;
      refill_pool(pool);
    end else if (choice < 100) begin
      void'(send(link, key, (oldest + 4095 - random_below(4)) % 4096));
    end else begin
      pick = random_below(pool.items.size());
      void'(send(link, key, pool.items[pick]));
      pool.items.delete(pick);
      refill_pool(pool);
    end
  endfunction

  // Data descriptors not yet released, and the first of them
  function automatic int unreleased(output int unsigned oldest);
    int count;
    count = 0;
    oldest = 0;
    foreach (sent[handle]) begin
      if (sent[handle][32:31] == 2'd0 && !release_cycle.exists(handle)) begin
        if (count == 0) oldest = handle;
        count++;
      end
    end
    return count;
  endfunction

  // Four keys with W = 64, 64, 128 and 256, starting on links 0, 1, 2 and 0, for the given number of cycles. Timeouts
  // come from 0 to 24 ticks, or with long_timeout from 100 to 124, and with stall the release port stops for 400
  // cycles in every 1,500.
  task automatic lock_random_case(int seed, bit long_timeout, bit stall, int span);
    int keys [$];
    int sizes [$];
    int codes [4];
    int unsigned first [4];
    int unsigned oldest;
    int timeout;
    int missing;
    int counts [16];
    longint from;
    longint quiet;
    longint limit;
    string what;

    random_state = 32'h9e37_79b9 ^ seed;
    timeout = long_timeout ? 100 + random_below(25) : random_below(25);
    what = $sformatf("random traffic, seed %0d, REORDER_TIMEOUT %0d", seed, timeout);
    if (stall) what = {what, ", release port stalls"};
    keys = {key_in_set(9, 1), key_in_set(22, 2), key_in_set(41, 3), key_in_set(60, 4)};
    sizes = {64, 64, 128, 256};
    codes = '{0, 0, 1, 2};
    start(0, timeout, 4095, 2);
    read_latency = 4;
    write_latency = 3;
    foreach (keys[i]) set_record(keys[i], 0, codes[i]);
    follow_keys(keys, sizes, 1'b1, what);
    for (int i = 0; i < 4; i++) first[i] = send(i % 3, keys[i], 0);
    for (int i = 0; i < 4; i++) wait_release(first[i], cycle + 400, IN_ORDER, $sformatf("%s: key %0d SN 0", what, i));

    traffic_keys = keys;
    traffic_sizes = sizes;
    for (int i = 0; i < 4; i++) begin
      traffic_pools[i] = new();
      traffic_pools[i].next = 1;
      refill_pool(traffic_pools[i]);
      traffic_home[i] = i % 3;
    end
    link_wait = '{0, 0, 0};
    link_wait_peak = 0;
    link_starved = 1'b0;
    link_wait_limit = LINK_WAIT_LIMIT;
    rel_stall_from = cycle;
    rel_stall_period = stall ? 1500 : 0;
    rel_stall_cycles = 400;
    traffic_mixed = 1'b1;
    traffic_links = '{1'b1, 1'b1, 1'b1};
    from = cycle;
    while (cycle < from + span && !link_starved) @(posedge core_clk);

    // links emptied, then every data descriptor released
    traffic_links = '{1'b0, 1'b0, 1'b0};
    traffic_mixed = 1'b0;
    rel_stall_period = 0;
    while ((link_queue[0].size() > 0 || link_queue[1].size() > 0 || link_queue[2].size() > 0) && !link_starved) begin
      @(posedge core_clk);
    end
    link_wait_limit = 0;
    if (link_starved) return;
    quiet = cycle;
    limit = quiet + 3 * (timeout + 1 + PIPELINE_MARGIN);
    while (unreleased(oldest) > 0 && cycle < limit) @(posedge core_clk);
    missing = unreleased(oldest);
    if (missing > 0) begin
      fail({$sformatf("%s: %0d data descriptors not released by %0d cycles after the links fell quiet, ", what,
                      missing, limit - quiet),
            $sformatf("the first key %0d SN %0d accepted at cycle %0d", sent[oldest][14:0], sent[oldest][26:15],
                      accept_cycle.exists(oldest) ? accept_cycle[oldest] : -1)});
    end
    for (int i = 0; i < 4; i++) begin
      if (!order_lost[i] && !order_settled(i)) fail($sformatf("%s: key %0d left frames held or releases owed", what,
                                                              keys[i]));
    end

    counts = '{default: 0};
    foreach (release_status[handle]) counts[release_status[handle]]++;
    note({$sformatf("%s: %0d accepted in %0d cycles, released %0d in order, %0d after gap, %0d window moved, ", what,
                    accept_cycle.size(), quiet - from, counts[IN_ORDER], counts[AFTER_GAP], counts[WINDOW_MOVED]),
          $sformatf("%0d BAR flush, %0d timeout flush, %0d late, %0d duplicate, the last %0d cycles after the links ",
                    counts[BAR_FLUSH], counts[TIMEOUT_FLUSH], counts[LATE], counts[DUPLICATE], cycle - quiet),
          "fell quiet"});
    note($sformatf("%s: longest link wait %0d cycles, at most %0d courses followed", what, link_wait_peak,
                   order_peak));
  endtask

  task automatic run_timeout_lock_random();
    for (int seed = 1; seed <= 6; seed++) lock_random_case(seed, 1'b0, seed % 2 == 0, 8000);
    for (int seed = 7; seed <= 10; seed++) lock_random_case(seed, 1'b1, seed != 7, 8000);
  endtask

  // Run control

  initial begin
    link_queue[0] = new();
    link_queue[1] = new();
    link_queue[2] = new();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    for (int k = 0; k < 3; k++) begin
      link_valid[k] = 1'b0;
      link_desc[k] = '0;
    end
    rel_ready = 1'b1;
    {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} = '0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    {ahb_hsel, ahb_hwrite} = '0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", run_name)) run_name = "idle_age";
    $display("run %s", run_name);
    repeat (10) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;

    case (run_name)
      "idle_age": run_idle_age();
      "idle_enable": run_idle_enable();
      "idle_wrap": run_idle_wrap();
      "victim": run_victim();
      "victim_wrap": run_victim_wrap();
      "starve_unread": run_starve_unread();
      "starve_shared": run_starve_shared();
      "starve_victim": run_starve_victim();
      "reset": run_reset();
      "timeout_window": run_timeout_window();
      "timeout_enable": run_timeout_enable();
      "timeout_wrap": run_timeout_wrap();
      "walker_mark": run_walker_mark();
      "bar_clean": run_bar_clean();
      "timeout_lock": run_timeout_lock();
      "timeout_lock_random": run_timeout_lock_random();
      default: fail($sformatf("unknown run %s", run_name));
    endcase
    finish_run();
  end

endmodule
