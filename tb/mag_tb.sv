`timescale 1ns / 1ps

module mag_tb;

  import mag_reference_model_pkg::*;

  // clocks and resets
  logic        core_clk;
  logic        core_rst_n;
  logic        ahb_hclk;
  logic        ahb_hresetn;

  // request and verdict
  logic        req_valid;
  logic        req_ready;
  logic [7:0]  req_job;
  logic [47:0] req_addr;
  logic [12:0] req_len;
  logic [1:0]  req_op;
  logic [7:0]  req_tag;
  logic        vrd_valid;
  logic        vrd_ready;
  logic [7:0]  vrd_tag;
  logic        vrd_grant;
  logic [10:0] vrd_region;

  // completion and event
  logic        cpl_valid;
  logic [10:0] cpl_region;
  logic        evt_valid;
  logic        evt_ready;
  logic [63:0] evt_data;

  // AHB-Lite
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        other_active;
  logic        other_ready;

  // test
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  event pins_changed;
  event ahb_done;

  // another slave's data phase on the same bus
  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

  yarkergate_mag dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_job       (req_job),
    .req_addr      (req_addr),
    .req_len       (req_len),
    .req_op        (req_op),
    .req_tag       (req_tag),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (vrd_ready),
    .vrd_tag       (vrd_tag),
    .vrd_grant     (vrd_grant),
    .vrd_region    (vrd_region),
    .cpl_valid     (cpl_valid),
    .cpl_region    (cpl_region),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // what the bench drives, as the bench object computes it
  typedef struct {
    logic        core_rst_n;
    logic        ahb_hresetn;
    logic        req_valid;
    logic [7:0]  req_job;
    logic [47:0] req_addr;
    logic [12:0] req_len;
    logic [1:0]  req_op;
    logic [7:0]  req_tag;
    logic        vrd_ready;
    logic        cpl_valid;
    logic [10:0] cpl_region;
    logic        evt_ready;
    logic        ahb_hsel;
    logic [15:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [2:0]  ahb_hburst;
    logic [3:0]  ahb_hprot;
    logic [31:0] ahb_hwdata;
    logic        scan_en;
    logic        test_mode;
    logic [15:0] scan_in;
    logic        other_active;
    logic        other_ready;
  } pins_t;

  class mag_bench;

    pins_t pins;

    localparam int RESP_OKAY = 0;
    localparam int RESP_ERROR = 1;
    localparam int RESP_ANY = 2;

    localparam bit [1:0] IDLE = 2'b00;
    localparam bit [1:0] BUSY = 2'b01;
    localparam bit [1:0] NONSEQ = 2'b10;
    localparam bit [1:0] SEQ = 2'b11;

    localparam int HOOK_NONE = 0;
    localparam int HOOK_NODE_COMMIT = 1;
    localparam int HOOK_JOB_WRITE = 2;
    localparam int HOOK_COUNT_READ = 3;
    localparam int HOOK_DEREG = 4;
    localparam int HOOK_ABORT = 5;
    localparam int HOOK_NODE_READ = 6;
    localparam int HOOK_JOB_READ = 7;

    localparam bit [15:0] JOB_BASE = 16'h8000;
    localparam bit [15:0] COUNT_BASE = 16'h9000;
    localparam bit [15:0] DEREG_COMMAND = 16'hA000;
    localparam bit [15:0] DEREG_ABORT = 16'hA004;
    localparam bit [15:0] STATUS = 16'hA008;
    localparam bit [15:0] CONTROL = 16'hA00C;
    localparam bit [15:0] ERRORS = 16'hA010;
    localparam bit [15:0] CONFIG = 16'hA018;
    localparam bit [15:0] ID = 16'hA01C;

    localparam int STATUS_CORE_READY = 0;
    localparam int STATUS_DEREG_BUSY = 1;
    localparam int STATUS_HOLD = 2;
    localparam int STATUS_QUIET = 3;

    // request flags
    localparam int FLAG_HIT = 1;
    localparam int FLAG_MISS = 2;
    localparam int FLAG_GRANT = 4;
    localparam int FLAG_MEASURE = 8;
    localparam int FLAG_STALL = 16;
    localparam int FLAG_EXACT = 32;
    localparam int FLAG_UNCACHED = 64;

    localparam int OUTSTANDING_LIMIT = 192;

    // cycles from the fall of req_ready for a command's drain to the offer of a walk verdict
    // that reached the verdict unit in the cycle of the command's mark
    localparam int MARK_CYCLE_OFFSET = 2;

    mag_reference_model model;
    string test_name;
    int    seed;
    real   core_period;
    real   ahb_phase;
    int    error_count;
    string first_error;
    int    cache_entries;

    function new(string name, int run_seed, real period, real phase);
      test_name = name;
      seed = run_seed;
      core_period = period;
      ahb_phase = phase;
    endfunction

    // pin changes between clock edges
    function void apply();
      -> pins_changed;
    endfunction

    // reporting
    function automatic void fail(string message);
      error_count++;
      if (error_count == 1) first_error = message;
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
      if (error_count >= 20) begin
        $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
        $finish;
      end
    endfunction

    function automatic void figure(string name, real value);
      $display("FIGURE %s %0.3f", name, value);
    endfunction

    // core side state
    longint cycle;
    bit     bench_started;
    bit     clear_active;
    longint clear_release_cycle;
    int     clear_completions;

    typedef struct {
      int        job;
      bit [47:0] addr;
      int        len;
      int        op;
      int        flags;
      int        gap;
      bit        expect_grant;
      int        expect_region;
    } plan_t;

    plan_t  plans[$];
    bit     offer_active;
    plan_t  offer;
    int     offer_tag;
    int     tags_free[$];
    bit     serial;
    plan_t  inflight_plan[int];

    bit     vrd_hold;
    bit [19:0] vrd_previous;
    bit     evt_hold;
    bit [63:0] evt_previous;
    int     vrd_ready_percent;
    longint vrd_low_until;
    longint vrd_pulse_cycle;
    int     evt_ready_percent;
    int     events_seen;
    int     last_event_kind;

    typedef struct {
      int     region;
      longint due;
    } completion_t;

    completion_t completions[$];
    completion_t held[$];
    int     loose_completions[$];
    int     completion_min;
    int     completion_max;
    bit     hold_all;
    bit     hold_region[int];

    int     hit_latency_worst;
    int     miss_latency_worst;
    int     hits_checked;
    int     misses_checked;
    int     hits_late;
    int     misses_late;
    int     uncached_hits;
    longint measured[$];
    bit     expect_hold;
    int     stall_length;
    int     accepted_total;
    int     verdicts_total;
    int     grants_total;
    int     last_latency;
    int     ready_low_run;
    longint ready_fall_cycle;
    longint verdict_offer_cycle;
    bit     probe_ready;
    int     ready_probes;
    bit [63:0] last_event;

    function automatic int random_range(int low, int high);
      return $urandom_range(high, low);
    endfunction

    function automatic bit [47:0] random48();
      return {$urandom(), $urandom()};
    endfunction

    function automatic int dma_outstanding();
      return completions.size() + held.size();
    endfunction

    // verdict of a request
    function automatic void take_verdict();
      request_t request;
      string    message;
      int       latency;
      plan_t    plan;
      message = model.verdict(int'(vrd_tag), vrd_grant, int'(vrd_region), request);
      verdicts_total++;
      if (message != "") begin
        fail(message);
        return;
      end
      plan = inflight_plan[int'(vrd_tag)];
      inflight_plan.delete(int'(vrd_tag));
      tags_free.push_back(int'(vrd_tag));
      latency = int'(cycle - request.cycle);
      last_latency = latency;
      if ((plan.flags & FLAG_HIT) != 0) begin
        hits_checked++;
        if (latency > hit_latency_worst) hit_latency_worst = latency;
        // a bound missed once is reported once, so that the run goes on to its figures
        if (latency > 5) begin
          hits_late++;
          if (hits_late == 1)
            fail($sformatf("hit tag %0d job %0d addr %h, accepted in cycle %0d, took %0d cycles",
                           request.tag, request.job, request.addr, request.cycle, latency));
        end
      end
      if ((plan.flags & FLAG_MISS) != 0) begin
        misses_checked++;
        if (latency > miss_latency_worst) miss_latency_worst = latency;
        if (latency > 32) begin
          misses_late++;
          if (misses_late == 1)
            fail($sformatf("miss tag %0d job %0d addr %h, accepted in cycle %0d, took %0d cycles",
                           request.tag, request.job, request.addr, request.cycle, latency));
        end
      end
      // a verdict within the hit latency is a hit, so the bench let this region recur too soon
      if ((plan.flags & FLAG_UNCACHED) != 0 && latency <= 5) begin
        uncached_hits++;
        if (uncached_hits == 1)
          fail($sformatf("tag %0d job %0d addr %h came back in %0d cycles, so its region was still cached",
                         request.tag, request.job, request.addr, latency));
      end
      if ((plan.flags & FLAG_GRANT) != 0 && !vrd_grant)
        fail($sformatf("tag %0d job %0d addr %h: registered region denied", request.tag,
                       request.job, request.addr));
      if ((plan.flags & FLAG_EXACT) != 0 &&
          (vrd_grant != plan.expect_grant || int'(vrd_region) != plan.expect_region))
        fail($sformatf("tag %0d job %0d addr %h op %0d: verdict %0d/%0d, expected %0d/%0d",
                       request.tag, request.job, request.addr, request.op, vrd_grant, vrd_region,
                       plan.expect_grant, plan.expect_region));
      if (vrd_grant) begin
        completion_t completion;
        grants_total++;
        completion.region = int'(vrd_region);
        completion.due = cycle + longint'(random_range(completion_min, completion_max));
        if (hold_all || hold_region.exists(completion.region))
          held.push_back(completion);
        else
          completions.push_back(completion);
      end
    endfunction

    function automatic void take_event();
      string message;
      int    kind;
      message = model.event_taken(evt_data, kind);
      if (message != "") fail(message);
      last_event_kind = kind;
      last_event = evt_data;
      events_seen++;
    endfunction

    // one core clock edge: observe, then drive
    function automatic void core_edge();
      cycle++;
      if (!bench_started) return;

      if (!core_rst_n) begin
        if (req_ready !== 1'b0 || vrd_valid !== 1'b0 || evt_valid !== 1'b0)
          fail("req_ready, vrd_valid or evt_valid high while core_rst_n is asserted");
        vrd_hold = 0;
        evt_hold = 0;
      end else begin
        if (clear_active && req_ready === 1'b1) begin
          clear_active = 0;
          if (cycle - clear_release_cycle < 256)
            fail($sformatf("req_ready rose %0d cycles after the core reset", cycle - clear_release_cycle));
        end
        if (expect_hold && req_ready !== 1'b0) fail("req_ready high while CONTROL.hold is set and quiet");

        // requests
        if (req_valid && req_ready === 1'b1) begin
          model.accept(offer_tag, offer.job, offer.addr, offer.len, offer.op, cycle, offer.flags);
          inflight_plan[offer_tag] = offer;
          offer_active = 0;
          accepted_total++;
          if ((offer.flags & FLAG_MEASURE) != 0) measured.push_back(cycle);
          if ((offer.flags & FLAG_STALL) != 0) vrd_low_until = cycle + stall_length;
        end

        // a command's drain holds req_ready low for several cycles, other causes for one
        ready_low_run = req_ready === 1'b0 ? ready_low_run + 1 : 0;
        if (ready_low_run == 3 && ready_fall_cycle == 0) ready_fall_cycle = cycle - 2;

        // verdicts
        if (vrd_valid === 1'b1 && !vrd_hold) verdict_offer_cycle = cycle;
        if (vrd_hold && (vrd_valid !== 1'b1 || {vrd_tag, vrd_grant, vrd_region} !== vrd_previous))
          fail("verdict changed or withdrawn before its transfer");
        if (vrd_valid === 1'b1 && vrd_ready) take_verdict();
        vrd_hold = vrd_valid === 1'b1 && !vrd_ready;
        vrd_previous = {vrd_tag, vrd_grant, vrd_region};

        // events
        if (evt_hold && (evt_valid !== 1'b1 || evt_data !== evt_previous))
          fail("event changed or withdrawn before its transfer");
        if (evt_valid === 1'b1 && !evt_hold) begin
          string message;
          message = model.event_offered(evt_data);
          if (message != "") fail(message);
        end
        if (evt_valid === 1'b1 && evt_ready) take_event();
        evt_hold = evt_valid === 1'b1 && !evt_ready;
        evt_previous = evt_data;
      end

      // completions seen at this edge
      if (cpl_valid && core_rst_n) begin
        if (clear_active) clear_completions++;
        else model.complete(int'(cpl_region));
      end

      drive_request();
      drive_ready();
      drive_completion();
    endfunction

    function automatic void drive_request();
      if (offer_active) return;
      if (plans.size() > 0 && plans[0].gap > 0) begin
        plans[0].gap--;
      end else if (plans.size() > 0 && tags_free.size() > 0 &&
                   dma_outstanding() + model.inflight_count() < OUTSTANDING_LIMIT &&
                   (!serial || model.inflight_count() == 0)) begin
        offer = plans.pop_front();
        offer_tag = tags_free.pop_front();
        offer_active = 1;
        pins.req_valid = 1'b1;
        pins.req_job = 8'(offer.job);
        pins.req_addr = offer.addr;
        pins.req_len = 13'(offer.len);
        pins.req_op = 2'(offer.op);
        pins.req_tag = 8'(offer_tag);
        return;
      end
      // fields are only sampled at a transfer
      pins.req_valid = 1'b0;
      pins.req_job = 8'($urandom());
      pins.req_addr = random48();
      pins.req_len = 13'($urandom());
      pins.req_op = 2'($urandom());
      pins.req_tag = 8'($urandom());
    endfunction

    function automatic void drive_ready();
      if (cycle == vrd_pulse_cycle) pins.vrd_ready = 1'b1;
      else if (cycle < vrd_low_until) pins.vrd_ready = 1'b0;
      else pins.vrd_ready = random_range(0, 99) < vrd_ready_percent;
      pins.evt_ready = random_range(0, 99) < evt_ready_percent;
    endfunction

    function automatic void drive_completion();
      int best;
      pins.cpl_valid = 1'b0;
      pins.cpl_region = 11'($urandom());
      if (loose_completions.size() > 0) begin
        pins.cpl_valid = 1'b1;
        pins.cpl_region = 11'(loose_completions.pop_front());
        return;
      end
      best = -1;
      foreach (completions[i])
        if (completions[i].due <= cycle && (best < 0 || completions[i].due < completions[best].due))
          best = i;
      if (best >= 0) begin
        pins.cpl_valid = 1'b1;
        pins.cpl_region = 11'(completions[best].region);
        completions.delete(best);
      end
    endfunction

    function automatic void release_held(int region);
      for (int i = held.size() - 1; i >= 0; i--) begin
        if (region < 0 || held[i].region == region) begin
          completion_t completion;
          completion = held[i];
          completion.due = cycle;
          completions.push_back(completion);
          held.delete(i);
        end
      end
    endfunction

    task automatic core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task automatic ahb_cycles(int count);
      repeat (count) @(posedge ahb_hclk);
    endtask

    // wait until every accepted request has its verdict
    task automatic drain(int limit = 20000);
      int waited;
      waited = 0;
      while ((plans.size() > 0 || offer_active || model.inflight_count() > 0) && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("%0d requests without a verdict after %0d cycles (%0d not offered)",
                       model.inflight_count(), limit, plans.size()));
    endtask

    task automatic drain_completions(int limit = 5000);
      int waited;
      waited = 0;
      while ((completions.size() > 0 || loose_completions.size() > 0) && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= limit) fail("completions did not drain");
      core_cycles(4);
    endtask

    // AHB master
    typedef struct {
      bit         sel;
      bit [1:0]   trans;
      bit [15:0]  addr;
      bit         write;
      bit [2:0]   size;
      bit [2:0]   burst;
      bit [31:0]  wdata;
      int         expect_resp;
      bit         check_data;
      bit [31:0]  data;
      bit [31:0]  mask;
      int         hook;
      int         index;
      bit [127:0] payload;
      bit         cancel_next;
      int         other_waits;
      bit         resp;
      bit [31:0]  rdata;
      int         waits;
      bit         finished;
      bit         cut;
    } ahb_op_t;

    ahb_op_t ahb_ops[$];
    int      ahb_timeout;
    int      ahb_started;
    int      ahb_transfers;

    function automatic ahb_op_t ahb_op(bit [15:0] addr, bit write, bit [31:0] wdata,
                                       int expect_resp = RESP_OKAY);
      ahb_op_t op;
      op = '{default: 0};
      op.sel = 1;
      op.trans = NONSEQ;
      op.addr = addr;
      op.write = write;
      op.size = 3'd2;
      op.wdata = wdata;
      op.expect_resp = expect_resp;
      op.mask = 32'hffff_ffff;
      return op;
    endfunction

    function automatic void prog_write(bit [15:0] addr, bit [31:0] data,
                                       int expect_resp = RESP_OKAY, int hook = HOOK_NONE,
                                       int index = 0);
      ahb_op_t op;
      op = ahb_op(addr, 1, data, expect_resp);
      op.hook = hook;
      op.index = index;
      ahb_ops.push_back(op);
    endfunction

    function automatic void prog_read(bit [15:0] addr, int expect_resp = RESP_OKAY,
                                      bit check = 0, bit [31:0] data = 0,
                                      bit [31:0] mask = 32'hffff_ffff, int hook = HOOK_NONE,
                                      int index = 0);
      ahb_op_t op;
      op = ahb_op(addr, 0, 0, expect_resp);
      op.check_data = check;
      op.data = data;
      op.mask = mask;
      op.hook = hook;
      op.index = index;
      ahb_ops.push_back(op);
    endfunction

    function automatic bit [15:0] node_address(int node, int word);
      return 16'(node * 16 + word * 4);
    endfunction

    function automatic void prog_node(int node, bit [127:0] value, int expect_resp = RESP_OKAY);
      ahb_op_t op;
      for (int word = 0; word < 3; word++) prog_write(node_address(node, word), value[32 * word +: 32]);
      op = ahb_op(node_address(node, 3), 1, value[127:96], expect_resp);
      op.hook = HOOK_NODE_COMMIT;
      op.index = node;
      op.payload = value;
      ahb_ops.push_back(op);
    endfunction

    function automatic void prog_job(int job, bit [31:0] value, int expect_resp = RESP_OKAY);
      prog_write(JOB_BASE + 16'(4 * job), value, expect_resp, HOOK_JOB_WRITE, job);
    endfunction

    function automatic void prog_count(int pair, int expect_resp = RESP_OKAY);
      prog_read(COUNT_BASE + 16'(4 * pair), expect_resp, 0, 0, 32'hffff_ffff, HOOK_COUNT_READ, pair);
    endfunction

    function automatic void drive_address(int index);
      if (index < 0) begin
        pins.ahb_hsel = 1'b0;
        pins.ahb_htrans = IDLE;
        pins.ahb_haddr = 16'($urandom());
        pins.ahb_hwrite = 1'($urandom());
        pins.ahb_hsize = 3'd2;
        pins.ahb_hburst = 3'd0;
        pins.ahb_hprot = 4'($urandom());
      end else begin
        pins.ahb_hsel = ahb_ops[index].sel;
        pins.ahb_htrans = ahb_ops[index].trans;
        pins.ahb_haddr = ahb_ops[index].addr;
        pins.ahb_hwrite = ahb_ops[index].write;
        pins.ahb_hsize = ahb_ops[index].size;
        pins.ahb_hburst = ahb_ops[index].burst;
        pins.ahb_hprot = 4'b0011;
      end
    endfunction

    function automatic void hook_start(int index);
      case (ahb_ops[index].hook)
        HOOK_NODE_COMMIT: model.node_write_start(ahb_ops[index].index, ahb_ops[index].payload);
        HOOK_JOB_WRITE: model.job_write_start(ahb_ops[index].index, ahb_ops[index].wdata);
        HOOK_COUNT_READ: ahb_ops[index].payload[31:0] = model.count_word(ahb_ops[index].index);
        HOOK_ABORT: model.abort_write();
        HOOK_DEREG: model.dereg_start(ahb_ops[index].index >> 11, ahb_ops[index].index & 2047);
        default: ;
      endcase
    endfunction

    function automatic void hook_end(int index);
      bit    okay;
      string message;
      int    node;
      okay = !ahb_ops[index].resp;
      case (ahb_ops[index].hook)
        HOOK_NODE_COMMIT: model.node_write_end(ahb_ops[index].index, okay);
        HOOK_JOB_WRITE: model.job_write_end(ahb_ops[index].index, okay);
        HOOK_COUNT_READ: begin
          if (okay) begin
            message = model.count_check(ahb_ops[index].index, ahb_ops[index].payload[31:0],
                                        ahb_ops[index].rdata);
            if (message != "") fail(message);
          end
        end
        HOOK_DEREG: begin
          message = model.dereg_response(okay);
          if (message != "" && !(ahb_ops[index].expect_resp == RESP_ERROR && !okay)) fail(message);
        end
        HOOK_NODE_READ: begin
          node = ahb_ops[index].index;
          if (okay && model.node_settled(node) && model.node_known(node) &&
              ahb_ops[index].rdata !== model.node_value(node)[32 * ahb_ops[index].addr[3:2] +: 32])
            fail($sformatf("NODE %0d word %0d reads %h, expected %h", node, ahb_ops[index].addr[3:2],
                           ahb_ops[index].rdata,
                           model.node_value(node)[32 * ahb_ops[index].addr[3:2] +: 32]));
        end
        HOOK_JOB_READ: begin
          if (okay && model.job_settled(ahb_ops[index].index) &&
              ahb_ops[index].rdata !== model.job_value(ahb_ops[index].index))
            fail($sformatf("JOB %0d reads %h, expected %h", ahb_ops[index].index,
                           ahb_ops[index].rdata, model.job_value(ahb_ops[index].index)));
        end
        default: ;
      endcase
    endfunction

    function automatic void hook_cut(int index);
      case (ahb_ops[index].hook)
        HOOK_NODE_COMMIT: model.node_write_cut(ahb_ops[index].index);
        HOOK_JOB_WRITE: model.job_write_cut(ahb_ops[index].index);
        default: ;
      endcase
    endfunction

    function automatic void finish_op(int index, bit error_first);
      ahb_op_t op;
      ahb_transfers++;
      op = ahb_ops[index];
      op.finished = 1;
      ahb_ops[index] = op;
      if (op.sel && (op.trans == IDLE || op.trans == BUSY)) begin
        if (op.waits != 0 || op.resp)
          fail($sformatf("%s transfer to %h answered with %0d wait states, resp %0d",
                         op.trans == IDLE ? "IDLE" : "BUSY", op.addr, op.waits, op.resp));
        return;
      end
      if (!op.sel) return;
      if (op.resp && !error_first)
        fail($sformatf("ERROR response to %h without its first cycle", op.addr));
      if (!op.resp && error_first)
        fail($sformatf("first ERROR cycle to %h followed by OKAY", op.addr));
      if (op.expect_resp != RESP_ANY && int'(op.resp) != op.expect_resp)
        fail($sformatf("AHB %s %h: %s, expected %s", op.write ? "write" : "read", op.addr,
                       op.resp ? "ERROR" : "OKAY", op.expect_resp == RESP_ERROR ? "ERROR" : "OKAY"));
      else if (!op.write && !op.resp && op.check_data && ((op.rdata ^ op.data) & op.mask) != 0)
        fail($sformatf("AHB read %h returns %h, expected %h (mask %h)", op.addr, op.rdata, op.data,
                       op.mask));
      hook_end(index);
    endfunction

    bit ahb_request;
    bit ahb_active;
    real ahb_edge_time;
    int ahb_completed;
    int ahb_present;
    int ahb_data_phase;
    int ahb_next;
    bit ahb_error_first;
    int ahb_other_left;

    // runs ahb_ops back to back; aligned means that the call comes just after a fabric edge
    task automatic ahb_run(bit aligned = 0);
      int ticket;
      while (ahb_active || ahb_request) @(posedge ahb_hclk);
      ticket = ahb_completed + 1;

      // an aligned call may run before the master has seen this edge; the master then
      // starts the program itself once it has
      if (aligned && ahb_edge_time == $realtime) begin
        ahb_start();
        apply();
      end else begin
        ahb_request = 1;
      end
      while (ahb_completed != ticket) @(ahb_done);
    endtask

    function void ahb_start();
      ahb_request = 0;
      ahb_active = 1;
      ahb_next = 0;
      ahb_data_phase = -1;
      ahb_error_first = 0;
      ahb_other_left = 0;
      ahb_present = -1;
      if (ahb_ops.size() > 0) ahb_present = ahb_next++;
      drive_address(ahb_present);
    endfunction

    function void ahb_stop();
      ahb_active = 0;
      ahb_completed++;
      -> ahb_done;
    endfunction

    // one fabric clock edge of the master
    function void ahb_edge();
      bit ready;
      ahb_edge_time = $realtime;
      if (!ahb_active) begin
        if (ahb_request) ahb_start();
        return;
      end
      if (!ahb_hresetn) begin
        if (ahb_data_phase >= 0) begin
          ahb_ops[ahb_data_phase].cut = 1;
          hook_cut(ahb_data_phase);
        end
        for (int i = (ahb_present >= 0 ? ahb_present : ahb_next); i < ahb_ops.size(); i++)
          ahb_ops[i].cut = 1;
        drive_address(-1);
        pins.other_active = 1'b0;
        ahb_stop();
        return;
      end
      ready = ahb_hready;

      // data phase
      if (ahb_data_phase >= 0) begin
        if (!ahb_ops[ahb_data_phase].sel && ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout low during another slave's data phase");
        if (ready) begin
          ahb_ops[ahb_data_phase].resp = ahb_ops[ahb_data_phase].sel ? ahb_hresp : 1'b0;
          ahb_ops[ahb_data_phase].rdata = ahb_hrdata;
          finish_op(ahb_data_phase, ahb_error_first);
          ahb_data_phase = -1;
          ahb_error_first = 0;
        end else begin
          ahb_ops[ahb_data_phase].waits++;
          if (ahb_ops[ahb_data_phase].sel && ahb_hresp) begin
            if (ahb_error_first)
              fail($sformatf("ERROR to %h held low for more than one cycle",
                             ahb_ops[ahb_data_phase].addr));
            ahb_error_first = 1;
            if (ahb_ops[ahb_data_phase].cancel_next && ahb_present >= 0) begin
              ahb_ops[ahb_present].cut = 1;
              ahb_present = -1;
              drive_address(-1);
            end
          end else if (ahb_ops[ahb_data_phase].sel && ahb_error_first) begin
            fail($sformatf("ERROR to %h withdrawn after its first cycle",
                           ahb_ops[ahb_data_phase].addr));
          end
          if (ahb_ops[ahb_data_phase].waits > ahb_timeout) begin
            fail($sformatf("AHB %s %h not answered in %0d cycles",
                           ahb_ops[ahb_data_phase].write ? "write" : "read",
                           ahb_ops[ahb_data_phase].addr, ahb_timeout));
            for (int i = ahb_data_phase; i < ahb_ops.size(); i++) ahb_ops[i].cut = 1;
            drive_address(-1);
            ahb_stop();
            return;
          end
        end
        if (pins.other_active) begin
          ahb_other_left--;
          pins.other_ready = ahb_other_left <= 0;
          if (ready) pins.other_active = 1'b0;
        end
      end else if (ready === 1'b1 && ahb_hresp !== 1'b0) begin
        fail("ahb_hresp not OKAY outside a data phase");
      end

      // address phase
      if (ready) begin
        if (ahb_present >= 0) begin
          if (ahb_ops[ahb_present].sel && ahb_ops[ahb_present].trans[1]) begin
            ahb_started++;
            hook_start(ahb_present);
          end
          ahb_data_phase = ahb_present;
          if (!ahb_ops[ahb_present].sel) begin
            ahb_other_left = ahb_ops[ahb_present].other_waits;
            pins.other_active = 1'b1;
            pins.other_ready = ahb_other_left == 0;
          end
          pins.ahb_hwdata = ahb_ops[ahb_present].write ? ahb_ops[ahb_present].wdata : $urandom();
        end else begin
          pins.ahb_hwdata = $urandom();
        end
        ahb_present = -1;
        if (ahb_next < ahb_ops.size()) ahb_present = ahb_next++;
        drive_address(ahb_present);
      end
      if (ahb_present < 0 && ahb_data_phase < 0) ahb_stop();
    endfunction

    task automatic ahb_write(bit [15:0] addr, bit [31:0] data, int expect_resp = RESP_OKAY,
                             int hook = HOOK_NONE, int index = 0);
      ahb_ops = {};
      prog_write(addr, data, expect_resp, hook, index);
      ahb_run();
    endtask

    task automatic ahb_read(bit [15:0] addr, output bit [31:0] data, input int expect_resp = RESP_OKAY,
                            input int hook = HOOK_NONE, input int index = 0);
      ahb_ops = {};
      prog_read(addr, expect_resp, 0, 0, 32'hffff_ffff, hook, index);
      ahb_run();
      data = ahb_ops[0].rdata;
    endtask

    task automatic ahb_expect(bit [15:0] addr, bit [31:0] data, bit [31:0] mask = 32'hffff_ffff);
      ahb_ops = {};
      prog_read(addr, RESP_OKAY, 1, data, mask);
      ahb_run();
    endtask

    task automatic read_status(output bit [31:0] status);
      ahb_read(STATUS, status);
    endtask

    task automatic wait_status(int bit_index, bit value, int limit = 3000);
      bit [31:0] status;
      int tries;
      tries = 0;
      do begin
        read_status(status);
        tries++;
      end while (status[bit_index] != value && tries < limit);
      if (status[bit_index] != value)
        fail($sformatf("STATUS bit %0d did not reach %0d", bit_index, value));
    endtask

    task automatic write_node(int node, bit [127:0] value);
      ahb_ops = {};
      prog_node(node, value);
      ahb_run();
    endtask

    task automatic write_job(int job, bit [31:0] value);
      ahb_ops = {};
      prog_job(job, value);
      ahb_run();
    endtask

    task automatic read_count(int pair);
      ahb_ops = {};
      prog_count(pair);
      ahb_run();
    endtask

    task automatic dereg_command(int job, int region, int expect_resp = RESP_OKAY);
      ahb_write(DEREG_COMMAND, {8'b0, 8'(job), 5'b0, 11'(region)}, expect_resp, HOOK_DEREG,
                job * 2048 + region);
    endtask

    task automatic dereg_abort();
      ahb_write(DEREG_ABORT, 0, RESP_OKAY, HOOK_ABORT);
    endtask

    task automatic check_node_readback(int node);
      ahb_ops = {};
      for (int word = 0; word < 4; word++)
        prog_read(node_address(node, word), RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_NODE_READ, node);
      ahb_run();
    endtask

    task automatic check_job_readback(int job);
      ahb_ops = {};
      prog_read(JOB_BASE + 16'(4 * job), RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_JOB_READ, job);
      ahb_run();
    endtask

    // waits for the event of the command in flight
    task automatic wait_event(int kind, int limit = 20000);
      int waited;
      waited = 0;
      while (model.command_open() && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (model.command_open())
        fail($sformatf("no event after %0d cycles for the command on region %0d of job %0d, issued %0d, completed %0d",
                       limit, model.command_region, model.command_job,
                       model.issued[model.command_region], model.completed[model.command_region]));
      else if (last_event_kind != kind)
        fail($sformatf("event of kind %0d, expected %0d", last_event_kind, kind));
    endtask

    task automatic expect_no_event(int cycles);
      int start;
      start = events_seen;
      core_cycles(cycles);
      if (events_seen != start) fail("event posted while accesses of its region were outstanding");
    endtask

    task automatic check_errors(int walk_errors_low, int walk_errors_high, int dropped_low,
                                int dropped_high);
      bit [31:0] value;
      ahb_read(ERRORS, value);
      if (value[15:0] < walk_errors_low || value[15:0] > walk_errors_high)
        fail($sformatf("ERRORS.walk_errors is %0d, expected %0d to %0d", value[15:0],
                       walk_errors_low, walk_errors_high));
      if (value[31:16] < dropped_low || value[31:16] > dropped_high)
        fail($sformatf("ERRORS.cpl_dropped is %0d, expected %0d to %0d", value[31:16], dropped_low,
                       dropped_high));
    endtask

    // trees: positions are in address order, nodes are the indices that firmware allocates
    localparam int MAX_POSITIONS = 2048;
    int        shape_left[MAX_POSITIONS];
    int        shape_right[MAX_POSITIONS];
    int        position_node[MAX_POSITIONS];
    int        position_depth[MAX_POSITIONS];
    bit [47:0] position_lo[MAX_POSITIONS];
    bit [47:0] position_hi[MAX_POSITIONS];
    bit [5:0]  position_perms[MAX_POSITIONS];
    bit [127:0] tree_node[NODES];
    int        node_parent[NODES];
    int        node_depth[NODES];
    bit        node_used[NODES];

    function automatic int shape_balanced(int first, int last, int depth, int skew);
      int middle;
      int span;
      if (first > last) return -1;
      middle = (first + last) / 2;
      span = (last - first) / 4;
      if (skew > 0 && span > 0) middle = first + (last - first) / 2 - span + random_range(0, 2 * span);
      shape_left[middle] = shape_balanced(first, middle - 1, depth + 1, skew);
      shape_right[middle] = shape_balanced(middle + 1, last, depth + 1, skew);
      position_depth[middle] = depth;
      return middle;
    endfunction

    function automatic void allocate_address_order(int count, int first_node);
      for (int p = 0; p < count; p++) position_node[p] = first_node + p;
    endfunction

    function automatic void allocate_level_order(int count, int root, int first_node);
      int queue[$];
      int next;
      queue.push_back(root);
      next = first_node;
      while (queue.size() > 0) begin
        int p;
        p = queue.pop_front();
        position_node[p] = next++;
        if (shape_left[p] >= 0) queue.push_back(shape_left[p]);
        if (shape_right[p] >= 0) queue.push_back(shape_right[p]);
      end
    endfunction

    function automatic void allocate_random(int count);
      int free[$];
      for (int n = 1; n < NODES; n++) if (!node_used[n]) free.push_back(n);
      free.shuffle();
      for (int p = 0; p < count; p++) position_node[p] = free[p];
    endfunction

    // node words of a shaped tree; returns its root node
    function automatic int link_tree(int count, int root_position);
      for (int p = 0; p < count; p++) begin
        int node;
        int left;
        int right;
        node = position_node[p];
        left = shape_left[p] >= 0 ? position_node[shape_left[p]] : 0;
        right = shape_right[p] >= 0 ? position_node[shape_right[p]] : 0;
        tree_node[node] = node_word(position_lo[p], position_hi[p], position_perms[p][1:0],
                                    position_perms[p][3:2], position_perms[p][5:4], left, right,
                                    shape_left[p] >= 0, shape_right[p] >= 0, 1, 1);
        node_used[node] = 1;
        node_depth[node] = position_depth[p];
        if (shape_left[p] >= 0) node_parent[left] = node;
        if (shape_right[p] >= 0) node_parent[right] = node;
      end
      node_parent[position_node[root_position]] = -1;
      return position_node[root_position];
    endfunction

    function automatic void prog_tree(int count);
      for (int p = 0; p < count; p++) prog_node(position_node[p], tree_node[position_node[p]]);
    endfunction

    function automatic void clear_shape(int count);
      for (int p = 0; p < count; p++) begin
        shape_left[p] = -1;
        shape_right[p] = -1;
        position_depth[p] = 0;
      end
    endfunction

    function automatic void geometry(int count, bit [47:0] base, bit [47:0] stride, bit [47:0] size,
                                     bit [5:0] perms);
      for (int p = 0; p < count; p++) begin
        position_lo[p] = base + stride * 48'(p);
        position_hi[p] = position_lo[p] + size - 48'd1;
        position_perms[p] = perms;
      end
    endfunction

    // a tree of count regions for one job, written over the bus
    task automatic build_tree(int job, int count, bit [47:0] base, bit [47:0] stride,
                              bit [47:0] size, bit [5:0] perms, int allocation, int first_node,
                              bit [31:0] job_flags, output int root, input int read_only_every = 0);
      int root_position;
      clear_shape(count);
      geometry(count, base, stride, size, perms);
      if (read_only_every > 0)
        for (int p = read_only_every - 1; p < count; p += read_only_every) position_perms[p][5:2] = 4'b0000;
      root_position = shape_balanced(0, count - 1, 1, 0);
      if (allocation == 0) allocate_address_order(count, first_node);
      else if (allocation == 1) allocate_level_order(count, root_position, first_node);
      else allocate_random(count);
      root = link_tree(count, root_position);
      ahb_ops = {};
      prog_tree(count);
      prog_job(job, job_word(root, 1, 1, 0, 0, 0) | job_flags);
      ahb_run();
    endtask

    function automatic bit [47:0] node_lo(int node);
      return tree_node[node][47:0];
    endfunction

    function automatic bit [47:0] node_hi(int node);
      return tree_node[node][95:48];
    endfunction

    // an access that lies inside a node's region
    function automatic plan_t region_access(int job, int node, int op, int max_len = 256, int flags = 0);
      plan_t plan;
      bit [47:0] span;
      bit [47:0] offset;
      plan = '{default: 0};
      plan.job = job;
      plan.op = op;
      plan.flags = flags;
      span = node_hi(node) - node_lo(node) + 1;
      plan.len = random_range(1, span < 48'(max_len) ? int'(span) : max_len);
      offset = 48'($urandom()) % (span - 48'(plan.len) + 1);
      plan.addr = node_lo(node) + offset;
      return plan;
    endfunction

    function automatic plan_t access(int job, bit [47:0] addr, int len, int op, int flags = 0);
      plan_t plan;
      plan = '{default: 0};
      plan.job = job;
      plan.addr = addr;
      plan.len = len;
      plan.op = op;
      plan.flags = flags;
      return plan;
    endfunction

    function automatic plan_t exact(plan_t plan, bit grant, int region);
      plan.flags |= FLAG_EXACT;
      plan.expect_grant = grant;
      plan.expect_region = region;
      return plan;
    endfunction

    // one request at a time
    task automatic run_serial(plan_t list[$], int gap = 2);
      serial = 1;
      foreach (list[i]) begin
        plan_t plan;
        plan = list[i];
        plan.gap = gap + random_range(0, 3);
        plans.push_back(plan);
      end
      drain();
      serial = 0;
    endtask

    function automatic real window(int first, int last);
      if (measured.size() <= last) begin
        fail($sformatf("%0d requests measured, %0d needed", measured.size(), last + 1));
        return 0.0;
      end
      return real'(measured[last] - measured[first]) / real'(last - first);
    endfunction

    // reset of both domains at the start of a run
    task automatic start_run();
      bit [31:0] config_value;
      pins.req_valid = 1'b0;
      pins.req_job = '0;
      pins.req_addr = '0;
      pins.req_len = '0;
      pins.req_op = '0;
      pins.req_tag = '0;
      pins.vrd_ready = 1'b1;
      pins.evt_ready = 1'b1;
      pins.cpl_valid = 1'b0;
      pins.cpl_region = '0;
      pins.ahb_hsel = 1'b0;
      pins.ahb_haddr = '0;
      pins.ahb_htrans = IDLE;
      pins.ahb_hwrite = 1'b0;
      pins.ahb_hsize = 3'd2;
      pins.ahb_hburst = '0;
      pins.ahb_hprot = '0;
      pins.ahb_hwdata = '0;
      pins.other_active = 1'b0;
      pins.other_ready = 1'b1;
      pins.scan_en = 1'b0;
      pins.test_mode = 1'b0;
      pins.scan_in = '0;
      pins.core_rst_n = 1'b1;
      pins.ahb_hresetn = 1'b1;
      apply();
      cycle = 0;
      bench_started = 0;
      clear_active = 0;
      clear_completions = 0;
      offer_active = 0;
      serial = 0;
      vrd_hold = 0;
      evt_hold = 0;
      vrd_ready_percent = 100;
      vrd_low_until = 0;
      vrd_pulse_cycle = -1;
      evt_ready_percent = 100;
      events_seen = 0;
      last_event_kind = 0;
      completion_min = 2;
      completion_max = 10;
      hold_all = 0;
      hit_latency_worst = 0;
      miss_latency_worst = 0;
      hits_checked = 0;
      misses_checked = 0;
      hits_late = 0;
      misses_late = 0;
      uncached_hits = 0;
      expect_hold = 0;
      stall_length = 40;
      accepted_total = 0;
      verdicts_total = 0;
      grants_total = 0;
      ready_low_run = 0;
      ready_fall_cycle = 0;
      verdict_offer_cycle = 0;
      probe_ready = 1;
      ready_probes = 0;
      last_event = '0;
      ahb_timeout = 4000;
      ahb_transfers = 0;
      ahb_started = 0;
      background_on = 0;
      error_count = 0;
      first_error = "";
      for (int t = 0; t < 256; t++) tags_free.push_back(t);
      for (int n = 0; n < NODES; n++) begin
        node_used[n] = 0;
        node_parent[n] = -1;
        node_depth[n] = 0;
        tree_node[n] = '0;
      end
      model = new();

      #1;
      pins.core_rst_n = 1'b0;
      pins.ahb_hresetn = 1'b0;
      apply();
      core_cycles(3);
      bench_started = 1;
      ahb_cycles(6);
      pins.ahb_hresetn = 1'b1;
      apply();
      core_cycles(4);
      #(core_period * real'(random_range(10, 90)) / 100.0);
      release_core();
      wait_status(STATUS_CORE_READY, 1);
      ahb_expect(ID, 32'h4D41_4701);
      ahb_read(CONFIG, config_value);
      cache_entries = int'(config_value[7:0]);
      if (config_value[31:8] != 0 || cache_entries < 8)
        fail($sformatf("CONFIG reads %h", config_value));
    endtask

    // core reset asserted between edges; outputs must fall at once
    task automatic assert_core_reset();
      int dropped[$];
      pins.core_rst_n = 1'b0;
      apply();
      #0.001;
      if (req_ready !== 1'b0 || vrd_valid !== 1'b0 || evt_valid !== 1'b0)
        fail("req_ready, vrd_valid or evt_valid did not fall with core_rst_n");
      model.drop_inflight(dropped);
      foreach (dropped[i]) begin
        inflight_plan.delete(dropped[i]);
        tags_free.push_back(dropped[i]);
      end
      model.core_reset();
      vrd_hold = 0;
      evt_hold = 0;
    endtask

    task automatic release_core();
      pins.core_rst_n = 1'b1;
      apply();
      clear_active = 1;
      clear_release_cycle = cycle;
      clear_completions = 0;
    endtask

    // end of a run
    task automatic finish_run();
      drain();
      $display("checked %0d verdicts (%0d grants, %0d with the hit bound, %0d with the miss bound), %0d events, %0d AHB transfers",
               verdicts_total, grants_total, hits_checked, misses_checked, events_seen, ahb_transfers);
      $display("req_ready probed against req_valid in %0d cycles", ready_probes);
      if (ready_probes == 0 && test_name != "workload" && test_name != "workload_level")
        fail("req_ready never probed against req_valid");
      if (hits_late > 0) $display("%0d hits over 5 cycles", hits_late);
      if (misses_late > 0) $display("%0d misses over 32 cycles", misses_late);
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $finish;
    endtask

    // hits
    task automatic test_hits();
      int root;
      int hot[$];
      int others[$];
      int target;
      int hot_count;
      int misses[$];
      plan_t list[$];
      real cycles_per_check;

      // a third of the regions are read only, so that some hits are denied
      build_tree(1, 63, 48'h0000_4000_0000, 48'h1_0000, 48'h8000, 6'b01_01_01, 0, 1, 0, root, 3);
      hot_count = cache_entries - 6;
      target = 0;
      for (int n = 1; n <= 63; n++) begin
        if (node_depth[n] == 6 && target == 0 && n % 3 != 0) target = n;
        else if (hot.size() < hot_count) hot.push_back(n);
        else others.push_back(n);
      end

      // warm the cache one miss at a time, so that the entries fill in order; the second and
      // third regions miss two and three times at once, and their second fills write
      // nothing, which leaves exactly one entry for each of the cache's regions in this run
      list = {};
      list.push_back(region_access(1, hot[0], OP_GET));
      run_serial(list);
      for (int i = 0; i < 5; i++) plans.push_back(region_access(1, hot[i < 2 ? 1 : 2], OP_GET, 64));
      drain();
      list = {};
      for (int i = 3; i < hot.size(); i++) list.push_back(region_access(1, hot[i], OP_GET));
      list.push_back(region_access(1, target, OP_GET));
      run_serial(list);
      drain_completions();

      // back-to-back hits
      for (int i = 0; i < 600; i++) begin
        plan_t plan;
        plan = region_access(1, hot[random_range(0, hot.size() - 1)], random_range(0, 2), 256,
                      FLAG_HIT | FLAG_MEASURE);
        plans.push_back(plan);
      end
      drain();
      cycles_per_check = window(100, 500);
      if (cycles_per_check != 1.0)
        fail($sformatf("hits accepted at %0.3f cycles each", cycles_per_check));

      // a miss followed by endless hits
      for (int m = 0; m < 5; m++) begin
        plans.push_back(region_access(1, others[m], OP_GET, 64, FLAG_MISS));
        for (int i = 0; i < 60; i++)
          plans.push_back(region_access(1, hot[random_range(0, hot.size() - 1)], random_range(0, 2), 256,
                                 FLAG_HIT));
      end
      for (int i = 0; i < 200; i++)
        plans.push_back(region_access(1, hot[random_range(0, hot.size() - 1)], random_range(0, 2), 256,
                               FLAG_HIT));
      drain();
      if (misses_checked != 5) fail($sformatf("%0d of 5 misses checked", misses_checked));

      // a deregistration under back-to-back hits
      for (int i = 0; i < 1200; i++)
        plans.push_back(region_access(1, hot[random_range(0, hot.size() - 1)], random_range(0, 2), 256,
                               FLAG_HIT));
      core_cycles(50);
      unlink(target);
      dereg_command(1, target);
      wait_event(KIND_DEREGISTERED);
      drain();
      list = {};
      list.push_back(exact(region_access(1, target, OP_GET), 0, 0));
      run_serial(list);

      // misses that end together fill every one of their regions
      for (int i = 5; i < 17; i++) plans.push_back(region_access(1, others[i], OP_GET, 64));
      drain();
      for (int i = 0; i < 300; i++)
        plans.push_back(region_access(1, others[random_range(5, 16)], random_range(0, 2), 256, FLAG_HIT));
      drain();

      figure("hit_cycles_per_check", cycles_per_check);
      figure("hit_latency_cycles", real'(hit_latency_worst));
    endtask

    // clear the parent's link to a node, leaving new_region at 0
    task automatic unlink(int node);
      int parent;
      bit [127:0] value;
      parent = node_parent[node];
      value = tree_node[parent];
      if (value[124] && int'(value[112:102]) == node) value[124] = 1'b0;
      if (value[125] && int'(value[123:113]) == node) value[125] = 1'b0;
      value[127] = 1'b0;
      tree_node[parent] = value;
      write_node(parent, value);
      node_parent[node] = -1;
    endtask

    task automatic link(int parent, int node, bit right);
      bit [127:0] value;
      value = tree_node[parent];
      if (right) begin
        value[123:113] = 11'(node);
        value[125] = 1'b1;
      end else begin
        value[112:102] = 11'(node);
        value[124] = 1'b1;
      end
      value[127] = 1'b0;
      tree_node[parent] = value;
      write_node(parent, value);
      node_parent[node] = parent;
    endtask

    // single twelve-level misses
    task automatic test_miss_latency();
      int chain[4][12];
      int free[$];
      plan_t list[$];
      for (int n = 1; n < NODES; n++) free.push_back(n);
      free.shuffle();
      ahb_ops = {};
      for (int c = 0; c < 4; c++) begin
        for (int level = 0; level < 12; level++) chain[c][level] = free.pop_front();
        for (int level = 0; level < 12; level++) begin
          bit [47:0] lo;
          int node;
          node = chain[c][level];
          lo = 48'h0100_0000 * 48'(c + 1) + 48'h1000 * 48'(level);
          tree_node[node] = node_word(lo, lo + 48'h7ff, 2'b01, 2'b01, 2'b00, 0,
                                      level < 11 ? chain[c][level + 1] : 0, 0, level < 11, 1, 1);
          prog_node(node, tree_node[node]);
        end
      end
      for (int job = 1; job <= 64; job++) prog_job(job, job_word(chain[job % 4][0], 1, 1, 0, 0, 0));
      ahb_run();

      list = {};
      for (int job = 1; job <= 64; job++) begin
        int deepest;
        deepest = chain[job % 4][11];
        list.push_back(exact(region_access(job, deepest, OP_GET, 64, FLAG_MISS), 1, deepest));
        list.push_back(exact(access(job, node_hi(deepest) + 48'h10, 16, OP_GET, FLAG_MISS), 0, 0));
        list.push_back(exact(access(job, node_hi(deepest) - 48'h7, 16, OP_PUT, FLAG_MISS), 0, deepest));
      end
      run_serial(list, 3);
      if (misses_checked != 192) fail($sformatf("%0d of 192 misses checked", misses_checked));
      figure("miss_latency_cycles", real'(miss_latency_worst));
    endtask

    // peak workload over 2,048 regions
    task automatic test_workload(int allocation, string name);
      int root;
      int order[$];
      // the power check takes its activity from this run, so req_valid is not probed here
      probe_ready = 0;
      build_tree(1, 2048, 48'h0001_0000_0000, 48'h2000, 48'h1000, 6'b00_01_01, allocation, 0, 0,
                 root);
      if (allocation == 0 && root != 1023) fail($sformatf("root %0d in address order", root));
      for (int n = 0; n < 2048; n++) order.push_back(n);
      order.shuffle();
      completion_min = 1;
      completion_max = 6;
      for (int i = 0; i < 3000; i++) begin
        plan_t plan;
        int node;
        node = order[i % 2048];
        plan = access(1, node_lo(node) + 48'(64 * random_range(0, 63)), 64, OP_PUT, FLAG_MEASURE);
        plan = exact(plan, 1, node);
        plans.push_back(plan);
      end
      drain();
      figure(name, window(300, 2700));
      if (allocation != 2 && window(300, 2700) > 3.0)
        fail($sformatf("%s is %0.3f", name, window(300, 2700)));
    endtask

    // misses that never find their region cached
    int last_request[int];
    int requests_queued;

    // each pass takes the regions in a new random order and puts off a region that was requested
    // fewer than spacing requests ago, across pass boundaries and earlier calls too
    function automatic void uncached_passes(int nodes[$], int passes, int spacing);
      for (int pass = 0; pass < passes; pass++) begin
        int pool[$];
        pool = nodes;
        pool.shuffle();
        while (pool.size() > 0) begin
          int pick;
          int node;
          pick = 0;
          while (pick < pool.size() && last_request.exists(pool[pick]) &&
                 requests_queued - last_request[pool[pick]] < spacing)
            pick++;
          if (pick == pool.size()) begin
            fail($sformatf("no region free to request after %0d requests", requests_queued));
            return;
          end
          node = pool[pick];
          pool.delete(pick);
          plans.push_back(exact(access(1, node_lo(node), 64, OP_PUT, FLAG_MEASURE | FLAG_UNCACHED), 1,
                                node));
          last_request[node] = requests_queued;
          requests_queued++;
        end
      end
    endfunction

    task automatic measure_uncached(int nodes[$], int spacing, string name);
      int count;
      measured = {};
      uncached_passes(nodes, 3, spacing);
      count = 3 * nodes.size();
      drain(10 * count);
      figure(name, window(255, count - 1));
    endtask

    task automatic program_deepest(int allocation, output int root);
      if (allocation == 0) allocate_address_order(2048, 0);
      else allocate_level_order(2048, 0, 0);
      root = link_tree(2048, 0);
      ahb_ops = {};
      prog_tree(2048);
      prog_job(1, job_word(root, 1, 1, 0, 0, 0));
      ahb_run();

      // the job write has emptied the job's cache entries
      last_request.delete();
    endtask

    // misses over the deepest twelve-level tree
    task automatic test_deep();
      int root;
      int spacing;
      int depth_sum;
      int all[$];
      int bottom[$];

      // region 0 at the root with only a right child, eleven full levels of regions 1 to 2047 below it
      clear_shape(2048);
      geometry(2048, 48'h0002_0000_0000, 48'h1000, 48'h1000, 6'b01_01_01);
      shape_right[0] = shape_balanced(1, 2047, 2, 0);
      position_depth[0] = 1;
      depth_sum = 0;
      for (int p = 0; p < 2048; p++) begin
        depth_sum += position_depth[p];
        all.push_back(p);
      end
      if (depth_sum != 22529) fail($sformatf("depths add up to %0d, not 22529", depth_sum));

      // A region comes back only after 48 requests more than the cache holds. Its entry has
      // then been overwritten even with every miss queued or walking ahead of it.
      spacing = cache_entries + 48;
      completion_min = 1;
      completion_max = 30;

      // address order, then walks that all end on level 12 over the same tree
      program_deepest(0, root);
      if (root != 0) fail($sformatf("root %0d in address order", root));
      for (int p = 0; p < 2048; p++) if (position_depth[p] == 12) bottom.push_back(position_node[p]);
      if (bottom.size() != 1024) fail($sformatf("%0d regions on level 12", bottom.size()));
      measure_uncached(all, spacing, "deepest_tree_miss_cycles_per_check");
      measure_uncached(bottom, spacing, "deep_miss_cycles_per_check");

      // level order; the commits clear the counts, so every access must have completed
      drain_completions();
      program_deepest(1, root);
      if (root != 0 || position_node[1024] != 1)
        fail($sformatf("level order gives root %0d and right child %0d", root, position_node[1024]));
      measure_uncached(all, spacing, "deepest_tree_level_order_miss_cycles_per_check");
    endtask

    // random trees for the mixed traffic
    task automatic build_random_tree(int job, int count, bit [47:0] base, int skew,
                                     bit [31:0] flags, output int root);
      int root_position;
      bit [47:0] address;
      clear_shape(count);
      address = base;
      for (int p = 0; p < count; p++) begin
        bit [47:0] size;
        size = 48'(random_range(1, 16)) * 48'h100 - 48'(random_range(0, 1));
        address += 48'(random_range(0, 3)) * 48'h100;
        position_lo[p] = address;
        position_hi[p] = address + size - 1;
        address += size;
        for (int k = 0; k < 3; k++) begin
          int pick;
          pick = random_range(0, 9);
          position_perms[p][2 * k +: 2] = pick < 6 ? 2'b01 : pick < 8 ? 2'b10 : pick < 9 ? 2'b00 : 2'b11;
        end
      end
      root_position = shape_balanced(0, count - 1, 1, skew);
      allocate_random(count);
      root = link_tree(count, root_position);
      ahb_ops = {};
      prog_tree(count);
      prog_job(job, job_word(root, 1, 1, 0, 0, 0) | flags);
      ahb_run();
    endtask

    int job_nodes[int][$];

    function automatic plan_t random_request(int jobs[$]);
      plan_t plan;
      int inside_bytes;
      int outside_bytes;
      int job;
      int node;
      int pick;
      job = jobs[random_range(0, jobs.size() - 1)];
      pick = random_range(0, 99);
      if (pick < 4) begin
        plan = access(random_range(0, 255), random48(), random_range(0, 8191), random_range(0, 3));
      end else if (!job_nodes.exists(job)) begin
        plan = access(job, random48(), random_range(0, 8191), random_range(0, 3));
      end else begin
        node = job_nodes[job][random_range(0, job_nodes[job].size() - 1)];
        if (pick < 70) begin
          plan = region_access(job, node, random_range(0, 3), pick < 50 ? 64 : 8191);
        end else if (pick < 74) begin
          // straddles a bound
          plan = access(job, node_hi(node) - 48'(random_range(0, 64)), random_range(66, 4000),
                        random_range(0, 2));
        end else if (pick < 80) begin
          // a few bytes past either bound, after the region has had time to be cached
          inside_bytes = random_range(1, 64);
          outside_bytes = random_range(1, 8);
          if (pick < 77)
            plan = access(job, node_hi(node) - 48'(inside_bytes - 1), inside_bytes + outside_bytes,
                          random_range(0, 2));
          else
            plan = access(job, node_lo(node) - 48'(outside_bytes), inside_bytes + outside_bytes,
                          random_range(0, 2));
        end else if (pick < 88) begin
          plan = access(job, node_lo(node) - 48'(random_range(1, 300)), random_range(1, 300),
                        random_range(0, 2));
        end else if (pick < 92) begin
          plan = access(job, node_lo(node), 0, random_range(0, 2));
        end else if (pick < 96) begin
          plan = access(job, 48'hffff_ffff_ffff - 48'(random_range(0, 100)), random_range(1, 8191),
                        random_range(0, 2));
        end else begin
          plan = access(job, node_hi(node) + 48'(random_range(1, 200)), random_range(1, 100),
                        random_range(0, 2));
        end
      end
      plan.gap = random_range(0, 9) < 7 ? 0 : random_range(1, 4);
      return plan;
    endfunction

    task automatic collect_nodes(int job, int root);
      int queue[$];
      job_nodes[job] = {};
      queue.push_back(root);
      while (queue.size() > 0) begin
        int node;
        node = queue.pop_front();
        job_nodes[job].push_back(node);
        if (tree_node[node][124]) queue.push_back(int'(tree_node[node][112:102]));
        if (tree_node[node][125]) queue.push_back(int'(tree_node[node][123:113]));
      end
    endtask

    task automatic check_all_counts();
      for (int pair = 0; pair < 1024; pair++) begin
        if (model.count_word(pair) != 0 || node_used[2 * pair] || node_used[2 * pair + 1]) begin
          ahb_ops = {};
          prog_count(pair);
          ahb_run();
        end
      end
    endtask

    // mixed traffic against the model
    task automatic test_random();
      int roots[8];
      int jobs[$];
      plan_t plan;
      build_random_tree(1, 90, 48'h0000_1000_0000, 1, job_word(0, 0, 0, 1, 0, 1), roots[1]);
      build_random_tree(2, 50, 48'h0000_1000_0000, 0, job_word(0, 0, 0, 0, 1, 0), roots[2]);
      build_random_tree(5, 10, 48'h0000_3000_0000, 0, job_word(0, 0, 0, 1, 1, 1), roots[5]);
      build_random_tree(6, 12, 48'h0000_4000_0000, 1, job_word(0, 0, 0, 1, 1, 0), roots[6]);
      write_job(5, job_word(roots[5], 1, 0, 1, 1, 1));
      write_job(4, job_word(roots[1], 0, 1, 1, 1, 1));
      collect_nodes(1, roots[1]);
      collect_nodes(2, roots[2]);
      collect_nodes(5, roots[5]);
      collect_nodes(6, roots[6]);
      job_nodes[4] = job_nodes[1];

      // job 3: a chain of 18 levels, deeper than a search may go
      clear_shape(18);
      geometry(18, 48'h0000_5000_0000, 48'h1000, 48'h800, 6'b01_01_01);
      for (int p = 0; p < 17; p++) begin
        shape_right[p] = p + 1;
        position_depth[p + 1] = p + 2;
      end
      position_depth[0] = 1;
      allocate_random(18);
      roots[3] = link_tree(18, 0);
      ahb_ops = {};
      prog_tree(18);
      prog_job(3, job_word(roots[3], 1, 1, 1, 1, 1));
      ahb_run();
      collect_nodes(3, roots[3]);
      jobs = '{1, 1, 1, 2, 2, 3, 4, 5, 6, 6, 7};

      completion_min = 1;
      completion_max = 40;
      evt_ready_percent = 40;
      for (int i = 0; i < 5000; i++) plans.push_back(random_request(jobs));

      // every context walking, the queue full, hits behind, then vrd_ready low for 40 cycles
      for (int burst = 0; burst < 4; burst++) begin
        for (int i = 0; i < 14; i++) begin
          plan = region_access(3, job_nodes[3][random_range(12, 17)], OP_GET, 64);
          if (i == 13) plan.flags |= FLAG_STALL;
          plans.push_back(plan);
        end
        for (int i = 0; i < 20; i++) plans.push_back(region_access(1, job_nodes[1][0], OP_GET, 64));
        for (int i = 0; i < 200; i++) plans.push_back(random_request(jobs));
      end
      for (int i = 0; i < 1000; i++) plans.push_back(random_request(jobs));

      fork
        begin
          // backpressure phases
          int phase;
          phase = 0;
          while (plans.size() > 0) begin
            vrd_ready_percent = phase % 4 == 0 ? 100 : phase % 4 == 1 ? 60 : phase % 4 == 2 ? 20 : 90;
            evt_ready_percent = random_range(10, 100);
            core_cycles(300);
            if (phase % 5 == 4) vrd_low_until = cycle + 40;
            phase++;
          end
          vrd_ready_percent = 100;
        end
        begin
          // job-table writes under traffic
          for (int k = 0; k < 10 && plans.size() > 200; k++) begin
            core_cycles(600);
            case (k % 4)
              0: write_job(6, job_word(roots[6], 1, 1, 1'($urandom()), 1'($urandom()), 1'($urandom())));
              1: write_job(1, job_word(roots[1], 1, 1, 1'($urandom()), 1'($urandom()), 1'($urandom())));
              2: write_job(5, job_word(roots[5], 1, k % 8 == 2, 1, 1, 1));
              default: write_job(2, job_word(roots[2], 1, 1, 0, 1'($urandom()), 0) | {16'($urandom()), 16'b0});
            endcase
          end
          // a deregistration with events held back
          core_cycles(200);
          for (int i = job_nodes[2].size() - 1; i > 0; i--) begin
            int node;
            node = job_nodes[2][i];
            if (!tree_node[node][124] && !tree_node[node][125]) begin
              unlink(node);
              dereg_command(2, node);
              break;
            end
          end
        end
      join
      drain();
      vrd_ready_percent = 100;
      evt_ready_percent = 100;
      drain_completions();
      core_cycles(100);
      if (model.command_open()) wait_event(KIND_DEREGISTERED);
      check_all_counts();
      check_errors(model.walk_errors_low, model.walk_errors_high, 0, 0);
      $display("%0d searches ended after 16 nodes", model.walk_errors_low);
    endtask

    // traffic that runs beside a directed sequence
    bit background_on;
    int background_job[$];
    int background_node[$];
    int background_flags[$];

    task automatic background_add(int job, int node, int flags = 0);
      background_job.push_back(job);
      background_node.push_back(node);
      background_flags.push_back(flags);
    endtask

    task automatic background_remove(int node);
      for (int i = background_node.size() - 1; i >= 0; i--) begin
        if (background_node[i] == node) begin
          background_job.delete(i);
          background_node.delete(i);
          background_flags.delete(i);
        end
      end
    endtask

    task automatic feed_background();
      while (background_on) begin
        if (plans.size() < 16 && background_node.size() > 0) begin
          int pick;
          plan_t plan;
          pick = random_range(0, background_node.size() - 1);
          plan = region_access(background_job[pick], background_node[pick], random_range(0, 2), 256,
                        background_flags[pick]);
          plan.gap = random_range(0, 3) == 0 ? random_range(1, 3) : 0;
          plans.push_back(plan);
        end
        @(posedge core_clk);
      end
    endtask

    task automatic stop_background();
      background_on = 0;
      core_cycles(2);
      drain();
    endtask

    // a granted access of the node, kept outstanding
    task automatic hold_access(int node, int job, int count = 1);
      int issued_before;
      int waited;
      hold_region[node] = 1;
      issued_before = model.issued[node];
      for (int i = 0; i < count; i++) plans.push_back(exact(region_access(job, node, OP_GET, 64), 1, node));
      waited = 0;
      while (model.issued[node] - issued_before < count && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 5000) fail($sformatf("no grant of region %0d to hold", node));
    endtask

    task automatic release_access(int node);
      hold_region.delete(node);
      release_held(node);
    endtask

    task automatic check_status(int bit_index, bit value);
      bit [31:0] status;
      read_status(status);
      if (status[bit_index] != value)
        fail($sformatf("STATUS is %h, bit %0d should be %0d", status, bit_index, value));
    endtask

    function automatic bit [127:0] plain_node(bit [47:0] lo, bit [47:0] hi, bit new_region);
      return node_word(lo, hi, 2'b01, 2'b01, 2'b01, 0, 0, 0, 0, 1, new_region);
    endfunction

    // deregistration under traffic
    task automatic test_dereg();
      int root;
      int free_node;
      bit [127:0] value;
      bit [31:0] status;
      plan_t list[$];

      for (int n = 40; n < 100; n++) node_used[n] = 1;

      // job 1: 31 regions on nodes 2 to 32, leaves on even nodes
      build_tree(1, 31, 48'h0000_6000_0000, 48'h1_0000, 48'h4000, 6'b01_01_01, 0, 2, 0, root);
      for (int n = 2; n <= 32; n++) background_add(1, n);
      completion_min = 5;
      completion_max = 60;
      background_on = 1;
      fork
        feed_background();
      join_none
      core_cycles(400);

      // unlink, command, event
      unlink(2);
      dereg_command(1, 2);
      wait_event(KIND_DEREGISTERED);
      ahb_cycles(8);
      check_status(STATUS_DEREG_BUSY, 0);
      core_cycles(200);

      // abort while accesses are outstanding, and a command while busy
      background_remove(32);
      hold_access(32, 1, 2);
      unlink(32);
      dereg_command(1, 32);
      expect_no_event(300);
      check_status(STATUS_DEREG_BUSY, 1);
      dereg_command(1, 4, RESP_ERROR);
      dereg_abort();
      wait_event(KIND_ABORTED);

      // register region 33 beside it, under a live parent that keeps new_region at 0
      background_remove(30);
      hold_access(30, 1, 2);
      value = plain_node(node_lo(30) + 48'h8000, node_lo(30) + 48'hbfff, 1);
      tree_node[33] = value;
      write_node(33, value);
      link(30, 33, 1);
      read_count(15);
      read_count(16);
      if (model.outstanding(32) < 2 || model.outstanding(30) < 2)
        fail("held accesses lost their counts");
      background_add(1, 33);
      core_cycles(300);

      // the repeated command ends once the held accesses complete
      dereg_command(1, 32);
      expect_no_event(200);
      release_access(32);
      wait_event(KIND_DEREGISTERED);

      // region 33 goes, then its parent, which still has accesses outstanding
      unlink(33);
      dereg_command(1, 33);
      wait_event(KIND_DEREGISTERED);
      unlink(30);
      dereg_command(1, 30);
      expect_no_event(300);
      read_count(15);
      release_access(30);
      wait_event(KIND_DEREGISTERED);
      dereg_abort();
      expect_no_event(100);

      // job 2: every put defers to the job's write default. Each trial rewrites the entry to
      // empty the job's cache entries, sends a burst of misses, flips the write default while
      // they walk, and then puts to the same regions, which fit in the cache and hit any entry
      // that a walk filled with the old default.
      build_tree(2, 48, 48'h0000_7000_0000, 48'h1_0000, 48'h4000, 6'b00_10_01, 2, 0,
                 job_word(0, 0, 0, 0, 1, 0), root);
      collect_nodes(2, root);
      job_nodes[2].shuffle();
      stop_background();
      for (int trial = 0; trial < 24; trial++) begin
        write_job(2, job_word(root, 1, 1, 0, trial % 2, 0));
        for (int i = 0; i < 12; i++) plans.push_back(region_access(2, job_nodes[2][i], OP_PUT, 64));
        core_cycles(random_range(0, 12));
        write_job(2, job_word(root, 1, 1, 0, (trial + 1) % 2, 0));
        for (int i = 0; i < 60; i++) plans.push_back(region_access(2, job_nodes[2][i % 12], OP_PUT, 64));
        drain();
      end
      drain_completions();

      // job 3: its root deregistered while misses of it wait behind deep walks
      build_tree(3, 1, 48'h0000_7800_0000, 48'h1_0000, 48'h4000, 6'b01_01_01, 2, 0, 0, root);
      for (int i = 0; i < 300; i++) begin
        plans.push_back(region_access(2, job_nodes[2][i % 48], OP_GET, 64));
        plans.push_back(region_access(3, root, OP_GET, 64));
      end
      core_cycles(150);
      write_job(3, job_word(root, 0, 1, 0, 0, 0));
      dereg_command(3, root);
      wait_event(KIND_DEREGISTERED);
      drain();

      // job 4: a rotation under traffic with the request hold
      build_tree(4, 15, 48'h0000_7c00_0000, 48'h1_0000, 48'h4000, 6'b01_01_01, 0, 40, 0, root);
      for (int n = 40; n <= 54; n++) background_add(4, n, FLAG_GRANT);
      background_on = 1;
      fork
        feed_background();
      join_none
      core_cycles(500);
      ahb_write(CONTROL, 1);
      wait_status(STATUS_QUIET, 1);
      check_status(STATUS_HOLD, 1);
      expect_hold = 1;
      if (model.inflight_count() != 0) fail("STATUS.quiet set with requests in flight");
      // right rotation at node 43: 41 takes its place, 42 moves under 43
      value = tree_node[43];
      value[112:102] = 11'd42;
      value[127] = 1'b0;
      tree_node[43] = value;
      write_node(43, value);
      value = tree_node[41];
      value[123:113] = 11'd43;
      value[127] = 1'b0;
      tree_node[41] = value;
      write_node(41, value);
      value = tree_node[47];
      value[112:102] = 11'd41;
      value[127] = 1'b0;
      tree_node[47] = value;
      write_node(47, value);
      expect_hold = 0;
      ahb_write(CONTROL, 0);
      wait_status(STATUS_HOLD, 0);
      core_cycles(600);
      stop_background();
      drain_completions();

      // job 5: invalidation of every cached region that overlaps the command's bounds
      tree_node[60] = node_word(48'h0000_5000_0000, 48'h0000_5000_0fff, 2'b01, 2'b01, 2'b01, 61, 0,
                                1, 0, 1, 1);
      tree_node[61] = plain_node(48'h0000_4000_1200, 48'h0000_4000_12ff, 1);
      write_node(61, tree_node[61]);
      write_node(60, tree_node[60]);
      write_job(5, job_word(60, 1, 1, 0, 0, 0));
      list = {};
      list.push_back(exact(access(5, 48'h0000_4000_1210, 16, OP_GET), 1, 61));
      run_serial(list);
      tree_node[62] = plain_node(48'h0000_4000_0800, 48'h0000_4000_10ff, 1);
      tree_node[63] = node_word(48'h0000_4000_1800, 48'h0000_4000_27ff, 2'b01, 2'b01, 2'b01, 0, 64,
                                0, 1, 1, 1);
      tree_node[64] = plain_node(48'h0000_4000_3000, 48'h0000_4000_30ff, 1);
      tree_node[61] = node_word(48'h0000_4000_1000, 48'h0000_4000_1fff, 2'b01, 2'b01, 2'b01, 62, 63,
                                1, 1, 1, 0);
      for (int n = 62; n <= 64; n++) write_node(n, tree_node[n]);
      write_node(61, tree_node[61]);
      list = {};
      list.push_back(exact(access(5, 48'h0000_4000_0810, 16, OP_GET), 1, 62));
      list.push_back(exact(access(5, 48'h0000_4000_2100, 16, OP_GET), 1, 63));
      list.push_back(exact(access(5, 48'h0000_4000_3010, 16, OP_GET), 1, 64));
      run_serial(list);
      drain_completions();
      node_parent[61] = 60;
      unlink(61);
      dereg_command(5, 61);
      wait_event(KIND_DEREGISTERED);
      list = {};
      list.push_back(exact(access(5, 48'h0000_4000_1210, 16, OP_GET), 0, 0));
      list.push_back(exact(access(5, 48'h0000_4000_0810, 16, OP_GET), 0, 0));
      list.push_back(exact(access(5, 48'h0000_4000_2100, 16, OP_GET), 0, 0));
      list.push_back(exact(access(5, 48'h0000_4000_3010, 16, OP_GET), 1, 64));
      run_serial(list);
      drain_completions();

      // job 6: walks of a region end while vrd_ready is low, and it is deregistered before
      // their verdicts leave
      build_tree(6, 7, 48'h0000_7e00_0000, 48'h1_0000, 48'h4000, 6'b01_01_01, 0, 66, 0, root);
      stall_length = 600;
      for (int i = 0; i < 24; i++) begin
        plan_t plan;
        plan = region_access(6, i < 12 ? 66 : 67 + i % 6, OP_GET, 64);
        if (i == 0) plan.flags |= FLAG_STALL;
        plans.push_back(plan);
      end
      while (plans.size() > 0 || offer_active) @(posedge core_clk);
      unlink(66);
      dereg_command(6, 66);
      wait_event(KIND_DEREGISTERED);
      stall_length = 40;
      drain();
      list = {};
      for (int i = 0; i < 4; i++) list.push_back(exact(region_access(6, 66, OP_GET, 64), 0, 0));
      run_serial(list);
      drain_completions();

      // job 7: misses of a twelfth-level region crowd its banks while a JOB write unlinks the
      // tree and the region is deregistered, and the event waits for their grants
      ahb_ops = {};
      for (int level = 0; level < 12; level++) begin
        bit [47:0] lo;
        lo = 48'h0000_7f00_0000 + 48'h1000 * 48'(level);
        tree_node[80 + level] = node_word(lo, lo + 48'h7ff, 2'b01, 2'b01, 2'b01, 0, 81 + level, 0,
                                          level < 11, 1, 1);
        prog_node(80 + level, tree_node[80 + level]);
      end
      prog_job(7, job_word(80, 1, 1, 0, 0, 0));
      ahb_run();
      completion_min = 1;
      completion_max = 2;
      for (int i = 0; i < 40; i++) plans.push_back(region_access(7, 91, OP_GET, 64));
      core_cycles(10);
      write_job(7, job_word(80, 0, 1, 0, 0, 0));
      dereg_command(7, 91);
      wait_event(KIND_DEREGISTERED);
      drain();
      drain_completions();

      mark_cycle_trials();
      buffered_walk_verdicts();
      check_all_counts();
    endtask

    // job 8: one eleven-level miss on job 7's chain, held at the port by vrd_ready, and a command
    // of the same job on a spare region. Each trial moves the command's start by half the distance
    // that the last one measured from the mark, give or take a cycle, from a fabric clock phase
    // that changes from trial to trial, so that some trials make the walk result leave the engine
    // in the very cycle in which the command marks the job's misses, a mark that the walk context
    // no longer sees. The event must still wait for the held verdict, and the marked search must
    // not fill the cache.
    task automatic mark_cycle_trials();
      int spare;
      int delay;
      int in_mark_cycle;
      string offsets;
      spare = 0;
      for (int n = NODES - 1; n > 0 && spare == 0; n--) if (!node_used[n]) spare = n;
      node_used[spare] = 1;
      tree_node[spare] = plain_node(48'h0000_7f80_0000, 48'h0000_7f80_0fff, 1);
      write_node(spare, tree_node[spare]);
      stall_length = 90;
      in_mark_cycle = 0;
      offsets = "";
      delay = 10;
      for (int trial = 0; trial < 36; trial++) begin
        int accepted;
        int offset;
        plan_t list[$];
        write_job(8, job_word(80, 1, 1, 0, 0, 0));
        core_cycles(random_range(0, 7));
        accepted = accepted_total;
        plans.push_back(exact(region_access(8, 90, OP_GET, 64, FLAG_STALL), 1, 90));
        while (accepted_total == accepted) @(posedge core_clk);
        ready_fall_cycle = 0;
        core_cycles(delay + trial % 3 - 1);
        dereg_command(8, spare);
        wait_event(KIND_DEREGISTERED);
        drain();
        offset = int'(verdict_offer_cycle - ready_fall_cycle);
        offsets = {offsets, $sformatf(" %0d", offset)};
        if (ready_fall_cycle != 0 && offset > -40 && offset < 40) delay += (offset - MARK_CYCLE_OFFSET) / 2;
        if (delay < 1) delay = 1;
        if (delay > 60) delay = 60;

        // the walk result reached the verdict unit in the cycle of the mark
        if (offset == MARK_CYCLE_OFFSET) begin
          in_mark_cycle++;
          list = {};
          list.push_back(exact(region_access(8, 90, OP_GET, 64, FLAG_MISS), 1, 90));
          run_serial(list);
          if (last_latency <= 5)
            fail("a search marked by a command as its result left the walk engine filled the cache");
        end
        drain_completions();
      end
      stall_length = 40;
      $display("walk verdicts offered%s cycles after req_ready fell for the command, %0d of them in the cycle of the mark",
               offsets, in_mark_cycle);
      if (in_mark_cycle == 0) fail("no trial put a walk result in the cycle of the command's mark");
    endtask

    // job 9: walk verdicts of the job wait behind the output register while vrd_ready is low, and
    // a command of the job on an unlinked leaf marks them. A single cycle of vrd_ready then moves
    // the next of them into the output register, and the event must wait for all of them although
    // the region has nothing outstanding.
    task automatic buffered_walk_verdicts();
      int root;
      int sent;
      int waited;
      int verdicts_before;
      int waiting;
      longint pulse;

      build_tree(9, 7, 48'h0000_7a00_0000, 48'h1_0000, 48'h4000, 6'b01_01_01, 0, 92, 0, root);
      unlink(98);

      // misses of the job, all accepted before the first walk ends
      vrd_low_until = NEVER;
      verdicts_before = verdicts_total;
      sent = accepted_total;
      for (int n = 92; n <= 97; n++) plans.push_back(exact(region_access(9, n, OP_GET, 64), 1, n));
      for (int n = 92; n <= 95; n++)
        plans.push_back(exact(access(9, node_hi(n) + 48'h100, 64, OP_GET), 0, 0));
      waited = 0;
      while ((plans.size() > 0 || offer_active) && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (plans.size() > 0 || offer_active)
        fail($sformatf("only %0d of the 10 misses of job 9 were accepted while vrd_ready was low",
                       accepted_total - sent));
      core_cycles(100);

      // command, then one verdict leaves
      // the mark follows the command's node read, close to the write's response, so the pulse
      // waits 20 cycles more to be clear of it
      dereg_command(9, 98);
      core_cycles(20);
      pulse = cycle + 2;
      vrd_pulse_cycle = pulse;
      vrd_low_until = pulse + 200;
      while (cycle <= pulse + 2) @(posedge core_clk);
      waiting = 0;
      foreach (model.inflight[tag]) if (model.inflight[tag].job == 9) waiting++;
      $display("%0d walk verdicts of job 9 still held after a single cycle of vrd_ready", waiting);
      if (verdicts_total - verdicts_before != 1)
        fail($sformatf("%0d verdicts left in the single cycle of vrd_ready", verdicts_total - verdicts_before));
      if (waiting == 0 || !model.command_open())
        fail("no walk verdict of job 9 was held behind the command when vrd_ready fell again");

      wait_event(KIND_DEREGISTERED);
      vrd_pulse_cycle = -1;
      drain();
      drain_completions();
    endtask

    // a COUNT read held by completions in every cycle
    task automatic completion_backlog(int cycles);
      hold_all = 1;
      core_cycles(cycles);
      hold_all = 0;
      for (int i = held.size() - 1; i >= 0; i--) begin
        if (!hold_region.exists(held[i].region)) begin
          completion_t completion;
          completion = held[i];
          completion.due = cycle;
          completions.push_back(completion);
          held.delete(i);
        end
      end
    endtask

    // core_rst_n alone in mid-traffic
    task automatic test_core_reset();
      int root;
      int leaf;
      bit [31:0] value;
      plan_t first;

      build_tree(1, 127, 48'h0000_8000_0000, 48'h1_0000, 48'h4000, 6'b01_01_01, 2, 0, 0, root);
      for (int p = 0; p < 127; p++) background_add(1, position_node[p]);
      leaf = position_node[0];
      background_remove(leaf);
      completion_min = 5;
      completion_max = 30;
      background_on = 1;
      fork
        feed_background();
      join_none
      core_cycles(400);

      // a deregistration that waits for a held access
      hold_access(leaf, 1);
      unlink(leaf);
      dereg_command(1, leaf);
      core_cycles(100);

      // completions in every cycle hold a COUNT read; the reset cuts it
      completion_backlog(300);
      fork
        begin
          ahb_ops = {};
          prog_count(5, RESP_ERROR);
          ahb_run();

          // core accesses end with ERROR while core_ready is low, fabric registers answer
          wait_status(STATUS_CORE_READY, 0);
          ahb_ops = {};
          prog_job(1, job_word(root, 1, 1, 0, 0, 0), RESP_ERROR);
          prog_read(node_address(root, 0), RESP_ERROR);
          prog_count(0, RESP_ERROR);
          prog_write(DEREG_COMMAND, {8'b0, 8'd1, 5'b0, 11'(leaf)}, RESP_ERROR);
          prog_write(DEREG_ABORT, 0, RESP_ERROR);
          prog_read(ERRORS, RESP_ERROR);
          prog_write(node_address(1000, 0), 32'h1111, RESP_ERROR);
          prog_write(node_address(1000, 1), 32'h2222, RESP_ERROR);
          prog_write(node_address(1000, 2), 32'h3333, RESP_ERROR);
          prog_write(node_address(1000, 3), 32'h4444, RESP_ERROR);
          prog_read(ID, RESP_OKAY, 1, 32'h4D41_4701);
          prog_write(CONTROL, 1);
          prog_read(CONTROL, RESP_OKAY, 1, 0);
          prog_read(STATUS, RESP_OKAY, 1, 0, 32'h1);
          ahb_run();
        end
        begin
          int started;
          started = ahb_started;
          while (ahb_started == started) @(posedge ahb_hclk);

          // verdicts wait at the port when the reset comes
          vrd_low_until = cycle + 1000;
          core_cycles(random_range(8, 14));
          #(core_period * real'(random_range(5, 95)) / 100.0);
          background_on = 0;
          plans = {};
          if (offer_active) tags_free.push_back(offer_tag);
          offer_active = 0;
          assert_core_reset();
          pins.req_valid = 1'b0;
          apply();
          vrd_low_until = 0;
          core_cycles(120);
          #(core_period * real'(random_range(5, 95)) / 100.0);
          hold_region.delete(leaf);
          held = {};
          first = exact(region_access(1, root, OP_GET, 64), 0, 0);
          offer = first;
          offer_tag = tags_free.pop_front();
          offer_active = 1;
          pins.req_valid = 1'b1;
          pins.req_job = 8'(first.job);
          pins.req_addr = first.addr;
          pins.req_len = 13'(first.len);
          pins.req_op = 2'(first.op);
          pins.req_tag = 8'(offer_tag);
          release_core();

          // the DMA engine discards what is left after a while
          core_cycles(60);
          completions = {};
        end
      join

      // an access in the first cycle after core_ready is seen
      wait_status(STATUS_CORE_READY, 1);
      ahb_ops = {};
      prog_read(JOB_BASE + 16'd4, RESP_OKAY, 1, 0);
      ahb_run(1);
      core_cycles(20);
      if (model.inflight_count() != 0 || offer_active)
        fail("the request offered after the release has no verdict");

      // cleared job table and counts, kept nodes
      check_errors(0, 0, clear_completions > 3 ? clear_completions - 3 : 0, clear_completions);
      for (int job = 0; job < 4; job++) check_job_readback(job);
      for (int p = 0; p < 127; p += 9) check_node_readback(position_node[p]);
      check_node_readback(node_parent[root] >= 0 ? node_parent[root] : root);
      check_all_counts();
      first = exact(region_access(1, root, OP_GET, 64), 0, 0);
      run_serial('{first});

      // traffic again, and the event sequence starts from 0
      write_job(1, job_word(root, 1, 1, 0, 0, 0));
      background_on = 1;
      fork
        feed_background();
      join_none
      core_cycles(300);
      dereg_command(1, leaf);
      wait_event(KIND_DEREGISTERED);
      stop_background();
      drain_completions();
      check_all_counts();

      // an event held by evt_ready, and then a JOB write cut by a short core reset that never
      // lands after the clear
      evt_ready_percent = 0;
      unlink(position_node[2]);
      dereg_command(1, position_node[2]);
      for (int waited = 0; evt_valid !== 1'b1 && waited < 2000; waited++) @(posedge core_clk);
      if (evt_valid !== 1'b1) fail("no event offered for the held command");
      for (int offset = 0; offset < 6; offset++) begin
        fork
          begin
            ahb_ops = {};
            prog_job(200 + offset, 32'hbeef_0000 | offset, RESP_ANY);
            ahb_run();
          end
          begin
            int started;
            started = ahb_started;
            while (ahb_started == started) @(posedge ahb_hclk);
            repeat (offset) @(posedge ahb_hclk);
            #(core_period * real'(random_range(5, 95)) / 100.0);
            assert_core_reset();
            core_cycles(1 + offset % 3);
            #(core_period * real'(random_range(5, 95)) / 100.0);
            release_core();
          end
        join
        wait_status(STATUS_CORE_READY, 1);
        evt_ready_percent = 100;
        ahb_ops = {};
        prog_read(JOB_BASE + 16'(4 * (200 + offset)), RESP_OKAY, 1, 0);
        ahb_run(1);
      end
    endtask

    // fabric reset, asserted and released just after fabric edges
    task automatic fabric_reset(int cycles);
      pins.ahb_hresetn = 1'b0;
      apply();
      @(posedge ahb_hclk);
      repeat (cycles) begin
        @(posedge ahb_hclk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("AHB slave not idle during ahb_hresetn");
      end
      pins.ahb_hresetn = 1'b1;
      apply();
    endtask

    // ahb_hresetn alone, also in the middle of core accesses
    task automatic test_fabric_reset();
      int root;
      int accepted;
      bit [31:0] value;

      build_tree(1, 127, 48'h0000_9000_0000, 48'h1_0000, 48'h4000, 6'b01_01_01, 2, 0, 0, root);
      for (int p = 0; p < 127; p++) background_add(1, position_node[p]);
      tree_node[1500] = plain_node(48'h0000_9900_0000, 48'h0000_9900_0fff, 1);
      write_node(1500, tree_node[1500]);
      tree_node[1501] = plain_node(48'h0000_9a00_0000, 48'h0000_9a00_0fff, 1);
      write_node(1501, tree_node[1501]);
      completion_min = 3;
      completion_max = 20;
      background_on = 1;
      fork
        feed_background();
      join_none
      core_cycles(300);

      // a COUNT read held by completions, cut; a read then a write in the first cycle after
      completion_backlog(250);
      fork
        begin
          ahb_ops = {};
          prog_count(5, RESP_ANY);
          ahb_run();
        end
        begin
          int started;
          started = ahb_started;
          while (ahb_started == started) @(posedge ahb_hclk);
          @(posedge ahb_hclk);
          @(posedge ahb_hclk);
          fabric_reset(3);
        end
      join
      if (!ahb_ops[0].cut) fail("the COUNT read ended while completions arrived in every cycle");
      ahb_ops = {};
      prog_read(node_address(1500, 1), RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_NODE_READ, 1500);
      prog_job(7, 32'h1234_0000 | job_word(root, 1, 0, 1, 0, 1));
      prog_read(JOB_BASE + 16'd28, RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_JOB_READ, 7);
      ahb_run(1);
      core_cycles(200);

      // a JOB write cut while it waits for the core; a write then a read in the first cycle after
      for (int round = 0; round < 2; round++) begin
        fork
          begin
            ahb_ops = {};
            if (round == 0) prog_job(9, 32'h5555_0000);
            else prog_node(1501, plain_node(48'h0000_9b00_0000, 48'h0000_9b00_0fff, 1));
            ahb_run();
          end
          begin
            int started;
            started = ahb_started;
            while (ahb_started < started + 1 + round * 3) @(posedge ahb_hclk);
            @(posedge ahb_hclk);
            fabric_reset(2 + round);
          end
        join
        ahb_ops = {};
        prog_job(1, job_word(root, 1, 1, round[0], 0, 0));
        prog_read(JOB_BASE + 16'd4, RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_JOB_READ, 1);
        ahb_run(1);
        if (round == 0) begin
          ahb_read(JOB_BASE + 16'd36, value);
          if (value != 0 && value != 32'h5555_0000) fail($sformatf("JOB 9 reads %h", value));
          model.job_write_settle(9, value);
        end else begin
          bit [127:0] node;
          for (int word = 0; word < 4; word++) begin
            ahb_read(node_address(1501, word), value);
            node[32 * word +: 32] = value;
          end
          if (node != tree_node[1501] && node != plain_node(48'h0000_9b00_0000, 48'h0000_9b00_0fff, 1))
            fail($sformatf("NODE 1501 reads %h after a cut commit", node));
          model.node_write_settle(1501, node);
        end
        core_cycles(200);
      end

      // the reset clears CONTROL.hold and the node staging
      ahb_write(CONTROL, 1);
      wait_status(STATUS_QUIET, 1);
      ahb_ops = {};
      for (int word = 0; word < 3; word++) prog_write(node_address(1502, word), 32'hdead_0000 + word);
      ahb_run();
      @(posedge ahb_hclk);
      fabric_reset(4);
      ahb_ops = {};
      prog_write(node_address(1502, 3), 32'h4000_0000, RESP_ERROR);
      prog_read(CONTROL, RESP_OKAY, 1, 0);
      ahb_run(1);
      wait_status(STATUS_HOLD, 0);
      accepted = accepted_total;
      core_cycles(100);
      if (accepted_total == accepted) fail("requests still held after the fabric reset");

      stop_background();
      drain_completions();
      check_all_counts();
    endtask

    // AHB-Lite protocol and error responses
    task automatic test_ahb();
      bit [31:0] value;
      bit [127:0] node;
      ahb_op_t op;
      bit [15:0] unmapped[7];
      unmapped = '{16'h8400, 16'h8ffc, 16'ha014, 16'ha020, 16'ha100, 16'hb000, 16'hfffc};

      // every register
      ahb_ops = {};
      prog_read(ID, RESP_OKAY, 1, 32'h4D41_4701);
      prog_read(STATUS, RESP_OKAY, 1, 32'h1);
      prog_read(CONTROL, RESP_OKAY, 1, 0);
      prog_read(ERRORS, RESP_OKAY, 1, 0);
      prog_read(CONFIG, RESP_OKAY, 1, 32'(cache_entries));
      prog_count(0);
      prog_count(1023);
      prog_job(255, 32'ha5a5_f5a5);
      prog_read(JOB_BASE + 16'h3fc, RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_JOB_READ, 255);
      prog_job(0, 32'h5a5a_0a5a);
      prog_read(JOB_BASE, RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_JOB_READ, 0);
      node = {32'h7654_3210, 32'hfedc_ba98, 32'h0123_4567, 32'h89ab_cdef};
      prog_node(2047, node);
      for (int word = 0; word < 4; word++)
        prog_read(node_address(2047, word), RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_NODE_READ, 2047);
      prog_node(0, ~node);
      for (int word = 0; word < 4; word++)
        prog_read(node_address(0, word), RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_NODE_READ, 0);
      ahb_run();

      ahb_write(CONTROL, 32'hffff_ffff);
      ahb_expect(CONTROL, 1);
      wait_status(STATUS_QUIET, 1);
      ahb_expect(STATUS, 32'hd);
      ahb_write(CONTROL, 0);
      wait_status(STATUS_QUIET, 0);
      ahb_expect(STATUS, 32'h1);

      // a command of a region with nothing outstanding, and an abort while idle
      tree_node[2046] = plain_node(48'h0000_a000_0000, 48'h0000_a000_0fff, 1);
      write_node(2046, tree_node[2046]);
      dereg_command(9, 2046);
      wait_event(KIND_DEREGISTERED);
      dereg_abort();
      expect_no_event(100);

      // wrong direction, unmapped addresses, sizes and alignment
      ahb_ops = {};
      prog_read(DEREG_COMMAND, RESP_ERROR);
      prog_read(DEREG_ABORT, RESP_ERROR);
      prog_write(COUNT_BASE, 32'hffff_ffff, RESP_ERROR);
      prog_write(COUNT_BASE + 16'hffc, 32'hffff_ffff, RESP_ERROR);
      prog_write(STATUS, 32'hffff_ffff, RESP_ERROR);
      prog_write(ERRORS, 32'hffff_ffff, RESP_ERROR);
      prog_write(CONFIG, 32'hffff_ffff, RESP_ERROR);
      prog_write(ID, 32'hffff_ffff, RESP_ERROR);
      foreach (unmapped[i]) begin
        prog_read(unmapped[i], RESP_ERROR);
        prog_write(unmapped[i], 32'h0, RESP_ERROR);
      end
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        op = ahb_op(JOB_BASE, 1, 32'hffff_ffff, RESP_ERROR);
        op.size = 3'(size);
        ahb_ops.push_back(op);
        op = ahb_op(ID, 0, 0, RESP_ERROR);
        op.size = 3'(size);
        ahb_ops.push_back(op);
      end
      for (int offset = 1; offset < 4; offset++) begin
        prog_write(JOB_BASE + 16'(offset), 32'hffff_ffff, RESP_ERROR);
        prog_read(ID + 16'(offset), RESP_ERROR);
        prog_write(node_address(2047, 3) + 16'(offset), 32'h0, RESP_ERROR);
      end
      prog_read(ID, RESP_OKAY, 1, 32'h4D41_4701);
      prog_count(0);
      prog_read(JOB_BASE, RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_JOB_READ, 0);
      for (int word = 0; word < 4; word++)
        prog_read(node_address(2047, word), RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_NODE_READ, 2047);
      ahb_run();

      // IDLE and BUSY, and a transfer that is not selected
      ahb_ops = {};
      for (int trans = 0; trans < 2; trans++) begin
        op = ahb_op(JOB_BASE + 16'd12, 1, 32'hffff_ffff);
        op.trans = 2'(trans);
        ahb_ops.push_back(op);
        op.write = 0;
        ahb_ops.push_back(op);
      end
      op = ahb_op(JOB_BASE + 16'd12, 1, 32'hffff_ffff);
      op.sel = 0;
      op.other_waits = 2;
      ahb_ops.push_back(op);
      prog_read(JOB_BASE + 16'd12, RESP_OKAY, 1, 0);
      op = ahb_op(ID, 0, 0);
      op.sel = 0;
      op.other_waits = 3;
      ahb_ops.push_back(op);
      prog_read(ID, RESP_OKAY, 1, 32'h4D41_4701);
      ahb_run();

      // bursts, beat by beat, with BUSY inside
      node = plain_node(48'h0000_b000_0000, 48'h0000_b000_00ff, 0);
      ahb_ops = {};
      for (int word = 0; word < 4; word++) begin
        op = ahb_op(node_address(1800, word), 1, node[32 * word +: 32]);
        op.trans = word == 0 ? NONSEQ : SEQ;
        op.burst = 3'd3;
        if (word == 3) begin
          op.hook = HOOK_NODE_COMMIT;
          op.index = 1800;
          op.payload = node;
        end
        ahb_ops.push_back(op);
        if (word == 1) begin
          op = ahb_op(node_address(1800, 2), 1, 0);
          op.trans = BUSY;
          op.burst = 3'd3;
          op.hook = HOOK_NONE;
          ahb_ops.push_back(op);
        end
      end
      for (int word = 0; word < 4; word++) begin
        op = ahb_op(node_address(1800, word), 0, 0);
        op.trans = word == 0 ? NONSEQ : SEQ;
        op.burst = 3'd2;
        op.hook = HOOK_NODE_READ;
        op.index = 1800;
        ahb_ops.push_back(op);
      end
      for (int job = 20; job < 28; job++) begin
        op = ahb_op(JOB_BASE + 16'(4 * job), 1, 32'h0001_0000 * job);
        op.trans = job == 20 ? NONSEQ : SEQ;
        op.burst = 3'd1;
        op.hook = HOOK_JOB_WRITE;
        op.index = job;
        ahb_ops.push_back(op);
      end
      for (int job = 20; job < 28; job++) begin
        op = ahb_op(JOB_BASE + 16'(4 * job), 0, 0);
        op.trans = job == 20 ? NONSEQ : SEQ;
        op.burst = 3'd5;
        op.hook = HOOK_JOB_READ;
        op.index = job;
        ahb_ops.push_back(op);
      end
      ahb_run();

      // node staging: nothing is written without words 0 to 2 of the same node
      tree_node[1801] = plain_node(48'h0000_c800_0000, 48'h0000_c800_00ff, 0);
      tree_node[1802] = plain_node(48'h0000_c900_0000, 48'h0000_c900_00ff, 0);
      write_node(1801, tree_node[1801]);
      write_node(1802, tree_node[1802]);
      node = plain_node(48'h0000_c000_0000, 48'h0000_c000_00ff, 0);
      ahb_ops = {};
      prog_write(node_address(1801, 3), node[127:96], RESP_ERROR);
      prog_write(node_address(1801, 0), node[31:0]);
      prog_write(node_address(1801, 1), node[63:32]);
      prog_write(node_address(1801, 3), node[127:96], RESP_ERROR);
      prog_write(node_address(1801, 0), node[31:0]);
      prog_write(node_address(1801, 1), node[63:32]);
      prog_write(node_address(1801, 2), node[95:64]);
      prog_write(node_address(1802, 0), node[31:0]);
      prog_write(node_address(1801, 3), node[127:96], RESP_ERROR);
      prog_write(node_address(1802, 3), node[127:96], RESP_ERROR);
      prog_write(node_address(1801, 0), node[31:0]);
      prog_write(node_address(1801, 1), node[63:32]);
      prog_write(node_address(1801, 2), node[95:64]);
      prog_write(node_address(1802, 3), node[127:96], RESP_ERROR);
      prog_write(node_address(1801, 3), node[127:96], RESP_ERROR);
      for (int word = 0; word < 4; word++) begin
        prog_read(node_address(1801, word), RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_NODE_READ, 1801);
        prog_read(node_address(1802, word), RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_NODE_READ, 1802);
      end
      ahb_run();

      // staged words in any order, a read of the bank between, then the commit
      node = plain_node(48'h0000_c100_0000, 48'h0000_c100_00ff, 0);
      ahb_ops = {};
      prog_write(node_address(1801, 2), node[95:64]);
      prog_write(node_address(1801, 0), node[31:0]);
      prog_read(node_address(1801, 0), RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_NODE_READ, 1801);
      prog_write(node_address(1801, 1), node[63:32]);
      op = ahb_op(node_address(1801, 3), 1, node[127:96]);
      op.hook = HOOK_NODE_COMMIT;
      op.index = 1801;
      op.payload = node;
      ahb_ops.push_back(op);
      op.expect_resp = RESP_ERROR;
      op.hook = HOOK_NONE;
      ahb_ops.push_back(op);
      for (int word = 0; word < 4; word++)
        prog_read(node_address(1801, word), RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_NODE_READ, 1801);
      ahb_run();

      // an ERROR with the next transfer kept, then one with it cancelled
      ahb_ops = {};
      prog_read(16'hb000, RESP_ERROR);
      prog_read(ID, RESP_OKAY, 1, 32'h4D41_4701);
      prog_write(16'hb000, 0, RESP_ERROR);
      ahb_ops[2].cancel_next = 1;
      prog_job(30, 32'h77);
      prog_read(ID, RESP_OKAY, 1, 32'h4D41_4701);
      prog_read(JOB_BASE + 16'd120, RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_JOB_READ, 30);
      ahb_run();
      if (!ahb_ops[3].cut) fail("cancelled transfer was not cancelled");

      // back to back, mixed fabric and core registers
      ahb_ops = {};
      for (int i = 0; i < 40; i++) begin
        case (random_range(0, 5))
          0: prog_read(ID, RESP_OKAY, 1, 32'h4D41_4701);
          1: prog_job(40 + i % 4, $urandom());
          2: prog_read(JOB_BASE + 16'(4 * (40 + i % 4)), RESP_OKAY, 0, 0, 32'hffff_ffff,
                       HOOK_JOB_READ, 40 + i % 4);
          3: prog_read(node_address(2047, i % 4), RESP_OKAY, 0, 0, 32'hffff_ffff, HOOK_NODE_READ,
                       2047);
          4: prog_count(i);
          default: prog_read(STATUS, RESP_OKAY, 1, 32'h1);
        endcase
      end
      ahb_run();
    endtask

    // corrupted trees
    task automatic test_corrupt();
      plan_t list[$];
      int filler[$];
      int root;
      int errors;
      int corrupt_nodes[7];
      corrupt_nodes = '{400, 401, 402, 430, 431, 432, 433};

      // overlapping regions P (node 100) and Q (node 101) for jobs 10 and 11
      tree_node[100] = node_word(48'h1000, 48'h1fff, 2'b01, 2'b00, 2'b00, 0, 101, 0, 1, 1, 1);
      tree_node[101] = node_word(48'h1800, 48'h27ff, 2'b00, 2'b01, 2'b00, 0, 0, 0, 0, 1, 1);
      write_node(100, tree_node[100]);
      write_node(101, tree_node[101]);
      write_job(10, job_word(100, 1, 1, 0, 0, 0));
      write_job(11, job_word(100, 1, 1, 0, 0, 0));
      list = {};
      list.push_back(exact(access(10, 48'h1100, 16, OP_GET), 1, 100));
      list.push_back(exact(access(10, 48'h2100, 16, OP_GET), 0, 101));
      list.push_back(exact(access(10, 48'h1900, 16, OP_GET), 1, 100));
      list.push_back(exact(access(11, 48'h2100, 16, OP_GET), 0, 101));
      list.push_back(exact(access(11, 48'h1100, 16, OP_GET), 1, 100));
      // entry 2 (Q) is below entry 3 (P), so Q decides although the search finds P
      list.push_back(exact(access(11, 48'h1900, 16, OP_GET), 0, 101));
      list.push_back(exact(access(11, 48'h1900, 16, OP_PUT), 1, 101));
      list.push_back(exact(access(10, 48'h1900, 16, OP_PUT), 0, 100));
      run_serial(list);
      drain_completions();

      // fill the rest of the cache in order, so that the next fill lands on entry 0
      build_tree(20, 64, 48'h0000_2000_0000, 48'h1_0000, 48'h4000, 6'b01_01_01, 0, 200, 0, root);
      build_tree(21, 63, 48'h0000_2100_0000, 48'h1_0000, 48'h4000, 6'b01_01_01, 0, 300, 0, root);
      list = {};
      for (int n = 200; n < 200 + cache_entries - 4; n++) list.push_back(exact(region_access(20, n, OP_GET), 1, n));
      run_serial(list);
      drain_completions();

      // a fill aimed at the entry that a stream of hits matches
      for (int trial = 0; trial < 4; trial++) begin
        int victim;
        plan_t hit;
        case (trial)
          0: hit = exact(access(10, 48'h1100, 64, OP_PUT), 0, 100);
          1: hit = exact(access(11, 48'h2100, 64, OP_GET), 0, 101);
          2: hit = exact(access(20, node_lo(200) + 48'h100, 64, OP_PUT), 1, 200);
          default: hit = exact(access(20, node_lo(201) + 48'h100, 64, OP_GET), 1, 201);
        endcase
        victim = 301 + 10 * trial;
        plans.push_back(exact(region_access(21, victim, OP_PUT, 64), 1, victim));
        for (int i = 0; i < 80; i++) plans.push_back(hit);
        drain();
        drain_completions();
      end

      // a loop, a self loop, chains of 16 and 17, invalid nodes, missing children, straddles
      tree_node[400] = node_word(48'h1_0000, 48'h1_0fff, 2'b01, 2'b01, 2'b01, 0, 401, 0, 1, 1, 1);
      tree_node[401] = node_word(48'h3_0000, 48'h3_0fff, 2'b01, 2'b01, 2'b01, 400, 0, 1, 0, 1, 1);
      tree_node[402] = node_word(48'h5_0000, 48'h5_0fff, 2'b01, 2'b01, 2'b01, 0, 402, 0, 1, 1, 1);
      for (int n = 410; n < 427; n++)
        tree_node[n] = node_word(48'h10_0000 + 48'h1000 * 48'(n - 410),
                                 48'h10_07ff + 48'h1000 * 48'(n - 410), 2'b01, 2'b01, 2'b01,
                                 0, n + 1, 0, n < 426, 1, 1);
      tree_node[430] = node_word(48'h20_0000, 48'h20_0fff, 2'b01, 2'b01, 2'b01, 0, 0, 0, 0, 0, 1);
      tree_node[431] = node_word(48'h21_0000, 48'h21_0fff, 2'b01, 2'b01, 2'b01, 432, 433, 1, 1, 1, 1);
      tree_node[432] = node_word(48'h20_8000, 48'h20_8fff, 2'b01, 2'b01, 2'b01, 0, 0, 0, 0, 0, 1);
      tree_node[433] = node_word(48'h22_0000, 48'h22_0fff, 2'b10, 2'b11, 2'b00, 0, 0, 0, 0, 1, 1);
      ahb_ops = {};
      foreach (corrupt_nodes[i]) prog_node(corrupt_nodes[i], tree_node[corrupt_nodes[i]]);
      for (int n = 410; n < 427; n++) prog_node(n, tree_node[n]);
      prog_job(30, job_word(400, 1, 1, 0, 0, 0));
      prog_job(31, job_word(402, 1, 1, 0, 0, 0));
      prog_job(32, job_word(410, 1, 1, 0, 0, 0));
      prog_job(33, job_word(411, 1, 1, 0, 0, 0));
      prog_job(34, job_word(430, 1, 1, 0, 0, 0));
      prog_job(35, job_word(431, 1, 1, 1, 0, 0));
      prog_job(36, job_word(431, 0, 1, 1, 0, 0));
      prog_job(37, job_word(431, 1, 0, 1, 0, 0));
      ahb_run();

      list = {};
      errors = 0;
      for (int i = 0; i < 3; i++) begin
        list.push_back(exact(access(30, 48'h2_0000, 16, OP_GET), 0, 0));
        list.push_back(exact(access(31, 48'h6_0000, 16, OP_GET), 0, 0));
        list.push_back(exact(access(32, 48'h10_0000 + 48'h1000 * 16, 16, OP_GET), 0, 0));
        list.push_back(exact(access(32, 48'h10_0000 + 48'h1000 * 16 + 48'h900, 16, OP_GET), 0, 0));
        errors += 4;
      end
      list.push_back(exact(access(30, 48'h1_0100, 16, OP_GET), 1, 400));
      list.push_back(exact(access(30, 48'h3_0100, 16, OP_GET), 1, 401));
      list.push_back(exact(access(30, 48'h3_0ff0, 32, OP_GET), 0, 401));
      list.push_back(exact(access(30, 48'h0_fff0, 32, OP_GET), 0, 400));
      list.push_back(exact(access(32, 48'h10_0000 + 48'h1000 * 15, 16, OP_GET), 1, 425));
      list.push_back(exact(access(32, 48'h10_0000 + 48'h1000 * 15 + 48'h7f8, 16, OP_GET), 0, 425));
      list.push_back(exact(access(33, 48'h10_0000 + 48'h1000 * 16, 16, OP_GET), 1, 426));
      list.push_back(exact(access(33, 48'h10_0000 + 48'h1000 * 16 + 48'h900, 16, OP_GET), 0, 0));
      list.push_back(exact(access(33, 48'h10_0000, 16, OP_GET), 0, 0));
      list.push_back(exact(access(34, 48'h20_0100, 16, OP_GET), 0, 0));
      list.push_back(exact(access(35, 48'h20_8100, 16, OP_GET), 0, 0));
      list.push_back(exact(access(35, 48'h21_0100, 16, OP_GET), 1, 431));
      list.push_back(exact(access(35, 48'h22_0100, 16, OP_GET), 1, 433));
      list.push_back(exact(access(35, 48'h22_0100, 16, OP_PUT), 0, 433));
      list.push_back(exact(access(35, 48'h22_0100, 16, OP_ATOMIC), 0, 433));
      list.push_back(exact(access(35, 48'h23_0100, 16, OP_GET), 0, 0));
      list.push_back(exact(access(35, 48'h21_0ff0, 32, OP_GET), 0, 431));
      list.push_back(exact(access(35, 48'h22_0000 - 48'h8, 16, OP_GET), 0, 433));
      list.push_back(exact(access(36, 48'h21_0100, 16, OP_GET), 0, 0));
      list.push_back(exact(access(37, 48'h21_0100, 16, OP_GET), 0, 0));
      list.push_back(exact(access(35, 48'h21_0100, 0, OP_GET), 0, 0));
      list.push_back(exact(access(35, 48'h21_0100, 16, OP_RESERVED), 0, 0));
      list.push_back(exact(access(35, 48'hffff_ffff_fff8, 9, OP_GET), 0, 0));
      list.shuffle();
      run_serial(list);
      check_errors(errors, errors, 0, 0);

      // the same misses back to back
      for (int i = 0; i < 40; i++) plans.push_back(exact(access(30, 48'h2_0000, 16, OP_GET), 0, 0));
      drain();
      check_errors(errors + 40, errors + 40, 0, 0);
      drain_completions();

      saturate_walk_errors();
    endtask

    // ERRORS.walk_errors up to its ceiling and past it, with searches that circle a ring of eight
    // nodes, one in each bank, so that all eight contexts walk at once
    task automatic saturate_walk_errors();
      bit [31:0] value;
      int count;
      ahb_ops = {};
      for (int k = 0; k < 8; k++) begin
        tree_node[440 + k] = node_word(48'h30_0000 + 48'h1000 * 48'(k), 48'h30_0fff + 48'h1000 * 48'(k),
                                       2'b01, 2'b01, 2'b01, 0, 440 + (k + 1) % 8, 0, 1, 1, 1);
        prog_node(440 + k, tree_node[440 + k]);
      end
      prog_job(38, job_word(440, 1, 1, 0, 0, 0));
      ahb_run();
      probe_ready = 0;
      while (model.walk_errors_low < 65535) begin
        count = 65535 - model.walk_errors_low;
        if (count > 2000) count = 2000;
        for (int i = 0; i < count; i++) plans.push_back(exact(access(38, 48'h40_0000, 16, OP_GET), 0, 0));
        drain(40000);
      end
      check_errors(65535, 65535, 0, 0);
      for (int i = 0; i < 40; i++) plans.push_back(exact(access(38, 48'h40_0000, 16, OP_GET), 0, 0));
      drain();
      probe_ready = 1;
      ahb_read(ERRORS, value);
      if (value[15:0] != 16'hffff)
        fail($sformatf("ERRORS.walk_errors reads %0d after 40 searches past its ceiling", value[15:0]));
    endtask

    // counts under completions in every cycle
    task automatic test_counts();
      int root;
      int even[$];
      int leaves[$];
      int issued_before;
      bit [31:0] value;

      build_tree(1, 64, 48'h0000_d000_0000, 48'h1_0000, 48'h4000, 6'b01_01_01, 0, 0, 0, root);
      for (int n = 2; n < 64; n += 2) begin
        if (tree_node[n][125:124] == 0) leaves.push_back(n);
        else if (n != root) even.push_back(n);
      end

      // completions in every cycle to one count macro while firmware reads counts and
      // deregisters, with two commands back to back in one stretch of completions
      foreach (even[i]) background_add(1, even[i]);
      foreach (leaves[i]) background_add(1, leaves[i]);
      completion_min = 1;
      completion_max = 1;
      background_on = 1;
      fork
        feed_background();
      join_none
      for (int round = 0; round < 4; round++) begin
        completion_backlog(200);
        if (round > 0) begin
          background_remove(leaves[2 * round - 2]);
          background_remove(leaves[2 * round - 1]);
          unlink(leaves[2 * round - 2]);
          unlink(leaves[2 * round - 1]);
          completion_backlog(200);
          dereg_command(1, leaves[2 * round - 2]);
          wait_event(KIND_DEREGISTERED);
          dereg_command(1, leaves[2 * round - 1]);
          read_count(leaves[2 * round - 1] / 2);
          wait_event(KIND_DEREGISTERED);
        end
        for (int pair = 0; pair < 8; pair++) read_count(pair + round * 8);
      end
      stop_background();
      drain_completions();
      check_all_counts();

      // grants and completions on one count word back to back, past the 8-bit wrap
      completion_min = 1;
      completion_max = 3;
      for (int i = 0; i < 1200; i++) plans.push_back(exact(region_access(1, 16 + i % 4, OP_GET, 64), 1, 16 + i % 4));
      core_cycles(600);
      read_count(8);
      read_count(9);
      drain();
      drain_completions();
      check_all_counts();

      // completions without grants after a core reset skew region 9 until it is registered again
      hold_access(9, 1, 3);
      assert_core_reset();
      core_cycles(4);
      release_core();
      for (int i = 0; i < 20; i++) loose_completions.push_back(random_range(0, 2047));
      core_cycles(60);
      wait_status(STATUS_CORE_READY, 1);
      check_errors(0, 0, 17, 20);
      hold_region.delete(9);
      release_held(9);
      drain_completions();
      read_count(4);
      value = ahb_ops[0].rdata;
      if (value[31:16] != 16'h0300) fail($sformatf("COUNT 4 reads %h after three loose completions", value));
      write_job(1, job_word(root, 1, 1, 0, 0, 0));
      write_node(9, tree_node[9] | (128'b1 << 127));
      read_count(4);
      hold_access(9, 1, 2);
      unlink(9);
      dereg_command(1, 9);
      expect_no_event(300);
      release_access(9);
      wait_event(KIND_DEREGISTERED);
      drain_completions();
      check_all_counts();

      wrap_event_sequence();
    endtask

    // commands back to back on a spare region until the event sequence number has wrapped; the
    // model checks every event's number
    task automatic wrap_event_sequence();
      int spare;
      spare = 2047;
      node_used[spare] = 1;
      tree_node[spare] = plain_node(48'h0000_df00_0000, 48'h0000_df00_0fff, 1);
      write_node(spare, tree_node[spare]);
      probe_ready = 0;
      while (model.event_sequence <= 65536) begin
        dereg_command(2, spare);
        wait_event(KIND_DEREGISTERED);
      end
      probe_ready = 1;
      if (last_event[15:0] != 16'd0)
        fail($sformatf("event %0d after the core reset carries sequence number %0d, not 0",
                       model.event_sequence - 1, last_event[15:0]));
      $display("%0d events since the last core reset, the last with sequence number %0d", model.event_sequence,
               last_event[15:0]);
    endtask

    // req_ready is sampled on both sides of a req_valid change between edges. The probe sits
    // 0.412 ns after the edge, off the 1% grid on which the runs move core_rst_n, and skips a
    // cycle in which the reset moved anyway.
    task automatic probe_ready_independence();
      forever begin
        bit   valid_before;
        bit   reset_before;
        logic ready_before;
        logic ready_after;
        @(posedge core_clk);
        #0.412;
        if (probe_ready && bench_started && core_rst_n === 1'b1) begin
          valid_before = pins.req_valid;
          reset_before = pins.core_rst_n;
          ready_before = req_ready;
          pins.req_valid = !valid_before;
          apply();
          #0.001;
          ready_after = req_ready;
          pins.req_valid = valid_before;
          apply();
          if (core_rst_n === 1'b1 && pins.core_rst_n == reset_before) begin
            ready_probes++;
            if (ready_before !== ready_after)
              fail($sformatf("req_ready went from %b to %b as req_valid went from %b to %b between edges",
                             ready_before, ready_after, valid_before, !valid_before));
          end
        end
      end
    endtask

    task automatic run();
      void'($urandom(seed));
      ahb_request = 0;
      ahb_active = 0;
      ahb_edge_time = -1.0;
      ahb_completed = 0;
      start_run();
      fork
        probe_ready_independence();
      join_none
      $display("test %s, seed %0d, fabric clock phase %0.3f ns, %0d cache entries", test_name, seed,
               ahb_phase, cache_entries);
      case (test_name)
        "hits": test_hits();
        "miss_latency": test_miss_latency();
        "workload": test_workload(0, "miss_cycles_per_check");
        "workload_level": test_workload(1, "level_order_miss_cycles_per_check");
        "deep": test_deep();
        "random": test_random();
        "dereg": test_dereg();
        "core_reset": test_core_reset();
        "fabric_reset": test_fabric_reset();
        "ahb": test_ahb();
        "corrupt": test_corrupt();
        "counts": test_counts();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  string    test_name;
  int       seed;
  real      core_period;
  real      ahb_period;
  real      ahb_phase;
  mag_bench bench;

  // clocks; the fabric clock's phase follows the run's seed
  initial begin
    core_clk = 1'b0;
    ahb_hclk = 1'b0;
    core_period = 0.943;
    ahb_period = 2.5;
    if (!$value$plusargs("test=%s", test_name)) test_name = "hits";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.943;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
      seed = seed & 32'h7fff_ffff;
    end
    ahb_phase = real'(seed % 2500) / 1000.0;
    bench = new(test_name, seed, core_period, ahb_phase);
    fork
      forever begin
        #(core_period / 2.0) core_clk = 1'b1;
        #(core_period / 2.0) core_clk = 1'b0;
      end
      begin
        #(ahb_phase);
        forever begin
          #(ahb_period / 2.0) ahb_hclk = 1'b1;
          #(ahb_period / 2.0) ahb_hclk = 1'b0;
        end
      end
      bench.run();
    join
  end

  // The bench object computes the pins and only module code drives them, because in
  // this simulator a write from a class method leaves the design's combinational
  // logic stale.
  task automatic drive_core();
    core_rst_n <= bench.pins.core_rst_n;
    req_valid <= bench.pins.req_valid;
    req_job <= bench.pins.req_job;
    req_addr <= bench.pins.req_addr;
    req_len <= bench.pins.req_len;
    req_op <= bench.pins.req_op;
    req_tag <= bench.pins.req_tag;
    vrd_ready <= bench.pins.vrd_ready;
    cpl_valid <= bench.pins.cpl_valid;
    cpl_region <= bench.pins.cpl_region;
    evt_ready <= bench.pins.evt_ready;
    scan_en <= bench.pins.scan_en;
    test_mode <= bench.pins.test_mode;
    scan_in <= bench.pins.scan_in;
  endtask

  task automatic drive_fabric();
    ahb_hresetn <= bench.pins.ahb_hresetn;
    ahb_hsel <= bench.pins.ahb_hsel;
    ahb_haddr <= bench.pins.ahb_haddr;
    ahb_htrans <= bench.pins.ahb_htrans;
    ahb_hwrite <= bench.pins.ahb_hwrite;
    ahb_hsize <= bench.pins.ahb_hsize;
    ahb_hburst <= bench.pins.ahb_hburst;
    ahb_hprot <= bench.pins.ahb_hprot;
    ahb_hwdata <= bench.pins.ahb_hwdata;
    other_active <= bench.pins.other_active;
    other_ready <= bench.pins.other_ready;
  endtask

  always @(posedge core_clk) begin
    if (bench != null) begin
      bench.core_edge();
      drive_core();
    end
  end

  always @(posedge ahb_hclk) begin
    if (bench != null) begin
      bench.ahb_edge();
      drive_fabric();
    end
  end

  always @(pins_changed) begin
    drive_core();
    drive_fabric();
  end

  // watchdog; the counts run wraps the event sequence number and takes about 2 ms
  initial begin
    string name;
    real   limit_us;
    if (!$value$plusargs("test=%s", name)) name = "hits";
    limit_us = name == "counts" ? 3000.0 : 600.0;
    #(limit_us * 1000.0);
    $display("ERROR watchdog: the run did not end within %0.0f us", limit_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
